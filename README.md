# Yass-PFC

Yass-PFC is the PPDU format classifier and signal-field decoder of an eight-antenna Wi-Fi 7
access-point receiver, built on ASAP7 at 850 MHz. Eight antenna partitions (`pfc_antenna`) estimate
the channel from the L-LTF, keep the smoothed estimates in two 256x64 SRAMs each (the 256x128 macro
of the old memory release is withdrawn) and form the combining products. The top (`yass_pfc`) sums
the antennas, measures BPSK against QBPSK, the L-SIG repetition and puncturing, writes soft bits,
decodes the signal fields on two Viterbi lanes, checks parity and CRC, picks one of nine formats and
sends a result packet per PPDU on AXI4-Stream. The one-lane derivative (`yass_pfc_one_lane`) is the
same top built with one Viterbi lane that holds two codewords, for a decision bound of 200 cycles
instead of 120, on a smaller die. The 1 GHz grade (`pfc_antenna_1ghz`, `yass_pfc_1ghz`) is the
two-lane product laid out again for a 1.000 ns core clock from the same RTL, macros and outlines.

![yass_pfc after routing and fill: eight partitions in two rows, the top's strip with its four register files along the north edge, the keep-out at the north-east corner, the spare-cell clusters marked in red](doc/yass_pfc_final.png)

*`yass_pfc` after routing and fill, with its 47 spare-cell clusters marked in red (the layout of run
R35, release 1.4.1: release 1.4's base with the lane read fix on clusters 40 and 31). The partition alone is in `doc/pfc_antenna_final.png` and the one-lane top in
`doc/yass_pfc_one_lane_final.png`.*

## Targets and results

The RTL was frozen at commit d340731 and opened twice: at commit 7641679 to clock each memory macro
only in cycles with an access (release 1.1), and at commits 0610aee, c3a2732 and 536c9ab to make the
decoder count a parameter and build the one-lane top (release 1.2; specification, RTL freeze).
Releases 1.3 and 1.4 changed no RTL, model, bench or case, and release 1.4 added spare-cell
clusters to every level (specification, Spare cells). Release 1.4.1 changes one RTL file, the
two-lane Viterbi lane, which holds its survivor memory's read off in a traceback's last step, and
puts that change on release 1.4's base as a metal-only change: `git diff bec8003 -- rtl models
tests/cases` shows only `rtl/pfc_viterbi_lane.v`, and `git diff bec8003 -- tb/*.sv tb/*.f` is empty
(the lane's unit bench in `tb/unit` gains a check). The figures below come from run R35, `make
signoff` with `--record` on a fresh clone of commit 59ab3f6 with an empty build, which rebuilt the
partition and the one-lane top, rebuilt the two-lane top's base from commit 8b8a447 and patched it,
compared every level with the base record, signed each off whole with its views and ran the own
checks, and from run R37, `make release` on R35's build. Release 1.4's figures (R28) stand beside
them where they differ. Each figure names its run; the runs are recorded in `runs/` with the
sign-off report lines. Release 1.5's run R44 rebuilt all three levels from a fresh clone of commit
0b8cf20 equal to their records on every layer, with every recorded sign-off figure equal to R35's,
and R45 passed them again under the release bars.

### Two-lane top and partition

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; under the release bars SIGNOFF PASS, 29 checks with `lock` | R35, R37, `runs/signoff_pfc_antenna.txt` |
| Sign-off, top | SIGNOFF PASS, `frozen` judged | SIGNOFF PASS, 30 checks with `frozen`; under the release bars SIGNOFF PASS, 31 checks with `lock` | R35, R37, `runs/signoff_yass_pfc.txt` |
| Own checks and their failing cases, all levels | all pass | 43 passed, 0 failed (R28: 33) | R35, `make own-checks` |
| Base rebuild | every recorded digest matched at all three levels before the patch | 21 of 21 at each level (placement, GDS base layers, supply grid, 18 metal and via layers), the two-lane base rebuilt from 8b8a447 on the tree's partition build at six threads | R35, `make base-check`, `runs/base_digest.txt` |
| Partition | equal to release 1.4 on every layer, every figure as R28 | every layer and every sign-off figure equal | R35 |
| Patched top: cells and masks | no cell added, moved or resized; fewer changed masks than the trial's 13 | none added, moved or resized (`frozen` passed); 6 masks changed (V1, M2, V2, M3, V3, M4), M1, V0, M5 to M9, V4 to V8 and the base layers equal | R35, `runs/release_1_4_1.rst` |
| Spare reach (partition / top) | every register and gate within 25 um of a complete cluster; after a fix, of a free cell of each kind | 8 clusters, farthest 20.3 um / free NOR in 45 clusters and free inverter in 47, farthest 24.5 um; complete clusters 45, 24.5 um, none beyond 25 um | R35, `make spare-reach` |
| Spare dont_touch (partition / top) | free spares but flops, tie cells and tie nets dont_touch, flops not | 88 and 513 free spares, 16 and 94 tie cells and nets, all dont_touch; 8 and 47 free flops without it | R35, `make check-dont-touch` |
| Spare cells (partition / top) | reported as a class | 112 cells, 12.83 um² / 658 cells, 75.38 um², 4 of them in use | R35 |
| Decision latency, two lanes | at most 120 core cycles | 94 | sign-off bench, workload run (R35) |
| Symbol busy time | at most 2,720 cycles | 989 | sign-off bench, workload run (R35) |
| Product latency, every subcarrier | exactly 5 cycles | 5 | sign-off bench, partition runs (R35) |
| Ports and lane outputs against release 1.4 | equal at every clock edge | equal on 2 lane and 12 top cases (1,447,051 core and 796,853 MAC edges at the top) | R35, `make release-compare` |
| Survivor reads per PPDU, workload | fewer, one per traceback | 75.67 against 78.00 (R28's RTL), read clock edges the same | R35, `make release-compare` |
| RTL against release 1.4 | equal but at the two read enables | proved equal at all 1,035 compare points with the read enables cut; a broken copy differs | R36, `make equivalence-read-end`, `runs/release_1_4_1.rst` |
| Hold cells (partition / top) | at most 150 / 300 (release 1.4) | 104 / 260 (unchanged) | R35, `runs/breakdown.rst` |
| Setup, slow corner, func (partition / top) | at least +100 ps | +127.3 ps / +168.6 ps (unchanged) | R35 |
| Hold, every corner, both modes (partition / top) | no negative slack | +5.9 ps / +3.7 ps, both at FF (unchanged) | R35 |
| New paths, functional mode | reported | lane 0 setup +431.3 ps at SS, hold +31.9 ps at FF; lane 1 +485.4 ps and +47.7 ps | R35, `make new-paths` |
| Flat timing across the hierarchy | no negative slack | setup +127.1 ps (SS), hold +3.3 ps (FF), as R28 | R35, `make flat-timing LEVEL=yass_pfc` |
| Cell area, spares included (partition / top) | at most 1,000 / 3,900 um² (release 1.4) | 996.0 / 3,887.7 um² (unchanged) | R35 |
| Chip power, TT, workload (partition / chip) | chip not above 81.079 mW (R28) | 8.292 / 81.079 mW (R28: 81.0792, R35: 81.0790) | R35 |
| Static IR drop (partition / top) | 1.0% / 2.0% of the supply | 0.14% / 1.26% | R35; cause and fix of the top's margin in `runs/ir_margin.rst` |
| DRC, LVS, routing | clean | clean at all three levels | R35 |
| Coverage, lines and branches | at least 90% | 100% / 100% partition, 99.31% / 98.93% top | R35 |
| Mutants caught (all / control) | 85% / 70% | 93% / 80% partition, 93% / 95% top (no mutant of the draw on the new term; `runs/release_1_4_1.rst`) | R35, `runs/mutants.rst` |
| Die area (partition / top) | at most 4,500 / 64,300 um² | 4,484 / 64,089 um² | R35 |
| Partition outline | 1.2 : 1, 54% start, M1 to M6 | 73.14 x 61.31 um die, 70.96 x 59.13 um core, frozen netlist at 54.0% | R35; `make check-floorplan` |
| Top outline | 2 : 1, M1 to M7, channels at most 12 um | 358.02 x 179.01 um, channels 11.96 and 11.97 um | R35 |
| Cells, partition / top own | planned 26,000 / 19,000 | 6,123 / 22,038 synthesized from the new RTL (the layout keeps the base's 21,974) | R35 |
| SLVT share, spares counted | at most 25% | 0.2% partition, 0.1% top | R35, `make slvt-share` |
| Hand-off views read back alone | sign-off's slack within 2 ps | within 0.48 ps at both levels, both modes, SS, TT and FF, with each corner's constraints (24 items; the patched top's func setup at FF 0.48 ps, every other within 0.01 ps) | R35, `make check-views` |
| Each level's Liberty against timing of its netlist, every port | within 5 ps | partition within 1.4 ps at 147 ports, top within 3.6 ps of flat timing at 430 setup and 428 hold ports, at SS, TT and FF | R35, `make check-views` |
| Two-lane RTL against release 1.1's | equivalent | equivalent up to release 1.4's RTL, and a broken netlist found to differ; not run on release 1.4.1's, whose read enables differ (row above) | `make equivalence-release`, `runs/equivalence_release.rst` |

Against release 1.4 (R28), the partition and the one-lane top are the same layouts, and the two-lane
top keeps every cell and every figure but its wire (+94 um) and its chip power (0.2 uW less). The
fix's two gates sit 18.0 and 21.1 um from the read clock gates, with at least +431 ps of setup at
SS and +31.9 ps of hold at FF on the new paths (`runs/release_1_4_1.rst`).

### One-lane top

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, one-lane top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars SIGNOFF PASS, 30 checks with `lock` | R35, R37, `runs/signoff_yass_pfc_one_lane.txt` |
| Equal to release 1.4 | every layer, every figure as R28 | 21 of 21 digests equal, every sign-off figure equal to R28's | R35, `make base-check` |
| Spare reach | as above | 49 clusters, farthest cell 21.8 um | R35, `make spare-reach` |
| Spare cells | reported as a class | 686 cells, 78.59 um² | R35, `runs/breakdown.rst` |
| Decision latency, one lane, workload and worst-case directed run | at most 200 core cycles | 140 in `workload`, `formats320` and `usig_subblocks` (stage table: 158 on paper, 141 with 46-cycle tracebacks) | sign-off bench (R35); specification, Decision latency with one lane |
| Symbol busy time | at most 2,720 cycles | 1,035 | sign-off bench, workload run (R35) |
| Product latency | exactly 5 cycles | 5 (the same partition) | R35 |
| Hold cells | at most 300 (release 1.4) | 226 (R21: 220) | R35, `scripts/breakdown.py` |
| Setup, slow corner, func | at least +100 ps | +146.7 ps (R21: +197.8) | R35 |
| Hold, SS and FF, both modes | no negative slack | +18.3 ps (SS), +3.3 ps (FF) (R21: +13.1 / +3.7) | R35 |
| Flat timing across the hierarchy | no negative slack | setup +126.0 ps (SS), hold +3.2 ps (FF) (R21: +104.9 / +2.8) | R35, `make flat-timing LEVEL=yass_pfc_one_lane` |
| Cell area, top's own, spares included | at most 3,650 um² | 3,591.2 um² (R21: 3,527.9) | R35 |
| Chip power, TT, workload | not above 81.06 mW (release 1.4) | 81.016 mW (R21: 81.012) | R35 |
| Static IR drop at the top (partition) | at most 2.0% (1.0%) | 1.15% (0.14%) | R35 |
| SLVT share, spares counted | at most 25% | 0.1% | R35, `make slvt-share` |
| Die | 2 : 1, at most 64,300 um², not above the two-lane die | 353.16 x 176.58 um, 62,361 um² | R35; specification, Floorplan with one lane |
| Coverage, lines and branches | at least 90% | 99.32% / 98.94% | R35 |
| Mutants caught (all / control) | 85% / 70% | 87% / 95% | R35, `runs/mutants.rst` |
| Cells, own | at most 38,000 | 19,405 synthesized | R35 |
| Hand-off views read back alone, Liberty against flat timing | within 2 ps, within 5 ps | views within 0.01 ps of sign-off (24 items); Liberty within 4.6 ps of flat timing at 430 setup and 428 hold ports (R21: 3.8 ps) | R35, `make check-views LEVEL=yass_pfc_one_lane` |

The one-lane top's setup at SS fell from +197.8 to +146.7 ps, still above its bar: its setup repair
aims at 60 ps, and the tree came out with 263 buffers against 303 (R21).

Against the two-lane top (`python3 scripts/breakdown.py --top yass_pfc --against yass_pfc_one_lane`
on R28's build, `runs/breakdown.rst`):

| Figure | `yass_pfc` | `yass_pfc_one_lane` | Change |
|---|---|---|---|
| Chip power, TT, workload (`power_mw`) | 81.079 mW | 81.016 mW | -0.063 mW |
| Clock tree | 1.761 mW | 1.691 mW | -0.070 mW |
| Registers | 3.667 mW | 3.663 mW | -0.004 mW |
| Macros by Liberty, fixed macro estimates, partitions | 75.378 mW | 75.381 mW | +0.003 mW, not lower |
| Top's cell area (`cell_area_um2`) | 3,887.7 um² | 3,591.2 um² | -296.6 um² |
| Synthesized logic, registers | 3,565.0 um² | 3,255.4 um² | -309.7 um² |
| Hold cells | 260, 22.1 um² | 226, 17.5 um² | -4.6 um² |
| Spare cells | 658, 75.4 um² | 686, 78.6 um² | +3.2 um², not lower |
| Repair and timing-driven placement buffers, logic rebuilt by repair | 134.0 um² | 144.0 um² | +10.0 um², not lower |
| Die | 64,089 um² | 62,361 um² | -1,728 um² |

The power hardly moves, because 75.4 mW of the chip's 81.1 mW are the eight partitions and the four
register files, which both builds share. The one-lane top carries two clusters more than the
two-lane top on its smaller die, because its logic spreads into more of the channels (eight clusters
in the channel between the partition rows against five). Each cause was reasoned from the
breakdown's classes; no path or activity was traced for the register and macro rows.

### 1 GHz grade

The grade's figures come from run R44, `make signoff` with `--record` on a fresh clone of commit
0b8cf20 with an empty build, which built all five levels, compared each with the base record and
signed each off whole with its views, and ran the own checks, and from run R45, `make release` on
R44's build. `git diff 3a3a70a -- rtl models tb tests/cases` is empty: the grade shares release
1.4.1's RTL, models, benches and cases. The closure is recorded in `runs/release_1_5.rst`.

![yass_pfc_1ghz after routing and fill, with its 50 spare-cell clusters in red](doc/yass_pfc_1ghz_final.png)

*`yass_pfc_1ghz` after routing and fill, with its 50 spare-cell clusters marked in red (the layout
of R43, which R44 rebuilt equal on every digest). Its partition alone is in
`doc/pfc_antenna_1ghz_final.png`.*

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 28 / 29 checks; under the release bars SIGNOFF PASS, 29 / 30 checks with `lock`, `levels` and `record` | R44, R45, `runs/signoff_pfc_antenna_1ghz.txt`, `runs/signoff_yass_pfc_1ghz.txt` |
| Setup at SS, functional, 1.000 ns (partition / top / flat) | no negative slack, margin reported | +72.4 / +71.5 / +71.4 ps | R44, `make flat-timing LEVEL=yass_pfc_1ghz` |
| Hold at SS and FF, both modes (partition / top / flat) | no negative slack | +5.1 / +3.5 / +3.6 ps, all at FF (SS: +18.3 / +15.9 / +15.9 ps) | R44 |
| FFT input 470 ps, AXI4-Stream 1,000 ps, MAC and shift clocks | as locked | as locked (`sdc` and `lock` passed) | R44, R45 |
| SLVT share | at most 25% of cells | 0.2% partition, 0.0% top; SLVT leakage 0.0012 mW of the chip's 2.680 mW, as in release 1.4.1 | R44, `make slvt-share`, `runs/breakdown.rst` |
| Chip power, TT, workload (partition's own run / chip) | at most 8.83 / 87.0 mW | 8.681 / 85.391 mW | R44, `runs/breakdown.rst` |
| Cell area, spares included (partition / top) | at most 1,100 / 4,300 um² | 1,026.3 / 3,956.9 um² | R44 |
| Hold cells (partition / top) | at most 150 / 300 | 85 / 73, none on a partition output at the top (the one-lane top: 132 of 226) | R44, `make hold-trace` (R44b) |
| Outlines | release 1.4.1's dies exactly, under the die area goals | 73.14 x 61.31 um (4,484 um²) and 358.02 x 179.01 um (64,089 um²); the 1.0 ns netlist starts at 54.9% of the frozen core, reported | R44, `make check-floorplan` |
| Static IR drop (partition / top) | at most 1.0% / 2.0% | 0.14% / 1.32% | R44 |
| Spare reach (partition / top) | every register and gate within 25 um of a complete cluster | 9 clusters, 20.2 um / 50 clusters, 20.5 um | R44, `make spare-reach` |
| Hand-off views read back alone; Liberty against netlist timing | within 2 ps; within 5 ps at every port | within 1.3 ps of sign-off at both levels, both modes, SS, TT and FF (24 items each); Liberty within 1.4 ps of the partition's netlist at 147 ports, and the top's within 4.5 ps of flat timing at 430 setup and 428 hold ports | R44, `make check-views LEVEL=yass_pfc_1ghz` |
| Decision latency, symbol busy time, product latency | at most 120, at most 2,720, exactly 5 cycles | 93, 988, 5 | sign-off benches at 1.0 ns (R44) |
| Coverage, lines / branches (partition / top) | at least 90% | 100 / 100%, 99.31 / 98.93% | R44 |
| Mutants caught, all / control (partition / top) | 85% / 70% | 93% / 80%, 93% / 95% | R44 |
| DRC, LVS, routing | clean | clean at both levels | R44 |
| Base record | own base for a later metal-only change | 21 digests at each level (placement, base layers, grid, every metal and via layer), commit 6160734, six threads; R44's fresh rebuild matched all | R44, `make base-check` |
| Released levels | equal to release 1.4.1 on every layer, every figure as R35 | the partition and the one-lane top equal to their records on all 21 digests; the two-lane base rebuilt in its clone on a partition of its own (21 digests and 17 views equal to the tree's partition) and matched on all 21, and the patched top's 12 kept layers equal to the base and its 6 changed layers to the patched record; SIGNOFF PASS at 28, 30 and 29 checks, every recorded figure equal to R35's | R44, `make base-check` |

Against release 1.4.1 the partition's worst path went from -48.7 ps at 1.0 ns on the released
layout (R39) to +71.9 ps by synthesis for 1.0 ns alone (R40) and +72.4 ps on the released layout,
for 3.0% more cell area (1,026.3 against 996.0 um²). No step swapped cells to SLVT by path, no repair margin moved and no useful skew was
made, because no path failed after placement or the tree. The chip's power that scales with the
clock (29.39 mW against 25.08 mW) costs 0.997 times release 1.4.1's energy per core cycle (29.39
against 29.49 pJ), and the partition's 0.995 times.

## Releases

### Release 1.5, commit 2d631a7

Release 1.5 is commit 2d631a7. Its layouts and sign-off runs come from the flow of commit
0b8cf20 (the flow of 6160734 and the 1 GHz levels' base record); the later commits change only
three own checks' failing cases, the hold trace's and the pictures' level lists, the breakdown
script and documents. It adds the 1 GHz grade of the two-lane product as two levels of its own and
releases the three 850 MHz levels again unchanged. One `make signoff` from a fresh clone of 0b8cf20
with an empty build (R44) gave SIGNOFF PASS at all five levels. Its own checks gave 59 passed and 1
failed, a fault of the base digest test's own wrong-commit case, fixed at commit d41085f; `make
own-checks` on R44's build at that commit passed 60 of 60 (R44b). Under the release bars, `make
release` on R44's build at d41085f gave SIGNOFF PASS at each level with `lock` judged: 29, 29, 31,
30 and 30 checks, in 2,457 s (R45). The
pending list `signoff/pending` is empty. `git diff 3a3a70a -- rtl models tb tests/cases` is empty.

Changed since release 1.4.1 (`runs/release_1_5.rst`, specification, 1 GHz grade):

- The levels `pfc_antenna_1ghz` and `yass_pfc_1ghz`: the same RTL, macros, outlines, pins, grid,
  scan chains and spare plan, synthesized and laid out for a 1.000 ns core clock with their own
  design files, settings and constraints on the one flow. Both partitions carry the cell name
  `pfc_antenna`, so a chip holds one grade; the views are named after the level.
- The partition's port budgets derived again for 1.0 ns from the layout (FFT 670 ps, reset and
  configuration 400 ps, outputs 300 ps), the 1 GHz top's partition clock pins balanced on the
  partition's output registers, one bank launch buffer in the 1 GHz partition, and the scan output
  buffers as spare targets at the 1 GHz top.
- The base record names a commit and a thread count for each level and holds the patched two-lane
  top's six changed layers, so `make base-check` compares every level on every layer; the 1 GHz
  levels have their own base (commit 6160734). The two-lane base's clone builds its own partition,
  which must match the partition's digests and views (design review SG-1, SG-6).
- New own checks and reports: the view compare of the clone's partition, the floorplan check's
  outline of another level, `make timing-at-period`, and every own check on both 1 GHz levels.
- Two reviews: six faults of the plan (design review SG-1 to SG-6) and three of the grade's
  constraints and balance (SG-7 to SG-9), each with its fix and covering run.

### Release 1.4.1, commit 3a3a70a

Release 1.4.1 is commit 3a3a70a, which adds only records and documents to the flow of commit
59ab3f6. It is signed off as the specification defines it (Sign-off): one `make signoff` from a
fresh clone with an empty build (R35, commit 59ab3f6) gave SIGNOFF PASS at all three levels, the
two-lane top with `frozen` judged and passed, and every own check passed (43 passed, 0 failed).
Under the release bars, `make release` on R35's build gave SIGNOFF PASS at each level with 29, 31 and 30
checks, `lock` passed at each level and `levels` at both tops (R37, 1,373 s). The pending list
`signoff/pending` is empty. `git diff bec8003 -- rtl models tests/cases` shows only
`rtl/pfc_viterbi_lane.v`, and `git diff bec8003 -- tb/*.sv tb/*.f` is empty.

Changed since release 1.4 (`runs/release_1_4_1.rst`):

- Each two-lane Viterbi lane holds its survivor memory's read enable, and with it the read clock
  gate's enable, low in the traceback's last step, whose word no step uses (specification,
  Survivor memory and traceback; memory map). Every lane output and top port is release 1.4's at
  every clock edge on every unit and top case, each traceback reads one row and raises the read
  clock once fewer, and the RTL is proved equal to release 1.4's but at the two read enables.
- The two-lane top is release 1.4's base, rebuilt from 8b8a447 in a clone on the tree's partition
  build at the record's six threads, matched to every recorded digest, and patched with metal and
  via layers alone: the fix's inverter and NOR of clusters 40 and 31, chosen so that every register
  and gate stays within 25 um of a free cell of each kind, connected by keeping the branches of each
  changed net that still serve it and routing only the new connections on M2 to M4 with every
  other net held. Six masks change (V1, M2, V2, M3, V3, M4), against the trial's 13. No target lays
  the new RTL out (design review EC-1).
- The base record gains a digest of every metal and via layer of each level, from release 1.4's
  layouts. The partition and the one-lane top equal them on every layer, and the patched top lists
  each layer as equal or changed and keeps those of its frozen table (`make base-check`, EC-2).
- New own checks with failing cases: the reach to a free cell of each kind after a fix (EC-3), the
  layer digests, dont_touch on the spares and tie nets, and the spliced layout's join, rule check
  and extraction; the lane bench's check of the traceback's last step, the transcript compare with
  release 1.4, and a report of the new paths (`make new-paths`).
- Two reviews: four faults of the plan (design review EC-1 to EC-4) and ten of the patch, mapping
  and routing method (EC-5 to EC-14), each with its fix and covering run.

### Release 1.4, commit bec8003

Release 1.4 is commit bec8003, which adds only records and documents to the flow of commit 8b8a447.
It is signed off as the specification defines it (Sign-off): one `make signoff` from a
fresh clone with an empty build (R28, commit 8b8a447) gave SIGNOFF PASS at all three levels, and
every own check passed (33 passed, 0 failed), the spare reach check and its failing cases among
them. Under the release bars, `make release` on R28's build gave SIGNOFF PASS at each level, with
29, 30 and 30 checks, `lock` passed at each level and `levels` at both tops, in 1,895 s (R30, at
commit ea1bb9c, which adds only R28's record to 8b8a447). The pending list `signoff/pending` is empty, and `git diff 1ae5ffb -- rtl models
tb tests/cases` is empty.

Changed since release 1.3 (`runs/release_1_4.rst`):

- Every level carries clusters of 14 LVT spare cells (1.604 um²): 8 in the partition, 47 at the
  two-lane top and 49 at the one-lane top, placed by query where the synthesized logic lies so that
  every register and gate has a complete cluster within 25 um. Their inputs are tied to their own
  cluster's tie cells, their outputs are open, and the gates, ties and tie nets are dont_touch
  (specification, Spare cells). The clusters go in after the clock tree, because inserted after
  global placement they changed every tree and R26 missed chip power and the one-lane top's hold
  cells (design review RR-1).
- Every flow step and own check that finds scan flops or registers skips a spare while it is free,
  judged from its connections, so a spare that a fix wires in is an ordinary cell (SP-1, SR-3). The
  stage checks allow an unclocked register only where it is a free spare flop on its own cluster's
  tie-low net. Every own check and figure that counts cells names the spares as a class.
- New own checks with failing cases: the spare reach (`make spare-reach`), the base digest of each
  level's placement, GDS base layers and supply grid above the signal layers
  (`runs/base_digest.txt`, `make base-digest`, `make base-rebuild COMMIT=... LEVEL=...`), and the
  spare flop rules of the scan shift and clock checks.
- Each level's hand-off views add each mode's constraints for each corner, whose budgets count from
  the register that sign-off picks at that corner (design review RR-2, integration notes).
- `make trial-eco` tries the first metal-only fix on the two-lane top's base (R29,
  `runs/trial_eco_1_4.rst`); it is not released.
- Two reviews: five faults of the plan (design review SP-1 to SP-5) and five of the spare plan and
  the trial's method (SR-1 to SR-5), and two faults that the record runs found (RR-1, RR-2), each
  with its fix and covering run.

### Release 1.3, commit 1ae5ffb

Release 1.3 is signed off as the specification defines it (Sign-off): one `make signoff` from a
fresh clone with an empty build (R21, commit e7bce10) gave SIGNOFF PASS at all three levels, and
every own check passed on both tops (27 passed, 0 failed). Under the release bars, `signoff run
--release` gave SIGNOFF PASS at each level, with 29, 30 and 30 checks, in a clone that found the
lock, so `lock` was judged and passed. It ran on a rebuild of all three levels from an empty build
at commit 1ae5ffb, which adds only R21's record and documents, with the same thread count as R21
(R22: 2 minutes to build, 5, 30 and 30 minutes of sign-off, the levels side by side); every
sign-off figure equals R21's. The one-lane top's first release run failed `levels` and `record`
(its chip power read 14.68 mW without the partitions): the partition's release run stood under
`build/release/`, where the sign-off command found it for the two-lane top but not for the
one-lane top, and it looks for a partition's run under `build/signoff/`. The partition's release
run was repeated there (5 minutes) and the one-lane top's release run passed, alone with eight
check jobs in 16 minutes (R22b). `make release` now runs them in that order. The pending list
`signoff/pending` is empty. The RTL, the models, the top bench and its cases are release 1.2's.

Changed since release 1.2, each fixing a cause of hold that the trace of release 1.2's hold cells
found (`runs/hold_trace.rst`, `runs/release_1_3.rst`):

- The scan chains are stitched again after the clock tree, by clock leaf, earliest first by their
  arrival summed over both corners, with the same chains, ports and balanced lengths, at every
  level (specification, Clock tree and hold). Scan links took 760 hold cells at the two-lane top and
  2,537 at the one-lane top in release 1.2.
- Each partition's clock pin is buffered after the top's tree, and again in the ECO stage on the
  routed wires, until the partition's registers, at the pin's arrival plus the midpoint of the
  view's earliest and latest register latency, fire within a few ps of the mean arrival of the top
  flops that capture from it at FF (-6.2 to +4.9 ps at both tops in R21). The tree had balanced the
  pins with the views' latest register latency, so the partitions fired up to 30 ps early.
- Hold repair pads only endpoints below its 5 ps margin at every stage; the layout tool's default
  also padded endpoints that met it (`tools/`). The one-lane top's 12 ps ECO margin is gone, and its
  setup repair aims at 60 ps.
- The partition's estimate bank writers are clocked two buffers later than their leaf, which gives
  the banks' 50 ps input hold without a hold cell on every write data bit.
- The ECO and finish stages read their wires before the constraints, so that the port budgets'
  reference register is ranked with them, as sign-off ranks it. Flat timing counts the budgets
  from the registers that sign-off picks at each corner, found by a session that reads the top as
  sign-off does (`scripts/reference_pins.tcl`), where it had ranked the partitions' registers too.
  The top's constraints take such a register through `port_reference` (a constraint change, review
  row HR-4); sign-off's own reading is unchanged.
- Two reviews before the layouts ran: four faults of the plan (design review H13-1 to H13-4) and
  eight of the work (HR-1 to HR-8), each with its fix or the reason it stands, and its covering run.
- CI runs the unit benches two at a time and the three levels' function checks side by side, and
  took 612 s on an idle machine at b3d5f05 and 301 s at f38fbbe.

### Release 1.2, commit 8b47f27

Release 1.2 is signed off as the specification defines it (Sign-off): one `make signoff` from a
fresh clone with an empty build (R17, commit b94baf4) gave SIGNOFF PASS at all three levels, and
every own check passed on both tops (27 passed, 0 failed). Under the release bars, `signoff run
--release` gave SIGNOFF PASS at each level on the same build (R18, commit 8b47f27, which adds only the
records of R17 and documents), in 14, 73 and 72 minutes. R18 ran in a clone outside
the working folder, where the sign-off command found no lock to compare and reported `lock` as not
applicable; `signoff lock` at 8b47f27 in the working checkout gave LOCK PASS. The pending list
`signoff/pending` is empty.

Changed since release 1.1:

- The decoder count `DECODERS` (1 or 2, default 2) selects the Viterbi lanes in the decoder and the
  scheduler (RTL commits 0610aee, c3a2732, 536c9ab). The one-lane lane holds two codewords in
  slots with their own path metrics, survivor memory, rows and result, and one traceback unit
  overlaps one slot's traceback with the other's compares. A review before the RTL landed found six
  faults (design review OL-1 to OL-6), each fixed with its covering test.
- The two-lane RTL is proved equal to release 1.1's (`make equivalence-release`,
  `runs/equivalence_release.rst`), and the two-lane top's sign-off figures are unchanged.
- New level `yass_pfc_one_lane`: its own floorplan derived from its cells (2 : 1, 62,361 um²), scan
  chains, clock tree with the macros' gates, power grid, routing, ECO stage, GDS, views and every
  own check. Both tops keep vias off the soft-bit banks' pins that end next to a bank supply rail on
  M4 (`runs/release_1_2.rst`).
- One top bench for both builds, the bound taken from the level's design file. `+then=CASE` plays a
  second case in one run, and two new cases (`two_codewords`, `lowsnr_paths`) run inside the twelve
  runs of both tops. A unit bench of the one-lane lane checks the slots' rows and the traceback
  overlap, with a failing patch.
- `make signoff` rebuilds and signs off all three levels, the tops side by side, and the own checks
  now include the floorplan check.
- The partition's M5 straps moved 2.7 um east, off the estimate banks' pin edges, where a strap's
  via stood 39 nm from a signal wire in every partition of release 1.1 (M4.S.2, 40 nm), as the
  one-lane top's DRC showed. The partition, its views and both tops were laid out again on it.
- The one-lane top repairs hold to 12 ps in its ECO stage, because a scan-input path read -1.0 ps
  in flat timing at FF with 5 ps (R16).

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

Release 1.1 took back power and area against release 1.0.1 (run R12), with these targets:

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
builds (frozen, opened for the macros' clock gates and for the decoder count), one top bench for
both builds and the partition's bench with coverage and mutants, constraints by mode, the flow from
synthesis to GDS with scan, clock trees, macro clock gates, spare-cell clusters and the power grid
for all three levels, the outlines fixed in numbers, the sign-off of all three levels from an empty
build (R35) and under the release bars with the lock judged (R37, `make release`), hold fixed at its
causes with the hold cells traced by class (`runs/hold_trace.rst`, `make hold-trace`), the base
digests of release 1.4, every metal and via layer among them, with every level rebuilt to match
them (R35), the lane read fix in the RTL and as a metal-only change on the two-lane top's release
1.4 base, signed off with the frozen check (R35), the hand-off views of
every level with timing models that agree with timing of their netlists at every port and
constraints for each mode and corner, the two-lane RTL proved equal to release 1.1's, the power and
area breakdown of both tops (`runs/breakdown.rst`), the IR and hold margins with their causes, and
the project's own checks (floorplan, scan shift through every chain, four-state run, SLVT share,
keep-out, clock report, flat timing, views, spare reach, base and layer digests, spare dont_touch,
the metal-only change's join, rules and extraction, the lane's read-end check and the transcript
compare with release 1.4) on both tops, each seen to fail on a bad input. The 1 GHz grade is
closed too: both its levels signed off from an empty build beside the released three (R44) and
under the release bars (R45), with its own base record, views, spare reach, flat timing and every
own check, and the released levels rebuilt equal to their records on every layer, the patched
two-lane top's changed layers among them. No pending row stands in `signoff/pending`, because no
sign-off check and no own check fails.

Open, and judged by no limit:

- The 1 GHz top's functional scan outputs first had the 850 MHz grade's 600 ps. Sign-off passed
  the worst of them, partition 2's chain end across the die to `scan_out[2]`, by +27.9 ps, but
  flat timing failed it by -16.9 ps (R42), because the layout tool counts an output budget from
  the reference register's early clock arrival with its pessimism credit, and sign-off's timer
  from its late arrival. The budget was then set to 510 ps, the 850 MHz grade's share of the period
  (these ports carry no data in the functional mode), and flat timing passes. The two counts still
  differ by about 40 ps on any output budget that counts from a register, and flat timing keeps the
  stricter one.
- The partition's functional scan budgets stay at 600 ps. Derived like its other budgets, its
  scan outputs would need about 780 ps, which the partition alone does not meet; the path through
  the top is timed flat (+71.4 ps worst setup at SS in R44).
- At the 1 GHz top the ECO stage keeps the 850 MHz grade's 13 ps step for the partition clock
  pins, where one buffer moved the balance by 12.6 to 15.8 ps (design review SG-7), and the
  balance is not timed again after that stage. Partition-to-top hold at FF in flat timing is not
  among the ten worst endpoints in R44.
- The 1 GHz levels' base record was taken from the work tree's layouts (R42, R43) at the flow of
  commit 6160734, and R44's fresh rebuild matched it. No metal-only change has been made on it.
- No step swaps cells to SLVT by path, and no useful skew or repair margin was tried at 1 GHz,
  because synthesis for 1.0 ns closed both levels (R40). The top's repair used no SLVT cell in R44.
- Hold at FF at the 1 GHz levels is small as at 850 MHz: +5.1 ps (partition), +3.5 ps (top) and
  +3.6 ps in flat timing (R44).
- Hold at FF is small at every level: +5.9 ps (partition), +3.7 ps (two-lane) and +3.3 ps
  (one-lane) at sign-off, and +3.3 and +3.2 ps in flat timing (R28). The ECO stage repairs hold to
  5 ps on the flow's own extraction and pads no path that meets that, and sign-off reads a little
  less. A metal-only fix can add no hold cell, so its hold at FF rests on this margin (release
  1.4.1 kept the base's +3.7 ps, R35).
- The flow picks one reference register for the port budgets with its two corners loaded, and
  sign-off one at each corner. The review measured up to 7.6 ps between them on a trial layout
  (design review HR-5), and on R27's one-lane top sign-off's own registers at SS and TT lay 2.5 ps
  apart, so a mode's handed-over constraints read back 2.7 ps from sign-off at TT (RR-2). The
  views now add each corner's constraints, which read back within 0.01 ps; the flow's own choice
  is unchanged, no port path misses at sign-off, and flat timing takes sign-off's registers.
- The 850 MHz tops balance the partition clock pins on the midpoint of the view's earliest and
  latest register latency, which the delayed bank writers raise (the 1 GHz top balances them on the
  output registers). The registers that drive the partition's
  outputs sat 5 to 6 ps before that midpoint at FF in release 1.3 (R24). A balance on the views'
  clock-to-output arcs was not tried, and the balance was not traced again on R28.
- Partition outputs kept 197 and 167 hold cells at the tops in release 1.3 (R24), on top flops 9
  to 29 ps later than the mean capture arrival that the pin is balanced on, most behind
  `u_antenna5`. A balance that rounds towards a late partition, or a finer step, was not tried.
  The hold cells of R28 were counted by the breakdown but not traced by class.
- The tops' setup repair finishes with a sizing step that pads hold on its own, which the hold
  option does not reach: 4 and 57 cells at the tree stage and 20 and 9 on global routes at the two
  tops in R28. In R26, with the spares placed before the tree, that step padded 221 ends at the
  one-lane top's global routes (design review RR-1).
- The partition's worst setup path at SS is the noise estimate's accumulation in R28 (+127.3 ps),
  whose data takes 0.98 ns and which loses 8 ps to the tree. Release 1.3's drop to +105.0 ps came
  from the filter path's clock, whose launch leaf was 38 ps later than its capture leaf in R21
  (`runs/release_1_4.rst`). A tighter skew bound changed nothing, because the tree builder's own
  estimate of its skew was 3.4 ps.
- The one-lane top's setup repair aims at 60 ps; its SLVT share is 0.1% in R28.
- The clock nets' non-default spacing to the metal-only change's new wires rests on the routing
  session, which draws the held clock wires and vias wider by the rule's extra spacing. No project
  check measures it, and sign-off holds those nets to the LEF's spacing (design review EC-11).
- The metal-only change's new connections use M2 to M4. On M2 and M3 alone lane 1's inverter input
  took a long detour, the router left a joint of two abutting patches, and lane 1's new enable came
  out in two trees in extraction, so V3 and M4 change too (six masks, `runs/release_1_4_1.rst`).
- In the shift mode the timer on the hand-off views times no path through the fix's gates, and
  none to the read clock gate's enable in the base; sign-off judges both modes.
- The unmasked equivalence check of the RTL against release 1.4 names exactly the four read-enable
  points that differ, but its search ended with a trace in two runs and without an answer in two,
  so it is reported only; the masked check, which proves every other point equal, and the broken
  copies are judged (`make equivalence-read-end`). `make equivalence-release` was not run on
  release 1.4.1's RTL, which differs from release 1.1's at those points.
- The transcript compare runs in the simulator, not in Verilator, which sign-off and CI use. The
  reads per PPDU are counted up to the next result packet, which is exact on the workload but not
  made for aborted PPDUs.
- The base's clone builds its own partition at the record's commit and compares its digests and
  views with this tree's partition (SG-1); it costs about a minute of layout. The thread count is in
  no content stamp; `make signoff` stops when the record names more than one count or `THREADS`
  differs from it (EC-10, SG-6). The base top's GDS carries dates, so the metal-only stage runs
  again after every base rebuild.
- The reach check scores a synthesized cell that repair rebuilt (153 / 309 / 320 of them in R28) at
  the cells that took it over, by shared nets. On the patched two-lane top its targets are the
  base's synthesized cells, since the layout keeps them, while the new RTL's synthesis has 22,038
  cells with other names (sign-off's `equiv` proves the patched netlist against it).
- No spare flop has been used on a layout: the chain rule for one in use is shown on a netlist case
  (`make test-spare-cells`). The DEF keeps no dont_touch, so the patched database sets it again and
  `make check-dont-touch` judges it at every level.
- The base digest record holds no tool versions: a rebuild with another layout tool or KLayout
  version fails the digest without saying why.
- That a gated macro behaves as one that sees an edge with its enable low rests on the macro models
  and the kit's views, not on a proof; scan mode was not compared with the frozen RTL
  (`runs/equivalence_rtl.rst`). Sign-off does not judge slew at macro clock pins; the gates were
  sized so that they match the buffers they replaced.
- Two drawn mutants survive at the two-lane top (one more in its control draw), four at the
  one-lane top (one more in control) and six at the partition. The one-lane top meets the bar of 26
  of 30 with no margin. Macro reads and writes that change no data are caught by the unit benches
  but not by the sign-off benches, because a sign-off bench may not look inside the design;
  `runs/mutants.rst` gives the reason for each, and says which reasons were reasoned and not run.
- The sign-off command's mutation step reads the RTL with a reader that left slot 1's half of a
  slot-indexed part-select at zero, where the RTL bench and the netlists were right. The one-lane
  RTL writes each half in its own branch since 536c9ab (`runs/release_1_2.rst`); the reader was
  not changed, and other RTL written that way would meet the same fault.
- The `two_codewords` case judges that both codewords are open at each abort and reset from the
  ports and the one-lane schedule's timing, since a sign-off bench may not look inside the design.
  The two-lane build plays the case with the same window, which was not checked against the two
  lanes' own schedule.
- Release 1.2's rise of hold cells at the two-lane top (1,543 to 2,984) was traced to a late group
  of the top's tree (skew, 1,336 cells more) and to partition outputs (`runs/hold_trace.rst`).
- The V4 obstruction over 52 pins of each soft-bit bank leaves those pins only their approach
  along M4 from outside the bank. It was judged on the routed layouts of both tops alone.
- The cell count is far from the original estimate: the partition has 6,123 cells against the
  planned 26,000, because its store is two SRAMs and its logic a pipeline, and the top's own logic
  has 21,974 against 19,000 (19,405 with one lane). Nothing was padded, and the outlines follow the real count. The
  locked size limits (52,000 and 38,000) are twice the estimates; the size check passes under
  either.
- The hold-cell classes are printed by `make hold-trace` (`scripts/hold_trace.tcl` sessions and
  `scripts/hold_trace.py`), not by `scripts/breakdown.py`, because they need timing sessions of
  each level. The trace takes a partition output's launch at the view's earliest register latency,
  about 23 ps before its launching registers at FF (R24), so its skew figures for that class are
  too large; its counts are not affected.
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
command's lock, design, bench, coverage and mutants checks at the three 850 MHz levels and its lock,
design and bench checks at the two 1 GHz levels (their benches at 1.0 ns), the partition's flow
through global placement with its equivalence check, the early sign-off of the partition and the
two-lane top of both grades, the floorplan check of both partitions and its failing case, and
prints `N passed, M failed`.

`.ci/run` runs the same command on a clean checkout. It first installs what the checks run and a
base Debian image can lack: `make`, `time`, `git` and Python 3 from Debian's packages (as root, and
only when missing), and NumPy into a virtual environment under `build/ci/python` when `python3`
cannot import it. The sign-off command, the tools named in `tools/`, Verilator, OpenROAD and the
ASAP7 platform are assumed preinstalled, and the sign-off command must start for the user that runs
CI. Nothing is written to HOME or outside `build/`. A fresh clone with an empty HOME and a bare
environment passed 11 of 11 as root, also with `make`, `time`, `git` and NumPy removed first
(commits 4b9d5ad and 7a764f2), and again at commits 63124db (953 s), b257ac3 (712 s), a675138
(1,052 s, beside the release run), a76fc7a (883 s), 8b47f27 (12 of 12, 1,791 s, beside the three
release runs of R18), b3d5f05 (12 of 12, 612 s, alone on an idle machine, with the unit benches
two at a time and the three levels' function checks side by side) and f38fbbe (12 of 12, 301 s,
alone on an idle machine after the release runs of R22), 8af0e2d (12 of 12, 490 s, beside the
release runs of R30), 632a182 (12 of 12, 308 s, alone on an idle machine) 43fec5b (12 of 12, 236 s, alone on an idle machine after the release runs of R37), 0b8cf20
(18 of 18, 452 s, beside the sign-off run R44) and 093b1b3 (18 of 18, 311 s, alone on an idle
machine after the release run R45). Nothing had to move into `make signoff` to keep CI within 20 minutes. It was not run as an unprivileged user.

`make signoff` is the whole run: it rebuilds every level from the committed files to GDS with its
views, the two partitions side by side and then the three tops, compares each with the base record,
runs the sign-off command on each level and then the project's own checks
(`SIGNOFF_FLAGS=--record` renews the record). `make signoff LEVEL=<level>` rebuilds one of the five
levels (`pfc_antenna`, `yass_pfc`, `yass_pfc_one_lane`, `pfc_antenna_1ghz`, `yass_pfc_1ghz`) to GDS
and signs it off alone; `make own-checks` runs the project's own checks. Stages are also reachable one by one (`make synth`, `floorplan`, `place`,
`cts`, `route`, `final`, `views` with `LEVEL=...`), and a stage is redone when the content of one
of its inputs changes. `scripts/run_bench.sh` runs the top bench on both builds and the partition's bench.

`make release` then runs the sign-off command under the release bars on the built tree: the
partition first, under `build/signoff/`, where a top's `levels` check and its chip power look for
the partition's run, then both tops side by side, each in `build/release/<level>`. In a clone beside
the specification's lock, `lock` is judged too. The target was added after R22, and on R22's build
at commit f38fbbe gave SIGNOFF PASS at all three levels in 2,255 s (R23, `runs/release_1_3.rst`).
`make hold-trace` prints every level's hold cells by class, cause and stage from the build's
final and routed databases (R24, 30 s); the patched two-lane top, whose routed database lies in its
base's clone, is left out. `make timing-at-period PERIOD=<ps>` times a build's layouts at another
core period and classes every failing endpoint by unit and by part of its path (R39). `make spare-reach LEVEL=...`
measures the reach rule on a level's latest layout. `make base-digest LEVEL=...` prints a built
level's digests, and `make base-check LEVEL=...` compares a built level with `runs/base_digest.txt`.
The two-lane top is built as its base (`make base-layout`, a clone of the record's commit under
`build/base/` at the record's thread count, about a minute of layout) followed by the metal-only
stage (`make final LEVEL=yass_pfc`, about 2 minutes), which `make signoff` runs. Every level is
built at the record's thread count, the Makefile's default, and `make signoff` stops on another.
`make new-paths` reports the fix's new paths from the two-lane top's views. `make release-compare`,
`make test-lane-read-end` and `make equivalence-read-end` (about 10 minutes) compare the RTL with
release 1.4's, taken from its commit at run time.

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
| `signoff/`, `designs/` | sign-off configurations with the locked limits (the two-lane tops' shared settings in `yass_pfc_setup.toml`, the 850 MHz one's with its frozen table), design descriptions of the five levels |
| `scripts/` | the project's own checks, CI and bench scripts, the layout pictures, the metal-only change's mapping, kept branches and DEF splice; `scripts/cases/` writes the new checks' bad inputs into `build/` |
| `doc/` | specification, interface, memory map, integration notes, design review, verification |
| `runs/` | the table of runs, a record of each run that decided something, sign-off report lines |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
