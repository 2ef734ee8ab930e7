`timescale 1ns/1ps

module reset_state_tb;

  localparam int CORE_RESET_EDGES = 16;
  localparam int AXI_RESET_EDGES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int OUTPUTS = 11;
  localparam realtime PERIOD = 1ns;

  logic clk;
  logic rst_n;
  logic axi_phase;
  logic axi_phase_sampled;
  logic s_axi_aresetn;

  logic desc_ready;
  logic res_ready;
  logic dq_ready;
  logic coef_valid;
  logic rec_valid;
  logic cost_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_arready;
  logic s_axi_bvalid;
  logic s_axi_rvalid;

  // every other input is idle at 0, readies included, so that no valid is flushed by its consumer
  bullhead_rte dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (64'd0),
    .res_valid     (1'b0),
    .res_ready     (res_ready),
    .res_data      (64'd0),
    .res_tag       (2'd0),
    .res_region    (2'd0),
    .res_last      (1'b0),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b0),
    .coef_data     (),
    .coef_tag      (),
    .coef_region   (),
    .coef_last     (),
    .dq_valid      (1'b0),
    .dq_ready      (dq_ready),
    .dq_data       (256'd0),
    .dq_rate       (16'd0),
    .dq_tag        (2'd0),
    .dq_region     (2'd0),
    .dq_last       (1'b0),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .rec_data      (),
    .rec_tag       (),
    .rec_region    (),
    .rec_last      (),
    .cost_valid    (cost_valid),
    .cost_ready    (1'b0),
    .cost_data     (),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  string names [OUTPUTS] = '{"desc_ready", "res_ready", "dq_ready", "coef_valid", "rec_valid", "cost_valid",
                             "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};

  function automatic logic [OUTPUTS-1:0] controls();
    return {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready,
            cost_valid, rec_valid, coef_valid, dq_ready, res_ready, desc_ready};
  endfunction

  // axi_phase is high in every second clk cycle and keeps toggling through both resets
  initial begin
    clk = 1'b0;
    axi_phase = 1'b1;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_phase <= !axi_phase;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // axi_clk rises at the clk edge after the one that samples axi_phase high
  always @(posedge clk) begin
    axi_phase_sampled <= axi_phase;
  end

  // both resets from power-up, each for its least length
  initial begin
    int core_edges;
    int axi_edges;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_edges = 0;
    axi_edges = 0;
    while (!rst_n || !s_axi_aresetn) begin
      @(posedge clk);
      if (axi_phase_sampled === 1'b1 && !s_axi_aresetn) begin
        axi_edges++;
      end
      if (!rst_n) begin
        core_edges++;
      end
      #(PERIOD / 4);
      if (core_edges == CORE_RESET_EDGES) begin
        rst_n = 1'b1;
      end
      if (axi_edges == AXI_RESET_EDGES) begin
        s_axi_aresetn = 1'b1;
      end
    end
    $display("rst_n low for %0d clk edges, s_axi_aresetn low for %0d axi_clk edges", core_edges, axi_edges);
  end

  // every control output, sampled in the middle of each cycle once both resets have ended
  initial begin
    int unknown [OUTPUTS];
    int first [OUTPUTS];
    int failed;
    logic [OUTPUTS-1:0] values;

    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1;
    end

    // a simulator that starts registers at 0 would prove nothing here
    failed = 0;
    #(PERIOD / 4);
    if ($isunknown(controls())) begin
      $display("pass  control outputs unknown before the first edge");
    end else begin
      failed++;
      $error("every control output is known before the first edge, so the simulation did not start from X");
    end

    wait (rst_n === 1'b1 && s_axi_aresetn === 1'b1);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      values = controls();
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          unknown[index]++;
          if (first[index] < 0) begin
            first[index] = cycle;
          end
        end
      end
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("pass  %s known in all %0d cycles", names[index], IDLE_CYCLES);
      end else begin
        failed++;
        $error("%s unknown in %0d of %0d cycles, first in cycle %0d after the resets",
               names[index], unknown[index], IDLE_CYCLES, first[index]);
      end
    end
    $display("reset_state: %0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    $finish;
  end

endmodule
