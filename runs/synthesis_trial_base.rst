Trial synthesis of the base revision
====================================

The first synthesis of the complete RTL, with ``ENTRIES`` at 384, at the SS
corner with the RVT and LVT cells (``make synth``, synthesis settings in
``tools/synth.tcl``). Figures are from the synthesis report
``build/base/synth/cell_counts.rpt`` of commit 65d08c6.

.. code-block:: text

   cells             73000
   area_um2        37855.1      (27,313 of it the 18 macros' Liberty area)
   flops             12604
   clock_gates           6
   macros               18
   buffers             505
   inverters         14563
   logic             45302
   RVT               51026  69.9%
   LVT               21956  30.1%

The plan counted about 48,000 cells. The difference is the arithmetic, not a
broken synthesis: the lane holds twelve multipliers of 24 by 16 to 32 bits
and eleven 32-bit adders, each two stages deep, and the step unit seven
more multipliers. The kit's flops have only an inverted output, so nearly
every flop brings an inverter (14,563). The plan is corrected to about
74,000 cells in the specification, and nothing was padded or cut. The
locked cell bar of 96,000, twice the old plan, still leaves the size check
its margin of 1.5 (144,000).

The earliest synthesis, at commit b26c1fd before the arithmetic had settled,
gave 82,144 cells. The step unit and lane alone, synthesized apart from the
rest, gave 13,404 and 61,131 cells (base), about twice the plan's 8,000 and
30,000.

Synthesis timing (ideal clocks, no wires) reads a worst setup slack of
-586 ps. The synthesis tool relaxes the whole clock once one path misses by
far, so this figure is not the design's. After placement and repair, with
SLVT cells freed, setup was +15.8 ps (run ``base_run1`` in runs.csv), inside
the 47 ps (5% of the period) that the placement target allows.

In the first layout run the standard cells took 11,460 um² after the scan swap, which at 50%
starting utilization sets the core to 277.776 by 183.600 um.

Final revision, estimated at freeze
-----------------------------------

The final revision, synthesized from the same frozen RTL with its revision
package (``make synth REVISION=final``), has 81,031 cells and 13,635 flops,
and 11,615 um² of cell area by Liberty against the base's 10,542, 10.2% more.
Scaled from the base's 11,460 um² after the scan swap, it needs about
12,630 um² in the frozen core's 22,990 um² of free area: a starting
utilization of about 55%, against the plan's 54%. The base placement's
region densities (channel X 49%, centre 55%, channel Z 47%, band 57% in run
``base_run1``) scaled alike give about 54%, 60%, 51% and 63% for the final
revision. These are estimates from synthesis areas, not a placement.
