# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps across the whole core and over the macros, and an
# M8/M9 mesh that carries the supply. Signals stop at M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stack from M5 to M8 passes V6, whose default via arrays break the cut spacing
# rule, as do those between M8 and M9, so both connections get a wider cut pitch.
# A full-width stack under an M8 strap leaves M6 pads 1.6 um tall, over M6's
# 0.64 um width limit, so it keeps six rows of cuts. M8 repeats every 10.8 um, so
# that no SRAM supply bar is more than about 5 um of thin M5 strap from a stack.
# M9 repeats every 10.8 um too: at 21.6 um the east SRAM column of the derived
# outline had a VSS strap above it and no VDD strap, and VDD dropped 2.03%.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 6 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each SRAM brings VDD and VSS as M4 bars across its width; the core's M5 straps cross
# them, so the macro grid only adds the M4 to M5 vias.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.08 1.08 1.08 1.08}
# A strap that only grazes the end of a macro's supply bar has no room for a via, and
# pdngen warns once for each bar. The warning is muted; the grid check after placement
# confirms that every macro is connected.
suppress_message PDN 110
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.08 -max_rows 6 -max_columns 6
