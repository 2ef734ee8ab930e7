module rte_lane_scaling
  import rte_pkg::*;
#(
  parameter int ACCUMULATOR_BITS = 29
) (
  input  logic                        clk,
  input  logic                        scale_load,
  input  logic [3:0]                  scale_shift,
  input  logic [ACCUMULATOR_BITS-1:0] accumulator_sum [MAC_COLUMNS],
  input  logic [ACCUMULATOR_BITS-1:0] accumulator_carry [MAC_COLUMNS],
  output logic [255:0]                scaled
);

  localparam int W = ACCUMULATOR_BITS;

  logic [W-1:0] high_bits;

  // bits that must all equal the sign for the result to fit 16 bits
  assign high_bits = {W{1'b1}} << (5'(scale_shift) + 5'd15);

  for (genvar column = 0; column < MAC_COLUMNS; column++) begin : g_column
    logic [W-1:0]           total;
    logic [W-1:0]           window;
    logic                   overflow;
    logic [SAMPLE_BITS-1:0] clipped;

    assign total = accumulator_sum[column] + accumulator_carry[column];
    assign window = total >> scale_shift;
    assign overflow = |((total ^ {W{total[W-1]}}) & high_bits);
    assign clipped = !overflow ? window[SAMPLE_BITS-1:0] : total[W-1] ? 16'h8000 : 16'h7fff;

    always_ff @(posedge clk) begin
      if (scale_load) begin
        scaled[16*column +: 16] <= clipped;
      end
    end
  end

endmodule
