`timescale 1ns/1ps

module rte_recon_out_tb;

  localparam int CREDITS = 4;
  localparam int BEAT_BITS = 64 + 2 + 2 + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         result_valid = 1'b0;
  logic [255:0] result_data = '0;
  logic [1:0]   result_tag = '0;
  logic [1:0]   result_region = '0;
  logic         result_last = 1'b0;
  logic         result_credit;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [63:0]  rec_data;
  logic [1:0]   rec_tag;
  logic [1:0]   rec_region;
  logic         rec_last;
  logic         entry_valid;
  logic [255:0] entry_data;
  logic         entry_done = 1'b0;

  rte_recon_out #(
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

  // beats and entries in the order that the ports must show them
  logic [BEAT_BITS-1:0] expected_beats [$];
  logic [255:0]         expected_entries [$];
  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] held_beat;
  logic                 held = 1'b0;

  // lane, port and distortion models
  int credits = CREDITS;
  int results_due = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int ready_low_cycles = 0;
  int long_low_percent = 0;
  int done_percent = 100;

  int edges = 0;
  int results = 0;
  int beats_taken = 0;
  int entries_done = 0;
  int credits_returned = 0;

  assign port_beat = {rec_last, rec_region, rec_tag, rec_data};

  // Stimulus changes at falling edges, so that no input moves at an edge
  // that the unit samples. Inputs that carry no beat get random values.
  always @(negedge clk) begin
    if (rst_n && credits > 0 && results_due > 0 && $urandom_range(0, 99) >= gap_percent) begin
      result_valid <= 1'b1;
      results_due <= results_due - 1;
    end else begin
      result_valid <= 1'b0;
    end
    for (int word = 0; word < 8; word++) begin
      result_data[32*word +: 32] <= $urandom();
    end
    result_tag <= 2'($urandom_range(0, 3));
    result_region <= 2'($urandom_range(0, 3));
    result_last <= 1'($urandom_range(0, 1));

    if (ready_low_cycles > 0) begin
      rec_ready <= 1'b0;
      ready_low_cycles <= ready_low_cycles - 1;
    end else if ($urandom_range(0, 99) < long_low_percent) begin
      rec_ready <= 1'b0;
      ready_low_cycles <= $urandom_range(16, 80);
    end else begin
      rec_ready <= ($urandom_range(0, 99) < ready_percent);
    end

    entry_done <= rst_n && entry_valid && ($urandom_range(0, 99) < done_percent);
  end

  // edges: what the unit takes and what it gives
  always @(posedge clk) begin
    edges++;
    if (rst_n) begin
      // a beat stays on the port until it is taken
      if (held) begin
        check(rec_valid && port_beat == held_beat,
              $sformatf("beat %h left the port untaken, now %h valid %b", held_beat, port_beat, rec_valid));
      end
      held = rec_valid && !rec_ready;
      held_beat = port_beat;
      if (rec_valid && rec_ready) begin
        check(expected_beats.size() > 0 && port_beat == expected_beats[0],
              $sformatf("beat %h taken, expected %h", port_beat, expected_beats[0]));
        void'(expected_beats.pop_front());
        beats_taken++;
      end

      // entries read by the distortion unit
      if (entry_done) begin
        check(entry_valid && expected_entries.size() > 0 && entry_data == expected_entries[0],
              $sformatf("entry %h read, expected %h", entry_data, expected_entries[0]));
        void'(expected_entries.pop_front());
        entries_done++;
      end

      // results of the lane, four beats each
      if (result_valid) begin
        for (int beat = 0; beat < 4; beat++) begin
          expected_beats.push_back({result_last && (beat == 3), result_region, result_tag, result_data[64*beat +: 64]});
        end
        expected_entries.push_back(result_data);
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
      // The port is never idle while the unit holds a beat, which also
      // sends a result that finds the unit idle in the next cycle.
      check(rec_valid == (expected_beats.size() > 0),
            $sformatf("rec_valid %b with %0d beats held", rec_valid, expected_beats.size()));
      if (rec_valid && expected_beats.size() > 0) begin
        check(port_beat == expected_beats[0], $sformatf("port shows %h, expected %h", port_beat, expected_beats[0]));
      end
      check(entry_valid == (expected_entries.size() > 0),
            $sformatf("entry_valid %b with %0d entries unread", entry_valid, expected_entries.size()));

      // a credit only for an entry whose last beat is in the output
      // register and which the distortion unit has read
      check(credits_returned <= entries_done && credits_returned <= (beats_taken + int'(rec_valid)) / 4,
            $sformatf("%0d credits returned for %0d entries read and %0d beats loaded",
                      credits_returned, entries_done, beats_taken + int'(rec_valid)));
    end
  end

  task automatic wait_idle();
    while (results_due > 0 || expected_beats.size() > 0 || expected_entries.size() > 0 || credits != CREDITS) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic run_results(input int count, input int gap, input int ready, input int long_low, input int done);
    @(posedge clk);
    gap_percent = gap;
    ready_percent = ready;
    long_low_percent = long_low;
    done_percent = done;
    results_due = count;
    wait_idle();
  endtask

  initial begin
    int base_beats;
    int base_edges;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // A result into an idle unit is loaded at its own edge and leaves on
    // the four edges after it.
    for (int trial = 0; trial < 8; trial++) begin
      @(posedge clk);
      ready_percent = 100;
      done_percent = 100;
      gap_percent = 0;
      results_due = 1;
      @(negedge clk);
      base_beats = beats_taken;
      @(posedge clk);
      for (int beat = 1; beat <= 4; beat++) begin
        @(posedge clk);
        #0.1;
        check(beats_taken == base_beats + beat,
              $sformatf("bypass: %0d beats taken %0d edges after the result", beats_taken - base_beats, beat));
      end
      wait_idle();
    end

    // streaming with every ready high: one beat a cycle
    @(posedge clk);
    base_edges = edges;
    base_beats = beats_taken;
    run_results(200, 0, 100, 0, 100);
    check(beats_taken - base_beats == 800 && edges - base_edges <= 800 + 40,
          $sformatf("streaming: %0d beats in %0d edges", beats_taken - base_beats, edges - base_edges));

    // random ready, gaps and distortion reads
    run_results(400, 30, 50, 0, 50);
    run_results(400, 0, 80, 0, 90);

    // long low phases of rec_ready, credits held back
    run_results(200, 10, 90, 3, 100);

    // slow distortion side: credits wait for the reads
    run_results(150, 0, 100, 0, 5);
    run_results(150, 20, 30, 2, 10);

    check(credits == CREDITS && credits_returned == results && beats_taken == 4 * results && entries_done == results,
          $sformatf("end: %0d credits, %0d returned, %0d results, %0d beats, %0d entries",
                    credits, credits_returned, results, beats_taken, entries_done));
    $display("results %0d, beats %0d", results, beats_taken);
    $display("recon_out: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "recon_out test failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("results %0d, %0d due, %0d beats and %0d entries held, %0d credits",
             results, results_due, expected_beats.size(), expected_entries.size(), credits);
    $fatal(1, "recon_out test: watchdog");
  end

endmodule
