Release 4.1
-----------

Release 4.1 corrects two faults of release 4.0 that releases 1.0 to 3.1 share:
``ERROR.DQ`` was set only when the inverse lane took the faulty dequantized
beat out of its intake, and ``scan_en`` was held by case analysis in both
modes, so none of its paths was timed. The RTL is 4.0's with
``eco/rtl_4_1.patch``, the shift constraints are ``constraints/4.1``, and the
layout is built anew by 4.0's flow (``make lp41-TARGET``).

Cause
~~~~~

In 4.0, ``rte_dq_in`` compared a beat's sideband with the inverse order
queue's head only at the handoff, qualified by the lane popping the beat. The
lane pops a beat only after the rounds of every earlier region and with a
result credit, so the bit waited for the lane's backlog and, through the
credits, for ``rec_ready``. The directed bench, written from the interface
before the mend, shows it on 4.0's RTL:

.. code-block:: text

   FAIL  dq_tag  ERROR.DQ still 0 in the read accepted at X+68; X=874, ERROR.DQ set by +279, not by +275
   FAIL  dq_region  ERROR.DQ still 0 in the read accepted at X+68; X=2194, ERROR.DQ set by +279, not by +275
   FAIL  dq_last  ERROR.DQ still 0 in the read accepted at X+68; X=3514, ERROR.DQ set by +279, not by +275

With ``rec_ready`` low for 1,000 cycles from X the bit came at X+1,207, and
with ``CONTROL`` at 0x3 a descriptor offered at X+66 was still taken. The same
cause, a judgment made after a wait with no bound, stood behind
``ERROR.RESIDUAL`` (judged when a beat leaves the residual intake) and
``ERROR.UNSUPPORTED``, ``ERROR.TAG`` and ``REJECTED`` (judged when the
descriptor is processed): a residual write lost its bank to every read. In the
directed bench's bank contention 4.0 set these bits 31 to 35 edges after the
event, and changed ``REJECTED`` 31 to 38 edges after it, with ``res_ready`` low
for 32 cycles.

Fix
~~~

The beat's sideband is registered at the port and judged in the next cycle
against a second pointer into the inverse order queue with its own count, so
``ERROR.DQ`` is set at X+1. A residual write that has waited 16 cycles goes
ahead of the reads of its bank, so a beat leaves the intake and a descriptor
is processed within 36 edges (derivation in the plan). The shift constraints
of 4.1 hold no case on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - directed bench case (edges after the event)
     - 4.0
     - 4.1
   * - ``ERROR.DQ``, ``rec_ready`` high
     - +279
     - +1 (first read, +3)
   * - ``ERROR.DQ``, ``rec_ready`` low 1,000 cycles
     - +1,207
     - +1
   * - halt: last edge a descriptor could be taken
     - X+66 and later
     - X+2
   * - bank contention: worst of ``RESIDUAL``, ``UNSUPPORTED``, ``TAG``
     - +35
     - +24
   * - bank contention: worst change of ``REJECTED``
     - +38
     - +22
   * - bank contention: longest ``res_ready`` low with a beat offered
     - 32 cycles
     - 17 cycles

Under the locked bench the longest residual write wait is 8 cycles, and the
lockstep check of 4.1 against 4.0 finds every output equal in every cycle of
all 12 runs.

Layout
~~~~~~

A trial of the 4.1 constraints on 4.0's RTL first showed what timing
``scan_en`` costs: sign-off's slack, constrained, clocks, sdc, exceptions and
electrical checks passed, with the worst shift setup at +5.22 ns from
``scan_en`` to the test enable of a register-group clock gate. The flow now
repairs the ``scan_en`` tree in shift as well. The 4.1 layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 4.0
     - 4.1
   * - first global route overflow
     - 14,394 tracks
     - 11,848 tracks
   * - hold buffers
     - 2,424
     - 2,378
   * - flow's final setup and hold (SS, FF)
     - +36.8, +9.1 ps
     - +32.8, +7.7 ps
   * - insertion at flops, mean and worst (SS)
     - 285.1, 315.7 ps
     - 298.2, 324.7 ps
   * - utilization after detailed placement, final
     - 67.6%, 68.6%
     - 67.7%, 69.0%
   * - standard cells, busy window; parked
     - 28.053 mW; 1.491 mW (5.3%)
     - 28.101 mW; 1.603 mW (5.7%)
   * - macros' Liberty power, busy window
     - 7.105 mW
     - 7.105 mW

``make lp41-scan-enable-settling`` reads ``scan_en`` against the ``clk`` edge
at the block's pin, each path with its own clock latency: a change must come
404.5 ps before the edge (worst at a register-group gate's test enable in the
inverse lane) and stay 94.3 ps after it (at a scan flop).

Sign-off
~~~~~~~~

The first sign-off run of ``bullhead_rte_compact-lp41``, on the layout of
commit ``5497ba5`` with ``--record``, gave SIGNOFF PASS (29 passed; frozen,
antenna, levels, faults and record not applicable) in 68 minutes at four
jobs, beside other work, and wrote the configuration's 23 figures to
``runs/signoff.csv``. Timing ``scan_en`` in shift raised the timed endpoints
from 53,716 to 67,254, and the ``constrained`` check alone took 23 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - 4.0 (release run of ``71aa7ee``)
     - 4.1
   * - setup, func SS, TT, FF
     - +43.4 ps at SS
     - +40.0, +180.1, +249.8 ps
   * - setup, shift SS (worst path)
     - +5.46 ns (``scan_en`` not timed)
     - +5.25 ns, ``scan_en`` to ``u_fwd_lane.u_clock_gate.u_cell/SE``
   * - hold, func FF, TT, SS
     - +8.7 ps at FF
     - +9.5, +17.5, +27.7 ps
   * - hold, shift FF
     - +8.7 ps
     - +4.9 ps, ``s_axi_araddr[2]`` into ``u_axi_regs.read_word[0]``
   * - static IR drop, VDD and VSS
     - 1.71% on VDD
     - 1.40%, 0.92%
   * - power, less add-ons; standard cells
     - 55.90, 34.90; 27.73 mW
     - 55.95, 34.95; 27.78 mW
   * - cell area, timed endpoints
     - 10,275 um2, 53,716
     - 10,354 um2, 67,254
   * - coverage, mutants
     - 100%, 99.8%; 30 of 30, 19 of 20
     - 100%, 99.8%; 30 of 30, 19 of 20 (survivor: the inverse lane's ``scale_load``, as in 1.0)

Own checks on the 4.1 layout: floorplan (108), scan shift through the 16
chains (772 and 773 flops), four-state reset (12), utilization 67.7% after
detailed placement and 69.0% in the final layout, insertion delay 298.2 ps
mean and 324.7 ps worst at flops, SLVT 0%, idle power (28.101 mW busy,
1.603 mW parked, 5.7%), gate activity (29, each macro's gate open exactly in
its access cycles, within one of 3.1's counts), views (105, within 0.6 ps)
and abstract (27, pins equal to 3.0's), both equivalence proofs, lockstep
against 4.0 (12 of 12 runs equal) and its planted delay, the error-timing
bench (21 of 21) and its fault on 4.0's RTL.

Not checked: whether the thin shift hold at ``s_axi_araddr[2]`` comes from the
new layout's hold repair or from the clock gates now being timed with their
enables free; the whole ``make signoff`` with all seven configurations.

Release run
~~~~~~~~~~~

Release 4.1 is commit ``08d5ed8``. ``make signoff-4.1 SIGNOFF_FLAGS=--release``
ran on a clean checkout beside the lock, its flows built from the parent
commit ``5497ba5`` (the two differ in this record and the integration notes
alone, and no stage was redone). Exit 0:

.. code-block:: text

   release_hashes: 18 passed, 0 failed
   SIGNOFF PASS bullhead_rte_compact-lp41: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       8 of 8 items passed, 732 s
   PASS  record       25 of 25 items passed, 0 s
   1_0 ... 4_0: PASS  structure    7 of 7 items passed (unread inputs listed: 57, constant outputs: 10)
   bullhead_rte_error_tb: error_timing: 21 passed, 0 failed
   lockstep: 12 runs passed, 0 failed
   error timing faults: 1 planted, 1 caught

Every figure equals that of the first run. The flows took 33 minutes beside
other work and the rest 83 minutes, the sign-off run about 70 of them, with a
peak of 15.8 GB for the run and 19.3 GB in use. The 4.1 layout built in this
checkout is byte-equal to the one built in the working tree, and its digests
joined ``runs/release_hashes.txt``. The whole ``make signoff`` with all seven
configurations was not run; the six older configurations had their structure
check alone, on layouts equal to their recorded digests.
