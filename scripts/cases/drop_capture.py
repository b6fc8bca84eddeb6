#!/usr/bin/env python3
"""Writes a copy of a path report of make timing-at-period whose first failing path has lost its
capture clock section: the lines after its data arrival time, up to the rule that opens its summary."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("out")
    arguments = parser.parse_args()
    lines = open(arguments.report).read().splitlines()
    try:
        first = lines.index("FAILING PATHS") + 1
        arrival = next(index for index in range(first, len(lines)) if lines[index].endswith("data arrival time"))
        rule = next(index for index in range(arrival + 1, len(lines)) if lines[index].startswith("-----"))
    except (ValueError, StopIteration):
        print(f"drop_capture: no failing path with a data arrival time in {arguments.report}")
        return 1
    if rule - arrival < 3:
        print(f"drop_capture: no capture clock section after line {arrival + 1} of {arguments.report}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines[:arrival + 1] + lines[rule:]) + "\n")
    print(f"drop_capture: lines {arrival + 2} to {rule} of {arguments.report} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
