.. ==============================================================================
.. outline.rst: outline sized with the scan flip-flops
.. ==============================================================================

===================================
Run record: outline with scan cells
===================================

1. What was run
===============

The flow was taken from synthesis to GDS in a build folder of its own
(``make gds BUILD=build/flow_outline THREADS=6``), on the same RTL and with a
synthesized netlist identical to that of the main build. The routed layout
was timed in every mode at the slow corner by ``make timing`` with
``TIMING_STAGE=6_final``, and the outline and floorplan checks were run on
it. Sign-off's slack and electrical checks (``signoff run ... --only
slack,electrical -j 4``) were run with a copy of the configuration whose
files point at the build folder.

2. Cause and fix
================

The outline was sized from the synthesized netlist, which holds no scan
cells. The floorplan stage then swaps 13,238 DFFHQN flip-flops for SDFH
flip-flops, each 0.27 um wider, which adds 965 um2 to a core sized for
14,458 um2 of cells and macros. The outline check read the scanned floorplan
as below.

::

   check_outline: core 129.168 x 206.550 um, 54229 instances, 15451.4 um2
   check_outline: utilization 57.91%, height 1.5991 times the width

``flow/floorplan.py`` now counts every flip-flop that the swap will replace
at the LEF size of its SDFH twin, with the same exclusions as the swap (the
118 ``mse_sync`` stages, and the clock-mux select flip-flops, which are
DFFLQN and never matched). The macro rows, regions, channels and pin sides
are derived from the outline as before. The channels stay at 15.984 um, and
the history pair moves east with the wider core, so the gap between it and
the counter of way 3 grows from 4.4 to 8.7 um.

::

   floorplan: 53732 cells (13238 as scan flip-flops), 9289 um2 of cells, 6134 um2 of macros, core 133.488 x 213.57 um, channels 15.984 um
   check_outline: core 133.488 x 213.570 um, 54229 instances, 15451.4 um2
   check_outline: utilization 54.20%, height 1.5999 times the width

3. Results
==========

The layout routed with 0 violations and met setup and hold in every mode.
The outline check, the floorplan check on the placed and on the final DEF
(8 chains of 1,654 and 1,655 flip-flops), and the clock-tree, SLVT and
supply-layer checks of the final layout passed. The figures of the main build
(run 9 of the run table) and of this layout (run 11) are listed below.
Slacks are the flow's, at the slow corner with its extracted parasitics,
unless sign-off is named.

=====================================  ======================  ======================
Figure                                 Outline before          Outline with scan
=====================================  ======================  ======================
Core                                   129.168 x 206.550 um    133.488 x 213.570 um
Die                                    133.488 x 210.870 um    137.808 x 217.890 um
Starting utilization, floorplan DEF    57.91%                  54.20%
Cell and macro area, final             16,494 um2              16,615 um2
Utilization, final                     61.8%                   58.3%
Hold buffers, tree and global route    2,991 and 1,089         3,623 and 1,354
Setup WNS, func_full and func_half     +33.3 ps                +63.6 ps
Hold WNS, func_full and func_half      +37.6 ps                +21.1 ps
Setup WNS, scan_shift                  +855.6 ps               +863.2 ps
Hold WNS, scan_shift                   +29.8 ps                +21.1 ps
fab_clk skew, insertion                29.4 ps, 309.4 ps       26.5 ps, 277.8 ps
Global routing overflow                15, 12 after repair     25, 3 after repair
Routed wire length                     443,232 um              437,954 um
Router violations                      0                       0
Sign-off setup, func_full at SS        +44.5 ps                +74.6 ps
Sign-off hold, worst mode at FF        +11.6 ps                +6.1 ps
=====================================  ======================  ======================

Sign-off passed its slack check (54 of 54 items) and its electrical check
(19 of 19). Its worst hold is +6.1 ps at FF in scan_shift, from
``scan_in[6]`` to an SI pin of the pending table, and +11.7 ps at FF in the
functional modes, from a tracker register to an SI pin. The memory paths are
estimates.

4. Not run or still open
========================

- Sign-off's other checks, the shift simulation and equivalence were not run
  on this layout.
- The main build still holds the outline before the fix, until it is built
  again.
- The wider die has one more M9 strap (VSS at x = 133.76 um), and the M9
  straps now reach 215.7 um. The supply feeds that the sign-off configuration
  lists stop at x = 125.76 um and at a height of 178.4 um, so the drop check
  would not feed that strap, and the static-drop estimate of the
  implementation document still uses the former core area.
