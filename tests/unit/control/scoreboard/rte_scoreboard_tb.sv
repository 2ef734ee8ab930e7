`timescale 1ns/1ps

module rte_scoreboard_tb;
  import rte_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                          allocate_valid = 1'b0;
  logic [1:0]                    allocate_slot = '0;
  logic                          allocate_supported = 1'b0;
  logic [SLOTS-1:0][1:0]         slot_last_region = '0;
  logic [SLOTS-1:0][REGIONS-1:0] region_filled_set = '0;
  logic [SLOTS-1:0]              residual_closed_set = '0;
  logic                          issue_valid = 1'b0;
  logic [1:0]                    issue_slot = '0;
  logic [SLOTS-1:0]              cost_closed_set = '0;
  logic [SLOTS-1:0]              slot_busy;
  logic [SLOTS-1:0]              slot_supported;
  logic [SLOTS-1:0]              slot_issuable;
  logic [SLOTS-1:0][1:0]         slot_next_region;
  logic [SLOTS-1:0][SLOTS-1:0]   slot_older;

  rte_scoreboard dut (.*);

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

  // slot model
  bit busy [SLOTS];
  bit supported [SLOTS];
  bit filled [SLOTS][REGIONS];
  int next_issue [SLOTS];
  int last_region [SLOTS];
  bit residual_closed [SLOTS];
  bit cost_closed [SLOTS];
  int allocated_at [SLOTS];
  int cost_due [SLOTS];
  int allocations = 0;
  int issues = 0;
  int releases = 0;

  // stimulus rates in percent
  int allocate_percent = 40;
  int fill_percent = 30;
  int issue_percent = 50;
  int close_percent = 20;
  int out_of_order_percent = 0;
  int early_close_percent = 0;
  bit random_stimulus = 1'b0;

  function automatic bit issuable(input int slot);
    return busy[slot] && supported[slot] && next_issue[slot] <= last_region[slot] && filled[slot][next_issue[slot] % REGIONS];
  endfunction

  // Stimulus follows the rules of the units around the scoreboard: a slot
  // is allocated only while free, a region is filled once, the residual
  // closes with the last fill, the scheduler issues only an issuable slot
  // and never in two cycles in a row, and the last cost record of a
  // supported CU follows its last issue.
  always @(negedge clk) begin
    int slot;
    int region;
    int candidates [$];

    if (random_stimulus) begin
      allocate_valid <= 1'b0;
      region_filled_set <= '0;
      residual_closed_set <= '0;
      issue_valid <= 1'b0;
      cost_closed_set <= '0;
    end

    if (rst_n && random_stimulus) begin
      // allocation, at most one in two cycles
      candidates.delete();
      for (int other = 0; other < SLOTS; other++) begin
        if (!busy[other]) candidates.push_back(other);
      end
      if (!allocate_valid && candidates.size() > 0 && $urandom_range(0, 99) < allocate_percent) begin
        slot = candidates[$urandom_range(0, candidates.size() - 1)];
        allocate_valid <= 1'b1;
        allocate_slot <= 2'(slot);
        allocate_supported <= ($urandom_range(0, 4) != 0);
        slot_last_region[slot] <= 2'($urandom_range(0, 3));
      end else begin
        allocate_slot <= 2'($urandom_range(0, 3));
        allocate_supported <= 1'($urandom_range(0, 1));
      end

      // residual of busy slots
      for (int other = 0; other < SLOTS; other++) begin
        if (busy[other] && !residual_closed[other] && !(allocate_valid && allocate_slot == 2'(other))
            && $urandom_range(0, 99) < fill_percent) begin
          if (!supported[other]) begin
            residual_closed_set[other] <= 1'b1;
          end else if ($urandom_range(0, 99) < early_close_percent) begin
            for (int index = 0; index < REGIONS; index++) begin
              region_filled_set[other][index] <= !filled[other][index];
            end
            residual_closed_set[other] <= 1'b1;
          end else begin
            region = 0;
            while (filled[other][region] && region < last_region[other]) region++;
            if ($urandom_range(0, 99) < out_of_order_percent) begin
              region = $urandom_range(region, last_region[other]);
            end
            if (!filled[other][region]) begin
              region_filled_set[other][region] <= 1'b1;
              if (region == last_region[other] && all_filled_but(other, region)) begin
                residual_closed_set[other] <= 1'b1;
              end
            end
          end
        end
      end

      // issue by the scheduler
      candidates.delete();
      for (int other = 0; other < SLOTS; other++) begin
        if (issuable(other)) candidates.push_back(other);
      end
      if (!issue_valid && candidates.size() > 0 && $urandom_range(0, 99) < issue_percent) begin
        slot = candidates[$urandom_range(0, candidates.size() - 1)];
        issue_valid <= 1'b1;
        issue_slot <= 2'(slot);
      end else begin
        issue_slot <= 2'($urandom_range(0, 3));
      end

      // last cost record
      for (int other = 0; other < SLOTS; other++) begin
        if (busy[other] && !cost_closed[other] && !(allocate_valid && allocate_slot == 2'(other))
            && (!supported[other] || next_issue[other] > last_region[other])) begin
          if (cost_due[other] == 0) begin
            cost_due[other] = $urandom_range(1, 40);
          end else if (--cost_due[other] == 0 || $urandom_range(0, 99) < close_percent) begin
            cost_closed_set[other] <= 1'b1;
            cost_due[other] = 0;
          end
        end
      end
    end
  end

  function automatic bit all_filled_but(input int slot, input int region);
    for (int index = 0; index <= last_region[slot]; index++) begin
      if (index != region && !filled[slot][index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // model update at each edge
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        busy[slot] = 1'b0;
        cost_due[slot] = 0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate_valid && allocate_slot == 2'(slot)) begin
          check(!busy[slot], $sformatf("testbench allocated busy slot %0d", slot));
          busy[slot] = 1'b1;
          supported[slot] = allocate_supported;
          last_region[slot] = slot_last_region[slot];
          for (int region = 0; region < REGIONS; region++) filled[slot][region] = 1'b0;
          next_issue[slot] = 0;
          residual_closed[slot] = 1'b0;
          cost_closed[slot] = 1'b0;
          allocated_at[slot] = allocations++;
        end else if (busy[slot]) begin
          for (int region = 0; region < REGIONS; region++) begin
            filled[slot][region] |= region_filled_set[slot][region];
          end
          residual_closed[slot] |= residual_closed_set[slot];
          cost_closed[slot] |= cost_closed_set[slot];
          if (issue_valid && issue_slot == 2'(slot)) begin
            check(issuable(slot), $sformatf("testbench issued slot %0d while not issuable", slot));
            next_issue[slot]++;
            issues++;
          end
          if (residual_closed[slot] && cost_closed[slot]) begin
            busy[slot] = 1'b0;
            releases++;
          end
        end
      end
    end
  end

  // outputs after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        check(slot_busy[slot] == busy[slot], $sformatf("slot %0d busy %b, expected %b", slot, slot_busy[slot], busy[slot]));
        check(slot_issuable[slot] == issuable(slot),
              $sformatf("slot %0d issuable %b, expected %b (next %0d of %0d)",
                        slot, slot_issuable[slot], issuable(slot), next_issue[slot], last_region[slot]));
        if (busy[slot]) begin
          check(slot_supported[slot] == supported[slot], $sformatf("slot %0d supported %b", slot, slot_supported[slot]));
        end
        if (busy[slot] && supported[slot] && next_issue[slot] <= last_region[slot]) begin
          check(slot_next_region[slot] == 2'(next_issue[slot]),
                $sformatf("slot %0d next region %0d, expected %0d", slot, slot_next_region[slot], next_issue[slot]));
        end
        for (int other = 0; other < SLOTS; other++) begin
          if (other != slot && busy[slot] && busy[other]) begin
            check(slot_older[slot][other] == (allocated_at[slot] < allocated_at[other]),
                  $sformatf("slot %0d older than %0d reads %b", slot, other, slot_older[slot][other]));
          end
        end
      end
    end
  end

  task automatic run(input int count, input int allocate, input int fill, input int issue, input int close,
                     input int out_of_order, input int early);
    @(negedge clk);
    allocate_percent = allocate;
    fill_percent = fill;
    issue_percent = issue;
    close_percent = close;
    out_of_order_percent = out_of_order;
    early_close_percent = early;
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    allocate_percent = 0;
    fill_percent = 50;
    issue_percent = 100;
    close_percent = 50;
    while (busy[0] || busy[1] || busy[2] || busy[3]) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  initial begin
    allocate_percent = 0;
    repeat (4) @(posedge clk);
    #0.1;
    check(slot_busy == '0 && slot_issuable == '0, "slots busy or issuable in reset");
    @(negedge clk);
    rst_n <= 1'b1;

    // A region is issuable only once it is filled, and a slot waits for its
    // next region even when later ones are in, as an ISP CU does while its
    // earlier region is being reconstructed.
    @(negedge clk);
    allocate_valid <= 1'b1;
    allocate_slot <= 2'd2;
    allocate_supported <= 1'b1;
    slot_last_region[2] <= 2'd3;
    @(negedge clk);
    allocate_valid <= 1'b0;
    check(slot_busy == 4'b0100 && slot_issuable == '0, "fresh slot issuable or not busy");
    region_filled_set[2] <= 4'b0110;
    @(negedge clk);
    region_filled_set[2] <= 4'b0000;
    check(slot_issuable == '0, "slot issuable before region 0 is filled");
    region_filled_set[2] <= 4'b0001;
    @(negedge clk);
    region_filled_set[2] <= 4'b0000;
    check(slot_issuable == 4'b0100 && slot_next_region[2] == 2'd0, "region 0 filled but slot not issuable");
    issue_valid <= 1'b1;
    issue_slot <= 2'd2;
    @(negedge clk);
    issue_valid <= 1'b0;
    check(slot_issuable == 4'b0100 && slot_next_region[2] == 2'd1, "region 1 not next after issue of region 0");
    @(negedge clk);
    repeat (2) begin
      issue_valid <= 1'b1;
      @(negedge clk);
      issue_valid <= 1'b0;
      @(negedge clk);
    end
    check(slot_issuable == '0 && slot_next_region[2] == 2'd3, "region 3 issuable before it is filled");
    region_filled_set[2] <= 4'b1000;
    residual_closed_set[2] <= 1'b1;
    @(negedge clk);
    region_filled_set[2] <= 4'b0000;
    residual_closed_set[2] <= 1'b0;
    check(slot_issuable == 4'b0100 && slot_next_region[2] == 2'd3, "region 3 filled but slot not issuable");
    issue_valid <= 1'b1;
    @(negedge clk);
    issue_valid <= 1'b0;
    check(slot_issuable == '0 && slot_busy[2], "slot issuable after its last region, or released before its cost");
    cost_closed_set[2] <= 1'b1;
    @(negedge clk);
    cost_closed_set[2] <= 1'b0;
    check(slot_busy == '0, "slot not released at the edge that closes its cost");
    random_stimulus = 1'b1;
    drain();

    // random traffic over the four slots
    run(3000, 40, 30, 60, 20, 0, 0);
    run(3000, 80, 60, 30, 5, 0, 0);
    run(3000, 30, 20, 90, 40, 20, 10);
    run(3000, 60, 80, 80, 80, 0, 30);

    // reset in mid-traffic, and an allocation in the first cycle after it
    run(200, 60, 40, 60, 20, 0, 0);
    allocate_percent = 0;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    check(slot_busy == '0 && slot_issuable == '0, "slots busy or issuable after reset");
    @(negedge clk);
    rst_n <= 1'b1;
    allocate_percent = 100;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    check(slot_busy != '0, "no allocation in the first cycle after reset");
    run(2000, 50, 40, 60, 20, 10, 5);
    drain();

    $display("allocations %0d, issues %0d, releases %0d", allocations, issues, releases);
    $display("scoreboard: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scoreboard test failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("allocations %0d, issues %0d, releases %0d", allocations, issues, releases);
    $fatal(1, "scoreboard test: watchdog");
  end

endmodule
