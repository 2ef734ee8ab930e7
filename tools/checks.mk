# simulator for the project's own checks, in four states from an unknown
# start, with a tick of 1 ps
CHECK_SIM = poppy sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS)

# place and route tool for the checks on DEF, netlist and parasitics
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# tops, a file of library cells used only where instantiated, and zero-delay
# netlist runs with the cells' specify blocks off
check_sim_tops = $(addprefix --top ,$(1))
CHECK_SIM_LIBRARY := -v
CHECK_SIM_NETLIST := -nospecify

# activity of the nets below instance $(2) from $(3) ns to the end of the run,
# written as SAIF to $(1)
check_sim_activity = --activity $(1) --activity-scope $(2) --activity-from $$(awk -v ns=$(3) 'BEGIN { printf "%d", ns * 1000 }')
