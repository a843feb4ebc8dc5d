# Global route, timing repair on its wires, antenna repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

load_built_stage 6_cts
file mkdir $results/reports

# The router writes the congestion report only where some edge overflows.
file delete -force $results/reports/7_grt_congestion.rpt

dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $results/reports/7_grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_figures routed overflow [count_violations $results/reports/7_grt_congestion.rpt]

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/7_grt_congestion.rpt

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect

estimate_parasitics -global_routing
check_built_constraints
report_paths
set overflow [count_violations $results/reports/7_grt_congestion.rpt]
report_figures grt overflow $overflow \
  antennas [check_antennas -report_file $results/reports/7_grt_antennas.rpt]

write_hold_endpoints $results/reports/7_grt_hold.txt 0.5

# Detailed routing of an overfull route takes long and ends with violations.
save_stage 7_grt
if {$overflow} {
  error "$overflow gcell edges overflow, see 7_grt_congestion.rpt"
}
