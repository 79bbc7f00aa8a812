set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "transition_report: FAIL ($failures items)"
    exit 1
  }
  puts "transition_report: PASS"
  exit 0
}

# DESIGN
if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  verdict 0 read $message
  finish
}
puts "INFO design: $design_source, top $top"
puts "INFO corner: $corner libraries, SIGNOFF_ROLE=$::env(SIGNOFF_ROLE), constraints $::env(HANDOFF_SDC)"
puts "INFO parasitics: $parasitics"

# LIMITS
# The limits are taken from the constraints as the timer holds them, through its own
# SDC writer, so a limit set anywhere in the constraint files is seen.
set written [file join $::env(REPORT_DIR) constraints_as_read.sdc]
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set data_limit ""
set clock_limits {}
foreach line $lines {
  if {![string match "set_max_transition*" $line]} {
    continue
  }
  if {[regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]$} $line -> value]} {
    set data_limit $value
  } elseif {[regexp {^set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]$} $line -> value names]} {
    foreach name $names {
      dict set clock_limits $name $value
    }
  } else {
    verdict 0 limits "unparsed constraint line: $line"
  }
}
if {$data_limit eq ""} {
  verdict 0 limits "no design-wide set_max_transition in $::env(HANDOFF_SDC)"
}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {![dict exists $clock_limits $name]} {
    verdict 0 limits "no clock-path set_max_transition for $name"
  }
}
if {$failures} {
  finish
}
puts "INFO limits: data nets [format %.0f $data_limit] ps, clock nets [join [lmap {name value} $clock_limits {format "%.0f ps (%s)" $value $name}] {, }]"

# NET TRANSITIONS
# Clocks are propagated whatever the constraints say, so the clock nets carry the
# transitions that their drivers give them.
set_propagated_clock [all_clocks]

set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
set nets {}
set tree_cells 0
foreach pin $pins {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    verdict 0 slews "no transition for [get_full_name $pin]: '$slew'"
    continue
  }
  set name [get_full_name $net]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {![dict exists $nets $name]} {
    dict set nets $name [list $slew [get_full_name $pin] $clocks]
  } else {
    lassign [dict get $nets $name] worst worst_pin net_clocks
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    dict set nets $name [list $worst $worst_pin [lsort -unique [concat $net_clocks $clocks]]]
  }
  if {[llength $clocks] && [$pin is_driver] && ![$pin is_top_level_port]} {
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property [$pin instance] ref_name]]} {
      incr tree_cells
    }
  }
}
if {$tree_cells == 0} {
  puts "INFO clock tree: none in this database, so every clock net is one unbuffered net per clock or clock gate"
} else {
  puts "INFO clock tree: $tree_cells buffers and inverters in the clock network"
}

# CLASSES
set rows {data {} clock {}}
dict for {name record} $nets {
  lassign $record worst worst_pin clocks
  if {[llength $clocks]} {
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks {dict get $clock_limits $clock}]]
    dict lappend rows clock [list $worst $limit $name $worst_pin]
  } else {
    dict lappend rows data [list $worst $data_limit $name $worst_pin]
  }
}

foreach class {data clock} {
  set sorted [lsort -real -decreasing -index 0 [dict get $rows $class]]
  set over 0
  foreach row $sorted {
    lassign $row worst limit
    if {$worst > $limit} {
      incr over
    }
  }
  set count [llength $sorted]
  if {$count == 0} {
    verdict 0 ${class}_nets "no $class nets found"
    continue
  }
  lassign [lindex $sorted 0] worst limit name pin
  verdict [expr {$over == 0}] ${class}_nets [format "%d nets, %d over the limit, worst %.1f ps against %.0f ps on %s (%s)" \
    $count $over $worst $limit $name $pin]
  set rank 0
  foreach row [lrange $sorted 0 9] {
    lassign $row worst limit name pin
    puts [format "  %-5s %2d  %8.1f ps  limit %3.0f  %s  (%s)" $class [incr rank] $worst $limit $name $pin]
  }
}

if {![string match extracted* $parasitics]} {
  puts "INFO every transition above rests on estimated parasitics"
}
finish
