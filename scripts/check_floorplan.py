#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed layout against floorplan and scan targets
# ============================================================================
"""Hold the layout and the flow settings to the floorplan and scan targets.

Exits 1 on any miss, and also when an input is missing or cannot be read.
"""

import argparse
import csv
import fnmatch
import re
import sys
import tkinter

import pin_table

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SWITCHED = "PD_SW"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    names = tcl.eval("info vars").split()
    settings = {}
    for name in names:
        if tcl.eval(f"array exists {name}") == "1":
            continue
        settings[name] = tcl.eval(f"set {name}")
    settings["_split"] = lambda value: tcl.splitlist(value)
    return settings


def read_lef_macros(paths):
    """Size and pin directions of every LEF macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) for value in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    layout["rows"] = [tuple(int(value) if value.lstrip("-").isdigit() else value for value in row) for row in rows]

    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS"):
        words = entry.split()
        name = unescape(words[1])
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pin = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "direction": direction.group(1) if direction else None,
            "box": None,
        }
        if placed and layer:
            offsets = [int(value) for value in layer.groups()[1:]]
            pin["box"] = (pin["x"] + offsets[0], pin["y"] + offsets[1], pin["x"] + offsets[2], pin["y"] + offsets[3])
        pins[name] = pin
    layout["pins"] = pins

    regions = {}
    for entry in section(text, "REGIONS"):
        words = entry.split()
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        kind = re.search(r"\+ TYPE (\w+)", entry)
        regions[words[1]] = {
            "boxes": [tuple(int(value) for value in box) for box in boxes],
            "type": kind.group(1) if kind else None,
        }
    layout["regions"] = regions

    groups = {}
    for entry in section(text, "GROUPS"):
        words = entry.split()
        members = []
        region = None
        index = 2
        while index < len(words):
            if words[index] == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(unescape(words[index]))
            index += 1
        groups[words[1]] = {"members": members, "region": region}
    layout["groups"] = groups

    nets = {}
    for entry in section(text, "NETS"):
        words = entry.split()
        terms = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[unescape(words[1])] = [(unescape(inst), unescape(pin)) for inst, pin in terms]
    layout["nets"] = nets
    return layout


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def component_box(component, lef, dbu):
    width, height = lef[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def core_box(layout, lef, site):
    """Union of the rows, which is the core that the floorplan made."""
    site_height = lef["_sites"][site][1]
    boxes = []
    for x, y, _orient, count_x, count_y, step_x, step_y in layout["rows"]:
        boxes.append((x, y, x + count_x * step_x, y + max(count_y * step_y, site_height)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_sites(paths, dbu):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sites[name] = (round(float(width) * dbu), round(float(height) * dbu))
    return sites


def manufacturing_grid(path, dbu):
    with open(path) as handle:
        match = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", handle.read())
    return round(float(match.group(1)) * dbu) if match else 1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{status}  {label}" + (f"  ({detail})" if detail else ""))
        return passed


def split_area(components, lef, macros):
    cells = 0.0
    blocks = 0.0
    for component in components.values():
        width, height = lef[component["master"]]["size"]
        if component["master"] in macros:
            blocks += width * height
        else:
            cells += width * height
    return cells, blocks


def check_settings(settings, report):
    split = settings["_split"]
    report.check(settings["max_signal_layer"] in METALS and settings["max_signal_layer"] == "Metal5",
                 "top signal layer is Metal5", settings["max_signal_layer"])
    report.check(settings["min_signal_layer"] in METALS, "lowest signal layer is a metal of Metal1 to Metal5",
                 settings["min_signal_layer"])
    layers = list(split(settings["signal_layers"])) + list(split(settings["pin_layers_h"])) + \
        list(split(settings["pin_layers_v"]))
    report.check(all(layer in METALS for layer in layers), "signal and pin layers within Metal1 to Metal5",
                 " ".join(sorted(set(layers))))


def check_utilization(floorplan, settings, lef, macros, report):
    dbu = floorplan["dbu"]
    core = core_box(floorplan, lef, settings["site"])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cells, blocks = split_area(floorplan["components"], lef, macros)
    utilization = 100 * (cells + blocks) / core_area

    # The outline was sized at the target from the netlist frozen with the
    # RTL and stays fixed after that. A later, smaller netlist starts below
    # the target on it, so only the upper bound applies.
    site_width, site_height = lef["_sites"][settings["site"]]
    frozen = (int(settings["frozen_core_sites"]) * site_width, int(settings["frozen_core_rows"]) * site_height)
    size = (core[2] - core[0], core[3] - core[1])
    report.check(all(abs(a - b) < 1 for a, b in zip(size, frozen)), "core is the outline frozen with the RTL",
                 f"{size[0] / dbu:.2f} x {size[1] / dbu:.2f} um, frozen {frozen[0] / dbu:.2f} x {frozen[1] / dbu:.2f} um")
    stated = 100 * float(settings["outline_utilization"])
    report.check(utilization <= stated + 1.0, f"utilization at the floorplan at most {stated + 1.0:.0f} % on that outline",
                 f"{utilization:.2f} %, cells {cells:.0f} um2, macros {blocks:.0f} um2, core {core_area:.0f} um2")
    die = floorplan["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    report.check(True, "die area", f"{(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, {die_area:.0f} um2")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report.check(abs(ratio - float(settings["core_aspect"])) <= 0.15, "core about 3:2",
                 f"{(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, ratio {ratio:.3f}")


def check_macros(layout, settings, lef, macros, grid, report):
    dbu = layout["dbu"]
    core = core_box(layout, lef, settings["site"])
    halo = round(float(settings["macro_halo"]) * dbu)
    back = round(float(settings["macro_back_halo"]) * dbu)

    def keepout_sides(orient):
        return (halo, back, halo, halo) if orient == "FS" else (halo, halo, halo, back)

    region = layout["regions"].get(SWITCHED, {"boxes": [(core[0], core[1], core[2], core[3])]})["boxes"][0]
    banks = {"pol": {}, "cir": {}}
    for name, component in layout["components"].items():
        if component["master"] not in macros:
            continue
        match = re.search(r"u_(pol|cir)_bank(\d+)", name)
        report.check(match is not None, f"macro {name} is a polarity or CIR bank")
        if match:
            banks[match.group(1)][int(match.group(2))] = (name, component)
    report.check(sorted(banks["pol"]) == list(range(8)) and sorted(banks["cir"]) == list(range(4)),
                 "8 polarity and 4 CIR banks found by master",
                 f"pol {sorted(banks['pol'])}, cir {sorted(banks['cir'])}")

    boxes = {}
    for kind in banks:
        for index, (name, component) in banks[kind].items():
            box = component_box(component, lef, dbu)
            boxes[(kind, index)] = box
            report.check(component["orient"] in ("N", "FS"), f"{name} in R0 or MX", component["orient"])
            report.check(component["x"] % grid == 0 and component["y"] % grid == 0,
                         f"{name} on the manufacturing grid", f"{component['x']} {component['y']}")
            report.check(component["halo"] is not None
                         and all(have >= want for have, want in zip(component["halo"], keepout_sides(component["orient"]))),
                         f"{name} halo of {halo / dbu:.0f} um, {back / dbu:.0f} um at the back edge",
                         str(component["halo"]))
            report.check(box[0] >= region[0] + halo and inside(box, core), f"{name} inside the switched region east of the column")
            expected = "FS" if index % 2 == 0 else "N"
            report.check(component["orient"] == expected, f"{name} is the {'lower, mirrored' if expected == 'FS' else 'upper'} macro of its pair",
                         component["orient"])
    if report.failures and len(boxes) < 12:
        return

    # flush with the core edge
    for index in range(4):
        report.check(boxes[("cir", index)][2] == core[2], f"CIR bank {index} flush with the east edge")
    for index in range(4, 8):
        report.check(boxes[("pol", index)][2] == core[2], f"polarity bank {index} flush with the east edge")
    report.check(boxes[("cir", 1)][3] == core[3], "CIR bank 1 flush with the north edge")
    report.check(boxes[("pol", 2)][1] == core[1] and boxes[("pol", 6)][1] == core[1],
                 "polarity banks 2 and 6 flush with the south edge")

    # zones and channels
    west = {boxes[("pol", index)][0] for index in range(4)}
    east = {boxes[("pol", index)][0] for index in range(4, 8)}
    report.check(len(west) == 1 and len(east) == 1 and max(west) < min(east),
                 "polarity banks in two columns of four (0 to 3 west, 4 to 7 east)")
    pol_top = max(boxes[("pol", index)][3] for index in range(8))
    cir_bottom = min(boxes[("cir", index)][1] for index in range(4))
    report.check(cir_bottom - pol_top >= 2 * halo, "CIR zone north of the polarity zone with a logic strip between",
                 f"strip {(cir_bottom - pol_top) / dbu:.1f} um")
    # Rows of the strip reach under the macro column, east of the zones' west edge.
    column_west = min(box[0] for box in boxes.values())
    row_height = lef["_sites"][settings["site"]][1]
    strip_rows = {y for x, y, _orient, count_x, _count_y, step_x, _step_y in layout["rows"]
                  if pol_top <= y and y + row_height <= cir_bottom and x + count_x * step_x > column_west}
    report.check(len(strip_rows) * row_height >= round(float(settings["macro_strip_min"]) * dbu),
                 f"rows in the logic strip over at least {float(settings['macro_strip_min']):.0f} um",
                 f"{len(strip_rows)} rows, {len(strip_rows) * row_height / dbu:.2f} um")
    back_gap = round(float(settings["macro_back_gap"]) * dbu)
    for kind, below, above in (("cir", 3, 0), ("pol", 3, 0), ("pol", 7, 4)):
        gap = boxes[(kind, above)][1] - boxes[(kind, below)][3]
        report.check(abs(gap - back_gap) <= grid, f"{kind} pairs stand {back_gap / dbu:.2f} um apart back to back",
                     f"{gap / dbu:.3f} um")
    for kind, channel_name, pairs in (("cir", "cir_channel", ((0, 1), (2, 3))),
                                       ("pol", "pol_channel", ((0, 1), (2, 3), (4, 5), (6, 7)))):
        channel = round(float(settings[channel_name]) * dbu)
        for lower, upper in pairs:
            gap = boxes[(kind, upper)][1] - boxes[(kind, lower)][3]
            report.check(abs(gap - channel) <= grid and boxes[(kind, upper)][0] == boxes[(kind, lower)][0],
                         f"{kind} banks {lower} and {upper} face a {channel / dbu:.0f} um channel", f"{gap / dbu:.3f} um")

    # channel density
    cells = [(name, component_box(component, lef, dbu)) for name, component in layout["components"].items()
             if component["master"] not in macros and component["x"] is not None]
    limit = float(settings["channel_density_max"])
    channels = []
    # A polarity channel runs through both columns, from the west column on.
    for kind, pairs in (("cir", ((0, 1), (2, 3))), ("pol", ((0, 1), (2, 3)))):
        for lower, upper in pairs:
            x0 = boxes[(kind, lower)][0]
            channel = (x0, boxes[(kind, lower)][3] + halo, core[2], boxes[(kind, upper)][1] - halo)
            channels.append(channel)
            free = (channel[2] - channel[0]) * (channel[3] - channel[1])
            used = 0
            for _name, box in cells:
                centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                if channel[0] <= centre[0] < channel[2] and channel[1] <= centre[1] < channel[3]:
                    used += (box[2] - box[0]) * (box[3] - box[1])
            density = used / free if free > 0 else 1.0
            report.check(density <= limit, f"{kind} channel {lower}/{upper} density at most {limit:.0%}",
                         f"{density:.1%} of {(channel[3] - channel[1]) / dbu:.0f} um of rows")

    # logic region: the switched rows outside the channels
    site_width, site_height = lef["_sites"][settings["site"]]

    def in_channel(x, y):
        return any(channel[0] <= x < channel[2] and channel[1] <= y < channel[3] for channel in channels)

    rows_area = 0
    for x, y, _orient, count_x, _count_y, step_x, _step_y in layout["rows"]:
        if x >= region[0] and not in_channel(x + count_x * step_x // 2, y + site_height // 2):
            rows_area += count_x * step_x * site_height
    used = 0
    for _name, box in cells:
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        if region[0] <= centre[0] < region[2] and not in_channel(*centre):
            used += (box[2] - box[0]) * (box[3] - box[1])
    density = used / rows_area if rows_area else 1.0
    limit = float(settings["logic_density_max"])
    report.check(density <= limit, f"switched logic region outside the channels at most {limit:.0%} full",
                 f"{density:.1%}: {used / dbu / dbu:.0f} um2 of cells on {rows_area / dbu / dbu:.0f} um2 of rows")

    # keep-outs
    intruders = []
    keepouts = []
    for (kind, index), box in boxes.items():
        left, bottom, right, top = keepout_sides(banks[kind][index][1]["orient"])
        keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    for name, component in layout["components"].items():
        if component["master"] in macros or component["x"] is None:
            continue
        box = component_box(component, lef, dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check(not intruders, "no cell inside a macro halo", f"{len(intruders)} cells, first {intruders[:3]}")


def pin_edge(pin, die):
    box = pin["box"]
    if box[3] == die[3]:
        return "north"
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "none"


def check_pins(layout, settings, report):
    dbu = layout["dbu"]
    split = settings["_split"]
    die = layout["die"]
    aon_right = layout["regions"][SWITCHED]["boxes"][0][0] if SWITCHED in layout["regions"] else die[2]
    plan = list(split(settings["pin_plan"]))
    horizontal = set(split(settings["pin_layers_h"]))
    vertical = set(split(settings["pin_layers_v"]))
    assigned = {}
    for index in range(0, len(plan), 5):
        edge, span, start, end, patterns = plan[index:index + 5]
        if edge in ("north", "south"):
            high = aon_right if span == "aon" else die[2]
        else:
            high = die[3]
        low = 0
        window = (low + float(start) * (high - low), low + float(end) * (high - low))
        for port in layout["pins"]:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in split(patterns)):
                assigned[port] = (edge, window)
    unplanned = [port for port in layout["pins"] if port not in assigned]
    report.check(not unplanned, "every port has an edge in the pin plan", " ".join(unplanned[:5]))
    misplaced = []
    wrong_layer = []
    for port, (edge, window) in assigned.items():
        pin = layout["pins"][port]
        if pin["box"] is None:
            misplaced.append(f"{port} unplaced")
            continue
        actual = pin_edge(pin, die)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        if actual != edge or not window[0] <= along <= window[1]:
            misplaced.append(f"{port} on {actual} at {along / dbu:.1f} um, wanted {edge} "
                             f"{window[0] / dbu:.1f}-{window[1] / dbu:.1f}")
        layers = vertical if edge in ("north", "south") else horizontal
        if pin["layer"] not in layers or pin["layer"] not in METALS[1:]:
            wrong_layer.append(f"{port} {pin['layer']}")
    report.check(not misplaced, "pins on their planned edges and spans", "; ".join(misplaced[:4]))
    report.check(not wrong_layer, "pins on Metal2 to Metal5, on the layers of their edge", "; ".join(wrong_layer[:4]))


def box_text(box, dbu):
    return "(" + " ".join(pin_table.um(value, dbu) for value in box) + ")"


def check_pin_table(placed_path, table_path, order_path, sources_path, report):
    dbu, placed, _digest = pin_table.read_layout(placed_path)
    table = pin_table.read_table(table_path, dbu)
    order_table = pin_table.read_table(order_path, dbu) if order_path else table

    def kind(records, name):
        return [record for record in records if record["record"] == name]

    # die area
    wanted, actual = kind(table, "die")[0]["box"], kind(placed, "die")[0]["box"]
    report.check(wanted == actual, "die area as in the pin table",
                 f"table {box_text(wanted, dbu)}, placed {box_text(actual, dbu)} um")

    # signal pins
    def shapes(records):
        pins = {}
        for record in kind(records, "pin"):
            pins.setdefault(record["name"], []).append((record["layer"], record["box"], record["direction"]))
        return {name: sorted(entries) for name, entries in pins.items()}

    wanted, actual = shapes(table), shapes(placed)
    differences = 0
    for name, entries in wanted.items():
        if name not in actual:
            differences += 1
            report.check(False, f"pin {name} of the pin table in the placed design")
        elif actual[name] != entries:
            differences += 1
            described = [", ".join(f"{layer} {box_text(box, dbu)} {direction}" for layer, box, direction in pins)
                         for pins in (entries, actual[name])]
            report.check(False, f"pin {name} as in the pin table", f"table {described[0]}, placed {described[1]}")
    for name in sorted(set(actual) - set(wanted)):
        differences += 1
        report.check(False, f"pin {name} of the placed design in the pin table")
    if not differences:
        report.check(bool(wanted), f"{len(wanted)} pins with the layer, box and direction of the pin table")

    # order along each edge
    def order(records):
        edges = {}
        for record in sorted(kind(records, "pin"), key=lambda record: int(record["position"])):
            edges.setdefault(record["edge"], []).append(record["name"])
        return edges

    # A pin that changed edge is named once, and the order is then held over
    # the pins that an edge holds in both, so that it does not shift the rest.
    wanted, actual = order(order_table), order(placed)
    table_edge = {name: edge for edge, names in wanted.items() for name in names}
    placed_edge = {name: edge for edge, names in actual.items() for name in names}
    for name in sorted(set(table_edge) & set(placed_edge)):
        if table_edge[name] != placed_edge[name]:
            report.check(False, f"pin {name} on the {table_edge[name]} edge as in the pin table",
                         f"placed on the {placed_edge[name]} edge")
    for edge, names in sorted(wanted.items()):
        kept = set(actual.get(edge, []))
        shared = [name for name in names if name in kept]
        seen = [name for name in actual.get(edge, []) if name in set(names)]
        swapped = [(names.index(first), first, second) for first, second in zip(shared, seen) if first != second]
        for position, first, second in swapped:
            report.check(False, f"pin order on the {edge} edge as in the pin table",
                         f"position {position}: table {first}, placed {second}")
        if not swapped:
            report.check(True, f"pin order on the {edge} edge as in the pin table", f"{len(shared)} pins")

    # TopMetal1 supply pins and straps
    for name, label in (("supply", "TopMetal1 supply pin shapes"), ("strap", "TopMetal1 supply straps")):
        wanted = {(record["name"], record["box"]) for record in kind(table, name)}
        actual = {(record["name"], record["box"]) for record in kind(placed, name)}
        for net, box in sorted(wanted - actual):
            report.check(False, f"{name} shape of {net} of the pin table in the placed design", box_text(box, dbu))
        for net, box in sorted(actual - wanted):
            report.check(False, f"{name} shape of {net} of the placed design in the pin table", box_text(box, dbu))
        if wanted == actual:
            report.check(bool(wanted), f"{len(wanted)} {label} as in the pin table")

    # sign-off taps
    taps = {(record["name"], record["layer"], record["point"]) for record in kind(table, "tap")}
    report.check(bool(taps), "pin table holds the sign-off taps", f"{len(taps)} taps")
    straps = kind(placed, "supply")
    stray = 0
    for net, layer, (x, y) in sorted(taps):
        landed = any(record["name"] == net and record["layer"] == layer
                     and record["box"][0] <= x <= record["box"][2] and record["box"][1] <= y <= record["box"][3]
                     and (2 * x == record["box"][0] + record["box"][2] or 2 * y == record["box"][1] + record["box"][3])
                     for record in straps)
        if not landed:
            stray += 1
            report.check(False, f"tap of {net} at ({pin_table.um(x, dbu)}, {pin_table.um(y, dbu)}) "
                         f"on the centre line of a {layer} pin of {net}")
    if taps and not stray:
        report.check(True, "every tap of the pin table on the centre line of a supply pin of its net")
    if sources_path:
        flow = {(record["name"], record["layer"], record["point"]) for record in pin_table.read_sources(sources_path, dbu)}
        for net, layer, (x, y) in sorted(taps - flow):
            report.check(False, f"tap of {net} at ({pin_table.um(x, dbu)}, {pin_table.um(y, dbu)}) "
                         f"of the pin table among the flow's sign-off taps")
        for net, layer, (x, y) in sorted(flow - taps):
            report.check(False, f"sign-off tap of {net} at ({pin_table.um(x, dbu)}, {pin_table.um(y, dbu)}) "
                         f"of the flow in the pin table")
        if taps == flow:
            report.check(True, "sign-off taps of the flow as in the pin table", f"{len(flow)} taps")


def check_domains(layout, settings, lef, macros, report):
    dbu = layout["dbu"]
    prefix = settings["switched_prefix"]
    region = layout["regions"].get(SWITCHED)
    group = layout["groups"].get(SWITCHED)
    if not report.check(region is not None and group is not None and len(region["boxes"]) == 1,
                        "region and group PD_SW present, one box"):
        return
    box = region["boxes"][0]
    core = core_box(layout, lef, settings["site"])
    report.check(region["type"] == "FENCE", "PD_SW is an exclusive region", str(region["type"]))
    width = (box[0] - core[0]) / dbu
    site_width = lef["_sites"][settings["site"]][0] / dbu
    report.check(abs(width - float(settings["aon_width"])) <= site_width and box[2] == core[2]
                 and box[1] == core[1] and box[3] == core[3],
                 "always-on column full height at the west edge, PD_SW east of it", f"column {width:.2f} um")
    members = set(group["members"])
    missing = [name for name in layout["components"] if name.startswith(prefix) and name not in members]
    report.check(not missing, f"every {prefix}* cell in group PD_SW", f"{len(missing)} missing, first {missing[:3]}")
    outside = []
    intruders = []
    for name, component in layout["components"].items():
        if component["x"] is None:
            continue
        cell = component_box(component, lef, dbu)
        if name in members:
            if not inside(cell, box):
                outside.append(name)
        elif overlaps(cell, box):
            intruders.append(name)
    report.check(not outside, "every PD_SW member inside PD_SW", f"{len(outside)}, first {outside[:3]}")
    report.check(not intruders, "every other cell outside PD_SW", f"{len(intruders)}, first {intruders[:3]}")
    unplaced = [name for name, component in layout["components"].items() if component["x"] is None]
    report.check(not unplaced, "every instance placed", f"{len(unplaced)}, first {unplaced[:3]}")


def check_transmit(layout, settings, lef, report):
    dbu = layout["dbu"]
    region = layout["regions"].get(SWITCHED)
    if region is None:
        report.check(False, "transmit flops at the west edge of PD_SW", "no region PD_SW")
        return
    west = region["boxes"][0][0]
    reach = round(float(settings["transmit_reach"]) * dbu)
    flops = {name: component for name, component in layout["components"].items()
             if fnmatch.fnmatchcase(name, settings["transmit_flops"])}
    far = [f"{name} at {(component['x'] - west) / dbu:.1f} um" for name, component in flops.items()
           if component["x"] is None or not 0 <= component["x"] - west <= reach]
    report.check(bool(flops) and not far, f"transmit flops within {reach / dbu:.0f} um of the west edge of PD_SW",
                 f"{len(flops)} flops{', ' + '; '.join(far[:3]) if far else ''}")


def clock_roots(layout, lef):
    """Port behind each clock pin, traced through buffers and clock gates."""
    drivers = {}
    sinks = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                direction = layout["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = layout["components"].get(inst, {}).get("master")
            direction = lef.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            sinks[(inst, pin)] = net
    cache = {}

    def root(inst, pin):
        seen = 0
        while seen < 64:
            net = sinks.get((inst, pin))
            if net is None or net not in drivers:
                return "none"
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
            if (inst, pin) in cache:
                return cache[(inst, pin)]
            master = lef[layout["components"][inst]["master"]]
            inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
            pin = "CLK" if "CLK" in inputs else (inputs[0] if inputs else None)
            if pin is None:
                return "none"
            seen += 1
        return "none"

    def lookup(inst):
        key = (inst, "CLK")
        if key not in cache:
            cache[key] = root(inst, "CLK")
        return cache[key]

    return lookup


def check_chains(layout, settings, lef, chains_path, report):
    maximum = int(settings["scan_chain_max"])
    first_stage = settings["sync_first_stage"]
    twins = settings["_split"](settings["scan_twins"])
    scan_masters = set(twins[1::2])
    chains = {}
    with open(chains_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    report.check(sorted(chains) == list(range(8)), "chains 0 to 7 planned", str(sorted(chains)))
    group = set(layout["groups"].get(SWITCHED, {"members": []})["members"])
    clock_of = clock_roots(layout, lef)
    planned = {}
    for chain, rows in sorted(chains.items()):
        names = [unescape(row["flop"]) for row in rows]
        for name in names:
            planned[name] = planned.get(name, 0) + 1
        report.check(len(names) <= maximum, f"chain {chain} holds at most {maximum} flops", f"{len(names)}")
        wanted = "PD_AON" if chain == int(settings["scan_aon_chain"]) else "PD_SW"
        unknown = [name for name in names if name not in layout["components"]]
        report.check(not unknown, f"chain {chain} flops exist in the layout", f"{len(unknown)}, first {unknown[:2]}")
        wrong = [name for name in names if (name in group) != (wanted == "PD_SW")]
        report.check(not wrong, f"chain {chain} stays in {wanted}", f"{len(wrong)} across, first {wrong[:2]}")
        clocks = [clock_of(name) for name in names if name in layout["components"]]
        wanted_clock = "clk_smp" if chain == int(settings["scan_sample_chain"]) else "clk_core"
        others = sorted(set(clocks) - {wanted_clock})
        report.check(not others, f"chain {chain} on {wanted_clock} alone", " ".join(others))
        report.check(bool(names) and not fnmatch.fnmatchcase(names[-1], first_stage),
                     f"chain {chain} ends on no synchronizer first stage", names[-1] if names else "empty")
    # Spare flops stay out of the chains, their pins tied
    spares = tuple(prefix + settings["spare_prefix"] for prefix in ("", settings["switched_prefix"]))
    flops = [name for name, component in layout["components"].items()
             if component["master"] in scan_masters and not name.startswith(spares)]
    unchained = [name for name in flops if planned.get(name, 0) != 1]
    report.check(not unchained, "every scan flop in exactly one chain", f"{len(unchained)}, first {unchained[:2]}")
    plain_masters = set(twins[0::2])
    exempt = list(settings["_split"](settings["scan_exempt_flops"]))
    plain = [name for name, component in layout["components"].items() if component["master"] in plain_masters]
    stray = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt)]
    report.check(not stray and len(plain) == len(exempt), "only the listed flops left without scan",
                 f"{len(plain)} plain flops for {len(exempt)} exemptions, {len(stray)} unlisted, first {stray[:2]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="chain plan written by the scan stage")
    parser.add_argument("--pins", help="pin table of the frozen outline, pins and supply taps")
    parser.add_argument("--order", help="pin table whose edges and order along each edge are held, "
                                        "where the outline has changed since (default: --pins)")
    parser.add_argument("--sources", help="sign-off taps written by the power grid stage, held to --pins")
    args = parser.parse_args()
    if args.sources and not args.pins:
        parser.error("--sources needs --pins")

    report = Report()
    try:
        settings = read_settings(args.settings)
        split = settings["_split"]
        lef = read_lef_macros([settings["cell_lef"], *split(settings["macro_lefs"])])
        macros = set(split(settings["sram_masters"]))
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        lef["_sites"] = read_sites([settings["cell_lef"], settings["tech_lef"]], placed["dbu"])
        grid = manufacturing_grid(settings["tech_lef"], placed["dbu"])
        check_settings(settings, report)
        check_utilization(floorplan, settings, lef, macros, report)
        check_macros(placed, settings, lef, macros, grid, report)
        check_pins(placed, settings, report)
        check_domains(placed, settings, lef, macros, report)
        check_transmit(placed, settings, lef, report)
        check_chains(placed, settings, lef, args.chains, report)
        if args.pins:
            check_pin_table(args.placed, args.pins, args.order, args.sources, report)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        return 1
    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
