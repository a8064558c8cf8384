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

The figures below come from the commits named in the run records; the RTL is
at commit 6834102 and the flow at the commit that carries this README. The
design is not signed off.

Closed:

* The full-size RTL and the testbench, which pass against the reference
  model in 12 runs, with mutants (29 of 30 caught in the general draw, 19 of
  20 in control logic) and coverage passing.
* The first synthesis count, 55,960 cells, and the choice of
  FOOTPRINT_TEXELS = 4 (runs/first_synthesis.rst).
* The trial netlist placed on the designed floorplan with scan flip-flops,
  stitched chains and clock gates, at a worst setup slack of -40.8 ps at SS
  in round 4 and +4.3 ps in round 5, both within 5% of the period
  (runs/trial_netlist.rst).
* The floorplan targets at placement (outline, utilization, keep-outs, pin
  sides, macro orientation, routing layers, M7 reservation, scan chains) and
  the scan shift simulation of all eight chains.

Open:

* Sign-off. The first full `make signoff` (layout of RTL 48d6aa1) gave
  SIGNOFF FAIL: setup -83.9 ps at SS on the late clock-gate enable that
  commit 6834102 removes, hold -4.3 ps at FF and up to -200 ps in shift
  mode, port skew 58.0 ps against 44.45, one slew net, unbuffered scan
  ports, and rtl (the layout is one RTL commit behind). DRC, LVS, routing,
  IR (14.3 mV, 2.04%), power, equivalence, crossings and gate simulation
  pass (runs/first_signoff.rst). A rerun on the current RTL is next.
* The own IR estimate at the floorplan (every macro clocked every cycle)
  reads 34.5 mV on VSS at the tag memories, while sign-off on the workload
  reads 14.3 mV.
* Bank route lengths: 9 of 16 banks are over 135 um before routing; the
  south bank row is to be mirrored so that its read pins face the band.
* RTL freeze is not declared.

## Targets and results

The next table gives each target of the specification against the measured
figure and the run behind it.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps | WNS +4.3 ps after placement, before the clock tree (ideal clocks) | runs/trial_netlist.rst, round 5 |
| Latency, every bank | at most 10 cycles | 9 cycles | bench `+test=latency` |
| Sustained rate | at least 1.6 clusters per cycle | 1.794 (model 1.802) | bench `+test=workload`, runs/model.rst |
| Cell count | about 50,000 | 55,960 at first synthesis (F = 4); 62,591 placed with scan and repair | runs/first_synthesis.rst, CI placement |
| Outline | 1.4:1, 46% starting utilization | die 1.4003, 46.17% after placement | `scripts/check_floorplan.tcl` |
| M7 reservation | a third of the tracks | 33.3% (1,248 of 3,745 tracks in 39 stripes) | `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | 5.0% after placement | `scripts/slvt_share.tcl` |
| Static IR drop | 3% per rail (21 mV) | 14.3 mV (2.04%) at sign-off; own estimate at the floorplan 34.5 mV with every macro clocked every cycle | runs/first_signoff.rst, `scripts/ir_estimate.tcl` |
| Setup and hold after routing | 0 ps | setup -83.9 ps at SS, hold -4.3 ps at FF (layout of 48d6aa1) | runs/first_signoff.rst |
| DRC, LVS | clean | 0 DRC, LVS passes | runs/first_signoff.rst |
| Clock-pin slew | 60 ps at TT | 45.7 ps | runs/first_signoff.rst |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAMs |
| tb/ | self-checking top-level testbench with its own model of the culler |
| model/ | Python reference model, throughput model and vector generator |
| tests/ | model tests (pytest), generated vectors in `tests/cases/`, the four-state reset bench |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | ORFS configuration and hooks: synthesis, outline, macros and pins, taps, power grid, scan, clock tree, routing |
| scripts/ | the project's own checks (stage reports, floorplan targets, SLVT share, scan shift, reset X simulation, IR estimate, bank routes, clock report, M7 reservation) |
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

`build/` is not part of the repository; every result is rebuilt from the
committed files.
