source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
set block [ord::get_db_block]

# PLACED VIEWS
write_def $views/$top.def
write_verilog -remove_cells {TAPCELL*} $views/$top.v

# NETLIST FOR THE EQUIVALENCE CHECK
# scan_out is constant in functional mode and is taken off, with its gate and the
# buffers and inverter pairs that lead to the port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set insts {}
  set nets {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    lappend insts $driver
    if {[string match scan_out_gate_* [$driver getName]]} {
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      utl::error FLW 951 "[$bterm getName] is driven through [$driver getName], not the scan output gate"
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  odb::dbBTerm_destroy $bterm
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
write_verilog -remove_cells {TAPCELL*} $views/${top}_eq.v
