..
   ===========================================================================
   integration.rst  Yoakum-OCC integration notes for the chip
   ===========================================================================

=============================
Yoakum-OCC Integration Notes
=============================

Yoakum-OCC (``occ``) is a flat ASAP7 block that culls hidden clusters for one
geometry engine at 1.125 GHz. The chip places eight copies, one per geometry
engine, and reads each copy through the abstract, the timing models at SS, TT
and FF, the netlist and the parasitics of the routed block. Ports, formats and
registers are specified in the Yoakum-OCC Interface, and the function, clocks,
resets and budgets in the Yoakum-OCC Specification.

The measured figures in these notes come from the routed database of
release 1.1.2 (record of release 1.1.2), the layout of the register-port
fix, built with the packed floorplan of the specification, section 10.2,
and the clock tree of section 10.5, by the clean sign-off run of commit
49992e1. The generated tables name the run in their own text, and every
other figure from it is marked "release 1.1.2". The notes of release 1.0
(commit 3ae55bf), release 1.1 (commit 013365c) and release 1.1.1 (commit
ef284ac) are those of their commits. Section 11 lists what changes for
the chip from release 1.0, 1.1 and 1.1.1.

1 Outline and placement
=======================

The outline was fixed at RTL freeze and is the same in every run. Its
figures are given in the next table.

===========================  ==============================================
Item                         Value
===========================  ==============================================
Outline                      246.402 by 176.040 µm, 43,376.6 µm²
Core                         240.354 by 171.720 µm, from (3.024, 2.160) µm
Eight copies                 347,012.9 µm² of outline
Abstract                     ``CLASS BLOCK``, ``SYMMETRY X Y``
Signal layers of the block   M2 to M7
Power layers of the block    M1, M2 and M5 to M9, pins on M9
Abstract obstructions        M1 to M6 over the whole outline, M7 to M9 as
                             drawn, reserved M7 stripes open
===========================  ==============================================

The pins of each interface lie on one edge. The next table gives the edge of
each interface in every orientation that the abstract allows.

===========  ===========  ============  ============  =========================  ===========
Orientation  Cluster in   Verdict out   Tile fill     Register port, scan,       Reserved M7
             (``cin_*``)  (``vout_*``)  (``fill_*``)  clocks and resets          stripes
===========  ===========  ============  ============  =========================  ===========
R0           west         east          north         south                      as drawn
MX           west         east          south         north                      as drawn
MY           east         west          north         south                      moved east
R180         east         west          south         north                      moved east
===========  ===========  ============  ============  =========================  ===========

The reserved stripes run over the whole height of the block, so a flip about
the x axis leaves them in place. They are not symmetric about the centre line
of the block. The first stripe starts 5.056 µm from the west edge and the last
ends 5.858 µm from the east edge, so a flip about the y axis moves every
stripe 0.802 µm east (section 6, release 1.1.1). That is 12.5 M7 pitches,
so the stripes of a flipped copy lie neither on those of an unflipped copy
nor on the same tracks. The copies of a column that carry the same
vertical top-level buses must therefore keep one orientation about the y
axis (R0 and MX, or MY and R180) and the same x.

The block uses the platform's M7 tracks, at 0.016 µm plus multiples of the
0.064 µm pitch from its west edge. With the same tracks at the chip, an
unflipped copy placed at an x that is a multiple of 0.064 µm has each stripe
over exactly 32 chip tracks. The outline is not a whole number of pitches
wide, so a copy flipped about the y axis needs an x of 0.030 µm plus a
multiple of 0.064 µm for the same.

The IR drop of section 7 assumes bumps at fixed places over the block. Each
copy must be placed so that the bumps of the chip lie over its feed points,
mirrored with the copy, or the drop of that copy must be analysed again with
the bumps that it gets.

2 Clocks
========

The block has two clock pins on the south edge. The clocks are listed in the
next table.

===========  ==============  ===========  ===============================================
Pin          Period, func    Period,      Relation
                             shift
===========  ==============  ===========  ===============================================
``clk``      0.889 ns        10 ns        Core clock of all datapath logic
``reg_clk``  10 ns           10 ns        Register port, asynchronous to ``clk`` in func,
                                          in phase with it in shift
===========  ==============  ===========  ===============================================

Every path between the two clocks inside the block is bounded to one core
period by the block's own constraints and has no hold check, so the chip
times no path between them through the block.

.. include:: integration_figures.rst
   :start-after: .. figures: pins
   :end-before: .. figures: end

.. include:: integration_figures.rst
   :start-after: .. figures: insertion
   :end-before: .. figures: end

The port budgets of section 4 count from the mean arrival at the registers.
The chip's tree must therefore reach the clock pin of each copy earlier than
its own registers by that mean, at each corner, so that the registers of the
block and of the chip are clocked together. The mean of ``clk`` changes by
141.5 ps between SS and FF (release 1.1.2), so a tree balanced at one
corner must be checked at the others. The macro rows are given for
completeness, because the block's own tree serves the SRAMs. The timing
models of the block carry the insertion delay of each clock pin as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

3 Resets
========

Both resets are asynchronous inputs, active low. Each enters through a
two-flip-flop synchronizer on its own clock and a reset register, and the
logic takes the registered reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. Assertion and release are both
synchronized, so both clocks must run while a reset is low. The resets are
listed in the next table (Yoakum-OCC Specification, section 7).

===============  =============  ======================================  =============================================
Reset            Clock          Minimum low time                        Clears
===============  =============  ======================================  =============================================
``rst_n``        ``clk``, and   40 ns (4 ``reg_clk`` periods), both     Pipeline, queues, reorder buffer, tile in
                 ``reg_clk``    clocks running                          progress, CONTROL, BASE_LEVEL and counters,
                 on the                                                 and starts the tag sweep
                 register side
``reg_rst_n``    ``reg_clk``    40 ns (4 ``reg_clk`` periods), both     The register side and any access that it holds
                                clocks running
===============  =============  ======================================  =============================================

The handshake outputs (``cin_ready``, ``fill_ready``, ``vout_valid`` and
``reg_ack``) fall at the third rising edge of their clock after the reset
input falls, or the fourth if the first synchronizer flip-flop resolves late.
The resets can be released in either order. After a core reset,
``cin_ready`` and ``fill_ready`` stay low until the sweep of all tags ends
64 ``clk`` cycles later, so a sender must wait for ready and not count on a
fixed time. CONTROL resets to 0, so culling and counting stay off until
software enables them. The path from each reset pin to its synchronizer is
bounded to one core period inside the block and has no hold check, so the
chip's reset nets need no timing against either clock.

The sequence after scan shift is as follows (Yoakum-OCC Interface,
section 7).

1. Drive ``scan_en`` low and keep it low. The logic takes the reset through
   the functional input of its scan flip-flops, so a reset does not reach
   the logic while ``scan_en`` is high.
2. With both clocks running, assert ``rst_n`` and ``reg_rst_n`` so that they
   overlap, each low for at least 40 ns.
3. Release both, in either order.
4. Wait for ``cin_ready`` and ``fill_ready``, which rise when the tag sweep
   ends. Every lookup then misses until tiles are filled.
5. Write CONTROL and BASE_LEVEL for functional operation.

4 Port budgets
==============

Each budget applies to both directions of its interface and counts from the
mean clock arrival at the block's registers (section 2). The constraints drive
every input with ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF. The
budgets and the time that they leave inside the block are given in the next
table (Yoakum-OCC Specification, section 11).

============================================  ===========  ==============  ================
Interface                                     Clock        Budget outside  Inside the block
============================================  ===========  ==============  ================
Cluster in (``cin_*``)                        ``clk``      400 ps          462 ps
Tile fill (``fill_*``)                        ``clk``      490 ps          372 ps
Verdict out (``vout_*``)                      ``clk``      445 ps          417 ps
Register port (``reg_*``)                     ``reg_clk``  4 ns            5.973 ns
Scan chains 0 to 6 and ``scan_en``, func      ``clk``      355.6 ps (40%)  506.4 ps
Scan chain 7, func                            ``reg_clk``  4 ns            5.973 ns
Every port in shift                           both         4 ns (40%)      5.973 ns
============================================  ===========  ==============  ================

The measured slack below is time that the block leaves unused within its
own part of the period. The chip must meet the budgets outside the block
whatever this slack is.

.. include:: integration_figures.rst
   :start-after: .. figures: slack
   :end-before: .. figures: end

``scan_en`` is held at 0 in func mode, so its paths and those through the
gates ahead of ``scan_out`` are not timed in that mode. Section 8 gives the
scan ports in shift mode.

The timing models (``views/occ_*.lib``) carry no derate: they are written
without sign-off's 5% on-chip-variation derates and the 10% SRAM derate.
The chip must apply its own derate to their arcs or add the margins of the
next table, by which the models read better than the signed-off block over
all ports, in ps (the port in brackets; runs/views.rst, section 6). This
matters most for hold at the block's outputs.

.. include:: ../runs/views_tables.rst
   :start-after: .. margins: start
   :end-before: .. margins: end

5 Hold margin for flat timing
=============================

The port hold checks take an external minimum delay of 0 ps from the mean
clock arrival. The slack of an input is therefore how much earlier than that
the chip's data may reach the pin, and the slack of an output is how much
hold the chip's capturing path may still need.

.. include:: integration_figures.rst
   :start-after: .. figures: hold
   :end-before: .. figures: end

Flat timing at the top can read hold inside a block a few ps worse than the
block timed alone. The block's own worst hold at FF is +5.5 ps (release 1.1.2),
from an issue register to the chip enable of data bank 0; the hold of the
paths into the SRAM pins rests on the typical-only SRAM view (section 9).
The ECO stage repairs hold to a 10 ps margin on the block's own extraction
before its reroute and to 5 ps after it, and sign-off reads 5.5 ps, which
is the margin left for the difference of flat timing. The timing models hold no path inside
the block, so the chip must time the eight copies flat at FF, from the
block's netlist and its parasitics, to see hold inside them.

6 Reserved M7 stripes
=====================

One third of the M7 tracks over the block is kept for the chip's buses, as
vertical stripes over the whole height of the block. The block has no wire of
its own in a stripe, which the project's M7 reservation check confirms on
every routed database, and the abstract leaves the stripes open.

.. include:: integration_figures.rst
   :start-after: .. figures: stripes
   :end-before: .. figures: end

Copies under the same buses keep one orientation about the y axis (section 1).

7 Power
=======

7.1 Supply pins
---------------

The block has one supply, nominally 0.70 V, and one ground, with pins on M9
only. The chip's grid joins them there.

.. include:: integration_figures.rst
   :start-after: .. figures: power
   :end-before: .. figures: end

7.2 Feed points
---------------

Sign-off feeds each rail at the power sources of the block's sign-off
configuration, 63 points on ``VDD`` and 45 on ``VSS``, all on the M9 straps.
They stand for bumps of 16 µm on a 50 µm pitch for each rail, ``VDD`` in five
columns and ``VSS`` in four between them, in three rows about the centre of
the block. Each bump feeds the M9 straps of its rail beneath it at three
heights 6 µm apart. The chip must feed every copy at least at these points
(section 1).

7.3 IR drop
-----------

In a hierarchy the drops of the levels add, so the 3% bound of each rail
(21 mV at 0.70 V) is divided between the block and the chip. Sign-off measures
the block's own static drop with ideal supplies at the feed points, at the
power of the workload run at TT, which includes the stated macro powers. The
next table gives the drop of release 1.1.2 and of run6 after ECO round 2, which had
the M5 and M6 straps on a 5.4 µm pitch.

=====  ==========  ==============================  ================  ==================
Rail   Bound       Block's drop,                   Block's drop,     Left to the chip,
                   release 1.1.2                   run6 ECO round 2  release 1.1.2
=====  ==========  ==============================  ================  ==================
VDD    3%, 21 mV   1.21%, 8.5 mV                   1.70%, 11.9 mV    1.79%, 12.5 mV
VSS    3%, 21 mV   1.86%, 13.0 mV                  2.36%, 16.5 mV    1.14%, 8.0 mV
=====  ==========  ==============================  ================  ==================

The chip's bumps and grid down to the feed points of each copy may drop at
most the bound less the block's drop in this table. The power of release 1.1.2
on the workload was 82.5 mW at TT, against about 128 mW with every macro
clocked every cycle (section 9), so the drop at full rate is larger than in
the table. The own estimate at full rate reads 19.5 mV on VSS and 16.2 mV on
VDD at the floorplan.

8 Scan
======

Scan is full, in eight chains. Chains 0 to 6 are clocked by ``clk`` and
chain 7, which holds the ``reg_clk`` flip-flops, by ``reg_clk``. The reset
synchronizer flip-flops are outside the chains.

.. include:: integration_figures.rst
   :start-after: .. figures: scan
   :end-before: .. figures: end

In shift mode ``scan_en`` is 1 and the tester drives both clocks in phase at
100 MHz. Every clock gate is open through its test enable, and the SRAM
wrappers hold chip enable and write enable low, so shift data never reaches
the memories. Every scan port is timed against 40% of the 10 ns period from
the mean clock arrival, chain 7 against ``reg_clk`` and the others against
``clk``. No chain crosses between the clocks. The scan flip-flops (``SDFH``)
have only an inverted output, so the data is inverted at every flip-flop
along a chain. Each chain output passes an AND with ``scan_en``,
so ``scan_out`` is low in functional mode. The shifted state is arbitrary,
and functional operation after scan starts with the sequence of section 3.

9 Power estimates and typical-only SRAM views
=============================================

The SRAM macros have a typical Liberty view only, which serves every corner.
The full-rate power of one copy is estimated in the next table (Yoakum-OCC
Specification, section 12). The macro Liberty charges 1.345 pJ on each edge
of the macro clock, and each macro clock is gated on the accesses of its
macro.

=======================================  ===================  =============
Part                                     Arithmetic           Power
=======================================  ===================  =============
Macro clocks, every cycle                24 × 3.03 mW         72.6 mW
Stated data bank power                   16 × 1.2 mW          19.2 mW
Stated tag memory power                  8 × 0.3 mW           2.4 mW
Standard cells and clock tree            remainder            about 34 mW
Total                                                         about 128 mW
=======================================  ===================  =============

Eight copies therefore take about 1.0 W at full rate. On the workload,
release 1.1.2 drew 82.5 mW at TT, of which 51.9 mW were in the macros, or about
0.66 W for eight copies.

The figures that rest on the typical-only SRAM views are estimates. They are
listed in the next table.

==========================================  =================================================
Figure                                      Why it is an estimate
==========================================  =================================================
Setup and hold of every path that starts    The SRAM delays and checks are typical at every
or ends at an SRAM, at every corner         corner, with a 10% derate in the constraints
Hold of the paths into the SRAM pins at FF  The SRAM hold checks are typical at every
(section 5)                                 corner
Macro power, full rate and workload         Liberty's typical clock energy and leakage, and
                                            the stated 1.2 mW and 0.3 mW
IR drop (section 7.3)                       It rests on the macro power
==========================================  =================================================

10 Measured figures
===================

The tables of sections 2 and 4 to 8 are generated from a routed database by
``scripts/integration_figures.tcl``, one OpenROAD session for each corner,
because with several corners in one session the latencies of one corner
enter the checks of another. The sessions can run in any order, one after
another, and each writes the whole file again with the figures of the
others. For the final run they are, from the root of the checkout::

    for corner in SS TT FF; do
      FLOW_HOME=/opt/orfs/flow CORNER=$corner \
      STAGE_DB=build/flow/results/asap7/occ/eco/6_final.odb \
      SPEF=build/flow/results/asap7/occ/eco/6_final.spef \
      FLOW_VARS=build/flow/objects/asap7/occ/base/vars.tcl \
      SCAN_CHAINS=build/flow/reports/asap7/occ/base/scan_chains.txt \
      RUN_LABEL="the final run" OUT=doc/integration_figures.rst \
        openroad -exit -no_init -threads 3 scripts/integration_figures.tcl
    done

The three sessions take about three minutes together. The script fails when
a database, SPEF or constraint file cannot be read, when the SPEF leaves a
loaded net without parasitics, when the chain report disagrees with the
chains traced in the database, or when a table would be empty. Figures
quoted in the text of these notes and marked with their run are then
replaced by hand, as is the final drop of section 7.3.

11 Changes from release 1.0, 1.1 and 1.1.1
==========================================

Release 1.1 changed the floorplan and nothing else of what the
chip sees: the RTL, the ports, the outline, the supply pins, the reserved M7
stripes and the constraints are those of release 1.0. Release 1.1.1 keeps
the floorplan, placement and pins of release 1.1 and changes its clock tree
(specification, section 10.5, step 8) and the last route of its ECO stage
(section 10.4), so its wires, abstract obstructions, timing models,
netlist and parasitics differ from those of 1.1. A chip that placed
release 1.0 or 1.1 must take the new abstract, timing models, netlist and
parasitics together, and check the three changes below. Release 1.1.2
changes the RTL of the register port (section 11.4) and was built anew
from it, so its cells, tree, wires, abstract obstructions, timing models,
netlist and parasitics differ from those of 1.1.1, while its outline,
pins, supply pins, reserved stripes and constraints are those of 1.1.1.
The release 1.0 figures are those of its release run (closure attempt 5,
which repeated attempt 4), and those of the later releases those of
their release runs.

11.1 Pin positions
------------------

The bank pairs are packed about the centre of the block, so the north-edge
pins of the tile fill interface, which enter above the bank channels, move
with them, and the south-edge pins move with the centre gap. The fill
control pins sit beside the fill logic. The west and east edges do not
change. Every pin keeps its edge, layer and order along its edge
(``doc/pin_order.rst`` gives each pin). The spans are given in the next
table, as x in µm from the west edge of the block, from the pin order of
each run.

=====================  ======  ====  ===================  ===================
Interface              Edge    Pins  Release 1.0          Release 1.1 to 1.1.2
=====================  ======  ====  ===================  ===================
Fill slice 0           north   64    21.804 to 29.676     43.020 to 50.892
Fill control           north   30    50.748 to 65.724     88.476 to 90.924
Fill slice 1           north   64    86.748 to 94.668     91.020 to 96.396
Fill slice 2           north   64    151.740 to 159.612   150.012 to 157.884
Fill slice 3           north   64    216.684 to 224.556   195.468 to 203.340
Scan                   south   17    115.500 to 130.860   117.228 to 129.180
Register port          south   75    116.988 to 129.564   118.332 to 128.172
Clocks and resets      south   4     123.756 to 124.236   123.612 to 123.996
Cluster in             west    179   unchanged            unchanged
Verdict out            east    39    unchanged            unchanged
=====================  ======  ====  ===================  ===================

Fill slice j is ``fill_data[64*j+63:64*j]``; the fill control pins are
``fill_valid``, ``fill_ready``, ``fill_beat[1:0]`` and ``fill_addr[25:0]``.
The north-edge pins now span 160.3 µm instead of 202.8 µm, and the 94 pins
of the fill control and fill slice 1 lie within 7.9 µm, at a mean pitch of
0.085 µm and at least 0.048 µm on M5. The top-level fill bus of each copy
must be routed again to the new spans. The pins of releases 1.1.1 and
1.1.2 are those of release 1.1: the pin sections of the abstracts are the
same text, and so is the pin order.

11.2 Abstract
-------------

The outline, the ``CLASS``, ``SYMMETRY``, the 602 pins (600 signal pins and
the two supplies) with their layers, and the obstructions of M1 to M6, M8
and M9 are unchanged. The M7 obstructions, which are drawn from the block's
own M7 wires and leave the reserved stripes open, grow from 190 to 771
rectangles in release 1.1, to 804 in release 1.1.1 and to 783 in release
1.1.2: the packed floorplan routes more of its long nets on M7 between the
stripes, and each release's route differs from the one before. The chip's own M7 wires over the block must therefore keep to
the reserved stripes, which the abstract leaves open as before.

11.3 Insertion delays
---------------------

The tree of the packed floorplan is longer, so the clock of the registers
arrives later than in release 1.0, as the next table gives, in ps at the
mean over the sinks (section 2 gives the minimum and maximum). The last
two columns are the changes from release 1.0 and from release 1.1.1 to
release 1.1.2.

=============  =========  ======  =======  =======  =======  =======  ========  ========
Clock          Sinks      Corner  1.0      1.1      1.1.1    1.1.2    From 1.0  From 1.1.1
=============  =========  ======  =======  =======  =======  =======  ========  ========
``clk``        registers  SS      321.6    373.0    372.2    353.5    +31.9     -18.7
``clk``        registers  TT      239.1    278.5    277.5    263.1    +24.0     -14.4
``clk``        registers  FF      192.6    225.0    223.9    212.0    +19.4     -11.9
``clk``        macros     SS      317.7    338.1    337.6    344.5    +26.8     +6.9
``clk``        macros     TT      236.8    250.9    250.2    255.1    +18.3     +4.9
``clk``        macros     FF      191.2    201.3    200.5    204.6    +13.4     +4.1
``reg_clk``    registers  SS      130.4    122.8    123.0    122.0    -8.4      -1.0
``reg_clk``    registers  TT      94.9     90.6     90.7     90.0     -4.9      -0.7
``reg_clk``    registers  FF      74.7     72.2     72.3     71.7     -3.0      -0.6
=============  =========  ======  =======  =======  =======  =======  ========  ========

A chip tree balanced to release 1.0 must reach the ``clk`` pin of each
copy 31.9 ps earlier at SS and 19.4 ps earlier at FF than before, and one
balanced to release 1.1.1 18.7 ps later at SS and 11.9 ps later at FF
(to release 1.1, 19.5 and 13.0 ps later), so that the block's registers are clocked with the chip's; the port
budgets of section 4 count from these means. The ``clk`` registers of
release 1.1.2 arrive from 309.0 to 426.9 ps at SS and from 182.9 to
252.1 ps at FF (1.1.1: 308.9 to 417.6 and 188.3 to 250.7 ps). The timing
models carry the new figures in their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs.

11.4 Register port of release 1.1.2
-----------------------------------

Release 1.1.2 changes the RTL of the register port alone (Yoakum-OCC
Specification, section 7): after both resets, with any overlap and either
release order, no access from before them, from power-up or from scan
shift takes effect, and an access raised near a reset release is
acknowledged by ``reg_clk`` edge 13, counting the first edge that samples
both reset inputs high as edge 1 (Yoakum-OCC Interface, section 3). The
ports and the sequence of section 3 are unchanged. Release 1.1.1's register
port lacks the fix, so a chip that placed it must take release 1.1.2's
views together.
