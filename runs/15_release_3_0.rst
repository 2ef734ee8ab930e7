Release 3.0
-----------

Release 3.0 is the compact derivative (Bullhead-RTE compact derivative) as
routed in the run record The compact floorplan. Two runs of ``make signoff
SIGNOFF_FLAGS=--release`` were made, each on a clean checkout with an empty
build folder (8 threads for the flows, 4 jobs for each sign-off run, at most
three sign-off runs at once).

First release run
~~~~~~~~~~~~~~~~~

The first run, of commit ``b5a4d77``, rebuilt the four layouts and passed 1.0,
1.1 and 2.0, and every own check, view check and equivalence proof of the four
layouts, but failed the derivative on one planted fault:

::

    FAIL  faults       6 of 7 items passed, 437 s
            fail rotated_buffer: the command exited with 2 and did not print 'oriented MY R270'
    SIGNOFF FAIL bullhead_rte_compact (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, levels

The fault turns the first forward transpose buffer by 90 degrees in the
placed DEF, and the derivative's floorplan check failed on it with four
items, among them the expected line:

::

    FAIL  u_fwd_lane.g_transpose\[0\].u_transpose.u_macro never turned by 90 degrees R270
    FAIL  macro pins on their layer's tracks 210 pins off track
    FAIL  no standard cell in a macro keep-out 1221 cells
    FAIL  u_fwd_lane.g_transpose\[0\].u_transpose.u_macro in the forward lane half, oriented MY R270 at 16.1 54.0
    check_floorplan: 104 passed, 4 failed

The check was right, but the make recipe of a failed check shows only the
last 40 lines of its log, and on the derivative the orientation lines stand
at line 101 of 144. So the fault's command never printed what sign-off waits
for. The fault's command now prints the check's ``FAIL`` lines after make
fails; planted on the first run's layout, with the other six set aside, it
was caught (``the command exited with 1 and printed 'oriented MY R270'``).

The checkout of the first run stood outside the workspace, so sign-off's lock
check had no lock to compare and was not applicable in all four
configurations. The lock check was then run alone on a checkout of the same
commit beside the lock, and passed for each (3, 2, 3 and 3 items).

Release run
~~~~~~~~~~~

Release 3.0 is commit ``fc6be42``. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of it, beside the lock, rebuilt
the four layouts and their views, ran the four sign-off configurations, at
most three at once, and then every own check, view check and equivalence
proof, and ended with exit 0. The whole command took 110 minutes on this
machine (15 cores): the flows and views 9, the sign-off runs
83 (the derivative's run starts when the first of the other three
ends), and the own checks, view checks and proofs 18, as
``build/flow/signoff_times.txt`` gives them. The memory in use peaked at
40,680 MB during the sign-off runs. The time depends on the machine.

::

    SIGNOFF PASS bullhead_rte: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bullhead_rte-eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bullhead_rte_1200: 32 passed; not applicable: antenna, levels
    PASS  faults       7 of 7 items passed, 443 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bullhead_rte_compact: 31 passed; not applicable: frozen, antenna, levels

    flows and views 9 min
    sign-off runs, at most 3 at once with 4 jobs each, 83 min
    own checks, view checks and proofs 18 min
    in all 110 min
    peak memory in use during the sign-off runs 40680 MB

The derivative's layout is that of the run record The compact floorplan, and
the recording run's figures were met again (record 23 of 23):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - output setup
     - hold
   * - func, SS
     - 49.3
     - 153.5
     - 21.1
   * - func, TT
     - 186.3
     - 250.1
     - 12.0
   * - func, FF
     - 252.4
     - 300.4
     - 2.8
   * - shift, SS
     - 5,493.7
     - 5,605.4
     - 19.3
   * - shift, FF
     - 5,738.2
     - 5,775.7
     - 3.1

Slack is in ps. The worst setup path runs from a bank's distortion read
register to the distortion unit's magnitude register, and the worst hold at
every corner from ``desc_data[4]`` to the descriptor intake's held register.
Read by the place-and-route tool on the routed database with the fast
corner alone (after the release run), that hold path has +11.6 ps. Of the
8.9 ps between the two readings, 7.0 ps come from the register that
``at_mean_arrival`` chose as the input delays' reference: sign-off, with its
own extraction, took ``u_desc_in.slot_lambda[48]``, whose early arrival at FF
is 152.0 ps, and the tool took ``u_residual_banks.forward_return_bank[0]`` at
159.0 ps. The rest is 1.2 ps of later capture clock and 0.7 ps of shorter data
delay in sign-off. The flow's hold repair at the input ports may therefore
aim at a later launch than sign-off's; the flow's own reference registers
during repair were not read, and nothing was changed for 3.0.
Port skew is 14.7 ps on ``clk`` (at most 50 ps) and 6.9 ps on ``axi_clk``
(at most 100 ps). The worst static drop is 2.09% (14.6 mV) on VDD at the first
forward transpose buffer and 1.51% (10.6 mV) on VSS at the second, with 65 and
70 feed points. The block draws 69.32 mW on the workload (macros 37.94 mW).
Sign-off counts 65,306 placed cells, 10,550.3 um2 of standard cells against
1.0's 10,676 um2, and 69.9% of the core in cells and macros. Coverage is 100% of
lines and 99.8% of branches, and 29 of 30 and 19 of 20 mutants are caught, with
1.1's two survivors. DRC found no violation and LVS no open or short.

The seven own checks planted as faults on the derivative's layout were all
caught. The own checks on the derivative gave 16 chains shifted end to end
(772 and 773 flops, the 80 spare flops on none), the four-state reset check
12 of 12, 67.6% utilization after detailed placement, 302.1 ps mean and 320.5
ps worst insertion at the flops and 256.3 to 274.3 ps at the macros, 0% SLVT
(LVT 6,796 of 65,306 cells), and 5.1% parked power (1.625 of 31.691 mW). The
floorplan check passed 108 of 108 items, the view checks 105 of 105 (models
within 0.6 ps of the flat block) and 27 of 27 (abstract against the pin map
and the 65 and 70 feed points), and the placed netlist was proved equal to
the patched RTL.

The same run rebuilt the 1.0 and 2.0 databases bit for bit. Its 1.0 DEF,
routed netlist, synthesized netlist and GDS, and the grade's DEF, routed
netlist, synthesized netlist, placed DEF and GDS, equal byte for byte those
built on the same machine from commit ``b44620f`` (release 2.0, before the
derivative's work). The release run of 2.0 had shown the 1.0 files equal to
those of commit ``d65b4d5``.

Sign-off's DRC deck runs on a sample of 48 of the derivative's 238 windows.
After the release run three more draws on its build (``--only drc --seed N``
with N = 2, 3 and 4) also found no violation. Not checked: windows that none
of the four draws took (the union of the draws was not counted); the timing of
the macros rests on their typical views; power leaves out glitches; the timing
models cover the ``func`` mode only; no metal-only change was made with the
spare cells.
