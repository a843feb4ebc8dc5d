# Picture of the changed top, with the change's cells highlighted

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_physical_views
read_def $results/final.def

# Every cell that the start database lacks, fillers apart, is highlighted.
set channel [open $::env(ECO_CELLS) r]
set names [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
set found 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the changed top"
  }
  select -type Inst -name [string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]] -highlight 0
  incr found
}
puts "image: $found cells highlighted"

# cells alone, without wires or the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

# the spine, west store to east store
save_image -area [list 800 1000 2300 1530] -width 1600 $results/eco_cells_spine.png
