#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Every change but "grid" and "wire" takes the first filler with an L master by instance name: "move"
# shifts it by one site, "master" swaps it for the SL filler of the same size, "filler" removes it.
# "grid" shifts the top cell's first M9 shape by 80 nm, and "wire" the longest M3 shape of the top
# cell, or of the cell that --cell names, by one M3 track (36 nm) across the wire (a GDS alone).
parser = argparse.ArgumentParser(description="Copy of a final DEF or GDS with one base-layer or signal-metal change")
parser.add_argument("change", choices=["move", "master", "filler", "grid", "wire"])
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--cell", help="wire: the cell whose M3 shape moves")
arguments = parser.parse_args()
change = arguments.change


def change_def(text):
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    site = re.search(r"^ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M)
    if not section or not site:
        sys.exit(f"{arguments.source}: no COMPONENTS section or ROW")
    fillers = sorted(re.finditer(r"^\s*- (\S+) (FILLER\S*_L) .*\n", section[2], re.M), key=lambda found: found[1])
    if not fillers:
        sys.exit(f"{arguments.source}: no filler with an L master")
    filler = fillers[0]
    line = filler[0]
    if change == "move":
        place = re.search(r"\+ PLACED \( (-?\d+) ", line)
        if not place:
            sys.exit(f"{filler[1]} is not PLACED")
        line = line[:place.start(1)] + str(int(place[1]) + int(site[1])) + line[place.end(1):]
        note = f"{filler[1]} moved by {site[1]} in x"
    elif change == "master":
        master = filler[2][:-2] + "_SL"
        line = line.replace(f" {filler[2]} ", f" {master} ", 1)
        note = f"{filler[1]} made {master}"
    else:
        line = ""
        note = f"{filler[1]} removed"
    body = section[2][:filler.start()] + line + section[2][filler.end():]
    count = int(section[1]) - (change == "filler")
    return text[:section.start()] + f"COMPONENTS {count} ;\n" + body + text[section.end(2):], note


def change_gds():
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    if change == "grid":
        layer = layout.find_layer(90, 0)
        shapes = [] if layer is None else sorted(top.shapes(layer).each(), key=lambda shape: str(shape.bbox()))
        if not shapes:
            sys.exit(f"{arguments.source}: no M9 shape in {top.name}")
        note = f"M9 shape at {shapes[0].bbox()} moved by 80 nm in x"
        shapes[0].transform(db.Trans(round(0.08 / layout.dbu), 0))
        layout.write(arguments.out)
        return note
    if change == "wire":
        cell = layout.cell(arguments.cell) if arguments.cell else top
        if cell is None:
            sys.exit(f"{arguments.source}: no cell {arguments.cell}")
        layer = layout.find_layer(30, 0)
        shapes = [] if layer is None else [shape for shape in cell.shapes(layer).each() if not shape.is_text()]
        if not shapes:
            sys.exit(f"{arguments.source}: no M3 shape in {cell.name}")
        wire = max(shapes, key=lambda shape: (shape.bbox().height(), shape.bbox().width(), str(shape.bbox())))
        note = f"M3 shape of {cell.name} at {wire.bbox()} moved by 36 nm in x"
        wire.transform(db.Trans(round(0.036 / layout.dbu), 0))
        layout.write(arguments.out)
        return note
    fillers = [instance for instance in top.each_inst() if instance.cell.name.startswith("FILLER") and instance.cell.name.endswith("_L")]
    if not fillers:
        sys.exit(f"{arguments.source}: no filler with an L master in {top.name}")
    filler = min(fillers, key=lambda instance: str(instance.property(1)))
    place = f"{filler.property(1)} ({filler.cell.name} at {filler.trans.disp})"
    if change == "move":
        site = round(0.054 / layout.dbu)
        filler.transform(db.Trans(site, 0))
        note = f"{place} moved by {site} in x"
    elif change == "master":
        twin = layout.cell(filler.cell.name[:-2] + "_SL")
        if twin is None:
            sys.exit(f"{arguments.source}: no SL cell for {filler.cell.name}")
        filler.cell_index = twin.cell_index()
        note = f"{place} made {twin.name}"
    else:
        filler.delete()
        note = f"{place} removed"
    layout.write(arguments.out)
    return note


Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
if arguments.source.endswith(".def"):
    if change in ("grid", "wire"):
        sys.exit(f"the {change} change is made in a GDS")
    text, note = change_def(Path(arguments.source).read_text())
    Path(arguments.out).write_text(text)
else:
    note = change_gds()
print(f"{arguments.out}: {note}")
