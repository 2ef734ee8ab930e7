module bullhead_rte_tb;

  import rte_tb_pkg::*;

  localparam int POOL = 64;
  localparam int MAX_CUS = 4096;
  localparam int HISTORY = 256;
  localparam longint ERROR_SETTLE = 64;
  localparam longint IDLE_EDGES = 256;
  localparam int PARK_EDGES = 64;
  localparam longint WATCHDOG_EDGES = 20000;
  localparam int FAIL_LIMIT = 8;
  localparam int CORE_RESET_EDGES = 20;
  localparam int AXI_RESET_CYCLES = 6;
  localparam int BANK_FIRST_OFFSET = 4;
  localparam int BANK_OFFSETS = 10;

  // the forward lane may take a region that became ready later than an older CU's only
  // within this margin, which covers residual writes that wait behind bank reads
  localparam longint ORDER_MARGIN = 64;

  // run settings
  real         period_ns = 1.0;
  string       test_name;
  int unsigned seed;
  int unsigned state;
  longint      edge_limit;
  bit          started = 1'b0;
  bit          verbose;

  // clocks
  logic        clk;
  logic        axi_clock;
  logic        axi_phase;
  longint      edge_count = 0;

  // ports
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [1:0]   res_tag;
  logic [1:0]   res_region;
  logic         res_last;
  logic         coef_valid;
  logic         coef_ready;
  logic [255:0] coef_data;
  logic [1:0]   coef_tag;
  logic [1:0]   coef_region;
  logic         coef_last;
  logic         dq_valid;
  logic         dq_ready;
  logic [255:0] dq_data;
  logic [15:0]  dq_rate;
  logic [1:0]   dq_tag;
  logic [1:0]   dq_region;
  logic         dq_last;
  logic         dq_wrong;
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;
  logic [1:0]   rec_tag;
  logic [1:0]   rec_region;
  logic         rec_last;
  logic         cost_valid;
  logic         cost_ready;
  logic [63:0]  cost_data;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  bullhead_rte dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .res_region    (res_region),
    .res_last      (res_last),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .coef_tag      (coef_tag),
    .coef_region   (coef_region),
    .coef_last     (coef_last),
    .dq_valid      (dq_valid),
    .dq_ready      (dq_ready),
    .dq_data       (dq_data),
    .dq_rate       (dq_rate),
    .dq_tag        (dq_tag),
    .dq_region     (dq_region),
    .dq_last       (dq_last),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_tag       (rec_tag),
    .rec_region    (rec_region),
    .rec_last      (rec_last),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  quantizer_settings_t quantizer_settings;
  int                  inject_requests;
  int                  inject_kind;
  int                  inject_done;

  rte_tb_quantizer u_quantizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_number     (edge_count),
    .settings        (quantizer_settings),
    .inject_requests (inject_requests),
    .inject_kind     (inject_kind),
    .inject_done     (inject_done),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_tag        (coef_tag),
    .coef_region     (coef_region),
    .coef_last       (coef_last),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_data         (dq_data),
    .dq_rate         (dq_rate),
    .dq_tag          (dq_tag),
    .dq_region       (dq_region),
    .dq_last         (dq_last),
    .dq_wrong        (dq_wrong)
  );

  // axi_phase is high in each clk cycle that begins at a rising edge of the 500 MHz clock
  // (this process can start before the initial block, so it reads only initialized variables)
  always begin
    wait (started);
    #(period_ns * 0.5ns);
    edge_count = edge_count + 1;
    clk = 1'b1;
    axi_clock = edge_count % 2 == 0;
    axi_phase <= edge_count % 2 == 0;
    #(period_ns * 0.5ns);
    clk = 1'b0;
  end

  // cu table
  int                     cu_tag [MAX_CUS];
  int                     cu_regions [MAX_CUS];
  int                     cu_entry [MAX_CUS][4];
  int                     cu_region_start [MAX_CUS][5];
  int                     cu_pattern [MAX_CUS];
  int unsigned            cu_seed [MAX_CUS];
  bit                     cu_isp [MAX_CUS];
  longint                 cu_accept_edge [MAX_CUS];
  int                     cu_residual_total [MAX_CUS];
  int                     cu_residual_count [MAX_CUS];
  bit                     cu_residual_done [MAX_CUS];
  bit                     cu_cost_done [MAX_CUS];
  int                     cu_coef_next [MAX_CUS];
  int                     cu_reconstructed [MAX_CUS];
  bit                     cu_hold_residual [MAX_CUS];
  longint                 cu_wait_until [MAX_CUS];
  int                     cu_total;

  // random draws assign state directly, because some simulator builds drop a variable
  // that is written only through an inout argument
  function automatic int unsigned draw();
    state = xorshift(state);
    return state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit draw_percent(input int percent);
    return draw_range(0, 99) < percent;
  endfunction

  // failures and activity
  int fail_count;
  int stream_beats [6];
  int held_back [6];
  int cost_records;
  int error_records;
  int residual_switches;
  int previous_residual_cu;

  function automatic void finish_run();
    $display("%0d cus (%0d unsupported), %0d cost records, %0d coefficient, %0d dequantized and %0d reconstructed beats",
             cu_total, error_records, cost_records, stream_beats[2], stream_beats[3], stream_beats[4]);
    $display("cycles held back: res %0d, coef %0d, dq %0d, rec %0d, cost %0d; residual switched between unfinished cus %0d times",
             held_back[1], held_back[2], held_back[3], held_back[4], held_back[5], residual_switches);
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d failures in test %s", fail_count, test_name);
      $fatal(1);
    end
  endfunction

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL %s (edge %0d, %0.1f ns)", message, edge_count, $realtime / 1ns);
    if (fail_count >= FAIL_LIMIT) begin
      finish_run();
    end
  endfunction

  // tag slots as prediction sees them
  bit slot_busy [4];
  int slot_cu [4];

  // regions in flight
  bit                     pool_live [POOL];
  int                     pool_cu [POOL];
  int                     pool_index [POOL];
  bit                     pool_standard [POOL];
  rte_model_pkg::region_t pool_region [POOL];
  int unsigned            pool_lambda [POOL];
  int                     pool_residual_beats [POOL];
  longint                 pool_ready_edge [POOL];
  int unsigned            pool_rate [POOL];
  longint unsigned        pool_cost [POOL];
  bit                     pool_last [POOL];
  bit                     pool_rec_done [POOL];
  bit                     pool_cost_done [POOL];
  longint                 pool_dq_edge [POOL];
  bit                     pool_uncontended [POOL];
  int                     pool_residual [POOL][32][32];
  int                     pool_coefficients [POOL][32][32];
  int                     pool_dequantized [POOL][32][32];
  int                     pool_reconstructed [POOL][32][32];

  // stream order
  int dq_order [$];
  int rec_order [$];
  int cost_order [$];
  int error_order [$];
  int coef_entry;
  int coef_beat;
  int dq_entry;
  int dq_beat;
  int rec_beat;

  // register model
  int unsigned cu_count;
  int unsigned region_count;
  int unsigned rejected_count;
  longint      error_cause_edge [4];
  longint      error_clear_edge [4];
  bit          control_enable;
  longint      enable_off_edge;
  bit          hist_reset [HISTORY];
  bit          hist_settled [HISTORY];
  bit          hist_idle [HISTORY];
  logic [3:0]  hist_slots [HISTORY];
  int unsigned hist_cu_count [HISTORY];
  int unsigned hist_region_count [HISTORY];
  int unsigned hist_rejected [HISTORY];
  longint      idle_since;
  bit          seen_forward_busy;
  bit          seen_inverse_busy;

  // prediction
  cu_spec_t    pending [$];
  bit          desc_offering;
  cu_spec_t    desc_spec;
  int          desc_gap_percent;
  bit          desc_hold_in_reset;
  bit          desc_paused;
  bit          res_offering;
  int          res_cu;
  bit          res_interleave;
  bit          res_isp_wait;
  int          res_gap_percent;
  int          res_tail_delay;
  bit          res_hold_in_reset;
  bit          res_free_tag;
  int          inject_free_tag;
  bit          res_stray;
  int          hold_last_tag;

  // output readiness
  ready_settings_t rec_settings;
  ready_settings_t cost_settings;
  int              output_stall [2];

  // core reset
  int     core_reset_request;
  int     core_reset_left;
  int     reset_edges;
  logic   previous_rst_n;
  bit     desc_release_with_reset;
  bit     reset_acted;
  longint last_reset_edge;

  // previous edge, for the stability rules
  bit           previous_valid [6];
  bit           previous_taken [6];
  logic [255:0] previous_data [6];

  // measurement
  longint forward_done [$];
  longint inverse_done [$];
  real    forward_done_ns [$];
  real    inverse_done_ns [$];
  int     latency_max;
  int     latency_count;
  int     uncontended_max;
  int     uncontended_count;
  int     contended_max;
  int     contended_count;
  int     dq_completed;
  longint last_progress_edge;

  function automatic int first_free_entry();
    for (int entry = 0; entry < POOL; entry++) begin
      if (!pool_live[entry]) begin
        return entry;
      end
    end
    return -1;
  endfunction

  function automatic bit engine_empty();
    for (int tag = 0; tag < 4; tag++) begin
      if (slot_busy[tag]) begin
        return 1'b0;
      end
    end
    return dq_order.size() == 0 && rec_order.size() == 0 && cost_order.size() == 0 && error_order.size() == 0
           && coef_entry < 0 && dq_entry < 0;
  endfunction

  function automatic bit all_done();
    return engine_empty() && pending.size() == 0 && !desc_offering && !res_offering && !res_stray;
  endfunction

  function automatic void note_error(input int bit_index);
    error_cause_edge[bit_index] = edge_count;
  endfunction

  function automatic void clear_errors();
    for (int index = 0; index < 4; index++) begin
      error_cause_edge[index] = -1;
      error_clear_edge[index] = -1;
    end
  endfunction

  // 0 clear, 1 set, 2 either
  function automatic int error_expectation(input int bit_index, input longint accept_edge);
    longint cause;
    longint cleared;

    cause = error_cause_edge[bit_index];
    cleared = error_clear_edge[bit_index];
    if (cause < 0) begin
      return 0;
    end
    if (cause + ERROR_SETTLE >= accept_edge) begin
      return 2;
    end
    if (cleared > cause + ERROR_SETTLE) begin
      return 0;
    end
    if (cleared >= cause) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic void trace(input string message);
    if (verbose) begin
      $display("%0d: %s", edge_count, message);
    end
  endfunction

  // cu intake
  function automatic void accept_descriptor(input logic [63:0] descriptor, input cu_spec_t spec);
    int cu;
    int tag;
    int count;
    int beats;
    int entry;
    rte_model_pkg::regions_t regions;

    tag = int'(descriptor[1:0]);
    if (slot_busy[tag]) begin
      if (!spec.busy_tag) begin
        fail($sformatf("stimulus: descriptor offered with busy tag %0d", tag));
      end
      note_error(ERROR_TAG);
      return;
    end
    if (spec.busy_tag) begin
      fail($sformatf("stimulus: busy-tag descriptor met a free tag %0d", tag));
    end

    cu = cu_total % MAX_CUS;
    cu_total++;
    count = rte_model_pkg::tile(descriptor, regions);
    cu_tag[cu] = tag;
    cu_regions[cu] = count;
    cu_pattern[cu] = int'(spec.pattern);
    cu_seed[cu] = spec.seed;
    cu_isp[cu] = descriptor[11:9] == 3'(ISP_HORIZONTAL) || descriptor[11:9] == 3'(ISP_VERTICAL);
    cu_accept_edge[cu] = edge_count;
    cu_residual_count[cu] = 0;
    cu_residual_done[cu] = 1'b0;
    cu_cost_done[cu] = 1'b0;
    cu_coef_next[cu] = 0;
    cu_reconstructed[cu] = 0;
    cu_hold_residual[cu] = 1'b0;
    cu_wait_until[cu] = 0;

    beats = 0;
    for (int index = 0; index < count; index++) begin
      entry = first_free_entry();
      if (entry < 0) begin
        fail("bench region pool exhausted");
        return;
      end
      cu_entry[cu][index] = entry;
      cu_region_start[cu][index] = beats;
      beats += regions[index].width * regions[index].height / 4;
      pool_live[entry] = 1'b1;
      pool_cu[entry] = cu;
      pool_index[entry] = index;
      pool_standard[entry] = descriptor[2];
      pool_region[entry] = regions[index];
      pool_lambda[entry] = int'(descriptor[41:18]);
      pool_residual_beats[entry] = 0;
      pool_ready_edge[entry] = -1;
      pool_last[entry] = index == count - 1;
      pool_rec_done[entry] = 1'b0;
      pool_cost_done[entry] = 1'b0;
      pool_dq_edge[entry] = -1;
      pool_uncontended[entry] = 1'b0;
    end
    cu_region_start[cu][count] = beats;

    if (count == 0) begin
      if (spec.closing_only) begin
        beats = 1;
      end else if (descriptor[5:3] >= 3'd2 && descriptor[8:6] >= 3'd2 && descriptor[5:3] <= 3'd5 && descriptor[8:6] <= 3'd5) begin
        beats = (1 << (int'(descriptor[5:3]) + int'(descriptor[8:6]))) / 4;
      end else begin
        beats = 8;
      end
      rejected_count++;
      note_error(ERROR_UNSUPPORTED);
      error_order.push_back(cu);
    end
    cu_residual_total[cu] = beats;

    slot_busy[tag] = 1'b1;
    slot_cu[tag] = cu;
    trace($sformatf("descriptor %h taken, tag %0d, %0d regions", descriptor, tag, count));
  endfunction

  // beat b of a cu, as prediction sends it
  function automatic void residual_beat(input int cu, input int beat, output logic [63:0] data, output logic [1:0] region, output logic last);
    int index;
    int local_beat;
    int row;
    int column;
    int entry;
    rte_model_pkg::region_t shape;

    last = beat == cu_residual_total[cu] - 1;
    if (cu_regions[cu] == 0) begin
      region = (cu_residual_total[cu] >= 4) ? 2'(beat * 4 / cu_residual_total[cu]) : 2'd0;
      data = {mix(cu_seed[cu], beat, 1), mix(cu_seed[cu], beat, 2)};
      return;
    end

    index = 0;
    while (index < cu_regions[cu] - 1 && beat >= cu_region_start[cu][index + 1]) begin
      index++;
    end
    entry = cu_entry[cu][index];
    shape = pool_region[entry];
    local_beat = beat - cu_region_start[cu][index];
    row = local_beat / (shape.width / 4);
    column = (local_beat % (shape.width / 4)) * 4;
    region = 2'(index);
    for (int position = 0; position < 4; position++) begin
      data[16*position +: 16] = sample_bits(sample_value(cu_pattern[cu], cu_seed[cu], shape.x + column + position, shape.y + row));
    end
  endfunction

  function automatic void region_ready(input int entry);
    rte_model_pkg::block_t residual;
    rte_model_pkg::block_t coefficients;

    residual = pool_residual[entry];
    rte_model_pkg::forward(pool_standard[entry], pool_region[entry], residual, coefficients);
    pool_coefficients[entry] = coefficients;
    pool_ready_edge[entry] = edge_count;
  endfunction

  function automatic void region_dequantized(input int entry);
    rte_model_pkg::block_t coefficients;
    rte_model_pkg::block_t reconstructed;
    longint unsigned distortion;
    longint difference;

    coefficients = pool_dequantized[entry];
    rte_model_pkg::inverse(pool_standard[entry], pool_region[entry], coefficients, reconstructed);
    pool_reconstructed[entry] = reconstructed;
    distortion = 0;
    for (int y = 0; y < pool_region[entry].height; y++) begin
      for (int x = 0; x < pool_region[entry].width; x++) begin
        difference = longint'(pool_residual[entry][y][x]) - longint'(reconstructed[y][x]);
        distortion += longint'(difference * difference);
      end
    end
    pool_cost[entry] = rte_model_pkg::cost(distortion, pool_lambda[entry], pool_rate[entry]);
    pool_dq_edge[entry] = edge_count;
  endfunction

  function automatic void release_entry(input int entry);
    if (pool_rec_done[entry] && pool_cost_done[entry]) begin
      pool_live[entry] = 1'b0;
    end
  endfunction

  function automatic void flush_core();
    for (int tag = 0; tag < 4; tag++) begin
      slot_busy[tag] = 1'b0;
    end
    for (int entry = 0; entry < POOL; entry++) begin
      pool_live[entry] = 1'b0;
    end
    dq_order.delete();
    rec_order.delete();
    cost_order.delete();
    error_order.delete();
    coef_entry = -1;
    coef_beat = 0;
    dq_entry = -1;
    dq_beat = 0;
    rec_beat = 0;
    cu_count = 0;
    region_count = 0;
    rejected_count = 0;
    clear_errors();
    for (int stream = 0; stream < 6; stream++) begin
      previous_valid[stream] = 1'b0;
      previous_taken[stream] = 1'b0;
    end
  endfunction

  // a beat offered stays offered and unchanged until it is taken
  function automatic void stream_rule(input int stream, input string name, input logic valid, input logic ready, input logic [255:0] data);
    if (previous_valid[stream] && !previous_taken[stream]) begin
      if (valid !== 1'b1) begin
        fail($sformatf("%s_valid fell before its beat was taken", name));
      end else if (data !== previous_data[stream]) begin
        fail($sformatf("%s beat changed before it was taken", name));
      end
    end
    if ($isunknown(valid) || $isunknown(ready)) begin
      fail($sformatf("%s_valid or %s_ready unknown", name, name));
    end
    if (valid === 1'b1 && ready === 1'b1) begin
      stream_beats[stream]++;
    end
    if (valid === 1'b1 && ready !== 1'b1) begin
      held_back[stream]++;
    end
    previous_valid[stream] = valid === 1'b1;
    previous_taken[stream] = valid === 1'b1 && ready === 1'b1;
    previous_data[stream] = data;
  endfunction

  // descriptor port
  function automatic void watch_descriptor();

    // prediction offers a descriptor only with a free tag
    if (desc_valid && slot_busy[desc_data[1:0]] && !desc_spec.busy_tag) begin
      fail($sformatf("stimulus: descriptor offered with busy tag %0d", desc_data[1:0]));
    end

    if (!(desc_valid && desc_ready)) begin
      return;
    end
    last_progress_edge = edge_count;
    if (!desc_offering) begin
      fail("stimulus: descriptor taken that was not offered");
      return;
    end
    accept_descriptor(desc_data, desc_spec);
    desc_offering = 1'b0;
  endfunction

  // residual port
  function automatic void watch_residual();
    int tag;
    int cu;
    int beat;
    int index;
    int entry;
    int local_beat;
    int row;
    int column;
    logic [63:0] data;
    logic [1:0] region;
    logic last;

    // prediction offers residual only for a cu whose descriptor was taken
    if (res_valid && !slot_busy[res_tag] && !res_free_tag) begin
      fail($sformatf("stimulus: residual offered for free tag %0d", res_tag));
    end

    if (!(res_valid && res_ready)) begin
      return;
    end
    last_progress_edge = edge_count;
    res_offering = 1'b0;
    tag = int'(res_tag);
    if (res_free_tag) begin
      res_free_tag = 1'b0;
      if (slot_busy[tag]) begin
        fail("stimulus: stray residual beat met a busy tag");
      end
      note_error(ERROR_RESIDUAL);
      return;
    end
    cu = slot_cu[tag];
    if (cu != res_cu) begin
      fail("stimulus: residual beat of another cu");
      return;
    end

    beat = cu_residual_count[cu];
    if (cu != previous_residual_cu && previous_residual_cu >= 0 && cu_residual_count[previous_residual_cu] > 0
        && !cu_residual_done[previous_residual_cu]) begin
      residual_switches++;
    end
    previous_residual_cu = cu;
    residual_beat(cu, beat, data, region, last);
    if (res_data !== data || res_region !== region || res_last !== last) begin
      fail($sformatf("stimulus: residual beat %0d of tag %0d out of order", beat, tag));
    end
    cu_residual_count[cu]++;

    // the last beat of a region is sometimes held back, so that regions complete while the banks are busy
    for (int next = 1; next <= cu_regions[cu]; next++) begin
      if (cu_region_start[cu][next] - 1 == beat + 1 && res_tail_delay > 0 && draw_percent(50)) begin
        cu_wait_until[cu] = edge_count + longint'(draw_range(1, res_tail_delay));
      end
    end
    if (res_last) begin
      cu_residual_done[cu] = 1'b1;
      trace($sformatf("res_last of tag %0d taken", tag));
    end
    if (cu_regions[cu] == 0) begin
      return;
    end

    index = int'(region);
    entry = cu_entry[cu][index];
    local_beat = beat - cu_region_start[cu][index];
    row = local_beat / (pool_region[entry].width / 4);
    column = (local_beat % (pool_region[entry].width / 4)) * 4;
    for (int position = 0; position < 4; position++) begin
      pool_residual[entry][row][column + position] = sample_of(res_data[16*position +: 16]);
    end
    pool_residual_beats[entry]++;
    if (pool_residual_beats[entry] == pool_region[entry].width * pool_region[entry].height / 4) begin
      region_ready(entry);
    end
  endfunction

  // coefficient port
  function automatic void watch_coefficients();
    int tag;
    int cu;
    int entry;
    int beats;
    int height;
    int flat;
    int expected;
    int other;
    int other_entry;

    if (!(coef_valid && coef_ready)) begin
      return;
    end
    last_progress_edge = edge_count;
    tag = int'(coef_tag);

    // first beat of a region
    if (coef_entry < 0) begin
      if (!slot_busy[tag] || cu_regions[slot_cu[tag]] == 0) begin
        fail($sformatf("coefficients for tag %0d, which holds no supported cu", tag));
        return;
      end
      cu = slot_cu[tag];
      if (int'(coef_region) != cu_coef_next[cu]) begin
        fail($sformatf("coefficients of tag %0d region %0d, expected region %0d next", tag, coef_region, cu_coef_next[cu]));
        return;
      end
      entry = cu_entry[cu][cu_coef_next[cu]];
      if (pool_ready_edge[entry] < 0) begin
        fail($sformatf("coefficients of tag %0d region %0d before its residual was complete", tag, coef_region));
        return;
      end

      // the oldest cu with a ready region goes first
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_busy[slot] && slot != tag) begin
          other = slot_cu[slot];
          if (cu_regions[other] > 0 && cu_accept_edge[other] < cu_accept_edge[cu] && cu_coef_next[other] < cu_regions[other]) begin
            other_entry = cu_entry[other][cu_coef_next[other]];
            if (pool_ready_edge[other_entry] >= 0 && pool_ready_edge[other_entry] + ORDER_MARGIN < pool_ready_edge[entry]) begin
              fail($sformatf("forward order: tag %0d region %0d went ahead of older tag %0d region %0d", tag, coef_region, slot, cu_coef_next[other]));
            end
          end
        end
      end

      coef_entry = entry;
      coef_beat = 0;
      trace($sformatf("coefficients of tag %0d region %0d start", tag, coef_region));
      dq_order.push_back(entry);
    end

    entry = coef_entry;
    cu = pool_cu[entry];
    height = pool_region[entry].height;
    beats = pool_region[entry].width * height / 16;
    if (int'(coef_tag) != cu_tag[cu] || int'(coef_region) != pool_index[entry]) begin
      fail($sformatf("coefficient beat %0d names tag %0d region %0d inside tag %0d region %0d", coef_beat, coef_tag, coef_region, cu_tag[cu], pool_index[entry]));
    end
    if (coef_last !== (coef_beat == beats - 1)) begin
      fail($sformatf("coef_last %0d on beat %0d of %0d (tag %0d region %0d)", coef_last, coef_beat, beats, cu_tag[cu], pool_index[entry]));
    end
    for (int position = 0; position < 16; position++) begin
      flat = 16 * coef_beat + position;
      expected = pool_coefficients[entry][flat % height][flat / height];
      if (sample_of(coef_data[16*position +: 16]) != expected) begin
        fail($sformatf("coefficient C[%0d][%0d] of tag %0d region %0d is %0d, expected %0d", flat % height, flat / height, cu_tag[cu], pool_index[entry], sample_of(coef_data[16*position +: 16]), expected));
        break;
      end
    end
    coef_beat++;
    if (coef_beat == beats || coef_last) begin
      coef_entry = -1;
      cu_coef_next[cu]++;
      if (pool_region[entry].width == 8 && pool_region[entry].height == 8) begin
        forward_done.push_back(edge_count);
        forward_done_ns.push_back($realtime / 1ns);
      end
    end
  endfunction

  // dequantized port
  function automatic void watch_dequantized();
    int entry;
    int height;
    int beats;
    int flat;

    if (!(dq_valid && dq_ready)) begin
      return;
    end
    last_progress_edge = edge_count;
    if (dq_entry < 0) begin
      if (dq_order.size() == 0) begin
        fail("dequantized beat taken with no region sent to the quantizer");
        return;
      end
      dq_entry = dq_order.pop_front();
      dq_beat = 0;
    end
    entry = dq_entry;
    height = pool_region[entry].height;
    beats = pool_region[entry].width * height / 16;
    if (dq_wrong) begin
      note_error(ERROR_DQ);
    end else if (int'(dq_tag) != cu_tag[pool_cu[entry]] || int'(dq_region) != pool_index[entry] || dq_last !== (dq_beat == beats - 1)) begin
      fail("quantizer model returned a beat out of order");
    end
    for (int position = 0; position < 16; position++) begin
      flat = 16 * dq_beat + position;
      pool_dequantized[entry][flat % height][flat / height] = sample_of(dq_data[16*position +: 16]);
    end
    dq_beat++;
    if (dq_beat == beats) begin
      pool_rate[entry] = int'(dq_rate);
      region_dequantized(entry);
      rec_order.push_back(entry);
      cost_order.push_back(entry);
      dq_completed = entry;
      trace($sformatf("dequantized tag %0d region %0d complete", cu_tag[pool_cu[entry]], pool_index[entry]));
      dq_entry = -1;
    end
  endfunction

  // reconstructed residual port
  function automatic void watch_reconstruction();
    int entry;
    int cu;
    int width;
    int beats;
    int row;
    int column;
    int expected;
    int latency;

    if (!(rec_valid && rec_ready)) begin
      return;
    end
    last_progress_edge = edge_count;
    if (rec_order.size() == 0) begin
      fail("reconstructed beat with no region dequantized");
      return;
    end
    entry = rec_order[0];
    cu = pool_cu[entry];
    width = pool_region[entry].width;
    beats = width * pool_region[entry].height / 4;
    if (int'(rec_tag) != cu_tag[cu] || int'(rec_region) != pool_index[entry]) begin
      fail($sformatf("reconstructed beat %0d names tag %0d region %0d, expected tag %0d region %0d", rec_beat, rec_tag, rec_region, cu_tag[cu], pool_index[entry]));
    end
    if (rec_last !== (rec_beat == beats - 1)) begin
      fail($sformatf("rec_last %0d on beat %0d of %0d (tag %0d region %0d)", rec_last, rec_beat, beats, cu_tag[cu], pool_index[entry]));
    end
    row = rec_beat / (width / 4);
    column = (rec_beat % (width / 4)) * 4;
    for (int position = 0; position < 4; position++) begin
      expected = pool_reconstructed[entry][row][column + position];
      if (sample_of(rec_data[16*position +: 16]) != expected) begin
        fail($sformatf("reconstructed sample [%0d][%0d] of tag %0d region %0d is %0d, expected %0d", row, column + position, cu_tag[cu], pool_index[entry], sample_of(rec_data[16*position +: 16]), expected));
        break;
      end
    end
    rec_beat++;
    if (rec_beat == beats) begin
      void'(rec_order.pop_front());
      rec_beat = 0;
      pool_rec_done[entry] = 1'b1;
      if (cu_tag[cu] >= 0 && slot_busy[cu_tag[cu]] && slot_cu[cu_tag[cu]] == cu) begin
        cu_reconstructed[cu]++;
      end
      if (width == 8 && pool_region[entry].height == 8) begin
        inverse_done.push_back(edge_count);
        inverse_done_ns.push_back($realtime / 1ns);
      end
      if (width == 4 && pool_region[entry].height == 4) begin
        latency = int'(edge_count - pool_dq_edge[entry]);
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (pool_uncontended[entry]) begin
          uncontended_count++;
          uncontended_max = latency > uncontended_max ? latency : uncontended_max;
        end else begin
          contended_count++;
          contended_max = latency > contended_max ? latency : contended_max;
        end
      end
      release_entry(entry);
    end
  endfunction

  // cost port
  function automatic void watch_cost();
    int cu;
    int entry;
    logic [63:0] expected;

    if (!(cost_valid && cost_ready)) begin
      return;
    end
    last_progress_edge = edge_count;
    region_count++;
    cost_records++;
    trace($sformatf("cost record %h taken", cost_data));

    // error record
    if (cost_data[53]) begin
      if (error_order.size() == 0) begin
        fail($sformatf("error record %h with no unsupported descriptor outstanding", cost_data));
        return;
      end
      cu = error_order.pop_front();
      error_records++;
      expected = '0;
      expected[49:48] = 2'(cu_tag[cu]);
      expected[52] = 1'b1;
      expected[53] = 1'b1;
      if (cost_data !== expected) begin
        fail($sformatf("error record %h, expected %h", cost_data, expected));
      end
      cu_cost_done[cu] = 1'b1;
      cu_count++;
      return;
    end

    // region record
    if (cost_order.size() == 0) begin
      fail($sformatf("cost record %h with no region dequantized", cost_data));
      return;
    end
    entry = cost_order.pop_front();
    cu = pool_cu[entry];
    expected = '0;
    expected[47:0] = pool_cost[entry][47:0];
    expected[49:48] = 2'(cu_tag[cu]);
    expected[51:50] = 2'(pool_index[entry]);
    expected[52] = pool_last[entry];
    if (cost_data !== expected) begin
      fail($sformatf("cost record %h, expected %h (tag %0d region %0d)", cost_data, expected, cu_tag[cu], pool_index[entry]));
    end
    pool_cost_done[entry] = 1'b1;
    if (pool_last[entry]) begin
      cu_cost_done[cu] = 1'b1;
      cu_count++;
    end
    release_entry(entry);
  endfunction

  // A region whose last dequantized beat is taken while every earlier region has
  // left both outputs finds the inverse lane and the reconstruction entries free.
  function automatic void note_contention();
    if (dq_completed >= 0) begin
      pool_uncontended[dq_completed] = rec_order.size() == 1 && cost_order.size() == 1;
    end
  endfunction

  function automatic void release_slots();
    int cu;

    for (int tag = 0; tag < 4; tag++) begin
      if (slot_busy[tag]) begin
        cu = slot_cu[tag];
        if (cu_residual_done[cu] && cu_cost_done[cu]) begin
          slot_busy[tag] = 1'b0;
          trace($sformatf("tag %0d free", tag));
        end
      end
    end
  endfunction

  function automatic void record_history();
    int index;
    logic [3:0] slots;

    index = int'(edge_count % longint'(HISTORY));
    for (int tag = 0; tag < 4; tag++) begin
      slots[tag] = slot_busy[tag];
    end
    if (!engine_empty() || !rst_n) begin
      idle_since = edge_count;
    end
    hist_reset[index] = !rst_n;
    hist_settled[index] = edge_count - last_reset_edge > 4;
    hist_idle[index] = edge_count - idle_since > IDLE_EDGES;
    hist_slots[index] = slots;
    hist_cu_count[index] = cu_count;
    hist_region_count[index] = region_count;
    hist_rejected[index] = rejected_count;
  endfunction

  // readiness of the outputs that the bench takes
  function automatic logic next_ready(input ready_settings_t settings, input int output_index);
    if (output_stall[output_index] > 0) begin
      output_stall[output_index]--;
      return 1'b0;
    end
    if (settings.stall_per_mille != 0 && draw_range(0, 999) < int'(settings.stall_per_mille)) begin
      output_stall[output_index] = draw_range(1, int'(settings.stall_length));
      return 1'b0;
    end
    return draw_percent(int'(settings.ready_percent));
  endfunction

  function automatic bit stray_reserved(input int tag);
    return (res_stray || res_free_tag) && inject_free_tag == tag;
  endfunction

  function automatic int lowest_free_tag();
    for (int tag = 0; tag < 4; tag++) begin
      if (!slot_busy[tag] && !stray_reserved(tag)) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void drive_descriptor();
    cu_spec_t spec;
    int tag;

    if (desc_offering || pending.size() == 0 || desc_paused) begin
      if (!desc_offering) begin
        desc_valid <= 1'b0;
      end
      return;
    end
    if (draw_percent(desc_gap_percent)) begin
      desc_valid <= 1'b0;
      return;
    end
    spec = pending[0];
    if (spec.fixed_tag) begin
      tag = int'(spec.descriptor[1:0]);
      if (spec.busy_tag ? !slot_busy[tag] : (slot_busy[tag] || stray_reserved(tag))) begin
        desc_valid <= 1'b0;
        return;
      end
    end else begin
      tag = lowest_free_tag();
      if (tag < 0) begin
        desc_valid <= 1'b0;
        return;
      end
    end
    void'(pending.pop_front());
    spec.descriptor[1:0] = 2'(tag);
    desc_spec = spec;
    desc_offering = 1'b1;
    desc_valid <= 1'b1;
    desc_data <= spec.descriptor;
  endfunction

  function automatic bit residual_eligible(input int cu);
    int beat;
    int index;

    if (cu_residual_count[cu] >= cu_residual_total[cu] || cu_hold_residual[cu] || edge_count < cu_wait_until[cu]) begin
      return 1'b0;
    end
    if (cu_tag[cu] == hold_last_tag && cu_residual_count[cu] == cu_residual_total[cu] - 1) begin
      return 1'b0;
    end
    if (!res_isp_wait || !cu_isp[cu] || cu_regions[cu] == 0) begin
      return 1'b1;
    end
    beat = cu_residual_count[cu];
    index = 0;
    while (index < cu_regions[cu] - 1 && beat >= cu_region_start[cu][index + 1]) begin
      index++;
    end
    return cu_reconstructed[cu] >= index;
  endfunction

  function automatic void drive_residual();
    int candidates [$];
    int cu;
    int oldest;
    logic [63:0] data;
    logic [1:0] region;
    logic last;

    if (res_offering) begin
      return;
    end
    res_valid <= 1'b0;
    if (draw_percent(res_gap_percent)) begin
      return;
    end

    // a stray beat for a tag that holds no cu
    if (res_stray && !slot_busy[inject_free_tag] && !(desc_offering && desc_spec.descriptor[1:0] == 2'(inject_free_tag))) begin
      res_stray = 1'b0;
      res_free_tag = 1'b1;
      res_offering = 1'b1;
      res_cu = -1;
      res_valid <= 1'b1;
      res_data <= {mix(seed, int'(edge_count), 3), mix(seed, int'(edge_count), 4)};
      res_tag <= 2'(inject_free_tag);
      res_region <= 2'd0;
      res_last <= 1'b1;
      return;
    end

    for (int tag = 0; tag < 4; tag++) begin
      if (slot_busy[tag] && residual_eligible(slot_cu[tag])) begin
        candidates.push_back(slot_cu[tag]);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    if (res_interleave) begin
      cu = candidates[draw_range(0, candidates.size() - 1)];
    end else begin
      oldest = 0;
      for (int index = 1; index < candidates.size(); index++) begin
        if (cu_accept_edge[candidates[index]] < cu_accept_edge[candidates[oldest]]) begin
          oldest = index;
        end
      end
      cu = candidates[oldest];
    end

    residual_beat(cu, cu_residual_count[cu], data, region, last);
    res_offering = 1'b1;
    res_cu = cu;
    res_valid <= 1'b1;
    res_data <= data;
    res_tag <= 2'(cu_tag[cu]);
    res_region <= region;
    res_last <= last;
  endfunction

  // one core clock edge: check the ports, then drive them for the next cycle
  task automatic core_edge();
    bit releasing;

    if (edge_count > edge_limit) begin
      fail($sformatf("run limit of %0d edges reached", edge_limit));
      finish_run();
    end

    // core reset requests
    releasing = 1'b0;
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      rst_n <= 1'b0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
        releasing = 1'b1;
      end
    end

    if (rst_n !== previous_rst_n) begin
      last_reset_edge = edge_count;
    end
    previous_rst_n = rst_n;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        flush_core();
        if (!desc_hold_in_reset) begin
          desc_offering = 1'b0;
        end
        res_stray = 1'b0;
        res_free_tag = 1'b0;
        if (res_hold_in_reset) begin

          // the beat on offer, or a new one, waits through the reset and meets a free tag
          if (!res_offering) begin
            res_valid <= 1'b1;
            res_data <= {mix(seed, int'(edge_count), 5), mix(seed, int'(edge_count), 6)};
            res_tag <= 2'd0;
            res_region <= 2'd0;
            res_last <= 1'b1;
            inject_free_tag = 0;
          end else begin
            inject_free_tag = int'(res_tag);
          end
          res_offering = 1'b1;
          res_free_tag = 1'b1;
        end else begin
          res_offering = 1'b0;
        end
      end
      if (reset_edges >= 3) begin
        if (desc_ready !== 1'b0 || res_ready !== 1'b0 || dq_ready !== 1'b0) begin
          fail("a ready output is not low during the core reset");
        end
        if (coef_valid !== 1'b0 || rec_valid !== 1'b0 || cost_valid !== 1'b0) begin
          fail("a valid output is not low during the core reset");
        end
        reset_acted = 1'b1;
      end
      record_history();
      if (!desc_offering) begin
        desc_valid <= 1'b0;
      end
      if (!res_offering) begin
        res_valid <= 1'b0;
      end
      if (releasing) begin
        if (desc_release_with_reset) begin
          desc_release_with_reset = 1'b0;
          desc_paused = 1'b0;
        end
        drive_descriptor();
        drive_residual();
      end
      rec_ready <= next_ready(rec_settings, 0);
      cost_ready <= next_ready(cost_settings, 1);
      return;
    end
    reset_edges = 0;
    if (!reset_acted) begin
      return;
    end

    // port rules
    stream_rule(0, "desc", desc_valid, desc_ready, 256'(desc_data));
    stream_rule(1, "res", res_valid, res_ready, 256'({res_tag, res_region, res_last, res_data}));
    stream_rule(2, "coef", coef_valid, coef_ready, coef_data ^ 256'({coef_tag, coef_region, coef_last}));
    stream_rule(3, "dq", dq_valid, dq_ready, dq_data ^ 256'({dq_tag, dq_region, dq_last}));
    stream_rule(4, "rec", rec_valid, rec_ready, 256'({rec_tag, rec_region, rec_last, rec_data}));
    stream_rule(5, "cost", cost_valid, cost_ready, 256'(cost_data));

    // descriptors stop two edges after ENABLE is cleared
    if (!control_enable && edge_count > enable_off_edge + 2 && desc_ready) begin
      fail("desc_ready high while CONTROL.ENABLE is 0");
    end

    dq_completed = -1;
    watch_descriptor();
    watch_residual();
    watch_coefficients();
    watch_dequantized();
    watch_reconstruction();
    watch_cost();
    note_contention();
    release_slots();
    record_history();

    if (!all_done() && edge_count - last_progress_edge > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: no transfer for %0d edges with work outstanding", WATCHDOG_EDGES));
      finish_run();
    end

    drive_descriptor();
    drive_residual();
    rec_ready <= next_ready(rec_settings, 0);
    cost_ready <= next_ready(cost_settings, 1);
  endtask

  always @(posedge clk) begin
    if (started) begin
      core_edge();
    end
  end

  // axi4-lite master on the 500 MHz clock
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          write_pending;
  bit          write_done;
  logic [1:0]  write_response;
  longint      write_accept_edge;
  int          write_phase;
  logic [7:0]  read_requests [$];
  logic [7:0]  read_accepted_address [$];
  longint      read_accepted_edge [$];
  logic [31:0] read_expected [$];
  logic [31:0] read_mask [$];
  logic [1:0]  read_expected_response [$];
  int          read_issued;
  int          read_completed;
  logic [31:0] read_result [64];
  logic [1:0]  read_result_response [64];
  bit          read_offering;
  longint      read_first_seen;
  int          rready_hold;
  int          axi_reset_request;
  int          axi_reset_left;
  int          axi_reset_edges;
  bit          axi_reset_on_read;
  bit          axi_lost;
  logic [31:0] control_before;
  logic [31:0] read_held_data;
  logic [1:0]  read_held_response;
  int          read_delay;
  int          write_delay;
  longint      last_read_accept_edge;
  longint      last_write_accept_edge;
  longint      last_read_offer_edge;
  longint      last_write_offer_edge;

  function automatic void expected_read(input logic [7:0] address, input longint accept_edge, output logic [31:0] value, output logic [31:0] mask, output logic [1:0] response);
    int index;
    int expectation;

    // core registers are sampled at the clk edge before the accepting edge, so they hold
    // the events of the edge before that one and earlier
    index = int'((accept_edge - 2) % longint'(HISTORY));
    value = '0;
    mask = '1;
    response = RESPONSE_OKAY;
    case (address[7:2])
      6'd0: value = ID_VALUE;
      6'd1: value = control_before;
      6'd2: begin
        value[31] = hist_reset[index];
        value[3:0] = hist_slots[index];
        if (!hist_settled[index]) begin
          mask[31] = 1'b0;
          mask[3:0] = '0;
        end
        if (!hist_idle[index]) begin
          mask[5:4] = '0;
        end
      end
      6'd3: begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          expectation = error_expectation(bit_index, accept_edge);
          value[bit_index] = expectation == 1;
          mask[bit_index] = expectation != 2 && hist_settled[index];
        end
      end
      6'd4: begin
        value = hist_cu_count[index];
        mask = hist_settled[index] ? '1 : '0;
      end
      6'd5: begin
        value = hist_region_count[index];
        mask = hist_settled[index] ? '1 : '0;
      end
      6'd6: begin
        value = hist_rejected[index];
        mask = hist_settled[index] ? '1 : '0;
      end
      default: response = RESPONSE_SLVERR;
    endcase
  endfunction

  function automatic void apply_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input longint accept_edge);
    if (address[7:2] == 6'd1 && strobe[0]) begin
      control_enable = data[0];
      if (!data[0]) begin
        enable_off_edge = accept_edge;
      end
    end
    if (address[7:2] == 6'd3 && strobe[0]) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (data[bit_index]) begin
          error_clear_edge[bit_index] = accept_edge;
        end
      end
    end
  endfunction

  function automatic void axi_reset_master();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    if (write_phase != 0) begin
      axi_lost = 1'b1;
      write_phase = 0;
      write_done = 1'b1;
      write_response = 2'bxx;
    end
    if (read_offering) begin
      axi_lost = 1'b1;
      read_offering = 1'b0;
      void'(read_requests.pop_front());
      read_result[read_completed % 64] = 'x;
      read_completed++;
    end
    while (read_accepted_edge.size() > 0) begin
      axi_lost = 1'b1;
      void'(read_accepted_edge.pop_front());
      void'(read_accepted_address.pop_front());
      void'(read_expected.pop_front());
      void'(read_mask.pop_front());
      void'(read_expected_response.pop_front());
      read_result[read_completed % 64] = 'x;
      read_completed++;
    end
  endfunction

  task automatic axi_edge();
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] response;
    bit write_taken;
    bit releasing;
    bit entering;

    // axi reset requests
    releasing = 1'b0;
    entering = 1'b0;
    if (axi_reset_request > 0) begin
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
      s_axi_aresetn <= 1'b0;
      entering = 1'b1;
    end else if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) begin
        s_axi_aresetn <= 1'b1;
        releasing = 1'b1;
      end
    end

    if (!s_axi_aresetn) begin
      axi_reset_edges++;
      control_enable = 1'b1;
      control_before = CONTROL_RESET;
      if (axi_reset_edges >= 3 && reset_acted) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail("an AXI4-Lite ready is not low during s_axi_aresetn");
        end
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("an AXI4-Lite response valid is not low during s_axi_aresetn");
        end
      end
      axi_reset_master();
      if (!releasing) begin
        return;
      end
    end else begin
      axi_reset_edges = 0;
      if (!reset_acted) begin
        return;
      end

      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("an AXI4-Lite handshake output is unknown");
      end
      control_before = {31'd0, control_enable};

      // read address, refused while a response waits
      if (s_axi_arvalid && s_axi_arready) begin
        if (s_axi_rvalid) begin
          fail("read address taken while a read response was waiting");
        end
        expected_read(s_axi_araddr, edge_count, value, mask, response);
        if (verbose) begin
          $display("%0d: read of 0x%02h taken, expecting 0x%08h under 0x%08h", edge_count, s_axi_araddr, value, mask);
        end
        read_accepted_address.push_back(s_axi_araddr);
        read_accepted_edge.push_back(edge_count);
        read_expected.push_back(value);
        read_mask.push_back(mask);
        read_expected_response.push_back(response);
        void'(read_requests.pop_front());
        read_offering = 1'b0;
        s_axi_arvalid <= 1'b0;
        last_read_accept_edge = edge_count;
        if (axi_reset_on_read) begin
          axi_reset_on_read = 1'b0;
          axi_reset_left = AXI_RESET_CYCLES;
          s_axi_aresetn <= 1'b0;
          entering = 1'b1;
        end
      end

      // read response in the cycle after the address
      if (s_axi_rvalid) begin
        if (read_accepted_edge.size() == 0) begin
          fail("read response with no read outstanding");
        end else begin
          if (read_first_seen < 0) begin
            read_first_seen = edge_count;
            if (edge_count != read_accepted_edge[0] + 2) begin
              fail($sformatf("read response %0d clk edges after its address, expected 2", edge_count - read_accepted_edge[0]));
            end
          end else if (s_axi_rdata !== read_held_data || s_axi_rresp !== read_held_response) begin
            fail("read response changed before it was taken");
          end
          read_held_data = s_axi_rdata;
          read_held_response = s_axi_rresp;
          if (s_axi_rready) begin
            if (s_axi_rresp !== read_expected_response[0]) begin
              fail($sformatf("read of 0x%02h answered %0d, expected %0d", read_accepted_address[0], s_axi_rresp, read_expected_response[0]));
            end
            if (((s_axi_rdata ^ read_expected[0]) & read_mask[0]) != 0) begin
              fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h under mask 0x%08h", read_accepted_address[0], s_axi_rdata, read_expected[0], read_mask[0]));
            end
            if (read_accepted_address[0][7:2] == 6'd2) begin
              seen_forward_busy |= s_axi_rdata[4];
              seen_inverse_busy |= s_axi_rdata[5];
            end
            read_result[read_completed % 64] = s_axi_rdata;
            read_result_response[read_completed % 64] = s_axi_rresp;
            read_completed++;
            read_first_seen = -1;
            void'(read_accepted_edge.pop_front());
            void'(read_accepted_address.pop_front());
            void'(read_expected.pop_front());
            void'(read_mask.pop_front());
            void'(read_expected_response.pop_front());
          end
        end
      end else if (read_accepted_edge.size() > 0 && edge_count >= read_accepted_edge[0] + 2) begin
        fail("read response missing in the cycle after its address");
        read_accepted_edge[0] = edge_count;
      end

      // write address and data are taken together
      write_taken = 1'b0;
      if (write_phase == 1) begin
        if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready)) begin
          fail("write address and write data taken at different edges");
        end
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
          write_taken = 1'b1;
          write_accept_edge = edge_count;
          last_write_accept_edge = edge_count;
          apply_write(write_address, write_data, write_strobe, edge_count);
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
        end
      end
      if (s_axi_bvalid) begin
        if (write_phase != 2) begin
          fail("write response with no write outstanding");
        end else begin
          if (edge_count != write_accept_edge + 2) begin
            fail($sformatf("write response %0d clk edges after the write, expected 2", edge_count - write_accept_edge));
          end
          write_response = s_axi_bresp;
          write_phase = 0;
          write_done = 1'b1;
        end
      end else if (write_phase == 2 && edge_count >= write_accept_edge + 2) begin
        fail("write response missing in the cycle after the write");
        write_phase = 0;
        write_done = 1'b1;
        write_response = 2'bxx;
      end
      if (write_taken) begin
        write_phase = 2;
      end
    end

    // rready back-pressure
    if (rready_hold > 0) begin
      if (s_axi_rvalid) begin
        rready_hold--;
      end
      s_axi_rready <= 1'b0;
    end else begin
      s_axi_rready <= 1'b1;
    end

    // offer the next requests, each after its own delay in axi_clk cycles
    if (entering) begin
      return;
    end
    if (write_phase == 0 && write_pending && write_delay > 0) begin
      write_delay--;
    end else if (write_phase == 0 && write_pending) begin
      write_pending = 1'b0;
      write_phase = 1;
      last_write_offer_edge = edge_count;
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= write_address;
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= write_data;
      s_axi_wstrb <= write_strobe;
    end
    if (!read_offering && read_requests.size() > 0 && read_delay > 0) begin
      read_delay--;
    end else if (!read_offering && read_requests.size() > 0) begin
      read_offering = 1'b1;
      last_read_offer_edge = edge_count;
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= read_requests[0];
    end
  endtask

  always @(posedge axi_clock) begin
    if (started) begin
      axi_edge();
    end
  end

  // test steps, taken at falling edges so that both clocked processes see them at the next edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic add_cu(input cu_spec_t spec);
    pending.push_back(spec);
  endtask

  task automatic wait_drained();
    @(negedge clk);
    while (!all_done()) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(negedge clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 1'b0;
    write_pending = 1'b1;
    while (!write_done) begin
      @(negedge clk);
    end
    response = write_response;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;

    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write of 0x%02h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;

    @(negedge clk);
    ticket = read_issued;
    read_issued++;
    read_requests.push_back(address);
    while (read_completed <= ticket) begin
      @(negedge clk);
    end
    data = read_result[ticket % 64];
    response = read_result_response[ticket % 64];
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;

    axi_read(address, data, response);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;

    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // offer a read and a write of one register so that the slave takes both at one edge
  task automatic read_write_together(input logic [7:0] address, input logic [31:0] data, input logic [31:0] old_value);
    logic [31:0] value;
    longint read_wait;
    longint write_wait;

    read_register(ADDRESS_ID, value);
    read_wait = last_read_accept_edge - last_read_offer_edge;
    write_expect(ADDRESS_ID, 32'h0, 4'hF, RESPONSE_OKAY);
    write_wait = last_write_accept_edge - last_write_offer_edge;
    trace($sformatf("reads are taken %0d and writes %0d clk edges after they are offered", read_wait, write_wait));
    read_delay = write_wait > read_wait ? int'((write_wait - read_wait) / 2) : 0;
    write_delay = read_wait > write_wait ? int'((read_wait - write_wait) / 2) : 0;
    fork
      read_expect(address, old_value);
      write_expect(address, data, 4'hF, RESPONSE_OKAY);
    join
    if (last_read_accept_edge != last_write_accept_edge) begin
      fail($sformatf("a read and a write of 0x%02h offered to meet were taken %0d clk edges apart", address, last_read_accept_edge - last_write_accept_edge));
    end
  endtask

  task automatic core_reset(input int edges);
    @(negedge clk);
    core_reset_request = edges;
    @(negedge clk);
    while (core_reset_left > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_reset(input int axi_cycles);
    @(negedge clk);
    axi_reset_request = axi_cycles;
    cycles(2);
    while (axi_reset_left > 0) begin
      @(negedge clk);
    end
  endtask

  // read every register once and let the master check each against the model
  task automatic sweep_registers();
    logic [31:0] data;

    for (int word = 0; word < 7; word++) begin
      read_register(8'(4 * word), data);
    end
  endtask

  task automatic settle_errors();
    cycles(int'(ERROR_SETTLE) + 8);
  endtask

  task automatic expect_error_bits(input logic [3:0] expected);
    logic [31:0] data;

    settle_errors();
    read_register(ADDRESS_ERROR, data);
    if (data[3:0] !== expected) begin
      fail($sformatf("ERROR reads 0x%0h, expected 0x%0h", data[3:0], expected));
    end
  endtask

  task automatic clear_error_bits();
    write_expect(ADDRESS_ERROR, 32'hF, 4'hF, RESPONSE_OKAY);
  endtask

  // stimulus settings
  function automatic void quiet_settings();
    quantizer_settings = '0;
    quantizer_settings.seed = seed ^ 32'h51ed270b;
    quantizer_settings.latency = 16'd64;
    quantizer_settings.ready_percent = 8'd100;
    rec_settings = '{ready_percent: 8'd100, stall_per_mille: 16'd0, stall_length: 16'd0};
    cost_settings = '{ready_percent: 8'd100, stall_per_mille: 16'd0, stall_length: 16'd0};
    desc_gap_percent = 0;
    res_gap_percent = 0;
    res_tail_delay = 0;
    res_interleave = 1'b0;
    res_isp_wait = 1'b0;
  endfunction

  function automatic cu_spec_t plain_cu(input int standard, input int log2_width, input int log2_height, input int type_horizontal, input int type_vertical);
    int pattern;

    pattern = draw_range(0, 9) < 8 ? PATTERN_RANDOM : draw_range(0, 5);
    return make_spec(make_descriptor(0, standard, log2_width, log2_height, NO_SPLIT, 2, 0, type_horizontal, type_vertical,
                                     draw() & 32'hffffff), pattern, draw());
  endfunction

  function automatic cu_spec_t split_cu(input int standard, input int log2_width, input int log2_height, input int split, input int parts, input int position);
    return make_spec(make_descriptor(0, standard, log2_width, log2_height, split, parts, position, draw_range(0, 3),
                                     draw_range(0, 3), draw() & 32'hffffff), PATTERN_RANDOM, draw());
  endfunction

  // a supported cu of any split, no side above 1 << largest
  function automatic cu_spec_t random_cu(input int largest);
    int standard;
    int log2_width;
    int log2_height;
    int split;
    int parts;

    standard = draw_range(0, 1);
    for (int attempt = 0; attempt < 100; attempt++) begin
      log2_width = draw_range(2, largest);
      log2_height = draw_range(2, largest);
      split = draw_range(0, 9);
      split = split > 6 ? NO_SPLIT : split;
      parts = draw_range(0, 1) == 1 ? 4 : 2;
      if (split == ISP_HORIZONTAL || split == ISP_VERTICAL) begin
        standard = VVC;
      end
      if (split == TREE_HORIZONTAL || split == TREE_VERTICAL) begin
        standard = AVS3;
      end
      if ((split == ISP_HORIZONTAL || split == TREE_HORIZONTAL || split == SBT_HORIZONTAL) && log2_height - (parts == 4 ? 2 : 1) < 2) begin
        continue;
      end
      if ((split == ISP_VERTICAL || split == TREE_VERTICAL || split == SBT_VERTICAL) && log2_width - (parts == 4 ? 2 : 1) < 2) begin
        continue;
      end
      break;
    end
    if (split == NO_SPLIT) begin
      return plain_cu(standard, log2_width, log2_height, draw_range(0, 2), draw_range(0, 2));
    end
    return split_cu(standard, log2_width, log2_height, split, parts, draw_range(0, 1));
  endfunction

  function automatic cu_spec_t unsupported_cu(input logic [63:0] descriptor, input bit closing_only);
    cu_spec_t spec;

    spec = make_spec(descriptor, PATTERN_RANDOM, draw());
    spec.closing_only = closing_only;
    return spec;
  endfunction

  task automatic add_random(input int count, input int largest);
    for (int index = 0; index < count; index++) begin
      add_cu(random_cu(largest));
    end
  endtask

  // each transform type at each size in both dimensions, non-square included
  task automatic add_size_sweep(input int standard, input int offset);
    for (int log2_width = 2; log2_width <= 5; log2_width++) begin
      for (int log2_height = 2; log2_height <= 5; log2_height++) begin
        add_cu(plain_cu(standard, log2_width, log2_height, (log2_width + log2_height + offset) % 3, (2 * log2_width + log2_height + offset) % 3));
      end
    end
    for (int type_horizontal = 0; type_horizontal < 3; type_horizontal++) begin
      for (int type_vertical = 0; type_vertical < 3; type_vertical++) begin
        add_cu(plain_cu(standard, 2 + (type_horizontal + offset) % 2, 3, type_horizontal, type_vertical));
      end
    end
  endtask

  task automatic add_sbt_sweep(input int standard);
    for (int position = 0; position < 2; position++) begin
      add_cu(split_cu(standard, 4, 4, SBT_VERTICAL, 2, position));
      add_cu(split_cu(standard, 3, 5, SBT_VERTICAL, 2, position));
      add_cu(split_cu(standard, 4, 4, SBT_VERTICAL, 4, position));
      add_cu(split_cu(standard, 5, 3, SBT_VERTICAL, 4, position));
      add_cu(split_cu(standard, 4, 4, SBT_HORIZONTAL, 2, position));
      add_cu(split_cu(standard, 5, 3, SBT_HORIZONTAL, 2, position));
      add_cu(split_cu(standard, 4, 4, SBT_HORIZONTAL, 4, position));
      add_cu(split_cu(standard, 3, 5, SBT_HORIZONTAL, 4, position));
    end
  endtask

  task automatic add_isp_sweep();
    add_cu(split_cu(VVC, 3, 3, ISP_HORIZONTAL, 2, 0));
    add_cu(split_cu(VVC, 5, 4, ISP_HORIZONTAL, 2, 0));
    add_cu(split_cu(VVC, 2, 4, ISP_HORIZONTAL, 2, 0));
    add_cu(split_cu(VVC, 4, 5, ISP_HORIZONTAL, 2, 0));
    add_cu(split_cu(VVC, 4, 4, ISP_HORIZONTAL, 4, 0));
    add_cu(split_cu(VVC, 5, 5, ISP_HORIZONTAL, 4, 0));
    add_cu(split_cu(VVC, 3, 4, ISP_HORIZONTAL, 4, 0));
    add_cu(split_cu(VVC, 3, 3, ISP_VERTICAL, 2, 0));
    add_cu(split_cu(VVC, 4, 5, ISP_VERTICAL, 2, 0));
    add_cu(split_cu(VVC, 3, 2, ISP_VERTICAL, 2, 0));
    add_cu(split_cu(VVC, 4, 4, ISP_VERTICAL, 4, 0));
    add_cu(split_cu(VVC, 5, 3, ISP_VERTICAL, 4, 0));
    add_cu(split_cu(VVC, 4, 2, ISP_VERTICAL, 4, 0));
  endtask

  task automatic add_tree_sweep();
    add_cu(split_cu(AVS3, 3, 3, TREE_HORIZONTAL, 2, 0));
    add_cu(split_cu(AVS3, 5, 4, TREE_HORIZONTAL, 2, 0));
    add_cu(split_cu(AVS3, 4, 4, TREE_HORIZONTAL, 4, 0));
    add_cu(split_cu(AVS3, 3, 5, TREE_HORIZONTAL, 4, 0));
    add_cu(split_cu(AVS3, 3, 3, TREE_VERTICAL, 2, 0));
    add_cu(split_cu(AVS3, 4, 5, TREE_VERTICAL, 2, 0));
    add_cu(split_cu(AVS3, 4, 4, TREE_VERTICAL, 4, 0));
    add_cu(split_cu(AVS3, 5, 2, TREE_VERTICAL, 4, 0));
  endtask

  // sustained 8x8 load with the longest quantizer round trip that still allows full throughput
  task automatic test_workload();
    int count;
    int small_cus;
    int small_regions;
    int first;
    int last;
    real forward_cycles;
    real inverse_cycles;
    real lane_cycles;
    real busy_start;
    real busy_end;
    real parked_start;
    real parked_end;
    logic [31:0] data;

    count = 112;
    for (int index = 0; index < count; index++) begin
      add_cu(make_spec(make_descriptor(0, draw_range(0, 1), 3, 3, NO_SPLIT, 2, 0, draw_range(0, 2),
                                       draw_range(0, 2), draw() & 32'hffffff), PATTERN_RANDOM, draw()));
    end

    // 4x4 regions straight behind the 8x8 stream, with ISP chains whose later
    // sub-partitions wait for the reconstruction of the one before
    res_isp_wait = 1'b1;
    small_cus = 0;
    small_regions = 0;
    for (int index = 0; index < 12; index++) begin
      case (index % 4)
        0: add_cu(split_cu(VVC, 2, 3, ISP_HORIZONTAL, 2, 0));
        1: add_cu(split_cu(VVC, 3, 2, ISP_VERTICAL, 2, 0));
        2: add_cu(split_cu(VVC, 2, 4, ISP_HORIZONTAL, 4, 0));
        default: add_cu(split_cu(VVC, 4, 2, ISP_VERTICAL, 4, 0));
      endcase
      small_regions += index % 4 < 2 ? 2 : 4;
      for (int plain = 0; plain < 2; plain++) begin
        add_cu(plain_cu(draw_range(0, 1), 2, 2, draw_range(0, 2), draw_range(0, 2)));
        small_regions++;
      end
      small_cus += 3;
    end

    // lane state while loaded
    cycles(3000);
    for (int index = 0; index < 4; index++) begin
      read_register(ADDRESS_STATUS, data);
      cycles(200);
    end
    wait_drained();

    if (forward_done.size() != count || inverse_done.size() != count) begin
      fail($sformatf("workload finished %0d forward and %0d inverse 8x8 regions of %0d", forward_done.size(), inverse_done.size(), count));
      return;
    end
    first = 16;
    last = count - 16;
    forward_cycles = real'(forward_done[last] - forward_done[first]) / real'(last - first);
    inverse_cycles = real'(inverse_done[last] - inverse_done[first]) / real'(last - first);
    lane_cycles = forward_cycles > inverse_cycles ? forward_cycles : inverse_cycles;
    busy_start = inverse_done_ns[first];
    busy_end = forward_done_ns[last];
    if (!seen_forward_busy || !seen_inverse_busy) begin
      fail("STATUS never showed both lanes busy under the workload");
    end

    // parked window with no traffic at all
    cycles(int'(IDLE_EDGES) + 64);
    read_expect(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_CU_COUNT, 32'(count + small_cus));
    read_expect(ADDRESS_REGION_COUNT, 32'(count + small_regions));
    cycles(16);
    parked_start = $realtime / 1ns;
    gates_parked = 1'b1;
    cycles(5000);
    gates_parked = 1'b0;
    parked_end = $realtime / 1ns;
    sweep_registers();

    $display("forward lane %0.2f and inverse lane %0.2f cycles per 8x8 region", forward_cycles, inverse_cycles);
    $display("FIGURE lane_cycles_8x8 %0.2f", lane_cycles);
    $display("FIGURE mac_columns %0d", rte_pkg::MAC_COLUMNS);
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE parked_start_ns %0.1f", parked_start);
    $display("FIGURE parked_end_ns %0.1f", parked_end);
    $display("4x4 regions: %0d uncontended, worst %0d cycles; %0d contended, worst %0d cycles",
             uncontended_count, uncontended_max, contended_count, contended_max);
    $display("FIGURE workload_4x4_latency %0d", uncontended_max);
    if (lane_cycles > 64.0) begin
      fail($sformatf("lane_cycles_8x8 is %0.2f, above 64", lane_cycles));
    end
    if (uncontended_count + contended_count != small_regions) begin
      fail($sformatf("workload reconstructed %0d 4x4 regions, expected %0d", uncontended_count + contended_count, small_regions));
    end
    if (uncontended_count == 0) begin
      fail("workload has no uncontended 4x4 region to measure");
    end
    if (uncontended_max > 20) begin
      fail($sformatf("workload_4x4_latency is %0d, above 20", uncontended_max));
    end
  endtask

  task automatic test_latency();
    quantizer_settings.latency = 16'd12;
    for (int standard = 0; standard < 2; standard++) begin
      for (int type_horizontal = 0; type_horizontal < 3; type_horizontal++) begin
        for (int type_vertical = 0; type_vertical < 3; type_vertical++) begin
          add_cu(plain_cu(standard, 2, 2, type_horizontal, type_vertical));
          wait_drained();
          cycles(32);
        end
      end
    end
    add_cu(split_cu(VVC, 3, 2, SBT_VERTICAL, 2, 1));
    wait_drained();
    cycles(32);
    add_cu(split_cu(AVS3, 2, 3, SBT_HORIZONTAL, 2, 0));
    wait_drained();
    $display("FIGURE inverse_4x4_latency %0d", latency_max);
    if (latency_count != 20) begin
      fail($sformatf("measured %0d 4x4 regions, expected 20", latency_count));
    end
    if (latency_max > 20) begin
      fail($sformatf("inverse_4x4_latency is %0d, above 20", latency_max));
    end
  endtask

  task automatic test_modes(input int standard);
    quantizer_settings.latency = 16'(draw_range(8, 64));
    quantizer_settings.ready_percent = 8'd90;
    rec_settings.ready_percent = 8'd90;
    cost_settings.ready_percent = 8'd90;
    add_size_sweep(standard, standard);
    add_size_sweep(standard, standard + 1);
    add_sbt_sweep(standard);
    if (standard == VVC) begin
      add_isp_sweep();
    end else begin
      add_tree_sweep();
    end
    wait_drained();
  endtask

  task automatic test_backpressure();
    quantizer_settings.latency = 16'd20;
    quantizer_settings.ready_percent = 8'd60;
    quantizer_settings.stall_per_mille = 16'd2;
    quantizer_settings.stall_length = 16'd500;
    rec_settings = '{ready_percent: 8'd50, stall_per_mille: 16'd3, stall_length: 16'd400};
    cost_settings = '{ready_percent: 8'd60, stall_per_mille: 16'd3, stall_length: 16'd400};
    res_gap_percent = 20;
    res_tail_delay = 150;
    add_random(60, 4);
    add_cu(plain_cu(VVC, 5, 5, DCT2, DCT2));
    add_random(40, 3);
    cycles(4000);

    // every output held low together
    rec_settings.ready_percent = 8'd0;
    cost_settings.ready_percent = 8'd0;
    quantizer_settings.ready_percent = 8'd0;
    cycles(800);
    rec_settings.ready_percent = 8'd70;
    cost_settings.ready_percent = 8'd70;
    quantizer_settings.ready_percent = 8'd70;
    cycles(6000);

    // each output alone held low for long
    for (int round = 0; round < 3; round++) begin
      rec_settings.ready_percent = round == 0 ? 8'd0 : 8'd90;
      cost_settings.ready_percent = round == 1 ? 8'd0 : 8'd90;
      quantizer_settings.ready_percent = round == 2 ? 8'd0 : 8'd90;
      add_random(8, 3);
      cycles(1200);
    end
    rec_settings.ready_percent = 8'd60;
    cost_settings.ready_percent = 8'd60;
    quantizer_settings.ready_percent = 8'd60;
    wait_drained();

    // small regions at full rate, with both lanes and the bank reads busy
    quantizer_settings = '0;
    quantizer_settings.seed = seed;
    quantizer_settings.latency = 16'd2;
    quantizer_settings.ready_percent = 8'd100;
    rec_settings = '{ready_percent: 8'd100, stall_per_mille: 16'd0, stall_length: 16'd0};
    cost_settings = '{ready_percent: 8'd100, stall_per_mille: 16'd0, stall_length: 16'd0};
    res_gap_percent = 0;
    res_tail_delay = 12;
    res_interleave = 1'b1;
    for (int index = 0; index < 60; index++) begin
      add_cu(plain_cu(draw_range(0, 1), 2 + draw_range(0, 1), 2 + draw_range(0, 1), draw_range(0, 2), draw_range(0, 2)));
    end
    wait_drained();
    test_bank_conflict();
  endtask

  function automatic cu_spec_t with_tag(input cu_spec_t spec, input int tag);
    cu_spec_t result;

    result = spec;
    result.fixed_tag = 1'b1;
    result.descriptor[1:0] = 2'(tag);
    return result;
  endfunction

  // The last residual word of a 4x4 region (tag 1) is written while the distortion
  // unit reads a burst from the same bank pair: the four result entries of a 32x8
  // region (tag 0) that waited behind a full cost queue. The 4x4 region must not
  // reach the forward lane before that word is in the bank. The window in which
  // the write keeps losing is a few cycles wide, so the last beat is sent at a
  // range of offsets after cost_ready rises.
  task automatic test_bank_conflict();
    int reconstructed;

    quiet_settings();
    quantizer_settings.latency = 16'd8;
    for (int offset = 0; offset < BANK_OFFSETS; offset++) begin
      cost_settings.ready_percent = 8'd0;
      add_cu(with_tag(split_cu(VVC, 4, 4, ISP_HORIZONTAL, 4, 0), 2));
      add_cu(with_tag(plain_cu(VVC, 5, 3, DST7, DCT2), 0));
      hold_last_tag = 1;
      add_cu(with_tag(plain_cu(VVC, 2, 2, draw_range(0, 2), draw_range(0, 2)), 1));

      // the 32x8 region must stop with its first four result entries sent
      for (int wait_cycles = 0; wait_cycles < 3000 && !(rec_order.size() == 1 && rec_beat >= 16); wait_cycles++) begin
        cycles(1);
      end
      reconstructed = stream_beats[4];
      cycles(64);
      if (stream_beats[4] != reconstructed || rec_order.size() != 1 || pool_region[rec_order[0]].width != 32 || rec_beat != 16) begin
        fail($sformatf("bank conflict setup: %0d beats of the 32x8 region out, expected 16 and a stop", rec_beat));
      end

      cost_settings.ready_percent = 8'd100;
      cycles(BANK_FIRST_OFFSET + offset);
      hold_last_tag = -1;
      wait_drained();
    end
  endtask

  task automatic test_quantizer();
    // a 32x32 region in the inverse lane while a 16x16 waits to be sent
    quantizer_settings.streaming = 1'b1;
    quantizer_settings.latency = 16'd4;
    quantizer_settings.capacity = 16'd4;
    quantizer_settings.stall_per_mille = 16'd4;
    quantizer_settings.stall_length = 16'd300;
    quantizer_settings.gap_percent = 8'd20;
    quantizer_settings.noise_percent = 8'd10;
    add_cu(plain_cu(VVC, 5, 5, DCT2, DCT2));
    add_cu(plain_cu(VVC, 4, 4, DST7, DCT8));
    add_cu(plain_cu(AVS3, 5, 5, DCT8, DST7));
    add_cu(plain_cu(AVS3, 4, 4, DCT2, DCT2));
    add_random(40, 4);
    wait_drained();

    // the smallest buffer, with output stalls only
    quantizer_settings.capacity = 16'd1;
    quantizer_settings.latency = 16'd1;
    quantizer_settings.gap_percent = 8'd40;
    add_cu(plain_cu(VVC, 5, 5, DST7, DCT8));
    add_cu(plain_cu(VVC, 4, 4, DCT2, DCT2));
    add_random(12, 4);
    wait_drained();

    // a store-and-forward quantizer with a long round trip and long input stalls
    quantizer_settings.streaming = 1'b0;
    quantizer_settings.capacity = 16'd0;
    quantizer_settings.latency = 16'd300;
    quantizer_settings.stall_per_mille = 16'd2;
    quantizer_settings.stall_length = 16'd1000;
    quantizer_settings.gap_percent = 8'd10;
    add_random(24, 4);
    wait_drained();
  endtask

  task automatic test_core_reset();
    quantizer_settings.latency = 16'd24;
    rec_settings.ready_percent = 8'd80;
    add_random(40, 4);
    cycles(1500);

    // a descriptor held through the reset is taken after it, but not while ENABLE is 0
    write_expect(ADDRESS_CONTROL, 32'h0, 4'h1, RESPONSE_OKAY);
    desc_hold_in_reset = 1'b1;
    fork
      core_reset(CORE_RESET_EDGES);
      begin
        cycles(8);
        read_expect(ADDRESS_CONTROL, 32'h0);
        sweep_registers();
      end
    join
    cycles(200);
    read_expect(ADDRESS_CONTROL, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h0);
    write_expect(ADDRESS_CONTROL, 32'h1, 4'h1, RESPONSE_OKAY);
    cycles(2000);

    // a residual beat held through the reset meets a free tag after it
    add_random(12, 4);
    while (!res_offering || res_free_tag) begin
      @(negedge clk);
    end
    res_hold_in_reset = 1'b1;
    desc_hold_in_reset = 1'b0;
    core_reset(CORE_RESET_EDGES);
    res_hold_in_reset = 1'b0;
    cycles(200);
    expect_error_bits(4'b0010);
    clear_error_bits();
    wait_drained();
    sweep_registers();

    // a descriptor in the first cycle after the reset
    desc_paused = 1'b1;
    add_cu(plain_cu(VVC, 3, 3, DCT2, DST7));
    desc_release_with_reset = 1'b1;
    core_reset(CORE_RESET_EDGES);
    add_random(10, 3);
    wait_drained();

    // more resets at random points of the traffic
    for (int round = 0; round < 6; round++) begin
      add_random(12, 4);
      cycles(draw_range(100, 1500));
      desc_hold_in_reset = draw_range(0, 1) == 1;
      core_reset(draw_range(CORE_RESET_EDGES, 3 * CORE_RESET_EDGES));
      desc_hold_in_reset = 1'b0;
      cycles(40);
      sweep_registers();
    end
    add_random(10, 4);
    wait_drained();
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;

    quantizer_settings.latency = 16'd24;
    add_random(40, 4);
    cycles(1000);
    write_expect(ADDRESS_CONTROL, 32'h0, 4'h1, RESPONSE_OKAY);
    cycles(100);
    read_expect(ADDRESS_CONTROL, 32'h0);

    // a read in flight when s_axi_aresetn falls is lost, and CONTROL returns to its reset value
    axi_lost = 1'b0;
    axi_reset_on_read = 1'b1;
    axi_read(ADDRESS_CU_COUNT, data, response);
    while (axi_reset_left > 0 || axi_reset_request > 0) begin
      @(negedge clk);
    end
    if (!axi_lost) begin
      fail("the read in flight at s_axi_aresetn was not dropped by the master");
    end

    // a read and a write in the first cycle after the reset
    read_expect(ADDRESS_CONTROL, CONTROL_RESET);
    cycles(500);
    fork
      axi_reset(AXI_RESET_CYCLES);
      begin
        while (axi_reset_left == 0) begin
          @(negedge clk);
        end
        fork
          read_expect(ADDRESS_CONTROL, CONTROL_RESET);
          write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
        join
      end
    join
    sweep_registers();
    add_random(10, 3);

    // more resets with a read or a write in flight
    for (int round = 0; round < 6; round++) begin
      add_random(8, 4);
      cycles(draw_range(50, 800));
      if (round % 2 == 0) begin
        write_expect(ADDRESS_CONTROL, 32'h0, 4'h1, RESPONSE_OKAY);
      end
      fork
        axi_reset(draw_range(4, 10));
        begin
          cycles(draw_range(0, 6));
          if (round % 2 == 0) begin
            axi_read(8'(4 * draw_range(0, 6)), data, response);
          end else begin
            axi_write(ADDRESS_CONTROL, 32'h1, 4'h1, response);
          end
        end
      join
      read_expect(ADDRESS_CONTROL, CONTROL_RESET);
      sweep_registers();
    end
    wait_drained();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;

    // identification and address decoding
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_ID | 8'h3, ID_VALUE);
    read_expect(ADDRESS_CONTROL, CONTROL_RESET);
    read_expect(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_ERROR, 32'h0);
    for (int word = 7; word < 64; word += 3) begin
      axi_read(8'(4 * word), data, response);
      if (response !== RESPONSE_SLVERR || data !== 32'h0) begin
        fail($sformatf("unmapped read of 0x%02h gave %0d and 0x%08h", 4 * word, response, data));
      end
      write_expect(8'(4 * word), 32'h0, 4'hF, RESPONSE_SLVERR);
    end
    for (int alias_address = 'h44; alias_address < 256; alias_address += 64) begin
      write_expect(8'(alias_address), 32'h0, 4'hF, RESPONSE_SLVERR);
    end
    read_expect(ADDRESS_CONTROL, CONTROL_RESET);

    // strobes and read-only registers
    write_expect(ADDRESS_CONTROL, 32'h0, 4'hE, RESPONSE_OKAY);
    read_expect(ADDRESS_CONTROL, CONTROL_RESET);
    write_expect(ADDRESS_CONTROL, 32'h0, 4'h0, RESPONSE_OKAY);
    read_expect(ADDRESS_CONTROL, CONTROL_RESET);
    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFE, 4'hF, RESPONSE_OKAY);
    read_expect(ADDRESS_CONTROL, 32'h0);
    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 4'h1, RESPONSE_OKAY);
    read_expect(ADDRESS_CONTROL, 32'h1);
    for (int word = 0; word < 7; word++) begin
      if (word != 1 && word != 3) begin
        write_expect(8'(4 * word), 32'hFFFFFFFF, 4'hF, RESPONSE_OKAY);
      end
    end
    sweep_registers();

    // counts and slots read during traffic
    quantizer_settings.latency = 16'd30;
    rec_settings.ready_percent = 8'd70;
    add_random(60, 3);
    for (int index = 0; index < 150; index++) begin
      read_register(8'(4 * draw_range(2, 6)), data);
      cycles(draw_range(0, 40));
    end

    // ENABLE off and on while descriptors wait
    write_expect(ADDRESS_CONTROL, 32'h0, 4'h1, RESPONSE_OKAY);
    cycles(600);
    sweep_registers();
    write_expect(ADDRESS_CONTROL, 32'h1, 4'h1, RESPONSE_OKAY);

    // a read and a write of one register together
    read_write_together(ADDRESS_CONTROL, 32'h0, 32'h1);
    read_expect(ADDRESS_CONTROL, 32'h0);
    read_write_together(ADDRESS_CONTROL, 32'h1, 32'h0);
    read_expect(ADDRESS_CONTROL, 32'h1);
    wait_drained();

    // write 1 to clear, byte by byte
    inject_free_tag = 3;
    res_stray = 1'b1;
    add_cu(unsupported_cu(make_descriptor(0, VVC, 1, 3, NO_SPLIT, 2, 0, 0, 0, 0), 1'b1));
    wait_drained();
    expect_error_bits(4'b0011);
    write_expect(ADDRESS_ERROR, 32'h1, 4'hE, RESPONSE_OKAY);
    expect_error_bits(4'b0011);
    write_expect(ADDRESS_ERROR, 32'h1, 4'h1, RESPONSE_OKAY);
    expect_error_bits(4'b0010);
    read_write_together(ADDRESS_ERROR, 32'h2, 32'h2);
    expect_error_bits(4'b0000);

    // no new read while a response waits
    rready_hold = 4;
    fork
      read_expect(ADDRESS_ID, ID_VALUE);
      read_expect(ADDRESS_CONTROL, 32'h1);
    join
    rready_hold = 0;
    wait_drained();
    sweep_registers();
  endtask

  task automatic test_interleave();
    quantizer_settings.latency = 16'd40;
    res_interleave = 1'b1;
    res_isp_wait = 1'b1;
    desc_gap_percent = 10;
    for (int index = 0; index < 24; index++) begin
      add_cu(split_cu(VVC, draw_range(3, 5), draw_range(4, 5), ISP_HORIZONTAL, draw_range(0, 1) == 1 ? 4 : 2, 0));
      add_random(2, 3);
      add_cu(split_cu(VVC, draw_range(4, 5), draw_range(3, 5), ISP_VERTICAL, draw_range(0, 1) == 1 ? 4 : 2, 0));
    end
    wait_drained();
  endtask

  task automatic test_errors();
    cu_spec_t spec;

    quantizer_settings.latency = 16'd30;
    add_random(8, 4);
    cycles(300);

    // unsupported descriptors among supported ones
    add_cu(unsupported_cu(make_descriptor(0, VVC, 3, 3, ISP_HORIZONTAL, 4, 0, 0, 0, 77), 1'b0));
    add_random(2, 3);
    add_cu(unsupported_cu(make_descriptor(0, AVS3, 4, 4, ISP_VERTICAL, 2, 0, 0, 0, 5), 1'b1));
    add_cu(unsupported_cu(make_descriptor(0, VVC, 4, 3, TREE_HORIZONTAL, 2, 0, 0, 0, 5), 1'b0));
    add_cu(unsupported_cu(make_descriptor(0, VVC, 6, 3, NO_SPLIT, 2, 0, 0, 0, 5), 1'b1));
    add_random(2, 3);
    add_cu(unsupported_cu(make_descriptor(0, AVS3, 3, 1, NO_SPLIT, 2, 0, 0, 0, 5), 1'b0));
    add_cu(unsupported_cu(make_descriptor(0, VVC, 3, 3, 7, 2, 0, 0, 0, 5), 1'b1));
    add_cu(unsupported_cu(make_descriptor(0, VVC, 3, 3, NO_SPLIT, 2, 0, 3, 0, 5), 1'b0));
    add_cu(unsupported_cu(make_descriptor(0, AVS3, 4, 3, NO_SPLIT, 2, 0, 1, 3, 5), 1'b1));
    add_cu(unsupported_cu(make_descriptor(0, VVC, 3, 3, SBT_VERTICAL, 4, 1, 0, 0, 5), 1'b0));
    add_cu(unsupported_cu(make_descriptor(0, VVC, 2, 2, ISP_HORIZONTAL, 2, 0, 0, 0, 5), 1'b1));
    add_cu(unsupported_cu(make_descriptor(0, AVS3, 7, 0, NO_SPLIT, 2, 0, 0, 0, 5), 1'b0));
    add_cu(unsupported_cu(make_descriptor(0, AVS3, 3, 3, TREE_HORIZONTAL, 4, 0, 0, 0, 5), 1'b1));
    add_cu(unsupported_cu(make_descriptor(0, AVS3, 3, 4, TREE_VERTICAL, 4, 0, 0, 0, 5), 1'b0));
    add_cu(unsupported_cu(make_descriptor(0, AVS3, 3, 3, SBT_HORIZONTAL, 4, 0, 0, 0, 5), 1'b1));
    add_random(4, 4);
    wait_drained();
    expect_error_bits(4'b0001);
    read_expect(ADDRESS_REJECTED, 32'd14);
    clear_error_bits();

    // a descriptor whose tag is busy is dropped and leaves the cu in the slot alone
    wait_drained();
    add_cu(plain_cu(VVC, 4, 4, DST7, DST7));
    while (!slot_busy[0]) begin
      @(negedge clk);
    end
    cu_hold_residual[slot_cu[0]] = 1'b1;
    spec = plain_cu(AVS3, 3, 3, DCT2, DCT2);
    spec.fixed_tag = 1'b1;
    spec.busy_tag = 1'b1;
    spec.descriptor[1:0] = 2'd0;
    add_cu(spec);
    while (pending.size() > 0 || desc_offering) begin
      @(negedge clk);
    end
    cycles(20);
    cu_hold_residual[slot_cu[0]] = 1'b0;
    expect_error_bits(4'b1000);
    clear_error_bits();
    add_random(4, 3);

    // a residual beat for a free tag
    wait_drained();
    add_random(2, 3);
    inject_free_tag = 3;
    res_stray = 1'b1;
    add_random(3, 3);
    while (res_stray || res_free_tag) begin
      @(negedge clk);
    end
    expect_error_bits(4'b0010);
    clear_error_bits();

    // dequantized beats that name the wrong tag, then the wrong region
    add_random(4, 3);
    inject_kind = 0;
    inject_requests++;
    add_random(2, 3);
    while (inject_done < inject_requests) begin
      @(negedge clk);
    end
    expect_error_bits(4'b0100);
    clear_error_bits();
    inject_kind = 1;
    inject_requests++;
    add_random(3, 3);
    wait_drained();
    expect_error_bits(4'b0100);
    sweep_registers();
    clear_error_bits();
  endtask

  task automatic test_random();
    quantizer_settings.latency = 16'(draw_range(4, 120));
    quantizer_settings.ready_percent = 8'd80;
    quantizer_settings.noise_percent = 8'd5;
    rec_settings = '{ready_percent: 8'd85, stall_per_mille: 16'd1, stall_length: 16'd200};
    cost_settings = '{ready_percent: 8'd85, stall_per_mille: 16'd1, stall_length: 16'd200};
    res_interleave = 1'b1;
    res_gap_percent = 10;
    res_tail_delay = 80;
    desc_gap_percent = 5;
    for (int index = 0; index < 160; index++) begin
      add_cu(random_cu(draw_range(0, 7) == 0 ? 5 : 4));
    end
    wait_drained();
  endtask

  // A unit gate must stay closed while its unit is idle, which is what holds the
  // parked power. Netlists that are flattened into cells keep no gate instance to
  // watch, and the check is then reported as not made.
  function automatic void check_unit_gates();
    int found;

    found = 0;
    for (int unit = 0; unit < UNIT_GATES; unit++) begin
      found += gate_found[unit];
    end
    if (found == 0) begin
      $display("unit clock gates not visible in this design view, parked gate check not made");
      return;
    end
    for (int unit = 0; unit < UNIT_GATES; unit++) begin
      if (gate_found[unit] != 1) begin
        fail($sformatf("%0d clock gates found for %s, expected 1", gate_found[unit], UNIT_NAMES[unit]));
      end else if (gate_edges[unit] == 0) begin
        fail($sformatf("the clock gate of %s never opened", UNIT_NAMES[unit]));
      end else if (gate_parked_edges[unit] != 0) begin
        fail($sformatf("the clock gate of %s gave %0d edges while the engine was parked", UNIT_NAMES[unit], gate_parked_edges[unit]));
      end
      $display("clock gate of %s: %0d edges, %0d while parked", UNIT_NAMES[unit], gate_edges[unit], gate_parked_edges[unit]);
    end
  endfunction

  // both resets together at power-up, long enough for a random start state
  task automatic power_up();
    core_reset_request = 0;
    core_reset_left = 0;
    axi_reset_request = 0;
    axi_reset_left = 0;
    repeat (CORE_RESET_EDGES + 4) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    cycles(8);
    sweep_registers();
  endtask

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = seed * 32'h2c1b3c6d + 32'h297a2d39;
    edge_limit = 400000;
    verbose = $test$plusargs("verbose");

    // gate simulation starts every variable at random, so all bench state is set here
    fail_count = 0;
    cost_records = 0;
    error_records = 0;
    residual_switches = 0;
    previous_residual_cu = -1;
    for (int stream = 0; stream < 6; stream++) begin
      stream_beats[stream] = 0;
      held_back[stream] = 0;
    end
    cu_total = 0;
    latency_max = 0;
    latency_count = 0;
    uncontended_max = 0;
    uncontended_count = 0;
    contended_max = 0;
    contended_count = 0;
    dq_completed = -1;
    last_progress_edge = 0;
    idle_since = 0;
    last_reset_edge = 0;
    reset_edges = 0;
    reset_acted = 1'b0;
    previous_rst_n = 1'b0;
    desc_release_with_reset = 1'b0;
    seen_forward_busy = 1'b0;
    seen_inverse_busy = 1'b0;
    control_enable = 1'b1;
    control_before = CONTROL_RESET;
    enable_off_edge = 0;
    desc_offering = 1'b0;
    desc_hold_in_reset = 1'b0;
    desc_paused = 1'b0;
    res_offering = 1'b0;
    res_hold_in_reset = 1'b0;
    res_free_tag = 1'b0;
    res_stray = 1'b0;
    res_cu = -1;
    inject_free_tag = 0;
    hold_last_tag = -1;
    inject_requests = 0;
    inject_kind = 0;
    output_stall[0] = 0;
    output_stall[1] = 0;
    write_pending = 1'b0;
    write_done = 1'b0;
    write_phase = 0;
    read_issued = 0;
    read_completed = 0;
    read_offering = 1'b0;
    read_first_seen = -1;
    rready_hold = 0;
    read_delay = 0;
    write_delay = 0;
    last_read_accept_edge = -1;
    last_write_accept_edge = -1;
    last_read_offer_edge = -1;
    last_write_offer_edge = -1;
    axi_reset_edges = 0;
    axi_reset_on_read = 1'b0;
    axi_lost = 1'b0;
    core_reset_request = 0;
    core_reset_left = 0;
    axi_reset_request = 0;
    axi_reset_left = 0;
    flush_core();
    quiet_settings();

    // inputs
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    res_valid = 1'b0;
    res_data = '0;
    res_tag = '0;
    res_region = '0;
    res_last = 1'b0;
    rec_ready = 1'b0;
    cost_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;

    // clocks
    clk = 1'b0;
    axi_clock = 1'b0;
    axi_phase = 1'b0;
    edge_count = 0;
    started = 1'b1;

    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "modes_vvc": test_modes(VVC);
      "modes_avs3": test_modes(AVS3);
      "backpressure": test_backpressure();
      "quantizer": test_quantizer();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "registers": test_registers();
      "interleave": test_interleave();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every run ends drained, with the register file in agreement with the ports
    // and every unit gate closed
    wait_drained();
    cycles(PARK_EDGES);
    gates_parked = 1'b1;
    cycles(int'(IDLE_EDGES) + 16 - PARK_EDGES);
    sweep_registers();
    read_expect(ADDRESS_STATUS, 32'h0);
    gates_parked = 1'b0;
    if (cu_count != 0 && region_count == 0) begin
      fail("no cost records seen");
    end
    check_unit_gates();
    finish_run();
  end

endmodule
