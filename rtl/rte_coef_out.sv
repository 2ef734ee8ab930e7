module rte_coef_out #(
  parameter int CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // forward lane results, one coefficient beat each
  input  logic         result_valid,
  input  logic [255:0] result_data,
  input  logic [1:0]   result_tag,
  input  logic [1:0]   result_region,
  input  logic         result_last,
  output logic         result_credit,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [255:0] coef_data,
  output logic [1:0]   coef_tag,
  output logic [1:0]   coef_region,
  output logic         coef_last
);

  localparam int BEAT_BITS = 256 + 2 + 2 + 1;

  logic taken;

  // One entry is the output register itself. The lane holds as many
  // credits as there are entries, so a result always finds room.
  rte_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (CREDITS)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (result_valid),
    .push_data  ({result_last, result_region, result_tag, result_data}),
    .pop        (taken),
    .head_valid (coef_valid),
    .head_data  ({coef_last, coef_region, coef_tag, coef_data}),
    .not_full   (),
    .count      ()
  );

  assign taken = coef_valid && coef_ready;

  // credit back to the lane for every beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credit <= 1'b0;
    end else begin
      result_credit <= taken;
    end
  end

endmodule
