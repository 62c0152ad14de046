#!/usr/bin/env python3
# ============================================================================
# check_clamps.py    Isolation clamps, domain regions and rails
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)   # pin -> (direction, use)


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        master = None
        pin = None
        skip_until = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if skip_until is not None:
                if words[:2] == ["END", skip_until] or (skip_until == "" and words == ["END"]):
                    skip_until = None
                continue
            if master is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skip_until = "PROPERTYDEFINITIONS"
                elif words[0] == "MACRO":
                    master = Master(words[1])
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    pin[1] = words[1]
                elif words[0] == "USE":
                    pin[2] = words[1]
                elif words[0] == "PORT":
                    skip_until = ""
                elif words[:2] == ["END", pin[0]]:
                    master.pins[pin[0]] = (pin[1], pin[2])
                    pin = None
                continue
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read SIZE of {master.name}")
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = [words[1], None, "SIGNAL"]
            elif words[0] == "OBS":
                skip_until = ""
            elif words[:2] == ["END", master.name]:
                masters[master.name] = master
                master = None
    return masters


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

@dataclass
class LibCell:
    name: str
    functions: dict = field(default_factory=dict)   # output pin -> function text
    inputs: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    sequential: bool = False


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise InputError("unbalanced braces in a Liberty file")


CELL_HEAD = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN_HEAD = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
STATE_HEAD = re.compile(r'\b(ff|latch|ff_bank|latch_bank|statetable|memory|bus|bundle)\s*\(')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.DOTALL).replace("\\\n", " ")
        for cell_match in CELL_HEAD.finditer(text):
            end = matching_brace(text, cell_match.end() - 1)
            body = text[cell_match.end():end]
            cell = LibCell(cell_match.group(1))
            cell.sequential = STATE_HEAD.search(body) is not None
            for pin_match in PIN_HEAD.finditer(body):
                pin_end = matching_brace(body, pin_match.end() - 1)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction is None:
                    continue
                cell.directions[pin_match.group(1)] = direction.group(1).upper()
                if direction.group(1) == "output":
                    cell.functions[pin_match.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin_match.group(1))
            cells[cell.name] = cell
    return cells


class Function:
    """A Liberty function, evaluated on 0 and 1."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w$]*|[01]|[()!'*&+|^])")

    def __init__(self, text):
        self.text = text
        self.items = []
        position = 0
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise InputError(f"cannot read the Liberty function {text!r}")
            self.items.append(match.group(1))
            position = match.end()
        self.at = 0
        self.tree = self.disjunction()
        if self.at != len(self.items):
            raise InputError(f"cannot read the Liberty function {text!r}")

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def disjunction(self):
        node = self.exclusive()
        while self.peek() in ("+", "|"):
            self.at += 1
            node = ("or", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.conjunction()
        while self.peek() == "^":
            self.at += 1
            node = ("xor", node, self.conjunction())
        return node

    def conjunction(self):
        node = self.unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.at += 1
            node = ("and", node, self.unary())
        return node

    def unary(self):
        if self.peek() == "!":
            self.at += 1
            return ("not", self.unary())
        if self.peek() == "(":
            self.at += 1
            node = self.disjunction()
            if self.peek() != ")":
                raise InputError(f"unbalanced Liberty function {self.text!r}")
            self.at += 1
        elif self.peek() is None:
            raise InputError(f"Liberty function {self.text!r} ends early")
        else:
            token = self.items[self.at]
            self.at += 1
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.at += 1
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values[node[1]]
        if kind == "not":
            return 1 - self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Design:
    units: int = 0
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)             # port -> direction
    port_nets: dict = field(default_factory=dict)         # port -> net
    nets: dict = field(default_factory=dict)              # net -> list of (instance or PIN, pin)
    special: dict = field(default_factory=dict)           # supply net -> list of (instance or *, pin)
    regions: dict = field(default_factory=dict)           # region -> list of rectangles
    groups: dict = field(default_factory=dict)            # group -> (patterns, region)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def connections(text):
    head = re.split(r"\s\+\s", " " + text + " ", maxsplit=1)[0]
    return [(unescape(owner), unescape(pin))
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", head)]


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"}
SKIPPED_SECTIONS = {"VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "SLOTS",
                    "STYLES", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT", "BEGINEXT"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    position = 0
    statement = re.compile(r"\s*([^;]*?)\s*;", re.DOTALL)
    while True:
        match = statement.match(text, position)
        if not match:
            if text[position:].strip() not in ("", "END DESIGN"):
                raise InputError(f"{path}: cannot read the end of the file")
            break
        words = match.group(1).split()
        position = match.end()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and words[1:2] == ["DESIGN"]:
            break
        if keyword == "UNITS":
            design.units = int(words[-1])
        elif keyword in HEADER_STATEMENTS:
            continue
        elif keyword in SECTIONS or keyword in SKIPPED_SECTIONS:
            end = re.compile(r"^\s*END\s+" + keyword + r"\b", re.MULTILINE).search(text, position)
            if end is None:
                raise InputError(f"{path}: section {keyword} has no END")
            body = text[position:end.start()]
            position = end.end()
            if keyword in SECTIONS:
                read_section(design, keyword, body, path)
        else:
            raise InputError(f"{path}: unknown DEF statement {' '.join(words[:3])!r}")
    if design.units == 0 or not design.components:
        raise InputError(f"{path}: no units or no components")
    return design


def read_section(design, keyword, body, path):
    for item in re.split(r";", body):
        item = item.strip()
        if not item:
            continue
        if not item.startswith("-"):
            raise InputError(f"{path}: cannot read {keyword} entry {item[:60]!r}")
        words = item[1:].split()
        name = unescape(words[0])
        if keyword == "COMPONENTS":
            component = Component(name, words[1])
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
            if placed:
                component.status = placed.group(1)
                component.x = int(placed.group(2))
                component.y = int(placed.group(3))
                component.orient = placed.group(4)
            design.components[name] = component
        elif keyword == "PINS":
            net = re.search(r"\+\s*NET\s+(\S+)", item)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
            design.ports[name] = direction.group(1) if direction else "INPUT"
            design.port_nets[name] = unescape(net.group(1)) if net else name
        elif keyword == "NETS":
            design.nets.setdefault(name, []).extend(connections(" ".join(words[1:])))
        elif keyword == "SPECIALNETS":
            design.special.setdefault(name, []).extend(connections(" ".join(words[1:])))
        elif keyword == "REGIONS":
            head = item.split("+")[0]
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)]
            if len(points) < 2 or len(points) % 2:
                raise InputError(f"{path}: cannot read region {name}")
            design.regions[name] = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                                    for a, b in zip(points[0::2], points[1::2])]
        elif keyword == "GROUPS":
            region = re.search(r"\+\s*REGION\s+(\S+)", item)
            members = item[1:].split("+")[0].split()[1:]
            design.groups[name] = (members, region.group(1) if region else None)


# ----------------------------------------------------------------------------
# UPF
# ----------------------------------------------------------------------------

def upf_option(words, name):
    if name not in words:
        return None
    value = words[words.index(name) + 1]
    return value.strip("{}").split()


def read_upf(path, options):
    """Domain, supplies and clamp value of the switched domain, from the UPF."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read()).replace("\\\n", " ")
    commands = [re.findall(r"\{[^{}]*\}|\S+", line) for line in text.splitlines() if line.strip()]
    supplies = {}
    domains = {}
    for words in commands:
        if words[0] == "create_supply_set":
            functions = [item.strip("{}").split() for index, item in enumerate(words)
                         if index > 0 and words[index - 1] == "-function"]
            supplies[words[1]] = {role: net for role, net in functions}
        elif words[0] == "create_power_domain":
            elements = upf_option(words, "-elements")
            supply = upf_option(words, "-supply")
            domains[words[1]] = (elements, dict([supply]) if supply and len(supply) == 2 else {})
    switched = [name for name, (elements, supply) in domains.items() if elements]
    always_on = [name for name, (elements, supply) in domains.items() if not elements]
    if len(switched) != 1 or len(always_on) != 1:
        raise InputError(f"{path}: expected one top domain and one domain with elements")
    elements, switched_supply = domains[switched[0]]
    aon_supply = domains[always_on[0]][1]
    if len(elements) != 1:
        raise InputError(f"{path}: {switched[0]} must hold one instance")
    try:
        options.region = switched[0]
        options.switched_prefix = elements[0] + "."
        options.switched_supply = supplies[switched_supply["primary"]]["power"]
        options.aon_supply = supplies[aon_supply["primary"]]["power"]
        options.ground = supplies[aon_supply["primary"]]["ground"]
    except KeyError as error:
        raise InputError(f"{path}: supply set {error} is not described")
    for words in commands:
        if words[0] == "set_isolation" and upf_option(words, "-domain") == [switched[0]]:
            value = upf_option(words, "-clamp_value")
            if value is not None:
                options.clamp_value = int(value[0])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.violations = defaultdict(list)
        self.notes = []

    def violation(self, kind, text):
        self.violations[kind].append(text)


def member_pattern(text):
    """A group member of the DEF, where * and ? are wildcards and a backslash escapes."""
    parts = []
    escaped = False
    for character in text:
        if escaped:
            parts.append(re.escape(character))
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts))


def bounding_box(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def inside(box, rectangle):
    return box[0] >= rectangle[0] and box[1] >= rectangle[1] and box[2] <= rectangle[2] and box[3] <= rectangle[3]


def overlaps(box, rectangle):
    return box[0] < rectangle[2] and box[2] > rectangle[0] and box[1] < rectangle[3] and box[3] > rectangle[1]


def resolve_directions(masters, cells):
    for master in masters.values():
        cell = cells.get(master.name)
        for pin, (direction, use) in list(master.pins.items()):
            if cell is not None and pin in cell.directions:
                direction = cell.directions[pin]
            master.pins[pin] = (direction, use)


def check(design, masters, cells, options, report):
    # Domain of every cell
    if options.region not in design.regions:
        raise InputError(f"region {options.region} is not in the DEF")
    rectangles = design.regions[options.region]
    group_patterns = []
    for members, region in design.groups.values():
        if region == options.region:
            group_patterns.extend(members)
    if not group_patterns:
        raise InputError(f"no group is bound to region {options.region}")
    exact = {unescape(pattern) for pattern in group_patterns if not re.search(r"(?<!\\)[*?]", pattern)}
    wildcards = [member_pattern(pattern) for pattern in group_patterns
                 if re.search(r"(?<!\\)[*?]", pattern)]

    def in_group(name):
        return name in exact or any(pattern.fullmatch(name) for pattern in wildcards)

    for component in design.components.values():
        if component.master not in masters:
            raise InputError(f"no LEF view of {component.master} ({component.name})")

    def signal_outputs(master):
        return [pin for pin, (direction, use) in master.pins.items()
                if use not in ("POWER", "GROUND") and direction in ("OUTPUT", "INOUT")]

    def is_repair_cell(master_name):
        cell = cells.get(master_name)
        if cell is None or cell.sequential or len(cell.functions) != 1:
            return False
        function = next(iter(cell.functions.values()))
        return function is not None and len(Function(function).pins()) <= 1

    switched = {}
    counts = defaultdict(int)
    for component in design.components.values():
        master = masters[component.master]
        named = component.name.startswith(options.switched_prefix)
        grouped = in_group(component.name)
        if named and not grouped:
            report.violation("group", f"{component.name} belongs to {options.switched_prefix.rstrip('.')} "
                                      f"but not to the group of {options.region}")
        if grouped and not named:
            # Fill, taps and antenna diodes drive nothing and take the rail of
            # the region they stand in
            if not signal_outputs(master):
                pass
            elif is_repair_cell(component.master):
                counts["joined"] += 1
            else:
                report.violation("group", f"always-on cell {component.name} ({component.master}) "
                                          f"is in the group of {options.region}")
        if not signal_outputs(master):
            box = bounding_box(component, master, design.units)
            switched[component.name] = named or grouped or any(overlaps(box, r) for r in rectangles)
            counts["physical"] += 1
        else:
            switched[component.name] = named or grouped

    # Placement against the region
    for component in design.components.values():
        if component.status not in ("PLACED", "FIXED", "COVER"):
            report.violation("placement", f"{component.name} is not placed")
            continue
        box = bounding_box(component, masters[component.master], design.units)
        if switched[component.name]:
            counts["switched"] += 1
            if not any(inside(box, r) for r in rectangles):
                report.violation("region", f"switched cell {component.name} at "
                                           f"({box[0] / design.units:.2f}, {box[1] / design.units:.2f}) "
                                           f"is outside {options.region}")
        else:
            counts["aon"] += 1
            if any(overlaps(box, r) for r in rectangles):
                report.violation("region", f"always-on cell {component.name} at "
                                           f"({box[0] / design.units:.2f}, {box[1] / design.units:.2f}) "
                                           f"is inside {options.region}")

    # Supply pins against the rails
    supply_of = defaultdict(set)
    for net in (options.aon_supply, options.switched_supply, options.ground):
        if net not in design.nets and net not in design.special:
            raise InputError(f"supply net {net} is not in the DEF")
        for owner, pin in design.nets.get(net, []) + design.special.get(net, []):
            if owner == "PIN":
                continue
            if owner == "*":
                for name, component in design.components.items():
                    if pin in masters[component.master].pins:
                        supply_of[(name, pin)].add(net)
            else:
                supply_of[(owner, pin)].add(net)
    for component in design.components.values():
        for pin, (direction, use) in masters[component.master].pins.items():
            if use == "POWER":
                wanted = options.switched_supply if switched[component.name] else options.aon_supply
            elif use == "GROUND":
                wanted = options.ground
            else:
                continue
            found = supply_of.get((component.name, pin), set())
            if found == {wanted}:
                counts[f"rail {wanted}"] += 1
            elif not found:
                report.violation("rail", f"{component.name}/{pin} is on no supply, wants {wanted}")
            else:
                report.violation("rail", f"{component.name}/{pin} is on {' and '.join(sorted(found))}, "
                                         f"wants {wanted}")

    # Drivers and sinks of every signal net
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    net_of = {}
    supplies = {options.aon_supply, options.switched_supply, options.ground}
    for net, pins in design.nets.items():
        if net in supplies:
            continue
        for owner, pin in pins:
            if owner == "PIN":
                direction = design.ports.get(pin)
                if direction is None:
                    raise InputError(f"net {net} names port {pin}, which is not in PINS")
                if direction in ("INPUT", "INOUT"):
                    drivers[net].append(("PIN", pin))
                if direction in ("OUTPUT", "INOUT"):
                    sinks[net].append(("PIN", pin))
                continue
            component = design.components.get(owner)
            if component is None:
                raise InputError(f"net {net} names instance {owner}, which is not in COMPONENTS")
            master = masters[component.master]
            if pin not in master.pins:
                raise InputError(f"net {net} names pin {pin} of {owner}, which {component.master} lacks")
            direction = master.pins[pin][0]
            if direction is None:
                raise InputError(f"pin {pin} of {component.master} has no direction in the LEF or Liberty")
            net_of[(owner, pin)] = net
            if direction in ("OUTPUT", "INOUT"):
                drivers[net].append((owner, pin))
            if direction in ("INPUT", "INOUT"):
                sinks[net].append((owner, pin))

    # Enable cone of a clamp, back to flops and ports
    iso_cells = [name for name in design.components if name.startswith(options.iso_register)]
    if len(iso_cells) != 1 or not cells.get(design.components[iso_cells[0]].master, LibCell("")).sequential:
        raise InputError(f"the isolation register {options.iso_register} is not one flop in the DEF")
    iso_cell = iso_cells[0]
    if switched[iso_cell]:
        report.violation("enable", f"isolation register {iso_cell} is in {options.region}")
    test_nets = {design.port_nets[port] for port in options.test_inputs if port in design.port_nets}
    good_nets = {design.port_nets[port] for port in options.power_good if port in design.port_nets}
    if len(good_nets) != len(options.power_good):
        raise InputError(f"power-good port {' '.join(options.power_good)} is not in the DEF")

    def cone_value(net, iso_value, memo, depth=0, power_good=1):
        if net in memo:
            return memo[net]
        if depth > 64:
            raise ValueError(f"enable cone deeper than 64 cells at {net}")
        if net in test_nets:
            return 0
        if net in good_nets:
            return power_good
        sources = drivers.get(net, [])
        if len(sources) != 1:
            raise ValueError(f"net {net} has {len(sources)} drivers")
        owner, pin = sources[0]
        if owner == "PIN":
            raise ValueError(f"port {pin} reaches the enable")
        if owner == iso_cell:
            memo[net] = iso_value
            return iso_value
        cell = cells.get(design.components[owner].master)
        if cell is None or cell.sequential or cell.functions.get(pin) is None:
            raise ValueError(f"{owner} ({design.components[owner].master}) reaches the enable")
        if switched[owner]:
            raise ValueError(f"switched cell {owner} drives the enable")
        function = Function(cell.functions[pin])
        values = {}
        for input_pin in function.pins():
            input_net = net_of.get((owner, input_pin))
            if input_net is None:
                raise ValueError(f"{owner}/{input_pin} is unconnected")
            values[input_pin] = cone_value(input_net, iso_value, memo, depth + 1, power_good)
        memo[net] = function.value(values)
        return memo[net]

    # Every net out of the switched domain
    clamp_cells = [name for name in design.components
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.clamp_cells)]
    used_clamps = set()
    crossings = 0
    enable_nets = set()
    for net, sources in drivers.items():
        if not any(owner != "PIN" and switched[owner] for owner, pin in sources):
            continue
        for owner, pin in sinks.get(net, []):
            if owner == "PIN":
                report.violation("clamp", f"net {net} runs from {options.region} to output port {pin} "
                                          f"without a clamp")
                continue
            if switched[owner]:
                continue
            crossings += 1
            reason = clamp_fault(owner, pin, design, cells, clamp_cells, net_of, cone_value, options.clamp_value,
                                 options.power_good)
            if reason:
                report.violation("clamp", f"net {net} enters always-on {owner}/{pin} "
                                          f"({design.components[owner].master}): {reason}")
            else:
                used_clamps.add(owner)
                enable_nets.add(next(net_of[(owner, other)] for other in cells[design.components[owner].master].inputs
                                     if other != pin))

    for name in clamp_cells:
        if switched[name]:
            report.violation("clamp", f"clamp {name} is in {options.region}")
    unused = sorted(set(clamp_cells) - used_clamps)
    for name in unused:
        report.notes.append(f"clamp {name} takes no switched signal")

    counts["crossings"] = crossings
    counts["clamps"] = len(clamp_cells)
    counts["clamps used"] = len(used_clamps)
    counts["enable nets"] = len(enable_nets)
    counts["iso register"] = iso_cell
    return counts


def clamp_fault(owner, pin, design, cells, clamp_cells, net_of, cone_value, clamp_value, power_good_ports=()):
    if owner not in clamp_cells:
        return "the first always-on cell on the signal is not a clamp"
    cell = cells.get(design.components[owner].master)
    if cell is None or cell.sequential or len(cell.functions) != 1:
        return "clamp cell has no single Liberty function"
    output, text = next(iter(cell.functions.items()))
    if text is None:
        return "clamp cell has no Liberty function"
    function = Function(text)
    others = [other for other in cell.inputs if other != pin]
    if len(others) != 1 or pin not in function.pins():
        return "clamp must have exactly one enable input beside the data input"
    enable = others[0]
    enable_net = net_of.get((owner, enable))
    if enable_net is None:
        return f"enable {enable} is unconnected"
    # The isolation register holds 0 while the clamps are closed, as after
    # reset, and the test inputs are held at 0.
    try:
        closed = cone_value(enable_net, 0, {})
        opened = cone_value(enable_net, 1, {})
    except ValueError as error:
        return f"enable {enable} does not come from the isolation register alone ({error})"
    if closed == opened:
        return f"enable {enable} does not follow the isolation register"
    # A power-good input may only close the clamps, whatever the register
    if power_good_ports:
        try:
            lost = {cone_value(enable_net, iso, {}, power_good=0) for iso in (0, 1)}
        except ValueError as error:
            return f"enable {enable} cannot be read with power-good low ({error})"
        if lost != {closed}:
            return f"enable {enable} opens with power-good low"
    for data in (0, 1):
        if function.value({pin: data, enable: closed}) != clamp_value:
            return f"output is not {clamp_value} with the isolation register closed"
        if function.value({pin: data, enable: opened}) != data:
            return "output does not follow the data with the isolation register open"
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check isolation clamps, domain regions and rails of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--upf", help="power intent; sets the region, prefix, supplies and clamp value")
    parser.add_argument("--region", default="PD_SW")
    parser.add_argument("--switched-prefix", default="u_sw.")
    parser.add_argument("--aon-supply", default="VDD_AON")
    parser.add_argument("--switched-supply", default="VDD_SW")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--clamp-value", type=int, default=0)
    parser.add_argument("--clamp-cells", nargs="+", default=["u_iso_*"])
    parser.add_argument("--iso-register", default="u_pwr_seq.iso_n_q$")
    parser.add_argument("--test-inputs", nargs="*", default=["scan_mode"])
    parser.add_argument("--power-good", nargs="*", default=[],
                        help="ports that may only close the clamps, taken as high otherwise")
    parser.add_argument("--show", type=int, default=20, help="violations listed per kind")
    options = parser.parse_args()

    report = Report()
    try:
        if options.upf:
            read_upf(options.upf, options)
        masters = read_lef(options.lef)
        cells = read_liberty(options.liberty)
        resolve_directions(masters, cells)
        design = read_def(options.def_file)
        counts = check(design, masters, cells, options, report)
    except (InputError, OSError) as error:
        print(f"CLAMP CHECK FAIL: cannot run: {error}")
        return 2

    print(f"design            {options.def_file}")
    print(f"domain            {options.region} ({options.switched_prefix}*) on {options.switched_supply}, "
          f"always-on on {options.aon_supply}, ground {options.ground}, clamp to {options.clamp_value}")
    print(f"cells             {len(design.components)}")
    print(f"switched cells    {counts['switched']}  ({counts['joined']} buffers joined {options.region}, "
          f"{counts['physical']} physical-only)")
    print(f"always-on cells   {counts['aon']}")
    for net in (options.aon_supply, options.switched_supply, options.ground):
        print(f"pins on {net:<9} {counts[f'rail {net}']}")
    print(f"isolation source  {counts['iso register']}, {counts['enable nets']} enable nets")
    print(f"clamp cells       {counts['clamps']}  ({counts['clamps used']} on switched signals)")
    print(f"crossings         {counts['crossings']} switched-to-always-on sinks")
    for note in report.notes:
        print(f"note: {note}")

    total = sum(len(items) for items in report.violations.values())
    for kind in sorted(report.violations):
        items = report.violations[kind]
        print(f"{kind} violations: {len(items)}")
        for text in items[:options.show]:
            print(f"  {text}")
        if len(items) > options.show:
            print(f"  ... {len(items) - options.show} more")
    if total or counts["crossings"] == 0:
        print(f"CLAMP CHECK FAIL: {total} violations")
        return 1
    print("CLAMP CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
