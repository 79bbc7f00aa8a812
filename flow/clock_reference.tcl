set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set role $::env(SIGNOFF_ROLE)

# DESIGN AT ONE CORNER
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

# CONSTRAINTS
# The functional SDC gives the clocks, derates and case analysis. Its own port budgets
# are read with the helper here, since the reference does not exist yet.
unset -nocomplain ::env(VQE_CLOCK_REFERENCE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REFERENCE_SDC)

# MEAN ARRIVAL
# The sinks are those of sign-off's helper: rising-edge registers, without the SRAMs
# and without the clock gates and dividers, whose outputs are clocks.
set channel [open $::env(CLOCK_REFERENCE_OUT) w]
foreach clock {core_clk ctrl_clk} {
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(MACRO_MASTERS)} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set early_sum [expr {$early_sum + $early - $edge}]
    set late_sum [expr {$late_sum + $late - $edge}]
    incr count
  }
  if {!$count} {
    error "$clock reaches no register"
  }
  puts $channel [format "%s %s %d %.3f %.3f" $role $clock $count [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
}
close $channel
puts "clock reference: $corner written"
