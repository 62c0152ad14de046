#!/usr/bin/env python3
# ============================================================================
# break_def.py    Broken copies of a placed DEF for the clamp check
# ============================================================================

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy with one isolation or domain fault.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["bypass", "enable", "region", "rail"])
    parser.add_argument("--cell", required=True)
    parser.add_argument("--port", default="scan_mode")
    parser.add_argument("--region", default="PD_SW")
    parser.add_argument("--supply-pin", default="VDD")
    parser.add_argument("--aon-supply", default="VDD_AON")
    parser.add_argument("--switched-supply", default="VDD_SW")
    options = parser.parse_args()

    with open(options.def_file) as handle:
        text = handle.read()

    if options.fault == "region":
        text = move_cell(text, options.cell, options.region)
    else:
        start, end = section(text, "NETS")
        nets = statements(text[start:end])
        if options.fault == "bypass":
            bypass_clamp(nets, options.cell)
        elif options.fault == "enable":
            miswire_enable(nets, options.cell, options.port)
        else:
            wrong_rail(nets, options.cell, options.supply_pin, options.aon_supply, options.switched_supply)
        text = text[:start] + "\n" + "\n".join(item.strip("\n") for item in nets) + "\n" + text[end:]

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"wrote {options.out}: {options.fault} at {options.cell}")


if __name__ == "__main__":
    main()
