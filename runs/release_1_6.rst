====================================================
Release 1.6: PPDUs only on L-LTF words they wrote
====================================================

Release 1.6 mends three ways in which a top ran a PPDU on L-LTF words that the PPDU never wrote
and returned a result built on them. All three lay in the top's RTL, and none depended on the
period, so they concerned the two-lane top, the one-lane top and the 1 GHz top alike. The
partitions did not change.

Causes and fixes
================

- A symbol 0 or 1 cut short did not hold the PPDU open. The PPDU control went from idle straight
  to waiting for symbol 2 when symbol 0 started, and took the close of symbol 2 whatever had become
  of symbols 0 and 1. A symbol 0 cut at k = 447, followed by whole symbols 1 and 2, gave a NON_HT
  result with subchannels 8 to 15 punctured, because their first L-LTF words were never written by
  this PPDU.
- The rest of a symbol 0 cut by a core reset gave a result. The reset clears the stream tracker's
  burst state, so the first subcarrier taken after the reset (k = 708 in the case reported) started
  a burst, and the PPDU control opened a PPDU on any symbol-0 burst.
- An antenna enabled below the reference as symbol 0 started was not reported misaligned. The
  alignment check took the new lowest antenna as its reference at once, while the products of the
  first subcarriers, taken under the old enable, were still on their way. The tracker started the
  burst at the new reference's first product and drops product mismatches between bursts, so the
  products that the other antennas sent before it never counted. Subchannel 0 came out punctured
  from the stale words in antenna 0's noise estimate.

The fixes, in commit 53bbbd7 for both builds:

- The tracker marks a burst whole when it starts at k = 0 and takes every subcarrier in order up to
  k = 895, and passes on whether a burst started at k = 0.
- The PPDU control opens a PPDU only on a symbol-0 burst that starts at k = 0, waits for symbols 0
  and 1 as for the others, and takes a symbol's close only from a whole burst. An explicit open flag
  frees the phase code 0000 for the wait for symbol 0.
- The alignment check holds a newly enabled antenna out of the comparison and out of the choice of
  reference for the seven edges until its first products taken under the new enable reach the first
  top register, and flags the moment it joins. The tracker counts a join inside a burst as a
  mismatch.

A probe of the sweep bench below found the join and the new antenna's first product on the same
edge, at both periods and in both builds.

Tests
=====

Each test was run on the RTL before the fix (release 1.5's, taken with ``git archive``) and after
it, both builds, at 1.176 and 1.000 ns.

.. list-table::
   :header-rows: 1

   * - Test
     - What it plays
     - Before the fix
     - After
   * - ``lltf_cut`` (sign-off bench, after ``misaligned``)
     - symbol 0 cut at k = 447; symbol 1 cut at k = 447; symbol 1 from k = 448; symbol 1 without
       k = 447; a symbol 0 cut and straight away the next PPDU; each followed by the later symbols
       and a new PPDU
     - fails: the cut symbol 0 gives ``04470100ff004010`` (NON_HT, punctured 0xff00) and the next
       PPDU sequence 2 with lost 0, the cut and broken symbols 1 each give a result
     - passes: 4 results, each counting the open PPDUs in ``lost_count``
   * - ``lltf_reset`` (sign-off bench, after ``config_reset``)
     - a core reset alone from k = 655 (first subcarrier taken k = 708), one from 100 cycles before
       symbol 0 to k = 300, one that leaves only k = 892 to 895, the FFTs running on, each followed
       by the later symbols and a new PPDU
     - fails: results after the first two resets (``0708010000004010``, ``07080100003f4010``),
       sequence 2 where 1 is due, and a result from the last four subcarriers
     - passes: each new PPDU has sequence 1 and lost 0
   * - ``enable_window`` (sign-off bench, after ``formats20``)
     - ANTENNA_ENABLE 0xFE to 0xFF and 0xC0 to 0xE0 (antenna 5 the new reference), each taken five
       cycles before symbol 0, and a control PPDU
     - not run before the fix; written for two mutants of the fix (below)
     - passes; each of the two mutants fails it in both builds at both periods
   * - ``tb/unit/yass_pfc_enable_tb.sv`` on ``tests/cases/sweep/enable_lower``
     - ANTENNA_ENABLE 0xFE to 0xFF, the new packet queued 15 down to -5 cycles before k = 0 of
       symbol 0, 21 points
     - fails at offsets 5 to 2: new tag, misaligned 0, punctured 0x0001
     - passes: whole under the new value at 15 to 10, misaligned at 9 to 1, whole under the old
       value at 0 to -5, the same at both periods and in both builds
   * - the same on ``tests/cases/sweep/enable_upper``
     - ANTENNA_ENABLE 0x7F to 0xFF, the control
     - passes, with the same three regions
     - passes

The sweep takes each PPDU's result as one of three exact forms that the model gives (whole under
the new value, misaligned, whole under the old value), in that order along the sweep, and each form
must appear. At offsets 9 to 6 the RTL before the fix missed k = 0 to 3 on antenna 0 and still gave
results bit for bit equal to the whole PPDU's, which the ports cannot tell apart. The sweep
therefore sets the puncture shift to 5 and turns the new antenna's channel over on odd points, and
with those the failing offsets grew from one or two to four.

The reference model follows the new rules (a burst also restarts at k = 0, wholeness, opening at
k = 0, the expected symbol). Every existing case regenerates byte for byte, and the model's tests
went from 23 to 32, seven of the new ones failing on the model before the change.

Mutants
=======

The dry run of the two-lane top's sign-off (R46, below) left two survivors in the new join logic,
which no sign-off case reached:

- ``gained[5]`` stuck at 0 in the hold's start: antenna 5, enabled alone, joins at once;
- ``|joining`` stuck at 0 in ``join_edge``: the join never marks a burst.

The case ``enable_window`` places two enables in the middle of the window that the sweep measured
(offset 5, against a window of 9 to 1 that moves to 10 to 2 or 9 to 0 at other MAC phases), one of
them making antenna 5 the new reference. The model cannot place a configuration that meets an
opening, so the generator forms those two results as misaligned closes of symbol 0 from the model's
packet fields, and the case's other checks stay the model's. Each mutant, applied by hand to a copy
of the RTL, fails the case in both builds at both periods, and 120 runs of the unmutated RTL with
the case shifted by 0 to 9 cycles and played after other cases passed.

At the one-lane top the dry run drew 25 caught of 30 before ``enable_window`` existed, one under
the bar of 26; with the case, a run of the mutation check alone (R46c) caught 26 of 30, as in
release 1.5, with the same four survivors as then.

Layouts
=======

The two-lane top was a metal-only change on release 1.4's base. The mend adds 276 cells of
control logic (22,314 against 22,038 synthesized), beyond what free spares carry, so the two-lane
top is now laid out from the RTL like the other two tops (commit 46163a0), on the same outline,
pins, grid, scan chains and settings. The metal-only rules leave the build, and the Makefile of
2d631a7 keeps them.

- R46: ``make final views`` of all five levels at 46163a0 on an empty build, six threads. The
  partitions matched their records on all 21 digests. Each top then ran ``make signoff LEVEL=...``.
- R46b: the one-lane top again with its setup repair aimed at 110 ps (commit 2f877f2).
- R46c: ``signoff run signoff/yass_pfc_one_lane.toml --only mutants`` at 5b197c2.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final stage, setup SS / hold FF (ps)
     - Dry-run sign-off
   * - ``yass_pfc`` (R46)
     - +183.4 / +5.2
     - SIGNOFF PASS, 30 checks; setup +166.5 ps, hold +2.5 ps, 81.139 mW, 3,946.2 um²
   * - ``yass_pfc_1ghz`` (R46)
     - +68.6 / +5.1
     - SIGNOFF PASS, 30 checks; setup +76.7 ps, hold +4.1 ps, 85.358 mW, 3,972.2 um²
   * - ``yass_pfc_one_lane`` (R46)
     - +93.5 / +5.1
     - not run on this layout
   * - ``yass_pfc_one_lane`` (R46b)
     - +130.0 / +5.1
     - gatesim and mutants failed (below)

The one-lane top's worst path at 60 ps ran from the lane's ``stage2_slot`` to its path metric
update, 93.5 ps at SS. Its launch flop sits behind the lane clock gate at 437.6 ps, and the path
metric register behind the metric clock gate at 355.3 ps, 82 ps earlier. Repair aimed at 60 ps
leaves such a path below the +100 ps that the one-lane top has held since release 1.3, so it now
aims at 110 ps, for 185 cells more.

The dry runs of R46 and R46b read cases that the case generator was rewriting at the same time, so
a few bench and gate-level runs could not open their stimulus files. Those failures are of the runs,
not of the design, and the record runs below ran on a clean clone.

Sign-off of the first flow (R47, R48)
=====================================

- R47: ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 1ebd72b with an empty build
  beside the lock, six threads, 69 min. Its first start, on a clone of ad1c7ac, stopped at once:
  both partitions' makes found the platform copy missing, both ran ``flow/platform.sh``, and one
  could not remove the other's half-written folder. ``make signoff`` now makes the copy first
  (1ebd72b). Every level matched the base record on all 21 digests; SIGNOFF PASS at all five (28,
  28, 29, 29 and 29 checks, ``record`` renewed); own checks 55 passed, 0 failed.
- R48: ``make -O release`` on R47's build: SIGNOFF PASS at all five levels (29, 29, 30, 30 and
  30 checks) with ``lock`` judged.

R47's hold trace (``make hold-trace`` on its build) found 361 hold cells at the two-lane top, 290 of
them between partition outputs and top registers, and 574 at the one-lane top, against the 300 that
both tops have held since release 1.4. The 850 MHz tops balanced each partition's clock pin on the
midpoint of the view's earliest and latest register latency, and the partition's output registers
sit 14.3 ps before that midpoint at FF and 24.6 ps at SS (``port_latency`` on the partition's
views), so the partition's outputs launch early into the top's flops. The 1 GHz top already
balances on the output registers (release 1.5, design review SG-3) and keeps 2 cells there.

- R49a: the same balance at both 850 MHz tops in the dev build (commit 5e00421's Makefile).

.. list-table::
   :header-rows: 1

   * - Top
     - Hold cells (partition outputs / macro pins)
     - Setup SS / hold FF at sign-off (ps)
     - Flat timing setup SS / hold FF (ps)
   * - ``yass_pfc``, midpoint (R47)
     - 361 (290 / 16)
     - +166.5 / +2.5
     - +127.1 / +1.7
   * - ``yass_pfc``, output registers (R49a)
     - 77 (26 / 13)
     - +139.0 / +3.6
     - +108.9 / +2.9
   * - ``yass_pfc_one_lane``, midpoint (R47)
     - 574 (263 / 197)
     - +138.6 / +1.5
     - +127.1 / +1.6
   * - ``yass_pfc_one_lane``, output registers (R49a)
     - 981 (83 / 739)
     - not run
     - not run

At the one-lane top the later partition pins moved the lane's macro clocks against their data, and
the route stage padded 914 cells, 628 of them on macro pins by clock skew. The balance therefore
applies to the two-lane tops alone (``PORT_LATENCY_TOPS``), and the one-lane top keeps R47's layout
and its miss. No balance of the one-lane macro clock gates was tried.

Sign-off of the release (R50, R51)
==================================

- R49: the same run as R50 below, cut off when its machine shut down before the own checks had
  ended. Its build and log were lost with the machine, and none of its figures is used; its clone
  kept the record file it had renewed, and R50's is equal to it.
- R50: ``make -O signoff SIGNOFF_FLAGS=--record`` on a fresh clone of b819b2a with an empty build
  beside the lock, six threads, 66 min. Every level matched the base record on all 21 digests, the
  two-lane top's new layout among them. SIGNOFF PASS at all five levels (28, 28, 29, 29 and 29
  checks, ``record`` renewed), and the own checks passed (55 passed, 0 failed).
- R51: ``make -O release`` on R50's build: SIGNOFF PASS at all five levels with ``lock`` judged
  (29 checks at each partition and 30 at each top, ``levels`` and ``record`` passed at the tops),
  2,737 s.
- CI: ``.ci/run`` on a fresh clone of b819b2a with an empty HOME, beside R49: 18 of 18 in 421 s.
  Again on a fresh clone of 7b110fd (this release's records) with an empty HOME, alone after R51:
  18 of 18 in 353 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R44)
     - Release 1.6 (R50)
   * - Two-lane top: setup SS / hold FF at sign-off
     - +168.6 / +3.7 ps
     - +139.0 / +3.6 ps
   * - Two-lane top: flat timing setup SS / hold FF
     - +127.1 / +3.3 ps
     - +108.9 / +2.9 ps
   * - Two-lane top: hold cells, cell area, chip power
     - 260, 3,887.7 um², 81.079 mW
     - 77, 3,907.6 um², 81.139 mW
   * - One-lane top: setup SS / hold FF
     - +146.7 / +3.3 ps
     - +138.6 / +1.5 ps
   * - One-lane top: hold cells, cell area, chip power
     - 226, 3,591.2 um², 81.016 mW
     - 574, 3,673.6 um², 81.233 mW
   * - 1 GHz top: setup SS / hold FF
     - +71.5 / +3.5 ps
     - +76.7 / +4.1 ps
   * - 1 GHz top: hold cells, cell area, chip power
     - 73, 3,956.9 um², 85.391 mW
     - 73, 3,972.2 um², 85.358 mW
   * - Decision latency, two lanes / one lane / 1 GHz
     - 94 / 140 / 93
     - 94 / 140 / 93
   * - Mutants, all / control (two-lane, one-lane, 1 GHz)
     - 93 / 95, 87 / 95, 93 / 95%
     - 93 / 95, 87 / 95, 93 / 95%

From R51's reports:

.. code-block:: text

   signoff 1.6d: yass_pfc (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  power        4 of 4 items passed, 265 s
   PASS  mutants      3 of 3 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS yass_pfc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS yass_pfc_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS yass_pfc_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pfc_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfc_antenna_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed or went unchecked
=============================

- R47's first start stopped on the platform copy (above); the dry runs of R46 and R46b read case
  files that were being rewritten. Neither was a fault of the design.
- The window of the enable sweep was measured, not derived; ``enable_window`` takes its two
  misaligned results from it.
- The one-lane top misses its own targets for hold cells (574 against 300), cell area (3,673.6
  against 3,650 um²) and power (81.233 against 81.06 mW), and the two-lane top those for area
  (3,907.6 against 3,900 um²) and power (81.139 against 81.079 mW). No balance of the one-lane
  macro clock gates was tried.
- ``make release-compare``, ``make equivalence-read-end`` and ``make equivalence-release`` compare
  the RTL with releases 1.4 and 1.1; they were not run on this RTL, which differs from both.
- The unit bench of the decoder drives whole bursts only; the new open and whole rules are tested at
  the top.
