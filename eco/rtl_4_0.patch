--- a/rtl/rte_lane.sv
+++ b/rtl/rte_lane.sv
@@ -204,8 +204,10 @@
   assign write_data = scaled[64*write_word +: 64];
 
   for (genvar buffer = 0; buffer < 2; buffer++) begin : g_transpose
+    // each port clocked only when accessed (power breakdown of release 3.1, macros)
     rte_sram_2p_128x64 u_transpose (
       .clk           (gated_clk),
+      .test_enable   (scan_en),
       .read_enable   (read_enable[buffer]),
       .read_address  (read_address),
       .read_data     (transpose_data[buffer]),
--- a/rtl/rte_residual_banks.sv
+++ b/rtl/rte_residual_banks.sv
@@ -160,13 +160,15 @@
       end
     end
 
+    // banks are clocked only when accessed (power breakdown of release 3.1, macros)
     rte_sram_sp_256x64 u_residual_bank (
-      .clk        (bank_clk),
-      .enable     (forward_hit || distortion_hit || write_hit),
-      .write      (write_hit),
-      .address    (address),
-      .write_data (write_data),
-      .read_data  (read_data[bank])
+      .clk         (bank_clk),
+      .test_enable (scan_en),
+      .enable      (forward_hit || distortion_hit || write_hit),
+      .write       (write_hit),
+      .address     (address),
+      .write_data  (write_data),
+      .read_data   (read_data[bank])
     );
   end
 
--- a/rtl/rte_sram_2p_128x64.sv
+++ b/rtl/rte_sram_2p_128x64.sv
@@ -1,5 +1,6 @@
 module rte_sram_2p_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -8,12 +9,33 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // each port's clock runs only in cycles with an access on that port,
+  // because its Liberty power is charged at every edge; a port whose enable
+  // is low changes nothing at that edge (power breakdown of release 3.1,
+  // macros)
+  rte_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  rte_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/rte_sram_sp_256x64.sv
+++ b/rtl/rte_sram_sp_256x64.sv
@@ -1,5 +1,6 @@
 module rte_sram_sp_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -7,8 +8,21 @@
   output logic [63:0] read_data
 );
 
+  logic macro_clk;
+
+  // the macro's clock runs only in cycles with an access, because its
+  // Liberty power is charged at every edge; with enable low the macro keeps
+  // its contents and read data, so the edges that stop change nothing
+  // (power breakdown of release 3.1, macros)
+  rte_clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
