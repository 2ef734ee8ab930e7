package rte_error_pkg;

  // faults on the first dequantized beat of a region
  localparam int FAULT_NONE = 0;
  localparam int FAULT_TAG = 1;
  localparam int FAULT_REGION = 2;
  localparam int FAULT_LAST = 3;

  localparam longint NEVER = 64'h3fffffffffffffff;

endpackage
