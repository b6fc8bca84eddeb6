#!/usr/bin/env python3
# Writes a copy of a stitched netlist with one scan chain broken, as the failing case of the scan
# shift check. "clock" ties the clock pin of one scan flop low, which only a simulation shows;
# "stitch" ties its scan input low, which the chain trace already finds. "spares" adds three spare
# flops (one as the spare cells stand, one put in front of the flop on its chain, one on the flop's
# clock) and a scan flop on no chain. Spare flops already in the netlist are never taken.
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--mode", choices=["clock", "stitch", "spares"], required=True)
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


Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
if arguments.mode == "spares":
    clock, scan_enable, scan_in = net_of("CLK"), net_of("SE"), net_of("SI")
    added = "".join(f" wire spare_{index}_low;\n TIELOx1_ASAP7_75t_L spare_{index}_tielo (.L(spare_{index}_low));\n"
                    for index in (97, 98, 99))
    added += (" wire spare_98_chain;\n"
              " SDFHx1_ASAP7_75t_L spare_97_flop (.CLK(spare_97_low), .D(spare_97_low), .SE(spare_97_low), .SI(spare_97_low));\n"
              f" SDFHx1_ASAP7_75t_L spare_98_flop (.CLK(spare_98_low), .D(spare_98_low), .SE({scan_enable}), .SI({scan_in}),"
              " .QN(spare_98_chain));\n"
              f" SDFHx1_ASAP7_75t_L spare_99_flop (.CLK({clock}), .D(spare_99_low), .SE(spare_99_low), .SI(spare_99_low));\n"
              f" SDFHx1_ASAP7_75t_L unchained_flop (.CLK({clock}), .D(1'b0), .SE(1'b0), .SI(1'b0));\n")
    body = re.sub(r"\.SI\([^)]*\)", ".SI(spare_98_chain)", flop[2])
    end = text.rindex("endmodule")
    Path(arguments.out).write_text(text[:flop.start(2)] + body + text[flop.end(2):end] + added + text[end:])
    print(f"{arguments.out}: spare flops spare_97_flop to spare_99_flop and unchained_flop added at {flop[1]}")
    sys.exit()
pin = "CLK" if arguments.mode == "clock" else "SI"
body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", flop[2])
if count != 1:
    sys.exit(f"{flop[1]} has no {pin} connection")
Path(arguments.out).write_text(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"{arguments.out}: {pin} of {flop[1]} tied low")
