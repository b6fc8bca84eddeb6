#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import expression, read_cells  # noqa: E402

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
STATE_BITS = 7


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins) if net})
    return cells


def read_places(path):
    places = {}
    units = None
    for line in Path(path).read_text().splitlines():
        found = COMPONENT.match(line)
        if found:
            places[found[1].replace("\\", "")] = (int(found[3]), int(found[4]))
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    if units is None:
        sys.exit(f"spare_map: no UNITS in {path}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


# TRUTH TABLES
# Each net reached from the lane's traceback registers gets its value over every state of tracing and
# row[5:0] as one integer of 128 bits. Only cells whose inputs are all known are evaluated, so a net
# that also depends on anything else is never matched.
def truth_tables(cells, library, sources):
    mask = (1 << (1 << STATE_BITS)) - 1
    values = {}
    for bit, net in enumerate(sources):
        pattern = sum(1 << state for state in range(1 << STATE_BITS) if not state >> bit & 1)
        values[net] = pattern
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append(name)
    queue = list(sources)
    while queue:
        net = queue.pop()
        for name in loads.get(net, []):
            master, pins = cells[name]
            cell = library.get(master)
            if cell is None or cell["state"] or cell.get("statetable"):
                continue
            inputs = [pin for pin, entry in cell["pins"].items() if entry.get("direction") == "input"]
            if not all(pins.get(pin) in values for pin in inputs):
                continue
            scope = {pin: values[pins[pin]] for pin in inputs}
            for pin, entry in cell["pins"].items():
                out = pins.get(pin)
                if entry.get("direction") != "output" or "function" not in entry or out is None or out in values:
                    continue
                values[out] = eval(expression(entry["function"], set(cell["pins"])), {}, dict(scope)) & mask
                queue.append(out)
    return values


def trace_end_table():
    table = 0
    for state in range(1 << STATE_BITS):
        tracing = state & 1
        row = state >> 1
        if tracing and row == 6:
            table |= 1 << state
    return table


def lane_register(cells, lane, name):
    found = [cell for cell in cells if cell.startswith(f"{lane}.{name}$")]
    if len(found) != 1:
        sys.exit(f"spare_map: {len(found)} registers named {lane}.{name}$*")
    return found[0]


# A spare is free while every input is on its own cluster's tie nets and no output is connected.
def is_free(cells, library, name):
    if name not in cells:
        return False
    master, pins = cells[name]
    prefix = name[:name.index("_", len("spare_")) + 1]
    directions = {pin: entry.get("direction") for pin, entry in library[master]["pins"].items()}
    for pin, direction in directions.items():
        if direction == "output" and pin in pins:
            return False
        if direction == "input" and pins.get(pin) not in (f"{prefix}high", f"{prefix}low"):
            return False
    return True


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lane", action="append", required=True, help="instance path of a Viterbi lane")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    places = read_places(args.def_file)
    library = read_cells(args.liberty)
    mask = (1 << (1 << STATE_BITS)) - 1
    wanted = trace_end_table()
    used = set()
    edits = []
    for lane in args.lane:
        # READ ENABLE AND ITS LOADS
        macro = f"{lane}.u_survivor_memory.u_macro"
        gate = f"{lane}.u_survivor_memory.u_read_clock_gate.u_cell"
        for name in (macro, gate):
            if name not in cells:
                sys.exit(f"spare_map: no cell {name}")
        enable = cells[macro][1]["ren_in"]
        if cells[gate][1].get("ENA") != enable:
            sys.exit(f"spare_map: {gate}/ENA is not on {macro}/ren_in's net {enable}")

        # TRACE END
        registers = [lane_register(cells, lane, "tracing")] + [lane_register(cells, lane, f"row[{bit}]") for bit in range(6)]
        sources = [cells[name][1]["QN"] for name in registers]
        values = truth_tables(cells, library, sources)
        true_nets = sorted(net for net, value in values.items() if value == wanted)
        if not true_nets:
            inverse = sorted(net for net, value in values.items() if value == mask ^ wanted)
            sys.exit(f"spare_map: {lane}: no net equals trace_end (its complement on {inverse[:4]})")
        target = places[gate]
        drivers = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if net in true_nets and library.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "output":
                    drivers[net] = name
        trace_end = min(true_nets, key=lambda net: (distance(places[drivers[net]], target), net))

        # NEAREST CLUSTER WITH A FREE INVERTER AND NOR
        clusters = sorted({name.split("_")[1] for name in places if re.match(r"spare_\d+_", name)})
        free = [number for number in clusters
                if all(is_free(cells, library, f"spare_{number}_{kind}") and f"spare_{number}_{kind}" not in used
                       for kind in ("inv0", "nor2"))]
        if not free:
            sys.exit(f"spare_map: {lane}: no free cluster")
        number = min(free, key=lambda number: distance(places[f"spare_{number}_nor2"], target))
        inverter = f"spare_{number}_inv0"
        nor = f"spare_{number}_nor2"
        used.update((inverter, nor))
        tag = lane.rsplit(".", 1)[-1]
        inverted = f"eco_{tag}_read_enable_n"
        gated = f"eco_{tag}_read_enable"
        reach = distance(places[nor], target)
        edits.append(f"# {lane}: read enable {enable}, trace_end {trace_end}, cluster {number} at {reach:.1f} um from the read clock gate")
        edits.append(f"connect {inverter} A {enable}")
        edits.append(f"connect {inverter} Y {inverted}")
        edits.append(f"connect {nor} A {inverted}")
        edits.append(f"connect {nor} B {trace_end}")
        edits.append(f"connect {nor} Y {gated}")
        edits.append(f"connect {macro} ren_in {gated}")
        edits.append(f"connect {gate} ENA {gated}")
        print(edits[-8])
    Path(args.out).write_text("\n".join(edits) + "\n")


if __name__ == "__main__":
    main()
