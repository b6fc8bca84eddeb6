# Yass-PFC

Yass-PFC is the PPDU format classifier and signal-field decoder of an eight-antenna Wi-Fi 7
access-point receiver, built on ASAP7 at 850 MHz. Eight antenna partitions (`pfc_antenna`) estimate
the channel from the L-LTF, keep the smoothed estimates in two 256x64 SRAMs each (the 256x128 macro
of the old memory release is withdrawn) and form the combining products. The top (`yass_pfc`) sums
the antennas, measures BPSK against QBPSK, the L-SIG repetition and puncturing, writes soft bits,
decodes the signal fields on two Viterbi lanes, checks parity and CRC, picks one of nine formats and
sends a result packet per PPDU on AXI4-Stream.

![yass_pfc after routing and fill: eight partitions in two rows, the top's strip with its four register files along the north edge, the keep-out at the north-east corner](doc/yass_pfc_final.png)

*`yass_pfc` after routing and fill (the layout of runs R06 and R07). The partition alone is in `doc/pfc_antenna_final.png`.*

## Targets and results

The RTL is frozen at commit d340731. Each figure names the run that made it; the runs are recorded
in `runs/` and the sign-off report lines are kept there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R05, `runs/signoff_pfc_antenna.txt` (e6d46b7) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | R07, `runs/signoff_yass_pfc.txt` (a4fbeec) |
| Decision latency, two lanes | at most 120 core cycles | 94 | sign-off bench, workload run (R05, R06) |
| Symbol busy time | at most 2,720 cycles | 989 | sign-off bench, workload run (R06) |
| Product latency, every subcarrier | exactly 5 cycles | 5 | sign-off bench, partition runs (R05) |
| Setup, slow corner, func (partition / top) | no negative slack | +79 ps / +114 ps | R05 / R06 |
| Hold, every corner (partition / top) | no negative slack | +10 ps / +6 ps | R05 / R06 |
| Flat timing across the hierarchy | no negative slack | setup +68 ps (SS), hold +5.5 ps (FF) | `make flat-timing` on the R06 layout |
| Own checks and their failing cases | all pass | 15 passed, 0 failed | `make own-checks` on the R07 layout (cf33c0e) |
| Static IR drop (partition / top) | 1.0% / 2.0% of the supply | 0.23% / 1.97% | R05 / R07 |
| DRC, LVS, routing | clean | clean at both levels | R05 / R06 |
| Coverage, lines and branches | at least 90% | 100% / 100% partition, 99.3% / 98.9% top | R05 / R06 |
| Mutants caught (all / control) | 85% / 70% | 93% / 75% partition, 93% / 90% top | R05 / R06 |
| Partition outline | 1.2 : 1, 54% start, M1 to M6 | 71.0 x 59.1 um core, 58% | R05 |
| Top outline | 2 : 1, M1 to M7, channels at most 12 um | 358.0 x 179.0 um | R06 |
| Cells, partition / top own | planned 26,000 / 19,000 | 6,114 / 22,250 synthesized | R05 / R06 |
| SLVT share | at most 25% | 0.0% partition, 1.7% top | `make slvt-share` on the final layouts |

## Status

Closed: the specification and interface, the reference model and its cases, the full RTL of both
levels (frozen), both benches with coverage and mutants, constraints by mode, the flow from
synthesis to GDS and hand-off views at both levels with scan, clock trees and the power grid, the
sign-off of both levels (SIGNOFF PASS), and the project's own checks (scan shift through all 13 chains,
four-state run, SLVT share, keep-out, clock report, flat timing), each seen to fail on a bad input.

Open:

- Both levels are signed off (SIGNOFF PASS in one whole run each, R05 and R07). The top's IR drop
  (1.97% with the eight partitions' power) leaves little of its 2.0% share, and its fast-corner
  hold slack is +6 ps.
- The one-lane build (`DECODERS = 1`) is not made; the design is built with two lanes, and the
  one-lane latency (about 157 cycles against 200) is not simulated.
- The partition came out at a quarter of the planned 26,000 cells; the plan's outlines were
  corrected, not the function.
- The locked size limits name 52,000 cells for the partition and 38,000 for the top, twice the
  requirement's estimates (26,000 and 19,000). The size check passes under either.
- Four drawn mutants survive at the top and five at the partition; `runs/` gives the reason each
  is out of reach of a test.
- The flow is our own sequence of OpenROAD commands per stage on the OpenROAD flow's ASAP7
  platform, not the flow's own makefile; the GDS is streamed by the flow's KLayout script.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the unit benches, the sign-off
command's lock, design, bench, coverage and mutants checks at both levels, the partition's flow
through global placement with its equivalence check, the early sign-off of both levels and the
floorplan check with its failing case, and prints `N passed, M failed`.

`make signoff LEVEL=pfc_antenna` and `make signoff LEVEL=yass_pfc` rebuild a level from the
committed files to GDS and run the whole sign-off on it; `make own-checks` runs the project's own
checks. Stages are also reachable one by one (`make synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `views` with `LEVEL=...`), and a stage is redone when the content of one of its inputs
changes. `scripts/run_bench.sh` runs both benches in the simulator.

Tools the project needs:

- the installed `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` counts as
  signed off);
- the synthesis, layout, simulation and equivalence tools named in `tools/` (see
  `tools/README.rst` for versions and which tool runs each step);
- Verilator, OpenROAD and OpenSTA, KLayout with its Python module, Python 3 with NumPy, and the
  OpenROAD flow's ASAP7 platform (`$FLOW_HOME/platforms/asap7`), of which a run-time copy without
  the withdrawn 256x128 macro is made under `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file; behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the top and partition testbenches, the four-state bench, unit benches in `tb/unit/` |
| `tests/model/`, `tests/cases/` | the reference model, the case generator and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, one Tcl script per stage and level |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, design descriptions |
| `scripts/` | the project's own checks, CI and bench scripts, the layout pictures |
| `doc/` | specification, interface, memory map, integration notes, design review, verification |
| `runs/` | the table of runs, a record of each run that decided something, sign-off report lines |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
