package rte_tb_pkg;

  // descriptor fields
  localparam int VVC = 0;
  localparam int AVS3 = 1;

  localparam int DCT2 = 0;
  localparam int DST7 = 1;
  localparam int DCT8 = 2;

  localparam int NO_SPLIT = 0;
  localparam int ISP_HORIZONTAL = 1;
  localparam int ISP_VERTICAL = 2;
  localparam int SBT_VERTICAL = 3;
  localparam int SBT_HORIZONTAL = 4;
  localparam int TREE_HORIZONTAL = 5;
  localparam int TREE_VERTICAL = 6;

  // registers
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR = 8'h0C;
  localparam logic [7:0] ADDRESS_CU_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_REGION_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_REJECTED = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h52544501;
  localparam logic [31:0] CONTROL_RESET = 32'h00000001;

  localparam int ERROR_UNSUPPORTED = 0;
  localparam int ERROR_RESIDUAL = 1;
  localparam int ERROR_DQ = 2;
  localparam int ERROR_TAG = 3;

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  // residual patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_SMALL = 1;
  localparam int PATTERN_EXTREME = 2;
  localparam int PATTERN_FLAT = 3;
  localparam int PATTERN_FULL_RANGE = 4;
  localparam int PATTERN_ZERO = 5;

  typedef struct packed {
    logic [63:0] descriptor;
    logic        fixed_tag;
    logic        busy_tag;
    logic        closing_only;
    logic [3:0]  pattern;
    logic [31:0] seed;
  } cu_spec_t;

  typedef struct packed {
    logic [31:0] seed;
    logic [15:0] latency;
    logic [15:0] capacity;
    logic        streaming;
    logic [7:0]  ready_percent;
    logic [15:0] stall_per_mille;
    logic [15:0] stall_length;
    logic [7:0]  gap_percent;
    logic [7:0]  noise_percent;
  } quantizer_settings_t;

  typedef struct packed {
    logic [7:0]  ready_percent;
    logic [15:0] stall_per_mille;
    logic [15:0] stall_length;
  } ready_settings_t;

  function automatic logic [63:0] make_descriptor(
    input int tag,
    input int standard,
    input int log2_width,
    input int log2_height,
    input int split,
    input int parts,
    input int position,
    input int type_horizontal,
    input int type_vertical,
    input int unsigned lambda
  );
    logic [63:0] descriptor;

    descriptor = '0;
    descriptor[1:0] = tag[1:0];
    descriptor[2] = standard[0];
    descriptor[5:3] = log2_width[2:0];
    descriptor[8:6] = log2_height[2:0];
    descriptor[11:9] = split[2:0];
    descriptor[12] = (parts == 4);
    descriptor[13] = position[0];
    descriptor[15:14] = type_horizontal[1:0];
    descriptor[17:16] = type_vertical[1:0];
    descriptor[41:18] = lambda[23:0];
    return descriptor;
  endfunction

  function automatic cu_spec_t make_spec(input logic [63:0] descriptor, input int pattern, input int unsigned seed);
    cu_spec_t spec;

    spec = '0;
    spec.descriptor = descriptor;
    spec.pattern = pattern[3:0];
    spec.seed = seed;
    return spec;
  endfunction

  // xorshift, so that every simulator draws the same stimulus from a seed
  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned next;

    next = value == 0 ? 32'h2545f491 : value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned mix(input int unsigned seed, input int x, input int y);
    return xorshift(xorshift(xorshift(seed ^ (x * 32'h9e3779b1) ^ (y * 32'h85ebca77))));
  endfunction

  function automatic int sample_value(input int pattern, input int unsigned seed, input int x, input int y);
    int unsigned value;

    value = mix(seed, x, y);
    case (pattern)
      PATTERN_SMALL: return int'(value % 65) - 32;
      PATTERN_EXTREME: return ((x + y + int'(seed[0])) % 2 == 0) ? 1023 : -1023;
      PATTERN_FLAT: return seed[1] ? -1023 : 1023;
      PATTERN_FULL_RANGE: return int'(value % 65536) - 32768;
      PATTERN_ZERO: return 0;
      default: return int'(value % 2047) - 1023;
    endcase
  endfunction

  // unit clock gates, found by instance name where the design keeps its hierarchy
  localparam int UNIT_GATES = 5;
  localparam string UNIT_NAMES [UNIT_GATES] = '{"u_fwd_lane", "u_inv_lane", "u_coef_table", "u_distortion", "u_residual_banks"};

  int     gate_found [UNIT_GATES] = '{default: 0};
  longint gate_edges [UNIT_GATES] = '{default: 0};
  longint gate_parked_edges [UNIT_GATES] = '{default: 0};
  bit     gates_parked = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a netlist may write the hierarchy separator as '.' or '/'
  function automatic int unit_gate(input string path);
    for (int unit = 0; unit < UNIT_GATES; unit++) begin
      if (contains(path, {UNIT_NAMES[unit], ".u_clock_gate.u_cell"}) || contains(path, {UNIT_NAMES[unit], "/u_clock_gate.u_cell"})) begin
        return unit;
      end
    end
    return -1;
  endfunction

  function automatic logic [15:0] sample_bits(input int value);
    return value[15:0];
  endfunction

  function automatic int sample_of(input logic [15:0] bits);
    return int'(signed'(bits));
  endfunction

endpackage
