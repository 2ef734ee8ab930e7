import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--sdc", required=True)
args = parser.parse_args()

design = json.load(sys.stdin)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1 or len(design["clocks"]) != 1:
    sys.exit("grade_design: expected the one clock clk")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period
design["flow"]["sdc"] = [args.sdc]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
