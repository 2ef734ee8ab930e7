Bullhead-RTE compact derivative
===============================

The compact derivative is release 1.1's function at 1.0 GHz, laid out anew for a core floorplan whose engine slot is 1.25:1 and at most 21,500 um2, and released as 3.0. The RTL is release 1.1's (the frozen RTL with ``eco/rtl.patch``), the testbench is release 1.1's, and the constraints are 1.0's in both modes, unchanged. It is not a drop-in for 1.0: the outline and the pin positions change, while the pin sides, the pin layers and the quantizer's pin order stay. It is the first base layout with spare cells, so that a later change can be made in the metal layers alone. Releases 1.0, 1.1 and 2.0 stay as they are.

The targets are the specification's at 1.0 GHz: setup at SS 0.63 V 100 C with 5% OCV and 30 ps of uncertainty, hold at FF, TT and SS with 10 ps, the port budgets, insertion delay at most 350 ps, SLVT at most 28% of cells, idle power at most 15% of full load, static IR drop at most 3% per rail with each bank at 4 mW and each transpose buffer at 3 mW, 64 cycles per 8x8 and 20 cycles for the 4x4 inverse. Beside these the die is 1.25:1 (1.24 to 1.26) and at most 21,500 um2, and the standard-cell area after routing, spare cells included, is no larger than 1.0's 10,676 um2 (sign-off's ``cell_area_um2``, which leaves out the tap cells).

The derivative is built by ``make compact-TARGET`` into its own folder, with its settings in ``flow/compact/settings.tcl`` read after 1.0's and its own scripts for the pins, the scan stitch with the spare cells, the scan reorder and the ECO stage. Every other stage runs 1.0's script.

Outline
-------

The die is the largest rectangle between 1.24:1 and 1.26:1 under 21,500 um2 on whole rows and sites with 1.0's core margin of 1.08 um:

.. list-table::
   :header-rows: 1

   * -
     - 1.0
     - compact
   * - die
     - 197.424 x 124.2 um, 24,520 um2, 1.59:1
     - 163.836 x 131.22 um, 21,499 um2, 1.249:1
   * - core
     - 195.264 x 122.04 um, 23,830 um2
     - 161.676 x 129.06 um (478 rows), 20,866 um2
   * - rows after the macro keep-outs
     - 18,277 um2
     - 15,312 um2

The room comes from the utilization that each stage reaches. In 1.0 the synthesized cells (8,851 um2) grow by 1,271 um2 to 10,122 um2 at detailed placement (scan twins, port buffers, repair and tie cells, without the 117 um2 of tap cells), and by another 554 um2 to 10,676 um2 after routing (387 um2 of clock tree and 184 um2 of hold buffers, less some repair that sizing took back). The scan twins and port buffers follow the flop and port counts, which the derivative keeps, so the plan takes 1.0's growth in um2, not in proportion. The derivative's synthesis gives 8,717 um2 (the area by the layout views, as the floorplan stage reports it). With 1.0's growth, 103 um2 of taps and 104 um2 of spare cells:

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - of the core, macros included
     - of the rows
   * - floorplan (measured)
     - 8,717 um2
     - 60.6%
     - 56.9%
   * - detailed placement
     - 10,195 um2
     - 67.7%
     - 66.6%
   * - after the tree and hold buffers
     - 10,749 um2
     - 70.4%
     - 70.2%

These figures are estimates from 1.0's growth. The utilization check (70% after detailed placement) holds with 2.3 points to spare. The area target holds with 30 um2 (0.3%), so the derivative may grow by no more than 1.0 did. ``cell_area_um2`` is read at every stage against 10,676 um2, and the first fallback is fewer spare groups (down to 64, 0.8%). Global placement runs at a target density of 0.72, against 0.62 in 1.0, because the cells fill 67% of the rows at placement.

The north edge is 163.8 um. Each quantizer group spreads over its half of the edge, 4 um from the corner and 2 um from the middle, so the 263 coefficient pins take 75.8 um (0.288 um a pin) and the 279 dequantized pins 75.8 um (0.272 um a pin). Pins alternate between M5 and M7, so pins of one layer stand 0.54 to 0.58 um apart, which is 11 to 12 M5 tracks or 8.5 to 9 M7 tracks. In 1.0 each group took 53.7 um at 0.204 um a pin (8.5 M5 and 6.4 M7 tracks), with 30 um free in the middle. The north edge therefore has more room between pins than 1.0's had, and each bus still enters straight down into its lane.

What the smaller core costs in routing is inside it. The same nets in 12.4% less area, with wires about 6.4% shorter, load every track about 7% more than in 1.0. Where 1.0 used 70% of a layer's tracks the derivative uses 75%, which leaves 16% less room. 1.0's first global route had 27 tracks of overflow and 2.0's 13, both cleared by the detailed router. The derivative is judged at global route, and detailed routing starts only once the overflow is zero. Overflow that the first global route shows is read on the congestion map, and the measures are taken in this order, each at the cause that the map shows: cell padding in the crowded bins (the coefficient table's broadcast and the lanes' MAC columns were 1.0's densest), a lower target density where the rows have room (the south-east corner), and a smaller routing adjustment on the crowded layer. Each is judged at global route against 1.0's map at the same stage.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layers
     - stretch
   * - north
     - 542 (``coef_*`` west half, ``dq_*`` east half, in the quantizer's pin order)
     - M5, M7 alternately
     - 4.1 to 159.7 um
   * - west
     - 137 (``res_*``, ``desc_*``)
     - M4, M6
     - by the pin placer, from the logic behind them
   * - east
     - 137 (``rec_*``, ``cost_*``)
     - M4, M6
     - by the pin placer, from the logic behind them
   * - south
     - 135 (``s_axi_*``, ``clk``, ``rst_n``, ``axi_phase``, scan)
     - M5, M7
     - 118.9 to 163.0 um, east of the bank row; ``clk`` at 92.7 um, in the channel between banks 2 and 3

The pins are placed by ``flow/compact/pins.tcl`` from the quantizer's order and the netlist. 1.0's script is kept for 1.0, because its north stretch leaves 30 um at each corner, which the shorter edge can't spare, and because the derivative's clock enters in the bank channel nearest the middle of the south edge (see Clock and hold).

Macros
------

The data flow is that of 1.0, and so is the macro plan, with two changes that the first global routes asked for (run record of the compact floorplan). ``flow/compact/macros.tcl`` places the macros from the new core's edges:

* The four banks stand in one row along the south-west edge beside the residual input (x 16.1 to 116.9 um), mirrored in pairs about two 15 um channels that hold the bank multiplexers. The row stands one halo (2 um) above the core edge (y 3.1 to 45.1 um). The distortion reads take data of both pairs to one multiplexer, and at the edge the far pair's data crossed the near pair on M6, the only free horizontal layer over a bank; under the lifted row M2 and M4 run free.
* Each lane's two transpose buffers stand in one column at the outer end of its half of the lane band, 15 um from the core edge (x 16.1 to 24.4 um and 139.4 to 147.7 um, y 53.0 to 124.2 um), unrotated with the pin edge towards the lane. Side by side, as in 1.0, the pair's shared write bus and the outer buffer's read data crossed the inner buffer on M6 and overflowed there.

The lane band is 80 um tall against 77 um in 1.0 and 162 um wide against 195 um, so each lane's 16 MAC columns, its 256-bit bus and the coefficient broadcast fit in 81 um of width where 1.0 gave them 98 um. The coefficient table stays between the lanes, so its broadcast reaches both over at most 81 um. The gaps between macros and to the core edge are 1.0's 15 um with 2 um halos, which leaves row pieces of 11 to 13 um. The tap stage puts a tap cell at both ends of every row piece, so these pieces are tapped like any other (1.0's 11 um channel between banks 0 and 1 holds 312 tap cells).

The lane stall of the specification (Known risks) is no single net in this design: the credits of release 1.0 turn every stall into a gap between rounds, and the control registers of each lane lie inside its half. The farthest point of a lane from its control is about 81 um across and 85 um up, against 98 um and 77 um in 1.0.

Grid and IR drop
----------------

The M8 and M9 straps keep 1.0's width (1.6 um) and pitch (12 um) from the core's origin, so the chip's grid rule in the integration notes holds. M9 runs north to south and has 13 straps of each supply against 16, and M8 runs east to west and has 10 or 11 against 10. The grid below M8 keeps 1.0's design (M1 and M2 rails, M5 straps of 0.12 um at 5.4 um, a macro grid on M5 at 2.16 um over every macro's M4 rails). Its drop in 1.0 was 2.00% on VDD and 1.46% on VSS, the worst at an inverse transpose buffer, whose Liberty power (about 5.4 mW) is above its stated 3 mW. The block's power is that of 1.0 (70.07 mW on the workload), so its density rises by 14%. With the feed points at 1.0's pitch on the M9 straps (65 against 80), each carries about 23% more current, and the drop is estimated at about 2.5% on VDD, within 3%. The worst point stays at a transpose buffer, whose macro grid is unchanged. Should the first sign-off run read over 2.6%, the M5 straps go to 4.32 um first.

The banks carry 4 mW each, the stated figure, as 1.0's Liberty power at the workload's activity plus 1.60 mW, and the transpose buffers their Liberty power, as in 1.0.

Clock and hold
--------------

The tree is built as in 1.0: the unit gates at the first level below the root, beside the clock port, LVT buffers on M5, clusters of 24 sinks, and the macros' clocks hung 40 ps ahead of their unit's registers. Two things differ, both from the first global routes. The clock enters in the middle of the bank channel nearest the middle of the south edge (x 92.7 um), so the farthest register is 222 um away by Manhattan distance, against 248 um from the east end of the bank row, where the first global route put the latest flop at 347 ps. The tree is built from BUFx4 to BUFx16f with BUFx24 at the root only, because with 1.0's list the tree builder took 928 BUFx24 (477 um2, against 387 um2 in 1.0) and the cells came out above 1.0's area. 1.0's tree gave 291.8 to 321.9 ps of latency (skew 30.1 ps); the derivative's tree builder reports 280.2 to 309.1 ps, and the routed layout has 302.1 ps mean and 320.5 ps worst at the flops.

Release 1.0 holds with 2,375 hold buffers (184 um2): 1,195 at input ports, 1,078 between registers whose clocks part at the unit gates, 88 at macro pins and 14 on scan paths. The classes at input ports and at macro pins follow the tree's spread at the port and macro registers, and the derivative's tree is as deep. The class between units follows the parting at the unit gates, which stand beside the root in both layouts, and the tree builder balances each gated branch against the rest of the tree to about 30 ps of skew in both. The longest branch is no shorter (248 um against 243 um), so nothing in the new outline reduces this class, and it is planned at 1.0's count. The derivative is planned at 2,375 to 2,600 hold buffers, 184 to 200 um2. The area plan counts 1.0's 184 um2, so each hold buffer above 1.0's count comes off the 30 um2 of margin. With the clock in the bank channel the routed layout has 2,062 (162 um2): 1,030 at input ports, 877 between registers, 54 at macro pins, 82 at output ports and 19 on scan paths.

Spare cells
-----------

Each spare group holds two NAND2x1, two NOR2x1, two INVx2, one BUFx2, one AOI22x1, one OAI22x1, one HB1xp67 delay cell, one SDFHx1 scan flop and the tie cell (TIELOx1) that holds every input of the group low, all RVT: 12 cells and 1.30 um2. 80 groups give 104 um2, 1.0% of the planned standard-cell area, and 960 cells. The groups stand at points chosen one at a time from candidates on a 2 um grid in the rows, clear of the macro keep-outs, each the candidate farthest from the points already chosen. Every row point then lies within 12.7 um of a group. A grid of the core's proportions, the first choice, left the 11 um channel between banks 0 and 1 38.6 um from its nearest group. They are added after the chains are stitched, so they stand outside every chain, and legalized with the rest at detailed placement. Every spare cell's name begins with ``spare_`` (``spare_g07_nand2x1_0``, for example), and the stage writes their positions and clocks to ``spare_cells.rpt``.

The spare flop's clock pin takes the clock of the nearest register, traced up to the first gate below the root: the unit gate of the unit around it, the ``axi_clk`` gate for the group nearest the AXI4-Lite registers (which takes it even where another unit's register is nearer, so that a change of the register map has a flop in its domain), or the root itself where the nearest register runs free. In the routed layout 25 spare flops are on the root, 21 behind the forward lane's gate, 16 the inverse lane's, 8 the distortion unit's, 6 the coefficient table's, 2 the residual banks' and 2 on ``axi_clk``. A change that takes the flop as a register of that unit then parts from its neighbours' clock where they part, and its hold is that of its neighbours. The flop stops with its unit when the engine is parked, so the spare clock adds no branch that spans the core. A group's delay cell serves a hold fix of the change. The spare flops are 0.6% of the tree's sinks, and with their data held low they only add their clock pins' own power while their unit runs (about 1 uW each at 1.0 GHz by the RVT SDFHx1's internal power). The combinational spares are kept from the removal of unloaded logic and from repair (don't-touch), the flops only from the removal, because a don't-touch flop stops the tree builder.

A metal-only change takes a spare by cutting its inputs from the group's tie net and wiring them and its output to the logic, in M1 and above, and its hold is checked at FF with the group's delay cell at hand. A spare flop that a change uses joins the nearest chain of 772 flops beside its nearest member: its scan input takes that member's output, the member's old load takes the spare's output, and its scan enable joins the nearest leaf of the ``scan_en`` tree. 15 chains have 772 flops, so the lengths stay within one for 15 such flops. The scan check holds an unused spare flop (data, scan input and scan enable on a tie cell) off the chains, and fails a used one that is on no chain. A spare counts in every utilization and area figure.

Standard-cell area
------------------

.. list-table::
   :header-rows: 1

   * - part
     - 1.0
     - compact, planned
   * - synthesis (layout views)
     - 8,851 um2
     - 8,717 um2 (measured)
   * - scan twins, port buffers, repair, ties
     - 1,271 um2
     - 1,271 um2
   * - spare cells
     - none
     - 104 um2
   * - clock tree, hold buffers, late repair
     - 554 um2
     - 554 um2
   * - after routing
     - 10,676 um2
     - 10,646 um2

The synthesis of the patched RTL is weighted for area at high effort and takes 1.5% less area than 1.0's, which is what pays for the spare cells. The threshold voltages are 1.0's: LVT and RVT libraries, flops and most logic RVT, SLVT never given, hold buffers from the kit's delay cells. The repair after the tree keeps 1.0's margins.

Scan and the parked state
-------------------------

16 chains of 772 or 773 flops, stitched by location after global placement and reordered along the clock tree after it is built, as in 2.0, where the reorder stops at a net that a repair buffer shares with logic. The spare flops stand on no chain: ``scan_in`` and ``scan_en`` of each are tied low with its data, so in shift mode they load 0 and drive nothing. The parked state is 1.1's, with every unit gate closed and only the root, the free-running registers, the spare flops beside them and ``axi_clk`` running.

Checks on the derivative
------------------------

Sign-off's configuration is ``signoff/bullhead_rte_compact.toml``. The project's own checks run on the derivative's layout: scan shift through every chain, the four-state reset check, utilization after detailed placement, insertion delay, SLVT share, idle power, and ``scripts/check_floorplan_compact.tcl``, which holds the outline's ratio and area, the pin sides, the quantizer pin order, the pin layers, macro orientation and keep-outs, the chains, and the count, kinds, ties, clocks and spread of the spare cells.
