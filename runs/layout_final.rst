Final revision in the frozen outline
====================================

The final revision adds the predicted jerk on ``pred_data[511:416]``. Its
RTL is the frozen tree with the final revision package, and it has to fit
the base revision's die, pins, macro placement and power grid. Synthesis
gave 81,013 standard cells besides the 18 macros, against 72,982 for the
base.

Outline and starting utilization
--------------------------------

The floorplan stage no longer derives the die. It builds the frozen die and
prints the die that the netlist alone would have asked for at 50%, so the
growth can be read off:

.. code-block:: text

   floorplan: 13635 flops counted at their scan twins
   floorplan: cells 12608.6 um2, macros 28009.8 um2
   floorplan: this netlist at 50% would take a die of 288.576 x 192.240 um
   floorplan: frozen die 282.096 x 187.920 um (1.5011:1), core 277.776 x 183.600 um at (2.16, 2.16)
   floorplan: starting utilization 54.84% = 12608.6 / (50999.7 - 28009.8)

The requirements ask for about 54% after the drop, and the estimate at
freeze was 55%. The base netlist, read by the same stage, asks for exactly
the frozen die (49.85%).

Pins
----

The first layout (``final_run1`` to placement, carried on to the final stage
as ``final_run2``) placed the pins with the pin placer, as the base did.
The placer follows the netlist, so 463 of the 1,009 signal pins came out
in other places than in the base, which breaks the frozen pins. We now write the base floorplan's pin boxes into ``flow/pins.tcl``
with ``scripts/freeze_pins.py`` and both revisions place every signal pin
from that file. The base floorplan and routed DEF were then byte for byte
the same as before (``base_run10`` against ``base_run9``), and the final
revision's floorplan had the base's pins (``final_run3``).

``final_run2`` also had 94 port registers over the port skew window at SS
(the refill writer's ``slot_data``, up to 58.8 ps from the mean). With the
base's pins, in ``final_run3``, none was over.

The whole sign-off of ``final_run3`` (``final_signoff_1``) passed every
check but ``frozen``, which compares the ports, pins and outline with the
base's routed DEF:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed
     fail pins: 31 changes: scan_in[0] (was M4 282.012 5.664 282.096 5.688,
       is M4 282.012 4.032 282.096 4.056), scan_in[10] ... and 26 more

The scan stitch had moved each scan pin level with its own chain's end, so
the file, taken from the floorplan, did not hold the scan pins' last place.
The pins are now frozen from the base's routed layout, and the stitch no
longer moves them. The base was laid out again with that file
(``base_run12``), its routed pins give the same file back, and the final
revision's routed pins (``final_run4``) equal the base's.

Via resistance
--------------

Between these runs the flow's extraction got the platform's via resistance
(see the base revision's port skew record), so ``final_run3`` was repaired
on wires as sign-off extracts them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_run2`` (placer's pins)
     - ``final_run3`` (floorplan's pins)
     - ``final_run4`` (routed base's pins)
   * - setup WNS at SS, after detailed placement
     - +26.0 ps
     - +22.2 ps
     - +22.1 ps
   * - setup WNS at SS, final
     - +10.7 ps
     - +11.0 ps
     - +10.3 ps
   * - hold WNS at FF, final
     - +7.1 ps
     - +7.2 ps
     - +7.1 ps
   * - port registers over 46.9 ps, SS / TT / FF
     - 94 / 15 / 15
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - router violations
     - 0
     - 0
     - 0
   * - SLVT share
     - 25.5%
     - 27.0%
     - 26.4%
   * - IR drop in the flow, worst rail
     - 0.56%
     - 0.60%
     - 0.54%
   * - standard cells and macros
     -
     - 42,789 um²
     - 43,008 um² (84% of the core)

Region densities after routing in ``final_run4``: band 65.8%, channel X
59.3%, centre 70.0%, channel Z 60.8% (base: 61.5%, 45.4%, 60.0%, 44.5%).
Global routing left 3,640 gcell edges over the adjusted capacity, all with
free tracks, and detailed routing ended with no marker.

The floorplan check passed, with the die held to the frozen one and the
starting utilization to 54% within 2 points. It failed, as it
should, on a copy of the placed DEF with the die made 0.432 um wider, and on
the final revision's DEF judged against the base's 50%:

.. code-block:: text

   FAIL  die at the origin and 282.528 x 187.920 um (frozen 282.096 x 187.920)
   FAIL  starting utilization 54.84% = 12608.5 / (50999.7 - 28009.8) um2 (plan for base 50% within 2 points)

The project's own checks on ``final_run4`` (``make REVISION=final
own-checks``):

.. code-block:: text

   reset-x-check     PASS rtl unknown_bits 0, synth unknown_bits 0, final unknown_bits 0
   scan-check        PASS final chains 16 flops 13635 flop_errors 0 failed_chains 0
   skew-check        PASS worst register skew 63.1 ps (func, SS), limit 80 ps
   idle-power-check  PASS idle 1.867 mW, load 58.824 mW, ratio 3.2%, limit 15%
   vt-check          PASS SLVT 26.3% of 109800 cells (RVT 56.3%, LVT 17.3%), limit 35%

On ``final_run3`` the skew check read 72.2 ps.

The whole sign-off of ``final_run4`` (``final_signoff_2``) gave SIGNOFF PASS
with the frozen check clean; its record is ``signoff_final_1.rst``.

What failed or was not checked
------------------------------

* The macros' clocks spread widely: at SS they arrive from 269.0 to
  602.5 ps in ``final_run4`` (base: 277.0 to 504.9 ps), against a register
  mean of 472.4 ps (base 455.1 ps). Timing met on every macro pin, but each macro's clock
  hangs on the leaf nearest to it, whatever that leaf's arrival.
* The channels run hot in the congestion picture, the centre channel most
  (70.0% cell density after routing). It routed clean, but a larger change to the final
  RTL would have little room there.
* Macro timing rests on the kit's typical-only SRAM view, as in the base.
