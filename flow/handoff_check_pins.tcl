lassign $argv lef_path def_path supply_layer
set failures 0

proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc finish {} {
  puts "handoff_pins: [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# A rectangle as text in microns, lower left first, so that equal shapes compare equal.
proc shape {layer x1 y1 x2 y2} {
  format "%s %.3f %.3f %.3f %.3f" $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

# LEF
# Pins of the one macro, up to its obstructions.
proc read_lef {path} {
  set channel [open $path]
  set pins [dict create]
  set size {}
  set pin ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
      }
      DIRECTION - USE {
        if {$pin ne ""} {
          dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          dict with pins $pin {
            lappend shapes [shape $layer $x1 $y1 $x2 $y2]
          }
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      OBS {
        break
      }
    }
  }
  close $channel
  if {![llength $size]} {
    error "$path has no SIZE"
  }
  return [list $size $pins]
}

# DEF
# The PINS section, with each port's shapes moved by its placement and orientation.
proc read_def {path} {
  set channel [open $path]
  set units 0
  set die {}
  set text ""
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^PINS } $line]} {
      set inside 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$inside} {
      append text " " $line
    }
  }
  close $channel
  if {!$units || ![llength $die] || !$inside} {
    error "$path has no UNITS, DIEAREA or PINS"
  }
  set pins [dict create]
  foreach statement [split $text ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {![llength $words]} {
      continue
    }
    if {[lindex $words 0] ne "-"} {
      error "cannot read the pin statement '[string range $statement 0 60]'"
    }
    set name [lindex $words 1]
    set direction ""
    set use SIGNAL
    set ports {}
    set rects {}
    for {set index 2} {$index < [llength $words]} {incr index} {
      switch -- [lindex $words $index] {
        DIRECTION {
          set direction [lindex $words [incr index]]
        }
        USE {
          set use [lindex $words [incr index]]
        }
        PORT {
          if {[llength $rects]} {
            error "$name: a port without a placement"
          }
        }
        LAYER {
          lassign [lrange $words $index [expr {$index + 10}]] - layer - x1 y1 - - x2 y2 -
          lappend rects [list $layer $x1 $y1 $x2 $y2]
          incr index 10
        }
        PLACED - FIXED - COVER {
          lassign [lrange $words [expr {$index + 1}] [expr {$index + 5}]] - x y - orient
          lappend ports [list $x $y $orient $rects]
          set rects {}
          incr index 5
        }
      }
    }
    set shapes {}
    foreach port $ports {
      lassign $port x y orient rects
      foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        set corners {}
        foreach {px py} [list $x1 $y1 $x2 $y2] {
          switch -- $orient {
            N  { set point [list $px $py] }
            S  { set point [list [expr {-$px}] [expr {-$py}]] }
            W  { set point [list [expr {-$py}] $px] }
            E  { set point [list $py [expr {-$px}]] }
            FN { set point [list [expr {-$px}] $py] }
            FS { set point [list $px [expr {-$py}]] }
            FW { set point [list $py $px] }
            FE { set point [list [expr {-$py}] [expr {-$px}]] }
            default { error "$name: orientation $orient" }
          }
          lappend corners [expr {double([lindex $point 0] + $x) / $units}] \
                          [expr {double([lindex $point 1] + $y) / $units}]
        }
        lappend shapes [shape $layer {*}$corners]
      }
    }
    dict set pins $name [dict create direction $direction use $use shapes $shapes]
  }
  set die [lmap value $die { expr {double($value) / $units} }]
  return [list $die $pins]
}

if {[catch {
  lassign [read_lef $lef_path] size lef_pins
  lassign [read_def $def_path] die def_pins
} message]} {
  verdict 0 "read: $message"
  finish
}

# OUTLINE
lassign $die die_x1 die_y1 die_x2 die_y2
verdict [expr {$die_x1 == 0 && $die_y1 == 0 && abs([lindex $size 0] - $die_x2) < 0.0005 \
                 && abs([lindex $size 1] - $die_y2) < 0.0005}] \
  "outline: LEF SIZE [join $size { by }] um, DEF die [format {%.3f by %.3f} $die_x2 $die_y2] um"

# PIN NAMES
set missing_lef [lmap name [dict keys $def_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
set missing_def [lmap name [dict keys $lef_pins] { if {[dict exists $def_pins $name]} continue; set name }]
verdict [expr {![llength $missing_lef] && ![llength $missing_def]}] \
  "names: [dict size $lef_pins] pins in the LEF, [dict size $def_pins] in the DEF\
   ([llength $missing_lef] not in the LEF: [lrange $missing_lef 0 4]; [llength $missing_def] not in the DEF: [lrange $missing_def 0 4])"

# PIN SHAPES AND EDGES
set different {}
set misplaced {}
set edges [dict create]
dict for {name def_pin} $def_pins {
  if {![dict exists $lef_pins $name]} {
    continue
  }
  set lef_pin [dict get $lef_pins $name]
  foreach key {direction use} {
    if {[dict get $lef_pin $key] ne [dict get $def_pin $key]} {
      lappend different "$name $key [dict get $lef_pin $key] against [dict get $def_pin $key]"
    }
  }
  if {[lsort [dict get $lef_pin shapes]] ne [lsort [dict get $def_pin shapes]]} {
    lappend different "$name shapes {[lsort [dict get $lef_pin shapes]]} against {[lsort [dict get $def_pin shapes]]}"
  }
  set layers [lsort -unique [lmap item [dict get $def_pin shapes] { lindex $item 0 }]]
  if {[dict get $def_pin use] in {POWER GROUND}} {
    if {$layers ne [list $supply_layer]} {
      lappend misplaced "$name on $layers, not $supply_layer"
    }
    dict incr edges "[dict get $def_pin use] $supply_layer straps" [llength [dict get $def_pin shapes]]
    continue
  }
  set sides {}
  foreach item [dict get $def_pin shapes] {
    lassign $item layer x1 y1 x2 y2
    if {$layer eq $supply_layer} {
      lappend misplaced "$name on $layer"
    }
    if {abs($x1 - $die_x1) < 0.0005} { lappend sides west }
    if {abs($x2 - $die_x2) < 0.0005} { lappend sides east }
    if {abs($y1 - $die_y1) < 0.0005} { lappend sides south }
    if {abs($y2 - $die_y2) < 0.0005} { lappend sides north }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    lappend misplaced "$name touches the edges {$sides}"
    continue
  }
  dict incr edges "$sides [join $layers ,]"
}
verdict [expr {![llength $different]}] "shapes: [llength $different] pins differ in direction, use or shapes [lrange $different 0 2]"
verdict [expr {![llength $misplaced]}] "edges: [llength $misplaced] pins off one edge or on the wrong layer [lrange $misplaced 0 4]"
dict for {key count} $edges {
  puts "INFO $key: $count"
}
finish
