module rte_distortion
  import rte_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               reset_active,
  input  logic                               scan_en,

  // next region of the inverse order queue, rate known
  input  logic                               head_valid,
  input  logic [1:0]                         head_tag,
  input  logic [1:0]                         head_region,
  input  logic [2:0]                         head_log2_width,
  input  logic [2:0]                         head_log2_height,
  input  logic                               head_cu_last,
  input  logic [15:0]                        head_rate,
  output logic                               region_start,

  // slot table
  input  logic [SLOTS-1:0][LAMBDA_BITS-1:0]  slot_lambda,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad,

  // inverse result entries
  input  logic                               entry_valid,
  input  logic [255:0]                       entry_data,
  output logic                               entry_done,

  // original residual
  output logic                               read_valid,
  output logic [1:0]                         read_bank,
  output logic [7:0]                         read_address,
  input  logic                               read_grant,
  input  logic [63:0]                        read_data,

  // error records of unsupported descriptors
  input  logic                               allocate_valid,
  input  logic [1:0]                         allocate_slot,
  input  logic                               allocate_supported,

  output logic                               cost_valid,
  input  logic                               cost_ready,
  output logic [63:0]                        cost_data,

  output logic [SLOTS-1:0]                   cost_closed_set,
  output logic                               record_accepted,
  output logic                               cu_accepted
);

  localparam int RECORD_BITS = COST_ERROR_BIT + 1;
  localparam int SUM_BITS = 44;
  localparam int RATE_COST_BITS = LAMBDA_BITS + 16 - LAMBDA_FRACTION;
  localparam int QUEUE_DEPTH = 4;

  logic distortion_clk;
  logic busy;
  logic error_wake;

  // region in the read stage
  logic                   reading;
  logic [1:0]             slot;
  logic [1:0]             region;
  logic                   cu_last;
  logic [2:0]             x_word;
  logic [2:0]             y_quad;
  logic [2:0]             log2_width;
  logic [2:0]             log2_height;
  logic [LAMBDA_BITS-1:0] lambda;
  logic [15:0]            rate;
  logic [4:0]             row;
  logic [2:0]             word;
  logic [1:0]             entry_word;
  logic                   first_word;
  logic                   row_end;
  logic                   region_end;
  logic [4:0]             sample_row;
  logic                   granted;

  // pipeline
  logic                   word_valid_a;
  logic                   first_a;
  logic                   last_a;
  logic [63:0]            recon_a;
  logic [LAMBDA_BITS-1:0] lambda_a;
  logic [15:0]            rate_a;
  logic [4:0]             label_a;

  logic                   word_valid_b;
  logic                   first_b;
  logic                   last_b;
  logic [63:0]            recon_b;
  logic [LAMBDA_BITS+7:0] product_low_b;
  logic [LAMBDA_BITS+7:0] product_high_b;
  logic [4:0]             label_b;

  logic                   word_valid_c;
  logic                   first_c;
  logic                   last_c;
  logic signed [16:0]     difference_c [4];
  logic [RATE_COST_BITS-1:0] rate_cost_c;
  logic [4:0]             label_c;

  logic                   word_valid_d;
  logic                   first_d;
  logic                   last_d;
  logic [32:0]            square_d [4];
  logic [RATE_COST_BITS-1:0] rate_cost_d;
  logic [4:0]             label_d;

  logic [SUM_BITS-1:0]    sum;
  logic [SUM_BITS-1:0]    sum_next;
  logic                   record_valid_e;
  logic [SUM_BITS-1:0]    distortion_e;
  logic [RATE_COST_BITS-1:0] rate_cost_e;
  logic [4:0]             label_e;

  // cost queue
  logic [SLOTS-1:0]        error_pending;
  logic [1:0]              error_slot;
  logic [2:0]              reserved;
  logic [2:0]              queued;
  logic                    space;
  logic                    error_push;
  logic                    push;
  logic [RECORD_BITS-1:0]  push_record;
  logic [RECORD_BITS-1:0]  head_record;
  logic                    taken;
  logic                    accepted_valid;
  logic [1:0]              accepted_tag;
  logic                    accepted_last;

  // unit clock gate
  assign error_wake = allocate_valid && !allocate_supported;
  assign busy = read_valid
             || word_valid_a
             || word_valid_b
             || word_valid_c
             || word_valid_d
             || record_valid_e
             || (queued != 3'd0)
             || (error_pending != '0)
             || accepted_valid;

  rte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || (head_valid && entry_valid) || error_wake || reset_active),
    .test_enable (scan_en),
    .gated_clk   (distortion_clk)
  );

  // Queue space is reserved when a region starts and when an error record
  // is pushed, so a finished region never waits for the queue.
  assign space = ({1'b0, queued} + {1'b0, reserved}) < 4'(QUEUE_DEPTH);
  assign error_push = (error_pending != '0) && space && !record_valid_e;
  assign region_start = !reading && head_valid && entry_valid && space && !error_push;

  always_comb begin
    error_slot = 2'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (error_pending[index]) begin
        error_slot = 2'(index);
      end
    end
  end

  // read stage
  assign row_end = (word == (3'd1 << (log2_width - 3'd2)) - 3'd1);
  assign region_end = row_end && (row == 5'((6'd1 << log2_height) - 6'd1));
  assign sample_row = {y_quad, 2'b00} + row;
  assign read_valid = reading && entry_valid;
  assign read_bank = {slot[1], sample_row[0]};
  assign read_address = {slot[0], sample_row[4:1], x_word + word};
  assign granted = read_valid && read_grant;
  assign entry_done = granted && (entry_word == 2'd3);

  always_ff @(posedge distortion_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reserved <= 3'd0;
    end else begin
      if (region_start) begin
        reading <= 1'b1;
      end else if (granted && region_end) begin
        reading <= 1'b0;
      end
      reserved <= reserved + 3'(region_start) - 3'(record_valid_e);
    end
  end

  always_ff @(posedge distortion_clk) begin
    if (region_start) begin
      slot <= head_tag;
      region <= head_region;
      cu_last <= head_cu_last;
      x_word <= region_x_word[head_tag][head_region];
      y_quad <= region_y_quad[head_tag][head_region];
      log2_width <= head_log2_width;
      log2_height <= head_log2_height;
      lambda <= slot_lambda[head_tag];
      rate <= head_rate;
      row <= 5'd0;
      word <= 3'd0;
      entry_word <= 2'd0;
      first_word <= 1'b1;
    end else if (granted) begin
      entry_word <= entry_word + 2'd1;
      first_word <= 1'b0;
      if (row_end) begin
        row <= row + 5'd1;
        word <= 3'd0;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // valid bits of the pipeline
  always_ff @(posedge distortion_clk) begin
    if (!rst_n) begin
      word_valid_a <= 1'b0;
      word_valid_b <= 1'b0;
      word_valid_c <= 1'b0;
      word_valid_d <= 1'b0;
      record_valid_e <= 1'b0;
    end else begin
      word_valid_a <= granted;
      word_valid_b <= word_valid_a;
      word_valid_c <= word_valid_b;
      word_valid_d <= word_valid_c;
      record_valid_e <= word_valid_d && last_d;
    end
  end

  // Each read takes its reconstructed word along, and the last word of a
  // region also takes the region's lambda and rate.
  always_ff @(posedge distortion_clk) begin
    if (granted) begin
      first_a <= first_word;
      last_a <= region_end;
      recon_a <= entry_data[64*entry_word +: 64];
    end
    if (granted && region_end) begin
      lambda_a <= lambda;
      rate_a <= rate;
      label_a <= {cu_last, region, slot};
    end
  end

  // lambda*R in two halves
  always_ff @(posedge distortion_clk) begin
    if (word_valid_a) begin
      first_b <= first_a;
      last_b <= last_a;
      recon_b <= recon_a;
    end
    if (word_valid_a && last_a) begin
      product_low_b <= lambda_a * rate_a[7:0];
      product_high_b <= lambda_a * rate_a[15:8];
      label_b <= label_a;
    end
  end

  // differences and rounded lambda*R
  always_ff @(posedge distortion_clk) begin
    if (word_valid_b) begin
      first_c <= first_b;
      last_c <= last_b;
      for (int sample = 0; sample < 4; sample++) begin
        difference_c[sample] <= 17'($signed(read_data[16*sample +: 16])) - 17'($signed(recon_b[16*sample +: 16]));
      end
    end
    if (word_valid_b && last_b) begin
      rate_cost_c <= RATE_COST_BITS'(({8'd0, product_high_b, 8'd0} + {16'd0, product_low_b} + 48'd128) >> LAMBDA_FRACTION);
      label_c <= label_b;
    end
  end

  // squares
  always_ff @(posedge distortion_clk) begin
    if (word_valid_c) begin
      first_d <= first_c;
      last_d <= last_c;
      for (int sample = 0; sample < 4; sample++) begin
        square_d[sample] <= 33'(difference_c[sample] * difference_c[sample]);
      end
    end
    if (word_valid_c && last_c) begin
      rate_cost_d <= rate_cost_c;
      label_d <= label_c;
    end
  end

  // region sum
  assign sum_next = (first_d ? '0 : sum)
                  + SUM_BITS'(square_d[0])
                  + SUM_BITS'(square_d[1])
                  + SUM_BITS'(square_d[2])
                  + SUM_BITS'(square_d[3]);

  always_ff @(posedge distortion_clk) begin
    if (word_valid_d) begin
      sum <= sum_next;
    end
    if (word_valid_d && last_d) begin
      distortion_e <= sum_next;
      rate_cost_e <= rate_cost_d;
      label_e <= label_d;
    end
  end

  // cost queue
  assign push = record_valid_e || error_push;

  always_comb begin
    push_record = '0;
    if (record_valid_e) begin
      push_record[COST_BITS-1:0] = COST_BITS'(distortion_e) + COST_BITS'(rate_cost_e);
      push_record[COST_TAG_LSB +: 2] = label_e[1:0];
      push_record[COST_REGION_LSB +: 2] = label_e[3:2];
      push_record[COST_LAST_BIT] = label_e[4];
    end else begin
      push_record[COST_TAG_LSB +: 2] = error_slot;
      push_record[COST_LAST_BIT] = 1'b1;
      push_record[COST_ERROR_BIT] = 1'b1;
    end
  end

  rte_fifo #(
    .WIDTH (RECORD_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_cost_queue (
    .clk        (distortion_clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_record),
    .pop        (taken),
    .head_valid (cost_valid),
    .head_data  (head_record),
    .not_full   (),
    .count      (queued)
  );

  assign taken = cost_valid && cost_ready;
  assign cost_data = {{(64 - RECORD_BITS){1'b0}}, head_record};

  // error records waiting for room
  always_ff @(posedge distortion_clk) begin
    if (!rst_n) begin
      error_pending <= '0;
    end else begin
      for (int index = 0; index < SLOTS; index++) begin
        if (error_wake && allocate_slot == 2'(index)) begin
          error_pending[index] <= 1'b1;
        end else if (error_push && error_slot == 2'(index)) begin
          error_pending[index] <= 1'b0;
        end
      end
    end
  end

  // records taken at the port
  always_ff @(posedge distortion_clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= taken;
    end
  end

  always_ff @(posedge distortion_clk) begin
    if (taken) begin
      accepted_tag <= head_record[COST_TAG_LSB +: 2];
      accepted_last <= head_record[COST_LAST_BIT];
    end
  end

  assign record_accepted = accepted_valid;
  assign cu_accepted = accepted_valid && accepted_last;

  always_comb begin
    cost_closed_set = '0;
    if (accepted_valid && accepted_last) begin
      cost_closed_set[accepted_tag] = 1'b1;
    end
  end

endmodule
