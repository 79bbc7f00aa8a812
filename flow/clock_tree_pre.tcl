set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, where the tree is routed on M5 and
# above with 19 or less.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Gates may be SLVT, like the tree's buffers, to keep the insertion delay short.
# The tree builder and repair move cells where they see a gain, so each gate is
# locked beside its registers until the tree and repair are done.
set ::locked_gates {}
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} $master -> cell]} {
    $gate swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
  }
  if {[string match ICG* $master] && [$gate getPlacementStatus] eq "PLACED"} {
    $gate setPlacementStatus LOCKED
    lappend ::locked_gates $gate
  }
}

# SRAM GATES
# The tree builder puts the macros on a tree of their own, which clocks them well
# before their registers and costs hold buffers on every input. Each SRAM has its
# own clock gate at its clock pin, and that gate's CLK pin is taken off before the
# tree is built and joined to the register tree afterwards.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set gate ""
  set gated_net [[$inst findITerm clk] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$gated_net getITerms]] != 2} {
    utl::error FLW 972 "SRAM [$inst getName] is not clocked by a clock gate of its own"
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  dict set ::sram_gates [$gate getName] [list [$inst getName] [$net getName]]
  $pin disconnect
  puts "SRAM [$inst getName]: gate [$gate getName] taken off [$net getName] for the tree"
}
