# Worst paths of a routed level's memory self-test at one corner: into the
# macros' BIST pins, into the controller's registers, and the latest arrival
# at each BIST_EN pin, which the Liberty views leave without a check

set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach m {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set f $platform/lib/${m}_$srams.lib
  if {![file exists $f]} { set f $sram/lib/${m}_$srams.lib }
  read_liberty $f
}
if {$::env(LEVEL) eq "ste_top"} { read_liberty $::env(BUILD)/ste_partition/views/ste_partition_$cells.lib }
read_verilog $::env(BUILD)/$::env(LEVEL)/final.v
link_design $::env(LEVEL)
read_spef $::env(BUILD)/$::env(LEVEL)/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

set bist_pins [get_pins -hierarchical -filter "lib_pin_name =~ *_BIST_*"]
set enable_pins [get_pins -hierarchical -filter "lib_pin_name =~ *_BIST_EN"]
set controller [get_cells -hierarchical u_mbist.*]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "bist paths: $::env(LEVEL) $corner: [llength $bist_pins] BIST pins, [llength $enable_pins] BIST_EN pins, [llength $controller] controller cells"
puts "bist paths: into the BIST pins"
report_checks -to $bist_pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -to $bist_pins -path_delay $delay -fields {fanout cap} -digits 3
puts "bist paths: into the controller"
report_checks -to $controller -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -to $controller -path_delay $delay -fields {fanout cap} -digits 3
puts "bist paths: BIST_EN, unconstrained"
# One annotated net delay on the first BIST_EN pin, for the rejects
if {[info exists ::env(BIST_EN_LATE)]} {
  set pin [lindex $enable_pins 0]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "no single driver of [get_full_name $pin]"
  }
  set_assigned_delay -net -from $driver -to $pin $::env(BIST_EN_LATE)
  puts "bist paths: net delay of $::env(BIST_EN_LATE) ns annotated from [get_full_name $driver] to [get_full_name $pin]"
}

set latest 0.0
foreach pin $enable_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no arrival at [get_full_name $pin]"
  }
  set latest [expr {max($latest, $arrival)}]
  puts [format "bist paths: %s arrives at %.3f ns" [get_full_name $pin] $arrival]
}

# BIST_EN rises at edge 1 and the first operation comes at edge 3, so the
# macros must take the change at edge 2, the idle edge that the datasheet
# asks for: one period less a setup allowance. No Liberty view gives
# BIST_EN a setup, so the allowance is 1.1 ns, the largest setup of any
# input of these macros (0.853 ns, slow corner) and the setup uncertainty
# (0.25 ns). The macros' clock latency is left out, as margin.
set period [get_property [get_clocks core_clk] period]
set bound [expr {$period - 1.1}]
if {[info exists ::env(BIST_EN_BOUND)]} {
  set bound $::env(BIST_EN_BOUND)
}
if {$latest > $bound} {
  puts [format "bist paths: $::env(LEVEL) $corner: FAIL: BIST_EN arrives at %.3f ns, later than %.3f ns" $latest $bound]
  exit 1
}
puts [format "bist paths: $::env(LEVEL) $corner: PASS: latest BIST_EN arrival %.3f ns, bound %.3f ns" $latest $bound]
