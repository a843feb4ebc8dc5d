# Close-up of the changed top: the used spares and the nets that were routed again

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_physical_views
read_def $results/final.def
set block [ord::get_db_block]

proc read_names {file} {
  set channel [open $file r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# Selection takes patterns, so brackets are escaped.
proc pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

set spares [read_names $results/reports/eco_spares.txt]
foreach name $spares {
  if {[$block findInst $name] eq "NULL"} {
    error "no cell $name in the changed top"
  }
  select -type Inst -name [pattern $name] -highlight 0
}
set nets [read_names $::env(ECO_NETS)]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the changed top"
  }
  select -type Net -name [pattern [$net getName]] -highlight 1
}
puts "image: [llength $spares] spares and [llength $nets] nets highlighted"

# cells and the highlighted nets alone, without the other wires or the grid
gui::set_display_controls "Nets/*" visible false

# from the register decode to the incrementer, along the spine's north edge
save_image -area {1500 1120 2350 1360} -width 1800 $results/eco_spares.png
puts "image: $results/eco_spares.png"
