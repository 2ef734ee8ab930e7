Bullhead-RTE release 4.1 plan
=============================

Release 4.1 is release 4.0 with two faults corrected. Every ``ERROR`` bit and the ``REJECTED`` count change within 64 ``clk`` cycles of their event at a port, as the interface states (Bullhead-RTE interface, Registers), and ``scan_en`` is timed in shift mode. The RTL is release 4.0's with one more patch, ``eco/rtl_4_1.patch``, and the shift constraints are ``constraints/4.1/shift.sdc``. The layout is built anew by 4.0's flow, ``make lp41-TARGET`` into ``build/compact_lp41``, in 3.0's outline and pins. Releases 1.0 to 4.0 are not changed, and ``make signoff`` holds their routed DEF, final netlist and GDS to the digests in ``runs/release_hashes.txt``.

A new layout is chosen over a change on the routed 4.0 database because the constraint change reaches every scan flop and clock gate of the block through the ``scan_en`` tree, which the flow repairs in the shift mode only when that mode times it, and because 4.0's flow rebuilds the block in about 25 minutes.

Faults in 4.0
-------------

.. list-table::
   :header-rows: 1

   * - bit or count
     - where 4.0 judges the event
     - wait before it, in 4.0
   * - ``ERROR.DQ``
     - when the inverse lane takes the beat from the two-entry intake of ``rte_dq_in``
     - the lane's rounds of every earlier region, and through the result credits ``rec_ready``; no bound
   * - ``ERROR.RESIDUAL``
     - when the beat leaves the residual intake
     - a store beat leaves only once the write register is free, and a residual write loses its bank to every forward and distortion read; no bound
   * - ``ERROR.UNSUPPORTED``, ``REJECTED``, ``ERROR.TAG``
     - when the descriptor is processed
     - until the residual beats taken before it have left the intake; no bound

With ``HALT_ON_ERROR`` 1 the late bit lets descriptors be taken long after the faulty beat. In the directed bench's case (a 16x16, a 4x8 and an 8x8 CU, the first beat of the third region returned with a wrong tag at edge X), 4.0 sets ``ERROR.DQ`` at X+279, and at X+1,207 with ``rec_ready`` low for 1,000 cycles (run record Release 4.1).

The ``shift`` constraints of releases 1.0 to 4.0 hold ``scan_en`` at 1 by case analysis, and the ``func`` constraints at 0, so no path from the ``scan_en`` port to a scan flop's enable or a clock gate's test enable is timed in either mode. Each scan pattern lowers ``scan_en`` before its capture edge and raises it after, so these are real paths.

Dequantized beats
-----------------

``rte_dq_in`` judges each beat at the port, in port order, against the region that the block expects for it there. The inverse order queue in ``rte_scheduler`` is written when a region is issued to the forward lane, before its first coefficient beat leaves, and keeps it until its distortion has started. A second read pointer into that queue, the port pointer, has its own beat count. The port's tag, region and last flag are registered at the edge X that takes the beat, and in the next cycle they are compared with the entry at the port pointer and its count, which advance at the end of that cycle when the beat is the region's last by count. ``ERROR.DQ`` is set at X+1. A beat with no entry at the port pointer sets it too. The verdict is the one that the handoff gave in 4.0 for every beat inside the interface, because the entries between the handoff's pointer and the port pointer do not change while their beats wait in the intake, and both count by the expected region's size. Only the port's check sets ``ERROR.DQ``; the handoff keeps its own pointer, count and ``region_done`` for the lane, so the inverse lane's input, the 4x4 latency of 20 cycles and the 8x8 rate of 64 cycles are those of 4.0.

Residual writes
---------------

A residual write that has lost its bank for W = 16 cycles (``WRITE_PRIORITY_WAIT``) goes ahead: the distortion read of its bank is refused from that cycle, and the bank read stream issues no new read of it. A forward read issued in the cycle before cannot be withdrawn and still goes first, so a write loses at most W + 1 cycles. Below W the arbitration is that of 4.0.

The bound on a residual beat or a descriptor taken at edge X follows from this. The intake holds two entries and ``res_ready`` is registered, so at most one beat B1 is ahead of a beat B2 taken at X, and at most two beats are ahead of a descriptor.

.. list-table::
   :header-rows: 1

   * - step
     - latest edge
   * - the write ahead of B1, loaded at X-1 or earlier, is granted
     - X + W + 1
   * - B1 leaves the intake at that grant, one edge later if a descriptor's processing holds the intake then
     - X + W + 2
   * - B1's write is granted and B2 leaves the intake at that grant
     - X + 2W + 4
   * - without B1, B2 leaves
     - X + W + 3
   * - a descriptor's second beat ahead leaves, and the descriptor is processed at the next edge
     - X + 2W + 4

Only one descriptor can hold the intake while B1 or B2 waits, because a descriptor taken later counts B2 among the beats it waits for. ``ERROR.RESIDUAL`` changes at the edge at which the beat leaves the intake, and ``ERROR.UNSUPPORTED``, ``ERROR.TAG`` and ``REJECTED`` at the edge at which the descriptor is processed, so each is set by X + 2W + 4 = X + 36 (``INTAKE_BOUND``), against the 64 of the interface. W can be at most 30. The assertions ``write_wait_limit``, ``intake_limit`` and ``descriptor_limit`` hold the write's wait and the two ages to these bounds in every simulation.

The rule changes only what happens once a write has waited W cycles, which needs its bank to be read in W cycles in a row. Under the locked bench no write waits longer than 8 cycles, so on that bench 4.1 gives 4.0's value at every port in every cycle. Where a write does reach W, the forward stream issues one read later and the distortion unit waits for its read.

Scan enable
-----------

The ``shift`` constraints of 4.1 hold no case on ``scan_en``, so its paths to every scan flop and to the test enable of every clock gate are timed against the 10 ns tester clock with the 4 ns input budget of the integration notes (Scan), at the slow and fast corners, and the flow repairs them in that mode. The ``func`` constraints keep ``scan_en`` at 0, because it is static in functional operation. Two figures go to the integration notes, both counted from the ``clk`` edge at the block's ``clk`` pin on the routed 4.1 database, with ``scan_en`` given an input delay of 0 to that edge so that each endpoint keeps its own clock latency: the period less the worst setup slack of any ``scan_en`` path at the slow corner, which is how long before a ``clk`` edge a change of ``scan_en`` must be made, and the worst hold slack at the fast corner, which gives how long after an edge it must stay. The unit gates and the ``axi_clk`` gate near the root are among those endpoints (``make lp41-scan-enable-settling``).

Verification
------------

.. list-table::
   :header-rows: 1

   * - what
     - how
   * - each ``ERROR`` bit and ``REJECTED`` within its bound, the halt that follows, and bank contention that reaches the write rule
     - the directed error-timing bench in ``tests/error_timing``, written from the interface and the specification; it fails on 4.0's RTL and must pass on 4.1's
   * - no other change at the ports
     - the lockstep check of 4.1 against 4.0 under the locked bench, every output in every cycle
   * - the layout and the function
     - a whole sign-off run of 4.1's own configuration (``signoff/bullhead_rte_compact_lp41.toml``) with the locked limits, and the project's own checks on the 4.1 layout
   * - the bounds
     - assertions in the RTL, in every simulation
   * - ``scan_en`` paths
     - sign-off's ``slack`` and ``constrained`` in shift mode, and the flow's shift timing
