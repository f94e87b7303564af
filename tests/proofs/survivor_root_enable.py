#!/usr/bin/env python3
"""Tile survivors in the root gate's busy terms, proved unobservable"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TILE = os.path.join(ROOT, "rtl", "tile", "zrop_tile.sv")
CHECK = os.path.join(ROOT, "tests", "proofs", "root_enable_check.sv")
SOURCES = [os.path.join(ROOT, "rtl", "tile", name + ".sv")
           for name in ("zrop_tile_queue", "zrop_tile_issue", "zrop_tile_compare")] + [CHECK]
SOLVER = "yices"
NAME = "survivor_root_enable"

# Each mutant drops one term from tile_busy, which feeds nothing but the enable of the root gate.
# If the enable stays the same in every state the tile reaches, every register and output does
# too. The check instantiates the modules that drive the dropped term and the terms that cover
# it, and leaves every other term free, so a term that is needed shows as a changed enable.
# Mutant 92 of the seed-2 draw: issue_busy (the second step of a quad) is covered by
# !queue_empty, because the quad leaves the queue at the end of that step. Mutant 110 of the
# seed-3 draw: update_pending is covered by rs_valid, which the compare loads at the same edge.
CHANGES = {
    "s2-92": ("issue_busy", "issue_busy dropped from tile_busy"),
    "s3-110": ("update_pending", "update_pending dropped from tile_busy"),
    "fd-credit": ("fd_credit", "fd_credit dropped from tile_busy"),
    "rs-valid": ("rs_valid", "rs_valid dropped from tile_busy"),
}
SURVIVORS = ["s2-92", "s3-110"]
CONTROLS = ["fd-credit", "rs-valid"]
DEPTH = 4
REACH = 16
TIMEOUT = 120


def say(text):
    print(f"{NAME}: {text}", flush=True)


def busy_text():
    """The right-hand side of tile_busy in the tile, or None"""
    with open(TILE) as handle:
        found = re.findall(r"^\s*assign tile_busy\s*=(.*?);", handle.read(), re.S | re.M)
    return " ".join(found[0].split()) if len(found) == 1 else None


def prove(work, busy, change, control):
    """sby status of the check with one term dropped"""
    term, description = CHANGES[change]
    pattern = rf"(?<![\w.]){term}(?!\w)"
    if len(re.findall(pattern, busy)) != 1:
        say(f"{change}: {term} is not a term of tile_busy exactly once")
        return "ERROR"
    folder = os.path.join(work, change)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "root_enable_busy.svh"), "w") as handle:
        handle.write(f"  assign busy_as_written = {busy};\n")
        handle.write(f"  assign busy_changed = {re.sub(pattern, chr(39).join(['1', 'b0']), busy)};\n")
    mode, depth = ("bmc", REACH) if control else ("prove", DEPTH)
    config = os.path.join(folder, "proof.sby")
    with open(config, "w") as handle:
        handle.write(f"""[options]
mode {mode}
depth {depth}
timeout {TIMEOUT}

[engines]
smtbmc {SOLVER}

[script]
read_slang {' '.join(os.path.basename(path) for path in SOURCES)} -I . --top root_enable_check
prep -top root_enable_check

[files]
{os.path.join(folder, "root_enable_busy.svh")}
""" + "\n".join(SOURCES) + "\n")
    run = f"a run from reset to depth {depth}" if control else f"k-induction to depth {depth}"
    say(f"{change}: {description}, {run} with {SOLVER}")
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "-j", "1", "-d", os.path.join(folder, "run"), config],
                                capture_output=True, text=True, timeout=2 * TIMEOUT)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        say(f"{change}: sby did not end within {2 * TIMEOUT} s")
        return "TIMEOUT"
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(log)
    status = "ERROR"
    status_file = os.path.join(folder, "run", "status")
    if os.path.exists(status_file):
        with open(status_file) as handle:
            status = (handle.read().split() or ["ERROR"])[0]
    if status == "PASS" and not control and "successful proof by k-induction" not in log:
        status = "UNKNOWN"
    say(f"{change}: sby {status} in {time.time() - start:.1f} s")
    if status == "FAIL":
        step = (re.findall(r"Checking assertions in step (\d+)\.\.\s*\n.*BMC failed", log) or ["?"])[-1]
        say(f"{change}: the enables differ at step {step}")
    elif status != "PASS":
        print("\n".join(line for line in log.splitlines() if "summary" in line or "ERROR" in line)[-3000:])
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()
    for tool in ("yosys", "sby", "yices-smt2"):
        if not shutil.which(tool):
            say(f"{tool} is not on PATH")
            say("FAIL")
            return 1
    busy = busy_text()
    if not busy:
        say(f"no single assignment of tile_busy in {TILE}")
        say("FAIL")
        return 1
    work = args.work or tempfile.mkdtemp(prefix=f"{NAME}_")
    status = 0

    # Controls: a term that nothing else covers must change the enable
    for change in CONTROLS:
        if prove(work, busy, change, control=True) == "FAIL":
            say(f"{change} is refuted, as a control must be")
        else:
            say(f"{change} was not refuted, so the check proves nothing")
            status = 1

    # The survivors
    for change in SURVIVORS:
        if prove(work, busy, change, control=False) != "PASS":
            status = 1

    say(f"PASS, {' and '.join(CHANGES[change][1] for change in SURVIVORS)} leave the root gate's enable"
        " the same in every state, so they change no output" if status == 0 else "FAIL")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
