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

The picture is the routed block of release 1.1.2 (the run of commit
49992e1), drawn by `scripts/layout_image.tcl` with `SHOW_ROUTING=1`.
Release 1.0's floorplan is `runs/occ_release_1_0_routed.png`.

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [pin order](doc/pin_order.rst),
[design review](doc/design_review.rst); run records in [runs/](runs/),
the release in [runs/release_1_1_2.rst](runs/release_1_1_2.rst) and the
tests of its register-port fix in
[runs/register_port_fix.rst](runs/register_port_fix.rst).

## Status

* **Release 1.1.2 reads SIGNOFF PASS, over two runs; the one clean run
  that shows it alone has not ended.** It is the RTL of release 1.1.1
  with the register-port fix (commit 91ddbff: after both resets, with any
  overlap and either release order, no access from before them, from
  power-up or from scan shift takes effect; specification, section 7;
  design review R15), laid out by a clean `make signoff NUM_CORES=15
  SIGNOFF_FLAGS=--record` of commit 49992e1. That run passed every own
  script and every sign-off check but `rebuilt`: the committed abstract
  was that of an earlier build of this layout, which had lost the
  detailed router's patch shapes. With the run's own abstract committed
  (842082d, four fewer M7 obstruction rectangles; the flow's inputs are
  unchanged), `make signoff-checks SIGNOFF_FLAGS=--record` at 842082d on
  the same layout read **SIGNOFF PASS** with every own script passing,
  and wrote `runs/signoff.csv` (runs/release_1_1_2.rst). The figures
  below are that layout's. `signoff/pending` is empty, since no check
  fails. A clean `make signoff` of 842082d, which is to show the pass from
  an empty build in one run, had not ended at this commit (see Open).
* The views in `views/` and `doc/pin_order.rst` are release 1.1.2's.
* Earlier releases, each built from its own commit: release 1.1.1
  (ef284ac), 1.1 (013365c) and 1.0 (3ae55bf), all without the
  register-port fix. Release 1.1.1's ECO stage kept one listed spot clear
  in a second route; that list runs at ef284ac and is kept as
  `flow/release_1_1_1/eco_reroute_nets.txt`, which neither the build nor
  CI reads. Release 1.0's own bank-route check fails at its commit
  (205.6 um against 165 um, runs/release_1_0.rst).

## Targets and results

Each figure is from the routed database after the ECO stage, as judged by
`signoff` and the project's scripts. Release 1.1.2's layout is the clean
`make signoff NUM_CORES=15` of 49992e1, judged again by `make
signoff-checks` at 842082d with the same figures (runs/release_1_1_2.rst);
release 1.1.1's is the clean `make signoff NUM_CORES=8` of ef284ac
(runs/release_1_1_1.rst), from the RTL before the register-port fix.

| Target | Bound | Release 1.1.1 (ef284ac) | Release 1.1.2 (49992e1) | Source |
|---|---|---|---|---|
| Setup at SS, func | at least 0 ps | +6.2 ps | +10.8 ps | signoff `slack` |
| Hold, every corner and mode | at least 0 ps | +7.5 ps at FF | +5.5 ps at FF | signoff `slack` |
| Data-pin slew | 320 ps | 285.7 ps (FF) | 294.1 ps (SS) | signoff `electrical` |
| Port skew | 44.45 ps (5% of the period) | 33.2 ps | 38.7 ps | signoff `clocks` |
| Clock-pin slew | 60 ps at TT | 44.1 ps | 45.8 ps | signoff `clocks` |
| Clock spread at SS / FF | 120 / 75 ps (plan) | 116.2 / 68.2 ps | **124.1** / 74.4 ps | `scripts/clock_report.tcl` |
| Bank route to the crossbar | 165 um | 150.8 um (bank 8) | 153.0 um (bank 0) | `scripts/bank_routes.tcl` |
| Latency, every bank | at most 10 cycles | 9 cycles | 9 cycles | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 | 1.794 | bench `+test=workload` |
| Cell count | about 50,000 | 51,705, 55,471 | 51,917, 56,413 | signoff `size`, `placement` |
| SLVT share | at most 32% of cells | 7.0% | 6.1% | `scripts/slvt_share.tcl` |
| Static IR drop | 3% (21 mV) | 12.9 mV (1.84%) | 13.0 mV (1.86%) | signoff `ir` |
| Power at TT, workload | (recorded) | 82.1 mW | 82.5 mW | signoff `power` |
| DRC, LVS | clean | 0, pass; routing 0 violations | 0, pass; routing 0 violations | signoff `drc`, `lvs`, `routing` |
| Mutants | all caught or proven equivalent | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff `mutants` |
| Timing models | agree with the block | 1,178 figures a corner within tolerance | 1,178 figures a corner within tolerance | runs/views.rst |

## Closed and open

Closed: the RTL with the register-port fix and its layout, release
1.1.2, which reads SIGNOFF PASS as above; the testbench, coverage and
mutants (they pass in CI); the tests of both resets with a short overlap (`+test=overlap`,
`+test=start +first=both` and `+first=scan`, and the sequence
`core_first` of `scripts/reset_xsim.tcl`), each of which failed on the
RTL before the fix.

Open:

* The clean `make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record` of
  842082d, started at 05:57 on 30 December 2026 (about 3 h here), had not
  ended at this commit. Its build inputs are those of 49992e1, so it is
  expected to rebuild the signed-off layout; until it has passed, the
  pass of release 1.1.2 rests on two runs, the clean build of 49992e1 and
  the sign-off checks of 842082d on its layout.
* The clock spread is 124.1 ps at SS against the plan's 120 ps (74.4 ps
  at FF against 75 ps; specification, section 10.5); no sign-off check
  judges it.
* `signoff run --release` was not run on release 1.1.2's layout (the lock
  itself was compared, and passed, in both runs above).
* The ECO swap step's shift-mode sessions leave the registers behind
  clock gates untimed (OpenSTA passes no edge through a gate whose test
  enable is held at 1) and read port budgets that differ from
  sign-off's; the step judges only the paths through the cells it swaps
  (runs/release_1_1_2.rst, section 5).
* Interface, section 3, bounds the register acknowledge near a reset
  release by `scripts/reg_release.py` on the synthesized netlist of the fix
  (edge 9 and edge 13); the one edge added when a synchronizer resolves
  late is reasoned, not simulated.
* The stand-alone shift-mode constraints read hold at FF at -0.15 ps
  on release 1.1.2's layout, against +5.9 ps in sign-off, because
  their port delays count from one reference register for all corners
  (runs/views.rst, section 4). A chip that times shift with them alone
  reads that miss on the path from `scan_in[1]`.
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
| `make eco` | the ECO stage on the routed database: clock-leaf split for clock-pin slew, timing, slew and port-skew repair, detailed routing from the guides, extraction and timing one corner a session, a second detailed route with the spots of `flow/eco_reroute_nets.txt` kept out (none while the list is empty), threshold-voltage swaps for slew and hold, then the final report and GDS of the flow variant `eco` |
| `make views`, `make views-compare`, `make views-sdc-readback` | hand-off views under `build/views/`, each timing model timed against the block, the stand-alone SDC read back |
| `make signoff` | clean rebuild to GDS, the ECO stage, the views, then `signoff run signoff/occ.toml` and the project's own scripts (scan shift, clock report, M7 reservation, floorplan, SLVT share, bank routes, four-state reset, register acknowledge near a reset release, IR estimate) |
| `make signoff-checks` | the same checks on the layout in `RESULTS`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make cells` | cell count by unit of the synthesized RTL |

`build/` is not part of the repository; every result is rebuilt from the
committed files. On this machine at `NUM_CORES=15`, release 1.1.2's clean
run took 150 min to the final database, 50 of them in the ECO stage, with
up to 34.0 GiB in one process, and `make signoff` 3 h 5 min in all
(runs/release_1_1_2.rst, section 3).
