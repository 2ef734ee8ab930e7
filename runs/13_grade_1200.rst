The 1.2 GHz grade
-----------------

The grade is release 1.1's RTL synthesized and laid out again at 0.833 ns
(Bullhead-RTE 1.2 GHz grade). The routed database of release 1.1, read with
the grade's constraints, had 1,297 endpoints below zero, the worst at
-85.4 ps, mostly long carry chains that a netlist built for 1.0 ns made as
ripple adders (``make grade-baseline``).

First synthesis and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 0.833 ns, at high effort with LVT and RVT, gave 56,833 cells
(58,621 in 1.0) and estimated the clock missed by 61 ps before repair:

::

    Note: [FLOW-040] 56833 cells, 12353 of them registers, area 12612.6; the clock of 833 ps
    is missed by 61 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

Repair after the tree, with SLVT open to it, closed the rest. The first layout
met 0.833 ns in the flow's own timing at every stage from the tree on, so the
first attempt of the plan (a synthesis aimed at the grade's period) was enough
for every class, and no SLVT, skew or RTL attempt was needed. On the first
routed layout every class kept at least 31.7 ps (the lane MAC columns into the
scaling stage), with the distortion unit at 34.5 ps and the coefficient table
at 44.4 ps, against -77.9, -82.6 and -61.4 ps on the 1.1 layout.

Two faults stopped that layout:

- Sign-off's ``frozen`` check found 363 pins moved and 313 out of order
  against 1.0. The pin stage of 1.0 places the west, east and south pins by
  the logic behind them, so a new netlist moves them. The grade's own pin
  stage (``flow/1200/pins.tcl``) makes every signal pin from the committed 1.0
  abstract instead. Placed by centre and size, 172 east-edge pins of the next
  layout came out 1 nm wider than in 1.0. They are now made in database units
  from the abstract's figures and equal 1.0's.
- The workload bench failed on the routed netlist (coefficients of 0 and
  unknown cost bits from the first region), while it passed on the placed
  netlist. Netlists written after each stage placed the fault in the scan
  reorder after the tree. Walking back from a chain's ``scan_out`` through
  buffers, it passed a buffer that repair had put on a flop's output, which
  also fed logic, and rewired that buffer's input to the new last flop of the
  chain. Three chains ended so. The grade's reorder
  (``flow/1200/scan_order.tcl``) stops at a net with other loads. The 1.0
  reorder has the same walk, and on the 1.0 layout no chain end passes such a
  buffer, which sign-off's ``rtl`` and ``equiv`` checks of 1.0 confirm.

A later layout also failed sign-off's slew limit on 32 pins of the scan
enable tree, by up to 14.8 ps, while the flow's own timing showed no pin over
the limit. Case analysis holds ``scan_en`` in both modes, so repair leaves its
tree alone, and sign-off's extraction reads slews a few percent above the
router's:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 32 pins over; worst rebuffer6/A 0.3348 ns (at most 0.32)

The grade's ECO stage (``flow/1200/eco.tcl``) therefore repairs slew and load
on the routed database 10% inside the limits with the case lifted, and passes
the database on unchanged only when that repair and the timing need nothing.
On the final layout it resized one cell and rerouted two nets.

Final layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - grade
   * - synthesized cells
     - 58,621
     - 56,833
   * - setup at SS after the tree, flow (ps)
     - 31.2
     - 2.2
   * - setup at SS routed, flow (ps)
     - 81.6
     - 43.2
   * - hold at FF routed, flow (ps)
     - 8.8
     - 6.6
   * - overflow after the first global route (tracks)
     - 27
     - 13
   * - hold buffers
     - 2,375
     - 2,108
   * - insertion at the flops, mean and latest (ps)
     - 310.8, 331.4
     - 303.3, 317.8
   * - cells by threshold voltage after placement
     - 10.9% LVT, 0% SLVT
     - 13.7% LVT, 4.1% SLVT
   * - router DRC
     - 0
     - 0

The hold buffers are 1,175 at input ports, 872 between registers, 38 at macro
pins and 23 on scan paths, fewer than the plan's 2,400 to 3,200: the grade's
own placement and tree part fewer clock paths at the unit gates than 1.0's.
Utilization is 62% of the core after routing (61.8% for 1.1), so no channel
or density change was needed.

Sign-off
~~~~~~~~

A whole sign-off run of the grade's configuration with ``--record``, on the
layout before the ECO stage's slew repair (one cell resized since), gave
SIGNOFF PASS with 30 checks passed and wrote the grade's figures into
``runs/signoff.csv``. It took 37 minutes at four jobs, beside other work.

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... synth_cells=56825 ... cell_area_um2=10678 ... power_mw=85.972 period_ns=0.833
      setup_slack_ns=0.053739 hold_slack_ns=0.006494 ...
    SIGNOFF PASS bullhead_rte_1200: 30 passed; not applicable: antenna, levels, faults, record

Worst slack in ps from that run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - output setup
     - hold
   * - func, SS
     - 53.7
     - 82.9
     - 20.0
   * - func, TT
     - 149.1
     - 201.9
     - 11.2
   * - func, FF
     - 201.5
     - 243.5
     - 6.5
   * - shift, SS
     - 5,589.3
     - 5,584.9
     - 20.0

The worst setup path runs from ``desc_data[0]`` to a slot's busy register in
the scoreboard, and the worst output from ``reset_active`` to ``coef_valid``
(82.9 ps), so the gated handshakes keep their margin at the grade's budgets.
Port skew is 13.4 ps on ``clk`` (at most 41.7 ps) and 6.1 ps on ``axi_clk``.
The worst static drop is 2.40% on VDD and 1.74% on VSS, with 1.95 mW added
to each bank, against the plan's 2.5 to 2.7%. The mutants and coverage are
those of 1.1 (29 of 30 and 19 of 20 by the top-level bench, the same
survivor; 100% of lines and 99.8% of branches).

Not checked in this run: the planted faults of the own checks, which only a
release run plants.

Release run
~~~~~~~~~~~

Release 2.0 is commit ``b44620f``. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of it (8 threads for the flows, 4 jobs for each sign-off
run) rebuilt the three layouts, ran the three sign-off configurations side by
side and then every own check, view check and equivalence proof, and ended
with exit 0. The whole command took 66 minutes on this machine (15 cores):
the flows and views 6 minutes, the three sign-off runs side by side 45, and
the own checks, view checks and proofs 14, as read from the times of the
files that each part wrote. The time depends on the machine.

::

    SIGNOFF PASS bullhead_rte: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bullhead_rte-eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bullhead_rte_1200: 32 passed; not applicable: antenna, levels
    PASS  faults       6 of 6 items passed
    PASS  record       23 of 23 items passed
    figures: ... power_mw=86.172 period_ns=0.833 setup_slack_ns=0.051504 hold_slack_ns=0.006494 ...

The grade's layout is that of the build above, the recording run's layout
with the ECO stage's one resized cell. Its setup is +51.5 ps at SS (output
setup +85.0 ps, to ``coef_valid``), +149.9 ps at TT and +201.6 ps at FF, and
its hold +20.0, +11.2 and +6.5 ps. Port skew is 13.4 ps on ``clk`` and 6.1 ps
on ``axi_clk``, and the drop 2.40% on VDD and 1.74% on VSS with each bank at
4.805 to 4.815 mW. The six own checks planted as faults on the grade's layout
were all caught, and ``make grade-own-checks-faults`` catches the same six
outside sign-off. The own checks on the grade gave 16 chains shifted, 59.0%
utilization after detailed placement, 303.3 ps mean and 317.8 ps worst
insertion at the flops, 5.5% SLVT and 5.1% parked power, and the view checks
105 of 105 (models within 0.6 ps of the flat block) and 27 of 27 with the
grade's pins and supply shapes equal to 1.0's.

The same run rebuilt the 1.0 database bit for bit: its DEF, routed netlist
and synthesized netlist equal those of the build of commit ``d65b4d5``, made
before the grade's work, byte for byte.

Not checked: the DRC deck ran on 52 of the die's 260 windows, as for 1.0, and
no other draw was run on the grade.
