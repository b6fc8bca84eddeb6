=====================================================
R04: partition from placement to a whole sign-off run
=====================================================

``make final views LEVEL=pfc_antenna`` and ``signoff run signoff/pfc_antenna.toml`` at commit
f01ecf1: clock tree with M5 wire values and a 20 ps skew bound, the estimate banks' clock pins
taken off before the tree and joined to it afterwards, the constraints read again once the tree
is built, setup and hold repair at the slow and fast corners, global route, repair, detailed
route, an ECO stage on the routed and extracted database for the last hold endpoints, fill, and
the GDS.

The first whole run failed ``parasitics``, ``power`` and ``ir``: scan stitching had named its
port buffers with bare brackets (``scan_in[0]_buffer``), extraction wrote the names escaped, and
the timer could not find 8 nets. The clock-tree stage now renames them with underscores. The next
whole run ended ``SIGNOFF OPEN``, with only ``record`` open (no row in ``runs/signoff.csv`` yet).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
     - Area (um²), utilization
   * - placed, ideal clock
     - +14.5
     - 0
     - +12.1 (SS)
     - 2,381, 57%
   * - after the tree and repair
     - +66.7
     - 0
     - +5.2
     - 2,435, 58%
   * - global route, repaired
     - +50.5
     - 0
     - +10.0
     - 2,449
   * - after the ECO
     - +68.6
     - 0
     - +10.5
     - 2,450, 58%
   * - sign-off (extracted)
     - +79 (func, SS)
     - 0
     - +10 (FF)
     - cells 1,029, 58.4%

Global route overflowed 37 tracks in its first pass and ended at 0; detailed route went from 477
markers to 0 by its fifth iteration, and the ECO's reroute ended at 0. The run added 623 hold
buffers in all.

.. code-block:: text

   setup_slack_func_SS_ns 0.079   hold_slack_func_FF_ns 0.010
   clock_skew_ns 0.005 (port registers), clock_slew_ps 24.0 (TT), clock_latency_ns 0.152
   ir_drop_pct 0.228 (VDD), power_mw 9.14 (macros 7.85)
   router_violations 0, drc_violations 0, lvs pass, SLVT 3 of 7,114 cells

How the bank clock pins join the tree was decided from three whole or flow runs:

.. list-table::
   :header-rows: 1

   * - Bank clock pin on
     - Hold buffers
     - Bank clock against register mean (SS)
     - Setup WNS (ps)
     - Port skew (ps)
   * - a leaf net
     - 767
     - +13 ps
     - +115 (sign-off)
     - 11.6
   * - the net above the leaves
     - 473
     - -20 ps
     - +68 (flow)
     - not signed off
   * - its own BUFx12f buffer (kept)
     - 623
     - +5 ps
     - +79 (sign-off)
     - 4.9

The net above the leaves saved the most hold buffers, but the bank's 25 fF clock pin made that
branch 15 ps late. The own buffer keeps the tree balanced. Not judged by this run: flat timing
with the top (see the own checks), and ``antenna``, which ASAP7's rules leave empty.
