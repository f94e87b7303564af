#!/usr/bin/env python3
"""Samples-passed counter, proved to add each transfer's count modulo 2^32"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SOURCES = {
    "zrop_sync.sv": os.path.join(ROOT, "rtl", "common", "zrop_sync.sv"),
    "zrop_registers.sv": os.path.join(ROOT, "rtl", "top", "zrop_registers.sv"),
    "zrop_result_collector.sv": os.path.join(ROOT, "rtl", "top", "zrop_result_collector.sv"),
}
CHECK = os.path.join(ROOT, "tests", "proofs", "samples_passed_count_check.sv")

# Two checks: the counter alone with its count and the added value free at every edge, and the
# collector joined to it, where the added value must be the count taken at the port two edges
# before. Each check gives its top, its sources, its property and the depth of its proof.
CHECKS = {
    "counter": ("samples_passed_counter_check", ["zrop_sync.sv", "zrop_registers.sv"],
                "every edge adds the registered count modulo 2^32, and a core reset clears the counter", 2),
    "path": ("samples_passed_path_check", ["zrop_sync.sv", "zrop_registers.sv", "zrop_result_collector.sv"],
             "the count added at each edge is the samples taken at the port two edges before", 4),
}

# Planted faults: source, line as written, line as changed, description, check and property that
# must catch it. The testbench never takes the count past 16 bits, so the carries above are only
# seen from a free count.
ADD_HIGH = "  assign passed_high = samples_passed[31:5] + 27'd1;"
LANE_COUNT = "        lane_passed[l] = lane_passed[l] + {2'b00, res_valid[l] & res_mask[4*l + b]};"
FAULTS = {
    "carry-16": ("zrop_registers.sv", ADD_HIGH,
                 "  assign passed_high = {samples_passed[31:16], samples_passed[15:5] + 11'd1};",
                 "the carry into bit 16 dropped", "counter", "counter_add"),
    "carry-31": ("zrop_registers.sv", ADD_HIGH,
                 "  assign passed_high = {samples_passed[31], samples_passed[30:5] + 26'd1};",
                 "the carry into bit 31 dropped", "counter", "counter_add"),
    "high-step": ("zrop_registers.sv", ADD_HIGH, "  assign passed_high = samples_passed[31:5] + 27'd2;",
                  "passed_high stepped by 2", "counter", "counter_add"),
    "no-reset": ("zrop_registers.sv", "      samples_passed <= '0;", "      samples_passed <= samples_passed;",
                 "the counter kept through a core reset", "counter", "counter_reset"),
    "lane-valid": ("zrop_result_collector.sv", LANE_COUNT,
                   "        lane_passed[l] = lane_passed[l] + {2'b00, res_mask[4*l + b]};",
                   "a lane's mask counted without its res_valid", "path", "count_arrives"),
}

# A fault is refuted by a run from reset, or from a free count for the counter alone, so its
# counterexample is one that the design can reach. The induction's helper assertions are left
# out there, so that only the property itself can fail.
FAULT_DEPTH = 8
SOLVER = "yices"
TIMEOUT = 120


def say(text):
    print(f"samples_passed_count: {text}", flush=True)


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


def number(values, name):
    return int(values.get(name, "0").replace("x", "0"), 2)


def describe_trace(path, check, last):
    for step, values in enumerate(read_trace(path)[:last + 1]):
        text = (f"  step {step}: rst_n {values.get('rst_n')}, passed {number(values, 'registers.passed')},"
                f" samples_passed 0x{number(values, 'registers.samples_passed'):08x}")
        if check == "path":
            text += (f", res_ready {values.get('res_ready')}, res_valid {values.get('res_valid')},"
                     f" res_mask {values.get('res_mask')}, taken {number(values, 'taken')}")
        print(text)


def write_sources(folder, fault):
    """The sources of one run, with the fault's line changed"""
    paths = dict(SOURCES)
    if fault:
        name, written, changed = FAULTS[fault][:3]
        with open(SOURCES[name]) as source:
            text = source.read()
        if text.count(written + "\n") != 1:
            say(f"the line to change is not in {SOURCES[name]} exactly once: {written.strip()}")
            return None
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as out:
            out.write(text.replace(written + "\n", changed + "\n"))
    return paths


def run(work, check, fault):
    """The run's status and the assertions that failed"""
    top, names, _, depth = CHECKS[check]
    folder = os.path.join(work, f"{check}-{fault or 'design'}")
    os.makedirs(folder, exist_ok=True)
    paths = write_sources(folder, fault)
    if not paths:
        return "ERROR", []
    mode, strengthen = ("bmc", 0) if fault else ("prove", 1)
    depth = FAULT_DEPTH if fault else depth
    override = f" -G STRENGTHEN={strengthen}" if check == "path" else ""
    files = " ".join(names + ["samples_passed_count_check.sv"])
    config = os.path.join(folder, "check.sby")
    with open(config, "w") as out:
        out.write(f"""[options]
mode {mode}
depth {depth}
timeout {TIMEOUT}

[engines]
smtbmc {SOLVER}

[script]
read_slang {files} --top {top}{override}
prep -top {top}

[files]
{chr(10).join(paths[name] for name in names)}
{CHECK}
""")
    start_state = "a free count" if check == "counter" else "reset"
    method = f"BMC from {start_state} to depth {depth}" if fault else f"k-induction to depth {depth}"
    say(f"{check}: {FAULTS[fault][3] if fault else 'design as written'}, {method} with {SOLVER}")
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "-j", "1", "-d", os.path.join(folder, "run"), config],
                                capture_output=True, text=True, timeout=2 * TIMEOUT)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        say(f"{check}: sby did not end within {2 * TIMEOUT} s")
        return "TIMEOUT", []
    with open(os.path.join(folder, "sby.log"), "w") as out:
        out.write(log)
    status = "ERROR"
    status_file = os.path.join(folder, "run", "status")
    if os.path.exists(status_file):
        with open(status_file) as source:
            status = (source.read().split() or ["ERROR"])[0]
    if status == "PASS" and not fault and "successful proof by k-induction" not in log:
        status = "UNKNOWN"
    failed = sorted(set(re.findall(rf"Assert failed in {top}: (\w+)", log)))
    step = int((re.findall(r"failed assertion \S+ at \S+ step (\d+)", log) or ["0"])[0])
    say(f"{check}: sby {status} in {time.time() - start:.1f} s")
    trace = os.path.join(folder, "run", "engine_0", "trace.vcd")
    if status == "FAIL" and os.path.exists(trace):
        say(f"{check}: counterexample at step {step}, failed: {', '.join(failed)}")
        describe_trace(trace, check, step)
    elif status != "PASS":
        print("\n".join(line for line in log.splitlines() if "summary" in line or "ERROR" in line)[-3000:])
    return status, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run only this planted fault")
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()
    for tool in ("yosys", "sby", "yices-smt2"):
        if not shutil.which(tool):
            say(f"{tool} is not on PATH")
            say("FAIL")
            return 1
    work = args.work or tempfile.mkdtemp(prefix="samples_passed_count_")
    os.makedirs(work, exist_ok=True)
    status = 0

    # Refute the planted faults
    for fault in [args.fault] if args.fault else FAULTS:
        check, expected = FAULTS[fault][4:]
        result, failed = run(work, check, fault)
        if result != "FAIL" or expected not in failed:
            say(f"{fault} was not refuted by {expected}, so the check proves nothing")
            status = 1
        else:
            say(f"{fault} is refuted by {expected}")

    # Prove the design as written
    for check in [] if args.fault else CHECKS:
        result, _ = run(work, check, None)
        if result != "PASS":
            status = 1
        else:
            say(f"{check}: proved, {CHECKS[check][2]}")

    say("PASS" if status == 0 else "FAIL")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
