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
closure attempt 4 (the clean ``make signoff NUM_CORES=8`` of commit 62f577f,
after its ECO stage; runs/closure.rst, section 2.6), from the own checks of
that run. For each read data net it sums the wire from the ``rd_out`` pin
through repeaters to the slot registers of the crossbar, whose centre is at
(149.154, 101.360) um. Quad column qx and row qy place the bank; rows 0 and 1
are north, rows 2 and 3 south. The last two columns give the longest net of
closure attempt 3 (commits 0ba7842 to 2a7edf7, after its ECO stage) and of
run6 (RTL 6834102), before the south row was mirrored. The placement is the
same in attempts 3 and 4; the nets differ by the ECO stage's routing.

====  ==  ==  ==============  =============  =======  ==================  ===================
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict  attempt 3 (um)      run6 longest (um)
====  ==  ==  ==============  =============  =======  ==================  ===================
0     0   0   146.1           171.5          over     171.5               151.4
1     1   0   66.5            84.9           within   84.9                70.0
2     2   0   41.6            58.4           within   58.9                45.8
3     3   0   67.6            90.5           within   91.0                97.5
4     0   1   129.8           155.7          over     156.5               139.1
5     1   1   55.8            72.5           within   72.5                59.3
6     2   1   44.4            68.1           within   67.4                56.8
7     3   1   77.3            97.8           within   97.7                107.3
8     0   2   176.7           205.6          over     204.9               220.7
9     1   2   96.9            128.7          within   128.8               132.5
10    2   2   72.3            92.4           within   92.8                118.6
11    3   2   98.4            143.5          over     143.9               177.2
12    0   3   161.3           195.6          over     195.6               203.6
13    1   3   85.7            119.5          within   119.5               127.1
14    2   3   75.3            104.6          within   104.8               125.5
15    3   3   107.2           146.5          over     146.9               180.4
====  ==  ==  ==============  =============  =======  ==================  ===================

2. Against the plan
-------------------

The plan puts no bank channel farther than about 135 um from the crossbar
centre, and the script holds the longest routed net of each bank to that
figure. Mirroring the south row shortened its longest nets by 3 to 35 um,
but six banks are still over, all in the outer pair columns (205.6 um
longest, bank 8). Those columns
lie about 97 um east or west of the centroid of the channels, and their read
pins reach 44 to 62 um from the band's centre line, so no common centre is
within 135 um of all their read pins. The placer also leaves the crossbar
26 um east and 13 um north of that centroid. A region that held the slot and
reduction registers at the centroid brought the largest Manhattan distance
from 203.8 to 169.9 um at placement, but its global route overflowed
(runs/closure.rst, section 2.1), so it is off. The read stage meets setup at
sign-off, as every path does: the worst setup slack at SS in attempt 4 is
+7.5 ps, from ``cin_valid[0]`` to a clock gate's enable, not a bank read.

3. Least reach of a common centre
---------------------------------

``scripts/bank_pin_bound.tcl`` reads the 1,024 read pins of a database and
gives the least value, over every point of the block, of the largest
Manhattan distance from that point to a read pin. A route from every read
pin to one crossbar centre cannot be shorter. On the floorplan databases it
reads:

==============================================  ===========================  ==========
Floorplan                                       Read pins (um)               Bound (um)
==============================================  ===========================  ==========
Pairs spread over the core width (release 1.0)  x 19.7 to 226.7, y 27.0      164.9
                                                to 150.0
Pairs packed, 16 um centre gap (trial 3a)       x 41.0 to 205.4, y 27.0      143.7
                                                to 150.0
==============================================  ===========================  ==========

The best centre is (123.2, 88.5) um in both, the centroid of the channels.
The y span of the read pins, 123 um, is fixed by the two bank rows at the
core edges and the 18 um over which each bank's 64 read pins spread along
its pin edge. Closing the centre gap entirely would take the bound to
135.7 um, and the gap carries the 96 south pins. So no floorplan of the
specification's bank arrangement (two rows of eight at the north and south
core edges, pin edges facing 12 um channels) meets the plan's 135 um, and a
routed net, which also reaches the crossbar's first gates spread around
that centre, is longer than the bound. Runs of the packed floorplan are in
runs/closure.rst, section 2.8.

4. Packed pairs (attempt 6)
---------------------------

Closure attempt 6 ran the packed floorplan (``BANK_CENTRE_GAP=16``, commit
fbd04a4) through the whole flow. It missed sign-off on setup and is not
adopted (runs/closure.rst, section 2.8), but its routed database after the
ECO stage gives the route lengths that the packing reaches, by
``scripts/bank_routes.tcl`` with the crossbar centre at (147.666, 100.156) um:

====  ==  ==  ==============  =============  =======  ===================
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict  Release run (um)
====  ==  ==  ==============  =============  =======  ===================
0     0   0   131.8           155.0          over     171.5
1     1   0   60.1            84.8           within   84.9
2     2   0   42.7            58.6           within   58.4
3     3   0   61.0            88.3           within   90.5
4     0   1   112.6           128.4          within   155.7
5     1   1   50.5            73.5           within   72.5
6     2   1   46.5            65.8           within   68.1
7     3   1   71.5            100.9          within   97.8
8     0   2   159.2           178.4          over     205.6
9     1   2   87.9            115.7          within   128.7
10    2   2   70.6            92.5           within   92.4
11    3   2   89.0            123.3          within   143.5
12    0   3   140.2           164.4          over     195.6
13    1   3   77.4            105.9          within   119.5
14    2   3   74.5            91.8           within   104.6
15    3   3   99.2            131.6          within   146.5
====  ==  ==  ==============  =============  =======  ===================

The placer again leaves the crossbar east of the centroid, so the west
column (banks 0, 4, 8, 12) keeps the longest nets.

5. The 165 um bound
-------------------

The plan now puts the longest routed read net at about 165 um, the least
reach of the packed arrangement (143.7 um, section 3) plus about 20 um for
the crossbar's own extent about its centre, and ``scripts/bank_routes.tcl``
holds every bank to that figure. Run on the release 1.0 database (closure
attempt 5, after the ECO stage), the check fails as it should:

.. code-block:: text

   bank_routes: crossbar centre (149.154, 101.360) um from 1152 slot registers
   bank_routes FAIL  longest 205.6 um (bank 8), limit 165 um, over on banks 0, 8, 12

Attempt 6's longest net (178.4 um, bank 8, section 4) is also over it.

6. Crossbar at the centroid (attempt 7)
---------------------------------------

Closure attempt 7 (runs/closure_1_1.rst, section 6) holds the slot
registers in a 36 x 32 um region at the centroid of the bank channels. At
placement their centre was (124.359, 88.882) um and the longest reach
145.3 um. On the routed database after the ECO stage,
``scripts/bank_routes.tcl`` gives, at the 165 um bound:

====  ==  ==  ==============  =============  =======  ===================
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict  Attempt 6 (um)
====  ==  ==  ==============  =============  =======  ===================
0     0   0   116.1           155.9          within   155.0
1     1   0   61.5            98.6           within   84.8
2     2   0   56.9            84.3           within   58.6
3     3   0   82.6            120.9          within   88.3
4     0   1   99.9            143.4          within   128.4
5     1   1   59.4            100.9          within   73.5
6     2   1   61.2            90.4           within   65.8
7     3   1   93.8            132.1          within   100.9
8     0   2   115.6           172.4          over     178.4
9     1   2   61.2            107.6          within   115.7
10    2   2   56.6            92.6           within   92.5
11    3   2   82.3            126.2          within   123.3
12    0   3   99.3            156.1          within   164.4
13    1   3   60.1            110.7          within   105.9
14    2   3   60.9            97.0           within   91.8
15    3   3   93.0            138.8          within   131.6
====  ==  ==  ==============  =============  =======  ===================

Only bank 8 is over, by 7.4 um. Its longest routed net is 27 um longer
than its placed reach (145.3 um); where the route gains that length was not
traced. Attempt 7 missed sign-off on setup at six fill
inputs and is not a release, so the item stays open.

7. Column 0's read multiplexer in the region (attempt 9)
--------------------------------------------------------

The 27 um by which attempt 7's longest net exceeded its placed reach was
traced (runs/closure_1_1.rst, section 8): the placer kept the crossbar's read
multiplexer out of the slot registers' region and put it in bands 16 to
26 um north and south of the centroid, and the first cells of bank 8's
bit 61 lay in the north band. Closure attempt 9 (section 9 of that record)
holds the cells that only column 0's banks drive in the region, which reaches
west to the rows beside the tag memories. The slot registers' centre was
(125.272, 88.950) um. On the routed database after the ECO stage,
``scripts/bank_routes.tcl`` gives, at the 165 um bound:

====  ==  ==  ==============  =============  =======  ===================
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict  Attempt 7 (um)
====  ==  ==  ==============  =============  =======  ===================
0     0   0   125.5           151.9          within   155.9
1     1   0   68.1            103.5          within   98.6
2     2   0   55.6            91.1           within   84.3
3     3   0   70.9            109.2          within   120.9
4     0   1   107.2           126.0          within   143.4
5     1   1   64.1            112.6          within   100.9
6     2   1   56.4            90.0           within   90.4
7     3   1   81.3            120.8          within   132.1
8     0   2   124.6           148.0          within   172.4
9     1   2   69.1            120.9          within   107.6
10    2   2   60.5            91.8           within   92.6
11    3   2   74.6            119.9          within   126.2
12    0   3   107.0           133.7          within   156.1
13    1   3   64.8            107.2          within   110.7
14    2   3   61.3            94.4           within   97.0
15    3   3   84.8            130.0          within   138.8
====  ==  ==  ==============  =============  =======  ===================

Every bank is within the bound, the longest net being 151.9 um (bank 0).
The west column's longest nets fell by 4 to 24 um; their mean rose by 7 to
10 um, since the multiplexer now lies in the region rather than beside it.
Attempt 9 missed sign-off on setup at SS (-4.0 ps); the release 1.0
floorplan was the default again until commit b3d024e made the packed
floorplan the default once more.

8. Release 1.1
--------------

Release 1.1 (commit 013365c) rebuilds attempt 9's placement and routing
and then runs the ECO stage of trial 4 (runs/closure_1_1.rst, section 12).
It keeps attempt 9's placement, with the slot registers' centre at
(125.272, 88.950) um, 2.1 um from the centroid of the bank channels, and
reroutes the nets that its changes touch. Its release run
(runs/release_1_1.rst) read SIGNOFF PASS, and ``scripts/bank_routes.tcl``
on its database, at the 165 um bound, gave the next table, the same
line for line as on trial 4's database:

====  ==  ==  ==============  =============  =======  ===================
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict  Attempt 9 (um)
====  ==  ==  ==============  =============  =======  ===================
0     0   0   125.4           152.1          within   151.9
1     1   0   68.1            103.5          within   103.5
2     2   0   55.6            91.2           within   91.1
3     3   0   70.9            109.3          within   109.2
4     0   1   107.2           126.1          within   126.0
5     1   1   64.1            113.1          within   112.6
6     2   1   56.4            90.0           within   90.0
7     3   1   81.3            120.8          within   120.8
8     0   2   124.6           147.8          within   148.0
9     1   2   69.1            120.9          within   120.9
10    2   2   60.5            92.3           within   91.8
11    3   2   74.6            120.2          within   119.9
12    0   3   107.0           133.8          within   133.7
13    1   3   64.8            107.8          within   107.2
14    2   3   61.2            94.2           within   94.4
15    3   3   84.8            130.2          within   130.0
====  ==  ==  ==============  =============  =======  ===================

Every bank is within the bound, the longest net being 152.1 um (bank 0);
the reroute moved no net by more than 0.6 um from attempt 9.

9. Release 1.1.1
----------------

Release 1.1.1 (commit ef284ac) keeps release 1.1's placement, with the
slot registers' centre at (125.273, 88.953) um (the legalization after
the tree moves cells by a few sites), and changes the clock tree
(specification, section 10.5, step 8) and, from it on, every route
(runs/closure_1_1.rst, section 13). Its release run
(runs/release_1_1_1.rst) read SIGNOFF PASS, and ``scripts/bank_routes.tcl``
on its database, at the 165 um bound, gave the next table, the same line
for line as on the clock-spread trial's database:

====  ==  ==  ==============  =============  =======  ===================
Bank  qx  qy  Mean net (um)   Longest (um)   Verdict  Release 1.1 (um)
====  ==  ==  ==============  =============  =======  ===================
0     0   0   125.2           145.9          within   152.1
1     1   0   68.0            102.7          within   103.5
2     2   0   55.6            90.8           within   91.2
3     3   0   70.9            109.8          within   109.3
4     0   1   107.3           130.6          within   126.1
5     1   1   64.0            111.1          within   113.1
6     2   1   56.4            90.0           within   90.0
7     3   1   81.3            120.4          within   120.8
8     0   2   124.7           150.8          within   147.8
9     1   2   68.9            116.2          within   120.9
10    2   2   60.6            91.8           within   92.3
11    3   2   74.6            121.8          within   120.2
12    0   3   107.0           133.8          within   133.8
13    1   3   65.6            107.3          within   107.8
14    2   3   61.3            94.8           within   94.2
15    3   3   84.7            130.4          within   130.2
====  ==  ==  ==============  =============  =======  ===================

Every bank is within the bound, the longest net being 150.8 um (bank 8).
The longest nets moved by up to 6.2 um from release 1.1 (bank 0, from
152.1 to 145.9 um), as the tree's new buffers and the new route took other
tracks; the placement of the banks and the slot registers did not change.
