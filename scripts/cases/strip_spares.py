#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy of a DEF with spare clusters or spare cells taken out")
parser.add_argument("--clusters", type=int, help="keep this many clusters, the lowest indices")
parser.add_argument("--drop", action="append", default=[], help="a spare cell to take out")
parser.add_argument("def_file")
parser.add_argument("out")
arguments = parser.parse_args()

text = Path(arguments.def_file).read_text()
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
if not components or not nets:
    sys.exit(f"{arguments.def_file} has no COMPONENTS or NETS section")

# CELLS TAKEN OUT
entries = re.findall(r"^\s*-.*?;\s*$\n", components[2], re.M | re.S)
clusters = sorted({found[1] for found in re.finditer(r"^\s*- spare_(\d\d)_", components[2], re.M)})
if not clusters:
    sys.exit(f"{arguments.def_file} has no spare clusters")
kept = clusters if arguments.clusters is None else clusters[:arguments.clusters]
dropped_clusters = [f"spare_{index}_" for index in clusters if index not in kept]
dropped = set(arguments.drop)
kept_entries = []
for entry in entries:
    name = entry.split()[1]
    if name.startswith(tuple(dropped_clusters)) or name in dropped:
        dropped.add(name)
    else:
        kept_entries.append(entry)
unknown = set(arguments.drop) - {entry.split()[1] for entry in entries}
if unknown:
    sys.exit(f"{arguments.def_file} has no cell {', '.join(sorted(unknown))}")

# NETS WITHOUT THEM
net_entries = re.findall(r"^\s*-.*?;\s*$\n", nets[2], re.M | re.S)
kept_nets = []
for entry in net_entries:
    if entry.split()[1].startswith(tuple(dropped_clusters)):
        continue
    kept_nets.append(re.sub(r" \( (\S+) \S+ \)", lambda found: "" if found[1] in dropped else found[0], entry))

out = (text[:components.start()] + f"COMPONENTS {len(kept_entries)} ;\n" + "".join(kept_entries)
       + text[components.end(2):nets.start()] + f"NETS {len(kept_nets)} ;\n" + "".join(kept_nets) + text[nets.end(2):])
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(out)
print(f"{arguments.out}: {len(dropped)} spare cells taken out, {len(kept)} of {len(clusters)} clusters left")
