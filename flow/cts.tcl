# Clock tree and timing repair with propagated clocks

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

read_corner_views
read_db $results/5_place.odb
read_constraints
read_flow_constraints
read_repair_constraints
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# clock tree
# Non-default rules on the trunk can stop repair_timing later (ODB-0445), so
# the tree is built with the default rule.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -apply_ndr none {*}[tool_options clock_tree_synthesis]
report_cts
foreach {label pattern} $cts_spread_groups {
  report_clock_spread $label $pattern $cts_spread_bin
}
report_port_tree scan_en

# propagated clocks and real port budgets
set ::clock_tree_built 1
read_constraints
read_flow_constraints
read_repair_constraints
estimate_parasitics -placement
report_clock_skew -digits 3 -include_internal_latency
report_tree_latency tree
report_figures tree

# repair at the slow and fast corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_built_constraints
report_paths
foreach {label pattern} $cts_spread_groups {
  report_clock_spread $label $pattern $cts_spread_bin
}
report_port_tree scan_en
report_tree_latency cts
report_figures cts

save_stage 6_cts
