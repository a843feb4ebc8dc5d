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
  gui::highlight_inst $inst 0
  incr found
}
puts "image: $found cells highlighted"

# spine around the output FIFO, and the whole die
set core [$block getCoreArea]
save_image -width 2400 $results/eco_cells.png
save_image -area [list 800 950 2300 1560] -width 2400 $results/eco_cells_spine.png
