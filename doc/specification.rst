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
the record store, the physical plan, the ECO of release 1.2, and the spare
cells and ECO of release 1.3.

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
Up to ECO level 1 they have no ``GATE_ENABLE`` bit, because they follow the
access alone and so can never stop a clock that has work, and the register
map stays as it is. ECO level 2 adds one bit for all 18, which can only hold
them open (section "ECO 2"). They do not open during reset, because no flop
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
report, a review or a failing test. The macro clock gates of release 1.1
(commit 3bf8ee9) are such a change: the power table in "Integration of the
JPP slice" (section Power) showed that the macros' clock power was most of a
parked slice's power. They are the only change to ``rtl/`` since the freeze.

The range error register of release 1.2 (``RANGE_ERROR``) lifts the freeze
once more, for a need of the chip's software rather than a fault. ``STATUS``
bit 8 says that a request failed, and when the resident count shrinks
between block timesteps, software must know which request it was to send
that range again. The change is one read-only register and the ECO level in
``ID``. It is made as a patch (``eco/eco1.patch``) that make applies to a
copy of the release tree under ``build/eco1``, so ``rtl/`` and release 1.1's
layouts stay as they are, and make still rebuilds those layouts to the same
DEF files. Its build and targets are given below, in section "ECO 1".

``GATE_ENABLE`` bit 5 of release 1.3 lifts the freeze a third time, for a
risk in the macro clock gating rather than a failing test (section "ECO
2"). It is a second patch, applied after ECO 1, and it is made in metal on
the spare cells of section "Spare cells".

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
   * - request to first predicted record
     - 32 cycles
     - testbench figure ``latency_cycles``
   * - interval between records
     - 3 cycles
     - testbench figure ``cycles_per_record``

ECO 1
-----

Release 1.2 is ECO level 1 (``ID[11:10]`` = 1, so ``ID`` reads 0x4A50_0580
in the base revision and 0x4A50_1580 in the final one). It adds the register
``RANGE_ERROR`` at 0x014, which keeps the first invalid request, as the
interface document states in section "Range error register". Both revisions
ship and their register maps must agree, so the change is made as a
functional ECO on release 1.1's routed layouts of both revisions
(``base_run17`` and ``final_run9``) rather than by a new layout run.

make applies ``eco/eco1.patch`` to a copy of the tree under ``build/eco1``
and synthesizes that copy with the release's settings. The ECO stage
(``flow/eco1.tcl``) opens each revision's release 1.1 ``9_final`` database and
takes from the new netlist only the cones that differ: the new registers, the
fan-in of changed registers and outputs, the read select and the ``ID``
constants, matched by register name. Gates that no longer drive anything are
removed. New cells are legalized in free sites beside their drivers and
loads with every other cell locked. Only the nets whose pins changed lose
their wires and are routed again, and the result is finished with the same
fill, checks and views as ``9_final``.

The RTL adds 21 flops (the two 9-bit fields and bits 29 to 31), and about 110
cells are expected in all, in the sequencer, the status unit and the control
registers. Most of its choices follow from the release layout that it lands
on:

- The fields and both cause bits are formed in the cycle after the accepting
  edge from the sequencer's own registers, ``next_entry`` and ``last_entry``,
  and not from the request ports. The nets of ``req_first[8:0]`` and
  ``req_last[8:0]`` start the worst setup path of the base revision
  (``req_last[7]`` to a store address flop, +15.2 ps at SS), and a new load
  on them would have them rerouted.
- The new flops are on the ungated core clock, as the sticky bits are, and
  each joins the nearest leaf whose gate ancestry is that of the sticky bits.
  The register loads at a single edge, and an invalid request opens no
  gate, so a flop on a control clock leaf or behind a datapath gate could
  miss it. The tree gets no new buffer, so the load added to each leaf is
  budgeted against the skew left under 80 ps, which is 22.6 ps in the base
  revision and 27.3 ps in the final one.
- The new flops are scan flops, stitched into the chain whose clock leaf is
  nearest. There are still 16 chains with their ends at the frozen pins, and
  a chain that gains an odd number of flops changes its polarity at
  ``scan_out``.
- The 32 ``axi_rdata`` flops are already in the release 1.1 netlists, so the
  read select needs no new output flop. The cells that drove constant data
  into the bits that read 0 in every register of release 1.1 are removed.
- Timing and hold repair read sign-off's parasitics of the release layout
  and keep every cell and net of the start layout, so they can only size the
  new cells and insert buffers and hold cells on the new nets. Hold is looked
  at only on the endpoints of the changed cones. A repair of the whole layout
  pads endpoints that already meet hold and resizes cells of the start
  layout, as the run in "ECO stage on the base layout" shows (260 buffers, 23
  resized cells and 669 rerouted nets on a layout with nothing to fix).
- A start net that the patch taps gets a single buffer beside its driver,
  which drives the new loads, so that no path of the start layout slows down.

Each ECO'd revision is signed off with ``signoff/jpp_slice_eco1.toml`` (name
``jpp_slice_eco1-<revision>``). It has the limits and revision file of
release 1.1, the patched copy's design and netlist, and a ``[frozen]`` table
against that revision's release 1.1 ``9_final``: ports, pins, pin order,
outline, the supply-only layers V7 to M9, the placement (only the named cells
that the patch replaces may go) and the clock tree (the new flops listed as
added sinks). ``make signoff`` signs off both ECO'd revisions together with
the other levels (section "Targets of release 1.3"). The patched testbench
keeps every run of the released one, adds the run ``range_error``, and must
fail on release 1.1's netlist.

The ECO'd revisions have these targets. Power is taken at TT with the macros
by their view, and its limits are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Limit
     - Check
   * - sign-off of ``jpp_slice_eco1-<revision>`` under release 1.1's limits,
       both modes, every corner
     - SIGNOFF PASS
     - ``make signoff``
   * - cells of the start layout moved or resized
     - 0
     - ECO stage, sign-off ``[frozen]``
   * - nets rerouted (about 1% of the 98,386 nets of the base layout)
     - 1,000
     - ECO stage, sign-off ``[frozen]``
   * - request port nets ``req_first[8:0]`` and ``req_last[8:0]``
     - untouched
     - ECO stage
   * - skew over every core-clock sink (new flops and macro clock pins
       included), every corner and mode
     - 80 ps
     - ``skew-check``
   * - request to first predicted record
     - 26 cycles
     - testbench figure ``latency_cycles``
   * - interval between records
     - 3.0 cycles
     - testbench figure ``cycles_per_record``
   * - parked slice
     - 6 mW
     - ``make power-table``
   * - full load
     - 66 mW base, 72 mW final
     - ``make power-table``
   * - coverage of the patched copy
     - 90%
     - sign-off ``coverage``
   * - mutants caught in the patched copy
     - 85%
     - sign-off ``mutants``

Spare cells
-----------

Release 1.3 adds spare cells to the ECO'd layout of each revision, so that
later changes can be made in metal alone. The spare stage starts from
``10_eco`` of release 1.2, keeps every cell of it in its place and size, and
puts islands of unused cells into sites that held fill. Its result is the
database ``11_spare``, signed off as ``jpp_slice_spare-<revision>``. The
cell layers of ``11_spare`` are the base layers of every later ECO of the
block.

An island holds the cells for the fixes that a metal ECO of this block
needs:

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

Most islands have the standard mix. One island, the register island, is
placed beside the ``GATE_ENABLE`` and ``STATUS`` flops at the west end of
the band and holds enough for one register fix. The gates and flops are RVT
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
   * - ``NAND2x1``
     - 3
     - 5
   * - ``NOR2x1``
     - 3
     - 5
   * - ``AOI21x1``
     - 2
     - 3
   * - ``OAI21x1``
     - 2
     - 3
   * - ``AOI22x1``
     - 2
     - 2
   * - ``OAI22x1``
     - 2
     - 2
   * - ``INVx2``
     - 3
     - 4
   * - ``BUFx2``
     - 1
     - 1
   * - ``BUFx6f``
     - 2
     - 2
   * - gates and flops
     - 21 (50 inputs)
     - 29 (69 inputs)
   * - ``TIELOx1``, one for every 20 inputs or part of it
     - 3
     - 4
   * - ``TIEHIx1``
     - 1
     - 1

The register island is centred on the mean position of the ``GATE_ENABLE``
and ``STATUS`` flops. The other centres come from a greedy cover of the
standard cells on a 1 um grid. Each step puts an island on the bin with the
most uncovered standard cells within 18 um (Manhattan), then counts every
cell within 22 um of that centre as covered, and the register island covers
its own 22 um in the same way. The cover stops when no cell is left.

Each gate and flop of an island takes the nearest free place to the island
centre. A place is clean when no held M2 lies over the cell or within 80 nm
of its sides. A flop always needs a clean place, because it has M2 inside.
Another cell without a clean place within 16 um takes the nearest place
where every one of its pins keeps at least two M2 track points clear of held
M2. We need those track points because the tie nets, and later every ECO
net, are routed with all other wires held. The fill is placed again around
the islands.

Every input of a spare, the flop's clock pin included, is tied to a low tie
of its own island. The island's cells are split by place into one group for
each low tie (one tie for every 20 inputs, 17 on average and at most 43 in base), and each tie takes the free place
nearest the middle of its group, so that the tie nets stay short. Outputs
are left open, and the high tie drives nothing until an ECO uses it. The
spare cells and their tie nets are marked dont_touch. The names are
``spare_<island>_<kind>_<n>``, with the register island ``r0`` and the
others ``i01`` onwards (for example ``spare_i07_nand2_2`` or
``spare_r0_flop_1``), and the tie nets are ``spare_tie_<island>_<n>``.

On a routed database the router moves neighbouring wires and clock trunks
as well as the nets it is given, whatever their wire type or dont_touch.
The tie nets are therefore routed in a scratch session read from the placed
DEF, in which every other net keeps its wiring as special wiring, and they
are kept on M2 and M3. On M4 the register island's ties ran beside two nets
of the base revision's worst setup path and took 1.2 ps from it. Their
wiring is then spliced into the layout's DEF, which is read back and
finished as ``11_spare`` with the same fill, checks and views as ``10_eco``.
The stage lists the nets whose wiring differs from ``10_eco``, clock nets
apart. It fails on a clock net that differs, on any other differing net
that is not a tie net, and on a cell of ``10_eco`` that was moved, resized,
or removed without being fill.

Besides the reach and share in section "Targets of release 1.3", the spare
check (``scripts/spare_check.py``) holds each layout to two rules. At least
two spare flops and 25 spare gates lie within 25 um of every
``GATE_ENABLE`` and ``STATUS`` flop. Every spare input is driven by a low
tie of its own island, and no spare output has a load.

The spare stage of the base revision placed 55 islands with 1,384 spare
cells (1,163 gates and flops, 221 ties) on 166 tie nets, 1.57% of the 87,964
standard cells of ``10_eco``, and the farthest standard cell lies 18.4 um from a spare
gate or flop. The stage of the final revision placed 59 islands with 1,484
spare cells on 178 tie nets.

Once a spare level is signed off, the sha256 of its routed DEF is recorded,
and make fails when a rebuild of ``11_spare`` gives another DEF. The spare
stage is not changed after that, because wafers carry these islands and
every later ECO must start from the same database.

ECO 2
-----

Release 1.3 is ECO level 2 (``ID`` reads 0x4A50_0980 in the base revision
and 0x4A50_1980 in the final one). It adds ``GATE_ENABLE`` bit 5, which
controls the 18 macro clock gates together, as the interface document
states in section "Macro clock gating".

The macro clock gates of release 1.1 have no software bit. Their enable
starts at a register one cycle ahead of the access, the macros' timing
rests on a view that is typical only, and the gated macro clock pins carry
a 16 ps hold guard for a gap between the flow's extraction and sign-off's
(run record "Extraction gap at the gated macro clocks"). If silicon shows
a fault in this gating, software clears bit 5 and the macro clocks run
freely, as in release 1.0. The price is release 1.0's macro clock power,
about 52 mW more per slice at TT by the view.

Bit 5 reaches each macro gate through its test enable, which becomes
``scan_en`` OR NOT bit 5. The chip enables and the shift path are
unchanged, so every record, the latency of 26 cycles and the interval of
three cycles a record are the same for either value. The flop of bit 5 is
on the control clock like the other ``GATE_ENABLE`` bits. It keeps its
value through either reset alone and returns to 1 only at a control edge
that finds both registered resets active.

The change is made on ``11_spare`` of each revision from spare cells alone.
No cell is added, moved, resized or removed, fill included. The mapping
follows these rules:

- A spare that the ECO uses leaves its tie net.
- The test enable pins of the 18 macro gates leave the scan enable net for
  the new OR term.
- An ``ID`` bit that changes is rewired to a net that another read term
  already carries, where one exists.
- The new flop joins the nearest control clock leaf that feeds the other
  ``GATE_ENABLE`` bits, and the scan chain of that leaf.
- The net to the 18 gates is buffered by spare buffers. Each channel has a
  launching buffer beside the cone's output and one buffer amid its six
  gates, with a repeater halfway on a branch longer than 150 um.
- Only the nets whose pins changed are routed, in a scratch session with
  every other net held, and spliced in as in the spare stage.

The cones that differ from the spare layout's netlist are found as in ECO 1
and then mapped by synthesis onto the spare kinds alone (NAND2, NOR2, AOI21,
OAI21, AOI22, OAI22, INVx2 and the buffers), with every other cell barred.
Each mapped gate takes the nearest free spare of its kind beside its
sources, so that the strong buffers drive the long wires, and the stage
fails and names the kind when the islands have none left. The new flop is
the spare flop nearest the ``GATE_ENABLE`` flops. Start cells that the
rewired pins leave without a load stay in place with their outputs open. The
OR term reads ``scan_en`` from a leaf of its buffer tree, as the other loads
do. Neither changed ``ID`` bit is carried by a start net, because the read
data flops hold their value through a feedback term, so both take gates.

Targets of release 1.3
----------------------

The two new levels of each revision have these targets. Power is taken at
TT with the macros by their view. Reach is measured from centre to centre
(Manhattan), and the share of spare cells counts the ties against the
standard cells of ``10_eco``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - Spare level, both revisions
     - ECO 2 level, both revisions
   * - sign-off, both modes, every corner, under the same limits
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - cells added, removed
     - spares added, fill alone removed
     - 0, 0
   * - nets rerouted
     - at most 300
     - at most 300
   * - clock nets rewired
     - none
     - the new flop's leaf only
   * - setup at SS, hold at FF
     - release 1.2's figure within 1 ps
     - at least 0, with the change given in the ECO record
   * - skew over every core sink, macro clock pins included
     - at most 80 ps
     - at most 80 ps
   * - spare cells
     - 1 to 2% of the placed standard cells, every standard cell within
       25 um of a spare gate or flop
     - every cell used is a spare, listed in the ECO record with its
       distance from its loads
   * - parked slice, full load
     - release 1.1's limits (6 mW, 66 mW base, 72 mW final)
     - the same with bit 5 at 1, and the figures with bit 5 at 0 reported
   * - latency, interval between records
     - 26 cycles, 3.0 cycles
     - the same with bit 5 at 0 and at 1
   * - coverage, mutants caught
     - as release 1.2
     - 90% and 85% of the patched copy

``make signoff`` signs off all eight levels: both revisions of release 1.1,
both ECO 1 levels, both spare levels and both ECO 2 levels. It also checks
the routed DEF files of ``9_final``, ``10_eco`` and ``11_spare`` against
their recorded sums. For a working run, ``SIGNOFF_LEVELS`` selects fewer
levels.
