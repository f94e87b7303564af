#!/usr/bin/env python3
"""APB to core register exchange, proved to agree on every access for any ratio of the clocks"""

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
    "zrop_sync.sv": "rtl/common/zrop_sync.sv",
    "zrop_reset.sv": "rtl/top/zrop_reset.sv",
    "zrop_apb.sv": "rtl/top/zrop_apb.sv",
    "zrop_registers.sv": "rtl/top/zrop_registers.sv",
}
CHECK = os.path.join(ROOT, "tests", "proofs", "apb_exchange_check.sv")
TOP = "apb_exchange_check"

PROPERTIES = {
    "error_no_effect": "an access that ends with apb_slverr = 1 has no effect, then or later",
    "done_once": "an access that ends without the error is carried out exactly once, for good",
    "done_carried": "an access that ends without the error was answered by a carried-out decision",
    "done_data": "such an access returns the response of the core's decision for it",
    "acknowledge_own": "an acknowledge ends only the access it was raised for",
    "write_bound": "every register write and command pulse comes from a carried-out write",
    "request_settled": "a carried-out decision uses request fields loaded at least one clk edge before",
    "response_settled": "the answer takes a response loaded at least one pclk edge before",
}
COVERS = ["read_done", "write_done_after_reset", "refused_by_core", "refused_at_once", "abandoned_answered"]

# Planted faults: source, text as written, text as changed, description and the property that
# must refute it when it is checked alone. The first three put back causes of the old exchange's
# faults, and the last two move a field that crosses without a synchronizer while it is taken.
REFUSED = """  assign refused = ((state == IDLE) & start & (~mapped | ~core_rst_n))
                 | ((state == WAIT_LOW) & ~core_rst_n);
"""
REQUEST_RESET = """    if (!link_rst_n) begin
      request <= 1'b0;
"""
RESPONSE_ERROR = "      response_error <= command_error | refuse;\n"
REQUEST_FIELDS = """    if (raise) begin
      request_index <= addr_seen[5:2];
"""
RESPONSE_LOAD = """    if (pending) begin
      response_data <= (write || refuse) ? 32'b0 : read_data;
"""
FAULTS = {
    "refuse-raised": ("zrop_apb.sv", REFUSED, REFUSED.replace(
        "~core_rst_n);\n", "~core_rst_n)\n                 | ((state == WAIT_ACK) & ~acknowledge_sync & blocked_sync);\n"),
                      "a raised request ended with the error on the blocked flag",
                      "error_no_effect"),
    "request-apb-reset": ("zrop_apb.sv", REQUEST_RESET, REQUEST_RESET.replace("link_rst_n", "rst_n"),
                          "the request dropped by an APB reset alone", "acknowledge_own"),
    "answer-in-reset": ("zrop_registers.sv", RESPONSE_ERROR, "      response_error <= command_error;\n",
                        "a request refused answered without the error", "done_carried"),
    "fields-follow-bus": ("zrop_apb.sv", REQUEST_FIELDS, REQUEST_FIELDS.replace("if (raise)", "if (1'b1)"),
                          "the request fields loaded at every pclk edge", "request_settled"),
    "response-follows-read": ("zrop_registers.sv", RESPONSE_LOAD,
                              RESPONSE_LOAD.replace("if (pending)", "if (pending || acknowledge)"),
                              "the response loaded again while the acknowledge is up", "response_settled"),
}

# The exchange before its mend, at a3257e6, fails every property but write_bound, each within
# 25 steps. With all of them checked, PDR finds a read answered by the acknowledge and the data
# of an earlier read that an APB reset had cut off (acknowledge_own). With --property
# error_no_effect alone, it finds a write to COMMAND that ends with the error during a core
# reset and still starts its flush once the core runs.

# Reset lengths, counted in edges at which the synchronizers surely sample the reset low. A pulse
# of two cycles can be sampled low at one edge only when both of its edges fall into a flop's
# setup window, and an overlap of four cycles at three, so these counts cover the specified
# lengths at any phase.
RESET_EDGES = 1
JOINT_EDGES = 3

COVER_DEPTH = 24
SOLVER = "yices"
TIMEOUT = 300
COLUMNS = [
    ("rst_n", "rst_n"), ("presetn", "presetn"), ("core_rst_n", "core"), ("account_rst_n", "link"),
    ("apb_rst_n", "apb"), ("core_in_apb_n", "core@p"), ("u_apb.link_rst_n", "link@p"), ("u_apb.state", "state"),
    ("request", "req"), ("u_registers.request_sync", "rsync"),
    ("u_registers.pending", "pend"), ("acknowledge", "ack"), ("u_apb.acknowledge_sync", "async"),
    ("blocked", "blk"), ("u_apb.blocked_sync", "bsync"), ("apb_ready", "rdy"), ("apb_slverr", "err"),
    ("bound_enable", "ctl"),
]
MASTER = {0: "idle", 1: "setup", 2: "access"}


def say(text):
    print(f"apb_exchange: {text}", flush=True)


def read_trace(path):
    """Values of the named signals at every step of a trace"""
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
    return int(values.get(name, "0").replace("x", "0").replace("z", "0"), 2)


def describe_trace(path, last):
    """Each step with a clock edge: the edges, resets, handshake and the events of the exchange"""
    steps = read_trace(path)[:last + 1]
    clk_edges = pclk_edges = 0
    print("  step  edges       " + " ".join(f"{label:>6}" for _, label in COLUMNS) + "  events")
    for step, values in enumerate(steps):
        edges = []
        if number(values, "clk_enable"):
            clk_edges += 1
            edges.append(f"clk{clk_edges}")
        if number(values, "pclk_enable"):
            pclk_edges += 1
            edges.append(f"pclk{pclk_edges}")
        events = []
        master = number(values, "master")
        if master:
            access = (f"{'write' if number(values, 'apb_write') else 'read'} 0x{number(values, 'apb_addr'):02x}"
                      + (f" data 0x{number(values, 'apb_wdata'):x}" if number(values, "apb_write") else ""))
            followed = " (followed)" if number(values, "master_watched") else ""
            events.append(f"master {MASTER.get(master, master)} {access}{followed}")
        if number(values, "pclk_enable"):
            if number(values, "u_apb.raise"):
                events.append("raise" + (" (followed)" if number(values, "seen_watched") else ""))
            if number(values, "u_apb.answered"):
                events.append("answered" + (" by the followed acknowledge"
                                            if number(values, "acknowledge_watched_2") else ""))
            if number(values, "u_apb.refused"):
                events.append("refused")
            if number(values, "completing"):
                events.append(f"access ends, slverr {number(values, 'apb_slverr')},"
                              f" rdata 0x{number(values, 'apb_rdata'):x}")
        if number(values, "clk_enable"):
            if number(values, "u_registers.start"):
                events.append("core takes request" + (" (followed)" if number(values, "request_watched") else ""))
            if number(values, "u_registers.pending"):
                kind = "carried out" if number(values, "core_take") else "refused"
                events.append(f"core decides index {number(values, 'u_registers.index')}"
                              f" {'write' if number(values, 'u_registers.write') else 'read'}, {kind}"
                              + (" (followed)" if number(values, "core_watched") else ""))
        if number(values, "effect") and not number(values, "effect_seen"):
            events.append("followed access takes effect")
        if not edges and step != len(steps) - 1:
            continue
        row = " ".join(f"{values.get(name, '-'):>6}" for name, _ in COLUMNS)
        print(f"  {step:4d}  {'+'.join(edges) or '-':11} {row}  {'; '.join(events)}")


def write_sources(folder, revision, fault):
    """The sources of one run, from the work tree or a revision, with the fault's text changed"""
    paths = {}
    for name, relative in SOURCES.items():
        if revision:
            result = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{relative}"],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                say(f"{relative} is not at {revision}: {result.stderr.strip()}")
                return None
            text = result.stdout
        else:
            with open(os.path.join(ROOT, relative)) as source:
                text = source.read()
        if fault and FAULTS[fault][0] == name:
            written, changed = FAULTS[fault][1:3]
            if text.count(written) != 1:
                say(f"the text to change is not in {relative} exactly once: {written.strip().splitlines()[0]}")
                return None
            text = text.replace(written, changed)
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as out:
            out.write(text)
    return paths


def run(work, label, revision, fault, mode, parameters, properties=None):
    """The run's status, the assertions that failed and the step of the counterexample"""
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    paths = write_sources(folder, revision, fault)
    if not paths:
        return "ERROR", [], 0

    # Connect link_rst_n only where the registers have it
    with open(paths["zrop_registers.sv"]) as source:
        text = source.read()
    defines = " -D LINK_RESET" if re.search(r"input\s+logic\s+link_rst_n\b", text) else ""
    if re.search(r"assign\s+take\b", text):
        defines += " -D CORE_TAKE"
    if mode == "cover":
        defines += " -D EXCHANGE_COVER"
    overrides = "".join(f" -G {name}={value}" for name, value in parameters.items())
    engine = f"smtbmc {SOLVER}" if mode == "cover" else "abc pdr"
    kept = ""
    if properties:
        kept = " ".join(f"{TOP}/{name}" for name in properties) + " %u" * (len(properties) - 1)
        kept = f"chformal -assert -remove t:$check {kept} %d\n"
    config = os.path.join(folder, "check.sby")
    with open(config, "w") as out:
        out.write(f"""[options]
mode {mode}
depth {COVER_DEPTH}
timeout {TIMEOUT}

[engines]
{engine}

[script]
read_slang{defines} {' '.join(SOURCES)} {os.path.basename(CHECK)} --top {TOP}{overrides}
prep -top {TOP}
{kept}flatten
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:$*latch*
select -assert-none t:$*ff* t:$*dff* %u w:step_clock %co1:+[CLK] t:* %i %d

[files]
{chr(10).join(paths.values())}
{CHECK}
""")
    method = f"cover to depth {COVER_DEPTH} with {SOLVER}" if mode == "cover" else "unbounded proof by PDR"
    say(f"{label}: {FAULTS[fault][3] if fault else 'RTL as written'}"
        f"{f' at {revision}' if revision else ''}, {method}")
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "-j", "1", "-d", os.path.join(folder, "run"), config],
                                capture_output=True, text=True, timeout=2 * TIMEOUT)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        say(f"{label}: sby did not end within {2 * TIMEOUT} s")
        return "TIMEOUT", [], 0
    with open(os.path.join(folder, "sby.log"), "w") as out:
        out.write(log)
    status = "ERROR"
    status_file = os.path.join(folder, "run", "status")
    if os.path.exists(status_file):
        with open(status_file) as source:
            status = (source.read().split() or ["ERROR"])[0]
    if status == "PASS" and mode == "prove" and "engine_0 (abc pdr) returned PASS" not in log:
        status = "UNKNOWN"
    if mode == "cover":
        reached = set(re.findall(rf"reached cover statement {TOP}\.(\w+)", log))
        missed = [name for name in COVERS if name not in reached]
        if status == "PASS" and missed:
            status = "FAIL"
        say(f"{label}: sby {status} in {time.time() - start:.1f} s, reached {len(reached)} of {len(COVERS)}"
            + (f", missed {', '.join(missed)}" if missed else ""))
        return status, missed, 0
    found = re.findall(rf"failed assertion {TOP}\.(\w+) at \S+ step (\d+)", log)
    failed = sorted({name for name, _ in found})
    step = int(found[0][1]) if found else 0
    say(f"{label}: sby {status} in {time.time() - start:.1f} s")
    trace = os.path.join(folder, "run", "engine_0", "trace.vcd")
    if status == "FAIL" and os.path.exists(trace):
        say(f"{label}: counterexample at step {step}, failed: {', '.join(failed)}")
        for name in failed:
            say(f"  {name}: {PROPERTIES.get(name, '')}")
    elif status != "PASS":
        print("\n".join(line for line in log.splitlines() if "summary" in line or "ERROR" in line)[-3000:])
    return status, failed, step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-from", metavar="REV",
                        help="prove the RTL of this git revision instead of the work tree, without the controls")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run only this planted fault")
    parser.add_argument("--reset-edges", type=int, default=RESET_EDGES,
                        help=f"edges of its own clock at which each reset is sampled low (default {RESET_EDGES})")
    parser.add_argument("--joint-edges", type=int, default=JOINT_EDGES,
                        help=f"edges of each clock that both resets stay low together once both are low after"
                             f" power-up; 0 lets them overlap freely (default {JOINT_EDGES})")
    parser.add_argument("--property", action="append", choices=sorted(PROPERTIES),
                        help="check only this property of the RTL; repeat for more (default: all)")
    parser.add_argument("--trace", action="store_true", help="print the counterexamples of the controls too")
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()
    for tool in ("yosys", "sby", "yosys-abc", "yices-smt2"):
        if not shutil.which(tool):
            say(f"{tool} is not on PATH")
            say("FAIL")
            return 1
    if not 1 <= args.reset_edges <= 7 or not 0 <= args.joint_edges <= 7:
        say("reset edges must be 1 to 7 and joint edges 0 to 7")
        say("FAIL")
        return 1
    parameters = {
        "CORE_RESET_EDGES": args.reset_edges,
        "APB_RESET_EDGES": args.reset_edges,
        "POWER_UP_EDGES": JOINT_EDGES,
        "JOINT_EDGES": args.joint_edges,
    }
    say(f"resets low for at least {args.reset_edges} edge(s) of their own clock, both together for"
        f" {JOINT_EDGES} edges of each clock at power-up and "
        + (f"{args.joint_edges} whenever both are low" if args.joint_edges else "overlapping freely after it"))
    work = args.work or tempfile.mkdtemp(prefix="apb_exchange_")
    os.makedirs(work, exist_ok=True)
    status = 0
    started = time.time()

    # Refute the planted faults
    for fault in [] if args.rtl_from else [args.fault] if args.fault else FAULTS:
        expected = FAULTS[fault][4]
        result, failed, step = run(work, fault, None, fault, "prove", parameters, [expected])
        if result != "FAIL" or expected not in failed:
            say(f"{fault} was not refuted by {expected}, so the check proves nothing")
            status = 1
        else:
            say(f"{fault} is refuted by {expected}")
        if args.trace and result == "FAIL":
            describe_trace(os.path.join(work, fault, "run", "engine_0", "trace.vcd"), step)

    # Reach the cases under check, then prove the RTL
    if not args.fault:
        if not args.rtl_from:
            result, _, _ = run(work, "cover", None, None, "cover", parameters)
            if result != "PASS":
                say("cover: a case under check is not reached, so the proof may be vacuous")
                status = 1
        label = "design" if not args.rtl_from else f"rtl-{re.sub(r'[^A-Za-z0-9._-]', '_', args.rtl_from)}"
        result, failed, step = run(work, label, args.rtl_from, None, "prove", parameters, args.property)
        if result == "PASS":
            say(f"{label}: proved for every ratio and phase of clk and pclk:")
            for name, text in PROPERTIES.items():
                if not args.property or name in args.property:
                    say(f"  {name}: {text}")
        else:
            status = 1
            trace = os.path.join(work, label, "run", "engine_0", "trace.vcd")
            if result == "FAIL" and os.path.exists(trace):
                describe_trace(trace, step)

    say(f"took {time.time() - started:.0f} s")
    say("PASS" if status == 0 else "FAIL")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
