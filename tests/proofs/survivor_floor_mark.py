#!/usr/bin/env python3
"""Floor mark of bit 13 in the sum's normalizer, proved unobservable"""

import argparse
import os
import re
import shutil
import sys
import tempfile
import threading
import time

from pysat.solvers import Solver

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import survivor_bit42 as lane  # noqa: E402

ROOT = lane.ROOT
NORMALIZE = os.path.join(ROOT, "rtl", "tile", "zrop_eval_normalize.sv")

# Mutant 10 of the seed-3 tile draw holds floor_index[3] at 1 in the comparator of bit 13, so
# floor_index 5 (an excess of 23) marks bit 13 beside bit 5. The control holds floor_index[0]
# at 1 in the comparator of bit 29, so floor_index 28 (no anchor) marks bit 29 beside bit 28.
MARK = "    assign floor_mark[bit_index] = (floor_index == 11'(bit_index));"
CHANGES = {
    "s3-10": "    assign floor_mark[bit_index] = (((bit_index == 13) ? (floor_index | 11'sd8) : floor_index)"
             " == 11'(bit_index));",
    "mark-29": "    assign floor_mark[bit_index] = (((bit_index == 29) ? (floor_index | 11'sd1) : floor_index)"
               " == 11'(bit_index));",
}

# The lane is proved with its stage registers as wires, as in survivor_bit42. At an excess of 23
# the anchor term is at least 2^155 in the window, and every other term that is not cut is zero or
# at least 2^24 on a grid of 2^position, so no positive sum below 2^13 is left after cancellation.
# Step G leaves that to the solver, with the product fields free within their bounds.

# The case in which each change can act: the sum is positive, not the survivor's half bit and not
# forced, and its leading one lies below the extra mark, at the excess that sets floor_index
HAZARDS = {
    "s3-10": ("~stage1_force_zero & ~stage1_force_one & (stage1_excess == 8'd23)"
              " & (window_sum[159:13] == 147'd0) & (window_sum[12:1] != 12'd0)"),
    "mark-29": ("~stage1_force_zero & ~stage1_force_one & (stage1_excess == 8'd0)"
                " & (window_sum[159:29] == 131'd0) & (window_sum[28:1] != 28'd0)"),
}

# L: a nonzero significand is at least 2^msb_index, and a nonzero offset's magnitude at least
# 2^(18 - offset_zeros) unless it is -1, whose ones' complement counts 19 zeros
LOWER = ("(a_zero | (a_significand >= (24'd1 << a_msb_index)))"
         " & (b_zero | (b_significand >= (24'd1 << b_msb_index)))"
         " & (c_zero | (c_significand >= (24'd1 << c_msb_index)))"
         " & (dx_zero | (dx_zeros == 5'd19) | (step_dx_magnitude >= (20'd1 << (5'd18 - dx_zeros))))"
         " & (dy_zero | (dy_zeros == 5'd19) | (step_dy_magnitude >= (20'd1 << (5'd18 - dy_zeros))))")

# A, as in survivor_bit42, and below: a nonzero product field is at least 2^(span - 2), which
# arithmetic() checks from L
PRODUCTS_LOW = ("(~step_a_nonzero | (step_a_span < 10'd2) | (step_a_magnitude >= (44'd1 << (step_a_span - 10'd2))))"
                " & (~step_b_nonzero | (step_b_span < 10'd2) | (step_b_magnitude >= (44'd1 << (step_b_span - 10'd2))))")


TIMEOUT = 60


def say(text):
    print(f"survivor_floor_mark: {text}", flush=True)


def solve(clauses, units, solver_name):
    """The model, or None when unsatisfiable; stops the run on a time-out"""
    start = time.time()
    with Solver(name=solver_name, bootstrap_with=clauses + [[unit] for unit in units]) as solver:
        timer = threading.Timer(TIMEOUT, solver.interrupt)
        timer.start()
        found = solver.solve_limited(expect_interrupt=True)
        timer.cancel()
        model = set(value for value in solver.get_model() if value > 0) if found else None
    if found is None:
        raise SystemExit(f"survivor_floor_mark: the solver gave no answer within {TIMEOUT} s")
    return model, time.time() - start


def arithmetic():
    """The lower bound of a nonzero product for every leading-one place and offset size"""
    for msb in range(24):
        for zeros in range(1, 20):
            span = msb + 20 - zeros
            smallest = 2 ** msb * (2 ** (18 - zeros) if zeros <= 18 else 1)
            if span >= 2 and smallest < 2 ** (span - 2):
                say(f"the lower bound fails at msb_index {msb}, offset_zeros {zeros}")
                return False
    say("the lower bound on a product holds for all 456 leading-one places and offset sizes")
    return True


def changed_normalize(folder, change):
    with open(NORMALIZE) as source:
        text = source.read()
    if text.count(MARK + "\n") != 1:
        raise SystemExit("survivor_floor_mark: the floor mark is not where it was")
    text = text.replace(MARK, CHANGES[change]).replace("module zrop_eval_normalize #(",
                                                       "module zrop_eval_normalize_changed #(")
    path = os.path.join(folder, "normalize_changed.sv")
    with open(path, "w") as out:
        out.write(text)
    return path


def check_claim(text, work, name, claim, assumed, free, solver):
    """True when the claim holds for all operands under the assumptions"""
    folder = os.path.join(work, "steps")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, f"lane_{name}.sv")
    with open(source, "w") as out:
        out.write(lane.combinational(text, "lane_step", check=f"({assumed}) & ~({claim})", free_products=free))
    aiger = os.path.join(folder, f"lane_{name}.aag")
    lane.yosys(folder, [source], "lane_step", ["check"], aiger)
    clauses, outputs, inputs = lane.read_aiger(aiger)
    model, seconds = solve(clauses, [outputs["check"]], solver)
    if model is None:
        say(f"step {name} holds for all operands (UNSAT in {seconds:.1f} s)")
        return True
    say(f"step {name} fails (SAT in {seconds:.1f} s) at {lane.operand_words(model, inputs)}")
    return False


def miter(text, work, change, outside_hazard, solver):
    """Operands on which the changed copy gives another depth, or None"""
    folder = os.path.join(work, change)
    os.makedirs(folder, exist_ok=True)
    normalize = changed_normalize(folder, change)
    gold = os.path.join(folder, "lane_gold.sv")
    gate = os.path.join(folder, "lane_changed.sv")
    with open(gold, "w") as out:
        out.write(lane.combinational(text, "lane_gold", check=HAZARDS[change]))
    changed, made = re.subn(r"\n  zrop_eval_normalize (#\(\n    \.TOP \(158\)\n  \) u_sum_normalize \()",
                            r"\n  zrop_eval_normalize_changed \1",
                            lane.combinational(text, "lane_changed", check=HAZARDS[change]))
    if made != 1:
        raise SystemExit("survivor_floor_mark: the lane has no u_sum_normalize")
    with open(gate, "w") as out:
        out.write(changed)
    aiger = os.path.join(folder, "miter.aag")
    lane.yosys(folder, [normalize, gold, gate], None, ["trigger", "gold_check"], aiger,
               miter=("lane_gold", "lane_changed"))
    clauses, outputs, inputs = lane.read_aiger(aiger)
    units = [outputs["trigger"]] + ([-outputs["gold_check"]] if outside_hazard else [])
    model, seconds = solve(clauses, units, solver)
    where = "outside its case" if outside_hazard else "anywhere"
    if model is None:
        say(f"{change}: no operands {where} give another depth (UNSAT in {seconds:.1f} s)")
        return None
    words = lane.operand_words(model, inputs)
    say(f"{change}: operands {where} that give another depth (SAT in {seconds:.1f} s): {words}")
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    parser.add_argument("--solver", default="glucose4")
    args = parser.parse_args()
    if not shutil.which("yosys"):
        say("yosys is not on PATH")
        say("FAIL")
        return 1
    work = args.work or tempfile.mkdtemp(prefix="survivor_floor_mark_")
    os.makedirs(work, exist_ok=True)
    start = time.time()
    with open(lane.LANE) as source:
        text = source.read()
    facts = f"({lane.FACTS}) & ({LOWER})"
    products = f"({facts}) & ({lane.PRODUCTS}) & ({PRODUCTS_LOW})"
    status = 0
    try:
        # Control: a mark that shows, and its case, must both be found
        if miter(text, work, "mark-29", False, args.solver) is None:
            say("the control change shows no difference, so the miter proves nothing")
            status = 1
        elif check_claim(text, work, "control", f"~({HAZARDS['mark-29']})", products, True, args.solver):
            say("the step misses the case of the control, so it proves nothing")
            status = 1

        # Facts on the lane as written, the product bounds that follow, then the case of the mutant
        elif not (check_claim(text, work, "L", facts, "1'b1", False, args.solver)
                  and lane.arithmetic() and arithmetic()
                  and check_claim(text, work, "G", f"~({HAZARDS['s3-10']})", products, True, args.solver)):
            status = 1
        elif miter(text, work, "s3-10", True, args.solver) is not None:
            status = 1
    except SystemExit as error:
        print(error, flush=True)
        status = 1

    say(f"done in {time.time() - start:.1f} s")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    say("PASS, the mark of bit 13 changes no depth" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
