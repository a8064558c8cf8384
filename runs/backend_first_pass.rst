Back end, first pass: clock tree and global route
=================================================

``make signoff`` was started at RTL commit 48d6aa1 with the back-end hooks
in their first form (work area ``build/backend``, 8 threads). It reached
detailed routing before this record was written; detailed routing, GDS and
the sign-off run had not ended, so no figure here comes from extracted
parasitics.

1. Figures
----------

The next table gives the flow's own timing at each stage, with the stage
SDC, so ``scan_en`` is free as in the flow.

=============  =============  =============  ===========  ========  ============
Stage          WNS SS (ps)    TNS SS (ns)    Hold FF      Overflow  Hold buffers
=============  =============  =============  ===========  ========  ============
CTS            -125.4         -17.1          +7.9         n/a       8,054
Global route   -119.5         -47.9          +9.7         0         as above
=============  =============  =============  ===========  ========  ============

Global routing used 19.2% of the resources on M2 to M7, with M7 at 1.9%
(the reserved stripes are obstructions), and no layer overflowed::

    M2   583678   181431   31.08%   0 / 0 / 0
    M7   544711    10316    1.89%   0 / 0 / 0
    Total 4812789 925299   19.23%   0 / 0 / 0

2. Cause of the worst path
--------------------------

Setup repair after the tree and after global route stopped on one endpoint::

    final | 4 | 687 | 141 | 45 | 6 | +0.2% | -119.547 | ... | _101826_/ENA

``_101826_`` is the clock gate that yosys inferred for the 285 flip-flops of
the fill buffer's head entry. Its enable was the arbitration result
(``fill_go``), which settles late in the cycle, while the gate sits near the
root of the tree and gets its clock early, so the enable lost the insertion
delay of the leaves as well. Commit 6834102 keeps the fill buffer's entries
in place behind pointers, so the wide registers are enabled by the push
alone, and removes the other late enables (queue entries, bank addresses,
bank write data). The placed functional slack of that RTL is +4.3 ps
(``trial_netlist.rst``, round 5).

3. Not run
----------

Detailed routing, antenna repair, fill, GDS, the sign-off run in both
modes, the clock report, the M7 wire check and the IR and power checks were
not completed on this pass and are the next runs, on the RTL of 6834102.
