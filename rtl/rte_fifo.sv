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
  logic [INDEX_BITS-1:0] spare_write_next;
  logic [INDEX_BITS-1:0] spare_read_next;
  logic                  spare_valid;
  logic                  spare_push;
  logic                  head_open;
  logic                  head_load;
  logic                  head_valid_next;
  logic [WIDTH-1:0]      head_data_next;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_popped;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(SPARE - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // oldest spare entry
  always_comb begin
    spare_head = spare_data[0];
    for (int index = 1; index < SPARE; index++) begin
      if (spare_read == INDEX_BITS'(index)) begin
        spare_head = spare_data[index];
      end
    end
  end

  // Next values are prepared without pop, so that a ready port that drives
  // pop reaches each register through one select.
  assign spare_valid = (count > COUNT_BITS'(1));
  assign head_valid_next = spare_valid || push;
  assign head_data_next = spare_valid ? spare_head : push_data;
  assign spare_read_next = advance(spare_read);
  assign spare_write_next = advance(spare_write);
  assign count_kept = count + COUNT_BITS'(push);
  assign count_popped = count_kept - COUNT_BITS'(1);

  assign head_open = !head_valid || pop;
  assign head_load = head_open && head_valid_next;
  assign spare_push = push && (spare_valid || !head_open);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count <= '0;
      not_full <= 1'b0;
      spare_write <= '0;
      spare_read <= '0;
    end else begin
      if (head_open) begin
        head_valid <= head_valid_next;
      end
      count <= pop ? count_popped : count_kept;
      not_full <= pop ? (count_popped < COUNT_BITS'(DEPTH)) : (count_kept < COUNT_BITS'(DEPTH));
      if (spare_push) begin
        spare_write <= spare_write_next;
      end
      if (head_open && spare_valid) begin
        spare_read <= spare_read_next;
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_data_next;
    end
  end

  // The free spare entry takes every push, also one that goes to the head,
  // which keeps the ready input of the output port off these enables.
  always_ff @(posedge clk) begin
    for (int index = 0; index < SPARE; index++) begin
      if (push && spare_write == INDEX_BITS'(index)) begin
        spare_data[index] <= push_data;
      end
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_BITS'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
