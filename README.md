# Shelf-JPP predictor slice (`jpp_slice`)

`jpp_slice` is one of the sixteen j-particle predictors of an N-body
accelerator. It keeps 384 particle records in 18 SRAM macros, evaluates the
sixth-order Hermite predictor for a range of them at one system time, and
sends one 512-bit predicted record every three cycles of its 1066.7 MHz core
clock to a cluster of force pipelines. It is built in ASAP7 as one flat
block, in two revisions from one RTL tree: `base`, and `final`, which adds the
predicted jerk on pins that the base revision drives low. Both revisions share
one outline, pin map, macro placement and power grid, and each carries spare
cell islands for later metal fixes.

![Routed base layout of release 2.0 with its spare islands](runs/images/base_spares_2_0.png)

The routed base layout of release 2.0 (run `base_run18`): the 18 macros in
six columns of three, the standard cells in green and the 64 spare islands
in yellow. More pictures of both revisions are in [runs/images/](runs/images/).

## Main after release 2.0

Release 2.0 (commit 02278a5) stays the signed-off design. Main carries the
first step of release 2.1, which closes one layout of each revision at
1200 MHz and signs it off at both grades. `ID[15:13]` is now 2, the layout
generation of release 2.1 (0x4A50_4980 base, 0x4A50_5980 final), in the RTL
and in the bench. A `make signoff` on main therefore builds layouts that are
not release 2.0's, and its check of the routed DEF files against
[runs/layout_sums.txt](runs/layout_sums.txt), which holds release 2.0's
sums, fails until release 2.1 records its own. Release 2.0 is rebuilt from
its commit.

The sign-off levels `jpp_slice_g1200-base` and `jpp_slice_g1200-final` read
the locked 1200 MHz limits on the same layouts and design files as
`jpp_slice-<revision>`. One set of constraints serves both grades and takes
the grade from `JPP_GRADE`, which the levels set for each mode and make sets
from `GRADE` (1066.7 unless given). Sign-off's lock, design and bench checks
pass at all four levels, coverage and mutants on both revisions equal
release 2.0's, and the proof against release 1.3 passes on both revisions
([runs/generation_2.rst](runs/generation_2.rst)). No layout has yet been
closed at 1200 MHz, so the 1200 MHz levels' timing and layout checks have
not passed; their power and drop checks pass on main's base layout. The 1200 MHz trial of release 2.0's base RTL is reported again with
every clock gate pin among its endpoints, with sign-off's timing group at the
1200 MHz limits on its routed layout (`trial_timing_1`: setup -31.8 ps at SS
on 510 endpoints, hold +7.2 ps, port skew 24.3 ps), with the three clock
gate enable paths at both grades, and with the cause of the final
revision's size. Rebuilt from main (`trial_1200_2`, `trial_timing_2`) it
misses setup by 10.5 ps on 18 endpoints and the port window by 5.6 ps at
SS, with SLVT at 42.7% ([runs/trial_1200.rst](runs/trial_1200.rst)).
These runs used the tree of commit 418efaf.

## Release 2.0

Release 2.0 writes the two ECOs of releases 1.2 and 1.3 (`RANGE_ERROR` and
`GATE_ENABLE[5]`) into the RTL and lays both revisions out again in release
1.3's outline, pins, macro placement and grid, with the spare islands placed
before the clock tree. The registers, latency and throughput are release
1.3's; only `ID[15:13]`, the layout generation, tells the two apart
(0x4A50_2980 base, 0x4A50_3980 final). The 2.0 RTL of each revision is proved
equal to release 1.3's routed ECO 2 netlist, the netlist on the wafer.

Release 2.0 is commit 02278a5. Its release run `release_8`, `make signoff
SIGNOFF_ARGS=--release` from a clean clone beside the locked limits, gave
SIGNOFF PASS for both revisions (30 passed each, the record check among
them), passed the own checks of both and rebuilt both routed DEF files to
their records, in one make call of 114 minutes
([runs/release_8.rst](runs/release_8.rst)). Later commits add the release
record and this README's account of it.

| Target | Required | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Sign-off under the locked limits, both modes, every corner | SIGNOFF PASS | PASS, 30 passed | PASS, 30 passed | `release_8` (and `base_signoff_10`, `final_signoff_5`, 29 each) |
| Setup at SS, hold at FF | ≥ 0; hold ≥ +7.0 ps | +2.2, +7.3 ps | +16.0, +7.8 ps | sign-off `slack` |
| Skew over every core sink, macro clock pins included | ≤ 80 ps | 51.3 ps | 69.3 ps | own `skew-check` |
| Parked slice, TT, macros by their view (estimate) | ≤ 6 mW | 3.91 mW | 3.92 mW | `make power-table` on `base_run18`, `final_run10` |
| Full load, TT, macros by their view (estimate) | ≤ 66 mW base, ≤ 72 mW final | 58.30 mW | 64.50 mW | `make power-table` |
| Idle standard-cell power against full load | ≤ 15% | 3.0% | 2.7% | own `idle-power-check` |
| Hold buffers at the clock and route stages | ≤ 4,179 base, ≤ 4,716 final | 3,760 | 3,175 | stage logs of `base_run18`, `final_run10` |
| SLVT share | ≤ 35% | 26.8% | 25.5% | own `vt-check` |
| Static IR drop per rail | ≤ 3% | 0.24% | 0.27% | sign-off `ir` |
| Signal layers, DRC, LVS | M7 at most; clean | pass | pass | sign-off `routing`, `drc`, `lvs` |
| Starting utilization, spares' sites counted | about 50% base, 54 to 56% final | 49.8% (49.03% + 0.75%) | 57.2% (56.40% + 0.75%), over | floorplan and spare stage logs |
| Outline, pins, pin order, upper grid | release 1.3's | held | held to base | sign-off `frozen` |
| Macro placement and supply wiring | release 1.3's | unchanged | unchanged | own `frozen-design-check` |
| Spares: share, reach, register island | 1 to 2%, 25 um, 2 flops and 25 gates | 1.84%, 23.1 um, 2 and 27 | 1.63%, 21.3 um, 2 and 27 | own `spare-check` |
| Latency, throughput | 26 cycles, 3.0 cycles a record | 26, 3.0 | 26, 3.0 | sign-off `bench` |
| Coverage, mutants caught | ≥ 90%, ≥ 85% | lines 100%, branches 99.5%; 93.3% | lines 100%, branches 99.5%; 93.3% | sign-off `coverage`, `mutants` |
| Equivalence with release 1.3's ECO 2 netlists | proved | exit 0, 111 s | exit 0, 64 s | `proof_base_1`, `proof_final_1` |

The sign-off figures are from `base_signoff_10`, `final_signoff_5` on the layouts `base_run18` and
`final_run10` (flow of commit 5de0657, RTL of commit dc95af0). The records
of this release are [runs/respin_2_0.rst](runs/respin_2_0.rst) (layout,
spares, worst paths and their hold pads, power, hold buffers),
[runs/proof_2_0.rst](runs/proof_2_0.rst) (the proof against release 1.3),
[runs/channel_x.rst](runs/channel_x.rst) (channel X) and
[runs/trial_1200.rst](runs/trial_1200.rst) (the 1200 MHz trial). Every run
is listed in [runs/runs.csv](runs/runs.csv).

## What is closed, estimated and open

Closed: both revisions are signed off, with the own checks and the spare
check passing; the 2.0 RTL is proved equal to release 1.3's ECO 2 netlists,
with every register paired by name before the search; release 1.3 rebuilds
all eight of its layouts and both ECO 2 netlists from its commit to their
recorded sums (`make release13-layouts`, run `release13_rebuild_1`); the
hand-off views of both layouts are written and checked. The bench takes in
the ECO benches' checks in twelve runs, checks the macro clocks in every run
through the macro model, and keeps the latency of 26 as its own constant.
The release 1.3 mutant `~macro_gate_enable` stuck at 0 is now caught by
sign-off's bench (`test=axi`).

Estimated: SRAM timing and power rest on the kit's typical-only macro view,
so every path through a macro and every macro power figure is an estimate,
and the GDS holds the macros as their LEF outlines only. The kit has one set
of RC rules for every corner. Sign-off's `rtl` check leaves 928 of 43,222
compare points of base on random cycles; the proofs by our own equivalence
runs are complete.

Open:

- The final revision starts at 57.2% with the spares' sites (56.40%
  without), over the 54 to 56% aimed at. Synthesis of the 2.0 final RTL
  gave 84,441 cells against 81,059 for release 1.3's patched copy (both
  with the macros). The extra cells are in the Taylor lane's and the step
  unit's arithmetic, which the RTL change did not touch, and the cause is
  the spread of synthesis: five draws of each RTL give 80,172 to 84,682
  (main) and 79,446 to 82,763 (release 1.3), and the flow's draw of main is
  the largest ([runs/trial_1200.rst](runs/trial_1200.rst), section "Size
  of the final revision"). The fix belongs to release 2.1.
- Channel X of base overflows 348 gcells at the first global route (395 in
  release 1.1). The cause is found: synthesis chains each bit's read mux
  out of the rows' order, so the cell of rows 2 and 5 is pulled down the
  channel. Holding the read mux at its read data cut the overflow to 85 but
  cost 43 ps of setup, so it was not adopted
  ([runs/channel_x.rst](runs/channel_x.rst)). Detailed routing is clean.
- Setup of base at sign-off is +2.2 ps, on the `refill_valid` port path to
  the refill clock gate. Six of the ten worst setup paths of base carry two
  to four hold pads, whose own hold paths now keep +53 to +97 ps at FF
  ([runs/respin_2_0.rst](runs/respin_2_0.rst)); removing the excess was not
  tried.
- DRC runs on 111 of the 551 windows that the command draws, and leaves out
  the rules that the kit's stock blocks break too.
- Two mutants survive sign-off's bench, the store clock gate's enable stuck
  at 1 and the store gate fed the inverted clock. Neither changes an output,
  and the gating bench of `make unit` catches both.
- The 1200 MHz trial `trial_1200_1` misses by up to 40.5 ps on the routed
  layout by the flow's extraction and by 31.8 ps by sign-off's (510
  endpoints, the refill gate's enable among them at -25.2 ps), with two
  slew misses. Its rebuild from main, `trial_1200_2`, misses by 10.5 ps on
  18 endpoints and holds port registers only within 47.3 ps of the mean at
  SS (limit 41.7). Both are over the SLVT limit (37.7% and 42.7%)
  ([runs/trial_1200.rst](runs/trial_1200.rst)). On release 2.0's base
  layout the refill gate path would miss by 55.4 ps at 1200 MHz.
- The 1200 MHz levels have no layout closed at their grade, so their
  timing and layout checks have not passed on a layout of generation 2.
  Main's base layout at 1066.7 MHz (`main_base_1`) passes every sign-off
  check but `record` (setup +24.9 ps against release 2.0's recorded
  +2.2 ps), and the 1200 MHz level's power and drop checks pass on it, with
  the workload at 0.8333 ns ([runs/generation_2.rst](runs/generation_2.rst)).
- CI places the base revision only, so the early runs of the two final
  levels read the synthesized netlist and judge no taps; the final
  layout's taps are judged by the whole sign-off alone.

Nothing is pending in `signoff/pending`.

## Releases

| Release | Commit | Release run | What changed |
| --- | --- | --- | --- |
| 1.0 | f166069 | `release_3` ([record](runs/release_3.rst)) | first layouts of both revisions |
| 1.1 | d91ea6e | `release_4` ([record](runs/release_4.rst)) | macro clock gates, hold recovery, pins frozen |
| 1.2 | 1ee9ced | `release_6` ([record](runs/release_6.rst)) | ECO 1 in the base layers: `RANGE_ERROR` |
| 1.3 | 6f3f139 | `release_7` ([record](runs/release_7.rst)) | spare islands, ECO 2 in metal: `GATE_ENABLE[5]` |
| 2.0 | 02278a5 | `release_8` ([record](runs/release_8.rst)) | both ECOs in the RTL, both revisions laid out again with spares in the base layers, layout generation in `ID` |

The detail of releases 1.0 to 1.3 is in
[doc/releases_1.md](doc/releases_1.md).

## Hand-off

`make handoff` (and `REVISION=final make handoff`) writes the views of the
routed layout into `build/<revision>/handoff/`, runs their checks and then
writes `handoff.sha256`:

| View | Files |
| --- | --- |
| Layout | `jpp_slice.gds` |
| Abstract | `jpp_slice.lef` |
| Timing models | `jpp_slice_ss.lib`, `jpp_slice_tt.lib`, `jpp_slice_ff.lib` |
| Netlists | `jpp_slice.v`, and `jpp_slice_physical.v` with supplies and physical cells |
| Parasitics | `jpp_slice_ss.spef`, `jpp_slice_tt.spef`, `jpp_slice_ff.spef` |
| Sign-off constraints | `sdc/jpp_slice.func.sdc` (with `jpp_slice.func_timing.sdc`), `sdc/jpp_slice.shift.sdc` |
| Standalone constraints | `sdc_standalone/jpp_slice.<mode>_<corner>.sdc`, budgets written out |
| Power | the table in [doc/integration.rst](doc/integration.rst) (`make power-table`) |

[doc/integration.rst](doc/integration.rst) tells a chip team how to use them.

## Building

The sign-off command `signoff` (the machine's) and the team's synthesis,
layout, simulation and equivalence tools are needed; [tools/](tools/README.rst)
names them, with their versions and the step that each one runs. The flow
itself uses OpenROAD's commands and KLayout for the GDS merge and pictures.
`make signoff` and the proof need a clone with its history, since they
rebuild parts of release 1.3 from its commit.

| Command | What it does |
| --- | --- |
| `.ci/run` (runs `make ci`) | the test command: model self-tests, vector check, unit benches, the testbench under sign-off at all four levels with coverage and mutants on base, synthesis of both revisions, the constraints of each mode at both grades on both revisions' netlists, base layout through placement, the floorplan check, equivalence of the placed netlist, and sign-off's early run at all four levels (the two base levels on the base placement, the two final levels on the final netlist); 18.4 minutes on a clean clone of commit 63269bc ([runs/ci_early.rst](runs/ci_early.rst)) |
| `make synth` | synthesis (`build/<revision>/synth/`) |
| `make layout-final layout-gds layout-images` | floorplan to routed, filled layout and GDS (`build/<revision>/layout/`) |
| `make unit` | unit benches of the arithmetic against the model, and the clock gating bench |
| `make own-checks`, `make own-checks-negative` | the project's own checks that sign-off does not make, and each on bad inputs |
| `make handoff` | hand-off views with their checks and `handoff.sha256` |
| `make power-table`, `make hold-classes`, `make setup-pads` | power at SS, TT and FF for the chip's budget; hold buffers by class; hold pads on the worst setup paths |
| `make release13-layouts` | release 1.3's eight layouts from its commit, checked against [runs/release_1_3_sums.txt](runs/release_1_3_sums.txt) |
| `make equiv-release13` | the proof of the revision's 2.0 RTL against release 1.3's ECO 2 netlist, with the register pairing before it |
| `make trial-1200`, `make trial-timing` | the 1200 MHz trial, built afresh from main; sign-off's timing group at the 1200 MHz limits on its routed layout |
| `make gate-paths`, `make group-skew` | the clock gate enable paths at SS on a routed layout; failing setup groups with their clock latencies and derated skew (`GRADE` selects the constraints) |
| `make synth-draws` | synthesis of the same sources with five seeds, to judge a difference against the spread of synthesis |
| `make layout-eco ECO_SCRIPT=eco/timing_repair.tcl`, `make eco-patch` and the other metal ECO steps | ECOs on a signed-off layout of the same commit, outside `make signoff` and CI; release 1.3's ECO patches run at commit 6f3f139 ([eco/README.rst](eco/README.rst)) |
| `make signoff` | both revisions from a clean checkout to GDS and hand-off views, then `signoff` and the own checks on each, then the routed DEF files against [runs/layout_sums.txt](runs/layout_sums.txt); `SIGNOFF_ARGS=--release` applies the release bars |

`REVISION=final` selects the final revision and `GRADE=1200` the 1200 MHz
constraints. Outputs go to `build/`, which a
checkout may link to a cache folder. The outline is fixed in
`flow/settings.tcl` and the pins in `flow/pins.tcl`.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline,
  clocking, record store, the physical plan and the spare cells.
- [doc/interface.rst](doc/interface.rst): ports, registers, handshakes,
  resets and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the
  plans and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): what the chip needs from
  the block's views.
- [doc/releases_1.md](doc/releases_1.md): releases 1.0 to 1.3.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
