#!/usr/bin/env python3
# ============================================================================
# eco_cones.py    Fan-in cones of a functional ECO
# ============================================================================
"""Compare the routed netlist of a release with the synthesized netlist of
its revision, find the register, gate, macro and port inputs whose function
changed, and write the edits that copy the new fan-in cones into the routed
database. Logic of the release is taken over only by the routed netlist's
own structure and function, since repair renames and reorders cells."""

import argparse
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_liberty(path, cells):
    """Pin directions and output functions of every cell in a Liberty file."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    token = re.compile(r'([A-Za-z_][\w]*)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);')
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip()))
            if match.group(1) == "cell":
                cells.setdefault(match.group(2).strip(),
                                 {"dir": {}, "func": {}, "sequential": False, "bus": {}})
            elif match.group(1) in ("ff", "latch", "statetable"):
                cell = cell_of(stack, cells)
                if cell is not None:
                    cell["sequential"] = True
        elif match.group(3):
            if not stack:
                continue
            kind, name = stack[-1]
            cell = cell_of(stack, cells)
            if cell is None or kind not in ("pin", "bus"):
                continue
            value = match.group(4).strip().strip('"')
            if match.group(3) == "direction":
                cell["dir"][name] = value
            elif match.group(3) == "function" and kind == "pin":
                cell["func"][name] = value
        else:
            if stack:
                stack.pop()


def cell_of(stack, cells):
    for kind, name in reversed(stack):
        if kind == "cell":
            return cells.get(name)
    return None


def direction(cells, cell_type, pin):
    cell = cells[cell_type]
    if pin in cell["dir"]:
        return cell["dir"][pin]
    base = pin.split("[")[0]
    return cell["dir"].get(base, "input")


def function_code(text):
    """Liberty function as a Python expression over pin names."""
    expr = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
    return compile(expr, text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path):
        self.cells = {}          # name -> (type, {pin: net})
        self.escaped = set()     # names written as escaped identifiers
        self.inputs = []
        self.outputs = []
        self.read(path)
        self.driver = {}
        self.loads = defaultdict(list)

    def name(self, token):
        token = token.strip()
        if token.startswith("\\"):
            name = token[1:].strip()
            self.escaped.add(name)
            return name
        return token

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise SystemExit("eco_cones: assign statements are not read: " + statement[:80])
            else:
                self.instance(statement)

    def declare(self, kind, rest):
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
        names = []
        if width:
            high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
            for bit in range(min(high, low), max(high, low) + 1):
                names.append("%s[%d]" % (name, bit))
        else:
            names = [name.strip() for name in rest.split(",")]
        (self.inputs if kind == "input" else self.outputs).extend(names)

    def instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco_cones: unread statement: " + statement[:80])
        cell_type, name, body = match.group(1), self.name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in pin_connections(body):
            nets = [self.name(part) for part in split_concat(value)]
            if len(nets) == 1 and not value.strip().startswith("{"):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
        self.cells[name] = (cell_type, pins)

    def connect(self, lib):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))
        for name, (cell_type, pins) in self.cells.items():
            if cell_type not in lib:
                raise SystemExit("eco_cones: no Liberty view of " + cell_type)
            for pin, net in pins.items():
                if not net:
                    continue
                if direction(lib, cell_type, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def split_statements(body):
    statements, current, escaped = [], [], False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


def pin_connections(body):
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return
        open_at = body.index("(", start)
        pin = body[start + 1:open_at].strip()
        depth, index, escaped = 1, open_at + 1, False
        while depth:
            char = body[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        yield pin, body[open_at + 1:index - 1]
        position = index


def split_concat(value):
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        value = value[1:value.rindex("}")]
    parts, current, escaped = [], [], False
    for char in value:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Each source (input port, register, gate or macro output) gets random words
# drawn from its name, so a source has the same words in both netlists. A
# third of the bits have a one density of 1/2, a third 1/8 and a third 7/8,
# so that wide decodes toggle too.

WORD = 8192
MASK = (1 << (3 * WORD)) - 1
SUPPORT_MAX = 20


def source_word(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    draw = random.Random(seed)
    words = [draw.getrandbits(WORD) for _ in range(7)]
    sparse = words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6]
    return words[0] | (sparse << WORD) | (dense << (2 * WORD))


class Signatures:
    def __init__(self, netlist, lib):
        self.netlist = netlist
        self.lib = lib
        self.memo = {}
        self.codes = {}
        self.shapes = {}
        self.supports = {}

    def source_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        cell_type = self.netlist.cells[name][0]
        if self.is_boundary(cell_type):
            return ("cell", name, pin)
        return None

    def through(self, net):
        """Net ahead of buffers and inverter pairs, which repair adds as it needs."""
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            cell_type, pins = self.netlist.cells[driver[0]]
            function = self.lib[cell_type]["func"].get(driver[1], "").replace(" ", "")
            inputs = self.inputs_of(cell_type, pins)
            if self.lib[cell_type]["sequential"] or len(inputs) != 1:
                return net
            if function == inputs[0]:
                net = pins[inputs[0]]
                continue
            if function in ("!(%s)" % inputs[0], "!" + inputs[0]):
                before = self.netlist.driver.get(pins[inputs[0]])
                if before is None or before[0] == "port":
                    return net
                cell_type, pins = self.netlist.cells[before[0]]
                function = self.lib[cell_type]["func"].get(before[1], "").replace(" ", "")
                inputs = self.inputs_of(cell_type, pins)
                if not self.lib[cell_type]["sequential"] and len(inputs) == 1 \
                        and function in ("!(%s)" % inputs[0], "!" + inputs[0]):
                    net = pins[inputs[0]]
                    continue
            return net

    def shape(self, net):
        """Hash of the cone's structure: cells, pins and sources."""
        net = self.through(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.shapes[current] = hashlib.sha256(repr(key).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell_type, pins = self.netlist.cells[name]
            inputs = self.inputs_of(cell_type, pins)
            ahead = {input_pin: self.through(pins[input_pin]) for input_pin in inputs}
            missing = [ahead[input_pin] for input_pin in inputs if ahead[input_pin] not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            text = repr((cell_type, pin, sorted((input_pin, self.shapes[ahead[input_pin]]) for input_pin in inputs)))
            self.shapes[current] = hashlib.sha256(text.encode()).hexdigest()
            stack.pop()
        return self.shapes[net]

    def is_boundary(self, cell_type):
        cell = self.lib[cell_type]
        return cell["sequential"] or not cell["func"]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.memo[current] = source_word(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell_type, pins = self.netlist.cells[name]
            missing = [pins[input_pin] for input_pin in self.inputs_of(cell_type, pins)
                       if pins[input_pin] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.memo[pins[input_pin]] for input_pin in self.inputs_of(cell_type, pins)}
            self.memo[current] = self.evaluate(cell_type, pin, values)
            stack.pop()
        return self.memo[net]

    def inputs_of(self, cell_type, pins):
        return [pin for pin in pins if pins[pin] and direction(self.lib, cell_type, pin) != "output"]

    def evaluate(self, cell_type, pin, values, mask=MASK):
        function = self.lib[cell_type]["func"][pin]
        if function.strip() == "1":
            return mask
        if function.strip() == "0":
            return 0
        code = self.codes.get((cell_type, pin))
        if code is None:
            code = self.codes[(cell_type, pin)] = function_code(function)
        return eval(code, {}, {"v": values}) & mask

    def support(self, net):
        """Sources of a net's cone, or None beyond SUPPORT_MAX of them."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell_type, pins = self.netlist.cells[name]
            inputs = [pins[input_pin] for input_pin in self.inputs_of(cell_type, pins)]
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            union = set()
            for input_net in inputs:
                if self.supports[input_net] is None:
                    union = None
                    break
                union |= self.supports[input_net]
                if len(union) > SUPPORT_MAX:
                    union = None
                    break
            self.supports[current] = None if union is None else frozenset(union)
            stack.pop()
        return self.supports[net]

    def truth(self, net, order):
        """Exhaustive truth table of a net over the sources in order."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        words = {}
        for index, key in enumerate(order):
            period = 1 << index
            word = ((1 << period) - 1) << period
            length = 2 * period
            while length < size:
                word |= word << length
                length *= 2
            words[key] = word & mask
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                memo[current] = words[key]
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell_type, pins = self.netlist.cells[name]
            inputs = self.inputs_of(cell_type, pins)
            missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: memo[pins[input_pin]] for input_pin in inputs}
            memo[current] = self.evaluate(cell_type, pin, values, mask)
            stack.pop()
        return memo[net]


def same_function(first_sigs, first_net, second_sigs, second_net):
    """Proof by enumeration over a common support of at most SUPPORT_MAX
    sources, None where the support is wider."""
    first, second = first_sigs.support(first_net), second_sigs.support(second_net)
    if first is None or second is None:
        return None
    order = sorted(first | second, key=repr)
    if len(order) > SUPPORT_MAX:
        return None
    return first_sigs.truth(first_net, order) == second_sigs.truth(second_net, order)


# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------


def endpoints(netlist, lib):
    """Inputs of registers, gates and macros, and output ports."""
    points = {}
    for name, (cell_type, pins) in netlist.cells.items():
        cell = lib[cell_type]
        if cell["sequential"] or not cell["func"]:
            for pin, net in pins.items():
                if net and direction(lib, cell_type, pin) != "output":
                    points[("cell", name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def matches(label, pattern):
    """Only * is a wildcard, since names hold brackets."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), label) is not None


def db_name(netlist, name):
    """Database name of a netlist name: brackets of escaped names are escaped."""
    if name in netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_quote(text):
    return "{" + text + "}"


class Copier:
    def __init__(self, old, new, old_sigs, new_sigs, lib, prefix, placed):
        self.old, self.new = old, new
        self.placed = placed
        self.old_sigs, self.new_sigs = old_sigs, new_sigs
        self.lib = lib
        self.prefix = prefix
        self.lines = []
        self.copied = {}          # new netlist net -> Tcl expression of its database net
        self.cells = Counter()
        self.reused = Counter()
        self.count = 0
        self.index = defaultdict(list)
        self.by_signature = defaultdict(list)
        for net, driver in old.driver.items():
            if driver[0] == "port" or db_name(old, driver[0]) not in placed:
                continue
            if old_sigs.through(net) == net:
                self.index[old_sigs.shape(net)].append(net)
                self.by_signature[old_sigs.of(net)].append(net)

    def old_net_expr(self, net):
        name, pin = self.old.driver[net]
        if name == "port":
            return "[eco_port_net %s]" % tcl_quote(pin)
        return "[eco_pin_net %s %s]" % (tcl_quote(db_name(self.old, name)), tcl_quote(pin))

    def resolve(self, net):
        net = self.new_sigs.through(net)
        if net in self.copied:
            return self.copied[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit("eco_cones: undriven net in the new netlist: " + net)
        name, pin = driver
        if name == "port":
            expr = "[eco_port_net %s]" % tcl_quote(pin)
            self.reused["port"] += 1
        elif self.new_sigs.is_boundary(self.new.cells[name][0]):
            if name not in self.old.cells or db_name(self.new, name) not in self.placed:
                raise SystemExit("eco_cones: %s is not in the release netlist" % name)
            expr = "[eco_pin_net %s %s]" % (tcl_quote(db_name(self.new, name)), tcl_quote(pin))
            self.reused["register, gate or macro output"] += 1
        else:
            expr = self.match_old(net)
            if expr is None:
                expr = self.copy_cell(name, pin)
        self.copied[net] = expr
        return expr

    # A net of the release is taken over where its cone has the same
    # structure, or the same function by enumeration over their sources.
    # Equal random words alone are never enough, since they can hide a rare
    # term such as a command decode.
    def match_old(self, net):
        for old_net in self.index.get(self.new_sigs.shape(net), []):
            self.reused["logic of the release, same structure"] += 1
            return self.old_net_expr(old_net)
        for old_net in self.by_signature.get(self.new_sigs.of(net), [])[:8]:
            if same_function(self.old_sigs, old_net, self.new_sigs, net):
                self.reused["logic of the release, same function"] += 1
                return self.old_net_expr(old_net)
        return None

    def copy_cell(self, name, out_pin):
        cell_type, pins = self.new.cells[name]
        self.count += 1
        number = self.count
        cell = "%s_%d" % (self.prefix, number)
        self.cells[cell_type] += 1
        inputs = []
        for pin in sorted(pins):
            if pins[pin] and direction(self.lib, cell_type, pin) != "output":
                inputs.append((pin, self.resolve(pins[pin])))
        net = "%s_net_%d" % (self.prefix, number)
        self.lines.append("eco_cell %s %s" % (cell, cell_type))
        self.lines.append("eco_new_net %s" % net)
        self.lines.append("eco_connect %s %s [eco_net %s]" % (cell, out_pin, net))
        for pin, expr in inputs:
            self.lines.append("eco_connect %s %s %s" % (cell, pin, expr))
        for pin in pins:
            if pin != out_pin and direction(self.lib, cell_type, pin) == "output":
                raise SystemExit("eco_cones: cell %s has a second output" % name)
        return "[eco_net %s]" % net


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed release database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of cells and macros")
    parser.add_argument("--points", help="inputs named as changed, one pattern a line (NAME/PIN)")
    parser.add_argument("--inserted", action="append", default=[],
                        help="ports that the layout rewired (scan outputs), left out of the comparison")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="edits for the layout database")
    parser.add_argument("--report", required=True, help="changed inputs and copied cells")
    args = parser.parse_args()

    lib = {}
    for path in args.lib:
        read_liberty(path, lib)
    old, new = Netlist(args.old), Netlist(args.new)
    old.connect(lib)
    new.connect(lib)
    old_sigs, new_sigs = Signatures(old, lib), Signatures(new, lib)

    old_points, new_points = endpoints(old, lib), endpoints(new, lib)
    # The routed netlist has more inputs (scan pins, clock tree, clamps of
    # scan outputs), but every input of the new netlist must be there.
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        raise SystemExit("eco_cones: inputs missing from the routed netlist: %s" % missing[:10])

    # Inputs named as changed join those whose random words differ, because a
    # change behind a rare term can leave the words equal.
    patterns = []
    if args.points:
        patterns = [line.split("#")[0].strip() for line in open(args.points)]
        patterns = [pattern for pattern in patterns if pattern]
    named = Counter()
    found = Counter()
    changed = []
    for point in sorted(new_points):
        label = "/".join(point[1:])
        if point[0] == "port" and any(matches(point[1], pattern) for pattern in args.inserted):
            continue
        hits = [pattern for pattern in patterns if matches(label, pattern)]
        for pattern in hits:
            named[pattern] += 1
        new_net, old_net = new_points[point], old_points[point]
        if hits or new_sigs.of(new_net) != old_sigs.of(old_net):
            changed.append(point)
        elif new_sigs.shape(new_net) != old_sigs.shape(old_net):
            verdict = same_function(old_sigs, old_net, new_sigs, new_net)
            if verdict is False:
                changed.append(point)
                found["by enumeration"] += 1
            elif verdict is None:
                found["left to the equivalence check"] += 1
    for pattern in patterns:
        if not named[pattern]:
            raise SystemExit("eco_cones: no input matches " + pattern)
    if not changed:
        raise SystemExit("eco_cones: no input changed function")

    placed = set(db_name(old, name) for name in old.cells)
    copier = Copier(old, new, old_sigs, new_sigs, lib, args.prefix, placed)
    edits = []
    for point in changed:
        if point[0] == "port":
            raise SystemExit("eco_cones: output port %s changed, which the edits do not cover" % point[1])
        _, name, pin = point
        expr = copier.resolve(new_points[point])
        edits.append("eco_rewire %s %s %s" % (tcl_quote(db_name(new, name)), tcl_quote(pin), expr))

    with open(args.tcl, "w") as out:
        out.write("# generated by flow/eco_cones.py, do not edit\n")
        out.write("\n".join(copier.lines + edits) + "\n")

    with open(args.report, "w") as out:
        out.write("# generated by flow/eco_cones.py, do not edit\n")
        out.write("changed inputs\t%d\n" % len(changed))
        for point in changed:
            out.write("input\t%s\t%s\n" % (point[1], point[2]))
        out.write("copied cells\t%d\n" % copier.count)
        for cell_type, count in sorted(copier.cells.items()):
            out.write("cell\t%s\t%d\n" % (cell_type, count))
        for kind, count in sorted(copier.reused.items()):
            out.write("reused\t%s\t%d\n" % (kind, count))
        for kind, count in sorted(found.items()):
            out.write("unnamed inputs with other cones\t%s\t%d\n" % (kind, count))
    print("eco_cones: %d inputs changed, %d cells copied" % (len(changed), copier.count))


if __name__ == "__main__":
    sys.exit(main())
