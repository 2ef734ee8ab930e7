Release 4.0
-----------

Release 4.0 is the power recovery of release 3.1: the thrice-patched RTL laid
out anew in 3.0's outline and pins by ``make lp-TARGET`` (Bullhead-RTE release
4.0 power recovery plan). Before any flow script changed, commit ``c3ec48c``
was built from a clean checkout at 8 threads (``make handoff eco-handoff
grade-handoff compact-handoff compact-eco-rtl compact-eco-synth
compact-eco-handoff``, 12 minutes), and the SHA-256 of each release's routed
DEF, final netlist and GDS went to ``runs/release_hashes.txt``. They equal
those of the release build of ``d85f29b``. ``make signoff`` compares every
rebuilt file with them, and a build whose 3.1 DEF has one line more fails
the comparison (``make release-hashes-faults``). That clean build also showed
that ``make compact-eco-handoff`` alone on an empty build folder stops at
``metal_change``, because the change's stamp folder is made only by
``compact-eco-rtl``; ``make signoff`` names that target first, and the order
was kept.

Breakdown
~~~~~~~~~

``make compact-eco-power-tables`` reads every instance's power on the 3.1
layout in the own idle-power check's busy window (typical corner, extracted
parasitics), and then each register's internal power again with its data,
scan and output pins held and its clock pin at its recorded activity. The
first form of that second pass set the clock pins' activity in the wrong
unit (per second where the timer takes it per picosecond) and read 848 mW of
clock pins; with the unit right the rows add up to the check's 31.691 mW.
The largest rows, the causes and the fixes are in the plan. By class:

.. list-table::
   :header-rows: 1

   * - class
     - 3.1, mW
     - 4.0, mW
   * - clock tree buffers
     - 8.035
     - 3.306
   * - clock gates
     - 1.279
     - 2.264
   * - register clock pins
     - 5.149
     - 5.118
   * - register internal
     - 3.504
     - 3.494
   * - register output nets
     - 1.774
     - 1.764
   * - combinational logic
     - 11.739
     - 11.849
   * - hold buffers
     - 0.100
     - 0.153
   * - spare cells
     - 0.091
     - 0.091
   * - leakage
     - 0.020
     - 0.015
   * - total
     - 31.691
     - 28.053

The clock gates' row grows because the register-group gates that drive their
registers without a cluster buffer now carry the leaf nets' switching; the
tree and the gates together fall from 9.31 to 5.57 mW. By unit, in mW (3.1,
then 4.0): the MAC columns 8.281 and 8.190, then 7.166 and 7.104; the
coefficient table 5.243, then 4.700; the stream ports 1.719, then 1.490; the
residual banks 0.633, then 0.534; the other rows move by less than 0.16 mW.
The macros fall from 31.471 to 7.105 mW (each transpose buffer from 5.509 to
1.139 to 1.141 mW, each bank from 2.358 to 0.626 to 0.646 mW), and each
macro's reads and writes in the window are 3.1's.

Each fix against its estimate, at clock tree repair with estimated
parasitics (the plan's table of steps):

.. list-table::
   :header-rows: 1

   * - fix
     - estimated
     - measured
   * - F1, roots of gated nets sized by load
     - 2.68 mW
     - 2.67 mW
   * - F2, macro clocks gated in their wrappers
     - 0.1 mW standard cells, 25 mW macros
     - standard cells no change within 0.01 mW, macros 24.37 mW
   * - F3, register-group gates without cluster buffers
     - 0.8 mW
     - 1.37 mW
   * - all three, final layout, extracted
     - 28.52 mW or less
     - 28.053 mW (-3.638 mW, -11.5%)

Two tries were dropped: ICGx1 as the register-group gate (2,072 gates,
32.50 mW) and BUFx2 and BUFx3 in the tree's list (no saving, worst insertion
350.6 ps at the stage). The first form of F3 allowed a macro gate to hang on
its unit gate's own output, which slowed the residual banks' branch to 399 ps;
the unit gate is no feed now.

Layout
~~~~~~

The first full 4.0 build placed its pins by 3.0's pin stage, which places by
the netlist, and its abstract's pins differed from 3.0's (``make
lp-check-lef``: ``clk`` on M7 at 119.168 um against M5 at 119.136 um). 4.0's
own pin stage now makes every signal pin from the committed 3.0 abstract, and
the pins and supply shapes of the 4.0 abstract equal 3.0's. That build drew
27.822 mW; with 3.0's pins it draws 28.053 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1
     - 4.0
   * - cells after detailed placement, utilization
     - 67.6%
     - 67.6% (10,175 um2)
   * - final layout, clock tree, hold buffers and spares in
     - 69.9%
     - 68.6% (10,387 um2)
   * - hold buffers
     - 2,062
     - 2,424
   * - register-group gates, cluster buffers removed
     - 1,101, none
     - 1,101, 841
   * - insertion at flops, mean and worst (own check)
     - 302.2, 320.5 ps
     - 285.1, 315.7 ps
   * - insertion at macros, least and worst
     - 256.3, 274.3 ps
     - 237.4, 271.9 ps
   * - flow's final setup and hold (SS, FF)
     - +30.6, +4.2 ps
     - +36.8, +9.1 ps

The input delays' reference in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 4.0's flow a database with its extracted parasitics beside it is opened
with them read before the constraints, as sign-off reads them.
``make lp-reference-reading`` gives the register that each stage takes and
the hold at the ``desc`` inputs in func at FF:

.. list-table::
   :header-rows: 1

   * - step, database, parasitics
     - reference registers (func, shift)
     - ``desc`` hold
   * - clock tree, ``cts/ordered.odb``, placement estimates, before repair
     - ``u_coef_table.g_port[0].coefficients[60]``, ``u_recon_out.entry_samples[2][80]``
     - -23.8 ps
   * - global route, ``route/global.odb``, global-route estimates
     - ``u_coef_table.g_port[0].g_column[6].position[6]``, ``u_recon_out.entry_samples[2][80]``
     - +26.2 ps
   * - routed ECO stage, ``route/routed.odb``, its SPEF read first
     - ``u_fwd_lane.u_scaling.g_column[1].low_bits[0]``, ``u_inv_lane.u_scaling.g_column[12].low_bits[11]``
     - +18.6 ps
   * - final, ``final/bullhead_rte.odb``, its SPEF read first
     - the same
     - +18.6 ps
   * - sign-off's constraints at FF, on the final database and its SPEF
     - ``u_inv_lane.g_column[12].u_mac_column.accumulator_carry_high[10]`` (func)
     - +35.5 ps

In one reading of the final database with sign-off's constraints at FF, the
early clock arrival at sign-off's reference is 137.6 ps and at the flow's
func reference 136.3 ps, 1.2 ps apart, so the 1 ps asked for is not shown.
The hold figures differ by 16.9 ps: the flow reads both modes at both corners
in one session with its own constraints, and its worst ``desc`` path ends at
``u_desc_in.held_valid``, while the timer alone with sign-off's constraints
finds ``desc_data[5]`` into ``u_desc_in.held[5]`` worst. The cause was not
found; the integration notes take the smaller slack.

Sign-off
~~~~~~~~

The first sign-off run of ``bullhead_rte_compact-lp`` on the layout of commit
``cba80e1`` was stopped after eight checks to rerun with ``--record``; the
recording run gave SIGNOFF PASS (29 passed; frozen, antenna, levels, faults
and record not applicable) in 34 minutes at four jobs, with a peak of
16,709 MB, and wrote the configuration's 23 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1 (release run of ``d85f29b``)
     - 4.0
   * - setup, func SS, TT, FF
     - +49.3 ps at SS
     - +43.4, +182.5, +252.6 ps
   * - hold, func FF, TT, SS
     - +2.8, +10.6, +21.1 ps
     - +8.7, +16.8, +26.3 ps
   * - shift, setup and hold
     - +5.50 ns, +3.2 ps
     - +5.46 ns, +8.7 ps
   * - ``power_mw``, of it macros
     - 69.32, 37.94 mW
     - 55.90, 28.17 mW
   * - ``power_less_addons_mw`` (goal below 62.92)
     - 62.92 mW
     - 34.90 mW
   * - ``cell_power_mw`` (goal at most 28.25)
     - 31.38 mW
     - 27.73 mW
   * - IR drop
     - 2.09%
     - 1.71%
   * - mutants, control mutants
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean

The IR drop falls although every macro still carries its specification
figure, because the standard cells draw less. Both known survivors of 3.1 are
drawn again in the lanes; the gate-enable mutant of the inverse lane is now
held by the own gate activity check, planted as a fault at the release.

Own checks and proofs
~~~~~~~~~~~~~~~~~~~~~

On the 4.0 layout: scan shift through the 16 chains (772 and 773 flops), the
four-state reset check, utilization 67.6% after detailed placement and 68.6%
in the final layout, insertion delay (285.1 ps mean, 315.7 ps worst at flops),
SLVT 0%, idle power (28.053 mW busy, 1.491 mW parked, 5.3%), the derivative's
floorplan check (108 of 108), the gate activity check (29 of 29), the view
checks (105 of 105, LEF pins equal to 3.0's), the lockstep check (12 of 12 runs,
4,575,616 output values) and its planted fault, and the equivalence proofs of
the placed and final netlists against the thrice-patched RTL all pass.

Release run
~~~~~~~~~~~

Release 4.0 is commit ``71aa7ee``. ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout beside the lock exited 0 in 190 minutes (flows and views 11,
sign-off 146, checks and proofs 34). The rebuilt DEF, netlist and GDS of 1.0 to
3.1 equalled the digests of the clean ``c3ec48c`` build (15 of 15), and the
changed-DEF fault was caught. Every configuration gave SIGNOFF PASS under the
release bars; ``bullhead_rte_compact-lp`` passed 31 checks with 8 of 8 planted
faults caught and 25 of 25 recorded figures matched. The sign-off peaks were
14,928 MB (4.0), 17,315, 19,260, 16,930, 18,877 and 18,674 MB (1.0 to 3.1), at
most 31,290 MB in use and 17,040 MB least free; ``runs/signoff_memory.csv``
holds them. The own checks, view checks (105 on each layout), floorplan
checks, power tables (31.691 and 28.053 mW), both 4.0 equivalence proofs, the
lockstep check (12 of 12) with its fault, and the gate activity check (29 of
29) passed. 4.0's digests were added to ``runs/release_hashes.txt``.

Not checked
~~~~~~~~~~~

No own proof holds the thrice-patched RTL to the twice-patched RTL (README,
known limitations). The layout was built at 8 threads only. DRC runs on
sign-off's sample of windows.
