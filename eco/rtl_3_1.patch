--- a/rtl/bullhead_rte.sv
+++ b/rtl/bullhead_rte.sv
@@ -216,7 +216,7 @@
   logic         cu_accepted;
 
   // control
-  logic control_enable;
+  logic intake_enable;
 
   // stream handshakes ahead of the reset gate
   logic desc_ready_unit;
@@ -268,7 +268,7 @@
   rte_desc_in u_desc_in (
     .clk                    (clk),
     .rst_n                  (core_rst_n),
-    .control_enable         (control_enable),
+    .control_enable         (intake_enable),
     .desc_valid             (desc_valid),
     .desc_ready             (desc_ready_unit),
     .desc_data              (desc_data),
@@ -663,7 +663,7 @@
     .slot_busy       (slot_busy | held_slot_busy),
     .forward_busy    (forward_busy),
     .inverse_busy    (inverse_busy),
-    .control_enable  (control_enable)
+    .intake_enable   (intake_enable)
   );
 
   // scan chains are stitched in layout
--- a/rtl/rte_axi_regs.sv
+++ b/rtl/rte_axi_regs.sv
@@ -36,10 +36,10 @@
   input  logic              forward_busy,
   input  logic              inverse_busy,
 
-  output logic              control_enable
+  output logic              intake_enable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5254_4502;
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
   localparam logic [5:0] ADDRESS_STATUS = 6'h02;
@@ -64,6 +64,9 @@
   logic        read_mapped;
   logic [31:0] read_value;
 
+  logic        control_enable;
+  logic        control_halt;
+
   logic [3:0]  error;
   logic [31:0] cu_count;
   logic [31:0] region_count;
@@ -82,12 +85,14 @@
       write_ready <= 1'b0;
       s_axi_bvalid <= 1'b0;
       control_enable <= 1'b1;
+      control_halt <= 1'b0;
       error_clear <= 4'd0;
     end else begin
       write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && (!s_axi_bvalid || s_axi_bready);
       s_axi_bvalid <= write_accept || (s_axi_bvalid && !s_axi_bready);
       if (write_accept && write_word == ADDRESS_CONTROL && write_strobe) begin
         control_enable <= write_value[0];
+        control_halt <= write_value[1];
       end
       error_clear <= (write_accept && write_word == ADDRESS_ERROR && write_strobe) ? write_value : 4'd0;
     end
@@ -135,7 +140,7 @@
   always_comb begin
     case (read_word)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONTROL: read_value = {31'd0, control_enable};
+      ADDRESS_CONTROL: read_value = {30'd0, control_halt, control_enable};
       ADDRESS_STATUS: read_value = status;
       ADDRESS_ERROR: read_value = {28'd0, error};
       ADDRESS_CU_COUNT: read_value = cu_count;
@@ -145,6 +150,9 @@
     endcase
   end
 
+  // descriptor intake, halted on an error when asked to
+  assign intake_enable = control_enable && !(control_halt && (error != 4'd0));
+
   // core domain: status, errors and counts
   assign status = {reset_active, 25'd0, inverse_busy, forward_busy, slot_busy};
 
