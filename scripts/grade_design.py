#!/usr/bin/env python3
# ============================================================================
# grade_design.py    Design description of a speed grade
# ============================================================================
"""Write a copy of design.json with the core clock at another period. The
sign-off command runs the bench at the first clock's period, so the copy
also sets the bench's period of the grade."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--period", type=float, required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as file:
    design = json.load(file)

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit("grade_design: %d clocks named %s" % (len(clocks), args.clock))
if design["clocks"][0] is not clocks[0]:
    raise SystemExit("grade_design: %s is not the first clock, whose period the bench takes" % args.clock)
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

with open(args.target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
