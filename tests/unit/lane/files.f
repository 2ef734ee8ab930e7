rtl/rte_pkg.sv
rtl/macros/fakeregfile_128x64.sv
rtl/rte_sram_2p_128x64.sv
tests/unit/lane/icg_model.sv
rtl/rte_clock_gate.sv
rtl/rte_coef_table.sv
rtl/rte_mac_column.sv
rtl/rte_lane_sequencer.sv
rtl/rte_lane_staging.sv
rtl/rte_lane_scaling.sv
rtl/rte_lane.sv
tests/unit/lane/rte_matrix_pkg.sv
tests/unit/lane/rte_lane_tb.sv
tests/unit/lane/rte_coef_table_tb.sv
