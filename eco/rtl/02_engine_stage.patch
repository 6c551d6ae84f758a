# ---------------------------------------------------------------------------
# 02_engine_stage.patch : one engine-stage register for each engine
# ---------------------------------------------------------------------------
# Reason: design review DR-46. Synthesis merged the eight copies of
# engine_ch_reset and engine_divider_hold into one register each, because the
# keep attribute sat on one procedural block for all eight bits.

--- a/rtl/top/clock_reset.sv
+++ b/rtl/top/clock_reset.sv
@@ -100,12 +100,15 @@
   end
 
   // Engine stage, registered again at each engine's pin
-  // The copies are kept, since synthesis would otherwise merge them into one
-  // register that drives all eight engines across the die.
-  (* keep *)
-  always_ff @(posedge clk_ch) begin
-    engine_divider_hold <= {8{hold_stage1}};
-    engine_ch_reset <= {8{reset_stage1}};
+  // Each copy is a register of its own with the keep attribute, since
+  // synthesis merges the bits of one register that share a D input, and the
+  // merged register would drive all eight engines across the die.
+  for (genvar engine = 0; engine < 8; engine++) begin : g_engine_stage
+    (* keep *)
+    always_ff @(posedge clk_ch) begin
+      engine_divider_hold[engine] <= hold_stage1;
+      engine_ch_reset[engine] <= reset_stage1;
+    end
   end
 
   // Top copies, one stage deeper to match the engine's pin register
