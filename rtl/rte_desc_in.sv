module rte_desc_in
  import rte_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               control_enable,

  input  logic                               desc_valid,
  output logic                               desc_ready,
  input  logic [63:0]                        desc_data,

  input  logic [SLOTS-1:0]                   slot_busy,
  input  logic [1:0]                         intake_count,
  input  logic                               intake_pop,
  output logic                               intake_hold,

  output logic                               allocate_valid,
  output logic [1:0]                         allocate_slot,
  output logic                               allocate_supported,
  output logic                               tag_error,

  output logic [SLOTS-1:0]                   slot_standard,
  output logic [SLOTS-1:0][LAMBDA_BITS-1:0]  slot_lambda,
  output logic [SLOTS-1:0][1:0]              slot_last_region,
  output logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word,
  output logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad,
  output logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_width,
  output logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_height,
  output logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_horizontal,
  output logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_vertical
);

  localparam int HELD_BITS = DESC_LAMBDA_LSB + LAMBDA_BITS;

  logic                   taken;
  logic                   held_valid;
  logic [HELD_BITS-1:0]   held;
  logic [1:0]             residual_wait;
  logic                   consume;

  logic [1:0]             tag;
  logic                   standard;
  logic [2:0]             log2_width;
  logic [2:0]             log2_height;
  logic [2:0]             split;
  logic                   four_parts;
  logic                   position;
  logic [1:0]             type_horizontal;
  logic [1:0]             type_vertical;
  logic [LAMBDA_BITS-1:0] lambda;

  logic [2:0]             parts_log2;
  logic [2:0]             part_log2_width;
  logic [2:0]             part_log2_height;
  logic                   size_legal;
  logic                   width_splits;
  logic                   height_splits;
  logic                   supported;

  logic [1:0]             last_region;
  logic [REGIONS-1:0][2:0] x_word;
  logic [REGIONS-1:0][2:0] y_quad;
  logic [REGIONS-1:0][2:0] log2_region_width;
  logic [REGIONS-1:0][2:0] log2_region_height;
  logic [REGIONS-1:0][1:0] region_type_h;
  logic [REGIONS-1:0][1:0] region_type_v;

  // descriptor register
  assign taken = desc_valid && desc_ready;

  // A descriptor waits until every residual beat taken before it has been
  // classified, so that a tag freed by its res_last beat reads as free.
  assign consume = held_valid && (residual_wait == 2'd0);

  // Beats that arrive behind the descriptor wait while it is allocated.
  assign intake_hold = consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      desc_ready <= 1'b0;
      residual_wait <= 2'd0;
    end else begin
      held_valid <= taken || (held_valid && !consume);
      desc_ready <= control_enable && !taken && !(held_valid && !consume);
      if (taken) begin
        residual_wait <= intake_count - 2'(intake_pop);
      end else if (residual_wait != 2'd0) begin
        residual_wait <= residual_wait - 2'(intake_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      held <= desc_data[HELD_BITS-1:0];
    end
  end

  // fields
  assign tag = held[DESC_TAG_LSB +: 2];
  assign standard = held[DESC_STD_BIT];
  assign log2_width = held[DESC_LOG2W_LSB +: 3];
  assign log2_height = held[DESC_LOG2H_LSB +: 3];
  assign split = held[DESC_SPLIT_LSB +: 3];
  assign four_parts = held[DESC_PARTS_BIT];
  assign position = held[DESC_POS_BIT];
  assign type_horizontal = held[DESC_TRHOR_LSB +: 2];
  assign type_vertical = held[DESC_TRVER_LSB +: 2];
  assign lambda = held[DESC_LAMBDA_LSB +: LAMBDA_BITS];

  // supported set
  assign parts_log2 = four_parts ? 3'd2 : 3'd1;
  assign part_log2_width = log2_width - parts_log2;
  assign part_log2_height = log2_height - parts_log2;
  assign size_legal = (log2_width >= 3'd2) && (log2_width <= 3'd5) && (log2_height >= 3'd2) && (log2_height <= 3'd5);
  assign width_splits = (log2_width >= parts_log2 + 3'd2);
  assign height_splits = (log2_height >= parts_log2 + 3'd2);

  always_comb begin
    supported = size_legal;
    case (split)
      SPLIT_NONE: begin
        if (type_horizontal == 2'd3 || type_vertical == 2'd3) begin
          supported = 1'b0;
        end
      end
      SPLIT_ISP_HOR: begin
        if (standard != STD_VVC || !height_splits) begin
          supported = 1'b0;
        end
      end
      SPLIT_ISP_VER: begin
        if (standard != STD_VVC || !width_splits) begin
          supported = 1'b0;
        end
      end
      SPLIT_SBT_VER: begin
        if (!width_splits) begin
          supported = 1'b0;
        end
      end
      SPLIT_SBT_HOR: begin
        if (!height_splits) begin
          supported = 1'b0;
        end
      end
      SPLIT_DT_HOR: begin
        if (standard != STD_AVS3 || !height_splits) begin
          supported = 1'b0;
        end
      end
      SPLIT_DT_VER: begin
        if (standard != STD_AVS3 || !width_splits) begin
          supported = 1'b0;
        end
      end
      default: begin
        supported = 1'b0;
      end
    endcase
  end

  // region table of the held descriptor
  always_comb begin
    last_region = 2'd0;
    for (int region = 0; region < REGIONS; region++) begin
      x_word[region] = 3'd0;
      y_quad[region] = 3'd0;
      log2_region_width[region] = log2_width;
      log2_region_height[region] = log2_height;
      region_type_h[region] = type_horizontal;
      region_type_v[region] = type_vertical;
    end

    case (split)
      SPLIT_ISP_HOR, SPLIT_DT_HOR: begin
        last_region = four_parts ? 2'd3 : 2'd1;
        for (int region = 0; region < REGIONS; region++) begin
          log2_region_height[region] = part_log2_height;
          y_quad[region] = 3'(region) << (part_log2_height - 3'd2);
        end
      end
      SPLIT_ISP_VER, SPLIT_DT_VER: begin
        last_region = four_parts ? 2'd3 : 2'd1;
        for (int region = 0; region < REGIONS; region++) begin
          log2_region_width[region] = part_log2_width;
          x_word[region] = 3'(region) << (part_log2_width - 3'd2);
        end
      end
      SPLIT_SBT_VER: begin
        log2_region_width[0] = part_log2_width;
        if (position) begin
          x_word[0] = (3'd1 << (log2_width - 3'd2)) - (3'd1 << (part_log2_width - 3'd2));
        end
      end
      SPLIT_SBT_HOR: begin
        log2_region_height[0] = part_log2_height;
        if (position) begin
          y_quad[0] = (3'd1 << (log2_height - 3'd2)) - (3'd1 << (part_log2_height - 3'd2));
        end
      end
      default: begin
      end
    endcase

    case (split)
      SPLIT_ISP_HOR, SPLIT_ISP_VER: begin
        for (int region = 0; region < REGIONS; region++) begin
          region_type_h[region] = (log2_region_width[region] <= 3'd4) ? TR_DST7 : TR_DCT2;
          region_type_v[region] = (log2_region_height[region] <= 3'd4) ? TR_DST7 : TR_DCT2;
        end
      end
      SPLIT_SBT_VER: begin
        region_type_h[0] = position ? TR_DST7 : TR_DCT8;
        region_type_v[0] = TR_DST7;
      end
      SPLIT_SBT_HOR: begin
        region_type_h[0] = TR_DST7;
        region_type_v[0] = position ? TR_DST7 : TR_DCT8;
      end
      SPLIT_DT_HOR, SPLIT_DT_VER: begin
        for (int region = 0; region < REGIONS; region++) begin
          region_type_h[region] = TR_DCT2;
          region_type_v[region] = TR_DCT2;
        end
      end
      default: begin
      end
    endcase
  end

  // allocation
  assign allocate_valid = consume && !slot_busy[tag];
  assign allocate_slot = tag;
  assign allocate_supported = supported;
  assign tag_error = consume && slot_busy[tag];

  // slot table
  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      slot_standard[tag] <= standard;
      slot_lambda[tag] <= lambda;
      slot_last_region[tag] <= last_region;
      region_x_word[tag] <= x_word;
      region_y_quad[tag] <= y_quad;
      region_log2_width[tag] <= log2_region_width;
      region_log2_height[tag] <= log2_region_height;
      region_type_horizontal[tag] <= region_type_h;
      region_type_vertical[tag] <= region_type_v;
    end
  end

endmodule
