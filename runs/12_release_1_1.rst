Release 1.1
-----------

Release 1.1 is a functional change made on the routed database of release
1.0 (Bullhead-RTE release 1.1 engineering change). The core is reset from
``reset_active`` one edge after ``rst_n`` is sampled low, the six stream
handshakes are gated with it, and the tag of a descriptor is judged as it
stood when the descriptor was taken. ``flow/eco_functional.tcl`` makes the
change on a copy of ``final/bullhead_rte.odb`` of the 1.0 build, and
``signoff/bullhead_rte_eco.toml`` signs it off against the 1.0 layout.

Change
~~~~~~

The stage adds 57 cells and removes, moves and resizes none. Fill is taken
out and placed again, and comes back in the same places under the same
names. The new cells are placed with every 1.0 cell locked, and the router
takes the 86 nets whose pins changed; sign-off counts 93 nets routed anew,
so the router moved 7 beside them. The routed layout met setup by 71.0 ps and
hold by 8.8 ps in the flow's own timing, so no repair round ran.

::

    eco_functional: 57 cells added
    eco_functional: 0 placed cells changed or moved, 86 nets to route again
    eco_functional: routed, setup 71.0 ps, hold 8.8 ps
    figures: cells_added=57 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=93

Sign-off's ``frozen`` check held ports, pins, pin order, outline, clock tree
and placement to the 1.0 layout, with the one new sink of the tree
(``u_desc_in.held_cost_open``) listed. Its goals bound the change at the
planned 57 cells and 100 nets.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps from sign-off, 1.0 and 1.1 each from its release run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, SS
     - 88.1
     - 88.1
     - 29.0
     - 29.0
   * - func, TT
     - 205.1
     - 217.6
     - 16.8
     - 16.8
   * - func, FF
     - 267.4
     - 284.7
     - 8.6
     - 8.6
   * - shift, SS
     - 5494.4
     - 5494.8
     - 29.0
     - 29.0
   * - shift, TT
     - 5646.5
     - 5647.7
     - 16.8
     - 16.8
   * - shift, FF
     - 5730.9
     - 5731.0
     - 8.6
     - 8.6

The worst paths of 1.0 are untouched. Through the new cells, the flow's
timing of the changed layout reads these worst endpoints:

::

    func_slow max (setup)
    desc_ready (output)                                   741.8  670.8   71.0 (MET)
    rec_valid (output)                                    791.8  716.8   75.0 (MET)
    res_ready (output)                                    741.8  665.3   76.5 (MET)
    u_scoreboard.slot_busy[1]$_SDFFE_PP0P_/D             1215.5 1133.1   82.4 (MET)
    func_fast min (hold)
    reset_active$_DFF_P_/D                                202.4  219.5   17.1 (MET)
    u_scoreboard.slot_busy[3]$_SDFFE_PP0P_/D              204.0  222.2   18.2 (MET)
    u_desc_in.held_cost_open$_DFFE_PP_/D                  194.4  236.0   41.6 (MET)

The gated handshakes start at ``reset_active`` in the middle of the core, so
they have the longest wires of the change: ``desc_ready`` has 71.0 ps left of
its 500 ps budget. A first placement that also hung the two reset inputs of
the tag gates on ``reset_active`` gave that register 18 fF and 161 ps of slew,
and left ``desc_ready`` 31.5 ps short before repair; taking them from the root
of the reset tree instead gave the 71.0 ps above with no repair.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
``301e88a`` with 4 threads and 4 jobs for each configuration, both sign-off
runs side by side. It rebuilt the 1.0 flow, the change and the views of both
releases, and took 52 minutes:

::

    SIGNOFF PASS bullhead_rte-eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bullhead_rte: 31 passed; not applicable: frozen, antenna, levels

The configuration of 1.1 passed its four planted faults, the record of 23
figures, the four rebuilt views and its goals (57 cells added against 57,
93 nets rerouted against 100). The floorplan check (101 checks, chains of
772 and 773 flops), every own check, the checks of the views (models within
0.6 ps of the flat block, the abstract equal to 1.0's below its first line)
and both steps of the equivalence proof passed on the changed layout, and the
same checks of 1.0 on its own. The figures equal those of the ``--record``
run of the configuration that wrote ``runs/signoff.csv``.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

Sign-off's ``rtl`` proved every register and output of the changed netlist
equal to the patched RTL, and ``equiv`` proved them equal to the patched
synthesis. The project's own equivalence job runs in two steps: the patched
synthesis against the patched RTL with that synthesis's hints, then the
changed netlist against the patched synthesis, netlist to netlist. A single
job from the patched RTL to the changed netlist, with the hints of either
synthesis or none, found no pairing of registers within its 15 minutes: the
patched RTL resets the core from a register, so synthesis no longer sees a
reset input and names and builds its registers differently from the 1.0
synthesis, whose structure the changed netlist keeps.

Four faults were found on the way, each by a check:

- A first sign-off of the change (``--only`` the logic, timing, layout and
  deck groups) failed ``rtl`` on ``u_desc_in.held_cost_open`` and the four
  ``slot_busy`` registers, and ``equiv`` on 11,138 registers that followed
  from them: the new register stored the complement of its value, while
  synthesis stores every register as written. It now stores the value.
- The exact register model of the patched testbench found a descriptor
  taken at the edge after its tag's last cost record allocated instead of
  dropped: the slot was kept busy only while the descriptor was held, not at
  the edge that took it. The keep term now covers that edge too (57 cells
  in place of 52).
- The same model found that a read shows the core as it stood after the
  ``clk`` edge before it, not two edges before, and that a tag is released at
  the edge after its last cost record. Both were so in 1.0 as well, and the
  interface and the specification now say so.
- The ``--record`` run of the whole configuration failed ``gatesim`` on the
  changed netlist from one random power-up, at the first AXI4-Lite reset:

  ::

      FAIL  gatesim      12 of 24 items passed, 2170 s
              fail final/test=workload: fails from seed1: BENCH FAIL an AXI4-Lite ready is not low 2 axi_clk edges into s_axi_aresetn (edge 4, 3.5 ns)

  The phase register and the clock gate's latch powered up at 0, so the
  first ``axi_clk`` edge came at ``clk`` edge 4, while the testbench counted
  one at edge 2 that the phase register cannot give before it has sampled
  ``axi_phase`` high. The testbench's clock now follows ``axi_phase`` as
  ``axi_clk`` does, and the interface says from which edge ``axi_clk`` is
  defined after power-up. The design is unchanged.

Unchecked
~~~~~~~~~

The timing models are checked against the flat block in ``func`` only, as for
1.0. The beat that a stream port can still take at R1, and the AXI4-Lite
request that a master breaking the AXI4 reset rule hands over at the first
edge of its reset, stand in the pending list.
