Second version of the full RTL
------------------------------

In the next RTL the coefficient table registers its folded index in every
column ahead of the coefficient register, and the distortion paths of the
first run no longer miss. The netlist has 63,734 cells (12,371 registers, 1,093 clock gates) and
13,232 um2. The floorplan is 198.8 x 124.2 um at 53.9%, and placement adds taps,
scan flops and buffers up to 59%. Functional mode misses by 44.5 ps at 49
endpoints, within the -50 ps allowed at placement. Shift mode has 5.4 ns to
spare.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - port ``rec_ready``
     - ``u_recon_out.rec_data``
     - 27
     - -44.5
   * - ``u_coef_table.g_port[0].last_shape``
     - ``u_coef_table.g_port[0].g_column[1].folded``
     - 13
     - -26.4
   * - ``u_fwd_lane.u_sequencer.tap``
     - ``u_coef_table.g_port[0].coefficients``
     - 6
     - -13.9
   * - ``u_fwd_lane.u_staging.group_sample``
     - ``u_fwd_lane.g_column[14].u_mac_column.product_sum``
     - 2
     - -4.8
   * - ``u_distortion.difference_c``
     - ``u_distortion.square_d``
     - 1
     - -2.5

The worst path starts at the ``rec_ready`` port, 450 ps after the clock, and
reaches the load enables of the 64-bit output register, so ``rec_ready`` is used
before it is registered. That is for the reconstruction output to mend, not for
placement.

The equivalence check proved the placed netlist equal to the RTL in 37 s, with
the RTL's open values free because the table still reads past the end of its
arrays. The early sign-off run passed lock, placement, exceptions, constrained
and sdc (53,438 timed endpoints). The whole CI flow, from synthesis to the early
sign-off run, took 4 min 40 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 30
   * - floorplan, macros, pins, power grid, scan swap
     - 3
   * - global placement
     - 8
   * - scan stitching and detailed placement
     - 4
   * - placed timing, both modes
     - 2
   * - floorplan check
     - 6
   * - reference and equivalence
     - 40
   * - early sign-off
     - 190

Not checked: routing, clock tree, hold at the fast corner, static IR drop and
the SLVT share (no SLVT cell is used).
