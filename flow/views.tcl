# Abstract and timing views of a placed block, one corner a session

source [file join [file dirname [info script]] common.tcl]

# Cell and SRAM Liberty names of each corner. The SRAMs' fast corner is
# characterized at -55 C, the cells' at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $::env(VIEW_CORNER)] cell_corner sram_corner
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
read_db $results/5_place.odb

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

set ::free_scan_enable 1
strict_queries
read_sdc $views/$design.sdc
lenient_queries
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$cell_corner -cell_name $design $views/${design}_$cell_corner.lib
puts "views: $views/${design}_$cell_corner.lib"
report_worst_slack -max
report_worst_slack -min

if {$::env(VIEW_CORNER) eq "slow"} {
  # abstract
  # Every layer up to TopMetal1 is closed over the whole outline. On
  # TopMetal1 the supply straps stay open, with a spacing round each, so
  # that the top can drop its TopMetal2 grid onto them.
  write_abstract_lef -bloat_occupied_layers $views/$design.bloated.lef

  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set gap [$layer getSpacing]
  set die [$block getDieArea]
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend straps [list [expr {max([$box xMin] - $gap, [$die xMin])}] [expr {max([$box yMin] - $gap, [$die yMin])}] \
          [expr {min([$box xMax] + $gap, [$die xMax])}] [expr {min([$box yMax] + $gap, [$die yMax])}]]
      }
    }
  }
  if {![llength $straps]} {
    error "$design has no TopMetal1 supply pins"
  }

  # The outline is cut into slabs at every strap edge, and each slab is
  # closed where no strap covers it.
  set edges [list [$die xMin] [$die xMax]]
  foreach strap $straps {
    lappend edges [lindex $strap 0] [lindex $strap 2]
  }
  set edges [lsort -integer -unique $edges]
  set closed {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered [lsort -integer -index 0 [lmap strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x1 > $left || $x2 < $right} continue
      list $y1 $y2
    }]]
    set bottom [$die yMin]
    set spans {}
    foreach span $covered {
      lassign $span y1 y2
      if {$y1 > $bottom} {
        lappend spans [list $bottom $y1]
      }
      set bottom [expr {max($bottom, $y2)}]
    }
    if {$bottom < [$die yMax]} {
      lappend spans [list $bottom [$die yMax]]
    }
    # neighbouring slabs with the same openings become one rectangle
    if {[llength $closed] && [lindex $closed end 1] eq $spans && [lindex $closed end 0 1] == $left} {
      lset closed end 0 1 $right
    } else {
      lappend closed [list [list $left $right] $spans]
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set rects ""
  set count 0
  foreach slab $closed {
    lassign $slab range spans
    lassign $range left right
    foreach span $spans {
      lassign $span y1 y2
      append rects [format "     RECT  %g %g %g %g ;\n" \
        [expr {double($left) / $unit}] [expr {double($y1) / $unit}] [expr {double($right) / $unit}] [expr {double($y2) / $unit}]]
      incr count
    }
  }

  set channel [open $views/$design.bloated.lef r]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  if {![regsub {(\n\s*LAYER TopMetal1 ;\n)\s*RECT[^\n]*\n} $obstructions "\\1$rects" obstructions]} {
    error "the abstract has no TopMetal1 obstruction"
  }
  set channel [open $views/$design.lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel
  file delete $views/$design.bloated.lef
  puts "views: $views/$design.lef, TopMetal1 closed by $count rectangles round [llength $straps] supply straps"
}
