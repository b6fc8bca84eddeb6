=====================================
Release 1.3: hold fixed at its causes
=====================================

Release 1.2 signed off with hold repaired by buffers: 432 hold cells in the partition, 2,984 at the
two-lane top and 4,223 at the one-lane top, whose ECO stage kept 12 ps instead of 5 on every path.
Release 1.3 removes the causes that the trace of those cells found (run record "Hold cells of R17
and release 1.1") and lays out all three levels again. The RTL, the models, the top bench and its
cases, the clocks, uncertainties, derates, port budgets, outlines and macro places are release
1.2's (``git diff 8b47f27 -- rtl models tb/yass_pfc_tb.sv tb/bench.f tests/cases/top
tests/cases/antenna`` is empty).

Causes and fixes
================

- Scan links (760 cells at the two-lane top, 2,537 at the one-lane top). The chains were stitched by
  location before the clock tree. They are now stitched again after it, by clock leaf, earliest
  first by arrival summed over both corners (specification, Clock tree and hold).
- Partition outputs into the combine tree (1,486 and 1,450 cells). The tree balanced each partition
  pin with the view's latest register latency, so the partitions' registers fired up to 30 ps before
  the flops that capture from them at FF. Clock buffers now go in front of each pin after the tree
  until the registers meet their capture flops at FF, and the ECO stage makes that balance again on
  the routed wires before it repairs hold.
- Padding kept in hand (1,104 cells at the two-lane top, 80 in the partition). The layout tool's
  hold repair also padded endpoints that already met the margin. Every stage now pads only the
  endpoints below it (``tools/`` names the option).
- Estimate bank write data (231 cells in the partition). The banks need 50 ps of hold on every
  input, and their gates hang at the top of the gated branch already. The registers that write them
  are now clocked two ``BUFx4`` later than their leaf.
- Port budgets. The flow picked its reference register when the constraints were read, before the
  wires, so the ECO and finish stages now read the wires first. Flat timing ranked the partitions'
  registers too, and now takes at each corner the registers that sign-off picks.
- The one-lane top's 12 ps ECO margin is gone. The 5 ps margin stays at every level.

Trials and working runs
=======================

Trials T19 to T23 ran single stages on copies of R17's databases. The working runs R20a to R20g ran
``make final`` of all three levels in the working build, each followed by ``signoff run --only
slack`` where noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - T19
     - Two-lane top on R17's partition views: pins balanced, top chains ordered latest first
     - ECO inserted 1,245 hold cells (R17: 2,940), setup +191.5 ps in the flow
   * - T20
     - T19's routed database, hold repair padding only failing endpoints
     - 198 hold cells for the same 121 failing endpoints, hold +5.1 ps at FF in the flow
   * - T21
     - One-lane top, register-file gates four tree levels above the leaf instead of two
     - rejected: setup at the tree stage fell to +37.2 ps and the survivor memories, behind the
       lane's own gate, gained nothing
   * - T22
     - One-lane top, tree stage only, chain order variants
     - the scan inputs' first flops missed hold by up to 32 ps at SS, whichever leaf came first
       (the reference register has no common clock path with them)
   * - T23
     - Partition, bank writers two ``BUFx4`` later
     - 102 hold cells against 272 without
   * - R20a
     - All three levels with T19 to T20
     - hold cells 272 / 49 / 116 inserted (partition / two-lane / one-lane), one-lane setup +94.5
       ps in the flow
   * - R20b
     - and T23
     - 103 / 138 / 270; one-lane setup +78.1 ps in the flow (a launch register 70 ps late on the
       lane's adder path), sign-off hold -1.5 ps at FF on a scan input
   * - R20c
     - chains earliest first by summed arrival, one-lane setup margin 60 ps
     - 103 / 99 / 88; sign-off slack: partition +105.0 / +5.9 ps, two-lane +169.7 / +3.5 ps,
       one-lane hold -13.6 ps at SS on ``scan_in[9]``, whose buffer the reorder had swept away and
       made again with a bare-bracket name (no parasitics at sign-off)
   * - R20d
     - reorder fixed, wires read before the constraints in the ECO and finish stages
     - 103 / 95 / 85; sign-off slack passes at all three levels (hold +5.9, +3.5, +3.6 ps)
   * - R20e
     - pins balanced again in the ECO stage, in the same pass as hold repair
     - rejected: the new clock nets were unrouted while hold was repaired, and hold read -0.4 ps
       at FF after routing
   * - R20f
     - pins balanced again on global routes instead
     - 58 / 84 cells at the tops, but on the extracted wires the partitions fired 3 to 18 ps after
       their capture flops at FF, because the global routes' estimate put the top's leaves later
   * - R20g
     - pins balanced again on the extracted wires in the ECO stage, measured after each change, the
       changed clock nets routed and extracted before hold repair
     - rejected: a buffer taken out and put back by the measuring loop left its new net unrouted,
       so sign-off found 3 and 4 nets without parasitics and hold at -1.0 and -4.0 ps at FF
   * - R20h
     - as R20g, but the number of buffers to add or take out is the gap over one buffer's 13 ps,
       each pin changed once and nothing put back
     - hold cells 103 / 233 / 220; sign-off slack, parasitics and routing pass at both tops
       (hold +3.5 and +3.7 ps, setup +169.7 and +197.8 ps)

The partition pins on R20h's final wires, from the pin's arrival plus the midpoint of the view's
register latency against the mean arrival of the top flops that capture from the partition (ps,
positive where the partition fires later). R21 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Top, corner
     - u_antenna0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - two lanes, FF
     - +3.6
     - +1.9
     - -0.2
     - -0.4
     - +4.2
     - -2.9
     - +1.9
     - -1.2
   * - two lanes, SS
     - +7.6
     - +4.6
     - +4.2
     - -5.9
     - +5.6
     - -2.0
     - -3.0
     - -7.3
   * - one lane, FF
     - -0.1
     - -3.4
     - -0.4
     - +1.2
     - +4.9
     - -6.2
     - +1.6
     - +3.9
   * - one lane, SS
     - +0.2
     - -2.5
     - -1.8
     - +2.8
     - +8.4
     - -11.3
     - -1.0
     - +7.2

The ECO stage took one buffer out in front of four pins of the two-lane top and five of the
one-lane top, where routing had made the partitions late. At SS the residual stays within -11.3
and +8.4 ps, smaller than the 20 ps that the plan expected, and partition-to-top setup at SS keeps
over 600 ps.

Runs
====

- R21 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of commit e7bce10 with
  an empty ``build/``: SIGNOFF PASS at all three levels (28, 29 and 29 checks, the record renewed)
  and 27 of 27 own checks, in 3,070 s. ``runs/signoff.csv`` is R21's record. A first try (R20, the
  same at commit b3c8026) stopped at once, because the sign-off command takes ``--record`` and
  ``--release`` only in runs of their own.
- R22 rebuilt all three levels from an empty ``build/`` with ``THREADS=8`` in a clone of commit
  1ae5ffb that finds the lock (1ae5ffb adds only R21's record and documents to e7bce10), in 2
  minutes, then ran ``signoff run signoff/<level>.toml --release -j 4 --out build/release/<level>``
  at each level, the tops side by side once their layouts stood. The partition gave SIGNOFF PASS
  with 29 checks (``lock`` among them) in 5 minutes, the two-lane top SIGNOFF PASS with 30 checks in
  30 minutes. The one-lane top gave SIGNOFF FAIL in 29 minutes on ``levels`` ("no run of its own
  has judged this GDS") and ``record`` (chip power 14.682 mW against 81.012, the partitions left
  out): the two-lane top found the partition's run under ``build/release/``, the one-lane top did
  not, and the sign-off command's guide names ``build/signoff/`` as the place of a partition's run.
  Every figure of the three reports other than that power equals R21's record (cell area, slack,
  wire length, power of the partition and of the two-lane chip).
- R22b ran the partition's ``signoff run --release`` again on R22's build, into ``build/signoff/``,
  and then the one-lane top's with ``-j 8``: SIGNOFF PASS with 29 and 30 checks, in 5 and 16 minutes.
  ``make release`` runs the three in that order since.
- R23 ran ``make release THREADS=4`` at commit f38fbbe on R22's build in the same clone: SIGNOFF PASS
  at the partition (29 checks), the two-lane top and the one-lane top (30 each), with ``lock`` and
  ``levels`` passed, in 2,255 s. Its figures equal R22's.
- R24 ran ``make hold-trace THREADS=4`` at commit ef3035b on R22's build: the hold cells of all
  three levels by class, cause and stage, in ``runs/hold_trace_release_1_3.rst``. The report lines of R22
  (partition, two-lane top) and R22b (one-lane top) are in ``runs/signoff_<level>.txt``.
- Flat timing of R21 names the same reference registers as sign-off's constraints at SS and FF on
  both tops (``build/checks/flat_timing/<top>/reference_<corner>.txt`` against the
  ``effective.sdc`` of each sign-off corner).

.. list-table::
   :header-rows: 1

   * - Figure (R17 → R21)
     - ``pfc_antenna``
     - ``yass_pfc``
     - ``yass_pfc_one_lane``
     - Target
   * - Hold cells (``scripts/breakdown.py``)
     - 432 → 103
     - 2,984 → 233
     - 4,223 → 220
     - at most 200 / 1,000 / 1,000
   * - Hold slack, worst of SS and FF, sign-off (ps)
     - +10.6 → +5.9
     - +10.0 → +3.5
     - +14.4 → +3.7
     - no negative slack
   * - Flat timing, setup SS / hold FF (ps)
     - n/a
     - +122.9 / +10.0 → +104.9 / +4.2
     - +116.9 / +10.6 → +104.9 / +2.8
     - no negative slack
   * - Setup slack, SS, func (ps)
     - +123.0 → +105.0
     - +146.6 → +169.7
     - +116.9 → +197.8
     - at least +100
   * - Cell area (um²)
     - 1,011.5 → 982.7
     - 4,046.6 → 3,810.5
     - 3,840.6 → 3,527.9
     - at most 1,000 / 3,900 / 3,650
   * - Chip power, TT, workload (mW)
     - 8.295 → 8.291
     - 81.221 → 81.082
     - 81.020 → 81.012
     - not above R17
   * - ECO hold margin
     - 5 ps
     - 5 ps
     - 12 → 5 ps
     - 5 ps on every path

The worst hold paths at sign-off of R21 are at a soft-bit bank's write address (two-lane, FF) and
into the combine tree from a partition (one-lane, FF). Flat timing reads the partitions' own paths
too, whose setup at SS (+104.9 ps) is the partition's.

What stays
==========

- The hold cells that stay at each level, by class and cause, with the reason of each class, are in
  ``runs/hold_trace_release_1_3.rst`` (R24). Partition outputs keep 197 and 167 at the tops, most
  behind one partition that the ECO stage's balance left early.
- The partition pin balance uses the midpoint of the view's earliest and latest register latency,
  which the bank writers' delayed leaves raise. A balance on the view's clock-to-output arcs was not
  tried.
- The flow picks one reference register for its two corners and sign-off one at each corner. The
  review of this work measured up to 7.6 ps between them on R20c. Flat timing takes sign-off's.
- The tops' clock-tree stage runs the setup repair's own hold pass, which the option above does not
  reach. It inserted 5 and 13 cells at the tops in R21, and 42 on one layout of R20, some of them on
  a setup path.
- The one-lane top's setup repair aims at 60 ps, against 15 at the other levels, so that its setup
  does not fall below R17's (+78.1 ps in the flow on R20b at 15 ps). It adds timing-driven buffers
  and SLVT cells (1.5% SLVT against 0.1% at R17).
- The partition's setup at SS fell from +123.0 to +105.0 ps, on a filter path whose registers are
  not among the delayed bank writers. Its cause was not traced.

What was not run
================

- Equivalence of the final netlists with the RTL ran only inside sign-off's ``equiv`` check.
- The hold cells of R21 were not traced on R21's own build; R24 traced R22's, whose figures equal
  R21's.
- A balance of the partition pins on the views' clock-to-output arcs instead of the midpoint
  latency was not tried.
