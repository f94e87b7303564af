#!/usr/bin/env python3
"""STATUS.idle, proved to rise only once every sample taken is in the counter"""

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
CHECK = os.path.join(ROOT, "tests", "proofs", "samples_passed_idle_check.sv")
TOP = "samples_passed_idle_check"
PROPERTY = "idle_exact"

# Changes: source, line as written, line as changed, description
COLLECTOR_IDLE = "  assign idle = ~|first_valid & ~skid_valid & ~out_full & (sent_phase == counted_phase);"
STATUS_IDLE = ("      status_idle <= settled & top_idle & (passed == 5'd0) & (send_guard == 3'd0)"
               " & ~flush_busy & ~invalidate_busy;")
FAULTS = {
    "phase-term": ("zrop_result_collector.sv",
                   COLLECTOR_IDLE, "  assign idle = ~|first_valid & ~skid_valid & ~out_full;",
                   "the collector's idle without its phase term"),
    "full-term": ("zrop_result_collector.sv",
                  COLLECTOR_IDLE, "  assign idle = ~|first_valid & ~skid_valid & (sent_phase == counted_phase);",
                  "the collector's idle without its ~out_full term"),
    "passed-term": ("zrop_registers.sv",
                    STATUS_IDLE, STATUS_IDLE.replace(" & (passed == 5'd0)", ""),
                    "status_idle without its (passed == 5'd0) term"),
}

# The controls change the collector's idle and must be refuted by a run from reset, with the
# induction's helper assertions left out so that only idle_exact can fail. Dropping the passed
# term from status_idle survives the testbench, and is proved to keep idle exact, because
# status_idle is registered at the edge that adds passed to the counter, so it can rise no
# earlier than the count. The term only holds idle low for one more edge.
CONTROLS = ["phase-term", "full-term"]
SURVIVOR = "passed-term"

FAULT_DEPTH = 8
DEPTH = 2
SOLVER = "yices"
TIMEOUT = 120


def say(text):
    print(f"samples_passed_idle: {text}", flush=True)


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


def describe_trace(path, last):
    for step, values in enumerate(read_trace(path)[:last + 1]):
        print(f"  step {step}: rst_n {values.get('rst_n')}, res_ready {values.get('res_ready')},"
              f" res_valid {values.get('res_valid')}, taken {number(values, 'taken')},"
              f" passed {number(values, 'registers.passed')},"
              f" samples_passed {number(values, 'registers.samples_passed')},"
              f" transferred {number(values, 'transferred')}, status_idle {values.get('registers.status_idle')}")


def write_sources(folder, fault):
    """The sources of one run, with the fault's line changed"""
    paths = dict(SOURCES)
    if fault:
        name, written, changed, _ = FAULTS[fault]
        with open(SOURCES[name]) as source:
            text = source.read()
        if text.count(written + "\n") != 1:
            say(f"the line to change is not in {SOURCES[name]} exactly once: {written.strip()}")
            return None
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as out:
            out.write(text.replace(written + "\n", changed + "\n"))
    return paths


def run(work, fault, prove):
    """The run's status and the assertions that failed"""
    folder = os.path.join(work, f"{fault or 'design'}-{'prove' if prove else 'bmc'}")
    os.makedirs(folder, exist_ok=True)
    paths = write_sources(folder, fault)
    if not paths:
        return "ERROR", []
    mode, depth, strengthen = ("prove", DEPTH, 1) if prove else ("bmc", FAULT_DEPTH, 0)
    config = os.path.join(folder, "check.sby")
    with open(config, "w") as out:
        out.write(f"""[options]
mode {mode}
depth {depth}
timeout {TIMEOUT}

[engines]
smtbmc {SOLVER}

[script]
read_slang {' '.join(SOURCES)} {os.path.basename(CHECK)} --top {TOP} -G STRENGTHEN={strengthen}
prep -top {TOP}

[files]
{chr(10).join(paths.values())}
{CHECK}
""")
    method = f"k-induction to depth {depth}" if prove else f"BMC from reset to depth {depth}"
    say(f"{FAULTS[fault][3] if fault else 'design as written'}, {method} with {SOLVER}")
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "-j", "1", "-d", os.path.join(folder, "run"), config],
                                capture_output=True, text=True, timeout=2 * TIMEOUT)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        say(f"sby did not end within {2 * TIMEOUT} s")
        return "TIMEOUT", []
    with open(os.path.join(folder, "sby.log"), "w") as out:
        out.write(log)
    status = "ERROR"
    status_file = os.path.join(folder, "run", "status")
    if os.path.exists(status_file):
        with open(status_file) as source:
            status = (source.read().split() or ["ERROR"])[0]
    if status == "PASS" and prove and "successful proof by k-induction" not in log:
        status = "UNKNOWN"
    failed = sorted(set(re.findall(rf"Assert failed in {TOP}: (\w+)", log)))
    step = int((re.findall(r"failed assertion \S+ at \S+ step (\d+)", log) or ["0"])[0])
    say(f"sby {status} in {time.time() - start:.1f} s")
    trace = os.path.join(folder, "run", "engine_0", "trace.vcd")
    if status == "FAIL" and os.path.exists(trace):
        say(f"counterexample at step {step}, failed: {', '.join(failed)}")
        describe_trace(trace, step)
    elif status != "PASS":
        print("\n".join(line for line in log.splitlines() if "summary" in line or "ERROR" in line)[-3000:])
    return status, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run only this change")
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()
    for tool in ("yosys", "sby", "yices-smt2"):
        if not shutil.which(tool):
            say(f"{tool} is not on PATH")
            say("FAIL")
            return 1
    work = args.work or tempfile.mkdtemp(prefix="samples_passed_idle_")
    os.makedirs(work, exist_ok=True)
    status = 0

    # Refute the planted faults
    for fault in [args.fault] if args.fault in CONTROLS else [] if args.fault else CONTROLS:
        result, failed = run(work, fault, prove=False)
        if result != "FAIL" or PROPERTY not in failed:
            say(f"{fault} was not refuted by {PROPERTY}, so the check proves nothing")
            status = 1
        else:
            say(f"{fault} is refuted by {PROPERTY}")

    # Prove the design as written, then the survivor
    for fault in [] if args.fault in CONTROLS else [args.fault] if args.fault else [None, SURVIVOR]:
        result, _ = run(work, fault, prove=True)
        if result != "PASS":
            status = 1
        elif fault:
            say(f"{fault}: proved, STATUS.idle stays exact with {FAULTS[fault][3]}")
        else:
            say("proved, STATUS.idle is high only when every sample taken at the port is in samples_passed")

    say("PASS" if status == 0 else "FAIL")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
