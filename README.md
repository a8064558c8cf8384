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

The picture is the routed block of release 1.1.1 (commit ef284ac, its
release run), drawn by `scripts/layout_image.tcl` with `SHOW_ROUTING=1`.
Release 1.0's floorplan is `runs/occ_release_1_0_routed.png`.

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [pin order](doc/pin_order.rst),
[design review](doc/design_review.rst); run records in [runs/](runs/),
the release in [runs/release_1_1_1.rst](runs/release_1_1_1.rst), the
register-port fix and its first layout run in
[runs/register_port_fix.rst](runs/register_port_fix.rst).

## Status

* **The RTL at the head of main is that of release 1.1.1 with the
  register-port fix** (commit 91ddbff): after both resets, with any
  overlap and either release order, no access from before them, from
  power-up or from scan shift takes effect (specification, section 7;
  design review R15). The bench, coverage and mutants pass on it.
  **Its layout is built but not yet signed off**: the release run of the
  fix, `make signoff NUM_CORES=15` of commit 369f1af run as the recipe's
  stages (`make clean gds eco views`, then `make signoff-checks`), ended
  its layout and views at 06:46 on 29 December 2026. The flow's own report
  after its ECO stage read setup +16.0 ps at SS and hold +8.0 ps at FF,
  with 0 detailed-route violations; these are the flow's figures, not
  sign-off's. Its views are committed (c4d5408); its sign-off checks
  (`make signoff-checks` with `SIGNOFF_FLAGS=--record`) had not ended at
  this commit, so the figures below are still release 1.1.1's and
  `signoff/pending` holds the record as open.
* **Release 1.1.1 is commit ef284ac**, the last block signed off, built
  from the RTL before the fix: the packed floorplan of the specification,
  section 10.2, with the clock spread within the plan (section 10.5,
  step 8) and an ECO stage that ends with a second route keeping one
  listed spot clear (section 10.4). One clean, unattended
  `make signoff NUM_CORES=8` of it read **SIGNOFF PASS** and every own
  script passed; `signoff run --release` beside the lock read
  **SIGNOFF PASS** (runs/release_1_1_1.rst). Its spot list runs at ef284ac, where it is
  `flow/eco_reroute_nets.txt`; it is kept as
  `flow/release_1_1_1/eco_reroute_nets.txt`, which neither the build nor
  CI reads, and the ECO stage's list is now empty.
* Release 1.1 (commit 013365c) met every sign-off check with the spread
  above the plan (runs/release_1_1.rst). Release 1.0 (commit 3ae55bf)
  stays buildable from its commit; its own bank-route check fails
  (205.6 um against 165 um, runs/release_1_0.rst).

## Targets and results

Each figure is from the routed database after the ECO stage of a release
run, a clean `make signoff NUM_CORES=8` of the commit named in the column,
as judged by that run's own `signoff` run and the project's scripts:
release 1.0's is closure attempt 5 (runs/release_1_0.rst), release 1.1's
and release 1.1.1's are their release runs (runs/release_1_1.rst,
runs/release_1_1_1.rst). All three are of the RTL before the
register-port fix; the layout of the fix has no figures yet.

| Target | Bound | Release 1.0 (3ae55bf) | Release 1.1 (013365c) | Release 1.1.1 (ef284ac) | Source |
|---|---|---|---|---|---|
| Setup at SS, func | at least 0 ps | +7.5 ps | +4.8 ps | +6.2 ps | signoff `slack` |
| Hold, every corner and mode | at least 0 ps | +8.2 ps at FF | +8.7 ps at FF | +7.5 ps at FF | signoff `slack` |
| Data-pin slew | 320 ps | within | 305.8 ps (FF) | 285.7 ps (FF) | signoff `electrical` |
| Port skew | 44.45 ps (5% of the period) | 34.5 ps | 34.2 ps | 33.2 ps | signoff `clocks` |
| Clock-pin slew | 60 ps at TT | 50.5 ps | 45.8 ps | 44.1 ps | signoff `clocks` |
| Clock spread at SS / FF | 120 / 75 ps (plan) | **138.1 / 81.1 ps** | **152.5 / 93.6 ps** | 116.2 / 68.2 ps | `scripts/clock_report.tcl` |
| Bank route to the crossbar | 165 um | **205.6 um**, banks 0, 8, 12 over | 152.1 um, every bank within | 150.8 um (bank 8) | `scripts/bank_routes.tcl` |
| Latency, every bank | at most 10 cycles | 9 cycles | 9 cycles | 9 cycles | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 (model 1.802) | 1.794 | 1.794 | bench `+test=workload` |
| Cell count | about 50,000 | 51,705 synthesized, 54,971 routed | 51,705, 55,399 | 51,705, 55,471 | signoff `size`, `placement` |
| SLVT share | at most 32% of cells | 6.1% | 7.0% | 7.0% | `scripts/slvt_share.tcl` |
| Static IR drop | 3% (21 mV) | 12.9 mV (1.84%) | 12.9 mV (1.84%) | 12.9 mV (1.84%) | signoff `ir` |
| Power at TT, workload | (recorded) | 81.1 mW | 82.1 mW | 82.1 mW | signoff `power` |
| DRC, LVS | clean | 0, pass | 0, pass; routing 0 violations | 0, pass; routing 0 violations | signoff `drc`, `lvs`, `routing` |
| Mutants | all caught or proven equivalent | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff `mutants` |
| Timing models | agree with the block | 1,178 figures a corner within tolerance | 1,178 figures a corner within tolerance | 1,178 figures a corner within tolerance of the block without derates; the models carry no derate and read better than the signed-off block by up to 32.1 ps (input setup), 28.7 ps (input hold), 17.8 and 55.2 ps (latest and earliest clock-to-output) at SS, which the chip must add or cover by its own derate (integration notes, section 4) | runs/views.rst |

## Closed and open

Closed: the RTL with the register-port fix, the testbench, coverage and
mutants (they pass in CI); the tests of both resets with a short overlap
(`+test=overlap`, `+test=start +first=both` and `+first=scan`, and the
sequence `core_first` of `scripts/reset_xsim.tcl`), each of which failed
on the RTL before the fix; release 1.1.1 on the packed floorplan, with its
views, pin order, integration notes and records.

Open:

* The layout of the register-port fix: a new `make signoff NUM_CORES=8`
  must finish and pass, and its views, integration notes, records and
  picture must be written from it (runs/register_port_fix.rst gives how far
  the first run got). Until then `signoff/pending` holds the rebuilt views
  and the record.
* Interface, section 3, bounds the register acknowledge near a reset
  release by `scripts/reg_release.py` on the synthesized netlist of the fix
  (edge 9 and edge 13); the one edge added when a synchronizer resolves
  late is reasoned, not simulated.
* The stand-alone shift-mode constraints of release 1.1.1 read hold at FF
  at +0.43 ps, against +7.45 ps in sign-off, because their port delays
  count from one reference register for all corners (runs/views.rst,
  section 4).
* Release 1.0's bank routes (205.6 um): that floorplan is no longer the
  default and is not repaired.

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
| `make eco` | the ECO stage on the routed database: timing, slew and port-skew repair, detailed routing from the guides, extraction and timing one corner a session, a second detailed route with the spots of `flow/eco_reroute_nets.txt` kept out (none while the list is empty), then the final report and GDS of the flow variant `eco` |
| `make views`, `make views-compare`, `make views-sdc-readback` | hand-off views under `build/views/`, each timing model timed against the block, the stand-alone SDC read back |
| `make signoff` | clean rebuild to GDS, the ECO stage, the views, then `signoff run signoff/occ.toml` and the project's own scripts (scan shift, clock report, M7 reservation, floorplan, SLVT share, bank routes, four-state reset, register acknowledge near a reset release, IR estimate) |
| `make signoff-checks` | the same checks on the layout in `RESULTS`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make cells` | cell count by unit of the synthesized RTL |

`build/` is not part of the repository; every result is rebuilt from the
committed files. `make signoff NUM_CORES=8` took 4 h 10 min for release
1.1.1, 63 minutes of it in the ECO stage and 56 in its second route, with
up to 31.1 GiB in one process (runs/release_1_1_1.rst, section 3).
