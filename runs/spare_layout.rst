.. ==============================================================================
.. spare_layout.rst: run record of the grade's layout with spare cells
.. ==============================================================================

====================================================
Run record: spare cells in the 1 GHz grade's layout
====================================================

1. What was run
===============

Run 31 is the 1 GHz grade with 852 spare cells in 46 clusters, built by
``make spare-gds`` (``flow/spare.mk``) in ``build/spare_flow`` on 8 threads
from a copy of the grade's tree database, and signed off with ``signoff run
signoff/mse_1g.toml`` in the working build. The sources and constraints are
those of release 1.2. The flow and checks are those of commits 43193d4 and
150758f. The own checks ran by ``make spare-owncheck`` and the hand-off
views by ``make spare-handoff``, with the scripts of commit 22021a4, which
rebuilt the same final DEF (sha256 ad35b68c...). Release 1.2 is run 28 (flow)
and run 29 (sign-off) of ``grade_layout.rst``.

The picture below is the routed layout of run 31 with every spare cell
marked in magenta (``make picture`` with ``PICTURE_MARKS`` naming
``build/spare_flow/spares/placed.tsv``).

.. image:: layout_spares.png
   :width: 260

2. Plan and placement
=====================

``scripts/spare_plan.py`` read the grade's tree DEF (13,768 registers) and
planned 28 full clusters (20 on the grid, 8 at likely-change blocks) and 18
core-set clusters (7 in the macro channels, 3 more in channels and 8 for the
reach), 852 cells in all, 1.35% of the 63,239 other placed cells.
``flow/spare_cells.tcl`` placed every cell in 2 s with no legalization
move; the farthest cell stands 3.25 um from its cluster's point, and
``check_placement`` found nothing. The spares of the pocket cluster c29
joined the group of the tracker loop region.

::

   spare_plan: 46 clusters (28 full, 18 core set), 852 cells, 13768 registers, 7 macro channels
   spare_cells: c28 core 10 cells, farthest 1.84 um from its point
   spare_cells: c29 core 10 cells, farthest 0.76 um from its point in region tracker_loops
   spare_cells: 852 cells in 46 clusters

3. Routing
==========

Global routing of the spare layout ended with 8 gcell edges over the
router's adjusted capacity after repair, against 3 in release 1.2, all with
free tracks, and detailed routing with 0 violations and 0 antenna faults.
The edges over capacity lie at the west edge of the tag 2 and counter 2
macros (x 66 to 68 um, y 161 to 174 um) and at the east edge of counter 3
(x 101 um), none in the channel of ways 0 and 1. ``make route-usage`` gives
the global-route usage, summed over M2 to M7, of the core and of each
channel, and of the fullest window of 8 by 8 gcells (4.6 um square) in it.

========================  ===============  ===============  ===============  ===============
Region                    Mean, 1.2 (%)    Window, 1.2 (%)  Mean, 1.3 (%)    Window, 1.3 (%)
========================  ===============  ===============  ===============  ===============
core                      58.0             88.0             58.0             88.7
channel ctr 0 to ctr 1    57.7             77.7             57.7             77.5
channel ctr 1 to ctr 2    43.5             59.5             43.6             59.9
channel ctr 2 to ctr 3    55.8             73.8             55.8             74.9
channel ctr 3 to hist 0   53.5             63.3             53.7             63.4
channel hist 0 to hist 1  47.8             60.4             47.7             60.7
channel tag 0 to tag 1    49.3             67.2             49.3             66.0
channel tag 2 to tag 3    55.7             69.0             55.6             68.8
========================  ===============  ===============  ===============  ===============

The core's fullest window is in the pending table beside the body macros
(55 um, 81 um) in both layouts. The core-set cluster c28 in the channel of
ways 0 and 1 in the lower row, the channel that run 28 found the fullest,
left its usage as it was, so it was kept at its planned place.

4. Sign-off
===========

The first sign-off of the spare layout stopped in the checks that read the
final netlist, since each tie net then carried the name of its tie cell:

::

   ERROR structure    0 of 1 items passed, 16 s
           error run: yosys exited with 1: .../layout/final.v:268694: ERROR: Cannot add cell
           `\spare_c00_tiehi_0' because a signal with the same name was already created at
           .../layout/final.v:64043.7-64043.24!

Tie nets were named for their level (``spare_c00_high_0``, design review
row S6), the layout was rebuilt with the same placement and timing, and the
run gave:

::

   PASS  equiv        6 of 6 items passed, 335 s
   PASS  slack        54 of 54 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=55588 die_area_um2=30027 core_area_um2=28509 cell_area_um2=10506
   wire_length_um=5.2043e+05 power_mw=51.171 period_ns=1 setup_slack_ns=0.034933 hold_slack_ns=0.012839
   SIGNOFF PASS mse_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No check flagged a spare, and the configuration has no entry for them.

5. Release 1.2 against the spare layout
=======================================

The figures of both layouts are listed below, from sign-off (runs 29 and
31) where it measures them and from the flow and own checks otherwise.

=================================  ==========================  ==========================
Figure                             Release 1.2 (runs 28, 29)   Spare layout (run 31)
=================================  ==========================  ==========================
Setup WNS at SS with OCV           +44.0 ps                    +34.9 ps
Setup TNS at SS                    0                           0
Hold at FF                         +13.6 ps                    +13.5 ps (+12.8 ps in scan_shift)
Flow's final setup, own RC         +33.6 ps                    +27.8 ps
Placed cells, taps and fill aside  63,226                      64,091, of them 852 spares
Utilization after the tree         46.90% of the free core     47.39% (+109 um2 of spares)
Utilization of the final layout    47.24%                      47.69%
Global route, edges over capacity  8, 3 after repair           8, 8 after repair
Fullest 8 by 8 gcell window        88.0%                       88.7%
Wire length (sign-off)             520,658 um                  520,429 um
DRC and router violations          0                           0
Power, workload at TT              51.19 mW                    51.17 mW
=================================  ==========================  ==========================

The worst setup path of the spare layout runs from ``u_tracker/read2_valid``
in the channel of ways 0 and 1 to ``word_q[3][20]`` of the way 0 counter
buffer below the lower tracker row, +34.9 ps. Both registers stand where
release 1.2 has them, and no spare lies on the path; the repair after
global routing resized 4,652 cells against 6,197 in release 1.2 and left
the endpoint at SDFHx1, where release 1.2 has SDFHx2. The repair stops at
zero slack, so the margin above it follows its choices, and the path was
left so.

6. Reach
========

``make spare-check`` passed: every spare of the plan is in the final DEF
and netlist, every input on a tie net of its cluster and every output
unconnected, and no spare is on a clock net or in a chain. Every register
is within 24.8 um of a spare of each core-set type. The table below gives
the distance of the registers of each region to the nearest spare of every
core-set type (worst) and to the nearest full cluster.

====================================  =========  ====================  ========================  =======================
Region                                Registers  Core set, worst (um)  Full cluster, worst (um)  Full cluster, mean (um)
====================================  =========  ====================  ========================  =======================
channel ctr 0 to ctr 1                216        23.7                  64.1                      41.0
channel ctr 1 to ctr 2                98         24.2                  68.6                      46.8
channel ctr 2 to ctr 3                314        18.6                  52.1                      29.5
channel ctr 3 to hist 0               201        24.4                  46.2                      34.5
channel hist 0 to hist 1              232        23.3                  41.3                      32.4
channel tag 0 to tag 1                318        22.2                  99.0                      76.6
channel tag 2 to tag 3                310        19.4                  53.8                      39.6
decision, throttle and issue, centre  4817       24.8                  27.8                      14.1
front end and pending table, west     4372       23.4                  36.0                      15.7
link side, east strip                 2121       22.7                  33.2                      11.2
tracker rows, open area               769        23.4                  64.9                      19.2
====================================  =========  ====================  ========================  =======================

The channels hold core-set clusters only, so their registers are 41 to 99
um from a full cluster. A change there that needs an AOI22, an XNOR or a
second flip-flop takes a cell from the nearest full cluster.

7. Own checks and hand-off
==========================

``make spare-owncheck`` ran every own check of the grade on the spare
layout. All passed but the lclk phase at the mux output, as in release 1.2:

::

   check_clock_tree: SS func_full  fab_clk     13223 registers  arrival  266.2 to  301.6 ps  mean  282.0 ps  skew  35.5 ps
   check_clock_tree: SS func_full  lnk_clk_f     430 registers  arrival  137.2 to  140.0 ps  mean  138.8 ps  skew   2.8 ps
   check_clock_tree: SS func_full  159 clock pins of memories, clock-mux selects and spares left out
   check_slvt: LVT 6062, RVT 58029 of 64091 cells
   check_reference_plan: 15 macros, 0 moved
   sdc_exceptions: 6_final       29 (set_false_path 12, set_multicycle_path 0, set_max_delay 14, set_min_delay 0, set_clock_groups 3)
   SCAN PASS: 8 chains, 3474 shifts, every bit as expected
   lclk phases 82671, shortest high 0.500 ns, shortest low 0.500 ns, rate switches 24
   check_lclk_phase: func_full SS    lnk_clk_f  mux output  high  501.07 low  498.72 ps  (rise 47.48, fall 548.76 ps late)
   check_lclk_phase: func_full FF    lnk_clk_f  mux output  high  500.66 low  499.16 ps  (rise 24.71, fall 525.55 ps late)
   spare-owncheck: failed: lclk-phase-layout

The clock mux enables changed with at least +115.88 ps of setup and +79.77
ps of hold at their gates, and the four-state run left no control output
unknown. Every bad input failed as it must, the new ones included
(``test-spare-check``, ``test-spare-check-case``, ``test-handoff-sdc-spares``,
``test-handoff-spares``), and the grade's final DEF still equals that of
release 1.2.

``make spare-handoff`` wrote and checked the views. The 192 port paths of a
view at a top are within 1.2 ps of the flat block, as in release 1.2. The
views moved from those of release 1.2 by 1.7 ps on the mean and at most
14.5 ps (setup of ``req_valid`` at SS, -61.7 to -75.9 ps of view slack),
and the probe input ``prb_txn_id[0]`` gained 11.8 ps.

8. Not checked
==============

No change was made with the spares, so the procedure of section 12.6 of
the implementation document has not been run. The spare flip-flops are not
simulated, since their clock pins are tied and they drive nothing.
