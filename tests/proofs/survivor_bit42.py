#!/usr/bin/env python3
"""Survivor field bit 42 of the evaluator lane, proved unobservable"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

from pysat.solvers import Solver

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LANE = os.path.join(ROOT, "rtl", "tile", "zrop_eval_lane.sv")
PARTS = ["zrop_eval_align", "zrop_eval_anchor", "zrop_eval_lzc", "zrop_eval_normalize", "zrop_eval_product",
         "zrop_eval_round", "zrop_eval_special", "zrop_eval_unpack"]

SURVIVOR = ": (stage1_b_cut ? stage1_b_field[42:0] : {{18{stage1_c_field[24]}}, stage1_c_field});"
CHANGES = {
    "bit42": ": ((stage1_b_cut ? stage1_b_field[42:0] : {{18{stage1_c_field[24]}}, stage1_c_field})"
             " & ~(43'd1 << 42));",
    "bit41": ": ((stage1_b_cut ? stage1_b_field[42:0] : {{18{stage1_c_field[24]}}, stage1_c_field})"
             " & ~(43'd1 << 41));",
}

# The lane is a pipeline whose stages each load all their registers together from the stage
# before, so every depth is one function of one sample's operands. The proof turns each stage
# register into a wire and compares that function for the lane as written and for a changed
# copy. A direct miter of the two did not finish in 20 minutes, because the solver has to find
# the window arithmetic on its own, so the proof goes in steps, each one checked for all
# operands and assuming only the steps before it.

# The case in which the change can act
HAZARD = ("(window_sum == 160'd1) & ~stage1_a_cut"
          " & (stage1_b_cut ? stage1_b_field[42] : stage1_c_field[24])")

# Helper signals for the steps, in the lane's own names
HELPERS = """
  logic [9:0]  step_a_span;
  logic [9:0]  step_b_span;
  logic [9:0]  step_c_span;
  logic [43:0] step_a_magnitude;
  logic [43:0] step_b_magnitude;
  logic [24:0] step_c_magnitude;
  logic [19:0] step_dx_magnitude;
  logic [19:0] step_dy_magnitude;
  logic        step_a_nonzero;
  logic        step_b_nonzero;
  logic        step_c_nonzero;
  assign step_a_span = {5'd0, a_msb_index} + 10'd20 - {5'd0, dx_zeros};
  assign step_b_span = {5'd0, b_msb_index} + 10'd20 - {5'd0, dy_zeros};
  assign step_c_span = {5'd0, c_msb_index} + 10'd1;
  assign step_a_magnitude = a_field[43] ? -a_field : a_field;
  assign step_b_magnitude = b_field[43] ? -b_field : b_field;
  assign step_c_magnitude = c_field[24] ? -c_field : c_field;
  assign step_dx_magnitude = operand_dx[18] ? 20'd0 - {operand_dx[18], operand_dx} : {1'b0, operand_dx};
  assign step_dy_magnitude = operand_dy[18] ? 20'd0 - {operand_dy[18], operand_dy} : {1'b0, operand_dy};
  assign step_a_nonzero = ~(a_zero | dx_zero);
  assign step_b_nonzero = ~(b_zero | dy_zero);
  assign step_c_nonzero = ~c_zero;
"""


def anchor_like(term):
    window = f"{term}_window"
    return (f"(~stage1_{term}_cut & ({window} != 160'd0) & ({window}[113:0] == 114'd0)"
            f" & (({window}[159:157] == 3'b000) | ({window}[159:157] == 3'b111)))")


# L: a nonzero significand lies below 2^(msb_index + 1), a nonzero offset has a leading zero
# and a magnitude of at most 2^(19 - offset_zeros), and the constant term is zero exactly when
# its term is and otherwise lies below 2^span
FACTS = ("(a_zero == (a_significand == 24'd0)) & (b_zero == (b_significand == 24'd0))"
         " & (dx_zero == (operand_dx == 19'd0)) & (dy_zero == (operand_dy == 19'd0))"
         " & (a_zero | ({1'b0, a_significand} < (25'd1 << ({1'b0, a_msb_index} + 6'd1))))"
         " & (b_zero | ({1'b0, b_significand} < (25'd1 << ({1'b0, b_msb_index} + 6'd1))))"
         " & (a_zero | (a_msb_index <= 5'd23)) & (b_zero | (b_msb_index <= 5'd23))"
         " & (dx_zero | ((dx_zeros >= 5'd1) & (step_dx_magnitude <= (20'd1 << (5'd19 - dx_zeros)))))"
         " & (dy_zero | ((dy_zeros >= 5'd1) & (step_dy_magnitude <= (20'd1 << (5'd19 - dy_zeros)))))"
         " & (step_c_nonzero == (c_field != 25'd0))"
         " & (~step_c_nonzero | (step_c_magnitude < (25'd1 << step_c_span)))")

# A: a product field is exactly +-(significand * offset), 25 by 19 bits into 44 with no
# overflow, so by L it is zero exactly when its term is and a nonzero one lies below
# (2^(msb_index + 1) - 1) * 2^(19 - offset_zeros) < 2^span with a span of at most 42.
# arithmetic() checks the inequality. W1, W2 and G take the product fields as free inputs that
# obey A, which covers every value that the multipliers can give.
PRODUCTS = ("(step_a_nonzero == (a_field != 44'd0)) & (step_b_nonzero == (b_field != 44'd0))"
            " & (~step_a_nonzero | ((step_a_magnitude < (44'd1 << step_a_span)) & (step_a_span <= 10'd42)))"
            " & (~step_b_nonzero | ((step_b_magnitude < (44'd1 << step_b_span)) & (step_b_span <= 10'd42)))")

# W1: a term that is not cut has bit 0 of its window clear.
# W2: when a term is cut, some term that is not cut is nonzero, a multiple of 2^114 in the
# window and below 2^157 in magnitude.
# G: the window sum is never exactly the half bit while a is not cut and the selected survivor
# has bit 42 set, the only case in which the change acts. miter() then shows that the two
# copies give the same depth outside that case.
# Name, claim, and whether the product fields are free
STEPS = [
    ("L", FACTS, False),
    ("W1", "(stage1_a_cut | ~a_window[0]) & (stage1_b_cut | ~b_window[0]) & (stage1_c_cut | ~c_window[0])", True),
    ("W2", "~(stage1_a_cut | stage1_b_cut | stage1_c_cut) | "
           + " | ".join(anchor_like(term) for term in "abc"), True),
    ("G", f"~({HAZARD})", True),
]


# The case for bit 41 does occur, so G must fail with it, and the miter must find operands for
# the change of bit 41, or the steps prove nothing
CONTROL = ("G41", "~((window_sum == 160'd1) & ~stage1_a_cut"
                  " & (stage1_b_cut ? stage1_b_field[41] : stage1_c_field[24]))", True)


def arithmetic():
    """Step A: the bound on a nonzero product for every leading-one place and offset size"""
    for msb in range(24):
        for zeros in range(1, 20):
            span = msb + 20 - zeros
            if not ((2 ** (msb + 1) - 1) * 2 ** (19 - zeros) < 2 ** span and span <= 42):
                print(f"survivor_bit42: step A fails at msb_index {msb}, offset_zeros {zeros}")
                return False
    print("survivor_bit42: step A holds for all 456 leading-one places and offset sizes", flush=True)
    return True


def combinational(text, name, change=None, check=None, free_products=False):
    """The lane with its stage registers as wires, and one change or one check output"""
    blocks = text.count("always_ff @(posedge gated_clk) begin")
    if blocks != 6:
        raise SystemExit(f"survivor_bit42: expected 6 register blocks in the lane, found {blocks}")
    text = text.replace("always_ff @(posedge gated_clk) begin", "always_comb begin")
    text = re.sub(r"if \((in|operand|stage1|stage2|stage3)_valid\) begin", "if (1'b1) begin", text)
    text = text.replace("<=", "=")
    text = re.sub(r"zrop_clock_gate u_clock_gate \([^;]*\);", "assign gated_clk = clk;", text, flags=re.S)
    text = text.replace("module zrop_eval_lane (", f"module {name} (")
    if change:
        if text.count(SURVIVOR) != 1:
            raise SystemExit("survivor_bit42: the survivor select is not where it was")
        text = text.replace(SURVIVOR, CHANGES[change])
    text = text.replace("\n);", ",\n  output logic check\n);", 1)
    if free_products:
        text = text.replace("  output logic check\n);", "  output logic check,\n  input  logic [43:0] free_a_field,\n"
                            "  input  logic [43:0] free_b_field\n);")
        for term in "ab":
            instance = f".field            ({term}_field),"
            if text.count(instance) != 1:
                raise SystemExit(f"survivor_bit42: the {term} product is not where it was")
            text = text.replace(instance, f".field            (),")
            text = text.replace(f"  logic signed [43:0] {term}_field;",
                                f"  logic signed [43:0] {term}_field;\n  assign {term}_field = free_{term}_field;")
    body = HELPERS + f"  assign check = {check or HAZARD};\n"
    return text[:text.rindex("endmodule")] + body + "endmodule\n"


def yosys(folder, sources, top, outputs_kept, aiger, miter=None):
    parts = " ".join(os.path.join(ROOT, "rtl", "tile", part + ".sv") for part in PARTS)
    tops = " ".join(f"--top {name}" for name in ([top] if not miter else miter))
    if miter:
        build = (f"miter -equiv -flatten -make_outputs -ignore_gold_x {miter[0]} {miter[1]} miter\n"
                 "hierarchy -top miter\n")
        prefix = "in_"
    else:
        build = f"hierarchy -top {top}\n"
        prefix = ""
    keep = "o:*" + "".join(f" o:{name} %d" for name in outputs_kept)
    script = f"""read_slang {parts} {' '.join(sources)} {tops}
proc
opt -full
{build}connect -set {prefix}rst_n 1'1
connect -set {prefix}in_valid 1'1
connect -set {prefix}scan_en 1'0
opt -full
select -module {'miter' if miter else top}
delete -output {keep}
select -clear
opt -full
setundef -zero
techmap
opt -fast
aigmap
opt_clean
write_aiger -ascii -symbols {aiger}
"""
    path = os.path.join(folder, os.path.basename(aiger).replace(".aag", ".ys"))
    with open(path, "w") as out:
        out.write(script)
    result = subprocess.run(["yosys", "-q", "-s", path], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"survivor_bit42: yosys failed on {path}")


def read_aiger(path):
    """Clauses of the AND gates, the output literals by name and the input bits by name"""
    with open(path) as aiger:
        header = aiger.readline().split()
        if header[0] != "aag":
            raise SystemExit("survivor_bit42: not an ASCII AIGER file")
        _, inputs, latches, outputs, ands = (int(field) for field in header[1:6])
        if latches:
            raise SystemExit(f"survivor_bit42: {path} has {latches} latches")
        input_literals = [int(aiger.readline()) for _ in range(inputs)]
        output_literals = [int(aiger.readline()) for _ in range(outputs)]
        gates = [tuple(int(field) for field in aiger.readline().split()) for _ in range(ands)]
        input_names = {}
        output_names = {}
        for line in aiger:
            if line[0] in "io" and line[1].isdigit():
                index, name = line[1:].split(" ", 1)
                if line[0] == "i":
                    input_names[name.strip()] = input_literals[int(index)]
                else:
                    output_names[name.strip()] = output_literals[int(index)]

    # Variable 1 + v stands for AIGER variable v, and variable 1 for constant false
    def lit(value):
        variable = value // 2 + 1
        return -variable if value & 1 else variable

    clauses = [[-1]]
    for out, left, right in gates:
        o, a, b = lit(out), lit(left), lit(right)
        clauses.extend([[-o, a], [-o, b], [o, -a, -b]])
    return clauses, {name: lit(value) for name, value in output_names.items()}, \
        {name: lit(value) for name, value in input_names.items()}


def solve(clauses, units, solver_name):
    start = time.time()
    with Solver(name=solver_name, bootstrap_with=clauses + [[unit] for unit in units]) as solver:
        found = solver.solve()
        model = set(value for value in solver.get_model() if value > 0) if found else None
    return model, time.time() - start


def operand_words(model, inputs):
    words = {}
    for name, literal in inputs.items():
        match = re.match(r"(?:in_)?(in_a|in_b|in_c|in_dx|in_dy)(?:\[(\d+)\])?$", name)
        if match:
            words.setdefault(match.group(1), 0)
            if literal in model:
                words[match.group(1)] |= 1 << int(match.group(2) or 0)
    return ", ".join(f"{port} {words[port]:#x}" for port in ("in_a", "in_b", "in_c", "in_dx", "in_dy") if port in words)


def prove_step(text, work, index, solver_name):
    """One step, assuming the steps before it; True when it holds for all operands"""
    name, claim, free = STEPS[index] if index < len(STEPS) else CONTROL
    assumed = [step for _, step, _ in STEPS[:min(index, len(STEPS) - 1)]] + ([PRODUCTS] if free else [])
    assumed = " & ".join(f"({step})" for step in assumed) or "1'b1"
    folder = os.path.join(work, "steps")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, f"lane_{name}.sv")
    with open(source, "w") as out:
        out.write(combinational(text, "lane_step", check=f"({assumed}) & ~({claim})", free_products=free))
    aiger = os.path.join(folder, f"lane_{name}.aag")
    yosys(folder, [source], "lane_step", ["check"], aiger)
    clauses, outputs, inputs = read_aiger(aiger)
    model, seconds = solve(clauses, [outputs["check"]], solver_name)
    if model is None:
        print(f"survivor_bit42: step {name} holds for all operands (UNSAT in {seconds:.1f} s)", flush=True)
        return True
    print(f"survivor_bit42: step {name} fails (SAT in {seconds:.1f} s) at {operand_words(model, inputs)}", flush=True)
    return False


def miter(text, work, change, outside_hazard, solver_name):
    """Operands on which the changed copy gives another depth, or None"""
    folder = os.path.join(work, change)
    os.makedirs(folder, exist_ok=True)
    gold = os.path.join(folder, "lane_gold.sv")
    gate = os.path.join(folder, "lane_changed.sv")
    with open(gold, "w") as out:
        out.write(combinational(text, "lane_gold"))
    with open(gate, "w") as out:
        out.write(combinational(text, "lane_changed", change=change))
    aiger = os.path.join(folder, "miter.aag")
    yosys(folder, [gold, gate], None, ["trigger", "gold_check"], aiger, miter=("lane_gold", "lane_changed"))
    clauses, outputs, inputs = read_aiger(aiger)
    units = [outputs["trigger"]] + ([-outputs["gold_check"]] if outside_hazard else [])
    model, seconds = solve(clauses, units, solver_name)
    where = "outside the case" if outside_hazard else "anywhere"
    if model is None:
        print(f"survivor_bit42: {change}: no operands {where} give another depth (UNSAT in {seconds:.1f} s)", flush=True)
        return None
    words = operand_words(model, inputs)
    print(f"survivor_bit42: {change}: operands {where} that give another depth (SAT in {seconds:.1f} s): {words}",
          flush=True)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    parser.add_argument("--solver", default="cadical153")
    args = parser.parse_args()
    work = args.work or tempfile.mkdtemp(prefix="survivor_bit42_")
    os.makedirs(work, exist_ok=True)
    with open(LANE) as source:
        text = source.read()

    status = 0

    # Control: a change that shows must be found
    if miter(text, work, "bit41", False, args.solver) is None:
        print("survivor_bit42: the control change shows no difference, so the miter proves nothing")
        status = 1

    # The steps, then the change outside the case that they exclude
    for index in range(len(STEPS)):
        if not prove_step(text, work, index, args.solver):
            status = 1
            break
        if STEPS[index][0] == "L" and not arithmetic():
            status = 1
            break
    else:
        if miter(text, work, "bit42", True, args.solver) is not None:
            status = 1
        if prove_step(text, work, len(STEPS), args.solver):
            print("survivor_bit42: the steps miss the bit 41 case, so they prove nothing")
            status = 1

    print("survivor_bit42: PASS, bit 42 of the survivor field is unobservable" if status == 0 else "survivor_bit42: FAIL")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
