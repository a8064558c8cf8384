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

The picture is the routed block of candidate 1.1.2 (the register-port
fix's layout, flow of commit 34280e3, not signed off), drawn by
`scripts/layout_image.tcl` with `SHOW_ROUTING=1`. Release 1.0's floorplan
is `runs/occ_release_1_0_routed.png`.

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [pin order](doc/pin_order.rst),
[design review](doc/design_review.rst); run records in [runs/](runs/),
the last release in [runs/release_1_1_1.rst](runs/release_1_1_1.rst), the
layout runs of the register-port fix in
[runs/candidate_1_1_2.rst](runs/candidate_1_1_2.rst) and its tests in
[runs/register_port_fix.rst](runs/register_port_fix.rst).

## Status

* **The RTL at the head of main is release 1.1.1's with the register-port
  fix** (commit 91ddbff): after both resets, with any overlap and either
  release order, no access from before them, from power-up or from scan
  shift takes effect (specification, section 7; design review R15). The
  bench, coverage and mutants pass on it.
* **Its layout, candidate 1.1.2, is not signed off.** It was built by
  `make clean gds` of 369f1af at `NUM_CORES=15` and the ECO stage of
  7551674 with the final steps of 34280e3, which add a split of clock
  leaves over 54 ps of clock-pin slew at TT and threshold-voltage swaps
  for slew at SS and hold at FF (specification, section 10.5). Its
  `make signoff-checks` at 973cf5d read **SIGNOFF FAIL**: 25 checks
  passed, among them slack (setup +10.8 ps at SS, hold +5.5 ps at FF),
  electrical and clocks, which had failed on the first ECO stage of this
  layout; routing, drc and lvs failed, because the swap step wrote the
  database after extracting it, and extract_parasitics had dropped the
  detailed route's patch shapes (its DEF held 30 RECT lines, the
  placement blockages, where that of the first ECO stage held 100,791;
  runs/candidate_1_1_2.rst).
  Commit 82840c7 applies the swaps in a session that only reads and
  writes the database; on the first ECO database of this layout its DEF
  kept the 100,830 RECT lines of a plain read and write. Its layout run (the ECO stage again,
  then the views and the sign-off checks, about three hours here) had not
  ended at this commit. `signoff/pending` lists routing, drc, lvs and the
  record as open for this reason.
* The views in `views/` are candidate 1.1.2's (commit 973cf5d): the
  register port of release 1.1.1's views lacks the fix. Their timing is
  that of the candidate's sign-off (slack, electrical and clocks passed);
  their layout is not signed off. The integration notes give the
  candidate's figures, marked as such.
* **Release 1.1.1 is commit ef284ac**, the last block signed off, built
  from the RTL before the fix (runs/release_1_1_1.rst). Its ECO stage
  kept one listed spot clear in a second route; that list runs at
  ef284ac, where it is `flow/eco_reroute_nets.txt`, and is kept as
  `flow/release_1_1_1/eco_reroute_nets.txt`, which neither the build nor
  CI reads. The ECO stage's list is now empty.
* Release 1.1 (commit 013365c) met every sign-off check with the clock
  spread above the plan (runs/release_1_1.rst). Release 1.0 (commit
  3ae55bf) stays buildable from its commit; its own bank-route check fails
  (205.6 um against 165 um, runs/release_1_0.rst).

## Targets and results

Each figure is from the routed database after the ECO stage, as judged by
that run's own `signoff` run and the project's scripts: releases 1.1 and
1.1.1 are clean `make signoff NUM_CORES=8` runs of their commits
(runs/release_1_1.rst, runs/release_1_1_1.rst) of the RTL before the
register-port fix; candidate 1.1.2 is the fix's layout run named above,
**not signed off** (runs/candidate_1_1_2.rst). Release 1.0's figures are
in runs/release_1_0.rst.

| Target | Bound | Release 1.1 (013365c) | Release 1.1.1 (ef284ac) | Candidate 1.1.2, not signed off (layout of 34280e3) | Source |
|---|---|---|---|---|---|
| Setup at SS, func | at least 0 ps | +4.8 ps | +6.2 ps | +10.8 ps | signoff `slack` |
| Hold, every corner and mode | at least 0 ps | +8.7 ps at FF | +7.5 ps at FF | +5.5 ps at FF | signoff `slack` |
| Data-pin slew | 320 ps | 305.8 ps (FF) | 285.7 ps (FF) | 294.1 ps (SS) | signoff `electrical` |
| Port skew | 44.45 ps (5% of the period) | 34.2 ps | 33.2 ps | 38.7 ps | signoff `clocks` |
| Clock-pin slew | 60 ps at TT | 45.8 ps | 44.1 ps | 45.8 ps | signoff `clocks` |
| Clock spread at SS / FF | 120 / 75 ps (plan) | **152.5 / 93.6 ps** | 116.2 / 68.2 ps | **124.1** / 74.4 ps | `scripts/clock_report.tcl` |
| Bank route to the crossbar | 165 um | 152.1 um, every bank within | 150.8 um (bank 8) | 153.0 um (bank 0) | `scripts/bank_routes.tcl` |
| Latency, every bank | at most 10 cycles | 9 cycles | 9 cycles | 9 cycles | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 | 1.794 | 1.794 | bench `+test=workload` |
| Cell count | about 50,000 | 51,705, 55,399 | 51,705, 55,471 | 51,917 synthesized | signoff `size`, `placement` |
| SLVT share | at most 32% of cells | 7.0% | 7.0% | 6.1% | `scripts/slvt_share.tcl` |
| Static IR drop | 3% (21 mV) | 12.9 mV (1.84%) | 12.9 mV (1.84%) | 13.0 mV (1.86%) | signoff `ir` |
| Power at TT, workload | (recorded) | 82.1 mW | 82.1 mW | 82.5 mW | signoff `power` |
| DRC, LVS | clean | 0, pass; routing 0 violations | 0, pass; routing 0 violations | **fail**: 8 wires missing from the GDS, 27,721 judged DRC markers, routing check failing on lost patches (fixed in the flow, not rerun) | signoff `drc`, `lvs`, `routing` |
| Mutants | all caught or proven equivalent | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff `mutants` |
| Timing models | agree with the block | 1,178 figures a corner within tolerance | 1,178 figures a corner within tolerance | 1,178 figures a corner within tolerance (runs/views_tables.rst) | runs/views.rst |

## Closed and open

Closed: the RTL with the register-port fix, the testbench, coverage and
mutants (they pass in CI); the tests of both resets with a short overlap
(`+test=overlap`, `+test=start +first=both` and `+first=scan`, and the
sequence `core_first` of `scripts/reset_xsim.tcl`), each of which failed
on the RTL before the fix; release 1.1.1 with its records.

Open:

* The layout of the register-port fix: a run of 82840c7's ECO stage on
  the routed database of 369f1af (or a clean `make signoff`), its views
  and `make signoff-checks` with `SIGNOFF_FLAGS=--record` must pass, and
  the README, the integration notes and the records be written from it.
  Until then `signoff/pending` holds routing, drc, lvs and the record.
* The clock spread of candidate 1.1.2 is 124.1 ps at SS (74.4 ps at FF against 75 ps) against the
  plan's 120 ps (specification, section 10.5); no sign-off check judges
  it.
* Interface, section 3, bounds the register acknowledge near a reset
  release by `scripts/reg_release.py` on the synthesized netlist of the fix
  (edge 9 and edge 13); the one edge added when a synchronizer resolves
  late is reasoned, not simulated.
* The stand-alone shift-mode constraints read hold at FF at -0.15 ps on
  candidate 1.1.2's layout (+0.43 ps on release 1.1.1's), against
  +5.9 ps in sign-off, because their port delays count from one
  reference register for all corners (runs/views.rst, section 4). A chip
  that times shift with them alone reads that miss on the path from
  `scan_in[1]`.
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
committed files. On this machine at `NUM_CORES=15`, candidate 1.1.2's
stages took 315 min to the final database, 124 of them in the ECO stage,
with up to 34.0 GiB in one process, then 11 min for the views and 86 min
for the sign-off checks, 21 of them in a routing check that read the
lost patches (runs/candidate_1_1_2.rst, section 3). `make signoff
NUM_CORES=8` took 4 h 10 min for release 1.1.1 on a faster machine.
