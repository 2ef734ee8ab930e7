module rte_lane_staging
  import rte_pkg::*;
(
  input  logic                   clk,

  // input beats
  input  logic [1:0]             staging_load,
  input  logic [255:0]           input_data,

  // issue stage
  input  logic                   issue_valid,
  input  logic                   issue_second_pass,
  input  logic                   issue_register_transpose,
  input  logic [1:0]             issue_size,
  input  logic [3:0]             issue_tap,
  input  logic                   issue_entry,
  input  logic                   issue_buffer,
  input  logic [1:0]             issue_offset,

  // intermediate vectors
  input  logic [63:0]            transpose_data [2],
  input  logic [255:0]           scaled,

  // one sample for each quarter of the columns
  output logic [SAMPLE_BITS-1:0] quarter_sample [4]
);

  localparam int GROUPS = 4;
  localparam int QUARTERS = 4;

  logic [255:0]           entry [2];
  logic [63:0]            transposed;
  logic [SAMPLE_BITS-1:0] sample_next [GROUPS];

  for (genvar index = 0; index < 2; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (staging_load[index]) begin
        entry[index] <= input_data;
      end
    end
  end

  assign transposed = transpose_data[issue_buffer];

  // group g reads sample g*N + tap of a staged beat, sample offset + g of a
  // transpose word, or sample 4*tap + g of the register transpose. The staged
  // entry is chosen after the sample, so that its select reaches 64 bits, not 256.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [3:0]             staged_index;
    logic [1:0]             word_index;
    logic [3:0]             register_index;
    logic [SAMPLE_BITS-1:0] staged_sample [2];

    assign staged_index = 4'((group << (3'(issue_size) + 3'd2)) + issue_tap);
    assign word_index = issue_offset + 2'(group);
    assign register_index = {issue_tap[1:0], 2'(group)};
    assign staged_sample[0] = entry[0][16*staged_index +: 16];
    assign staged_sample[1] = entry[1][16*staged_index +: 16];

    always_comb begin
      if (!issue_second_pass) begin
        sample_next[group] = staged_sample[issue_entry];
      end else if (issue_register_transpose) begin
        sample_next[group] = scaled[16*register_index +: 16];
      end else begin
        sample_next[group] = transposed[16*word_index +: 16];
      end
    end
  end

  // Quarter q of the columns belongs to group q / (N/4). The choice is made
  // here, a stage ahead of the columns, so that each quarter's register drives
  // only its own four columns.
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (issue_valid) begin
        case (issue_size)
          2'd0: quarter_sample[quarter] <= sample_next[quarter];
          2'd1: quarter_sample[quarter] <= sample_next[quarter / 2];
          default: quarter_sample[quarter] <= sample_next[0];
        endcase
      end
    end
  end

endmodule
