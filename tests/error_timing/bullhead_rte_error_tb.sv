`timescale 1ns/1ps

module bullhead_rte_error_tb;

  import rte_tb_pkg::*;
  import rte_error_pkg::*;

  localparam longint BOUND = 64;
  localparam longint REC_LOW_EDGES = 1000;
  localparam longint HALT_OFFER = 66;
  localparam longint HALT_CLEAR = 106;
  localparam longint LATE_LIMIT = 6000;
  localparam longint CASE_EDGES = 40000;
  localparam longint LOAD_CASE_EDGES = 200000;
  localparam int     RESET_EDGES = 24;
  localparam int     LOAD_EVENTS = 8;
  localparam int     LOAD_WAITING = 3;
  localparam int     LOAD_SIZES [8] = '{5, 2, 2, 4, 2, 2, 5, 3};
  localparam int     LAMBDA = 24'h000180;
  localparam longint DQ_BOUND = 2;
  localparam longint RULE_BOUND = 36;
  localparam int     RULE_WAIT = 16;
  localparam longint RECHECK_EDGES = 1400;
  localparam int     BANK_EVENTS = 8;
  localparam longint BANK_RELEASE = 128;
  localparam longint BANK_OFFER = 130;

  localparam int LOAD_UNSUPPORTED = 0;
  localparam int LOAD_REGION = 1;
  localparam int LOAD_STRAY = 2;

  localparam int BANK_REGION = 0;
  localparam int BANK_STRAY = 1;
  localparam int BANK_UNSUPPORTED = 2;
  localparam int BANK_BUSY_TAG = 3;

  // clocks
  logic   clk;
  logic   axi_phase;
  bit     phase_sampled;
  bit     axi_edge_now;
  bit     started;
  longint edge_count;

  // ports
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         desc_marked;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [1:0]   res_tag;
  logic [1:0]   res_region;
  logic         res_last;
  logic         res_marked;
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

  int   quantizer_latency;
  logic quantizer_accept;
  int   fault_kind;

  rte_error_quantizer u_quantizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .edge_number (edge_count),
    .latency     (quantizer_latency),
    .accept      (quantizer_accept),
    .fault_kind  (fault_kind),
    .fault_tag   (2'd2),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .coef_tag    (coef_tag),
    .coef_region (coef_region),
    .coef_last   (coef_last),
    .dq_valid    (dq_valid),
    .dq_ready    (dq_ready),
    .dq_data     (dq_data),
    .dq_rate     (dq_rate),
    .dq_tag      (dq_tag),
    .dq_region   (dq_region),
    .dq_last     (dq_last),
    .dq_wrong    (dq_wrong)
  );

  rte_error_prediction u_prediction (
    .clk         (clk),
    .rst_n       (rst_n),
    .edge_number (edge_count),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .desc_marked (desc_marked),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .res_region  (res_region),
    .res_last    (res_last),
    .res_marked  (res_marked),
    .cost_valid  (cost_valid),
    .cost_ready  (cost_ready),
    .cost_data   (cost_data)
  );

  // axi_clk rises at the clk edge after the one at which the block's phase register
  // samples axi_phase high, so the bench keeps a copy of that register
  always begin
    wait (started);
    #0.5;
    edge_count = edge_count + 1;
    axi_edge_now = phase_sampled;
    phase_sampled = axi_phase;
    axi_phase <= edge_count % 2 == 0;
    clk = 1'b1;
    #0.5;
    clk = 1'b0;
  end

  // case results
  string case_name;
  string case_problem;
  string case_detail;
  int    passed;
  int    failed;

  function automatic void problem(input string message);
    if (case_problem.len() == 0) begin
      case_problem = message;
    end
  endfunction

  // stream activity
  int     coef_taken [4];
  int     cost_records;
  int     res_wait_run;
  int     res_wait_longest;
  longint long_wait_edge;

  // the port event and the ERROR and REJECTED reads that follow it
  longint     event_edge;
  int         watch_bit;
  bit         watch_count;
  longint     watch_bound;
  logic [31:0] count_before;
  longint     bound_edge;
  bit         bound_set;
  longint     seen_edge;
  longint     unseen_edge;
  longint     count_bound_edge;
  bit         count_bound_changed;
  longint     count_seen_edge;
  longint     count_unseen_edge;
  logic [3:0] unexpected;
  longint     zero_edge;
  bit         recheck;
  longint     again_edge;

  // dequantized fault, rec_ready hold and halt
  longint fault_edge;
  bit     rec_low_case;
  longint rec_low_until;
  bit     halt_case;
  longint last_ready_edge;
  longint halt_taken_edge;
  longint clear_edge;
  bit     cost_bursts;
  int     load_next;
  bit     feeding;
  longint anchor_edge;
  longint limit_edge;

  function automatic void new_event();
    event_edge = -1;
    bound_edge = -1;
    bound_set = 1'b0;
    seen_edge = -1;
    unseen_edge = -1;
    count_bound_edge = -1;
    count_bound_changed = 1'b0;
    count_seen_edge = -1;
    count_unseen_edge = -1;
    zero_edge = -1;
  endfunction

  // axi4-lite master
  logic [7:0]  read_list [$];
  int          read_next;
  bit          reading;
  longint      accepted_edge [$];
  logic [7:0]  accepted_address [$];
  int          write_state;
  bit          write_request;
  bit          write_done;
  bit          write_address_done;
  bit          write_data_done;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  longint      write_accept_edge;
  logic [1:0]  write_response;

  function automatic logic [7:0] next_read_address();
    logic [7:0] address;

    address = read_list[read_next % read_list.size()];
    read_next++;
    return address;
  endfunction

  // a read accepted at edge accept shows the core after edge accept-1
  function automatic void note_read(input longint accept, input logic [7:0] address, input logic [31:0] data);
    if (address == ADDRESS_ERROR) begin
      unexpected |= data[3:0] & ~(4'd1 << watch_bit);
      if (clear_edge >= 0 && accept >= clear_edge + 2 && !data[watch_bit] && zero_edge < 0) begin
        zero_edge = accept;
      end
      if (recheck && clear_edge >= 0 && accept >= clear_edge + 2 && data[watch_bit] && again_edge < 0) begin
        again_edge = accept;
      end
    end
    if (address == ADDRESS_ERROR && event_edge < 0 && data[watch_bit]) begin
      problem($sformatf("ERROR bit %0d read as set before its event (read accepted at edge %0d)", watch_bit, accept));
    end
    if (event_edge < 0 || accept <= event_edge) begin
      return;
    end
    if (address == ADDRESS_ERROR) begin
      if (seen_edge < 0) begin
        if (data[watch_bit]) begin
          seen_edge = accept;
        end else begin
          unseen_edge = accept;
        end
      end
      if (bound_edge < 0 && accept - 1 >= event_edge + watch_bound) begin
        bound_edge = accept;
        bound_set = data[watch_bit];
      end
    end
    if (address == ADDRESS_REJECTED && watch_count) begin
      if (count_seen_edge < 0) begin
        if (data != count_before) begin
          count_seen_edge = accept;
          if (data != count_before + 1) begin
            problem($sformatf("REJECTED went from %0d to %0d", count_before, data));
          end
        end else begin
          count_unseen_edge = accept;
        end
      end
      if (count_bound_edge < 0 && accept - 1 >= event_edge + watch_bound) begin
        count_bound_edge = accept;
        count_bound_changed = data != count_before;
      end
    end
  endfunction

  function automatic void axi_edge();
    if (!s_axi_aresetn) begin
      s_axi_arvalid <= 1'b0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      accepted_edge.delete();
      accepted_address.delete();
      write_state = 0;
      return;
    end

    // read address, kept offered while reads are wanted
    if (s_axi_arvalid && s_axi_arready) begin
      accepted_edge.push_back(edge_count);
      accepted_address.push_back(s_axi_araddr);
      if (reading) begin
        s_axi_araddr <= next_read_address();
      end else begin
        s_axi_arvalid <= 1'b0;
      end
    end else if (!s_axi_arvalid && reading) begin
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= next_read_address();
    end

    // read data
    if (s_axi_rvalid && s_axi_rready) begin
      if (accepted_edge.size() == 0) begin
        problem("read response with no read outstanding");
      end else begin
        if (s_axi_rresp != RESPONSE_OKAY) begin
          problem($sformatf("read of 0x%02h answered %0d", accepted_address[0], s_axi_rresp));
        end
        note_read(accepted_edge[0], accepted_address[0], s_axi_rdata);
        void'(accepted_edge.pop_front());
        void'(accepted_address.pop_front());
      end
    end

    // write address and data, then the response
    if (write_state == 1) begin
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
        write_address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
        write_data_done = 1'b1;
      end
      if (write_address_done && write_data_done) begin
        write_accept_edge = edge_count;
        write_state = 2;
      end
    end else if (write_state == 2 && s_axi_bvalid) begin
      write_response = s_axi_bresp;
      write_state = 0;
      write_done = 1'b1;
    end
    if (write_state == 0 && write_request) begin
      write_request = 1'b0;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_state = 1;
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= write_address;
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= write_data;
      s_axi_wstrb <= 4'hF;
    end
  endfunction

  // stream events at each clk edge
  function automatic void core_edge();
    if (!rst_n) begin
      rec_ready <= 1'b1;
      cost_ready <= 1'b1;
      return;
    end

    if (coef_valid && coef_ready) begin
      coef_taken[coef_tag]++;
    end
    if (cost_valid && cost_ready) begin
      cost_records++;
    end
    if (res_valid && !res_ready) begin
      res_wait_run++;
      if (res_wait_run >= 2) begin
        long_wait_edge = edge_count;
      end
      if (res_wait_run > res_wait_longest) begin
        res_wait_longest = res_wait_run;
      end
    end else begin
      res_wait_run = 0;
    end

    // the last edge at which intake could still take a descriptor before the clearing write
    if (halt_case && fault_edge >= 0 && halt_taken_edge < 0 && (clear_edge < 0 || edge_count <= clear_edge + 2)
        && desc_ready === 1'b1) begin
      last_ready_edge = edge_count;
    end

    if (dq_valid && dq_ready && dq_tag == 2'd0 && dq_region == 2'd0 && dq_last && anchor_edge < 0) begin
      anchor_edge = edge_count;
    end

    // port events
    if (dq_valid && dq_ready && dq_wrong) begin
      fault_edge = edge_count;
      event_edge = edge_count;
      if (rec_low_case) begin
        rec_low_until = edge_count + REC_LOW_EDGES;
      end
      if (halt_case) begin
        u_prediction.add_cu(make_descriptor(3, VVC, 2, 2, NO_SPLIT, 2, 0, DCT2, DCT2, LAMBDA), 4, edge_count + HALT_OFFER, 1'b1);
      end
    end
    if (desc_valid && desc_ready && desc_marked) begin
      if (halt_case) begin
        halt_taken_edge = edge_count;
      end else begin
        event_edge = edge_count;
      end
    end
    if (res_valid && res_ready && res_marked) begin
      event_edge = edge_count;
    end

    rec_ready <= edge_count + 1 > rec_low_until;
    cost_ready <= !(cost_bursts && (edge_count + 1) % 160 < 48);
  endfunction

  always @(posedge clk) begin
    if (started) begin
      core_edge();
      if (axi_edge_now) begin
        axi_edge();
      end
    end
  end

  // test steps, taken at falling edges
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    write_address = address;
    write_data = data;
    write_done = 1'b0;
    write_request = 1'b1;
    while (!write_done) begin
      @(negedge clk);
    end
    if (write_response != RESPONSE_OKAY) begin
      problem($sformatf("write of 0x%02h answered %0d", address, write_response));
    end
  endtask

  task automatic stop_reading();
    reading = 1'b0;
    @(negedge clk);
    while (s_axi_arvalid || accepted_edge.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    @(negedge clk);
    while (!u_prediction.idle() || !u_quantizer.empty() || rec_valid || cost_valid || edge_count <= rec_low_until) begin
      @(negedge clk);
    end
    repeat (64) @(negedge clk);
  endtask

  function automatic void reset_bench();
    case_problem = "";
    case_detail = "";
    for (int tag = 0; tag < 4; tag++) begin
      coef_taken[tag] = 0;
    end
    cost_records = 0;
    res_wait_run = 0;
    res_wait_longest = 0;
    long_wait_edge = -1;
    watch_bit = ERROR_DQ;
    watch_count = 1'b0;
    watch_bound = BOUND;
    recheck = 1'b0;
    again_edge = -1;
    anchor_edge = -1;
    count_before = '0;
    unexpected = '0;
    new_event();
    fault_edge = -1;
    rec_low_case = 1'b0;
    rec_low_until = -1;
    halt_case = 1'b0;
    last_ready_edge = -1;
    halt_taken_edge = -1;
    clear_edge = -1;
    cost_bursts = 1'b0;
    feeding = 1'b0;
    quantizer_latency = 4;
    quantizer_accept = 1'b1;
    fault_kind = FAULT_NONE;
    read_list.delete();
    read_list.push_back(ADDRESS_ERROR);
    read_next = 0;
    reading = 1'b0;
    write_request = 1'b0;
    write_done = 1'b0;
  endfunction

  // both resets together, longer than either needs
  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  function automatic string after(input longint base, input longint value);
    return value < 0 ? "none" : $sformatf("X+%0d", value - base);
  endfunction

  // delay of a bit as the reads bracket it: set by edge seen-1, not yet by edge unseen-1
  function automatic string bracket(input string what, input longint base, input longint seen, input longint unseen);
    if (seen < 0) begin
      return $sformatf("%s never read as set", what);
    end
    if (unseen < 0) begin
      return $sformatf("%s set by +%0d (first read)", what, seen - 1 - base);
    end
    return $sformatf("%s set by +%0d, not by +%0d", what, seen - 1 - base, unseen - 1 - base);
  endfunction

  // dequantized sequence: a 16x16, a 4x8 and an 8x8 cu, the first beat of the 8x8 region faulty
  task automatic dq_case(input int fault, input bit rec_low, input bit halt);
    fault_kind = fault;
    rec_low_case = rec_low;
    halt_case = halt;
    watch_bit = ERROR_DQ;
    if (halt) begin
      write_register(ADDRESS_CONTROL, 32'h3);
    end
    reading = 1'b1;

    u_prediction.add_cu(make_descriptor(0, VVC, 4, 4, NO_SPLIT, 2, 0, DCT2, DCT2, LAMBDA), 64, 0, 1'b0);
    while (coef_taken[0] == 0) begin
      @(negedge clk);
    end
    u_prediction.add_cu(make_descriptor(1, VVC, 2, 3, NO_SPLIT, 2, 0, DCT2, DCT2, LAMBDA), 8, 0, 1'b0);
    while (coef_taken[1] == 0) begin
      @(negedge clk);
    end
    u_prediction.add_cu(make_descriptor(2, VVC, 3, 3, NO_SPLIT, 2, 0, DCT2, DCT2, LAMBDA), 16, 0, 1'b0);
    while (fault_edge < 0) begin
      @(negedge clk);
    end
    while (bound_edge < 0) begin
      @(negedge clk);
    end

    // clear the error once it has been read, and see that the lane sets it no second time
    if (rec_low && !halt) begin
      while (seen_edge < 0 && edge_count < fault_edge + LATE_LIMIT) begin
        @(negedge clk);
      end
      if (seen_edge >= 0) begin
        write_register(ADDRESS_ERROR, 32'hF);
        clear_edge = write_accept_edge;
        recheck = 1'b1;
      end
    end

    // clear the error once it has been read, and watch intake resume
    if (halt) begin
      while (seen_edge < 0 || edge_count < fault_edge + HALT_CLEAR) begin
        @(negedge clk);
      end
      write_register(ADDRESS_ERROR, 32'hF);
      clear_edge = write_accept_edge;
      while (halt_taken_edge < 0 && edge_count < clear_edge + 200) begin
        @(negedge clk);
      end
    end

    drain();
    while (recheck && edge_count < fault_edge + RECHECK_EDGES) begin
      @(negedge clk);
    end
    stop_reading();

    if (!bound_set) begin
      problem(bound_edge < 0 ? "no ERROR read accepted after X+64"
        : $sformatf("ERROR.DQ still 0 in the read accepted at %s", after(fault_edge, bound_edge)));
    end
    case_detail = $sformatf("X=%0d, %s", fault_edge, bracket("ERROR.DQ", fault_edge, seen_edge, unseen_edge));
    if (recheck) begin
      if (zero_edge < 0) begin
        problem($sformatf("ERROR.DQ not read as 0 after the clearing write at %s", after(fault_edge, clear_edge)));
      end
      if (again_edge >= 0) begin
        problem($sformatf("ERROR.DQ set again, read at %s after the clearing write at %s", after(fault_edge, again_edge),
          after(fault_edge, clear_edge)));
      end
      case_detail = {case_detail, $sformatf("; cleared at W=%s, read 0 from %s", after(fault_edge, clear_edge),
        after(fault_edge, zero_edge)), again_edge < 0 ? $sformatf(" to X+%0d", RECHECK_EDGES)
        : $sformatf(", set again by %s", after(fault_edge, again_edge - 1))};
    end
    if (halt) begin
      case_detail = {case_detail, $sformatf("; last edge a descriptor could be taken %s, clearing write accepted at W=%s, descriptor taken at %s",
        after(fault_edge, last_ready_edge), after(fault_edge, clear_edge),
        halt_taken_edge < clear_edge ? after(fault_edge, halt_taken_edge) : $sformatf("W+%0d", halt_taken_edge - clear_edge))};
      if (last_ready_edge > fault_edge + BOUND + 1) begin
        problem($sformatf("a descriptor could still be taken at %s", after(fault_edge, last_ready_edge)));
      end
      if (halt_taken_edge < 0) begin
        problem("the descriptor offered from X+66 was never taken");
      end else if (halt_taken_edge < clear_edge + 3) begin
        problem($sformatf("the descriptor offered from X+66 was taken at %s, before W+3", after(fault_edge, halt_taken_edge)));
      end else if (halt_taken_edge > clear_edge + 3) begin
        problem($sformatf("the descriptor was taken at W+%0d, after W+3", halt_taken_edge - clear_edge));
      end
    end
    if (unexpected != 0) begin
      problem($sformatf("ERROR showed bits 0x%0h", unexpected));
    end
    if (cost_records != 3 + int'(halt)) begin
      problem($sformatf("%0d cost records, expected %0d", cost_records, 3 + int'(halt)));
    end
  endtask

  // the load keeps a few descriptors waiting until the case stops it; tags 0 and 1 share
  // residual banks 0 and 1, so their residual writes meet each other's bank reads
  task automatic feed_load();
    int size;

    while (feeding) begin
      while (u_prediction.waiting() < LOAD_WAITING) begin
        size = LOAD_SIZES[load_next % 8];
        u_prediction.add_cu(make_descriptor(load_next % 2, load_next / 2 % 2, size, size, NO_SPLIT, 2, 0, DCT2, DCT2, LAMBDA),
          (1 << (2 * size)) / 4, 0, 1'b0);
        load_next++;
      end
      @(negedge clk);
    end
  endtask

  // error events offered while the residual banks serve the forward and distortion reads
  // of other cus, each just after a residual write was seen waiting for its bank
  task automatic load_case(input int kind);
    longint start;
    int     synced;
    int     late;
    int     missing;
    longint worst_seen;
    longint worst_unseen;
    longint worst_count_seen;
    longint worst_count_unseen;
    string  delays;

    watch_bit = kind == LOAD_UNSUPPORTED ? ERROR_UNSUPPORTED : ERROR_RESIDUAL;
    watch_count = kind == LOAD_UNSUPPORTED;
    if (watch_count) begin
      read_list.push_back(ADDRESS_REJECTED);
    end
    quantizer_latency = 8;
    cost_bursts = 1'b1;
    reading = 1'b1;
    load_next = 0;
    feeding = 1'b1;
    synced = 0;
    late = 0;
    missing = 0;
    worst_seen = -1;
    worst_unseen = -1;
    worst_count_seen = -1;
    worst_count_unseen = -1;
    delays = "";
    fork
      feed_load();
    join_none
    repeat (600) @(negedge clk);

    for (int index = 0; index < LOAD_EVENTS; index++) begin
      start = edge_count;
      while (long_wait_edge < start && edge_count < start + 10000) begin
        @(negedge clk);
      end
      if (long_wait_edge >= start) begin
        synced++;
      end
      new_event();
      case (kind)
        LOAD_UNSUPPORTED: u_prediction.add_cu(make_descriptor(3, VVC, 3, 3, ISP_HORIZONTAL, 4, 0, DCT2, DCT2, LAMBDA), 1, 0, 1'b1);
        LOAD_REGION: u_prediction.wrong_region_next();
        default: u_prediction.add_stray(3, 0);
      endcase
      while (event_edge < 0) begin
        @(negedge clk);
      end
      while (!(bound_edge >= 0 && (!watch_count || count_bound_edge >= 0)
               && ((seen_edge >= 0 && (!watch_count || count_seen_edge >= 0)) || edge_count > event_edge + LATE_LIMIT))) begin
        @(negedge clk);
      end

      if (!bound_set || (watch_count && !count_bound_changed)) begin
        late++;
      end
      if (seen_edge < 0 || (watch_count && count_seen_edge < 0)) begin
        missing++;
      end
      if (seen_edge >= 0 && seen_edge - event_edge > worst_seen) begin
        worst_seen = seen_edge - event_edge;
        worst_unseen = unseen_edge < 0 ? -1 : unseen_edge - event_edge;
      end
      if (watch_count && count_seen_edge >= 0 && count_seen_edge - event_edge > worst_count_seen) begin
        worst_count_seen = count_seen_edge - event_edge;
        worst_count_unseen = count_unseen_edge < 0 ? -1 : count_unseen_edge - event_edge;
      end
      delays = {delays, delays.len() == 0 ? "" : " ", seen_edge < 0 ? "-" : $sformatf("%0d", seen_edge - 1 - event_edge)};

      // clear the bit and see it read as 0 before the next event
      write_register(ADDRESS_ERROR, 32'hF);
      clear_edge = write_accept_edge;
      while (zero_edge < 0 && edge_count < clear_edge + 200) begin
        @(negedge clk);
      end
      if (zero_edge < 0) begin
        problem($sformatf("the bit did not read 0 after the clearing write at edge %0d", clear_edge));
      end
      if (watch_count) begin
        count_before++;
      end
      clear_edge = -1;
      repeat (40 + 29 * index) @(negedge clk);
    end

    feeding = 1'b0;
    drain();
    stop_reading();

    if (late != 0) begin
      problem($sformatf("%0d of %0d events not read by the taking edge +64, %0d not within %0d edges", late, LOAD_EVENTS,
        missing, LATE_LIMIT));
    end
    if (unexpected != 0) begin
      problem($sformatf("ERROR showed bits 0x%0h", unexpected));
    end
    case_detail = $sformatf("%0d events (%0d offered behind a residual write waiting 2 cycles or more), set by +[%s], worst %s",
      LOAD_EVENTS, synced, delays, bracket(watch_bit == ERROR_UNSUPPORTED ? "UNSUPPORTED" : "RESIDUAL", 0,
      worst_seen, worst_unseen));
    if (watch_count) begin
      case_detail = {case_detail, ", REJECTED worst ", bracket("change", 0, worst_count_seen, worst_count_unseen)};
    end
    case_detail = {case_detail, $sformatf("; longest residual wait %0d cycles, %0d cus", res_wait_longest, load_next)};
  endtask

  task automatic wait_edge(input longint edge_number);
    while (edge_count < edge_number) begin
      @(negedge clk);
    end
  endtask

  // one dequantized beat while no region is expected, either after both resets or
  // offered through a core reset of its own and taken once dq_ready rises
  task automatic dq_lone_case(input bit through_reset);
    longint low_edge;
    longint offer_edge;
    longint release_edge;

    watch_bit = ERROR_DQ;
    watch_bound = DQ_BOUND;
    reading = 1'b1;
    repeat (16) @(negedge clk);

    if (through_reset) begin
      rst_n = 1'b0;
      low_edge = edge_count + 1;
      repeat (4) @(negedge clk);
      u_quantizer.add_lone(0);
      while (!dq_valid) begin
        @(negedge clk);
      end
      offer_edge = edge_count + 1;
      wait_edge(low_edge + RESET_EDGES);
      rst_n = 1'b1;
      release_edge = edge_count + 1;
    end else begin
      u_quantizer.add_lone(0);
    end

    while (fault_edge < 0 && edge_count < limit_edge) begin
      @(negedge clk);
    end
    while (bound_edge < 0 || (seen_edge < 0 && edge_count < fault_edge + LATE_LIMIT)) begin
      @(negedge clk);
    end
    repeat (64) @(negedge clk);
    stop_reading();

    if (!bound_set) begin
      problem($sformatf("ERROR.DQ still 0 in the read accepted at %s", after(fault_edge, bound_edge)));
    end
    if (unexpected != 0) begin
      problem($sformatf("ERROR showed bits 0x%0h", unexpected));
    end
    case_detail = $sformatf("X=%0d, %s", fault_edge, bracket("ERROR.DQ", fault_edge, seen_edge, unseen_edge));
    if (through_reset) begin
      if (fault_edge < release_edge + 2) begin
        problem($sformatf("the beat was taken at F1+%0d, before F1+2", fault_edge - release_edge));
      end
      case_detail = {case_detail, $sformatf(", beat offered from R1+%0d and taken at F1+%0d", offer_edge - low_edge,
        fault_edge - release_edge)};
    end
  endtask

  // the distortion reads of the first 4x32 part of tag 0 and the forward reads of the
  // 4x32 cu of tag 1 take one word a cycle each from banks 0 and 1, and holding the last
  // beat of tag 1 until BANK_RELEASE edges after the part's last dequantized beat lines
  // them up, so both banks are busy for about 32 cycles while the second part's writes wait
  task automatic bank_case(input int kind);
    int     late;
    int     missing;
    int     outside;
    int     longest_before;
    longint worst_seen;
    longint worst_unseen;
    longint worst_count_seen;
    longint worst_count_unseen;
    string  delays;
    string  offers;
    string  stretches;

    watch_bit = kind == BANK_UNSUPPORTED ? ERROR_UNSUPPORTED : kind == BANK_BUSY_TAG ? ERROR_TAG : ERROR_RESIDUAL;
    watch_count = kind == BANK_UNSUPPORTED;
    watch_bound = RULE_BOUND;
    if (watch_count) begin
      read_list.push_back(ADDRESS_REJECTED);
    end
    reading = 1'b1;
    late = 0;
    missing = 0;
    outside = 0;
    worst_seen = -1;
    worst_unseen = -1;
    worst_count_seen = -1;
    worst_count_unseen = -1;
    delays = "";
    offers = "";
    stretches = "";

    for (int index = 0; index < BANK_EVENTS; index++) begin
      new_event();
      anchor_edge = -1;
      longest_before = res_wait_longest;
      res_wait_longest = 0;
      u_prediction.pause(0, 32);
      u_prediction.pause(1, 31);
      u_prediction.add_cu(make_descriptor(0, VVC, 3, 5, ISP_VERTICAL, 2, 0, DCT2, DCT2, LAMBDA), 64, 0, 1'b0);
      u_prediction.add_cu(make_descriptor(1, VVC, 2, 5, NO_SPLIT, 2, 0, DCT2, DCT2, LAMBDA), 32, 0, 1'b0);
      while (anchor_edge < 0) begin
        @(negedge clk);
      end
      wait_edge(anchor_edge + BANK_RELEASE);
      u_prediction.resume(1);
      wait_edge(anchor_edge + BANK_RELEASE + 2);
      u_prediction.resume(0);

      // a residual event goes in only while res_ready is high, so those are offered a
      // cycle apart around the start of the wait, and descriptors over its first half
      wait_edge(anchor_edge + BANK_OFFER + (kind == BANK_REGION || kind == BANK_STRAY ? index : 2 * index));
      case (kind)
        BANK_REGION: u_prediction.wrong_region_next();
        BANK_STRAY: u_prediction.add_stray(3, 0);
        BANK_UNSUPPORTED: u_prediction.add_cu(make_descriptor(3, VVC, 3, 3, ISP_HORIZONTAL, 4, 0, DCT2, DCT2, LAMBDA), 1, 0, 1'b1);
        default: u_prediction.add_extra(make_descriptor(1, VVC, 2, 2, NO_SPLIT, 2, 0, DCT2, DCT2, LAMBDA), 1'b1);
      endcase
      while (event_edge < 0) begin
        @(negedge clk);
      end
      while (!(bound_edge >= 0 && (!watch_count || count_bound_edge >= 0)
               && ((seen_edge >= 0 && (!watch_count || count_seen_edge >= 0)) || edge_count > event_edge + LATE_LIMIT))) begin
        @(negedge clk);
      end

      if (!bound_set || (watch_count && !count_bound_changed)) begin
        late++;
      end
      if (bound_edge - 1 > event_edge + BOUND || (watch_count && count_bound_edge - 1 > event_edge + BOUND)) begin
        outside++;
      end
      if (seen_edge < 0 || (watch_count && count_seen_edge < 0)) begin
        missing++;
      end
      if (seen_edge >= 0 && seen_edge - event_edge > worst_seen) begin
        worst_seen = seen_edge - event_edge;
        worst_unseen = unseen_edge < 0 ? -1 : unseen_edge - event_edge;
      end
      if (watch_count && count_seen_edge >= 0 && count_seen_edge - event_edge > worst_count_seen) begin
        worst_count_seen = count_seen_edge - event_edge;
        worst_count_unseen = count_unseen_edge < 0 ? -1 : count_unseen_edge - event_edge;
      end
      delays = {delays, delays.len() == 0 ? "" : " ", seen_edge < 0 ? "-" : $sformatf("%0d", seen_edge - 1 - event_edge)};
      offers = {offers, offers.len() == 0 ? "" : " ", $sformatf("%0d", event_edge - anchor_edge)};

      drain();
      stretches = {stretches, stretches.len() == 0 ? "" : " ", $sformatf("%0d", res_wait_longest)};
      if (longest_before > res_wait_longest) begin
        res_wait_longest = longest_before;
      end

      write_register(ADDRESS_ERROR, 32'hF);
      clear_edge = write_accept_edge;
      while (zero_edge < 0 && edge_count < clear_edge + 200) begin
        @(negedge clk);
      end
      if (zero_edge < 0) begin
        problem($sformatf("the bit did not read 0 after the clearing write at edge %0d", clear_edge));
      end
      if (watch_count) begin
        count_before++;
      end
      clear_edge = -1;
    end

    stop_reading();

    if (late != 0) begin
      problem($sformatf("%0d of %0d events not read by the taking edge +%0d, %0d not within %0d edges", late, BANK_EVENTS,
        RULE_BOUND, missing, LATE_LIMIT));
    end
    if (outside != 0) begin
      problem($sformatf("%0d events had no read between the taking edge +%0d and +%0d", outside, RULE_BOUND, BOUND));
    end
    if (res_wait_longest < RULE_WAIT) begin
      problem($sformatf("res_ready was low for at most %0d cycles with a beat offered, so no write waited %0d",
        res_wait_longest, RULE_WAIT));
    end
    if (unexpected != 0) begin
      problem($sformatf("ERROR showed bits 0x%0h", unexpected));
    end
    case_detail = $sformatf("%0d events taken at A+[%s] (A the last dequantized beat of tag 0 region 0), set by +[%s], worst %s",
      BANK_EVENTS, offers, delays, bracket(watch_bit == ERROR_UNSUPPORTED ? "UNSUPPORTED"
      : watch_bit == ERROR_TAG ? "TAG" : "RESIDUAL", 0, worst_seen, worst_unseen));
    if (watch_count) begin
      case_detail = {case_detail, ", REJECTED worst ", bracket("change", 0, worst_count_seen, worst_count_unseen)};
    end
    case_detail = {case_detail, $sformatf("; longest res_ready low with a beat offered %0d cycles (each round [%s])",
      res_wait_longest, stretches)};
  endtask

  task automatic run_case(input string name);
    longint span;

    if (case_name != "all" && case_name != name) begin
      return;
    end
    reset_bench();
    both_resets();
    span = name.substr(0, 3) == "load" ? LOAD_CASE_EDGES : CASE_EDGES;
    limit_edge = edge_count + span;
    fork
      begin
        case (name)
          "dq_tag": dq_case(FAULT_TAG, 1'b0, 1'b0);
          "dq_region": dq_case(FAULT_REGION, 1'b0, 1'b0);
          "dq_last": dq_case(FAULT_LAST, 1'b0, 1'b0);
          "dq_tag_rec_low": dq_case(FAULT_TAG, 1'b1, 1'b0);
          "dq_region_rec_low": dq_case(FAULT_REGION, 1'b1, 1'b0);
          "dq_last_rec_low": dq_case(FAULT_LAST, 1'b1, 1'b0);
          "halt_dq_tag": dq_case(FAULT_TAG, 1'b0, 1'b1);
          "halt_dq_region": dq_case(FAULT_REGION, 1'b0, 1'b1);
          "halt_dq_last": dq_case(FAULT_LAST, 1'b0, 1'b1);
          "halt_dq_tag_rec_low": dq_case(FAULT_TAG, 1'b1, 1'b1);
          "halt_dq_region_rec_low": dq_case(FAULT_REGION, 1'b1, 1'b1);
          "halt_dq_last_rec_low": dq_case(FAULT_LAST, 1'b1, 1'b1);
          "load_unsupported": load_case(LOAD_UNSUPPORTED);
          "load_residual_region": load_case(LOAD_REGION);
          "load_residual_free_tag": load_case(LOAD_STRAY);
          "bank_residual_region": bank_case(BANK_REGION);
          "bank_residual_free_tag": bank_case(BANK_STRAY);
          "bank_unsupported": bank_case(BANK_UNSUPPORTED);
          "bank_busy_tag": bank_case(BANK_BUSY_TAG);
          "dq_unexpected": dq_lone_case(1'b0);
          "dq_unexpected_after_reset": dq_lone_case(1'b1);
          default: problem("unknown case");
        endcase
      end
      begin
        while (edge_count < limit_edge) begin
          @(negedge clk);
        end
        problem($sformatf("watchdog: no end after %0d edges", span));
      end
    join_any
    disable fork;

    if (case_problem.len() == 0) begin
      passed++;
      $display("pass  %s  %s", name, case_detail);
    end else begin
      failed++;
      $display("FAIL  %s  %s%s%s", name, case_problem, case_detail.len() == 0 ? "" : "; ", case_detail);
    end
  endtask

  initial begin
    case_name = "all";
    void'($value$plusargs("case=%s", case_name));
    passed = 0;
    failed = 0;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rec_ready = 1'b1;
    cost_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    reset_bench();
    write_state = 0;
    clk = 1'b0;
    axi_phase = 1'b0;
    phase_sampled = 1'b0;
    axi_edge_now = 1'b0;
    edge_count = 0;
    started = 1'b1;

    run_case("dq_tag");
    run_case("dq_region");
    run_case("dq_last");
    run_case("dq_tag_rec_low");
    run_case("dq_region_rec_low");
    run_case("dq_last_rec_low");
    run_case("halt_dq_tag");
    run_case("halt_dq_region");
    run_case("halt_dq_last");
    run_case("halt_dq_tag_rec_low");
    run_case("halt_dq_region_rec_low");
    run_case("halt_dq_last_rec_low");
    run_case("load_unsupported");
    run_case("load_residual_region");
    run_case("load_residual_free_tag");
    run_case("bank_residual_region");
    run_case("bank_residual_free_tag");
    run_case("bank_unsupported");
    run_case("bank_busy_tag");
    run_case("dq_unexpected");
    run_case("dq_unexpected_after_reset");

    $display("error_timing: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
