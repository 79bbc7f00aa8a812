set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ORDER AFTER THE TREE
# The chains stitched by location before the tree join neighbours that hang from
# different gates and leaves, and every such link needs hold buffers. Each chain is
# stitched again here, before timing repair, in the order gate, leaf buffer and then
# placement within the leaf. The domain split and the chain lengths stay as placed.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port to the scan_out gate, through the
# buffers and inverter pairs that repair put on its links.
proc through_buffers {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend front [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [$iterm getMTerm] ne "NULL" &&
                [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set insts {}
  set net [port_net "scan_in\[$index\]"]
  while {1} {
    set next [through_buffers $net]
    if {[llength $next] != 1} {
      foreach iterm [$net getITerms] {
        puts "  [$net getName]: [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
      }
      utl::error FLW 941 "chain $index branches or ends after [llength $insts] flops"
    }
    set inst [lindex $next 0]
    if {[string match scan_out_gate_* [$inst getName]]} {
      break
    }
    lappend insts $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[$inst getName] ne "scan_out_gate_$index"} {
    utl::error FLW 942 "chain $index ends at [$inst getName]"
  }
  lappend chains $insts
}
set chain_count [llength $chains]

# CLOCK GATE AND LEAF
# The leaf is the driver of a flop's clock net, the gate the first clock gate above
# it (the clock port for a free register), and the port the clock that feeds both.
proc leaf_and_gate {inst} {
  global clock_of_leaf
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf eq ""} {
    utl::error FLW 943 "no driver on the clock pin of [$inst getName]"
  }
  set leaf_name [$leaf getName]
  if {![info exists clock_of_leaf($leaf_name)]} {
    set gate ""
    set port ""
    set cell $leaf
    for {set depth 0} {$depth < 40 && $port eq ""} {incr depth} {
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        if {$gate eq ""} {
          set gate [$cell getName]
        }
        set net [[$cell findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        break
      }
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      set cell [driver_of $net]
      if {$cell eq ""} {
        break
      }
    }
    if {$port ni {core_clk ctrl_clk}} {
      utl::error FLW 943 "leaf $leaf_name is not clocked from a clock port"
    }
    if {$gate eq ""} {
      set gate $port
    }
    set clock_of_leaf($leaf_name) [list $gate $port]
  }
  concat [list $leaf_name] $clock_of_leaf($leaf_name)
}

proc center {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# NEAREST NEIGHBOUR TOUR
# items is a list of {x y value}; the tour starts next to the point given.
proc tour {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y value
    lappend order $value
  }
  return $order
}

# DOMAIN ORDER
# Chains keep their domain, so each domain's flops are ordered on their own and cut
# into its chains at the lengths that they had.
set domains {}
set chain_clocks {}
set index 0
foreach insts $chains {
  set domain [lindex [leaf_and_gate [lindex $insts 0]] 2]
  foreach inst $insts {
    if {[lindex [leaf_and_gate $inst] 2] ne $domain} {
      utl::error FLW 945 "chain $index mixes $domain with [$inst getName]"
    }
  }
  dict lappend domains $domain $index
  lappend chain_clocks $domain
  incr index
}

set new_chains [lrepeat $chain_count {}]
set leaves_used 0
set gates_used 0
dict for {domain indexes} $domains {
  set groups {}
  foreach index $indexes {
    foreach inst [lindex $chains $index] {
      lassign [leaf_and_gate $inst] leaf gate
      set members [expr {[dict exists $groups $gate $leaf] ? [dict get $groups $gate $leaf] : {}}]
      lappend members $inst
      dict set groups $gate $leaf $members
    }
  }

  set order {}
  set x 0
  set y 0
  set gate_items {}
  dict for {gate leaves} $groups {
    set insts [concat {*}[dict values $leaves]]
    lappend gate_items [concat [center $insts] [list $gate]]
  }
  foreach gate [tour $gate_items $x $y] {
    incr gates_used
    set leaf_items {}
    dict for {leaf insts} [dict get $groups $gate] {
      lappend leaf_items [concat [center $insts] [list $leaf]]
    }
    foreach leaf [tour $leaf_items $x $y] {
      incr leaves_used
      set flop_items [lmap inst [dict get $groups $gate $leaf] {concat [$inst getLocation] [list $inst]}]
      foreach inst [tour $flop_items $x $y] {
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }
  }

  set first 0
  foreach index $indexes {
    set length [llength [lindex $chains $index]]
    set chain [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length

    # A synchronizer's first stage must not drive scan_out, so it never ends a chain.
    if {[string match *sync_first* [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    lset new_chains $index $chain
  }
}

# UNSTITCH
# Every shift input comes off its net. Buffers and inverters left with no load, and
# the chain nets that only fed a shift input, are removed.
set heads {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [port_net "scan_in\[$index\]"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match input* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  lappend heads $net
}

set loose {}
foreach insts $chains {
  foreach inst $insts {
    set iterm [$inst findITerm SI]
    lappend loose [[$iterm getNet] getName]
    $iterm disconnect
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set iterm [[$block findInst scan_out_gate_$index] findITerm A]
  lappend loose [[$iterm getNet] getName]
  $iterm disconnect
}

set head_names [lmap net $heads {$net getName}]
set removed_buffers 0
set removed_nets 0
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [lsearch -exact $head_names [$net getName]] >= 0 || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [driver_of $net]
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    lappend loose [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    incr removed_buffers
  } elseif {[string match SDFH* $master]} {
    [$driver findITerm QN] disconnect
  } elseif {$driver ne ""} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed_nets
}

# STITCH
# SDFH has only QN, so each chain still inverts at every stage.
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set summary [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set table [open $::env(REPORTS_DIR)/scan_chain_order.txt w]
puts $summary [format "%-6s %-9s %6s  %s" chain clock flops "first ... last"]
puts $table "# Scan chain order after the clock tree, written by the flow's restitch step."
puts $table "# chain position flop clock_gate leaf_buffer (position 0 is next to scan_in)"
for {set index 0} {$index < $chain_count} {incr index} {
  set insts [lindex $new_chains $index]
  set previous [lindex $heads $index]
  set position 0
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst "scan_chain_${index}_[$inst getId]"]
    lassign [leaf_and_gate $inst] leaf gate
    puts $table "$index $position [$inst getName] $gate $leaf"
    incr position
  }

  # The gate stays by its output port, so that the scan_en path to scan_out stays
  # short and the long wire is the one from the last flop.
  set gate [$block findInst scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  set port_net [port_net "scan_out\[$index\]"]
  set output_buffer [driver_of $port_net]
  if {$output_buffer ne "" && $output_buffer ne $gate} {
    lassign [$output_buffer getLocation] x y
  } else {
    set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set x [$box xMin]
    set y [$box yMax]
  }
  $gate setLocation $x $y

  puts $summary [format "%-6d %-9s %6d  %s ... %s" $index [lindex $chain_clocks $index] [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $summary
close $table

# LINKS ACROSS LEAVES
# A link whose two flops hang from different leaves is where hold buffers can remain.
set links 0
set crossing 0
foreach insts $new_chains {
  set previous ""
  foreach inst $insts {
    set leaf [lindex [leaf_and_gate $inst] 0]
    if {$previous ne ""} {
      incr links
      if {$leaf ne $previous} {
        incr crossing
      }
    }
    set previous $leaf
  }
}
utl::info FLW 944 [format "scan restitch: %d chains over %d gates and %d leaves, %d of %d links cross leaves, %d buffers and %d nets removed" \
  $chain_count $gates_used $leaves_used $crossing $links $removed_buffers $removed_nets]
