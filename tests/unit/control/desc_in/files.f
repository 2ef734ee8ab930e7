rtl/rte_pkg.sv
rtl/rte_desc_in.sv
tests/unit/control/desc_in/rte_desc_in_tb.sv
