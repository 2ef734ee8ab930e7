module rte_scheduler
  import rte_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // scoreboard
  input  logic [SLOTS-1:0]                   slot_issuable,
  input  logic [SLOTS-1:0][1:0]              slot_next_region,
  input  logic [SLOTS-1:0][SLOTS-1:0]        slot_older,
  output logic                               issue_valid,
  output logic [1:0]                         issue_slot,

  // slot table
  input  logic [SLOTS-1:0]                   slot_standard,
  input  logic [SLOTS-1:0][1:0]              slot_last_region,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_width,
  input  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_height,
  input  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_horizontal,
  input  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_vertical,

  // forward issue, taken by the forward lane and the read stream apart
  output logic                               forward_command_valid,
  input  logic                               forward_command_ready,
  output logic                               stream_command_valid,
  input  logic                               stream_command_ready,
  output logic [1:0]                         command_tag,
  output logic [1:0]                         command_region,
  output logic                               command_standard,
  output logic [2:0]                         command_log2_width,
  output logic [2:0]                         command_log2_height,
  output logic [1:0]                         command_type_horizontal,
  output logic [1:0]                         command_type_vertical,
  output logic [2:0]                         command_x_word,
  output logic [2:0]                         command_y_quad,

  // inverse lane command
  output logic                               inverse_command_valid,
  input  logic                               inverse_command_ready,
  output logic [1:0]                         inverse_command_tag,
  output logic [1:0]                         inverse_command_region,
  output logic                               inverse_command_standard,
  output logic [2:0]                         inverse_command_log2_width,
  output logic [2:0]                         inverse_command_log2_height,
  output logic [1:0]                         inverse_command_type_horizontal,
  output logic [1:0]                         inverse_command_type_vertical,

  // region expected on the dequantized stream
  output logic                               dq_head_valid,
  output logic [1:0]                         dq_head_tag,
  output logic [1:0]                         dq_head_region,
  output logic [2:0]                         dq_head_log2_width,
  output logic [2:0]                         dq_head_log2_height,
  input  logic                               dq_region_done,
  input  logic [15:0]                        dq_region_rate,

  // next region of the distortion unit
  output logic                               distortion_head_valid,
  output logic [1:0]                         distortion_head_tag,
  output logic [1:0]                         distortion_head_region,
  output logic [2:0]                         distortion_head_log2_width,
  output logic [2:0]                         distortion_head_log2_height,
  output logic                               distortion_head_cu_last,
  output logic [15:0]                        distortion_head_rate,
  input  logic                               distortion_start
);

  localparam int QUEUE_DEPTH = SLOTS * REGIONS;
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [SLOTS-1:0] selected;
  logic [1:0]       region;

  logic [1:0]  queue_tag [QUEUE_DEPTH];
  logic [1:0]  queue_region [QUEUE_DEPTH];
  logic        queue_standard [QUEUE_DEPTH];
  logic [2:0]  queue_log2_width [QUEUE_DEPTH];
  logic [2:0]  queue_log2_height [QUEUE_DEPTH];
  logic [1:0]  queue_type_horizontal [QUEUE_DEPTH];
  logic [1:0]  queue_type_vertical [QUEUE_DEPTH];
  logic        queue_cu_last [QUEUE_DEPTH];
  logic [15:0] queue_rate [QUEUE_DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] inverse_pointer;
  logic [POINTER_BITS-1:0] dq_pointer;
  logic [POINTER_BITS-1:0] distortion_pointer;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   inverse_index;
  logic [INDEX_BITS-1:0]   dq_index;
  logic [INDEX_BITS-1:0]   distortion_index;

  // oldest CU with its next region ready
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected[slot] = slot_issuable[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && slot_issuable[other] && slot_older[other][slot]) begin
          selected[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    issue_slot = 2'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (selected[slot]) begin
        issue_slot = 2'(slot);
      end
    end
  end

  assign issue_valid = !forward_command_valid && !stream_command_valid && (slot_issuable != '0);
  assign region = slot_next_region[issue_slot];

  // forward issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_command_valid <= 1'b0;
      stream_command_valid <= 1'b0;
    end else if (issue_valid) begin
      forward_command_valid <= 1'b1;
      stream_command_valid <= 1'b1;
    end else begin
      if (forward_command_ready) begin
        forward_command_valid <= 1'b0;
      end
      if (stream_command_ready) begin
        stream_command_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      command_tag <= issue_slot;
      command_region <= region;
      command_standard <= slot_standard[issue_slot];
      command_log2_width <= region_log2_width[issue_slot][region];
      command_log2_height <= region_log2_height[issue_slot][region];
      command_type_horizontal <= region_type_horizontal[issue_slot][region];
      command_type_vertical <= region_type_vertical[issue_slot][region];
      command_x_word <= region_x_word[issue_slot][region];
      command_y_quad <= region_y_quad[issue_slot][region];
    end
  end

  // inverse order queue
  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign inverse_index = inverse_pointer[INDEX_BITS-1:0];
  assign dq_index = dq_pointer[INDEX_BITS-1:0];
  assign distortion_index = distortion_pointer[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      inverse_pointer <= '0;
      dq_pointer <= '0;
      distortion_pointer <= '0;
    end else begin
      if (issue_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (inverse_command_valid && inverse_command_ready) begin
        inverse_pointer <= inverse_pointer + 1'b1;
      end
      if (dq_region_done && dq_head_valid) begin
        dq_pointer <= dq_pointer + 1'b1;
      end
      if (distortion_start) begin
        distortion_pointer <= distortion_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      queue_tag[write_index] <= issue_slot;
      queue_region[write_index] <= region;
      queue_standard[write_index] <= slot_standard[issue_slot];
      queue_log2_width[write_index] <= region_log2_width[issue_slot][region];
      queue_log2_height[write_index] <= region_log2_height[issue_slot][region];
      queue_type_horizontal[write_index] <= region_type_horizontal[issue_slot][region];
      queue_type_vertical[write_index] <= region_type_vertical[issue_slot][region];
      queue_cu_last[write_index] <= (region == slot_last_region[issue_slot]);
    end
    if (dq_region_done && dq_head_valid) begin
      queue_rate[dq_index] <= dq_region_rate;
    end
  end

  // inverse lane, ahead of its data
  assign inverse_command_valid = (inverse_pointer != write_pointer);
  assign inverse_command_tag = queue_tag[inverse_index];
  assign inverse_command_region = queue_region[inverse_index];
  assign inverse_command_standard = queue_standard[inverse_index];
  assign inverse_command_log2_width = queue_log2_width[inverse_index];
  assign inverse_command_log2_height = queue_log2_height[inverse_index];
  assign inverse_command_type_horizontal = queue_type_horizontal[inverse_index];
  assign inverse_command_type_vertical = queue_type_vertical[inverse_index];

  // dequantized stream check
  assign dq_head_valid = (dq_pointer != write_pointer);
  assign dq_head_tag = queue_tag[dq_index];
  assign dq_head_region = queue_region[dq_index];
  assign dq_head_log2_width = queue_log2_width[dq_index];
  assign dq_head_log2_height = queue_log2_height[dq_index];

  // distortion, once the rate is in
  assign distortion_head_valid = (distortion_pointer != dq_pointer);
  assign distortion_head_tag = queue_tag[distortion_index];
  assign distortion_head_region = queue_region[distortion_index];
  assign distortion_head_log2_width = queue_log2_width[distortion_index];
  assign distortion_head_log2_height = queue_log2_height[distortion_index];
  assign distortion_head_cu_last = queue_cu_last[distortion_index];
  assign distortion_head_rate = queue_rate[distortion_index];

  queue_capacity: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && (write_pointer - distortion_pointer) == POINTER_BITS'(QUEUE_DEPTH)));
  distortion_order: assert property (@(posedge clk) disable iff (!rst_n) !(distortion_start && !distortion_head_valid));

endmodule
