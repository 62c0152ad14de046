#!/usr/bin/env python3
"""Clock gate activity check of release 1.1, beside the locked testbench.

Runs every test of the testbench (the plusargs of design.json) on the RTL
with tests/gating/gate_watch.sv bound in, which fails a run when a gated
clock rises in a cycle whose enable was low.

  check    every test passes its own checks and the watch, and every clock
           gate wrapper of the design has exactly one watch
  widen    the check's broken input: for each gate in turn, its enable is
           forced high at the gate, so that its group is clocked in every
           cycle. Each such run must fail. The table says which test failed
           first and whether the watch or the testbench's own checks saw it.
           With --without-watch the same runs show what the locked testbench
           alone catches, and nothing is judged.

The simulator command comes from the Makefile (--sim), with its options;
this script adds the files and the test's plusarg. A run that can't start,
times out or prints no verdict fails.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

WATCH_FILE = "tests/gating/gate_watch.sv"
PASS_LINE = "BENCH PASS"
WATCH_TEXT = "gate watch:"
CELL_RE = re.compile(r"^GATE CELL (\S+)\.u_census$", re.M)
WATCH_RE = re.compile(r"^GATE WATCH (\S+)$", re.M)


def design():
    with open("design.json") as handle:
        data = json.load(handle)
    bench = data["bench"]
    files = data["files"] + bench["files"]
    tests = [arg for arg in bench["plusargs"] if arg.startswith("+test=")]
    if not tests:
        sys.exit("gate watch: FAIL, design.json names no test")
    return files, tests


def run(sim, files, extra, test, log, timeout):
    command = sim + files + extra + [test]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as error:
        code = f"could not start ({error})"
    with open(log, errors="replace") as handle:
        text = handle.read()
    return code, text


def verdict(code, text):
    """None for a clean pass, else the reason the run failed."""
    if code != 0:
        reason = f"exit {code}"
    elif not re.search(rf"^{PASS_LINE}$", text, re.M):
        reason = "no pass line"
    else:
        return None
    if WATCH_TEXT in text:
        return "watch, " + reason
    return "testbench, " + reason


def check(args, sim, files, tests):
    failures = []
    census = None
    for test in tests:
        name = test.split("=", 1)[1].replace(",", "_")
        log = os.path.join(args.out, f"check_{name}.log")
        code, text = run(sim, files, [WATCH_FILE], test, log, args.timeout)
        reason = verdict(code, text)
        cells = sorted(set(CELL_RE.findall(text)))
        watches = sorted(set(WATCH_RE.findall(text)))
        status = "PASS" if reason is None else "FAIL"
        print(f"{status}  {test:32s} {len(cells)} gates, {len(watches)} watches"
              + ("" if reason is None else f"   {reason}, see {log}"))
        if reason is not None:
            failures.append(test)
        if len(cells) != len(watches):
            failures.append(f"{test}: {len(cells)} gates but {len(watches)} watches")
        if census is None:
            census = cells
    if census is None or len(census) != args.gates:
        failures.append(f"{0 if census is None else len(census)} gates, "
                        f"expected {args.gates}")
    with open(os.path.join(args.out, "gates.txt"), "w") as handle:
        handle.write("".join(path + "\n" for path in census or []))
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("gate watch: FAIL")
        return 1
    print(f"gate watch: PASS, {len(tests)} tests, {len(census)} gates watched")
    return 0


def widen_one(args, sim, files, tests, path, watch):
    tag = re.sub(r"[^A-Za-z0-9]+", "_", path)
    folder = os.path.join(args.out, "widen" if watch else "widen_bench", tag)
    os.makedirs(folder, exist_ok=True)
    force = os.path.join(folder, "force.sv")
    with open(force, "w") as handle:
        handle.write("`timescale 1ns/1ps\n"
                     "module gate_widen;\n"
                     f"  initial force {path}.enable = 1'b1;\n"
                     "endmodule\n"
                     f"bind {path.split('.')[0]} gate_widen u_gate_widen ();\n")
    extra = ([WATCH_FILE] if watch else []) + [force]
    for test in tests:
        name = test.split("=", 1)[1].replace(",", "_")
        log = os.path.join(folder, f"{name}.log")
        code, text = run(sim, files, extra, test, log, args.timeout)
        reason = verdict(code, text)
        if reason is not None:
            return path, test, reason
    return path, None, None


def widen(args, sim, files, tests):
    with open(os.path.join(args.out, "gates.txt")) as handle:
        gates = [line.strip() for line in handle if line.strip()]
    if len(gates) != args.gates:
        print(f"gate widening: FAIL, {len(gates)} gates listed, expected {args.gates}")
        return 1
    watch = not args.without_watch
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda path: widen_one(args, sim, files, tests, path, watch),
                                gates))
    survivors = 0
    unwatched = 0
    for path, test, reason in sorted(results):
        if test is None:
            survivors += 1
            print(f"SURVIVED  {path}")
        else:
            if not reason.startswith("watch"):
                unwatched += 1
            print(f"caught    {path}   {test}, {reason}")
    caught = len(gates) - survivors
    print(f"{caught} of {len(gates)} widened gates caught, {survivors} survived"
          + ("" if not watch else f", {unwatched} caught by the testbench before the watch"))
    if not watch:
        print("gate widening without the watch: figures only, nothing judged")
        return 0
    if survivors or unwatched:
        print("gate widening: FAIL")
        return 1
    print("gate widening: PASS, the watch failed every widened gate")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["check", "widen"])
    parser.add_argument("--sim", required=True, help="simulator command up to its files")
    parser.add_argument("--models", nargs="*", default=[], help="kit models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", type=int, required=True,
                        help="clock gate wrappers that the design holds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--without-watch", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    files, tests = design()
    files = files + args.models
    sim = shlex.split(args.sim)
    if args.mode == "check":
        return check(args, sim, files, tests)
    return widen(args, sim, files, tests)


if __name__ == "__main__":
    sys.exit(main())
