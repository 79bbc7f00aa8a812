set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports by name pattern, each bus in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# Bounding box {left bottom right top} in um of the macros of these masters.
proc macro_box {master_pattern} {
  set xs {}
  set ys {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match $master_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
      lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 912 "no macro of $master_pattern"
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc constrain {edge from to patterns} {
  set names [ports_matching $patterns]
  if {![llength $names]} {
    utl::error FLW 911 "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
  puts [format "%4d pins on %-6s %7.2f to %7.2f um: %s" [llength $names] $edge $from $to $patterns]
}

# WEST
# Window fill faces the window banks along the north-west corner, current blocks the
# block buffer in the south-west corner.
lassign [macro_box fakeram_256x128] - bank_bottom - bank_top
lassign [macro_box fakeram7_64x256] - buffer_bottom buffer_right buffer_top
constrain left [expr {$bank_bottom + 10}] [expr {$bank_top - 10}] {win_*}
constrain left $buffer_bottom [expr {$bank_bottom - 2}] {cur_*}

# EAST
# Records leave below the row-above and tile buffers.
lassign [macro_box fakeram*_*x64] - east_bottom
constrain right 10 [expr {$east_bottom - 10}] {rec_*}

# SOUTH
# core_clk is fixed at the middle of the south edge, under the root of the trunk.
# The control interface and its clock lie west of it, scan and the resets east.
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
constrain bottom [expr {$buffer_right + 5}] [expr {$middle - 2}] {axil_* irq ctrl_clk}
constrain bottom [expr {$middle + 2}] [expr {$die_width - 40}] {ctrl_rst_n core_rst_n scan_*}
