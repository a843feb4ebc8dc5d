# Floorplan: outline, rows, tracks, macros, keep-outs and pins

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $results/1_synth.v
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]

# cell area and the allowance for scan, tree and repair
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_flops [$master getName]]} {
    set scan_master [$db findMaster [dict get $scan_flops [$master getName]]]
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set planned_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_and_repair_allowance)}]

# outline
foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_height [expr {($planned_area + $macro_area) / ($utilization * $core_width)}]

# The macros on both edges and their keep-outs set the least height.
set edge_heights {north 0.0 south 0.0}
foreach place $macro_places {
  lassign $place name edge
  set master [$db findMaster $name]
  set need [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
  dict set edge_heights $edge [expr {max([dict get $edge_heights $edge], $need)}]
}
set least_height [expr {[dict get $edge_heights north] + [dict get $edge_heights south]}]
set core_height [expr {max($core_height, $least_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A core sized at RTL freeze keeps its height, whatever the cells now need.
if {[info exists sized_core_height]} {
  puts [format "outline: %.2f um of core height needed, %.2f um as sized" $core_height $sized_core_height]
  set core_height $sized_core_height
}

lassign $core_margin margin_x margin_y
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]

puts [format "outline: cells %.0f um2, scan %.0f um2, planned %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $planned_area $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
  $core_width $core_height [lindex $die 2] [lindex $die 3] \
  [expr {($planned_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die -core_area $core -site CoreSite

# tracks
# make_tracks adds to a layer's tracks, so the platform's grids on Metal1 to
# Metal5 are removed before the cells' grid is laid. Left in, the pin placer
# uses both and puts pins of two ports 60 nm apart.
source $platform/make_tracks.tcl
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[$db getTech] findLayer $layer]]
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}

# macros
set core_box [$block getCoreArea]
set core_llx [microns [$core_box xMin]]
set core_lly [microns [$core_box yMin]]
set core_urx [microns [$core_box xMax]]
set core_ury [microns [$core_box yMax]]
set cursor [dict create west [expr {$core_llx + $macro_halo}] east [expr {$core_urx - $macro_halo}]]
set placed {}
foreach place $macro_places {
  lassign $place name edge end orientation
  set insts [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    set inst
  }]
  if {[llength $insts] != 1} {
    error "expected one instance of $name, found [llength $insts]"
  }
  set inst [lindex $insts 0]
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]

  set key [list $edge $end]
  if {![dict exists $cursor $key]} {
    dict set cursor $key [dict get $cursor $end]
  }
  # on the site and row grid, away from the edges it is packed against
  if {$end eq "west"} {
    set x [dict get $cursor $key]
    set x [expr {$core_llx + $site_width * ceil(($x - $core_llx) / $site_width - 1e-6)}]
    dict set cursor $key [expr {$x + $width + 2 * $macro_halo}]
  } else {
    set x [expr {[dict get $cursor $key] - $width}]
    set x [expr {$core_llx + $site_width * floor(($x - $core_llx) / $site_width + 1e-6)}]
    dict set cursor $key [expr {$x - 2 * $macro_halo}]
  }
  if {$edge eq "north"} {
    set y [expr {$core_ury - $macro_halo - $height}]
    set y [expr {$core_lly + $row_height * floor(($y - $core_lly) / $row_height + 1e-6)}]
  } else {
    set y [expr {$core_lly + $macro_halo}]
    set y [expr {$core_lly + $row_height * ceil(($y - $core_lly) / $row_height - 1e-6)}]
  }

  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "macro %s (%s): %s at %.2f %.2f" [$inst getName] $name $orientation $x $y]
}

# keep-outs
set halo [dbu $macro_halo]
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core_box xMin])}] [expr {max([$box yMin] - $halo, [$core_box yMin])}] \
    [expr {min([$box xMax] + $halo, [$core_box xMax])}] [expr {min([$box yMax] + $halo, [$core_box yMax])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each macro must lie in the core, on the manufacturing grid, and clear of the
# others by two keep-outs.
set grid [[$db getTech] getManufacturingGrid]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] leaves the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] + 2 * $halo && [$next xMin] < [$box xMax] + 2 * $halo
        && [$box yMin] < [$next yMax] + 2 * $halo && [$next yMin] < [$box yMax] + 2 * $halo} {
      error "[$inst getName] and [$other getName] are closer than two keep-outs"
    }
  }
}

# pins, as in release 1.x's abstract
source [file join [file dirname [info script]] pin_procs.tcl]
place_reference_pins $pin_reference

set_routing_layers -signal [join $signal_layers -]

save_stage 2_floorplan
