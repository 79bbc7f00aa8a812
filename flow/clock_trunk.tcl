set block [ord::get_db_block]

# TRUNK NETS
# The trunk is every net on the way from a clock port to a clock gate's CLK pin,
# through the buffers of the tree. It is routed on M6 and M7 alone, by the router's
# per-net layer rule in the hook that the tool settings name.
set ::clock_trunk_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm CLK] getNet]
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
