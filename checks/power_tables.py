import argparse
import collections
import csv as csv_format
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instances", required=True, help="the power of each instance, from scripts/power_breakdown.tcl")
parser.add_argument("--saif", required=True, help="the window's activity by cell pin")
parser.add_argument("--title", required=True)
parser.add_argument("--output", required=True, help="tables in reStructuredText")
parser.add_argument("--csv", required=True, help="the figures of each table, one row a line")
arguments = parser.parse_args()


def fail(message):
    print(f"power_tables: FAIL {message}")
    sys.exit(1)


# activity of every cell pin in the window
duration = None
activity = {}
path = []
for line in open(arguments.saif):
    text = line.strip()
    if text.startswith("(DURATION "):
        duration = float(text.split()[1].rstrip(")"))
    elif text.startswith("(TIMESCALE "):
        scale = text.split(None, 1)[1].rstrip(")").replace(" ", "")
        if scale != "1ps":
            fail(f"timescale {scale}, not 1 ps")
    elif text.startswith("(INSTANCE "):
        path.append(text.split(None, 1)[1].replace("\\", ""))
    elif text == "(NET":
        path.append(None)
    elif text == ")":
        if path:
            path.pop()
    elif path and path[-1] is None and "(T0" in text:
        pin, rest = text[1:].split(None, 1)
        fields = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", rest))
        activity[(path[-2], pin.replace("\\", ""))] = (float(fields["T1"]), int(fields["TC"]))
if not duration or not activity:
    fail(f"no duration or pin activity in {arguments.saif}")
cycles = duration / 1000.0

# power of each instance, and of each register with only its clock pin toggling
power = {}
clock_pin = {}
for line in open(arguments.instances):
    fields = line.split()
    if fields[0] == "power" and len(fields) == 6:
        power[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]))
    elif fields[0] == "clock_pin" and len(fields) == 4:
        clock_pin[fields[1]] = float(fields[3])
    else:
        fail(f"line not understood in {arguments.instances}: {line.strip()}")

cells, assigns = netlist.read(arguments.netlist)
if len(cells) != len(power):
    fail(f"{len(cells)} cells in the netlist, {len(power)} in {arguments.instances}")
for master, name, pins in cells:
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "fake")) and name not in clock_pin:
        fail(f"no clock-pin power for register {name}")

OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
masters = {}
drivers = {}
loads = collections.defaultdict(list)
for master, name, pins in cells:
    masters[name] = master
    for pin, net in pins.items():
        if pin.split("[")[0] in OUTPUTS:
            drivers[net] = name
        else:
            loads[net].append((name, pin))
for left, right in assigns:
    loads[right].extend(loads.get(left, []))


def outputs(name, pins):
    return [net for pin, net in pins.items() if pin.split("[")[0] in OUTPUTS]


pins_of = {name: pins for _, name, pins in cells}

# the clock network: buffers, inverters and gates reached from the clock
# port through clock pins and the gates' outputs
clock_tree = set()
frontier = ["clk"]
seen_nets = set()
while frontier:
    net = frontier.pop()
    if net in seen_nets:
        continue
    seen_nets.add(net)
    for name, pin in loads.get(net, []):
        master = masters[name]
        if master.startswith(("BUF", "INV", "HB", "CKINV")) or (master.startswith("ICG") and pin == "CLK"):
            clock_tree.add(name)
            frontier.extend(outputs(name, pins_of[name]))
if not clock_tree:
    fail("no clock network reached from port clk")


def klass(name, master):
    if master in MACROS:
        return "macro"
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith(("TAPCELL", "DECAP", "FILLER")):
        return "taps and end caps"
    if name in clock_pin:
        return "register"
    if master.startswith("ICG"):
        return "clock gates"
    if name in clock_tree:
        return "clock tree buffers"
    return "combinational logic"


UNITS = [
    ("u_fwd_lane.g_column", "forward lane, MAC columns"),
    ("u_fwd_lane.u_staging", "forward lane, staging"),
    ("u_fwd_lane.u_scaling", "forward lane, scaling"),
    ("u_fwd_lane.g_transpose", "forward lane, transpose control and sequencer"),
    ("u_fwd_lane.u_sequencer", "forward lane, transpose control and sequencer"),
    ("u_fwd_lane.", "forward lane, other"),
    ("u_inv_lane.g_column", "inverse lane, MAC columns"),
    ("u_inv_lane.u_staging", "inverse lane, staging"),
    ("u_inv_lane.u_scaling", "inverse lane, scaling"),
    ("u_inv_lane.g_transpose", "inverse lane, transpose control and sequencer"),
    ("u_inv_lane.u_sequencer", "inverse lane, transpose control and sequencer"),
    ("u_inv_lane.", "inverse lane, other"),
    ("u_coef_table.", "coefficient table and broadcast"),
    ("u_residual_banks.", "residual banks and their control"),
    ("u_scheduler.", "scheduler and scoreboard"),
    ("u_scoreboard.", "scheduler and scoreboard"),
    ("u_distortion.", "distortion"),
    ("u_desc_in.", "stream ports"),
    ("u_residual_in.", "stream ports"),
    ("u_coef_out.", "stream ports"),
    ("u_dq_in.", "stream ports"),
    ("u_recon_out.", "stream ports"),
    ("u_axi_regs.", "register file"),
    ("u_axi_clock_gate.", "register file"),
    ("spare_", "spare cells"),
]


def own_unit(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


# a cell outside the units belongs to the unit that most of its loads
# belong to, through buffers, hold buffers and the clock tree
unit_cache = {}


def unit_of(name, depth=0):
    if name in unit_cache:
        return unit_cache[name]
    unit = own_unit(name)
    if unit is None and depth < 40:
        votes = collections.Counter()
        for net in outputs(name, pins_of[name]):
            for load, _ in loads.get(net, []):
                votes[unit_of(load, depth + 1)] += 1
        votes.pop("top level", None)
        if votes:
            best, count = votes.most_common(1)[0]
            unit = best if count >= 0.6 * sum(votes.values()) else "clock tree shared by units" if name in clock_tree else "top level"
    unit = unit or "top level"
    unit_cache[name] = unit
    return unit


sys.setrecursionlimit(10000)
CLASSES = ["clock tree buffers", "clock gates", "register clock pins", "register internal", "register output nets",
           "combinational logic", "hold buffers", "spare cells", "leakage"]
by_class = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
counts = collections.Counter()
macros = []
for master, name, pins in cells:
    if name not in power:
        fail(f"no power for {name}")
    _, internal, switching, leakage = power[name]
    kind = klass(name, master)
    if kind == "macro":
        macros.append((name, master, internal, switching, leakage))
        continue
    unit = unit_of(name)
    counts[kind] += 1
    shares = {}
    if kind == "register":
        clock = clock_pin[name]
        shares = {"register clock pins": clock, "register internal": internal - clock, "register output nets": switching}
    elif kind == "taps and end caps":
        shares = {"combinational logic": internal + switching}
    else:
        shares = {kind: internal + switching}
    shares["leakage"] = leakage
    for key, value in shares.items():
        by_class[key] += value
        by_unit[unit][key] += value

cell_total = sum(by_class.values())
macro_total = sum(internal + switching + leakage for _, _, internal, switching, leakage in macros)
mw = 1000.0
lines = [arguments.title, "~" * len(arguments.title), ""]
csv = []


def table(header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


lines.append(f"Standard cells {cell_total * mw:.3f} mW and macros {macro_total * mw:.3f} mW over {cycles:.0f} cycles.")
lines.append("")
rows = []
for kind in CLASSES:
    value = by_class[kind]
    cells_count = {"register clock pins": counts["register"], "register internal": counts["register"],
                   "register output nets": counts["register"], "leakage": ""}.get(kind, counts[kind])
    rows.append([kind, f"{cells_count:,}" if cells_count != "" else "", f"{value * mw:.3f}", f"{100 * value / cell_total:.1f}%"])
    csv.append(["class", kind, f"{value * mw:.4f}"])
rows.append(["total", f"{sum(counts.values()):,}", f"{cell_total * mw:.3f}", "100%"])
table(["class", "cells", "mW", "share"], rows)

units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
short = {"clock tree buffers": "tree", "clock gates": "gates", "register clock pins": "reg clock",
         "register internal": "reg internal", "register output nets": "reg out", "combinational logic": "logic",
         "hold buffers": "hold", "spare cells": "spare", "leakage": "leak"}
rows = []
for unit in units:
    total = sum(by_unit[unit].values())
    rows.append([unit, f"{total * mw:.3f}"] + [f"{by_unit[unit][kind] * mw:.3f}" for kind in CLASSES])
    csv.append(["unit", unit, f"{total * mw:.4f}"] + [f"{by_unit[unit][kind] * mw:.4f}" for kind in CLASSES])
table(["unit", "mW"] + [short[kind] for kind in CLASSES], rows)


def share(name, pin):
    record = activity.get((name, pin))
    if record is None:
        fail(f"no activity for {name}/{pin}")
    return record[0] / duration


rows = []
for name, master, internal, switching, leakage in sorted(macros):
    if master == "fakeram_256x64":
        access, write = share(name, "ce_in"), share(name, "we_in")
        read = access - write
    else:
        read, write = share(name, "ren_in"), share(name, "wen_in")
    total = internal + switching + leakage
    rows.append([name, master, f"{total * mw:.3f}", f"{100 * read:.1f}%", f"{100 * write:.1f}%",
                 f"{read * cycles:.0f}", f"{write * cycles:.0f}"])
    csv.append(["macro", name, f"{total * mw:.4f}", f"{read * cycles:.0f}", f"{write * cycles:.0f}"])
table(["macro", "type", "mW", "read", "written", "reads", "writes"], rows)

# each clock gate: the share of cycles it is open against the share in
# which its registers take a new value (the busiest register's rate, which
# is a lower bound of the share in which any of them changes)
gates = []
for master, name, pins in cells:
    if not master.startswith("ICG"):
        continue
    registers = []
    frontier = [pins["GCLK"]]
    while frontier:
        net = frontier.pop()
        for load, pin in loads.get(net, []):
            if load in clock_pin and pin == "CLK":
                registers.append(load)
            elif load in clock_tree and not masters[load].startswith("ICG"):
                frontier.extend(outputs(load, pins_of[load]))
    open_share = share(name, "ENA") if (name, "ENA") in activity else 0.0
    rates = [activity.get((register, "QN"), (0, 0))[1] / cycles for register in registers]
    busiest = max(rates) if rates else 0.0
    mean = sum(rates) / len(rates) if rates else 0.0
    clock_power = sum(clock_pin[register] for register in registers)
    gates.append((name, len(registers), open_share, busiest, mean, clock_power))
    csv.append(["gate", name, len(registers), f"{open_share:.4f}", f"{busiest:.4f}", f"{mean:.4f}", f"{clock_power * mw:.4f}"])
gates.sort(key=lambda gate: -(gate[5] * max(gate[2] - gate[3], 0.0)))
rows = [[name, f"{count}", f"{100 * open_share:.1f}%", f"{100 * busiest:.1f}%", f"{100 * mean:.1f}%", f"{clock_power * mw:.3f}"]
        for name, count, open_share, busiest, mean, clock_power in gates[:25]]
lines.append(f"{len(gates)} clock gates; the 25 whose registers' clock pins draw most while the gate is open with no new value:")
lines.append("")
table(["gate", "registers", "open", "busiest register", "mean register", "clock pins mW"], rows)

with open(arguments.output, "w") as file:
    file.write("\n".join(lines) + "\n")
with open(arguments.csv, "w", newline="") as file:
    csv_format.writer(file).writerows(csv)
print(f"power_tables: {cell_total * mw:.3f} mW standard cells, {macro_total * mw:.3f} mW macros, {len(gates)} gates, {len(macros)} macros")
