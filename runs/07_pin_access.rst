Pin access at the inverse lane's transpose buffers
--------------------------------------------------

The next RTL (58,629 cells, 12,352 registers, 12,704 um2) gave a floorplan of
197.4 x 124.2 um, and the power grid now had stacks of four rows from M5 to
M8. Timing closed as before, but detailed routing stopped with 561
violations after it had been down to 213, and the router gave up:

::

    Metal Spacing 236, Short 125, EOL keep-out 96, EOL spacing 67, Cut Spacing 36
    most on M4 in x from 145 to 150 um and 170 to 175 um, y from 65 to 100 um

Every marker lay at the pin edge of one of the two transpose buffers of the
inverse lane, which stand in R0 with their 208 pins on the west edge. Most
were signal wires at a pin's end against the buffer's own M4 supply rails,
which start 24 nm behind the pins. The two buffers of the forward lane have
the same pins in MY, facing east, and routed clean. Global routing had shown
the tightest gcell at the same place, (149.3, 82.1) um, at 107%.

Two tries did not help. A strip of 3 um beside each pin edge, held to 30%
density, left 449 violations. Each tie cell that drives one write mask pin
was then placed beside its pin, since 64 of them had been stacked at one end
of each buffer's edge and their wires ran along the pins. That left 479.

The access points that the router takes on M4 lie on a 36 nm step. In the
forward lane's buffers and in the banks, which route clean, the first point
lies 17 nm or more inside the pin's outer end. In the two failing buffers it
lay 1 and 5 nm inside, at the very end of the pin. Every macro placed in R0
is now moved west by less than one step (22 and 18 nm for the two buffers),
so that the first point lies 13 nm inside. Detailed routing then closed in
its seventh pass with no violation. The tie placement stays, because it
shortens 256 nets along the busiest edge.

.. list-table::
   :header-rows: 1

   * - try
     - violations left
   * - first route of this RTL
     - 561
   * - density strips beside the pin edges
     - 449
   * - ties beside their pins
     - 479
   * - access step at 13 nm inside the pin
     - 0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - insertion (ps)
   * - clock tree, after repair
     - 34.4
     - 10.0
     - 340.3
   * - global route, after repair
     - 40.5
     - 10.2
     - 352.3
   * - detailed route, extracted
     - 44.7
     - 8.0
     - 331.5

Global routing ended with 15 tracks over the adjusted capacity, all on edges
with free tracks. The routed design has 413,427 um of wire and 14,896 um2 of
cells (63% of the core). The tree took 1,972 buffers, 700 more than in the
first routed run, because its slew aim now comes from the clock slew limit in
the stage script.

The second sign-off run on this layout passed every check that applies
(SIGNOFF PASS, 28 checks, 52 minutes on 4 jobs):

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack
     - 42.4 ps
     - 51.6 ps
   * - hold slack (fast corner)
     - 7.7 ps
     - 5.7 ps
   * - clock latency, mean at the slow corner
     - 288 ps
     - 293 ps
   * - clock skew
     - 30.8 ps
     - 28.5 ps
   * - clock slew at the typical corner
     - 32.4 ps
     - 24.5 ps
   * - IR drop
     - 1.37%
     - 2.00%
   * - power, busy window
     - 70.2 mW
     - 68.2 mW
   * - clock power
     - 10.9 mW
     - 9.3 mW
   * - DRC markers outside the stock rules
     - 175
     - 0

The stacks from M5 to M8 now have four rows of cuts where they had 14, and the
drop rose to 2.00%, within the 3% of the specification. The figures of this run are in runs/signoff.csv. The deck ran on
52 of the die's 260 windows of 10 um, as it does on every block of this size.
