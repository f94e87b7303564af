#!/usr/bin/env python3
"""Seed table

Writes an RST grid of run outcomes by test, seed and period from the CSV that
scripts/bench_seeds.py writes: P for a pass, F for a failure.

usage: scripts/seed_table.py SEEDS.csv [--title TEXT]
"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    with open(args.csv) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("seed_table: no rows")

    # Keep the order in which the runs were made
    runs = list(dict.fromkeys(row["run"] for row in rows))
    periods = list(dict.fromkeys(row["period_ns"] for row in rows))
    seeds = list(dict.fromkeys(row["seed"] for row in rows))
    outcome = {(row["run"], row["period_ns"], row["seed"]): row["verdict"] for row in rows}

    labels = ["s" if seed == "signoff" else seed for seed in seeds]
    name_width = max(len(run) for run in runs + ["run"])
    header = ["run".ljust(name_width), "ns".ljust(5)] + [label.rjust(2) for label in labels] + ["pass"]
    rule = ["=" * name_width, "=" * 5] + ["==" for _ in labels] + ["====="]

    lines = []
    if args.title:
        lines += [args.title, ""]
    lines.append("  ".join(rule))
    lines.append("  ".join(header))
    lines.append("  ".join(rule))
    total = 0
    passed = 0
    for period in periods:
        for run in runs:
            cells = []
            count = 0
            for seed in seeds:
                verdict = outcome.get((run, period, seed))
                if verdict is None:
                    sys.exit(f"seed_table: no row for {run} seed {seed} at {period} ns")
                cells.append(" P" if verdict == "PASS" else " F")
                count += verdict == "PASS"
            total += len(seeds)
            passed += count
            lines.append("  ".join([run.ljust(name_width), period.ljust(5)] + cells + [f"{count}/{len(seeds)}"]))
    lines.append("  ".join(rule))
    lines.append("")
    lines.append(f"{passed} of {total} runs pass. Column s is the run as sign-off gives it.")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
