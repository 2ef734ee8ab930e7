rtl/rte_pkg.sv
model/rte_model_pkg.sv
rtl/rte_fifo.sv
rtl/rte_residual_in.sv
tests/unit/control/residual_in/rte_residual_in_tb.sv
