set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GATES BESIDE THEIR UNITS
# The placer leaves a clock gate anywhere inside the box of its gated net, where the
# net's length does not change, and in practice it follows the enable logic. Each
# gate is moved to the median of its registers, and the single-load cells of its
# enable, up to the enable flop, go with it. Repair and detailed placement
# legalize the moves.
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# The enable flop also feeds the next flop of its scan chain, which does not count.
proc single_load_driver {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
  }
  if {$loads != 1} {
    return ""
  }
  return $driver
}

# An SRAM's own gate has the macro's clock pin as its one load, and the median of
# that would lie inside the macro. The gate goes on the row beside the pin instead,
# at the end nearest the macro, so its output wire stays a few microns long.
# The pin takes 25 fF, on which the library's ICGx2 has 138 ps of transition at SS
# against the 60 ps clock limit. ICGx8DC in SLVT has 38 ps and is a little faster
# than the BUFx12 leaf that it stands in for, so every SRAM gate is swapped to it.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]

proc sram_gate_location {gate pin} {
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set east [expr {$pin_x > ([$macro xMin] + [$macro xMax]) / 2}]
  set location ""
  set best_gap 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} {
      continue
    }
    if {$east && [$row_box xMin] >= [$macro xMax]} {
      set gap [expr {[$row_box xMin] - [$macro xMax]}]
      set x [$row_box xMin]
    } elseif {!$east && [$row_box xMax] <= [$macro xMin]} {
      set gap [expr {[$macro xMin] - [$row_box xMax]}]
      set x [expr {[$row_box xMax] - $width}]
    } else {
      continue
    }
    if {$location eq "" || $gap < $best_gap} {
      set location [list $x [$row_box yMin]]
      set best_gap $gap
    }
  }
  if {$location eq ""} {
    utl::error FLW 962 "no row beside the clock pin of [[$pin getInst] getName] for [$gate getName]"
  }
  return $location
}

set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $gate} {
      continue
    }
    lappend loads $iterm
    set box [$sink getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isBlock]} {
    $gate swapMaster $sram_gate_master
    lassign [sram_gate_location $gate [lindex $loads 0]] x y
  } else {
    set x [median $xs]
    set y [median $ys]
  }
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  set followers {}
  set front [list [[$gate findITerm ENA] getNet]]
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      set driver [single_load_driver $net]
      if {$driver eq ""} {
        continue
      }
      lappend followers $driver
      if {[[$driver getMaster] isSequential]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  foreach follower $followers {
    $follower setLocation $x $y
  }
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  puts [format "clock gate %-36s to (%.1f %.1f), moved %.1f um with %d enable cells" [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance [llength $followers]]
  incr moved
}
utl::info FLW 961 "$moved clock gates placed at the median of their registers or at their SRAM's clock pin"
