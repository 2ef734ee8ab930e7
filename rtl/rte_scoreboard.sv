module rte_scoreboard
  import rte_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            allocate_valid,
  input  logic [1:0]                      allocate_slot,
  input  logic                            allocate_supported,
  input  logic [SLOTS-1:0][1:0]           slot_last_region,

  input  logic [SLOTS-1:0][REGIONS-1:0]   region_filled_set,
  input  logic [SLOTS-1:0]                residual_closed_set,
  input  logic                            issue_valid,
  input  logic [1:0]                      issue_slot,
  input  logic [SLOTS-1:0]                cost_closed_set,

  output logic [SLOTS-1:0]                slot_busy,
  output logic [SLOTS-1:0]                slot_supported,
  output logic [SLOTS-1:0]                slot_issuable,
  output logic [SLOTS-1:0][1:0]           slot_next_region,
  output logic [SLOTS-1:0][SLOTS-1:0]     slot_older
);

  logic [SLOTS-1:0][REGIONS-1:0] filled;
  logic [SLOTS-1:0][2:0]         next_issue;
  logic [SLOTS-1:0]              residual_closed;
  logic [SLOTS-1:0]              cost_closed;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic allocate_here;
    logic residual_done;
    logic cost_done;

    assign allocate_here = allocate_valid && (allocate_slot == 2'(slot));
    assign residual_done = residual_closed[slot] || residual_closed_set[slot];
    assign cost_done = cost_closed[slot] || cost_closed_set[slot];

    // slot state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[slot] <= 1'b0;
        slot_supported[slot] <= 1'b0;
        filled[slot] <= '0;
        next_issue[slot] <= 3'd0;
        residual_closed[slot] <= 1'b0;
        cost_closed[slot] <= 1'b0;
      end else if (allocate_here) begin
        slot_busy[slot] <= 1'b1;
        slot_supported[slot] <= allocate_supported;
        filled[slot] <= '0;
        next_issue[slot] <= 3'd0;
        residual_closed[slot] <= 1'b0;
        cost_closed[slot] <= 1'b0;
      end else begin
        filled[slot] <= filled[slot] | region_filled_set[slot];
        residual_closed[slot] <= residual_done;
        cost_closed[slot] <= cost_done;
        if (issue_valid && issue_slot == 2'(slot)) begin
          next_issue[slot] <= next_issue[slot] + 3'd1;
        end
        if (residual_done && cost_done) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end

    // next region in index order
    assign slot_next_region[slot] = next_issue[slot][1:0];
    assign slot_issuable[slot] = slot_busy[slot]
                              && slot_supported[slot]
                              && (next_issue[slot] <= {1'b0, slot_last_region[slot]})
                              && filled[slot][next_issue[slot][1:0]];
  end

  // A new CU is younger than every CU in the block. Entries of free slots
  // are never read, so the matrix needs no reset.
  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      for (int other = 0; other < SLOTS; other++) begin
        slot_older[allocate_slot][other] <= 1'b0;
        slot_older[other][allocate_slot] <= (2'(other) != allocate_slot);
      end
    end
  end

  issue_ready_slot: assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && !slot_issuable[issue_slot]));

endmodule
