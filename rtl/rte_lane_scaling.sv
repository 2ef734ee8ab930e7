module rte_lane_scaling
  import rte_pkg::*;
#(
  parameter int ACCUMULATOR_BITS = 29
) (
  input  logic                                    clk,
  input  logic                                    scale_load,
  input  logic [3:0]                              scale_shift [4],
  input  logic [ACCUMULATOR_BITS-2:SAMPLE_BITS-1] scale_mask [4],
  input  logic [ACCUMULATOR_BITS-1:0]             accumulator_sum [MAC_COLUMNS],
  input  logic [ACCUMULATOR_BITS-1:0]             accumulator_carry [MAC_COLUMNS],
  output logic [255:0]                            scaled
);

  localparam int W = ACCUMULATOR_BITS;

  // Saturation follows the register, so that its select, which reaches 15 bits
  // of a column, is off the path of the add. A sum that fits has every masked
  // bit equal to its sign, and its result then has the sign as top bit, so the
  // register keeps the sign, the 15 bits below it and whether the sum lies
  // above or below the range.
  for (genvar column = 0; column < MAC_COLUMNS; column++) begin : g_column
    logic [W-1:0]             total;
    logic [W-1:0]             window;
    logic                     sign;
    logic [SAMPLE_BITS-2:0]   low_bits;
    logic                     above;
    logic                     below;

    assign total = accumulator_sum[column] + accumulator_carry[column];
    assign window = total >> scale_shift[column / 4];

    always_ff @(posedge clk) begin
      if (scale_load) begin
        sign <= total[W-1];
        low_bits <= window[SAMPLE_BITS-2:0];
        above <= !total[W-1] && |(total[W-2:SAMPLE_BITS-1] & scale_mask[column / 4]);
        below <= total[W-1] && |(~total[W-2:SAMPLE_BITS-1] & scale_mask[column / 4]);
      end
    end

    assign scaled[16*column +: 16] = {sign, (low_bits | {(SAMPLE_BITS - 1){above}}) & ~{(SAMPLE_BITS - 1){below}}};
  end

endmodule
