#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = "spare_"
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
            cells = cells_of_def(text) if ".def" in path else cells_of_netlist(text)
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

        # Spare cells are counted among the standard cells, as sign-off counts them.
        spares = Counter(master for name, master in cells if name.startswith(SPARE) and master in standard)
        others = ", ".join(f"{master} {count}" for master, count in sorted(spares.items()) if not master.endswith("_L"))
        rest = total - sum(spares.values())
        rest_slvt = slvt - sum(count for master, count in spares.items() if master.endswith("_SL"))
        line = f"{'':<12} {sum(spares.values()):>9} spare cells"
        if spares:
            line += (f" ({'not all LVT: ' + others if others else 'all LVT'}) are counted in the share, "
                     f"which is {share_of(rest_slvt, rest)} of the {rest} cells without them")
        print(line)
        print(f"{verdict} {stage}: SLVT {share:.1f}% of {total} standard cells (at most {arguments.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
