Bring-up on the port-list RTL
-----------------------------

The flow was first run on the top with its final port list, the eight macros
and a register stage on each stream. Every stage ran, but the floorplan check
failed, as it must:

::

    FAIL  floorplan utilization within 50% to 58% 19.9%
    check_floorplan: 97 passed, 1 failed

The netlist held 211 um2 of standard cells, so the outline was set by the least
size that holds the macro plan (182.4 x 113.9 um), not by 54% utilization. The
check was left as it is, and the outline is taken from the netlist's area as
soon as the full RTL fills it.

The early sign-off run failed on the derates:

::

    fail derate/func: fakeram_256x64 -early -cell_check, fakeregfile_128x64 -early -cell_check: the derate helps, by 10%

An early derate of 0.9 on the macros' timing checks shortens their hold
requirement. The early derate on the macros was cut back to cell delays, and
the late one keeps ``-cell_check``. The next early run passed lock, placement,
exceptions, constrained and sdc.

Two faults of the scan steps were mended in the same run. After stitching, the
synthesis buffers that had driven ``scan_out`` from a tie cell were left without
a load, and the netlist writer renamed their nets. Cells whose outputs drive
nothing are now removed after the swap and after the stitch. The generated
clock first named a pin behind a kept module, which synthesis could not find
(``u_axi_clock_gate/u_cell/GCLK``). Modules under twenty gates are now
flattened, so the clock gate has the same flat name in synthesis, layout and
sign-off.

Not checked in this run: routing, the power grid beyond connectivity, and hold
at the fast corner.
