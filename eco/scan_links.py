#!/usr/bin/env python3
# Scan link clock check

"""Fails on any scan link whose two flops have different clocks. Hold
between clk and pclk is not timed, so such a link could shift through a
bit on silicon while the zero-delay shift check passes.

With --break OUT, writes a copy of the netlist in which one clk link is fed
from a pclk flop instead, for the check's own failing case."""

import argparse
import glob
import os
import re
import sys

from netlist import Netlist, read_lef_directions

REPEATERS = ("BUF", "HB", "INV", "CKINV")


def clock_root(netlist, net):
    """The input port at the root of a clock net, through buffers and gates."""
    for _ in range(128):
        if net in netlist.inputs:
            return net
        if net not in netlist.driver:
            return None
        inst, _pin = netlist.driver[net]
        pins = netlist.pins[inst]
        net = pins.get("A", pins.get("CLK"))
        if net is None:
            return None
    return None


def scan_source(netlist, net):
    """The flop, macro pin or port that drives a scan input, through repeaters."""
    for _ in range(128):
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return None
        inst, pin = netlist.driver[net]
        cell = netlist.cells[inst]
        if "SI" in netlist.pins[inst] or cell.startswith("SDF"):
            return ("flop", inst)
        if cell == "zrop_tile":
            return ("tile", inst)
        if not cell.startswith(REPEATERS):
            return None
        net = netlist.pins[inst]["A"]
    return None


def check(netlist):
    links = 0
    mixed = []
    for inst, cell in sorted(netlist.cells.items()):
        if not cell.startswith("SDF"):
            continue
        source = scan_source(netlist, netlist.pins[inst].get("SI", ""))
        if source is None:
            mixed.append(f"{inst}: scan input from no flop, tile or port")
            continue
        kind, name = source
        if kind == "port":
            continue
        clock = clock_root(netlist, netlist.pins[inst]["CLK"])
        source_clock = clock_root(netlist, netlist.pins[name]["clk" if kind == "tile" else "CLK"])
        links += 1
        if clock is None or clock != source_clock:
            mixed.append(f"{name} ({source_clock}) -> {inst} ({clock})")
    return links, mixed


def break_link(path, netlist, out):
    """Feeds one clk flop's scan input from a pclk flop."""
    victim = donor = None
    for inst, cell in sorted(netlist.cells.items()):
        if not cell.startswith("SDF"):
            continue
        clock = clock_root(netlist, netlist.pins[inst]["CLK"])
        source = scan_source(netlist, netlist.pins[inst]["SI"])
        if victim is None and clock == "clk" and source and source[0] == "flop":
            victim = inst
        if donor is None and clock == "pclk":
            donor = inst
    if victim is None or donor is None:
        sys.exit("scan_links: no clk link and pclk flop to break with")
    with open(path) as text:
        body = text.read()
    escaped = re.escape("\\" + victim + " ") if not re.fullmatch(r"\w+", victim) else re.escape(victim)
    match = re.search(escaped + r"\s*\((.*?)\);", body, re.S)
    if not match:
        sys.exit(f"scan_links: {victim} not found in {path}")
    old_si = netlist.pins[victim]["SI"]
    donor_net = netlist.pins[donor]["QN"]
    statement = match.group(0)
    pattern = r"\.SI\(\s*\\?" + re.escape(old_si) + r"\s*\)"
    changed = re.sub(pattern, ".SI(" + ("\\" + donor_net + " " if not re.fullmatch(r"\w+", donor_net) else donor_net) + ")", statement)
    if changed == statement:
        sys.exit(f"scan_links: cannot rewire {victim}")
    with open(out, "w") as text:
        text.write(body.replace(statement, changed))
    print(f"scan_links: wrote {out}, with {victim} fed from {donor}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--break", dest="broken", help="write a netlist with one mixed link")
    args = parser.parse_args()
    print(f"scan_links: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, read_lef_directions(args.lef))
    if args.broken:
        break_link(args.netlist, netlist, args.broken)
        return 0
    links, mixed = check(netlist)
    for line in mixed:
        print(f"scan_links: FAIL {line}")
    if mixed:
        print(f"scan_links: FAIL {len(mixed)} of {links} links join flops of different clocks")
        return 1
    print(f"scan_links: PASS {links} links, each between flops of one clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
