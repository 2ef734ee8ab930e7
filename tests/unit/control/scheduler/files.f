rtl/rte_pkg.sv
model/rte_model_pkg.sv
rtl/rte_desc_in.sv
rtl/rte_scoreboard.sv
rtl/rte_scheduler.sv
tests/unit/control/scheduler/rte_scheduler_tb.sv
