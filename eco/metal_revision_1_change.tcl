# METAL REVISION 1: THE CHANGE
# Sourced by each variant's change script (metal_revision_1.tcl for the 50p block,
# metal_revision_1_60p.tcl for the 60p derivative), which names in ::revision_base the
# cells and nets of its released layout that synthesis named: word_is_ctrl, the write
# word's decode of CTRL; start_gate, start_master and start_pin, the start condition's
# input that carries NOT ENABLE. Every name is checked below before a pin moves. Two
# choices follow the layout: start_near (enable_flop or start_gate), the cell whose
# nearest cluster gives the start enable's two gates, and clear_buffer (0 or 1), a
# spare buffer on the pending clear OR reset where it has far to go.
set block [ord::get_db_block]

proc pin_of {inst_name term_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1361 "metal revision 1: no cell $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 1362 "metal revision 1: $inst_name has no pin $term_name"
  }
  return $iterm
}

proc net_of {inst_name term_name} {
  set net [[pin_of $inst_name $term_name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1363 "metal revision 1: $inst_name/$term_name is open"
  }
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc master_of {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
}

# Manhattan distance in um between two cells' origins.
proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {[ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]}]
}

# A spare is free while its inputs sit on its cluster's tie nets and its output is open.
proc spare_free {inst_name cluster} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}_tie_lo ${cluster}_tie_hi]} {
      return 0
    }
  }
  return 1
}

proc clusters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_tiehi0$} [$inst getName] -> cluster]} {
      lappend names $cluster
    }
  }
  return [lsort $names]
}

# The cells named in a cluster that are still free, or an empty list if one is taken.
proc free_cells {cluster kinds} {
  set cells {}
  foreach kind $kinds {
    set found 0
    foreach n {0 1 2 3} {
      set name ${cluster}_$kind$n
      if {$name ni $cells && [spare_free $name $cluster]} {
        lappend cells $name
        set found 1
        break
      }
    }
    if {!$found} {
      return {}
    }
  }
  return $cells
}

# Nearest cluster, by the farthest of its cells from a given cell, with the kinds free.
proc nearest_cluster {inst kinds} {
  set best {}
  foreach cluster [clusters] {
    set cells [free_cells $cluster $kinds]
    if {![llength $cells]} {
      continue
    }
    set reach [tcl::mathfunc::max {*}[lmap cell $cells {distance $inst [[ord::get_db_block] findInst $cell]}]]
    if {![llength $best] || $reach < [lindex $best 1]} {
      set best [list $cluster $reach $cells]
    }
  }
  if {![llength $best]} {
    utl::error FLW 1367 "metal revision 1: no cluster has $kinds free"
  }
  lassign $best cluster reach cells
  foreach cell $cells {
    note [format "  FR-1 cell %s %s, %.2f um from %s" $cell [master_of $cell] \
      [distance $inst [[ord::get_db_block] findInst $cell]] [$inst getName]]
  }
  note [format "  FR-1 cluster %s, farthest cell %.2f um from %s" $cluster $reach [$inst getName]]
  return $cells
}

# The flops in a net's fan-in cone.
proc cone_flops {net} {
  set flops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match *DFF* [$inst getName]]} {
      lappend flops [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

# FR-1: THE START CONDITION SEES A CLEAR OF ENABLE BEFORE IT TAKES EFFECT
# The start condition takes ENABLE AND NOT (a pending clear OR control reset). The
# pending clear is registered on the commit flop's own ungated leaf, from the commit's
# next state, a write word of CTRL, strobe 0 and write data bit 0 at 0. A combinational
# ENABLE AND (D OR NOT G) runs through the reset tree and the ENABLE flop's input logic
# and misses the core edge in the middle of the control cycle by about 260 ps.
set enable_flop_name {u_axil_regs.cfg_enable$_DFFE_PP_}
set commit_flop_name {u_axil_regs.commit$_DFF_P_}
set enable_flop [$block findInst $enable_flop_name]
set commit_flop [$block findInst $commit_flop_name]
set enable_n [net_of $enable_flop_name QN]
set commit_next [net_of $commit_flop_name D]
set commit_leaf [net_of $commit_flop_name CLK]
set strobe_n [net_of {u_axil_regs.write_strobe\[0\]$_DFFE_PP_} QN]
set data_n [net_of {u_axil_regs.write_data\[0\]$_DFFE_PP_} QN]

# The write word's decode of CTRL, the AND4 that the ENABLE flop's input logic uses.
set word_is_ctrl_name [dict get $::revision_base word_is_ctrl]
set word_is_ctrl [$block findNet $word_is_ctrl_name]
set word_flops [lmap bit {0 1 2 3 4 5 6 7 8 9} {format {u_axil_regs.write_word\[%d\]$_DFFE_PP_} $bit}]
if {$word_is_ctrl eq "NULL" || [cone_flops $word_is_ctrl] ne [lsort $word_flops]} {
  utl::error FLW 1370 "metal revision 1: $word_is_ctrl_name is not a decode of the write word alone"
}

# NOT reset: the first inverter on the reset synchronizer's QN, which carries the
# reset, behind the buffers (each with one load) that repair may have put ahead of it.
set reset_net [net_of {u_ctrl_reset_sync.sync_second$_DFF_P_} QN]
while 1 {
  set reset_loads {}
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend reset_loads [$iterm getInst]
    }
  }
  set reset_master [expr {[llength $reset_loads] == 1 ? [[[lindex $reset_loads 0] getMaster] getName] : ""}]
  if {[string match INV* $reset_master]} {
    break
  }
  if {![string match BUF* $reset_master]} {
    utl::error FLW 1371 "metal revision 1: the reset synchronizer's QN does not drive one inverter"
  }
  set reset_net [[[lindex $reset_loads 0] findITerm Y] getNet]
}
set reset_n [[[lindex $reset_loads 0] findITerm Y] getNet]

# The start condition's input: a pin of the OR gate that gives NOT start_block beside
# u_scheduler.mode. Its net must carry NOT ENABLE, through buffers and inverter pairs
# from QN.
set start_gate [dict get $::revision_base start_gate]
set start_master [dict get $::revision_base start_master]
if {![string match $start_master* [master_of $start_gate]]} {
  utl::error FLW 1364 "metal revision 1: $start_gate is a [master_of $start_gate], expected an $start_master"
}
set start_pin [pin_of $start_gate [dict get $::revision_base start_pin]]
set start_net [$start_pin getNet]
set net $start_net
set inversions 0
while {$net ne $enable_n} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
    utl::error FLW 1365 "metal revision 1: $start_gate/[dict get $::revision_base start_pin] is not on the ENABLE flop's buffer tree"
  }
  if {$kind eq "INV"} {
    incr inversions
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$inversions % 2} {
  utl::error FLW 1366 "metal revision 1: $start_gate/[dict get $::revision_base start_pin] carries ENABLE, expected NOT ENABLE"
}

# Pending clear, beside the commit flop (clear_decode_near commit_flop). Where the
# write registers lie far from the commit flop (clear_decode_near enable_flop), the
# write word, strobe and data are decoded beside the ENABLE flop, among the write
# registers, and a spare buffer takes the decode to the commit flop's cluster, so
# that no write register's output crosses the die.
if {[dict get $::revision_base clear_decode_near] eq "enable_flop"} {
  lassign [nearest_cluster $enable_flop {nand nor buf}] nand_decode nor_decode buf_decode
  lassign [nearest_cluster $commit_flop {dff nand inv nand}] flop nand_commit inv_data nand_reset
  set decode_n [odb::dbNet_create $block metal_eco_clear_decode_n]
  set decode [odb::dbNet_create $block metal_eco_clear_decode]
  set decode_far [odb::dbNet_create $block metal_eco_clear_decode_buffered]
  set data [odb::dbNet_create $block metal_eco_clear_data_n]
  set clear_next [odb::dbNet_create $block metal_eco_clear_next]
  set clear_n [odb::dbNet_create $block metal_eco_clear_n]
  set clear_or_reset [odb::dbNet_create $block metal_eco_clear_or_reset]

  # NOT (write word is CTRL AND write data bit 0 at 0), then AND strobe 0
  move_pin [pin_of $nand_decode A] $word_is_ctrl
  move_pin [pin_of $nand_decode B] $data_n
  [pin_of $nand_decode Y] connect $decode_n
  move_pin [pin_of $nor_decode A] $decode_n
  move_pin [pin_of $nor_decode B] $strobe_n
  [pin_of $nor_decode Y] connect $decode
  move_pin [pin_of $buf_decode A] $decode
  [pin_of $buf_decode Y] connect $decode_far
  move_pin [pin_of $nand_commit A] $commit_next
  move_pin [pin_of $nand_commit B] $decode_far
  [pin_of $nand_commit Y] connect $data
} else {
  lassign [nearest_cluster $commit_flop {dff nand nor nand inv nand}] flop nand_word nor_strobe nand_data inv_data nand_reset
  set word_n [odb::dbNet_create $block metal_eco_clear_word_n]
  set strobe [odb::dbNet_create $block metal_eco_clear_strobe]
  set data [odb::dbNet_create $block metal_eco_clear_data_n]
  set clear_next [odb::dbNet_create $block metal_eco_clear_next]
  set clear_n [odb::dbNet_create $block metal_eco_clear_n]
  set clear_or_reset [odb::dbNet_create $block metal_eco_clear_or_reset]

  move_pin [pin_of $nand_word A] $commit_next
  move_pin [pin_of $nand_word B] $word_is_ctrl
  [pin_of $nand_word Y] connect $word_n
  move_pin [pin_of $nor_strobe A] $word_n
  move_pin [pin_of $nor_strobe B] $strobe_n
  [pin_of $nor_strobe Y] connect $strobe
  move_pin [pin_of $nand_data A] $strobe
  move_pin [pin_of $nand_data B] $data_n
  [pin_of $nand_data Y] connect $data
}
move_pin [pin_of $inv_data A] $data
[pin_of $inv_data Y] connect $clear_next
move_pin [pin_of $flop D] $clear_next
move_pin [pin_of $flop CLK] $commit_leaf
[pin_of $flop QN] connect $clear_n
move_pin [pin_of $nand_reset A] $clear_n
move_pin [pin_of $nand_reset B] $reset_n
[pin_of $nand_reset Y] connect $clear_or_reset

# Where the start gate lies far from the commit flop, the pending clear OR reset
# crosses the die from a buffer of the same cluster, not from its NAND2x1.
set clear_or_reset_start $clear_or_reset
if {[dict get $::revision_base clear_buffer]} {
  lassign [nearest_cluster $commit_flop {buf}] buf_clear
  set clear_or_reset_start [odb::dbNet_create $block metal_eco_clear_or_reset_buffered]
  move_pin [pin_of $buf_clear A] $clear_or_reset
  [pin_of $buf_clear Y] connect $clear_or_reset_start
}

# Start enable, beside the ENABLE flop (start_near enable_flop), taking NOT ENABLE at
# its QN, or beside the start gate (start_near start_gate), taking NOT ENABLE from the
# net that the start pin leaves, which already runs there.
if {[dict get $::revision_base start_near] eq "start_gate"} {
  lassign [nearest_cluster [$block findInst $start_gate] {nor inv}] nor_start inv_start
  set start_enable_from $start_net
} else {
  lassign [nearest_cluster $enable_flop {nor inv}] nor_start inv_start
  set start_enable_from $enable_n
}
set start_enable [odb::dbNet_create $block metal_eco_start_enable]
set start_enable_n [odb::dbNet_create $block metal_eco_start_enable_n]
move_pin [pin_of $nor_start A] $start_enable_from
move_pin [pin_of $nor_start B] $clear_or_reset_start
[pin_of $nor_start Y] connect $start_enable
move_pin [pin_of $inv_start A] $start_enable
[pin_of $inv_start Y] connect $start_enable_n
move_pin $start_pin $start_enable_n

# METAL_REVISION = 1
# Bit 0 reads the tie-high of the cluster nearest its load. The bit's tie-low cell keeps
# its net with no load on it, so a later change can move the bit back.
set revision_net [$block findNet {u_axil_regs.metal_revision\[0\]}]
if {$revision_net eq "NULL"} {
  utl::error FLW 1368 "metal revision 1: no net for bit 0"
}
set revision_loads {}
foreach iterm [$revision_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend revision_loads $iterm
  }
}
if {[llength $revision_loads] != 1} {
  utl::error FLW 1369 "metal revision 1: bit 0 has [llength $revision_loads] loads, expected 1"
}
set revision_load [lindex $revision_loads 0]
set nearest {}
foreach candidate [clusters] {
  set reach [distance [$revision_load getInst] [$block findInst ${candidate}_tiehi0]]
  if {![llength $nearest] || $reach < [lindex $nearest 1]} {
    set nearest [list $candidate $reach]
  }
}
lassign $nearest tie_cluster tie_reach
move_pin $revision_load [$block findNet ${tie_cluster}_tie_hi]
note [format "  revision bit 0 from %s_tiehi0, %.2f um from %s" $tie_cluster $tie_reach \
  [[$revision_load getInst] getName]]
