Specification of the JPP slice
==============================

The JPP slice is one of sixteen j-particle predictors of an N-body
accelerator. It keeps up to 384 particle records in a store of 18 SRAM
macros, and for each predict request it evaluates the sixth-order Hermite
predictor for a range of those records at one system time. Every third core
cycle it sends one predicted record to a cluster of force pipelines, which
reuse each record for three cycles. At 1066.7 MHz this is 355.6 million
records a second. The block is built in ASAP7 as one flat partition, in two
revisions from one RTL tree: ``base``, and ``final``, which adds the
predicted jerk on pins that the base revision drives low.

The ports, registers, handshakes, reset behaviour and the outcome of every
meeting of requests are given in the interface document, "Interface of the
JPP slice". This document gives the arithmetic, the pipeline, the clocking,
the record store and the physical plan of release 2.0, with its spare cells,
and at the end what releases 1.2 and 1.3 changed in metal.

Normal operation
----------------

The loader writes each record as three 256-bit thirds over the refill port.
The host writes the resident count and the time base over AXI4-Lite and then
sends predict requests, each with a system time and an inclusive range of
entries. For each entry of the range the slice reads the whole record in one
cycle, forms the time difference and its powers once, and then evaluates the
x, y and z dimensions in three successive cycles on one Taylor lane. The
output assembler gathers the three dimensions and drives the 512-bit record
on the south edge with ``pred_valid`` for one cycle.

Arithmetic
----------

The arithmetic is fixed bit for bit. The reference model
``model/jpp_model.py`` implements exactly this section, and the RTL matches
it.

Internal values
~~~~~~~~~~~~~~~

Inside the datapath a floating value of width W has a zero flag, a sign, a
signed exponent e and a mantissa m of exactly W bits whose top bit is set.
Its value is ``(-1)^sign * m * 2^(e-W+1)``. Zero is a single value with a
clear sign. There are no subnormals, infinities or NaNs inside. The exponent
is 12 bits wide in the RTL, and no value of any input can take it out of
range (the step coefficients lie within 2^-650 and 2^960, the terms within
2^-790 and 2^1090).

Every operation computes its exact result and rounds it once, to nearest
with ties to even, to the width that the operation states. We write
``rne(x, W)`` for this. If the rounding carries out of the mantissa, the
mantissa becomes ``2^(W-1)`` and the exponent rises by one. An exact zero
stays zero.

A binary32 input with a biased exponent of 0 is read as zero, so
subnormals and -0 are zero. A binary32 input with a biased exponent of 255
(infinity or NaN) is non-finite. Its value is taken as zero in the
arithmetic, and a flag replaces the outputs that use it (see "Special
values").

Time difference and step coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time difference ``d = (t_sys - t_j) mod 2^64`` is read as a signed 64-bit
integer. It wraps when the true difference reaches 2^63. If d is zero, every
coefficient is zero. Otherwise the coefficients are formed in three product
levels, with TB the signed time base:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Value
     - Width
     - Meaning
   * - 0
     - ``c1 = rne(d * 2^TB, 32)``
     - 32
     - dt
   * - 1
     - ``c2 = rne(c1 * c1, 28) * 2^-1``
     - 28
     - dt²/2
   * - 1
     - ``g3 = rne(c1 * K3, 24)``
     - 24
     - dt/3
   * - 2
     - ``c3 = rne(c2 * g3, 24)``
     - 24
     - dt³/6
   * - 2
     - ``g4 = rne(c2 * K6, 20)``
     - 20
     - dt²/12
   * - 2
     - ``g5 = rne(c2 * K10, 16)``
     - 16
     - dt²/20
   * - 3
     - ``c4 = rne(c2 * g4, 20)``
     - 20
     - dt⁴/24
   * - 3
     - ``c5 = rne(c3 * g5, 16)``
     - 16
     - dt⁵/120

The constants are ``K3 = rne(1/3, 32)`` (mantissa 0xAAAAAAAB, exponent -2),
``K6 = K3/2`` (the same mantissa, exponent -3) and ``K10 = rne(1/10, 32)``
(mantissa 0xCCCCCCCD, exponent -4). The halving in c2 is exact.

Taylor terms
~~~~~~~~~~~~

For one dimension, let v, a, j, s and c be the decoded velocity,
acceleration, jerk, snap and crackle (24-bit mantissas). A term of order k is
the derivative times ``ck``, rounded to 32, 28, 24, 20 or 16 bits for k = 1
to 5, so the product width narrows as the order rises.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Output
     - Terms
   * - position
     - ``T1 = rne(v*c1, 32)``, ``T2 = rne(a*c2, 28)``, ``T3 = rne(j*c3, 24)``,
       ``T4 = rne(s*c4, 20)``, ``T5 = rne(c*c5, 16)``
   * - velocity
     - ``U1 = rne(a*c1, 32)``, ``U2 = rne(j*c2, 28)``, ``U3 = rne(s*c3, 24)``,
       ``U4 = rne(c*c4, 20)``
   * - acceleration
     - ``V1 = rne(j*c1, 32)``, ``V2 = rne(s*c2, 28)``, ``V3 = rne(c*c3, 24)``
   * - jerk (final)
     - ``J1 = rne(s*c1, 32)``, ``J2 = rne(c*c2, 28)``

Sums
~~~~

Each addition rounds its exact sum to 32 bits, ``add(x, y) = rne(x + y,
32)``, and an exact zero sum is zero. The order is fixed in three levels:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Sum
   * - position increment
     - ``P = add(T1, add(add(T2, T3), add(T4, T5)))``
   * - velocity
     - ``Vs = add(v, add(add(U1, U2), add(U3, U4)))``
   * - acceleration
     - ``As = add(a, add(V1, add(V2, V3)))``
   * - jerk (final)
     - ``Js = add(j, add(J1, J2))``

Outputs
~~~~~~~

The predicted position is ``(position + rni(P)) mod 2^64``, where ``rni``
rounds to the nearest integer with ties to even. Positions therefore wrap
around the 64-bit grid, as on a periodic box, and an increment of 2^64 grid
steps or more adds its value modulo 2^64.

Velocity, acceleration and jerk are packed to binary32 from their 32-bit
sums. The sum is rounded again to 24 bits. A result whose exponent is above
127 becomes an infinity of its sign, one below -126 becomes +0, and a zero
sum is +0.

Special values
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - subnormal or -0 derivative
     - read as zero
   * - d = 0
     - every coefficient is zero, so position, velocity, acceleration and jerk
       are the stored ones (after the binary32 rules above)
   * - d negative
     - odd coefficients negative, a prediction backwards in time
   * - non-finite velocity, acceleration, jerk, snap or crackle
     - position 0x8000_0000_0000_0000 if any of v, a, j, s, c is non-finite;
       velocity 0x7FC0_0000 if any of v, a, j, s, c is; acceleration
       0x7FC0_0000 if any of a, j, s, c is; jerk 0x7FC0_0000 if any of j, s,
       c is (final). Other dimensions are unaffected.
   * - mass
     - copied bit for bit, NaN included
   * - overflow of a binary32 output
     - infinity of its sign
   * - underflow of a binary32 output
     - +0
   * - position overflow
     - wraps modulo 2^64

Pipeline and latency
--------------------

Latency counts from the cycle in which a request is taken (cycle 0) to the
first cycle with ``pred_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Step
     - Cycles
     - Done in cycle
   * - request to macro address and enable registers
     - 1
     - 1
   * - macro read, row select, capture
     - 2
     - 3
   * - time difference
     - 2
     - 5
   * - dt to floating point
     - 2
     - 7
   * - coefficients, three product levels
     - 6
     - 13
   * - lane products
     - 2
     - 15
   * - rounded sums, three levels
     - 6
     - 21
   * - position to fixed point and 64-bit add
     - 2
     - 23
   * - y and z follow x, output register
     - 3
     - 26

The latency is 26 cycles (``jpp_pkg::LATENCY``), within the requirement of 32.
The remaining six cycles are not a closure reserve: an added stage moves
every request's latency, and the final revision's jerk, being second order,
needs no stage of its own. While the coefficients are formed, the 672
dimension bits and the mass of each record wait in a delay line inside the
lane, a circular buffer of four records. The coefficients are held for the
three lane cycles of their record.

The sequencer reads one entry every third cycle. It takes a new request only
when no read of the running one is left, two cycles after its last read (see
the interface document), so the first read of the next request falls three
cycles after the last one, and every request sees the same latency of 26.
Taking a request earlier, as soon as two reads were left, would have let the
second request of a back-to-back pair wait up to three cycles more than the
first, and the latency would have reached 33 cycles for a three-entry range.

Record store
------------

The store holds ``ENTRIES`` = 384 records (``ENTRIES`` may be 320 to 512 in
steps of 64, one store row each) in six rows of three 64x256 single-port
macros (``fakeram7_64x256`` behind the wrapper ``jpp_store_macro``). Row r
holds entries 64r to 64r+63, and the macro of third t in row r holds that
third of each of them, at address ``entry[5:0]``. A read enables the three
macros of one row in one cycle.

Each macro's chip enable, write enable and address come from flops of their
own, and chip enable is held low during scan shift. In the cycle after the
read, each third's read data pass only a 6:1 row select, driven by a
registered row number, before the capture flops. A refill beat is written
into its macro in any cycle in which that macro's row is not read, so reads
never wait. The beat buffer holds two beats, and a beat is in its macro by
the end of the fourth cycle after it was taken: it enters the buffer in the
cycle after it is taken, may wait one cycle behind an older beat and one
cycle behind a read, and is written in the next.

Clocks, clock gating and resets
-------------------------------

The core clock ``core_clk`` on port ``clk`` has a period of 0.9375 ns. It is
the LPDDR5X controller's DFI clock (8533 MT/s divided by 8), so the refill
port crosses no asynchronous boundary.

Release 2.1 adds a 1200 MHz grade for LPDDR5X-9600 (9600 MT/s divided by 8).
One layout serves both grades, and a die is sorted by speed at chip test.
Each port delay takes the same share of its clock's period at both grades,
and the scan clock, uncertainty, derates and corners are the same. The
constraints take the grade from the variable ``JPP_GRADE`` (1066.7 or 1200),
which the sign-off configurations set for each level and make sets from
``GRADE`` for synthesis and the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1066.7 MHz grade
     - 1200 MHz grade
   * - ``core_clk``, ``ctrl_clk`` periods
     - 0.9375 ns, 1.875 ns
     - 0.8333 ns, 1.6667 ns
   * - refill input delay (44.8%)
     - 420 ps
     - 373.4 ps
   * - request, reset and scan delays (40%)
     - 375 ps
     - 333.4 ps
   * - predicted record output delay (50.13%)
     - 470 ps
     - 417.8 ps
   * - AXI4-Lite delays (50.13% of the control period)
     - 940 ps
     - 835.6 ps
   * - macro power for the IR drop
     - 2.0 mW
     - 2.25 mW

The control clock ``ctrl_clk`` is the core clock passed by one integrated
clock gate (``jpp_ctrl_clock``) whose enable is the input ``ctrl_clk_en``.
The accelerator's clock generator gates its own 533.3 MHz control clock with
the same signal, so the two agree edge for edge. The gate latches
``ctrl_clk_en`` while ``clk`` is low, so ``ctrl_clk`` rises on the core edge
that ends a cycle in which ``ctrl_clk_en`` was high, and its period is 1.875
ns because ``ctrl_clk_en`` alternates. The constraints define it as a clock
generated from ``clk`` with edges 1, 2 and 5, and the testbench asserts that
``ctrl_clk_en`` alternates. No software bit and no reset term reaches this
gate, so the control clock never runs faster than it is timed.

The two domains need no synchroniser. A core event that the control side
must see is held until a control edge has sampled it: the sticky error bits
are set and kept in the core domain and read from the control side. A
control strobe that the core acts on is applied in exactly one core cycle,
the first after the control edge, which the core finds from a registered
copy of ``ctrl_clk_en``.

Five datapath clock gates sit near the clock root, one for each group of
flops with a common enable: store capture, refill data, step unit, Taylor
lane and output assembler. Each opens in every cycle in which its flops
load, while its ``GATE_ENABLE`` bit is 0, and while the core reset is
active. Control flops (valid bits, counters, state) are on the ungated
clock. The test enable of every gate is ``scan_en``.

Each of the 18 macros has a clock gate of its own (``u_macro_gate`` beside
the macro), which passes the core clock to the macro's ``clk`` pin only in
the cycles in which that macro is read or written. Its enable is the flop
that drives the macro's ``ce_in``, so the gate needs no state of its own and
its enable path starts at a register one cycle ahead of the access. The
macro's view charges 1.345 pJ on every clock edge whatever ``ce_in`` does,
so an ungated store takes about 52 mW of clock power at TT even while the
slice is parked. These gates differ from the datapath gates in two ways.
``GATE_ENABLE`` bit 5 holds all 18 open through their test enables,
which are ``scan_en`` OR NOT bit 5, so that software can run the macro
clocks freely should the gating ever fail. The bit is set only at a control
edge that finds both registered resets active and keeps its value through
either reset alone, so a fault that clears it survives a recovery by one
reset. They do not open during reset, because no flop
stands behind them. In shift, ``scan_en`` opens them and holds the chip
enables low, as for every other gate. The gate cell is chosen for the slew
at the macro's 25 fF clock pin: ``ICGx1`` gives about 360 ps at SS, beyond
the 227 ps that the macro's view is characterised for, so the layout uses
``ICGx4`` (about 100 ps). The tree builder balances the gated macro pins
with the registers.

Both resets are synchronous, because the kit's scan flops have no reset pin.
Each is registered once at the boundary (``jpp_reset_stage``) and then
distributed, and only control state is reset. The ready flops of each port
also take the reset port itself, so each ready falls at the first edge that
samples its reset low. A reset must be held low for four core cycles: two
edges for the boundary register and the flops behind it, and for
``ctrl_rst_n`` two control edges, which four core cycles always contain. The
effect of each reset alone is tabled in the interface document.

Scan
----

Full scan uses the kit's ``SDFHx*`` flops in 16 chains of 787 or 788 flops
(12,604 flops in the base revision).
They are swapped in after the floorplan and stitched by location after the
first global placement, by scripts of the flow. Once the clock tree is built,
each chain keeps its flops and its ends and is stitched again leaf by leaf,
so that neighbours in a chain share a clock leaf wherever they can, and few
shift paths cross between leaves whose arrivals differ. The chains invert, because
the scan flops have only an inverted output. ``scan_en`` opens every clock
gate through its test enable, holds the macro chip enables low and has its
own buffer tree. In shift mode the tester drives ``clk`` at 100 MHz and the
control flops shift on the same clock.

Floorplan
---------

The outline is a rectangle with a width to height ratio of 3:2, long edges
north and south. The starting utilization, the standard-cell area after the
scan swap divided by the core area less the macro footprints, is 50% for the
base revision, and should reach about 54% with the final revision's 8% more
logic in the same outline.

::

                         north: refill_* pins over the centre
   +------------------------------------------------------------------------+
   | X0 MY |chX| X1 R0 | Y0 MY | centre: refill regs, | Y1 R0 | Z0 MY |chZ| Z1 R0 |
   | r0-r2 |   | r3-r5 | r0-r2 | Y select, capture,   | r3-r5 | r0-r2 |   | r3-r5 |
   |       |   |       |       | step unit            |       |       |   |       |
   |-------+cap+-------+-------+----------------------+-------+-------+cap+-------|
   | sequencer, AXI regs, gates | delay line, Taylor lane | output assembler      |
   +------------------------------------------------------------------------+
     west: clk, resets, req_*, axi_*        south: pred_* pins       east: scan_*

The macros stand unrotated in six columns of three, 141.36 um tall, with
their pins facing their channel: R0 keeps the pins on the left edge, MY puts
them on the right. Each channel holds its third's pin escape, row select,
write fan-out, the hold cells on the macro inputs (the macros need about
50 ps of hold), the capture flops, that dimension's part of the delay line,
and each macro's clock gate beside the macro's clock pin. Hold repair pads
with the kit's hold cells (``HB1xp67`` to ``HB4xp67``), which give the most
delay for their area, and not with plain buffers. The centre channel and the south band form a T-shaped region for the
rest. The lane sits where the two meet, the output assembler lies along the
south edge, and the sequencer and control registers sit at the west end of
the band near their pins. Wires from channels X and Z to the lane cross the
macros on M5 to M7, which the macros leave free. The clock enters on the
west edge.

The power grid has M1 and M2 rails, M5 and M6 straps that also pick up the
macros' M4 supply stripes, short M7 straps where M6 meets M8 (both are
horizontal), and an M8 and M9 mesh whose M9 straps are the block's supply
pins. Signals route on M1 to M7, and M8 and M9 carry no signal.

Sizes and margins
-----------------

The macros cover 18 x 33.25 x 46.8 = 28,010 um². The plan estimated about
48,000 standard cells in 6,500 um². The trial synthesis of the base
revision, with ``ENTRIES`` at 384, gave 73,577 cells, 12,604 flops and
11,460 um² after the scan swap (the scan flops counted at their own area),
so the planned count is corrected to about 74,000 cells. Most of the
difference is in the arithmetic: the lane holds twelve multipliers and
eleven 32-bit adders with their pipeline registers, and every flop of the
kit has only an inverted output, which costs an inverter a flop (15,226
inverters). Nothing was padded or cut.

At 50% starting utilization the core is then 277.776 x 183.600 um
(50,999.7 um²) and the die 282.096 x 187.920 um, with a margin of 2.16 um.
Stacked macros stand 0.48 um apart, so a column is 141.36 um tall. The
channels keep the plan's proportions of 12:20:12 and grow to 21.34 um (X),
35.56 um (centre) and 21.37 um (Z), and the band below the macros is 42.24
um high. The floorplan check prints each region's density.

The output budget of ``pred_*`` is 470 ps with a load of 45 fF, about 250 um
of wire at 0.173 fF/um with the receivers' pins, because the force pipelines
span the slice. A ``BUFx2`` would take about 171 ps at that load, so the
output flops of ``pred_*`` get strong drivers next to the pins.

Of the 32 cycles allowed from request to first record, 26 are used. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps, with 5% on-chip
variation, at SS (0.63 V, 100 C) for setup and at FF for hold. The SRAM
macro has a typical view only, so it carries a 10% derate and its timing is
an estimate.

RTL freeze
----------

The RTL was frozen at commit 65d08c6, the last change of ``rtl/`` in the
base revision of release 1.0. From there, an RTL change needs a reason from a
report, a review or a failing test. Three changes have been made since:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - Reason
     - Made as
   * - macro clock gates
     - the macros' clock power was most of a parked slice's power (power
       table of "Integration of the JPP slice")
     - RTL of release 1.1
   * - ``RANGE_ERROR``
     - software must know which request failed when the resident count
       shrinks between block timesteps
     - ECO 1 of release 1.2 in the base layers, RTL of release 2.0
   * - ``GATE_ENABLE`` bit 5
     - a way back to free macro clocks should the gating fail in silicon
     - ECO 2 of release 1.3 in metal on spare cells, RTL of release 2.0

Release 2.0 writes both ECOs into the modules that own the registers and the
macro gates (``jpp_status``, ``jpp_control_regs``, ``jpp_record_store``) and
sets ``ID[15:13]`` to 1. ``make equiv-release13`` proves the 2.0 RTL of
each revision, with ``ID[15:13]`` set to release 1.3's value of 0, equal to
release 1.3's routed ECO 2 netlist of that revision, the netlist that went
to the wafer.

The outline was fixed with the freeze: a die of 282.096 x 187.920 um (53,011 um²) and a core of 277.776 x 183.600 um at (2.16, 2.16),
derived at 50% starting utilization from 11,460 um² of standard cells after
the scan swap. The final revision is built in the same outline, pins, macro
placement and power grid. The pins are kept as the boxes of the base
revision's routed layout, scan pins included, and the scan chains are
stitched to them where they stand. With 12,609 um² of cells after the scan
swap, the final revision starts at 54.8% in this core.

Targets
-------

Setup and hold are met in the functional and shift modes at SS (0.63 V,
100 C) and FF, with 5% on-chip variation. These further targets are held by
the project's own checks (``make own-checks``), since the sign-off command
does not measure them.

The macros are sinks of the core clock like its flops, so the skew target
counts their clock pins. The skew check measures the late arrival of the
rising edge at each sink with extracted parasitics, and judges each clock's
sinks and also all sinks of a mode together (``core_clk`` and ``ctrl_clk``
in the functional mode).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Limit
     - Check
   * - skew within the core domain, over every sink of its clock (the
       register clock pins and the 18 macro clock pins), every corner and
       mode
     - 80 ps
     - ``skew-check``
   * - slew at each macro clock pin, every corner and mode (the macro view's
       tables end at 227 ps)
     - 227 ps
     - ``skew-check``
   * - idle standard-cell power (clocks running, no requests) against the
       full-load workload
     - 15%
     - ``idle-power-check``
   * - SLVT cells among all standard cells
     - 35%
     - ``vt-check``
   * - control outputs known after reset from an unknown state
     - every one
     - ``reset-x-check``
   * - scan shift through every chain
     - 16 chains, every flop
     - ``scan-check``
   * - starting utilization and outline
     - 50%, 3:2
     - ``layout-check``
   * - macro placement and supply wiring, against release 1.3's base
       floorplan (base) and the base layout (final)
     - unchanged
     - ``frozen-design-check``
   * - spare cells: share of the standard cells, reach of every standard
       cell, the register island, ties and loads, and no spare moved or
       resized after its placement
     - 1 to 2%, 25 um, 2 flops and 25 gates
     - ``spare-check``
   * - request to first predicted record
     - 32 cycles
     - testbench figure ``latency_cycles``
   * - interval between records
     - 3 cycles
     - testbench figure ``cycles_per_record``

Spare cells
-----------

Every 2.0 layout carries islands of unused cells in its base layers, so that
a later fix can be made in metal alone. An island holds the cells that a
metal fix of this block needs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fix
     - Spare cells
   * - a control register bit with its write enable and reset
     - scan flops of the design's own type (``SDFHx1``) and gates around them
   * - a decode or read-select term
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
       ``OAI22x1``, ``INVx2``
   * - a changed constant
     - ``TIEHIx1``, ``TIELOx1``
   * - a long net across a macro column
     - ``BUFx6f``, ``BUFx2``

Most islands have the standard mix. The register island stands beside the
``GATE_ENABLE`` and ``STATUS`` flops and holds enough for one register fix.
The mix is release 1.3's, which ECO 2 used. The gates and flops are RVT
cells and the ties LVT.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Standard island
     - Register island
   * - ``SDFHx1``
     - 1
     - 2
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 3
     - 5, 5
   * - ``AOI21x1``, ``OAI21x1``
     - 2, 2
     - 3, 3
   * - ``AOI22x1``, ``OAI22x1``
     - 2, 2
     - 2, 2
   * - ``INVx2``
     - 3
     - 4
   * - ``BUFx2``, ``BUFx6f``
     - 1, 2
     - 1, 2
   * - ``TIELOx1``, one for each group of at most 20 inputs
     - 3
     - 4
   * - ``TIEHIx1``
     - 1
     - 1

The islands are planned on the first global placement (``5_scan_stitch``),
by ``scripts/spare_islands.py``. The register island is centred on the mean
position of the ``GATE_ENABLE`` and ``STATUS`` flops. The other centres come
from a greedy cover on a 1 um grid: each step puts an island on the bin with
the most uncovered cells within 18 um (Manhattan), then counts every cell
within 22 um of it as covered. Two things of a global placement would
mislead the cover. Cells that the placer left on a macro are left out,
because legalization moves them to the macro's edge, where other islands
reach them. Each signal pin counts as a cell, because placement puts the
port buffers beside the pins after the plan is made.

The stage ``5_spare`` (``flow/spare_place.tcl``) then gives each spare the
nearest free sites to its island's centre, with one free site at each side,
and holds it as FIRM. Free sites are those of the rows less the macros and
their halos, the fixed cells and the blockages, and the placed logic does not
count, because the incremental placement of ``6_place`` spreads it around
the spares. FIRM keeps every later step from moving or resizing a spare,
and the tree builder is not hindered as it would be by dont_touch cells.
Every input of a spare, the flop's clock pin included, is tied to a low tie
of its own island. The island's cells are cut, west to east, into groups of
even input counts, at most 20 each, and each group's tie stands amid it. The
tie nets are dont_touch, so that repair neither buffers nor splits them, and
they are routed with every other net. The scan stitch runs before the
spares exist and the chain reorder of the clock stage takes only the
stitched flops, so no spare flop is in a chain. The names are
``spare_<island>_<kind>_<n>``, with the register island ``r0`` (for example
``spare_i07_nand2_2`` or ``spare_r0_flop_1``), and the tie nets are
``spare_tie_<island>_<n>``.

The spare check (``spare-check``) reads the routed layout. Every standard
cell must lie within 25 um of a spare gate or flop, the spares must come to
1 to 2% of the standard cells, at least two spare flops and 25 spare gates
must lie within 25 um of every ``GATE_ENABLE`` and ``STATUS`` flop, every
spare input must be driven by a low tie of its own island, no spare output
may have a load, and every spare must stand with the master, place and
orientation that ``5_spare`` gave it.

Levels and releases
-------------------

``make signoff`` signs off ``jpp_slice-base`` and ``jpp_slice-final`` on the
2.0 layouts, each with the project's own checks, and then checks both routed
DEF files against ``runs/layout_sums.txt``. The base level is held to release
1.3's base floorplan, which make builds from release 1.3's commit in
``build/release_1_3`` (``make release13-floorplan``). It needs a clone with
history and fails with a plain message in a clone that lacks the commit.

Release 1.3 still builds. ``make release13-layouts`` rebuilds its eight
layouts from its commit and checks them against ``runs/release_1_3_sums.txt``,
which also holds the sums of both ECO 2 netlists that the proof reads.

Earlier releases
----------------

Release 1.1's layouts carry the RTL of the freeze with the macro clock
gates. Release 1.2 added ``RANGE_ERROR`` to them as ECO 1, in the base
layers, and release 1.3 added spare islands to the routed ECO 1 layouts and
then ``GATE_ENABLE`` bit 5 as ECO 2, in metal on those spares. The register
level in ``ID[11:10]`` counts these changes, and the interface document
gives in section "Identification and releases" how software tells the
releases apart. The patches, stages, levels and records of the ECOs stand
at release 1.3's commit, 6f3f139 (``eco/README.rst``), and their run records
remain in ``runs/``.
