Candidate 1.1.2: layout runs of the register-port fix
=====================================================

Candidate 1.1.2 is release 1.1.1 (commit ef284ac,
runs/release_1_1_1.rst) with the register-port fix of commit 91ddbff
(Yoakum-OCC Specification, section 7; runs/register_port_fix.rst gives
its tests), built anew from the fixed RTL, so that synthesis, placement,
the clock tree and every route differ from release 1.1.1's. The
floorplan and the constraints are release 1.1.1's. The ECO stage has
three additions, made after the first sign-off of this layout failed
(section 2): a split of clock leaves whose far pins are over 54 ps of
slew at TT (commit 7551674), and, after its route, threshold-voltage
swaps for slew at SS (commit 4432629) and for hold at FF (commit
34280e3), which keep the wires (Yoakum-OCC Specification, section 10.5).
The ECO stage's reroute list is empty. **Its sign-off failed** on
routing, drc and lvs, because the swap step lost the detailed router's
patch shapes (section 4); commit 82840c7 mends the step, and the clean
run of release 1.1.2 built the layout again (runs/release_1_1_2.rst).

1. The run
----------

The layout was built in its own clone under the build cache with
``NUM_CORES=15``, as the stages of the recipe of ``make signoff``, one
after another, and left alone while each ran:

* ``make clean`` and ``make gds`` of commit 369f1af, 01:55 to 04:43 on
  29 December 2026. Synthesis to the routed database: their inputs are
  the same at 34280e3 and 82840c7, since the commits after 369f1af change
  only the ECO stage (``flow/eco.tcl``, ``flow/eco_swap.tcl`` and the ECO
  section of ``flow/backend.mk``), the views, the records and the
  documents.
* ``make eco`` of commit 7551674, 15:06 to 17:10, on that routed
  database. Its ``eco-final`` was stopped in its last step, the final
  report, once the stage's own final timing had read a hold miss at FF
  (section 2); its swap step, that of commit 4432629, had by then
  swapped one hold buffer for slew in the database.
* ``make eco-final`` of commit 34280e3 from 17:36 on the same ECO
  database: unique names, the reroute (none listed), the swap step (no
  net over the slew limit left, hold swaps), the final report and the
  GDS; then ``make views`` with the ECO variant's results.
* Once the views were committed (973cf5d), ``make signoff-checks`` with
  the ECO variant's results and ``SIGNOFF_FLAGS=--record`` at 973cf5d,
  18:16 to 19:42. It failed, so its record was not committed.

The swap step's slew swap and its hold swaps therefore ran in two
sessions, where a clean run runs them in one. The
two give the same swaps: the slew swap is the same code on the same
extraction at both commits, and the hold swaps read the database after
it. A clean ``make signoff`` from an empty build was not run; it takes about
six hours on this machine (section 3).

The sign-off read **SIGNOFF FAIL**: 25 checks passed, routing, drc and
lvs failed, and lock, frozen, antenna, levels, faults and record were
not applicable (no lock beside the clone; a recording run). Among the
passes: slack 36 of 36 (setup +10.8 ps at SS, hold +5.5 ps at FF in the
functional mode and +5.9 ps in shift), electrical 13 of 13 (worst slew
294.1 ps at SS), clocks 16 of 16 (clock-pin slew 45.8 ps at TT, port
skew 38.7 ps at SS), ir (13.0 mV on VSS), power (82.5 mW at TT) and
mutants (30 of 30, 20 of 20). Every own script passed: scan shift
(8 chains), the clock report (spread 124.1 ps at SS, 91.5 at TT and
74.4 at FF), the M7 reservation, the floorplan, the SLVT share (6.1%),
the bank routes (153.0 um at bank 0), the four-state reset, the register
acknowledge near a reset release and the IR estimate.

2. The first sign-off of this layout and the three ECO changes
---------------------------------------------------------------

The first ECO stage on the routed database (commit 369f1af, the stage of
release 1.1.1 without a reroute list) read setup +16.0 ps at SS and hold
+8.0 ps at FF in its final report, with 0 route violations. Its views
were committed (c4d5408) and ``make signoff-checks`` read **SIGNOFF
FAIL** with 26 checks passing and two failing:

* ``electrical``: three pins over 320 ps of slew at SS, in the functional
  and the shift mode, all on the net of ``hold13993`` (HB4xp67, LVT), a
  hold buffer that the ECO stage had put on the output of
  ``u_issue.bank_address[92]`` for a bank's address pin, and that also
  drove the scan input of ``gen_lane[1].u_reduce.slot_maximum[0]``:
  328.4 ps there, 327.1 ps at an inverter and 326.6 ps at its own output.
  The stage chooses its delay cells before their nets have wires and
  times their loads without wire, and its slew repair runs before them.
* ``clocks``: six clock pins over 60 ps of slew at TT, 61.9 to 63.0 ps,
  the registers ``u_issue.bank_write_data[152]`` and ``[166]`` to
  ``[170]``. Their leaf ``clknet_leaf_9__48238_`` clocked them 40 um west
  of its buffer, besides eleven registers beside it; the buffer's output
  read 21.5 ps, so the wire set the slew. They read 60.3 to 61.1 ps
  already on the routed database before the ECO stage, and the stage's
  reroute added about 2 ps.

Every own script passed on that layout but the clock report, which
failed on the same six pins. Its record was not committed.

The changes:

* Commit 7551674: before its repairs, the ECO stage reads the clock pins
  at TT in a session of its own, and a leaf whose pins are over 54 ps has
  them, and every load of the leaf nearer to them than to its buffer,
  moved to a copy of its buffer placed at their centre.
* Commit 4432629: after the stage's route and reroute, ``flow/eco_swap.tcl``
  extracts the layout, times it at SS with scan_en free, and gives the
  driver of a net with a pin over 300 ps its SLVT twin.
* Commit 34280e3: the same step then reads hold at FF and gives the cells
  on the worst path of an endpoint under 5 ps their RVT twins, delay
  cells first, and fails if setup or hold through a swapped cell, or the
  functional hold of the design, is negative.

The second ECO stage (commit 7551674) split two leaves: the six
registers above onto ``eco_clock_leaf_1`` (BUFx8), and the clock gates of
banks 0 and 4, whose clock pins read 57.8 and 56.3 ps at TT, onto
``eco_clock_leaf_0`` (BUFx12f), a copy of the repeater ``wire11792``. The
rest of the stage repeated the first: the same 18 nets split for slew,
setup +15.7 ps at SS after sizing, and hold +9.0 ps at FF (+10.0 ps in the
first). Its route from the guides left 21,938, 4,002, 3,311, 116 and 0
violations, and its final timing read setup +10.8 ps at SS and hold
-2.9 ps at FF, at the chip enable of bank 0: the moved clock gate clocks
bank 0 later than the stage had timed it without the new leaf's wire.
The swap step of commit 4432629 then gave ``hold14001``, the buffer in
the place of ``hold13993``, its SLVT twin (340.7 ps to 294.1 ps at SS),
and that of commit 34280e3 gave the delay cells ``hold13187`` (bank 0's
chip enable, -2.9 ps) and ``hold13311`` (bank 4's write data bit 7,
+2.1 ps) their RVT twins, which took hold at FF to +5.5 ps, with setup
through them at +330.5 ps at SS.

3. Wall time and peak memory
----------------------------

By stage, from ``scripts/stage_times.py`` on the run's logs (the ECO
stage and its final steps as last run), beside release 1.1.1's release
run (``NUM_CORES=8`` on a faster machine):

===========================  ============  ============  ============
Stage                        This run      Peak (GiB)    Release 1.1.1
                             wall (min)                  wall (min)
===========================  ============  ============  ============
synthesis (3 steps)                   3.1          0.80           1.4
floorplan (4 steps)                   2.8          0.98           1.4
placement (5 steps)                  16.8          1.64           7.3
clock tree                           19.7          1.91           8.8
global route                         22.4          2.83          10.3
detailed route                       88.9         30.42          54.8
fill, merge, final report            13.1          4.01           6.7
ECO stage                           123.9         33.96          63.2
ECO second route                  not run      not run           55.9
ECO names, swaps                     12.9          2.18       not run
ECO report, GDS                      12.0          4.05           6.6
views                                10.9      not read           5.5
===========================  ============  ============  ============

The stages to the final database took 315.4 min, with at most 33.96 GiB
in one process. The ECO stage of 369f1af, the first on this routed
database, took 102.3 min (33.93 GiB), and the first final steps of
4432629, which were stopped in their report, 12.6 min to the end of
their swap step. ``make views-commit`` then took 3.5 min and
``make signoff-checks`` 86 min: 53.6 min for the ``signoff`` run
(10.2 GiB at most), whose routing check took 21 min and read the lost
patches as over 31,000 violations, and 32 min for the own scripts.

4. The failures of this run
---------------------------

The failures, and their cause:

* routing: 15 of 20 items failed, among them 22,675 M2, 1,418 M3 and
  1,186 M4 minimum-area markers and corner spacing on M2 to M6;
* drc: 8 wires of the database missing from the GDS (``gds/wires``), and
  25,086 V1 enclosure, 2,189 M3 and 428 M2 corner-spacing, 17 V1 and 1 M2
  spacing markers in the judged rules;
* lvs: the same 8 missing wires.

The DEF of this database held 30 RECT lines, the 30 placement
blockages, where that of the ECO stage's database of 369f1af held
100,791: the rest are the detailed router's patches, which it adds at
vias and short segments to meet minimum area and enclosure. A session
that read the latter database, ran ``extract_parasitics`` and wrote a
DEF gave 69 RECT lines; one that only read it and wrote a DEF gave
100,830. The
swap step of 4432629 and 34280e3 wrote the database after extracting it
(the slew swap, in the ``eco-final`` of 4432629), so the patches were lost
there. The 8 missing wires are segments that KLayout joined while
streaming the DEF (its warnings "Joining path ... because of short-edged
begin or end segments" on M2, one for each), where the router's patch
no longer covered the joint. Commit 82840c7 lists the swaps and applies
them in a session that only reads and writes the database; on the ECO
database of 369f1af it swapped one cell for slew and three for hold
(margin 9 ps, to exercise it), and the DEF of the result gave 100,830
RECT lines.

The timing, electrical, clock and power figures of this run do not
depend on the patches, and release 1.1.2's clean run read the same. The
views that this run wrote were committed in 973cf5d; release 1.1.2's
replace them (842082d), since the abstract differs where the patches
lie.
