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

Metal ECO on the spares
-----------------------

Every 2.0 layout carries spare islands in its base layers (specification,
section "Spare cells"), so a later functional fix can be made in metal alone.
The steps of such an ECO are make targets. The stage that puts the mapped
cells on spares is written for each fix, as release 1.3's ECO 2 stage was.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-patch ECO_NETLIST=<netlist>``
     - ``build/eco/<revision>/patch.json``: the cones of the changed RTL's
       synthesized netlist that differ from ``9_final.v``, by
       ``scripts/eco_patch.py``, with the unused spares left out
   * - ``make eco-cone``
     - the patch's new cells mapped onto the spare kinds (``patch_mapped.json``),
       by ``scripts/eco_remap.py`` and synthesis with every other cell barred
   * - ``make eco-route-held HELD_DEF=<placed DEF> HELD_NETS=<net list>``
     - the changed nets routed with every other wire held (``flow/route_held.tcl``),
       spliced into the placed DEF (``scripts/def_splice.py``), read back
       (``flow/import_def.tcl``) and finished as ``10_metal`` (``flow/finish.tcl``)
   * - ``make eco-wiring HELD_NETS=<net list>``
     - ``scripts/wiring_diff.py``: fails on a removed net, a clock net that differs
       or any other differing net that is not in the list

The router is kept out of the layout's own database for the changed nets,
because on a routed database it also moves neighbouring wires and clock
trunks, whatever their wire type or dont_touch. A used spare flop keeps its
spare name in the layout, so the proof of the result reads a copy in which it
has its register's name (``scripts/eco_flop_names.py``, as ``make
equiv-release13`` uses it).

Release 1.3
-----------

Release 1.3 is the design on the wafer: release 1.1's layouts with ECO 1
(``RANGE_ERROR``) in the base layers, spare islands added to the routed
layout, and ECO 2 (``GATE_ENABLE`` bit 5) in metal on those spares. Its
patches, the ECO 1, spare and ECO 2 stages, their sign-off levels and
benches, and their records stand at commit 6f3f139 and left main with
release 2.0, which writes both changes into the RTL. The records of the runs
remain in ``runs/`` (``eco_base.rst``, ``eco1.rst``, ``spares.rst``,
``eco2.rst`` and ``release_7.rst``).

``make release13-layouts`` rebuilds release 1.3 from that commit in
``build/release_1_3/tree``, a clone of this repository's history, and checks
all eight routed DEF files and both ECO 2 netlists against
``runs/release_1_3_sums.txt``. It fails with a plain message in a clone that
lacks the commit. ``make release13-floorplan`` builds only release 1.3's base
floorplan, which the 2.0 base level is held to.
