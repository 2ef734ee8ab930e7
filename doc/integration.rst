Bullhead-RTE integration notes
==============================

Bullhead-RTE is delivered as a flat hard block, ``bullhead_rte``, of 197.424 x 124.2 um. Signals inside it route on M2 to M7, and its supply mesh on M8 and M9 forms its power pins. This page gives what the chip level needs beyond the Bullhead-RTE interface: the pins on each edge, the clocking, resets, scan, the power feed, the keep-outs and the views. Figures are from the sign-off build of commit ``3498641`` (run record Release 1.0), whose layout the release run repeats, unless another run is named.

Views
-----

``make handoff`` writes every view into ``build/flow/views`` from the routed database. The abstract and the three timing models are also committed in ``views/``, and sign-off proves the committed files equal to those just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
   * - LEF abstract
     - ``views/bullhead_rte.lef``
     - all
   * - timing model
     - ``views/bullhead_rte_slow.lib``
     - SS, 0.63 V, 100 C
   * - timing model
     - ``views/bullhead_rte_typical.lib``
     - TT, 0.70 V, 25 C
   * - timing model
     - ``views/bullhead_rte_fast.lib``
     - FF, 0.77 V, 0 C
   * - parasitics
     - ``bullhead_rte.all_corners.spef``
     - all, since ASAP7 has a single set of RC rules
   * - netlist, layout
     - ``bullhead_rte.v``, ``bullhead_rte.gds``
     - all
   * - constraints
     - ``bullhead_rte.func.sdc``, ``bullhead_rte.shift.sdc``
     - all

Each model is written in a session of its own with one corner loaded, from the ``func`` constraints without their driving cells, so that no arc carries the delay of the port's driver. The block's RTL and the reference model are handed over with the views.

Release 1.1 has views of its own, built by ``make eco-handoff`` into ``build/eco/views`` from the changed layout, with its abstract and timing models committed in ``views/1.1/``. Its abstract is that of 1.0 below the first line, since the change keeps pins, outline and obstructions. Its models have the same arcs as those of 1.0. The six stream handshakes now start at ``reset_active`` and pass one AND gate, so their clock-to-output arcs differ, and the other arcs move by the timing of the changed layout. ``make eco-check-views`` and ``make eco-check-lef`` check them as for 1.0. A chip that uses release 1.1 takes the netlist, GDS, SPEF and models of 1.1 together.

Pins
----

Pins on the north and south edges are on M5 and M7, and pins on the west and east edges on M4 and M6. The quantizer's pins follow its own order, so that its buses run straight down into the lanes. Positions are measured along the edge from its west or south end.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - span (um)
     - count
   * - north, west half
     - ``coef_valid``, ``coef_ready``, ``coef_last``, ``coef_tag[0:1]``, ``coef_region[0:1]``, ``coef_data[0:255]``, west to east
     - 30.1 to 83.6
     - 263
   * - north, east half
     - ``dq_data[0:255]``, ``dq_rate[0:15]``, ``dq_tag[0:1]``, ``dq_region[0:1]``, ``dq_last``, ``dq_ready``, ``dq_valid``, west to east
     - 113.8 to 167.3
     - 279
   * - west
     - ``res_*`` and ``desc_*``
     - 0.8 to 123.4
     - 137
   * - east
     - ``rec_*`` and ``cost_*``
     - 13.3 to 90.8
     - 137
   * - south
     - ``clk`` at the west end (119.0 um), then ``rst_n``, ``axi_phase``, ``s_axi_*`` and ``scan_*``
     - 119.0 to 196.6
     - 135

On the west, east and south edges the order within an edge follows the placement of the logic behind the pins and is given by the LEF. The quantizer's order is fixed by the flow, and a change to it is a change of this table. ``make check-lef`` holds the abstract to this table, to the netlist's 951 ports and to the power feed points below.

``cost_data[63:54]`` are constant zero and have no arc in the models. The inputs that the block ignores (``desc_data[63:42]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:4]`` and ``s_axi_wstrb[3:1]``) have none either.

Clocks
------

The block takes one clock, ``clk`` at 1.0 GHz. Its insertion delay at the slow corner, measured from the ``clk`` pin with the port's driver and 5% OCV, is 290.8 to 331.4 ps at the 12,352 flops (mean 310.8 ps). The twelve clock pins of the macros are hung 40 ps ahead of their unit's registers, to take hold repair off the macros' inputs, and see 249.2 to 293.1 ps. The sibling engine is balanced to the mean at the flops. Midway between early and late arrival, which is where the port budgets count from, the register nearest the mean sees 260.3 ps early and 310.4 ps late.

The timing models carry the block's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``, the earliest and latest arrival at a register or macro clock pin without OCV (about 218 and 306 ps at the slow corner for a 25 ps input slew, the earliest at a macro). Every other arc counts from the ``clk`` pin and includes the tree's latency. The models' delay arcs carry no OCV, so the chip's 5% derate on the block instance restores it. The setup and hold arcs already include the block's own derates. Clock uncertainty is the chip's to apply, as for any register.

The AXI4-Lite clock is not a port. The block forms ``axi_clk`` from ``clk`` with a clock gate enabled by ``axi_phase`` sampled in a register. The chip keeps its own 500 MHz AXI4-Lite clock, divided from the same source as ``clk``, and drives ``axi_phase`` from a register on ``clk`` that is high during each ``clk`` cycle beginning at a rising edge of that clock. The block's ``axi_clk`` then rises with the chip's AXI4-Lite clock, one ``clk`` period after ``axi_phase`` was sampled high. ``axi_phase`` must keep toggling while ``s_axi_aresetn`` is low, so that the AXI4-Lite reset reaches the slave's registers.

The models cannot carry this. ``axi_phase`` appears as an ordinary input with setup and hold arcs to ``clk``, and every ``s_axi_*`` arc counts from ``clk`` through the ``axi_clk`` gate. A chip-level timer would therefore check each AXI4-Lite transfer against the next ``clk`` edge, 1 ns after launch, where the block captures only on every second edge. The chip must give the ``s_axi_*`` ports two ``clk`` cycles for setup and keep hold on the launching edge:

::

    set_multicycle_path -setup 2 -end -from [get_clocks AXI_CLOCK] -to [get_clocks CLK]
    set_multicycle_path -hold 1 -end -from [get_clocks AXI_CLOCK] -to [get_clocks CLK]
    set_multicycle_path -setup 2 -start -from [get_clocks CLK] -to [get_clocks AXI_CLOCK]
    set_multicycle_path -hold 1 -start -from [get_clocks CLK] -to [get_clocks AXI_CLOCK]

Here ``CLK`` is the chip clock on the block's ``clk`` pin and ``AXI_CLOCK`` is the chip's AXI4-Lite clock. These are true paths only while ``axi_phase`` follows the convention above, so the chip's own verification must hold that. The wrapper in ``tests/cases/model_wrapper.sdc`` uses exactly these lines.

Port budgets
------------

Port timing is budgeted from the mean clock arrival at the block's registers: 400 ps for the quantizer streams, 500 ps for prediction, reset, phase and scan, 450 ps for the reconstruction and cost streams, and 1.1 ns of ``axi_clk`` for AXI4-Lite. Every port goes straight to or from a register inside the block. Each budget assumes a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output.

``make check-views`` times each model in a wrapper with these budgets and compares every port group with the flat timing of the routed block. The models agree with it within 0.6 ps at every corner and port group. Flat timing, as sign-off reads it, also credits the clock path that a launching register shares with the register whose arrival the output budgets count from. No chip-level path through a model has that path in common, so the chip reads output slack lower by that credit: 13 ps at the slow corner on the core's outputs and 40 ps on the AXI4-Lite outputs, which share the ``axi_clk`` gate.

.. list-table:: worst slack of the chip-level view (ps), from the models
   :header-rows: 1

   * - ports
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``coef_`` out, ``coef_ready`` in
     - 92.6
     - 66.7
     - 330.7
     - 21.9
   * - ``dq_`` in, ``dq_ready`` out
     - 133.3
     - 55.9
     - 356.1
     - 18.0
   * - ``res_``, ``desc_``
     - 107.9
     - 58.7
     - 282.9
     - 23.8
   * - ``rec_``, ``cost_``
     - 137.3
     - 84.1
     - 323.0
     - 29.1
   * - ``s_axi_``
     - 497.5
     - 37.0
     - 683.1
     - 8.8
   * - ``rst_n``, ``axi_phase``
     - 88.7
     - 62.4
     - 268.5
     - 28.1
   * - ``scan_in``, ``scan_out`` (func mode)
     - 113.1
     - 55.1
     - 285.5
     - 18.4

Resets
------

Both resets are synchronous and active low, and either can be applied alone. There is no required order between them. ``rst_n`` must be held low for at least 16 ``clk`` cycles. ``s_axi_aresetn`` must be held low for at least 4 ``axi_clk`` cycles with ``axi_phase`` toggling. The outcome of each reset is given in the Bullhead-RTE interface (Resets). Both are timed as ordinary inputs (``rst_n`` on ``clk`` with 500 ps, ``s_axi_aresetn`` on ``axi_clk`` with 1.1 ns), so the chip drives them from registers on the same clocks.

From release 1.1, ``rst_n`` reaches only the register ``reset_active``, and the core is reset from that register one edge later. The stream handshakes of the block are low at every edge at which the core is in reset and at the edge after it. A beat that a source hands over at the first edge that samples ``rst_n`` low is still taken, into logic that is not yet in reset, and is lost. Prediction and the quantizer must therefore drop the CUs and regions that are in flight when ``rst_n`` falls, which they normally do by being reset with it. The AXI4-Lite master must hold its valids low while ``s_axi_aresetn`` is low, as the AXI4 reset rules require; a request that it still hands over at the first edge that samples the reset low is lost.

Scan
----

In shift mode ``scan_en`` is high and every clock gate inside the block is open. The 16 chains of 772 flops each run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz, with 4 ns input and output budgets. A chain's flops capture on the rising edge of ``clk``, and the kit's scan flop has only an inverted output, so a chain may invert. The models are written for ``func`` mode with ``scan_en`` held low. For shift timing at the chip level the netlist, parasitics and ``bullhead_rte.shift.sdc`` are used.

Power
-----

The block's supply pins are the straps of its M8 and M9 mesh, 1.6 um wide, with VDD and VSS alternating every 6 um (16 VDD and 17 VSS straps on M9 running south to north, 10 VDD and 11 VSS straps on M8 running west to east). The chip grid must land on every M9 strap of the block, at least once every 24 um along it, starting 12 um from the strap's south end. Sign-off's IR analysis feeds the block at exactly those points (80 on VDD, 85 on VSS), and ``make power-sources`` writes them into the sign-off configuration.

With these feeds the block's own static drop is 2.0% on VDD (14.0 mV of 700 mV) and 1.5% on VSS (10.2 mV) over the busy window of the sustained workload, both at the inverse lane's second transpose buffer. These figures come from sign-off's ``ir`` check on the release 1.0 build with the configuration of commit ``00c8b9f``. The levels' drops add against the 3% limit, so the chip grid may drop at most 1.0% between its supply and the block's feed points.

The IR analysis takes every macro's Liberty power at the workload's activity and adds the configuration's ``macro_mw`` for its cell. The specification gives 4 mW for each 256x64 bank and 3 mW for each 128x64 buffer at full activity. The release run's power report gives each bank 2.404 to 2.405 mW (2.272 mW internal, 0.003 mW switching and 0.129 mW leakage), where its Liberty power at full activity is 2.82 mW, and each transpose buffer 5.51 to 5.52 mW. The four banks differ by less than 1 uW, so each gets the largest gap to 4 mW, rounded up to 1.60 mW, and carries 4.004 to 4.005 mW. The buffers get nothing, because their Liberty power already exceeds 3 mW. An earlier setting added the gap at full activity (1.18 mW) and left each bank at 3.58 mW.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop, 1.18 mW added
     - worst drop, 1.60 mW added
     - worst drop at a bank, 1.18 / 1.60 mW added
   * - VDD
     - 14.027 mV (2.004%)
     - 14.028 mV (2.004%)
     - 7.1 / 7.9 mV
   * - VSS
     - 10.196 mV (1.457%)
     - 10.196 mV (1.457%)
     - 3.3 / 3.7 mV

The first column is the release run's own ``ir`` check and the second the run above, on the same layout and the same activity. The last column is the worst supply pin of the four banks in each run's voltage file. The banks stand in the south band, away from the worst point, so their added power moves the drop there by at most 1 uV.

Routing over the block
----------------------

The abstract obstructs M1 to M7 over the whole outline, so the chip routes nothing across the block below M8. On M8 and M9 only the supply straps stand, as pins without obstruction, so that the chip grid can land on them. A chip-level wire may cross the block on M8 or M9 only between the straps, at the layer's spacing, and the chip's own supply straps over the block must lie on the block's straps.

The 1.2 GHz grade
-----------------

Release 2.0 is the 1.2 GHz grade of release 1.1's function (Bullhead-RTE 1.2 GHz grade). It takes the place of the 1.0 GHz block in the same outline, with the same pins in the same places and order, the same M8 and M9 straps and the same feed points, so the chip floorplan and grid are unchanged. Resets, scan and the AXI4-Lite convention are those of release 1.1. The chip must use the grade's netlist, GDS, SPEF and models together.

``make grade-handoff`` writes the grade's views into ``build/grade/views``, and its abstract and three timing models are committed in ``views/2.0/``. The abstract's pins and supply shapes are those of 1.0 (``make grade-check-lef`` compares them), and it adds obstructions of the SLVT implant layers over the outline, because the grade uses SLVT cells. The models have the arcs of 1.1 with the grade's timing, and agree with the flat routed block within 0.6 ps at every corner and port group (``make grade-check-views``).

``clk`` runs at 1.2 GHz (0.833 ns) and ``axi_clk`` at 600 MHz (1.666 ns), formed as in 1.0, so the chip's multicycle of two ``clk`` cycles on the ``s_axi_*`` ports holds for the grade too. The insertion delay at the slow corner is 286.7 to 317.8 ps at the 12,353 flops (mean 303.3 ps) and 261.4 to 273.5 ps at the macros' clock pins. The port budgets keep the share of the period that 1.0 gives them:

.. list-table::
   :header-rows: 1

   * - ports
     - budget at 1.0 GHz
     - budget at 1.2 GHz
   * - quantizer streams
     - 400 ps
     - 334 ps
   * - prediction, reset, phase and scan
     - 500 ps
     - 417 ps
   * - reconstruction and cost streams
     - 450 ps
     - 375 ps
   * - AXI4-Lite, on ``axi_clk``
     - 1.1 ns
     - 917 ps

At 1.2 GHz the requirements' 4 mW for a bank and 3 mW for a transpose buffer at full activity become 4.8 and 3.6 mW, because a memory's power follows its access rate. The grade's power report in the release run of commit ``b44620f`` gives each bank 2.805 to 2.815 mW at the workload's activity and each transpose buffer 6.58 to 6.60 mW. Each bank therefore gets 2.00 mW added, the largest gap to 4.8 mW rounded up, and carries 4.805 to 4.815 mW, and the buffers get nothing. The block draws 86.17 mW on the workload, against 70.07 mW at 1.0 GHz. The ``ir`` check of the same run gives a worst drop of 16.8 mV (2.40%) on VDD and 12.2 mV (1.74%) on VSS, so the chip grid may drop at most 0.6% between its supply and the block's feed points.

The compact derivative
----------------------

Release 3.0 is release 1.1's function at 1.0 GHz in a compact outline for an engine slot of 1.25:1 and at most 21,500 um2 (Bullhead-RTE compact derivative). It is not a drop-in for 1.0: the outline and the pin positions differ. The pin sides, the pin layers, the quantizer's pin order, the constraints of both modes, the port budgets, the clocks and their insertion target, resets, scan and the AXI4-Lite convention are those of release 1.1. ``make compact-handoff`` writes its views into ``build/compact/views``, and its abstract and three timing models are committed in ``views/3.0/``. The chip must use the derivative's netlist, GDS, SPEF and models together.

The die is 163.836 x 131.22 um (21,498.6 um2, 1.249:1), with the core 1.08 um inside it on every side. Positions are measured along the edge from its west or south end.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - span (um)
     - count
   * - north, west half
     - ``coef_valid``, ``coef_ready``, ``coef_last``, ``coef_tag[0:1]``, ``coef_region[0:1]``, ``coef_data[0:255]``, west to east, M5 and M7 alternately
     - 4.1 to 79.8
     - 263
   * - north, east half
     - ``dq_data[0:255]``, ``dq_rate[0:15]``, ``dq_tag[0:1]``, ``dq_region[0:1]``, ``dq_last``, ``dq_ready``, ``dq_valid``, west to east, M5 and M7 alternately
     - 84.1 to 159.7
     - 279
   * - west
     - ``res_*`` and ``desc_*``, M4 and M6
     - 0.8 to 130.2
     - 137
   * - east
     - ``rec_*`` and ``cost_*``, M4 and M6
     - 7.4 to 91.2
     - 137
   * - south
     - ``clk`` at 92.7 um, between the banks; then ``rst_n``, ``axi_phase``, ``s_axi_*`` and ``scan_*`` east of the bank row, M5 and M7
     - 92.7 to 163.0
     - 135

On the west, east and south edges the order within an edge follows the placement of the logic behind the pins and is given by the LEF. ``make compact-check-lef`` holds the abstract to this map, to the netlist's ports and to the feed points below.

The M8 and M9 straps have 1.0's width (1.6 um) and pitch (VDD and VSS alternating every 6 um), placed from the core's origin as in 1.0: 13 VDD and 14 VSS straps on M9 running south to north, 11 VDD and 12 VSS straps on M8 running west to east. The chip grid rule is 1.0's: it must land on every M9 strap, at least once every 24 um along it, starting 12 um from the strap's south end, which gives 65 feed points on VDD and 70 on VSS (``make compact-power-sources``). Below M8 the grid is 1.0's design. The banks carry 4 mW each as in 1.0 (1.60 mW added to their Liberty power) and the transpose buffers their Liberty power. With these feeds the derivative's own static drop is 2.09% on VDD (14.6 mV) and 1.51% on VSS (10.6 mV), highest at the forward lane's transpose buffers (sign-off's IR check in the release run of commit ``fc6be42``).

The derivative carries 80 groups of spare cells for metal-only changes, 960 cells and 103.8 um2 (1.03% of its standard-cell area at placement). Each group holds two NAND2x1, two NOR2x1, two INVx2, a BUFx2, an AOI22x1, an OAI22x1, an HB1xp67 delay cell, an SDFHx1 scan flop and a TIELOx1 that holds every input of the group low; all are RVT and every output is open. Their names begin with ``spare_gNN_`` (``spare_g07_nand2x1_0``, ``spare_g07_tie``), and the tie net of group NN is ``spare_gNN_tie_lo``. Every point of the standard-cell rows lies within 12.7 um of a group. The spare flops stand on no scan chain, and each takes the clock of its nearest register's unit gate, the root, or for the group nearest the AXI4-Lite registers ``axi_clk``. By ninth of the core (the floorplan check's table):

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - of each of NAND2x1, NOR2x1, INVx2
     - of each of BUFx2, AOI22x1, OAI22x1, HB1xp67, SDFHx1, TIELOx1
   * - north-west
     - 10
     - 20
     - 10
   * - north
     - 11
     - 22
     - 11
   * - north-east
     - 10
     - 20
     - 10
   * - west
     - 9
     - 18
     - 9
   * - centre
     - 9
     - 18
     - 9
   * - east
     - 10
     - 20
     - 10
   * - south-west
     - 6
     - 12
     - 6
   * - south
     - 3
     - 6
     - 3
   * - south-east
     - 12
     - 24
     - 12

A group counts in the region of its centre. A cell of a group can be legalized into the next region, which the check's table counts by cell. A change that takes a spare flop into a unit must splice it into the nearest chain of 772 flops (Bullhead-RTE compact derivative, Spare cells) and check hold at FF with the group's delay cell at hand.

Release 3.1
-----------

Release 3.1 is release 3.0 with ``CONTROL.HALT_ON_ERROR`` and register map version 2 (``ID`` 0x52544502), made in the metal layers of the routed 3.0 database with 22 of its spare cells (Bullhead-RTE release 3.1 engineering change). Releases 1.0, 1.1, 2.0 and 3.0 keep register map version 1 (``ID`` 0x52544501), in which ``CONTROL`` bit 1 reads 0 and ignores writes. Firmware tells the two apart by the low byte of ``ID``.

.. list-table::
   :header-rows: 1

   * - register
     - version 1 (1.0 to 3.0)
     - version 2 (3.1)
   * - ``ID`` (0x00)
     - 0x52544501
     - 0x52544502
   * - ``CONTROL`` (0x04), reset 0x00000001
     - bit 0 ``ENABLE``
     - bit 0 ``ENABLE``, bit 1 ``HALT_ON_ERROR`` (descriptors are not taken while it and any ``ERROR`` bit are 1)

Every other register, every port, the pins and their order, the outline, the power grid and its feed points, the clocks and the constraints are those of 3.0. The abstract of 3.1 (``views/3.1/``) has 3.0's pins and supply shapes, and its timing models are 3.0's except where a port's path passes the new gates. The masks that change are M1 to M4 and the vias V1 to V3; the base layers and M5 to M9 with V4 to V8 are 3.0's. The chip must use 3.1's netlist, GDS, SPEF and models together, and may place 3.1 wherever it places 3.0.

Spare cells left after the change, by ninth of the core (cells counted where they stand; the floorplan check's table on the 3.1 layout):

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - NAND2x1
     - NOR2x1
     - INVx2
     - BUFx2
     - AOI22x1
     - OAI22x1
     - HB1xp67
     - SDFHx1
   * - north-west
     - 10
     - 20
     - 20
     - 20
     - 10
     - 10
     - 10
     - 10
     - 10
   * - north
     - 11
     - 22
     - 22
     - 22
     - 11
     - 11
     - 11
     - 11
     - 11
   * - north-east
     - 10
     - 20
     - 20
     - 20
     - 10
     - 10
     - 10
     - 10
     - 10
   * - west
     - 9
     - 18
     - 18
     - 18
     - 9
     - 9
     - 9
     - 9
     - 9
   * - centre
     - 9
     - 19
     - 18
     - 18
     - 9
     - 9
     - 9
     - 9
     - 9
   * - east
     - 10
     - 19
     - 20
     - 20
     - 10
     - 10
     - 10
     - 10
     - 10
   * - south-west
     - 6
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
     - 6
     - 6
   * - south
     - 3
     - 6
     - 5
     - 5
     - 3
     - 3
     - 3
     - 3
     - 3
   * - south-east
     - 12
     - 18
     - 20
     - 18
     - 12
     - 10
     - 11
     - 12
     - 11

The new register joins scan chain 12 after ``u_axi_regs.read_word[3]``, so chain 12 has 773 flops and one more inversion than in 3.0: a test program takes chain lengths and polarities from the 3.1 netlist. The change used six NAND2x1, five NOR2x1, seven INVx2, two AOI22x1, one OAI22x1 and one SDFHx1, all in groups g02, g03, g04, g05 and g09 beside the AXI4-Lite registers and the descriptor intake. Of the two spare flops on ``axi_clk``, one is left (``spare_g04_sdfhx1_0``), and the south-east ninth, where the register file stands, keeps 18 to 20 of each two-input gate and inverter.

Release 4.0
-----------

Release 4.0 is release 3.1's function with the power changes of the thrice-patched RTL, laid out anew in 3.0's outline (Bullhead-RTE release 4.0 power recovery plan). It is a drop-in for 3.1: the outline, the pins, their layers and order, the supply straps and feed points, the register map (``ID`` 0x52544502), the constraints of both modes and the port budgets are 3.1's, and in ``func`` every output that the interface defines carries 3.1's value in every cycle. Its abstract (``views/4.0/``) has 3.0's pins and supply shapes. What the chip sees differently:

.. list-table::
   :header-rows: 1

   * - item
     - 3.1
     - 4.0
   * - timing models
     - ``views/3.1/``
     - ``views/4.0/``, from the new layout: every arc's figures differ, the arcs are 3.1's
   * - insertion delay at flops, mean and worst (SS)
     - 302.2, 320.5 ps
     - 285.1, 315.7 ps
   * - earliest data change at the ``desc`` inputs after ``clk`` at FF
     - 152.4 ps
     - 119.0 ps (below)
   * - standard cells on the workload, busy window (typical)
     - 31.691 mW
     - 28.053 mW
   * - macros' Liberty power, same window
     - 31.471 mW
     - 7.105 mW
   * - parked, standard cells
     - 1.626 mW
     - 1.491 mW
   * - scan chains
     - 772 and 773 flops, chain 12 with one more inversion
     - 772 and 773 flops in a new order; a test program takes lengths and polarities from the 4.0 netlist

Each macro's clock now passes an access gate inside its wrapper, which opens only in cycles in which the macro is read or written, so a macro draws its clock charge only then. The static IR analysis still takes each bank at 4 mW and each transpose buffer at 3 mW. ``macro_mw`` is one figure for each macro type, taken from the least loaded instance on the workload (bank 3, 0.626 mW, so 3.38 mW is added to every bank; the forward lane's buffer 0, 1.139 mW, so 1.87 mW is added to every buffer), which overstates the other banks by up to 0.020 mW and the other buffers by up to 0.002 mW. The chip's own power budget for the block should take the models' power, and the IR figures stand for full activity as before.

At FF the data on ``desc_*`` must not change earlier than 119.0 ps after the rising edge of ``clk`` at the block's pin. Sign-off takes ``u_inv_lane.g_column[12].u_mac_column.accumulator_carry_high[10]`` as the input delays' reference, whose early clock arrival at FF is 137.6 ps. Read with sign-off's own constraints at FF, the worst hold from a ``desc`` input (``desc_data[5]`` into ``u_desc_in.held[5]``) has 35.5 ps of slack, and the place-and-route tool's reading of the final database, with the parasitics read before the constraints, gives 18.6 ps (into ``u_desc_in.held_valid``). The limit is the reference arrival less the smaller slack, 137.6 - 18.6 ps.

The chip must use 4.0's netlist, GDS, SPEF and models together, and may place 4.0 wherever it places 3.0 or 3.1.

Release 4.1
-----------

Release 4.1 is release 4.0 with every ``ERROR`` bit and count set within 64 ``clk`` cycles of its event at a port and with ``scan_en`` timed in shift mode, laid out anew by 4.0's flow in 3.0's outline (Bullhead-RTE release 4.1 plan). It is a drop-in for 4.0: the outline, the pins, their layers and order, the supply straps and feed points, the register map (``ID`` 0x52544502), the ``func`` constraints and the port budgets are 4.0's, and under the locked bench every output carries 4.0's value in every cycle. Its abstract (``views/4.1/``) has 3.0's pins and supply shapes. What the chip sees differently:

.. list-table::
   :header-rows: 1

   * - item
     - 4.0
     - 4.1
   * - ``ERROR.DQ`` after a faulty dequantized beat taken at edge X
     - when the inverse lane takes the beat: X+279 behind a 16x16 and a 4x8 region, X+1,207 with ``rec_ready`` low
     - X+1
   * - ``ERROR.RESIDUAL``, ``ERROR.UNSUPPORTED``, ``ERROR.TAG``, ``REJECTED``
     - no fixed bound
     - at most 36 edges after the edge that takes the beat or descriptor
   * - a residual write against the reads of its bank
     - waits for every read
     - goes first once it has waited 16 cycles
   * - ``shift`` constraints
     - ``scan_en`` held at 1
     - ``scan_en`` timed with the 4 ns budget (``bullhead_rte.shift.sdc`` of 4.1)
   * - timing models
     - ``views/4.0/``
     - ``views/4.1/``, from the new layout: every arc's figures differ, the arcs are 4.0's
   * - scan chains
     - 772 and 773 flops
     - 772 and 773 flops in a new order; a test program takes lengths and polarities from the 4.1 netlist

In shift mode ``scan_en`` must change at least 404.5 ps before the ``clk`` edge at the block's ``clk`` pin that it must meet, at the slow corner, and stay 94.3 ps after the ``clk`` edge at the pin, at the fast corner, both with the 30 and 10 ps of uncertainty (``make lp41-scan-enable-settling`` on the final database, each path with its own clock latency; the worst paths end at the test enable of a register-group clock gate and at a scan flop). The constraints' 4 ns budget from the mean clock arrival and their minimum input delay of 0 lie within both. At FF the data on ``desc_*`` must stay 85.6 ps after the ``clk`` edge at the pin, read the same way in ``func`` with 10 ps of hold uncertainty.

The chip must use 4.1's netlist, GDS, SPEF and models together, and may place 4.1 wherever it places 3.0, 3.1 or 4.0.

Hold at the descriptor inputs
-----------------------------

The worst hold of the block at FF is at the descriptor inputs (``desc_data[4]`` into ``u_desc_in.held[4]``, +2.8 ps in sign-off for 3.0, and the same path in 3.1). At FF the data on ``desc_*`` must not change earlier than 152.4 ps after the rising edge of ``clk`` at the block's ``clk`` pin. That is the input delay of 0 counted from sign-off's early clock arrival at its reference register, ``u_desc_in.slot_lambda[48]`` (152.0 ps), taken to the pins. With the constraints' driving cells, sign-off has the edge at the ``clk`` pin at 3.6 ps and ``desc_data[4]`` changing at 156.0 ps, and measures 2.8 ps of slack, so the block itself holds data that changes no earlier than 149.6 ps after the edge at the pin. In ``shift`` sign-off counts from 152.3 ps with 3.1 ps of slack, which gives the same limit. The place-and-route tool's own timing of the routed block counts from a later reference register (159.0 ps) and shows 11.6 ps on this path, and that figure is no budget for the chip.

Estimates
---------

The eight SRAM macros have only a typical Liberty view, so timing through them carries a 10% derate, and every figure that rests on them is an estimate: the models' internal arcs that pass a macro, the models' ``minimum_period``, and the insertion delay at the macros' clock pins. The port paths above go straight to or from flops and do not pass a macro. The IR drop rests on the specification's macro power (4 mW for each 256x64 bank, the transpose buffers' Liberty power of about 5.4 mW) and on activity from a zero-delay simulation of the sustained workload, and is an estimate. So are the block's power figures, which come from the same zero-delay activity.

Not checked for this page: the models against a chip-level clock tree, and the ``shift`` mode through the models.
