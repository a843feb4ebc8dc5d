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
add_pdn_stripe -grid core -layer Metal5 -width [dict get $strap_m5 width] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_tm1 width] \
  -pitch [dict get $strap_tm1 pitch] -offset [dict get $strap_tm1 offset]
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $strap_tm2 width] \
  -pitch [dict get $strap_tm2 pitch] -offset [dict get $strap_tm2 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
# Metal5 runs along the rails. Without this pair the grid leaves the rails
# between two Metal5 straps unjoined and stops (PDN-0179). A full via array
# over each overlap is a bar across the spine on Metal2 to Metal4 that no
# vertical wire can cross, so each overlap gets one short stack. The rails
# are fed through the TopMetal1 stacks.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns $rail_strap_cuts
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

# taps
# Each rail is fed at its northernmost and southernmost TopMetal2 strap, at
# the same fractions of the die's width as the specification's taps.
set layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set half [expr {[dbu $tap_size] / 2}]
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
      set x [expr {round([$die xMax] * $fraction)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half}] $low [expr {$x + $half}] $high
      $pin setPlacementStatus FIRM
      puts [format "tap: %s %s edge at %.2f %.2f um on TopMetal2" $name $edge [microns $x] [microns [expr {($low + $high) / 2}]]]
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
