model/rte_model_pkg.sv
tests/model_check/model_check_tb.sv
