#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import expression, read_cells  # noqa: E402
import spare_reach  # noqa: E402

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
    parser.add_argument("--synth", required=True, help="the base's synthesized netlist, whose cells the reach rule counts")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--candidates", type=int, default=8, help="free clusters tried for each lane, nearest first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    places = read_places(args.def_file)
    library = read_cells(args.liberty)
    mask = (1 << (1 << STATE_BITS)) - 1
    wanted = trace_end_table()
    edits = []
    lanes = []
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

        lanes.append((lane, macro, gate, enable, trace_end, places[gate]))

    # CLUSTERS
    # Each lane takes an inverter and the NOR of one free cluster. The pair of clusters is the one
    # nearest the read clock gates that leaves every register and gate within the reach limit of a free
    # cell of each kind, since a cluster holds one NOR only.
    components, nets = spare_reach.read_def(args.def_file)
    lef = spare_reach.read_lef(args.lef)
    targets = spare_reach.read_netlist(args.synth)
    _, _, _, names, points = spare_reach.target_points(targets, components, nets, lef)
    _, whole, failures = spare_reach.clusters_of("base", components, lef, nets)
    if failures:
        sys.exit(f"spare_map: {failures[0]}")
    clusters = sorted({name.split("_")[1] for name in places if re.match(r"spare_\d+_", name)})
    free = [number for number in clusters
            if is_free(cells, library, f"spare_{number}_nor2")
            and any(is_free(cells, library, f"spare_{number}_{kind}") for kind in ("inv0", "inv1"))]
    nearest = [sorted(free, key=lambda number: distance(places[f"spare_{number}_nor2"], lane[5]))[:args.candidates]
               for lane in lanes]
    options = []
    for choice in itertools.product(*nearest):
        if len(set(choice)) < len(choice):
            continue
        taken = {f"spare_{number}": {"nor2", inverter_of(cells, library, number)} for number in choice}
        left = {cluster: (point, used | taken.get(cluster, set())) for cluster, (point, used) in whole.items()}
        sites = spare_reach.kind_sites(left)
        reach = max(spare_reach.reach_to(points, list(sites[master].values())).max()
                    for master in ("INVx2_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L"))
        far = max(distance(places[f"spare_{number}_nor2"], lane[5]) for number, lane in zip(choice, lanes))
        options.append((reach > spare_reach.LIMIT, far, reach, choice))
    if not options:
        sys.exit("spare_map: no free clusters for the lanes")
    over, far, reach, choice = min(options)
    if over:
        sys.exit(f"spare_map: every choice leaves a target {reach:.1f} um from a free cell of a kind")
    print(f"# clusters {' '.join(choice)}: farthest target {reach:.1f} um from a free inverter or NOR "
          f"(limit {spare_reach.LIMIT:g} um), NOR at most {far:.1f} um from its read clock gate")
    for rank, (over, far, reach, other) in enumerate(sorted(options)[:args.candidates]):
        print(f"#   option {rank}: clusters {' '.join(other)}, reach {reach:.1f} um, NOR at most {far:.1f} um from its gate")

    for (lane, macro, gate, enable, trace_end, target), number in zip(lanes, choice):
        inverter = f"spare_{number}_{inverter_of(cells, library, number)}"
        nor = f"spare_{number}_nor2"
        tag = lane.rsplit(".", 1)[-1]
        inverted = f"eco_{tag}_read_enable_n"
        gated = f"eco_{tag}_read_enable"
        edits.append(f"# {lane}: read enable {enable}, trace_end {trace_end}, cluster {number} at "
                     f"{distance(places[nor], target):.1f} um from the read clock gate")
        edits.append(f"connect {inverter} A {enable}")
        edits.append(f"connect {inverter} Y {inverted}")
        edits.append(f"connect {nor} A {inverted}")
        edits.append(f"connect {nor} B {trace_end}")
        edits.append(f"connect {nor} Y {gated}")
        edits.append(f"connect {macro} ren_in {gated}")
        edits.append(f"connect {gate} ENA {gated}")
        print(edits[-8])
    Path(args.out).write_text("\n".join(edits) + "\n")


def inverter_of(cells, library, number):
    return next(kind for kind in ("inv0", "inv1") if is_free(cells, library, f"spare_{number}_{kind}"))


if __name__ == "__main__":
    main()
