=================
Integration notes
=================

Yass-PFC is delivered as one hard block, ``yass_pfc``, that holds eight placed
copies of the hardened antenna partition ``pfc_antenna``. It sits between the
eight FFTs and the MAC-side sequencer of one radio's receiver, and the chip
places it twice, once per radio. These notes list what the chip has to provide
and what it receives. The ports and their behaviour are given in the interface
specification and the design in the specification.

Placement
=========

The block is 358.02 x 179.01 um in the layouts of R06 to R08. The two
instances are the same block, with one GDS, one abstract and one set of timing
views, and each has its own pins, keep-out and scan chains.

- We laid out and analysed the block unmirrored (R0). The IR-drop figures hold
  only where the chip's bumps fall on the block coordinates given under Power.
  An instance that is mirrored or rotated, or offset from the bump grid by
  other than a multiple of 50 um, needs its drop analysed again.
- Each instance has its own 30 x 30 um keep-out at its north-east corner
  (x from 328.02 um and y from 149.01 um), left for the chip's process and
  thermal monitor. The block places no cells there and keeps its signal
  wiring on M1 to M5 out of it. In the R06 layout no signal wire crosses it at
  all, but the block's supply straps on M6 to M9 do, so the monitor must be
  contained in M1 to M5.
- The east and west edges carry no pins.

Pins
----

Every signal pin is on M5, on the north or the south edge. The supply pins are
the block's M9 straps. Signals are routed on M2 to M7 inside the block, and M8
and M9 carry only its supply straps.

The FFT pins of antenna 2c take the west half of partition column c and those
of antenna 2c+1 the east half, so they run west to east in antenna order, each
under its own partition. On the north edge the MAC-side group stands over the
MAC-side logic, ``core_clk`` enters at the centre, and the scan pins of chains
2c and 2c+1 stand over column c. Positions are measured from the block's west
edge in the R06 layout. The floorplan holds each group to its own span of the
edge, so a new layout can move a pin only within that span.

=====  ==============  =========================================================================================
Edge   x (um)          Pins
=====  ==============  =========================================================================================
south  42.6 to 50.5    ``fft0_*``
south  51.3 to 54.8    ``fft1_*``
south  127.7 to 135.6  ``fft2_*``
south  136.4 to 140.0  ``fft3_*``
south  212.8 to 220.7  ``fft4_*``
south  221.5 to 225.0  ``fft5_*``
south  297.9 to 305.8  ``fft6_*``
south  306.6 to 310.2  ``fft7_*``
north  14.7 to 87.8    ``scan_in[1:0]``, ``scan_out[1:0]``
north  64.5 to 128.8   ``mac_clk``, ``mac_rst_n``, ``s_axis_*``, ``m_axis_*``, ``scan_in[10]``, ``scan_out[10]``
north  99.9 to 172.9   ``scan_in[3:2]``, ``scan_out[3:2]``
north  136.1 to 160.1  ``core_rst_n``, ``scan_en``, ``scan_in[9:8]``, ``scan_out[9:8]``
north  175.5           ``core_clk``
north  184.9 to 195.9  ``scan_in[5:4]``, ``scan_out[5:4]``
north  270.1 to 273.8  ``scan_in[7:6]``, ``scan_out[7:6]``
=====  ==============  =========================================================================================

Clocks
======

====================  ==========  ========  ===========  ============================
Clock                 Function    Shift     Pin x (um)   Mean arrival SS / TT / FF
====================  ==========  ========  ===========  ============================
``core_clk``          1.176 ns    10 ns     175.5        347 / 261 / 212 ps
``mac_clk``           2.000 ns    10 ns     103.6        85 / 62 / 50 ps
====================  ==========  ========  ===========  ============================

The arrivals are the mean insertion delay from the pin to the top's registers
in R07. The top's tree balances its own flops against the clock pins of the
partitions, and the insertion delay over the top's and the partitions'
registers together spreads by 31 ps at the slow corner (clock report on the
R07 layout). ``mac_clk`` is asynchronous to ``core_clk``. Every path between
the two clocks ends at a synchronizer or at data that a synchronized
handshake holds still. The constraints bound each
such path to one ``core_clk`` period and drop its hold check, and the chip's
constraints must treat the clocks as asynchronous in the same way.

Both clocks must run while their resets are low, because every flop behind
the synchronizers is reset synchronously. Each partition gates its store and
product pipeline between bursts and each Viterbi lane is gated while idle,
with clock-gate cells whose enables are ORed with reset. Each memory macro is
clocked through a gate of its own, only in cycles with an access on that
clock's port.

Resets
======

Each domain has its own asynchronous, active-low reset, ``core_rst_n`` and
``mac_rst_n``. Inside the block each pin goes to two synchronizers, one per
clock, so the pins need no timing relation to either clock. The constraints
bound each pin to one ``core_clk`` period from the pin to its synchronizers.

==============================  ==============  ============  ================================================
Synchronizer                    Pin             Clock         Drives
==============================  ==============  ============  ================================================
``u_core_reset_sync``           ``core_rst_n``  ``core_clk``  the partitions and the top's core logic
``u_mac_reset_sync``            ``mac_rst_n``   ``mac_clk``   the MAC-side logic
``u_core_reset_mac_sync``       ``core_rst_n``  ``mac_clk``   the MAC side's view of a core reset
``u_mac_reset_core_sync``       ``mac_rst_n``   ``core_clk``  the core side's view of a MAC reset
==============================  ==============  ============  ================================================

Each synchronizer asserts asynchronously, releases after two stages on its
own clock and feeds two plain flops. The core reset then reaches each
partition through one register at the top and the partition's own reset flop,
and the top's own core flops take a copy delayed by the same two edges, so the
whole core domain leaves reset on one edge. The partitions' reset pins are
driven by the top and never by the chip.

- At power-up both pins are held low together for at least 16 ``mac_clk``
  cycles (32 ns) and may then rise in either order.
- A reset of one domain alone is also held for at least 16 ``mac_clk``
  cycles. It begins at least four ``mac_clk`` cycles (8 ns) after the other
  pin has risen and ends at least as long before the other pin falls.
- Two resets that overlap must stay low together for at least four ``mac_clk``
  cycles, or the result FIFO can be cleared on one side only.

The interface specification (Resets) gives what each reset keeps and the
first cycle in which each port works after it.

Port budgets
============

The budgets are taken from the mean clock arrival at the block's registers.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside, function mode
     - Shift mode
   * - ``fftA_*``
     - core_clk
     - 470 ps input delay
     - 470 ps
   * - ``s_axis_*``, ``m_axis_tready``
     - mac_clk
     - 1,000 ps input delay
     - 1,000 ps
   * - ``m_axis_*``, ``s_axis_tready``
     - mac_clk
     - 1,000 ps output delay
     - 1,000 ps
   * - ``scan_en``
     - core_clk
     - none, held low
     - none, held high
   * - ``scan_in[9:0]``
     - core_clk
     - 300 ps input delay
     - 4,000 ps
   * - ``scan_out[9:0]``
     - core_clk
     - 600 ps output delay
     - 4,000 ps
   * - ``scan_in[10]``
     - mac_clk
     - 300 ps input delay
     - 4,000 ps
   * - ``scan_out[10]``
     - mac_clk
     - 600 ps output delay
     - 4,000 ps
   * - ``core_rst_n``, ``mac_rst_n``
     -
     - one ``core_clk`` period from the pin to the synchronizers, no hold check
     - the same

``scan_en`` is static in both modes, so the block takes the whole period for
its trees. The scan inputs keep a functional budget because the flops' scan
inputs keep their setup check with ``scan_en`` low. It is half the
partition's, because the wire from a north-edge pin to a partition's scan pin
crosses the die.

The partition's own budgets of 600 ps on each side of its registers are
internal to the block. They are derived in the specification (Port budgets).

Power
=====

The block has one supply, VDD and VSS. The partitions carry their own rails
and M5 and M6 straps with supply pins on M6, and the top ties them to its M7,
M8 and M9 straps. The M8 straps run east-west and the M9 straps north-south,
each rail's 1.9 um wide at a 12.5 um pitch. The chip feeds the block on the
M9 straps at its bumps.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (TT, function mode)
     - Workload
     - Run
   * - ``pfc_antenna``
     - 8.29 mW, 7.00 mW of it in the two estimate banks
     - partition run ``lltf_products``
     - R17
   * - ``yass_pfc``
     - 81.22 mW, of which 66.36 mW in the eight partitions at 8.29 mW each,
       9.04 mW in the top's register files and 5.82 mW in its own cells
     - top run ``workload``
     - R17
   * - two instances
     - 162.4 mW, with both radios running that workload
     - derived
     -

The macros' power is an estimate. Each ``fakeram_256x64`` counts 3.0 mW and
each register file 2.0 mW beyond what its Liberty file states, and the
activity comes from a run without cell delays, so glitch power is left out.
Each macro's clock pin runs only in cycles with an access on its port, because
the kit's views charge every clock edge. Since release 1.1 this takes the
macros' clock-pin power from 21.9 mW over the chip to 6.4 mW (R12 against R14,
run record "Power and area breakdown"). Release 1.0.1 drew 96.97 mW.

The static IR-drop limit of 3% per rail is split as 1.0% inside a partition
and 2.0% in the top, from the feed points to the partitions' supply pins,
because the drops add.

===============  ======  ================  ================  =====
Level            Share   VDD               VSS               Run
===============  ======  ================  ================  =====
``pfc_antenna``  1.0%    0.14% (0.99 mV)   0.14% (0.99 mV)   R17
``yass_pfc``     2.0%    1.26% (8.83 mV)   1.17% (8.16 mV)   R17
===============  ======  ================  ================  =====

Together the two levels drop 1.40% of the 0.7 V supply on VDD. The top's
worst point is now at ``u_antenna0``, since the soft-bit banks draw less with
their clocks gated. The banks have an M5 grid of their own since R08, when the
top read 1.69% (1.97% before, in R07). The partition's figure is taken with ideal supplies on
its M6 pins. The top's figure assumes these bumps, in block coordinates from
the lower-left corner:

- VDD bumps on a 50 um grid from (25, 25) um, 28 over the block.
- VSS bumps on a 50 um grid from (50, 50) um, 21 over the block.
- A 16 um pad on every bump. Each bump feeds the M9 straps of its rail under
  its pad, modelled as a point every 2 um along each strap (224 points on VDD
  and 351 on VSS).

A sparser bump plan over the block, or another pad size, needs the drop
analysed again.

One-lane build
==============

The one-lane top ``yass_pfc_one_lane`` is the same module, ``yass_pfc``, built with the define
``YASS_PFC_ONE_LANE`` (specification, One-lane build). A chip takes one build or the other, since
both hand over a module of that name. Its ports, pin groups, clocks, modes, resets, port budgets,
scan chains and supply straps are those of the two-lane top, and it places eight copies of the same
partition. The decision latency is at most 200 core cycles instead of 120 (140 measured, R17).

``make views LEVEL=yass_pfc_one_lane`` writes its views into ``build/yass_pfc_one_lane/views/``,
named after the level, with the same eleven files as each other level.

- The block is 353.16 x 176.58 um (62,361 um²), against 358.02 x 179.01 um with two lanes. Its
  keep-out is 30 x 30 um at its own north-east corner, x from 323.16 um and y from 146.58 um.
- The pins keep their edges and groups. The FFT pins and the scan pins of the partition columns
  stand about 2.2 um further west than on the two-lane block, because the partition array is
  centred on the narrower die, and the north groups take the same shares of the die's width. In the
  layout of run R17:

=====  ==============  =========================================================================================
Edge   x (um)          Pins
=====  ==============  =========================================================================================
south  44.9 to 49.1    ``fft0_*``
south  49.2 to 56.3    ``fft1_*``
south  130.1 to 134.1  ``fft2_*``
south  134.2 to 141.4  ``fft3_*``
south  215.1 to 219.3  ``fft4_*``
south  219.4 to 226.5  ``fft5_*``
south  300.3 to 304.3  ``fft6_*``
south  304.4 to 311.6  ``fft7_*``
north  12.6 to 76.1    ``scan_in[1:0]``, ``scan_out[1:0]``
north  63.7 to 127.1   ``mac_clk``, ``mac_rst_n``, ``s_axis_*``, ``m_axis_*``, ``scan_in[10]``, ``scan_out[10]``
north  97.7 to 170.2   ``scan_in[3:2]``, ``scan_out[3:2]``
north  134.2 to 162.4  ``core_rst_n``, ``scan_en``, ``scan_in[9:8]``, ``scan_out[9:8]``
north  173.1           ``core_clk``
north  182.8 to 189.6  ``scan_in[5:4]``, ``scan_out[5:4]``
north  267.9 to 281.9  ``scan_in[7:6]``, ``scan_out[7:6]``
=====  ==============  =========================================================================================

- Mean clock insertion delay to the registers (clock report, R17): ``core_clk`` 365 ps at SS and
  217 ps at FF (two lanes: 386 and 237 ps), ``mac_clk`` 83 and 47 ps (88 and 50 ps).
- Power at TT on the ``workload`` run: 81.02 mW (two lanes: 81.22 mW), of which 66.36 mW in the
  eight partitions, 9.05 mW in the register files and 5.62 mW in the top's own cells (R17).
- Static IR drop at the top: 1.15% (8.06 mV) on VDD and 1.03% (7.24 mV) on VSS, R17, with the
  bumps on the same grids from the block's own lower-left corner (28 VDD and 21 VSS bumps over the
  block, modelled as 217 points on VDD and 351 on VSS). With the partition's 0.14% the two levels
  drop 1.29% on VDD.

Views handed over
=================

``make views LEVEL=pfc_antenna``, ``make views LEVEL=yass_pfc`` and ``make views
LEVEL=yass_pfc_one_lane`` write each level's views into ``build/<level>/views/`` from its final
database. Each level
gets the same seventeen files, named after the level:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``<level>.gds``
     - layout, the top's with the eight partitions merged in
   * - ``<level>.lef``
     - abstract
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing model at SS, TT and FF
   * - ``<level>.v``
     - netlist
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics, one file for each extraction corner of sign-off
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the function and shift modes
   * - ``<level>_func_<corner>.sdc``, ``<level>_shift_<corner>.sdc``
     - the same constraints for one corner (SS, TT, FF), budgets counted from that corner's register

The corners are the kit's SS at 0.63 V and 100 C, TT at 0.7 V and 25 C and FF
at 0.77 V and 0 C.

- Each timing model is written in a session of its own, from constraints
  without the port driving cells, so that each keeps its own corner's
  clock-to-output and the chip's own drivers take their place. It is written
  on the parasitics handed over below, which are sign-off's, and the timer
  that writes it times each input of a cell alone, as sign-off's timer and
  the Liberty do. The top's model is written over the partition's model of
  the same corner, and the top was laid out on that partition model.
- Each model holds separate late and early arcs to its outputs, with a table
  over the clock pin's transition and the output load, and setup and hold
  arcs at its inputs over the clock's and the input's transition. The chip
  applies its own derates to the model's delay arcs; the checks at the
  inputs already hold the block's internal 5% (10% on the macros).
- The SDC files stand alone and source nothing. Each budget is resolved to its
  reference pin and written against it with ``-reference_pin``. In a mode's
  file that pin is the register clock pin that stays nearest the mean clock
  arrival at all three corners. Sign-off picks its pin again at each corner
  alone, and the arrivals can leave a gap about the mean: on the one-lane top
  of run R27 no register lay within 1 ps of it at SS or TT, sign-off's pins at
  SS and at TT lay 2.5 ps apart, and the mode's file read back 2.7 ps from
  sign-off at TT. Each corner's file therefore counts from the pin that
  sign-off picks at that corner and reads back as sign-off does (within
  0.01 ps at every level, mode and corner in R27b and R28). Use a corner's file
  for that corner.
- The parasitics are extracted from the final DEF as sign-off extracts them.
  The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same values.
- The top's abstract blocks every layer in use over the whole die, which covers
  the keep-out on M1 to M5. The chip's monitor under the keep-out must fit in
  M1 to M5, because the block's M6 to M9 straps cross it.
- The top's netlist instantiates ``pfc_antenna`` as a cell, and its
  parasitics stop at the partitions' pins. Timing through the partitions
  reads the partition's netlist once and its parasitics once for each
  instance (``read_spef -path u_antennaA``).
- The SRAM and register-file macros come with the kit and only have typical
  timing views, so we take 10% on-chip variation on them, against 5% on cells
  and nets.
- The timing models leave out the ``set_max_delay`` bounds on the resets and
  the clock crossings (the writer drops path exceptions with ``-to``), and a
  timing model cannot honour ``-ignore_clock_latency``. The chip must keep
  these bounds in its own constraints, which the handed-over SDC files give.

``make check-views`` reads both levels' views back alone. For each level, mode
(func, shift) and corner (SS, TT, FF), a bare timing session on the view
netlist, SPEF and SDC must give sign-off's worst setup and hold slack within
2 ps. For each level and corner (SS, TT, FF), each port's worst setup and hold
slack from the level's timing model under the handed-over port constraints
must lie within 5 ps of timing of its netlist with its parasitics: the
partition's own, and for the top flat timing of the top with its eight
partitions. Every timed port is compared. The check also holds the
top's abstract to the keep-out and the planned pin spans, and the GDS to the
signed-off die. Its figures on the release layout are in the README.

Scan
====

The block has 11 full-scan chains, stitched by location after placement and
again in clock-tree order after the tree (specification, Clock tree and hold),
so the order of flops along a chain follows the tree, not the floorplan. All
flops are scanned except the first two stages of each synchronizer. Each chain
stays in one clock domain, so no lock-up latches are inserted. Where the chip
joins chain 10 to a ``core_clk`` chain, it has to add one.

=========  ========  ==============================================================  ======  ============
Chain      Clock     Flops                                                           Length  ``scan_out``
=========  ========  ==============================================================  ======  ============
0 to 7     core_clk  both chains of partition ``u_antennaA`` (A = chain number)      1,010   as shifted
8          core_clk  the western leaves of the top's own ``core_clk`` flops          2,290   as shifted
9          core_clk  the eastern leaves of the top's own ``core_clk`` flops          2,290   as shifted
10         mac_clk   the top's ``mac_clk`` flops                                     189     inverted
=========  ========  ==============================================================  ======  ============

Chain A enters partition A's first chain of 505 flops and leaves through its
second. Each scan input is loaded from the previous flop's inverted output,
because the kit's scan flops have no true output, so every stage inverts. A
chain of even length returns the shifted data as it went in and chain 10
returns it inverted. The pattern generator must be told. The lengths and
senses are those that our scan shift check found on the R07 layout, and again
on the R14 layout.

``scan_en`` high selects shift, at 100 MHz on both clocks, and it also drives
the test enable of every clock gate, so the gated flops shift as well. In
function mode ``scan_en`` must be held low. Shift timing was signed off with
setup slack of +839 ps at SS and hold slack of +6 ps at FF at the top (R07),
and +841.6 ps and +4.9 ps on the R14 layout.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unused, so scan cannot
be simulated before layout.

Spare cells and metal-only fixes
================================

Every level carries clusters of spare cells (specification, Spare cells), so that a fix found
after tape-out can go out as a change of metal and via layers only. The partition's clusters are
inside its abstract, and each of the eight copies has its own. The chip sees none of them: their
inputs are tied inside each cluster and their outputs are open.

Each cluster holds one of each kind of the specification's table (two ``INVx2``), so a level has
as many spares of each kind as it has clusters. In the layouts of release 1.8 (the partition's of
release 1.4, run R28, and the tops' of run R59; the 1 GHz top's area is its 55 clusters of
1.604 um²):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
   * - ``pfc_antenna``
     - 8
     - 112
     - 12.83 um²
   * - ``yass_pfc``
     - 47
     - 658
     - 75.38 um²
   * - ``yass_pfc_one_lane``
     - 52
     - 728
     - 83.40 um²
   * - ``yass_pfc_1ghz``
     - 55
     - 770
     - 88.22 um²

The partition's clusters lie between the estimate banks, along the data flow from the FFT input
registers at the south edge to the output registers at the north edge. The tops' lie mostly in the
strip, around the lanes, the soft-bit store, the combine tree and the MAC-side logic, and the rest
in the channels between the partitions and at their south ends, beside the FFT input logic (see the
layout pictures).

The clusters are placed by the flow from each layout's own cells, so a layout of another netlist
carries others, in other places. The spares' cells are named ``spare_NN_<kind>`` in every netlist
and DEF handed over, the partition's under each copy's instance.

A fix is made on the released base and never on a new layout. Release 1.4.1 made the first, on
the two-lane top. Its rules are those of the Makefile at commit 2d631a7 (release 1.5), where ``make
signoff`` rebuilt the base and patched it, and the scripts that they name are still in the tree
outside the build. Release 1.6 changed the top's control logic beyond what spares can carry, so
every top was laid out again from the RTL, and the base record now holds those layouts. A later
metal-only fix starts from them with those rules brought back:

1. Rebuild the base. The record ``runs/base_digest.txt`` names for each level the commit whose flow
   built its released layout and the thread count of its layouts (six for every level), so that
   each level is fixed on its own base. Each level is built
   at its own count. ``make signoff`` stops unless every level that it builds is recorded at one
   count and ``THREADS`` is that count (``make record-threads``), and a level with no count is built
   at four. ``make base-check`` fails when a level's commit is not in the repository or holds neither
   its design file nor its settings file. Each level is laid out by the release's flow and must
   equal every recorded digest: placement
   (every component, place and orientation, fill and taps), the GDS base layers (front-end layers,
   V0 and the cells' own M1), the supply grid above the signal layers, and each metal and via layer
   of the GDS (``make base-check``). A layout tool of another version can place or route otherwise,
   and the digests are the only proof that the rebuild is the released base.

   In release 1.4.1 the two-lane top's base was built by ``make base-layout`` in a clone of its commit under
   ``build/base/``, partition and top alike, at the recorded counts. A clone that reached this
   tree's partition by a link would remake it in place as soon as the tree's stage inputs differ
   from the base commit's, as they do while a new level is added. The clone's partition must equal
   the partition's digests, and its hand-off views must equal this tree's partition views, on which
   the patched top is laid out and signed off (``scripts/compare_views.py``). The views are compared
   byte for byte, except that the SPEF's ``*DATE`` line and the GDS's library and structure dates
   (BGNLIB, BGNSTR) hold the time of writing and are blanked first. The base top must then match
   every digest before anything is patched.
2. Change the RTL in ``rtl/`` and synthesize it, since the released netlist must equal the RTL. No
   target lays the new RTL out.
3. Map the new logic onto free spares of the base's final database (``scripts/spare_map.py``). A
   spare is free while every input is on its own cluster's tie nets and no output is on a net. The
   clusters are chosen so that every register and gate stays within 25 um of a free cell of each
   kind, because each cluster holds one cell of each kind and a used cluster is no longer complete.
   The edit (``flow/yass_pfc/spare_edits.tcl``) cuts the ties it needs.
4. Keep what still serves. Each changed net keeps the branches of its old wiring that join its
   remaining pins, and a branch that served pins now on a new net goes to that net, cut back to the
   path between them (``scripts/eco_branches.py``). The router then joins only what is still apart:
   each kept branch is a pin of its net, and every other net is held as special wiring, the clock
   nets widened by their rule's extra spacing (``flow/common/route_connections.tcl``). The new
   wiring may use M2 to M4. It is spliced into the base's DEF (``scripts/splice_def.py``), and the
   spliced layout must join every changed net in one piece, pass the router's rule check around
   each changed net and extract as one tree a net. The base has no metal fill, so no fill changes.
5. Put dont_touch back. The DEF drops it, so the patched database sets it again on every spare but
   the flops and on every tie net, and ``make check-dont-touch`` fails a free spare or tie net
   without it and a free spare flop with it.
6. Compare the patched layout with the record. The record holds a digest of each layer that the
   change redraws (``<level> patched_layer <name> <sha256>``), and ``make base-check`` passes only
   while the base kinds and every other layer equal the base and each redrawn layer equals its
   patched digest.
7. Sign off the patched layout with the level's release configuration, whose ``[frozen]`` table keeps
   the base layers, placement, ports, pins, pin order, outline, clock tree and every metal and via
   layer that the change leaves equal, against the rebuilt base. Hold is judged in both modes at
   every corner on the patched wires, because a metal-only change can add no hold cell. The views
   are written again from the patched layout, and every own check runs on it. The reach check then
   judges the reach to a free cell of each kind and reports the reach to a complete cluster.

A fix that uses a spare flop links it into the nearest chain of its clock domain in the same change
(specification, Spare cells), which adds one stage to that chain's length and inversion, or the
README lists it as a non-scan flop with the reason.

Release 1.4.1
-------------

Release 1.4.1 holds each two-lane Viterbi lane's survivor memory read off in the traceback's last
step, whose word no step uses. The ports of the two-lane top behave exactly as in release 1.4, cycle
for cycle, and each traceback reads one row and raises the read clock once fewer
(``runs/release_1_4_1.rst``). The partition and the one-lane top are release 1.4's on every layer.

.. list-table::
   :header-rows: 1

   * - Lane
     - Spares used
     - From the lane's read clock gate
     - Connections
   * - ``u_lane0``
     - ``spare_40_inv0``, ``spare_40_nor2``
     - 18.0 um
     - the inverter takes the old enable ``_07797_``, the NOR that and ``trace_end`` (``_12565_``),
       and drives the memory's ``ren_in`` and the gate's ``ENA``
   * - ``u_lane1``
     - ``spare_31_inv0``, ``spare_31_nor2``
     - 21.1 um
     - the same with ``_09465_`` and ``_12425_``

The two-lane top keeps 45 complete clusters. Its free spares are 513 gates and buffers and 47
flops beside its 94 tie cells, and four are in use. Its masks V1, M2, V2, M3, V3 and M4 change; every other layer, M1 and the base layers
among them, is release 1.4's. M1's mask is equal because the new vias' M1 enclosures lie inside the
cells' pin metal.

The patched digests of those six layers came from R38, a rebuild of release 1.4.1 at commit 586c23e
(release 1.4.1's flow) whose base matched every recorded digest. Release 1.6 laid the top out again,
and the record no longer holds them.

Release 1.6
-----------

Release 1.6 changes how a top treats L-LTF symbols that it did not take whole and antennas enabled
as symbol 0 starts (interface specification, Stream, When a configuration takes effect, Core reset
alone, Misaligned burst, Where requests meet). A receiver built on the block sees these differences:

- A PPDU whose symbol 0 or 1 is cut short, or runs with a subcarrier missing or out of order, gives
  no result. It stays open until the next symbol 0 from subcarrier 0, whose result counts it in
  ``lost_count``, and no configuration packet is taken while it is open.
- A symbol 0 that does not start at subcarrier 0, such as the rest of a PPDU after a core reset
  alone, opens no PPDU and aborts none. After a core reset inside symbol 0, the next whole PPDU has
  sequence number 1 and ``lost_count`` 0.
- An ANTENNA_ENABLE that enables an antenna, below the reference or above it, and is taken while
  the first subcarriers of a symbol 0 are on their way to the top gives a misaligned result
  (format 15, closing symbol 0). Sent a few cycles earlier the PPDU runs whole under the new value,
  and sent later it runs under the old one. The MAC side avoids all three by sending configuration
  packets between PPDUs.

Every result of the top cases that release 1.5 played is unchanged, and the partitions are release
1.5's on every layer. The three tops are new layouts of the same outlines, pins, grid and
scan chains.

Release 1.7
-----------

Release 1.7 changes one case of an ANTENNA_ENABLE taken as symbol 0 starts (interface
specification, When a configuration takes effect): a value that keeps none of the antennas that
were enabled, such as 0x02 to 0x01 or 0xF0 to 0x0F. Until release 1.6 the PPDU that it met gave no
result and was not counted, so the next result's sequence number showed no gap. It now gives a
misaligned result (format 15, closing symbol 0), as a value that enables one more antenna does, in
the same window. A receiver that swaps antennas only between PPDUs sees no difference.

Every other result of the top cases is unchanged, and the partitions are release 1.5's on every
layer. The three tops are new layouts of the same outlines, pins, grid and scan chains.

Release 1.8
-----------

Release 1.8 changes two more cases of ANTENNA_ENABLE taken as symbol 0 starts (interface
specification, Registers and When a configuration takes effect):

- Two packets back to back, the second taken while the first subcarriers that the first value
  took are still on their way to the top, such as 0x02, then 0x01, then 0x04. Until release 1.7
  the PPDU could give no result and go uncounted. It now gives a misaligned result (format 15,
  closing symbol 0) under the second packet's CONFIG_TAG, or under the first packet's where only
  the first meets symbol 0 and the second waits for the PPDU to end.
- ANTENNA_ENABLE 0 taken as symbol 0 starts. Until release 1.7 a PPDU could open on products
  taken under the old value, never close, and hold every later packet, so that only a core reset
  ended it. Now no PPDU opens while every antenna is disabled: that PPDU is neither reported nor
  counted, and the next packet is taken at the next idle point.

The core also takes no packet on the edge on which a PPDU opens. A receiver that changes
ANTENNA_ENABLE only between PPDUs sees no difference. Every other result of the top cases is
unchanged, and the partitions are release 1.5's on every layer. The three tops are new layouts of
the same outlines, pins, grid and scan chains.

1 GHz grade
===========

Release 1.5 adds a 1 GHz grade of the two-lane block, ``yass_pfc_1ghz``, with the core clock at
1.000 ns. It has the same outline, pins, pin places, keep-out, supply straps, bump points, scan
chains and spare plan as ``yass_pfc``, and its ports behave exactly as that block's; only the timing
views, the layout inside and the power differ. Its partition, ``pfc_antenna_1ghz``, is the module
``pfc_antenna`` laid out for 1.0 ns in the same 73.14 x 61.31 um outline. Both grades' partitions
carry the cell name ``pfc_antenna``, so a chip holds one grade: the two blocks' GDS files cannot be
merged into one library.

``make views LEVEL=pfc_antenna_1ghz`` and ``make views LEVEL=yass_pfc_1ghz`` write the same
seventeen files as above, named after the level. The 1 GHz partition also hands over
``pfc_antenna_1ghz_port_latency.txt``, the latency of its output registers against its view's
midpoint, on which its top balances each partition's clock pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Constraints (functional, shift)
     - ``core_clk``
     - Budgets
   * - ``yass_pfc_1ghz``
     - ``constraints/yass_pfc_1ghz.sdc``, ``constraints/yass_pfc_1ghz_shift.sdc``
     - 1.000 ns, 10 ns in shift
     - FFT 470 ps, AXI4-Stream 1,000 ps at ``mac_clk`` 2.0 ns, resets and crossings bounded to
       1,000 ps
   * - ``pfc_antenna_1ghz``
     - ``constraints/pfc_antenna_1ghz.sdc``, ``constraints/pfc_antenna_1ghz_shift.sdc``
     - 1.000 ns, 10 ns in shift
     - ``fft_*`` 670 ps, ``core_rst_n`` and ``cfg_enable`` 400 ps, ``prod_*`` and ``noise_*``
       300 ps, scan ports 600 ps in the functional mode

The partition's budgets are derived in the specification (1 GHz grade). The chip's side of the
block is unchanged: the FFTs still owe 470 ps and the sequencer 1,000 ps. A chip that builds the
1 GHz grade takes its power figures and IR drop from that grade's run (README).

Memory release
==============

The kit's ``fakeram_256x128`` has been withdrawn, and the receiver architects
should note what follows from it.

- The estimate store of each partition now uses two ``fakeram_256x64`` in
  place of one ``fakeram_256x128``. A subcarrier keeps its row, and the two
  64-bit halves of the old word now lie in two banks. Both maps are set side by
  side in the memory map.
- The partition's ports and its product latency are the same with either
  map (memory map, Product latency after the rebanking).
- The banks have one port and no write mask, so a write of the L-LTF or the
  L-SIG edge tones waits while its bank is read. The interface specification
  (Where requests meet) gives what a read returns in that case.
- No other block of the receiver can use the withdrawn macro either. Our flow
  builds from a copy of the kit without it, and a build fails if the
  synthesis or the placement netlist of either level names it.
