module bullhead_rte_gate_tb;

  bullhead_rte_tb u_bench ();

  // every kit clock gate gets a monitor, which counts the edges of the unit gates
  bind ICGx2_ASAP7_75t_R rte_tb_gate_monitor u_gate_monitor (.gated_clk(GCLK));

endmodule

module rte_tb_gate_monitor (
  input logic gated_clk
);

  import rte_tb_pkg::*;

  int unit;

  initial begin
    unit = unit_gate($sformatf("%m"));
    if (unit >= 0) begin
      gate_found[unit]++;
    end
  end

  always @(posedge gated_clk) begin
    if (unit >= 0) begin
      gate_edges[unit]++;
      if (gates_parked) begin
        gate_parked_edges[unit]++;
      end
    end
  end

endmodule
