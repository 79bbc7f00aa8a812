set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The fakeram pins sit on the left edge on M4, so a macro whose pins face east is
# mirrored (MY). Its bottom edge goes on the M4 track pitch so the pins land on tracks.
set track_pitch 0.048

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-44s %-16s at (%.3f %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# WINDOW BANKS
# Two facing pairs along the north-west corner: S0 | channel | S1 E0 | channel | E1.
# Each channel takes the pins of both banks of one frame, with room for the read
# registers and the hold buffers on the write and address pins.
set channel_width 20.0
set x $core_left
foreach {bank orientation gap} {s0 MY 1 s1 R0 0 e0 MY 1 e1 R0 0} {
  set inst [find_macro fakeram_256x128 "*u_window_buffer*u_bank_${bank}*u_sram"]
  lassign [macro_size $inst] width height
  set y [snap_down [expr {$core_top - $height}] $track_pitch]
  place_at $inst $x $y $orientation
  set x [expr {$x + $width + $gap * $channel_width}]
}

# BLOCK BUFFER
# South-west corner, pins east toward the structural error logic.
set inst [find_macro fakeram7_64x256 "*u_block_buffer*u_sram"]
place_at $inst $core_left [snap_up $core_bottom $track_pitch] MY

# ROW-ABOVE AND TILE BUFFERS
# Stacked on the east edge from the north-east corner, pins west to weighting and pooling.
# Four M4 tracks stay free between the two, less than a row, so the lowest pin of the
# upper one can be reached without breaking the M4 spacing to the lower one.
set stack_gap [expr {4 * $track_pitch}]
set y [expr {$core_top + $stack_gap}]
foreach {master pattern} {fakeram_256x64 *u_weighting*u_sram fakeram7_128x64 *u_pooling*u_sram} {
  set inst [find_macro $master $pattern]
  lassign [macro_size $inst] width height
  set y [snap_down [expr {$y - $stack_gap - $height}] $track_pitch]
  place_at $inst [expr {$core_right - $width}] $y R0
}

# Every macro must be placed here, so the macro placer that runs next finds none left.
foreach inst [$block getInsts] {
  if {[$inst isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 902 "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}
