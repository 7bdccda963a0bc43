Interface of the JPP slice
==========================

The slice ``jpp_slice`` predicts j-particles for one cluster of force
pipelines. A loader fills its record store over the refill port, the host
sets the control registers over AXI4-Lite and sends predict requests, and the
slice answers each request with one predicted record every three core cycles
on the pred port. This document gives what is seen at the ports and
registers. The arithmetic of a predicted record is defined in the
specification (section "Arithmetic"), and the reference model in ``model/``
computes it bit for bit.

Clocks and cycles
-----------------

Every port except the AXI4-Lite port is timed by ``clk``, the core clock of
1066.7 MHz (0.9375 ns). The AXI4-Lite port is timed by the control clock of
533.3 MHz, which is ``clk`` passed in every other cycle. Release 2.1 also
serves a 1200 MHz grade (0.8333 ns, control clock 600 MHz), with the same
cycle counts and the port delays that the specification gives for it. The control clock
rises on the core edge that ends a core cycle in which ``ctrl_clk_en`` was
high, so ``ctrl_clk_en`` must alternate 1, 0, 1, 0 on successive core cycles
and is never held. All handshakes are of the valid/ready kind: a transfer
takes place at a rising edge of its clock at which both valid and ready are
high. Below, "cycle n" is the core cycle that ends with core edge n, and a
transfer "in cycle n" completes at the end of that cycle.

Every output is driven straight from a flip-flop.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1066.7 MHz. In shift mode the scan clock, 100 MHz.
   * - ``rst_n``
     - in
     - 1
     - core
     - Core reset, active low, synchronous.
   * - ``ctrl_rst_n``
     - in
     - 1
     - control
     - Control reset, active low, synchronous to the control clock.
   * - ``ctrl_clk_en``
     - in
     - 1
     - core
     - Enable of the control clock. Alternates every core cycle.
   * - ``refill_valid``
     - in
     - 1
     - core
     - A refill beat is offered.
   * - ``refill_ready``
     - out
     - 1
     - core
     - The slice takes a beat in this cycle.
   * - ``refill_index``
     - in
     - 11
     - core
     - ``{entry[8:0], third[1:0]}`` of the beat.
   * - ``refill_data``
     - in
     - 256
     - core
     - One third of a record (format below).
   * - ``req_valid``
     - in
     - 1
     - core
     - A predict request is offered.
   * - ``req_ready``
     - out
     - 1
     - core
     - The slice takes a request in this cycle.
   * - ``req_time``
     - in
     - 64
     - core
     - System time ``t_sys``, 64-bit fixed point in time LSBs.
   * - ``req_first``
     - in
     - 9
     - core
     - First entry of the range.
   * - ``req_last``
     - in
     - 9
     - core
     - Last entry of the range (inclusive).
   * - ``pred_valid``
     - out
     - 1
     - core
     - ``pred_data`` holds a predicted record in this cycle.
   * - ``pred_data``
     - out
     - 512
     - core
     - Predicted record (format below).
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     -
     - control
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``axi_wstrb[3:0]``, no PROT signals.
   * - ``scan_en``
     - in
     - 1
     - core
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - core
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - core
     - Scan chain outputs. They follow the last flop of each chain, so their
       value in functional operation is not specified.

Record format
-------------

A record is 768 bits, written as three 256-bit thirds over the refill port.
Third 0 holds the x dimension, third 1 the y dimension and third 2 the z
dimension.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of a third
     - Field
     - Format
   * - [63:0]
     - position
     - 64-bit two's complement fixed point, in grid steps
   * - [95:64]
     - velocity
     - IEEE binary32
   * - [127:96]
     - acceleration
     - IEEE binary32
   * - [159:128]
     - jerk
     - IEEE binary32
   * - [191:160]
     - snap
     - IEEE binary32
   * - [223:192]
     - crackle
     - IEEE binary32
   * - [255:224]
     - mass (third 0), ``t_j[31:0]`` (third 1), ``t_j[63:32]`` (third 2)
     - mass is IEEE binary32, ``t_j`` is the particle time in time LSBs

The derivatives are in grid steps per time unit to the power of their order.
The time unit is ``2^-TB`` time LSBs, where TB is the signed ``TIME_BASE``
register.

Predicted record format
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``pred_data``
     - Field
   * - [63:0], [127:64], [191:128]
     - predicted position x, y, z (fifth order), 64-bit fixed point
   * - [223:192], [255:224], [287:256]
     - predicted velocity x, y, z (fourth order), binary32
   * - [319:288], [351:320], [383:352]
     - predicted acceleration x, y, z (third order), binary32
   * - [415:384]
     - mass, copied bit for bit
   * - [447:416], [479:448], [511:480]
     - predicted jerk x, y, z (second order), binary32, in the final
       revision. Driven low in the base revision.

``pred_data`` keeps its last value while ``pred_valid`` is low. Before the
first record after power-up its value is undefined.

Refill port
-----------

A beat carries one third of one entry. ``refill_index[10:2]`` is the entry
and ``refill_index[1:0]`` the third. A beat whose entry is ``ENTRIES`` (384)
or above, or whose third is 3, is taken, dropped, and sets the sticky refill
error bit in ``STATUS`` at core edge h+1 for a beat taken in cycle h.

``refill_ready`` is registered. The slice buffers up to two beats and writes
one beat a cycle into the store, in any cycle in which the store row of that
beat is not being read. So the port takes a beat in nearly every cycle, and
``refill_ready`` falls only when the buffer is full.

A beat taken in cycle h is written into the store by the end of cycle h+4.
A predict request taken in cycle h+4 or later therefore sees the beat's data.
A record read before that may hold, for each of its three thirds, either the
old or the new contents. Because the particle time is split over thirds 1
and 2, such a record can carry a time that is neither the old nor the new
one, and its prediction is then made with that mixed time. The refill order
of the thirds of one entry is free.

Predict requests
----------------

A request names a range of entries ``req_first`` to ``req_last`` and the
system time ``req_time``. When the request is taken, the slice samples the
``RESIDENT_COUNT`` and ``TIME_BASE`` registers, and uses them for every
record of the request, whatever is written to them later.

A request is invalid if ``req_first > req_last``, or if ``req_last`` is at or
above the smaller of ``RESIDENT_COUNT`` and ``ENTRIES``. An invalid request is
taken, makes no record, and sets the sticky range error bit in ``STATUS``. The
first invalid request after that bit was clear is kept in ``RANGE_ERROR`` (see
"Range error register").

For a valid request taken in cycle 0, the slice reads entry ``req_first`` in
cycle 1 and each following entry three cycles after the one before, and
``pred_valid`` is high for the first record in cycle 26 and for each later one
three cycles after the one before. Records leave in index order. The latency
of 26 cycles is the same for every request that finds the pipeline free, and
the interval of three cycles is exact.

``req_ready`` is registered. Apart from reset, it is high in cycle c exactly
when no read of an earlier request takes place in cycle c-1 or later. So it
falls after a valid request is taken and rises again two cycles after the
last read of that request. A request that is offered as soon as
``req_ready`` rises is read three cycles after the last read of the one
before, so back-to-back requests stream with no gap and each sees the same
latency. At most one request is in the sequencer at a time, so no request
that has been taken waits behind a long range. After an invalid request,
``req_ready`` stays high.

Examples, with ``req_valid`` held high and valid single-entry requests: the
slice takes a request in cycles 0, 3, 6 and so on, and ``pred_valid`` is high
in cycles 26, 29, 32 and so on. With a request for entries 0 to 2 taken in
cycle 0, the reads are in cycles 1, 4 and 7, ``req_ready`` is high again in
cycle 9, and a second request taken in cycle 9 is read in cycle 10 and gives
its first record in cycle 35.

Control registers
-----------------

The registers are 32 bits wide at 12-bit byte addresses. Bits not listed read
as 0 and ignore writes. Address bits [1:0] are ignored, so a byte address
selects the register of its word. A word not listed reads as 0 and ignores
writes.
Every access gets the OKAY response. Byte lanes whose ``axi_wstrb`` bit is 0
are not written.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 48

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - [31:0], read only
     - 0x4A50_4980 (base), 0x4A50_5980 (final)
     - [31:16] 0x4A50, [15:13] layout generation (2), [12] revision (0 base,
       1 final), [11:10] register level (2), [9:0] ``ENTRIES``
   * - 0x004
     - ``RESIDENT_COUNT``
     - [9:0]
     - 0
     - Number of resident entries. A value above ``ENTRIES`` is stored as
       ``ENTRIES``.
   * - 0x008
     - ``TIME_BASE``
     - [7:0]
     - 0
     - TB, signed: the time LSB is ``2^TB`` time units.
   * - 0x00C
     - ``GATE_ENABLE``
     - [5:0]
     - 0x3F
     - [4:0] one bit for each datapath clock gate: [0] store capture, [1]
       refill data, [2] step unit, [3] Taylor lane, [4] output assembler. 1
       lets the gate follow its functional enable, 0 keeps that clock
       running. [5] the 18 macro clock gates: 1 lets each follow its macro's
       accesses, 0 keeps all 18 macro clocks running. No bit can stop a
       clock that has work, and none reaches the control clock. Bit 5 keeps
       its value through either reset alone (see "Macro clock gating").
   * - 0x010
     - ``STATUS``
     - [9:8] write 1 to clear, [1:0] read only
     - 0
     - [0] busy: 1 from the second core cycle after a valid request is
       taken to the cycle after its last record, and from the second core
       cycle after a refill beat is taken to the cycle in which the store
       writes it. An invalid request does not set it. [1] core in reset: set
       at the first core edge that samples ``rst_n`` low, cleared at the
       first that samples it high. [8] range error (sticky). [9] refill
       index error (sticky).
   * - 0x014
     - ``RANGE_ERROR``
     - [31:29], [24:16], [8:0], read only
     - 0
     - The invalid request that set ``STATUS`` bit 8: [8:0] its
       ``req_first``, [24:16] its ``req_last``. [29] a later invalid request
       was taken while bit 8 was set. [30] ``req_first`` was above
       ``req_last``. [31] ``req_first`` was not above ``req_last``, so
       ``req_last`` was at or above the smaller of ``RESIDENT_COUNT`` and
       ``ENTRIES``. Reads 0 while ``STATUS`` bit 8 is 0.

Identification and releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` tells software which registers exist and which layout it talks to.
The register level in [11:10] counts the register changes: level 0 has
neither ``RANGE_ERROR`` nor ``GATE_ENABLE`` bit 5, level 1 has
``RANGE_ERROR`` alone, and level 2 has both. The layout generation in
[15:13] is 0 for every release 1.x layout, 1 for release 2.0 and 2 for
release 2.1. The table gives the values that have been built or are being
built.

.. list-table::
   :header-rows: 1

   * - Release
     - Base
     - Final
     - Registers
   * - 1.0 and 1.1
     - 0x4A50_0180
     - 0x4A50_1180
     - level 0: 0x014 reads 0, ``GATE_ENABLE`` bit 5 reads 0 and ignores writes
   * - 1.2
     - 0x4A50_0580
     - 0x4A50_1580
     - level 1: ``RANGE_ERROR`` added in the base layers (ECO 1)
   * - 1.3
     - 0x4A50_0980
     - 0x4A50_1980
     - level 2: ``GATE_ENABLE`` bit 5 added in metal on spare cells (ECO 2)
   * - 2.0
     - 0x4A50_2980
     - 0x4A50_3980
     - level 2, with both ECOs written into the RTL and both revisions laid
       out again
   * - 2.1
     - 0x4A50_4980
     - 0x4A50_5980
     - level 2, the registers of 2.0 on a new layout that closes at 1200 MHz

Releases 1.3 and 2.0 have the same registers, latency and throughput, so
only the generation field tells them apart. Software must read it before it
applies any workaround for release 1.3's macro clock gating (bit 5 held at
0, which costs about 52 mW for every parked slice), because a 2.0 die lacks
the fault that the workaround is for. Release 1.x reads 0 in [15:13], so a
driver written for 2.0 reads the older dies correctly.

Every new layout takes a new generation, even where its registers do not
change. A workaround is written for a fault of one layout, such as a timing
miss or a wrong metal connection, and it must not be applied to another
layout that does not have the fault. Release 2.1 has a new clock tree, new
gates and hold buffers and moved pipeline stages, and 2.0 and 2.1 dies can
both be fitted to a 1066.7 MHz chip, so a driver that keyed a workaround on
generation 1 alone would otherwise apply it to every 2.1 die as well.

The speed grade is not visible in ``ID``. A 2.1 die is sorted by speed at
chip test, and its ``ID`` reads the same at 1200 MHz and at 1066.7 MHz.

The error bits live in the core clock domain. A write of ``STATUS`` with a 1
in bit 8 or 9 clears that bit in exactly one core cycle, the first core cycle
after the control edge that completes the write. An error in that same cycle
sets the bit again, so the bit reads 1 afterwards. An error is never lost,
whatever the phase of the control clock at which it happens.

The AXI4-Lite slave takes the write address and the write data in either
order or together, and answers with one write response for each pair. It
holds one write address and one write data. Apart from reset,
``axi_awready`` is high in every control cycle in which no write address is
held, and ``axi_wready`` in every one in which no write data is held. A
write completes at the control edge that raises its ``axi_bvalid``, the
first control edge after both its handshakes that ends a control cycle with
``axi_bvalid`` low. It takes a read address whenever no read response is
waiting. A read and a write in the same control cycle are both served, and a
read of a register that is written in the same control cycle returns the old
value. A register write that completes at the same core edge as the taking
of a predict request is not seen by that request.

Range error register
~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 8 says that a request failed but not which one. When the
resident count shrinks between two block timesteps, software needs the
failing range to send it again, and ``RANGE_ERROR`` keeps it. The register
follows bit 8. An invalid request taken in cycle n while bit 8 is clear sets
the bit at core edge n+1, and the register loads at the same edge, so the two
never disagree. While bit 8 stays set, a later invalid request leaves the
fields as they are and sets bit 29, which tells software that more than one
range failed and the others must be found by a rescan. Exactly one of bits 30
and 31 is set while bit 8 is 1. A request that has both faults sets bit 30.

A write of ``STATUS`` that clears bit 8 clears ``RANGE_ERROR`` at the same
core edge. It also clears what an invalid request taken after software's
read left there, so software reads and clears the register while it sends no
requests. An invalid request taken in the core cycle that ends with the
control edge completing the write has its error in the clearing cycle. Bit 8
then stays set, as described above, and the register takes the new request
with bit 29 clear. ``rst_n`` clears the register at the same edge as the
sticky bits, the second core edge that samples it low. ``ctrl_rst_n`` leaves
it, as it leaves them. Note that ``ctrl_rst_n`` sets the resident count to 0,
so every request after it fails until the count is written again, and the
first of them is kept if bit 8 is clear.

The fields are taken from the request sequencer's own registers in the cycle
after the accepting edge, when they still hold the request: ``last_entry``
holds ``req_last`` and ``next_entry`` holds ``req_first`` + 1 (modulo 512).
Bit 30 is ``next_entry`` - 1 above ``last_entry``, and bit 31 is its inverse.
The limit itself is not kept, since ``RESIDENT_COUNT`` may be written at the
accepting edge. Such a write is not seen by the request, so a count read
afterwards can allow a range that failed.

The register lives in the core clock domain and is read through the AXI read
path, as the sticky bits are. A read returns the value held in the core cycle
that ends with the control edge at which its read address is taken. A load at
that edge is not seen, and a load one core edge earlier is. Because control
edges fall on every other core edge, whether a read in the loading control
cycle sees the load depends on the phase. With control edges on the even
core edges, bit 8 clear, and a read address taken at edge 4:

- An invalid request taken in cycle 2 loads the register at edge 3, and the
  read returns the new value.
- An invalid request taken in cycle 3 loads the register at edge 4, and the
  read returns 0. A read taken at edge 6 returns the new value.

``STATUS`` is read by the same rule, so a read of bit 8 at edge 4 gives 1 in
the first case and 0 in the second.

Macro clock gating
~~~~~~~~~~~~~~~~~~

Each of the 18 store macros has a clock gate of its own, which passes the
core clock only in the cycles in which the macro is read or written.
``GATE_ENABLE`` bit 5 controls these gates together. At 1, its value after
power-up, every gate follows its macro's accesses. At 0, every gate is held
open through its test enable, so all 18 macro clocks run in every core cycle
and the store takes the clock power of an ungated store (about 52 mW at TT,
see the specification, section "Clocks, clock gating and resets"). The chip
enables follow the accesses either way, so every record, the latency of 26
cycles and the interval of three cycles are the same for both values.
``scan_en`` opens the gates in shift whatever bit 5 holds.

Bit 5 is written like bits [4:0], by a write of 0x00C with ``axi_wstrb[0]``
set, and it reaches the macro clock gates at the first core edge after the
control edge that completes the write. A macro clock edge at or before that
control edge still follows the old value.

Bit 5 keeps its value through ``rst_n`` alone and through ``ctrl_rst_n``
alone, however long either is held. It returns to 1 only at a control edge
that finds both resets active as the slice registers them. That is a control
edge E for which ``ctrl_rst_n`` was sampled low at the control edge before E
and ``rst_n`` was sampled low at the core edge before E. Power-up with both
resets held low together for their minimum length meets this. With control
edges on the even core edges and each reset held low for four core cycles:

- ``rst_n`` is sampled low at core edges 5 to 8 and ``ctrl_rst_n`` at control
  edges 6 and 8. Edge 8 finds ``ctrl_rst_n`` low at edge 6 and ``rst_n`` low
  at edge 7, so bit 5 is set at edge 8. Edge 10 finds ``rst_n`` high at edge
  9, so edge 8 is the only one.
- ``rst_n`` is sampled low at core edges 3 to 6 and ``ctrl_rst_n`` at control
  edges 6 and 8. Edge 8 finds ``rst_n`` high at edge 7, and no other control
  edge finds both low, so bit 5 keeps its value although both resets are
  sampled low at edge 6.
- Both resets are sampled low from edge 6 on. Bit 5 is set at edge 8 and at
  every later control edge until one of them is released.

Resets
------

Both resets are synchronous and active low. Each must be held low for at
least four core cycles, which for ``ctrl_rst_n`` is two control cycles. They
can be asserted alone or together, in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - the request sequencer, the refill buffer, every record in flight (one
       due in the cycle after the first core edge that samples ``rst_n`` low
       still leaves, and no later one), the sticky error bits,
       ``RANGE_ERROR``
     - the store contents, every other control register, ``GATE_ENABLE``
       bit 5
   * - ``ctrl_rst_n``
     - every control register except ``RANGE_ERROR`` and ``GATE_ENABLE`` bit
       5 to its reset value, any AXI transfer in progress (no response
       follows for it)
     - the store contents, the sticky error bits, ``RANGE_ERROR``,
       ``GATE_ENABLE`` bit 5, requests already taken (their records
       complete)

``req_ready`` and ``refill_ready`` fall at the first core edge that samples
``rst_n`` low, and a transfer on either port that completes at that edge is
discarded. ``req_ready`` also falls at the first core edge that samples
``ctrl_rst_n`` low, with the same rule, because a request needs the resident
count and the time base. The AXI ready outputs fall at the first control edge
that samples ``ctrl_rst_n`` low, and an AXI transfer that completes at that
edge is discarded. ``axi_bvalid`` and ``axi_rvalid`` are low from the next
control edge until a new transfer.

``refill_ready`` and ``req_ready`` rise again at the second core edge that
samples ``rst_n`` high. ``req_ready`` rises at the first core edge that
samples ``ctrl_rst_n`` high, but the resident count is then 0, so a request
is answered with a range error until the host writes the count again. The
AXI ready outputs rise at the second control edge that samples
``ctrl_rst_n`` high. Each ready rises at that edge unless the other reset,
or for ``req_ready`` after ``ctrl_rst_n`` a read of a request already taken,
still holds it low. While ``rst_n`` is low, the AXI port works, and
``STATUS`` bit 1 reads 1.

The two resets together set ``GATE_ENABLE`` bit 5 to 1 at the control edge
that finds both of them active, as described under "Macro clock gating".

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Refill beat and prediction of the same entry
     - A request taken 4 or more cycles after the beat sees it. Earlier, each
       third is old or new, as described under "Refill port".
   * - Refill beat and a read of the same store row in one cycle
     - The read goes first, the beat is written in a following cycle.
       Neither port waits for it beyond the buffer of two beats.
   * - Two refill beats for the same third of an entry
     - Written in the order taken. The later one remains.
   * - Back-to-back predict requests
     - Taken one at a time as described under "Predict requests". Records
       leave in the order of the requests.
   * - Write taken while a write response waits
     - Held. It completes at the control edge after that response is taken,
       and no further address or data is taken until then.
   * - AXI read and write together
     - Both served. A read of the register being written returns the old
       value.
   * - Register write and request taken at the same edge
     - The request uses the old value.
   * - Sticky error and its clearing write in the same core cycle
     - The error wins and the bit stays set.
   * - Invalid request taken at the control edge that completes a write
       clearing ``STATUS`` bit 8
     - Bit 8 stays set, and ``RANGE_ERROR`` holds the new request with bit
       29 clear.
   * - Invalid request while ``STATUS`` bit 8 is set
     - ``RANGE_ERROR`` keeps its fields and sets bit 29. Two invalid requests
       in successive cycles meet this way, since ``req_ready`` stays high
       after an invalid request.
   * - Invalid request and a ``RESIDENT_COUNT`` write at the accepting edge
     - The request is checked against the old count. ``RANGE_ERROR`` has no
       count field, so bit 31 can be set for a range that the new count
       allows.
   * - Read of 0x014 and a load of ``RANGE_ERROR``
     - A read whose address is taken at the loading edge returns the value
       before the load. One taken a core edge later returns the new value.
   * - Read of 0x014 and ``rst_n``
     - The register clears at the second core edge that samples ``rst_n``
       low. A read whose address is taken after that edge returns 0 until a
       new invalid request is taken. The AXI port keeps working.
   * - Read of 0x014 and ``ctrl_rst_n``
     - The register is kept. A read whose address is taken at the first
       control edge that samples ``ctrl_rst_n`` low is discarded, and a read
       after the AXI ready outputs rise returns the value held.
   * - Transfer in the cycle in which its reset is first sampled low
     - Discarded, as if the ready had been low.
   * - Predict request while the core is in reset
     - Not taken: ``req_ready`` is low.
   * - Gate enable written while records are streaming
     - No effect on the records. Only the power changes.
   * - ``GATE_ENABLE`` bit 5 cleared or set while a macro access is under
       way
     - The access completes as usual. The gates take the new value at the
       core edge after the control edge that completes the write, and the
       chip enables still follow the accesses, so no read or refill write
       changes.
   * - ``rst_n`` alone, or ``ctrl_rst_n`` alone, while bit 5 is 0
     - Bit 5 stays 0, and the macro clocks run on through the reset.
       ``ctrl_rst_n`` sets bits [4:0] to 1, so ``GATE_ENABLE`` then reads
       0x1F.
   * - ``rst_n`` and ``ctrl_rst_n`` overlapping
     - Bit 5 is set at each control edge that finds both registered resets
       active, and at no other. Resets whose low samples overlap at the
       ports without such an edge leave it as it is.
   * - Write of bit 5 and the first control edge that samples ``ctrl_rst_n``
       low
     - A write completed at that edge sets bit 5, which the reset then keeps,
       while bits [4:0] return to 1. A write whose address or data handshake
       falls on that edge is discarded, and bit 5 keeps its old value. No
       write completes while the registered control reset is active.
