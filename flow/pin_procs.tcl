# Pins placed from a reference abstract

# Signal pins of the macro in an abstract LEF, as a dict of name to layer and
# rectangle in microns. Supply pins are left to the power grid.
proc reference_pins {path macro} {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel

  set pins {}
  set inside 0
  set name ""
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {[^\s;]+} [lindex [split $line #] 0]]
    switch -- [lindex $words 0] {
      MACRO {
        set inside [expr {[lindex $words 1] eq $macro}]
      }
      PIN {
        set name [expr {$inside ? [lindex $words 1] : ""}]
        set use SIGNAL
        set layer ""
        set shapes {}
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name eq ""} continue
        set box [lrange $words 1 end]
        if {$layer eq "" || [llength $box] != 4
            || [llength [lmap value $box { if {[string is double -strict $value]} continue; set value }]]} {
          error "$path line $number: pin $name has a shape that is not read"
        }
        lappend shapes [list $layer {*}$box]
      }
      END {
        if {$name eq "" || [lindex $words 1] ne $name} continue
        if {$use eq "SIGNAL"} {
          if {[llength $shapes] != 1} {
            error "$path line $number: pin $name has [llength $shapes] shapes, one is expected"
          }
          dict set pins $name [lindex $shapes 0]
        }
        set name ""
      }
    }
  }
  if {![dict size $pins]} {
    error "$path has no signal pins of $macro"
  }
  return $pins
}

# Pins added after the reference, one a line: name, layer and rectangle in
# microns. A level without added pins has no such file.
proc added_pins {path} {
  set pins {}
  if {![file exists $path]} {
    return $pins
  }
  set channel [open $path r]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    if {[llength $words] != 6 || [llength [lmap value [lrange $words 2 end] { if {[string is double -strict $value]} continue; set value }]]} {
      error "$path line $number: not a pin with a layer and a rectangle"
    }
    dict set pins [lindex $words 0] [lrange $words 1 end]
  }
  close $channel
  return $pins
}

# Every signal port gets the layer and rectangle of its reference pin, and
# each pin is read back, since place_pin may lengthen a pin below the
# layer's least area.
proc place_reference_pins {path} {
  set block [ord::get_db_block]
  set pins [reference_pins $path [$block getName]]
  set added [added_pins [file rootname $path].new]
  dict for {name pin} $added {
    if {[dict exists $pins $name]} {
      error "pin $name is both in $path and among the added pins"
    }
    dict set pins $name $pin
  }

  set ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  set unplaced [lmap name $ports { if {[dict exists $pins $name]} continue; set name }]
  if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin in $path: [join $unplaced {, }]"
  }
  set unused [lmap name [dict keys $pins] { if {$name in $ports} continue; set name }]
  if {[llength $unused]} {
    error "[llength $unused] pins of $path have no port: [join $unused {, }]"
  }

  dict for {name pin} $pins {
    lassign $pin layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  }

  set moved {}
  dict for {name pin} $pins {
    lassign $pin layer x1 y1 x2 y2
    set boxes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer
        || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "[llength $moved] pins differ from $path once placed: [join $moved {, }]"
  }
  puts "pins: [dict size $pins] placed as in $path, [dict size $added] of them added: [join [dict keys $added] {, }]"
}
