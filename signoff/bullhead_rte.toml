include = "signoff/bullhead_rte.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/bullhead_rte.v"
def = "$build/final/bullhead_rte.def"
gds = "$build/final/bullhead_rte.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the unit clock gates must stay closed while the engine is parked; this bench
# reaches the kit's gate cells, which the top-level bench can't
[[extra_bench]]
top = "bullhead_rte_gate_tb"
files = ["model/rte_model_pkg.sv", "tb/rte_tb_pkg.sv", "tb/rte_tb_quantizer.sv", "tb/bullhead_rte_tb.sv", "tb/bullhead_rte_gate_tb.sv"]
plusargs = ["+test=latency", "+test=workload"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and stitched into 16 chains after global placement"

[[allow]]
what = "unread_input"
names = ["desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]",
         "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]",
         "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
         "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63:42 are reserved and ignored (Bullhead-RTE interface, CU descriptor)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are at word addresses, and address bits 1:0 are ignored (Bullhead-RTE interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
         "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]",
         "s_axi_wstrb[3]"]
reason = "the only writable bits are CONTROL bit 0 and ERROR bits 3:0, so write data above bit 3 and the strobes of bytes 1 to 3 change nothing (Bullhead-RTE interface, Registers)"

[[allow]]
what = "constant_output"
names = ["cost_data[54]", "cost_data[55]", "cost_data[56]", "cost_data[57]", "cost_data[58]", "cost_data[59]",
         "cost_data[60]", "cost_data[61]", "cost_data[62]", "cost_data[63]"]
reason = "cost record bits 63:54 are zero (Bullhead-RTE interface, Cost records)"

# hand-off views, committed and renewed by make views
[[rebuilt]]
committed = "views/bullhead_rte.lef"
built = "$build/views/bullhead_rte.lef"

[[rebuilt]]
committed = "views/bullhead_rte_*.lib"
built = "$build/views/bullhead_rte_*.lib"

# the project's own checks, each planted again by a release run

[[fault]]
name = "scan_enable_low"
build = "sed -i -f tests/faults/checks/scan_enable_low.sed $build/final/bullhead_rte.v"
command = "make check-scan-shift BUILD=$build CHECK_THREADS=2"
says = "pattern bits wrong"
release = true
needs = ["$build/final/bullhead_rte.v"]

[[fault]]
name = "unreset_valid"
patch = "tests/faults/checks/unreset_valid.patch"
command = "make check-reset-state CHECK_THREADS=2"
says = "rec_valid unknown in"

[[fault]]
name = "short_core"
build = "python3 -B tests/faults/checks/short_core.py $build/place/placed.def $build/place/short_core.def && mv $build/place/short_core.def $build/place/placed.def"
command = "make check-utilization BUILD=$build CHECK_THREADS=2"
says = "FAIL  utilization"
release = true
needs = ["$build/place/placed.def"]

[[fault]]
name = "no_clock_parasitics"
build = "python3 -B tests/faults/checks/drop_clock_parasitics.py $build/final/bullhead_rte.spef $build/final/no_clock.spef && mv $build/final/no_clock.spef $build/final/bullhead_rte.spef"
command = "make check-insertion-delay BUILD=$build CHECK_THREADS=2"
says = "loaded nets without parasitics"
release = true
needs = ["$build/final/bullhead_rte.v", "$build/final/bullhead_rte.spef"]

[[fault]]
name = "lanes_slvt"
build = "sed -i -f tests/faults/checks/lanes_slvt.sed $build/final/bullhead_rte.v"
command = "make check-slvt-share BUILD=$build"
says = "FAIL  SLVT"
release = true
needs = ["$build/final/bullhead_rte.v"]

[[fault]]
name = "swapped_windows"
patch = "tests/faults/checks/swapped_windows.patch"
command = "make check-idle-power BUILD=$build CHECK_THREADS=2"
says = "FAIL  parked at"
release = true
needs = ["$build/final/bullhead_rte.v", "$build/final/bullhead_rte.spef"]

# floorplan check and flow guards; the stage's stamp is removed so that make
# runs it again on the planted input

[[fault]]
name = "rotated_buffer"
build = "sed -i -f tests/faults/checks/rotated_buffer.sed $build/place/placed.def && rm -f $build/stamps/check_floorplan.*"
command = "make check-floorplan BUILD=$build THREADS=2"
says = "oriented MY R270"
release = true
needs = ["$build/place/placed.def"]

[[fault]]
name = "open_macro_supply"
patch = "tests/faults/open_macro_supply.patch"
command = "make power BUILD=$build THREADS=2"
says = "supply net VDD is not connected"
release = true
needs = ["$build/floorplan/pins.odb"]

[[fault]]
name = "macro_without_layout"
patch = "tests/faults/checks/macro_without_layout.patch"
build = "rm -f $build/stamps/gds.*"
command = "make gds BUILD=$build"
says = "no layout for 2 cells"
release = true
needs = ["$build/final/bullhead_rte.def"]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# each bank must carry 4 mW. This is added to the bank's Liberty power at the
# workload's activity (2.404 to 2.405 mW), not at full activity, and it fills
# the largest gap. The transpose buffers' Liberty exceeds their 3 mW, so they
# get nothing.
macro_mw.fakeram_256x64 = 1.60

# from make power-sources
sources.VDD = [["M9", 189.080, 13.071], ["M9", 189.080, 37.071], ["M9", 189.080, 61.071], ["M9", 189.080, 85.071], ["M9", 189.080, 109.071], ["M9", 177.080, 13.071], ["M9", 177.080, 37.071], ["M9", 177.080, 61.071], ["M9", 177.080, 85.071], ["M9", 177.080, 109.071], ["M9", 165.080, 13.071], ["M9", 165.080, 37.071], ["M9", 165.080, 61.071], ["M9", 165.080, 85.071], ["M9", 165.080, 109.071], ["M9", 153.080, 13.071], ["M9", 153.080, 37.071], ["M9", 153.080, 61.071], ["M9", 153.080, 85.071], ["M9", 153.080, 109.071], ["M9", 141.080, 13.071], ["M9", 141.080, 37.071], ["M9", 141.080, 61.071], ["M9", 141.080, 85.071], ["M9", 141.080, 109.071], ["M9", 129.080, 13.071], ["M9", 129.080, 37.071], ["M9", 129.080, 61.071], ["M9", 129.080, 85.071], ["M9", 129.080, 109.071], ["M9", 117.080, 13.071], ["M9", 117.080, 37.071], ["M9", 117.080, 61.071], ["M9", 117.080, 85.071], ["M9", 117.080, 109.071], ["M9", 105.080, 13.071], ["M9", 105.080, 37.071], ["M9", 105.080, 61.071], ["M9", 105.080, 85.071], ["M9", 105.080, 109.071], ["M9", 93.080, 13.071], ["M9", 93.080, 37.071], ["M9", 93.080, 61.071], ["M9", 93.080, 85.071], ["M9", 93.080, 109.071], ["M9", 81.080, 13.071], ["M9", 81.080, 37.071], ["M9", 81.080, 61.071], ["M9", 81.080, 85.071], ["M9", 81.080, 109.071], ["M9", 69.080, 13.071], ["M9", 69.080, 37.071], ["M9", 69.080, 61.071], ["M9", 69.080, 85.071], ["M9", 69.080, 109.071], ["M9", 57.080, 13.071], ["M9", 57.080, 37.071], ["M9", 57.080, 61.071], ["M9", 57.080, 85.071], ["M9", 57.080, 109.071], ["M9", 45.080, 13.071], ["M9", 45.080, 37.071], ["M9", 45.080, 61.071], ["M9", 45.080, 85.071], ["M9", 45.080, 109.071], ["M9", 33.080, 13.071], ["M9", 33.080, 37.071], ["M9", 33.080, 61.071], ["M9", 33.080, 85.071], ["M9", 33.080, 109.071], ["M9", 21.080, 13.071], ["M9", 21.080, 37.071], ["M9", 21.080, 61.071], ["M9", 21.080, 85.071], ["M9", 21.080, 109.071], ["M9", 9.080, 13.071], ["M9", 9.080, 37.071], ["M9", 9.080, 61.071], ["M9", 9.080, 85.071], ["M9", 9.080, 109.071]]
sources.VSS = [["M9", 195.080, 13.071], ["M9", 195.080, 37.071], ["M9", 195.080, 61.071], ["M9", 195.080, 85.071], ["M9", 195.080, 109.071], ["M9", 183.080, 13.071], ["M9", 183.080, 37.071], ["M9", 183.080, 61.071], ["M9", 183.080, 85.071], ["M9", 183.080, 109.071], ["M9", 171.080, 13.071], ["M9", 171.080, 37.071], ["M9", 171.080, 61.071], ["M9", 171.080, 85.071], ["M9", 171.080, 109.071], ["M9", 159.080, 13.071], ["M9", 159.080, 37.071], ["M9", 159.080, 61.071], ["M9", 159.080, 85.071], ["M9", 159.080, 109.071], ["M9", 147.080, 13.071], ["M9", 147.080, 37.071], ["M9", 147.080, 61.071], ["M9", 147.080, 85.071], ["M9", 147.080, 109.071], ["M9", 135.080, 13.071], ["M9", 135.080, 37.071], ["M9", 135.080, 61.071], ["M9", 135.080, 85.071], ["M9", 135.080, 109.071], ["M9", 123.080, 13.071], ["M9", 123.080, 37.071], ["M9", 123.080, 61.071], ["M9", 123.080, 85.071], ["M9", 123.080, 109.071], ["M9", 111.080, 13.071], ["M9", 111.080, 37.071], ["M9", 111.080, 61.071], ["M9", 111.080, 85.071], ["M9", 111.080, 109.071], ["M9", 99.080, 13.071], ["M9", 99.080, 37.071], ["M9", 99.080, 61.071], ["M9", 99.080, 85.071], ["M9", 99.080, 109.071], ["M9", 87.080, 13.071], ["M9", 87.080, 37.071], ["M9", 87.080, 61.071], ["M9", 87.080, 85.071], ["M9", 87.080, 109.071], ["M9", 75.080, 13.071], ["M9", 75.080, 37.071], ["M9", 75.080, 61.071], ["M9", 75.080, 85.071], ["M9", 75.080, 109.071], ["M9", 63.080, 13.071], ["M9", 63.080, 37.071], ["M9", 63.080, 61.071], ["M9", 63.080, 85.071], ["M9", 63.080, 109.071], ["M9", 51.080, 13.071], ["M9", 51.080, 37.071], ["M9", 51.080, 61.071], ["M9", 51.080, 85.071], ["M9", 51.080, 109.071], ["M9", 39.080, 13.071], ["M9", 39.080, 37.071], ["M9", 39.080, 61.071], ["M9", 39.080, 85.071], ["M9", 39.080, 109.071], ["M9", 27.080, 13.071], ["M9", 27.080, 37.071], ["M9", 27.080, 61.071], ["M9", 27.080, 85.071], ["M9", 27.080, 109.071], ["M9", 15.080, 13.071], ["M9", 15.080, 37.071], ["M9", 15.080, 61.071], ["M9", 15.080, 85.071], ["M9", 15.080, 109.071], ["M9", 3.080, 13.071], ["M9", 3.080, 37.071], ["M9", 3.080, 61.071], ["M9", 3.080, 85.071], ["M9", 3.080, 109.071]]
