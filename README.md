# Yass-PFC

Yass-PFC is the PPDU format classifier and signal-field decoder of an eight-antenna Wi-Fi 7
access-point receiver, built on ASAP7 at 850 MHz. Eight antenna partitions (`pfc_antenna`) estimate
the channel from the L-LTF, keep the smoothed estimates in two 256x64 SRAMs each (the 256x128 macro
of the old memory release is withdrawn) and form the combining products. The top (`yass_pfc`) sums
the antennas, measures BPSK against QBPSK, the L-SIG repetition and puncturing, writes soft bits,
decodes the signal fields on two Viterbi lanes, checks parity and CRC, picks one of nine formats and
sends a result packet per PPDU on AXI4-Stream.

![yass_pfc after routing and fill: eight partitions in two rows, the top's strip with its four register files along the north edge, the keep-out at the north-east corner](doc/yass_pfc_final.png)

*`yass_pfc` after routing and fill (the layout of runs R10 and R12). The partition alone is in `doc/pfc_antenna_final.png`.*

## Targets and results

The RTL is frozen at commit d340731. The figures below come from run R12, `make signoff` on a fresh
clone of commit 63124db with an empty build, which rebuilt both levels to GDS with their views,
signed each off whole and ran the own checks, and from run R13, `signoff run --release` on the same
build at commit 86a7cc5. R12 reproduced R10's layouts exactly (the same DEF files). Each figure
names its run; the runs are recorded in `runs/` with the sign-off report lines.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `--release` | R13, `runs/signoff_pfc_antenna.txt` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | R13, `runs/signoff_yass_pfc.txt` |
| Own checks and their failing cases | all pass | 17 passed, 0 failed | R12, `make own-checks` |
| Decision latency, two lanes | at most 120 core cycles | 94 | sign-off bench, workload run (R12) |
| Symbol busy time | at most 2,720 cycles | 989 | sign-off bench, workload run (R12) |
| Product latency, every subcarrier | exactly 5 cycles | 5 | sign-off bench, partition runs (R12) |
| Setup, slow corner, func (partition / top) | no negative slack | +78.6 ps / +138.8 ps | R12 |
| Hold, every corner (partition / top) | no negative slack | +10.1 ps / +7.3 ps (FF) | R12 |
| Flat timing across the hierarchy | no negative slack | setup +78.6 ps (SS), hold +7.6 ps (FF), worst hold a port input kept by design | R12, `make flat-timing` |
| Static IR drop (partition / top) | 1.0% / 2.0% of the supply | 0.23% / 1.69% | R12; cause and fix in `runs/ir_margin.rst` |
| DRC, LVS, routing | clean | clean at both levels | R12 |
| Coverage, lines and branches | at least 90% | 100% / 100% partition, 99.3% / 98.9% top | R12 |
| Mutants caught (all / control) | 85% / 70% | 93% / 80% partition, 93% / 95% top | R12, `runs/mutants.rst` |
| Die area (partition / top) | at most 4,500 / 64,300 um² | 4,484 / 64,089 um² | R12 |
| Partition outline | 1.2 : 1, 54% start, M1 to M6 | 73.14 x 61.31 um die, 70.96 x 59.13 um core, frozen netlist at 54.0% | R12; `make check-floorplan` in CI at 63124db |
| Top outline | 2 : 1, M1 to M7, channels at most 12 um | 358.02 x 179.01 um, channels 11.96 and 11.97 um | R12 |
| Cells, partition / top own | planned 26,000 / 19,000 | 6,114 / 22,250 synthesized | R12 |
| Power (TT, workload) | | 9.14 mW partition, 96.97 mW top with its partitions | R12 |
| SLVT share | at most 25% | 0.0% partition, 1.8% top | R12, `make slvt-share` |
| Hand-off views read back alone | sign-off's slack within 2 ps | within 0.9 ps at both levels, both modes, SS, TT and FF (24 items) | R12, `make check-views` |
| Each level's Liberty against timing of its netlist, every port | within 5 ps | partition within 1.4 ps at 147 ports, top within 3.9 ps of flat timing at 430 setup and 428 hold ports, at SS, TT and FF | R12, `make check-views`; `runs/timing_models.rst` |

## Releases

### Release 1.0.1, commit 86a7cc5

Release 1.0.1 is signed off as the specification defines it (Sign-off): one `make signoff` from a
fresh clone with an empty build (R12, commit 63124db) gave SIGNOFF PASS at both levels, and every
own check passed (17 passed, 0 failed). Under the release bars, `signoff run --release` gave SIGNOFF PASS at both
levels on the same build (R13, commit 86a7cc5, which adds only the record of R12 and documents). The
pending list `signoff/pending` is empty. An earlier whole run, R10 (commit 4f2c8e0), gave the same
layouts and SIGNOFF PASS at both levels, but its own checks failed one item of `check_views` (the
top's constraints read back at TT 2.18 ps off sign-off, against 2 ps), which stood in the pending
list until the constraints were written with all three corners loaded (`runs/release_1_0_1.rst`).

Changed since release 1.0:

- The timing models of both levels are written on sign-off's extraction, with the layout tool's
  timer set to time each input of a cell alone as sign-off's timer does (its default takes up to
  8.6 ps off a cell whose inputs share a net; `runs/timing_models.rst`). The flow's own partition
  SPEF is no longer handed over.
- `make check-views` compares each level's Liberty with timing of its netlist at SS, TT and FF at
  every timed port (the partition's was not compared before), with a new failing case. The top's
  model moved from 26 ports outside 5 ps to none (partition within 1.4 ps at 147 ports, top within 3.9 ps of flat timing at 430 setup and 428 hold ports, at SS, TT and FF).
- The top was laid out again on the new partition models (the partition's layout is unchanged):
  setup at SS went from +171.1 to +138.8 ps and hold at FF from +6.9 to +7.3 ps.
- Each mode's handed-over constraints are written with the three corners loaded, so that every
  budget counts from the register clock pin nearest the mean clock arrival at all of them.
- `make signoff` without `LEVEL` now rebuilds and signs off every level and runs the own checks.
- Directed tests for the reachable mutant survivors (`runs/mutants.rst`), with the macros' read
  activity and the partition's reset stated in the specification.
- Flat timing reads sign-off's extraction and the same timer setting.
- The specification defines signed off, and a failing own check must stand in the pending list.

### Release 1.0, commit 30eead8

Release 1.0 gave SIGNOFF PASS at both levels from an empty build (R08, commit 7a764f2) and under the
release bars (R09, commit 7d6476d), but it was not signed off as the specification now defines it:
the own check `check_views` failed (the top's Liberty at 26 ports at SS, up to 9.2 ps), and that
miss was not on the pending list. Its figures stand in `runs/release.rst`. The tag `v1.0` named
for it in release 1.0's README was made in the working repository only and is not part of the
repository's history; the release is commit 30eead8.

## Status

Closed: the specification and interface, the reference model and its cases, the full RTL of both
levels (frozen), both benches with coverage and mutants, constraints by mode, the flow from
synthesis to GDS with scan, clock trees and the power grid, the outlines fixed in numbers at the
freeze, the sign-off of both levels from an empty build and under the release bars (R12, R13), the
hand-off views of both levels with timing models that agree with timing of their netlists at every
port, the IR and hold margins with their causes (`runs/ir_margin.rst`, `runs/flat_hold.rst`), and
the project's own checks (scan shift through all 13 chains, four-state run, SLVT share, keep-out,
clock report, flat timing, views), each seen to fail on a bad input. No pending row stands in
`signoff/pending`, because no sign-off check and no own check fails.

Open, and judged by no limit:

- Three drawn mutants survive at the top and six at the partition. Five of them add macro reads
  that return the same data, which the unit benches catch but the sign-off benches cannot observe,
  because a sign-off bench may not look inside the design; `runs/mutants.rst` gives the reason for
  each.
- The cell count is far from the original estimate: the partition has 6,114 cells against the
  planned 26,000, because its store is two SRAMs and its logic a pipeline, and the top's own logic
  has 22,250 against 19,000. Nothing was padded, and the outlines follow the real count. The
  locked size limits (52,000 and 38,000) are twice the estimates; the size check passes under
  either.
- The one-lane build (`DECODERS = 1`) is neither built nor simulated; the design is built with two
  lanes, and the one-lane latency (about 157 cycles against 200) is a figure on paper.
- CI passes as root. On this machine image a new unprivileged user cannot start the sign-off
  command, whose Python lies under a home folder that only root can read.
- The top's hold margin at FF is small (+7.3 ps at sign-off, +7.6 ps flat), on port input paths with no minimum input
  delay (`runs/flat_hold.rst`).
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
  handed-over constraints carry them. The layout stages keep the layout tool's own timing of inputs
  that share a net, which makes their hold repair more cautious than sign-off.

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
CI. Nothing is written to HOME or outside `build/`. A fresh clone with an empty HOME and a bare
environment passed 11 of 11 as root, also with `make`, `time`, `git` and NumPy removed first
(commits 4b9d5ad and 7a764f2), and again at commits 63124db (953 s) and b257ac3 (712 s). It was not
run as an unprivileged user.

`make signoff` is the whole run: it rebuilds every level from the committed files to GDS with its
views, runs the sign-off command on each level and then the project's own checks
(`SIGNOFF_FLAGS=--record` renews the record). `make signoff LEVEL=pfc_antenna` or
`LEVEL=yass_pfc` rebuilds one level to GDS and signs it off alone; `make own-checks` runs the
project's own checks. Stages are also reachable one by one (`make synth`, `floorplan`, `place`,
`cts`, `route`, `final`, `views` with `LEVEL=...`), and a stage is redone when the content of one
of its inputs changes. `scripts/run_bench.sh` runs both benches in the simulator.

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
