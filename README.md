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
packed floorplan of closure attempt 7 is `runs/occ_attempt7_routed.png`.

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [pin order](doc/pin_order.rst),
[design review](doc/design_review.rst); run records in [runs/](runs/).

## Targets and results

**Release 1.0 is commit 3ae55bf** and is the block to hand off: one clean
`make signoff NUM_CORES=8` of it read **SIGNOFF PASS** (runs/release_1_0.rst).
Its own bank-route check fails, so the block is not signed off in full.
Main now builds the corrected floorplan planned for release 1.1 (pairs
packed about a 16 um centre gap, the crossbar slot registers held at the
centroid of the bank channels, SLVT clock gates). Its one whole run,
closure attempt 7 of commit 4a7a2d9, read **SIGNOFF FAIL** on setup at SS
(and on rebuilt and record, which fail in any run whose views are not yet
committed; runs/closure_1_1.rst, section 6), so release 1.1 has not been
made. The commits after 4a7a2d9 change records and documents, and lower
the ECO stage's hold margin from 20 to 10 ps, which on attempt 7's routed
database gave +15.2 ps of setup and +7.8 ps of hold, and its sign-off then
failed only on rebuilt and record (section 7 of the same record); no whole
run was made at 10 ps.

The next table gives each target of the specification against the routed
database after the ECO stage of each run, as judged by its own `signoff` run
and the project's scripts.

| Target | Bound | Release 1.0 (attempt 5, 3ae55bf) | Attempt 7 (4a7a2d9) | Source |
|---|---|---|---|---|
| Setup at SS, func | at least 0 ps | +7.5 ps | **-27.6 ps**, 6 fill inputs | signoff `slack` |
| Hold, every corner and mode | at least 0 ps | +8.2 ps at FF | +15.2 ps at FF | signoff `slack` |
| Port skew | 44.45 ps (5% of the period) | 34.5 ps | 44.1 ps | signoff `clocks` |
| Clock-pin slew | 60 ps at TT | 50.5 ps | 41.9 ps | signoff `clocks` |
| Clock spread at SS / FF | 120 / 75 ps (plan) | 138.1 / 81.1 ps | 128.0 / 76.7 ps | `scripts/clock_report.tcl` |
| Bank route to the crossbar | 165 um | **205.6 um**, banks 0, 8, 12 over | **172.4 um**, bank 8 over | `scripts/bank_routes.tcl` |
| Latency, every bank | at most 10 cycles | 9 cycles | bench passes (same RTL) | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 (model 1.802) | bench passes (same RTL) | bench `+test=workload` |
| Cell count | about 50,000 | 51,705 synthesized, 54,971 routed | 51,705 synthesized, 58,033 routed | signoff `size`, `placement` |
| SLVT share | at most 32% of cells | 6.1% | 6.2% | `scripts/slvt_share.tcl` |
| M7 reservation | a third of the tracks | 33.2%, no signal wire in it | 33.2%, no signal wire in it | `scripts/check_floorplan.tcl`, `scripts/m7_reservation_wires.tcl` |
| Static IR drop | 3% (21 mV) | 12.9 mV (1.84%) | 13.0 mV (1.85%) | signoff `ir` |
| Power at TT, workload | (recorded) | 81.1 mW | 82.0 mW | signoff `power` |
| DRC, LVS | clean | 0, pass | 0, pass | signoff `drc`, `lvs` |
| Mutants | all caught or proven equivalent | 30 of 30, 20 of 20 | pass | signoff `mutants` |
| Timing models | agree with the block | 1,178 figures a corner within tolerance | not built for a release | runs/views.rst |


## Closed and open

Closed:

* RTL, testbench, coverage and mutants; the function checks pass in CI and
  in both runs.
* Release 1.0: SIGNOFF PASS in func and shift, with views, pin order,
  floorplan record and integration notes from its database.
* Fill control pins beside the fill logic, held by the floorplan check
  (`fill_control`, seen failing on attempt 6's placement).
* Crossbar slot registers at the centroid: a 36 x 32 um region for them
  alone, 1.2 um from the centroid in attempt 7, with no overflow and 0.0 ps
  at global route (runs/closure_1_1.rst, section 2).
* ECO stage timed as sign-off times it: its final figure equalled
  sign-off's in attempt 7 (-27.6 ps and +15.2 ps), where attempt 6's read
  32 ps better (section 4).
* Clock-pin slew and port skew within their limits on the packed floorplan.

Open:

* Release 1.1. Attempt 7 missed setup at SS by 27.6 ps on six fill data
  inputs, each behind three delay cells that the ECO stage's 20 ps hold
  margin added (3,657 in all). The margin is now 10 ps; a whole
  `make signoff` of the floorplan at that margin is still to be run.
* Bank routes: 205.6 um in release 1.0 and 172.4 um (bank 8 alone) in
  attempt 7, against 165 um. This is the one row of `signoff/pending`, so
  `make signoff` ends with status 2.
* Clock spread above the plan (128.0 ps at SS). A tree rework met it after
  the tree but lost 31.5 ps at global route (section 3).
* Two whole runs of the packed floorplan were made (attempts 6 and 7), so
  the fallback of three failed attempts is not reached.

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
hour of it in the ECO stage, with up to 30.1 GiB in one process (attempt 7).
