Release 1.1
===========

Release 1.1 of ``occ`` is commit 013365c. It holds the RTL of release 1.0
unchanged, the packed floorplan of the specification, section 10.2 (the
default since b3d024e), the ECO stage of 1d47844, and the views, pin
order and record of the ECO stage's trial 4 on closure attempt 9's
database (runs/closure_1_1.rst, section 12), committed in c96c0bd; 013365c
empties ``signoff/pending``. The commits after it add records, documents
and two report scripts (``scripts/clock_groups.tcl``,
``scripts/reduction_slack.tcl``), which no target of the release runs.

1. Runs
-------

Two clean runs of ``make signoff NUM_CORES=8`` were made of 013365c, each
in its own clone under the build cache, and ``signoff run --release`` was
run beside the lock on the results of each. The second is the release run:
it ran unattended from start to end.

``make signoff NUM_CORES=8``, release run
    Started at 13:56 on 27 December 2026 and left alone to its end, 3 h
    45 min later. It rebuilt synthesis to the routed database, ran the ECO
    stage, wrote the views, and ran sign-off and the own scripts. Sign-off
    read **SIGNOFF PASS**: 29 checks passed, rebuilt (5 of 5) and record
    (20 of 20) among them; lock, frozen, antenna, levels and faults not
    applicable (lock because a clone in the build cache has no locked copy
    to compare with; the next run compares it). Every own script passed,
    so ``make signoff`` exited 0.

``signoff run signoff/occ.toml --release`` on the release run
    In a clean checkout of 013365c beside the lock folder, on the build
    folder of the release run (linked as ``build``), with ``-D results=``
    the ECO variant's results and ``-j 8``, started when ``make signoff``
    ended. It read **SIGNOFF PASS** with 30 checks passed, the lock among
    them (2 of 2), and frozen, antenna, levels and faults not applicable;
    the report marks it as a release run, with no check left unrun.
    ``signoff/pending`` is empty.

``make signoff NUM_CORES=8``, first run
    Started at 09:58 on 27 December 2026 and left alone. It rebuilt
    synthesis to the routed database and ran the ECO stage, which ended at
    13:29. At 13:31, in the ECO variant's final report, the run was stopped
    when the machine's work session ended and ended its processes with it.
    The targets that ``make signoff`` had left were then run by hand on the
    same build folder at 8 threads from 13:57, with nothing changed: the
    ECO variant's final report and GDS (the flow's ``do-6_report do-gds``
    with ``FLOW_VARIANT=eco``, as the ``eco-final`` target calls it),
    ``make views`` and ``make signoff-checks`` on the ECO variant's results.
    Sign-off read **SIGNOFF PASS** (29 checks passed, as above) and every
    own script passed. ``signoff run --release`` beside the lock on its
    results read **SIGNOFF PASS** with 30 checks passed, the lock among
    them.

The release run repeated the first run: the same logs of the ECO stage
apart from times and memory, the same netlist after it, the same
abstract, timing models and pin order byte for byte, the same 103
sign-off figures but the RTL simulation's run time, and the same results
of every own script. The first run repeated closure attempt 9 up to the
ECO stage (the same logs of placement, the tree, global and detailed
routing and the final report apart from times, and the same routed
netlist) and trial 4 after it (the same ECO log, netlist, views and
sign-off figures). The committed views therefore stand as built.

2. Figures against the README
-----------------------------

The README showed trial 4's figures for the candidate before the release
run; its release 1.1 column now gives the release run's, which read the
same. The release run's sign-off wrote the same 103 figures as trial 4's
and the first run's sign-off but the RTL simulation's run time.

=========================  ==============================  ==============================
Figure                     README before (trial 4)         Release run
=========================  ==============================  ==============================
Setup at SS, func          +4.8 ps (+4.845)                +4.845 ps
Hold at FF                 +8.7 ps (+8.657)                +8.657 ps
Data-pin slew              305.8 ps (FF)                   305.8 ps (FF), 284.3 ps (SS)
Port skew, func, SS        34.2 ps                         34.24 ps
Clock-pin slew at TT       45.8 ps                         45.78 ps
Static IR drop             12.9 mV (1.84%)                 12.865 mV (1.84%) on VSS
Power at TT                82.1 mW                         82.09 mW, 51.91 mW in macros
DRC, LVS, routing          0, pass, 0 violations           0 judged, pass, 0 violations
Placed cells               55,399                          55,399
SLVT share                 7.0%                            7.0% (3,858 of 55,399)
Hold buffers               1,895                           1,895
Clock spread at SS / FF    152.5 / 93.6 ps                 152.5 / 93.6 ps (mean 398.5 ps at SS)
Bank 0 longest route       152.1 um                        152.1 um, same table
IR estimate                19.5 mV VSS, 16.2 mV VDD        19.5 mV VSS, 16.2 mV VDD
Latency, rate              9 cycles, 1.794 per cycle       9 cycles, 1.794 per cycle
Mutants                    pass                            30 of 30, 20 of 20
Timing models              1,178 figures a corner          1,178 figures a corner, within
=========================  ==============================  ==============================

The hold buffers were counted by ``scripts/hold_buffers.tcl``, the spread
by ``scripts/clock_report.tcl`` (``make signoff-checks``), and the reduction
stages of design review finding R20 by ``scripts/reduction_slack.tcl``
(+4.8, +20.0, +15.7 and +45.3 ps at SS), each on the release run's
database.

3. Wall time and peak memory
----------------------------

The release run's ``make signoff`` took 3 h 45 min 0 s of wall time
(``/usr/bin/time -v``), with a largest resident set of 31.49 GiB in one
process (the ECO stage, in its detailed route). By stage, from
``scripts/stage_times.py`` on each run's logs and from ``/usr/bin/time``
and the files' times for the rest (the first run's ECO report, views and
checks are the part run by hand):

===========================  ============  ============  ============
Stage                        Release run   Peak (GiB)    First run
                             wall (min)                  wall (min)
===========================  ============  ============  ============
synthesis (3 steps)                   2.2          0.80           1.8
floorplan (4 steps)                   2.4          0.98           1.7
placement (5 steps)                  12.0          1.56           9.6
clock tree                           14.4          1.72          13.8
global route                         13.7          3.08          15.5
detailed route                       61.0         26.00          69.5
fill, merge, final report             8.1          4.23           9.2
ECO stage                            72.5         31.49          88.7
ECO names, report, GDS                6.6          4.26           9.8
views                                 5.3      not read           8.1
sign-off (checks, 8 jobs)            17.0         11.20          22.8
own scripts                           9.2      not read          10.6
===========================  ============  ============  ============

The two runs shared the machine: the release run ran on cores 0 to 7 and
the first run's remaining targets, its release and record runs and a
continuous-integration run on cores 8 to 14. The machine had at most
46.8 GB of its 47 GB in use (``free`` every 30 s), at 15:29, when the
release run's detailed route (26 GiB) ran beside the first run's record
run; with no other run beside it, the first run used at most 32.5 GB. The
release run's ``signoff run --release`` took 16 min 32 s with a largest
resident set of 11.74 GiB; the first run's took 21 min 8 s (8.97 GiB).

4. Open at release
------------------

Every target of the specification is met and signed off, apart from one
figure of the plan that no sign-off check judges:

* Clock spread: 152.5 ps at SS against the plan's 120 ps, and 93.6 ps at
  FF against 75 ps (specification, section 10.5). It rests on eight
  registers: seven of lane 1's reduction behind wire-length repeaters on
  their gated leaves (458.2 to 474.1 ps at SS) and one ungated crossbar
  register (321.5 ps); without them it would be 113.0 ps
  (runs/closure_1_1.rst, section 12). Setup, hold, port skew and clock-pin
  slew, which the spread feeds, pass.

5. Figures recorded from the release run
----------------------------------------

``runs/signoff.csv`` was written again from the release run's database,
after its release run, by ``signoff run signoff/occ.toml --record`` with
``-D results=`` the ECO variant's results and ``-j 8``, in the clean
checkout of 013365c beside the lock folder on that run's build folder. It
read **SIGNOFF PASS** with 29 checks passed, the lock among them, and
wrote 18 figures (record not applicable in a recording run), in 18 min
16 s with a largest resident set of 9.28 GiB. The same command on the
first run's database had read the same (22 min 42 s). Both files equal the
committed one, written from trial 4, byte for byte, so the renewed record
brings no change to the repository.

The records of the other documents were written from the first run's
database and written again from the release run's, with the same result:
the generated tables of the integration notes (committed from the release
run), the views comparison and its tables, the read-back of the
stand-alone constraints, the hold-buffer count, the reduction slack of
R20 and the layout picture.
