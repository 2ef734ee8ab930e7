`timescale 1ns/1ps

module rte_residual_in_tb;
  import rte_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                               res_valid = 1'b0;
  logic                               res_ready;
  logic [63:0]                        res_data = '0;
  logic [1:0]                         res_tag = '0;
  logic [1:0]                         res_region = '0;
  logic                               res_last = 1'b0;
  logic                               intake_hold = 1'b0;
  logic                               allocate_valid = 1'b0;
  logic [1:0]                         allocate_slot = '0;
  logic [SLOTS-1:0]                   slot_busy = '0;
  logic [SLOTS-1:0]                   slot_supported = '0;
  logic [SLOTS-1:0][1:0]              slot_last_region = '0;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word = '0;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad = '0;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_width = '0;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_height = '0;
  logic                               write_valid;
  logic [1:0]                         write_bank;
  logic [7:0]                         write_address;
  logic [63:0]                        write_data;
  logic                               write_grant = 1'b0;
  logic [SLOTS-1:0][REGIONS-1:0]      region_filled_set;
  logic [SLOTS-1:0]                   residual_closed_set;
  logic                               residual_error;
  logic [1:0]                         intake_count;
  logic                               intake_pop;

  rte_residual_in dut (.*);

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
    logic [63:0] data;
    logic [1:0]  tag;
    logic [1:0]  region;
    logic        last;
  } beat_t;

  typedef struct {
    logic [1:0]         bank;
    logic [7:0]         address;
    logic [63:0]        data;
    int                 slot;
    logic [REGIONS-1:0] fill;
    logic               close;
  } write_t;

  // CUs in the slots, as the descriptor intake tabulates them
  rte_model_pkg::regions_t regions [SLOTS];
  int region_count [SLOTS];

  // prediction: beats still to send for each slot, and beats offered or
  // in the intake for each tag
  beat_t pending [SLOTS][$];
  int    outstanding [SLOTS];
  int    release_delay [SLOTS];

  // unit model: intake, write register and the block's own count
  beat_t  intake [$];
  bit     write_held = 1'b0;
  write_t write_register;
  int     count_region [SLOTS];
  int     count_row [SLOTS];
  int     count_word [SLOTS];
  bit     residual_done [SLOTS];

  // stimulus rates in percent
  int offer_percent = 80;
  int grant_percent = 70;
  int hold_percent = 5;
  int allocate_percent = 30;
  int fault_percent = 0;
  int stray_percent = 0;
  int unsupported_percent = 15;
  int loss_cycles = 0;
  int long_loss_percent = 0;
  bit stimulus_on = 1'b1;
  bit offer_taken = 1'b0;
  logic [63:0] forced_descriptor = '0;

  int beats_stored = 0;
  int beats_dropped = 0;
  int writes = 0;
  int errors = 0;
  int cus = 0;
  int early_closes = 0;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // a descriptor of the supported set or outside it
  function automatic logic [63:0] random_descriptor(input bit want_supported, input int slot);
    logic [63:0] descriptor;
    rte_model_pkg::regions_t tiles;
    do begin
      descriptor = random_word();
      descriptor[1:0] = 2'(slot);
      if (want_supported) begin
        descriptor[5:3] = 3'($urandom_range(2, 5));
        descriptor[8:6] = 3'($urandom_range(2, 5));
        descriptor[11:9] = 3'($urandom_range(0, 6));
      end
    end while ((rte_model_pkg::tile(descriptor, tiles) > 0) != want_supported);
    return descriptor;
  endfunction

  // allocation: the slot table and busy bit appear after the allocating edge
  task automatic allocate(input int slot);
    logic [63:0] descriptor;
    bit supported;
    beat_t beat;
    int beats;
    int cut;
    int wrong;

    if (forced_descriptor != '0) begin
      descriptor = forced_descriptor;
      supported = 1'b1;
    end else begin
      supported = ($urandom_range(0, 99) >= unsupported_percent);
      descriptor = random_descriptor(supported, slot);
    end
    region_count[slot] = rte_model_pkg::tile(descriptor, regions[slot]);
    allocate_valid <= 1'b1;
    allocate_slot <= 2'(slot);
    @(negedge clk);
    allocate_valid <= 1'b0;
    allocate_slot <= 2'($urandom_range(0, 3));
    slot_busy[slot] <= 1'b1;
    slot_supported[slot] <= supported;
    slot_last_region[slot] <= 2'(supported ? region_count[slot] - 1 : $urandom_range(0, 3));
    for (int region = 0; region < REGIONS; region++) begin
      int index;
      index = (region < region_count[slot]) ? region : 0;
      region_x_word[slot][region] <= 3'(regions[slot][index].x / 4);
      region_y_quad[slot][region] <= 3'(regions[slot][index].y / 4);
      region_log2_width[slot][region] <= 3'($clog2(supported ? regions[slot][index].width : 4));
      region_log2_height[slot][region] <= 3'($clog2(supported ? regions[slot][index].height : 4));
    end
    cus++;

    // beats of the CU in region order, row by row
    pending[slot].delete();
    if (supported) begin
      for (int region = 0; region < region_count[slot]; region++) begin
        for (int row = 0; row < regions[slot][region].height; row++) begin
          for (int word = 0; word < regions[slot][region].width / 4; word++) begin
            beat.data = random_word();
            beat.tag = 2'(slot);
            beat.region = 2'(region);
            beat.last = 1'b0;
            pending[slot].push_back(beat);
          end
        end
      end
      pending[slot][pending[slot].size() - 1].last = 1'b1;

      // sideband faults: a wrong region index, a res_last too early (with
      // or without the rest of the CU behind it), or no res_last at all
      if ($urandom_range(0, 99) < fault_percent) begin
        beats = pending[slot].size();
        case ($urandom_range(0, 3))
          0: begin
            wrong = $urandom_range(0, beats - 1);
            pending[slot][wrong].region = pending[slot][wrong].region + 2'($urandom_range(1, 3));
          end
          1: begin
            if (beats > 1) begin
              cut = $urandom_range(0, beats - 2);
              pending[slot][cut].last = 1'b1;
              while (pending[slot].size() > cut + 1) void'(pending[slot].pop_back());
            end
          end
          2: begin
            if (beats > 1) begin
              cut = $urandom_range(0, beats - 2);
              pending[slot][cut].last = 1'b1;
            end
          end
          default: begin
            pending[slot][beats - 1].last = 1'b0;
          end
        endcase
      end
    end else begin
      // an unsupported CU: a lone closing beat or some residual
      beats = ($urandom_range(0, 1) == 0) ? 1 : $urandom_range(2, 12);
      for (int index = 0; index < beats; index++) begin
        beat.data = random_word();
        beat.tag = 2'(slot);
        beat.region = 2'($urandom_range(0, 3));
        beat.last = (index == beats - 1);
        pending[slot].push_back(beat);
      end
    end
  endtask

  // prediction and the units around the intake, at falling edges
  always @(negedge clk) begin
    int candidates [$];
    int slot;

    if (rst_n && stimulus_on) begin
      // the offered beat stays until taken
      if (!res_valid || offer_taken) begin
        res_valid <= 1'b0;
        candidates.delete();
        for (int other = 0; other < SLOTS; other++) begin
          if (slot_busy[other] && pending[other].size() > 0) candidates.push_back(other);
        end
        if (candidates.size() > 0 && $urandom_range(0, 99) < offer_percent) begin
          slot = candidates[$urandom_range(0, candidates.size() - 1)];
          res_valid <= 1'b1;
          {res_data, res_tag, res_region, res_last} <= {pending[slot][0].data, pending[slot][0].tag,
                                                        pending[slot][0].region, pending[slot][0].last};
          void'(pending[slot].pop_front());
          outstanding[slot]++;
        end else begin
          // a beat for a free tag, kept apart from any allocation of it
          candidates.delete();
          for (int other = 0; other < SLOTS; other++) begin
            if (!slot_busy[other] && !(allocate_valid && allocate_slot == 2'(other))) candidates.push_back(other);
          end
          if (candidates.size() > 0 && $urandom_range(0, 99) < stray_percent) begin
            slot = candidates[$urandom_range(0, candidates.size() - 1)];
            res_valid <= 1'b1;
            {res_data, res_tag, res_region, res_last} <= {random_word(), 2'(slot), 2'($urandom_range(0, 3)),
                                                          1'($urandom_range(0, 1))};
            outstanding[slot]++;
          end else begin
            {res_data, res_tag, res_region, res_last} <= {random_word(), 2'($urandom_range(0, 3)),
                                                          2'($urandom_range(0, 3)), 1'($urandom_range(0, 1))};
          end
        end
      end

      // bank arbitration: single losses and runs of losses
      if (loss_cycles > 0) begin
        write_grant <= 1'b0;
        loss_cycles--;
      end else if ($urandom_range(0, 999) < long_loss_percent) begin
        write_grant <= 1'b0;
        loss_cycles = $urandom_range(4, 24);
      end else begin
        write_grant <= ($urandom_range(0, 99) < grant_percent);
      end

      intake_hold <= ($urandom_range(0, 99) < hold_percent);

      // release once the residual is closed and no beat of the tag is left
      for (int other = 0; other < SLOTS; other++) begin
        if (slot_busy[other] && residual_done[other] && outstanding[other] == 0 && pending[other].size() == 0) begin
          if (release_delay[other] == 0) begin
            release_delay[other] = $urandom_range(1, 30);
          end else if (--release_delay[other] == 0) begin
            slot_busy[other] <= 1'b0;
          end
        end
      end
    end
  end

  always begin
    int candidates [$];
    @(negedge clk);
    if (rst_n && stimulus_on && $urandom_range(0, 99) < allocate_percent) begin
      candidates.delete();
      for (int other = 0; other < SLOTS; other++) begin
        if (!slot_busy[other] && outstanding[other] == 0) candidates.push_back(other);
      end
      if (candidates.size() > 0) begin
        allocate(candidates[$urandom_range(0, candidates.size() - 1)]);
      end
    end
  end

  // classification of the intake head, as the unit must do it at an edge
  task automatic classify(input beat_t beat, output bit store, output bit drop_unsupported, output bit error,
                          output write_t write);
    int slot;
    int region;
    int x;
    int y;
    int width;
    int height;
    bit row_end;
    bit region_end;
    bit cu_end;
    bit closing;

    slot = beat.tag;
    store = slot_busy[slot] && !residual_done[slot] && slot_supported[slot];
    drop_unsupported = slot_busy[slot] && !residual_done[slot] && !slot_supported[slot];
    error = !slot_busy[slot] || residual_done[slot];
    write = '{default: 0};
    if (drop_unsupported && beat.last) begin
      residual_done[slot] = 1'b1;
    end
    if (!store) begin
      return;
    end

    region = count_region[slot];
    width = regions[slot][region].width;
    height = regions[slot][region].height;
    x = regions[slot][region].x + 4 * count_word[slot];
    y = regions[slot][region].y + count_row[slot];
    row_end = (count_word[slot] == width / 4 - 1);
    region_end = row_end && (count_row[slot] == height - 1);
    cu_end = region_end && (region == region_count[slot] - 1);
    closing = beat.last || cu_end;
    error = (beat.region != 2'(region)) || (beat.last != cu_end);

    // row y of slot s: bank 2*(s/2) + y mod 2, word 128*(s mod 2) + 8*(y/2) + x/4
    write.bank = 2'(2 * (slot / 2) + (y % 2));
    write.address = 8'(128 * (slot % 2) + 8 * (y / 2) + x / 4);
    write.data = beat.data;
    write.slot = slot;
    write.close = closing;
    for (int index = 0; index < REGIONS; index++) begin
      write.fill[index] = (index == region && region_end) || (closing && index >= region);
    end

    if (region_end) begin
      count_region[slot] = region + 1;
      count_row[slot] = 0;
      count_word[slot] = 0;
    end else if (row_end) begin
      count_row[slot]++;
      count_word[slot] = 0;
    end else begin
      count_word[slot]++;
    end
    if (closing) begin
      residual_done[slot] = 1'b1;
      early_closes += int'(!cu_end);
    end
  endtask

  // edges
  always @(posedge clk) begin
    bit granted;
    bit write_open;
    bit pop;
    bit store;
    bit drop_unsupported;
    bit error;
    write_t write;
    logic [SLOTS-1:0][REGIONS-1:0] fill_expected;
    logic [SLOTS-1:0] close_expected;

    if (rst_n) begin
      fill_expected = '0;
      close_expected = '0;

      // write leaving the register
      granted = write_held && write_grant;
      if (granted) begin
        check(write_valid && write_bank == write_register.bank && write_address == write_register.address
              && write_data == write_register.data,
              $sformatf("write bank %0d word %0d data %h, expected bank %0d word %0d data %h", write_bank, write_address,
                        write_data, write_register.bank, write_register.address, write_register.data));
        fill_expected[write_register.slot] = write_register.fill;
        close_expected[write_register.slot] = write_register.close;
        writes++;
      end
      write_open = !write_held || write_grant;

      // head of the intake
      pop = 1'b0;
      store = 1'b0;
      if (intake.size() > 0 && !intake_hold) begin
        store = slot_busy[intake[0].tag] && !residual_done[intake[0].tag] && slot_supported[intake[0].tag];
        pop = !store || write_open;
      end
      check(intake_pop == pop, $sformatf("intake_pop %b, expected %b with %0d beats held", intake_pop, pop, intake.size()));
      if (pop) begin
        classify(intake[0], store, drop_unsupported, error, write);
        check(residual_error == error, $sformatf("residual_error %b on tag %0d, expected %b", residual_error, intake[0].tag, error));
        if (drop_unsupported && intake[0].last) begin
          close_expected[intake[0].tag] = 1'b1;
        end
        outstanding[intake[0].tag]--;
        errors += int'(error);
        beats_stored += int'(store);
        beats_dropped += int'(!store);
        void'(intake.pop_front());
      end else begin
        check(!residual_error, "residual_error without a beat classified");
      end

      // filled bits beyond the last region of a CU carry no meaning
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int region = 0; region < REGIONS; region++) begin
          if (region < region_count[slot] || !fill_expected[slot][region]) begin
            check(region_filled_set[slot][region] == fill_expected[slot][region],
                  $sformatf("region %0d of slot %0d filled %b, expected %b", region, slot,
                            region_filled_set[slot][region], fill_expected[slot][region]));
          end
        end
      end
      check(residual_closed_set == close_expected,
            $sformatf("residual_closed_set %b, expected %b", residual_closed_set, close_expected));

      if (write_open) begin
        write_held = pop && store;
        write_register = write;
      end

      // the intake takes an offered beat while res_ready is high
      offer_taken = res_valid && res_ready;
      if (offer_taken) begin
        intake.push_back('{res_data, res_tag, res_region, res_last});
      end

      if (allocate_valid) begin
        count_region[allocate_slot] = 0;
        count_row[allocate_slot] = 0;
        count_word[allocate_slot] = 0;
        residual_done[allocate_slot] = 1'b0;
        release_delay[allocate_slot] = 0;
      end
    end
  end

  // state after each edge: intake register and skid entry, write register
  always @(negedge clk) begin
    if (rst_n) begin
      check(res_ready == (intake.size() < 2), $sformatf("res_ready %b with %0d beats held", res_ready, intake.size()));
      check(intake_count == 2'(intake.size()), $sformatf("intake_count %0d, expected %0d", intake_count, intake.size()));
      check(write_valid == write_held, $sformatf("write_valid %b, expected %b", write_valid, write_held));
      if (write_valid && write_held) begin
        check(write_bank == write_register.bank && write_address == write_register.address && write_data == write_register.data,
              $sformatf("write register holds bank %0d word %0d, expected bank %0d word %0d", write_bank, write_address,
                        write_register.bank, write_register.address));
      end
    end
  end

  task automatic settle();
    int busy_edges;
    allocate_percent = 0;
    stray_percent = 0;
    busy_edges = 0;
    while ((slot_busy != '0 || intake.size() > 0 || write_held || res_valid) && busy_edges < 20000) begin
      @(posedge clk);
      busy_edges++;
    end
    check(busy_edges < 20000, "residual did not drain");
    if (busy_edges >= 20000) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        $display("slot %0d busy %b supported %b done %b outstanding %0d pending %0d count %0d/%0d/%0d of %0d",
                 slot, slot_busy[slot], slot_supported[slot], residual_done[slot], outstanding[slot],
                 pending[slot].size(), count_region[slot], count_row[slot], count_word[slot], region_count[slot]);
      end
      $display("intake %0d, write %b, res_valid %b", intake.size(), write_held, res_valid);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic run(input int cycles, input int offer, input int grant, input int long_loss, input int hold,
                     input int allocate, input int fault, input int stray);
    @(negedge clk);
    offer_percent = offer;
    grant_percent = grant;
    long_loss_percent = long_loss;
    hold_percent = hold;
    allocate_percent = allocate;
    fault_percent = fault;
    stray_percent = stray;
    repeat (cycles) @(posedge clk);
    settle();
  endtask

  initial begin
    int taken;

    for (int slot = 0; slot < SLOTS; slot++) begin
      outstanding[slot] = 0;
      release_delay[slot] = 0;
      residual_done[slot] = 1'b0;
      region_count[slot] = 0;
    end
    repeat (4) @(posedge clk);
    #0.1;
    check(!res_ready && !write_valid, "res_ready or write_valid high in reset");
    @(negedge clk);
    rst_n <= 1'b1;

    // clean traffic, every write granted
    run(3000, 100, 100, 0, 0, 40, 0, 0);

    // losing arbitration on a 32x32 CU: the write waits, then the intake fills
    @(negedge clk);
    stimulus_on = 1'b0;
    write_grant <= 1'b1;
    @(negedge clk);
    forced_descriptor = 64'h169;
    allocate(1);
    forced_descriptor = '0;
    stimulus_on = 1'b1;
    offer_percent = 100;
    grant_percent = 100;
    allocate_percent = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    loss_cycles = 16;
    write_grant <= 1'b0;
    @(posedge clk);
    taken = 0;
    repeat (12) begin
      @(posedge clk);
      taken += int'(res_valid && res_ready);
      #0.1;
    end
    check(!res_ready && write_valid && taken <= 3,
          $sformatf("after 12 lost cycles: res_ready %b write_valid %b, %0d beats taken", res_ready, write_valid, taken));
    settle();

    // random arbitration, holds and long losses
    run(4000, 70, 60, 0, 10, 40, 0, 0);
    run(4000, 90, 30, 20, 5, 60, 0, 0);

    // sideband faults, beats for free tags and unsupported CUs
    unsupported_percent = 30;
    run(6000, 80, 70, 5, 5, 50, 30, 5);
    unsupported_percent = 15;

    // reset in mid-traffic
    @(negedge clk);
    offer_percent = 100;
    grant_percent = 40;
    allocate_percent = 50;
    repeat (300) @(posedge clk);
    @(negedge clk);
    stimulus_on = 1'b0;
    rst_n <= 1'b0;
    @(posedge clk);
    #0.1;
    check(!res_ready && !write_valid, "res_ready or write_valid high after the first edge in reset");
    repeat (15) begin
      @(posedge clk);
      #0.1;
      check(!res_ready && !write_valid && residual_closed_set == '0 && region_filled_set == '0, "intake active in reset");
    end

    // the offered beat stays through the reset and now finds its tag free
    @(negedge clk);
    intake.delete();
    write_held = 1'b0;
    slot_busy <= '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending[slot].delete();
      outstanding[slot] = 0;
      residual_done[slot] = 1'b0;
      release_delay[slot] = 0;
    end
    res_valid <= 1'b1;
    outstanding[res_tag] = 1;
    rst_n <= 1'b1;
    @(posedge clk);
    #0.1;
    check(res_ready && intake.size() == 0, "res_ready low, or a beat taken, at the edge that ends the reset");
    @(posedge clk);
    #0.1;
    check(intake.size() == 1, "beat kept offered through the reset not taken once res_ready rose");
    stimulus_on = 1'b1;
    run(3000, 80, 60, 5, 5, 40, 10, 2);

    $display("CUs %0d, beats stored %0d, dropped %0d, writes %0d, errors %0d, early closes %0d",
             cus, beats_stored, beats_dropped, writes, errors, early_closes);
    $display("residual_in: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "residual_in test failed");
    end
    $finish;
  end

  initial begin
    #500000;
    $display("CUs %0d, beats stored %0d, %0d held", cus, beats_stored, intake.size());
    $fatal(1, "residual_in test: watchdog");
  end

endmodule
