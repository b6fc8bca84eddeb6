# Yass-PFC

Yass-PFC is the PPDU format classifier and signal-field decoder of an eight-antenna Wi-Fi 7
access-point receiver, built on ASAP7 at 850 MHz. Eight antenna partitions (`pfc_antenna`) estimate
the channel from the L-LTF, keep the smoothed estimates in two 256x64 SRAMs each (the 256x128 macro
of the old memory release is withdrawn) and form the combining products. The top (`yass_pfc`) sums
the antennas, measures BPSK against QBPSK, the L-SIG repetition and puncturing, writes soft bits,
decodes the signal fields on two Viterbi lanes, checks parity and CRC, picks one of nine formats and
sends a result packet per PPDU on AXI4-Stream.

![yass_pfc after routing and fill: eight partitions in two rows, the top's strip with its four register files along the north edge, the keep-out at the north-east corner](doc/yass_pfc_final.png)

*`yass_pfc` after routing and fill (the release layout of runs R08 and R09). The partition alone is in `doc/pfc_antenna_final.png`.*

## Targets and results

The RTL is frozen at commit d340731. The figures below come from the release layouts, built from
an empty build at commit 7a764f2 and signed off whole (R08), then run through the release bars at
commit 7d6476d (R09). Each figure names its run; the runs are recorded in `runs/` with the sign-off
report lines.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `--release` | R09, `runs/signoff_pfc_antenna.txt` (7d6476d) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | R09, `runs/signoff_yass_pfc.txt` (7d6476d) |
| Decision latency, two lanes | at most 120 core cycles | 94 | sign-off bench, workload run (R09) |
| Symbol busy time | at most 2,720 cycles | 989 | sign-off bench, workload run (R09) |
| Product latency, every subcarrier | exactly 5 cycles | 5 | sign-off bench, partition runs (R09) |
| Setup, slow corner, func (partition / top) | no negative slack | +78.6 ps / +171.1 ps | R08, R09 |
| Hold, every corner (partition / top) | no negative slack | +10.1 ps / +6.9 ps (FF) | R08, R09 |
| Flat timing across the hierarchy | no negative slack | setup +68.0 ps (SS), hold +6.9 ps (FF), worst hold kept by design | `make flat-timing` on the R08 layout, `runs/flat_hold.rst` |
| Static IR drop (partition / top) | 1.0% / 2.0% of the supply | 0.23% / 1.69% | R08, R09; cause and fix in `runs/ir_margin.rst` |
| DRC, LVS, routing | clean | clean at both levels | R08, R09 |
| Coverage, lines and branches | at least 90% | 100% / 100% partition, 99.3% / 98.9% top | R09 |
| Mutants caught (all / control) | 85% / 70% | 93% / 75% partition, 93% / 90% top | R09 |
| Die area (partition / top) | at most 4,500 / 64,300 um² | 4,484 / 64,089 um² | R09 |
| Partition outline | 1.2 : 1, 54% start, M1 to M6 | 73.14 x 61.31 um die, 70.96 x 59.13 um core, frozen netlist at 54.0% | R09, `make check-floorplan` |
| Top outline | 2 : 1, M1 to M7, channels at most 12 um | 358.02 x 179.01 um, channels 11.96 and 11.97 um | R09 |
| Cells, partition / top own | planned 26,000 / 19,000 | 6,114 / 22,250 synthesized | R09 |
| Power (TT, workload) | | 9.14 mW partition, 96.8 mW top with its partitions | R09 |
| SLVT share | at most 25% | 0.0% partition, 2.2% top | `make slvt-share` on the R08 layouts |
| Hand-off views read back alone | sign-off's slack within 2 ps | within 1.1 ps at both levels, both modes, SS, TT and FF (24 items) | `make check-views` on the R08 layouts |
| Top Liberty against flat timing at its ports | within 5 ps | FF: every port; SS: 8 setup and 18 hold ports off by up to 6.0 and 9.2 ps (pessimistic) | `make check-views` on the R08 layouts (listed miss) |
| Own checks and their failing cases | all pass | 16 passed, 1 failed (`check_views`, the Liberty item below) | `make own-checks` on the R08 layouts (7d6476d) |

## Release 1.0

Release 1.0 is tagged `v1.0`. It holds:

- Both levels signed off: `pfc_antenna` and `yass_pfc` each SIGNOFF PASS in a whole run from an
  empty build (R08, commit 7a764f2) and again under `signoff run --release` (R09, commit 7d6476d),
  with the pending list empty. No layout stage changed after 7a764f2.
- The hand-off views of both levels (`make views`), described in the integration notes, with the
  stand-alone constraints of each mode.
- The specification, interface, memory map, integration notes, design review and verification
  notes, and the run records R01 to R09.

Open at the release:

- The top's timing model reads up to 9.2 ps less hold slack and up to 6.0 ps less setup slack than
  flat timing at 26 ports at SS, against the 5 ps that `make check-views` allows (FF is within 5 ps
  everywhere). Every difference is pessimistic. The model is written by the layout tool, whose timer
  takes shorter minimum delays than OpenSTA on some state-dependent arcs (OA33x2 from A3 to Y: 12.1
  against 19.9 ps at SS on the worst path), and the scan outputs pass through the partition's
  timing model, which was written on the flow's own extraction. The check stays in and fails.
- The cell count is far from the original estimate: the partition has 6,114 cells against the
  planned 26,000, because its store is two SRAMs and its logic a pipeline, and the top's own logic
  has 22,250 against 19,000. Nothing was padded, and the outlines follow the real count. The
  locked size limits (52,000 and 38,000) are twice the estimates; the size check passes under
  either.
- The one-lane build (`DECODERS = 1`) is neither built nor simulated; the design is built with two
  lanes, and the one-lane latency (about 157 cycles against 200) is a figure on paper.
- CI passes as root. On this machine image a new unprivileged user cannot start the sign-off
  command, whose Python lies under a home folder that only root can read.
- No pending row stands in `signoff/pending`.

## Status

Closed: the specification and interface, the reference model and its cases, the full RTL of both
levels (frozen), both benches with coverage and mutants, constraints by mode, the flow from
synthesis to GDS with scan, clock trees and the power grid, the outlines fixed in numbers at the
freeze, the sign-off of both levels from an empty build and under the release bars (R08, R09), the
hand-off views of both levels with their read-back check, the IR and hold margins with their causes
(`runs/ir_margin.rst`, `runs/flat_hold.rst`), and the project's own checks (scan shift through all
13 chains, four-state run, SLVT share, keep-out, clock report, flat timing, views), each seen to fail
on a bad input.

Open: the items listed under Release 1.0 above, and these, which no limit judges:

- Four drawn mutants survive at the top and five at the partition; `runs/mutants.rst` gives the
  reason each is out of reach of a test.
- The flow is our own sequence of OpenROAD commands per stage on the OpenROAD flow's ASAP7
  platform, not the flow's own makefile; the GDS is streamed by the flow's KLayout script.
- The top's equivalence check holds the partitions' scan inputs low through `[[inserted]]`, because
  the RTL ties them low and the layout stitches the chains through them.
- The top's final stage clears the input delay of the 32 unread `s_axis_tdata` bits inside the flow
  script; the port constraints still budget them.
- Timing repair at global route adds about 5,100 crosstalk buffers over the partitions that no limit
  asks for.
- The top's constraints carry no derate for the partition's SRAM, so flat timing runs it at 5%
  rather than 10% (no reported path changed with it added).
- The timing models leave out path exceptions with `-to` (the clock-crossing and reset bounds); the
  handed-over constraints carry them.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the unit benches, the sign-off
command's lock, design, bench, coverage and mutants checks at both levels, the partition's flow
through global placement with its equivalence check, the early sign-off of both levels and the
floorplan check with its failing case, and prints `N passed, M failed`.

`.ci/run` runs the same command on a clean checkout. It first installs what the checks run and a
base Debian image can lack: `make`, `time`, `git` and Python 3 from Debian's packages (as root, and
only when missing), and NumPy into a virtual environment under `build/ci/python` when `python3`
cannot import it. The sign-off command, the tools named in `tools/`, Verilator, OpenROAD and the
ASAP7 platform are assumed preinstalled, and the sign-off command must start for the user that runs
CI. Nothing is written to HOME or outside `build/`. A fresh clone with an empty HOME passed 11 of 11
as root, also with `make`, `time`, `git` and NumPy removed first (commits 4b9d5ad and 7a764f2).

`make signoff-all` rebuilds both levels from the committed files, signs each off whole, writes the
views and runs the project's own checks (`SIGNOFF_FLAGS=--record` renews the record).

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
