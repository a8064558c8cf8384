# Yoakum-OCC

Yoakum-OCC (`occ`) is the cluster occlusion culler of a GPU geometry engine.
Each core cycle it accepts up to two clusters (a screen box and a nearest
depth), looks each one up in a 256-tile cache of a hierarchical depth pyramid,
and returns in order a verdict that says whether the cluster is hidden. The
block is implemented flat in ASAP7 at 1.125 GHz (0.889 ns at SS, 0.63 V,
100 C), with 16 data-bank SRAMs (`fakeram_256x64`), 8 tag SRAMs
(`fakeram7_64x28`) and about 56,000 standard cells, from SystemVerilog to
GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed occ](runs/occ_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
datasheet [doc/interface.rst](doc/interface.rst), and the design review table
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Status

The RTL is frozen at commit 6834102 (runs/rtl_freeze.rst), with an outline
of 246.402 x 176.040 um. The layout figures below come from work area
`run6` (runs/second_signoff.rst), built with the flow of commits faf058c to
6d733cb, and its two ECO rounds (runs/eco.rst), made with `flow/eco.tcl`
as of commit 99eda74; the later commits change only documents and the
copy of the floorplan database into an ECO variant. The design is not signed off: the latest
verdict is SIGNOFF OPEN: 27 checks pass and setup misses by 1.8 ps at SS
on one endpoint, which signoff/pending lists with the misses of the own
scripts.

Closed:

* RTL and testbench: 12 bench runs pass against the reference model,
  coverage passes, and mutants are 29 of 30 caught in the general draw and
  20 of 20 in control logic. Latency is 9 cycles for every bank and the
  workload sustains 1.794 clusters per cycle (model 1.802).
* RTL freeze, declared with the measured area (6,837.5 um2 of cells,
  11,938.1 um2 of macros) and the outline it gives (runs/rtl_freeze.rst).
* Scan: every flip-flop except the reset synchronizers' is an SDFH scan
  flip-flop on one of eight chains stitched by location, reg_clk on its own
  chain, each clk chain starting on an input register, each scan port
  buffered. The own scan shift simulation passes on the final netlist and
  fails on a netlist with one broken chain.
* Clock tree, routing and GDS from `make signoff`: no global-route
  overflow, 0 DRC after detailed routing, LVS, routing and DRC checks of
  sign-off pass. Clock-pin slew is at most 41.9 ps at TT (limit 60); skew
  and insertion are reported at every corner and mode by
  `scripts/clock_report.tcl`. No signal wire lies in the reserved M7
  stripes.
* Both modes, every group: `signoff run` has judged func and shift at SS,
  TT and FF. Shift-mode hold, port skew, port buffers, slew and IR drop
  (with the bump feed points of the frozen outline) pass after the ECO.
* Power on the workload at 0.889 ns: 82.4 mW at TT; static IR drop from
  the bump feed points passes its 3% bound.
* Own scripts: four-state reset simulation, SLVT share (5.8%), floorplan
  targets and M7 reservation pass; bank route lengths and the IR estimate
  at the floorplan run and are recorded (both over their bounds, below).

Open:

* Setup at SS in functional mode: -1.8 ps on one endpoint, on the path from
  the fill read pointer into the issue queue (runs/eco.rst).
* The record of figures (runs/signoff.csv, ECO round 2) is judged only by a
  full sign-off run; CI's partial runs leave it out.
* Bank route lengths: six banks are over the 135 um of the plan, the
  longest 220.7 um (runs/floorplan_record.rst).
* The own IR estimate at the floorplan, with every macro clocked every
  cycle (131 mW), reads 23.7 mV on VDD and 26.6 mV on VSS against 21 mV, at
  the tag memories, which have few M5 straps over them. Sign-off's drop on
  the workload passes.
* Mutant 18 of the general draw (one bit of a column-tile compare in the
  issue logic) survives: no bench run shows a difference at the ports.
* The flow's own stage reports time scan_en free, so they include
  scan_en through the scan_out gates to scan_out[7], a path that no
  sign-off mode has (about -3.5 ns); the repair after global routing and
  the final report hold scan_en at 0.

## Targets and results

The next table gives each target of the specification against the measured
figure and the run behind it.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack at least 0 | -1.8 ps at SS in func, one endpoint (ECO round 2) | runs/eco.rst |
| Hold, every corner and mode | at least 0 ps | +6.4 ps at FF | runs/eco.rst |
| Latency, every bank | at most 10 cycles | 9 cycles | bench `+test=latency,pair` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 (model 1.802) | bench `+test=workload`, runs/model.rst |
| Cell count | about 50,000 | 52,764 at synthesis, 64,533 placed and routed with scan, tree and repair | runs/rtl_freeze.rst, runs/second_signoff.rst |
| Outline | 1.4:1, 46% starting utilization | 246.402 x 176.040 um (1.3997), 45.99% planned | runs/rtl_freeze.rst |
| M7 reservation | a third of the tracks | 33.2% (1,248 of 3,756 tracks in 39 stripes) | `scripts/check_floorplan.tcl`, run6 |
| SLVT share | at most 32% of cells | 5.8% (ECO round 2) | `scripts/slvt_share.tcl` |
| Clock-pin slew | 60 ps at TT | 41.9 ps | runs/second_signoff.rst |
| Port skew | 5% of the period (44.45 ps) | 38.7 ps at SS | runs/eco.rst |
| Static IR drop | 3% per rail (21 mV) | 16.5 mV (2.36%) on VSS, 11.9 mV (1.70%) on VDD at sign-off on the workload; own estimate at the floorplan 26.6 mV with every macro clocked every cycle | runs/eco.rst, `scripts/ir_estimate.tcl` |
| Power | (recorded) | 82.4 mW at TT on the workload | runs/second_signoff.rst |
| DRC, LVS | clean | 0 DRC, LVS passes | runs/eco.rst |
| Bank route to the crossbar | about 135 um | 220.7 um longest (bank 8), six banks over | runs/floorplan_record.rst |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAMs |
| tb/ | self-checking top-level testbench with its own model of the culler |
| model/ | Python reference model, throughput model and vector generator |
| tests/ | model tests (pytest), generated vectors in `tests/cases/`, the four-state reset bench |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | ORFS configuration and hooks: synthesis, outline, macros and pins, taps, power grid, scan, clock tree, routing |
| scripts/ | the project's own checks (stage reports, floorplan targets, SLVT share, scan shift and its broken-chain input, reset X simulation, IR estimate, bank routes, clock report, M7 reservation) and the generator of the bump feed points |
| signoff/ | sign-off configuration, the locked limits, and the pending list |
| runs/ | run table, run records and pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of every
check it runs), OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with
the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest (installed by `.ci/run`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its stage checks, `signoff run --early` on the placed database, and the floorplan target check |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow/` |
| `make cells` | cell count by unit of the synthesized RTL |
| `make cts`, `make route`, `make final`, `make gds` | back-end stages |
| `make signoff` | clean rebuild to GDS, then `signoff run signoff/occ.toml` and the project's own scripts |
| `make signoff-checks` | the same checks on the layout in place; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make eco` | timing repair on the routed database from a sign-off run's extraction and reports (runs/eco.rst gives the rounds) |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
