Hand-off views
==============

The chip places eight copies of ``occ`` and reads the block through the
views that ``make views`` writes under ``build/views`` from the routed
database, its GDS and the flow variables. The committed views are those of
the routed database of closure attempt 3 after its ECO stage (commits
0ba7842 to 2a7edf7; runs/closure.rst, section 2.4), written in its work area
by ``make views`` after ``make eco-final``. ``make views-compare`` on that
database, run before ``eco-final`` renamed four clock buffers (names only),
passed at every corner: 1,178 figures a corner, 0 over the tolerance. The
arcs and figures of sections 1 and 3 are still those of closure attempt 2
(commit bbaa37e, before its ECO stage), written with::

    make views views-compare NUM_CORES=4

and have not been rewritten from attempt 3's reports.

Sections 4 and 5 and the figures of section 6 are from the first trial of
the scripts, on run6 after ECO round 2. The abstract, the three models and
the pin order are committed as ``views/`` and ``doc/pin_order.rst``, and
sign-off's rebuilt check compares them with a fresh build (5 of 5 passed on
the closure attempt 3 database, commit 77189e7).

1. Views
--------

The views are listed in the next table.

====================================  =============================================================
File                                  Content
====================================  =============================================================
``occ.gds``                           Copy of the flow's ``6_final.gds``
``occ.lef``                           Abstract, committed as ``views/occ.lef``
``occ_SS.lib`` to ``occ_FF.lib``      Timing model of functional mode at each corner, committed
``occ_SS.spef`` to ``occ_FF.spef``    Parasitics of each corner
``occ.v``, ``occ_pg.v``               Netlist without and with supplies, taps and fillers left out
``occ_func.sdc``, ``occ_shift.sdc``   Stand-alone constraints of each mode
``func.sdc``, ``shift.sdc``           Copies of the mode files, which source the sign-off helper
``pin_order.csv``, ``pin_order.rst``  Pin order along each edge, committed as ``doc/pin_order.rst``
====================================  =============================================================

``occ.v`` equals the flow's ``6_final.v``. Each SPEF equals sign-off's own
extraction of the layout apart from its date line, because the corner
sessions use the same rules, the same cut resistances and no corner
scaling. The 600 signal pins are 286 on the north edge, 39 on the east, 96
on the south and 179 on the west.

2. Abstract
-----------

``write_abstract_lef`` copies the block's routing obstructions into the
abstract. The 39 reserved M7 stripes, 2.016 um wide every 6.144 um, are such
obstructions, so a stock abstract blocked exactly the tracks kept for the
chip's buses, and ``-bloat_occupied_layers`` blocked all of M7.
``flow/views_abstract.tcl`` removes the stripes in its own session, blocks
the implants and M1 to M6 over the whole outline, and writes M7 to M9 as
drawn (``-bloat_factor 0``). The abstract then holds 264 M7 obstructions,
the straps and the block's own wires, none of them in a stripe. The script
fails when one is: kept in a trial, the stripes gave::

    Error: abstract_keep.tcl, 91 abstract has 303 M7 obstructions, 39 of them in the 39 reserved stripes

The abstract allows both flips (``SYMMETRY X Y``). Flipped about the y
axis, a copy's stripes lie 0.802 um east of those of an unflipped copy at
the same x, so a column of copies that shares vertical buses keeps one
orientation about the y axis.

3. Timing models
----------------

Each model is written in an OpenROAD session of its own, with only that
corner's Liberty (typical for the SRAMs), its own extraction, and a copy of
``func.sdc`` without ``set_driving_cell``. The clock-to-output of
``cin_ready`` is 489.5 ps at SS and 280.0 ps at FF in the models, so no
corner took another's. No path from an input or to an output
passes through an SRAM, so the typical-only SRAM views enter no arc.
``write_timing_model`` gives the two timing groups of ``rst_n``, one for
each clock, in either order from one run to the next, and sign-off's
rebuilt check compares groups in order. The script therefore sorts each
pin's timing groups, and two runs gave the same file.

``make views-compare`` times each model in a wrapper netlist as the chip
will, with 5 fF on every output, and the block at the same corner, both
from the clock edge at the port with no driving cell, no uncertainty and
zero port delays. Setup, hold and latency agree within 0.01 ps on all 1,178
figures at each corner. A model with the driving cell left in failed the
comparison on 829 figures at TT (up to 8 ps on input setup and 5 ps on
latency), and the SS model judged at FF failed on 1,104.

The next table gives the worst port of each group, in ps. *Signed off* is
the block with sign-off's derates, *nominal* the block without them.

========================  =================  =============  ==========  ========  =============  ==========  ========
Item                      Port               SS signed off  SS nominal  SS model  FF signed off  FF nominal  FF model
========================  =================  =============  ==========  ========  =============  ==========  ========
Setup, cluster in         ``cin_valid[0]``   110.3          95.3        95.3      49.2           39.7        39.7
Hold, cluster in          ``cin_valid[0]``   248.5          228.2       228.2     154.2          141.9       141.9
Setup, tile fill          ``fill_valid``     12.8           1.8         1.8       -4.5           -12.0       -12.0
Hold, tile fill           ``fill_valid``     271.9          253.8       253.8     165.0          153.9       153.9
Setup, verdict out        ``vout_ready``     47.9           18.5        18.5      29.4           11.5        11.5
Hold, verdict out         ``vout_ready``     224.7          200.6       200.6     141.0          126.4       126.4
Setup, register port      ``reg_req``        86.0           80.7        80.7      35.8           32.8        32.8
Hold, register port       ``reg_req``        86.2           78.2        78.2      54.8           50.1        50.1
Latest, cluster in        ``cin_ready``      500.6          476.8       489.5     287.9          274.2       280.0
Earliest, cluster in      ``cin_ready``      428.7          451.3       476.6     251.9          265.2       278.5
Latest, tile fill         ``fill_ready``     505.6          481.6       494.3     290.3          276.5       282.3
Earliest, tile fill       ``fill_ready``     427.1          449.6       478.7     251.7          264.9       280.8
Latest, verdict out       ``vout_valid[1]``  607.9          578.9       593.0     350.9          334.2       340.6
Earliest, verdict out     ``vout_data[8]``   407.7          429.2       458.4     241.7          254.4       269.5
Latest, register port     ``reg_rdata[9]``   263.0          250.5       264.1     141.9          135.1       141.4
Earliest, register port   ``reg_ack``        208.8          219.8       237.8     115.8          121.9       133.2
Latency min, ``clk``      registers          222.4          234.1       234.1     135.7          142.9       142.9
Latency max, ``clk``      registers          410.7          391.2       391.2     248.1          236.2       236.2
Latency min, ``reg_clk``  registers          108.0          113.7       113.7     64.5           67.8        67.8
Latency max, ``reg_clk``  registers          133.3          127.0       127.0     76.6           73.0        73.0
========================  =================  =============  ==========  ========  =============  ==========  ========

Setup and hold are the arcs' constraints, latest and earliest the
clock-to-output. The scan inputs agree in the same way. ``scan_en`` and
``scan_out`` have no arcs, because functional mode holds ``scan_en`` at 0.

4. Stand-alone constraints
--------------------------

The mode files source ``/opt/signoff/sdc.tcl`` for their port delays, which
name the register nearest the mean clock arrival as reference pin. A chip
team has no such helper, so ``flow/views_sdc.tcl`` sources each mode on
the routed database with all three corners loaded and writes the timer's
own copy, in ps and fF. Read back without the helper, the copies give the
next figures.

==================  =============  ==========
Item                ``occ_*.sdc``  Sign-off
==================  =============  ==========
func, setup at SS   -1.84 ps       -1.836 ps
func, hold at SS    +13.64 ps      +13.64 ps
func, setup at FF   +167.34 ps     +168.12 ps
func, hold at FF    +6.44 ps       +6.443 ps
shift, setup at SS  +311.11 ps     +311.11 ps
shift, hold at SS   +13.64 ps      +13.64 ps
==================  =============  ==========

The FF setup differs because one reference register serves all three
corners, where sign-off picks one at each. The shift figures need the
clock-gate views that sign-off uses, whose CLK to GCLK arc has no ``when``
condition. With the kit's ICG Liberty, ``scan_en`` at 1 stops the clock in
the gates, and the same file gave +766.6 ps and +37.1 ps.

5. Run time
-----------

``make views`` took 7 min 12 s at 4 threads from an empty folder, with a
peak of 3.2 GB in the constraint sessions, which hold three corners. Each
corner session took about a minute and 1.7 GB. ``make views-compare`` took
2 min 19 s and 1.6 GB.

6. Open items
-------------

The models carry no on-chip-variation derates. ``write_timing_model`` times
the block without them, so each model gives the nominal figures. The next
table gives how far the models read better than the signed-off block, over
all ports, in ps.

========================  ====  ====  ====
Figure                    SS    TT    FF
========================  ====  ====  ====
Input setup               31.3  23.4  19.8
Input hold                30.4  22.8  18.0
Latest clock-to-output    16.7  12.7  10.6
Earliest clock-to-output  55.7  40.2  30.1
========================  ====  ====  ====

The worst ports are ``vout_ready`` at SS and ``cin_valid[0]`` at TT and FF
for setup, ``fill_data[65]`` for hold, ``vout_data[34]`` for the latest and
``vout_data[1]`` for the earliest clock-to-output. The clock-to-output also
has one table for early and late, and carries the wire from each output
buffer to its port as pin capacitance. Even against the nominal block it
reads 6 to 15 ps late for the latest and 10 to 30 ps late for the earliest.
The chip must allow for these figures on its paths to and from the block,
or hold at the block's outputs will look better than it is.

Not checked: the abstract in a top-level route (there is no top yet), pin
access with M4 and M5 blocked over the outline, and LVS of ``occ_pg.v``.
