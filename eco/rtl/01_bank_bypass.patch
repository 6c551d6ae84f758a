# ---------------------------------------------------------------------------
# 01_bank_bypass.patch : test bypass of the register-file banks
# ---------------------------------------------------------------------------
# Reason: the scan capture simulation of release 1.1 (run record 4.19) unloads
# unknown bits from sample_data and carry_q of every input buffer, because the
# macros' read data are unknown to pattern generation in the test modes.
# With test_mode at 1 each bank's read data come from its write data pins.

--- a/rtl/lib/buffer_ram.sv
+++ b/rtl/lib/buffer_ram.sv
@@ -4,6 +4,7 @@
 
 module buffer_ram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -12,6 +13,8 @@
   output logic [63:0] read_data
 );
 
+  logic [63:0] macro_data;
+
   // Whole words only, so every mask bit is tied high
   fakeregfile_128x64 u_macro (
     .wclk      (clk),
@@ -22,7 +25,12 @@
     .rclk      (clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
-    .rdata_out (read_data)
+    .rdata_out (macro_data)
   );
 
+  // Test bypass
+  // Pattern generation cannot know the macro's contents, so in the test modes
+  // the read data come from the write data pins.
+  assign read_data = test_mode ? write_data : macro_data;
+
 endmodule
--- a/rtl/top/input_buffer.sv
+++ b/rtl/top/input_buffer.sv
@@ -5,6 +5,7 @@
 module input_buffer (
   input  logic        clk_d2,
   input  logic        reset_d2,
+  input  logic        test_mode,
   input  logic [1:0]  write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -46,6 +47,7 @@
   // Banks
   buffer_ram u_bank_0 (
     .clk           (clk_d2),
+    .test_mode     (test_mode),
     .write_enable  (write_enable[0]),
     .write_address (write_address),
     .write_data    (write_data),
@@ -56,6 +58,7 @@
 
   buffer_ram u_bank_1 (
     .clk           (clk_d2),
+    .test_mode     (test_mode),
     .write_enable  (write_enable[1]),
     .write_address (write_address),
     .write_data    (write_data),
--- a/rtl/top/ceanothus_det.sv
+++ b/rtl/top/ceanothus_det.sv
@@ -291,6 +291,7 @@
   input_buffer u_input_buffer_0 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[63:0]),
@@ -312,6 +313,7 @@
   input_buffer u_input_buffer_1 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[127:64]),
@@ -333,6 +335,7 @@
   input_buffer u_input_buffer_2 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[191:128]),
@@ -354,6 +357,7 @@
   input_buffer u_input_buffer_3 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[255:192]),
@@ -375,6 +379,7 @@
   input_buffer u_input_buffer_4 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[319:256]),
@@ -396,6 +401,7 @@
   input_buffer u_input_buffer_5 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[383:320]),
@@ -417,6 +423,7 @@
   input_buffer u_input_buffer_6 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[447:384]),
@@ -438,6 +445,7 @@
   input_buffer u_input_buffer_7 (
     .clk_d2        (clk_d2),
     .reset_d2      (reset_d2),
+    .test_mode     (test_mode),
     .write_enable  (buffer_write_enable),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data[511:448]),
