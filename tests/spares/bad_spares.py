#!/usr/bin/env python3
# ============================================================================
# bad_spares.py    Spare check on broken copies of a DEF
# ============================================================================
"""Break copies of a DEF and expect the spare check to name each fault."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "spare_table.py"
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import read_settings


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;\s*$(.*?)^END {keyword}\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"bad_spares: no {keyword} section")
    return match.start(1), match.end(1)


# The first spare input on a spare tie net leaves that net, and no other
# net takes it.
def float_input(text, prefix, switched_prefix):
    start, end = section(text, "NETS")
    spare = re.compile(rf"(?:{re.escape(switched_prefix)})?{prefix}\d+_")
    for statement in re.finditer(r"^\s*- \S+ (.*?);", text[start:end], re.S | re.M):
        if re.search(r"\+ USE (POWER|GROUND)", statement.group(1)):
            continue
        terms = list(re.finditer(r"\( (\S+) (\S+) \)", statement.group(1).split("+")[0]))
        names = [term.group(1) for term in terms]
        if not any(spare.match(name) and "_tie_" in name for name in names):
            continue
        for term in terms:
            if spare.match(term.group(1)) and "_tie_" not in term.group(1):
                cut = start + statement.start(1) + term.start()
                broken = text[:cut] + text[start + statement.start(1) + term.end():]
                return broken, f"{term.group(1)}/{term.group(2)}"
    raise SystemExit("bad_spares: no spare tie net with a spare input")


# The first switched spare moves 40 um west of PD_SW, into the always-on
# column, and keeps its group.
def move_out(text, prefix, switched_prefix):
    region = re.search(r"^\s*- PD_SW \( (-?\d+) -?\d+ \)", text[slice(*section(text, "REGIONS"))], re.M)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if not region:
        raise SystemExit("bad_spares: no region PD_SW")
    start, end = section(text, "COMPONENTS")
    spare = re.compile(rf"^\s*- ({re.escape(switched_prefix)}{prefix}\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                       re.M)
    match = spare.search(text, start, end)
    if not match or match.group(2).startswith("sg13g2_tie"):
        raise SystemExit("bad_spares: no switched spare cell")
    x = int(region.group(1)) - 40 * dbu
    broken = text[:match.start(3)] + f"{x} {match.group(4)}" + text[match.end(4):]
    return broken, match.group(1)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_check(settings, def_path, plan, used=None):
    command = [sys.executable, str(CHECK), "--settings", settings, "--def", str(def_path), "--check"]
    if plan:
        command += ["--plan", plan]
    if used:
        command += ["--used", used]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--used", help="spares that a metal-only ECO wired")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.def_path).read_text()
    settings = read_settings(args.settings)
    prefix, switched_prefix = settings["spare_prefix"], settings["switched_prefix"]

    results = []

    def verdict(passed, label):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {label}")

    floated, pin = float_input(text, prefix, switched_prefix)
    moved, name = move_out(text, prefix, switched_prefix)
    cases = [
        (f"spare input {pin} floating", floated,
         lambda line: "no spare input floating" in line and pin in line),
        (f"switched spare {name} in the always-on column", moved,
         lambda line: "every spare inside its domain" in line and name in line and "outside PD_SW" in line),
    ]

    # The unbroken DEF must pass, with none of the faults that the cases expect.
    code, failures = run_check(args.settings, args.def_path, args.plan, args.used)
    verdict(code == 0, f"unbroken DEF passes (exit {code})")
    for label, _text, seen in cases:
        verdict(not any(seen(line) for line in failures), f"unbroken DEF: no {label}")

    for index, (label, broken, seen) in enumerate(cases):
        path = out / f"spare_bad_{index}.def"
        path.write_text(broken)
        code, failures = run_check(args.settings, path, args.plan, args.used)
        verdict(any(seen(line) for line in failures), f"{label}: check reports it")
        verdict(code == 1, f"{label}: check exits 1 (exit {code})")
        for line in failures:
            print(f"      {line}")

    # The spares that an ECO wired fail the rules of free spares unless listed
    if args.used:
        code, failures = run_check(args.settings, args.def_path, args.plan)
        verdict(any("no spare output loaded" in line for line in failures), "used spares not listed: check reports them")
        verdict(code == 1, f"used spares not listed: check exits 1 (exit {code})")
        for line in failures:
            print(f"      {line}")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
