#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

LIMIT = 25.0  # um, Manhattan, cell centre to cluster centre
MISSING_SHARE = 2.0  # percent of the targets
CLUSTER = {
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "buf4": "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "xnor2": "XNOR2x2_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
SPARE = re.compile(r"spare_(\d\d)_(\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SWAPPED = {"E", "W", "FE", "FW"}
KINDS = {"register": "registers", "gate": "gates", "buffer": "buffers or inverters", "tie": "tie cells"}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain(name):
    return name.replace("[", "_").replace("]", "_")


def kind_of(master):
    if re.match(r"(DFF|SDF|DHL|DLL|ICG)", master):
        return "register"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "gate"


def pattern_of(name):
    return re.sub(r"\d+", "N", name)


def patterns(names):
    return ", ".join(f"{pattern} {count}" for pattern, count in Counter(map(pattern_of, sorted(names))).most_common(4))


# READERS
def read_lef(paths):
    macros, current, pin = {}, None, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = macros[words[1]] = {"size": None, "class": "", "outputs": set()}
            elif current is None:
                continue
            elif words[0] == "CLASS" and not pin:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                current["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_netlist(path):
    """Every instance of a flat netlist with its master and the nets on each of its pins."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    cells = {}
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        if found[1] in KEYWORDS:
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found[3]):
            tokens = re.findall(r"\\\S+|\d+'[sS]?[bBdDhHoO][\w]+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", value)
            pins[pin] = [re.sub(r"\s+", "", token.lstrip("\\")) for token in tokens if "'" not in token]
        cells[unescape(found[2].lstrip("\\"))] = {"master": found[1], "pins": pins}
    if not cells:
        raise Failure(f"{path} holds no instances")
    return cells


def def_section(text, name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise Failure(f"no {name} section")
    entries = [entry.strip() for entry in found[2].split(";") if entry.strip().startswith("-")]
    if len(entries) != int(found[1]):
        raise Failure(f"{name} declares {found[1]} and lists {len(entries)}")
    return entries


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components, nets = {}, {}
    for entry in def_section(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[unescape(words[1])] = {
            "master": words[2],
            "at": (int(placed[2]) / scale, int(placed[3]) / scale) if placed else None,
            "orient": placed[4] if placed else None,
        }
    for entry in def_section(text, "NETS"):
        words = entry.split()
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ", 1)[0])
        nets[unescape(words[1])] = [(unescape(cell), pin) for cell, pin in pins if cell != "PIN"]
    return components, nets


# GEOMETRY
def centre(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in SWAPPED:
        width, height = height, width
    x, y = component["at"]
    return (x + width / 2, y + height / 2)


# SPARE CLUSTERS
# A spare serves a fix only while it is free: every input on its own cluster's tie nets and no output
# on a net. A cluster with a spare in use counts as incomplete.
OUTPUT_PINS = {"Y", "QN", "H", "L"}


def spares_in_use(nets):
    used = defaultdict(set)
    for net, pins in nets.items():
        for cell, pin in pins:
            found = SPARE.match(cell)
            if not found or found[2] in ("tiehi", "tielo"):
                continue
            ties = (f"spare_{found[1]}_high", f"spare_{found[1]}_low")
            if pin in OUTPUT_PINS or net not in ties:
                used[found[1]].add(found[2])
    return used


def clusters_of(level, components, lef, nets):
    used = spares_in_use(nets)
    cells = defaultdict(dict)
    failures = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or found[2] not in CLUSTER:
            failures.append(f"FAIL spare_reach {level}: {name} is no cell of a cluster")
            continue
        cells[found[1]][found[2]] = component
    area = sum(lef[component["master"]]["size"][0] * lef[component["master"]]["size"][1]
               for cluster in cells.values() for component in cluster.values())
    count = sum(len(cluster) for cluster in cells.values())
    print(f"spares {level}: {len(cells)} clusters, {count} cells, {area:.2f} um2")

    complete, whole = {}, {}
    for index, cluster in sorted(cells.items()):
        missing = [kind for kind in CLUSTER if kind not in cluster or cluster[kind]["at"] is None]
        wrong = [f"{kind} {cluster[kind]['master']}" for kind in CLUSTER
                 if kind in cluster and cluster[kind]["master"] != CLUSTER[kind]]
        if missing or wrong:
            problems = [f"missing {', '.join(missing)}"] if missing else []
            problems += [f"wrong master on {', '.join(wrong)}"] if wrong else []
            failures.append(f"FAIL spare_reach {level}: cluster spare_{index} incomplete, {'; '.join(problems)}")
            continue
        centres = [centre(component, lef) for component in cluster.values()]
        whole[f"spare_{index}"] = (tuple(sum(axis) / len(centres) for axis in zip(*centres)), used.get(index, set()))
        if used.get(index):
            print(f"in use {level}: cluster spare_{index} serves no reach, its {', '.join(sorted(used[index]))} in use")
            continue
        complete[f"spare_{index}"] = whole[f"spare_{index}"][0]
    if not complete:
        failures.append(f"FAIL spare_reach {level}: no complete cluster")
    return complete, whole, failures


# A kind of spare is a master of the cluster other than its tie cells. A free cell is measured at its
# cluster's centre, as the reach rule measures a complete cluster.
def kind_sites(whole):
    sites = defaultdict(dict)
    for cluster, (point, used) in whole.items():
        for kind, master in CLUSTER.items():
            if not master.startswith("TIE") and kind not in used:
                sites[master][cluster] = point
    return sites


def target_points(cells, components, nets, lef):
    """The targets of the netlist, each with the layout points at which it is measured."""
    targets = {name: cell for name, cell in cells.items() if lef[cell["master"]]["class"] != "BLOCK"}
    located, how = locate_targets(cells, targets, components, nets, lef)
    names = [name for name in targets if name in located and all(components[cell]["at"] for cell in located[name])]
    points = [[centre(components[cell], lef) for cell in located[name]] for name in names]
    return targets, located, how, names, points


def reach_to(points, sites):
    """Each target's distance to the nearest of the sites, taken at its farthest layout point."""
    owner = numpy.repeat(numpy.arange(len(points)), [len(cell_points) for cell_points in points])
    xy = numpy.array([point for cell_points in points for point in cell_points])
    nearest = numpy.abs(xy[:, None, :] - numpy.array(sites)[None, :, :]).sum(axis=2).min(axis=1)
    reach = numpy.zeros(len(points))
    numpy.maximum.at(reach, owner, nearest)
    return reach


# TARGETS IN THE LAYOUT
def locate_targets(cells, targets, components, nets, lef):
    """The layout cells at which each target is measured, and how it was found there."""
    layout_name = {}
    for name in cells:
        for candidate in (name, plain(name)):
            if candidate in components:
                layout_name[name] = candidate
                break
    netlist_cells = set(layout_name.values())
    located = {name: [layout_name[name]] for name in targets if name in layout_name}
    how = {name: "name" if layout_name[name] == name else "renamed" for name in located}

    def layout_net(net):
        return net if net in nets else plain(net) if plain(net) in nets else None

    def is_output(pin, master):
        return pin in lef[master]["outputs"]

    def drivers_of(net):
        return {cell for cell, pin in nets[net] if cell in components
                and lef[components[cell]["master"]]["class"] != "BLOCK" and is_output(pin, components[cell]["master"])}

    # A target that the layout tool rebuilt or merged away is measured at the cells that took over its
    # cone (the absent targets joined by nets that the layout no longer has). These are the drivers of
    # the cone's surviving output nets and of the nets now on its former loads, else the new cells on
    # its inputs.
    pin_net = {(cell, pin): net for net, pins in nets.items() for cell, pin in pins}
    on_net = defaultdict(list)
    for name, cell in cells.items():
        for pin, pin_nets in cell["pins"].items():
            for net in pin_nets:
                on_net[net].append((name, pin))
    for name in targets:
        if name in how:
            continue
        cone, todo, inputs, drivers = {name}, [name], set(), set()
        while todo:
            member = todo.pop()
            for pin, pin_nets in cells[member]["pins"].items():
                output = is_output(pin, cells[member]["master"])
                for net in pin_nets:
                    if layout_net(net):
                        if output:
                            drivers |= drivers_of(layout_net(net))
                        else:
                            inputs.add(layout_net(net))
                        continue
                    for other, other_pin in on_net[net]:
                        if other in layout_name:
                            load = (layout_name[other], other_pin)
                            if not is_output(other_pin, cells[other]["master"]) and load in pin_net:
                                drivers |= drivers_of(pin_net[load])
                        elif other in targets and other not in cone:
                            cone.add(other)
                            todo.append(other)
        if not drivers:
            drivers = {cell for net in inputs for cell, pin in nets[net]
                       if cell in components and cell not in netlist_cells and not is_output(pin, components[cell]["master"])}
        for member in cone:
            how[member] = "rebuilt" if drivers else "removed"
            if drivers:
                located[member] = sorted(drivers)
    return located, how


def main():
    parser = argparse.ArgumentParser(description="Reach of the spare-cell clusters from every register and gate")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--per-kind", action="store_true", help="judge the reach to a free cell of each kind")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        lef = read_lef(arguments.lef)
        cells = read_netlist(arguments.netlist)
        components, nets = read_def(arguments.def_file)
        unknown = sorted({cell["master"] for cell in cells.values() if cell["master"] not in lef}
                         | {component["master"] for component in components.values() if component["master"] not in lef})
        if unknown:
            raise Failure(f"no LEF for {', '.join(unknown[:5])}")
    except (OSError, ValueError, TypeError, Failure) as error:
        print(f"FAIL spare_reach {level}: inputs not read: {error}")
        return 1

    failures = []
    clusters, whole, cluster_failures = clusters_of(level, components, lef, nets)
    failures += cluster_failures

    # Targets
    targets, located, how, names, points = target_points(cells, components, nets, lef)
    unplaced = sorted(cell for cells_at in located.values() for cell in cells_at if components[cell]["at"] is None)
    if unplaced:
        failures.append(f"FAIL spare_reach {level}: {len(unplaced)} target cells unplaced ({', '.join(unplaced[:5])})")
    counted = Counter(how.values())
    print(f"targets {level}: {len(targets):,} in the netlist, {Path(arguments.def_file).name}: {counted['name']:,} by name, "
          f"{counted['renamed']:,} renamed, {counted['rebuilt']:,} rebuilt, {counted['removed']:,} removed")

    # Absent targets
    rebuilt = sorted(name for name in targets if how[name] == "rebuilt")
    if rebuilt:
        takers = {cell for name in rebuilt for cell in located[name]}
        print(f"rebuilt {level}: {len(rebuilt):,} targets ({patterns(rebuilt)}) measured at the {len(takers):,} cells "
              f"that took them over ({patterns(takers)})")
    removed = sorted(name for name in targets if how[name] == "removed")
    kinds = Counter(kind_of(targets[name]["master"]) for name in removed)
    if removed:
        print(f"removed {level}: {len(removed):,} targets ({patterns(removed)}), "
              + ", ".join(f"{count} {KINDS[kind]}" for kind, count in sorted(kinds.items())))
    share = 100.0 * len(removed) / len(targets)
    # The layout tool never rebuilds a register, so one that is not found by name shows a wrong mapping.
    registers = sorted(name for name in targets
                       if how[name] in ("rebuilt", "removed") and kind_of(targets[name]["master"]) == "register")
    gates = sorted(name for name in removed if kind_of(targets[name]["master"]) == "gate")
    if registers:
        failures.append(f"FAIL spare_reach {level}: {len(registers)} registers not in the layout by name "
                        f"({', '.join(registers[:5])})")
    if gates:
        failures.append(f"FAIL spare_reach {level}: {len(gates)} gates not in the layout ({', '.join(gates[:5])})")
    if share > MISSING_SHARE:
        failures.append(f"FAIL spare_reach {level}: {len(removed):,} targets not in the layout, {share:.2f}% "
                        f"(at most {MISSING_SHARE:g}%)")
    if not registers and not gates and share <= MISSING_SHARE:
        print(f"PASS spare_reach {level} removed: {len(removed):,} of {len(targets):,} targets ({share:.2f}%, "
              f"at most {MISSING_SHARE:g}%), no register or gate among them")

    # Reach
    # After a fix has used spares, the check is the reach to a free cell of each kind, and the reach to
    # a complete cluster is reported with every target beyond the limit.
    if clusters and not unplaced:
        reach = reach_to(points, list(clusters.values()))
        order = numpy.argsort(-reach)
        beyond = int((reach > LIMIT).sum())
        worst = ", ".join(names[index] for index in order[:min(beyond, 5)])
        if arguments.per_kind:
            listed = ", ".join(f"{names[index]} {reach[index]:.1f} um" for index in order[:beyond])
            print(f"complete clusters {level}: {len(clusters)}, farthest {reach[order[0]]:.1f} um ({names[order[0]]}), "
                  f"{beyond:,} targets beyond {LIMIT:g} um{': ' + listed if beyond else ''}")
        elif beyond:
            failures.append(f"FAIL spare_reach {level}: {beyond:,} targets beyond {LIMIT:g} um, farthest "
                            f"{reach[order[0]]:.1f} um ({worst})")
        else:
            print(f"PASS spare_reach {level}: {len(names):,} targets, {len(clusters)} complete clusters, "
                  f"farthest {reach[order[0]]:.1f} um ({names[order[0]]}), limit {LIMIT:g} um")
    if arguments.per_kind and whole and not unplaced:
        for master, sites in sorted(kind_sites(whole).items()):
            reach = reach_to(points, list(sites.values()))
            order = numpy.argsort(-reach)
            beyond = int((reach > LIMIT).sum())
            worst = ", ".join(names[index] for index in order[:min(beyond, 5)])
            if beyond:
                failures.append(f"FAIL spare_reach {level} {master}: {beyond:,} targets beyond {LIMIT:g} um of a free one, "
                                f"farthest {reach[order[0]]:.1f} um ({worst})")
            else:
                print(f"PASS spare_reach {level} {master}: {len(names):,} targets, free in {len(sites)} clusters, "
                      f"farthest {reach[order[0]]:.1f} um ({names[order[0]]}), limit {LIMIT:g} um")

    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
