module rte_lane
  import rte_pkg::*;
#(
  parameter bit INVERSE = 1'b0,
  parameter int OUTPUT_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         scan_en,

  // region command
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [1:0]   command_tag,
  input  logic [1:0]   command_region,
  input  logic         command_standard,
  input  logic [2:0]   command_log2_width,
  input  logic [2:0]   command_log2_height,
  input  logic [1:0]   command_type_horizontal,
  input  logic [1:0]   command_type_vertical,

  // input beats, 16 samples in first-pass order
  input  logic         input_valid,
  output logic         input_ready,
  input  logic [255:0] input_data,

  // results, 16 samples a round in output order
  output logic         result_valid,
  output logic [255:0] result_data,
  output logic [1:0]   result_tag,
  output logic [1:0]   result_region,
  output logic         result_last,
  input  logic         result_credit,

  // coefficient table port
  output logic         table_valid,
  output logic         table_standard,
  output logic [1:0]   table_type,
  output logic [2:0]   table_log2_size,
  output logic         table_first_half,
  output logic [4:0]   table_tap,
  input  logic [127:0] table_coefficients,

  output logic         busy
);

  localparam int ACCUMULATOR_BITS = 29;

  logic                        gated_clk;
  logic [1:0]                  staging_load;
  logic                        coefficient_load;
  logic                        issue_valid;
  logic                        issue_second_pass;
  logic                        issue_register_transpose;
  logic [1:0]                  issue_size;
  logic [3:0]                  issue_tap;
  logic                        issue_entry;
  logic                        issue_buffer;
  logic [1:0]                  issue_offset;
  logic                        sample_valid;
  logic                        product_valid;
  logic [3:0]                  product_first;
  logic [3:0]                  product_shift [4];
  logic [ACCUMULATOR_BITS-1:0] rounding_offset [4];
  logic                        scale_load;
  logic [3:0]                  scale_shift [4];
  logic [ACCUMULATOR_BITS-2:SAMPLE_BITS-1] scale_mask [4];
  logic [1:0]                  read_enable;
  logic [6:0]                  read_address;
  logic [1:0]                  write_enable;
  logic [6:0]                  write_address;
  logic [1:0]                  write_word;
  logic [63:0]                 write_data;
  logic [63:0]                 transpose_data [2];
  logic [SAMPLE_BITS-1:0]      quarter_sample [4];
  logic [127:0]                coefficient_middle;
  logic [ACCUMULATOR_BITS-1:0] accumulator_sum [MAC_COLUMNS];
  logic [ACCUMULATOR_BITS-1:0] accumulator_carry [MAC_COLUMNS];
  logic [255:0]                scaled;

  // unit clock gate
  rte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || command_valid || input_valid || result_credit || reset_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  rte_lane_sequencer #(
    .INVERSE          (INVERSE),
    .OUTPUT_CREDITS   (OUTPUT_CREDITS),
    .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
  ) u_sequencer (
    .clk                      (gated_clk),
    .rst_n                    (rst_n),
    .command_valid            (command_valid),
    .command_ready            (command_ready),
    .command_tag              (command_tag),
    .command_region           (command_region),
    .command_standard         (command_standard),
    .command_log2_width       (command_log2_width),
    .command_log2_height      (command_log2_height),
    .command_type_horizontal  (command_type_horizontal),
    .command_type_vertical    (command_type_vertical),
    .input_valid              (input_valid),
    .input_ready              (input_ready),
    .staging_load             (staging_load),
    .table_valid              (table_valid),
    .table_standard           (table_standard),
    .table_type               (table_type),
    .table_log2_size          (table_log2_size),
    .table_first_half         (table_first_half),
    .table_tap                (table_tap),
    .coefficient_load         (coefficient_load),
    .issue_valid              (issue_valid),
    .issue_second_pass        (issue_second_pass),
    .issue_register_transpose (issue_register_transpose),
    .issue_size               (issue_size),
    .issue_tap                (issue_tap),
    .issue_entry              (issue_entry),
    .issue_buffer             (issue_buffer),
    .issue_offset             (issue_offset),
    .sample_valid             (sample_valid),
    .product_valid            (product_valid),
    .product_first            (product_first),
    .product_shift            (product_shift),
    .scale_load               (scale_load),
    .scale_shift              (scale_shift),
    .scale_mask               (scale_mask),
    .read_enable              (read_enable),
    .read_address             (read_address),
    .write_enable             (write_enable),
    .write_address            (write_address),
    .write_word               (write_word),
    .result_valid             (result_valid),
    .result_tag               (result_tag),
    .result_region            (result_region),
    .result_last              (result_last),
    .result_credit            (result_credit),
    .busy                     (busy)
  );

  rte_lane_staging u_staging (
    .clk                      (gated_clk),
    .staging_load             (staging_load),
    .input_data               (input_data),
    .issue_valid              (issue_valid),
    .issue_second_pass        (issue_second_pass),
    .issue_register_transpose (issue_register_transpose),
    .issue_size               (issue_size),
    .issue_tap                (issue_tap),
    .issue_entry              (issue_entry),
    .issue_buffer             (issue_buffer),
    .issue_offset             (issue_offset),
    .transpose_data           (transpose_data),
    .scaled                   (scaled),
    .quarter_sample           (quarter_sample)
  );

  // coefficient broadcast, second register at the middle of the lane
  always_ff @(posedge gated_clk) begin
    if (coefficient_load) begin
      coefficient_middle <= table_coefficients;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    assign rounding_offset[quarter] = ACCUMULATOR_BITS'(1) << (product_shift[quarter] - 4'd1);
  end

  // every column of a quarter takes the sample of that quarter's group
  for (genvar column = 0; column < MAC_COLUMNS; column++) begin : g_column
    rte_mac_column #(
      .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
    ) u_mac_column (
      .clk               (gated_clk),
      .multiply_enable   (sample_valid),
      .accumulate_enable (product_valid),
      .first_tap         (product_first[column / 4]),
      .rounding_offset   (rounding_offset[column / 4]),
      .sample            (quarter_sample[column / 4]),
      .coefficient       (coefficient_middle[COEF_BITS*column +: COEF_BITS]),
      .accumulator_sum   (accumulator_sum[column]),
      .accumulator_carry (accumulator_carry[column])
    );
  end

  rte_lane_scaling #(
    .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
  ) u_scaling (
    .clk               (gated_clk),
    .scale_load        (scale_load),
    .scale_shift       (scale_shift),
    .scale_mask        (scale_mask),
    .accumulator_sum   (accumulator_sum),
    .accumulator_carry (accumulator_carry),
    .scaled            (scaled)
  );

  assign result_data = scaled;

  // transpose buffers, alternating between regions
  assign write_data = scaled[64*write_word +: 64];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_transpose
    rte_sram_2p_128x64 u_transpose (
      .clk           (gated_clk),
      .read_enable   (read_enable[buffer]),
      .read_address  (read_address),
      .read_data     (transpose_data[buffer]),
      .write_enable  (write_enable[buffer]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

endmodule
