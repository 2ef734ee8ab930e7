module rte_residual_in
  import rte_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               res_valid,
  output logic                               res_ready,
  input  logic [63:0]                        res_data,
  input  logic [1:0]                         res_tag,
  input  logic [1:0]                         res_region,
  input  logic                               res_last,

  input  logic                               intake_hold,
  input  logic                               allocate_valid,
  input  logic [1:0]                         allocate_slot,
  input  logic [SLOTS-1:0]                   slot_busy,
  input  logic [SLOTS-1:0]                   slot_supported,
  input  logic [SLOTS-1:0][1:0]              slot_last_region,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_width,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_height,

  output logic                               write_valid,
  output logic [1:0]                         write_bank,
  output logic [7:0]                         write_address,
  output logic [63:0]                        write_data,
  input  logic                               write_grant,

  output logic [SLOTS-1:0][REGIONS-1:0]      region_filled_set,
  output logic [SLOTS-1:0]                   residual_closed_set,
  output logic                               residual_error,
  output logic [1:0]                         intake_count,
  output logic                               intake_pop
);

  localparam int BEAT_BITS = 64 + 2 + 2 + 1;

  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic [63:0]          beat_data;
  logic [1:0]           beat_tag;
  logic [1:0]           beat_region;
  logic                 beat_last;

  logic [SLOTS-1:0][1:0] count_region;
  logic [SLOTS-1:0][4:0] count_row;
  logic [SLOTS-1:0][2:0] count_word;
  logic [SLOTS-1:0]      residual_done;

  logic [1:0]  region;
  logic [4:0]  row;
  logic [2:0]  word;
  logic [2:0]  log2_width;
  logic [2:0]  log2_height;
  logic        row_end;
  logic        region_end;
  logic        cu_end;
  logic        closing;
  logic [4:0]  sample_row;
  logic        drop_free;
  logic        drop_unsupported;
  logic        store;
  logic        write_open;
  logic        mismatch;
  logic [REGIONS-1:0] fill_mask;

  logic [1:0]         write_slot;
  logic [REGIONS-1:0] write_fill;
  logic               write_close;

  // intake register and skid entry
  rte_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (2)
  ) u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (res_valid && res_ready),
    .push_data  ({res_last, res_region, res_tag, res_data}),
    .pop        (intake_pop),
    .head_valid (beat_valid),
    .head_data  (beat),
    .not_full   (res_ready),
    .count      (intake_count)
  );

  assign {beat_last, beat_region, beat_tag, beat_data} = beat;

  // position of the beat by the block's own count
  assign region = count_region[beat_tag];
  assign row = count_row[beat_tag];
  assign word = count_word[beat_tag];
  assign log2_width = region_log2_width[beat_tag][region];
  assign log2_height = region_log2_height[beat_tag][region];
  assign row_end = (word == (3'd1 << (log2_width - 3'd2)) - 3'd1);
  assign region_end = row_end && (row == 5'((6'd1 << log2_height) - 6'd1));
  assign cu_end = region_end && (region == slot_last_region[beat_tag]);
  assign closing = beat_last || cu_end;
  assign sample_row = {region_y_quad[beat_tag][region], 2'b00} + row;

  // classification
  assign drop_free = !slot_busy[beat_tag] || residual_done[beat_tag];
  assign drop_unsupported = !drop_free && !slot_supported[beat_tag];
  assign store = !drop_free && slot_supported[beat_tag];
  assign write_open = !write_valid || write_grant;
  assign intake_pop = beat_valid && !intake_hold && (!store || write_open);
  assign mismatch = (beat_region != region) || (beat_last != cu_end);
  assign residual_error = intake_pop && (drop_free || (store && mismatch));

  // A res_last beat ahead of the count closes the CU early. Its remaining
  // regions are marked filled so that the slot drains.
  always_comb begin
    fill_mask = '0;
    for (int index = 0; index < REGIONS; index++) begin
      if (closing && index >= int'(region)) begin
        fill_mask[index] = 1'b1;
      end
    end
    if (region_end) begin
      fill_mask[region] = 1'b1;
    end
  end

  // slot counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_region <= '0;
      count_row <= '0;
      count_word <= '0;
      residual_done <= '0;
    end else begin
      if (intake_pop && store) begin
        if (region_end) begin
          count_region[beat_tag] <= region + 2'd1;
          count_row[beat_tag] <= 5'd0;
          count_word[beat_tag] <= 3'd0;
        end else if (row_end) begin
          count_row[beat_tag] <= row + 5'd1;
          count_word[beat_tag] <= 3'd0;
        end else begin
          count_word[beat_tag] <= word + 3'd1;
        end
      end
      if (intake_pop && ((store && closing) || (drop_unsupported && beat_last))) begin
        residual_done[beat_tag] <= 1'b1;
      end
      if (allocate_valid) begin
        count_region[allocate_slot] <= 2'd0;
        count_row[allocate_slot] <= 5'd0;
        count_word[allocate_slot] <= 3'd0;
        residual_done[allocate_slot] <= 1'b0;
      end
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (write_open) begin
      write_valid <= intake_pop && store;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_pop && store && write_open) begin
      write_bank <= {beat_tag[1], sample_row[0]};
      write_address <= {beat_tag[0], sample_row[4:1], region_x_word[beat_tag][region] + word};
      write_data <= beat_data;
      write_slot <= beat_tag;
      write_fill <= fill_mask;
      write_close <= closing;
    end
  end

  // a region is filled only once its last word is in the bank
  always_comb begin
    region_filled_set = '0;
    residual_closed_set = '0;
    if (write_valid && write_grant) begin
      region_filled_set[write_slot] = write_fill;
      residual_closed_set[write_slot] = write_close;
    end
    if (intake_pop && drop_unsupported && beat_last) begin
      residual_closed_set[beat_tag] = 1'b1;
    end
  end

endmodule
