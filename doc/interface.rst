=======================
Interface specification
=======================

Yass-PFC takes the eight FFT streams of a Wi-Fi 7 receiver on ``core_clk``
and returns one result packet per PPDU on an AXI4-Stream master on
``mac_clk``. A second AXI4-Stream port on ``mac_clk`` writes the configuration
registers. The top, ``yass_pfc``, holds eight copies of the antenna partition
``pfc_antenna``, whose ports are given here as well because the partition is
verified and signed off on its own. The arithmetic behind the ports is in the
specification.

Ports
=====

Top
---

Port names carry the antenna number A = 0 to 7 (``fft0_valid`` to
``fft7_index``).

==================  ===  =====  ========  ================================================
Port                Dir  Width  Clock     Meaning
==================  ===  =====  ========  ================================================
``core_clk``        in   1                core clock, 850 MHz
``mac_clk``         in   1                MAC-side clock, 500 MHz, asynchronous to ``core_clk``
``core_rst_n``      in   1      async     core reset, active low
``mac_rst_n``       in   1      async     MAC-side reset, active low
``fftA_valid``      in   1      core_clk  a subcarrier is presented on antenna A
``fftA_i``          in   12     core_clk  in-phase part, two's complement
``fftA_q``          in   12     core_clk  quadrature part, two's complement
``fftA_index``      in   13     core_clk  symbol number and subcarrier number (see Stream)
``s_axis_tdata``    in   64     mac_clk   one register write per beat
``s_axis_tvalid``   in   1      mac_clk   write beat valid
``s_axis_tlast``    in   1      mac_clk   last write of a configuration packet
``s_axis_tready``   out  1      mac_clk   the block takes a beat in this cycle
``m_axis_tdata``    out  64     mac_clk   result beat
``m_axis_tvalid``   out  1      mac_clk   result beat valid
``m_axis_tlast``    out  1      mac_clk   beat 3 of a result packet
``m_axis_tready``   in   1      mac_clk   the MAC side takes the beat
``scan_en``         in   1                scan shift enable and clock-gate test enable, low in function mode
``scan_in``         in   11     shift     scan chain inputs, unused in the RTL
``scan_out``        out  11     shift     scan chain outputs, tied low in the RTL
==================  ===  =====  ========  ================================================

The scan chains are stitched after placement. Chains 0 to 9 shift on
``core_clk`` and chain 10 on ``mac_clk`` (see the integration notes).

Partition
---------

Every partition input goes straight into a flop next to its pin and every
output comes straight from a flop.

=====================  ===  =====  ========  =========================================================
Port                   Dir  Width  Clock     Meaning
=====================  ===  =====  ========  =========================================================
``core_clk``           in   1                core clock
``core_rst_n``         in   1      core_clk  registered reset copy from the top, active low, sampled by the partition's reset flop
``fft_valid``          in   1      core_clk  a subcarrier is presented
``fft_i``, ``fft_q``   in   12     core_clk  in-phase and quadrature parts, two's complement
``fft_index``          in   13     core_clk  symbol number and subcarrier number
``cfg_enable``         in   1      core_clk  antenna enabled (while it is low, the input register loads nothing)
``prod_valid``         out  1      core_clk  a product leaves the partition
``prod_index``         out  13     core_clk  ``fft_index`` of the subcarrier the product belongs to
``prod_re``            out  20     core_clk  real part of y·h*, signed
``prod_im``            out  20     core_clk  imaginary part of y·h*, signed
``prod_gain``          out  20     core_clk  \|h\|², unsigned
``noise_valid``        out  1      core_clk  a subchannel noise sum leaves the partition
``noise_subchannel``   out  4      core_clk  subchannel s of the noise sum
``noise_power``        out  24     core_clk  noise sum of subchannel s, unsigned
``scan_en``            in   1                scan shift enable and clock-gate test enable
``scan_in``            in   2      shift     scan chain inputs, unused in the RTL
``scan_out``           out  2      shift     scan chain outputs, tied low in the RTL
=====================  ===  =====  ========  =========================================================

When ``prod_valid`` is low, ``prod_index``, ``prod_re``, ``prod_im`` and
``prod_gain`` are 0, and the same holds for the noise outputs when
``noise_valid`` is low. Products of symbols 0 and 1 carry their index with
zero values.

Stream
======

``fft_index[12:10]`` is the preamble symbol number n and ``fft_index[9:0]`` the
subcarrier number k. The numbering of symbols, subcarriers, subchannels,
positions and tones is given in the specification (Data flow).

A symbol is a burst of the 896 subcarriers k = 0 to 895 in order, one per
cycle in which ``fft_valid`` is high. ``fft_valid`` may drop between any two
subcarriers. Every enabled antenna must present the same subcarrier in the
same cycle, because the top compares them (see Misaligned burst). A
subcarrier is taken when ``fft_valid`` and the registered ``cfg_enable`` are
high in the cycle before a ``core_clk`` edge on which the partition is out of
reset.

The top follows the reference antenna, the lowest one enabled. A burst starts
at the reference's first subcarrier after a close, on a change of symbol
number or at k = 0, and it closes on k = 895. A burst that never reaches
k = 895 does not close. A burst is whole when it starts at k = 0 and takes
every subcarrier in order up to k = 895. A PPDU opens on a symbol-0 burst that
starts at k = 0, and it takes each symbol it waits for, from symbol 0 on, only
from a whole burst, so every estimate and soft value that it reads was written
by it. A symbol-0 burst that starts at another k opens no PPDU and aborts
none. Symbol 7 stands for symbol 7 and every later one, and its bursts are
ignored by the top.

Partition outputs
-----------------

Each subcarrier taken leaves ``prod_valid`` with its own ``prod_index`` five
edges after the input register loads it (see Latency). The noise sum of
subchannel s leaves once per second L-LTF, on the same edge as the product of
subcarrier k = 56s + 53 of symbol 1, so the 16 sums come in the order s = 0
to 15. Every partition gives them in the same cycle, which the top relies on
when it sums them.

Configuration
=============

Packets
-------

A configuration packet is one or more ``s_axis`` beats, ``s_axis_tlast`` on the
last. Each beat writes one register.

==========  ===========================================================
Bits        Meaning
==========  ===========================================================
[31:0]      data, right-aligned (bits above the register's field are ignored)
[47:32]     register address
[63:48]     ignored
==========  ===========================================================

A beat to an unknown address is taken and ignored. It still belongs to its
packet, so a packet of unknown addresses only hands the unchanged values over
again. A register written twice in one packet keeps the later value, and a
register that a packet does not write keeps its earlier value.

Registers
---------

=======  ==================  ===========================  =======  ==============================================
Address  Name                Field                        Default  Use
=======  ==================  ===========================  =======  ==============================================
0x0000   ANTENNA_ENABLE      [7:0]                        0xFF     bit A enables antenna A, and the lowest enabled antenna is the reference
0x0001   CHANNEL_MASK        [15:0]                       0xFFFF   bit s admits subchannel s to the measures and the combining
0x0002   USIG_SECOND         [0] enable, [2:1] subblock   0, 1     decode the second U-SIG from subchannels 4u to 4u+3 on lane 1
0x0003   SOFT_OFFSET         [4:0], signed               -5        added to msb(NZ_s) to give the soft-value shift
0x0004   PUNCTURE_SHIFT      [3:0]                        3        shift of the noise in the puncture test
0x0005   CONFIG_TAG          [15:0]                       0        copied into beat 0 of every result
=======  ==================  ===========================  =======  ==============================================

When all bits of ANTENNA_ENABLE are 0, no partition sends anything and no
PPDU opens, not even on products that the partitions took under the earlier
value and that reach the top after the core has taken 0; such a PPDU is
neither reported nor counted.

When a configuration takes effect
---------------------------------

Each beat updates a staging copy on the MAC side. On the ``mac_clk`` edge
after the last beat, the whole staging copy is handed to a crossing register
and a request toggles, provided that the previous transfer has been
acknowledged. The core takes the crossing register at its first idle point,
when no PPDU is open or opens on that edge, no lane, soft-bit read or result
is busy, and no product has been at the first top register in the current or
the previous cycle. While the core is idle, its copy changes on the third ``core_clk`` edge
after the request toggles. It then toggles its acknowledge, which the MAC side
sees two ``mac_clk`` edges later.

A configuration therefore never changes while a PPDU is open. Every result
carries the CONFIG_TAG under which its PPDU ran.

ANTENNA_ENABLE reaches the partition inputs through two more registers, so a
partition's input register uses the new value from the third edge after the
core takes it. The idle point is judged at the first top register, which lies
six edges behind the input registers. If a new ANTENNA_ENABLE enables an
antenna and a symbol-0 burst starts within those cycles, the newly enabled
antenna misses the first subcarriers and the PPDU is reported as misaligned.
This holds as well for an antenna below the reference, which becomes the new
reference. The top leaves a newly enabled antenna out of the comparison, and
out of the choice of reference, until the first products that the antenna
took under the new value reach the first top register (see Misaligned
burst). While every enabled antenna is held out, the top follows as
reference the lowest antenna whose product reaches it on each edge, since all
such products were taken under earlier values, however many changes fall
within the hold.
Disabling an antenna at that moment has no effect on the result, because
symbol 0 carries no products.

``s_axis_tready``
-----------------

``s_axis_tready`` is high while the MAC side is out of reset, the core is not
seen to be in reset, and the staging copy does not hold a whole packet that is
still waiting for its hand-over. It is the AND of three registers.

- After the last beat of a packet it is low for one ``mac_clk`` cycle, the
  hand-over, when the previous transfer has been acknowledged.
- When a packet is complete while the previous transfer is still open, it is
  low until that transfer is acknowledged. A second packet sent during a PPDU
  thus holds ``s_axis_tready`` low until the PPDU has ended and the core has
  taken the first packet. With the core idle, a transfer was acknowledged
  three ``mac_clk`` cycles after its hand-over in simulation.

Results
=======

A result packet is four beats of 64 bits on ``m_axis``, with ``m_axis_tlast`` on
beat 3. Every PPDU that is opened gives one packet, except one that is
aborted, one that is dropped because the FIFO is full and one cut by a core
reset. The beats of a packet and the packets themselves may follow back to
back. While ``m_axis_tready`` is low, ``m_axis_tdata`` and ``m_axis_tlast`` hold.

=====  =======  ======================================================================
Beat   Bits     Content
=====  =======  ======================================================================
0      [63:0]   status, see below
1      [23:0]   the 24 L-SIG bits, 0 until L-SIG is decoded
2      [51:0]   the signal field decoded after L-SIG (48 bits for HT-SIG and VHT-SIG-A, 52 for HE-SIG-A and U-SIG), 0 if none
3      [51:0]   the second U-SIG when ``usig2_valid`` is set, else 0
=====  =======  ======================================================================

Bits above a field are 0. Bit i of a field is its i-th decoded bit, the first
transmitted being bit 0.
Beat 2 holds the field whichever lane decoded it, so an HT-SIG, which lane 1
decodes, is reported there too. The one-lane build (``yass_pfc_one_lane``)
decodes in two slots of one lane where the two-lane build uses two lanes, and
its packets are the same.

=======  ==================  ==========================================================
Bits     Field               Meaning
=======  ==================  ==========================================================
[3:0]    format              format code, see below
[4]      ``lsig_parity_ok``  L-SIG was decoded and its parity passed
[5]      ``sig_crc_ok``      the CRC of the field in beat 2 passed
[6]      ``rep``             the L-SIG repetition test passed on symbol 3
[7]      ``qbpsk3``          symbol 3 was QBPSK
[8]      ``qbpsk4``          symbol 4 was QBPSK
[9]      ``qbpsk5``          symbol 5 was QBPSK
[10]     ``misaligned``      the PPDU was closed by a misaligned burst
[11]     ``usig2_valid``     the second U-SIG was decoded
[12]     ``usig2_crc_ok``    the second U-SIG passed its CRC
[15:13]  closing symbol      the symbol whose close produced the result
[31:16]  punctured mask      subchannels found punctured on symbol 2
[39:32]  ``lost_count``      results lost since the previous packet was written
[47:40]  sequence number     PPDUs opened since the core reset, modulo 256
[63:48]  ``config_tag``      CONFIG_TAG under which the PPDU ran
=======  ==================  ==========================================================

A flag or field that belongs to a step the PPDU did not reach is 0.

====  ============
Code  Format
====  ============
0     NON_HT
1     HT_MF
2     VHT
3     HE_SU
4     HE_ER_SU
5     HE_MU
6     HE_TB
7     EHT_MU
8     EHT_TB
15    INVALID (L-SIG parity failure or misaligned burst)
====  ============

``lost_count`` counts the results dropped because the FIFO was full and the
PPDUs aborted by a new symbol 0, since the previous packet was written to the
FIFO. It saturates at 255 and is cleared by a core reset. The sequence number
counts every PPDU opened, aborted ones included, and the first PPDU after a
core reset is number 1. A gap in the sequence number therefore shows a lost
result, and a jump back to 1 a core reset.

Resets
======

Each reset pin is asynchronous and active low. It asserts inside the block
two or three edges of the receiving clock after it falls, never
combinationally. The core domain adds two distribution edges, so the
partitions and the top's own core logic enter and leave reset on the same
edge.

Width and spacing
-----------------

- A reset must be held low for at least 16 cycles of the slower clock
  (16 ``mac_clk`` cycles, 32 ns in function mode).
- At power-up both pins must be low together for at least that width. They
  may then rise in either order.
- A reset of one domain alone must begin at least four ``mac_clk`` cycles
  (8 ns) after the other pin has risen, and end at least as long before it
  falls. Pins that are low together for a shorter time can clear one side of
  the result FIFO without the other.

First cycles after a reset
--------------------------

E0 is the first edge at which the first stage of a reset synchronizer samples
its pin high. When the pin rises clear of an edge, that is the first edge of
the synchronizer's clock after the rise. A rise too close to an edge can move
E0 one edge later.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Event
     - Clock
     - First cycle
   * - ``core_rst_n`` rises
     - core_clk
     - the subcarrier sampled at E6 is the first taken, and one sampled at E5
       is ignored
   * - ``mac_rst_n`` rises, or the later pin of a joint reset rises
     - mac_clk
     - ``s_axis_tready`` and ``m_axis_tvalid`` may be high from E4, so the
       first transfer on either port is at E5
   * - ``core_rst_n`` rises while the MAC side runs
     - mac_clk
     - ``s_axis_tready`` is high from E3 (first beat at E4), or from E4 when a
       whole packet waits in the staging copy

At the partition pins, the first subcarrier taken is the one sampled on the
edge after the first edge that samples ``core_rst_n`` high. The top's register
in front of each partition accounts for E4 and the partition's reset flop for
E5.

After a MAC reset alone, ``s_axis_tready`` also waits for a transfer that was
open when the reset came, until the core has taken it at its next idle point. ``m_axis_tvalid`` rises only when a committed
packet is waiting.

Core reset alone
----------------

- The open PPDU is discarded without a result and is not counted. The lanes,
  measures, noise sums, sequence number and ``lost_count`` are cleared, and
  the core's configuration returns to the defaults.
- The FIFO keeps every committed packet and the MAC side keeps sending them.
- While the core is in reset, the FFT inputs are ignored, the partitions'
  outputs are 0 and ``s_axis_tready`` is low. ``m_axis`` runs on.
- After the reset the MAC side hands over once by itself the last whole
  packet, or a whole packet that was waiting in the staging copy. The core takes it at its first idle point. In simulation over a sweep
  of clock phases this was at ``core_clk`` edge E9 to E11, before the products of a burst
  starting at E6 reach the first top register. A packet cut by the reset is
  completed after it and applied as usual.
- The estimate and soft-bit memories are not cleared. Every word is written
  by a PPDU before that PPDU reads it.
- The rest of a PPDU cut by the reset gives no result and is not counted. A
  symbol 0 whose subcarrier 0 the core does not take, because it came before
  E6, opens no PPDU, so the core stays idle through the rest of that PPDU and
  the next PPDU has sequence number 1 and ``lost_count`` 0.

MAC reset alone
---------------

- The staging copy returns to the defaults, and the defaults are handed to
  the core as a packet, so the core also returns to them at its next idle
  point. A configuration packet cut by the reset is lost.
- The FIFO keeps its packets and its read count. The packet that was being
  sent restarts at beat 0, so the MAC side must drop any beats it took before
  the reset. A beat taken before the reset acts counts as taken, so a packet
  whose last beat was taken then is not sent again.
- The core runs on. Results keep being written, and a result that does not fit
  is dropped and counted.
- While the MAC side is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
  low. ``m_axis_tdata`` and ``m_axis_tlast`` keep their last values.

Joint reset
-----------

Both FIFO counts are cleared only when each side sees both resets at once,
so a joint reset empties the FIFO. Everything else is cleared as in the two
single resets, and the configuration is at its defaults on both sides.

Where requests meet
===================

Soft-bit bank reads
  Each soft-bit bank has one read port, and a lane reads one word from each
  bank per trellis step. The two lanes read in the same cycle only when they
  decode the same symbol on the same axis, which only the two U-SIG subblocks
  do. They then ask for the same words and both receive them. In every other
  case at most one lane reads in a cycle. An assertion in the soft-bit store
  fails any cycle in which the two lanes ask one bank for different addresses.
  With one lane there is a single feed, and the second U-SIG subblock reads
  the same words again in the 26 cycles after the first subblock's reads.

Soft-bit write and read on one address
  These never meet. A job reads a symbol only after the symbol has closed.
  Its first read can fall on the edge that writes the symbol's last soft
  value, but that value belongs to tone 49 or 51 of subchannel 15, and the
  first step of a job reads tones 0 to 5. The following symbols write other
  slots. A real-axis slot is written again three symbols later and an
  imaginary-axis slot not again in the same PPDU, while a job ends within
  about 110 cycles (about 160 with one lane).

Estimate store during the second L-LTF and symbol 2
  A bank is never read and written in one cycle. The read goes first, because
  its latency is fixed, and a write waits in its bank's held register until a
  cycle in which that bank is not read. A read returns the word as stored
  before any write still held for it. During the second L-LTF every word is
  read once before its smoothed value is written. During symbol 2 an
  edge-tone word is written after both of its subcarriers have been read, so
  the symbol-2 products of tones -28, -27, 27 and 28 use the zero written
  during the second L-LTF and are 0. Symbols 3 and later use the estimates
  from L-SIG.

Full result FIFO
  The FIFO holds four packets. A slot is freed when the last beat of its
  packet has been taken and the read count has crossed to the core. Space is
  checked when a result is ready. A result that does not fit is dropped
  whole, nothing of it is written, and it is counted in ``lost_count`` of the
  next packet written. The core never stalls.

Configuration during a PPDU
  The packet waits on the MAC side as described under Configuration and is
  applied between PPDUs.

New symbol 0 during an open PPDU
  The open PPDU is aborted without a result, ``lost_count`` of the next
  packet counts it, and the new PPDU opens with the next sequence number. A
  lane still running for the aborted PPDU finishes and its output is ignored.
  A symbol 0 that starts in the cycle in which a result would be queued
  aborts that PPDU too.

Misaligned burst
  A burst is misaligned when, in any of its cycles, an enabled antenna's
  ``prod_valid`` differs from the reference's, or its ``prod_index`` differs
  while the reference's is valid, and likewise for ``noise_valid`` and
  ``noise_subchannel``, or when a newly enabled antenna joins the comparison
  inside it. A noise mismatch between bursts counts against the next one.
  The soft-bit writes of the burst stop from the mismatch on. When the burst
  closes, an open PPDU closes with format 15, ``misaligned`` set and the
  burst's symbol as closing symbol, and the misaligned burst's own
  measures (the punctured mask on symbol 2, ``rep`` and ``qbpsk3`` on symbol 3,
  ``qbpsk4``, ``qbpsk5``) are reported as 0. The rest of the PPDU is ignored
  until the next symbol 0. A close in the cycle in which the L-SIG result
  arrives comes first, so the result reports no L-SIG (beat 1 and
  ``lsig_parity_ok`` are 0). Bursts of symbol 7 and bursts outside a PPDU give
  no result.

A PPDU whose next expected symbol, from symbol 0 on, never closes stays open
until a symbol 0 aborts it, and no configuration is taken meanwhile.

Latency
=======

Product latency
  A partition's input register loads a subcarrier on edge E and its product
  leaves the output register loaded on edge E+5, for every subcarrier, both
  banks and both halves of a word, with or without gaps. Symbols 0 and 1 take
  the same path. The partition bench reports it as ``product_latency_cycles``.

Decision latency
  The definition and the bound are in the specification (Decision latency).
  The top bench counts ``core_clk`` cycles from the cycle in which subcarrier
  895 of the closing symbol is presented at the FFT inputs to the cycle in
  which ``m_axis_tvalid`` rises for its result, with ``m_axis_tready`` high,
  and reports the largest as ``decision_cycles``.

The reset numbers above, the noise alignment and the configuration timing
were checked by simulating the RTL with small throwaway benches. Metastable cases, in which a synchronizer takes one
edge more, were reasoned from the RTL and not simulated.
