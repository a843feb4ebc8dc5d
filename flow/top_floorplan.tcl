# Top floorplan: partitions about the spine, track stores, I/Q regions and pins

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $results/1_synth.v
link_design $design
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# outline
# The partitions abut the core's edges, and the spine lies between their rows.
set partition [[instance [lindex $block_places 0 0]] getMaster]
set block_width [microns [$partition getWidth]]
set block_height [microns [$partition getHeight]]
lassign $core_margin margin_x margin_y
set channel [expr {$site_width * round($channel_width / $site_width)}]
set spine [expr {$spine_rows * $row_height}]
set die_width [expr {2 * $margin_x + 2 * $block_width + $channel}]
set die_height [expr {2 * $margin_y + 2 * $block_height + $spine}]
set spine_bottom [expr {$margin_y + $block_height}]
set spine_top [expr {$spine_bottom + $spine}]
set axis [expr {$margin_x + $block_width + $channel / 2}]

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, partitions %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width - 2 * $margin_x}] [expr {$die_height - 2 * $margin_y}] $block_width $block_height]
puts [format "outline: spine %.2f um (y %.2f to %.2f), channel %.2f um about x = %.2f" \
  $spine $spine_bottom $spine_top $channel $axis]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site CoreSite

# tracks
# make_tracks adds to a layer's tracks, so the platform's grids on Metal1 to
# Metal5 are removed before the cells' grid is laid. Left in, they interleave
# with it (0.42 and 0.48 um on Metal2) and the router sees a 0.24 um pitch.
source $platform/make_tracks.tcl
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[$db getTech] findLayer $layer]]
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}

# Rows stay in the spine only, so that the channels and margins carry wires alone.
set row_bottom [expr {$spine_bottom + $spine_clearance_rows * $row_height}]
set row_top [expr {$spine_top - $spine_clearance_rows * $row_height}]
set kept 0
foreach row [$block getRows] {
  set y [microns [lindex [$row getOrigin] 1]]
  if {$y < $row_bottom - 1e-3 || $y + $row_height > $row_top + 1e-3} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
puts [format "outline: %d rows from y = %.2f to %.2f" $kept $row_bottom $row_top]

# track stores
set core_box [$block getCoreArea]
set core_llx [microns [$core_box xMin]]
set core_lly [microns [$core_box yMin]]
set core_urx [microns [$core_box xMax]]
set stores {}
foreach place $store_places {
  lassign $place name end orientation
  set inst [instance $name]
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$end eq "west"} {
    set x [expr {$core_llx + $site_width * ceil($macro_halo / $site_width - 1e-6)}]
  } else {
    set x [expr {$core_llx + $site_width * floor(($core_urx - $macro_halo - $width - $core_llx) / $site_width + 1e-6)}]
  }
  set y [expr {$core_lly + $row_height * floor(($spine_top - $macro_halo - $height - $core_lly) / $row_height + 1e-6)}]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend stores $inst
  puts [format "macro %s (%s): %s at %.2f %.2f" $name [$master getName] $orientation $x $y]
}

# keep-outs, which cut the rows before the partitions are placed
set halo [dbu $macro_halo]
foreach inst $stores {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core_box xMin])}] [expr {max([$box yMin] - $halo, [$core_box yMin])}] \
    [expr {min([$box xMax] + $halo, [$core_box xMax])}] [expr {min([$box yMax] + $halo, [$core_box yMax])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel mouths
# The ports' wires leave the channels into the spine here and fan out. Soft
# blockages keep the placer's cells out of the rows beneath each mouth, while
# repair may still put buffers there.
lassign $channel_mouth mouth_width mouth_rows
set mouth_depth [expr {$mouth_rows * $row_height}]
foreach {low high} [list $row_bottom [expr {$row_bottom + $mouth_depth}] [expr {$row_top - $mouth_depth}] $row_top] {
  set left [expr {$axis - $mouth_width / 2}]
  set right [expr {$axis + $mouth_width / 2}]
  [odb::dbBlockage_create $block [dbu $left] [dbu $low] [dbu $right] [dbu $high]] setSoft
  puts [format "mouth: soft blockage from x = %.2f to %.2f, y = %.2f to %.2f" $left $right $low $high]
}

# partitions
foreach place $block_places {
  lassign $place name side end orientation
  set inst [instance $name]
  if {[$inst getMaster] ne $partition} {
    error "$name is not a [$partition getName]"
  }
  set x [expr {$end eq "west" ? $margin_x : $margin_x + $block_width + $channel}]
  set y [expr {$side eq "south" ? $margin_y : $spine_top}]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "block %s (%s %s): %s at %.2f %.2f" $name $side $end $orientation $x $y]
}

# The cells between a store's output pin and its read register, found from
# the register's D pin back to the macro through at most four gates, and the
# pin's x. Synthesis put a pair of inverters in some of these paths.
proc macro_path {net macro depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {$driver eq $macro} {
      set box [$iterm getBBox]
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    if {$depth == 0 || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
      return {}
    }
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set path [macro_path [$input getNet] $macro [expr {$depth - 1}]]
      if {[llength $path]} {
        return [linsert $path end $driver]
      }
    }
  }
  return {}
}

# Each read register goes under the store pin that feeds it, in one of the
# region's two lower rows, with the gates of its path in the top row above
# it, so that the macro's output wire is a few microns long. Left to the
# placer, the registers drifted up to 350 um toward their readers, and the
# macro's output then drove that wire through a buffer. The cells stay FIRM
# through global placement, and the legalizer takes them from there.
proc place_under_pins {name paths low high} {
  global row_height site_width
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    if {$y < $low - 1e-3 || $y + $row_height > $high + 1e-3} continue
    lappend rows [list $y [$row getOrient]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  if {[llength $rows] < 3} {
    error "region $name has [llength $rows] rows, three are needed"
  }
  set cells {}
  foreach path $paths {
    set target [lindex $path 0]
    foreach gate [lrange $path 1 end-1] {
      lappend cells [list $target $gate {0}]
    }
    lappend cells [list $target [lindex $path end] {1 2}]
  }

  # left to right, each cell at its pin or at the first free site after it
  set free [lrepeat [llength $rows] -1e9]
  set moved 0.0
  foreach cell [lsort -real -index 0 $cells] {
    lassign $cell target inst choices
    set width [microns [[$inst getMaster] getWidth]]
    set best ""
    foreach index $choices {
      set x [expr {$site_width * round(($target - $width / 2.0) / $site_width)}]
      set x [expr {max($x, [lindex $free $index])}]
      if {$best eq "" || abs($x - $target) < abs([lindex $best 1] - $target)} {
        set best [list $index $x]
      }
    }
    lassign $best index x
    lassign [lindex $rows $index] y orient
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lset free $index [expr {$x + $width}]
    set moved [expr {max($moved, abs($x + $width / 2.0 - $target))}]
  }
  puts [format "region %s: %d cells under their pins, at most %.2f um from the pin" $name [llength $cells] $moved]
}

# regions
foreach entry $place_regions {
  lassign $entry name pattern anchor
  set members [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {![llength $members]} {
    error "no instance matches $pattern"
  }

  # A register under a macro takes the gates of its path from the macro
  # along, since they would otherwise sit between the macro and the
  # register's readers and stretch the macro's output wire.
  set paths {}
  if {$anchor ni {west east}} {
    set macro [instance $anchor]
    foreach inst $members {
      set path [macro_path [[$inst findITerm D] getNet] $macro 4]
      if {![llength $path]} {
        error "[$inst getName] in region $name is not fed by $anchor"
      }
      lappend paths [linsert $path end $inst]
      lappend members {*}[lrange $path 1 end]
    }
    puts "region $name: [expr {[llength $members] - [llength $paths]}] gates in front of its registers join it"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    if {[dict exists $scan_flops [$master getName]]} {
      set master [$db findMaster [dict get $scan_flops [$master getName]]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$anchor in {west east}} {
    # at an end of the spine's south edge
    set height [expr {$iq_region_rows * $row_height}]
    set width [expr {$site_width * ceil($area / ($region_density * $height * $site_width))}]
    set x [expr {$anchor eq "west" ? $core_llx : $core_urx - $width}]
    set y $row_bottom
  } else {
    # under a macro's keep-out, as wide as the macro
    set box [[instance $anchor] getBBox]
    set x [microns [$box xMin]]
    set width [microns [$box dx]]
    set top [expr {$core_lly + $row_height * floor(([microns [$box yMin]] - $macro_halo - $core_lly) / $row_height + 1e-6)}]
    # at least a row for the gates in front of the registers and two for them
    set height [expr {$row_height * max(3, ceil($area / ($region_density * $width * $row_height)))}]
    set y [expr {$top - $height}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x] [dbu $y] [dbu [expr {$x + $width}]] [dbu [expr {$y + $height}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f um2 as scan flops, %.2f x %.2f um at %.2f %.2f" \
    $name [llength $members] $area $width $height $x $y]
  if {$anchor ni {west east}} {
    place_under_pins $name $paths $y [expr {$y + $height}]
  }
}

# pins, as in release 1.x's abstract
source [file join [file dirname [info script]] pin_procs.tcl]
place_reference_pins $pin_reference

set_routing_layers -signal [join $signal_layers -]

save_stage 2_floorplan
