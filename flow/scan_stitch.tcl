set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set scan_enable [[$block findBTerm scan_en] getNet]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through buffers,
# inverters and clock gates, so a gated register counts in its gate's source domain.
proc clock_source {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set source ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set source $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_of_net($start) $source
  return $source
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk ctrl_clk}} {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from '$clock', not a clock port"
  }
  dict lappend flops $clock $inst
}

# CHAINS PER DOMAIN
# Chains are shared out by flop count, at least one for each domain, and no chain
# mixes the two clocks.
set core_count [llength [dict get $flops core_clk]]
set ctrl_count [llength [dict get $flops ctrl_clk]]
set ctrl_chains [expr {max(1, round($chain_count * $ctrl_count / double($core_count + $ctrl_count)))}]
set plan [list core_clk [expr {$chain_count - $ctrl_chains}] ctrl_clk $ctrl_chains]

# ORDER BY LOCATION
# Each chain takes an equal share of its domain's flops in a vertical strip, runs
# north in the strip's west half and back south in its east half, so both ends lie
# near the scan ports on the south edge.
proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y $inst
}

proc strip_order {insts} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {location $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  lmap entry [concat $up $down] {lindex $entry 2}
}

set chains {}
foreach {clock count} $plan {
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst [dict get $flops $clock] {location $inst}]] {lindex $entry 2}]
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend chains [list $clock [strip_order [lrange $by_x $first $last]]]
  }
}

# STITCHING
# SDFH has only QN, so each chain inverts at every stage. scan_out[i] is the last
# QN gated by scan_en, which holds the outputs at 0 in functional mode.
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first ... last"]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst "scan_chain_${index}_[$inst getId]"]
  }

  set out [port_net "scan_out\[$index\]"]
  foreach iterm [$out getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      utl::error FLW 932 "scan_out\[$index\] is driven by [$driver getName], not by a tie-off"
    }
    odb::dbInst_destroy $driver
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out
  lassign [[lindex $insts end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report [format "%-6d %-9s %6d  %s ... %s" $index $clock [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr index
}
close $report
global_connect
utl::info FLW 933 "scan: $index chains, $core_count core_clk and $ctrl_count ctrl_clk flops"
