=====================================
Release 1.4: spare cells in the base
=====================================

Release 1.3 had no spare cells, so any change of function needed every layer again. Release 1.4
adds clusters of spare cells to ``pfc_antenna``, ``yass_pfc`` and ``yass_pfc_one_lane``
(specification, Spare cells), lays all three levels out again, records a digest of each base, and
tries one metal-only fix on the two-lane top's base without releasing it (run record "Metal-only
trial on the release 1.4 base"). The RTL, the models, the benches and the cases are release 1.3's
(``git diff 1ae5ffb -- rtl models tb tests/cases`` is empty), and so are the clocks, uncertainties,
derates, port budgets, outlines, the strip, macro places, the power grid, the clock tree settings
and release 1.3's hold fixes.

Spare plan
==========

A cluster holds 14 LVT cells (1.604 um²): two ``INVx2``, ``BUFx2``, ``BUFx4``, ``NAND2x1``,
``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2``, ``XNOR2x2``, ``AO22x1``, ``SDFHx1`` and a tie-high
and a tie-low cell, all named ``spare_NN_<kind>``. The reach rule sets the amount: every register
and gate of the synthesized netlist within 25 um (Manhattan) of a complete cluster of free spares.
Each flow step that finds scan flops or registers skips a spare while it is free, which it judges
from its connections.

Working runs
============

R25a to R25f ran ``make final`` of all three levels in a working build. R26 and R27 ran ``make
signoff`` from fresh clones, and R28 is the release's run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R25a
     - clusters after global placement, candidate centres at the cells' own places, 20 um
     - 8 / 53 / 61 clusters; the two-lane top would reach about 3,895.5 um² against 3,900
   * - R25b
     - candidates on a 1 um grid clear of macros, halos and the keep-out, two greedy orders, and
       cells that global placement left over a partition counted at its edge
     - 8 / 45 / 48 clusters
   * - R25c
     - the tree stage adds clusters after its repair for cells no longer within 20 um (review row
       SR-1)
     - 10 / 61 / 67 clusters, 97.8 um² of spares at the two-lane top, over its area target
   * - R25d
     - the tree stage's top-up at 22 um
     - 8 / 46 / 51 clusters, farthest cell 19.7 / 23.7 / 24.0 um
   * - R25e
     - the trial on R25d's two-lane top, then the trial's sign-off checks
     - all seven passed; setup +207.9 ps, hold +2.1 ps (the review's layout); one changed net 24 nm
       from a clock net for 4.6 um (review row SR-5)
   * - R26
     - ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit b37c220 with
       an empty build, R25d's plan
     - SIGNOFF PASS at all three levels, own checks 33 of 33, 2,839 s; chip power and the one-lane
       top's hold cells missed their targets (below)
   * - R25f
     - clusters inserted after the clock tree and the chain order instead of after global
       placement
     - 8 / 47 / 49 clusters, the partition's tree and the tops' synthesis of release 1.3 back,
       chip power 81.079 and 81.016 mW by sign-off's power check alone

R26's figures against the targets (partition / two-lane / one-lane):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - R26
   * - Cell area (um²)
     - 1,000 / 3,900 / 3,650
     - 995.8 / 3,887.3 / 3,628.3
   * - Hold cells
     - 150 / 300 / 300
     - 100 / 229 / 353
   * - Setup at SS (ps)
     - +100
     - +121.6 / +170.6 / +127.1
   * - Hold at FF (ps)
     - no negative slack
     - +4.8 / +4.2 / +4.0
   * - Chip power (mW)
     - 81.13 (two lanes), 81.06 (one lane)
     - 81.180, 81.389

The misses trace to the trees. With the clusters inserted after global placement, legalization
moved sinks, and the partition's place-stage abstract, on which the tops are synthesized, changed
(22,186 synthesized cells at the two-lane top against 21,974). The partition's tree took four more
``BUFx4`` (0.247 to 0.262 mW of clock power, 0.127 mW over eight copies), and the one-lane top's
tree came out with 148 ``BUFx12f`` against 52 (clock tree 1.693 to 1.951 mW). Its hold at global
routing fell to -41.7 ps, and the setup repair's finishing step there sized and padded hold on 91
ends (221 hold cells on global routes, against 9 in R21):

.. code-block:: text

   [INFO RSZ-0046] Found 91 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 205 hold buffers.

The fix moves the insertion after the tree and the chain order, before the tree stage's repair
(R25f), so that each tree is built on the placement it has without spares. The synthesized cells
are still marked at placement for the reach rule.

Record runs
===========

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - R27
     - ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 4ff2ae4, with
       the clusters after the tree
     - SIGNOFF PASS at all three levels, every target met; own checks 32 of 33: ``check_views`` at
       the one-lane top read 2.74 ps at TT and 2.03 ps at FF against 2 ps (below)
   * - R27b
     - on R27's build, the views made again with each mode's constraints for each corner, then
       ``make check-views`` at both tops
     - 24 items within 0.01 ps at each top; ``make test-check-views`` passes
   * - R28
     - ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 8b8a447 with
       an empty build
     - SIGNOFF PASS at all three levels (28, 29 and 29 checks), own checks 33 of 33, 2,480 s;
       every sign-off figure and every digest equal to R27's
   * - R29
     - ``make trial-layout`` and ``make trial-signoff THREADS=3`` on R27's build, whose digests equal
       R28's
     - the seven trial checks pass (run record "Metal-only trial on the release 1.4 base")
   * - R30
     - ``make release THREADS=6`` on R28's build in a clone beside the lock
     - SIGNOFF PASS at all three levels, 29, 30 and 30 checks, ``lock`` passed at each and ``levels``
       at both tops, 1,895 s (``runs/signoff_<level>.txt``)
   * - R31
     - ``make base-rebuild COMMIT=8b8a447 LEVEL=yass_pfc`` in the working checkout
     - the partition and the top rebuilt in a clone of the commit at the recorded six threads; all
       three digests equal the record (108 s). R31b ran the same rebuild against a record that held
       R26's digests for that commit, and stopped: ``FAIL base_digest yass_pfc placement:
       09bd6a3420d0a6b4 against the recorded 6ad71e1b113cd844`` (and ``gds_base``)

The views of R27 missed because a mode's handed-over constraints count each budget from one
register at all three corners, the one nearest the mean arrival at all of them, and sign-off picks
the one nearest the mean at each corner alone. The one-lane top's arrivals leave a gap about the
mean: at SS the nearest register lay 1.17 ps from it, at TT 0.99 ps, and sign-off's registers at SS
(``u_combine_tree.antenna_prod_re[28]``) and at TT and FF (``antenna_prod_gain[38]``) lay 2.48 ps
apart at TT. A register chosen to stay nearest sign-off's own at every corner was
``antenna_prod_re[28]`` again, 2.48 ps off, so no one file can read back within 2 ps at every
corner. Each level now also hands over each mode's constraints for each corner, written in a
session of that corner alone, and the view check compares those (design review RR-2).

.. code-block:: text

   FAIL slack yass_pfc_one_lane func TT setup: 283.9 ps from the views, 281.1 ps at sign-off (+2.74 ps, at most 2), at scan_out[4]
   FAIL slack yass_pfc_one_lane func FF setup: 352.9 ps from the views, 350.9 ps at sign-off (+2.03 ps, at most 2), at scan_out[4]
   PASS slack yass_pfc_one_lane func TT setup: 281.1 ps from the views, 281.1 ps at sign-off (+0.00 ps, at most 2), at scan_out[4]

Figures
=======

Each figure is partition / two-lane top / one-lane top, from R28's sign-off and breakdown, with
release 1.3's (R21) beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - R21 (release 1.3)
     - R28 (release 1.4)
   * - Spare clusters (cells, um²)
     - reach 25 um
     - none
     - 8 (112, 12.83) / 47 (658, 75.38) / 49 (686, 78.59)
   * - Farthest synthesized cell from a complete cluster
     - 25 um
     - n/a
     - 20.3 / 24.4 / 21.8 um
   * - Cell area, spares included (um²)
     - 1,000 / 3,900 / 3,650
     - 982.7 / 3,810.5 / 3,527.9
     - 996.0 / 3,887.7 / 3,591.2
   * - Hold cells
     - 150 / 300 / 300
     - 103 / 233 / 220
     - 104 / 260 / 226
   * - Setup at SS, func (ps)
     - +100
     - +105.0 / +169.7 / +197.8
     - +127.3 / +168.6 / +146.7
   * - Hold at FF, both modes (ps)
     - no negative slack
     - +5.9 / +3.5 / +3.7
     - +5.9 / +3.7 / +3.3
   * - Flat timing, setup SS and hold FF (ps)
     - no negative slack
     - +104.9 and +4.2 / +104.9 and +2.8
     - +127.1 and +3.3 / +126.0 and +3.2
   * - Chip power, TT, workload (mW)
     - 81.13 / 81.06
     - 8.291 / 81.082 / 81.012
     - 8.292 / 81.079 / 81.016
   * - IR drop (%)
     - 1.0 / 2.0 / 2.0
     - 0.14 / 1.26 / 1.15
     - 0.14 / 1.26 / 1.15
   * - SLVT share, spares counted
     - 25%
     - 0.0 / 0.2 / 1.5%
     - 0.2 / 0.1 / 0.1%

The spares' own power is 0.001 mW at each top and under 0.0005 mW in the partition, all leakage.
The partition's tree is release 1.3's (63 buffers, 0.240 mW). The tops' trees came out with 250 and
263 buffers against 270 and 303, because the partition's views changed with its spares and the tops
were placed on them.

Partition setup at SS
=====================

Release 1.3 fell from +123.0 (R17) to +105.0 ps (R21) on a filter path, ``u_filter.position[3]`` to
``u_filter.previous_i[11]``: its data took 0.99 ns from the launch clock pin, and its launch leaf
(``clkbuf_leaf_22``, 33 sinks behind ``clkbuf_3_5``) was clocked 38 ps later than its capture leaf
(``clkbuf_leaf_20``, 13 sinks), 20 ps after common-path credit. That is the tree's own spread
between two leaves on that layout, not a systematic cause. With the spares placed before the tree
(R26) the worst path was the product's gain adder at +121.6 ps. On R28 neither path limits, and the
worst is the noise estimate's accumulation, ``u_noise.difference_q[1]`` to ``u_noise.power[27]``:

.. code-block:: text

   0.1712 ^ u_noise.difference_q[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   1.1512   data arrival time
   1.3211 ^ u_noise.power[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0350   clock uncertainty
   0.0182   clock reconvergence pessimism
  -0.0257   library setup time
   0.1273   slack (MET)

What limits it is the data path itself, 0.98 ns through the squared difference and its adder at SS,
with 35 ps of uncertainty and 26 ps of setup; the tree costs it 8 ps (launch leaf 26 ps later than
capture, 18 ps of common-path credit). A skew bound of 10 ps instead of 20 left a working layout and
its slack unchanged, because the tree builder estimated its own skew at 3.4 ps (``CTS-0912``), so it
was not kept.

Not run
=======

- The patched RTL and netlist of the trial were not simulated, and no bench ran on them.
- ``make hold-trace`` was not run on R28; the hold cells are counted by the breakdown only.
- CI's timing on an idle machine was not measured for release 1.4; the last CI run is named in the
  README.
