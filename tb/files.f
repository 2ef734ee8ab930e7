tests/unit/control/icg_model.sv
rtl/rte_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
model/rte_model_pkg.sv
tb/rte_tb_pkg.sv
tb/rte_tb_quantizer.sv
tb/bullhead_rte_tb.sv
tb/bullhead_rte_gate_tb.sv
