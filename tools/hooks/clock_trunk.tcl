# laypnr: the trunk nets found by flow/clock_trunk.tcl keep to M6 and M7 in global
# and detailed routing and in the repairs, except the ways into pins.
set trunk_nets {}
foreach name $::clock_trunk_nets {
  lappend trunk_nets [get_nets [string map {\[ \\\[ \] \\\]} $name]]
}
set_net_routing -layers M6-M7 $trunk_nets
