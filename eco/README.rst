ECOs
====

An ECO changes a signed-off final layout without running the layout stages again.
``make layout-eco`` opens ``9_final`` of the revision, times it with sign-off's own
parasitics of that layout (SS for setup, FF for hold), takes the fill out and runs the
ECO's script inside an incremental global route. The new and resized cells are then
legalized with every other cell locked, the nets whose pins changed or moved lose their
wires, and the router lays them again. ``flow/finish.tcl`` finishes the result as
``10_eco``, with the same fill, checks, reports and outputs as ``9_final``.

A late timing fix on the base revision, after a full sign-off into ``build/signoff/base``,
looks like this::

    make layout-eco ECO_SCRIPT=eco/timing_repair.tcl
    python3 scripts/merge_gds.py --def build/base/layout/10_eco.def \
      --platform $FLOW_HOME/platforms/asap7 --output build/base/layout/jpp_slice.gds
    signoff run signoff/jpp_slice.toml -D stage=10_eco --only slack,electrical,routing,drc

Note that the GDS then stands for ``10_eco``, not for ``9_final``, and that the drop
analysis of the finish writes ``ir_VDD.csv`` and ``ir_VSS.csv`` again.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``ECO_SCRIPT``
     - the ECO's own change script, sourced in the layout session with the flow's settings
       (required)
   * - ``ECO_PARASITICS``
     - folder with sign-off's ``SS.spef`` and ``FF.spef`` of this final layout, default
       ``build/signoff/<revision>/parasitics``
   * - ``LAYOUT_BUILD``
     - layout folder, default ``build/<revision>/layout``

The stamp of the ECO holds the sums of ``9_final.odb``, the parasitics and the script, so
a change to any of them runs the ECO again. make never rebuilds ``9_final`` for an ECO, and
it stops before the ECO unless sign-off's ``report.json`` beside the parasitics names the
sum of ``9_final.def``. Parasitics of another layout would time the wrong wires. Note that
sign-off lists only the inputs that lie inside the project, so the layout must be there
when sign-off runs.

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - ``10_eco_route.odb``, ``10_eco_route.log``
     - the routed ECO before fill, with slack on sign-off's parasitics, every cell added,
       removed, resized or moved, and the counts of touched and rerouted nets
   * - ``eco_drc.rpt``
     - the router's violations, which must be none
   * - ``10_eco.odb``, ``.def``, ``.v``, ``_power.v``, ``.spef``, ``10_eco.log``
     - as the files of ``9_final``

The ECO stage fails on any routing violation or unrouted net. Cells that the script itself
moves are reported as moved and their nets are rerouted, because the lock holds only
during legalization.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Change
   * - ``timing_repair.tcl``
     - setup and hold repair with the route stage's margins

A functional ECO edits the netlist in its own script. Nets that the script adds or changes
have no sign-off parasitics in the ECO session, so its slack after the change is an
estimate. ``finish.tcl`` times the result on its own extraction.

ECO 1: the first invalid request
--------------------------------

ECO 1 adds the ``RANGE_ERROR`` register and the ECO level in ``ID`` to release 1.1's routed
layouts of both revisions. The RTL, testbench and design file changes stand as one patch,
``eco1.patch``. The release tree itself is left as it is, so ``make`` still builds release
1.1's layouts from it.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco1-tree``
     - ``build/eco1/tree``, a copy of the committed tree with ``eco1.patch`` applied
   * - ``make eco1-synth``
     - the copy's netlist, from the release's synthesis script and settings
   * - ``make eco1-layout``
     - ``build/eco1/<revision>/layout``: the patch (``patch.json`` and ``patch.tcl``), the
       ECO stage on a copy of ``9_final.odb``, ``10_eco`` with fill and views, the GDS, the
       new scan chain list and a picture with the new cells marked
   * - ``make eco1-frozen-table``
     - compares ``signoff/eco1_<revision>.toml`` with the one written from the ECO's log
   * - ``make eco1-equiv``
     - equivalence of ``10_eco.v`` with the patched RTL, in the copy
   * - ``make eco1-handoff``, ``make eco1-own-checks``
     - the hand-off views and the own checks of the ECO'd layout
   * - ``make eco1-signoff-revision``
     - all of the above, then sign-off with ``signoff/jpp_slice_eco1.toml``
   * - ``make eco1-bench-release``
     - runs the patched testbench on release 1.1's routed netlist, where it must fail
   * - ``make eco1-slack-change``
     - every endpoint's slack and each new flop leaf's clock arrival, before and after, on
       sign-off's own parasitics of each layout
   * - ``make eco1-stage-negative``
     - the ECO stage once with a touched net named as kept and once with a net limit of
       100, each of which must end with the stage's own error
   * - ``make eco1-power-table``, ``make eco1-own-checks-negative``
     - the power table of the ECO'd layout, and its own checks on bad inputs

``scripts/eco_patch.py`` computes the patch. It simulates the routed release netlist and the
copy's netlist bit-parallel from the same random register, port and macro values (registers
matched by name), and takes as changed every register input, macro input or output whose
values differ, and every new register. Each changed cone of the new netlist is followed back
until it meets a net with the same values in the release netlist, behind the port buffers,
and only the gates in front of that point are copied. Release cells whose loads are all gone
are swept. The script then simulates the patched release netlist against the new one from
other random values and fails on any difference. This is a random check; the proof is the
equivalence run of the routed result.

``flow/eco1.tcl`` applies the patch inside the ECO stage. The new flops take the scan twin of
their synthesized cell, join the nearest core clock leaf whose gate ancestry is that of the
sticky bits (found by query, and checked again after the connection), and are budgeted per
leaf against half of the skew that release 1.1 left under 80 ps. Each new flop goes into the
scan chain of a flop on its leaf, right behind it, and the new chain list is written. Hold is
looked at only on the endpoints that the patch made or rewired, and mended there with hold
cells; no start cell is resized. The ECO stage then fails if a start cell moved or changed
size, if a net of ``req_first`` or ``req_last`` was touched, or if more than 1,000 nets were
rerouted.
