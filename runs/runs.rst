Runs
====

The next table lists every run that decided something, in order. Slacks are
at SS for setup and FF for hold, in ps; TNS in ns; area is the standard-cell
area in um2 (macros take another 11,940 um2). Hold buffers are counted by
``scripts/hold_buffers.tcl`` and the insertion spread of the clk registers
at SS by ``scripts/clock_report.tcl``; n/r is a figure not read.

===================  ========  ========  =======  ======  =========  =========  ==========  ========  ========  ==============================
Run                  RTL       Stage     WNS      TNS     Hold       Overflow   DRC count   Hold      Spread    Notes
                                                                                            buffers   at SS
===================  ========  ========  =======  ======  =========  =========  ==========  ========  ========  ==============================
first_synthesis      48d6aa1   synth     n/a      n/a     n/a        n/a        n/a         n/a       n/a       55,960 cells, 6,233 um2
trial round 1        a3e3802   place     -119.6   -92.6   not run    not run    not run     n/a       n/a       no scan
trial round 2        5d8be64   place     -85.2    -63.4   not run    not run    not run     n/a       n/a       no scan
trial round 3        4869f3e   place     -85.0    -7.0    not run    not run    not run     n/a       n/a       no scan
trial round 4        48d6aa1   place     -40.8    -5.7    not run    not run    not run     n/a       n/a       scan in, chains stitched
trial round 5 (CI)   6834102   place     +4.3     0       -13.0      not run    not run     n/a       n/a       func view, scan_en at 0
back end pass 1      48d6aa1   grt       -119.5   -47.9   +9.7       0          not run     not run   not run   late clock-gate enable
first sign-off       48d6aa1   signoff   -83.9    -7.1    -4.3       0          0           not run   not run   SIGNOFF FAIL
run6 clock tree      6834102   cts       -15.4    -0.48   +14.2      n/a        n/a         10,265    117.9     BUFx2 only, margin 15 ps
run6 global route    6834102   grt       -13.0    -1.31   +15.0      0          n/a         10,565    not run   resumed, scan_en held at 0
run6 sign-off        6834102   signoff   -11.2    -0.33   -1.1       0          0           not run   not run   SIGNOFF FAIL, 5 checks
run6 ECO round 1     6834102   signoff   -34.5    -0.43   +6.3       n/a        0           not run   not run   SIGNOFF FAIL, setup only
run6 ECO round 2     6834102   signoff   -1.8     -0.002  +6.4       n/a        0           10,585    117.9     SIGNOFF OPEN, setup only
tree trial C         c391129   cts       -53.0    -6.54   +2.6       n/a        n/a         1,278     174.0     crossbar region, see closure.rst
tree trial E         c391129   cts       -33.9    -7.56   +2.5       n/a        n/a         1,281     160.8     late gates raised
tree trial F         c391129   cts       -33.4    -7.74   +2.5       n/a        n/a         1,252     160.8     gate output slew fixed
closure attempt 1    c391129   grt       n/a      n/a     n/a        GRT-0116   not run     1,281     160.8     stopped, region edge congested
closure 2 tree       c391129   cts       -36.2    -3.87   +0.7       n/a        n/a         1,656     not run   region off, flow bbaa37e
closure 2 route      c391129   grt       -18.1    -0.16   +5.0       0          n/a         1,724     not run   flow bbaa37e
closure 2 sign-off   c391129   signoff   -6.4     -0.007  -8.4       0          0           1,724     153.8     SIGNOFF FAIL, ECO stopped (DRT-1231)
closure 2 ECO        c391129   eco       -0.1     n/a     +5.1       n/a        not run     n/a       n/a       repaired, not routed (DRT-1231)
closure 2 ECO eco2   c391129   eco       -0.1     n/a     +5.1       n/a        not run     n/a       n/a       neighbours rerouted, DRT-1231
closure 2 ECO eco3   c391129   eco       -0.1     n/a     +5.1       n/a        2,508       n/a       n/a       DRT-1231 retried, violations kept
tree trial G         c391129   cts       -36.2    -3.09   +0.7       n/a        n/a         1,690     116.6     early port gates lowered (est.)
closure 3 tree       c391129   cts       -36.2    -3.09   +0.7       n/a        n/a         1,690     not run   as trial G, flow 0ba7842
closure 3 route      c391129   grt       -8.8     -0.12   +5.0       0          n/a         not run   not run   flow 0ba7842
closure 3 routed     c391129   route     -7.6     -0.019  -8.5       0          0           1,775     not run   before the ECO stage
closure 3 ECO        c391129   eco       +7.5     0       +8.3       n/a        0           2,316     138.2     rerouted from guides, flow 58dc66f
closure 3 sign-off   c391129   signoff   +7.5     0       +8.3       0          0           2,316     138.2     SIGNOFF PASS at 088a20a
closure 4 routed     c391129   route     -7.6     -0.019  -8.5       0          0           1,775     not run   clean run of 62f577f, as 3
closure 4 sign-off   c391129   signoff   +7.5     0       +8.2       0          0           2,318     138.1     SIGNOFF FAIL, rebuilt only
closure 5 sign-off   c391129   signoff   +7.5     0       +8.2       0          0           2,318     138.1     SIGNOFF PASS, release 1.0
trial 3a             c391129   grt       -6.0     -0.007  +4.8       0          n/a         not run   not run   pairs packed, 16 um gap
trial 3b             c391129   grt       -75.5    -12.6   -7.9       0          n/a         not run   not run   packed, crossbar region
closure 6 routed     c391129   route     -6.9     -0.008  -10.8      0          0           not run   not run   packed, before the ECO stage
closure 6 sign-off   c391129   signoff   -25.8    -0.92   -0.7       0          0           2,321     127.1     SIGNOFF FAIL, not adopted
trial 1.1a           c391129   grt       -20.1    -0.24   not read   0          n/a         not run   not run   packed, fill pins by the logic
xbar trial A         c391129   grt       -21.5    -0.035  not read   0          n/a         818       not run   slot registers in 36 x 32 um
xbar trial B         c391129   grt       -35.3    -0.15   not read   0          n/a         1,679     not run   slots and first reduction
tree rework trial    c391129   cts       -42.1    -0.077  -0.5       n/a        n/a         216       89.3      from attempt 6, not adopted
tree rework, SLVT    c391129   grt       -31.5    -0.63   not read   0          n/a         1,531     not run   rework with SLVT gates, e406bdd
closure 7 route      c391129   grt       0.0      0       not read   0          n/a         not run   not run   packed, region, SLVT gates
closure 7 routed     c391129   route     -15.9    -0.19   -7.4       0          0           not run   not run   before the ECO stage
closure 7 sign-off   c391129   signoff   -27.6    -0.10   +15.2      0          0           5,065     128.0     SIGNOFF FAIL, fill inputs
closure 7 eco10      c391129   signoff   +15.2    0       +7.8       0          0           not run   128.6     ECO at 10 ps, rebuilt/record
trial 12a            c391129   grt       -27.4    -0.32   +5.0       0          n/a         not run   not run   column 0 multiplexer in region
trial 12b            c391129   grt       -5.8     -0.025  +5.0       0          n/a         not run   not run   12a, tree cells join region
closure 8            c391129   grt       -27.4    -0.32   +5.0       0          n/a         not run   not run   as 12a, stopped in routing
closure 9 route      c391129   grt       -5.8     -0.025  +5.0       0          n/a         not run   not run   as 12b, clean run of 2532e5e
closure 9 routed     c391129   route     -17.3    -0.17   -7.4       0          0           not run   not run   before the ECO stage
closure 9 sign-off   c391129   signoff   -4.0     -0.006  +8.2       0          0           not run   150.6     SIGNOFF FAIL, verdict write
ECO trial 1          c391129   eco       -3.6     n/r     not read   n/a        0           not run   not run   b3d024e on attempt 9, one leaf
ECO trial 3          c391129   signoff   +7.6     0       -7.0       0          0           not run   151.3     4c2de3f on attempt 9, SI hold
ECO trial 4          c391129   signoff   +4.8     0       +8.7       0          0           1,895     152.5     1d47844 on attempt 9, PASS
release 1.1 run      c391129   signoff   +4.8     0       +8.7       0          0           1,895     152.5     013365c, PASS, release_1_1.rst
spread trial tree    c391129   cts       -2.2     -0.022  +3.1       n/a        n/a         not run   106.4     86820be on release 1.1 placement
spread trial route   c391129   grt       -12.3    -0.21   +4.0       0          n/a         not run   not run   as above
spread trial routed  c391129   route     -17.4    -0.28   -8.9       0          0           not run   115.8     before the ECO stage
spread trial ECO     c391129   signoff   +5.4     0       +7.5       0          1           not run   116.2     SIGNOFF FAIL, routing 1 marker
spread trial final   c391129   signoff   +6.2     0       +7.5       0          0           1,993     116.2     ef284ac, PASS, candidate 1.1.1
release 1.1.1 run    c391129   signoff   +6.2     0       +7.5       0          0           1,993     116.2     ef284ac, PASS, release 1.1.1
fix run tree         91ddbff   cts       -18.2    -0.19   -0.7       n/a        n/a         not run   not run   register-port fix, 91ddbff
fix run route        91ddbff   grt       -18.4    -0.85   +5.0       0          n/a         not run   not run   as above, register_port_fix.rst
fix run routed       91ddbff   route     -26.6    -0.15   -10.6      0          0           not run   not run   before the ECO stage
fix run ECO          91ddbff   signoff   +16.0    0       +8.0       0          0           2,353     124.3     369f1af, FAIL electrical, clocks
candidate ECO        91ddbff   eco       +10.8    0       -2.9       n/a        0           not run   not run   7551674, leaves split, bank 0 hold
candidate 1.1.2      91ddbff   signoff   +10.8    0       +5.5       0          27,721      2,350     124.1     34280e3, FAIL routing, drc, lvs
release 1.1.2 run    91ddbff   signoff   +10.8    0       +5.5       0          0           2,350     124.1     49992e1, FAIL rebuilt (abstract)
release 1.1.2        91ddbff   signoff   +10.8    0       +5.5       0          0           2,350     124.1     842082d, PASS, release_1_1_2.rst
===================  ========  ========  =======  ======  =========  =========  ==========  ========  ========  ==============================

Records: ``model.rst`` (predicted rate), ``first_synthesis.rst`` (cell count
and FOOTPRINT_TEXELS), ``trial_netlist.rst`` (placed timing rounds), ``backend_first_pass.rst``
(clock tree and global route), ``first_signoff.rst`` (first full run),
``rtl_freeze.rst`` (frozen RTL, area and outline), ``second_signoff.rst``
(run6), ``eco.rst`` (ECO rounds on run6), ``closure.rst`` (changes by class,
tree trials and the closure attempts), ``release_1_0.rst``, ``release_1_1.rst`` and
``release_1_1_1.rst`` (the release runs), ``register_port_fix.rst`` (tests of the
register-port fix and its first layout run), ``candidate_1_1_2.rst`` (the
fix's layout with the new ECO steps, built in stages, not signed off),
``release_1_1_2.rst`` (the fix's clean run and its sign-off), ``closure_1_1.rst`` (fill pins, crossbar region, tree and ECO stage
of release 1.1, and the clock-spread trial of candidate 1.1.1 in section 13),
``floorplan_record.rst`` (bank route
lengths), ``views.rst`` (timing models against the block).
