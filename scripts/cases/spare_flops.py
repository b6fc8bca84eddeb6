#!/usr/bin/env python3
# Writes a copy of a stitched netlist with spare flops added beside one scan flop, as the failing cases
# of the scan shift check's spare rules. Each added flop has its own cluster's tie cell: "in_use" a free
# one beside one linked into the chain in front of the flop (on its clock and scan enable nets),
# "foreign_clock" one on no chain with its clock on another cluster's tie-low net, and "tied_on_chain"
# one linked into the chain with its clock still tied. Spare flops already in the netlist are never
# taken.
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--case", choices=["in_use", "foreign_clock", "tied_on_chain"], required=True)
parser.add_argument("--flop", type=int, default=100, help="the flop taken, counted in file order")
parser.add_argument("netlist")
parser.add_argument("out")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
flops = [flop for flop in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
         if not flop[1].lstrip("\\").startswith("spare_")]
if len(flops) < arguments.flop:
    sys.exit(f"{arguments.netlist} has {len(flops)} scan flops, fewer than {arguments.flop}")
flop = flops[arguments.flop - 1]


def net_of(pin):
    found = re.search(rf"\.{pin}\(([^)]*)\)", flop[2])
    if not found:
        sys.exit(f"{flop[1]} has no {pin} connection")
    return found[1].strip()


def tie_low(index):
    return f" wire spare_{index}_low;\n TIELOx1_ASAP7_75t_L spare_{index}_tielo (.L(spare_{index}_low));\n"


def spare_flop(index, clock, scan_enable, scan_in, output=None):
    pins = f".CLK({clock}), .D(spare_{index}_low), .SE({scan_enable}), .SI({scan_in})"
    return f" SDFHx1_ASAP7_75t_L spare_{index}_flop ({pins}{f', .QN({output})' if output else ''});\n"


Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
clock, scan_enable, scan_in = net_of("CLK"), net_of("SE"), net_of("SI")
body = flop[2]
if arguments.case == "in_use":
    added = tie_low(96) + tie_low(97) + " wire spare_96_chain;\n"
    added += spare_flop(96, clock, scan_enable, scan_in, "spare_96_chain")
    added += spare_flop(97, "spare_97_low", "spare_97_low", "spare_97_low")
    body = re.sub(r"\.SI\([^)]*\)", ".SI(spare_96_chain)", body)
elif arguments.case == "foreign_clock":
    added = tie_low(98) + tie_low(99) + spare_flop(99, "spare_98_low", "spare_99_low", "spare_99_low")
else:
    added = tie_low(98) + " wire spare_98_chain;\n"
    added += spare_flop(98, "spare_98_low", scan_enable, scan_in, "spare_98_chain")
    body = re.sub(r"\.SI\([^)]*\)", ".SI(spare_98_chain)", body)
end = text.rindex("endmodule")
Path(arguments.out).write_text(text[:flop.start(2)] + body + text[flop.end(2):end] + added + text[end:])
print(f"{arguments.out}: spare flops of the {arguments.case} case added at {flop[1]}")
