First routed run
----------------

The RTL of this run synthesized to 58,473 cells (12,105 registers) and
12,585 um2, and the floorplan came out at 196.6 x 123.7 um. The tree, the
repair after it, global and detailed routing, the ECO stage and fill ran
without a stop, in about 3 minutes from the placed database on 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - insertion (ps)
     - area (um2)
   * - clock tree, before repair
     - 17.1
     - 9.8
     - 338.8
     - 14,821
   * - global route, before repair
     - -1.6
     - -8.8
     - 359.4
     - 14,821
   * - global route, after repair
     - 34.4
     - 10.1
     - 359.2
     - 14,968
   * - detailed route, extracted
     - 37.6
     - 8.8
     - 329.0
     - 14,968

Setup is at the slow corner and hold at the fast one, the worse of both modes.
Insertion is the latest clock arrival at a register or macro clock pin at the
slow corner, with the late derate. The global routes price the clock wires
higher than the extraction does, so insertion falls by 30 ps once routed.

Global routing ended with 50 tracks over the adjusted capacity on 49 gcell
edges, all of them with free tracks, and the tightest gcell at 107% of what
detailed routing can fill. Detailed routing closed in its fifth pass with no
violation and 424,830 um of wire. The ECO stage found nothing to mend. Repair
added 4,110 hold buffers after the tree and 1,814 at global route, most on
input ports (whose early arrival is the mean clock arrival) and on scan paths
from one flop's QN to the next flop's SI.

The first sign-off run ended in FAIL on structure, drc, lvs and record. Timing,
electrical, clocks, routing, power, IR drop, equivalence, the RTL check and gate
simulation passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - 42.4 ps
   * - hold slack
     - 7.7 ps
   * - clock latency, mean
     - 288 ps
   * - clock skew
     - 30.8 ps
   * - clock slew
     - 32.4 ps
   * - IR drop
     - 1.37%
   * - power, busy window
     - 70.2 mW (36.6 mW of it in the macros)

::

    fail gds/cells: 534551 cells differ between the GDS and the database: FILLER_0_115 (FILLER_ASAP7_75t_R) is not at its place in the GDS ...
    fail rule/M6.W.2: 175 of 'Max. vertical width of M6 : 640nm' at (79.68, 57.08) in bullhead_rte ... stock blocks have none
    fail unread_input: 57 unread inputs not listed under [[allow]] what = "unread_input": desc_data[42] ...
    fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output": cost_data[54] ...

The GDS was older than the database. The RTL changed while the run was
prepared, and the target that wrote the supply feed points rebuilt the final
database from synthesis without streaming it again. Every target that reads
the final database now depends on the GDS stage, so the two are always built
together.

The M6 markers stand where the M5 straps meet the M8 straps. The stack of vias
between them had 14 rows of cuts, and its M6 landing was 1.54 um tall, where
M6 may be at most 0.64 um wide across its direction. The stacks from M5 to M8
now keep to four rows, in the core grid and in the macro grid.

The unread inputs are the reserved descriptor bits 63:42, the AXI4-Lite
address bits 1:0, the write data above bit 3 and the strobes of bytes 1 to 3.
The constant outputs are the cost record bits 63:54, which the interface holds
at zero. Each group is listed under ``[[allow]]`` with the section of the
interface that makes it so. runs/signoff.csv did not exist yet, so record could
not run.

Not checked in this run: LVS and DRC on a current GDS, and the parked power.
