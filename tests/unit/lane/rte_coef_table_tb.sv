module rte_coef_table_tb;
  import rte_pkg::*;
  import rte_matrix_pkg::*;

  localparam int PORTS = 2;
  localparam int ROUNDS = 3;
  localparam int SHAPES = 30;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         reset_active;
  logic         valid [PORTS];
  logic         standard [PORTS];
  logic [1:0]   kind [PORTS];
  logic [2:0]   log2_points [PORTS];
  logic         first_half [PORTS];
  logic [4:0]   tap [PORTS];
  logic [127:0] coefficients [PORTS];
  int           passed;
  int           failed;
  int           checked [PORTS];

  always #5 clk = !clk;

  always @(posedge clk) begin
    reset_active <= !rst_n;
  end

  rte_coef_table u_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_active         (reset_active),
    .scan_en              (1'b0),
    .forward_valid        (valid[0]),
    .forward_standard     (standard[0]),
    .forward_type         (kind[0]),
    .forward_log2_size    (log2_points[0]),
    .forward_first_half   (first_half[0]),
    .forward_tap          (tap[0]),
    .forward_coefficients (coefficients[0]),
    .inverse_valid        (valid[1]),
    .inverse_standard     (standard[1]),
    .inverse_type         (kind[1]),
    .inverse_log2_size    (log2_points[1]),
    .inverse_first_half   (first_half[1]),
    .inverse_tap          (tap[1]),
    .inverse_coefficients (coefficients[1])
  );

  // standard, type, log2 N and half of a shape number, 15 shapes for each standard
  function automatic void shape_of(int shape, output int shape_standard, output int shape_kind,
                                   output int shape_log2, output int shape_half);
    int rank;

    shape_standard = shape / 15;
    rank = shape % 15;
    shape_kind = rank / 5;
    shape_log2 = (rank % 5 == 4) ? 5 : rank % 5 + 2;
    shape_half = (rank % 5 == 4) ? 1 : 0;
  endfunction

  // Every shape gets a few rounds, with idle cycles and first taps that wait.
  // The inverse port takes the shapes in another order, so that the two ports
  // differ, and requests change at the falling edge.
  task automatic drive(int port);
    for (int index = 0; index < SHAPES; index++) begin
      int shape_standard;
      int shape_kind;
      int shape_log2;
      int shape_half;

      shape_of((index + 7 * port) % SHAPES, shape_standard, shape_kind, shape_log2, shape_half);
      for (int round = 0; round < ROUNDS; round++) begin
        if ($urandom_range(3) == 0) begin
          valid[port] = 1'b0;
          @(negedge clk);
        end
        valid[port] = 1'b1;
        standard[port] = 1'(shape_standard);
        kind[port] = 2'(shape_kind);
        log2_points[port] = 3'(shape_log2);
        first_half[port] = 1'(shape_half);
        tap[port] = '0;
        repeat ($urandom_range(2)) @(negedge clk);
        for (int next = 0; next < (1 << shape_log2); next++) begin
          tap[port] = 5'(next);
          @(negedge clk);
        end
      end
    end
    valid[port] = 1'b0;
  endtask

  // a request is taken at the rising edge, and its coefficients are checked at
  // the falling edge after it
  for (genvar port = 0; port < PORTS; port++) begin : g_check
    bit pending;
    int request_standard;
    int request_kind;
    int request_points;
    int request_first;
    int request_tap;

    always @(posedge clk) begin
      pending = rst_n && valid[port];
      request_standard = int'(standard[port]);
      request_kind = int'(kind[port]);
      request_points = 1 << log2_points[port];
      request_first = (log2_points[port] == 3'd5 && first_half[port]) ? 16 : 0;
      request_tap = int'(tap[port]);
    end

    always @(negedge clk) begin
      if (pending) begin
        bit wrong;

        wrong = 1'b0;
        for (int column = 0; column < MAC_COLUMNS; column++) begin
          logic [COEF_BITS-1:0] coefficient;
          int                   actual;
          int                   output_index;
          int                   expected;

          coefficient = coefficients[port][COEF_BITS*column +: COEF_BITS];
          actual = coefficient[COEF_BITS-1] ? -int'(coefficient[COEF_BITS-2:0]) : int'(coefficient[COEF_BITS-2:0]);
          output_index = request_first + column % request_points;
          expected = (port == 0) ? matrix(request_standard, request_kind, request_points, output_index, request_tap) :
                                   matrix(request_standard, request_kind, request_points, request_tap, output_index);
          if (actual !== expected) begin
            $error("port %0d: standard %0d type %0d N %0d first %0d tap %0d column %0d: %0d, expected %0d", port,
                   request_standard, request_kind, request_points, request_first, request_tap, column, actual,
                   expected);
            wrong = 1'b1;
          end
        end
        if (wrong) begin
          failed++;
        end else begin
          passed++;
        end
        checked[port]++;
      end
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    checked = '{0, 0};
    valid = '{1'b0, 1'b0};
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    fork
      drive(0);
      drive(1);
    join

    // a reset that cuts a round short, then a round from its first tap
    valid[0] = 1'b1;
    standard[0] = 1'b1;
    kind[0] = 2'd1;
    log2_points[0] = 3'd4;
    first_half[0] = 1'b0;
    for (int next = 0; next < 5; next++) begin
      tap[0] = 5'(next);
      @(negedge clk);
    end
    rst_n = 1'b0;
    valid[0] = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int next = 0; next < 16; next++) begin
      valid[0] = 1'b1;
      tap[0] = 5'(next);
      @(negedge clk);
    end
    valid[0] = 1'b0;
    repeat (3) @(negedge clk);

    $display("coefficient table: %0d forward and %0d inverse requests checked", checked[0], checked[1]);
    $display("coef_table: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "coefficient table test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "coefficient table test timed out");
  end

endmodule
