rtl/rte_pkg.sv
rtl/rte_scoreboard.sv
tests/unit/control/scoreboard/rte_scoreboard_tb.sv
