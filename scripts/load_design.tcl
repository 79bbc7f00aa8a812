set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set macro_masters $::env(MACRO_MASTERS)
set corner $::env(LIB_CORNER)
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]

foreach path [list $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $spef] {
  if {$path ne "" && ![file readable $path]} {
    error "cannot read $path"
  }
}

# LIBRARIES
# LVT and SLVT of one corner, then the SRAMs, which have a typical view only.
set cell_libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]]
if {[llength $cell_libs] == 0} {
  error "no $corner Liberty files under $platform/lib/NLDM"
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
# A database holds its own technology and cells. Otherwise the netlist is read as
# it goes to the chip team when a SPEF comes with it, and the DEF when wires are to
# be estimated from the placement.
if {[file extension $::env(HANDOFF_DB)] eq ".odb"} {
  set design_source $::env(HANDOFF_DB)
  read_db $design_source
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {$spef ne ""} {
    set design_source $::env(HANDOFF_NETLIST)
    if {![file readable $design_source]} {
      error "cannot read $design_source"
    }
    read_verilog $design_source
    link_design $top
  } else {
    set design_source $::env(HANDOFF_DB)
    read_def $design_source
  }
}

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement, no SPEF"
}
