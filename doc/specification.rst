=======================
Yass-PFC specification
=======================

Yass-PFC classifies the format of each received PPDU and decodes its signal
fields for an eight-antenna Wi-Fi 7 access-point receiver. It sits between the
eight per-antenna FFTs and the MAC-side sequencer, and is built on ASAP7 as two
hardened levels:

- ``pfc_antenna``, the antenna partition, laid out once and placed eight times.
  It estimates the channel from the two L-LTF symbols, smooths and stores the
  estimates, estimates the noise per 20 MHz subchannel and forms the combining
  products y·h* and \|h\|² for every later symbol.
- ``yass_pfc``, the top. It sums the eight antennas, measures BPSK against QBPSK
  energy, the L-SIG repetition and the energy of each subchannel, writes soft
  bits, decodes the signal fields on two Viterbi lanes, checks parity and CRC,
  picks the format and sends one result packet per PPDU to the MAC side.

The core runs on ``core_clk`` at 850 MHz (1.176 ns). The AXI4-Stream ports run
on ``mac_clk`` at 500 MHz, asynchronous to the core. Ports, registers, packet
formats and reset behaviour are given in the interface specification; the
memory organisation is in the memory map. This document is the plan: data
flow, arithmetic, decoding, timing budgets, floorplan, clocking and power.

Data flow
=========

A PPDU preamble reaches every partition as bursts of 896 subcarriers, one per
cycle. ``fft_index[12:10]`` carries the preamble symbol number n and
``fft_index[9:0]`` the subcarrier number k.

.. list-table::
   :header-rows: 1

   * - n
     - Symbol
   * - 0, 1
     - L-LTF, first and second
   * - 2
     - L-SIG
   * - 3 to 6
     - the symbols after L-SIG (RL-SIG, HT-SIG, VHT-SIG-A, HE-SIG-A, U-SIG)
   * - 7
     - symbol 7 and every later one (ignored by the top)

Subcarriers are numbered in frequency order, 56 to each of the 16 subchannels:
subchannel s = k div 56 and position j = k mod 56. Position j carries tone
t = j - 28 for j < 28 and t = j - 27 otherwise, so a subchannel holds tones -28
to -1 and 1 to 28 and DC is not streamed. The legacy tones -26 to 26 are
positions 2 to 53; the edge tones -28, -27, 27 and 28 are positions 0, 1, 54
and 55. Pilots are tones ±7 and ±21. The FFTs remove any per-subchannel phase
rotation, so every subchannel carries the 20 MHz legacy structure.

The L-LTF symbols arrive at least 2,720 cycles apart and the signal symbols at
least 3,400 cycles apart (first subcarrier to first subcarrier). ``fft_valid`` may drop between
any two subcarriers. The eight FFTs share one timing reference, so all eight
streams carry the same subcarrier in the same cycle.

Data tones
----------

Two data-tone lists are used. The 48-tone list (L-SIG, HT-SIG, VHT-SIG-A) holds
the legacy tones without DC and pilots, in ascending order, index e = 0 to 47.
The 52-tone list (HE-SIG-A, U-SIG) adds the four edge tones, index d = 0 to 51.
A legacy data tone has d = e + 2, and the edge tones are d = 0, 1, 50 and 51.

Antenna partition
=================

Every input and output of the partition is registered next to its pin. The
input register loads a subcarrier when ``fft_valid`` and the registered
``cfg_enable`` are high and the partition is out of reset. Below, y is the
input (12-bit I and Q) and ys = y · L(t) is the input with the L-LTF sign of its
tone removed (both parts negated where L(t) = -1). L(t) is the standard 20 MHz
L-LTF sequence and is zero on the edge tones.

Estimate store
--------------

The estimates of 896 subcarriers at 32 bits (16-bit I and Q) are held in two
``fakeram_256x64`` single-port macros, one word per pair of subcarriers. Word
p holds subcarriers 2p and 2p+1 and lies in bank p mod 2 at row p div 2. The
store is described in the memory map.

A bank is enabled only for the accesses that the memory map gives for each
symbol (Access pattern), so an idle partition leaves both banks off. The
second L-LTF reads each word once per burst, for the first of its subcarriers
to be taken, and every later symbol reads the word of every subcarrier taken,
each read in the cycle after the input register loads the subcarrier. Any
other access is a fault even where it returns the same data, such as a second
read of a word during the second L-LTF.

First L-LTF
-----------

The raw value r = ys (sign-extended to 16 bits) of every legacy tone is
written, and zero for the edge tones. One word is written for every two
subcarriers, so each bank is written once every four cycles.

Second L-LTF: averaging and smoothing
-------------------------------------

Each word is read back and the two symbols are summed, a = r + ys (14 bits). A
five-tap symmetric filter smooths the sums across the 52 legacy tones of each
subchannel, taken in tone order with DC skipped (filter index i = j - 2). At
the ends the weight of each missing tap is added to the centre tap, so every
weight set sums to 16:

.. list-table::
   :header-rows: 1

   * - i
     - Weights on a[i-2] .. a[i+2]
   * - 0
     - -, -, 11, 4, 1
   * - 1
     - -, 4, 7, 4, 1
   * - 2 to 49
     - 1, 4, 6, 4, 1
   * - 50
     - 1, 4, 7, 4, -
   * - 51
     - 1, 4, 11, -, -

The estimate is h = S >>> 2 (arithmetic shift), which equals eight times the
weighted mean of the per-symbol value, and overwrites the raw value. The edge
tones are written as zero. The weights are small constants, so the filter is a
shift-add network with carry-save accumulation, as in *RNS implementation of
FIR filters based on distributed arithmetic using field-programmable logic*
(section on distributed arithmetic with constant coefficients). During this
symbol each bank sees one read and one write in every four cycles and never
both in one cycle.

Noise estimate
--------------

For every legacy tone the squared difference of the two L-LTF symbols,
P = (ys1 - r)² summed over I and Q, is accumulated over the 52 legacy tones of
each subchannel. ``noise_power`` = sum >> 8 (24 bits) is sent once for each
subchannel, in order s = 0 to 15, during the second L-LTF.

Edge tones from L-SIG
---------------------

The L-LTF carries nothing on tones ±27 and ±28, which HE-SIG-A and U-SIG use
for data. L-SIG carries the known values -1, -1, -1 and +1 on tones -28, -27,
27 and 28, so during symbol 2 their estimates are h = (y · v(t)) << 3, on the
same scale as the smoothed estimates. Positions 0 and 1 form word 28s (bank 0)
and positions 54 and 55 form word 28s + 27 (bank 1). Each such word is written
whole in a cycle in which its bank is not read. This keeps the noise of the
empty L-LTF edge tones out of the filter (design review finding DR-1).

Products
--------

For every subcarrier of symbols 2 and later the estimate h of the subcarrier
is read and the partition sends

- ``prod_re`` = (yI·hI + yQ·hQ) >>> 8 and ``prod_im`` = (yQ·hI - yI·hQ) >>> 8,
  20-bit signed,
- ``prod_gain`` = (hI² + hQ²) >> 10, 20-bit unsigned.

Subcarriers of symbols 0 and 1 leave with ``prod_valid``, ``prod_index`` and
zero products, so the top sees every burst. The read is issued in the cycle
after the input register and the product leaves the output register four
cycles after the read, five after the input register. Both banks and both
halves of a word take the same path, so every subcarrier has the same latency.
The partition bench measures it as ``product_latency_cycles``.

Reset
-----

The partition's reset flop samples ``core_rst_n`` on every edge, and a low
sample of any length resets the partition, a single cycle included. Let the
flop sample the pin low on edges r to r + L - 1. Subcarriers sampled on edges
r + 1 to r + L are not taken, and those taken on edges r - 4 to r are in
flight and give no product. Subcarriers taken up to edge r - 5 leave as usual,
and the first one taken after the reset is sampled on edge r + L + 1.

The store keeps its words, but store writes and noise terms in flight are
lost. A reset during symbols 0 to 2 therefore leaves that PPDU's estimates
and noise sums undefined, and the next PPDU writes them anew.

Top data path
=============

Sums and soft values
--------------------

The top registers every partition output once and sums the eight antennas in
a carry-save adder tree of two stages: RE = Σ ``prod_re`` and IM = Σ
``prod_im`` (23-bit signed) and G = Σ ``prod_gain`` (23-bit unsigned). A
disabled antenna sends zeros, so the tree sums all eight unconditionally. The
noise of each subchannel, NZ_s = Σ ``noise_power`` (27 bits), is held in 16
registers.

Soft values are scaled by the subchannel's noise with a shift:
sh = clamp(msb(NZ_s) + SOFT_OFFSET, 0, 31), where msb(x) is the index of the
highest set bit and msb(0) is 0. The real-axis soft value is clamp(RE >>> sh, -7, 7) and the
imaginary-axis value clamp(IM >>> sh, -7, 7), each a 4-bit two's-complement
nibble. A positive value stands for coded bit 1.

Alignment
---------

The lowest enabled antenna is the reference. In any cycle in which an enabled
antenna's ``prod_valid``, ``prod_index``, ``noise_valid`` or
``noise_subchannel`` differs from the reference's, the burst is misaligned. A
misaligned burst is not combined: the PPDU closes with a result that reports
it, and the rest of the PPDU is ignored.

Measurements
------------

Let M be the configured channel mask without the punctured subchannels.

- BPSK against QBPSK, for symbols 3 to 6: E_re(n) and E_im(n) are the sums of
  \|RE\| and \|IM\| over the 48 legacy data tones of the subchannels in M. The
  symbol is QBPSK when E_im(n) > E_re(n).
- Puncture, from symbol 2: E_s is the sum of G over the 52 legacy tones of
  subchannel s. A subchannel of the channel mask is punctured when
  E_s < NZ_s << PUNCTURE_SHIFT.
- L-SIG repetition, on symbol 3: the decoded L-SIG is encoded and interleaved
  again, giving the sign c(e) = ±1 that L-SIG put on each legacy data tone.
  The correlation Σ c(e) · RE over the subchannels in M and the 48 tones
  passes when 4 · corr > 3 · E_re(3).

Soft-bit store
--------------

Each data tone's two soft values are written to the soft-bit store, two
``fakeregfile_128x64`` macros with a write mask. A word holds one data tone of
one symbol and axis for all 16 subchannels, a nibble each, and is written a
nibble at a time. The real axis of symbols 2 to 6 takes three rotating slots
(slot n mod 3), so symbols 4, 5 and 6 are all held when the HE ER SU job
closes. The imaginary axis of symbols 3 and 4 takes two slots. A 52-entry
table gives the bank of each tone's real-axis word; the imaginary-axis word of
a tone goes to the other bank, so both axes of a tone are written in one cycle.
In the table the two coded bits of every trellis step lie in different banks
under both interleavers, so a lane reads one word from each bank per step.
A job therefore reads both banks in each of its 24 or 26 steps, in
consecutive cycles, and the two U-SIG lanes share those reads. No bank is read
outside a job. The table, the slot rotation and the address map are in the
memory map.

Decoding
========

Each Viterbi lane decodes the rate-1/2, K = 7 code with generators 133 and 171
(octal). Both interleavers are the standard BPSK ones: the 48-tone interleaver
sends coded bit k to tone e = 3 (k mod 16) + k div 16, and the 52-tone
interleaver (13 columns, 4 rows) sends coded bit k to tone d = 4 (k mod 13) +
k div 13.

Combining and branch inputs
---------------------------

For trellis step m a lane reads the words of coded bits 2m and 2m+1 and sums
the nibbles of the subchannels that its hypothesis selects (8-bit sum). The
3-bit branch input is b = sign(sum) · min(3, \|sum\| >> 1). Combining and branch
metrics take two cycles.

Add-compare-select
------------------

The encoder state holds the last six input bits, the most recent as bit 5.
For input x from state s the coded bits are A = x ⊕ s[4] ⊕ s[3] ⊕ s[1] ⊕ s[0]
(133) and B = x ⊕ s[5] ⊕ s[4] ⊕ s[3] ⊕ s[0] (171), sent A first, and the next
state is (x << 5) | (s >> 1). The branch metric for expected bits (cA, cB) is
(cA ? 3 - bA : 3 + bA) + (cB ? 3 - bB : 3 + bB), from 0 to 12, lower being
better.

Path metrics are 8 bits and wrap. For next state s' the predecessors are
p0 = (s' mod 32) << 1 and p1 = p0 + 1. With candidates c0 and c1 (metric plus
branch metric, modulo 256), p1 wins exactly when (c1 - c0) mod 256 ≥ 128;
on equal candidates p0 wins. The decision bit of s' is 1 when p1 wins. A
codeword starts with metric 0 in state 0 and 32 in every other state. The
spread of the metrics stays below 72 once all states are reached and below 92
before, so a candidate difference never reaches 128 and no normalisation is
needed. All 64 states are updated in one cycle.

Survivor memory and traceback
-----------------------------

Each step's 64 decisions are written as one row of the lane's
``fakeregfile_64x64``; a codeword has at most 52 steps. After the tail bits the
traceback starts in state 0 and runs one step per cycle: the row of step m is
read, the decision of the current state is selected (a 64-to-1 select) and the
predecessor ((state mod 32) << 1) | decision becomes the next state. The
decoded bit of step m is bit 5 of the state after step m. The first step
waits one cycle for the last decision word, so 52 steps take 53 cycles.

The survivor memory is read only for a word that a later step uses. Its read
enable, which also enables the gate of its read clock, is held low in the
traceback's last step, so an N-step codeword reads rows N - 2 down to 6 and the
read clock rises only for those reads. The lane of the one-lane build reads the
same rows. The reads of each codeword and PPDU are listed in the memory map.

Jobs
----

A 48-tone symbol gives 24 trellis steps and a 52-tone symbol 26. A codeword of
two symbols is decoded as two segments, and its path metrics and survivor rows
are kept between them. The measurements of each symbol pick the hypotheses, so
a lane only decodes what the earlier symbols still allow. Lane 0 and lane 1
run together only on the two U-SIG subblocks, which close on the same symbol
and axis and so share every read; no other pair of jobs runs at once. The
one-lane build runs the same jobs in turn (One-lane build).

.. list-table::
   :header-rows: 1

   * - Closing symbol
     - Condition
     - Job or decision
   * - 2
     - always
     - lane 0: L-SIG, 24 steps, real axis
   * - 2
     - L-SIG parity fails
     - result INVALID
   * - 2
     - RATE other than 6 Mb/s
     - result non-HT
   * - 3
     - symbol 3 QBPSK
     - lane 1: HT-SIG first half, imaginary axis
   * - 3
     - BPSK, no repetition
     - lane 0: VHT-SIG-A first half, real axis
   * - 3
     - BPSK, repetition
     - none
   * - 4
     - HT path
     - lane 1: HT-SIG second half (imaginary), CRC-8, HT-MF or non-HT
   * - 4
     - VHT path, symbol 4 QBPSK
     - lane 0: VHT-SIG-A second half (imaginary), CRC-8, VHT or non-HT
   * - 4
     - VHT path, symbol 4 BPSK
     - result non-HT
   * - 4
     - repetition
     - lane 0: HE-SIG-A or U-SIG first half, 26 steps, real axis; lane 1 on
       the second U-SIG subblock when configured and LENGTH mod 3 = 0
   * - 5
     - repetition, symbol 5 QBPSK, LENGTH mod 3 = 1
     - HE ER SU: the symbol-5 job is dropped
   * - 5
     - repetition otherwise
     - second half, 26 steps, real axis, CRC-4, format
   * - 6
     - HE ER SU
     - lane 0 second half on symbol 6, CRC-4, HE ER SU or non-HT

The lanes combine the subchannels of M. For U-SIG, lane 0 combines the first
80 MHz subblock (subchannels 0 to 3) and lane 1 the configured second subblock,
each within M.

Checks and format decision
==========================

Bit i of a field is its i-th decoded bit, the first transmitted being bit 0.

- L-SIG (24 bits): RATE in bits 0 to 3, LENGTH in bits 5 to 16 (bit 5 least
  significant), even parity over bits 0 to 17. 6 Mb/s is RATE 1, 1, 0, 1.
- HT-SIG and VHT-SIG-A (48 bits): CRC-8 over bits 0 to 33 in bits 34 to 41.
- HE-SIG-A and U-SIG (52 bits): the four high bits of the same CRC over bits 0
  to 41, in bits 42 to 45.

The CRC is the HT-SIG one: generator x⁸ + x² + x + 1, register preset to ones,
message bits fed in order, the ones' complement of the register sent with its
high bit first.

After a repetition, LENGTH mod 3 separates the formats: 0 is EHT (U-SIG),
1 is HE SU, HE ER SU or HE TB, and 2 is HE MU. A passing U-SIG is EHT TB when
its UL/DL bit (bit 6) is 1 and its PPDU type (bits 26 and 27) is 0, and EHT MU
otherwise. A passing HE-SIG-A with LENGTH mod 3 = 1 is HE SU when its format
bit (bit 0) is 1 and HE TB otherwise; HE ER SU is the symbol-6 path. A failing
CRC gives non-HT with the CRC flag clear.

Every outcome has a closing event that always arrives: a RATE other than
6 Mb/s or a failing L-SIG parity closes on symbol 2, every HT, VHT and non-HT
decision at 6 Mb/s closes on symbol 4 (a 6 Mb/s PPDU has at least two data
symbols), HE and EHT close on symbol 5 and HE ER SU on symbol 6. A PPDU is
open from the first subcarrier of its symbol 0 at the top until its result is
queued. A new symbol 0 that arrives while a PPDU is open aborts it, and the
abort is counted in the next result.

Decision latency
================

The decision latency runs from the last subcarrier of the closing symbol at a
partition input to ``m_axis_tvalid`` for its result, with ``m_axis_tready``
high. The bound is 120 core cycles with two lanes and 200 with one (One-lane
build). The worst case is the HE
and EHT closure on symbol 5 (the HE ER SU closure on symbol 6 is the same
path):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - partition input register to product output register
     - 5
   * - partition output to the first top register
     - 1
   * - adder tree
     - 2
   * - demapping and noise scaling
     - 2
   * - store write and read-back of the last tone
     - 2
   * - subchannel combining and branch metrics
     - 2
   * - 26 add-compare-select steps of symbol 5
     - 26
   * - 52 traceback steps, the first waiting for the last decision word
     - 53
   * - CRC, field parse and format
     - 3
   * - FIFO write and crossing to ``m_axis_tvalid`` (4 ``mac_clk`` cycles)
     - 8
   * - total
     - 104

The lane is faster than the table in two places. The decision of the last step comes straight
from the compare of state 0, and the first six steps only lead back to the start state, so a
52-step traceback reads rows 50 down to 6 and takes 46 cycles. The FIFO crossing took 3
``mac_clk`` edges in every bench run. The workload measured 94 cycles.

The sustained workload measures it as ``decision_cycles`` and the longest time
from a symbol's first subcarrier to the result it closes as
``symbol_busy_cycles`` (at most 2,720, the L-LTF spacing).

One-lane build
==============

The sizing parameter ``DECODERS`` (1 or 2, default 2) sets the number of Viterbi lanes. The
derivative ``yass_pfc_one_lane`` is the same top module built with the define
``YASS_PFC_ONE_LANE``, which sets ``DECODERS`` to 1. Ports, clocks, modes, scan chains, the
soft-bit store, the four top macros and the partition are those of the two-lane build, and the
decision bound is 200 cycles.

Slots
-----

The single lane holds two codewords, each in a slot of its own. Slot s has its own 512 bits of
path metrics behind a clock gate of their own, its own survivor memory (the ``fakeregfile_64x64``
that lane s has in the two-lane build), its own next-row counter and its own 52-bit result register.
A job of the job table that names lane l runs in slot l, so the checks, the format decision and
the result packet read slot 0 where they read lane 0 and slot 1 where they read lane 1. L-SIG,
VHT-SIG-A, HE-SIG-A, the first U-SIG subblock and HE ER SU run in slot 0, and HT-SIG and the
second U-SIG subblock in slot 1.

Only the two U-SIG subblocks put two codewords in the lane at once, because symbol 3 picks either
HT or VHT. Between symbols 4 and 5 slot 0 holds rows 0 to 25 of survivor memory 0 and slot 1 rows
0 to 25 of survivor memory 1, each with its own path metrics. A step of one slot never writes the
other slot's metrics or memory, and only a first-segment start of the same slot or a core reset
loads a slot again.

Schedule
--------

The scheduler has one read feed. A job for both lanes loads slot 0 with the first subblock's mask
and keeps the second subblock's. In the cycle of slot 0's last read the feed reloads itself for
slot 1 with the kept mask, so slot 1's 26 reads of the same symbol, axis and tones follow with no
gap. Each read carries its slot, its mask, an end-of-segment flag and the codeword's last-segment
flag down the lane's combining, branch-metric and compare stages, so the two segments overlap in
the pipeline. A segment start, one cycle ahead of the segment's first read data, carries the slot
and the first-segment flag, and loads that slot's start metrics and row 0.

The compare of a codeword's last step sets its slot's traceback request and keeps the decision of
state 0. One traceback unit serves both slots. In a cycle in which no traceback runs it takes a
pending request (slot 0 first), reads the row before the codeword's last from that slot's memory
and then runs one row a cycle down to row 6, reading only the rows it uses. The result goes to the
slot's result register with a one-cycle valid pulse. Slot 0 is traced back while slot 1's segment
runs its add-compare-select into the other memory, and slot 1's request waits for slot 0's
traceback to end. The PPDU control then waits for slot 1's result when the second subblock is
decoded, and for the slot of the job otherwise.

The lane's clock gate is open while it has work in hand: a segment start, a read in the
pipeline, a pending request, a running traceback or a result pulse. The decoder's busy flag,
which holds off a configuration hand-over, is the same set of terms with the feed's reads added.
Every gate has reset ORed into its enable. A new symbol 0 aborts the PPDU in the PPDU control
alone. Work in the lane runs to its end and its results are ignored, since the control then waits
for symbol 2, which closes two bursts of 896 subcarriers later, long after the lane's last result. A core reset clears the feed, the kept
second half, the pipeline flags, the requests, the traceback and the result registers, and loads
both slots with the start metrics.

Decision latency with one lane
------------------------------

The worst case is the EHT closure on symbol 5 with the second subblock configured. It takes the
two-lane path up to slot 0's last compare. Slot 0's traceback starts one cycle later, since the
request is registered, and slot 1's compare ends during it, so slot 1's whole traceback comes
after slot 0's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - partition input register to the first compare, as with two lanes
     - 14
   * - 26 add-compare-select steps of slot 0, symbol 5
     - 26
   * - slot 0's traceback request
     - 1
   * - slot 0's traceback, 52 steps (slot 1's 26 compare steps run meanwhile)
     - 53
   * - slot 1's traceback, 52 steps
     - 53
   * - CRC, field parse and format
     - 3
   * - FIFO write and crossing to ``m_axis_tvalid``
     - 8
   * - total
     - 158

As with two lanes, each 52-step traceback takes 46 cycles and the crossing takes 3 ``mac_clk``
edges, so the lane is 47 cycles slower than the two-lane build on this closure: 94 + 47 = 141
cycles. Every other closure has one codeword and is one cycle slower than with two lanes (the
registered request). The sign-off bench measured 140 cycles on the one-lane build, in the
``workload``, ``formats320`` and ``usig_subblocks`` runs, and a longest symbol busy time of
1,035 cycles (run R17). The measured figure is one cycle below the derived 141. We did not trace
that cycle through the waveforms, so the derivation stands as an upper estimate.

Floorplan with one lane
-----------------------

The one-lane top keeps the two-lane rules: 2 : 1, signals on M1 to M7 and supply on M8 and M9,
channels of at most 12 um, the 30 x 30 um keep-out at the north-east corner, the FFT pins south in
antenna order from the west, the AXI4-Stream and clock pins north. The partition array and its
channels are the same, so only the strip changes.

The two-lane strip is 42 um tall. Its 40.08 um of rows over the 353.70 um core (14,177 um²), less
the keep-out (775 um²) and the four macros with their halos (1,672 um²), leave 11,731 um² for the
top's 3,240.8 um² of synthesized cells, 27.6%. At the same share the one-lane netlist, with 2,937.6 um²
of cells and the same four macros, needs 13,081 um² of core, which a 2 : 1 die reaches at a height
of 176.44 um. That rounds up to 654 rows, so the strip is 39.8 um and the die 353.16 x 176.58 um
(62,361 um², against 64,089 um² with two lanes and the specification's 64,300 um²). The partition
array needs 332.77 um of width with its margins, so the die's width is set by the 2 : 1 aspect.

The soft-bit banks keep their two-lane places at the centre of the strip, pins facing each other
across the adder tree. The lane stands east of them, between its two survivor memories, whose pins
face each other across the compare logic, so that both memories are near the lane's compares and
its traceback unit.

What differs from two lanes
---------------------------

- One Viterbi lane instead of two, with two sets of path metrics and both survivor memories.
- One soft-bit read feed. The second U-SIG subblock is read after the first instead of beside it.
- One traceback unit for both slots, so the second subblock's result comes one traceback later
  (the decision latency above).
- The one-lane outline above. Ports, pin groups, clocks, modes, constraints, scan chains, power
  grid and the partition are the same.

The reference model is a transaction model of the PPDUs and does not depend on the lane count. Its
own tests ran once, as before. Every case under ``tests/cases/top`` was run on both builds by the
sign-off bench.

Clocks, resets, modes and scan
==============================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``core_clk``
     - 1.176 ns
     - 10 ns
   * - ``mac_clk``
     - 2.000 ns
     - 10 ns

The sign-off modes are ``func`` and ``shift``. Setup uses 35 ps of uncertainty
and hold 8 ps, with 5% on-chip variation on cells and nets and 10% on the
SRAM macros, whose timing views are typical only.

Each domain has an asynchronous reset input. Every reset synchronizer asserts
asynchronously, releases on its own clock after two stages, and feeds two more
plain flops, so the logic behind it sees a clean synchronous reset on both
edges. Four synchronizers are used: each reset into its own domain, and each
into the other domain, where it tells one side that the other is in reset.
The core reset reaches each partition through one register at the top and the
partition's own reset flop; the top's own core flops take a copy delayed by
the same two edges, so the whole core domain leaves reset on one edge. All
flops other than the synchronizer stages use synchronous reset, because the
ASAP7 scan flops have no reset pin. Every clock gate in front of flops has its
enable ORed with its domain's reset, so reset reaches the flops behind a closed
gate. The macros' own gates need no reset term, because a macro holds no state
that reset must clear.

Crossings:

- the two resets, through the synchronizers above;
- configuration, from ``mac_clk`` to ``core_clk``: a held crossing register
  qualified by a request toggle, acknowledged by a toggle back;
- results, from ``core_clk`` to ``mac_clk``: a four-packet FIFO whose packet
  counts cross in Gray code.

Only packet counts cross the FIFO, each step changing one bit, so the MAC side
never sees a partly published pointer when a whole packet is committed.

Scan is full scan on every flop except the synchronizer stages and the spare
flops (Spare cells), which stand on no chain until a fix uses them. Flops are
swapped to ``SDFH`` cells after the floorplan and the chains are stitched by
location after global placement and again in clock-tree order after the tree
(Clock tree and hold). A chain stays in one clock domain and never
ends on a synchronizer's first stage. Each partition has two chains; the top
joins each partition's two into one top chain and adds two core chains and one
MAC chain, eleven in all. Clock gates are ``ICG`` cells behind
``pfc_clock_gate`` with the test enable on ``scan_en``. The partition gates its
store and product pipeline between bursts and each Viterbi lane is gated
while idle. Each memory macro's clock pin has a gate of its own inside the
SRAM wrapper, enabled by that macro's access (``ce_in`` for an estimate bank,
``ren_in`` and ``wen_in`` for a register file's read and write clocks), so a
macro sees a clock edge only in a cycle with an access. The kit's macro views
charge every clock edge, accessed or not.

Port budgets
============

At the top the budgets are the specification's: 470 ps of input delay on the
FFT streams, and 1,000 ps of input and output delay on AXI4-Stream, counted
from the mean clock arrival at the registers, with a ``BUFx4_ASAP7_75t_R``
driver and 10 fF on every port.

At the partition, a south-edge FFT pin of a north-row partition is reached
across a whole partition (about 85 um) and a channel. From the 1,176 ps period
we take 470 ps for the FFT, 35 ps of uncertainty and about 100 ps for the
buffered wire at the top, which leaves the partition input about 570 ps; we
give the partition input and output budgets of 600 ps each side of its
registers, and the top's own path from a partition output to its first
register the rest. The partition registers every pin, so inside it only a
flop's clock-to-output or setup is spent at the boundary.

Floorplan
=========

The partition core is 1.2 times as wide as tall, at a starting utilization of
54% counting cells and macros, on M1 to M6. The two estimate banks sit at
mid-height on the west and east edges, the west one mirrored so that both face
their pins inward, with the read multiplexer between them. Data flows from the
FFT pins on the south edge through the input registers, the L-LTF and filter
logic and the product pipeline to the output registers on the north edge.

The top is 2:1 on M1 to M7. The partitions stand in two rows of four,
unrotated, with 12 um channels between them; column c holds antenna 2c in the
south row and 2c+1 in the north row. The top's own logic and its four macros
fill a strip along the north edge, with the adder tree at its centre, a lane on
each side and the MAC-side logic under the AXI4-Stream pins. Partitions use M1
to M6, so the top crosses them north-south on M7; east-west wiring stays in the
channels and the strip, and the channels hold only repeaters, clock
buffers and the spare clusters that serve the logic placed there (Spare cells). A 30 x 30 um keep-out at the north-east corner, inside the strip's
east end, is a placement blockage with a routing blockage on M1 to M5 for the
chip's process and thermal monitor.

The FFT pins run west to east in antenna order on the south edge, each
antenna's pins under its partition's column. The AXI4-Stream, clock, reset and
scan pins are on the north edge west of the keep-out.

``core_clk`` enters on the north edge. The top's tree balances its own flops
against each partition's clock pin, using the insertion delay from the
partition's timing view. LVT is the main threshold; SLVT is used only where
repair needs it and stays at most 25% of the cells.

The first cut from the estimates (26,000 cells of about 0.12 um² and two
16.72 x 42.0 um macros at 54%) was a 100 x 84 um partition core and a 460 x 230 um
top. The first synthesis replaced these numbers (see Size).

Power
=====

The partition has M1 and M2 rails with M5 and M6 straps and its supply pins on
M6. The top adds M8 and M9 straps over everything, joined to the partitions'
M6 straps and its own M5 and M6 straps through M7. Each soft-bit bank, the
heaviest load in the strip (about 7 mW before its clocks were gated, 2.4 mW
since), has three M5 pairs of its own grid
across its M4 rails, clear of its pin edge, because the core's 5.4 um M5 pitch
crosses an 8.4 um bank only once. The top is fed at points on
its M9 straps that stand for the chip's bumps, on a 50 um pitch, each as the
strap length under a 16 um pad. The 3% static IR-drop limit per rail is shared
as 1.0% to the partition and 2.0% to the top, because the drops add. For IR
each ``fakeram_256x64`` counts 3.0 mW and each 1R1W macro 2.0 mW, added to the
workload's power (estimates).

Size
====

The plan's estimates were 26,000 cells for the partition and 19,000 for the top's own logic. The
first synthesis of the full RTL (run R01) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Plan estimate
     - First synthesis
     - Copies
     - Placed (run R02, R03)
   * - ``pfc_antenna``
     - 26,000
     - 6,116
     - 8
     - 8 x 6,462
   * - ``yass_pfc`` own cells
     - 19,000
     - 22,330
     - 1
     - 30,034

The partition holds only its pipeline, filter and accumulators, with the store in two macros, so
it is a quarter of the estimate. We did not pad it, and the outlines below follow the real count.
The decoder count is the sizing parameter: with one lane the jobs run in turn and the bound
becomes 200 cycles. We build two lanes, which brings the total nearest the planned 227,000 placed
cells (about 86,000 with two lanes). Since release 1.2 the one-lane build is delivered as well, as
its own level (One-lane build).

Outlines from the first placement (superseded by the frozen outlines below):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Starting utilization
   * - ``pfc_antenna``
     - 73.2 x 61.4
     - 71.1 x 59.1
     - 54%
   * - ``yass_pfc``
     - 349.9 x 175.0
     - partitions on an 85.1 x 73.3 um pitch, 38 um strip
     - 70% with the partitions

RTL freeze
----------

The RTL was frozen at commit d340731, and the outlines below are fixed from that commit on. It
was opened once since, at commit 7641679 for release 1.1, to clock each memory macro through a gate
of its own. The reason is the power record of release 1.0.1 (the run record "Power and area
breakdown"): the kit's macro views charge every clock edge, and 9.2 mW of the top's register files
and 1.6 mW of each partition's banks were clock edges in cycles without an access. Only the SRAM
wrappers and the wiring of ``scan_en`` to them changed (the run record "Macro clock gates against
the frozen RTL"), and both levels were laid out again from 7641679 on the frozen outlines.

It was opened a second time at commit 0610aee for release 1.2, with the assertions of c3a2732 and a
rewritten result register of the one-lane lane in 536c9ab, to make ``DECODERS`` the sizing
parameter that this specification has named since release 1.0. The
RTL wrote out two lanes, so the one-lane size that the requirements accept had never been built
and stood open since release 1.0. The two-lane RTL is proved equal to release 1.1's (the run record
"Two-lane RTL against release 1.1"), and its outline stays frozen. The one-lane top has an outline
of its own (section "One-lane build").

It was opened at commit 29d0c4f for release 1.4.1, to hold each two-lane lane's survivor memory
read off in a traceback's last step, a change made on the released layout in metal alone. It was
opened again at commit 53bbbd7 for release 1.6, so that a PPDU runs only on L-LTF words that it
wrote: it opens on a symbol 0 taken from subcarrier 0, takes each symbol only from a whole burst,
and an antenna enabled as symbol 0 starts makes it misaligned (interface specification, Stream and
When a configuration takes effect). All three tops were laid out again from that commit's RTL on
their frozen outlines, and the partitions did not change. It was opened again at commit 08f0d39 for
release 1.7, so that an ANTENNA_ENABLE that keeps none of the antennas that were enabled, taken as
symbol 0 starts, makes that PPDU misaligned instead of losing it (interface specification, When a
configuration takes effect). The three tops were laid out again from that RTL, and the partitions
did not change. It was opened again at commit b261b7f for release 1.8, so that while every enabled
antenna is held out the top follows the antenna whose products arrive, however many changes fall
in one hold, and so that no PPDU opens while every antenna is disabled (interface specification,
Registers and When a configuration takes effect). The three tops were laid out again from that
RTL, and the partitions did not change.

.. list-table::
   :header-rows: 1

   * - RTL commit
     - Reason
     - Synthesized cells (partition / top)
   * - d340731
     - RTL freeze
     - 6,114 / 22,250
   * - 7641679
     - each memory macro clocked only in cycles with an access (release 1.1)
     - 6,123 / 21,974 (R14)
   * - 0610aee, c3a2732, 536c9ab
     - ``DECODERS`` selects one or two lanes, the one-lane build (release 1.2)
     - 6,123 / 21,974 with two lanes, 19,405 with one (R17)
   * - 29d0c4f
     - the two-lane lane's survivor read held off in a traceback's last step (release 1.4.1)
     - 6,123 / 22,038 with two lanes (R35)
   * - 53bbbd7
     - PPDUs only on L-LTF words they wrote (release 1.6)
     - 6,123 / 22,314 with two lanes, 19,596 with one (R46)
   * - 08f0d39
     - a swap of every enabled antenna as symbol 0 starts reported misaligned (release 1.7)
     - 6,123 / 22,368 with two lanes, 19,580 with one (R53)
   * - b261b7f
     - two ANTENNA_ENABLE packets and ANTENNA_ENABLE 0 as symbol 0 starts (release 1.8)
     - 6,123 / 22,104 with two lanes, 19,414 with one (R59)

The frozen netlists of d340731:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells (R07 / release)
     - Die (um)
   * - ``pfc_antenna``
     - 6,114
     - 7,114 / 7,114
     - 73.14 x 61.31 (core 70.96 x 59.13)
   * - ``yass_pfc``
     - 22,250
     - 35,750 / 35,452
     - 358.02 x 179.01

Frozen outlines
---------------

Both outlines are given in numbers in the flow's settings, so a netlist change can no longer move
them. They are derived once here from the frozen netlists.

The partition's frozen netlist holds 6,114 cells of 862.7 um² and the two 16.72 x 42.0 um estimate
banks (1,404.5 um²), 2,267.2 um² in all. At 54% this asks for a 4,198 um² core. At 1.2 : 1 that
is 59.15 um tall, which rounds to 219 rows of 0.27 um (59.13 um), and 1.2 times that is 1,314 sites
of 0.054 um (70.956 um). The core therefore runs from (1.08, 1.08) to (72.036, 60.21) um with four
rows of margin, and the die is 73.14 x 61.31 um (4,484 um², against the specification's 4,500 um²).
The frozen netlist fills 54.0% of that core. The floorplan check fails a netlist that leaves 54% by
more than one point at this core, because such a netlist needs a new outline and not a squeezed one.

The top's die follows the partition's outline. The partitions step by 85.104 um across (73.14 um
and a 12 um channel, rounded down to the 0.432 um grid of M5 tracks and sites) and by 73.28 um up
(rounded down to the 0.064 um M6 track grid), which leaves channels of 11.96 and 11.97 um. Two rows
(134.59 um), the 42 um strip and the 2.16 um core margin give 178.75 um, rounded up to 663 rows as
179.01 um. Twice that, 358.02 um, is wider than the four columns need (332.77 um with the margins),
so the die is 358.02 x 179.01 um (64,089 um², against the specification's 64,300 um²). The floorplan
derives this box again from the partition's LEF and stops when it differs from the frozen one, so a
changed partition is caught at the top's floorplan instead of moving the die.

At the freeze the benches cover 100% of the partition's lines and branches and 99.3% of the top's
lines and 98.9% of its branches, and they catch 28 of 30 drawn mutants at each level.

Clock tree and hold
===================

Hold is fixed where it arises, and hold cells pad only what is left. Each item below names the
place in the flow that does it.

- Scan order. The chains are stitched by location after global placement and stitched again after
  the clock tree, in tree order (``flow/common/scan_reorder.tcl``). Flops are grouped by the leaf
  net that clocks them, and leaves are linked earliest first, in bands of 6 ps of their arrival
  summed over the fast and slow corners, nearest first within a band. A link inside a leaf has no
  skew, and on the tree's estimated wires a link between leaves climbs by little more than a band.
  After routing some links climb further (up to 25 ps at SS on the release 1.3 layouts) and are
  timed like any other. One corner alone does not serve, because some branches of the top's tree
  are early at the fast corner and late at the slow one. Each chain starts on the leaf that lies
  earliest against the mean arrival at both corners. That does not spare the scan input its hold
  cells: its budget counts from a reference register with no common clock path to credit, so the
  5% derate acts on the whole clock latency, and the ECO stage pads each scan input. Chain counts,
  ports and group membership stay as at placement, and the lengths of a group's chains differ by
  one flop at most.
- Partition clock pins (``flow/yass_pfc/partition_clocks.tcl``). The top's tree takes each
  partition's clock pin as a sink, but the partition's own tree scales by about 1.9 from the fast
  corner to the slow one and the top's by about 1.6, so no single tree balances the pin at every
  corner. The short paths are at the fast corner, so after the tree clock buffers go in front of
  each pin until the partition's registers (the pin's arrival plus the midpoint of the earliest and
  latest register latency in the partition's fast view) fire within half a buffer's delay of the
  mean arrival of the top flops that capture from that partition. At the slow corner the partition
  then fires later than those flops, which costs partition-to-top setup and top-to-partition hold
  there, and both are timed at sign-off and in flat timing, not assumed. Routing moved a balance
  made on the tree's estimated wires by up to 18 ps at FF, so the ECO stage makes it again on the
  routed wires, adding or taking out buffers, and routes and extracts the changed clock nets before
  it repairs hold.
- Estimate bank inputs (``delay_macro_launch`` in ``flow/common/macro_clock.tcl``). An estimate
  bank needs 50 ps of hold on every input, and its gate already hangs at the top of the gated
  pipeline branch, which it must stay behind. The registers that drive its write data are clocked
  two ``BUFx4`` later than their leaf instead, one chain of buffers a leaf, which gives every write
  data bit the margin that hold cells would otherwise give bit by bit.
- Port budgets. Every budget counts from the top register nearest the mean arrival. Each stage
  reads its wires before the constraints, so that the register is ranked with them, as sign-off
  ranks it. The flow and the handed-over constraints pick one register with every corner of their
  session loaded, sign-off one at each corner alone, and the two picks differ by a few ps at a
  corner. Flat timing reads both levels' registers, so it takes at each corner the register that
  a session reading the top as sign-off does picks there, and the partitions' registers are not
  ranked among the top's.
- Hold repair. The partition repairs hold after its tree, on global routes and in its ECO stage,
  the tops in their ECO stage alone, and each pads only the paths below its 5 ps margin. The layout tool's default
  also pads paths that already meet the margin, and that default is switched off in the tool
  settings. The ECO stage keeps 5 ps on every path at every level, because sign-off reads hold about
  a picosecond below the flow's own extraction.

Spare cells
===========

Every level carries clusters of spare cells, so that a fix found after tape-out
goes out as a change of metal and via layers only. A cluster holds 14 LVT
cells, 1.604 um² in all.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs tied to
   * - ``spare_NN_inv0``, ``spare_NN_inv1``
     - ``INVx2``
     - low
   * - ``spare_NN_buf2``, ``spare_NN_buf4``
     - ``BUFx2``, ``BUFx4``
     - low
   * - ``spare_NN_nand2``
     - ``NAND2x1``
     - high
   * - ``spare_NN_nor2``
     - ``NOR2x1``
     - low
   * - ``spare_NN_aoi21``, ``spare_NN_oai21``
     - ``AOI21x1``, ``OAI21x1``
     - low, high
   * - ``spare_NN_xor2``, ``spare_NN_xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - low, high
   * - ``spare_NN_ao22``
     - ``AO22x1`` (a 2:1 multiplexer with one of the inverters)
     - high
   * - ``spare_NN_flop``
     - ``SDFHx1``
     - low (clock, data, scan input and scan enable)
   * - ``spare_NN_tiehi``, ``spare_NN_tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - drive ``spare_NN_high`` and ``spare_NN_low``

NN numbers the clusters of a level from 00. Every spare input is tied to its
own cluster's tie cells and every output is left open, so a spare loads no
functional net. The gates, the tie cells and both tie nets are dont_touch, so
that no repair step sizes, buffers or removes them. The flop is left free,
because the tree builder stops at a dont_touch flop. Its clock pin is tied
low, so it is no sink of the tree, and it stands on no chain.

A cluster is complete when it has all 14 cells, and its centre is the mean of
their centres. The reach rule sets the amount: every register and gate of a
level's synthesized netlist must have a complete cluster within 25 um,
Manhattan, from its centre to the cluster's centre, wherever it sits, channels
included. A cell that repair has rebuilt is measured at the cells that took it
over. The place stage marks the synthesized cells after global placement
(``flow/common/spare_cells.tcl``), and at the tops also the scan output
buffers that take the place of the RTL's tie cells on ``scan_out``; the tree stage inserts the clusters
after the tree and the chain order, before its repair, and legalizes them. It
chooses the centres for a reach of 20 um, so that the cells that later stages
move keep within 25 um. The tree stage's setup repair rebuilds some logic
elsewhere, into the channels too, so after it the stage adds a cluster for
every marked cell that no cluster then serves within 22 um. At the tops the
tie cells that repair puts in place of synthesized ties are marked before
that, because the reach check measures a replaced tie at them. Candidate centres
lie on a 1 um grid in the core, clear of the macros and partitions with their
halos and of the keep-out. Two greedy orders are tried (the centre that serves
most unserved cells, and the one that serves most among the centres that reach
the hardest cell) and the one with fewer clusters is kept. The reach check
measures the rule on every layout stage from the tree on (``make
spare-reach``).

The clusters go in after the tree, so that each level's tree is built on the
placement that it has without them. Inserted after global placement, they
moved sinks in legalization and changed the partition's synthesis view, and
the trees came out otherwise: four more buffers in the partition (15 uW each)
and 148 ``BUFx12f`` against 52 at the one-lane top (0.26 mW more), with 221
hold cells added on global routes there (run R26).

Every flow step that finds scan flops or registers by cell name skips the
``spare_`` prefix: the scan stitching by location, the tops' trace of each flop
to its clock port, the chain order after the tree and the stage checks. The
stage checks allow a register with no clock only where it is a spare flop
whose clock pin is on its cluster's ``spare_NN_low``. The scan swap runs
before the spares exist. Every own check and figure that counts cells,
registers or flops names the spares as a class of their own, and the cell
area targets count them.

A fix that uses a spare flop links it into the nearest chain of its clock
domain within the same metal change: the flop's clock pin goes to the leaf
net of the nearest flop of that domain, its scan enable to that flop's scan
enable net, and it is placed in the chain after that flop (its scan input on
that flop's output, the next flop's scan input on its own), which keeps the
chain in tree order and adds one stage to the chain's length and inversion.
Otherwise the README lists it as a non-scan flop with the reason. The
integration notes give the metal-only procedure.

1 GHz grade
===========

The two-lane product is also built as a 1 GHz grade, with the core clock at 1.000 ns. The grade is
two levels of its own, ``pfc_antenna_1ghz`` and ``yass_pfc_1ghz``, built from the same RTL with two
lanes, the same macros and places, outlines, pins, channels, keep-out, supply grid, scan chains and
spare plan as the 850 MHz levels. Each level has its own design file, settings file (which sources
its family's) and constraints; the flow's scripts are shared. The hardened partition is still the
module ``pfc_antenna``, synthesized and laid out again for 1.0 ns, so both grades' partitions carry
the cell name ``pfc_antenna`` and a chip holds one grade. The hand-off views are named after the
level (``pfc_antenna_1ghz.lef``, ``pfc_antenna_1ghz_slow.lib`` and so on).

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
   * - ``mac_clk``
     - 2.000 ns
     - 10 ns

Uncertainty, derates, corners and the top's port budgets (470 ps on the FFT streams, 1,000 ps on
AXI4-Stream) are those of the 850 MHz grade. The resets and the clock crossings are bounded to one
core period, 1,000 ps. The decision bound stays 120 core cycles and the symbol busy time 2,720. The
sign-off benches run the core clock at 1.0 ns, so that the workload's activity, power and IR drop
are those of 1 GHz.

Partition port budgets at 1.0 ns
---------------------------------

The budgets were derived from timing of the top's views on the first 1 GHz layouts (run R41), at
SS, against the partition's own reference register, which sits about 40 ps before the top's
reference register at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - 850 MHz
     - 1 GHz
     - Derivation
   * - ``fft_*`` inputs
     - 600 ps
     - 670 ps
     - 470 ps at the top's pin, 157 ps to a north-row partition's pin (the port's ramp and the
       buffered crossing of a south-row partition and the channel; 84 ps to a south-row pin), and
       the 40 ps between the two levels' reference registers
   * - ``core_rst_n``, ``cfg_enable`` inputs
     - 600 ps
     - 400 ps
     - the top's per-partition registers reach the latest pin 311 ps after the top's reference,
       about 350 ps after the partition's
   * - ``prod_*``, ``noise_*`` outputs
     - 600 ps
     - 300 ps
     - the top's path from a partition pin to its first register is at most 170 ps, with 24 to 33 ps
       of setup and 35 ps of uncertainty, about 220 ps before the partition's next edge
   * - ``scan_in*``, ``scan_out*``, functional mode
     - 600 ps
     - 600 ps
     - unchanged; the top gives its own scan outputs 600 ps, and a partition's chain end to the
       top's scan output, which crosses the die, is timed in flat timing (+40.1 ps at SS in R41)

The partition registers every port, so inside it a budget leaves a clock-to-output or a setup
time, and the 1 GHz budgets cost it nothing. The FFT budget of the 850 MHz grade (600 ps of its
1,176 ps) was derived without the difference of the reference registers, which its larger period
covered.

Clock tree at 1.0 ns
--------------------

- Partition clock pins. The 1 GHz top balances each partition's clock pin on the latency of the
  registers that launch the partition's product and noise outputs, not on the midpoint of the
  view's earliest and latest register latency, because a register clocked early or late inside the
  partition moves the midpoint but not the outputs. The partition hands that latency over as an
  offset from its view's midpoint at each corner, measured behind its clock port at the port's slew
  (``<level>_port_latency.txt``, ``flow/pfc_antenna/port_latency.tcl``), and the tree and ECO
  stages add the fast corner's offset. The scan outputs are left out, because no top register
  captures from them in the functional mode. At SS the 1 GHz partitions fire up to 25 ps before the
  top's flops that capture from them, which costs top-to-partition setup and partition-to-top hold
  there.
- Estimate bank inputs. The registers that write the banks are clocked one ``BUFx4`` after their
  leaf, not two. The port skew bar is 5% of the period, 50 ps, and with two buffers a write data
  register that is also a port register stood 55.6 ps after the mean arrival at SS (R40).
- Threshold voltage. LVT is the main threshold, and repair alone may use SLVT, on the paths it
  repairs. Synthesis for 1.0 ns closed both levels without a step that swaps cells to SLVT by path.

Power, area and hold cells at 1.0 ns
------------------------------------

The fixed macro estimates (3.0 mW for each 256x64 and 2.0 mW for each register file, 56.0 mW in the
chip and 6.0 mW in the partition's own run) do not scale with the clock, and the rest of the power
may cost at most 5% more energy per core cycle than in release 1.4.1, for SLVT leakage and
upsizing. The bounds are 56.0 + 25.08 x 1.176 x 1.05 = 87.0 mW for the chip at TT on the workload
and 6.0 + 2.292 x 1.176 x 1.05 = 8.83 mW for the partition's own run. Cell area, spares included,
is held to 1,100 um² in the partition and 4,300 um² at the top, and hold cells to 150 and 300. The
floorplan check holds the 1 GHz partition to the 850 MHz partition's die and core and reports its
own starting utilization, which the larger 1.0 ns netlist puts above the 54% of the frozen outline.

Sign-off
========

The design is signed off when one ``make signoff`` from a clean checkout, which rebuilds every level
to GDS with its views, gives SIGNOFF PASS at every level and every own check passes (``make
own-checks``, listed in the verification notes). Until then each miss stands in ``signoff/pending``
with its figure, a sign-off check under its ``LEVEL:CHECK`` key and an own check under its name
without a colon, and the README says that the design is not signed off.
