`timescale 1ns/1ps

// The scheduler issues from the slot table of the descriptor intake and the
// state of the scoreboard, so the three run together here.
module rte_scheduler_tb;
  import rte_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;

  logic                               allocate_valid;
  logic [1:0]                         allocate_slot;
  logic                               allocate_supported;
  logic                               tag_error;
  logic                               intake_hold;
  logic [SLOTS-1:0]                   slot_standard;
  logic [SLOTS-1:0][LAMBDA_BITS-1:0]  slot_lambda;
  logic [SLOTS-1:0][1:0]              slot_last_region;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_width;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_height;
  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_horizontal;
  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_vertical;

  logic [SLOTS-1:0][REGIONS-1:0] region_filled_set = '0;
  logic [SLOTS-1:0]              residual_closed_set = '0;
  logic [SLOTS-1:0]              cost_closed_set = '0;
  logic [SLOTS-1:0]              slot_busy;
  logic [SLOTS-1:0]              slot_supported;
  logic [SLOTS-1:0]              slot_issuable;
  logic [SLOTS-1:0][1:0]         slot_next_region;
  logic [SLOTS-1:0][SLOTS-1:0]   slot_older;
  logic                          issue_valid;
  logic [1:0]                    issue_slot;

  logic        forward_command_valid;
  logic        forward_command_ready = 1'b0;
  logic        stream_command_valid;
  logic        stream_command_ready = 1'b0;
  logic [1:0]  command_tag;
  logic [1:0]  command_region;
  logic        command_standard;
  logic [2:0]  command_log2_width;
  logic [2:0]  command_log2_height;
  logic [1:0]  command_type_horizontal;
  logic [1:0]  command_type_vertical;
  logic [2:0]  command_x_word;
  logic [2:0]  command_y_quad;
  logic        inverse_command_valid;
  logic        inverse_command_ready = 1'b0;
  logic [1:0]  inverse_command_tag;
  logic [1:0]  inverse_command_region;
  logic        inverse_command_standard;
  logic [2:0]  inverse_command_log2_width;
  logic [2:0]  inverse_command_log2_height;
  logic [1:0]  inverse_command_type_horizontal;
  logic [1:0]  inverse_command_type_vertical;
  logic        dq_head_valid;
  logic [1:0]  dq_head_tag;
  logic [1:0]  dq_head_region;
  logic [2:0]  dq_head_log2_width;
  logic [2:0]  dq_head_log2_height;
  logic        dq_region_done = 1'b0;
  logic [15:0] dq_region_rate = '0;
  logic        distortion_head_valid;
  logic [1:0]  distortion_head_tag;
  logic [1:0]  distortion_head_region;
  logic [2:0]  distortion_head_log2_width;
  logic [2:0]  distortion_head_log2_height;
  logic        distortion_head_cu_last;
  logic [15:0] distortion_head_rate;
  logic        distortion_start = 1'b0;

  rte_desc_in u_desc_in (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .control_enable         (1'b1),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_data              (desc_data),
    .slot_busy              (slot_busy),
    .intake_count           (2'd0),
    .intake_pop             (1'b0),
    .intake_hold            (intake_hold),
    .allocate_valid         (allocate_valid),
    .allocate_slot          (allocate_slot),
    .allocate_supported     (allocate_supported),
    .tag_error              (tag_error),
    .slot_standard          (slot_standard),
    .slot_lambda            (slot_lambda),
    .slot_last_region       (slot_last_region),
    .region_x_word          (region_x_word),
    .region_y_quad          (region_y_quad),
    .region_log2_width      (region_log2_width),
    .region_log2_height     (region_log2_height),
    .region_type_horizontal (region_type_horizontal),
    .region_type_vertical   (region_type_vertical)
  );

  rte_scoreboard u_scoreboard (
    .clk                 (clk),
    .rst_n               (rst_n),
    .allocate_valid      (allocate_valid),
    .allocate_slot       (allocate_slot),
    .allocate_supported  (allocate_supported),
    .slot_last_region    (slot_last_region),
    .region_filled_set   (region_filled_set),
    .residual_closed_set (residual_closed_set),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .cost_closed_set     (cost_closed_set),
    .slot_busy           (slot_busy),
    .slot_supported      (slot_supported),
    .slot_issuable       (slot_issuable),
    .slot_next_region    (slot_next_region),
    .slot_older          (slot_older)
  );

  rte_scheduler dut (.*);

  always #0.5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  typedef struct {
    int         slot;
    int         region;
    bit         standard;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [1:0] type_horizontal;
    logic [1:0] type_vertical;
    logic [2:0] x_word;
    logic [2:0] y_quad;
    bit         cu_last;
    logic [15:0] rate;
  } issue_t;

  // CUs in the slots
  logic [63:0] offered [SLOTS];
  logic [63:0] descriptor [SLOTS];
  rte_model_pkg::regions_t regions [SLOTS];
  int  region_count [SLOTS];
  bit  busy [SLOTS];
  bit  claimed [SLOTS];
  bit  filled [SLOTS][REGIONS];
  int  next_issue [SLOTS];
  bit  residual_closed [SLOTS];
  bit  cost_closed [SLOTS];
  int  allocated_at [SLOTS];
  bit  isp [SLOTS];
  int  fill_time [SLOTS][REGIONS];
  int  reconstructed_time [SLOTS][REGIONS];

  // prediction and the lanes around the scheduler
  int  next_fill [SLOTS];
  int  fill_delay [SLOTS];
  int  close_delay [SLOTS];
  int  cost_delay [SLOTS];
  bit  cost_armed [SLOTS];
  int  dq_delay = 0;
  int  distortion_delay = 0;

  // every region in issue order, with the positions of the three readers
  issue_t issued [$];
  int inverse_taken = 0;
  int dq_done = 0;
  int distortion_started = 0;
  int forward_taken = 0;
  bit forward_pending = 1'b0;
  bit stream_pending = 1'b0;

  int edges = 0;
  int regions_issued = 0;
  int allocations = 0;
  int passes = 0;
  int isp_waits = 0;
  int split_seen [7];
  int unsupported_seen = 0;
  int ready_percent = 70;
  int fill_scale = 20;
  int unsupported_percent = 10;
  bit offering = 1'b1;
  bit descriptor_taken = 1'b0;

  function automatic logic [63:0] random_descriptor(input int slot, input bit want_supported);
    logic [63:0] value;
    rte_model_pkg::regions_t tiles;
    do begin
      value = {$urandom(), $urandom()};
      value[1:0] = 2'(slot);
      if (want_supported) begin
        value[5:3] = 3'($urandom_range(2, 5));
        value[8:6] = 3'($urandom_range(2, 5));
        value[11:9] = 3'($urandom_range(0, 6));
        value[2] = (value[11:9] == 3'd1 || value[11:9] == 3'd2) ? 1'b0
                 : (value[11:9] >= 3'd5) ? 1'b1 : value[2];
      end
    end while ((rte_model_pkg::tile(value, tiles) > 0) != want_supported);
    return value;
  endfunction

  function automatic bit issuable(input int slot);
    return busy[slot] && region_count[slot] > 0 && next_issue[slot] < region_count[slot] && filled[slot][next_issue[slot]];
  endfunction

  function automatic int oldest_issuable();
    int choice;
    choice = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (issuable(slot) && (choice < 0 || allocated_at[slot] < allocated_at[choice])) begin
        choice = slot;
      end
    end
    return choice;
  endfunction

  // stimulus at falling edges
  always @(negedge clk) begin
    int candidates [$];
    int slot;

    region_filled_set <= '0;
    residual_closed_set <= '0;
    cost_closed_set <= '0;
    dq_region_done <= 1'b0;
    distortion_start <= 1'b0;

    if (rst_n) begin
      // descriptors only for free tags
      if (!desc_valid || descriptor_taken) begin
        desc_valid <= 1'b0;
        candidates.delete();
        for (int other = 0; other < SLOTS; other++) begin
          if (!slot_busy[other] && !busy[other] && !claimed[other]) candidates.push_back(other);
        end
        if (offering && candidates.size() > 0 && $urandom_range(0, 3) == 0) begin
          slot = candidates[$urandom_range(0, candidates.size() - 1)];
          offered[slot] = random_descriptor(slot, $urandom_range(0, 99) >= unsupported_percent);
          desc_valid <= 1'b1;
          desc_data <= offered[slot];
          claimed[slot] = 1'b1;
        end
      end

      // Residual arrives region by region. A later ISP region's residual
      // follows the reconstruction of the region before it.
      for (int other = 0; other < SLOTS; other++) begin
        if (busy[other] && region_count[other] > 0 && next_fill[other] < region_count[other]) begin
          if (fill_delay[other] < 0 && (!isp[other] || next_fill[other] == 0
                                        || reconstructed_time[other][next_fill[other] - 1] >= 0)) begin
            fill_delay[other] = $urandom_range(1, fill_scale);
          end
          if (fill_delay[other] > 0 && --fill_delay[other] == 0) begin
            region_filled_set[other][next_fill[other]] <= 1'b1;
            fill_time[other][next_fill[other]] = edges;
            if (next_fill[other] == region_count[other] - 1) begin
              residual_closed_set[other] <= 1'b1;
            end
            next_fill[other]++;
            fill_delay[other] = -1;
          end
        end
        if (busy[other] && region_count[other] == 0 && close_delay[other] > 0) begin
          if (--close_delay[other] == 0) begin
            residual_closed_set[other] <= 1'b1;
          end
        end
        if (busy[other] && cost_armed[other] && --cost_delay[other] == 0) begin
          cost_closed_set[other] <= 1'b1;
          cost_armed[other] = 1'b0;
        end
      end

      // quantizer: a region returns after its coefficients have left
      if (dq_head_valid && dq_done < forward_taken) begin
        if (dq_delay == 0) begin
          dq_delay = $urandom_range(1, 12);
        end else if (--dq_delay == 0) begin
          dq_region_done <= 1'b1;
          dq_region_rate <= 16'($urandom());
        end
      end

      // distortion unit
      if (distortion_head_valid) begin
        if (distortion_delay == 0) begin
          distortion_delay = $urandom_range(1, 10);
        end else if (--distortion_delay == 0) begin
          distortion_start <= 1'b1;
        end
      end

      forward_command_ready <= ($urandom_range(0, 99) < ready_percent);
      stream_command_ready <= ($urandom_range(0, 99) < ready_percent);
      inverse_command_ready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  // edges
  always @(posedge clk) begin
    int choice;
    issue_t entry;
    rte_model_pkg::region_t tile;

    edges++;
    descriptor_taken = desc_valid && desc_ready;
    if (rst_n) begin
      check(!tag_error, "descriptor dropped for a busy tag");

      // issue: the oldest CU with its next region filled, once the last
      // command has been taken by both the lane and the read stream
      choice = oldest_issuable();
      check(issue_valid == (choice >= 0 && !forward_pending && !stream_pending),
            $sformatf("issue_valid %b, oldest issuable slot %0d, commands pending %b%b",
                      issue_valid, choice, forward_pending, stream_pending));
      if (issue_valid && choice >= 0) begin
        check(issue_slot == 2'(choice), $sformatf("issue from slot %0d, expected the oldest issuable slot %0d", issue_slot, choice));
        for (int other = 0; other < SLOTS; other++) begin
          if (other != choice && busy[other] && allocated_at[other] < allocated_at[choice]) begin
            passes++;
            if (isp[other] && next_issue[other] < region_count[other]) isp_waits++;
          end
        end
        tile = regions[choice][next_issue[choice]];
        entry.slot = choice;
        entry.region = next_issue[choice];
        entry.standard = descriptor[choice][2];
        entry.log2_width = 3'($clog2(tile.width));
        entry.log2_height = 3'($clog2(tile.height));
        entry.type_horizontal = 2'(tile.type_horizontal);
        entry.type_vertical = 2'(tile.type_vertical);
        entry.x_word = 3'(tile.x / 4);
        entry.y_quad = 3'(tile.y / 4);
        entry.cu_last = (next_issue[choice] == region_count[choice] - 1);
        entry.rate = '0;
        check(fill_time[choice][entry.region] >= 0 && fill_time[choice][entry.region] < edges,
              $sformatf("slot %0d region %0d issued before its residual", choice, entry.region));
        if (isp[choice] && entry.region > 0) begin
          check(reconstructed_time[choice][entry.region - 1] >= 0,
                $sformatf("ISP slot %0d region %0d issued before region %0d was reconstructed", choice, entry.region, entry.region - 1));
        end
        issued.push_back(entry);
        regions_issued++;
        next_issue[choice]++;
        forward_pending = 1'b1;
        stream_pending = 1'b1;
      end else begin
        if (forward_pending && forward_command_ready) begin
          forward_pending = 1'b0;
          forward_taken++;
        end
        if (stream_pending && stream_command_ready) begin
          stream_pending = 1'b0;
        end
      end

      // inverse lane commands in issue order
      if (inverse_command_valid && inverse_command_ready) begin
        entry = issued[inverse_taken];
        check(inverse_command_tag == 2'(entry.slot) && inverse_command_region == 2'(entry.region)
              && inverse_command_standard == entry.standard
              && inverse_command_log2_width == entry.log2_width && inverse_command_log2_height == entry.log2_height
              && inverse_command_type_horizontal == entry.type_horizontal
              && inverse_command_type_vertical == entry.type_vertical,
              $sformatf("inverse command %0d/%0d, expected %0d/%0d", inverse_command_tag, inverse_command_region,
                        entry.slot, entry.region));
        inverse_taken++;
      end

      // dequantized head, then the distortion head with the rate
      if (dq_region_done) begin
        check(dq_head_valid, "dq_region_done with no region expected");
        issued[dq_done].rate = dq_region_rate;
        dq_done++;
      end
      if (distortion_start) begin
        entry = issued[distortion_started];
        check(distortion_head_valid && distortion_head_tag == 2'(entry.slot) && distortion_head_region == 2'(entry.region)
              && distortion_head_log2_width == entry.log2_width && distortion_head_log2_height == entry.log2_height
              && distortion_head_cu_last == entry.cu_last && distortion_head_rate == entry.rate,
              $sformatf("distortion head %0d/%0d last %b rate %h, expected %0d/%0d last %b rate %h",
                        distortion_head_tag, distortion_head_region, distortion_head_cu_last, distortion_head_rate,
                        entry.slot, entry.region, entry.cu_last, entry.rate));
        reconstructed_time[entry.slot][entry.region] = edges;
        if (entry.cu_last) begin
          cost_armed[entry.slot] = 1'b1;
          cost_delay[entry.slot] = $urandom_range(2, 20);
        end
        distortion_started++;
      end

      // slot state as the scoreboard keeps it
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (busy[slot]) begin
          for (int region = 0; region < REGIONS; region++) filled[slot][region] |= region_filled_set[slot][region];
          residual_closed[slot] |= residual_closed_set[slot];
          cost_closed[slot] |= cost_closed_set[slot];
          if (residual_closed[slot] && cost_closed[slot]) begin
            check(next_issue[slot] == region_count[slot], $sformatf("slot %0d released with regions unissued", slot));
            busy[slot] = 1'b0;
          end
        end
      end

      // allocation by the descriptor intake
      if (allocate_valid) begin
        int slot;
        slot = allocate_slot;
        check(!tag_error && claimed[slot], $sformatf("allocation of slot %0d not offered", slot));
        descriptor[slot] = offered[slot];
        region_count[slot] = rte_model_pkg::tile(descriptor[slot], regions[slot]);
        check(allocate_supported == (region_count[slot] > 0),
              $sformatf("descriptor %h supported %b, expected %0d regions", descriptor[slot], allocate_supported, region_count[slot]));
        claimed[slot] = 1'b0;
        busy[slot] = 1'b1;
        isp[slot] = (descriptor[slot][11:9] == 3'd1 || descriptor[slot][11:9] == 3'd2);
        for (int region = 0; region < REGIONS; region++) begin
          filled[slot][region] = 1'b0;
          fill_time[slot][region] = -1;
          reconstructed_time[slot][region] = -1;
        end
        next_issue[slot] = 0;
        next_fill[slot] = 0;
        fill_delay[slot] = -1;
        residual_closed[slot] = 1'b0;
        cost_closed[slot] = 1'b0;
        cost_armed[slot] = 1'b0;
        allocated_at[slot] = allocations++;
        if (region_count[slot] > 0) begin
          split_seen[descriptor[slot][11:9]]++;
        end else begin
          unsupported_seen++;
          close_delay[slot] = $urandom_range(1, 30);
          cost_armed[slot] = 1'b1;
          cost_delay[slot] = $urandom_range(1, 30);
        end
      end
    end
  end

  // forward command after each edge: the region as the interface tiles it
  always @(negedge clk) begin
    issue_t entry;
    if (rst_n) begin
      check(forward_command_valid == forward_pending && stream_command_valid == stream_pending,
            $sformatf("command valids %b%b, expected %b%b", forward_command_valid, stream_command_valid,
                      forward_pending, stream_pending));
      if ((forward_pending || stream_pending) && issued.size() > 0) begin
        entry = issued[issued.size() - 1];
        check(command_tag == 2'(entry.slot) && command_region == 2'(entry.region) && command_standard == entry.standard
              && command_log2_width == entry.log2_width && command_log2_height == entry.log2_height
              && command_type_horizontal == entry.type_horizontal && command_type_vertical == entry.type_vertical
              && command_x_word == entry.x_word && command_y_quad == entry.y_quad,
              $sformatf("command %0d/%0d size %0d,%0d types %0d,%0d at %0d,%0d; expected %0d/%0d size %0d,%0d types %0d,%0d at %0d,%0d",
                        command_tag, command_region, command_log2_width, command_log2_height,
                        command_type_horizontal, command_type_vertical, command_x_word, command_y_quad,
                        entry.slot, entry.region, entry.log2_width, entry.log2_height,
                        entry.type_horizontal, entry.type_vertical, entry.x_word, entry.y_quad));
      end
      check(inverse_command_valid == (inverse_taken < issued.size()), "inverse_command_valid does not follow the queue");
      check(dq_head_valid == (dq_done < issued.size()), "dq_head_valid does not follow the queue");
      if (dq_head_valid && dq_done < issued.size()) begin
        entry = issued[dq_done];
        check(dq_head_tag == 2'(entry.slot) && dq_head_region == 2'(entry.region)
              && dq_head_log2_width == entry.log2_width && dq_head_log2_height == entry.log2_height,
              $sformatf("dq head %0d/%0d, expected %0d/%0d", dq_head_tag, dq_head_region, entry.slot, entry.region));
      end
      check(distortion_head_valid == (distortion_started < dq_done), "distortion_head_valid does not follow the rate");
    end
  end

  task automatic run(input int cycles, input int ready, input int fill, input int unsupported);
    @(negedge clk);
    ready_percent = ready;
    fill_scale = fill;
    unsupported_percent = unsupported;
    offering = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    @(negedge clk);
    offering = 1'b0;
    waited = 0;
    while ((busy[0] || busy[1] || busy[2] || busy[3] || claimed[0] || claimed[1] || claimed[2] || claimed[3]
            || desc_valid) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 20000, "slots did not drain");
    repeat (8) @(posedge clk);
    check(distortion_started == issued.size() && !inverse_command_valid && !dq_head_valid,
          $sformatf("queue not empty after drain: %0d issued, %0d started", issued.size(), distortion_started));
  endtask

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy[slot] = 1'b0;
      claimed[slot] = 1'b0;
      cost_armed[slot] = 1'b0;
      close_delay[slot] = 0;
      next_fill[slot] = 0;
      region_count[slot] = 0;
    end
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    run(5000, 80, 20, 10);
    run(5000, 30, 60, 10);
    run(5000, 95, 5, 25);
    run(5000, 60, 120, 5);
    drain();

    // reset in mid-traffic: every slot free, the order queue empty, and a
    // descriptor offered in the first cycle after it is issued as usual
    run(400, 60, 10, 10);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    check(slot_busy == '0 && !forward_command_valid && !stream_command_valid && !inverse_command_valid
          && !dq_head_valid && !distortion_head_valid, "slots or commands left after reset");
    @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy[slot] = 1'b0;
      claimed[slot] = 1'b0;
      cost_armed[slot] = 1'b0;
    end
    issued.delete();
    inverse_taken = 0;
    dq_done = 0;
    distortion_started = 0;
    forward_taken = 0;
    forward_pending = 1'b0;
    stream_pending = 1'b0;
    dq_delay = 0;
    distortion_delay = 0;
    offered[1] = 64'h169;
    desc_valid <= 1'b1;
    desc_data <= offered[1];
    claimed[1] = 1'b1;
    rst_n <= 1'b1;
    @(posedge clk);
    #0.1;
    check(desc_ready, "desc_ready low in the first cycle after reset");
    @(posedge clk);
    #0.1;
    check(descriptor_taken, "descriptor offered through the reset not taken once desc_ready rose");
    @(posedge clk);
    #0.1;
    check(busy[1] && slot_busy[1], "descriptor offered through the reset not allocated");
    run(3000, 70, 20, 10);
    drain();

    // every split appears, and later regions pass a waiting ISP CU
    for (int split = 0; split <= 6; split++) begin
      check(split_seen[split] > 0, $sformatf("no supported CU with split %0d", split));
    end
    check(unsupported_seen > 0, "no unsupported CU");
    check(isp_waits > 0, "no region passed a waiting ISP CU");

    $display("CUs %0d (unsupported %0d), regions %0d, passes %0d, passes of a waiting ISP CU %0d",
             allocations, unsupported_seen, regions_issued, passes, isp_waits);
    $display("scheduler: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scheduler test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("CUs %0d, regions %0d, started %0d", allocations, issued.size(), distortion_started);
    $fatal(1, "scheduler test: watchdog");
  end

endmodule
