# Synthesis of one level: gatesyn tools/synth.tcl SETTINGS OUT_DIR SDC THREADS "RTL FILES"

lassign $argv settings out_dir sdc threads rtl_files
set black_boxes {}
source $settings
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

set_thread_count $threads

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $macros {
  set lib ${name}_slow_1p08V_125C.lib
  if {[file exists $platform/lib/$lib]} {
    read_liberty $platform/lib/$lib
  } else {
    read_liberty $sram_views/lib/$lib
  }
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# Scan flops are swapped in after the floorplan, clock gates stand only where
# the RTL instantiates them, and the platform bars the rest.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every register stays, by name and polarity, so that the equivalence check
# and the sign-off register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $design {*}$box_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be taken out.
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

synthesize -stages $out_dir/1_synth_stages
report_results
write_netlist $out_dir/1_synth.v

# the constraints as read, with the sourced part in place
proc inline_sdc {path} {
  set text ""
  set channel [open $path r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> part]} {
      append text [inline_sdc [file join [file dirname $path] $part]]
    } else {
      append text $line \n
    }
  }
  close $channel
  return $text
}
set channel [open $out_dir/1_synth.sdc w]
puts -nonewline $channel [inline_sdc $sdc]
close $channel

# cell counts
set logic 0
set buffers 0
set macros 0
set logic_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} {
    incr macros
    continue
  }
  incr logic
  set logic_area [expr {$logic_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
}
set channel [open $out_dir/1_synth_cells.txt w]
puts $channel "logic_cells $logic"
puts $channel "logic_cells_without_buffers [expr {$logic - $buffers}]"
puts $channel "buffers $buffers"
puts $channel "macros $macros"
puts $channel "logic_area_um2 [format %.1f $logic_area]"
close $channel
report_cell_usage
