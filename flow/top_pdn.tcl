# Top power grid: TopMetal2 over the die onto the partitions' TopMetal1
# pins, TopMetal1, Metal5 and Metal1 in the spine, and the track stores

source [file join [file dirname [info script]] common.tcl]

read_timing_views
read_db $results/3_scan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 lies between two rails. Over a rail it takes the place of the
# rail's TopMetal1 stacks, and each such rail was fed at one point for the
# whole width of the spine.
add_pdn_stripe -grid core -layer Metal5 -width [dict get $strap_m5_spine width] \
  -pitch [dict get $strap_m5_spine pitch] -offset [dict get $strap_m5_spine offset]
# spine's TopMetal1
# The spine's TopMetal1 straps continue the partitions' own, found in the
# abstract for each column of partitions. A strap at any other x reaches the
# spine's edge only and leaves the spine fed through the channel alone.
set tm1 [$tech findLayer TopMetal1]
set core_llx [[$block getCoreArea] xMin]
proc supply_straps {inst layer} {
  set master [$inst getMaster]
  set outline [$inst getBBox]
  set mirror_x [expr {[$inst getOrient] in {MY R180}}]
  set straps {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer || [$box getDY] < [$master getHeight]} continue
        if {$mirror_x} {
          set left [expr {[$outline xMax] - [$box xMax]}]
        } else {
          set left [expr {[$outline xMin] + [$box xMin]}]
        }
        lappend straps [list $left [expr {$left + [$box getDX]}] $type]
      }
    }
  }
  return [lsort -integer -unique -index 0 $straps]
}

set pitch [dbu [dict get $strap_tm1 pitch]]
foreach {north south} {u_partition_0 u_partition_2 u_partition_1 u_partition_3} {
  set straps [supply_straps [$block findInst $north] $tm1]
  if {$straps ne [supply_straps [$block findInst $south] $tm1]} {
    error "the straps of $north and $south are not in line"
  }
  # The regular straps of a net share one phase of the pitch, and the extra
  # ones over the lane array another.
  set phases [dict create]
  foreach strap $straps {
    lassign $strap left right type
    dict lappend phases "$type [expr {$left % $pitch}]" $strap
  }
  set regular {}
  foreach type {POWER GROUND} {
    set best {}
    dict for {key members} $phases {
      if {[lindex $key 0] eq $type && [llength $members] > [llength $best]} {
        set best $members
      }
    }
    lappend regular {*}$best
  }
  set regular [lsort -integer -index 0 $regular]
  # pdngen's offset is to a strap's centre line, and its spacing from edge to edge.
  lassign [lindex $regular 0] left right type
  lassign [lindex $regular 1] second
  set pairs [expr {[llength $regular] / 2}]
  add_pdn_stripe -grid core -layer TopMetal1 -width [microns [expr {$right - $left}]] \
    -pitch [microns $pitch] -offset [microns [expr {($left + $right) / 2 - $core_llx}]] \
    -spacing [microns [expr {$second - $right}]] -number_of_straps $pairs -starts_with $type
  puts [format "grid: %d TopMetal1 pairs in line with %s and %s from x = %.2f um, %s first" \
    $pairs $north $south [microns $left] $type]
}

# channel
set west [[$block findInst u_partition_0] getBBox]
set east [[$block findInst u_partition_1] getBBox]
set axis [expr {([$west xMax] + [$east xMin]) / 2}]
set width [dict get $channel_tm1 width]
set spacing [dict get $channel_tm1 spacing]
add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing \
  -offset [expr {[microns [expr {$axis - $core_llx}]] - ($width + $spacing) / 2}] \
  -pitch [dict get $strap_tm1 pitch] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $strap_tm2 width] \
  -pitch [dict get $strap_tm2 pitch] -offset [dict get $strap_tm2 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# track stores
# Their Metal5 straps come closer than the VDD! band along the pin edge
# (38.8 um), so that both bands of every store are crossed.
define_pdn_grid -name stores -macro -cells $macros -voltage_domains CORE
add_pdn_stripe -grid stores -layer Metal5 -width [dict get $strap_m5 width] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_connect -grid stores -layers {Metal4 Metal5}
add_pdn_connect -grid stores -layers {Metal5 TopMetal1}

# partitions, joined from TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells $blocks -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# seams
# pdngen stops the spine's straps short of the partitions. Each strap in
# line with a partition's is drawn on across the gap to the partition's
# edge, where the partition's strap ends. Drawn any further, onto that
# strap, it is flagged at 1.64 um from the abstract's obstruction.
set south_edge [[[$block findInst u_partition_2] getBBox] yMax]
set north_edge [[[$block findInst u_partition_0] getBBox] yMin]
set reach [dbu 20.0]
set joined 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getDX] > [$box getDY]} continue
      if {[$box yMin] < $south_edge || [$box yMax] > $north_edge} continue
      set low [$box yMin]
      set high [$box yMax]
      if {$low - $south_edge < $reach} {
        set low $south_edge
      }
      if {$north_edge - $high < $reach} {
        set high $north_edge
      }
      if {$low == [$box yMin] && $high == [$box yMax]} continue
      odb::dbSBox_create $swire $tm1 [$box xMin] $low [$box xMax] $high STRIPE
      odb::dbSBox_destroy $box
      incr joined
    }
  }
}
puts "grid: $joined spine straps drawn onto the partitions' straps"

# taps
# Each rail is fed at its northernmost and southernmost TopMetal2 strap, at
# the same fractions of the die's width as the specification's taps.
set layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set half [expr {[dbu $tap_size] / 2}]
# A tap's x from the die's width is snapped to the manufacturing grid, off
# which the pin's shape breaks the rules of the GDS.
set grid [$tech getManufacturingGrid]
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach edge {south north} strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap low high
    foreach fraction $tap_fractions {
      set x [expr {$grid * round([$die xMax] * $fraction / $grid)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half}] $low [expr {$x + $half}] $high
      $pin setPlacementStatus FIRM
      puts [format "tap: %s %s edge at %.3f %.3f um on TopMetal2" $name $edge [microns $x] [microns [expr {($low + $high) / 2}]]]
    }
  }
}

# Every supply pin must be on its net, every partition joined from
# TopMetal2 on both nets, and every part of the grid joined.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are unconnected"
}
set via_layer [$tech findLayer TopVia2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  set outline [$inst getBBox]
  foreach name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set x [$box xCenter]
        set y [$box yCenter]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          foreach shape [$box getViaBoxes] {
            if {[$shape getTechLayer] eq $via_layer} {
              incr vias
              break
            }
          }
        }
      }
    }
    puts "grid: [$inst getName] $name joined by $vias TopMetal2 vias"
    if {!$vias} {
      error "[$inst getName] is not joined to $name"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn
