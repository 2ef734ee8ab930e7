Release 3.1
-----------

Release 3.1 is the metal-only change of release 3.0 that adds
``CONTROL.HALT_ON_ERROR`` and register map version 2 (Bullhead-RTE release 3.1
engineering change). It was made by ``make compact-eco-change`` on a copy of
the routed 3.0 database of the 3.0 release build, at 8 threads.

The change
~~~~~~~~~~

The stage found its 17 tapped nets from the RTL names of their registers and
took 22 spare cells of groups g02, g03, g04, g05 and g09, all in the south
band beside the AXI4-Lite register file and the descriptor intake:

::

    eco_metal: 16 chains of 772 to 773 flops
    eco_metal: spare_g03_sdfhx1_0 joins chain 12 (772 flops) after u_axi_regs.read_word\[3\]$_DFFE_PP_, 0.3 um away, ahead of u_axi_regs.read_word\[2\]$_DFFE_PP_
    eco_metal: 22 spare cells used, 44 nets to route

.. list-table::
   :header-rows: 1

   * - group
     - region
     - cells used
   * - g03 (``axi_clk`` flop)
     - south-east
     - SDFHx1, 2 INVx2, AOI22x1, 2 NAND2x1, 2 NOR2x1, OAI22x1
   * - g04 (``axi_clk`` flop, left unused)
     - south-east
     - 2 NAND2x1, NOR2x1, 2 INVx2, AOI22x1
   * - g09
     - south-east
     - 2 INVx2, NAND2x1, NOR2x1
   * - g02
     - south
     - INVx2, NOR2x1
   * - g05
     - south-east
     - NAND2x1

The pins cut from the five groups' tie nets are the 44 inputs of the used
cells (D, SI and SE of the flop among them). The wired nets are the 22 new
outputs and 17 existing nets: ``error[0]`` and ``error[3]`` (QN), the true
values of ``error[1]``, ``error[2]`` and ``read_word[0]``, ``read_word[1]``
to ``read_word[5]`` (QN), ``write_value[1]`` (QN), the ``CONTROL`` write
enable, the buffered ``s_axi_aresetn``, the D net of ``u_desc_in.desc_ready``,
the read data inputs of ``s_axi_rdata[0]`` and ``s_axi_rdata[1]`` and the
``scan_en`` leaf; the QN of ``read_word[3]`` also takes the new register's
scan input. The detailed router
routed the 44 nets in six iterations to no violation, and moved the access via
of one more net (``net1470``) by 0.11 um. Only M1 to M4 and V1 to V3 changed
(a comparison of the 3.0 and 3.1 DEF, net by net).

The first run of the stage took the wrong net for the ``CONTROL`` write
enable: the search for an input of the ``control_enable`` D logic that comes
from the written word within three levels also took the reset leg of that
logic, and the last match won. Within two levels only the write enable comes
from the word, and the mapping report of the next run shows it. Its own
equivalence proof would have failed on the first netlist; it was not run on
it.

Sign-off
~~~~~~~~

The first sign-off run of ``bullhead_rte_compact-eco`` on the changed layout,
before the bench patch was complete, passed every physical check and failed only
``coverage`` (the bench of 3.0 read ``CONTROL`` bit 1 as 0) and ``record``
(no row yet). A second run with ``--record``, after the bench's expected
``CONTROL`` values were known to differ only in the registers run, gave
SIGNOFF PASS (30 passed, the record not applicable while recording) and wrote
the row of ``runs/signoff.csv``. The ``[frozen]`` figures of both:

::

    PASS  frozen       17 of 17 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 45

with 0 changes to ports, pins, pin order, outline, placement, base layers,
clock tree and each of M5 to M9 and V4 to V8. Slack in sign-off, ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 3.0
     - setup, 3.1
     - hold, 3.0
     - hold, 3.1
   * - func, SS
     - 49.3
     - 49.3
     - 21.1
     - 21.1
   * - func, TT
     - 186.3
     - 184.9
     - 12.0
     - 10.6
   * - func, FF
     - 252.4
     - 252.4
     - 2.8
     - 2.8
   * - shift, SS
     - 5,493.7
     - 5,495.4
     - 19.3
     - 21.5
   * - shift, TT
     - 5,655.4
     - 5,656.2
     - 10.9
     - 11.9
   * - shift, FF
     - 5,738.2
     - 5,738.1
     - 3.1
     - 3.2

At FF in func, and at SS in func, sign-off took the same reference register
for the port delays as in 3.0 (``u_desc_in.slot_lambda[48]`` at FF), and the
slack is 3.0's to 0.1 ps, with the same worst hold path (``desc_data[4]``
into ``u_desc_in.held[4]``, +2.8 ps). At TT in func and in ``shift`` at every
corner ``at_mean_arrival`` chose other registers than in 3.0 (at TT in func
``u_inv_lane.g_column[5].u_mac_column.accumulator_carry_high[22]`` in place
of ``u_coef_out.u_buffer.spare_data[1][16]``), which moves the port paths'
slack by up to 2.2 ps either way; the worst hold at TT is then 10.6 ps, still
above 0. The worst paths are those of 3.0, so no path of the change is the worst in any
mode or corner. The paths through the new logic, in the place-and-route tool's
reading of the extracted layout, meet setup by at least 139.2 ps at SS (from
``desc_valid`` to ``desc_ready``) and hold by at least 29.3 ps at FF (from
``read_word[3]`` to the new register's scan input), and the new crossing from
``control_halt`` to ``desc_ready`` has 658.6 ps of setup and 49.2 ps of hold
(the plan's Timing table).

Equivalence
~~~~~~~~~~~

Sign-off's ``equiv`` (against the synthesis of the twice-patched RTL) and
``rtl`` (against that RTL) pass. The project's own proof runs in two steps.
The synthesis of the twice-patched RTL against that RTL passed at once. The
changed netlist against that synthesis gave no answer in four tries (the
plain job, the RTL with the synthesis's hints, the job with both resets held
for 20 cycles and a 2,700 s budget stopped at 1,080 s): the checker paired
11,238 registers by name or behaviour but found no relation for the new
register, which the netlist holds in ``spare_g03_sdfhx1_0``. The same job on
the 3.0 layout against the 3.0 synthesis passed, so the proof now gives the
spare flop the name of the register that it holds, from the change's list
``reports/spare_registers.txt``, in its copy of the netlist, and then passes
in 14 s.

Own checks
~~~~~~~~~~

On the 3.1 layout: scan shift through the 16 chains (772 and 773 flops,
16 passed), the four-state reset check (12 passed), utilization, insertion
delay, SLVT share and idle power (parked at 5.1% of full load, 1.626 mW), and
the derivative's floorplan check with the used spares from the change's list
(110 passed). The two new lines of the floorplan check failed on planted lists
(``make compact-eco-floorplan-faults``): a list that names an unused spare
(``FAIL  every used spare's inputs off the tie net and output loaded 3 pins
not wired``) and one that names a cell that is no spare (``FAIL  used spares
listed, each a spare cell``). The views check passed 105 of 105 and the
abstract check 27 of 27, with the pins and supply shapes of 3.0's abstract.

Release run
~~~~~~~~~~~

Release 3.1 is commit ``d85f29b``. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of it, beside the lock, with an empty build folder (8
threads for the flows, 4 jobs for each sign-off run), rebuilt the five
layouts and their views, ran the five sign-off configurations, and then every
own check, floorplan check, view check and equivalence proof, and ended with
exit 0:

::

    SIGNOFF PASS bullhead_rte: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bullhead_rte-eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bullhead_rte_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bullhead_rte_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bullhead_rte_compact-eco: 32 passed; not applicable: antenna, levels

For ``bullhead_rte_compact-eco`` the seven planted faults were caught (7 of 7)
and the 23 recorded figures matched (23 of 23). Coverage is 100% of lines and
99.8% of branches (the one branch of ``rte_coef_table`` that every release
misses), and 29 of 30 drawn mutants and 19 of 20 in control logic were caught;
the survivors are the inverse lane's gate-enable and scaling-load mutants of
every release. The DEF, routed netlist and GDS of 1.0, 1.1, 2.0 and 3.0 are
byte-equal to those of the release build of ``fc6be42``, and those of 3.1 to
the build on which the change was made.

The sign-off runs started as the measured peaks allowed, two at a time with
the initial table (17,649 MB each against 40,266 MB free less 15% of
48,330 MB): 1.0 and 1.1 first, then 2.0 and 3.0, then 3.1. Measured in this
run (proportional set size of each run's processes):

.. list-table::
   :header-rows: 1

   * - run
     - peak
   * - 1.0
     - 18,632 MB
   * - 1.1
     - 18,771 MB
   * - 2.0
     - 19,442 MB
   * - 3.0
     - 16,294 MB
   * - 3.1
     - 17,851 MB

The memory in use peaked at 33,687 MB, and at least 14,643 MB stayed free.
``make signoff-memory`` wrote these peaks into ``runs/signoff_memory.csv`` for
the next run. The whole command took 157 minutes on this machine (15 cores): the flows and
views 10, the sign-off runs 123, and the own checks, view checks and proofs
24, as ``build/flow/signoff_times.txt`` gives them. The time depends on the
machine. Utilization of the changed final layout, the clock tree, hold
buffers and spare cells included, is 69.9% against the own bound of 70%
that 3.0 met after detailed placement with 67.6%.

Not checked
~~~~~~~~~~~

The change was not tried at another thread count. The reference register of
the input delays in the flow (below) was read, not changed. DRC runs on
sign-off's sample of windows.

The input delays' reference in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage of the flow reads the constraints when it opens its database,
before parasitics are estimated or read, so ``at_mean_arrival`` picks its
reference register from arrivals without wire delay, and the stage keeps that
register once its parasitics have moved the arrivals. Read on the 3.0
databases, in ``func`` at FF:

.. list-table::
   :header-rows: 1

   * - step, database
     - reference register
     - its early arrival
     - ``slot_lambda[48]`` in the same reading
     - ``desc_data[4]`` hold
   * - clock tree repair, ``cts/ordered.odb``, placement estimates
     - ``u_coef_table.g_port[0].g_column[13].folded[4]``
     - 155.8
     - 155.2
     - +12.6
   * - global route repair, ``cts/repaired.odb``, global-route estimates
     - ``u_residual_banks.forward_return_bank[0]``
     - 168.3
     - 162.6
     - +20.4
   * - routed ECO stage, ``route/routed.odb`` with its SPEF
     - ``u_residual_banks.forward_return_bank[0]``
     - 159.0
     - 150.5
     - +11.6
   * - sign-off
     - ``u_desc_in.slot_lambda[48]``
     - 152.0
     - 152.0
     - +2.8

The figures are in ps at each step's start, read with an execution trace on
``at_mean_arrival`` and no repair run. So the flow launched 0.6, 5.7 and 8.5 ps later
than sign-off's register would have, and no hold repair aimed at this path,
which stood above the margin of both repairs that ran; the routed ECO stage
skipped its hold repair because its worst hold (4.2 ps, ``desc_data[3]`` in
``shift``) was above its 3 ps margin. In ``shift`` every stage took
``u_inv_lane.u_sequencer.tap[0]`` (152.7 ps and +5.3 ps on the routed
database). With the SPEF read before the constraints, as sign-off reads them,
the tool on the final database took ``u_inv_lane.u_staging.entry[1][31]`` at
150.0 ps and gave +2.6 ps on the path. The 3.0 layout is not changed by this;
the integration notes give the hold that the chip must give at the ``desc``
inputs.
