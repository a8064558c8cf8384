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
===================  ========  ========  =======  ======  =========  =========  ==========  ==============================

Records: ``model.rst`` (predicted rate), ``first_synthesis.rst`` (cell count
and FOOTPRINT_TEXELS), ``trial_netlist.rst`` (placed timing rounds), ``backend_first_pass.rst``
(clock tree and global route), ``first_signoff.rst`` (first full run).
