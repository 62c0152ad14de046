#!/usr/bin/env python3
# ============================================================================
# break_def.py    Broken copies of a placed DEF for the clamp check
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def section(text, keyword):
    start = re.search(r"^" + keyword + r" \d+ ;\s*$", text, re.MULTILINE)
    end = re.search(r"^END " + keyword + r"\s*$", text, re.MULTILINE)
    if start is None or end is None:
        sys.exit(f"break_def: no {keyword} section")
    return start.end(), end.start()


def statements(body):
    return [item + ";" for item in body.split(";") if item.strip()]


def net_name(statement):
    return statement.split()[1]


def pin_text(instance, pin):
    return f"( {escape(instance)} {pin} )"


def find_net(nets, instance, pin):
    wanted = pin_text(instance, pin)
    found = [index for index, item in enumerate(nets) if wanted in item]
    if len(found) != 1:
        sys.exit(f"break_def: {instance}/{pin} is on {len(found)} nets")
    return found[0]


def connections_of(statement):
    head = statement.split(" + ")[0]
    return re.findall(r"\( \S+ \S+ \)", head)


def replace_connections(statement, kept):
    head, plus, tail = statement.partition(" + ")
    name = net_name(statement)
    lines = [f"    - {name}"] + [f"      {item}" for item in kept]
    rebuilt = "\n".join(lines)
    return rebuilt + (" + " + tail if plus else " ;")


def bypass_clamp(nets, clamp):
    inside = find_net(nets, clamp, "A")
    outside = find_net(nets, clamp, "X")
    moved = [item for item in connections_of(nets[outside]) if item != pin_text(clamp, "X")]
    nets[inside] = replace_connections(nets[inside], connections_of(nets[inside]) + moved)
    nets[outside] = replace_connections(nets[outside], [pin_text(clamp, "X")])


def miswire_enable(nets, clamp, port):
    enable = find_net(nets, clamp, "B")
    target = find_net(nets, "PIN", port)
    nets[enable] = replace_connections(nets[enable],
                                       [item for item in connections_of(nets[enable]) if item != pin_text(clamp, "B")])
    nets[target] = replace_connections(nets[target], connections_of(nets[target]) + [pin_text(clamp, "B")])


def wrong_rail(nets, instance, pin, source, target):
    names = [net_name(item) for item in nets]
    if source not in names or target not in names:
        sys.exit(f"break_def: supply nets {source} and {target} must be in NETS")
    old = names.index(source)
    new = names.index(target)
    if pin_text(instance, pin) not in nets[old]:
        sys.exit(f"break_def: {instance}/{pin} is not on {source}")
    nets[old] = nets[old].replace(" " + pin_text(instance, pin), "", 1)
    nets[new] = replace_connections(nets[new], connections_of(nets[new]) + [pin_text(instance, pin)])


def move_cell(text, instance, region):
    box = re.search(r"- " + re.escape(region) + r" \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if box is None:
        sys.exit(f"break_def: no region {region}")
    x = (int(box.group(1)) + int(box.group(3))) // 2
    y = (int(box.group(2)) + int(box.group(4))) // 2
    pattern = re.compile(r"(- " + re.escape(escape(instance)) + r" \S+ .*?\+ PLACED \( )(\d+) (\d+)( \))")
    if not pattern.search(text):
        sys.exit(f"break_def: no placed component {instance}")
    return pattern.sub(lambda match: f"{match.group(1)}{x} {y}{match.group(4)}", text, count=1)


def signal_pins(lef_paths):
    """Direction of every signal pin, by master, from the LEF views."""
    masters = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.MULTILINE | re.DOTALL):
                use = re.search(r"\bUSE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[macro.group(1)] = pins
    return masters


def placed_components(text):
    start, end = section(text, "COMPONENTS")
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\b(.*?);", text[start:end], re.MULTILINE | re.DOTALL):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        found[match.group(1)] = (match.group(2), (int(place.group(1)), int(place.group(2))) if place else None)
    return found


def region_boxes(text, region):
    start, end = section(text, "REGIONS")
    line = re.search(r"^\s*- " + re.escape(region) + r" (.*?);", text[start:end], re.MULTILINE | re.DOTALL)
    if line is None:
        sys.exit(f"break_def: no region {region}")
    corners = [int(value) for value in re.findall(r"-?\d+", line.group(1).split("+")[0])]
    return [corners[index:index + 4] for index in range(0, len(corners), 4)]


def terms(statement):
    return [tuple(item[2:-2].split()) for item in connections_of(statement)]


def cut_power_good(nets, text, clamp, enable_pin, port, lef_paths, region, switched_prefix):
    """Tie the power-good input of the clamp enable high.

    The enable cone is followed back from the clamp's enable pin to flops and
    ports. Each cone input that carries the port, directly or through
    buffers, moves to the output net of the nearest always-on tie-high cell.
    """
    directions = signal_pins(lef_paths)
    components = placed_components(text)
    net_of = {}
    driver_of = {}
    loads = defaultdict(list)
    port_net = None
    for index, statement in enumerate(nets):
        for owner, pin in terms(statement):
            net_of[(owner, pin)] = index
            if owner == "PIN":
                if pin == port:
                    port_net = index
                continue
            master = components[owner][0]
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver_of[index] = owner
            elif direction is not None:
                loads[index].append((owner, pin))
    if port_net is None:
        sys.exit(f"break_def: port {port} is on no net")

    def inputs(owner):
        master = components[owner][0]
        return [pin for pin, direction in directions[master].items() if direction == "INPUT" and (owner, pin) in net_of]

    def outputs(owner):
        master = components[owner][0]
        return [pin for pin, direction in directions[master].items() if direction == "OUTPUT" and (owner, pin) in net_of]

    # Nets that carry the port: its own and those of buffers and delay cells
    carried = {port_net}
    pending = [port_net]
    while pending:
        for owner, pin in loads[pending.pop()]:
            master = components[owner][0]
            if re.search(r"buf|dly", master) and len(inputs(owner)) == 1 and len(outputs(owner)) == 1:
                output = net_of[(owner, outputs(owner)[0])]
                if output not in carried:
                    carried.add(output)
                    pending.append(output)

    # Enable cone, back to flops and ports
    start = escape(clamp)
    if (start, enable_pin) not in net_of:
        sys.exit(f"break_def: {clamp}/{enable_pin} is on no net")
    cut = []
    seen = set()
    pending = [(start, enable_pin)]
    while pending:
        owner, pin = pending.pop()
        net = net_of[(owner, pin)]
        if net in carried:
            cut.append((owner, pin))
            continue
        driver = driver_of.get(net)
        if driver is None or driver in seen:
            continue
        if any(clock in directions[components[driver][0]] for clock in ("CLK", "GATE", "GATE_N")):
            continue
        seen.add(driver)
        pending.extend((driver, name) for name in inputs(driver))
    if not cut:
        sys.exit(f"break_def: {port} does not reach the enable of {clamp}")

    # Nearest always-on tie-high cell that drives a net
    boxes = region_boxes(text, region)

    def always_on(owner):
        master, place = components[owner]
        if owner.startswith(switched_prefix) or place is None:
            return False
        return not any(box[0] <= place[0] <= box[2] and box[1] <= place[1] <= box[3] for box in boxes)

    target = components[cut[0][0]][1] or (0, 0)
    ties = [owner for owner, (master, place) in components.items()
            if "tiehi" in master and always_on(owner) and outputs(owner)]
    if not ties:
        sys.exit("break_def: no always-on tie-high cell drives a net")
    tie = min(ties, key=lambda owner: abs(components[owner][1][0] - target[0]) + abs(components[owner][1][1] - target[1]))
    high = net_of[(tie, outputs(tie)[0])]

    for owner, pin in cut:
        old = net_of[(owner, pin)]
        nets[old] = replace_connections(nets[old], [item for item in connections_of(nets[old])
                                                    if item != f"( {owner} {pin} )"])
        nets[high] = replace_connections(nets[high], connections_of(nets[high]) + [f"( {owner} {pin} )"])
    return ", ".join(f"{owner}/{pin}" for owner, pin in cut) + f" tied to {tie}"


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy with one isolation or domain fault.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["bypass", "enable", "region", "rail", "power-good"])
    parser.add_argument("--cell", required=True)
    parser.add_argument("--port", default="scan_mode")
    parser.add_argument("--region", default="PD_SW")
    parser.add_argument("--supply-pin", default="VDD")
    parser.add_argument("--aon-supply", default="VDD_AON")
    parser.add_argument("--switched-supply", default="VDD_SW")
    parser.add_argument("--switched-prefix", default="u_sw.")
    parser.add_argument("--enable-pin", default="B")
    parser.add_argument("--lef", nargs="+", help="cell views, for the pin directions of the power-good fault")
    options = parser.parse_args()

    with open(options.def_file) as handle:
        text = handle.read()

    what = f"{options.fault} at {options.cell}"
    if options.fault == "region":
        text = move_cell(text, options.cell, options.region)
    else:
        start, end = section(text, "NETS")
        nets = statements(text[start:end])
        if options.fault == "bypass":
            bypass_clamp(nets, options.cell)
        elif options.fault == "enable":
            miswire_enable(nets, options.cell, options.port)
        elif options.fault == "power-good":
            if not options.lef:
                sys.exit("break_def: the power-good fault needs --lef")
            what = "power-good cut from the enable, " + cut_power_good(
                nets, text, options.cell, options.enable_pin, options.port, options.lef, options.region,
                options.switched_prefix)
        else:
            wrong_rail(nets, options.cell, options.supply_pin, options.aon_supply, options.switched_supply)
        text = text[:start] + "\n" + "\n".join(item.strip("\n") for item in nets) + "\n" + text[end:]

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"wrote {options.out}: {what}")


if __name__ == "__main__":
    main()
