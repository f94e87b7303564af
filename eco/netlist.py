# Flat netlist reader

import gzip
import re
from collections import defaultdict

INSTANCE_STATEMENT = re.compile(r"^(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN_LIST = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")


def plain(name):
    """Drops the Verilog escape of a name."""
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    """Output pins of every LEF macro, by macro name."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Netlist:
    """One flat module: instances with their pins, and the ports."""

    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs_ports = set()
        self.lef_outputs = outputs
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            body = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                port = PORT.match(statement.strip() + ";")
                kind, high, low, name = port.groups()
                high, low = (None, None) if high is None else (int(high), int(low))
                names = [plain(name)] if high is None else [
                    f"{plain(name)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                (self.inputs if kind == "input" else self.outputs_ports).update(names)
                continue
            if words[0] in ("module", "endmodule", "wire", "assign") or len(words) < 2:
                if words[0] == "assign":
                    raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
                continue
            match = INSTANCE_STATEMENT.match(words[1])
            if not match:
                continue
            name = plain(match.group(1))
            self.cells[name] = words[0]
            self.pins[name] = {}
            for pin, net in PIN_LIST.findall(match.group(2)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit.strip()) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[name][f"{pin}[{index}]"] = bit
                elif net:
                    self.pins[name][pin] = plain(net)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            outs = self.lef_outputs.get(cell, set())
            for pin, net in self.pins[name].items():
                if pin in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, name, pin):
        return pin in self.lef_outputs.get(self.cells[name], set())
