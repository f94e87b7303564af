#!/usr/bin/env python3
# Open pins in extracted parasitics

"""Lists the nets of a SPEF file whose resistor network misses one of their
pins, which the extraction gives when the router left a pin unconnected.
Usage: spef_opens.py SPEF [OUT]; writes the net names to OUT and exits 1
when any net is open."""

import sys


def main():
    path = sys.argv[1]
    names = {}
    opens = []
    nets = 0
    with open(path) as spef:
        section = None
        net = None
        pins = set()
        reached = set()
        for line in spef:
            words = line.split()
            if not words:
                continue
            if section == "map" and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                net = words[1]
                pins = set()
                reached = set()
                section = None
            elif words[0] == "*CONN":
                section = "conn"
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] == "*RES":
                section = "res"
            elif words[0] == "*END":
                nets += 1
                if len(pins) > 1 and pins - reached:
                    opens.append((names.get(net, net), len(pins - reached)))
                section = None
            elif section == "conn" and words[0] in ("*I", "*P"):
                pins.add(words[1])
            elif section == "res" and len(words) >= 3:
                reached.update(words[1:3])
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as out:
            for name, _count in opens:
                out.write(name + "\n")
    for name, count in opens[:10]:
        print(f"spef_opens: {name}: {count} pins without a wire")
    print(f"spef_opens: {len(opens)} of {nets} nets open in {path}")
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
