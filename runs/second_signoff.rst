Second sign-off run
===================

Work area ``run6`` took the frozen RTL (commit 6834102) from synthesis to
GDS with the flow of commits faf058c to 6d733cb, at 8 threads. It was
started as ``make signoff``. After the clock tree, the repair after global
routing was seen to chase a path that exists in no sign-off mode (scan_en
through the scan_out gates to scan_out[7], -3.9 ns in the flow's view with
scan_en free), so the run was stopped in detailed routing, ``route.tcl``
was changed to hold scan_en at 0 (commit 6d733cb), and the run resumed
from the clock-tree database with ``make gds`` and ``make signoff-checks``.
Synthesis, floorplan, placement and clock tree were not repeated.

1. Changes since the first run
------------------------------

The next table gives each miss of the first run and what this run changed
for it.

===========================  ==================================================
First-run miss               Change
===========================  ==================================================
Setup -83.9 ps (clock-gate   RTL 6834102: no late signal reaches a clock-gate
enable of the fill head)     enable
Shift-mode hold -200 ps      shift.sdc bounds the clk and reg_clk crossings as
                             func.sdc does; chain 7's scan ports count from
                             reg_clk
Port skew 58.0 ps (chain 3   each clk chain starts on the input register
head)                        nearest its scan_in pin
10 scan ports unbuffered     every scan port gets a BUFx2 at its pin
One net at 350 ps of slew    design repair aims 20% under slew and load limits
Hold -4.3 ps at FF           hold margin 15 ps instead of 10
===========================  ==================================================

2. Figures by stage
-------------------

The flow's figures are in functional mode from global routing on; sign-off's
come from its own extraction.

======================  ===========  ==========  ===========  ========  =====
Stage                   WNS SS (ps)  TNS SS      Hold FF      Overflow  DRC
======================  ===========  ==========  ===========  ========  =====
Clock tree and repair   -15.4        -0.48 ns    +14.2        n/a       n/a
Global route (first)    -39.3        -4.9 ns     -7.7         0         n/a
Global route (resumed)  -13.0        -1.31 ns    +15.0        0         n/a
Detailed route          n/a          n/a         n/a          n/a       0
Sign-off                -11.2        -0.33 ns    -1.1         n/a       0
======================  ===========  ==========  ===========  ========  =====

The clock tree took 10,265 hold buffers. Cell area after routing is
7,906 um2 and utilization 48.6% (64,533 cells, 5.6% SLVT). Power on the
workload is 82.4 mW at TT.

3. Sign-off verdict
-------------------

SIGNOFF FAIL, with 24 checks passed. The next table gives the checks that
did not pass.

==========  ======  ===========================================================
Check       Result  Figure and cause
==========  ======  ===========================================================
slack       fail    setup -11.2 ps at SS in func, 71 endpoints (TNS -0.33 ns),
                    from the fill read pointer to the issue queue; hold
                    -1.1 ps at FF in func and shift, 3 SI endpoints
clocks      fail    port skew 55.9 ps at SS against 44.45 ps on
                    u_fill.entry[0][64] and [65], which reach their leaf
                    buffer 58 um away through two repeaters
electrical  fail    47 SE pins at up to 368 ps of slew against 320 ps on two
                    scan-enable nets of 61 and 65 loads, each driven by one
                    BUFx10
ir          error   the bump feed points of power.sources were those of the
                    first outline and lay on no M9 strap of the frozen one
record      error   runs/signoff.csv does not exist yet
==========  ======  ===========================================================

Passed: lock, design, bench, coverage, mutants (29 of 30, control 20 of
20), gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, goals. Shift-mode hold went from -200 ps to -1.1 ps.

4. Own scripts
--------------

* Scan shift: all eight chains pass on the final netlist. On a copy with
  one SI connection moved (``scripts/break_chain.py``) it fails, as it must
  (chain 6, edge 1369).
* Clock report: clock-pin slew at most 41.9 ps at TT (limit 60). At SS the
  clk sinks see 314 to 432 ps of insertion (spread 117 ps, latest the
  bank address registers), the macros 327 to 424 ps, and reg_clk 129 to
  143 ps.
* M7 reservation wires, floorplan targets, SLVT share (5.6%), four-state
  reset simulation: pass.
* Bank routes: fail, longest 220.7 um (bank 8) against 135 um; banks 0, 4,
  8, 11, 12 and 15 are over.
* IR estimate at the floorplan, with every macro clocked every cycle
  (131.3 mW): fail, 23.7 mV on VDD and 26.6 mV on VSS against 21 mV, worst
  at the tag memories.
