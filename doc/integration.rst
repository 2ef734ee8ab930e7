Bullhead-RTE integration notes
==============================

Bullhead-RTE is delivered as a flat hard block, ``bullhead_rte``, with its GDS, LEF, Liberty models for each corner, netlist, SPEF, constraints and the reference model. This page gives what the chip level needs beyond the interface: the pin order on each edge, the clocking, resets and the power feed.

Clocks
------

The block takes one clock, ``clk`` at 1.0 GHz, on the south edge. Its insertion delay to the registers is at most 350 ps at the slow corner, to balance with the sibling engine. The AXI4-Lite clock is not a port. The chip keeps its own 500 MHz AXI4-Lite clock, divided from the same source as ``clk``, and drives ``axi_phase`` from a register on ``clk`` that is high during each ``clk`` cycle beginning at a rising edge of that clock. The block's ``axi_clk`` then rises with the chip's AXI4-Lite clock, one ``clk`` period after ``axi_phase`` was sampled high. ``axi_phase`` must keep toggling while ``s_axi_aresetn`` is low, so that the AXI4-Lite reset reaches the slave's registers.

Port timing is budgeted from the mean clock arrival at the block's registers: 400 ps for the quantizer streams, 500 ps for prediction and the other inputs, 450 ps for the reconstruction and cost streams, and 1.1 ns of ``axi_clk`` for AXI4-Lite. Every port goes straight to or from a register inside the block.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held low for at least 16 ``clk`` cycles and ``s_axi_aresetn`` for at least 4 ``axi_clk`` cycles. Either can be applied alone. The outcomes are given in the Bullhead-RTE interface (Resets).

Scan
----

In shift mode ``scan_en`` is high and every clock gate inside the block is open. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz, with 4 ns input and output budgets. A chain's flops capture on the rising edge of ``clk``, and the kit's scan flop has only an inverted output, so a chain may invert.

Pins
----

The quantizer's pins sit on the north edge in the quantizer's own order, so that its buses run straight down into the lanes. The coefficient stream takes the west half and the dequantized stream the east half, each spread evenly from 30 um inside the outer corner to 15 um from the middle of the edge, on M5 and M7 alternately.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order from west to east
     - layers
   * - north, west half
     - ``coef_valid``, ``coef_ready``, ``coef_last``, ``coef_tag[0:1]``, ``coef_region[0:1]``, ``coef_data[0:255]``
     - M5, M7
   * - north, east half
     - ``dq_data[0:255]``, ``dq_rate[0:15]``, ``dq_tag[0:1]``, ``dq_region[0:1]``, ``dq_last``, ``dq_ready``, ``dq_valid``
     - M5, M7
   * - west
     - ``res_*`` and ``desc_*``
     - M4, M6
   * - east
     - ``rec_*`` and ``cost_*``
     - M4, M6
   * - south
     - ``clk`` at the west end of the stretch east of the residual banks, then ``s_axi_*``, ``rst_n``, ``axi_phase`` and ``scan_*``
     - M5, M7

On the west, east and south edges the order within an edge follows the placement of the logic behind the pins and is given by the LEF. The quantizer's pin order is fixed by the flow, and a change to it is a change of this table.

Power
-----

The block's supply pins are the straps of its M8 and M9 mesh (1.6 um wide at a 12 um pitch, VDD and VSS alternating). The chip grid must land on every M9 strap of the block, at least once every 24 um along it. Sign-off's IR analysis feeds the block at exactly those points, starting 12 um from each strap's south end, and the flow writes them into the sign-off configuration. The block's own static drop was 2.0% at full load with these feeds, which leaves 1.0% of the 3% limit for the chip grid above it.

The residual banks are counted at the 4 mW the requirements give for each 256x64 macro at full activity (their Liberty power plus the shortfall), and the transpose buffers at their Liberty power of about 5.4 mW, which exceeds the 3 mW given for them.
