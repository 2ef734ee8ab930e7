module rte_coef_table
  import rte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         scan_en,

  // forward lane port
  input  logic         forward_valid,
  input  logic         forward_standard,
  input  logic [1:0]   forward_type,
  input  logic [2:0]   forward_log2_size,
  input  logic         forward_first_half,
  input  logic [4:0]   forward_tap,
  output logic [127:0] forward_coefficients,

  // inverse lane port
  input  logic         inverse_valid,
  input  logic         inverse_standard,
  input  logic [1:0]   inverse_type,
  input  logic [2:0]   inverse_log2_size,
  input  logic         inverse_first_half,
  input  logic [4:0]   inverse_tap,
  output logic [127:0] inverse_coefficients
);

endmodule
