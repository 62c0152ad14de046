#!/usr/bin/env python3
# ============================================================================
# release_table.py    Sign-off figures of two releases, side by side
# ============================================================================

import argparse
import csv
import json
import pathlib
import re
import sys

# period label, sign-off configuration, path report folder
GRADES = [("6.25", "sts_top_160", "160"), ("7.142", "sts_top", "140")]
GROUPS = ["clk_core", "clk_smp", "asynchronous", "path delay", "gated clock"]
RAILS = ["VDD_AON", "VDD_SW", "VSS"]
SRAM_OUTPUT = re.compile(r"u_macro/A_DOUT\[\d+\]$")
CELL_GROUPS = {"synthesized": "Cells synthesized *", "routed": "Cells routed *",
               "spare cells": "Spare cells *", "spare ties": "Spare ties *"}


def fail(message):
    sys.exit("release_table.py: " + message)


def read(path):
    if not path.is_file():
        fail("missing %s" % path)
    return path.read_text()


def find(path, pattern, what):
    matches = re.findall(pattern, read(path), re.M)
    if not matches:
        fail("no %s line in %s" % (what, path))
    return matches


def slacks(path):
    rows = []
    for line in read(path).splitlines():
        if line.startswith("slack\t"):
            fields = line.split("\t")
            rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    return rows


def worst(rows, path, what, keep):
    values = [slack for kind, check, slack, endpoint, startpoint in rows
              if keep(kind, check, endpoint, startpoint)]
    if not values:
        fail("no %s path in %s" % (what, path))
    return "%.3f" % min(values)


def column(build, config, paths, eco=None):
    signoff = build / "signoff"
    if eco:
        config = config.replace("sts_top", "sts_top_" + eco, 1)
    report = signoff / config / "report.json"
    figures = json.loads(read(report)).get("figures", {})
    rows = {}

    def figure(key):
        if key not in figures:
            fail("no figure %s in %s" % (key, report))
        return figures[key]

    # setup by path group
    path_report = (build / "eco" / eco if eco else build) / "paths" / paths / "func_slow.txt"
    parts = read(path_report).split("Worst slack by path group", 1)
    if len(parts) < 2:
        fail("no 'Worst slack by path group' line in %s" % path_report)
    block = parts[1].split("\n\n", 1)[0]
    for group in GROUPS:
        match = re.search(r"^\s+%s\s+(\S+)\s+\S+\s" % re.escape(group), block, re.M)
        if not match:
            fail("no %s row under 'Worst slack by path group' in %s" % (group, path_report))
        setup = "no path" if match[1] == "-" else "%.3f" % float(match[1])
        rows["Worst setup, %s (ns)" % group] = setup

    # fast corner hold
    rows["Hold, fast, func (ns)"] = "%.3f" % figure("hold_slack_func_fast_1p32V_m40C_ns")
    rows["Hold, fast, shift (ns)"] = "%.3f" % figure("hold_slack_shift_fast_1p32V_m40C_ns")

    # clock gates and SRAM reads
    timing = signoff / config / "timing" / "func"
    slow_tsv = timing / "slow_1p08V_125C" / "sta.tsv"
    fast_tsv = timing / "fast_1p32V_m40C" / "sta.tsv"
    slow = slacks(slow_tsv)
    fast = slacks(fast_tsv)
    rows["Clock gate setup, slow (ns)"] = worst(
        slow, slow_tsv, "setup to /GATE",
        lambda kind, check, endpoint, start: kind == "max" and check == "setup" and endpoint.endswith("/GATE"))
    rows["Clock gate hold, fast (ns)"] = worst(
        fast, fast_tsv, "hold to /GATE",
        lambda kind, check, endpoint, start: kind == "min" and check == "hold" and endpoint.endswith("/GATE"))
    for corner, corner_rows, tsv in (("slow", slow, slow_tsv), ("fast", fast, fast_tsv)):
        rows["SRAM read setup, %s (ns)" % corner] = worst(
            corner_rows, tsv, "setup from u_macro/A_DOUT",
            lambda kind, check, endpoint, start: kind == "max" and check == "setup" and SRAM_OUTPUT.search(start))

    # clock report
    clock_log = signoff / "clock-report.log"
    leads = find(clock_log, r"SRAM lead of \S+: (-?[\d.]+) slow, (-?[\d.]+) fast", "'SRAM lead of'")
    rows["SRAM lead, slow, smallest (ns) *"] = "%.3f" % min(float(slow_lead) for slow_lead, fast_lead in leads)
    rows["SRAM lead, fast, smallest (ns) *"] = "%.3f" % min(float(fast_lead) for slow_lead, fast_lead in leads)
    for name in ("insertion", "skew"):
        status, value = find(clock_log, r"^  (\w+) %s (-?[\d.]+) ns" % name, "'%s'" % name)[-1]
        rows["Clock %s (ns) *" % name] = value + ("" if status == "pass" else " (%s)" % status)

    # cells by group
    cell_log = signoff / "cell-report.log"
    counts = dict((group, (count, label)) for label, group, count in find(
        cell_log, r"^  ((synthesized|routed|spare cells|spare ties)(?:, spares aside)?)\s+(\d+)\s",
        "'synthesized' or 'routed'"))
    for group, label in CELL_GROUPS.items():
        if group in counts:
            count, printed = counts[group]
            rows[label] = count + (" (spares aside)" if "spares aside" in printed else "")
        elif group.startswith("spare"):
            rows[label] = "not listed"
        else:
            fail("no '%s' line in %s" % (group, cell_log))

    # layout and power
    rows["Utilization (%)"] = "%.1f" % figure("utilisation_pct")
    rows["Wire length (mm)"] = "%.1f" % (figure("wire_length_um") / 1000)
    rows["Power, total (mW)"] = "%.2f" % figure("power_mw")
    rows["Power, clock (mW)"] = "%.2f" % figure("clock_power_mw")
    rows["Power, registers (mW)"] = "%.2f" % figure("sequential_power_mw")
    rows["Power, combinational (mW)"] = "%.2f" % figure("combinational_power_mw")
    rows["Power, macros (mW)"] = "%.2f" % figure("macro_power_mw")

    # IR drop by rail
    ir = signoff / config / "ir"
    if not ir.is_dir():
        fail("missing %s" % ir)
    logs = {rail: ir / (rail + ".log") for rail in RAILS}
    if any(log.exists() for log in logs.values()):
        for rail, log in logs.items():
            drop = find(log, r"^Percentage drop\s*:\s*(-?[\d.]+)\s*%", "'Percentage drop'")[-1]
            rows["IR drop, %s (%%)" % rail] = drop
    else:
        total = "%.2f, total only" % figure("ir_drop_pct")
        for rail in RAILS:
            rows["IR drop, %s (%%)" % rail] = total

    # mutants of the full draw
    table = signoff / config / "mutants" / "mutants.csv"
    verdicts = [row["verdict"] for row in csv.DictReader(read(table).splitlines()) if row.get("draw") == "all"]
    if not verdicts:
        fail("no mutant with draw 'all' in %s" % table)
    caught = verdicts.count("caught")
    survived = verdicts.count("survived")
    equivalent = verdicts.count("equivalent")
    rows["Mutants caught of judged"] = "%d of %d" % (caught, caught + survived)
    rows["Mutants proved equivalent"] = str(equivalent)
    rows["Mutants set aside"] = str(len(verdicts) - caught - survived - equivalent)
    return rows


def release(text):
    name, separator, folder = text.partition("=")
    if not separator or not name or not folder:
        raise argparse.ArgumentTypeError("expected NAME=BUILD_DIR[:ECO], got %r" % text)
    folder, _, eco = folder.partition(":")
    path = pathlib.Path(folder)
    if not path.is_dir():
        raise argparse.ArgumentTypeError("no build folder %s" % path)
    return name, path, eco or None


parser = argparse.ArgumentParser(description="Print two releases' sign-off figures as a reStructuredText table.")
# A release built as an ECO names it after the build folder (NAME=BUILD_DIR:ECO):
# its configurations and path reports are the ECO's.
parser.add_argument("--before", type=release, required=True, metavar="NAME=BUILD_DIR[:ECO]")
parser.add_argument("--after", type=release, required=True, metavar="NAME=BUILD_DIR[:ECO]")
args = parser.parse_args()

# collect every column before printing
headers = ["Figure"]
columns = []
for name, build, eco in (args.before, args.after):
    for period, config, paths in GRADES:
        headers.append("%s, %s ns" % (name, period))
        columns.append(column(build, config, paths, eco))

labels = [label for label in columns[0]
          if not all(rows[label] == "not listed" for rows in columns)]
table = [[label] + [rows[label] for rows in columns] for label in labels]

# reStructuredText simple table
widths = [max(len(row[index]) for row in table + [headers]) for index in range(len(headers))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    first = cells[0].ljust(widths[0])
    rest = [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
    return "  ".join([first] + rest).rstrip()


print(rule)
print(line(headers))
print(rule)
for row in table:
    print(line(row))
print(rule)
print()
print("Before is run %s (%s) and after is run %s (%s)."
      % (args.before[0], args.before[1], args.after[0], args.after[1]))
print("Rows marked * come from one layout report per release, so both periods show the same value.")
