# release 4.0 is laid out in 3.0's outline and pins, from the thrice-patched
# RTL, with the changes of the power plan (Bullhead-RTE release 4.0 power
# recovery plan)

# clock tree: the root of each gated net behind a register-group gate is
# sized to its load, because a BUFx24 at each of those roots drew 3.5 mW on
# the workload (power breakdown of release 3.1, clock tree buffers)
set clock_root_buffer $clock_buffers
lappend clock_root_buffer BUFx24_ASAP7_75t_L

# each macro clock passes its wrapper's access gate ahead of its buffer, and
# the gate's delay at that load, as seen in the first tree, counts into the
# first choice of the feed
set access_gate_delay 20.0
set access_gate_patterns {*.u_access_gate.u_cell *.u_read_gate.u_cell *.u_write_gate.u_cell}

# register-group gates of up to this many registers drive them without a
# cluster buffer (Bullhead-RTE release 4.0 power recovery plan, F3)
set register_gate_pattern {*clockgate$_*}
set direct_gate_sinks 16
set direct_gate_span 20
