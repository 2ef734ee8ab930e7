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

The flow took 4 min 26 s on 4 threads. Two more builds of the same sources,
in other folders, wrote the same DEF byte for byte. The GDS is now streamed
without a time stamp, so that it repeats as well.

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

The sign-off command passed every check that applies (SIGNOFF PASS, 29
checks, record included, in 52 minutes on 4 jobs), and so did the floorplan
check and the project's own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - 63.6 ps
   * - hold slack, fast corner
     - 10.5 ps
   * - clock latency, mean at the slow corner
     - 286 ps
   * - insertion delay at the slow corner, worst register or macro pin
     - 332.8 ps
   * - clock skew
     - 33.5 ps
   * - clock slew at the typical corner
     - 29.8 ps
   * - IR drop
     - 2.00%
   * - power, busy window
     - 68.4 mW (36.4 mW in the macros, 9.4 mW in the clock)
   * - standard-cell power parked, against busy
     - 4.2%
   * - SLVT share
     - 0%
   * - scan shift
     - 16 chains of 772 flops
   * - DRC markers outside the stock rules
     - 0

Sign-off read hold 0.2 ps below the ECO's own extraction in this run. The
parked window leaves 1.4 mW of the 32.3 mW that the standard cells take while
busy, because the unit gates beside the clock root stop the lanes, the table,
the distortion unit and the residual path with their trunks.

Not checked in this run: the macros' power and timing beyond their typical
Liberty views, which are estimates, and flat timing against a chip-level
clock.
