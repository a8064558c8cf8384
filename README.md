# Yoakum-OCC

Yoakum-OCC (`occ`) is the cluster occlusion culler of a GPU geometry engine.
Each core cycle it accepts up to two clusters (a screen box and a nearest
depth), looks each one up in a 256-tile cache of a hierarchical depth pyramid,
and returns in order a verdict that says whether the cluster is hidden. The
block is implemented flat in ASAP7 at 1.125 GHz (0.889 ns at SS, 0.63 V,
100 C), with 16 data-bank SRAMs (`fakeram_256x64`), 8 tag SRAMs
(`fakeram7_64x28`) and about 54,000 standard cells, from SystemVerilog to GDS
on OpenROAD-flow-scripts with the project's own Tcl hooks. The chip places
eight copies, one per geometry engine.

<img src="runs/occ_routed.png" alt="Routed occ" width="420">

The picture is the routed block of the release run (closure attempt 5,
commit 3ae55bf) after its ECO stage, drawn by `scripts/layout_image.tcl`
with `SHOW_ROUTING=1`; the same script gives the same file from attempt 4's
database.

The specification is [doc/spec.rst](doc/spec.rst), the port and register
datasheet [doc/interface.rst](doc/interface.rst), the integration notes for
the chip [doc/integration.rst](doc/integration.rst), the pin order
[doc/pin_order.rst](doc/pin_order.rst) and the design review table
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Status

**Release 1.0 is commit 3ae55bf** (runs/release_1_0.rst). A clean,
unattended `make signoff NUM_CORES=8` of that commit (closure attempt 5,
runs/closure.rst, section 2.7) rebuilt the block from synthesis through the
ECO stage and the views, and its sign-off read **SIGNOFF PASS** (29 checks
passed, rebuilt and record among them). `signoff run signoff/occ.toml
--release`, run after it in a clean checkout of the same commit on that
run's build folder, read **SIGNOFF PASS** with 30 checks, the lock among
them. The run took 3 h 32 min with a peak of 29.7 GiB in one process.

**The block is not signed off in full.** The specification's floorplan
plan keeps every bank channel within about 135 um of the crossbar centre.
Six banks are over, 205.6 um at the longest (bank 8), because the outer pair
columns lie too far from any common centre. Three attempts were made at the
cause: the south row mirrored (kept), a crossbar region at the centroid
(global route overflowed, then timing lost), and the pairs packed about the
centre line. The packed rows (closure attempt 6, a whole `make signoff`
with `BANK_CENTRE_GAP=16`) brought the longest net to 178.4 um with three
banks over, but that run missed sign-off on setup (-25.8 ps at SS), so the
release keeps the spread rows (runs/closure.rst, section 2.8). None of the
attempts can meet 135 um: no common centre comes nearer than 143.7 um to
every read pin even with the pairs packed, and 164.9 um with them spread
(`scripts/bank_pin_bound.tcl`, runs/floorplan_record.rst, section 3). The project's own
`scripts/bank_routes.tcl` fails, so `make signoff` ends with status 2. The
item is the one row of `signoff/pending`, which the sign-off command does
not judge, so `--release` found nothing of its own open. The clock spread
(138.1 ps at SS against the plan's 120 ps) is also above the plan, though
no check fails on it.

The RTL is frozen at commit 6834102 with one later change in `occ_fill`
(commit c391129, runs/rtl_freeze.rst). Closure attempt 4, the clean run of
62f577f, made the committed views; attempt 5 repeated it stage for stage,
and the two runs' sign-off figures are the same. Unless a row says
otherwise, the figures below come from the release run, closure attempt 5,
and equal attempt 4's. The commits after 3ae55bf add records, record
scripts (`scripts/bank_pin_bound.tcl`, `scripts/views_sdc_readback.tcl`)
and the floorplan option `BANK_CENTRE_GAP`, which is unset, so the flow
builds the release floorplan (a floorplan run with it unset gave the
release run's floorplan DEF). No clean `make signoff` of a commit after
3ae55bf was made with the option unset.

## Targets and results

The next table gives each target of the specification against the measured
figure, on the routed database after the ECO stage of the release run
(closure attempt 5, clean `make signoff` of commit 3ae55bf), judged by its
own `signoff` run and own scripts. Hold buffers were counted on attempt 4's
equal database.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack at least 0 | +7.5 ps at SS in func (-7.6 ps before the ECO stage) | signoff `slack`, runs/closure.rst |
| Hold, every corner and mode | at least 0 ps | +8.2 ps at FF in func and shift | signoff `slack` |
| Latency, every bank | at most 10 cycles | 9 cycles | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 (model 1.802) | bench `+test=workload`, runs/model.rst |
| Resets from a random state | each alone, both, after scan | pass, two seeds each | bench `+test=start` |
| Cell count | about 50,000 | 51,705 at synthesis, 54,971 routed with scan, tree and repair | signoff `size`, `scripts/slvt_share.tcl` |
| Outline | 1.4:1, 46% starting utilization | 246.402 x 176.040 um (1.3997), 45.99% planned | runs/rtl_freeze.rst |
| M7 reservation | a third of the tracks | 33.2% (1,248 of 3,756 tracks in 39 stripes), no signal wire in them | `scripts/check_floorplan.tcl`, `scripts/m7_reservation_wires.tcl` |
| SLVT share | at most 32% of cells | 6.1% | `scripts/slvt_share.tcl` |
| Clock-pin slew | 60 ps at TT | 50.5 ps | signoff `clocks` |
| Port skew | 5% of the period (44.45 ps) | 34.5 ps at SS, 0 of 983 port registers over (59.7 ps in attempt 2) | signoff `clocks` |
| Clock tree | plan of section 10.5 | 2,318 hold buffers (1,775 before the ECO stage; 10,585 in run6); insertion 344.5 ps mean at SS, spread 138.1 ps (plan 120 ps) | `scripts/hold_buffers.tcl`, `scripts/clock_report.tcl` |
| Static IR drop | 3% per rail (21 mV) | 12.9 mV (1.84%) at sign-off on the workload; own estimate at the floorplan 19.6 mV (VSS) and 16.2 mV (VDD) with every macro clocked every cycle | signoff `ir`, `scripts/ir_estimate.tcl` |
| Power | (recorded) | 81.1 mW at TT on the workload, 51.9 mW in the macros | signoff `power` |
| DRC, LVS | clean | 0 DRC, LVS passes | signoff `drc`, `lvs` |
| Mutants | every mutant caught or proven equivalent | 30 of 30 general, 20 of 20 control | signoff `mutants` |
| Bank route to the crossbar | about 135 um | 205.6 um longest (bank 8), six banks over; no common centre nearer than 164.9 um to every read pin | `scripts/bank_routes.tcl`, `scripts/bank_pin_bound.tcl`, runs/floorplan_record.rst |
| Timing models | agree with the block | 1,178 figures a corner within tolerance at SS, TT and FF | runs/views.rst |

## Closed and open

Closed:

* RTL and testbench: 12 bench runs pass against the reference model, among
  them the resets from a random state of every flip-flop and memory (alone,
  together and after scan) and `+test=arrival`, which catches mutant 18.
  Coverage passes and the mutants are 30 of 30 and 20 of 20.
* Setup and hold: the routed database misses setup by 7.6 ps and hold by
  8.5 ps before the ECO stage, which repairs both on the flow's extraction
  and routes the whole block again from the guides to 0 violations; sign-off
  reads +7.5 ps and +8.2 ps (attempts 4 and 5).
* Port skew: the cluster-in entry gates, which the tree builder clocked
  54 ps early as a group, are lowered by buffers after the tree (section
  10.5 of the specification); 34.5 ps against 44.45 ps.
* Constraints: `func.sdc` holds `scan_en` at 0 for every reader, and the
  flow releases it only where it must; every stage report shows the
  functional view.
* Clock plan in the specification (section 10.5), built by the flow's hooks:
  SRAM clocks ahead of their registers, late gates raised, early port gates
  lowered, gates with a slow output moved to their loads, scan chains by
  clock group, HB delay cells for hold.
* Floorplan: south bank row mirrored onto the M4 tracks (floorplan check
  holds it), grid straps on a 2.7 um pitch; the own IR estimate passes.
* ECO stage inside `make signoff`, with its settings in `flow/backend.mk`,
  its port-register moves found by query, routing from the guides, and a
  failure on any violation it leaves.
* Hand-off views from `make views`, committed from attempt 4's database
  (3ae55bf) and matched by the release run's rebuilt check (5 of 5);
  timing-model record (runs/views.rst, all 1,178 figures a corner within
  tolerance), pin order (doc/pin_order.rst), floorplan record and
  integration notes (doc/integration.rst) with figures from the same
  database.
* One uninterrupted `make signoff` of one commit ending in SIGNOFF PASS
  (attempt 5), and release 1.0 with `signoff run --release`.
* Own scripts on the release run's database: scan shift (and its failure on a broken
  chain), clock report at every corner and mode, M7 wires, floorplan
  targets, SLVT share, four-state reset and the IR estimate pass.
* `runs/signoff.csv` recorded from the release run's database (`signoff
  run --record`, SIGNOFF PASS); the stand-alone SDC of each mode read back
  on the same database (runs/views.rst, section 4).

Open:

* Bank routes (the block is not signed off in full on their account): six
  banks over 135 um (205.6 um longest); the outer pair columns lie too far
  from any common crossbar centre. After three attempts at the cause (south
  row mirrored, crossbar region, pairs packed) the item stays with its
  figure and cause: no common centre is nearer than 164.9 um to every read
  pin in the release floorplan, nor than 143.7 um with the pairs packed
  (runs/floorplan_record.rst, runs/closure.rst, section 2.8). It is the one
  row of `signoff/pending`.
* Packed bank rows (attempt 6) are not adopted: 178.4 um of bank route,
  127.1 ps of clock spread, but -25.8 ps of setup at SS on the fill control
  inputs, which now enter above the centre gap, and 48.0 ps of port skew.
  A later release that packs the rows has to move those pins back beside
  the fill logic.
* Clock spread 138.1 ps at SS against the plan's 120 ps (81.1 ps at FF
  against 75 ps).
* CI's partial runs leave out the record check.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAMs |
| tb/ | self-checking top-level testbench with its own model of the culler |
| model/ | Python reference model, throughput model and vector generator |
| tests/ | model tests (pytest), generated vectors in `tests/cases/`, the four-state reset bench |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | ORFS configuration and hooks: synthesis, outline, macros and pins, taps, power grid, scan, clock tree and balance, routing, ECO stage, hand-off views |
| scripts/ | the project's own checks (stage reports, floorplan targets, SLVT share, scan shift and its broken-chain input, reset X simulation, IR estimate, bank routes, clock report, M7 reservation, hold buffers by class), the least reach of a common crossbar centre, the stand-alone SDC read-back, the pin order and integration figures, the stage times, and the generator of the bump feed points |
| signoff/ | sign-off configuration, the locked limits, and the pending list |
| views/ | the committed abstract (LEF) and timing models (Liberty at SS, TT and FF), written by `make views` |
| runs/ | run table, run records and pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of every
check it runs), OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with
the ASAP7 platform, OpenROAD and its `sta`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU time (`/usr/bin/time`), and Python 3
with pytest and docutils (pytest is installed by `.ci/run`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its stage checks, `signoff run --early` on the placed database, and the floorplan target check |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow/` |
| `make cells` | cell count by unit of the synthesized RTL |
| `make cts`, `make route`, `make final`, `make gds` | back-end stages |
| `make eco` | the ECO stage: timing, slew and port-skew repair on the routed database, detailed routing from the guides, then `eco-final` (unique cell names, final report and GDS of the flow variant `eco`) |
| `make views` | GDS, abstract, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDC and pin order under `build/views/` |
| `make views-compare`, `make views-sdc-readback` | each timing model timed against the block at its corner; the stand-alone SDC of each mode read back without the constraint helper (runs/views.rst) |
| `make signoff` | clean rebuild to GDS, the ECO stage, the views, then `signoff run signoff/occ.toml` and the project's own scripts |
| `make signoff-checks` | the same checks on the layout in `RESULTS`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |

`make signoff NUM_CORES=8` takes 3.2 to 3.5 hours: 91 to 108 minutes of stages to the routed database, 67 to 72 minutes of ECO stage with its final report (most of it the detailed route from the guides), 5 minutes of views, 17 minutes of sign-off and 10 of own scripts (attempts 4 and 5), with up to 29.7 GiB in one process.
`build/` is not part of the repository; every result is rebuilt from the
committed files.
