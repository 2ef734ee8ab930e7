module model_check_tb;
  import rte_model_pkg::*;

  typedef int numbers_t [40];

  // standard, type, size and row, then the row's entries from the standards' matrices
  string row_cases [$] = '{
      "0 0 4 2  64 -64 -64 64",
      "0 0 4 3  36 -83 83 -36",
      "0 1 4 2  84 -29 -74 55",
      "0 1 4 3  55 -84 74 -29",
      "0 2 4 2  55 -74 -29 84",
      "0 2 4 3  29 -74 84 -55",
      "0 0 8 2  83 36 -36 -83 -83 -36 36 83",
      "0 0 8 7  18 -50 75 -89 89 -75 50 -18",
      "0 1 8 2  71 85 32 -46 -86 -60 17 78",
      "0 1 8 7  32 -60 78 -86 85 -71 46 -17",
      "0 2 8 2  78 17 -60 -86 -46 32 85 71",
      "0 2 8 7  17 -46 71 -85 86 -78 60 -32",
      "0 0 16 2  89 75 50 18 -18 -50 -75 -89 -89 -75 -50 -18 18 50 75 89",
      "0 0 16 15  9 -25 43 -57 70 -80 87 -90 90 -87 80 -70 57 -43 25 -9",
      "0 1 16 2  40 73 88 85 62 25 -17 -55 -81 -88 -77 -48 -8 33 68 87",
      "0 1 16 15  17 -33 48 -62 73 -81 87 -88 88 -85 77 -68 55 -40 25 -8",
      "0 2 16 2  87 68 33 -8 -48 -77 -88 -81 -55 -17 25 62 85 88 73 40",
      "0 2 16 15  8 -25 40 -55 68 -77 85 -88 88 -87 81 -73 62 -48 33 -17",
      "0 0 32 2  90 87 80 70 57 43 25 9 -9 -25 -43 -57 -70 -80 -87 -90 -90 -87 -80 -70 -57 -43 -25 -9 9 25 43 57 70 80 87 90",
      "0 0 32 31  4 -13 22 -31 38 -46 54 -61 67 -73 78 -82 85 -88 90 -90 90 -90 88 -85 82 -78 73 -67 61 -54 46 -38 31 -22 13 -4",
      "0 1 32 2  21 42 60 74 84 89 89 84 74 60 42 21 0 -21 -42 -60 -74 -84 -89 -89 -84 -74 -60 -42 -21 0 21 42 60 74 84 89",
      "0 1 32 31  9 -17 26 -34 42 -50 56 -63 68 -74 78 -82 85 -87 89 -90 90 -88 86 -84 80 -77 72 -66 60 -53 46 -38 30 -21 13 -4",
      "0 2 32 2  89 84 74 60 42 21 0 -21 -42 -60 -74 -84 -89 -89 -84 -74 -60 -42 -21 0 21 42 60 74 84 89 89 84 74 60 42 21",
      "0 2 32 31  4 -13 21 -30 38 -46 53 -60 66 -72 77 -80 84 -86 88 -90 90 -89 87 -85 82 -78 74 -68 63 -56 50 -42 34 -26 17 -9",
      "1 0 4 2  32 -32 -32 32",
      "1 0 4 3  17 -42 42 -17",
      "1 1 4 2  42 -15 -37 27",
      "1 1 4 3  27 -42 37 -15",
      "1 2 4 2  27 -37 -15 42",
      "1 2 4 3  15 -37 42 -27",
      "1 0 8 2  42 17 -17 -42 -42 -17 17 42",
      "1 0 8 7  9 -25 38 -44 44 -38 25 -9",
      "1 1 8 2  35 42 16 -23 -44 -30 8 39",
      "1 1 8 7  16 -30 39 -44 42 -35 23 -8",
      "1 2 8 2  39 8 -30 -44 -23 16 42 35",
      "1 2 8 7  8 -23 35 -42 44 -39 30 -16",
      "1 0 16 2  44 38 25 9 -9 -25 -38 -44 -44 -38 -25 -9 9 25 38 44",
      "1 0 16 15  4 -13 21 -29 35 -40 43 -45 45 -43 40 -35 29 -21 13 -4",
      "1 1 16 2  20 36 44 42 31 13 -8 -28 -41 -45 -39 -24 -4 17 34 43",
      "1 1 16 15  8 -17 24 -31 36 -41 43 -45 44 -42 39 -34 28 -20 13 -4",
      "1 2 16 2  43 34 17 -4 -24 -39 -45 -41 -28 -8 13 31 42 44 36 20",
      "1 2 16 15  4 -13 20 -28 34 -39 42 -44 45 -43 41 -36 31 -24 17 -8",
      "1 0 32 2  45 43 40 35 29 21 13 4 -4 -13 -21 -29 -35 -40 -43 -45 -45 -43 -40 -35 -29 -21 -13 -4 4 13 21 29 35 40 43 45",
      "1 0 32 31  2 -7 11 -15 19 -23 27 -30 34 -36 39 -41 43 -44 45 -45 45 -45 44 -43 41 -39 36 -34 30 -27 23 -19 15 -11 7 -2",
      "1 1 32 2  11 21 30 37 42 45 45 42 37 30 21 11 0 -11 -21 -30 -37 -42 -45 -45 -42 -37 -30 -21 -11 0 11 21 30 37 42 45",
      "1 1 32 31  4 -9 13 -17 21 -25 28 -31 34 -37 39 -41 43 -44 45 -45 45 -44 43 -42 40 -38 36 -33 30 -26 23 -19 15 -11 6 -2",
      "1 2 32 2  45 42 37 30 21 11 0 -11 -21 -30 -37 -42 -45 -45 -42 -37 -30 -21 -11 0 11 21 30 37 42 45 45 42 37 30 21 11",
      "1 2 32 31  2 -6 11 -15 19 -23 26 -30 33 -36 38 -40 42 -43 44 -45 45 -45 44 -43 41 -39 37 -34 31 -28 25 -21 17 -13 9 -4"
  };

  // standard, log2 width, log2 height, split, parts, position, types, then the region count
  // and x, y, width, height and types of each region
  string tiling_cases [$] = '{
      "0 4 3 0 2 0 1 2  1  0 0 16 8 1 2",
      "0 4 3 0 2 0 3 0  0",
      "0 4 3 0 2 0 0 3  0",
      "0 4 4 1 4 0 3 3  4  0 0 16 4 1 1  0 4 16 4 1 1  0 8 16 4 1 1  0 12 16 4 1 1",
      "0 5 5 1 2 1 0 0  2  0 0 32 16 0 1  0 16 32 16 0 1",
      "0 5 3 2 2 0 0 0  2  0 0 16 8 1 1  16 0 16 8 1 1",
      "0 5 2 2 4 0 0 0  4  0 0 8 4 1 1  8 0 8 4 1 1  16 0 8 4 1 1  24 0 8 4 1 1",
      "0 3 3 1 4 0 0 0  0",
      "0 2 3 2 2 0 0 0  0",
      "1 4 4 1 2 0 0 0  0",
      "1 4 4 2 2 0 0 0  0",
      "0 4 3 3 2 0 0 0  1  0 0 8 8 2 1",
      "0 4 3 3 4 1 0 0  1  12 0 4 8 1 1",
      "0 3 5 4 4 0 0 0  1  0 0 8 8 1 2",
      "0 3 5 4 2 1 0 0  1  0 16 8 16 1 1",
      "0 3 3 3 4 0 0 0  0",
      "1 4 4 4 2 1 0 0  1  0 8 16 8 1 1",
      "1 5 4 6 4 1 1 2  4  0 0 8 16 0 0  8 0 8 16 0 0  16 0 8 16 0 0  24 0 8 16 0 0",
      "1 4 5 5 2 0 0 0  2  0 0 16 16 0 0  0 16 16 16 0 0",
      "1 2 3 5 4 0 0 0  0",
      "0 4 4 5 2 0 0 0  0",
      "0 4 4 6 2 0 0 0  0",
      "0 4 4 7 2 0 0 0  0",
      "0 6 4 0 2 0 0 0  0",
      "1 4 1 0 2 0 0 0  0"
  };

  int passed;
  int failed;

  task automatic record(input string name, input bit good, input string detail);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  task automatic check(input string name, input int actual, input int expected);
    record(name, actual == expected, $sformatf("got %0d, expected %0d", actual, expected));
  endtask

  task automatic check_wide(input string name, input longint unsigned actual, input longint unsigned expected);
    record(name, actual == expected, $sformatf("got %0d, expected %0d", actual, expected));
  endtask

  function automatic int parse_numbers(input string text, output numbers_t values);
    int count;
    int value;
    bit negative;
    bit in_number;
    byte character;

    values = '{default: 0};
    count = 0;
    value = 0;
    negative = 1'b0;
    in_number = 1'b0;
    for (int index = 0; index <= text.len(); index++) begin
      character = (index < text.len()) ? text[index] : " ";
      if (character == "-") begin
        negative = 1'b1;
      end else if (character >= "0" && character <= "9") begin
        value = value * 10 + (int'(character) - int'("0"));
        in_number = 1'b1;
      end else if (in_number) begin
        if (count < 40) begin
          values[count] = negative ? -value : value;
        end
        count++;
        value = 0;
        negative = 1'b0;
        in_number = 1'b0;
      end
    end
    return count;
  endfunction

  function automatic logic [63:0] make_descriptor(input numbers_t fields);
    logic [63:0] descriptor;

    descriptor = '0;
    descriptor[1:0] = 2'd2;
    descriptor[2] = fields[0][0];
    descriptor[5:3] = fields[1][2:0];
    descriptor[8:6] = fields[2][2:0];
    descriptor[11:9] = fields[3][2:0];
    descriptor[12] = fields[4] == 4;
    descriptor[13] = fields[5][0];
    descriptor[15:14] = fields[6][1:0];
    descriptor[17:16] = fields[7][1:0];
    descriptor[41:18] = 24'h123456;
    return descriptor;
  endfunction

  task automatic check_row(input string figures);
    numbers_t numbers;
    int count;
    int size;
    int actual;
    string name;
    string detail;
    bit good;

    count = parse_numbers(figures, numbers);
    size = numbers[2];
    name = $sformatf("matrix %0d %0d %0d row %0d", numbers[0], numbers[1], size, numbers[3]);
    good = count == size + 4;
    detail = $sformatf("%0d figures typed", count);
    for (int column = 0; column < size && good; column++) begin
      actual = matrix(numbers[0][0], numbers[1], size, numbers[3], column);
      if (actual != numbers[4 + column]) begin
        good = 1'b0;
        detail = $sformatf("column %0d got %0d, expected %0d", column, actual, numbers[4 + column]);
      end
    end
    record(name, good, detail);
  endtask

  task automatic check_tiling(input string name, input logic [63:0] descriptor, input numbers_t expected, input int first);
    regions_t regions;
    int actual;
    int field;
    string detail;
    bit good;

    actual = tile(descriptor, regions);
    good = actual == expected[first];
    detail = $sformatf("%0d regions, expected %0d", actual, expected[first]);
    for (int index = 0; index < actual && good; index++) begin
      field = first + 1 + 6 * index;
      if (regions[index].x != expected[field] || regions[index].y != expected[field + 1]
          || regions[index].width != expected[field + 2] || regions[index].height != expected[field + 3]
          || regions[index].type_horizontal != expected[field + 4] || regions[index].type_vertical != expected[field + 5]) begin
        good = 1'b0;
        detail = $sformatf("region %0d is %0d %0d %0d %0d %0d %0d", index, regions[index].x, regions[index].y,
                           regions[index].width, regions[index].height, regions[index].type_horizontal, regions[index].type_vertical);
      end
    end
    record(name, good, detail);
  endtask

  task automatic check_block(input string name, input region_t region, input block_t actual, input block_t expected);
    bit good;
    string detail;

    good = 1'b1;
    detail = "";
    for (int y = 0; y < region.height && good; y++) begin
      for (int x = 0; x < region.width && good; x++) begin
        if (actual[y][x] != expected[y][x]) begin
          good = 1'b0;
          detail = $sformatf("[%0d][%0d] got %0d, expected %0d", y, x, actual[y][x], expected[y][x]);
        end
      end
    end
    record(name, good, detail);
  endtask

  initial begin
    block_t input_block;
    block_t output_block;
    block_t expected;
    region_t region;
    numbers_t numbers;
    logic [63:0] descriptor;
    int count;
    int entry;
    bit in_range;

    passed = 0;
    failed = 0;

    // matrix rows
    for (int index = 0; index < row_cases.size(); index++) begin
      check_row(row_cases[index]);
    end

    // every coefficient in 8 bits
    for (int index = 0; index < 24; index++) begin
      in_range = 1'b1;
      for (int row = 0; row < (4 << (index % 4)); row++) begin
        for (int column = 0; column < (4 << (index % 4)); column++) begin
          entry = matrix(index[0], (index / 2) % 3, 4 << (index % 4), row, column);
          if (entry < -127 || entry > 127) begin
            in_range = 1'b0;
          end
        end
      end
      record($sformatf("range %0d %0d %0d", index % 2, (index / 2) % 3, 4 << (index % 4)), in_range, "entry outside -127 to 127");
    end

    // stage shifts at bit depth 10
    for (int log2_size = 2; log2_size <= 5; log2_size++) begin
      check($sformatf("vvc forward 1 log2 %0d", log2_size), forward_shift(STANDARD_VVC, 1, log2_size), log2_size + 1);
      check($sformatf("vvc forward 2 log2 %0d", log2_size), forward_shift(STANDARD_VVC, 2, log2_size), log2_size + 6);
      check($sformatf("vvc inverse 1 log2 %0d", log2_size), inverse_shift(STANDARD_VVC, 1, log2_size), 7);
      check($sformatf("vvc inverse 2 log2 %0d", log2_size), inverse_shift(STANDARD_VVC, 2, log2_size), 10);
      check($sformatf("avs3 forward 1 log2 %0d", log2_size), forward_shift(STANDARD_AVS3, 1, log2_size), log2_size);
      check($sformatf("avs3 forward 2 log2 %0d", log2_size), forward_shift(STANDARD_AVS3, 2, log2_size), log2_size + 5);
      check($sformatf("avs3 inverse 1 log2 %0d", log2_size), inverse_shift(STANDARD_AVS3, 1, log2_size), 5);
      check($sformatf("avs3 inverse 2 log2 %0d", log2_size), inverse_shift(STANDARD_AVS3, 2, log2_size), 10);
    end

    // A flat residual r has only a DC coefficient, because every DCT-II row but row 0 sums to zero.
    // VVC 8x8: pass 1 gives (64*8*r + 8) >> 4 = 32r, pass 2 gives (64*8*32r + 256) >> 9 = 32r, so r = 10 gives 320.
    region = '{0, 0, 8, 8, TYPE_DCT2, TYPE_DCT2};
    input_block = '{default: '{default: 10}};
    forward(STANDARD_VVC, region, input_block, output_block);
    expected = '{default: '{default: 0}};
    expected[0][0] = 320;
    check_block("vvc forward flat 8x8", region, output_block, expected);

    // AVS3 16x16 with r = -3: pass 1 gives (32*16*-3 + 8) >>> 4 = floor(-95.5) = -96,
    // pass 2 gives (32*16*-96 + 256) >>> 9 = floor(-95.5) = -96.
    region = '{0, 0, 16, 16, TYPE_DCT2, TYPE_DCT2};
    input_block = '{default: '{default: -3}};
    forward(STANDARD_AVS3, region, input_block, output_block);
    expected = '{default: '{default: 0}};
    expected[0][0] = -96;
    check_block("avs3 forward flat 16x16", region, output_block, expected);

    // VVC 4x4, row 0 of the residual at 2000: pass 1 gives 32*2000 = 64000 at [0][0], clipped to 32767.
    // Pass 2 then gives (T[k][0]*32767 + 128) >> 8 in column 0: 8192, 10624, 8192, 4608 (16000 at [0][0] without the clip).
    region = '{0, 0, 4, 4, TYPE_DCT2, TYPE_DCT2};
    input_block = '{default: '{default: 0}};
    input_block[0] = '{default: 2000};
    forward(STANDARD_VVC, region, input_block, output_block);
    expected = '{default: '{default: 0}};
    expected[0][0] = 8192;
    expected[1][0] = 10624;
    expected[2][0] = 8192;
    expected[3][0] = 4608;
    check_block("vvc forward clip 4x4", region, output_block, expected);

    // VVC 4x4 inverse, DC 64: pass 1 gives (64*64 + 64) >> 7 = 32, pass 2 gives (64*32 + 512) >> 10 = 2 everywhere.
    input_block = '{default: '{default: 0}};
    input_block[0][0] = 64;
    inverse(STANDARD_VVC, region, input_block, output_block);
    expected = '{default: '{default: 2}};
    check_block("vvc inverse dc 4x4", region, output_block, expected);

    // AVS3 8x8 inverse, DC 256: pass 1 gives (32*256 + 16) >> 5 = 256, pass 2 gives (32*256 + 512) >> 10 = 8 everywhere.
    region = '{0, 0, 8, 8, TYPE_DCT2, TYPE_DCT2};
    input_block = '{default: '{default: 0}};
    input_block[0][0] = 256;
    inverse(STANDARD_AVS3, region, input_block, output_block);
    expected = '{default: '{default: 8}};
    check_block("avs3 inverse dc 8x8", region, output_block, expected);

    // VVC 4x4 DST-VII inverse, 128 at [0][0]: pass 1 gives (S[n]*128 + 64) >> 7 = 29, 55, 74, 84 down column 0.
    // Pass 2 gives (S[y]*S[x] + 512) >> 10, so row 0 is 1 2 2 2 and row 3 is 2 5 6 7.
    region = '{0, 0, 4, 4, TYPE_DST7, TYPE_DST7};
    input_block = '{default: '{default: 0}};
    input_block[0][0] = 128;
    inverse(STANDARD_VVC, region, input_block, output_block);
    expected = '{default: '{default: 0}};
    expected[0][0:3] = '{1, 2, 2, 2};
    expected[1][0:3] = '{2, 3, 4, 5};
    expected[2][0:3] = '{2, 4, 5, 6};
    expected[3][0:3] = '{2, 5, 6, 7};
    check_block("vvc inverse dst7 4x4", region, output_block, expected);

    // tiling
    for (int index = 0; index < tiling_cases.size(); index++) begin
      count = parse_numbers(tiling_cases[index], numbers);
      descriptor = make_descriptor(numbers);
      check_tiling($sformatf("tiling %s", tiling_cases[index].substr(0, 14)), descriptor, numbers, 8);
    end
    count = parse_numbers("1 2 5 0 2 0 0 1  1  0 0 4 32 0 1", numbers);
    descriptor = make_descriptor(numbers) | {22'h3fffff, 42'd0};
    check_tiling("tiling reserved bits", descriptor, numbers, 8);

    // cost = D + floor((lambda*R + 128) / 256), lambda with 8 fraction bits
    check_wide("cost 1.5 x 3", cost(1000, 32'h000180, 3), 1005);
    check_wide("cost half rounds up", cost(7, 32'h000080, 1), 8);
    check_wide("cost below half", cost(7, 32'h00007f, 1), 7);
    check_wide("cost largest", cost(64'd1 << 42, 32'hffffff, 32'hffff), 64'd4402341412608);

    // squared error inside the region only: 15 samples of 2^2 and one of 4^2
    region = '{0, 0, 4, 4, TYPE_DCT2, TYPE_DCT2};
    input_block = '{default: '{default: 5}};
    output_block = '{default: '{default: 3}};
    output_block[2][1] = 9;
    output_block[4][4] = 1000;
    check_wide("squared error 4x4", squared_error(region, input_block, output_block), 76);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
