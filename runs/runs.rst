Runs
====

Every run of the flow that decided something has a row here and a record of
its own. The first four runs stop at placement, and their figures are at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks and wire estimates from
placement. Routed runs give setup at the slow corner and hold at the fast one,
the worse of the two modes, with the clock tree propagated. Their setup and
hold are given twice. The flow's figures come from the router's own
extraction of the final routed design, and sign-off's from its slack check on
its own extraction of the same layout. Sign-off's figures are the ones that
the design is signed off by. So far sign-off has read setup 4.8 to 18.7 ps
better and hold 0.1 to 2.3 ps worse than the flow. The widest setup gaps are
those of release 1.1 and the compact derivative. TNS is the flow's. All runs
use 5% OCV on cells and nets, 10% on the macros and the uncertainty of the
specification. They rest on the macros' typical views, so their figures are
estimates. Overflow is the density overflow at which global placement stopped
for a placed run, and for a routed run the tracks over the adjusted global
routing capacity after the first global route, before repair. DRC is the count of violations
that the detailed router left. Insertion is the latest clock arrival at a
register or macro clock pin at the slow corner, late derate included. Area is
the standard-cell and macro area (taps, buffers and scan flops included, fill
left out).

.. image:: routed.png

The picture shows the routed design as cell density in 2 um bins, with the
residual banks along the south edge, each lane's transpose buffers in the north
band and the clock nets on M5 to M7. The clock enters at the marker on the
south edge.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS, flow (ps)
     - WNS, sign-off (ps)
     - TNS, flow (ps)
     - hold, flow (ps)
     - hold, sign-off (ps)
     - overflow
     - DRC
     - insertion (ps)
     - area (um2)
   * - `Bring-up on the port-list RTL`_
     - port list and macros only, 1,392 cells
     - detailed placement, early sign-off
     - 64.1
     - not routed
     - 0
     - -21.3
     - not routed
     - 0.10
     - not routed
     - ideal
     - 4,361
   * - `First synthesis of the full RTL`_
     - all units, 67,333 cells
     - detailed placement
     - -282.5
     - not routed
     - -133,812
     - -7.4
     - not routed
     - not recorded
     - not routed
     - ideal
     - not recorded
   * - `Second version of the full RTL`_
     - all units, 63,734 cells
     - detailed placement, equivalence, early sign-off
     - -44.5
     - not routed
     - -922.6
     - -8.1
     - not routed
     - 0.099
     - not routed
     - ideal
     - 14,583
   * - `Third version of the full RTL`_
     - all units, 57,472 cells
     - detailed placement, equivalence, early sign-off
     - -69.9
     - not routed
     - -462.8
     - -7.4
     - not routed
     - 0.099
     - not routed
     - ideal
     - 13,775
   * - `Clock tree trials`_
     - all units, count not recorded
     - clock tree and its repair
     - 41.6
     - not routed
     - 0
     - 10.0
     - not routed
     - not recorded
     - not routed
     - 323.9
     - 14,347
   * - `First routed run`_
     - all units, 58,473 cells
     - GDS, first sign-off run
     - 37.6
     - 42.4
     - 0
     - 8.8
     - 7.7
     - 50 tracks
     - 0
     - 329.0
     - 14,968
   * - `Pin access at the inverse lane's transpose buffers`_
     - all units, 58,629 cells
     - GDS, second sign-off run
     - 44.7
     - 51.6
     - 0
     - 8.0
     - 5.7
     - 15 tracks
     - 0
     - 331.5
     - 14,896
   * - `Sign-off from a clean build`_
     - all units, 58,629 cells
     - GDS, ECO, sign-off from a clean build
     - 58.1
     - 63.6
     - 0
     - 10.7
     - 10.5
     - 18 tracks
     - 0
     - 332.7
     - 15,024
   * - `Hold repair by class`_
     - all units, 58,629 cells
     - GDS, sign-off of slack, electrical and clocks
     - 81.6
     - 88.1
     - 0
     - 8.8
     - 8.6
     - 27 tracks
     - 0
     - 331.4
     - 14,725
   * - `Timing models against the routed block`_
     - all units, 58,629 cells
     - GDS, hand-off views, model and abstract checks
     - 58.1
     - not run
     - 0
     - 10.7
     - not run
     - 18 tracks
     - 0
     - 332.7
     - 15,024
   * - `Release 1.0`_
     - all units, 58,629 cells
     - GDS, full sign-off under the release bars
     - 81.6
     - 88.1
     - 0
     - 8.8
     - 8.6
     - 27 tracks
     - 0
     - 331.4
     - 14,725
   * - `Release 1.1`_
     - 1.0 RTL with the release 1.1 patch, 57 cells added on the routed 1.0 database
     - functional ECO, GDS, full sign-off under the release bars
     - 71.0
     - 88.1
     - 0
     - 8.8
     - 8.6
     - not routed anew (93 nets rerouted)
     - 0
     - 331.5
     - 14,730
   * - `The 1.2 GHz grade`_, first layouts
     - release 1.1 RTL at 0.833 ns, 56,825 cells
     - GDS; sign-off stopped at the pins, the routed bench and the slew limit
     - 31.7 and 56.8
     - not run in full
     - 0
     - 6.4 and 5.2
     - not run in full
     - 16 and 11 tracks
     - not read
     - 317.4 and 326.9
     - not read
   * - `The 1.2 GHz grade`_, recording run
     - release 1.1 RTL at 0.833 ns, 56,825 cells
     - GDS, full sign-off with ``--record``
     - 43.2
     - 53.7
     - 0
     - 6.6
     - 6.5
     - 13 tracks
     - 0
     - 317.8
     - 14,611
   * - `The 1.2 GHz grade`_, release 2.0
     - release 1.1 RTL at 0.833 ns, 56,825 cells
     - GDS, full sign-off of all three configurations under the release bars
     - 43.2
     - 51.5
     - 0
     - 6.6
     - 6.5
     - 13 tracks
     - 0
     - 317.8
     - 14,611
   * - `The compact floorplan`_, first placement
     - release 1.1 RTL at 1.0 ns in the compact outline, 56,520 cells
     - global route
     - 41.5
     - not run
     - 0
     - 9.2
     - not run
     - 7 tracks
     - not routed
     - 347.2
     - 14,662
   * - `The compact floorplan`_, five changes later
     - release 1.1 RTL at 1.0 ns in the compact outline, 56,520 cells
     - GDS, full sign-off
     - 30.6
     - 49.3
     - 0
     - 4.2
     - 2.8
     - 0 tracks
     - 0
     - 320.5
     - 14,595
   * - `Release 3.0`_
     - release 1.1 RTL at 1.0 ns in the compact outline, 56,520 cells
     - GDS, full sign-off of all four configurations under the release bars
     - 30.6
     - 49.3
     - 0
     - 4.2
     - 2.8
     - 0 tracks
     - 0
     - 320.5
     - 14,595
   * - `Release 3.1`_
     - release 3.0 with the twice-patched RTL, the change on 22 spare cells
     - metal-only change in M1 to M4, GDS, full sign-off of all five configurations under the release bars
     - 30.6
     - 49.3
     - 0
     - 4.2
     - 2.8
     - incremental, M2 to M4
     - 0
     - 320.5
     - 14,595
   * - `Release 4.0`_
     - the thrice-patched RTL (access gates in the macro wrappers)
     - laid out anew in 3.0's outline and pins, GDS, sign-off
     - 36.8
     - 43.4
     - 0
     - 9.1
     - 8.7
     - 14,394 tracks at the first route (3.0: 11,349)
     - 0
     - 315.7
     - 14,207
   * - `Release 4.1`_
     - 4.0's RTL with the port-side ``ERROR.DQ`` check and the 16-cycle write rule; ``scan_en`` timed in shift
     - laid out anew by 4.0's flow, GDS, sign-off
     - 32.8
     - 40.0
     - 0
     - 7.7
     - 4.9
     - 11,848 tracks at the first route
     - 0
     - 324.7
     - 14,286

.. include:: 01_bring_up.rst
.. include:: 02_first_rtl.rst
.. include:: 03_second_rtl.rst
.. include:: 04_third_rtl.rst
.. include:: 05_clock_tree.rst
.. include:: 06_first_route.rst
.. include:: 07_pin_access.rst
.. include:: 08_clean_signoff.rst
.. include:: 09_hold_repair.rst
.. include:: 10_timing_models.rst
.. include:: 11_release.rst
.. include:: 12_release_1_1.rst
.. include:: 13_grade_1200.rst
.. include:: 14_compact_floorplan.rst
.. include:: 15_release_3_0.rst
.. include:: 16_release_3_1.rst
.. include:: 17_release_4_0.rst
.. include:: 18_release_4_1.rst
