# Global placement, scan stitching, buffer trees and the placed timing estimate

source [file join [file dirname [info script]] common.tcl]

# A driver left with no load goes, and so does its own fan-in cone.
proc remove_unloaded {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc module_of {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/[^/]+$} $name -> inst]} {
    return "(ports)"
  }
  if {[regexp {^([^.]+)\.} $inst -> module]} {
    return $module
  }
  return "(top)"
}

# Setup endpoints within a margin, by the first name of the hierarchy at
# both ends of their worst paths.
proc report_by_module {stage margin} {
  set modules {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path slack]
    set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
    if {![dict exists $modules $key]} {
      dict set modules $key [list 0 0 1e30 0.0]
    }
    lassign [dict get $modules $key] count failing worst total
    dict set modules $key [list [incr count] [expr {$failing + ($slack < 0)}] \
      [expr {min($worst, $slack)}] [expr {$total + min(0, $slack)}]]
  }
  puts "$stage: setup endpoints under $margin ns of slack by module, start -> end"
  puts [format "  %-40s %9s %7s %8s %9s" module endpoints failing worst TNS]
  foreach entry [lsort -real -index {1 2} [lmap {key value} $modules { list $key $value }]] {
    lassign $entry key value
    puts [format "  %-40s %9d %7d %8.3f %9.3f" $key {*}$value]
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, worst setup slack %.3f ns, hold WNS %.3f ns (ideal clocks)" \
    $stage [expr {min(0, $setup)}] [sta::total_negative_slack -max] $setup [expr {min(0, $hold)}]]
}

load_stage 4_pdn
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]

# first placement
global_placement -density $place_density

# scan chains
# The flops are ordered along a serpentine of bands across the core, west to
# east and back, and the order is cut into equal chains.
set band [dbu [expr {$scan_band_rows * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]]
set core_lly [[$block getCoreArea] yMin]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {($y - $core_lly) / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {![llength $members]} {
    error "scan chain $chain is empty"
  }
  set input [find_port $block "scan_in\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$input getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst Q]
  }

  # The RTL ties the scan output low until the chain is stitched.
  set output [find_port $block "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  $output connect $previous
  puts "scan: chain $chain has [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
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

# buffer trees on scan_en, the resets and other wide nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing estimate
estimate_parasitics -placement
check_constraints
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
