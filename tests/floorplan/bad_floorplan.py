#!/usr/bin/env python3
# ============================================================================
# bad_floorplan.py    Floorplan check on a broken placed DEF
# ============================================================================
"""Break a copy of the placed DEF and expect the floorplan check to fail.

One CIR bank is turned to R90 and one packet port is moved to the east edge.
The test passes only if the check exits 1 and names both faults.
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def break_def(text):
    macro = re.compile(r"(- \S*u_cir_bank0\S* RM_IHPSG13_1P_64x64_c2_bm_bist.*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)", re.S)
    text, turned = macro.subn(r"\1E", text, count=1)
    die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)", text)
    width, height = int(die.group(1)), int(die.group(2))
    pin = re.compile(r"(- pkt_in_valid \+ NET.*?\+ LAYER \w+ \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)

    def move(match):
        return f"{match.group(1)}{width - int(match.group(3))} {height // 2}{match.group(6)}"

    text, moved = pin.subn(move, text, count=1)
    if turned != 1 or moved != 1:
        raise SystemExit(f"could not break the DEF (macro {turned}, pin {moved})")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", default=str(ROOT / "build" / "layout"))
    args = parser.parse_args()
    layout = pathlib.Path(args.layout_dir)

    bad = layout / "place_bad.def"
    bad.write_text(break_def((layout / "place.def").read_text()))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--settings", str(ROOT / "flow" / "settings.tcl"),
         "--floorplan", str(layout / "scan.def"), "--placed", str(bad),
         "--chains", str(layout / "scan_chains.tsv")],
        capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    expected = {
        "macro in R90": any("u_cir_bank0" in line and "R0 or MX" in line for line in failures),
        "port on the east edge": any("planned edges" in line and "pkt_in_valid" in line for line in failures),
    }
    for label, seen in expected.items():
        print(f"{'PASS' if seen else 'FAIL'}  check reports the {label}")
    passed = result.returncode == 1 and all(expected.values())
    print(f"{'PASS' if result.returncode == 1 else 'FAIL'}  check exits 1 (exit {result.returncode})")
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
