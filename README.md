# Yass-PFC

Yass-PFC is the PPDU format classifier and signal-field decoder of an eight-antenna Wi-Fi 7
access-point receiver, built on ASAP7 at 850 MHz. Eight antenna partitions (`pfc_antenna`) estimate
the channel from the L-LTF, keep the smoothed estimates in two 256x64 SRAMs each (the 256x128 macro
of the old memory release is withdrawn) and form the combining products. The top (`yass_pfc`) sums
the antennas, measures BPSK against QBPSK, the L-SIG repetition and puncturing, writes soft bits,
decodes the signal fields on two Viterbi lanes, checks parity and CRC, picks one of nine formats and
sends a result packet per PPDU on AXI4-Stream.

![yass_pfc after global placement: eight partitions in two rows, the top's strip along the north edge, the keep-out at the north-east corner](doc/yass_pfc_placed.png)

*`yass_pfc` after global placement (run R03).*

## Targets and results

Figures are from commit 4df0ad0 unless the row says otherwise; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decision latency, two lanes | at most 120 core cycles | 94 | sign-off bench, workload run (d16d591) |
| Symbol busy time | at most 2,720 cycles | 989 | sign-off bench, workload run (d16d591) |
| Product latency, every subcarrier | exactly 5 cycles | 5 | sign-off bench, partition runs |
| Bench runs | all pass | 8 of 8 top, 4 of 4 partition | `signoff run --only bench` (d16d591) |
| Coverage, lines and branches | at least 90% | passed at both levels | `signoff run --only coverage` |
| Mutants caught (all / control) | 85% / 70% | partition passes; top 70% / passes | `signoff run --only mutants` |
| Partition placed setup slack | WNS no worse than -59 ps | +14.5 ps (ideal clock) | R02 |
| Top placed setup slack | WNS no worse than -59 ps | +32.7 ps (ideal clock) | R03 |
| Partition outline | 1.2 : 1, 54% start, M1 to M6 | 71.1 x 59.1 um core, 57% placed | R02 |
| Top outline | 2 : 1, M1 to M7, channels at most 12 um | 349.9 x 175.0 um, 11.9 um channels | R03 |
| Cells, partition / top own | planned 26,000 / 19,000 | 6,116 / 22,330 synthesized | R01 |
| SLVT share | at most 25% | 0% at placement | R02, R03 |
| Static IR drop | 1.0% partition, 2.0% top | not yet measured | |

## Status

Closed: the specification and interface, the reference model and its cases, the full RTL of both
levels, both benches, constraints by mode, and the flow through global placement at both levels
with scan chains stitched and the floorplan check.

Open:

- Clock trees, routing, GDS and the whole sign-off run at both levels have not been done, so
  nothing is signed off yet. Every slack above uses ideal clocks.
- Top mutants: 21 of 30 caught against the 26 needed. The survivors need cases with marginal soft
  values and masked subchannels.
- The top placement puts logic in the channels between partition columns, which the plan keeps for
  repeaters and clock buffers.
- The one-lane build (`DECODERS = 1`) is not made; the design is built with two lanes.
- The locked size limits name 52,000 cells for the partition and 38,000 for the top, twice the
  requirement's estimates (26,000 and 19,000). The size check passes under either.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's lock,
design, bench, coverage and mutants checks at both levels, the partition's flow through global
placement with its equivalence check, the early sign-off of both levels and the floorplan check, and
prints `N passed, M failed`.

Other targets: `make synth`, `make floorplan`, `make place` and `make check-floorplan` with
`LEVEL=pfc_antenna` or `LEVEL=yass_pfc`, `make hierarchy` (the partition, its views, then the top),
`scripts/run_bench.sh` (both benches in the simulator). A stage is redone when the content of one
of its inputs changes.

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
| `tb/` | the top and partition testbenches, unit benches in `tb/unit/` |
| `tests/model/`, `tests/cases/` | the reference model, the case generator and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, one Tcl script per stage and level |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, design descriptions |
| `doc/` | specification, interface, memory map, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
