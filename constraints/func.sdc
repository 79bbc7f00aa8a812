# CORNER
# The derates depend on the corner. Sign-off names it in SIGNOFF_ROLE. A session that holds several
# corners leaves it unset and takes the slow corner's derates everywhere, which is the pessimistic case.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set corner_role $::env(SIGNOFF_ROLE)
}
if {$corner_role ni {slow typical fast}} {
    error "SIGNOFF_ROLE is $corner_role, not slow, typical or fast"
}

# CLOCKS
# ctrl_clk comes from the same PLL as core_clk and every one of its rising edges is a core_clk rising
# edge, so the two are timed together with no exception between them.
create_clock -name core_clk -period 909.1 -waveform {0 454.55} [get_ports core_clk]
create_clock -name ctrl_clk -period 1818.2 -waveform {0 909.1} [get_ports ctrl_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

# PIN OFFSET
# The chip delivers the two clocks to the block's pins balanced to each other, and either
# pin may lead the other by up to 20 ps at every corner (Dravite-VQE integration notes,
# section Clocks). Every path between the domains carries that offset on top of the
# uncertainty above, in both directions.
set vqe_pin_offset 20
foreach {vqe_from vqe_to} {core_clk ctrl_clk ctrl_clk core_clk} {
    set_clock_uncertainty -setup [expr {27 + $vqe_pin_offset}] -from [get_clocks $vqe_from] -to [get_clocks $vqe_to]
    set_clock_uncertainty -hold [expr {8 + $vqe_pin_offset}] -from [get_clocks $vqe_from] -to [get_clocks $vqe_to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ageing is applied as a multiplier on the OCV derate (1.05 x 1.04 = 1.092), slightly above the additive 1.09.
if {$corner_role eq "slow"} {
    set_timing_derate -late 1.092 -cell_delay
} else {
    set_timing_derate -late 1.05 -cell_delay
}

# The SRAMs have a typical view only, so they carry 10% at every corner, and ageing on top at the slow one.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
if {$corner_role eq "slow"} {
    set_timing_derate -late 1.144 -cell_delay $sram_cells
} else {
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# TRANSITIONS
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Functional mode holds scan_en low, which selects the functional data input of every scan flop and leaves
# each clock gate to its own enable. The flow sets VQE_SCAN_EN_FREE to 1, so that the scan enable tree and
# the shift paths still get timing and hold repair there.
if {![info exists ::env(VQE_SCAN_EN_FREE)] || $::env(VQE_SCAN_EN_FREE) ne "1"} {
    set_case_analysis 0 [get_ports scan_en]   ;# scan_en is low in functional operation
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT REFERENCE
# Port budgets count from the mean clock arrival at the registers. While the flow builds the layout,
# sign-off's helper names the register nearest that mean. Many registers lie within a fraction of a ps
# of it, so each session on the routed layout would pick its own. Once routed, the mean early and late
# arrivals at each corner are therefore fixed in a generated file (VQE_CLOCK_REFERENCE), and sign-off
# and the hand-off read the same numbers from it. An input delay is then the budget plus the late
# arrival for setup and plus the early arrival for hold, an output delay the budget less the early
# arrival for setup and less the late arrival for hold.
set ::vqe_clock_reference {}
array unset ::vqe_outside
set ::vqe_corner_role $corner_role
if {[info exists ::clock_tree_built] && $::clock_tree_built &&
    [info exists ::env(VQE_CLOCK_REFERENCE)] && $::env(VQE_CLOCK_REFERENCE) ne ""} {
    if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) eq ""} {
        error "the fixed clock reference needs one corner, named in SIGNOFF_ROLE"
    }
    source $::env(VQE_CLOCK_REFERENCE)
}

# A session without a built tree (sign-off's early run, whose clocks are ideal) gets no reference pin
# from the helper, and takes the budgets as written there.
proc port_budget {direction side clock budget} {
    if {![info exists ::vqe_outside($clock)]} {
        set ::vqe_outside($clock) [at_mean_arrival $clock]
    }
    if {![dict size $::vqe_clock_reference] || "-reference_pin" ni $::vqe_outside($clock)} {
        return [list {*}$::vqe_outside($clock) $side $budget]
    }
    lassign [dict get $::vqe_clock_reference $::vqe_corner_role $clock] early late
    if {$direction eq "input"} {
        set delay [expr {$budget + ($side eq "-max" ? $late : $early)}]
    } else {
        set delay [expr {$budget - ($side eq "-max" ? $early : $late)}]
    }
    return [list -clock $clock $side [format %.3f $delay]]
}

# CORE_CLK INTERFACES

# window fill
set window_inputs [get_ports {win_tdata* win_tvalid win_tlast win_tuser*}]
set_input_delay {*}[port_budget input -max core_clk 500] $window_inputs
set_input_delay {*}[port_budget input -min core_clk 0] $window_inputs
set_output_delay {*}[port_budget output -max core_clk 500] [get_ports win_tready]
set_output_delay {*}[port_budget output -min core_clk 0] [get_ports win_tready]

# current blocks
set block_inputs [get_ports {cur_tdata* cur_tvalid cur_tlast cur_tuser*}]
set_input_delay {*}[port_budget input -max core_clk 365] $block_inputs
set_input_delay {*}[port_budget input -min core_clk 0] $block_inputs
set_output_delay {*}[port_budget output -max core_clk 365] [get_ports cur_tready]
set_output_delay {*}[port_budget output -min core_clk 0] [get_ports cur_tready]

# block records
set record_outputs [get_ports {rec_tdata* rec_tvalid rec_tlast rec_tuser*}]
set_output_delay {*}[port_budget output -max core_clk 365] $record_outputs
set_output_delay {*}[port_budget output -min core_clk 0] $record_outputs
set_input_delay {*}[port_budget input -max core_clk 365] [get_ports rec_tready]
set_input_delay {*}[port_budget input -min core_clk 0] [get_ports rec_tready]

# scan ports, timed against core_clk for every chain because the two clocks are synchronous
set scan_inputs [get_ports scan_in*]
set_input_delay {*}[port_budget input -max core_clk 365] $scan_inputs
set_input_delay {*}[port_budget input -min core_clk 0] $scan_inputs
set_output_delay {*}[port_budget output -max core_clk 365] [get_ports scan_out*]
set_output_delay {*}[port_budget output -min core_clk 0] [get_ports scan_out*]

# scan enable
# The case analysis above holds scan_en in sign-off. The flow leaves it free, so that its buffer
# tree is repaired, and it then gets the scan inputs' budget.
set_input_delay {*}[port_budget input -max core_clk 365] [get_ports scan_en]
set_input_delay {*}[port_budget input -min core_clk 0] [get_ports scan_en]

# CTRL_CLK INTERFACES

# registers
set register_inputs [get_ports {axil_awaddr* axil_awprot* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid
    axil_bready axil_araddr* axil_arprot* axil_arvalid axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready
    axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}[port_budget input -max ctrl_clk 900] $register_inputs
set_input_delay {*}[port_budget input -min ctrl_clk 0] $register_inputs
set_output_delay {*}[port_budget output -max ctrl_clk 900] $register_outputs
set_output_delay {*}[port_budget output -min ctrl_clk 0] $register_outputs

# interrupt
set_output_delay {*}[port_budget output -max ctrl_clk 900] [get_ports irq]
set_output_delay {*}[port_budget output -min ctrl_clk 0] [get_ports irq]

# RESETS
# Each reset pin is asynchronous and is sampled as data by a two-flop synchronizer in its own domain.
# The zero input delay only gives the pin an arrival that check_setup takes as clocked. The max delay
# replaces its setup check with one period of that domain, and the hold check is dropped
# because the synchronizer tolerates any arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 909.1 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock ctrl_clk 0 [get_ports ctrl_rst_n]
set_max_delay 1818.2 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
