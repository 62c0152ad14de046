#!/usr/bin/env python3
# ============================================================================
# spare_table.py    Spare cells of a layout, tabled and checked
# ============================================================================
"""Write the spare cells of a DEF as a table, or check them against their
rules. Exits 1 on any miss, and also when an input is missing or cannot be
read."""

import argparse
import csv
import pathlib
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Report, component_box, core_box, inside, overlaps, read_def, read_settings, read_sites

SWITCHED = "PD_SW"
ALWAYS_ON = "PD_AON"
SUPPLY = {ALWAYS_ON: "VDD_AON", SWITCHED: "VDD_SW"}
GROUND = "VSS"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size, and direction and use of every pin, of each LEF macro."""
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
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "use": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INOUT"
                    macros[name]["use"][pin] = "SIGNAL"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name]["use"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_plan(path):
    with open(path) as handle:
        return {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}


# ----------------------------------------------------------------------------
# Spares of the layout
# ----------------------------------------------------------------------------
class Spares:
    def __init__(self, settings, layout, lef):
        self.layout = layout
        self.lef = lef
        self.prefix = settings["spare_prefix"]
        self.switched_prefix = settings["switched_prefix"] + self.prefix
        self.tie_cell = settings["spare_tie_cell"]
        self.members = set(layout["groups"].get(SWITCHED, {"members": []})["members"])
        self.names = sorted(name for name in layout["components"] if self.wanted_domain(name))
        self.net_of = {}
        self.terms = {}
        for net, terms in layout["nets"].items():
            self.terms[net] = terms
            for term in terms:
                self.net_of[term] = net

    def wanted_domain(self, name):
        if name.startswith(self.switched_prefix):
            return SWITCHED
        if name.startswith(self.prefix):
            return ALWAYS_ON
        return None

    def group(self, name):
        match = re.match(r"(.*?_\d+)_", name)
        return match.group(1) if match else name

    def master(self, name):
        return self.layout["components"][name]["master"]

    def domain(self, name):
        return SWITCHED if name in self.members else ALWAYS_ON

    def pins(self, name, direction):
        macro = self.lef[self.master(name)]
        return [pin for pin, way in macro["pins"].items()
                if way == direction and macro["use"][pin] not in ("POWER", "GROUND")]

    def supply_pins(self, name, use):
        macro = self.lef[self.master(name)]
        return [pin for pin, kind in macro["use"].items() if kind == use]

    def driver(self, net):
        for inst, pin in self.terms.get(net, []):
            if inst == "PIN":
                direction = self.layout["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    return inst, pin
                continue
            master = self.layout["components"].get(inst, {}).get("master")
            if self.lef.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net, own):
        found = []
        for inst, pin in self.terms.get(net, []):
            if (inst, pin) == own:
                continue
            if inst == "PIN":
                found.append(f"port {pin}")
                continue
            master = self.layout["components"].get(inst, {}).get("master")
            if self.lef.get(master, {}).get("pins", {}).get(pin) in ("INPUT", "INOUT"):
                found.append(f"{inst}/{pin}")
        return found

    def supply(self, name):
        nets = {self.net_of.get((name, pin)) for pin in self.supply_pins(name, "POWER")}
        return "/".join(sorted(net or "none" for net in nets))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_table(spares, def_path, out_path, used):
    dbu = spares.layout["dbu"]
    lines = [f"# generated by scripts/spare_table.py from {pathlib.Path(def_path).name}, do not edit",
             "group\tinstance\tcell\tdomain\tx_um\ty_um\tsupply\tuse"]
    for name in spares.names:
        component = spares.layout["components"][name]
        x = "-" if component["x"] is None else f"{component['x'] / dbu:.2f}"
        y = "-" if component["y"] is None else f"{component['y'] / dbu:.2f}"
        lines.append("\t".join([spares.group(name), name, component["master"], spares.domain(name), x, y,
                                spares.supply(name), "used" if name in used else "free"]))
    pathlib.Path(out_path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def first(items):
    return f"{len(items)}, first {'; '.join(items[:3])}" if items else ""


def check_spares(spares, settings, plan, used, report):
    layout = spares.layout
    dbu = layout["dbu"]
    split = settings["_split"]
    names = spares.names
    logic = [name for name in names if spares.master(name) != spares.tie_cell]
    ties = [name for name in names if spares.master(name) == spares.tie_cell]
    report.check(bool(logic), "spare cells found by name", f"{len(logic)} spares and {len(ties)} ties")
    if not logic:
        return

    # groups and mix
    mix = dict(zip(split(settings["spare_mix"])[0::2], (int(count) for count in split(settings["spare_mix"])[1::2])))
    groups = defaultdict(Counter)
    for name in logic:
        groups[spares.group(name)][spares.master(name)] += 1
    short = [f"{group} {dict(counts)}" for group, counts in sorted(groups.items())
             if any(counts[master] < count for master, count in mix.items())]
    report.check(not short, "every spare group holds the whole mix", first(short))
    by_domain = Counter(spares.wanted_domain(group) for group in groups)
    planned = dict(zip(split(settings["spare_group_count"])[0::2],
                       (int(count) for count in split(settings["spare_group_count"])[1::2])))
    report.check(by_domain[ALWAYS_ON] == planned[ALWAYS_ON] and by_domain[SWITCHED] == planned[SWITCHED],
                 f"{planned[ALWAYS_ON]} always-on and {planned[SWITCHED]} switched spare groups",
                 f"{by_domain[ALWAYS_ON]} always-on, {by_domain[SWITCHED]} switched")

    # spares that a metal-only ECO wired
    free = [name for name in logic if name not in used]
    unknown = sorted(set(used) - set(logic))
    report.check(not unknown, "every used spare found", first(unknown))
    unwired = []
    for name in sorted(set(used) & set(logic)):
        outputs = [pin for pin in spares.pins(name, "OUTPUT")
                   if spares.net_of.get((name, pin)) and spares.loads(spares.net_of[(name, pin)], (name, pin))]
        inputs = [pin for pin in spares.pins(name, "INPUT")
                  if (driver := spares.driver(spares.net_of.get((name, pin))))
                  and not (driver[0] != "PIN" and spares.master(driver[0]).startswith("sg13g2_tie"))]
        if not outputs or not inputs:
            unwired.append(f"{name} ({'no load' if not outputs else 'every input on a tie'})")
    if used:
        report.check(not unwired, "every used spare wired, with a load and an input off the ties", first(unwired))

    # inputs on the ties of their own domain
    floating = []
    untied = []
    for name in free:
        for pin in spares.pins(name, "INPUT"):
            net = spares.net_of.get((name, pin))
            driver = spares.driver(net) if net else None
            if driver is None:
                floating.append(f"{name}/{pin}")
                continue
            inst, _pin = driver
            if inst == "PIN" or not spares.master(inst).startswith("sg13g2_tie") \
                    or spares.domain(inst) != spares.wanted_domain(name):
                untied.append(f"{name}/{pin} on {net} from {inst}")
    report.check(not floating, "no spare input floating", first(floating))
    report.check(not untied, "every spare input on a tie cell of its own domain", first(untied))

    # outputs free
    loaded = []
    for name in free:
        for pin in spares.pins(name, "OUTPUT"):
            net = spares.net_of.get((name, pin))
            found = spares.loads(net, (name, pin)) if net else []
            if found:
                loaded.append(f"{name}/{pin} drives {', '.join(found[:2])}")
    report.check(not loaded, "no spare output loaded", first(loaded))

    # supplies
    wrong = []
    for name in names:
        wanted = SUPPLY[spares.wanted_domain(name)]
        for pin in spares.supply_pins(name, "POWER"):
            net = spares.net_of.get((name, pin))
            if net != wanted:
                wrong.append(f"{name}/{pin} on {net or 'nothing'}, wants {wanted}")
        for pin in spares.supply_pins(name, "GROUND"):
            net = spares.net_of.get((name, pin))
            if net != GROUND:
                wrong.append(f"{name}/{pin} on {net or 'nothing'}, wants {GROUND}")
    report.check(not wrong, "every spare on the supply of its domain", first(wrong))

    # places
    region = layout["regions"].get(SWITCHED)
    if not report.check(region is not None and len(region["boxes"]) == 1, "region PD_SW present, one box"):
        return
    box = region["boxes"][0]
    core = core_box(layout, spares.lef, settings["site"])
    column = (core[0], core[1], box[0], core[3])
    astray = []
    for name in names:
        component = layout["components"][name]
        if component["x"] is None:
            astray.append(f"{name} unplaced")
            continue
        cell = component_box(component, spares.lef, dbu)
        where = f"({cell[0] / dbu:.2f}, {cell[1] / dbu:.2f})"
        if spares.wanted_domain(name) == SWITCHED:
            if name not in spares.members:
                astray.append(f"{name} not in group {SWITCHED}")
            elif not inside(cell, box):
                astray.append(f"{name} at {where} outside {SWITCHED}")
        else:
            if name in spares.members:
                astray.append(f"{name} in group {SWITCHED}")
            elif overlaps(cell, box) or not inside(cell, column):
                astray.append(f"{name} at {where} outside the always-on column")
    report.check(not astray, "every spare inside its domain", first(astray))

    # plan of the placement stage
    if plan is not None:
        missing = [name for name in plan if name not in layout["components"]]
        changed = [f"{name} is {layout['components'][name]['master']}, planned {row['cell']}"
                   for name, row in plan.items()
                   if name in layout["components"] and layout["components"][name]["master"] != row["cell"]]
        unplanned = [name for name in names if name not in plan]
        report.check(not missing, "every planned spare kept", first(missing))
        report.check(not changed, "every planned spare at its planned size", first(changed))
        report.check(not unplanned, "no spare beyond the plan", first(unplanned))

    flops = Counter(spares.wanted_domain(name) for name in logic if spares.master(name) == settings["spare_flop"])
    counts = Counter(spares.wanted_domain(name) for name in logic)
    cells = sum(1 for component in layout["components"].values()
                if component["master"] in spares.lef and not component["master"].startswith(("RM_", "sg13g2_fill")))
    print(f"spares: {counts[ALWAYS_ON]} always-on and {counts[SWITCHED]} switched in {len(groups)} groups, "
          f"{flops[ALWAYS_ON] + flops[SWITCHED]} flops, {len(ties)} ties, "
          f"{100.0 * len(logic) / cells:.2f} % of {cells} cells without fill")
    if used:
        for group in sorted({spares.group(name) for name in used}):
            taken = sorted(spares.master(name) for name in used if spares.group(name) == group)
            left = sorted(spares.master(name) for name in free if spares.group(name) == group)
            print(f"{group}: used {', '.join(taken)}; left {len(left)} ({', '.join(left)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", help="write the spare table here")
    parser.add_argument("--plan", help="spares that the placement stage made")
    parser.add_argument("--used", help="spares that a metal-only ECO wired, one a line")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if not args.table and not args.check:
        parser.error("give --table, --check or both")

    report = Report()
    try:
        settings = read_settings(args.settings)
        split = settings["_split"]
        lef = read_lef([settings["cell_lef"], *split(settings["macro_lefs"])])
        layout = read_def(args.def_path)
        lef["_sites"] = read_sites([settings["cell_lef"], settings["tech_lef"]], layout["dbu"])
        spares = Spares(settings, layout, lef)
        used = pathlib.Path(args.used).read_text().split() if args.used else []
        if args.table:
            write_table(spares, args.def_path, args.table, used)
        if args.check:
            plan = read_plan(args.plan) if args.plan else None
            check_spares(spares, settings, plan, used, report)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        return 1
    if args.check:
        print(f"spare check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
