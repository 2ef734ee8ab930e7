Bullhead-RTE compact derivative
==============================

The compact derivative is release 1.1's function at 1.0 GHz, laid out anew for a core floorplan whose engine slot is 1.25:1 and at most 21,500 um2, and released as 3.0. The RTL is release 1.1's (the frozen RTL with ``eco/rtl.patch``), the testbench is release 1.1's, and the constraints are 1.0's in both modes, unchanged. It is not a drop-in for 1.0: the outline and the pin positions change, while the pin sides, the pin layers and the quantizer's pin order stay. It is the first base layout with spare cells, so that a later change can be made in the metal layers alone. Releases 1.0, 1.1 and 2.0 stay as they are.

The targets are the specification's at 1.0 GHz: setup at SS 0.63 V 100 C with 5% OCV and 30 ps of uncertainty, hold at FF, TT and SS with 10 ps, the port budgets, insertion delay at most 350 ps, SLVT at most 28% of cells, idle power at most 15% of full load, static IR drop at most 3% per rail with each bank at 4 mW and each transpose buffer at 3 mW, 64 cycles per 8x8 and 20 cycles for the 4x4 inverse. Beside these the die is 1.25:1 (1.24 to 1.26) and at most 21,500 um2, and the standard-cell area after routing, spare cells included, is no larger than 1.0's 10,676 um2 (sign-off's ``cell_area_um2``, which leaves out the tap cells).

The derivative is built by ``make compact-TARGET`` into its own folder, with its settings in ``flow/compact/settings.tcl`` read after 1.0's and its own scripts for the pins, the scan stitch with the spare cells, the scan reorder and the ECO stage. Every other stage runs 1.0's script.

Outline
-------

The die is the largest 1.25:1 rectangle under 21,500 um2 on whole rows and sites with 1.0's core margin of 1.08 um:

.. list-table::
   :header-rows: 1

   * -
     - 1.0
     - compact
   * - die
     - 197.424 x 124.2 um, 24,520 um2, 1.59:1
     - 164.16 x 130.95 um, 21,497 um2, 1.254:1
   * - core
     - 195.264 x 122.04 um, 23,830 um2
     - 162.0 x 128.79 um (477 rows), 20,864 um2
   * - rows after the macro keep-outs
     - 18,277 um2
     - 15,311 um2

The room comes from the utilization that each stage reaches. In 1.0 the synthesized cells (8,851 um2) grow by 14.4% to 10,122 um2 at detailed placement (scan twins, port buffers, repair and tie cells, without the 117 um2 of tap cells), and by another 554 um2 to 10,676 um2 after routing (387 um2 of clock tree and 184 um2 of hold buffers, less some repair that sizing took back). The derivative's synthesis gives 8,717 um2 (the area by the layout views, as the floorplan stage reports it). With 1.0's growth, 103 um2 of taps and 104 um2 of spare cells:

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
     - 10,175 um2
     - 67.6%
     - 66.5%
   * - after the tree and hold buffers
     - 10,729 um2
     - 70.3%
     - 70.1%

These figures are estimates from 1.0's growth. The utilization check (70% after detailed placement) holds with 2.4 points to spare, and the area target with about 50 um2, so the derivative needs at least 1.0's growth, not more. Global placement runs at a target density of 0.72, against 0.62 in 1.0, because the cells fill 66% of the rows at placement.

The north edge is 164.16 um. Each quantizer group spreads over its half of the edge, 4 um from the corner and 2 um from the middle, so the 263 coefficient pins take 75.9 um (0.289 um a pin) and the 279 dequantized pins 76.0 um (0.272 um a pin). Pins alternate between M5 and M7, so pins of one layer stand 0.54 to 0.58 um apart, which is 11 to 12 M5 tracks or 8.5 to 9 M7 tracks. In 1.0 the same pins took 137 um of the 197 um edge at 0.204 um a pin (8.5 M5 and 6.4 M7 tracks). The north edge therefore has more room between pins than 1.0's had, and each bus still enters straight down into its lane. What the smaller core costs in routing is inside it: the same nets in 12.5% less area, with wires about 6% shorter, leave about 7% less margin on every layer. 1.0's first global route had 27 tracks of overflow and 2.0's 13, both cleared by detailed routing. The derivative is judged at global route, and routes only once the overflow is zero.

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
     - 4.1 to 160.0 um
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
     - 118.9 to 163.3 um, east of the bank row; ``clk`` at its west end

The pins are placed by ``flow/compact/pins.tcl`` from the quantizer's order and the netlist. 1.0's script is kept for 1.0, because its north stretch leaves 30 um at each corner, which the shorter edge can't spare.

Macros
------

The data flow is that of 1.0, so the macro plan is too, and ``flow/macros.tcl`` places the macros from the new core's edges: the four banks in one row along the south-west edge beside the residual input (x 16.1 to 116.9 um, mirrored in pairs about two 15 um channels that hold the bank multiplexers), and each lane's two transpose buffers at the outer end of its half of the lane band (x 16.1 to 47.8 um and 116.3 to 148.1 um, y 71.7 to 105.3 um), unrotated with the pin edge towards the lane. The lane band is 85 um tall against 77 um in 1.0 and 162 um wide against 195 um, so each lane's 16 MAC columns, its 256-bit bus and the coefficient broadcast fit in 81 um of width where 1.0 gave them 98 um. The coefficient table stays between the lanes, so its broadcast reaches both over at most 81 um. Every gap between a macro and the core edge or a neighbour where rows run is at least 15 um, because a row piece under 14 um gets no tap, and the halo is 2 um as in 1.0.

The lane stall of the specification (Known risks) is no single net in this design: the credits of release 1.0 turn every stall into a gap between rounds, and the control registers of each lane lie inside its half. The farthest point of a lane from its control is about 81 um across and 85 um up, against 98 um and 77 um in 1.0.

Grid and IR drop
----------------

The M8 and M9 straps keep 1.0's width (1.6 um) and pitch (12 um) from the core's origin, so the chip's grid rule in the integration notes holds, and there are 13 straps of each supply on each layer against 16. The grid below M8 keeps 1.0's design (M1 and M2 rails, M5 straps of 0.12 um at 5.4 um, a macro grid on M5 at 2.16 um over every macro's M4 rails). Its drop in 1.0 was 2.00% on VDD and 1.46% on VSS, the worst at an inverse transpose buffer, whose Liberty power (about 5.4 mW) is above its stated 3 mW. The block's power is that of 1.0 (70.07 mW on the workload), so its density rises by 14% and each feed point on the M9 straps carries about 17% more current (68 points against 80). The drop is then estimated at 2.3 to 2.4% on VDD, within 3%. The worst point stays at a transpose buffer, whose macro grid is unchanged. Should the first sign-off run read over 2.6%, the M5 straps go to 4.32 um first.

The banks carry 4 mW each, the stated figure, as 1.0's Liberty power at the workload's activity plus 1.60 mW, and the transpose buffers their Liberty power, as in 1.0.

Clock and hold
--------------

The tree is built as in 1.0: the unit gates at the first level below the root, beside the clock port, LVT buffers from BUFx4 to BUFx24 on M5, clusters of 24 sinks, and the macros' clocks hung 40 ps ahead of their unit's registers. The clock enters at the west end of the south stretch (x 118.9 um). The farthest register is at the north-west corner, 119 + 129 = 248 um away by Manhattan distance against 243 um in 1.0, and the far corner on the east is 174 um away against 203 um. 1.0's tree gave 291.8 to 321.9 ps of latency (skew 30.1 ps), so the derivative is planned at about the same insertion, 20 to 30 ps under 350 ps at the latest flop.

Release 1.0 holds with 2,375 hold buffers (184 um2): 1,195 at input ports, 1,078 between registers whose clocks part at the unit gates, 88 at macro pins and 14 on scan paths. The classes at input ports and at macro pins follow the tree's spread at the port and macro registers, and the derivative's tree is as deep. Between units, the tree builder balances each gated branch against the rest of the tree and holds the skew to about 30 ps. In the smaller core each unit's branch is shorter and the trunks from the root to the unit gates are shorter, so the branches' arrivals spread less, and the class between units is planned at about 900 buffers. The derivative is planned at 2,100 to 2,400 hold buffers in all, at most 190 um2. The area plan counts 1.0's 184 um2.

Spare cells
-----------

Each spare group holds two NAND2x1, two NOR2x1, two INVx2, one BUFx2, one AOI22x1, one OAI22x1, one SDFHx1 scan flop and the tie cell (TIELOx1) that holds every input of the group low, all RVT: 11 cells and 1.24 um2. 84 groups give 104 um2, 1.0% of the planned standard-cell area, and 924 cells. The groups stand at the points of the coarsest grid of the core's proportions that has 84 points clear of the macro keep-outs, so a group lies within about 10 um of any point of the standard-cell area. They are added after the chains are stitched, so they stand outside every chain, and legalized with the rest at detailed placement. Every spare cell's name begins with ``spare_`` (``spare_g07_nand2x1_0``, for example), and the stage writes their positions to ``spare_cells.rpt``.

The spare flop's clock pin is joined to the clock root (``clk``, ahead of every gate), so a change that takes a flop in the core domain needs no clock wiring, which a metal-only change would route unbalanced. The 84 flops are 0.7% of the tree's sinks and, with their data held low, they only add the clock pin's own power, about 0.1 mW at 1.0 GHz in every state by the RVT SDFHx1's internal power, which the idle check counts. A change in the AXI4-Lite domain needs ``axi_clk``, which the spare flops don't have. The combinational spares are kept from the removal of unloaded logic and from repair (don't-touch), the flops only from the removal, because a don't-touch flop stops the tree builder.

A metal-only change takes a spare by cutting its inputs from the group's tie net and wiring them and its output to the logic, in M1 and above. A spare counts in every utilization and area figure.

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
     - 1,251 um2
   * - spare cells
     - none
     - 104 um2
   * - clock tree, hold buffers, late repair
     - 554 um2
     - 554 um2
   * - after routing
     - 10,676 um2
     - 10,626 um2

The synthesis of the patched RTL is weighted for area at high effort and takes 1.5% less area than 1.0's, which is what pays for the spare cells. The threshold voltages are 1.0's: LVT and RVT libraries, flops and most logic RVT, SLVT never given, hold buffers from the kit's delay cells. The repair after the tree keeps 1.0's margins.

Scan and the parked state
-------------------------

16 chains of 772 or 773 flops, stitched by location after global placement and reordered along the clock tree after it is built, as in 2.0, where the reorder stops at a net that a repair buffer shares with logic. The spare flops stand on no chain: ``scan_in`` and ``scan_en`` of each are tied low with its data. The parked state is 1.1's, with every unit gate closed and only the root, the free-running registers, the spare flops' clock pins and ``axi_clk`` running.

Checks on the derivative
------------------------

Sign-off's configuration is ``signoff/bullhead_rte_compact.toml``. The project's own checks run on the derivative's layout: scan shift through every chain, the four-state reset check, utilization after detailed placement, insertion delay, SLVT share, idle power, and ``scripts/check_floorplan_compact.tcl``, which holds the outline's ratio and area, the pin sides, the quantizer pin order, the pin layers, macro orientation and keep-outs, the chains, and the count, kinds and spread of the spare cells.
