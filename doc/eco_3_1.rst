Bullhead-RTE release 3.1 engineering change
===========================================

Release 3.1 is release 3.0, the compact derivative (commit ``fc6be42``), with ``CONTROL.HALT_ON_ERROR`` and register map version 2, made on its routed database in the metal layers alone. Every new gate and the new register are spare cells of 3.0, and no cell is added, removed, moved or resized, fill included. The RTL change is ``eco/rtl_3_1.patch`` and the testbench change ``eco/testbench_3_1.patch``, which ``make`` applies to copies after release 1.1's patches. The frozen RTL, release 1.1's patches and the locked testbench stay as they are, and releases 1.0, 1.1, 2.0 and 3.0 rebuild unchanged.

Function
--------

The card's firmware parks the CUs behind a faulty stream by clearing ``CONTROL.ENABLE`` after it reads ``ERROR``. Until that write lands, the engine keeps taking descriptors. With ``HALT_ON_ERROR`` set, the block stops taking descriptors by itself at the first error, and ``ID`` tells the firmware that it can (Bullhead-RTE interface, Registers and Halt on error).

In the RTL, ``rte_axi_regs`` gains the register ``control_halt`` beside ``control_enable``, written from bit 1 of the same ``CONTROL`` write and reset to 0 by ``s_axi_aresetn``, and drives the intake enable

.. code-block:: systemverilog

   assign intake_enable = control_enable && !(control_halt && (error != 4'd0));

in place of ``control_enable``. ``desc_ready`` is a register in the descriptor intake that loads ``intake_enable`` with the descriptor register's state at every ``clk`` edge, and the port is that register gated with the core reset. ``control_halt`` changes at ``axi_clk`` edges, which are ``clk`` edges, and ``error`` at ``clk`` edges. A change made at edge N is loaded into ``desc_ready`` at N+1, so the port, sampled at an edge, shows it from N+2. That gives the edges of the interface's table, with ``desc_ready`` given as the handshake samples it:

.. list-table::
   :header-rows: 1

   * - event
     - register change
     - ``desc_ready`` sampled low or high from
     - last or first edge that can take a descriptor
   * - ``ERROR`` bit set, ``HALT_ON_ERROR`` 1
     - ``error`` at E
     - low from E+2
     - last E+1
   * - write of ``HALT_ON_ERROR`` 1, an ``ERROR`` bit 1
     - ``control_halt`` at W
     - low from W+2
     - last W+1
   * - write 1 to clear the last ``ERROR`` bits
     - ``error_clear`` at W, ``error`` at W+1
     - high from W+3
     - first W+3
   * - write of ``HALT_ON_ERROR`` 0
     - ``control_halt`` at W
     - high from W+2
     - first W+2

The ``ID`` read value becomes 0x52544502, and a read of ``CONTROL`` returns ``control_halt`` in bit 1.

Gate-level change
-----------------

The change is made by ``flow/eco_metal.tcl`` (``make compact-eco-change``) on a copy of the routed 3.0 database. It finds every net that it taps from a register's RTL name (the QN pin of ``u_axi_regs.error[0]``, for example, or the inverter on it), the load enable of ``CONTROL`` and the read data inputs from the gates on the D pins of ``u_axi_regs.control_enable`` and ``u_axi_regs.s_axi_rdata[1:0]``, and the spare cells by their prefix and group. Each gate takes the free spare of its kind nearest to the cells that it meets. The kit's flops have only a QN output, so the register stores ``control_halt`` and its QN is the complement.

.. list-table::
   :header-rows: 1

   * - spare (group, region)
     - function
     - inputs
     - output, loads taken over
     - farthest pin met
   * - ``spare_g03_sdfhx1_0`` (g03, south-east)
     - ``control_halt`` register on ``axi_clk``
     - D: halt next, SI: ``read_word[3]`` QN, SE: ``scan_en`` leaf
     - halt n, scan input of ``read_word[2]``
     -
   * - ``spare_g03_invx2_1`` (g03)
     - write enable n
     - ``CONTROL`` write enable
     - write enable n
     - 1.4 um
   * - ``spare_g03_aoi22x1_0`` (g03)
     - halt load: enable ? bit 1 : held
     - write enable, ``write_value[1]`` QN, write enable n, halt n
     - halt load
     - 6.7 um
   * - ``spare_g03_nand2x1_0`` (g03)
     - AXI4-Lite reset
     - buffered ``s_axi_aresetn``, halt load
     - halt next n
     - 3.6 um
   * - ``spare_g03_invx2_0`` (g03)
     - halt next
     - halt next n
     - halt next, register D
     - 1.6 um
   * - ``spare_g09_invx2_0`` (g09, south-east)
     - error 1 n
     - ``error[1]`` true value
     - error 1 n
     - 11.0 um
   * - ``spare_g09_invx2_1`` (g09)
     - error 2 n
     - ``error[2]`` true value
     - error 2 n
     - 13.0 um
   * - ``spare_g09_nand2x1_1`` (g09)
     - error 1 or 2
     - error 1 n, error 2 n
     - error 1 or 2
     - 1.6 um
   * - ``spare_g03_nand2x1_1`` (g03)
     - error 0 or 3
     - ``error[0]`` QN, ``error[3]`` QN
     - error 0 or 3
     - 6.0 um
   * - ``spare_g09_nor2x1_1`` (g09)
     - no error
     - error 0 or 3, error 1 or 2
     - no error
     - 14.5 um
   * - ``spare_g03_nor2x1_0`` (g03)
     - intake halted
     - halt n, no error
     - intake halted
     - 15.8 um
   * - ``spare_g02_invx2_0`` (g02, south)
     - ready next n
     - D net of ``u_desc_in.desc_ready``
     - ready next n
     - 4.3 um
   * - ``spare_g02_nor2x1_1`` (g02)
     - ready next
     - ready next n, intake halted
     - ready next, D of ``u_desc_in.desc_ready``
     - 30.4 um
   * - ``spare_g04_nand2x1_1`` (g04, south-east)
     - read word 1 or 2
     - ``read_word[1]`` QN, ``read_word[2]`` QN
     - read word 1 or 2
     - 14.3 um
   * - ``spare_g04_nand2x1_0`` (g04)
     - read word 3 or 4
     - ``read_word[3]`` QN, ``read_word[4]`` QN
     - read word 3 or 4
     - 14.3 um
   * - ``spare_g04_nor2x1_0`` (g04)
     - read word 1 to 4 zero
     - read word 1 or 2, read word 3 or 4
     - read word 1 to 4 zero
     - 1.2 um
   * - ``spare_g05_nand2x1_0`` (g05, south-east)
     - read word 1 to 5 not zero
     - read word 1 to 4 zero, ``read_word[5]`` QN
     - word high
     - 24.2 um
   * - ``spare_g03_oai22x1_0`` (g03)
     - read data 0 kept n
     - word high, ``read_word[0]`` true value, read data 0 (twice)
     - read data 0 kept n
     - 25.7 um
   * - ``spare_g04_invx2_1`` (g04)
     - read data 0
     - read data 0 kept n
     - read data 0, pin B2 of the ``s_axi_rdata[0]`` mux, its read data input
     - 14.1 um
   * - ``spare_g04_aoi22x1_0`` (g04)
     - read data 1 set
     - ``read_word[0]`` true value, halt n, word high (twice)
     - read data 1 set
     - 12.6 um
   * - ``spare_g03_nor2x1_1`` (g03)
     - read data 1 n
     - read data 1, read data 1 set
     - read data 1 n
     - 13.2 um
   * - ``spare_g04_invx2_0`` (g04)
     - read data 1
     - read data 1 n
     - read data 1, pins A2 and A3 of the ``s_axi_rdata[1]`` mux, which both carried read data 1 in 3.0 (its hold input is unchanged)
     - 16.4 um

22 spare cells of five groups: 6 NAND2x1, 5 NOR2x1, 7 INVx2, 2 AOI22x1, 1 OAI22x1 and 1 SDFHx1. Every input of a used cell is wired, and every input of an unused cell stays on its group's tie net. The "farthest pin met" is the Manhattan distance from the spare to the farthest cell on its input nets or among the loads it takes over.

The new nets, at SS in func on the extracted layout (``reports/eco_metal_nets.txt``):

.. list-table::
   :header-rows: 1

   * - net
     - routed length
     - load
     - slew
   * - intake halted (g03 to g02)
     - 30.6 um
     - 5.02 fF
     - 89.9 ps
   * - read word 1 to 5 not zero (g05 to g03 and g04)
     - 27.6 um
     - 7.34 fF
     - 113.6 ps
   * - halt n (the register's QN, five loads)
     - 15.7 um
     - 7.42 fF
     - 113.4 ps
   * - the other 19
     - 0.1 to 17.2 um
     - 0.71 to 4.15 fF
     - 14.4 to 80.9 ps

The limits are 320 ps of slew and 23.04 fF of load, and every path through these nets has at least 139 ps of setup slack, so no BUFx2 is placed on the longest nets. No new path is below the hold margin at FF, so no HB1xp67 is used.

In logic, ``desc_ready`` loads its old next value ANDed with the complement of intake halted, which is ``control_halt`` and any ``error`` bit. The old next value already holds ``control_enable`` and the core reset, so this equals the RTL's ``intake_enable``. The mapping takes every tapped register as storing its RTL value, with the complement on QN, as synthesis maps every register with the same polarity, and the equivalence proofs below hold the changed netlist to the twice-patched RTL, so a register stored inverted would fail them. The bits of ``error[1]`` and ``error[2]`` are taken from the inverters beside the register file, where their true values are local, because their QN nets run on M5 to M7 to the read multiplexer. The read data inputs change ahead of each read data register's enable mux: bit 0 is cleared where ``read_word`` is 0 (``ID``) and bit 1 is set where ``read_word`` is 0, or 1 (``CONTROL``) with ``control_halt`` set. At those addresses the old values of bits 0 and 1 are 1 and 0 (``ID``) and ``control_enable`` and 0 (``CONTROL``).

Routes and layers
-----------------

The tap points and all five groups lie in the south band of the core, east of the bank row beside the AXI4-Lite register file and in the two-row strip under the bank row that leads to the descriptor intake (x 92 to 151 um, y 1 to 17 um). The routed 3.0 layout uses there, by signal wire length against the tracks of each window (the M1 and M2 supply rails not counted):

.. list-table::
   :header-rows: 1

   * - window
     - M2
     - M3
     - M4
     - M5
     - M6
   * - east of the bank row, x 118 to 152 um, y 1.1 to 17 um
     - 13%
     - 18%
     - 17%
     - 8%
     - 8%
   * - under the bank row, x 90 to 117 um, y 1.1 to 3.1 um
     - 13%
     - 2%
     - 28%
     - 1%
     - 34%

So M2 to M4 have room for every new net, and the change is routed there: the nets whose pins change lose their wire, global routing lays their guides in M2 to M4, and the detailed router routes them first and keeps to those layers, while every other net is held from rerouting. Only a tapped net whose whole route stays in M1 to M4 is taken, which is why ``error[1]`` and ``error[2]`` are read at their inverters. In the change's run every route stayed below M5: the masks that change are M1, M2, M3 and M4 and the vias V1, V2 and V3 between them, and M5 to M9 and V4 to V8 are unchanged.

44 nets change their pins: 22 new nets, 5 tie nets, and 17 existing nets that gain or lose a pin. The router still moved the access via of one more net (``net1470``, the buffered read accept at pin A1 of the ``s_axi_rdata[1]`` mux) by 0.11 um, to make way for the new net on pins A2 and A3 of that gate. 45 nets differ from 3.0, and sign-off's goal on ``nets_rerouted`` is 60.

Timing
------

Each new path was read in the place-and-route tool on the extracted changed layout, in both modes at both corners (``reports/eco_metal_paths.txt`` of ``make compact-eco-change``). Slack in ps:

.. list-table::
   :header-rows: 1

   * - path
     - setup, func SS
     - hold, func FF
     - hold, shift FF
   * - ``desc_valid`` to ``desc_ready``, through ready next
     - 139.2
     - 47.5
     - 41.2
   * - ``control_halt`` (``axi_clk``) to ``desc_ready`` (``clk``), the new crossing
     - 658.6
     - 49.2
     - 49.2
   * - ``error[3:0]`` to ``desc_ready``
     - 555.9
     - 74.0
     - 74.0
   * - ``write_value[1]`` to ``control_halt``
     - 1,747.0
     - 38.7
     - 38.7
   * - ``s_axi_aresetn`` to ``control_halt``
     - 557.7
     - 50.7
     - 49.1
   * - ``s_axi_awvalid`` to ``control_halt``
     - 417.1
     - 81.5
     - 79.9
   * - ``read_word[3]`` to the scan input of ``control_halt``
     - 1,798.1
     - 29.3
     - 29.3
   * - ``control_halt`` to the scan input of ``read_word[2]``
     - 1,780.9
     - 41.8
     - 41.8
   * - ``control_halt`` to ``s_axi_rdata[1]``
     - 1,599.0
     - 100.1
     - 100.1
   * - ``read_word[5:0]`` to ``s_axi_rdata[1:0]``
     - 1,281.7
     - 88.3
     - 88.3

Paths between ``axi_clk`` registers have the 2 ns of that clock, and the crossing from ``control_halt`` to ``desc_ready`` has one ``clk`` period, as every path from the AXI4-Lite registers into the core has. The worst setup and hold of the whole block do not change in the tool's reading: setup +30.6 ps at SS in func, hold +9.7 ps at FF in func and +4.2 ps in shift, as in 3.0. Sign-off reads hold at FF at +2.8 ps on ``desc_data[4]`` as in 3.0, so no path went below its limit and no group's HB1xp67 is needed.

Scan
----

The new register joins chain 12 after ``u_axi_regs.read_word[3]``, its nearest register on a chain of 772 flops (0.3 um away): its scan input takes that register's QN, the scan input of ``u_axi_regs.read_word[2]`` takes the new register's QN, and its scan enable joins that register's ``scan_en`` leaf. The chains then have 772 or 773 flops. Every flop passes its bit on through QN, so chain 12 gains one inversion: its ``scan_out`` shows the complement of what it showed in 3.0, one shift later, and a test program must take chain lengths and polarities from the 3.1 netlist. The register is clocked from the ``axi_clk`` tree as 3.0 built it, so the clock tree keeps its cells, places and sinks.

Bench
-----

``eco/testbench_3_1.patch`` is written from the interface, not from the RTL patch. It models ``CONTROL.HALT_ON_ERROR`` in the bench's register model, holds ``desc_ready`` low from two edges after the halt condition in every run, and adds the test ``halt``, which runs with ``errors`` in one run (``+test=errors,halt +seed=9``), because sign-off takes at most 12 runs. ``halt`` checks:

- the read-back of ``ID`` (0x52544502) and of both ``CONTROL`` bits, with the byte strobes;
- each of the four error causes with ``HALT_ON_ERROR`` set and clear, with CUs in flight that finish and their beats and cost records checked against the model;
- the last descriptor taken after the bit is set (offered at E and E+1, taken; at E+2 and E+3, held) and the first after the clear (W+3 by a write to ``ERROR``, W+2 by a write to ``CONTROL``), to the edge;
- the writes that meet an error being set: the clear at E-1, E and E+1, ``HALT_ON_ERROR`` set and cleared at E-1, E and E+1, and ``ENABLE`` with ``HALT_ON_ERROR`` in one write (0x0, 0x3, 0x1, 0x2);
- a core reset and an AXI4-Lite reset alone in mid-traffic while halted, with the held descriptor taken at F1+2 and A1+2, and reads and a write offered in the first cycle after each reset.

With the patch the bench's twelve runs pass on the twice-patched RTL, coverage is 100% of lines and 99.8% of branches, and 30 of 30 drawn mutants and 19 of 20 in control logic are caught; the survivor is the inverse lane's scaling load that survives in every release (Bullhead-RTE specification, Mutants). A second draw (seed 2) caught both mutants drawn in the new halt logic.

Sign-off of the change
----------------------

``signoff/bullhead_rte_compact_eco.toml`` (``bullhead_rte_compact-eco``) includes the derivative's limits. Its ``[frozen]`` table compares the result with the routed 3.0 database and keeps ports, pins, pin order, outline, placement, base layers and clock tree, with M5 to M9 and V4 to V8 as unchanged layers, and its goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 60. Equivalence is proved against the synthesis of the twice-patched RTL, by sign-off and by the project's own proof (``make compact-eco-equivalence``). The own checks run on the changed layout, and the floorplan check takes the used spares from the change's list (``reports/used_spares.txt``): it holds the used cells wired and the used flop on a chain, and the rest as for 3.0.
