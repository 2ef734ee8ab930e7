package rte_pkg;

  // lane size
  localparam int MAC_COLUMNS = 16;
  localparam int SAMPLE_BITS = 16;
  localparam int COEF_BITS = 8;

  // cu slots and regions
  localparam int SLOTS = 4;
  localparam int REGIONS = 4;

  // standards
  localparam logic STD_VVC = 1'b0;
  localparam logic STD_AVS3 = 1'b1;

  // transform types
  localparam logic [1:0] TR_DCT2 = 2'd0;
  localparam logic [1:0] TR_DST7 = 2'd1;
  localparam logic [1:0] TR_DCT8 = 2'd2;

  // split modes
  localparam logic [2:0] SPLIT_NONE = 3'd0;
  localparam logic [2:0] SPLIT_ISP_HOR = 3'd1;
  localparam logic [2:0] SPLIT_ISP_VER = 3'd2;
  localparam logic [2:0] SPLIT_SBT_VER = 3'd3;
  localparam logic [2:0] SPLIT_SBT_HOR = 3'd4;
  localparam logic [2:0] SPLIT_DT_HOR = 3'd5;
  localparam logic [2:0] SPLIT_DT_VER = 3'd6;

  // descriptor fields
  localparam int DESC_TAG_LSB = 0;
  localparam int DESC_STD_BIT = 2;
  localparam int DESC_LOG2W_LSB = 3;
  localparam int DESC_LOG2H_LSB = 6;
  localparam int DESC_SPLIT_LSB = 9;
  localparam int DESC_PARTS_BIT = 12;
  localparam int DESC_POS_BIT = 13;
  localparam int DESC_TRHOR_LSB = 14;
  localparam int DESC_TRVER_LSB = 16;
  localparam int DESC_LAMBDA_LSB = 18;
  localparam int LAMBDA_BITS = 24;
  localparam int LAMBDA_FRACTION = 8;

  // cost record fields
  localparam int COST_BITS = 48;
  localparam int COST_TAG_LSB = 48;
  localparam int COST_REGION_LSB = 50;
  localparam int COST_LAST_BIT = 52;
  localparam int COST_ERROR_BIT = 53;

  // bit depth of residual samples
  localparam int BIT_DEPTH = 10;

endpackage
