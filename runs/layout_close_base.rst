Layout closure of the base revision
===================================

These runs took the base revision from the RTL of commit 65d08c6 (refill gate
enable straight from ``refill_valid``) to a routed layout and a GDS. Synthesis
gave 73,000 cells and 37,855 um² with the macros. Each run went from the
synthesized netlist, or from the stage that changed, to the final database
on 8 threads in about six minutes, plus two minutes for the workload run
that gives the drop analysis its activity. The first run of the day, on the
RTL before 65d08c6, is listed as ``base_run1`` in ``runs.csv``.

IR drop
-------

The finish stage of that first run stopped on the drop limit, although the
trial had found 2.1 to 2.4% on the same grid.

.. code-block:: text

   finish: VDD drops 32.8 mV, 5.20% of 0.63 V
   finish: VSS drops 34.2 mV, 5.42% of 0.63 V

The grid was unchanged. What had changed was the power. The stage ran at
the slow corner with the timer's propagated default activity, which gave
309 mW on the trial's netlist and 439 to 455 mW on today's. Nearly all of it
was combinational logic toggling at rates no real input produces. Sign-off
judges the drop at the typical corner with the workload's activity over the
window in which records stream, so the same routed design was analysed in
the three ways below.

.. list-table::
   :header-rows: 1

   * - Corner and activity
     - Cell and macro power
     - VDD drop
     - VSS drop
   * - SS, propagated defaults
     - 455 mW
     - 6.81%
     - 6.82%
   * - TT, propagated defaults
     - 510 mW
     - 5.58%
     - 5.48%
   * - TT, workload on the routed netlist
     - 88 mW
     - 0.28%
     - 0.29%
   * - sign-off ``power`` and ``ir`` on the same layout
     - 142 mW
     - 0.27%
     - 0.29%

With the workload's activity the combinational logic draws 25 mW against
414 mW under the defaults. Sign-off counts 142 mW because it adds the 2.0 mW
of each macro to the 3.0 mW that its Liberty view already gives, where the
flow counts 2.0 mW in all. The drop is set by the cells in the band either
way, and the two agree within 0.02 points.

The finish stage now judges the drop as sign-off does. ``make
layout-activity`` runs the testbench's workload on the routed netlist (the
simulator and its options are in ``tools/layout.mk``) with the activity dump
as a second top, and fails unless the bench passes. The stage reads the dump
over the ``load_start_ns`` to ``load_end_ns`` window that the run prints, and
fails on a missing window, a dump that is not in picoseconds or a drop over
3%. All 373,568 pins were annotated. The grid stays as it was.

Refill clock gate
-----------------

After 65d08c6 the enable path was two cells long but still missed by 127 ps
after the tree. The gate stood at the clock root on the west edge, 300 um
from ``refill_valid`` on the north edge, and its clock arrived at 87 ps while
the port budget counts from the mean register arrival.

.. code-block:: text

                      452.8  452.8   clock network delay (propagated)
                      420.0  872.8 ^ input external delay
                            1056.2   data arrival time  (after 8 repair cells of wire)
                       87.5 1025.0   clock network delay (propagated)
                      -67.5  929.5   library setup time
                            -126.6   slack (VIOLATED)

The clock stage now places that gate under its enable pin, among the 1,302
registers that it clocks (they lie at y 145 to 185 um). The gating check then
met after the tree (+4.1 ps) and every later stage.

Final timing saw no wires
-------------------------

The final report had read no parasitics. ``extract_parasitics`` keeps its
result from the timer until a SPEF is read back, and the tool said so.

.. code-block:: text

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction
   [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

This is where the trial's 44 ps disagreement on hold came from. The wire-less
report gave -53.4 ps at the macros' ``wd_in`` pins, while sign-off passed hold
on the same layout (+6.9 ps at FF). The finish stage now writes the SPEF and
reads it at every corner. Its figures then equal the router's own extraction
(+0.8 and +6.5 ps on that run).

Port budgets, port buffers and SLVT
-----------------------------------

A sign-off run on the fourth layout failed three ways that the flow had not
shown, and each was traced before the next run.

* Setup missed by 10.5 ps on port paths (``req_last[1]`` to the record store's
  address registers). Each budget counts from the register nearest the mean
  arrival, chosen when the constraints are read, and the flow read them before
  any parasitics. Its reference clock arrived 15 ps earlier than sign-off's.
  Every stage behind the tree now reads the constraints again once its wires
  are estimated or extracted, and the route stage repairs setup with a 10 ps
  margin.
* 61 ports met logic with no buffer between. The placement stage now buffers
  every port with ``BUFx4_ASAP7_75t_R`` and holds the nets between the ports
  and their buffers, because repair took three of the buffers out again in
  one run. The finish stage fails on any port that reaches other cells than
  buffers and ties.
* With the margin, the repair on global routes took SLVT from 32% to 35.1%,
  because it resizes cells on met paths too. SLVT is now barred from the
  start of the route stage until detailed routing is done, and the repair on
  extracted wires may use it again. The finish stage fails over 35%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - IR drop
     - SLVT
     - Router DRC
   * - ``base_run1``, routed
     - -205.1 ps at global route
     - -24.1 ps at global route
     - 5.42%, stopped
     - 28.4%
     - 0
   * - ``base_run2``, routed
     - -60.3 ps
     - +7.7 ps
     - not reached
     - 28.0% after placement
     - 0
   * - ``base_run8``, final
     - +12.0 ps
     - +6.3 ps
     - 0.29%
     - 28.7%
     - 0

``base_run8`` is a run from the netlist with every change above. The
scripts changed once more after it. The finish stage now checks the activity
inputs before it writes anything, and the macros' 2.0 mW is set for the
typical corner, where ``base_run8`` had left them at their Liberty power
(106 mW in all). On ``base_run8``'s routed database the changed stage wrote
an identical DEF and gave 0.29% of drop at 87 mW. The route stage differs
only in a comment, but its stamp changed, so the next make runs the last
two stages again. Global
routing left 829 gcell edges over the adjusted capacity, all with free
tracks, and the router ended with no marker and no antenna violation. The
standard cells take 13,131 um² of the 41,141 um² design area.

What failed or was not checked
------------------------------

* Port skew misses. At SS 44 of 1,258 port registers are clocked more than
  46.9 ps (5% of the period) from the mean, the worst 63.1 ps from it at
  ``u_record_store.u_row[4].u_third[2].address[2]``, and at FF 8 are over by
  up to 47.9 ps. These are the address registers beside the far macros,
  behind 14 levels of logic from ``req_first`` and ``req_last``. The repair
  delays their clocks to meet setup on those port paths, which puts them
  outside the window. A tree built for 30 ps of skew in place of 60 made it
  worse (84 over at SS), so the fix lies in the RTL or the budget (a register
  on ``req_*`` ahead of the address logic), which the lead will decide. The
  finish stage reports these figures and does not stop on them.
* The route stage once ended its main pass with one M4 short beside a macro
  pin that the next pass cleared. It now routes once more and fails on any
  marker left.
* The activity comes from a run without cell delays, so glitch power is left
  out, as it is in sign-off.
* The ECO stage was not needed and was not run again.
* The fakeram macro still stands in the GDS as its LEF abstract.
