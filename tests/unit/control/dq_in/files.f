rtl/rte_fifo.sv
rtl/rte_dq_in.sv
tests/unit/control/dq_in/rte_dq_in_tb.sv
