Release 1.1: macro clock gating and hold recovery
=================================================

Release 1.0 clocked all 18 macros on every core cycle and added about 8,400
(base) and 9,400 (final) hold buffers at the clock and route stages. Release
1.1 gates each macro clock by its access and cuts the hold buffers at their
causes, in the same outline, pins, macro placement and grid. The layouts
before are those of release 1.0, ``base_run16`` and ``final_run8``. The
layouts after are ``base_run17`` and ``final_run9`` (flow of commit
f528945, RTL of commit 3bf8ee9), judged by the whole sign-off runs
``base_signoff_8`` and ``final_signoff_4``. Trial layouts are named
``trial1`` to ``trial7`` below and in ``runs.csv``.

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
   * - Parked slice, TT (idle window)
     - ≤ 6 mW
     - 55.87 mW
     - 4.01 mW
     - 55.86 mW
     - 3.91 mW
   * - Full load, TT
     - ≤ 66 mW base, ≤ 72 mW final
     - 107.81 mW
     - 57.23 mW
     - 113.22 mW
     - 63.50 mW
   * - Standard cells under full load, TT
     - -
     - 53.39 mW
     - 51.80 mW
     - 58.73 mW
     - 58.06 mW
   * - Idle against full load, standard cells, TT
     - ≤ 15%
     - 3.6%
     - 3.3%
     - 3.2%
     - 2.7%
   * - Hold buffers (named ``hold``)
     - ≤ 4,179 base, ≤ 4,716 final
     - 8,361
     - 3,701
     - 9,445
     - 3,564
   * - Cells, fill and taps left out (finish stage)
     - -
     - 95,693
     - 87,686
     - 103,413
     - 98,336
   * - Standard-cell area (sign-off ``cell_area_um2``)
     - -
     - 13,232 um²
     - 12,454 um²
     - 14,255 um²
     - 13,852 um²
   * - Setup slack, SS
     - ≥ 0
     - +15.0 ps
     - +15.2 ps
     - +12.1 ps
     - +20.9 ps
   * - Hold slack, FF
     - ≥ +7.0 ps
     - +7.3 ps
     - +7.1 ps
     - +7.5 ps
     - +7.8 ps
   * - Skew over every core-clock sink, worst corner
     - ≤ 80 ps
     - 62.6 ps
     - 57.4 ps
     - 69.1 ps
     - 52.7 ps
   * - Slew at the macro clock pins, SS
     - ≤ 227 ps
     - -
     - 77.9 ps
     - -
     - 77.8 ps
   * - Port registers from the mean arrival, SS
     - ≤ 46.9 ps
     - 19.2 ps
     - 25.5 ps
     - 29.4 ps
     - 22.6 ps
   * - SLVT share of cells
     - ≤ 35%
     - 24.7%
     - 28.3%
     - 29.1%
     - 30.7%
   * - Sign-off ``power_mw`` (drop analysis load)
     - -
     - 142.9 mW
     - 92.3 mW
     - 148.2 mW
     - 98.5 mW

The whole sign-off runs, from their logs and ``report.json``:

.. code-block:: text

   base_signoff_8
   setup/func/SS  0.015249 ns, req_last[7] to u_record_store.u_row[0].u_third[2].address[1]$_DFF_P_/D
   hold/func/FF   0.007104 ns, u_step_unit.u_square.product[19]$_DFF_P_/QN to u_step_unit.u_cube.full[0]$_DFF_P_/SI
   port_skew/func/SS/core_clk  0.025548 ns (at most 0.046875); 0 of 1287 port registers over
   drop/VSS  0.27357 % (at most 3)
   SIGNOFF PASS jpp_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   final_signoff_4
   setup/func/SS  0.020935 ns, u_step_unit.u_square.product[2]$_DFF_P_/QN to u_step_unit.u_twentieth.full[56]$_DFF_P_/D
   hold/func/FF   0.007823 ns, u_taylor_lane.u_t45.far_big[3]$_DFF_P_/QN to u_taylor_lane.position_at[19][57]$_DFF_P_/SI
   port_skew/func/SS/core_clk  0.022637 ns (at most 0.046875); 0 of 1386 port registers over
   drop/VSS  0.28271 % (at most 3)
   SIGNOFF PASS jpp_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power is at TT with the macros by their view (an estimate, since the macro
has a typical view only), from ``make power-table``. Hold slack, setup slack
and cell area are sign-off's figures. Skew and macro clock slew come from
``skew-check``, and the hold buffer counts from ``make hold-classes``.

Macro clock gates
-----------------

Each macro has a gate beside its clock pin (commit 3bf8ee9), enabled from the
flop that drives its ``ce_in`` and opened in shift by ``scan_en``. The gate
cell was chosen from the kit's Liberty at SS with a 25 fF load and 40 ps of
input slew:

.. code-block:: text

   ICGx1   slew 357 ps  delay 184 ps   (beyond the macro view's 227 ps)
   ICGx2   slew 181 ps  delay 108 ps
   ICGx3   slew 124 ps  delay  86 ps
   ICGx4   slew  95 ps  delay  76 ps   (chosen)
   ICGx8DC slew  50 ps  delay  48 ps   (2.3 times the area)

The RTL instantiates the wrapper's ``ICGx1``, since the testbench's cell
model is locked, and the floorplan stage gives the 18 macro gates the
``ICGx4`` master. The tree builder then hung each macro pin on a ``BUFx12``
behind its gate, and the clock stage takes those buffers out again, so the
gate drives the pin alone. ``skew-check`` now also reads the slew at the
macro clock pins. The worst is 77.9 ps (base) and 77.8 ps (final) at SS,
against 227 ps, and the skew over every core-clock sink is at most 57.4 and
52.7 ps, at SS.

The gating unit bench predicts every macro access from the port traffic and
asserts that each macro clock pulses in exactly those cycles, in streaming,
refill into the row being read, back-to-back requests, each reset and shift.
It failed on a copy of the store with the gate of row 0, third 0 tied open
(``macro 0.0: 2511 edges failed``). Sign-off's mutation run of the new RTL
drew a mutant that its benches leave alive: the store gate fed the inverted
clock, which pulses once a cycle, half a cycle late, and changes no output.
The bench now also checks that every gated clock rises with the core clock,
and fails on that mutant (``gating_phase_mutant`` in ``make unit``). The
locked testbench is unchanged, and sign-off's mutant figure counts the
survivor: 28 of 30 caught in each revision (93.3%, at least 85%), against
29 of 30 in release 1.0.

Hold buffers by class
---------------------

``make hold-classes`` follows every hold buffer to the timing endpoints that
it serves and counts it by their class, at FF on the flow's extraction. The
"need" columns are the least and median hold slack that the endpoints would
have without their pads (a negative value is a miss).

.. list-table:: Hold buffers by class, and the endpoints with their slack without pads (min / median, ps)
   :header-rows: 1

   * - Class
     - Base before
     - Base after
     - Final before
     - Final after
     - Base endpoints before
     - Base endpoints after
     - Final endpoints before
     - Final endpoints after
   * - Macro data (``wd_in``)
     - 1,367
     - 1,077
     - 1,390
     - 1,342
     - 1,521: -36.0 / 23.0
     - 1,498: -44.6 / 28.3
     - 2,134: -39.2 / 31.0
     - 2,071: -52.8 / 31.8
   * - Macro address (``addr_in``)
     - 78
     - 47
     - 40
     - 24
     - 26: -39.0 / -3.6
     - 20: -20.2 / -7.5
     - 18: -32.7 / 12.9
     - 11: -16.3 / -1.4
   * - Macro chip enable (``ce_in``)
     - 3
     - 0
     - 0
     - 4
     - 1: -7.9 / -7.9
     - -
     - -
     - 2: 1.0 / 14.1
   * - Macro write enable (``we_in``)
     - 13
     - 6
     - 11
     - 6
     - 4: -29.0 / -12.6
     - 3: -4.9 / 9.0
     - 5: -25.0 / 29.1
     - 3: -9.1 / -4.7
   * - Scan inputs (``SI``)
     - 4,059
     - 757
     - 5,519
     - 599
     - 1,780: -36.9 / 3.3
     - 351: -33.2 / 6.6
     - 2,189: -42.1 / 1.7
     - 299: -39.2 / 7.4
   * - Functional data (``D``)
     - 2,631
     - 1,798
     - 2,347
     - 1,580
     - 1,918: -31.5 / 13.5
     - 1,460: -17.8 / 20.4
     - 1,903: -24.5 / 17.6
     - 2,745: -33.5 / 24.9
   * - Shared between classes, ports, no timed end
     - 210
     - 16
     - 138
     - 9
     - -
     - -
     - -
     - -
   * - All
     - 8,361
     - 3,701
     - 9,445
     - 3,564
     - -
     - -
     - -
     - -

The release 1.0 counts in its record (4,079 + 4,279 and 4,919 + 4,514) are
the clock and route stages' logged insertions. The placement stage adds 2 and
11 more, and the routed netlists held 8,361 and 9,445 buffers named
``hold``. The counts after are the same kind of count on the routed
netlists.

Causes and fixes:

- Scan inputs. The chains were stitched by location after the first global
  placement, before the tree existed, so a chain stepped between clock
  leaves about 4,900 times, and each step into a later leaf needed pads. The
  clock stage now stitches each chain again leaf by leaf, keeping its flops
  and its ends at the frozen scan pins: 4,884 leaf segments fell to 1,158
  (base) and 4,646 to 864 (final). The scan input class fell from 4,059 to
  757 buffers (base) and from 5,519 to 599 (final).
- Macro inputs. The macros need 50 ps of hold by their view. The repair pads
  with the kit's hold cells ``HB1xp67`` to ``HB4xp67`` alone (the cell list of
  the settings), which give more delay per cell than the ``BUFx2`` and
  ``BUFx4`` that it took before. The write-data registers were not clocked
  later: they share the refill gate's tree with the refill writer's slots,
  which are port registers held to the port window.
- Functional data inputs. The same cell list serves them; the class fell
  from 2,631 to 1,798 (base) and from 2,347 to 1,580 (final).

The repair's hold margin stays at 5 ps. One guard was added. Sign-off's
extraction reads the gated macro clocks about 15 ps later at FF than the
flow's own extraction, and in trial6 hold into the macros passed in the flow
(+6.0 ps) and missed at sign-off by 9.3 ps on 15 write-data endpoints. The
repair on extracted wires and the finish stage's report now give the macro
clock pins 16 ps more hold uncertainty, which the ECO leaves out because it
reads sign-off's parasitics.

Shared pads
-----------

The worst setup paths of release 1.0 passed hold pads that served a short
path into the same pin. In ``base_signoff_7`` the path from ``req_last[1]``
to ``u_request_sequencer.req_ready`` had +15.0 ps and passed ``hold62826``
and ``hold64042`` (76.7 ps at SS), which drive only that D pin. At FF the
shortest path into the pin is from ``rst_n`` through ``_109939_`` into
``_116863_/A``, with 76.0 ps of hold slack and 44.7 ps without the pads,
while the setup path enters the same AND2 at B. In ``final_signoff_3`` the
path from ``req_first[0]`` to ``u_request_sequencer.next_entry[6]`` had +12.1
ps behind ``hold60505``, ``hold61806``, ``hold61807`` and ``hold63363``
(126.9 ps at SS); its short paths from ``req_first[6]`` and ``req_first[5]``
enter the AO33 ``_124574_`` at A2 and B2 and keep 29.8 and 30.0 ps without
the pads, and the setup path enters at A3. The pads slowed every path into
those two flops: in base the next setup paths into ``req_ready`` had 16.3
to 19.6 ps, in final those into ``next_entry[6]`` 27.0 to 82.7 ps. No path
into either pin needed the pads at the routed FF timing.

The flow now looks at every register under 40 ps of setup slack whose pads
sit after its last gate. Each gate input whose paths would lose their hold
margin without the pads gets the pads on its own branch, the input of the
longest path never does, and pads that no input needs any more are taken
out. The route stage's log names each register:

.. code-block:: text

   base, clock stage
   hold pads: HB1xp67 (14.4 ps) before u_step_unit.difference_4[60]/D, setup 19.3 ps, moved to no input
   hold pads: HB1xp67 (13.7 ps) before u_step_unit.difference_4[46]/D, setup 15.3 ps, moved to no input
   hold pads: HB1xp67 (13.3 ps) before u_step_unit.difference_4[59]/D, setup 5.2 ps, moved to no input
   base, route stage
   hold pads: HB1xp67 (14.5 ps) before u_step_unit.difference_4[60]/D, setup 24.4 ps, moved to no input
   hold pads: HB1xp67 (12.1 ps) before u_step_unit.difference_4[57]/D, setup 23.9 ps, moved to no input
   hold pads: HB2xp67 HB2xp67 (41.7 ps) before u_request_sequencer.range_error/D, setup 38.2 ps, moved to no input
   hold pads: HB1xp67 HB2xp67 (33.4 ps) before u_request_sequencer.req_ready/D, setup 20.6 ps, moved to no input
   hold pads: 4 x HB1xp67 (50.5 ps) before u_taylor_lane.u_t5.full_exponent[11]/D, setup 18.5 ps, moved to _112586_/A
   final, route stage
   hold pads: HB4xp67 HB1xp67 (46.6 ps) before u_request_sequencer.req_ready/D, setup 11.5 ps, moved to no input
   hold pads: HB1xp67 HB1xp67 (23.9 ps) before u_request_sequencer.next_entry[6]/D, setup 20.4 ps, moved to no input
   hold pads: HB1xp67 HB1xp67 (26.0 ps) before u_step_unit.difference_4[54]/D, setup 14.0 ps, moved to _153806_/A
   ... and 9 more registers whose pads went, in the clock and route stage logs

The two registers of release 1.0's worst paths, ``req_ready`` and
``next_entry[6]``, lost their pads at the route stage in the new layouts,
since no path into them needed them. The repair on extracted wires may pad a
register again after this step; none of the worst setup paths of the new
layouts ends in a chain of pads (the worst, at SS, run from ``req_last`` and
``req_first`` to the store's address flops and to the request sequencer).

Channel usage
-------------

Global-route usage of the channels, from the route guides written after the
first global route (``scripts/channel_usage.py``). The capacity is the DEF's
tracks less the 0.25 adjustment, so supply straps are not taken off and the
ratios are lower than the router's own. The figures before come from a rerun
of the route stage's first global route on the release 1.0 clock-stage
databases, whose congestion report was byte for byte the stage's own.

.. list-table:: Usage against capacity on the first global route, mean over the channel's cuts
   :header-rows: 1

   * - Channel
     - Layer
     - Base before
     - Base after
     - Final before
     - Final after
   * - X
     - M2
     - 0.320
     - 0.305
     - 0.319
     - 0.322
   * - X
     - M3
     - 0.590
     - 0.569
     - 0.609
     - 0.609
   * - X
     - M4
     - 0.560
     - 0.549
     - 0.611
     - 0.614
   * - X
     - M5
     - 0.463
     - 0.448
     - 0.481
     - 0.484
   * - X
     - M6
     - 0.438
     - 0.429
     - 0.482
     - 0.483
   * - X
     - M7
     - 0.609
     - 0.587
     - 0.640
     - 0.633
   * - centre
     - M2
     - 0.309
     - 0.328
     - 0.319
     - 0.323
   * - centre
     - M3
     - 0.550
     - 0.552
     - 0.557
     - 0.547
   * - centre
     - M4
     - 0.623
     - 0.637
     - 0.645
     - 0.653
   * - centre
     - M5
     - 0.412
     - 0.415
     - 0.417
     - 0.412
   * - centre
     - M6
     - 0.495
     - 0.509
     - 0.510
     - 0.520
   * - centre
     - M7
     - 0.561
     - 0.563
     - 0.558
     - 0.560
   * - Z
     - M2
     - 0.311
     - 0.307
     - 0.337
     - 0.344
   * - Z
     - M3
     - 0.583
     - 0.565
     - 0.631
     - 0.630
   * - Z
     - M4
     - 0.549
     - 0.563
     - 0.607
     - 0.613
   * - Z
     - M5
     - 0.453
     - 0.447
     - 0.498
     - 0.506
   * - Z
     - M6
     - 0.420
     - 0.428
     - 0.483
     - 0.480
   * - Z
     - M7
     - 0.591
     - 0.595
     - 0.652
     - 0.656

.. list-table:: Overflowing gcells of the first global route's congestion report
   :header-rows: 1

   * - Channel
     - Base before
     - Base after
     - Final before
     - Final after
   * - X
     - 160
     - 395
     - 503
     - 742
   * - centre
     - 23
     - 24
     - 26
     - 73
   * - Z
     - 73
     - 76
     - 497
     - 132
   * - whole die
     - 497
     - 863
     - 1,900
     - 1,765

The mean usage moved by at most 0.022 in any channel and layer. Channel X
of the base revision has more overflowing gcells than before (160 to 395)
and the final revision's channel Z fewer (497 to 132). The worst gcells of
channel X (2/1) still lie in the column at x 56.72 um that straddles the
macro edge; what added the others was not traced. The after figures are ``base_run17`` and
``final_run9``.

GATE.S.1 markers
----------------

Sign-off leaves GATE.S.1 unjudged, because the kit's stock blocks break it
too. The 11 markers of ``base_run16`` at x 23.9, y 43.0 um were not in any
sign-off output: the run that checked that window stopped early, and the deck
was run on the window and on a strip along row 151 with
``scripts/drc_cells.py``. They lie between ``rebuffer9839``
(``BUFx2_ASAP7_75t_L``) and ``_103757_`` (``OA332x1_ASAP7_75t_R``), both FS in
row 151, the last full row under the macro columns. The first gate of the
OA332x1 runs from -3.5 to 273.5 nm in the cell, where its neighbours' gates
run from -5 to 275 nm. Inside the core the next row's gates cover such ends,
but nothing lies above row 151 under the macros, so the two neighbouring
gates face each other 88 nm apart over a sliver of 0.5 to 1.5 nm, and the
deck reports the pair once per fin gap. The same two cells, taken alone from
the kit's GDS at their positions, give the same 11 markers, and each alone
gives none. Lengthening the short gate by 1.5 nm removes them. The other
spots found (``_115498_`` with ``rebuffer15691`` in ``base_run16``, AO332x1
cells in an earlier final layout, and an OAI22x1, filler, OAI22x1 row in
``final_run8``) reproduce in the same way. The markers therefore come from
the kit's own cell layouts, and no wire, via or fill shape takes part. A
placement blockage on row 151 under the macro columns, filled with filler
and decap cells only, would avoid them; it was not made, since sign-off does
not judge the rule.

In the new layouts the strip along row 151 (the deck run on y 42.4 to
43.7 um over the whole die width with ``drc_cells.py deck``) has no
GATE.S.1 marker in either revision. The sign-off runs' sampled windows (111
of 551) hold GATE.S.1 elsewhere, as they did in release 1.0's runs (389
markers in the sampled windows of ``base-full6``), so the 11 markers at one
spot were not the whole count:

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Spots
     - Spots with a kit cell whose gate ends short
   * - ``base_run17`` (``base_signoff_8``)
     - 484
     - 70
     - 62 (OA332x1 in 44, AO332x1 in 13, OAI22x1 in 9, SDFHx1 or x2 in 32, FAx1 in 4)
   * - ``final_run9`` (``final_signoff_4``)
     - 414
     - 61
     - 51

The spots lie inside the core, where rows above and below meet the short
gate ends. We took the cells under one spot of each kind (14 spots of the
base layout) alone from the kit's GDS, as placed, through sign-off's deck,
and none of them gave a marker. For these spots the cause is therefore not
shown: the short gate ends take part, but some shape around them does too,
and it was not found. They stay open.

Trials
------

Each trial ran the whole flow, or the stages named, with the flow as it
then stood, on both revisions unless a revision is named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - trial1
     - gates ICGx4 and moved beside their pins at the clock stage, chains in
       leaf order, hold cells HB1xp67 to HB4xp67
     - leaf segments 4,466 to 957 (base); hold buffers 3,482 (base) and
       3,965 (final); base port skew 59.8 ps at SS in the finish stage,
       over the 46.9 ps window, with 18 port registers of the refill
       writer, sequencer and store in channel X on leaves 50 to 60 ps late
   * - trial2
     - gates held before the first global placement
     - the gates were legalized among unplaced cells and ended in one cluster
       in the centre channel; discarded
   * - trial3
     - gates and store control flops held, placement started again around
       them
     - base passed the port window (22.1 ps); final missed setup by
       52.3 ps at the refill gate's enable and 45 ps in the step unit
   * - trial4
     - the second placement refines the first instead
     - finish stage: base +14.0 / +5.7 ps, final +10.5 / +2.3 ps; sign-off
       of base: hold -6.0 ps on 11 write-data inputs of the macros
   * - trial5
     - the BUFx12 behind each macro gate taken out
     - sign-off of base: hold -9.3 ps on 15 write-data inputs; the flow's
       own timing gave +6.0 ps on the same pin (capture clock 264.8 ps
       against sign-off's 275.0 ps)
   * - trial6 (route stage of base)
     - macro hold guard of 16 ps in every repair, then on extracted wires
       only; shared pads moved or taken out
     - 4,172 hold buffers with the guard in every repair; with it on
       extracted wires only, pads of 6 registers taken out
   * - trial7
     - the flow of commit f528945, before its log lines for moved pads
     - sign-off of base: every check passed, setup +15.2 ps, hold +7.1 ps;
       routed DEF files identical to ``base_run17`` and ``final_run9``

What was not checked
--------------------

- The base revision's worst setup path at SS (``req_last[7]`` to
  ``u_record_store.u_row[0].u_third[2].address[1]``, +15.2 ps) passes
  three ``HB1xp67`` pads in the middle of the path (``hold40060``,
  ``hold40061``, ``hold40070``, 117 ps together at SS), on nets that the
  repair padded in front of gate inputs. The step that moves shared pads
  handles pads in front of a register's D pin only, so these stay. The
  final revision's worst path (+20.9 ps) passes none.
- The macro data class barely fell in the final revision (1,390 to 1,342),
  because the 16 ps guard at the macro clock pins adds pads there. The
  write-data registers were not clocked later.
- The base revision's hold slack is +7.1 ps, 0.1 ps over the aim, and rests
  on the 16 ps guard, which was set from two trials (11.7 and 15.3 ps
  between the flow's and sign-off's hold at the macros).
- Sign-off's equivalence of the final revision rests on random simulation
  for 1,030 of 46,249 compare points, as its note says.
- Trial layouts 1 to 4 were deleted to free disk space after their figures
  were read; their logs are not kept.
- The GATE.S.1 spots inside the core are not explained (above), and DRC is
  sampled (111 of 551 windows).

Release 1.0 still builds
------------------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 LAYOUT_THREADS=8`` on a
fresh clone of release 1.0's commit f166069, with an empty ``build/`` and
``HOME``, after ``release_4`` (run ``release_5``, 80 minutes, exit status 0).
It rebuilt the routed DEF files of ``base_run16`` and ``final_run8``
(``190a0d01...`` and ``ad184b7a...``) and passed as release 1.0 did:

.. code-block:: text

   SIGNOFF PASS jpp_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed
   SIGNOFF PASS jpp_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
