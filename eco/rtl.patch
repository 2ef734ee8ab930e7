diff --git a/rtl/bullhead_rte.sv b/rtl/bullhead_rte.sv
index 3f7158c..9f96989 100644
--- a/rtl/bullhead_rte.sv
+++ b/rtl/bullhead_rte.sv
@@ -79,6 +79,7 @@ module bullhead_rte (
 
   // clocks and reset
   logic reset_active;
+  logic core_rst_n;
   logic axi_phase_q;
   logic axi_clk;
 
@@ -217,11 +218,39 @@ module bullhead_rte (
   // control
   logic control_enable;
 
+  // stream handshakes ahead of the reset gate
+  logic desc_ready_unit;
+  logic res_ready_unit;
+  logic dq_ready_unit;
+  logic coef_valid_unit;
+  logic rec_valid_unit;
+  logic cost_valid_unit;
+
+  // descriptor held against a tag that waits for its cost record
+  logic                  hold_valid;
+  logic [1:0]            hold_slot;
+  logic                  take_valid;
+  logic [1:0]            take_slot;
+  logic [SLOTS-1:0]      held_slot_busy;
+  logic [SLOTS-1:0]      slot_cost_closed;
+
   // reset and the axi4-lite clock
   always_ff @(posedge clk) begin
     reset_active <= !rst_n;
   end
 
+  // The core is reset one edge after rst_n is sampled low, from reset_active,
+  // and the stream handshakes are held low while it is asserted, so that no
+  // beat is taken or given at an edge at which the logic behind the port is
+  // in reset.
+  assign core_rst_n = !reset_active;
+  assign desc_ready = desc_ready_unit && core_rst_n;
+  assign res_ready = res_ready_unit && core_rst_n;
+  assign dq_ready = dq_ready_unit && core_rst_n;
+  assign coef_valid = coef_valid_unit && core_rst_n;
+  assign rec_valid = rec_valid_unit && core_rst_n;
+  assign cost_valid = cost_valid_unit && core_rst_n;
+
   // The phase register has no reset, so axi_clk keeps running through both
   // resets.
   always_ff @(posedge clk) begin
@@ -238,12 +267,18 @@ module bullhead_rte (
   // descriptors
   rte_desc_in u_desc_in (
     .clk                    (clk),
-    .rst_n                  (rst_n),
+    .rst_n                  (core_rst_n),
     .control_enable         (control_enable),
     .desc_valid             (desc_valid),
-    .desc_ready             (desc_ready),
+    .desc_ready             (desc_ready_unit),
     .desc_data              (desc_data),
     .slot_busy              (slot_busy),
+    .slot_cost_closed       (slot_cost_closed),
+    .hold_valid             (hold_valid),
+    .hold_slot              (hold_slot),
+    .take_valid             (take_valid),
+    .take_slot              (take_slot),
+    .held_slot_busy         (held_slot_busy),
     .intake_count           (intake_count),
     .intake_pop             (intake_pop),
     .intake_hold            (intake_hold),
@@ -264,7 +299,7 @@ module bullhead_rte (
 
   rte_scoreboard u_scoreboard (
     .clk                 (clk),
-    .rst_n               (rst_n),
+    .rst_n               (core_rst_n),
     .allocate_valid      (allocate_valid),
     .allocate_slot       (allocate_slot),
     .allocate_supported  (allocate_supported),
@@ -274,7 +309,12 @@ module bullhead_rte (
     .issue_valid         (issue_valid),
     .issue_slot          (issue_slot),
     .cost_closed_set     (cost_closed_set),
+    .hold_valid          (hold_valid),
+    .hold_slot           (hold_slot),
+    .take_valid          (take_valid),
+    .take_slot           (take_slot),
     .slot_busy           (slot_busy),
+    .slot_cost_closed    (slot_cost_closed),
     .slot_supported      (slot_supported),
     .slot_issuable       (slot_issuable),
     .slot_next_region    (slot_next_region),
@@ -284,9 +324,9 @@ module bullhead_rte (
   // residual
   rte_residual_in u_residual_in (
     .clk                 (clk),
-    .rst_n               (rst_n),
+    .rst_n               (core_rst_n),
     .res_valid           (res_valid),
-    .res_ready           (res_ready),
+    .res_ready           (res_ready_unit),
     .res_data            (res_data),
     .res_tag             (res_tag),
     .res_region          (res_region),
@@ -315,7 +355,7 @@ module bullhead_rte (
 
   rte_residual_banks u_residual_banks (
     .clk                     (clk),
-    .rst_n                   (rst_n),
+    .rst_n                   (core_rst_n),
     .reset_active            (reset_active),
     .scan_en                 (scan_en),
     .write_valid             (write_valid),
@@ -343,7 +383,7 @@ module bullhead_rte (
   // scheduling
   rte_scheduler u_scheduler (
     .clk                             (clk),
-    .rst_n                           (rst_n),
+    .rst_n                           (core_rst_n),
     .slot_issuable                   (slot_issuable),
     .slot_next_region                (slot_next_region),
     .slot_older                      (slot_older),
@@ -402,7 +442,7 @@ module bullhead_rte (
     .OUTPUT_CREDITS (OUTPUT_CREDITS)
   ) u_fwd_lane (
     .clk                     (clk),
-    .rst_n                   (rst_n),
+    .rst_n                   (core_rst_n),
     .reset_active            (reset_active),
     .scan_en                 (scan_en),
     .command_valid           (forward_command_valid),
@@ -438,7 +478,7 @@ module bullhead_rte (
     .OUTPUT_CREDITS (OUTPUT_CREDITS)
   ) u_inv_lane (
     .clk                     (clk),
-    .rst_n                   (rst_n),
+    .rst_n                   (core_rst_n),
     .reset_active            (reset_active),
     .scan_en                 (scan_en),
     .command_valid           (inverse_command_valid),
@@ -471,7 +511,7 @@ module bullhead_rte (
 
   rte_coef_table u_coef_table (
     .clk                  (clk),
-    .rst_n                (rst_n),
+    .rst_n                (core_rst_n),
     .reset_active         (reset_active),
     .scan_en              (scan_en),
     .forward_valid        (forward_table_valid),
@@ -495,14 +535,14 @@ module bullhead_rte (
     .CREDITS (OUTPUT_CREDITS)
   ) u_coef_out (
     .clk           (clk),
-    .rst_n         (rst_n),
+    .rst_n         (core_rst_n),
     .result_valid  (forward_result_valid),
     .result_data   (forward_result_data),
     .result_tag    (forward_result_tag),
     .result_region (forward_result_region),
     .result_last   (forward_result_last),
     .result_credit (forward_result_credit),
-    .coef_valid    (coef_valid),
+    .coef_valid    (coef_valid_unit),
     .coef_ready    (coef_ready),
     .coef_data     (coef_data),
     .coef_tag      (coef_tag),
@@ -512,9 +552,9 @@ module bullhead_rte (
 
   rte_dq_in u_dq_in (
     .clk              (clk),
-    .rst_n            (rst_n),
+    .rst_n            (core_rst_n),
     .dq_valid         (dq_valid),
-    .dq_ready         (dq_ready),
+    .dq_ready         (dq_ready_unit),
     .dq_data          (dq_data),
     .dq_rate          (dq_rate),
     .dq_tag           (dq_tag),
@@ -538,14 +578,14 @@ module bullhead_rte (
     .CREDITS (OUTPUT_CREDITS)
   ) u_recon_out (
     .clk           (clk),
-    .rst_n         (rst_n),
+    .rst_n         (core_rst_n),
     .result_valid  (inverse_result_valid),
     .result_data   (inverse_result_data),
     .result_tag    (inverse_result_tag),
     .result_region (inverse_result_region),
     .result_last   (inverse_result_last),
     .result_credit (inverse_result_credit),
-    .rec_valid     (rec_valid),
+    .rec_valid     (rec_valid_unit),
     .rec_ready     (rec_ready),
     .rec_data      (rec_data),
     .rec_tag       (rec_tag),
@@ -558,7 +598,7 @@ module bullhead_rte (
 
   rte_distortion u_distortion (
     .clk                (clk),
-    .rst_n              (rst_n),
+    .rst_n              (core_rst_n),
     .reset_active       (reset_active),
     .scan_en            (scan_en),
     .head_valid         (distortion_head_valid),
@@ -583,7 +623,7 @@ module bullhead_rte (
     .allocate_valid     (allocate_valid),
     .allocate_slot      (allocate_slot),
     .allocate_supported (allocate_supported),
-    .cost_valid         (cost_valid),
+    .cost_valid         (cost_valid_unit),
     .cost_ready         (cost_ready),
     .cost_data          (cost_data),
     .cost_closed_set    (cost_closed_set),
@@ -594,7 +634,7 @@ module bullhead_rte (
   // control and status
   rte_axi_regs u_axi_regs (
     .clk             (clk),
-    .rst_n           (rst_n),
+    .rst_n           (core_rst_n),
     .reset_active    (reset_active),
     .axi_clk         (axi_clk),
     .axi_phase_q     (axi_phase_q),
@@ -620,7 +660,7 @@ module bullhead_rte (
     .rejected        (allocate_valid && !allocate_supported),
     .record_accepted (record_accepted),
     .cu_accepted     (cu_accepted),
-    .slot_busy       (slot_busy),
+    .slot_busy       (slot_busy | held_slot_busy),
     .forward_busy    (forward_busy),
     .inverse_busy    (inverse_busy),
     .control_enable  (control_enable)
diff --git a/rtl/rte_desc_in.sv b/rtl/rte_desc_in.sv
index 2bfa7e7..e87f7de 100644
--- a/rtl/rte_desc_in.sv
+++ b/rtl/rte_desc_in.sv
@@ -10,6 +10,12 @@ module rte_desc_in
   input  logic [63:0]                        desc_data,
 
   input  logic [SLOTS-1:0]                   slot_busy,
+  input  logic [SLOTS-1:0]                   slot_cost_closed,
+  output logic                               hold_valid,
+  output logic [1:0]                         hold_slot,
+  output logic                               take_valid,
+  output logic [1:0]                         take_slot,
+  output logic [SLOTS-1:0]                   held_slot_busy,
   input  logic [1:0]                         intake_count,
   input  logic                               intake_pop,
   output logic                               intake_hold,
@@ -37,6 +43,9 @@ module rte_desc_in
   logic [HELD_BITS-1:0]   held;
   logic [1:0]             residual_wait;
   logic                   consume;
+  logic [1:0]             offered_tag;
+  logic                   offered_cost_open;
+  logic                   held_cost_open;
 
   logic [1:0]             tag;
   logic                   standard;
@@ -97,6 +106,29 @@ module rte_desc_in
     end
   end
 
+  // The tag is judged as it stands when the descriptor is taken. A tag that
+  // still waits for its last cost record then keeps its slot busy from that
+  // edge until the descriptor is processed and dropped.
+  assign offered_tag = desc_data[DESC_TAG_LSB +: 2];
+  assign offered_cost_open = slot_busy[offered_tag] && !slot_cost_closed[offered_tag];
+
+  always_ff @(posedge clk) begin
+    if (taken) begin
+      held_cost_open <= offered_cost_open;
+    end
+  end
+
+  assign take_valid = taken && offered_cost_open;
+  assign take_slot = offered_tag;
+  assign hold_valid = held_valid && held_cost_open;
+  assign hold_slot = tag;
+
+  // status shows the tag of a held descriptor as busy
+  always_comb begin
+    held_slot_busy = '0;
+    held_slot_busy[tag] = held_valid;
+  end
+
   // fields
   assign tag = held[DESC_TAG_LSB +: 2];
   assign standard = held[DESC_STD_BIT];
diff --git a/rtl/rte_scoreboard.sv b/rtl/rte_scoreboard.sv
index 3509b51..cf4fcb4 100644
--- a/rtl/rte_scoreboard.sv
+++ b/rtl/rte_scoreboard.sv
@@ -14,8 +14,13 @@ module rte_scoreboard
   input  logic                            issue_valid,
   input  logic [1:0]                      issue_slot,
   input  logic [SLOTS-1:0]                cost_closed_set,
+  input  logic                            hold_valid,
+  input  logic [1:0]                      hold_slot,
+  input  logic                            take_valid,
+  input  logic [1:0]                      take_slot,
 
   output logic [SLOTS-1:0]                slot_busy,
+  output logic [SLOTS-1:0]                slot_cost_closed,
   output logic [SLOTS-1:0]                slot_supported,
   output logic [SLOTS-1:0]                slot_issuable,
   output logic [SLOTS-1:0][1:0]           slot_next_region,
@@ -31,10 +36,12 @@ module rte_scoreboard
     logic allocate_here;
     logic residual_done;
     logic cost_done;
+    logic hold_here;
 
     assign allocate_here = allocate_valid && (allocate_slot == 2'(slot));
     assign residual_done = residual_closed[slot] || residual_closed_set[slot];
     assign cost_done = cost_closed[slot] || cost_closed_set[slot];
+    assign hold_here = (hold_valid && (hold_slot == 2'(slot))) || (take_valid && (take_slot == 2'(slot)));
 
     // slot state
     always_ff @(posedge clk) begin
@@ -59,7 +66,7 @@ module rte_scoreboard
         if (issue_valid && issue_slot == 2'(slot)) begin
           next_issue[slot] <= next_issue[slot] + 3'd1;
         end
-        if (residual_done && cost_done) begin
+        if (residual_done && cost_done && !hold_here) begin
           slot_busy[slot] <= 1'b0;
         end
       end
@@ -73,6 +80,8 @@ module rte_scoreboard
                               && filled[slot][next_issue[slot][1:0]];
   end
 
+  assign slot_cost_closed = cost_closed;
+
   // A new CU is younger than every CU in the block. Entries of free slots
   // are never read, so the matrix needs no reset.
   always_ff @(posedge clk) begin
