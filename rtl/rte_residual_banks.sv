module rte_residual_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         scan_en,

  // residual writes
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,
  output logic         write_grant,

  // forward read stream command
  input  logic         stream_command_valid,
  output logic         stream_command_ready,
  input  logic [1:0]   stream_slot,
  input  logic [2:0]   stream_x_word,
  input  logic [2:0]   stream_y_quad,
  input  logic [2:0]   stream_log2_width,
  input  logic [2:0]   stream_log2_height,

  // input beats of the forward lane
  output logic         stream_valid,
  input  logic         stream_ready,
  output logic [255:0] stream_data,

  // distortion reads, data two cycles after the grant
  input  logic         distortion_read_valid,
  input  logic [1:0]   distortion_read_bank,
  input  logic [7:0]   distortion_read_address,
  output logic         distortion_read_grant,
  output logic [63:0]  distortion_read_data
);

  localparam int BANKS = 4;

  logic        bank_clk;
  logic        busy;

  logic        stream_active;
  logic [1:0]  slot;
  logic [2:0]  x_word;
  logic [2:0]  y_quad;
  logic [2:0]  log2_width;
  logic [2:0]  log2_height;
  logic [4:0]  row;
  logic [2:0]  word;
  logic        row_end;
  logic        region_end;
  logic [4:0]  sample_row;
  logic        command_taken;
  logic [4:0]  row_next;
  logic [2:0]  word_next;
  logic [3:0]  reserved;
  logic        issue;
  logic        stream_pop;

  logic        forward_valid;
  logic [1:0]  forward_bank;
  logic [7:0]  forward_address;
  logic        forward_return;
  logic [1:0]  forward_return_bank;

  logic        distortion_return;
  logic [1:0]  distortion_return_bank;

  logic [63:0] read_data [BANKS];

  logic [1:0]        beat_valid;
  logic              beat_write;
  logic [1:0]        word_write;
  logic              beat_read;
  logic [3:0][63:0]  beat_words [2];

  // unit clock gate
  assign busy = stream_active
             || (reserved != 4'd0)
             || forward_valid
             || forward_return
             || distortion_return;

  rte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || write_valid || stream_command_valid || distortion_read_valid || reset_active),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // read stream position
  assign stream_command_ready = !stream_active;
  assign row_end = (word == (3'd1 << (log2_width - 3'd2)) - 3'd1);
  assign region_end = row_end && (row == 5'((6'd1 << log2_height) - 6'd1));
  assign sample_row = {y_quad, 2'b00} + row;

  // Reads are issued while fewer than two beats are buffered or in flight,
  // so that the stream stays two beats ahead of the lane.
  assign issue = stream_active && (reserved < 4'd8);
  assign stream_pop = stream_valid && stream_ready;

  assign command_taken = stream_command_valid && stream_command_ready;
  assign row_next = command_taken ? 5'd0 : row + 5'(row_end);
  assign word_next = (command_taken || row_end) ? 3'd0 : word + 3'd1;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      reserved <= 4'd0;
      forward_valid <= 1'b0;
    end else begin
      stream_active <= command_taken || (stream_active && !(issue && region_end));
      reserved <= reserved + 4'(issue) - (stream_pop ? 4'd4 : 4'd0);
      forward_valid <= issue;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (command_taken) begin
      slot <= stream_slot;
      x_word <= stream_x_word;
      y_quad <= stream_y_quad;
      log2_width <= stream_log2_width;
      log2_height <= stream_log2_height;
    end
    if (command_taken || issue) begin
      row <= row_next;
      word <= word_next;
    end
    if (issue) begin
      forward_bank <= {slot[1], sample_row[0]};
      forward_address <= {slot[0], sample_row[4:1], x_word + word};
    end
  end

  // arbitration: forward read, distortion read, residual write
  assign distortion_read_grant = distortion_read_valid
                              && !(forward_valid && forward_bank == distortion_read_bank);
  assign write_grant = write_valid
                    && !(forward_valid && forward_bank == write_bank)
                    && !(distortion_read_valid && distortion_read_bank == write_bank);

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       forward_hit;
    logic       distortion_hit;
    logic       write_hit;
    logic [7:0] address;

    assign forward_hit = forward_valid && (forward_bank == 2'(bank));
    assign distortion_hit = distortion_read_grant && (distortion_read_bank == 2'(bank));
    assign write_hit = write_grant && (write_bank == 2'(bank));

    always_comb begin
      if (forward_hit) begin
        address = forward_address;
      end else if (distortion_hit) begin
        address = distortion_read_address;
      end else begin
        address = write_address;
      end
    end

    rte_sram_sp_256x64 u_residual_bank (
      .clk        (bank_clk),
      .enable     (forward_hit || distortion_hit || write_hit),
      .write      (write_hit),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // read returns
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      forward_return <= 1'b0;
      distortion_return <= 1'b0;
    end else begin
      forward_return <= forward_valid;
      distortion_return <= distortion_read_grant;
    end
  end

  always_ff @(posedge bank_clk) begin
    forward_return_bank <= forward_bank;
    distortion_return_bank <= distortion_read_bank;
    if (distortion_return) begin
      distortion_read_data <= read_data[distortion_return_bank];
    end
  end

  // beat buffer, two beats of four words
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
      beat_write <= 1'b0;
      word_write <= 2'd0;
      beat_read <= 1'b0;
    end else begin
      if (forward_return) begin
        word_write <= word_write + 2'd1;
        if (word_write == 2'd3) begin
          beat_write <= !beat_write;
        end
      end
      if (stream_pop) begin
        beat_read <= !beat_read;
      end
      for (int index = 0; index < 2; index++) begin
        if (forward_return && word_write == 2'd3 && beat_write == 1'(index)) begin
          beat_valid[index] <= 1'b1;
        end else if (stream_pop && beat_read == 1'(index)) begin
          beat_valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (forward_return) begin
      beat_words[beat_write][word_write] <= read_data[forward_return_bank];
    end
  end

  assign stream_valid = beat_valid[beat_read];
  assign stream_data = beat_words[beat_read];

  reserve_limit: assert property (@(posedge bank_clk) disable iff (!rst_n) reserved <= 4'd8);

endmodule
