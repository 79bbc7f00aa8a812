set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$master.lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

# HOLD BUFFERS BY CLASS
# A hold buffer is classed by the loads that it reaches through further hold
# buffers: a scan flop's shift input (driven directly, or through more hold buffers),
# an SRAM input, a clock gate's enable, a port or a port's buffer, or else a register
# input.
proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    return port
  }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return scan
  }
  if {[string match ICG* [$master getName]] && $pin eq "ENA"} {
    return gate
  }
  return register
}

proc classify {hold} {
  set classes {}
  set direct 0
  set front [list [list $hold 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] inst depth
    set front [lrange $front 1 end]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      dict set classes port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend front [list $load [expr {$depth + 1}]]
        continue
      }
      set class [sink_class $iterm]
      dict set classes $class 1
      if {$class eq "scan" && $depth == 0} {
        set direct 1
      }
    }
  }

  # The source side: a chain that starts at an input port's buffer is a port path.
  set source [[[$hold findITerm A] getNet] getName]
  if {[dict exists $classes scan]} {
    return [expr {$direct ? "scan_in_pin" : "scan_chain"}]
  } elseif {[dict exists $classes sram]} {
    return sram_input
  } elseif {[dict exists $classes gate]} {
    return gate_enable
  } elseif {[dict exists $classes port]} {
    return port
  }
  set net [[$hold findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength [$net getBTerms]] || ($driver ne "" && [regexp {^input[0-9]+$} [$driver getName]])} {
      return port
    }
    if {$driver eq "" || ![is_hold $driver]} {
      return register
    }
    set net [[$driver findITerm A] getNet]
  }
}

set counts [dict create scan_in_pin 0 scan_chain 0 sram_input 0 gate_enable 0 port 0 register 0]
set areas [dict create scan_in_pin 0.0 scan_chain 0.0 sram_input 0.0 gate_enable 0.0 port 0.0 register 0.0]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match {TAPCELL*} [$inst getName]] ||
      [string match {FILLER*} [$inst getName]] || [$master isBlock]} {
    continue
  }
  incr cells
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set class [classify $inst]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] +
    [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set labels [dict create scan_in_pin "driving a shift input (SI)" scan_chain "in a chain in front of a shift input" \
  sram_input "SRAM data and address inputs" gate_enable "clock gate enables" port "ports" register "register to register"]
puts [format "hold_classes: %s" [file tail $::env(HOLD_DEF)]]
dict for {class count} $counts {
  puts [format "hold_classes: %-38s %6d %8.1f um2" [dict get $labels $class] $count [dict get $areas $class]]
}
puts [format "hold_classes: %-38s %6d" "all hold buffers" $total]
if {$total == 0} {
  error "no hold buffers found in $::env(HOLD_DEF)"
}
