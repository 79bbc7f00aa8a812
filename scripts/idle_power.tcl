package require json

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
    puts "idle_power: FAIL ($failures items)"
    exit 1
  }
  puts "idle_power: PASS"
  exit 0
}

# DESIGN
if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  verdict 0 read $message
  finish
}
puts "INFO design: $design_source, top $top"
puts "INFO corner: $corner libraries, SIGNOFF_ROLE=$::env(SIGNOFF_ROLE)"
puts "INFO parasitics: $parasitics"

set macros {}
foreach inst [get_cells *] {
  if {[lsearch -exact $macro_masters [get_property $inst ref_name]] >= 0} {
    lappend macros $inst
  }
}
puts "INFO macros: [llength $macros] SRAMs left out of the standard-cell figures"

# NETS BY NAME
# Escapes differ between the simulator's names and the timer's, so both sides are
# compared without backslashes.
set pins_of_net {}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  dict lappend pins_of_net [string map {\\ ""} [get_full_name $net]] $pin
}

# ACTIVITY
# Every pin of a net takes the net's toggle density and duty from the simulation.
# A design net that the simulation does not name keeps the timer's default, so the
# share of such nets is held to a small fraction.
set unmatched_limit 0.001
set results {}
foreach run {idle workload} {
  set path $::env([string toupper $run]_ACTIVITY)
  if {[catch {open $path} file]} {
    verdict 0 activity_$run "cannot read $path"
    finish
  }
  set header [gets $file]
  if {![regexp {^# scope (\S+) duration_ns ([0-9.]+) nets ([0-9]+)$} $header -> scope duration count]} {
    verdict 0 activity_$run "no header in $path: $header"
    finish
  }
  set annotated {}
  set unknown_nets 0
  set unparsed 0
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      incr unparsed
      continue
    }
    lassign $fields name density duty unknown
    if {$unknown > 0} {
      incr unknown_nets
    }
    if {[dict exists $pins_of_net $name]} {
      foreach pin [dict get $pins_of_net $name] {
        sta::set_power_pin_activity $pin $density $duty
      }
      dict set annotated $name 1
    }
  }
  close $file
  set missing [expr {[dict size $pins_of_net] - [dict size $annotated]}]
  set share [expr {double($missing) / [dict size $pins_of_net]}]
  verdict [expr {$unparsed == 0 && $share <= $unmatched_limit}] activity_$run [format \
    "%s over %.0f ns: %d of %d design nets annotated, %d without activity, %d unparsed lines, %d nets unknown for part of it" \
    $scope $duration [dict size $annotated] [dict size $pins_of_net] $missing $unparsed $unknown_nets]

  # POWER
  set json [file join $::env(REPORT_DIR) power_$run.json]
  report_power -format json > $json
  set groups [json::json2dict [read [set file [open $json]]]]
  close $file
  set design [dict get $groups Total]
  set macro_json [file join $::env(REPORT_DIR) power_${run}_macros.json]
  report_power -instances $macros -format json > $macro_json
  set macro_rows [json::json2dict [read [set file [open $macro_json]]]]
  close $file
  set cells {}
  foreach kind {internal switching leakage total} {
    set macro_sum 0.0
    foreach row $macro_rows {
      set macro_sum [expr {$macro_sum + [dict get $row $kind]}]
    }
    dict set cells $kind [expr {[dict get $design $kind] - $macro_sum}]
    dict set cells macro_$kind $macro_sum
  }
  dict set results $run $cells
  puts [format "INFO %-8s standard cells: internal %.3f mW, switching %.3f mW, leakage %.3f mW, total %.3f mW (SRAMs %.3f mW left out)" \
    $run [expr {1e3 * [dict get $cells internal]}] [expr {1e3 * [dict get $cells switching]}] \
    [expr {1e3 * [dict get $cells leakage]}] [expr {1e3 * [dict get $cells total]}] [expr {1e3 * [dict get $cells macro_total]}]]
}

# RATIO
set limit $::env(POWER_LIMIT_PCT)
set idle [dict get $results idle total]
set workload [dict get $results workload total]
if {$workload <= 0} {
  verdict 0 idle_ratio "no standard-cell power in the workload run"
  finish
}
set ratio [expr {100.0 * $idle / $workload}]
verdict [expr {$ratio <= $limit}] idle_ratio [format "idle %.3f mW is %.1f%% of sustained %.3f mW (limit %s%%, %s corner)" \
  [expr {1e3 * $idle}] $ratio [expr {1e3 * $workload}] $limit $corner]
if {![string match extracted* $parasitics]} {
  puts "INFO every figure above rests on estimated parasitics"
}
finish
