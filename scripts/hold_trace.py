#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

PARTITIONS = ("pfc_antenna", "pfc_antenna_1ghz")
LEVELS = ("pfc_antenna", "yass_pfc", "yass_pfc_one_lane", "pfc_antenna_1ghz", "yass_pfc_1ghz")
CLASSES = (
    ("scan_link", "scan link"),
    ("register", "register to register"),
    ("partition_output", "partition output to top register"),
    ("partition_input", "top to partition input"),
    ("partition_to_partition", "partition to partition"),
    ("port_input", "port input"),
    ("scan_input", "scan input port"),
    ("port_output", "port output"),
    ("scan_output", "scan output"),
    ("macro_pin", "macro pin"),
    ("reset_scan_enable", "reset or scan enable"),
    ("unconstrained", "no timed path"),
)
CAUSES = (
    ("clock_skew", "clock skew"),
    ("short_path", "short data path"),
    ("reference_register", "reference register"),
    ("not_needed", "meets the margin without"),
    ("undecided", "undecided"),
)
CLASS_TITLE = dict(CLASSES)
CAUSE_TITLE = dict(CAUSES)
STAGES = ("cts", "route", "eco", "final")
LINK_BINS = (-20, -10, 0, 10, 20, 40)


class Failure(Exception):
    pass


# INPUTS
def read_tsv(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    with path.open(newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def named_dirs(pairs, option):
    found = {}
    for pair in pairs or ():
        name, separator, folder = pair.partition("=")
        if not separator or not name or not folder:
            raise Failure(f"{option} takes NAME=DIR, not {pair}")
        found[name] = Path(folder)
    return found


def levels_in(folder):
    return [level for level in LEVELS if (folder / f"{level}_hold.tsv").is_file()]


# Every hold cell's stage of insertion, from the first stage DEF of a level that lists it.
def insertion_stages(build, level):
    stages = {}
    for stage in STAGES:
        path = build / level / f"{stage}.def"
        if not path.is_file():
            continue
        with path.open() as handle:
            for line in handle:
                found = re.match(r"\s*- (hold\d+) ", line)
                if found and found[1] not in stages:
                    stages[found[1]] = stage
    return stages


# The worst hold slack of each endpoint at either corner.
def endpoint_slacks(folder, level):
    slacks = {}
    for row in read_tsv(folder / f"{level}_endpoints.tsv"):
        slacks[row["endpoint"]] = min(slacks.get(row["endpoint"], float("inf")), float(row["slack"]))
    return slacks


# Spare cells pad no path and are no clock sinks, so the tables leave them out and name them here.
def spare_note(name, folder, level):
    path = folder / f"{level}_spares.tsv"
    if not path.is_file():
        return f"{name}, {level}: the trace holds no count of spare cells.\n"
    rows = read_tsv(path)
    if len(rows) != 1:
        raise Failure(f"{path}: {len(rows)} rows, expected one")
    cells, flops, size = int(rows[0]["cells"]), int(rows[0]["flops"]), float(rows[0]["area"])
    return (f"{name}, {level}: {number(cells)} spare cells ({number(flops)} of them flops, {area(size)} um2) "
            f"are neither hold cells nor registers of a clock and are left out.\n")


# OUTPUT
def table(title, header, rows, widths=None):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    if widths:
        print(f"   :widths: {' '.join(str(width) for width in widths)}")
    print()
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    print()


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.2f}"


def ps(value):
    return f"{value:.1f}"


def signed(value):
    return f"{value:+,}" if isinstance(value, int) else f"{value:+,.2f}"


# CLASSES AND CAUSES
def class_rows(rows, before=None, eco_cells=()):
    counts = defaultdict(Counter)
    areas = defaultdict(float)
    met = Counter()
    for row in rows:
        counts[row["class"]][row["cause"]] += 1
        areas[row["class"]] += float(row["area"])
        if before is not None and row["cause"] != "undecided" and row["cell"] in eco_cells:
            if before.get(row["padded_end"], float("inf")) >= float(row["margin"]):
                met[row["class"]] += 1
    output = []
    for key, title in CLASSES:
        if key not in counts:
            continue
        line = [title, number(sum(counts[key].values())), area(areas[key])]
        line += [number(counts[key][cause]) for cause, _ in CAUSES]
        if before is not None:
            line.append(number(met[key]))
        output.append(line)
    total = ["all", number(len(rows)), area(sum(areas.values()))]
    total += [number(sum(counts[key][cause] for key in counts)) for cause, _ in CAUSES]
    if before is not None:
        total.append(number(sum(met.values())))
    output.append(total)
    return output


def report_classes(arguments):
    layouts = named_dirs(arguments.layout, "--layout")
    befores = named_dirs(arguments.before, "--before")
    builds = named_dirs(arguments.build, "--build")
    for name, folder in layouts.items():
        for level in levels_in(folder):
            rows = read_tsv(folder / f"{level}_hold.tsv")
            margin = rows[0]["margin"] if rows else "?"
            before = endpoint_slacks(befores[name], level) if name in befores else None
            stages = insertion_stages(builds[name], level) if name in builds else {}
            eco_cells = {row["cell"] for row in rows if stages.get(row["cell"], "eco") == "eco"}
            header = ["Class", "Cells", "Area (um2)"] + [title.capitalize() for _, title in CAUSES]
            if before is not None:
                header.append("ECO cells on an endpoint that met the margin before")
            table(f"{name}, {level}: hold cells by class and cause (margin {margin} ps)", header,
                  class_rows(rows, before, eco_cells))
            print(spare_note(name, folder, level))
            report_stages(name, level, rows, stages)
            report_skew(name, level, rows)


def report_stages(name, level, rows, stages):
    if not stages:
        return
    counts = defaultdict(Counter)
    for row in rows:
        counts[stages.get(row["cell"], "unknown")][row["cause"]] += 1
    header = ["Inserted at", "Cells"] + [title.capitalize() for _, title in CAUSES]
    output = []
    for stage in (*STAGES, "unknown"):
        if stage in counts:
            output.append([stage, number(sum(counts[stage].values()))] + [number(counts[stage][cause]) for cause, _ in CAUSES])
    table(f"{name}, {level}: hold cells by the stage that inserted them", header, output)


# The worst path's terms, averaged over the cells of a class that clock skew padded.
def report_skew(name, level, rows):
    fields = ("launch_arrival", "launch_latency", "capture_arrival", "capture_latency", "crpr", "skew",
              "data_delay_without", "slack_without")
    output = []
    for key, title in CLASSES:
        chosen = [row for row in rows if row["class"] == key and row["cause"] == "clock_skew" and row["skew"]]
        if chosen:
            output.append([title, number(len(chosen))] + [ps(statistics.fmean(float(row[field]) for row in chosen))
                                                          for field in fields])
    if output:
        table(f"{name}, {level}: worst paths of the cells that clock skew padded, means (ps)",
              ["Class", "Cells", "Launch clock", "Launch latency in view", "Capture clock", "Capture latency in view",
               "CRPR", "Skew", "Data path without hold cells", "Slack without hold cells"], output)


def report_compare(arguments):
    (base_name, base), = named_dirs([arguments.base], "--base").items()
    (new_name, new), = named_dirs([arguments.new], "--new").items()
    level = arguments.level
    base_rows = read_tsv(base / f"{level}_hold.tsv")
    new_rows = read_tsv(new / f"{level}_hold.tsv")
    for field, titles in (("class", CLASSES), ("cause", CAUSES)):
        counts = {name: Counter(row[field] for row in rows) for name, rows in ((base_name, base_rows), (new_name, new_rows))}
        areas = {name: Counter() for name in (base_name, new_name)}
        for name, rows in ((base_name, base_rows), (new_name, new_rows)):
            for row in rows:
                areas[name][row[field]] += float(row["area"])
        output = []
        for key, title in (*titles, ("all", "all")):
            if key == "all":
                old_count, new_count = len(base_rows), len(new_rows)
                old_area, new_area = sum(areas[base_name].values()), sum(areas[new_name].values())
            else:
                old_count, new_count = counts[base_name][key], counts[new_name][key]
                old_area, new_area = areas[base_name][key], areas[new_name][key]
            if not old_count and not new_count:
                continue
            output.append([title, number(old_count), number(new_count), signed(new_count - old_count),
                           area(old_area), area(new_area), signed(round(new_area - old_area, 2))])
        header = [field.title(), f"{base_name} cells", f"{new_name} cells", "Change", f"{base_name} area (um2)",
                  f"{new_name} area (um2)", "Change (um2)"]
        table(f"{level}: {new_name} against {base_name} by {field}", header, output)


# CLOCKS
def register_spread(folder, level, corner):
    arrivals = defaultdict(list)
    for row in read_tsv(folder / f"{level}_registers.tsv"):
        if row["corner"] == corner:
            arrivals[row["clock"]].append(float(row["arrival"]))
    return arrivals


# Mean flat arrival of each copy's own registers and of the top's, from a flat session of one corner.
def flat_means(flat, level, corner):
    path = flat / f"flat_{level}_{corner}_registers.tsv" if flat else None
    if path is None or not path.is_file():
        return {}
    values = defaultdict(list)
    for row in read_tsv(path):
        if row["clock"] == "core_clk":
            copy, separator, _ = row["register"].partition("/")
            values[copy if separator and row["register"].count("/") > 1 else "top"].append(float(row["arrival"]))
    return {copy: statistics.fmean(times) for copy, times in values.items()}


def report_clocks(arguments):
    flat = Path(arguments.flat) if arguments.flat else None
    for name, folder in named_dirs(arguments.layout, "--layout").items():
        spread = []
        for level in levels_in(folder):
            for corner in ("FF", "SS"):
                for clock, values in sorted(register_spread(folder, level, corner).items()):
                    spread.append([level, clock, corner, number(len(values)), ps(min(values)), ps(statistics.fmean(values)),
                                   ps(max(values)), ps(max(values) - min(values))])
        table(f"{name}: register clock arrivals (ps, midway between early and late)",
              ["Level", "Clock", "Corner", "Registers", "Min", "Mean", "Max", "Spread"], spread)
        for level in levels_in(folder):
            print(spare_note(name, folder, level))
        report_links(name, folder)
        for level in levels_in(folder):
            if (folder / f"{level}_partitions.tsv").is_file():
                report_partitions(name, level, read_tsv(folder / f"{level}_partitions.tsv"), flat)


def report_links(name, folder):
    output = []
    for level in levels_in(folder):
        for corner in ("FF", "SS"):
            skews = [float(row["skew"]) for row in read_tsv(folder / f"{level}_links.tsv") if row["corner"] == corner]
            if not skews:
                continue
            bins = Counter()
            for skew in skews:
                bins[sum(skew >= edge for edge in LINK_BINS)] += 1
            output.append([level, corner, number(len(skews)), ps(min(skews)), ps(statistics.median(skews)),
                           ps(statistics.fmean(skews)), ps(max(skews))] + [number(bins[index]) for index in range(len(LINK_BINS) + 1)])
    edges = [f"below {LINK_BINS[0]}"] + [f"{low} to {high}" for low, high in zip(LINK_BINS, LINK_BINS[1:])] + [f"{LINK_BINS[-1]} and above"]
    table(f"{name}: scan links, capture less launch arrival with CRPR (ps)",
          ["Level", "Corner", "Links", "Min", "Median", "Mean", "Max"] + edges, output)


def report_partitions(name, level, rows, flat):
    own_view = {"FF": "fast", "SS": "slow"}
    for corner in ("FF", "SS"):
        flat_mean = flat_means(flat, level, corner)
        output = []
        for row in rows:
            if row["corner"] != corner or row["view"] != own_view[corner]:
                continue
            pin = float(row["pin_mid"])
            low, high = float(row["min_latency"]), float(row["max_latency"])
            fire = pin + (low + high) / 2
            capture, top = float(row["capture_mean"]), float(row["top_mean"])
            flat_cells = [ps(flat_mean[row["instance"]]), ps(flat_mean["top"])] if row["instance"] in flat_mean else ["", ""]
            output.append([row["instance"], ps(pin), ps(float(row["slew"])), ps(low), ps(high), ps(fire),
                           f"{ps(capture)} ({row['capture_flops']})", ps(top), ps(fire - capture), ps(fire - top),
                           ps(pin + high - top), *flat_cells])
        table(f"{name}, {level}: partition clock pins at {corner} ({own_view[corner]} view, ps)",
              ["Instance", "Pin arrival", "Pin slew", "View min latency", "View max latency", "Registers fire (pin + mid)",
               "Capture flops mean (count)", "Top registers mean", "Registers less capture flops",
               "Registers less top mean", "Pin + max less top mean", "Flat: copy's registers mean",
               "Flat: top registers mean"], output)
    output = []
    for corner in ("FF", "SS"):
        for view in ("slow", "fast"):
            for kind in ("min", "mid", "max"):
                gaps = []
                for row in rows:
                    if row["corner"] != corner or row["view"] != view:
                        continue
                    low, high = float(row["min_latency"]), float(row["max_latency"])
                    latency = {"min": low, "max": high, "mid": (low + high) / 2}[kind]
                    gaps.append(float(row["pin_mid"]) + latency - float(row["top_mean"]))
                output.append([corner, view, kind, ps(statistics.fmean(gaps)), ps(min(gaps)), ps(max(gaps)),
                               ps(statistics.fmean(abs(gap) for gap in gaps))])
    table(f"{name}, {level}: pin arrival plus view latency against the top registers' mean (ps, eight instances)",
          ["Pin corner", "View", "Latency", "Mean gap", "Min", "Max", "Mean size"], output)


# REFERENCE REGISTERS
def sdc_references(path):
    found = defaultdict(set)
    if path.is_file():
        text = path.read_text()
        for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^}]*)\}\]", text):
            found[clock].add(pin)
    return found


def report_references(arguments):
    build = Path(arguments.build)
    (name, folder), = named_dirs([arguments.layout], "--layout").items()
    flat = Path(arguments.flat) if arguments.flat else None
    for level in levels_in(folder):
        level_times = defaultdict(dict)
        flat_times = defaultdict(dict)
        picks = defaultdict(list)
        for row in read_tsv(folder / f"{level}_reference.tsv"):
            if row["pin"] == "none":
                continue
            level_times[row["pin"]][row["corner"]] = float(row["mid"])
            label = {"read": "flow constraints, as the ECO and finish stages read them",
                     "parasitics": "the same ranking on this session's parasitics"}.get(row["when"])
            if label and (label, row["pin"], "level") not in picks[row["clock"]]:
                picks[row["clock"]].append((label, row["pin"], "level"))
        for clock, pins in sdc_references(build / level / "views" / f"{level}_func.sdc").items():
            for pin in sorted(pins):
                picks[clock].append(("handed-over constraints (func)", pin, "level"))
        signoff = build / "signoff" / level / "timing"
        signed_off = False
        for corner in ("SS", "TT", "FF"):
            for clock, pins in sdc_references(signoff / "func" / corner / "effective.sdc").items():
                signed_off = True
                for pin in sorted(pins):
                    picks[clock].append((f"sign-off, func {corner}", pin, "level"))
        flat_all = {}
        if flat and level not in PARTITIONS:
            for corner in ("SS", "FF"):
                path = flat / f"flat_{level}_{corner}_reference.tsv"
                if not path.is_file():
                    continue
                for row in read_tsv(path):
                    if row["pin"] == "none":
                        continue
                    flat_times[row["pin"]][corner] = float(row["mid"])
                    if row["when"] == "read":
                        picks[row["clock"]].append((f"flat timing at {corner}", row["pin"], "flat"))
                for clock, values in register_spread_flat(flat, level, corner).items():
                    flat_all.setdefault(clock, {})[corner] = statistics.fmean(values)
        means = {corner: register_spread(folder, level, corner) for corner in ("FF", "SS")}
        output = []
        for clock in sorted(picks):
            for source, pin, session in picks[clock]:
                times = (flat_times if session == "flat" else level_times).get(pin, {})
                cells = [ps(times[corner]) if corner in times else "not timed" for corner in ("FF", "SS")]
                output.append([clock, source, f"``{pin}``", *cells])
            output.append([clock, "mean of the level's registers", "",
                           *[ps(statistics.fmean(means[corner][clock])) if means[corner].get(clock) else "" for corner in ("FF", "SS")]])
            if clock in flat_all:
                output.append([clock, "mean of all registers in flat timing", "",
                               *[ps(flat_all[clock][corner]) if corner in flat_all[clock] else "" for corner in ("FF", "SS")]])
        table(f"{name}, {level}: reference registers of the port budgets (clock arrival midway between early and late, ps)",
              ["Clock", "Chosen by", "Pin", "FF", "SS"], output)
        if not signed_off:
            print(f"The sign-off run left no constraints for {level} under {signoff}.\n")


# Where the top flops that partition outputs pad stand against the mean arrival of every top flop
# that captures from that partition, on which the partition's pin is balanced.
def report_captures(arguments):
    for name, folder in named_dirs(arguments.layout, "--layout").items():
        for level in levels_in(folder):
            if level in PARTITIONS:
                continue
            means = {}
            for row in read_tsv(folder / f"{level}_partitions.tsv"):
                means[(row["instance"], row["corner"])] = float(row["capture_mean"])
            endpoints = {}
            for row in read_tsv(folder / f"{level}_hold.tsv"):
                if row["class"] != "partition_output":
                    continue
                instance = row["start"].split("/")[0]
                key = (instance, row["corner"])
                if key not in means:
                    raise Failure(f"{level}: no capture mean of {instance} at {row['corner']}")
                endpoints[row["end"]] = (row["corner"], float(row["capture_arrival"]) - means[key])
            rows = []
            for corner in sorted({corner for corner, _ in endpoints.values()}):
                gaps = [gap for each, gap in endpoints.values() if each == corner]
                rows.append([corner, number(len(gaps)), ps(min(gaps)), ps(statistics.mean(gaps)), ps(max(gaps))])
            table(f"{name}, {level}: top flops that partition outputs pad, against the mean arrival of "
                  f"the partition's capture flops (ps, later positive)",
                  ["Corner", "Endpoints", "Earliest", "Mean", "Latest"], rows)


def register_spread_flat(flat, level, corner):
    arrivals = defaultdict(list)
    path = flat / f"flat_{level}_{corner}_registers.tsv"
    if path.is_file():
        for row in read_tsv(path):
            arrivals[row["clock"]].append(float(row["arrival"]))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Tables of the hold cell trace.")
    commands = parser.add_subparsers(dest="command", required=True)
    classes = commands.add_parser("classes", help="hold cells and their area by class and cause")
    classes.add_argument("--layout", action="append", required=True, metavar="NAME=DIR")
    classes.add_argument("--before", action="append", metavar="NAME=DIR", help="trace of the routed databases")
    classes.add_argument("--build", action="append", metavar="NAME=DIR", help="build folder with the stage DEFs")
    compare = commands.add_parser("compare", help="one level of two layouts by class and cause")
    compare.add_argument("--base", required=True, metavar="NAME=DIR")
    compare.add_argument("--new", required=True, metavar="NAME=DIR")
    compare.add_argument("--level", required=True, choices=LEVELS)
    clocks = commands.add_parser("clocks", help="register arrivals, scan links and partition clock pins")
    clocks.add_argument("--layout", action="append", required=True, metavar="NAME=DIR")
    clocks.add_argument("--flat", metavar="DIR", help="flat sessions of the first layout")
    references = commands.add_parser("references", help="reference registers of the port budgets")
    references.add_argument("--layout", required=True, metavar="NAME=DIR")
    references.add_argument("--build", required=True, metavar="DIR")
    references.add_argument("--flat", metavar="DIR")
    captures = commands.add_parser("captures", help="capture flops of padded partition outputs against the balance")
    captures.add_argument("--layout", action="append", required=True, metavar="NAME=DIR")
    arguments = parser.parse_args()
    try:
        {"classes": report_classes, "compare": report_compare, "clocks": report_clocks,
         "references": report_references, "captures": report_captures}[arguments.command](arguments)
    except Failure as failure:
        print(f"hold_trace: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
