#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
TARGETS = {
    "pfc_antenna": {
        "aspect": 1.2,
        "utilization": 54,
        "placed_utilization_max": 70,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "macros": {"fakeram_256x64": 2},
        "south": ["core_clk", "core_rst_n", "fft_*"],
        "north": ["prod_*", "noise_*", "cfg_enable", "scan_en", "scan_in*", "scan_out*"],
        "chains": 2,
    },
    "yass_pfc": {
        "aspect": 2.0,
        "max_routing_layer": "M7",
        "supply_pin_layer": "M9",
        "placed_utilization_max": 70,
        "macros": {"fakeregfile_128x64": 2, "fakeregfile_64x64": 2, "pfc_antenna": 8},
        "south": ["fft*"],
        "north": ["core_clk", "mac_clk", "core_rst_n", "mac_rst_n", "s_axis_*", "m_axis_*", "scan_*"],
        "channel_max": 12.0,
        "keepout": 30.0,
        "keepout_layers": ["M1", "M2", "M3", "M4", "M5"],
        "chains": 11,
    },
}
TARGETS["pfc_antenna_1ghz"] = TARGETS["pfc_antenna"]
TARGETS["yass_pfc_one_lane"] = TARGETS["yass_pfc"]
TARGETS["yass_pfc_1ghz"] = TARGETS["yass_pfc"]
PARTITIONS = [level for level, target in TARGETS.items() if target is TARGETS["pfc_antenna"]]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE = 0.01

failures = []


def check(ok, what):
    print(f"{'PASS' if ok else 'FAIL'} {what}")
    if not ok:
        failures.append(what)


# READERS
def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    """The plain settings of a settings file, after those of the files that it sources, which it overrides."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        sourced = re.match(r"\s*source\s+(\S+)\s*$", line)
        if sourced:
            settings.update(read_settings(sourced[1]))
            continue
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            value = found[2].strip("{}").split()
            settings[found[1]] = value[0] if len(value) == 1 else value
    return settings


def read_lef(paths):
    macros, current, pin = {}, None, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or words[0] == "SITE" and words[-1] != ";":
                current = macros.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": defaultdict(list),
                                                       "directions": {}})
            elif current is None:
                continue
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                current["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                current["directions"][pin] = words[1]
            elif words[0] == "RECT" and pin:
                current["pins"][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_lef_vias(paths):
    """The metal and cut layers of each fixed via in the LEF files."""
    vias, current = {}, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA" and words[-1] != ";":
                current = vias.setdefault(words[1], set())
            elif current is not None and len(words) >= 2 and words[0] == "LAYER":
                current.add(words[1])
            elif current is not None and words[:1] == ["END"]:
                current = None
    return vias


def read_routing(entry, vias):
    """Wire segments and vias of one net's regular routing, in DEF units: (layer, box) and (via, point)."""
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    wires, placed = [], []
    active, layer, point, index = False, None, None, 0

    def values(start):
        close = words.index(")", start)
        return words[start + 1:close], close + 1

    while index < len(words):
        word = words[index]
        if word == "+":
            active = index + 2 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if active:
                layer, point = words[index + 2], None
                index += 3
            else:
                index += 1
        elif not active:
            index += 1
        elif word == "NEW":
            layer, point = words[index + 1], None
            index += 2
        elif word in ("(", "VIRTUAL"):
            numbers, index = values(index if word == "(" else index + 1)
            x = point[0] if numbers[0] == "*" else int(numbers[0])
            y = point[1] if numbers[1] == "*" else int(numbers[1])
            if point is not None and word == "(":
                wires.append((layer, (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))))
            point = (x, y)
        elif word == "RECT":
            numbers, index = values(index + 1)
            x0, y0, x1, y1 = (int(value) for value in numbers)
            wires.append((layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)))
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            if word not in vias:
                raise ValueError(f"via {word} is defined neither in the LEF nor in the DEF")
            placed.append((word, point))
            metals = [name for name in vias[word] if name in LAYERS]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            index += 1
    return wires, placed


def read_def(path, vias=None):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "wires": [], "vias": [], "vias_known": {}}
    text = Path(path).read_text()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = design["units"]
    die = [int(value) for value in re.search(r"DIEAREA ([^;]*);", text)[1].replace("(", " ").replace(")", " ").split()]
    design["die"] = (die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale)
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(found[2]), int(found[3]), int(found[4]), int(found[6])
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, found[1]))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in found[1].split(";")] if found else []

    for entry in section("COMPONENTS"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "at": (int(placed[2]) / scale, int(placed[3]) / scale) if placed else None,
            "orient": placed[4] if placed else None,
        }
    for entry in section("PINS"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(words[1])] = {
            "layer": layer[1] if layer else None,
            "at": (int(placed[2]) / scale, int(placed[3]) / scale) if placed else None,
            "special": "+ SPECIAL" in entry,
        }
    known = dict(vias or {})
    for entry in section("VIAS"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            known[words[1]] = set(listed.groups()) if listed else set(re.findall(r"\+ RECT (\S+)", entry))
    design["vias_known"] = known
    design["routed"] = False
    for entry in section("NETS"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        design["nets"][name] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ", 1)[0])
        ]
        if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry):
            design["routed"] = True
            wires, placed = read_routing(entry, known)
            design["wires"] += [(name, layer, tuple(value / scale for value in box)) for layer, box in wires]
            design["vias"] += [(name, via, (point[0] / scale, point[1] / scale)) for via, point in placed]
    for entry in section("BLOCKAGES"):
        box = [int(value) / scale for value in re.findall(r"-?\d+", entry.split("RECT", 1)[-1])[:4]]
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", entry)
        if kind and len(box) == 4:
            design["blockages"].append((kind[2] or "PLACEMENT", tuple(box)))
    return design


def read_netlist_masters(path, lef):
    """The master of every instance in a flat gate-level netlist."""
    masters = []
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", Path(path).read_text(), re.M):
        if found[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters.append(found[1])
    unknown = sorted(set(master for master in masters if master not in lef))
    check(not unknown, f"netlist: every master has a LEF ({', '.join(unknown[:5]) or 'none missing'})")
    return masters


def matches(name, patterns):
    bare = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)


# GEOMETRY
def core_box(design, lef):
    rows = design["rows"]
    height = lef[rows[0][3]]["size"][1]
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows) + height)


def footprint(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_faces(component, lef):
    """The side of a placed macro on which its signal pins lie."""
    master = lef[component["master"]]
    width, height = master["size"]
    xs = [(rect[0] + rect[2]) / 2 for pin, rects in master["pins"].items() if pin not in ("VDD", "VSS") for rect in rects]
    if not xs:
        return None
    west = sum(xs) / len(xs) < width / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


# CHECKS
def check_settings(level, settings, target):
    check(settings.get("max_routing_layer") == target["max_routing_layer"],
          f"settings: top routing layer {settings.get('max_routing_layer')} (target {target['max_routing_layer']})")
    check(settings.get("supply_pin_layer") == target["supply_pin_layer"],
          f"settings: supply pins on {settings.get('supply_pin_layer')} (target {target['supply_pin_layer']})")
    aspect = float(settings.get("core_aspect", settings.get("die_aspect", 0)))
    check(abs(aspect - target["aspect"]) < TOLERANCE, f"settings: aspect {aspect} (target {target['aspect']})")
    check(int(settings.get("scan_chains", 0)) == target["chains"], f"settings: {settings.get('scan_chains')} scan chains (target {target['chains']})")
    if "utilization" in target:
        utilization = float(settings.get("core_utilization", 0))
        check(utilization == target["utilization"], f"settings: starting utilization {utilization}% (target {target['utilization']}%)")
    if "channel_max" in target:
        channel = float(settings.get("channel", 0))
        check(0 < channel <= target["channel_max"], f"settings: channels {channel} um (at most {target['channel_max']})")
    if "keepout" in target:
        keepout = [float(value) for value in settings.get("keepout", [0, 0])]
        check(keepout == [target["keepout"]] * 2, f"settings: keep-out {keepout} um (target {target['keepout']} square)")


def check_frozen_outline(level, design, lef, settings, fixed_by=None):
    source = f"fixed by {fixed_by} at" if fixed_by else "frozen"
    die = design["die"]
    frozen = [float(value) for value in settings.get("die_area", [])]
    check(len(frozen) == 4 and all(abs(a - b) < 0.001 for a, b in zip(die, frozen)),
          f"outline: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({source} {' '.join(settings.get('die_area', ['none']))})")
    if level in PARTITIONS:
        core = core_box(design, lef)
        frozen = [float(value) for value in settings.get("core_area", [])]
        check(len(frozen) == 4 and all(abs(a - b) < 0.001 for a, b in zip(core, frozen)),
              f"outline: core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um ({source} {' '.join(settings.get('core_area', ['none']))})")


def check_outline_of(settings, fixed_by, fixed):
    """A level laid out on another level's outline must not set an outline of its own."""
    for key in ("die_area", "core_area"):
        own, wanted = settings.get(key, ["none"]), fixed.get(key, ["none"])
        check(own == wanted, f"settings: {key} {' '.join(own)} (that of {fixed_by}, {' '.join(wanted)})")


def check_starting_utilization(netlist, lef, settings, target, judged=True):
    masters = read_netlist_masters(netlist, lef)
    core = [float(value) for value in settings.get("core_area", [])]
    if len(core) != 4:
        check(False, "netlist: the settings give no core_area")
        return
    area = sum(lef[master]["size"][0] * lef[master]["size"][1] for master in masters if master in lef)
    utilization = 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    if not judged:
        print(f"     netlist: starting utilization {utilization:.1f}% of {len(masters)} cells at the fixed core, not judged")
        return
    check(abs(utilization - target["utilization"]) <= 1.0,
          f"netlist: starting utilization {utilization:.1f}% of {len(masters)} cells at the frozen core "
          f"(target {target['utilization']}% within one point)")


def check_outline(level, design, lef, target):
    die = design["die"]
    core = core_box(design, lef)
    box = core if level in PARTITIONS else die
    aspect = (box[2] - box[0]) / (box[3] - box[1])
    check(abs(aspect - target["aspect"]) < 0.02, f"outline: width over height {aspect:.3f} (target {target['aspect']})")
    area = blocked = 0.0
    for component in design["components"].values():
        if component["at"] is None:
            check(False, f"placement: {component['master']} unplaced")
            continue
        master = lef.get(component["master"])
        if master is None:
            check(False, f"placement: no LEF for {component['master']}")
            continue
        x0, y0, x1, y1 = footprint(component, lef)
        covered = (min(x1, core[2]) - max(x0, core[0])) * (min(y1, core[3]) - max(y0, core[1]))
        area += covered
        if master["class"] == "BLOCK":
            blocked += covered
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    print(f"     utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
          f"{100 * (area - blocked) / (core_area - blocked):.1f}% of the area that macros leave free")
    if level in PARTITIONS:
        check(utilization <= target["placed_utilization_max"], f"outline: placed utilization {utilization:.1f}% (at most {target['placed_utilization_max']}%)")
    else:
        cells = 100 * (area - blocked) / (core_area - blocked)
        check(cells <= target["placed_utilization_max"], f"outline: placed utilization of the top's own cells {cells:.1f}% (at most {target['placed_utilization_max']}%)")


def check_pins(design, target, max_layer):
    die = design["die"]
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            check(pin["layer"] == target["supply_pin_layer"], f"pins: supply {name} on {pin['layer']} (target {target['supply_pin_layer']})")
            continue
        if pin["at"] is None:
            check(False, f"pins: {name} unplaced")
            continue
        side = side_of(pin["at"], die)
        wanted = "south" if matches(name, target["south"]) else "north" if matches(name, target["north"]) else None
        if wanted and side != wanted:
            check(False, f"pins: {name} on the {side} edge (target {wanted})")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(max_layer):
            check(False, f"pins: {name} on {pin['layer']}, above {max_layer}")
    check(True, f"pins: {sum(not pin['special'] for pin in design['pins'].values())} signal pins looked at")


def check_partition_macros(design, lef, target):
    core = core_box(design, lef)
    banks = sorted((name, component) for name, component in design["components"].items() if component["master"] == "fakeram_256x64")
    check(len(banks) == target["macros"]["fakeram_256x64"], f"macros: {len(banks)} estimate banks (target 2)")
    middle = (core[1] + core[3]) / 2
    for name, component in banks:
        x0, y0, x1, y1 = footprint(component, lef)
        edge = "west" if (x0 + x1) / 2 < (core[0] + core[2]) / 2 else "east"
        flush = abs(x0 - core[0]) < 0.1 if edge == "west" else abs(x1 - core[2]) < 0.1
        check(flush, f"macros: {name} flush with the {edge} core edge")
        check(abs((y0 + y1) / 2 - middle) < 1.0, f"macros: {name} at mid-height ({(y0 + y1) / 2:.2f} against {middle:.2f})")
        inward = "east" if edge == "west" else "west"
        faces = pin_faces(component, lef)
        check(faces == inward, f"macros: {name} ({component['orient']}) has its pins on the {faces} side (target {inward})")


def check_top_floorplan(design, lef, target):
    die = design["die"]
    partitions = {name: component for name, component in design["components"].items() if component["master"] == "pfc_antenna"}
    check(len(partitions) == 8, f"partitions: {len(partitions)} placed (target 8)")
    boxes = {}
    for name, component in partitions.items():
        found = re.search(r"(\d+)$", name)
        boxes[int(found[1])] = footprint(component, lef)
        check(component["orient"] == "N", f"partitions: {name} unrotated ({component['orient']})")
    if len(boxes) != 8:
        return
    for column in range(4):
        south, north = boxes[2 * column], boxes[2 * column + 1]
        check(abs(south[0] - north[0]) < TOLERANCE and south[3] <= north[1],
              f"partitions: column {column} holds antenna {2 * column} south of antenna {2 * column + 1}")
        gap = north[1] - south[3]
        check(0 <= gap <= target["channel_max"] + TOLERANCE, f"partitions: row channel in column {column} is {gap:.2f} um")
        if column:
            gap = south[0] - boxes[2 * column - 2][2]
            check(0 <= gap <= target["channel_max"] + TOLERANCE, f"partitions: channel west of column {column} is {gap:.2f} um")
    strip_floor = max(box[3] for box in boxes.values())
    for name, component in design["components"].items():
        if component["master"].startswith("fakeregfile"):
            box = footprint(component, lef)
            check(box[1] >= strip_floor, f"macros: {name} in the north strip")
    keepout = check_keepout(design, lef, target, routed=False)
    east = [name for name, pin in design["pins"].items()
            if pin["at"] and not pin["special"] and matches(name, target["north"]) and pin["at"][0] >= keepout[0]]
    check(not east, f"pins: {len(east)} north-edge pins at or east of the keep-out {east[:3]}")
    spans = {}
    for name, pin in design["pins"].items():
        found = re.match(r"fft(\d)_", name)
        if found and pin["at"]:
            spans.setdefault(int(found[1]), []).append(pin["at"][0])
    for antenna in sorted(spans):
        column = boxes[2 * (antenna // 2)]
        low, high = min(spans[antenna]), max(spans[antenna])
        check(column[0] - TOLERANCE <= low and high <= column[2] + TOLERANCE,
              f"pins: fft{antenna}_* under column {antenna // 2} ({low:.1f} to {high:.1f} um)")
        if antenna:
            check(low > max(spans.get(antenna - 1, [-1])), f"pins: fft{antenna}_* east of fft{antenna - 1}_*")


# KEEP-OUT
def check_keepout(design, lef, target, routed):
    """Blockages, cells and signal wiring in the north-east keep-out. Returns its box."""
    die = design["die"]
    size = target["keepout"]
    keepout = (die[2] - size, die[3] - size, die[2], die[3])

    def covers(box):
        return box[0] <= keepout[0] + TOLERANCE and box[1] <= keepout[1] + TOLERANCE and box[2] >= keepout[2] - TOLERANCE and box[3] >= keepout[3] - TOLERANCE

    def overlaps(box):
        return box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]

    kinds = {kind for kind, box in design["blockages"] if covers(box)}
    check("PLACEMENT" in kinds, f"keep-out: placement blockage over the north-east {size:g} x {size:g} um")
    for layer in target["keepout_layers"]:
        check(layer in kinds, f"keep-out: routing blockage on {layer}")
    unknown = [name for name, component in design["components"].items() if component["at"] and component["master"] not in lef]
    check(not unknown, f"keep-out: {len(unknown)} placed cells without a LEF size {unknown[:3]}")
    inside = [name for name, component in design["components"].items()
              if component["at"] and lef.get(component["master"]) and overlaps(footprint(component, lef))]
    check(not inside, f"keep-out: {len(inside)} cells inside it {inside[:3]}")

    # Wires are taken along their centre lines. Supply wiring (SPECIALNETS) is not judged here.
    layers = target["keepout_layers"]
    if not design["routed"]:
        if routed:
            check(False, "keep-out: the DEF of a routed stage has no signal wiring")
        else:
            print(f"NOT JUDGED keep-out: signal routing on {layers[0]} to {layers[-1]}, since the DEF has no routed signal nets yet")
        return keepout
    wires = [(net, layer) for net, layer, box in design["wires"] if layer in layers and overlaps(box)]
    vias = [(net, via) for net, via, (x, y) in design["vias"]
            if design["vias_known"][via] & set(layers) and keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]]
    print(f"     {len(design['wires'])} signal wire segments and {len(design['vias'])} vias read")
    check(not wires, f"keep-out: {len(wires)} signal wires on {layers[0]} to {layers[-1]} inside it {wires[:3]}")
    check(not vias, f"keep-out: {len(vias)} vias touching {layers[0]} to {layers[-1]} inside it {vias[:3]}")
    return keepout


# SPARE CELLS
# A spare is free while every input is on its own cluster's tie nets and no output is on a net, and
# the tie cells belong to their cluster. A spare that a fix has wired in is an ordinary cell.
SPARE = re.compile(r"spare_(\d+)_(\w+)$")


def free_spares(design, lef):
    connected = defaultdict(dict)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            connected[inst][pin] = net
    free, in_use = set(), set()
    for name, component in design["components"].items():
        found = SPARE.match(name)
        if not found:
            continue
        if found[2] in ("tiehi", "tielo"):
            free.add(name)
            continue
        ties = {f"spare_{found[1]}_high", f"spare_{found[1]}_low"}
        directions = lef.get(component["master"], {}).get("directions", {})
        tied = all(connected[name].get(pin) in ties for pin, way in directions.items() if way == "INPUT")
        open_outputs = not any(pin in connected[name] for pin, way in directions.items() if way == "OUTPUT")
        (free if directions and tied and open_outputs else in_use).add(name)
    return free, in_use


# SCAN CHAINS
def trace_chains(design, lef):
    """Follows each scan_in port to its scan_out port through flops, port buffers and partitions."""
    pins_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pins_of[(inst, pin)].append(net)
    components = design["components"]

    def next_stages(net):
        """The scan inputs and scan output ports that a net reaches, through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI" or master == "pfc_antenna" and pin.startswith("scan_in"):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    nets.extend(pins_of.get((inst, "Y"), []))
        return found

    chains = {}
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        net = next((net for net, pins in design["nets"].items() if ("PIN", port) in pins), None)
        stages, end, visited = [], None, set()
        while net:
            following = next_stages(net)
            if len(following) != 1:
                stages.append(("?", f"{len(following)} scan loads after net {net}"))
                break
            inst, pin = following[0]
            if inst == "PIN":
                end = pin
                break
            master = components[inst]["master"]
            if (inst, pin) in visited:
                stages.append(("?", f"loop at {inst}/{pin}"))
                break
            visited.add((inst, pin))
            stages.append((inst, master))
            out = "QN" if pin == "SI" else pin.replace("scan_in", "scan_out")
            net = (pins_of.get((inst, out)) or [None])[0]
        chains[port] = (stages, end)
    return chains


def check_chains(level, design, lef, target):
    chains = trace_chains(design, lef)
    check(len(chains) == target["chains"], f"scan: {len(chains)} chains (target {target['chains']})")
    in_chain = defaultdict(int)
    for port, (stages, end) in chains.items():
        wanted = port.replace("scan_in", "scan_out")
        flops = [inst for inst, master in stages if master.startswith("SDFH")]
        blocks = [inst for inst, master in stages if master == "pfc_antenna"]
        broken = [master for inst, master in stages if inst == "?"]
        check(end == wanted and not broken, f"scan: {port} reaches {end} (target {wanted}) {broken[:1]}")
        print(f"     {port}: {len(flops)} flops, {len(blocks)} partition chains")
        for inst in flops:
            in_chain[inst] += 1
        for inst in set(blocks):
            in_chain[inst] += blocks.count(inst)
        for inst in flops:
            if re.search(r"(^|[./])stage[12]([$\[]|$)", inst):
                check(False, f"scan: synchronizer stage {inst} on chain {port}")
    flops = [name for name, component in design["components"].items() if component["master"].startswith("SDFH")]
    free, in_use = free_spares(design, lef)
    scan_flops = [name for name in flops if name not in free]
    missing = [name for name in scan_flops if in_chain[name] != 1]
    check(not missing, f"scan: {len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on exactly one chain {missing[:3]}")

    # A free spare flop stands on no chain with its clock on its own cluster's tie-low net. A spare flop
    # in use is judged above as a scan flop, and its clock must no longer be tied.
    tied = {net for net, pins in design["nets"].items()
            if any(design["components"].get(inst, {}).get("master", "").startswith("TIE") for inst, _ in pins)}
    clock_nets = {inst: net for net, pins in design["nets"].items() for inst, pin in pins if pin == "CLK"}
    spare_flops = {name for name in flops if SPARE.match(name)}
    chained = {name for name in spare_flops if in_chain[name]}
    off_tie = {name for name in spare_flops - chained if clock_nets.get(name) != f"spare_{SPARE.match(name)[1]}_low"}
    still_tied = {name for name in chained if clock_nets.get(name) is None or clock_nets[name] in tied}

    def clocks(names):
        return [f"{name} on {clock_nets.get(name)}" for name in sorted(names)[:3]]

    free_flops = len(spare_flops & free - off_tie)
    check(not off_tie, f"scan: {free_flops} free spare flops, {len(off_tie)} other on no chain with the clock off its own "
                       f"cluster's tie-low net {clocks(off_tie)}" if off_tie else
                       f"scan: {free_flops} free spare flops, on no chain, clock on their own cluster's tie-low net")
    if in_use:
        print(f"     scan: {len(in_use)} spares in use {sorted(in_use)[:3]}, {len(spare_flops & in_use)} of them flops")
    if chained:
        check(not still_tied, f"scan: {len(still_tied)} spare flops on a chain with the clock still tied {clocks(still_tied)}"
              if still_tied else f"scan: {len(chained)} spare flops on a chain, none with its clock tied {sorted(chained)[:3]}")
    if level not in PARTITIONS:
        for name, component in design["components"].items():
            if component["master"] == "pfc_antenna":
                check(in_chain[name] == 2, f"scan: both chains of {name} joined into one top chain")
    else:
        lengths = [sum(master.startswith("SDFH") for _, master in stages) for stages, _ in chains.values()]
        check(max(lengths) - min(lengths) <= 1, f"scan: chain lengths {lengths} balanced")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="the synthesized netlist, whose starting utilization the frozen core must keep")
    parser.add_argument("--outline-of", metavar="LEVEL", choices=sorted(TARGETS),
                        help="the level whose outline (flow/LEVEL/settings.tcl) this one is laid out on: its die and "
                             "core are held to that outline, and the starting utilization is reported but not judged")
    parser.add_argument("--keepout-only", action="store_true", help="only the keep-out: blockages, cells and signal wiring")
    parser.add_argument("--routed", action="store_true", help="the DEF comes from a routed stage, so its wiring is judged")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]
    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file, read_lef_vias(arguments.lef))

    if arguments.keepout_only:
        if "keepout" not in target:
            parser.error(f"{arguments.level} has no keep-out")
        check_keepout(design, lef, target, arguments.routed)
        print(f"check_keepout {arguments.level}: {len(failures)} failed")
        return 1 if failures else 0

    if not arguments.settings:
        parser.error("--settings is needed unless --keepout-only is given")
    settings = read_settings(arguments.settings)

    check_settings(arguments.level, settings, target)
    if arguments.outline_of:
        if TARGETS[arguments.outline_of] is not target:
            parser.error(f"{arguments.level} cannot take the outline of {arguments.outline_of}")
        fixed = read_settings(f"flow/{arguments.outline_of}/settings.tcl")
        check_outline_of(settings, arguments.outline_of, fixed)
        check_frozen_outline(arguments.level, design, lef, fixed, fixed_by=arguments.outline_of)
    else:
        check_frozen_outline(arguments.level, design, lef, settings)
    if "utilization" in target:
        if not arguments.netlist:
            parser.error(f"--netlist is needed for {arguments.level}")
        check_starting_utilization(arguments.netlist, lef, settings, target, judged=not arguments.outline_of)
    check_outline(arguments.level, design, lef, target)
    check_pins(design, target, target["max_routing_layer"])
    for master, count in target["macros"].items():
        found = sum(component["master"] == master for component in design["components"].values())
        check(found == count, f"macros: {found} of {master} (target {count})")
    if arguments.level in PARTITIONS:
        check_partition_macros(design, lef, target)
    else:
        check_top_floorplan(design, lef, target)
    check_chains(arguments.level, design, lef, target)

    print(f"check_floorplan {arguments.level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
