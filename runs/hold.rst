.. ==============================================================================
.. hold.rst: hold buffers by endpoint class and the chain order
.. ==============================================================================

===================================
Run record: hold buffers by class
===================================

1. Cause
========

The layout of run 11 carried 4,977 hold buffers, 3,623 inserted by the repair
after the clock tree and 1,354 at global routing. They were classified by
the pin that each buffer's chain finally drives, in the final database of
that run. Scan-input pins took 3,118 of them.

The shift links were then sorted by whether the flip-flop that drives an SI
pin shares its clock leaf (the net on its CLK pin) with the flip-flop that
owns the pin. In the database of run 11 after the tree, links between two
leaves took the buffers and links within one leaf took almost none, as the
table below shows.

==================  ======  ===================  ========
Link                Count   With a hold buffer   Buffers
==================  ======  ===================  ========
Between two leaves  7,676   2,102                2,109
Within one leaf     5,470   12                   12
From a scan_in pin  7       7                    21
==================  ======  ===================  ========

The chains were stitched after global placement, in bands across each slice
of the core, before the tree builder formed its leaf clusters. Neighbours in
a chain were therefore often on different leaves, and each such link saw the
skew between two leaves together with the 8 ps hold uncertainty and the
flow's 15 ps hold margin, while a Q to SI link has almost no delay of its own.

2. Fix
======

``flow/scan_order.tcl`` now runs after the tree and before hold repair. It
keeps every chain's flip-flops, trees and lockup latches, and reorders each
run of one tree so that the flip-flops of a leaf follow one another (section
8.2 of the implementation document). In run 13 it moved 11,345 SI
connections, and the links within one leaf rose from 5,866 to 11,806 of
13,124. Lengths and polarity are unchanged, and the shift simulation passed
through all eight chains (``make scan-sim``, 0 wrong bits).

3. Result
=========

The counts below come from the same classification of each run's final
database. Cells are those of the final netlist. Hold slack is sign-off's
worst at the fast corner, in the mode named.

=======================================  ============  ============  ============
Figure                                   Run 11        Run 13        Run 15
=======================================  ============  ============  ============
Hold buffers after the tree              3,623         1,103         1,132
Hold buffers at global routing           1,354         614           603
Hold buffers in the final database       4,977         1,717         1,735
  driving scan-input pins                3,118         478           588
  driving functional D pins              734           772           813
  driving memory inputs                  531           203           108
  driving other cells                    594           264           226
Cells in the final netlist               63,986        60,680        60,659
Worst hold at FF                         +6.1 ps       +13.7 ps      +6.3 ps
  path                                   scan_in[6]    fab_clk to    scan_in[6]
                                         to an SI pin  fab_clk, D    to an SI pin
=======================================  ============  ============  ============

Run 15, the layout of record, differs from run 13 in the link clock mux,
whose gates became NAND cells (layout clock record, section 2), and in the
scan constraints. Its sign-off figures are in ``signoff_release.rst``. Its
worst hold is again the path from ``scan_in[6]`` into the first flip-flop of
its chain in scan_shift, through three hold buffers, with 6.3 ps to spare.
In the functional modes the worst hold is +11.5 ps, at a memory input.

The largest class left is the functional D pins, about 800 buffers on short
paths between registers of one tree. It was not worked on further, because
every hold slack is positive and the count of the whole class is under a
fifth of the buffers that the scan links took before.
