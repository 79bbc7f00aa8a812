--- a/rtl/dravite_vqe.sv
+++ b/rtl/dravite_vqe.sv
@@ -93,6 +93,7 @@
 
   // CONTROL REGISTERS
   logic         cfg_enable;
+  logic         cfg_start_enable;
   logic         cfg_start;
   logic [7:0]   cfg_width_m1;
   logic [7:0]   cfg_height_m1;
@@ -133,6 +134,7 @@
     .axil_rready   (axil_rready),
     .irq           (irq),
     .cfg_enable    (cfg_enable),
+    .cfg_start_enable (cfg_start_enable),
     .cfg_start     (cfg_start),
     .cfg_width_m1  (cfg_width_m1),
     .cfg_height_m1 (cfg_height_m1),
@@ -209,6 +211,7 @@
     .clk                       (core_clk),
     .rst                       (core_rst),
     .cfg_enable                (cfg_enable),
+    .cfg_start_enable          (cfg_start_enable),
     .cfg_start                 (cfg_start),
     .cfg_width_m1              (cfg_width_m1),
     .cfg_height_m1             (cfg_height_m1),
--- a/rtl/vqe_axil_regs.sv
+++ b/rtl/vqe_axil_regs.sv
@@ -24,6 +24,7 @@
   input  logic         axil_rready,
   output logic         irq,
   output logic         cfg_enable,
+  output logic         cfg_start_enable,
   output logic         cfg_start,
   output logic [7:0]   cfg_width_m1,
   output logic [7:0]   cfg_height_m1,
@@ -144,6 +145,24 @@
     .gated_clk   (config_clk)
   );
 
+  // ENABLE CLEARED AT THE NEXT CONTROL EDGE
+  // The scheduler's start condition must see a clear of ENABLE in the commit's own
+  // cycle, so that no block starts at the edge where ENABLE falls. A commit is known
+  // one cycle ahead, so the clear is registered then. Taken from the commit and the
+  // write registers directly, it would miss the core edge in mid control cycle.
+  logic enable_clearing;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      enable_clearing <= 1'b0;
+    end else begin
+      enable_clearing <= aw_full && w_full && !commit && !b_valid && write_ctrl && write_strobe[0]
+                         && !write_data[0];
+    end
+  end
+
+  assign cfg_start_enable = cfg_enable && !enable_clearing && !rst;
+
   logic       frame_irq_enable;
   logic       error_irq_enable;
   logic [7:0] coh_table [16];
--- a/rtl/vqe_metal_revision.sv
+++ b/rtl/vqe_metal_revision.sv
@@ -6,7 +6,11 @@
   // Software cannot tell a metal revision apart otherwise, and a metal-only change
   // has no field to set. Each bit keeps its own tie cell and net, so that such a
   // change can move the net to a spare tie-high output.
-  for (genvar b = 0; b < 8; b++) begin : g_bit
+  TIEHIx1_ASAP7_75t_L u_tie_high (
+    .H (revision[0])
+  );
+
+  for (genvar b = 1; b < 8; b++) begin : g_bit
     TIELOx1_ASAP7_75t_L u_tie (
       .L (revision[b])
     );
--- a/rtl/vqe_scheduler.sv
+++ b/rtl/vqe_scheduler.sv
@@ -7,6 +7,7 @@
 
   // control registers
   input  logic       cfg_enable,
+  input  logic       cfg_start_enable,
   input  logic       cfg_start,
   input  logic [7:0] cfg_width_m1,
   input  logic [7:0] cfg_height_m1,
@@ -201,7 +202,7 @@
   // buffer. A beat taken in the boundary cycle itself waits for the next one.
   assign need_bubble = cur_held && !bb_write;
 
-  assign start_block = (mode == IDLE) && flags_fresh && started && cfg_enable
+  assign start_block = (mode == IDLE) && flags_fresh && started && cfg_start_enable
                        && rows_ready && source_ready && credits_ready;
 
   always_comb begin
