Release 1.1.1
=============

Release 1.1.1 of ``occ`` is commit ef284ac. It is release 1.1 (commit
013365c, runs/release_1_1.rst) with two changes of the flow: the clock
tree moves the registers that the tree builder left outside its balance
(specification, section 10.5, step 8; commit 86820be), and the ECO stage
ends with a second detailed route that keeps one listed spot clear
(section 10.4; commit 1984b2e). The RTL, the floorplan, the constraints
and the placement are those of release 1.1. Its views and record were
first written by the clock-spread trial (runs/closure_1_1.rst, section
13) and committed in ef284ac. The commits after it add records and
documents only.

1. Runs
-------

``make signoff NUM_CORES=8``, release run
    One clean run of ef284ac in its own clone under the build cache,
    started at 00:33 on 28 December 2026 and left alone to its end,
    4 h 10 min later. It rebuilt synthesis to the routed database, ran the
    ECO stage with its second route, wrote the views, and ran sign-off and
    the own scripts. Sign-off read **SIGNOFF PASS**: 29 checks
    passed, rebuilt (5 of 5) and record (20 of 20) among them; lock,
    frozen, antenna, levels and faults not applicable (lock because a
    clone in the build cache has no locked copy to compare with; the next
    run compares it). Every own script passed, so ``make signoff`` exited
    0.

``signoff run signoff/occ.toml --release`` on the release run
    In a clean checkout of ef284ac beside the lock folder, on the build
    folder of the release run (linked as ``build``), with ``-D results=``
    the ECO variant's results and ``-j 8``, started when ``make signoff``
    ended. It read **SIGNOFF PASS** with 30 checks passed, the lock
    among them (2 of 2), and frozen, antenna, levels and faults not
    applicable; the report marks it as a release run, with no check left
    unrun. ``signoff/pending`` is empty.

The release run repeated the trial. From the tree stage on, its logs are
those of the trial apart from times, memory, paths and the checksums that
the flow's summary lines give of the global-route and detailed-route
databases, whose cause in the database was not traced: the tree stage
with its four lines of step 8, global and detailed routing, the ECO stage
and its second route, which left no violation with the one listed box
kept out. Its netlist after the ECO stage is the trial's, its abstract,
timing models and pin order equal the committed files byte for byte
(sign-off's rebuilt check, 5 of 5), its sign-off wrote the same 103
figures but the RTL simulation's run time, and every own script gave the
same result. Synthesis, floorplan and placement, which the trial had
taken from release 1.1's release run, were built again here, and the tree
stage's log equals the trial's. The committed views therefore stand as
built.

2. Figures against the README
-----------------------------

The README showed the trial's figures for the candidate before the
release run; its release 1.1.1 column now gives the release run's, which
read the same. The release run's sign-off wrote the same 103 figures as
the trial's second sign-off but the RTL simulation's run time.

=========================  ==============================  ==============================
Figure                     README before (trial)           Release run
=========================  ==============================  ==============================
Setup at SS, func          +6.2 ps (+6.169)                +6.169 ps
Hold at FF                 +7.5 ps (+7.453)                +7.453 ps
Data-pin slew              285.7 ps (FF)                   285.7 ps (FF), 280.1 ps (SS)
Port skew, func, SS        33.2 ps                         33.25 ps
Clock-pin slew at TT       44.1 ps                         44.11 ps
Static IR drop             12.9 mV (1.84%)                 12.867 mV (1.84%) on VSS
Power at TT                82.1 mW                         82.12 mW, 51.91 mW in macros
DRC, LVS, routing          0, pass, 0 violations           0 judged, pass, 0 violations
Placed cells               55,471                          55,471
SLVT share                 7.0%                            7.0% (3,889 of 55,471)
Hold buffers               1,993                           1,993
Clock spread at SS / FF    116.2 / 68.2 ps                 116.2 / 68.2 ps (84.4 at TT)
Longest bank route         150.8 um (bank 8)               150.8 um, same table
IR estimate                19.5 mV VSS, 16.2 mV VDD        19.5 mV VSS, 16.2 mV VDD
Latency, rate              9 cycles, 1.794 per cycle       9 cycles, 1.794 per cycle
Mutants                    pass                            30 of 30, 20 of 20
Timing models              1,178 figures a corner          1,178 figures a corner, within
=========================  ==============================  ==============================

The hold buffers were counted by ``scripts/hold_buffers.tcl``, the spread
by ``scripts/clock_report.tcl`` (``make signoff-checks``), and the reduction
stages of design review finding R20 by ``scripts/reduction_slack.tcl``
(+11.7, +22.4, +10.0 and +23.3 ps at SS), each on the release run's database.

3. Wall time and peak memory
----------------------------

The release run's ``make signoff`` took 4 h 9 min 34 s of wall time
(``/usr/bin/time -v``), with a largest resident set of 31.10 GiB in one
process (the ECO stage, in its detailed route). By stage, from
``scripts/stage_times.py`` on the run's logs and from the files' times
and the sign-off log for the views, sign-off and own scripts, beside
release 1.1's release run:

===========================  ============  ============  ============
Stage                        Release run   Peak (GiB)    Release 1.1
                             wall (min)                  wall (min)
===========================  ============  ============  ============
synthesis (3 steps)                   1.4          0.80           2.2
floorplan (4 steps)                   1.4          0.98           2.4
placement (5 steps)                   7.3          1.56          12.0
clock tree                            8.8          1.75          14.4
global route                         10.3          3.04          13.7
detailed route                       54.8         26.41          61.0
fill, merge, final report             6.7          4.21           8.1
ECO stage                            63.2         31.10          72.5
ECO second route                     55.9         25.43       not run
ECO names, report, GDS                6.6          4.17           6.6
views                                 5.5      not read           5.3
sign-off (checks, 8 jobs)            17.1         11.75          17.0
own scripts                           9.9      not read           9.2
===========================  ============  ============  ============

The second route adds 55.9 minutes; the other stages ran faster than in
release 1.1's release run, which shared the machine with a second run.
This run had the machine to itself but for a continuous-integration run
on six other cores from 00:47 to 01:04 (tree stage and global route). The
machine had at most 32.3 GB of its 47 GB in use (``free`` every 30 s), at
02:37, in the ECO stage. ``signoff run --release`` took 17 min 18 s with
a largest resident set of 9.19 GiB, beside the record run of
section 5.

4. Open at release
------------------

Every target of the specification is met and signed off, and every
figure of the plan that the project's scripts check is met. The clock
spread, the one figure of the plan left open in release 1.1, is within the
plan: 116.2 ps at SS against 120 ps and 68.2 ps at FF against 75 ps
(specification, section 10.5), with 84.4 ps at TT; no sign-off check
judges it, ``scripts/clock_report.tcl`` reads it. Left open:

* The ECO stage's second route keeps out one spot listed from the trial's
  sign-off (``flow/eco_reroute_nets.txt``). It matched this run, since the
  run repeated the trial; a change that moves that wire makes the entry
  stale, and the stage then stops.
* The ECO stage's own final figures come from before the second route:
  setup +5.4 ps at SS and hold +7.5 ps at FF, where sign-off read
  +6.169 ps and +7.453 ps after it.
* The stand-alone shift-mode constraints read hold at FF at +0.43 ps
  (runs/views.rst, section 4), positive but thinner than sign-off's
  +7.45 ps, because their port delays count from one reference register
  for all three corners.

5. Figures recorded from the release run
----------------------------------------

``runs/signoff.csv`` was written again from the release run's database by
``signoff run signoff/occ.toml --record`` with ``-D results=`` the ECO
variant's results and ``-j 7``, in the run's own clone, at the same time
as the release check of section 1. It read **SIGNOFF PASS** with
28 checks passed and wrote 18 figures (record not applicable in a
recording run, and lock not applicable, as in ``make signoff``, for the
clone has no locked copy beside it), in 20 min 52 s with a largest resident set of
9.00 GiB. The file equals the committed one, written from the
trial, byte for byte, so the renewed record brings no change to the
repository.

The records of the other documents were written from the trial's
database and written again from the release run's, with the same result:
the generated tables of the integration notes (committed from the
release run), the views comparison and its tables, the read-back of the
stand-alone constraints, the hold-buffer count, the reduction slack of
R20, the bank-route table and the layout picture.
