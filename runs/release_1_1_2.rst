Release 1.1.2
=============

Release 1.1.2 of ``occ`` is release 1.1.1 (commit ef284ac,
runs/release_1_1_1.rst) with the register-port fix of commit 91ddbff
(Yoakum-OCC Specification, section 7; runs/register_port_fix.rst gives
its tests), built anew from the fixed RTL, with an ECO stage that has
three more steps (specification, section 10.5): a split of clock leaves
whose far pins are over 54 ps of slew at TT, and, after the stage's
route, threshold-voltage swaps for slew at SS and for hold at FF, which
keep the wires. The floorplan and the constraints are release 1.1.1's.
Its layout is that of the clean run of commit 49992e1 (section 1), its
views are committed in 842082d and its record (``runs/signoff.csv``) in
the commit that adds this file.

Candidate 1.1.2 (runs/candidate_1_1_2.rst) was the same layout built in
stages. Its sign-off failed on routing, drc and lvs, because the swap
step wrote the database from a session that had extracted it, and the
extraction had dropped the detailed router's patch shapes. Commit 82840c7
lists the swaps in the timing sessions and applies them in a session that
only reads and writes the database. Section 2 sets the three checks of
the candidate beside those of this release.

1. Runs
-------

``make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record`` of 49992e1
    One clean run in its own checkout beside the lock folder, with an
    empty build folder, from 02:42:56 to 05:48:12 on 30 December 2026
    (3 h 5 min 15 s), left alone to its end. It built synthesis to the
    routed database, ran the ECO stage with its final steps (unique names,
    the reroute, which has no spot listed, and the swaps), wrote the views,
    and ran sign-off and the own scripts. Sign-off read **SIGNOFF FAIL**:
    28 checks passed, lock (2 of 2), routing (6 of 6), drc (3 of 3) and
    lvs (7 of 7) among them; ``rebuilt`` failed on one item,
    ``views/occ.lef`` differing from the abstract just built; frozen,
    antenna, levels and faults were not applicable, and so was record in
    a recording run. Every own script passed: scan shift (8 chains, and
    the broken chain caught), the clock report at three corners in both
    modes, the M7 reservation, the floorplan, the SLVT share, the bank
    routes, the four-state reset, the register acknowledge near a reset
    release and the IR estimate. ``make signoff`` exited 2, on the
    sign-off's verdict.

Cause of the ``rebuilt`` miss and its mend (842082d)
    The committed abstract was candidate 1.1.2's, written from its
    database without the detailed router's patches. At two places the
    M7 obstruction of a wire is now one rectangle where it was three,
    since a patch fills the narrower stretch between them (787 M7
    rectangles become 783; the message of 842082d names M2 and M3 in
    error). The timing models at SS, TT and FF and the
    pin order equal the committed files (0 entries differ). ``make
    views-commit`` wrote the run's views into the tree, after ``make
    views-compare`` had passed at every corner (1,178 figures a corner,
    0 over the tolerance), and 842082d commits the abstract. The
    layout is not changed: no input of the flow differs between 49992e1
    and 842082d.

``make signoff-checks NUM_CORES=8 SIGNOFF_FLAGS=--record`` at 842082d
    In the same checkout, moved to 842082d, on the clean run's ECO
    results, from 05:57:51 to 06:32:26 (34 min 35 s; the sign-off run
    19 min 4 s at 8 jobs, 11.64 GiB at most), beside the second clean
    run below. Sign-off read **SIGNOFF PASS**: 29 checks passed, lock
    (2 of 2), rebuilt (5 of 5), routing, drc and lvs among them; frozen,
    antenna, levels, faults and record not applicable (record in a
    recording run). Every own script passed, the scan shift's broken
    chain was caught, and ``make signoff-checks`` exited 0. The record
    it wrote equals that of the clean run of 49992e1 (18 figures) and is
    committed with this file.

``signoff run signoff/occ.toml --release`` was not run on this layout:
the second clean run below held the machine's memory in its ECO stage
until after this record was committed.

``make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record`` of 842082d
    A second clean run in a checkout of its own, started at 05:57:51,
    beside the sign-off checks above. It repeats the first with the new
    abstract committed, so that one run from an empty build shows the
    pass. It had not ended when this record was committed.

2. Routing, drc and lvs before and after
----------------------------------------

Candidate 1.1.2's sign-off (``make signoff-checks`` at 973cf5d on the
layout whose swap step had lost the patches) beside the clean run of
49992e1. The netlists, placements and wires are the same but for the
patches: the same two clock leaves split, the same slew swap
(``hold14001`` to SLVT) and the same two hold swaps (``hold13187`` and
``hold13311`` to RVT), and every timing figure of section 4 is the same.

=============================  =================================  ==================================
Item                           Candidate 1.1.2 (973cf5d)          Release 1.1.2 run (49992e1)
=============================  =================================  ==================================
RECT lines of the final DEF    30 (the placement blockages)       101,294
routing                        FAIL, 15 of 20 items: 22,675 M2,   PASS, 6 of 6: 0 violations,
                               1,418 M3 and 1,186 M4 minimum      0 shorts, 0 of 57,897 nets open
                               area markers, corner spacing on
                               M2 to M6
drc                            FAIL: 8 wires missing from the     PASS, 3 of 3: 0 wires missing,
                               GDS; 25,086 V1 enclosure, 2,189    0 cells differ, 0 judged markers
                               M3 and 428 M2 corner spacing, 17   (258 rules)
                               V1 and 1 M2 spacing markers
lvs                            FAIL: the same 8 missing wires     PASS, 7 of 7: 0 shorts, 0 of
                                                                  57,899 nets open, 602 ports
                                                                  labelled
=============================  =================================  ==================================

The deck reads 85,244 markers in 18 rules that stock blocks break too,
which sign-off does not judge, as for every release. It ran on 90 of the
die's 450 windows, drawn by sign-off.

3. Wall time and peak memory
----------------------------

By step, from ``scripts/stage_times.py`` on the clean run's logs, and
from the files' times and the log of ``make signoff`` for the views,
sign-off and own scripts:

===========================  ============  ============
Step                         Wall (min)    Peak (GiB)
===========================  ============  ============
synthesis (3 steps)                   1.9          0.80
floorplan (4 steps)                   1.6          0.98
placement (5 steps)                   9.7          1.64
clock tree                            9.9          1.92
global route                         14.0          2.83
detailed route                       41.9         30.13
fill, merge, final report             7.0          4.01
ECO stage                            50.3         33.99
ECO names, reroute, swaps             7.4          2.18
ECO report, GDS                       6.6          4.05
views                                 6.1      not read
sign-off (checks, 15 jobs)           14.6         12.14
own scripts                          13.0      not read
===========================  ============  ============

The stages to the final database took 150.4 min, with at most 33.99 GiB
in one process (the ECO stage). The same stages took 315.4 min for
candidate 1.1.2 on the machine of that time, also at ``NUM_CORES=15``.

4. Figures against the README
-----------------------------

The README's column of release 1.1.2 gives this layout's figures, which
equal those that candidate 1.1.2 read on the same netlist and placement.

=========================  ==============================  ==============================
Figure                     Candidate 1.1.2 (973cf5d)       Release 1.1.2 run
=========================  ==============================  ==============================
Setup at SS, func          +10.8 ps                        +10.83 ps, at
                                                           ``u_verdict.vout_data[7]``
Hold at FF                 +5.5 ps                         +5.542 ps (func), +5.884 ps
                                                           (shift)
Data-pin slew              294.1 ps (SS)                   294.1 ps (SS)
Port skew, func, SS        38.7 ps                         38.71 ps
Clock-pin slew at TT       45.8 ps                         45.81 ps
Static IR drop             13.0 mV (1.86%)                 13.0 mV (1.86%) on VSS, 8.48 mV
                                                           (1.21%) on VDD
Power at TT                82.5 mW                         82.47 mW, 51.91 mW in macros
Synthesized, placed cells  51,917, not read                51,917, 56,413
SLVT share                 6.1%                            6.1% (3,438 of 56,413)
Hold buffers               2,350                           2,350
Clock spread, SS/TT/FF     124.1 / 91.5 / 74.4 ps          124.1 / 91.5 / 74.4 ps
Longest bank route         153.0 um (bank 0)               153.0 um (bank 0)
IR estimate                passed                          19.5 mV VSS, 16.2 mV VDD
Latency, rate              9 cycles, 1.794 per cycle       9 cycles, 1.794 per cycle
Mutants                    30 of 30, 20 of 20              30 of 30, 20 of 20
Timing models              1,178 figures a corner          1,178 figures a corner, within
=========================  ==============================  ==============================

The hold buffers were counted by ``scripts/hold_buffers.tcl``, the spread
by ``scripts/clock_report.tcl``, and the reduction stages of design
review finding R20 by ``scripts/reduction_slack.tcl`` (first stage
+20.0 ps, second stage +17.3 ps, verdict write +23.8 ps and bank read
+43.7 ps at SS), each on the run's database after the ECO stage. The
generated tables of the integration notes, the views comparison and its
tables, the read-back of the stand-alone constraints and the layout
picture were written from the same database.

5. Open at release
------------------

* The clock spread at SS, 124.1 ps, is over the plan's 120 ps
  (specification, section 10.5); 74.4 ps at FF is within 75 ps. No
  sign-off check judges it.
* The stand-alone shift-mode constraints read hold at FF at -0.15 ps on
  the path from ``scan_in[1]`` (runs/views.rst, section 4), where
  sign-off reads +5.884 ps in shift, because their port delays count from
  one reference register for all three corners.
* The swap step's shift-mode sessions cannot time the registers behind
  clock gates (OpenSTA passes no edge through a gate whose test enable is
  held at 1), and their port budgets differ from sign-off's: the step's
  final session read hold at FF in shift at -0.2 ps for the whole design,
  where sign-off read +5.884 ps. The step judges only the paths through
  the cells that it swapped (+30.5 ps there).
* The clean run of 842082d of section 1 had not ended at this commit.
