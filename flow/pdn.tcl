# Power grid: Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply
# pins, and TopMetal1 straps that are the partition's supply pins

source [file join [file dirname [info script]] common.tcl]

read_timing_views
read_db $results/3_scan.odb

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# The straps reach the outline, so that the top's straps in the spine can
# meet them end to end.
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_tm1 width] \
  -pitch [dict get $strap_tm1 pitch] -offset [dict get $strap_tm1 offset] -extend_to_boundary

# Over the lane array a second set of TopMetal1 straps falls a quarter pitch
# from the first, so that a strap of either net comes every quarter pitch
# there, for the lane flops and their clock buffers.
set pitch [dict get $strap_tm1 pitch]
set core_llx [microns [[$block getCoreArea] xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_array_under} {
    set lanes [$inst getBBox]
  }
}
set lane_start [expr {[microns [$lanes xMin]] - $core_llx}]
set lane_end [expr {[microns [$lanes xMax]] - $core_llx}]
set first [expr {[dict get $strap_tm1 offset] + $pitch / 4}]
set first [expr {$first + $pitch * ceil(($lane_start - $first) / $pitch)}]
set count [expr {int(($lane_end - $first) / $pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_tm1 width] \
  -pitch $pitch -offset $first -number_of_straps $count -extend_to_boundary
puts [format "grid: %d extra TopMetal1 pairs from %.2f um over the lane array" $count [expr {$core_llx + $first}]]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# The Metal5 straps lie over the SRAMs only. Over the logic, Metal5 runs
# parallel to the rails and would only take tracks from the routing.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $strap_m5 width] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin must be on its net, and every part of the grid joined.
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
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn
