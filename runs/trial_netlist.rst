Trial netlist: placed timing at SS
==================================

Each round synthesized the full RTL, placed it on the designed floorplan
(``make place``, 8 threads) and read setup at the slow corner with
``constraints/func.sdc``: 889 ps, 27 ps setup uncertainty, 5% derates on
cells and nets and 10% on the SRAMs, ideal clocks. The bound for this stage
is a worst slack of -44 ps (5% of the period). Rounds 1 to 3 were run
without scan flip-flops, round 4 with them and with the chains stitched.

1. Rounds
---------

The next table gives the worst and total negative slack of each round and
the path that led to the next change.

=====  =======  ========  =========  ==============================================
Round  RTL      WNS (ps)  TNS (ns)   Worst path
=====  =======  ========  =========  ==============================================
1      a3e3802  -119.6    -92.6      fill buffer head, sequence test, lane picks,
                                     compaction selects, queue entry
2      5d8be64  -85.2     -63.4      level-select register, texel shift, footprint,
                                     conflict compare, conflict matrix
3      4869f3e  -85.0     -7.0       row maxima, verdict compare, cull counter adder
4      48d6aa1  -40.8     -5.7       lane picks, compaction selects, queue entry
5      6834102  +4.3      0          lane picks, compaction selects, queue entry
=====  =======  ========  =========  ==============================================

2. Causes and fixes
-------------------

Round 1 (R7, R11). The issue stage ran about 20 levels: the 26-bit compare
of the fill head against the tile in progress decided whether the beat
writes a tag, which decided the fill block, the lane picks, the removed
entries, a prefix count and the compaction selects of 12 queue entries of
149 bits::

    u_fill.entry[0][269] -> ... -> u_issue.queue_next[1680]   961.2 ps   -119.58 slack (VIOLATED)

The sequence test of the next head beat is now registered, formed for both
outcomes of the cycle's arbitration and picked by ``fill_go``. Each queue
destination takes its source from three candidates that depend only on the
registered count, selected by prefix ORs of the pick vectors.

Round 2. With the issue path shortened, the footprint stage showed: the
barrel shift of the box by the chosen level, then the footprint and the
conflict compare against all queued entries. The shift now ends the
level-select stage, which had room, so the footprint stage starts from the
texel range.

Round 3. TNS fell to -7.0 ns. The worst path now ran from the row maxima
through the verdict compare into the 32-bit cull counter adder, because the
verdict had been made combinational into the reorder buffer to keep the
latency at 9. Verdict events are now registered before the counters add
them (the counts lag by one cycle, and are exact once traffic drains). The
quad maximum of the first reduction stage (-38.8 ps) now takes its six
pairwise compares side by side.

Round 4. With scan flip-flops (``SDFHx1``) swapped in after synthesis and
the chains stitched after global placement, the worst endpoints are::

    u_issue.queue          -40.76
    u_fill.entry           -33.26
    u_reduce.slot_maximum  -30.52
    u_issue.conflict       -30.18
    u_verdict.identifier   -22.64

which meets the -44 ps bound for this stage. The remaining paths are left to
timing repair after the clock tree.

Round 5 is the placement of the CI run at commit d9db5f2 (RTL 6834102, with
the fill buffer on pointers and no late clock-gate enables), read with
``SIGNOFF_MODE=func`` so that ``scan_en`` is held at 0 as sign-off holds it.
The worst endpoint is ``u_issue.queue[0][544]`` at +4.29 ps. The flow's own
stage report reads -161.7 ps on the same database, because the flow leaves
``scan_en`` free and times it against the 889 ps clock (scan_en to scan_out
and to the scan enable pins); those paths run only in shift mode at 10 ns.

3. Notes
--------

The first placement with scan read -1,140 ps, on a slew of 58 ns at the
6,444 scan-enable pins: the flow SDC held ``scan_en`` at 0 by case
analysis, so the resizer never buffered its net. The flow now leaves
``scan_en`` free and sign-off's modes apply the case analysis.

A separate run of the same RTL without scan, with the earlier SDC, read
-58.1 ps (fill head to conflict matrix), so placement noise at this stage is
about 15 ps. Hold was not repaired at this stage (-17.7 ps at FF with ideal
clocks). The clock tree and parasitics from routing are not in these
figures.
