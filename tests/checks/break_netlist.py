#!/usr/bin/env python3
# ============================================================================
# break_netlist.py    Broken copies of a gate netlist for the gate benches
# ============================================================================

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb", "gate"))
import netlist  # noqa: E402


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


def find_clear(path, models, prefix, flag):
    """The source of the reset of a flop whose only reset is the secure clear.

    The reset pin is followed back through buffers and inverters to the first
    gate with more inputs, which must have the test flag within a few levels
    of its inputs. The value returned makes the flop's reset pin inactive.
    """
    top = netlist.top_module(netlist.read_netlist(path))
    drivers = {}
    for cell in top.instances:
        for pin, bits in cell.pins.items():
            if netlist.pin_direction(models, cell, pin) == "output":
                for bit in bits:
                    if bit is not netlist.CONSTANT:
                        drivers[bit] = cell

    flops = sorted((cell for cell in top.instances
                    if cell.name.startswith(prefix) and "RESET_B" in cell.pins), key=lambda cell: cell.name)
    if not flops:
        sys.exit(f"break_netlist: no flop with a reset pin starts with {prefix}")
    bit = flops[0].pins["RESET_B"][0]
    inversions = 0
    while True:
        cell = drivers.get(bit)
        if cell is None:
            sys.exit(f"break_netlist: the reset of {flops[0].name} reaches {bit} with no driver")
        inputs = [(pin, bits) for pin, bits in cell.pins.items()
                  if netlist.pin_direction(models, cell, pin) == "input"]
        if len(inputs) != 1 or models[cell.master].sequential:
            break
        inversions += cell.master.startswith("sg13g2_inv")
        bit = inputs[0][1][0]

    cone = [bit for pin, bits in inputs for bit in bits if bit is not netlist.CONSTANT]
    for level in range(4):
        if any(str(bit) == flag for bit in cone):
            return bit, cell, "1'b1" if inversions % 2 == 0 else "1'b0", flops[0].name
        cone = [source for bit in cone if bit in drivers and not models[drivers[bit].master].sequential
                for pin, bits in drivers[bit].pins.items()
                if netlist.pin_direction(models, drivers[bit], pin) == "input"
                for source in bits if source is not netlist.CONSTANT]
    sys.exit(f"break_netlist: the reset of {flops[0].name} comes from {cell.name}, "
             f"which {flag} does not reach")


def tie_net(text, net, models, value):
    """Every load of a net connected to a constant instead, the driver kept."""
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) is not None
    wire = re.escape(net) + r"(?![\w$\[])" if plain else re.escape("\\" + net) + r"(?=\s)"
    if re.search(r"^\s*assign\b[^;]*" + wire, text, re.MULTILINE):
        sys.exit(f"break_netlist: net {net} is in an assign statement")
    connection = re.compile(r"\.\s*(\w+)\s*\(\s*" + wire + r"\s*\)")
    instance = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)

    pieces = []
    last = 0
    drivers = []
    loads = 0
    for match in instance.finditer(text):
        master, name, body = match.group(2), match.group(4), match.group(5)
        if connection.search(body) is None:
            continue
        model = models.get(master)
        if model is None:
            sys.exit(f"break_netlist: no model of cell {master} ({name})")

        def replace(pin):
            nonlocal loads
            if model.directions.get(pin.group(1)) == "output":
                drivers.append(name.lstrip("\\"))
                return pin.group(0)
            loads += 1
            return f".{pin.group(1)}({value})"

        pieces.append(text[last:match.start(5)])
        pieces.append(connection.sub(replace, body))
        last = match.end(5)
    pieces.append(text[last:])

    if len(drivers) != 1 or loads == 0:
        similar = sorted(set(re.findall(r"[\\\w.$\[\]]*" + re.escape(net.split(".")[-1]) + r"\w*", text)))[:8]
        sys.exit(f"break_netlist: net {net} has {len(drivers)} drivers and {loads} loads"
                 + (f"; similar names: {' '.join(similar)}" if similar else ""))
    return "".join(pieces), drivers[0], loads


def cut_power_good(path, models, clamp, enable_pin, port):
    """Cone inputs of a clamp enable that carry the power-good port.

    The cone is followed back from the clamp's enable pin to flops and ports.
    A cone input counts when its net is the port's own or reaches it through
    buffers and delay cells.
    """
    top = netlist.top_module(netlist.read_netlist(path))
    cells = {cell.name: cell for cell in top.instances}
    drivers = {}
    loads = {}
    for cell in top.instances:
        for pin, bits in cell.pins.items():
            for bit in bits:
                if bit is netlist.CONSTANT:
                    continue
                if netlist.pin_direction(models, cell, pin) == "output":
                    drivers[bit] = cell
                else:
                    loads.setdefault(bit, []).append(cell)

    def signal_bits(cell, direction):
        return [bit for pin, bits in cell.pins.items() if netlist.pin_direction(models, cell, pin) == direction
                for bit in bits if bit is not netlist.CONSTANT]

    carried = {bit for bit in loads if str(bit) == port}
    if not carried:
        sys.exit(f"break_netlist: port {port} has no load")
    pending = list(carried)
    while pending:
        for cell in loads.get(pending.pop(), []):
            outputs = signal_bits(cell, "output")
            if re.search(r"buf|dly", cell.master) and len(signal_bits(cell, "input")) == 1 and len(outputs) == 1:
                if outputs[0] not in carried:
                    carried.add(outputs[0])
                    pending.append(outputs[0])

    if clamp not in cells:
        sys.exit(f"break_netlist: no instance {clamp}")
    cut = []
    seen = set()
    pending = [(cells[clamp], enable_pin)]
    while pending:
        cell, pin = pending.pop()
        bits = [bit for bit in cell.pins.get(pin, []) if bit is not netlist.CONSTANT]
        if len(bits) != 1:
            continue
        if bits[0] in carried:
            cut.append((cell.name, pin))
            continue
        driver = drivers.get(bits[0])
        if driver is None or driver.name in seen or models[driver.master].sequential:
            continue
        seen.add(driver.name)
        pending.extend((driver, name) for name in driver.pins if netlist.pin_direction(models, driver, name) == "input")
    if not cut:
        sys.exit(f"break_netlist: {port} does not reach the enable of {clamp}")
    return cut


def main():
    parser = argparse.ArgumentParser(description="Write a gate netlist copy with one fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["bypass", "cut", "reset", "scan", "clear", "power-good"])
    parser.add_argument("--cell", help="clamp or flop instance")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--flop", help="name start of the flops whose only reset is the secure clear")
    parser.add_argument("--flag", default="u_test.test_flag", help="net that the clear is made from")
    parser.add_argument("--port", default="pwr_good", help="power-good port of the clamp enable")
    parser.add_argument("--enable-pin", default="B")
    parser.add_argument("--models", nargs="+", help="cell models, for the pin directions")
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
    elif options.fault == "scan":
        text, flop = skip_scan_link(text, options.chains, options.chain, options.position)
        what = f"chain {options.chain} skips the flop before {flop}"
    elif options.fault == "power-good":
        if not options.models or not options.cell:
            sys.exit("break_netlist: the power-good fault needs --models and --cell")
        cut = cut_power_good(options.netlist, netlist.read_models(options.models), options.cell,
                             options.enable_pin, options.port)
        for name, pin in cut:
            text = set_pin(text, name, pin, "1'b1")
        what = f"{options.port} cut from the enable of {options.cell}, " + \
            ", ".join(f"{name}/{pin}" for name, pin in cut) + " tied high"
    else:
        if not options.models or not options.flop:
            sys.exit("break_netlist: the clear fault needs --models and --flop")
        models = netlist.read_models(options.models)
        net, driver, value, flop = find_clear(options.netlist, models, options.flop, options.flag)
        text, driver, loads = tie_net(text, str(net), models, value)
        what = f"secure clear {net} (driven by {driver}, the reset source of {flop}) tied to {value} at {loads} loads"

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"wrote {options.out}: {what}")


if __name__ == "__main__":
    main()
