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

set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $gate} {
      continue
    }
    set box [$sink getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [median $xs]
  set y [median $ys]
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
utl::info FLW 961 "$moved clock gates placed at the median of their registers"
