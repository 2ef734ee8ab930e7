Third version of the full RTL
-----------------------------

The next RTL synthesized to 57,472 cells (11,819 registers, 1,066 inferred
clock gates) and 12,437 um2. The floorplan is 192.7 x 120.4 um at 53.9%, and
placement brings it to 59%. The ``rec_ready`` path of the second version now
meets. Functional mode misses by 69.9 ps at 21 endpoints, all in the lanes, so
this RTL misses the -50 ps allowed at placement. Shift mode has 5.5 ns to
spare, and the worst functional ``axi_clk`` path has 529 ps.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_inv_lane.u_sequencer.pass_size``
     - ``u_inv_lane.u_sequencer.round``
     - 1
     - -69.9
   * - ``u_inv_lane.u_sequencer.sample_size``
     - ``u_inv_lane.g_column[*].u_mac_column.product_sum_low``
     - 15
     - -50.8
   * - ``u_fwd_lane.u_sequencer.sample_size``
     - ``u_fwd_lane.g_column[*].u_mac_column.product_sum_low``
     - 5
     - -24.9

::

    u_inv_lane.u_sequencer.pass_size[1]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)    54.5   54.5
    rebuffer883/Y (BUFx4_ASAP7_75t_R)                                        76.7  180.3
    rebuffer891/Y (INVx1_ASAP7_75t_R)                                       146.2  326.5
    _6811_/Y, _6922_/Y, _6923_/Y (AO221)                                    254.6  581.1
    u_inv_lane.u_sequencer._0667_/Y (AND2x2_ASAP7_75t_R)                     88.3 1003.8
    u_inv_lane.u_sequencer.round[0]$_SDFFE_PP0P_/D                                 -69.9 slack

The first path decodes the pass size through three AO221 levels and a 12-load
net into the round counter in the same cycle. The second is the sample size of
the sequencer broadcast to all 16 columns: its buffer tree alone takes 450 ps
(loads of 22, 17 and 16) before the column's partial-product selection. Both
are lane RTL to mend, by registering the decoded pass size and by a copy of the
sample size for each quarter of the lane, kept through synthesis as the
specification asks for the lane's other broadcast registers.

The four planted faults of the flow (a port pattern that matches nothing, the
quantizer outputs without delays, a macro grid without its M4 connection, a
transpose buffer turned by 90 degrees) were each caught with their own message.

An earlier try of this run raced with an edit of the RTL. The reference for the
equivalence check was read from ``rtl/`` some minutes after synthesis had read
it, and the proof was stopped at 600 s without an answer, where it had taken 32
to 37 s before.
Synthesis now reads a copy of the RTL in ``build/flow/synth/rtl``, and the
reference is written from the same copy. With it the proof took 31 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 18
   * - floorplan, macros, pins, power grid, scan swap
     - 3
   * - global placement
     - 8
   * - scan stitching and detailed placement
     - 3
   * - placed timing, both modes
     - 2
   * - floorplan check
     - 6
   * - reference and equivalence
     - 33
   * - early sign-off
     - 175
