`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam realtime PERIOD = 10ns;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int failed_chains;

  // functional inputs are held at 0, since shift mode ignores them
  bullhead_rte dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .axi_phase     (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_data     (64'd0),
    .res_valid     (1'b0),
    .res_ready     (),
    .res_data      (64'd0),
    .res_tag       (2'd0),
    .res_region    (2'd0),
    .res_last      (1'b0),
    .coef_valid    (),
    .coef_ready    (1'b0),
    .coef_data     (),
    .coef_tag      (),
    .coef_region   (),
    .coef_last     (),
    .dq_valid      (1'b0),
    .dq_ready      (),
    .dq_data       (256'd0),
    .dq_rate       (16'd0),
    .dq_tag        (2'd0),
    .dq_region     (2'd0),
    .dq_last       (1'b0),
    .rec_valid     (),
    .rec_ready     (1'b0),
    .rec_data      (),
    .rec_tag       (),
    .rec_region    (),
    .rec_last      (),
    .cost_valid    (),
    .cost_ready    (1'b0),
    .cost_data     (),
    .s_axi_aresetn (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // a different bit sequence on every chain, so that crossed chains show
  function automatic logic pattern_bit(input int chain, input int step);
    int unsigned value;
    value = (chain + 1) * 32'h9e3779b9 ^ step * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // chain lengths and polarities from the netlist
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $error("no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // the flops start unknown, so scan_out must stay unknown until exactly
  // the chain's length of edges has passed, and then repeat the pattern
  initial begin
    int early [CHAINS];
    int wrong [CHAINS];
    logic expected;

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      early[chain] = 0;
      wrong[chain] = 0;
    end
    #(PERIOD);

    for (int edge_number = 1; edge_number <= longest + PATTERN_BITS; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_number - 1);
      end
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (edge_number < length[chain] + PATTERN_BITS) begin
          expected = pattern_bit(chain, edge_number - length[chain]) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] == 0 && wrong[chain] == 0) begin
        $display("pass  chain %0d: %0d flops, %0d bits out as shifted in%s", chain, length[chain], PATTERN_BITS,
                 invert[chain] ? ", inverted" : "");
      end else begin
        failed_chains++;
        $error("chain %2d: %0d outputs known before edge %0d, %0d of %0d pattern bits wrong",
               chain, early[chain], length[chain], wrong[chain], PATTERN_BITS);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $finish;
  end

endmodule
