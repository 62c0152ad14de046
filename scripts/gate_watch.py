#!/usr/bin/env python3
# ============================================================================
# gate_watch.py    Clock gate watch runs beside the testbench
# ============================================================================
"""Clock gate activity check beside the locked testbench.

Runs every test of the testbench (the plusargs of design.json) on the RTL
with tests/gating/gate_watch.sv bound in, at the first clock's period of
design.json and at each --period given. The watch fails a run when a gated
clock rises in a cycle whose enable was low, or when a switched clock (core
or sample) rises while the power sequencer holds it stopped.

  check    every test passes its own checks and the watch at every period,
           every clock gate wrapper of the design has exactly one watch, and
           each switched clock has exactly one stop watch
  widen    the check's broken input: for each gate in turn, its enable is
           forced high at the gate, so that its group is clocked in every
           cycle. Each such run must fail. The table says which test failed
           first and whether the watch or the testbench's own checks saw it.
           With --without-watch the same runs show what the locked testbench
           alone catches, and nothing is judged. Widening runs at the first
           clock's period of design.json only.
  faults   the stop watches' broken inputs: each patch of --faults is applied
           to a copy of the RTL, and --fault-test must then fail on the stop
           watch of the clock that the patch name starts with (core_ or smp_)
           at every period, while the enable watch of that clock's domain
           gate stays silent

The simulator command comes from the Makefile (--sim), with its options;
this script adds the files, the test's plusarg and the period. A run that
can't start, times out or prints no verdict fails.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

WATCH_FILE = "tests/gating/gate_watch.sv"
PASS_LINE = "BENCH PASS"
WATCH_TEXT = "gate watch:"
CELL_RE = re.compile(r"^GATE CELL (\S+)\.u_census$", re.M)
WATCH_RE = re.compile(r"^GATE WATCH (\S+)$", re.M)
STOP_RE = re.compile(r"^STOP WATCH (\S+)$", re.M)
STOP_WATCHES = 2
ENABLE_TEXT = "gated clock rose with its enable low"

# Stop watch message and domain gate enable watch of each switched clock
SWITCHED_CLOCKS = {
    "core": ("switched core clock rose with the sequencer stopped", "u_watch_core_sw"),
    "smp":  ("switched sample clock rose with the sequencer stopped", "u_watch_smp_sw"),
}


def design():
    with open("design.json") as handle:
        data = json.load(handle)
    bench = data["bench"]
    tests = [arg for arg in bench["plusargs"] if arg.startswith("+test=")]
    if not tests:
        sys.exit("gate watch: FAIL, design.json names no test")
    period = data["clocks"][0]["period_ns"]
    return data["files"], bench["files"], tests, period


def period_text(period):
    return f"{float(period):g}"


def run_name(test, period):
    name = test.split("=", 1)[1].replace(",", "_")
    return f"{name}_{period_text(period).replace('.', 'p')}"


def run(sim, files, extra, test, period, log, timeout):
    command = sim + files + extra + [test, f"+period_ns={period_text(period)}"]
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


def check_one(args, sim, files, test, period):
    log = os.path.join(args.out, f"check_{run_name(test, period)}.log")
    code, text = run(sim, files, [WATCH_FILE], test, period, log, args.timeout)
    cells = sorted(set(CELL_RE.findall(text)))
    watches = sorted(set(WATCH_RE.findall(text)))
    stops = sorted(set(STOP_RE.findall(text)))
    return test, period, log, verdict(code, text), cells, watches, stops


def check(args, sim, files, tests, periods):
    runs = [(test, period) for period in periods for test in tests]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda pair: check_one(args, sim, files, *pair), runs))

    failures = []
    census = None
    for test, period, log, reason, cells, watches, stops in results:
        label = f"{test} {period_text(period)} ns"
        status = "PASS" if reason is None else "FAIL"
        print(f"{status}  {label:42s} {len(cells)} gates, {len(watches)} watches, "
              f"{len(stops)} stop watches"
              + ("" if reason is None else f"   {reason}, see {log}"))
        if reason is not None:
            failures.append(label)
        if len(cells) != len(watches):
            failures.append(f"{label}: {len(cells)} gates but {len(watches)} watches")
        if len(stops) != STOP_WATCHES:
            failures.append(f"{label}: {len(stops)} stop watches, expected {STOP_WATCHES}")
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
    print(f"gate watch: PASS, {len(tests)} tests at "
          f"{' and '.join(period_text(period) for period in periods)} ns, "
          f"{len(census)} gates watched")
    return 0


def widen_one(args, sim, files, tests, period, path, watch):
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
        log = os.path.join(folder, f"{run_name(test, period)}.log")
        code, text = run(sim, files, extra, test, period, log, args.timeout)
        reason = verdict(code, text)
        if reason is not None:
            return path, test, reason
    return path, None, None


def widen(args, sim, files, tests, period):
    with open(os.path.join(args.out, "gates.txt")) as handle:
        gates = [line.strip() for line in handle if line.strip()]
    if len(gates) != args.gates:
        print(f"gate widening: FAIL, {len(gates)} gates listed, expected {args.gates}")
        return 1
    watch = not args.without_watch
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda path: widen_one(args, sim, files, tests, period, path,
                                                       watch),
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


def fault_one(args, sim, design_files, other_files, patch, period):
    name = os.path.splitext(os.path.basename(patch))[0]
    folder = os.path.join(args.out, "faults", f"{name}_{period_text(period).replace('.', 'p')}")
    label = f"{name} {period_text(period)} ns"
    clock = name.split("_", 1)[0]
    if clock not in SWITCHED_CLOCKS:
        return label, f"name starts with none of {', '.join(SWITCHED_CLOCKS)}", None
    stop_text, enable_watch = SWITCHED_CLOCKS[clock]

    # Patched copy of the RTL
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path in design_files:
        copy = os.path.join(folder, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder,
                             "-i", os.path.abspath(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return label, "patch did not apply: " + "; ".join(result.stdout.split("\n")).strip("; "), None

    log = os.path.join(folder, f"{args.fault_test.split('=', 1)[1].replace(',', '_')}.log")
    code, text = run(sim, copies + other_files, [WATCH_FILE], args.fault_test, period, log,
                     args.timeout)
    reason = verdict(code, text)
    stop_lines = [line for line in text.splitlines() if stop_text in line]
    enable_lines = [line for line in text.splitlines()
                    if ENABLE_TEXT in line and f".{enable_watch}:" in line]
    if reason is None:
        return label, f"passed, see {log}", None
    if not stop_lines:
        return label, f"{reason} but not on the {clock} stop watch, see {log}", None
    if enable_lines:
        return label, f"the enable watch {enable_watch} saw it too, so the fault shows no " \
                      f"need of the stop watch, see {log}", None
    return label, None, stop_lines[0].strip()


def faults(args, sim, design_files, other_files, periods):
    patches = sorted(args.faults)
    if not patches:
        print("fault runs: FAIL, no patch given")
        return 1
    runs = [(patch, period) for patch in patches for period in periods]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda pair: fault_one(args, sim, design_files, other_files,
                                                       *pair),
                                runs))

    missed = 0
    for label, problem, message in results:
        if problem is None:
            print(f"caught    {label:40s} {message}")
        else:
            missed += 1
            print(f"MISSED    {label:40s} {problem}")
    print(f"{len(results) - missed} of {len(results)} fault runs failed on their stop watch alone")
    if missed:
        print("fault runs: FAIL")
        return 1
    print("fault runs: PASS, a stop watch failed every fault that the enable watch missed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["check", "widen", "faults"])
    parser.add_argument("--sim", required=True, help="simulator command up to its files")
    parser.add_argument("--models", nargs="*", default=[], help="kit models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", type=int, required=True,
                        help="clock gate wrappers that the design holds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--without-watch", action="store_true")
    parser.add_argument("--period", type=float, action="append", default=[],
                        help="core period in ns to run besides design.json's")
    parser.add_argument("--faults", nargs="*", default=[], help="fault patches of the RTL")
    parser.add_argument("--fault-test", default="+test=off_sequence,scan_entry")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    design_files, bench_files, tests, period = design()
    periods = [period] + [extra for extra in args.period if extra != period]
    other_files = bench_files + args.models
    files = design_files + other_files
    sim = shlex.split(args.sim)
    if args.mode == "check":
        return check(args, sim, files, tests, periods)
    if args.mode == "faults":
        return faults(args, sim, design_files, other_files, periods)
    return widen(args, sim, files, tests, period)


if __name__ == "__main__":
    sys.exit(main())
