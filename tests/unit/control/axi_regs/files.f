rtl/rte_pkg.sv
rtl/rte_clock_gate.sv
tests/unit/control/icg_model.sv
rtl/rte_axi_regs.sv
tests/unit/control/axi_regs/rte_axi_regs_tb.sv
