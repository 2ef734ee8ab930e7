--- a/rtl/bullhead_rte.sv
+++ b/rtl/bullhead_rte.sv
@@ -150,12 +150,16 @@
   logic [1:0]  inverse_command_type_horizontal;
   logic [1:0]  inverse_command_type_vertical;
   logic        dq_head_valid;
-  logic [1:0]  dq_head_tag;
-  logic [1:0]  dq_head_region;
   logic [2:0]  dq_head_log2_width;
   logic [2:0]  dq_head_log2_height;
   logic        dq_region_done;
   logic [15:0] dq_region_rate;
+  logic        dq_expected_valid;
+  logic [1:0]  dq_expected_tag;
+  logic [1:0]  dq_expected_region;
+  logic [2:0]  dq_expected_log2_width;
+  logic [2:0]  dq_expected_log2_height;
+  logic        dq_expected_done;
   logic        dq_error;
   logic        distortion_head_valid;
   logic [1:0]  distortion_head_tag;
@@ -420,12 +424,16 @@
     .inverse_command_type_horizontal (inverse_command_type_horizontal),
     .inverse_command_type_vertical   (inverse_command_type_vertical),
     .dq_head_valid                   (dq_head_valid),
-    .dq_head_tag                     (dq_head_tag),
-    .dq_head_region                  (dq_head_region),
     .dq_head_log2_width              (dq_head_log2_width),
     .dq_head_log2_height             (dq_head_log2_height),
     .dq_region_done                  (dq_region_done),
     .dq_region_rate                  (dq_region_rate),
+    .dq_expected_valid               (dq_expected_valid),
+    .dq_expected_tag                 (dq_expected_tag),
+    .dq_expected_region              (dq_expected_region),
+    .dq_expected_log2_width          (dq_expected_log2_width),
+    .dq_expected_log2_height         (dq_expected_log2_height),
+    .dq_expected_done                (dq_expected_done),
     .distortion_head_valid           (distortion_head_valid),
     .distortion_head_tag             (distortion_head_tag),
     .distortion_head_region          (distortion_head_region),
@@ -551,26 +559,30 @@
   );
 
   rte_dq_in u_dq_in (
-    .clk              (clk),
-    .rst_n            (core_rst_n),
-    .dq_valid         (dq_valid),
-    .dq_ready         (dq_ready_unit),
-    .dq_data          (dq_data),
-    .dq_rate          (dq_rate),
-    .dq_tag           (dq_tag),
-    .dq_region        (dq_region),
-    .dq_last          (dq_last),
-    .input_valid      (inverse_input_valid),
-    .input_ready      (inverse_input_ready),
-    .input_data       (inverse_input_data),
-    .head_valid       (dq_head_valid),
-    .head_tag         (dq_head_tag),
-    .head_region      (dq_head_region),
-    .head_log2_width  (dq_head_log2_width),
-    .head_log2_height (dq_head_log2_height),
-    .region_done      (dq_region_done),
-    .region_rate      (dq_region_rate),
-    .dq_error         (dq_error)
+    .clk                  (clk),
+    .rst_n                (core_rst_n),
+    .dq_valid             (dq_valid),
+    .dq_ready             (dq_ready_unit),
+    .dq_data              (dq_data),
+    .dq_rate              (dq_rate),
+    .dq_tag               (dq_tag),
+    .dq_region            (dq_region),
+    .dq_last              (dq_last),
+    .input_valid          (inverse_input_valid),
+    .input_ready          (inverse_input_ready),
+    .input_data           (inverse_input_data),
+    .head_valid           (dq_head_valid),
+    .head_log2_width      (dq_head_log2_width),
+    .head_log2_height     (dq_head_log2_height),
+    .region_done          (dq_region_done),
+    .region_rate          (dq_region_rate),
+    .expected_valid       (dq_expected_valid),
+    .expected_tag         (dq_expected_tag),
+    .expected_region      (dq_expected_region),
+    .expected_log2_width  (dq_expected_log2_width),
+    .expected_log2_height (dq_expected_log2_height),
+    .expected_done        (dq_expected_done),
+    .dq_error             (dq_error)
   );
 
   // reconstruction and cost
--- a/rtl/rte_desc_in.sv
+++ b/rtl/rte_desc_in.sv
@@ -46,6 +46,7 @@
   logic [1:0]             offered_tag;
   logic                   offered_cost_open;
   logic                   held_cost_open;
+  logic [5:0]             held_age;
 
   logic [1:0]             tag;
   logic                   standard;
@@ -106,6 +107,17 @@
     end
   end
 
+  // edges since the held descriptor was taken, for the bound check alone
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_age <= 6'd0;
+    end else if (taken) begin
+      held_age <= 6'd0;
+    end else if (held_valid) begin
+      held_age <= held_age + 6'd1;
+    end
+  end
+
   // The tag is judged as it stands when the descriptor is taken. A tag that
   // still waits for its last cost record then keeps its slot busy from that
   // edge until the descriptor is processed and dropped.
@@ -283,4 +295,7 @@
     end
   end
 
+  descriptor_limit: assert property (@(posedge clk) disable iff (!rst_n)
+    !(held_valid && !consume && held_age >= 6'(INTAKE_BOUND - 1)));
+
 endmodule
--- a/rtl/rte_dq_in.sv
+++ b/rtl/rte_dq_in.sv
@@ -15,29 +15,41 @@
   input  logic         input_ready,
   output logic [255:0] input_data,
 
-  // region expected next
+  // region expected next by the lane
   input  logic         head_valid,
-  input  logic [1:0]   head_tag,
-  input  logic [1:0]   head_region,
   input  logic [2:0]   head_log2_width,
   input  logic [2:0]   head_log2_height,
   output logic         region_done,
   output logic [15:0]  region_rate,
+
+  // region expected next at the port
+  input  logic         expected_valid,
+  input  logic [1:0]   expected_tag,
+  input  logic [1:0]   expected_region,
+  input  logic [2:0]   expected_log2_width,
+  input  logic [2:0]   expected_log2_height,
+  output logic         expected_done,
   output logic         dq_error
 );
 
-  localparam int BEAT_BITS = 256 + 16 + 2 + 2 + 1;
+  localparam int BEAT_BITS = 256 + 16;
 
   logic [BEAT_BITS-1:0] beat;
   logic [15:0]          beat_rate;
-  logic [1:0]           beat_tag;
-  logic [1:0]           beat_region;
-  logic                 beat_last;
+  logic                 taken;
   logic                 handoff;
   logic [5:0]           beat_count;
   logic [5:0]           final_beat;
   logic                 region_end;
 
+  logic                 port_taken;
+  logic [1:0]           port_tag;
+  logic [1:0]           port_region;
+  logic                 port_last;
+  logic [5:0]           port_count;
+  logic [5:0]           port_final_beat;
+  logic                 port_end;
+
   // The head register feeds the lane directly, which is the one register
   // that the 4x4 latency allows ahead of the lane.
   rte_fifo #(
@@ -46,8 +58,8 @@
   ) u_intake (
     .clk        (clk),
     .rst_n      (rst_n),
-    .push       (dq_valid && dq_ready),
-    .push_data  ({dq_last, dq_region, dq_tag, dq_rate, dq_data}),
+    .push       (taken),
+    .push_data  ({dq_rate, dq_data}),
     .pop        (handoff),
     .head_valid (input_valid),
     .head_data  (beat),
@@ -55,10 +67,11 @@
     .count      ()
   );
 
-  assign {beat_last, beat_region, beat_tag, beat_rate, input_data} = beat;
+  assign taken = dq_valid && dq_ready;
+  assign {beat_rate, input_data} = beat;
   assign handoff = input_valid && input_ready;
 
-  // beat count of the expected region
+  // beat count of the region at the lane
   assign final_beat = 6'((7'd1 << (4'(head_log2_width) + 4'(head_log2_height) - 4'd4)) - 7'd1);
   assign region_end = (beat_count == final_beat);
 
@@ -72,9 +85,42 @@
 
   assign region_done = handoff && head_valid && region_end;
   assign region_rate = beat_rate;
-  assign dq_error = handoff && (!head_valid
-                             || beat_tag != head_tag
-                             || beat_region != head_region
-                             || beat_last != region_end);
+
+  // port sideband, registered ahead of the check
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port_taken <= 1'b0;
+    end else begin
+      port_taken <= taken;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (taken) begin
+      port_tag <= dq_tag;
+      port_region <= dq_region;
+      port_last <= dq_last;
+    end
+  end
+
+  // Each beat is judged in port order, one cycle after it is taken, against
+  // its own count of the region expected at the port, whatever the backlog
+  // of the lane.
+  assign port_final_beat = 6'((7'd1 << (4'(expected_log2_width) + 4'(expected_log2_height) - 4'd4)) - 7'd1);
+  assign port_end = (port_count == port_final_beat);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port_count <= 6'd0;
+    end else if (port_taken && expected_valid) begin
+      port_count <= port_end ? 6'd0 : port_count + 6'd1;
+    end
+  end
+
+  assign expected_done = port_taken && expected_valid && port_end;
+  assign dq_error = port_taken && (!expected_valid
+                                || port_tag != expected_tag
+                                || port_region != expected_region
+                                || port_last != port_end);
 
 endmodule
--- a/rtl/rte_pkg.sv
+++ b/rtl/rte_pkg.sv
@@ -51,4 +51,10 @@
   // bit depth of residual samples
   localparam int BIT_DEPTH = 10;
 
+  // A residual write that has lost its bank for WRITE_PRIORITY_WAIT cycles
+  // goes first. A residual beat then leaves the intake, and a descriptor is
+  // processed, at most INTAKE_BOUND edges after the edge that takes it.
+  localparam int WRITE_PRIORITY_WAIT = 16;
+  localparam int INTAKE_BOUND = 2 * WRITE_PRIORITY_WAIT + 4;
+
 endpackage
--- a/rtl/rte_residual_banks.sv
+++ b/rtl/rte_residual_banks.sv
@@ -1,4 +1,6 @@
-module rte_residual_banks (
+module rte_residual_banks
+  import rte_pkg::*;
+(
   input  logic         clk,
   input  logic         rst_n,
   input  logic         reset_active,
@@ -54,8 +56,12 @@
   logic [2:0]  word_next;
   logic [3:0]  reserved;
   logic        issue;
+  logic        issue_blocked;
   logic        stream_pop;
 
+  logic [4:0]  write_wait;
+  logic        write_urgent;
+
   logic        forward_valid;
   logic [1:0]  forward_bank;
   logic [7:0]  forward_address;
@@ -94,8 +100,10 @@
   assign sample_row = {y_quad, 2'b00} + row;
 
   // Reads are issued while fewer than two beats are buffered or in flight,
-  // so that the stream stays two beats ahead of the lane.
-  assign issue = stream_active && (reserved < 4'd8);
+  // so that the stream stays two beats ahead of the lane. A read of the bank
+  // of an urgent write waits until the write is done.
+  assign issue_blocked = write_urgent && ({slot[1], sample_row[0]} == write_bank);
+  assign issue = stream_active && (reserved < 4'd8) && !issue_blocked;
   assign stream_pop = stream_valid && stream_ready;
 
   assign command_taken = stream_command_valid && stream_command_ready;
@@ -134,10 +142,26 @@
 
   // arbitration: forward read, distortion read, residual write
   assign distortion_read_grant = distortion_read_valid
-                              && !(forward_valid && forward_bank == distortion_read_bank);
+                              && !(forward_valid && forward_bank == distortion_read_bank)
+                              && !(write_urgent && write_bank == distortion_read_bank);
   assign write_grant = write_valid
                     && !(forward_valid && forward_bank == write_bank)
-                    && !(distortion_read_valid && distortion_read_bank == write_bank);
+                    && !(distortion_read_valid && distortion_read_bank == write_bank && !write_urgent);
+
+  // Once a write has lost WRITE_PRIORITY_WAIT cycles it goes ahead of the
+  // distortion reads at once and of the forward reads from the next cycle,
+  // because a forward read already issued can't be withdrawn.
+  assign write_urgent = write_valid && (write_wait >= 5'(WRITE_PRIORITY_WAIT));
+
+  always_ff @(posedge bank_clk) begin
+    if (!rst_n) begin
+      write_wait <= 5'd0;
+    end else if (write_grant) begin
+      write_wait <= 5'd0;
+    end else if (write_valid) begin
+      write_wait <= write_wait + 5'd1;
+    end
+  end
 
   // banks
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
@@ -228,5 +252,7 @@
   assign stream_data = beat_words[beat_read];
 
   reserve_limit: assert property (@(posedge bank_clk) disable iff (!rst_n) reserved <= 4'd8);
+  write_wait_limit: assert property (@(posedge bank_clk) disable iff (!rst_n)
+    !(write_valid && !write_grant && write_wait > 5'(WRITE_PRIORITY_WAIT)));
 
 endmodule
--- a/rtl/rte_residual_in.sv
+++ b/rtl/rte_residual_in.sv
@@ -70,6 +70,9 @@
   logic [REGIONS-1:0] write_fill;
   logic               write_close;
 
+  logic [5:0]         head_age;
+  logic [5:0]         spare_age;
+
   // intake register and skid entry
   rte_fifo #(
     .WIDTH (BEAT_BITS),
@@ -175,6 +178,28 @@
     end
   end
 
+  // Ages of the two intake entries in edges since they were taken, for the
+  // bound check alone.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      head_age <= 6'd0;
+      spare_age <= 6'd0;
+    end else begin
+      if (intake_pop) begin
+        head_age <= (intake_count == 2'd2) ? spare_age + 6'd1 : 6'd0;
+      end else if (intake_count != 2'd0) begin
+        head_age <= head_age + 6'd1;
+      end else begin
+        head_age <= 6'd0;
+      end
+      if (res_valid && res_ready) begin
+        spare_age <= 6'd0;
+      end else if (intake_count == 2'd2) begin
+        spare_age <= spare_age + 6'd1;
+      end
+    end
+  end
+
   // a region is filled only once its last word is in the bank
   always_comb begin
     region_filled_set = '0;
@@ -188,4 +213,7 @@
     end
   end
 
+  intake_limit: assert property (@(posedge clk) disable iff (!rst_n)
+    !(beat_valid && !intake_pop && head_age >= 6'(INTAKE_BOUND - 1)));
+
 endmodule
--- a/rtl/rte_scheduler.sv
+++ b/rtl/rte_scheduler.sv
@@ -47,15 +47,21 @@
   output logic [1:0]                         inverse_command_type_horizontal,
   output logic [1:0]                         inverse_command_type_vertical,
 
-  // region expected on the dequantized stream
+  // region of the next dequantized beat at the lane
   output logic                               dq_head_valid,
-  output logic [1:0]                         dq_head_tag,
-  output logic [1:0]                         dq_head_region,
   output logic [2:0]                         dq_head_log2_width,
   output logic [2:0]                         dq_head_log2_height,
   input  logic                               dq_region_done,
   input  logic [15:0]                        dq_region_rate,
 
+  // region of the next dequantized beat at the port
+  output logic                               dq_expected_valid,
+  output logic [1:0]                         dq_expected_tag,
+  output logic [1:0]                         dq_expected_region,
+  output logic [2:0]                         dq_expected_log2_width,
+  output logic [2:0]                         dq_expected_log2_height,
+  input  logic                               dq_expected_done,
+
   // next region of the distortion unit
   output logic                               distortion_head_valid,
   output logic [1:0]                         distortion_head_tag,
@@ -87,10 +93,12 @@
   logic [POINTER_BITS-1:0] write_pointer;
   logic [POINTER_BITS-1:0] inverse_pointer;
   logic [POINTER_BITS-1:0] dq_pointer;
+  logic [POINTER_BITS-1:0] expected_pointer;
   logic [POINTER_BITS-1:0] distortion_pointer;
   logic [INDEX_BITS-1:0]   write_index;
   logic [INDEX_BITS-1:0]   inverse_index;
   logic [INDEX_BITS-1:0]   dq_index;
+  logic [INDEX_BITS-1:0]   expected_index;
   logic [INDEX_BITS-1:0]   distortion_index;
 
   // oldest CU with its next region ready
@@ -153,6 +161,7 @@
   assign write_index = write_pointer[INDEX_BITS-1:0];
   assign inverse_index = inverse_pointer[INDEX_BITS-1:0];
   assign dq_index = dq_pointer[INDEX_BITS-1:0];
+  assign expected_index = expected_pointer[INDEX_BITS-1:0];
   assign distortion_index = distortion_pointer[INDEX_BITS-1:0];
 
   always_ff @(posedge clk) begin
@@ -160,6 +169,7 @@
       write_pointer <= '0;
       inverse_pointer <= '0;
       dq_pointer <= '0;
+      expected_pointer <= '0;
       distortion_pointer <= '0;
     end else begin
       if (issue_valid) begin
@@ -171,6 +181,9 @@
       if (dq_region_done && dq_head_valid) begin
         dq_pointer <= dq_pointer + 1'b1;
       end
+      if (dq_expected_done && dq_expected_valid) begin
+        expected_pointer <= expected_pointer + 1'b1;
+      end
       if (distortion_start) begin
         distortion_pointer <= distortion_pointer + 1'b1;
       end
@@ -203,13 +216,20 @@
   assign inverse_command_type_horizontal = queue_type_horizontal[inverse_index];
   assign inverse_command_type_vertical = queue_type_vertical[inverse_index];
 
-  // dequantized stream check
+  // dequantized beats at the lane
   assign dq_head_valid = (dq_pointer != write_pointer);
-  assign dq_head_tag = queue_tag[dq_index];
-  assign dq_head_region = queue_region[dq_index];
   assign dq_head_log2_width = queue_log2_width[dq_index];
   assign dq_head_log2_height = queue_log2_height[dq_index];
 
+  // Dequantized beats are checked as they arrive. An entry is written at the
+  // issue, before the region's first coefficient beat leaves, and the port
+  // is never behind the lane, so the entry is still held when its beats come.
+  assign dq_expected_valid = (expected_pointer != write_pointer);
+  assign dq_expected_tag = queue_tag[expected_index];
+  assign dq_expected_region = queue_region[expected_index];
+  assign dq_expected_log2_width = queue_log2_width[expected_index];
+  assign dq_expected_log2_height = queue_log2_height[expected_index];
+
   // distortion, once the rate is in
   assign distortion_head_valid = (distortion_pointer != dq_pointer);
   assign distortion_head_tag = queue_tag[distortion_index];
