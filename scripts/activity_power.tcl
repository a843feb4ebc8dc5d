# Power of the flat design at the typical corner, from one run's activity

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name $::env(MACROS) {
  set lib ${name}_typ_1p20V_25C.lib
  if {[file exists $platform/lib/$lib]} {
    read_liberty $platform/lib/$lib
  } else {
    read_liberty $sram_views/lib/$lib
  }
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(TOP)
set instances [get_cells -filter "ref_name == $::env(BLOCK)"]

read_spef $::env(TOP_SPEF)
foreach inst $instances {
  read_spef -path [get_full_name $inst] $::env(BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Activity of the named nets, written from the run as lines of
# "net density duty", density in transitions per ns. Each goes on the net's
# driver. The clock nets keep the SDC's clocks.
proc literal {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set channel [open $::env(ACTIVITY) r]
set named 0
set found 0
set annotated_nets {}
while {[gets $channel line] >= 0} {
  lassign $line name density duty
  incr named
  set net [get_nets -quiet [literal $name]]
  if {![llength $net]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {![llength $driver] || [dict exists $clock_ports [get_full_name $driver]]} continue
    set_power_activity -input_ports $driver -density $density -duty $duty
  } elseif {[sta::is_clock [lindex $driver 0]]} {
    continue
  } else {
    set_power_activity -pins $driver -density $density -duty $duty
  }
  dict set annotated_nets [get_full_name $net] 1
  incr found
}
close $channel
puts "power: $found of $named nets of the run found in the netlist"

# registers whose output the run names
set registers 0
set annotated 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  incr registers
  if {[dict exists $annotated_nets [get_full_name $net]]} {
    incr annotated
  }
}
puts "power: registers $annotated of $registers"

report_power -digits 6
with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "no total in the power report"
}
puts "power: total $total internal $internal switching $switching leakage $leakage"
