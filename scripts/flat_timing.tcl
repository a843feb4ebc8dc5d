# Flat timing of the top with its hardened partitions, one mode and corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Cell and SRAM Liberty of each corner. The SRAMs' fast corner is
# characterized at -55 C, the cells' at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $::env(CORNER)] cell_corner sram_corner

# views of this corner alone
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $::env(MACROS) {
  set lib ${name}_$sram_corner.lib
  if {[file exists $platform/lib/$lib]} {
    read_liberty $platform/lib/$lib
  } else {
    read_liberty $sram_views/lib/$lib
  }
}

# netlists
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(TOP)
set instances [get_cells -filter "ref_name == $::env(BLOCK)"]
if {![llength $instances]} {
  error "no instance of $::env(BLOCK) under $::env(TOP)"
}
puts "flat: [llength $instances] instances of $::env(BLOCK): [lsort [lmap inst $instances { get_full_name $inst }]]"

# parasitics
read_spef $::env(TOP_SPEF)
foreach inst $instances {
  read_spef -path [get_full_name $inst] $::env(BLOCK_SPEF)
}

# constraints
# The SDC measures the mean clock arrival for its port budgets, so it is read
# once the parasitics are in. Its set_load lines then need the top's
# extraction read again, or the output ports are timed without it.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(TOP_SPEF)

# Drivers of nets with loads but no parasitics. Tie cells, whose nets the
# placement estimate leaves out, and nets with no load are left aside.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} continue
  if {[regexp {/L_(HI|LO)$} $name]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr missing
    if {$missing <= 10} {
      puts "flat: no parasitics on [get_full_name $net], driven by $name"
    }
  }
}
puts "flat: unannotated $missing"

# slack
proc slack_of {kind} {
  set slack [sta::worst_slack_cmd $kind]
  return [expr {abs($slack) > 1e20 ? "none" : [format %.3f [sta::time_sta_ui $slack]]}]
}
proc tns_of {kind} {
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]]
}
puts "flat: setup wns [slack_of max] tns [tns_of max]"
puts "flat: hold wns [slack_of min] tns [tns_of min]"

# I/Q input hold into stage 1
set iq_paths [find_timing_paths -path_delay min -from [get_ports iq_in_data*] -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $iq_paths]} {
  set worst [lindex $iq_paths 0]
  puts [format "flat: iq_in hold %.3f %d %s %s" [get_property $worst slack] [llength $iq_paths] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
} else {
  puts "flat: iq_in hold none"
}

# paths across a partition's edge
set boundary {}
foreach inst $instances {
  lappend boundary {*}[get_pins [get_full_name $inst]/*]
}
set count $::env(PATHS)
foreach kind {max min} {
  set label [expr {$kind eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $kind -through $boundary -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts [format "flat: crossing %s %.3f %s %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $kind -through $boundary -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
puts "flat: done"
