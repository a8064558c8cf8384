First full sign-off run
=======================

``make signoff`` (work area ``build/backend``, 8 threads) took the design from
synthesis to GDS and ran ``signoff run signoff/occ.toml`` and the project's
own scripts. Synthesis read the RTL of commit 48d6aa1; commit 6834102 landed
while the flow ran, so the layout is one RTL change behind the repository.
The run was resumed twice from the stage that changed (after the post-tree
repair was fixed, and after filler placement failed with LVT fillers alone,
DPL-0050), without repeating synthesis or placement. The verdict is
SIGNOFF FAIL.

1. Verdict by check
-------------------

The next table gives each check that did not pass, with its figure.

============  ======  ==============================================================
Check         Result  Figure and cause
============  ======  ==============================================================
slack         fail    setup -83.9 ps at SS in func (477 endpoints, TNS -7.1 ns), from
                      fill_valid to the enable of the clock gate of the fill buffer's
                      head entry, the path that 6834102 removes; hold -4.3 ps at FF
                      on bank_chip_enable[15] to bank 15's ce_in; shift-mode hold
                      -130 to -200 ps on 140 to 146 endpoints (the reg_clk to clk
                      request synchronizer, scan_out[7])
clocks        fail    port skew 58.0 ps at SS at u_issue.bank_address[78] against
                      44.45 ps (TT 40.8, FF 31.3); gated groups spread about 94 ps
electrical    fail    28 pins over the 320 ps slew limit on one net of 62 loads
                      (350 ps after extraction); 10 scan ports without a buffer
rtl           fail    1,773 registers differ: the layout is of 48d6aa1, the RTL of
                      6834102
record        error   runs/signoff.csv does not exist yet
============  ======  ==============================================================

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals. Not applicable:
frozen, antenna (no antenna rules in the kit), rebuilt, levels, faults.

2. Figures
----------

The next table gives the figures of the run by stage (flow figures before
the final stage, sign-off's after).

======================  ===========  ==========  ===========  ========  ===========
Stage                   WNS SS (ps)  TNS SS      Hold FF      Overflow  DRC
======================  ===========  ==========  ===========  ========  ===========
Clock tree and repair   -125.4       -17.1 ns    +7.9         n/a       n/a
Global route            -119.5       -47.9 ns    +9.7         0         n/a
Detailed route          n/a          n/a         n/a          n/a       18,350 to 0
Sign-off                -83.9        -7.1 ns     -4.3         n/a       0
======================  ===========  ==========  ===========  ========  ===========

Cell area after repair is 7,978 um2 (8,054 hold buffers, 3% of the area),
utilization 48.3%, SLVT 5.7% of cells. Static IR drop from the bump feed
points is 14.3 mV (2.04%, limit 3%); power on the workload is 80.4 mW.

3. Own scripts
--------------

* Clock report: passes at every corner and mode. Clock-pin slew is at most
  45.7 ps at TT (limit 60) and 51.1 ps at SS; insertion at SS is 317 to
  445 ps. In shift mode 5,387 gated sinks get no edge in OpenSTA, because
  the gates' test enable is held at 1; this is printed as a note.
* M7 reservation wires: passes (535 M7 shapes on 171 nets, none in the
  39 stripes).
* Scan shift simulation, floorplan check, SLVT share, four-state reset
  simulation: pass.
* Bank routes: fail, 219.5 um at bank 8 against 135 um, seven banks over.
* The IR estimate script was not wired into this target.

4. Next
-------

Rerun on the RTL of 6834102; repair hold in shift mode (or bound the
crossings there as in func); balance the gated clock groups for port skew;
buffer the scan ports; mirror the south bank row for the route lengths.
