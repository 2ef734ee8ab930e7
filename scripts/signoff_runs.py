import argparse
import csv
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--peaks", required=True, help="measured peak memory of each run, MB, by release")
parser.add_argument("--keep-free", type=float, default=15.0, help="share of the machine's memory kept free, percent")
parser.add_argument("--output", required=True, help="file for the peaks measured in this run")
parser.add_argument("--build", required=True)
parser.add_argument("--like", action="append", default=[], help="NEW=OLD: a release not yet measured takes the peak of OLD")
parser.add_argument("releases", nargs="+")
arguments = parser.parse_args()


def meminfo():
    figures = {}
    with open("/proc/meminfo") as file:
        for line in file:
            name, value = line.split(":", 1)
            figures[name] = int(value.split()[0]) // 1024
    return figures


# proportional set size, so that pages shared between the tools of a run
# count once
def process_tree_mb(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as file:
                parent = int(file.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry))
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack += children.get(pid, [])
        try:
            with open(f"/proc/{pid}/smaps_rollup") as file:
                for line in file:
                    if line.startswith("Pss:"):
                        total += int(line.split()[1])
        except (OSError, IndexError, ValueError):
            pass
    return total // 1024


with open(arguments.peaks) as file:
    known = {row["release"]: int(row["peak_mb"]) for row in csv.DictReader(line for line in file if not line.startswith("#"))}
for entry in arguments.like:
    new, old = entry.split("=")
    if new not in known and old in known:
        known[new] = known[old]
        print(f"signoff_runs: {new} has no measured peak and takes that of {old}, {known[old]} MB")
missing = [release for release in arguments.releases if release not in known]
if missing:
    print(f"signoff_runs: no measured peak for {' '.join(missing)} in {arguments.peaks}")
    sys.exit(1)

# a run starts when the peaks of the runs under way and its own fit in the
# memory that is free now, less the share kept free; one run always may
start = meminfo()
budget = start["MemAvailable"] - start["MemTotal"] * arguments.keep_free / 100
print(f"signoff_runs: {start['MemTotal']} MB, {start['MemAvailable']} MB free, {budget:.0f} MB for the runs")

waiting = list(arguments.releases)
running = {}
measured = {release: 0 for release in arguments.releases}
failed = []
peak_used = 0
least_free = start["MemAvailable"]
while waiting or running:
    while waiting and (not running or sum(known[release] for release in running) + known[waiting[0]] <= budget):
        release = waiting.pop(0)
        log = open(os.path.join(arguments.build, f"signoff_{release}.make.log"), "w")
        running[release] = subprocess.Popen(["make", "--no-print-directory", f"BUILD={arguments.build}", f"signoff-run-{release}"],
                                            stdout=log, stderr=subprocess.STDOUT)
        print(f"signoff_runs: {release} started with {', '.join(running)} under way")
        sys.stdout.flush()
    time.sleep(5)
    figures = meminfo()
    peak_used = max(peak_used, figures["MemTotal"] - figures["MemAvailable"])
    least_free = min(least_free, figures["MemAvailable"])
    for release, process in list(running.items()):
        measured[release] = max(measured[release], process_tree_mb(process.pid))
        if process.poll() is not None:
            if process.returncode:
                failed.append(release)
            print(f"signoff_runs: {release} ended with exit {process.returncode}, peak {measured[release]} MB")
            sys.stdout.flush()
            del running[release]

with open(arguments.output, "w") as file:
    file.write("release,peak_mb\n")
    for release in arguments.releases:
        file.write(f"{release},{measured[release]}\n")
print(f"signoff_runs: peak memory in use {peak_used} MB, least free {least_free} MB of {start['MemTotal']} MB")
sys.exit(1 if failed else 0)
