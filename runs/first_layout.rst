.. ==============================================================================
.. first_layout.rst: first layouts of the full RTL, synthesis to GDS
.. ==============================================================================

=====================================
Run record: first layouts of the RTL
=====================================

1. What was run
===============

The full RTL was taken through synthesis, floorplan and global placement as
soon as it was complete, then through the clock tree, routing, the final
report and the GDS. Timing is at the slow corner (SS, 0.63 V, 100 C) with the
5% and 10% derates, in each sign-off mode, read by ``make timing`` from each
stage's database with the mode's own constraints. Before the clock tree the
clocks are ideal and the wires are estimated from placement, and at the final
stage the flow's extracted parasitics are read. The numbers in section 3 are
from the last run, on the RTL of commit e596070 with tracker edits then in
progress (72 pending entries). The picture ``placed.png`` is of that run's
global placement.

2. Causes and fixes
===================

The first placement, at 80 pending entries, missed fab_clk by 55 ps at
global placement (TNS -592 ps), on the status counters: an event flip-flop
in the tracker fed a saturating add in the CSR unit at the south edge in one
cycle. The RTL now registers each counter event in the CSR unit before the
add, and the same stage met with 60 ps to spare.

The pin step of placement first put every west and south pin on the east
edge, because the edge names of the pin constraints were not the placer's
(``left``, ``right``, ``bottom``), so no side was held. With the placer's
names each group stays on its side, and the floorplan check passes.

Detailed placement stopped on endcap cells under a hard keep-out that the
floorplan had put in a 6.8 um gap between two tracker macros, to keep cells
out of rows that were thought to lack taps. In ASAP7 the endcaps are tap
cells, so the keep-out was dropped.

The first routing left 38 violations. Of these 35 were M8 and M9 spacing
between the VDD and VSS straps (0.8 um, where straps over 1 um wide need
1 um), one was fab_clk off the M4 track grid, and two were shorts at a tracker
macro's edge. With 1.2 um between the straps and fab_clk on a track, 6 were
left, all on M4 at the tracker macros: two macros back to back, and counter
pins next to the tag row above. A gap of 0.192 um between macros back to back
and of 0.96 um between the rows cleared them.

The core mux's select inverter, a gate with a made-up name, stayed where the
placer had put it when the mux moved to its root, which cost a long wire
between the two select flip-flops (202 ps of slack left in a 1111 ps path in
shift). The select gates that share a net with the mux now move with it.

3. Results
==========

Synthesis gave 53,747 cells, of which 13,370 are registers and 15 are
memories, and 14,329 um2 of area. Of the 53,732 standard cells 45,733 are RVT
and 7,999 LVT (14.9%). No SLVT library was read, so the SLVT share is 0%.
The worst slack of each stage and mode is listed below, in ps.

============================  ==========  =====================  ==========  ===========
Stage                         Mode        Setup WNS (TNS)        Hold WNS    Clocks
============================  ==========  =====================  ==========  ===========
Floorplan                     func_full   +20.9 (0)              -21.9       ideal
Floorplan                     func_half   +20.9 (0)              -21.9       ideal
Floorplan                     scan_shift  +869.1 (0)             -21.9       ideal
Global placement              func_full   +10.1 (0)              +5.7        ideal
Global placement              func_half   +10.1 (0)              +5.7        ideal
Global placement              scan_shift  +798.4 (0)             +5.7        ideal
Clock tree and repair         func_full   +4.4 (0)               +41.2       propagated
Clock tree and repair         scan_shift  +801.6 (0)             +28.4       propagated
Final, extracted              func_full   +31.9 (0)              +41.5       propagated
Final, extracted              func_half   +31.9 (0)              +41.5       propagated
Final, extracted              scan_shift  +827.6 (0)             +36.9       propagated
============================  ==========  =====================  ==========  ===========

The worst paths are listed below. The hold misses at the floorplan are input
ports into their registers with ideal clocks, before any hold repair.

=====================  ==========  ================================================================
Stage                  Mode        Worst setup path
=====================  ==========  ================================================================
Floorplan              func        ``u_front/data_q[37]`` to ``u_tracker/g_tag[2].u_tag_buffer/word_q``
Floorplan              scan_shift  ``u_link_clk_mux/u_en0_s1`` to ``u_en0_s2`` (lnk_clk_f)
Global placement       func        ``u_tracker/tag_early_hit_q[3]`` to the counter macro of way 3
Global placement       scan_shift  ``fab_rst_n`` to ``u_link_fab_rst_sync/stage_q[0]`` (bound)
Clock tree             func        ``u_front/data_q[44]`` to the tag macro of way 3
=====================  ==========  ================================================================

The clock trees of the final layout have the insertion delays below, at the
slow corner with the derates, memories' clock pins included.

=========  ======================  ========
Clock      Insertion (ps)          Spread
=========  ======================  ========
fab_clk    195.5 to 282.6          87.0
lnk_clk_f  116.6 to 157.6          41.1
lnk_clk_h  115.5 to 155.7          40.1
reg_clk    89.9 to 114.7           24.8
=========  ======================  ========

Each tree carries one clock in each mode: in func_full lnk_clk_h reaches only
the select flip-flops of its own mux source, and in func_half lnk_clk_f does.

The layout figures are listed below.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Core                                        129.168 x 206.550 um
Utilization at the start, after placement   54.2%, 57% (15,274 um2)
Global routing overflow                     27 tracks, 9 after repair
Router violations                           0
Static drop (flow's own, fed on all M9)     4.0 mV on VDD, 3.0 mV on VSS
GDS                                         written
==========================================  ==============================

Sign-off's own timing, clock and electrical checks were run on the final
layout (``signoff run signoff/mse.toml --only slack,clocks,electrical``), with
its own extraction, in every mode at SS, TT and FF. All three passed, and the
verdict was SIGNOFF PARTIAL since the other checks were left out. Its figures
are listed below. Paths that touch the memories are estimates, because their
views are typical only.

===========================================  ==============================
Figure                                       Value
===========================================  ==============================
Setup slack, func_full and func_half, SS     +42.6 ps (TT +204, FF +250)
Setup slack, scan_shift, SS                  +834.7 ps
Hold slack, worst (FF, every mode)           +11.9 ps
Hold slack at SS, func and scan_shift        +41.5 ps, +31.7 ps
Mean clock arrival, fab_clk, SS              244 ps
Mean clock arrival, lnk_clk_f / lnk_clk_h    144 ps / 142 ps
Clock skew (sign-off's figure)               38.5 ps
Clock slew at the registers                  26.5 ps
Port skew                                    10.5 ps
===========================================  ==============================

4. Not run or still open
========================

- Only the slack, clocks and electrical checks of sign-off were run; the
  layout, deck, logic and function checks were not.
- Scan chains are not stitched, so the floorplan check says so and does not
  judge them, and ``scan_out`` is tied low.
- The static drop above is the flow's, fed over every M9 strap; sign-off's
  is fed at the three points per strap of the configuration, from the
  workload's activity.
