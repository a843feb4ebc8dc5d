# Procedures of the stages from the clock tree on: corners, reports, figures

# Options that only the tool in use takes come from its own file.
proc tool_options {command} {
  return {}
}
if {[info exists ::env(TOOL_OPTIONS)]} {
  source $::env(TOOL_OPTIONS)
}

# Setup is repaired at the slow corner and hold at both. The SRAMs' fast
# views are characterized at -55 C, the cells' at -40 C.
set timing_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_views {} {
  define_corners {*}[dict keys $::timing_corners]
  dict for {name libs} $::timing_corners {
    lassign $libs cell_corner sram_corner
    read_liberty -corner $name $::platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $::macros {
      set file ${macro}_$sram_corner.lib
      if {[file exists $::platform/lib/$file]} {
        read_liberty -corner $name $::platform/lib/$file
      } else {
        read_liberty -corner $name $::sram_views/lib/$file
      }
    }
    foreach block $::blocks {
      set file [file join [file dirname $::results] $block views ${block}_$cell_corner.lib]
      if {![file exists $file]} {
        error "no $name view of $block, make views-$block first"
      }
      read_liberty -corner $name $file
    }
  }
}

# A stage after the tree reads the SDC with the tree built, so that the
# clocks are propagated and the port budgets count from the mean arrival.
proc load_built_stage {name} {
  read_corner_views
  read_db $::results/$name.odb
  set ::clock_tree_built 1
  read_constraints
  read_flow_constraints
  read_repair_constraints
  set_routing_layers -signal [join $::signal_layers -]
}

# A level's settings may hold exceptions for the flow alone, such as a
# crossing that only the shift mode times, read after each SDC.
proc read_flow_constraints {} {
  if {[info exists ::flow_constraints]} {
    uplevel #0 $::flow_constraints
  }
}

# Exceptions for placement and repair alone, which the views leave out.
proc read_repair_constraints {} {
  if {[info exists ::repair_constraints]} {
    uplevel #0 $::repair_constraints
  }
}

# Hold repair keeps a margin at the SRAMs' clock pins, whose hold checks
# are the longest in the design. The pins get the SDC's hold uncertainty
# back afterwards, so that reports read as sign-off does.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macros} continue
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [get_pins $pins]
}

proc repair_hold {args} {
  set pins [sram_clock_pins]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $pins
  repair_timing -hold -hold_margin $::hold_margin {*}$args
  set_clock_uncertainty -hold $::hold_uncertainty $pins
}

# The extraction is written and read back, so that the timer sees it. The
# kit's rules are nominal, and each corner takes them with its own scale on
# capacitance (slow 1.12, fast 0.88), the spread of the kit's other rule sets.
set capacitance_scale {slow 1.12 fast 0.88}

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::results/$name.spef
  set channel [open $::results/$name.spef r]
  set text [read $channel]
  close $channel
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$unit < 0} {
    error "$name.spef has no capacitance unit of 1 pF"
  }
  foreach corner [dict keys $::timing_corners] {
    set file $::results/${name}_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [string replace $text $unit [expr {$unit + 11}] "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
    close $channel
    read_spef -corner $corner $file
  }
}

proc corner_slack {corner kind} {
  set slack [sta::worst_slack -$kind -corner $corner]
  return [expr {abs($slack) > 1e20 ? 0.0 : $slack}]
}

# Cells and their area, without fillers and macros.
proc cell_figures {} {
  set count 0
  set area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $count $area]
}

# Figures of a stage, printed and kept for the run table.
proc report_figures {stage args} {
  set figures [dict create stage $stage {*}$args]
  foreach corner {slow fast} {
    dict set figures ${corner}_setup [corner_slack $corner max]
    dict set figures ${corner}_tns [sta::total_negative_slack -corner $corner -max]
    dict set figures ${corner}_hold [corner_slack $corner min]
  }
  lassign [cell_figures] cells area
  dict set figures cells $cells
  dict set figures area $area
  foreach corner {slow fast} {
    puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [expr {min(0, [dict get $figures ${corner}_setup])}] [dict get $figures ${corner}_tns] \
      [expr {min(0, [dict get $figures ${corner}_hold])}]]
  }
  puts [format "%s: worst slack setup %.3f ns (slow), hold %.3f ns (slow) %.3f ns (fast)" $stage \
    [dict get $figures slow_setup] [dict get $figures slow_hold] [dict get $figures fast_hold]]
  puts [format "%s: %d cells, %.0f um2 of cells" $stage $cells $area]
  foreach {key value} $args {
    puts "$stage: $key $value"
  }
  file mkdir $::results/reports
  set channel [open $::results/reports/$stage.figures w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
}

proc report_paths {} {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -corner slow
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 -corner fast
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 -corner slow
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The drivers of the register clock pins under an instance pattern, and
# where they stand against their registers.
proc report_clock_spread {label pattern bin} {
  set block [ord::get_db_block]
  set drivers {}
  set sinks {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    lappend sinks $inst
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set bins {}
  set xs {}
  set ys {}
  dict for {name inst} $drivers {
    lassign [$inst getLocation] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
    dict incr bins "[expr {int([microns $x] / $bin)}] [expr {int([microns $y] / $bin)}]"
  }
  set sink_xs [lmap inst $sinks { microns [lindex [$inst getLocation] 0] }]
  set sink_ys [lmap inst $sinks { microns [lindex [$inst getLocation] 1] }]
  if {![llength $xs]} {
    puts "clock spread $label: no clock drivers found"
    return
  }
  set crowded [tcl::mathfunc::max {*}[dict values $bins]]
  puts [format "clock spread %s: %d registers over x %.0f-%.0f y %.0f-%.0f um, %d leaf drivers over x %.0f-%.0f y %.0f-%.0f um, at most %d in a %.0f um square" \
    $label [llength $sinks] [tcl::mathfunc::min {*}$sink_xs] [tcl::mathfunc::max {*}$sink_xs] \
    [tcl::mathfunc::min {*}$sink_ys] [tcl::mathfunc::max {*}$sink_ys] \
    [dict size $drivers] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $crowded $bin]
}

# Clock latency of each clock at each corner, with the insertion delay that
# the models of blocks and macros give for their clock pins. Without it a
# block's clock pin counts as a register at its pin, and the tree's own
# report shows the block's whole insertion delay as skew.
proc report_tree_latency {stage} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner [dict keys $::timing_corners] {
      with_output_to_variable report {
        report_clock_latency -clock $name -corner $corner -include_internal_latency -digits 3
      }
      if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $report -> low high]} {
        error "no latency of $name at $corner"
      }
      puts [format "%s: clock latency %s %s %.3f to %.3f ns, skew %.3f ns" $stage $name $corner \
        $low $high [expr {$high - $low}]]
    }
  }
}

# The buffer tree behind an input port: cells and the largest fanout.
proc report_port_tree {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set widest 0
  set sinks 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        incr buffers
        lappend nets [[[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
      } else {
        incr sinks
      }
    }
  }
  puts "port tree $port: $buffers buffers, $sinks pins, largest fanout $widest"
}

# As check_constraints, except for input ports that drive nothing. Behind
# the tree their delays count from a register's clock pin, and the timer
# then lists an unloaded input as an endpoint of its own.
proc check_built_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  puts $report
  set lines [split [string trim $report] \n]
  if {![llength $lines] || [lindex $lines 0] eq ""} return
  if {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} [lindex $lines 0]]} {
    error "the constraints leave parts of the design untimed"
  }
  set block [ord::get_db_block]
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"
        || ([$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]])} {
      error "the constraints leave parts of the design untimed"
    }
    puts "constraints: input $name drives nothing"
  }
  if {[string match *Warning* [join [lrange $lines 1 end] \n]]} {
    error "the constraints leave parts of the design untimed"
  }
}

# Entries of a router report: congested gcell edges or rule violations.
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Setup and hold misses by corner, and slew, load and fanout misses. An
# SRAM's own output pins have a load limit that no cell meets, and are left
# to the sign-off's list of such pins.
proc timing_misses {} {
  set misses {}
  foreach corner [dict keys $::timing_corners] {
    if {[corner_slack $corner max] < 0} {
      lappend misses "setup $corner [format %.3f [corner_slack $corner max]]"
    }
    if {[corner_slack $corner min] < 0} {
      lappend misses "hold $corner [format %.3f [corner_slack $corner min]]"
    }
  }
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set kind $found
    }
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} continue
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$kind eq "capacitance" && $inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    lappend misses "$kind $pin"
  }
  return $misses
}

# Abstract of a hardened block. Every layer up to TopMetal1 is closed over
# the whole outline. On TopMetal1 the supply straps stay open, with a
# spacing round each, so that the top can drop its TopMetal2 grid onto them.
proc write_block_abstract {views design} {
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

# The final netlist leaves the fill cells out, since they have no logic.
proc save_final {} {
  write_db $::results/final.odb
  write_def $::results/final.def
  write_verilog -remove_cells $::fill_cells $::results/final.v
}

# Hold slack at the fast corner of every endpoint under a bound. Global
# route keeps it, and detailed route compares its own slack with it, which
# measures how much hold the routed wires take from each endpoint and so
# what margin the repair at global route must leave.
proc hold_endpoints {bound} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $bound] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $slacks $pin]} {
      dict set slacks $pin [get_property $path slack]
    }
  }
  return $slacks
}

# Each endpoint is written with the margin that hold repair kept for it: the
# SRAMs' pins have their own.
proc write_hold_endpoints {file bound} {
  set channel [open $file w]
  dict for {pin slack} [hold_endpoints $bound] {
    set margin $::hold_margin
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $::macros} {
      set margin [expr {$::hold_margin + $::sram_hold_margin}]
    }
    puts $channel "$pin $slack $margin"
  }
  close $channel
}

proc report_hold_loss {file stage} {
  set channel [open $file r]
  set before [dict create]
  set margins [dict create]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 3} {
      error "$file: '$line' is not an endpoint with its slack and margin"
    }
    dict set before [lindex $line 0] [lindex $line 1]
    dict set margins [lindex $line 0] [lindex $line 2]
  }
  close $channel
  if {![dict size $before]} {
    error "$file holds no endpoint"
  }
  set after [hold_endpoints 1.0]
  set losses {}
  set near {}
  dict for {pin slack} $before {
    if {![dict exists $after $pin]} continue
    set loss [expr {$slack - [dict get $after $pin]}]
    lappend losses [list $loss $pin]
    if {$slack < $::hold_margin + 0.1} {
      lappend near [list $loss $pin]
    }
  }
  set losses [lsort -real -decreasing -index 0 $losses]
  set near [lsort -real -decreasing -index 0 $near]
  set over 0
  set beyond 0
  foreach entry $losses {
    lassign $entry loss pin
    if {$loss > $::hold_margin} {
      incr over
    }
    if {$loss > [dict get $margins $pin]} {
      incr beyond
    }
  }
  set count [llength $losses]
  puts [format "%s: hold loss from global route, fast: %d endpoints compared, %d lost more than the margin of %.3f ns" \
    $stage $count $over $::hold_margin]
  puts [format "%s: hold loss beyond the endpoint's own margin (SRAM pins %.3f ns): %d of %d endpoints, %.2f%%" \
    $stage [expr {$::hold_margin + $::sram_hold_margin}] $beyond $count [expr {100.0 * $beyond / $count}]]
  foreach share {0.5 0.99 0.999} {
    puts [format "%s: hold loss %.1f%% of endpoints at most %.3f ns" $stage [expr {100 * $share}] \
      [lindex $losses [expr {int((1 - $share) * $count)}] 0]]
  }
  foreach {label list} [list "of all" $losses "within 0.1 ns of the margin at global route" $near] {
    if {![llength $list]} continue
    lassign [lindex $list 0] loss pin
    puts [format "%s: hold loss worst %.3f ns %s (%d), at %s: %.3f ns at global route, %.3f ns routed" $stage $loss \
      $label [llength $list] $pin [dict get $before $pin] [dict get $after $pin]]
  }
}

# Worst hold slack into the SRAMs at each corner, which should keep the
# margin that repair gave them.
proc report_sram_hold {stage} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macros} {
      lappend pins {*}[get_pins -quiet [$inst getName]/*]
    }
  }
  foreach corner [dict keys $::timing_corners] {
    set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1 -corner $corner] 0]
    puts [format "%s: SRAM hold %s %.3f ns at %s" $stage $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
