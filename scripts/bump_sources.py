#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BUMP PLAN
# Each rail's bumps stand on a grid from its own origin, and each bump carries a square pad.
RAILS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
PITCH = 50.0
PAD = 16.0
STEP = 2.0
PER_LINE = 6


def read_straps(path, layer):
    """Vertical supply straps on one layer of a DEF, as (net, x, y_low, y_high) in microns."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / scale for value in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text)[1])]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)[1]
    straps = []
    for entry in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        shape = rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for x0, y0, x1, y1 in re.findall(shape, entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0) / scale, int(y1) / scale))
            straps.append((name[1], int(x0) / scale, low, high))
    return die, straps


def feed_points(die, straps, net, origin):
    """Points every STEP along each strap of the net under each bump pad of the rail."""
    points = []
    bump_x = origin[0]
    while bump_x <= die[2]:
        bump_y = origin[1]
        while bump_y <= die[3]:
            for strap_net, x, low, high in straps:
                if strap_net != net or abs(x - bump_x) > PAD / 2:
                    continue
                y = bump_y - PAD / 2
                while y <= bump_y + PAD / 2 + 1e-9:
                    if low <= y <= high:
                        points.append((round(x, 3), round(y, 3)))
                    y += STEP
            bump_y += PITCH
        bump_x += PITCH
    return sorted(set(points))


def block(net, points, layer):
    entries = [f'["{layer}", {x!r}, {y!r}]' for x, y in points]
    lines = [f"sources.{net} = ["]
    for start in range(0, len(entries), PER_LINE):
        lines.append("    " + ", ".join(entries[start:start + PER_LINE]) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power sources at the bump pads over a top's supply straps")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF with the top's supply grid")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--toml", help="rewrite the sources of this sign-off configuration in place")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_file, arguments.layer)
    blocks = []
    for net, origin in RAILS.items():
        points = feed_points(die, straps, net, origin)
        if not points:
            print(f"no {net} strap on {arguments.layer} under any bump of {arguments.def_file}", file=sys.stderr)
            return 1
        blocks.append(block(net, points, arguments.layer))
    text = "\n".join(blocks) + "\n"
    if not arguments.toml:
        sys.stdout.write(text)
        return 0

    # The generated lines replace the old ones, and a comment above them names their source.
    path = Path(arguments.toml)
    old = path.read_text()
    pattern = re.compile(r"(# Sources written by scripts/bump_sources\.py[^\n]*\n)?sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n",
                         re.S)
    if len(pattern.findall(old)) != 1:
        print(f"{path}: no single sources.VDD and sources.VSS block to replace", file=sys.stderr)
        return 1
    note = f"# Sources written by scripts/bump_sources.py from {arguments.def_file}\n"
    path.write_text(pattern.sub(lambda match: note + text, old))
    return 0


if __name__ == "__main__":
    sys.exit(main())
