#!/usr/bin/env python3
"""Tile mutant 94 in the queue's head select, proved unobservable"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
QUEUE = os.path.join(ROOT, "rtl", "tile", "zrop_tile_queue.sv")
MITER = os.path.join(ROOT, "tests", "proofs", "queue_pointer_miter.sv")

# Mutant 94 holds the compare on line 84 at 1 for entry 0. The two controls change the same
# compare in ways that do reach the head, so the miter must refute them.
SELECT_LINE = 84
SELECT = "      if (read_pointer == 2'(i)) begin"
CHANGES = {
    "94": ("      if ((i == 0) ? 1'b1 : read_pointer == 2'(i)) begin",
           "the select of entry 0 held at 1"),
    "entry1-at-1": ("      if ((i == 1) ? 1'b1 : read_pointer == 2'(i)) begin",
                    "the select of entry 1 held at 1"),
    "entry0-at-0": ("      if ((i == 0) ? 1'b0 : read_pointer == 2'(i)) begin",
                    "the select of entry 0 held at 0"),
}
CONTROLS = ["entry1-at-1", "entry0-at-0"]

# The controls need 3 steps to show a difference, and the induction of 94 closes at 2
DEPTH = 3
SOLVER = "yices"
TIMEOUT = 300

OUTPUTS = ["head_valid", "head_qx", "head_qy", "head_cov", "head_func", "head_slot", "head_plane",
           "empty", "fd_credit"]


def changed_copy(folder, change):
    """The queue with one select changed and the module renamed"""
    with open(QUEUE) as source:
        text = source.read()
    lines = text.split("\n")
    if text.count(SELECT + "\n") != 1 or lines[SELECT_LINE - 1] != SELECT:
        print(f"survivor_queue_pointer: the head select is not on line {SELECT_LINE} of {QUEUE}")
        return None
    lines[SELECT_LINE - 1] = CHANGES[change][0]
    text = "\n".join(lines)
    if text.count("module zrop_tile_queue (") != 1:
        print("survivor_queue_pointer: the queue module header is not where it was")
        return None
    text = text.replace("module zrop_tile_queue (", "module zrop_tile_queue_changed (")
    path = os.path.join(folder, "zrop_tile_queue_changed.sv")
    with open(path, "w") as out:
        out.write(text)
    return path


def write_config(folder, changed):
    path = os.path.join(folder, "queue_pointer.sby")
    with open(path, "w") as out:
        out.write(f"""[options]
mode prove
depth {DEPTH}
timeout {TIMEOUT}

[engines]
smtbmc {SOLVER}

[script]
read_slang zrop_tile_queue.sv zrop_tile_queue_changed.sv queue_pointer_miter.sv --top queue_pointer_miter
prep -top queue_pointer_miter

[files]
{QUEUE}
{changed}
{MITER}
""")
    return path


def read_trace(path):
    """Values of the named signals at every step of a counterexample"""
    names = {}
    scopes = []
    steps = []
    values = {}
    with open(path) as trace:
        for line in trace:
            line = line.strip()
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                names.setdefault(fields[3], []).append(".".join(scopes[1:] + [fields[4]]))
            elif line.startswith("#"):
                if int(line[1:]) % 10 == 0 and int(line[1:]) > 0:
                    steps.append(dict(values))
            elif line and line[0] in "b01x":
                value, code = line[1:].split() if line[0] == "b" else (line[0], line[1:])
                for name in names.get(code, []):
                    values[name] = value
    steps.append(dict(values))
    return steps


def describe_trace(path, last):
    for step, values in enumerate(read_trace(path)[:last + 1]):
        differs = [name for name in OUTPUTS if values.get(f"gold_{name}") != values.get(f"changed_{name}")]
        pointer = int(values.get("gold.read_pointer", "0").replace("x", "0"), 2)
        text = (f"  step {step}: rst_n {values.get('rst_n')}, fd_valid {values.get('fd_valid')},"
                f" pop {values.get('pop')}, read_pointer {pointer}")
        print(text + (f", differs in {', '.join(differs)}" if differs else ""))


def prove(work, change):
    """The run's status and the assertions that failed, from the miter against one change"""
    folder = os.path.join(work, change)
    os.makedirs(folder, exist_ok=True)
    changed = changed_copy(folder, change)
    if not changed:
        return "ERROR", []
    config = write_config(folder, changed)
    print(f"survivor_queue_pointer: {change}: {CHANGES[change][1]}, k-induction with {SOLVER} to depth {DEPTH}",
          flush=True)
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "-j", "1", "-d", os.path.join(folder, "run"), config],
                                capture_output=True, text=True, timeout=2 * TIMEOUT)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        print(f"survivor_queue_pointer: {change}: sby did not end within {2 * TIMEOUT} s")
        return "TIMEOUT", []
    seconds = time.time() - start
    with open(os.path.join(folder, "sby.log"), "w") as out:
        out.write(log)
    status = "ERROR"
    status_file = os.path.join(folder, "run", "status")
    if os.path.exists(status_file):
        with open(status_file) as source:
            status = (source.read().split() or ["ERROR"])[0]
    failed = sorted(set(re.findall(r"Assert failed in queue_pointer_miter: (\S+)", log)))
    step = int((re.findall(r"failed assertion \S+ at \S+ step (\d+)", log) or ["0"])[0])
    if status == "PASS" and "successful proof by k-induction" not in log:
        status = "UNKNOWN"
    print(f"survivor_queue_pointer: {change}: sby {status} in {seconds:.1f} s", flush=True)
    trace = os.path.join(folder, "run", "engine_0", "trace.vcd")
    if status == "FAIL" and os.path.exists(trace):
        print(f"survivor_queue_pointer: {change}: counterexample at step {step}, failed: {', '.join(failed)}")
        describe_trace(trace, step)
    elif status != "PASS":
        print("\n".join(line for line in log.splitlines() if "summary" in line or "ERROR" in line)[-3000:])
    return status, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=sorted(CHANGES),
                        help="prove only this change unobservable (default: the controls, then 94)")
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()
    work = args.work or tempfile.mkdtemp(prefix="survivor_queue_pointer_")
    os.makedirs(work, exist_ok=True)
    if not shutil.which("sby"):
        print("survivor_queue_pointer: sby is not on PATH")
        print("survivor_queue_pointer: FAIL")
        return 1

    status = 0

    # Controls: a change that reaches the head must give a counterexample at the ports
    for change in [] if args.mutant else CONTROLS:
        result, failed = prove(work, change)
        if result != "FAIL" or not failed or not all(name.startswith("output_") for name in failed):
            print(f"survivor_queue_pointer: {change} was not refuted at the ports, so the miter proves nothing")
            status = 1
        else:
            print(f"survivor_queue_pointer: {change} is refuted at the ports, as a control must be", flush=True)

    # The change itself
    change = args.mutant or "94"
    result, _ = prove(work, change)
    if result != "PASS":
        status = 1

    print(f"survivor_queue_pointer: PASS, {CHANGES[change][1]} changes no output of the queue after reset"
          if status == 0 else "survivor_queue_pointer: FAIL")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
