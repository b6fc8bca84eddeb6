===============================================
Flat hold paths on the R07 and release layouts
===============================================

We ran ``make flat-timing THREADS=4`` first on the layout of sign-off run R07 (commit a4fbeec) and
then on the release layout of run R08. Each
session links the top's final netlist with all eight copies of ``pfc_antenna`` on the partition's
final netlist, annotates each copy with the partition's SPEF by ``read_spef -path``, and reads the
functional constraints (``constraints/yass_pfc.sdc``) with propagated clocks, one session at SS
and one at FF. The check now also writes ``build/checks/flat_timing/hold_paths_<corner>.rpt`` and
``setup_paths_<corner>.rpt``.

On the release layout both corners pass: setup +68.0 ps at SS and +324.4 ps at FF, hold +24.7 ps
at SS and +6.9 ps at FF. Both sessions together took 19 s. On the R07 layout they had read setup
+68.0 and +295.5 ps and hold +15.1 and +5.5 ps.

Since run R10 flat timing reads sign-off's extraction from the views and times each input of a
cell alone, as sign-off's timer does (``runs/timing_models.rst``). On the layout of R10 it reads
setup +78.6 ps at SS (the partition's own worst path, now equal to its sign-off) and +333.1 ps at
FF, and hold +22.9 ps at SS and +7.6 ps at FF. The worst hold path at FF is again a MAC-side port
input into a staging register (``s_axis_tdata[13]`` to
``u_config_mac.staging_channel_mask[13]``, top-internal), where the top's sign-off reads +7.3 ps
on the same endpoint. The copies' worst hold paths read +10.2 ps, the partition's own sign-off
figure.

Classes
=======

Each reported path gets one class for where its pins lie, and may get more for what it starts or
ends on.

.. list-table::
   :header-rows: 1

   * - Class
     - Given to a path that
   * - top-internal
     - has every pin at the top
   * - inside
     - has every pin in one copy
   * - boundary
     - crosses a pin of a copy, which the report names
   * - macro
     - starts or ends on an SRAM or a register file
   * - scan
     - ends on a flop's scan input, or starts, ends or crosses at a scan port
   * - reset
     - is a recovery or removal check, or starts, ends or crosses at a pin named for a reset (a
       reset port, a synchronizer, a partition's ``core_rst_n``)

Cells named ``hold<N>`` are those that hold repair inserted. For each such cell on a path the report
gives its cell delay and the slack less those delays. We found the stage that inserted each one
from the DEF of every stage. On the R07 layout the top inserted 719 at its clock-tree stage and
1,176 in its repair on global routes, and the partition 474, 141 and 8 at its clock-tree, routing
and ECO stages. The release layout has 1,933 at the top and the partition's 623.

Worst hold paths
================

The figures below come from ``make flat-timing THREADS=4`` on the release layout (run R08, built
from an empty build at commit 7a764f2). Register names are given without their cell suffix
(``$_DFF_P_`` and the like).

.. list-table::
   :header-rows: 1

   * - Corner
     - Path
     - Slack (ps)
     - Class
     - Start
     - End
     - Kept by
   * - FF
     - 1
     - +6.9
     - top-internal
     - ``s_axis_tdata[8]``
     - ``u_config_mac.staging_config_tag[8]`` D
     - design (port buffer and the staging register's input logic)
   * - FF
     - 2 to 6
     - +7.3 to +8.5
     - top-internal
     - ``s_axis_tdata[7]``, ``[9]``, ``[0]``, ``[6]``, ``[3]``
     - ``u_config_mac.staging_*`` D
     - design
   * - FF
     - 7, 8
     - +8.7, +9.2
     - top-internal, scan
     - ``u_decoder.u_lane0.path_metric[50]``, ``[28]``
     - the next metric flop's SI
     - design
   * - FF
     - each copy
     - +10.5
     - inside, scan
     - ``u_store.held_row1[0]``
     - ``u_store.held_data1[63]`` SI
     - design
   * - SS
     - 1, 2
     - +24.7, +26.2
     - top-internal
     - ``s_axis_tdata[8]``, ``[7]``
     - ``u_config_mac.staging_config_tag`` D
     - design
   * - SS
     - 3
     - +27.2
     - top-internal
     - ``u_result_fifo`` write-count synchronizer, first stage
     - its second stage D
     - design
   * - SS
     - each copy
     - +31.8
     - inside, scan
     - ``u_store.held_data1[60]``
     - ``u_store.held_data0[56]`` SI
     - design

None of the ten worst endpoints at either corner has a hold cell on its path, so the top's hold
margin at FF is kept by design, not by the last repair. The worst path is an AXI4-Stream data input
into the MAC side's staging register: its budget has a minimum input delay of 0, and the path is a
port buffer and the register's input gate, which meets hold by their delay alone. On the R07 layout
the worst FF path was ``scan_in[10]`` into ``u_result_fifo.out_data[57]`` SI at +5.5 ps, which held
only by the hold cell ``hold10932`` (11.7 ps); on the release layout that path is no longer among
the ten worst. The scan stitches from a flop's QN to the next flop's SI keep their hold check with
the enable low and meet it on clock-to-output alone.

Paths across the partition pins
===============================

The worst hold path that starts on one side of a copy's pins and ends on the other, at FF:

.. list-table::
   :header-rows: 1

   * - Copy
     - Slack (ps)
     - Class
     - Path, pin crossed
     - Hold cells on the path
     - Slack without them (ps)
   * - ``u_antenna1``, 3, 5, 7
     - +25.7, +26.0, +29.8, +26.6
     - boundary, scan
     - ``scan_in[k]`` to ``u_product.prod_index[6]`` SI, at ``scan_in[0]``
     - partition's ``hold869`` and ``hold870`` (BUFx4, 29.4 ps), clock-tree stage
     - -3.7, -3.4, +0.4, -2.8
   * - ``u_antenna0``
     - +44.0
     - boundary
     - ``fft0_index[9]`` to ``input_index[9]`` D, at ``fft_index[9]``
     - partition's ``hold894``, ``hold895`` (clock-tree stage) and ``hold965`` (routing stage), 37.2 ps
     - +6.8
   * - ``u_antenna2``
     - +35.6
     - boundary
     - ``u_noise.noise_power[3]`` to ``u_combine_tree.antenna_noise_power[51]`` D, at ``noise_power[3]``
     - none
     -
   * - ``u_antenna4``
     - +44.1
     - boundary
     - ``u_noise.noise_power[3]`` to ``u_combine_tree.antenna_noise_power[99]`` D, at ``noise_power[3]``
     - top's ``hold16819`` (repair on global routes), 17.4 ps
     - +26.7
   * - ``u_antenna6``
     - +40.8
     - boundary
     - ``fft6_q[7]`` to ``input_q[7]`` D, at ``fft_q[7]``
     - partition's ``hold915``, ``hold916`` (clock-tree stage) and ``hold988`` (routing stage), 37.7 ps
     - +3.1

The scan inputs of the odd copies depend on two hold cells that the partition's own run put
behind its ``scan_in[0]`` pin, at its clock-tree stage. These cells are in every copy, so the even
copies carry them too. No path in either table depends on a cell of the last repair (the top's
repair on global routes, the partition's ECO on extracted wires) for its margin.

For setup, the worst at SS is the same path inside every copy at +68.0 ps (``stage2_index[0]`` to
``u_product.gain[21]`` D). At FF the worst is +324.4 ps, from ``u_antenna2/input_q[8]`` through the
copy's ``scan_out[1]`` to the top's ``scan_out[2]``.

.. code-block:: text

   flat SS setup slack 68.0 ps, tns 0.0 ps, hold slack 24.7 ps, propagated clocks, parasitics final.spef and final.spef
   flat FF setup slack 324.4 ps, tns 0.0 ps, hold slack 6.9 ps, propagated clocks, parasitics final.spef and final.spef
   hold cells: 1933 at the top, 623 in u_antenna0, 623 in u_antenna1, ...
   1               6.9  MET       top-internal                s_axis_tdata[8] -> u_config_mac.staging_config_tag[8]$_SDFFE_PP0P_/D

Flat against each level alone (R07 layout)
==========================================

On the R07 layout we ran the check once more with the sign-off extraction of each level
(``build/signoff/<level>/parasitics/<corner>.spef``) in place of the flow's ``final.spef``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat, flow extraction
     - Flat, sign-off extraction
     - Level alone at sign-off
   * - Hold at FF, top
     - +5.5
     - +5.5
     - +6.0 (R07)
   * - Hold at FF, worst copy
     - +10.5
     - +10.2
     - +10.1 (R05)
   * - Hold at SS, top
     - +15.1
     - +16.4
     - +16.5 (R07)
   * - Hold at SS, worst copy
     - +31.8
     - +32.5
     - +31.7 (R05)
   * - Setup at SS, worst
     - +68.0 (inside)
     - +78.6 (inside)
     - +78.6 (R05)

Hold inside the copies reads the same flat as alone. The partition's 5 ps hold margin
(``flow/pfc_antenna/settings.tcl``) was kept because flat timing was expected to read a few ps
worse, and on this layout none of it is used. At the top, flat timing names the same worst path
as the top's sign-off. The 0.5 ps between them comes mostly from the port budget, which counts
from a register clock pin near the registers' mean clock arrival. The flat session took one at
45.1 ps and sign-off one at 45.7 ps. The flow's extraction costs the partition's worst setup path
10.6 ps against sign-off's.

Not checked
===========

- Shift mode (``constraints/yass_pfc_shift.sdc``) and the TT corner were not run flat.
- Each level's one extraction serves both corners. Sign-off's three corner SPEFs are the same
  file, so this matches sign-off.
- The top's constraints carry no derate for the partition's SRAM (``fakeram_256x64``, 10% in
  ``constraints/pfc_antenna_ports.sdc``), so flat timing runs it at the common 5%. With the
  derate added by hand no reported path changed, and the worst hold path from an SRAM went from
  +203.7 to +192.8 ps at FF.
- The slack without hold cells is the slack less their cell delay. The merged net and the load
  that a removed cell isolates were not timed again.
- A path that enters a copy and returns to the top is classed in the report, but the sections
  for each copy pick paths by their start and end only.
- The scan and reset classes follow names (the SI pin, ``scan_in``, ``scan_out``, ``reset`` and
  ``rst``). No removal check is timed, since the reset ports' hold is a false path.
