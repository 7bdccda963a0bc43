Release 1.2: ECO 1, the first invalid request kept
==================================================

ECO 1 adds the read-only register ``RANGE_ERROR`` (0x014) and the ECO level in
``ID[11:10]`` to release 1.1's routed layouts of both revisions, ``base_run17``
and ``final_run9``. The RTL, testbench and design file changes are the patch
``eco/eco1.patch``; make applies it to a copy of the tree, synthesizes the
copy with the release's script, and the ECO stage takes the cones that differ
into each revision's ``9_final``. The layouts after are ``base_eco1_1`` and
``final_eco1_1`` (``build/eco1/<revision>/layout/10_eco``), judged by the whole
sign-off runs ``base_eco1_signoff_1`` and ``final_eco1_signoff_1``
(``jpp_slice_eco1-<revision>``, recorded with ``--record``). The flow is that
of commit 1e86e24.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base before
     - Base after
     - Final before
     - Final after
   * - Sign-off
     - SIGNOFF PASS
     - PASS (base_signoff_8)
     - PASS, 29 passed
     - PASS (final_signoff_4)
     - PASS, 29 passed
   * - Setup at SS, functional mode (sign-off)
     - ≥ 0
     - +15.2 ps
     - +14.3 ps
     - +20.9 ps
     - +20.9 ps
   * - Hold at FF (sign-off)
     - ≥ 0
     - +7.1 ps
     - +7.1 ps
     - +7.8 ps
     - +7.8 ps
   * - Start cells moved, resized (sign-off ``[frozen]``)
     - 0, 0
     - -
     - 0, 0
     - -
     - 0, 0
   * - Cells added, removed (sign-off ``[frozen]``)
     - -
     - -
     - 241, 37
     - -
     - 240, 34
   * - Nets rerouted, sign-off (ECO stage, of them touched)
     - ≤ 1,000
     - -
     - 459 (422, 368)
     - -
     - 463 (429, 382)
   * - ``req_first[8:0]``, ``req_last[8:0]`` touched or rerouted
     - none
     - -
     - none
     - -
     - none
   * - Skew over every core sink, new flops and macro clock pins included, SS
     - ≤ 80 ps
     - 57.4 ps
     - 57.5 ps
     - 52.7 ps
     - 52.9 ps
   * - Latency, throughput (patched testbench)
     - 26 cycles, 3.0
     - 26, 3.0
     - 26, 3.0
     - 26, 3.0
     - 26, 3.0
   * - Parked slice, TT, macros by their view (estimate)
     - ≤ 6 mW
     - 4.01 mW
     - 4.05 mW
     - 3.91 mW
     - 3.95 mW
   * - Full load, TT, macros by their view (estimate)
     - ≤ 66 mW base, ≤ 72 mW final
     - 57.23 mW
     - 57.27 mW
     - 63.50 mW
     - 63.55 mW
   * - Sign-off ``power_mw`` (drop analysis load)
     - -
     - 92.3 mW
     - 92.36 mW
     - 98.5 mW
     - 98.53 mW
   * - Cell area (sign-off)
     - -
     - 12,454 um²
     - 12,477 um²
     - 13,852 um²
     - 13,875 um²
   * - Coverage, lines and branches, patched copy
     - ≥ 90%
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%
   * - Mutants caught, patched copy
     - ≥ 85%
     - 28 of 30
     - 28 of 30 (93.3%), control 100%
     - 28 of 30
     - 28 of 30 (93.3%), control 100%

The power rows come from ``make eco1-power-table`` on the ECO'd layouts with
the patched testbench's workload (macros at their typical-only view, so
estimates). The own checks of both ECO'd layouts pass (``make
eco1-own-checks``): reset from X, scan shift through 16 chains, skew, idle
power, Vt mix and the frozen-design check against the base macros and grid.

The patch
---------

``scripts/eco_patch.py`` simulated the routed release netlist and the copy's
netlist on 32,768 random vectors from the same register, port and macro
values (registers matched by name; a quarter of the vectors draw buses from
0 to 31, so that the register decode is hit). The endpoints whose values
differ, and the new registers, are the changed cones. Each cone of the new
netlist was followed back until it met a start net with the same values,
taken behind the port buffers, and the gates in front of that point were
copied. The patched release netlist then equalled the copy's netlist at all
17,957 (base) and 18,988 (final) endpoints on another 32,768 vectors; that is
a random check, and sign-off's ``equiv`` and ``rtl`` proved the routed
results (6 of 6 and 7 of 7 items).

.. list-table::
   :header-rows: 1

   * - Cones
     - Base
     - Final
   * - Endpoints changed: ``axi_rdata`` flop inputs (bits 0 to 8, 10, 16 to 24, 29 to 31)
     - 22
     - 22
   * - New flops (``range_error_first[8:0]``, ``range_error_last[8:0]``, ``_later``, ``_order``, ``_limit``)
     - 21
     - 21
   * - Gates copied from the copy's netlist
     - 125 (37 AO32, 32 INV, 14 AO21, 8 OA332, 8 AO332, 26 others)
     - 121 (36 AO32, 32 INV, 12 AO21, 9 AO332, 8 OA332, 24 others)
   * - Start nets tapped, each through one ``BUFx2`` beside its driver
     - 95
     - 98
   * - Start cells removed, left without a load
     - 37 (10 AND2, 9 AO32, 5 AO21, 4 AO221, 3 AO332, 2 AO33, 2 INV, AND4, BUF)
     - 34 (10 AND2, 9 AO32, 5 AO21, 4 AO221, 2 AO332, 2 AO33, 2 INV)

The removed cells are the old read data logic of the changed ``axi_rdata``
bits. Bits 29 to 31 read 0 in every register of release 1.1, and their flops
were fed by the gates that hold a bit between reads (``_082528_`` AND2,
``_082529_`` AO21 and ``_082530_`` AND2 in base, ``_092209_`` to ``_092211_`` in
final); those are among the removed cells. All 32 ``axi_rdata`` flops were in
the release netlists, so no output flop was added. Each revision's removed
cells and new flops are listed in ``signoff/eco1_<revision>.toml``, which
``scripts/eco_frozen.py`` writes from the ECO stage's log.

Where the new cells went
------------------------

.. image:: images/base_eco1.png

.. image:: images/base_eco1_zoom.png

The whole base layout and its south-west corner, with every added cell
marked in yellow (ringed in the whole picture). The new logic sits at the
top of the band's west end, under the first macro column, beside the
sequencer, the status unit and the control registers. The tap buffers stand
beside their drivers, a few of them further east. The final revision's
pictures are ``images/final_eco1.png`` and ``images/final_eco1_zoom.png``.

New cells were first placed at the mean place of the start cells on their
nets and then legalized with every start cell locked. The band is full near
the control registers: the legalizer's warning counts 72 (base) and 137
(final) new cells moved over 12 rows, the farthest by 14.7 um and 12.3 um.

Clock leaves and skew
---------------------

The sticky bits (``u_status.sticky_error``) sit on ``clknet_leaf_21_clk``,
with no clock gate between the leaf and ``clk``. The ECO stage found 81 leaves
with that ancestry, gave each new flop the nearest one within half of the
skew left under 80 ps (11.3 ps base, 13.7 ps final; the leaf driver's delay
slope from Liberty times the new clock pins and their wire at 0.25 fF/um),
and checked every new flop's ancestry again by query after the connection.

.. list-table::
   :header-rows: 1

   * - Revision
     - Leaf (all BUFx4 drivers)
     - Sinks before
     - New flops
     - Added load, estimate
   * - base
     - ``clknet_leaf_15_clk``, ``_16_``, ``_21_``, ``_22_``, ``_24_``, ``_25_``, ``_26_``
     - 5, 5, 6, 5, 6, 5, 6
     - 7, 2, 4, 3, 3, 1, 1
     - 6.40, 1.69, 3.78, 3.09, 3.04, 1.13, 0.99 fF (up to 10.6 ps)
   * - final
     - ``clknet_leaf_23_clk``, ``_25_``, ``_27_``, ``_28_``, ``_29_``, ``_30_``, ``_31_``, ``_32_``
     - 15, 15, 14, 13, 12, 14, 14, 12
     - 2, 1, 3, 3, 2, 4, 5, 1
     - 2.17, 0.90, 2.59, 3.16, 1.94, 6.37, 6.09, 1.25 fF (up to 10.5 ps)

The clock arrival at SS on each leaf's sinks, before and after, on sign-off's
own parasitics of each layout (``make eco1-slack-change``, mean of the leaf's
sinks):

.. list-table::
   :header-rows: 1

   * - Revision
     - Leaf
     - Sinks before, after
     - Mean arrival before, after
     - Moved (estimate)
   * - base
     - ``clknet_leaf_15_clk``
     - 5, 12
     - 441.4, 450.4 ps
     - +9.0 ps (10.6)
   * - base
     - ``clknet_leaf_21_clk``
     - 6, 10
     - 441.6, 447.9 ps
     - +6.3 ps (6.3)
   * - base
     - ``clknet_leaf_24_clk``
     - 6, 9
     - 442.7, 449.1 ps
     - +6.4 ps (5.0)
   * - base
     - ``clknet_leaf_22_clk``
     - 5, 8
     - 441.2, 446.7 ps
     - +5.5 ps (5.1)
   * - base
     - ``_16_``, ``_26_``, ``_25_``
     - 5, 7; 6, 7; 5, 6
     - 441.5, 445.3; 442.3, 446.1; 440.8, 444.0 ps
     - +3.8, +3.8, +3.2 ps (2.8, 1.6, 1.9)
   * - final
     - ``clknet_leaf_30_clk``
     - 14, 18
     - 503.1, 513.1 ps
     - +10.0 ps (10.5)
   * - final
     - ``clknet_leaf_31_clk``
     - 14, 19
     - 503.0, 511.2 ps
     - +8.2 ps (10.1)
   * - final
     - ``_27_``, ``_28_``, ``_23_``
     - 14, 17; 13, 16; 15, 17
     - 502.1, 508.3; 502.7, 507.4; 504.1, 508.7 ps
     - +6.2, +4.7, +4.6 ps (4.3, 5.2, 3.6)
   * - final
     - ``_25_``, ``_29_``, ``_32_``
     - 15, 16; 12, 14; 12, 13
     - 502.9, 507.1; 501.8, 505.9; 501.9, 505.6 ps
     - +4.2, +4.1, +3.7 ps (1.5, 3.2, 2.1)

The leaves sit in the middle of the core clock's spread, so each moved within
its budget without setting a new earliest or latest sink. ``skew-check`` over every sink of the core clock, the new flops and the 18
macro clock pins included: 57.5 ps in base and 52.9 ps in final at SS
(57.4 and 52.7 ps before); the macro clock slew is unchanged (77.9 and 77.8
ps).

Scan chains
-----------

Each new flop went into the chain of a flop on its own leaf, right behind one
whose successor shares the leaf, so that the shift path stays local and no
chain ends on a new flop. Base: chains 5, 6 and 7 gained 1, 12 and 8 flops
(lengths 787 to 800); final: 2, 11 and 8 (852 to 864). The ends stay at the
16 frozen pins. ``scan-check`` now follows every chain through the netlist
from ``scan_in`` to ``scan_out`` (buffers, inverters and flops), takes the
order and inversions from it, compares the order with the chain list that the
ECO stage writes, and simulates the shift: 16 chains, 12,625 (base) and
13,656 (final) flops, no error.

Routing
-------

Only the nets whose pins changed lost their wires. The router then laid them
again, and laid some neighbours again on the way.

.. code-block:: text

   base_eco1_1  eco: 241 cells added, 37 removed, 0 resized, 0 moved (0 with new pin shapes or places)
                eco: 368 nets touched, 127 of them still had wires, which were destroyed
                eco: no net of req_first* req_last* touched
                eco: 422 nets rerouted (368 touched), 0 unrouted, 0 routing violations
                eco: no net of req_first* req_last* rerouted
   final_eco1_1 eco: 240 cells added, 34 removed, 0 resized, 0 moved (0 with new pin shapes or places)
                eco: 382 nets touched, 142 of them still had wires, which were destroyed
                eco: 429 nets rerouted (382 touched), 0 unrouted, 0 routing violations

Sign-off counts 459 (base) and 463 (final) nets rerouted, since it
compares every wire of the DEF with the start's, fill and supply aside. None
of the 18 request port nets ``req_first[8:0]`` and ``req_last[8:0]`` was
touched or rerouted; the router laid 9 (base) and 6 (final) ``req_time`` nets
again as neighbours. The lists are ``eco_touched.txt`` and
``eco_rerouted.txt`` in each layout folder.

Timing before and after
-----------------------

``make eco1-slack-change`` times every endpoint of the release layout and of
the ECO'd one, each on sign-off's own parasitics of that layout. The ten
worst setup and hold endpoints are the same before and after in both
revisions, within 0.3 ps, and none is in a changed cone:

.. code-block:: text

   base, setup before / after           base, hold before / after
   16.29 / 16.15 u_row[0].u_third[2].address[1]/D    7.11 / 7.11 u_step_unit.u_cube.full[0]/SI
   18.68 / 18.47 u_row[0].u_third[0].address[1]/D    7.34 / 7.34 u_taylor_lane.u_u34.sum[44]/SI
   19.43 / 19.16 u_row[0].u_third[1].address[1]/D    7.49 / 7.49 u_step_unit.c2_10[19]/SI
   final, setup before / after          final, hold before / after
   20.96 / 20.96 u_twentieth.full[56]/D              7.83 / 7.83 u_taylor_lane.position_at[19][57]/SI
   21.88 / 21.88 u_twentieth.full[38]/D              8.12 / 8.12 u_taylor_lane.u_t4.full_exponent[0]/SI

Sign-off's own worst setup path of base is the same before and after,
``req_last[7]`` into ``u_row[0].u_third[2].address[1]``, at +15.2 and +14.3 ps:
its input budget counts from the register whose clock arrives nearest the
mean, and the new sinks moved that register's arrival, while the request
net itself kept its wire. Final's worst setup (+20.9 ps) and both revisions'
worst hold (+7.1 and +7.8 ps) are unchanged.

The full lists are in ``build/eco1/<revision>/slack/change.txt``. Outside the
changed cones, a setup or hold slack moved by more than 5 ps at 220 (base)
and 926 (final) endpoints, none of them near its limit:

- the scan enable pins (``SE``) of 129 (base) and 217 (final) flops, on the
  10 ns shift clock (slack above 5.8 ns), because the new flops load the
  ``scan_en`` branches of their neighbours;
- in final, all 512 ``pred_data`` outputs by up to -6.8 ps (slack 140 ps and
  more), 27 ``axi_rdata`` outputs and the 16 ``scan_out`` ports, and in both
  revisions the inputs of the control registers and of the store address
  flops, because the port budgets count from the register whose clock
  arrives nearest the mean, and the new sinks moved that mean;
- 10 ``axi_rdata`` flops that the ECO did not change, which shared decode
  gates with the changed bits (setup slack above 570 ps, hold above 23 ps);
- macro inputs near the new cells (the largest: base ``addr_in[5]`` of
  ``u_row[2].u_third[0]``, 554.6 to 529.8 ps setup).

Found and mended on the way
---------------------------

The layouts above come from the last of several ECO stage runs of each
revision. The earlier runs failed or missed, and each miss mended the script:

- The first taps loaded start nets directly. A tap on the core reset's
  ``rebuffer12273`` (INVxp33) took its slew to 981 ps and gave -359.6 ps at
  ``range_error_first[1]`` in base. Every tap now goes through one buffer
  beside the start net's driver.
- Taps on ``axi_araddr[3]`` to ``[5]``, ``[10]`` and ``[11]`` left those ports
  with more than their one port buffer, and the finish stage stopped. Taps
  now go behind the port buffers.
- The setup repair moved 78 start cells while placing its buffers, and the
  stage failed on it. Start cells are now locked around the repair.
- The start cells' keep marks stayed in the database, and the finish stage
  could not connect 175,872 supply pins. The marks are restored at the end.
- The new cones came from a netlist synthesized against a relaxed clock (the
  whole design misses its estimate), and final's comparator for bits 30 and
  31 missed by 112.4 ps, then by 16.4 ps with the repair allowed to size the
  new cells at 10 ps of margin. The repair now sees the legalized places and
  keeps 40 ps of margin; final meets with +20.9 ps at sign-off.
- In final, a new flop took the shift path to a successor on a far leaf, and
  sign-off's slew limit failed at two pins (0.40 ns against 0.32). A new flop
  now goes behind a flop whose successor shares its leaf.
- The new scan trace stopped on release 1.1's own final netlist, whose chain
  9 passes a pair of ``CKINVDCx20`` cells; it now follows clock inverters and
  buffers too.

Checks of the checks
--------------------

- ``make eco1-own-checks-negative`` (base): every own check failed on its bad
  input with the reason expected, 7 of 7 (a cut reset, a broken chain, which
  the scan trace now catches before the shift simulation, an unrouted
  database, a slew limit of 20 ps, a wrong power scope, an all-SLVT netlist
  and a macro moved by one site).
- ``make eco1-stage-negative`` (base): the ECO stage failed with its own
  error when ``eco1_tap_net_0`` was named as a net to keep (``eco: nets to
  keep were touched``) and when the net limit was 100 (``eco: 422 nets
  rerouted, more than 100``). The stage's check on moved start cells was
  seen failing in an earlier run (78 cells moved by the repair).
- ``make eco1-bench-release`` fails when pointed at the ECO'd netlists, whose
  ``range_error`` run passes from an all-X start on both revisions.
- ``make eco1-equiv``: the equivalence checker proved both ECO'd netlists
  equal to the patched RTL (exit 0, scan held at 0).

Not checked or open
-------------------

- The patch's own comparison is random; the proofs are sign-off's ``equiv``
  (against the copy's netlist) and ``rtl`` (against the patched RTL).
- The skew budget per leaf is an estimate from Liberty and an assumed wire
  capacitance; the real skew is the check.
- The patched testbench fails on release 1.1's netlist at its first ``ID``
  read (``make eco1-bench-release``: ``read of 000 returned 4a500180,
  expected 4a500580``), so its ``RANGE_ERROR`` checks are not reached there.
- The new cells were legalized up to 14.7 um from their first places, since
  the band is full there.
- Two mutants of the patched copy survive, as in release 1.1 (the store
  clock gate's enable stuck at 1 and the store gate fed the inverted clock);
  the gating bench of ``make unit`` catches both.
