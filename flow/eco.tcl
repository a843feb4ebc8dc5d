# Repair of the last setup, hold, slew and load misses on the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

load_built_stage final
file mkdir $results/reports
extract_routed final

set misses [timing_misses]
report_figures eco_before misses [llength $misses]
if {![llength $misses]} {
  puts "eco: nothing to repair"
  exit
}
foreach miss $misses {
  puts "eco: $miss"
}

# repair, with the fillers out of the rows
remove_fillers
file delete -force $results/reports/eco_congestion.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin

detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_routed final
check_built_constraints
report_paths
report_sram_hold eco
set misses [timing_misses]
foreach miss $misses {
  puts "eco: left $miss"
}
report_figures eco misses [llength $misses] drc [count_violations $results/reports/eco_drc.rpt] \
  antennas [check_antennas -report_file $results/reports/eco_antennas.rpt]

save_final
