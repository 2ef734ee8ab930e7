`timescale 1ns/1ps

module rte_axi_regs_tb;
  import rte_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_active = 1'b1;
  logic axi_phase = 1'b0;
  logic axi_phase_q = 1'b0;
  logic axi_clk;

  logic              s_axi_aresetn = 1'b0;
  logic              s_axi_awvalid = 1'b0;
  logic              s_axi_awready;
  logic [7:0]        s_axi_awaddr = '0;
  logic              s_axi_wvalid = 1'b0;
  logic              s_axi_wready;
  logic [31:0]       s_axi_wdata = '0;
  logic [3:0]        s_axi_wstrb = '0;
  logic              s_axi_bvalid;
  logic              s_axi_bready = 1'b0;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_arvalid = 1'b0;
  logic              s_axi_arready;
  logic [7:0]        s_axi_araddr = '0;
  logic              s_axi_rvalid;
  logic              s_axi_rready = 1'b0;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic [3:0]        error_set = '0;
  logic              rejected = 1'b0;
  logic              record_accepted = 1'b0;
  logic              cu_accepted = 1'b0;
  logic [SLOTS-1:0]  slot_busy = '0;
  logic              forward_busy = 1'b0;
  logic              inverse_busy = 1'b0;
  logic              control_enable;

  rte_axi_regs dut (.*);

  // axi_clk as the block forms it: clk gated by the registered phase
  always #0.5 clk = !clk;

  always @(posedge clk) begin
    axi_phase <= !axi_phase;
    axi_phase_q <= axi_phase;
    reset_active <= !rst_n;
  end

  rte_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (1'b0),
    .gated_clk   (axi_clk)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Accesses are queued and run by a static process at the axi_clk edges,
  // which are the clk edges after a cycle with axi_phase_q high.
  localparam int READ = 1;
  localparam int WRITE = 2;

  int          op_kind [$];
  logic [7:0]  op_address [$];
  logic [7:0]  op_read_address [$];
  logic [31:0] op_data [$];
  logic [3:0]  op_strobe [$];

  logic [31:0] read_values [$];
  logic [1:0]  read_responses [$];
  logic [1:0]  write_responses [$];
  int          read_accept_cycle [$];
  int          write_accept_cycle [$];

  int cycle = 0;
  int waiting = 0;
  int reads_due = 0;
  int writes_due = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (axi_phase_q) begin
      if (s_axi_aresetn) begin
        check(s_axi_awready == s_axi_wready, "awready and wready differ");
      end
      if (s_axi_awvalid && s_axi_awready) begin
        check(s_axi_wvalid && s_axi_wready, "address taken without data");
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        write_accept_cycle.push_back(cycle);
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
        read_accept_cycle.push_back(cycle);
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_responses.push_back(s_axi_bresp);
        writes_due--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_values.push_back(s_axi_rdata);
        read_responses.push_back(s_axi_rresp);
        reads_due--;
      end
      if (reads_due == 0 && writes_due == 0 && !s_axi_awvalid && !s_axi_arvalid && op_kind.size() > 0) begin
        automatic int kind = op_kind.pop_front();
        automatic logic [7:0] address = op_address.pop_front();
        automatic logic [7:0] read_address = op_read_address.pop_front();
        automatic logic [31:0] data = op_data.pop_front();
        automatic logic [3:0] strobe = op_strobe.pop_front();
        if (kind & WRITE) begin
          s_axi_awaddr <= address;
          s_axi_wdata <= data;
          s_axi_wstrb <= strobe;
          s_axi_awvalid <= 1'b1;
          s_axi_wvalid <= 1'b1;
          writes_due++;
        end
        if (kind & READ) begin
          s_axi_araddr <= read_address;
          s_axi_arvalid <= 1'b1;
          reads_due++;
        end
      end
      s_axi_bready <= 1'b1;
      s_axi_rready <= 1'b1;
    end
  end

  task automatic wait_done();
    while (op_kind.size() > 0 || reads_due > 0 || writes_due > 0 || s_axi_awvalid || s_axi_arvalid) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic access(input int kind, input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        input logic [7:0] read_address);
    op_kind.push_back(kind);
    op_address.push_back(address);
    op_read_address.push_back(read_address);
    op_data.push_back(data);
    op_strobe.push_back(strobe);
    wait_done();
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value, output logic [1:0] response);
    read_values.delete();
    read_responses.delete();
    access(READ, 8'd0, 32'd0, 4'd0, address);
    value = read_values.pop_front();
    response = read_responses.pop_front();
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    write_responses.delete();
    access(WRITE, address, data, strobe, 8'd0);
    response = write_responses.pop_front();
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] response,
                             input string what);
    logic [31:0] got;
    logic [1:0] got_response;
    read(address, got, got_response);
    check(got == value && got_response == response,
          $sformatf("%s: read %h response %0d, expected %h response %0d", what, got, got_response, value, response));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] response, input string what);
    logic [1:0] got_response;
    write(address, data, strobe, got_response);
    check(got_response == response, $sformatf("%s: write response %0d, expected %0d", what, got_response, response));
  endtask

  // core events on clk, counted by the testbench
  int count_cu = 0;
  int count_region = 0;
  int count_rejected = 0;
  int count_history [int];
  bit events_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_cu = 0;
      count_region = 0;
      count_rejected = 0;
    end else begin
      count_cu += cu_accepted;
      count_region += record_accepted;
      count_rejected += rejected;
    end
    count_history[cycle] = count_region;
    if (events_on) begin
      record_accepted <= 1'b1;
      cu_accepted <= ($urandom_range(0, 3) == 0);
      rejected <= ($urandom_range(0, 7) == 0);
    end else begin
      record_accepted <= 1'b0;
      cu_accepted <= 1'b0;
      rejected <= 1'b0;
    end
  end

  task automatic pulse_error(input logic [3:0] bits);
    @(negedge clk);
    error_set = bits;
    @(negedge clk);
    error_set = 4'd0;
  endtask

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  initial begin
    logic [31:0] value;
    logic [1:0] response;

    repeat (8) @(negedge clk);
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "ready high in reset");
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(negedge clk);

    // map
    expect_read(8'h00, 32'h5254_4501, OKAY, "ID");
    expect_read(8'h04, 32'h1, OKAY, "CONTROL after reset");
    expect_read(8'h08, 32'h0, OKAY, "STATUS after reset");
    expect_read(8'h0c, 32'h0, OKAY, "ERROR after reset");
    expect_read(8'h10, 32'h0, OKAY, "CU_COUNT after reset");
    expect_read(8'h14, 32'h0, OKAY, "REGION_COUNT after reset");
    expect_read(8'h18, 32'h0, OKAY, "REJECTED after reset");
    for (int word = 7; word < 64; word++) begin
      expect_read(8'(4 * word), 32'h0, SLVERR, $sformatf("unmapped read of %h", 4 * word));
    end
    expect_read(8'h07, 32'h1, OKAY, "address bits 1:0 ignored");

    // CONTROL and its strobe
    expect_write(8'h04, 32'h0, 4'b0001, OKAY, "CONTROL write");
    check(!control_enable, "ENABLE still high after a write of 0");
    expect_read(8'h04, 32'h0, OKAY, "CONTROL after a write of 0");
    expect_write(8'h04, 32'hffff_ffff, 4'b1110, OKAY, "CONTROL write without byte 0");
    expect_read(8'h04, 32'h0, OKAY, "CONTROL written without its strobe");
    expect_write(8'h04, 32'h1, 4'b0001, OKAY, "CONTROL write");
    expect_read(8'h04, 32'h1, OKAY, "CONTROL after a write of 1");

    // read-only and unmapped writes
    expect_write(8'h00, 32'h0, 4'b1111, OKAY, "ID write");
    expect_read(8'h00, 32'h5254_4501, OKAY, "ID after a write");
    expect_write(8'h10, 32'hffff, 4'b1111, OKAY, "CU_COUNT write");
    expect_read(8'h10, 32'h0, OKAY, "CU_COUNT after a write");
    expect_write(8'h20, 32'h0, 4'b1111, SLVERR, "unmapped write");
    expect_write(8'h84, 32'h0, 4'b1111, SLVERR, "unmapped write aliasing CONTROL");
    expect_read(8'h04, 32'h1, OKAY, "CONTROL after an unmapped write");

    // STATUS
    @(negedge clk);
    slot_busy = 4'b1010;
    forward_busy = 1'b1;
    inverse_busy = 1'b0;
    expect_read(8'h08, 32'h0000_001a, OKAY, "STATUS with slots 1 and 3 and the forward lane busy");
    slot_busy = 4'b0101;
    forward_busy = 1'b0;
    inverse_busy = 1'b1;
    expect_read(8'h08, 32'h0000_0025, OKAY, "STATUS with slots 0 and 2 and the inverse lane busy");
    slot_busy = 4'b0000;
    inverse_busy = 1'b0;

    // ERROR, write 1 to clear, and its strobe
    pulse_error(4'b1111);
    expect_read(8'h0c, 32'hf, OKAY, "ERROR after all four events");
    expect_write(8'h0c, 32'h5, 4'b0001, OKAY, "ERROR clear of bits 0 and 2");
    expect_read(8'h0c, 32'ha, OKAY, "ERROR after clearing bits 0 and 2");
    expect_write(8'h0c, 32'hf, 4'b1110, OKAY, "ERROR clear without byte 0");
    expect_read(8'h0c, 32'ha, OKAY, "ERROR after a clear without its strobe");
    expect_write(8'h0c, 32'hf, 4'b0001, OKAY, "ERROR clear of all");
    expect_read(8'h0c, 32'h0, OKAY, "ERROR after clearing all");

    // A clear acts at one clk edge only: a bit set at that edge or later
    // stays set.
    for (int offset = 0; offset < 3; offset++) begin
      pulse_error(4'b0010);
      op_kind.push_back(WRITE);
      op_address.push_back(8'h0c);
      op_read_address.push_back(8'h00);
      op_data.push_back(32'h2);
      op_strobe.push_back(4'b0001);
      write_accept_cycle.delete();
      while (write_accept_cycle.size() == 0) begin
        @(negedge clk);
      end
      repeat (offset) @(negedge clk);
      error_set = 4'b0010;
      @(negedge clk);
      error_set = 4'b0000;
      wait_done();
      expect_read(8'h0c, 32'h2, OKAY, $sformatf("ERROR set %0d cycles after the clearing edge", offset + 1));
      expect_write(8'h0c, 32'hf, 4'b0001, OKAY, "ERROR clear of all");
    end

    // a read and a write of one register at the same edge
    read_values.delete();
    access(READ | WRITE, 8'h04, 32'h0, 4'b0001, 8'h04);
    check(read_values.pop_front() == 32'h1, "same-edge read of CONTROL saw the write");
    check(read_accept_cycle[$] == write_accept_cycle[$], "read and write not taken at one edge");
    expect_read(8'h04, 32'h0, OKAY, "CONTROL after the same-edge write");
    pulse_error(4'b0100);
    read_values.delete();
    access(READ | WRITE, 8'h0c, 32'h4, 4'b0001, 8'h0c);
    check(read_values.pop_front() == 32'h4, "same-edge read of ERROR saw the clear");
    expect_read(8'h0c, 32'h0, OKAY, "ERROR after the same-edge clear");
    expect_write(8'h04, 32'h1, 4'b0001, OKAY, "CONTROL write");

    // counts read as at the clk edge before the accepting edge
    events_on = 1'b1;
    for (int index = 0; index < 20; index++) begin
      read_values.delete();
      access(READ, 8'd0, 32'd0, 4'd0, 8'h14);
      check(read_values[0] == count_history[read_accept_cycle[$] - 1],
            $sformatf("REGION_COUNT %0d, expected %0d", read_values[0], count_history[read_accept_cycle[$] - 1]));
    end
    events_on = 1'b0;
    repeat (4) @(negedge clk);
    expect_read(8'h10, 32'(count_cu), OKAY, "CU_COUNT");
    expect_read(8'h14, 32'(count_region), OKAY, "REGION_COUNT");
    expect_read(8'h18, 32'(count_rejected), OKAY, "REJECTED");

    // core reset alone: the slave keeps working and shows CORE_RESET
    pulse_error(4'b1000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expect_read(8'h08, 32'h8000_0000, OKAY, "STATUS in a core reset");
    expect_read(8'h0c, 32'h0, OKAY, "ERROR in a core reset");
    expect_read(8'h14, 32'h0, OKAY, "REGION_COUNT in a core reset");
    expect_read(8'h04, 32'h1, OKAY, "CONTROL in a core reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_read(8'h08, 32'h0, OKAY, "STATUS after a core reset");

    // axi reset alone: CONTROL returns to its reset value, the core keeps its state
    expect_write(8'h04, 32'h0, 4'b0001, OKAY, "CONTROL write");
    pulse_error(4'b0001);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (2) @(posedge axi_clk);
    @(negedge clk);
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          "slave active in its reset");
    check(control_enable, "ENABLE not back to 1 in the axi reset");
    repeat (6) @(negedge clk);
    s_axi_aresetn = 1'b1;
    expect_read(8'h04, 32'h1, OKAY, "CONTROL after an axi reset");
    expect_read(8'h0c, 32'h1, OKAY, "ERROR after an axi reset");

    $display("axi_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "axi registers test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "axi registers test: watchdog");
  end

endmodule
