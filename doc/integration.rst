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
