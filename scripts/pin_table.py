#!/usr/bin/env python3
# ============================================================================
# pin_table.py    Outline, pins and supply taps of a layout
# ============================================================================

import argparse
import hashlib
import re
import sys
import tomllib

FIELDS = ["record", "name", "direction", "layer", "x", "y", "xlo", "ylo", "xhi", "yhi", "edge", "position"]
RECORDS = ("die", "pin", "supply", "strap", "tap")
SUPPLY_LAYER = "TopMetal1"
EDGES = ("north", "east", "south", "west")

# DEF orientation as the map of a pin's own (x, y)
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        return None
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def pin_ports(entry):
    """Placed rectangles of every port of one PINS entry."""
    shapes = []
    for port in re.split(r"\+ PORT\b", entry):
        rects = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not rects:
            continue
        if not placed:
            raise TableError(f"pin shape without placement: {entry[:80]}")
        x0, y0, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        turn = ORIENTS[orient]
        for layer, *corners in rects:
            ax, ay = turn(int(corners[0]), int(corners[1]))
            bx, by = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))
    return shapes


def special_wires(entry, layer):
    """Boxes of the routed wires of one SPECIALNETS entry on one layer."""
    boxes = []
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    current = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            start = index + (2 if token == "SHIELD" else 1)
            if start + 1 < len(tokens) and tokens[start + 1].isdigit():
                current = (tokens[start], int(tokens[start + 1]))
                last = None
                index = start + 2
                continue
        if token == "RECT" and tokens[index + 1] == layer:
            values = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
            boxes.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
            index += 10
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
            current = None
        if token == "(" and current is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and current[0] == layer:
                half = current[1] // 2
                # Special wires end flush at their points.
                if x == last[0]:
                    boxes.append((x - half, min(y, last[1]), x + half, max(y, last[1])))
                else:
                    boxes.append((min(x, last[0]), y - half, max(x, last[0]), y + half))
            last = (x, y)
            index = close + 1
            continue
        index += 1
    return boxes


def edge_of(box, die):
    if box[3] == die[3]:
        return "north"
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "none"


def read_layout(path):
    """Records of a DEF in database units, with the units per um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text)
    pins = section(text, "PINS")
    if not units or not die_match or pins is None:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS")
    dbu = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_match.group(1))]
    die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    records = [{"record": "die", "name": re.search(r"^DESIGN (\S+) ;", text, re.M).group(1),
                "direction": "-", "layer": "-", "box": die, "edge": "-", "position": "-"}]

    signals = []
    for entry in pins:
        name = unescape(entry.split()[1])
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        direction = direction.group(1) if direction else "-"
        special = "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry)
        shapes = pin_ports(entry)
        if not shapes:
            raise TableError(f"{path}: pin {name} has no placed shape")
        for layer, box in shapes:
            if special:
                if layer == SUPPLY_LAYER:
                    records.append({"record": "supply", "name": name, "direction": direction, "layer": layer,
                                    "box": box, "edge": "-", "position": "-"})
                continue
            signals.append({"record": "pin", "name": name, "direction": direction, "layer": layer, "box": box,
                            "edge": edge_of(box, die)})

    # pin order along each edge
    for edge in EDGES + ("none",):
        along = 0 if edge in ("north", "south", "none") else 1
        ordered = sorted((pin for pin in signals if pin["edge"] == edge),
                         key=lambda pin: (pin["box"][along] + pin["box"][along + 2], pin["layer"], pin["name"]))
        for position, pin in enumerate(ordered):
            pin["position"] = str(position)
    records.extend(sorted(signals, key=lambda pin: (EDGES.index(pin["edge"]) if pin["edge"] in EDGES else 4,
                                                    int(pin["position"]))))

    for entry in section(text, "SPECIALNETS") or []:
        if not re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name = unescape(entry.split()[1])
        for box in special_wires(entry, SUPPLY_LAYER):
            records.append({"record": "strap", "name": name, "direction": "-", "layer": SUPPLY_LAYER,
                            "box": box, "edge": "-", "position": "-"})
    records = [record for record in records if record["record"] in ("die", "pin")] + \
        sorted((record for record in records if record["record"] in ("supply", "strap")),
               key=lambda record: (RECORDS.index(record["record"]), record["name"], record["box"]))
    return dbu, records, hashlib.sha256(text.encode()).hexdigest()


def read_sources(path, dbu):
    """Sign-off feed points of each rail, as tap records."""
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {}).get("sources", {})
    records = []
    for net, points in sorted(power.items()):
        for position, (layer, x, y) in enumerate(points):
            records.append({"record": "tap", "name": net, "direction": "-", "layer": layer,
                            "point": (round(x * dbu), round(y * dbu)), "edge": "-", "position": str(position)})
    if not records:
        raise TableError(f"{path}: no [power] sources")
    return records


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def um(value, dbu):
    digits = max(len(str(dbu)) - 1, 3)
    return f"{value / dbu:.{digits}f}"


def format_record(record, dbu):
    if "point" in record:
        x, y = record["point"]
        box = ["-"] * 4
    else:
        box = record["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        box = [um(value, dbu) for value in box]
    return "\t".join([record["record"], record["name"], record["direction"], record["layer"],
                      um(x, dbu), um(y, dbu), *box, record["edge"], record["position"]])


def read_table(path, dbu):
    """Records of a pin table, in database units of the layout it is held against."""
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FIELDS) or fields[0] not in RECORDS:
                raise TableError(f"{path}:{number}: unreadable line: {line.strip()}")
            record = dict(zip(FIELDS, fields))
            try:
                if record["record"] == "tap":
                    record["point"] = (round(float(record["x"]) * dbu), round(float(record["y"]) * dbu))
                else:
                    record["box"] = tuple(round(float(record[key]) * dbu) for key in ("xlo", "ylo", "xhi", "yhi"))
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable number: {line.strip()}")
            records.append(record)
    if not any(record["record"] == "die" for record in records):
        raise TableError(f"{path}: no die line")
    return records


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a final layout DEF.")
    parser.add_argument("--def", dest="layout", required=True, help="final layout DEF")
    parser.add_argument("--sources", help="sign-off feed points of the same layout (TOML)")
    parser.add_argument("--label", help="name of the layout in the header, default the DEF path")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        dbu, records, digest = read_layout(args.layout)
        if args.sources:
            records += read_sources(args.sources, dbu)
    except (OSError, TableError, ValueError, KeyError) as error:
        print(f"pin_table.py: {error}", file=sys.stderr)
        return 1

    origin = f"{args.label or args.layout} (sha256 {digest[:16]})"
    if args.sources:
        origin += f" and {args.sources}"
    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/pin_table.py from {origin}\n")
        handle.write("# " + "\t".join(FIELDS) + "\n")
        for record in records:
            handle.write(format_record(record, dbu) + "\n")
    counts = {kind: sum(1 for record in records if record["record"] == kind) for kind in RECORDS}
    print(f"{args.out}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
