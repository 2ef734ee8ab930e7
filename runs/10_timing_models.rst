Timing models against the routed block
--------------------------------------

``make handoff`` rebuilt the clean sign-off layout in an empty build folder on 4
threads (5 min 22 s to GDS and 28 s for the views) and reached the same figures:
58.1 ps of setup slack at the slow corner, 10.7 ps of hold at the fast one and
332.7 ps of insertion. A second build in another folder wrote every view byte
for byte the same, the GDS and the parasitics included. The abstract and the
three models were then committed, and sign-off's ``rebuilt`` check passed on
them (4 of 4 items). The same check failed on a build folder whose fast model
was the slow one renamed.

Each model was timed in a wrapper (``tests/cases/model_wrapper.v``) with the
port budgets, drivers and loads of the ``func`` constraints, and each port
group was compared with the flat routed block, one corner a session. The first
wrapper had no OCV derates, on the view that the model already held the
block's. Inputs then agreed within 2 ps, but the core's outputs came out 7 to
18 ps better than flat timing and the AXI4-Lite outputs 15 to 20 ps worse. The model's arc from ``clk`` to ``coef_data[250]`` was
484.40 ps, where the flat path from the ``clk`` pin was 508.58 ps, exactly 5%
more:

::

    flat     2.61   25.02    9.90    9.90 ^ clk (in)
             5.14   44.74   61.84  517.85 ^ output3643/Y (BUFx2_ASAP7_75t_R)
                    44.76    0.63  518.48 ^ coef_data[250] (out)
    model           24.65    0.00    9.55 ^ u_block/clk (bullhead_rte)
             5.14   44.57  484.40  493.96 ^ u_block/coef_data[250] (bullhead_rte)

The models' delay arcs carry no OCV, while their setup and hold arcs carry the
block's. The wrapper now applies the block's 5% derates, as the chip level
must. Outputs were then 13 ps worse than flat at the slow corner, and the
AXI4-Lite outputs 40 ps worse. Flat timing credits the clock path that a
launching register shares with the register whose arrival the output budgets
count from:

::

    12.88 1241.54   clock reconvergence pessimism      (coef_data[250], setup)
   -40.12  268.26   clock reconvergence pessimism      (s_axi_rdata[31], hold)

No chip-level path through a model shares a clock path with the block, so that
credit is not the model's to give. The flat run is therefore read twice, as
sign-off reads it and without the shared-path credit, and the model is held to
the second within 2 ps. At every corner it stayed within 0.6 ps.

.. list-table:: quantizer and AXI4-Lite outputs at the slow corner (ps)
   :header-rows: 1

   * - figure
     - flat
     - model, no derate
     - model, derated
     - flat without shared-path credit
   * - ``coef_`` out, setup
     - 294.8
     - 307.8
     - 281.7
     - 281.9
   * - ``coef_`` out, hold
     - 77.1
     - 84.5
     - 64.3
     - 64.2
   * - ``s_axi_`` out, setup
     - 637.2
     - 621.9
     - 596.9
     - 597.1
   * - ``s_axi_`` out, hold
     - 116.6
     - 96.8
     - 76.6
     - 76.5

The worst slack of each port group, flat as sign-off reads it and then from the
model, is below. The typical corner was compared as well and also agreed within
0.6 ps.

.. list-table:: worst slack by port group, flat / model (ps)
   :header-rows: 1

   * - ports
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``coef_`` in
     - 97.5 / 97.5
     - 112.4 / 112.4
     - 332.5 / 332.5
     - 37.3 / 37.2
   * - ``coef_`` out
     - 294.8 / 281.7
     - 77.1 / 64.3
     - 446.0 / 430.8
     - 36.6 / 21.6
   * - ``dq_`` in
     - 143.4 / 143.3
     - 57.0 / 57.0
     - 366.5 / 366.5
     - 18.9 / 18.8
   * - ``dq_`` out
     - 348.0 / 335.0
     - 106.7 / 93.9
     - 458.9 / 451.5
     - 48.3 / 40.9
   * - ``res_`` in
     - 75.6 / 75.5
     - 51.9 / 51.9
     - 274.5 / 274.5
     - 22.3 / 22.2
   * - ``res_`` out
     - 232.5 / 219.1
     - 120.9 / 108.1
     - 362.0 / 354.4
     - 47.9 / 40.7
   * - ``desc_`` in
     - 138.1 / 138.1
     - 54.8 / 54.8
     - 307.7 / 307.8
     - 19.9 / 19.8
   * - ``desc_`` out
     - 225.0 / 212.0
     - 123.4 / 110.6
     - 359.7 / 352.3
     - 50.0 / 42.8
   * - ``rec_`` in
     - 126.0 / 126.0
     - 100.2 / 100.3
     - 320.6 / 320.5
     - 31.4 / 31.5
   * - ``rec_`` out
     - 223.8 / 210.8
     - 105.0 / 92.2
     - 384.5 / 377.1
     - 40.9 / 33.7
   * - ``cost_`` in
     - 183.7 / 183.7
     - 78.2 / 78.2
     - 355.0 / 355.0
     - 26.1 / 26.0
   * - ``cost_`` out
     - 253.9 / 240.9
     - 109.0 / 96.2
     - 396.4 / 388.9
     - 45.5 / 38.2
   * - ``s_axi_`` in
     - 498.6 / 498.5
     - 46.1 / 46.2
     - 681.6 / 681.6
     - 13.3 / 13.3
   * - ``s_axi_`` out
     - 637.2 / 596.9
     - 116.6 / 76.6
     - 760.3 / 737.3
     - 51.4 / 28.6
   * - ``rst_n``, ``axi_phase`` in
     - 64.5 / 64.4
     - 66.8 / 66.8
     - 259.2 / 259.2
     - 25.6 / 25.5
   * - scan in
     - 202.3 / 202.2
     - 51.7 / 52.2
     - 338.6 / 338.6
     - 12.2 / 12.6
   * - scan out
     - 91.6 / 78.4
     - 66.6 / 53.5
     - 291.2 / 283.7
     - 25.4 / 18.2

The AXI4-Lite ports are timed against ``clk`` in the models, so the wrapper
gives them two ``clk`` cycles from the chip's AXI4-Lite clock, as the
integration notes ask of the chip. Their inputs then agreed with flat timing
within 0.1 ps, which shows that the model holds the latency through the
``axi_clk`` gate in each arc. The same 68 ports have no path in either view:
the ignored inputs, the ten constant ``cost_data`` bits and ``scan_en``.

``make check-views`` failed as planted on a slow model written under the fast
name, with 34 of 105 items over the bound:

::

    FAIL  fast coef_ out setup: model 189.0 ps against flat 431.0 ps, gap -242.0 ps, bound 2 ps
    check_views: 71 passed, 34 failed

``make check-lef`` first failed on the abstract as the router wrote it, which
obstructed M8 and M9 over the whole outline, the supply straps included:

::

    FAIL  no obstruction over the VDD straps, covered: {M9 188.280 1.071} {M9 176.280 1.071} {M9 164.280 1.071}
    check_lef: 25 passed, 2 failed

The abstract now obstructs M1 to M7 only, and all 27 items pass: 951 pins
against the netlist, the sides and layers of the pin map, the quantizer's order
on the north edge, the obstructions, and the 165 IR feed points on the M9
straps. Two north pins swapped in a planted fault failed the order check.

Not run here: a full sign-off on this build (the layout is the one of the clean
sign-off build, whose IR drop of 2.0% the integration notes quote), the models
in ``shift`` mode, the models against a chip-level clock tree, and the abstract
in a chip-level router. Timing through the SRAM macros rests on their typical
views, so the models' internal arcs and minimum period are estimates.
