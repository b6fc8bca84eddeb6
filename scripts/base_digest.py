#!/usr/bin/env python3
import argparse
import hashlib
import multiprocessing
import re
import subprocess
import sys
from pathlib import Path

KINDS = ("placement", "gds_base", "grid_metal")

# BASE LAYERS
# A metal-only change keeps the front-end layers of the ASAP7 layer map (GDS 1 to 17, the SDT, VT and
# SRAM markers 88, 97, 98, 99 and 110, and the cell boundary 100), V0 (18) and the library cells' own
# M1 (19). The router starts at M2 (min_routing_layer) and draws no V0, but its V1 vias land on M1
# pads and the power grid draws M1 rails in the level's own cell, so M1 counts only in cells that hold
# no instances.
FRONT_END = {1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 88, 97, 98, 99, 100, 110}
V0 = 18
M1 = 19
STATUSES = {"PLACED", "FIXED", "COVER", "UNPLACED"}

# GRID METAL
# No signal is routed above M7, so a metal-only fix keeps V7, M8, V8 and M9, which carry only the
# supply grid. Their shapes are digested flat and merged, so that the frozen check's start, a base
# rebuilt from the release's commit, is held to the released grid too.
GRID_METAL = {75, 80, 85, 90}

# METAL AND VIA LAYERS
# The ASAP7 layer map's numbers, bottom up. Each layer is digested flat from the level's top cell, with
# every datatype on its number (drawing, pin, label, net, blockage) merged apart and its texts listed.
# A top's GDS holds the partition's full GDS (not its abstract) as a cell, and its shapes are on the
# top's masks, so they count in the top's layers: a partition changed under the top fails there too.
LAYER_MAP = (("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
             ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80),
             ("V8", 85), ("M9", 90))
LAYER_NAMES = [name for name, _ in LAYER_MAP]
# Merging the lower layers of a top takes most of a minute each, so they go first in the pool.
LAYER_ORDER = ["V0", "V1", "M1", "M2", "M3", "V2"] + [name for name, _ in LAYER_MAP if name not in ("V0", "V1", "M1", "M2", "M3", "V2")]


# PLACEMENT
def def_statements(path):
    text = Path(path).read_text()
    head, found, _ = text.partition("\nEND COMPONENTS")
    if not found:
        raise ValueError("no END COMPONENTS")
    head = re.sub(r"^\s*#.*$", "", head, flags=re.M)
    for statement in head.split(";"):
        tokens = statement.split()
        while len(tokens) >= 2 and tokens[0] == "END":
            tokens = tokens[2:]
        if tokens:
            yield tokens


def component_line(tokens):
    name, master = tokens[1], tokens[2]
    for index in range(3, len(tokens)):
        if tokens[index - 1] == "+" and tokens[index] in STATUSES:
            status = tokens[index]
            if status == "UNPLACED":
                return f"component {name} {master} UNPLACED"
            place = tokens[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise ValueError(f"component {name}: placement not understood")
            return f"component {name} {master} {status} {place[1]} {place[2]} {place[4]}"
    return f"component {name} {master} UNPLACED"


def placement_digest(path):
    header, rows, components = [], [], {}
    declared = None
    for tokens in def_statements(path):
        keyword = tokens[0]
        if keyword in ("DESIGN", "UNITS", "DIEAREA"):
            header.append(" ".join(token for token in tokens if token not in "()"))
        elif keyword == "ROW":
            rows.append(" ".join(tokens))
        elif keyword == "COMPONENTS":
            declared = int(tokens[1])
        elif keyword == "-" and declared is not None:
            line = component_line(tokens)
            if tokens[1] in components:
                raise ValueError(f"component {tokens[1]} listed twice")
            components[tokens[1]] = line
    if declared is None or not any(line.startswith("DIEAREA") for line in header) or not rows:
        raise ValueError("no COMPONENTS, DIEAREA or ROW statements")
    if declared != len(components):
        raise ValueError(f"COMPONENTS declares {declared} and lists {len(components)}")
    rows.sort(key=lambda row: row.split()[1])
    digest = hashlib.sha256()
    for line in header + rows + [components[name] for name in sorted(components)]:
        digest.update(line.encode() + b"\n")
    return digest.hexdigest(), f"{len(components):,} components, {len(rows):,} rows"


# GDS BASE LAYERS
def shape_line(layer, shape):
    if shape.is_text():
        return f"{layer} text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_path():
        return f"{layer} {shape.polygon}"
    raise ValueError(f"shape not understood on {layer}: {shape}")


def gds_digest(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    counted_layers = set()

    # Via cells draw on no front-end layer and no V0. They and their instances are the router's.
    def base_layers(leaf):
        return [(index, info) for index, info in layers
                if info.layer in FRONT_END or info.layer == V0 or (leaf and info.layer == M1)]

    via_cells = set()
    for cell in layout.each_cell():
        if cell.child_instances() or cell.is_empty():
            continue
        if all(cell.shapes(index).is_empty() for index, _ in base_layers(False)):
            via_cells.add(cell.cell_index())

    digest = hashlib.sha256(f"dbu {layout.dbu:g}\n".encode())
    cells = sorted((cell for cell in layout.each_cell() if cell.cell_index() not in via_cells), key=lambda cell: cell.name)
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    instances = 0
    for cell in cells:
        lines = []
        for index, info in base_layers(cell.child_instances() == 0):
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                counted_layers.add(info.layer)
                lines += [shape_line(f"{info.layer}/{info.datatype}", shape) for shape in shapes.each()]
        placed = []
        for instance in cell.each_inst():
            if instance.cell_index in via_cells:
                continue
            transforms = instance.cell_inst.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]
            placed += [f"instance {names[instance.cell_index]} {transform}" for transform in transforms]
        instances += len(placed)
        digest.update(f"cell {cell.name}\n".encode())
        for line in sorted(lines) + sorted(placed):
            digest.update(line.encode() + b"\n")
    listed = " ".join(str(layer) for layer in sorted(counted_layers))
    return digest.hexdigest(), f"{len(cells)} cells, {instances:,} instances, layers {listed}"


def grid_digest(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    digest = hashlib.sha256(f"dbu {layout.dbu:g}\n".encode())
    counted = []
    polygons = 0
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        if info.layer not in GRID_METAL:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        lines = sorted(str(polygon) for polygon in region.each())
        if lines:
            counted.append(f"{info.layer}/{info.datatype}")
        polygons += len(lines)
        digest.update(f"layer {info.layer}/{info.datatype}\n".encode())
        for line in lines:
            digest.update(line.encode() + b"\n")
    return digest.hexdigest(), f"{polygons:,} merged polygons on {' '.join(counted) or 'no layer'}"


# LAYER DIGESTS
layouts = {}


def layer_digest(job):
    import klayout.db as db

    path, name = job
    if path not in layouts:
        layout = db.Layout()
        layout.read(path)
        layouts[path] = layout
    layout = layouts[path]
    top = layout.top_cell()
    number = dict(LAYER_MAP)[name]
    digest = hashlib.sha256(f"dbu {layout.dbu:g}\nlayer {name} {number}\n".encode())
    counted, polygons, texts = [], 0, 0
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    for index in sorted(indexes, key=lambda index: layout.get_info(index).datatype):
        datatype = layout.get_info(index).datatype
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        shapes = sorted(str(polygon) for polygon in region.each())
        labels = sorted(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each())
        if not shapes and not labels:
            continue
        counted.append(f"{number}/{datatype}")
        polygons += len(shapes)
        texts += len(labels)
        digest.update(f"datatype {datatype}\n".encode())
        for line in shapes + ["texts"] + labels:
            digest.update(line.encode() + b"\n")
    return name, digest.hexdigest(), f"{polygons:,} merged polygons, {texts:,} texts on {' '.join(counted) or 'no datatype'}"


def layer_digests(level, gds_path, jobs):
    try:
        with open(gds_path, "rb"):
            pass
        with multiprocessing.get_context("fork").Pool(max(1, min(jobs, len(LAYER_NAMES)))) as pool:
            found = {name: (digest, summary) for name, digest, summary in
                     pool.imap_unordered(layer_digest, [(gds_path, name) for name in LAYER_ORDER])}
    except Exception as error:
        print(f"FAIL base_digest {level} layers: {gds_path} not read: {error}")
        return {}
    results = {}
    for name in LAYER_NAMES:
        results[name], summary = found[name]
        print(f"layer {name} {level} {results[name]} ({summary})")
    return results


# RECORDS
# Each level names the commit of its base release and the thread count its layouts were built at, so
# that a level added later can have a base of its own. A patched level may also hold the digests of
# its changed layers (patched_layer).
def read_record(path):
    record = {"digests": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) == 2 and fields[0] in ("commit", "threads"):
            raise ValueError(f"line {number} names no level: {line.strip()} (write <level> {fields[0]} {fields[1]})")
        if len(fields) == 3 and fields[1] == "commit" and re.fullmatch(r"[0-9a-f]{7,40}", fields[2]):
            key = (fields[0], "commit")
        elif len(fields) == 3 and fields[1] == "threads" and fields[2].isdigit():
            key = (fields[0], "threads")
        elif len(fields) == 3 and fields[1] in KINDS and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            key = (fields[0], fields[1])
        elif (len(fields) == 4 and fields[1] in ("layer", "patched_layer") and fields[2] in LAYER_NAMES
              and re.fullmatch(r"[0-9a-f]{64}", fields[3])):
            key = (fields[0], fields[1], fields[2])
        else:
            raise ValueError(f"line {number} not understood: {line.strip()}")
        if key in record["digests"]:
            raise ValueError(f"line {number} repeats {' '.join(key)}")
        record["digests"][key] = fields[-1]
    return record


def check_record(record, path, level, commit, need, kinds, layers, patched_layers):
    digests = record["digests"]
    problems = []
    for key in need:
        if (level, key) not in digests:
            problems.append(f"FAIL base_digest {level} {key}: no `{level} {key}` line in {path}")
    if commit and (level, "commit") in digests and not commit.startswith(digests[(level, "commit")]):
        problems.append(f"FAIL base_digest {level} commit: {commit[:12]} is not the recorded commit {digests[(level, 'commit')][:12]}")
    for kind in KINDS if kinds else ():
        if (level, kind) not in digests:
            problems.append(f"FAIL base_digest {level} {kind}: no record in {path}")
    for name in LAYER_NAMES if layers else ():
        if (level, "layer", name) not in digests:
            problems.append(f"FAIL base_digest {level} layer {name}: no record in {path}")
    if patched_layers and not any((level, "patched_layer", name) in digests for name in LAYER_NAMES):
        problems.append(f"FAIL base_digest {level} patched layers: no patched_layer record in {path}")
    return problems


# BASE COMMIT
# The level's recorded commit must be in the repository and hold the level, as its design file or its
# settings file.
def commit_check(record, level, repository):
    commit = record["digests"][(level, "commit")]

    def git(*arguments):
        return subprocess.run(["git", "-C", repository, *arguments], capture_output=True, text=True)

    try:
        found = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}")
        if found.returncode != 0:
            return f"FAIL base_digest {level} commit: {commit[:12]} is no commit of {repository}"
        full = found.stdout.strip()
        files = (f"designs/{level}.json", f"flow/{level}/settings.tcl")
        held = [name for name in files if git("cat-file", "-e", f"{full}:{name}").returncode == 0]
    except OSError as error:
        return f"FAIL base_digest {level} commit: git not run on {repository}: {error}"
    if not held:
        return f"FAIL base_digest {level} commit: {full[:12]} holds neither {files[0]} nor {files[1]}"
    return f"PASS base_digest {level} commit: {full[:12]} holds {' and '.join(held)}"


def digests_of(level, def_path, gds_path):
    results = {}
    for kind, function, path in (("placement", placement_digest, def_path), ("gds_base", gds_digest, gds_path),
                                 ("grid_metal", grid_digest, gds_path)):
        try:
            results[kind], summary = function(path)
        except Exception as error:
            print(f"FAIL base_digest {level} {kind}: {path} not read: {error}")
            continue
        print(f"{kind} {level} {results[kind]} ({summary})")
    return results


def main():
    parser = argparse.ArgumentParser(description="Digests of a level's placement, GDS base layers, supply grid and metal and via layers, and their comparison with the record")
    parser.add_argument("mode", choices=["digest", "compare", "commit"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--gds")
    parser.add_argument("--out", help="file for the level's record lines")
    parser.add_argument("--record", help="compare, commit: file of recorded digests")
    parser.add_argument("--commit", help="compare: the full hash the level was built from")
    parser.add_argument("--repository", help="compare, commit: the level's recorded commit must be in this repository and hold the level")
    parser.add_argument("--layers", action="store_true", help="digest, compare: also every metal and via layer")
    parser.add_argument("--patched", action="store_true",
                        help="compare: the layers too, a changed one listed and not failed, while the base kinds must still match")
    parser.add_argument("--patched-layers", action="store_true",
                        help="compare with --patched: a layer with a patched_layer record must equal it, and every other the base record")
    parser.add_argument("--equal-list", action="store_true", help="compare with --patched: print the equal layers as a TOML list")
    parser.add_argument("--keep", nargs="+", default=[], help="compare with --patched: layers that must be equal")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the layer digests")
    arguments = parser.parse_args()
    level = arguments.level
    if arguments.patched and arguments.mode != "compare":
        parser.error("--patched is a mode of compare")
    if (arguments.equal_list or arguments.patched_layers) and not arguments.patched:
        parser.error("--equal-list and --patched-layers need --patched")
    if arguments.mode == "commit" and not arguments.repository:
        parser.error("commit needs --repository")
    arguments.layers = arguments.layers or arguments.patched

    if arguments.mode != "digest":
        try:
            record = read_record(arguments.record)
        except (OSError, ValueError, TypeError) as error:
            print(f"FAIL base_digest {level} record: {arguments.record} not read: {error}")
            return 1
        need = ("commit", "threads") if arguments.repository else ("commit",) if arguments.commit else ()
        problems = check_record(record, arguments.record, level, arguments.commit, need, arguments.mode == "compare",
                                arguments.layers, arguments.patched_layers)
        if problems:
            print("\n".join(problems))
            return 1

    failed = 0
    if arguments.repository:
        verdict = commit_check(record, level, arguments.repository)
        print(verdict)
        failed += verdict.startswith("FAIL")
        if arguments.mode == "commit":
            return 1 if failed else 0

    results = digests_of(level, arguments.def_path, arguments.gds)
    layers = layer_digests(level, arguments.gds, arguments.jobs) if arguments.layers else {}
    if len(results) != len(KINDS) or (arguments.layers and len(layers) != len(LAYER_NAMES)):
        return 1
    if arguments.out:
        lines = [f"{level} {kind} {results[kind]}\n" for kind in KINDS]
        lines += [f"{level} layer {name} {layers[name]}\n" for name in LAYER_NAMES if name in layers]
        Path(arguments.out).write_text("".join(lines))
    if arguments.mode == "digest":
        return 0

    for kind in KINDS:
        recorded = record["digests"][(level, kind)]
        if results[kind] == recorded:
            print(f"PASS base_digest {level} {kind}: equal to the record")
        else:
            print(f"FAIL base_digest {level} {kind}: {results[kind][:16]} against the recorded {recorded[:16]}")
            failed += 1

    # A patched layout lists its changed layers and passes them, so that the equal ones can be frozen.
    # With its patched record each changed layer is judged against that record instead.
    patched = {name: record["digests"][(level, "patched_layer", name)] for name in LAYER_NAMES
               if arguments.patched_layers and (level, "patched_layer", name) in record["digests"]}
    equal = []
    for name in layers:
        recorded = record["digests"][(level, "layer", name)]
        if layers[name] == recorded:
            equal.append(name)
            print(f"{'EQUAL' if arguments.patched else 'PASS'} base_digest {level} layer {name}: equal to the record")
            if name in patched and patched[name] != recorded:
                print(f"FAIL base_digest {level} layer {name}: unchanged, against the patched record {patched[name][:16]}")
                failed += 1
        elif arguments.patched:
            print(f"CHANGED base_digest {level} layer {name}: {layers[name][:16]} against the recorded {recorded[:16]}")
            if not arguments.patched_layers:
                continue
            if name not in patched:
                print(f"FAIL base_digest {level} layer {name}: changed, and no patched record of it")
                failed += 1
            elif layers[name] == patched[name]:
                print(f"PASS base_digest {level} layer {name}: equal to the patched record")
            else:
                print(f"FAIL base_digest {level} layer {name}: {layers[name][:16]} against the patched record {patched[name][:16]}")
                failed += 1
        else:
            print(f"FAIL base_digest {level} layer {name}: {layers[name][:16]} against the recorded {recorded[:16]}")
            failed += 1
    if arguments.patched:
        changed = [name for name in layers if name not in equal]
        print(f"layers {level}: {len(equal)} equal, {len(changed)} changed ({' '.join(changed) or 'none'})")
    unkept = 0
    for name in arguments.keep:
        if name not in layers:
            print(f"FAIL base_digest {level} layer {name}: no such layer to keep")
            unkept += 1
        elif name not in equal:
            print(f"FAIL base_digest {level} layer {name}: changed, but kept by the frozen table")
            unkept += 1
    if arguments.keep and not unkept:
        print(f"PASS base_digest {level} kept layers: {' '.join(arguments.keep)} equal to the record")
    failed += unkept
    if arguments.equal_list:
        frozen = sorted(equal, key=lambda name: (name[0], int(name[1:])))
        print("layers = [" + ", ".join(f'"{name}"' for name in frozen) + "]")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
