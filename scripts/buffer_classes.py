#!/usr/bin/env python3
"""Buffer classes of a top-level netlist"""

import argparse
import collections
import re
import sys

# Output pins of cells and of the hardened tile
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB|INV)")
BUFFER = re.compile(r"^(BUF|HB)")
ORIGINS = [("rebuffer", "setup repair"), ("hold", "hold repair"), ("max_length", "wire-length repair"),
           ("load_slew", "slew and load repair"), ("input", "port buffers"), ("output", "port buffers"),
           ("clkbuf", "clock tree"), ("", "other")]
CLASSES = ["scan enable", "scan path", "SRAM pins", "tile ports", "input ports", "output ports",
           "broadcast", "eviction buffer", "other logic"]


def tile_outputs(liberty):
    names = set()
    pending = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pending = match.group(2).split("[")[0]
            elif pending and re.match(r"\s*direction\s*:\s*output", line):
                names.add(pending)
    return names


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(3).split(","))
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            value = connection.group(2).strip()
            if value.startswith("{"):
                parts = [part.strip().lstrip("\\").strip() for part in value.strip("{}").split(",")]
                for index, part in enumerate(parts):
                    pins[f"{connection.group(1)}[{len(parts) - 1 - index}]"] = part
            else:
                pins[connection.group(1)] = value.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("tile_liberty")
    args = parser.parse_args()

    print(f"buffer_classes: reading {args.netlist}", file=sys.stderr)
    instances, ports = read_netlist(args.netlist)
    outputs = tile_outputs(args.tile_liberty)
    if not outputs:
        sys.exit(f"buffer_classes: no output pins in {args.tile_liberty}")

    # Connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            is_output = (pin in CELL_OUTPUTS or (cell.startswith("fakeram") and base == "rd_out")
                         or (cell == "zrop_tile" and base in outputs))
            if is_output:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Endpoints beyond repeaters, and the driver ahead of them
    endpoint_cache = {}

    def endpoints(net):
        if net in endpoint_cache:
            return endpoint_cache[net]
        found = collections.Counter()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if REPEATER.match(cell) and pins.get("Y"):
                found.update(endpoints(pins["Y"]))
            else:
                found[kind(name, pin)] += 1
        if net in ports or net.split("[")[0] in ports:
            found["output port"] += 1
        endpoint_cache[net] = found
        return found

    def kind(name, pin):
        cell = instances[name][0]
        if cell == "zrop_tile":
            return "tile pin"
        if cell.startswith("fakeram"):
            return "SRAM pin"
        if cell.startswith("SDF"):
            return {"SI": "scan input", "SE": "scan enable", "CLK": "clock"}.get(pin, "register " + name.split(".")[0])
        return "logic"

    def source(net):
        for _ in range(1000):
            if net not in drivers:
                return "port " + net.split("[")[0]
            name, pin = drivers[net]
            cell, pins = instances[name]
            if not REPEATER.match(cell):
                if cell == "zrop_tile":
                    return "tile " + pin.split("[")[0]
                if cell.startswith("fakeram"):
                    return "SRAM"
                if cell.startswith("SDF"):
                    return "register " + name.split(".")[0]
                return "logic"
            net = pins.get("A")
        return "logic"

    def classify(input_net, output_net):
        origin = source(input_net)
        ends = endpoints(output_net)
        if origin == "port scan_en":
            return "scan enable"
        if "scan input" in ends or origin.startswith("port scan_in") or origin == "tile scan_out":
            return "scan path"
        if origin == "SRAM" or "SRAM pin" in ends:
            return "SRAM pins"
        if origin.startswith("tile") or "tile pin" in ends:
            return "tile ports"
        if origin.startswith("port"):
            return "input ports"
        if "output port" in ends:
            return "output ports"
        if sum(ends.values()) >= 32:
            return "broadcast"
        if origin == "register u_evict" or "register u_evict" in ends:
            return "eviction buffer"
        return "other logic"

    table = collections.Counter()
    for name, (cell, pins) in instances.items():
        if not BUFFER.match(cell) or "A" not in pins or "Y" not in pins:
            continue
        origin = next(label for prefix, label in ORIGINS if name.startswith(prefix))
        if origin == "clock tree" or name.endswith("_clock_lead"):
            table[("clock tree", "clock")] += 1
            continue
        table[(origin, classify(pins["A"], pins["Y"]))] += 1

    # Table by origin and class
    origins = []
    for _, label in ORIGINS:
        if label not in origins:
            origins.append(label)
    columns = [label for label in origins if label != "clock tree"]
    print("class," + ",".join(columns) + ",all")
    for name in CLASSES:
        counts = [table[(label, name)] for label in columns]
        print(f"{name}," + ",".join(str(count) for count in counts) + f",{sum(counts)}")
    totals = [sum(table[(label, name)] for name in CLASSES) for label in columns]
    print("all," + ",".join(str(total) for total in totals) + f",{sum(totals)}")
    print(f"clock tree,{table[('clock tree', 'clock')]}")


if __name__ == "__main__":
    main()
