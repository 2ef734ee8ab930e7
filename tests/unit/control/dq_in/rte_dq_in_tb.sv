`timescale 1ns/1ps

module rte_dq_in_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         dq_valid = 1'b0;
  logic         dq_ready;
  logic [255:0] dq_data = '0;
  logic [15:0]  dq_rate = '0;
  logic [1:0]   dq_tag = '0;
  logic [1:0]   dq_region = '0;
  logic         dq_last = 1'b0;
  logic         input_valid;
  logic         input_ready = 1'b0;
  logic [255:0] input_data;
  logic         head_valid;
  logic [1:0]   head_tag;
  logic [1:0]   head_region;
  logic [2:0]   head_log2_width;
  logic [2:0]   head_log2_height;
  logic         region_done;
  logic [15:0]  region_rate;
  logic         dq_error;

  rte_dq_in dut (.*);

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
    logic [1:0] tag;
    logic [1:0] region;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [15:0] rate;
  } region_t;

  typedef struct {
    logic [255:0] data;
    logic [15:0]  rate;
    logic [1:0]   tag;
    logic [1:0]   region;
    logic         last;
  } beat_t;

  // Regions that the quantizer returns, in order. The unit sees the head of
  // the same list as the scheduler's order queue shows it.
  region_t sent [$];
  region_t expected [$];
  beat_t   source [$];
  beat_t   held [$];

  int gap_percent = 0;
  int lane_percent = 100;
  int bad_percent = 0;
  int stray_beats = 0;

  int beats_taken = 0;
  int beats_handed = 0;
  int regions_done = 0;
  int errors_expected = 0;
  int errors_seen = 0;
  int region_beat = 0;
  logic beat_error;

  // the head follows each change of the list shortly after the clock edge
  always @(clk) begin
    #0.05;
    head_valid = (expected.size() > 0);
    head_tag = head_valid ? expected[0].tag : 2'd0;
    head_region = head_valid ? expected[0].region : 2'd0;
    head_log2_width = head_valid ? expected[0].log2_width : 3'd2;
    head_log2_height = head_valid ? expected[0].log2_height : 3'd2;
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int sample = 0; sample < 16; sample++) begin
      value[16*sample +: 16] = 16'($urandom());
    end
    return value;
  endfunction

  // A region of w x h coefficients returns as w*h/16 beats. The rate is
  // random on every beat, and only the last beat's rate counts.
  task automatic queue_region(input int bad);
    region_t region;
    int log2_area;
    int beats;
    beat_t beat;
    region.tag = 2'($urandom_range(0, 3));
    region.region = 2'($urandom_range(0, 3));
    do begin
      region.log2_width = 3'($urandom_range(2, 5));
      region.log2_height = 3'($urandom_range(2, 5));
      log2_area = region.log2_width + region.log2_height;
    end while ($urandom_range(0, 3) != 0 && log2_area > 7);
    region.rate = 16'($urandom());
    beats = 1 << (log2_area - 4);
    sent.push_back(region);
    for (int index = 0; index < beats; index++) begin
      beat.data = random_beat();
      beat.rate = (index == beats - 1) ? region.rate : 16'($urandom());
      beat.tag = region.tag;
      beat.region = region.region;
      beat.last = (index == beats - 1);
      if (bad && $urandom_range(0, 99) < bad_percent) begin
        case ($urandom_range(0, 2))
          0: beat.tag = beat.tag + 2'($urandom_range(1, 3));
          1: beat.region = beat.region + 2'($urandom_range(1, 3));
          default: beat.last = !beat.last;
        endcase
      end
      source.push_back(beat);
    end
  endtask

  // quantizer and lane, changing at falling edges
  always @(negedge clk) begin
    if (source.size() > 0 && (dq_valid || $urandom_range(0, 99) >= gap_percent)) begin
      dq_valid <= 1'b1;
      dq_data <= source[0].data;
      dq_rate <= source[0].rate;
      dq_tag <= source[0].tag;
      dq_region <= source[0].region;
      dq_last <= source[0].last;
    end else if (stray_beats > 0) begin
      dq_valid <= 1'b1;
      dq_data <= random_beat();
      dq_rate <= 16'($urandom());
      dq_tag <= 2'($urandom_range(0, 3));
      dq_region <= 2'($urandom_range(0, 3));
      dq_last <= 1'($urandom_range(0, 1));
    end else begin
      dq_valid <= 1'b0;
      dq_data <= random_beat();
      dq_rate <= 16'($urandom());
      dq_tag <= 2'($urandom_range(0, 3));
      dq_region <= 2'($urandom_range(0, 3));
      dq_last <= 1'($urandom_range(0, 1));
    end
    input_ready <= ($urandom_range(0, 99) < lane_percent);
  end

  // edges
  always @(posedge clk) begin
    if (rst_n) begin
      // lane side, from the head register
      if (input_valid && input_ready) begin
        check(held.size() > 0 && input_data == held[0].data,
              $sformatf("lane got %h, expected %h", input_data, held[0].data));
        if (expected.size() > 0) begin
          beat_error = held[0].tag != expected[0].tag
                    || held[0].region != expected[0].region
                    || held[0].last != (region_beat == (1 << (expected[0].log2_width + expected[0].log2_height - 4)) - 1);
          check(dq_error == beat_error,
                $sformatf("dq_error %b on beat %0d of tag %0d region %0d, expected %b",
                          dq_error, region_beat, expected[0].tag, expected[0].region, beat_error));
          if (region_beat == (1 << (expected[0].log2_width + expected[0].log2_height - 4)) - 1) begin
            check(region_done && region_rate == expected[0].rate,
                  $sformatf("region %0d/%0d ended with done %b rate %h, expected rate %h",
                            expected[0].tag, expected[0].region, region_done, region_rate, expected[0].rate));
            void'(expected.pop_front());
            region_beat = 0;
            regions_done++;
          end else begin
            check(!region_done, $sformatf("region_done on beat %0d of %0d/%0d", region_beat, expected[0].tag, expected[0].region));
            region_beat++;
          end
          errors_expected += int'(beat_error);
        end else begin
          check(dq_error && !region_done, $sformatf("beat with no region: dq_error %b region_done %b", dq_error, region_done));
          errors_expected++;
        end
        errors_seen += int'(dq_error);
        void'(held.pop_front());
        beats_handed++;
      end else begin
        check(!region_done && !dq_error, $sformatf("region_done %b dq_error %b with no beat handed", region_done, dq_error));
      end

      // quantizer side
      if (dq_valid && dq_ready) begin
        if (source.size() > 0) begin
          held.push_back(source.pop_front());
        end else begin
          held.push_back('{dq_data, dq_rate, dq_tag, dq_region, dq_last});
          stray_beats--;
        end
        beats_taken++;
      end
    end
  end

  // state after each edge: two entries, the first of them the head register
  always @(negedge clk) begin
    if (rst_n) begin
      check(dq_ready == (held.size() < 2), $sformatf("dq_ready %b with %0d beats held", dq_ready, held.size()));
      check(input_valid == (held.size() > 0), $sformatf("input_valid %b with %0d beats held", input_valid, held.size()));
      if (input_valid && held.size() > 0) begin
        check(input_data == held[0].data, $sformatf("lane input shows %h, expected %h", input_data, held[0].data));
      end
    end
  end

  task automatic run_regions(input int count, input int gap, input int lane, input int bad);
    @(negedge clk);
    gap_percent = gap;
    lane_percent = lane;
    bad_percent = bad;
    for (int index = 0; index < count; index++) begin
      queue_region(bad);
    end
    while (sent.size() > 0) begin
      expected.push_back(sent.pop_front());
    end
    while (source.size() > 0 || held.size() > 0 || dq_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int base_taken;
    int base_done;

    repeat (4) @(posedge clk);
    #0.1;
    check(!dq_ready && !input_valid, "dq_ready or input_valid high in reset");
    @(negedge clk);
    rst_n <= 1'b1;

    // a lone 4x4 beat reaches the lane input after the edge that takes it
    @(posedge clk);
    #0.1;
    check(dq_ready, "dq_ready low in the first cycle after reset");
    for (int trial = 0; trial < 8; trial++) begin
      @(negedge clk);
      lane_percent = 0;
      gap_percent = 0;
      expected.push_back('{2'(trial), 2'(trial >> 2), 3'd2, 3'd2, 16'(trial * 977)});
      source.push_back('{random_beat(), 16'(trial * 977), 2'(trial), 2'(trial >> 2), 1'b1});
      @(posedge clk iff (dq_valid && dq_ready));
      #0.1;
      check(input_valid && input_data == held[0].data, "4x4 beat not at the lane input after the edge that took it");
      lane_percent = 100;
      repeat (4) @(posedge clk);
    end

    // one beat a cycle with the lane always ready
    @(negedge clk);
    base_taken = beats_taken;
    fork
      run_regions(40, 0, 100, 0);
      begin
        while (beats_taken == base_taken) @(posedge clk);
        while (source.size() > 0) begin
          @(posedge clk);
          #0.1;
          check(dq_ready, "dq_ready fell with the lane ready");
        end
      end
    join

    // random gaps and a slow lane: the intake fills and dq_ready falls
    run_regions(60, 30, 50, 0);
    run_regions(60, 0, 20, 0);
    run_regions(60, 40, 90, 0);

    // wrong sideband: counted as a beat of the expected region, dq_error set
    run_regions(80, 10, 70, 15);

    // a beat with no region expected
    @(negedge clk);
    stray_beats = 1;
    lane_percent = 100;
    repeat (8) @(posedge clk);
    check(stray_beats == 0 && held.size() == 0, "stray beat not taken");

    // reset in mid-traffic, with a beat kept offered through it
    @(negedge clk);
    lane_percent = 10;
    gap_percent = 0;
    for (int index = 0; index < 10; index++) begin
      queue_region(0);
    end
    while (sent.size() > 0) begin
      expected.push_back(sent.pop_front());
    end
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    #0.1;
    check(!dq_ready && !input_valid, "dq_ready or input_valid high after the first edge in reset");
    repeat (15) begin
      @(posedge clk);
      #0.1;
      check(!dq_ready && !input_valid && !region_done, "intake active in reset");
    end

    // the source keeps its beat offered; the block expects a fresh 4x4 region
    @(negedge clk);
    held.delete();
    expected.delete();
    source.delete();
    region_beat = 0;
    lane_percent = 100;
    expected.push_back('{dq_tag, dq_region, 3'd2, 3'd2, dq_rate});
    source.push_back('{dq_data, dq_rate, dq_tag, dq_region, 1'b1});
    base_done = regions_done;
    rst_n <= 1'b1;
    @(posedge clk);
    #0.1;
    check(held.size() == 0 && dq_ready, "dq_ready low, or a beat taken, at the edge that ends the reset");
    @(posedge clk);
    #0.1;
    check(held.size() == 1, "beat kept offered through the reset not taken once dq_ready rose");
    @(posedge clk);
    #0.1;
    check(regions_done == base_done + 1 && expected.size() == 0, "region offered through the reset not completed");
    run_regions(40, 20, 60, 5);

    check(errors_seen == errors_expected && expected.size() == 0,
          $sformatf("end: %0d errors seen, %0d expected, %0d regions open", errors_seen, errors_expected, expected.size()));
    $display("beats taken %0d, handed %0d, regions %0d, errors %0d", beats_taken, beats_handed, regions_done, errors_seen);
    $display("dq_in: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dq_in test failed");
    end
    $finish;
  end

  initial begin
    #300000;
    $display("beats taken %0d, %0d held, %0d to send, %0d regions open", beats_taken, held.size(), source.size(), expected.size());
    $fatal(1, "dq_in test: watchdog");
  end

endmodule
