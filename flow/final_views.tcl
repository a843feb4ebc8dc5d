# Abstract and timing views of a routed block, one corner a session

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

# Cell and SRAM Liberty names and the extraction of each corner. The SRAMs'
# fast corner is characterized at -55 C, the cells' at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C final_slow.spef}
  typ  {typ_1p20V_25C typ_1p20V_25C final.spef}
  fast {fast_1p32V_m40C fast_1p32V_m55C final_fast.spef}
}
lassign [dict get $corners $::env(VIEW_CORNER)] cell_corner sram_corner parasitics
set views $results/views
file mkdir $views

# Only this corner is loaded, so that the model's clock-to-output and
# checks are this corner's alone.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $macros {
  set lib ${name}_$sram_corner.lib
  if {[file exists $platform/lib/$lib]} {
    read_liberty $platform/lib/$lib
  } else {
    read_liberty $sram_views/lib/$lib
  }
}
read_db $results/final.odb

# The driving cell of the constraints would be counted into every arc of
# the model, so its line is left out of the copy that the views are timed by.
set text ""
set channel [open $results/1_synth.sdc r]
foreach line [split [read $channel] \n] {
  if {![string match set_driving_cell* $line]} {
    append text $line \n
  }
}
close $channel
set channel [open $views/$design.sdc w]
puts -nonewline $channel $text
close $channel

# The tree is built, so the clock is propagated and the model carries its
# insertion delay.
set ::clock_tree_built 1
set ::free_scan_enable 1
strict_queries
read_sdc $views/$design.sdc
lenient_queries
read_spef $results/$parasitics

write_timing_model -library_name ${design}_$cell_corner -cell_name $design $views/${design}_$cell_corner.lib
puts "views: $views/${design}_$cell_corner.lib from the routed design"
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 3

if {$::env(VIEW_CORNER) eq "slow"} {
  write_block_abstract $views $design
}
