#!/usr/bin/env python3
# ============================================================================
# eco_splice.py    Splice the fix's nets into the start DEF
# ============================================================================
"""Write the start DEF with the nets of a metal-only ECO taken from the DEF
of its route. Every other line of the start DEF is copied as it stands, so
held wires, cells and fill keep their exact text."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="DEF of the start layout")
parser.add_argument("--route", required=True, help="DEF written after the ECO route")
parser.add_argument("--nets", required=True, help="routed and removed nets of the ECO, one per line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

NETS_START = re.compile(r"^NETS (\d+) ;$")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def nets_section(lines, path):
    """Index of the NETS line, of END NETS, and the entries between them."""
    begin = next((index for index, line in enumerate(lines) if NETS_START.match(line)), None)
    if begin is None:
        sys.exit(f"eco_splice: no NETS section in {path}")
    end = lines.index("END NETS", begin)
    entries = []
    current = None
    for line in lines[begin + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                sys.exit(f"eco_splice: entry {current[0]} of {path} has no end")
            current = [line.split()[1], [line]]
        elif current is None:
            sys.exit(f"eco_splice: line outside an entry in {path}: {line[:60]}")
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append((current[0], current[1]))
            current = None
    if current is not None:
        sys.exit(f"eco_splice: last entry {current[0]} of {path} has no end")
    declared = int(NETS_START.match(lines[begin]).group(1))
    if declared != len(entries):
        sys.exit(f"eco_splice: {path} declares {declared} nets and holds {len(entries)}")
    return begin, end, entries


def def_name(name):
    """A net name as DEF escapes it."""
    return re.sub(r"([\[\]/])", r"\\\1", name)


routed, removed = set(), set()
with open(args.nets) as handle:
    for line in handle:
        if not line.strip():
            continue
        kind, name = line.rstrip("\n").split("\t")
        {"routed": routed, "removed": removed}[kind].add(def_name(name))

start = read_lines(args.start)
begin, end, start_entries = nets_section(start, args.start)
_, _, route_entries = nets_section(read_lines(args.route), args.route)
fix = {name: text for name, text in route_entries if name in routed}

missing = routed - set(fix)
if missing:
    sys.exit(f"eco_splice: {len(missing)} nets of the fix are not in the route, e.g. {sorted(missing)[0]}")
known = {name for name, _ in start_entries}
unknown = (routed | removed) - known
if unknown:
    sys.exit(f"eco_splice: {len(unknown)} nets of the fix are not in the start layout, e.g. {sorted(unknown)[0]}")

body = []
count = 0
for name, text in start_entries:
    if name in removed:
        continue
    body.extend(fix.get(name, text))
    count += 1

# Wiring of the fix's nets by layer, before and after, so that the record
# can name the masks that change
def layer_use(texts):
    use = {}
    for text in texts:
        for line in text:
            words = line.replace("(", " ").replace(")", " ").split()
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    use.setdefault(words[index + 1], 0)
                    use[words[index + 1]] += 1
                elif re.match(r"Via\d|TopVia\d", word):
                    layer = re.match(r"(Via\d|TopVia\d)", word).group(1)
                    use.setdefault(layer, 0)
                    use[layer] += 1
    return use


before = layer_use(text for name, text in start_entries if name in routed | removed)
after = layer_use(fix.values())
for layer in sorted(set(before) | set(after)):
    print(f"eco_splice: {layer:<10} {before.get(layer, 0):5d} paths or vias before, {after.get(layer, 0):5d} after")

out = start[:begin] + [f"NETS {count} ;"] + body + start[end:]
with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"eco_splice: {len(fix)} nets routed again, {len(removed)} removed, {count} nets in {args.out}")
