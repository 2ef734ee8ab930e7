module bullhead_rte (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_data,
  input  logic [1:0]   res_tag,
  input  logic [1:0]   res_region,
  input  logic         res_last,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [255:0] coef_data,
  output logic [1:0]   coef_tag,
  output logic [1:0]   coef_region,
  output logic         coef_last,

  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [255:0] dq_data,
  input  logic [15:0]  dq_rate,
  input  logic [1:0]   dq_tag,
  input  logic [1:0]   dq_region,
  input  logic         dq_last,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic [1:0]   rec_tag,
  output logic [1:0]   rec_region,
  output logic         rec_last,

  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [63:0]  cost_data,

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

  timeunit 1ns;
  timeprecision 1ps;

  // reference outputs
  logic [15:0]  reference_scan_out;
  logic         reference_desc_ready;
  logic         reference_res_ready;
  logic         reference_coef_valid;
  logic [255:0] reference_coef_data;
  logic [1:0]   reference_coef_tag;
  logic [1:0]   reference_coef_region;
  logic         reference_coef_last;
  logic         reference_dq_ready;
  logic         reference_rec_valid;
  logic [63:0]  reference_rec_data;
  logic [1:0]   reference_rec_tag;
  logic [1:0]   reference_rec_region;
  logic         reference_rec_last;
  logic         reference_cost_valid;
  logic [63:0]  reference_cost_data;
  logic         reference_s_axi_awready;
  logic         reference_s_axi_wready;
  logic         reference_s_axi_bvalid;
  logic [1:0]   reference_s_axi_bresp;
  logic         reference_s_axi_arready;
  logic         reference_s_axi_rvalid;
  logic [31:0]  reference_s_axi_rdata;
  logic [1:0]   reference_s_axi_rresp;

  // the new design drives the bench
  bullhead_rte_new u_new (.*);

  bullhead_rte_ref u_reference (
    .scan_out      (reference_scan_out),
    .desc_ready    (reference_desc_ready),
    .res_ready     (reference_res_ready),
    .coef_valid    (reference_coef_valid),
    .coef_data     (reference_coef_data),
    .coef_tag      (reference_coef_tag),
    .coef_region   (reference_coef_region),
    .coef_last     (reference_coef_last),
    .dq_ready      (reference_dq_ready),
    .rec_valid     (reference_rec_valid),
    .rec_data      (reference_rec_data),
    .rec_tag       (reference_rec_tag),
    .rec_region    (reference_rec_region),
    .rec_last      (reference_rec_last),
    .cost_valid    (reference_cost_valid),
    .cost_data     (reference_cost_data),
    .s_axi_awready (reference_s_axi_awready),
    .s_axi_wready  (reference_s_axi_wready),
    .s_axi_bvalid  (reference_s_axi_bvalid),
    .s_axi_bresp   (reference_s_axi_bresp),
    .s_axi_arready (reference_s_axi_arready),
    .s_axi_rvalid  (reference_s_axi_rvalid),
    .s_axi_rdata   (reference_s_axi_rdata),
    .s_axi_rresp   (reference_s_axi_rresp),
    .*
  );

  // counts
  longint edge_count = 0;
  longint axi_edge_count = 0;
  longint compared = 0;
  longint mismatched = 0;
  bit     reported [string];

  function automatic void compare(input string port, input logic [255:0] value, input logic [255:0] reference_value);
    compared++;
    if (value !== reference_value) begin
      mismatched++;
      if (!reported.exists(port)) begin
        reported[port] = 1'b1;
        $display("lockstep mismatch at clk edge %0d (%0.3f ns): %s is %0h, reference %0h",
                 edge_count, $realtime, port, value, reference_value);
      end
    end
  endfunction

  // reset and phase as the design samples them
  logic reset_active = 1'b0;
  logic reset_ending = 1'b0;
  logic axi_phase_sampled;
  logic axi_edge;
  bit   core_reset_seen = 1'b0;
  bit   axi_reset_seen = 1'b0;
  bit   control_seen = 1'b0;

  assign axi_edge = axi_phase_sampled === 1'b1;

  // regions sent to the quantizer and not yet returned
  int   regions_open = 0;
  bit   coef_open = 1'b0;
  bit   inverse_undefined = 1'b0;
  bit   read_defined = 1'b0;
  logic coef_taken;
  logic dq_taken;

  assign coef_taken = reference_coef_valid === 1'b1 && coef_ready === 1'b1;
  assign dq_taken = dq_valid === 1'b1 && reference_dq_ready === 1'b1;

  // every value is the one sampled at the edge, before the designs update
  always @(posedge clk) begin
    edge_count++;
    if (axi_edge) begin
      axi_edge_count++;
    end

    // func mode only; scan_out is left out, because it carries the chains,
    // which shift only with scan_en high (Bullhead-RTE interface, Ports)
    if (scan_en === 1'b0) begin

      // stream valids and readies are defined at every edge from R2 of the
      // first core reset on, and low from R2 to F1+1 (Resets)
      if (core_reset_seen || reset_active) begin
        compare("res_ready", res_ready, reference_res_ready);
        compare("dq_ready", dq_ready, reference_dq_ready);
        compare("coef_valid", coef_valid, reference_coef_valid);

        // desc_ready also follows CONTROL, which holds its reset value from A1
        // of the first axi reset and reaches the port two edges later (Halt on
        // error); from R2 to F1+1 it is low whatever CONTROL holds
        if (control_seen || reset_active || reset_ending) begin
          compare("desc_ready", desc_ready, reference_desc_ready);
        end

        // data and sideband while their valid is high (the stream rule at the
        // head of the interface)
        if (reference_coef_valid === 1'b1) begin
          compare("coef_data", coef_data, reference_coef_data);
          compare("coef_tag", coef_tag, reference_coef_tag);
          compare("coef_region", coef_region, reference_coef_region);
          compare("coef_last", coef_last, reference_coef_last);
        end

        // a dequantized beat taken while no region is expected leaves the
        // inverse results undefined until the next core reset (Resets), so the
        // rec and cost streams are left out from the edge after it up to R2
        if (!inverse_undefined || reset_active) begin
          compare("rec_valid", rec_valid, reference_rec_valid);
          compare("cost_valid", cost_valid, reference_cost_valid);
          if (reference_rec_valid === 1'b1) begin
            compare("rec_data", rec_data, reference_rec_data);
            compare("rec_tag", rec_tag, reference_rec_tag);
            compare("rec_region", rec_region, reference_rec_region);
            compare("rec_last", rec_last, reference_rec_last);
          end
          if (reference_cost_valid === 1'b1) begin
            compare("cost_data", cost_data, reference_cost_data);
          end
        end
      end

      // axi4-lite valids and readies at every axi_clk edge from A1+1 of the
      // first axi reset on (Resets), responses while their valid is high
      if (axi_edge && axi_reset_seen) begin
        compare("s_axi_awready", s_axi_awready, reference_s_axi_awready);
        compare("s_axi_wready", s_axi_wready, reference_s_axi_wready);
        compare("s_axi_arready", s_axi_arready, reference_s_axi_arready);
        compare("s_axi_bvalid", s_axi_bvalid, reference_s_axi_bvalid);
        compare("s_axi_rvalid", s_axi_rvalid, reference_s_axi_rvalid);
        if (reference_s_axi_bvalid === 1'b1) begin
          compare("s_axi_bresp", s_axi_bresp, reference_s_axi_bresp);
        end
        if (reference_s_axi_rvalid === 1'b1) begin
          compare("s_axi_rresp", s_axi_rresp, reference_s_axi_rresp);
          if (read_defined) begin
            compare("s_axi_rdata", s_axi_rdata, reference_s_axi_rdata);
          end
        end
      end
    end

    // a read of STATUS, ERROR or a count shows the core after the clk edge
    // before its acceptance (Registers), so its data is left out before a core
    // reset has acted, and while the inverse results are undefined, because
    // the counts and the tags follow the cost records
    if (axi_edge && s_axi_arvalid === 1'b1 && reference_s_axi_arready === 1'b1) begin
      read_defined <= s_axi_araddr[7:2] inside {[6'd2:6'd6]} ? core_reset_seen && !inverse_undefined : 1'b1;
    end

    // a region is expected from its first coefficient beat to its last
    // dequantized beat (Dequantized stream), and none after a core reset
    if (reset_active) begin
      regions_open <= 0;
      coef_open <= 1'b0;
      inverse_undefined <= 1'b0;
    end else begin
      if (dq_taken && regions_open == 0) begin
        inverse_undefined <= 1'b1;
      end
      if (coef_taken) begin
        coef_open <= reference_coef_last !== 1'b1;
      end
      regions_open <= regions_open + int'(coef_taken && !coef_open) - int'(dq_taken && dq_last === 1'b1 && regions_open > 0);
    end

    // reset windows and the first resets
    if (reset_active) begin
      core_reset_seen <= 1'b1;
    end
    if (axi_edge && s_axi_aresetn === 1'b0) begin
      axi_reset_seen <= 1'b1;
    end
    control_seen <= axi_reset_seen;
    reset_active <= !rst_n;
    reset_ending <= reset_active;
    axi_phase_sampled <= axi_phase;
  end

  // passed and failed count output values, one for each port at each edge
  // that compares it
  final begin
    $display("lockstep: %0d clk and %0d axi_clk edges, %0d ports differ", edge_count, axi_edge_count, reported.num());
    if (mismatched != 0) begin
      $error("lockstep: the new design differs from the reference in %0d output values", mismatched);
    end
    $display("lockstep: %0d passed, %0d failed", compared - mismatched, mismatched);
  end

endmodule
