module scaling_hold_top (
  input       clk,
  input       rst_n,
  input       command_valid,
  input [1:0] command_tag,
  input [1:0] command_region,
  input       command_standard,
  input [2:0] command_log2_width,
  input [2:0] command_log2_height,
  input [1:0] command_type_horizontal,
  input [1:0] command_type_vertical,
  input       input_valid,
  input       result_credit
);

  wire allowed;
  wire broken;

  scaling_hold u_hold (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .command_valid           (command_valid),
    .command_tag             (command_tag),
    .command_region          (command_region),
    .command_standard        (command_standard),
    .command_log2_width      (command_log2_width),
    .command_log2_height     (command_log2_height),
    .command_type_horizontal (command_type_horizontal),
    .command_type_vertical   (command_type_vertical),
    .input_valid             (input_valid),
    .result_credit           (result_credit),
    .allowed                 (allowed),
    .broken                  (broken)
  );

  always @* begin
    assume (allowed);
    assert (!broken);
  end

endmodule
