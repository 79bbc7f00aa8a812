set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set reference $::env(HANDOFF_REFERENCE)
set failures 0

proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc finish {} {
  puts "handoff_sdc: [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# The same design is timed twice, in two sessions. The first reads the mode's own
# SDC as sign-off does, with the fixed clock reference, and writes what it sees to
# HANDOFF_REFERENCE. The second reads the hand-off SDC and compares.
set signed_off [expr {![file exists $reference]}]

# TEXT
# Nothing may be left that needs sign-off's helper or a register's clock arrival.
if {!$signed_off} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set helper {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {\msource\M|-reference_pin|at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built|::env} $line]} {
      lappend helper [string range $line 0 100]
    }
  }
  verdict [expr {![llength $helper]}] "text: [llength $helper] lines need the helper or a reference pin [lrange $helper 0 2]"
}

# DESIGN
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* \
                         $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach master $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(HANDOFF_SPEF)

if {$signed_off} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  verdict 0 "read: $message"
  finish
}

# TIMING
proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ::worst_start [get_full_name [get_property $path startpoint]]
    }
  }
  return $worst
}
set unclean [with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
}]
set found [dict create]
dict set found check_setup [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$}]
set start [dict create]
foreach {name side ends} {setup max {} hold min {} "input setup" max from "input hold" min from
                          "output setup" max to "output hold" min to} {
  set ::worst_start ""
  if {$ends eq ""} {
    dict set found $name [worst_slack $side]
  } else {
    dict set found $name [worst_slack $side -$ends [expr {$ends eq "from" ? [all_inputs] : [all_outputs]}]]
  }
  dict set start $name $::worst_start
}

if {$signed_off} {
  set channel [open $reference w]
  puts $channel $found
  close $channel
  puts "INFO reference: [file tail $sdc] at $corner as signed off, [llength [dict get $found check_setup]] check_setup lines"
  exit 0
}
verdict 1 "read: [file tail $sdc] in plain OpenSTA"

# COMPARISON
# check_setup must say the same, and every group must time the same within the
# tolerance. A hand-off SDC whose header names reference pins may read outputs
# tighter by up to the largest early-to-late spread at those pins, since sign-off
# credits an output path with the clock path that it shares with the pin.
set channel [open $reference]
set before [read $channel]
close $channel
set spread 0.0
foreach {- early late} [regexp -all -inline -line {^# \S+ arrival (\S+) ps early, (\S+) ps late at } $text] {
  set spread [expr {max($spread, $late - $early)}]
}
set tolerance $::env(HANDOFF_SDC_TOLERANCE_PS)

set lines [dict get $found check_setup]
verdict [expr {$lines eq [dict get $before check_setup]}] \
  "check_setup: [llength $lines] lines, [llength [dict get $before check_setup]] with the helper [lrange $lines 0 1]"
foreach name {setup hold "input setup" "input hold" "output setup" "output hold"} {
  set slack [dict get $found $name]
  puts "INFO $name: worst path from [dict get $start $name]"
  set signed [dict get $before $name]
  set lowest [expr {[string match input* $name] ? -$tolerance : -$spread - $tolerance}]
  if {![string is double -strict $slack] || ![string is double -strict $signed]} {
    verdict 0 "$name: no slack ($slack against $signed)"
    continue
  }
  set change [expr {$slack - $signed}]
  verdict [expr {$change <= $tolerance && $change >= $lowest}] \
    [format "%s: worst slack %.1f ps, %.1f ps as signed off (%+.1f, allowed %.1f to %+.1f)" \
       $name $slack $signed $change $lowest $tolerance]
}
finish
