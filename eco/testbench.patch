Release 1.1 testbench: streaming handshakes checked low from R2 to F1+1 of every core reset, a beat held through
each reset at desc, res and dq, AXI4-Lite reset windows and first-cycle accesses, and directed cases of the descriptor tag judgement.

diff --git a/tb/bullhead_rte_tb.sv b/tb/bullhead_rte_tb.sv
index 44f88e9..66851d4 100644
--- a/tb/bullhead_rte_tb.sv
+++ b/tb/bullhead_rte_tb.sv
@@ -14,6 +14,7 @@ module bullhead_rte_tb;
   localparam int AXI_RESET_CYCLES = 6;
   localparam int BANK_FIRST_OFFSET = 4;
   localparam int BANK_OFFSETS = 10;
+  localparam int TAG_OFFSETS = 16;
 
   // the forward lane may take a region that became ready later than an older CU's only
   // within this margin, which covers residual writes that wait behind bank reads
@@ -152,6 +153,9 @@ module bullhead_rte_tb;
   int                  inject_requests;
   int                  inject_kind;
   int                  inject_done;
+  bit                  dq_hold_in_reset;
+  int                  dq_reset_phase;
+  bit                  dq_offer_held;
 
   rte_tb_quantizer u_quantizer (
     .clk             (clk),
@@ -161,6 +165,9 @@ module bullhead_rte_tb;
     .inject_requests (inject_requests),
     .inject_kind     (inject_kind),
     .inject_done     (inject_done),
+    .hold_in_reset   (dq_hold_in_reset),
+    .reset_phase     (dq_reset_phase),
+    .offer_held      (dq_offer_held),
     .coef_valid      (coef_valid),
     .coef_ready      (coef_ready),
     .coef_data       (coef_data),
@@ -318,6 +325,7 @@ module bullhead_rte_tb;
   bit          desc_hold_in_reset;
   bit          desc_paused;
   bit          res_offering;
+  bit          res_paused;
   int          res_cu;
   bit          res_interleave;
   bit          res_isp_wait;
@@ -328,6 +336,7 @@ module bullhead_rte_tb;
   int          inject_free_tag;
   bit          res_stray;
   int          hold_last_tag;
+  int          hold_tail;
 
   // output readiness
   ready_settings_t rec_settings;
@@ -342,6 +351,28 @@ module bullhead_rte_tb;
   bit     desc_release_with_reset;
   bit     reset_acted;
   longint last_reset_edge;
+  longint reset_start_edge;
+  longint reset_end_edge;
+  longint flush_edge;
+
+  // beats held through a core reset: desc, res and dq, each taken at R1 or after the reset
+  int     hold_phase;
+  bit     desc_held;
+  bit     res_held;
+  bit     dq_stale;
+  int     held_at_first_edge [3];
+  int     held_after_reset [3];
+  int     held_not_taken;
+  int     reads_after_core_reset;
+  int     first_axi_reads;
+  int     first_axi_writes;
+  bit     read_after_axi_reset;
+  bit     write_after_axi_reset;
+  longint axi_release_edge;
+
+  // descriptor tag cases
+  bit     hist_res_low [HISTORY];
+  longint status_read_edges [$];
 
   // previous edge, for the stability rules
   bit           previous_valid [6];
@@ -623,6 +654,14 @@ module bullhead_rte_tb;
     previous_data[stream] = data;
   endfunction
 
+  function automatic void note_held_after(input int stream, input string name);
+    if (edge_count < reset_end_edge + 2) begin
+      fail($sformatf("%s beat held through the core reset taken %0d edges after F1, expected 2 or more", name, edge_count - reset_end_edge));
+    end
+    held_after_reset[stream]++;
+    trace($sformatf("%s beat held through the core reset taken at F1+%0d", name, edge_count - reset_end_edge));
+  endfunction
+
   // descriptor port
   function automatic void watch_descriptor();
 
@@ -639,6 +678,10 @@ module bullhead_rte_tb;
       fail("stimulus: descriptor taken that was not offered");
       return;
     end
+    if (desc_held) begin
+      desc_held = 1'b0;
+      note_held_after(0, "desc");
+    end
     accept_descriptor(desc_data, desc_spec);
     desc_offering = 1'b0;
   endfunction
@@ -670,6 +713,10 @@ module bullhead_rte_tb;
     tag = int'(res_tag);
     if (res_free_tag) begin
       res_free_tag = 1'b0;
+      if (res_held) begin
+        res_held = 1'b0;
+        note_held_after(1, "res");
+      end
       if (slot_busy[tag]) begin
         fail("stimulus: stray residual beat met a busy tag");
       end
@@ -816,6 +863,13 @@ module bullhead_rte_tb;
       return;
     end
     last_progress_edge = edge_count;
+
+    // the block expects no region after a reset, so a beat held through it has no outcome to check
+    if (dq_offer_held) begin
+      note_held_after(2, "dq");
+      dq_stale = 1'b1;
+      return;
+    end
     if (dq_entry < 0) begin
       if (dq_order.size() == 0) begin
         fail("dequantized beat taken with no region sent to the quantizer");
@@ -1007,7 +1061,8 @@ module bullhead_rte_tb;
       idle_since = edge_count;
     end
     hist_reset[index] = !rst_n;
-    hist_settled[index] = edge_count - last_reset_edge > 4;
+    hist_settled[index] = rst_n || reset_edges != 1;
+    hist_res_low[index] = res_ready === 1'b0;
     hist_idle[index] = edge_count - idle_since > IDLE_EDGES;
     hist_slots[index] = slots;
     hist_cu_count[index] = cu_count;
@@ -1084,7 +1139,7 @@ module bullhead_rte_tb;
     if (cu_residual_count[cu] >= cu_residual_total[cu] || cu_hold_residual[cu] || edge_count < cu_wait_until[cu]) begin
       return 1'b0;
     end
-    if (cu_tag[cu] == hold_last_tag && cu_residual_count[cu] == cu_residual_total[cu] - 1) begin
+    if (cu_tag[cu] == hold_last_tag && cu_residual_count[cu] >= cu_residual_total[cu] - hold_tail) begin
       return 1'b0;
     end
     if (!res_isp_wait || !cu_isp[cu] || cu_regions[cu] == 0) begin
@@ -1110,7 +1165,7 @@ module bullhead_rte_tb;
       return;
     end
     res_valid <= 1'b0;
-    if (draw_percent(res_gap_percent)) begin
+    if (res_paused || draw_percent(res_gap_percent)) begin
       return;
     end
 
@@ -1158,9 +1213,147 @@ module bullhead_rte_tb;
     res_last <= last;
   endfunction
 
+  // a residual beat for a tag that holds no cu
+  function automatic void offer_stray(input int tag);
+    res_stray = 1'b0;
+    res_free_tag = 1'b1;
+    res_offering = 1'b1;
+    res_cu = -1;
+    inject_free_tag = tag;
+    res_valid <= 1'b1;
+    res_data <= {mix(seed, int'(edge_count), 5), mix(seed, int'(edge_count), 6)};
+    res_tag <= 2'(tag);
+    res_region <= 2'd0;
+    res_last <= 1'b1;
+  endfunction
+
+  // offers at the edge before R1: phase 1 puts a beat on offer at R1, phase 2 none
+  function automatic void drive_before_reset();
+    int gap_desc;
+    int gap_res;
+    int tag;
+
+    if (hold_phase == 0) begin
+      drive_descriptor();
+      drive_residual();
+      return;
+    end
+    if (hold_phase == 2) begin
+      if (!desc_offering) begin
+        desc_valid <= 1'b0;
+      end
+      if (!res_offering) begin
+        res_valid <= 1'b0;
+      end
+      return;
+    end
+    gap_desc = desc_gap_percent;
+    gap_res = res_gap_percent;
+    desc_paused = 1'b0;
+    res_paused = 1'b0;
+    desc_gap_percent = 0;
+    res_gap_percent = 0;
+    drive_descriptor();
+    drive_residual();
+    desc_gap_percent = gap_desc;
+    res_gap_percent = gap_res;
+    if (hold_phase == 1 && !res_offering) begin
+      tag = lowest_free_tag();
+      if (tag >= 0 && !(desc_offering && desc_spec.descriptor[1:0] == 2'(tag))) begin
+        offer_stray(tag);
+      end
+    end
+  endfunction
+
+  // At R1 a beat on offer is either taken, and lost with the beats in flight, or kept
+  // offered through the reset. Where none is on offer, one is offered from R2.
+  function automatic void hold_through_reset(input bit desc_taken, input bit res_taken);
+    cu_spec_t spec;
+    int tag;
+
+    if (desc_held || res_held || dq_offer_held) begin
+      held_not_taken++;
+    end
+    desc_held = 1'b0;
+    res_held = 1'b0;
+    res_stray = 1'b0;
+    if (!(res_offering && res_free_tag)) begin
+      res_free_tag = 1'b0;
+    end
+
+    if (!desc_hold_in_reset) begin
+      desc_offering = 1'b0;
+    end else if (desc_taken) begin
+      held_at_first_edge[0]++;
+    end else begin
+      if (!desc_offering && !desc_paused && pending.size() > 0 && !pending[0].fixed_tag && !pending[0].busy_tag) begin
+        spec = pending.pop_front();
+        tag = res_offering && !res_taken ? (int'(res_tag) + 1) % 4 : 0;
+        spec.descriptor[1:0] = 2'(tag);
+        desc_spec = spec;
+        desc_offering = 1'b1;
+        desc_valid <= 1'b1;
+        desc_data <= spec.descriptor;
+      end
+      desc_held = desc_offering;
+    end
+
+    if (!res_hold_in_reset) begin
+      res_offering = 1'b0;
+      res_free_tag = 1'b0;
+    end else if (res_taken) begin
+      held_at_first_edge[1]++;
+    end else begin
+      if (res_offering) begin
+        res_free_tag = 1'b1;
+        inject_free_tag = int'(res_tag);
+      end else begin
+        offer_stray(desc_held ? (int'(desc_spec.descriptor[1:0]) + 1) % 4 : 0);
+      end
+      res_held = 1'b1;
+    end
+  endfunction
+
+  function automatic void check_reset_outputs(input string when);
+    if (desc_ready !== 1'b0 || res_ready !== 1'b0 || dq_ready !== 1'b0) begin
+      fail($sformatf("a ready output is not low %s (desc %b, res %b, dq %b)", when, desc_ready, res_ready, dq_ready));
+    end
+    if (coef_valid !== 1'b0 || rec_valid !== 1'b0 || cost_valid !== 1'b0) begin
+      fail($sformatf("a valid output is not low %s (coef %b, rec %b, cost %b)", when, coef_valid, rec_valid, cost_valid));
+    end
+  endfunction
+
+  // stream rules and the model, at every edge at which the core logic runs
+  function automatic void observe_ports();
+    stream_rule(0, "desc", desc_valid, desc_ready, 256'(desc_data));
+    stream_rule(1, "res", res_valid, res_ready, 256'({res_tag, res_region, res_last, res_data}));
+    stream_rule(2, "coef", coef_valid, coef_ready, coef_data ^ 256'({coef_tag, coef_region, coef_last}));
+    stream_rule(3, "dq", dq_valid, dq_ready, dq_data ^ 256'({dq_tag, dq_region, dq_last}));
+    stream_rule(4, "rec", rec_valid, rec_ready, 256'({rec_tag, rec_region, rec_last, rec_data}));
+    stream_rule(5, "cost", cost_valid, cost_ready, 256'(cost_data));
+
+    // descriptors stop two edges after ENABLE is cleared
+    if (!control_enable && edge_count > enable_off_edge + 2 && desc_ready) begin
+      fail("desc_ready high while CONTROL.ENABLE is 0");
+    end
+
+    dq_completed = -1;
+    watch_descriptor();
+    watch_residual();
+    watch_coefficients();
+    watch_dequantized();
+    watch_reconstruction();
+    watch_cost();
+    note_contention();
+    release_slots();
+  endfunction
+
   // one core clock edge: check the ports, then drive them for the next cycle
   task automatic core_edge();
     bit releasing;
+    bit entering;
+    bit desc_taken;
+    bit res_taken;
 
     if (edge_count > edge_limit) begin
       fail($sformatf("run limit of %0d edges reached", edge_limit));
@@ -1169,10 +1362,12 @@ module bullhead_rte_tb;
 
     // core reset requests
     releasing = 1'b0;
+    entering = 1'b0;
     if (core_reset_request > 0) begin
       core_reset_left = core_reset_request;
       core_reset_request = 0;
       rst_n <= 1'b0;
+      entering = 1'b1;
     end else if (core_reset_left > 0) begin
       core_reset_left--;
       if (core_reset_left == 0) begin
@@ -1188,41 +1383,31 @@ module bullhead_rte_tb;
 
     if (!rst_n) begin
       reset_edges++;
+
+      // R1: the core still runs, and a beat taken here is lost at R2
       if (reset_edges == 1) begin
-        flush_core();
-        if (!desc_hold_in_reset) begin
-          desc_offering = 1'b0;
-        end
-        res_stray = 1'b0;
-        res_free_tag = 1'b0;
-        if (res_hold_in_reset) begin
-
-          // the beat on offer, or a new one, waits through the reset and meets a free tag
-          if (!res_offering) begin
-            res_valid <= 1'b1;
-            res_data <= {mix(seed, int'(edge_count), 5), mix(seed, int'(edge_count), 6)};
-            res_tag <= 2'd0;
-            res_region <= 2'd0;
-            res_last <= 1'b1;
-            inject_free_tag = 0;
-          end else begin
-            inject_free_tag = int'(res_tag);
+        reset_start_edge = edge_count;
+        desc_taken = desc_valid === 1'b1 && desc_ready === 1'b1;
+        res_taken = res_valid === 1'b1 && res_ready === 1'b1;
+        if (reset_acted) begin
+          observe_ports();
+          if (dq_hold_in_reset && dq_valid === 1'b1 && dq_ready === 1'b1) begin
+            held_at_first_edge[2]++;
           end
-          res_offering = 1'b1;
-          res_free_tag = 1'b1;
-        end else begin
-          res_offering = 1'b0;
         end
+        hold_through_reset(desc_taken, res_taken);
       end
-      if (reset_edges >= 3) begin
-        if (desc_ready !== 1'b0 || res_ready !== 1'b0 || dq_ready !== 1'b0) begin
-          fail("a ready output is not low during the core reset");
-        end
-        if (coef_valid !== 1'b0 || rec_valid !== 1'b0 || cost_valid !== 1'b0) begin
-          fail("a valid output is not low during the core reset");
-        end
+
+      // R2 to F1: in reset
+      if (reset_edges == 2) begin
+        flush_core();
+        flush_edge = edge_count;
+        dq_stale = 1'b0;
         reset_acted = 1'b1;
       end
+      if (reset_edges >= 2) begin
+        check_reset_outputs($sformatf("at R1+%0d of the core reset", reset_edges - 1));
+      end
       record_history();
       if (!desc_offering) begin
         desc_valid <= 1'b0;
@@ -1242,33 +1427,20 @@ module bullhead_rte_tb;
       cost_ready <= next_ready(cost_settings, 1);
       return;
     end
+    if (reset_edges > 0) begin
+      reset_end_edge = edge_count;
+    end
     reset_edges = 0;
     if (!reset_acted) begin
       return;
     end
 
-    // port rules
-    stream_rule(0, "desc", desc_valid, desc_ready, 256'(desc_data));
-    stream_rule(1, "res", res_valid, res_ready, 256'({res_tag, res_region, res_last, res_data}));
-    stream_rule(2, "coef", coef_valid, coef_ready, coef_data ^ 256'({coef_tag, coef_region, coef_last}));
-    stream_rule(3, "dq", dq_valid, dq_ready, dq_data ^ 256'({dq_tag, dq_region, dq_last}));
-    stream_rule(4, "rec", rec_valid, rec_ready, 256'({rec_tag, rec_region, rec_last, rec_data}));
-    stream_rule(5, "cost", cost_valid, cost_ready, 256'(cost_data));
-
-    // descriptors stop two edges after ENABLE is cleared
-    if (!control_enable && edge_count > enable_off_edge + 2 && desc_ready) begin
-      fail("desc_ready high while CONTROL.ENABLE is 0");
+    // F1 and F1+1: the registers behind the handshakes still hold their reset values
+    if (edge_count - reset_end_edge <= 1) begin
+      check_reset_outputs($sformatf("at F1+%0d of the core reset", edge_count - reset_end_edge));
     end
 
-    dq_completed = -1;
-    watch_descriptor();
-    watch_residual();
-    watch_coefficients();
-    watch_dequantized();
-    watch_reconstruction();
-    watch_cost();
-    note_contention();
-    release_slots();
+    observe_ports();
     record_history();
 
     if (!all_done() && edge_count - last_progress_edge > WATCHDOG_EDGES) begin
@@ -1276,8 +1448,12 @@ module bullhead_rte_tb;
       finish_run();
     end
 
-    drive_descriptor();
-    drive_residual();
+    if (entering) begin
+      drive_before_reset();
+    end else begin
+      drive_descriptor();
+      drive_residual();
+    end
     rec_ready <= next_ready(rec_settings, 0);
     cost_ready <= next_ready(cost_settings, 1);
   endtask
@@ -1351,9 +1527,10 @@ module bullhead_rte_tb;
       end
       6'd3: begin
         for (int bit_index = 0; bit_index < 4; bit_index++) begin
+          // the model drops its error causes at R2, while a read can still show the edge before
           expectation = error_expectation(bit_index, accept_edge);
           value[bit_index] = expectation == 1;
-          mask[bit_index] = expectation != 2 && hist_settled[index];
+          mask[bit_index] = expectation != 2 && hist_settled[index] && accept_edge - 2 >= flush_edge;
         end
       end
       6'd4: begin
@@ -1419,6 +1596,15 @@ module bullhead_rte_tb;
     end
   endfunction
 
+  function automatic void check_axi_reset_outputs(input string when);
+    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
+      fail($sformatf("an AXI4-Lite ready is not low %s", when));
+    end
+    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
+      fail($sformatf("an AXI4-Lite response valid is not low %s", when));
+    end
+  endfunction
+
   task automatic axi_edge();
     logic [31:0] value;
     logic [31:0] mask;
@@ -1447,19 +1633,18 @@ module bullhead_rte_tb;
       axi_reset_edges++;
       control_enable = 1'b1;
       control_before = CONTROL_RESET;
-      if (axi_reset_edges >= 3 && reset_acted) begin
-        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
-          fail("an AXI4-Lite ready is not low during s_axi_aresetn");
-        end
-        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
-          fail("an AXI4-Lite response valid is not low during s_axi_aresetn");
-        end
+      if (axi_reset_edges >= 2 && reset_acted) begin
+        check_axi_reset_outputs($sformatf("%0d axi_clk edges into s_axi_aresetn", axi_reset_edges));
       end
       axi_reset_master();
-      if (!releasing) begin
-        return;
-      end
+
+      // valids rise no earlier than the first edge that samples the reset high
+      return;
     end else begin
+      if (axi_reset_edges > 0 && reset_acted) begin
+        check_axi_reset_outputs("at the first axi_clk edge that samples s_axi_aresetn high");
+        axi_release_edge = edge_count;
+      end
       axi_reset_edges = 0;
       if (!reset_acted) begin
         return;
@@ -1479,6 +1664,22 @@ module bullhead_rte_tb;
         if (verbose) begin
           $display("%0d: read of 0x%02h taken, expecting 0x%08h under 0x%08h", edge_count, s_axi_araddr, value, mask);
         end
+        if (read_after_axi_reset) begin
+          read_after_axi_reset = 1'b0;
+          first_axi_reads++;
+          if (edge_count - last_read_offer_edge > 4) begin
+            fail($sformatf("read offered in the first axi_clk cycle after s_axi_aresetn taken %0d clk edges later", edge_count - last_read_offer_edge));
+          end
+        end
+        if (s_axi_araddr[7:2] >= 6'd2 && s_axi_araddr[7:2] <= 6'd6 && edge_count - 2 - reset_end_edge >= 0 && edge_count - 2 - reset_end_edge <= 1) begin
+          reads_after_core_reset++;
+        end
+        if (s_axi_araddr[7:2] == 6'd2) begin
+          status_read_edges.push_back(edge_count);
+          if (status_read_edges.size() > 64) begin
+            void'(status_read_edges.pop_front());
+          end
+        end
         read_accepted_address.push_back(s_axi_araddr);
         read_accepted_edge.push_back(edge_count);
         read_expected.push_back(value);
@@ -1546,6 +1747,13 @@ module bullhead_rte_tb;
         end
         if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
           write_taken = 1'b1;
+          if (write_after_axi_reset) begin
+            write_after_axi_reset = 1'b0;
+            first_axi_writes++;
+            if (edge_count - last_write_offer_edge > 4) begin
+              fail($sformatf("write offered in the first axi_clk cycle after s_axi_aresetn taken %0d clk edges later", edge_count - last_write_offer_edge));
+            end
+          end
           write_accept_edge = edge_count;
           last_write_accept_edge = edge_count;
           apply_write(write_address, write_data, write_strobe, edge_count);
@@ -1595,6 +1803,7 @@ module bullhead_rte_tb;
       write_pending = 1'b0;
       write_phase = 1;
       last_write_offer_edge = edge_count;
+      write_after_axi_reset = edge_count == axi_release_edge;
       s_axi_awvalid <= 1'b1;
       s_axi_awaddr <= write_address;
       s_axi_wvalid <= 1'b1;
@@ -1606,6 +1815,7 @@ module bullhead_rte_tb;
     end else if (!read_offering && read_requests.size() > 0) begin
       read_offering = 1'b1;
       last_read_offer_edge = edge_count;
+      read_after_axi_reset = edge_count == axi_release_edge;
       s_axi_arvalid <= 1'b1;
       s_axi_araddr <= read_requests[0];
     end
@@ -1669,6 +1879,18 @@ module bullhead_rte_tb;
     response = read_result_response[ticket % 64];
   endtask
 
+  // a read queued at once, for the first axi_clk cycle after a core reset
+  task automatic read_at_once(input logic [7:0] address);
+    int ticket;
+
+    ticket = read_issued;
+    read_issued++;
+    read_requests.push_back(address);
+    while (read_completed <= ticket) begin
+      @(negedge clk);
+    end
+  endtask
+
   task automatic read_register(input logic [7:0] address, output logic [31:0] data);
     logic [1:0] response;
 
@@ -1709,12 +1931,83 @@ module bullhead_rte_tb;
   task automatic core_reset(input int edges);
     @(negedge clk);
     core_reset_request = edges;
+    dq_reset_phase = hold_phase;
     @(negedge clk);
+    dq_reset_phase = 0;
     while (core_reset_left > 0) begin
       @(negedge clk);
     end
   endtask
 
+  // A core reset with a beat offered through it at each streaming input. A dq beat
+  // taken after the reset meets no region and leaves the block outside the interface,
+  // so a second reset clears it before any region reaches the inverse lane.
+  task automatic held_reset(input int phase, input int edges);
+    hold_phase = phase;
+    desc_hold_in_reset = 1'b1;
+    res_hold_in_reset = 1'b1;
+    dq_hold_in_reset = 1'b1;
+    core_reset(edges);
+    desc_hold_in_reset = 1'b0;
+    res_hold_in_reset = 1'b0;
+    dq_hold_in_reset = 1'b0;
+    hold_phase = 0;
+    for (int wait_cycles = 0; wait_cycles < 32 && (desc_held || res_held || dq_offer_held); wait_cycles++) begin
+      cycles(1);
+    end
+    if (dq_stale || dq_offer_held) begin
+      core_reset(CORE_RESET_EDGES);
+    end
+  endtask
+
+  // core registers read back to back, so that reads meet every edge around a core reset
+  bit register_polling;
+
+  task automatic poll_registers();
+    logic [31:0] data;
+
+    while (register_polling) begin
+      read_register(8'(4 * draw_range(2, 6)), data);
+    end
+  endtask
+
+  task automatic poll_status();
+    logic [31:0] data;
+
+    while (register_polling) begin
+      read_register(ADDRESS_STATUS, data);
+    end
+  endtask
+
+  task automatic held_reset_polled(input int phase, input int edges);
+    register_polling = 1'b1;
+    fork
+      poll_registers();
+      begin
+        held_reset(phase, edges);
+        cycles(16);
+        register_polling = 1'b0;
+      end
+    join
+  endtask
+
+  function automatic void report_held_cases();
+    string names [3];
+
+    names = '{"desc", "res", "dq"};
+    $display("beats offered through a core reset: desc %0d taken at R1 and %0d after, res %0d and %0d, dq %0d and %0d, %0d not taken before the next reset",
+             held_at_first_edge[0], held_after_reset[0], held_at_first_edge[1], held_after_reset[1],
+             held_at_first_edge[2], held_after_reset[2], held_not_taken);
+    for (int stream = 0; stream < 3; stream++) begin
+      if (held_at_first_edge[stream] == 0) begin
+        fail($sformatf("no %s beat offered through a core reset was taken at R1", names[stream]));
+      end
+      if (held_after_reset[stream] == 0) begin
+        fail($sformatf("no %s beat offered through a core reset was taken after it", names[stream]));
+      end
+    end
+  endfunction
+
   task automatic axi_reset(input int axi_cycles);
     @(negedge clk);
     axi_reset_request = axi_cycles;
@@ -2160,6 +2453,8 @@ module bullhead_rte_tb;
   endtask
 
   task automatic test_core_reset();
+    int taken_before;
+
     quantizer_settings.latency = 16'd24;
     rec_settings.ready_percent = 8'd80;
     add_random(40, 4);
@@ -2182,17 +2477,19 @@ module bullhead_rte_tb;
     write_expect(ADDRESS_CONTROL, 32'h1, 4'h1, RESPONSE_OKAY);
     cycles(2000);
 
-    // a residual beat held through the reset meets a free tag after it
+    // a residual beat held through the reset meets a free tag after it, unless it was taken at R1
     add_random(12, 4);
     while (!res_offering || res_free_tag) begin
       @(negedge clk);
     end
     res_hold_in_reset = 1'b1;
     desc_hold_in_reset = 1'b0;
+    taken_before = held_after_reset[1];
     core_reset(CORE_RESET_EDGES);
+    read_at_once(ADDRESS_CU_COUNT);
     res_hold_in_reset = 1'b0;
     cycles(200);
-    expect_error_bits(4'b0010);
+    expect_error_bits(held_after_reset[1] > taken_before ? 4'b0010 : 4'b0000);
     clear_error_bits();
     wait_drained();
     sweep_registers();
@@ -2202,23 +2499,57 @@ module bullhead_rte_tb;
     add_cu(plain_cu(VVC, 3, 3, DCT2, DST7));
     desc_release_with_reset = 1'b1;
     core_reset(CORE_RESET_EDGES);
+    read_at_once(ADDRESS_STATUS);
     add_random(10, 3);
     wait_drained();
 
-    // more resets at random points of the traffic
-    for (int round = 0; round < 6; round++) begin
+    // more resets at random points of the traffic, each with a beat offered through it
+    // at every input, on offer at R1 in even rounds and from R2 in odd ones
+    for (int round = 0; round < 8; round++) begin
       add_random(12, 4);
       cycles(draw_range(100, 1500));
-      desc_hold_in_reset = draw_range(0, 1) == 1;
-      core_reset(draw_range(CORE_RESET_EDGES, 3 * CORE_RESET_EDGES));
-      desc_hold_in_reset = 1'b0;
+      wait_reset_point(1 + round % 2);
+      held_reset_polled(1 + round % 2, draw_range(CORE_RESET_EDGES, 3 * CORE_RESET_EDGES));
       cycles(40);
       sweep_registers();
     end
     add_random(10, 4);
     wait_drained();
+    report_held_cases();
+    $display("%0d core register reads returned the state of the first cycle after a core reset", reads_after_core_reset);
+    if (reads_after_core_reset == 0) begin
+      fail("no register read returned the state of the first cycle after a core reset");
+    end
+  endtask
+
+  // a dq beat can be on offer at R1 only while the quantizer holds a region, and a
+  // descriptor only while a tag is free; for phase 1 both prediction streams pause until
+  // the edge before R1, so that no earlier beat has lowered desc_ready or res_ready at R1
+  task automatic wait_reset_point(input int phase);
+    desc_paused = phase == 1;
+    res_paused = phase == 1;
+    for (int wait_cycles = 0; wait_cycles < 4000 && !reset_point(phase); wait_cycles++) begin
+      cycles(1);
+    end
   endtask
 
+  function automatic bit reset_point(input int phase);
+    int free_tags;
+    bit residual_left;
+
+    free_tags = 0;
+    residual_left = 1'b0;
+    for (int tag = 0; tag < 4; tag++) begin
+      free_tags += !slot_busy[tag];
+      residual_left |= slot_busy[tag] && residual_eligible(slot_cu[tag]);
+    end
+    if (u_quantizer.held == 0) begin
+      return 1'b0;
+    end
+    return phase != 1 || (free_tags > 0 && !desc_offering && !res_offering && dq_valid !== 1'b1 && dq_ready === 1'b1 && pending.size() > 0
+                          && (residual_left || free_tags > 1));
+  endfunction
+
   task automatic test_axi_reset();
     logic [31:0] data;
     logic [1:0] response;
@@ -2259,6 +2590,15 @@ module bullhead_rte_tb;
     sweep_registers();
     add_random(10, 3);
 
+    // core resets alone, with beats offered through them and reads around them
+    for (int round = 0; round < 8; round++) begin
+      add_random(10, 4);
+      cycles(draw_range(100, 600));
+      wait_reset_point(1 + round % 2);
+      held_reset_polled(1 + round % 2, CORE_RESET_EDGES);
+      read_expect(ADDRESS_CONTROL, CONTROL_RESET);
+    end
+
     // more resets with a read or a write in flight
     for (int round = 0; round < 6; round++) begin
       add_random(8, 4);
@@ -2281,6 +2621,11 @@ module bullhead_rte_tb;
       sweep_registers();
     end
     wait_drained();
+    report_held_cases();
+    $display("accesses offered in the first axi_clk cycle after s_axi_aresetn: %0d reads, %0d writes", first_axi_reads, first_axi_writes);
+    if (first_axi_reads == 0 || first_axi_writes == 0) begin
+      fail("no read or no write was offered in the first axi_clk cycle after s_axi_aresetn");
+    end
   endtask
 
   task automatic test_registers();
@@ -2380,6 +2725,213 @@ module bullhead_rte_tb;
     wait_drained();
   endtask
 
+  function automatic bit residual_held_low(input longint first, input longint last);
+    for (longint edge_index = first; edge_index <= last; edge_index++) begin
+      if (!hist_res_low[int'(edge_index % longint'(HISTORY))]) begin
+        return 1'b0;
+      end
+    end
+    return first <= last && edge_count - first < longint'(HISTORY);
+  endfunction
+
+  // A descriptor taken while residual beats wait in the intake is judged against its tag as
+  // it stood when it was taken. The wait is made as in the bank conflict phase: the held
+  // tail of an 8x8 region (tag 1), from row 5, is sent while the distortion reads of a
+  // 32x8 region (tag 0) resume, so its first write loses the odd bank and the beats behind
+  // it fill the intake. Kind 0 takes a descriptor with free tag 3 and reads STATUS two edges later,
+  // kind 1 a descriptor for tag 2 whose last cost record is taken after it, kind 2 a
+  // descriptor for tag 3 whose res_last beat was taken behind the waiting write. A round
+  // counts only if res_ready stayed low from the edge after the descriptor to the end of
+  // the window, so the intake held beats taken before it throughout.
+  task automatic tag_round(input int kind, input int offset, output bit exercised);
+    int waiting_cu;
+    int closing_cu;
+    int records;
+    int sent;
+    longint first_edge;
+    longint desc_edge;
+    longint record_edge;
+    longint last_edge;
+    longint period;
+    cu_spec_t spec;
+    logic [31:0] data;
+
+    quiet_settings();
+    quantizer_settings.latency = 16'd8;
+    exercised = 1'b0;
+    closing_cu = -1;
+    first_edge = -1;
+
+    // an unsupported cu on tag 3 with its error record taken and its closing beat held
+    if (kind == 2) begin
+      hold_last_tag = 3;
+      add_cu(with_tag(unsupported_cu(make_descriptor(0, VVC, 3, 3, 7, 2, 0, 0, 0, 5), 1'b1), 3));
+      for (int wait_cycles = 0; wait_cycles < 500 && !(slot_busy[3] && cu_cost_done[slot_cu[3]]); wait_cycles++) begin
+        cycles(1);
+      end
+      closing_cu = slot_cu[3];
+      cu_hold_residual[closing_cu] = 1'b1;
+    end
+
+    cost_settings.ready_percent = 8'd0;
+    hold_last_tag = 1;
+    hold_tail = 6;
+    add_cu(with_tag(split_cu(VVC, 4, 4, ISP_HORIZONTAL, 4, 0), 2));
+    add_cu(with_tag(plain_cu(VVC, 5, 3, DST7, DCT2), 0));
+    add_cu(with_tag(plain_cu(VVC, 3, 3, draw_range(0, 2), draw_range(0, 2)), 1));
+    while (pending.size() > 0 || desc_offering) begin
+      cycles(1);
+    end
+    waiting_cu = slot_cu[1];
+    desc_paused = 1'b1;
+    if (kind == 1) begin
+      spec = with_tag(plain_cu(AVS3, 3, 3, DCT2, DCT2), 2);
+      spec.busy_tag = 1'b1;
+      add_cu(spec);
+    end else begin
+      add_cu(with_tag(plain_cu(draw_range(0, 1), 2, 2 + kind / 2, DST7, DCT2), 3));
+    end
+    if (kind == 0) begin
+      register_polling = 1'b1;
+      fork
+        poll_status();
+      join_none
+    end
+
+    // the 32x8 region stops with its first four result entries sent
+    for (int wait_cycles = 0; wait_cycles < 3000 && !(rec_order.size() == 1 && rec_beat >= 16); wait_cycles++) begin
+      cycles(1);
+    end
+    cycles(16);
+
+    // distortion reads resume; kind 1 keeps the last of tag 2's four records queued
+    records = cost_records;
+    if (kind == 1) begin
+      cost_settings.ready_percent = 8'd100;
+      cycles(3);
+      cost_settings.ready_percent = 8'd0;
+      for (int attempt = 0; attempt < 20 && cost_records < records + 3; attempt++) begin
+        cycles(2);
+        if (cost_records < records + 3) begin
+          cost_settings.ready_percent = 8'd100;
+          cycles(1);
+          cost_settings.ready_percent = 8'd0;
+        end
+      end
+      cycles(2);
+      if (cost_records != records + 3) begin
+        void'(pending.pop_back());
+      end
+    end else begin
+      cost_settings.ready_percent = 8'd100;
+    end
+
+    // the tail of tag 1, with the closing beat of tag 3 behind its first beat for kind 2
+    cycles(offset);
+    sent = cu_residual_count[waiting_cu];
+    hold_last_tag = -1;
+    hold_tail = 1;
+    for (int wait_cycles = 0; wait_cycles < 100 && cu_residual_count[waiting_cu] == sent; wait_cycles++) begin
+      cycles(1);
+    end
+    if (kind == 2) begin
+      cu_hold_residual[closing_cu] = 1'b0;
+      for (int wait_cycles = 0; wait_cycles < 100 && !cu_residual_done[closing_cu]; wait_cycles++) begin
+        cycles(1);
+      end
+      first_edge = edge_count;
+    end
+
+    // the descriptor, for kind 0 timed to be taken two edges before a STATUS read is accepted
+    if (kind == 0) begin
+      for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++) begin
+        if (status_read_edges.size() >= 2) begin
+          period = status_read_edges[$] - status_read_edges[$ - 1];
+          if (period > 0 && (edge_count + 4 - status_read_edges[$]) % period == 0) begin
+            break;
+          end
+        end
+        cycles(1);
+      end
+    end
+    desc_paused = 1'b0;
+    for (int wait_cycles = 0; wait_cycles < 100 && (pending.size() > 0 || desc_offering); wait_cycles++) begin
+      cycles(1);
+    end
+    desc_edge = edge_count;
+
+    // kind 1: the last cost record of tag 2 after the descriptor
+    record_edge = -1;
+    if (kind == 1 && cost_records == records + 3) begin
+      cost_settings.ready_percent = 8'd100;
+      for (int wait_cycles = 0; wait_cycles < 100 && cost_records == records + 3; wait_cycles++) begin
+        cycles(1);
+      end
+      record_edge = edge_count;
+    end
+    cycles(4);
+    register_polling = 1'b0;
+
+    case (kind)
+      0: begin
+        last_edge = desc_edge + 2;
+        exercised = residual_held_low(desc_edge + 1, last_edge + 1) && has_status_read(desc_edge + 2);
+      end
+      1: begin
+        last_edge = record_edge;
+        exercised = record_edge > desc_edge && residual_held_low(desc_edge + 1, last_edge + 1);
+      end
+      default: begin
+        last_edge = desc_edge;
+        exercised = first_edge < desc_edge && residual_held_low(first_edge + 1, last_edge + 1);
+      end
+    endcase
+    trace($sformatf("tag case %0d offset %0d: descriptor %0d, record %0d, %s", kind, offset, desc_edge, record_edge,
+                    exercised ? "residual waited throughout" : "not met"));
+
+    cost_settings.ready_percent = 8'd100;
+    wait_drained();
+    status_read_edges.delete();
+
+    // the dropped descriptor leaves tag 2 free and ERROR.TAG set
+    cycles(8);
+    read_register(ADDRESS_STATUS, data);
+    if (kind == 1 && record_edge > desc_edge) begin
+      expect_error_bits(4'b1000);
+      clear_error_bits();
+    end
+  endtask
+
+  function automatic bit has_status_read(input longint accept_edge);
+    foreach (status_read_edges[index]) begin
+      if (status_read_edges[index] == accept_edge) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic test_tag_judgement();
+    bit exercised;
+    int met;
+    string names [3];
+
+    names = '{"free tag with STATUS read", "tag closed by its cost record after the descriptor", "tag closed by a waiting res_last beat"};
+    for (int kind = 0; kind < 3; kind++) begin
+      met = 0;
+      for (int offset = 0; offset < TAG_OFFSETS; offset++) begin
+        tag_round(kind, offset, exercised);
+        met += exercised;
+      end
+      $display("descriptor tag case %0d (%s): %0d of %0d rounds met a waiting residual", kind, names[kind], met, TAG_OFFSETS);
+      if (met == 0) begin
+        fail($sformatf("descriptor tag case %0d (%s) never met a waiting residual", kind, names[kind]));
+      end
+      expect_error_bits(kind == 2 ? 4'b0001 : 4'b0000);
+      clear_error_bits();
+    end
+  endtask
+
   task automatic test_errors();
     cu_spec_t spec;
 
@@ -2431,6 +2983,12 @@ module bullhead_rte_tb;
     clear_error_bits();
     add_random(4, 3);
 
+    // descriptors taken while residual beats wait for their bank
+    wait_drained();
+    test_tag_judgement();
+    quiet_settings();
+    quantizer_settings.latency = 16'd30;
+
     // a residual beat for a free tag
     wait_drained();
     add_random(2, 3);
@@ -2561,6 +3119,7 @@ module bullhead_rte_tb;
     desc_offering = 1'b0;
     desc_hold_in_reset = 1'b0;
     desc_paused = 1'b0;
+    res_paused = 1'b0;
     res_offering = 1'b0;
     res_hold_in_reset = 1'b0;
     res_free_tag = 1'b0;
@@ -2568,6 +3127,7 @@ module bullhead_rte_tb;
     res_cu = -1;
     inject_free_tag = 0;
     hold_last_tag = -1;
+    hold_tail = 1;
     inject_requests = 0;
     inject_kind = 0;
     output_stall[0] = 0;
@@ -2593,6 +3153,27 @@ module bullhead_rte_tb;
     core_reset_left = 0;
     axi_reset_request = 0;
     axi_reset_left = 0;
+    reset_start_edge = -1;
+    reset_end_edge = -16;
+    flush_edge = -1;
+    hold_phase = 0;
+    desc_held = 1'b0;
+    res_held = 1'b0;
+    dq_stale = 1'b0;
+    held_not_taken = 0;
+    for (int stream = 0; stream < 3; stream++) begin
+      held_at_first_edge[stream] = 0;
+      held_after_reset[stream] = 0;
+    end
+    reads_after_core_reset = 0;
+    first_axi_reads = 0;
+    first_axi_writes = 0;
+    read_after_axi_reset = 1'b0;
+    write_after_axi_reset = 1'b0;
+    axi_release_edge = -1;
+    dq_hold_in_reset = 1'b0;
+    dq_reset_phase = 0;
+    register_polling = 1'b0;
     flush_core();
     quiet_settings();
 
diff --git a/tb/rte_tb_quantizer.sv b/tb/rte_tb_quantizer.sv
index c9e2fbc..ddefdd2 100644
--- a/tb/rte_tb_quantizer.sv
+++ b/tb/rte_tb_quantizer.sv
@@ -8,6 +8,9 @@ module rte_tb_quantizer
   input  int                  inject_requests,
   input  int                  inject_kind,
   output int                  inject_done,
+  input  bit                  hold_in_reset,
+  input  int                  reset_phase,
+  output bit                  offer_held,
 
   input  logic                coef_valid,
   output logic                coef_ready,
@@ -45,6 +48,9 @@ module rte_tb_quantizer
   int           dq_stall_left;
   bit           region_start;
   bit           ready_draw;
+  bit           in_reset;
+  bit           holding;
+  bit           early;
 
   function automatic int unsigned draw();
     state = xorshift(state);
@@ -75,7 +81,7 @@ module rte_tb_quantizer
     return result;
   endfunction
 
-  task automatic clear();
+  task automatic clear(input bit keep_offer);
     beat_data.delete();
     beat_tag.delete();
     beat_last.delete();
@@ -90,8 +96,10 @@ module rte_tb_quantizer
     dq_stall_left = 0;
     region_start = 1'b1;
     coef_ready <= 1'b0;
-    dq_valid <= 1'b0;
-    dq_wrong <= 1'b0;
+    if (!keep_offer) begin
+      dq_valid <= 1'b0;
+      dq_wrong <= 1'b0;
+    end
   endtask
 
   initial begin
@@ -113,13 +121,33 @@ module rte_tb_quantizer
     stall_left = 0;
     dq_stall_left = 0;
     region_start = 1'b1;
+    in_reset = 1'b0;
+    holding = 1'b0;
+    offer_held = 1'b0;
   end
 
   always @(posedge clk) begin
     if (!rst_n) begin
-      clear();
+
+      // at the first reset edge the beat on offer, or a new one, is kept offered through the reset
+      if (!in_reset) begin
+        holding = hold_in_reset && !(dq_valid && dq_ready);
+        if (holding && !dq_valid) begin
+          dq_valid <= 1'b1;
+          dq_data <= {8{draw()}};
+          dq_rate <= '0;
+          dq_tag <= '0;
+          dq_region <= '0;
+          dq_last <= 1'b1;
+          dq_wrong <= 1'b0;
+        end
+      end
+      in_reset = 1'b1;
+      offer_held <= holding;
+      clear(holding);
       state = settings.seed;
     end else begin
+      in_reset = 1'b0;
 
       // coefficient beat taken
       if (coef_valid && coef_ready) begin
@@ -150,8 +178,12 @@ module rte_tb_quantizer
         end
       end
 
-      // dequantized beat taken
-      if (dq_valid && dq_ready) begin
+      // dequantized beat taken; a beat held through a core reset belongs to no region
+      if (dq_valid && dq_ready && holding) begin
+        holding = 1'b0;
+        offer_held <= 1'b0;
+        dq_valid <= 1'b0;
+      end else if (dq_valid && dq_ready) begin
         region_start = dq_last;
         void'(beat_data.pop_front());
         void'(beat_tag.pop_front());
@@ -178,9 +210,10 @@ module rte_tb_quantizer
         stall_left = draw_range(1, int'(settings.stall_length));
       end
 
-      // offer the next dequantized beat
-      if ((!dq_valid || dq_ready) && beat_data.size() > 0 && beat_eligible[0] <= edge_number
-          && dq_stall_left == 0 && !draw_percent(int'(settings.gap_percent))) begin
+      // at the edge before a core reset a beat is offered early (phase 1) or none is offered (phase 2)
+      early = reset_phase == 1 && (!dq_valid || dq_ready) && beat_data.size() > 0;
+      if (early || (reset_phase != 2 && (!dq_valid || dq_ready) && beat_data.size() > 0 && beat_eligible[0] <= edge_number
+          && dq_stall_left == 0 && !draw_percent(int'(settings.gap_percent)))) begin
         dq_valid <= 1'b1;
         dq_data <= dequantize(beat_data[0], beat_shift[0], beat_noise[0]);
         dq_tag <= beat_tag[0];
