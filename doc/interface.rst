..
   ===========================================================================
   interface.rst  Yoakum-OCC ports, registers and ordering rules
   ===========================================================================

====================
Yoakum-OCC Interface
====================

1 Ports
=======

The ports of ``occ`` are listed in the next table. Signals are active high
unless their name ends in ``_n``. The function, pipeline, resets and timing
are specified in the Yoakum-OCC Specification.

================  =====  =====  ===========  ====================================================
Name              Dir    Width  Clock        Description
================  =====  =====  ===========  ====================================================
``clk``           in     1                   Core clock, 0.889 ns
``rst_n``         in     1      async        Core reset
``reg_clk``       in     1                   Register clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``     in     1      async        Register-port reset
``cin_valid``     in     2      ``clk``      Slot valid, bit 1 only with bit 0
``cin_ready``     out    1      ``clk``      Block takes a cluster beat, from a flip-flop
``cin_data``      in     176    ``clk``      Slot s in bits 88s+87 to 88s (section 2.1)
``vout_valid``    out    2      ``clk``      Slot valid, bit 1 only with bit 0
``vout_ready``    in     1      ``clk``      Receiver takes a verdict beat
``vout_data``     out    36     ``clk``      Slot s in bits 18s+17 to 18s (section 2.2)
``fill_valid``    in     1      ``clk``      Fill beat offered
``fill_ready``    out    1      ``clk``      Block takes a fill beat, from a flip-flop
``fill_data``     in     256    ``clk``      Quad column j in bits 64j+63 to 64j (section 2.3)
``fill_addr``     in     26     ``clk``      Tile address (section 2.3)
``fill_beat``     in     2      ``clk``      Quad row of the tile carried by this beat
``reg_req``       in     1      ``reg_clk``  Four-phase request
``reg_we``        in     1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``      in     8      ``reg_clk``  Byte address
``reg_wdata``     in     32     ``reg_clk``  Write data
``reg_ack``       out    1      ``reg_clk``  Four-phase acknowledge, from a flip-flop
``reg_rdata``     out    32     ``reg_clk``  Read data, valid while ``reg_ack`` is high
``scan_en``       in     1                   Scan shift enable, 0 in functional mode
``scan_in``       in     8                   Chain inputs, connected at scan insertion
``scan_out``      out    8                   Chain outputs, 0 in RTL
================  =====  =====  ===========  ====================================================

2 Formats
=========

2.1 Cluster
-----------

A cluster occupies 88 bits of ``cin_data`` as in the next table. Bounds are
inclusive, in level-0 texels, and a larger depth is farther.

=======  =========  =====================
Bits     Field      Format
=======  =========  =====================
13:0     xmin       14-bit unsigned
27:14    ymin       14-bit unsigned
41:28    xmax       14-bit unsigned
55:42    ymax       14-bit unsigned
71:56    depth      16-bit unorm, nearest
87:72    id         16 bits
=======  =========  =====================

2.2 Verdict
-----------

A verdict occupies 18 bits of ``vout_data`` as in the next table.

=======  =========  =================================================
Bits     Field      Meaning
=======  =========  =================================================
15:0     id         ID of the cluster
16       culled     Cluster is hidden
17       hit        Every tile under the footprint is resident
=======  =========  =================================================

2.3 Tile fill
-------------

The tile address on ``fill_addr`` is laid out as in the next table.

=======  =========
Bits     Field
=======  =========
25:22    level
21:11    ty
10:0     tx
=======  =========

Within a quad, texel (x, y) is in bits 16(2y + x) + 15 to 16(2y + x), so
texel (0,0) is in bits 15:0, (1,0) in 31:16, (0,1) in 47:32 and (1,1) in
63:48. Texel (u, v) of a tile, with u and v from 0 to 7, is therefore carried
by beat v >> 1 in ``fill_data`` bits 64(u >> 1) + 16(2(v & 1) + (u & 1)) + 15
down to the same index less 15. It is texel (8tx + u, 8ty + v) of level
``level``.

3 Handshakes
============

Cluster in
    A beat transfers at a rising edge of ``clk`` at which ``cin_valid[0]`` and
    ``cin_ready`` are high. ``cin_valid`` = 2'b10 is not a transfer and is
    ignored. Slot 0 is older than slot 1, and clusters are numbered in
    acceptance order.

Verdict out
    A beat transfers at a rising edge of ``clk`` at which ``vout_valid[0]`` and
    ``vout_ready`` are high. Verdicts leave in acceptance order, slot 0 before
    slot 1, and the next beat continues the order. While ``vout_valid[0]`` is
    high and ``vout_ready`` is low, ``vout_valid`` and ``vout_data`` hold,
    except in reset.

Tile fill
    A beat transfers at a rising edge of ``clk`` at which ``fill_valid`` and
    ``fill_ready`` are high. ``fill_ready`` is low during a sweep and can also
    be low while two accepted beats wait to be written.

Register port
    The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
    ``reg_wdata`` stable and keeps them stable while ``reg_req`` is high. The
    block raises ``reg_ack`` when the access is done, and for a read
    ``reg_rdata`` is valid while ``reg_ack`` is high. The host then drops
    ``reg_req``, and the block drops ``reg_ack``. The host raises ``reg_req``
    again only after it has seen ``reg_ack`` low. While ``reg_ack`` is high
    for a write, ``reg_rdata`` shows the data of the last read, which it holds
    until the next read completes. After power-up or a register-port reset,
    ``reg_rdata`` is undefined until a read completes.

    With ``reg_clk`` at 10 ns, ``clk`` at 0.889 ns and both resets released,
    ``reg_ack`` rises at the fourth ``reg_clk`` edge after the first edge that
    samples ``reg_req`` high, also for an access whose ``reg_req`` rises in
    the ``reg_clk`` cycle right after ``reg_ack`` falls. Counting the first
    ``reg_clk`` edge that samples both reset inputs high as edge 1, this
    holds for an access first sampled at edge 9 or later, and an earlier
    access is acknowledged by edge 13 (one edge later if a synchronizer
    resolves late). ``scripts/reg_release.py`` measures both edges on the
    netlist.

4 Registers
===========

The registers are listed in the next table. Addresses are byte addresses with
a full 8-bit decode, and every register is 32 bits. Other addresses read 0,
and writes to them are ignored, as are writes to read-only registers. Reserved
bits read 0. The registers are in the core and are reset by ``rst_n`` only.

=======  ==============  =====  ================  ======  ===============  ==============================================
Address  Register        Bits   Field             Access  Reset            Description
=======  ==============  =====  ================  ======  ===============  ==============================================
0x00     CONTROL         0      cull_enable       RW      0                Culling allowed
0x00     CONTROL         1      count_enable      RW      0                Counters count
0x00     CONTROL         2      invalidate        W       0                Writing 1 starts a sweep, reads 0
0x04     STATUS          0      sweep_active      RO      1                Tag sweep running
0x04     STATUS          1      fill_in_progress  RO      0                A tile is in progress
0x04     STATUS          11:8   footprint_texels  RO      F                FOOTPRINT_TEXELS as built
0x08     BASE_LEVEL      3:0    base_level        RW      0                Finest pyramid level used for lookups
0x0C     MISS_COUNT      31:0   count             RW      0                Clusters with a valid box and ``hit`` = 0
0x10     CULL_COUNT      31:0   count             RW      0                Clusters with ``culled`` = 1
0x14     CONFLICT_COUNT  31:0   count             RW      0                Conflict cycles
0x18     ID              31:0   id                RO      0x0CC10001       Block identification
=======  ==============  =====  ================  ======  ===============  ==============================================

The reset value of ``sweep_active`` holds for the sweep after a core reset,
which ends 64 cycles after the reset. The counters count only while
``count_enable`` is 1, wrap at 2^32, and load the written value on a write.
They count verdicts one core cycle after they are formed, ahead of the
reorder buffer, so their values are exact once traffic has drained. A conflict cycle is a core cycle,
outside a sweep, in which fewer clusters issue than the smaller of 2 and the
number of footprinted clusters waiting in the issue queue. A write of
``cull_enable`` or ``base_level`` applies to clusters accepted after it takes
effect (section 5.5).

5 Ordering on one address or resource
=====================================

A cluster reads all its tag and bank memories at one edge between its
acceptance and its verdict, so its verdict is that of one state of the cache.
A check of a verdict accepts the state at any edge in that span. The cases in
which requests meet on one address or resource follow.

5.1 Two lanes on one bank
-------------------------

Two clusters that need one bank at the same slot share the read and can issue
together. Two clusters that need one bank at different slots conflict, and
the younger waits for a later cycle, while a still younger cluster in the
window of four can issue past it. In both cases the verdicts are correct and
leave in acceptance order. A conflict is seen at the ports only as a lower
rate and in CONFLICT_COUNT.

5.2 A fill and a read on one slot
---------------------------------

A fill beat and a cluster that need the same bank or tag memory never use it
at the same edge. The fill beat wins its banks and tag memories, except that
the oldest cluster wins after it has lost to fill beats in four consecutive
cycles as the oldest cluster in the issue queue. A cluster that reads the
slot of a tile being filled sees the whole old tile, a miss, or the whole
new tile, never a mix.

5.3 Refill of a resident tile
-----------------------------

Beat 0 of a refill writes the tag invalid at the edge at which it writes its
data. Lookups of the tile miss from that edge until the edge at which beat 3
writes the tag valid, and see the whole new tile from then on. A second
complete fill of the same tile behaves in the same way.

5.4 Out-of-order, repeated and abandoned fills
----------------------------------------------

The beat rule is given in the Yoakum-OCC Specification, section 4.2. Its
outcomes at the ports are these:

* A beat out of order (for example 0, 2) writes its data and the tag of its
  slot invalid and ends the tile. Later beats of that tile are out of sequence
  as well, so the tile misses until it is sent again from beat 0.
* A repeated beat 0 starts the tile again, and the tile becomes valid after
  beats 1, 2 and 3 follow. Any other repeated beat (for example 0, 1, 1) is
  out of sequence.
* A beat of another tile abandons the tile in progress, whose tag stays
  invalid. If that beat is a beat 0 it starts its own tile, and otherwise it
  is out of sequence.
* A beat out of sequence invalidates whatever tile its slot holds, even one of
  another address.
* A core reset or a sweep ends the tile in progress, so its remaining beats
  are out of sequence.

5.5 Register writes in traffic
------------------------------

A write takes effect at one core edge between the rise of ``reg_req`` and the
rise of ``reg_ack``. ``cull_enable`` and ``base_level`` are sampled when a
cluster is accepted. Clusters accepted before ``reg_req`` rises therefore use
the old value, clusters accepted after ``reg_ack`` rises use the new value,
and clusters accepted in between use either, with every cluster after the
first one to use the new value using it as well. A write of ``count_enable``
applies in the same way to verdicts formed before and after it takes effect.
A write of a counter loads it at that edge, so events formed before it are
overwritten and later ones are added, and the order between a write and
concurrent counting is free within that span. A read returns the value at one
core edge within the same span.

5.6 Invalidate command in traffic
---------------------------------

The sweep starts at one core edge between the rise of ``reg_req`` and the
rise of ``reg_ack``, and ends the tile in progress. Clusters issued before it
starts read the old cache. Clusters not yet issued when it starts wait and
read the cache after it, so they miss unless their tiles have been filled
again since. ``cin_ready`` and ``fill_ready`` are low during every sweep,
including one restarted by a second command. A fill beat accepted at the
edge at which the sweep starts, or still waiting in the fill buffer then, is
written after the sweep, so a beat 0 among them starts a new tile. A second
command during a sweep restarts it, and the sweep then ends 64 cycles after
the restart. ``sweep_active`` in STATUS shows whether a sweep is
running.

5.7 Output beat grouping
------------------------

How verdicts are grouped into output beats, one or two per beat, is free and
need not match the input beats. Only the order of verdicts is specified.

5.8 Fill write timing
---------------------

A fill beat accepted at edge E reaches the memories at one of the edges E + 2
to E + 6, and at E + 2 at the earliest. A cluster whose lookup falls in that
span can see the cache before or after the beat.

6 Resets at the ports
=====================

The reset structure and the minimum length of each reset are given in the
Yoakum-OCC Specification, section 7. No port accepts a transfer while the
logic behind it is in reset. Clusters accepted before the core enters reset
get no verdict, and fill beats accepted before it may or may not have been
written, which is harmless because the tags are swept after the reset.

6.1 Core reset and the register port
------------------------------------

The register side keeps each access until its acknowledge has been delivered,
that is until it sees ``reg_req`` low while ``reg_ack`` is high. If it sees
the core reset first, it drops its request to the core, keeps the access and
carries it out again once the core is out of reset, so the access takes
effect once after the reset. A write caught by a core reset therefore
survives it, and a read returns the value after the reset. ``reg_ack`` then
rises for the repeated access only if the host has held ``reg_req`` high
throughout. If the host has dropped ``reg_req`` at any point, the repeat is
not acknowledged, and a request that the host raises meanwhile is taken as a
new access after it.

A write whose acknowledge is delivered less than 3 ``reg_clk`` periods after
``rst_n`` falls can still be cleared by that reset, because the register side
needs that long to see the reset. An access started in the first ``reg_clk``
cycle after ``reg_rst_n`` rises completes after the core is out of reset.

6.2 Register-port reset
-----------------------

A register-port reset clears the register side, which then holds no access,
and ``reg_ack`` is low. An access caught by a register-port reset may or may
not take effect. The core, its registers and its traffic are not affected.

7 Integration notes
===================

* Both resets must be asserted, overlapping and each for at least its minimum
  length, after scan shift and before functional operation. Every lookup then
  misses until tiles are filled.
* Each reset must last at least its minimum length, with both clocks running
  (Yoakum-OCC Specification, section 7). The resets can be released in either
  order.
* The host must keep ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while
  ``reg_req`` is high, and must not raise ``reg_req`` until it has seen
  ``reg_ack`` low.
* ``cin_ready`` and ``fill_ready`` stay low after a core reset until the sweep
  ends, so a sender must not assume a fixed time from reset to ready.
* Verdicts must be matched to clusters by order or ID, never by beat.
* A tile becomes resident only when its beats 0, 1, 2 and 3 arrive in that
  order with no other fill beat in between.
