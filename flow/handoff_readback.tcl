set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set view $::env(READBACK_VIEW)
set table_path $::env(READBACK_TABLE)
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
  puts "handoff_readback: [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# The same ports are timed in two sessions. The flat session reads the block's netlist and
# parasitics with its own signed-off constraints and writes the worst port slacks to
# READBACK_TABLE. The model session reads the block's timing model under a chip-side top and
# compares with that table.
if {$view ni {flat model}} {
  error "READBACK_VIEW is $view, not flat or model"
}

# DESIGN
if {$view eq "flat"} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* \
                           $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  foreach master $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design $::env(DESIGN_TOP)
  read_spef $::env(READBACK_SPEF)
  set ::clock_tree_built 1
} else {
  # The block's model comes first, so that its units hold. The one standard-cell library
  # is read for the port driver only.
  read_liberty $::env(READBACK_LIBRARY)
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib*] 0]
  read_verilog $::env(READBACK_NETLIST)
  link_design $::env(READBACK_TOP)
}
if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
  verdict 0 "read: $message"
  finish
}

# INTERFACES
set interfaces {
  win_  {win_tdata* win_tvalid win_tready win_tlast win_tuser*}
  cur_  {cur_tdata* cur_tvalid cur_tready cur_tlast cur_tuser*}
  rec_  {rec_tdata* rec_tvalid rec_tready rec_tlast rec_tuser*}
  axil_ {axil_*}
  irq   {irq}
}

proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold slack of each interface and direction, as a dict keyed by
# "interface direction".
proc port_slacks {} {
  set found [dict create]
  foreach {name patterns} $::interfaces {
    set ports [dict create input {} output {}]
    foreach port [get_ports $patterns] {
      dict lappend ports [get_property $port direction] $port
    }
    foreach direction {input output} {
      set members [dict get $ports $direction]
      if {![llength $members]} {
        continue
      }
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      dict set found "$name $direction" [list [llength $members] \
        [worst_slack max $side $members] [worst_slack min $side $members]]
    }
  }
  return $found
}

proc print_slacks {title found} {
  puts "INFO $title"
  dict for {key value} $found {
    lassign $value count setup hold
    puts [format "INFO   %-14s %4d ports  setup %8s ps  hold %8s ps" $key $count \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  }
}

with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
}
set unclean [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$}]

# FLAT SESSION
if {$view eq "flat"} {
  set found [port_slacks]
  print_slacks "flat $corner, [file tail $::env(READBACK_SDC)] on [file tail $::env(READBACK_NETLIST)]" $found
  set constant {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
      lappend constant $name
    }
  }
  puts "INFO flat: [llength $constant] constant outputs [lrange $constant 0 3]"
  set channel [open $table_path w]
  puts $channel [dict create check_setup $unclean constant $constant slacks $found \
    setup [worst_slack max] hold [worst_slack min]]
  close $channel
  puts "INFO flat: worst setup [format %.1f [worst_slack max]] ps, hold [format %.1f [worst_slack min]] ps"
  exit 0
}

# MODEL SESSION

# The chip's tree is balanced to the block's mean late arrival in the clocks view, for both checks.
set mean [dict create]
set channel [open $::env(READBACK_CLOCKS)]
foreach line [split [read $channel] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq $corner} {
    dict set mean [lindex $words 1] [lindex $words 4]
  }
}
close $channel
foreach clock {core_clk ctrl_clk} {
  if {![dict exists $mean $clock] || ![string is double -strict [dict get $mean $clock]]} {
    verdict 0 "clocks view: no mean arrival for $clock at $corner"
    finish
  }
  set_clock_latency [dict get $mean $clock] [get_clocks chip_$clock]
}
set chip [port_slacks]
print_slacks "model $corner, chip registers at the mean arrival (core_clk [dict get $mean core_clk] ps, ctrl_clk [dict get $mean ctrl_clk] ps)" $chip

# The same top with the chip's registers where the flat session puts them, at the block's fixed
# clock reference: the late arrival for the setup of an input and the hold of an output, the
# early arrival for the other two. Only the model then differs from the flat session.
set channel [open $::env(READBACK_RESOLVED_SDC)]
set resolved [read $channel]
close $channel
set arrivals [dict create]
foreach {- clock early late} [regexp -all -inline -line {^# (\S+) arrival (\S+) ps early, (\S+) ps late, } $resolved] {
  dict set arrivals $clock [list $early $late]
}
foreach clock {core_clk ctrl_clk} {
  if {![dict exists $arrivals $clock]} {
    verdict 0 "resolved SDC: no reference arrival for $clock"
    finish
  }
}
foreach clock {core_clk ctrl_clk} {
  lassign [dict get $arrivals $clock] early late
  set_clock_latency -min $early [get_clocks chip_$clock]
  set_clock_latency -max $late [get_clocks chip_$clock]
}
set reference [port_slacks]
print_slacks "model $corner, chip registers at the clock reference ([join [lmap {clock times} $arrivals { format "%s %s ps early, %s ps late" $clock {*}$times }] {, }])" $reference

# COMPARISON
# check_setup must say what it says on the flat netlist, except that the model has no arc to an
# output that is constant in this mode, so such an output is unconstrained there. Every port slack at the chip-side
# budgets must be positive, and at the clock reference the model must time every interface
# no more than the tolerance looser than the flat session, and no more than the allowed
# pessimism tighter: at SS the chip's single cell derate on the model's delay arcs takes the
# net delays inside them at the cells' 1.092, where the flat session takes 1.05.
set channel [open $table_path]
set flat [read $channel]
close $channel
set flat_slacks [dict get $flat slacks]
set tolerance $::env(READBACK_TOLERANCE_PS)
set pessimism $::env(READBACK_PESSIMISM_PS)
proc setup_items {lines} {
  set items {}
  foreach line $lines {
    if {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      lappend items [string trim $line]
    }
  }
  return $items
}
# The spare flops have their clock pins tied, so the flat netlist reports them as
# unclocked. They are inside the block and the model cannot show them. They are left
# out only when they are all that the warning counts.
set flat_items [setup_items [dict get $flat check_setup]]
set spares [lsearch -all -inline -regexp $flat_items {^spare_\S+/CLK$}]
set unclocked [lsearch -inline -regexp $flat_items {^Warning: There are \d+ unclocked register/latch pins\.$}]
if {$unclocked ne "" && [regexp {\d+} $unclocked count] && $count == [llength $spares]} {
  set flat_items [lsearch -all -inline -not -regexp $flat_items {^spare_\S+/CLK$|unclocked register/latch pins}]
  puts "INFO check_setup: [llength $spares] unclocked spare flops of the flat netlist left out"
}
set expected [lsort [concat $flat_items [dict get $flat constant]]]
set items [lsort [setup_items $unclean]]
verdict [expr {$items eq $expected}] \
  "check_setup: [llength $items] items, [llength $expected] expected from the flat netlist\
   ([llength [dict get $flat constant]] constant outputs) [lrange $items 0 2]"
puts "INFO slack in ps: flat, model with the chip at the mean, model with the chip at the clock reference"
foreach key [dict keys $flat_slacks] {
  if {![dict exists $chip $key]} {
    verdict 0 "$key: in the flat session only"
    continue
  }
  lassign [dict get $flat_slacks $key] count flat_setup flat_hold
  lassign [dict get $chip $key] chip_count chip_setup chip_hold
  lassign [dict get $reference $key] - reference_setup reference_hold
  set numbers [list $flat_setup $flat_hold $chip_setup $chip_hold $reference_setup $reference_hold]
  if {$count != $chip_count || [lsearch -not -regexp $numbers {^-?[0-9.eE+-]+$}] >= 0} {
    verdict 0 "$key: $count ports flat, $chip_count in the model, slacks {$numbers}"
    continue
  }
  set setup_change [expr {$reference_setup - $flat_setup}]
  set hold_change [expr {$reference_hold - $flat_hold}]
  verdict [expr {$chip_setup >= 0 && $chip_hold >= 0 && $setup_change <= $tolerance && $hold_change <= $tolerance &&
                 $setup_change >= -$pessimism && $hold_change >= -$pessimism}] \
    [format "%-12s setup %6.1f %6.1f %6.1f (%+.1f)  hold %6.1f %6.1f %6.1f (%+.1f)  allowed -%.1f to +%.1f" $key \
       $flat_setup $chip_setup $reference_setup $setup_change $flat_hold $chip_hold $reference_hold $hold_change \
       $pessimism $tolerance]
}
foreach key [dict keys $chip] {
  if {![dict exists $flat_slacks $key]} {
    verdict 0 "$key: in the model only"
  }
}
finish
