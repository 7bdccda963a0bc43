First rebuild from a clean checkout
===================================

``make signoff`` was run on a fresh clone of commit 34279e7, with an empty
``build/`` (run ``release_1``). Synthesis gave the same netlist as the
working build (same SHA-256), the floorplan, scan swap and grid stages the
same databases, but global placement differed from its first timing-driven
iteration:

.. code-block:: text

   working build (base_run12)   Timing-driven: repair_design delta area: 437.429 um^2 (+3.84%)
   clean checkout (release_1)   Timing-driven: repair_design delta area: 643.328 um^2 (+5.64%)

The base revision's sign-off then failed on port skew and on the recorded
figures:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.057766 ns (at most 0.046875),
     u_record_store.select_height[1]$_DFFE_PP_/CLK at 0.485, mean 0.4272; 5 of 1290 port registers over
   fail cell_area_um2: 13563, recorded as 12948 (within 259)
   fail wire_length_um: 1.0248e+06, recorded as 9.8998e+05 (within 1.98e+04)
   SIGNOFF FAIL jpp_slice-base (not signed off): 27 passed; failed: clocks, record

The cause was a mark file. The placement stage freed SLVT when RVT and LVT
could not meet setup, and left ``slvt_freed`` in the layout folder, which
every stage read when it opened its database. In the working folders the
mark was left over from earlier runs, so those layouts had SLVT free from
global placement on, and its weak cells with it (the bars on ``*xp*`` and
the like were lifted together with SLVT's). A clean folder had no mark
until the placement stage. The signed-off layouts ``base_run12`` and
``final_run4`` were both made with the mark present.

SLVT is now free in every stage by the settings, in the same way, and the
placement stage no longer decides it. A base layout made in a clean folder
with that flow (``base_run14``) gave a routed DEF identical to
``base_run12``'s, line for line apart from the date.

The run was stopped during the final revision's layout, since its flow had
changed.
