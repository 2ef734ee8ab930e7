include = "signoff/bullhead_rte_compact.limits.toml"
name = "bullhead_rte_compact-lp41"
design = "$compact_lp41/design.json"

[vars]
build = "build/flow"
eco = "build/eco"
compact = "build/compact"
compact_eco = "build/compact_eco"
compact_lp = "build/compact_lp"
compact_lp41 = "build/compact_lp41"

# release 4.1: release 4.0 with every ERROR bit and count set within 64
# cycles of its port event and scan_en timed in shift, laid out anew by 4.0's
# flow in 3.0's outline and pins
[files]
synth = "$compact_lp41/synth/bullhead_rte.v"
def = "$compact_lp41/final/bullhead_rte.def"
gds = "$compact_lp41/final/bullhead_rte.gds"

# release 4.0's power goals hold for 4.1: sign-off's power less the macros'
# add-ons below 3.1's 69.32 - 6.40 mW, and the standard cells, sign-off's
# power less the macros', at most 90% of 3.1's 69.32 - 37.94 mW
[[goal]]
figure = "power_less_addons_mw"
value = "power_mw - 4 * 3.38 - 4 * 1.87"
max = 62.92

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.25

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/4.1/shift.sdc"]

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
files = ["model/rte_model_pkg.sv", "$compact_lp41/tb/rte_tb_pkg.sv", "$compact_lp41/tb/rte_tb_quantizer.sv", "$compact_lp41/tb/bullhead_rte_tb.sv", "$compact_lp41/tb/bullhead_rte_gate_tb.sv"]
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
reason = "the only writable bits are CONTROL bits 1:0 and ERROR bits 3:0, so write data above bit 3 and the strobes of bytes 1 to 3 change nothing (Bullhead-RTE interface, Registers)"

[[allow]]
what = "constant_output"
names = ["cost_data[54]", "cost_data[55]", "cost_data[56]", "cost_data[57]", "cost_data[58]", "cost_data[59]",
         "cost_data[60]", "cost_data[61]", "cost_data[62]", "cost_data[63]"]
reason = "cost record bits 63:54 are zero (Bullhead-RTE interface, Cost records)"

# hand-off views of release 4.1
[[rebuilt]]
committed = "views/4.1/bullhead_rte.lef"
built = "$compact_lp41/views/bullhead_rte.lef"

[[rebuilt]]
committed = "views/4.1/bullhead_rte_*.lib"
built = "$compact_lp41/views/bullhead_rte_*.lib"

# the project's own checks on the 4.1 layout, each planted again by a release
# run
[[fault]]
name = "scan_enable_low"
build = "sed -i -f tests/faults/checks/scan_enable_low.sed $compact_lp41/final/bullhead_rte.v"
command = "make check-scan-shift GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp CHECK_THREADS=2"
says = "pattern bits wrong"
release = true
needs = ["$compact_lp41/final/bullhead_rte.v"]

[[fault]]
name = "used_spare"
build = "sed -i -f tests/faults/checks/used_spare.sed $compact_lp41/final/bullhead_rte.v"
command = "make check-scan-shift GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp CHECK_THREADS=2"
says = "flops on no chain"
release = true
needs = ["$compact_lp41/final/bullhead_rte.v"]

[[fault]]
name = "short_core"
build = "python3 -B tests/faults/checks/short_core.py $compact_lp41/place/placed.def $compact_lp41/place/short_core.def && mv $compact_lp41/place/short_core.def $compact_lp41/place/placed.def"
command = "make check-utilization GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp CHECK_THREADS=2"
says = "FAIL  utilization"
release = true
needs = ["$compact_lp41/place/placed.def"]

[[fault]]
name = "no_clock_parasitics"
build = "python3 -B tests/faults/checks/drop_clock_parasitics.py $compact_lp41/final/bullhead_rte.spef $compact_lp41/final/no_clock.spef && mv $compact_lp41/final/no_clock.spef $compact_lp41/final/bullhead_rte.spef"
command = "make check-insertion-delay GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp CHECK_THREADS=2"
says = "loaded nets without parasitics"
release = true
needs = ["$compact_lp41/final/bullhead_rte.v", "$compact_lp41/final/bullhead_rte.spef"]

[[fault]]
name = "lanes_slvt"
build = "sed -i -f tests/faults/checks/lanes_slvt.sed $compact_lp41/final/bullhead_rte.v"
command = "make check-slvt-share GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp"
says = "FAIL  SLVT"
release = true
needs = ["$compact_lp41/final/bullhead_rte.v"]

[[fault]]
name = "swapped_windows"
build = "patch -s -p1 -d $compact_lp41 < tests/faults/checks/swapped_windows.patch"
command = "make check-idle-power GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp CHECK_THREADS=2"
says = "FAIL  parked at"
release = true
needs = ["$compact_lp41/final/bullhead_rte.v", "$compact_lp41/final/bullhead_rte.spef", "$compact_lp41/tb/bullhead_rte_tb.sv"]

[[fault]]
name = "rotated_buffer"
build = "sed -i -f tests/faults/checks/rotated_buffer.sed $compact_lp41/place/placed.def && rm -f $compact_lp41/stamps/check_floorplan.*"
# the make recipe shows only the last 40 lines of a failed check, and this
# check's orientation lines stand further up, so its FAIL lines are printed
command = "make check-floorplan GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp THREADS=2 || { grep '^FAIL' $compact_lp41/logs/check_floorplan.log; exit 1; }"
says = "oriented MY R270"
release = true
needs = ["$compact_lp41/place/placed.def"]

[[fault]]
name = "open_inverse_gate"
build = "patch -s -p1 -d $compact_lp41 < tests/faults/checks/open_inverse_gate.patch"
command = "make check-gate-activity GRADE=lp LP_RELEASE=4.1 BUILD=$compact_lp41 ECO_BUILD=$eco COMPACT_ECO_BUILD=$compact_eco LP_BUILD=$compact_lp CHECK_THREADS=2"
says = "FAIL  u_inv_lane.u_clock_gate open"
release = true
needs = ["$compact_lp41/rtl/rte_lane.sv", "$compact_lp41/tb/bullhead_rte_tb.sv"]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# each bank must carry 4 mW and each transpose buffer 3 mW for the drop, as in
# 1.0, whatever their access gates save: each type's add-on is its figure less
# the Liberty power of its least loaded instance in the own idle-power check's
# busy window on the 4.0 layout (bank 3, 0.626 mW; the forward lane's buffer
# 0, 1.139 mW), rounded up, which 4.1 keeps because its macros see 4.0's accesses, which overstates the others by at most 0.020 and
# 0.002 mW (integration notes)
macro_mw.fakeram_256x64 = 3.38
macro_mw.fakeregfile_128x64 = 1.87

# the straps and feed points of release 3.0, whose grid 4.0 keeps, from make compact-power-sources
sources.VDD = [["M9", 153.080, 13.071], ["M9", 153.080, 37.071], ["M9", 153.080, 61.071], ["M9", 153.080, 85.071], ["M9", 153.080, 109.071], ["M9", 141.080, 13.071], ["M9", 141.080, 37.071], ["M9", 141.080, 61.071], ["M9", 141.080, 85.071], ["M9", 141.080, 109.071], ["M9", 129.080, 13.071], ["M9", 129.080, 37.071], ["M9", 129.080, 61.071], ["M9", 129.080, 85.071], ["M9", 129.080, 109.071], ["M9", 117.080, 13.071], ["M9", 117.080, 37.071], ["M9", 117.080, 61.071], ["M9", 117.080, 85.071], ["M9", 117.080, 109.071], ["M9", 105.080, 13.071], ["M9", 105.080, 37.071], ["M9", 105.080, 61.071], ["M9", 105.080, 85.071], ["M9", 105.080, 109.071], ["M9", 93.080, 13.071], ["M9", 93.080, 37.071], ["M9", 93.080, 61.071], ["M9", 93.080, 85.071], ["M9", 93.080, 109.071], ["M9", 81.080, 13.071], ["M9", 81.080, 37.071], ["M9", 81.080, 61.071], ["M9", 81.080, 85.071], ["M9", 81.080, 109.071], ["M9", 69.080, 13.071], ["M9", 69.080, 37.071], ["M9", 69.080, 61.071], ["M9", 69.080, 85.071], ["M9", 69.080, 109.071], ["M9", 57.080, 13.071], ["M9", 57.080, 37.071], ["M9", 57.080, 61.071], ["M9", 57.080, 85.071], ["M9", 57.080, 109.071], ["M9", 45.080, 13.071], ["M9", 45.080, 37.071], ["M9", 45.080, 61.071], ["M9", 45.080, 85.071], ["M9", 45.080, 109.071], ["M9", 33.080, 13.071], ["M9", 33.080, 37.071], ["M9", 33.080, 61.071], ["M9", 33.080, 85.071], ["M9", 33.080, 109.071], ["M9", 21.080, 13.071], ["M9", 21.080, 37.071], ["M9", 21.080, 61.071], ["M9", 21.080, 85.071], ["M9", 21.080, 109.071], ["M9", 9.080, 13.071], ["M9", 9.080, 37.071], ["M9", 9.080, 61.071], ["M9", 9.080, 85.071], ["M9", 9.080, 109.071]]
sources.VSS = [["M9", 159.080, 13.071], ["M9", 159.080, 37.071], ["M9", 159.080, 61.071], ["M9", 159.080, 85.071], ["M9", 159.080, 109.071], ["M9", 147.080, 13.071], ["M9", 147.080, 37.071], ["M9", 147.080, 61.071], ["M9", 147.080, 85.071], ["M9", 147.080, 109.071], ["M9", 135.080, 13.071], ["M9", 135.080, 37.071], ["M9", 135.080, 61.071], ["M9", 135.080, 85.071], ["M9", 135.080, 109.071], ["M9", 123.080, 13.071], ["M9", 123.080, 37.071], ["M9", 123.080, 61.071], ["M9", 123.080, 85.071], ["M9", 123.080, 109.071], ["M9", 111.080, 13.071], ["M9", 111.080, 37.071], ["M9", 111.080, 61.071], ["M9", 111.080, 85.071], ["M9", 111.080, 109.071], ["M9", 99.080, 13.071], ["M9", 99.080, 37.071], ["M9", 99.080, 61.071], ["M9", 99.080, 85.071], ["M9", 99.080, 109.071], ["M9", 87.080, 13.071], ["M9", 87.080, 37.071], ["M9", 87.080, 61.071], ["M9", 87.080, 85.071], ["M9", 87.080, 109.071], ["M9", 75.080, 13.071], ["M9", 75.080, 37.071], ["M9", 75.080, 61.071], ["M9", 75.080, 85.071], ["M9", 75.080, 109.071], ["M9", 63.080, 13.071], ["M9", 63.080, 37.071], ["M9", 63.080, 61.071], ["M9", 63.080, 85.071], ["M9", 63.080, 109.071], ["M9", 51.080, 13.071], ["M9", 51.080, 37.071], ["M9", 51.080, 61.071], ["M9", 51.080, 85.071], ["M9", 51.080, 109.071], ["M9", 39.080, 13.071], ["M9", 39.080, 37.071], ["M9", 39.080, 61.071], ["M9", 39.080, 85.071], ["M9", 39.080, 109.071], ["M9", 27.080, 13.071], ["M9", 27.080, 37.071], ["M9", 27.080, 61.071], ["M9", 27.080, 85.071], ["M9", 27.080, 109.071], ["M9", 15.080, 13.071], ["M9", 15.080, 37.071], ["M9", 15.080, 61.071], ["M9", 15.080, 85.071], ["M9", 15.080, 109.071], ["M9", 3.080, 13.071], ["M9", 3.080, 37.071], ["M9", 3.080, 61.071], ["M9", 3.080, 85.071], ["M9", 3.080, 109.071]]
