Bullhead-RTE release 1.1 engineering change
===========================================

Release 1.1 is release 1.0 (commit ``59d9105``) with a functional change made on its routed database. The frozen RTL and the flow scripts stay as they are, so that ``make`` still builds the 1.0 database. The RTL and testbench changes are patches in ``eco/``, which ``make`` applies to a copy, and the netlist change is a scripted stage on the 1.0 routed database.

Faults corrected
----------------

.. list-table::
   :header-rows: 1

   * - fault in 1.0
     - case
     - change
   * - A beat is taken at the first edge of a core reset and lost
     - ``res_ready`` is high, a beat is offered and ``rst_n`` is sampled low at edge R1. The beat is handshaken at R1 while the intake FIFO is reset at R1, so the push is dropped. ``desc_ready`` and ``dq_ready`` behave the same.
     - The core logic is reset from ``reset_active``, the registered copy of ``!rst_n``, and the six handshake outputs of the streaming ports are gated with it.
   * - The tag is judged when the descriptor is processed, not when it is taken
     - A descriptor with busy tag 0 is taken at X while two residual beats wait for their bank, slot 0's last cost record is taken at X+1, and the descriptor is processed at X+3. It is allocated as a new CU and ``ERROR.TAG`` stays clear. A ``STATUS`` read taken at ``axi_clk`` edge X+2 for a descriptor with free tag 2 taken at X returns ``SLOT_BUSY[2]`` = 0.
     - The cost side of the tag is sampled when the descriptor is taken, and ``SLOT_BUSY`` includes the tag of a descriptor that is held.
   * - The interface and the specification disagree on when a tag is freed
     - The interface frees a tag when both the last cost record and the ``res_last`` beat are taken. The RTL closes the residual at ``res_last`` or at its last beat by count, whichever comes first, when the beat leaves the intake.
     - The interface states what the RTL does.
   * - The IR analysis carries 3.58 mW for each residual bank, not 4 mW
     - The added power of 1.18 mW a bank was set against the bank's Liberty power at full activity (2.82 mW), while the analysis runs at the workload's activity, where a bank draws 2.40 mW.
     - The added power is 1.60 mW a bank, so that each bank carries 4.00 mW at the workload's activity.

Core reset
----------

Two ways keep a streaming port from taking a beat while the logic behind it is in reset.

A gate from ``rst_n`` to each ready would make the ready low at the first edge that samples ``rst_n`` low. That is a path from an input to an output within one cycle. For ``res_ready`` it leaves 1,000 ps less the 500 ps input delay of ``rst_n``, the 500 ps output delay of the prediction port and 30 ps of setup uncertainty, which is -30 ps before any cell or wire. The path from the ``rst_n`` pin (south edge, x = 119 um) to the ``res_ready`` and ``desc_ready`` pins (west edge) runs about 145 um, about 120 ps at the slow corner with the 5% derate, so ``rst_n`` would have to arrive no later than about 350 ps after the clock at the registers. The port limits of the Bullhead-RTE block implementation specification give every input outside the four named groups 500 ps, so this gate does not meet them.

The chosen design resets the core from ``reset_active``. That register already samples ``!rst_n`` on the free-running clock and already opens every unit clock gate, so no register is added. Its inverted output becomes the reset of every unit, and the six handshake outputs of the streaming ports are ANDed with it. ``rst_n`` keeps its 500 ps input delay, its only load is the ``reset_active`` register, and the path from ``reset_active`` to the reset of each register has a full cycle.

With R1 the first edge that samples ``rst_n`` low and F1 the first edge that samples it high again:

.. list-table::
   :header-rows: 1

   * - edge
     - core logic
     - ``desc_ready``, ``res_ready``, ``dq_ready``, ``coef_valid``, ``rec_valid``, ``cost_valid``
   * - R1
     - runs, and a beat handshaken at R1 enters it
     - as in normal operation
   * - R2 to F1
     - in reset
     - low
   * - F1+1
     - runs
     - low (the registers behind them hold their reset value)
   * - F1+2 on
     - runs
     - as in normal operation

A beat taken at R1 enters logic that is not in reset, and it is lost at R2 with the other beats in flight. A source that keeps a beat offered through the reset and has not had it taken at R1 gets it taken at F1+2 or later. ``STATUS.CORE_RESET`` is ``reset_active``, so it reads 1 for reads accepted from R1+1 to F1.

The ready at R1 cannot be made low by a register: a register that reacts to ``rst_n`` is first updated at R1 itself.

AXI4-Lite reset
---------------

The AXI4 rules ask the master to drive ``ARVALID``, ``AWVALID`` and ``WVALID`` low while ``ARESETn`` is low, and to raise them no earlier than at a rising edge after ``ARESETn`` is high. The slave must drive ``RVALID`` and ``BVALID`` low during the reset. The slave is reset synchronously: at the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, its registers take their reset values, so ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the next edge. A gate from ``s_axi_aresetn`` to the readies would have 2 ns less twice 1.1 ns, which is negative, so the slave is unchanged. With a master that follows the rules no request meets the first edge, since every valid is low by then. A master that holds a valid high at that edge breaks the rules, and its request is lost.

Descriptor tag
--------------

The tag of a descriptor is judged when it is processed, which is the cycle after it is taken, or later while residual beats taken before it are still waiting for their bank. A waiting residual write loses to every forward and distortion read of its bank, so the delay depends on the read traffic and has no small bound. A tested bound is therefore not given, and the fault is corrected instead.

When a descriptor is taken, the block samples whether its tag still waits for its last cost record (slot busy and cost not closed) into ``held_cost_open``. From the edge that takes a descriptor with that sample set, and while it is held, the scoreboard keeps its slot busy even if the last cost record arrives, so the descriptor is processed against a busy tag, dropped and counted in ``ERROR.TAG``, and the slot is released at the edge after. The residual side needs no sample, because every beat taken before the descriptor has left the intake by the time it is processed, and beats taken after it wait. ``STATUS.SLOT_BUSY`` also shows the tag of a held descriptor as busy, from the edge after it is taken, so a read shows the tag busy from the acceptance.

Netlist change
--------------

The change is made on the 1.0 routed database (``final/bullhead_rte.odb``) by ``flow/eco_functional.tcl``, which finds every object by its register or port name:

- ``rst_n`` drives only the D input of ``reset_active``, through a new inverter ahead of that register's hold buffer, in place of the tail of its old tree.
- A new buffer drives the root of the old ``rst_n`` tree from the QN output of ``reset_active``, which is the core reset, low while the core is in reset.
- Six AND gates sit between the handshake registers' inverters and the output buffers of ``desc_ready``, ``res_ready``, ``dq_ready``, ``coef_valid``, ``rec_valid`` and ``cost_valid``, fed by a second buffer of the same output.
- ``u_desc_in.held_cost_open`` is a scan flop that stores the sample itself, as synthesis stores every register, with its multiplexer on the offered tag. It follows ``u_desc_in.held_valid`` on that register's scan chain.
- An OR gate ahead of the D input of each ``slot_busy`` register keeps it set from the edge that takes a descriptor of its tag with the sample set, and while that descriptor is held. An OR gate ahead of each ``STATUS.SLOT_BUSY`` input of the read multiplexer adds the held tag.

That is 57 cells. Every cell of 1.0 is locked while they are placed, the fill is taken out and placed again in the same rows, and the nets whose pins changed are routed again. Setup and hold are then taken from an extraction of the changed layout, and a repair round runs only where the new paths miss. This change needed none: the routed layout met setup by 71.0 ps and hold by 8.8 ps in the flow's own timing. The sign-off goals bound the change at the plan's figures: 57 added cells, and at most 100 nets routed again (86 whose pins change, and a few that the router moves beside them). Pins, outline, macros, power grid and clock tree are kept, except that ``u_desc_in.held_cost_open`` is a new sink of the tree.

Sign-off of the change
----------------------

``signoff/bullhead_rte_eco.toml`` includes the same limits, compares the result with the 1.0 routed database under ``[frozen]``, and bounds ``cells_added`` and ``nets_rerouted`` by goals. Equivalence is proved against the synthesis of the patched RTL. The testbench patch checks the readies and valids from R2, keeps a beat offered through each reset, and has a directed case for each fault above.
