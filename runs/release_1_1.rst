Release 1.1
===========

Release 1.1 of ``occ`` is commit 013365c. It holds the RTL of release 1.0
unchanged, the packed floorplan of the specification, section 10.2 (the
default since b3d024e), the ECO stage of 1d47844, and the views, pin
order and record of the ECO stage's trial 4 on closure attempt 9's
database (runs/closure_1_1.rst, section 12), committed in c96c0bd; 013365c
empties ``signoff/pending``. The commits after it add records, documents
and two report scripts (``scripts/clock_groups.tcl``,
``scripts/reduction_slack.tcl``), which no run of the release reads.

1. Runs
-------

Two runs of ``make signoff NUM_CORES=8`` were made from clean clones of
013365c under the build cache, and ``signoff run --release`` was run on the
first one's results.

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
    Sign-off read **SIGNOFF PASS**: 29 checks passed, rebuilt (5 of 5) and
    record (20 of 20) among them; lock, frozen, antenna, levels and faults
    not applicable (lock because a clone in the build cache has no locked
    copy to compare with; the next run compares it). Every own script
    passed, so ``make signoff-checks`` exited 0. This run was therefore not
    unattended from start to end.

``signoff run signoff/occ.toml --release``
    In a clean checkout of 013365c beside the lock folder, on the build
    folder of the first run (linked as ``build``), with ``-D results=`` the
    ECO variant's results and ``-j 8``, started when that run's checks
    ended. It read **SIGNOFF PASS** with 30 checks passed, the lock among
    them (2 of 2), and frozen, antenna, levels and faults not applicable;
    the report marks it as a release run, with no check left unrun.
    ``signoff/pending`` is empty.

``make signoff NUM_CORES=8``, second run
    Started at 13:56 on 27 December 2026 in another clean clone, to run
    unattended from start to end, followed by ``signoff run --release`` on
    its results. It had not ended when this record was written.

The first run repeated closure attempt 9 up to the ECO stage and trial 4
after it: the same logs of placement, the tree, global and detailed
routing, the final report and the ECO stage apart from times and memory,
the same netlist before and after the ECO stage, the same abstract, timing
models and pin order byte for byte (so the committed views stand), the
same 103 sign-off figures but the RTL simulation's run time, and the same
results of every own script (bank-route table, hold buffers, clock
reports, integration figures).

2. Figures against the README
-----------------------------

The README showed trial 4's figures for the candidate before the release
run; its release 1.1 column now gives the release run's, which read the
same. The release run's sign-off wrote the same 103 figures as trial 4's
sign-off but the RTL simulation's run time.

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

By stage, for the first run, from ``scripts/stage_times.py`` on its logs
(the ECO variant's final report from the part run by hand) and from
``/usr/bin/time`` and the files' times for the rest:

===========================  ==========  ============
Stage                        Wall (min)    Peak (GiB)
===========================  ==========  ============
synthesis (3 steps)                 1.8          0.80
floorplan (4 steps)                 1.7          0.98
placement (5 steps)                 9.6          1.56
clock tree                         13.8          1.72
global route                       15.5          3.07
detailed route                     69.5         25.88
fill, merge, final report           9.2          4.23
ECO stage                          88.7         31.07
ECO names, report, GDS              9.8          4.24
views                               8.1      not read
sign-off (checks, 8 jobs)          22.8          9.08
own scripts                        10.6      not read
===========================  ==========  ============

The flow's steps took 219.5 minutes. The first run's unattended part took
3 h 32 min to its stop (09:58:37 to 13:31), at most 32.5 GB in use on the
machine (``free`` every 30 s), of 47 GB; the part run by hand took 51 min,
with the second run on the other cores. ``signoff run --release`` took
21 min 8 s with a largest resident set of 8.97 GiB.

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

``runs/signoff.csv`` was written again from the first run's database,
after the release run, by ``signoff run signoff/occ.toml --record`` with
``-D results=`` the ECO variant's results and ``-j 8``, in the clean
checkout of 013365c beside the lock folder on that run's build folder. It
read **SIGNOFF PASS** with 29 checks passed, the lock among them, and
wrote 18 figures (record not applicable in a recording run), in 22 min 42 s
with a largest resident set of 9.00 GiB. The file it wrote equals the
committed one, written from trial 4, byte for byte, so no change was
committed.
