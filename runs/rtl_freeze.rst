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

None.
