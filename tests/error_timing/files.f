tests/unit/control/icg_model.sv
tb/rte_tb_pkg.sv
tests/error_timing/rte_error_pkg.sv
tests/error_timing/rte_error_quantizer.sv
tests/error_timing/rte_error_prediction.sv
tests/error_timing/bullhead_rte_error_tb.sv
