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
