import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True, help="clk period, ns")
parser.add_argument("--accesses", required=True, help="each macro's reads and writes in release 3.1's busy window")
parser.add_argument("log")
arguments = parser.parse_args()

passes = 0
failures = 0


def check(ok, text):
    global passes, failures
    if ok:
        passes += 1
        print(f"pass  {text}")
    else:
        failures += 1
        print(f"FAIL  {text}")


def finish():
    print(f"gate_activity: {passes} passed, {failures} failed")
    sys.exit(1 if failures or not passes else 0)


windows = {}
changes = {}
first_edge = None
for line in open(arguments.log):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "FIGURE" and fields[1].endswith("_ns"):
        windows[fields[1][:-3]] = float(fields[2])
    elif len(fields) == 4 and fields[0] == "GATE":
        changes.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
    elif len(fields) == 2 and fields[0] == "EDGE":
        first_edge = float(fields[1])
if "BENCH PASS" not in open(arguments.log).read():
    check(False, f"the workload passed ({arguments.log})")
    finish()
for name in ("busy_start", "busy_end", "parked_start", "parked_end"):
    if name not in windows:
        check(False, f"FIGURE {name}_ns in {arguments.log}")
        finish()
if first_edge is None or len(changes) != 17:
    check(False, f"17 gates and the first edge recorded, found {len(changes)} gates")
    finish()


# edges at which a gate is open in [start, end): its value holds from each
# change's edge up to the next change
def open_edges(history, start, end):
    count = 0
    for index, (time, value) in enumerate(history):
        until = history[index + 1][0] if index + 1 < len(history) else math.inf
        if value != "1":
            continue
        low = max(time, start)
        high = min(until, end)
        if high > low:
            first = math.ceil((low - first_edge) / arguments.period - 1e-6)
            last = math.ceil((high - first_edge) / arguments.period - 1e-6)
            count += max(last - first, 0)
    return count


def edges(start, end):
    return math.ceil((end - first_edge) / arguments.period - 1e-6) - math.ceil((start - first_edge) / arguments.period - 1e-6)


# release 3.1's reads and writes in the busy window, each macro's by its wrapper
accesses = {}
for line in open(arguments.accesses):
    if line.startswith("#") or not line.strip():
        continue
    macro, power, reads, writes = line.strip().split(",")
    accesses[macro.rsplit(".u_macro", 1)[0]] = (int(reads), int(writes))

parked = edges(windows["parked_start"], windows["parked_end"])
busy = edges(windows["busy_start"], windows["busy_end"])
for gate, history in sorted(changes.items()):
    if any(value not in "01" for _, value in history if _ >= windows["busy_start"]):
        check(False, f"{gate} enable known from the busy window on")
        continue
    name = gate.replace("bullhead_rte_tb.dut.", "")
    opened = open_edges(history, windows["parked_start"], windows["parked_end"])
    check(opened == 0, f"{name} open at {opened} of {parked} edges of the parked window")
    wrapper, _, port = name.rpartition(".")
    if wrapper in accesses:
        reads, writes = accesses[wrapper]
        allowed = {"u_read_gate": reads, "u_write_gate": writes, "u_access_gate": reads + writes}[port]
        opened = open_edges(history, windows["busy_start"], windows["busy_end"])
        check(opened <= allowed + 1,
              f"{name} open at {opened} of {busy} edges of the busy window, 3.1's macro took {allowed} accesses there")
finish()
