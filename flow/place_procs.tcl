# Procedures of the placement stages: scan stitching and timing by module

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
  # a hardened block stands for itself
  set found [[ord::get_db_block] findInst $inst]
  if {$found ne "NULL" && [[$found getMaster] isBlock]} {
    return $inst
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

# Scan flops in the order of a serpentine of bands. With axis y the bands
# are stacked rows of the core, run west to east and back; with axis x they
# are columns, run south to north and back, from west to east.
proc serpentine {block flops axis band} {
  set core [$block getCoreArea]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$axis eq "y"} {
      set index [expr {($y - [$core yMin]) / $band}]
      set along $x
    } else {
      set index [expr {($x - [$core xMin]) / $band}]
      set along $y
    }
    lappend keyed [list $index [expr {$index % 2 ? -$along : $along}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# The order is cut into equal chains, one for each scan port index given.
proc stitch_chains {block flops ports} {
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $ports]))}]
  set index 0
  foreach chain $ports {
    set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    incr index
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
}

# The port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
