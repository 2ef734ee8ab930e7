package rte_model_pkg;

  typedef int block_t [32][32];

  typedef struct {
    int x;
    int y;
    int width;
    int height;
    int type_horizontal;
    int type_vertical;
  } region_t;

  typedef region_t regions_t [4];

  localparam bit STANDARD_VVC = 1'b0;
  localparam bit STANDARD_AVS3 = 1'b1;

  localparam int TYPE_DCT2 = 0;
  localparam int TYPE_DST7 = 1;
  localparam int TYPE_DCT8 = 2;

  localparam int SPLIT_NONE = 0;
  localparam int SPLIT_ISP_HORIZONTAL = 1;
  localparam int SPLIT_ISP_VERTICAL = 2;
  localparam int SPLIT_SBT_VERTICAL = 3;
  localparam int SPLIT_SBT_HORIZONTAL = 4;
  localparam int SPLIT_TREE_HORIZONTAL = 5;
  localparam int SPLIT_TREE_VERTICAL = 6;

  localparam int BIT_DEPTH = 10;

  // dct-ii magnitudes by angle index m (angle m*pi/64); entry 0 holds the dc value
  localparam int VVC_DCT2 [32] = '{64,
    90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
    61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4};
  localparam int AVS3_DCT2 [32] = '{32,
    45, 45, 45, 44, 44, 43, 43, 42, 41, 40, 39, 38, 36, 35, 34, 32,
    30, 29, 27, 25, 23, 21, 19, 17, 15, 13, 11, 9, 7, 4, 2};

  // dst-vii magnitudes S[1] to S[N]
  localparam int VVC_DST7_4 [4] = '{29, 55, 74, 84};
  localparam int VVC_DST7_8 [8] = '{17, 32, 46, 60, 71, 78, 85, 86};
  localparam int VVC_DST7_16 [16] = '{8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
  localparam int VVC_DST7_32 [32] = '{4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
    66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90};
  localparam int AVS3_DST7_4 [4] = '{15, 27, 37, 42};
  localparam int AVS3_DST7_8 [8] = '{8, 16, 23, 30, 35, 39, 42, 44};
  localparam int AVS3_DST7_16 [16] = '{4, 8, 13, 17, 20, 24, 28, 31, 34, 36, 39, 41, 42, 43, 44, 45};
  localparam int AVS3_DST7_32 [32] = '{2, 4, 6, 9, 11, 13, 15, 17, 19, 21, 23, 25, 26, 28, 30, 31,
    33, 34, 36, 37, 38, 39, 40, 41, 42, 43, 43, 44, 44, 45, 45, 45};

  function automatic bit valid_size(input int size);
    return size == 4 || size == 8 || size == 16 || size == 32;
  endfunction

  function automatic int dct2_magnitude(input bit standard, input int index);
    if (standard == STANDARD_AVS3) begin
      return AVS3_DCT2[index];
    end
    return VVC_DCT2[index];
  endfunction

  function automatic int dst7_magnitude(input bit standard, input int size, input int index);
    if (standard == STANDARD_AVS3) begin
      case (size)
        4: return AVS3_DST7_4[index - 1];
        8: return AVS3_DST7_8[index - 1];
        16: return AVS3_DST7_16[index - 1];
        default: return AVS3_DST7_32[index - 1];
      endcase
    end
    case (size)
      4: return VVC_DST7_4[index - 1];
      8: return VVC_DST7_8[index - 1];
      16: return VVC_DST7_16[index - 1];
      default: return VVC_DST7_32[index - 1];
    endcase
  endfunction

  function automatic int dct2_entry(input bit standard, input int size, input int row, input int column);
    int angle;
    int index;
    int sign;

    if (row == 0) begin
      return dct2_magnitude(standard, 0);
    end

    // fold the angle onto the first quadrant
    angle = (row * (2 * column + 1)) % (4 * size);
    if (angle < size) begin
      sign = 1;
      index = angle;
    end else if (angle < 2 * size) begin
      sign = -1;
      index = 2 * size - angle;
    end else if (angle < 3 * size) begin
      sign = -1;
      index = angle - 2 * size;
    end else begin
      sign = 1;
      index = 4 * size - angle;
    end
    return sign * dct2_magnitude(standard, index * (32 / size));
  endfunction

  function automatic int dst7_entry(input bit standard, input int size, input int row, input int column);
    int period;
    int angle;
    int index;
    int sign;

    period = 2 * size + 1;
    angle = ((2 * row + 1) * (column + 1)) % (2 * period);
    if (angle == 0 || angle == period) begin
      return 0;
    end

    sign = 1;
    if (angle > period) begin
      sign = -1;
      angle = angle - period;
    end
    index = (angle <= size) ? angle : period - angle;
    return sign * dst7_magnitude(standard, size, index);
  endfunction

  // the larger functions below carry the no_inline_task metacomment, because the simulator used at
  // sign-off otherwise inlines every call, and the inlined matrix lookups made bench builds take minutes
  function automatic int matrix(input bit standard, input int transform_type, input int size, input int row, input int column);
    /*verilator no_inline_task*/
    if (!valid_size(size) || row < 0 || row >= size || column < 0 || column >= size) begin
      return 0;
    end

    case (transform_type)
      TYPE_DCT2: return dct2_entry(standard, size, row, column);
      TYPE_DST7: return dst7_entry(standard, size, row, column);
      TYPE_DCT8: return ((row % 2 == 1) ? -1 : 1) * dst7_entry(standard, size, row, size - 1 - column);
      default: return 0;
    endcase
  endfunction

  function automatic int forward_shift(input bit standard, input int pass, input int log2_size);
    if (standard == STANDARD_AVS3) begin
      return (pass == 1) ? log2_size + BIT_DEPTH - 10 : log2_size + 5;
    end
    return (pass == 1) ? log2_size + BIT_DEPTH - 9 : log2_size + 6;
  endfunction

  function automatic int inverse_shift(input bit standard, input int pass, input int log2_size);
    if (standard == STANDARD_AVS3) begin
      return (pass == 1) ? 5 : 20 - BIT_DEPTH;
    end
    return (pass == 1) ? 7 : 20 - BIT_DEPTH;
  endfunction

  function automatic int isp_type(input int side);
    return (side >= 4 && side <= 16) ? TYPE_DST7 : TYPE_DCT2;
  endfunction

  function automatic int tile(input logic [63:0] descriptor, output regions_t regions);
    /*verilator no_inline_task*/
    bit standard;
    bit isp;
    bit tree;
    bit too_small;
    int log2_width;
    int log2_height;
    int split;
    int width;
    int height;
    int parts;
    int part_width;
    int part_height;
    int type_horizontal;
    int type_vertical;
    int count;

    for (int index = 0; index < 4; index++) begin
      regions[index] = '{default: 0};
    end

    // descriptor fields
    standard = descriptor[2];
    log2_width = int'(descriptor[5:3]);
    log2_height = int'(descriptor[8:6]);
    split = int'(descriptor[11:9]);
    parts = descriptor[12] ? 4 : 2;
    type_horizontal = int'(descriptor[15:14]);
    type_vertical = int'(descriptor[17:16]);

    // supported set
    isp = split == SPLIT_ISP_HORIZONTAL || split == SPLIT_ISP_VERTICAL;
    tree = split == SPLIT_TREE_HORIZONTAL || split == SPLIT_TREE_VERTICAL;
    if (log2_width < 2 || log2_width > 5 || log2_height < 2 || log2_height > 5) begin
      return 0;
    end
    if (split > SPLIT_TREE_VERTICAL) begin
      return 0;
    end
    if ((isp && standard == STANDARD_AVS3) || (tree && standard == STANDARD_VVC)) begin
      return 0;
    end
    if (split == SPLIT_NONE && (type_horizontal == 3 || type_vertical == 3)) begin
      return 0;
    end
    width = 1 << log2_width;
    height = 1 << log2_height;

    // regions of the split
    case (split)
      SPLIT_NONE: begin
        count = 1;
        regions[0] = '{0, 0, width, height, type_horizontal, type_vertical};
      end
      SPLIT_ISP_HORIZONTAL, SPLIT_TREE_HORIZONTAL: begin
        count = parts;
        part_height = height / parts;
        for (int index = 0; index < parts; index++) begin
          regions[index] = '{0, index * part_height, width, part_height, TYPE_DCT2, TYPE_DCT2};
        end
      end
      SPLIT_ISP_VERTICAL, SPLIT_TREE_VERTICAL: begin
        count = parts;
        part_width = width / parts;
        for (int index = 0; index < parts; index++) begin
          regions[index] = '{index * part_width, 0, part_width, height, TYPE_DCT2, TYPE_DCT2};
        end
      end
      SPLIT_SBT_VERTICAL: begin
        count = 1;
        part_width = width / parts;
        if (descriptor[13]) begin
          regions[0] = '{width - part_width, 0, part_width, height, TYPE_DST7, TYPE_DST7};
        end else begin
          regions[0] = '{0, 0, part_width, height, TYPE_DCT8, TYPE_DST7};
        end
      end
      SPLIT_SBT_HORIZONTAL: begin
        count = 1;
        part_height = height / parts;
        if (descriptor[13]) begin
          regions[0] = '{0, height - part_height, width, part_height, TYPE_DST7, TYPE_DST7};
        end else begin
          regions[0] = '{0, 0, width, part_height, TYPE_DST7, TYPE_DCT8};
        end
      end
      default: begin
        count = 0;
      end
    endcase

    // isp types and least region side
    too_small = 1'b0;
    for (int index = 0; index < count; index++) begin
      if (isp) begin
        regions[index].type_horizontal = isp_type(regions[index].width);
        regions[index].type_vertical = isp_type(regions[index].height);
      end
      if (regions[index].width < 4 || regions[index].height < 4) begin
        too_small = 1'b1;
      end
    end

    if (too_small || count == 0) begin
      count = 0;
      for (int index = 0; index < 4; index++) begin
        regions[index] = '{default: 0};
      end
    end
    return count;
  endfunction

  function automatic int clip16(input int value);
    if (value < -32768) begin
      return -32768;
    end
    if (value > 32767) begin
      return 32767;
    end
    return value;
  endfunction

  function automatic int scale(input int sum, input int shift);
    return clip16((sum + (1 << (shift - 1))) >>> shift);
  endfunction

  // rows and columns beyond the size are left at zero
  function automatic void load_matrix(input bit standard, input int transform_type, input int size, output block_t entries);
    entries = '{default: '{default: 0}};
    for (int row = 0; row < size; row++) begin
      for (int column = 0; column < size; column++) begin
        entries[row][column] = matrix(standard, transform_type, size, row, column);
      end
    end
  endfunction

  function automatic void forward(input bit standard, input region_t region, input block_t residual, output block_t coefficients);
    /*verilator no_inline_task*/
    block_t horizontal;
    block_t vertical;
    block_t intermediate;
    int shift;
    int sum;

    load_matrix(standard, region.type_horizontal, region.width, horizontal);
    load_matrix(standard, region.type_vertical, region.height, vertical);
    intermediate = '{default: '{default: 0}};
    coefficients = '{default: '{default: 0}};

    // pass 1, rows
    shift = forward_shift(standard, 1, $clog2(region.width));
    for (int y = 0; y < region.height; y++) begin
      for (int k = 0; k < region.width; k++) begin
        sum = 0;
        for (int n = 0; n < region.width; n++) begin
          sum += horizontal[k][n] * residual[y][n];
        end
        intermediate[y][k] = scale(sum, shift);
      end
    end

    // pass 2, columns
    shift = forward_shift(standard, 2, $clog2(region.height));
    for (int x = 0; x < region.width; x++) begin
      for (int k = 0; k < region.height; k++) begin
        sum = 0;
        for (int n = 0; n < region.height; n++) begin
          sum += vertical[k][n] * intermediate[n][x];
        end
        coefficients[k][x] = scale(sum, shift);
      end
    end
  endfunction

  function automatic void inverse(input bit standard, input region_t region, input block_t coefficients, output block_t residual);
    /*verilator no_inline_task*/
    block_t horizontal;
    block_t vertical;
    block_t intermediate;
    int shift;
    int sum;

    load_matrix(standard, region.type_horizontal, region.width, horizontal);
    load_matrix(standard, region.type_vertical, region.height, vertical);
    intermediate = '{default: '{default: 0}};
    residual = '{default: '{default: 0}};

    // pass 1, columns
    shift = inverse_shift(standard, 1, $clog2(region.height));
    for (int x = 0; x < region.width; x++) begin
      for (int n = 0; n < region.height; n++) begin
        sum = 0;
        for (int k = 0; k < region.height; k++) begin
          sum += vertical[k][n] * coefficients[k][x];
        end
        intermediate[n][x] = scale(sum, shift);
      end
    end

    // pass 2, rows
    shift = inverse_shift(standard, 2, $clog2(region.width));
    for (int y = 0; y < region.height; y++) begin
      for (int n = 0; n < region.width; n++) begin
        sum = 0;
        for (int k = 0; k < region.width; k++) begin
          sum += horizontal[k][n] * intermediate[y][k];
        end
        residual[y][n] = scale(sum, shift);
      end
    end
  endfunction

  function automatic longint unsigned squared_error(input region_t region, input block_t original, input block_t reconstructed);
    longint unsigned total;
    longint difference;

    total = 0;
    for (int y = 0; y < region.height; y++) begin
      for (int x = 0; x < region.width; x++) begin
        difference = longint'(original[y][x]) - longint'(reconstructed[y][x]);
        total += longint'(difference * difference);
      end
    end
    return total;
  endfunction

  function automatic longint unsigned cost(input longint unsigned distortion, input int unsigned lambda, input int unsigned rate);
    longint unsigned product;

    product = longint'(lambda) * longint'(rate);
    return distortion + ((product + 128) >> 8);
  endfunction

endpackage
