Release 1.0
-----------

The layout of the hold repair by class needed new timing models, so the
committed views were renewed from a build of that flow (commit ``3498641``).
``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean checkout of that
commit with 4 threads and 4 jobs. It rebuilt every stage and the views, gave
SIGNOFF PASS with 30 checks passed, and wrote the figures that had moved into
``runs/signoff.csv``: the parked window of the longer workload, the new
workload latency, cell area, wire length, power and both slacks. The floorplan
check, the project's own checks and the checks of the views passed on its
layout. The run took 64 minutes.

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``d6a165e`` (the same sources with the recorded figures),
rebuilt the same layout and passed every check but one. The faults check
could not plant the swapped power windows, because their patch had been cut
against the bench before the workload gained its 4x4 phase:

::

    ERROR faults       8 of 9 items passed, 298 s
            error swapped_windows: patch exited with 1: 1 out of 1 hunk FAILED

The patch was cut again against the bench as it stands (commit ``59d9105``,
which also holds the unit tests of five control units and a clarified
specification, none of which the layout reads). The second release run, on a
clean checkout of that commit, rebuilt the same layout and gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  slack        36 of 36 items passed, 844 s
    PASS  coverage     3 of 3 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 2256 s
    PASS  mutants      2 of 2 items passed, 2410 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 550 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bullhead_rte: 31 passed; not applicable: frozen, antenna, levels

The floorplan check (101 items), the project's own checks (scan shift through
all 16 chains, reset state, utilization 59.5%, insertion delay 310.8 ps mean
and 331.4 ps worst at flops, SLVT 0%, parked at 4.2% of full load) and the
checks of the views (105 and 27 items) passed on its layout. The run took 59
minutes on 4 threads and 4 jobs.

The release bars add the faults that are planted only at a release (scan
shift, utilization, insertion delay, SLVT share, idle power, the floorplan
check, an open macro supply and a macro without layout) and count the
function checks by the top-level bench alone.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack (ns)
     - hold slack (ns)
   * - ``func``, SS
     - +0.0881
     - +0.0290
   * - ``func``, TT
     - +0.2051
     - +0.0168
   * - ``func``, FF
     - +0.2674
     - +0.0086
   * - ``shift``, SS
     - +5.4944
     - +0.0290
   * - ``shift``, TT
     - +5.6465
     - +0.0168
   * - ``shift``, FF
     - +5.7309
     - +0.0086

The worst setup path at the slow corner runs from the residual banks'
distortion read register into the distortion unit's magnitude register
(``u_residual_banks.distortion_read_data[0]`` to
``u_distortion.magnitude_c[0][7]``, +88.1 ps). The worst hold path at the fast
corner is a scan shift path from ``u_residual_banks.distortion_read_data[2]``
to the SI pin of ``u_residual_banks.distortion_read_data[21]`` (+8.6 ps),
where the chain steps between two clock nets of the bank unit. The goals:

::

    lane_cycles_8x8_scaled: 64 (at most 64)
    bench_inverse_4x4_latency: 20 (at most 20)
    die_area_um2: 24520 (at most 24521)
    bench_workload_4x4_latency: 20 (at most 20)

.. list-table::
   :header-rows: 1

   * - figure
     - clean sign-off build (run 08)
     - release
   * - setup slack, SS
     - 63.6 ps
     - 88.1 ps
   * - hold slack, FF
     - 10.5 ps
     - 8.6 ps
   * - placed cells
     - 70,683
     - 66,871
   * - hold buffers
     - 6,309
     - 2,375
   * - cell area
     - 10,975 um2
     - 10,676 um2
   * - wire length
     - 410,303 um
     - 423,735 um
   * - insertion delay at flops, mean and worst
     - 310.1 and 329.5 ps
     - 310.8 and 331.4 ps
   * - insertion delay at macro clock pins
     - up to 332.8 ps
     - 249.2 to 293.1 ps
   * - clock skew, port skew
     - 33.5 ps, 22 ps
     - 34.1 ps, 22.1 ps
   * - power over the busy window
     - 68.43 mW
     - 68.39 mW
   * - standard-cell power parked against busy
     - 4.2%
     - 4.2% (1.359 of 32.311 mW)
   * - IR drop
     - 2.0%
     - 2.0%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - mutants by the top-level bench
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (30 of 30 with the gate bench)

Sign-off's DRC deck runs on 52 of the die's 260 windows, drawn by the seed.
Three more draws (``--only drc --seed 2``, ``3`` and ``4``) on the layout of
the build of commit ``3498641``, which the release run repeats, passed as
well, each with 20,273 to 21,762 markers in the rules that stock blocks break.
The draws overlap, so some windows were never checked.

The run table gives the flow's own setup and hold for this layout (81.6 and
8.8 ps from the router's extraction) beside sign-off's (88.1 and 8.6 ps).

Global routing of this layout ended with 27 tracks over the adjusted capacity
on 27 gcell edges, every one of them on M6 and one track over. The repair's
incremental reroute left 28, and detailed routing started from those routes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M6              510942        158601           31.04%             1 /  0 / 27
    Total          3335744        758686           22.74%             1 /  0 / 27

    violation type: Horizontal congestion
            srcs: net:u_fwd_lane._2084_ net:u_fwd_lane.u_sequencer._007_
            comment: capacity:1 usage:2 congestion:1
            bbox = (45.0300, 80.9400) - (45.6000, 81.5100) on Layer -

The congestion report that the reroute left names no layer. Its edges lie
over the inner transpose buffer of each lane, 14 over
``u_fwd_lane.g_transpose[1]`` (x 39.4 to 47.8 um) and 13 over
``u_inv_lane.g_transpose[0]`` (x 149.6 to 158.0 um), in five rows at y 75, 81,
87, 93 and 99 um. The 28th edge is at (65.6, 98.6) in the forward lane's
logic, where the report gives 10 of 16 tracks used. The tightest area, at 107% of what detailed routing can fill, is
(149.3, 84.4) to (151.6, 86.6) over the west edge of the inverse lane's
buffer. The rows are those of the M8 straps (1.6 um wide at y 75.08, 81.08 and
so on). Over a macro the grid has an M5 strap every 2.16 um, and each one
meets the M8 strap through a via stack whose M6 landings take the M6 tracks
under the strap. The buffers block M1 to M4, so a lane net that crosses one
from west to east has only M6 left there, and one track per gcell edge remains
under each strap.

Detailed routing was started on these routes because each edge is over the
capacity that remains after the 20% layer adjustment on M2 to M7, but still
has free tracks of its own. Global routing therefore ended without an error
and without ``-allow_congestion``, and the detailed router used the tracks
that the adjustment holds back. It ended with no violation, and sign-off's
routing and DRC checks passed on the layout. The earlier routed runs went to
detailed routing the same way, with 50, 15 and 18 tracks on edges that all had
free tracks.

Not checked in this run: the macros' timing and power beyond their typical
Liberty views, which are estimates; the layer of each congested edge after the
reroute, since no congestion report was run on the route database; power with glitches, since the activity
comes from a zero-delay simulation; the timing models in the ``shift`` mode
and against a chip-level clock tree.
