module bullhead_rte (
  // clocks, reset, phase
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // descriptor from prediction
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // residual from prediction
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_data,
  input  logic [1:0]   res_tag,
  input  logic [1:0]   res_region,
  input  logic         res_last,

  // coefficients to the quantizer
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [255:0] coef_data,
  output logic [1:0]   coef_tag,
  output logic [1:0]   coef_region,
  output logic         coef_last,

  // dequantized coefficients from the quantizer
  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [255:0] dq_data,
  input  logic [15:0]  dq_rate,
  input  logic [1:0]   dq_tag,
  input  logic [1:0]   dq_region,
  input  logic         dq_last,

  // reconstructed residual
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic [1:0]   rec_tag,
  output logic [1:0]   rec_region,
  output logic         rec_last,

  // region cost records
  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [63:0]  cost_data,

  // axi4-lite control
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // placeholder body: ports, macros and a register stage for each stream
  // until the units are integrated

  logic [63:0] bank_read_data [4];
  logic [63:0] transpose_read_data [4];
  logic        axi_phase_q;
  logic        axi_clk;

  always_ff @(posedge clk) begin
    axi_phase_q <= axi_phase;
  end

  rte_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rte_sram_sp_256x64 u_residual_bank (
      .clk        (clk),
      .enable     (res_valid),
      .write      (res_tag[0]),
      .address    ({res_region, res_data[5:0]}),
      .write_data (res_data ^ {16{dq_data[4*bank +: 4]}}),
      .read_data  (bank_read_data[bank])
    );
  end

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_transpose
    rte_sram_2p_128x64 u_transpose (
      .clk           (clk),
      .read_enable   (dq_valid),
      .read_address  (dq_data[7*buffer +: 7]),
      .read_data     (transpose_read_data[buffer]),
      .write_enable  (dq_last),
      .write_address (dq_data[100 + 7*buffer +: 7]),
      .write_data    (dq_data[64*buffer +: 64])
    );
  end

  always_ff @(posedge clk) begin
    desc_ready <= rst_n;
    res_ready <= rst_n;
    dq_ready <= rst_n;
    coef_valid <= dq_valid;
    coef_data <= {transpose_read_data[3], transpose_read_data[2], transpose_read_data[1], transpose_read_data[0]};
    coef_tag <= dq_tag;
    coef_region <= dq_region;
    coef_last <= dq_last & coef_ready;
    rec_valid <= res_valid;
    rec_data <= bank_read_data[0] ^ bank_read_data[1] ^ bank_read_data[2] ^ bank_read_data[3] ^ desc_data;
    rec_tag <= res_tag;
    rec_region <= res_region;
    rec_last <= res_last & rec_ready;
    cost_valid <= desc_valid & cost_ready;
    cost_data <= {dq_rate, 48'd0};
  end

  always_ff @(posedge axi_clk) begin
    s_axi_awready <= s_axi_aresetn & s_axi_awvalid;
    s_axi_wready <= s_axi_aresetn & s_axi_wvalid & (s_axi_wstrb != 4'd0);
    s_axi_bvalid <= s_axi_bready & (s_axi_awaddr != 8'd0);
    s_axi_bresp <= 2'd0;
    s_axi_arready <= s_axi_arvalid;
    s_axi_rvalid <= s_axi_rready;
    s_axi_rdata <= s_axi_wdata ^ {24'd0, s_axi_araddr};
    s_axi_rresp <= 2'd0;
  end

  assign scan_out = 16'd0;

endmodule
