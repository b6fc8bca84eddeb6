#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
GAP = 50  # dbu kept between a piece and wiring of another net taken from the same tree


class Failure(Exception):
    pass


# LEF
def read_lef(paths):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        lines = Path(path).read_text(errors="replace").splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and not macros.get("__open"):
                name, kind, width = words[1], None, None
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    elif inner[:1] == ["WIDTH"] and width is None:
                        width = float(inner[1])
                layers[name] = {"type": kind, "width": width}
            elif words[0] == "VIA" and len(words) >= 2:
                name, shapes, layer = words[1], [], None
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in inner[1:5])))
                vias[name] = shapes
            elif words[0] == "MACRO":
                name = words[1]
                macro = macros[name] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
                pin, layer, depth = None, None, 0
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if not inner:
                        continue
                    if inner[:2] == ["END", name]:
                        break
                    if inner[0] == "SIZE":
                        macro["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[0] == "PIN":
                        pin = inner[1]
                    elif inner[0] == "OBS":
                        pin = None
                    elif inner[0] == "LAYER":
                        layer = inner[1]
                    elif inner[0] == "RECT" and pin:
                        values = [float(value) for value in inner[1:] if value not in ("MASK",) and re.match(r"-?[\d.]+$", value)]
                        macro["pins"][pin].append((layer, tuple(values[-4:])))
                    elif inner[0] == "END" and len(inner) > 1 and inner[1] == pin:
                        pin = None
    return layers, vias, macros


def transform(rect, orient, at, size):
    x1, y1, x2, y2 = rect
    width, height = size
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        else:
            point = (height - y, width - x)
        points.append(point)
    (ax, ay), (bx, by) = points
    return (at[0] + min(ax, bx), at[1] + min(ay, by), at[0] + max(ax, bx), at[1] + max(ay, by))


# DEF
def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not found:
        raise Failure(f"no {name} section")
    return found


def entries(body):
    return {match[1]: match[0] for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M)}


def read_components(text, scale):
    components = {}
    for name, entry in entries(section(text, "COMPONENTS")[2]).items():
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            components[name] = (words[2], (int(placed[1]) / scale, int(placed[2]) / scale), placed[3])
    return components


def read_def_vias(text):
    vias = {}
    found = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    if not found:
        return vias
    for name, entry in entries(found[2]).items():
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rects:
            vias[name] = [(layer, tuple(int(value) for value in values)) for layer, *values in rects]
        else:
            vias[name] = None
    return vias


def net_pins(entry):
    head = entry.split(" + ", 1)[0]
    return [(cell, pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def wiring(entry, geometry):
    """The elements of a net's regular wiring: each a segment, a via or a patch, with its shapes."""
    found = re.search(r"\+ (ROUTED|FIXED|COVER) (.*?)(?:\n\s*\+ (?!ROUTED|FIXED|COVER)|;\s*$)", entry, re.S)
    if not found:
        return []
    elements = []
    for statement in re.split(r"\bNEW\b", found[2]):
        words = statement.strip()
        if not words:
            continue
        layer, rest = words.split(None, 1)
        taper = ""
        if rest.startswith("TAPER "):
            taper, rest = "TAPER ", rest[len("TAPER "):]
        elif rest.startswith("TAPERRULE") or rest.startswith("STYLE") or rest.startswith("MASK"):
            raise Failure(f"cannot read wiring '{statement.strip()[:60]}'")
        points, last = [], None
        for match in TOKEN.finditer(rest):
            if match[1] is not None:
                x = last[0] if match[1] == "*" else int(match[1])
                y = last[1] if match[2] == "*" else int(match[2])
                extension = int(match[3]) if match[3] is not None else None
                last = (x, y)
                points.append((x, y, extension))
            elif match[4] is not None:
                x, y, _ = points[-1]
                box = tuple(int(match[index]) for index in range(4, 8))
                rect = (x + box[0], y + box[1], x + box[2], y + box[3])
                elements.append({"text": f"{layer} {taper}( {x} {y} ) RECT ( {' '.join(map(str, box))} )",
                                 "shapes": [(layer, rect)], "kind": "patch"})
                points = points[:-1]
            else:
                via = match[8]
                x, y, _ = points[-1]
                elements.append({"text": f"{layer} {taper}( {x} {y} ) {via}", "shapes": geometry.via(via, x, y), "kind": "via"})
                if len(points) >= 2:
                    elements.append(geometry.segment(layer, taper, points))
                points = []
        if len(points) >= 2:
            elements.append(geometry.segment(layer, taper, points))
        elif len(points) == 1 and not elements:
            raise Failure(f"wiring with a lone point '{statement.strip()[:60]}'")
    return elements


class Geometry:
    def __init__(self, layers, lef_vias, def_vias, scale):
        self.layers, self.lef_vias, self.def_vias, self.scale = layers, lef_vias, def_vias, scale

    def via(self, name, x, y):
        if name in self.def_vias:
            rects = self.def_vias[name]
            if rects is None:
                raise Failure(f"via {name} is given by a rule")
            return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in rects]
        if name not in self.lef_vias:
            raise Failure(f"unknown via {name}")
        return [(layer, tuple(round(value * self.scale) + offset for value, offset in zip(rect, (x, y, x, y))))
                for layer, rect in self.lef_vias[name]]

    def segment(self, layer, taper, points):
        if len(points) != 2:
            raise Failure(f"a path of {len(points)} points on {layer}")
        half = round(self.layers[layer]["width"] * self.scale / 2)
        (x1, y1, e1), (x2, y2, e2) = points
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = sorted([(x1, e1), (x2, e2)])
            rect = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
        elif x1 == x2:
            low, high = sorted([(y1, e1), (y2, e2)])
            rect = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        else:
            raise Failure(f"a diagonal segment on {layer}")

        def point(x, y, extension):
            return f"( {x} {y}{'' if extension is None else f' {extension}'} )"
        text = f"{layer} {taper}{point(*points[0])} {point(*points[1])}"
        return {"text": text, "shapes": [(layer, rect)], "kind": "wire"}


def touch(first, second, gap=0):
    return (first[0] <= second[2] + gap and second[0] <= first[2] + gap
            and first[1] <= second[3] + gap and second[1] <= first[3] + gap)


def shapes_touch(first, second, gap=0):
    return any(layer == other and touch(rect, other_rect, gap) for layer, rect in first for other, other_rect in second)


class Layout:
    def __init__(self, def_text, lef):
        self.scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
        layers, lef_vias, self.macros = lef
        self.geometry = Geometry(layers, lef_vias, read_def_vias(def_text), self.scale)
        self.components = read_components(def_text, self.scale)
        self.entries = entries(section(def_text, "NETS")[2])

    def pin_shapes(self, cell, pin):
        master, at, orient = self.components[cell]
        if master not in self.macros or pin not in self.macros[master]["pins"]:
            raise Failure(f"no LEF pin {master}/{pin}")
        size = self.macros[master]["size"]
        return [(layer, tuple(round(value * self.scale) for value in transform(rect, orient, at, size)))
                for layer, rect in self.macros[master]["pins"][pin]]


# CONNECTIVITY
def connected(elements, pins, pin_shapes):
    """Whether the elements join every pin into one piece."""
    if len(pins) <= 1:
        return True
    nodes = [element["shapes"] for element in elements] + [pin_shapes[pin] for pin in pins]
    seen, todo = {len(elements)}, [len(elements)]
    while todo:
        node = todo.pop()
        for other in range(len(nodes)):
            if other not in seen and shapes_touch(nodes[node], nodes[other]):
                seen.add(other)
                todo.append(other)
    return all(len(elements) + index in seen for index in range(len(pins)))


def pieces_of(elements, pin_shapes):
    """The connected pieces of some elements, each with the pins that it touches."""
    pieces, left = [], list(range(len(elements)))
    while left:
        group, todo = {left[0]}, [left[0]]
        while todo:
            node = todo.pop()
            for other in left:
                if other not in group and shapes_touch(elements[node]["shapes"], elements[other]["shapes"]):
                    group.add(other)
                    todo.append(other)
        left = [index for index in left if index not in group]
        members = [elements[index] for index in sorted(group)]
        touched = sorted(pin for pin, shapes in pin_shapes.items()
                         if any(shapes_touch(member["shapes"], shapes) for member in members))
        pieces.append({"elements": members, "pins": touched})
    return pieces


def minimal(elements, pins, pin_shapes):
    """The fewest elements that still join the pins, taken away farthest from them first."""
    if not pins:
        return []
    if not connected(elements, pins, pin_shapes):
        raise Failure(f"the wiring does not join {pins}")
    kept = list(elements)
    for element in sorted(elements, key=lambda element: -distance_to(element, pins, pin_shapes)):
        trial = [other for other in kept if other is not element]
        if connected(trial, pins, pin_shapes):
            kept = trial
    return kept


def distance_to(element, pins, pin_shapes):
    best = None
    for _, rect in element["shapes"]:
        for pin in pins:
            for _, pin_rect in pin_shapes[pin]:
                dx = max(0, pin_rect[0] - rect[2], rect[0] - pin_rect[2])
                dy = max(0, pin_rect[1] - rect[3], rect[1] - pin_rect[3])
                best = dx + dy if best is None else min(best, dx + dy)
    return best or 0


def gap(first, second):
    (layer, a), (other, b) = first, second
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx + dy + (0 if layer == other else 1)


def length(elements):
    return sum(max(rect[2] - rect[0], rect[3] - rect[1]) for element in elements for layer, rect in element["shapes"]
               if layer.startswith("M"))


def check(args):
    """Every changed net of the routed DEF joins all its pins, in one piece of wiring."""
    try:
        layout = Layout(Path(args.check).read_text(), read_lef(args.lef))
        changed = Path(args.nets).read_text().split()
        failures = 0
        for name in changed:
            pins = [pin for pin in net_pins(layout.entries[name]) if pin[0] != "PIN"]
            shapes = {pin: layout.pin_shapes(*pin) for pin in pins}
            elements = wiring(layout.entries[name], layout.geometry)
            pieces = pieces_of(elements, shapes)
            joined = connected(elements, pins, shapes)
            if not joined or len(pieces) > 1:
                failures += 1
                print(f"FAIL eco_branches {name}: {len(pins)} pins, {len(pieces)} pieces of wiring, "
                      f"{'joined' if joined else 'not joined'}")
        if failures:
            return 1
        print(f"PASS eco_branches: {len(changed)} changed nets, each joined in one piece")
        return 0
    except (OSError, KeyError, ValueError, Failure) as error:
        print(f"FAIL eco_branches: {error}")
        return 1


def main():
    parser = argparse.ArgumentParser(description="Branches of the changed nets that a metal-only change keeps")
    parser.add_argument("--base", help="routed DEF before the change")
    parser.add_argument("--patched", help="DEF with the change's connections, changed nets unrouted")
    parser.add_argument("--check", help="patched and routed DEF, whose changed nets must each be joined by their wiring")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--attach-layers", default="M2,M3", help="layers on which the router may join a kept piece")
    parser.add_argument("--min-piece", type=float, default=2.0, help="um of wire below which a taken-over branch is dropped")
    parser.add_argument("--out", help="JSON of the pieces kept on each changed net")
    parser.add_argument("--shapes", help="the same for the routing session, one shape or pin a line")
    args = parser.parse_args()
    if args.check:
        return check(args)
    if not (args.base and args.patched and args.out and args.shapes):
        parser.error("--base, --patched, --out and --shapes are needed without --check")

    try:
        lef = read_lef(args.lef)
        base = Layout(Path(args.base).read_text(), lef)
        patched = Layout(Path(args.patched).read_text(), lef)
        changed = Path(args.nets).read_text().split()
        old_pins = {name: net_pins(base.entries[name]) for name in changed if name in base.entries}
        new_pins = {name: net_pins(patched.entries[name]) for name in changed}
        owner = {pin: name for name, pins in new_pins.items() for pin in pins}
        every_pin = {pin for pins in list(old_pins.values()) + list(new_pins.values()) for pin in pins if pin[0] != "PIN"}
        pin_shapes = {pin: base.pin_shapes(*pin) for pin in every_pin}
        result = {}

        # KEPT BRANCHES
        kept = {}
        for name, pins in old_pins.items():
            elements = wiring(base.entries[name], base.geometry)
            stay = [pin for pin in pins if owner.get(pin) == name]
            kept[name] = minimal(elements, stay, pin_shapes) if len(stay) > 1 else []
            # What the skeleton leaves and reaches no pin (patches, doubled vias) stays with it.
            if kept[name]:
                for piece in pieces_of([e for e in elements if e not in kept[name]], {pin: pin_shapes[pin] for pin in pins}):
                    if not piece["pins"]:
                        kept[name] += piece["elements"]
            result[name] = {"pieces": [], "removed": [], "pins": new_pins[name]}
            for piece in pieces_of(kept[name], {pin: pin_shapes[pin] for pin in stay}):
                result[name]["pieces"].append({"from": name, "pins": piece["pins"], "text": [e["text"] for e in piece["elements"]],
                                               "shapes": [s for e in piece["elements"] for s in e["shapes"]],
                                 "kinds": [(e["kind"], *s) for e in piece["elements"] for s in e["shapes"]]})
            kept[name + "/rest"] = [element for element in elements if element not in kept[name]]
        for name in changed:
            result.setdefault(name, {"pieces": [], "removed": [], "pins": new_pins[name]})

        # BRANCHES TAKEN OVER
        # A branch that served pins now on another net goes to that net, less what lies within GAP of
        # wiring that its old net keeps, and only if it is long enough to be worth keeping.
        for name, pins in old_pins.items():
            rest = kept[name + "/rest"]
            gone = [pin for pin in pins if owner.get(pin) not in (name, None)]
            taken = []
            for target in sorted({owner[pin] for pin in gone}):
                moved = {pin: pin_shapes[pin] for pin in gone if owner[pin] == target}
                clear = [element for element in rest
                         if not any(shapes_touch(element["shapes"], other["shapes"], GAP) for other in kept[name])]
                # A branch is kept only between two or more of its pins, so that no stub toward the
                # old net's junction is left to dangle.
                for piece in pieces_of(clear, moved):
                    if len(piece["pins"]) < 2:
                        continue
                    # What the path leaves stays where it lies on the path's own metal (a jog
                    # between overlapping vias, a patch); a group that reaches away is a stub.
                    path = minimal(piece["elements"], piece["pins"], pin_shapes)
                    metal = [shape for member in path for shape in member["shapes"]]
                    for group in pieces_of([e for e in piece["elements"] if e not in path], {}):
                        if all(any(shapes_touch([shape], [other], GAP) for other in metal)
                               for member in group["elements"] for shape in member["shapes"] if shape[0].startswith("M")):
                            path += group["elements"]
                    piece["elements"] = path
                    if length(piece["elements"]) < args.min_piece * base.scale:
                        continue
                    result[target]["pieces"].append({"from": name, "pins": piece["pins"], "text": [e["text"] for e in piece["elements"]],
                                                     "shapes": [s for e in piece["elements"] for s in e["shapes"]],
                                 "kinds": [(e["kind"], *s) for e in piece["elements"] for s in e["shapes"]]})
                    taken += piece["elements"]
            result[name]["removed"] = [element["text"] for element in rest if element not in taken]
            result[name]["removed_layers"] = sorted({layer for element in rest if element not in taken
                                                     for layer, _ in element["shapes"]})

        # Every piece must touch pins of its own net alone.
        for name, entry in result.items():
            for piece in entry["pieces"]:
                for pin, shapes in pin_shapes.items():
                    if owner.get(pin) != name and shapes_touch(piece["shapes"], shapes):
                        raise Failure(f"a piece kept on {name} touches {pin[0]}/{pin[1]} of {owner.get(pin)}")
            covered = {pin for piece in entry["pieces"] for pin in piece["pins"]}
            entry["open"] = [pin for pin in entry["pins"] if pin not in covered]

            # Each piece is reached on one run of touching wires of one routing layer, the run nearest
            # to what it must be joined to; its other shapes are held.
            for piece in entry["pieces"]:
                aims = [shape for pin in entry["open"] for shape in pin_shapes[pin]]
                aims += [shape for other in entry["pieces"] if other is not piece for shape in other["shapes"]]
                runs = []
                for layer in args.attach_layers.split(","):
                    wires = [{"shapes": [(kind_layer, rect)]} for kind, kind_layer, rect in piece["kinds"]
                             if kind == "wire" and kind_layer == layer]
                    runs += [run["elements"] for run in pieces_of(wires, {})]
                if not runs:
                    raise Failure(f"a piece kept on {name} has no wire on {args.attach_layers}")
                best = min(runs, key=lambda run: min(gap(shape, aim) for member in run for shape in member["shapes"]
                                                     for aim in aims) if aims else 0)
                chosen = {shape for member in best for shape in member["shapes"]}
                piece["kinds"] = [("attach" if (layer, rect) in chosen else "held", layer, rect)
                                  for kind, layer, rect in piece["kinds"]]
            terminals = len(entry["pieces"]) + len(entry["open"])
            layers = sorted({layer for piece in entry["pieces"] for layer, _ in piece["shapes"]})
            print(f"net {name}: {len(entry['pieces'])} pieces kept ({' '.join(layers) or 'none'}), "
                  f"{len(entry['open'])} pins to reach, {len(entry['removed'])} elements removed "
                  f"({' '.join(entry.get('removed_layers', [])) or 'none'}), "
                  f"{'routed' if terminals > 1 else 'held'}")
    except (OSError, KeyError, ValueError, Failure) as error:
        print(f"eco_branches: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(json.dumps(result, indent=1))
    lines = []
    for name, entry in sorted(result.items()):
        terminals = len(entry["pieces"]) + len(entry["open"])
        lines.append(f"net {name} {'route' if terminals > 1 else 'hold'}")
        for index, piece in enumerate(entry["pieces"]):
            lines += [f"shape {name} {index} {kind} {layer} {' '.join(map(str, rect))}" for kind, layer, rect in piece["kinds"]]
            lines += [f"covers {name} {index} {cell} {pin}" for cell, pin in piece["pins"]]
    Path(args.shapes).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
