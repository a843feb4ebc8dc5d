# Holds a placed partition to its floorplan and scan targets: utilization,
# macro keep-outs, orientation and edges, pin window and layers, scan chains.
# Run in OpenROAD with SETTINGS (the level's flow settings) and DEF set.

source $::env(SETTINGS)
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

set core [$block getCoreArea]
set die [$block getDieArea]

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

set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set output "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end "no scan output"
  set excluded 0
  set inverted 0
  while {$net ne "NULL" && $length <= $scan_total} {
    lassign [chain_step $net $output] step inversions
    if {$step eq ""} break
    set inverted [expr {$inverted + $inversions % 2}]
    if {$step eq "port"} {
      set end $output
      break
    }
    set inst [$step getInst]
    incr length
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        incr excluded
      }
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length
  result scan_chain_$chain [expr {$end eq $output && $length > 0 && !$excluded}] \
    "$length flops from scan_in\[$chain\] to $end, $excluded synchronizer first stages, $inverted inverting links"
}
result scan_chains [expr {$chained == $scan_total && [llength $lengths] == 4}] \
  "[llength $lengths] chains hold $chained of $scan_total scan flops"

puts "check: $failures failed"
if {$failures} {
  exit 1
}
