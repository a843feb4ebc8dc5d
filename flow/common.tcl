# Setup common to the stages: views, constraints, saved stages

set results $::env(RESULTS)
set blocks {}
source $::env(SETTINGS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# A macro's view comes from the platform where it has one, else from the kit.
proc macro_view {name kind} {
  set file [expr {$kind eq "lef" ? "$name.lef" : "${name}_$::corner.lib"}]
  foreach folder [list $::platform $::sram_views] {
    if {[file exists $folder/$kind/$file]} {
      return $folder/$kind/$file
    }
  }
  error "no $kind view of $name"
}

# A hardened block's views are written in its own level's build folder.
proc block_view {name kind} {
  set file [expr {$kind eq "lef" ? "$name.lef" : "${name}_$::corner.lib"}]
  set path [file join [file dirname $::results] $name views $file]
  if {![file exists $path]} {
    error "no $kind view of $name, make views-$name first"
  }
  return $path
}

proc read_physical_views {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach name $::macros {
    read_lef [macro_view $name lef]
  }
  foreach name $::blocks {
    read_lef [block_view $name lef]
  }
}

proc read_timing_views {} {
  read_liberty $::platform/lib/sg13g2_stdcell_$::corner.lib
  foreach name $::macros {
    read_liberty [macro_view $name lib]
  }
  foreach name $::blocks {
    read_liberty [block_view $name lib]
  }
}

# An SDC query that finds nothing stops the stage, so a constraint can never
# silently fall away when a port or register is renamed.
proc strict_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands ::sta_lenient_$query] ne ""} continue
    rename ::$query ::sta_lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sta_lenient_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
}

proc lenient_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands ::sta_lenient_$query] eq ""} continue
    rename ::$query {}
    rename ::sta_lenient_$query ::$query
  }
}

# The flow leaves scan_en free, so that shift paths are timed and repaired in
# the same run as the functional ones. test_mode only selects the reset
# bypass and stays at its functional value.
proc read_constraints {} {
  set ::free_scan_enable 1
  strict_queries
  read_sdc $::env(SDC)
  lenient_queries
  source $::platform/setRC.tcl
  if {[info exists ::layer_rc]} {
    apply_layer_rc
  }
}

# Wire estimates from the resistance and capacitance that the level's fit
# gives each layer. Once the corners are defined, each corner takes the
# capacitance with the scale that its extraction takes.
proc apply_layer_rc {} {
  uplevel #0 [list source $::layer_rc]
  dict for {layer values} $::layer_rc_fit {
    lassign $values resistance capacitance
    if {[info exists ::capacitance_scale]} {
      dict for {corner scale} $::capacitance_scale {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    } else {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
}

proc load_stage {name} {
  read_timing_views
  read_db $::results/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

# Unconstrained endpoints, unclocked registers, ports without delays and
# loops stop the stage.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  puts $report
  if {[string match *Warning* $report]} {
    error "the constraints leave parts of the design untimed"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
