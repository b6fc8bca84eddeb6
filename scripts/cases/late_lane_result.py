#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# A copy of an RTL folder whose Viterbi lane raises result_valid, and drops busy, one cycle late.
# The result bits are loaded as before, so every decoded field is right and only the timing of the
# lane's ports, and of the result packets behind them, moves.
parser = argparse.ArgumentParser(description="Copy of the RTL with the lane's result one cycle late")
parser.add_argument("source", help="RTL folder")
parser.add_argument("out", help="folder for the copy, replaced")
arguments = parser.parse_args()

source = Path(arguments.source)
out = Path(arguments.out)
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out)

lane = out / "pfc_viterbi_lane.v"
text = lane.read_text()
edits = [
    ("  reg  [50:0]  trace_bits;",
     "  reg  [50:0]  trace_bits;\n  reg          trace_ended;"),
    ("      result_valid <= trace_end;",
     "      result_valid <= trace_ended;"),
    ("  // RESULTS\n",
     "  // RESULTS\n  always @(posedge lane_clock) trace_ended <= trace_end & ~reset;\n\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{lane}: '{old.strip()}' is not found exactly once")
    text = text.replace(old, new)
lane.write_text(text)
print(f"{lane}: result_valid one cycle after trace_end")
