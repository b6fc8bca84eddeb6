=====================================
Hold cells of R17 and release 1.1
=====================================

We traced every hold cell (an instance named ``hold<N>``, which hold repair inserts) at each level
of three layouts:

- R17, the build of commit b94baf4 (R18 signed it off for release 1.2), all three levels.
- A rebuild of release 1.1 (commit a675138, ``make final`` of the partition and the two-lane
  top from an empty build), called R11 below.
- The one-lane top's ECO stage rerun at a 5 ps hold margin on R17's routed database, called OL5
  below. Its partition views are R17's.

Each session of ``scripts/hold_trace.tcl`` reads a level's final database and SPEF (the ECO
database and SPEF for the one-lane comparison) and the flow's constraints as the ECO and finish
stages read them: the slow and fast corners, the scan enable free, the tree marked as built before
the constraints and the parasitics after them, propagated clocks, and at a top the partition's
LEF and Liberty views of each corner. Every session gives its level's worst hold slack at both
corners exactly as the flow's own stage report does (R17 top 27.6 ps at SS and 10.1 ps at FF, R11
top 31.4 and 5.7 ps, OL5 27.6 and 10.2 ps). The traces of the routed databases count the same
failing endpoints as the ECO logs (435 at the R17 top, 1,157 at the one-lane top at 12 ps, 748 at
5 ps, 199 at the R11 top).

Classes and causes
==================

For each hold cell the script finds the hold paths through it at both corners and records the
worst one whole: start and end, slack, the summed cell delay of every hold cell on it, the launch
and capture clock arrivals, the CRPR and the data path delay. A cell is classed by the path it
pads, which is the path through it with the least slack once the hold cells on that path are taken
out. That is usually the worst path, but not where the worst path carries fewer hold cells than
another through the same cell. Up to 500 paths a cell and 100 an endpoint are searched. At the R17
top, 200 and 50 gave the same classes as 2,000 and 500.

The class comes from the padded path's ends, in this order of precedence:

- reset or scan enable: a removal check, an end at an ``SE`` pin or a partition's ``core_rst_n``,
  or a start at ``core_rst_n``, ``mac_rst_n``, ``scan_en`` or a reset register (not into ``SI``)
- macro pin: an end at a memory macro's pin
- scan input port, port input, port output, scan output: a start or end at a port
- partition output to top register: a start at a partition's output pin (the timer starts it at
  the pin, and the view's arc holds the partition's clock and clock-to-output)
- top to partition input: an end at a partition's input pin
- scan link: a register's output into the next register's ``SI``
- register to register: every other path between registers of the level

The cause compares three figures of the padded path. The slack without hold cells is the slack
less their cell delays. The skew is the capture clock's late arrival plus the CRPR less the launch
clock's early arrival. At a partition pin the arrival is taken at the registers inside it, so the
pin's arrival plus the view's ``min_clock_tree_path`` at launch and ``max_clock_tree_path`` at
capture, both interpolated at the pin's slew. The causes are:

.. list-table::
   :header-rows: 1

   * - Cause
     - Given when
   * - meets the margin without
     - the slack without hold cells is at least the level's hold margin (5 ps, and 12 ps at R17's
       one-lane top)
   * - short data path
     - the slack without hold cells plus the skew is below 5 ps, so the path would miss the
       flow's margin even with equal clock arrivals
   * - reference register
     - otherwise, for a path that starts at an input port or ends at an output port, whose budget
       counts from its reference register's arrival
   * - clock skew
     - otherwise

A path with no hold check through the cell would be undecided. None was found at any level.
The last column of each class table counts the cells inserted at the ECO stage whose padded
endpoint already met the level's margin in the trace of the routed database, with the same
constraints and the ECO's input SPEF.

Findings
========

Skew, not short data paths, accounts for most hold cells at both tops. At R17's two-lane top
1,819 of the 2,984 cells pad paths that would meet 5 ps with equal clock arrivals, and only 34 pad
short paths. In the partition it is the other way round: 323 of 432 pad short paths, mostly into
the banks' write data pins, whose hold time is 50 ps, and from the FFT inputs.

A large share pads paths that meet the margin without them. At the R17 top 1,104 cells (88.09 um²)
are in this class, and 1,206 of the ECO's 2,940 cells sit on endpoints that met 5 ps before the
ECO. At the R11 top the share is 965 of 1,543. The layout tool's hold repair pads endpoints that
meet the margin narrowly as well as those that miss it. The partition's ECO log reports no endpoint
missing hold, yet 49 hold cells were inserted there, for 52 endpoints that met the margin
narrowly. The tool can be told to keep nothing in hand at endpoints that meet the margin. This
trace did not try that setting. Release 1.3 uses it (release 1.3 record).

At R17's two-lane top the core_clk tree has a late group. At FF 1,331 of its 4,592 registers fire
between 235 and 248.4 ps, against a mean of 220.7 ps, among them 880 of the 1,505 combine-tree
flops. At R11 none fires after 221.9 ps and the spread is 20.1 ps against 42.2 ps. The partitions'
registers fire 6.6 to 30.1 ps before the combine-tree flops that capture from them at FF, and the
cells that skew padded on partition outputs see 64.1 ps of skew on average.

The tree builder balanced each partition's clock pin with the view's latest register latency. The
pin's arrival plus ``max_clock_tree_path`` comes within -8.0 to +1.4 ps of the top registers' mean
at FF (fast view) and -14.9 to +7.0 ps at SS (slow view), where the earliest or middle latency
misses by 15 to 39 ps on average. Both corners fit about as well (a mean gap of 4.5 and 7.4 ps at
the two-lane top, 4.7 and 3.4 ps at the one-lane top), so which view the builder read stays
undecided. Since the latest latency belongs to the latest register, the partition's registers fire
on average 10 to 19 ps (two-lane, FF, from the view) before the top's. Flat timing puts the copies'
registers 6.5 to 14.9 ps before the top's registers at FF on the two-lane top, and between 6.5 ps
before and 5.3 ps after at the one-lane top.

The reference register that the flow's port budgets count from is chosen when the constraints are
read, before the parasitics. At every level the same ranking picks another register once the
parasitics are in. At the one-lane top the flow's core_clk reference
(``u_combine_tree.antenna_noise_power[146]``) fires at 218.2 ps at FF, 15.2 ps after the mean of
the top's registers. The handed-over and sign-off constraints name
``u_decoder.one_lane.u_lane.path_metric0[456]`` at 201.5 ps, and flat timing picks partition
registers (``u_antenna2/stage1_q[10]`` at FF, 198.3 ps there). Flat timing's budgets at FF
therefore count from about 20 ps earlier than the ECO's. At the two-lane top the flow's reference
fires 8.5 ps before the mean at FF, and the handed-over and sign-off constraints name a register
at the mean.

From release 1.1 to R17 the two-lane top went from 1,543 to 2,984 hold cells. Partition outputs
account for 899 of the 1,441 more, register-to-register paths for 330, macro pins for 112 and scan
links for 90. By cause, clock skew grew by 1,336 and cells that meet the margin without them by
139, while short paths fell by 40. The partition went from 406 to 432, of which 27 are on its
FFT inputs.

At a 5 ps margin the one-lane top's ECO leaves 2,834 hold cells against 4,223 at 12 ps, 1,389 fewer
and 109.07 um² less. Scan links take 972 of the drop and partition outputs 303. The cells that
meet the margin without them stay at 1,169 and 1,194.

What was run
============

Every session ran in the layout tool with four threads, two at a time, and the whole set took
under two minutes. Below, ``$(LAYOUT)``, ``$(LAYOUT_SETTINGS)`` and ``$(TIMER_SETTINGS)`` stand
for the make variables of those names. A level session, here R17's two-lane top, is run from the
layout's own checkout. ``R17`` stands for R17's build folder and ``TRACE`` for the trace's own:

.. code-block:: sh

   env LEVEL=yass_pfc OUT_DIR=TRACE/r17 \
       PLATFORM_DIR=R17/platform/asap7 \
       DB=R17/yass_pfc/final.odb SPEF=R17/yass_pfc/final.spef \
       SDC_FILE=constraints/yass_pfc_flow.sdc LEVEL_SETTINGS=flow/yass_pfc/settings.tcl \
       LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
       BLOCK_LEFS=R17/pfc_antenna/views/pfc_antenna.lef \
       BLOCK_LIBS=R17/pfc_antenna/views/pfc_antenna_slow.lib \
       REFERENCE_PINS="PIN ..." $(LAYOUT) scripts/hold_trace.tcl

The partition takes no ``BLOCK_LEFS`` or ``BLOCK_LIBS``. OL5 takes
a copy of the one-lane settings with ``hold_margin`` 5 as ``LEVEL_SETTINGS`` and the rerun's ``eco.odb`` and
``eco.spef``, and the routed traces take ``route.odb`` and ``route.spef``. ``REFERENCE_PINS``
lists the reference pins of the level's handed-over and sign-off constraints, whose arrivals the
session adds to its reference table. A flat session reads both final netlists, the views' SS SPEFs
and ``constraints/yass_pfc.sdc`` at one corner, as flat timing does:

.. code-block:: sh

   env FLAT=1 LEVEL=flat_yass_pfc_FF CORNER=FF OUT_DIR=TRACE/flat DESIGN_NAME=yass_pfc \
       PLATFORM_DIR=R17/platform/asap7 \
       PARTITION_NETLIST=R17/pfc_antenna/final.v \
       TOP_NETLIST=R17/yass_pfc/final.v \
       PARTITION_SPEF=R17/pfc_antenna/views/pfc_antenna_SS.spef \
       TOP_SPEF=R17/yass_pfc/views/yass_pfc_SS.spef \
       SDC=constraints/yass_pfc.sdc TIMER_SETTINGS=$(TIMER_SETTINGS) REFERENCE_PINS="PIN ..." \
       $(LAYOUT) scripts/hold_trace.tcl

A level session writes ``<level>_hold.tsv`` (one row a hold cell), ``<level>_endpoints.tsv``
(every endpoint's worst hold slack under 100 ps), ``<level>_registers.tsv``,
``<level>_links.tsv``, ``<level>_reference.tsv`` and at a top ``<level>_partitions.tsv``. The
tables were printed by:

.. code-block:: sh

   T=TRACE
   python3 scripts/hold_trace.py classes --layout R17=$T/r17 --before R17=$T/r17_route --build R17=R17
   python3 scripts/hold_trace.py classes --layout R11=$T/r11 --before R11=$T/r11_route --build R11=R11_BUILD
   python3 scripts/hold_trace.py classes --layout R17-eco=$T/r17_eco --before R17-eco=$T/r17_route --layout OL5=$T/ol5 --before OL5=$T/r17_route
   python3 scripts/hold_trace.py compare --base R11=$T/r11 --new R17=$T/r17 --level yass_pfc
   python3 scripts/hold_trace.py compare --base R11=$T/r11 --new R17=$T/r17 --level pfc_antenna
   python3 scripts/hold_trace.py compare --base "R17 (12 ps)=$T/r17_eco" --new "OL5 (5 ps)=$T/ol5" --level yass_pfc_one_lane
   python3 scripts/hold_trace.py clocks --layout R17=$T/r17 --flat $T/flat
   python3 scripts/hold_trace.py clocks --layout R11=$T/r11
   python3 scripts/hold_trace.py references --layout R17=$T/r17 --build R17 --flat $T/flat

What was not checked
====================

- No hold cell was taken out and the path timed again. The slack without hold cells leaves the
  load that a cell isolates where it is, as flat timing does.
- The partition's cells from its clock-tree and routing stages were inserted before its routed
  database, so the last column of its class tables counts its 49 ECO cells only. We did not trace
  the placed databases.
- OL5's build holds the ECO stage alone, so its table has no stage of insertion, and its 36 cells
  from R17's earlier stages count as ECO cells.
- R11 has no top views and no sign-off run, so we give no reference table for it and ran no flat
  session on it.
- The level sessions read the flow's own extraction, and the flat sessions the views' SS
  extraction at both corners, as flat timing does. Their arrivals at the same pin differ by up to
  1.8 ps at the two-lane top and 3.8 ps at the one-lane top.
- Which corner's view the tree builder balanced with is undecided.

R17
===

Partition
---------

.. list-table:: R17, pfc_antenna: hold cells by class and cause (margin 5 ps)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
     - ECO cells on an endpoint that met the margin before
   * - scan link
     - 51
     - 4.07
     - 23
     - 0
     - 0
     - 28
     - 0
     - 7
   * - register to register
     - 30
     - 2.71
     - 0
     - 0
     - 0
     - 30
     - 0
     - 5
   * - port input
     - 111
     - 10.28
     - 0
     - 110
     - 0
     - 1
     - 0
     - 33
   * - scan input port
     - 6
     - 0.55
     - 0
     - 0
     - 6
     - 0
     - 0
     - 1
   * - macro pin
     - 231
     - 19.84
     - 0
     - 210
     - 0
     - 21
     - 0
     - 2
   * - reset or scan enable
     - 3
     - 0.28
     - 0
     - 3
     - 0
     - 0
     - 0
     - 1
   * - all
     - 432
     - 37.73
     - 23
     - 323
     - 6
     - 80
     - 0
     - 49

.. list-table:: R17, pfc_antenna: hold cells by the stage that inserted them
   :header-rows: 1

   * - Inserted at
     - Cells
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
   * - cts
     - 338
     - 14
     - 283
     - 4
     - 37
     - 0
   * - route
     - 45
     - 8
     - 4
     - 1
     - 32
     - 0
   * - eco
     - 49
     - 1
     - 36
     - 1
     - 11
     - 0


Two-lane top
------------

.. list-table:: R17, yass_pfc: hold cells by class and cause (margin 5 ps)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
     - ECO cells on an endpoint that met the margin before
   * - scan link
     - 760
     - 62.26
     - 597
     - 0
     - 0
     - 163
     - 0
     - 166
   * - register to register
     - 386
     - 30.82
     - 147
     - 0
     - 0
     - 239
     - 0
     - 241
   * - partition output to top register
     - 1,486
     - 124.66
     - 848
     - 0
     - 0
     - 638
     - 0
     - 665
   * - port input
     - 24
     - 1.75
     - 0
     - 0
     - 5
     - 19
     - 0
     - 20
   * - scan input port
     - 17
     - 1.30
     - 0
     - 2
     - 15
     - 0
     - 0
     - 0
   * - macro pin
     - 300
     - 24.44
     - 223
     - 32
     - 0
     - 45
     - 0
     - 114
   * - reset or scan enable
     - 11
     - 0.92
     - 4
     - 0
     - 7
     - 0
     - 0
     - 0
   * - all
     - 2,984
     - 246.14
     - 1,819
     - 34
     - 27
     - 1,104
     - 0
     - 1,206

.. list-table:: R17, yass_pfc: hold cells by the stage that inserted them
   :header-rows: 1

   * - Inserted at
     - Cells
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
   * - cts
     - 44
     - 25
     - 0
     - 0
     - 19
     - 0
   * - eco
     - 2,940
     - 1,794
     - 34
     - 27
     - 1,085
     - 0

.. list-table:: R17, yass_pfc: worst paths of the cells that clock skew padded, means (ps)
   :header-rows: 1

   * - Class
     - Cells
     - Launch clock
     - Launch latency in view
     - Capture clock
     - Capture latency in view
     - CRPR
     - Skew
     - Data path without hold cells
     - Slack without hold cells
   * - scan link
     - 597
     - 200.4
     - 0.0
     - 253.0
     - 0.0
     - -8.3
     - 44.4
     - 35.5
     - -23.2
   * - register to register
     - 147
     - 199.6
     - 0.0
     - 258.1
     - 0.0
     - -7.1
     - 51.4
     - 58.8
     - -7.5
   * - partition output to top register
     - 848
     - 115.6
     - 70.1
     - 258.5
     - 0.0
     - -8.7
     - 64.1
     - 67.0
     - -11.8
   * - macro pin
     - 223
     - 194.4
     - 0.0
     - 251.3
     - 0.0
     - -7.8
     - 49.1
     - 101.8
     - -5.3
   * - reset or scan enable
     - 4
     - 199.1
     - 0.0
     - 265.9
     - 0.0
     - -4.8
     - 61.9
     - 55.5
     - -21.4


One-lane top
------------

.. list-table:: R17, yass_pfc_one_lane: hold cells by class and cause (margin 12 ps)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
     - ECO cells on an endpoint that met the margin before
   * - scan link
     - 2,537
     - 206.64
     - 2,179
     - 0
     - 0
     - 358
     - 0
     - 410
   * - register to register
     - 40
     - 3.18
     - 14
     - 0
     - 0
     - 26
     - 0
     - 26
   * - partition output to top register
     - 1,450
     - 120.72
     - 759
     - 0
     - 0
     - 691
     - 0
     - 820
   * - port input
     - 37
     - 3.13
     - 0
     - 0
     - 35
     - 2
     - 0
     - 2
   * - scan input port
     - 10
     - 0.90
     - 0
     - 2
     - 8
     - 0
     - 0
     - 0
   * - macro pin
     - 145
     - 11.39
     - 12
     - 40
     - 0
     - 93
     - 0
     - 116
   * - reset or scan enable
     - 4
     - 0.29
     - 0
     - 0
     - 2
     - 2
     - 0
     - 2
   * - all
     - 4,223
     - 346.26
     - 2,964
     - 42
     - 45
     - 1,172
     - 0
     - 1,376

.. list-table:: R17, yass_pfc_one_lane: hold cells by the stage that inserted them
   :header-rows: 1

   * - Inserted at
     - Cells
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
   * - cts
     - 8
     - 8
     - 0
     - 0
     - 0
     - 0
   * - route
     - 28
     - 22
     - 5
     - 0
     - 1
     - 0
   * - eco
     - 4,187
     - 2,934
     - 37
     - 45
     - 1,171
     - 0

.. list-table:: R17, yass_pfc_one_lane: worst paths of the cells that clock skew padded, means (ps)
   :header-rows: 1

   * - Class
     - Cells
     - Launch clock
     - Launch latency in view
     - Capture clock
     - Capture latency in view
     - CRPR
     - Skew
     - Data path without hold cells
     - Slack without hold cells
   * - scan link
     - 2,179
     - 185.3
     - 0.0
     - 214.3
     - 0.0
     - -12.1
     - 16.9
     - 33.0
     - 1.8
   * - register to register
     - 14
     - 163.8
     - 0.0
     - 196.7
     - 0.0
     - -13.3
     - 19.5
     - 41.9
     - 6.2
   * - partition output to top register
     - 759
     - 106.6
     - 69.4
     - 232.7
     - 0.0
     - -7.6
     - 49.1
     - 65.2
     - 1.1
   * - macro pin
     - 12
     - 190.7
     - 0.0
     - 224.1
     - 0.0
     - -14.5
     - 18.9
     - 85.2
     - 8.3


Clock arrivals and scan links
-----------------------------

.. list-table:: R17: register clock arrivals (ps, midway between early and late)
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Spread
   * - pfc_antenna
     - core_clk
     - FF
     - 1,010
     - 89.4
     - 91.7
     - 94.3
     - 4.9
   * - pfc_antenna
     - core_clk
     - SS
     - 1,010
     - 154.2
     - 159.5
     - 162.0
     - 7.7
   * - yass_pfc
     - core_clk
     - FF
     - 4,592
     - 206.2
     - 220.7
     - 248.4
     - 42.2
   * - yass_pfc
     - mac_clk
     - FF
     - 201
     - 45.3
     - 46.3
     - 47.6
     - 2.3
   * - yass_pfc
     - core_clk
     - SS
     - 4,592
     - 335.6
     - 357.8
     - 391.0
     - 55.3
   * - yass_pfc
     - mac_clk
     - SS
     - 201
     - 80.3
     - 81.6
     - 83.5
     - 3.3
   * - yass_pfc_one_lane
     - core_clk
     - FF
     - 4,482
     - 195.3
     - 203.0
     - 220.7
     - 25.4
   * - yass_pfc_one_lane
     - mac_clk
     - FF
     - 201
     - 42.3
     - 43.7
     - 44.9
     - 2.5
   * - yass_pfc_one_lane
     - core_clk
     - SS
     - 4,482
     - 328.0
     - 340.1
     - 363.9
     - 35.9
   * - yass_pfc_one_lane
     - mac_clk
     - SS
     - 201
     - 74.6
     - 76.6
     - 78.0
     - 3.4

.. list-table:: R17: scan links, capture less launch arrival with CRPR (ps)
   :header-rows: 1

   * - Level
     - Corner
     - Links
     - Min
     - Median
     - Mean
     - Max
     - below -20
     - -20 to -10
     - -10 to 0
     - 0 to 10
     - 10 to 20
     - 20 to 40
     - 40 and above
   * - pfc_antenna
     - FF
     - 1,008
     - -1.4
     - 0.4
     - 1.3
     - 16.1
     - 0
     - 0
     - 52
     - 923
     - 33
     - 0
     - 0
   * - pfc_antenna
     - SS
     - 1,008
     - -1.2
     - 0.4
     - 2.1
     - 28.7
     - 0
     - 0
     - 44
     - 890
     - 60
     - 14
     - 0
   * - yass_pfc
     - FF
     - 4,766
     - -5.2
     - 0.4
     - 2.5
     - 64.2
     - 0
     - 0
     - 327
     - 4,216
     - 116
     - 38
     - 69
   * - yass_pfc
     - SS
     - 4,766
     - -4.6
     - 0.4
     - 4.2
     - 92.5
     - 0
     - 0
     - 242
     - 4,050
     - 233
     - 153
     - 88
   * - yass_pfc_one_lane
     - FF
     - 4,656
     - -2.3
     - 0.6
     - 4.4
     - 44.0
     - 0
     - 0
     - 228
     - 3,449
     - 928
     - 47
     - 4
   * - yass_pfc_one_lane
     - SS
     - 4,656
     - -2.0
     - 0.6
     - 7.9
     - 70.8
     - 0
     - 0
     - 180
     - 3,334
     - 175
     - 923
     - 44


Partition clock pins
--------------------

The view columns come from the level session and the flat columns from the flat session of the
same corner.

.. list-table:: R17, yass_pfc: partition clock pins at FF (fast view, ps)
   :header-rows: 1

   * - Instance
     - Pin arrival
     - Pin slew
     - View min latency
     - View max latency
     - Registers fire (pin + mid)
     - Capture flops mean (count)
     - Top registers mean
     - Registers less capture flops
     - Registers less top mean
     - Pin + max less top mean
     - Flat: copy's registers mean
     - Flat: top registers mean
   * - u_antenna0
     - 125.2
     - 18.4
     - 70.2
     - 92.7
     - 206.7
     - 217.2 (103)
     - 220.7
     - -10.6
     - -14.0
     - -2.8
     - 214.4
     - 221.9
   * - u_antenna1
     - 127.2
     - 17.6
     - 70.1
     - 92.6
     - 208.6
     - 215.2 (103)
     - 220.7
     - -6.6
     - -12.1
     - -0.8
     - 214.5
     - 221.9
   * - u_antenna2
     - 121.3
     - 18.4
     - 70.2
     - 92.7
     - 202.7
     - 222.0 (103)
     - 220.7
     - -19.2
     - -18.0
     - -6.7
     - 208.8
     - 221.9
   * - u_antenna3
     - 129.5
     - 17.8
     - 70.1
     - 92.7
     - 210.9
     - 227.2 (103)
     - 220.7
     - -16.3
     - -9.8
     - 1.4
     - 215.4
     - 221.9
   * - u_antenna4
     - 126.6
     - 18.1
     - 70.1
     - 92.7
     - 208.1
     - 234.8 (103)
     - 220.7
     - -26.8
     - -12.7
     - -1.4
     - 214.3
     - 221.9
   * - u_antenna5
     - 121.0
     - 17.8
     - 70.1
     - 92.7
     - 202.3
     - 232.5 (103)
     - 220.7
     - -30.1
     - -18.4
     - -7.1
     - 207.0
     - 221.9
   * - u_antenna6
     - 120.1
     - 18.4
     - 70.2
     - 92.7
     - 201.6
     - 221.9 (103)
     - 220.7
     - -20.3
     - -19.1
     - -7.8
     - 211.4
     - 221.9
   * - u_antenna7
     - 120.0
     - 18.2
     - 70.2
     - 92.7
     - 201.4
     - 220.1 (103)
     - 220.7
     - -18.7
     - -19.3
     - -8.0
     - 207.1
     - 221.9

.. list-table:: R17, yass_pfc: partition clock pins at SS (slow view, ps)
   :header-rows: 1

   * - Instance
     - Pin arrival
     - Pin slew
     - View min latency
     - View max latency
     - Registers fire (pin + mid)
     - Capture flops mean (count)
     - Top registers mean
     - Registers less capture flops
     - Registers less top mean
     - Pin + max less top mean
     - Flat: copy's registers mean
     - Flat: top registers mean
   * - u_antenna0
     - 197.2
     - 24.4
     - 120.3
     - 154.8
     - 334.8
     - 352.8 (103)
     - 357.8
     - -18.0
     - -23.0
     - -5.8
     - 345.2
     - 358.0
   * - u_antenna1
     - 205.9
     - 32.3
     - 121.8
     - 156.3
     - 344.9
     - 349.6 (103)
     - 357.8
     - -4.7
     - -13.0
     - 4.3
     - 353.3
     - 358.0
   * - u_antenna2
     - 189.1
     - 24.6
     - 120.3
     - 154.8
     - 326.7
     - 358.6 (103)
     - 357.8
     - -31.9
     - -31.2
     - -13.9
     - 334.4
     - 358.0
   * - u_antenna3
     - 208.6
     - 32.4
     - 121.8
     - 156.3
     - 347.6
     - 366.8 (103)
     - 357.8
     - -19.2
     - -10.2
     - 7.0
     - 353.9
     - 358.0
   * - u_antenna4
     - 204.7
     - 24.0
     - 120.2
     - 154.7
     - 342.2
     - 376.3 (103)
     - 357.8
     - -34.1
     - -15.7
     - 1.6
     - 350.8
     - 358.0
   * - u_antenna5
     - 195.2
     - 32.5
     - 121.8
     - 156.3
     - 334.2
     - 374.1 (103)
     - 357.8
     - -39.9
     - -23.6
     - -6.4
     - 340.8
     - 358.0
   * - u_antenna6
     - 188.1
     - 24.6
     - 120.3
     - 154.8
     - 325.7
     - 361.5 (103)
     - 357.8
     - -35.8
     - -32.1
     - -14.9
     - 338.5
     - 358.0
   * - u_antenna7
     - 196.4
     - 33.0
     - 121.9
     - 156.4
     - 335.6
     - 358.4 (103)
     - 357.8
     - -22.9
     - -22.3
     - -5.0
     - 343.8
     - 358.0

.. list-table:: R17, yass_pfc: pin arrival plus view latency against the top registers' mean (ps, eight instances)
   :header-rows: 1

   * - Pin corner
     - View
     - Latency
     - Mean gap
     - Min
     - Max
     - Mean size
   * - FF
     - slow
     - min
     - 22.2
     - 18.4
     - 27.7
     - 22.2
   * - FF
     - slow
     - mid
     - 39.5
     - 35.6
     - 45.0
     - 39.5
   * - FF
     - slow
     - max
     - 56.7
     - 52.9
     - 62.3
     - 56.7
   * - FF
     - fast
     - min
     - -26.7
     - -30.5
     - -21.1
     - 26.7
   * - FF
     - fast
     - mid
     - -15.4
     - -19.3
     - -9.8
     - 15.4
   * - FF
     - fast
     - max
     - -4.1
     - -8.0
     - 1.4
     - 4.5
   * - SS
     - slow
     - min
     - -38.6
     - -49.4
     - -27.4
     - 38.6
   * - SS
     - slow
     - mid
     - -21.4
     - -32.1
     - -10.2
     - 21.4
   * - SS
     - slow
     - max
     - -4.1
     - -14.9
     - 7.0
     - 7.4
   * - SS
     - fast
     - min
     - -88.6
     - -98.9
     - -77.8
     - 88.6
   * - SS
     - fast
     - mid
     - -77.3
     - -87.7
     - -66.5
     - 77.3
   * - SS
     - fast
     - max
     - -66.0
     - -76.4
     - -55.2
     - 66.0

.. list-table:: R17, yass_pfc_one_lane: partition clock pins at FF (fast view, ps)
   :header-rows: 1

   * - Instance
     - Pin arrival
     - Pin slew
     - View min latency
     - View max latency
     - Registers fire (pin + mid)
     - Capture flops mean (count)
     - Top registers mean
     - Registers less capture flops
     - Registers less top mean
     - Pin + max less top mean
     - Flat: copy's registers mean
     - Flat: top registers mean
   * - u_antenna0
     - 116.8
     - 18.5
     - 70.2
     - 92.7
     - 198.3
     - 200.4 (103)
     - 203.0
     - -2.1
     - -4.7
     - 6.6
     - 206.2
     - 204.5
   * - u_antenna1
     - 115.4
     - 15.3
     - 69.8
     - 92.4
     - 196.5
     - 199.3 (103)
     - 203.0
     - -2.7
     - -6.4
     - 4.9
     - 202.1
     - 204.5
   * - u_antenna2
     - 109.2
     - 18.3
     - 70.2
     - 92.7
     - 190.6
     - 203.3 (103)
     - 203.0
     - -12.7
     - -12.3
     - -1.1
     - 198.0
     - 204.5
   * - u_antenna3
     - 114.6
     - 15.5
     - 69.8
     - 92.4
     - 195.7
     - 211.6 (103)
     - 203.0
     - -15.9
     - -7.2
     - 4.0
     - 202.0
     - 204.5
   * - u_antenna4
     - 117.5
     - 19.0
     - 70.3
     - 92.8
     - 199.1
     - 217.4 (103)
     - 203.0
     - -18.3
     - -3.9
     - 7.4
     - 209.8
     - 204.5
   * - u_antenna5
     - 113.9
     - 8.6
     - 68.9
     - 91.5
     - 194.2
     - 217.4 (103)
     - 203.0
     - -23.3
     - -8.8
     - 2.5
     - 200.6
     - 204.5
   * - u_antenna6
     - 116.6
     - 18.4
     - 70.2
     - 92.7
     - 198.0
     - 214.6 (103)
     - 203.0
     - -16.6
     - -4.9
     - 6.3
     - 206.9
     - 204.5
   * - u_antenna7
     - 115.5
     - 10.9
     - 69.3
     - 91.9
     - 196.1
     - 218.2 (103)
     - 203.0
     - -22.1
     - -6.8
     - 4.5
     - 203.4
     - 204.5

.. list-table:: R17, yass_pfc_one_lane: partition clock pins at SS (slow view, ps)
   :header-rows: 1

   * - Instance
     - Pin arrival
     - Pin slew
     - View min latency
     - View max latency
     - Registers fire (pin + mid)
     - Capture flops mean (count)
     - Top registers mean
     - Registers less capture flops
     - Registers less top mean
     - Pin + max less top mean
     - Flat: copy's registers mean
     - Flat: top registers mean
   * - u_antenna0
     - 187.8
     - 24.7
     - 120.4
     - 154.8
     - 325.4
     - 335.7 (103)
     - 340.1
     - -10.2
     - -14.6
     - 2.6
     - 336.0
     - 341.8
   * - u_antenna1
     - 192.3
     - 28.8
     - 121.1
     - 155.6
     - 330.6
     - 333.7 (103)
     - 340.1
     - -3.1
     - -9.4
     - 7.8
     - 338.4
     - 341.8
   * - u_antenna2
     - 179.1
     - 24.3
     - 120.3
     - 154.8
     - 316.7
     - 341.7 (103)
     - 340.1
     - -25.0
     - -23.4
     - -6.1
     - 327.3
     - 341.8
   * - u_antenna3
     - 188.5
     - 28.9
     - 121.2
     - 155.6
     - 326.9
     - 353.9 (103)
     - 340.1
     - -27.0
     - -13.1
     - 4.1
     - 336.1
     - 341.8
   * - u_antenna4
     - 187.7
     - 25.4
     - 120.5
     - 155.0
     - 325.5
     - 359.5 (103)
     - 340.1
     - -34.0
     - -14.6
     - 2.6
     - 340.1
     - 341.8
   * - u_antenna5
     - 185.6
     - 14.5
     - 118.2
     - 152.7
     - 321.1
     - 359.2 (103)
     - 340.1
     - -38.2
     - -19.0
     - -1.7
     - 330.7
     - 341.8
   * - u_antenna6
     - 183.9
     - 24.6
     - 120.3
     - 154.8
     - 321.5
     - 356.1 (103)
     - 340.1
     - -34.5
     - -18.5
     - -1.3
     - 333.6
     - 341.8
   * - u_antenna7
     - 185.6
     - 19.5
     - 119.4
     - 153.9
     - 322.3
     - 359.7 (103)
     - 340.1
     - -37.5
     - -17.8
     - -0.6
     - 332.6
     - 341.8

.. list-table:: R17, yass_pfc_one_lane: pin arrival plus view latency against the top registers' mean (ps, eight instances)
   :header-rows: 1

   * - Pin corner
     - View
     - Latency
     - Mean gap
     - Min
     - Max
     - Mean size
   * - FF
     - slow
     - min
     - 30.4
     - 25.3
     - 33.8
     - 30.4
   * - FF
     - slow
     - mid
     - 47.7
     - 42.6
     - 51.1
     - 47.7
   * - FF
     - slow
     - max
     - 65.0
     - 59.8
     - 68.3
     - 65.0
   * - FF
     - fast
     - min
     - -18.2
     - -23.6
     - -15.2
     - 18.2
   * - FF
     - fast
     - mid
     - -6.9
     - -12.3
     - -3.9
     - 6.9
   * - FF
     - fast
     - max
     - 4.4
     - -1.1
     - 7.4
     - 4.7
   * - SS
     - slow
     - min
     - -33.6
     - -40.6
     - -26.7
     - 33.6
   * - SS
     - slow
     - mid
     - -16.3
     - -23.4
     - -9.4
     - 16.3
   * - SS
     - slow
     - max
     - 0.9
     - -6.1
     - 7.8
     - 3.4
   * - SS
     - fast
     - min
     - -83.0
     - -90.2
     - -76.6
     - 83.0
   * - SS
     - fast
     - mid
     - -71.8
     - -78.9
     - -65.4
     - 71.8
   * - SS
     - fast
     - max
     - -60.5
     - -67.6
     - -54.1
     - 60.5


Reference registers
-------------------

The flow's pick is recomputed in the level session, which reads the constraints as the ECO and
finish stages do. The sign-off constraints are those that the sign-off run left under
``build/signoff/<level>/timing/func/<corner>``, and the shift mode names the same pins. The flat
rows' arrivals come from the flat sessions.

.. list-table:: R17, pfc_antenna: reference registers of the port budgets (clock arrival midway between early and late, ps)
   :header-rows: 1

   * - Clock
     - Chosen by
     - Pin
     - FF
     - SS
   * - core_clk
     - flow constraints, as the ECO and finish stages read them
     - ``u_product.product_ii[19]$_DFF_P_/CLK``
     - 91.0
     - 159.8
   * - core_clk
     - the same ranking on this session's parasitics
     - ``u_product.product_qi[18]$_DFF_P_/CLK``
     - 92.0
     - 159.1
   * - core_clk
     - handed-over constraints (func)
     - ``u_filter.tap1_i[12]$_DFFE_PP_/CLK``
     - 91.7
     - 159.1
   * - core_clk
     - sign-off, func SS
     - ``u_store.held_data0[18]$_DFFE_PP_/CLK``
     - 91.0
     - 159.6
   * - core_clk
     - sign-off, func TT
     - ``u_product.gain[12]$_DFF_P_/CLK``
     - 91.4
     - 160.0
   * - core_clk
     - sign-off, func FF
     - ``stage2_q[3]$_DFF_P_/CLK``
     - 91.4
     - 157.7
   * - core_clk
     - mean of the level's registers
     - 
     - 91.7
     - 159.5

.. list-table:: R17, yass_pfc: reference registers of the port budgets (clock arrival midway between early and late, ps)
   :header-rows: 1

   * - Clock
     - Chosen by
     - Pin
     - FF
     - SS
   * - core_clk
     - flow constraints, as the ECO and finish stages read them
     - ``u_decoder.u_ppdu_control.lsig_bits[20]$_SDFFE_PP0P_/CLK``
     - 212.2
     - 347.5
   * - core_clk
     - the same ranking on this session's parasitics
     - ``u_decoder.two_lanes.u_lane0.branch_metric[10]$_DFF_P_/CLK``
     - 220.6
     - 355.0
   * - core_clk
     - handed-over constraints (func)
     - ``u_decoder.two_lanes.u_lane0.branch_metric[10]$_DFF_P_/CLK``
     - 220.6
     - 355.0
   * - core_clk
     - sign-off, func SS
     - ``u_decoder.two_lanes.u_lane0.branch_metric[10]$_DFF_P_/CLK``
     - 220.6
     - 355.0
   * - core_clk
     - sign-off, func TT
     - ``u_decoder.two_lanes.u_lane0.branch_metric[10]$_DFF_P_/CLK``
     - 220.6
     - 355.0
   * - core_clk
     - sign-off, func FF
     - ``u_decoder.two_lanes.u_lane0.branch_metric[0]$_DFF_P_/CLK``
     - 220.1
     - 354.6
   * - core_clk
     - flat timing at SS
     - ``u_antenna5/input_i[11]$_DFF_P_/CLK``
     - 206.6
     - 336.3
   * - core_clk
     - flat timing at FF
     - ``u_combine_tree.antenna_noise_subchannel[4]$_DFF_P_/CLK``
     - 214.7
     - 351.4
   * - core_clk
     - mean of the level's registers
     - 
     - 220.7
     - 357.8
   * - core_clk
     - mean of all registers in flat timing
     - 
     - 215.3
     - 349.8
   * - mac_clk
     - flow constraints, as the ECO and finish stages read them
     - ``u_config_mac.cross_config_tag[11]$_DFFE_PP_/CLK``
     - 46.7
     - 81.8
   * - mac_clk
     - the same ranking on this session's parasitics
     - ``u_config_mac.staging_antenna_enable[7]$_SDFFE_PP1P_/CLK``
     - 46.3
     - 81.6
   * - mac_clk
     - handed-over constraints (func)
     - ``u_config_mac.staging_config_tag[8]$_SDFFE_PP0P_/CLK``
     - 46.3
     - 81.7
   * - mac_clk
     - sign-off, func SS
     - ``u_result_fifo.out_data[24]$_DFFE_PP_/CLK``
     - 46.6
     - 81.7
   * - mac_clk
     - sign-off, func TT
     - ``u_config_mac.staging_antenna_enable[5]$_SDFFE_PP1P_/CLK``
     - 46.2
     - 82.3
   * - mac_clk
     - sign-off, func FF
     - ``u_config_mac.cross_channel_mask[2]$_DFFE_PP_/CLK``
     - 46.2
     - 81.1
   * - mac_clk
     - flat timing at SS
     - ``u_config_mac.cross_config_tag[11]$_DFFE_PP_/CLK``
     - 46.9
     - 82.1
   * - mac_clk
     - flat timing at FF
     - ``u_config_mac.cross_config_tag[11]$_DFFE_PP_/CLK``
     - 46.9
     - 82.1
   * - mac_clk
     - mean of the level's registers
     - 
     - 46.3
     - 81.6
   * - mac_clk
     - mean of all registers in flat timing
     - 
     - 46.6
     - 82.0

.. list-table:: R17, yass_pfc_one_lane: reference registers of the port budgets (clock arrival midway between early and late, ps)
   :header-rows: 1

   * - Clock
     - Chosen by
     - Pin
     - FF
     - SS
   * - core_clk
     - flow constraints, as the ECO and finish stages read them
     - ``u_combine_tree.antenna_noise_power[146]$_DFF_P_/CLK``
     - 218.2
     - 358.9
   * - core_clk
     - the same ranking on this session's parasitics
     - ``u_decoder.one_lane.u_lane.path_metric0[456]$_SDFF_PP0_/CLK``
     - 201.5
     - 338.7
   * - core_clk
     - handed-over constraints (func)
     - ``u_decoder.one_lane.u_lane.path_metric0[456]$_SDFF_PP0_/CLK``
     - 201.5
     - 338.7
   * - core_clk
     - sign-off, func SS
     - ``u_decoder.one_lane.u_lane.path_metric0[456]$_SDFF_PP0_/CLK``
     - 201.5
     - 338.7
   * - core_clk
     - sign-off, func TT
     - ``u_decoder.one_lane.u_lane.path_metric0[303]$_SDFF_PP0_/CLK``
     - 201.9
     - 338.2
   * - core_clk
     - sign-off, func FF
     - ``u_combine_tree.antenna_noise_power[157]$_DFF_P_/CLK``
     - 202.1
     - 342.2
   * - core_clk
     - flat timing at SS
     - ``u_antenna5/u_filter.previous_i[10]$_DFFE_PP_/CLK``
     - 199.1
     - 330.0
   * - core_clk
     - flat timing at FF
     - ``u_antenna2/stage1_q[10]$_DFF_P_/CLK``
     - 198.3
     - 326.1
   * - core_clk
     - mean of the level's registers
     - 
     - 203.0
     - 340.1
   * - core_clk
     - mean of all registers in flat timing
     - 
     - 203.9
     - 337.0
   * - mac_clk
     - flow constraints, as the ECO and finish stages read them
     - ``u_config_mac.cross_config_tag[15]$_DFFE_PP_/CLK``
     - 44.1
     - 77.3
   * - mac_clk
     - the same ranking on this session's parasitics
     - ``u_config_mac.cross_channel_mask[0]$_DFFE_PP_/CLK``
     - 43.8
     - 76.6
   * - mac_clk
     - handed-over constraints (func)
     - ``u_config_mac.staging_puncture_shift[1]$_SDFFE_PP1P_/CLK``
     - 43.7
     - 76.5
   * - mac_clk
     - sign-off, func SS
     - ``u_result_fifo.fetch_beat[1]$_SDFFE_PP0P_/CLK``
     - 43.1
     - 76.7
   * - mac_clk
     - sign-off, func TT
     - ``u_result_fifo.g_count_sync[0].u_write_sync.stage1$_DFF_P_/CLK``
     - 43.6
     - 76.9
   * - mac_clk
     - sign-off, func FF
     - ``u_config_mac.staging_puncture_shift[1]$_SDFFE_PP1P_/CLK``
     - 43.7
     - 76.5
   * - mac_clk
     - flat timing at SS
     - ``u_config_mac.cross_config_tag[15]$_DFFE_PP_/CLK``
     - 44.0
     - 76.9
   * - mac_clk
     - flat timing at FF
     - ``u_config_mac.cross_config_tag[15]$_DFFE_PP_/CLK``
     - 44.0
     - 76.9
   * - mac_clk
     - mean of the level's registers
     - 
     - 43.7
     - 76.6
   * - mac_clk
     - mean of all registers in flat timing
     - 
     - 43.6
     - 76.3


Release 1.1 against R17
=======================

.. list-table:: yass_pfc: R17 against R11 by class
   :header-rows: 1

   * - Class
     - R11 cells
     - R17 cells
     - Change
     - R11 area (um2)
     - R17 area (um2)
     - Change (um2)
   * - scan link
     - 670
     - 760
     - +90
     - 54.35
     - 62.26
     - +7.90
   * - register to register
     - 56
     - 386
     - +330
     - 4.32
     - 30.82
     - +26.51
   * - partition output to top register
     - 587
     - 1,486
     - +899
     - 46.76
     - 124.66
     - +77.90
   * - port input
     - 20
     - 24
     - +4
     - 1.46
     - 1.75
     - +0.29
   * - scan input port
     - 12
     - 17
     - +5
     - 1.02
     - 1.30
     - +0.28
   * - macro pin
     - 188
     - 300
     - +112
     - 14.58
     - 24.44
     - +9.86
   * - reset or scan enable
     - 10
     - 11
     - +1
     - 0.82
     - 0.92
     - +0.10
   * - all
     - 1,543
     - 2,984
     - +1,441
     - 123.30
     - 246.14
     - +122.84

.. list-table:: yass_pfc: R17 against R11 by cause
   :header-rows: 1

   * - Cause
     - R11 cells
     - R17 cells
     - Change
     - R11 area (um2)
     - R17 area (um2)
     - Change (um2)
   * - clock skew
     - 483
     - 1,819
     - +1,336
     - 40.34
     - 153.31
     - +112.97
   * - short data path
     - 74
     - 34
     - -40
     - 5.77
     - 2.68
     - -3.09
   * - reference register
     - 21
     - 27
     - +6
     - 1.74
     - 2.06
     - +0.32
   * - meets the margin without
     - 965
     - 1,104
     - +139
     - 75.45
     - 88.09
     - +12.64
   * - all
     - 1,543
     - 2,984
     - +1,441
     - 123.30
     - 246.14
     - +122.84

.. list-table:: R11, yass_pfc: hold cells by class and cause (margin 5 ps)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
     - ECO cells on an endpoint that met the margin before
   * - scan link
     - 670
     - 54.35
     - 446
     - 0
     - 0
     - 224
     - 0
     - 241
   * - register to register
     - 56
     - 4.32
     - 18
     - 0
     - 0
     - 38
     - 0
     - 38
   * - partition output to top register
     - 587
     - 46.76
     - 8
     - 0
     - 0
     - 579
     - 0
     - 583
   * - port input
     - 20
     - 1.46
     - 0
     - 0
     - 3
     - 17
     - 0
     - 18
   * - scan input port
     - 12
     - 1.02
     - 0
     - 0
     - 12
     - 0
     - 0
     - 0
   * - macro pin
     - 188
     - 14.58
     - 11
     - 74
     - 0
     - 103
     - 0
     - 133
   * - reset or scan enable
     - 10
     - 0.82
     - 0
     - 0
     - 6
     - 4
     - 0
     - 4
   * - all
     - 1,543
     - 123.30
     - 483
     - 74
     - 21
     - 965
     - 0
     - 1,017

.. list-table:: R11, yass_pfc: worst paths of the cells that clock skew padded, means (ps)
   :header-rows: 1

   * - Class
     - Cells
     - Launch clock
     - Launch latency in view
     - Capture clock
     - Capture latency in view
     - CRPR
     - Skew
     - Data path without hold cells
     - Slack without hold cells
   * - scan link
     - 446
     - 192.0
     - 0.0
     - 228.5
     - 0.0
     - -9.1
     - 27.3
     - 34.6
     - -7.4
   * - register to register
     - 18
     - 194.3
     - 0.0
     - 236.6
     - 0.0
     - -10.0
     - 32.3
     - 48.3
     - 0.6
   * - partition output to top register
     - 8
     - 113.3
     - 69.3
     - 236.5
     - 0.0
     - -8.3
     - 45.6
     - 62.9
     - 2.4
   * - macro pin
     - 11
     - 191.3
     - 0.0
     - 221.1
     - 0.0
     - -13.7
     - 16.0
     - 82.1
     - 8.0

.. list-table:: R11: register clock arrivals (ps, midway between early and late)
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Spread
   * - pfc_antenna
     - core_clk
     - FF
     - 1,010
     - 89.2
     - 91.4
     - 94.1
     - 4.9
   * - pfc_antenna
     - core_clk
     - SS
     - 1,010
     - 153.6
     - 159.4
     - 162.1
     - 8.5
   * - yass_pfc
     - core_clk
     - FF
     - 4,592
     - 201.8
     - 208.3
     - 221.9
     - 20.1
   * - yass_pfc
     - mac_clk
     - FF
     - 201
     - 50.9
     - 51.8
     - 53.0
     - 2.1
   * - yass_pfc
     - core_clk
     - SS
     - 4,592
     - 332.0
     - 344.5
     - 375.9
     - 43.9
   * - yass_pfc
     - mac_clk
     - SS
     - 201
     - 88.3
     - 89.5
     - 90.5
     - 2.2

.. list-table:: pfc_antenna: R17 against R11 by class
   :header-rows: 1

   * - Class
     - R11 cells
     - R17 cells
     - Change
     - R11 area (um2)
     - R17 area (um2)
     - Change (um2)
   * - scan link
     - 54
     - 51
     - -3
     - 4.29
     - 4.07
     - -0.22
   * - register to register
     - 29
     - 30
     - +1
     - 2.58
     - 2.71
     - +0.13
   * - port input
     - 84
     - 111
     - +27
     - 8.31
     - 10.28
     - +1.97
   * - scan input port
     - 6
     - 6
     - +0
     - 0.55
     - 0.55
     - +0.00
   * - macro pin
     - 231
     - 231
     - +0
     - 19.81
     - 19.84
     - +0.03
   * - reset or scan enable
     - 2
     - 3
     - +1
     - 0.20
     - 0.28
     - +0.07
   * - all
     - 406
     - 432
     - +26
     - 35.75
     - 37.73
     - +1.98


One-lane top at 5 ps against 12 ps
==================================

Both columns are the ECO databases on the same routed database of R17, so only the margin differs.

.. list-table:: yass_pfc_one_lane: OL5 (5 ps) against R17 (12 ps) by class
   :header-rows: 1

   * - Class
     - R17 (12 ps) cells
     - OL5 (5 ps) cells
     - Change
     - R17 (12 ps) area (um2)
     - OL5 (5 ps) area (um2)
     - Change (um2)
   * - scan link
     - 2,537
     - 1,565
     - -972
     - 206.64
     - 132.20
     - -74.45
   * - register to register
     - 40
     - 14
     - -26
     - 3.18
     - 1.14
     - -2.04
   * - partition output to top register
     - 1,450
     - 1,147
     - -303
     - 120.72
     - 95.51
     - -25.21
   * - port input
     - 37
     - 20
     - -17
     - 3.13
     - 1.49
     - -1.65
   * - scan input port
     - 10
     - 8
     - -2
     - 0.90
     - 0.70
     - -0.20
   * - macro pin
     - 145
     - 79
     - -66
     - 11.39
     - 6.08
     - -5.31
   * - reset or scan enable
     - 4
     - 1
     - -3
     - 0.29
     - 0.07
     - -0.22
   * - all
     - 4,223
     - 2,834
     - -1,389
     - 346.26
     - 237.19
     - -109.07

.. list-table:: yass_pfc_one_lane: OL5 (5 ps) against R17 (12 ps) by cause
   :header-rows: 1

   * - Cause
     - R17 (12 ps) cells
     - OL5 (5 ps) cells
     - Change
     - R17 (12 ps) area (um2)
     - OL5 (5 ps) area (um2)
     - Change (um2)
   * - clock skew
     - 2,967
     - 1,600
     - -1,367
     - 244.58
     - 137.05
     - -107.53
   * - short data path
     - 42
     - 18
     - -24
     - 3.47
     - 1.46
     - -2.01
   * - reference register
     - 45
     - 22
     - -23
     - 3.83
     - 1.75
     - -2.08
   * - meets the margin without
     - 1,169
     - 1,194
     - +25
     - 94.38
     - 96.93
     - +2.55
   * - all
     - 4,223
     - 2,834
     - -1,389
     - 346.26
     - 237.19
     - -109.07

.. list-table:: OL5, yass_pfc_one_lane: hold cells by class and cause (margin 5 ps)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Clock skew
     - Short data path
     - Reference register
     - Meets the margin without
     - Undecided
     - ECO cells on an endpoint that met the margin before
   * - scan link
     - 1,565
     - 132.20
     - 1,227
     - 0
     - 0
     - 338
     - 0
     - 390
   * - register to register
     - 14
     - 1.14
     - 5
     - 0
     - 0
     - 9
     - 0
     - 14
   * - partition output to top register
     - 1,147
     - 95.51
     - 367
     - 0
     - 0
     - 780
     - 0
     - 806
   * - port input
     - 20
     - 1.49
     - 0
     - 0
     - 16
     - 4
     - 0
     - 6
   * - scan input port
     - 8
     - 0.70
     - 0
     - 2
     - 6
     - 0
     - 0
     - 0
   * - macro pin
     - 79
     - 6.08
     - 1
     - 16
     - 0
     - 62
     - 0
     - 72
   * - reset or scan enable
     - 1
     - 0.07
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - all
     - 2,834
     - 237.19
     - 1,600
     - 18
     - 22
     - 1,194
     - 0
     - 1,289
