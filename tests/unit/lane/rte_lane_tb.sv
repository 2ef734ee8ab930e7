module rte_lane_tb;
  import rte_pkg::*;
  import rte_matrix_pkg::*;

  localparam int LANES = 2;
  localparam int CREDITS = 4;
  localparam int TIMEOUT_CYCLES = 200000;
  localparam int BURST = 12;
  localparam int LANE_LATENCY = 15;

  typedef struct {
    int standard;
    int log2_width;
    int log2_height;
    int type_horizontal;
    int type_vertical;
    int tag;
    int region;
  } command_t;

  typedef struct {
    logic [255:0] data;
    int           tag;
    int           region;
    bit           last;
  } result_t;

  typedef int block_t [32][32];

  logic         clk = 1'b0;
  logic         rst_n;
  logic         reset_active;
  int           cycle;
  int           errors;
  int           results_matched;
  int           phase;

  logic         command_valid [LANES];
  logic         command_ready [LANES];
  logic [1:0]   command_tag [LANES];
  logic [1:0]   command_region [LANES];
  logic         command_standard [LANES];
  logic [2:0]   command_log2_width [LANES];
  logic [2:0]   command_log2_height [LANES];
  logic [1:0]   command_type_horizontal [LANES];
  logic [1:0]   command_type_vertical [LANES];
  logic         input_valid [LANES];
  logic         input_ready [LANES];
  logic [255:0] input_data [LANES];
  logic         result_valid [LANES];
  logic [255:0] result_data [LANES];
  logic [1:0]   result_tag [LANES];
  logic [1:0]   result_region [LANES];
  logic         result_last [LANES];
  logic         result_credit [LANES];
  logic         table_valid [LANES];
  logic         table_standard [LANES];
  logic [1:0]   table_type [LANES];
  logic [2:0]   table_log2_size [LANES];
  logic         table_first_half [LANES];
  logic [4:0]   table_tap [LANES];
  logic [127:0] table_coefficients [LANES];
  logic         busy [LANES];

  command_t     commands [LANES][$];
  logic [255:0] beats [LANES][$];
  result_t      expected [LANES][$];
  int           release_cycles [LANES][$];
  int           outstanding [LANES];
  int           command_rate [LANES];
  int           input_rate [LANES];
  int           credit_delay [LANES];
  int           last_cycles [LANES][$];
  int           beat_taken_cycle;
  int           result_cycle;
  int           reference_lane;
  int           clipped_high [LANES];
  int           clipped_low [LANES];

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_active <= !rst_n;
  end

  // both lanes share one coefficient table, as in the block
  for (genvar lane = 0; lane < LANES; lane++) begin : g_dut
    rte_lane #(
      .INVERSE        (lane == 1),
      .OUTPUT_CREDITS (CREDITS)
    ) u_lane (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .reset_active            (reset_active),
      .scan_en                 (1'b0),
      .command_valid           (command_valid[lane]),
      .command_ready           (command_ready[lane]),
      .command_tag             (command_tag[lane]),
      .command_region          (command_region[lane]),
      .command_standard        (command_standard[lane]),
      .command_log2_width      (command_log2_width[lane]),
      .command_log2_height     (command_log2_height[lane]),
      .command_type_horizontal (command_type_horizontal[lane]),
      .command_type_vertical   (command_type_vertical[lane]),
      .input_valid             (input_valid[lane]),
      .input_ready             (input_ready[lane]),
      .input_data              (input_data[lane]),
      .result_valid            (result_valid[lane]),
      .result_data             (result_data[lane]),
      .result_tag              (result_tag[lane]),
      .result_region           (result_region[lane]),
      .result_last             (result_last[lane]),
      .result_credit           (result_credit[lane]),
      .table_valid             (table_valid[lane]),
      .table_standard          (table_standard[lane]),
      .table_type              (table_type[lane]),
      .table_log2_size         (table_log2_size[lane]),
      .table_first_half        (table_first_half[lane]),
      .table_tap               (table_tap[lane]),
      .table_coefficients      (table_coefficients[lane]),
      .busy                    (busy[lane])
    );
  end

  rte_coef_table u_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_active         (reset_active),
    .scan_en              (1'b0),
    .forward_valid        (table_valid[0]),
    .forward_standard     (table_standard[0]),
    .forward_type         (table_type[0]),
    .forward_log2_size    (table_log2_size[0]),
    .forward_first_half   (table_first_half[0]),
    .forward_tap          (table_tap[0]),
    .forward_coefficients (table_coefficients[0]),
    .inverse_valid        (table_valid[1]),
    .inverse_standard     (table_standard[1]),
    .inverse_type         (table_type[1]),
    .inverse_log2_size    (table_log2_size[1]),
    .inverse_first_half   (table_first_half[1]),
    .inverse_tap          (table_tap[1]),
    .inverse_coefficients (table_coefficients[1])
  );

  function automatic int clip16(longint value);
    if (value > 32767) begin
      clipped_high[reference_lane]++;
      return 32767;
    end
    if (value < -32768) begin
      clipped_low[reference_lane]++;
      return -32768;
    end
    return int'(value);
  endfunction

  // one pass over vectors: source[v][tap] to result[v][output]
  function automatic block_t transform(int standard, int kind, int points, int vectors, bit inverse,
                                       int shift, block_t source);
    block_t result;
    longint sum;
    int     coefficient;

    result = '{default: '{default: 0}};
    for (int vector = 0; vector < vectors; vector++) begin
      for (int out = 0; out < points; out++) begin
        sum = 0;
        for (int tap = 0; tap < points; tap++) begin
          coefficient = inverse ? matrix(standard, kind, points, tap, out) : matrix(standard, kind, points, out, tap);
          sum += longint'(coefficient) * longint'(source[vector][tap]);
        end
        result[vector][out] = clip16((sum + (longint'(1) << (shift - 1))) >>> shift);
      end
    end
    return result;
  endfunction

  function automatic int random_sample(int style);
    case (style)
      0: return $signed($urandom_range(2046)) - 1023;
      1: return $signed($urandom_range(128)) - 64;
      2: return ($urandom_range(1) != 0) ? 32767 - int'($urandom_range(3)) : -32768 + int'($urandom_range(3));
      default: return $signed($urandom_range(65535)) - 32768;
    endcase
  endfunction

  // push one region: its command, its input beats in first-pass order and its results in output order
  task automatic add_region(int lane, int standard, int log2_width, int log2_height, int type_horizontal,
                            int type_vertical, int style);
    command_t     command;
    result_t      result;
    block_t       source;
    block_t       first;
    block_t       middle;
    block_t       second;
    int           width;
    int           height;
    int           samples [1024];
    int           outputs [1024];
    logic [255:0] beat;

    width = 1 << log2_width;
    height = 1 << log2_height;
    reference_lane = lane;
    command.standard = standard;
    command.log2_width = log2_width;
    command.log2_height = log2_height;
    command.type_horizontal = type_horizontal;
    command.type_vertical = type_vertical;
    command.tag = $urandom_range(3);
    command.region = $urandom_range(3);
    commands[lane].push_back(command);

    source = '{default: '{default: 0}};
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        source[row][column] = random_sample(style);
      end
    end

    if (lane == 0) begin
      // forward: rows with the horizontal type, then columns with the vertical type
      for (int index = 0; index < width * height; index++) begin
        samples[index] = source[index / width][index % width];
      end
      first = transform(standard, type_horizontal, width, height, 1'b0,
                        log2_width + BIT_DEPTH - ((standard != 0) ? 10 : 9), source);
      middle = '{default: '{default: 0}};
      for (int row = 0; row < height; row++) begin
        for (int column = 0; column < width; column++) begin
          middle[column][row] = first[row][column];
        end
      end
      second = transform(standard, type_vertical, height, width, 1'b0, log2_height + ((standard != 0) ? 5 : 6), middle);
      for (int index = 0; index < width * height; index++) begin
        outputs[index] = second[index / height][index % height];
      end
    end else begin
      // inverse: columns with the vertical type, then rows with the horizontal type
      for (int index = 0; index < width * height; index++) begin
        samples[index] = source[index % height][index / height];
      end
      middle = '{default: '{default: 0}};
      for (int row = 0; row < height; row++) begin
        for (int column = 0; column < width; column++) begin
          middle[column][row] = source[row][column];
        end
      end
      first = transform(standard, type_vertical, height, width, 1'b1, (standard != 0) ? 5 : 7, middle);
      middle = '{default: '{default: 0}};
      for (int column = 0; column < width; column++) begin
        for (int row = 0; row < height; row++) begin
          middle[row][column] = first[column][row];
        end
      end
      second = transform(standard, type_horizontal, width, height, 1'b1, 20 - BIT_DEPTH, middle);
      for (int index = 0; index < width * height; index++) begin
        outputs[index] = second[index / width][index % width];
      end
    end

    for (int round = 0; round < width * height / 16; round++) begin
      for (int index = 0; index < 16; index++) begin
        beat[16*index +: 16] = 16'(samples[16*round + index]);
        result.data[16*index +: 16] = 16'(outputs[16*round + index]);
      end
      beats[lane].push_back(beat);
      result.tag = command.tag;
      result.region = command.region;
      result.last = (round == width * height / 16 - 1);
      expected[lane].push_back(result);
    end
  endtask

  // rows of Bullhead-RTE transform matrices (Check rows): standard, type, size, row, entries
  localparam int CHECK_ROWS [8][12] = '{
    '{0, 0, 4, 1, 83, 36, -36, -83, 0, 0, 0, 0},
    '{0, 1, 4, 1, 74, 74, 0, -74, 0, 0, 0, 0},
    '{0, 2, 8, 1, 85, 60, 17, -32, -71, -86, -78, -46},
    '{1, 0, 8, 1, 44, 38, 25, 9, -9, -25, -38, -44},
    '{1, 1, 8, 1, 23, 39, 44, 35, 16, -8, -30, -42},
    '{1, 2, 4, 1, 37, 0, -37, -37, 0, 0, 0, 0},
    '{1, 2, 8, 0, 44, 42, 39, 35, 30, 23, 16, 8},
    '{1, 0, 4, 0, 32, 32, 32, 32, 0, 0, 0, 0}
  };

  task automatic check_rows();
    for (int check = 0; check < 8; check++) begin
      for (int column = 0; column < CHECK_ROWS[check][2]; column++) begin
        if (matrix(CHECK_ROWS[check][0], CHECK_ROWS[check][1], CHECK_ROWS[check][2], CHECK_ROWS[check][3], column) !=
            CHECK_ROWS[check][4+column]) begin
          $error("reference matrix differs from check row %0d at column %0d", check, column);
          errors++;
        end
      end
    end
  endtask

  // command, input and credit models for each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_model
    always @(posedge clk) begin
      if (!rst_n) begin
        command_valid[lane] <= 1'b0;
      end else begin
        if (command_valid[lane] && command_ready[lane]) begin
          void'(commands[lane].pop_front());
        end
        if (!command_valid[lane] || command_ready[lane]) begin
          if (commands[lane].size() != 0 && $urandom_range(99) < command_rate[lane]) begin
            command_valid[lane] <= 1'b1;
            command_tag[lane] <= 2'(commands[lane][0].tag);
            command_region[lane] <= 2'(commands[lane][0].region);
            command_standard[lane] <= 1'(commands[lane][0].standard);
            command_log2_width[lane] <= 3'(commands[lane][0].log2_width);
            command_log2_height[lane] <= 3'(commands[lane][0].log2_height);
            command_type_horizontal[lane] <= 2'(commands[lane][0].type_horizontal);
            command_type_vertical[lane] <= 2'(commands[lane][0].type_vertical);
          end else begin
            command_valid[lane] <= 1'b0;
          end
        end
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        input_valid[lane] <= 1'b0;
      end else begin
        if (input_valid[lane] && input_ready[lane]) begin
          void'(beats[lane].pop_front());
          if (lane == 1) begin
            beat_taken_cycle = cycle;
          end
        end
        if (!input_valid[lane] || input_ready[lane]) begin
          if (beats[lane].size() != 0 && $urandom_range(99) < input_rate[lane]) begin
            input_valid[lane] <= 1'b1;
            input_data[lane] <= beats[lane][0];
          end else begin
            input_valid[lane] <= 1'b0;
          end
        end
      end
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        result_credit[lane] <= 1'b0;
        outstanding[lane] = 0;
        release_cycles[lane].delete();
      end else begin
        result_credit[lane] <= 1'b0;
        if (release_cycles[lane].size() != 0 && release_cycles[lane][0] <= cycle) begin
          void'(release_cycles[lane].pop_front());
          result_credit[lane] <= 1'b1;
          outstanding[lane]--;
        end
        if (result_valid[lane] === 1'b1) begin
          int delay;

          delay = (credit_delay[lane] != 0 && $urandom_range(19) == 0) ? 150 : $urandom_range(credit_delay[lane]);
          outstanding[lane]++;
          if (outstanding[lane] > CREDITS) begin
            $error("lane %0d: a result arrived without a credit", lane);
            errors++;
          end
          if (release_cycles[lane].size() != 0 && release_cycles[lane][$] >= cycle + delay) begin
            release_cycles[lane].push_back(release_cycles[lane][$] + 1);
          end else begin
            release_cycles[lane].push_back(cycle + delay);
          end
        end
      end
    end

    // results against the reference
    always @(posedge clk) begin
      if (rst_n && reset_active === 1'b0) begin
        if (result_valid[lane] !== 1'b0 && result_valid[lane] !== 1'b1) begin
          $error("lane %0d: result_valid is unknown", lane);
          errors++;
        end
        if (busy[lane] !== 1'b0 && busy[lane] !== 1'b1) begin
          $error("lane %0d: busy is unknown", lane);
          errors++;
        end
        if (result_valid[lane] === 1'b1) begin
          if (expected[lane].size() == 0) begin
            $error("lane %0d: result with none expected", lane);
            errors++;
          end else begin
            result_t result;

            result = expected[lane].pop_front();
            if (result_data[lane] !== result.data || result_tag[lane] !== 2'(result.tag) ||
                result_region[lane] !== 2'(result.region) || result_last[lane] !== result.last) begin
              $error("lane %0d: result %h tag %0d region %0d last %0d, expected %h tag %0d region %0d last %0d", lane,
                     result_data[lane], result_tag[lane], result_region[lane], result_last[lane],
                     result.data, result.tag, result.region, result.last);
              errors++;
            end else begin
              results_matched++;
            end
            if (result_last[lane] === 1'b1) begin
              last_cycles[lane].push_back(cycle);
            end
            if (lane == 1) begin
              result_cycle = cycle;
            end
          end
        end
      end
    end
  end

  task automatic wait_idle();
    int start;

    start = cycle;
    while (expected[0].size() != 0 || expected[1].size() != 0 || busy[0] !== 1'b0 || busy[1] !== 1'b0 ||
           release_cycles[0].size() != 0 || release_cycles[1].size() != 0) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        $fatal(1, "lanes stopped with %0d and %0d results outstanding", expected[0].size(), expected[1].size());
      end
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int spacing_min [LANES];
    int spacing_max [LANES];
    int combination;

    errors = 0;
    results_matched = 0;
    phase = 0;
    rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      clipped_high[lane] = 0;
      clipped_low[lane] = 0;
      command_rate[lane] = 80;
      input_rate[lane] = 70;
      credit_delay[lane] = 30;
    end
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    check_rows();

    // every size in both directions, both standards, all type pairs in turn
    phase = 1;
    combination = 0;
    for (int log2_width = 2; log2_width <= 5; log2_width++) begin
      for (int log2_height = 2; log2_height <= 5; log2_height++) begin
        for (int standard = 0; standard < 2; standard++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            add_region(lane, standard, log2_width, log2_height, combination % 3, (combination / 3) % 3,
                       combination % 4);
          end
          combination++;
        end
      end
    end
    wait_idle();
    $display("sizes: %0d regions in each lane checked, sums clipped: forward %0d high %0d low, inverse %0d high %0d low",
             combination, clipped_high[0], clipped_low[0], clipped_high[1],
             clipped_low[1]);

    // the regions make the scaling stage clip in both directions in each lane
    for (int lane = 0; lane < LANES; lane++) begin
      if (clipped_high[lane] == 0 || clipped_low[lane] == 0) begin
        $error("lane %0d: the regions did not clip in both directions", lane);
        errors++;
      end
    end

    // back-to-back 8x8 regions with input and credits always there
    phase = 2;
    for (int lane = 0; lane < LANES; lane++) begin
      command_rate[lane] = 100;
      input_rate[lane] = 100;
      credit_delay[lane] = 0;
      last_cycles[lane].delete();
      for (int region = 0; region < BURST; region++) begin
        add_region(lane, region % 2, 3, 3, region % 3, (region + 1) % 3, 0);
      end
    end
    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      spacing_min[lane] = 1 << 30;
      spacing_max[lane] = 0;
      for (int region = 1; region < last_cycles[lane].size(); region++) begin
        int spacing;

        spacing = last_cycles[lane][region] - last_cycles[lane][region - 1];
        spacing_min[lane] = (spacing < spacing_min[lane]) ? spacing : spacing_min[lane];
        spacing_max[lane] = (spacing > spacing_max[lane]) ? spacing : spacing_max[lane];
      end
      if (last_cycles[lane].size() != BURST || spacing_min[lane] != 64 || spacing_max[lane] != 64) begin
        $error("lane %0d: 8x8 regions %0d apart to %0d apart", lane, spacing_min[lane], spacing_max[lane]);
        errors++;
      end
    end
    $display("8x8 cycles per region: forward %0d to %0d, inverse %0d to %0d", spacing_min[0], spacing_max[0],
             spacing_min[1], spacing_max[1]);

    // 4x4 inverse latency from an idle lane whose command came first
    phase = 3;
    input_rate[1] = 0;
    add_region(1, 0, 2, 2, 1, 2, 3);
    repeat (8) @(posedge clk);
    input_rate[1] = 100;
    wait_idle();
    $display("4x4 inverse: result %0d edges after the lane takes the beat, %0d edges at the block ports",
             result_cycle - beat_taken_cycle, result_cycle - beat_taken_cycle + 5);
    if (result_cycle - beat_taken_cycle != LANE_LATENCY) begin
      $error("4x4 inverse: %0d edges through the lane, the budget gives it %0d", result_cycle - beat_taken_cycle,
             LANE_LATENCY);
      errors++;
    end

    $display("lane: %0d passed, %0d failed", results_matched, errors);
    if (errors != 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  end

  initial begin
    #(10 * TIMEOUT_CYCLES * 4);
    $fatal(1, "lane test timed out");
  end

endmodule
