The compact floorplan
---------------------

The compact derivative (Bullhead-RTE compact derivative) is release 1.1's RTL
laid out again at 1.0 GHz in a 163.836 x 131.22 um outline. Its first
placement followed the plan as reviewed: 1.0's macro rules in the new core,
the clock at the east end of the bank row, 1.0's tree buffers, and 80 spare
groups on a grid. Five changes followed, each judged at global route, before
the first detailed route.

.. image:: placed_compact.png

The picture is the first placement, as cell density in 2 um bins. The cells
fill 68% of the core, evenly, with each lane's transpose buffers side by side
in the lane band and the four banks along the south edge.

First placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis weighted for area gave 8,717 um2 of cells (56,528 cells). After
placement the cells and macros took 14,110 um2, 68% of the core, against the
plan's 67.7%, and placed setup was -2.5 ps at SS. The floorplan check failed
one item, the spread of the spare cells: the grid put no group in the 11 um
channel between banks 0 and 1, whose rows were 38.6 um from the nearest group.

At global route the latest flop's clock came at 347.2 ps, 3 ps under the
limit, and 1,496 hold buffers stood at input ports against 1,195 in 1.0. The
clock entered at the east end of the bank row (x 118.9 um), 248 um from the
north-west corner. Seven tracks overflowed, all on M6 over the inner inverse
transpose buffer:

::

    violation type: Horizontal congestion
        srcs: net:u_inv_lane._2219_ net:u_inv_lane.u_sequencer._0097_
        comment: capacity:1 usage:2 congestion:1
        bbox = (117.4200, 80.9400) - (117.9900, 81.5100) on Layer -

Changes before routing
~~~~~~~~~~~~~~~~~~~~~~

Clock pin. The clock now enters in the middle of the bank channel nearest the
middle of the south edge (x 92.7 um), 222 um from the farthest corner. The
latest flop at global route came to 340.2 ps, and the hold buffers at input
ports fell to 1,068. The overflow moved to the inner forward transpose buffer
(26 tracks).

Transpose buffers. The 83 nets over the inner forward buffer were the pair's
shared write bus (``wdata_in``, ``waddr_in``, driven from the channel between
the two buffers and reaching the inner buffer's pin edge on its far side) and
the outer buffer's read data on its way to the staging registers. Above a
macro M6 is the only free horizontal layer, and the grid's stacks from M5 to M8
take part of it. Lifting the 20% pin-access reserve on M6 over the buffers
alone (region adjustments) was tried and made it worse: 237 tracks over at the
macros' edges, where the regions split the routing cells. It was undone. Each
lane's two buffers now stand in one column at the lane's outer end, 15 um from
the core edge, both with the pin edge towards the lane, so no lane net crosses
a buffer. Five tracks were left, at the foot of bank 1.

Bank row. Those nets carried read data of banks 2 and 3 to the bank
multiplexers in the channel of banks 0 and 1 and on to the distortion reads
east of the row, along the south edge, where the banks left only M6. The row
now stands one halo (2 um) above the core edge, so that M2 and M4 run under
it. The global route then ended with no overflow.

Tree buffers. With no overflow the standard cells came to 10,702 um2, 26 um2
over 1.0's, and the tree alone to 477 um2 (928 BUFx24) against 387 um2 in 1.0.
The tree is now built from BUFx4 to BUFx16f with BUFx24 at the root. It came
out at 367 um2, with latency 280.2 to 309.1 ps against 287.1 to 314.1 ps, and
the cells at 10,550 um2 at global route.

Spare groups. Each group's point is now the free candidate farthest from the
points already chosen, on a 2 um grid in the rows, so every row point lies
within 12.7 um of a group. A spare flop takes the clock of its nearest
register's unit gate (or the root), and the group nearest the AXI4-Lite
registers takes ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - step
     - overflow (tracks)
     - setup, SS (ps)
     - hold, FF (ps)
     - latest clock (ps)
     - hold buffers
     - area (um2)
   * - first global route
     - 7
     - 41.5
     - 9.2
     - 347.2
     - 2,477
     - 14,662
   * - clock pin in the bank channel
     - 26
     - 43.1
     - 7.9
     - 340.2
     - 2,171
     - 14,630
   * - M6 reserve lifted over the buffers (undone)
     - 237
     - 51.7
     - 8.3
     - 341.0
     - 2,575
     - 14,663
   * - transpose buffers in columns
     - 5
     - 35.7
     - 8.3
     - 335.4
     - 2,149
     - 14,646
   * - bank row one halo up
     - 0
     - 49.4
     - 8.5
     - 337.0
     - 2,111
     - 14,747
   * - tree buffers up to BUFx16f
     - 0
     - 30.3
     - 9.9
     - 338.2
     - 2,062
     - 14,595

Figures are the flow's at global route after repair, with the router's
estimates. Overflow is over the adjusted capacity after repair. Area is that
of the standard cells and macros with the taps (the stage's design area); the
standard cells without taps were 10,702 um2 before the last step and 10,550
um2 after it.

Routing
~~~~~~~

The detailed router left no violation. The routed layout has setup +30.6 ps
at SS and hold +9.7 ps at FF in ``func`` and +4.2 ps in ``shift`` in the
flow's extraction, with the latest flop's
clock at 320.5 ps (302.1 ps mean), and the ECO stage found nothing to mend.
