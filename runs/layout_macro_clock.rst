Macro clocks on the register tree
=================================

The skew target is at most 80 ps within the core domain, and the 18 macro
clock pins are sinks of ``core_clk`` like its flops. The skew check used to
measure the register clock pins alone and listed the macros apart. It now
counts every sink of a clock, and all sinks of a mode together, at SS, TT
and FF in both modes. On the signed-off layouts (``base_run12`` and
``final_run4``) it fails:

.. code-block:: text

   mode   corner clock          sinks       count     min    mean     max    skew  (ps)
   func   SS     core_clk       registers   12516   435.8   455.1   479.4    43.5
   func   SS     core_clk       macros         18   277.0   443.6   504.9       -
   func   SS     core_clk       all sinks   12534   277.0   455.1   504.9   227.9
   ...
   FAIL worst skew over registers and macros 227.9 ps (core_clk, func, SS), limit 80 ps

   func   SS     core_clk       registers   13547   451.3   472.4   514.4    63.1
   func   SS     core_clk       macros         18   269.0   527.8   602.5       -
   func   SS     core_clk       all sinks   13565   269.0   472.5   602.5   333.5
   ...
   FAIL worst skew over registers and macros 333.5 ps (core_clk, func, SS), limit 80 ps

Cause
-----

The clock stage took the macro clock pins off the net before the tree was
built and hung each macro afterwards on a buffer of its own, driven from the
input net of the register leaf nearest to the macro. That leaf's input had
whatever arrival its level in the tree gave it. In ``base_run12`` four
macros of rows 2 and 5 (thirds 1 and 2) hung under ``clknet_2_2__f_clk``, a
second-level net that arrives at 203 ps, and came out at 277 to 312 ps. The
others hung under sixth- and seventh-level nets and arrived 15 to 50 ps after
the register mean, behind a buffer and up to 100 um of wire. The final
revision had the same pattern with a wider spread.

Fix
---

The macros were first taken off the net because a tree builder that puts
them on a tree of their own clocks them well ahead of their flops. A trial
of the clock stage alone on the ``base_run12`` placement (``base_clock1``)
showed that this tree builder balances the macros with the flops when they
stay on the net: on estimated wires they arrived at 460 to 481 ps against
registers at 457 to 480 ps. The macro's view has no insertion delay, which
is right for it, since its setup and clock-to-output arcs start at the pin.
The clock stage now leaves the macros on the net and builds one tree for
all sinks. The hand-made macro buffers and the leaf search are gone.

Results
-------

``base_run15`` and ``final_run7`` are the two revisions laid out with the new
clock stage (flow ``cd37426``). The flow of ``0d2b4c7``, which calls the
router's own commands through hooks, gave the same routed DEF files
(``base_run16`` and ``final_run8``). The RTL, constraints, outline, macro
placement, pins and grid are unchanged, and ``frozen-design-check`` and the
``frozen`` sign-off check (with the V7 to M9 supply layers) pass on the
final revision.

Skew of every core-clock sink, with and without the macros (ps, functional
mode, the shift mode gives the same figures on ``scan_clk``):

.. list-table::
   :header-rows: 1

   * - Corner
     - base before
     - base after
     - final before
     - final after
   * - SS, registers only
     - 43.5
     - 41.3
     - 63.1
     - 59.0
   * - SS, with macros
     - 227.9
     - 62.6
     - 333.5
     - 69.1
   * - TT, registers only
     - 40.6
     - 37.1
     - 60.7
     - 52.4
   * - TT, with macros
     - 156.6
     - 50.2
     - 247.1
     - 52.4
   * - FF, registers only
     - 39.6
     - 37.3
     - 57.5
     - 50.4
   * - FF, with macros
     - 117.2
     - 43.9
     - 199.7
     - 50.4
   * - macro arrival at SS
     - 277.0 to 504.9
     - 457.3 to 503.7
     - 269.0 to 602.5
     - 469.5 to 527.1
   * - register mean at SS
     - 455.1
     - 457.4
     - 472.4
     - 479.3
   * - macro arrival at TT
     - 203.6 to 360.3
     - 320.9 to 358.5
     - 195.7 to 442.8
     - 333.8 to 368.1
   * - macro arrival at FF
     - 161.3 to 278.6
     - 243.3 to 275.6
     - 152.6 to 352.3
     - 249.0 to 282.4

The macros now arrive 10 to 25 ps after the register mean on the routed
layout, where the estimate at the clock stage put them at the mean. Their
clock pins sit on M4 at the macro edge, and the routed wire into them is
longer than the estimate. That lateness is most of the remaining skew at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - base before
     - base after
     - final before
     - final after
   * - hold buffers added at the clock stage
     - 3,660
     - 4,079
     - 9,566
     - 4,919
   * - hold buffers added at the route stage
     - 3,567
     - 4,279
     - 6,553
     - 4,514
   * - sign-off setup slack
     - +12.3 ps
     - +15.0 ps
     - +17.4 ps
     - +12.1 ps
   * - sign-off hold slack
     - +7.3 ps
     - +7.3 ps
     - +7.0 ps
     - +7.5 ps
   * - standard-cell area
     - 12,948 um²
     - 13,232 um²
     - 14,865 um²
     - 14,255 um²
   * - idle against full-load power (TT)
     - 3.6%
     - 3.6%
     - 3.2%
     - 3.2%
   * - SLVT share
     - 26.5%
     - 24.7%
     - 26.3%
     - 29.1%

In the final revision the hold buffers fell by about 6,700, since no macro
is clocked 200 ps early any more. In the base revision they rose by about
1,100. The worst hold endpoints that repair names at both stages are scan
inputs (``SI``), but the increase was not traced endpoint by endpoint. The
final revision's SLVT share rose from 26.3% to 29.1%, under the 35% limit.

Two margins shrink. The final revision's setup slack fell from +17.4 to
+12.1 ps. Its worst path now starts at the input ``req_first[0]`` and ends
at ``u_request_sequencer.next_entry[6]``. The input budget counts from the
register nearest the mean clock arrival, and that mean moved 7 ps later at
SS (472.4 to 479.3 ps), which would account for most of the change; the
path itself was not compared between the runs. The base revision's
standard-cell area grew by 284 um² (2.2%), with about 1,100 more hold
buffers. The final revision's area fell by 610 um² (4.1%).

Sign-off
--------

Whole sign-off runs on these layouts, with ``--record``:

.. code-block:: text

   base_signoff_7   SIGNOFF PASS jpp_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                    setup_slack_ns=0.015023 hold_slack_ns=0.007259 cell_area_um2=13232 power_mw=142.9
                    ir 0.28%, port skew 19.2 ps
   final_signoff_3  SIGNOFF PASS jpp_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                    setup_slack_ns=0.012091 hold_slack_ns=0.007503 cell_area_um2=14255 power_mw=148.2
                    ir 0.27%, port skew 29.4 ps; frozen 8 of 8 (ports, pins, pin order, outline, V7, M8, V8, M9)

The own checks pass on both layouts:

.. code-block:: text

   base   skew-check        PASS worst skew over registers and macros 62.6 ps (core_clk, func, SS), limit 80 ps
          idle-power-check  PASS idle 1.906 mW, load 53.388 mW, ratio 3.6%, limit 15%
          vt-check          PASS SLVT 24.7% of 95767 cells (RVT 52.8%, LVT 22.5%), limit 35%
   final  skew-check        PASS worst skew over registers and macros 69.1 ps (core_clk, func, SS), limit 80 ps
          idle-power-check  PASS idle 1.887 mW, load 58.731 mW, ratio 3.2%, limit 15%
          vt-check          PASS SLVT 29.1% of 103476 cells (RVT 53.3%, LVT 17.6%), limit 35%
          frozen-design-check PASS macros 18 unchanged, supply shapes 204363 unchanged on 18 net layers

``reset-x-check`` and ``scan-check`` (16 chains, no flop error) pass on both.
The DRC check leaves unjudged the markers of rules that the kit's stock
blocks also break. The base layout has one such rule more than
``base_signoff_6`` had: 11 markers of ``GATE.S.1`` at one spot (x 23.9 um,
y 42.9 to 43.2 um), inside the box of the record store's control flops.
The final layout has the same rules as before. The spot was not opened in
a viewer.

Not checked
-----------

* The macros' own clock insertion is unknown, because their view has none.
  The skew is measured at their pins.
* The skew check reads the layout's own extraction, as before, where
  sign-off reads its own.
