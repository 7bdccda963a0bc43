# Shelf-JPP predictor slice (`jpp_slice`)

`jpp_slice` is one of the sixteen j-particle predictors of an N-body
accelerator. It keeps 384 particle records in 18 SRAM macros, evaluates the
sixth-order Hermite predictor for a range of them at one system time, and
sends one 512-bit predicted record every three cycles of its 1066.7 MHz core
clock to a cluster of force pipelines. It is built in ASAP7 as one flat
block, in two revisions from one RTL tree: `base`, and `final`, which adds the
predicted jerk on pins that the base revision drives low. Both revisions are
laid out in the same outline, with the same pins, macro placement and power
grid.

![Floorplan of the routed base layout](runs/images/base_floorplan.png)

The routed base layout (run `base_run16` in [runs/runs.csv](runs/runs.csv))
with its supply wiring and signal wires hidden: standard cells in green,
the 18 macros in six columns of three, the channels between the columns,
the logic band along the south edge and the pin groups on the die edge.
The full pictures of both revisions, with the M8 and M9 mesh, and their
congestion and density maps are in [runs/images/](runs/images/).

## Release 1.0

This is release 1.0 of the block. Its figures come from the layouts
`base_run16` and `final_run8`, made by the flow of commit 0d2b4c7 from the
RTL frozen at commit 65d08c6, judged by the machine's `signoff` command
(whole runs `base_signoff_7` and `final_signoff_3`, recorded in
[runs/signoff.csv](runs/signoff.csv)) and by the project's own checks.
The release run `release_3` ([runs/release_3.rst](runs/release_3.rst)) is
`make signoff SIGNOFF_ARGS=--release` on a clean clone of commit f166069:
it rebuilt both revisions to the same routed DEF files, wrote and checked
their hand-off views, gave SIGNOFF PASS under the release bars for each
with every recorded figure matched, and passed the own checks. The base
revision's sign-off had to be started again by the same command in that
clone, because a leftover run had written into its output folder; the
record says so. Later commits change only documents, records and a comment.

| Target | Required | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Clock, setup in functional mode at SS, 5% OCV, 28 ps uncertainty | 1066.7 MHz, slack ≥ 0 | +15.0 ps | +12.1 ps | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.3 ps | +7.5 ps | sign-off `slack` |
| Setup and hold in shift mode (100 MHz) | met | met | met | sign-off `slack` |
| Request to first predicted record | ≤ 32 cycles | 26 cycles, every request | 26 cycles | testbench `latency` |
| One record every three cycles | 3.0 | 3.0 over 2,304 records | 3.0 | testbench `workload` |
| Bit-exact to the reference model | every record | every record of 10 runs | every record of 10 runs | sign-off `bench`, `gatesim` |
| Macro read data passes only the row select before capture | by structure | 6:1 select held in placement (2,539 cells) | held (2,532 cells) | flow placement stage |
| Idle standard-cell power against full load | ≤ 15% | 3.6% (1.91 of 53.4 mW) | 3.2% (1.89 of 58.7 mW) | own `idle-power-check` |
| Power for the chip's budget, with the macros | figures | 143.8 mW full load, 91.9 mW idle (TT) | 149.2 and 91.9 mW | [power table](doc/integration.rst) |
| Skew within the core domain, over every register and macro clock pin | ≤ 80 ps | 62.6 ps (worst at SS) | 69.1 ps (worst at SS) | own `skew-check` |
| Port registers within 5% of the period of the mean arrival | ≤ 46.9 ps | 19.2 ps at SS | 29.4 ps at SS | sign-off `clocks` |
| SLVT share of cells | ≤ 35% | 24.7% | 29.1% | own `vt-check` |
| Static IR drop per rail, macros at 2.0 mW | ≤ 3% | 0.28% | 0.27% | sign-off `ir` |
| Signal routing M1 to M7, power on M8 and M9 | M7 top | passed | passed | sign-off `routing` |
| DRC, LVS, equivalence, gate simulation | pass | pass | pass | sign-off |
| Coverage of lines and branches | ≥ 90% | 100% and 99.5% | 100% and 99.5% | sign-off `coverage` |
| Mutants caught | ≥ 85% | 29 of 30 (96.7%) | 29 of 30 (96.7%) | sign-off `mutants` |
| Outline | die ≤ 53,012 um², 3:2 | 282.096 x 187.920 um (53,011 um²) | the same | sign-off `goals`, `frozen` |
| Pins, macro placement and power grid of the final revision | as the base | - | unchanged | sign-off `frozen`, own `frozen-design-check` |
| Starting utilization | 50% (base), about 54% (final) | 49.85% | 54.84% | `layout-check` |
| Cell count | about 48,000 (estimate) | 72,982; plan corrected to about 74,000 | 81,013 | synthesis |
| Resident entries | 320 to 512 | 384 (18 macros) | 384 | RTL |

## What is closed, estimated and open

Closed: both revisions are signed off. The whole sign-off runs gave
SIGNOFF PASS, the final one with its ports, pins, pin order, outline and
supply-only layers (V7 to M9) held to the base layout, and the own checks
pass on both layouts, the final revision's macro placement and supply
wiring compared shape by shape with the base. Nothing is pending in
`signoff/pending`. The specification, the reference model and its vectors,
the RTL (frozen at 65d08c6), the testbench, synthesis, equivalence, the
floorplan, scan (16 chains, shift simulated through every chain), the
clock tree with the macros balanced among the registers, routing, the GDS,
IR drop and the hand-off views are closed. The ECO stage has run once on
the base layout ([runs/eco_base.rst](runs/eco_base.rst)).

Estimated: SRAM timing and power rest on the kit's typical-only macro view,
so every path through a macro and every macro power figure is an estimate,
and the GDS holds the macros as their LEF outlines only. The kit has one set
of RC rules for every corner.

Open: DRC runs on the windows that the command draws, and leaves out the
rules that the kit's stock blocks break too (15 on the base layout, 14 on
the final one). The one mutant that the sign-off benches miss (the store
clock gate's enable stuck at 1) changes no output; the gating bench of
`make unit` catches it.

## Changes in release 1.0

- The macro clock pins are sinks of the register clock tree, and the skew
  target and `skew-check` count them (62.6 and 69.1 ps, against 227.9 and
  333.5 ps with the macros hung on buffers beside the nearest leaf).
- The outline is a goal of the limits (die area at most 53,012 um²), and
  the final revision's frozen table also holds the supply-only layers.
- `frozen-design-check` compares the final revision's macros and supply
  wiring with the base layout.
- Power table for the chip's budget in the integration notes
  (`make power-table`).
- Hand-off constraints with the port budgets written out, which read
  without the sign-off installation and give the sign-off slack.
- The ECO stage reads sign-off's parasitics, and has run once.
- The floorplan picture (`make layout-images`).
- The router's own commands stand behind hooks in `tools/`.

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

| Command | What it does |
| --- | --- |
| `.ci/run` (runs `make ci`) | the landing checks: model self-tests, vector check, unit benches, the testbench under sign-off with coverage and mutants for both revisions, synthesis and layout through placement, the floorplan check, equivalence of the placed netlist, and the early sign-off of the constraints |
| `make synth` | synthesis (`build/<revision>/synth/`) |
| `make layout-final layout-gds layout-images` | floorplan to routed, filled layout and GDS (`build/<revision>/layout/`) |
| `make unit` | unit benches of the arithmetic against the model, and the clock gating bench |
| `make own-checks` | the project's own checks that sign-off does not make |
| `make handoff` | hand-off views: GDS, LEF, netlists, Liberty and SPEF at three corners, constraints by mode, with their checks and `handoff.sha256` |
| `make power-table` | idle and full-load power at SS, TT and FF for the chip's budget |
| `make layout-eco ECO_SCRIPT=eco/timing_repair.tcl` | an ECO on the signed-off final database, timed with sign-off's parasitics ([eco/README.rst](eco/README.rst)) |
| `make signoff` | both revisions from a clean checkout to GDS and hand-off views, then `signoff` and the own checks on each; `SIGNOFF_ARGS=--release` applies the release bars |

`REVISION=final` selects the final revision. Outputs go to `build/`, which
a checkout may link to a cache folder. The outline is fixed in
`flow/settings.tcl` and the pins in `flow/pins.tcl`, which
`scripts/freeze_pins.py` wrote from the base layout.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline,
  clocking, record store and the physical plan.
- [doc/interface.rst](doc/interface.rst): ports, registers, handshakes,
  resets and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the
  plan and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): what the chip needs from
  the block's views.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
