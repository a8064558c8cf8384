Hand-off views
==============

The chip places eight copies of ``occ`` and reads the block through the
views that ``make views`` writes under ``build/views`` from the routed
database, its GDS and the flow variables. The committed views are those of
release 1.1.2, the layout of the register-port fix (runs/release_1_1_2.rst):
``make views-commit`` wrote them from the database of its clean run of
49992e1 after the ECO stage, and 842082d commits them. The views of
release 1.0, release 1.1 and release 1.1.1 are those of their commits,
3ae55bf, 013365c and ef284ac. The tables of section 3 come from ``make
views-compare`` on that database, which writes every compared figure to
``compared_CORNER.tsv``; ``scripts/views_tables.py`` wrote them into
``runs/views_tables.rst``::

    make views-compare NUM_CORES=15 RESULTS=build/flow/results/asap7/occ/eco
    python3 scripts/views_tables.py build/views/reports > runs/views_tables.rst

The other figures of this record, marked with their release, are release
1.1.2's unless they say otherwise.

It passed at every corner: 1,178 figures a corner, 0 over the tolerance.

Section 4 reads the stand-alone constraints of the same database back with
``make views-sdc-readback`` (``scripts/views_sdc_readback.tcl``), and
section 5 gives the times. The abstract, the three models and the pin
order are committed as ``views/`` and ``doc/pin_order.rst``, and sign-off's
rebuilt check compares them with a fresh build; it passed (5 of 5) in the
sign-off checks of release 1.1.2.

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
drawn (``-bloat_factor 0``). The abstract then holds 783 M7 obstructions
(804 in release 1.1.1, 771 in release 1.1, 190 in release 1.0), the straps and the block's own wires, none of them in
a stripe. The script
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
``cin_ready`` is 526.5 ps at SS and 301.0 ps at FF in the models, so no
corner took another's. No path from an input or to an output
passes through an SRAM, so the typical-only SRAM views enter no arc.
``write_timing_model`` gives the two timing groups of ``rst_n``, one for
each clock, in either order from one run to the next, and sign-off's
rebuilt check compares groups in order. The script therefore sorts each
pin's timing groups, and two runs gave the same file.

``make views-compare`` times each model in a wrapper netlist as the chip
will, with 5 fF on every output, and the block at the same corner, both
from the clock edge at the port with no driving cell, no uncertainty and
zero port delays. Setup, hold and latency agree within 0.002 ps on all 1,178
figures at each corner (release 1.1.1; release 1.1.2 passed on all 1,178
within the tolerance). A model with the driving cell left in
failed the comparison on 829 figures at TT (up to 8 ps on input setup and
5 ps on latency), and the SS model judged at FF failed on 1,104 (both in
the first trial).

The next tables give the worst port of each group at each corner, in ps.
*Signed off* is the block with sign-off's derates, *nominal* the block
without them. Setup and hold are the arcs' constraints, latest and earliest
the clock-to-output. ``scan_en`` and ``scan_out`` have no arcs, because
functional mode holds ``scan_en`` at 0, and the scan groups have no output
arcs for the same reason. The last table is the one that section 6 refers
to.

.. include:: views_tables.rst

4. Stand-alone constraints
--------------------------

The mode files source ``/opt/signoff/sdc.tcl`` for their port delays, which
name the register nearest the mean clock arrival as reference pin. A chip
team has no such helper, so ``flow/views_sdc.tcl`` sources each mode on
the routed database with all three corners loaded and writes the timer's
own copy, in ps and fF. ``make views-sdc-readback`` reads each copy back
without the helper, with the kit's Liberty at each corner (typical SRAM
views, the kit's clock-gate view) and the views' SPEF, and prints the worst
setup and hold slack; it fails on a copy that sources another file, which
it did on a copy of ``func.sdc``. On release 1.1.2's database it gave the next
figures, beside sign-off's of the same database (``slack`` items), in ps.

=================  =================  ===============
Mode and corner    ``occ_*.sdc``      Sign-off
                   setup / hold       setup / hold
=================  =================  ===============
func, SS           +10.83 / +19.97    +10.83 / +19.91
func, TT           +111.89 / +15.36   +111.59 / +15.36
func, FF           +164.21 / +5.54    +164.03 / +5.54
shift, SS          +755.89 / +2.27    +272.61 / +19.91
shift, TT          +799.19 / +2.28    +449.56 / +15.36
shift, FF          +822.19 / -0.15    +548.61 / +5.88
=================  =================  ===============

In func the figures agree within 0.4 ps, because one reference register
serves all three corners in the copy, where sign-off picks one at each. In
shift, setup reads better from the copy because the kit's clock-gate
Liberty has a ``when`` condition on its CLK to GCLK arc, so ``scan_en`` at
1 stops the clock in the gates and the gated registers have no shift
paths; sign-off uses clock-gate views without that condition. Shift hold
reads worse from the copy at every corner, and **at FF it misses by
0.15 ps**, where sign-off reads +5.88 ps (release 1.1.1's copy read
+0.43 against +7.45 ps). The copy's worst shift hold at FF runs from
``scan_in[1]`` to the scan input of ``u_input.count[1]``: its input delay
counts from the copy's one reference register,
``u_issue.conflict[0][34]``, clocked at 185.1 ps at FF, while the
capturing register is clocked at 207.8 ps, so the copy reads that input's
hold from an earlier reference than sign-off, which picks one at each
corner. The same session with the FF Liberty alone loaded read the same
-0.15 ps on the same path, so the figure does not come from the corners
sharing a session. A chip that times shift mode from the copy alone
reads that miss; one that times it with the same clock-gate views and a
reference at each corner, as sign-off does, does not. It stays open.

5. Run time
-----------

In release 1.1.2's clean run ``make views`` took about 6 min at 15
threads (from the ECO stage's GDS, 05:14:08, to the last view written,
05:20:17). In release 1.1.1's release run it took about 5 min 30 s at
8 threads (from the times of the ECO stage's GDS, 04:10:35, and of the
last view written, 04:16:02), and ``make views-sdc-readback`` about two
minutes for the two modes. On trial 4's database of release 1.1, with no
other run on the machine, it took 6 min 23 s with a largest resident set
of 3.29 GiB, and 5 min 16 s in release 1.1's release run; in release
1.0's run it took 5.3 minutes (runs/release_1_0.rst).

6. Open items
-------------

The models carry no on-chip-variation derates. ``write_timing_model`` times
the block without them, so each model gives the nominal figures. The last
table of section 3 gives how far the models read better than the signed-off
block over all ports, with the port where they do so most: 29.1 ps of
input setup, 25.8 ps of input hold, 16.0 ps of latest and 54.4 ps of
earliest clock-to-output at SS (release 1.1.2; release 1.1.1 read 32.1,
28.7, 17.8 and 55.2 ps). The clock-to-output also has one
table for early and late, and carries the wire from each output buffer to
its port as pin capacitance, so even against the nominal block it reads up
to 14.3 ps late for the latest and 28.8 ps late for the earliest at SS
(6.6 and 14.9 ps at FF, from ``compared_CORNER.tsv`` of release 1.1.2). The chip must allow for these figures on its paths
to and from the block, or hold at the block's outputs will look better than
it is.

Not checked: the abstract in a top-level route (there is no top yet), pin
access with M4 and M5 blocked over the outline, and LVS of ``occ_pg.v``.
