#!/usr/bin/env python3
# ============================================================================
# break_netlist.py    Broken copies of a gate netlist for the gate benches
# ============================================================================

import argparse
import csv
import re
import sys


def reference(name):
    """The instance name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return re.escape(name) + r"\s"
    return re.escape("\\" + name) + r"\s"


def find_instance(text, name):
    pattern = re.compile(r"^(\s*)(\w+)(\s+)" + reference(name) + r"\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"break_netlist: instance {name} found {len(found)} times")
    return found[0]


def pin_connection(body, pin):
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"break_netlist: no pin {pin}")
    return match


def set_pin(text, name, pin, value):
    instance = find_instance(text, name)
    body = instance.group(4)
    connection = pin_connection(body, pin)
    body = body[:connection.start(1)] + value + body[connection.end(1):]
    return text[:instance.start(4)] + body + text[instance.end(4):]


def bypass_clamp(text, name, buffer):
    instance = find_instance(text, name)
    body = instance.group(4)
    enable = pin_connection(body, "B")
    body = re.sub(r",?\s*$", "", body[:enable.start()]) + body[enable.end():]
    body = re.sub(r"^\s*,", "", body)
    return (text[:instance.start(2)] + buffer + instance.group(3) + text[instance.end(3):instance.start(4)]
            + body + text[instance.end(4):])


def skip_scan_link(text, chains_file, chain, position):
    flops = {}
    with open(chains_file) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if int(row["chain"]) == chain:
                flops[int(row["position"])] = re.sub(r"\\(.)", r"\1", row["flop"])
    if position < 1 or position not in flops:
        sys.exit(f"break_netlist: chain {chain} has no position {position} after its first")
    earlier = find_instance(text, flops[position - 1])
    source = pin_connection(earlier.group(4), "SCD").group(1).strip()
    if not source:
        sys.exit(f"break_netlist: {flops[position - 1]} has no scan input")

    # An escaped name ends at white space, so one is kept after it
    return set_pin(text, flops[position], "SCD", source + " "), flops[position]


def main():
    parser = argparse.ArgumentParser(description="Write a gate netlist copy with one fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["bypass", "cut", "reset", "scan"])
    parser.add_argument("--cell", help="clamp or flop instance")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    if options.fault == "bypass":
        text = bypass_clamp(text, options.cell, options.buffer)
        what = f"clamp {options.cell} replaced by {options.buffer}"
    elif options.fault == "cut":
        text = set_pin(text, options.cell, "B", "")
        what = f"enable of clamp {options.cell} unconnected"
    elif options.fault == "reset":
        text = set_pin(text, options.cell, "RESET_B", "1'b1")
        what = f"reset of {options.cell} tied inactive"
    else:
        text, flop = skip_scan_link(text, options.chains, options.chain, options.position)
        what = f"chain {options.chain} skips the flop before {flop}"

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"wrote {options.out}: {what}")


if __name__ == "__main__":
    main()
