include = "signoff/bullhead_rte_compact.limits.toml"
name = "bullhead_rte_compact"
design = "$eco/design.json"

[vars]
build = "build/flow"
eco = "build/eco"
compact = "build/compact"

# release 3.0: the RTL of release 1.1 laid out again at 1.0 GHz in the
# compact 1.25:1 outline, with spare cells
[files]
synth = "$compact/synth/bullhead_rte.v"
def = "$compact/final/bullhead_rte.def"
gds = "$compact/final/bullhead_rte.gds"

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
files = ["model/rte_model_pkg.sv", "$eco/tb/rte_tb_pkg.sv", "$eco/tb/rte_tb_quantizer.sv", "$eco/tb/bullhead_rte_tb.sv", "$eco/tb/bullhead_rte_gate_tb.sv"]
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

# hand-off views of release 3.0
[[rebuilt]]
committed = "views/3.0/bullhead_rte.lef"
built = "$compact/views/bullhead_rte.lef"

[[rebuilt]]
committed = "views/3.0/bullhead_rte_*.lib"
built = "$compact/views/bullhead_rte_*.lib"

# the project's own checks on the derivative's layout, each planted again by a
# release run

[[fault]]
name = "scan_enable_low"
build = "sed -i -f tests/faults/checks/scan_enable_low.sed $compact/final/bullhead_rte.v"
command = "make check-scan-shift GRADE=compact BUILD=$compact CHECK_THREADS=2"
says = "pattern bits wrong"
release = true
needs = ["$compact/final/bullhead_rte.v"]

[[fault]]
name = "used_spare"
build = "sed -i -f tests/faults/checks/used_spare.sed $compact/final/bullhead_rte.v"
command = "make check-scan-shift GRADE=compact BUILD=$compact CHECK_THREADS=2"
says = "flops on no chain"
release = true
needs = ["$compact/final/bullhead_rte.v"]

[[fault]]
name = "short_core"
build = "python3 -B tests/faults/checks/short_core.py $compact/place/placed.def $compact/place/short_core.def && mv $compact/place/short_core.def $compact/place/placed.def"
command = "make check-utilization GRADE=compact BUILD=$compact CHECK_THREADS=2"
says = "FAIL  utilization"
release = true
needs = ["$compact/place/placed.def"]

[[fault]]
name = "no_clock_parasitics"
build = "python3 -B tests/faults/checks/drop_clock_parasitics.py $compact/final/bullhead_rte.spef $compact/final/no_clock.spef && mv $compact/final/no_clock.spef $compact/final/bullhead_rte.spef"
command = "make check-insertion-delay GRADE=compact BUILD=$compact CHECK_THREADS=2"
says = "loaded nets without parasitics"
release = true
needs = ["$compact/final/bullhead_rte.v", "$compact/final/bullhead_rte.spef"]

[[fault]]
name = "lanes_slvt"
build = "sed -i -f tests/faults/checks/lanes_slvt.sed $compact/final/bullhead_rte.v"
command = "make check-slvt-share GRADE=compact BUILD=$compact"
says = "FAIL  SLVT"
release = true
needs = ["$compact/final/bullhead_rte.v"]

[[fault]]
name = "swapped_windows"
build = "patch -s -p1 -d $eco < tests/faults/checks/swapped_windows.patch"
command = "make check-idle-power GRADE=compact BUILD=$compact CHECK_THREADS=2"
says = "FAIL  parked at"
release = true
needs = ["$compact/final/bullhead_rte.v", "$compact/final/bullhead_rte.spef", "$eco/tb/bullhead_rte_tb.sv"]

[[fault]]
name = "rotated_buffer"
build = "sed -i -f tests/faults/checks/rotated_buffer.sed $compact/place/placed.def && rm -f $compact/stamps/check_floorplan.*"
# the make recipe shows only the last 40 lines of a failed check, and this
# check's orientation lines stand further up, so its FAIL lines are printed
command = "make check-floorplan GRADE=compact BUILD=$compact THREADS=2 || { grep '^FAIL' $compact/logs/check_floorplan.log; exit 1; }"
says = "oriented MY R270"
release = true
needs = ["$compact/place/placed.def"]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# each bank must carry 4 mW, as in 1.0: this is added to the bank's Liberty
# power at the workload's activity. The transpose buffers' Liberty exceeds
# their 3 mW, so they get nothing (integration notes).
macro_mw.fakeram_256x64 = 1.60

# the straps and feed points of release 3.0, from make compact-power-sources
sources.VDD = [["M9", 153.080, 13.071], ["M9", 153.080, 37.071], ["M9", 153.080, 61.071], ["M9", 153.080, 85.071], ["M9", 153.080, 109.071], ["M9", 141.080, 13.071], ["M9", 141.080, 37.071], ["M9", 141.080, 61.071], ["M9", 141.080, 85.071], ["M9", 141.080, 109.071], ["M9", 129.080, 13.071], ["M9", 129.080, 37.071], ["M9", 129.080, 61.071], ["M9", 129.080, 85.071], ["M9", 129.080, 109.071], ["M9", 117.080, 13.071], ["M9", 117.080, 37.071], ["M9", 117.080, 61.071], ["M9", 117.080, 85.071], ["M9", 117.080, 109.071], ["M9", 105.080, 13.071], ["M9", 105.080, 37.071], ["M9", 105.080, 61.071], ["M9", 105.080, 85.071], ["M9", 105.080, 109.071], ["M9", 93.080, 13.071], ["M9", 93.080, 37.071], ["M9", 93.080, 61.071], ["M9", 93.080, 85.071], ["M9", 93.080, 109.071], ["M9", 81.080, 13.071], ["M9", 81.080, 37.071], ["M9", 81.080, 61.071], ["M9", 81.080, 85.071], ["M9", 81.080, 109.071], ["M9", 69.080, 13.071], ["M9", 69.080, 37.071], ["M9", 69.080, 61.071], ["M9", 69.080, 85.071], ["M9", 69.080, 109.071], ["M9", 57.080, 13.071], ["M9", 57.080, 37.071], ["M9", 57.080, 61.071], ["M9", 57.080, 85.071], ["M9", 57.080, 109.071], ["M9", 45.080, 13.071], ["M9", 45.080, 37.071], ["M9", 45.080, 61.071], ["M9", 45.080, 85.071], ["M9", 45.080, 109.071], ["M9", 33.080, 13.071], ["M9", 33.080, 37.071], ["M9", 33.080, 61.071], ["M9", 33.080, 85.071], ["M9", 33.080, 109.071], ["M9", 21.080, 13.071], ["M9", 21.080, 37.071], ["M9", 21.080, 61.071], ["M9", 21.080, 85.071], ["M9", 21.080, 109.071], ["M9", 9.080, 13.071], ["M9", 9.080, 37.071], ["M9", 9.080, 61.071], ["M9", 9.080, 85.071], ["M9", 9.080, 109.071]]
sources.VSS = [["M9", 159.080, 13.071], ["M9", 159.080, 37.071], ["M9", 159.080, 61.071], ["M9", 159.080, 85.071], ["M9", 159.080, 109.071], ["M9", 147.080, 13.071], ["M9", 147.080, 37.071], ["M9", 147.080, 61.071], ["M9", 147.080, 85.071], ["M9", 147.080, 109.071], ["M9", 135.080, 13.071], ["M9", 135.080, 37.071], ["M9", 135.080, 61.071], ["M9", 135.080, 85.071], ["M9", 135.080, 109.071], ["M9", 123.080, 13.071], ["M9", 123.080, 37.071], ["M9", 123.080, 61.071], ["M9", 123.080, 85.071], ["M9", 123.080, 109.071], ["M9", 111.080, 13.071], ["M9", 111.080, 37.071], ["M9", 111.080, 61.071], ["M9", 111.080, 85.071], ["M9", 111.080, 109.071], ["M9", 99.080, 13.071], ["M9", 99.080, 37.071], ["M9", 99.080, 61.071], ["M9", 99.080, 85.071], ["M9", 99.080, 109.071], ["M9", 87.080, 13.071], ["M9", 87.080, 37.071], ["M9", 87.080, 61.071], ["M9", 87.080, 85.071], ["M9", 87.080, 109.071], ["M9", 75.080, 13.071], ["M9", 75.080, 37.071], ["M9", 75.080, 61.071], ["M9", 75.080, 85.071], ["M9", 75.080, 109.071], ["M9", 63.080, 13.071], ["M9", 63.080, 37.071], ["M9", 63.080, 61.071], ["M9", 63.080, 85.071], ["M9", 63.080, 109.071], ["M9", 51.080, 13.071], ["M9", 51.080, 37.071], ["M9", 51.080, 61.071], ["M9", 51.080, 85.071], ["M9", 51.080, 109.071], ["M9", 39.080, 13.071], ["M9", 39.080, 37.071], ["M9", 39.080, 61.071], ["M9", 39.080, 85.071], ["M9", 39.080, 109.071], ["M9", 27.080, 13.071], ["M9", 27.080, 37.071], ["M9", 27.080, 61.071], ["M9", 27.080, 85.071], ["M9", 27.080, 109.071], ["M9", 15.080, 13.071], ["M9", 15.080, 37.071], ["M9", 15.080, 61.071], ["M9", 15.080, 85.071], ["M9", 15.080, 109.071], ["M9", 3.080, 13.071], ["M9", 3.080, 37.071], ["M9", 3.080, 61.071], ["M9", 3.080, 85.071], ["M9", 3.080, 109.071]]
