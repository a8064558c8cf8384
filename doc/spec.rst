..
   ===========================================================================
   spec.rst  Yoakum-OCC specification, floorplan and clocking
   ===========================================================================

========================
Yoakum-OCC Specification
========================

1 Function
==========

Yoakum-OCC (level and top module ``occ``) is the cluster occlusion culler of
one geometry engine. Each core cycle it accepts up to two clusters, looks each
one up in a cache of 256 depth-pyramid tiles, and returns for each a verdict
that says whether the cluster is hidden. The chip places eight instances, one
per geometry engine. The block is implemented flat in ASAP7 and contains 16
data banks and 8 tag memories. The core clock ``clk`` runs at 1.125 GHz
(0.889 ns) at the SS corner (0.63 V, 100 C), and the register port has its
own 100 MHz clock ``reg_clk``, asynchronous to ``clk``. Ports, formats and
registers are specified in the Yoakum-OCC Interface.

A cluster carries a 16-bit ID, a screen box of four inclusive 14-bit bounds
(xmin, ymin, xmax, ymax, in level-0 texels) and a 16-bit unorm nearest depth,
in which a larger value is farther. Level L of the depth pyramid has texels of
2^L by 2^L level-0 texels, and each texel holds the farthest depth beneath it.

A box fits level L when ``(xmax >> L) - (xmin >> L) < F`` and the same holds
for y, where F is the parameter FOOTPRINT_TEXELS (section 13). The cluster is
looked up at level L = max(BASE_LEVEL, Lfit), where Lfit is the smallest level
from 0 to 15 at which the box fits. Level 15 always fits. At level L the box
covers texels x0 = xmin >> L to x1 = xmax >> L and y0 = ymin >> L to
y1 = ymax >> L. These lie in quads of 2 by 2 texels, from qx = x0 >> 1 to
x1 >> 1 and likewise in y, which is at most 3 by 3 quads for F = 4 and 2 by 2
for F = 3. The quads lie in at most 2 by 2 tiles of 8 by 8 texels
(tx = x >> 3, ty = y >> 3).

The verdict of a cluster with a valid box (xmin <= xmax and ymin <= ymax) has
two flags:

* ``hit`` is set when every tile under the footprint is resident (section 3).
* ``culled`` is set when ``hit`` and ``cull_enable`` are set and the depth of
  the cluster is greater than the largest stored depth over the covered
  texels, x0 to x1 by y0 to y1. The compare is strict, so a depth equal to
  that maximum is not culled.

A box with xmin > xmax or ymin > ymax returns both flags clear. ``cull_enable``
and BASE_LEVEL are sampled when the cluster is accepted and travel with it.
Verdicts leave in acceptance order. The peak rate is two clusters per cycle,
and bank conflicts and fill beats set the sustained rate (section 15).

2 Pipeline and latency
======================

The stages are listed in the next table. Edge n is the n-th rising edge of
``clk`` after the edge at which the cluster was accepted.

====  ===================================  ===================================================
Edge  Unit                                 Registered at this edge
====  ===================================  ===================================================
0     ``occ_input``                        Beat accepted into the two-entry skid buffer
1     ``occ_level_select``                 Level of each cluster
2     ``occ_footprint``                    Quads, banks, slots, tiles and texel mask, written
                                           into the issue queue, with the reorder entry reserved
3     ``occ_issue``                        Up to two clusters issued, bank and tag addresses
                                           registered
4     ``occ_sram_bank``, ``occ_sram_tag``  Addresses captured by the SRAMs
5     ``occ_crossbar``,                    Quads in the 18 slot registers, tile hits
      ``occ_tag_compare``
6     ``occ_reduce``                       Texel mask applied, 36 values reduced to 9
7     ``occ_reduce``                       9 values reduced to 3
8     ``occ_reduce``                       Maximum, depth compare and verdict, written into
                                           the reorder buffer
9     ``occ_verdict``                      Verdict on ``vout_*``
====  ===================================  ===================================================

A cluster accepted at edge 0 therefore has its verdict valid on the output at
edge 9, a latency of 9 cycles for every bank, when no conflict or fill beat
delays its issue and ``vout_ready`` is high. The requirement is at most 10
cycles. The spare cycle is held in reserve for a register at the bank outputs
in case placed timing needs one. The maximum over 36 texels takes six
compare-and-select levels and the depth compare a seventh, so the reduction is
spread over three cycles (section 11). At F = 3 the slots and reductions
shrink to 8 slots and 16 texels, and the latency stays the same. Each latency
run of the testbench reports ``FIGURE latency_cycles``.

The issue queue holds twelve footprinted clusters in arrival order. A beat
leaves the input buffer only when the queue and the reorder buffer have room
for it and for the clusters in the level-select stage, counted before the
cycle's issues. The model gives 1.78 clusters per cycle at eight entries and
1.80 at twelve on the workload, so twelve were chosen for margin. The reorder
buffer in ``occ_verdict`` has 32 entries. An entry is reserved in arrival
order when a cluster is written into the issue queue, and a cluster enters the
queue only when an entry is free, so a younger cluster that issues early can
never overwrite an older verdict. Nothing stalls after issue.

3 Memories and addressing
=========================

The memories are listed in the next table. Both macros are single-port, and
their Liberty views are typical-only, so every timing figure that rests on
them is an estimate and carries a 10% derate.

=====================  =====  =================  ============  ==========================================
Macro                  Count  Size (µm)          Word          Use
=====================  =====  =================  ============  ==========================================
``fakeram_256x64``     16     16.72 by 42.00     64 bits, 256  Data bank, one quad of every slot
``fakeram7_64x28``     8      14.63 by 6.00      28 bits, 64   Tags, four per lane, one copy per lane
=====================  =====  =================  ============  ==========================================

A tile address is ``{level[3:0], ty[10:0], tx[10:0]}``. The cache has 256
slots, and the slot of a tile is ``{ty[3:0], tx[3:0]}``. Data bank
4 * (qy mod 4) + (qx mod 4) holds quad (qx, qy) of every resident tile, at the
slot of the tile. Each lane has four tag memories, selected by the tile
parity ``{ty[0], tx[0]}`` and indexed by ``{ty[3:1], tx[3:1]}``. Three
consecutive quads fall in three different bank columns, and two consecutive
tiles differ in parity, so one footprint never uses a bank or a tag memory
twice.

The tag word is laid out as in the next table. A tile is resident when its
tag word is valid and its level, ``ty[10:4]`` and ``tx[10:4]`` match.

=======  ==============================
Bits     Field
=======  ==============================
27       Valid
26:23    Level
22:16    ``ty[10:4]``
15:9     ``tx[10:4]``
8:0      Zero
=======  ==============================

SRAM contents are unknown at power-up and are never reset. The tags are swept
invalid instead (section 4.3).

4 Issue and fill
================

4.1 Issue
---------

Each cycle ``occ_issue`` looks at the oldest four clusters in the issue queue.
Lane 0 takes the oldest that the fill beat does not block. Lane 1 takes the
oldest of the rest that conflicts with neither the fill beat nor the cluster
on lane 0. Two clusters conflict only when they need the same bank at
different slots. A bank that both lanes need at the same slot is read once,
and its data goes to both. Each lane reads its own tag copy, so the lanes never
conflict on a tag memory. The conflict bits between queue entries are computed
when an entry is written, so the issue decision is a priority select. A
cluster issues whole, and all its bank and tag reads happen at one clock edge.
A cluster with an invalid box reads no memory and conflicts with nothing, but
it still takes a lane when it issues.

4.2 Fill
--------

A fill beat carries quad row ``fill_beat`` of the tile at ``fill_addr``, and
beat b writes quad column j into bank 4b + j at the slot of the tile. Beats 0
and 3, and every out-of-sequence beat, also write the tag memory of the tile
parity in both lanes. A fill beat blocks every cluster that needs one of its
four banks or a tag memory that it writes. The fill beat wins, except that
the oldest cluster wins after it has lost to fill beats in four consecutive
cycles as the oldest cluster in the issue queue. In that cycle the beat is not
written, so it blocks neither lane, and it is written in a later cycle. The
fill write path captures a beat into the memories within a bounded number of
edges after it is accepted (Yoakum-OCC Interface, section 5.8).

The beats of a tile come in order 0, 1, 2, 3, and the tile in progress follows
them:

* Beat 0 always starts a tile. It writes its data, writes the tag of its slot
  invalid, and makes its address the tile in progress with beat 1 expected.
* Beat 1, 2 or 3 with the address of the tile in progress and the expected
  beat number writes its data. Beats 1 and 2 write no tag. Beat 3 writes the
  tag valid and ends the tile in progress.
* Any other beat is out of sequence. It writes its data, writes the tag of its
  slot invalid and leaves no tile in progress.

A core reset and the start of a sweep also end the tile in progress, so a
tile cut short by either stays invalid until it is sent again from beat 0.
Because a cluster reads all its memories at one edge, it sees either the whole
old tile, a miss, or the whole new tile.

4.3 Invalidation sweep
----------------------

After every core reset, and when software writes the invalidate bit of
CONTROL, ``occ_fill`` writes all 64 entries of all 8 tag memories invalid, one
index per cycle, in 64 cycles. During the sweep no cluster issues and
``fill_ready`` is low. A sweep command during a sweep restarts it.
``cin_ready`` and ``fill_ready`` are low during every sweep, including one
restarted by a second command.

5 Registers
===========

The register map is summarized in the next table. Fields, access and reset
values are given in the Yoakum-OCC Interface, section 4.

=======  ==================  ==================================================
Address  Name                Purpose
=======  ==================  ==================================================
0x00     CONTROL             Cull enable, count enable, invalidate command
0x04     STATUS              Sweep active, tile fill in progress, FOOTPRINT_TEXELS
0x08     BASE_LEVEL          Finest pyramid level used for lookups
0x0C     MISS_COUNT          Clusters with a valid box that missed
0x10     CULL_COUNT          Culled clusters
0x14     CONFLICT_COUNT      Core cycles that issued fewer clusters than waited
0x18     ID                  Block identification
=======  ==================  ==================================================

6 Clocks
========

The clocks are listed in the next table. All datapath logic is on ``clk``.
Only the register side of the register port, about 200 flip-flops, is on
``reg_clk``.

===========  =======  ==========  ====================================
Clock        Mode     Period      Uncertainty (setup, hold)
===========  =======  ==========  ====================================
``clk``      func     0.889 ns    27 ps, 8 ps
``reg_clk``  func     10 ns       27 ps, 8 ps
both         shift    10 ns       27 ps, 8 ps
===========  =======  ==========  ====================================

Setup is checked at SS and hold at both SS and FF. Clock gates are ``ICGx1``
cells, with the test enable on ``scan_en``: RVT behind the wrapper
``occ_clock_gate``, and SLVT where synthesis infers them from register
enables, because the SLVT gate's enable setup time at SS is about 23 ps
shorter. Each macro clock is gated on the accesses of that macro (section
12).

7 Resets
========

Each reset enters through a two-flip-flop synchronizer on its own clock
(``occ_reset_sync``) and then a reset register, and the logic takes the
registered reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Assertion and release are both synchronized. Both clocks
must therefore run while a reset is low.

The port handshake outputs (``cin_ready``, ``fill_ready``, ``vout_valid`` and
``reg_ack``) come from flip-flops on the clock of their port. They fall at the
edge at which the domain's reset register is set, which is the third rising
edge after the reset input falls, or the fourth if the first synchronizer
flip-flop resolves late. No transfer therefore completes at an edge at which
the logic behind the port is in reset, and a transfer completed before that
edge is part of the traffic that the reset clears. The register side sees the
core reset through its own synchronizer of ``rst_n`` on ``reg_clk``, and
``reg_ack`` stays low while either domain is in reset.

The effect of each reset alone is given in the next table. Register accesses
across each reset are specified in the Yoakum-OCC Interface, section 6.

=============  =========================================  ===========================================
Reset          Clears                                     Leaves
=============  =========================================  ===========================================
``rst_n``      Pipeline, issue queue, reorder buffer,     SRAM contents (tags are swept) and any
               tile in progress, CONTROL, BASE_LEVEL,     access held by the register side, which is
               counters, and starts a sweep               carried out after the reset
``reg_rst_n``  Register side, with any access it holds    The core, its registers and its traffic
=============  =========================================  ===========================================

While ``rst_n`` is in effect, ``cin_ready`` and ``fill_ready`` are low until
the sweep after the reset ends, and ``vout_valid`` is low until new verdicts
exist.

Each reset must stay low for at least 4 ``reg_clk`` periods (40 ns) with both
clocks running. For ``rst_n`` this lets the synchronizer on ``reg_clk`` (two
flip-flops and the reset register, plus up to one period for the phase of
``rst_n`` against ``reg_clk``) see the reset, so the register side drops its
request and keeps its access. The core itself needs the same three edges of
``clk``, 2.7 ns. For ``reg_rst_n`` the same count clears the register side.
The resets can be released in either order. When both overlap, by any amount,
no access from before them, from power-up or from scan shift takes effect
after them: the register side raises its request to the core only while its
own synchronized reset is low and after it has seen the core reset released at
two edges in a row, so a register-port reset that falls before the core reset
rises is seen first, and the request is high only while an issued access waits
for its acknowledge. After scan shift both resets must be asserted,
overlapping and each for at least its minimum length, before functional
operation.

8 Crossings
===========

A register access crosses to ``clk`` by a four-phase request and acknowledge,
each through a two-flop synchronizer (``occ_sync``). The write flag, address
and write data are held stable while the request is high and are used only
when the synchronized request is seen. The read data comes back in the same
way, held stable while the acknowledge is high. The only other crossings are
the reset inputs. Every crossing and every asynchronous input is constrained
by a maximum delay of one core period (0.889 ns). The held data has then
settled before the synchronized request that qualifies it is used, which is at
least one period of the receiving clock after the request arrives.

9 Scan
======

Scan is full. Every flip-flop except those of the reset synchronizers is a
scan flip-flop, in eight chains, and the ``reg_clk`` flip-flops have a chain
of their own. With about 7,000 flip-flops (estimate) the seven core chains are
about 970 long and the ``reg_clk`` chain about 200. The reset synchronizer
flip-flops stay outside the chains, so shifting never disturbs a reset. In
``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Clock gates
take their test enable from ``scan_en``. The SRAM wrappers (``occ_sram_bank``,
``occ_sram_tag``) hold chip enable and write enable low while ``scan_en`` is
high, so shift data never reaches the memories. The shifted state of either
domain is arbitrary, so both resets are required after scan (section 7). Every
lookup then misses until tiles are filled.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The die is a rectangle of 1.4 to 1 width to height. Utilization is the area of
standard cells, taps and macros over the core area, as OpenROAD counts it, and
starts at 46%. The macros take 16 × 16.72 × 42.00 = 11,236 µm² plus
8 × 14.63 × 6.00 = 702 µm², or 11,938 µm². With about 6,300 µm² of cells
(estimate), the core is (6,300 + 11,938) / 0.46 = 39,650 µm², or about 236 by
169 µm. The outline is fixed at RTL freeze from the measured area.

10.2 Macro placement
--------------------

The banks are placed in two rows of eight, flush with the north and south core
edges. The pins of a bank lie on one 42 µm edge (the west edge in R0), so each
row is four mirrored pairs whose pin edges face a common channel of about
12 µm. Pair j holds quad column j, banks j and 4 + j in the north row and
banks 8 + j and 12 + j in the south row. The read data pins lie at the bottom
of the pin edge in R0, so the north row is placed R0 and MY and the south row
MX and R180, which puts the read pins of both rows next to the band. Mirrored
about x, the pins would sit half an M4 track off the tracks at the core edge,
so the south row is raised by four cell rows (1.08 µm), where they are on the
tracks again.

The pairs of each row are packed in two halves. Pairs 0 and 1 abut in the
west and pairs 2 and 3 in the east, on either side of a centre gap of 16 µm
that carries the 96 south-edge pins of the register port, clocks, resets and
scan. A half is 2 × (2 × 16.72 + 12) = 91 µm wide, so a row spans
2 × 91 + 16 = 198 µm, centred on the core. The band between the rows,
169 − 2 × 42 = 85 µm high, holds the front end and issue logic in the west
with the 8 tag memories beside them, the crossbar and both reduction units
bit-sliced at the centre, and the reorder buffer and verdict registers in the
east. The register port sits at the south centre. The fill control pins
(``fill_valid``, ``fill_ready``, ``fill_beat[1:0]`` and ``fill_addr[25:0]``)
stay on the north edge beside the fill logic, which lies near the tag
memories in the west. They must not be moved above the centre gap, because
from there, far east of the fill sequence register, the fill inputs missed
setup at SS by 25.8 ps in a packed trial. Gaps beside macros narrower than the tap rule allows are blocked
for placement.

The crossbar slot registers sit at the centroid of the eight bank channels,
(123.2, 88.5) µm, which is also the centre of least reach below. The slot
registers are held in a region that spans 36 × 32 µm about the centroid
(``CROSSBAR_REGION_CELLS``) and reaches further west for the read
multiplexer below, and the floorplan record gives their measured centre. Left free, the placer puts them 24 to 26 µm east and 12 to
13 µm north of it. The read nets do not pull them to the centroid, because
the two bank rows are symmetric and the total length of the 1,024 read nets
is the same (108,420 µm) anywhere between the inner channels, so the
reduction stages and the verdict unit in the east decide where the block
lands. A region of 48 × 40 µm that also held the reduction registers pulled
them to the centroid as well, but lost 70 ps of setup slack at global route.
The slot registers alone (1,152 flip-flops, 378 µm²) are too many for
32 × 28 µm, since the placer counts 585 µm² of fixed area in any region.

The region also holds the read multiplexer of quad column 0: the cells that
only the read pins of banks 0, 4, 8 and 12 drive, up to the first cell that
mixes columns (2,496 cells), which ``flow/floorplan.tcl`` finds by tracing
the netlist from those pins (``CROSSBAR_REGION_COLUMNS``). With it the
region reaches west to the rows beside the tag memories, from x = 97.8 µm.
The placer keeps other cells out of a region, so with the slot registers
alone it put the whole read multiplexer in two bands 16 to 26 µm north and
south of the centroid. Each 4-to-1 row multiplexer takes two north and two
south banks, so the total length of its read nets is the same in either
band. The other columns' multiplexers lie towards their channels, but the
tag memories fill the room west of the region, so column 0's lay over the
centroid's x, and bank 8's read pins, at the far south-west, ran to the
north band: 172.4 µm routed in closure attempt 7 (closure record,
section 8).

The longest routed read net, from a bank's read pin through its repeaters to
the slot registers, must be at most 165 µm. The floorplan record gives the
measured length for every bank, and ``scripts/bank_routes.tcl`` fails on any
bank over the figure. The figure starts from the least reach of the packed
rows, the smallest distance (Manhattan) within which one common centre can
reach every read pin, as ``scripts/bank_pin_bound.tcl`` computes it
(floorplan record, section 3). The read pins span 123 µm in y, fixed by the
two bank rows at the core edges, and 164.4 µm in x with a 16 µm centre gap,
so the least reach is 61.5 + 82.2 = 143.7 µm. A wider centre gap raises it by
half the added width. The 64 bit slices of the crossbar spread about its
centre, and about 20 µm is allowed for that extent, which gives
143.7 + 20 ≈ 165 µm. With the pairs spread evenly over the core width the
least reach is already 164.9 µm, which leaves nothing for the crossbar. The
first figure of 135 µm lay below the least reach of any placement of this
bank arrangement (135.7 µm even with no centre gap), so no floorplan could
meet it.

``flow/config.mk`` builds the packed rows by default
(``BANK_CENTRE_GAP=16``, ``CROSSBAR_REGION=1``). The spread rows of
release 1.0 are built from its own commit, 3ae55bf.

10.3 Pins
---------

Pins are placed by interface as in the next table. Fill slice j
(``fill_data[64*j+63:64*j]``) enters on the north edge above north channel j
and runs straight down to south channel j. With the pairs packed, the 30 fill
control pins enter with slice 1, west of it, in the north channel of pair 1
above the tag memories, so that channel carries 94 pins at a pitch of
0.085 µm on M5, against 0.125 µm in the other three channels. With the pairs
spread, they enter above the gap between pairs 0 and 1. Every ready output
comes from a flip-flop, and every input is registered within a few
micrometres of its pin.

=====  =======================================  ====
Edge   Interface                                Pins
=====  =======================================  ====
West   Cluster in (``cin_*``)                   179
East   Verdict out (``vout_*``)                 39
North  Tile fill (``fill_*``)                   286
South  Register port, scan, clocks and resets   96
=====  =======================================  ====

10.4 Layers and power grid
--------------------------

Signals are routed on M2 to M7. One third of the M7 tracks is reserved for
top-level buses as evenly spaced vertical obstruction stripes. The abstract
leaves the stripes open and blocks what the block uses of the rest of M7, so
that the chip's buses route in the stripes. M8 and M9 carry power only. The
grid has M1 and M2 rails, M5 and M6 straps, M7 straps outside the reserved
stripes, and M8 and M9 meshes. The M5 and M6 straps are on a 2.7 µm pitch. The M4 supply pins of
each macro are strapped on M5, and a tag memory, whose supply comes in on
eight M4 bars per rail, then has about 40 via arrays per rail. The supply
comes in from bumps on a 50 µm pitch for each rail, and each bump feeds M9 at
several points on the straps beneath it, because a single feed point per bump
gives about 5% drop.

Where sign-off's routing check, which reads the layout back, finds a signal
wire too close to a supply via that the detailed router's own check passed,
the ECO stage routes the layout again from its guides with that spot kept
out on the wire's layer (``flow/eco_reroute.tcl``, listed in
``flow/eco_reroute_nets.txt`` with the reason).

10.5 Clock distribution
-----------------------

The ``clk`` and ``reg_clk`` pins are on the south edge, in the gap between
bank pairs 1 and 2. Each of the 24 macros has its own ``occ_clock_gate`` inside
its SRAM wrapper, enabled in the cycles in which that macro is read, written or
swept, so the clock power of the macros follows their use (section 12). The
registers of each enable group have a gate of their own, 61 in all. In
``shift`` mode the gates are open.

The trees are built by the flow's clock-tree builder from the pins, with the
scripts ``cts.tcl``, ``post_cts.tcl`` and ``clock_balance.tcl`` of the flow
around it, in the following order.

1. Wires are estimated on M5 (19 Ω/µm) and routed on M4 to M7, with BUFx4,
   BUFx8 and BUFx12 in LVT. Leaf clusters hold up to 16 registers within
   25 µm.
2. Each macro's gate is placed on the macro clock pin and drives it through one
   BUFx8, so that the enable and not the gated clock crosses the channel.
3. Legalization keeps every cell out of a region whose group it is not in, so
   it moves the buffers that the builder put among the crossbar slot
   registers out of the crossbar region, and the slot registers would clock
   last. A tree buffer or gate whose loads all belong to one group therefore
   joins that group, from the leaves up, at the centre of its loads.
4. The builder balances the inputs of all gates. It then delays the macro gates,
   whose branch is one buffer deep, to match the register gates, which would
   clock each SRAM after the registers that drive its address and data. Each
   macro gate is therefore taken one buffer up the tree after the build.
5. A register gate whose registers arrive more than 40 ps after the mean at SS
   is taken one buffer up, provided its enable keeps 60 ps of slack, because
   the builder does not balance the branches behind the gates.
6. A register gate whose port registers arrive on average more than 20 ps
   before the mean at SS gets up to four BUFx4 ahead of its clock pin, until
   that average is within 20 ps. The builder clocked the gate of the low bits
   of cluster-in entry 0 (182 port registers within 17 ps of each other)
   58 ps early, so the whole group missed the port limit below.
7. Long leaf nets get repeaters every 60 µm, and a tree buffer whose loads see
   more than 50 ps of slew at SS is upsized.
8. Two kinds of register fall outside the builder's balance, and the spread
   target below is held by moving them. A few registers of a gate's group lie
   on the far side of the crossbar region from the rest; the builder hangs
   them on leaves of the near side, and the repeaters of step 7 on those
   leaf nets are stages that it did not balance. A new repeater whose
   registers arrive more than 40 ps after the mean at SS is driven from the
   net above its leaf buffer, up to two levels, where a buffer drives that
   net. The builder also hangs a lone register on a branch net, one level
   above the leaves; such a register more than 60 ps before the mean gets a
   BUFx4 ahead of its clock pin, up to two. In the release 1.1 run seven
   registers of lane 1's reduction came 60 to 76 ps after the mean behind
   such repeaters, and one crossbar register 77 ps before it, which set the
   spread at 152.5 ps at SS (closure record, section 13).
9. On the routed layout, the ECO stage clocks a register whose setup slack at
   SS stays below its 20 ps margin after sizing, and whose clock arrives at
   least 20 ps before the mean, like the leaf of its own gate or root within
   40 µm whose registers arrive nearest the mean, provided that this gains
   at least 10 ps and that its own outgoing paths and the hold at its data
   input keep the later arrival beyond their margins. The registers that
   choose one leaf get a copy of
   its buffer, driven from the same net, so that the leaf keeps its load;
   each moved register's scan input gets a delay cell, since its chain
   neighbours stay on the old leaves; and hold is repaired again. Sizing
   cannot mend such a path: in closure attempt 9 the verdict writes were
   clocked 31 to 36 ps before the mean on the ungated branch, against
   launch registers of the reduction 31 ps after it behind their gate
   (closure record, section 11).
10. On the routed layout, before its repairs, the ECO stage reads the clock
    pins at TT in a session of its own. Where a leaf's registers or clock
    gates read more than 54 ps, they and every other load of that leaf
    nearer to them than to its buffer get a copy of the buffer, driven from
    the same net and placed at their centre. The 6 ps under the limit below
    cover the reroute that follows. The register-port fix's first routed
    layout hung six bank write-data registers 40 µm from their leaf buffer,
    beside eleven next to it. The buffer's output read 21.5 ps, but the far
    pins read 60.3 to 61.1 ps before the ECO reroute and up to 63.0 ps
    after it, so the wire sets that slew, not the driver.

The targets follow from the timing budget (section 11) and from hold. The budget
counts 30 ps of clock OCV, which with the 5% derates and the common path
removed allows about 300 ps of insertion below the last common buffer. Every
picosecond of skew between two registers is a picosecond of hold on the path
between them, and port registers must stay within 5% of the period (44 ps) of
the mean arrival, because the port budgets count from it.

=================================  ==================  ==================
Figure (register sinks of clk)     SS                  FF
=================================  ==================  ==================
Mean insertion delay               ≤ 400 ps            ≤ 250 ps
Spread, earliest to latest         ≤ 120 ps            ≤ 75 ps
Port registers against the mean    within 44 ps        within 44 ps
SRAM clock pins against the mean   0 to 60 ps early    0 to 40 ps early
Slew at any clock pin              ≤ 60 ps at TT       ≤ 60 ps at TT
=================================  ==================  ==================

The scan chains are ordered clock group by clock group, so that neighbours on a
chain share a gate and the skew between gates does not appear as hold on the
shift path. Hold is repaired after the tree with a 5 ps margin, with the HB
delay cells allowed for that step alone, and the ECO stage repairs what remains
on the extracted layout. That repair chooses its delay cells before their
nets have wires, so after its route the stage extracts the layout again. A
net that then reads more than 300 ps of slew at SS (Liberty allows 320 ps)
gets its driver swapped for the SLVT twin, which has the same outline and
pins, so no wire moves. An endpoint then under 5 ps of hold at FF gets the
RVT twins of the delay cells on its worst path, and then of its other
cells, one a round (``flow/eco_swap.tcl``). A moved clock gate's new leaf
is timed without wire before the reroute: in release 1.1.2's run the
reroute took bank 0's chip enable to -2.9 ps of hold at FF, and two delay
cells swapped to RVT brought it to +5.5 ps.

11 Timing budget
================

A register-to-register path at SS has 889 − 27 (setup uncertainty) − 30 (clock
OCV) − 25 (setup) − 70 (clock to Q of ``SDFHx1``) = 737 ps. The 5% OCV derate
lengthens the data path, so 737 / 1.05 = 702 ps of estimated delay fits. The
main stages are budgeted in the next table, with each margin before and after
the derate.

=============================  =========================================  =========  ========  ======  =============
Stage                          Path                                       Available  Estimate  Margin  After derate
=============================  =========================================  =========  ========  ======  =============
SRAM read (edges 4 to 5)       240 macro + 110 wire + 150 crossbar        807        500       307     294
Issue (edges 2 to 3)           Priority select, 300-bit select per lane   737        450       287     264
Reduction (edges 6, 7)         Two compare-and-select levels of 210       737        420       317     296
Reduction (edge 8)             Two levels and the depth compare           737        ≤ 630     ≥ 107   ≥ 75
=============================  =========================================  =========  ========  ======  =============

The SRAM read path starts at the macro clock, so the macro read takes the
place of the clock to Q, and 889 − 27 − 30 − 25 = 807 ps are available. The
macro takes 218 ps in its Liberty, 240 ps with the 10% derate. The 165 µm
longest read net (section 10.2) takes about 110 ps as buffered wire, and the
crossbar selection and fanout about 150 ps. These take the 5% derate, so
240 + 1.05 × (110 + 150) = 513 ps leaves 294 ps. Counted against the 737 ps
of a flip-flop launch, the stage would still keep 737 − 500 = 237 ps before
the derate and 224 ps after it. The depth compare in the last reduction
cycle is a 16-bit magnitude compare without a select, so it is bounded here
by a third level. The texel mask in the first reduction cycle is one gate
ahead of the first level.

The port budgets count from the mean clock arrival at the port registers and
leave the times in the next table inside the block. In ``shift`` mode every
port has 40% of the 10 ns period.

=============================  ========  ===================  ========================
Interface                      Budget    Inside the block     Arithmetic
=============================  ========  ===================  ========================
Cluster in (both directions)   400 ps    462 ps               889 − 400 − 27
Tile fill (both directions)    490 ps    372 ps               889 − 490 − 27
Verdict out (both directions)  445 ps    417 ps               889 − 445 − 27
Register port                  4 ns      5.973 ns             10,000 − 4,000 − 27
Every port in ``shift``        4 ns      5.973 ns             10,000 − 4,000 − 27
=============================  ========  ===================  ========================

An input therefore has 462 ps from pin to register and a fill input 372 ps,
and a verdict output has 417 ps from register to pin, of which the clock to Q
takes 70 ps. The constraints drive every input with ``BUFx4_ASAP7_75t_L`` and
load every output with 5 fF. Placed timing at SS, with scan, clock gates, OCV
and uncertainty, must be within 5% of the period (44 ps) before routing
starts. SLVT cells are at most 32% of all cells, and LVT is unrestricted. The
block is flat with one level, so timing across a hierarchy does not apply.

12 Power
========

The macro Liberty charges 1.345 pJ on each edge of the macro clock, or
2.69 pJ per cycle, which is 2.69 pJ × 1.125 GHz = 3.0 mW for each macro
clocked every cycle. Sign-off counts this Liberty power and adds the stated
1.2 mW per data bank and 0.3 mW per tag memory at full rate. The full-rate
estimate is given in the next table.

=======================================  ===================  =========
Part                                     Arithmetic           Power
=======================================  ===================  =========
Macro clocks, every cycle                24 × 3.03 mW         72.6 mW
Stated data bank power                   16 × 1.2 mW          19.2 mW
Stated tag memory power                  8 × 0.3 mW           2.4 mW
Standard cells and clock tree            remainder            about 34 mW
Total                                                         about 128 mW
=======================================  ===================  =========

The total is about 3.2 W/mm² over the 0.040 mm² core. The grid is sized for
about 130 mW, the total with every macro clocked every cycle, or 186 mA at
0.70 V, and the static IR drop bound is 3% of 0.70 V, which is 21 mV per rail.
Each macro clock is gated on its accesses, so the drop in operation lies
below this bound. The standard-cell share is an estimate, and sign-off
replaces it with the power measured on the activity of the workload run.

13 Size
=======

FOOTPRINT_TEXELS is 4 or 3, whichever gives a cell count at the first
synthesis nearer 50,000 cells. Values 2 and 3 build the same hardware
(2 by 2 quads), and 2 culls at coarser levels, so 2 is not used. The count and
the value chosen are recorded in the runs record of the first synthesis, and
STATUS reports the value built. At F = 4 the crossbar (18 slots of 64 bits
from 16 banks, about 11,000 cells) and the issue queue and arbiter (about
9,000) dominate, and the estimate with scan, clock gates and repair is 45,000
to 55,000 cells with about 7,000 flip-flops. At F = 3 the crossbar and
reductions shrink to 8 slots and 16 texels. The predicted rate for the chosen
value (section 15) replaces the planned one, and the target of 1.6 clusters
per cycle stands.

14 Workload
===========

The workload gives the sustained-rate figure and the activity for power. It
was fixed before the RTL was measured and is not tuned to the target.

* The screen region is 2048 by 1024 level-0 texels, with BASE_LEVEL 0 and both
  cull and count enabled.
* Clusters come in meshes of 32, in mesh order. Each mesh starts at an anchor
  uniform over the region. The first box centre is the anchor, and each later
  centre is the previous one plus a step uniform in −8 to +8 texels in x and
  in y, clamped to the region.
* Each box has a half-width and a half-height each uniform in 2 to 16 texels,
  so boxes are 4 to 32 texels wide. A box spans centre − half-size to
  centre + half-size − 1 on each axis, clipped to the region. The depth is
  uniform over 16 bits, and IDs count up.
* The pyramid builder pushes one tile every 32 cycles, as four beats on
  consecutive cycles when they are accepted. The tile is the one under the
  midpoint of the latest accepted box, at the level of that cluster. No tile
  is filled beforehand.
* ``cin_valid`` is 2'b11 in every cycle and ``vout_ready`` is 1.
* The window is the 4,000 cycles after the first 1,000, which let the cache
  fill. The rate is the number of clusters accepted in the window over 4,000.

The box sizes follow from meshlets of 64 to 128 triangles, which cover a few
to a few tens of pixels at 1080p, and the region has about the area of a
1080p screen. The meshlets of one mesh are emitted in mesh order, so
neighbours overlap or abut, and the step of at most 8 texels is about half an
average box. One tile every 32 cycles puts a fill beat in 12.5% of cycles. A
1080p pyramid has about 43,000 tiles, refreshed once per frame of about
18 million cycles, which is 172,000 beats or about 1% of cycles, so the
workload covers bursts of the builder well above its average.

15 Throughput
=============

Lane 0 issues in every cycle in which a fill beat does not block it, so the
rate is 1 plus the share of cycles in which lane 1 finds a partner, less the
cycles lost to fill beats. The predicted cases are listed in the next table.
The predicted rate of each case is given by the reference model (``model/``)
in its run record.

====  ====================  ===========================================
F     Fill rate             Case
====  ====================  ===========================================
4     one tile per 32       Workload (section 14)
4     none                  Workload without fills
4     one tile per 16       Workload with twice the fills
4     one tile per 8        Workload with four times the fills
3     one tile per 32       Workload (section 14)
3     none                  Workload without fills
3     one tile per 16       Workload with twice the fills
3     one tile per 8        Workload with four times the fills
====  ====================  ===========================================

The target is at least 1.6 clusters per cycle on the workload at the chosen
FOOTPRINT_TEXELS. The testbench measures it on the RTL in the run
``+test=workload`` and reports it as ``FIGURE clusters_per_cycle``.
