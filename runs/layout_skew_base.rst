Port skew of the base layout
============================

The base layout (``base_run8``) met timing but failed the port skew items of
the ``clocks`` check. At SS, 44 of the 1,258 port registers were clocked more
than 46.9 ps (5% of the period) from the mean arrival, and the own skew check
read 86.1 ps of register skew against 80 ps. These runs moved the record
store's control flops and changed how the macros are hung on the clock tree.
The RTL, constraints, outline, macros, pins and grid are as they were.

Control flops beside the request pins
-------------------------------------

The late registers were the record store's per-macro flops (``address``,
``chip_enable`` and ``write_enable`` of every ``u_row[r].u_third[t]``, 144 in
all). Global placement put them beside their macros, up to 250 um from the
``req_*`` pins on the west edge, with 14 levels of logic in between. Repair
met setup on those paths by clocking them late.

Their outputs only go to the macro pins and have a whole cycle for that wire,
so the global placement stage now moves them into a box in the west of the
band (x 6 to 36 um, y 28 to 43 um), legalizes them and holds them there
(``FIRM``) for the rest of the flow. The scan stitch sees them there too. The
figures below are from the placed design, on estimated wires with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - At placement, SS
     - ``base_run8``
     - flops moved
   * - worst setup into the control flops
     - +32.5 ps
     - +86.0 ps
   * - worst setup from the control flops to the macros
     - +496.2 ps
     - +230.6 ps
   * - worst setup, whole design
     - +22.5 ps
     - +26.3 ps
   * - SLVT share
     - 31.1%
     - 28.3%

Taken through the flow (``base_skew1``), the control flops came out near the
mean, but 19 other port registers were now over the window at SS.

.. code-block:: text

   finish: port skew at slow, 19 of 1258 port registers over 46.9 ps from the mean 406.6 ps, worst 66.6 ps at u_refill_writer.head$_DFF_P_/CLK
   finish: port skew at fast, 0 of 1258 port registers over 46.9 ps from the mean 219.4 ps, worst 40.0 ps at u_refill_writer.head$_DFF_P_/CLK
   finish: port skew at typical, 1 of 1258 port registers over 46.9 ps from the mean 287.7 ps, worst 50.5 ps at u_refill_writer.head$_DFF_P_/CLK

Macro clock buffers
-------------------

The late ones (``u_refill_writer.head`` and ``u_request_sequencer.record_time``)
had 65 ps of setup slack, so no repair wanted them late. They sat on two
leaves (``clknet_leaf_38_clk`` and ``clknet_leaf_39_clk``) whose input nets
also fed nine of the macro clock buffers. Those buffers stood beside the
macros, so each hung a wire of up to 127 um on the leaf's input, and the leaf
buffer of ``clknet_leaf_38_clk`` took 83 ps where its neighbours take 50 to
60 ps. In ``base_run8`` six macros hung on one leaf in the same way, which is
also why ``record_time`` was 56 ps late in the skew check there.

The clock stage now places each macro buffer beside its leaf buffer, as a
``BUFx12_ASAP7_75t_R``, and lets it drive the long wire to the macro itself.
The leaf input then carries one more pin and nothing else. A repair of the
tree after the macro buffers were hung (``repair_clock_tree``) was tried on
the ``base_skew1`` clock database first and left ``head`` at +66.7 ps, so it
was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_run8``
     - ``base_skew1`` (flops moved)
     - ``base_skew2`` (and macro buffers)
   * - setup WNS, SS
     - +12.0 ps
     - +11.2 ps
     - +10.6 ps
   * - hold WNS, FF
     - +6.3 ps
     - +5.4 ps
     - +7.4 ps
   * - port registers over 46.9 ps, SS / TT / FF
     - 44 / 30 / 8
     - 19 / 1 / 0
     - 0 / 0 / 0
   * - worst port register off the mean, SS
     - 63.1 ps
     - 66.6 ps
     - 42.7 ps
   * - own skew check, worst register skew
     - 86.1 ps
     - not run
     - 58.6 ps (pass)
   * - SLVT share
     - 28.7%
     - 31.3%
     - 28.0%
   * - router violations
     - 0
     - 0
     - 0
   * - IR drop, worst rail
     - 0.29%
     - 0.33%
     - 0.36%
   * - standard cell area
     - 13,131 um²
     -
     - 13,270 um²

Every check that the flow makes passed on ``base_skew2``, the port buffers
included. The own skew check gave these figures at SS in the functional
mode.

.. code-block:: text

   func   SS     core_clk        12516   423.0   438.4   481.5    58.6
   func   SS     all registers   12604   423.0   438.4   481.5    58.6
   func   SS     macros             18   235.8   472.7   529.0       -
   PASS worst register skew 58.6 ps (func, SS), limit 80 ps

The flow with both changes
--------------------------

The two changes then went into the committed flow, and ``base_run9`` ran it
from the netlist. It gave the same figures as ``base_skew2`` to the last
digit (setup +10.6 ps, hold +7.4 ps, worst port register 42.7 ps at SS). The
whole sign-off on it (``base_signoff_3``) passed every port skew item, but
failed hold by 1.3 ps on one write-data pin of a macro:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.001265 ns (at least 0),
       u_record_store.macro_write_data[0][142]$_DFF_P_/QN to
       u_record_store.u_row[5].u_third[0].u_macro.u_ram/wd_in[142]; 1 of 29905 endpoints miss

The flow had timed the same path at +8.7 ps on its own extraction. Timed
alone at FF with sign-off's parasitics, it gave -1.4 ps, so the difference
was in the wires, not in the analysis. Sign-off sets each cut layer's
resistance from the platform's via values before it extracts, and the
flow's extraction had none, since the technology LEF gives none. Every stage
now sets them the same way. The routed repair then sees the vias, and
``base_run11`` ended with setup +11.0 ps and hold +7.5 ps on extracted
wires.

Between these runs the pins were frozen into ``flow/pins.tcl`` for the final
revision. ``base_run10`` was that change alone and gave a routed DEF
identical to ``base_run9``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_run9``
     - ``base_run11`` (via resistance)
   * - setup WNS at SS, flow
     - +10.6 ps
     - +11.0 ps
   * - hold WNS at FF, flow
     - +7.4 ps
     - +7.5 ps
   * - setup / hold slack, sign-off
     - +17.2 / -1.3 ps
     - +15.0 / +6.2 ps
   * - worst port register off the mean, sign-off SS
     - 41.1 ps
     - 37.2 ps
   * - own skew check, worst register skew
     - 58.6 ps
     - 57.0 ps
   * - SLVT share
     - 28.0%
     - 23.6%
   * - IR drop, sign-off, worst rail
     - 0.27%
     - 0.28%

The whole sign-off on ``base_run11`` (``base_signoff_5``) gave SIGNOFF PASS.
The run before it (``base_signoff_4``, same layout) failed only because the
three port skew rows were still listed as pending, and sign-off reads that
list when it starts.

What failed or was not checked
------------------------------

* One macro is now clocked about 200 ps ahead of the registers (235.8 ps
  against a mean of 438.4 ps at SS). Its nearest leaf in the clock stage is a
  buffer that drives flops and also more of the tree, so its input is early.
  Timing met on it in the flow and in sign-off, but the leaf choice should
  prefer leaves near the mean arrival before the next layout.
* The hold repair at the clock stage now starts from -102.9 ps (was
  -57 ps), because the macro clocks arrive later behind their long wires.
  It added about 4,500 hold buffers there, against about 3,600 before, and
  met hold with 0.9 ps against the 5 ps margin before the route stage
  repaired it further.
* Global routing had more overflow before repair than ``base_run8`` (1,544
  against 1,224 tracks), from the 144 long wires between the box and the
  macros. The router still ended with no violation.
* The store control flops' wires to the far macros are up to 250 um long,
  and their setup into the macros is the slack that pays for it (+230.6 ps
  after placement). It is ample, but it rests on the SRAM's typical-only
  view.
