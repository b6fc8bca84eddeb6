#!/usr/bin/env python3
"""Copy of a DEF with a via standing alone beside the first wire of one net, which breaks minimum area."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    entry = re.search(rf"^\s*- {re.escape(args.net)} .*?;\s*$", text, re.M | re.S)
    if not entry or "+ ROUTED" not in entry[0]:
        sys.exit(f"add_lone_via: no routed net {args.net}")
    point = re.search(r"\+ ROUTED M\d+ (?:TAPER )?\( (-?\d+) (-?\d+) \)", entry[0])
    x, y = int(point[1]) + 720, int(point[2])
    changed = entry[0].rstrip().rstrip(";").rstrip() + f"\n      NEW M2 ( {x} {y} ) VIA23 ;"
    Path(args.out).write_text(text[:entry.start()] + changed + text[entry.end():])


if __name__ == "__main__":
    main()
