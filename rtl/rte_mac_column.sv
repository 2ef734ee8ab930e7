module rte_mac_column
  import rte_pkg::*;
#(
  parameter int ACCUMULATOR_BITS = 29
) (
  input  logic                        clk,
  input  logic                        multiply_enable,
  input  logic                        accumulate_enable,
  input  logic                        first_tap,
  input  logic [ACCUMULATOR_BITS-1:0] rounding_offset,
  input  logic [SAMPLE_BITS-1:0]      sample,
  input  logic [COEF_BITS-1:0]        coefficient,
  output logic [ACCUMULATOR_BITS-1:0] accumulator_sum,
  output logic [ACCUMULATOR_BITS-1:0] accumulator_carry
);

  localparam int W = ACCUMULATOR_BITS;
  localparam int DIGITS = COEF_BITS / 2;
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS - 1;

  // each row holds its sign inverted in bit 16, and this constant takes 2^16
  // back off every row, so no row is sign-extended
  localparam logic [W-1:0] SIGN_CORRECTION = W'(-((((1 << (2 * DIGITS)) - 1) / 3) << SAMPLE_BITS));

  logic [COEF_BITS:0]            coefficient_padded;
  logic [DIGITS-1:0]             digit_one;
  logic [DIGITS-1:0]             digit_two;
  logic [DIGITS-1:0]             digit_negative;
  logic [SAMPLE_BITS:0]          magnitude [DIGITS];
  logic [W-1:0]                  partial [DIGITS+1];
  logic [W-1:0]                  level1_sum;
  logic [W-1:0]                  level1_carry;
  logic [W-1:0]                  level2_sum;
  logic [W-1:0]                  level2_carry;
  logic [W-1:0]                  level3_sum;
  logic [W-1:0]                  level3_carry;
  logic [PRODUCT_BITS-1:0]       product_sum_low;
  logic [W-1:0]                  product_sum;
  logic [PRODUCT_BITS-1:5]       product_carry_high;
  logic                          product_carry_three;
  logic [W-1:0]                  product_carry;
  logic [W-1:2]                  accumulator_carry_high;
  logic [W-1:0]                  previous_sum;
  logic [W-1:0]                  previous_carry;
  logic [W-1:0]                  merge_sum;
  logic [W-1:0]                  merge_carry;
  logic [W-1:0]                  total_sum;
  logic [W-1:0]                  total_carry;

  // radix-4 booth digits of the magnitude, each turned negative by the
  // coefficient's sign bit, which leaves a zero digit at zero
  assign coefficient_padded = {1'b0, coefficient[COEF_BITS-2:0], 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = coefficient_padded[2*digit +: 3];
    assign digit_one[digit] = bits[1] ^ bits[0];
    assign digit_two[digit] = (bits == 3'b100) || (bits == 3'b011);
    assign digit_negative[digit] = bits[2] ^ coefficient[COEF_BITS-1];

    always_comb begin
      magnitude[digit] = '0;
      if (digit_one[digit]) begin
        magnitude[digit] = {sample[SAMPLE_BITS-1], sample};
      end else if (digit_two[digit]) begin
        magnitude[digit] = {sample, 1'b0};
      end
    end
  end

  // partial products; a negative digit is the inverted magnitude plus one, and
  // that one rides in the two free low bits of the next row
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [SAMPLE_BITS:0] selected;

      selected = digit_negative[digit] ? ~magnitude[digit] : magnitude[digit];
      partial[digit] = W'({!selected[SAMPLE_BITS], selected[SAMPLE_BITS-1:0]}) << (2 * digit);
      if (digit > 0) begin
        partial[digit][2*digit-2] = digit_negative[digit-1];
      end
    end
    partial[DIGITS] = SIGN_CORRECTION;
    partial[DIGITS][2*DIGITS-2] = digit_negative[DIGITS-1];
  end

  // carry-save tree
  assign level1_sum = partial[0] ^ partial[1] ^ partial[2];
  assign level1_carry = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign level2_sum = level1_sum ^ level1_carry ^ partial[3];
  assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & partial[3]) | (level1_carry & partial[3])) << 1;
  assign level3_sum = level2_sum ^ level2_carry ^ partial[4];
  assign level3_carry = ((level2_sum & level2_carry) | (level2_sum & partial[4]) | (level2_carry & partial[4])) << 1;

  // stage 1: product in carry-save form; sum bits 23 and up are always one,
  // carry bits 23 and up, 0 to 2 and 4 always zero, and accumulator carry bits
  // 0 and 1 always zero, so those are not stored
  always_ff @(posedge clk) begin
    if (multiply_enable) begin
      product_sum_low <= level3_sum[PRODUCT_BITS-1:0];
      product_carry_high <= level3_carry[PRODUCT_BITS-1:5];
      product_carry_three <= level3_carry[3];
    end
  end

  assign product_sum = {{(W - PRODUCT_BITS){1'b1}}, product_sum_low};
  assign product_carry = {{(W - PRODUCT_BITS){1'b0}}, product_carry_high, 1'b0, product_carry_three, 3'b000};

  // stage 2: accumulate over the taps; the first tap starts from the rounding
  // offset, which saves a carry-save row in the scaling stage
  assign previous_sum = first_tap ? rounding_offset : accumulator_sum;
  assign previous_carry = first_tap ? '0 : accumulator_carry;
  assign merge_sum = previous_sum ^ previous_carry ^ product_sum;
  assign merge_carry = ((previous_sum & previous_carry) | (previous_sum & product_sum) | (previous_carry & product_sum)) << 1;
  assign total_sum = merge_sum ^ merge_carry ^ product_carry;
  assign total_carry = ((merge_sum & merge_carry) | (merge_sum & product_carry) | (merge_carry & product_carry)) << 1;

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      accumulator_sum <= total_sum;
      accumulator_carry_high <= total_carry[W-1:2];
    end
  end

  assign accumulator_carry = {accumulator_carry_high, 2'b00};

endmodule
