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
R59, release 1.8). The partition alone is in
`doc/pfc_antenna_final.png`, the one-lane top in `doc/yass_pfc_one_lane_final.png` and the 1 GHz top
in `doc/yass_pfc_1ghz_final.png`.*

## Targets and results

The RTL was frozen at commit d340731 and opened for the macros' clock gates (release 1.1), the
decoder count and the one-lane top (release 1.2), the lane's read end (release 1.4.1), at commit
53bbbd7 for the PPDU rules of release 1.6, at commit 08f0d39 for the antenna swap of release 1.7
and at commit b261b7f for the ANTENNA_ENABLE races of release 1.8 (specification, RTL freeze).
Release 1.8 changes the tops' RTL so that two ANTENNA_ENABLE packets back to back, taken as symbol
0 starts, make that PPDU misaligned instead of losing it, and so that no PPDU opens while every
antenna is disabled; it lays all three tops out again from it, and the partitions are release
1.5's on every layer. The figures come from two runs. R58, `make signoff` with `--record` on a
fresh clone of commit b49fd74 with an empty build, built all five levels, compared each with the
base record and signed each off whole; its own checks failed the spare reach at the two-lane top.
The flow was mended at 8892da3, and R59, in R58's clone updated to 5c2f362, laid the three tops out
again (the 1 GHz top came out equal to R58's on every digest), signed off the three tops with
`--record`, ran every own check on all five levels, and ran the release bars at all five levels.
Release 1.7's figures (R55, R53 for the 1 GHz top) stand beside them where they differ. Each figure
names its run; the runs are recorded in `runs/` with the sign-off report lines
(`runs/release_1_8.rst` for this release).

### Two-lane top and partition

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; under the release bars SIGNOFF PASS, 29 checks with `lock` | R58, R59, `runs/signoff_pfc_antenna.txt` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars SIGNOFF PASS, 30 checks with `lock` | R59, `runs/signoff_yass_pfc.txt` |
| Own checks and their failing cases, all levels | all pass | 55 passed, 0 failed | R59, `make own-checks` (R58: 54 passed, 1 failed, the spare reach below) |
| Base record | every level equal to its record on all 21 digests (placement, GDS base layers, supply grid, 18 metal and via layers) | 21 of 21 at each level; the partitions' records are release 1.5's, the tops' new | R58 (partitions), R59 (tops), `make base-check`, `runs/base_digest.txt` |
| Decision latency, two lanes | at most 120 core cycles | 94 (R55: 94) | sign-off bench, workload run (R59) |
| Symbol busy time | at most 2,720 cycles | 989 | sign-off bench, workload run (R59) |
| Product latency, every subcarrier | exactly 5 cycles | 5 | sign-off bench, partition runs (R58) |
| PPDUs on L-LTF words they did not write, lost to an ANTENNA_ENABLE change, or left open by ANTENNA_ENABLE 0 | none | none in `lltf_cut`, `lltf_reset`, `enable_window`, `enable_swap` and `enable_races` at all three tops, and in the enable, swap, pair and off sweeps on both builds at 1.176 and 1.000 ns; `enable_races`, the pair sweeps at 1.176 ns and the off sweeps failed on release 1.7's RTL | R59 (sign-off benches), `scripts/run_unit.sh` at b49fd74 (R57), `runs/release_1_8.rst` |
| Setup, slow corner, func (partition / top) | at least +100 ps | +127.3 ps / +188.2 ps (R55: +194.7) | R58 / R59 |
| Hold, every corner, both modes (partition / top) | no negative slack | +5.9 ps / +3.0 ps, both at FF (R55: +4.3) | R58 / R59 |
| Flat timing across the hierarchy | no negative slack | setup +127.1 ps (SS), hold +3.3 ps (FF) (R55: +127.1 / +3.5) | R59, `make flat-timing LEVEL=yass_pfc` |
| Hold cells (partition / top) | at most 150 / 300 (release 1.4) | 104 / 126 (R55: 93) | R59, `runs/breakdown.rst` |
| Cell area, spares included (partition / top) | at most 1,000 / 3,900 um² (release 1.4) | 996.0 / 3,901.8 um² (R55: 3,918.9), missed at the top by 1.8 um² | R58 / R59 |
| Chip power, TT, workload (partition / chip) | chip not above 81.079 mW (release 1.4) | 8.292 / 81.128 mW (R55: 81.166), missed | R58 / R59 |
| Static IR drop (partition / top) | 1.0% / 2.0% of the supply | 0.14% / 1.26% | R58 / R59 |
| Spare reach (partition / top) | every register and gate within 25 um of a complete cluster | 8 clusters, 20.3 um / 47 clusters, 21.3 um (R58: 27.1 um, failed) | R59, `make spare-reach` |
| Spare dont_touch (partition / top) | free spares but flops, tie cells and tie nets dont_touch, flops not | 88 and 517 free spares, 16 and 94 tie cells and nets, all dont_touch; 8 and 47 free flops without it | R59, `make check-dont-touch` |
| Spare cells (partition / top) | reported as a class | 112 cells, 12.83 um² / 658 cells, 75.38 um² | R58 / R59 |
| DRC, LVS, routing | clean | clean at both levels | R58 / R59 |
| Coverage, lines and branches | at least 90% | 100% / 100% partition, 99.34% / 98.98% top | R58 / R59 |
| Mutants caught (all / control) | 85% / 70% | 93% / 80% partition, 93% / 95% top | R58 / R59, `runs/release_1_8.rst` |
| Die area (partition / top) | at most 4,500 / 64,300 um² | 4,484 / 64,089 um² | R58 / R59 |
| Partition outline | 1.2 : 1, 54% start, M1 to M6 | 73.14 x 61.31 um die, 70.96 x 59.13 um core, frozen netlist at 54.0% | R58; `make check-floorplan` |
| Top outline | 2 : 1, M1 to M7, channels at most 12 um | 358.02 x 179.01 um, channels 11.96 and 11.97 um | R59 |
| Cells, partition / top own | planned 26,000 / 19,000 | 6,123 / 22,104 synthesized | R58 / R59 |
| SLVT share, spares counted | at most 25% | 0.2% partition, 0.4% top | R59, `make slvt-share` |
| Hand-off views read back alone | sign-off's slack within 2 ps | within 0.11 ps at both levels, both modes, SS, TT and FF, with each corner's constraints (24 items) | R59, `make check-views` |
| Each level's Liberty against timing of its netlist, every port | within 5 ps | partition within 1.44 ps at 147 ports, top within 3.44 ps of flat timing at 430 setup and 428 hold ports, at SS, TT and FF | R59, `make check-views` |

The two-lane top is a new layout of release 1.8's RTL on release 1.5's outline, pins, grid and scan
chains. It balances each partition's clock pin on the partition's output registers, as the 1 GHz
top does. Its area misses release 1.4's figure by 1.8 um² and its power by 0.049 mW, with 66 more
synthesized cells than release 1.4.1 for the logic of releases 1.6 to 1.8 (`runs/breakdown.rst`).

### One-lane top

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, one-lane top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars SIGNOFF PASS, 30 checks with `lock` | R59, `runs/signoff_yass_pfc_one_lane.txt` |
| Base record | equal on all 21 digests | 21 of 21, the layout of R59a | R59, `make base-check` |
| Spare reach | as above | 52 clusters, farthest cell 19.9 um | R59, `make spare-reach` |
| Spare cells | reported as a class | 728 cells, 83.40 um² | R59 |
| Decision latency, one lane, workload and worst-case directed run | at most 200 core cycles | 140 in `workload`, `formats320` and `usig_subblocks` (stage table: 158 on paper, 141 with 46-cycle tracebacks) | sign-off bench (R59); specification, Decision latency with one lane |
| Symbol busy time | at most 2,720 cycles | 1,035 | sign-off bench, workload run (R59) |
| Product latency | exactly 5 cycles | 5 (the same partition) | R58 |
| Hold cells | at most 300 (release 1.4) | 328, missed (R55: 289) | R59, `runs/breakdown.rst` |
| Setup, slow corner, func | at least +100 ps | +134.6 ps (R55: +165.1) | R59 |
| Hold, SS and FF, both modes | no negative slack | +3.6 ps (SS), +1.8 ps (FF) (R55: +20.0 / +2.3) | R59 |
| Flat timing across the hierarchy | no negative slack | setup +84.0 ps (SS), hold +0.6 ps (FF) (R55: +99.7 / +1.3) | R59, `make flat-timing LEVEL=yass_pfc_one_lane` |
| Cell area, top's own, spares included | at most 3,650 um² | 3,655.9 um², missed (R55: 3,640.7) | R59 |
| Chip power, TT, workload | not above 81.06 mW (release 1.4) | 81.285 mW, missed (R55: 81.170) | R59 |
| Static IR drop at the top (partition) | at most 2.0% (1.0%) | 1.15% (0.14%) | R59 (R58) |
| SLVT share, spares counted | at most 25% | 1.7% (R55: 1.6%) | R59, `make slvt-share` |
| Die | 2 : 1, at most 64,300 um², not above the two-lane die | 353.16 x 176.58 um, 62,361 um² | R59; specification, Floorplan with one lane |
| Coverage, lines and branches | at least 90% | 99.35% / 98.99% | R59 |
| Mutants caught (all / control) | 85% / 70% | 90% / 95% | R59, `runs/release_1_8.rst` |
| Cells, own | at most 38,000 | 19,414 synthesized | R59 |
| Hand-off views read back alone, Liberty against flat timing | within 2 ps, within 5 ps | views within 0.85 ps of sign-off (24 items); Liberty within 3.43 ps of flat timing at 430 setup and 428 hold ports | R59, `make check-views LEVEL=yass_pfc_one_lane` |

The one-lane top's setup repair aims at 110 ps, where 60 ps left R46's layout 93.5 ps on the lane's
path metric update, at the cost of cells and SLVT cells on that loop. It keeps the midpoint balance
of the partition pins: balancing them on their output registers, as the two-lane top does, took
R49a's macro-pin hold cells to 739. The layout of R59 came out with 328 hold cells where R55's had
289 and R50's 574, on the same settings but for the scan output buffers as spare targets; no trace
by class was run on it.

### 1 GHz grade

The grade's figures come from runs R58 (partition sign-off) and R59 (top sign-off, own checks and
both release runs). Its partition is release 1.5's layout, and its top a new layout of release
1.8's RTL, which R59 rebuilt equal to R58's on every digest after the flow's mend. The closure of the
grade is recorded in `runs/release_1_5.rst`.

![yass_pfc_1ghz after routing and fill, with its 55 spare-cell clusters in red](doc/yass_pfc_1ghz_final.png)

*`yass_pfc_1ghz` after routing and fill, with its 55 spare-cell clusters marked in red (the layout
of R57, which R58 and R59 rebuilt equal on every digest). Its partition alone is in
`doc/pfc_antenna_1ghz_final.png`.*

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 28 / 29 checks; under the release bars SIGNOFF PASS, 29 / 30 checks with `lock`, `levels` and `record` | R58 / R59, `runs/signoff_pfc_antenna_1ghz.txt`, `runs/signoff_yass_pfc_1ghz.txt` |
| Setup at SS, functional, 1.000 ns (partition / top / flat) | no negative slack, margin reported | +72.4 / +105.6 / +72.4 ps (R53, R55: +61.0 top, +61.0 flat) | R58, R59 `make flat-timing LEVEL=yass_pfc_1ghz` |
| Hold at SS and FF, both modes (partition / top / flat) | no negative slack | +5.1 / +3.6 / +3.6 ps, all at FF (R53, R55: +5.3 top, +5.2 flat) | R58, R59 |
| FFT input 470 ps, AXI4-Stream 1,000 ps, MAC and shift clocks | as locked | as locked (`sdc` and `lock` passed) | R58, R59 |
| SLVT share | at most 25% of cells | 0.2% partition, 2.1% top | R59, `make slvt-share` |
| Chip power, TT, workload (partition's own run / chip) | at most 8.83 / 87.0 mW | 8.681 / 85.392 mW (R53: 85.415) | R58 / R59 |
| Cell area, spares included (partition / top) | at most 1,100 / 4,300 um² | 1,026.3 / 3,995.2 um² (R53: 3,987.2) | R58 / R59 |
| Hold cells (partition / top) | at most 150 / 300 | 85 / 127 (R53: 88) | R59, hold cells named by the repair in the final DEF |
| Outlines | release 1.4.1's dies exactly, under the die area goals | 73.14 x 61.31 um (4,484 um²) and 358.02 x 179.01 um (64,089 um²) | R59, `make check-floorplan` |
| Static IR drop (partition / top) | at most 1.0% / 2.0% | 0.14% / 1.32% | R58 / R59 |
| Spare reach (partition / top) | every register and gate within 25 um of a complete cluster | 9 clusters, 20.2 um / 55 clusters, 21.8 um | R59, `make spare-reach` |
| Hand-off views read back alone; Liberty against netlist timing | within 2 ps; within 5 ps at every port | within 0.81 ps of sign-off at both levels, both modes, SS, TT and FF (24 items); Liberty within 1.38 ps of the partition's netlist at 147 ports, and the top's within 3.52 ps of flat timing at 430 setup and 428 hold ports | R59, `make check-views LEVEL=yass_pfc_1ghz` |
| Decision latency, symbol busy time, product latency | at most 120, at most 2,720, exactly 5 cycles | 93, 988, 5 | sign-off benches at 1.0 ns (R58, R59) |
| Coverage, lines / branches (partition / top) | at least 90% | 100 / 100%, 99.34 / 98.98% | R58 / R59 |
| Mutants caught, all / control (partition / top) | 85% / 70% | 93% / 80%, 93% / 95% | R58 / R59 |
| DRC, LVS, routing | clean | clean at both levels | R58 / R59 |
| Base record | own record for a later metal-only change | 21 digests at each level; partition commit 6160734, top b261b7f, six threads; R58's fresh rebuild and R59's rebuild matched all | R58, R59, `make base-check` |

Release 1.5 closed the grade (`runs/release_1_5.rst`): the partition's worst path went from -48.7 ps
at 1.0 ns on release 1.4.1's layout (R39) to +71.9 ps by synthesis for 1.0 ns alone (R40), for 3.0%
more cell area, with no SLVT swap by path, repair margin or useful skew. Its power that scales with
the clock cost 0.997 times release 1.4.1's energy per core cycle (R44).

## Releases

### Release 1.8, commit 6ac9052

Release 1.8 is commit 6ac9052, which adds the records of R57 to R59. Its layouts come from the
flow of commit 5c2f362 (the flow of 8892da3 with its base record); the partitions' sign-off comes
from R58 at b49fd74, whose partition flow 5c2f362 does not change. It mends two more cases of an
ANTENNA_ENABLE taken as symbol 0 starts, in the RTL of both builds: two packets back to back, whose
PPDU went lost and uncounted, and ANTENNA_ENABLE 0, which could leave a PPDU open for good. The
three tops are laid out again; the partitions of both grades are release 1.5's on every layer.

- R57: the three tops laid out from the mended RTL (b261b7f) in the dev build, the tests run on
  release 1.7's RTL and on the mended one, and a sign-off of each top.
- R58, `make signoff` with `--record` from a fresh clone of b49fd74 with an empty build, 5,233 s:
  every level equal to the base record on all 21 digests, SIGNOFF PASS at all five levels, and the
  own checks 54 passed and 1 failed, the spare reach at the two-lane top (two targets at 27.1 um).
- The flow's mend (8892da3) makes the scan output buffers spare targets at every top, as the 1 GHz
  top had them. The two-lane and one-lane tops changed; the 1 GHz top's layout did not.
- R59, in R58's clone updated to 5c2f362: the three tops laid out again, each equal to the base
  record on all 21 digests; SIGNOFF PASS at the three tops with `record` renewed (29 checks each); the
  own checks on all five levels: 55 passed, 0 failed; and under the release bars SIGNOFF PASS at both
  partitions (29 checks each, `lock` judged) and at the three tops (30 checks each with `lock`,
  `levels` and `record`).

The pending list `signoff/pending` is empty. `runs/release_1_8.rst` records the runs.

Changed since release 1.7 (`runs/release_1_8.rst`; interface specification, Registers and When a
configuration takes effect):

- While every enabled antenna is held out of the alignment check, the reference is the lowest
  antenna whose product arrives on that edge, however many changes fall in the hold. Two packets
  back to back taken as symbol 0 starts then give a misaligned result, counted by its sequence
  number, where the PPDU was lost (RTL commit b261b7f).
- No PPDU opens while every antenna is disabled, so ANTENNA_ENABLE 0 taken as symbol 0 starts
  leaves that PPDU unseen and uncounted, and the next packet is taken, where the PPDU stayed open
  until a core reset. The core takes no packet on the edge on which a PPDU opens.
- New tests that fail on release 1.7's RTL and pass on this one: three pair sweeps and two off
  sweeps in the enable sweep bench (both builds, 1.176 and 1.000 ns; the pair sweeps pass on the
  old RTL at 1.000 ns, where the second packet is taken one edge later), the top case
  `enable_races` in the sign-off bench at all three tops, and the decoder unit bench's case with
  every antenna disabled. The sweep bench checks that sequence numbers run on without a gap. Four
  failing cases in the unit runner; 63 unit results in all.
- The scan output buffers are spare targets at every top (above).

### Release 1.7, commit 7a2f2e7

Release 1.7 is commit 7a2f2e7, which adds the records of R53 to R56. Its layouts come from the
flow of commit 6e0fc46 (the flow of 583439a with its base record); the partitions' sign-off comes
from R53 at 4a20e7b, whose partition flow 6e0fc46 does not change. It mends the loss of a PPDU whose
symbol 0 meets an ANTENNA_ENABLE that keeps none of the antennas that were enabled, in the RTL of
both builds, and lays the three tops out again; the partitions of both grades are release 1.5's on
every layer.

- R53, `make signoff` with `--record` from a fresh clone of 4a20e7b with an empty build: SIGNOFF
  PASS at all five levels, every level equal to the base record on all 21 digests, and the own
  checks 54 passed and 1 failed, the spare reach at the two-lane top (one target at 27.1 um).
- The flow's mend (583439a) makes the tie cells that repair puts in place of synthesized ties spare
  targets at the top-up. The two-lane and one-lane tops each gained a cluster, and the 1 GHz top's
  layout did not change.
- R55, in a fresh clone of 6e0fc46 on a copy of R53's build: the three tops laid out again and each
  equal to the base record on all 21 digests, SIGNOFF PASS at the two 850 MHz tops (29 checks each,
  `record` renewed), and the own checks on all five levels: 55 passed, 0 failed.
- Under the release bars: SIGNOFF PASS at both partitions, 29 checks each with `lock` judged, on
  R53's build (R54), and SIGNOFF PASS at the three tops, 30 checks each with `lock`, `levels` and `record` passed, side by side in about 25 minutes (R56).

The pending list `signoff/pending` is empty. `runs/release_1_7.rst` records the runs.

Changed since release 1.6 (`runs/release_1_7.rst`; interface specification, When a configuration
takes effect):

- While a newly enabled antenna is held out of the alignment check, the check follows the lowest
  of the antennas compared before the change where the new ANTENNA_ENABLE keeps none of them. A
  swap of every enabled antenna taken as symbol 0 starts then gives a misaligned result, counted by
  its sequence number, where the PPDU was lost (RTL commit 08f0d39).
- New tests that fail on release 1.6's RTL and pass on this one: three swap sweeps in the enable
  sweep bench (0x02 to 0x01, 0x02 to 0x04, 0xF0 to 0x0F, both builds, 1.176 and 1.000 ns), each
  ending with a trailer PPDU whose sequence number shows that the last point counted, and the top
  case `enable_swap` in the sign-off bench at all three tops. The trailer check has its failing
  case in the unit runner. Every earlier case and sweep is unchanged byte for byte.
- The tops mark the tie cells that replace synthesized ties as spare targets (above).

### Release 1.6, commit 7b110fd

Release 1.6 is commit 7b110fd, which adds the records of R50 and R51. Its layouts
and sign-off runs come from the flow of commit b819b2a (the flow of 5e00421 with its base record);
the later commits add only records and documents. It mends three ways in which a top ran a PPDU on
L-LTF words that the PPDU never wrote, in the RTL of both builds, and lays all three tops out again
from that RTL; the partitions of both grades are release 1.5's on every layer. One `make signoff`
from a fresh clone of b819b2a with an empty build (R50) gave SIGNOFF PASS at all five levels, with
every level equal to the base record on all 21 digests, and the own checks passed (55 passed, 0
failed). Under the release bars, `make release` on R50's build gave SIGNOFF PASS at each level with
`lock` judged: 29 checks at each partition and 30 at each top, in 2,737 s (R51). The pending list
`signoff/pending` is empty. An earlier pair of runs, R47 and R48, signed off the flow of 1ebd72b,
whose two-lane top balanced the partition pins on the view's midpoint, in the same way
(`runs/release_1_6.rst`).

Changed since release 1.5 (`runs/release_1_6.rst`; interface specification, Stream, When a
configuration takes effect, Core reset alone, Misaligned burst and Where requests meet):

- A PPDU opens only on a symbol-0 burst that starts at subcarrier 0, and takes each symbol it waits
  for, from symbol 0 on, only from a whole burst (k = 0 to 895 in order). A symbol 0 or 1 cut short
  leaves the PPDU open until the next symbol 0 aborts it, and the rest of a PPDU cut by a core reset
  gives no result and is not counted (RTL commit 53bbbd7).
- A newly enabled antenna, the new reference among them, joins the alignment check only when its
  first products taken under the new enable reach the top, and one that joins inside a burst makes
  that burst misaligned.
- New tests that fail on release 1.5's RTL and pass on this one: the top cases `lltf_cut` and
  `lltf_reset` in the sign-off bench at all three tops, and the enable sweep bench
  `tb/unit/yass_pfc_enable_tb.sv` with its sweeps in `tests/cases/sweep/`; and `enable_window`,
  which catches the two mutants of the new join logic that the first sign-off left. The model
  follows the rules, and every earlier case is unchanged byte for byte.
- The two-lane top is laid out from the RTL like the other tops, no longer as a metal-only change on
  release 1.4's base, and balances the partition pins on the partition's output registers as the
  1 GHz top does. The metal-only rules leave the build (Makefile of 2d631a7) and their scripts stay
  in the tree. The one-lane top's setup repair aims at 110 ps. `make signoff` makes the platform
  copy before the partitions' makes go side by side. The base record holds the three new tops'
  layouts.
- The specification and interface specification settle five readings that the RTL already follows:
  msb(0), QBPSK against the repetition on symbol 3, the least symbol spacing, the measures of a
  misaligned burst and result beats taken as a MAC reset begins.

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
Under the release bars, `make release` on R35's build gave SIGNOFF PASS at each level with 29, 31
and 30 checks, `lock` passed at each level and `levels` at both tops (R37, 1,373 s). The pending
list `signoff/pending` is empty. `git diff bec8003 -- rtl models tests/cases` shows only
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
It is signed off as the specification defines it (Sign-off): one `make signoff` from a fresh clone
with an empty build (R28, commit 8b8a447) gave SIGNOFF PASS at all three levels, and every own check
passed (33 passed, 0 failed), the spare reach check and its failing cases among them. Under the
release bars, `make release` on R28's build gave SIGNOFF PASS at each level, with 29, 30 and 30
checks, `lock` passed at each level and `levels` at both tops, in 1,895 s (R30, at commit ea1bb9c,
which adds only R28's record to 8b8a447). The pending list `signoff/pending` is empty, and `git diff
1ae5ffb -- rtl models tb tests/cases` is empty.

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
--release` gave SIGNOFF PASS at each level on the same build (R18, commit 8b47f27, which adds only
the records of R17 and documents), in 14, 73 and 72 minutes. R18 ran in a clone outside the working
folder, where the sign-off command found no lock to compare and reported `lock` as not applicable;
`signoff lock` at 8b47f27 in the working checkout gave LOCK PASS. The pending list `signoff/pending`
is empty.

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
builds (frozen, and opened for the macros' clock gates, the decoder count, the lane's read end,
the PPDU rules of release 1.6, the antenna swap of release 1.7 and the ANTENNA_ENABLE races of
release 1.8), one top bench for both builds and the partition's bench with
coverage and mutants, the enable sweep bench, constraints by mode, the flow from synthesis to GDS
with scan, clock trees, macro clock gates, spare-cell clusters and the power grid for all five
levels, the outlines fixed in numbers, the sign-off of all five levels from an empty build (R58,
with the three tops laid out and signed off again in R59 after the flow's mend) and under the
release bars with the lock judged (R59), hold fixed at its causes
with the hold cells traced by class (`runs/hold_trace.rst`, `make hold-trace`), the base digests of
every level, every metal and via layer among them, with every level rebuilt to match them (R58,
R59),
the hand-off views of every level with timing models that agree with timing of their netlists at
every port and constraints for each mode and corner, the power and area breakdown
(`runs/breakdown.rst`), the IR and hold margins with their causes, and the project's own checks
(floorplan, scan shift through every chain, four-state run, SLVT share, keep-out, clock report,
flat timing, views, spare reach, base and layer digests, spare dont_touch, the lane's read-end
check) at every level, each seen to fail on a bad input. The three faults of PPDUs that ran on
L-LTF words they never wrote, the PPDU lost to a swap of every enabled antenna, the PPDU lost to
two packets back to back and the PPDU left open by ANTENNA_ENABLE 0 are mended in the RTL of both
builds, with tests that failed before the mend and pass after it (`runs/release_1_6.rst`,
`runs/release_1_7.rst`, `runs/release_1_8.rst`). No pending row stands in `signoff/pending`,
because no sign-off check and no own check fails.

Missed, against the project's own targets and no limit:

- The two-lane top's cell area is 3,901.8 um² against the 3,900 um² that release 1.4 set, and its
  chip power 81.128 mW against release 1.4's 81.079 mW (R59). The one-lane top misses three: chip
  power 81.285 mW against 81.06 mW, cell area 3,655.9 um² against 3,650 um², and 328 hold cells
  against 300 (R59; in R55 its area, 3,640.7 um², and its 289 hold cells met theirs). Its new
  layout also has three more spare clusters (52) than R55's. The causes were read from the
  breakdown's classes, not traced by path (`runs/breakdown.rst`).

Open, and judged by no limit:

- The window in which an ANTENNA_ENABLE taken near symbol 0 gives a misaligned PPDU (9 to 1 cycles
  from the packet to symbol 0, moving by a cycle with the MAC clock's phase) was measured by the
  sweep bench in simulation at two periods, not derived; the swap sweeps of release 1.7 give the
  same window, the pair sweeps 16 to 1 cycles from the first packet (17 to 1 at 1.000 ns), and the
  off sweeps an unseen PPDU at 15 to 1. The model cannot place a configuration that meets an
  opening, so the sign-off cases `enable_window`, `enable_swap` and `enable_races` take their
  expected results from those measurements, inside each window.
- Two packets back to back are played with both changes swapping every enabled antenna (the pair
  sweeps and `enable_races`); a pair that keeps an antenna, three or more packets within one hold,
  and a symbol 0 whose first subcarriers come with gaps while a packet is taken are played by no
  test. That a PPDU opening on the edge on which a packet would be taken now holds the packet back
  was found by reasoning and is checked at the decoder's ports by its unit bench, not at the top.
  The swap, pair and off sweeps run at the puncture shift's reset value on channels without a notch,
  because one-antenna PPDUs on the other sweeps' channels came out punctured at a shift of 5.
- The spare reach failed at the two-lane top in R53 on a tie cell that repair had put in place of a
  synthesized one, and in R58 on the port buffers that stand for the RTL's tie cells on two scan
  outputs, which the 850 MHz tops did not count as targets. The flow now counts both (583439a,
  8892da3), and R59's tops pass; the checks of R53 and R58 stay as those runs recorded them.
- The release figures combine two runs: the partitions' sign-off from R58 (an empty build at
  b49fd74), and the tops', the own checks and every release run from R59 (R58's clone updated to
  5c2f362). No single `make signoff` from an empty build ran at 5c2f362; its partition flow is that
  of b49fd74, and its 1 GHz top was rebuilt equal to R58's on every digest.
- The sweep bench judges each PPDU from the ports. Before the mend, PPDUs that missed one to four
  subcarriers of antenna 0 gave results equal bit for bit to whole ones, and only a higher puncture
  shift and an inverted channel on odd points made four offsets fail.
- The model does not apply the RTL's rule that closes are ignored while a lane job decodes, and it
  takes the symbol-1 noise from any aligned symbol-1 close of an open PPDU. No case reaches either.
- A PPDU left open by a cut L-LTF holds `core_idle` low until the next symbol 0 aborts it, and the
  next PPDU then opens at once, so a configuration packet sent in that time waits until that next
  PPDU ends. The interface specification says that no configuration is taken while a PPDU is open;
  no case plays the packet there.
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
  the top is timed flat (+72.4 ps worst setup at SS at the 1 GHz top in R59).
- At the 1 GHz top the ECO stage keeps the 850 MHz grade's 13 ps step for the partition clock
  pins, where one buffer moved the balance by 12.6 to 15.8 ps (design review SG-7), and the
  balance is not timed again after that stage.
- No step swaps cells to SLVT by path, and no useful skew or repair margin was tried at 1 GHz,
  because synthesis for 1.0 ns closed both levels (R40).
- Hold at FF is small at every level: +5.9 ps (partition), +3.0 ps (two-lane), +1.8 ps (one-lane),
  +5.1 ps (1 GHz partition) and +3.6 ps (1 GHz top) at sign-off (R58, R59), and +3.3, +0.6 and
  +3.6 ps in flat timing at the three tops (R59). The one-lane top's flat setup is +84.0 ps (R59;
  no limit but no negative slack). The ECO stage repairs hold to 5 ps on the flow's own extraction
  and pads no path that meets that, and sign-off reads a little less. A metal-only fix can add no
  hold cell, so its hold at FF would rest on this margin.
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
- The one-lane top's setup repair aims at 110 ps since R46b; its SLVT share is 1.7% in R59.
- The reach check scores a synthesized cell that repair rebuilt at the cells that took it over, by
  shared nets (153 / 309 / 320 of them in R28).
- No spare flop has been used on a layout: the chain rule for one in use is shown on a netlist case
  (`make test-spare-cells`). The DEF keeps no dont_touch, so a patched database would set it again,
  and `make check-dont-touch` judges it at every level.
- The base digest record holds no tool versions: a rebuild with another layout tool or KLayout
  version fails the digest without saying why.
- That a gated macro behaves as one that sees an edge with its enable low rests on the macro models
  and the kit's views, not on a proof; scan mode was not compared with the frozen RTL
  (`runs/equivalence_rtl.rst`). Sign-off does not judge slew at macro clock pins; the gates were
  sized so that they match the buffers they replaced.
- Two drawn mutants survive at the two-lane and 1 GHz tops (one more in each control draw), three
  at the one-lane top (one more in control) and six at the partition (R58, R59); none lies in the
  logic of release 1.8. The one-lane top meets the bar of 26 of 30 by one (27 of 30 in R59, 26 in
  R55); before `enable_window` the join logic of release 1.6 left one more there (25 of 30, R46b). Macro reads and writes that change no data are caught by the unit
  benches but not by the sign-off benches, because a sign-off bench may not look inside the design;
  `runs/mutants.rst` gives the reason for each survivor of release 1.5, and says which reasons were
  reasoned and not run.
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
  has 22,368 against 19,000 (19,580 with one lane). Nothing was padded, and the outlines follow the
  real count. The locked size limits (52,000 and 38,000) are twice the estimates; the size check
  passes under either.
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
(commits 4b9d5ad and 7a764f2), and again at commits 63124db (953 s), b257ac3 (712 s), a675138 (1,052
s, beside the release run), a76fc7a (883 s), 8b47f27 (12 of 12, 1,791 s, beside the three release
runs of R18), b3d5f05 (12 of 12, 612 s, alone on an idle machine, with the unit benches two at a
time and the three levels' function checks side by side), f38fbbe (12 of 12, 301 s, alone on an idle
machine after the release runs of R22), 8af0e2d (12 of 12, 490 s, beside the release runs of R30),
632a182 (12 of 12, 308 s, alone on an idle machine), 43fec5b (12 of 12, 236 s, alone on an idle
machine after the release runs of R37), 0b8cf20 (18 of 18, 452 s, beside the sign-off run R44),
093b1b3 (18 of 18, 311 s, alone on an idle machine after the release run R45) and b819b2a (18 of 18,
421 s, beside the sign-off run R49, with the enable sweep bench among the unit benches) and
7b110fd (18 of 18, 353 s, alone on an idle machine after the release run R51) and 7a2f2e7 (18 of
18, 356 s, alone on an idle machine after the release runs of R56, with the swap sweeps among the
unit benches; the environment held only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE) and b49fd74 (18
of 18, 823 s, beside the sign-off run R58, with the pair and off sweeps among the unit benches and
the same environment) and 6ac9052 (18 of 18, 575 s, alone on an idle machine after the release runs
of R59, the same environment). Nothing had
to move into `make signoff` to keep CI within 20 minutes. It was not run as an unprivileged user.

`make signoff` is the whole run: it rebuilds every level from the committed files to GDS with its
views, the two partitions side by side and then the three tops, compares each with the base record,
runs the sign-off command on each level and then the project's own checks (`SIGNOFF_FLAGS=--record`
renews the record). `make signoff LEVEL=<level>` rebuilds one of the five levels (`pfc_antenna`,
`yass_pfc`, `yass_pfc_one_lane`, `pfc_antenna_1ghz`, `yass_pfc_1ghz`) to GDS and signs it off alone;
`make own-checks` runs the project's own checks. Stages are also reachable one by one (`make synth`,
`floorplan`, `place`, `cts`, `route`, `final`, `views` with `LEVEL=...`), and a stage is redone when
the content of one of its inputs changes. `scripts/run_bench.sh` runs the top bench on both builds
and the partition's bench. `scripts/run_unit.sh` runs the unit benches, among them
`tb/unit/yass_pfc_enable_tb.sv`, which sweeps configuration packets across the start of symbol 0
(`tests/cases/sweep/`, written by `tests/model/gen_enable_sweep.py`) on both builds at 1.176 and
1.000 ns: one packet that enables an antenna or swaps every enabled antenna for others, two such
packets back to back, or one that disables every antenna followed by one that enables them again
and a follow-up PPDU. It takes each point's packets as one of the forms that the sweep file allows,
in order along the sweep, checks that the sequence numbers run on without a gap, and a swap or pair
sweep ends with a trailer PPDU whose sequence number shows that every point was counted.

`make release` then runs the sign-off command under the release bars on the built tree: the
partition first, under `build/signoff/`, where a top's `levels` check and its chip power look for
the partition's run, then both tops side by side, each in `build/release/<level>`. In a clone beside
the specification's lock, `lock` is judged too. The target was added after R22, and on R22's build
at commit f38fbbe gave SIGNOFF PASS at all three levels in 2,255 s (R23, `runs/release_1_3.rst`).
`make hold-trace` prints every level's hold cells by class, cause and stage from the build's final
and routed databases (R24, 30 s). `make timing-at-period PERIOD=<ps>` times a build's layouts at
another core period and classes every failing endpoint by unit and by part of its path (R39). `make
spare-reach LEVEL=...` measures the reach rule on a level's latest layout. `make base-digest
LEVEL=...` prints a built level's digests, and `make base-check LEVEL=...` compares a built level
with `runs/base_digest.txt`. Every level is built at the record's thread count, the Makefile's
default, and `make signoff` stops on another. `make test-lane-read-end` runs the lane bench on
release 1.4's lane, taken from its commit at run time. `make release-compare` and `make
equivalence-read-end` compare the RTL with release 1.4's and `make equivalence-release` with release
1.1's; they stay in the Makefile but were not run on this RTL, which differs from both by the PPDU
rules.

The metal-only change of release 1.4.1 is no longer built: the three tops are laid out from the
RTL. Its scripts stay in the tree (`scripts/spare_map.py`, `eco_branches.py`, `splice_def.py`,
`check_spef_nets.py`, `compare_views.py`, `new_paths.tcl`, `flow/yass_pfc/spare_edits.tcl`,
`metal_final.tcl`, `flow/common/route_connections.tcl`, `check_changed_nets.tcl`,
`extract_def.tcl`), and the Makefile at commit 2d631a7 (release 1.5) holds the rules that run them
(`make base-layout`, `make final LEVEL=yass_pfc`, `make new-paths`, `make test-metal-change`,
`make test-view-compare`).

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
| `signoff/`, `designs/` | sign-off configurations with the locked limits (the two-lane tops' shared settings in `yass_pfc_setup.toml`), design descriptions of the five levels |
| `scripts/` | the project's own checks, CI and bench scripts, the layout pictures, and release 1.4.1's metal-only change's mapping, kept branches and DEF splice (not built); `scripts/cases/` writes the checks' bad inputs into `build/` |
| `doc/` | specification, interface, memory map, integration notes, design review, verification |
| `runs/` | the table of runs, a record of each run that decided something, sign-off report lines |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
