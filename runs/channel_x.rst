Channel X overflow of the base revision
=======================================

Channel X is the gap between the two macro columns of third 0, from x 35.41
to 56.75 µm and y 44.4 to 185.76 µm. The six macros of third 0 turn their
pins to it, rows 0 to 2 from the west and rows 3 to 5 from the east, so it
carries their write data, address, enables and read data, the read mux that
joins their read data, and since release 1.1 their six clock gates. At the
first global route of the base revision it held 160 overflowing gcells in
release 1.0 (``base_run16``) and 395 in release 1.1 (``base_run17``), as the
release 1.1 record gives under Channel usage. This record finds what filled
the new ones. The flow was not changed.

Method
------

Release 1.0 kept no guides or first congestion report, so the route stage's
first global route was run again on each release's clock-stage database,
each with its own release's flow scripts. It ran in the router on four
threads, with the environment that ``flow/flow.mk`` gives a layout stage
(``LAYOUT_ENV``) and an ``OUT_DIR`` for the outputs. These are the first
commands of the route stage, with a DEF of the database written first:

.. code-block:: tcl

   source $::env(FLOW_DIR)/setup.tcl
   open_stage 7_clock 1
   write_def $::env(OUT_DIR)/7_clock.def
   set_dont_use *_SL
   set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
   set_global_routing_layer_adjustment [join $signal_layers -] 0.25
   global_route -congestion_report_file $::env(OUT_DIR)/congestion_first.rpt
   write_guides $::env(OUT_DIR)/route.guide

On ``base_run17`` this gave the stage's own ``congestion_first.rpt`` and
``route.guide`` byte for byte. On ``base_run16`` it gave 497 overflowing
gcells over the die and 160 in channel X, with the same channel usage as the
release 1.1 record's "before" column.

``scripts/channel_overflow.py`` then reads both sets. Each net of the
clock-stage DEF is given one kind by what it connects, in this order: the
gated macro clock, the macro gate's enable, the macro gate's scan enable,
the clock tree, hold pads, macro inputs, macro read data, read mux outputs
(nets driven by a cell that takes read data), the flops' scan enable, data
nets that also feed a scan input, and the rest. The congestion report lists
the nets through each overflowing gcell, and the script counts them by kind.
The route guides give the gcells of the channel, and of the band where most
overflow lies (y 104.4 to 144.4 µm), that each kind of net covers. Cells are
counted where they are placed.

Cause
-----

The new items of release 1.1 add almost nothing to the overflow. The six
gates of third 0 stand at x 36.6 and 54.2 to 54.4 µm, level with the clock
pins at the top of each macro (y 91.0, 138.0 to 138.2 and 185.5 µm). One of
them lies in an overflowing gcell. Their gated clock, enable and scan enable
nets meet the overflowing gcells 4 times out of 6,348 net-gcell incidences.
Hold pads fell, from 505 hold buffers in the channel to 182, and from 115
incidences to 81. Data nets that also feed a scan input, which the
leaf-order stitching changed, add 220 incidences, and the flops' scan
enable adds 43.

The overflow comes from the read path of the top macros of third 0. The 256
read mux cells (``AO221x1``) that each take one bit of rows 2 and 5 stood at
the lower edge of those macros in release 1.0 (loads at a median y of 139.9
µm, 91 of 256 below the macro's edge at 139.0 µm). In release 1.1 they stand
about 19 µm lower, in the middle of the band (median y 121.0 µm, all 256
below the edge, from 113.9 to 128.8 µm for 80% of them). The read data of
rows 2 and 5 leaves the macros between y 139.0 and 151.3 µm, so 512 read
data nets now run down through y 129 to 139 µm on the vertical layers. The
read mux of rows 1 and 4 spread upward into the same band (90% of its loads
below 112.3 µm against 104.0 µm before), and the band also took 267 flops of
``u_taylor_lane.slots`` (7 before) and 59 of ``u_record_store.record`` (17
before).

In the band the read data nets cover 28,128 gcells against 10,211 before,
while hold pads lost 3,289 and other signals 12,508, so the band's total
rose only 1.6%. The overflow grew where the vertical read data nets cross.
Vertical overflowing gcells went from 95 to 285, and 335 of the 395 lie in
the band. The read data nets and the read mux outputs make 3,887 of the
6,348 incidences in the overflowing gcells, against 781 of 2,120 before,
which is 3,106 of the 4,228 added.

The move appears at the first global placement. After ``4_place_global`` the
read mux of the channel had 218 cells at y 134 to 144 µm in release 1.0 and
54 in release 1.1. A copy of release 1.1's global placement script without
its second, incremental placement (the change of trial4) gave 32 there, and
one with both placements wirelength-driven gave 38. Both started from
``base_run17``'s ``3_grid``. So the refinement around the held gates and
control flops is not what moved the read mux. What in the netlist or its
timing moved it was not isolated.

Figures
-------

Channel X at the first global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_run16``
     - ``base_run17``
   * - Overflowing gcells
     - 160
     - 395
   * - horizontal
     - 65
     - 110
   * - vertical
     - 95
     - 285
   * - in the band y 104.4 to 144.4 µm
     - 119
     - 335
   * - Usage over capacity, summed
     - 127
     - 390
   * - Overflowing gcells at the last global route of the route stage
     - 251
     - 448

Nets through the overflowing gcells, as distinct nets and net-gcell
incidences, and the gcells that each kind covers in the band, from the
guides:

.. list-table::
   :header-rows: 1

   * - Kind of net
     - Nets 16
     - Nets 17
     - Incidences 16
     - Incidences 17
     - Band gcells 16
     - Band gcells 17
   * - gated macro clock
     - 0
     - 0
     - 0
     - 0
     - 0
     - 8
   * - macro clock from the tree
     - 0
     - 0
     - 0
     - 0
     - 9
     - 0
   * - macro gate enable
     - 0
     - 1
     - 0
     - 1
     - 0
     - 4
   * - macro gate scan enable
     - 0
     - 1
     - 0
     - 3
     - 0
     - 77
   * - clock tree
     - 12
     - 28
     - 20
     - 81
     - 1,078
     - 1,578
   * - hold pads
     - 62
     - 31
     - 115
     - 81
     - 5,123
     - 1,834
   * - macro inputs
     - 121
     - 221
     - 206
     - 731
     - 15,669
     - 17,903
   * - macro read data
     - 48
     - 598
     - 91
     - 1,879
     - 10,211
     - 28,128
   * - read mux outputs
     - 291
     - 503
     - 690
     - 2,008
     - 21,917
     - 17,935
   * - flops' scan enable
     - 4
     - 17
     - 8
     - 51
     - 834
     - 1,331
   * - data nets that also feed a scan input
     - 140
     - 219
     - 179
     - 399
     - 5,533
     - 5,473
   * - other signals
     - 513
     - 630
     - 811
     - 1,114
     - 27,773
     - 15,265
   * - all
     - 
     - 
     - 2,120
     - 6,348
     - 88,147
     - 89,536

"16" is ``base_run16`` and "17" is ``base_run17``. The macro inputs rise in
incidences mostly because more gcells overflow around their pins. Their
band coverage grew by 14%. Of the 1,879 read data incidences, 1,521 belong
to rows 2 and 5 of third 0.

Cells placed in the channel, in the band and in the overflowing gcells:

.. list-table::
   :header-rows: 1

   * - Kind of cell
     - Channel 16
     - Band 16
     - Overflow 16
     - Channel 17
     - Band 17
     - Overflow 17
   * - macro clock gate
     - 0
     - 0
     - 0
     - 6
     - 2
     - 1
   * - clock buffer
     - 92
     - 16
     - 1
     - 129
     - 32
     - 3
   * - hold buffer
     - 505
     - 36
     - 0
     - 182
     - 12
     - 4
   * - flop
     - 1,570
     - 200
     - 8
     - 1,614
     - 380
     - 38
   * - read mux
     - 768
     - 253
     - 10
     - 768
     - 322
     - 24
   * - other buffer or inverter
     - 2,507
     - 667
     - 28
     - 2,532
     - 523
     - 64
   * - other logic
     - 3,246
     - 903
     - 24
     - 3,030
     - 431
     - 62
   * - tap, fill or decap
     - 1,046
     - 296
     - 11
     - 1,046
     - 296
     - 18

Read mux cells of the channel by row (y in µm) at three stages:

.. list-table::
   :header-rows: 1

   * - Rows
     - ``4_place_global`` 16
     - ``4_place_global`` 17
     - ``6_place`` 16
     - ``6_place`` 17
     - ``7_clock`` 16
     - ``7_clock`` 17
   * - 44.4 to 64.4
     - 256
     - 256
     - 256
     - 256
     - 256
     - 256
   * - 84.4 to 104.4
     - 228
     - 216
     - 249
     - 190
     - 244
     - 190
   * - 104.4 to 134.4
     - 66
     - 242
     - 23
     - 322
     - 28
     - 322
   * - 134.4 to 154.4
     - 218
     - 54
     - 240
     - 0
     - 240
     - 0

Room for later ECOs
-------------------

Placement has room. In ``base_run17``'s final layout, fill and decap cells
take 1,394.9 µm² of channel X's rows (51.5%) and 467.0 µm² of the band's
(61.0%), against 1,281.6 and 290.4 µm² of placed cells. Routing has less. At the
first global route the vertical layers of the band run at these shares of
their capacity (mean over the cuts and the fullest cut), which count the
supply straps as free, so the real room is smaller:

.. list-table::
   :header-rows: 1

   * - Layer
     - Channel 16
     - Band 16
     - Channel 17
     - Band 17
   * - M3 (vertical)
     - 0.590 / 0.822
     - 0.749 / 0.822
     - 0.569 / 0.850
     - 0.764 / 0.850
   * - M4 (horizontal)
     - 0.560 / 0.800
     - 0.571 / 0.710
     - 0.549 / 0.771
     - 0.586 / 0.705
   * - M5 (vertical)
     - 0.463 / 0.693
     - 0.630 / 0.693
     - 0.448 / 0.714
     - 0.645 / 0.714
   * - M6 (horizontal)
     - 0.438 / 0.531
     - 0.429 / 0.506
     - 0.429 / 0.559
     - 0.445 / 0.564
   * - M7 (vertical)
     - 0.609 / 0.873
     - 0.784 / 0.873
     - 0.587 / 0.889
     - 0.791 / 0.889

After the route stage's repair, its last global route still had 448
overflowing gcells in channel X, 397 of them in the band and 362 vertical
(251, 202 and 185 in ``base_run16``). Detailed routing closed with no
violation in both. An ECO can place cells in the band, but a net that has to
cross y 104 to 144 µm vertically competes with the read data of rows 2 and
5 for M3, M5 and M7. A net that enters the band from the side on M4 or M6,
or keeps out of it, finds the most room.

From the script
---------------

.. code-block:: text

                                  base_run16  base_run17
   overflowing gcells                     160         395
     vertical                              95         285
     in the band                          119         335
   usage over capacity                    127         390

   kind                             base_run16 nets   base_run17 nets base_run16 incid. base_run17 incid.            change
   hold pads                                     62                31               115                81               -34
   macro read data                               48               598                91              1879             +1788
   read mux outputs                             291               503               690              2008             +1318

   read mux cells by row of the channel
     y  124.4 -  134.4                      0          78
     y  134.4 -  144.4                    225           0

Runs and files
--------------

Layouts ``base_run16`` (release 1.0, ``/var/cache/jpp/r10/base/layout``) and
``base_run17`` (``build/base/layout``), the flow scripts of release 1.0's
commit f166069 and of the work tree. Files read:

- ``7_clock.odb`` and ``4_place_global.odb`` of both, read by the router
- ``6_place.def``, ``9_final.def``, ``congestion.rpt`` and
  ``images/6_place_congestion.png`` of both
- ``congestion_first.rpt``, ``route.guide`` and ``3_grid.odb`` of
  ``base_run17``
- ``flow/route.tcl``, ``flow/place_global.tcl``, ``flow/settings.tcl``,
  ``flow/setup.tcl``, ``scripts/channel_usage.py``, and the release 1.1
  record's sections on channel usage and trials

The tables come from this command on the rerun outputs (``r10`` and ``r17``
hold each release's ``7_clock.def``, ``congestion_first.rpt`` and
``route.guide`` from the rerun above):

.. code-block:: sh

   python3 scripts/channel_overflow.py --lef-dir $FLOW_HOME/platforms/asap7/lef \
     --before r10/7_clock.def r10/congestion_first.rpt r10/route.guide \
     --after r17/7_clock.def r17/congestion_first.rpt r17/route.guide \
     --labels base_run16 base_run17 --final build/base/layout/9_final.def

The read mux rows at ``4_place_global`` and ``6_place`` were counted with
the same script's read mux search on DEF files of those databases, and the
placement copies were run from ``3_grid.odb`` into a scratch folder.

Not checked
-----------

- What moved the read mux of rows 2 and 5 at the first global placement
  was not found. The gates, the held control flops and the incremental
  placement were ruled out as above. Timing weights, the changed netlist
  and the placer's start were not tried one by one.
- The final revision's channels were not traced. Its channel X also rose
  (503 to 742 overflowing gcells), and its channel Z fell (497 to 132).
- The shares of capacity do not take off the supply straps and blockages,
  so they overstate the room on M3 to M7.
- The detailed route was not inspected net by net. Its reports show no
  violation, so the overflow was absorbed, but the detours it took were not
  measured.

Release 2.0: the cause, and a fix that costs too much setup
-----------------------------------------------------------

Synthesis builds each bit's read mux as a chain of three cells: an
``AO32x1`` head and two ``AO221x1``, the last of which feeds the capture
flop. The chain takes the three row pairs in no order of the rows. In
third 0 all 256 chains run rows 0/3, then 2/5, then 1/4, then the flop. So
the cell of rows 2 and 5 has its read data at the top of the column (y 139
to 151 um), its chain input from the head at the bottom (median y 53 um)
and its output into the cell of rows 1 and 4 in the middle (median y 99
um). Left to the placer, it goes halfway down to them, to a median y of
122 um in the 2.0 base layout, and its 512 read data nets run down the
channel on the vertical layers. Third 2 shows the mirror image in channel
Z (all its chains run 2/5, 0/3, 1/4, and the rows 0/3 cells rise to a
median of 76.7 um), and third 1 mixes both orders. The netlist of release
1.0 had another chain order, whose cells stood at the macros' edge.

The fix in the data flow's terms holds each cell that takes read data
level with its read data pins, between the two macros' halos, as
``place_global.tcl`` holds the macro clock gates. Three other ways were
judged too: the chains rewired in the order of the rows (the three pair
terms of an OR chain change places, so the function stays), in both
directions and mixed by third, and each of them with the hold. The figures
are overflowing gcells at the first global route of the route stage, on
each run's own ``7_clock``, and setup at SS from the stage logs.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel X
     - X vertical
     - X in the band
     - Channel Z
     - Die
     - Setup at ``7_clock``
   * - 2.0 flow as released (``base_run18``)
     - 348
     - 235
     - 274
     - 79
     - 926
     - 15.6
   * - rewired 2/5, 1/4, 0/3
     - 174
     - 81
     - 24
     - 39
     - 430
     - 8.0
   * - rewired 0/3, 1/4, 2/5
     - 58
     - 17
     - 33
     - 40
     - 406
     - 3.2
   * - rewired, order by third
     - 174
     - 73
     - 73
     - 32
     - 370
     - 1.6
   * - read mux held at its read data
     - 85
     - 25
     - 32
     - 14
     - 210
     - 2.3
   * - held and rewired 2/5, 1/4, 0/3
     - 132
     - 74
     - 16
     - 60
     - 348
     - 14.3

The hold cuts channel X from 348 to 85 gcells and the die from 926 to 210,
and the read data and read mux outputs in X's overflowing gcells from
3,193 net-gcell incidences to 449. Its cost is setup. Held at the top,
the rows 2/5 cell of third 0 puts a 95 um chain net between the head and
itself, and the worst path runs from ``select_right`` through the head,
that net, the held cell and the rows 1/4 cell into ``record``. The cells
are dont_touch for repair, which can only buffer their nets. Taken
through routing (``base_hold_1``), the hold left -28.5 ps at SS after the
route stage's repair, where the released flow has +15.1 ps. Rewiring
moves the capture flops with the chain's end and made X swing between 58
and 174 from one run to the next, so it is no fix either.

So release 2.0 keeps release 1.1's placement of the read mux, and channel
X overflows 348 gcells at the first global route (395 in release 1.1).
The detailed route absorbs it: both 2.0 layouts route with no violation.
A fix needs the chain order written into the netlist by synthesis, with
the capture flops kept where their loads are, or the held cells free for
repair to size; neither was tried here.
