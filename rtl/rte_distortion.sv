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
  localparam int RATE_PRODUCT_BITS = LAMBDA_BITS + 4;
  localparam int RATE_PAIR_BITS = LAMBDA_BITS + 8;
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
  logic [3:0][63:0]       entry_words;

  logic [4:0]             row_next;
  logic [2:0]             word_next;
  logic [1:0]             entry_word_next;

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
  logic [RATE_PRODUCT_BITS-1:0] rate_product_b [4];
  logic [4:0]             label_b;

  logic                   word_valid_c;
  logic                   first_c;
  logic                   last_c;
  logic [15:0]            magnitude_c [4];
  logic [RATE_PAIR_BITS-1:0] rate_pair_c [2];
  logic [4:0]             label_c;

  logic                   word_valid_d;
  logic                   first_d;
  logic                   last_d;
  logic [31:0]            square_outer_d [4];
  logic [11:0]            cross_low_d [4];
  logic [11:0]            cross_high_d [4];
  logic [RATE_COST_BITS-1:0] rate_cost_d;
  logic [4:0]             label_d;

  logic [SUM_BITS-1:0]    word_operand [12];
  logic [SUM_BITS-1:0]    tree_sum [12];
  logic [SUM_BITS-1:0]    tree_carry [12];
  logic [SUM_BITS-1:0]    kept_sum;
  logic [SUM_BITS-1:0]    kept_carry;
  logic                   word_valid_e;
  logic                   last_e;
  logic [SUM_BITS-1:0]    sum_e;
  logic [SUM_BITS-1:0]    carry_e;
  logic [RATE_COST_BITS-1:0] rate_cost_e;
  logic [4:0]             label_e;

  logic                   record_valid_f;
  logic [SUM_BITS-1:0]    distortion_f;
  logic [RATE_COST_BITS-1:0] rate_cost_f;
  logic [4:0]             label_f;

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
             || word_valid_e
             || record_valid_f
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
  assign error_push = (error_pending != '0) && space && !record_valid_f;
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
  assign entry_words = entry_data;

  assign row_next = region_start ? 5'd0 : row + 5'(row_end);
  assign word_next = (region_start || row_end) ? 3'd0 : word + 3'd1;
  assign entry_word_next = region_start ? 2'd0 : entry_word + 2'd1;

  always_ff @(posedge distortion_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reserved <= 3'd0;
    end else begin
      reading <= region_start || (reading && !(granted && region_end));
      reserved <= reserved + 3'(region_start) - 3'(record_valid_f);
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
    end
    if (region_start || granted) begin
      row <= row_next;
      word <= word_next;
      entry_word <= entry_word_next;
      first_word <= region_start;
    end
  end

  // valid bits of the pipeline
  always_ff @(posedge distortion_clk) begin
    if (!rst_n) begin
      word_valid_a <= 1'b0;
      word_valid_b <= 1'b0;
      word_valid_c <= 1'b0;
      word_valid_d <= 1'b0;
      word_valid_e <= 1'b0;
      record_valid_f <= 1'b0;
    end else begin
      word_valid_a <= granted;
      word_valid_b <= word_valid_a;
      word_valid_c <= word_valid_b;
      word_valid_d <= word_valid_c;
      word_valid_e <= word_valid_d;
      record_valid_f <= word_valid_e && last_e;
    end
  end

  // Each read takes its reconstructed word along, and the last word of a
  // region also takes the region's lambda and rate.
  always_ff @(posedge distortion_clk) begin
    if (granted) begin
      first_a <= first_word;
      last_a <= region_end;
      recon_a <= entry_words[entry_word];
    end
    if (granted && region_end) begin
      lambda_a <= lambda;
      rate_a <= rate;
      label_a <= {cu_last, region, slot};
    end
  end

  // lambda*R in four products of 24 by 4 bits
  always_ff @(posedge distortion_clk) begin
    if (word_valid_a) begin
      first_b <= first_a;
      last_b <= last_a;
      recon_b <= recon_a;
    end
    if (word_valid_a && last_a) begin
      for (int part = 0; part < 4; part++) begin
        rate_product_b[part] <= lambda_a * rate_a[4*part +: 4];
      end
      label_b <= label_a;
    end
  end

  // A difference of two 16-bit samples lies within +-65535, so its
  // magnitude fits 16 bits and is squared unsigned.
  function automatic logic [15:0] magnitude(input logic [15:0] original, input logic [15:0] reconstructed);
    logic [16:0] forward;
    logic [16:0] backward;
    forward = 17'($signed(original)) - 17'($signed(reconstructed));
    backward = 17'($signed(reconstructed)) - 17'($signed(original));
    return forward[16] ? backward[15:0] : forward[15:0];
  endfunction

  // magnitudes, lambda*R products added in pairs
  always_ff @(posedge distortion_clk) begin
    if (word_valid_b) begin
      first_c <= first_b;
      last_c <= last_b;
      for (int sample = 0; sample < 4; sample++) begin
        magnitude_c[sample] <= magnitude(read_data[16*sample +: 16], recon_b[16*sample +: 16]);
      end
    end
    if (word_valid_b && last_b) begin
      for (int half = 0; half < 2; half++) begin
        rate_pair_c[half] <= RATE_PAIR_BITS'(rate_product_b[2*half])
                           + (RATE_PAIR_BITS'(rate_product_b[2*half+1]) << 4);
      end
      label_c <= label_b;
    end
  end

  // Squares from 8-bit halves: (256*H + L)^2 is {H*H, L*L} + (H*L << 9).
  // H*L is formed as two 8 by 4 products, which the word tree adds.
  always_ff @(posedge distortion_clk) begin
    if (word_valid_c) begin
      first_d <= first_c;
      last_d <= last_c;
      for (int sample = 0; sample < 4; sample++) begin
        square_outer_d[sample] <= {16'(magnitude_c[sample][15:8]) * 16'(magnitude_c[sample][15:8]),
                                   16'(magnitude_c[sample][7:0]) * 16'(magnitude_c[sample][7:0])};
        cross_low_d[sample] <= 12'(magnitude_c[sample][15:8]) * 12'(magnitude_c[sample][3:0]);
        cross_high_d[sample] <= 12'(magnitude_c[sample][15:8]) * 12'(magnitude_c[sample][7:4]);
      end
    end
    if (word_valid_c && last_c) begin
      rate_cost_d <= RATE_COST_BITS'(((41'(rate_pair_c[1]) << 8) + 41'(rate_pair_c[0]) + 41'd128) >> LAMBDA_FRACTION);
      label_d <= label_c;
    end
  end

  // The region sum is kept in carry-save form, so that a word costs six
  // full-adder levels and no carry chain. The carry is resolved once, at
  // the region's end.
  function automatic logic [2*SUM_BITS-1:0] carry_save(input logic [SUM_BITS-1:0] a,
                                                       input logic [SUM_BITS-1:0] b,
                                                       input logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  for (genvar sample = 0; sample < 4; sample++) begin : g_operand
    assign word_operand[sample] = SUM_BITS'(square_outer_d[sample]);
    assign word_operand[4 + sample] = SUM_BITS'(cross_low_d[sample]) << 9;
    assign word_operand[8 + sample] = SUM_BITS'(cross_high_d[sample]) << 13;
  end

  assign kept_sum = first_d ? '0 : sum_e;
  assign kept_carry = first_d ? '0 : carry_e;

  // The kept sum joins at the fourth level, so that the select by first_d
  // runs beside the first three.
  assign {tree_carry[0], tree_sum[0]} = carry_save(word_operand[0], word_operand[1], word_operand[2]);
  assign {tree_carry[1], tree_sum[1]} = carry_save(word_operand[3], word_operand[4], word_operand[5]);
  assign {tree_carry[2], tree_sum[2]} = carry_save(word_operand[6], word_operand[7], word_operand[8]);
  assign {tree_carry[3], tree_sum[3]} = carry_save(word_operand[9], word_operand[10], word_operand[11]);
  assign {tree_carry[4], tree_sum[4]} = carry_save(tree_sum[0], tree_carry[0], tree_sum[1]);
  assign {tree_carry[5], tree_sum[5]} = carry_save(tree_carry[1], tree_sum[2], tree_carry[2]);
  assign {tree_carry[6], tree_sum[6]} = carry_save(tree_sum[3], tree_carry[3], tree_sum[4]);
  assign {tree_carry[7], tree_sum[7]} = carry_save(tree_carry[4], tree_sum[5], tree_carry[5]);
  assign {tree_carry[8], tree_sum[8]} = carry_save(tree_sum[6], tree_carry[6], tree_sum[7]);
  assign {tree_carry[9], tree_sum[9]} = carry_save(tree_carry[7], kept_sum, kept_carry);
  assign {tree_carry[10], tree_sum[10]} = carry_save(tree_sum[8], tree_carry[8], tree_sum[9]);
  assign {tree_carry[11], tree_sum[11]} = carry_save(tree_sum[10], tree_carry[10], tree_carry[9]);

  always_ff @(posedge distortion_clk) begin
    if (word_valid_d) begin
      last_e <= last_d;
      sum_e <= tree_sum[11];
      carry_e <= tree_carry[11];
    end
    if (word_valid_d && last_d) begin
      rate_cost_e <= rate_cost_d;
      label_e <= label_d;
    end
  end

  // region distortion
  always_ff @(posedge distortion_clk) begin
    if (word_valid_e && last_e) begin
      distortion_f <= sum_e + carry_e;
      rate_cost_f <= rate_cost_e;
      label_f <= label_e;
    end
  end

  // cost queue
  assign push = record_valid_f || error_push;

  always_comb begin
    push_record = '0;
    if (record_valid_f) begin
      push_record[COST_BITS-1:0] = COST_BITS'(distortion_f) + COST_BITS'(rate_cost_f);
      push_record[COST_TAG_LSB +: 2] = label_f[1:0];
      push_record[COST_REGION_LSB +: 2] = label_f[3:2];
      push_record[COST_LAST_BIT] = label_f[4];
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
