# Gated-count change on the routed top of release 1.0
#
# The cells of the change come from the patched synthesis (patch_cells.py).
# Every start cell keeps its place: the new cells go into free sites beside
# the logic they connect to, and only fillers make room for them. Only the
# nets whose pins change are routed again.

set flow_dir [file join [file dirname [info script]] .. .. flow]
source $flow_dir/common.tcl
source $flow_dir/route_procs.tcl
source $flow_dir/place_procs.tcl

set start $::env(ECO_START)
set channel [open $::env(ECO_PATCH) r]
set patch [lindex [read $channel] 0]
close $channel

# start database, as release 1.0's flow left it
read_corner_views
read_db $start/final.odb
set ::clock_tree_built 1
read_constraints
read_flow_constraints
set_routing_layers -signal [join $::signal_layers -]
file mkdir $results/reports

set db [ord::get_db]
set block [ord::get_db_block]
extract_routed start
report_figures eco_start

# start places, fillers apart
set start_places {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts "eco: [dict size $start_places] start cells, [llength $fillers] fillers"

remove_fillers
global_route -start_incremental

# Nets reached from a net through buffers, or through pairs of inverters,
# carry the same signal. A new pin joins the one whose driver lies nearest.
proc buffered_copies {net} {
  set reached [list [list $net 0]]
  set copies {}
  for {set index 0} {$index < [llength $reached]} {incr index} {
    lassign [lindex $reached $index] current inverted
    if {!$inverted} {
      lappend copies $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} continue
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        set parity $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
        set parity [expr {!$inverted}]
      } else {
        continue
      }
      if {$output ne "NULL" && [lsearch -exact -index 0 $reached $output] < 0} {
        lappend reached [list $output $parity]
      }
    }
  }
  return $copies
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "net [$net getName] has no driver"
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    lassign [net_place $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net at port [dict get $reference port]"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst [dict get $reference cell]]
  if {$inst eq "NULL"} {
    error "no cell [dict get $reference cell] in the start database"
  }
  set net [[$inst findITerm [dict get $reference pin]] getNet]
  if {$net eq "NULL"} {
    error "[dict get $reference cell]/[dict get $reference pin] drives no net"
  }
  return $net
}

# new cells, their nets, and the start nets that they read
set new_cells {}
set new_nets {}
set readers {}
foreach cell [dict get $patch cells] {
  set master [dict get $cell master]
  if {[dict get $cell register]} {
    set master [dict get $scan_flops $master]
  }
  # the database keeps the brackets of a register's name escaped, as read
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} [dict get $cell name]]]
  if {$inst eq "NULL"} {
    error "cannot create [dict get $cell name]"
  }
  lappend new_cells $inst
  dict for {pin reference} [dict get $cell pins] {
    if {$reference eq "null"} continue
    if {[dict exists $reference net]} {
      set name [dict get $reference net]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      [$inst findITerm $pin] connect [dict get $new_nets $name]
    } elseif {[dict exists $reference port] && [dict get $reference port] eq "core_clk"} {
      dict lappend readers clock [list $inst $pin]
    } else {
      dict lappend readers [list [reference_net $reference]] [list $inst $pin]
    }
  }
}
puts "eco: [llength $new_cells] cells and [dict size $new_nets] nets added"

# Ports that the change drives are held low in the start design, through
# their port buffers. The buffer nearest the tie cell takes the new signal.
set port_loads {}
dict for {port reference} [dict get $patch ports] {
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "port $port is not held low through buffers"
    }
    set input [$driver findITerm A]
    set source NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source ne "NULL" && [[$source getMaster] getName] eq "sg13g2_tielo"} break
    set net [$input getNet]
  }
  dict set port_loads $port [list $input [dict get $new_nets [dict get $reference net]]]
}

# Timing is repaired on the changed nets alone: every start cell, and every
# start net that the change leaves as it was, is kept from the repair.
proc new_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_places [$inst getName]] && [[$inst getMaster] getName] ni $::fill_cells} {
      lappend found $inst
    }
  }
  return $found
}

proc changed_nets {} {
  set nets $::changed
  foreach inst [new_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc lock_start {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc repair_changed {args} {
  set block [ord::get_db_block]
  lock_start
  set nets [changed_nets]
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $nets [$net getName]]}]
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $::start_places [$inst getName]]
  }
  foreach command $args {
    uplevel #0 $command
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# New cells are legalized with the start cells locked, which must not move.
proc place_new {} {
  set block [ord::get_db_block]
  lock_start
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} continue
    lassign [dict get $::start_places $name] x y orient status
    if {$status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      puts "eco: $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
      incr moved
    }
  }
  if {$moved} {
    error "$moved start cells moved"
  }
}

# Changed start nets lose their wires, and the router takes them anew.
proc route_changed {round} {
  global_connect
  set nets [changed_nets]
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: round $round, [dict size $nets] changed nets, $cleared of them start nets with wires"
  global_route -end_incremental -congestion_report_file $::results/reports/eco_congestion_$round.rpt
  detailed_route -output_drc $::results/reports/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
}

# Each new cell starts at the mean place of the cells that it connects to,
# found again over a few rounds, since new cells pull on each other.
set places {}
set anchors {}
dict for {root loads} $readers {
  if {$root eq "clock"} continue
  set point [net_place $root]
  foreach load $loads {
    dict lappend anchors [[lindex $load 0] getName] $point
  }
}
dict for {port load} $port_loads {
  lassign $load input net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend anchors [[$iterm getInst] getName] [[$input getInst] getLocation]
    }
  }
}
set region [list 0 0 0]
foreach inst [$block getInsts] {
  if {[string match u_output_fifo.* [$inst getName]] && [dict exists $start_places [$inst getName]]} {
    lassign [$inst getLocation] x y
    set region [list [expr {[lindex $region 0] + $x}] [expr {[lindex $region 1] + $y}] [expr {[lindex $region 2] + 1}]]
  }
}
lassign $region sum_x sum_y count
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst $new_cells {
  dict set places [$inst getName] $centre
}
# A place over a partition or a track store, with its halo, is moved to the
# nearest edge of that outline.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] getName] in $macros ? [dbu $macro_halo] : 0}]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc free_place {point blocked} {
  lassign $point x y
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $new_nets [$net getName]]} continue
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne $name && [dict exists $places $neighbour]} {
          lappend points [dict get $places $neighbour]
        }
      }
    }
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set places $name [free_place [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]] $blocked]
  }
}

foreach inst $new_cells {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
place_new
set spread_x {}
set spread_y {}
foreach inst $new_cells {
  lappend spread_x [microns [lindex [$inst getLocation] 0]]
  lappend spread_y [microns [lindex [$inst getLocation] 1]]
}
puts [format "eco: new cells placed over x %.0f-%.0f y %.0f-%.0f um" [tcl::mathfunc::min {*}$spread_x] \
  [tcl::mathfunc::max {*}$spread_x] [tcl::mathfunc::min {*}$spread_y] [tcl::mathfunc::max {*}$spread_y]]

# start nets whose pins change
set changed {}

# Each reader of a start signal takes its nearest buffered copy.
dict for {root loads} $readers {
  if {$root eq "clock"} continue
  set copies [buffered_copies $root]
  foreach load $loads {
    lassign $load inst pin
    set net [nearest_net $copies {*}[$inst getLocation]]
    [$inst findITerm $pin] connect $net
    dict set changed [$net getName] $net
  }
}

# New flops take the nearest core_clk leaf nets, at most two each, so that
# no leaf net grows much past its present load. Only leaves reached from the
# port through buffers count, so no new flop sits behind a clock gate.
set leaves {}
foreach net [buffered_copies [[$block findBTerm core_clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $net
      break
    }
  }
}
set added {}
foreach load [dict get $readers clock] {
  lassign $load inst pin
  set free {}
  foreach net $leaves {
    if {![dict exists $added [$net getName]] || [dict get $added [$net getName]] < 2} {
      lappend free $net
    }
  }
  set net [nearest_net $free {*}[$inst getLocation]]
  [$inst findITerm $pin] connect $net
  dict incr added [$net getName]
  dict set changed [$net getName] $net
}
puts "eco: [llength [dict get $readers clock]] clock pins on [dict size $added] ungated leaf nets of [llength $leaves]"

# scan enable from the nearest net of its buffer tree
set enables [buffered_copies [[$block findBTerm scan_en] getNet]]
set new_flops {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    lappend new_flops $inst
  }
}
foreach inst $new_flops {
  set net [nearest_net $enables {*}[$inst getLocation]]
  [$inst findITerm SCE] connect $net
  dict set changed [$net getName] $net
}

# The new flops join the end of core chain 18, the shortest of the three,
# in order of distance from its last flop. The last flop's output may reach
# the port through buffers that also feed logic, so the chain is cut only at
# the buffer that drives the port alone.
set chain 18
set port [$block findBTerm "scan_out\[$chain\]"]
set net [$port getNet]
set tail NULL
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] \
      && [llength [$net getITerms]] == 1} {
    set tail [[$iterm getInst] findITerm A]
    set net [$tail getNet]
  }
}
while 1 {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  if {[[$driver getMaster] isSequential]} break
  set net [[$driver findITerm A] getNet]
}
set last $driver
set order {}
set left $new_flops
while {[llength $left]} {
  lassign [$last getLocation] x y
  set best ""
  set best_distance 1e30
  foreach inst $left {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set last $best
}
set previous [[$driver findITerm Q] getNet]
dict set changed [$previous getName] $previous
if {$tail ne "NULL"} {
  dict set changed [[$tail getNet] getName] [$tail getNet]
}
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  set previous [output_net $block $inst Q]
}
if {$tail eq "NULL"} {
  dict set changed [[$port getNet] getName] [$port getNet]
  $port disconnect
  $port connect $previous
} else {
  $tail connect $previous
}
puts "eco: [llength $order] flops added to the end of chain $chain, [[lindex $order 0] getName] to [[lindex $order end] getName]"

# the ports' buffers leave the tie cells
dict for {port load} $port_loads {
  lassign $load input net
  set tied [$input getNet]
  $input disconnect
  $input connect $net
  dict set changed [$tied getName] $tied
}

estimate_parasitics -placement
repair_changed repair_design "repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin" repair_hold
place_new
route_changed 1

extract_routed eco_round_1
set misses [timing_misses]
report_figures eco_round_1 misses [llength $misses]
if {[llength $misses]} {
  global_route -start_incremental
  repair_changed repair_design "repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin" repair_hold
  place_new
  route_changed 2
}

set channel [open $results/reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys [changed_nets]]] \n]
close $channel
set channel [open $results/reports/eco_cells.txt w]
puts $channel [join [lsort [lmap inst [new_instances] { $inst getName }]] \n]
close $channel

# Fillers that no new cell covers come back under their own names, and the
# rest of each gap is filled anew.
set taken {}
foreach cell [new_instances] {
  set box [$cell getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {![dict exists $taken [$box yMin]]} continue
  foreach span [dict get $taken [$box yMin]] {
    lassign $span low high
    if {[$box xMin] < $high && $low < [$box xMax]} {
      odb::dbInst_destroy $inst
      incr displaced
      break
    }
  }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
puts "eco: $displaced fillers displaced"

extract_routed final
check_built_constraints
report_paths
report_sram_hold eco

# clock arrival at the new flops, against the tree's spread
report_tree_latency eco
set arrivals [lmap inst $new_flops { get_property [get_pins [$inst getName]/CLK] arrival_max_rise }]
puts [format "eco: clock arrival at the %d new flops %.3f to %.3f ns, latest corner" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set misses [timing_misses]
foreach miss $misses {
  puts "eco: left $miss"
}
report_figures eco misses [llength $misses] drc [count_violations $results/reports/eco_drc_[expr {[llength [glob $results/reports/eco_drc_*.rpt]]}].rpt] \
  antennas [check_antennas -report_file $results/reports/eco_antennas.rpt]
save_final
