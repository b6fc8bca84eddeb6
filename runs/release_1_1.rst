================================================
T5 to R15: release 1.1, power and area recovered
================================================

Release 1.1 keeps the function, the ports, the frozen outlines and every bar of release 1.0.1, and
takes back power and area that the first closure spent without a limit asking for it. The power and
area breakdown of R12 (``breakdown.rst``) named the classes. Each change below names the class that
it moves, and each was judged on a trial layout (T5 to T14, on a build of this machine with 6 or 8
threads) before the whole run.

Where the power and area went
=============================

- The register files and estimate banks were clocked on every cycle. The kit's macro views charge
  1.345 pJ on every clock edge, accessed or not, so 9.19 mW of the top's 9.71 mW of macro power and
  1.58 mW of each partition's 1.85 mW were clock edges, most of them in cycles without an access.
- Repair on global routes added 4,825 buffers (384 um², 8.2% of the top's cell area), 4,800 of them
  ``load_slew``. The route log gives the cause: ``RSZ-9972 Found 4891 net(s) into or over blocks that
  need sharper edges``. These are the layout tool's cures against switching neighbours, which no
  limit asks for.
- Timing-driven placement kept 4,966 buffers (389 um²) at the top, and ``repair_design`` at
  placement added 849 more.
- Hold repair added 2,104 cells at the top (174 um²), at the clock-tree stage on placement
  estimates and on global routes.

Changes
=======

Macro clock gates (power: macros by Liberty)
--------------------------------------------

Each SRAM wrapper now clocks its macro through the project's clock gate, enabled by the macro's own
access and the scan enable (RTL commit 7641679; specification, RTL freeze). The gate's clock pin is
taken off the tree while it is built and hung on the register tree afterwards, two tree buffers
above the leaf nearest to it, as ``ICGx8DC``, which is as fast into a 25 fF pin as the ``BUFx12f``
that clocked the macro before. The macros need 50 ps of hold on every input, so they are clocked a
little ahead of the registers that feed them, which the setup slack into them (+424 ps in the
partition, +232 ps at the top) allows.

- T5, the gate one tree buffer above the leaf as ``ICGx3``: an estimate bank was clocked 31 ps after
  the registers at FF, and the partition took 920 hold cells (704, 165 and 51 by stage) against 621
  at R12.
- T6, two tree buffers above: 599 hold cells. The partition's sign-off passed every check but the
  record (power 8.29 mW against 9.14, cell area 1,025.1 um²).
- T7, at the root of the gated tree: 430 hold cells in the partition, but the gate's clock pin then
  hung on the pipeline gate's own output. The review (``doc/design_review.rst``, CG-2) asked that a
  new load never hang on a weak gate, and that the gate be as fast as the buffer it replaces. The
  release has ``ICGx8DC`` two tree buffers above the leaf, with a climb that never stops on a net
  that no tree buffer drives (T11: 432 hold cells).

Noise cures off (area: repair buffers)
--------------------------------------

The layout settings (``tools/``) switch the cures off and time each input of a cell alone, as
sign-off does. On T6 the top's repair on global routes added 11 buffers in place of 4,833, and
the buffers at placement fell from 12,706 to 6,987 (at R14, 1,503 kept by timing-driven placement
and 312 of ``repair_design`` remain, against 4,966 and 834). The top's cell area fell from
4,710.7 to 4,003.9 um² at sign-off (T6). Sign-off then failed ``electrical`` on four hold cells that drove 16 write-data
bits of a register file at 0.51 ns of slew at SS, which the cures had covered before. The ECO stage
below repairs the limits after hold.

Hold on extracted wires (area: hold cells)
------------------------------------------

A path from a partition's output into the combine tree carried 36 ps of hold cells and had +6.6 ps
at FF without them on the routed wires, so hold repair on estimates padded paths that the routed
wires time as met. The top now repairs hold once, on extracted wires in an ECO stage, with design
repair after it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold repair at the top
     - Hold cells
     - Design area (um², with macros and taps)
     - Setup SS / hold FF (ps, flow)
   * - T8
     - after the tree and on global routes
     - 2,249
     - 41,089
     - +167.8 / +5.4
   * - T9
     - after the tree and in the ECO stage
     - 1,611
     - 41,032
     - +168.9 / +9.1
   * - T10
     - in the ECO stage alone
     - 1,398
     - 41,015
     - +178.3 / +9.2

T7's top (the register files' gates at the root of their trees as well) took 2,694 hold cells and
was dropped.

Port buffers at their pins (own check: Liberty against flat timing)
-------------------------------------------------------------------

On T11 the own check ``check_views`` failed: in the top's context, the partition's Liberty read
6.5 ps off flat timing at ``fft7_i[10]`` (SS), against the 5 ps bar. The partition's own check at
its pins passed, so its model disagreed only under the top's drive. We took as the likely cause a
long wire from a pin to an input buffer placed far from it, which a timing model can give only as a
lumped load, and did not trace that path further. With the input buffers at their pins at both
levels (T12), the top's Liberty was within 4.3 ps of flat timing at every port and
the partition's within 1.2 ps. With the buffers at their pins in the partition alone (T13), the
top's worst port was 4.9 ps off, so both levels keep them.

Classes that stay
=================

The breakdown of R14 (``breakdown.rst``) gives every class. These stay, each with its cause:

- Hold cells at the top, 1,543 (123.3 um²). By what they feed, 676 sit on scan paths into a flop's
  scan input, 651 on functional data inputs and 76 on the register files' write data. By where
  their paths start, about 430 chains start at a top register and about 360 at a partition's
  outputs. We read the cause from the tree and the stitching, without tracing every link: the
  chains are stitched by location before the tree is built, and the tree's registers lie up to
  87 ps apart by the timer (``CTS-0928``), so a direct link from one flop's output to the next
  one's scan input, with 25 ps of clock-to-output at FF, misses hold where the next flop is clocked
  later. On T6 a partition's registers fired about 30 ps before the combine tree's flops that
  capture its products at FF (the partition's clock pin at 115 ps and about 80 ps inside it,
  against 223 to 233 ps at those flops). T14 built the top's tree with a 15 ps skew bound in
  place of 30 ps: 1,559 hold cells and the same area, so the bound is not the cause, and it was
  dropped. Restitching the chains by clock leaf after the tree was not tried.
- Hold on port inputs with zero minimum input delay is down to three chains (from ``scan_en``,
  ``s_axis_tlast`` and one ``scan_in``). The input buffers at their pins give the rest of the
  port paths the delay that hold asks for.
- Port buffers, 409 (29.8 um²): one on each input and output, standing at the pin (above).
- The scan enable's tree, 50 buffers rooted at ``scan_en`` (the flow's fanout limit of 24 on the
  scan enable and reset trees, for 4,793 flops and eight partitions).
- Repair buffers kept by timing-driven placement (1,503, 82.5 um²) and by ``repair_design``
  (329, 24.4 um²): long nets from the partitions' north edges to the strip and over the
  partitions, where the bottom row's products cross the top row on M7 (30,454 um of M7 wire at
  R14), the only layer above the partitions' M6. They were not split further by the limit or path
  that each one serves.
- The register files' estimates (8.0 mW) and the partitions' banks (6.0 mW each) are the sign-off
  configuration's fixed figures, which no design change moves.

Runs
====

- R14 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of commit 7e3b801
  with an empty ``build/``: both levels to GDS with their views, each signed off whole, then the
  own checks. Both levels gave SIGNOFF PASS (28 and 29 checks, the record rewritten), and every
  own check passed (17 passed, 0 failed), in 3,485 s. ``runs/signoff.csv`` is R14's record.
- R15 ran ``signoff run --release`` on R14's build at commit a675138, which adds only run records
  and documents to 7e3b801, the top first and the partition beside it, each with its own output
  folder. Both levels gave SIGNOFF PASS (29 and 30 checks) with the pending list empty, in 13.5
  and 38.0 minutes (``signoff_pfc_antenna.txt``, ``signoff_yass_pfc.txt``). The release is commit
  a675138.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (release 1.0.1)
     - R14 (release 1.1)
     - Target
   * - Chip power, TT, workload (top ``power_mw``)
     - 96.97 mW
     - 81.25 mW
     - at most 90.8 mW
   * - The design's own power (less the 56.0 mW of fixed estimates)
     - 40.97 mW
     - 25.25 mW (38.4% less)
     - at least 15% less
   * - Top's own cell area (``cell_area_um2``)
     - 4,710.7 um²
     - 3,918.7 um² (16.8% less)
     - at most 4,240 um²
   * - Partition power
     - 9.143 mW
     - 8.292 mW
     - not above R12
   * - Partition cell area
     - 1,028.7 um²
     - 1,009.5 um²
     - not above R12
   * - Decision latency, symbol busy, product latency
     - 94, 989, 5
     - 94, 989, 5
     - unchanged
   * - Setup SS (partition / top)
     - +78.6 / +138.8 ps
     - +120.1 / +145.3 ps
     - no negative slack
   * - Hold FF (partition / top)
     - +10.1 / +7.3 ps
     - +11.1 / +4.9 ps
     - no negative slack
   * - Flat timing, setup SS / hold FF
     - +78.6 / +7.6 ps
     - +119.9 / +4.9 ps
     - no negative slack
   * - Static IR drop (partition / top)
     - 0.23% / 1.69%
     - 0.20% / 1.26%
     - 1.0% / 2.0%
   * - SLVT share (partition / top)
     - 0.0% / 1.8%
     - 0.2% / 0.2%
     - at most 25%
   * - Liberty against its netlist (partition / top, worst port)
     - 1.4 / 3.9 ps
     - 1.2 / 4.3 ps
     - within 5 ps
   * - Views read back against sign-off
     - within 0.9 ps
     - within 0.4 ps
     - within 2 ps

The top's hold at FF fell from +7.3 to +4.9 ps, at the lane 1 survivor memory's write address
(``waddr_in[0]``). The ECO stage repairs hold to a 5 ps margin on the flow's own extraction, which
read +5.7 ps at FF for the final layout, where sign-off's extraction reads +4.9 ps.
