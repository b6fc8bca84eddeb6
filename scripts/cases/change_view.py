#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from pathlib import Path

# "arc" adds 1 ps to the first entry of the first table of the first timing arc of a Liberty view.
# "date" writes another time into a SPEF's *DATE line or into every BGNLIB and BGNSTR record of a GDS,
# as a second build of the same layout does.
parser = argparse.ArgumentParser(description="Copy of a hand-off view with one timing arc or its dates changed")
parser.add_argument("change", choices=["arc", "date"])
parser.add_argument("source", type=Path)
parser.add_argument("out", type=Path)
arguments = parser.parse_args()
data = arguments.source.read_bytes()

if arguments.change == "arc":
    text = data.decode()
    arc = re.search(r"^\s*timing\s*\(\s*\)\s*\{", text, re.M)
    values = arc and re.compile(r'values\s*\(\s*"(-?[0-9.]+)').search(text, arc.end())
    if not values:
        sys.exit(f"{arguments.source}: no timing table")
    changed = f"{float(values[1]) + 1:g}"
    line = text.count("\n", 0, values.start(1)) + 1
    data = (text[:values.start(1)] + changed + text[values.end(1):]).encode()
    note = f"line {line}: {values[1]} made {changed}"
elif arguments.source.suffix == ".spef":
    data, count = re.subn(rb"^\*DATE .*$", b'*DATE "00:00:00 Thursday January 1, 1970"', data, count=1, flags=re.M)
    if not count:
        sys.exit(f"{arguments.source}: no *DATE line")
    note = "*DATE line changed"
else:
    records, offset, dated = [], 0, 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        record = data[offset:offset + length]
        if kind in (0x0102, 0x0502):
            record = record[:4] + struct.pack(">12h", *([1970, 1, 1, 0, 0, 0] * 2))
            dated += 1
        records.append(record)
        offset += length
        if kind == 0x0400:
            break
    if not dated:
        sys.exit(f"{arguments.source}: no BGNLIB or BGNSTR record")
    data = b"".join(records) + data[offset:]
    note = f"{dated} BGNLIB and BGNSTR dates changed"

arguments.out.write_bytes(data)
print(f"{arguments.out}: {note}")
