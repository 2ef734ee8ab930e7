`timescale 1ns/1ps

module rte_desc_in_tb;
  import rte_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic control_enable = 1'b1;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic [SLOTS-1:0] slot_busy = '0;
  logic [1:0] intake_count = 2'd0;
  logic intake_pop = 1'b0;
  logic intake_hold;
  logic allocate_valid;
  logic [1:0] allocate_slot;
  logic allocate_supported;
  logic tag_error;
  logic [SLOTS-1:0] slot_standard;
  logic [SLOTS-1:0][LAMBDA_BITS-1:0] slot_lambda;
  logic [SLOTS-1:0][1:0] slot_last_region;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_width;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_height;
  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_horizontal;
  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_vertical;

  rte_desc_in dut (.*);

  always #0.5 clk = !clk;

  // handshakes are sampled at the edge and read at the falling edge after it
  logic taken_at_edge = 1'b0;
  always @(posedge clk) taken_at_edge <= desc_valid && desc_ready;

  int passed = 0;
  int failed = 0;
  int supported_count = 0;

  // expected region table of one descriptor, from the interface tables
  int expect_supported;
  int expect_count;
  int expect_x [4];
  int expect_y [4];
  int expect_width [4];
  int expect_height [4];
  int expect_horizontal [4];
  int expect_vertical [4];

  task automatic reference(input logic [63:0] d);
    int standard = d[2];
    int width = 1 << d[5:3];
    int height = 1 << d[8:6];
    int split = d[11:9];
    int parts = d[12] ? 4 : 2;
    int quarter = d[12];
    int position = d[13];
    int horizontal = d[15:14];
    int vertical = d[17:16];
    expect_supported = (d[5:3] >= 2 && d[5:3] <= 5 && d[8:6] >= 2 && d[8:6] <= 5);
    expect_count = 1;
    for (int region = 0; region < 4; region++) begin
      expect_x[region] = 0;
      expect_y[region] = 0;
      expect_width[region] = width;
      expect_height[region] = height;
      expect_horizontal[region] = horizontal;
      expect_vertical[region] = vertical;
    end
    case (split)
      0: begin
        if (horizontal == 3 || vertical == 3) expect_supported = 0;
      end
      1, 5: begin
        if ((split == 1) != (standard == 0)) expect_supported = 0;
        expect_count = parts;
        for (int region = 0; region < parts; region++) begin
          expect_height[region] = height / parts;
          expect_y[region] = region * height / parts;
        end
      end
      2, 6: begin
        if ((split == 2) != (standard == 0)) expect_supported = 0;
        expect_count = parts;
        for (int region = 0; region < parts; region++) begin
          expect_width[region] = width / parts;
          expect_x[region] = region * width / parts;
        end
      end
      3: begin
        expect_width[0] = quarter ? width / 4 : width / 2;
        expect_x[0] = position ? width - expect_width[0] : 0;
        expect_horizontal[0] = position ? 1 : 2;
        expect_vertical[0] = 1;
      end
      4: begin
        expect_height[0] = quarter ? height / 4 : height / 2;
        expect_y[0] = position ? height - expect_height[0] : 0;
        expect_horizontal[0] = 1;
        expect_vertical[0] = position ? 1 : 2;
      end
      default: expect_supported = 0;
    endcase
    for (int region = 0; region < expect_count; region++) begin
      if (expect_width[region] < 4 || expect_height[region] < 4) expect_supported = 0;
      if (split == 1 || split == 2) begin
        expect_horizontal[region] = (expect_width[region] >= 4 && expect_width[region] <= 16) ? 1 : 0;
        expect_vertical[region] = (expect_height[region] >= 4 && expect_height[region] <= 16) ? 1 : 0;
      end
      if (split == 5 || split == 6) begin
        expect_horizontal[region] = 0;
        expect_vertical[region] = 0;
      end
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  function automatic int log2(input int value);
    int result = 0;
    while ((1 << result) < value) result++;
    return result;
  endfunction

  // offer one descriptor at a falling edge and follow it to its allocation
  // or tag error
  task automatic send(input logic [63:0] d, input bit busy);
    int tag = d[1:0];
    slot_busy[tag] = busy;
    desc_data = d;
    desc_valid = 1'b1;
    do @(negedge clk); while (!taken_at_edge);
    desc_valid = 1'b0;
    reference(d);
    check(allocate_valid == !busy && tag_error == busy && allocate_slot == 2'(tag) && intake_hold,
          $sformatf("descriptor %h: allocate %b tag error %b slot %0d", d, allocate_valid, tag_error, allocate_slot));
    if (!busy) begin
      check(allocate_supported == 1'(expect_supported), $sformatf("descriptor %h: supported %b, expected %0d", d, allocate_supported, expect_supported));
    end
    @(negedge clk);
    if (!busy && expect_supported) begin
      supported_count++;
      check(slot_standard[tag] == d[2] && slot_lambda[tag] == d[41:18] && slot_last_region[tag] == 2'(expect_count - 1),
            $sformatf("descriptor %h: standard, lambda or region count", d));
      for (int region = 0; region < expect_count; region++) begin
        check(region_x_word[tag][region] == 3'(expect_x[region] / 4)
              && region_y_quad[tag][region] == 3'(expect_y[region] / 4)
              && region_log2_width[tag][region] == 3'(log2(expect_width[region]))
              && region_log2_height[tag][region] == 3'(log2(expect_height[region]))
              && region_type_horizontal[tag][region] == 2'(expect_horizontal[region])
              && region_type_vertical[tag][region] == 2'(expect_vertical[region]),
              $sformatf("descriptor %h region %0d: x %0d y %0d log2 %0dx%0d types %0d %0d, expected x %0d y %0d %0dx%0d types %0d %0d",
                        d, region, region_x_word[tag][region] * 4, region_y_quad[tag][region] * 4,
                        region_log2_width[tag][region], region_log2_height[tag][region],
                        region_type_horizontal[tag][region], region_type_vertical[tag][region],
                        expect_x[region], expect_y[region], expect_width[region], expect_height[region],
                        expect_horizontal[region], expect_vertical[region]));
      end
    end
  endtask

  initial begin
    logic [63:0] d;

    // readies in reset
    repeat (3) @(negedge clk);
    check(!desc_ready, "desc_ready high in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(desc_ready, "desc_ready low in the first cycle after reset");

    // every field combination, lambda and reserved bits random
    for (int code = 0; code < 65536; code++) begin
      d = {$urandom, $urandom};
      d[17:0] = (18'(code) << 2) | 18'($urandom_range(0, 3));
      send(d, 1'b0);
    end

    // a busy tag is dropped
    for (int tag = 0; tag < 4; tag++) begin
      d = {$urandom, $urandom};
      d[1:0] = 2'(tag);
      send(d, 1'b1);
    end
    slot_busy = '0;

    // a descriptor waits for the residual beats taken before it
    intake_count = 2'd2;
    desc_data = 64'h0000_0000_0000_00d8;
    desc_valid = 1'b1;
    do @(negedge clk); while (!taken_at_edge);
    desc_valid = 1'b0;
    intake_count = 2'd0;
    check(!allocate_valid && !desc_ready, "descriptor processed ahead of two older residual beats");
    intake_pop = 1'b1;
    @(negedge clk);
    check(!allocate_valid, "descriptor processed ahead of one older residual beat");
    @(negedge clk);
    intake_pop = 1'b0;
    check(allocate_valid && intake_hold, "descriptor not processed once the older beats were classified");
    @(negedge clk);
    check(!allocate_valid && desc_ready, "descriptor register not emptied");

    // CONTROL.ENABLE low stops descriptors from the second edge on
    control_enable = 1'b0;
    @(negedge clk);
    check(!desc_ready, "desc_ready high after the edge that saw ENABLE low");
    repeat (4) @(negedge clk);
    check(!desc_ready, "desc_ready high while ENABLE is low");
    control_enable = 1'b1;
    @(negedge clk);
    check(desc_ready, "desc_ready low after ENABLE rose");

    $display("descriptors supported: %0d of 65536", supported_count);
    $display("desc_in: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "desc_in test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "desc_in test: watchdog");
  end

endmodule
