module rte_dq_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [255:0] dq_data,
  input  logic [15:0]  dq_rate,
  input  logic [1:0]   dq_tag,
  input  logic [1:0]   dq_region,
  input  logic         dq_last,

  // input beats of the inverse lane
  output logic         input_valid,
  input  logic         input_ready,
  output logic [255:0] input_data,

  // region expected next
  input  logic         head_valid,
  input  logic [1:0]   head_tag,
  input  logic [1:0]   head_region,
  input  logic [2:0]   head_log2_width,
  input  logic [2:0]   head_log2_height,
  output logic         region_done,
  output logic [15:0]  region_rate,
  output logic         dq_error
);

  localparam int BEAT_BITS = 256 + 16 + 2 + 2 + 1;

  logic [BEAT_BITS-1:0] beat;
  logic [15:0]          beat_rate;
  logic [1:0]           beat_tag;
  logic [1:0]           beat_region;
  logic                 beat_last;
  logic                 handoff;
  logic [5:0]           beat_count;
  logic [5:0]           final_beat;
  logic                 region_end;

  // The head register feeds the lane directly, which is the one register
  // that the 4x4 latency allows ahead of the lane.
  rte_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (2)
  ) u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (dq_valid && dq_ready),
    .push_data  ({dq_last, dq_region, dq_tag, dq_rate, dq_data}),
    .pop        (handoff),
    .head_valid (input_valid),
    .head_data  (beat),
    .not_full   (dq_ready),
    .count      ()
  );

  assign {beat_last, beat_region, beat_tag, beat_rate, input_data} = beat;
  assign handoff = input_valid && input_ready;

  // beat count of the expected region
  assign final_beat = 6'((7'd1 << (4'(head_log2_width) + 4'(head_log2_height) - 4'd4)) - 7'd1);
  assign region_end = (beat_count == final_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
    end else if (handoff && head_valid) begin
      beat_count <= region_end ? 6'd0 : beat_count + 6'd1;
    end
  end

  assign region_done = handoff && head_valid && region_end;
  assign region_rate = beat_rate;
  assign dq_error = handoff && (!head_valid
                             || beat_tag != head_tag
                             || beat_region != head_region
                             || beat_last != region_end);

endmodule
