set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "layout_checks: FAIL ($failures items)"
    exit 1
  }
  puts "layout_checks: PASS"
  exit 0
}

# The first five of a list, for a report line.
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 4] {; }])"
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# LAYOUT
set platform $::env(PLATFORM_DIR)
set layout $::env(HANDOFF_DB)
if {[catch {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $::env(MACRO_MASTERS) {
      read_lef $platform/lef/$master.lef
    }
    read_def $layout
  }
} message]} {
  verdict 0 read "cannot read $layout: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "INFO layout: $layout, top [$block getName]"

# FLOW SETTINGS
# First definition of each name in the flow's make settings, continuation lines joined.
set file [open $::env(FLOW_CONFIG)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set settings {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] &&
      ![dict exists $settings $name]} {
    dict set settings $name $value
  }
}

# OUTLINE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 1.5) <= 0.015 && $core_width > $core_height}] outline [format \
  "core %.2f x %.2f um, %.3f:1, long side east-west (3:2 wanted)" $core_width $core_height $ratio]

# AREA
# Fillers and decaps are left out, so the figures hold on a filled layout too.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    incr physical
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* $name]} {
      incr cells
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
      }
    }
  }
}
puts [format "INFO area: standard cells %.1f um2 (taps included, %d fillers and decaps left out), macros %.1f um2, core %.1f um2" \
  $cell_area $physical $macro_area $core_area]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(UTILIZATION_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
set detail [format "%.1f%% with macros (standard cells alone %.1f%% of the core), target %s%% +/- %s" \
  $utilization [expr {100.0 * $cell_area / $core_area}] $target $tolerance]
if {$::env(FROZEN)} {
  verdict [expr {abs($utilization - $target) <= $tolerance}] utilization $detail
} else {
  puts "INFO utilization: $detail, judged from RTL freeze only"
}

# PINS
# Each signal pin must sit on the edge of its group. A pin that no group names
# fails, so a new port needs a side before it passes.
set pin_sides {
  west  {win_* cur_*}
  east  {rec_*}
  south {axil_* irq core_clk ctrl_clk core_rst_n ctrl_rst_n scan_*}
}
set die [$block getDieArea]
set misplaced {}
set counts {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set side ""
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      if {[dict get $distances $nearest] <= 0} {
        set side $nearest
      }
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name (no group)"
  } elseif {$side ne $wanted} {
    lappend misplaced "$name on '$side', wanted $wanted"
  } else {
    dict incr counts $wanted
  }
}
dict for {edge patterns} $pin_sides {
  set count [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
  set wrong [lsearch -all -inline -regexp $misplaced "wanted $edge\$"]
  verdict [expr {[llength $wrong] == 0 && $count > 0}] pins_$edge \
    "$count pins ([join $patterns {, }]) on the $edge edge, [llength $wrong] elsewhere[examples $wrong]"
}
set lost [lsearch -all -inline $misplaced "* (no group)"]
verdict [expr {[llength $lost] == 0}] pins_named "$signal_pins signal pins, [llength $lost] in no group[examples $lost]"

# THRESHOLD VOLTAGES
set limit $::env(SLVT_LIMIT_PCT)
set share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= $limit}] slvt_share [format \
  "%d of %d standard cells are SLVT, %.1f%% (%.1f%% of their area), limit %s%% (taps, fillers and decaps left out)" \
  $slvt_cells $cells $share [expr {$cell_area > 0 ? 100.0 * $slvt_area / $cell_area : 0}] $limit]

# SIGNAL LAYERS
set top_layer M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set detail {}
set ok 1
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $name]} {
    set ok 0
    lappend detail "$name not set"
    continue
  }
  set layer [$tech findLayer [dict get $settings $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    set ok 0
  }
  lappend detail "$name=[dict get $settings $name]"
}
verdict $ok layer_settings "[join $detail {, }] in $::env(FLOW_CONFIG), signals up to $top_layer"

# The highest routing level that a net's wires or vias reach. Vias count by their
# upper layer, so a via from M7 to M8 is a wire above M7.
proc wire_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
      }
    }
  }
  return $level
}

set routed 0
set high_nets {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    incr routed
  }
  if {[catch {wire_level $net} level]} {
    verdict 0 signal_layers "cannot read the wires of [$net getName]: $level"
    finish
  }
  if {$level > $top_level} {
    lappend high_nets [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_nets "pin [$bterm getName]"
      }
    }
  }
}
verdict [expr {[llength $high_nets] == 0}] signal_layers [format \
  "%d of %d signal nets routed, %d nets or pins above %s%s" $routed $signal_nets [llength $high_nets] \
  $top_layer [examples $high_nets]]
if {$routed == 0} {
  puts "INFO signal_layers: the layout has no signal wires yet, so only the pins and the flow settings are judged"
}

finish
