Respin of both revisions (release 2.0)
======================================

Release 2.0 lays both revisions out again from the 2.0 RTL (commit dc95af0)
with the flow of commit 5de0657: release 1.1's floorplan, pin, macro and grid
scripts unchanged, and the spare islands placed after the first global
placement. The layouts are ``base_run18`` and ``final_run10``. Sign-off ran
on them as ``base_signoff_9`` (base, without ``--record``: every check
passed but ``record``, whose file still held release 1.3's figures),
``final_signoff_5`` and ``base_signoff_10`` (both with ``--record``), and the
own checks ran on each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - synthesized cells (release 1.1 / patched release 1.3 copy)
     - 71,223 (71,630 / 72,759)
     - 84,441 (80,717 / 81,041)
   * - starting utilization after the scan swap
     - 49.03%
     - 56.40%
   * - with the spares' sites counted
     - 49.8%
     - 57.2%
   * - placed cells at sign-off
     - 92,044
     - 103,619
   * - setup at SS, hold at FF (sign-off)
     - +2.2 ps, +7.3 ps
     - +16.0 ps, +7.8 ps
   * - setup at SS, hold at FF (the flow's finish stage)
     - +3.7 ps, +5.6 ps
     - +10.4 ps, +6.6 ps
   * - skew over registers and macros (own check, worst mode and corner)
     - 51.3 ps
     - 69.3 ps
   * - port skew (sign-off)
     - 33.9 ps
     - 42.7 ps
   * - SLVT share
     - 26.8%
     - 25.6%
   * - static IR drop (sign-off)
     - 0.24%
     - 0.27%
   * - router violations
     - 0
     - 0

Release 1.3's patched copy synthesized to 1,129 (base) and 324 (final) more
cells than release 1.1's tree. The 2.0 RTL gives 407 fewer (base) and 3,724
more (final), mostly buffers, inverters and LVT cells, so synthesis's own
spread outweighs the ECO logic. The final revision therefore starts above
the 54 to 56% aimed at.

Spares
------

.. image:: images/base_spares_2_0.png

The routed base layout with its 1,660 spare cells in yellow; the final
revision is ``images/final_spares_2_0.png``, and a view of one island of each
is ``images/<revision>_spares_zoom_2_0.png`` (``make spare-images``).

The plan (``scripts/spare_islands.py``) ran on ``5_scan_stitch.def``. On
that global placement 501 cells (base) and 493 (final) stood on macros, and
an island planned for each such stray had landed on a macro in the first
trial, 81 islands in all. They are left out of the cover now, since
legalization takes them to the macros' edges, and each signal pin counts as
a cell, since the port buffers come after the plan. Seven port buffers on
the east edge lay 26 to 31 um from every spare before the pins were
counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - islands (register island ``r0`` and the standard mix)
     - 64
     - 64
   * - spare cells: gates and flops, ties
     - 1,660: 1,352, 308
     - 1,662: 1,352, 310
   * - share of the standard cells at sign-off
     - 1.84%
     - 1.63%
   * - area of the spares
     - 173.1 um2
     - 173.2 um2
   * - farthest standard cell from a spare gate or flop
     - 23.1 um
     - 21.3 um
   * - spare flops and gates within 25 um of all eight ``GATE_ENABLE`` and ``STATUS`` flops
     - 2, 27
     - 2, 27
   * - tie nets, inputs on each (least, mean, most)
     - 244: 1, 13.2, 18
     - 246: 1, 13.1, 18
   * - spares moved, resized, lost or added after ``5_spare``
     - 0
     - 0

The spares are FIRM from ``5_spare`` on. Placement repair found their tie
nets dont_touch and left them, the detailed placer and the tree builder
moved none, and the scan stitch and the chain reorder took none: 65 spare
flops lie outside the 16 chains, which cover all 12,626 (base) and 13,657
(final) scan flops. ``spare-check`` compares every spare of ``9_final.def``
with ``5_spare.def`` and fails on any change, as its negative runs show
(moved and resized spares among them).

Worst paths and their hold pads
-------------------------------

The worst ten setup paths of base at SS, from ``make setup-pads`` on
sign-off's own extraction. A hold pad is a buffer that hold repair inserted
(``hold<N>``); for each, the hold path through it at FF gives the endpoint
that it serves and that path's slack now, in the functional and the shift
mode.

.. list-table::
   :header-rows: 1

   * - Setup slack
     - Start, end
     - Hold pads
     - Hold slack through each pad at FF
   * - 2.2 ps
     - ``refill_valid`` to ``u_refill_gate.u_icg``
     - 0
     - 
   * - 7.9 ps
     - ``req_last[6]`` to ``u_refill_writer.slot_valid[0]``
     - 3
     - +60.8, +67.1, +55.7 ps (shift 0.6 ps less)
   * - 10.9 ps
     - ``req_first[8]`` to a store address flop (row 0, third 1)
     - 3
     - +60.2, +83.1, +96.6 ps
   * - 23.2 ps
     - ``req_first[3]`` to ``u_request_sequencer.next_entry[7]``
     - 2
     - +63.7, +84.6 ps
   * - 24.8 ps
     - ``req_first[8]`` to ``u_record_store.reading``
     - 4
     - +60.2, +83.1, +95.8, +95.8 ps
   * - 24.9 ps
     - ``req_first[8]`` to ``u_request_sequencer.reading``
     - 4
     - as above
   * - 25.1 ps
     - ``req_last[6]`` to ``u_request_sequencer.req_ready``
     - 4
     - +60.8, +67.1, +53.8, +53.8 ps
   * - 26.3 ps
     - ``u_taylor_lane.u_velocity.far_subtract`` to ``u_velocity.sum[40]``
     - 0
     - 
   * - 26.4 ps
     - the same start to ``u_velocity.sum[38]``
     - 0
     - 
   * - 26.5 ps
     - ``u_step_unit.c1_7[3]`` to ``u_step_unit.u_third.full[59]``
     - 0
     - 

Release 1.1's worst setup path (``req_last[7]`` to a store address flop)
carried three pads and 117 ps; in 2.0 the like path (row 3 above) carries
three and leaves 10.9 ps. The pads stand on the request port nets, which
reach the sequencer's and the store's registers on short paths as well as
long ones. The likely reason is the port budget: the ports' minimum input
delay is 0 at the mean clock arrival, so a flop clocked later than the mean
needs hold delay on those nets, and the pads then sit on the long paths too.
Each pad's own hold path now keeps +54 to +97 ps at FF, so the chains of two
to four pads are longer than hold needs on sign-off's extraction. Hold
repair inserted them at the clock and route stages on the flow's estimates,
with its margin, and they stay in the routed layout; pruning them was not
tried. The worst
path of all, ``refill_valid`` into the refill clock gate, carries none.
In the final revision none of the worst ten setup paths carries a pad: they
are register-to-register paths of the Taylor lane (the jerk term among them)
and the step unit, at +16.0 to +19.1 ps, and its request port paths keep
more.

The worst hold paths of both revisions at FF (sign-off's ``hold.rpt``) carry
no pad. In base they are the scan inputs of Taylor lane flops fed by their
chain neighbour (+7.3 to +7.9 ps), and in the control domain the AXI read
data and register flops (+18.2 ps and up).

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - inserted at the clock stage, route stage
     - 1,085, 2,675
     - 1,421, 1,754
   * - total, against the limit
     - 3,760 of 4,179
     - 3,175 of 4,716

By the class of endpoint that they serve (base, ``make hold-classes`` on
the routed netlist at FF): macro write data 949, macro address 45, macro
chip and write enables 7, scan inputs 586, register data inputs 2,121,
output ports 15, and 29 in shared or untimed classes, 3,752 in the netlist.

Power
-----

From ``make power-table`` at TT, the macros at their view (estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - parked slice (idle window), limit 6 mW
     - 3.91 mW
     - 3.92 mW
   * - full load, limit 66 mW base, 72 mW final
     - 58.30 mW
     - 64.50 mW
   * - idle standard-cell power against full load, limit 15%
     - 3.0% (1.59 of 52.88 mW)
     - 2.7% (1.60 of 59.06 mW)

Channel X
---------

The cause of channel X's overflow is found, and the fix that it points to
costs more setup than the block has; the record "Channel X overflow of the
base revision" gives both, with the first global route's overflow by
channel before and after each of six trials.

Not checked
-----------

- The spares' reach is measured centre to centre; a spare's pins were not
  checked for access beyond the router's own routing of the tie nets.
- Only base's worst setup paths were read pad by pad.
- Pruning the surplus hold pads and lowering the final revision's starting
  utilization were not tried.
