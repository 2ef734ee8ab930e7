First synthesis of the full RTL
-------------------------------

The first full RTL gave 67,333 cells (11,905 registers, 1,054 inferred clock
gates) against the planned 50,000. The coefficient table alone had 16,137 cells
against 8,000. The floorplan came out at 202.2 x 126.4 um (53.6%).

Placement missed the clock by 282.5 ps at 942 endpoints. Grouped by the unit of
the start and end register:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_fwd_lane.u_sequencer``
     - ``u_coef_table.port_coefficients``
     - 117
     - -282.5
   * - ``u_inv_lane.u_sequencer``
     - ``u_coef_table.port_coefficients``
     - 114
     - -249.7
   * - ``u_distortion.rate_a``
     - ``u_distortion.product_high_b``
     - 16
     - -204.7
   * - ``u_distortion.difference_c``
     - ``u_distortion.square_d``
     - 39
     - -180.5
   * - ``u_inv_lane.u_sequencer.round_shift``
     - ``u_inv_lane.u_scaling.scaled``
     - 243
     - -169.7
   * - ``u_fwd_lane.u_sequencer.round_shift``
     - ``u_fwd_lane.u_scaling.scaled``
     - 242
     - -154.6
   * - ``u_residual_banks.distortion_read_data``
     - ``u_distortion.difference_c``
     - 4
     - -115.0

The worst path ran from the sequencer's pass size and type through the table's
index and sign logic into the coefficient register in one cycle, about 1.5 ns of
logic by the synthesis estimate. These are RTL stages that placement can't
close, and they went back to the lane and distortion units.

The equivalence check found a difference at the write data of the inverse
lane's first transpose buffer (``wdata_in[63]``). The RTL leaves values open
where the table reads past the end of a 60-entry array, and the check demanded
that the netlist match every one of them, which no netlist does. The check now
lets such a value take any value, but only where the reference lists one, and
says so in its log. The log lines are kept with the tools.
