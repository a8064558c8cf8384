Floorplan record
================

The floorplan is the one of the specification (section 10): two rows of
eight data banks at the north and south core edges, mirrored in pairs about
12 um channels, with the south row mirrored about x so that its read pins
face the band, and the eight tag memories in the middle band west of the
centre. The outline is the frozen one (runs/rtl_freeze.rst),
246.402 x 176.040 um.

1. Bank route lengths
---------------------

The next table gives the routed length from each bank's read pins to the
crossbar, measured by ``scripts/bank_routes.tcl`` on the routed database of
closure attempt 3 (commits 0ba7842 to 2a7edf7, after its ECO stage;
runs/closure.rst, section 2.4), from the own checks of its sign-off.
For each read data net it sums the wire from the ``rd_out`` pin through
repeaters to the slot registers of the crossbar, whose centre is at
(149.154, 101.360) um. Quad column qx and row qy place the bank; rows 0 and 1
are north, rows 2 and 3 south. The last two columns give the longest net of
closure attempt 2 (commit bbaa37e, before its ECO stage) and of run6 (RTL
6834102), before the south row was mirrored.

====  ==  ==  ==============  =============  =======  ==================  ===================
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict  attempt 2 (um)      run6 longest (um)
====  ==  ==  ==============  =============  =======  ==================  ===================
0     0   0   146.2           171.5          over     160.6               151.4
1     1   0   66.5            84.9           within   84.9                70.0
2     2   0   41.6            58.9           within   58.4                45.8
3     3   0   67.5            91.0           within   90.7                97.5
4     0   1   129.9           156.5          over     145.7               139.1
5     1   1   55.8            72.5           within   71.7                59.3
6     2   1   44.4            67.4           within   67.0                56.8
7     3   1   77.3            97.7           within   96.4                107.3
8     0   2   176.7           204.9          over     204.0               220.7
9     1   2   96.9            128.8          within   129.8               132.5
10    2   2   72.3            92.8           within   92.9                118.6
11    3   2   98.5            143.9          over     142.8               177.2
12    0   3   161.4           195.6          over     199.5               203.6
13    1   3   85.6            119.5          within   120.6               127.1
14    2   3   75.3            104.8          within   101.0               125.5
15    3   3   107.2           146.9          over     146.7               180.4
====  ==  ==  ==============  =============  =======  ==================  ===================

2. Against the plan
-------------------

The plan puts no bank channel farther than about 135 um from the crossbar
centre, and the script holds the longest routed net of each bank to that
figure. Mirroring the south row shortened its longest nets by 3 to 35 um,
but six banks are still over, all in the outer pair columns. Those columns
lie about 97 um east or west of the centroid of the channels, and their read
pins reach 44 to 62 um from the band's centre line, so no common centre is
within 135 um of all their read pins. The placer also leaves the crossbar
26 um east and 13 um north of that centroid. A region that held the slot and
reduction registers at the centroid brought the largest Manhattan distance
from 203.8 to 169.9 um at placement, but its global route overflowed
(runs/closure.rst, section 2.1), so it is off. The read stage meets setup at
sign-off; the worst paths are in the reduction, not in the bank reads.
