# Bullhead-RTE

Bullhead-RTE is the residual tiling and transform engine of a VVC/AVS3 transcoder, one of two engines in each of its eight encoder cores. It takes a CU of up to 32x32 with a 64-bit descriptor, tiles it into transform regions (ISP, SBT or the AVS3 derived tree), runs the forward transform towards the quantizer and the inverse transform on the dequantized result, and returns the reconstructed residual and a rate-distortion cost for every region. Each of its two lanes has 16 MAC columns fed by a broadcast coefficient table that covers DCT-II, DST-VII and DCT-VIII at 4 to 32 points in both standards. The block is hardened flat in ASAP7 at 1.0 GHz, with 58,621 synthesized cells (66,871 placed) and eight SRAM macros. Release 1.1 is a functional change made on the routed database of release 1.0, release 2.0 is a 1.2 GHz grade of release 1.1's function, laid out anew in the same outline and pins, release 3.0 is release 1.1's function at 1.0 GHz in a compact 1.25:1 outline 12% smaller, the first layout with spare cells for metal-only changes, release 3.1 is a metal-only change of 3.0 that adds `CONTROL.HALT_ON_ERROR` and register map version 2 with 22 of those spare cells, release 4.0 is 3.1's function laid out anew in 3.0's outline and pins with 11% less standard-cell power and 77% less macro power on the sustained workload, and release 4.1 is 4.0 with every `ERROR` bit and count set within 64 cycles of its event at a port and `scan_en` timed in shift mode, laid out anew by 4.0's flow.

![Routed layout](runs/routed.png)

The picture is of the 1.0 layout; release 1.1 adds 57 cells to it and moves none.

## Targets

This table gives releases 1.0 and 1.1 at 1.0 GHz, and releases 2.0, 3.0, 3.1, 4.0 and 4.1 have tables of their own below. Release 1.0 is the release run of commit `59d9105` ([runs/11_release.rst](runs/11_release.rst)). Release 1.1 is the release run of commit `301e88a`, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, which rebuilt and signed off both releases and gave SIGNOFF PASS for each under the release bars ([runs/12_release_1_1.rst](runs/12_release_1_1.rst)); where its figure equals 1.0's, one figure is given. The project's own checks, the floorplan check and the checks of the hand-off views ran on both layouts and passed. The release runs of 2.0, 3.0 and 3.1 signed both off again, with the same verdicts.

| target | limit | measured | measured by |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +88.1 ps worst slack (1.0 and 1.1) | sign-off `slack` |
| hold at FF (and SS, TT), 10 ps uncertainty | no negative slack | +8.6 ps at FF, +16.8 ps at TT, +29.0 ps at SS (1.0 and 1.1) | sign-off `slack` |
| `shift` mode at 100 MHz | no negative slack | +5.49 ns setup, +8.6 ps hold | sign-off `slack` |
| port budgets (400, 450, 500 ps; AXI4-Lite 1.1 ns) | from the mean clock arrival | met, port skew 22 ps | sign-off `sdc`, `clocks` |
| core clock insertion delay | at most 350 ps | 310.8 ps mean, 331.4 ps worst at flops; 249.2 to 293.1 ps at the macros, which are clocked 40 ps early on purpose | own check `insertion-delay` |
| SLVT share | at most 28% of cells | 0% | own check `slvt-share` |
| standard-cell idle power | at most 15% of full load | 4.2% (1.359 of 32.311 mW; 1.1: 1.361 of 32.314 mW) | own check `idle-power` |
| static IR drop, residual banks at 4 mW each | at most 3% per rail | 2.0% (1.0 and 1.1) | sign-off `ir` |
| 8x8 throughput, scaled to 16 columns | at most 64 cycles | 64 | goal `lane_cycles_8x8_scaled` |
| 4x4 inverse latency, isolated CUs | at most 20 cycles | 20 | goal `bench_inverse_4x4_latency` |
| 4x4 inverse latency, sustained workload without contention | at most 20 cycles | 20, over 30 uncontended regions | goal `bench_workload_4x4_latency` |
| outline fixed at RTL freeze | 197.424 x 124.2 um, at most 24,521 um2 | 24,520 um2 (1.59:1), 53.6% utilization at the floorplan | goal `die_area_um2`, floorplan check |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | sign-off `drc`, `lvs` |
| size | about 50,000 placed cells (estimate) | 58,621 synthesized, 66,871 placed with 2,375 hold buffers and the clock tree; 1.1 adds 57 | sign-off `size`, `placement` |
| coverage | 90% of lines and branches | 1.0: 100% lines, 99.8% branches; 1.1: the same | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 1.0: 29 of 30 and 19 of 20 by the top-level bench, 30 of 30 with the gate bench; 1.1: 29 of 30 and 19 of 20, the same survivor (the patch does not touch the lanes) | sign-off `mutants` |
| scan | 16 chains, lengths within one | 16 chains of 772 flops (1.1: one chain of 773), shifted end to end | own check `scan-shift` |
| hand-off views | equal to the views just built | LEF and three Liberty models equal; models within 0.6 ps of the flat block at every port group, for each release | sign-off `rebuilt`, `make check-views`, `make check-lef` (1.1: `make eco-check-views`, `make eco-check-lef`) |

## Release 4.1, error timing and scan enable

Release 4.1 is release 4.0 with every `ERROR` bit and count set within 64 cycles of its event at a port and `scan_en` timed in shift mode. Each dequantized beat is judged at the port in the cycle after it is taken, so `ERROR.DQ` is set at X+1 for a beat taken at edge X, whether `rec_ready` is high or low; a residual write that has waited 16 cycles goes ahead of the reads of its bank, so `ERROR.RESIDUAL`, `ERROR.UNSUPPORTED`, `ERROR.TAG` and `REJECTED` change within 36 edges of their event; and the `shift` constraints of 4.1 (`constraints/4.1`) hold no case on `scan_en`, so its paths are timed with its 4 ns budget. It is a drop-in for 4.0: the same pins, pin order and register map (`ID` 0x52544502), and under the locked bench the same value at every output in every cycle, which the lockstep check against 4.0 shows. The plan and its review are in `doc/release_4_1.rst` and `doc/design_review.rst`, and the run is [runs/18_release_4_1.rst](runs/18_release_4_1.rst). The RTL change is `eco/rtl_4_1.patch`, applied after 4.0's patch, and the layout is built by `make lp41-TARGET` into `build/compact_lp41` by 4.0's flow, scripts and settings unchanged. The 4.1 layout needs no ECO or metal-only script: `flow/eco_functional.tcl` (release 1.1, commit `301e88a`) and `flow/eco_metal.tcl` (release 3.1, commit `d85f29b`) stay in the tree for the rebuilds of those releases in `make signoff`, and CI runs neither.

![Routed layout of release 4.1](runs/routed_lp41.png)

The picture is of the 4.1 layout as cell density in 2 um bins, in 3.0's floorplan.

Release 4.1 is commit `08d5ed8`. Its figures are from the release run of that commit, `make signoff-4.1 SIGNOFF_FLAGS=--release` on a clean checkout beside the lock, which compared the rebuilt DEF, netlist and GDS of 1.0 to 4.0 with their recorded digests (18 of 18 equal), gave SIGNOFF PASS for `bullhead_rte_compact-lp41` under the release bars (31 passed, 8 of 8 planted faults caught, 25 of 25 recorded figures matched, the same figures as the first sign-off run of the same layout), passed sign-off's structure check on the six other configurations with their waivers naming each bit, and then ran 4.1's floorplan check, own checks, view checks, power tables, equivalence proofs, lockstep and gate activity checks and the error-timing bench with its fault, all of which passed. The flows were built in that checkout from its parent commit `5497ba5`, which differs only in the run record and the integration notes, and no stage was redone after the checkout moved to `08d5ed8`. The flows took 33 minutes beside other work, and the rest 83 minutes (the sign-off run about 70 of them, at most 19.3 GB in use, its own peak 15.8 GB). The 4.1 digests joined `runs/release_hashes.txt` from this run. The whole `make signoff` with all seven configurations was not run for 4.1; the other six configurations' sign-off stands from the release run of 4.0 on layouts that are byte-equal to it.

| target | limit | 4.1 | 4.0 | measured by |
|---|---|---|---|---|
| `ERROR.DQ` after a faulty dequantized beat at edge X | within 64 cycles | X+1, with `rec_ready` high or low | X+279; X+1,207 with `rec_ready` low | `make error-timing` (21 of 21 pass on 4.1; on 4.0 the dequantized cases fail, `make error-timing-faults`) |
| `ERROR.RESIDUAL`, `UNSUPPORTED`, `TAG` and `REJECTED` under bank contention | within 64 cycles (4.1: 36 edges) | +24 at worst, `res_ready` low at most 17 cycles | `ERROR` bits +35 and `REJECTED` +38 at worst, `res_ready` low 32 cycles | `make error-timing` |
| halt on error: last descriptor after a faulty beat at X | by X+65 | X+2 | X+66 and later | `make error-timing` |
| `scan_en` paths in shift | timed, no negative slack | +5.25 ns at SS, worst at a unit gate's test enable; timed at the slow, typical and fast corners | not timed | sign-off `slack` |
| core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | +40.0 ps | +43.4 ps | sign-off `slack` |
| hold at FF (and SS, TT) | no negative slack | +4.9 ps at FF, +14.6 ps at TT, +27.7 ps at SS, the worse of the two modes (`func` alone: +9.5 ps at FF) | +8.7 ps at FF, +16.8 ps at TT, +26.3 ps at SS | sign-off `slack` |
| `shift` mode at 100 MHz | no negative slack | +5.25 ns setup, +4.9 ps hold (`s_axi_araddr[2]` at FF) | +5.46 ns setup, +8.7 ps hold | sign-off `slack` |
| standard cells, busy window of the workload, typical corner | at most 28.52 mW (90% of 3.1) | 28.101 mW | 28.053 mW | own check `idle-power` |
| macros' Liberty power, same window | at most 31.471 mW | 7.105 mW | 7.105 mW | own check `idle-power` |
| sign-off power less the macros' add-ons; standard cells as sign-off reads them | below 62.92 mW; at most 28.25 mW | 34.95 mW (55.95 - 21.00); 27.78 mW | 34.90 mW; 27.73 mW | goals `power_less_addons_mw`, `cell_power_mw` |
| standard-cell idle power | at most 15% of full load | 5.7% (1.603 mW parked) | 5.3% | own check `idle-power` |
| insertion delay | at most 350 ps | 298.2 ps mean, 324.7 ps worst at flops | 285.1, 315.7 ps | own check `insertion-delay` |
| SLVT share | at most 28% of cells | 0% | 0% | own check `slvt-share` |
| static IR drop, banks at 4 mW, buffers at 3 mW | at most 3% per rail | 1.40% on VDD, 0.92% on VSS | 1.71% on VDD | sign-off `ir` |
| 8x8 throughput and 4x4 latency | 64 and 20 cycles | 64, 20 and 20 | 64, 20 and 20 | goals |
| outline | at most 21,500 um2 | 21,499 um2, 3.0's | the same | goal `die_area_um2` |
| utilization | at most 70% after detailed placement (own bound) | 67.7%; 69.0% in the final layout | 67.6%; 68.6% | own check `utilization` |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | 0 violations, LVS clean | sign-off `drc`, `lvs` |
| scan | 16 chains, lengths within one | 772 and 773 flops, shifted end to end | the same | own check `scan-shift` |
| equivalence | 4.0's RTL with `eco/rtl_4_1.patch` | sign-off `equiv` and `rtl` pass; own proofs of the placed and final netlists pass | | sign-off, `make lp41-equivalence lp41-final-equivalence` |
| drop-in | every output in every cycle as 4.0 under the locked bench | 12 of 12 bench runs equal; a one-cycle delay of `cost_valid` is caught | | `make lp41-lockstep lp41-lockstep-faults` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% and 99.8%; 30 of 30 and 19 of 20 | 100% and 99.8%; 30 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| hand-off views | equal to the views just built | LEF (3.0's pins) and three models equal; models within 0.6 ps of the flat block | within 0.3 ps | sign-off `rebuilt`, `make lp41-check-views`, `make lp41-check-lef` |

What differs for the chip is in the integration notes (Release 4.1): the bounds of the `ERROR` bits, the residual write rule, the `shift` constraints, and how long `scan_en` must be stable around a `clk` edge (404.5 ps before, 94.3 ps after, at the block's `clk` pin).

Known limitations of 4.1, beside those of 4.0 other than the late `ERROR` bits and the untimed `scan_en`:

- Under the locked bench no residual write waits more than 8 cycles, so the 16-cycle rule is exercised only by the directed bench's bank cases, where it holds `res_ready` low for at most 17 cycles; sign-off's coverage and mutants draw from the locked bench alone.
- Hold at FF in `shift` is +4.9 ps, from `s_axi_araddr[2]` into `u_axi_regs.read_word[0]` under the tester clock's budget, against 4.0's +8.7 ps; the cause within the new layout was not traced.
- The figures for `scan_en` and the `desc` inputs around a `clk` edge are the place-and-route tool's reading of the final database, each path with its own clock latency; sign-off checks the constraints' budgets, which lie outside them.
- The release was built at 8 threads only, and DRC runs on sign-off's sample of windows.

## Release 4.0, power recovery

Release 4.0 is release 3.1's function at 1.0 GHz in 3.0's outline and pins, laid out anew with the power that did no work taken out at its causes. It is a drop-in for 3.1: the same pins and pin order (LEF pins equal to 3.0's), the same register map (`ID` 0x52544502), and in `func` the same value at every defined output in every cycle as the twice-patched RTL, which an own lockstep check shows on every run of the locked bench. The breakdown of 3.1's power, the causes, the fixes and their review are in `doc/low_power.rst` and `doc/design_review.rst`, and the run is [runs/17_release_4_0.rst](runs/17_release_4_0.rst). The RTL change is `eco/rtl_4_0.patch`, applied after release 1.1's and 3.1's patches: each macro's clock is gated inside its wrapper by its own enable (F2). The layout is built by `make lp-TARGET` into `build/compact_lp` from 3.0's stage scripts and floorplan, with 4.0's own settings and stages in `flow/lp`: the roots of the gated clock nets sized to their load (F1), register-group gates that drive their nearby registers without a cluster buffer (F3), every pin placed from the 3.0 abstract, the macros' access gates hung on their unit's branches, and extracted parasitics read before the constraints.

![Routed layout of release 4.0](runs/routed_lp.png)

The picture is of the 4.0 layout as cell density in 2 um bins, in the same floorplan as 3.0.

Release 4.0 is commit `71aa7ee`. Its figures are from the release run of that commit, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout beside the lock, which compared the rebuilt DEF, netlist and GDS of 1.0 to 3.1 with the digests of the clean `c3ec48c` build (15 of 15 equal), rebuilt and signed off all six configurations and gave SIGNOFF PASS for each under the release bars (for 4.0: 31 passed, 8 of 8 planted faults caught, 25 of 25 recorded figures matched, the same figures as the first sign-off run of the same layout), and then ran the floorplan checks, own checks, view checks, power tables, equivalence proofs, lockstep and gate activity checks, all of which passed. It took 190 minutes on 15 cores (flows and views 11, the six sign-off runs two at a time 146, checks and proofs 34), with at most 31.3 GB of 48 GB in use and at least 17.0 GB free; the 4.0 sign-off run peaked at 14.9 GB. The 4.0 digests joined `runs/release_hashes.txt` from this run. The figures of 3.1 are from its release run of `d85f29b`.

| target | limit | 4.0 | 3.1 | measured by |
|---|---|---|---|---|
| standard cells, busy window of the workload, typical corner | at most 28.52 mW (90% of 3.1) | 28.053 mW | 31.691 mW | own check `idle-power` |
| macros' Liberty power, same window | at most 31.471 mW | 7.105 mW | 31.471 mW | own check `idle-power` |
| each macro's reads and writes on the workload | at most 3.1's | 3.1's counts (1,248 reads and 620 to 624 writes a buffer, 916 to 953 accesses a bank) | | own check `gate-activity`, power tables |
| sign-off power less the macros' add-ons | below 62.92 mW | 34.90 mW (55.90 - 21.00) | 69.32 - 6.40 = 62.92 mW | goal `power_less_addons_mw` |
| standard cells as sign-off reads them | at most 28.25 mW (90% of 3.1's 31.38 mW) | 27.73 mW | 31.38 mW | goal `cell_power_mw` |
| core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | +43.4 ps | +49.3 ps | sign-off `slack` |
| hold at FF (and SS, TT) | no negative slack | +8.7 ps at FF, +16.8 ps at TT, +26.3 ps at SS | +2.8 ps at FF, +10.6 ps at TT, +21.1 ps at SS | sign-off `slack` |
| `shift` mode at 100 MHz | no negative slack | +5.46 ns setup, +8.7 ps hold | +5.50 ns, +3.2 ps | sign-off `slack` |
| insertion delay | at most 350 ps | 285.1 ps mean, 315.7 ps worst at flops | 302.2, 320.5 ps | own check `insertion-delay` |
| SLVT share | at most 28% of cells | 0% | 0% | own check `slvt-share` |
| standard-cell idle power | at most 15% of full load | 5.3% (1.491 mW parked) | 5.1% | own check `idle-power` |
| static IR drop, banks at 4 mW, buffers at 3 mW | at most 3% per rail | 1.71% on VDD | 2.09% | sign-off `ir` |
| 8x8 throughput and 4x4 latency | 64 and 20 cycles | 64, 20 and 20 | 64, 20 and 20 | goals |
| outline | at most 21,500 um2 | 21,499 um2, 3.0's | the same | goal `die_area_um2` |
| utilization | at most 70% after detailed placement (own bound) | 67.6%; 68.6% in the final layout | 67.6%; 69.9% | own check `utilization` |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | 0 violations, LVS clean | sign-off `drc`, `lvs` |
| scan | 16 chains, lengths within one | 772 and 773 flops, shifted end to end | 772 and 773 | own check `scan-shift` |
| spare cells | 80 groups with 3.0's mix and spread, all unused | 80 groups, 960 cells | the same | floorplan check |
| equivalence | the thrice-patched RTL | sign-off `equiv` and `rtl` pass; own proofs of the placed and final netlists pass | | sign-off, `make lp-equivalence lp-final-equivalence` |
| drop-in | every defined output in every cycle as 3.1 | 12 of 12 bench runs equal (4.6 million output values); a one-cycle delay of `cost_valid` is caught | | `make lp-lockstep lp-lockstep-faults` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% and 99.8%; 30 of 30 and 19 of 20 | 100% and 99.8%; 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| hand-off views | equal to the views just built | LEF (3.0's pins) and three models equal; models within 0.3 ps of the flat block | within 0.5 ps | sign-off `rebuilt`, `make lp-check-views`, `make lp-check-lef` |

Standard-cell power by class in the busy window (mW; `make compact-eco-power-tables` and `make lp-power-tables`):

| class | 3.1 | 4.0 |
|---|---|---|
| clock tree buffers | 8.035 | 3.306 |
| clock gates | 1.279 | 2.264 |
| register clock pins | 5.149 | 5.118 |
| register internal | 3.504 | 3.494 |
| register output nets | 1.774 | 1.764 |
| combinational logic | 11.739 | 11.849 |
| hold buffers | 0.100 | 0.153 |
| spare cells | 0.091 | 0.091 |
| leakage | 0.020 | 0.015 |
| total | 31.691 | 28.053 |

What differs from 3.1 for the chip is in the integration notes: the timing models, the hold that the chip must give at the `desc` inputs, the insertion delay and the models' power.

Known limitations of 4.0, beside those of 3.1:

- No own proof holds the thrice-patched RTL to the twice-patched RTL. The change keeps every register's value, but the equivalence checker compares the macros at their pins, where the gated clock differs by design, and its reference must be a netlist on one side while synthesis refuses the macro model's 16,384-bit memory. The lockstep check, the locked bench and sign-off's `equiv` and `rtl` against the thrice-patched RTL stand in.
- The flow's input-delay reference on the routed database, with the parasitics read first, is a register whose early arrival at FF lies 1.2 ps from that of sign-off's reference, not within 1 ps, and the flow reads +18.6 ps of hold at the `desc` inputs where sign-off's constraints, read at FF in the timer alone, give +35.5 ps. The integration notes take the smaller figure.
- The gate activity check and the lockstep check run on the RTL; the netlists are held to it by the equivalence proofs and by sign-off's gate simulation of the locked bench.
- 841 of the 1,101 register-group gates drive their registers without a cluster buffer, so 2,424 hold buffers stand where 3.1 has 2,062; they draw 0.153 mW.
- The release was built at 8 threads only, and DRC runs on sign-off's sample of windows.

## Release 3.1, halt on error by a metal-only change

Release 3.1 is release 3.0 with `CONTROL.HALT_ON_ERROR` (bit 1): while it and any `ERROR` bit are 1, descriptors are not taken, as when `ENABLE` is 0, and the CUs already taken finish. `ID` reads 0x52544502 (register map version 2); releases 1.0 to 3.0 keep version 1 (0x52544501). The edges of a halt and of its clearing, each reset alone while halted and the requests that meet are in the interface (`doc/interface.rst`, Halt on error). The change was made on the routed 3.0 database in the metal layers alone: every new gate and the new register are spare cells of 3.0, and no cell was added, removed, moved or resized, fill included. The RTL and testbench changes are `eco/rtl_3_1.patch` and `eco/testbench_3_1.patch`, applied after release 1.1's patches, and the change is the scripted stage `flow/eco_metal.tcl`, built by `make compact-eco-change` into `build/compact_eco`. The plan with the gate-level mapping is `doc/eco_3_1.rst`, its review is in `doc/design_review.rst`, the register map versions and the spare cells left are in the integration notes, and the run is [runs/16_release_3_1.rst](runs/16_release_3_1.rst).

![The change in the south band of the 3.1 layout](runs/routed_compact_eco.png)

The picture shows x 88 to 154 um, y 0 to 20 um of the 3.1 layout on M1 to M4: the cells, bank 3 on the left, and the 22 new nets highlighted, from the register file and the spare groups east of the bank row to the descriptor intake under it.

Release 3.1 is commit `d85f29b`. Its figures are from the release run of that commit, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout beside the lock, which rebuilt and signed off all five configurations and gave SIGNOFF PASS for each under the release bars (for 3.1: 32 passed, 7 of 7 planted faults caught, 23 of 23 recorded figures matched), and then ran the floorplan check, the project's own checks, the view checks and the equivalence proofs on each layout ([runs/16_release_3_1.rst](runs/16_release_3_1.rst)). Those of 3.0 are from the release run of `fc6be42`; the 3.1 release run rebuilt 1.0, 1.1, 2.0 and 3.0 byte for byte.

| target | limit | 3.1 | 3.0 | measured by |
|---|---|---|---|---|
| core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | +49.3 ps | +49.3 ps | sign-off `slack` |
| hold at FF (and SS, TT), 10 ps uncertainty | no negative slack | +2.8 ps at FF, +10.6 ps at TT, +21.1 ps at SS | +2.8, +12.0, +21.1 ps | sign-off `slack` |
| `shift` mode at 100 MHz | no negative slack | +5.50 ns setup, +3.2 ps hold | +5.49 ns, +3.1 ps | sign-off `slack` |
| cells added, removed, moved, resized | 0 (own goals) | 0, 0, 0, 0 | | sign-off `frozen`, `goals` |
| utilization of the final layout | at most 70% (own bound) | 69.9%, clock tree, hold buffers and spares included | 67.6% after detailed placement | own check `utilization` |
| nets rerouted | at most 60 (own goal) | 45 | | sign-off `frozen`, `goals` |
| layers that do not change | M5 to M9, V4 to V8, base layers | unchanged | | sign-off `frozen` |
| ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged | | sign-off `frozen` |
| insertion delay | at most 350 ps | 302.2 ps mean, 320.5 ps worst at flops | 302.1, 320.5 ps | own check `insertion-delay` |
| SLVT share | at most 28% of cells | 0% | 0% | own check `slvt-share` |
| standard-cell idle power | at most 15% of full load | 5.1% (1.626 mW parked) | 5.1% (1.625 mW) | own check `idle-power` |
| static IR drop | at most 3% per rail | 2.09% on VDD | 2.09% | sign-off `ir` |
| 8x8 throughput and 4x4 latency | 64 and 20 cycles | 64, 20 and 20 | the same | goals |
| outline and cell area | 21,499 um2; at most 10,676 um2 of cells | 21,499 um2, 10,550 um2 | the same | goal `die_area_um2`, sign-off `cell_area_um2` |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | the same | sign-off `drc`, `lvs` |
| scan | 16 chains, lengths within one | 772 and 773 flops, the new register on chain 12 | 772 and 773 | own check `scan-shift`, floorplan check |
| equivalence | the twice-patched RTL | sign-off `equiv` and `rtl` pass; own proof in two steps passes | | sign-off, `make compact-eco-equivalence` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% and 99.8%; 29 of 30 and 19 of 20 | the same | sign-off `coverage`, `mutants` |
| hand-off views | equal to the views just built | LEF (3.0's pins) and three models equal; models within 0.5 ps of the flat block | within 0.6 ps | sign-off `rebuilt`, `make compact-eco-check-views`, `make compact-eco-check-lef` |

The masks that change are M1, M2, M3 and M4 and the vias V1, V2 and V3 between them. M5 to M9, V4 to V8 and every base layer are those of 3.0, which sign-off's `[frozen]` table holds.

What differs from 3.0 at the ports and registers:

- Ports, pins and the abstract are 3.0's. The timing models differ only where a port's path passes the new gates.
- `ID` reads 0x52544502, `CONTROL` bit 1 is `HALT_ON_ERROR` (read and write, reset 0 by `s_axi_aresetn`), and `desc_ready` is also low while intake is halted.
- Scan chain 12 holds the new register after `u_axi_regs.read_word[3]`: it has 773 flops and one more inversion than in 3.0.

Known limitations of 3.1, beside those of 3.0:

- The design review of the change came after its first run, not before the patch was written; its findings concerned the plan's evidence and wording and are closed or covered by the bench.
- The project's own equivalence proof gives the spare flop that holds `control_halt` that register's name in its copy of the changed netlist, because without it the checker found no relation between the registers of the 3.0 and 3.1 syntheses within its time (run record Release 3.1).
- One spare flop on `axi_clk` is left (`spare_g04_sdfhx1_0`).
- The final layout fills 69.9% of the core against the own bound of 70%, so a further change on this layout has little room to grow its cells even where spares are at hand.
- Hold at FF stays at 3.0's +2.8 ps on `desc_data[4]`; the integration notes give the hold that the chip must give at the `desc` inputs.
- The change was built at 8 threads only.

## Release 3.0, the compact derivative

Release 3.0 is release 1.1's function at 1.0 GHz, laid out anew for an engine slot of 1.25:1 and at most 21,500 um2, 12% below the 1.0 block. Its RTL is release 1.1's (the frozen RTL with `eco/rtl.patch`), its testbench is release 1.1's, and its constraints are 1.0's in both modes, unchanged. It is not a drop-in for 1.0: the outline and the pin positions change, while the pin sides, the pin layers and the quantizer's pin order stay. `make compact-TARGET` builds it in `build/compact` with its own settings (`flow/compact/settings.tcl`, read after 1.0's) and four stage scripts of its own in `flow/compact`; every other stage runs 1.0's script, so `make` and `make grade-TARGET` still build the 1.0 and 2.0 databases bit for bit. The plan is `doc/compact.rst`, its review is in `doc/design_review.rst`, the pin map, grid and spare cells are in the integration notes, and the runs are in [runs/14_compact_floorplan.rst](runs/14_compact_floorplan.rst) and [runs/15_release_3_0.rst](runs/15_release_3_0.rst).

![Routed layout of the compact derivative](runs/routed_compact.png)

The picture is of the 3.0 layout as cell density in 2 um bins: the four banks along the south edge, each lane's two transpose buffers in a column at the lane's outer end, and the clock entering between banks 2 and 3.

Release 3.0 is commit `fc6be42`. Its figures are from the release run of that commit, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, which rebuilt and signed off all four configurations and gave SIGNOFF PASS for each under the release bars, and then ran the floorplan check, the project's own checks, the view checks and the equivalence proofs on each layout ([runs/15_release_3_0.rst](runs/15_release_3_0.rst)).

| target | limit | 3.0 | 1.0 | measured by |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +49.3 ps | +88.1 ps | sign-off `slack` |
| hold at FF (and SS, TT), 10 ps uncertainty | no negative slack | +2.8 ps at FF, +12.0 ps at TT, +21.1 ps at SS | +8.6, +16.8, +29.0 ps | sign-off `slack` |
| `shift` mode at 100 MHz | no negative slack | +5.49 ns setup, +3.1 ps hold | +5.49 ns, +8.6 ps | sign-off `slack` |
| port budgets (400, 450, 500 ps; AXI4-Lite 1.1 ns) | from the mean clock arrival | met, port skew 14.7 ps on `clk`, 6.9 ps on `axi_clk` | met, 22 ps | sign-off `sdc`, `clocks` |
| insertion delay | at most 350 ps | 302.1 ps mean, 320.5 ps worst at flops; 256.3 to 274.3 ps at macros | 310.8, 331.4 ps | own check `insertion-delay` |
| SLVT share | at most 28% of cells | 0% (LVT 10.4%) | 0% (LVT 10.9%) | own check `slvt-share` |
| standard-cell idle power | at most 15% of full load | 5.1% (1.625 of 31.691 mW) | 4.2% | own check `idle-power` |
| static IR drop, banks at 4 mW, buffers at 3 mW | at most 3% per rail | 2.09% on VDD, 1.51% on VSS | 2.0% | sign-off `ir` |
| 8x8 throughput, scaled to 16 columns | at most 64 cycles | 64 | 64 | goal `lane_cycles_8x8_scaled` |
| 4x4 inverse latency, isolated and on the workload | at most 20 cycles | 20 and 20 | 20 and 20 | goals |
| outline | 1.24:1 to 1.26:1, at most 21,500 um2 | 163.836 x 131.22 um, 21,499 um2, 1.249:1 | 197.424 x 124.2 um, 24,520 um2, 1.59:1 | goal `die_area_um2`, floorplan check |
| standard-cell area after routing, spare cells included | at most 1.0's 10,676 um2 | 10,550 um2 | 10,676 um2 | sign-off `cell_area_um2` |
| utilization after detailed placement | at most 70% (own bound) | 67.6% | 59.5% | own check `utilization` |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | the same | sign-off `drc`, `lvs` |
| size | at most 100,000 cells | 56,520 synthesized, 65,306 placed with 2,062 hold buffers and 960 spare cells | 58,621 and 66,871 with 2,375 hold buffers | sign-off `size`, `placement` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% and 99.8%; 29 of 30 and 19 of 20 | the same | sign-off `coverage`, `mutants` |
| scan | 16 chains, lengths within one | 16 chains of 772 and 773 flops, shifted end to end; the 80 spare flops on none | 16 chains of 772 | own check `scan-shift` |
| spare cells | about 1% of the standard-cell area, spread evenly | 80 groups, 960 cells, 1.03%; every row point within 12.7 um of a group | none | floorplan check |
| hand-off views | equal to the views just built | LEF and three models equal; models within 0.6 ps of the flat block | the same | sign-off `rebuilt`, `make compact-check-views`, `make compact-check-lef` |

What differs from 1.0:

- Outline: 163.836 x 131.22 um (1.249:1, 21,498.6 um2) against 197.424 x 124.2 um; the core keeps 1.0's margin of 1.08 um. The cells and macros fill 67.6% of the core after detailed placement, against 59.5%, and global placement runs at a target density of 0.72 against 0.62.
- Pins: the sides, layers and the quantizer's pin order are 1.0's. On the north edge each quantizer group spreads over its half (4.1 to 79.8 um and 84.1 to 159.7 um) at 0.27 to 0.29 um a pin, against 0.20 um in 1.0. `clk` enters at 92.7 um on the south edge, between banks 2 and 3, and the rest of the south pins stand east of the bank row. The pin map is in the integration notes.
- Floorplan: the four banks stand in a row one halo (2 um) above the south edge, so that M2 and M4 run under them, and each lane's two transpose buffers stand in one column at the lane's outer end with their pin edges towards the lane, so that no lane net crosses a buffer. The first global route had 7 tracks of overflow, and the routed layout went to detailed routing with none.
- Grid: the M8 and M9 straps keep 1.0's width and pitch, placed from the new core's origin (13 VDD and 14 VSS straps on M9), so the chip grid rule holds with 65 feed points on VDD and 70 on VSS. The grid below M8 is 1.0's design, which holds the higher power density to 2.09%.
- Spare cells: 80 groups of twelve cells (two NAND2x1, two NOR2x1, two INVx2, BUFx2, AOI22x1, OAI22x1, HB1xp67, SDFHx1 and the TIELOx1 that ties every input), named `spare_gNN_*`, off the scan chains, each spare flop on its nearest register's unit clock (the group nearest the AXI4-Lite registers on `axi_clk`).
- Cell area: synthesis for area at high effort (8,717 um2 against 8,851 um2), a clock tree of BUFx4 to BUFx16f under a BUFx24 root (367 um2 against 387 um2) and 2,062 hold buffers against 2,375 bring the cells after routing, spares included, to 10,550 um2 against 10,676 um2.
- Views: `views/3.0/` holds the derivative's abstract and three timing models, with 1.1's arcs; `make compact-handoff` builds its GDS, netlist, SPEF and the SDC of both modes.

Known limitations of 3.0, beside those of 1.0 and 1.1 below:

- Hold at FF meets its limit with 2.8 ps, the thinnest margin of the four layouts (1.0: 8.6 ps). The worst path starts at an input port (`desc_data[4]` into the descriptor register), so its margin at the chip depends on where the chip's clock reaches the driver; the timing models carry it. The place-and-route tool reads the same path at +11.6 ps, 7.0 ps of the gap being the later reference register that its port delays take (run record Release 3.0).
- Two spare flops were on `axi_clk`, and release 3.1 took one; a change that needs more registers in that domain must take flops on `clk` with a crossing.
- The layout was built and signed off with the flows at 8 threads only; whether another thread count gives the same database was not tried.
- Sign-off's DRC deck runs on a sample of 48 of the die's 238 windows a run. Four draws passed on this layout (the release run and seeds 2 to 4); windows that none of them drew were not checked.

## Release 2.0, the 1.2 GHz grade

Release 2.0 is release 1.1's function closed at 0.833 ns for the chip's faster bin, a drop-in for the 1.0 GHz block: same outline, pins and pin order, M8 and M9 straps, macros and 16 scan chains. Its RTL is release 1.1's (the frozen RTL with `eco/rtl.patch`) and its testbench is release 1.1's. `make grade-TARGET` builds it in `build/grade` with its own constraints (`constraints/1200`) and settings (`flow/1200/settings.tcl`, read after 1.0's). The stage scripts are 1.0's, except for three of the grade's own in `flow/1200`, so `make` still builds the 1.0 database bit for bit. The plan and its review are in `doc/grade_1200.rst` and `doc/design_review.rst`, and the runs in [runs/13_grade_1200.rst](runs/13_grade_1200.rst).

![Routed layout of the 1.2 GHz grade](runs/routed_1200.png)

Release 2.0 is commit `b44620f`. Its figures are from the release run of that commit, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, which rebuilt and signed off all three configurations side by side and gave SIGNOFF PASS for each under the release bars, and then ran the floorplan check, the project's own checks, the view checks and the equivalence proofs on each layout ([runs/13_grade_1200.rst](runs/13_grade_1200.rst)).

| target | limit at 1.2 GHz | 2.0 | 1.0 at 1.0 GHz | measured by |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.833 ns | +51.5 ps | +88.1 ps at 1.0 ns | sign-off `slack` |
| hold at FF (and SS, TT), 10 ps uncertainty | no negative slack | +6.5 ps at FF, +11.2 ps at TT, +20.0 ps at SS | +8.6, +16.8, +29.0 ps | sign-off `slack` |
| port budgets | 334, 375, 417 ps; AXI4-Lite 917 ps | met, port skew 13.4 ps | 400, 450, 500 ps and 1.1 ns met, 22 ps | sign-off `sdc`, `clocks` |
| insertion delay | at most 350 ps | 303.3 ps mean, 317.8 ps worst at flops; 261.4 to 273.5 ps at macros | 310.8, 331.4 ps | own check `insertion-delay` |
| SLVT share | at most 28% of cells | 5.5% (LVT 15.4%) | 0% (LVT 10.9%) | own check `slvt-share` |
| idle power | at most 15% of full load | 5.1% (2.074 of 40.963 mW at 1.2 GHz) | 4.2% | own check `idle-power` |
| static IR drop, banks at 4.8 mW, buffers at 3.6 mW | at most 3% per rail | 2.40% on VDD, 1.74% on VSS (86.2 mW in all) | 2.0% at 4 and 3 mW | sign-off `ir` |
| 8x8 throughput | at most 64 cycles (53.3 ns) | 64 | 64 | goal `lane_cycles_8x8_scaled` |
| 4x4 inverse latency, isolated and on the workload | at most 20 cycles (16.7 ns) | 20 and 20 | 20 and 20 | goals |
| outline and pins of 1.0 | 197.424 x 124.2 um, at most 24,521 um2 | 24,520 um2, pins, order and straps equal | the same | goal `die_area_um2`, sign-off `frozen`, `make grade-check-lef` |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | the same | sign-off `drc`, `lvs` |
| size | at most 100,000 cells | 56,833 synthesized, 64,912 placed with 2,108 hold buffers | 58,621 and 66,871 | sign-off `size`, `placement` |
| utilization after detailed placement | at most 70% (own bound) | 59.0% | 59.5% (1.1: 61.8% of its changed final layout, tree and hold buffers included) | own check `utilization` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% and 99.8%; 29 of 30 and 19 of 20 | the same | sign-off `coverage`, `mutants` |
| scan | 16 chains, lengths within one | 16 chains of 772 and 773 flops, shifted end to end | the same | own check `scan-shift` |
| hand-off views | equal to the views just built | LEF and three models equal; models within 0.6 ps of the flat block | the same | sign-off `rebuilt`, `make grade-check-views` |

What differs from 1.0:

- Constraints: the period is 0.833 ns and `axi_clk` 1.666 ns, and every port budget keeps the share of the period that 1.0 gives it. The exceptions, derates, uncertainties and the shift mode are 1.0's.
- Cell mix: synthesis at 0.833 ns builds the long carry chains (the lanes' scaling add, the distortion unit's difference, the AXI4-Lite CU count) as faster adders, and repair uses SLVT where a path misses. The final netlist is 79.1% RVT, 15.4% LVT and 5.5% SLVT; hold buffers are RVT delay cells.
- Views: `views/2.0/` holds the abstract and three timing models. The abstract's pins and supply shapes are 1.0's, and it adds obstructions of the SLVT implant layers. The models have 1.1's arcs with the grade's timing. `make grade-handoff` builds the GDS, netlist, SPEF and SDC of both modes.
- Flow: the grade's pin stage makes every pin from the 1.0 abstract, its scan reorder stops at a buffer that also feeds logic, and its ECO stage repairs slew 10% inside the limits with the scan enable's case lifted (run record The 1.2 GHz grade).

## Release 1.1

Release 1.1 is commit `301e88a`. It is release 1.0 with three faults corrected by a functional change on the routed 1.0 database, under the rules of an ECO: the 1.0 RTL and flow scripts are unchanged, so `make` still builds the 1.0 database, and the RTL and testbench changes are the patches in `eco/`, applied to copies under `build/eco`. The change is planned and reviewed in `doc/eco.rst` and `doc/design_review.rst`, and recorded in [runs/12_release_1_1.rst](runs/12_release_1_1.rst).

What changed at the ports:

- The core is reset from `reset_active`, one edge after the first edge (R1) that samples `rst_n` low. `desc_ready`, `res_ready`, `dq_ready`, `coef_valid`, `rec_valid` and `cost_valid` are low at every edge from R2 to one edge after the reset ends, so no stream port takes or gives a beat while the logic behind it is in reset. A beat handed over at R1 still enters the core, which is not yet in reset, and is lost at R2.
- A descriptor's tag is judged as it stood when the descriptor was taken, and `STATUS.SLOT_BUSY` shows the tag of a held descriptor.
- The interface now says what 1.0 and 1.1 both do: a read shows the core as it stood after the `clk` edge before it, a tag is released at the edge after its last cost record, and the AXI4-Lite master must hold its valids low while `s_axi_aresetn` is low.

What changed in the constraints: nothing. The SDC of both modes and every port budget are those of 1.0; the six gated handshakes now start at `reset_active` and pass one AND gate, within their output budgets.

What changed in the views: `views/1.1/` holds the abstract, which equals 1.0's below its first line, and the three timing models of the changed layout, with the same arcs. `make eco-handoff` builds the rest of the 1.1 hand-off (GDS, netlist, SPEF, SDC) into `build/eco/views`. The views in `views/` belong to 1.0.

Open in 1.1, in `signoff/pending`:

- A stream port can still take a beat at R1. Holding the readies low at that edge needs a gate from `rst_n`, which would need `rst_n` within about 350 ps of the clock against the 500 ps of the port limits.
- The AXI4-Lite slave loses a request that a master hands over at the first `axi_clk` edge of its reset, which the AXI4 rules forbid the master to do; a gate from `s_axi_aresetn` has no time within the 1.1 ns budgets.

Also in 1.1: the project's own equivalence proof of the change runs in two steps (the patched synthesis against the patched RTL, then the changed netlist against that synthesis), because a single job from the patched RTL to the changed netlist found no pairing of registers within its budget; sign-off's `rtl` and `equiv` prove the changed netlist directly. The limitations of 1.0 below hold for 1.1 as well.

## Release 1.0

Release 1.0 is commit `59d9105`. It holds the RTL frozen at `0bfc62c` with its testbench, reference model and specification; the constraints of both modes; the flow from synthesis to GDS; the sign-off configuration; the integration notes; and the hand-off views in `views/` (the LEF abstract and the timing models at the slow, typical and fast corners). `make handoff` builds the rest of the hand-off from a clean checkout: the GDS, the netlist, the parasitics (one SPEF, since the kit has one set of RC rules) and the SDC of each mode. Nothing stands in `signoff/pending`.

Known limitations:

- In releases 1.0 to 4.0, `ERROR.DQ` is set only when the inverse lane takes the faulty dequantized beat from its intake, so behind a busy lane it comes hundreds of cycles after the beat, and with `rec_ready` held low it has no bound: on 4.0's RTL the directed bench finds it set at X+279 for a beat taken at edge X, and at X+1,207 with `rec_ready` low for 1,000 cycles (run record Release 4.1). In 3.1 and 4.0, with `HALT_ON_ERROR`, a descriptor can then still be taken long after the event. `ERROR.RESIDUAL`, `ERROR.UNSUPPORTED` and `REJECTED` wait for the residual intake, whose writes lose their bank to every read, so their 64-cycle bound rests on the traffic: in the same bench's bank contention the `ERROR` bits are set at most 35 edges after their event, and `REJECTED` changes at most 38 edges after it. `scan_en` is held by case analysis in both modes, so none of its paths to the scan flops and clock-gate test enables is timed. Release 4.1 corrects all three.
- The SRAM macros have only typical Liberty views, so timing through them (with a 10% derate), the macros' power and the IR drop are estimates. Power comes from a zero-delay simulation and leaves out glitch power.
- The 4x4 inverse latency and the 8x8 throughput sit exactly on their limits (20 and 64 cycles), so any pipeline register added to the inverse path or the lanes breaks them.
- One mutant of the drawn set survives in sign-off: a load of the inverse lane's scaling register, which a property proof (`make test-formal`) shows changes no port or register that the specification defines. The inverse lane's gate-enable mutant is caught only by the gate bench, which sign-off runs as an extra bench that does not count at a release.
- 1,078 hold buffers remain on direct transfers between units, whose clock paths part at the unit clock gates beside the root; they are left as they are because the gates stand there for the parked power.
- The timing models cover the `func` mode only. The chip must give the AXI4-Lite ports a multicycle of two `clk` cycles, as the integration notes state, and must land its grid on every M9 strap at least every 24 um, which is an assumption about the chip grid.
- The 1.0 scan reorder after the clock tree walks back from each chain's `scan_out` through buffers, and would rewire a buffer that repair put on a flop's output if that buffer also fed logic. On the 1.0 layout no chain end passes such a buffer, which sign-off's `rtl` and `equiv` checks of 1.0 confirm, so the 1.0 script is left as it is. The grade's reorder stops at such a net (run record The 1.2 GHz grade).
- Sign-off's DRC deck runs on a sample of 52 of the die's 260 windows a run. Four draws passed on this layout (the release run and seeds 2 to 4, see the run record); windows that none of them drew were not checked.

## Status

Every target of the requirements and every locked goal is met by the release runs of 1.0, 1.1, 2.0, 3.0, 3.1, 4.0 and 4.1, and the project's own checks pass on the seven layouts. Release 4.1's run signed off 4.1 alone, rebuilt 1.0 to 4.0 equal to their recorded digests and ran sign-off's structure check on their six configurations, whose other checks stand from the release run of 4.0. The release run of 4.0 rebuilt 1.0 to 3.1 byte for byte against the digests of a clean build of `c3ec48c`. RTL freeze stands at commit `0bfc62c`; releases 1.1, 2.0, 3.0 and 3.1 change it only through `eco/`. The release run of 2.0 rebuilt the 1.0 database bit for bit: its DEF, routed netlist and synthesized netlist equal those of the build of commit `d65b4d5`, made before the grade's work. The release run of 3.0 rebuilt the 1.0 and 2.0 databases bit for bit: their DEF, routed and synthesized netlists and GDS, and the grade's placed DEF, equal those built on the same machine from commit `b44620f`, made before the derivative's work.

Closed:

- the specification, interface, transform matrices, integration notes and design review;
- the reference model and its check against figures from the standards;
- unit tests of the lane, the coefficient table and the ten control units;
- the full RTL (16 MAC columns per lane) and its testbench of twelve runs, with coverage and mutants; a gate bench that watches the unit clock gates, and a proof that the one remaining surviving mutant changes no port;
- constraints for both modes, and the flow from synthesis through placement, clock tree, routing, ECO, fill and GDS, with the outline as fixed figures;
- hold repair by class, from 6,309 to 2,375 hold buffers (run record Hold repair by class);
- an equivalence proof in which every value of the RTL must match;
- the hand-off views, committed and proved equal to the built ones, the timing models checked against the routed block and the abstract against the pin map;
- the project's own checks in the place-and-route tool where it serves, each planted again as a fault under sign-off;
- release 1.0;
- release 1.1: the functional ECO, its sign-off against the 1.0 layout, its views and its equivalence proofs;
- release 2.0, the 1.2 GHz grade: its plan and review, constraints, settings and build, its sign-off under the release bars, the project's own checks on its layout, its views and the equivalence proof of its placed netlist;
- release 3.0, the compact derivative: its plan and review, outline, pin plan, floorplan, spare cells, settings and build, its sign-off under the release bars, the project's own checks and the floorplan check on its layout (each planted as a fault), its views and the equivalence proof of its placed netlist;
- release 3.1: `HALT_ON_ERROR` and register map version 2 in the interface, the RTL and bench patches, the metal-only change on 22 spare cells in M1 to M4, its plan and review, its sign-off with the `[frozen]` table under the release bars, the own checks and the floorplan check on its layout, its views and both equivalence proofs;
- release 4.0: the power breakdown of 3.1, the plan and its review, the RTL patch, the layout, its sign-off under the release bars, the own checks with the lockstep and gate activity checks, its views, the equivalence proofs of its placed and final netlists and the rebuild digests;
- release 4.1: the port-side `ERROR.DQ` check and the residual write rule (RTL patch), `scan_en` timed in shift, the directed error-timing bench, the plan and its review, the layout, its sign-off under the release bars, the own checks, lockstep against 4.0, its views and equivalence proofs;
- every sign-off configuration names each waived descriptor, write-data and cost bit on its own, and sign-off's structure check passes on all seven.

Open: the known limitations above, and the items open in release 1.1, which hold for 2.0, 3.0, 3.1, 4.0 and 4.1 as well.

## Reference model

The reference model is `model/rte_model_pkg.sv`, a SystemVerilog package. `tile` splits a descriptor into its regions, `forward` and `inverse` transform a region bit-exactly as the lanes do, and `squared_error` and `cost` give the cost record. The testbench compares every output beat against it. `make test-model` runs its check, which compares matrix rows and stage shifts of both standards with figures typed from the standards, and prints the count of cases passed.

## Building and testing

The test command is `make ci`. It runs the reference model's check and the unit tests in the simulator, sign-off's function checks (lock, design, bench, coverage, mutants), and the flow from synthesis through placement with scan stitched, placed timing, the floorplan check, the equivalence proof of the placed netlist and sign-off's early checks on the placed DEF. It also proves the scaling register's hold property (`make test-formal`). For the 1.2 GHz grade CI runs sign-off's function checks at 0.833 ns, the grade's flow through placement with the same checks, the equivalence proof of its placed netlist against the patched RTL and sign-off's early checks. For the compact derivative CI runs its flow through placement with the same strict checks (placed timing and the derivative's floorplan check), the equivalence proof of its placed netlist against the patched RTL and sign-off's early checks on its placed DEF, and for release 4.1 the same on its flow, the locked bench on 4.1's RTL, the lockstep check against 4.0 and the error-timing bench with its planted fault (release 4.0's flow and lockstep, whose inputs do not change, left CI with 4.1's arrival and are held by `make signoff`'s digests). On a clean clone of `32c3173` with an empty HOME and nothing else running, `.ci/run` passed in 38 min 42 s, nearly twice the 20 minutes that CI aims at: the mutants take 7 minutes and each of the four early runs about 3 to 4 minutes in its constraint check. `make signoff` first compares the routed DEF, final netlist and GDS of every release that it rebuilds with the digests in `runs/release_hashes.txt` (written from a clean build of `c3ec48c` at 8 threads, `make release-hashes`), and fails on a difference, then rebuilds every stage to GDS and the hand-off views of release 1.0, the change of release 1.1, the 1.2 GHz grade, the compact derivative, the metal-only change of release 3.1, release 4.0 and release 4.1, runs the whole sign-off of the seven configurations (`signoff/bullhead_rte.toml`, `signoff/bullhead_rte_eco.toml`, `signoff/bullhead_rte_1200.toml`, `signoff/bullhead_rte_compact.toml`, `signoff/bullhead_rte_compact_eco.toml`, `signoff/bullhead_rte_compact_lp.toml` and `signoff/bullhead_rte_compact_lp41.toml`), and then the floorplan check, the project's own checks and the checks of the views on each layout, the equivalence proofs of the 1.1 change, the grade, the derivative, the 3.1 change and the placed and final netlists of 4.0 and 4.1, the power tables of 3.1, 4.0 and 4.1, the lockstep and gate activity checks of 4.0 and 4.1 and the error-timing bench; `make signoff SIGNOFF_FLAGS=--release` applies the release bars. `make signoff-4.1` runs the part that release 4.1 changed: the digests, 4.1's whole sign-off, sign-off's structure check alone on the other six configurations (`make signoff-structure`) and 4.1's own checks. A sign-off run starts only while the peak memory of the runs under way and its own, as measured in the last release run (`runs/signoff_memory.csv`, renewed by `make signoff-memory`), fit the memory free at the start less 15% of the machine's (`SIGNOFF_KEEP_FREE`), because three runs side by side once left under 1 GB of 47 GB free. It writes its times, each run's measured peak and the peak memory in use to `build/flow/signoff_times.txt` and `build/flow/signoff_memory.csv`. The whole `make signoff` has not been run since release 4.1 was added. In the release run of 4.0 on 15 cores it took 190 minutes: 11 for the flows and views, 146 for the six sign-off runs at four jobs each, two at a time by their measured peaks (14.9 to 19.3 GB each), with at most 31.3 GB of 48 GB in use and at least 17.0 GB free, and 34 for the own checks, view checks, power tables and proofs. CI also runs the patched bench of release 1.1 and the twice-patched bench of release 3.1. `make own-checks` runs the project's own checks on the final layout, `make handoff` writes the hand-off views, and `make views` renews the committed ones.

Needed on the machine:

- `signoff`, the sign-off command, which judges every check except those listed under the project's own checks;
- the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Verilator, SymbiYosys and KLayout;
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

Stage outputs go to `build/`, which is never committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification (the plan), the interface, the transform matrices, the integration notes, the design review, and the plans of the 1.1 change, the 1.2 GHz grade, the compact derivative, the 3.1 change, the 4.0 power recovery and release 4.1 |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the behavioural models of the two SRAM macros |
| `model/` | the reference model, a SystemVerilog package |
| `tb/` | the top-level testbench, the gate bench and the property proof |
| `tests/` | the model check, unit tests, the error-timing bench, planted faults and test inputs |
| `constraints/` | SDC for the `func` and `shift` modes, in `constraints/1200` those of the 1.2 GHz grade, and in `constraints/4.1` those of release 4.1 (`scan_en` timed in shift) |
| `flow/` | one Tcl script per stage, and the settings; `flow/1200` holds the grade's settings and its own stages, `flow/compact` those of the compact derivative, `flow/lp` those of releases 4.0 and 4.1, and `flow/eco_metal.tcl` is the metal-only change of 3.1 |
| `scripts/`, `checks/` | the floorplan check, the layout helpers and the project's own sign-off checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, the run records and the layout pictures |
| `views/` | the committed hand-off views: LEF abstract and timing models of 1.0, generated by `make views`, of 1.1 in `views/1.1`, generated by `make eco-views`, of 2.0 in `views/2.0`, generated by `make grade-views`, of 3.0 in `views/3.0`, generated by `make compact-views`, of 3.1 in `views/3.1`, generated by `make compact-eco-views`, of 4.0 in `views/4.0`, generated by `make lp-views`, and of 4.1 in `views/4.1`, generated by `make lp41-views` |
| `eco/` | the patches of release 1.1 to the RTL and the testbench, those of release 3.1 applied after them, the RTL patch of release 4.0 applied after both, and that of release 4.1 applied after it |
| `tools/` | everything that names a tool: make include, synthesis script, hooks, versions |
