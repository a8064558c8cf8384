ECO rounds on run6
==================

The last misses of the second sign-off run (runs/second_signoff.rst) were
repaired on the routed database by ``make eco``, a scripted stage
(``flow/eco.tcl``). It reads the routed database with sign-off's
extraction of it (SS and FF), holds scan_en at 0, and makes four kinds of
change:

* late port registers named in ``flow/eco_clock_moves.txt`` are moved to
  the nearest leaf net of their own clock gate, and the repeaters left
  without load are removed;
* each net that sign-off reports over the slew limit gets a second buffer
  of the driver's type, which takes the half of the loads farther from the
  driver;
* hold is repaired with buffers to a 5 ps margin;
* setup is repaired by sizing, threshold-voltage swaps and pin swaps, since
  routed nets have no global route to buffer along.

Sequential cells are never offered as new masters: in a trial on the first
sign-off layout, a resized flip-flop lost its pin access in the incremental
detailed route (DRT-1231). The changed nets are rerouted incrementally, and
the result goes through the flow's final report and GDS as variant
``eco``.

1. Round 1
----------

Round 1 moved ``u_fill.entry[0][64]`` and ``[65]`` from a leaf reached
through two repeaters 58 um away to a leaf 9 to 10 um away, and split the
two scan-enable nets of 65 and 61 loads. It changed 39 cells and rerouted
98 nets, and detailed routing ended with 0 violations. The repair read
0.0 ps of setup slack at SS before routing, but the rerouted nets came out
longer than estimated. The next table gives sign-off before and after.

==================  =============================  ==============================
Item                run6                           Round 1
==================  =============================  ==============================
Setup, func SS      -11.2 ps, 71 endpoints         -34.5 ps, 30 endpoints
Hold, FF            -1.1 ps, 3 endpoints           +6.3 ps
Port skew, SS       55.9 ps (limit 44.45)          39.0 ps
Slew                47 SE pins up to 368 ps        0 pins over, worst 292 ps
IR drop             error (old feed points)        1.70% VDD, 2.36% VSS
Verdict             FAIL: slack, clocks,           FAIL: slack
                    electrical, ir, record
==================  =============================  ==============================

The worst path of round 1 runs from ``u_fill.read_pointer`` through the
issue logic to ``u_issue.queue[1][586]``, with 136 ps at one OA211 behind
a buffer of 45 loads. Sign-off passed the other 27 checks, DRC and LVS
among them.

2. Round 2
----------

Round 2 started from round 1 with sign-off's extraction of it, a setup
margin of 20 ps, no clock moves and no slew splits (none were reported). It
resized 133 cells, and the repair read +13.1 ps before routing. Detailed
routing ended with 0 violations, and the flow's final report agreed with
sign-off to 0.1 ps. The next table gives sign-off of round 2, which
``runs/signoff.csv`` records.

==================  =============================
Item                Round 2 (recorded)
==================  =============================
Setup, func SS      -1.8 ps, 1 endpoint
Hold, FF            +6.4 ps
Port skew, SS       38.7 ps (limit 44.45)
Clock-pin slew, TT  40.5 ps (limit 60)
Slew                0 pins over, worst 292 ps
IR drop             1.70% VDD, 2.36% VSS
Power, TT           82.4 mW on the workload
Verdict             OPEN: slack, 27 checks passed
==================  =============================

The one endpoint is ``u_issue.queue[1][471]``, on the same path from the
fill read pointer. It stands in signoff/pending. Another round with a
larger margin is the next step; the design and the draw were not changed
for it.

3. Running a round
------------------

A round reads a sign-off run of its input layout::

    make signoff-checks WORK_HOME=$PWD/build/run6 NUM_CORES=8 SIGNOFF_OUT=build/signoff-run6
    make eco WORK_HOME=$PWD/build/run6 NUM_CORES=8 SIGNOFF_OUT=build/signoff-run6
    make signoff-checks WORK_HOME=$PWD/build/run6 NUM_CORES=8 \
      RESULTS=$PWD/build/run6/results/asap7/occ/eco SIGNOFF_OUT=build/signoff-eco
    make eco WORK_HOME=$PWD/build/run6 NUM_CORES=8 SIGNOFF_OUT=build/signoff-eco \
      ECO_SOURCE=$PWD/build/run6/results/asap7/occ/eco ECO_VARIANT=eco2 \
      ECO_CLOCK_MOVES_FILE= ECO_SETUP_MARGIN=20

Each incremental detailed route took about 25 minutes and 29 GB at 8
threads, as much memory as the full route.

4. Own scripts on round 2
-------------------------

``make signoff-checks`` on round 2 gave: scan shift pass on all eight
chains and a fail on the broken-chain netlist, as required; clock report
pass at every corner and mode; M7 reservation wires pass (687 M7 shapes of
202 nets, none in the stripes); floorplan targets pass; SLVT share 5.8%;
four-state reset simulation pass; bank routes fail (220.7 um, as in
run6). The IR estimate could not read the floorplan database, which the
ECO variant did not carry. ``make eco`` now copies it, and the estimate run
by hand on the copied database gave the run6 figures, 23.7 mV on VDD and
26.6 mV on VSS (fail against 21 mV).
