# Unknown-address writes counted as drops, on release 2.0's routed top
#
# Metal-only: the gates are spare cells that release 2.0 placed, and no cell
# is added, moved or resized. Only the nets whose pins change lose their
# wires, and the router takes them anew.

set flow_dir [file join [file dirname [info script]] .. .. flow]
source $flow_dir/common.tcl
source $flow_dir/route_procs.tcl
source $::env(ECO_TAPS)

# start database, read as release 2.0's own change stage read it
set start $::env(ECO_START)
read_corner_views
read_db $start/final.odb
set ::clock_tree_built 1
read_constraints
read_flow_constraints
read_repair_constraints
file mkdir $results/reports

set block [ord::get_db_block]
extract_routed start
report_figures eco_start

# worst setup at the slow corner and hold at the fast one, by group of pins
proc report_endpoints {stage groups} {
  foreach {name pins} $groups {
    set setup [get_property [find_timing_paths -to $pins -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths -to $pins -path_delay min -corner fast] slack]
    puts [format "%s: %s setup %.3f ns (slow), hold %.3f ns (fast)" $stage $name $setup $hold]
  }
}
report_endpoints eco_start [list count [get_pins u_parser.dropped_q*/D]]

# The database keeps the brackets of a register's name escaped.
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the start database"
}

# Spare, cell, and the signal on each pin: a tap of the start design, a new
# net, or the parser's reset. The decode uses the parser's east cluster,
# beside the register decode that it reads. The count's end uses the output
# FIFO's cluster beside the incrementer, since the drop path left too little
# slack for the 400 um to the nearest parser cluster and back.
set gates {
  spare_parser_2_4       sg13g2_nand2_1  {A start_high B start_low Y start_write_n}
  spare_parser_2_5       sg13g2_nand2_1  {A session_write_n B mode_write_n Y session_mode_write}
  spare_parser_2_0       sg13g2_inv_2    {A low_write_n Y low_write}
  spare_parser_2_8       sg13g2_a21oi_1  {A1 low_write A2 middle_zero B1 session_mode_write Y low_known_n}
  spare_parser_2_10      sg13g2_mux2_1   {S address_4 A0 low_known_n A1 start_write_n X known_n}
  spare_parser_2_1       sg13g2_inv_2    {A known_n Y known}
  spare_parser_2_2       sg13g2_inv_2    {A write_valid Y write_n}
  spare_parser_2_6       sg13g2_nor2_1   {A write_n B known Y unknown_write}
  spare_parser_2_12      sg13g2_buf_4    {A unknown_write X unknown_write_east}
  spare_output_fifo_1_0  sg13g2_inv_2    {A carry_in Y drop_count_n}
  spare_output_fifo_1_6  sg13g2_nor2_1   {A unknown_write_east B count_pending Y count_idle}
  spare_output_fifo_1_9  sg13g2_o21ai_1  {A1 count_idle A2 saturated B1 drop_count_n Y count_step}
  spare_output_fifo_1_7  sg13g2_nor2_1   {A drop_count_n B count_idle Y count_pending_d}
  spare_output_fifo_1_13 sg13g2_dfrbpq_1 {D count_pending_d RESET_B reset Q count_pending}
}

# Each spare must be where release 2.0 left it: fixed, of its cell, its
# inputs on tie cells and its output open.
foreach {name master pins} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "FIRM"
      && [$inst getPlacementStatus] ne "LOCKED"} {
    error "$name is not a fixed spare $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "$name/[[$iterm getMTerm] getName] already drives [$net getName]"
    }
  }
}

# The spare flop takes the reset net of the nearest parser flop.
set flop [$block findInst spare_output_fifo_1_13]
lassign [$flop getLocation] flop_x flop_y
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![string match u_parser.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set reset [$pin getNet]
  }
}
puts "eco: spare flop reset from [$reset getName], [format %.0f [microns $best_distance]] um away"

# Every net whose pins change loses its wires below.
set changed {}
proc mark {net} {
  dict set ::changed [$net getName] $net
}

set new_nets {}
proc signal {name} {
  global taps new_nets reset
  if {$name eq "reset"} {
    return $reset
  }
  if {[dict exists $taps $name]} {
    return [find_net [dict get $taps $name]]
  }
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] eco_$name]
  }
  return [dict get $new_nets $name]
}

# The spares leave their ties and take the change's signals. They are
# kept from repair as spares, and again once they are wired.
foreach {name master pins} $gates {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  dict for {pin signal_name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      mark $old
      $iterm disconnect
    }
    set net [signal $signal_name]
    $iterm connect $net
    mark $net
  }
  $inst setDoNotTouch 1
}

# The incrementer's first XOR and AND take the new enable in place of the
# buffered drop enable, which now feeds only the change.
set carry_in [signal carry_in]
mark $carry_in
set moved 0
foreach iterm [$carry_in getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]]} continue
  $iterm disconnect
  $iterm connect [signal count_step]
  incr moved
}
if {$moved != 2} {
  error "the carry-in [$carry_in getName] fed $moved pins of the incrementer, not 2"
}

# A tie cell whose spares all left keeps its net, so that the netlist still
# shows the cell.
puts "eco: [expr {[llength $gates] / 3}] spares used, [dict size $new_nets] new nets, [dict size $changed] changed nets"

# Only the changed nets are routed, on the flow's signal layers. A narrower
# range would send the router after every net that has wires above it.
global_route -start_incremental
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

set channel [open $results/reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $results/reports/eco_spares.txt w]
foreach {name master pins} $gates {
  puts $channel $name
}
close $channel

extract_routed final
check_built_constraints
report_paths

# The count bits and the flag, against the start's figures above
report_endpoints eco [list count [get_pins u_parser.dropped_q*/D] flag [get_pins spare_output_fifo_1_13/D]]
report_checks -through [get_pins spare_output_fifo_1_9/Y] -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins} > $results/reports/eco_step_setup.rpt
report_checks -through [get_pins spare_output_fifo_1_9/Y] -path_delay min -corner fast -format full_clock_expanded \
  -fields {slew cap input_pins} > $results/reports/eco_step_hold.rpt
report_checks -through [get_pins spare_parser_2_12/X] -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins} > $results/reports/eco_decode_setup.rpt

set misses [timing_misses]
foreach miss $misses {
  puts "eco: left $miss"
}
report_figures eco misses [llength $misses] drc [count_violations $results/reports/eco_drc.rpt] \
  antennas [check_antennas -report_file $results/reports/eco_antennas.rpt]
save_final
