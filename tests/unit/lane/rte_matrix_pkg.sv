package rte_matrix_pkg;

  // magnitude lists of Bullhead-RTE transform matrices; entry 0 of a dct-ii list is the dc value
  localparam int DCT2_VVC [32] = '{64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
                                   64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4};
  localparam int DCT2_AVS3 [32] = '{32, 45, 45, 45, 44, 44, 43, 43, 42, 41, 40, 39, 38, 36, 35, 34,
                                    32, 30, 29, 27, 25, 23, 21, 19, 17, 15, 13, 11, 9, 7, 4, 2};
  localparam int DST7_VVC_4 [4] = '{29, 55, 74, 84};
  localparam int DST7_VVC_8 [8] = '{17, 32, 46, 60, 71, 78, 85, 86};
  localparam int DST7_VVC_16 [16] = '{8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
  localparam int DST7_VVC_32 [32] = '{4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
                                      66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90};
  localparam int DST7_AVS3_4 [4] = '{15, 27, 37, 42};
  localparam int DST7_AVS3_8 [8] = '{8, 16, 23, 30, 35, 39, 42, 44};
  localparam int DST7_AVS3_16 [16] = '{4, 8, 13, 17, 20, 24, 28, 31, 34, 36, 39, 41, 42, 43, 44, 45};
  localparam int DST7_AVS3_32 [32] = '{2, 4, 6, 9, 11, 13, 15, 17, 19, 21, 23, 25, 26, 28, 30, 31,
                                       33, 34, 36, 37, 38, 39, 40, 41, 42, 43, 43, 44, 44, 45, 45, 45};

  // reference matrices, straight from the rules
  function automatic int dst7_magnitude(int standard, int points, int index);
    case (points)
      4: return (standard != 0) ? DST7_AVS3_4[index - 1] : DST7_VVC_4[index - 1];
      8: return (standard != 0) ? DST7_AVS3_8[index - 1] : DST7_VVC_8[index - 1];
      16: return (standard != 0) ? DST7_AVS3_16[index - 1] : DST7_VVC_16[index - 1];
      default: return (standard != 0) ? DST7_AVS3_32[index - 1] : DST7_VVC_32[index - 1];
    endcase
  endfunction

  function automatic int dst7(int standard, int points, int row, int column);
    int period;
    int angle;
    int sign;

    period = 2 * points + 1;
    angle = ((2 * row + 1) * (column + 1)) % (2 * period);
    if (angle == 0 || angle == period) begin
      return 0;
    end
    sign = 1;
    if (angle > period) begin
      sign = -1;
      angle -= period;
    end
    return sign * dst7_magnitude(standard, points, (angle <= points) ? angle : period - angle);
  endfunction

  function automatic int matrix(int standard, int kind, int points, int row, int column);
    int angle;
    int sign;
    int index;

    if (kind == 1) begin
      return dst7(standard, points, row, column);
    end
    if (kind == 2) begin
      return ((row % 2 == 1) ? -1 : 1) * dst7(standard, points, row, points - 1 - column);
    end
    if (row == 0) begin
      return (standard != 0) ? DCT2_AVS3[0] : DCT2_VVC[0];
    end
    angle = (row * (2 * column + 1)) % (4 * points);
    sign = (angle > points && angle < 3 * points) ? -1 : 1;
    case (angle / points)
      0: index = angle;
      1: index = 2 * points - angle;
      2: index = angle - 2 * points;
      default: index = 4 * points - angle;
    endcase
    index = index * 32 / points;
    return sign * ((standard != 0) ? DCT2_AVS3[index] : DCT2_VVC[index]);
  endfunction

endpackage
