.. ==============================================================================
.. integration.rst: integration notes for the parent of mse
.. ==============================================================================

==============================
Bawku-MSE integration notes
==============================

1. Block
========

``mse`` is the memory speculation engine of one coherent-link port of the
far-memory controller. The home agent of the port faces its west edge, the
link controller its east edge, and the register and test controllers its
south edge. It is one flat ASAP7 hard block with one supply, 439 signal pins
and 15 SRAM macros inside, and it has no pins on its north edge. What it does
at its ports and registers is given in the interface specification. Each
figure below names its source, which is a section of the project's documents
or a run of the run table with its record.

1.1 Outline
-----------

The outline was fixed at RTL freeze. The implementation document derives it
in section Outline, and its figures are listed below.

==========================  ======================================
Quantity                    Value
==========================  ======================================
Die                         137.808 x 217.890 um (30,027 um2)
Core                        133.488 x 213.570 um
Core margin                 2.16 um on every side
Origin                      south-west corner of the die
Core corners                (2.160, 2.160) and (135.648, 215.730)
==========================  ======================================

The floorplan of this outline starts at 54.2% utilization (run 11, record
Outline with scan cells, section Cause and fix). The layouts before run 11
were built on an earlier outline, with a die of 133.488 x 210.870 um (same
record, section Results), and views made from them carry that size.

1.2 Signal pins
---------------

Signal pins are placed on M4 on the west and east edges and on M5 on the
south edge, at least two tracks apart. The floorplan script gives each group
its own stretch of one edge and keeps the bit order within the group. The
placer then puts each pin inside its stretch, near the cells that it serves,
so the exact places are those of the abstract. The rules of the script and
the stretches that they give on the frozen outline are listed below, measured
along the edge from the south-west corner of the die. They agree with the
implementation document, section Pin plan.

=================  =========================  ======  =====================================  ===================
Group              Ports                      Edge    Rule                                   Stretch (um)
=================  =========================  ======  =====================================  ===================
Fabric clock       fab_clk                    west    M4 track nearest half the die          108.924, fixed
                                                      height (0.012 um + n x 0.048 um)
Request            req_valid, req_data,       west    from 2 um above fab_clk to 62% of      110.924 to 135.092
                   req_ready                          the die height
Probe, release     prb_valid, prb_hit,        west    from 22% of the die height to 2 um     47.936 to 106.924
                   prb_txn_id, rel_valid,             below fab_clk
                   rel_issued, rel_txn_id,
                   fab_rst_n
Link               lnk_clk_f, lnk_clk_h,      east    the height of the three FIFO macros    18.360 to 114.360
                   lnk_rst_n, lnk_rate_half,          and their two 6 um gaps (96 um),
                   lnk_retrain,                       centred between the core's south
                   lnk_rate_ack,                      edge and the lower tracker row
                   lnk_credit_*, lnk_hdr*,
                   lnk_flit*
Register and scan  reg_clk, reg_rst_n,        south   from 15% to 85% of the die width       20.671 to 117.137
                   reg_req, reg_write,
                   reg_addr, reg_wdata,
                   reg_ack, reg_rdata,
                   scan_clk, scan_mode,
                   scan_en, scan_in,
                   scan_out
=================  =========================  ======  =====================================  ===================

The fab_clk pin is a fixed shape of 0.192 x 0.024 um centred on the west edge
of the die, so in the layouts built so far it reaches 0.096 um west of the die
(implementation document, section Abstract).

1.3 Supply pins
---------------

VDD and VSS are pins on M9 alone, as vertical straps 1.6 um wide at a pitch
of 10.8 um for each net. Each VDD strap stands 1.2 um east of a VSS strap, and
the first VSS strap is centred 2.0 um inside the core's west edge, as the
power grid script places them. On the frozen outline this gives the straps
below, each running the height of the core up to 215.7 um (run 11, record
Outline with scan cells, section Not run or still open).

=====  ======  ===============================================
Net    Straps  Centres, x (um)
=====  ======  ===============================================
VDD    12      6.96 + 10.8 k for k = 0 to 11 (6.96 to 125.76)
VSS    13      4.16 + 10.8 k for k = 0 to 12 (4.16 to 133.76)
=====  ======  ===============================================

The VSS strap at 133.76 um is new with the frozen outline, since the earlier
outline had twelve of each. Below M9 the grid has an M8 mesh at the same
pitch, ties on M7 and straps on M6 and M5 down to the cell rails
(implementation document, section Structure). The abstract blocks every layer
from M1 to M9 over the whole outline, so the parent reaches the supply only
through the M9 straps and routes nothing across the block.

The parent must connect every strap of both nets and feed each one along its
length. Sign-off fed each strap at three points, one in each third of its
length (36.0, 107.2 and 178.4 um on the earlier outline, run 12), and the
block's drop figure holds only for feeds at least as dense as these.

1.4 Static drop and power
-------------------------

The limit at block level is a static drop of 3% of the supply on each rail,
21 mV at 0.7 V, from the feed points on the M9 straps to the cells
(implementation document, section Static drop). In a hierarchy this limit is
shared out between the levels, because the parent's drop up to the feed
points and the block's drop from them add. The block's share has been
measured only on the earlier outline, where sign-off found 1.39% on VDD and
1.69% on VSS with the workload's power (run 12, record Whole sign-off of the
scanned layout, section Figures). With 3% at the top, that leaves the parent
1.61% on VDD and 1.31% on VSS up to the feed points. The drop of the frozen
outline is not yet measured.

The grid is sized for 50 mW (implementation document, section Static drop),
and the block took 48.8 mW at TT on the workload (run 12). The memories were
counted at the power below, which the sign-off configuration sets, and not at
the kit's power tables.

=====================  =====  ==============  ===========
Macro                  Count  Power (mW)      Total (mW)
=====================  =====  ==============  ===========
fakeram_256x64         4      2.5             10.0
fakeram7_256x32        4      1.5             6.0
fakeram7_256x34        2      1.5             3.0
fakeregfile_64x64      5      1.5             7.5
All memories           15                     26.5
=====================  =====  ==============  ===========

The kit's views of these memories carry placeholder power tables, 51.2 mW for
the 15 macros on the workload, so a power or drop analysis that reads them as
they are counts the memories twice or at the wrong figure (run 10, record
First whole sign-off of mse, section Causes and fixes).
