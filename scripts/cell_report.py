#!/usr/bin/env python3
# ============================================================================
# cell_report.py    Cells of a routed netlist against its synthesis
# ============================================================================
"""Count the cells of a routed netlist by origin: kept from synthesis as
they were, resized, added by the layout flow (by kind) and removed, with
the standard-cell area of each group from the slow Liberty. Spare cells and
their ties are counted apart, and every other group leaves them out."""

import argparse
import pathlib
import re
import sys

from check_floorplan import read_settings

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
KINDS = [
    ("antenna diodes", re.compile(r"^ANTENNA")),
    ("fill and taps", re.compile(r"^(FILLER|TAP|fill|tap|decap|PHY)", re.I)),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|split|buffer|max_length|wire|load_slew|max_cap|fanout|place)\d*")),
    ("port buffers", re.compile(r"^(input\d|output\d|port_buffer)")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_core_|clk_smp_|cts_)")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("macro pin ties", re.compile(r".*\.u_macro_\d+$")),
    ("other", re.compile(r".")),
]


def read_netlist(path):
    cells = {}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                cells[name] = match.group(1)
    if not cells:
        raise SystemExit("cell_report: no cell instances read from " + path)
    return cells


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--label", default="")
    parser.add_argument("--settings", default=str(pathlib.Path(__file__).resolve().parents[1] / "flow" / "settings.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    spare_prefixes = (settings["spare_prefix"], settings["switched_prefix"] + settings["spare_prefix"])
    synth = read_netlist(args.synth)
    routed = read_netlist(args.routed)
    spares = {name: master for name, master in routed.items() if name.startswith(spare_prefixes)}
    routed = {name: master for name, master in routed.items() if name not in spares}
    ties = [name for name, master in spares.items() if master == settings["spare_tie_cell"]]
    areas = read_areas(args.lib)
    missing = sorted({master for master in list(synth.values()) + list(routed.values())
                      if master not in areas and not master.startswith("RM_")})
    if missing:
        raise SystemExit("cell_report: no area for " + ", ".join(missing[:5]))

    def area(masters):
        return sum(areas.get(master, 0.0) for master in masters if not master.startswith("RM_"))

    kept = [name for name in routed if name in synth and routed[name] == synth[name]]
    changed = [name for name in routed if name in synth and routed[name] != synth[name]]
    scan = [name for name in changed if routed[name].startswith("sg13g2_sdf") and not synth[name].startswith("sg13g2_sdf")]
    resized = [name for name in changed if name not in scan]
    removed = [name for name in synth if name not in routed]
    added = {}
    for name in routed:
        if name in synth:
            continue
        for kind, pattern in KINDS:
            if pattern.match(name):
                added.setdefault(kind, []).append(name)
                break

    print("cells of %s%s" % (args.routed, " (" + args.label + ")" if args.label else ""))
    print("  %-28s %8s %12s" % ("group", "cells", "area um2"))
    print("  %-28s %8d %12.0f" % ("synthesized", len(synth), area(synth.values())))
    print("  %-28s %8d %12.0f" % ("routed, spares aside", len(routed), area(routed.values())))
    print("  %-28s %8d %12.0f" % ("kept as synthesized", len(kept), area(routed[name] for name in kept)))
    grown = sum(1 for name in resized if areas.get(routed[name], 0) > areas.get(synth[name], 0))
    print("  %-28s %8d %12.0f" % ("resized (%d up)" % grown, len(resized),
                                   area(routed[name] for name in resized) - area(synth[name] for name in resized)))
    print("  %-28s %8d %12.0f" % ("flops swapped to scan", len(scan),
                                   area(routed[name] for name in scan) - area(synth[name] for name in scan)))
    print("  %-28s %8d %12.0f" % ("removed", len(removed), -area(synth[name] for name in removed)))
    for kind, _ in KINDS:
        names = added.get(kind, [])
        print("  %-28s %8d %12.0f" % ("added: " + kind, len(names), area(routed[name] for name in names)))
    cells = [name for name in spares if name not in ties]
    print("  %-28s %8d %12.0f" % ("spare cells", len(cells), area(spares[name] for name in cells)))
    print("  %-28s %8d %12.0f" % ("spare ties", len(ties), area(spares[name] for name in ties)))


if __name__ == "__main__":
    main()
