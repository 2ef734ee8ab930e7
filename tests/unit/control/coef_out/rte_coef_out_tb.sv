`timescale 1ns/1ps

module rte_coef_out_tb;

  localparam int CREDITS = 4;
  localparam int BEAT_BITS = 256 + 2 + 2 + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         result_valid = 1'b0;
  logic [255:0] result_data = '0;
  logic [1:0]   result_tag = '0;
  logic [1:0]   result_region = '0;
  logic         result_last = 1'b0;
  logic         result_credit;
  logic         coef_valid;
  logic         coef_ready = 1'b0;
  logic [255:0] coef_data;
  logic [1:0]   coef_tag;
  logic [1:0]   coef_region;
  logic         coef_last;

  rte_coef_out #(
    .CREDITS (CREDITS)
  ) dut (.*);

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

  // lane model: regions of random size, sixteen coefficients a beat
  logic [BEAT_BITS-1:0] expected_beats [$];
  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] held_beat;
  logic                 held = 1'b0;

  int credits = CREDITS;
  int beats_due = 0;
  int region_beats_left = 0;
  logic [1:0] region_tag = '0;
  logic [1:0] region_index = '0;
  int gap_percent = 0;
  int ready_percent = 100;
  int ready_low_cycles = 0;
  int long_low_percent = 0;

  int edges = 0;
  int results = 0;
  int beats_taken = 0;
  int credits_returned = 0;
  logic taken_before = 1'b0;

  assign port_beat = {coef_last, coef_region, coef_tag, coef_data};

  function automatic logic [255:0] random_coefficients();
    logic [255:0] value;
    for (int sample = 0; sample < 16; sample++) begin
      value[16*sample +: 16] = 16'($urandom());
    end
    return value;
  endfunction

  // Inputs change at falling edges, away from the edges that the unit
  // samples. The lane sends a result only while it holds a credit.
  always @(negedge clk) begin
    if (rst_n && credits > 0 && beats_due > 0 && $urandom_range(0, 99) >= gap_percent) begin
      if (region_beats_left == 0) begin
        region_beats_left = 1 << $urandom_range(0, 6);
        region_tag = 2'($urandom_range(0, 3));
        region_index = 2'($urandom_range(0, 3));
      end
      result_valid <= 1'b1;
      result_data <= random_coefficients();
      result_tag <= region_tag;
      result_region <= region_index;
      result_last <= (region_beats_left == 1);
      region_beats_left--;
      beats_due <= beats_due - 1;
    end else begin
      result_valid <= 1'b0;
      result_data <= random_coefficients();
      result_tag <= 2'($urandom_range(0, 3));
      result_region <= 2'($urandom_range(0, 3));
      result_last <= 1'($urandom_range(0, 1));
    end

    if (ready_low_cycles > 0) begin
      coef_ready <= 1'b0;
      ready_low_cycles <= ready_low_cycles - 1;
    end else if ($urandom_range(0, 99) < long_low_percent) begin
      coef_ready <= 1'b0;
      ready_low_cycles <= $urandom_range(8, 60);
    end else begin
      coef_ready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  // edges
  always @(posedge clk) begin
    edges++;
    if (rst_n) begin
      // a beat stays on the port, unchanged, until it is taken
      if (held) begin
        check(coef_valid && port_beat == held_beat,
              $sformatf("beat %h left the port untaken, now %h valid %b", held_beat, port_beat, coef_valid));
      end
      held = coef_valid && !coef_ready;
      held_beat = port_beat;

      if (coef_valid && coef_ready) begin
        check(expected_beats.size() > 0 && port_beat == expected_beats[0],
              $sformatf("beat %h taken, expected %h", port_beat, expected_beats[0]));
        void'(expected_beats.pop_front());
        beats_taken++;
      end

      // the credit is registered: one for each beat taken at the edge before
      check(result_credit == taken_before,
            $sformatf("result_credit %b after a take of %b", result_credit, taken_before));
      taken_before = coef_valid && coef_ready;

      if (result_valid) begin
        expected_beats.push_back({result_last, result_region, result_tag, result_data});
        credits--;
        results++;
      end
      if (result_credit) begin
        credits++;
        credits_returned++;
      end
      check(credits >= 0 && credits <= CREDITS, $sformatf("lane holds %0d credits", credits));
    end
  end

  // state after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      check(coef_valid == (expected_beats.size() > 0),
            $sformatf("coef_valid %b with %0d beats held", coef_valid, expected_beats.size()));
      if (coef_valid && expected_beats.size() > 0) begin
        check(port_beat == expected_beats[0], $sformatf("port shows %h, expected %h", port_beat, expected_beats[0]));
      end
    end
  end

  task automatic wait_idle();
    while (beats_due > 0 || expected_beats.size() > 0 || credits != CREDITS) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic run_beats(input int count, input int gap, input int ready, input int long_low);
    @(posedge clk);
    gap_percent = gap;
    ready_percent = ready;
    long_low_percent = long_low;
    beats_due = count;
    wait_idle();
  endtask

  initial begin
    int base_beats;
    int base_edges;

    repeat (4) @(posedge clk);
    #0.1;
    check(!coef_valid && !result_credit, "coef_valid or result_credit high in reset");
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // a result into an idle unit is on the port right after its own edge
    for (int trial = 0; trial < 8; trial++) begin
      @(posedge clk);
      ready_percent = 100;
      gap_percent = 0;
      long_low_percent = 0;
      beats_due = 1;
      @(negedge clk);
      @(posedge clk);
      #0.1;
      check(coef_valid, "result not on the port after the edge that took it");
      wait_idle();
    end

    // one beat a cycle with ready high and every credit in use
    @(posedge clk);
    base_edges = edges;
    base_beats = beats_taken;
    run_beats(400, 0, 100, 0);
    check(beats_taken - base_beats == 400 && edges - base_edges <= 400 + 12,
          $sformatf("streaming: %0d beats in %0d edges", beats_taken - base_beats, edges - base_edges));

    // random back-pressure, then long low phases of coef_ready
    run_beats(1000, 30, 50, 0);
    run_beats(1000, 0, 85, 0);
    run_beats(600, 10, 90, 4);
    run_beats(600, 0, 20, 1);

    // reset in mid-traffic: beats held and credits in flight are lost
    @(negedge clk);
    gap_percent = 0;
    ready_percent = 30;
    long_low_percent = 0;
    beats_due = 100;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    #0.1;
    check(!coef_valid, "coef_valid high after the first edge in reset");
    repeat (15) begin
      @(posedge clk);
      #0.1;
      check(!coef_valid && !result_credit, "coef_valid or result_credit high in reset");
    end
    expected_beats.delete();
    credits = CREDITS;
    held = 1'b0;
    taken_before = 1'b0;
    beats_due = 0;
    region_beats_left = 0;
    ready_percent = 100;
    beats_due = 1;
    @(negedge clk);
    rst_n <= 1'b1;

    // a result offered in the first cycle after reset is taken at once
    @(posedge clk);
    @(posedge clk);
    #0.1;
    check(coef_valid, "first result after reset not on the port");
    wait_idle();
    run_beats(300, 20, 60, 2);

    check(credits == CREDITS && expected_beats.size() == 0,
          $sformatf("end: %0d credits, %0d beats held", credits, expected_beats.size()));
    $display("results %0d, beats taken %0d, credits returned %0d", results, beats_taken, credits_returned);
    $display("coef_out: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "coef_out test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("results %0d, %0d due, %0d beats held, %0d credits", results, beats_due, expected_beats.size(), credits);
    $fatal(1, "coef_out test: watchdog");
  end

endmodule
