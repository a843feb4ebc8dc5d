# Power of every leaf cell from one run's activity, then the registers'
# power again with everything but their clock pins held still

source [file join [file dirname [info script]] activity_power.tcl]

# Held pins keep the run's duty, so that the clock pins' state-dependent
# tables see the same values.
set duties {}
set channel [open $::env(ACTIVITY) r]
while {[gets $channel line] >= 0} {
  lassign $line name density duty
  dict set duties $name $duty
}
close $channel

set registers [all_registers -edge_triggered -cells]
set held 0
foreach pin [get_pins -of_objects $registers] {
  if {[get_property $pin lib_pin_name] eq "CLK"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} continue
  set name [string map {\\ ""} [get_full_name $net]]
  set duty 0.5
  if {[dict exists $duties $name]} {
    set duty [dict get $duties $name]
  }
  dict lappend held_pins $duty $pin
  incr held
}
dict for {duty pins} $held_pins {
  set_power_activity -pins $pins -density 0 -duty $duty
}
puts "power: held [llength $registers] registers, $held pins, [dict size $held_pins] duties"
report_power -instances $registers -digits 9 > $::env(REGISTER_REPORT)
puts "power: register report written"
