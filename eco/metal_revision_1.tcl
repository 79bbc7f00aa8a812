# METAL REVISION 1 OF THE 50P BLOCK
# The change on route-16's routed database. The names below are synthesis's names in
# that layout; eco/metal_revision_1_change.tcl checks each one and makes the change.
set ::revision_base [dict create \
  word_is_ctrl _046575_ \
  start_gate _092464_ \
  start_master OR4 \
  start_pin A \
  start_near enable_flop \
  clear_decode_near commit_flop \
  clear_buffer 0]
source [file join [file dirname [info script]] metal_revision_1_change.tcl]
