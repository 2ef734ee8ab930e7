Clock tree trials
-----------------

The tree was tried on a placed working copy of the full RTL before any
routing, at the slow corner with placement estimates and the clock wires
priced as M5.

The five unit gates (``u_fwd_lane``, ``u_inv_lane``, ``u_coef_table``,
``u_distortion`` and ``u_residual_banks``, found by the pattern
``*.u_clock_gate.u_cell``) are moved into a column of rows beside the clock
port before the tree is built. The tree then reaches them about 80 ps after
the port, and everything that a parked unit clocks, its trunk included, sits
behind its gate. The 12 clock pins of the eight macros are taken off the clock nets
before the tree is built and hung on the register tree afterwards.

The first way of hanging a macro fed its own buffer from the input of the
nearest buffer of its unit's tree. Those buffers drive register-group gates at
several depths, so the macro clocks landed anywhere from 219 to 342 ps:

::

    218.83         network latency u_inv_lane.g_transpose[1].u_transpose.u_macro/rclk
            342.39 network latency u_fwd_lane.g_transpose[1].u_transpose.u_macro/rclk

Each macro buffer is now fed from the branch whose arrival, plus the delay
that the buffer was seen to add on a first try, comes nearest the mean arrival
at the unit's registers. The macros then arrive within 13 ps of their unit's
registers (``macro_clocks.rpt``).

Moving the clock port from x = 161 um to the west end of the south pin stretch
(119 um), the point of the south edge nearest the far corners of the lanes,
changed the tree's own latency by less than 5 ps, but the tree took 299 fewer
buffers and its skew fell by 9 ps, so the port stays there.

A rule of double width and double spacing on the 76 trunk nets longer than
25 um was not kept: the router writes the wide clock wires at the least width,
because the cuts below them can't be as wide as the metal. The trunks now have
double spacing at the default width.

.. list-table::
   :header-rows: 1

   * - try
     - tree buffers
     - latency (ps)
     - skew (ps)
     - macro clocks (ps)
   * - port at 161 um, macros on the nearest buffer
     - 1,531
     - 285.4 to 317.2
     - 31.9
     - 219 to 342
   * - port at 119 um, macros by arrival
     - 1,232
     - 292.2 to 315.1
     - 22.9
     - 326 to 335

Latency and skew are the tree builder's own figures, without derates. Not
checked in these trials: routed clocks and the fast corner.
