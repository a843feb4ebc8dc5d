# Top global placement, scan stitching by clock, buffer trees and the placed
# timing estimate with the partitions' slow views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] place_procs.tcl]

load_stage 4_pdn
set block [ord::get_db_block]

# scan_en is timed against core_clk. Left free, as the flow times it, it
# reaches the iq_clk flops as a crossing between unrelated clocks, which
# only the shift mode times (both clocks at 40 ns), so the flow leaves it out.
set_false_path -from [get_ports scan_en] -to [get_clocks iq_clk]
uplevel #0 $repair_constraints
set_routing_layers -signal [join $signal_layers -]

# first placement
# Routability mode inflates cells where the placer's own route estimate is
# crowded, as about the channel mouths and along the spine's TopMetal1 straps.
global_placement -routability_driven -density $place_density

# scan chains, one set for each clock
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chain_ports $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on clock '$clock' have no chain"
  }
}
set band [dbu $scan_band_width]
dict for {clock ports} $scan_chain_ports {
  puts "scan: [llength [dict get $domains $clock]] flops on $clock"
  stitch_chains $block [serpentine $block [dict get $domains $clock] $scan_band_axis $band] $ports
}

# port buffers
# Every port that switches gets its own buffer, which the sign-off asks for
# and the port budgets allow for. They go in ahead of the first repair,
# because a port whose long wire repair buffers first gets no port buffer,
# and timing repair after the tree may then take that buffer out again
# (m_axis_tready lost its buffer so).
buffer_ports -inputs -outputs

# Timing repair after the tree still took out the buffer of m_axis_tready,
# so the buffer of every input but the clocks is held from here on. Output
# buffers stay free, since repair must size them for their long wires.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in $clock_ports} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# placement with the chains and buffer trees, not yet sized for timing
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_by_module buffered 0.0
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# buffer trees on scan_en, the resets, the I/Q bus and other long nets
estimate_parasitics -placement
repair_design

# diodes at the partitions' edges
# A block's abstract has no antenna values, so the router's repair never
# sees a net that ends on a partition's input or starts at its output. Each
# such input, and each gate that a partition's output drives, gets a diode
# beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    switch [[$iterm getMTerm] getIoType] {
      INPUT {
        lappend targets $iterm
      }
      OUTPUT {
        foreach sink [$net getITerms] {
          if {[$sink getInst] ne $inst && [$sink isInputSignal]} {
            lappend targets $sink
          }
        }
      }
    }
  }
}
set count 0
foreach iterm [lsort -unique $targets] {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $diode partition_antenna_$count]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr count
}
puts "antennas: $count diodes beside the partitions' inputs and the gates they drive"

# The read registers and their gates, held under the stores' pins since the
# floorplan, are legalized with the rest.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] spares.tcl]

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing estimate, with scan_en free as the flow times it
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_worst_slack -min
report_by_module flow $near_critical

# functional mode
set_case_analysis 0 [get_ports scan_en]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_by_module placed $near_critical

save_stage 5_place
