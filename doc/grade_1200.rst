Bullhead-RTE 1.2 GHz grade
==========================

The 1.2 GHz grade is a second implementation of release 1.1's function, for the chip's faster bin, closed at a period of 0.833 ns and released as 2.0. It drops into the chip floorplan in place of the 1.0 GHz block. The RTL is release 1.1's (the frozen RTL with ``eco/rtl.patch``), the testbench is release 1.1's, and the cycle behaviour at every port is unchanged, so the throughput and latency goals hold in cycles: 64 cycles per 8x8 (53.3 ns) and 20 cycles for the 4x4 inverse (16.7 ns). Releases 1.0 and 1.1 stay as they are and are built and signed off beside the grade.

The grade's targets are the specification's at 0.833 ns, with the limits of the 1.2 GHz grade: setup at SS 0.63 V 100 C with 5% OCV and 30 ps of uncertainty, hold at FF, TT and SS with 10 ps, insertion delay at most 350 ps, SLVT at most 28% of cells, idle power at most 15% of full load at 1.2 GHz on the sustained workload, and static IR drop at most 3% per rail.

What is fixed and what is free
------------------------------

.. list-table::
   :header-rows: 1

   * - fixed, as release 1.0
     - free in the grade
   * - outline 197.424 x 124.2 um, every pin's position, layer and order
     - synthesis target and structure
   * - M8 and M9 supply straps (positions, widths, pitch)
     - threshold voltages (SLVT at most 28% of cells)
   * - eight macros of two types
     - macro positions and orientation inside the outline
   * - 16 balanced scan chains
     - keep-outs, density, the grid below M8
   * - clock root and the unit gates high in the tree
     - clock tree detail, useful skew, placement, routing and repair

The grade's constraints (``constraints/1200``) are those of 1.0 with the period and the port budgets scaled. Its settings (``flow/1200/settings.tcl``) are read after 1.0's and change only what the grade needs, and its build has its own folder, so ``make`` still builds the 1.0 database unchanged.

Port budgets
------------

Every budget keeps the share of the period that the 1.0 GHz block gives it, rounded up. Input and output delays count from the mean clock arrival at the registers, as in 1.0.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, 1.0
     - outside, grade
     - inside, grade
   * - quantizer (``coef_*``, ``dq_*``)
     - 400 ps
     - 334 ps
     - 499 ps
   * - prediction (``res_*``, ``desc_*``), reset, phase and scan
     - 500 ps
     - 417 ps
     - 416 ps
   * - reconstruction and cost (``rec_*``, ``cost_*``)
     - 450 ps
     - 375 ps
     - 458 ps
   * - AXI4-Lite (``s_axi_*``), on ``axi_clk``
     - 1.1 ns
     - 917 ps
     - 749 ps

The inside figure is the period less the outside delay, before the 30 ps of uncertainty and the register's setup or clock-to-output. Every port still goes straight to or from a register. The tightest ports are then the six stream handshakes of release 1.1, which leave ``reset_active`` through one AND gate each: from its clock pin they have 386 ps (prediction), 469 ps (quantizer) and 428 ps (reconstruction and cost) after the uncertainty, and 292 to 375 ps after an LVT clock-to-QN of 94 ps, for the AND gate, the output buffer and up to 150 um of wire. ``reset_active`` stands near the middle of the core, so the farthest handshake (``rec_valid`` at the east edge) is about 100 um away.

Stage budget
------------

The stage budget is counted as in the specification (Sizes and margins), with the 5% OCV on the clock-to-QN and the logic. The 1.1 layout read at 0.833 ns loses 43 ps to OCV on the unshared clock path of a typical stage (296.6 ps at the launch, 240.9 ps at the capture, 12.8 ps given back by reconvergence). With the specification's LVT flop (94 ps clock-to-QN, 24 ps setup) a stage has (833 - 30 - 43 - 24 - 1.05 x 94) / 1.05 = 607 ps of logic and wire, against 778 ps at 1.0 GHz. The LVT flops on the critical paths of the 1.1 layout show 55 to 85 ps of clock-to-QN (by drive and load), which gives up to 623 ps, so the grade is planned against 607 ps.

Where the 167 ps come from
--------------------------

The routed database of release 1.1, read at the slow corner with the grade's constraints (``make grade-baseline``, which runs ``scripts/class_slack.tcl``), has 1,297 endpoints with negative slack, the worst at -85.4 ps. The same layout with every standard cell but the 2,375 hold buffers swapped to LVT shows what the threshold voltage alone is worth. Figures are the worst slack of each class, in ps. Figures through a macro rest on its typical view with the 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints below 0
     - worst, as built
     - worst, all LVT
     - worst path
   * - lane MAC columns into the scaling stage
     - 757
     - -77.9
     - -43.7
     - accumulator to the scaling register: the 28-bit carry-propagate add is a ripple of full adders
   * - distortion
     - 174
     - -82.6
     - -79.4
     - bank read register to ``magnitude_c``: the 16-bit difference and its magnitude, a ripple of 16 full adders, already LVT
   * - other registers
     - 171
     - -85.4
     - -47.7
     - ``u_axi_regs.cu_count``, a 32-bit increment built as a chain of OR gates
   * - coefficient table
     - 141
     - -61.4
     - +65.7
     - ``last_code`` (fanout 45) into the column position adders
   * - lane control
     - 34
     - -83.8
     - +89.4
     - ``staging_full`` to the sequencer's ``busy``
   * - quantizer ports
     - 16
     - -9.4
     - +40.7
     - ``coef_ready`` to the output buffer's clock gate
   * - gated handshakes
     - 4
     - -17.0
     - +61.8
     - ``reset_active`` to ``rec_valid``
   * - macro writes (estimate)
     - 0
     - +31.1
     - +91.4
     - sequencer write count to a transpose buffer's data
   * - macro reads (estimate)
     - 0
     - none within 400 ps
     - +247.2
     - bank data to the read stream's beat register

The 1.0 netlist was built for 1.0 ns, so its long adders are ripple chains that fit 778 ps. The lane's 256-bit buses and the coefficient broadcast meet their budget once the cells are LVT, and the north-edge ports keep 40 ps with their hold buffers as they are. The LVT layout has 4 hold misses at FF, the worst at -1.2 ps, so the faster cells cost little hold where the clocks are unchanged. The three classes that LVT leaves behind (the scaling add, the distortion difference and the AXI count) are all long carry chains, which a synthesis aimed at 0.833 ns builds as faster adders. The design has no lane-wide stall net: the credits of the specification (Flow control) turn every stall into a gap between rounds, and the lane control class above is where that logic lands.

Closure plan
------------

The grade is synthesized from the patched RTL at 0.833 ns with LVT and RVT cells, at high effort. SLVT is not given to synthesis, so that its share is set by repair alone and can be read after placement, the tree and routing. Timing is judged after placement and after global routing with ``scripts/class_slack.tcl``, class by class. A class that misses gets, in order, three different attempts:

1. the synthesis structure: a faster adder or a shorter cone where the path is a chain;
2. the cells: SLVT on the path, sizing and buffering by repair;
3. the clock: useful skew on the capture registers, within the insertion limit, with the slack of the next stage shown.

A path that all three miss is taken to an RTL change, as a patch applied after ``eco/rtl.patch``, that keeps every port's cycle behaviour.

Threshold voltages and leakage
------------------------------

Synthesis names the LVT libraries first and is given no SLVT. Repair may swap a cell to SLVT on a path that misses. SLVT is planned at under 15% of cells, against the limit of 28%, and its share is reported after placement and checked on the final netlist. Hold buffers are RVT delay cells, because they add delay, and RVT leaks least.

At the typical corner (sign-off's power corner) an LVT cell leaks about ten times its RVT twin and an SLVT cell about a hundred times (INVx1: 49, 486 and 5,064 pW; SDFHx1: 220, 2,098 and 21,515 pW). With about 70,000 cells, mostly LVT, and 10% SLVT, leakage is about 0.2 to 0.3 mW. Release 1.0 parks at 1.359 mW of 32.311 mW, almost all of it dynamic power in the clock root and the free-running registers. At 1.2 GHz both scale by 1.2, to about 1.63 and 38.8 mW, and with the leakage the parked share is about 5%. Leakage would have to reach 4.9 mW before the share reached 15%.

Hold
----

Release 1.0 holds with 2,375 hold buffers at FF: 1,195 at input ports, 1,078 between registers whose clocks part at the unit gates beside the root, 88 at macro pins and 14 on scan shift paths. On the 1.1 layout with every other cell swapped to LVT, only 4 endpoints miss hold at FF (worst -1.2 ps), because the early paths are set by the clock skew and the hold buffers rather than by the logic. A new synthesis and placement has new skews, so the grade is planned at 2,400 to 3,200 hold buffers: some 1,200 to 1,450 at input ports, 1,100 to 1,600 between registers, 90 at macro pins and up to 30 on scan paths, at most 260 um2, or 1% of the core. The macros ask 50 ps of hold at their inputs at every corner, so the macro clocks keep their 40 ps lead.

Clock
-----

The tree is built as in 1.0: LVT buffers from BUFx4 to BUFx24, wires on M5, clusters of 24 sinks, the unit gates at the first level below the root and the ``axi_clk`` gate beside them. Release 1.0 has 310.8 ps of mean insertion and 331.4 ps at the latest flop, so the grade keeps the structure and has 18 ps in hand below 350 ps. Useful skew is the third attempt only, because every picosecond of delay on a capture register comes off its next stage and off the insertion margin. The macros hang 40 ps ahead of their unit's registers, which costs the macro writes 40 ps of setup, and they keep more than 100 ps at 0.833 ns with LVT.

Power and IR drop
-----------------

The requirements give each 256x64 bank 4 mW and each 128x64 buffer 3 mW at full activity at 1.0 GHz. Memory power follows the access rate, so at 1.2 GHz these are 4.8 and 3.6 mW. Sign-off adds its macro power to the macros' Liberty power at the workload's activity. A bank draws 2.404 mW at 1.0 GHz on the workload, so about 2.885 mW at 1.2 GHz, and gets 1.92 mW added to reach 4.8 mW. The transpose buffers' Liberty power is about 6.5 mW at 1.2 GHz, above 3.6 mW, so they get nothing. These macro figures rest on the typical views and are estimates. The standard cells draw about 39 mW at 1.2 GHz with 1.0's cell area, and about 44 mW with the 13% more cell area that the floorplan section plans, so the block draws 84 to 89 mW against 70.07 mW in 1.0. The drop of 2.0% in 1.0 then scales to 2.5 to 2.7%, within 3% but with half the margin of 1.0. The grid below M8 is 1.0's unless the standard-cell power of the first placed grade netlist, or the drop of the first sign-off run, asks for more.

Scan and the parked state
-------------------------

The scan chains, their order rules and the shift mode are those of 1.0: 16 chains, the shift clock at 100 MHz, and the same constraints for shift. Shift paths are short, so their hold at FF gets the most from faster cells, and they take the scan hold buffers above. The parked state is that of 1.1: every unit gate closed, with only the root, the free-running registers and ``axi_clk`` running.

Floorplan
---------

The floorplan of 1.0 is kept: lanes under their quantizer pins, the coefficient table between them, the banks along the south-west edge and the transpose buffers inside the lanes. The data flow is the same, so the macros stay where they are. Faster adders and sizing add cell area, but the three flavours share their footprints, so the grade is planned at about 60% utilization at the floorplan against 53.6% in 1.0, and about 68% after repair, hold buffers and the tree. Above that, congestion on M2 and M3 is checked in the global route report before detailed routing.
