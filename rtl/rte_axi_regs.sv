module rte_axi_regs
  import rte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_active,
  input  logic              axi_clk,
  input  logic              axi_phase_q,

  // axi4-lite slave
  input  logic              s_axi_aresetn,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [7:0]        s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [7:0]        s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // core events and state
  input  logic [3:0]        error_set,
  input  logic              rejected,
  input  logic              record_accepted,
  input  logic              cu_accepted,
  input  logic [SLOTS-1:0]  slot_busy,
  input  logic              forward_busy,
  input  logic              inverse_busy,

  output logic              control_enable
);

  localparam logic [31:0] ID_VALUE = 32'h5254_4501;
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_ERROR = 6'h03;
  localparam logic [5:0] ADDRESS_CU_COUNT = 6'h04;
  localparam logic [5:0] ADDRESS_REGION_COUNT = 6'h05;
  localparam logic [5:0] ADDRESS_REJECTED = 6'h06;
  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  logic        write_ready;
  logic        write_accept;
  logic [5:0]  write_word;
  logic [3:0]  write_value;
  logic        write_strobe;
  logic        write_mapped;
  logic [3:0]  error_clear;

  logic        read_ready;
  logic        read_accept;
  logic [5:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;

  logic [3:0]  error;
  logic [31:0] cu_count;
  logic [31:0] region_count;
  logic [31:0] rejected_count;
  logic [31:0] status;

  // A write is taken when address and data have both been offered. The
  // channels are copied into registers a cycle before the handshake, so no
  // port reaches the register map through logic.
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      control_enable <= 1'b1;
      error_clear <= 4'd0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && (!s_axi_bvalid || s_axi_bready);
      s_axi_bvalid <= write_accept || (s_axi_bvalid && !s_axi_bready);
      if (write_accept && write_word == ADDRESS_CONTROL && write_strobe) begin
        control_enable <= write_value[0];
      end
      error_clear <= (write_accept && write_word == ADDRESS_ERROR && write_strobe) ? write_value : 4'd0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!write_ready) begin
      write_word <= s_axi_awaddr[7:2];
      write_value <= s_axi_wdata[3:0];
      write_strobe <= s_axi_wstrb[0];
    end
    if (write_accept) begin
      s_axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign write_mapped = (write_word <= ADDRESS_REJECTED);

  // reads
  assign s_axi_arready = read_ready;
  assign read_accept = read_ready && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axi_arvalid && (!s_axi_rvalid || s_axi_rready);
      s_axi_rvalid <= read_accept || (s_axi_rvalid && !s_axi_rready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!read_ready) begin
      read_word <= s_axi_araddr[7:2];
    end
    if (read_accept) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign read_mapped = (read_word <= ADDRESS_REJECTED);

  always_comb begin
    case (read_word)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'd0, control_enable};
      ADDRESS_STATUS: read_value = status;
      ADDRESS_ERROR: read_value = {28'd0, error};
      ADDRESS_CU_COUNT: read_value = cu_count;
      ADDRESS_REGION_COUNT: read_value = region_count;
      ADDRESS_REJECTED: read_value = rejected_count;
      default: read_value = 32'd0;
    endcase
  end

  // core domain: status, errors and counts
  assign status = {reset_active, 25'd0, inverse_busy, forward_busy, slot_busy};

  // The clear of a write accepted at an axi_clk edge is applied at the next
  // clk edge, the one at which axi_phase_q is low, so it acts exactly once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'd0;
      cu_count <= 32'd0;
      region_count <= 32'd0;
      rejected_count <= 32'd0;
    end else begin
      error <= (error & ~(axi_phase_q ? 4'd0 : error_clear)) | error_set;
      cu_count <= cu_count + 32'(cu_accepted);
      region_count <= region_count + 32'(record_accepted);
      rejected_count <= rejected_count + 32'(rejected);
    end
  end

endmodule
