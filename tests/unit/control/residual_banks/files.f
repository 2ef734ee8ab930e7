rtl/rte_clock_gate.sv
rtl/rte_sram_sp_256x64.sv
rtl/macros/fakeram_256x64.sv
tests/unit/control/icg_model.sv
rtl/rte_residual_banks.sv
tests/unit/control/residual_banks/rte_residual_banks_tb.sv
