rtl/rte_fifo.sv
rtl/rte_coef_out.sv
tests/unit/control/coef_out/rte_coef_out_tb.sv
