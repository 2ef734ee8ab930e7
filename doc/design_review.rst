Bullhead-RTE design review
==========================

The plan was reviewed twice against the requirements alone, by working concrete cases through it. The table keeps each fault that was shown with its failing case, the fix now in the specification or the interface, and the test or run that covers it. A finding stays open until that test or run shows it handled; the status column says where it stands and which run shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A stream of 8x8 CUs with two CU slots. A CU holds its slot for about 154 cycles plus the quantizer round trip, so the forward lane idles while slot 0 drains and an 8x8 takes about 85 + Q/2 cycles instead of 64.
     - high
     - Four CU slots over the full bank depth, a 16-region scoreboard, and a second pass that starts in the cycle after the first.
     - bench run ``workload`` with a 64-cycle quantizer round trip, goal ``lane_cycles_8x8_scaled``
     - closed: ``lane_cycles_8x8`` 64 in run ``workload``
   * - R2
     - A 32x32 region in the inverse lane's second pass (2,048 cycles without taking a dequantized beat) while the forward lane sends a 16x16. A quantizer with less than 16 beats of buffering drops ``coef_ready``; one shared stall freezes the inverse lane too, and both lanes stop for good.
     - high
     - No lane-wide stall. Each lane starts a round only when its own input is there and its own output has a credit, so a lane waits for nothing of the other.
     - bench run ``quantizer`` (a quantizer whose ``coef_ready`` depends on its output being taken, long dequantized-side stalls, a 32x32 region followed by a 16x16, watchdog)
     - closed: run ``quantizer`` passes
   * - R3
     - ``rec_ready`` low for 64 cycles during a stream of 8x8 regions: 16 beats reach an output that holds one or two and are overwritten. ``cost_ready`` low loses records the same way.
     - high
     - Result credits from ``rte_recon_out`` (four entries of 16 samples) and ``rte_coef_out``, a four-entry cost queue that holds back the distortion unit and through it the inverse lane's credits, and skid buffers at every output.
     - bench run ``backpressure`` (random and long low phases on every ready, checked beat by beat)
     - closed: run ``backpressure`` passes
   * - R4
     - Power-up from a random state. A unit gate's latch holds a random 0, the unit's busy bit resets to 0 on the first edge and the gate never opens, so the unit keeps random valid bits.
     - high
     - Every unit gate's enable includes the registered ``reset_active``; a least reset length of 16 cycles; ``axi_phase`` keeps toggling through the AXI reset and its register has no reset.
     - sign-off gate simulation from random starts, the four-state reset check, bench runs ``core_reset`` and ``axi_reset``
     - closed: sign-off ``gatesim`` (24 runs), the four-state reset check and both reset runs pass
   * - R5
     - At 12 MAC columns a 4x4 pass takes two rounds and the last 4x4 sample comes in cycle 27; an 8x8 takes 86 cycles (64.5 scaled). At 20 columns an 8x8 takes 52 cycles (65 scaled).
     - high
     - ``MAC_COLUMNS`` is 16; a cell count off the estimate corrects the planned size.
     - goals ``lane_cycles_8x8_scaled`` and ``bench_inverse_4x4_latency``
     - closed: both goals pass in the full sign-off run
   * - R6
     - A transpose buffer rotated by 90 degrees: its M4 supply rails run north to south, parallel to the M5 macro grid, which crosses none of them.
     - high
     - Transpose buffers stay unrotated (R0 or MY), pin edge towards the lane's logic.
     - floorplan check (macro orientation), sign-off ``grid``
     - closed: floorplan check and sign-off ``grid`` pass
   * - R7
     - An ISP CU waits about 200 cycles for its second sub-partition while another CU's residual flows; without a tag the intake can't tell whose beats arrive.
     - medium
     - ``res_tag``, ``res_region`` and ``res_last`` on the residual stream; the scoreboard marks arrival per region.
     - bench run ``interleave``
     - closed: run ``interleave`` passes
   * - R8
     - A VVC 8x8 CU with four ISP parts needs 8x2 regions and a 2-point transform, which the table lacks; no runnable region is recorded and the slot is never freed.
     - medium
     - ``rte_desc_in`` checks every descriptor; an unsupported one gets an error record and its residual is dropped up to ``res_last``.
     - bench run ``errors``
     - closed: run ``errors`` passes
   * - R9
     - Two stacked columns of two banks stand 86 um tall with halos in a 122 um core and reach 47 um into the lane band.
     - medium
     - One row of four banks along the south-west edge, mirrored in pairs about shared channels, in a south band of about 45 um.
     - first placement run record (legalization displacement, local density)
     - closed: placement record of the first full RTL, sign-off ``placement`` passes
   * - R10
     - With SDFH scan flops (clock-to-QN 125 ps, setup 37 ps in RVT at SS) and about 30 ps of clock OCV, a stage has about 735 ps of logic in RVT and 778 ps in LVT, not 820.
     - medium
     - Stages sized to those figures; the specification states the flop Vt.
     - placed timing at the slow corner, trial netlist
     - closed: sign-off setup slack +51.6 ps at SS
   * - R11
     - The kit's Liberty charges each transpose buffer 1.345 pJ per edge on both clock pins, about 5.4 mW at 1 GHz against the stated 3 mW, and sign-off adds its macro power on top of Liberty power.
     - low
     - IR analysis adds only the shortfall where a macro's Liberty power is below the stated figure; the grid around the buffers is sized for 5.4 mW.
     - sign-off ``ir`` and its run record
     - closed: sign-off ``ir`` 2.0%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Both lanes empty, and a quantizer that raises ``coef_ready`` only after it sees ``coef_valid``. A lane frozen by the registered ready never produces the beat that would raise it, and the engine hangs; ``rec_ready`` does the same to the inverse lane. Missing input or issue, taken as a stall, also keeps an ISP region's last results in the pipeline while the next region waits for them.
     - high
     - A lane never freezes. Missing input and missing credit only delay the start of a round, and results in the pipeline always drain into the output buffers, whose credits were taken when their round started.
     - bench runs ``quantizer`` (coupled quantizer) and ``interleave`` (prediction that sends the next ISP region only after its reconstruction)
     - closed: runs ``quantizer`` and ``interleave`` pass
   * - S2
     - An unsupported four-part ISP 8x8 CU: prediction sends region 0 and waits for a reconstruction that never comes. If the last-beat flag marked a region's end, an unsupported derived-tree CU's later regions would arrive for a freed slot and could land in the next CU.
     - medium
     - ``res_last`` marks the CU's last beat. The error record is queued when the descriptor is accepted, prediction ends every CU with a ``res_last`` beat (a single closing beat for a rejected CU), and the tag is free only after both the error record and that beat.
     - bench run ``errors``
     - closed: run ``errors`` passes
   * - S3
     - A reset term in the AXI clock gate's enable: ``rst_n`` alone during an AXI read makes ``axi_clk`` run at 1 GHz, the slave drops ``RVALID`` before the master's next edge and the response is lost.
     - high
     - ``u_axi_clock_gate`` is enabled by the registered ``axi_phase`` alone (``scan_en`` at its test pin); the least AXI reset length is counted in ``axi_clk`` cycles.
     - bench runs ``core_reset`` (AXI traffic across ``rst_n``) and ``axi_reset``
     - closed: runs ``core_reset`` and ``axi_reset`` pass
   * - S4
     - Four slots hold ISP CUs waiting for region 1, and prediction offers a fifth CU's first residual beat before its descriptor is taken. The beat blocks the residual port and the four region 1 residuals behind it.
     - high
     - Interface rule: a CU's first residual beat only after its descriptor has been accepted, and a descriptor only with a free tag.
     - bench assertions on its own stimulus, bench run ``interleave``
     - closed: bench assertions hold in every run
   * - S5
     - The integrator drives ``axi_phase`` high at the edges where its 500 MHz clock rises; with the register before the gate, ``axi_clk`` then rises half a period away from the master's clock.
     - high
     - The interface states that ``axi_phase`` is high in the ``clk`` cycle that begins at a rising edge of the 500 MHz clock, so that ``axi_clk`` rises with the next rising edge.
     - bench: the AXI4-Lite master runs on the bench's own 500 MHz clock and checks the response cycle of every access
     - closed: every AXI response checked in runs ``registers`` and ``axi_reset``

Release 1.1 review
------------------

The engineering change of release 1.1 was reviewed before its patch was written, against the requirements, the specification and the change plan (Bullhead-RTE release 1.1 engineering change). E1 to E4 are the faults of release 1.0 that the change answers, and V1 to V8 were found in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - ``res_ready`` is high, a beat is offered and ``rst_n`` is sampled low at edge R1. The beat is handshaken at R1 while the intake FIFO is reset at R1, so the push is dropped. ``desc_ready`` and ``dq_ready`` behave the same.
     - high
     - The core is reset from ``reset_active`` one edge later, and the six stream handshakes are ANDed with it, so no port takes or gives a beat at an edge at which the logic behind it is in reset. A beat can still be taken at R1, into logic that is not yet in reset, and is lost at R2; holding the ready low at R1 needs a gate from ``rst_n`` that does not meet the port limits, so that case stands in the pending list.
     - bench run ``core_reset`` of the patched testbench: every handshake low from R2 to F1+1, a beat kept offered through each reset
     - fixed as stated; R1 case open (pending)
   * - E2
     - A descriptor with busy tag 0 is taken at X while residual beats wait for their bank, slot 0's last cost record is taken at X+1, and the descriptor is processed at X+3: it is allocated and ``ERROR.TAG`` stays clear. A ``STATUS`` read at ``axi_clk`` edge X+2 for a free tag 2 taken at X shows it free.
     - medium
     - Fixed, because the processing delay has no small bound: ``held_cost_open`` samples the cost side at acceptance, the scoreboard keeps the slot busy while such a descriptor is held, and ``SLOT_BUSY`` includes the held tag.
     - directed tag cases of the patched testbench
     - closed: release run of commit ``301e88a``
   * - E3
     - The interface frees a tag when both the last cost record and ``res_last`` are taken, while the RTL closes the residual at ``res_last`` or at its last beat by count when the beat leaves the intake. A surplus beat after the count is then a beat for a free tag.
     - low
     - The interface states what the RTL does, and the outcome of the surplus beats.
     - document change
     - closed
   * - E4
     - The IR analysis carried 3.58 mW for each residual bank, because 1.18 mW was added to the bank's power at full activity instead of at the workload's activity (2.40 mW).
     - medium
     - 1.60 mW added, so each bank carries 4.00 mW at the workload's activity. The worst drop stays at 2.0%.
     - sign-off's ``ir`` on both configurations
     - closed
   * - V1
     - The quantizer keeps a dequantized beat of a region from before a core reset offered through it. It is taken after the reset with no region expected, sets ``ERROR.DQ`` and leaves the inverse lane misaligned. A held residual beat of an old CU sets ``ERROR.RESIDUAL``.
     - high
     - The interface gives the outcome of each kept beat and requires prediction and the quantizer to drop the beats of CUs and regions from before a core reset (normally by resetting them with ``rst_n``).
     - document change; bench run ``core_reset``
     - closed as specified
   * - V2
     - A ``STATUS`` read that returns the state after R1 (accepted at R1+1) finds ``CORE_RESET`` already 1 but the core registers reset only at R2, so ``ERROR`` and the counts show their old values.
     - medium
     - The interface gives the windows: ``CORE_RESET`` reads 1 for reads accepted from R1+1 to F1, and ``ERROR``, the counts and the other ``STATUS`` bits read 0 from R2+1 to F1+1. The rule that a read at E shows the state after ``clk`` edge E-2 was wrong in the 1.0 interface as well: the read data register samples the core registers at E, so it shows the state after E-1, and the interface now says so.
     - document change
     - closed as specified
   * - V3
     - The six gated handshakes start at ``reset_active`` in the middle of the core and must reach the west, north and east edges within 470 to 570 ps less clock-to-output, which one unrepaired net would miss.
     - medium
     - The change allows setup repair on its new nets; the budgets are derived in the specification (Port budgets). Setup slack after the change is given in the run record.
     - sign-off ``slack``; flat timing of the views
     - closed: release run of commit ``301e88a``
   * - V4
     - A master whose valids are cleared by its own synchronous reset still offers a request at A1, the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, and the slave, reset at A1, loses it.
     - medium
     - The interface states the AXI4 rule (valids low while ``ARESETn`` is low), that the readies are low from A1+1, and that a request handed over at A1 is lost. A gate from ``s_axi_aresetn`` has no time within the 1.1 ns budgets, so the case stands in the pending list.
     - bench run ``axi_reset`` of the patched testbench
     - open (pending)
   * - V5
     - Prediction sends the residual of a descriptor that was dropped for a busy tag. The beats are judged against the CU in the slot.
     - medium
     - The interface states that they are dropped with ``ERROR.RESIDUAL`` when that CU's residual is closed or the slot is free, and otherwise taken as its beats. The block cannot tell them apart, since a descriptor is offered only with a free tag.
     - document change
     - closed as specified
   * - V6
     - ``ERROR.TAG`` is set when the descriptor is processed, which has no fixed bound, against the rule that a port event sets its bit within 64 cycles.
     - low
     - The interface makes ``ERROR.TAG`` the exception and names when it is set.
     - document change
     - closed as specified
   * - V7
     - The new register ``held_cost_open`` would be left off the scan chains.
     - low
     - It is a scan flop, stitched after ``u_desc_in.held_valid`` on that register's chain.
     - own scan shift check on the release 1.1 netlist
     - closed: release run of commit ``301e88a``
   * - V8
     - The plan claimed that one edge of ``rst_n`` low resets the whole core, against the specification's 16-cycle least reset length.
     - low
     - The claim was removed; the least length stays 16 cycles.
     - document change
     - closed
   * - B1
     - Found by the exact register model of the release 1.1 testbench: a descriptor taken at edge 2253 shows in ``SLOT_BUSY`` for a read accepted at 2254, while the interface said that a read at E shows the core after edge E-2.
     - low
     - The read data register samples the core registers at E, so a read shows the state after E-1, in 1.0 as well. The interface says so, and the reset windows follow from it.
     - bench runs ``core_reset``, ``axi_reset`` and ``registers`` of the patched testbench, which read at R1+1, R2+1, F1+1 and F1+2
     - closed: release run of commit ``301e88a``
   * - B2
     - Found the same way: the last cost record of tag 0 is taken at edge 1569, and a read at 1570 still shows the tag busy, while both documents released the tag at the edge that takes the record.
     - low
     - The distortion unit registers the handshake before it reports it, so the cost side closes at the edge after. Both documents now say so, and the descriptor rule counts from that edge.
     - bench runs ``registers`` and ``errors`` of the patched testbench
     - closed: release run of commit ``301e88a``
   * - B3
     - Found by sign-off's gate simulation of the changed netlist from a random power-up: the phase register and the ``axi_clk`` gate's latch power up at 0, so the first ``axi_clk`` edge comes at the fourth ``clk`` edge, while the testbench counted an edge at the second, which the phase register cannot give before it has sampled ``axi_phase`` high.
     - low
     - The interface states from which edge ``axi_clk`` is defined after power-up, and the testbench's AXI4-Lite clock follows ``axi_phase`` as ``axi_clk`` does. The design is unchanged.
     - sign-off gate simulation of the changed netlist, four power-up states
     - closed: release run of commit ``301e88a``

1.2 GHz grade review
--------------------

The plan of the 1.2 GHz grade (Bullhead-RTE 1.2 GHz grade) was reviewed before the grade's first run, against the requirements, the grade's locked limits and the specification. The reviewer recomputed the port budgets, the handshake budgets, the clock loss, the endpoint counts, the hold buffer area, the insertion margin, the idle share and the macro power and found them right. G1 to G5 were found, and the plan was corrected before the first run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The stage budget of 833 - 30 - 43 - 80 - 22 = 658 ps leaves out the 5% OCV on the clock-to-QN and the logic that the specification counts, and takes 80 ps of clock-to-QN where the specification gives 94 ps. By the specification's method the stage has 607 to 623 ps, 35 to 51 ps less, which is the size of the misses that LVT leaves.
     - medium
     - The plan counts the stage as the specification does and plans against 607 ps. The handshakes have 292 to 375 ps after the clock-to-QN.
     - the grade's placed and routed timing by class (run record The 1.2 GHz grade)
     - closed: every class met after the tree with the first attempt
   * - G2
     - The all-LVT reading swapped the 2,375 hold buffers too, which the plan keeps RVT, so the margins of the quantizer ports (+74.5 ps) and the macro writes (+105.3 ps) were too high, and the reading would fail hold.
     - medium
     - The reading keeps the hold buffers as they are: quantizer ports +40.7 ps, macro writes +91.4 ps, and 4 hold misses at FF, the worst -1.2 ps. The hold plan now rests on that count.
     - ``make grade-baseline``, and the grade's hold buffers (2,108)
     - closed
   * - G3
     - Standard-cell power was scaled by the frequency alone, to 38.8 mW, while the plan adds 13% of cell area, which gives 43.9 mW, 89.2 mW in all and 2.5 to 2.7% of drop instead of 2.4%.
     - low
     - The plan gives 2.5 to 2.7% and takes the grid below M8 as 1.0's only if the first placed netlist and the first sign-off drop allow it.
     - sign-off ``ir`` of the grade
     - closed: 2.40% on VDD and 1.74% on VSS in the release run of commit ``b44620f``
   * - G4
     - The closure plan gave synthesis SLVT, while the voltage plan left it to repair, and nothing held synthesis to the 28% limit.
     - low
     - Synthesis gets LVT and RVT only, and the SLVT share is reported after placement and checked on the final netlist.
     - the placement report of the grade and own check ``slvt-share``
     - closed: 4.1% after placement, 5.5% on the final netlist (release run of commit ``b44620f``)
   * - G5
     - Figures through the macros (the macro write and read margins, the banks' 2.404 and 2.885 mW, the buffers' 6.5 mW, the total power and the drop) were not marked as estimates, although they rest on typical-only views.
     - low
     - Each is marked as an estimate in the plan.
     - document change
     - closed

Compact derivative review
-------------------------

The plan of the compact derivative (Bullhead-RTE compact derivative) was reviewed before the derivative's first placement, against the requirements, the derivative's locked limits and the specification. The reviewer recomputed the outline, the utilization at each stage, the north pin pitches and track counts, the port budgets across the smaller core (every reset-gated handshake within about 145 um of its pin, against 150 um), the lane credits, the coefficient broadcast (half a lane 40.5 um against 49 um), the spare counts and the area table, and worked the cases of congestion, IR drop, scan shift, the parked state and a metal-only change. C1 to C8 were found, and the plan was corrected before the first placement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - Detailed routing starts only with no overflow at global route, which neither 1.0 (27 tracks) nor 2.0 (13) reached, and every track carries about 7% more demand (16% less room where 1.0 used 70%). The plan named no step that lowers overflow, so the flow would stop before detailed routing.
     - high
     - The plan names the measures in order, each at the cause that the congestion report shows, judged at global route.
     - run record The compact floorplan
     - closed: the overflow went from 7 and 26 tracks to 0 by two macro changes (transpose buffers in columns, bank row one halo up), with the clock pin moved between them
   * - C2
     - A spare flop clocked from the root and taken into a gated unit parts from its neighbours at the root, the class that took 1,078 hold buffers in 1.0, and no group holds a delay cell.
     - medium
     - The spare flop takes the clock of its nearest register up to that unit's gate, and every group holds an HB1xp67. The recipe of a change checks hold at FF.
     - floorplan check (spare clocks), ``spare_cells.rpt``
     - closed
   * - C3
     - A used spare flop keeps its scan inputs tied and stands on no chain, and the scan check, which finds spares by name, would pass it.
     - medium
     - The plan gives the splice into a chain of 772 flops. The scan check exempts a spare flop only while its data, scan input and scan enable are on a tie cell.
     - own check ``scan-shift`` and its planted fault ``used_spare``
     - closed
   * - C4
     - No spare flop has ``axi_clk``, and one on ``clk`` that captures ``s_axi_wdata`` misses the 1.1 ns budget by about 100 ps.
     - medium
     - The group nearest the AXI4-Lite registers takes ``axi_clk``.
     - ``spare_cells.rpt`` (2 flops on ``axi_clk``)
     - closed
   * - C5
     - The 15 um gaps with 2 um halos leave row pieces of 11 to 13 um, under the 14 um that the plan gave as the least for a tap.
     - medium
     - The tap stage puts a tap at both ends of every row piece, so the rule does not bind here (1.0's 11 um channel holds 312 taps). The plan says so.
     - sign-off ``placement`` (taps)
     - closed
   * - C6
     - The parked state counted the spare flops' clock pins but not an ungated branch across the core that would feed them.
     - low
     - With C2 the spare flops hang on their unit's clock, so no such branch exists.
     - own check ``idle-power``
     - closed: 5.1% parked
   * - C7
     - The plan took about 900 hold buffers between units from shorter branches, but the unit gates stand beside the root in both layouts and the longest branch is no shorter.
     - low
     - The class is planned at 1.0's count, 2,375 to 2,600 buffers in all.
     - the hold buffer reports of the routed layout
     - closed: 2,062 in all, 877 between registers, with the clock in the bank channel
   * - C8
     - A larger outline near 1.25:1 exists (163.836 x 131.22 um, 21,498.6 um2), 1.0's north pins were quoted per group without the middle gap, M8 keeps 10 or 11 straps (only M9 goes from 16 to 13), 65 feed points not 68, and the area margin took the scan twins as scaling with the synthesized area.
     - low
     - The outline is 163.836 x 131.22 um. The plan's pin, strap, feed point and area figures are corrected, and the area margin is 30 um2 with fewer spare groups as the fallback.
     - document change
     - closed

Release 3.1 review
------------------

The plan of release 3.1 (Bullhead-RTE release 3.1 engineering change) was reviewed after the change's first run and before its sign-off, against the requirements, the specification and the plan with its RTL patch alone. The reviewer worked the halt and clear edges against the interface's table, the RTL patch and the gate-level mapping, a descriptor in the descriptor register at the error, each reset alone while halted and the first access after it, the requests that meet, scan shift with the used spare flop on its chain, the parked state, the hold and setup of each new path, the function of every new gate for all 64 read addresses and both resets, and the layer, net and cell counts. No functional fault was found. H1 to H7 are faults of the plan's evidence and wording, and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - The plan names no test of the halt edges, the meeting cases, each reset alone while halted or the first access after each reset. Both equivalence proofs hold the netlist to a synthesis of the patched RTL, so an RTL one edge late (``intake_enable`` registered once more, giving a last descriptor at E+2 and a first at W+3 after a halt clear) would pass them.
     - medium
     - The testbench patch of 3.1 has directed cases for every edge of the interface's table, every meeting case of 3.1, each reset alone while halted and an access in the first cycle after each reset, checked to the edge, and the plan lists them.
     - bench run ``errors,halt`` of 3.1 (sign-off ``bench``, ``coverage``, ``mutants``)
     - closed: the run passes in the release run of commit ``d85f29b``
   * - H2
     - Two setup figures of the plan's timing table could not belong to the paths named: 97.9 ps on a scan path of a 10 ns mode and 104.9 ps from ``write_value[1]``, against 417.1 ps from the port ``s_axi_awvalid`` to the same register.
     - medium
     - They were hold slacks at SS read as setup from a report that lists the worst three paths of each group. The change stage now times every new path from and to the named pins in both modes at both corners and writes one table, which the plan quotes.
     - ``reports/eco_metal_paths.txt`` of ``make compact-eco-change``
     - closed
   * - H3
     - The timing table left out the new crossing from ``control_halt`` to ``desc_ready``, the paths from ``error`` and ``s_axi_aresetn``, the scan input of the new register and its read-back.
     - low
     - The table has a row for each.
     - ``reports/eco_metal_paths.txt``
     - closed: every new path meets setup by at least 139.2 ps at SS and hold by at least 29.3 ps at FF
   * - H4
     - The plan's table gave ``desc_ready`` low from E+1, where the interface, which counts the value sampled at an edge, gives E+2. A check written from the plan would fail on a correct design.
     - low
     - The plan gives ``desc_ready`` as the handshake samples it.
     - document change
     - closed
   * - H5
     - Chain 12 grows to 773 flops and, since every flop passes its bit on through QN, gains one inversion, so its ``scan_out`` is the complement of 3.0's one shift later. The plan did not say so.
     - low
     - The plan and the integration notes state it. The scan check takes lengths and polarities from the changed netlist.
     - own check ``scan-shift`` on the 3.1 layout
     - closed
   * - H6
     - The mapping takes every tapped register as storing its RTL value; a register stored inverted would flip a gate's function, and the plan stated the polarity only for ``control_halt``.
     - low
     - The plan states it for every tapped register. Sign-off's ``rtl`` check holds the changed netlist to the twice-patched RTL directly, and its ``equiv`` check to the synthesis.
     - sign-off ``equiv``, ``rtl``; own equivalence proof
     - closed: sign-off ``equiv`` and ``rtl`` pass on the changed layout
   * - H7
     - Wording and figures disagreed: the read data 1 gate's loads read as both inputs of the mux, the intake halted net's length (30 um) against its driver's farthest pin (15.8 um, which counts input drivers), "every other net is held" against the moved access via, and routing windows that overlapped a bank.
     - low
     - The loads are pins A2 and A3 of the mux, the routed length of every new net is given, the moved via is stated, and the windows lie outside the macros.
     - document change
     - closed

Release 4.0 review
------------------

The power recovery plan of release 4.0 (Bullhead-RTE release 4.0 power recovery plan) was reviewed before its RTL patch was written, against the requirements, the specification, the interface and the plan with its breakdown tables alone. The reviewer worked a stall in the cycle a gate closes, each reset alone while a gated macro is idle and the first access after it, the first access after a gate opens, scan shift and capture through every new gate, the parked state, insertion delay and hold with the new gates and the smaller tree cells, the macros' timing behind a gate, and the estimated savings against the tables. The access gates' function held in every case: a macro whose enable is low at an edge is left as it was, for both macro types. L1 to L6 are faults of the plan's estimates and evidence, and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - With F1 as measured (2.67 mW less at clock tree repair), the estimate's 0.35 mW offset and F2's cost, F3 had to recover 0.60 to 0.95 mW, and its 0.7 mW rested on no figure of the tables, so the plan could end 0.25 mW over the 28.52 mW target.
     - high
     - Each step was measured at clock tree repair before the next: smaller gate cells (ICGx1) doubled the gates and raised the power to 32.50 mW and were dropped, BUFx2 and BUFx3 in the tree's list saved nothing and lengthened the tree and were dropped, and F3 is now the register-group gates driving their registers without the cluster buffer, within 20 um and 16 registers, which gave 28.00 mW at clock tree repair with F1 and F2.
     - own check ``idle-power`` on the 4.0 layout; run record Release 4.0
     - closed: release run of commit ``71aa7ee``
   * - L2
     - The access gate sits in series ahead of the macro's clock buffer, so hanging the gate where 3.0 hung the pin makes the macro pin later by the gate's delay, and the 40 ps lead is no longer known.
     - medium
     - The tree stage chooses each gate's feed by the arrival at the macro pin, gate and buffer included, first with an estimate of their delay and then with the delay seen, and reports each macro's arrival against its target. The unit gate itself is no feed, because a long wire on its output slowed its whole branch by 45 ps.
     - ``cts`` stage report of ``make lp-cts``; sign-off ``slack``
     - closed: release run of commit ``71aa7ee``
   * - L3
     - Parked power changes little while full load falls, so the idle share rises; the plan gave no parked figure for 4.0.
     - medium
     - The plan gives the limit (parked at most 4.28 mW at a full load of 28.52 mW) and the measured shares at each step.
     - own check ``idle-power`` on the 4.0 layout
     - closed: release run of commit ``71aa7ee``
   * - L4
     - F2's saving on a transpose buffer counted one of its two clock pins, so the macros save about 25 mW, not 16 mW, and the buffers then fall below the specification's 3 mW and need an IR add-on, which 3.1 did not.
     - low
     - The plan counts both pins, and each type's add-on is set from the Liberty power of its least loaded instance on the 4.0 layout.
     - sign-off ``power``, ``ir``; integration notes
     - closed: release run of commit ``71aa7ee``
   * - L5
     - The causes table gave 2.2 mW for F1 where its own figures give 2.68 mW; 156 registers, not 44, stand directly behind the five unit gates; the gate count is 1,107.
     - low
     - The figures are corrected.
     - document change
     - closed
   * - L6
     - The worst setup path (accumulators to scaling) has both ends behind register-group gates, whose clock paths F1 and F3 change, so it is not untouched.
     - low
     - The plan gives the path's slack on the 4.0 layout.
     - sign-off ``slack``; run record Release 4.0
     - closed: release run of commit ``71aa7ee``

Release 4.1 review
------------------

The plan of release 4.1 (Bullhead-RTE release 4.1 plan) was reviewed while its RTL patch was being written, against the requirements, the specification, the interface and the plan alone. The reviewer worked sequences of regions of different sizes with wrong sideband at region boundaries, a full intake, a beat that arrives before its region is issued and through a core reset, the worst sequence of residual writes, forward reads, distortion reads, held intake and drop beats edge by edge, the halt table, and what becomes timed in shift mode. The residual bound held. K1 to K11 were found; the plan, the interface, the specification and the directed bench were corrected before the layout run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - K1
     - The locked bench never makes a residual write wait 16 cycles, so no named check runs the new priority. A VVC 8x32 CU with two vertical ISP parts in tag 0 and a 4x32 CU in tag 1 fill banks 0 and 1 with forward and distortion reads for about 32 cycles, and a write then waits that long.
     - high
     - The directed bench has four cases on that traffic (wrong region, free tag, unsupported descriptor, busy tag), each failing unless ``res_ready`` stays low for 16 cycles or more with a beat offered, and each bit must be set within 36 edges. The RTL's ``write_wait_limit`` assertion holds the 17-cycle wait in them.
     - ``make error-timing`` (``bank_*`` cases: ``res_ready`` low 17 cycles on 4.1 against 32 on 4.0, bits set by +24 at worst)
     - closed: ``make error-timing`` on commit ``9d38c37``
   * - K2
     - A dequantized beat held through ``rst_n`` is taken at F1+2 with the queue empty; compared with a stale entry it could match, and ``ERROR.DQ`` would stay 0.
     - medium
     - A beat with no entry at the port pointer sets ``ERROR.DQ`` (plan and specification), with a case after both resets and one through a core reset.
     - ``make error-timing`` (``dq_unexpected``, ``dq_unexpected_after_reset``)
     - closed: ``make error-timing`` on commit ``9d38c37``
   * - K3
     - The interface gave ``HALT_ON_ERROR`` and register map version 2 to release 3.1 only, so a bench written from it could not test the halt on 4.1.
     - medium
     - The interface gives version 2 and the halt to releases 3.1, 4.0 and 4.1.
     - interface, Registers and Halt on error; ``halt_*`` cases of ``make error-timing``
     - closed
   * - K4
     - The interface and specification still said that reads always beat a residual write and that the descriptor's wait has no bound, so a bench written from them could not fail an unbounded ``ERROR.TAG``.
     - medium
     - Both state 4.1's rule (16 cycles, at most 17 lost, 36 edges for a beat or a descriptor) and its bounds for each ``ERROR`` bit and ``REJECTED``; the bench checks ``ERROR.TAG`` under contention.
     - interface, Registers, CU tags and slots, Requests that meet; ``bank_busy_tag``
     - closed
   * - K5
     - The settling time took the latest-arriving pin less one insertion delay, but the unit gates and the ``axi_clk`` gate near the root see the clock early, so a leaf flop's figure understated what the gates need.
     - medium
     - The settling time is read with an input delay of 0 to the ideal edge, so each endpoint keeps its own clock latency, over every ``scan_en`` endpoint, gate test enables included.
     - ``make lp41-scan-enable-settling``
     - closed: release run of commit ``08d5ed8``
   * - K6
     - The plan gave no earliest change of ``scan_en`` after an edge, and a change at the pin soon after the capture edge reaches a flop near the root before its own clock.
     - medium
     - The same script gives the hold slack from an input delay of 0 at the fast corner, and the integration notes state how long ``scan_en`` must stay after an edge; the constraints' minimum input delay of 0 from the mean clock arrival, which sign-off checks, is the budget.
     - ``make lp41-scan-enable-settling``; sign-off ``slack`` in shift
     - closed: release run of commit ``08d5ed8``
   * - K7
     - The plan named only some sign-off checks for the new layout, so a tree over 350 ps or a broken chain would go unseen.
     - medium
     - 4.1 has its own configuration with the locked limits and is signed off whole, with the project's own checks on its layout.
     - ``signoff/bullhead_rte_compact_lp41.toml``; ``make signoff-4.1``
     - closed: release run of commit ``08d5ed8``
   * - K8
     - Excusing every ``ERROR`` bit and ``REJECTED`` from the lockstep comparison would hide faults in bits that should not change.
     - low
     - No output is excused: the lockstep of 4.1 against 4.0 compares every output in every cycle, and all 12 bench runs are equal, because the locked bench injects its dequantized errors with no backlog.
     - ``make lp41-lockstep``
     - closed: release run of commit ``08d5ed8``
   * - K9
     - Advancing the port pointer at the edge that takes a region's last beat would compare that beat with the next region and flag every correct stream.
     - low
     - The beat's sideband is registered at the edge that takes it and compared in the next cycle, and the pointer and count advance at the end of that cycle.
     - locked bench and lockstep (no ``ERROR.DQ`` on correct streams); ``make error-timing``
     - closed
   * - K10
     - If the handoff still set ``ERROR.DQ``, a bit cleared by software would be set again when the lane takes the beat and halt intake with no new event.
     - low
     - Only the port's check sets the bit (plan, specification); the ``dq_*_rec_low`` cases clear it and read it to X+1,400.
     - ``make error-timing``
     - closed: ``make error-timing`` on commit ``9d38c37``
   * - K11
     - The plan's step figures for the residual bound fitted neither way the write register can be reloaded, and counted two holds where one can occur.
     - low
     - The table follows the RTL's reload (a write loaded at edge L is granted by L+W+2) with one hold, giving X + 2W + 4 = X + 36, and the assertions are written from it.
     - ``intake_limit``, ``descriptor_limit`` in every simulation
     - closed
