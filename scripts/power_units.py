#!/usr/bin/env python3
# ============================================================================
# power_units.py    Power by group and unit, register load share
# ============================================================================

import argparse
import csv
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = [
    ("clock", "Clock network", "clock_power_mw"),
    ("register", "Registers", "sequential_power_mw"),
    ("logic", "Combinational", "combinational_power_mw"),
    ("macro", "Macros", "macro_power_mw"),
]
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_NAME = re.compile(r"(clkbuf_|clk_core_|clk_smp_)")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
TOLERANCE_MW = 0.001
BANDS = [(0.0, "0%"), (1.0, "Up to 1%"), (10.0, "1 to 10%"), (25.0, "10 to 25%"), (math.inf, "Over 25%")]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------
def group_of(instance, cell):
    if not cell.startswith("sg13g2_"):
        return "macro"
    if CLOCK_GATE.match(cell) or CLOCK_NAME.match(instance.rpartition(".")[2]):
        return "clock"
    if FLOP.match(cell):
        return "register"
    return "logic"


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    cells = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != HEADER:
                raise InputError(f"{path}: the header is not {' '.join(HEADER)}")
            for row in reader:
                line = reader.line_num
                if len(row) != len(HEADER):
                    raise InputError(f"{path}:{line}: {len(row)} fields, expected {len(HEADER)}")
                try:
                    internal, switching, leakage, total = (float(value) for value in row[2:])
                except ValueError:
                    raise InputError(f"{path}:{line}: a power field is not a number")
                if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
                    raise InputError(f"{path}:{line}: total {total:g} W is not the sum of its parts")
                if row[0] in cells:
                    raise InputError(f"{path}:{line}: {row[0]} appears twice")
                cells[row[0]] = (row[1], total * 1e3)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {name: float(figures[name]) for name in ["power_mw"] + [group[2] for group in GROUPS]}
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figure {error}")


# Every line up to the last setting must be one, so the loop that applies
# them at the end of the file is the only text skipped.
def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    last = max((number for number, line in enumerate(lines) if line.startswith("set ")), default=-1)
    if last < 0:
        raise InputError(f"{path}: no pin activity")
    activity = {}
    for number, line in enumerate(lines[:last + 1], 1):
        match = ACTIVITY.fullmatch(line)
        if not match:
            raise InputError(f"{path}:{number}: not a pin activity")
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            raise InputError(f"{path}:{number}: the toggle rate is not a number")
    return activity


GENERATE_SCOPE = re.compile(r"g_\w+\[\d+\]")


# A unit is the instance path above the flop. Generate blocks (g_name[i])
# are no instances, so they join the register's name without their index:
# u_corr_taps.g_group[0].g_tap[3].acc_i[7] is register g_group.g_tap.acc_i
# of unit u_corr_taps.
def register_name(instance):
    unit, _, leaf = instance.rpartition(".")
    scopes = []
    while unit:
        head, _, last = unit.rpartition(".")
        if not GENERATE_SCOPE.fullmatch(last):
            break
        scopes.insert(0, last.partition("[")[0])
        unit = head
    return unit or "sts_top", ".".join(scopes + [re.sub(r"[\[$].*", "", leaf)])


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
def summarize(folder, with_activity, clocks, clock_of, unit_clock, first, clock_rules):
    cells = read_instances(folder)
    figures = read_figures(folder)

    groups = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    flops = {}
    for instance, (cell, power) in cells.items():
        group = group_of(instance, cell)
        groups[group][0] += 1
        groups[group][1] += power
        if group == "register":
            unit, register = register_name(instance)
            units[unit][0] += 1
            units[unit][1] += power
            flops[instance] = (unit, register, power)

    checks = [("power_mw", "total", sum(power for _, power in groups.values()))]
    checks += [(figure, label, groups[key][1]) for key, label, figure in GROUPS]
    for figure, label, found in checks:
        if abs(found - figures[figure]) > TOLERANCE_MW:
            raise InputError(f"{folder}: {label} {found:.4f} mW from the instances, "
                             f"report.json {figure} {figures[figure]:.4f} mW")

    registers = bands = None
    if with_activity:
        activity = read_activity(folder)
        rates = {}
        for clock in clocks:
            if not activity.get(clock):
                raise InputError(f"{folder}: no toggle rate for the clock port {clock}")
            rates[clock] = activity[clock]
        registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        bands = defaultdict(lambda: [0, 0.0])
        for instance, (unit, register, power) in flops.items():
            try:
                clocked, changed = activity[instance + ".CLK"], activity[instance + ".Q"]
            except KeyError as error:
                raise InputError(f"{folder}: no activity for {error.args[0]}")
            # A flop takes the clock found for it in the first folder, since
            # behind a clock gate its pin sees fewer edges than the root. A
            # flop that the first folder doesn't hold, or whose rate is no
            # root's, takes the one clock of its unit's flops there.
            if instance not in clock_of:
                found = [clock for pattern, clock in clock_rules if fnmatch.fnmatchcase(instance, pattern)][:1]
                if not found:
                    found = [clock for clock, rate in rates.items() if math.isclose(clocked, rate, rel_tol=1e-4)]
                if len(found) != 1:
                    found = sorted(unit_clock.get(unit, ()))
                if len(found) != 1:
                    raise InputError(f"{folder}: the clock of {instance} can't be told from its rate {clocked:g}")
                clock_of[instance] = found[0]
            if first:
                unit_clock[unit].add(clock_of[instance])
            rate = rates[clock_of[instance]]
            entry = registers[(unit, register)]
            share = changed / (rate / 2) * 100
            entry[0] += 1
            entry[1] += power
            entry[2] += clocked / rate * 100
            entry[3] += share
            entry[4] = max(entry[4], share)
            band = next(label for limit, label in BANDS if share <= limit)
            bands[band][0] += 1
            bands[band][1] += power
    return groups, units, registers, bands


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def columns(names, labels):
    if len(names) == 1:
        return labels
    return [f"{label} {name}" for label in labels for name in names]


def values(runs, key, formats):
    found = [run.get(key) for run in runs]
    return ["-" if entry is None else format_(entry) for format_ in formats for entry in found]


def change(runs, key, index):
    if len(runs) == 1:
        return []
    old, new = (run.get(key) for run in runs)
    if not old or not new:
        return ["-"]
    return [f"{(new[index] - old[index]) / old[index] * 100:+.1f}"]


def print_tables(names, results, min_flops):
    tail = ["Change %"] if len(names) > 1 else []

    groups = [dict(result[0]) for result in results]
    print("Power by group, in mW.")
    print()
    formats = [lambda e: f"{e[0]:,}", lambda e: f"{e[1]:.2f}"]
    rows = [[label] + values(groups, key, formats) + change(groups, key, 1) for key, label, _ in GROUPS]
    sums = [{"all": [sum(e[0] for e in run.values()), sum(e[1] for e in run.values())]} for run in groups]
    rows.append(["Total"] + values(sums, "all", formats) + change(sums, "all", 1))
    print("\n".join(table(["Group"] + columns(names, ["Cells", "mW"]) + tail, rows)))
    print()

    units = [dict(result[1]) for result in results]
    print("Register power by unit, the instance path of the flops. Combinational cells carry no unit name.")
    print()
    formats = [lambda e: f"{e[0]:,}", lambda e: f"{e[1]:.3f}", lambda e: f"{e[1] / e[0] * 1e3:.2f}"]
    rows = [[f"``{unit}``"] + values(units, unit, formats) + change(units, unit, 1)
            for unit in sorted(set().union(*units))]
    sums = [{"all": [sum(e[0] for e in run.values()), sum(e[1] for e in run.values())]} for run in units]
    rows.append(["Total"] + values(sums, "all", formats) + change(sums, "all", 1))
    print("\n".join(table(["Unit"] + columns(names, ["Flops", "mW", "uW/flop"]) + tail, rows)))

    if results[0][2] is None:
        return
    print()
    print(f"Share of clock cycles in which a register is clocked and in which its flops change, in %, by "
          f"register of {min_flops} flops or more. Changed is the mean over the flops, busiest the most "
          f"active flop.")
    print()
    registers = []
    for result in results:
        merged = {}
        for (unit, register), entry in result[2].items():
            key = (unit, register if entry[0] >= min_flops else "other")
            count, power, clocked, changed, busiest = merged.get(key, [0, 0.0, 0.0, 0.0, 0.0])
            merged[key] = [count + entry[0], power + entry[1], clocked + entry[2], changed + entry[3],
                           max(busiest, entry[4])]
        registers.append(merged)
    formats = [lambda e: f"{e[0]:,}", lambda e: f"{e[1]:.3f}", lambda e: f"{e[2] / e[0]:.1f}",
               lambda e: f"{e[3] / e[0]:.2f}", lambda e: f"{e[4]:.2f}"]
    rows = []
    for key in sorted(set().union(*registers), key=lambda key: (key[0], key[1] == "other", key[1])):
        register = "other" if key[1] == "other" else f"``{key[1]}``"
        rows.append([f"``{key[0]}``", register] + values(registers, key, formats))
    print("\n".join(table(["Unit", "Register"] + columns(names, ["Flops", "mW", "Clocked", "Changed", "Busiest"]),
                          rows)))
    print()

    bands = [dict(result[3]) for result in results]
    print("Flops by the share of clock cycles in which they change.")
    print()
    rows = [[label] + values(bands, label, [lambda e: f"{e[0]:,}", lambda e: f"{e[1]:.2f}"])
            for _, label in BANDS]
    print("\n".join(table(["Changed"] + columns(names, ["Flops", "mW"]), rows)))


def main():
    parser = argparse.ArgumentParser(description="Power by group and unit from sign-off output folders")
    parser.add_argument("before", help="sign-off output folder")
    parser.add_argument("after", nargs="?", help="second sign-off output folder, to compare")
    parser.add_argument("--activity", action="store_true", help="read activity/activity.tcl too")
    parser.add_argument("--names", default="before,after", help="column names of the two folders")
    parser.add_argument("--clocks", default="clk_core,clk_smp", help="clock ports")
    parser.add_argument("--min-flops", type=int, default=16, help="smallest register listed on its own")
    parser.add_argument("--clock-of", action="append", default=[], metavar="PATTERN=CLOCK",
                        help="clock of the flops whose instance matches PATTERN, where neither the first "
                             "folder nor the rate tells it (a gated flop of a new name)")
    args = parser.parse_args()
    clock_rules = []
    for rule in args.clock_of:
        pattern, _, clock = rule.partition("=")
        if not pattern or clock not in args.clocks.split(","):
            print(f"power_units: --clock-of {rule}: not PATTERN=CLOCK with one of {args.clocks}", file=sys.stderr)
            return 1
        clock_rules.append((pattern, clock))

    folders = [args.before] + ([args.after] if args.after else [])
    names = args.names.split(",")[:len(folders)] if args.after else [""]
    clock_of = {}
    unit_clock = defaultdict(set)
    try:
        results = [summarize(folder, args.activity, args.clocks.split(","), clock_of, unit_clock, index == 0,
                             clock_rules)
                   for index, folder in enumerate(folders)]
    except InputError as error:
        print(f"power_units: {error}", file=sys.stderr)
        return 1
    print_tables(names, results, args.min_flops)
    return 0


if __name__ == "__main__":
    sys.exit(main())
