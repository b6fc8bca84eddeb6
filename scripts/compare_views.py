#!/usr/bin/env python3
import argparse
import struct
import sys
from pathlib import Path

# DATES
# Two builds of one layout write the time of writing into the SPEF header (*DATE) and into the GDS
# library and structure headers (BGNLIB, BGNSTR). Those fields alone are blanked before the second
# compare, and every other byte must be equal.
GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def spef_undated(data):
    lines = data.split(b"\n")
    dated = [index for index, line in enumerate(lines) if line.startswith(b"*DATE ")]
    for index in dated:
        lines[index] = b"*DATE"
    return b"\n".join(lines), f"{len(dated)} *DATE line"


def gds_undated(data):
    records, offset, dated = [], 0, 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        records.append(record)
        offset += length
        if kind == 0x0400:
            break
    return b"".join(records) + data[offset:], f"{dated} BGNLIB and BGNSTR dates"


UNDATED = {".spef": spef_undated, ".gds": gds_undated}


def first_difference(data, reference):
    if data.count(b"\n") > 1 and reference.count(b"\n") > 1:
        lines, reference_lines = data.split(b"\n"), reference.split(b"\n")
        differing = [number for number, (line, other) in enumerate(zip(lines, reference_lines), 1) if line != other]
        differing += range(min(len(lines), len(reference_lines)) + 1, max(len(lines), len(reference_lines)) + 1)
        if len(differing) == 1:
            return f"line {differing[0]} differs"
        return f"{len(differing)} lines differ, the first at line {differing[0]}"
    offset = next((index for index, (byte, other) in enumerate(zip(data, reference)) if byte != other),
                  min(len(data), len(reference)))
    return f"{len(data):,} against {len(reference):,} bytes, the first difference at byte {offset:,}"


def compare(name, path, reference_path):
    data, reference = path.read_bytes(), reference_path.read_bytes()
    if data == reference:
        return True, "equal byte for byte"
    undated = UNDATED.get(path.suffix)
    if undated is None:
        return False, first_difference(data, reference)
    try:
        data_undated, masked = undated(data)
        reference_undated, _ = undated(reference)
    except ValueError as error:
        return False, f"not parsed: {error}"
    if data_undated == reference_undated:
        return True, f"equal but for {masked}"
    return False, first_difference(data_undated, reference_undated) + f" with {masked} blanked"


def main():
    parser = argparse.ArgumentParser(description="Compare a level's hand-off views with a reference folder of the same views")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--reference", required=True, type=Path)
    arguments = parser.parse_args()
    level = arguments.level

    names = {}
    for folder in (arguments.views, arguments.reference):
        if not folder.is_dir():
            print(f"FAIL view_compare {level}: {folder} is no folder")
            return 1
        names[folder] = {path.name for path in folder.iterdir() if path.is_file()}
    if not names[arguments.reference]:
        print(f"FAIL view_compare {level}: no views in {arguments.reference}")
        return 1

    failed = 0
    for name in sorted(names[arguments.views] | names[arguments.reference]):
        missing = [folder for folder in names if name not in names[folder]]
        if missing:
            print(f"FAIL view_compare {level} {name}: not in {missing[0]}")
            failed += 1
            continue
        equal, note = compare(name, arguments.views / name, arguments.reference / name)
        print(f"{'PASS' if equal else 'FAIL'} view_compare {level} {name}: {note}")
        failed += not equal
    total = len(names[arguments.views] | names[arguments.reference])
    if failed:
        print(f"FAIL view_compare {level}: {failed} of {total} views differ from {arguments.reference}")
    else:
        print(f"PASS view_compare {level}: {total} views equal to {arguments.reference}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
