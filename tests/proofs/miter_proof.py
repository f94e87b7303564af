"""Miter proofs of mutant survivors against their planted controls"""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SOLVER = "yices"


class Proof:
    """One survivor proved unobservable by a miter of the module as written and a changed copy.

    name      prefix of every progress line
    source    the file that holds the changed text, relative to the root
    module    the module in it, whose copy is renamed <module>_changed
    line      line on which the changed text begins
    text      the text as written, one or more whole lines
    changes   {change: (text as changed, description)}
    mutant    the change that must be proved
    controls  changes that the miter must refute at the outputs
    miter     the miter file, relative to the root, with top <top>
    others    further sources, relative to the root
    depth     depth of the induction
    reach     depth of the controls' runs from reset
    claim     what the proof shows, for its last line

    The miter takes a parameter STRENGTHEN, which turns on the assertions that only strengthen the
    induction. The controls run without them, so that only an output can fail there.
    """

    def __init__(self, name, source, module, line, text, changes, mutant, controls, miter, top, others, depth,
                 reach, claim="changes no output", timeout=300):
        self.name = name
        self.source = source
        self.module = module
        self.line = line
        self.text = text
        self.changes = changes
        self.mutant = mutant
        self.controls = controls
        self.miter = miter
        self.top = top
        self.others = others
        self.depth = depth
        self.reach = reach
        self.claim = claim
        self.timeout = timeout

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def changed_copy(self, folder, change):
        """The source with one change and the module renamed"""
        with open(os.path.join(ROOT, self.source)) as handle:
            text = handle.read()
        start = len("\n".join(text.split("\n")[:self.line - 1])) + (1 if self.line > 1 else 0)
        if text.count(self.text) != 1 or not text.startswith(self.text, start):
            self.say(f"the changed text is not on line {self.line} of {self.source}")
            return None
        text = text[:start] + self.changes[change][0] + text[start + len(self.text):]
        if len(re.findall(rf"^module {self.module}\b", text, re.M)) != 1:
            self.say(f"the header of {self.module} is not where it was")
            return None
        text = re.sub(rf"^module {self.module}\b", f"module {self.module}_changed", text, flags=re.M)
        path = os.path.join(folder, f"{self.module}_changed.sv")
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def prove(self, work, change, control=False):
        """Status of the miter against one change, and the assertions that failed"""
        folder = os.path.join(work, change)
        os.makedirs(folder, exist_ok=True)
        changed = self.changed_copy(folder, change)
        if not changed:
            return "ERROR", []
        sources = [os.path.join(ROOT, path) for path in [self.source] + self.others + [self.miter]] + [changed]
        mode, depth, strengthen = ("bmc", self.reach, 0) if control else ("prove", self.depth, 1)
        config = os.path.join(folder, "proof.sby")
        with open(config, "w") as handle:
            handle.write(f"""[options]
mode {mode}
depth {depth}
timeout {self.timeout}

[engines]
smtbmc {SOLVER}

[script]
read_slang {' '.join(os.path.basename(path) for path in sources)} --top {self.top} -G STRENGTHEN={strengthen}
prep -top {self.top}

[files]
""" + "\n".join(sources) + "\n")
        run = f"a run from reset to depth {depth}" if control else f"k-induction to depth {depth}"
        self.say(f"{change}: {self.changes[change][1]}, {run} with {SOLVER}")
        start = time.time()
        try:
            result = subprocess.run(["sby", "-f", "-j", "1", "-d", os.path.join(folder, "run"), config],
                                    capture_output=True, text=True, timeout=2 * self.timeout)
            log = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            self.say(f"{change}: sby did not end within {2 * self.timeout} s")
            return "TIMEOUT", []
        with open(os.path.join(folder, "sby.log"), "w") as handle:
            handle.write(log)
        status = "ERROR"
        status_file = os.path.join(folder, "run", "status")
        if os.path.exists(status_file):
            with open(status_file) as handle:
                status = (handle.read().split() or ["ERROR"])[0]
        if status == "PASS" and not control and "successful proof by k-induction" not in log:
            status = "UNKNOWN"
        failed = sorted(set(re.findall(rf"Assert failed in {self.top}: (\S+)", log)))
        step = (re.findall(r"failed assertion \S+ at \S+ step (\d+)", log) or ["?"])[0]
        self.say(f"{change}: sby {status} in {time.time() - start:.1f} s")
        if status == "FAIL":
            self.say(f"{change}: counterexample at step {step}, failed: {', '.join(failed)}")
        elif status != "PASS":
            print("\n".join(line for line in log.splitlines() if "summary" in line or "ERROR" in line)[-3000:])
        return status, failed

    def main(self, argv=None):
        import argparse
        parser = argparse.ArgumentParser()
        parser.add_argument("--mutant", choices=sorted(self.changes),
                            help=f"prove only this change unobservable (default: the controls, then {self.mutant})")
        parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
        args = parser.parse_args(argv)
        for tool in ("yosys", "sby", "yices-smt2"):
            if not shutil.which(tool):
                self.say(f"{tool} is not on PATH")
                self.say("FAIL")
                return 1
        work = args.work or tempfile.mkdtemp(prefix=f"{self.name}_")
        os.makedirs(work, exist_ok=True)
        status = 0

        # Controls: a change that reaches an output must give a counterexample there
        for change in [] if args.mutant else self.controls:
            result, failed = self.prove(work, change, control=True)
            if result != "FAIL" or not failed or not all(name.startswith("output_") for name in failed):
                self.say(f"{change} was not refuted at the outputs, so the miter proves nothing")
                status = 1
            else:
                self.say(f"{change} is refuted at the outputs, as a control must be")

        # The change itself
        change = args.mutant or self.mutant
        result, _ = self.prove(work, change)
        if result != "PASS":
            status = 1

        self.say(f"PASS, {self.changes[change][1]} {self.claim}" if status == 0 else "FAIL")
        if not args.work:
            shutil.rmtree(work, ignore_errors=True)
        return status
