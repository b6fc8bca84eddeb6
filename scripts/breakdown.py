#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "pfc_antenna"
TOPS = ("yass_pfc", "yass_pfc_one_lane")
PARTITIONS = (PARTITION, "pfc_antenna_1ghz")
PARTITION_OF = {"yass_pfc_1ghz": "pfc_antenna_1ghz"}
STAGES = {level: ("floorplan", "place", "cts", "route", "eco", "final")
          for level in (*PARTITIONS, *TOPS, "yass_pfc_1ghz")}
# The top has had an ECO stage since release 1.1, and its earlier layouts are read without it.
OPTIONAL_STAGES = {"yass_pfc": ("eco",)}
POWER_TOLERANCE_MW = 0.05
AREA_TOLERANCE_UM2 = 0.01

# CLASSES
# Key, title, power group and whether sign-off's cell_area_um2 and placed_cells count the class.
# Free spare cells load no functional net and draw leakage alone, so they are a group of their own with
# their tie cells. A spare that a fix has wired in is classed by its function. Sign-off counts the spare
# flops in sequential_power_mw, so that figure is checked against registers and free spare flops.
CLASSES = (
    ("logic", "logic from synthesis", "Combinational logic", True),
    ("rebuilt", "logic rebuilt by repair", "Combinational logic", True),
    ("tie", "tie cells", "Combinational logic", True),
    ("register", "registers", "Registers", True),
    ("clock_gate", "clock gates", "Clock tree", True),
    ("clock_tree", "clock-tree buffers", "Clock tree", True),
    ("macro_clock", "macro clock buffers", "Clock tree", True),
    ("port_buffer", "port buffers", "Buffers and hold cells", True),
    ("scan_stitch", "scan-stitch buffers", "Buffers and hold cells", True),
    ("placement_repair", "repair buffers (timing-driven placement)", "Buffers and hold cells", True),
    ("repair", "repair buffers", "Buffers and hold cells", True),
    ("hold", "hold cells", "Buffers and hold cells", True),
    ("spare", "spare cells", "Spare cells", True),
    ("unclassified", "unclassified", "Unclassified", True),
    ("macro", "macros (Liberty)", "Macros by Liberty", False),
    ("partition", "partitions", "Partitions", False),
    ("fill", "fill and decap", "Fill, decap and taps", False),
    ("tap", "tap and end cells", "Fill, decap and taps", False),
)
TITLE = {key: title for key, title, _, _ in CLASSES}
GROUP = {key: group for key, _, group, _ in CLASSES}
COUNTED = {key for key, _, _, counted in CLASSES if counted}
ORDER = {key: index for index, (key, _, _, _) in enumerate(CLASSES)}
GROUPS = ("Macro estimates (configuration)", "Macros by Liberty", "Partitions", "Clock tree", "Registers",
          "Combinational logic", "Buffers and hold cells", "Spare cells", "Fill, decap and taps", "Unclassified")

FLAVOUR = re.compile(r"_(SL|L|R)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
REPAIR_NAME = re.compile(r"^(rebuffer|max_length|load_slew|fanout|wire|split)\d+$")
REBUILT_NAME = re.compile(r"^(remap|clone)\d+$")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam"}


class Failure(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Failure(f"missing input {path}")
    return Path(path)


def key_of(name):
    return name.replace("\\", "")


# Names that plain_names renames in the clock-tree stage (a bracket without a backslash before it).
def plain_key(raw):
    if re.search(r"(^|[^\\])[][]", raw):
        return key_of(raw.replace("[", "_").replace("]", "_"))
    return None


# INPUTS
def read_netlist(path):
    text = need(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Failure(f"{path}: expected a single flat module")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in KEYWORDS:
            continue
        key = name[1:] if name.startswith("\\") else name
        if key in cells:
            raise Failure(f"{path}: instance {key} appears twice")
        cells[key] = (name, master)
    if not cells:
        raise Failure(f"{path}: no instances found")
    return cells


def read_def(path):
    """The components of a DEF, and the nets on the pins of its spare cells."""
    declared = None
    cells = {}
    statement = []
    with need(path).open() as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise Failure(f"{path}:{number}: component not understood: {' '.join(statement)[:80]}")
            raw, master = statement[1], statement[2]
            if key_of(raw) in cells:
                raise Failure(f"{path}:{number}: instance {raw} appears twice")
            cells[key_of(raw)] = (raw, master)
            statement = []
        else:
            raise Failure(f"{path}: no complete COMPONENTS section")
        if statement:
            raise Failure(f"{path}: unterminated component at END COMPONENTS")
        if len(cells) != declared:
            raise Failure(f"{path}: COMPONENTS declares {declared} and lists {len(cells)}")

        # Only the connections, which come before the first property of a net.
        spare_pins = defaultdict(dict)
        net, section = None, False
        for line in handle:
            if not section:
                section = re.match(r"NETS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                net, words = key_of(words[1]), words[2:]
            if net is None:
                continue
            pins = words[:words.index("+")] if "+" in words else words
            for index in range(len(pins) - 3):
                if pins[index] == "(" and pins[index + 3] == ")" and SPARE.match(key_of(pins[index + 1])):
                    spare_pins[key_of(pins[index + 1])][pins[index + 2]] = net
            if "+" in words or words[-1:] == [";"]:
                net = None
        else:
            raise Failure(f"{path}: no complete NETS section")
    return cells, spare_pins


def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows, leakage_w = {}, {}
    with need(path).open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            raise Failure(f"{path}: header is not {' '.join(columns)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(columns):
                raise Failure(f"{where}: {len(row)} fields, expected {len(columns)}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise Failure(f"{where}: power is not a number: {row[2:]}") from None
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise Failure(f"{where}: negative or infinite power")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * total:
                raise Failure(f"{where}: total_w is not the sum of its parts")
            if row[0] in rows:
                raise Failure(f"{where}: instance {row[0]} appears twice")
            rows[row[0]] = (row[1], internal, total)
            leakage_w[row[0]] = leakage
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows, leakage_w


def read_figures(path, names):
    try:
        figures = json.loads(need(path).read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no figures ({error})") from None
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: figure {name} is missing")
    return figures


# The files that a configuration includes add up, as sign-off reads them, from the project's root.
def read_config(path):
    with need(path).open("rb") as handle:
        try:
            return tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: {error}") from None


def read_estimates(path):
    config = read_config(path)
    estimates = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        estimates.update(read_estimates(ROOT / name))
    if not all(isinstance(value, (int, float)) for value in estimates.values()):
        raise Failure(f"{path}: [power] macro_mw holds a value that is not a number")
    return estimates


def read_directions(folder):
    directions, macro, pin = defaultdict(dict), None, None
    for path in sorted(folder.glob("*.lef")):
        for line in path.open():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
    return directions


# A spare is free while every input is on its own cluster's tie nets and no output is on a net. The tie
# cells belong to their cluster.
def free_spares(cells, spare_pins, directions):
    free = set()
    for key, (_, master) in cells.items():
        found = SPARE.match(key)
        if not found:
            continue
        ties = {f"spare_{found[1]}_high", f"spare_{found[1]}_low"}
        pins = spare_pins.get(key, {})
        inputs = [pin for pin, way in directions.get(master, {}).items() if way == "INPUT"]
        outputs = [pin for pin, way in directions.get(master, {}).items() if way == "OUTPUT"]
        tied = inputs and all(pins.get(pin) in ties for pin in inputs)
        if found[2] in ("tiehi", "tielo") or tied and not any(pin in pins for pin in outputs):
            free.add(key)
    return free


def lef_folder(build):
    folders = [Path(build) / "platform/asap7/lef"]
    if "FLOW_HOME" in os.environ:
        folders.append(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef")
    for folder in folders:
        if folder.is_dir() and any(folder.glob("*.lef")):
            return folder
    raise Failure(f"no LEF files in {build}/platform/asap7/lef or $FLOW_HOME/platforms/asap7/lef")


def read_sizes(folder):
    sizes = defaultdict(set)
    for path in sorted(folder.glob("*.lef")):
        macro = None
        for line in path.open():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found[1]
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if found and macro:
                sizes[macro].add(float(found[1]) * float(found[2]))
                macro = None
    return sizes


# MACRO CLOCK PINS
def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


# Energy per clock transition (J) of each clock pin of a macro, the mean of its rise and fall tables.
def clock_energies(path, cell):
    text = need(path).read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*\"?(ff|pf)\"?\s*\)", text, re.I)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(mV|V)\"?", text)
    found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not (capacitance and voltage and found):
        raise Failure(f"{path}: no units or no cell {cell}")
    farad = float(capacitance[1]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[2].lower()]
    volt = float(voltage[1]) * {"mV": 1e-3, "V": 1.0}[voltage[2]]
    energies = {}
    try:
        body = block(text, found.start())
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block(body, pin.start())
            if not re.search(r"\bclock\s*:\s*true\b", pin_body):
                continue
            rise, fall = [], []
            for table in re.finditer(r"\b(rise|fall)_power\s*\([^)]*\)\s*\{", pin_body):
                values = re.search(r"values\s*\(([^)]*)\)", block(pin_body, table.start()))
                (rise if table[1] == "rise" else fall).extend(numbers(values[1]) if values else [])
            if not rise or not fall:
                raise ValueError(f"clock pin {pin[1]} has no rise and fall power")
            energies[pin[1]] = (sum(rise) / len(rise) + sum(fall) / len(fall)) / 2 * farad * volt * volt
    except ValueError as error:
        raise Failure(f"{path}: {error}") from None
    return energies


def read_activity(path, wanted):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    with need(path).open() as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line)
            if not found:
                raise Failure(f"{path}: line not understood: {line.strip()[:80]}")
            name = key_of(found[1])
            if name in wanted:
                rates[name] = float(found[2])
    return rates


def macro_clocks(signoff, level, power):
    macros = sorted(name for name, (cell, _, _) in power.items() if cell.startswith("fake"))
    if not macros:
        return []
    libraries = {}
    for path in sorted((Path(signoff) / level / "power").glob("*.lib")):
        for cell in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", path.read_text()):
            libraries.setdefault(cell, path)
    energies = {}
    for cell in sorted({power[name][0] for name in macros}):
        if cell not in libraries:
            raise Failure(f"no Liberty for {cell} in {signoff}/{level}/power")
        energies[cell] = clock_energies(libraries[cell], cell)
        if not energies[cell]:
            raise Failure(f"{libraries[cell]}: {cell} has no clock pin")
    wanted = {f"{name}.{pin}" for name in macros for pin in energies[power[name][0]]}
    rates = read_activity(Path(signoff) / level / "activity/activity.tcl", wanted)
    rows = []
    for name in macros:
        cell, internal, _ = power[name]
        pins = sorted(energies[cell])
        missing = [pin for pin in pins if f"{name}.{pin}" not in rates]
        if missing:
            raise Failure(f"no activity for {name} pins {', '.join(missing)}")
        watts = sum(energies[cell][pin] * rates[f"{name}.{pin}"] for pin in pins)
        if watts > internal * 1.001 + 1e-9:
            raise Failure(f"clock pins of {name} come to {watts * 1e3:.4f} mW, above its internal power")
        rows.append((name, cell, pins, max(rates[f"{name}.{pin}"] for pin in pins), watts * 1e3, internal * 1e3))
    return rows


# STAGES
def classify(stage, raw, master, spares=()):
    name = key_of(raw)
    if SPARE.match(name):
        if name in spares:
            return "spare"
        return "register" if SEQUENTIAL.match(master) else "logic"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("fake"):
        return "macro"
    if master == PARTITION:
        return "partition"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("ICG"):
        return "clock_gate"
    if SEQUENTIAL.match(master):
        return "register"
    if stage == "synth":
        return "logic"
    if stage == "floorplan" and re.match(r"^(input|output)\d+$", name):
        return "port_buffer"
    if stage == "place" and re.match(r"^scan_(in|out)\[\d+\]_buffer$", name):
        return "scan_stitch"

    # Timing-driven global placement keeps the buffers of its own repair passes under these names,
    # whereas repair_design names its buffers after the violation it repairs.
    if stage == "place" and re.match(r"^rebuffer\d+$", name):
        return "placement_repair"
    if stage == "cts" and re.match(r"^clk(buf|inv|load)_", name):
        return "clock_tree"
    # Buffers that the flow puts in front of partition clock pins and the estimate banks' writers.
    if stage in ("cts", "eco") and re.match(r"^(partition_clock|macro_launch)_\w+$", name):
        return "clock_tree"
    if stage == "cts" and re.match(r"^macro_clock_\w+$|^\w+_clock_buffer$", name):
        return "macro_clock"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if REPAIR_NAME.match(name):
        return "repair"
    if REBUILT_NAME.match(name):
        return "rebuilt"
    return "unclassified"


# A metal-only change keeps every cell of its base, so the patched level is traced from the netlist and
# stage DEFs of the base that sign-off judges it against ([frozen] start of its configuration), up to its
# own final DEF. The base's path is under the build folder.
def layout_files(arguments, level):
    folder = Path(arguments.build) / level
    start = read_config(Path(arguments.config) / f"{level}.toml").get("frozen", {}).get("start")
    if start:
        if not start.startswith("build/"):
            raise Failure(f"{level}: the base {start} is not under build/")
        base = (Path(arguments.build) / start[len("build/"):]).parent
    else:
        base = folder
    stages = [(stage, (folder if stage == "final" else base) / f"{stage}.def") for stage in STAGES[level]
              if stage not in OPTIONAL_STAGES.get(level, ()) or (base / f"{stage}.def").exists()]
    return base / "synth.v", stages


def trace(netlist, stage_files, directions):
    current = read_netlist(netlist)
    origin = {key: ("synth", classify("synth", raw, master)) for key, (raw, master) in current.items()}
    changes = [("synth", len(current), len(current), 0, 0, 0)]
    added_by = Counter(origin.values())
    stages = [stage for stage, _ in stage_files]
    for stage, path in stage_files:
        cells, spare_pins = read_def(path)
        spares = free_spares(cells, spare_pins, directions)
        renamed = {}
        if stage != stages[0]:
            for key in set(current) - set(cells):
                new = plain_key(current[key][0])
                if new in cells and new not in current:
                    renamed[key] = new
        for old, new in renamed.items():
            origin[new] = origin[old]
        added = [key for key in cells if key not in current and key not in renamed.values()]
        for key in added:
            origin[key] = (stage, classify(stage, *cells[key], spares))
            added_by[origin[key]] += 1
        # A spare keeps the stage that added it, and its class follows its connections.
        for key in cells:
            if SPARE.match(key) and key not in added:
                origin[key] = (origin[key][0], classify(stage, *cells[key], spares))
        removed = [key for key in current if key not in cells and key not in renamed]
        resized = sum(1 for key in cells if key in current and cells[key][1] != current[key][1])
        resized += sum(1 for old, new in renamed.items() if cells[new][1] != current[old][1])
        changes.append((stage, len(cells), len(added), len(removed), resized, len(renamed)))
        current = cells
    final = {key: (master, origin[key]) for key, (_, master) in current.items()}
    return final, changes, added_by


# LEVELS
def breakdown(arguments, level, partition_mw):
    build, signoff = Path(arguments.build), Path(arguments.signoff)
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "cell_area_um2",
             "placed_cells", "synth_cells", "logic_cells"]
    figures = read_figures(signoff / level / "report.json", names)
    power, leakage = read_power(signoff / level / "power/instances.tsv")
    estimates = read_estimates(Path(arguments.config) / f"{level}.toml")
    netlist, stage_files = layout_files(arguments, level)
    final, changes, added_by = trace(netlist, stage_files, read_directions(lef_folder(build)))
    in_use = Counter(kind for key, (_, (_, kind)) in final.items() if SPARE.match(key) and kind != "spare")

    stray = sorted(set(power) ^ set(final))
    if stray:
        raise Failure(f"{level}: instances.tsv and final.def differ in {len(stray)} instances, "
                      f"such as {', '.join(stray[:3])}")
    for name, (cell, _, _) in power.items():
        if cell != final[name][0]:
            raise Failure(f"{level}: {name} is {cell} in instances.tsv and {final[name][0]} in final.def")

    sizes = read_sizes(lef_folder(build))
    area = {}
    for master in sorted({master for master, _ in final.values()}):
        if master == PARTITION:
            continue
        if len(sizes.get(master, ())) != 1:
            raise Failure(f"{master}: {'no' if master not in sizes else 'conflicting'} SIZE in the LEF files")
        area[master] = next(iter(sizes[master]))

    # Power by class and group
    mw = Counter()
    cells = Counter()
    stage_mw = Counter()
    spare_flops = Counter()
    for name, (cell, _, total) in power.items():
        kind = final[name][1][1]
        mw[kind] += total * 1e3
        cells[kind] += 1
        stage_mw[final[name][1]] += total * 1e3
        if kind == "spare" and SEQUENTIAL.match(cell):
            spare_flops["cells"] += 1
            spare_flops["mw"] += total * 1e3
    counts = Counter(cell for cell, _, _ in power.values())
    parts = [("Macro estimates (configuration)", f"{counts[cell]} x {cell} at {value:g} mW", counts[cell],
              counts[cell] * value) for cell, value in sorted(estimates.items()) if counts[cell]]
    if cells["partition"]:
        if partition_mw is None:
            raise Failure(f"{level}: holds partitions and no partition run was read")
        partition = PARTITION_OF.get(level, PARTITION)
        parts.append(("Partitions", f"{cells['partition']} x {partition} at {partition_mw:.3f} mW",
                      cells["partition"], cells["partition"] * partition_mw + mw["partition"]))
    parts += [(GROUP[key], TITLE[key], cells[key], mw[key]) for key, _, _, _ in CLASSES
              if cells[key] and key != "partition"]
    parts.sort(key=lambda part: GROUPS.index(part[0]))
    total_mw = sum(part[3] for part in parts)
    residual = total_mw - figures["power_mw"]

    # Area by class and stage
    placed = defaultdict(lambda: [0, 0.0])
    for master, (stage, kind) in final.values():
        placed[stage, kind][0] += 1
        placed[stage, kind][1] += area.get(master, 0.0)
    order = ("synth",) + STAGES[level]
    rows = sorted(set(placed) | set(added_by), key=lambda item: (ORDER[item[1]], order.index(item[0])))
    counted_cells = sum(placed[item][0] for item in placed if item[1] in COUNTED)
    counted_area = sum(placed[item][1] for item in placed if item[1] in COUNTED)
    synth = Counter(kind for stage, kind in added_by.elements() if stage == "synth")
    # Sign-off counts the level's own synthesis, which a patched level's cells did not come from.
    own_netlist = build / level / "synth.v"
    if own_netlist.resolve() != netlist.resolve():
        synth = Counter(classify("synth", raw, master) for raw, master in read_netlist(own_netlist).values())
    synth_cells = sum(synth.values()) - synth["macro"] - synth["partition"]

    # Leakage by threshold voltage
    leakage_mw = Counter()
    flavour_cells = Counter()
    flavour_area = Counter()
    for name, (cell, _, _) in power.items():
        kind = final[name][1][1]
        flavour = {"macro": "macros (Liberty)", "partition": "partitions"}.get(kind)
        if flavour is None:
            found = FLAVOUR.search(cell)
            if not found:
                raise Failure(f"{level}: {name} is {cell}, which names no threshold voltage")
            flavour = FLAVOURS[found[1]]
        leakage_mw[flavour] += leakage[name] * 1e3
        if kind in COUNTED:
            flavour_cells[flavour] += 1
            flavour_area[flavour] += area[cell]

    clock_pins = macro_clocks(signoff, level, power)
    groups = Counter()
    for group, _, _, value in parts:
        groups[group] += value
    checks = [
        ("power_mw", total_mw, figures["power_mw"], "sum of all groups"),
        ("macro_power_mw", sum(groups[group] for group in GROUPS[:3]), figures["macro_power_mw"],
         "estimates, Liberty macros and partitions"),
        ("clock_power_mw", groups["Clock tree"], figures["clock_power_mw"], "clock tree"),
        ("sequential_power_mw", groups["Registers"] + spare_flops["mw"], figures["sequential_power_mw"],
         "registers and spare flops" if spare_flops["cells"] else "registers"),
        ("cell_area_um2", counted_area, figures["cell_area_um2"], "classes other than fill, taps and macros"),
        ("placed_cells", counted_cells, figures["placed_cells"], "the same classes"),
        ("synth_cells", synth_cells, figures["synth_cells"], "synth.v without macros and partitions"),
        ("logic_cells", synth_cells - synth["tie"], figures["logic_cells"], "the same without tie cells"),
    ]
    return dict(level=level, figures=figures, parts=parts, groups=groups, total_mw=total_mw, residual=residual,
                placed=placed, added_by=added_by, stage_mw=stage_mw, rows=rows, changes=changes,
                clock_pins=clock_pins, checks=checks, counted_area=counted_area, counted_cells=counted_cells,
                in_use=in_use, mw=mw, cells=cells, estimates_mw=groups[GROUPS[0]],
                estimate_cells=sum(part[2] for part in parts if part[0] == GROUPS[0]), leakage_mw=leakage_mw,
                flavour_cells=flavour_cells, flavour_area=flavour_area)


# TABLES
def table(caption, header, rows, right):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    lines = [f".. table:: {caption}", "", "   " + rule, "   " + line(header), "   " + rule]
    lines += ["   " + line(row) for row in rows]
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def share(value, total):
    return f"{100 * value / total:.1f}" if total else "n/a"


def render(result):
    level = result["level"]
    power_mw = result["figures"]["power_mw"]
    out = []

    groups = [(group, f"{value:.3f}", share(value, power_mw)) for group, value in
              sorted(result["groups"].items(), key=lambda item: GROUPS.index(item[0]))]
    groups += [("Sum", f"{result['total_mw']:.3f}", share(result["total_mw"], power_mw)),
               ("Report power_mw", f"{power_mw:.3f}", "100.0"),
               ("Residual", f"{round(result['residual'], 6) + 0.0:+.6f}", "")]
    out.append(table(f"Power of ``{level}`` by group (mW)", ["Group", "mW", "Share (%)"], groups, {1, 2}))

    parts = [(group, part, f"{count:,}", f"{value:.3f}", share(value, power_mw))
             for group, part, count, value in result["parts"]]
    out.append(table(f"Power of ``{level}`` by class (mW)", ["Group", "Part", "Cells", "mW", "Share (%)"],
                     parts, {2, 3, 4}))

    if result["clock_pins"]:
        pins = [(f"``{name}``", cell, ", ".join(names), f"{rate / 1e6:,.1f}", f"{watts:.3f}", f"{internal:.3f}")
                for name, cell, names, rate, watts, internal in result["clock_pins"]]
        total = sum(row[4] for row in result["clock_pins"])
        pins.append(("Sum", "", "", "", f"{total:.3f}", f"{sum(row[5] for row in result['clock_pins']):.3f}"))
        out.append(table(f"Clock pins of the macros of ``{level}`` (Liberty energy times toggle rate)",
                         ["Macro", "Cell", "Clock pins", "Toggles (M/s)", "Clock pins mW", "Internal mW"],
                         pins, {3, 4, 5}))

    placed, added_by = result["placed"], result["added_by"]
    counted_area = result["counted_area"]
    rows = []
    for stage, kind in result["rows"]:
        count, um2 = placed.get((stage, kind), (0, 0.0))
        added = added_by.get((stage, kind), 0)
        counted = kind in COUNTED
        rows.append((TITLE[kind], stage, f"{added:,}", f"{count:,}", "n/a" if kind == "partition" else f"{um2:,.2f}",
                     share(um2, counted_area) if counted else "not counted",
                     "n/a" if kind == "partition" else f"{result['stage_mw'][stage, kind]:.3f}"))
    rows.append(("Cell area (counted classes)", "", "", f"{result['counted_cells']:,}", f"{counted_area:,.2f}",
                 "100.0", ""))
    out.append(table(f"Cells of ``{level}`` by class and the stage that added them",
                     ["Class", "Stage", "Added", "In final", "Area (um²)", "Share (%)", "Power (mW)"], rows,
                     {2, 3, 4, 5, 6}))
    in_use = result["in_use"]
    if in_use:
        out.append(f"{sum(in_use.values())} spare cells of ``{level}`` are in use and counted by their function, "
                   f"{in_use['logic']} as logic and {in_use['register']} as registers.\n")

    if level not in PARTITIONS:
        totals = defaultdict(lambda: [0, 0.0])
        for (stage, kind), (count, um2) in placed.items():
            totals[kind][0] += count
            totals[kind][1] += um2
        rows = [(TITLE[kind], f"{count:,}", "n/a" if kind == "partition" else f"{um2:,.2f}",
                 share(um2, counted_area) if kind in COUNTED else "not counted")
                for kind, (count, um2) in sorted(totals.items(), key=lambda item: ORDER[item[0]])]
        out.append(table(f"Cells of ``{level}`` by class", ["Class", "In final", "Area (um²)", "Share (%)"],
                         rows, {1, 2, 3}))

    rows = [(stage, f"{count:,}", f"{added:,}", f"{removed:,}", f"{resized:,}", f"{renamed:,}")
            for stage, count, added, removed, resized, renamed in result["changes"]]
    out.append(table(f"Instances of ``{level}`` from stage to stage",
                     ["Stage", "Instances", "First seen", "Removed", "Master changed", "Renamed"],
                     rows, {1, 2, 3, 4, 5}))

    rows = []
    for figure, ours, theirs, what in result["checks"]:
        digits = 0 if figure.endswith("cells") else (2 if figure.endswith("um2") else 4)
        residual = round(ours - theirs, digits) + 0.0
        rows.append((figure, what, f"{ours:,.{digits}f}", f"{theirs:,.{digits}f}", f"{residual:+,.{digits}f}"))
    out.append(table(f"Breakdown of ``{level}`` against its sign-off report",
                     ["Figure", "Counted as", "Breakdown", "Report", "Residual"], rows, {2, 3, 4}))
    return "\n".join(out)


def render_comparison(base, other):
    """Power by group and cells by class of two tops side by side, each row marked when the second is not lower."""
    out = []

    def row(name, first, second, digits):
        change = round(second - first, digits) + 0.0
        return (name, f"{first:,.{digits}f}", f"{second:,.{digits}f}", f"{change:+,.{digits}f}",
                "lower" if change < 0 else "not lower")

    header = ["", f"``{base['level']}``", f"``{other['level']}``", "Change", ""]
    rows = [row(figure, base["figures"][figure], other["figures"][figure], 0 if figure.endswith("cells") else 3)
            for figure in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "cell_area_um2",
                           "placed_cells", "synth_cells")]
    out.append(table("Sign-off figures of the two tops", header, rows, {1, 2, 3}))

    groups = sorted(set(base["groups"]) | set(other["groups"]), key=GROUPS.index)
    rows = [row(group, base["groups"][group], other["groups"][group], 3) for group in groups]
    out.append(table("Power by group (mW)", header, rows, {1, 2, 3}))

    def totals(result):
        found = defaultdict(lambda: [0, 0.0])
        for (stage, kind), (count, um2) in result["placed"].items():
            if kind in COUNTED:
                found[kind][0] += count
                found[kind][1] += um2
        return found

    first, second = totals(base), totals(other)
    kinds = sorted(set(first) | set(second), key=lambda kind: ORDER[kind])
    rows = [row(f"{TITLE[kind]} (um²)", first[kind][1], second[kind][1], 2) for kind in kinds]
    rows += [row(f"{TITLE[kind]} (cells)", first[kind][0], second[kind][0], 0) for kind in kinds]
    out.append(table("Placed cells by class (counted classes)", header, rows, {1, 2, 3}))
    return "\n".join(out)


# GRADES
# Each 1 GHz level against its release 1.4.1 level. The fixed macro estimates do not scale with the clock,
# and the rest may cost 5% more energy per core cycle than at 850 MHz.
GRADES = (("pfc_antenna", "pfc_antenna_1ghz"), ("yass_pfc", "yass_pfc_1ghz"))
ENERGY_MARGIN = 1.05
AREA_BOUND_UM2 = {"pfc_antenna_1ghz": 1100, "yass_pfc_1ghz": 4300}
HOLD_BOUND = {"pfc_antenna_1ghz": 150, "yass_pfc_1ghz": 300}
LEAKAGE_TOLERANCE_MW = 0.001
GRADE_CLASSES = (
    ("Clock tree", ("clock_gate", "clock_tree", "macro_clock")),
    ("Registers", ("register",)),
    ("Logic", ("logic", "rebuilt", "tie")),
    ("Repair, port and scan buffers", ("port_buffer", "scan_stitch", "placement_repair", "repair")),
    ("Hold cells", ("hold",)),
    ("Spare cells", ("spare",)),
    ("Unclassified", ("unclassified",)),
)
FIXED = "Fixed macro estimates"
FLAVOUR_ROWS = ("LVT", "RVT", "SLVT", "macros (Liberty)")


def period(result):
    value = result["figures"].get("period_core_clk_ns")
    if not isinstance(value, (int, float)) or value <= 0:
        raise Failure(f"{result['level']}: report.json has no period_core_clk_ns")
    return value


def check_leakage(result):
    ours = sum(result["leakage_mw"].values())
    theirs = result["figures"].get("leakage_power_mw")
    if not isinstance(theirs, (int, float)):
        raise Failure(f"{result['level']}: report.json has no leakage_power_mw")
    if abs(ours - theirs) > LEAKAGE_TOLERANCE_MW:
        raise Failure(f"{result['level']}: leakage of instances.tsv comes to {ours:.4f} mW, the report's "
                      f"leakage_power_mw is {theirs:.4f} mW")


def change(first, second, digits):
    return f"{round(second - first, digits) + 0.0:+,.{digits}f}"


# Power (mW), cells and area (um², counted classes) by the grade's classes. Given the partition's result,
# the top's partitions are replaced by as many copies of the partition's classes, which is the chip.
def grade_classes(result, partition=None):
    totals = defaultdict(lambda: [0, 0.0])
    for (_, kind), (count, um2) in result["placed"].items():
        totals[kind][0] += count
        totals[kind][1] += um2
    mw, cells = result["mw"], result["cells"]
    rows = {FIXED: [result["estimates_mw"], result["estimate_cells"], None],
            "Macros by Liberty": [mw["macro"], cells["macro"], None]}
    for title, kinds in GRADE_CLASSES:
        rows[title] = [sum(mw[kind] for kind in kinds), sum(totals[kind][0] for kind in kinds),
                       sum(totals[kind][1] for kind in kinds)]
    rows["Fill, decap and taps"] = [mw["fill"] + mw["tap"], cells["fill"] + cells["tap"], None]
    copies = cells["partition"]
    if copies and partition is None:
        rows["Partitions"] = [result["groups"]["Partitions"], copies, None]
    elif copies:
        for title, (value, count, um2) in grade_classes(partition).items():
            rows[title][0] += copies * value
            rows[title][1] += copies * count
            if um2 is not None:
                rows[title][2] += copies * um2
        if mw["partition"]:
            rows["Partition instances at the top"] = [mw["partition"], copies, None]
    return rows


def chip_sum(top, partition, key):
    copies = top["cells"]["partition"]
    return Counter({flavour: top[key][flavour] + copies * partition[key][flavour]
                    for flavour in set(top[key]) | set(partition[key]) if flavour != "partitions"})


def render_grades(results):
    """The 1 GHz levels against release 1.4.1's: energy per core cycle, bounds, power, cells and leakage."""
    out = []
    pairs = [(results[slow], results[fast]) for slow, fast in GRADES]
    (slow_partition, fast_partition), (slow_top, fast_top) = pairs
    partition_of = {slow_top["level"]: slow_partition, fast_top["level"]: fast_partition}
    levels = [slow_partition, fast_partition, slow_top, fast_top]

    # Energy per core cycle
    fixed, scales, energy = {}, {}, {}
    for result in levels:
        level = result["level"]
        fixed[level] = result["estimates_mw"]
        if level in partition_of:
            fixed[level] += result["cells"]["partition"] * partition_of[level]["estimates_mw"]
        scales[level] = result["figures"]["power_mw"] - fixed[level]
        energy[level] = scales[level] * period(result)
    ratio = {fast["level"]: energy[fast["level"]] / energy[slow["level"]] for slow, fast in pairs}
    rows = [["Core clock period (ns)"] + [f"{period(result):.3f}" for result in levels],
            ["power_mw (mW)"] + [f"{result['figures']['power_mw']:.3f}" for result in levels],
            ["Fixed macro estimates (mW)"] + [f"{fixed[result['level']]:.3f}" for result in levels],
            ["Power that scales (mW)"] + [f"{scales[result['level']]:.3f}" for result in levels],
            ["Its energy (pJ a core cycle)"] + [f"{energy[result['level']]:.3f}" for result in levels],
            ["Ratio to release 1.4.1"] + [f"{ratio[result['level']]:.4f}" if result["level"] in ratio else ""
                                          for result in levels]]
    out.append(table("Energy per core cycle of the power that scales with the clock (each top with its "
                     "partitions)", [""] + [f"``{result['level']}``" for result in levels], rows, {1, 2, 3, 4}))

    # Bounds
    rows = []

    def bound(figure, level, value, limit, source, digits):
        rows.append((figure, f"``{level}``", f"{value:,.{digits}f}", f"{limit:,.{digits}f}", source,
                     change(value, limit, digits), "within" if value <= limit else "misses"))

    for slow, fast in pairs:
        speedup = period(slow) / period(fast)
        limit = fixed[fast["level"]] + scales[slow["level"]] * speedup * ENERGY_MARGIN
        bound("power_mw (mW)", fast["level"], fast["figures"]["power_mw"], limit,
              f"{fixed[fast['level']]:.3f} + {scales[slow['level']]:.3f} x {speedup:.3f} x {ENERGY_MARGIN:.2f}", 3)
    for slow, fast in pairs:
        bound("Energy per core cycle, ratio", fast["level"], ratio[fast["level"]], ENERGY_MARGIN, "", 4)
    for slow, fast in pairs:
        bound("cell_area_um2 (um²)", fast["level"], fast["figures"]["cell_area_um2"], AREA_BOUND_UM2[fast["level"]],
              "spares included", 2)
    for slow, fast in pairs:
        hold = sum(count for (_, kind), (count, _) in fast["placed"].items() if kind == "hold")
        bound("Hold cells", fast["level"], hold, HOLD_BOUND[fast["level"]], "", 0)
    out.append(table("Bounds of the 1 GHz grade", ["Figure", "Level", "1 GHz", "Bound", "Bound from", "Margin",
                                                  "Verdict"], rows, {2, 3, 5}))

    # Power by class
    scopes = (("the partition's own run", slow_partition, fast_partition, None, None),
              ("the top's own cells", slow_top, fast_top, None, None),
              ("the chip (the top and its eight partitions)", slow_top, fast_top, slow_partition, fast_partition))
    for caption, slow, fast, slow_copy, fast_copy in scopes:
        first, second = grade_classes(slow, slow_copy), grade_classes(fast, fast_copy)
        slow_period, fast_period = period(slow), period(fast)
        rows = []
        for title in list(first) + [title for title in second if title not in first]:
            (one, one_cells, _), (two, two_cells, _) = (classes.get(title, (0.0, 0, None))
                                                        for classes in (first, second))
            if title == "Unclassified" and not (one_cells or two_cells):
                continue
            if title == FIXED:
                rows.append((title, f"{one:.3f}", f"{two:.3f}", change(one, two, 3), "fixed", "fixed", ""))
                continue
            rows.append((title, f"{one:.3f}", f"{two:.3f}", change(one, two, 3), f"{one * slow_period:.3f}",
                         f"{two * fast_period:.3f}", f"{two * fast_period / (one * slow_period):.3f}" if one else ""))
        sums = [sum(values[0] for values in classes.values()) for classes in (first, second)]
        rows.append(("Sum", f"{sums[0]:.3f}", f"{sums[1]:.3f}", change(*sums, 3), "", "", ""))
        other = [sum(values[0] for title, values in classes.items() if title not in (FIXED, "Partitions"))
                 for classes in (first, second)]
        energies = (other[0] * slow_period, other[1] * fast_period)
        rows.append(("Sum less fixed estimates" + (" and partitions" if "Partitions" in first else ""),
                     f"{other[0]:.3f}", f"{other[1]:.3f}", change(*other, 3), f"{energies[0]:.3f}",
                     f"{energies[1]:.3f}", f"{energies[1] / energies[0]:.3f}"))
        out.append(table(f"Power by class of {caption} (mW, and pJ a core cycle)",
                         ["Class", f"``{slow['level']}``", f"``{fast['level']}``", "Change", "pJ, 850 MHz",
                          "pJ, 1 GHz", "Ratio"], rows, {1, 2, 3, 4, 5, 6}))

    # Cells by class
    for slow, fast in pairs:
        first, second = grade_classes(slow), grade_classes(fast)
        rows = []
        for title, _ in GRADE_CLASSES:
            if title == "Unclassified" and not (first[title][1] or second[title][1]):
                continue
            rows.append((title, f"{first[title][1]:,}", f"{second[title][1]:,}", f"{first[title][2]:,.2f}",
                         f"{second[title][2]:,.2f}", change(first[title][2], second[title][2], 2)))
        rows.append(("Cell area", f"{slow['counted_cells']:,}", f"{fast['counted_cells']:,}",
                     f"{slow['counted_area']:,.2f}", f"{fast['counted_area']:,.2f}",
                     change(slow["counted_area"], fast["counted_area"], 2)))
        out.append(table(f"Placed cells of ``{slow['level']}`` and ``{fast['level']}`` by class",
                         ["Class", "Cells, 850 MHz", "Cells, 1 GHz", "um², 850 MHz", "um², 1 GHz", "Change (um²)"],
                         rows, {1, 2, 3, 4, 5}))

    # Leakage by threshold voltage
    chips = [(slow_top, slow_partition), (fast_top, fast_partition)]
    header = [""] + [f"``{result['level']}``" for result in levels] + [f"Chip, ``{top['level']}``" for top, _ in chips]

    def line(name, key, flavours, form):
        values = [sum(result[key][flavour] for flavour in flavours) for result in levels]
        values += [sum(chip_sum(top, partition, key)[flavour] for flavour in flavours) for top, partition in chips]
        return [name] + [form.format(value) for value in values]

    rows = [line(f"{flavour} (mW)", "leakage_mw", (flavour,), "{:.4f}") for flavour in FLAVOUR_ROWS]
    rows.append(line("Sum (mW)", "leakage_mw", FLAVOUR_ROWS, "{:.4f}"))
    reports = [result["figures"]["leakage_power_mw"] for result in levels]
    reports += [top["figures"]["leakage_power_mw"]
                + top["cells"]["partition"] * partition["figures"]["leakage_power_mw"] for top, partition in chips]
    rows.append(["leakage_power_mw (mW)"] + [f"{value:.4f}" for value in reports])
    rows += [line(f"{flavour} (cells)", "flavour_cells", (flavour,), "{:,}") for flavour in FLAVOUR_ROWS[:3]]
    rows += [line(f"{flavour} (um²)", "flavour_area", (flavour,), "{:,.2f}") for flavour in FLAVOUR_ROWS[:3]]
    out.append(table("Leakage by threshold voltage, and the placed cells of each (counted classes)", header, rows,
                     set(range(1, len(header)))))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(
        description="Power by group and placed cells by class and flow stage of a built and signed-off layout")
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--signoff", help="sign-off folder (default BUILD/signoff)")
    parser.add_argument("--config", default=str(ROOT / "signoff"), help="folder of LEVEL.toml (default signoff/)")
    parser.add_argument("--out", help="write the tables here instead of standard output")
    parser.add_argument("--top", default=TOPS[0], choices=TOPS, help=f"the top level (default {TOPS[0]})")
    parser.add_argument("--against", choices=TOPS,
                        help="also break down this top and compare it with --top, row by row")
    parser.add_argument("--grades", action="store_true",
                        help="also break down the 1 GHz levels and compare them with pfc_antenna and yass_pfc, "
                             "class by class and against the grade's bounds")
    arguments = parser.parse_args()
    arguments.signoff = arguments.signoff or str(Path(arguments.build) / "signoff")

    try:
        partition = breakdown(arguments, PARTITION, None)
        top = breakdown(arguments, arguments.top, partition["figures"]["power_mw"])
        other = breakdown(arguments, arguments.against, partition["figures"]["power_mw"]) if arguments.against else None
        results = {result["level"]: result for result in (partition, top, other) if result}
        added = []
        if arguments.grades:
            for slow, level in GRADES:
                if slow not in results:
                    results[slow] = breakdown(arguments, slow, partition["figures"]["power_mw"])
                    added.append(results[slow])
                partition_mw = results[PARTITION_OF[level]]["figures"]["power_mw"] if level in PARTITION_OF else None
                results[level] = breakdown(arguments, level, partition_mw)
                added.append(results[level])
            for result in (results[level] for pair in GRADES for level in pair):
                check_leakage(result)
                period(result)
        for result in results.values():
            if abs(result["residual"]) > POWER_TOLERANCE_MW:
                raise Failure(f"{result['level']}: groups add up to {result['total_mw']:.4f} mW, the report's "
                              f"power_mw is {result['figures']['power_mw']:.4f} mW")
            if abs(result["counted_area"] - result["figures"]["cell_area_um2"]) > AREA_TOLERANCE_UM2:
                raise Failure(f"{result['level']}: counted classes come to {result['counted_area']:.3f} um², the "
                              f"report's cell_area_um2 is {result['figures']['cell_area_um2']:.3f} um²")
            if result["counted_cells"] != result["figures"]["placed_cells"]:
                raise Failure(f"{result['level']}: {result['counted_cells']} counted cells, the report's "
                              f"placed_cells is {result['figures']['placed_cells']:g}")
    except Failure as error:
        print(f"breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    text = render(partition) + "\n" + render(top)
    if other:
        text += "\n" + render(other) + "\n" + render_comparison(top, other)
    if arguments.grades:
        text += "".join("\n" + render(result) for result in added) + "\n" + render_grades(results)
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
