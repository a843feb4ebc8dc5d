# Spare cells for later metal-only changes, placed beside the units that
# a change would touch and fixed before the last legalization

set block [ord::get_db_block]
set db [ord::get_db]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# rows and what a cluster must keep clear of
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]
}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The regions are fences for their own cells, and the track stores' read
# regions are sized for their registers alone, so clusters stay outside.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The legal run of sites nearest to x, y (lower left, in dbu) that is
# width long and crosses no obstacle.
proc spare_site {width x y} {
  global rows obstacles site_width row_height
  set best {}
  foreach row $rows {
    lassign $row low high row_y orient
    set distance_y [expr {abs($row_y - $y)}]
    if {[llength $best] && $distance_y >= [lindex $best 0]} continue
    set cuts [lmap box $obstacles {
      lassign $box x1 y1 x2 y2
      if {$y1 >= $row_y + $row_height || $y2 <= $row_y || $x2 <= $low || $x1 >= $high} continue
      list $x1 $x2
    }]
    lappend cuts [list $high $high]
    set start $low
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      set left [expr {$low + $site_width * (($start - $low + $site_width - 1) / $site_width)}]
      set last [expr {$left + $site_width * ((min($x1, $high) - $width - $left) / $site_width)}]
      if {$last >= $left} {
        set wanted [expr {$low + $site_width * round(double($x - $low) / $site_width)}]
        set at [expr {min(max($wanted, $left), $last)}]
        set cost [expr {abs($at - $x) + $distance_y}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $at $row_y $orient]
        }
      }
      set start [expr {max($start, $x2)}]
    }
  }
  if {![llength $best]} {
    error "no free run of [format %.2f [microns $width]] um for spare cells"
  }
  return [lrange $best 1 end]
}

lassign $spare_tie tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set spare_count 0
set tie_count 0
set spare_area 0.0
set cluster_count 0

foreach {unit pattern clusters} $spare_units {
  # the unit's cells, cut into one group for each cluster along the
  # longer side of their spread
  set members [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set inst
  }]
  set centers [lmap inst $members {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  if {[llength $centers] < $clusters} {
    error "spares: [llength $centers] cells match $pattern, too few for $clusters clusters of $unit"
  }
  set xs [lsort -integer [lmap center $centers { lindex $center 0 }]]
  set ys [lsort -integer [lmap center $centers { lindex $center 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set centers [lsort -integer -index $axis $centers]
  set per_group [expr {int(ceil(double([llength $centers]) / $clusters))}]

  # Spare flops take the clock port of the unit's registers, since a flop
  # on a tie cell is an unclocked register that the timing checks reject.
  set clock ""
  foreach inst $members {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set clock [clock_port [$pin getNet]]
      break
    }
  }
  if {$clock eq ""} {
    error "spares: no register of $unit is clocked from a port"
  }
  set clock_net [[$block findBTerm $clock] getNet]

  set places {}
  set unit_spares 0
  set unit_ties 0
  set farthest 0.0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set group [lrange $centers [expr {$cluster * $per_group}] [expr {($cluster + 1) * $per_group - 1}]]
    set x 0.0
    set y 0.0
    foreach center $group {
      set x [expr {$x + [lindex $center 0]}]
      set y [expr {$y + [lindex $center 1]}]
    }
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]

    # cells, each input on a tie cell that feeds at most spare_tie_fanout pins
    set row_cells {}
    set index 0
    set ties 0
    set loads $spare_tie_fanout
    foreach {cell count} $spare_cluster {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${unit}_${cluster}_$index]
        incr index
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
            continue
          }
          if {$loads == $spare_tie_fanout} {
            set name tie_spare_${unit}_${cluster}_$ties
            set tie [odb::dbInst_create $block $tie_master $name]
            # A net named as a cell stops the sign-off's netlist reader.
            set net [odb::dbNet_create $block ${name}_$tie_pin]
            [$tie findITerm $tie_pin] connect $net
            $tie setDoNotTouch 1
            lappend row_cells $tie
            incr ties
            set loads 0
          }
          $iterm connect $net
          incr loads
        }
        # A dont_touch flop stops the clock tree builder, so flops stay free.
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        lappend row_cells $inst
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }

    # one row, centred on the group's centroid
    set width 0
    foreach inst $row_cells {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [spare_site $width [expr {$x - $width / 2}] [expr {$y - $row_height / 2}]] at row_y orient
    set farthest [expr {max($farthest, hypot($at + $width / 2 - $x, $row_y + $row_height / 2 - $y))}]
    foreach inst $row_cells {
      $inst setOrient $orient
      $inst setLocation $at $row_y
      $inst setPlacementStatus LOCKED
      incr at [[$inst getMaster] getWidth]
    }
    lappend obstacles [list [expr {$at - $width}] $row_y $at [expr {$row_y + $row_height}]]
    lappend places [format "(%.1f, %.1f)" [microns [expr {$at - $width}]] [microns $row_y]]
    incr unit_spares $index
    incr unit_ties $ties
  }
  puts [format "spares: %-16s %d clusters, %d cells and %d tie cells from %d cells matching %s, flops on %s, at %s um, at most %.1f um from the centroid" \
    $unit $clusters $unit_spares $unit_ties [llength $centers] $pattern $clock [join $places { }] [microns $farthest]]
  incr spare_count $unit_spares
  incr tie_count $unit_ties
  incr cluster_count $clusters
}

# utilization over the core less its macros and partitions
set core [$block getCoreArea]
set base [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tie_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set base [expr {$base - [microns [expr {max(0, $width)}]] * [microns [expr {max(0, $height)}]]}]
    continue
  }
  incr cells
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match tie_spare_* [$inst getName]]} {
    set tie_area [expr {$tie_area + $area}]
  }
}
set without [expr {$cell_area - $spare_area - $tie_area}]
puts [format "spares: %d spare cells in %d clusters, %.1f%% of %d cells, %.0f um2, with %d tie cells of %.0f um2" \
  $spare_count $cluster_count [expr {100.0 * $spare_count / ($cells - $spare_count - $tie_count)}] \
  [expr {$cells - $spare_count - $tie_count}] $spare_area $tie_count $tie_area]
puts [format "spares: utilization %.2f%% without and %.2f%% with the spares and their ties, cell area over the core less macros and partitions (%.0f um2)" \
  [expr {100 * $without / $base}] [expr {100 * $cell_area / $base}] $base]
