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

Spare cells
-----------

``make spare-layout`` puts the spare islands of release 1.3 into the ECO'd layout of one
revision. It starts from ECO 1's ``build/eco1/<revision>/layout/10_eco``, keeps every cell of
it where it is, and writes ``11_spare`` and its views into ``build/spare/<revision>/layout``::

    make REVISION=final spare-layout

The steps run in this order, and each fails on its own error:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Work
   * - islands
     - ``scripts/spare_islands.py``
     - island centres and mixes from ``10_eco.def``, as ``islands.tcl`` and ``islands.json``
   * - ``11_spare_place``
     - ``flow/spare.tcl``
     - places the islands in sites that held fill, ties their inputs, places fill again, and
       fails when a cell of ``10_eco`` other than fill was removed, moved or resized
   * - route held (``11_spare_ties``)
     - ``flow/route_held.tcl``
     - routes the tie nets on M2 and M3 in a session read from ``11_spare_place.def``, with
       every other net held as special wiring, and fails on a routing violation or an unrouted
       tie net
   * - splice (``11_spare_route.def``)
     - ``scripts/def_splice.py``
     - copies the tie nets' wiring into ``11_spare_place.def`` and fails when a tie net
       connects other pins in the two files
   * - import (``11_spare_route``)
     - ``flow/import_def.tcl``
     - reads the spliced DEF back into a database and checks the placement
   * - finish (``11_spare``)
     - ``flow/finish.tcl``
     - fill, checks, extraction and views, as for ``10_eco``
   * - wiring
     - ``scripts/wiring_diff.py``
     - compares ``11_spare.def`` with ``10_eco.def`` and fails on a removed net, a clock net
       that differs, or any other differing net that is not a tie net

The router is kept out of the layout's own database because, on a routed database, it also
moves neighbouring wires and clock trunks, whatever their wire type or dont_touch. Note that
the held session calls the detailed router a second time when the first call ends with
violations, because the router stops early where its count falls slowly.

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - ``islands.tcl``, ``islands.json``
     - each island's name, centre and cells, the tie cells and the tie load limit
   * - ``11_spare_place.log``
     - free rows and held M2 shapes, the farthest spare from its island centre, the cells placed
       by the pin test, the counts of spares, tie nets and fill, and the spare flops
   * - ``spare_nets.txt``
     - the tie nets, one a line, which the held session routes
   * - ``spare_removed_fill.txt``
     - the fill cells that the islands took out (sign-off's ``placement`` leaves fill out, so
       the frozen table names only the spare flops)
   * - ``11_spare_ties_drc.rpt``
     - the router's violations in the held session, which must be none
   * - ``wiring.txt``
     - every net whose wiring differs from ``10_eco``, marked as expected, clock or other,
       and every removed net
   * - ``11_spare.odb``, ``.def``, ``.v``, ``.spef``
     - as the files of ``10_eco``
   * - ``jpp_slice.gds``
     - the merged GDS of ``11_spare``

The spare level of each revision is signed off with ``signoff/jpp_slice_spare.toml`` (name
``jpp_slice_spare-<revision>``). Once it passes, the sha256 of its routed DEF is recorded and
the spare stage is not changed again, as "Specification of the JPP slice" states in section
"Spare cells".

``make spare-check`` measures the reach and share of the spares, the register island and the
ties and loads on the routed DEF, and ``make spare-check-negative`` shows it failing on five
bad copies. ``make spare-own-checks`` runs the project's own checks with ECO 1's copy and the
spare check, ``make spare-handoff`` writes the hand-off views and ``make spare-run-images``
the pictures with the spares marked.

ECO 2 in metal
--------------

``make eco2-layout`` makes ECO 2 on the recorded spare layout of one revision, from spare
cells alone, and writes ``12_eco2`` and its views into ``build/eco2/<revision>/layout``. The
copy of the tree under ``build/eco2/tree`` holds both patches (``make eco2-tree``), and its
netlist is synthesized with the release script (``make eco2-synth``).

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Work
   * - patch
     - ``scripts/eco_patch.py``
     - the cones of the copy's netlist that differ from ``11_spare.v``, with the unused spares
       left out, complements taken through an inverter, and the clock gates' test enables as
       endpoints; ``scan_en`` may be read, and the stage takes it from a leaf of its tree
   * - cone, mapping
     - ``scripts/eco_remap.py``, synthesis
     - the new cells as one combinational module, mapped by synthesis onto the spare kinds
       alone, with every other cell barred (``cone.v``, ``cone_mapped.v``)
   * - ``12_eco2_place``
     - ``flow/eco2.tcl``
     - takes for each cell the nearest free spare of its kind beside its sources, puts the new
       flop on the spare flop nearest ``GATE_ENABLE`` and on that register's control clock
       leaf, links it into the leaf's scan chain, buffers the net to the 18 macro gates
       through spare buffers, and fails on any cell added, moved, resized or removed, on a
       clock net changed other than the new flop's leaf, or on a cone that the spares cannot
       build
   * - route held, splice, import, finish, wiring
     - as for the spare stage
     - only the nets whose pins changed (``eco2_nets.txt``) are routed, on M2 to M7

Used spares leave their tie nets, so a tie net may be left with its tie alone. The stage's
log lists every spare used with its place and its farthest load, and ``eco2_clock_nets.txt``
names the one clock net that it may change. The level is signed off with
``signoff/jpp_slice_eco2.toml`` (name ``jpp_slice_eco2-<revision>``), whose frozen table,
written by ``scripts/eco2_frozen.py`` (``make eco2-frozen-table``), holds the base layers,
ports, pins, outline, V7 to M9 and the clock tree to the recorded ``11_spare``.
