set block [ord::get_db_block]

# TRUNK NETS
# The trunk is every net on the way from a clock port to a clock gate's CLK pin,
# through the buffers of the tree. It is routed on M6 and M7 alone, by the router's
# per-net layer rule in the hook that the tool settings name. Each SRAM's gate sits
# at its clock pin, so the feed to that gate, which can run 70 um to a window bank
# and broke the 60 ps clock transition limit on the lower layers, is trunk too.
set ::clock_trunk_nets {}
set clock_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_pins [$inst findITerm CLK]
  }
}
foreach pin $clock_pins {
  set gate [$pin getInst]
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[lsearch -exact $::clock_trunk_nets [$net getName]] < 0} {
      lappend ::clock_trunk_nets [$net getName]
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
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      utl::error FLW 984 "[$gate getName] sits below clock gate [$driver getName]"
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      utl::error FLW 981 "[$gate getName] is clocked through [$net getName], which no port or tree buffer drives"
    }
    set net [[$driver findITerm A] getNet]
  }
}
utl::info FLW 982 "clock trunk: [llength $::clock_trunk_nets] nets from the clock ports to the gates"

if {[info exists ::env(CLOCK_TRUNK_HOOK)] && $::env(CLOCK_TRUNK_HOOK) ne ""} {
  source $::env(CLOCK_TRUNK_HOOK)
} else {
  utl::warn FLW 983 "no clock trunk hook: the trunk nets keep the clock layers of the flow"
}
