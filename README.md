# Bullhead-RTE

Bullhead-RTE is the residual tiling and transform engine of a VVC/AVS3 transcoder, one of two engines in each of its eight encoder cores. It takes a CU of up to 32x32 with a 64-bit descriptor, tiles it into transform regions (ISP, SBT or the AVS3 derived tree), runs the forward transform towards the quantizer and the inverse transform on the dequantized result, and returns the reconstructed residual and a rate-distortion cost for every region. Each of its two lanes has 16 MAC columns fed by a broadcast coefficient table that covers DCT-II, DST-VII and DCT-VIII at 4 to 32 points in both standards. The block is hardened flat in ASAP7 at 1.0 GHz, with about 59,000 cells and eight SRAM macros.

![Routed layout](runs/routed.png)

## Targets

Figures are from `make signoff` on a clean build of commit `3462181` (the landed flow and the RTL frozen at `0bfc62c`), which gave SIGNOFF PASS with 29 checks passed; the project's own checks ran on the same layout and passed. The run is recorded in [runs/08_clean_signoff.rst](runs/08_clean_signoff.rst).

| target | limit | measured | measured by |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +63.6 ps worst slack | sign-off `slack` |
| hold at FF (and SS, TT), 10 ps uncertainty | no negative slack | +10.5 ps worst slack | sign-off `slack` |
| `shift` mode at 100 MHz | no negative slack | +5.5 ns setup, +10.5 ps hold | sign-off `slack` |
| port budgets (400, 450, 500 ps; AXI4-Lite 1.1 ns) | from the mean clock arrival | met, port skew 22 ps | sign-off `sdc`, `clocks` |
| core clock insertion delay | at most 350 ps | 310.1 ps mean, 329.5 ps worst at flops; 332.8 ps worst at macro pins | own check `insertion-delay` |
| SLVT share | at most 28% of cells | 0% | own check `slvt-share` |
| standard-cell idle power | at most 15% of full load | 4.2% (1.36 of 32.33 mW) | own check `idle-power` |
| static IR drop | at most 3% per rail | 2.0% | sign-off `ir` |
| 8x8 throughput, scaled to 16 columns | at most 64 cycles | 64 | goal `lane_cycles_8x8_scaled` |
| 4x4 inverse latency | at most 20 cycles | 20 | goal `bench_inverse_4x4_latency` |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | sign-off `drc`, `lvs` |
| outline | 1.6:1 at 54% starting utilization | 197.4 x 124.2 um die (1.59:1), 53.9% at the floorplan | sign-off `placement`, flow report |
| size | about 50,000 cells planned | 58,621 synthesized, 70,683 placed with buffers and the clock tree | sign-off `size`, `placement` |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | sign-off `mutants` |
| scan | 16 chains, lengths within one | 16 chains of 772 flops, shifted end to end | own check `scan-shift` |


## Status

The table above is from the clean sign-off build of commit `3462181`, which passed every check that the limits then held. The locked limits have since gained two goals: the die area of the outline fixed at RTL freeze (`die_area_um2`, at most 24,521 um2, which that outline meets at 24,520 um2) and the 4x4 inverse latency measured on the sustained workload (`bench_workload_4x4_latency`, at most 20 cycles). The workload now contains 4x4 regions and ISP chains behind its 8x8 stream, and its function checks in CI give 20 cycles over the 30 regions that meet no contention. No full sign-off run has been made against the present limits yet, so the block is not signed off against them.

RTL freeze is declared at commit `0bfc62c`: from then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Closed:

- the specification, interface, transform matrices, integration notes and design review;
- the reference model and its check against figures from the standards;
- the full RTL (16 MAC columns per lane) and its testbench of twelve runs, with coverage and mutants; a gate bench that watches the unit clock gates, and a proof that the one remaining surviving mutant changes no port;
- constraints for both modes, and the flow from synthesis through placement, clock tree, routing, ECO, fill and GDS;
- the outline as fixed figures in the flow, held by the floorplan check;
- an equivalence proof in which every value of the RTL must match;
- the hand-off views, with the abstract and the three timing models committed in `views/`, the models checked against the routed block (`make check-views`) and the abstract against the pin map (`make check-lef`);
- the project's own checks in the place-and-route tool where it serves, each planted again as a fault under sign-off.

Open:

- hold repair by class: about 6,300 hold buffers in the clean build, mostly on input ports and scan shift paths;
- a full sign-off run against the present limits, and the release.

## Reference model

The reference model is `model/rte_model_pkg.sv`, a SystemVerilog package. `tile` splits a descriptor into its regions, `forward` and `inverse` transform a region bit-exactly as the lanes do, and `squared_error` and `cost` give the cost record. The testbench compares every output beat against it. `make test-model` runs its check, which compares matrix rows and stage shifts of both standards with figures typed from the standards, and prints the count of cases passed.

## Building and testing

The test command is `make ci`. It runs the reference model's check and the unit tests in the simulator, sign-off's function checks (lock, design, bench, coverage, mutants), and the flow from synthesis through placement with scan stitched, placed timing, the floorplan check, the equivalence proof of the placed netlist and sign-off's early checks on the placed DEF. `make signoff` rebuilds every stage to GDS and runs the whole sign-off; `make own-checks` runs the project's own checks on the final layout, and `make handoff` writes the hand-off views.

Needed on the machine:

- `signoff`, the sign-off command, which judges every check except those listed under the project's own checks;
- the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Verilator and KLayout;
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

Stage outputs go to `build/`, which is never committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification (the plan), the interface, the transform matrices, the integration notes and the design review |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the behavioural models of the two SRAM macros |
| `model/` | the reference model, a SystemVerilog package |
| `tb/` | the top-level testbench |
| `tests/` | the model check, unit tests, planted faults and test inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, and the settings |
| `scripts/`, `checks/` | the floorplan check, the layout helpers and the project's own sign-off checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, the run records and the layout pictures |
| `tools/` | everything that names a tool: make include, synthesis script, hooks, versions |
