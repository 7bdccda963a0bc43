ECO 2 in metal (release 1.3, ``12_eco2``)
==========================================

ECO 2 adds ``GATE_ENABLE[5]`` and ECO level 2 in ``ID`` to the recorded spare
layouts of both revisions (``11_spare``, ``runs/spares.rst``) with no cell
added, moved, resized or removed. The RTL and testbench change is
``eco/eco2.patch``, applied after ``eco/eco1.patch`` to the copy of the tree
under ``build/eco2``. This record covers the runs ``base_eco2_1`` and
``final_eco2_1`` (flow of commit 7c6af6d), signed off as
``base_eco2_signoff_1`` and ``final_eco2_signoff_1`` with ``--record``.

Cones and mapping
-----------------

The patch script compares the copy's netlist with ``11_spare.v``, the unused
spares left out, on 32,768 random vectors. Twenty-two endpoints changed or
are new in both revisions: the D pins of ``axi_rdata[5]``, ``[10]`` and
``[11]`` (the new read term and the two ID bits), the new flop, and the test
enables of the 18 macro gates. The new cells were mapped by synthesis onto
the spare kinds alone, and the patched netlist was compared again with the
copy's on other vectors before the stage ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - new cells of the copy's cones
     - 15 (3 AND2, 3 AO21, 3 INV, 2 AO332, AO32, AND5, AND3, OR2)
     - 13 (3 AO21, 2 AND4, AND2, INV, OA332, OA22, AO221, AND3, NOR2, OR2)
   * - after mapping onto the spare kinds
     - 24 (7 NAND2, 6 INVx2, 5 NOR2, 3 AOI22, 2 AOI21, 1 OAI22)
     - 25 (8 NAND2, 5 INVx2, 5 NOR2, 3 AOI21, 2 OAI21, 2 OAI22)
   * - buffers on the net to the 18 macro gates
     - 3 launching, 3 channel, 2 repeaters
     - 3 launching, 3 channel, 2 repeaters
   * - spares used (with the flop)
     - 33
     - 34
   * - start cells left without a load (kept in place, dead)
     - 9
     - 9
   * - start nets tapped
     - 25
     - 25

Neither ID bit that changes is a rewire. Bit 10 now reads 0 in every
register and bit 11 reads 1 for the ID alone, and each read data flop holds
its value between reads through a feedback term, so neither new D function
is carried by a start net: bit 10 got an AND2 of its hold term and bit 11
an AO21 of the ID select and its hold term (in base, before mapping).
The nine start cells that the rewired D pins leave
without a load (the old read terms of ``axi_rdata[5]``, ``[10]`` and ``[11]``
and five of ECO 1's tap buffers) stay in place with their outputs open, as a
metal-only change requires. The OR of ``scan_en`` reads it from the scan
enable net of the nearest scan flop (``net16662`` in base, ``net6929`` in
final), a leaf of the port's buffer tree.

Spares used
-----------

The stage log lists every spare with its place and the distance to its
farthest load. In base:

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Use
     - Place (um)
     - Farthest load (um)
   * - ``spare_r0_flop_0``
     - SDFHx1
     - GATE_ENABLE[5] flop
     - 15.5, 35.8
     - 11.9
   * - ``spare_r0_aoi22_1``
     - AOI22x1
     - cone gate 6
     - 8.7, 42.3
     - 1.8
   * - ``spare_r0_aoi21_1``
     - AOI21x1
     - cone gate 4
     - 8.7, 38.7
     - 3.7
   * - ``spare_r0_aoi22_0``
     - AOI22x1
     - cone gate 10
     - 12.9, 39.6
     - 12.7
   * - ``spare_r0_nand2_0``
     - NAND2x1
     - cone gate 0
     - 13.2, 35.8
     - 5.8
   * - ``spare_r0_nor2_3``
     - NOR2x1
     - cone gate 7
     - 8.8, 40.1
     - 1.0
   * - ``spare_r0_aoi21_0``
     - AOI21x1
     - cone gate 8
     - 9.0, 39.3
     - 2.3
   * - ``spare_r0_nand2_3``
     - NAND2x1
     - cone gate 9
     - 9.4, 41.2
     - 5.1
   * - ``spare_r0_nand2_4``
     - NAND2x1
     - cone gate 12
     - 9.3, 41.4
     - 1.4
   * - ``spare_i38_nand2_0``
     - NAND2x1
     - cone gate 13
     - 5.5, 10.7
     - 1.1
   * - ``spare_r0_nand2_1``
     - NAND2x1
     - cone gate 14
     - 21.8, 42.8
     - 13.7
   * - ``spare_r0_nand2_2``
     - NAND2x1
     - cone gate 15
     - 22.1, 42.8
     - 14.0
   * - ``spare_r0_nor2_4``
     - NOR2x1
     - cone gate 16
     - 9.2, 41.7
     - 47.8
   * - ``spare_i43_aoi22_1``
     - AOI22x1
     - cone gate 20
     - 40.3, 58.5
     - 44.4
   * - ``spare_r0_nor2_0``
     - NOR2x1
     - cone gate 21
     - 9.1, 41.2
     - 7.3
   * - ``spare_r0_oai22_0``
     - OAI22x1
     - cone gate 23
     - 14.8, 39.6
     - 4.5
   * - ``spare_r0_inv_3``
     - INVx2
     - cone gate 1
     - 11.1, 39.6
     - 21.7
   * - ``spare_r0_nor2_1``
     - NOR2x1
     - cone gate 2
     - 8.5, 40.6
     - 2.3
   * - ``spare_r0_inv_1``
     - INVx2
     - cone gate 3
     - 10.8, 40.6
     - 33.9
   * - ``spare_r0_inv_2``
     - INVx2
     - cone gate 5
     - 11.3, 39.8
     - 20.7
   * - ``spare_r0_inv_0``
     - INVx2
     - cone gate 11
     - 22.4, 42.8
     - 23.8
   * - ``spare_i38_inv_1``
     - INVx2
     - cone gate 17
     - 5.0, 11.2
     - 0.8
   * - ``spare_i38_nand2_2``
     - NAND2x1
     - cone gate 18
     - 5.2, 10.7
     - 33.6
   * - ``spare_r0_nor2_2``
     - NOR2x1
     - cone gate 19
     - 8.5, 40.9
     - 49.4
   * - ``spare_i43_inv_2``
     - INVx2
     - cone gate 22
     - 40.7, 58.2
     - 44.5
   * - ``spare_i36_bufstrong_0``
     - BUFx6f
     - macro gate buffer, channel x
     - 49.3, 133.2
     - 64.5
   * - ``spare_r0_bufstrong_0``
     - BUFx6f
     - macro gate launching buffer, channel x
     - 11.1, 35.0
     - 136.5
   * - ``spare_i09_bufstrong_0``
     - BUFx6f
     - macro gate buffer, channel centre
     - 140.9, 131.1
     - 69.7
   * - ``spare_r0_bufstrong_1``
     - BUFx6f
     - macro gate launching buffer, channel centre
     - 15.1, 38.7
     - 109.4
   * - ``spare_i23_bufstrong_0``
     - BUFx6f
     - macro gate repeater, channel centre
     - 54.8, 108.4
     - 108.8
   * - ``spare_i31_bufstrong_0``
     - BUFx6f
     - macro gate buffer, channel z
     - 228.4, 135.9
     - 66.2
   * - ``spare_i38_bufstrong_1``
     - BUFx6f
     - macro gate launching buffer, channel z
     - 5.6, 12.0
     - 165.6
   * - ``spare_i36_bufstrong_1``
     - BUFx6f
     - macro gate repeater, channel z
     - 49.6, 133.5
     - 181.2

In final:

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Use
     - Place (um)
     - Farthest load (um)
   * - ``spare_r0_flop_0``
     - SDFHx1
     - GATE_ENABLE[5] flop
     - 19.5, 39.0
     - 20.8
   * - ``spare_r0_oai22_0``
     - OAI22x1
     - cone gate 16
     - 8.4, 29.8
     - 6.8
   * - ``spare_r0_oai22_1``
     - OAI22x1
     - cone gate 17
     - 7.9, 29.8
     - 6.2
   * - ``spare_r0_aoi21_0``
     - AOI21x1
     - cone gate 14
     - 7.7, 31.2
     - 22.1
   * - ``spare_r0_nand2_4``
     - NAND2x1
     - cone gate 0
     - 9.2, 32.3
     - 17.0
   * - ``spare_r0_nand2_2``
     - NAND2x1
     - cone gate 3
     - 9.5, 32.3
     - 2.5
   * - ``spare_r0_nand2_1``
     - NAND2x1
     - cone gate 4
     - 11.1, 32.0
     - 0.7
   * - ``spare_r0_nor2_0``
     - NOR2x1
     - cone gate 5
     - 11.8, 32.0
     - 28.0
   * - ``spare_r0_nand2_3``
     - NAND2x1
     - cone gate 6
     - 11.4, 32.0
     - 16.5
   * - ``spare_r0_nand2_0``
     - NAND2x1
     - cone gate 10
     - 15.1, 33.9
     - 11.0
   * - ``spare_r0_nor2_4``
     - NOR2x1
     - cone gate 18
     - 2.5, 30.6
     - 26.3
   * - ``spare_i48_nand2_0``
     - NAND2x1
     - cone gate 19
     - 30.7, 35.8
     - 7.1
   * - ``spare_r0_oai21_0``
     - OAI21x1
     - cone gate 20
     - 25.5, 33.9
     - 25.1
   * - ``spare_r0_nor2_1``
     - NOR2x1
     - cone gate 22
     - 19.5, 35.5
     - 54.7
   * - ``spare_i18_aoi21_1``
     - AOI21x1
     - cone gate 23
     - 39.7, 66.3
     - 8.5
   * - ``spare_i18_aoi21_0``
     - AOI21x1
     - cone gate 24
     - 45.8, 63.9
     - 51.2
   * - ``spare_r0_inv_2``
     - INVx2
     - cone gate 1
     - 25.4, 33.1
     - 15.2
   * - ``spare_i48_nand2_1``
     - NAND2x1
     - cone gate 2
     - 38.9, 31.5
     - 12.3
   * - ``spare_i48_oai21_0``
     - OAI21x1
     - cone gate 9
     - 27.8, 32.5
     - 45.7
   * - ``spare_r0_inv_1``
     - INVx2
     - cone gate 7
     - 25.2, 34.7
     - 17.3
   * - ``spare_i48_nand2_2``
     - NAND2x1
     - cone gate 8
     - 39.3, 31.5
     - 12.6
   * - ``spare_i48_nor2_0``
     - NOR2x1
     - cone gate 21
     - 29.8, 33.3
     - 46.6
   * - ``spare_r0_inv_0``
     - INVx2
     - cone gate 11
     - 22.9, 37.1
     - 30.2
   * - ``spare_r0_nor2_2``
     - NOR2x1
     - cone gate 12
     - 22.6, 37.1
     - 6.9
   * - ``spare_r0_inv_3``
     - INVx2
     - cone gate 13
     - 26.3, 33.9
     - 1.9
   * - ``spare_i48_inv_1``
     - INVx2
     - cone gate 15
     - 27.4, 33.6
     - 29.3
   * - ``spare_i21_bufstrong_0``
     - BUFx6f
     - macro gate buffer, channel x
     - 43.7, 133.8
     - 61.9
   * - ``spare_r0_bufstrong_0``
     - BUFx6f
     - macro gate launching buffer, channel x
     - 26.0, 32.8
     - 118.6
   * - ``spare_i04_bufstrong_0``
     - BUFx6f
     - macro gate buffer, channel centre
     - 148.7, 143.8
     - 76.3
   * - ``spare_r0_bufstrong_1``
     - BUFx6f
     - macro gate launching buffer, channel centre
     - 26.6, 32.8
     - 116.5
   * - ``spare_i52_bufstrong_0``
     - BUFx6f
     - macro gate repeater, channel centre
     - 126.1, 49.8
     - 116.6
   * - ``spare_i43_bufstrong_0``
     - BUFx6f
     - macro gate buffer, channel z
     - 244.2, 135.1
     - 67.1
   * - ``spare_i48_bufstrong_0``
     - BUFx6f
     - macro gate launching buffer, channel z
     - 26.8, 32.5
     - 161.0
   * - ``spare_i30_bufstrong_0``
     - BUFx6f
     - macro gate repeater, channel z
     - 180.3, 40.1
     - 159.0

The flop took ``spare_r0_flop_0`` in both revisions, and most gates came from
the register island ``r0``. No kind ran short.

The new flop, its leaf and its chain
------------------------------------

The flop joins the control clock leaf that clocks the other ``GATE_ENABLE``
bits and lies nearest to it, checked by query to hang behind
``u_ctrl_clock.u_gate.u_icg``: ``clknet_leaf_5__017213_`` in base (14 sinks
before) and ``clknet_leaf_3__018244_`` in final (21). It joins scan chain 7
behind a flop of the same leaf whose successor shares it: between
``time_base[7]`` and ``time_base[6]`` in base, and between ``gate_enable[2]``
and ``gate_enable[0]`` in final. The scan check follows each chain through
``12_eco2.v``.

Clock arrival at SS on the leaf, before and after, on sign-off's own
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``clknet_leaf_5__017213_``)
     - Final (``clknet_leaf_3__018244_``)
   * - sinks
     - 14 before, 15 after
     - 21 before, 22 after
   * - mean arrival
     - 441.4 ps before, 447.1 ps after
     - 498.8 ps before, 501.7 ps after
   * - earliest to latest
     - 441.1 to 441.7 ps, then 446.6 to 448.0 ps
     - 498.3 to 499.0 ps, then 501.1 to 502.8 ps

Every sink of the leaf moved by the same few ps, the new flop's clock pin
and wire being the only change on the leaf. Each sink's arrival before and
after is in ``build/eco2/<revision>/slack/sinks.txt``; in base:

.. list-table::
   :header-rows: 1

   * - Sink
     - Before (ps)
     - After (ps)
   * - ``u_control_regs.time_base[7]$_DFFE_PP_``
     - 441.5
     - 447.7
   * - ``u_control_regs.time_base[6]$_DFFE_PP_``
     - 441.4
     - 447.6
   * - ``u_control_regs.time_base[5]$_DFFE_PP_``
     - 441.4
     - 447.4
   * - ``u_control_regs.resident_count[5]$_DFFE_PP_``
     - 441.3
     - 447.2
   * - ``u_control_regs.resident_count[4]$_DFFE_PP_``
     - 441.3
     - 446.9
   * - ``u_control_regs.time_base[4]$_DFFE_PP_``
     - 441.1
     - 446.6
   * - ``u_control_regs.gate_enable[4]$_DFFE_PP_``
     - 441.7
     - 447.0
   * - ``u_control_regs.time_base[1]$_DFFE_PP_``
     - 441.7
     - 447.0
   * - ``u_control_regs.time_base[3]$_DFFE_PP_``
     - 441.4
     - 446.9
   * - ``u_control_regs.gate_enable[1]$_DFFE_PP_``
     - 441.6
     - 447.0
   * - ``u_control_regs.gate_enable[2]$_DFFE_PP_``
     - 441.3
     - 446.8
   * - ``u_control_regs.time_base[0]$_DFFE_PP_``
     - 441.4
     - 446.9
   * - ``u_control_regs.gate_enable[0]$_DFFE_PP_``
     - 441.6
     - 447.0
   * - ``u_control_regs.gate_enable[3]$_DFFE_PP_``
     - 441.4
     - 446.9
   * - ``spare_r0_flop_0``
     - (new)
     - 448.0


Nets routed
-----------

Only the nets whose pins changed were routed, with every other net held as
special wiring, and spliced in:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - nets with changed pins, routed without violation
     - 94
     - 96
   * - of them tie nets that used spares left
     - 11
     - 13
   * - clock nets among them (the new flop's leaf)
     - 1
     - 1
   * - nets whose wiring differs from ``11_spare`` (stage's own compare)
     - 94, all of them expected
     - 96, all of them expected
   * - sign-off ``nets_rerouted`` (goal at most 300)
     - 94
     - 96
   * - layers whose shapes changed
     - M1 to M7, V1 to V6 (``VIA12`` to ``VIA67``)
     - the same

M8, M9, V7 and V8 carry no change, as the frozen table holds.

The net to the macro gates
--------------------------

The first layouts drove the 18 test enables through a chain of three channel
buffers and missed setup at SS by 162 ps in base, with the flop, the OR and
its inverter placed toward the gates. The stage now builds the cone beside
its sources, gives each channel a launching buffer beside the cone's output,
and puts a repeater on any branch over 150 um (the final revision's 320 um
branch to channel z took 585 ps on its own). The path is launched at a
control edge and taken at the next core edge at the macro gates, which sit
early on the core tree, so about 140 ps of its period go to clock skew.

Slack at the 18 test enables on sign-off's own parasitics (``make
eco2-slack-change``), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - worst setup slack at a macro gate's test enable
     - +131.6 ps
     - +69.9 ps
   * - best setup slack there
     - +319.4 ps
     - +300.9 ps
   * - worst hold slack there
     - +199.8 ps
     - +217.4 ps

The worst gates are those of channel z, the farthest. The clock gates' own
checks are part of sign-off's ``slack``, which passed at every corner.

Timing
------

Sign-off's figures, with the spare levels as the start:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, before
     - Base, after
     - Final, before
     - Final, after
   * - setup at SS
     - +14.1 ps
     - +14.0 ps
     - +20.9 ps
     - +21.0 ps
   * - hold at FF
     - +7.1 ps
     - +7.1 ps
     - +7.8 ps
     - +7.8 ps
   * - skew over every core sink, macro clock pins included (own check)
     - 57.5 ps
     - 57.5 ps
     - 52.9 ps
     - 52.5 ps
   * - ``power_mw`` (view + estimate)
     - 92.361
     - 92.368
     - 98.536
     - 98.553

The worst ten paths of each report, before (``spare_<revision>_signoff_1``)
and after (``eco2_<revision>_signoff_1``). Sign-off lists them by path
group, so the core clock's come first.

Setup, base:

.. list-table::
   :header-rows: 1

   * - Endpoint before
     - Slack (ps)
     - Endpoint after
     - Slack (ps)
   * - ``u_record_store.u_row[0].u_third[2].address[1]$_DFF_P_``
     - +14.1
     - ``u_record_store.u_row[0].u_third[2].address[1]$_DFF_P_``
     - +14.0
   * - ``u_record_store.u_row[0].u_third[0].address[1]$_DFF_P_``
     - +16.4
     - ``u_record_store.u_row[0].u_third[0].address[1]$_DFF_P_``
     - +16.3
   * - ``u_record_store.u_row[0].u_third[1].address[1]$_DFF_P_``
     - +17.0
     - ``u_record_store.u_row[0].u_third[1].address[1]$_DFF_P_``
     - +16.8
   * - ``u_record_store.u_row[3].u_third[0].address[0]$_DFF_P_``
     - +21.1
     - ``u_step_unit.u_twentieth.full[47]$_DFF_P_``
     - +21.3
   * - ``u_step_unit.u_twentieth.full[47]$_DFF_P_``
     - +21.3
     - ``u_step_unit.u_twentieth.full[39]$_DFF_P_``
     - +21.6
   * - ``u_control_regs.axi_rdata[1]$_DFFE_PP_``
     - +203.7
     - ``u_control_regs.axi_rdata[1]$_DFFE_PP_``
     - +170.0
   * - ``u_control_regs.axi_rdata[0]$_DFFE_PP_``
     - +217.5
     - ``u_control_regs.axi_rdata[0]$_DFFE_PP_``
     - +184.5
   * - ``u_control_regs.axi_rdata[2]$_DFFE_PP_``
     - +250.9
     - ``u_control_regs.axi_rdata[2]$_DFFE_PP_``
     - +217.8
   * - ``u_control_regs.axi_rdata[3]$_DFFE_PP_``
     - +360.4
     - ``u_control_regs.axi_rdata[5]$_DFFE_PP_``
     - +303.7
   * - ``u_control_regs.axi_rdata[4]$_DFFE_PP_``
     - +371.3
     - ``u_control_regs.axi_rdata[3]$_DFFE_PP_``
     - +330.6

Setup, final:

.. list-table::
   :header-rows: 1

   * - Endpoint before
     - Slack (ps)
     - Endpoint after
     - Slack (ps)
   * - ``u_step_unit.u_twentieth.full[56]$_DFF_P_``
     - +20.9
     - ``u_step_unit.u_twentieth.full[56]$_DFF_P_``
     - +21.0
   * - ``u_step_unit.u_twentieth.full[38]$_DFF_P_``
     - +21.8
     - ``u_step_unit.u_twentieth.full[38]$_DFF_P_``
     - +21.9
   * - ``u_taylor_lane.u_v23.near_value[31]$_DFF_P_``
     - +22.1
     - ``u_taylor_lane.u_v23.near_value[31]$_DFF_P_``
     - +22.1
   * - ``u_step_unit.u_twentieth.full[51]$_DFF_P_``
     - +22.7
     - ``u_step_unit.u_twentieth.full[51]$_DFF_P_``
     - +22.8
   * - ``u_step_unit.u_twentieth.full[47]$_DFF_P_``
     - +22.9
     - ``u_step_unit.u_twentieth.full[47]$_DFF_P_``
     - +23.0
   * - ``u_control_regs.axi_rdata[1]$_DFFE_PP_``
     - +169.1
     - ``u_control_regs.axi_rdata[1]$_DFFE_PP_``
     - +140.4
   * - ``u_control_regs.axi_rdata[0]$_DFFE_PP_``
     - +212.9
     - ``u_control_regs.axi_rdata[5]$_DFFE_PP_``
     - +156.9
   * - ``u_control_regs.axi_rdata[2]$_DFFE_PP_``
     - +230.0
     - ``u_control_regs.axi_rdata[0]$_DFFE_PP_``
     - +186.8
   * - ``u_control_regs.axi_rdata[3]$_DFFE_PP_``
     - +252.1
     - ``u_control_regs.axi_rdata[2]$_DFFE_PP_``
     - +198.4
   * - ``u_control_regs.axi_rdata[7]$_DFFE_PP_``
     - +333.0
     - ``u_control_regs.axi_rdata[3]$_DFFE_PP_``
     - +223.6

Hold, base:

.. list-table::
   :header-rows: 1

   * - Endpoint before
     - Slack (ps)
     - Endpoint after
     - Slack (ps)
   * - ``u_step_unit.u_cube.full[0]$_DFF_P_``
     - +7.1
     - ``u_step_unit.u_cube.full[0]$_DFF_P_``
     - +7.1
   * - ``u_taylor_lane.u_u34.sum[44]$_DFF_P_``
     - +7.3
     - ``u_taylor_lane.u_u34.sum[44]$_DFF_P_``
     - +7.3
   * - ``u_step_unit.c2_10[19]$_DFF_P_``
     - +7.5
     - ``u_step_unit.c2_10[19]$_DFF_P_``
     - +7.5
   * - ``u_taylor_lane.velocity_at[14][16]$_DFF_P_``
     - +7.7
     - ``u_taylor_lane.velocity_at[14][16]$_DFF_P_``
     - +7.7
   * - ``u_taylor_lane.u_u4.full[10]$_DFF_P_``
     - +7.7
     - ``u_taylor_lane.u_u4.full[10]$_DFF_P_``
     - +7.7
   * - ``u_control_regs.axi_rdata[26]$_DFFE_PP_``
     - +19.3
     - ``u_control_regs.time_base[3]$_DFFE_PP_``
     - +18.7
   * - ``u_control_regs.time_base[3]$_DFFE_PP_``
     - +20.5
     - ``u_control_regs.axi_rdata[26]$_DFFE_PP_``
     - +19.3
   * - ``u_control_regs.axi_rdata[10]$_DFFE_PP_``
     - +21.8
     - ``u_control_regs.axi_rdata[10]$_DFFE_PP_``
     - +21.8
   * - ``u_control_regs.axi_rdata[29]$_DFFE_PP_``
     - +21.9
     - ``u_control_regs.axi_rdata[4]$_DFFE_PP_``
     - +21.9
   * - ``u_control_regs.axi_rdata[15]$_DFFE_PP_``
     - +21.9
     - ``u_control_regs.axi_rdata[29]$_DFFE_PP_``
     - +21.9

Hold, final:

.. list-table::
   :header-rows: 1

   * - Endpoint before
     - Slack (ps)
     - Endpoint after
     - Slack (ps)
   * - ``u_taylor_lane.position_at[19][57]$_DFF_P_``
     - +7.8
     - ``u_taylor_lane.position_at[19][57]$_DFF_P_``
     - +7.8
   * - ``u_taylor_lane.u_t4.full_exponent[0]$_DFF_P_``
     - +8.1
     - ``u_taylor_lane.u_t4.full_exponent[0]$_DFF_P_``
     - +8.1
   * - ``u_taylor_lane.g_jerk.u_j12.sum[14]$_DFF_P_``
     - +8.3
     - ``u_taylor_lane.g_jerk.u_j12.sum[14]$_DFF_P_``
     - +8.3
   * - ``u_taylor_lane.acceleration_at[16][27]$_DFF_P_``
     - +8.3
     - ``u_taylor_lane.acceleration_at[16][27]$_DFF_P_``
     - +8.3
   * - ``u_taylor_lane.position_at[16][6]$_DFF_P_``
     - +8.3
     - ``u_taylor_lane.position_at[16][6]$_DFF_P_``
     - +8.3
   * - ``u_control_regs.write_value[0]$_DFFE_PP_``
     - +21.4
     - ``u_control_regs.write_value[0]$_DFFE_PP_``
     - +21.4
   * - ``u_control_regs.axi_rdata[23]$_DFFE_PP_``
     - +21.6
     - ``u_control_regs.time_base[0]$_DFFE_PP_``
     - +21.6
   * - ``u_control_regs.resident_count[5]$_DFFE_PP_``
     - +21.6
     - ``u_control_regs.resident_count[5]$_DFFE_PP_``
     - +21.6
   * - ``u_control_regs.write_value[6]$_DFFE_PP_``
     - +21.6
     - ``u_control_regs.axi_rdata[23]$_DFFE_PP_``
     - +21.6
   * - ``u_control_regs.axi_rdata[22]$_DFFE_PP_``
     - +21.7
     - ``u_control_regs.write_value[6]$_DFFE_PP_``
     - +21.7



Power
-----

``make eco2-power-table`` (bit 5 at 1) and ``make eco2-power-table-free``
(the workload run ``workload_free_clocks``, bit 5 at 0), at TT with the
macros by their view (estimate):

.. list-table::
   :header-rows: 1

   * - Window
     - Base, bit 5 at 1
     - Base, bit 5 at 0
     - Final, bit 5 at 1
     - Final, bit 5 at 0
   * - parked slice (idle)
     - 4.050 mW
     - 55.961 mW
     - 3.952 mW
     - 55.865 mW
   * - full load
     - 57.287 mW
     - 107.167 mW
     - 63.571 mW
     - 113.494 mW

With bit 5 at 1 both revisions stay within release 1.1's targets (6 mW
parked, 66 and 72 mW at full load), 4 to 24 uW above the spare level. With
bit 5 at 0 every macro clock runs, and a parked slice takes about 56 mW, as
release 1.0's did (55.9 mW); the macros' own power by their view is then
about 54 mW of it. Latency (26 cycles) and one record every three cycles
hold with bit 5 at 0 and at 1 (``make eco2-bench``, runs ``workload`` and
``workload_free_clocks``).

Sign-off and own checks
-----------------------

Both levels gave SIGNOFF PASS (29 passed): ``frozen`` 11 of 11 with the
base layers, ports, pins, pin order, outline, V7 to M9 and the clock tree
held to the recorded ``11_spare`` (the used spare flop excepted), 0 cells
added, removed, moved or resized, and 94 and 96 nets rerouted. Coverage of
the patched copy is 100% of lines and 99.5% of branches in both revisions,
and 28 of 30 mutants are caught (93.3%). Besides the two survivors of
release 1.1, the control mutants leave one new survivor: ``~macro_gate_enable``
stuck at 0 in ``scan_en | ~macro_gate_enable``. It changes no output and
only keeps the macro clocks gated with bit 5 at 0, which sign-off's runs
cannot see without the macro clock probe. The gating bench of the copy
catches it (``gating_free_mutant`` of ``make eco2-bench``), and so does
``make eco2-bench-release``'s gating check on a netlist without the bit.

``make eco2-own-checks`` passed 6 of 6 on both revisions: reset from X, scan
shift through the 16 chains with the new flop (12,626 and 13,657 flops),
skew 57.5 and 52.5 ps at SS, idle power 3.3% and 2.8% of full load, SLVT
27.7% and 30.1%, and the macros and supply wiring unchanged.

The patched bench
-----------------

``make eco2-bench`` runs every run of the patched bench (twelve in the design
file, and ``workload_free_clocks`` from make, since sign-off takes twelve at
most) with the macro clock probe compiled in, the gating bench of the copy
with its mutants and the smoke bench: 15 passed on each revision. On release
1.2's ECO'd netlists, ``make eco2-bench-release`` sees each new check fail on
a line of its own; in base:

.. code-block:: text

   register fails: BENCH FAIL test=gate_enable cycle=24: GATE_ENABLE reads 0000001f after power-up, expected 0000003f
   id fails: BENCH FAIL test=gate_enable cycle=18: ID reads 4a500580, expected 4a500980 or 4a501980
   reset_core fails: BENCH FAIL test=gate_enable cycle=12936: GATE_ENABLE reads 00000015 after rst_n alone, expected 00000035
   reset_ctrl fails: BENCH FAIL test=gate_enable cycle=14442: GATE_ENABLE reads 0000001f after ctrl_rst_n alone, expected 0000003f
   reset_both fails: BENCH FAIL test=gate_enable cycle=15308: GATE_ENABLE reads 0000001f after rst_n and ctrl_rst_n first sampled low -2 core edges apart, expected 0000003f
   gating fails: BENCH FAIL test=gate_enable cycle=2405: macro clock of row 0 third 0 gave 0 pulses at edge 2404 with GATE_ENABLE bit 5 at 0 and ce_in 0, expected 1

The workload with bit 5 at 0 gives the same records there by design, so
``make eco2-bench-fault`` plants two faults that take bit 5 to the macros'
chip enables (enable forced on, and enable gated by the bit). The workload
fails on both, on its records alone:

.. code-block:: text

   PASS chip_enable_on: BENCH FAIL test=workload_free_clocks cycle=1243: record mismatch: entry 0 of vector request 0 taken in cycle 1217, ...
   PASS chip_enable_gated: BENCH FAIL test=workload_free_clocks cycle=1243: record mismatch: entry 0 of vector request 0 taken in cycle 1217, ...

Checks that failed on the way
-----------------------------

- The patch script first saw no change at the macro gates, because a clock
  gate's test enable was no endpoint of its comparison. It is one now.
- Tapping ``scan_en`` was refused as an input port; the stage now takes it
  from a leaf of its buffer tree.
- Two make runs that copied the tree of the copy at the same time patched it
  twice; the copies are made one at a time.
- The first ECO 2 layouts missed setup at the macro gates at SS by 162 ps
  (base, a chain of channel buffers and the cone placed toward the gates)
  and 251 ps (final, a star whose 320 um branch took 585 ps); the stage now
  builds the cone beside its sources and uses launching buffers and
  repeaters, and the worst test enable keeps +131.6 and +69.9 ps.
- Sign-off's design check first refused the patched bench, which bound a
  probe into the macro model and had thirteen runs. The probe now stands in
  a file that only the make targets compile in, and the free-clock workload
  runs from make.
- The own scan and skew checks first failed on the unused spare flops; both
  now leave out a spare flop whose clock pin is on a tie net.

- ``make eco2-equiv`` (the equivalence checker on the ECO'd netlist against
  the patched RTL, in the copy) first ended with no answer on base (exit
  2). It paired the registers by name or behaviour, found 15,544 points
  that its random runs made differ with no trace at a port, found no
  partner for ``spare_r0_flop_0`` nor for the RTL's
  ``u_control_regs.macro_gate_enable`` (which stayed constant in its
  runs), and asked for the reset to be named. A run by hand with both
  resets named was stopped undecided after 1,500 s. The cause was the
  pairing: the register stands on a spare flop, whose name pairs with
  nothing, and the checker's random runs held the RTL register constant,
  so its behaviour paired it with nothing either. ``make eco2-equiv`` now
  reads a copy of the netlist, written by ``scripts/eco_flop_names.py``
  from the ECO stage's own record (``eco2: used spare_r0_flop_0
  SDFHx1_ASAP7_75t_R for flop u_control_regs.macro_gate_enable$_DFFE_PP_``),
  in which that one instance has its register's name; only the instance
  name differs, so a proof of the copy holds for the layout's netlist.
  With it the checker proved both revisions' ECO 2 netlists equal to the
  patched RTL (exit 0, under the same job as ECO 1's run: registers free
  to be merged, ``scan_en`` held at 0, under a minute of search each).
  ``make eco2-equiv-names-negative`` shows the renaming failing on a log
  that records no flop, on a record line that it can't read, and on a
  netlist without the spare.

Hand-off views and rebuilds
---------------------------

``make eco2-handoff`` wrote and checked the views of both ECO 2 levels
(``build/eco2/<revision>/handoff/``): GDS, LEF, Liberty at three corners,
netlists, SPEF, and both sets of constraints, with the timing compare of
the standalone constraints. Its make runs rebuilt both ``12_eco2`` layouts
from the spare stage on, each to the DEF file that sign-off had judged.

Release run
-----------

The release run ``release_7`` of release 1.3 rebuilt both
``12_eco2`` layouts from a clean clone of commit 6f3f139 to the same DEF
files and gave SIGNOFF PASS at both ECO 2 levels under the release bars.
