#!/usr/bin/env python3
"""Copy of an enable sweep whose trailer expects a sequence number one lower, as if the last point's PPDU had
not been counted, so that the sweep bench must fail on the trailer's packet."""
import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="sweep folder with stim.txt, events.txt and expect.txt")
    parser.add_argument("out", help="folder to write the changed copy to")
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for name in ("stim.txt", "events.txt"):
        shutil.copyfile(source / name, out / name)

    lines = (source / "expect.txt").read_text().splitlines()
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "trailer":
            beat = int(words[1], 16)
            sequence = (beat >> 40) & 0xFF
            beat = (beat & ~(0xFF << 40)) | (((sequence - 1) & 0xFF) << 40)
            words[1] = "%016x" % beat
            lines[number] = " ".join(words)
            changed += 1
    if changed != 1:
        sys.exit(f"uncounted_trailer: {source / 'expect.txt'} has {changed} trailer lines, one expected")
    (out / "expect.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
