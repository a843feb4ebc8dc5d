# Trial global route of the placed top, judged by its overflow

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place
set_routing_layers -signal [join $signal_layers -]

# The shares are those that detailed routing will use. They are set here
# only, because the placer reads them too and would inflate the cells by them.
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

global_route -allow_congestion -congestion_report_file $results/5_place_congestion.rpt -verbose

# timing on the global routes, clocks still ideal
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
