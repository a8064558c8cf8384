Closure of release 1.1
======================

Release 1.1 builds the corrected floorplan of the specification (section
10.2) on the frozen RTL: the bank pairs packed in two halves about a 16 um
centre gap, the fill control pins on the north edge beside the fill logic,
and the crossbar slot registers at the centroid of the eight bank channels,
(123.2, 88.5) um. Closure attempt 6 (runs/closure.rst, section 2.8) had run
the packed rows through the whole flow and missed sign-off on setup, hold,
port skew and clock-pin slew, and its ECO stage had read 32 ps better than
sign-off. This record gives the cause and the change for each of those, with
the trials that decided them, then the whole runs that followed and their
outcome: three attempts missed sign-off, and release 1.1 was not taken
(section 10). Trials ran at 4 threads to global route with
``BANK_CENTRE_GAP=16`` (trials 12a and 12b at 8 to placement and 6 after); a trial's figures
are the flow's own, not sign-off's.

1. Fill control pins
--------------------

In attempt 6 the 30 fill control pins entered above the centre gap
(``fill_addr[14]`` at x = 124.6 um), 57 um east of ``u_fill.in_sequence``,
and the fill inputs missed setup at SS by 25.8 ps on 155 endpoints. The
fill control registers lie beside the tag memories, at x = 68 to 90 um in
attempt 6's placement. With the pairs packed there is no gap between pairs
0 and 1, so the pins now enter west of fill slice 1 in the north channel of
pair 1 (x = 88.4 to 96.4 um), above the east tag column. That channel
carries 94 pins at a pitch of 0.085 um on M5, against 0.125 um in the other
three channels, as the floorplan log gives:

.. code-block:: text

   Floorplan: 64 north pins over 8.008 um from x 42.966 um, pitch 0.125 um
   Floorplan: 94 north pins over 8.008 um from x 88.434 um, pitch 0.085 um
   Floorplan: 64 north pins over 8.008 um from x 149.940 um, pitch 0.125 um
   Floorplan: 64 north pins over 8.008 um from x 195.408 um, pitch 0.125 um

The floorplan check gained the item ``fill_control``: every fill control pin
on the north edge, within 30 um in x of the channel between the tag columns
and over no bank. It fails on attempt 6's placement and passes on release
1.0's and on the new floorplan:

.. code-block:: text

   attempt 6    fill_control  FAIL  0 of 30 fill control pins on the north edge within 30 um of the tag channel (x 75.139 um) and over no bank, first off: fill_addr[0] at 118.956 um
   release 1.0  fill_control  PASS  30 of 30 fill control pins on the north edge within 30 um of the tag channel (x 75.139 um) and over no bank
   trial 1.1a   fill_control  PASS  30 of 30 fill control pins on the north edge within 30 um of the tag channel (x 75.139 um) and over no bank

Trial 1.1a (new pins, crossbar free) placed the crossbar at (146.8, 98.8) um
with a longest reach of 177.6 um, and its global route read -20.1 ps, from
``fill_valid`` to the enable of the fill entry clock gate ``_93375_``. The
fill address path no longer limits.

2. Crossbar at the centroid
---------------------------

The placer left the slot registers 24.5 um east and 11.7 um north of the
centroid in trial 3a. The pull was read on trial 3a's global placement, as
the centre of each group of cells or pins that the 1,152 slot registers
connect to (the placement after legalization agrees within 0.2 um):

===============================================  ============  ===============
Group                                            Count         Centre (um)
===============================================  ============  ===============
Slot registers                                   1,152         147.7, 100.2
Bank read pins (fan-in)                          1,024         123.2, 88.5
Selection mux tree (fan-in cone)                 13,251 cells  140.7, 101.9
Slot select registers ``u_crossbar.held``        8             98.3, 79.3
First reduction stage (fan-out)                  293 pins      150.6, 99.2
Second reduction stage, lane 0 / lane 1          48 / 48       143.2, 73.9 / 127.2, 129.8
Reorder buffer                                   512           181.8, 69.7
===============================================  ============  ===============

The read nets do not pull the registers to the centroid. The two bank rows
are symmetric, so the total Manhattan length to all 1,024 read pins is the
same, 108,420 um, at the centroid, at (147.7, 100.2) um and anywhere between
the inner channels; only the longest reach changes (143.7 um at the
centroid, 179.9 um at trial 3a's centre). The placer minimizes the total, so
the crossbar and the first reduction stage, one block of about 2,600 um2,
land where their other nets (second stage, reorder buffer) and the density
take them: the west half of the band holds about 3,000 um2 of issue, level
select, input and fill logic beside the tag memories, the east half only the
verdict unit. No net weight makes the placer prefer the point of least
reach, so a placement constraint is the fix. Scan stitching plays no part:
before it every slot register's scan input is tied to its own output.

The region of trial 3b also held every reduction register, and the second
reduction stage then limited (-95 ps placed). The trials below hold the
slot registers alone, in an inclusive region at the centroid
(``CROSSBAR_REGION_CELLS``):

=====  ==================  ============  =====  ================  ==============  ======  ===============
Trial  Region              Slot centre   Reach  Placed WNS/TNS    Tree WNS/TNS    GRT     GRT WNS/TNS
                           (um)          (um)   (ps)              (ps)            demand  (ps)
=====  ==================  ============  =====  ================  ==============  ======  ===============
3a     none                147.7, 100.2  179.8  -25.8 / -1,056    -5.9 / -8.1     19.31%  -6.0 / -7.4
3b     48 x 40, slots and  126.6, 89.2   147.8  -95.2 / -6,260    -20.0 / -476    22.98%  -75.5 / -12,610
       reduction
A0     32 x 28, slots      stopped       n/a    n/a               n/a             n/a     n/a
A      36 x 32, slots      123.9, 88.7   144.6  -24.0 / -1,466    -18.2 / -1,179  20.25%  -21.5 / -34.9
B      36 x 32, slots and  123.7, 88.6   144.3  -111.6 / -43,541  -67.4 / -2,398  21.06%  -35.3 / -153.8
       first stage
C      A, net weight 5     as A          as A   as A              stopped         n/a     n/a
=====  ==================  ============  =====  ================  ==============  ======  ===============

Reach is the longest Manhattan distance from a read pin to the slot
centre at placement (``scripts/bank_routes.tcl``), and every global route
had no overflow. A0 was stopped by the global placer (GPL-0301, region at
120%), and the net weight of C left the placement exactly as in A.

The global placer counts 585 um2 of fixed area in any region, whatever its
size, so 32 x 28 um stopped it, and the slot registers were placed at
36 x 32 um. Trial A brings the slot centre within 0.8 um of the centroid
and the longest reach to 144.6 um, against a least reach of 143.7 um, with
no overflow. Its global route misses the target of trial 3a (-6.0 ps) by
15.5 ps, but not on a crossbar net: the worst path is again ``fill_valid``
to the enable of ``_93375_``, as in trial 1.1a without the region. That
path counts from the mean clock arrival of the registers, which was 401.0 ps
in trial A and 372.8 ps in trial 3a, while the gate's own clock arrives
ahead of its 287 registers, which span the width of the band. Trial A is
the floorplan of release 1.1 (``CROSSBAR_REGION=1``, 36 x 32 um, slot
registers only).

3. Clock tree on the packed floorplan
-------------------------------------

Attempt 6 missed four clock figures. Each was read in the tree's own lines
and the sign-off reports of that run:

* Clock-pin slew, three pins at 61.3 ps at TT: the clock balance raised 16
  verdict slot gates (61 to 84 ps late) onto one net, ``delaynet_16_clk``,
  16 ICGx1 clock pins 23 um from their driver. The slew step had already
  upsized that driver to BUFx24, the top of its ladder, and could do no
  more. The slew step now splits the net of a buffer at the top of the
  ladder: a copy on the same input takes the far half of the loads, so every
  sink keeps its depth (``flow/post_cts.tcl``).
* Port skew, 48.0 ps at ``vout_valid[0]``: the register was 24.3 ps early
  after the tree and 33.7 ps routed, in the ungated tree. The ECO stage
  moved it to ``clknet_leaf_17_clk``, a leaf whose loads are three gate
  clock pins at 301.9 ps against a mean of 362.1 ps, because it took the
  best leaf within 40 um even when that was worse than staying. The stage now
  takes only leaves whose loads are all registers, and moves a register
  only to a leaf nearer the mean than its own (warning FLW 953 otherwise).
* Hold, -0.7 ps at FF, ``u_fill.read_pointer`` to the scan input of
  ``u_fill.count[0]``: the two shared a leaf until the ECO stage moved
  ``count[0]`` 24 um to another (launch at 170.3 ps, capture at 223.4 ps),
  and the stage repaired hold on a SPEF that had no wire for the moved pin.
  The move rule above and the new timing of the ECO stage (section 4) cover
  it, and the hold margin is 20 ps.
* Spread, 127.1 ps at SS: the latest registers are the fill entries under
  the gates ``_93375_`` and ``_93376_``, behind the repeaters that
  ``repair_clock_nets`` placed on branch nets after the balance, and the
  earliest are in the ungated tree, which arrived 18 ps ahead of the mean.

A rework of the tree scripts for the spread (slew repair before the
balance, no repeaters on branch nets, early registers moved to a leaf of
their own branch, the early-port step over every group) was tried from
attempt 6's placement, up to the tree:

==========================================  ================  ==============
Figure after the tree (one corner a         Attempt 6         Tree rework
session, estimated wires)                                     trial
==========================================  ================  ==============
Spread at SS / FF                           117.1 / 71.6 ps   89.3 / 61.6 ps
Port registers at SS, earliest / latest     -40.4 / +40.2 ps  -16.0 / +16.7 ps
Worst clock-pin slew at TT                  56.5 ps           43.6 ps
Setup WNS at SS (flow)                      -5.9 ps           -42.1 ps
Hold WNS at FF (flow)                       +2.6 ps           -0.5 ps
==========================================  ================  ==============

It met every clock figure but lost 36 ps of setup on ``fill_valid`` to the
enable of ``_93375_``: in attempt 6 the repeaters had delayed that gate's
clock by about 35 ps, which hid the path. The rework is not taken into
release 1.1, so the spread keeps its old cause; the slew split and the new
move rule are taken. Run again to global route on commit e406bdd, with the
SLVT gates of section 5, the rework read -0.8 ps after the tree but
-31.5 ps (TNS -0.63 ns) at global route, from the crossbar select register
``u_crossbar.held[49]`` to a slot register, against 0.0 ps for the release
run's tree at the same stage, so it stays out.

4. ECO stage against sign-off
-----------------------------

In attempt 6 the ECO stage read +6.2 ps of setup at SS and +10.0 ps of hold
at FF after its repair, and sign-off of its result read -25.8 ps and
-0.7 ps. The gap was traced in sessions on attempt 6's databases, starting
from sign-off's figures, which they reproduced exactly, and changing one
factor at a time:

================================================  =========  ==========  ==========
Factor                                            Setup WNS  Fill path   Hold at FF
                                                  (ps)       (ps)        (ps)
================================================  =========  ==========  ==========
Repair's own figure against the same SPEF read    -10.6      -10.6       0.0
again (EST-0027)
Pre-ECO SPEF against the rerouted extraction      -15.2      -1.0        -10.7
Port reference chosen before the SPEF is read     -6.7       -20.9       0.0
Both corners in one session                       +0.5       +0.5        0.0
Libraries, added checks, derates, extraction      0.0        0.0         0.0
Total, +6.2 to -25.8 ps                           -32.0      -32.0       -10.7
================================================  =========  ==========  ==========

The fill path is ``fill_addr[14]`` to ``u_fill.in_sequence``. EST-0027 is
the repair timing the nets of the cells that it changed without their
wires. Sign-off's SPEF equals the flow's OpenRCX extraction of the same
layout, apart from its date lines.

The SDC picks the register that sets the port budgets (``at_mean_arrival``,
the register nearest the mean clock arrival at every corner) when it is
read. The ECO stage read it before the SPEF, so it chose
``u_level_select.leveled[74]``, whose late arrival at SS is 341.8 ps;
sign-off, with the SPEF read first, chose ``u_input.entry[0][37]`` at
362.2 ps, and the fill input lost those 20.9 ps. The stage now reads each
corner's SPEF before the SDC, repairs setup in two passes that each start
from the SPEF read again, extracts the new layout after its detailed route
with the flow's rules, and times it one corner a session as sign-off does.
It prints the result as ``ECO final``; on attempt 6's result that part gave

.. code-block:: text

   ECO final: setup WNS -25.8 ps (slow), 127.5 ps (fast), hold WNS -0.7 ps (fast), 14.5 ps (slow)

which equals sign-off's figures. The cost of the reroute itself (15.2 ps of
setup and 10.7 ps of hold in attempt 6) is still not known to the repair,
so both margins are now 20 ps. The flow's final report
(``6_corner_timing.rpt``) still reads the SDC before the SPEF and read
-19.6 ps on attempt 6; the records quote the ``ECO final`` line instead.

5. Clock gate enables
---------------------

In trial 1.1a and trial A the worst path at global route was ``fill_valid``
to the enable of ``_93375_``, one of the two clock gates of the fill
entries (287 registers each, across the width of the band), and the next
were the enables of the input and verdict gates. Timed at SS on trial
1.1a's global route, with its own parasitics estimate:

.. code-block:: text

   490.0  865.5 ^ input external delay
    30.4  895.9 ^ fill_valid (in)
    22.3  918.2 ^ input543/Y (BUFx12f_ASAP7_75t_SL)
    10.5  928.8 v _87070_/Y (NAND2x2_ASAP7_75t_SL)
    29.6  958.4 ^ _88281_/Y (NOR2x2_ASAP7_75t_SL)
    18.8  977.2 ^ _93375_/ENA (ICGx1_ASAP7_75t_R)
         1074.8 ^ _93375_/CLK (ICGx1_ASAP7_75t_R)
   -27.0 1047.8   clock uncertainty
   -80.5  967.4   library setup time
           -9.8   slack (VIOLATED)

The enable logic lies beside the fill control registers at (79, 115) um,
while the slew step of the tree had moved the gate to its loads at
(123, 139) um, so the NOR2x2 drives 69 um and reaches the gate at 95 ps of
slew, where the RVT gate's setup time is 80.5 ps. The gate's clock arrives
190 ps before that of the reference register, because it heads a tree of
four levels. A buffer midway on the enable net made the path worse on the
tree database (-15.5 ps against -6.8 ps), since the gate's setup time
stays near 60 ps at a fast slew. The setup time of the gate itself is the
lever: at SS the kit gives about 57 ps for ``ICGx1_ASAP7_75t_R``, 41 ps for
the LVT gate and 34 ps for the SLVT gate at a sharp edge. Synthesis now
maps the inferred gates to ``ICGx1_ASAP7_75t_SL``. The clock gate wrapper of
the RTL keeps its RVT gate, since the RTL is frozen.

6. Closure attempt 7
--------------------

Attempt 7 is ``make signoff NUM_CORES=8`` in a clean clone of commit
4a7a2d9, which holds sections 1 to 5: the fill control pins beside the fill
logic, the slot-register region at the centroid, the clock-slew split, the
ECO stage timed as sign-off times it with 20 ps margins, and the SLVT clock
gates. It was started at 13:38 on 26 December and left alone to its end,
3 h 34 min later, with a peak of 30.1 GiB in one process (the ECO stage). A
first start from 642f2be, without the SLVT gates, was stopped in placement
when section 5 was found.

The run's own global route met the target of section 2: 0.0 ps of setup at
SS with no negative endpoint, no overflow at 20.53% demand, and the slot
registers centred at (124.4, 88.9) um, 1.2 um from the centroid, with a
longest reach of 145.3 um at placement. Its figures after routing, after
the ECO stage and at sign-off, beside attempt 6 and release 1.0:

==================================  ==================  ==================  ==================
Figure                              Release 1.0         Attempt 6           Attempt 7
==================================  ==================  ==================  ==================
Global route WNS at SS (flow)       -8.75 ps            -6.0 ps             0.0 ps
Routed, before ECO: setup at SS     -7.6 ps             -6.9 ps             -15.9 ps
Routed, before ECO: hold at FF      -8.5 ps             -10.8 ps            -7.4 ps
ECO stage, repaired (own figure)    not read here       +6.2 / +10.0 ps     +20.0 / +16.2 ps
ECO stage, final (new extraction)   not made            not made            -27.6 / +15.2 ps
Sign-off setup at SS                +7.5 ps             -25.8 ps            -27.6 ps, 6
                                                                            endpoints
Sign-off hold at FF                 +8.2 ps             -0.7 ps             +15.2 ps
Port skew at SS                     34.5 ps             48.0 ps             44.1 ps
Clock-pin slew at TT                50.5 ps             61.3 ps (own)       41.9 ps
Clock spread at SS / FF             138.1 / 81.1 ps     127.1 / 75.0 ps     128.0 / 76.7 ps
Delay cells (hold buffers)          2,318               2,321               5,065
Standard cells, routed              54,971              not read            58,033
Bank routes, longest                205.6 um (bank 8)   178.4 um (bank 8)   172.4 um (bank 8)
Banks over 165 um                   3                   1                   1
IR at sign-off / own estimate VSS   12.9 / 19.6 mV      not read / 19.5 mV  13.0 / 19.5 mV
Power at TT, workload               81.1 mW             not read            82.0 mW
DRC, LVS                            0, pass             0, pass             0, pass
Sign-off verdict                    SIGNOFF PASS        SIGNOFF FAIL        SIGNOFF FAIL: slack,
                                                                            rebuilt, record
==================================  ==================  ==================  ==================

The ECO stage's final figure and sign-off's agree to the tenth of a ps
(-27.6 ps at SS, +15.2 ps at FF), so section 4 holds on a new layout. The
miss is on six fill data inputs into fill entry registers, for example:

.. code-block:: text

   490.0  836.8 v input external delay
     7.7  844.5 v fill_data[169] (in)
   105.0  949.5 v hold14756/Y (HB4xp67_ASAP7_75t_L)
    96.1 1045.6 v hold12365/Y (HB4xp67_ASAP7_75t_L)
    34.2 1079.7 v input363/Y (BUFx2_ASAP7_75t_L)
    88.8 1168.5 v hold12366/Y (HB4xp67_ASAP7_75t_L)
         1168.8 v u_fill.entry[0][169]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -27.57   slack (VIOLATED)

With the 20 ps hold margin the ECO stage found 4,561 hold endpoints and
inserted 3,657 delay cells, three of them on each of these inputs, and then
repaired setup by sizing alone, which cannot remove a delay cell. Its own
figure before the reroute (+20.0 ps) still timed the new cells' nets
without wires, and the extraction after the reroute found the 47.6 ps. The
hold figure moved only from +16.2 ps to +15.2 ps through the reroute, so the
20 ps margin, which section 4 set against attempt 6's loss of 10.7 ps, was
not needed once the SPEF order and the move rule were fixed. The other
checks passed, among them hold, port skew, clock slew, DRC, LVS, IR, power
and the mutants; rebuilt and record fail in any run whose views are not yet
committed. Of the own scripts, the bank routes failed on bank 8 alone
(172.4 um against 165 um), and the scan shift (with its failure on a broken
chain), clock report at every corner and mode, M7 wires, floorplan targets
(``fill_control`` among them), SLVT share (6.2%), four-state reset and IR
estimate passed.

The reduction stages, which moved with the crossbar (review finding R20),
read at SS on the same database with sign-off's extraction: the first stage
(``slot_maximum``, 288 endpoints) +15.9 ps, the second (``row_maximum``)
+17.6 ps and the verdict write (``u_verdict.culled``) +24.3 ps. The bank
read stage into the slot registers reads +72.2 ps.

Attempt 7 is therefore not release 1.1. The longest routed read net of
bank 8 is 27 um longer than its placed reach (145.3 um); where the route
gains that length was not traced. Wall time and peak memory of each stage,
from ``scripts/stage_times.py``:

===========================  ==========  ============
Stage                        Wall (min)    Peak (GiB)
===========================  ==========  ============
synthesis (3 steps)                 1.6          0.80
floorplan (4 steps)                 1.5          0.94
placement (5 steps)                 8.7          1.65
clock tree                          9.6          1.86
global route                       11.7          2.86
detailed route                     59.7         25.37
fill, merge, final report           7.5          4.12
ECO stage                          69.6         30.11
ECO names, report, GDS              8.2          4.17
views, checks, own scripts         35.5      not read
===========================  ==========  ============

``runs/occ_attempt7_routed.png`` is attempt 7's routed block
(``scripts/layout_image.tcl``, ``SHOW_ROUTING=1``).

7. ECO round at a 10 ps hold margin
-----------------------------------

The ECO stage was run again on attempt 7's routed database before its ECO
stage (the same ``6_final.odb`` and SPEF), with ``ECO_HOLD_MARGIN=10`` and
everything else equal, as the flow variant ``eco10`` (``make eco
ECO_VARIANT=eco10 ECO_HOLD_MARGIN=10 NUM_CORES=8``). It is a trial of the
setting, not a clean run:

==================================  ==================  ==================
Figure                              Attempt 7, 20 ps    eco10, 10 ps
==================================  ==================  ==================
Hold endpoints found                4,561               503
Delay cells inserted                3,657               412
Cells new, moved or resized         3,849               590
Repaired (own figure), setup/hold   +20.0 / +16.2 ps    +20.1 / +10.0 ps
ECO final, setup at SS              -27.6 ps            +15.2 ps
ECO final, hold at FF               +15.2 ps            +7.8 ps
==================================  ==================  ==================

In attempt 7 the ECO final figure equalled sign-off's, so at 10 ps the
routed result of the release 1.1 floorplan meets setup and hold on the
stage's own extraction. ``flow/backend.mk`` sets the margin to 10 ps from
commit 7eeb001 on.

Sign-off of the eco10 result (``make signoff-checks`` on it, 8 jobs) read
SIGNOFF FAIL on rebuilt and record alone: setup +15.2 ps at SS and hold
+7.8 ps at FF (slack passes, 36 of 36), port skew 43.8 ps, clock slew
43.1 ps, IR 12.9 mV (1.85%), 81.7 mW, 54,788 cells, and DRC, LVS, gatesim
and mutants pass. The views are attempt 7's own, so rebuilt fails, and the
record fails on the wire length (527,840 um against the 506,160 um of
release 1.0, within 10,100 um). Of the own scripts every one passed but the
bank routes (172.4 um, bank 8), among them the clock report, scan shift,
floorplan targets, SLVT share (6.6%), four-state reset and IR estimate.
The eco10 result is a second ECO round of one run, not a clean
``make signoff`` of one commit, so it is no release; no whole run has been
made at 10 ps.

8. Bank 8's read net
--------------------

In attempt 7 bank 8 alone was over the 165 um of the bank-route check, at
172.4 um, and only by one net: ``rd_out[61]`` (170.8 um to its first cells
and 1.6 um behind a placement buffer). Ten more of its nets lay between
160 and 165 um. The net runs straight from the read pin at (40.0, 27.0) um
to an AND gate and an inverter at (114 to 117, 115) um, 26 um north of the
centroid, so the length is the distance, not a detour.

The read multiplexer was read at placement (``3_place.odb``) by tracing the
netlist forward from the 1,024 read pins to the slot registers: 13,258
cells, 1,197.7 um2, besides the 1,152 slot registers (419.9 um2). Split by
the quad columns whose banks drive a cell:

=====================  ======  ========  ================  =====================
Cells driven by        Cells   um2       Centre (um)       y, 10th/25th/75th/90th
=====================  ======  ========  ================  =====================
column 0 alone         2,498   217.6     (103.3, 88.3)     63.9 / 68.4 / 108.4 / 113.3
column 1 alone         2,367   209.9     (98.8, 88.1)      63.3 / 68.2 / 108.4 / 112.7
column 2 alone         2,304   207.2     (145.6, 88.3)     64.1 / 68.7 / 108.1 / 113.0
column 3 alone         1,951   170.2     (164.2, 88.4)     64.1 / 68.7 / 107.9 / 112.5
two columns            2,689   240.7     (125.3, 87.9)     64.4 / 69.0 / 107.3 / 112.2
all four               1,152   121.3     (125.2, 87.7)     64.7 / 69.5 / 106.8 / 111.6
=====================  ======  ========  ================  =====================

No cell but the slot registers stood in the region (y 72.6 to 104.8 um): the
placer keeps other cells out of a region, so the whole multiplexer lay in two
bands north and south of it. Each 4-to-1 row multiplexer takes two banks of
the north row and two of the south, so the total length of its read nets is
the same in either band. Columns 2 and 3 lie east of the region, towards their
channels; column 0 has no room west of it, where the tag memories stand (to
x = 95.8 um), so it lay over the region, and a south bank's bit whose
multiplexer fell in the north band ran 26 um further than the centroid.

Change (commit 148d59c): the cells that only column 0's banks drive, up to
the first cell that mixes columns, join the region's group, and the region
reaches west to the rows beside the tag memories (x = 97.8 um;
``CROSSBAR_REGION_COLUMNS = 0``). ``flow/floorplan.tcl`` finds the cells by
tracing the netlist, so no cell name is listed. The other columns are left as
they were, since their nets were at most 138.8 um.

Trial 12a ran the change to placement at 8 threads and on to global route at 6. The
farthest first read cell of each west bank, as a Manhattan distance from its
read pin at placement (in attempt 7 the routed net of bank 8 was 7.7 um
longer than this figure):

======================  =============  =============
Figure at placement     Attempt 7      Trial 12a
======================  =============  =============
Bank 0                  155.6 um       142.5 um
Bank 4                  141.8 um       124.0 um
Bank 8                  164.7 um       147.1 um
Bank 12                 151.4 um       130.0 um
Other banks, largest    136.2 um       128.4 um
Slot register centre    (124.4, 88.9)  (125.3, 89.0)
Region target density   0.67           0.82
======================  =============  =============

Global route of trial 12a read -27.4 ps of setup at SS (TNS -320.4 ps)
against 0.1 ps in attempt 7, with 21.69% of the routing resources used
against 20.53% and no overflow. The worst paths ran from the slot registers
into the first reduction stage, launched about 35 ps later than in attempt 7
at the tree's own estimate. The tree itself came out differently: the mean
register arrival was 407.2 ps against 365.0 ps, and the balance step raised
25 clock gates against 3.

The slot registers' branch buffers showed the cause. The tree builder places
each buffer at the centre of its loads, inside the region, and balances the
tree on those places; legalization then keeps any cell out of a region whose
group it is not in, so it moved all 72 leaf buffers of the slot registers out
of the region. The slot registers were the latest sinks of the tree in
attempt 7 as well (``u_crossbar.quad[66]``, 391.9 ps at sign-off). Change
(commit 2532e5e): after the tree, ``flow/post_cts.tcl`` lets a tree buffer or
clock gate whose loads all belong to one group join that group, from the
leaves up, at the centre of its loads, and legalizes it there. Trial 12b
reran the tree and global route of trial 12a with it:

=================================  =========  =========  =========
Figure                             Attempt 7  Trial 12a  Trial 12b
=================================  =========  =========  =========
Slot leaf buffers, mean distance   6.0 um     7.8 um     2.7 um
Slot leaf buffers, largest         21.9 um    25.9 um    12.4 um
Tree cells joined to the region    none       none       74
Post-tree setup at SS              -4.3 ps    -3.1 ps    -3.0 ps
Global route, setup at SS          0.1 ps     -27.4 ps   -5.8 ps
Global route, TNS at SS            0.0 ps     -320.4 ps  -25.0 ps
Global route, hold at FF           5.0 ps     5.0 ps     5.0 ps
=================================  =========  =========  =========

Trial 12b meets the target of section 2 (no worse than trial 3a's -6.0 ps
at global route). The global-route figure moves by about 20 ps from one tree
to the next on this floorplan (crossbar trial A read -21.5 ps and attempt 7
0.0 ps with the same region), so the join is judged by the leaf distances,
which it sets, more than by the 21.6 ps of slack between the two trials.

9. Closure attempts 8 and 9
---------------------------

Closure attempt 8 was a clean ``make signoff NUM_CORES=8`` of commit 148d59c
(the column 0 read multiplexer in the region), started beside trial 12a. Its
global route repeated trial 12a's to the tenth of a ps (-27.4 ps at SS), and
it was stopped in detailed routing once trial 12b had shown the cause
(section 8). It is not a whole run.

Closure attempt 9 is one clean ``make signoff NUM_CORES=8`` of commit 2532e5e,
in a clean clone under the build cache, started at 20:53 on 26 December 2026
and left alone; sign-off printed its verdict at 00:36, 3 h 43 min later,
and the own scripts ended 3 h 54 min after the start (``/usr/bin/time -v``),
with a largest resident set of 30.5 GiB in one process. Its figures stage
by stage:

==================================  ======================================
Stage                               Attempt 9
==================================  ======================================
Placement                           region of 3,648 cells (2,496 of them
                                    column 0's read multiplexer), slot
                                    registers centred at (125.3, 89.0) um
Tree                                74 tree cells joined the region;
                                    -3.0 ps at SS, +3.6 ps hold at FF
Global route                        -5.8 ps at SS (TNS -25.0 ps), 21.62%
                                    of the resources, no overflow
Detailed route                      0 violations, 555,738 um
ECO start (sign-off's extraction)   -17.3 ps at SS, -7.4 ps hold at FF
ECO repaired (own estimate)         +4.4 ps at SS, +10.0 ps hold at FF;
                                    449 hold buffers, 830 cells new, moved
                                    or resized
ECO final (rerouted, extracted)     -4.0 ps at SS, +8.2 ps hold at FF
==================================  ======================================

Sign-off read **SIGNOFF FAIL** on four checks, with 25 passed:

* slack: setup at SS in func mode -3.965 ps, on 4 of 14,125 endpoints,
  all verdict writes, the worst from
  ``gen_lane[1].u_reduce.row_maximum[26]`` to ``u_verdict.culled[29]``.
  This is the last reduction cycle of review finding R20. The ECO stage's
  setup repair, which only resizes, stopped at +4.4 ps on its own estimate
  against a 20 ps margin, on the same endpoints, and the reroute and
  extraction took 8.4 ps of that. Hold passes (+8.2 ps at FF).
* electrical: 13 data pins over the 320 ps slew limit at SS (worst
  ``_76861_/C``, 330.3 ps), 11 at FF and 2 at TT. Attempt 7 had none.
  Their nets were not traced.
* rebuilt and record: the committed views and ``runs/signoff.csv`` are
  those of release 1.0; the record fails on the wire length alone
  (556,423 um against 506,160 um).

Passed among the others: port skew 33.6 ps at SS in func mode (44.1 ps in
attempt 7), clock-pin slew 43.7 ps at TT, IR 12.9 mV (1.84%), 82.1 mW at TT,
DRC 0, LVS, gatesim, the mutants, and 55,364 placed cells. Every own
script passed: the bank routes, with the longest routed read net 151.9 um
(bank 0) and bank 8 at 148.0 um (floorplan record, section 7), the scan
shift (with its failure on a broken chain), the clock report at every corner
and mode, M7 wires, floorplan targets, SLVT share (7.0%), four-state reset
and IR estimate (19.5 mV on VSS, 16.2 mV on VDD). ``make signoff`` ended
with status 2, on sign-off's verdict. The clock spread of the clk registers
at SS was 150.6 ps (mean 398.6 ps), and 91.9 ps at FF, against 128.0 and
76.7 ps in attempt 7; the latest sinks were reduction registers of lane 1.

The reduction stages at SS with sign-off's extraction, as section 6 read
them for attempt 7:

========================================  ==========  ==========
Stage (endpoints)                         Attempt 7   Attempt 9
========================================  ==========  ==========
First reduction stage, ``slot_maximum``   +15.9 ps    +13.7 ps
Second reduction stage, ``row_maximum``   +17.6 ps    +22.1 ps
Verdict write, ``u_verdict.culled``       +24.3 ps    -4.0 ps
Bank read into the slot registers         +72.2 ps    +39.0 ps
========================================  ==========  ==========

The verdict write lost 28.3 ps between the two runs while the stages that
the change moved (the read multiplexer and the slot registers' branches)
kept their slack, and the bank read, whose multiplexer the change put into
the region, kept 39.0 ps. The verdict unit did not move by design; its loss
is the run-to-run movement of a tree built anew on a changed placement,
about 20 ps at global route on this floorplan (section 8). The picture is
``runs/occ_attempt9_routed.png`` (``scripts/layout_image.tcl``,
``SHOW_ROUTING=1``).

10. Outcome
-----------

Three whole runs of the packed floorplan were made, each from a clean
checkout, and each missed sign-off:

==========  ========  ========================================  ==============
Attempt     Commit    Failed on                                 Bank routes
==========  ========  ========================================  ==============
6           fbd04a4   setup -25.8 ps, hold -0.7 ps, port skew   178.4 um
                      48.0 ps, clock-pin slew 61.3 ps
7           4a7a2d9   setup -27.6 ps (ECO hold cells on fill    172.4 um
                      inputs)
9           2532e5e   setup -4.0 ps (verdict write), slew       151.9 um
                      330.3 ps on 13 data pins
==========  ========  ========================================  ==============

Each cause found was fixed in the next attempt: the fill control pins, the
crossbar placement, the ECO stage's timing and hold margin, the slot
registers' read multiplexer and their tree buffers. The last miss is within
the movement of the tree from one run to the next, which no setting of the
flow holds. Release 1.1 is therefore not taken: the release 1.0 floorplan
is the default again (commit 235063e), and the packed floorplan is built
with ``BANK_CENTRE_GAP=16 CROSSBAR_REGION=1``. The best figure against the
165 um bank route is attempt 9's 151.9 um, on a run that missed setup.

11. ECO stage: early captures and slew
--------------------------------------

Attempt 9's two misses were read on its routed database before the ECO
stage (``6_final.odb`` of the base variant, with its SPEF), in sessions that
time it as the ECO stage does.

Verdict writes
    The worst path ran from ``gen_lane[1].u_reduce.row_maximum[26]`` to
    ``u_verdict.culled[29]``. At sign-off its launch clock arrived at
    429.5 ps, behind the reduction's clock gate, and its capture clock at
    319.1 ps on the ungated branch (early arrival). In the stage's own
    session, on late arrivals, the 29 verdict writes with less than 20 ps
    of setup slack were clocked 17 to 36 ps before the mean of 398.2 ps, 21
    of them more than 30 ps before it, with 483 to 563 ps of slack on their
    outgoing paths. Sizing, which is the
    only setup repair the stage makes on routed nets, had taken every cell
    of the path to SLVT and stopped 15.6 ps short of its margin on these
    endpoints alone.

Data-pin slew
    The 13 pins over 320 ps were all loads of one net, ``net8743``, a
    60-load net behind the placement buffer ``place8744`` (BUFx6f). Before
    the stage it read 294.7 ps at SS, under the stage's former 300 ps
    limit, so it was not split; after the reroute it read 330.3 ps, with
    29.2 fF of wire against 29.6 fF before.

The stage changes accordingly (``flow/eco.tcl``; specification, section
10.5, step 9):

* After sizing, a register whose setup slack at SS is still below the 20 ps
  margin and whose clock arrives at least ``ECO_EARLY_CAPTURE`` (20 ps)
  before its clock's mean is clocked like the leaf of its own gate or root,
  within 40 um, whose registers arrive nearest the mean. It must gain at
  least 10 ps, its outgoing paths must keep the 20 ps setup margin and its
  data input the 10 ps hold margin beyond the gain. The registers that chose
  one leaf get a buffer of their own, a copy of that leaf's, driven from the
  same net and placed at their centre. Hold is then repaired again.
* The slew limit of the split is 270 ps, 50 ps under sign-off's, for a net
  with any driver (a gate's net gets a BUFx4f), and the new buffer stands
  halfway from the driver to the centre of the loads that it takes.
* The floorplan defaults return to attempt 9's (``BANK_CENTRE_GAP=16``,
  ``CROSSBAR_REGION=1``), so that a clean run of the flow repeats attempt 9
  up to the ECO stage.

Four trials ran ``make eco NUM_CORES=8`` on a copy of attempt 9's build
folder (its routed database before the ECO stage, which a clean run of the
same flow repeats), each on the commit named. They are trials of the ECO
stage, not whole runs:

=====  =======  ===================================================  =========================
Trial  Commit   Early captures                                       Result
=====  =======  ===================================================  =========================
1      b3d024e  23 registers moved onto the leaf nearest the mean    setup -3.6 ps at SS
                (``clkbuf_leaf_79_clk_regs``), which went from 16    (stage's extraction)
                loads to 39
2      8711d4c  the same registers on a new leaf buffer each group   stopped before the
                                                                     reroute
3      4c2de3f  only moves that gain at least 10 ps: 21 verdict      setup +7.6 ps at SS,
                writes on one new leaf                               hold -7.0 ps at FF
4      1d47844  as trial 3, with a delay cell ahead of each moved    section 12
                register's scan input
=====  =======  ===================================================  =========================

In trial 1 the stage's estimate after the moves read +17.6 ps, and its own
extraction after the reroute -3.6 ps, on one endpoint:
``u_regs.cull_count[31]``, launched by ``u_regs.cull_pending[1]``, one of
the moved registers, whose clock pin on the overloaded leaf arrived 27 ps
later than the leaf had before, at 88.8 ps of slew. The verdict writes read
+14.5 ps and more, the data-pin slew at most 300 ps at SS, and hold +9.2 ps
at SS. The stage then stopped at its final timing on a variable clash of
the new step, fixed in 8711d4c. Trial 2 was stopped before its reroute: a
new leaf has no parasitics until it is routed, and ``u_fill.in_sequence``,
moved for 6.1 ps, read 14 ps earlier than before on its new leaf, 26 um
from its source.

Trial 3 moved the 21 verdict writes that gain 13 to 19 ps onto one new
leaf, ``eco_leaf_0`` (BUFx8, beside ``clkbuf_leaf_79_clk_regs``), and kept
``u_fill.in_sequence``, ``u_regs.cull_pending[1]`` and
``u_verdict.culled[8]``, whose gains were 5.5 to 6.1 ps. The stage read
+7.2 ps of setup before the reroute and +7.6 ps at SS and -7.0 ps of hold at
FF on its own extraction after it. ``make views`` and ``make signoff-checks
SIGNOFF_FLAGS=--record`` then ran on the result, beside trial 4's ECO stage:

==================================  ==================  ==================
Figure (sign-off)                   Attempt 9           Trial 3
==================================  ==================  ==================
Setup at SS, func                   -3.965 ps           +7.6 ps
                                    (u_verdict.culled)  (slot_maximum[130])
Hold at FF / TT                     +8.2 ps / passes    -7.0 ps on 11 /
                                                        -1.1 ps on 2
                                                        endpoints
Data-pin slew at SS                 330.3 ps, 13 pins   280.6 ps, none over
Port skew at SS, func               33.6 ps             32.7 ps
Clock-pin slew at TT                43.7 ps             46.1 ps
IR drop                             12.9 mV (1.84%)     12.9 mV (1.84%)
Power at TT, workload               82.1 mW             82.1 mW
Placed cells                        55,364              55,381
Wire length                         556,423 um          556,605 um
DRC, LVS                            0, pass             drc 0, lvs pass;
                                                        routing rules not
                                                        judged (below)
Verdict                             FAIL: slack,        FAIL: slack,
                                    electrical,         routing
                                    rebuilt, record
==================================  ==================  ==================

Every hold miss was on the scan input of a moved verdict write, in both
modes, the worst from ``u_verdict.hit[5]`` to ``u_verdict.culled[12]/SI``:
the new leaf, timed without its wire before the reroute, came out later
than the stage had read, and the registers' chain neighbours stay on the old
leaves. The data inputs held. The routing check's rules item did not run to
its end: the machine ran out of memory with trial 4's detailed route beside
it, and the kernel ended one of the check's router processes (exit -9), so
the check reads error; its other items passed (0 opens of 56,864 nets,
0 shorts). The rebuilt check passed on trial 3's own views, copied into the
work area, and the record was written, not compared. Every own script
passed: the bank routes at 152.2 um at most (bank 0), the scan shift (and
its failure on a broken chain), the clock report at every corner and mode
(spread 151.3 ps at SS and 92.3 ps at FF, mean 398.6 ps at SS), the M7
wires, the floorplan targets, the SLVT share (7.0%, 3,858 of 55,381 cells),
the four-state reset and the IR estimate (19.5 mV on VSS, 16.2 mV on VDD).

12. Trial 4 and the release candidate
-------------------------------------

Trial 4 (1d47844) repeats trial 3 with a delay cell (HB4xp67) ahead of the
scan input of each moved register, which a shift path at 100 MHz can carry.
It ran ``make eco NUM_CORES=8`` alone on a fresh copy of attempt 9's build
folder (93 minutes, 31.3 GiB at most). The stage moved the same 21 verdict
writes onto ``eco_leaf_0`` (BUFx8 at (120.4, 44.4) um) and put the 21 delay
cells ahead of their scan inputs. Its own figures:

========================================  ===================  ===================
Stage step (own timing)                   Setup at SS          Hold at FF / SS
========================================  ===================  ===================
Start (sign-off's parasitics)             -17.3 ps             -7.4 / +6.8 ps
After sizing                              +4.4 ps              +10.0 / +18.3 ps
After the moves and the delay cells       +7.2 ps              +10.0 / +18.3 ps
Final, own extraction after the reroute   +4.8 ps              +8.7 / +17.2 ps
========================================  ===================  ===================

``make views`` and then ``make signoff-checks RESULTS=... NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran on the result with no other job on the
machine. The sign-off read **SIGNOFF PASS** (28 checks passed; not
applicable: lock, since the work area has no locked copy beside it, record,
whose 18 figures were written and not compared, and frozen, antenna,
levels and faults, which have nothing to judge in this design), and every
own script passed, so the target exited 0:

==================================  ======================================
Figure (sign-off)                   Trial 4
==================================  ======================================
Setup at SS, func                   +4.8 ps (``u_crossbar.selected[45]`` to
                                    ``slot_maximum[130]`` of lane 0)
Hold, worst corner and mode         +8.7 ps at FF (a scan input of
                                    ``u_issue.issued[73]``)
Data-pin slew                       305.8 ps at FF, 284.3 ps at SS, none
                                    over 320 ps
Port skew at SS, func               34.2 ps (``u_input.entry[0][82]``)
Clock-pin slew at TT                45.8 ps
IR drop                             12.9 mV (1.84%) on VSS
Power at TT, workload               82.1 mW
Placed cells                        55,399
Wire length                         556,472 um
DRC, LVS, routing                   0 markers judged, pass, 0 violations
==================================  ======================================

The stage's own final figures agree with sign-off's within 0.1 ps (setup
+4.8 against +4.845 ps at SS, hold +8.7 against +8.657 ps at FF), as
section 4 set out to reach. Own scripts on the same database: the bank
routes at 152.1 um at most
(bank 0) against 165 um, the clock spread 152.5 ps at SS and 93.6 ps at FF
(mean 398.5 ps at SS), the SLVT share 7.0% (3,858 of 55,399 cells), the IR
estimate 19.5 mV on VSS, the scan shift (and its failure on a broken chain),
the four-state reset, the M7 wires and the floorplan targets.

The clock spread (152.5 ps at SS against the plan's 120 ps) was read on
trial 4's database at SS with its own extraction by
``scripts/clock_groups.tcl``, which groups the registers by clock gate and
prints the drivers above the earliest and latest. It rests on eight
registers. The latest, 458.2 to 474.1 ps, are seven registers of lane 1's
reduction (``verdict_box_valid`` and ``carried[18]`` to ``carried[23]``)
behind the gates ``_93383_`` and ``_93384_``, whose other registers arrive
at 403.6 to 442.4 ps. Their leaf nets were lengthened after the tree by
repeaters of the wire-length repair, as the script gives for the latest
(up to its gate)::

    latest gen_lane\[1\].u_reduce.verdict_box_valid$_DFFE_PP_/CLK 474.1 ps (gate _93383_)
        wire11811                            BUFx4f_ASAP7_75t_SL      468.7 ps  fanout    1  at (118.5, 72.1) um
        max_length11812                      BUFx6f_ASAP7_75t_L       434.4 ps  fanout    2  at (133.2, 113.1) um
        clkbuf_3_0__f__48033_                BUFx8_ASAP7_75t_L        406.6 ps  fanout    7  at (132.5, 113.1) um
        clkbuf_2_0_0__48033_                 BUFx12_ASAP7_75t_L       372.8 ps  fanout    2  at (138.9, 117.2) um
        clkbuf_0__48033_                     BUFx8_ASAP7_75t_L        333.2 ps  fanout    4  at (141.2, 87.5) um
        _93383_                              ICGx1_ASAP7_75t_SL       300.4 ps  fanout    1  at (141.2, 88.3) um

The gate's subtree runs 29 um north of the gate and its last branch 41 um
back south to the register. The earliest is ``u_crossbar.selected[117]``,
in the ungated tree, at 321.5 ps; the next are the issue unit's write-data
registers behind ``_93377_`` from 335.0 ps. Without these eight registers
the spread at SS would be 113.0 ps (335.0 to 448.0 ps). A fix re-drives
such a tail from its subtree's upper level or keeps the wire-length repair
off the gated leaves; either changes the tree of a release candidate and
needs a whole run of its own, so it is not in this candidate.

The views that ``make views`` wrote from trial 4's database, its pin order
and its record (``runs/signoff.csv``) were committed in c96c0bd, so that a
clean run of the same commit could be judged against them; 013365c then
emptied ``signoff/pending``. A trial of the ECO stage on a copied database
is no release. Release 1.1 was taken from a clean ``make signoff
NUM_CORES=8`` of 013365c and ``signoff run signoff/occ.toml --release`` in
a clean checkout beside the lock (runs/release_1_1.rst). The clean run
repeated attempt 9 up to the ECO stage and trial 4 after it: the same sign-off
figures, the same views byte for byte, and the same own-script results.
