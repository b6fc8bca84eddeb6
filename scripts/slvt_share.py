#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
OUTPUT_PINS = {"Y", "QN", "H", "L"}  # of the spare cells' masters
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def cells_of_netlist(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [(name.lstrip("\\"), master) for master, name in found if master not in KEYWORDS]


def cells_of_def(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells = [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)]
    if len(cells) != int(section[1]):
        raise ValueError(f"COMPONENTS declares {section[1]} and lists {len(cells)}")
    return cells


# SPARE CELLS
# A spare is free while every input is on its own cluster's tie nets and no output is on a net, and
# the tie cells belong to their cluster. A spare that a fix has wired in is an ordinary cell. Neither
# file names the pins of a master, so an input left open is not seen.
def spare_pins_of_netlist(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    pins = {}
    for name, body in re.findall(r"^\s*[A-Za-z_][\w$]*\s+\\?(spare_\d+_\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body) if net.strip()}
    return pins


def spare_pins_of_def(text):
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    pins = {}
    for entry in re.split(r";\s*$", section[2], flags=re.M):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found or "spare_" not in entry:
            continue
        net = found[1].replace("\\", "")
        for cell, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ", 1)[0]):
            if SPARE.match(cell):
                pins.setdefault(cell, {})[pin] = net
    return pins


def spares_in_use(cells, pins):
    used = set()
    for name, _ in cells:
        found = SPARE.match(name)
        if not found or found[2] in ("tiehi", "tielo"):
            continue
        ties = {f"spare_{found[1]}_high", f"spare_{found[1]}_low"}
        connected = pins.get(name, {})
        if not connected or any(pin in OUTPUT_PINS or net not in ties for pin, net in connected.items()):
            used.add(name)
    return used


def share_of(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of netlists or DEF files")
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    print(f"{'stage':<12} {'standard':>9} {'SLVT':>7} {'share':>7}  excluded")
    for path in arguments.files:
        stage = Path(path).name.split(".")[0]
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            if ".def" in path:
                cells, pins = cells_of_def(text), spare_pins_of_def(text)
            else:
                cells, pins = cells_of_netlist(text), spare_pins_of_netlist(text)
        except (OSError, ValueError) as error:
            print(f"FAIL {stage}: {path} not read: {error}")
            failed += 1
            continue
        masters = Counter(master for _, master in cells)
        standard = {master: count for master, count in masters.items() if STANDARD.search(master) and not PHYSICAL.match(master)}
        excluded = Counter()
        for master, count in masters.items():
            if master not in standard:
                excluded[re.sub(r"_ASAP7_75t_\w+$", "", master) if PHYSICAL.match(master) else master] += count
        total = sum(standard.values())
        slvt = sum(count for master, count in standard.items() if master.endswith("_SL"))
        if total == 0:
            print(f"FAIL {stage}: {path} has no standard cells")
            failed += 1
            continue
        share = 100.0 * slvt / total
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failed += verdict == "FAIL"
        listed = ", ".join(f"{master} {count}" for master, count in sorted(excluded.items())) or "none"
        print(f"{stage:<12} {total:>9} {slvt:>7} {share:>6.1f}%  {listed}")

        # Free spare cells are counted among the standard cells, as sign-off counts them.
        in_use = spares_in_use(cells, pins)
        spares = Counter(master for name, master in cells if SPARE.match(name) and name not in in_use and master in standard)
        others = ", ".join(f"{master} {count}" for master, count in sorted(spares.items()) if not master.endswith("_L"))
        rest = total - sum(spares.values())
        rest_slvt = slvt - sum(count for master, count in spares.items() if master.endswith("_SL"))
        line = f"{'':<12} {sum(spares.values()):>9} spare cells"
        if spares:
            line += (f" ({'not all LVT: ' + others if others else 'all LVT'}) are counted in the share, "
                     f"which is {share_of(rest_slvt, rest)} of the {rest} cells without them")
        print(line)
        if in_use:
            print(f"{'':<12} {len(in_use):>9} spares in use ({', '.join(sorted(in_use)[:3])}"
                  f"{', ...' if len(in_use) > 3 else ''}), counted with the cells without them")
        print(f"{verdict} {stage}: SLVT {share:.1f}% of {total} standard cells (at most {arguments.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
