module scaling_hold #(
  parameter bit INVERSE = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       command_valid,
  input logic [1:0] command_tag,
  input logic [1:0] command_region,
  input logic       command_standard,
  input logic [2:0] command_log2_width,
  input logic [2:0] command_log2_height,
  input logic [1:0] command_type_horizontal,
  input logic [1:0] command_type_vertical,
  input logic       input_valid,
  input logic       result_credit,
  output logic      allowed,
  output logic      broken
);

  import rte_pkg::*;

  localparam int ACCUMULATOR_BITS = 29;

  logic                                    command_ready;
  logic                                    input_ready;
  logic [1:0]                              staging_load;
  logic                                    table_valid;
  logic                                    table_standard;
  logic [1:0]                              table_type;
  logic [2:0]                              table_log2_size;
  logic                                    table_first_half;
  logic [4:0]                              table_tap;
  logic                                    coefficient_load;
  logic                                    issue_valid;
  logic                                    issue_second_pass;
  logic                                    issue_register_transpose;
  logic [1:0]                              issue_size;
  logic [3:0]                              issue_tap;
  logic                                    issue_entry;
  logic                                    issue_buffer;
  logic [1:0]                              issue_offset;
  logic                                    sample_valid;
  logic                                    product_valid;
  logic [3:0]                              product_first;
  logic [3:0]                              product_shift [4];
  logic                                    scale_load;
  logic [3:0]                              scale_shift [4];
  logic [ACCUMULATOR_BITS-2:SAMPLE_BITS-1] scale_mask [4];
  logic [1:0]                              read_enable;
  logic [6:0]                              read_address;
  logic [1:0]                              write_enable;
  logic [6:0]                              write_address;
  logic [1:0]                              write_word;
  logic                                    result_valid;
  logic [1:0]                              result_tag;
  logic [1:0]                              result_region;
  logic                                    result_last;
  logic                                    busy;

  rte_lane_sequencer #(
    .INVERSE          (INVERSE),
    .OUTPUT_CREDITS   (4),
    .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
  ) u_sequencer (
    .clk                      (clk),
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

  // reset first, supported sizes only, and a credit only for a result taken
  logic       started = 1'b0;
  logic [2:0] results_held = 3'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      results_held <= 3'd0;
    end else begin
      results_held <= results_held + 3'(result_valid) - 3'(result_credit);
    end
  end

  assign allowed = (started || !rst_n)
                && command_log2_width >= 3'd2 && command_log2_width <= 3'd5
                && command_log2_height >= 3'd2 && command_log2_height <= 3'd5
                && (!result_credit || results_held != 3'd0);

  // What the scaling register holds, and what it would hold if it loaded at
  // every edge. The accumulators change only after an edge with product_valid
  // and the mask only with scale_mask, so the two agree wherever neither moved
  // between the load and the edge before the read.
  logic                                    loaded = 1'b0;
  logic                                    load_previous = 1'b0;
  logic                                    moved = 1'b0;
  logic                                    moved_previous = 1'b0;
  logic [ACCUMULATOR_BITS-2:SAMPLE_BITS-1] mask_loaded;
  logic [ACCUMULATOR_BITS-2:SAMPLE_BITS-1] mask_previous;
  logic [3:0]                              shift_loaded;
  logic [3:0]                              shift_previous;
  logic                                    read_result;
  logic                                    read_word_zero;
  logic                                    read_register_transpose;

  always_ff @(posedge clk) begin
    load_previous <= scale_load;
    moved_previous <= moved;
    mask_previous <= scale_mask[0];
    shift_previous <= scale_shift[0];
    if (scale_load) begin
      loaded <= rst_n;
      moved <= product_valid;
      mask_loaded <= scale_mask[0];
      shift_loaded <= scale_shift[0];
    end else begin
      moved <= moved || product_valid;
    end
    if (!rst_n) begin
      loaded <= 1'b0;
    end
  end

  // every read of columns 0 to 3 of the scaling register
  assign read_result = result_valid;
  assign read_word_zero = (write_enable != 2'b00) && (write_word == 2'd0);
  assign read_register_transpose = issue_valid && issue_second_pass && issue_register_transpose;

  assign broken = rst_n && started && (read_result || read_word_zero || read_register_transpose) && !load_previous
                && (!loaded || moved_previous || mask_previous != mask_loaded || shift_previous != shift_loaded);

endmodule
