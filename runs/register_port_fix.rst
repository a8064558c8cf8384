Register-port fix
=================

The register port of release 1.1.1 let an access outlive both resets in two
ways. A write in flight could be carried out after them when the core reset
was released first with a short overlap, because one ``reg_clk`` edge that
first sampled ``reg_rst_n`` low and ``rst_n`` high let the held access issue
again a whole period before the register side's own reset cleared it. And a
request left high in IDLE or DONE by power-up or scan shift stayed high,
so the core carried it out after its reset. Commit 91ddbff issues an access
only while the synchronized register-port reset is low and after the core
reset has been seen released at two edges in a row, and holds the request
to the core high only in WAIT (Yoakum-OCC Specification, section 7). This
record gives the tests before and after the fix and the first layout run of
the fix.

1. Tests
--------

Each test was run on the RTL (or its synthesized netlist) of release
1.1.1 and of the fix, with the bench and scripts of the fix.

===========================================  =================================  ==================
Test                                         Before the fix                     With the fix
===========================================  =================================  ==================
``+test=overlap`` (160 tries)                40 tries fail: BASE_LEVEL holds    passes
                                             the write; 18 of 20 phases at
                                             1 ns of overlap, 16 at 2 ns, 6 at
                                             3 ns, none from 4 ns
``+test=start +first=both``, seed 69844      MISS_COUNT reads 0xE6A5E9F3        passes
(DONE with a write request high)             after reset
``+test=start +first=scan``, seed 571        BASE_LEVEL reads 1 after reset     passes
(IDLE with a write request high)
``+test=start +first=both``, seed 655        CULL_COUNT reads 0xB95B11CB        passes
(ISSUE with a write, short overlap)          after reset
``scripts/reset_xsim.tcl``, ``core_first``   ``cin_ready`` and ``fill_ready``   every output known
(synthesized netlist)                        unknown from 76.5 ns to the end
``scripts/reg_release.py``                   edge 7 and edge 12                 edge 9 and edge 13
(synthesized netlist)
===========================================  =================================  ==================

``+test=overlap`` simulates 115 us in 1.4 s at RTL. The seeds were found by
a probe build equal to that of ``scripts/start_seeds.py``, over seeds 1 to
60,000. Ten seeds start the register side in DONE with a write request to
CONTROL, BASE_LEVEL or a counter and its own reset released; in none of
them does the core keep its random state as well, so the core of seed
69844 resets itself at the start, and seed 655, which keeps the core's
random state, remains in ``+first=register``. ``scripts/start_seeds.py``
repeats the start states of seeds 164, 571, 655 and 69844 given in the
bench. ``scripts/reg_release.py`` read the netlist before the fix with
falls 5 ns apart and the fixed one with falls 3 ns apart (328 trials,
13 min on three threads).

On the fixed RTL, ``signoff run signoff/occ.toml --only
design,bench,coverage,mutants -j 6`` passed every check (bench 16 of 16,
coverage 3 of 3, mutants 2 of 2, with ``u_reg_port.issue`` and
``u_reg_port.request`` among the drawn mutants, each caught), and
``--only gatesim`` on the layout run's synthesized netlist and, with
``-D layout=3_place``, on its placed netlist with the scan chains passed
24 of 24 (every bench run from three random starts and from all ones,
6 min 24 s at six jobs); the routed netlist of the fix does not exist yet.
The
continuous-integration command of the README, run on a clean clone of
bbc17d7 with an empty home, passed in 40 min 27 s on seven cores beside
the layout run.

2. Layout run
-------------

``make signoff NUM_CORES=8`` of 91ddbff, with the ECO stage's reroute list
empty, was started at 16:57 on 28 December 2026 in its own clone under
the build cache. Its stages so far, beside release 1.1.1's release run,
in minutes of wall time:

=======================  ============  ===============
Stage                    This run      Release 1.1.1
=======================  ============  ===============
synthesis                3.0           1.4
floorplan                3.4           1.4
placement                20.5          7.3
clock tree               19.9          8.8
global route             26.4          10.3
detailed route           149.4         54.8
=======================  ============  ===============

The machine ran the bench builds, the seed search and a continuous
integration run beside it until 18:57, and a probe build from 19:41 to
19:51. The detailed route's first iteration took about 48 minutes and its
second, with little else on the machine, about 43. Figures so far: after
the tree, setup at SS -18.2 ps (TNS -190.1 ps) and hold at FF -0.7 ps; at
global route, no overflow, 22.02% of the routing resources, 669,696 um of
wire, setup at SS -18.4 ps (TNS -853.2 ps) and hold +12.8 ps at SS and +5.0
ps at FF, against -12.3 ps (TNS -207.4 ps) in release 1.1.1's trial at that
stage. The ECO stage repairs setup with a 20 ps margin after the route. The
detailed route left 21,268, 3,982, 3,168, 123, 4 and 0 violations after its
six iterations. The flow's report of the routed database read setup at SS
-26.6 ps (TNS -146.8 ps) and hold at FF -10.6 ps (TNS -54.3 ps), against
-17.4 ps (TNS -281.0 ps) and -8.9 ps in release 1.1.1's trial before its
ECO stage. The ECO stage started at 20:53. On the routed database with its
extraction it read setup at SS -23.2 ps and hold at FF -10.6 ps, and after
its repair, by its own estimate before routing the changes, +15.7 ps and
+10.0 ps (``ECO repaired`` line of its log). Its detailed route of the
repaired database left 21,745 violations after the first iteration and was
still running at 21:55, when this record was last written; the run's later
stages (the final report and GDS of the ECO variant, the views and the
sign-off) had not started.

At this rate ``make signoff`` of the fix takes more than six hours on
this machine (about eight by the stages so far), so its result, the
views, the integration notes, the records and the picture of the fix are
left to a later run.
