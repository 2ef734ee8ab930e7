--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=axi_reset +seed=6",
       "+test=registers +seed=7",
       "+test=interleave +seed=8",
-      "+test=errors +seed=9",
+      "+test=errors,halt +seed=9",
       "+test=random +seed=10"
     ]
   },
--- a/tb/bullhead_rte_tb.sv
+++ b/tb/bullhead_rte_tb.sv
@@ -312,8 +312,24 @@
   int unsigned rejected_count;
   longint      error_cause_edge [4];
   longint      error_clear_edge [4];
+  longint      error_first_clear [4];
   bit          control_enable;
   longint      enable_off_edge;
+  bit          control_halt;
+  bit          halt_previous;
+  longint      halt_change_edge;
+  longint      halt_off_edge;
+  bit          hist_desc_ready [HISTORY];
+  longint      desc_take_edge;
+  longint      desc_from_edge;
+  longint      stray_from_edge;
+  longint      write_from_edge;
+  longint      read_from_edge;
+  longint      axi_reset_start_edge;
+  longint      desc_offer_edge;
+  longint      last_axi_edge;
+  longint      error_read_edges [$];
+  logic [3:0]  error_read_values [$];
   bit          hist_reset [HISTORY];
   bit          hist_idle [HISTORY];
   logic [3:0]  hist_slots [HISTORY];
@@ -440,12 +456,46 @@
 
   function automatic void note_error(input int bit_index);
     error_cause_edge[bit_index] = edge_count;
+    error_first_clear[bit_index] = -1;
+  endfunction
+
+  // CONTROL.HALT_ON_ERROR as it stood after a clk edge; writes are far enough apart that
+  // only the last change matters
+  function automatic bit halt_after(input longint edge_index);
+    return edge_index >= halt_change_edge ? control_halt : halt_previous;
+  endfunction
+
+  function automatic void set_halt(input bit value, input longint edge_index);
+    if (value != control_halt) begin
+      halt_previous = control_halt;
+      control_halt = value;
+      halt_change_edge = edge_index;
+      if (!value) begin
+        halt_off_edge = edge_index;
+      end
+    end
+  endfunction
+
+  // an ERROR bit that is surely 1 after a clk edge; a write accepted at W clears at W+1
+  function automatic bit error_set_after(input longint edge_index);
+    longint cause;
+    longint cleared;
+
+    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+      cause = error_cause_edge[bit_index];
+      cleared = error_first_clear[bit_index];
+      if (cause >= 0 && cause + ERROR_SETTLE <= edge_index && (cleared < 0 || cleared >= edge_index)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
   endfunction
 
   function automatic void clear_errors();
     for (int index = 0; index < 4; index++) begin
       error_cause_edge[index] = -1;
       error_clear_edge[index] = -1;
+      error_first_clear[index] = -1;
     end
   endfunction
 
@@ -713,6 +763,7 @@
       desc_held = 1'b0;
       note_held_after(0, "desc");
     end
+    desc_take_edge = edge_count;
     accept_descriptor(desc_data, desc_spec);
     desc_offering = 1'b0;
   endfunction
@@ -1111,6 +1162,7 @@
     hist_reset[index] = !rst_n;
     hist_zeroed[index] = !rst_n ? reset_edges >= 2 : edge_count == reset_end_edge;
     hist_res_low[index] = res_ready === 1'b0;
+    hist_desc_ready[index] = desc_ready === 1'b1;
     hist_idle[index] = edge_count - idle_since > IDLE_EDGES;
     hist_slots[index] = slots;
     hist_cu_count[index] = cu_count;
@@ -1148,7 +1200,7 @@
     cu_spec_t spec;
     int tag;
 
-    if (desc_offering || pending.size() == 0 || desc_paused) begin
+    if (desc_offering || pending.size() == 0 || desc_paused || edge_count + 1 < desc_from_edge) begin
       if (!desc_offering) begin
         desc_valid <= 1'b0;
       end
@@ -1176,6 +1228,7 @@
     spec.descriptor[1:0] = 2'(tag);
     desc_spec = spec;
     desc_offering = 1'b1;
+    desc_offer_edge = edge_count + 1;
     desc_valid <= 1'b1;
     desc_data <= spec.descriptor;
   endfunction
@@ -1218,7 +1271,7 @@
     end
 
     // a stray beat for a tag that holds no cu
-    if (res_stray && !slot_busy[inject_free_tag] && !(desc_offering && desc_spec.descriptor[1:0] == 2'(inject_free_tag))) begin
+    if (res_stray && edge_count + 1 >= stray_from_edge && !slot_busy[inject_free_tag] && !(desc_offering && desc_spec.descriptor[1:0] == 2'(inject_free_tag))) begin
       res_stray = 1'b0;
       res_free_tag = 1'b1;
       res_offering = 1'b1;
@@ -1385,6 +1438,13 @@
       fail("desc_ready high while CONTROL.ENABLE is 0");
     end
 
+    // and two edges after intake is halted on an error
+    if (halt_after(edge_count - 2) && error_set_after(edge_count - 2) && desc_ready === 1'b1) begin
+      fail($sformatf("desc_ready high while intake is halted on an error (causes %0d %0d %0d %0d, clears %0d %0d %0d %0d, halt from %0d)",
+                     error_cause_edge[0], error_cause_edge[1], error_cause_edge[2], error_cause_edge[3],
+                     error_first_clear[0], error_first_clear[1], error_first_clear[2], error_first_clear[3], halt_change_edge));
+    end
+
     if (busy_desc_edge >= 0 && busy_desc_free_edge < 0 && edge_count > busy_desc_edge && desc_ready === 1'b1) begin
       busy_desc_free_edge = edge_count - 1;
     end
@@ -1571,7 +1631,7 @@
     if (desc_ready === 1'b1) begin
       return 0;
     end
-    if (!rst_n || !control_enable || accept_edge <= enable_on_edge + 4) begin
+    if (!rst_n || !control_enable || control_halt || accept_edge <= enable_on_edge + 4 || accept_edge <= halt_off_edge + 4) begin
       return 2;
     end
     return 1;
@@ -1657,11 +1717,15 @@
       if (!data[0]) begin
         enable_off_edge = accept_edge;
       end
+      set_halt(data[1], accept_edge);
     end
     if (address[7:2] == 6'd3 && strobe[0]) begin
       for (int bit_index = 0; bit_index < 4; bit_index++) begin
         if (data[bit_index]) begin
           error_clear_edge[bit_index] = accept_edge;
+          if (error_first_clear[bit_index] < 0 && error_cause_edge[bit_index] >= 0) begin
+            error_first_clear[bit_index] = accept_edge;
+          end
         end
       end
     end
@@ -1686,6 +1750,7 @@
       read_result[read_completed % 64] = 'x;
       read_completed++;
     end
+    read_first_seen = -1;
     while (read_accepted_edge.size() > 0) begin
       axi_lost = 1'b1;
       void'(read_accepted_edge.pop_front());
@@ -1719,6 +1784,8 @@
     bit releasing;
     bit entering;
 
+    last_axi_edge = edge_count;
+
     // axi reset requests
     releasing = 1'b0;
     entering = 1'b0;
@@ -1737,10 +1804,14 @@
 
     if (!s_axi_aresetn) begin
       axi_reset_edges++;
+      if (axi_reset_edges == 1) begin
+        axi_reset_start_edge = edge_count;
+      end
       if (!control_enable) begin
         enable_on_edge = edge_count;
       end
       control_enable = 1'b1;
+      set_halt(1'b0, edge_count);
       control_before = CONTROL_RESET;
       if (axi_reset_edges >= 2 && reset_acted) begin
         check_axi_reset_outputs($sformatf("%0d axi_clk edges into s_axi_aresetn", axi_reset_edges));
@@ -1762,7 +1833,7 @@
       if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
         fail("an AXI4-Lite handshake output is unknown");
       end
-      control_before = {31'd0, control_enable};
+      control_before = {30'd0, control_halt, control_enable};
 
       // read address, refused while a response waits
       if (s_axi_arvalid && s_axi_arready) begin
@@ -1844,6 +1915,14 @@
               seen_forward_busy |= s_axi_rdata[4];
               seen_inverse_busy |= s_axi_rdata[5];
             end
+            if (read_accepted_address[0][7:2] == 6'd3) begin
+              error_read_edges.push_back(read_accepted_edge[0]);
+              error_read_values.push_back(s_axi_rdata[3:0]);
+              if (error_read_edges.size() > 64) begin
+                void'(error_read_edges.pop_front());
+                void'(error_read_values.pop_front());
+              end
+            end
             read_result[read_completed % 64] = s_axi_rdata;
             read_result_response[read_completed % 64] = s_axi_rresp;
             read_completed++;
@@ -1922,7 +2001,7 @@
     end
     if (write_phase == 0 && write_pending && write_delay > 0) begin
       write_delay--;
-    end else if (write_phase == 0 && write_pending) begin
+    end else if (write_phase == 0 && write_pending && edge_count >= write_from_edge) begin
       write_pending = 1'b0;
       write_phase = 1;
       last_write_offer_edge = edge_count;
@@ -1935,7 +2014,7 @@
     end
     if (!read_offering && read_requests.size() > 0 && read_delay > 0) begin
       read_delay--;
-    end else if (!read_offering && read_requests.size() > 0) begin
+    end else if (!read_offering && read_requests.size() > 0 && edge_count >= read_from_edge) begin
       read_offering = 1'b1;
       last_read_offer_edge = edge_count;
       read_after_axi_reset = edge_count == axi_release_edge;
@@ -2827,9 +2906,9 @@
     write_expect(ADDRESS_CONTROL, 32'h0, 4'h0, RESPONSE_OKAY);
     read_expect(ADDRESS_CONTROL, CONTROL_RESET);
     write_expect(ADDRESS_CONTROL, 32'hFFFFFFFE, 4'hF, RESPONSE_OKAY);
-    read_expect(ADDRESS_CONTROL, 32'h0);
+    read_expect(ADDRESS_CONTROL, 32'h2);
     write_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 4'h1, RESPONSE_OKAY);
-    read_expect(ADDRESS_CONTROL, 32'h1);
+    read_expect(ADDRESS_CONTROL, 32'h3);
     for (int word = 0; word < 7; word++) begin
       if (word != 1 && word != 3) begin
         write_expect(8'(4 * word), 32'hFFFFFFFF, 4'hF, RESPONSE_OKAY);
@@ -3281,6 +3360,738 @@
     clear_error_bits();
   endtask
 
+  // intake halted on an error: CONTROL.HALT_ON_ERROR with any ERROR bit set
+  localparam int MEET_CLEAR = 0;
+  localparam int MEET_HALT_SET = 1;
+  localparam int MEET_HALT_CLEAR = 2;
+  localparam longint MEET_WINDOW = 150;
+
+  longint halt_write_wait;
+  longint halt_read_wait;
+  longint stray_delay;
+
+  task automatic poll_error();
+    logic [31:0] data;
+
+    while (register_polling) begin
+      read_register(ADDRESS_ERROR, data);
+    end
+  endtask
+
+  task automatic start_error_polling();
+    register_polling = 1'b1;
+    fork
+      poll_error();
+    join_none
+  endtask
+
+  task automatic stop_error_polling();
+    register_polling = 1'b0;
+    cycles(16);
+  endtask
+
+  // desc_ready, low from edge F to the end of the window and high at F-1, shows the
+  // ERROR bit set at F-2; -1 if it is high at the end, -2 if it never rose
+  function automatic longint halt_edge_seen(input longint first, input longint last);
+    for (longint edge_index = last; edge_index > first; edge_index--) begin
+      if (hist_desc_ready[int'(edge_index % longint'(HISTORY))]) begin
+        return edge_index == last ? -1 : edge_index - 1;
+      end
+    end
+    return -2;
+  endfunction
+
+  // every ERROR read accepted in the window shows the bit from the edge after its set edge on
+  function automatic int check_error_reads(input int bit_index, input longint set_edge, input longint first, input longint last);
+    int count;
+
+    count = 0;
+    foreach (error_read_edges[index]) begin
+      if (error_read_edges[index] > first && error_read_edges[index] <= last) begin
+        count++;
+        if (error_read_values[index][bit_index] !== (error_read_edges[index] - 1 >= set_edge)) begin
+          fail($sformatf("ERROR read accepted at edge %0d shows bit %0d as %0d, but desc_ready puts its set edge at %0d",
+                         error_read_edges[index], bit_index, error_read_values[index][bit_index], set_edge));
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int busy_count();
+    int count;
+
+    count = 0;
+    for (int tag = 0; tag < 4; tag++) begin
+      count += slot_busy[tag];
+    end
+    return count;
+  endfunction
+
+  task automatic wait_slots_free(input string what);
+    for (int wait_cycles = 0; wait_cycles < 20000 && busy_count() > 0; wait_cycles++) begin
+      cycles(1);
+    end
+    if (busy_count() > 0) begin
+      fail($sformatf("CUs taken before the halt did not finish (%s)", what));
+    end
+  endtask
+
+  task automatic wait_take(input longint after_edge, input int limit);
+    for (int wait_cycles = 0; wait_cycles < limit && desc_take_edge <= after_edge; wait_cycles++) begin
+      cycles(1);
+    end
+  endtask
+
+  task automatic write_control(input logic [31:0] value);
+    write_expect(ADDRESS_CONTROL, value, 4'hF, RESPONSE_OKAY);
+  endtask
+
+  // a stray residual beat on tag 3; returns the edge that takes it
+  task automatic stray_error(output longint cause_edge);
+    longint seen;
+
+    seen = error_cause_edge[ERROR_RESIDUAL];
+    inject_free_tag = 3;
+    res_stray = 1'b1;
+    for (int wait_cycles = 0; wait_cycles < 2000 && error_cause_edge[ERROR_RESIDUAL] == seen; wait_cycles++) begin
+      cycles(1);
+    end
+    cause_edge = error_cause_edge[ERROR_RESIDUAL];
+    stray_from_edge = 0;
+  endtask
+
+  // CONTROL read-back, and a write latency that later rounds use to time their writes
+  task automatic halt_registers();
+    longint waits [3];
+
+    read_expect(ADDRESS_ID, 32'h52544502);
+    read_expect(ADDRESS_CONTROL, CONTROL_RESET);
+    write_control(32'h3);
+    read_expect(ADDRESS_CONTROL, 32'h3);
+    write_control(32'h2);
+    read_expect(ADDRESS_CONTROL, 32'h2);
+    write_control(32'h0);
+    read_expect(ADDRESS_CONTROL, 32'h0);
+    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 4'hE, RESPONSE_OKAY);
+    read_expect(ADDRESS_CONTROL, 32'h0);
+    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFD, 4'h1, RESPONSE_OKAY);
+    read_expect(ADDRESS_CONTROL, 32'h1);
+    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFE, 4'h1, RESPONSE_OKAY);
+    read_expect(ADDRESS_CONTROL, 32'h2);
+    write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
+    read_expect(ADDRESS_CONTROL, 32'h1);
+    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 4'hF, RESPONSE_OKAY);
+    read_expect(ADDRESS_CONTROL, 32'h3);
+
+    for (int index = 0; index < 3; index++) begin
+      cycles(index);
+      write_control(32'h3);
+      waits[index] = last_write_accept_edge - last_write_offer_edge;
+    end
+    halt_write_wait = waits[0];
+    $display("writes are taken %0d, %0d and %0d clk edges after they are offered", waits[0], waits[1], waits[2]);
+    read_expect(ADDRESS_CONTROL, 32'h3);
+    halt_read_wait = last_read_accept_edge - last_read_offer_edge;
+
+    // HALT_ON_ERROR alone stops nothing
+    add_random(8, 3);
+    wait_drained();
+    read_expect(ADDRESS_ERROR, 32'h0);
+    write_control(32'h1);
+  endtask
+
+  // the edges from a stray residual beat to its ERROR bit in a quiet block, seen at desc_ready
+  task automatic calibrate_stray();
+    longint cause_edge;
+    longint set_edge;
+    longint delays [2];
+
+    for (int round = 0; round < 2; round++) begin
+      quiet_settings();
+      write_control(32'h3);
+      desc_paused = 1'b1;
+      cycles(8);
+      stray_error(cause_edge);
+      cycles(int'(ERROR_SETTLE) + 16);
+      set_edge = halt_edge_seen(cause_edge, edge_count);
+      delays[round] = set_edge < 0 ? -1 : set_edge - cause_edge;
+      write_control(32'h1);
+      clear_error_bits();
+      desc_paused = 1'b0;
+      cycles(8);
+    end
+    $display("a stray residual beat sets ERROR.RESIDUAL %0d and %0d edges after the edge that takes it", delays[0], delays[1]);
+    if (delays[0] < 0 || delays[0] != delays[1]) begin
+      fail("stray residual beat: no repeatable edge at which intake halts");
+    end
+    stray_delay = delays[0];
+  endtask
+
+  // One cause of error with CUs in flight, HALT_ON_ERROR set or clear. With it set,
+  // desc_ready gives the set edge, which every ERROR read must agree with, and a
+  // descriptor offered during the halt is taken exactly when a write resumes intake.
+  task automatic halt_cause_round(input int cause, input bit halt);
+    string names [4];
+    longint seen;
+    longint start_edge;
+    longint cause_edge;
+    longint set_edge;
+    longint expected;
+    int holder;
+    int cus_before;
+    int reads;
+    bit by_control;
+    string register_name;
+    cu_spec_t spec;
+
+    names = '{"UNSUPPORTED", "RESIDUAL", "DQ", "TAG"};
+    quiet_settings();
+    quantizer_settings.latency = 16'd24;
+    write_control({30'd0, halt, 1'b1});
+    clear_error_bits();
+    desc_paused = 1'b0;
+    holder = -1;
+    if (cause == ERROR_TAG) begin
+      add_cu(with_tag(plain_cu(VVC, 4, 4, DST7, DCT2), 0));
+      for (int wait_cycles = 0; wait_cycles < 200 && !slot_busy[0]; wait_cycles++) begin
+        cycles(1);
+      end
+      holder = slot_cu[0];
+      cu_hold_residual[holder] = 1'b1;
+      add_random(2, 3);
+    end else begin
+      add_random(3, 3);
+    end
+    while (pending.size() > 0 || desc_offering) begin
+      cycles(1);
+    end
+    desc_paused = 1'b1;
+    cycles(4);
+    start_edge = edge_count;
+    start_error_polling();
+
+    seen = error_cause_edge[cause];
+    case (cause)
+      ERROR_UNSUPPORTED: begin
+        add_cu(with_tag(unsupported_cu(make_descriptor(0, VVC, 3, 3, 7, 2, 0, 0, 0, 5), 1'b1), 3));
+        desc_paused = 1'b0;
+      end
+      ERROR_RESIDUAL: begin
+        inject_free_tag = 3;
+        res_stray = 1'b1;
+      end
+      ERROR_DQ: begin
+        inject_kind = 0;
+        inject_requests++;
+      end
+      default: begin
+        spec = with_tag(plain_cu(AVS3, 3, 3, DCT2, DCT2), 0);
+        spec.busy_tag = 1'b1;
+        add_cu(spec);
+        desc_paused = 1'b0;
+      end
+    endcase
+    for (int wait_cycles = 0; wait_cycles < 4000 && error_cause_edge[cause] == seen; wait_cycles++) begin
+      cycles(1);
+    end
+    desc_paused = 1'b1;
+    cause_edge = error_cause_edge[cause];
+    if (cause_edge == seen) begin
+      fail($sformatf("stimulus: no %s error event", names[cause]));
+    end
+    while (edge_count < cause_edge + ERROR_SETTLE + 24) begin
+      cycles(1);
+    end
+
+    // the edge at which intake stops
+    if (halt) begin
+      set_edge = halt_edge_seen(cause_edge, edge_count);
+      if (set_edge == -1) begin
+        fail($sformatf("intake not halted within %0d edges of an %s error", ERROR_SETTLE, names[cause]));
+      end else if (set_edge == -2) begin
+        $display("halt on %s: the descriptor register stayed full up to the halt, so desc_ready shows no set edge", names[cause]);
+      end else begin
+        $display("halt on %s: event at edge %0d, ERROR bit set at %0d (%0d edges later), desc_ready low from %0d",
+                 names[cause], cause_edge, set_edge, set_edge - cause_edge, set_edge + 2);
+        if (set_edge < cause_edge || set_edge > cause_edge + ERROR_SETTLE) begin
+          fail($sformatf("ERROR.%s set %0d edges after its event, expected 0 to %0d", names[cause], set_edge - cause_edge, ERROR_SETTLE));
+        end
+        reads = check_error_reads(cause, set_edge, start_edge, edge_count - 2);
+        $display("halt on %s: %0d ERROR reads agree with that edge", names[cause], reads);
+        if (reads == 0) begin
+          fail($sformatf("no ERROR read accepted around the %s error", names[cause]));
+        end
+      end
+    end else begin
+      for (longint edge_index = cause_edge + ERROR_SETTLE + 2; edge_index <= edge_count; edge_index++) begin
+        if (!hist_desc_ready[int'(edge_index % longint'(HISTORY))]) begin
+          fail($sformatf("desc_ready low at edge %0d after an %s error with HALT_ON_ERROR clear", edge_index, names[cause]));
+          break;
+        end
+      end
+    end
+    stop_error_polling();
+    if (holder >= 0) begin
+      cu_hold_residual[holder] = 1'b0;
+    end
+
+    // descriptors on offer: taken at once, or held until a write resumes intake
+    cus_before = cu_total;
+    add_cu(random_cu(3));
+    add_cu(random_cu(3));
+    desc_paused = 1'b0;
+    by_control = cause % 2 == 1;
+    if (halt) begin
+      wait_slots_free(names[cause]);
+      cycles(64);
+      if (cu_total != cus_before) begin
+        fail($sformatf("%0d descriptors taken while intake was halted on an %s error", cu_total - cus_before, names[cause]));
+      end
+      if (!desc_offering) begin
+        fail("stimulus: no descriptor on offer when intake resumes");
+      end
+      if (by_control) begin
+        register_name = "CONTROL";
+        write_control(32'h1);
+        expected = write_accept_edge + 2;
+      end else begin
+        register_name = "ERROR";
+        clear_error_bits();
+        expected = write_accept_edge + 3;
+      end
+      wait_take(write_accept_edge, 100);
+      $display("halt on %s: resumed by a write of %s at edge %0d, next descriptor taken at %0d", names[cause],
+               register_name, write_accept_edge, desc_take_edge);
+      if (desc_take_edge != expected) begin
+        fail($sformatf("intake resumed by a write of %s at edge %0d took its first descriptor at %0d, expected %0d",
+                       register_name, write_accept_edge, desc_take_edge, expected));
+      end
+    end else begin
+      cycles(8);
+      if (cu_total == cus_before) begin
+        fail($sformatf("no descriptor taken after an %s error with HALT_ON_ERROR clear", names[cause]));
+      end
+    end
+    wait_drained();
+    expect_error_bits(halt && !by_control ? 4'b0000 : 4'(1 << cause));
+    clear_error_bits();
+    write_control(32'h1);
+  endtask
+
+  // A descriptor first offered at E + after, where E is the set edge of a stray beat's
+  // error: taken at once up to E+1, held from E+2 until intake resumes.
+  task automatic set_edge_round(input int after, output bit met);
+    longint target;
+    longint cause_edge;
+    longint set_edge;
+    longint offer_edge;
+    longint expected;
+    longint taken;
+    longint resume_edge;
+
+    quiet_settings();
+    write_control(32'h3);
+    desc_paused = 1'b1;
+    add_cu(plain_cu(VVC, 3, 3, DCT2, DST7));
+    cycles(8);
+    target = edge_count + 8;
+    stray_from_edge = target;
+    desc_from_edge = target + stray_delay + after;
+    desc_paused = 1'b0;
+    stray_error(cause_edge);
+    while (!desc_offering) begin
+      cycles(1);
+    end
+    offer_edge = desc_offer_edge;
+    desc_from_edge = 0;
+    cycles(int'(ERROR_SETTLE));
+    set_edge = cause_edge + stray_delay;
+    met = cause_edge == target && offer_edge == set_edge + after;
+    expected = offer_edge <= set_edge + 1 ? offer_edge : -1;
+    taken = desc_take_edge >= offer_edge ? desc_take_edge : -1;
+    $display("descriptor first offered at E%s%0d of a halt (E = %0d): %s", after < 0 ? "" : "+", after, set_edge,
+             taken < 0 ? "held" : $sformatf("taken at %0d", taken));
+    if (taken != expected) begin
+      fail($sformatf("descriptor first offered at edge %0d, ERROR set at %0d: taken at %0d, expected %0d (-1 is held)",
+                     offer_edge, set_edge, taken, expected));
+    end
+
+    // a descriptor taken at the halt is processed and finishes
+    wait_slots_free("descriptor taken at the halt");
+    write_control(32'h1);
+    resume_edge = write_accept_edge;
+    if (taken < 0) begin
+      wait_take(resume_edge, 100);
+      if (desc_take_edge != resume_edge + 2) begin
+        fail($sformatf("held descriptor taken at %0d after HALT_ON_ERROR was cleared at %0d, expected %0d", desc_take_edge, resume_edge, resume_edge + 2));
+      end
+    end
+    wait_drained();
+    clear_error_bits();
+  endtask
+
+  // expected desc_ready in a meeting round, where nothing but the halt holds it low
+  function automatic bit meet_halted(input int kind, input longint write_edge, input longint set_edge, input longint edge_index);
+    bit halt;
+    bit error;
+
+    case (kind)
+      MEET_CLEAR: begin
+        halt = 1'b1;
+        error = edge_index < write_edge + 1 || (edge_index >= set_edge && (set_edge >= write_edge + 1 || edge_index < write_edge + 1));
+      end
+      MEET_HALT_SET: begin
+        halt = edge_index >= write_edge;
+        error = edge_index >= set_edge;
+      end
+      default: begin
+        halt = edge_index < write_edge;
+        error = edge_index >= set_edge;
+      end
+    endcase
+    return halt && error;
+  endfunction
+
+  function automatic longint meet_take(input int kind, input longint write_edge, input longint set_edge, input longint offer_edge);
+    for (longint edge_index = offer_edge; edge_index <= write_edge + MEET_WINDOW; edge_index++) begin
+      if (!meet_halted(kind, write_edge, set_edge, edge_index - 2)) begin
+        return edge_index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A write and a stray beat's ERROR bit timed to meet: the bit is set at W + 1 + offset
+  // for a write that clears ERROR, and at W + offset for a write of HALT_ON_ERROR.
+  // One descriptor is offered from W + after (MEET_CLEAR: from before the write).
+  task automatic meet_round(input int kind, input int offset, input int after, output bit met);
+    string names [3];
+    longint cause_edge;
+    longint first_edge;
+    longint offer_edge;
+    longint write_edge;
+    longint predicted;
+    longint set_edge;
+    longint expected;
+    longint taken;
+    logic [3:0] bits;
+
+    names = '{"ERROR cleared", "HALT_ON_ERROR set", "HALT_ON_ERROR cleared"};
+    quiet_settings();
+    clear_error_bits();
+    desc_paused = 1'b1;
+    if (kind == MEET_CLEAR) begin
+      write_control(32'h3);
+      stray_error(cause_edge);
+      cycles(int'(ERROR_SETTLE) + 8);
+    end else begin
+      write_control(kind == MEET_HALT_SET ? 32'h1 : 32'h3);
+    end
+    add_cu(plain_cu(AVS3, 2, 3, DCT2, DCT2));
+    if (kind == MEET_CLEAR) begin
+      desc_paused = 1'b0;
+    end
+    cycles(8);
+
+    // the write goes out at an axi_clk edge, the stray beat and descriptor are timed from it
+    first_edge = edge_count + 16 + stray_delay;
+    first_edge += (first_edge - last_axi_edge) % 2;
+    predicted = first_edge + halt_write_wait;
+    stray_from_edge = predicted + (kind == MEET_CLEAR ? 1 : 0) + offset - stray_delay;
+    if (kind != MEET_CLEAR) begin
+      desc_from_edge = predicted + after;
+      desc_paused = 1'b0;
+    end
+    inject_free_tag = 3;
+    res_stray = 1'b1;
+    write_from_edge = first_edge;
+    case (kind)
+      MEET_CLEAR: write_expect(ADDRESS_ERROR, 32'hF, 4'hF, RESPONSE_OKAY);
+      MEET_HALT_SET: write_control(32'h3);
+      default: write_control(32'h1);
+    endcase
+    write_from_edge = 0;
+    write_edge = write_accept_edge;
+    for (int wait_cycles = 0; wait_cycles < 200 && (res_stray || res_free_tag); wait_cycles++) begin
+      cycles(1);
+    end
+    cause_edge = error_cause_edge[ERROR_RESIDUAL];
+    stray_from_edge = 0;
+    desc_from_edge = 0;
+    while (edge_count < write_edge + MEET_WINDOW + 2) begin
+      cycles(1);
+    end
+
+    set_edge = cause_edge + stray_delay;
+    offer_edge = desc_offer_edge;
+    met = set_edge - write_edge == (kind == MEET_CLEAR ? 1 : 0) + offset;
+    expected = meet_take(kind, write_edge, set_edge, offer_edge);
+    taken = desc_take_edge >= offer_edge ? desc_take_edge : -1;
+    $display("%s by a write at edge %0d, ERROR.RESIDUAL set at %0d, descriptor offered from %0d: %s", names[kind], write_edge,
+             set_edge, offer_edge, taken < 0 ? "held" : $sformatf("taken at %0d", taken));
+    if (taken != expected) begin
+      fail($sformatf("%s by a write at edge %0d with ERROR set at %0d: descriptor offered from %0d taken at %0d, expected %0d (-1 is held)",
+                     names[kind], write_edge, set_edge, offer_edge, taken, expected));
+    end
+
+    // the bit that meets the clearing write stays set
+    bits = kind == MEET_CLEAR && set_edge <= write_edge ? 4'b0000 : 4'b0010;
+    expect_error_bits(bits);
+    write_control(32'h1);
+    wait_drained();
+    clear_error_bits();
+  endtask
+
+  // ENABLE and HALT_ON_ERROR in one write while an ERROR bit is set
+  task automatic halt_enable_writes();
+    longint cause_edge;
+    longint write_edge;
+    int cus_before;
+
+    quiet_settings();
+    write_control(32'h1);
+    desc_paused = 1'b1;
+    stray_error(cause_edge);
+    cycles(int'(ERROR_SETTLE) + 8);
+    cus_before = cu_total;
+    add_cu(plain_cu(VVC, 2, 2, DST7, DST7));
+
+    write_control(32'h0);
+    desc_paused = 1'b0;
+    cycles(40);
+    write_control(32'h3);
+    write_edge = write_accept_edge;
+    cycles(100);
+    read_expect(ADDRESS_CONTROL, 32'h3);
+    if (cu_total != cus_before) begin
+      fail("descriptor taken after a write of 0x3 while an ERROR bit is 1");
+    end
+    write_control(32'h1);
+    write_edge = write_accept_edge;
+    wait_take(write_edge, 100);
+    if (desc_take_edge != write_edge + 2) begin
+      fail($sformatf("write of 0x1 at edge %0d while halted: descriptor taken at %0d, expected %0d", write_edge, desc_take_edge, write_edge + 2));
+    end
+    wait_drained();
+
+    // disabled and halted at once, then both released by one write
+    cus_before = cu_total;
+    write_control(32'h2);
+    add_cu(plain_cu(AVS3, 3, 2, DCT2, DCT8));
+    cycles(100);
+    if (cu_total != cus_before) begin
+      fail("descriptor taken after a write of 0x2 while an ERROR bit is 1");
+    end
+    write_control(32'h1);
+    write_edge = write_accept_edge;
+    wait_take(write_edge, 100);
+    if (desc_take_edge != write_edge + 2) begin
+      fail($sformatf("write of 0x1 at edge %0d while disabled and halted: descriptor taken at %0d, expected %0d", write_edge, desc_take_edge, write_edge + 2));
+    end
+    wait_drained();
+    expect_error_bits(4'b0010);
+    clear_error_bits();
+  endtask
+
+  // halted in mid-traffic, with a descriptor on offer through a core reset
+  task automatic halt_core_reset();
+    longint cause_edge;
+    longint set_edge;
+    longint release_edge;
+    int reads_before;
+    logic [31:0] data;
+
+    quiet_settings();
+    quantizer_settings.latency = 16'd24;
+    write_control(32'h3);
+    add_random(3, 3);
+    while (pending.size() > 0 || desc_offering) begin
+      cycles(1);
+    end
+    stray_error(cause_edge);
+    cycles(int'(ERROR_SETTLE) + 8);
+    add_cu(random_cu(3));
+    cycles(24);
+    if (!desc_offering || busy_count() == 0) begin
+      fail("stimulus: core reset while halted has no descriptor on offer or no CU in flight");
+    end
+
+    // ERROR is polled into the reset, and read again in the first cycle after it
+    reads_before = reads_after_core_reset;
+    desc_hold_in_reset = 1'b1;
+    start_error_polling();
+    release_edge = edge_count + CORE_RESET_EDGES + 3;
+    fork
+      core_reset(CORE_RESET_EDGES);
+      begin
+        cycles(CORE_RESET_EDGES / 2);
+        register_polling = 1'b0;
+        cycles(8);
+        read_from_edge = release_edge + 1 - halt_read_wait;
+        read_register(ADDRESS_ERROR, data);
+        read_from_edge = 0;
+      end
+    join
+    desc_hold_in_reset = 1'b0;
+    wait_take(reset_end_edge, 100);
+    $display("core reset while halted: F1 at edge %0d, ERROR read accepted at %0d, held descriptor taken at %0d", reset_end_edge,
+             last_read_accept_edge, desc_take_edge);
+    if (desc_take_edge != reset_end_edge + 2) begin
+      fail($sformatf("descriptor held through a core reset while halted taken at %0d, expected F1+2 = %0d", desc_take_edge, reset_end_edge + 2));
+    end
+    if (reads_after_core_reset == reads_before) begin
+      fail("no ERROR read accepted in the first cycle after the core reset");
+    end
+    read_expect(ADDRESS_CONTROL, 32'h3);
+    read_expect(ADDRESS_ERROR, 32'h0);
+    wait_drained();
+
+    // HALT_ON_ERROR kept its value, so the next error halts again
+    desc_paused = 1'b1;
+    stray_error(cause_edge);
+    cycles(int'(ERROR_SETTLE) + 16);
+    set_edge = halt_edge_seen(cause_edge, edge_count);
+    if (set_edge < 0) begin
+      fail("intake not halted by the first error after a core reset");
+    end else if (set_edge - cause_edge != stray_delay) begin
+      fail($sformatf("after a core reset a stray beat's error halted intake %0d edges after it, expected %0d", set_edge - cause_edge, stray_delay));
+    end
+    write_control(32'h1);
+    desc_paused = 1'b0;
+    clear_error_bits();
+    wait_drained();
+  endtask
+
+  // halted in mid-traffic, with a descriptor on offer through an AXI4-Lite reset
+  task automatic halt_axi_reset();
+    longint cause_edge;
+    int reads_before;
+    int writes_before;
+    logic [31:0] data;
+    logic [1:0] response;
+
+    // a read response held back by rready when the reset falls is lost with it
+    axi_lost = 1'b0;
+    rready_hold = 1000;
+    fork
+      axi_read(ADDRESS_ID, data, response);
+      begin
+        while (s_axi_rvalid !== 1'b1) begin
+          @(negedge clk);
+        end
+        cycles(4);
+        fork
+          axi_reset(AXI_RESET_CYCLES);
+          begin
+            while (axi_reset_left == 0) begin
+              @(negedge clk);
+            end
+            rready_hold = 0;
+          end
+        join
+      end
+    join
+    if (!axi_lost) begin
+      fail("a read response waiting at s_axi_aresetn was not dropped by the master");
+    end
+    cycles(8);
+
+    quiet_settings();
+    quantizer_settings.latency = 16'd24;
+    write_control(32'h3);
+    add_random(3, 3);
+    while (pending.size() > 0 || desc_offering) begin
+      cycles(1);
+    end
+    stray_error(cause_edge);
+    cycles(int'(ERROR_SETTLE) + 8);
+    add_cu(random_cu(3));
+    cycles(24);
+    if (!desc_offering || busy_count() == 0) begin
+      fail("stimulus: AXI4-Lite reset while halted has no descriptor on offer or no CU in flight");
+    end
+
+    reads_before = first_axi_reads;
+    writes_before = first_axi_writes;
+    fork
+      axi_reset(AXI_RESET_CYCLES);
+      begin
+        while (axi_reset_left == 0) begin
+          @(negedge clk);
+        end
+        fork
+          read_expect(ADDRESS_ERROR, 32'h2);
+          write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
+        join
+      end
+    join
+    $display("AXI4-Lite reset while halted: A1 at edge %0d, held descriptor taken at %0d", axi_reset_start_edge, desc_take_edge);
+    if (desc_take_edge != axi_reset_start_edge + 2) begin
+      fail($sformatf("descriptor held through an AXI4-Lite reset while halted taken at %0d, expected A1+2 = %0d", desc_take_edge, axi_reset_start_edge + 2));
+    end
+    if (first_axi_reads == reads_before || first_axi_writes == writes_before) begin
+      fail("no read or no write offered in the first axi_clk cycle after the AXI4-Lite reset");
+    end
+    read_expect(ADDRESS_CONTROL, CONTROL_RESET);
+    wait_drained();
+    expect_error_bits(4'b0010);
+    clear_error_bits();
+  endtask
+
+  task automatic test_halt();
+    bit met;
+    int count;
+
+    quiet_settings();
+    wait_drained();
+    clear_error_bits();
+    halt_registers();
+    calibrate_stray();
+
+    for (int cause = 0; cause < 4; cause++) begin
+      for (int halt = 1; halt >= 0; halt--) begin
+        halt_cause_round(cause, halt[0]);
+      end
+    end
+
+    // the last descriptor after the ERROR bit is set
+    count = 0;
+    for (int after = 0; after <= 3; after++) begin
+      set_edge_round(after, met);
+      count += met;
+    end
+    if (count != 4) begin
+      fail($sformatf("descriptors met the set edge of the error in %0d of 4 rounds", count));
+    end
+
+    // writes that meet an ERROR bit being set
+    count = 0;
+    for (int offset = -1; offset <= 1; offset++) begin
+      meet_round(MEET_CLEAR, offset, 0, met);
+      count += met && offset == 0;
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      for (int after = 1; after <= 2; after++) begin
+        meet_round(MEET_HALT_SET, offset, after, met);
+        count += met && offset == 0 && after == 2;
+      end
+    end
+    for (int offset = -1; offset <= 0; offset++) begin
+      meet_round(MEET_HALT_CLEAR, offset, 1, met);
+      count += met && offset == 0;
+    end
+    if (count != 3) begin
+      fail($sformatf("only %0d of the 3 writes timed to meet an ERROR bit being set met it", count));
+    end
+
+    halt_enable_writes();
+    halt_core_reset();
+    halt_axi_reset();
+    write_control(32'h1);
+    sweep_registers();
+  endtask
+
   task automatic test_random();
     quantizer_settings.latency = 16'(draw_range(4, 120));
     quantizer_settings.ready_percent = 8'd80;
@@ -3336,6 +4147,28 @@
     sweep_registers();
   endtask
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "modes_vvc": test_modes(VVC);
+      "modes_avs3": test_modes(AVS3);
+      "backpressure": test_backpressure();
+      "quantizer": test_quantizer();
+      "core_reset": test_core_reset();
+      "axi_reset": test_axi_reset();
+      "registers": test_registers();
+      "interleave": test_interleave();
+      "errors": test_errors();
+      "random": test_random();
+      "halt": test_halt();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  string test_list;
+  int    separator;
+
   initial begin
     period_ns = 1.0;
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -3377,6 +4210,21 @@
     control_enable = 1'b1;
     control_before = CONTROL_RESET;
     enable_off_edge = 0;
+    control_halt = 1'b0;
+    halt_previous = 1'b0;
+    halt_change_edge = 0;
+    halt_off_edge = -16;
+    desc_take_edge = -1;
+    desc_from_edge = 0;
+    stray_from_edge = 0;
+    write_from_edge = 0;
+    read_from_edge = 0;
+    axi_reset_start_edge = -1;
+    desc_offer_edge = -1;
+    last_axi_edge = 0;
+    halt_read_wait = 4;
+    halt_write_wait = 4;
+    stray_delay = 0;
     desc_offering = 1'b0;
     desc_hold_in_reset = 1'b0;
     desc_paused = 1'b0;
@@ -3484,21 +4332,21 @@
     started = 1'b1;
 
     power_up();
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "modes_vvc": test_modes(VVC);
-      "modes_avs3": test_modes(AVS3);
-      "backpressure": test_backpressure();
-      "quantizer": test_quantizer();
-      "core_reset": test_core_reset();
-      "axi_reset": test_axi_reset();
-      "registers": test_registers();
-      "interleave": test_interleave();
-      "errors": test_errors();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // a run may name several tests, separated by commas, which run in turn
+    test_list = test_name;
+    while (test_list.len() > 0) begin
+      separator = test_list.len();
+      for (int index = 0; index < test_list.len(); index++) begin
+        if (test_list[index] == ",") begin
+          separator = index;
+          break;
+        end
+      end
+      test_name = test_list.substr(0, separator - 1);
+      test_list = separator + 1 < test_list.len() ? test_list.substr(separator + 1, test_list.len() - 1) : "";
+      run_test(test_name);
+    end
 
     // every run ends drained, with the register file in agreement with the ports
     // and every unit gate closed
--- a/tb/rte_tb_pkg.sv
+++ b/tb/rte_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam logic [7:0] ADDRESS_REGION_COUNT = 8'h14;
   localparam logic [7:0] ADDRESS_REJECTED = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h52544501;
+  localparam logic [31:0] ID_VALUE = 32'h52544502;
   localparam logic [31:0] CONTROL_RESET = 32'h00000001;
 
   localparam int ERROR_UNSUPPORTED = 0;
