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

The specification is [doc/spec.rst](doc/spec.rst), the port and register
datasheet [doc/interface.rst](doc/interface.rst), the integration notes for
the chip [doc/integration.rst](doc/integration.rst), the pin order
[doc/pin_order.rst](doc/pin_order.rst) and the design review table
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Status

The block is **not signed off**. The RTL is frozen at commit 6834102 with one
later change in `occ_fill` (commit c391129, runs/rtl_freeze.rst). The layout
figures below come from closure attempt 2 (runs/closure.rst): one
`make signoff NUM_CORES=8` from a clean checkout of commit bbaa37e, which ran
from synthesis to the routed database without a stop and then stopped in the
ECO stage, whose incremental detailed route lost the access to one SE pin
(DRT-1231). That routed database, before the ECO stage, was judged with
`make signoff-checks`: SIGNOFF FAIL, 25 checks pass, and slack (setup -6.4 ps
at SS on 2 endpoints, hold -8.4 ps at FF on 58 SRAM write-data pins), clocks
(port skew 59.7 ps against 44.45 ps) and record fail. The record has since
been renewed from this database (runs/signoff.csv). Of the own scripts, the
bank-route check fails. The slack, clocks and bank-route misses are the rows
of signoff/pending. The views in `views/` and `doc/pin_order.rst`
come from the same database. Release 1.0 has not been taken, because no run
has reached SIGNOFF PASS.

## Targets and results

The next table gives each target of the specification against the measured
figure. Unless the source says otherwise, the figures come from the routed database of closure attempt 2 (flow of commit bbaa37e, before its ECO stage), judged by `signoff` and the own scripts.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack at least 0 | -6.4 ps at SS in func, 2 endpoints (reduction) | runs/closure.rst |
| Hold, every corner and mode | at least 0 ps | -8.4 ps at FF, 58 SRAM write-data pins; the ECO stage repairs them to +5.1 ps but did not route | runs/closure.rst |
| Latency, every bank | at most 10 cycles | 9 cycles | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 (model 1.802) | bench `+test=workload`, runs/model.rst |
| Resets from a random state | each alone, both, after scan | pass, two seeds each | bench `+test=start` |
| Cell count | about 50,000 | 51,705 at synthesis, 54,363 routed with scan, tree and repair | signoff `size`, `scripts/slvt_share.tcl` |
| Outline | 1.4:1, 46% starting utilization | 246.402 x 176.040 um (1.3997), 45.99% planned | runs/rtl_freeze.rst |
| M7 reservation | a third of the tracks | 33.2% (1,248 of 3,756 tracks in 39 stripes), no signal wire in them | `scripts/check_floorplan.tcl`, `scripts/m7_reservation_wires.tcl` |
| SLVT share | at most 32% of cells | 6.1% | `scripts/slvt_share.tcl` |
| Clock-pin slew | 60 ps at TT | 50.8 ps | signoff `clocks` |
| Port skew | 5% of the period (44.45 ps) | 59.7 ps at SS, 178 of 983 port registers over | signoff `clocks` |
| Clock tree | plan of section 10.5 | 1,724 hold buffers (10,585 in run6); insertion 339.9 ps mean at SS, spread 153.8 ps (plan 120 ps) | `scripts/hold_buffers.tcl`, `scripts/clock_report.tcl` |
| Static IR drop | 3% per rail (21 mV) | 12.9 mV (1.84%) at sign-off on the workload; own estimate at the floorplan 19.6 mV (VSS) and 16.2 mV (VDD) with every macro clocked every cycle | signoff `ir`, `scripts/ir_estimate.tcl` |
| Power | (recorded) | 81.0 mW at TT on the workload, 51.9 mW in the macros | signoff `power` |
| DRC, LVS | clean | 0 DRC, LVS passes | signoff `drc`, `lvs` |
| Mutants | every mutant caught or proven equivalent | 30 of 30 general, 20 of 20 control | signoff `mutants` |
| Bank route to the crossbar | about 135 um | 204.0 um longest (bank 8), six banks over | runs/floorplan_record.rst |
| Timing models | agree with the block | 1,178 figures a corner within tolerance at SS, TT and FF | runs/views.rst |

## Closed and open

Closed:

* RTL and testbench: 12 bench runs pass against the reference model, among
  them the resets from a random state of every flip-flop and memory (alone,
  together and after scan) and `+test=arrival`, which catches mutant 18.
  Coverage passes and the mutants are 30 of 30 and 20 of 20.
* The fill read pointer no longer reaches the issue queue (runs/rtl_freeze.rst).
  The routed database before any ECO misses setup by 6.4 ps, against 11.2 ps
  in run6.
* Constraints: `func.sdc` holds `scan_en` at 0 for every reader, and the
  flow releases it only where it must; every stage report shows the
  functional view.
* Clock plan in the specification (section 10.5), built by the flow's hooks:
  SRAM clocks ahead of their registers, late gates raised, gates with a slow
  output moved to their loads, scan chains by clock group, HB delay cells for
  hold. Hold buffers fell from 10,585 to 1,724.
* Floorplan: south bank row mirrored onto the M4 tracks (floorplan check
  holds it), grid straps on a 2.7 um pitch; the own IR estimate passes.
* ECO stage inside `make signoff`, with its settings in `flow/backend.mk`
  and its port-register moves found by query.
* Hand-off views from `make views`, committed and compared by sign-off's
  rebuilt check; timing-model record (runs/views.rst), pin order
  (doc/pin_order.rst) and integration notes (doc/integration.rst).
* Own scripts on the attempt-2 database: scan shift (and its failure on a
  broken chain), clock report, M7 wires, floorplan targets, SLVT share,
  four-state reset and the IR estimate pass.

Open:

* Setup -6.4 ps at SS and hold -8.4 ps at FF on the routed database: the
  ECO stage repairs both (-0.1 ps and +5.1 ps before routing), but its
  incremental detailed route stops on DRT-1231 at the SE pin of
  `u_crossbar.quad[428]`, also with the neighbours' nets rerouted.
* Port skew 59.7 ps against 44.45 ps: the cluster-in and fill entry registers,
  about 280 behind each gate along a die edge, spread by up to 130 ps; their
  gates need splitting by pin slice.
* Clock spread 153.8 ps at SS against the plan's 120 ps.
* Bank routes: six banks over 135 um; the crossbar region that centres the
  crossbar overflowed global routing at its edge (runs/closure.rst).
* Release 1.0 (a clean-checkout `make signoff` of the release commit and
  `signoff run --release`) is not taken.
* CI's partial runs leave out the record check; runs/signoff.csv holds the
  figures of the attempt-2 database.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAMs |
| tb/ | self-checking top-level testbench with its own model of the culler |
| model/ | Python reference model, throughput model and vector generator |
| tests/ | model tests (pytest), generated vectors in `tests/cases/`, the four-state reset bench |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | ORFS configuration and hooks: synthesis, outline, macros and pins, taps, power grid, scan, clock tree and balance, routing, ECO stage, hand-off views |
| scripts/ | the project's own checks (stage reports, floorplan targets, SLVT share, scan shift and its broken-chain input, reset X simulation, IR estimate, bank routes, clock report, M7 reservation, hold buffers by class), the pin order and integration figures, the stage times, and the generator of the bump feed points |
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
| `make eco` | the ECO stage: timing, slew and port-skew repair on the routed database, then the final report and GDS of the flow variant `eco` |
| `make views` | GDS, abstract, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDC and pin order under `build/views/` |
| `make signoff` | clean rebuild to GDS, the ECO stage, the views, then `signoff run signoff/occ.toml` and the project's own scripts |
| `make signoff-checks` | the same checks on the layout in `RESULTS`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |

`make signoff NUM_CORES=8` takes about 2 hours to the routed database (attempt 2: 114 minutes of stages), plus the ECO stage, the views and sign-off and up to 29 GB of memory.
`build/` is not part of the repository; every result is rebuilt from the
committed files.
