#!/usr/bin/env python3
# ECO area pictures

"""Draws the ECO'd top from its DEF with the ECO's cells in red, standard
cells in grey, fill left out, and SRAMs and tiles in blue, then each unit's
ECO area at a finer scale. Usage: eco_picture.py DEF CELLS PREFIX LEF..."""

import re
import struct
import sys
import zlib


BACKGROUND = (24, 24, 24)
CORE = (48, 48, 48)
CELL = (120, 120, 120)
MACRO = (70, 110, 170)
NEW = (235, 40, 40)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        image.write(chunk(b"IEND", b""))


def draw(path, area, width, components, sizes, new):
    x0, y0, x1, y1 = area
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale)))
        if left >= width or top >= height or right <= 0 or bottom <= 0:
            return
        row = bytes(colour) * (right - left)
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + len(row)] = row

    fill(area, CORE)
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        colour = NEW if name in new else (MACRO if master.startswith(("fakeram", "zrop_tile")) else CELL)
        fill((x, y, x + w, y + h), colour)
    write_png(path, width, height, pixels)
    print(f"eco_picture: wrote {path}, {width} x {height}, area {[round(v, 1) for v in area]} um")


def main():
    def_path, cells_path, prefix = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    with open(cells_path) as cells:
        new = {line.split("\t")[0].replace("\\", "") for line in cells if line.strip() and not line.startswith("#")}
    die, components = read_def(def_path)
    print(f"eco_picture: {len(components)} components, {len(new)} of the ECO", flush=True)
    draw(f"{prefix}_top.png", die, 1600, components, sizes, new)

    # Draw the area round each unit's new cells, drawn red
    units = {}
    for name, master, x, y, _orient in components:
        if name in new:
            unit = name.split(".")[0] if name.startswith("u_") else None
            if unit:
                w, h = sizes.get(master, (0.0, 0.0))
                box = units.setdefault(unit, [x, y, x + w, y + h])
                units[unit] = [min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)]
    for unit, box in sorted(units.items()):
        margin = 8.0
        draw(f"{prefix}_{unit}.png", [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin],
             1200, components, sizes, new)


if __name__ == "__main__":
    main()
