set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_NAME)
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
  puts "handoff_readback_abstract: [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc box_text {box} {
  format "%s %s %s %s %s" [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# LAYOUT AND ABSTRACT
# Both are read by the database's own LEF and DEF readers, as the chip's tools will read the
# abstract, rather than as text.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef -library $lef
}
foreach master $::env(MACRO_MASTERS) {
  read_lef -library $platform/lef/$master.lef
}
read_def $::env(READBACK_DEF)
read_lef -library $::env(READBACK_LEF)

set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set block [[$db getChip] getBlock]
set master [$db findMaster $top]
if {$master eq "NULL" || $master eq ""} {
  verdict 0 "abstract: no macro $top in [file tail $::env(READBACK_LEF)]"
  finish
}

# MACRO
set die [$block getDieArea]
set origin [$master getOrigin]
verdict [expr {[$master getType] eq "BLOCK" && $origin eq {0 0}}] \
  "macro: class [$master getType], origin {$origin}"
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$master getWidth] == [$die xMax] \
                 && [$master getHeight] == [$die yMax]}] \
  "size: macro [microns [$master getWidth]] by [microns [$master getHeight]] um,\
   die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] um"

# PINS
set abstract [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text $box]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set layout [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text $box]
    }
  }
  dict set layout [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set different {}
dict for {name pin} $layout {
  if {![dict exists $abstract $name]} {
    lappend different "$name not in the abstract"
  } elseif {[dict get $abstract $name] ne $pin} {
    lappend different "$name {[dict get $abstract $name]} against {$pin}"
  }
}
dict for {name pin} $abstract {
  if {![dict exists $layout $name]} {
    lappend different "$name not in the layout"
  }
}
set shapes [tcl::mathop::+ {*}[lmap {name pin} $abstract { llength [lindex $pin 2] }]]
verdict [expr {![llength $different]}] \
  "pins: [dict size $abstract] in the abstract with $shapes shapes, [dict size $layout] in the DEF,\
   [llength $different] differ in direction, use, layer or rectangle [lrange $different 0 2]"

# OBSTRUCTIONS
# Every signal layer is blocked over the whole die, and every strap that the layout has on
# the strap layer lies under an obstruction of the abstract.
set blocked [dict create]
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open {}
foreach layer $::env(HANDOFF_BLOCKED_LAYERS) {
  set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {![dict exists $blocked $layer] || $whole ni [dict get $blocked $layer]} {
    lappend open $layer
  }
}
verdict [expr {![llength $open]}] "blocked layers: $::env(HANDOFF_BLOCKED_LAYERS) over the whole die, [llength $open] open {$open}"

# A strap may lie under several obstruction rectangles in a row, so its length is covered
# by the union of those that span its whole width.
proc covered {box areas} {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set along [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
  set low [lindex [list $x1 $y1] $along]
  set high [lindex [list $x2 $y2] $along]
  set spans {}
  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    if {$along == 0 && $ay1 <= $y1 && $ay2 >= $y2} {
      lappend spans [list $ax1 $ax2]
    } elseif {$along == 1 && $ax1 <= $x1 && $ax2 >= $x2} {
      lappend spans [list $ay1 $ay2]
    }
  }
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $low} {
      break
    }
    set low [expr {max($low, $end)}]
  }
  expr {$low >= $high}
}

set straps 0
set uncovered {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $::env(HANDOFF_STRAP_LAYERS)} {
        continue
      }
      incr straps
      set layer [[$box getTechLayer] getName]
      if {![dict exists $blocked $layer] || ![covered $box [dict get $blocked $layer]]} {
        lappend uncovered "[$net getName] [box_text $box]"
      }
    }
  }
}
verdict [expr {$straps && ![llength $uncovered]}] \
  "straps: $straps shapes on $::env(HANDOFF_STRAP_LAYERS) in the DEF, [llength $uncovered] not covered by the obstructions [lrange $uncovered 0 2]"
foreach layer [lsort [dict keys $blocked]] {
  set areas [dict get $blocked $layer]
  set x1 [tcl::mathfunc::min {*}[lmap area $areas { lindex $area 0 }]]
  set x2 [tcl::mathfunc::max {*}[lmap area $areas { lindex $area 2 }]]
  puts "INFO obstruction $layer: [llength $areas] rectangles, x [microns $x1] to [microns $x2] um"
}

# TIMING MODEL PINS
# The model's pins must be the abstract's signal pins, with the same directions.
read_liberty $::env(READBACK_LIBRARY)
set cell [get_lib_cells */$top]
set model [dict create]
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus]} {
    continue
  }
  dict set model [get_name $port] [string toupper [get_property $port direction]]
}
set mismatched {}
dict for {name pin} $abstract {
  if {[lindex $pin 1] ne "SIGNAL"} {
    continue
  }
  if {![dict exists $model $name]} {
    lappend mismatched "$name not in the model"
  } elseif {[dict get $model $name] ne [lindex $pin 0]} {
    lappend mismatched "$name [dict get $model $name] against [lindex $pin 0]"
  }
}
dict for {name direction} $model {
  if {![dict exists $abstract $name]} {
    lappend mismatched "$name not in the abstract"
  }
}
verdict [expr {![llength $mismatched]}] \
  "model: [dict size $model] pins in [file tail $::env(READBACK_LIBRARY)], [llength $mismatched] differ from the abstract [lrange $mismatched 0 2]"
finish
