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
       their capture flops at FF
   * - R20g
     - pins balanced again on the routed, extracted wires, which are routed and extracted again
       before hold repair
     - (see below)

What stays
==========

- The partition pin balance uses the midpoint of the view's earliest and latest register latency,
  which the bank writers' delayed leaves raise. A balance on the view's clock-to-output arcs was not
  tried.
- The flow picks one reference register for its two corners and sign-off one at each corner. The
  review of this work measured up to 7.6 ps between them on R20c.
- The tops' clock-tree stage runs the setup repair's own hold pass, which the option above does not
  reach. It inserted a few dozen cells at each top, some on setup paths.
