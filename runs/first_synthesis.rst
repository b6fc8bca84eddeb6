=========================
R01: first synthesis
=========================

Both levels were synthesized from the full RTL at the slow corner (LVT, SS) with the flow's
constraints (``make synth LEVEL=pfc_antenna`` and ``LEVEL=yass_pfc``), at commit 4df0ad0. The
partition is synthesized alone; the top sees it as a black box with the timing view of the placed
partition.

.. code-block:: text

   build/pfc_antenna/synth.log: cells 6116, registers 1010, area 2238.655, worst slack 96.4856
   build/yass_pfc/synth.log:    cells 22330, registers 4793, area 22940.082, worst slack 54.2869

The partition is a quarter of the plan's 26,000 cells. The four multipliers and two squarers of
the product pipeline, the filter and the noise accumulator are all there is to it; the estimate
store is two macros. We did not pad it. The plan's size table and the partition outline were
corrected from this count (see the specification, section Size), and the top die was sized from
the real partition.

The decoder count was set to two. With two lanes the whole design is about 8 x 7,000 + 30,000 =
86,000 placed cells, and one lane would take it further from the planned 227,000, so two lanes
are nearest the plan. The one-lane build is not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - R01
   * - ``pfc_antenna`` cells
     - 26,000
     - 6,116
   * - ``yass_pfc`` own cells
     - 19,000
     - 22,330
   * - lanes
     - 1 or 2
     - 2
