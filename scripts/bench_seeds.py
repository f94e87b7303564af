#!/usr/bin/env python3
"""Run the testbench's twelve sign-off runs over seeds and clock periods.

Builds the bench as sign-off does (Verilator, --binary --timing, the files of
designs/zrop.json's bench), then runs each of its plusargs entries as sign-off
gives it and with +seed=N for every seed asked, at each period, side by side.
A run passes when its last line is BENCH PASS with no BENCH FAIL or ERROR line,
as sign-off judges it; a run with no verdict, a crash or a time-out fails.

Writes a CSV of every run (test, seed, period, verdict, cycles, first error)
and prints a table of outcomes by test and period.

usage: scripts/bench_seeds.py [--seeds 1-20] [--periods 0.889,0.8] [--jobs 8]
                              [--out build/seeds] [--csv FILE] [--tests a,b]
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def build(out, design):
    bench = design["bench"]
    files = design["files"] + bench["files"]
    models = ["sim/ICGx1_ASAP7_75t_L.v", "sim/fakeram7_128x64.v", "sim/fakeram_256x128.v"]
    binary = os.path.join(out, "obj", "zrop_tb")
    command = ["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", os.path.join(out, "obj"), "-o", "zrop_tb"] + models + files
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        sys.exit(f"bench_seeds: the bench did not build, see {log}")
    return binary


def run_name(plusargs):
    return plusargs.split()[0].split("=", 1)[1] + (" +then" if "+then=" in plusargs else "")


def with_seed(plusargs, seed):
    words = [word for word in plusargs.split() if not word.startswith("+seed=")]
    if seed is not None:
        words.append(f"+seed={seed}")
    return words


def judge(text, returncode, timed_out):
    lines = text.splitlines()
    errors = [line for line in lines if "ERROR" in line or "BENCH FAIL" in line or "Assertion failed" in line
              or "%Error" in line]
    meaningful = [line for line in lines if not line.startswith("- ")]
    cycles = ""
    for line in lines:
        match = re.match(r"FIGURE cycles (\d+)", line)
        if match:
            cycles = match.group(1)
    if timed_out:
        return "FAIL", cycles, "time-out"
    if errors:
        return "FAIL", cycles, errors[0].strip()
    if not meaningful or meaningful[-1].strip() != "BENCH PASS":
        return "FAIL", cycles, f"no verdict (exit {returncode})"
    if returncode != 0:
        return "FAIL", cycles, f"exit {returncode}"
    return "PASS", cycles, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--periods", default="0.889,0.8")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", default="build/seeds")
    parser.add_argument("--csv", default=None)
    parser.add_argument("--tests", default=None, help="names of runs to take, comma-separated")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "designs", "zrop.json")) as handle:
        design = json.load(handle)
    out = os.path.join(ROOT, args.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    binary = os.path.join(out, "obj", "zrop_tb") if args.no_build else build(out, design)

    entries = design["bench"]["plusargs"]
    if args.tests:
        wanted = args.tests.split(",")
        entries = [entry for entry in entries if run_name(entry).split()[0] in wanted]
    periods = [float(period) for period in args.periods.split(",")]
    jobs = []
    for period in periods:
        for entry in entries:
            jobs.append((entry, "signoff", period, with_seed(entry, None) if "+seed=" not in entry
                         else entry.split()))
            for seed in seed_list(args.seeds):
                jobs.append((entry, str(seed), period, with_seed(entry, seed)))

    def run(job):
        entry, seed, period, words = job
        name = run_name(entry).replace(" +then", "_then")
        log = os.path.join(out, "logs", f"{name}_{seed}_{period:g}.log")
        command = [binary] + words + [f"+period_ns={period:g}"]
        start = time.time()
        timed_out = False
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            text, code = result.stdout.decode(errors="replace"), result.returncode
        except subprocess.TimeoutExpired as expired:
            text, code, timed_out = (expired.stdout or b"").decode(errors="replace"), -1, True
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + text)
        verdict, cycles, error = judge(text, code, timed_out)
        return {"run": run_name(entry), "plusargs": " ".join(words), "seed": seed, "period_ns": f"{period:g}",
                "verdict": verdict, "cycles": cycles, "seconds": f"{time.time() - start:.1f}", "error": error,
                "log": os.path.relpath(log, ROOT)}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(run, jobs))

    csv_path = args.csv or os.path.join(out, "seeds.csv")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    failed = 0
    for period in periods:
        print(f"period {period:g} ns")
        for entry in entries:
            mine = [row for row in rows if row["run"] == run_name(entry) and row["period_ns"] == f"{period:g}"]
            misses = [row["seed"] for row in mine if row["verdict"] != "PASS"]
            failed += len(misses)
            print(f"  {run_name(entry):<18} {len(mine) - len(misses):>3} of {len(mine):<3} pass"
                  + (f"  fail: {' '.join(misses)}" if misses else ""))
    for row in rows:
        if row["verdict"] != "PASS":
            print(f"FAIL {row['run']} seed {row['seed']} {row['period_ns']} ns: {row['error']}")
    print(f"bench_seeds: {len(rows) - failed} of {len(rows)} runs pass; table in {os.path.relpath(csv_path, ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
