# METAL REVISION 1 OF THE 60P DERIVATIVE
# The change on 60p-route-02's routed database. The names below are synthesis's names
# in that layout; eco/metal_revision_1_change.tcl checks each one and makes the change.
# The write word's decode of CTRL is an AND3 there, and NOT start_block an OR5 whose
# pin A takes NOT ENABLE; the reset synchronizer's QN reaches its first inverter
# through one repair buffer. The start gate lies about 100 um from the commit flop and
# the reset synchronizer, and 60 um from the ENABLE flop: with the start enable's gates
# beside the ENABLE flop, as in the 50p block, the reset synchronizer's path through
# them missed setup at SS aged by 52.1 ps (run record mr1-60p-layout-01). So those two
# gates sit beside the start gate, and a buffer drives the pending clear OR reset.
set ::revision_base [dict create \
  word_is_ctrl _045256_ \
  start_gate _098390_ \
  start_master OR5 \
  start_pin A \
  start_near start_gate \
  clear_buffer 1]
source [file join [file dirname [info script]] metal_revision_1_change.tcl]
