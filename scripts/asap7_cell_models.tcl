#!/usr/bin/env tclsh

proc usage {text} {
  puts stderr "asap7_cell_models.tcl: $text"
  puts stderr "usage: asap7_cell_models.tcl \[--kit DIR\] \[--vt VT ...\] \[--skip FILE ...\] \[--clock-to-q-ps PS\] -o OUTPUT"
  exit 2
}

# ARGUMENTS
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit [file join $flow_home platforms/asap7/verilog/stdcell]
set thresholds {R L SL}
set skip_files {}
set clock_to_q_ps 10
set output ""
set list ""
foreach word $argv {
  switch -glob -- $word {
    --kit - --vt - --skip - --clock-to-q-ps - -o - --output {
      set list $word
      if {$word eq "--vt"} {
        set thresholds {}
      }
      continue
    }
    -* {
      usage "unexpected argument $word"
    }
  }
  switch -- $list {
    --kit { set kit $word; set list "" }
    --vt { lappend thresholds $word }
    --skip { lappend skip_files $word }
    --clock-to-q-ps { set clock_to_q_ps $word; set list "" }
    -o - --output { set output $word; set list "" }
    default { usage "unexpected argument $word" }
  }
}
if {$output eq "" || ![llength $thresholds] || ![string is integer -strict $clock_to_q_ps]} {
  usage "--output is required, with at least one --vt and a whole --clock-to-q-ps"
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# KIT SOURCES
set sources [lsort [glob -nocomplain -directory $kit asap7sc7p5t_*.v]]
if {![llength $sources]} {
  puts stderr "no ASAP7 cell models in $kit"
  exit 1
}

set replaced {}
foreach path $skip_files {
  foreach {- name} [regexp -all -inline {(?w)^\s*module\s+(\w+)} [read_text $path]] {
    lappend replaced $name
  }
}

# (?w) lets ^ match at every line start while '.' still crosses lines. Each section
# ends at the first line that closes it, found by a search of its own.
proc first_at {pattern text start} {
  if {[regexp -start $start -indices $pattern $text range]} {
    return $range
  }
  return {}
}

# {start end} of each module of the kit's R cells, with its name.
proc modules_of {text} {
  set found {}
  set position 0
  while {[regexp -start $position -indices {(?w)^module\s+(\w+)_ASAP7_75t_R\y} $text head base]} {
    set close [first_at {(?w)^endmodule\y} $text [expr {[lindex $head 1] + 1}]]
    if {![llength $close]} {
      break
    }
    lappend found [list [lindex $head 0] [lindex $close 1] [string range $text {*}$base]]
    set position [expr {[lindex $close 1] + 1}]
  }
  return $found
}

# The kit's primitives, each inside its own `ifdef guard.
proc primitives_of {text} {
  set found {}
  set position 0
  while {[regexp -start $position -indices {(?w)^`ifdef\s+_udp_def_\w+} $text head]} {
    set open [first_at {(?w)^primitive\y} $text [expr {[lindex $head 1] + 1}]]
    set end {}
    set search [expr {[llength $open] ? [lindex $open 1] + 1 : [string length $text]}]
    while {[llength [set close [first_at {(?w)^endprimitive} $text $search]]]} {
      if {[regexp -start [expr {[lindex $close 1] + 1}] -indices {\A\s*\n`endif} $text tail]} {
        set end [lindex $tail 1]
        break
      }
      set search [expr {[lindex $close 1] + 1}]
    }
    if {![llength $end]} {
      break
    }
    lappend found [string range $text [lindex $head 0] $end]
    set position [expr {$end + 1}]
  }
  return $found
}

# MODEL CHANGES
# The specify blocks go, and each delayed_ copy of a pin that their timing checks
# would drive is tied to the pin itself. Every flip-flop output gets a small
# clock-to-output delay, so a flop behind a deeper clock branch (a clock gate or a
# buffer) still samples its neighbour's old value in a zero-delay run.
proc convert {body is_flop} {
  set position 0
  while {[regexp -start $position -indices {(?w)^\s*specify\y} $body open]} {
    set close [first_at {(?w)^\s*endspecify\y} $body [expr {[lindex $open 1] + 1}]]
    if {![llength $close]} {
      break
    }
    set body [string replace $body [lindex $open 0] [lindex $close 1]]
    set position [lindex $open 0]
  }

  set cut [string first "// Function" $body]
  set header [expr {$cut < 0 ? $body : [string range $body 0 [expr {$cut - 1}]]}]
  set pins {}
  foreach {- declaration} [regexp -all -inline {\ywire\s+([^;]*);} $header] {
    if {![regexp {\ydelayed_\w} $declaration]} {
      continue
    }
    foreach {- pin} [regexp -all -inline {\ydelayed_(\w+)} $declaration] {
      lappend pins $pin
    }
  }
  set assigns ""
  foreach pin $pins {
    append assigns "\tassign delayed_$pin = $pin;\n"
  }
  set marker "\n\t// Function\n"
  set at [string first $marker $body]
  if {$assigns ne "" && $at >= 0} {
    set body [string replace $body $at [expr {$at + [string length $marker] - 1}] "\n$assigns$marker"]
  }
  if {$is_flop} {
    set delay [expr {$::clock_to_q_ps / 1000.0}]
    regsub -all {(?w)^\tbuf \((QN?|Q), } $body "\tbuf #($delay) (\\1, " body
  }
  return $body
}

set notice ""
regexp {\A(?:\s*//[^\n]*\n)+} [read_text [lindex $sources 0]] notice
set primitives {}
set modules {}
set skipped {}
foreach path $sources {
  set text [read_text $path]
  lappend primitives {*}[primitives_of $text]
  foreach module [modules_of $text] {
    lassign $module start end base
    set body [string range $text $start $end]
    set is_flop [expr {[string first altos_dff $body] >= 0}]
    foreach vt $thresholds {
      set name ${base}_ASAP7_75t_$vt
      if {$name in $replaced} {
        lappend skipped $name
        continue
      }
      set old "module ${base}_ASAP7_75t_R"
      set at [string first $old $body]
      set renamed [string replace $body $at [expr {$at + [string length $old] - 1}] "module $name"]
      lappend modules [convert $renamed $is_flop]
    }
  }
}

# PHYSICAL CELLS
# Fillers, decaps and taps have supply pins alone, so a routed netlist that keeps
# them needs empty modules.
foreach base {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10 TAPCELL TAPCELL_WITH_FILLER} {
  foreach vt $thresholds {
    lappend modules "module ${base}_ASAP7_75t_$vt ();\nendmodule"
  }
}

# OUTPUT
set seen {}
set channel [open $output w]
puts -nonewline $channel $notice
puts -nonewline $channel "\n`timescale 1ns/1ps\n"
foreach primitive $primitives {
  regexp {primitive\s+(\w+)} $primitive -> name
  if {$name ni $seen} {
    lappend seen $name
    puts -nonewline $channel "$primitive\n\n"
  }
}
puts -nonewline $channel "`celldefine\n"
foreach module $modules {
  puts -nonewline $channel "$module\n\n"
}
puts -nonewline $channel "`endcelldefine\n"
close $channel
puts "[llength $modules] cell models ([join $thresholds {, }]), [llength $seen] primitives,\
  left to the project's models: [expr {[llength $skipped] ? [join $skipped] : "none"}]: $output"
