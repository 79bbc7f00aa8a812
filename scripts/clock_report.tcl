set platform $::env(PLATFORM_DIR)
set skew_limit $::env(SKEW_LIMIT_PS)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set share_limit $::env(TRUNK_SHARE_PCT)
set failures 0

proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Anything that cannot be read ends the report as a failure.
proc unreadable {text} {
  puts "FAIL read: $text"
  puts "clock_report: FAIL"
  exit 1
}

foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    unreadable "no file $file"
  }
}

# DESIGN AT THE SLOW CORNER
# SS at 0.63 V and 100 C, with the SDC's derates for OCV and ageing.
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*] {
    read_liberty $lib
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $::env(CLOCK_DEF)} message]} {
  unreadable "DEF $::env(CLOCK_DEF): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  unreadable "SDC $::env(CLOCK_SDC): $message"
}
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  unreadable "SPEF $::env(CLOCK_SPEF): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK SINKS
# Every register clock pin of both clocks and every SRAM clock pin. Clock gates are
# part of the tree, not sinks.
set sinks {}
foreach clock {core_clk ctrl_clk} {
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
      incr count
    }
  }
  puts "INFO $clock: $count register clock pins"
}
set srams 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend sinks [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/clk]
    incr srams
  }
}
puts "INFO SRAM clock pins: $srams"
if {[llength $sinks] == 0} {
  unreadable "no clock sinks found"
}

# INSERTION AND SKEW
# Late arrivals at the slow corner, from the clock ports. Skew is the spread of
# those arrivals over all sinks of both clocks, which share their edges.
set latest ""
set earliest ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    unreadable "no clock arrival at [get_full_name $pin]"
  }
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
  if {$earliest eq "" || $arrival < $earliest_arrival} {
    set earliest $pin
    set earliest_arrival $arrival
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/clk]
    puts [format "INFO SRAM %s clock at %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
verdict [expr {$latest_arrival <= $insertion_limit}] [format "insertion: %.1f ps at %s (limit %s ps)" \
  $latest_arrival [get_full_name $latest] $insertion_limit]
set skew [expr {$latest_arrival - $earliest_arrival}]
verdict [expr {$skew <= $skew_limit}] [format "skew: %.1f ps over %d sinks, %.1f ps at %s to %.1f ps at %s (limit %s ps)" \
  $skew [llength $sinks] $earliest_arrival [get_full_name $earliest] $latest_arrival [get_full_name $latest] $skew_limit]

# GATES BESIDE THEIR UNITS
# Each gate must lie within the middle 80% of its registers in both directions, or
# within a few rows of that box, which legalization may cost it. A gate counts at its
# center and an SRAM at its clock pin, so an SRAM's own gate must stand within 5 um
# of that pin.
proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_box [$gate getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  set xs {}
  set ys {}
  set distances {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$sink getMaster] getName]]} {
        lappend front [[$sink findITerm Y] getNet]
        continue
      }
      if {[[$sink getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$sink getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      lappend distances [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    }
  }
  if {![llength $xs]} {
    unreadable "no clock sinks below [$gate getName]"
  }
  set margin [expr {5 * $dbu}]
  set box [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
  lassign $box left bottom right top
  set inside [expr {$gate_x >= $left - $margin && $gate_x <= $right + $margin &&
    $gate_y >= $bottom - $margin && $gate_y <= $top + $margin}]
  verdict $inside [format "gate %s at (%.1f %.1f): middle 80%% of its %d sinks in (%.1f %.1f) to (%.1f %.1f), median %.1f um away" \
    [$gate getName] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] [llength $distances] \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$top / double($dbu)}] [percentile $distances 0.5]]
}

# GATE ENABLES
# Each gate's enable is timed by the gate's own setup and hold checks, at the slow
# corner with ageing. A gate whose enable has no check fails.
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set pin ""
  foreach gate_pin [get_pins -of_objects $gate] {
    if {[get_property $gate_pin lib_pin_name] eq "ENA"} {
      set pin $gate_pin
    }
  }
  if {$pin eq ""} {
    unreadable "no enable pin on [get_full_name $gate]"
  }
  set slacks {}
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      lappend slacks "no $check check"
      continue
    }
    lappend slacks [format "%s %.1f ps" $check [get_property [lindex $paths 0] slack]]
  }
  set passed [expr {[llength [lsearch -all -regexp $slacks {^(setup|hold) [0-9.]+ ps$}]] == 2}]
  verdict $passed "enable [get_full_name $gate]: [join $slacks {, }]"
}

# TRUNK LAYERS
# Each gate's trunk is the chain of nets from its clock port through the tree's
# buffers to its CLK pin. Routed wire is summed by layer over those nets, vias
# aside.
proc routed_length_by_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    unreadable "trunk net [$net getName] has no routed wire"
  }
  set lengths {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set segment [odb::dbWirePathShape_shape_get $shape]
      if {[$segment isVia]} {
        continue
      }
      set layer [[odb::dbWirePathShape_layer_get $shape] getName]
      set box [$segment getBox]
      set width [expr {min([$box dx], [$box dy])}]
      set length [expr {max([$box dx], [$box dy]) - $width}]
      dict incr lengths $layer $length
    }
  }
  return $lengths
}

set trunk_lengths {}
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gates
  set total 0
  set upper 0
  set net [[$gate findITerm CLK] getNet]
  set nets 0
  while {$net ne "NULL"} {
    incr nets
    if {![dict exists $trunk_lengths [$net getName]]} {
      dict set trunk_lengths [$net getName] [routed_length_by_layer $net]
    }
    dict for {layer length} [dict get $trunk_lengths [$net getName]] {
      incr total $length
      if {$layer in {M6 M7}} {
        incr upper $length
      }
    }
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      unreadable "[$gate getName] is clocked through [$net getName], which no port or tree buffer drives"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$total == 0} {
    unreadable "no routed trunk wire to [$gate getName]"
  }
  set share [expr {100.0 * $upper / $total}]
  verdict [expr {$share >= $share_limit}] [format "trunk %s: %.1f%% of %.1f um on M6-M7 over %d nets (limit %s%%)" \
    [$gate getName] $share [expr {$total / double($dbu)}] $nets $share_limit]
}
if {$gates == 0} {
  unreadable "no clock gates found"
}

set total 0
set upper 0
set by_layer {}
dict for {name lengths} $trunk_lengths {
  dict for {layer length} $lengths {
    incr total $length
    dict incr by_layer $layer $length
    if {$layer in {M6 M7}} {
      incr upper $length
    }
  }
}
set layers {}
foreach layer [lsort [dict keys $by_layer]] {
  lappend layers [format "%s %.1f" $layer [expr {[dict get $by_layer $layer] / double($dbu)}]]
}
puts "INFO trunk wire by layer (um): [join $layers {, }]"
verdict [expr {100.0 * $upper / $total >= $share_limit}] [format "trunk overall: %.1f%% of %.1f um on M6-M7 over %d nets to %d gates (limit %s%%)" \
  [expr {100.0 * $upper / $total}] [expr {$total / double($dbu)}] [dict size $trunk_lengths] $gates $share_limit]

if {$failures} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
