`timescale 1ns/1ps

module rte_distortion_tb;
  import rte_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_active = 1'b1;
  logic scan_en = 1'b0;

  logic                               head_valid;
  logic [1:0]                         head_tag;
  logic [1:0]                         head_region;
  logic [2:0]                         head_log2_width;
  logic [2:0]                         head_log2_height;
  logic                               head_cu_last;
  logic [15:0]                        head_rate;
  logic                               region_start;
  logic [SLOTS-1:0][LAMBDA_BITS-1:0]  slot_lambda = '0;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word = '0;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad = '0;
  logic                               entry_valid;
  logic [255:0]                       entry_data;
  logic                               entry_done;
  logic                               read_valid;
  logic [1:0]                         read_bank;
  logic [7:0]                         read_address;
  logic                               read_grant;
  logic [63:0]                        read_data;
  logic                               allocate_valid = 1'b0;
  logic [1:0]                         allocate_slot = '0;
  logic                               allocate_supported = 1'b1;
  logic                               cost_valid;
  logic                               cost_ready = 1'b0;
  logic [63:0]                        cost_data;
  logic [SLOTS-1:0]                   cost_closed_set;
  logic                               record_accepted;
  logic                               cu_accepted;

  rte_distortion dut (.*);

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    reset_active <= !rst_n;
  end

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

  // original residual, by bank and word
  logic [63:0] original [4][256];

  // regions waiting for the distortion unit, as rings that continuous
  // assignments can read
  localparam int RING = 512;
  int region_tag [RING];
  int region_index [RING];
  int region_log2_width [RING];
  int region_log2_height [RING];
  int region_cu_last [RING];
  int region_rate [RING];
  int region_head = 0;
  int region_tail = 0;

  // inverse result entries, and the word reads that each must cause
  logic [255:0] entries [RING];
  int entry_head = 0;
  int entry_tail = 0;
  logic [1:0]   expected_bank [$];
  logic [7:0]   expected_address [$];

  // records in the order that the port must show them
  logic [63:0] expected_records [$];
  int error_records_pending [4];
  int entry_gap = 0;
  logic hold_entries = 1'b0;
  int grant_percent = 100;
  int ready_percent = 100;
  int records = 0;
  int accepted_events = 0;
  int cu_events = 0;
  int closed_events = 0;
  int last_records = 0;

  assign head_valid = (region_head != region_tail);
  assign head_tag = 2'(region_tag[region_head % RING]);
  assign head_region = 2'(region_index[region_head % RING]);
  assign head_log2_width = 3'(region_log2_width[region_head % RING]);
  assign head_log2_height = 3'(region_log2_height[region_head % RING]);
  assign head_cu_last = 1'(region_cu_last[region_head % RING]);
  assign head_rate = 16'(region_rate[region_head % RING]);
  assign entry_valid = (entry_head != entry_tail) && (entry_gap == 0) && !hold_entries;
  assign entry_data = entries[entry_head % RING];

  logic        grant_draw = 1'b1;
  logic [63:0] read_pipe;
  assign read_grant = read_valid && grant_draw;

  always @(posedge clk) begin
    if (rst_n) begin
      // reads in row order at the addresses of the map
      if (read_valid && read_grant) begin
        check(expected_bank.size() > 0 && read_bank == expected_bank[0] && read_address == expected_address[0],
              $sformatf("read of bank %0d word %0d, expected bank %0d word %0d", read_bank, read_address,
                        expected_bank[0], expected_address[0]));
        void'(expected_bank.pop_front());
        void'(expected_address.pop_front());
      end
      read_pipe <= original[read_bank][read_address];
      read_data <= read_pipe;
      grant_draw <= ($urandom_range(0, 99) < grant_percent);

      if (region_start) begin
        region_head <= region_head + 1;
      end
      if (entry_done) begin
        entry_head <= entry_head + 1;
        entry_gap <= $urandom_range(0, 3) == 0 ? $urandom_range(1, 8) : 0;
      end else if (entry_gap > 0) begin
        entry_gap <= entry_gap - 1;
      end

      // records
      if (cost_valid && cost_ready) begin
        records++;
        if (cost_data[COST_ERROR_BIT]) begin
          check(error_records_pending[cost_data[COST_TAG_LSB +: 2]] > 0 && cost_data[COST_BITS-1:0] == '0
                && cost_data[COST_REGION_LSB +: 2] == 2'd0 && cost_data[COST_LAST_BIT] && cost_data[63:54] == '0,
                $sformatf("error record %h", cost_data));
          error_records_pending[cost_data[COST_TAG_LSB +: 2]]--;
        end else begin
          check(expected_records.size() > 0 && cost_data == expected_records[0],
                $sformatf("record %h, expected %h", cost_data, expected_records[0]));
          void'(expected_records.pop_front());
        end
        if (cost_data[COST_LAST_BIT]) begin
          last_records++;
        end
      end
      cost_ready <= ($urandom_range(0, 99) < ready_percent);

      // events of accepted records
      if (record_accepted) accepted_events++;
      if (cu_accepted) cu_events++;
      if (cost_closed_set != '0) begin
        closed_events++;
        check($onehot(cost_closed_set) && cu_accepted, "cost_closed_set without cu_accepted");
      end
    end
  end

  // Stimulus changes at falling edges, so that no input moves at an edge
  // that the unit samples.

  // one region with its entries and its expected record
  task automatic queue_region(input int tag, input int index, input int log2_width, input int log2_height,
                              input int x_word, input int y_quad, input int lambda, input int rate,
                              input bit cu_last, input int mode);
    int width = 1 << log2_width;
    int height = 1 << log2_height;
    longint sum = 0;
    longint rate_cost;
    logic [63:0] record;
    logic [255:0] entry;
    int sample = 0;

    // the words and table entries of earlier regions are overwritten only
    // once those regions have started and been read
    while (expected_bank.size() > 0 || region_head != region_tail) begin
      @(negedge clk);
    end
    slot_lambda[tag] = 24'(lambda);
    region_x_word[tag][index] = 3'(x_word);
    region_y_quad[tag][index] = 3'(y_quad);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x += 4) begin
        int row = 4 * y_quad + y;
        int bank = 2 * (tag / 2) + row % 2;
        int address = 128 * (tag % 2) + 8 * (row / 2) + x_word + x / 4;
        logic [63:0] word;
        expected_bank.push_back(2'(bank));
        expected_address.push_back(8'(address));
        for (int lane = 0; lane < 4; lane++) begin
          int s;
          int r;
          if (mode == 1) begin
            s = 32767;
            r = -32768;
          end else if (mode == 2) begin
            s = -32768;
            r = 32767;
          end else begin
            s = $urandom_range(0, 65535) - 32768;
            r = $urandom_range(0, 65535) - 32768;
          end
          word[16*lane +: 16] = 16'(s);
          entry[16*(sample % 16) +: 16] = 16'(r);
          sum += longint'(s - r) * longint'(s - r);
          sample++;
        end
        original[bank][address] = word;
        if (sample % 16 == 0) begin
          entries[entry_tail % RING] = entry;
          entry_tail++;
        end
      end
    end
    rate_cost = (longint'(slot_lambda[tag]) * longint'(rate) + 128) / 256;
    record = '0;
    record[COST_BITS-1:0] = COST_BITS'(sum + rate_cost);
    record[COST_TAG_LSB +: 2] = 2'(tag);
    record[COST_REGION_LSB +: 2] = 2'(index);
    record[COST_LAST_BIT] = cu_last;
    expected_records.push_back(record);
    region_tag[region_tail % RING] = tag;
    region_index[region_tail % RING] = index;
    region_log2_width[region_tail % RING] = log2_width;
    region_log2_height[region_tail % RING] = log2_height;
    region_cu_last[region_tail % RING] = cu_last;
    region_rate[region_tail % RING] = rate;
    region_tail++;
  endtask

  task automatic error_record(input int slot);
    @(negedge clk);
    allocate_valid = 1'b1;
    allocate_slot = 2'(slot);
    allocate_supported = 1'b0;
    error_records_pending[slot]++;
    @(negedge clk);
    allocate_valid = 1'b0;
    allocate_supported = 1'b1;
  endtask

  task automatic wait_idle();
    while (region_head != region_tail || entry_head != entry_tail || expected_records.size() > 0
           || error_records_pending[0] + error_records_pending[1] + error_records_pending[2] + error_records_pending[3] > 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int log2_width;
    int log2_height;
    int tag;
    logic [63:0] held_record;

    for (int slot = 0; slot < 4; slot++) begin
      error_records_pending[slot] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // rounding of lambda*R at its edges
    queue_region(0, 0, 2, 2, 0, 0, 1, 127, 1'b0, 0);
    queue_region(0, 1, 2, 2, 1, 0, 1, 128, 1'b0, 0);
    queue_region(0, 2, 2, 2, 2, 0, 1, 383, 1'b0, 0);
    queue_region(0, 3, 2, 2, 3, 0, 1, 384, 1'b1, 0);
    queue_region(1, 0, 2, 2, 0, 0, 'hff_ffff, 65535, 1'b1, 0);
    queue_region(2, 0, 2, 2, 0, 0, 'h00_0080, 1, 1'b1, 0);
    queue_region(3, 0, 2, 2, 0, 0, 'h12_3456, 0, 1'b1, 0);
    wait_idle();

    // the largest distortion, 32x32 samples of (2^16 - 1)^2
    queue_region(1, 0, 5, 5, 0, 0, 'hff_ffff, 65535, 1'b1, 1);
    queue_region(2, 0, 5, 5, 0, 0, 'hff_ffff, 65535, 1'b1, 2);
    wait_idle();

    // random regions with random grants, gaps and back-pressure
    for (int round = 0; round < 600; round++) begin
      tag = $urandom_range(0, 3);
      log2_width = $urandom_range(2, 5);
      log2_height = $urandom_range(2, 5);
      grant_percent = (round % 4 == 0) ? 40 : 100;
      ready_percent = (round % 5 == 0) ? 20 : 100;
      queue_region(tag, round % 4, log2_width, log2_height,
                   $urandom_range(0, (32 >> log2_width) - 1) * (1 << (log2_width - 2)),
                   $urandom_range(0, (32 >> log2_height) - 1) * (1 << (log2_height - 2)),
                   $urandom_range(0, 'hff_ffff), $urandom_range(0, 65535), 1'($urandom_range(0, 1)), 0);
      if (round % 7 == 0) begin
        error_record($urandom_range(0, 3));
      end
      if (round % 50 == 49) begin
        wait_idle();
      end
    end
    wait_idle();

    // An error record is not held back by a region that is still being
    // reconstructed, so it leaves first.
    ready_percent = 100;
    grant_percent = 100;
    queue_region(0, 0, 5, 5, 0, 0, 3, 1000, 1'b1, 0);
    repeat (20) @(negedge clk);
    hold_entries = 1'b1;
    error_record(3);
    held_record = expected_records[0];
    repeat (40) @(negedge clk);
    check(error_records_pending[3] == 0 && expected_records.size() == 1 && expected_records[0] == held_record,
          "error record held back by a region in progress");
    hold_entries = 1'b0;
    wait_idle();

    // Behind records that already wait it queues in order; with the port
    // stalled no record is lost.
    ready_percent = 0;
    repeat (2) @(negedge clk);
    for (int index = 0; index < 3; index++) begin
      queue_region(2, index, 2, 2, index, 0, 7, 100, 1'b0, 0);
    end
    repeat (60) @(negedge clk);
    error_record(1);
    queue_region(2, 3, 2, 2, 3, 0, 7, 100, 1'b1, 0);
    repeat (60) @(negedge clk);
    check(cost_valid && !cost_data[COST_ERROR_BIT], "region record not at the head of a stalled queue");
    check(dut.queued == 3'd4, $sformatf("%0d records queued, expected 4", dut.queued));
    ready_percent = 100;
    wait_idle();

    check(accepted_events == records && cu_events == last_records && closed_events == last_records,
          $sformatf("events: accepted %0d of %0d, cu %0d and closed %0d of %0d", accepted_events, records,
                    cu_events, closed_events, last_records));
    $display("records %0d, of them last %0d", records, last_records);
    $display("distortion: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "distortion test failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("regions %0d of %0d started, entries %0d of %0d read, %0d records due, %0d reads due",
             region_head, region_tail, entry_head, entry_tail, expected_records.size(), expected_bank.size());
    $fatal(1, "distortion test: watchdog");
  end

endmodule
