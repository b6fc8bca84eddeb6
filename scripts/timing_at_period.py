#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

TIMINGS = ("partition", "top", "flat")
RECORD_LEVELS = {"partition": "pfc_antenna", "top": "yass_pfc"}
RECORD_TOLERANCE = 2.0                 # ps, worst slack at the record's period against the record
SUM_TOLERANCE = 0.02                   # ps, a path's parts against its printed totals
WORST_PATHS = 5

# A unit is the first module instance (u_*) of a cell's name. The decoder holds the lanes, the scheduler,
# the soft-bit store and the PPDU control, so its units are one instance further down.
CONTAINERS = {"u_decoder"}
COPY = re.compile(r"^(u_antenna\d+)/(.*)$")

failures = []


def check(ok, what):
    print(f"{'PASS' if ok else 'FAIL'} timing_at_period {what}")
    if not ok:
        failures.append(what)
    return ok


class ReportError(Exception):
    pass


# CONSTRAINTS AT THE PERIOD
# Each copy is the level's functional sign-off file with core_clk's period, and at the top the bounds of
# one core period on the resets and the clock crossings, set to the period. Every other figure stays.
RECORD_PERIOD = "1176"
EDITS = {
    "pfc_antenna.sdc": [(r"^(create_clock -name core_clk -period )1176( )", 1)],
    "yass_pfc.sdc": [(r"^(create_clock -name core_clk -period )1176( )", 1),
                     (r"^(source )constraints/yass_pfc_ports\.sdc()$", 1)],
    "yass_pfc_ports.sdc": [(r"^(set_max_delay )1176( -ignore_clock_latency )", 3)],
}
UNCHANGED = ["pfc_antenna_ports.sdc"]


def write_constraints(period, out, source):
    out.mkdir(parents=True, exist_ok=True)
    for name, edits in EDITS.items():
        text = (source / name).read_text()
        for pattern, count in edits:
            value = "@PORTS@" if pattern.startswith("^(source") else "@PERIOD@"
            text, found = re.subn(pattern, rf"\g<1>{value}\g<2>", text, flags=re.M)
            if not check(found == count, f"constraints {name}: {found} lines of '{pattern}' set, {count} expected"):
                return
        left = [line for line in text.splitlines() if RECORD_PERIOD in line and not line.lstrip().startswith("#")]
        if not check(not left, f"constraints {name}: no {RECORD_PERIOD} left{f', but {left[:2]}' if left else ''}"):
            return
        text = text.replace("@PERIOD@", str(period)).replace("@PORTS@", f"{out}/yass_pfc_ports.sdc")
        header = (f"# {source}/{name} with the core period and its bounds set to {period} ps, "
                  f"written by scripts/timing_at_period.py\n")
        (out / name).write_text(header + text)
    for name in UNCHANGED:
        left = [line for line in (source / name).read_text().splitlines() if RECORD_PERIOD in line]
        check(not left, f"constraints {name}: read as it stands, no {RECORD_PERIOD} in it{f', but {left[:2]}' if left else ''}")


# PATH REPORTS
PIN = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) [\^v] (\S+) \((\S+)\)$")
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) [ \^v] (\S.*?)\s*$")
NET = re.compile(r"^\s+\S+ \(net\)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCK_LATENCY = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
CHECKS = ("library setup time", "library recovery time", "output external delay", "clock gating setup time")


def sections(path, timing):
    """The report's figures, its failing and worst path blocks and, in flat timing, its classes."""
    lines = Path(path).read_text(errors="replace").splitlines()
    if not lines or lines[0] != f"timing_at_period {timing}":
        raise ReportError(f"{path} is not the report of the {timing} timing")
    found = {}
    current = None
    for line in lines[1:]:
        if line in ("FAILING PATHS", "WORST PATHS", "CLASSES", "END"):
            current = line
            if current in found:
                raise ReportError(f"{path}: section {current} twice")
            found[current] = []
        elif current is None:
            if not line.startswith("#"):
                found.setdefault("header", []).append(line)
        else:
            found[current].append(line)
    needed = ["FAILING PATHS", "WORST PATHS"] + (["CLASSES"] if timing == "flat" else []) + ["END"]
    missing = [name for name in needed if name not in found]
    if missing:
        raise ReportError(f"{path}: no section {', '.join(missing)} (a session that stopped early)")
    figures = re.fullmatch(r"figures wns (\S+) tns (\S+) failing (\d+) endpoints (\d+)", " ".join(found.get("header", [])))
    if not figures:
        raise ReportError(f"{path}: no figures line")
    return ({"wns": float(figures[1]), "tns": float(figures[2]), "failing": int(figures[3]), "endpoints": int(figures[4])},
            found["FAILING PATHS"], found["WORST PATHS"], found.get("CLASSES", []))


def blocks(lines, notes):
    """The path reports among lines, each from its Startpoint line to its slack line. The timer's warnings
    between paths are kept as notes."""
    found, current = [], None
    for line in lines:
        if current is None and line.startswith("Warning"):
            notes.append(line.strip())
            continue
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"path {len(found) + 1} has no slack line")
            current = []
        if current is not None:
            current.append(line)
            if SLACK.match(line):
                found.append(current)
                current = None
        elif line.strip() and line.strip() != "No paths found.":
            raise ReportError(f"line outside a path: '{line.strip()}'")
    if current is not None:
        raise ReportError(f"path {len(found) + 1} has no slack line")
    return found


def named(lines, label):
    """Name and description of the Startpoint or Endpoint line, whose description may wrap."""
    for index, line in enumerate(lines):
        if line.startswith(label + ":"):
            text = line[len(label) + 1:].strip()
            if "(" not in text and index + 1 < len(lines):
                text += " " + lines[index + 1].strip()
            match = re.fullmatch(r"(\S+)(?: \((.*)\))?", text)
            if match:
                return match[1], match[2] or ""
    raise ReportError(f"no {label} line")


def parse_path(lines):
    """One path's parts in ps: launch edge and clock latency, input delay, cells and wires up to the
    arrival, and capture edge or bound, clock latency, uncertainty, pessimism credit and the check itself
    up to the required time."""
    start, start_kind = named(lines, "Startpoint")
    end, end_kind = named(lines, "Endpoint")
    group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
    path = {"start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind, "group": group,
            "launch_clock": "", "launch_edge": 0.0, "launch": 0.0, "external": 0.0, "logic": 0.0, "wire": 0.0,
            "capture_clock": "", "capture_edge": None, "capture": 0.0, "uncertainty": 0.0, "pessimism": 0.0,
            "check": 0.0, "check_kind": "", "end_pin": ""}
    try:
        table = next(index for index, line in enumerate(lines) if line.split() == ["Delay", "Time", "Description"]) + 2
    except StopIteration:
        raise ReportError("no path table")

    # Arrival
    # A step onto a pin of another cell is a wire, and a step within a cell (input to output, or one
    # output to another as in a full adder's CON to SN) is the cell's. An input port's own step is its
    # driving cell's.
    index = table
    in_data = False
    previous = None
    time = 0.0
    while True:
        if index >= len(lines):
            raise ReportError("no data arrival time")
        line = lines[index]
        index += 1
        total = TOTAL.match(line)
        if total:
            if total[2] != "data arrival time":
                raise ReportError("the required time comes before the data arrival time")
            path["arrival"] = float(total[1])
            break
        if NET.match(line):
            continue
        pin = PIN.match(line)
        if pin:
            now, cell = float(pin[2]), pin[3].rsplit("/", 1)[0]
            if in_data:
                wire = previous is not None and cell != previous and pin[4] != "in"
                path["wire" if wire else "logic"] += now - time
                path["end_pin"] = pin[3]
            elif pin[3].startswith(start + "/"):
                path["launch"] = now - path["launch_edge"]
                in_data = True
            time, previous = now, cell
            continue
        point = POINT.match(line)
        if not point:
            raise ReportError(f"unread line in the arrival section: '{line.strip()}'")
        now, what = float(point[2]), point[3]
        edge = CLOCK_EDGE.match(what)
        if edge and not in_data:
            path["launch_clock"], path["launch_edge"] = edge[1], now
        elif what == "input external delay" and not in_data:
            path["launch"] = time - path["launch_edge"]
            path["external"] = now - time
            in_data = True
        elif what not in CLOCK_LATENCY or in_data:
            raise ReportError(f"unread line in the arrival section: '{line.strip()}'")
        time = now
    if not in_data:
        raise ReportError("no data path: neither the startpoint's clock pin nor an input delay")
    if not path["end_pin"]:
        raise ReportError("no pin in the data path")
    parts = path["launch_edge"] + path["launch"] + path["external"] + path["logic"] + path["wire"]
    if abs(parts - path["arrival"]) > SUM_TOLERANCE:
        raise ReportError(f"launch, cells and wires add up to {parts:.2f} ps, not the arrival {path['arrival']:.2f}")

    # Required
    clock_time = None
    while True:
        if index >= len(lines):
            raise ReportError("no capture clock section: no data required time")
        line = lines[index]
        index += 1
        if not line.strip() or NET.match(line):
            continue
        if line.startswith("---"):
            raise ReportError("no capture clock section: the summary follows the arrival")
        total = TOTAL.match(line)
        if total:
            if total[2] != "data required time":
                raise ReportError("a second data arrival time")
            path["required"] = float(total[1])
            break
        pin = PIN.match(line)
        if pin:
            if path["capture_edge"] is None:
                raise ReportError("a capture clock pin before the capture edge")
            clock_time = float(pin[2])
            continue
        point = POINT.match(line)
        if not point:
            raise ReportError(f"unread line in the required section: '{line.strip()}'")
        value, now, what = float(point[1]), float(point[2]), point[3]
        edge = CLOCK_EDGE.match(what)
        if edge and path["capture_edge"] is None:
            path["capture_clock"], path["capture_edge"] = edge[1], now
        elif what == "max_delay" and path["capture_edge"] is None:
            path["capture_clock"], path["capture_edge"] = "max_delay", now
        elif what in CLOCK_LATENCY and path["capture_edge"] is not None:
            clock_time = now
        elif what == "clock uncertainty":
            path["uncertainty"] += value
        elif what == "clock reconvergence pessimism":
            path["pessimism"] += value
        elif what in CHECKS:
            path["check"] += value
            path["check_kind"] = what
        else:
            raise ReportError(f"unread line in the required section: '{line.strip()}'")
    if path["capture_edge"] is None:
        raise ReportError("no capture clock section: no capture edge or bound")
    if clock_time is not None:
        path["capture"] = clock_time - path["capture_edge"]
    parts = path["capture_edge"] + path["capture"] + path["uncertainty"] + path["pessimism"] + path["check"]
    if abs(parts - path["required"]) > SUM_TOLERANCE:
        raise ReportError(f"capture, uncertainty, pessimism and check add up to {parts:.2f} ps, not the required "
                          f"{path['required']:.2f}")

    # Slack
    slack = SLACK.match(lines[-1])
    path["slack"] = float(slack[1])
    if abs(path["required"] - path["arrival"] - path["slack"]) > SUM_TOLERANCE:
        raise ReportError(f"slack {path['slack']:.2f} ps is not required less arrival")
    return path


# UNITS
def unit_of(name, kind, timing):
    """The unit of a path's start or end: a port group, a copy of the partition, or a module instance."""
    if "port" in kind:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    prefix = ""
    match = COPY.match(name)
    if match and timing == "top":
        return match[1]
    if match and timing == "flat":
        prefix, name = match[1] + "/", match[2]
    parts = name.split("/")[0].split(".")
    instances = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")]
    if not instances:
        return prefix + "(own)"
    last = instances[0]
    if parts[last] in CONTAINERS and len(instances) > 1:
        last = instances[1]
    return prefix + ".".join(parts[:last + 1])


def folded(unit):
    return re.sub(r"^u_antenna\d+(/|$)", r"u_antenna*\1", unit)


def copies_text(copies):
    if not copies:
        return "-"
    if copies == list(range(copies[0], copies[-1] + 1)) and len(copies) > 2:
        return f"{copies[0]}-{copies[-1]}"
    return ",".join(map(str, copies))


def copy_of(unit):
    match = re.match(r"^u_antenna(\d+)", unit)
    return int(match[1]) if match else None


# TABLES
# The parts of the arrival, then of the required time but the uncertainty, as the table's columns.
COLUMNS = {"launch": "launch", "external": "input", "logic": "cells", "wire": "wires", "capture": "capture",
           "pessimism": "CRPR", "check": "check"}


def table(rows, timing):
    groups = defaultdict(list)
    for row in rows:
        if timing == "flat":
            groups[f"{folded(row['start_unit'])} -> {folded(row['end_unit'])}"].append(row)
        else:
            groups[f"{row['start_unit']} -> {row['end_unit']}"].append(row)
    lines = []
    header = f"{'path (start unit -> end unit)':58s} {'ends':>5s} {'worst':>8s} {'TNS':>9s}" + \
        "".join(f" {title:>7s}" for title in COLUMNS.values())
    if timing == "flat":
        header += f" {'crossing':>8s}  copies"
    lines.append(header)
    for key, members in sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1])):
        count = len(members)
        line = f"{key:58s} {count:5d} {min(row['slack'] for row in members):8.1f} {sum(row['slack'] for row in members):9.1f}"
        line += "".join(f" {sum(row[column] for row in members) / count:7.1f}" for column in COLUMNS)
        if timing == "flat":
            copies = sorted({copy for row in members for copy in (copy_of(row["start_unit"]), copy_of(row["end_unit"]))
                             if copy is not None})
            line += f" {sum(1 for row in members if row['crossings']):8d}  {copies_text(copies)}"
        lines.append(line)
    return lines


# CLASSIFICATION
def classify(timing, report, period, out, record):
    figures, failing_lines, worst_lines, class_lines = sections(report, timing)
    notes = []
    failing = blocks(failing_lines, notes)
    worst = blocks(worst_lines, notes)
    if len(failing) != figures["failing"]:
        raise ReportError(f"{len(failing)} failing paths in the report, the session counted {figures['failing']}")
    if not worst:
        raise ReportError("no worst paths")
    rows = []
    for number, lines in enumerate(failing + worst, 1):
        try:
            path = parse_path(lines)
        except ReportError as error:
            name = next((line.split(":", 1)[1].split()[0] for line in lines if line.startswith("Endpoint:")), "?")
            raise ReportError(f"path {number} to {name}: {error}")
        path["start_unit"] = unit_of(path["start"], path["start_kind"], timing)
        path["end_unit"] = unit_of(path["end"], path["end_kind"], timing)
        path["crossings"] = ""
        rows.append(path)
    failing_rows, worst_rows = rows[:len(failing)], rows[len(failing):]

    # The period as timed
    spans = {round(row["capture_edge"] - row["launch_edge"], 2) for row in rows
             if row["launch_clock"] == "core_clk" and row["capture_clock"] == "core_clk"}
    bounds = {round(row["capture_edge"], 2) for row in rows if row["capture_clock"] == "max_delay"}
    if spans != {float(period)} or not bounds <= {float(period)}:
        raise ReportError(f"core_clk paths span {sorted(spans)} ps and bounds are {sorted(bounds)} ps, not {period}")

    # Classes and crossings in flat timing
    if timing == "flat":
        classes = {}
        for line in class_lines:
            fields = line.split("\t")
            if len(fields) != 3:
                raise ReportError(f"unread class line '{line}'")
            classes[fields[0]] = fields
        for row in failing_rows:
            if row["end_pin"] not in classes:
                raise ReportError(f"no class for the failing endpoint {row['end_pin']}")
            row["class"], row["crossings"] = classes[row["end_pin"]][1:]
        if len(classes) != len(failing_rows):
            raise ReportError(f"{len(classes)} class lines for {len(failing_rows)} failing paths")

    # Figures against the paths
    tns = sum(row["slack"] for row in failing_rows if row["slack"] < 0)
    if abs(tns - figures["tns"]) > 0.01 * len(failing_rows) + 0.01:
        raise ReportError(f"the failing paths sum to {tns:.2f} ps, the session's TNS is {figures['tns']:.2f}")
    if abs(min(row["slack"] for row in failing_rows + worst_rows[:1]) - figures["wns"]) > 0.01:
        raise ReportError(f"the worst path's slack is not the session's WNS {figures['wns']:.2f}")

    # Outputs
    fields = ["end_pin", "start", "start_unit", "end_unit", "group", "slack", "launch_clock", "launch_edge", "launch",
              "external", "logic", "wire", "arrival", "capture_clock", "capture_edge", "capture", "uncertainty",
              "pessimism", "check_kind", "check", "required", "class", "crossings"]
    with open(out / f"endpoints_{timing}.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields, delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        writer.writerows({key: round(value, 2) if isinstance(value, float) else value for key, value in row.items()}
                         for row in failing_rows)
    with open(out / f"worst_paths_{timing}.txt", "w") as handle:
        for number, (row, lines) in enumerate(zip(worst_rows, worst), 1):
            if number > WORST_PATHS:
                break
            handle.write(f"{timing} path {number}: slack {row['slack']:.2f} ps, {row['start']} -> {row['end']}\n\n")
            handle.write("\n".join(lines) + "\n\n")

    summary = [f"{timing} at {period} ps: WNS {figures['wns']:+.1f} ps, TNS {figures['tns']:.1f} ps, "
               f"{figures['failing']} failing endpoints of {figures['endpoints']}"]
    if failing_rows:
        summary += table(failing_rows, timing)
        means = {title: sum(row[column] for row in failing_rows) / len(failing_rows) for column, title in COLUMNS.items()}
        summary.append(f"{timing} mean of the failing paths: " + ", ".join(f"{title} {value:.1f}" for title, value in means.items())
                       + f" ps, uncertainty {sum(row['uncertainty'] for row in failing_rows) / len(failing_rows):.1f} ps")
    for number, row in enumerate(worst_rows[:WORST_PATHS], 1):
        summary.append(f"{timing} worst {number}: {row['slack']:+.2f} ps {row['start']} -> {row['end_pin']} "
                       f"(launch {row['launch']:.1f}, input {row['external']:.1f}, cells {row['logic']:.1f}, "
                       f"wires {row['wire']:.1f}, capture {row['capture']:.1f}, uncertainty {row['uncertainty']:.1f}, "
                       f"{row['check_kind'] or 'check'} {row['check']:.1f}, required {row['required']:.1f})"
                       + (f" crosses {row['crossings']}" if row["crossings"] else ""))
    summary += [f"{timing} note: {note}" for note in dict.fromkeys(notes)]
    print("\n".join(summary))

    # Against the record
    level = RECORD_LEVELS.get(timing)
    if record and level and abs(record.get((level, "period_ns"), 0) * 1000 - period) < 0.5:
        if (level, "setup_slack_ns") not in record:
            raise ReportError(f"the record has no setup_slack_ns of {level}")
        expected = record[level, "setup_slack_ns"] * 1000
        check(abs(figures["wns"] - expected) <= RECORD_TOLERANCE,
              f"{timing} at the record's period: WNS {figures['wns']:+.2f} ps, {expected:+.2f} ps in the record "
              f"({figures['wns'] - expected:+.2f}, at most {RECORD_TOLERANCE:g})")
    return summary


def read_record(path):
    record = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                record[row["name"], row["figure"]] = float(row["value"])
            except ValueError:
                pass
    return record


def main():
    parser = argparse.ArgumentParser(description="Failing setup endpoints at a core period, classed by unit, with each "
                                                 "worst path split into clock latency, cells and wires")
    parser.add_argument("mode", choices=["constraints", "classify"])
    parser.add_argument("--period", type=int, required=True, help="core period in ps")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", type=Path, default=Path("constraints"), help="constraints: the folder copied from")
    parser.add_argument("--paths", action="append", default=[], metavar="TIMING=FILE",
                        help=f"classify: a session's report, TIMING one of {', '.join(TIMINGS)}")
    parser.add_argument("--record", help="classify: sign-off record whose slack the partition and top must give at its period")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    if arguments.mode == "constraints":
        try:
            write_constraints(arguments.period, arguments.out, arguments.source)
        except OSError as error:
            check(False, f"constraints: {error}")
        return 1 if failures else 0

    try:
        record = read_record(arguments.record) if arguments.record else {}
    except (OSError, KeyError) as error:
        check(False, f"record {arguments.record} not read: {error}")
        record = {}
    reports = [item.split("=", 1) for item in arguments.paths]
    if not check(reports and all(len(item) == 2 and item[0] in TIMINGS for item in reports),
                 f"reports named: {', '.join(arguments.paths) or 'none'}"):
        return 1
    summary = []
    for timing, report in reports:
        try:
            summary += classify(timing, report, arguments.period, arguments.out, record) + [""]
        except (OSError, ReportError) as error:
            check(False, f"{timing}: {error}")
    (arguments.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"timing_at_period: {len(reports)} timings at {arguments.period} ps, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
