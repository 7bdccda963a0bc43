# Releases 1.0 to 1.3 of `jpp_slice`

This is the account of the releases before 2.0, as the README gave it at
release 1.3 (commit debd803 and after). Paths such as `flow/eco1.tcl`,
`flow/spare.tcl`, `eco/eco1.patch` and `eco/eco2.patch`, and the make targets
of the ECO, spare and ECO 2 levels, are those of release 1.3's commit
6f3f139, where they still stand; release 2.0 removed them from main.

## Release 1.3

This is release 1.3 of the block. It adds spare-cell islands to release
1.2's ECO'd layouts of both revisions, which become the base-layer
databases, and then makes ECO 2 on them as a metal-only change: no cell is
added, moved, resized or removed. ECO 2 adds `GATE_ENABLE[5]`, 1 at
power-up, which lets software keep all 18 macro clocks running if silicon
shows a fault in the macro clock gating of release 1.1, and raises the ECO
level in `ID` (0x4A50_0980 base, 0x4A50_1980 final), as the interface
document states. The specification gives the island mix with its reason
and the rules of ECO 2, and [eco/README.rst](../eco/README.rst) the method.

- The spare stage (`make spare-layout`, database `11_spare`) places islands
  of scan flops, NAND2, NOR2, AOI/OAI 21 and 22, inverters and buffers in
  sites that held fill, with every cell of `10_eco` kept, ties every input
  to a low tie of its island, and routes only the tie nets, in a session
  of its own with every other net held as special wiring, before splicing
  them into the layout. Record: [runs/spares.rst](../runs/spares.rst).
- Both spare levels passed sign-off, and their routed DEF files are
  recorded in [runs/layout_sums.txt](../runs/layout_sums.txt) with those of
  `9_final` and `10_eco` (`f6d7b977...` base, `d47dc894...` final). `make
  spare-layout` fails when a rebuild differs, and `make layout-sums`
  checks all six. These are the base layers of each revision.
- ECO 2 (`make eco2-layout`, database `12_eco2`) applies
  eco/eco2.patch (at 6f3f139) after ECO 1's to a copy of the tree,
  maps the cones that differ from the spare layout's netlist onto the spare
  kinds by synthesis, assigns spare instances by distance, and connects
  them in metal. Only the nets whose pins changed are routed, in the same
  held session. Record: [runs/eco2.rst](../runs/eco2.rst).

The spare figures come from the layouts `base_spare_1` and `final_spare_1`
(flow of commit 0668416), judged by the whole sign-off runs
`spare_base_signoff_1` and `spare_final_signoff_1`; the ECO 2 figures from
`base_eco2_1` and `final_eco2_1` (flow of commit 7c6af6d), judged by
`eco2_base_signoff_1` and `eco2_final_signoff_1`. All four were run with
`--record` into [runs/signoff.csv](../runs/signoff.csv), and the own checks
ran on each layout.

![Base layout after ECO 2, the spares it used in yellow](../runs/images/base_eco2_zoom.png)

The west end of the band of `base_eco2_1`, below the first macro: the
standard cells in green and the spare cells that ECO 2 used in yellow, most
of them from the register island. The spare islands of both revisions are
in [runs/images/](../runs/images/) (`<revision>_spares.png`).

| Target | Required | Spare, base | Spare, final | ECO 2, base | ECO 2, final | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off under the same limits, both modes, every corner | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed | sign-off `jpp_slice_spare-<revision>`, `jpp_slice_eco2-<revision>` |
| Cells moved, resized | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off `frozen` |
| Cells added, removed | spares, fill alone; then 0, 0 | 1,384 spares, no cell removed | 1,484 spares, no cell removed | 0, 0 (33 spares used) | 0, 0 (34 spares used) | sign-off `frozen` (it counts 1,329 and 1,425: the unloaded high ties are not counted), stages |
| Nets rerouted | ≤ 300 | 166 | 178 | 94 | 96 | sign-off `frozen` |
| Clock nets rewired | none; the new flop's leaf only | none | none | `clknet_leaf_5__017213_` only | `clknet_leaf_3__018244_` only | stages' wiring reports |
| Setup at SS, hold at FF | release 1.2 within 1 ps; then ≥ 0 | +14.1, +7.1 ps (release 1.2: +14.3, +7.1) | +20.9, +7.8 ps (the same) | +14.0, +7.1 ps; macro gate net +131.6 ps | +21.0, +7.8 ps; macro gate net +69.9 ps | sign-off `slack` |
| Skew over every core sink, macro clock pins included | ≤ 80 ps | 57.5 ps | 52.9 ps | 57.5 ps | 52.5 ps | own `skew-check` |
| Spares | 1 to 2%, every standard cell within 25 um; then spares alone | 1.57%, 18.4 um at most | 1.50%, 18.4 um at most | 33 spares, every used cell | 34 spares, every used cell | `make spare-check`, ECO 2 stage |
| Parked slice, full load, TT, macros by their view (estimate) | ≤ 6 mW; ≤ 66 mW base, ≤ 72 mW final | 4.05, 57.28 mW (release 1.2: 4.05, 57.27) | 3.95, 63.55 mW (release 1.2: 3.95, 63.55) | 4.05, 57.29 mW; bit 5 at 0: 55.96, 107.17 mW | 3.95, 63.57 mW; bit 5 at 0: 55.86, 113.49 mW | `make spare-power-table`, `eco2-power-table`, `eco2-power-table-free` |
| Latency, throughput | 26 cycles, 3.0 | 26, 3.0 | 26, 3.0 | 26, 3.0 with bit 5 at 1 and at 0 | 26, 3.0 with bit 5 at 1 and at 0 | sign-off `bench`, `make eco2-bench` |
| Coverage, mutants | as release 1.2; then ≥ 90%, ≥ 85% | 100% and 99.5%, 28 of 30 | 100% and 99.5%, 28 of 30 | 100% and 99.5%, 28 of 30 | 100% and 99.5%, 28 of 30 | sign-off `coverage`, `mutants` |
| Patched testbench on release 1.2's netlist | register, ID, reset and gating checks fail | - | - | each fails | each fails | `make eco2-bench-release` |
| Workload with bit 5 at 0 on a planted fault (bit 5 to the chip enables) | fails | - | - | fails, both faults | fails, both faults | `make eco2-bench-fault` |

Release 1.3 is commit 6f3f139. Its release run `release_7`
([runs/release_7.rst](../runs/release_7.rst)) is `make signoff
SIGNOFF_ARGS=--release` on a clean clone of that commit, with the locked
limits beside it as CI has them, so that sign-off's `lock` check ran at
every level. It rebuilt all eight layouts (both
revisions of release 1.1, both after ECO 1, both spare layouts and both
after ECO 2) to the DEF files that the figures above come from, wrote and
checked the hand-off views of each, and gave SIGNOFF PASS under the release
bars at all eight levels, with sign-off's `record` check matching
[runs/signoff.csv](../runs/signoff.csv) and the own checks passing at each;
`make layout-sums` then passed on all six recorded DEF files. The run was
not one uninterrupted make call: after 272 minutes, with seven levels
signed off, the disk filled during the sign-off of `jpp_slice_eco2-final`
(its `rtl` check could not write its database), and that level's sign-off
was run again whole in the same clone (`SIGNOFF_LEVELS=eco2-final`, with
every stage found up to date). Later commits
change records and documents and add the renaming of `make eco2-equiv` (a
make target and a script); none of them changes a file that synthesis, a
layout stage or sign-off reads.

Release 1.2 (commit 1ee9ced) still builds: a clean clone of it rebuilt both
`9_final` and both `10_eco` layouts beside `release_7` to its recorded DEF
files (`68e05854...`, `b6a898a8...`, `373b9807...`, `08275059...`); only
sign-off's `parasitics` check, which the ECO stage reads, was run there,
not its whole sign-off. Two loose ends of release 1.2 stay as they were:
its release run (`release_6`) was made from a clone with no locked files
beside it, so sign-off's `lock` was not applicable there, and its patched
testbench stopped at the first failing `ID` read on release 1.1's netlist,
before its `RANGE_ERROR` checks. The ECO 2 bench runs on past a failure.

## Release 1.2

This is release 1.2 of the block: ECO 1 on release 1.1's routed layouts of
both revisions. It adds the read-only register `RANGE_ERROR` (0x014), which
keeps the first invalid request for the chip's software, and the ECO level
in `ID[11:10]` (0x4A50_0580 base, 0x4A50_1580 final), as the interface
document states. The RTL, testbench and design file changes are one patch,
eco/eco1.patch (at 6f3f139), which make applies to a copy of the tree
under `build/eco1`; the release tree's RTL, testbench and layouts stay as
they are. The ECO stage takes the cones that differ from the copy's netlist
into each revision's release 1.1 `9_final`, with every other cell in its
place and size, and finishes the result as `10_eco` with the same fill,
checks and views. [eco/README.rst](../eco/README.rst) gives the method and
[runs/eco1.rst](../runs/eco1.rst) the record, with the pictures of both ECO'd
layouts and their new cells marked.

The figures below come from the ECO'd layouts `base_eco1_1` and
`final_eco1_1` (flow of commit 1e86e24), judged by the whole sign-off runs
`base_eco1_signoff_1` and `final_eco1_signoff_1` of
`signoff/jpp_slice_eco1.toml`, recorded in [runs/signoff.csv](../runs/signoff.csv),
and by the own checks. `make signoff` now runs four levels: both revisions of
release 1.1 and both ECO'd revisions.

![Base layout after ECO 1, new cells in yellow](../runs/images/base_eco1_zoom.png)

The south-west corner of `base_eco1_1`: the standard cells in green, the
first macro above, and every cell that the ECO added in yellow.

| Target (both ECO'd revisions) | Required | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Sign-off under release 1.1's limits, both modes, every corner | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | sign-off `jpp_slice_eco1-<revision>` |
| Setup at SS, hold at FF | ≥ 0 | +14.3 ps, +7.1 ps (release 1.1: +15.2, +7.1 ps) | +20.9 ps, +7.8 ps (release 1.1: the same) | sign-off `slack` |
| Start cells moved or resized | 0 | 0, 0 | 0, 0 | sign-off `frozen`, ECO stage |
| Nets rerouted | ≤ 1,000 | 459 | 463 | sign-off `frozen` (ECO stage: 422 and 429) |
| Request port nets `req_first[8:0]`, `req_last[8:0]` | untouched | untouched, not rerouted | untouched, not rerouted | ECO stage |
| Skew over every core sink, new flops and macro clock pins included | ≤ 80 ps | 57.5 ps (57.4 before) | 52.9 ps (52.7 before) | own `skew-check` |
| Latency, throughput | 26 cycles, 3.0 | 26, 3.0 | 26, 3.0 | patched testbench |
| Parked slice, TT, macros by their view (estimate) | ≤ 6 mW | 4.05 mW (4.01 before) | 3.95 mW (3.91 before) | `make eco1-power-table` |
| Full load, TT, macros by their view (estimate) | ≤ 66 mW base, ≤ 72 mW final | 57.27 mW (57.23 before) | 63.55 mW (63.50 before) | `make eco1-power-table` |
| Coverage, mutants of the patched copy | ≥ 90%, ≥ 85% | 100% and 99.5%; 28 of 30 | 100% and 99.5%; 28 of 30 | sign-off `coverage`, `mutants` |
| Patched testbench on release 1.1's netlist | fails | fails (`ID` read) | fails (`ID` read) | `make eco1-bench-release` |

The ECO added 241 cells to base (125 copied gates, 21 scan flops, 95 tap
buffers) and removed 37; to final 240 and 34. The new flops join clock leaves
of the sticky bits' ungated ancestry and the scan chains of their leaves (16
chains, ends at the frozen pins). The hand-off views of the ECO'd layouts are
written by `make eco1-handoff` into `build/eco1/<revision>/handoff/`, with the
same files and checks as release 1.1's.

The release run `release_6` ([runs/release_6.rst](../runs/release_6.rst)) is
`make signoff SIGNOFF_ARGS=--release` on a clean clone of commit 1ee9ced
(124 minutes): it rebuilt release 1.1's layouts and both ECO'd layouts to the
same routed DEF files as the runs above, wrote and checked the hand-off
views of all four, and gave SIGNOFF PASS under the release bars for all four
levels with every recorded figure matched, and the own checks passed on
each. Later commits add records, the per-leaf arrivals of `make
eco1-slack-change`, and the negative runs of the ECO stage (`make
eco1-stage-negative`); they change no layout.

Release 1.1 (commit d91ea6e) still builds: its own clean checkout rebuilt
both layouts beside `release_6` to the same DEF files (`68e05854...`,
`b6a898a8...`); its sign-off was last run from its own checkout in
`release_4`. The release 1.2 tree rebuilds the same layouts, and the ECO
starts from them.

## Release 1.1

This is release 1.1 of the block. It gates each macro clock by the macro's
access and cuts the hold buffers at their causes, in the outline, pins,
macro placement and grid of release 1.0. Its figures come from the layouts
`base_run17` and `final_run9`, made by the flow of commit f528945 from
the RTL of commit 3bf8ee9, judged by the machine's `signoff` command
(whole runs `base_signoff_8` and `final_signoff_4`, recorded in
[runs/signoff.csv](../runs/signoff.csv)) and by the project's own checks. The
record of the change, with every figure before and after, is
[runs/recovery_1_1.rst](../runs/recovery_1_1.rst). The release run `release_4`
([runs/release_4.rst](../runs/release_4.rst)) is `make signoff
SIGNOFF_ARGS=--release` on a clean clone of commit d91ea6e: it rebuilt both
revisions to the same routed DEF files, wrote and checked their hand-off
views, gave SIGNOFF PASS under the release bars for each with every
recorded figure matched, and passed the own checks. Later commits change
only documents, records and three comments.

Release 1.0 is commit f166069 (release run `release_3`,
[runs/release_3.rst](../runs/release_3.rst)). It still builds from its own
checkout: `make signoff SIGNOFF_ARGS=--release` on a clean clone of f166069
after release 1.1 (run `release_5`, 80 minutes) rebuilt its routed DEF files
(sha256 `190a0d01...` and `ad184b7a...`), gave SIGNOFF PASS under the
release bars for both revisions with its own recorded figures matched, and
passed its own checks.

| Target | Required | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Clock, setup in functional mode at SS, 5% OCV, 28 ps uncertainty | 1066.7 MHz, slack ≥ 0 | +15.2 ps | +20.9 ps | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 (release 1.1 aim ≥ +7.0 ps) | +7.1 ps | +7.8 ps | sign-off `slack` |
| Setup and hold in shift mode (100 MHz) | met | met | met | sign-off `slack` |
| Request to first predicted record | ≤ 32 cycles | 26 cycles, every request | 26 cycles | testbench `latency` |
| One record every three cycles | 3.0 | 3.0 over 2,304 records | 3.0 | testbench `workload` |
| Bit-exact to the reference model | every record | every record of 10 runs | every record of 10 runs | sign-off `bench`, `gatesim` |
| Macro read data passes only the row select before capture | by structure | 6:1 select held in placement (2,402 cells) | held (2,489 cells) | flow placement stage |
| Parked slice (idle window), TT, macros by their view (estimate) | ≤ 6 mW (release 1.0: 55.9 mW) | 4.0 mW | 3.9 mW | [power table](integration.rst) |
| Full load, TT, macros by their view (estimate) | ≤ 66 mW base, ≤ 72 mW final (release 1.0: 107.8, 113.2) | 57.2 mW | 63.5 mW | [power table](integration.rst) |
| Idle standard-cell power against full load | ≤ 15% | 3.3% (1.69 of 51.8 mW) | 2.7% (1.59 of 58.1 mW) | own `idle-power-check` |
| Static IR drop per rail, each macro at its view plus 2.0 mW | ≤ 3% | 0.27% | 0.28% | sign-off `ir` |
| Skew within the core domain, over every register and gated macro clock pin | ≤ 80 ps | 57.4 ps (worst at SS) | 52.7 ps (worst at SS) | own `skew-check` |
| Slew at the macro clock pins, SS | ≤ 227 ps (macro view) | 77.9 ps | 77.8 ps | own `skew-check` |
| Port registers within 5% of the period of the mean arrival | ≤ 46.9 ps | 25.5 ps at SS | 22.6 ps at SS | sign-off `clocks` |
| Hold buffers, clock and route stages together | ≤ half of release 1.0 (4,179 base, 4,716 final) | 3,701 (release 1.0: 8,361) | 3,564 (release 1.0: 9,445) | `make hold-classes` |
| SLVT share of cells | ≤ 35% | 28.2% | 30.7% | own `vt-check` |
| Signal routing M1 to M7, power on M8 and M9 | M7 top | passed | passed | sign-off `routing` |
| DRC, LVS, equivalence, gate simulation | pass | pass | pass | sign-off |
| Coverage of lines and branches | ≥ 90% | 100% and 99.5% | 100% and 99.5% | sign-off `coverage` |
| Mutants caught | ≥ 85% | 28 of 30 (93.3%) | 28 of 30 (93.3%) | sign-off `mutants` |
| Outline | die ≤ 53,012 um², 3:2 | 282.096 x 187.920 um (53,011 um²) | the same | sign-off `goals`, `frozen` |
| Pins, macro placement and power grid of the final revision | as the base | - | unchanged | sign-off `frozen`, own `frozen-design-check` |
| Starting utilization | 50% (base), about 54% (final) | 49.30% | 54.86% | `layout-check` |
| Cell count | about 48,000 (estimate) | 71,648 after synthesis; plan corrected to about 74,000 | 80,735 | synthesis |
| Resident entries | 320 to 512 | 384 (18 macros) | 384 | RTL |

The power rows take the macros at the power of their Liberty view, which
is typical only, so they are estimates. The 2.0 mW a macro that the
specification fixes for the static drop analysis counts in the IR row
alone; sign-off's `power_mw` (92.3 mW base, 98.5 mW final) is that
analysis's load, the view plus 36 mW.

## What is closed, estimated and open

Closed in release 1.3: both spare levels and both ECO 2 levels are
signed off level by level (see the table above for what their runs gave),
the spare layouts are recorded as the base layers, and ECO 2 adds, removes,
moves and resizes no cell. The make runs of the hand-off views rebuilt
`9_final`, `10_eco`, `11_spare` and `12_eco2` of both revisions from their
stages, each to the same DEF file as before, and `make layout-sums` then
passed on all six recorded files (`12_eco2.def`: `bedd687e...` base,
`72d80f49...` final, the files that sign-off judged). ECO 2 leaves one new
mutant survivor in sign-off (`~macro_gate_enable` stuck at 0 in the macro
gates' test enable, which changes no output and only keeps the macro clocks
gated with bit 5 at 0); the gating bench of `make eco2-bench` catches it.
`make eco2-equiv`, our own equivalence run, proves both ECO 2 netlists
equal to the patched RTL on a copy in which the spare flop that holds
`GATE_ENABLE[5]` has its register's name (only that instance name
differs); on the netlist as written its first run on base had ended with
no answer, because the checker paired that flop by neither name nor
behaviour ([runs/eco2.rst](../runs/eco2.rst)). Sign-off's `equiv` and `rtl`
passed on both ECO 2 levels. The release run `release_7` signed off all
eight levels from one clean clone of commit 6f3f139, with the locked
limits beside it. The
hand-off views of the four new levels were written and checked by `make
spare-handoff` and `make eco2-handoff` (GDS, LEF, Liberty, timing and
constraint checks passed) into `build/spare/<revision>/handoff/` and
`build/eco2/<revision>/handoff/`. The macro gate
net of ECO 2 is launched at a control edge and taken at the next core edge
by gates early on the tree, so about 140 ps of its period go to clock skew;
its slack at SS is given in the ECO 2 record.

Closed in release 1.2: both revisions and both ECO'd revisions are signed off. The ECO'd
layouts keep every start cell in its place and size, their ports, pins, pin
order, outline, supply-only layers and clock tree (the new flops aside), as
their frozen tables check, and reroute 459 and 463 nets. The release 1.1
sign-off runs gave
SIGNOFF PASS, the final one with its ports, pins, pin order, outline and
supply-only layers (V7 to M9) held to the base layout, and the own checks
pass on both layouts, the final revision's macro placement and supply
wiring compared shape by shape with the base. Nothing is pending in
`signoff/pending`. The power and hold targets of release 1.1 are met. The
specification, the reference model and its vectors, the RTL, the
testbench (locked), synthesis, equivalence, the floorplan, scan (16
chains in leaf order, shift simulated through every chain), the clock tree
with the gated macros balanced among the registers, routing, the GDS, IR
drop and the hand-off views are closed.

Estimated: the ECO's patch is found by a random comparison of the two
netlists, and the ECO'd netlists are proved only by sign-off's `equiv` and
`rtl` checks; the ECO's skew budget per clock leaf is a Liberty estimate,
checked by `skew-check` after routing.
SRAM timing and power rest on the kit's typical-only macro view,
so every path through a macro and every macro power figure is an estimate,
and the GDS holds the macros as their LEF outlines only. The kit has one set
of RC rules for every corner. Sign-off's extraction reads some gated macro
clocks later at FF than the flow's own, and the flow allows for that with
16 ps of hold uncertainty at the macro clock pins; the base revision's
signed-off hold slack is +7.1 ps with it. The gap is not in the gated nets:
sign-off writes each straight wire piece as one resistor with its
capacitance at the far end, and finds 7.8% less capacitance, so the gap
follows each macro's long clock runs (-3.7 to +6.3 ps at FF in base, 11.2 ps
of hold at the macro that binds), as
[runs/extraction_gap.rst](../runs/extraction_gap.rst) records; the guard stays
as it is in this release.

Open: DRC runs on the windows that the command draws, and leaves out the
rules that the kit's stock blocks break too. GATE.S.1 is one of them: the
sampled windows (111 of 551) hold 484 of its markers in 70 spots on the
base layout and 414 in 61 on the final one, and none lies in row 151, the
row under the macro columns where release 1.0's 11 markers were. Those 11
reproduce with the kit's cells alone. Of the spots inside the core, 62 of
70 and 51 of 61 include a kit cell whose gate ends short of its
neighbours', but in the 14 spots tried the cells under the marker, taken
alone, give none, so their cause is not shown
([runs/recovery_1_1.rst](../runs/recovery_1_1.rst)). Two mutants survive the
sign-off benches, the store clock gate's enable stuck at 1 and the store
gate fed the inverted clock; neither changes an output, and the gating
bench of `make unit` catches both. The same two survive in the patched
copy. Channel X of base overflows 395 gcells at the first global route (160
in release 1.0), from the read path of the top third-0 macros, which moved
into the band at the first global placement for a cause not isolated
([runs/channel_x.rst](../runs/channel_x.rst)); the vertical layers there are
76 to 79% used on average, which later ECOs must allow for. The patched
testbench fails on release 1.1's netlist at its first `ID` read, before its
`RANGE_ERROR` checks, and the ECO's legalizer moved new cells up to 14.7 um
from their first places, since the band is full by the control registers.

## Changes in release 1.3

- Spare-cell islands (`flow/spare.tcl`, `scripts/spare_islands.py`): 55
  and 59 islands, a register island at the west end of the band, ties
  grouped by place; the spare check (`scripts/spare_check.py`) with five
  bad copies that it must fail on.
- Routing of a few nets on a routed layout with every other net held as
  special wiring (`flow/route_held.tcl`), spliced into the layout's DEF
  (`scripts/def_splice.py`), and a wiring compare with the start that fails
  on any clock net or other net that should not change
  (`scripts/wiring_diff.py`).
- ECO 2 as `eco/eco2.patch` with its bench (runs `gate_enable` and
  `workload_free_clocks`, the free-clock scene of the gating bench, a macro
  clock probe that only the make targets compile in, and checks that run
  on past a failure); the ECO 2 stage in metal (`flow/eco2.tcl`), the
  mapping of its cones onto the spare kinds (`scripts/eco_remap.py`), and
  the patch script's options for spares, complements and held ports.
- Sign-off configurations `signoff/jpp_slice_spare.toml` and
  `signoff/jpp_slice_eco2.toml` with frozen tables written from the stages'
  records; `make signoff` signs off the levels of `SIGNOFF_LEVELS`, all
  eight by default, and `make layout-sums` checks the recorded DEF files.
- The own scan and skew checks leave out unused spare flops, whose clock
  pin is tied low; the power table runs any workload (bit 5 at 0 for
  ECO 2).

## Changes in release 1.2

- `RANGE_ERROR` and the ECO level in `ID`, as the patch `eco/eco1.patch` with
  the patched testbench (run `range_error`), applied to a copy of the tree.
- The ECO flow: `scripts/eco_patch.py` finds the changed cones by comparing
  the routed release netlist with the copy's netlist; `flow/eco1.tcl` applies
  them in the ECO stage, which now fails on a moved or resized start cell, a
  touched or rerouted kept net, or more than 1,000 rerouted nets.
- `scan-check` follows every chain through the netlist and takes its order
  and inversions from it.
- Sign-off configuration `signoff/jpp_slice_eco1.toml` with a frozen table
  for each revision; own checks, power table and hand-off views for the
  ECO'd layouts; CI runs the patched testbench on the patched RTL.
- Records of the extraction gap at the gated macro clocks
  ([runs/extraction_gap.rst](../runs/extraction_gap.rst)) and of what added
  channel X's overflow in base ([runs/channel_x.rst](../runs/channel_x.rst)).

## Changes in release 1.1

- Each of the 18 macros has its own clock gate (`ICGx4` beside its clock
  pin), enabled from the flop that drives its `ce_in` and opened in shift.
  The RTL change is commit 3bf8ee9, the only one since the freeze.
- The power table's totals take the macros by their view; the drop
  analysis's 2.0 mW a macro stands in its own column.
- Scan chains are stitched again in leaf order after the clock tree; hold
  repair pads with the kit's hold cells only; hold pads after the last gate
  of a setup-critical register move to the short path's own branch or go;
  the macro clock pins carry 16 ps of extra hold uncertainty on extracted
  wires.
- `skew-check` also reads the slew at the macro clock pins; `make
  hold-classes` counts the hold buffers by the endpoints they serve; the
  gating bench checks every macro clock against the accesses and the phase
  of every gated clock.
- The route stage keeps its first congestion report with the route guides,
  and `scripts/channel_usage.py` gives the channels' global-route usage.

