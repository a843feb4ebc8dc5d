# Erdre-STE partition constraints, read by every mode

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# reset
# In test_mode the synchronizer is bypassed. The tester then releases rst_n
# away from the clock's edges before the first load and holds it high
# through shift and capture, so the bound below still serves and the
# release's recovery and removal are the tester's to keep.
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so its paths get a bound of one period instead of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The release is resynchronized, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# tile requests
set_output_delay {*}$outside -max $port_budget [get_ports {treq_valid treq_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {treq_valid treq_data*}]
set_input_delay {*}$outside -max $port_budget [get_ports treq_ready]
set_input_delay {*}$outside -min 0.0 [get_ports treq_ready]

# tiles and configuration
set tile_inputs [get_ports {tile_valid tile_data* tile_last tile_config tile_error}]
set_input_delay {*}$outside -max $port_budget $tile_inputs
set_input_delay {*}$outside -min 0.0 $tile_inputs
set_output_delay {*}$outside -max $port_budget [get_ports tile_ready]
set_output_delay {*}$outside -min 0.0 [get_ports tile_ready]

# raw results
set_output_delay {*}$outside -max $port_budget [get_ports {disp_valid disp_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {disp_valid disp_data*}]
set_input_delay {*}$outside -max $port_budget [get_ports disp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports disp_ready]

# search centers
set_input_delay {*}$outside -max $port_budget [get_ports {center_valid center_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {center_valid center_data*}]
set_output_delay {*}$outside -max $port_budget [get_ports center_ready]
set_output_delay {*}$outside -min 0.0 [get_ports center_ready]

# frame control
set_input_delay {*}$outside -max $port_budget [get_ports frame_start]
set_input_delay {*}$outside -min 0.0 [get_ports frame_start]
set_output_delay {*}$outside -max $port_budget [get_ports frame_done]
set_output_delay {*}$outside -min 0.0 [get_ports frame_done]

# memory self-test
# The start comes from a flop of the top and the results go to its flops,
# like every other crossing of the spine edge.
set_input_delay {*}$outside -max $port_budget [get_ports mbist_start]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$outside -max $port_budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# scan
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
