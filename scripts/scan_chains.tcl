#!/usr/bin/env tclsh

proc usage {text} {
  puts stderr "scan_chains.tcl: $text"
  puts stderr "usage: scan_chains.tcl NETLIST \[--top TOP\] \[--chains N\] \[--flow-list FILE\] --table FILE --report FILE \[--order FILE\]"
  exit 2
}

# ARGUMENTS
# --order is this script's own: it writes every chain in full, from scan_in to scan_out.
set netlist ""
set top dravite_vqe
set chain_count 16
set flow_list ""
set table ""
set report ""
set order ""
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    --top { set top [lindex $argv [incr index]] }
    --chains { set chain_count [lindex $argv [incr index]] }
    --flow-list { set flow_list [lindex $argv [incr index]] }
    --table { set table [lindex $argv [incr index]] }
    --report { set report [lindex $argv [incr index]] }
    --order { set order [lindex $argv [incr index]] }
    default {
      if {[string match -* $word] || $netlist ne ""} {
        usage "unexpected argument $word"
      }
      set netlist $word
    }
  }
}
if {$netlist eq "" || $table eq "" || $report eq "" || ![string is integer -strict $chain_count]} {
  usage "NETLIST, --table and --report are required"
}

set output_pins {Y QN Q GCLK CON SN H L rd_out}
set transparent {^(BUF|HB\d|INV|CKINV)}
set inverting {^(INV|CKINV)}
set scan_flop {^SDF[HL]}
set clock_gate {^ICG}
set faults {}

# Python's repr of a string and of a list or tuple of strings and numbers, so that
# fault lines read as they always have.
proc repr {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  set escaped [string map {\\ \\\\} $value]
  if {[string first ' $value] >= 0 && [string first \" $value] < 0} {
    return "\"$escaped\""
  }
  return "'[string map {' \\'} $escaped]'"
}
proc repr_list {values {open \[} {close \]}} {
  set body [join [lmap value $values { repr $value }] ", "]
  if {$open eq "(" && [llength $values] == 1} {
    append body ,
  }
  return "$open$body$close"
}

# NETLIST
# Comments go first; a block comment ends at its first closing mark.
set channel [open $netlist]
set source [read $channel]
close $channel
set text ""
set position 0
while {[regexp -start $position -indices {//|/\*} $source mark]} {
  set start [lindex $mark 0]
  append text [string range $source $position [expr {$start - 1}]] " "
  if {[string index $source [expr {$start + 1}]] eq "/"} {
    set end [string first "\n" $source $start]
    set position [expr {$end < 0 ? [string length $source] : $end}]
  } else {
    set end [string first "*/" $source [expr {$start + 2}]]
    if {$end < 0} {
      set position [string length $source]
      set text [string range $text 0 end-1]
      append text [string range $source $start end]
      break
    }
    set position [expr {$end + 2}]
  }
}
append text [string range $source $position end]
unset source
set tokens [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO]\w+|\d+|\S} $text]
unset text
set token_count [llength $tokens]

proc strip {name} {
  expr {[string index $name 0] eq "\\" ? [string range $name 1 end] : $name}
}

proc find_token {word position} {
  set found [lsearch -exact -start $position $::tokens $word]
  if {$found < 0} {
    error "no '$word' after token $position"
  }
  return $found
}

# {nets position}: the nets of one connection, a concatenation in braces included.
proc net_expression {position} {
  if {[lindex $::tokens $position] eq "\{"} {
    set nets {}
    incr position
    while {[lindex $::tokens $position] ne "\}"} {
      lassign [net_expression $position] net position
      lappend nets {*}$net
      if {[lindex $::tokens $position] eq ","} {
        incr position
      }
    }
    return [list $nets [expr {$position + 1}]]
  }
  set name [strip [lindex $::tokens $position]]
  incr position
  if {$position < $::token_count && [lindex $::tokens $position] eq "\["} {
    append name "\[[lindex $::tokens [expr {$position + 1}]]\]"
    incr position 3
  }
  return [list [list $name] $position]
}

set cells [dict create]
set pins [dict create]
set ports [dict create]
set aliases [dict create]
set position 0
set in_top 0
while {$position < $token_count} {
  set token [lindex $tokens $position]
  if {$token eq "module"} {
    set in_top [expr {[strip [lindex $tokens [expr {$position + 1}]]] eq $top}]
    set position [expr {[find_token ";" $position] + 1}]
  } elseif {$token eq "endmodule"} {
    set in_top 0
    incr position
  } elseif {!$in_top} {
    incr position
  } elseif {$token in {input output inout wire}} {
    set end [find_token ";" $position]
    set width 1
    set body [lrange $tokens [expr {$position + 1}] [expr {$end - 1}]]
    if {[llength $body] && [lindex $body 0] eq "\["} {
      set width [expr {[lindex $body 1] - [lindex $body 3] + 1}]
      set body [lrange $body 5 end]
    }
    foreach name $body {
      if {$name ne "," && $token ne "wire"} {
        set name [strip $name]
        dict set ports $name $token
        if {$width > 1} {
          for {set bit 0} {$bit < $width} {incr bit} {
            dict set ports "$name\[$bit\]" $token
          }
        }
      }
    }
    set position [expr {$end + 1}]
  } elseif {$token eq "assign"} {
    lassign [net_expression [expr {$position + 1}]] left position
    lassign [net_expression [expr {$position + 1}]] right position
    foreach target $left source $right {
      if {$target eq "" || $source eq ""} {
        break
      }
      dict set aliases $target $source
    }
    incr position
  } else {
    set cell $token
    set instance [strip [lindex $tokens [expr {$position + 1}]]]
    incr position 3
    set connections [dict create]
    while {[lindex $tokens $position] ne ")"} {
      if {[lindex $tokens $position] eq ","} {
        incr position
        continue
      }
      set pin [lindex $tokens [expr {$position + 1}]]
      incr position 3
      if {[lindex $tokens $position] eq ")"} {
        set nets {}
      } else {
        lassign [net_expression $position] nets position
      }
      dict set connections $pin $nets
      incr position
    }
    incr position 2
    dict set cells $instance $cell
    dict set pins $instance $connections
  }
}
unset tokens

if {![dict size $cells]} {
  puts "FAIL: no instances of module $top in $netlist"
  exit 1
}

proc resolve {net} {
  while {[dict exists $::aliases $net]} {
    set net [dict get $::aliases $net]
  }
  return $net
}

set driver [dict create]
dict for {instance connections} $pins {
  dict for {pin nets} $connections {
    if {$pin in $output_pins} {
      foreach net $nets {
        dict set driver [resolve $net] [list $instance $pin]
      }
    }
  }
}

# The net on one pin, when the pin has exactly one; else empty.
proc single {instance pin} {
  set connections [dict get $::pins $instance]
  set nets [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : {}}]
  expr {[llength $nets] == 1 ? [resolve [lindex $nets 0]] : ""}
}

# BACKWARD TRACE
# Buffers and inverters are passed, counting inversions. The trace ends at a port or
# at the output pin of any other cell. {kind net instance inversions}
proc trace {net} {
  set inversions 0
  for {set step 0} {$step < 256} {incr step} {
    set net [resolve $net]
    if {![dict exists $::driver $net]} {
      set kind [expr {[dict exists $::ports $net] && [dict get $::ports $net] eq "input" ? "port" : "undriven"}]
      return [list $kind $net "" $inversions]
    }
    lassign [dict get $::driver $net] instance pin
    set cell [dict get $::cells $instance]
    if {![regexp $::transparent $cell]} {
      return [list cell $net $instance $inversions]
    }
    if {[regexp $::inverting $cell]} {
      incr inversions
    }
    set net [single $instance A]
    if {$net eq ""} {
      return [list undriven None $instance $inversions]
    }
  }
  return [list loop $net "" $inversions]
}

proc clock_root {instance} {
  set net [single $instance CLK]
  for {set step 0} {$step < 64} {incr step} {
    lassign [trace $net] kind net source
    if {$kind eq "port"} {
      return $net
    }
    if {$kind eq "cell" && [regexp $::clock_gate [dict get $::cells $source]]} {
      set net [single $source CLK]
      continue
    }
    return "$kind:[expr {$source ne "" ? $source : $net}]"
  }
  return loop
}

# CHAINS
set scan_flops [dict create]
dict for {name cell} $cells {
  if {[regexp $scan_flop $cell]} {
    dict set scan_flops $name 1
  }
}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace "scan_out\[$index\]"] kind net gate inversions
  if {$kind ne "cell" || ![string match AND2* [dict get $cells $gate]]} {
    lappend faults "chain $index: scan_out\[$index\] is not driven through an AND2 gate ($kind [expr {$gate ne "" ? $gate : $net}])"
    lappend chains {}
    continue
  }
  set enable_side {}
  foreach pin {A B} {
    lassign [trace [single $gate $pin]] side_kind side_net - side_inversions
    if {$side_kind eq "port" && $side_net eq "scan_en" && $side_inversions % 2 == 0} {
      lappend enable_side $pin
    }
  }
  if {[llength $enable_side] != 1} {
    lappend faults "chain $index: output gate $gate has no single input from scan_en"
    lappend chains {}
    continue
  }
  set net [single $gate [expr {$enable_side eq "A" ? "B" : "A"}]]

  set flops {}
  set seen_flops [dict create]
  while {1} {
    lassign [trace $net] kind net source stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      break
    }
    if {$kind ne "cell" || ![dict exists $scan_flops $source] || [lindex [dict get $driver $net] 1] ne "QN"} {
      lappend faults "chain $index: broken at [expr {$source ne "" ? $source : $net}] ($kind)"
      break
    }
    if {[dict exists $seen_flops $source]} {
      lappend faults "chain $index: loops at $source"
      break
    }
    lappend flops $source
    dict set seen_flops $source 1
    incr inversions
    set net [single $source SI]
  }
  if {$kind ne "port"} {
    lappend chains {}
    continue
  }
  if {$net ne "scan_in\[$index\]"} {
    lappend faults "chain $index: starts at $net, not scan_in\[$index\]"
  }
  set flops [lreverse $flops]
  set clocks [lsort -unique [lmap flop $flops { clock_root $flop }]]
  lappend chains [dict create flops $flops inversion [expr {$inversions % 2}] clocks $clocks]
}

# COVERAGE AND SCAN ENABLE
set chained {}
foreach chain $chains {
  if {[llength $chain]} {
    lappend chained {*}[dict get $chain flops]
  }
}
if {[llength $chained] != [llength [lsort -unique $chained]]} {
  lappend faults "a scan flop sits in two chains"
}
set in_chain [dict create]
foreach flop $chained {
  dict set in_chain $flop 1
}
set unchained [lsort [lmap flop [dict keys $scan_flops] { if {[dict exists $in_chain $flop]} continue; set flop }]]
if {[llength $unchained]} {
  lappend faults "[llength $unchained] scan flops in no chain, e.g. [repr_list [lrange $unchained 0 2]]"
}

proc from_scan_enable {instance} {
  lassign [trace [single $instance SE]] kind net - inversions
  expr {$kind eq "port" && $net eq "scan_en" && $inversions % 2 == 0}
}

set gates [lsort [lmap name [dict keys $cells] { if {![regexp $clock_gate [dict get $cells $name]]} continue; set name }]]
foreach {kind members} [list "scan flop" [lsort [dict keys $scan_flops]] "clock gate" $gates] {
  set wrong [lmap name $members { if {[from_scan_enable $name]} continue; set name }]
  if {[llength $wrong]} {
    lappend faults "[llength $wrong] ${kind}s have SE off scan_en, e.g. [repr_list [lrange $wrong 0 2]]"
  }
}
set index 0
foreach chain $chains {
  if {[llength $chain]} {
    set clocks [dict get $chain clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {core_clk ctrl_clk}} {
      lappend faults "chain $index: clocked from [repr_list $clocks]"
    }
  }
  incr index
}

# FLOW'S LIST
# The flow prints one row per chain: index, clock, flop count, first ... last.
set compared "not compared (no list given)"
if {$flow_list ne ""} {
  set differences {}
  set rows [dict create]
  if {[catch {
    set channel [open $flow_list]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\d+\s} $line]} {
        set words [regexp -all -inline {\S+} $line]
        dict set rows [expr {[lindex $words 0]}] $words
      }
    }
    close $channel
  } message]} {
    set rows [dict create]
    lappend differences "flow chain list unreadable: $message"
  }
  if {[dict size $rows] != $chain_count} {
    lappend differences "flow list has [dict size $rows] chains, expected $chain_count"
  }
  set index 0
  foreach chain $chains {
    if {[llength $chain] && [dict exists $rows $index] && [llength [dict get $rows $index]] >= 6} {
      set row [dict get $rows $index]
      set listed [list [lindex $row 1] [expr {[lindex $row 2]}] [string map {\\ ""} [lindex $row 3]] \
                    [string map {\\ ""} [lindex $row 5]]]
      set flops [dict get $chain flops]
      set traced [list [lindex [dict get $chain clocks] 0] [llength $flops] [lindex $flops 0] [lindex $flops end]]
      if {$listed ne $traced} {
        lappend differences "chain $index: flow list [repr_list $listed ( )] but netlist [repr_list $traced ( )]"
      }
    }
    incr index
  }
  lappend faults {*}$differences
  set compared "[expr {[llength $differences] ? "differs from" : "agrees with"}] $flow_list"
}

# OUTPUT
set channel [open $table w]
puts $channel "// $netlist: length and inversion of each chain"
foreach chain $chains {
  if {[llength $chain]} {
    puts $channel [format "%x %x" [llength [dict get $chain flops]] [dict get $chain inversion]]
  } else {
    puts $channel "0 0"
  }
}
close $channel

set lines [list "netlist $netlist" \
  "[dict size $scan_flops] scan flops, [llength $gates] clock gates, flow list $compared" \
  [format "%-6s %-9s %6s %7s  first ... last" chain clock flops inverts]]
set index 0
foreach chain $chains {
  if {[llength $chain]} {
    set flops [dict get $chain flops]
    lappend lines [format "%-6d %-9s %6d %7d  %s ... %s" $index [join [dict get $chain clocks] ,] \
                     [llength $flops] [dict get $chain inversion] [lindex $flops 0] [lindex $flops end]]
  } else {
    lappend lines [format "%-6d broken" $index]
  }
  incr index
}
foreach fault $faults {
  lappend lines "FAULT $fault"
}
lappend lines [expr {[llength $faults] ? "FAIL" : "PASS"}]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel

if {$order ne ""} {
  set channel [open $order w]
  puts $channel "# Generated by scripts/scan_chains.tcl from [file tail $netlist]: each chain from its scan_in to its scan_out, one scan flop a line."
  puts $channel "# Scan flops give QN, so a chain inverts where the count of flops and inverters on it is odd."
  set index 0
  foreach chain $chains {
    if {[llength $chain]} {
      set flops [dict get $chain flops]
      puts $channel [format "chain %d clock %s flops %d inverts %d scan_in\[%d\] scan_out\[%d\]" $index \
                       [join [dict get $chain clocks] ,] [llength $flops] [dict get $chain inversion] $index $index]
      foreach flop $flops {
        puts $channel "  $flop"
      }
    } else {
      puts $channel "chain $index broken"
    }
    incr index
  }
  close $channel
}

puts [join $lines "\n"]
exit [expr {[llength $faults] ? 1 : 0}]
