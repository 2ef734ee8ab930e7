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

  import rte_pkg::*;

  localparam int OUTPUT_CREDITS = 4;

  // clocks and reset
  logic reset_active;
  logic axi_phase_q;
  logic axi_clk;

  // descriptor intake and slot table
  logic                               allocate_valid;
  logic [1:0]                         allocate_slot;
  logic                               allocate_supported;
  logic                               tag_error;
  logic [SLOTS-1:0]                   slot_standard;
  logic [SLOTS-1:0][LAMBDA_BITS-1:0]  slot_lambda;
  logic [SLOTS-1:0][1:0]              slot_last_region;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_x_word;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_y_quad;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_width;
  logic [SLOTS-1:0][REGIONS-1:0][2:0] region_log2_height;
  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_horizontal;
  logic [SLOTS-1:0][REGIONS-1:0][1:0] region_type_vertical;

  // scoreboard
  logic [SLOTS-1:0]              slot_busy;
  logic [SLOTS-1:0]              slot_supported;
  logic [SLOTS-1:0]              slot_issuable;
  logic [SLOTS-1:0][1:0]         slot_next_region;
  logic [SLOTS-1:0][SLOTS-1:0]   slot_older;
  logic [SLOTS-1:0][REGIONS-1:0] region_filled_set;
  logic [SLOTS-1:0]              residual_closed_set;
  logic [SLOTS-1:0]              cost_closed_set;
  logic                          issue_valid;
  logic [1:0]                    issue_slot;

  // residual path
  logic        residual_error;
  logic [1:0]  intake_count;
  logic        intake_pop;
  logic        intake_hold;
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_grant;

  // forward issue
  logic         forward_command_valid;
  logic         forward_command_ready;
  logic         stream_command_valid;
  logic         stream_command_ready;
  logic [1:0]   command_tag;
  logic [1:0]   command_region;
  logic         command_standard;
  logic [2:0]   command_log2_width;
  logic [2:0]   command_log2_height;
  logic [1:0]   command_type_horizontal;
  logic [1:0]   command_type_vertical;
  logic [2:0]   command_x_word;
  logic [2:0]   command_y_quad;
  logic         stream_valid;
  logic         stream_ready;
  logic [255:0] stream_data;

  // inverse order queue
  logic        inverse_command_valid;
  logic        inverse_command_ready;
  logic [1:0]  inverse_command_tag;
  logic [1:0]  inverse_command_region;
  logic        inverse_command_standard;
  logic [2:0]  inverse_command_log2_width;
  logic [2:0]  inverse_command_log2_height;
  logic [1:0]  inverse_command_type_horizontal;
  logic [1:0]  inverse_command_type_vertical;
  logic        dq_head_valid;
  logic [1:0]  dq_head_tag;
  logic [1:0]  dq_head_region;
  logic [2:0]  dq_head_log2_width;
  logic [2:0]  dq_head_log2_height;
  logic        dq_region_done;
  logic [15:0] dq_region_rate;
  logic        dq_error;
  logic        distortion_head_valid;
  logic [1:0]  distortion_head_tag;
  logic [1:0]  distortion_head_region;
  logic [2:0]  distortion_head_log2_width;
  logic [2:0]  distortion_head_log2_height;
  logic        distortion_head_cu_last;
  logic [15:0] distortion_head_rate;
  logic        distortion_start;

  // inverse input
  logic         inverse_input_valid;
  logic         inverse_input_ready;
  logic [255:0] inverse_input_data;

  // lane results
  logic         forward_result_valid;
  logic [255:0] forward_result_data;
  logic [1:0]   forward_result_tag;
  logic [1:0]   forward_result_region;
  logic         forward_result_last;
  logic         forward_result_credit;
  logic         inverse_result_valid;
  logic [255:0] inverse_result_data;
  logic [1:0]   inverse_result_tag;
  logic [1:0]   inverse_result_region;
  logic         inverse_result_last;
  logic         inverse_result_credit;
  logic         forward_busy;
  logic         inverse_busy;

  // coefficient table ports
  logic         forward_table_valid;
  logic         forward_table_standard;
  logic [1:0]   forward_table_type;
  logic [2:0]   forward_table_log2_size;
  logic         forward_table_first_half;
  logic [4:0]   forward_table_tap;
  logic [127:0] forward_table_coefficients;
  logic         inverse_table_valid;
  logic         inverse_table_standard;
  logic [1:0]   inverse_table_type;
  logic [2:0]   inverse_table_log2_size;
  logic         inverse_table_first_half;
  logic [4:0]   inverse_table_tap;
  logic [127:0] inverse_table_coefficients;

  // distortion
  logic         entry_valid;
  logic [255:0] entry_data;
  logic         entry_done;
  logic         distortion_read_valid;
  logic [1:0]   distortion_read_bank;
  logic [7:0]   distortion_read_address;
  logic         distortion_read_grant;
  logic [63:0]  distortion_read_data;
  logic         record_accepted;
  logic         cu_accepted;

  // control
  logic control_enable;

  // reset and the axi4-lite clock
  always_ff @(posedge clk) begin
    reset_active <= !rst_n;
  end

  // The phase register has no reset, so axi_clk keeps running through both
  // resets.
  always_ff @(posedge clk) begin
    axi_phase_q <= axi_phase;
  end

  rte_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // descriptors
  rte_desc_in u_desc_in (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .control_enable         (control_enable),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_data              (desc_data),
    .slot_busy              (slot_busy),
    .intake_count           (intake_count),
    .intake_pop             (intake_pop),
    .intake_hold            (intake_hold),
    .allocate_valid         (allocate_valid),
    .allocate_slot          (allocate_slot),
    .allocate_supported     (allocate_supported),
    .tag_error              (tag_error),
    .slot_standard          (slot_standard),
    .slot_lambda            (slot_lambda),
    .slot_last_region       (slot_last_region),
    .region_x_word          (region_x_word),
    .region_y_quad          (region_y_quad),
    .region_log2_width      (region_log2_width),
    .region_log2_height     (region_log2_height),
    .region_type_horizontal (region_type_horizontal),
    .region_type_vertical   (region_type_vertical)
  );

  rte_scoreboard u_scoreboard (
    .clk                 (clk),
    .rst_n               (rst_n),
    .allocate_valid      (allocate_valid),
    .allocate_slot       (allocate_slot),
    .allocate_supported  (allocate_supported),
    .slot_last_region    (slot_last_region),
    .region_filled_set   (region_filled_set),
    .residual_closed_set (residual_closed_set),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .cost_closed_set     (cost_closed_set),
    .slot_busy           (slot_busy),
    .slot_supported      (slot_supported),
    .slot_issuable       (slot_issuable),
    .slot_next_region    (slot_next_region),
    .slot_older          (slot_older)
  );

  // residual
  rte_residual_in u_residual_in (
    .clk                 (clk),
    .rst_n               (rst_n),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .res_tag             (res_tag),
    .res_region          (res_region),
    .res_last            (res_last),
    .intake_hold         (intake_hold),
    .allocate_valid      (allocate_valid),
    .allocate_slot       (allocate_slot),
    .slot_busy           (slot_busy),
    .slot_supported      (slot_supported),
    .slot_last_region    (slot_last_region),
    .region_x_word       (region_x_word),
    .region_y_quad       (region_y_quad),
    .region_log2_width   (region_log2_width),
    .region_log2_height  (region_log2_height),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_grant         (write_grant),
    .region_filled_set   (region_filled_set),
    .residual_closed_set (residual_closed_set),
    .residual_error      (residual_error),
    .intake_count        (intake_count),
    .intake_pop          (intake_pop)
  );

  rte_residual_banks u_residual_banks (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset_active            (reset_active),
    .scan_en                 (scan_en),
    .write_valid             (write_valid),
    .write_bank              (write_bank),
    .write_address           (write_address),
    .write_data              (write_data),
    .write_grant             (write_grant),
    .stream_command_valid    (stream_command_valid),
    .stream_command_ready    (stream_command_ready),
    .stream_slot             (command_tag),
    .stream_x_word           (command_x_word),
    .stream_y_quad           (command_y_quad),
    .stream_log2_width       (command_log2_width),
    .stream_log2_height      (command_log2_height),
    .stream_valid            (stream_valid),
    .stream_ready            (stream_ready),
    .stream_data             (stream_data),
    .distortion_read_valid   (distortion_read_valid),
    .distortion_read_bank    (distortion_read_bank),
    .distortion_read_address (distortion_read_address),
    .distortion_read_grant   (distortion_read_grant),
    .distortion_read_data    (distortion_read_data)
  );

  // scheduling
  rte_scheduler u_scheduler (
    .clk                             (clk),
    .rst_n                           (rst_n),
    .slot_issuable                   (slot_issuable),
    .slot_next_region                (slot_next_region),
    .slot_older                      (slot_older),
    .issue_valid                     (issue_valid),
    .issue_slot                      (issue_slot),
    .slot_standard                   (slot_standard),
    .slot_last_region                (slot_last_region),
    .region_x_word                   (region_x_word),
    .region_y_quad                   (region_y_quad),
    .region_log2_width               (region_log2_width),
    .region_log2_height              (region_log2_height),
    .region_type_horizontal          (region_type_horizontal),
    .region_type_vertical            (region_type_vertical),
    .forward_command_valid           (forward_command_valid),
    .forward_command_ready           (forward_command_ready),
    .stream_command_valid            (stream_command_valid),
    .stream_command_ready            (stream_command_ready),
    .command_tag                     (command_tag),
    .command_region                  (command_region),
    .command_standard                (command_standard),
    .command_log2_width              (command_log2_width),
    .command_log2_height             (command_log2_height),
    .command_type_horizontal         (command_type_horizontal),
    .command_type_vertical           (command_type_vertical),
    .command_x_word                  (command_x_word),
    .command_y_quad                  (command_y_quad),
    .inverse_command_valid           (inverse_command_valid),
    .inverse_command_ready           (inverse_command_ready),
    .inverse_command_tag             (inverse_command_tag),
    .inverse_command_region          (inverse_command_region),
    .inverse_command_standard        (inverse_command_standard),
    .inverse_command_log2_width      (inverse_command_log2_width),
    .inverse_command_log2_height     (inverse_command_log2_height),
    .inverse_command_type_horizontal (inverse_command_type_horizontal),
    .inverse_command_type_vertical   (inverse_command_type_vertical),
    .dq_head_valid                   (dq_head_valid),
    .dq_head_tag                     (dq_head_tag),
    .dq_head_region                  (dq_head_region),
    .dq_head_log2_width              (dq_head_log2_width),
    .dq_head_log2_height             (dq_head_log2_height),
    .dq_region_done                  (dq_region_done),
    .dq_region_rate                  (dq_region_rate),
    .distortion_head_valid           (distortion_head_valid),
    .distortion_head_tag             (distortion_head_tag),
    .distortion_head_region          (distortion_head_region),
    .distortion_head_log2_width      (distortion_head_log2_width),
    .distortion_head_log2_height     (distortion_head_log2_height),
    .distortion_head_cu_last         (distortion_head_cu_last),
    .distortion_head_rate            (distortion_head_rate),
    .distortion_start                (distortion_start)
  );

  // lanes and coefficient table
  rte_lane #(
    .INVERSE        (1'b0),
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_fwd_lane (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset_active            (reset_active),
    .scan_en                 (scan_en),
    .command_valid           (forward_command_valid),
    .command_ready           (forward_command_ready),
    .command_tag             (command_tag),
    .command_region          (command_region),
    .command_standard        (command_standard),
    .command_log2_width      (command_log2_width),
    .command_log2_height     (command_log2_height),
    .command_type_horizontal (command_type_horizontal),
    .command_type_vertical   (command_type_vertical),
    .input_valid             (stream_valid),
    .input_ready             (stream_ready),
    .input_data              (stream_data),
    .result_valid            (forward_result_valid),
    .result_data             (forward_result_data),
    .result_tag              (forward_result_tag),
    .result_region           (forward_result_region),
    .result_last             (forward_result_last),
    .result_credit           (forward_result_credit),
    .table_valid             (forward_table_valid),
    .table_standard          (forward_table_standard),
    .table_type              (forward_table_type),
    .table_log2_size         (forward_table_log2_size),
    .table_first_half        (forward_table_first_half),
    .table_tap               (forward_table_tap),
    .table_coefficients      (forward_table_coefficients),
    .busy                    (forward_busy)
  );

  rte_lane #(
    .INVERSE        (1'b1),
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_inv_lane (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset_active            (reset_active),
    .scan_en                 (scan_en),
    .command_valid           (inverse_command_valid),
    .command_ready           (inverse_command_ready),
    .command_tag             (inverse_command_tag),
    .command_region          (inverse_command_region),
    .command_standard        (inverse_command_standard),
    .command_log2_width      (inverse_command_log2_width),
    .command_log2_height     (inverse_command_log2_height),
    .command_type_horizontal (inverse_command_type_horizontal),
    .command_type_vertical   (inverse_command_type_vertical),
    .input_valid             (inverse_input_valid),
    .input_ready             (inverse_input_ready),
    .input_data              (inverse_input_data),
    .result_valid            (inverse_result_valid),
    .result_data             (inverse_result_data),
    .result_tag              (inverse_result_tag),
    .result_region           (inverse_result_region),
    .result_last             (inverse_result_last),
    .result_credit           (inverse_result_credit),
    .table_valid             (inverse_table_valid),
    .table_standard          (inverse_table_standard),
    .table_type              (inverse_table_type),
    .table_log2_size         (inverse_table_log2_size),
    .table_first_half        (inverse_table_first_half),
    .table_tap               (inverse_table_tap),
    .table_coefficients      (inverse_table_coefficients),
    .busy                    (inverse_busy)
  );

  rte_coef_table u_coef_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_active         (reset_active),
    .scan_en              (scan_en),
    .forward_valid        (forward_table_valid),
    .forward_standard     (forward_table_standard),
    .forward_type         (forward_table_type),
    .forward_log2_size    (forward_table_log2_size),
    .forward_first_half   (forward_table_first_half),
    .forward_tap          (forward_table_tap),
    .forward_coefficients (forward_table_coefficients),
    .inverse_valid        (inverse_table_valid),
    .inverse_standard     (inverse_table_standard),
    .inverse_type         (inverse_table_type),
    .inverse_log2_size    (inverse_table_log2_size),
    .inverse_first_half   (inverse_table_first_half),
    .inverse_tap          (inverse_table_tap),
    .inverse_coefficients (inverse_table_coefficients)
  );

  // quantizer streams
  rte_coef_out #(
    .CREDITS (OUTPUT_CREDITS)
  ) u_coef_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_valid  (forward_result_valid),
    .result_data   (forward_result_data),
    .result_tag    (forward_result_tag),
    .result_region (forward_result_region),
    .result_last   (forward_result_last),
    .result_credit (forward_result_credit),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .coef_tag      (coef_tag),
    .coef_region   (coef_region),
    .coef_last     (coef_last)
  );

  rte_dq_in u_dq_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .dq_valid         (dq_valid),
    .dq_ready         (dq_ready),
    .dq_data          (dq_data),
    .dq_rate          (dq_rate),
    .dq_tag           (dq_tag),
    .dq_region        (dq_region),
    .dq_last          (dq_last),
    .input_valid      (inverse_input_valid),
    .input_ready      (inverse_input_ready),
    .input_data       (inverse_input_data),
    .head_valid       (dq_head_valid),
    .head_tag         (dq_head_tag),
    .head_region      (dq_head_region),
    .head_log2_width  (dq_head_log2_width),
    .head_log2_height (dq_head_log2_height),
    .region_done      (dq_region_done),
    .region_rate      (dq_region_rate),
    .dq_error         (dq_error)
  );

  // reconstruction and cost
  rte_recon_out #(
    .CREDITS (OUTPUT_CREDITS)
  ) u_recon_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_valid  (inverse_result_valid),
    .result_data   (inverse_result_data),
    .result_tag    (inverse_result_tag),
    .result_region (inverse_result_region),
    .result_last   (inverse_result_last),
    .result_credit (inverse_result_credit),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_tag       (rec_tag),
    .rec_region    (rec_region),
    .rec_last      (rec_last),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_done    (entry_done)
  );

  rte_distortion u_distortion (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_active       (reset_active),
    .scan_en            (scan_en),
    .head_valid         (distortion_head_valid),
    .head_tag           (distortion_head_tag),
    .head_region        (distortion_head_region),
    .head_log2_width    (distortion_head_log2_width),
    .head_log2_height   (distortion_head_log2_height),
    .head_cu_last       (distortion_head_cu_last),
    .head_rate          (distortion_head_rate),
    .region_start       (distortion_start),
    .slot_lambda        (slot_lambda),
    .region_x_word      (region_x_word),
    .region_y_quad      (region_y_quad),
    .entry_valid        (entry_valid),
    .entry_data         (entry_data),
    .entry_done         (entry_done),
    .read_valid         (distortion_read_valid),
    .read_bank          (distortion_read_bank),
    .read_address       (distortion_read_address),
    .read_grant         (distortion_read_grant),
    .read_data          (distortion_read_data),
    .allocate_valid     (allocate_valid),
    .allocate_slot      (allocate_slot),
    .allocate_supported (allocate_supported),
    .cost_valid         (cost_valid),
    .cost_ready         (cost_ready),
    .cost_data          (cost_data),
    .cost_closed_set    (cost_closed_set),
    .record_accepted    (record_accepted),
    .cu_accepted        (cu_accepted)
  );

  // control and status
  rte_axi_regs u_axi_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_active    (reset_active),
    .axi_clk         (axi_clk),
    .axi_phase_q     (axi_phase_q),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .error_set       ({tag_error, dq_error, residual_error, allocate_valid && !allocate_supported}),
    .rejected        (allocate_valid && !allocate_supported),
    .record_accepted (record_accepted),
    .cu_accepted     (cu_accepted),
    .slot_busy       (slot_busy),
    .forward_busy    (forward_busy),
    .inverse_busy    (inverse_busy),
    .control_enable  (control_enable)
  );

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
