# Scan flops: every register but the synchronizers' first stages becomes its
# scan twin, with its enable on scan_en. The chains are stitched by location
# once the cells are placed.

source [file join [file dirname [info script]] common.tcl]

read_timing_views
read_db $results/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_flops [$master getName]]} {
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend plain [$inst getName]
    }
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend plain [$inst getName]
    continue
  }
  # The twin has two more pins, so the flop is made anew under its own name
  # and takes the old one's placement group and, where the floorplan placed
  # it, its place.
  set twin [$db findMaster [dict get $scan_flops [$master getName]]]
  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $plain] left plain"
foreach name $plain {
  puts "scan: plain $name"
}
if {!$swapped} {
  error "no flop was swapped"
}

save_stage 3_scan
