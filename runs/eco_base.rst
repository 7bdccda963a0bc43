ECO stage on the base layout
============================

The ECO stage had never run. We ran it once (``base_eco1``) as a late timing
fix would use it: on a copy of the signed-off base database (``base_run16``),
timed with sign-off's own parasitics of that layout, with the repair of
``eco/timing_repair.tcl``, incremental routing and the same finish stage.
The signed-off layout itself is unchanged, since nothing needed fixing.

.. code-block:: text

   cp -a build/base/layout /var/cache/jpp/eco/layout
   signoff run signoff/jpp_slice.toml --only parasitics --out build/signoff/base
   make layout-eco LAYOUT_BUILD=/var/cache/jpp/eco/layout ECO_SCRIPT=eco/timing_repair.tcl \
     ECO_PARASITICS=build/signoff/base/parasitics LAYOUT_THREADS=8
   python3 scripts/merge_gds.py --def /var/cache/jpp/eco/layout/10_eco.def ...
   signoff run signoff/jpp_slice.toml -D layout=/var/cache/jpp/eco/layout -D stage=10_eco \
     --only slack,electrical,routing,drc

What broke
----------

The first version of the stage was run by hand on a copy of the earlier base
layout (``base_run12``) before these changes. It read no sign-off
parasitics, so it timed on placement estimates and saw setup misses that
sign-off does not have (-4.4 ps at ``pred_data[414]``). It then removed 30
buffers, added 255, resized 21 cells and moved 11, left the wires of the
changed nets in place, and wrote none of the finish stage's outputs. Its
make rule would also have rebuilt synthesis and every layout stage.

The stage now reads ``SS.spef`` and ``FF.spef`` from sign-off's extraction
and refuses to start unless sign-off's ``report.json`` beside them names
the sum of this ``9_final.def``. It locks every cell that kept its place and
size while the rows are legalized, destroys the wires of every net whose
pins changed or moved, routes, and fails on any router violation or
unrouted net. ``flow/finish.tcl`` then finishes the result as ``10_eco``.
Each guard was seen to fail once: parasitics of an older layout, no
``ECO_SCRIPT``, 110 router violations left by a resized buffer under an
obstruction, and one net left unrouted.

Result
------

.. code-block:: text

   == sign-off parasitics
   setup at SS: worst 13.2 ps, total 0.0 ps
   hold at FF: worst 7.3 ps, total 0.0 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 372 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 260 hold buffers.
   eco: 260 cells added, 0 removed, 23 resized, 0 moved (23 with new pin shapes or places)
   eco: 552 nets touched, 37 of them still had wires, which were destroyed
   eco: 669 nets rerouted (552 touched), 0 unrouted, 0 routing violations

The layout met timing, so the repair found nothing to fix. It still padded
372 endpoints that meet hold narrowly, with 246 ``BUFx2`` and 14 ``BUFx4``
cells, and sized 23 earlier hold buffers from ``BUFx2`` to ``BUFx4``. The
router laid 669 nets again, 117 more than the ECO touched. The run took
66 seconds, and the GDS merge 91.

Sign-off on the result (``base_eco1_signoff``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 257 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  routing      6 of 6 items passed, 536 s
   PASS  drc          3 of 3 items passed, 712 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 228783 markers lie in 15 rules that stock blocks break too, and are not judged
   figures: wire_length_um=9.8986e+05 period_ns=0.9375 setup_slack_ns=0.015992 hold_slack_ns=0.007259

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_run16``
     - after the ECO
   * - sign-off setup slack at SS
     - +15.0 ps
     - +16.0 ps
   * - sign-off hold slack at FF
     - +7.3 ps
     - +7.3 ps
   * - finish stage setup and hold
     - +12.0 and +7.2 ps
     - +12.0 and +7.2 ps
   * - worst drop (finish stage)
     - 0.32%
     - 0.32%
   * - wire length
     - 989,740 um
     - 989,860 um
   * - router violations
     - 0
     - 0

The padding is the repair's own choice. For a late fix that should change
as little as possible, ``-hold_margin`` just under zero leaves it out.

Not checked
-----------

* Sign-off ran only slack, electrical, routing and drc on the result. DRC
  is sampled, so not every changed cell lies in a checked window.
* The drop analysis of the finish stage used the activity of the
  ``8_route`` netlist, which has none for the new buffers.
* The ECO session's slack after the repair rests on sign-off's parasitics
  for unchanged nets and estimates for the new ones. The figures after the
  ECO come from the finish stage's extraction and from sign-off.
