#!/usr/bin/env tclsh

proc usage {text} {
  puts stderr "saif_activity.tcl: $text"
  puts stderr "usage: saif_activity.tcl SAIF --scope PATH \[--window-ns START END\] \[--tolerance-ns NS\] -o OUTPUT"
  exit 2
}

proc quit {text} {
  puts stderr $text
  exit 1
}

# ARGUMENTS
set saif ""
set scope_path ""
set window {}
set tolerance 0.0
set output ""
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    --scope { set scope_path [lindex $argv [incr index]] }
    --window-ns {
      set window [list [lindex $argv [incr index]] [lindex $argv [incr index]]]
    }
    --tolerance-ns { set tolerance [lindex $argv [incr index]] }
    -o - --output { set output [lindex $argv [incr index]] }
    default {
      if {[string match -* $word] || $saif ne ""} {
        usage "unexpected argument $word"
      }
      set saif $word
    }
  }
}
if {$saif eq "" || $scope_path eq "" || $output eq ""} {
  usage "SAIF, --scope and --output are required"
}
foreach value [concat $window [list $tolerance]] {
  if {![string is double -strict $value]} {
    usage "not a number: $value"
  }
}

# TOKENS AND TREE
# Parentheses, quoted strings and names; a backslash keeps the next character in the
# name, as the format escapes '[', ']' and '.'. A group is {L item ...} and a word
# {S text}, so that an empty string and an empty group stay apart.
set channel [open $saif]
set text [read $channel]
close $channel

set token {\(|\)|"(?:[^"\\]|\\.)*"|(?:[^\s()"\\]|\\.)+}
if {[string trim [regsub -all $token $text ""]] ne ""} {
  set rest [string trim [regsub -all $token $text " "]]
  quit "$saif: cannot read the text at [string range $rest 0 39]"
}
set stack {}
set current {L}
foreach word [regexp -all -inline $token $text] {
  switch -- [string index $word 0] {
    ( {
      lappend stack $current
      set current {L}
    }
    ) {
      if {![llength $stack]} {
        quit "$saif: unbalanced ')'"
      }
      set done $current
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      lappend current $done
    }
    {"} {
      lappend current [list S [string range $word 1 end-1]]
    }
    default {
      lappend current [list S $word]
    }
  }
}
if {[llength $stack]} {
  quit "$saif: unbalanced '('"
}
unset text

proc is_group {item} {
  expr {[lindex $item 0] eq "L"}
}
proc is_word {item} {
  expr {[lindex $item 0] eq "S"}
}
# The first item of a group when it is a word, else empty.
proc head {item} {
  set first [lindex $item 1]
  expr {[is_word $first] ? [lindex $first 1] : ""}
}
proc unescape {name} {
  regsub -all {\\(.)} $name {\1}
}

set top [lrange $current 1 end]
if {[llength $top] != 1 || ![is_group [lindex $top 0]] || [llength [lindex $top 0]] < 2 \
      || [head [lindex $top 0]] ne "SAIFILE"} {
  quit "$saif: not a SAIF file"
}

# HEADER
array set units {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set timescale ""
set duration ""
set instances {}
foreach entry [lrange [lindex $top 0] 2 end] {
  if {![is_group $entry] || [llength $entry] < 2} {
    quit "$saif: unexpected entry $entry"
  }
  switch -- [head $entry] {
    TIMESCALE {
      set words [lmap item [lrange $entry 2 end] { lindex $item 1 }]
      if {![regexp {^(\d+)\s*(s|ms|us|ns|ps|fs)$} [join $words " "] -> count unit]} {
        quit "$saif: cannot read TIMESCALE [join $words { }]"
      }
      set timescale [expr {$count * $units($unit)}]
    }
    DURATION {
      set duration [expr {double([lindex $entry 2 1])}]
    }
    INSTANCE {
      lappend instances $entry
    }
  }
}
if {$timescale eq "" || $duration eq "" || $duration <= 0} {
  quit "$saif: no TIMESCALE or DURATION"
}

# SCOPE
set level $instances
set scope ""
foreach name [split $scope_path /] {
  set scope ""
  foreach entry $level {
    if {[llength $entry] > 2 && [unescape [lindex $entry 2 1]] eq $name} {
      set scope $entry
      break
    }
  }
  if {$scope eq ""} {
    quit "$saif: no instance $name on the path $scope_path"
  }
  set level {}
  foreach entry [lrange $scope 3 end] {
    if {[is_group $entry] && [llength $entry] > 1 && [head $entry] eq "INSTANCE"} {
      lappend level $entry
    }
  }
}

# NETS
set rows {}
foreach entry [lrange $scope 3 end] {
  if {![is_group $entry] || [llength $entry] < 2 || [head $entry] ni {NET PORT}} {
    continue
  }
  foreach item [lrange $entry 2 end] {
    if {![is_group $item] || [llength $item] < 2 || ![is_word [lindex $item 1]]} {
      quit "$saif: cannot read $item in $scope_path"
    }
    set net [lindex $item 1 1]
    array unset values
    foreach pair [lrange $item 2 end] {
      if {![is_group $pair] || [llength $pair] != 3 || ![is_word [lindex $pair 1]] || ![is_word [lindex $pair 2]] \
            || ![regexp {^[0-9]+$} [lindex $pair 2 1]]} {
        quit "$saif: cannot read $pair of $net"
      }
      set values([lindex $pair 1 1]) [scan [lindex $pair 2 1] %lld]
    }
    set missing [lmap key {T0 T1 TC} { if {[info exists values($key)]} continue; set key }]
    if {[llength $missing]} {
      quit "$saif: $net has no [join $missing { }]"
    }
    set known [expr {$values(T0) + $values(T1)}]
    set duty [expr {$known ? double($values(T1)) / $known : 0.5}]
    set density [expr {double($values(TC)) / ($duration * $timescale)}]
    set unknown [expr {([info exists values(TX)] ? $values(TX) : 0) / $duration}]
    lappend rows [list [unescape $net] $density $duty $unknown]
  }
}
if {![llength $rows]} {
  quit "$saif: no nets in $scope_path"
}

# WINDOW
set duration_ns [expr {$duration * $timescale * 1e9}]
if {[llength $window]} {
  set expected [expr {double([lindex $window 1]) - double([lindex $window 0])}]
  if {!($expected - $tolerance - 0.001 <= $duration_ns && $duration_ns <= $expected + 0.001)} {
    quit [format "%s: covers %.3f ns, the window is %.3f ns" $saif $duration_ns $expected]
  }
}

set channel [open $output w]
puts $channel [format "# scope %s duration_ns %.3f nets %d" $scope_path $duration_ns [llength $rows]]
foreach row $rows {
  puts $channel [format "%s\t%.6e\t%.6f\t%.6f" {*}$row]
}
close $channel
puts [format "%d nets of %s over %.3f ns: %s" [llength $rows] $scope_path $duration_ns $output]
