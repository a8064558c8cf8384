RTL freeze
==========

The RTL is frozen at commit 6834102. Every later RTL change needs a reason
from a report, a review finding or a failing test, and is listed in this
record with it.

1. Measured area
----------------

The areas were measured on the synthesized netlist of work area ``run6``
(flow commit faf058c), after the scan flip-flop swap and before placement,
by ``flow/outline.tcl``. The next table gives them.

=========================  ============  ==========================================
Item                       Value         Source
=========================  ============  ==========================================
Standard cells             52,764        ``synth_stat.txt``, before the scan swap
Standard-cell area         6,837.5 um2   ``outline.tcl``, SDFHx1 scan flip-flops
Macro area                 11,938.1 um2  16 ``fakeram_256x64``, 8 ``fakeram7_64x28``
Estimated taps             206.4 um2     0.5% of the core
=========================  ============  ==========================================

2. Outline
----------

The outline follows the rule of the specification (section 10.1): a 1.4 to 1
die whose core holds cells, taps and macros at 46% utilization, with the core
height on the 2.16 um macro grid. It is now fixed in ``flow/config.mk``
(``FROZEN_DIE_AREA``, ``FROZEN_CORE_AREA``), and ``outline.tcl`` only reports
the utilization of a later netlist in it.

==========================  ========================================
Item                        Value
==========================  ========================================
Die                         246.402 x 176.040 um (aspect 1.400)
Core                        (3.024, 2.160) to (243.378, 173.880) um
Core size                   240.354 x 171.720 um, 41,273.6 um2
Planned utilization         45.99%
==========================  ========================================

The first sign-off run (RTL 48d6aa1) had a die of 249.5 x 178.2 um. Commit
6834102 removed the late clock-gate enables and shrank the cell area, which
gives the smaller outline above.

3. Changes after the freeze
---------------------------

One change is made after the freeze, with the reason below. The function
checks were rerun on it (``signoff run signoff/occ.toml --only
lock,design,bench,coverage,mutants``): every bench run, coverage and both
mutant draws passed, with 96.7% of the general draw and 100% of the control
draw killed, as before.

==========  ==========================================================
Unit        ``occ_fill``
Change      The beat and tag parity of the head beat are registered
            for the next head, beside the sequence test that was
            already formed that way.
Reason      The worst setup path of work area run6 ran from
            ``u_fill.read_pointer`` through a buffer of 45 loads (the
            select of the 284-bit head) and the fill blocking of
            ``occ_issue`` into ``u_issue.queue[1][*]``: -11.2 ps at SS
            before the ECO and -1.8 ps after two rounds of resizing.
            The read pointer now selects only the wide head fields,
            which end at enabled registers.
Behaviour   Unchanged. The registered copies equal the head's fields
            whenever the buffer holds a beat; with it empty, fill_go is
            low and no decision reads them.
==========  ==========================================================
