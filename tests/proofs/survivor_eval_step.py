#!/usr/bin/env python3
"""Evaluator survivors that no stage register sees, proved unobservable"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import threading
import time

try:
    from pysat.solvers import Solver
except ImportError:
    print("survivor_eval_step: python-sat is not installed")
    print("survivor_eval_step: FAIL")
    sys.exit(1)

NAME = "survivor_eval_step"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TILE = os.path.join(ROOT, "rtl", "tile")
CLOCK_GATE = os.path.join(ROOT, "rtl", "common", "zrop_clock_gate.sv")
GATE_MODEL = os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_L.v")
PARTS = ["zrop_eval_align", "zrop_eval_anchor", "zrop_eval_normalize", "zrop_eval_product", "zrop_eval_round",
         "zrop_eval_special", "zrop_eval_unpack", "zrop_eval_lzc"]

# Lines of the RTL that the changes replace
FIRST_FOUND = "          assign found[node] = padded[2 * node + 1] | padded[2 * node];"
UPPER_FOUND = "          assign found[node] = upper_found | g_level[level - 1].found[2 * node];"
MSB_INDEX = "  assign msb_index = hidden ? 5'd23 : 5'd22 - fraction_zeros;"


def first_found_stuck(node):
    return FIRST_FOUND, f"          assign found[node] = (node == {node}) | padded[2 * node + 1] | padded[2 * node];"


def lower_found_stuck(level, node):
    return UPPER_FOUND, (f"          assign found[node] = upper_found | (((level == {level}) && (node == {node}))"
                         " | g_level[level - 1].found[2 * node]);")


# Each change is made in renamed copies of the modules on one instance path of the lane, so every
# other instance stays as written: the path, the module and line that change, the new line, the
# lane signal or count output where the change acts, and a description.
CHANGES = {
    # Mutant 9 of the seed-2 draw: the first-level pair of bits 22 and 21 of c's fraction reads
    # as found, so a subnormal c whose fraction leads below bit 21 is given msb_index 21
    "s2-9": ([("zrop_eval_unpack", "u_unpack_c"), ("zrop_eval_lzc", "u_fraction_lzc")],
             "zrop_eval_lzc", *first_found_stuck(15), "c_msb_index",
             "found[15] at 1 in level 1 of the fraction count of c"),
    # Mutant 0 of the seed-3 draw: the lower half of the survivor's trailing count reads as
    # found, so a survivor field whose low 32 bits are zero is counted 31 instead of 32 or more
    "s3-0": ([("zrop_eval_normalize", "u_survivor_normalize"), ("zrop_eval_lzc", "u_trailing")],
             "zrop_eval_lzc", *lower_found_stuck(5, 1), "u_survivor_normalize.trailing",
             "found[2] of level 4 at 1 in level 5 of the survivor's trailing count"),
    # Mutant 13 of the seed-3 draw: a subnormal a is given msb_index 23 - fraction_zeros, one
    # above its leading one
    "s3-13": ([("zrop_eval_unpack", "u_unpack_a")],
              "zrop_eval_unpack", MSB_INDEX, "  assign msb_index = hidden ? 5'd23 : 5'd23 - fraction_zeros;",
              "a_msb_index", "bit 0 of the constant 22 inverted in msb_index of a"),

    # Controls, each the same kind of change placed where it reaches out_depth
    "sum-leading": ([("zrop_eval_normalize", "u_sum_normalize"), ("zrop_eval_lzc", "u_leading")],
                    "zrop_eval_lzc", *first_found_stuck(124), "sum_exponent_field",
                    "found[124] at 1 in level 1 of the sum's leading count, bits 152 and 151"),
    "sum-trailing": ([("zrop_eval_normalize", "u_sum_normalize"), ("zrop_eval_lzc", "u_trailing")],
                     "zrop_eval_lzc", *lower_found_stuck(7, 1), "u_sum_normalize.trailing",
                     "found[2] of level 6 at 1 in level 7 of the sum's trailing count"),
    "normal-msb": ([("zrop_eval_unpack", "u_unpack_a")],
                   "zrop_eval_unpack", MSB_INDEX, "  assign msb_index = hidden ? 5'd7 : 5'd22 - fraction_zeros;",
                   "a_msb_index", "bit 4 of the constant 23 inverted in msb_index of a normal a"),
}

# s2-9 and s3-13 change the msb_index of a subnormal coefficient. The bound of its term stays
# under 45 whatever the count, so under the floor anchor of 157 and under every other term's low
# end plus 157, and the anchor, positions and cuts come out the same. s3-0 only lowers a trailing
# count of 32 or more to 31, while the sticky bit needs a count of at most 17 less the shift, so
# the stage 2 sticky register loads the same value. Each survivor is proved after its control.
SURVIVORS = {"s2-9": "sum-leading", "s3-0": "sum-trailing", "s3-13": "normal-msb"}

TIMEOUT = 120
SOLVER = "glucose4"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def module_header(text, module):
    header = re.search(rf"^module {module} (\(|#\()", text, flags=re.M)
    if not header:
        raise SystemExit(f"{NAME}: no module {module}")
    return text.replace(header.group(0), f"module {module}_changed {header.group(1)}")


def retarget(text, module, instance, holder):
    """Give one instance of the holder the changed copy of its module"""
    text, made = re.subn(rf"\n  {module} ((#\(\n(?:    [^\n]*\n)*?  \) )?{instance} \()",
                         rf"\n  {module}_changed \1", text)
    if made != 1:
        raise SystemExit(f"{NAME}: {holder} has no {module} {instance}")
    return text


def changed_sources(folder, change):
    """Renamed copies of the lane and the modules on the changed path, with one line replaced"""
    path, module, line, replacement, _, _ = CHANGES[change]
    texts = []
    holder = "zrop_eval_lane"
    with open(os.path.join(TILE, holder + ".sv")) as source:
        holder_text = module_header(source.read(), holder)
    for child, instance in path:
        holder_text = retarget(holder_text, child, instance, holder)
        texts.insert(0, holder_text)
        with open(os.path.join(TILE, child + ".sv")) as source:
            holder_text = module_header(source.read(), child)
        holder = child
    if holder != module or holder_text.count(line + "\n") != 1:
        raise SystemExit(f"{NAME}: {change}: the line to change is not where it was in {module}")
    texts.insert(0, holder_text.replace(line, replacement))

    # Keep the lane last, since the depth search splits the file at its title
    path = os.path.join(folder, f"changed_{change}.sv")
    with open(path, "w") as out:
        out.write("\n".join(texts))
    return path


def run(command, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"{NAME}: {what} did not end within {TIMEOUT} s")
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"{NAME}: {what} failed")
    return result.stdout


def step_miter(folder, changed, site):
    """One clock step of both lanes from one state, as an ASCII AIGER file"""
    parts = " ".join(os.path.join(TILE, part + ".sv") for part in PARTS)
    blackbox = os.path.join(folder, "clock_gate_cell.sv")
    with open(blackbox, "w") as out:
        out.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE,"
                  " output logic GCLK);\nendmodule\n")

    # Each register becomes an input for its present value and an output for its next one, and
    # the clock gate cell an output for each of its pins. Both copies take the same names, so the
    # miter gives them one present state and one set of inputs.
    copies = ""
    for top, extra, name in (("zrop_eval_lane", "", "gold"), ("zrop_eval_lane_changed", changed, "changed")):
        copies += f"""read_slang {parts} {CLOCK_GATE} {blackbox} {os.path.join(TILE, 'zrop_eval_lane.sv')} {extra} --top {top}
hierarchy -top {top}
proc
flatten
expose w:{site}
expose -dff -evert-dff
expose -evert t:ICGx1_ASAP7_75t_L
rename {top} {name}
design -stash {name}
"""
    aiger = os.path.join(folder, "step_miter.aag")
    script = copies + f"""design -copy-from gold -as gold gold
design -copy-from changed -as changed changed
miter -equiv -flatten -make_outputs gold changed miter
hierarchy -top miter
opt -full
techmap
opt -fast
aigmap
opt_clean
write_aiger -ascii -symbols {aiger}
"""
    path = os.path.join(folder, "step_miter.ys")
    with open(path, "w") as out:
        out.write(script)
    run(["yosys", "-q", "-s", path], "yosys on the step miter")
    return aiger


def read_aiger(path):
    """Clauses of the AND gates, the output literals by name and the input literals by name"""
    with open(path) as aiger:
        header = aiger.readline().split()
        if header[0] != "aag":
            raise SystemExit(f"{NAME}: not an ASCII AIGER file")
        _, inputs, latches, outputs, ands = (int(field) for field in header[1:6])
        if latches:
            raise SystemExit(f"{NAME}: {path} has {latches} latches left")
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
        {name: lit(value) for name, value in input_names.items()}, ands


def differences(outputs, clauses, wanted):
    """Literals that are true when a gold output bit and its changed twin differ"""
    top = max(abs(literal) for clause in clauses for literal in clause)
    found = {}
    for name, gold in outputs.items():
        if not name.startswith("gold_") or not wanted(name[5:]):
            continue
        changed = outputs.get("gate_" + name[5:])
        if changed is None:
            raise SystemExit(f"{NAME}: the miter has no twin of {name}")
        top += 1
        clauses.extend([[-top, gold, changed], [-top, -gold, -changed], [top, -gold, changed], [top, gold, -changed]])
        found[name[5:]] = top
    return found


def solve(clauses, assumptions):
    """The model, or None when unsatisfiable; stops the run on a time-out"""
    start = time.time()
    with Solver(name=SOLVER, bootstrap_with=clauses) as solver:
        timer = threading.Timer(TIMEOUT, solver.interrupt)
        timer.start()
        found = solver.solve_limited(assumptions=assumptions, expect_interrupt=True)
        timer.cancel()
        model = set(value for value in solver.get_model() if value > 0) if found else None
    seconds = time.time() - start
    if found is None:
        raise SystemExit(f"{NAME}: the solver gave no answer within {TIMEOUT} s")
    return model, seconds


def fresh(clauses):
    return max(abs(literal) for clause in clauses for literal in clause) + 1


def word(model, inputs, name):
    value = 0
    for key, literal in inputs.items():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", key)
        if match and literal in model:
            value |= 1 << int(match.group(1) or 0)
    return value


def check(change, work):
    """Whether the change reaches a register, a clock gate pin or an output of the lane in one step"""
    folder = os.path.join(work, change)
    os.makedirs(folder, exist_ok=True)
    signal = CHANGES[change][4]
    changed = changed_sources(folder, change)
    clauses, outputs, inputs, ands = read_aiger(step_miter(folder, changed, signal))
    unexpected = [name for name in inputs if not name.startswith("in_")]
    if unexpected:
        raise SystemExit(f"{NAME}: the miter has free signals that are not inputs: {unexpected[:5]}")
    registers = set(re.sub(r"\.d(\[\d+\])?$", "", name) for name in outputs if re.search(r"^gold_.*\.d(\[\d+\])?$", name))
    say(f"{change}: step miter of {ands} AND gates over {len(registers)} registers")

    # The change must act at its own site, or the miter compares two equal lanes
    site = differences(outputs, clauses, lambda name: re.sub(r"\[\d+\]$", "", name) == signal)
    rest = differences(outputs, clauses, lambda name: re.sub(r"\[\d+\]$", "", name) != signal)
    if not site or not rest:
        raise SystemExit(f"{NAME}: the miter lacks {signal} or the lane's own signals")
    selector_site = fresh(clauses)
    clauses.append([-selector_site] + list(site.values()))
    selector_rest = fresh(clauses)
    clauses.append([-selector_rest] + list(rest.values()))

    model, seconds = solve(clauses, [selector_site])
    if model is None:
        raise SystemExit(f"{NAME}: {change}: {signal} never differs (UNSAT in {seconds:.2f} s),"
                         " so the change was not made")
    say(f"{change}: {signal} differs (SAT in {seconds:.2f} s)")

    # Both lanes start from one state. When no next state, clock gate pin or output can differ
    # from any common state, they stay in one state and give the same outputs in every cycle.
    model, seconds = solve(clauses, [selector_rest])
    if model is None:
        say(f"{change}: no next state, clock gate pin or output differs for any state and inputs"
            f" (UNSAT in {seconds:.2f} s)")
        return False
    differing = sorted(set(re.sub(r"\[\d+\]$", "", name) for name, literal in rest.items() if literal in model))
    say(f"{change}: the next state differs (SAT in {seconds:.2f} s) in {', '.join(differing)}")
    return True


def combinational(text, name):
    """The lane with its stage registers as wires, for a search at out_depth"""
    if text.count("always_ff @(posedge gated_clk) begin") != 6:
        raise SystemExit(f"{NAME}: the lane does not have its 6 register blocks")
    text = text.replace("always_ff @(posedge gated_clk) begin", "always_comb begin")
    text = re.sub(r"if \((in|operand|stage1|stage2|stage3)_valid\) begin", "if (1'b1) begin", text)
    text = text.replace("<=", "=")
    text = re.sub(r"zrop_clock_gate u_clock_gate \([^;]*\);", "assign gated_clk = clk;", text, flags=re.S)
    return re.sub(r"module zrop_eval_lane(_changed)? \(", f"module {name} (", text)


def depth_search(work, change):
    """Operands on which the two lanes give different depths, or None"""
    folder = os.path.join(work, change)
    with open(os.path.join(TILE, "zrop_eval_lane.sv")) as source:
        gold = combinational(source.read(), "lane_gold")
    with open(os.path.join(folder, f"changed_{change}.sv")) as source:
        text = source.read()
    lane = text.index("// Depth evaluator lane")
    changed = text[:lane] + combinational(text[lane:], "lane_changed")
    sources = os.path.join(folder, "depth_search.sv")
    with open(sources, "w") as out:
        out.write(gold + "\n" + changed)

    # Keep out_depth alone as the miter's output
    parts = " ".join(os.path.join(TILE, part + ".sv") for part in PARTS)
    aiger = os.path.join(folder, "depth_search.aag")
    script = f"""read_slang {parts} {sources} --top lane_gold --top lane_changed
proc
opt -full
miter -equiv -flatten -make_outputs lane_gold lane_changed miter
hierarchy -top miter
connect -set in_rst_n 1'1
connect -set in_in_valid 1'1
connect -set in_scan_en 1'0
opt -full
select -module miter
delete -output o:* o:gold_out_depth %d o:gate_out_depth %d
select -clear
opt -full
techmap
opt -fast
aigmap
opt_clean
write_aiger -ascii -symbols {aiger}
"""
    path = os.path.join(folder, "depth_search.ys")
    with open(path, "w") as out:
        out.write(script)
    run(["yosys", "-q", "-s", path], "yosys on the depth search")
    clauses, outputs, inputs, ands = read_aiger(aiger)
    bits = differences(outputs, clauses, lambda name: re.fullmatch(r"out_depth\[\d+\]", name) is not None)
    if len(bits) != 32:
        raise SystemExit(f"{NAME}: the depth search lacks out_depth")
    selector = fresh(clauses)
    clauses.append([-selector] + list(bits.values()))
    model, seconds = solve(clauses, [selector])
    if model is None:
        say(f"{change}: no operands give another out_depth in the lane without registers (UNSAT in {seconds:.2f} s)")
        return None
    found = {name: word(model, inputs, f"in_in_{name}") for name in ("a", "b", "c", "dx", "dy")}
    say(f"{change}: operands for another out_depth in the lane without registers, {ands} AND gates"
        f" (SAT in {seconds:.2f} s)")
    return found


def replay(work, change, operands):
    """Both depths from the lanes as written, run in the simulator on one sample"""
    folder = os.path.join(work, change, "replay")
    os.makedirs(folder, exist_ok=True)
    harness = os.path.join(folder, "replay.sv")
    with open(harness, "w") as out:
        out.write(HARNESS)
    binary = os.path.join(folder, "replay.vvp")
    parts = [os.path.join(TILE, part + ".sv") for part in PARTS]
    changed = os.path.join(work, change, f"changed_{change}.sv")
    run(["iverilog", "-g2012", "-o", binary, GATE_MODEL, CLOCK_GATE, *parts,
         os.path.join(TILE, "zrop_eval_lane.sv"), changed, harness], "iverilog on the replay harness")
    arguments = [f"+{name}={value:x}" for name, value in operands.items()]
    output = run(["vvp", "-n", binary, *arguments], "the replay")
    match = re.search(r"replay gold ([0-9a-fxz]+) changed ([0-9a-fxz]+)", output)
    if not match:
        print(output[-2000:])
        raise SystemExit(f"{NAME}: the replay gave no depths")
    text = ", ".join(f"{name} {value:#x}" for name, value in operands.items())
    say(f"{change}: simulator on {text}: out_depth {match.group(1)} as written, {match.group(2)} changed")
    return match.group(1), match.group(2)


HARNESS = """// Replay of one sample through both lanes

module replay;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [18:0] in_dx;
  logic [18:0] in_dy;
  logic        gold_valid;
  logic        changed_valid;
  logic [31:0] gold_depth;
  logic [31:0] changed_depth;

  zrop_eval_lane gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .in_valid (in_valid),
    .in_a (in_a), .in_b (in_b), .in_c (in_c), .in_dx (in_dx), .in_dy (in_dy),
    .out_valid (gold_valid), .out_depth (gold_depth), .busy ()
  );

  zrop_eval_lane_changed changed (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .in_valid (in_valid),
    .in_a (in_a), .in_b (in_b), .in_c (in_c), .in_dx (in_dx), .in_dy (in_dy),
    .out_valid (changed_valid), .out_depth (changed_depth), .busy ()
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("a=%h", in_a) || !$value$plusargs("b=%h", in_b) || !$value$plusargs("c=%h", in_c)
        || !$value$plusargs("dx=%h", in_dx) || !$value$plusargs("dy=%h", in_dy)) begin
      $display("replay: operands missing");
      $finish;
    end

    // Reset, then one sample
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;

    // Take both depths when both lanes raise out_valid
    fork
      begin
        wait (gold_valid && changed_valid);
        @(negedge clk);
        $display("replay gold %h changed %h", gold_depth, changed_depth);
      end
      begin
        repeat (20) @(negedge clk);
        $display("replay: no out_valid within 20 cycles");
      end
    join_any
    $finish;
  end

endmodule
"""


def refute_control(work, control):
    """The control must show in the step miter and at out_depth of the lanes as written"""
    if not check(control, work):
        return False

    # The step miter works from any state, so take operands from a search at out_depth and run
    # them through both lanes as written
    operands = depth_search(work, control)
    if operands is None:
        return False
    depths = replay(work, control, operands)
    return depths[0] != depths[1] and all(re.fullmatch(r"[0-9a-f]{8}", depth) for depth in depths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", choices=sorted(SURVIVORS), action="append",
                        help="a survivor to prove (default: all of them)")
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()
    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            say(f"{tool} is not on PATH")
            say("FAIL")
            return 1
    work = args.work or tempfile.mkdtemp(prefix=f"{NAME}_")
    os.makedirs(work, exist_ok=True)
    start = time.time()
    failed = []
    refuted = {}
    for change in args.change or list(SURVIVORS):
        control = SURVIVORS[change]
        try:
            # Control first, once for every survivor that it stands beside
            if control not in refuted:
                say(f"control {control}: {CHANGES[control][5]}")
                refuted[control] = refute_control(work, control)
            if refuted[control]:
                say(f"{control} reaches out_depth, as a control must")
            else:
                say(f"{control} was not shown at out_depth, so the miter proves nothing for {change}")
                failed.append(change)
                continue

            # The change under proof
            say(f"change {change}: {CHANGES[change][5]}")
            if check(change, work):
                failed.append(change)
            else:
                say(f"{change} changes no register or output of the lane, given one start state")
        except SystemExit as error:
            print(error, flush=True)
            failed.append(change)

    say(f"done in {time.time() - start:.1f} s")
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    if failed:
        say(f"FAIL: {', '.join(failed)} not proved")
        return 1
    say("PASS, no survivor changes a register or output of the lane")
    return 0


if __name__ == "__main__":
    sys.exit(main())
