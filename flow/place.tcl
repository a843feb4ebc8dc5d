# Global placement, scan stitching, buffer trees and the placed timing estimate

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] place_procs.tcl]

load_stage 4_pdn
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]

# first placement
global_placement -density $place_density

# scan chains
set band [dbu [expr {$scan_band_rows * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]]
set flops [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set inst
}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains $chain
}
stitch_chains $block [serpentine $block $flops y $band] $chains

# placement with the chains and buffer trees, not yet sized for timing
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_by_module buffered 0.0
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3

# port buffers
# Every port that switches gets its own buffer, which the sign-off asks for
# and the port budgets allow for. They go in ahead of timing-driven
# placement, so that it places them with their paths.
buffer_ports -inputs -outputs

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# buffer trees on scan_en, the resets and other wide nets
estimate_parasitics -placement
repair_design

source [file join [file dirname [info script]] spares.tcl]

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing estimate
estimate_parasitics -placement
check_constraints
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_by_module placed $near_critical

save_stage 5_place
