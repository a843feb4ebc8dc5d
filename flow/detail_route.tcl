# Detailed route on the global route's guides

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

load_built_stage 7_grt
file mkdir $results/reports

detailed_route -output_drc $results/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [count_violations $results/reports/8_route_drc.rpt]
set antennas [check_antennas -report_file $results/reports/8_route_antennas.rpt]

extract_routed 8_route
check_built_constraints
report_paths
report_figures route drc $violations antennas $antennas
report_hold_loss $results/reports/7_grt_hold.txt route

save_stage 8_route
