#!/usr/bin/env python3
# Writes a copy of a stitched netlist with one scan chain broken, as the failing case of the scan
# shift check. "clock" ties the clock pin of one scan flop low, which only a simulation shows;
# "stitch" ties its scan input low, which the chain trace already finds.
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--mode", choices=["clock", "stitch"], required=True)
parser.add_argument("--flop", type=int, default=100, help="the flop taken, counted in file order")
parser.add_argument("netlist")
parser.add_argument("out")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < arguments.flop:
    sys.exit(f"{arguments.netlist} has {len(flops)} scan flops, fewer than {arguments.flop}")
flop = flops[arguments.flop - 1]
pin = "CLK" if arguments.mode == "clock" else "SI"
body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", flop[2])
if count != 1:
    sys.exit(f"{flop[1]} has no {pin} connection")
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"{arguments.out}: {pin} of {flop[1]} tied low")
