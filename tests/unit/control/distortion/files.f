rtl/rte_pkg.sv
rtl/rte_clock_gate.sv
tests/unit/control/icg_model.sv
rtl/rte_fifo.sv
rtl/rte_distortion.sv
tests/unit/control/distortion/rte_distortion_tb.sv
