# Capture-mode timing of one level, or of the flat hierarchy, at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set scope $::env(SCOPE)

# Cell and SRAM Liberty of each corner. The SRAMs' fast corner is
# characterized at -55 C, the cells' at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $::env(CORNER)] cell_corner sram_corner

# views
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $::env(MACROS) {
  set lib ${name}_$sram_corner.lib
  if {[file exists $platform/lib/$lib]} {
    read_liberty $platform/lib/$lib
  } else {
    read_liberty $sram_views/lib/$lib
  }
}
foreach lib $::env(BLOCK_VIEWS) {
  read_liberty $lib
}

# netlists
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
set instances {}
if {$::env(BLOCK) ne ""} {
  set instances [get_cells -quiet -filter "ref_name == $::env(BLOCK)"]
  if {![llength $instances]} {
    error "no instance of $::env(BLOCK) under $::env(DESIGN)"
  }
}
puts "capture: [llength $instances] instances of the block"

# parasitics
read_spef $::env(SPEF)
if {$scope eq "flat"} {
  foreach inst $instances {
    read_spef -path [get_full_name $inst] $::env(BLOCK_SPEF)
  }
}

# strict queries
# A query that finds nothing stops the session, so that no constraint can
# fall away unseen when a port or register is renamed.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::capture_lenient_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::capture_lenient_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      puts "capture: unmatched QUERY $args"
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}

# exceptions
# They are kept aside while the SDC is read, so that each can be looked up
# on the paths it covers before any exception hides them.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::capture_apply_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
  }]
}

# constraints
# The SDC measures the mean clock arrival for its port budgets, so it is read
# once the parasitics are in. Its set_load lines then need the level's
# extraction read again, or the output ports are timed without it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::capture_lenient_$query ::$query
}

# paths under each exception
proc covered {command arguments} {
  set side min_max
  if {$command eq "set_max_delay" || "-setup" in $arguments} {
    set side max
  } elseif {$command eq "set_min_delay" || "-hold" in $arguments} {
    set side min
  }
  set query [list -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      incr index
      lappend query $word [lindex $arguments $index]
    }
  }
  return [llength [find_timing_paths {*}$query]]
}

proc described {arguments} {
  lmap word $arguments {
    expr {[string match _*_p_* $word] ? [join [lmap object $word { get_full_name $object }] " "] : $word}
  }
}

set index 0
foreach exception $exceptions {
  lassign $exception command arguments
  puts "capture: exception $index [covered $command $arguments] $command [described $arguments]"
  incr index
}
foreach exception $exceptions {
  lassign $exception command arguments
  capture_apply_$command {*}$arguments
}

# Drivers of nets with loads but no parasitics. Tie cells, whose nets the
# extraction leaves out, spare cells' open outputs and nets with no load
# are left aside.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[regexp {/L_(HI|LO)$} $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    continue
  }
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
    if {$missing <= 10} {
      puts "capture: no parasitics on [get_full_name $net], driven by $name"
    }
  }
}
puts "capture: unannotated $missing"

# A planted delay on the clock of the worst hold endpoint's register, to see
# the check fail
if {[info exists ::env(PLANT_HOLD)] && $::env(PLANT_HOLD) ne ""} {
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set clock_pin [get_property $worst endpoint_clock_pin]
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $clock_pin $::env(PLANT_HOLD)
  puts "capture: planted $::env(PLANT_HOLD) ns from [get_full_name $driver] to [get_full_name $clock_pin]"
}

# setup and checks
with_output_to_variable setup { check_setup -verbose }
set kind ""
foreach line [split $setup \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
    set kind [string map {" " _} $what]
    puts "capture: setup $kind $count"
  } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
    set port [get_ports -quiet $item]
    if {$kind eq "unconstrained_endpoints" && [llength $port] && [get_property $port direction] eq "input"} {
      puts "capture: unread input $item"
    } else {
      puts "capture: setup item $kind $item"
    }
  } elseif {[string trim $line] ne ""} {
    puts "capture: setup text $line"
  }
}

# slack
proc slack_of {kind} {
  set slack [sta::worst_slack_cmd $kind]
  return [expr {abs($slack) > 1e20 ? "none" : [format %.3f [sta::time_sta_ui $slack]]}]
}
proc tns_of {kind} {
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]]
}
puts "capture: setup wns [slack_of max] tns [tns_of max]"
puts "capture: hold wns [slack_of min] tns [tns_of min]"
set paths $::env(PATHS)
foreach kind {max min} {
  set label [expr {$kind eq "max" ? "setup" : "hold"}]
  foreach path [find_timing_paths -path_delay $kind -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
    puts [format "capture: path %s %.3f %s %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# between registers, away from the ports and the resets' bounds
foreach kind {max min} {
  set label [expr {$kind eq "max" ? "setup" : "hold"}]
  foreach path [find_timing_paths -path_delay $kind -from [all_registers] -to [all_registers -data_pins] \
      -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
    puts [format "capture: internal %s %.3f %s %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Paths from one clock to another. None is expected, so that the two
# capture pulses may come in any order.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set found [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
      -unconstrained -group_path_count 1 -endpoint_path_count 1]
    puts "capture: crossing $launch $capture [llength $found]"
  }
}

# pulse width and period
foreach check {min_pulse_width min_period} {
  with_output_to_variable text { report_check_types -$check -violators }
  puts "capture: $check violated [regexp -all {VIOLATED} $text]"
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "capture: done"
