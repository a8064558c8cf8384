First synthesis and the choice of FOOTPRINT_TEXELS
==================================================

The full RTL was synthesized by the flow (``make synth``, then ``make cells``
for the count by unit) at both footprint sizes, from commit 48d6aa1, before
scan insertion and placement. The counts include the 24 SRAM macros and the
clock gates, and exclude the flow's tie and buffer cells added later.

1. Totals
---------

The next table gives the flat count of the synthesized netlist
(``reports/.../synth_stat.txt``) and the area as Yosys reports it, macros
included (the 24 macros take 11,940 um2).

================  =======  ==========  ==========  ====================
FOOTPRINT_TEXELS  Cells    Flip-flops  Area (um2)  Distance from 50,000
================  =======  ==========  ==========  ====================
4                 55,960   6,317       18,173      5,960
3                 42,650   5,413       16,765      7,350
================  =======  ==========  ==========  ====================

FOOTPRINT_TEXELS = 4 is nearer to the planned 50,000 cells and is kept. It
is also the planned value, with 3 by 3 quads and 36 texels per lane. The
standard cells at F = 4 take 6,233 um2, against the plan's estimate of about
6,300 um2.

2. Count by unit at FOOTPRINT_TEXELS = 4
----------------------------------------

The next table gives the count of each unit from a hierarchical synthesis of
the same RTL (``scripts/count_cells.tcl``). Its total differs slightly from
the flat count because flattening merges logic across units.

===================  ======  ======  ==========
Unit                 Copies  Cells   Flip-flops
===================  ======  ======  ==========
occ (top)            1       81      1
occ_input            1       1,667   367
occ_level_select     1       2,293   189
occ_footprint        1       324     0
occ_issue            1       18,301  2,576
occ_fill             1       3,011   608
occ_crossbar         1       14,463  1,464
occ_tag_compare      2       476     80
occ_reduce           2       10,364  484
occ_verdict          1       3,469   658
occ_regs             1       803     140
occ_reg_port         1       334     79
occ_reset_sync       3       12      6
occ_sync             2       8       4
occ_clock_gate       24      24      0
occ_sram_bank        16      80      0
occ_sram_tag         8       40      0
Total                        55,750  6,656
===================  ======  ======  ==========

The issue queue and arbiter (12 entries of 149 bits with the conflict matrix
and the compaction selects) and the crossbar (18 slots of 64 bits) dominate,
as the plan expected. At F = 3 the crossbar falls to 7,609 cells and the
reductions to 4,730, while the issue queue stays at 17,915.

3. Not covered
--------------

The counts after scan insertion, the clock tree and timing repair are given
in the run records of the placed and routed runs.
