# Holds a placed level to its floorplan and scan targets. Run in OpenROAD
# with SETTINGS (the level's flow settings), RESULTS and DEF set.

set blocks {}
source $::env(SETTINGS)
source [file join [file dirname [info script]] .. flow place_procs.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name $macros {
  foreach folder [list $platform $sram_views] {
    if {[file exists $folder/lef/$name.lef]} {
      read_lef $folder/lef/$name.lef
      break
    }
  }
}
foreach name $blocks {
  read_lef [file join [file dirname $::env(RESULTS)] $name views $name.lef]
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
  puts "check [expr {$ok ? "pass" : "FAIL"}] $name: $text"
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

# The next scan input or the scan output behind a net, through the buffers
# and inverter pairs that repair put on it, with the number of inversions.
proc chain_step {net output} {
  set waiting [list [list $net 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        return [list port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $iterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {_(buf|inv)_\d+$} $master -> kind]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend waiting [list [$pin getNet] [expr {$inversions + ($kind eq "inv")}]]
        }
      }
    }
  }
  return {}
}

# Length, end, synchronizer first stages, inverting links and flops of a
# chain, from its scan input.
proc trace_chain {block chain limit} {
  set output "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end "no scan output"
  set excluded 0
  set inverted 0
  set flops {}
  while {$net ne "NULL" && $length <= $limit} {
    lassign [chain_step $net $output] step inversions
    if {$step eq ""} break
    set inverted [expr {$inverted + $inversions % 2}]
    if {$step eq "port"} {
      set end $output
      break
    }
    set inst [$step getInst]
    incr length
    lappend flops $inst
    foreach pattern $::scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        incr excluded
      }
    }
    set net [[$inst findITerm Q] getNet]
  }
  return [list $length $end $excluded $inverted $flops]
}

# one track pattern a direction on each layer up to Metal5
proc check_tracks {} {
  set doubled {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$::block findTrackGrid [$::tech findLayer $name]]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
      lappend doubled $name
    }
  }
  result tracks [expr {![llength $doubled]}] "layers without exactly one pattern in x and in y: {$doubled}"
}

# Two signal pins on one layer must keep the layer's spacing. Pins placed on
# two interleaved track patterns can overlap, which shorts two ports.
proc check_pin_spacing {} {
  set shapes {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
  set close 0
  set examples {}
  dict for {layer boxes} $shapes {
    set spacing [[$::tech findLayer $layer] getSpacing]
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] x1 y1 x2 y2 name
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] u1 v1 u2 v2 other
        if {$u1 >= $x2 + $spacing} break
        if {$other eq $name || $v1 >= $y2 + $spacing || $y1 >= $v2 + $spacing} continue
        incr close
        if {[llength $examples] < 3} {
          lappend examples [format "%s and %s on %s at %.3f um" $name $other $layer [um $x1]]
        }
      }
    }
  }
  result pin_spacing [expr {!$close}] "$close pairs of port pins closer than their layer's spacing {[join $examples {, }]}"
}

set core [$block getCoreArea]
set die [$block getDieArea]

# The top: partitions, channels, pin sides, track stores, chains and layers.
# Its checks end the run.
if {[llength $blocks]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tolerance 5

  # partitions: quadrant and orientation
  set placed_blocks {}
  foreach place $block_places {
    lassign $place name side end orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result block_$name 0 "missing"
      continue
    }
    dict set placed_blocks $name $inst
    set box [$inst getBBox]
    set north [expr {[$box yMin] > [$die yMax] / 2}]
    set east [expr {[$box xMin] > [$die xMax] / 2}]
    set found "[expr {$north ? "north" : "south"}] [expr {$east ? "east" : "west"}]"
    result block_$name [expr {[$inst getOrient] eq $orientation && $found eq "$side $end"}] \
      "[$inst getOrient] in the $found, $orientation in the $side $end wanted"
  }

  # channels between west and east, and the spine between north and south
  set lookup {}
  dict for {name inst} $placed_blocks {
    lassign [lsearch -inline -index 0 $block_places $name] name side end
    dict set lookup "$side $end" [$inst getBBox]
  }
  foreach side {north south} {
    if {![dict exists $lookup "$side west"] || ![dict exists $lookup "$side east"]} continue
    set width [expr {[[dict get $lookup "$side east"] xMin] - [[dict get $lookup "$side west"] xMax]}]
    result channel_$side [expr {$width > 0 && $width <= round(60.0 * $unit) + $tolerance}] \
      [format "%.2f um between the %s partitions, at most 60 um wanted" [um $width] $side]
  }
  set spine_bottom [[dict get $lookup "south west"] yMax]
  set spine_top [[dict get $lookup "north west"] yMin]
  set axis [expr {([[dict get $lookup "north west"] xMax] + [[dict get $lookup "north east"] xMin]) / 2}]
  result spine [expr {abs($spine_top - $spine_bottom - $spine_rows * $row_height) <= $tolerance}] \
    [format "%.2f um from y = %.2f to %.2f, %d rows wanted" [um [expr {$spine_top - $spine_bottom}]] \
      [um $spine_bottom] [um $spine_top] $spine_rows]

  # The spine's vertical tracks must cross it. A supply shape on Metal2 or
  # Metal4 that runs along the spine (a via array over a rail) cuts them all.
  set bars 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {"Metal2" ni $layers && "Metal4" ni $layers} continue
        if {[$box yMax] > $spine_bottom && [$box yMin] < $spine_top && [$box getDX] > round(10.0 * $unit)} {
          incr bars
        }
      }
    }
  }
  result spine_crossings [expr {!$bars}] "$bars supply shapes on Metal2 or Metal4 over 10 um along the spine, none wanted"

  check_tracks
  check_pin_spacing

  # Each partition's pins lie on its edge at the spine and in the 660 um
  # either side of the channel's axis that the two pin windows take.
  dict for {name inst} $placed_blocks {
    set box [$inst getBBox]
    set edge [expr {[$box yMin] >= $spine_top ? [$box yMin] : [$box yMax]}]
    set pins 0
    set astray 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr pins
      set pin [$iterm getBBox]
      if {abs([$pin yMin] - $edge) > round(1.0 * $unit) && abs([$pin yMax] - $edge) > round(1.0 * $unit)} {
        incr astray
      } elseif {abs(([$pin xMin] + [$pin xMax]) / 2 - $axis) > round(660.0 * $unit)} {
        incr astray
      }
    }
    result pin_window_$name [expr {$pins && !$astray}] "$astray of $pins pins away from the spine beside the channel"
  }

  # The partitions' abstract closes Metal1 to Metal5 over the outline and
  # TopMetal1 apart from its supply pins, so no signal can cross them.
  set master [[lindex [dict values $placed_blocks] 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set closed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend closed $layer
    }
  }
  set open_layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} { if {$name in $closed} continue; set name }]
  set top_metal [$tech findLayer TopMetal1]
  set gap [expr {[$top_metal getSpacing] + [$top_metal getWidth]}]
  set covers {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $top_metal} {
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_metal} continue
        lappend covers [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
          [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
      }
    }
  }
  # sampled every micron across the outline
  set uncovered 0
  for {set x [expr {$unit / 2}]} {$x < $width} {incr x $unit} {
    set spans [lsort -integer -index 0 [lmap cover $covers {
      lassign $cover x1 y1 x2 y2
      if {$x1 > $x || $x2 < $x} continue
      list $y1 $y2
    }]]
    set reach 0
    foreach span $spans {
      if {[lindex $span 0] > $reach} break
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < $height} {
      incr uncovered
    }
  }
  result block_obstructions [expr {![llength $open_layers] && !$uncovered}] \
    "[$master getName] open on {$open_layers} below TopMetal1, $uncovered columns of TopMetal1 open away from supply pins"

  # top pins: side and stretch
  foreach place $pin_places {
    lassign $place edge patterns low high
    set count 0
    set astray 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set matched 1
        }
      }
      if {!$matched} continue
      incr count
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        top {set ok [expr {[$box yMax] == [$die yMax] && abs($x - $axis) <= round(160.0 * $unit)}]}
        bottom {set ok [expr {[$box yMin] == [$die yMin] && abs($x - $axis) <= round(160.0 * $unit)}]}
        left {set ok [expr {[$box xMin] == [$die xMin] && $y > $spine_bottom && $y < $spine_top}]}
        right {set ok [expr {[$box xMax] == [$die xMax] && $y > $spine_bottom && $y < $spine_top}]}
      }
      if {!$ok} {
        incr astray
      }
    }
    set where [expr {$edge in {top bottom} ? "within 160 um of the channel's axis" : "beside the spine"}]
    result pins_$edge [expr {$count && !$astray}] "$astray of $count ports off the $edge edge $where"
  }

  # track stores: end of the spine, orientation, keep-out and both supply bands
  set halo [expr {round($macro_halo * $unit)}]
  foreach place $store_places {
    lassign $place name end orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result store_$name 0 "missing"
      continue
    }
    set box [$inst getBBox]
    set at_end [expr {$end eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set inside [expr {[$box yMin] - $halo >= $spine_bottom && [$box yMax] + $halo <= $spine_top}]
    result store_$name [expr {[$inst getOrient] eq $orientation && $at_end >= $halo && $at_end < $halo + $row_height && $inside}] \
      [format "%s, %.2f um from the %s end of the core, keep-out %s the spine" [$inst getOrient] [um $at_end] $end \
        [expr {$inside ? "inside" : "outside"}]]

    set blocked 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
          && [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMax] >= [$box yMax] + $halo} {
        set blocked 1
      }
    }
    set intruders 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set area [$cell getBBox]
      if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo
          && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
    result keep_out_$name [expr {$blocked && !$intruders}] \
      "blockage [expr {$blocked ? "present" : "missing"}], $intruders cells inside"

    # Metal4 to Metal5 vias of each supply pin's own net over its band
    set bands {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      # The band is the extent that most of the pin's Metal4 shapes share,
      # since a few of them run the whole height.
      set extents {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "Metal4"} continue
          dict incr extents [list [$shape yMin] [$shape yMax]]
        }
      }
      if {![dict size $extents]} continue
      set extent [lindex [lsort -integer -decreasing -stride 2 -index 1 $extents] 0]
      lappend bands [list [$mterm getName] [$mterm getName] {*}$extent]
    }
    set unfed {}
    foreach band $bands {
      lassign $band pin - low high
      set net [[$inst findITerm $pin] getNet]
      # R0 and MX are handled; the band is measured from the pin edge
      if {[$inst getOrient] eq "MX"} {
        set y1 [expr {[$box yMax] - $high}]
        set y2 [expr {[$box yMax] - $low}]
      } else {
        set y1 [expr {[$box yMin] + $low}]
        set y2 [expr {[$box yMin] + $high}]
      }
      set vias 0
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < $y1 || $y > $y2} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
              set via [$wire getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
              incr vias
            }
          }
        }
      }
      if {!$vias} {
        lappend unfed $pin
      }
    }
    result supply_bands_$name [expr {[llength $bands] == 3 && ![llength $unfed]}] \
      "[join [lmap band $bands { format "%s %.1f-%.1f um" [lindex $band 0] [um [lindex $band 2]] [um [lindex $band 3]] }] {, }] from the pin edge, unfed: {$unfed}"
  }

  # placement regions: every member inside its box
  foreach entry $place_regions {
    lassign $entry name pattern
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      result region_$name 0 "missing"
      continue
    }
    set boxes [$region getBoundaries]
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      incr members
      set cell [$inst getBBox]
      set inside 0
      foreach box $boxes {
        if {[$cell xMin] >= [$box xMin] && [$cell yMin] >= [$box yMin]
            && [$cell xMax] <= [$box xMax] && [$cell yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    result region_$name [expr {$members && !$outside}] "$outside of $members cells matching $pattern outside the region"
  }

  # Top chains: each from its scan input to its output, on one clock, with no
  # synchronizer first stage, and all of them holding every top scan flop.
  set scan_total 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_total
    }
  }
  set chained 0
  set count 0
  dict for {clock ports} $scan_chain_ports {
    foreach chain $ports {
      incr count
      lassign [trace_chain $block $chain $scan_total] length end excluded inverted flops
      incr chained $length
      set clocks [lsort -unique [lmap inst $flops { clock_port [[$inst findITerm CLK] getNet] }]]
      result scan_chain_$chain [expr {$end eq "scan_out\[$chain\]" && $length > 0 && !$excluded && $clocks eq $clock}] \
        "$length flops on {$clocks} from scan_in\[$chain\] to $end, $excluded synchronizer first stages, $inverted inverting links"
    }
  }
  result scan_chains [expr {$chained == $scan_total && $count == 4}] "$count chains hold $chained of $scan_total scan flops"

  # signal layers
  set top_layer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  set high 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        incr high
      }
    }
  }
  set supply_high 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          incr supply_high
        }
      }
    }
  }
  result signal_layers [expr {$signal_layers eq {Metal2 TopMetal1} && !$high && $supply_high}] \
    "signals from [lindex $signal_layers 0] to [lindex $signal_layers 1], $high shapes above it, $supply_high TopMetal2 supply straps"

  puts "check: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}


# A partition: utilization, macro keep-outs, orientation and edges, pin
# window and layers, scan chains

# utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set placed_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend placed_macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$used <= $utilization + 0.01}] \
  [format "%.1f%% placed against %.0f%% planned (core %.2f x %.2f um)" [expr {100 * $used}] [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]

# macros: edge, end, orientation and keep-outs
set halo [expr {round($macro_halo * $unit)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach place $macro_places {
  lassign $place name edge end orientation
  set found [lmap inst $placed_macros { if {[[$inst getMaster] getName] ne $name} continue; set inst }]
  if {[llength $found] != 1} {
    result macro_$name 0 "[llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set at_edge [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  set half [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  result orientation_[$inst getName] [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], $orientation wanted"
  result edge_[$inst getName] [expr {$at_edge >= $halo && $at_edge < $halo + $row_height && $half eq $end}] \
    [format "%.2f um from the %s edge, in the %s half" [um $at_edge] $edge $half]
}
foreach inst $placed_macros {
  set box [$inst getBBox]
  set clear 1
  foreach other $placed_macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] + 2 * $halo && [$next xMin] < [$box xMax] + 2 * $halo
        && [$box yMin] < [$next yMax] + 2 * $halo && [$next yMin] < [$box yMax] + 2 * $halo} {
      set clear 0
    }
  }
  foreach side [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$side < $halo} {
      set clear 0
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$area yMin] <= max([$box yMin] - $halo, [$core yMin])
        && [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set blocked 1
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set area [$cell getBBox]
    if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo
        && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  result keep_out_[$inst getName] [expr {$clear && $blocked && !$intruders}] \
    "[expr {$clear ? "clear" : "too close"}] of macros and core edge, blockage [expr {$blocked ? "present" : "missing"}], $intruders cells inside"
}

# pins: window, layers and interface groups
set window_start [expr {[$die xMax] - round($pin_window * $unit)}]
set outside 0
set wrong_layer 0
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] != [$die yMin] || [$box xMin] < $window_start || [$box xMax] > [$die xMax]} {
    incr outside
  }
  if {$layer ni $pin_layers} {
    incr wrong_layer
  }
  foreach {interface patterns} $pin_groups {
    if {[llength [lmap pattern $patterns { if {![string match $pattern [$bterm getName]]} continue; set pattern }]]} {
      set x [$box xMin]
      if {[dict exists $spans $interface]} {
        lassign [dict get $spans $interface] low high
        dict set spans $interface [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
      } else {
        dict set spans $interface [list $x $x]
      }
      break
    }
  }
}
result pin_window [expr {!$outside}] "$outside pins outside the east [format %.0f $pin_window] um of the south edge"
result pin_layers [expr {!$wrong_layer}] "$wrong_layer pins off [join $pin_layers {, }]"
set interleaved 0
dict for {interface span} $spans {
  dict for {other range} $spans {
    if {$other ne $interface && [lindex $span 0] < [lindex $range 1] && [lindex $range 0] < [lindex $span 1]} {
      incr interleaved
    }
  }
}
result pin_groups [expr {!$interleaved && [dict size $spans] == [llength $pin_groups] / 2}] \
  "[dict size $spans] interfaces, [expr {$interleaved / 2}] pairs interleaved"

check_tracks
check_pin_spacing

# supply pins and signal layers
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        incr supply_pins
      }
    }
  }
}
result supply_pins [expr {$supply_pins > 0}] "$supply_pins TopMetal1 supply pin shapes"
set top_layer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
      incr high
    }
  }
}
result signal_layers [expr {[lindex $signal_layers 1] eq "Metal5" && !$high}] \
  "signals up to [lindex $signal_layers 1], $high shapes above it"

# scan chains, traced from each scan input to its output
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_total
  }
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $block $chain $scan_total] length end excluded inverted
  lappend lengths $length
  incr chained $length
  result scan_chain_$chain [expr {$end eq "scan_out\[$chain\]" && $length > 0 && !$excluded}] \
    "$length flops from scan_in\[$chain\] to $end, $excluded synchronizer first stages, $inverted inverting links"
}
result scan_chains [expr {$chained == $scan_total && [llength $lengths] == 4}] \
  "[llength $lengths] chains hold $chained of $scan_total scan flops"

puts "check: $failures failed"
if {$failures} {
  exit 1
}
