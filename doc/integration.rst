Integration of the JPP slice
============================

The JPP slice (``jpp_slice``) is one of the sixteen j-particle predictors of
the N-body accelerator. It keeps up to 384 particle records in 18 SRAM macros
and sends one 512-bit predicted record every three cycles of its 1066.7 MHz
core clock to a cluster of force pipelines.

It is delivered as one flat hard block in ASAP7, in the revisions ``base`` and
``final``. Both have the same outline, pins and constraints, and the final
revision drives the predicted jerk on ``pred_data[511:416]``, which the base
revision holds low. What the ports do is given in "Interface of the JPP
slice", and the arithmetic, clocking and floorplan in "Specification of the
JPP slice".

Views
-----

``make handoff`` writes the views of the routed layout into
``build/<revision>/handoff/`` (``REVISION=final`` selects the final
revision). If the layout is not up to date, make builds it first.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Contents
   * - Layout
     - ``jpp_slice.gds``
     - The merged GDS. The record store macros stand as their LEF abstract,
       because the kit has no GDS of ``fakeram7_64x256``.
   * - Abstract
     - ``jpp_slice.lef``
     - Outline, signal pins, the M9 supply pins, and an obstruction over the
       whole outline on every layer from M1 to M9.
   * - Timing models
     - ``jpp_slice_ss.lib``, ``jpp_slice_tt.lib``, ``jpp_slice_ff.lib``
     - One cell ``jpp_slice`` in the library ``jpp_slice_<corner>``,
       functional mode, in ps and fF.
   * - Netlist
     - ``jpp_slice.v``
     - The routed netlist without taps, fillers and decaps, for timing and
       simulation.
   * - Netlist with physical cells
     - ``jpp_slice_physical.v``
     - Every cell with its supply connections, for LVS.
   * - Parasitics
     - ``jpp_slice_ss.spef``, ``jpp_slice_tt.spef``, ``jpp_slice_ff.spef``
     - Extracted from the routed layout with the platform's rules.
   * - Constraints
     - ``sdc/jpp_slice.func.sdc``, ``sdc/jpp_slice.shift.sdc``
     - The sign-off constraints of each mode. The functional file sources
       ``sdc/jpp_slice.func_timing.sdc`` beside it.
   * - Standalone constraints
     - ``sdc_standalone/jpp_slice.<mode>_<corner>.sdc``
     - Each mode at each corner with the port budgets written out, for a top
       without the sign-off installation (see "Standalone constraints").
   * - Sums
     - ``handoff.sha256``
     - SHA-256 of every view, written only after every check has passed.

The kit has one set of extraction rules, so the three SPEF files carry the
same wires, and each corner differs only in its cells.

We write each timing model in a session that holds that corner alone, so
that no model can take another corner's delays. The models are written from a
copy of the functional constraints without ``set_driving_cell``, so that no
input driver, and above all none on ``clk``, is counted into the arcs. The
top's own drivers then count at the top. Each model also carries
the block's clock tree latency (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``), which the top's clock tree must allow
for.

The functional and shift constraints source ``/opt/signoff/sdc.tcl`` of the
sign-off installation for ``at_mean_arrival``, which places the port budgets
on the register whose clock arrives nearest the mean. A top that reads these
files needs that file. A top without it reads the standalone files below.

The functional constraints serve both speed grades and read the grade from
the environment variable ``JPP_GRADE``, 1066.7 or 1200, which must be set
before they are read. The shift constraints are the same at both grades.
The standalone files are written at the grade of the build that made them.

Standalone constraints
----------------------

For a top without the sign-off installation, ``make handoff`` also writes
each mode's constraints at each hand-off corner as plain SDC, with the port
budgets written out.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - File
     - Mode
     - Corners
   * - ``sdc_standalone/jpp_slice.func_<corner>.sdc``
     - func
     - ``ss``, ``tt``, ``ff``
   * - ``sdc_standalone/jpp_slice.shift_<corner>.sdc``
     - shift
     - ``ss``, ``tt``, ``ff``

Each file holds what the timer kept after reading the sign-off file on the
routed layout at that corner: clocks, uncertainty, case analysis, derates,
drivers, loads and port delays. Neither mode has timing exceptions. Every
port delay carries a ``-reference_pin``, the clock pin of the register that
the budget script found nearest the mean clock arrival. That register changes
from corner to corner, so there is one file for each corner. The first line
names the generator and the layout, and the header gives each clock's
reference register and mean arrival, for example:

.. code-block:: tcl

   #   core_clk: u_step_unit.u_cube.full[38]$_DFF_P_/CLK, mean arrival 426.4 ps

The pin names are those inside the block, so a top that reads the files in
its own scope must put the block's instance path in front of them. The files
follow the layout and are written again with every new one.

The budgets were checked in OpenSTA, which the sign-off also uses. It times an
output against the reference pin's late clock arrival. The layout tool's timer
takes the early arrival there, and reported about 55 ps less slack at
``pred_data[3]`` at SS in a base layout, so a top timed in another tool should
be checked for this.

``make handoff`` times every mode and corner twice on ``jpp_slice.v`` with
that corner's SPEF, each time in an openroad session of its own: once with the
sign-off constraints, and once with the standalone file in a session that
must end without any of the budget script's procedures. It compares the worst
setup and hold slack, and the setup and hold slack at every port and at every
pin with a timing check (43,609 names in the base layout). Every difference
must be 1 ps or less, and no standalone file may mention ``/opt/signoff`` or a
procedure of the budget script. The table is written to
``work/check_sdc.log``. ``make handoff-negative`` shows the comparison failing
on three bad copies of ``jpp_slice.func_ss.sdc``: one output delay 5 ps later,
one input budget dropped, and the budget script sourced.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 282.096 x 187.920 um
   * - Core
     - 277.776 x 183.600 um, at (2.16, 2.16)
   * - Macros
     - 18 of ``fakeram7_64x256``, in six columns of three at the north side of
       the core

These are the base revision's figures from the floorplan stage, which sizes
the core for 50% starting utilization (see "Specification of the JPP slice",
section "Sizes and margins"). The final revision is built in the same
outline. The LEF check compares the abstract's size with the die of the
layout on every build.

Pins
----

Signal pins stand on the die edge, the horizontal ones on M4 and M6 and the
vertical ones on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 20 26 8 8 14 24

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
     - Position
   * - Clock and resets
     - ``clk``, ``rst_n``, ``ctrl_rst_n``, ``ctrl_clk_en``
     - 4
     - west
     - M4, M6
     - lowest on the edge, y about 14 um
   * - AXI4-Lite
     - ``axi_*``
     - 106
     - west
     - M4, M6
     - y 14.2 to 40.5 um
   * - Predict request
     - ``req_*``
     - 84
     - west
     - M4, M6
     - y 37.8 to 44.4 um
   * - Refill
     - ``refill_*``
     - 269
     - north
     - M5, M7
     - x 124.9 to 155.7 um, over the centre channel
   * - Predicted record
     - ``pred_valid``, ``pred_data``
     - 513
     - south
     - M5
     - x 2.4 to 279.7 um, evenly spread in bit order
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - east
     - M4
     - y 3.8 to 177.1 um

The positions are frozen. Both revisions place every signal pin from
``flow/pins.tcl``, which holds the pins of a routed base layout, and the
final revision's sign-off holds its ports, pins and outline to the base's.
The LEF check still prints each interface's edge, layers and span for every
build, in ``build/<revision>/handoff/work/check_lef.log``.

The force pipelines that read ``pred_*`` span the slice, which is why those
pins are spread over the whole south edge.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of its grid, 3.2 um wide, running north to south over the core
height. The straps repeat every 16.2 um and the two nets alternate 8.1 um
apart, the first ``VSS`` strap at x = 4.56 um and the first ``VDD`` strap at
x = 12.66 um. The base layout has 17 straps of each net. M8 lies under M9 in
the block's mesh and carries no signal.

The top must feed every strap. The block's own share of the static drop is
at most 3.0%, from the M9 straps to the cells, at the typical corner (0.70 V)
with the workload's activity and each of the 18 macros counted at its view's
power plus 2.0 mW. The
layout's finish stage refuses a layout over that limit. The top's drop down
to the straps comes on top of it, so the top's grid has to stay within what
the chip's budget leaves after the block's 3%.

Power
-----

The tables give the block's power for the chip's budget. Full load is the
testbench's streaming window (1,153 to 7,630 ns, one record every three
cycles), and idle is the window after it with the clocks running and no
request (7,638 to 9,558 ns). Both come from the workload run on the routed
netlist with the clock at 0.9375 ns, timed with the layout's own
extraction. Clock network, registers and logic are internal and switching
power, and the leakage of every standard cell is in its own column. The
total is the standard cells plus the macros at the power of their Liberty
view, and nothing else. The figures are from the layouts of release 2.0,
``base_run18`` and ``final_run10`` (``make power-table``, which writes these
tables).

.. Generated by scripts/power_table.py from the layout build/base/layout (revision base, 9_final.odb sha256 117883ff34dd7007). Do not edit.

.. list-table:: Base revision (mW)
   :header-rows: 1
   :widths: 10 16 9 9 9 9 10 10 9 12

   * - Window
     - Corner
     - Clock network
     - Registers
     - Logic
     - Cell leakage
     - Standard cells
     - Macros, Liberty
     - Total
     - IR-drop analysis, each macro (Liberty + 2.0)
   * - idle
     - SS, 0.63 V, 100 C
     - 0.50
     - 0.49
     - 0.00
     - 2.26
     - 3.25
     - 2.32 (est.)
     - 5.57 (est.)
     - 2.13 (est.)
   * - idle
     - TT, 0.70 V, 25 C
     - 0.63
     - 0.61
     - 0.00
     - 0.34
     - 1.59
     - 2.32 (est.)
     - 3.91 (est.)
     - 2.13 (est.)
   * - idle
     - FF, 0.77 V, 0 C
     - 0.81
     - 0.78
     - 0.00
     - 0.21
     - 1.81
     - 2.32 (est.)
     - 4.13 (est.)
     - 2.13 (est.)
   * - full load
     - SS, 0.63 V, 100 C
     - 5.72
     - 16.86
     - 21.58
     - 1.39
     - 45.54
     - 5.42 (est.)
     - 50.97 (est.)
     - 2.30 (est.)
   * - full load
     - TT, 0.70 V, 25 C
     - 7.34
     - 20.77
     - 24.56
     - 0.21
     - 52.87
     - 5.42 (est.)
     - 58.30 (est.)
     - 2.30 (est.)
   * - full load
     - FF, 0.77 V, 0 C
     - 9.56
     - 26.70
     - 32.13
     - 0.13
     - 68.52
     - 5.42 (est.)
     - 73.94 (est.)
     - 2.30 (est.)

The figures come from the workload on the routed netlist in ``build/base/layout``, with
the clock at 0.9375 ns. Full load is the streaming window (1152.953 to 7630.141 ns) and
idle the window with clocks running and no requests (7638.109 to 9558.109 ns).

Clock network, registers and combinational logic are internal plus switching power, as
the timer groups the instances: clock buffers, inverters and clock gates form the clock
network, and a register's clock pin counts with the registers. The leakage of every
standard cell is in its own column. The total is standard cells and macros, nothing
more.

The 18 macros are counted at the power of their Liberty view, which is the kit's
uncharacterised model with one view (0.70 V, 25 C), also used at SS and FF. Their
figures and every total are therefore estimates.

The last column is not power of the slice. It is the load that the static drop analysis
puts at each macro, which is its share of the Liberty figure plus the 2.0 mW that the
analysis adds to every macro instance. No budget should take it.

.. Generated by scripts/power_table.py from the layout build/final/layout (revision final, 9_final.odb sha256 24b097d3ba70e46d). Do not edit.

.. list-table:: Final revision (mW)
   :header-rows: 1
   :widths: 10 16 9 9 9 9 10 10 9 12

   * - Window
     - Corner
     - Clock network
     - Registers
     - Logic
     - Cell leakage
     - Standard cells
     - Macros, Liberty
     - Total
     - IR-drop analysis, each macro (Liberty + 2.0)
   * - idle
     - SS, 0.63 V, 100 C
     - 0.50
     - 0.49
     - 0.00
     - 2.34
     - 3.33
     - 2.32 (est.)
     - 5.65 (est.)
     - 2.13 (est.)
   * - idle
     - TT, 0.70 V, 25 C
     - 0.63
     - 0.61
     - 0.00
     - 0.35
     - 1.60
     - 2.32 (est.)
     - 3.92 (est.)
     - 2.13 (est.)
   * - idle
     - FF, 0.77 V, 0 C
     - 0.82
     - 0.78
     - 0.00
     - 0.22
     - 1.82
     - 2.32 (est.)
     - 4.14 (est.)
     - 2.13 (est.)
   * - full load
     - SS, 0.63 V, 100 C
     - 6.12
     - 18.35
     - 24.41
     - 1.44
     - 50.32
     - 5.43 (est.)
     - 55.75 (est.)
     - 2.30 (est.)
   * - full load
     - TT, 0.70 V, 25 C
     - 7.86
     - 22.70
     - 28.29
     - 0.21
     - 59.06
     - 5.43 (est.)
     - 64.50 (est.)
     - 2.30 (est.)
   * - full load
     - FF, 0.77 V, 0 C
     - 10.23
     - 29.13
     - 37.08
     - 0.13
     - 76.58
     - 5.43 (est.)
     - 82.01 (est.)
     - 2.30 (est.)

The figures come from the workload on the routed netlist in ``build/final/layout``, with
the clock at 0.9375 ns. Full load is the streaming window (1152.953 to 7630.141 ns) and
idle the window with clocks running and no requests (7638.109 to 9558.109 ns).

Clock network, registers and combinational logic are internal plus switching power, as
the timer groups the instances: clock buffers, inverters and clock gates form the clock
network, and a register's clock pin counts with the registers. The leakage of every
standard cell is in its own column. The total is standard cells and macros, nothing
more.

The 18 macros are counted at the power of their Liberty view, which is the kit's
uncharacterised model with one view (0.70 V, 25 C), also used at SS and FF. Their
figures and every total are therefore estimates.

The last column is not power of the slice. It is the load that the static drop analysis
puts at each macro, which is its share of the Liberty figure plus the 2.0 mW that the
analysis adds to every macro instance. No budget should take it.

The chip's budget should take the totals. At TT a working slice draws about
58 mW (base) or 64 mW (final), up to 74 and 82 mW at FF, and a parked slice
about 4 mW, up to 5.6 mW at SS. Each macro's clock runs only in the cycles in
which it is read or written, so a parked slice's macros draw only their
leakage (2.3 mW for the 18). Release 1.0 clocked every macro on every cycle,
and its totals at TT were 55.9 mW parked and 107.8 mW (base) or 113.2 mW
(final) under full load.

The totals are estimates because of the macros, which are about a tenth of
a working slice and half of a parked one. The kit's ``fakeram7_64x256``
has one typical view (0.70 V, 25 C) and no characterised one. That view
serves every corner, so the macros read the same at SS and FF. Most of their
power under load is internal power on the clock pin, charged at every gated
clock edge.

The last column is not power of the slice. The specification counts each
macro at its view's power plus 2.0 mW for the static drop analysis alone
(see "Supply"), and the column gives that load for each macro, about
2.1 mW parked and 2.3 mW under load. The 36 mW that the 18 macros get there must stay out of the budget,
because no slice draws it. ``make power-table`` fails if a total differs
from the sum of its clock network, registers, logic, cell leakage and macros
by more than 0.01 mW, which catches the allowance slipping into a total.

Sign-off's ``power_mw`` is the load of that drop analysis, not the slice's
power. It is the Liberty power of every instance in the full-load window at
TT plus 2.0 mW a macro, and its ``macro_power_mw`` holds the same 36 mW. The
release's sign-off runs (``base_signoff_10`` and ``final_signoff_5``) give
93.3 mW for the base layout and 99.5 mW for the final one, which is 57.3
and 63.5 mW by the view. The full-load totals at TT read 1.0 mW (base)
and 1.0 mW (final) more than that, because the table takes the activity of its
own netlist run where sign-off runs the workload again. To compare the two,
subtract 36.0 mW from ``power_mw``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 10

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 0.9375 ns (1066.7 MHz)
     - func
   * - ``ctrl_clk``
     - output of the control clock gate, whose enable is ``ctrl_clk_en``.
       It rises on every other rising edge of ``core_clk``.
     - 1.875 ns (533.3 MHz)
     - func
   * - ``scan_clk``
     - port ``clk``, driven by the tester
     - 10 ns (100 MHz)
     - shift

The block has one clock pin. The control clock is made inside it, so the top
provides no second clock, but it must provide ``ctrl_clk_en`` as follows.

* ``ctrl_clk_en`` alternates 1, 0, 1, 0 on successive core cycles and is never
  held. It comes from the accelerator's clock generator, which gates its own
  533.3 MHz control clock with the same signal. The block's control clock
  then rises on the same core edges as the accelerator's, which is what the
  AXI4-Lite budgets assume. An enable out of phase would clock the block's
  control flops one core cycle away from the host's, and those budgets would
  no longer hold.
* ``rst_n`` is synchronous to the core clock and ``ctrl_rst_n`` to the control
  clock. Both are active low and must be held low for at least four core
  cycles (see "Interface of the JPP slice", section "Resets").
* ``scan_en`` is held low in functional operation.
* ``clk`` is the core clock in functional operation and the tester's scan
  clock in shift. The two never run together.

The constraints allow 28 ps of setup and 8 ps of hold uncertainty on every
clock.

Port budgets
------------

A budget is the share of the clock period that belongs to the outside. It
counts from the mean clock arrival at the block's registers, not from the
``clk`` pin. For an input, the maximum is the latest the signal may reach the
pin after that edge. For an output, it is the time that the outside has from
the pin to its own register. Every minimum is 0, so the top must hold each
input at least until the block's registers have their clock edge, and may
capture each output at that edge.

For example, ``refill_data`` may reach its pin up to 420 ps after the core
clock edge reaches the block's registers on average. In the base layout of
the release (``base_run16``) that mean is 426 ps after the edge at ``clk``
at SS, 301 ps at TT and 230 ps at FF, so the loader's launching register, clocked at the same time,
has about 420 ps to get its data to the pin. We print the mean of each
layout and corner into ``build/<revision>/handoff/work/timing_<corner>.log``,
and the top should clock the registers that face the block at about that
latency.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 12 12 10

   * - Interface
     - Ports
     - Clock
     - Input max
     - Output max
     - Load
   * - Refill
     - ``refill_*``
     - ``core_clk``
     - 420 ps
     - 420 ps
     - 5 fF
   * - Predict request
     - ``req_*``
     - ``core_clk``
     - 375 ps
     - 375 ps
     - 5 fF
   * - Predicted record
     - ``pred_*``
     - ``core_clk``
     -
     - 470 ps
     - 45 fF
   * - AXI4-Lite
     - ``axi_*``
     - ``ctrl_clk``
     - 940 ps
     - 940 ps
     - 5 fF
   * - Clock enable, core reset
     - ``ctrl_clk_en``, ``rst_n``
     - ``core_clk``
     - 375 ps
     -
     -
   * - Control reset
     - ``ctrl_rst_n``
     - ``ctrl_clk``
     - 375 ps
     -
     -
   * - Scan, functional mode
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 375 ps
     - 375 ps
     - 5 fF
   * - Every port, shift mode
     - all
     - ``scan_clk``
     - 2000 ps
     - 2000 ps
     - 5 fF

The constraints drive each input through a ``BUFx2_ASAP7_75t_R``. The
45 fF on ``pred_*`` stands for about 250 um of wire to the force pipelines,
and the output flops there have strong drivers next to the pins.

Modes and scan
--------------

The block has two modes. In ``func``, ``scan_en`` is 0 and the core and
control clocks run. In ``shift``, ``scan_en`` is 1, the tester drives ``clk``
at 100 MHz, and every clock gate, the control clock gate included, passes
that clock through its test enable, so the control flops shift on the same
clock as the rest. The timing models cover ``func`` only. For shift, the
block's constraints give every port 2000 ps either way against ``scan_clk``
(``sdc/jpp_slice.shift.sdc``).

There are 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. In the base
layout they hold 787 or 788 flops each (12,604 in all). The kit's scan flops
have only an inverted output, so each flop inverts the bit it passes on, and
a bit leaves a chain of odd length inverted. The chains are stitched by
location after placement, so their order and lengths can change with each
layout. The layout lists every chain in order in
``build/<revision>/layout/scan_chains.txt``, which the test program must be
built from. ``scan_out`` follows the last flop of its chain, so its value in
functional operation is not specified.

Checks
------

``make handoff`` fails unless every check below passes, and only then writes
``handoff.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Check
   * - GDS
     - One top cell ``jpp_slice``, whose extent is the die of the layout.
   * - LEF
     - Every port bit of ``rtl/jpp_slice.sv`` is a pin with the same
       direction, reaches the outline and has a shape. No other signal pin.
       ``VDD`` (power) and ``VSS`` (ground) on M9 only. Size equal to the die.
   * - Liberty
     - Every port bit is a pin with the same direction, ``clk`` is a clock,
       and the units agree across corners. Every clock-to-output arc is slower
       at SS than at TT, and at TT than at FF. The median SS arc lies between
       5% and twice the period, which a view in the wrong time unit would miss
       by a factor of 1000.
   * - Timer
     - Each model reads in OpenSTA with every port as a pin. The netlist links
       with the kit's cells, and each SPEF reads onto it with every driver
       annotated, except outputs that drive no load (unused adder carries).
   * - Standalone constraints
     - Each mode and corner gives the same worst setup and hold slack, and
       the same slack at every port and timing check pin, within 1 ps, as the
       sign-off constraints on the routed netlist and SPEF (0.000 ps on both
       revisions of the release). No file names the budget script.

The LEF check was seen to fail on a copy of the abstract without the pin
``scan_out[3]``, the Liberty check on a set whose FF model was the SS model
renamed, and the constraint comparison on the three bad copies of
``make handoff-negative``.

Limits of the views
-------------------

* The LEF abstract has no antenna data. The top's nets into the block are
  therefore not checked for the antenna rule until the top's GDS is.
* The GDS holds the macros as abstracts, so a DRC or LVS of the top sees no
  inside of the record store.
* The macro has a typical view only. Its delays carry a 10% derate at every
  corner, so the models are estimates inside the record store.
* The models were not compared against flat timing of the top with the
  block's netlist and SPEF.
* The sign-off constraint files are copied as sign-off reads them. The
  standalone files are read back on the routed netlist and compared with
  them (see "Standalone constraints"), but no top has read them yet.

Sources
-------

The outline is from the floorplan stage and agrees with "Specification of the
JPP slice", section "Sizes and margins". The pin edges and the grid are
described in its section "Floorplan", the clocks in "Clocks, clock gating and
resets" and the scan chains in "Scan". The ports, resets and the rule for
``ctrl_clk_en`` are in "Interface of the JPP slice", sections "Clocks and
cycles", "Ports" and "Resets". How the grid was sized for the drop limit, and
the clock tree that the latencies come from, are recorded in "Layout trial of
the base revision" in ``runs/``, sections "Power grid" and "Clock tree and
timing behind it". The pin positions, strap counts and mean clock arrivals
were read from the hand-off of a routed base layout, and the port budgets
are those of the constraints in ``sdc/``.
