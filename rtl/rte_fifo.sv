module rte_fifo #(
  parameter  int WIDTH = 8,
  parameter  int DEPTH = 2,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,

  output logic                  not_full,
  output logic [COUNT_BITS-1:0] count
);

  // the head is a register of its own so that it can drive a port or a
  // lane input directly; the spare entries queue behind it
  localparam int SPARE = DEPTH - 1;
  localparam int INDEX_BITS = (SPARE > 1) ? $clog2(SPARE) : 1;

  logic [WIDTH-1:0]      spare_data [SPARE];
  logic [WIDTH-1:0]      spare_head;
  logic [INDEX_BITS-1:0] spare_write;
  logic [INDEX_BITS-1:0] spare_read;
  logic                  spare_empty;
  logic                  head_open;
  logic                  head_from_spare;
  logic                  head_from_push;
  logic                  spare_push;
  logic [COUNT_BITS-1:0] next_count;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(SPARE - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign spare_empty = (count <= COUNT_BITS'(1));
  assign head_open = !head_valid || pop;
  assign head_from_spare = head_open && !spare_empty;
  assign head_from_push = head_open && spare_empty && push;
  assign spare_push = push && !head_from_push;
  assign next_count = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count <= '0;
      not_full <= 1'b0;
      spare_write <= '0;
      spare_read <= '0;
    end else begin
      head_valid <= (head_valid && !pop) || head_from_spare || head_from_push;
      count <= next_count;
      not_full <= (next_count < COUNT_BITS'(DEPTH));
      if (spare_push) begin
        spare_write <= advance(spare_write);
      end
      if (head_from_spare) begin
        spare_read <= advance(spare_read);
      end
    end
  end

  // data
  always_comb begin
    spare_head = spare_data[0];
    for (int index = 1; index < SPARE; index++) begin
      if (spare_read == INDEX_BITS'(index)) begin
        spare_head = spare_data[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_data <= spare_head;
    end else if (head_from_push) begin
      head_data <= push_data;
    end

    // The free spare entry takes every push, also one that goes to the head,
    // which keeps the ready input of the output port off these enables.
    for (int index = 0; index < SPARE; index++) begin
      if (push && spare_write == INDEX_BITS'(index)) begin
        spare_data[index] <= push_data;
      end
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
