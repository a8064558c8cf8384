Runs
====

The next table lists every run that decided something, in order. Slacks are
at SS for setup and FF for hold, in ps; TNS in ns; area is the standard-cell
area in um2 (macros take another 11,940 um2).

===================  ========  ========  =======  ======  =========  =========  ==========  ==============================
Run                  RTL       Stage     WNS      TNS     Hold       Overflow   DRC count   Notes
===================  ========  ========  =======  ======  =========  =========  ==========  ==============================
first_synthesis      48d6aa1   synth     n/a      n/a     n/a        n/a        n/a         55,960 cells, 6,233 um2
trial round 1        a3e3802   place     -119.6   -92.6   not run    not run    not run     no scan
trial round 2        5d8be64   place     -85.2    -63.4   not run    not run    not run     no scan
trial round 3        4869f3e   place     -85.0    -7.0    not run    not run    not run     no scan
trial round 4        48d6aa1   place     -40.8    -5.7    not run    not run    not run     scan in, chains stitched
trial round 5 (CI)   6834102   place     +4.3     0       -13.0      not run    not run     func view, scan_en at 0
back end pass 1      48d6aa1   grt       -119.5   -47.9   +9.7       0          not run     late clock-gate enable
first sign-off       48d6aa1   signoff   -83.9    -7.1    -4.3       0          0           SIGNOFF FAIL
run6 clock tree      6834102   cts       -15.4    -0.48   +14.2      n/a        n/a         10,265 hold buffers
run6 global route    6834102   grt       -13.0    -1.31   +15.0      0          n/a         resumed, scan_en held at 0
run6 sign-off        6834102   signoff   -11.2    -0.33   -1.1       0          0           SIGNOFF FAIL, 5 checks
run6 ECO round 1     6834102   signoff   -34.5    -0.43   +6.3       n/a        0           SIGNOFF FAIL, setup only
run6 ECO round 2     6834102   signoff   -1.8     -0.002  +6.4       n/a        0           SIGNOFF OPEN, setup only
===================  ========  ========  =======  ======  =========  =========  ==========  ==============================

Records: ``model.rst`` (predicted rate), ``first_synthesis.rst`` (cell count
and FOOTPRINT_TEXELS), ``trial_netlist.rst`` (placed timing rounds), ``backend_first_pass.rst``
(clock tree and global route), ``first_signoff.rst`` (first full run),
``rtl_freeze.rst`` (frozen RTL, area and outline), ``second_signoff.rst``
(run6), ``eco.rst`` (ECO rounds on run6), ``floorplan_record.rst`` (bank
route lengths).
