module bullhead_rte_wrapper (
  clk, rst_n, axi_phase,
  scan_en, scan_in, scan_out,
  desc_valid, desc_ready, desc_data,
  res_valid, res_ready, res_data, res_tag, res_region, res_last,
  coef_valid, coef_ready, coef_data, coef_tag, coef_region, coef_last,
  dq_valid, dq_ready, dq_data, dq_rate, dq_tag, dq_region, dq_last,
  rec_valid, rec_ready, rec_data, rec_tag, rec_region, rec_last,
  cost_valid, cost_ready, cost_data,
  s_axi_aresetn, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb,
  s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr,
  s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp
);
  input clk;
  input rst_n;
  input axi_phase;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input desc_valid;
  output desc_ready;
  input [63:0] desc_data;
  input res_valid;
  output res_ready;
  input [63:0] res_data;
  input [1:0] res_tag;
  input [1:0] res_region;
  input res_last;
  output coef_valid;
  input coef_ready;
  output [255:0] coef_data;
  output [1:0] coef_tag;
  output [1:0] coef_region;
  output coef_last;
  input dq_valid;
  output dq_ready;
  input [255:0] dq_data;
  input [15:0] dq_rate;
  input [1:0] dq_tag;
  input [1:0] dq_region;
  input dq_last;
  output rec_valid;
  input rec_ready;
  output [63:0] rec_data;
  output [1:0] rec_tag;
  output [1:0] rec_region;
  output rec_last;
  output cost_valid;
  input cost_ready;
  output [63:0] cost_data;
  input s_axi_aresetn;
  input s_axi_awvalid;
  output s_axi_awready;
  input [7:0] s_axi_awaddr;
  input s_axi_wvalid;
  output s_axi_wready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_bvalid;
  input s_axi_bready;
  output [1:0] s_axi_bresp;
  input s_axi_arvalid;
  output s_axi_arready;
  input [7:0] s_axi_araddr;
  output s_axi_rvalid;
  input s_axi_rready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;

  bullhead_rte u_block (
    .clk(clk), .rst_n(rst_n), .axi_phase(axi_phase),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_tag(res_tag),
    .res_region(res_region), .res_last(res_last),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef_data(coef_data), .coef_tag(coef_tag),
    .coef_region(coef_region), .coef_last(coef_last),
    .dq_valid(dq_valid), .dq_ready(dq_ready), .dq_data(dq_data), .dq_rate(dq_rate), .dq_tag(dq_tag),
    .dq_region(dq_region), .dq_last(dq_last),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_tag(rec_tag),
    .rec_region(rec_region), .rec_last(rec_last),
    .cost_valid(cost_valid), .cost_ready(cost_ready), .cost_data(cost_data),
    .s_axi_aresetn(s_axi_aresetn), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr), .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp)
  );
endmodule
