Sign-off from a clean build
---------------------------

Three things changed after the second sign-off run, and ``make signoff`` then
rebuilt every stage in an empty build folder and ran the sign-off command and
the project's own checks.

The tree had taken 1,972 buffers because it aimed its leaves at four fifths of
a 50 ps clock slew limit. The limit is now 62 ps at the slow corner, so that the
leaves aim at 50 ps as in the first routed run. The tree took 1,699 buffers,
with a latency of 292 to 322 ps and 30 ps of skew by the tree builder's own
figures.

Sign-off read hold 2.3 ps below the router's extraction in the second run
(5.7 against 8.0 ps). The ECO stage therefore mends the routed design when
hold at the fast corner is under 6 ps, not only when it is negative. In this
run it found 4.0 ps, added 1,126 hold buffers, routed 2,647 nets again with no
violation left and ended at 10.7 ps, with setup unchanged at 58.1 ps.

The buffer tree of ``scan_en`` is now built by lifting its case analysis
around the repair of detailed placement, where it had been asked for by an
option of the place and route tool. The tree has 960 buffers and no net of it
drives more than 24 pins. The placement that followed gave 28 ps
more setup slack after routing than the previous build.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 15
   * - floorplan, macros, pins, power grid, scan swap
     - 3
   * - global placement, scan stitching, detailed placement
     - 14
   * - clock tree and its repair
     - 88
   * - global route and repair
     - 48
   * - detailed route
     - 42
   * - ECO
     - 30
   * - fill and final database
     - 15
   * - GDS
     - 11

The flow took 4 min 26 s on 4 threads. Before the change to detailed
placement, two builds of the same sources in different folders had given the
same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - insertion (ps)
   * - clock tree, after repair
     - 13.2
     - 10.0
     - 349.3
   * - global route, after repair
     - 54.6
     - 10.2
     - 354.6
   * - detailed route, extracted
     - 58.1
     - 4.0
     - 332.7
   * - ECO
     - 58.1
     - 10.7
     - 332.7

Global routing ended with 18 tracks over the adjusted capacity, all on edges
with free tracks. The routed design has 410,302 um of wire and 15,024 um2 of
cells and macros (63% of the core).
