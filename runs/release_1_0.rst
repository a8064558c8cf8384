Release 1.0
===========

Release 1.0 of ``occ`` is commit 3ae55bf. It holds the RTL frozen at 6834102
with the one later change of c391129 (runs/rtl_freeze.rst), the flow of
62f577f, and the views of closure attempt 4 (runs/closure.rst, section 2.6).
The commits after it add records and documents, and the views comparison's
table output with ``scripts/views_tables.py``, which no run of the release
reads.

1. Runs
-------

Two runs make the release, both from clean checkouts of 3ae55bf.

``make signoff NUM_CORES=8`` (closure attempt 5)
    In a clean clone under the build cache, started at 00:23 on 26 December
    2026 and left alone to its end, 3 h 32 min later. It rebuilt synthesis
    to the routed database, ran the ECO stage, wrote the views, and ran
    sign-off and the own scripts. Sign-off read **SIGNOFF PASS**: 29 checks
    passed, rebuilt (5 of 5) and record (20 of 20) among them; lock,
    frozen, antenna, levels and faults not applicable (lock because a
    clone in the build cache has no locked copy to compare with; the next
    run compares it). Every own script
    passed except ``scripts/bank_routes.tcl``, so ``make signoff`` ended
    with status 2.

``signoff run signoff/occ.toml --release``
    In a clean checkout of 3ae55bf beside the lock folder, on the build
    folder of the run above (linked as ``build``), with ``-D results=`` the
    ECO variant's results and ``-j 8``, started when the run above printed
    its verdict. It read **SIGNOFF PASS** with 30 checks passed, the lock
    among them (2 of 2), and frozen, antenna, levels and faults not
    applicable; the report marks it as a release run.
    ``signoff/pending`` holds one row, the project's own bank-route item, which the sign-off command does not
    judge, so ``--release`` found nothing of its own open. The item is
    still open (section 4).

The run repeated closure attempt 4 (the same flow, views excepted) stage
for stage: the same databases at detailed placement and after the tree,
the same logs of the tree, global and detailed routing and the ECO stage
apart from times and memory, the same
views and netlist byte for byte, and the same 103 sign-off figures but the
simulation time.

2. Figures against the README
-----------------------------

The README's figures are those of attempt 4 and read the same in this run.

======================  ==============================  ==============================
Figure                  README (attempt 4)              Release run (attempt 5)
======================  ==============================  ==============================
Setup at SS             +7.5 ps (+7.528)                +7.528 ps
Hold at FF              +8.2 ps (+8.202)                +8.202 ps
Port skew, func, SS     34.5 ps                         34.5 ps
Clock-pin slew at TT    50.5 ps                         50.539 ps
Static IR drop          12.9 mV (1.84%)                 12.883 mV (1.84%)
Power at TT             81.1 mW, 51.9 mW in macros      81.12 mW, 51.92 mW in macros
DRC                     0                               0
Routed cells            54,971                          54,971
SLVT share              6.1%                            6.1% (3,362 of 54,971)
Hold buffers            2,318                           2,318
Clock spread at SS      138.1 ps (mean 344.5 ps)        138.1 ps (mean 344.5 ps)
Bank 8 longest route    205.6 um                        205.6 um, same table
IR estimate             19.6 mV VSS, 16.2 mV VDD        19.6 mV VSS, 16.2 mV VDD
Latency, rate           9 cycles, 1.794 per cycle       9 cycles, 1.794 per cycle
Mutants                 30 of 30, 20 of 20              30 of 30, 20 of 20
======================  ==============================  ==============================

The hold buffers were counted by ``scripts/hold_buffers.tcl`` on attempt
4's database, which the release run repeated.

3. Wall time and peak memory
----------------------------

``make signoff`` took 3 h 31 min 58 s of wall time (``/usr/bin/time -v``),
with a largest resident set of 29.69 GiB in one process (the ECO stage's
detailed route) and at most 31.2 GB in use on the machine (``free`` every
30 s), of 47 GB. It took longer than attempt 4 (3 h 11 min): a sign-off
run of attempt 4 at 4 jobs shared the machine for 34 minutes, from
placement to global routing, and detailed routing took 62.9 minutes against
54.8 with no other run beside it. By stage, from ``scripts/stage_times.py``
and the files' times for the views:

===========================  ==========  ============
Stage                        Wall (min)    Peak (GiB)
===========================  ==========  ============
synthesis (3 steps)                 1.8          0.80
floorplan (4 steps)                 1.6          0.94
placement (5 steps)                 8.6          1.64
clock tree                         10.4          1.75
global route                       14.0          2.71
detailed route                     62.9         26.79
fill, merge, final report           8.5          3.96
ECO stage                          66.6         29.69
ECO names, report, GDS              5.8          3.96
views                               5.3      not read
sign-off (checks, 8 jobs)          16.5         11.61
own scripts                        10.0      not read
===========================  ==========  ============

``signoff run --release`` took 17 min 7 s with a largest resident set of
11.50 GiB.

4. Open at release
------------------

The block does not meet every target of its specification, so it is not
signed off in full. The sign-off command reads SIGNOFF PASS, also with
``--release``, but it does not judge the bank routes:

* Bank routes: the plan (specification, section 10) keeps every bank
  channel within about 135 um of the crossbar centre. Six banks are over,
  the longest read net being 205.6 um (bank 8), because the outer pair
  columns lie about 97 um east or west of any common centre, and the region
  that centred the crossbar overflowed global routing
  (runs/floorplan_record.rst). ``scripts/bank_routes.tcl`` fails, so ``make
  signoff`` ends with status 2, and the item is the one row of
  ``signoff/pending``. The read stage meets setup at SS.
* Clock spread: 138.1 ps at SS against the plan's 120 ps, and 81.1 ps at FF
  against 75 ps. No sign-off check fails on it.

5. Figures recorded from the release run
----------------------------------------

``runs/signoff.csv`` was written again from the release run's database,
after the release, by ``signoff run signoff/occ.toml --record`` with
``-D results=`` the ECO variant's results and ``-j 4``, in a clean checkout
of 3ae55bf beside the lock folder on that run's build folder. It read
**SIGNOFF PASS** with 29 checks passed, the lock among them, and wrote 18
figures (record not applicable in a recording run), in 31 min 46 s with a
largest resident set of 11.29 GiB. The figures differ from the earlier
record, attempt 3's, by at most 0.033 ps of setup slack, 0.075 ps of hold
slack, 0.2 um2 of cell area, 31 um of wire and 0.001 mW.
