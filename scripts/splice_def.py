#!/usr/bin/env python3
import argparse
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


def layer_order(name):
    return (int(name[1:]), name[0] == "M")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with the edits, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--start", help="the base DEF, to list the layers that the changed nets leave and take")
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
    # Every net keeps its base text but the changed ones, which come from the routed session.
    base_nets, order = entries(base_sections["NETS"][3])
    routed_nets, _ = entries(routed_sections["NETS"][3])
    for name in changed:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"splice_def: changed net {name} is missing from a file")
        if "ROUTED" not in routed_nets[name]:
            sys.exit(f"splice_def: changed net {name} has no wiring in {args.routed}")
        base_nets[name] = routed_nets[name]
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
        left = set().union(*(layers(start_nets[name]) for name in changed if name in start_nets))
        taken = set().union(*(layers(routed_nets[name]) for name in changed))
        for label, found in (("left", left), ("taken", taken), ("changed", left | taken)):
            print(f"layers {label} by the changed nets: {' '.join(sorted(found, key=layer_order))}")


if __name__ == "__main__":
    main()
