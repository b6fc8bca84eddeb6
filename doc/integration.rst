=================
Integration notes
=================

Yass-PFC is delivered as one hard block, ``yass_pfc``, that holds eight placed
copies of the hardened antenna partition ``pfc_antenna``. It sits between the
eight FFTs and the MAC-side sequencer of the receiver. These notes list what
the chip has to provide and what it receives. The ports and their behaviour
are given in the interface specification and the design in the
specification.

Clocks
======

=============  ==========  ==========  ==============================================
Clock          Function    Shift       Notes
=============  ==========  ==========  ==============================================
``core_clk``   1.176 ns    10 ns       FFT streams, partitions, decoding
``mac_clk``    2.000 ns    10 ns       AXI4-Stream ports, asynchronous to ``core_clk``
=============  ==========  ==========  ==============================================

Both clocks enter on the north edge. The block's own tree balances its flops
against the clock pins of the partitions. Every path between the two clocks
ends at a synchronizer or at data that a synchronized handshake holds still.
The constraints bound each such path to one ``core_clk`` period and drop its
hold check, and the chip's constraints must treat the clocks as asynchronous
in the same way.

Resets
======

Each domain has its own asynchronous, active-low reset, ``core_rst_n`` and
``mac_rst_n``. Inside the block each pin goes to two synchronizers, one per
clock, so the pins need no timing relation to either clock. The constraints
bound each pin to one ``core_clk`` period from the pin to its synchronizers.

- At power-up both resets are held low together for at least 16 ``mac_clk``
  cycles and released in either order.
- A reset of one domain alone is also held for at least 16 ``mac_clk``
  cycles and is kept at least four ``mac_clk`` cycles away from a reset of the
  other domain.

The interface specification (Resets) gives what each reset keeps and the
first cycle in which each port works after it. The partitions' resets come
from the top, so the chip never drives them.

Port budgets
============

The budgets are taken from the mean clock arrival at the block's registers.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

==================================  ========  ===================================================
Ports                               Clock     Budget outside the block
==================================  ========  ===================================================
``fftA_*``                          core_clk  470 ps input delay
``s_axis_*``, ``m_axis_tready``     mac_clk   1,000 ps input delay
``m_axis_*``, ``s_axis_tready``     mac_clk   1,000 ps output delay
``scan_en``                         core_clk  600 ps input delay
``scan_in``, ``scan_out``           core_clk  600 ps in function mode, 4,000 ps in shift (chain 10 on ``mac_clk``)
``core_rst_n``, ``mac_rst_n``                 one ``core_clk`` period from the pin to the synchronizers, no hold check
==================================  ========  ===================================================

The partition's own budgets of 600 ps on each side of its registers are
internal to the block. They are derived in the specification (Port budgets).

Pins and keep-out
=================

Signal pins are on M4 and M5 and the supply pins on the M9 straps.

- The FFT pins are on the south edge, west to east in antenna order, each
  antenna's pins under its own partition. Column c holds antenna 2c in the
  south row and antenna 2c+1 in the north row, and the pins of antenna 2c take
  the west half of the column and those of antenna 2c+1 the east half.
- The clock, reset, AXI4-Stream and scan pins are on the north edge, west of
  the keep-out.

A 30 x 30 um keep-out in the north-east corner is left for the chip's process
and thermal monitor. The block places no cells there and keeps its wiring on M1
to M5 out of it.

Power
=====

The block has one supply, VDD and VSS. The partitions carry their own rails
and M5 and M6 straps with supply pins on M6, and the top ties them to its M7,
M8 and M9 straps. The chip feeds the block on the M9 straps at its bumps. The
IR-drop limits below assume feed points on a 50 um pitch, each the length of
M9 strap under a 16 um pad, so a sparser bump plan over the block would need
the drop analysed again.

The static IR-drop limit of 3% per rail is split as 1.0% inside a partition
and 2.0% in the top, from the feed points to the partitions' supply pins,
because the drops add.

Views handed over
=================

===============  =============================================  ===================
Level            View                                           Corners or modes
===============  =============================================  ===================
``pfc_antenna``  GDS
``pfc_antenna``  abstract LEF
``pfc_antenna``  timing view (Liberty)                          SS, TT, FF
``pfc_antenna``  netlist and SPEF
``pfc_antenna``  SDC                                            ``func``, ``shift``
``yass_pfc``     GDS with the partitions merged in
``yass_pfc``     netlist and SPEF
``yass_pfc``     SDC                                            ``func``, ``shift``
===============  =============================================  ===================

The SRAM and register-file macros come with the kit and only have typical
timing views, so we take 10% on-chip variation on them.

``make views LEVEL=pfc_antenna`` writes the partition's views into
``build/pfc_antenna/views/`` from its final database, one session a corner
and from constraints without the port driving cells, so that each view keeps
its own corner's clock-to-output. The top's GDS, netlist and SPEF come from
``make final LEVEL=yass_pfc``.

Scan
====

The block has 11 full-scan chains, stitched by location after placement. All
flops are scanned except the first two stages of each synchronizer. Each chain
stays in one clock domain.

=========  ========  ==================================================
Chain      Clock     Flops
=========  ========  ==================================================
0 to 7     core_clk  both chains of partition ``u_antennaA``, joined (A = chain number)
8          core_clk  the west half of the top's own ``core_clk`` flops
9          core_clk  the east half of the top's own ``core_clk`` flops
10         mac_clk   the top's ``mac_clk`` flops
=========  ========  ==================================================

``scan_en`` high selects shift, at 100 MHz on both clocks, and it also drives
the test enable of every clock gate, so the gated flops shift as well. In
function mode ``scan_en`` must be held low. Each scan input is loaded from the
previous flop's inverted output, so every stage inverts the shifted data and
the pattern generator must be told. In the RTL ``scan_out`` is tied low and
``scan_in`` is unused, so scan cannot be simulated before layout.

Memory release
==============

The kit's ``fakeram_256x128`` has been withdrawn, and the receiver architects
should note what follows from it.

- The estimate store of each partition now uses two ``fakeram_256x64`` in
  place of one ``fakeram_256x128``. A subcarrier keeps its row, and the two
  64-bit halves of the old word now lie in two banks. Both maps are set side by
  side in the memory map.
- The partition's ports and its product latency are the same with either
  map.
- The banks have one port and no write mask, so a write of the L-LTF or the
  L-SIG edge tones waits while its bank is read. The interface specification
  (Where requests meet) gives what a read returns in that case.
- No other block of the receiver can use the withdrawn macro either. Our flow
  builds from a copy of the kit without it, and a build fails if the
  synthesis or the placement netlist of either level names it.
