# Yass-PFC

Yass-PFC is the PPDU format classifier and signal-field decoder of an eight-antenna Wi-Fi 7
access-point receiver, built on ASAP7 at 850 MHz. Eight antenna partitions (`pfc_antenna`) estimate
the channel from the L-LTF, keep the smoothed estimates in two 256x64 SRAMs each (the 256x128 macro
of the old memory release is withdrawn) and form the combining products. The top (`yass_pfc`) sums
the antennas, measures BPSK against QBPSK, the L-SIG repetition and puncturing, writes soft bits,
decodes the signal fields on two Viterbi lanes, checks parity and CRC, picks one of nine formats and
sends a result packet per PPDU on AXI4-Stream.

![yass_pfc after routing and fill: eight partitions in two rows, the top's strip with its four register files along the north edge, the keep-out at the north-east corner](doc/yass_pfc_final.png)

*`yass_pfc` after routing and fill (the layout of run R14, release 1.1). The partition alone is in
`doc/pfc_antenna_final.png`.*

## Targets and results

The RTL was frozen at commit d340731 and opened once, at commit 7641679, to clock each memory macro
only in cycles with an access (specification, RTL freeze). The figures below come from run R14,
`make signoff` on a fresh clone of commit 7e3b801 with an empty build, which rebuilt both levels to
GDS with their views, signed each off whole and ran the own checks, and from run R15, `signoff run
--release` on the same build at commit a675138, which adds only run records and documents. Each
figure names its run; the runs are recorded in `runs/` with the sign-off report lines.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 checks with `--release` | R14, R15, `runs/signoff_pfc_antenna.txt` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 checks with `--release` | R14, R15, `runs/signoff_yass_pfc.txt` |
| Own checks and their failing cases | all pass | 17 passed, 0 failed | R14, `make own-checks` |
| Decision latency, two lanes | at most 120 core cycles | 94 | sign-off bench, workload run (R14) |
| Symbol busy time | at most 2,720 cycles | 989 | sign-off bench, workload run (R14) |
| Product latency, every subcarrier | exactly 5 cycles | 5 | sign-off bench, partition runs (R14) |
| Setup, slow corner, func (partition / top) | no negative slack | +120.1 ps / +145.3 ps | R14 |
| Hold, every corner (partition / top) | no negative slack | +11.1 ps / +4.9 ps (FF) | R14 |
| Flat timing across the hierarchy | no negative slack | setup +119.9 ps (SS), hold +4.9 ps (FF) | R14, `make flat-timing` |
| Static IR drop (partition / top) | 1.0% / 2.0% of the supply | 0.20% / 1.26% | R14; cause and fix of the top's margin in `runs/ir_margin.rst` |
| DRC, LVS, routing | clean | clean at both levels | R14 |
| Coverage, lines and branches | at least 90% | 100% / 100% partition, 99.3% / 98.9% top | R14 |
| Mutants caught (all / control) | 85% / 70% | 93% / 80% partition, 93% / 95% top | R14, `runs/mutants.rst` |
| Die area (partition / top) | at most 4,500 / 64,300 um² | 4,484 / 64,089 um² | R14 |
| Partition outline | 1.2 : 1, 54% start, M1 to M6 | 73.14 x 61.31 um die, 70.96 x 59.13 um core, frozen netlist at 54.0% | R14; `make check-floorplan` in CI |
| Top outline | 2 : 1, M1 to M7, channels at most 12 um | 358.02 x 179.01 um, channels 11.96 and 11.97 um | R14 |
| Cells, partition / top own | planned 26,000 / 19,000 | 6,123 / 21,974 synthesized | R14 |
| SLVT share | at most 25% | 0.2% partition, 0.2% top | R14, `make slvt-share` |
| Hand-off views read back alone | sign-off's slack within 2 ps | within 0.4 ps at both levels, both modes, SS, TT and FF (24 items) | R14, `make check-views` |
| Each level's Liberty against timing of its netlist, every port | within 5 ps | partition within 1.2 ps at 147 ports, top within 4.3 ps of flat timing at 430 setup and 428 hold ports, at SS, TT and FF | R14, `make check-views` |

Release 1.1 took back power and area against release 1.0.1 (run R12), with its targets:

| Figure | R12 (release 1.0.1) | Release 1.1 target | R14 (release 1.1) |
|---|---|---|---|
| Chip power, TT, workload (top `power_mw`) | 96.97 mW | at most 90.8 mW | 81.25 mW |
| The design's own power (less the configuration's 56.0 mW of fixed macro estimates) | 40.97 mW | at least 15% less | 25.25 mW, 38.4% less |
| Top's own cell area (`cell_area_um2`) | 4,710.7 um² | at most 4,240 um² | 3,918.7 um², 16.8% less |
| Partition power | 9.143 mW | not above R12 | 8.292 mW |
| Partition cell area | 1,028.7 um² | not above R12 | 1,009.5 um² |
| Decision latency, symbol busy, product latency | 94, 989, 5 | unchanged | 94, 989, 5 |

`runs/breakdown.rst` splits each level's power by group and the top's cells by class and by the
stage that added them, at R12 and at R14, and `runs/release_1_1.rst` gives the trials (T5 to T14)
with what each moved and the classes that stay with their causes.

## Releases

### Release 1.1, commit a675138

Release 1.1 is signed off as the specification defines it (Sign-off): one `make signoff` from a
fresh clone with an empty build (R14, commit 7e3b801) gave SIGNOFF PASS at both levels, and every
own check passed (17 passed, 0 failed). Under the release bars, `signoff run --release` gave SIGNOFF
PASS at both levels on the same build (R15, commit a675138, which adds only the records of R14 and
documents). The pending list `signoff/pending` is empty.

Changed since release 1.0.1:

- Each SRAM wrapper clocks its macro through the project's clock gate, enabled by that macro's own
  access and the scan enable (RTL commit 7641679). A review of the change before it landed found
  six faults (design review CG-1 to CG-6), each fixed with its covering test. The unit benches check
  every macro clock edge against its access enable, with four failing cases. The changed RTL
  without its gates is proved equal to the frozen RTL (`make equivalence-rtl`,
  `runs/equivalence_rtl.rst`).
- The clock tree scripts hang each macro's gate, sized to `ICGx8DC`, two tree buffers above the
  nearest leaf, so that the macros are clocked a little ahead of the registers that feed them.
- The layout tool's noise cures, which buffered 4,891 nets into and over the partitions for no
  limit, are off, and its timer times each input of a cell alone in every stage as sign-off does
  (`tools/`).
- The top repairs hold once, on extracted wires, in a new ECO stage with design repair after it.
- Input port buffers stand at their pins at both levels, so that each level's Liberty stays within
  5 ps of its netlist.
- The top's constraints give the 32 unread `s_axis_tdata` bits their delay against the clock with
  the reason, so the final stage changes no constraint, and derate the partitions' estimate banks
  10% where their cells are timed (flat timing).
- The specification's freeze table, clocking and reset rule, the memory map and the integration
  notes describe the macros' gates and the new power.

Release 1.0.1 (commit 86a7cc5) is unchanged in the history and builds from its own commit, as R12
did.

### Release 1.0.1, commit 86a7cc5

Release 1.0.1 is signed off as the specification defines it (Sign-off): one `make signoff` from a
fresh clone with an empty build (R12, commit 63124db) gave SIGNOFF PASS at both levels, and every
own check passed (17 passed, 0 failed). Under the release bars, `signoff run --release` gave SIGNOFF
PASS at both levels on the same build (R13, commit 86a7cc5, which adds only the record of R12 and
documents). Its figures stand in `runs/release_1_0_1.rst`: setup +78.6 / +138.8 ps, hold +10.1 /
+7.3 ps, IR 0.23% / 1.69%, 9.14 mW for the partition and 96.97 mW for the top with its partitions.

Changed since release 1.0:

- The timing models of both levels are written on sign-off's extraction, with the layout tool's
  timer set to time each input of a cell alone as sign-off's timer does (`runs/timing_models.rst`).
- `make check-views` compares each level's Liberty with timing of its netlist at SS, TT and FF at
  every timed port, with a new failing case.
- The top was laid out again on the new partition models.
- Each mode's handed-over constraints are written with the three corners loaded.
- `make signoff` without `LEVEL` rebuilds and signs off every level and runs the own checks.
- Directed tests for the reachable mutant survivors (`runs/mutants.rst`).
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
levels (frozen, opened once for the macros' clock gates), both benches with coverage and mutants,
constraints by mode, the flow from synthesis to GDS with scan, clock trees, macro clock gates and
the power grid, the outlines fixed in numbers at the freeze, the sign-off of both levels from an
empty build (R14), the hand-off views of both levels with timing models that agree with timing of
their netlists at every port, the power and area breakdown with release 1.1's recovery against it
(`runs/breakdown.rst`, `runs/release_1_1.rst`), the IR and hold margins with their causes, and the
project's own checks (scan shift through all 13 chains, four-state run, SLVT share, keep-out, clock
report, flat timing, views), each seen to fail on a bad input. No pending row stands in
`signoff/pending`, because no sign-off check and no own check fails.

Open, and judged by no limit:

- The top's hold margin at FF is small: +4.9 ps at sign-off and in flat timing, at a survivor
  memory's write address (R12: +7.3 ps). The ECO stage repairs hold to 5 ps on the flow's own
  extraction, which reads a little more than sign-off's.
- 1,543 hold cells stay at the top (123 um²), 676 of them on scan links, because the chains are
  stitched by location before the tree is built and the tree's registers lie up to 87 ps apart.
  A tighter skew bound did not reduce them (T14); stitching the chains by clock leaf after the tree
  was not tried (`runs/release_1_1.rst`).
- That a gated macro behaves as one that sees an edge with its enable low rests on the macro models
  and the kit's views, not on a proof; scan mode was not compared with the frozen RTL
  (`runs/equivalence_rtl.rst`). Sign-off does not judge slew at macro clock pins; the gates were
  sized so that they match the buffers they replaced.
- A Viterbi lane still reads its survivor memory in the cycle that ends a traceback, whose data it
  does not use, so the gated read clock rises once per codeword more than needed. The RTL was not
  changed for it.
- Three drawn mutants survive at the top and six at the partition. Five of them add macro reads
  that return the same data, which the unit benches catch but the sign-off benches cannot observe,
  because a sign-off bench may not look inside the design; `runs/mutants.rst` gives the reason for
  each.
- The cell count is far from the original estimate: the partition has 6,123 cells against the
  planned 26,000, because its store is two SRAMs and its logic a pipeline, and the top's own logic
  has 21,974 against 19,000. Nothing was padded, and the outlines follow the real count. The
  locked size limits (52,000 and 38,000) are twice the estimates; the size check passes under
  either.
- The one-lane build (`DECODERS = 1`) is neither built nor simulated; the design is built with two
  lanes, and the one-lane latency (about 157 cycles against 200) is a figure on paper.
- CI passes as root. On this machine image a new unprivileged user cannot start the sign-off
  command, whose Python lies under a home folder that only root can read.
- The flow is our own sequence of OpenROAD commands per stage on the OpenROAD flow's ASAP7
  platform, not the flow's own makefile; the GDS is streamed by the flow's KLayout script.
- The top's equivalence check holds the partitions' scan inputs low through `[[inserted]]`, because
  the RTL ties them low and the layout stitches the chains through them.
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
CI. Nothing is written to HOME or outside `build/`. A fresh clone with an empty HOME and a bare
environment passed 11 of 11 as root, also with `make`, `time`, `git` and NumPy removed first
(commits 4b9d5ad and 7a764f2), and again at commits 63124db (953 s), b257ac3 (712 s), a675138
(1,052 s, beside the release run) and a76fc7a (883 s). It was not run as an unprivileged user.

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
