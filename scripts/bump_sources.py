#!/usr/bin/env python3
# Supply bump sources

import argparse
import sys

# Bump grid of each rail: first point and pitch in um
RAILS = {
    "VDD": {"x0": 7.68, "y0": 25.0},
    "VSS": {"x0": 26.68, "y0": 50.0},
}
PITCH_X = 43.2
PITCH_Y = 50.0
PER_LINE = 4


def points(start, pitch, low, high):
    # Step in whole pitches so that no rounding error builds up across the die
    values = []
    count = 0
    while True:
        value = round(start + count * pitch, 3)
        if value > high:
            return values
        if value >= low:
            values.append(value)
        count += 1


def main():
    parser = argparse.ArgumentParser(
        description="Print the [power] sources lines of the sign-off configuration")
    parser.add_argument("width", type=float, help="die width in um")
    parser.add_argument("height", type=float, help="die height in um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--inset", type=float, default=0.0,
                        help="keep points this far inside the die edge, in um")
    options = parser.parse_args()
    if options.width <= 2 * options.inset or options.height <= 2 * options.inset:
        parser.error("the die must be larger than twice the inset")

    for rail, origin in RAILS.items():
        xs = points(origin["x0"], PITCH_X, options.inset, options.width - options.inset)
        ys = points(origin["y0"], PITCH_Y, options.inset, options.height - options.inset)
        entries = [f'["{options.layer}", {x!r}, {y!r}]' for y in ys for x in xs]
        print(f"sources.{rail} = [")
        for start in range(0, len(entries), PER_LINE):
            print("    " + ", ".join(entries[start:start + PER_LINE]) + ",")
        print("]")
        print(f"{rail}: {len(entries)} bumps, {len(xs)} by {len(ys)}", file=sys.stderr)


if __name__ == "__main__":
    main()
