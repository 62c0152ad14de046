#!/usr/bin/env python3
# ============================================================================
# bad_floorplan.py    Floorplan check on a broken placed DEF
# ============================================================================
"""Break copies of the placed DEF and expect the floorplan check to name each fault."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan
import pin_table

MOVED_PIN = "pkt_in_data[5]"
SWAPPED_PINS = ("tx_data[1]", "tx_data[2]")


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
def pin_entry(name):
    return re.compile(rf"(- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)


def turn_macro_move_port(text, table):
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


# One site east, which stays inside the planned span and clear of both neighbours.
def move_pin(text, table):
    text, moved = pin_entry(MOVED_PIN).subn(
        lambda match: f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}{match.group(4)}", text, count=1)
    if moved != 1:
        raise SystemExit(f"could not move {MOVED_PIN}")
    return text


def swap_pins(text, table):
    first, second = (pin_entry(name).search(text) for name in SWAPPED_PINS)
    if not first or not second:
        raise SystemExit(f"could not find {' and '.join(SWAPPED_PINS)}")
    for match, other in sorted(((first, second), (second, first)), key=lambda pair: -pair[0].start(2)):
        text = text[:match.start(2)] + f"{other.group(2)} {other.group(3)}" + text[match.end(3):]
    return text


# The VDD_SW pin shape under the first VDD_SW tap moves 12 um east, so the tap
# no longer sits on its centre line.
def move_strap(text, table):
    tap = next(record for record in table if record["record"] == "tap" and record["name"] == "VDD_SW")
    entry = re.search(r"- VDD_SW \+ NET VDD_SW .*?;", text, re.S)
    origin = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \) N", entry.group(0))
    offset = tap["point"][0] - int(origin.group(1))
    shape = re.compile(rf"\+ LAYER TopMetal1 \( {offset - 3000} (-?\d+) \) \( {offset + 3000} (-?\d+) \)")
    block, moved = shape.subn(lambda match: f"+ LAYER TopMetal1 ( {offset + 9000} {match.group(1)} ) "
                                            f"( {offset + 15000} {match.group(2)} )", entry.group(0), count=1)
    if moved != 1:
        raise SystemExit("could not move the VDD_SW pin shape under the first VDD_SW tap")
    return text[:entry.start()] + block + text[entry.end():]


def grow_die(text, table):
    text, grown = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          lambda match: f"DIEAREA ( {match.group(1)} {match.group(2)} ) "
                                        f"( {int(match.group(3)) + 480} {match.group(4)} )", text, count=1)
    if grown != 1:
        raise SystemExit("could not grow the die area")
    return text


# Every row between the polarity and CIR zones is taken out.
def strip_without_rows(text, table):
    settings = check_floorplan.read_settings(str(ROOT / "flow" / "settings.tcl"))
    split = settings["_split"]
    lef = check_floorplan.read_lef_macros(split(settings["macro_lefs"]))
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = [(kind, master, y) for kind, master, y in
              re.findall(r"- \S*u_(pol|cir)_bank\d+\S* (\S+) \+ (?:FIXED|PLACED|FIRM) \( -?\d+ (-?\d+) \)", text)
              if master in lef]
    pol_top = max(int(y) + round(lef[master]["size"][1] * dbu) for kind, master, y in macros if kind == "pol")
    cir_bottom = min(int(y) for kind, master, y in macros if kind == "cir")
    cut = []

    def drop(match):
        if pol_top <= int(match.group(1)) < cir_bottom:
            cut.append(match.group(0))
            return ""
        return match.group(0)

    text = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) [^\n]*\n", drop, text, flags=re.M)
    if not cut:
        raise SystemExit("could not find the rows of the logic strip")
    return text


def order_line(name):
    return lambda line: "pin order on the west edge" in line and f"table {name}," in line


CASES = [
    ("CIR bank turned, packet port moved east", turn_macro_move_port, {
        "macro in R90": lambda line: "u_cir_bank0" in line and "R0 or MX" in line,
        "port on the east edge": lambda line: "planned edges" in line and "pkt_in_valid" in line,
    }),
    (f"{MOVED_PIN} moved along its edge", move_pin, {
        "moved pin": lambda line: f"pin {MOVED_PIN} as in the pin table" in line,
    }),
    (f"{SWAPPED_PINS[0]} and {SWAPPED_PINS[1]} swapped", swap_pins, {
        f"swapped order at {SWAPPED_PINS[0]}": order_line(SWAPPED_PINS[0]),
        f"swapped order at {SWAPPED_PINS[1]}": order_line(SWAPPED_PINS[1]),
    }),
    ("VDD_SW TopMetal1 pin moved", move_strap, {
        "moved supply shape": lambda line: "supply shape of VDD_SW" in line,
        "tap off its strap": lambda line: "tap of VDD_SW" in line and "centre line" in line,
    }),
    ("die area grown", grow_die, {
        "grown die area": lambda line: "die area as in the pin table" in line,
    }),
    ("logic strip without rows", strip_without_rows, {
        "strip without rows": lambda line: "rows in the logic strip" in line,
    }),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_check(layout, placed, pins, order):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--settings", str(ROOT / "flow" / "settings.tcl"),
         "--floorplan", str(layout / "scan.def"), "--placed", str(placed),
         "--chains", str(layout / "scan_chains.tsv"), "--pins", str(pins), "--order", str(order)],
        capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", default=str(ROOT / "build" / "layout"))
    parser.add_argument("--pins", default=str(ROOT / "flow" / "pins_release_1_6.tsv"))
    parser.add_argument("--order", default=str(ROOT / "flow" / "pins_release_1_2.tsv"))
    args = parser.parse_args()
    layout = pathlib.Path(args.layout_dir)
    text = (layout / "place.def").read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    table = pin_table.read_table(args.pins, dbu)

    results = []

    def verdict(passed, label):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {label}")

    # The unbroken DEF must show none of the faults that the cases expect.
    _code, good = run_check(layout, layout / "place.def", args.pins, args.order)
    for case, _breaker, expected in CASES:
        for label, seen in expected.items():
            verdict(not any(seen(line) for line in good), f"unbroken DEF: no {label}")

    bad = layout / "place_bad.def"
    for case, breaker, expected in CASES:
        bad.write_text(breaker(text, table))
        code, failures = run_check(layout, bad, args.pins, args.order)
        for label, seen in expected.items():
            verdict(any(seen(line) for line in failures), f"{case}: check reports the {label}")
        verdict(code == 1, f"{case}: check exits 1 (exit {code})")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
