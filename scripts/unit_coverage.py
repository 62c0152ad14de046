#!/usr/bin/env python3
# ==============================================================================
# unit_coverage.py  Every line and branch of a unit reached by the testbench
# ==============================================================================
"""Read a coverage file that verilator_coverage wrote (the merged counts of
every run) and check that every line and branch point of each named unit's
source file was reached at least once.

The benches count their points apart, under the instance path of each bench.
A point is one source position, kind and comment, and counts as reached if
any bench reached it. It is left out only when its first source line holds a
text that the [[coverage.exclude]] entries of the configuration name for that
module, the list that the sign-off configuration gives with a reason for each.

The check fails when the file holds no point of a unit, when a line of it
can't be read, when a source file is missing, or when a point that is not
excluded has a count of zero. It prints each such point.

Usage: unit_coverage.py MERGED_DAT CONFIG UNIT [UNIT ...]
"""

import re
import sys
import tomllib
from pathlib import Path

# C '<fields>' count, each field \x01key\x02value
ENTRY = re.compile(r"^C '(.*)' ([0-9]+)$")


def exclusions(config_path, module):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    texts = []
    for entry in config.get("coverage", {}).get("exclude", []):
        if entry.get("module") == module:
            texts.extend(entry.get("text", []))
    return texts


def read_points(dat_path):
    points = {}
    problems = []
    with open(dat_path, encoding="utf-8", errors="replace") as handle:
        for raw in handle:
            raw = raw.rstrip("\n")
            if not raw.startswith("C "):
                continue
            match = ENTRY.match(raw)
            if match is None:
                problems.append(f"unparsed coverage line: {raw[:120]!r}")
                continue
            fields = {}
            for part in match.group(1).split("\x01")[1:]:
                key, _, value = part.partition("\x02")
                fields[key] = value
            if not all(key in fields for key in ("f", "l", "t", "o")):
                problems.append(f"coverage line without file, line, type or comment: {raw[:120]!r}")
                continue
            key = (fields["f"], int(fields["l"]), fields.get("n", ""), fields["t"], fields["o"])
            points[key] = points.get(key, 0) + int(match.group(2))
    return points, problems


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    dat_path, config_path, units = argv[1], argv[2], argv[3:]
    points, problems = read_points(dat_path)
    for problem in problems:
        print(f"unit coverage: {problem}")
    failed = bool(problems)
    for unit in units:
        texts = exclusions(config_path, unit)
        mine = {key: count for key, count in points.items() if Path(key[0]).name == f"{unit}.sv"}
        unit_problems = []
        if not mine:
            unit_problems.append(f"{unit}: the coverage file holds no point of {unit}.sv")
        sources = {}
        excluded = 0
        for (file_name, line, column, kind, comment), count in sorted(mine.items(), key=lambda item: item[0][1:]):
            if file_name not in sources:
                try:
                    sources[file_name] = Path(file_name).read_text().splitlines()
                except OSError as error:
                    unit_problems.append(f"{unit}: can't read {file_name}: {error}")
                    sources[file_name] = None
            lines = sources[file_name]
            if lines is None:
                continue
            if not 1 <= line <= len(lines):
                unit_problems.append(f"{unit}.sv:{line}: no such line in {file_name}")
                continue
            text = lines[line - 1]
            if any(excluded_text in text for excluded_text in texts):
                excluded += 1
                continue
            if count == 0:
                unit_problems.append(f"{unit}.sv:{line}: {kind} {comment} not reached: {text.strip()}")
        for problem in unit_problems:
            print(f"unit coverage: {problem}")
        if unit_problems:
            failed = True
            print(f"unit coverage {unit}: FAIL, {len(unit_problems)} problems among {len(mine)} points")
        else:
            print(f"unit coverage {unit}: PASS, {len(mine) - excluded} points reached, {excluded} excluded")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
