#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def sections(text):
    """The text before, inside and after each NAME ... END NAME section, by name."""
    found = {}
    for match in re.finditer(r"^(VIAS|NETS|SPECIALNETS) (\d+) ;\n(.*?)^END \1\n", text, re.S | re.M):
        found[match[1]] = match
    return found


def entries(body):
    """Net or via entries of a section body, by name, each from its '- name' to its ';' line."""
    result = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M):
        name = match[1]
        if name in result:
            sys.exit(f"splice_def: {name} twice in one section")
        result[name] = match[0].strip("\n")
        order.append(name)
    return result, order


def layers(entry):
    """Metal and cut layers that a net's wiring draws on."""
    found = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
        found.add(match[1])
    for match in re.finditer(r"\b(?:VIA(\d)\d|via(\d)_\d\S*)\b", entry):
        found.add(f"V{match[1] or match[2]}")
    return found


def statements(entry):
    """The wiring statements of a net entry, each without its leading NEW."""
    found = re.search(r"\+ ROUTED (.*?);\s*$", entry, re.S)
    if not found:
        return []
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", found[1]) if part.strip()]


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def split_at_nodes(kept, new):
    """The statements with each straight wire cut where a new statement starts, ends or has a via on
    its line, since extraction joins two statements only at such a shared point. A new wire is cut at
    the kept statements' points too."""
    parsed = []
    for text in kept + new:
        layer = text.split()[0]
        rest = text[len(layer):]
        points, last = [], None
        for match in POINT.finditer(rest.split("RECT")[0]):
            x = last[0] if match[1] == "*" else int(match[1])
            y = last[1] if match[2] == "*" else int(match[2])
            last = (x, y)
            points.append((x, y, match[3]))
        via = re.search(r"\)\s*(\S+)\s*$", rest)
        via = via[1] if via and "RECT" not in rest and not via[1].startswith("(") else None
        parsed.append((layer, points, via, text))
    new_nodes, all_nodes = set(), set()
    for index, (layer, points, via, _) in enumerate(parsed):
        found = {(layer, x, y) for x, y, _ in points}
        levels = re.match(r"VIA(\d)(\d)", via) if via else None
        if levels:
            found |= {(f"M{level}", points[-1][0], points[-1][1]) for level in levels.groups()}
        all_nodes |= found
        if index >= len(kept):
            new_nodes |= found
    # A new wire that runs inside a kept one of its layer adds nothing, and extraction drops the
    # joint where the two overlap, so it is left out.
    kept_lines = [(layer, points) for layer, points, via, text in parsed[:len(kept)]
                  if not via and "RECT" not in text and len(points) == 2]

    def inside_kept(layer, points):
        (x1, y1, _), (x2, y2, _) = points
        for other_layer, ((a1, b1, _), (a2, b2, _)) in kept_lines:
            if other_layer != layer:
                continue
            if x1 == x2 == a1 == a2 and min(b1, b2) <= min(y1, y2) and max(y1, y2) <= max(b1, b2):
                return True
            if y1 == y2 == b1 == b2 and min(a1, a2) <= min(x1, x2) and max(x1, x2) <= max(a1, a2):
                return True
        return False

    result = []
    for index, (layer, points, via, text) in enumerate(parsed):
        if index >= len(kept) and not via and "RECT" not in text and len(points) == 2 and inside_kept(layer, points):
            continue
        nodes = all_nodes if index >= len(kept) else new_nodes
        if via or "RECT" in text or len(points) != 2 or text.split()[1] == "TAPER":
            result.append(text)
            continue
        (x1, y1, e1), (x2, y2, e2) = points
        if x1 == x2:
            inside = sorted({y for node_layer, x, y in nodes if node_layer == layer and x == x1 and min(y1, y2) < y < max(y1, y2)})
            cuts = [(x1, y) for y in (inside if y1 < y2 else inside[::-1])]
        else:
            inside = sorted({x for node_layer, x, y in nodes if node_layer == layer and y == y1 and min(x1, x2) < x < max(x1, x2)})
            cuts = [(x, y1) for x in (inside if x1 < x2 else inside[::-1])]
        if not cuts:
            result.append(text)
            continue
        chain = [(x1, y1, e1)] + [(x, y, None) for x, y in cuts] + [(x2, y2, e2)]
        for (ax, ay, ae), (bx, by, be) in zip(chain, chain[1:]):
            start = f"( {ax} {ay}{'' if ae is None else ' ' + ae} )"
            end = f"( {bx} {by}{'' if be is None else ' ' + be} )"
            result.append(f"{layer} {start} {end}")
    return result


def layer_order(name):
    return (int(name[1:]), name[0] == "M")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with the edits, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--start", help="the base DEF, to list the layers that the changed nets leave and take")
    parser.add_argument("--pieces", help="JSON of the kept branches of each changed net (scripts/eco_branches.py)")
    parser.add_argument("--raw", action="store_true", help="the router's wiring as it comes, for the failing case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Path(args.base).read_text()
    routed = Path(args.routed).read_text()
    changed = Path(args.nets).read_text().split()
    base_sections = sections(base)
    routed_sections = sections(routed)
    for name in ("VIAS", "NETS"):
        if name not in base_sections or name not in routed_sections:
            sys.exit(f"splice_def: no {name} section in both files")

    # NETS
    # Every net keeps its base text but the changed ones. A changed net takes its wiring from the
    # routed session, and with --pieces also the branches of its old wiring that it keeps.
    base_nets, order = entries(base_sections["NETS"][3])
    routed_nets, _ = entries(routed_sections["NETS"][3])
    pieces = json.loads(Path(args.pieces).read_text()) if args.pieces else None
    taken = set()
    for name in changed:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"splice_def: changed net {name} is missing from a file")
        if pieces is None:
            if "ROUTED" not in routed_nets[name]:
                sys.exit(f"splice_def: changed net {name} has no wiring in {args.routed}")
            base_nets[name] = routed_nets[name]
            taken |= layers(routed_nets[name])
            continue
        kept = [text for piece in pieces[name]["pieces"] for text in piece["text"]]
        new = statements(routed_nets[name])
        if not kept and not new:
            sys.exit(f"splice_def: changed net {name} has no wiring")
        if "ROUTED" in base_nets[name]:
            sys.exit(f"splice_def: changed net {name} is routed in {args.base}")
        head = base_nets[name].rstrip().rstrip(";").rstrip()
        wiring = kept + new if args.raw else split_at_nodes(kept, new)
        base_nets[name] = head + "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;"
        taken |= layers(" ".join("NEW " + text for text in new))
    nets = f"NETS {len(order)} ;\n" + "\n".join(base_nets[name] for name in order) + "\nEND NETS\n"

    # VIAS
    # The router may define vias of its own, so the routed session's list, which keeps every base via,
    # replaces the base's.
    base_vias, _ = entries(base_sections["VIAS"][3])
    routed_vias, _ = entries(routed_sections["VIAS"][3])
    lost = sorted(set(base_vias) - set(routed_vias))
    if lost:
        sys.exit(f"splice_def: the routed session dropped vias {lost[:5]}")
    vias = routed_sections["VIAS"][0]

    first, second = sorted((base_sections["VIAS"], base_sections["NETS"]), key=lambda match: match.start())
    parts = {id(base_sections["VIAS"]): vias, id(base_sections["NETS"]): nets}
    text = base[:first.start()] + parts[id(first)] + base[first.end():second.start()] + parts[id(second)] + base[second.end():]
    Path(args.out).write_text(text)
    print(f"spliced {len(changed)} routed nets and {len(routed_vias) - len(base_vias)} new vias into {args.out}")
    if args.start:
        start_nets, _ = entries(sections(Path(args.start).read_text())["NETS"][3])
        if pieces is None:
            left = set().union(*(layers(start_nets[name]) for name in changed if name in start_nets))
        else:
            left = set().union(*(set(pieces[name].get("removed_layers", [])) for name in changed))
        for label, found in (("left", left), ("taken", taken), ("changed", left | taken)):
            print(f"layers {label} by the changed nets: {' '.join(sorted(found, key=layer_order))}")


if __name__ == "__main__":
    main()
