Floorplan record
================

The floorplan is the one of the specification (section 10): two rows of
eight data banks flush with the north and south core edges, mirrored in
pairs about 12 um channels, and the eight tag memories in the middle band
west of the centre. The outline is the frozen one (runs/rtl_freeze.rst),
246.402 x 176.040 um.

1. Bank route lengths
---------------------

The next table gives the routed length from each bank's read pins to the
crossbar, measured by ``scripts/bank_routes.tcl`` on the routed database of
work area ``run6`` (section 1 of runs/second_signoff.rst). For each read
data net it follows the wire from the ``rd_out`` pin through repeaters to
the slot registers of the crossbar, whose centre is at (140.871, 104.494)
um. Quad column qx and row qy place the bank; rows 0 and 1 are north, rows 2
and 3 south. The table was copied from the script's output.

====  ==  ==  ==============  =============  =======
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict
====  ==  ==  ==============  =============  =======
0     0   0   137.0           151.4          over
1     1   0   53.6            70.0           within
2     2   0   36.9            45.8           within
3     3   0   76.4            97.5           within
4     0   1   123.8           139.1          over
5     1   1   43.4            59.3           within
6     2   1   44.4            56.8           within
7     3   1   85.9            107.3          within
8     0   2   202.7           220.7          over
9     1   2   117.7           132.5          within
10    2   2   102.9           118.6          within
11    3   2   142.5           177.2          over
12    0   3   189.9           203.6          over
13    1   3   109.5           127.1          within
14    2   3   108.9           125.5          within
15    3   3   150.4           180.4          over
====  ==  ==  ==============  =============  =======

2. Against the plan
-------------------

The plan puts no bank channel farther than about 135 um from the crossbar
centre, and the script holds the longest routed net of each bank to that
figure. Six banks are over, all in the outer pair columns. The south row is
worse than the north by 40 to 70 um, because its read pins lie at the south
end of the west or east pin edge, the far side from the middle band.
Mirroring the south row about the x axis would bring them to the band side,
but puts the pins off the M4 tracks unless the row is moved by a fraction of
a track. That change is not made, and the read stage still meets setup at
sign-off, where the worst paths are in the issue queue and not in the bank
reads.
