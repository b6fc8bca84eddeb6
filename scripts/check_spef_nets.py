#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Each named net of a SPEF is one tree from its pins")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="the nets to judge, one a line")
    args = parser.parse_args()

    try:
        text = Path(args.spef).read_text()
        wanted = Path(args.nets).read_text().split()
    except OSError as error:
        print(f"FAIL check_spef_nets: {error}")
        return 1
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    found = {}
    for block in re.finditer(r"^\*D_NET \*(\d+) .*?^\*END", text, re.M | re.S):
        found[names.get(block[1], block[1])] = block[0]
    failures = 0
    for name in wanted:
        if name not in found:
            print(f"FAIL check_spef_nets {name}: not in {args.spef}")
            failures += 1
            continue
        body = found[name]
        pins = re.findall(r"^\*[IP] (\S+)", body, re.M)
        resistors = re.findall(r"^\d+ (\S+) (\S+) \S+", body.split("*RES", 1)[1], re.M) if "*RES" in body else []
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        for first, second in resistors:
            parent[root(first)] = root(second)
        groups = {root(pin) for pin in pins}
        if len(groups) != 1:
            print(f"FAIL check_spef_nets {name}: {len(pins)} pins in {len(groups)} separate trees of {len(resistors)} resistors")
            failures += 1
        else:
            print(f"PASS check_spef_nets {name}: {len(pins)} pins on one tree of {len(resistors)} resistors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
