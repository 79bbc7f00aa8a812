# ROUTING RESERVE
# M6 and M7 carry no pin access, only port wires across the macros and the clock
# trunk. With the platform's 25% reserve on them the first routes exceeded it by
# single tracks over the pin edges of the block buffer and bank S1, where free
# tracks remained.
set_global_routing_layer_adjustment M6-M7 0.15

source $::env(FLOW_DIR)/clock_trunk.tcl
