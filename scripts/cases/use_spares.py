#!/usr/bin/env python3
"""Copy of a DEF with the outputs of the named spare cells on nets of their own, so that they are in use."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--use", action="append", required=True, help="spare cell whose output is put on a net")
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    found = re.search(r"^NETS (\d+) ;\n", text, re.M)
    if not found:
        sys.exit(f"use_spares: no NETS section in {args.source}")
    for cell in args.use:
        if not re.search(rf"^\s*- {re.escape(cell)} ", text, re.M):
            sys.exit(f"use_spares: no component {cell}")
    added = "".join(f"    - case_use_{cell} ( {cell} Y ) + USE SIGNAL ;\n" for cell in args.use)
    count = int(found[1]) + len(args.use)
    text = text[:found.start()] + f"NETS {count} ;\n" + added + text[found.end():]
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
