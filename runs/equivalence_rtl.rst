==============================================
Macro clock gates against the frozen RTL
==============================================

The work tree clocks each memory macro through ``pfc_clock_gate`` (the kit cell
``ICGx1_ASAP7_75t_L``). Each gate is enabled by the macro's own access enable and has ``scan_en``
as its test enable, which reaches the wrappers as the new port ``test_enable``. The ports of
``pfc_antenna`` and ``yass_pfc`` are unchanged. We compared this RTL with the RTL frozen at
d340731 at both levels, with ``scan_en`` held at 0 and the scan outputs removed, as the netlist
checks do.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pin
     - Gate enable
   * - ``fakeram_256x64`` (``pfc_sram_256x64``, two in each partition)
     - ``clk``
     - ``ce_in``
   * - ``fakeregfile_128x64`` (``pfc_regfile_128x64``, two in the soft-bit store)
     - ``rclk``, ``wclk``
     - ``ren_in``, ``wen_in``
   * - ``fakeregfile_64x64`` (``pfc_regfile_64x64``, one in each Viterbi lane)
     - ``rclk``, ``wclk``
     - ``ren_in``, ``wen_in``

What we ran
===========

.. code-block:: text

   make equivalence-rtl LEVEL=pfc_antenna      exit 0, 43 s
   make equivalence-rtl LEVEL=yass_pfc         exit 0, 2 min 15 s

Each run works in ``build/equivalence_rtl/<level>`` and writes a ``summary.txt`` there. The frozen
RTL is taken from the commit with ``git archive`` into ``build/equivalence_rtl/frozen``. The
equivalence checker only takes a gate-level netlist as its candidate. A reference written from the
changed RTL was refused as a candidate (exit 3), so every candidate is a netlist synthesized with
the flow's synthesis script, and a second check proves that netlist against its own sources. At
the top ``pfc_antenna`` is a black box, with the pins of
``build/pfc_antenna/views/pfc_antenna_slow.lib`` (the same 160 pins as the placed abstract that
``make equivalence`` reads).

The script builds three designs from the sources:

- frozen, the RTL of d340731
- changed, the work tree
- ungated, a copy of the work tree in which each clock gate of a macro wrapper is replaced by
  ``assign <gated clock> = clock``, so the macro sees the clock of the frozen RTL again

It then runs these checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Reference
     - Candidate
     - Expected
   * - direct
     - frozen RTL
     - netlist of the changed RTL
     - differs at the macro clock pins (reported, never counted as a pass)
   * - changed_rtl
     - changed RTL
     - netlist of the changed RTL
     - equivalent
   * - ungated
     - frozen RTL
     - netlist of the ungated copy
     - equivalent
   * - ungated_rtl
     - ungated copy
     - netlist of the ungated copy
     - equivalent
   * - gate_enables
     - changed RTL and ungated copy, read by Yosys and flattened
     -
     - every gated macro clock pin passes

The script exits 1 if any of the last four fails.

Results
=======

``pfc_antenna``
---------------

.. code-block:: text

   direct         reported  exit 1  not equivalent        14 s
     points that differ: u_store.u_bank0.u_macro.clk u_store.u_bank1.u_macro.clk
     undecided when the diagnosis stopped: 121
   changed_rtl    pass      exit 0  equivalent             6 s
   ungated        pass      exit 0  equivalent             7 s
   ungated_rtl    pass      exit 0  equivalent             8 s
     ok   u_store.u_bank0.u_macro.clk: u_store.u_bank0.u_clock_gate.u_cell ENA = ce_in, SE = scan_en, CLK = u_store.clock
     ok   u_store.u_bank1.u_macro.clk: u_store.u_bank1.u_clock_gate.u_cell ENA = ce_in, SE = scan_en, CLK = u_store.clock
   gate_enables   pass      exit 0  2 macro clock pins, 0 faults

.. list-table::
   :header-rows: 1

   * - Check
     - Exit
     - Result
     - Time
   * - direct
     - 1
     - differs at both banks' ``clk`` (expected)
     - 14 s
   * - changed_rtl
     - 0
     - equivalent, 103 outputs and 150 macro pins
     - 6 s
   * - ungated
     - 0
     - equivalent, 103 outputs and 150 macro pins
     - 7 s
   * - ungated_rtl
     - 0
     - equivalent
     - 8 s
   * - gate_enables
     - 0
     - 2 of 2 pins pass
     - under 1 s

``yass_pfc``
------------

.. code-block:: text

   direct         reported  exit 1  not equivalent        58 s
     points that differ: u_decoder.u_softbit_store.u_bank0.u_macro.rclk u_decoder.u_softbit_store.u_bank0.u_macro.wclk
       u_decoder.u_softbit_store.u_bank1.u_macro.rclk u_decoder.u_softbit_store.u_bank1.u_macro.wclk
       u_decoder.u_lane0.u_survivor_memory.u_macro.rclk u_decoder.u_lane0.u_survivor_memory.u_macro.wclk
       u_decoder.u_lane1.u_survivor_memory.u_macro.rclk u_decoder.u_lane1.u_survivor_memory.u_macro.wclk
     undecided when the diagnosis stopped: 15
   changed_rtl    pass      exit 0  equivalent            19 s
   ungated        pass      exit 0  equivalent            16 s
   ungated_rtl    pass      exit 0  equivalent            15 s
     ok   u_decoder.u_lane0.u_survivor_memory.u_macro.rclk: u_decoder.u_lane0.u_survivor_memory.u_read_clock_gate.u_cell ENA = ren_in, SE = scan_en, CLK = u_decoder.u_lane0.lane_clock
     ok   u_decoder.u_softbit_store.u_bank0.u_macro.wclk: u_decoder.u_softbit_store.u_bank0.u_write_clock_gate.u_cell ENA = wen_in, SE = scan_en, CLK = core_clk
   gate_enables   pass      exit 0  8 macro clock pins, 0 faults

.. list-table::
   :header-rows: 1

   * - Check
     - Exit
     - Result
     - Time
   * - direct
     - 1
     - differs at the ``rclk`` and ``wclk`` of all four register files (expected)
     - 58 s
   * - changed_rtl
     - 0
     - equivalent, 67 outputs and 932 pins of 12 boxes
     - 19 s
   * - ungated
     - 0
     - equivalent, 67 outputs and 932 pins of 12 boxes
     - 16 s
   * - ungated_rtl
     - 0
     - equivalent
     - 15 s
   * - gate_enables
     - 0
     - 8 of 8 pins pass
     - 3 s

In the direct check the first counterexample shows the macro clock pin high in the reference and
low in the candidate, and the checker names the clock gate in front of it as the suspect. Its
diagnosis stopped with points still undecided, so the direct check alone does not show that the
clock pins are the only difference. The ungated check shows it.

We also tried two variants of the direct job by hand on the partition. With the library clock gates
taken as enables there was no answer (exit 2), because the gate has no partner in the reference.
With the guard against clock pulses also turned off, the two ``clk`` pins differed again (exit 1).
The checker compares a macro at its pins, so a gate in front of a macro is not folded into the
macro's enable.

What is proved
==============

With ``scan_en`` at 0, at each level:

- The ungated copy is equivalent to the frozen RTL. Both were proved against the same netlist in
  the same mode, so every output and every macro pin (address, data, enables and clock) agree. The
  copy differs from the changed RTL only in the gate instances that the script replaces, and the
  script stops if a wrapper has none. The new ``test_enable`` wiring changes nothing else.
- The netlist used as the direct check's candidate is equivalent to the changed RTL, so the
  difference that the direct check found is in the RTL and not in synthesis.
- Every gated macro clock pin is driven by an ``ICGx1_ASAP7_75t_L`` whose ``ENA`` is the very net
  on the macro's own enable pin, whose ``SE`` is ``scan_en``, and whose ``CLK`` is the net that
  the ungated copy puts on the pin.

The kit's Liberty gives the cell as ``latch_posedge_precontrol`` with ``GCLK = CLK & IQ``, where
the latch follows ``ENA | SE`` while ``CLK`` is low. With ``SE`` at 0 the macro clock therefore
rises in exactly the cycles in which the macro's own enable for that clock is high at the edge.
Together, the changed RTL gives every macro the same pin values as the frozen RTL in every cycle,
except that a clock edge is dropped in each cycle where that clock's enable pin is low.

What is not proved
==================

- That a macro which sees no edge while its enable is low behaves as one that sees an edge with the
  enable low. In the models in ``models/`` every action of ``fakeram_256x64`` sits under ``ce_in``
  and those of the register files under ``ren_in`` and ``wen_in``, and the read data hold
  otherwise. The kit's Liberty gives the macros no function. This step rests on the models and
  the Liberty, not on a proof.
- The gate timing. The argument assumes that the enable settles before the rising edge, which is
  the gate's setup and hold check. The gate's delay on the macro clocks, and any skew between
  ``rclk`` and ``wclk``, are left to timing analysis of the layout.
- Scan mode. Nothing was compared with ``scan_en`` at 1. With ``SE`` high every gate is open and
  the macros are clocked every cycle as before, but we read this from the structure alone.
- At the top, ``pfc_antenna`` is a black box compared at its pins. Its own gates are covered by the
  partition run. The top has two clocks, so as in ``make equivalence`` glitches on clocks and
  resets and clock crossings were not looked for there.
- The first ticks after power-up, which these checks do not compare, as in the netlist checks.
- The gate check is structural and reads the RTL with Yosys, not with the synthesis reader. An
  enable built from other nets with the same value would fail it, although it could be correct.

No layout, simulation or sign-off was run for this record, and the netlists of the flow were not
checked against the changed RTL.
