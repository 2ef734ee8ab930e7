`timescale 1ns/1ps

module gate_activity;

  // each gate's enable as its latch takes it, at every rising clk edge, and
  // the first edge, so that the windows can be counted in edges afterwards
  `define GATE(name, path) \
    initial begin : g_``name \
      logic value; \
      value = 1'bx; \
      forever begin \
        @(posedge bullhead_rte_tb.dut.clk); \
        if (path.enable !== value) begin \
          value = path.enable; \
          $display("GATE %s %b %0.3f", `"path`", value, $realtime / 1ns); \
        end \
      end \
    end

  `GATE(fwd_unit, bullhead_rte_tb.dut.u_fwd_lane.u_clock_gate)
  `GATE(inv_unit, bullhead_rte_tb.dut.u_inv_lane.u_clock_gate)
  `GATE(table_unit, bullhead_rte_tb.dut.u_coef_table.u_clock_gate)
  `GATE(distortion_unit, bullhead_rte_tb.dut.u_distortion.u_clock_gate)
  `GATE(banks_unit, bullhead_rte_tb.dut.u_residual_banks.u_clock_gate)
  `GATE(fwd_read_0, bullhead_rte_tb.dut.u_fwd_lane.g_transpose[0].u_transpose.u_read_gate)
  `GATE(fwd_write_0, bullhead_rte_tb.dut.u_fwd_lane.g_transpose[0].u_transpose.u_write_gate)
  `GATE(fwd_read_1, bullhead_rte_tb.dut.u_fwd_lane.g_transpose[1].u_transpose.u_read_gate)
  `GATE(fwd_write_1, bullhead_rte_tb.dut.u_fwd_lane.g_transpose[1].u_transpose.u_write_gate)
  `GATE(inv_read_0, bullhead_rte_tb.dut.u_inv_lane.g_transpose[0].u_transpose.u_read_gate)
  `GATE(inv_write_0, bullhead_rte_tb.dut.u_inv_lane.g_transpose[0].u_transpose.u_write_gate)
  `GATE(inv_read_1, bullhead_rte_tb.dut.u_inv_lane.g_transpose[1].u_transpose.u_read_gate)
  `GATE(inv_write_1, bullhead_rte_tb.dut.u_inv_lane.g_transpose[1].u_transpose.u_write_gate)
  `GATE(bank_0, bullhead_rte_tb.dut.u_residual_banks.g_bank[0].u_residual_bank.u_access_gate)
  `GATE(bank_1, bullhead_rte_tb.dut.u_residual_banks.g_bank[1].u_residual_bank.u_access_gate)
  `GATE(bank_2, bullhead_rte_tb.dut.u_residual_banks.g_bank[2].u_residual_bank.u_access_gate)
  `GATE(bank_3, bullhead_rte_tb.dut.u_residual_banks.g_bank[3].u_residual_bank.u_access_gate)

  initial begin
    @(posedge bullhead_rte_tb.dut.clk);
    $display("EDGE %0.3f", $realtime / 1ns);
  end

endmodule
