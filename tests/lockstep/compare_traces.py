#!/usr/bin/env python3
"""Output port traces of two builds, compared cycle by cycle"""

import argparse
import sys


def records(path):
    try:
        trace = open(path)
    except OSError as error:
        raise SystemExit(f"compare_traces: {error}")
    with trace:
        for line in trace:
            fields = line.split()
            if len(fields) == 2 and fields[1] == "end":
                yield (int(fields[0]), sys.maxsize, "end", "")
            elif len(fields) == 4:
                yield (int(fields[0]), int(fields[1]), fields[2], fields[3])
            else:
                raise SystemExit(f"compare_traces: {path}: unreadable line {line.rstrip()!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    # Both traces list each change in order of cycle and port, so the first differing
    # record is the first cycle and port at which the two builds differ
    state = [{}, {}]
    changes = 0
    for first, second in zip(records(args.first), records(args.second)):
        if first == second:
            if first[2] == "end":
                print(f"compare_traces: {first[0]} cycles, {changes} changes, identical")
                return 0
            state[0][first[2]] = first[3]
            state[1][second[2]] = second[3]
            changes += 1
            continue
        earliest = min((first[0], first[1]), (second[0], second[1]))
        cycle = earliest[0]
        port = first[2] if (first[0], first[1]) == earliest else second[2]
        if port == "end":
            print(f"compare_traces: one run ends at cycle {cycle}, the other goes on")
            return 1
        for side, record in enumerate((first, second)):
            if (record[0], record[1]) == earliest:
                state[side][port] = record[3]
        print(f"compare_traces: first difference at cycle {cycle}, port {port}: "
              f"{state[0].get(port, '-')} against {state[1].get(port, '-')}")
        return 1
    print("compare_traces: a trace ends without its end line")
    return 1


if __name__ == "__main__":
    sys.exit(main())
