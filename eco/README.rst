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

A functional ECO would edit the netlist in its own script and may call the same repair
afterwards. Nets that the script adds or changes have no sign-off parasitics in the ECO
session, so its slack after the change is an estimate. ``finish.tcl`` times the result on
its own extraction.
