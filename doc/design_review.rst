Design review
=============

The plan of the slice was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show. A
second review of the plan followed later with three more cases. The plans
of release 1.1 (macro clock gating and hold recovery) and release 1.2 (ECO 1,
the range error register) were reviewed as well, the latter together with
the released interface document. The changes of release 1.3 (spare cells
and ECO 2), release 2.0 (the ECOs in the RTL and a respin) and release 2.1
(the 1200 MHz grade) have sections of their own at the end. The plan was
fixed as below, and each fix has a test or run that covers it. Test names are the
testbench runs (``+test=NAME``) unless said otherwise. For release 1.2 they
are runs of the patched testbench, which sign-off's gate-level simulation
of ``jpp_slice_eco1-<revision>`` runs on the ECO'd netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``rst_n`` first sampled low at edge k: the registered reset reaches the
       ready flops only at k+1, so a request or refill beat taken at k+1 is
       lost with no error. On the AXI side an accepted write never gets its
       response.
     - serious
     - The ready flops also take the reset port, so each ready falls at the
       first edge that samples reset low. A transfer completed at that edge is
       discarded, as the interface document states.
     - ``reset_core``, ``reset_ctrl``, ``reset_both``: reset placed in each
       cycle around each handshake, and an access in the first cycle after
       reset
   * - R2
     - A software bit on the control clock gate stops ``ctrl_clk``, and the
       AXI port and ``ctrl_rst_n`` then hang. Clearing the lane's bit in a
       stream freezes the lane while ``pred_valid`` pulses.
     - serious
     - The control clock gate has no software bit. A datapath bit can only
       force its gate open, and every gate opens while the core reset is
       active.
     - ``gates``; four-state reset simulation (no control output unknown
       after reset); gating unit bench (each gated clock stops with its bit
       set and runs with it clear)
   * - R3
     - With ``req_ready`` high while the queue is empty, a request taken
       behind a 384-entry range waits about 1,150 cycles.
     - serious
     - ``req_ready`` is high only when no read of the running request is
       left (see case S1 for the exact cycle).
     - ``latency``: latency of every request, ``FIGURE latency_cycles``
   * - R4
     - Control edges fall on every other core edge, so a one-cycle core
       error strobe can be missed by control-side sticky bits, and a clear
       seen for two core cycles wipes an error set between them.
     - serious
     - The sticky bits live in the core domain and are read through the AXI
       read path. A clear acts in exactly one core cycle and an error in
       that cycle wins.
     - ``errors``: an error in each control phase and in the clearing cycle
   * - R5
     - A resident count of 448 with ``ENTRIES`` at 384 lets a request read
       rows that do not exist and send 64 undefined records.
     - serious
     - A written count above ``ENTRIES`` is stored as ``ENTRIES``, and the
       range check uses the smaller of the two.
     - ``errors``: count written as 385, a request reaching entry 384
   * - R6
     - With channels X and Z nearly empty, the south band would hold 78% of
       its area in cells, and 74 to 85% in the final revision.
     - serious
     - Channels X and Z hold their dimension's capture, row select, delay
       line part and macro hold buffers, and are widened. The floorplan
       check reports each region's density.
     - floorplan check in CI; placement run records
   * - R7
     - The predicted-record bus drives about 250 um of wire, 43 fF with the
       receivers, not 10 fF, so 112 ps of the output budget were hidden.
     - serious
     - ``pred_*`` loads 45 fF in the limits, and its output flops get strong
       drivers next to the pins.
     - sign-off timing and electrical checks on the outputs
   * - R8
     - The locked cell bar is twice the planned count, so a netlist of
       144,000 cells passes the size check.
     - serious
     - None. The bar only catches a broken synthesis. The size target is the
       trial count, reported in the README against 48,000.
     - trial synthesis record
   * - M1
     - M6 and M8 are both horizontal, so the mesh reached the lower grid
       only where straps lay over each other.
     - minor
     - Short M7 straps where M6 meets M8.
     - sign-off grid and IR drop
   * - M2
     - The control clock gate samples ``ctrl_clk_en`` near the root, earlier
       than the mean register arrival that the budget counts from.
     - minor
     - The gate is placed near the west pins.
     - sign-off gating check
   * - M3
     - A record read between the refill beats of thirds 1 and 2 carries a
       time that is neither old nor new.
     - minor
     - Stated in the interface document as the outcome.
     - ``refill_during_prediction`` against the mixed-thirds vectors
   * - M4
     - ``refill_ready`` decided without the read of the same cycle needs a
       second buffer entry.
     - minor
     - The refill buffer holds two beats and ``refill_ready`` is
       registered.
     - ``refill_during_prediction``: refill at full rate into the row being
       read
   * - M5
     - The base revision's constant jerk outputs fail the structure check,
       and shift hold is not repaired if the flow holds ``scan_en``.
     - minor
     - An allowance for the base revision alone, and the flow's constraints
       leave ``scan_en`` free.
     - sign-off structure check; shift-mode hold
   * - M6
     - The plan did not say when dt wraps or on which edge ``ctrl_clk``
       pulses.
     - minor
     - Both stated in the specification.
     - model self-tests (wrap at 2^63); ``axi`` and every run's clock
       assertion
   * - S1
     - A three-entry request taken in cycle 0 reads in cycles 1, 4 and 7.
       If ``req_ready`` rose once two reads were left, a request taken in
       cycle 2 could first read in cycle 10 and give its first record in
       cycle 35, 33 cycles after it was taken.
     - serious
     - ``req_ready`` rises two cycles after the last read of the running
       request, so the next request reads three cycles after it and every
       request sees 26 cycles.
     - ``latency``: a three-entry range followed at once by another request
   * - S2
     - Opening every gate during reset would also open the control clock
       gate, so ``ctrl_clk`` would run at the core rate while
       ``ctrl_rst_n`` is low, faster than it is timed.
     - serious
     - The control clock gate takes only ``ctrl_clk_en`` (and the scan
       enable). Its reset exemption is stated in the specification.
     - constraints and sign-off timing; ``reset_ctrl``
   * - S3
     - The plan did not say when a refilled entry becomes visible to a
       request, and with an extra register stage the answer moves by a
       cycle.
     - serious
     - A request taken four or more cycles after a beat sees it. The store
       has no extra write register, and the figure covers a wait behind an
       older beat and behind a read.
     - ``refill_during_prediction``: a request exactly four cycles after
       the last beat
   * - R9
     - A parked slice was given as 91.9 mW at TT: 1.9 mW of standard cells,
       54.0 mW of the macros' view and 36.0 mW of the 2.0 mW a macro that
       the specification fixes for the static drop analysis. Each macro was
       charged twice, and with the macro clocks gated the view gives about
       4 mW, so the release's expectation of about 40 mW could not be met.
     - serious
     - The power table's totals take the view's macro power, marked as an
       estimate, and the drop analysis's load of each macro (view plus
       2.0 mW) stands in a column of its own.
     - ``make power-table``, which fails when a total is not the sum of its
       parts; the tables of release 1.0 and 1.1 in the integration notes
   * - R9a
     - The final revision had about 11 ps of the 80 ps skew limit left, and
       the smallest gate drives the macro's 25 fF clock pin with a slew
       beyond the view's 227 ps.
     - minor
     - The macro gates are ``ICGx4`` (about 100 ps of slew at SS by
       Liberty), and the tree builder balances the gated macro pins.
     - ``skew-check``, which also reads the slew at the macro clock pins
   * - R9b
     - No result depends on a macro's ``ce_in`` being low outside its
       accesses, so a gate tied open passes the unchanged testbench.
     - minor
     - The gating unit bench asserts that each macro clock pulses in every
       access cycle and in no other.
     - ``make unit``: the gating bench and ``gating_macro_mutant``
   * - R9c
     - The rules that every gate opens in reset and that each datapath gate
       has a software bit do not fit gates that follow the access alone.
     - minor
     - The specification states both exceptions for the macro gates.
     - the gating bench's reset and idle scenes
   * - R10
     - The control registers run on ``ctrl_clk``, a gated branch of the core
       tree. With control edges on the even core edges, a request taken in
       cycle 2 sets ``STATUS`` bit 8 at edge 3. A ``RANGE_ERROR`` flop on a
       control leaf is not clocked at edge 3, and by edge 4 the error has
       passed, so bit 8 reads 1 and the register 0 until the bit is
       cleared. A flop behind a datapath gate fails alike, since an invalid
       request opens no gate.
     - serious
     - The new flops are ungated core flops, as the sticky bits are, and
       each joins a leaf with the sticky bits' gate ancestry. The ECO stage
       checks the ancestry by query and budgets each leaf's added load
       against the skew left under 80 ps (22.6 ps base, 27.3 ps final).
     - ``range_error`` on the ECO'd netlist: invalid requests taken on both
       phases of the control clock; the ECO stage (``flow/eco1.tcl``, log
       ``build/eco1/<revision>/layout/10_eco_route.log``); ``skew-check`` on the
       ECO'd layouts; ``make eco1-bench-release``, in which the patched
       testbench fails on release 1.1's netlist
   * - R11
     - The plan said that a read in the loading control cycle returns the
       old value. With control edges on the even core edges, a request taken
       in cycle 2 loads the register at edge 3, and a read taken at edge 4
       returns the new value. Only a request taken in cycle 3, which loads at
       edge 4, gives the old one.
     - serious
     - The interface document states the read by core edges. A read returns
       the value held in the core cycle that ends with the control edge at
       which its address is taken.
     - ``range_error``: reads of 0x014 at the loading edge and one core edge
       later, on both phases
   * - R12
     - Bits 30 and 31 were to be registered from the request's own
       comparisons. The ECO matches registers by name, so the comparators
       would hang on ``req_first[8:0]`` and ``req_last[8:0]``, whose nets
       start the base revision's worst setup path (``req_last[7]`` to a
       store address flop, +15.2 ps at SS). Those 18 nets would be routed
       again, and the two flops would become port registers held to the
       port window.
     - serious
     - Every field and both cause bits come from the sequencer's own
       registers in the cycle after the accepting edge. Bit 30 is
       ``next_entry`` - 1 above ``last_entry`` and bit 31 its inverse. The
       limit is not kept, since it follows the resident count.
     - ``range_error``: one invalid request, one right after a valid
       request, a count written at the accepting edge; the ECO stage, which
       fails when a request port net is touched; the ECO 1 run record
       (``runs/eco1.rst``), which lists the request port nets as untouched
       and gives the worst paths before and after
   * - R13
     - The earlier ECO stage run, on a base layout with nothing to fix,
       padded 372 endpoints that met hold narrowly with 260 buffers, resized
       23 cells and routed 669 nets again, 1.21 for each net it touched.
       ECO 1 touches about 250 to 300 nets of its own, so the two together
       come near 1,000 rerouted nets, and resized cells of the start layout
       cannot be named in the frozen table before the repair has run.
     - serious
     - The ECO's repair reads sign-off's parasitics and keeps every cell and
       net of the start layout, so it can only size the new cells and insert
       buffers and hold cells on the new nets. Hold is looked at only on the
       endpoints of the changed cones. The ECO stage fails when a cell of
       the start layout is moved or resized, or when more than 1,000 nets
       are rerouted.
     - the ECO stage's log; sign-off's ``[frozen]`` figures of
       ``jpp_slice_eco1-<revision>`` (cells moved, resized and removed, nets
       rerouted) for both revisions
   * - R13a
     - Only the first invalid request was kept, so a second one taken
       before software cleared bit 8 left no trace.
     - minor
     - Bit 29 is set when a later invalid request is taken while bit 8 is
       set.
     - ``range_error``: two invalid requests in a row
   * - R13b
     - The ``axi_rdata`` bits that read 0 in every register of release 1.1
       were thought to have no flop, so the read select would need up to 12
       new output flops.
     - minor
     - None is needed, since the routed netlists hold all 32 ``axi_rdata``
       flops. The cells that drove their constant data are named among the
       removed cells.
     - the ECO 1 run record (cones, cell counts, removed cells with the
       drivers of the constant ``axi_rdata`` data); sign-off's ``[frozen]``
       figures
   * - R13c
     - The scan flops invert along a chain, so a chain that gains an odd
       number of flops changes the polarity at its ``scan_out``.
     - minor
     - The scan check takes each chain's order and inversions from the ECO
       netlist.
     - ``scan-check`` on the ECO'd layouts
   * - R13d
     - The goal of 1,000 rerouted nets was read as nearer 2% of the
       layout, which was taken to hold about 50,000 nets.
     - minor
     - None. The routed base layout holds 98,386 nets, so the goal is about
       1%.
     - net count of the base revision's ``9_final`` DEF

The plain cases of release 1.2 came out as planned when worked through the
plan: one invalid request, two in a row, one right after a valid request, an
error and the clearing write in one core cycle, each reset alone, and a
count written at the accepting edge. They are cases of ``range_error`` too,
together with the value of ``ID``. Whether these checks pass is recorded with
the release 1.2 runs.

Release 1.3
-----------

The release 1.3 change, spare cells in both ECO'd layouts and
``GATE_ENABLE`` bit 5 made in metal on them as ECO 2, was reviewed against
its plan and the interface document with bit 5, in the same way as the
earlier plans. The test names below are runs of the testbench as patched
for ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14
     - Nothing held the base layers once they were made. ECO 2 needs a
       second flop at the far west end of the band, and no island within
       reach had one. Had the spare stage been changed for it, make would
       have rebuilt ``11_spare`` with new islands, and ECO 2's check of the
       base layers would have compared against the rebuilt database while
       the wafers carry the old islands.
     - serious
     - The spare level is signed off and the sha256 of its routed DEF is
       recorded before ECO 2 is mapped. make fails when a rebuild of
       ``11_spare`` differs, and the spare stage is not changed again.
       ECO 2 starts from the recorded database. An ECO that lacks a cell
       takes farther spares or fails, and the miss is recorded.
     - the release run's DEF checks (``make layout-sums`` in
       ``release_7``); the ECO 2
       record's list of the spares used, with their distances
   * - R15
     - A control reset alone dropped the workaround while the macros were
       still in use. ``ctrl_rst_n`` alone in mid-traffic, with bit 5 at 0,
       set the bit again, yet the running request goes on reading for up
       to 1,152 cycles and refill beats are still written, now through the
       gating that the bit was cleared to avoid. Setting the bit at
       ``rst_n`` alone fails alike, because the refill port opens again at
       once.
     - serious
     - Bit 5 keeps its value through either reset alone. It returns to 1
       only at a control edge that samples both resets active, as the
       interface document states in section "Macro clock gating".
     - ``gate_enable``: bit 5 at 0 with each reset alone at its minimum
       length in mid-traffic, both resets together, and the two
       overlapping by one control edge; ``make eco2-bench-release``, which
       shows those checks failing on release 1.2's netlists
   * - R16
     - ``make signoff`` no longer signed off every level by default, so a
       release run could leave a level unchecked.
     - serious
     - ``make signoff`` signs off all eight levels. ``SIGNOFF_LEVELS``
       selects fewer for a working run.
     - the release run of release 1.3 (``release_7``), which signed off
       all eight levels and checked the six recorded DEF files
   * - R17
     - The router was expected to lay only the changed nets. On a routed
       database it also moves neighbouring wires and clock trunks, whatever
       their wire type or dont_touch. ECO 2 gives a control clock leaf a
       new pin, so the whole leaf would be routed again, and the clock
       arrivals of the other ``GATE_ENABLE`` and AXI port registers on it
       would move.
     - serious
     - The spare stage and ECO 2 route in a scratch session read from the
       DEF, with every other net held as special wiring, and splice the
       result in. Each stage reports the nets whose wiring differs, clock
       nets apart, and fails on a clock net that it did not mean to
       change. The skew budget takes the shift of every sink on the new
       flop's leaf.
     - each stage's wiring report (``wiring.txt``); ``skew-check`` over
       every sink
   * - R18
     - The spare level's own sign-off configuration rejected the edits that
       it exists to make. Placement and clock tree were frozen against
       ``10_eco`` with only fill named as exceptions, while sign-off's
       clock tree check counts an added flop and its placement check a
       removed cell.
     - serious
     - The spare flops are listed as exceptions with their reason, in
       ``signoff/spare_<revision>.toml``, which ``scripts/spare_frozen.py``
       writes from the stage's record. The removed fill cells were listed
       too at first, and sign-off failed on them as exceptions that match
       no change, because its placement check leaves fill out, so they are
       kept in the stage's record alone. The goals allow no cell moved or
       resized, and the stage itself fails on a removed cell that is not
       fill.
     - sign-off's ``frozen`` check on both spare levels
   * - R18a
     - The workload with bit 5 at 0 gives the same records on release 1.2's
       netlist, by design, so it cannot show a fault in the new wiring.
     - minor
     - It is shown failing on a planted fault that takes bit 5 to the
       macros' chip enables.
     - ``make eco2-bench-fault``
   * - R18b
     - The sign-off notes say that spare cells need no entry for the
       ``equiv`` and ``rtl`` checks, but no run had shown it.
     - minor
     - None needed. Sign-off's ``equiv`` and ``rtl`` passed on both spare
       levels with no entry for the spares.
     - sign-off of ``jpp_slice_spare-<revision>``
   * - R18c
     - The plan expected 10 to 20 spares for ECO 2. The count comes to 20
       to 25: one flop, three or four gates for write, hold and reset, the
       OR and its inverter, six to ten buffers for 18 pins in three
       channels, and the read term. Most of them fall at the far west end
       of the band.
     - minor
     - The register island there is sized for one register fix, two flops
       and 27 gates.
     - the spare check's count of flops and gates within 25 um of the
       ``GATE_ENABLE`` and ``STATUS`` flops

The figures of the plan were worked again. The net from bit 5 to the 18
macro gates runs about 350 um from the west end, which costs a few hundred
ps against about 800 ps left at SS. A parked slice with bit 5 at 0 takes
about 4.3 + 51.7 = 56.0 mW at TT by the view. The ``ID`` values held.
Whether the checks above pass is recorded with the release 1.3 runs.

Release 2.0
-----------

The plan of release 2.0 writes ECO 1 and ECO 2 into the RTL and lays both
revisions out again. Its faults and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - The merged bench would have thirteen runs (release 1.1's ten,
       ``range_error``, ``gate_enable`` and the free-clock workload), while
       sign-off's design check takes twelve at most. The bench was also
       locked as release 1.1 wrote it.
     - serious
     - The free-clock workload runs at the end of the ``gate_enable`` run,
       so the bench keeps twelve runs. The macro clocks are counted by the
       macro model itself, in a package that the bench reads, so sign-off's
       runs check them too without reaching into the design. The bench is
       unlocked for this release because its checks change.
     - sign-off's ``design`` and ``bench`` on both revisions, ``lock`` in
       the release run
   * - R20
     - ``[frozen]`` cannot hold the macro placement of a fresh layout: its
       ``placement`` item compares every start cell, and a new synthesis
       renames and moves all of them.
     - serious
     - The base level's ``[frozen]`` table holds ports, pins, pin order,
       outline and V7 to M9 against release 1.3's base floorplan, rebuilt
       from its commit (``make release13-floorplan``). The project's
       ``frozen-design-check`` holds the macro placement and supply shapes
       against the same floorplan. The final level is held to the 2.0
       base as before.
     - sign-off's ``frozen`` and ``frozen-design-check`` on both revisions
   * - R21
     - The reference for the proof was neither sure to exist nor checked.
       A clone without history lacks release 1.3's commit, and the
       ``12_eco2`` DEF files were recorded in a run record only.
     - serious
     - The rebuild of release 1.3 fails with a plain message where the
       commit is absent. The sha256 of all eight routed DEF files and both
       ``12_eco2`` netlists are in ``runs/release_1_3_sums.txt``, and the
       proof checks its netlist and DEF against them first.
     - ``make release13-layouts``, the proof's record
   * - R22
     - Reading the expected latency from the design's package would let a
       change that adds a stage and sets ``LATENCY`` to 27 pass the bench.
     - serious
     - The expected latency stays a constant of the bench, 26.
     - the latency check of every run on both revisions
   * - R23
     - The proof paired ``GATE_ENABLE[5]`` by a name that the plan let
       change, and the bit is constant in the checker's random runs, so it
       pairs by neither name nor behaviour.
     - serious
     - The spare flop that holds the bit takes the name of the 2.0
       netlist's register ``u_control_regs.gate_enable[5]``. A pairing
       check (``scripts/register_pairs.py``) runs before the search and
       stops the proof when any register or clock gate on either side has
       no partner of the same name.
     - ``make equiv-release13`` on both revisions, with its pairing
       report; ``make equiv-release13-pairs-negative``
   * - R23a
     - With the ID unchanged, software could not tell a 2.0 die from a 1.3
       die and would apply 1.3's macro gating workaround to both.
     - minor
     - ``ID[15:13]`` is the layout generation, 1 for 2.0 and 0 for every
       release 1.x. The proof sets it to 0 in a copy of the RTL.
     - ``range_error`` and ``gate_enable`` runs; the proof
   * - R23b
     - Spare flops placed before the clock tree cannot be dont_touch,
       since the tree builder then stops.
     - minor
     - The spares are held as FIRM and their tie nets as dont_touch. The
       scan stitch runs before them, and the chain reorder after the tree
       takes only the stitched flops.
     - ``spare-check`` against ``5_spare.def``; ``scan-check``
   * - R23c
     - Channel X's read mux of rows 2 and 5 moved about 19 um down inside
       the channel (median y 139.9 to 121.0 um), not into the south band.
     - minor
     - The wording is fixed and the cause is studied in the respin.
     - run record "Channel X overflow of the base revision", section
       "Release 2.0: the cause, and a fix that costs too much setup"
   * - R23d
     - Release 1.3 has three mutant survivors, not two: ECO 2 added
       ``~macro_gate_enable`` stuck at 0, caught by the free-clock scene of
       the gating bench.
     - minor
     - The free-clock workload is now in sign-off's bench.
     - sign-off's ``mutants`` on base

Release 2.1
-----------

The plan of release 2.1 closes one layout of each revision at 1200 MHz and
signs the same layout off at 1066.7 MHz as well, in release 2.0's outline,
pins, macro placement and grid. Its faults and their fixes are below. Only
R26 is covered by a run of the preparatory step. The others name the runs of
release 2.1 that will cover them, and the trial's new report gives their
starting figures (run record "Trial of the 1200 MHz grade").

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R24
     - Sign-off holds every register on a port path within 5% of the
       period of the mean clock arrival, 46.9 ps at 1066.7 MHz and 41.7 ps
       at 1200 MHz. Release 2.0's final layout has a port skew of 42.7 ps,
       and the plan's only tree figure (71 ps over every sink) would allow
       port registers 71 ps apart.
     - serious
     - The tree of 2.1 keeps port registers within 41 ps of the mean at
       SS, TT and FF, and puts no useful skew on a port register.
     - sign-off's ``clocks`` of both 1200 MHz levels; the port skew by
       corner in the release 2.1 record
   * - R25
     - The trial counted no clock gate pin, and the refill gate's budget
       was wrong. That path loses (937.5 - 833.3) - (420 - 373.4) = 57.6 ps
       on the same layout, not 44, so release 2.0's +2.2 ps becomes about
       -55 ps. ``GATE_ENABLE[5]`` reaches the 18 macro gates' test enables
       from a control edge to the next core edge, and the control gate's
       enable loses 62.5 ps.
     - serious
     - The trial is reported again with the enable and test enable of all
       24 gates and with sign-off's timing group at the 1200 MHz limits.
       The arithmetic is corrected, and each gate enable path is a closure
       item of 2.1.
     - ``make trial-report`` and ``make trial-timing`` on the trial layout,
       ``make gate-paths`` at both grades; sign-off's ``slack`` (gating)
       of all four levels in release 2.1
   * - R26
     - A locked bench would have frozen an ``ID`` that cannot tell a 2.1
       die from a 2.0 die. Both can sit in a 1066.7 MHz chip, so a driver
       that keyed the macro gating workaround on generation 1 would apply
       it to every 2.1 die as well (16 x 52 = 832 mW a chip against 96 mW
       of parked budget).
     - serious
     - ``ID[15:13]`` is 2 for release 2.1 (0x4A50_4980 base, 0x4A50_5980
       final) in the RTL and the bench, before the bench is locked. The
       proof against release 1.3 sets the field to 0 in its copy of the
       RTL.
     - ``axi`` and ``range_error`` runs on both revisions at both grades;
       ``make equiv-release13`` on both revisions
   * - R27
     - The parked power target had been scaled with the clock to 6.75 mW,
       although 68% of release 2.0's parked 3.91 mW (macro and cell
       leakage, 2.66 mW) does not depend on the clock. A parked slice at
       1200 MHz is about 1.24 x 1.125 + 2.66 = 4.06 mW.
     - serious
     - Parked power stays at most 6 mW at both grades. Only the full-load
       targets scale with the clock.
     - the power table of each 2.1 layout at both periods
   * - R27a
     - The plan expected +100 ps at 1066.7 MHz on the 1200 MHz layout.
       Register paths gain 104.2 ps, but port paths gain only 52.0 ps
       (``pred_*``), 57.6 ps (refill) and 62.5 ps (requests).
     - minor
     - The expectation is about +50 ps.
     - sign-off's ``slack`` of both 1066.7 MHz levels in release 2.1
   * - R27b
     - Pruning pads after routing does not lower a hold buffer figure read
       from the stage logs.
     - minor
     - Hold buffers are counted on the signed-off netlist.
     - ``hold-classes`` on the 2.1 layouts
   * - R27c
     - The 71 ps skew bound alone does not close the trial's paths. With
       the 5% derate the worst stage pairs need a derated launch-to-capture
       skew of about 25 ps (``u_cube.full``, ``u_square.full``) and 39 ps
       (``u_v2.full``).
     - minor
     - The plan of the tree gives that budget for the stage pairs of the
       step unit and the Taylor lane.
     - the insertion delay and skew of the worst 100 setup paths in the
       release 2.1 record
   * - R27d
     - The wildcard row ``*`` of a locked bench pending list was read as
       the key of an own script rather than as every item of the bench.
     - minor
     - Not adopted. The row keeps the form used when the bench was locked
       for release 1.1, and no item may rest on it at a release, whose
       bars allow nothing open.
     - the release run's bars
   * - R27e
     - The 2.25 mW macro figure for the IR drop was taken as double
       counting, since the macro view's own power follows the workload's
       period.
     - minor
     - Not adopted. It is kept as a stricter bar than the specification's
       2.0 mW at 1066.7 MHz, scaled with the clock. Release 2.0's drop is
       0.24%.
     - sign-off's ``ir`` of both 1200 MHz levels
