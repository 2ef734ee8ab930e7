module rte_coef_table
  import rte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         scan_en,

  // forward lane port
  input  logic         forward_valid,
  input  logic         forward_standard,
  input  logic [1:0]   forward_type,
  input  logic [2:0]   forward_log2_size,
  input  logic         forward_first_half,
  input  logic [4:0]   forward_tap,
  output logic [127:0] forward_coefficients,

  // inverse lane port
  input  logic         inverse_valid,
  input  logic         inverse_standard,
  input  logic [1:0]   inverse_type,
  input  logic [2:0]   inverse_log2_size,
  input  logic         inverse_first_half,
  input  logic [4:0]   inverse_tap,
  output logic [127:0] inverse_coefficients
);

  localparam int PORTS = 2;
  localparam int CODES = 32;
  localparam int QUARTERS = 4;

  // dct-ii magnitudes by angle index m (angle m*pi/64); entry 0 is the dc value
  localparam logic [6:0] DCT2_VVC [32] = '{
    7'd64, 7'd90, 7'd90, 7'd90, 7'd89, 7'd88, 7'd87, 7'd85,
    7'd83, 7'd82, 7'd80, 7'd78, 7'd75, 7'd73, 7'd70, 7'd67,
    7'd64, 7'd61, 7'd57, 7'd54, 7'd50, 7'd46, 7'd43, 7'd38,
    7'd36, 7'd31, 7'd25, 7'd22, 7'd18, 7'd13, 7'd9, 7'd4
  };
  localparam logic [6:0] DCT2_AVS3 [32] = '{
    7'd32, 7'd45, 7'd45, 7'd45, 7'd44, 7'd44, 7'd43, 7'd43,
    7'd42, 7'd41, 7'd40, 7'd39, 7'd38, 7'd36, 7'd35, 7'd34,
    7'd32, 7'd30, 7'd29, 7'd27, 7'd25, 7'd23, 7'd21, 7'd19,
    7'd17, 7'd15, 7'd13, 7'd11, 7'd9, 7'd7, 7'd4, 7'd2
  };

  // dst-vii magnitudes S[1] to S[N] of the 4-, 8-, 16- and 32-point lists, one after another
  localparam logic [6:0] DST7_VVC [60] = '{
    7'd29, 7'd55, 7'd74, 7'd84,
    7'd17, 7'd32, 7'd46, 7'd60, 7'd71, 7'd78, 7'd85, 7'd86,
    7'd8, 7'd17, 7'd25, 7'd33, 7'd40, 7'd48, 7'd55, 7'd62,
    7'd68, 7'd73, 7'd77, 7'd81, 7'd85, 7'd87, 7'd88, 7'd88,
    7'd4, 7'd9, 7'd13, 7'd17, 7'd21, 7'd26, 7'd30, 7'd34,
    7'd38, 7'd42, 7'd46, 7'd50, 7'd53, 7'd56, 7'd60, 7'd63,
    7'd66, 7'd68, 7'd72, 7'd74, 7'd77, 7'd78, 7'd80, 7'd82,
    7'd84, 7'd85, 7'd86, 7'd87, 7'd88, 7'd89, 7'd90, 7'd90
  };
  localparam logic [6:0] DST7_AVS3 [60] = '{
    7'd15, 7'd27, 7'd37, 7'd42,
    7'd8, 7'd16, 7'd23, 7'd30, 7'd35, 7'd39, 7'd42, 7'd44,
    7'd4, 7'd8, 7'd13, 7'd17, 7'd20, 7'd24, 7'd28, 7'd31,
    7'd34, 7'd36, 7'd39, 7'd41, 7'd42, 7'd43, 7'd44, 7'd45,
    7'd2, 7'd4, 7'd6, 7'd9, 7'd11, 7'd13, 7'd15, 7'd17,
    7'd19, 7'd21, 7'd23, 7'd25, 7'd26, 7'd28, 7'd30, 7'd31,
    7'd33, 7'd34, 7'd36, 7'd37, 7'd38, 7'd39, 7'd40, 7'd41,
    7'd42, 7'd43, 7'd43, 7'd44, 7'd44, 7'd45, 7'd45, 7'd45
  };

  // A column keeps the position of an entry along its row (forward) or column
  // (inverse) of T and moves it by a fixed step each tap, in place of a
  // multiplier, so a port must see its taps in order from 0. The position is the
  // angle k*(2n+1) on a circle of 128 steps for dct-ii and (2k+1)(n+1) modulo
  // 2N + 1 for dst-vii. A shape is one size, half and type, numbered 0 to 14.
  // A request names it by the code {type, log2 N - 2, half}, whose 32 values all
  // have an entry, so that no constant list is read past its end. Type 3 reads
  // as dct-viii, and the half of a pass shorter than 32 points is ignored.
  function automatic int shape_of(input int code);
    int kind;
    int size;

    kind = (code / 8 > 2) ? 2 : code / 8;
    size = (code / 2) % 4;
    return 5 * kind + ((size == 3) ? 3 + code % 2 : size);
  endfunction

  function automatic int shape_size(input int shape);
    return (shape % 5 == 4) ? 3 : shape % 5;
  endfunction

  function automatic int shape_row(input int shape, input int column);
    case (shape % 5)
      0: return column % 4;
      1: return column % 8;
      2: return column;
      3: return column;
      default: return column + 16;
    endcase
  endfunction

  // position of tap 0 and step, {start, step}
  function automatic logic [13:0] walk(input int port, input int shape, input int column);
    int size;
    int points;
    int period;
    int row;
    int odd;
    int start;
    int step;

    size = shape_size(shape);
    points = 4 << size;
    period = 2 * points + 1;
    row = shape_row(shape, column);
    odd = 2 * row + 1;
    if (shape / 5 == int'(TR_DCT2)) begin
      start = (port == 0) ? (row << (3 - size)) % 128 : 0;
      step = (port == 0) ? (2 * row << (3 - size)) % 128 : (odd << (3 - size)) % 128;
    end else if (port == 0) begin
      start = (shape / 5 == int'(TR_DST7)) ? odd % period : (odd * points) % period;
      step = (shape / 5 == int'(TR_DST7)) ? odd : period - odd;
    end else begin
      start = (shape / 5 == int'(TR_DST7)) ? row + 1 : points - row;
      step = 2 * start;
    end
    return {7'(start), 7'(step)};
  endfunction

  // parity of (2k+1)(n+1) and the dct-viii row sign at a tap of the given parity
  function automatic logic [1:0] parities(input int port, input int shape, input int column, input logic tap_odd);
    logic kind8;
    logic reversed;

    kind8 = (shape / 5 == int'(TR_DCT8));
    reversed = (shape_row(shape, column) % 2 == 1);
    if (port == 0) begin
      return {kind8 ? tap_odd : !tap_odd, kind8 && reversed};
    end
    return {(shape_row(shape, column) % 2 == 0) ^ kind8, kind8 && tap_odd};
  endfunction

  // zero, sign and list index of an entry from its position
  function automatic logic [6:0] fold(
    input logic [6:0] position,
    input logic [1:0] kind,
    input logic [1:0] size,
    input logic [1:0] parity
  );
    logic [6:0] points;
    logic [6:0] period;
    logic [6:0] index;

    if (kind == TR_DCT2) begin
      index = position[5] ? 7'd32 - {2'b00, position[4:0]} : {2'b00, position[4:0]};
      return {1'b0, position[6] ^ position[5], index[4:0]};
    end
    points = 7'd4 << size;
    period = (7'd8 << size) + 7'd1;
    index = (position <= points) ? position : period - position;
    return {position == 7'd0, (position[0] != parity[1]) ^ parity[0], 5'(index - 7'd1)};
  endfunction

  // coefficient of an entry {zero, negative, index} as sign and magnitude
  function automatic logic [COEF_BITS-1:0] list_value(input int standard, input int kind, input int size,
                                                       input logic [6:0] entry);
    logic [6:0] magnitude;

    if (kind == int'(TR_DCT2)) begin
      magnitude = (standard == int'(STD_AVS3)) ? DCT2_AVS3[entry[4:0]] : DCT2_VVC[entry[4:0]];
    end else if (standard == int'(STD_AVS3)) begin
      magnitude = DST7_AVS3[(4 << size) - 4 + int'(entry[4:0]) % (4 << size)];
    end else begin
      magnitude = DST7_VVC[(4 << size) - 4 + int'(entry[4:0]) % (4 << size)];
    end
    return entry[6] ? '0 : {entry[5], magnitude};
  endfunction

  function automatic logic [6:0] advance(input logic [6:0] position, input logic [6:0] step, input logic [1:0] kind, input logic [1:0] size);
    logic [7:0] sum;
    logic [7:0] period;

    sum = {1'b0, position} + {1'b0, step};
    period = (8'd8 << size) + 8'd1;
    if (kind == TR_DCT2) begin
      return sum[6:0];
    end
    return (sum >= period) ? 7'(sum - period) : sum[6:0];
  endfunction

  logic       gated_clk;
  logic       port_valid [PORTS];
  logic       port_standard [PORTS];
  logic [1:0] port_type [PORTS];
  logic [1:0] port_size [PORTS];
  logic       port_first_half [PORTS];
  logic [4:0] port_tap [PORTS];

  // unit clock gate; a request leaves no work for a later cycle, so the
  // request itself is the busy term
  rte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (forward_valid || inverse_valid || reset_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign port_valid[0] = forward_valid;
  assign port_standard[0] = forward_standard;
  assign port_type[0] = forward_type;
  assign port_size[0] = 2'(forward_log2_size - 3'd2);
  assign port_first_half[0] = forward_first_half;
  assign port_tap[0] = forward_tap;
  assign port_valid[1] = inverse_valid;
  assign port_standard[1] = inverse_standard;
  assign port_type[1] = inverse_type;
  assign port_size[1] = 2'(inverse_log2_size - 3'd2);
  assign port_first_half[1] = inverse_first_half;
  assign port_tap[1] = inverse_tap;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [4:0]   code;
    logic [4:0]   last_code [QUARTERS];
    logic [3:0]   last_standard;
    logic [3:0]   last_tap_odd;
    logic [4:0]   tap_mask;
    logic         restart;
    logic         round_end;
    logic [3:0]   first_certain;
    logic [3:0]   first_possible;
    logic [127:0] coefficients;

    assign code = {port_type[port], port_size[port], port_first_half[port]};
    assign restart = (port_tap[port] == 5'd0);
    assign tap_mask = {port_size[port] == 2'd3, port_size[port] >= 2'd2, port_size[port] != 2'd0, 2'b11};
    assign round_end = (port_tap[port] == tap_mask);

    // The output takes the first tap's constant in place of the value of the
    // fold. That select is known a cycle early from the order of the taps: a
    // first tap follows a round's last tap or an idle cycle, and after a first
    // tap comes tap 0 again or tap 1, which bit 0 tells apart. One copy for
    // each quarter of the columns keeps the select off the broadcast of the tap.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        first_certain <= '1;
        first_possible <= '0;
      end else begin
        first_certain <= {QUARTERS{!port_valid[port] || round_end}};
        first_possible <= {QUARTERS{port_valid[port] && restart}};
      end
    end

    // the shape of the last request, one copy for each quarter of the columns
    always_ff @(posedge gated_clk) begin
      if (port_valid[port]) begin
        last_code <= '{QUARTERS{code}};
        last_standard <= {QUARTERS{port_standard[port]}};
        last_tap_odd <= {QUARTERS{port_tap[port][0]}};
      end
    end

    for (genvar column = 0; column < MAC_COLUMNS; column++) begin : g_column
      logic [COEF_BITS-1:0] first_value [2][CODES];
      logic [6:0]           second_fold [CODES];
      logic [6:0]           third_position [CODES];
      logic [6:0]           step [CODES];
      logic [7:0]           step_back [CODES];
      logic [1:0]           following_parity [CODES];
      logic [4:0]           shape_code;
      logic [1:0]           last_type;
      logic [1:0]           last_size;
      logic [7:0]           ahead;
      logic [7:0]           ahead_back;
      logic [6:0]           position;
      logic [6:0]           folded;
      logic                 first;
      logic [6:0]           magnitude;
      logic [COEF_BITS-1:0] coefficient;

      // the first taps of every shape are constants
      for (genvar index = 0; index < CODES; index++) begin : g_code
        localparam int          SHAPE = shape_of(index);
        localparam logic [13:0] WALK = walk(port, SHAPE, column);
        localparam logic [1:0]  KIND = 2'(SHAPE / 5);
        localparam logic [1:0]  SIZE = 2'(shape_size(SHAPE));
        localparam logic [6:0]  FIRST = fold(WALK[13:7], KIND, SIZE, parities(port, SHAPE, column, 1'b0));
        localparam logic [6:0]  SECOND = advance(WALK[13:7], WALK[6:0], KIND, SIZE);
        localparam int          PERIOD = (KIND == TR_DCT2) ? 128 : (8 << SIZE) + 1;

        assign first_value[STD_VVC][index] = list_value(int'(STD_VVC), int'(KIND), int'(SIZE), FIRST);
        assign first_value[STD_AVS3][index] = list_value(int'(STD_AVS3), int'(KIND), int'(SIZE), FIRST);
        assign second_fold[index] = fold(SECOND, KIND, SIZE, parities(port, SHAPE, column, 1'b1));
        assign third_position[index] = advance(SECOND, WALK[6:0], KIND, SIZE);
        assign step[index] = WALK[6:0];
        assign step_back[index] = 8'(int'(WALK[6:0]) - PERIOD);
        assign following_parity[index] = last_tap_odd[column / 4] ? parities(port, SHAPE, column, 1'b1) :
                                                                    parities(port, SHAPE, column, 1'b0);
      end

      assign shape_code = last_code[column / 4];
      assign last_type = shape_code[4:3];
      assign last_size = shape_code[2:1];

      // the step taken with and without the wrap at the period, side by side
      assign ahead = {1'b0, position} + {1'b0, step[shape_code]};
      assign ahead_back = {1'b0, position} + step_back[shape_code];

      // the position runs a tap ahead of the fold, so that the step and the
      // fold each have a cycle of their own
      always_ff @(posedge gated_clk) begin
        if (port_valid[port]) begin
          position <= restart ? third_position[code] : ahead_back[7] ? ahead[6:0] : ahead_back[6:0];
          folded <= restart ? second_fold[code] : fold(position, last_type, last_size, following_parity[shape_code]);
        end
      end

      // the first tap reads the request's shape, every later tap the shape
      // registered with the tap before it
      always_comb begin
        if (last_type == TR_DCT2) begin
          magnitude = (last_standard[column / 4] == STD_AVS3) ? DCT2_AVS3[folded[4:0]] : DCT2_VVC[folded[4:0]];
        end else begin
          case ({last_standard[column / 4], last_size})
            3'b000: magnitude = DST7_VVC[6'(folded[1:0])];
            3'b001: magnitude = DST7_VVC[4 + folded[2:0]];
            3'b010: magnitude = DST7_VVC[12 + folded[3:0]];
            3'b011: magnitude = DST7_VVC[28 + folded[4:0]];
            3'b100: magnitude = DST7_AVS3[6'(folded[1:0])];
            3'b101: magnitude = DST7_AVS3[4 + folded[2:0]];
            3'b110: magnitude = DST7_AVS3[12 + folded[3:0]];
            default: magnitude = DST7_AVS3[28 + folded[4:0]];
          endcase
        end
      end

      // sign and magnitude, which the column's booth recoding takes without a
      // negation
      assign first = first_certain[column / 4] || (first_possible[column / 4] && !port_tap[port][0]);
      assign coefficient = first ? first_value[port_standard[port]][code] : folded[6] ? '0 : {folded[5], magnitude};

      always_ff @(posedge gated_clk) begin
        if (port_valid[port]) begin
          coefficients[COEF_BITS*column +: COEF_BITS] <= coefficient;
        end
      end
    end

    // a tap other than 0 follows its predecessor with the same shape and
    // standard, and no tap passes the last of its size
    tap_order: assert property (@(posedge clk) disable iff (!rst_n)
      port_valid[port] && !restart |-> $past(port_valid[port]) && (port_tap[port] == $past(port_tap[port]) + 5'd1) &&
                                       (port_type[port] == $past(port_type[port])) && (port_size[port] == $past(port_size[port])) &&
                                       (port_first_half[port] == $past(port_first_half[port])) &&
                                       (port_standard[port] == $past(port_standard[port])));

    tap_range: assert property (@(posedge clk) disable iff (!rst_n)
      port_valid[port] |-> (port_tap[port] <= tap_mask));

    first_known: assert property (@(posedge clk) disable iff (!rst_n)
      port_valid[port] |-> ((first_certain[0] || (first_possible[0] && !port_tap[port][0])) == restart));
  end

  assign forward_coefficients = g_port[0].coefficients;
  assign inverse_coefficients = g_port[1].coefficients;

endmodule
