#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_floorplan import read_settings

PARTITIONS = ("pfc_antenna", "pfc_antenna_1ghz")
TOPS = ("yass_pfc", "yass_pfc_one_lane", "yass_pfc_1ghz")
MODES = ("func", "shift")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SLACK_TOLERANCE = 2.0                  # ps, view timing against sign-off
PORT_TOLERANCE = 5.0                   # ps, each Liberty against timing of its netlist
SESSION_TIMEOUT = 3600                 # s
SCRIPT = Path(__file__).with_suffix(".tcl")

# The context session keeps what applies at the top's pins, derates included: the timer applies them to
# the Liberty's arcs as it does to the cells in flat timing.
CONTEXT_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_clock_groups", "set_timing_derate",
}
REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")

failures = []


def check(ok, what):
    print(f"{'PASS' if ok else 'FAIL'} {what}")
    if not ok:
        failures.append(what)
    return ok


class SessionError(Exception):
    pass


# SESSIONS
class Timer:
    def __init__(self, command, platform, work):
        self.command = shlex.split(command)
        self.work = work
        self.libraries = {corner: cell_libraries(platform, corner, work / "liberty") for corner in CORNERS}

    def run(self, name, step, corner, design, netlists, sdc, spef="", libraries=(), partition_spef="", references=""):
        """Runs one bare timing session and returns its result lines, split into words."""
        env = dict(os.environ, STEP=step, CELL_LIBS=" ".join(map(str, self.libraries[corner])), DESIGN=design,
                   NETLISTS=" ".join(map(str, netlists)), SDC=str(sdc), SPEF=str(spef), BLOCK_LIBS=" ".join(map(str, libraries)),
                   PARTITION_SPEF=str(partition_spef), REFERENCE_PINS=str(references))
        log = self.work / f"{name}.log"
        with open(log, "w") as handle:
            try:
                status = subprocess.run(self.command + [str(SCRIPT)], env=env, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=SESSION_TIMEOUT).returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                raise SessionError(f"{name}: {error}")
        lines = [line.split() for line in log.read_text(errors="replace").splitlines()]
        if status != 0 or ["done"] not in lines:
            raise SessionError(f"{name}: the session stopped (exit {status}), see {log}")
        return [words for words in lines if words and words[0] in ("slack", "port", "reference", "copies")]


def cell_libraries(platform, corner, folder):
    """The kit's Liberty files of a corner. The clock gates' arcs carry a 'when' that stops the timer
    from passing the clock while the scan enable is held, which leaves the gated registers untimed.
    Sign-off times them, so the sequential files are read from copies without it."""
    folder.mkdir(parents=True, exist_ok=True)
    found = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            files = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*"))
            if not files:
                raise OSError(f"no {group} {flavour} Liberty at {corner} in {platform}")
            if group == "SEQ":
                copy = folder / files[0].name
                opener = gzip.open if files[0].suffix == ".gz" else open
                with opener(files[0], "rt") as handle:
                    text = re.sub(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$', "", handle.read(), flags=re.M)
                copy = copy.with_suffix("") if copy.suffix == ".gz" else copy
                if not copy.is_file() or copy.read_text() != text:
                    copy.write_text(text)
                files[0] = copy
            found.append(files[0])
    found += [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    return found


def design_of(level):
    """The module of a level, from its design file."""
    return json.loads(Path(f"designs/{level}.json").read_text())["top"]


def number(text):
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


# SIGN-OFF FIGURES
def signoff_figures(report):
    figures = json.loads(Path(report).read_text())["figures"]
    return {(mode, corner, check): figures.get(f"{check}_slack_{mode}_{corner}_ns")
            for mode in MODES for corner in CORNERS for check in ("setup", "hold")}


# HANDED-OVER CONSTRAINTS
def sdc_lines(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def instances_of(netlist):
    text = Path(netlist).read_text()
    return {name.lstrip("\\"): master
            for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)}


def check_standalone(level, mode, sdc, instances):
    lines = sdc_lines(sdc)
    sourced = [line for line in lines if re.search(r"^source\b|at_mean_arrival|mean_clock_arrival", line)]
    pins = sorted({pin for line in lines for pin in REFERENCE.findall(line)})
    strangers = [pin for pin in pins if not re.match(r"(SDF|DFF)", instances.get(pin.rsplit("/", 1)[0], ""))
                 or not pin.endswith("/CLK")]
    check(not sourced and pins and not strangers,
          f"constraints {level} {mode}: stand alone, budgets count from {len(pins)} register clock pins of the netlist"
          f"{f', sources {sourced[:2]}' if sourced else ''}{f', unknown pins {strangers[:4]}' if strangers else ''}")
    return pins


def context_constraints(sdc, arrivals, out):
    """The handed-over constraints for the Liberty cell alone. A budget that counts from a register's clock
    pin counts from the clock's edge instead, with that pin's arrival added to an input delay or taken
    from an output delay: the late arrival for -max and the early one for -min, as flat timing reads it."""
    written, unresolved = [], []
    for line in sdc_lines(sdc):
        command = line.split()[0]
        if command not in CONTEXT_COMMANDS:
            continue
        found = REFERENCE.search(line)
        if not found:
            if re.search(r"get_(pins|cells|nets)\b", line):
                unresolved.append(line)
            else:
                written.append(line)
            continue
        pin = found[1]
        if pin not in arrivals:
            unresolved.append(line)
            continue
        late, early = arrivals[pin]
        words = REFERENCE.sub("", line).split()
        sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
        for side in sides:
            shifted = list(words)
            arrival = late if side == "max" else early
            shifted[1] = f"{float(words[1]) + (arrival if command == 'set_input_delay' else -arrival):.6f}"
            if f"-{side}" not in shifted:
                shifted.insert(2, f"-{side}")
            written.append(" ".join(shifted))
    Path(out).write_text("\n".join(written) + "\n")
    return unresolved


def compared_constraints(sdc, out):
    """The functional constraints as both sessions of the Liberty comparison read them, and the bounds
    that lost -ignore_clock_latency on the way."""
    text = Path(sdc).read_text().replace("\\\n", " ")
    bounds = [line for line in text.splitlines() if line.startswith("set_max_delay") and "-ignore_clock_latency" in line]
    Path(out).write_text(text.replace(" -ignore_clock_latency", ""))
    return [" ".join(re.findall(r"get_(?:ports|clocks) \{([^}]*)\}", line)) for line in bounds]


def context_netlist(level, netlist, out):
    """A design that holds the level's Liberty cell alone, with the level's own ports."""
    design = design_of(level)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(netlist).read_text(), flags=re.S)
    module = re.search(rf"^module\s+{design}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{netlist} has no module {design}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", module[2], re.M)
    names = [name.strip() for _, _, group in declarations for name in group.split(",")]
    lines = [f"module {level}_context ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{group.strip()};" for direction, width, group in declarations]
    lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def port_slacks(lines):
    slacks = {}
    for words in lines:
        if words[0] == "port" and len(words) == 4:
            slacks[words[1].replace("\\", "")] = tuple(math.inf if value.upper() == "INF" else number(value) for value in words[2:])
    return slacks


# LAYOUT
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin, in_obstruction, layer = None, False, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"use": "SIGNAL", "shapes": []})
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if in_obstruction:
                macro["obstructions"].append((layer, box))
            elif pin:
                pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and pin is not None and len(words) > 1 and macro["pins"].get(words[1]) is pin:
            pin = None
    if macro["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return macro


def uncovered(box, shapes):
    """What is left of a box after the shapes are taken away, as boxes."""
    left = [box]
    for shape in shapes:
        pieces = []
        for x0, y0, x1, y1 in left:
            if shape[2] <= x0 or shape[0] >= x1 or shape[3] <= y0 or shape[1] >= y1:
                pieces.append((x0, y0, x1, y1))
                continue
            if shape[0] > x0:
                pieces.append((x0, y0, shape[0], y1))
            if shape[2] < x1:
                pieces.append((shape[2], y0, x1, y1))
            middle = (max(x0, shape[0]), min(x1, shape[2]))
            if shape[1] > y0:
                pieces.append((middle[0], y0, middle[1], shape[1]))
            if shape[3] < y1:
                pieces.append((middle[0], shape[3], middle[1], y1))
        left = [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]
    return left


def literal(pattern):
    """A Tcl port pattern for fnmatch, in which brackets are a bus index and not a set."""
    return "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)


def planned_spans(settings, width, partition_size):
    """Edge and x span of each pin group, worked out as the top's floorplan places them."""
    margin = float(settings["core_margin"])
    channel = float(settings["channel"])
    partition_width = partition_size[0]
    pitch_x = 0.432 * math.floor((partition_width + channel) / 0.432)
    array_width = 3 * pitch_x + partition_width
    array_x = 0.432 * round((width - array_width) / 2 / 0.432)
    keepout_west = width - float(settings["keepout"][0])

    def north(shares):
        return (max(margin, float(shares[0]) * width), float(shares[1]) * width)

    groups = []
    for antenna in range(8):
        west = array_x + (antenna // 2) * pitch_x + (antenna % 2) * partition_width / 2
        groups.append((f"fft{antenna}_*", ["south", west, west + partition_width / 2], [f"fft{antenna}_*"]))
    groups.append(("MAC-side group", ["north", *north(settings["mac_pin_span"])], settings["pins_mac"]))
    for column in range(4):
        west = array_x + column * pitch_x
        east = min(west + partition_width, keepout_west - margin)
        chains = [2 * column, 2 * column + 1]
        groups.append((f"scan chains {chains[0]} and {chains[1]}", ["north", west, east],
                       [f"scan_{side}[{chain}]" for chain in chains for side in ("in", "out")]))
    groups.append(("core group", ["north", *north(settings["core_pin_span"])], settings["pins_core"]))
    groups.append(("core_clk", ["north", *north(settings["clock_pin_span"])], ["core_clk"]))
    return groups


def check_top_layout(level, lef_path, partition_lef, settings_path, gds_path, partition_cell):
    settings = read_settings(settings_path)
    for key in ("pins_mac", "pins_core", "keepout", "keepout_layers"):
        if isinstance(settings.get(key), str):
            settings[key] = [settings[key]]
    lef = read_lef(lef_path)
    width, height = lef["size"]
    size = [float(value) for value in settings["keepout"]]
    keepout = (width - size[0], height - size[1], width, height)

    # KEEP-OUT
    for layer in settings["keepout_layers"]:
        left = uncovered(keepout, [box for shape_layer, box in lef["obstructions"] if shape_layer == layer])
        check(not left, f"lef {level}: obstruction over the north-east keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to "
              f"({width:.2f}, {height:.2f}) on {layer}{f', open at {left[:2]}' if left else ''}")
    inside = sorted({name for name, pin in lef["pins"].items() for layer, box in pin["shapes"]
                     if pin["use"] not in ("POWER", "GROUND") and layer in settings["keepout_layers"]
                     and box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]})
    check(not inside, f"lef {level}: no signal pin inside the keep-out{f', but {inside[:4]}' if inside else ''}")

    # PINS
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = set()
    for label, (edge, west, east), patterns in planned_spans(settings, width, read_lef(partition_lef)["size"]):
        names = sorted(name for name in signals if any(fnmatch.fnmatchcase(name, literal(pattern)) for pattern in patterns))
        wrong = []
        for name in names:
            boxes = [box for _, box in signals[name]["shapes"]]
            x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes) if boxes else -1
            on_edge = boxes and all(box[1] <= 1e-3 for box in boxes) if edge == "south" else \
                boxes and all(box[3] >= height - 1e-3 for box in boxes)
            if not on_edge or not west - 1e-3 <= x <= east + 1e-3:
                wrong.append(f"{name} at {x:.2f}")
        placed.update(names)
        check(names and not wrong, f"lef {level}: {label}, {len(names)} pins on the {edge} edge from {west:.2f} to {east:.2f} um"
              f"{f', not {wrong[:4]}' if wrong else ''}")
    stray = sorted(set(signals) - placed)
    check(not stray, f"lef {level}: every one of {len(signals)} signal pins in a planned group{f', not {stray[:6]}' if stray else ''}")

    # GDS
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(gds_path))
        top = layout.cell(design_of(level))
        partition = layout.cell(partition_cell)
        copies = sum(instance.cell.name == partition_cell for instance in top.each_inst()) if top else 0
        drawn = partition is not None and not partition.is_empty()
        check(copies == 8 and drawn, f"gds {level}: {copies} placements of a drawn {partition_cell} ({'drawn' if drawn else 'empty'})")
    except (ImportError, OSError, RuntimeError) as error:
        check(False, f"gds {level}: {gds_path} not read: {error}")


# TIMING
def compare_slacks(level, mode, corner, lines, figures):
    found = {words[1]: (number(words[2]), words[3]) for words in lines if words[0] == "slack"}
    for kind in ("setup", "hold"):
        expected = figures.get((mode, corner, kind))
        if kind not in found or expected is None:
            check(False, f"slack {level} {mode} {corner} {kind}: {'no sign-off figure' if expected is None else 'no figure from the views'}")
            continue
        value, endpoint = found[kind]
        off = value - expected * 1000
        check(abs(off) <= SLACK_TOLERANCE, f"slack {level} {mode} {corner} {kind}: {value:.1f} ps from the views, "
              f"{expected * 1000:.1f} ps at sign-off ({off:+.2f} ps, at most {SLACK_TOLERANCE:g}), at {endpoint}")


def compare_ports(level, corner, flat, context, clocks, table):
    rows = []
    for port in sorted(set(flat) | set(context)):
        if port in clocks:
            continue
        flat_slacks = flat.get(port, (math.nan, math.nan))
        context_slacks = context.get(port, (math.nan, math.nan))
        rows.append((port, flat_slacks, context_slacks))
    with open(table, "w") as handle:
        handle.write("port\tflat setup\tliberty setup\tflat hold\tliberty hold\n")
        for port, flat_slacks, context_slacks in rows:
            handle.write(f"{port}\t{flat_slacks[0]}\t{context_slacks[0]}\t{flat_slacks[1]}\t{context_slacks[1]}\n")
    for index, kind in enumerate(("setup", "hold")):
        timed, worst, wrong, within = 0, (0.0, None), [], 0
        for port, flat_slacks, context_slacks in rows:
            expected, value = flat_slacks[index], context_slacks[index]
            if math.isinf(expected) and math.isinf(value):
                continue
            if math.isnan(expected) or math.isnan(value) or math.isinf(expected) != math.isinf(value):
                wrong.append((-math.inf, f"{port} flat {expected} against {value}"))
                continue
            timed += 1
            off = value - expected
            if abs(off) > abs(worst[0]):
                worst = (off, port)
            if abs(off) > PORT_TOLERANCE:
                wrong.append((-abs(off), f"{port} {off:+.1f}"))
            else:
                within += 1
        wrong = [text for _, text in sorted(wrong)]
        check(timed and not wrong, f"liberty {level} {corner} {kind}: {within} of {timed} timed ports within {PORT_TOLERANCE:g} ps "
              f"of {'its netlist' if level in PARTITIONS else 'flat timing'}, worst {worst[1]} {worst[0]:+.2f} ps"
              f"{f', not {wrong[:6]}' if wrong else ''}")


def main():
    parser = argparse.ArgumentParser(description="The hand-off views in a bare timing session, against sign-off and flat timing")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--signoff", default="build/signoff", type=Path)
    parser.add_argument("--platform", default="build/platform/asap7", type=Path)
    parser.add_argument("--settings", help="a top's settings file (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--work", default="build/checks/views", type=Path)
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit", help="the bare timing session's command")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--level", action="append", choices=[*PARTITIONS, *TOPS], help=f"default: {PARTITIONS[0]} and {TOPS[0]}")
    parser.add_argument("--partition", choices=PARTITIONS,
                        help="the partition whose views the tops hold, when it is not given by --level")
    parser.add_argument("--only", action="append", choices=["slack", "liberty", "layout"], help="default: all")
    parser.add_argument("--replace", action="append", default=[], metavar="VIEW=FILE",
                        help="read FILE in place of the view of that name, such as pfc_antenna_func.sdc")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="read a level's sign-off figures from FILE in place of SIGNOFF/LEVEL/report.json")
    arguments = parser.parse_args()
    levels = arguments.level or [PARTITIONS[0], TOPS[0]]
    partitions = sorted({level for level in levels if level in PARTITIONS} | ({arguments.partition} if arguments.partition else set()))
    if len(partitions) > 1:
        parser.error(f"the tops hold one partition, not {' and '.join(partitions)}")
    if not partitions and any(level in TOPS for level in levels):
        parser.error("a top needs its partition, by --level or --partition")
    partition = partitions[0] if partitions else None
    reports = dict(item.split("=", 1) for item in arguments.report)
    parts = arguments.only or ["slack", "liberty", "layout"]
    arguments.work.mkdir(parents=True, exist_ok=True)
    replaced = dict(item.split("=", 1) for item in arguments.replace)
    try:
        timer = Timer(arguments.timer, arguments.platform.resolve(), arguments.work)
    except OSError as error:
        check(False, f"libraries: {error}")
        print(f"check_views: {len(failures)} failed")
        return 1

    def view(level, name):
        return Path(replaced.get(name, arguments.build / level / "views" / name))

    missing = [str(view(level, f"{level}{suffix}")) for level in levels
               for suffix in [".v", ".lef", ".gds"] + [f"_{mode}.sdc" for mode in MODES]
               + [f"_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
               + [f"_{corner}.spef" for corner in CORNERS] + [f"_{name}.lib" for name in CORNERS.values()]
               if not view(level, f"{level}{suffix}").is_file()]
    if not check(not missing, f"views: every view of {' and '.join(levels)} present{f', not {missing[:4]}' if missing else ''}"):
        print(f"check_views: {len(failures)} failed")
        return 1

    # CONSTRAINTS
    references = {}
    for level in levels:
        instances = instances_of(view(level, f"{level}.v"))
        for mode in MODES:
            references[level, mode] = check_standalone(level, mode, view(level, f"{level}_{mode}.sdc"), instances)
            for corner in CORNERS:
                check_standalone(level, f"{mode} {corner}", view(level, f"{level}_{mode}_{corner}.sdc"), instances)

    # SESSIONS
    # The reference sessions take longest and go first. The context sessions need their reference arrivals.
    jobs = {}
    compared = {}
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        if "liberty" in parts:
            for level in levels:
                pins = arguments.work / f"{level}_references.txt"
                pins.write_text("\n".join(references[level, "func"]) + "\n")
                compared[level] = arguments.work / f"{level}_compared.sdc"
                latency_free = compared_constraints(view(level, f"{level}_func.sdc"), compared[level])
                if latency_free:
                    print(f"note: liberty {level}: {len(latency_free)} set_max_delay bounds read without -ignore_clock_latency in both "
                          f"sessions, since the Liberty's arcs hold the block's clock tree ({'; '.join(latency_free)})")
                netlists = [view(partition, f"{partition}.v")] + ([] if level == partition else [view(level, f"{level}.v")])
                for corner in CORNERS:
                    jobs["flat", level, corner] = pool.submit(
                        timer.run, f"flat_{level}_{corner}", "flat", corner, design_of(level), netlists, compared[level],
                        spef=view(level, f"{level}_{corner}.spef"),
                        partition_spef="" if level == partition else view(partition, f"{partition}_{corner}.spef"),
                        references=pins)
        if "slack" in parts:
            for level in levels:
                for mode in MODES:
                    for corner, library in CORNERS.items():
                        libraries = [] if level == partition else [view(partition, f"{partition}_{library}.lib")]
                        jobs["slack", level, mode, corner] = pool.submit(
                            timer.run, f"slack_{level}_{mode}_{corner}", "slack", corner, design_of(level),
                            [view(level, f"{level}.v")],
                            view(level, f"{level}_{mode}_{corner}.sdc"), spef=view(level, f"{level}_{corner}.spef"),
                            libraries=libraries)

        if "liberty" in parts:
            for level in levels:
                netlist = arguments.work / f"{level}_context.v"
                context_netlist(level, view(level, f"{level}.v"), netlist)
                for corner in CORNERS:
                    try:
                        arrivals = {words[1]: (number(words[2]), number(words[3])) for words in jobs["flat", level, corner].result()
                                    if words[0] == "reference" and len(words) == 4 and words[2] != "missing"}
                    except (SessionError, ValueError) as error:
                        jobs["context", level, corner] = error
                        continue
                    sdc = arguments.work / f"{level}_context_{corner}.sdc"
                    unresolved = context_constraints(compared[level], arrivals, sdc)
                    check(not unresolved, f"liberty {level} {corner}: every port constraint given to the Liberty cell"
                          f"{f', not {unresolved[:2]}' if unresolved else ''}")
                    jobs["context", level, corner] = pool.submit(
                        timer.run, f"context_{level}_{corner}", "context", corner, f"{level}_context", [netlist], sdc,
                        libraries=[view(level, f"{level}_{CORNERS[corner]}.lib")])

    # SLACK AGAINST SIGN-OFF
    if "slack" in parts:
        for level in levels:
            report = Path(reports.get(level, arguments.signoff / level / "report.json"))
            try:
                figures = signoff_figures(report)
            except (OSError, ValueError, KeyError) as error:
                check(False, f"slack {level}: {report} not read: {error}")
                continue
            for mode in MODES:
                for corner in CORNERS:
                    try:
                        compare_slacks(level, mode, corner, jobs["slack", level, mode, corner].result(), figures)
                    except (SessionError, ValueError) as error:
                        check(False, f"slack {level} {mode} {corner}: {error}")

    # LIBERTY AGAINST TIMING OF THE NETLIST
    # The partition's Liberty against its own netlist and parasitics, the top's against flat timing of the
    # top with every partition copy in its netlist.
    if "liberty" in parts:
        for level in levels:
            clocks = set(re.findall(r"create_clock\s.*\[get_ports \{?([^}\]\s]+)", view(level, f"{level}_func.sdc").read_text()))
            for corner in CORNERS:
                try:
                    flat = jobs["flat", level, corner].result()
                    if level != partition:
                        copies = [int(words[1]) for words in flat if words[0] == "copies"]
                        check(copies == [8], f"liberty {level} {corner}: flat timing with {copies[0] if copies else 'no'} copies of {design_of(partition)}")
                    missing = [words[1] for words in flat if words[0] == "reference" and words[2:] == ["missing"]]
                    check(not missing, f"liberty {level} {corner}: every reference pin found in the netlist"
                          f"{f', not {missing[:3]}' if missing else ''}")
                    context = jobs["context", level, corner]
                    if isinstance(context, Exception):
                        raise context
                    compare_ports(level, corner, port_slacks(flat), port_slacks(context.result()), clocks,
                                  arguments.work / f"{level}_ports_{corner}.tsv")
                except (SessionError, ValueError) as error:
                    check(False, f"liberty {level} {corner}: {error}")

    # ABSTRACT AND GDS
    for level in levels:
        if "layout" not in parts or level == partition:
            continue
        try:
            check_top_layout(level, view(level, f"{level}.lef"), view(partition, f"{partition}.lef"),
                             arguments.settings or f"flow/{level}/settings.tcl", view(level, f"{level}.gds"), design_of(partition))
        except (OSError, ValueError, KeyError, IndexError) as error:
            check(False, f"lef {level}: not read: {error}")

    print(f"check_views: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
