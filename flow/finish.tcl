# Fill cells, the final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

load_built_stage 8_route
file mkdir $results/reports

filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

extract_routed final
check_built_constraints
report_paths
report_sram_hold finish
report_tree_latency finish
report_figures finish drc [count_violations $results/reports/8_route_drc.rpt] \
  antennas [check_antennas -report_file $results/reports/final_antennas.rpt]

save_final
