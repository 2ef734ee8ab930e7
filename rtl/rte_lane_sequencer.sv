module rte_lane_sequencer
  import rte_pkg::*;
#(
  parameter bit INVERSE = 1'b0,
  parameter int OUTPUT_CREDITS = 4,
  parameter int ACCUMULATOR_BITS = 29
) (
  input  logic       clk,
  input  logic       rst_n,

  // region command
  input  logic       command_valid,
  output logic       command_ready,
  input  logic [1:0] command_tag,
  input  logic [1:0] command_region,
  input  logic       command_standard,
  input  logic [2:0] command_log2_width,
  input  logic [2:0] command_log2_height,
  input  logic [1:0] command_type_horizontal,
  input  logic [1:0] command_type_vertical,

  // input beats
  input  logic       input_valid,
  output logic       input_ready,
  output logic [1:0] staging_load,

  // coefficient table request
  output logic       table_valid,
  output logic       table_standard,
  output logic [1:0] table_type,
  output logic [2:0] table_log2_size,
  output logic       table_first_half,
  output logic [4:0] table_tap,
  output logic       coefficient_load,

  // issue stage
  output logic       issue_valid,
  output logic       issue_second_pass,
  output logic       issue_register_transpose,
  output logic [1:0] issue_size,
  output logic [3:0] issue_tap,
  output logic       issue_entry,
  output logic       issue_buffer,
  output logic [1:0] issue_offset,

  // multiply, accumulate and scaling stages, with a copy of each broadcast
  // register for every quarter of the columns
  output logic       sample_valid,
  output logic       product_valid,
  output logic [3:0] product_first,
  output logic [3:0] product_shift [4],
  output logic       scale_load,
  output logic [3:0] scale_shift [4],
  output logic [ACCUMULATOR_BITS-2:SAMPLE_BITS-1] scale_mask [4],

  // transpose buffers
  output logic [1:0] read_enable,
  output logic [6:0] read_address,
  output logic [1:0] write_enable,
  output logic [6:0] write_address,
  output logic [1:0] write_word,

  // results
  output logic       result_valid,
  output logic [1:0] result_tag,
  output logic [1:0] result_region,
  output logic       result_last,
  input  logic       result_credit,

  output logic       busy
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_CREDITS + 1);
  localparam int QUARTERS = 4;

  // region held
  logic [1:0] region_tag;
  logic [1:0] region_index;
  logic       region_standard;
  logic [1:0] region_first_size;
  logic [1:0] region_second_size;
  logic [1:0] region_second_type;
  logic [3:0] region_second_shift;
  logic [5:0] region_round_mask;
  logic [1:0] region_gap;
  logic       region_small;
  logic       region_large;
  logic       region_parity;

  // position of the next tap, with the size decoded as it is loaded
  logic       pass_valid;
  logic       pass_second;
  logic [1:0] pass_size;
  logic       pass_wide;
  logic [4:2] pass_tap_mask;
  logic [1:0] pass_type;
  logic [3:0] pass_shift;
  logic [5:0] round;
  logic [4:0] tap;
  logic       tap_last;
  logic       round_last;

  // input staging, pass-2 gap and credits
  logic [1:0]             staging_full;
  logic                   staging_write_pointer;
  logic                   staging_read_pointer;
  logic [1:0]             gap_count;
  logic [CREDIT_BITS-1:0] credits;

  // pipeline control
  logic       issue_first;
  logic       issue_last;
  logic [3:0] issue_shift;
  logic       sample_first;
  logic       sample_last;
  logic [3:0] sample_shift;
  logic       product_last;
  logic       accumulate_valid;
  logic       accumulate_last;

  // shift of the round and the sum bits above its result, which must all
  // equal the sign, with a copy for each quarter of the columns
  logic [ACCUMULATOR_BITS-1:0]             high_bits;
  logic [3:0]                              round_shift [QUARTERS];
  logic [ACCUMULATOR_BITS-2:SAMPLE_BITS-1] round_mask [QUARTERS];

  // round in flight and round in the scaling register
  logic       round_second_pass;
  logic       round_small;
  logic       round_large;
  logic       round_parity;
  logic [1:0] round_size;
  logic [5:0] round_index;
  logic [1:0] round_tag;
  logic [1:0] round_region;
  logic       round_region_last;
  logic       output_large;
  logic       output_parity;
  logic [1:0] output_size;
  logic [5:0] output_round;
  logic       write_active;
  logic [1:0] write_count;

  // decoded command
  logic [2:0] first_log2;
  logic [2:0] second_log2;
  logic [1:0] first_size;
  logic [1:0] second_size;
  logic [1:0] first_type;
  logic [1:0] second_type;
  logic [3:0] first_shift;
  logic [3:0] second_shift;
  logic [2:0] round_log2;

  // decision
  logic       tap_next_last;
  logic       round_next_last;
  logic       pass_turn;
  logic       entry;
  logic       entry_ready;
  logic       other_entry_ready;
  logic       start;
  logic       go;
  logic       command_take;
  logic       free;
  logic [1:0] gap;
  logic [4:0] vector_base;
  logic [7:0] read_word;
  logic       read_buffer;
  logic [7:0] write_word_address;
  logic       write_buffer;

  // next state
  logic                   pass_valid_next;
  logic [1:0]             pass_size_next;
  logic                   issue_valid_next;
  logic                   write_active_next;
  logic [1:0]             staging_full_next;
  logic [CREDIT_BITS-1:0] credits_next;

  // command decode
  assign first_log2 = INVERSE ? command_log2_height : command_log2_width;
  assign second_log2 = INVERSE ? command_log2_width : command_log2_height;
  assign first_type = INVERSE ? command_type_vertical : command_type_horizontal;
  assign second_type = INVERSE ? command_type_horizontal : command_type_vertical;
  assign first_size = 2'(first_log2 - 3'd2);
  assign second_size = 2'(second_log2 - 3'd2);
  assign round_log2 = command_log2_width + command_log2_height - 3'd4;

  always_comb begin
    if (INVERSE) begin
      first_shift = (command_standard == STD_AVS3) ? 4'd5 : 4'd7;
      second_shift = 4'(20 - BIT_DEPTH);
    end else if (command_standard == STD_AVS3) begin
      first_shift = 4'(first_log2) + 4'(BIT_DEPTH - 10);
      second_shift = 4'(second_log2) + 4'd5;
    end else begin
      first_shift = 4'(first_log2) + 4'(BIT_DEPTH - 9);
      second_shift = 4'(second_log2) + 4'd6;
    end
  end

  // the tap and round before the last, for the registered last flags
  assign tap_next_last = (tap == {pass_tap_mask, 2'b10});
  assign round_next_last = (round == {region_round_mask[5:1], 1'b0});

  // input staging; a 32-point vector holds two entries over both of its rounds
  assign input_ready = !staging_full[staging_write_pointer];
  assign staging_load[0] = input_valid && input_ready && !staging_write_pointer;
  assign staging_load[1] = input_valid && input_ready && staging_write_pointer;
  assign entry = pass_wide ? staging_read_pointer ^ tap[4] : staging_read_pointer;
  assign entry_ready = staging_full[staging_read_pointer] || staging_load[staging_read_pointer];
  assign other_entry_ready = staging_full[!staging_read_pointer] || staging_load[!staging_read_pointer];

  // a round starts only when it can run to its end
  always_comb begin
    if (pass_second) begin
      start = (credits != '0) && (gap_count == 2'd0);
    end else if (pass_wide) begin
      start = round[0] || (entry_ready && other_entry_ready);
    end else begin
      start = entry_ready;
    end
  end

  assign go = pass_valid && ((tap != 5'd0) || start);
  assign command_ready = !pass_valid || (pass_second && round_last && tap_last);
  assign command_take = command_valid && command_ready;
  assign pass_turn = go && tap_last && round_last && !pass_second;

  // an entry is freed at the decision of its last tap, because its last read
  // is in the next cycle and a new beat lands at the end of that cycle at the earliest
  always_comb begin
    if (pass_wide) begin
      free = go && !pass_second && round[0] && (tap[3:0] == 4'd15);
    end else begin
      free = go && !pass_second && tap_last;
    end
  end

  always_comb begin
    staging_full_next = staging_full;
    if (free) begin
      staging_full_next[entry] = 1'b0;
    end
    if (staging_load[0]) begin
      staging_full_next[0] = 1'b1;
    end
    if (staging_load[1]) begin
      staging_full_next[1] = 1'b1;
    end
  end

  // cycles between the last first-pass tap and the first second-pass tap,
  // from the order in which the last first-pass round writes its words
  always_comb begin
    gap = 2'd0;
    if (second_size == 2'd0) begin
      case (first_size)
        2'd0: gap = 2'd3;
        2'd1: gap = 2'd3;
        2'd2: gap = 2'd2;
        default: gap = 2'd0;
      endcase
    end else if (second_size == 2'd1 && first_size == 2'd0) begin
      gap = 2'd1;
    end
  end

  // second pass reads intermediate vector tap, word of the round's first group
  always_comb begin
    case (pass_size)
      2'd0: vector_base = {round[2:0], 2'b00};
      2'd1: vector_base = {round[3:0], 1'b0};
      2'd2: vector_base = round[4:0];
      default: vector_base = round[5:1];
    endcase
  end

  assign read_word = (8'(tap) << region_first_size) | 8'(vector_base[4:2]);
  assign read_buffer = region_large ? read_word[7] : region_parity;
  assign read_enable[0] = pass_valid && pass_second && !region_small && !read_buffer;
  assign read_enable[1] = pass_valid && pass_second && !region_small && read_buffer;
  assign read_address = read_word[6:0];

  // table request for the tap decided in this cycle
  assign table_valid = pass_valid;
  assign table_standard = region_standard;
  assign table_type = pass_type;
  assign table_log2_size = {1'b0, pass_size} + 3'd2;
  assign table_first_half = pass_wide && round[0];
  assign table_tap = tap;

  // credits
  always_comb begin
    credits_next = credits;
    if (go && pass_second && (tap == 5'd0)) begin
      credits_next = credits_next - 1'b1;
    end
    if (result_credit) begin
      credits_next = credits_next + 1'b1;
    end
  end

  // region and position
  always_comb begin
    pass_valid_next = pass_valid;
    if (command_take) begin
      pass_valid_next = 1'b1;
    end else if (go && tap_last && round_last && pass_second) begin
      pass_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      region_tag <= command_tag;
      region_index <= command_region;
      region_standard <= command_standard;
      region_first_size <= first_size;
      region_second_size <= second_size;
      region_second_type <= second_type;
      region_second_shift <= second_shift;
      region_round_mask <= 6'((7'd1 << round_log2) - 7'd1);
      region_gap <= gap;
      region_small <= (command_log2_width == 3'd2) && (command_log2_height == 3'd2);
      region_large <= (command_log2_width == 3'd5) && (command_log2_height == 3'd5);
    end
  end

  assign pass_size_next = command_take ? first_size : region_second_size;

  always_ff @(posedge clk) begin
    if (command_take || pass_turn) begin
      pass_size <= pass_size_next;
      pass_wide <= (pass_size_next == 2'd3);
      pass_tap_mask <= {pass_size_next == 2'd3, pass_size_next >= 2'd2, pass_size_next != 2'd0};
      pass_type <= command_take ? first_type : region_second_type;
      pass_shift <= command_take ? first_shift : region_second_shift;
    end
  end

  // A pass has at least four taps, so the last-tap flag is clear after every
  // restart. A 4x4 region has one round, which is always the last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_second <= 1'b0;
      round <= '0;
      tap <= '0;
      tap_last <= 1'b0;
      round_last <= 1'b0;
      region_parity <= 1'b0;
    end else begin
      pass_valid <= pass_valid_next;
      if (command_take) begin
        pass_second <= 1'b0;
        round <= '0;
        tap <= '0;
        tap_last <= 1'b0;
        round_last <= (command_log2_width == 3'd2) && (command_log2_height == 3'd2);
        region_parity <= !region_parity;
      end else if (go) begin
        if (!tap_last) begin
          tap <= tap + 1'b1;
          tap_last <= tap_next_last;
        end else begin
          tap <= '0;
          tap_last <= 1'b0;
          if (!round_last) begin
            round <= round + 1'b1;
            round_last <= round_next_last;
          end else begin
            round <= '0;
            round_last <= region_small;
            pass_second <= 1'b1;
          end
        end
      end
    end
  end

  // staging pointers, gap and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_full <= '0;
      staging_write_pointer <= 1'b0;
      staging_read_pointer <= 1'b0;
      gap_count <= '0;
      credits <= CREDIT_BITS'(OUTPUT_CREDITS);
    end else begin
      staging_full <= staging_full_next;
      if (input_valid && input_ready) begin
        staging_write_pointer <= !staging_write_pointer;
      end
      if (free && !pass_wide) begin
        staging_read_pointer <= !staging_read_pointer;
      end
      if (pass_turn) begin
        gap_count <= region_gap;
      end else if (gap_count != 2'd0) begin
        gap_count <= gap_count - 1'b1;
      end
      credits <= credits_next;
    end
  end

  // issue stage
  assign issue_valid_next = go;

  always_ff @(posedge clk) begin
    if (go) begin
      issue_second_pass <= pass_second;
      issue_register_transpose <= pass_second && region_small;
      issue_size <= pass_size;
      issue_tap <= tap[3:0];
      issue_entry <= entry;
      issue_buffer <= read_buffer;
      issue_offset <= vector_base[1:0];
      issue_first <= (tap == 5'd0);
      issue_last <= tap_last;
      issue_shift <= pass_shift;
    end
  end

  // multiply and accumulate stages
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      sample_first <= issue_first;
      sample_last <= issue_last;
      sample_shift <= issue_shift;
    end
    if (sample_valid) begin
      product_first <= {QUARTERS{sample_first}};
      product_last <= sample_last;
      product_shift <= '{QUARTERS{sample_shift}};
    end
    if (product_valid) begin
      accumulate_last <= product_last;
    end
  end

  assign scale_load = accumulate_valid && accumulate_last;

  assign high_bits = {ACCUMULATOR_BITS{1'b1}} << (5'(pass_shift) + 5'(SAMPLE_BITS - 1));

  // round descriptor, taken at the decision of its last tap
  always_ff @(posedge clk) begin
    if (go && tap_last) begin
      round_second_pass <= pass_second;
      round_small <= region_small;
      round_large <= region_large;
      round_parity <= region_parity;
      round_size <= pass_size;
      round_index <= round;
      round_shift <= '{QUARTERS{pass_shift}};
      round_mask <= '{QUARTERS{high_bits[ACCUMULATOR_BITS-2:SAMPLE_BITS-1]}};
      round_tag <= region_tag;
      round_region <= region_index;
      round_region_last <= pass_second && round_last;
    end
  end

  assign scale_shift = round_shift;
  assign scale_mask = round_mask;

  always_ff @(posedge clk) begin
    if (scale_load) begin
      output_large <= round_large;
      output_parity <= round_parity;
      output_size <= round_size;
      output_round <= round_index;
      result_tag <= round_tag;
      result_region <= round_region;
      result_last <= round_region_last;
    end
  end

  // first-pass results go to the transpose buffer one word a cycle, words of
  // the lowest second-pass vectors first
  assign write_active_next = (scale_load && !round_second_pass && !round_small) ||
                             (write_active && (write_count != 2'd3));
  assign write_word = (output_size == 2'd1) ? {write_count[0], write_count[1]} : write_count;
  assign write_word_address = {output_round, write_word};
  assign write_buffer = output_large ? write_word_address[7] : output_parity;
  assign write_enable[0] = write_active && !write_buffer;
  assign write_enable[1] = write_active && write_buffer;
  assign write_address = write_word_address[6:0];

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_load <= 1'b0;
      issue_valid <= 1'b0;
      sample_valid <= 1'b0;
      product_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      result_valid <= 1'b0;
      write_active <= 1'b0;
      write_count <= '0;
      busy <= 1'b0;
    end else begin
      coefficient_load <= table_valid;
      issue_valid <= issue_valid_next;
      sample_valid <= issue_valid;
      product_valid <= sample_valid;
      accumulate_valid <= product_valid;
      result_valid <= scale_load && round_second_pass;
      write_active <= write_active_next;
      if (scale_load) begin
        write_count <= '0;
      end else if (write_active) begin
        write_count <= write_count + 1'b1;
      end
      busy <= pass_valid_next || issue_valid_next || issue_valid || sample_valid || product_valid ||
              scale_load || write_active_next || (staging_full_next != 2'b00);
    end
  end

  // checks
  last_flags: assert property (@(posedge clk) disable iff (!rst_n)
    pass_valid |-> (tap_last == (tap == {pass_tap_mask, 2'b11})) && (round_last == (round == region_round_mask)));

  credit_limit: assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_BITS'(OUTPUT_CREDITS));

  command_size: assert property (@(posedge clk) disable iff (!rst_n)
    command_take |-> (command_log2_width inside {[3'd2:3'd5]}) && (command_log2_height inside {[3'd2:3'd5]}));

endmodule
