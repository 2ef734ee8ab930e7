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

endmodule
