# METAL REVISION 1 OF THE 60P DERIVATIVE
# The change on 60p-route-02's routed database. The names below are synthesis's names
# in that layout; eco/metal_revision_1_change.tcl checks each one and makes the change.
# The write word's decode of CTRL is an AND3 there, and NOT start_block an OR5 whose
# pin A takes NOT ENABLE; the reset synchronizer's QN reaches its first inverter
# through one repair buffer. The commit flop and the reset synchronizer lie about 100 um
# from the write registers and the ENABLE flop, and as far from the start gate. So the
# write word, strobe and data are decoded beside the ENABLE flop and buffered to the
# commit flop's cluster: decoded beside the commit flop, the write registers' outputs
# crossed the die and broke the 120 ps transition limit (208.5 ps at SS). The start
# enable's two gates sit beside the start gate, and a buffer drives the pending clear
# OR reset to them: beside the ENABLE flop, as in the 50p block, the reset
# synchronizer's path through them missed setup at SS aged by 52.1 ps (run record
# mr1-60p-layout-01).
set ::revision_base [dict create \
  word_is_ctrl _045256_ \
  start_gate _098390_ \
  start_master OR5 \
  start_pin A \
  start_near start_gate \
  clear_decode_near enable_flop \
  clear_buffer 1]
source [file join [file dirname [info script]] metal_revision_1_change.tcl]
