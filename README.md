# Yoakum-OCC

Yoakum-OCC (`occ`) is the cluster occlusion culler of a GPU geometry engine.
Each core cycle it accepts up to two clusters (a screen box and a nearest
depth), looks each one up in a 256-tile cache of a hierarchical depth pyramid,
and returns in order a verdict that says whether the cluster is hidden. The
block is implemented flat in ASAP7 at 1.125 GHz (0.889 ns at SS, 0.63 V,
100 C), with 16 data-bank SRAMs (`fakeram_256x64`), 8 tag SRAMs
(`fakeram7_64x28`) and about 55,000 standard cells, from SystemVerilog to GDS
on OpenROAD-flow-scripts with the project's own Tcl hooks. The chip places
eight copies, one per geometry engine.

<img src="runs/occ_routed.png" alt="Routed occ" width="420">

The picture is the routed block of release 1.0 (closure attempt 5, commit
3ae55bf), drawn by `scripts/layout_image.tcl` with `SHOW_ROUTING=1`. The
packed floorplan of closure attempt 9 is `runs/occ_attempt9_routed.png`.

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [pin order](doc/pin_order.rst),
[design review](doc/design_review.rst); run records in [runs/](runs/).

## Targets and results

**Release 1.0 is commit 3ae55bf** and is the block to hand off: one clean
`make signoff NUM_CORES=8` of it read **SIGNOFF PASS** (runs/release_1_0.rst).
Its own bank-route check fails (205.6 um against 165 um), so the block is
not signed off in full.

**Release 1.1 was not taken.** It was to pack the bank pairs about a 16 um
centre gap and hold the crossbar at the centroid of the bank channels, to
bring every read net within 165 um. Three whole runs of that floorplan were
made, each one clean `make signoff NUM_CORES=8`, and each read **SIGNOFF
FAIL** (runs/closure_1_1.rst, section 10):

* attempt 6 (fbd04a4) on setup, hold, port skew and slew;
* attempt 7 (4a7a2d9) on setup, by 27.6 ps;
* attempt 9 (2532e5e) on setup by 4.0 ps and on data-pin slew, with every
  bank route within 165 um (151.9 um).

Each also failed rebuilt and record, since the committed views and record
are release 1.0's. Main therefore builds the release 1.0 floorplan again by
default (commit 235063e), and the packed floorplan is built with
`BANK_CENTRE_GAP=16 CROSSBAR_REGION=1`. The default on main, release 1.0's
floorplan with the flow changes made since, has had no whole run; CI runs
it through placement.

The next table gives each target of the specification against the routed
database after the ECO stage of each run, as judged by its own `signoff` run
and the project's scripts.

| Target | Bound | Release 1.0 (attempt 5, 3ae55bf) | Attempt 9, packed (2532e5e) | Source |
|---|---|---|---|---|
| Setup at SS, func | at least 0 ps | +7.5 ps | **-4.0 ps**, 4 verdict writes | signoff `slack` |
| Hold, every corner and mode | at least 0 ps | +8.2 ps at FF | +8.2 ps at FF | signoff `slack` |
| Data-pin slew | 320 ps | within | **330.3 ps**, 13 pins over at SS | signoff `electrical` |
| Port skew | 44.45 ps (5% of the period) | 34.5 ps | 33.6 ps | signoff `clocks` |
| Clock-pin slew | 60 ps at TT | 50.5 ps | 43.7 ps | signoff `clocks` |
| Clock spread at SS / FF | 120 / 75 ps (plan) | 138.1 / 81.1 ps | 150.6 / 91.9 ps | `scripts/clock_report.tcl` |
| Bank route to the crossbar | 165 um | **205.6 um**, banks 0, 8, 12 over | 151.9 um, every bank within | `scripts/bank_routes.tcl` |
| Latency, every bank | at most 10 cycles | 9 cycles | 9 cycles | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 (model 1.802) | 1.794 | bench `+test=workload` |
| Cell count | about 50,000 | 51,705 synthesized, 54,971 routed | 51,705 synthesized, 55,364 routed | signoff `size`, `placement` |
| SLVT share | at most 32% of cells | 6.1% | 7.0% | `scripts/slvt_share.tcl` |
| M7 reservation | a third of the tracks | 33.2%, no signal wire in it | 33.2%, no signal wire in it | `scripts/check_floorplan.tcl`, `scripts/m7_reservation_wires.tcl` |
| Static IR drop | 3% (21 mV) | 12.9 mV (1.84%) | 12.9 mV (1.84%) | signoff `ir` |
| Power at TT, workload | (recorded) | 81.1 mW | 82.1 mW | signoff `power` |
| DRC, LVS | clean | 0, pass | 0, pass | signoff `drc`, `lvs` |
| Mutants | all caught or proven equivalent | 30 of 30, 20 of 20 | pass | signoff `mutants` |
| Timing models | agree with the block | 1,178 figures a corner within tolerance | not built for a release | runs/views.rst |

## Closed and open

Closed:

* RTL, testbench, coverage and mutants; the function checks pass in CI and
  in every run.
* Release 1.0: SIGNOFF PASS in func and shift, with views, pin order,
  floorplan record and integration notes from its database. These
  documents describe release 1.0, the hand-off.
* On the packed floorplan: fill control pins beside the fill logic (floorplan
  check `fill_control`); slot registers at the centroid (2.1 um off in
  attempt 9); bank routes within 165 um, after the read multiplexer of the
  west column was put in the crossbar region and the slot registers' tree
  buffers let into it (runs/closure_1_1.rst, section 8); the ECO stage's
  final figure equal to sign-off's; clock-pin slew and port skew within
  their limits.
* The three attempts of the packed floorplan, recorded with their figures
  (runs/closure_1_1.rst, sections 6, 9 and 10).

Open:

* Release 1.1, not taken. Attempt 9 missed setup at SS by 4.0 ps on the
  verdict write, the last reduction cycle (review finding R20), and data-pin
  slew on 13 pins; the verdict write had +24.3 ps in attempt 7, and the
  tree moves by about 20 ps from one run to the next on this floorplan.
* Bank routes on the default floorplan: 205.6 um (release 1.0) against
  165 um. This is the one row of `signoff/pending`, so `make signoff` ends
  with status 2.
* Clock spread above the plan: 138.1 ps at SS in release 1.0 and 150.6 ps
  in attempt 9, whose latest sinks were reduction registers.

## Tools and commands

The project needs the machine's `signoff` command (the sign-off of every
check it runs), OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with
the ASAP7 platform, OpenROAD and its `sta`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU time (`/usr/bin/time`), and Python 3
with pytest and docutils (pytest is installed by `.ci/run`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan target check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds` | flow stages, each saving its database under `build/flow/` |
| `make eco` | the ECO stage on the routed database: timing, slew and port-skew repair, detailed routing from the guides, extraction and timing one corner a session, then the final report and GDS of the flow variant `eco` |
| `make views`, `make views-compare`, `make views-sdc-readback` | hand-off views under `build/views/`, each timing model timed against the block, the stand-alone SDC read back |
| `make signoff` | clean rebuild to GDS, the ECO stage, the views, then `signoff run signoff/occ.toml` and the project's own scripts |
| `make signoff-checks` | the same checks on the layout in `RESULTS`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make cells` | cell count by unit of the synthesized RTL |

`build/` is not part of the repository; every result is rebuilt from the
committed files. `make signoff NUM_CORES=8` takes about 3.5 hours, an
hour of it in the ECO stage, with up to 30.1 GiB in one process (attempt 7;
attempt 9 took 3 h 43 min to its verdict).
