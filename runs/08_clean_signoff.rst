Sign-off from a clean build
---------------------------

Two settings changed after the second sign-off run, and ``make signoff`` then
rebuilt every stage in an empty build folder and ran the sign-off command and
the project's own checks.

The tree had taken 1,972 buffers because it aimed its leaves at four fifths of
a 50 ps clock slew limit. The limit is now 62 ps at the slow corner, so that the
leaves aim at 50 ps as in the first routed run. The tree took 1,697 buffers,
with a latency of 283 to 314 ps and 31 ps of skew by the tree builder's own
figures.

Sign-off read hold 2.3 ps below the router's extraction in the second run
(5.7 against 8.0 ps). The ECO stage therefore mends the routed design when
hold at the fast corner is under 6 ps, not only when it is negative. In this
run it found 5.0 ps, added 934 hold buffers, routed 2,063 nets again with no
violation left and ended at 10.9 ps, with setup unchanged at 30.0 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 15
   * - floorplan, macros, pins, power grid, scan swap
     - 4
   * - global placement, scan stitching, detailed placement
     - 14
   * - clock tree and its repair
     - 87
   * - global route and repair
     - 46
   * - detailed route
     - 38
   * - ECO
     - 25
   * - fill and final database
     - 13
   * - GDS
     - 11

The flow took 4 min 13 s on 4 threads, and a second build in another folder
gave the same figures to the last digit.
