# Erdre-STE top constraints, read by every mode

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# iq_clk
# No data passes between the clocks, so they need no exception: the reset
# synchronizers are the only crossings.
create_clock -name iq_clk -period $iq_period [get_ports iq_clk]
set_clock_uncertainty -setup 0.30 [get_clocks iq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks iq_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# test mode
# Every mode holds test_mode, and func and capture hold scan_en at 0. Shift
# leaves scan_en free, so that its own paths to the scan flops and clock
# gates are timed at the shift clock, at which the tester changes it. The
# flow sets free_scan_enable to time and repair shift paths beside the
# functional ones in one run.
if {$scan_value ne "free" && (![info exists ::free_scan_enable] || !$::free_scan_enable)} {
  set_case_analysis $scan_value [get_ports scan_en]
}
set_case_analysis $test_value [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set iq_outside [at_mean_arrival iq_clk]

# chains 0 to 15 run in the partitions and 16 to 18 in the top on core_clk,
# chain 19 on iq_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# core_clk: reset
# In test_mode both synchronizers are bypassed. The tester then releases
# rst_n and iq_rst_n away from their clocks' edges before the first load and
# holds them high through shift and capture, so the bounds below still serve
# and the releases' recovery and removal are the tester's to keep.
set_input_delay {*}$core_outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through a synchronizer in the
# top and in each partition, so its paths get a bound of one period instead
# of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The release is resynchronized, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# core_clk: envelope stream
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# core_clk: tile requests
set_output_delay {*}$core_outside -max $request_budget [get_ports {req_valid req_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {req_valid req_data*}]
set_input_delay {*}$core_outside -max $request_budget [get_ports req_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports req_ready]

# core_clk: displacement stream
set_output_delay {*}$core_outside -max $result_budget [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core_outside -max $result_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# core_clk: memory self-test
set_input_delay {*}$core_outside -max $reset_budget [get_ports mbist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports mbist_start]
if {$mbist_start_value eq "free"} {
  # mbist_start is asynchronous and enters through a two-flop synchronizer,
  # so its path to the first stage gets a bound of one period instead of a
  # setup check, and no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports mbist_start]
  set_false_path -hold -from [get_ports mbist_start]
} else {
  # The tester holds mbist_start low through every capture pattern, so that
  # no pattern starts the self-test.
  set_case_analysis $mbist_start_value [get_ports mbist_start]
}
# mbist_done and mbist_fail are levels that the tester reads after the
# test, so they take the scan ports' budget.
set_output_delay {*}$core_outside -max $scan_budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# core_clk: scan
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_outside -max $scan_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

# iq_clk: reset
set_input_delay {*}$iq_outside -max $reset_budget [get_ports iq_rst_n]
set_input_delay {*}$iq_outside -min 0.0 [get_ports iq_rst_n]
# iq_rst_n is asserted asynchronously and released through its own
# synchronizer, so its paths get a bound of one iq_clk period.
set_max_delay $iq_period -ignore_clock_latency -from [get_ports iq_rst_n]
# The release is resynchronized, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports iq_rst_n]

# iq_clk: I/Q bus
set_input_delay {*}$iq_outside -max $iq_in_budget [get_ports iq_in_data*]
set_input_delay {*}$iq_outside -min 0.0 [get_ports iq_in_data*]
set_output_delay {*}$iq_outside -max $iq_out_budget [get_ports iq_out_data*]
set_output_delay {*}$iq_outside -min 0.0 [get_ports iq_out_data*]

# iq_clk: scan
set_input_delay {*}$iq_outside -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$iq_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$iq_outside -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$iq_outside -min 0.0 [get_ports {scan_out[19]}]
