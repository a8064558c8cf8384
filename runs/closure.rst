Closure runs
============

The third sign-off of the block is one ``make signoff`` from a clean checkout
at ``NUM_CORES=8``, which rebuilds synthesis to GDS, repairs the routed
database in the ECO stage, writes the hand-off views and runs sign-off with
the own scripts. Before it, each class of miss of run6 (runs/second_signoff.rst,
runs/eco.rst) was traced to a cause and changed at the cause. This record
gives those changes with the trials that decided them, then the closure
attempts.

1. Changes by class
-------------------

1.1 Clock tree and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.tcl`` counts the hold buffers of a database by the
class of the endpoint they serve. On run6 the tree stage had inserted 10,265
of them (all BUFx2, since the dont-use list bars the HB delay cells), and the
analysis of the endpoints without them gave these causes:

* Scan-in pins (4,832 buffers): neighbours on a chain sat behind different
  clock gates, 30 ps apart on average at FF, and 1,933 of the 2,668 SI
  endpoints failed only the 15 ps hold margin.
* SRAM inputs (2,321): the 50 ps hold of the macro pins, with each SRAM
  clocked 32 ps (FF) to 61 ps (SS) after its address and data registers,
  because the tree builder delays the one-buffer macro branches to match the
  register gates.
* Input ports to registers (about 2,700 of the register class): the minimum
  input delay is 0 at the mean clock arrival and the path from pin to register
  is about 11 ps, so each needs about 42 ps.

The fixes are in the flow: chains ordered clock group by clock group
(``scan_stitch.tcl``), each SRAM gate taken one buffer up the tree after the
build (``post_cts.tcl``), the HB delay cells released for the hold repair only,
and a hold margin of 5 ps, since the ECO stage now repairs hold on the
extracted layout. Trials of the tree stage on one placement gave the next
table (``scripts/hold_buffers.tcl`` and ``scripts/clock_report.tcl`` at SS,
placement parasitics).

====================================  ========  ==========  =========  =========
Tree stage                            Hold      Spread at   Setup WNS  TNS (ns)
                                      buffers   SS (ps)     SS (ps)
====================================  ========  ==========  =========  =========
run6 (RTL 6834102)                    10,265    117.9       -15.4      -0.48
trial C: fixes above                  1,278     174.0       -53.0      -6.54
trial E: C and late gates raised      1,281     160.8       -33.9      -7.56
trial F: E and gate slew fix          1,252     160.8       -33.4      -7.74
====================================  ========  ==========  =========  =========

The hold buffers fell by 88%, split in trial F into 200 on SRAM inputs, 759
on register D pins (most on input-port paths, one HB4 each), 105 on scan-in
pins and 400 ahead of logic gates. The spread rose, because the builder leaves
each register gate at a branch point of the tree above it: the crossbar's 576
registers came out 108 ps after the mean before repair, behind a 41 um run of
gated clock from an ICGx1. ``clock_balance.tcl`` takes a gate more than 40 ps
late one buffer up where its enable keeps 60 ps of slack, which took the worst
setup from -53.0 to -33.9 ps, and ``post_cts.tcl`` moves a gate whose output
slew exceeds 50 ps at SS to its loads (126 to 43 ps). The fill entry
registers, 284 behind each of two gates spread along the north edge, still
arrive up to 99 ps after the mean at this stage.

Port skew was traced on attempt 2's routed database (sign-off's SS
extraction, the port registers found by the query of ``flow/port_registers.tcl``,
grouped by their clock gate). The misses were not a spread inside a gate's
branch: the 182 port registers behind the gate of the low bits of cluster-in
entry 0 arrived 54 ps before the mean of all ``clk`` registers (339.9 ps)
and within 17 ps of each other, and the 177 behind the next gate 38 ps
before it. At the tree stage, with placement parasitics, the same gates were
58.2 and 42.1 ps early. ``clock_balance.tcl`` now puts up to four BUFx4 ahead
of a gate whose port registers are more than 20 ps early on average (trial G
on attempt 2's placement, commit 77d51c0):

====================================  ===========  ==========  =========  ========
Tree stage (placement parasitics)     Port regs    Worst from  Spread     Hold
                                      over 44 ps   mean (ps)   SS (ps)    buffers
====================================  ===========  ==========  =========  ========
attempt 2                             137          54.7        129.0      1,656
trial G: early port gates lowered     3            51.1        116.6      1,690
====================================  ===========  ==========  =========  ========

The gates took one, two and two buffers and came to within 14.2, 5.2 and
3.5 ps of the mean, and setup after the tree stayed at -36.2 ps (TNS -3.09
against -3.87 ns). The three left over are late fill entry registers, which
the ECO stage's port-register moves serve.

1.2 Setup at SS
~~~~~~~~~~~~~~~

The read pointer of the fill skid buffer selected the whole 284-bit head,
and its beat and tag-parity bits fed the fill arbitration of the issue queue.
The beat and parity are now registered for the next head (runs/rtl_freeze.rst,
section 3), and the bench, coverage and both mutant draws were rerun on it.
The worst paths after the tree are now the crossbar to reduction paths, the
reduction to the verdict, the queue count into the queue and two clock-gate
enables, all at -17 to -34 ps in trial E.

1.3 Bank routes and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The south bank row is placed MX and R180, raised by four cell rows (1.08 um)
so that its pins stay on the M4 tracks, which brings its read pins next to
the band. A crossbar region of 48 x 40 um at the centroid of the bank channels
moved the slot registers from (149.2, 101.4) to (127.7, 88.9) um, cut the
placed TNS from 7.2 to 5.8 ns and the largest Manhattan read distance from
203.8 to 169.9 um. Its global route then overflowed (section 2.1), so the
region is off in the closure flow. The outer pair columns lie about 97 um
east or west of the centroid, and their read pins reach 44 to 62 um from the
band's centre line, so their shortest route to any common centre exceeds
135 um.

A third attempt packed the pairs of each row into two halves about the
centre line (``BANK_CENTRE_GAP``, section 2.8), which takes 21 um off the
east-west reach of the outer columns. ``scripts/bank_pin_bound.tcl`` gives
the least distance that any common centre can reach from every read pin:
164.9 um for the pairs spread over the core width and 143.7 um for the
packed rows with a 16 um centre gap, which the 96 south pins need. Without
any gap it would be 135.7 um. No floorplan of the specification's bank
arrangement therefore brings every read pin within 135 um of one crossbar
centre, and the routed nets, which run to the crossbar's first gates, are
longer than that distance.

1.4 Power grid
~~~~~~~~~~~~~~

The M5 and M6 straps are on a 2.7 um pitch instead of 5.4 um. The own
estimate at the floorplan, with every macro clocked every cycle (131 mW),
went from 26.6 mV (VSS) and 23.7 mV (VDD) to 19.6 mV and 16.2 mV against
21 mV. Tag memory straps of their own in a macro grid were tried first: with
M5 alone the straps over two of the memories lost their connection to M6
(PSM-0069), and with their own M6 straps the drop rose to 28.9 mV.

1.5 Constraints
~~~~~~~~~~~~~~~

``constraints/func.sdc`` holds ``scan_en`` at 0 in every reader. The flow
releases it for the placement design repair (``pre_resize.tcl`` and
``post_resize.tcl``) and for the tree-stage repair and hold repair
(``post_cts.tcl``), so that its net is buffered and the shift paths get their
hold buffers. Every stage report now shows the functional view.

1.6 Resets from a random state and mutant 18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench runs ``+test=start`` with every flip-flop and memory at a random
value (Verilator's random reset with fixed seeds), then the core reset alone,
the register-port reset alone, both, and both after a scan phase, each at its
minimum length, with checked traffic and a second reset under traffic. All
pass, and each fails when its reset is left out. ``+test=arrival`` fills the
issue queue to eleven so that a new cluster meets the other tile of its pair,
and kills general mutant 18 (30 of 30). The bench allows twelve runs, so
related tests share runs.

1.7 ECO stage
~~~~~~~~~~~~~

``make signoff`` runs ``make eco`` on the routed database. The stage reads the
flow's own extraction, which is the one sign-off makes, and takes all its
settings from ``flow/backend.mk``: hold margin 10 ps (5 ps before attempt
3), setup margin 10 ps,
slew limit 300 ps (found by query with ``scan_en`` free), and port registers
more than 35 ps from their clock's mean arrival, found by query and moved to
the leaf net of the same gate that arrives nearest the mean (at most 24).
``flow/eco_clock_moves.txt`` can name further registers, each with its
reason; it is empty. When nothing needs repair, the routed database passes
through without detailed routing; otherwise, from attempt 3 on, every
signal wire is removed after the incremental global route and the detailed
route starts from the guides (section 2.2). On run6 the stage found the three
scan-enable nets over the slew limit and took setup from -11.2 to +13.1 ps
before routing.

2. Closure attempts
-------------------

2.1 Attempt 1 (commit d3f27ce), stopped in global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 11:11 with the crossbar region on, it reached the tree stage as
trial E and routed globally with 0 overflow after 16 extra iterations. The
incremental route after the design repair then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report of the last pass lists 37 horizontal overflows of one
track, all in the column of gcells at x = 145.9 to 146.5 um, y = 73 to
103 um, on the east edge of the region (99.2 to 147.2 um), on nets of the
reduction slots. The region packs the reduction logic against its edge,
where its outputs turn east towards the verdict unit. Attempt 2 runs with the
region off.

2.2 Attempt 2 (commit bbaa37e), stopped in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 11:55 with the region off, it ran from synthesis to the routed
and filled database without a stop and with 0 detailed-route violations.
The figures of each stage follow.

==================  =========  ========  =========  ========  ==========
Stage               Setup WNS  TNS (ps)  Hold WNS   Hold      Spread at
                    SS (ps)              FF (ps)    buffers   SS (ps)
==================  =========  ========  =========  ========  ==========
Clock tree          -36.2      -3,871    +0.7       1,656     not run
Global route        -18.1      -160.7    +5.0       1,724     not run
Routed (6_final)    -6.4       -7.3      -8.4       1,724     153.8
==================  =========  ========  =========  ========  ==========

The routed database missed setup by 6.4 ps on 2 endpoints before the ECO,
and hold by 8.4 ps at FF. Against run6 it has 84% fewer hold buffers (1,724
against 10,585), and its clock insertion at SS is 339.9 ps on average against
358.6 ps, but its spread is 153.8 ps against 117.9 ps: the tree stage raised
27 gates that were 40 to 141 ps late, most of them the 16-register gates of
the reorder entries of the verdict unit, and the latest register is still a
bank address register at 431.6 ps. The SRAM clocks arrive 1.7 ps before the mean
register on average (338.2 ps), within the 0 to 60 ps of the plan, but they
spread over 138.9 ps.

The ECO stage then read the flow's extraction and repaired setup to -0.1 ps
and hold to +5.1 ps with 228 new, moved or resized cells. It found 343 port
registers more than 35 ps from the mean arrival, nearly all of them the
cluster-in and fill entry registers, and moved none, because no leaf of
their gate lay within 40 um. The incremental detailed route then stopped
eleven minutes in::

    [ERROR DRT-1231] Pin u_crossbar.quad\[428\]$_DFFE_PP_/SE does not have access point

That pin's net had not changed, and ``make signoff`` did not reach the views
or sign-off. The ECO stage now reroutes the nets of every cell within 1 um of
a changed cell (commit c46a2b0), as the flow's notes on ECOs advise. Run by
``make eco ECO_VARIANT=eco2`` on the same database, it removed the wires of
5,104 nets (3,902 cells beside the 228 changed ones) and stopped on the same
pin after 20 minutes, so the pin itself has no access point left beside the
new cells, and rerouting its neighbours does not restore it.

A third run on the same database, ``make eco ECO_VARIANT=eco3 NUM_CORES=8``
at commit 0ba7842, caught DRT-1231, removed the wires of the 54 nets of the
failing cell and its neighbours within 1 um, and ran ``detailed_route`` again
in the same session. The stop recurred at the same pin at 8 threads, and the
second route got past it, but it ended its 64 iterations with the 2,508
violations that it had found at 30% of its first pass and never reduced
(1,065 shorts, 977 end-of-line keep-outs, 320 metal spacings, 93 end-of-line
spacings, 41 cut spacings, 12 cut shorts), between kept wires and rerouted
ones all over the die (54 minutes, 30.3 GB). The first ECO run of attempt 2,
which kept every wire of an unchanged net, had 355 violations at the same
point. The incremental detailed route does not rip up the wires it finds,
so the ECO stage now removes every signal wire after the incremental global
route and routes in detail from the guides, as the flow's own detailed route
does, and stops on any violation left (commit a78fc3f). The cost is the
flow's detailed-route time, about an hour at 8 threads.

Wall time and peak memory of each stage of attempt 2, from
``scripts/stage_times.py``:

===========================  ==========  ============
Stage                        Wall (min)    Peak (GiB)
===========================  ==========  ============
synthesis (3 steps)                 2.0          0.80
floorplan (4 steps)                 1.8          0.94
placement (5 steps)                10.4          1.64
clock tree                          9.8          1.75
global route                       11.5          2.70
detailed route                     57.9         27.02
fill, merge, final report           8.5          3.95
ECO stage, to the stop             11.4         27.44
===========================  ==========  ============

The run took 126 minutes from its start to the stop.

2.3 Sign-off of attempt 2
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database of attempt 2, before the ECO stage, was judged with
``make signoff-checks`` in its work area (19 minutes, 9.3 GB). The verdict was
SIGNOFF FAIL with 25 checks passed and slack, clocks and record failed; the
record failed only because runs/signoff.csv still held run6's figures. A
second run with ``--record`` and the committed views wrote runs/signoff.csv
from this database and read SIGNOFF FAIL with 27 checks passed (rebuilt
among them) and slack and clocks failed, the rows now in signoff/pending; it
read the pending list of run6, which the new rows replaced after it
started.

==========  ======  ===========================================================
Check       Result  Figure
==========  ======  ===========================================================
slack       fail    setup -6.4 ps at SS on 2 endpoints (reduction slot maximum
                    to row maximum); hold -8.4 ps at FF on 58 SRAM write-data
                    pins, in func and shift
clocks      fail    port skew 59.7 ps at SS against 44.45 ps, 178 of 983 port
                    registers over, the cluster-in entry registers early; clock
                    slew 50.8 ps, latency 317.3 ps, skew 149.1 ps
ir          pass    12.9 mV (1.84%) on the workload
power       pass    81.0 mW at TT on the workload, 51.9 mW of it in the macros
drc, lvs    pass    0 DRC on the drawn windows, LVS of the routed GDS
others      pass    function, equiv, gatesim, mutants (30 of 30, control 20 of
                    20), electrical, grid, routing, corners, goals
==========  ======  ===========================================================

The own scripts on the same database: scan shift passes on all eight chains
and fails on the netlist with a broken chain, the clock report passes at
every corner and mode, no signal wire lies in the M7 stripes, the floorplan
targets pass, the SLVT share is 6.1%, the four-state reset simulation passes,
the IR estimate at the floorplan reads 19.6 mV on VSS and 16.2 mV on VDD
against 21 mV, and the bank routes fail (204.0 um longest, six banks over,
runs/floorplan_record.rst).

2.4 Attempt 3 (commits 0ba7842 to 2a7edf7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 3 is ``make signoff NUM_CORES=8`` in a clean clone of commit
0ba7842, started at 16:27. Before its ECO stage began, the clone was moved
forward to commit 58dc66f, which changes only the ECO stage's script and
settings (routing from the guides, hold margin 10 ps, a failure on a
missing violation report) and the documents, after the third ECO run on
attempt 2's database showed that the incremental detailed route leaves its
violations (section 2.2). The stages before the ECO read no file that those
commits change, so the run is the one that 58dc66f makes, but it is not one
uninterrupted run of one commit.

==================  =========  ========  =========  ========  ==========
Stage               Setup WNS  TNS (ps)  Hold WNS   Hold      Spread at
                    SS (ps)              FF (ps)    buffers   SS (ps)
==================  =========  ========  =========  ========  ==========
Clock tree          -36.2      -3,094    +0.7       1,690     not run
Global route        -8.8       -119.8    +5.0       not run   not run
Routed (6_final)    -7.6       -19.0     -8.5       1,775     not run
ECO stage, routed   +7.5       0         +8.3       2,316     138.2
==================  =========  ========  =========  ========  ==========

The tree stage was identical to trial G. The ECO stage found 2 port
registers beyond 35 ps of the mean (against 343 in attempt 2) and 2 nets
over the slew limit, which it split, repaired setup and hold to their
margins (+10.0 ps and +10.0 ps), changed 586 cells and 1,066 nets, removed
the wires of all 55,171 signal nets and routed them from the guides to 0
violations in 59.6 minutes (30.8 GB). The final report of the ECO database
reads +7.5 ps setup at SS and +8.3 ps hold at FF.

Its sign-off read SIGNOFF FAIL with 17 checks passed. Slack and clocks
failed only on the pending rows of attempt 2, under which nothing failed any
more: setup +7.5 ps at SS (``u_fill.fill_row[0]`` to ``u_issue.queue``), hold
+8.3 ps at FF, port skew 33.7 ps at SS against 44.45 ps (0 of 983 port
registers over), clock slew 50.6 ps. DRC (0), LVS, routing, grid, bench,
coverage, mutants, electrical and the timing checks passed. Rebuilt and
record failed as they must on a new database (the committed views and
runs/signoff.csv are attempt 2's). Eight checks, and the own scan shift and
four-state reset simulations, stopped because four of the tree's delay
buffers had the names of nets: ``insert_buffer`` numbers the buffer and its
net from one counter, so ``clock_balance_delay11236`` was a cell and a net,
which Yosys and Verilator cannot read, and three nets had no parasitics at
the extraction. The buffers now take distinct prefixes, and the ECO stage's
new step ``eco-final`` renames any cell that shares a net's name before the
final report (commit 2a7edf7). That step and the views were run on the same
database in the same clone at commit 2a7edf7 (``make eco-final``, ``make
views``); it renamed the four cells and changed nothing else.

Wall time and peak memory of each stage of attempt 3, from
``scripts/stage_times.py``:

===========================  ==========  ============
Stage                        Wall (min)    Peak (GiB)
===========================  ==========  ============
synthesis (3 steps)                 2.4          0.80
floorplan (4 steps)                 1.6          0.94
placement (5 steps)                10.6          1.64
clock tree                          9.7          1.75
global route                       15.1          2.71
detailed route                     63.1         26.78
fill, merge, final report           6.7          3.96
ECO stage                          59.6         30.85
ECO final report and GDS            5.3          3.97
sign-off (checks, 8 jobs)          13.0          8.98
===========================  ==========  ============

2.5 Sign-off of attempt 3
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``eco-final`` and ``make views``, the views were committed (77189e7)
and ``make signoff-checks SIGNOFF_FLAGS=--record`` ran in the same work
area: SIGNOFF PASS, 28 checks passed, record not compared (15.3 minutes,
9.8 GB). It wrote runs/signoff.csv (1307561). A plain ``make
signoff-checks`` at commit 088a20a then read SIGNOFF PASS with 29 checks
passed, the record among them.

==========  ======  ===========================================================
Check       Result  Figure
==========  ======  ===========================================================
slack       pass    setup +7.5 ps at SS (fill row register to the issue queue);
                    hold +8.3 ps at FF, in func and shift
clocks      pass    port skew 33.7 ps at SS against 44.45 ps, 0 of 983 port
                    registers over; clock slew 50.6 ps, latency 321.5 ps,
                    skew 133.0 ps
ir          pass    12.9 mV (1.84%) on VSS, 8.3 mV (1.19%) on VDD
power       pass    81.1 mW at TT on the workload, 51.9 mW of it in the macros
drc, lvs    pass    0 DRC on the drawn windows, LVS of the routed GDS
rebuilt     pass    5 of 5 committed views equal the rebuilt ones
record      pass    20 of 20 figures against runs/signoff.csv (088a20a)
others      pass    function, equiv, rtl, gatesim, crossings, mutants (30 of
                    30, control 20 of 20), electrical, grid, routing, corners,
                    parasitics, goals
==========  ======  ===========================================================

The own scripts on the same database: scan shift passes on all eight chains
and fails on the netlist with a broken chain, the clock report passes at
every corner and mode (insertion 344.4 ps mean at SS, spread 138.2 ps; FF
205.4 ps, spread 81.1 ps), no signal wire lies in the M7 stripes, the
floorplan targets pass, the SLVT share is 6.1%, the four-state reset
simulation passes, the IR estimate at the floorplan reads 19.6 mV on VSS and
16.2 mV on VDD against 21 mV, and the bank routes fail (204.9 um longest,
six banks over, runs/floorplan_record.rst).

2.6 Attempt 4 (commit 62f577f), one uninterrupted run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 4 is ``make signoff NUM_CORES=8`` in a clean clone of commit
62f577f, started at 21:12 and left alone to its end: 3 h 10 min 56 s of
wall time, a peak of 28.59 GiB in one process (``/usr/bin/time -v``, the
ECO stage's detailed route) and 29.9 GB in use on the machine at most
(``free`` every 30 s, with a CI trial run beside it for 18 minutes). It ran
every stage from synthesis to the own scripts without a stop or a resume.

The stages before the ECO repeated attempt 3: the same wire length after
detailed placement (430,178.3 um), the same tree stage log apart from the
renamed balance buffers (1,690 hold buffers), the same global route
(602,999 um) and the same routed database figures (setup -7.61 ps at SS,
0 violations after detailed routing). The ECO stage then found the same
2 port registers and 2 slew nets, repaired setup and hold to +10.0 ps and
+10.0 ps, changed 588 cells and 1,069 nets, and routed all 55,170 signal
nets from the guides to 0 violations in 61.1 minutes (28.59 GiB). Its
result differs slightly from attempt 3's, whose ECO stage ran at commit
58dc66f on buffers of the older names: 2,318 hold buffers against 2,316,
and bank 8's longest read net 205.6 um against 204.9 um.

==================  =========  ========  =========  ========  ==========
Stage               Setup WNS  TNS (ps)  Hold WNS   Hold      Spread at
                    SS (ps)              FF (ps)    buffers   SS (ps)
==================  =========  ========  =========  ========  ==========
Clock tree          -36.2      -3,094    +0.7       1,690     not run
Routed (6_final)    -7.6       -19.0     -8.5       1,775     not run
ECO stage, routed   +7.5       0         +8.2       2,318     138.1
==================  =========  ========  =========  ========  ==========

Its sign-off read **SIGNOFF FAIL** with 28 checks passed and one failed:
rebuilt. The committed views were attempt 3's, and this database's differ:
the LEF (its M7 to M9 wires), and 726, 632 and 622 entries of the SS, TT and
FF models, such as the setup constraint of ``fill_valid`` at SS (-11.93 ps
committed against -13.24 ps built); the pin order was equal. Every other
check passed, the record among them (20 of 20 figures within 2% of attempt
3's runs/signoff.csv):

==========  ======  ===========================================================
Check       Result  Figure
==========  ======  ===========================================================
slack       pass    setup +7.5 ps at SS (``cin_valid[0]`` to a clock gate's
                    enable); hold +8.2 ps at FF, in func and shift
clocks      pass    port skew 34.5 ps at SS against 44.45 ps, 0 of 983 port
                    registers over; clock slew 50.5 ps, latency 321.6 ps,
                    skew 132.8 ps
ir          pass    12.9 mV (1.84%)
power       pass    81.1 mW at TT on the workload, 51.9 mW of it in the macros
drc, lvs    pass    0 DRC, LVS of the routed GDS
rebuilt     fail    1 of 5: the committed LEF and models are attempt 3's
record      pass    20 of 20 figures against runs/signoff.csv (attempt 3)
others      pass    design, bench, coverage, mutants, gatesim, size, equiv,
                    rtl, structure, crossings, placement, macros, grid,
                    routing, power, corners, parasitics, electrical, sdc,
                    constrained, exceptions, goals
==========  ======  ===========================================================

The own scripts: scan shift passes on all eight chains and fails on the
broken chain, the clock report passes at every corner and mode (insertion
344.5 ps mean at SS, spread 138.1 ps; FF 205.5 ps, spread 81.1 ps), no
signal wire lies in the M7 stripes, the floorplan targets pass, the SLVT
share is 6.1% (3,362 of 54,971 cells), the four-state reset simulation
passes, the IR estimate reads 19.6 mV on VSS and 16.2 mV on VDD against
21 mV, and the bank routes fail (205.6 um longest, the same six banks over).
``make signoff`` therefore ended with status 2.

Wall time and peak memory of each stage of attempt 4, from
``scripts/stage_times.py`` and the files' times for the views:

===========================  ==========  ============
Stage                        Wall (min)    Peak (GiB)
===========================  ==========  ============
synthesis (3 steps)                 1.6          0.80
floorplan (4 steps)                 1.5          0.94
placement (5 steps)                 8.4          1.64
clock tree                          7.8          1.75
global route                       10.7          2.70
detailed route                     54.8         26.78
fill, merge, final report           6.2          3.96
ECO stage                          61.1         28.59
ECO names, report, GDS              5.9          3.96
views                               5.1      not read
sign-off (checks, 8 jobs)          17.4         11.64
own scripts                        10.0      not read
===========================  ==========  ============

The views of this run were committed (3ae55bf), with ``runs/views.rst``,
``runs/floorplan_record.rst`` and ``doc/integration_figures.rst`` from the
same database. At 8 threads the flow repeated attempt 3 stage for stage up
to the ECO stage, so a clean run of 3ae55bf, whose flow is that of 62f577f,
is expected to rebuild these views exactly; that run is attempt 5.

2.7 Attempt 5 (commit 3ae55bf), release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 5 is ``make signoff NUM_CORES=8`` in a clean clone of commit
3ae55bf, which is 62f577f with attempt 4's views, started at 00:23 on
26 December and left alone to its end (3 h 32 min, 29.69 GiB in one
process). It repeated attempt 4 stage for stage: the same placed and tree
databases, the same routing and ECO logs, the same views and netlist byte
for byte, and the same sign-off figures. Its sign-off read **SIGNOFF PASS**
with 29 checks passed, rebuilt and record among them, and every own script
passed except the bank routes (205.6 um, the same table). It is the one
uninterrupted ``make signoff`` of one commit that closure asks for, and the
run of release 1.0, with ``signoff run --release`` after it
(runs/release_1_0.rst).

2.8 Third bank-route attempt: packed pairs (trials 3a and 3b, attempt 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank routes were the one class open after attempt 5. Their cause is the
distance of the outer pair columns from the crossbar: with the pairs spread
evenly over the core width, their channels lie 97.4 um east and west of
the centre line. Commit fbd04a4 adds ``BANK_CENTRE_GAP``: set, pairs 0 and
1 abut, as do pairs 2 and 3, and the two halves stand that gap apart about
the centre line, so the outer channels lie 76.2 um out for a 16 um gap. The
register-port, clock, reset and scan pins (96 on the south edge) stay in
the centre gap, and the fill control pins move above it. Unset, the
floorplan is that of release 1.0: the floorplan DEF of a run with the
option unset equals the release run's.

Two trials ran from synthesis to global routing at 4 threads, in clones of
the option's working tree, each beside the other: 3a with a 16 um gap and
the crossbar placed freely, 3b with the same gap and the 48 x 40 um
crossbar region. The floorplan checks passed on both. The next table sets
them beside the closure flow of the release run (attempt 5, 8 threads).
The placed figures are ``scripts/stage_report.tcl`` on each placed
database, the tree figures the tree stage's own line, and the global route
figures the flow's global-route report, with global-route parasitics.
Attempt 6, at 8 threads, gave trial 3a's figures to the global route
exactly.

===============================  ===============  ===============  ===============
Figure                           Spread (release  3a, packed       3b, packed and
                                 run)                              region
===============================  ===============  ===============  ===============
Crossbar centre (um)             (149.2, 101.4)   (147.7, 100.2)   (126.6, 89.2)
Longest read pin to centre (um)  203.7            179.8            147.8
Banks over 135 um at placement   7                4                5
Placed WNS / TNS (ps / ns)       -52.9 / -7.21    -25.8 / -1.06    -95.2 / -6.26
Tree WNS / TNS (ps / ns)         -36.2 / -3.09    -5.9 / -0.008    -20.0 / -0.48
Global route demand              19.65%           19.31%           22.98%
Global route overflow            0                0                0
Global route WNS / TNS (ps)      -8.75 / -119.8   -5.99 / -7.4     -75.5 / -12,610
Global route hold at FF (ps)     +5.0             +4.8             -7.9
===============================  ===============  ===============  ===============

The region again pulls the crossbar to the centroid but costs timing and
routing demand, as in attempt 1. The packed rows with a free crossbar
shorten the longest pin-to-centre distance by 23.9 um and give much better
placed and tree timing, but they cannot reach 135 um (the bound above is
143.7 um), and the routed nets are longer than that distance. Attempt 6
runs the packed floorplan through the whole flow.

Attempt 6 is ``BANK_CENTRE_GAP=16 make signoff NUM_CORES=8`` in a clean
clone of fbd04a4, started at 05:33 on 26 December and left alone to its end,
3 h 23 min later, with a peak of 28.0 GiB in one process (the ECO stage).
It is a trial of the floorplan, not a release run: its views are its own,
so sign-off's rebuilt check fails by design. Its figures beside the release
run's:

==================================  ====================  ====================
Figure                              Release run (spread)  Attempt 6 (packed)
==================================  ====================  ====================
Routed, before ECO: WNS / TNS (SS)  -7.6 ps / -19.0 ps    -6.9 ps / -7.9 ps
Routed, before ECO: hold (FF)       -8.5 ps               -10.8 ps
Detailed route violations           0                     0
Sign-off setup at SS                +7.5 ps               -25.8 ps, 155
                                                          endpoints
Sign-off hold at FF                 +8.2 ps               -0.7 ps, 1 endpoint
Port skew at SS                     34.5 ps               48.0 ps
                                                          (``vout_valid[0]``)
Hold buffers                        2,318                 2,321
Clock spread at SS / FF             138.1 / 81.1 ps       127.1 / 75.0 ps
Clock-pin slew at TT (own report)   pass                  3 pins over 60 ps
                                                          (61.3 ps)
Bank routes, longest                205.6 um (bank 8)     178.4 um (bank 8)
Banks over 135 um                   6                     3 (0, 8, 12)
IR estimate, VSS / VDD              19.6 / 16.2 mV        19.5 / 16.2 mV
Sign-off verdict                    SIGNOFF PASS          SIGNOFF FAIL: slack,
                                                          clocks, rebuilt,
                                                          record
==================================  ====================  ====================

Packing the pairs brings the routes, the clock spread and the tree timing
closer to the plan, but the run as it stands misses sign-off. Its ECO stage
read +6.2 ps of setup and +10.0 ps of hold on its estimate, and the routed
result missed by 25.8 ps, from ``fill_addr[14]`` to ``u_fill.in_sequence``
and from ``u_fill.count[1]`` to the issue queue: the fill control pins now
enter above the centre gap, ``fill_addr[14]`` at x = 124.6 um, 57 um east of
``u_fill.in_sequence`` beside the tag memories (60.0 um in the release
run). The ECO stage's own figure read 32 ps better than sign-off's
extraction of the rerouted result; that gap was not traced in this run.
The other sign-off checks passed, among them DRC, LVS, IR, power and the
mutants. Of the own scripts, the clock report failed on 3 clock pins at
61.3 ps at TT and the bank routes failed; the scan shift (with its failure
on a broken chain), M7 wires, floorplan targets, SLVT share, four-state
reset and IR estimate passed. The floorplan is therefore not adopted: the release keeps the spread
pairs, and the option stays unset. A later release that packs the pairs has
to place the fill control pins next to the fill logic and run the ECO
stage's loop until the routed database meets its margins. Even then the
bank routes stay over 135 um (bound 143.7 um). ``runs/occ_packed_routed.png``
is attempt 6's routed block (``scripts/layout_image.tcl``, ``SHOW_ROUTING=1``).

Wall time and peak memory of each stage of attempt 6, from
``scripts/stage_times.py``; the last row is the rest of the run's wall
time (``/usr/bin/time``):

===========================  ==========  ============
Stage                        Wall (min)    Peak (GiB)
===========================  ==========  ============
synthesis (3 steps)                 2.0          0.80
floorplan (4 steps)                 1.7          0.94
placement (5 steps)                 8.8          1.59
clock tree                          7.0          1.72
global route                        8.6          2.87
detailed route                     58.5         26.15
fill, merge, final report           7.1          4.06
ECO stage                          69.2         28.02
ECO names, report, GDS              6.2          3.91
views, checks, own scripts         33.5      not read
===========================  ==========  ============

3. Open after closure
---------------------

* Bank routes: with the crossbar placed freely, six banks exceed 135 um
  (205.6 um longest in attempts 4 and 5); with the region that centres it,
  global routing overflowed at the region's edge; with the pairs packed
  (attempt 6), three banks exceed it (178.4 um longest), and the run missed
  sign-off on setup. No common centre comes within 135 um of every read pin
  in this bank arrangement (164.9 um spread, 143.7 um packed). This is the
  one row of signoff/pending.
* Clock spread: 138.1 ps at SS against the plan's 120 ps, and 81.1 ps at FF
  against 75 ps (attempts 4 and 5). The latest registers are the bank address
  registers.
