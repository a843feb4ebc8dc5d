# Clock-gating checks of every gate of a routed level at the slow corner, with the SDC's 5% OCV

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach m {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set f $platform/lib/${m}_slow_1p08V_125C.lib
  if {![file exists $f]} { set f $sram/lib/${m}_slow_1p08V_125C.lib }
  read_liberty $f
}
if {$::env(LEVEL) eq "ste_top"} { read_liberty $::env(BUILD)/ste_partition/views/ste_partition_slow_1p08V_125C.lib }
read_verilog $::env(BUILD)/$::env(LEVEL)/final.v
link_design $::env(LEVEL)
read_spef $::env(BUILD)/$::env(LEVEL)/final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set gates [get_pins -hierarchical -filter "lib_pin_name == GATE"]
puts "gate paths: $::env(LEVEL): [llength $gates] clock gates"
report_checks -to $gates -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -to $gates -path_delay max -fields {fanout} -digits 3
