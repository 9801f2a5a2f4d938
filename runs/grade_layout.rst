.. ==============================================================================
.. grade_layout.rst: run record of the 1 GHz grade's layout and sign-off
.. ==============================================================================

=============================================
Run record: layout and sign-off of the 1 GHz grade
=============================================

1. What was run
===============

The grade's sources (release 1.1 with ``grade/rtl.patch``: 76 pending
entries, ID 0x4D534503) were synthesized at a ``fab_clk`` period of
1.000 ns and laid out to GDS on the outline and pins of release 1.0, with
``make grade-layout`` (``flow/grade.mk``) in ``build/grade_flow`` on 8
threads. The RTL of the grade is the one whose function was settled in
``grade_function.rst``, unchanged by this work.

The constraints are the release files with ``fab_clk`` at 1000 ps, written
by ``scripts/sdc_period.py`` (``make grade-sdc``): setup uncertainty 30 ps on
``fab_clk``, probe and release budgets 650 ps, every other figure as in
release 1.0. The flow settings are those of the releases
(``flow/config.mk``) with the three changes of ``flow/config_1g.mk``: the
constraints are read again after the scan swap and before the placement
repair, and the tracker loops get a region (section 4).

Four runs decided the layout, listed below. Slacks are in ps at SS in
func_full (func_half gives the same on every ``fab_clk`` path).

===  ===========================================  ===============================================
Run  What                                         Result
===  ===========================================  ===============================================
27   grade flow to the clock tree, no region      -45.0 at global placement, +1.9 after the tree
28   the same with the tracker region, to GDS     -87.2 at global placement, +1.1 after the tree,
                                                  +33.6 routed, 0 router violations
29   ``signoff run signoff/mse_1g.toml`` on 28    SIGNOFF FAIL on the record check alone, then
                                                  SIGNOFF PASS with ``--record``
===  ===========================================  ===============================================

The flow from synthesis to GDS took 2 min 20 s: synthesis and placement 36 s,
the placement repair and the clock tree 51 s, routing, the final report and
GDS 53 s. Sign-off took 23 min 30 s on 8 jobs.

2. Floorplan and pins
=====================

The plan of release 1.0 was made on its core (133.488 x 213.570 um), so
macros, channels, hold strips and keep-outs are those of 1.0, and no macro
moved. The release flow places pins twice, and the second placement moves
them towards their cells, so the grade's floorplan places every signal pin
where the placed 1.0 layout has it (``scripts/pins_from_def.py``), and the
placement step keeps pins placed that way. ``make grade-plan-check``
compares the grade's final DEF with the final DEF of 1.0 and passes.

::

   check_reference_plan: die 137808 x 217890 dbu, 2307 rows
   check_reference_plan: 441 pins, 464 shapes; reference sides east 203, inside 2, south 100, west 136
   check_reference_plan: 15 macros, 0 moved
   check_reference_plan: PASS

The two supply pins are the M9 straps, which lie over the die and so count as
inside. The check fails on a copy of the 1.0 DEF with ``req_data[7]`` moved
by one track and a body macro by one site (``make test-grade-plan-check``).

The grade's netlist fills the 1.0 core more than the 1.0 netlist did. Its
starting utilization, from the floorplan DEF with scan flip-flops, is listed
below beside the 54% from which the outline was derived.

==================================  ==============  ==============
Figure                              1 GHz grade     Release 1.0
==================================  ==============  ==============
Synthesized cells                   55,603          53,800
Registers                           13,768          13,370
Starting utilization                55.35%          54.15%
Utilization after global placement  57%             55%
Placed cells (fill and taps aside)  63,226          60,687 (1.1)
==================================  ==============  ==============

The 1.3 points above 54% come from the four more pending entries, about 400
registers, and from sizing for 1 GHz. The outline is kept by the grade's
limits, so the figure is reported and not corrected.

3. Exceptions at each stage
===========================

The scan swap in the floorplan stage rebuilds every flip-flop, and the timer
forgets each exception that named a pin of an old instance. The release
flow therefore writes 20 of 27 exception commands into ``2_floorplan.sdc``,
which every placement step reads. The grade's floorplan reads the
constraints again after the swap, and its placement repair reads them again
after the chains bring their lockup latches. ``make grade-exceptions``
counts the commands in each stage's constraints.

::

   sdc_exceptions: 1_synth       27 (set_false_path 11, set_multicycle_path 0, set_max_delay 13, set_min_delay 0, set_clock_groups 3)
   sdc_exceptions: 2_floorplan   27 (set_false_path 11, set_multicycle_path 0, set_max_delay 13, set_min_delay 0, set_clock_groups 3)
   sdc_exceptions: 3_place       27 (set_false_path 11, set_multicycle_path 0, set_max_delay 13, set_min_delay 0, set_clock_groups 3)
   sdc_exceptions: 4_cts         29 (set_false_path 12, set_multicycle_path 0, set_max_delay 14, set_min_delay 0, set_clock_groups 3)
   sdc_exceptions: 5_route       29 (set_false_path 12, set_multicycle_path 0, set_max_delay 14, set_min_delay 0, set_clock_groups 3)
   sdc_exceptions: 6_final       29 (set_false_path 12, set_multicycle_path 0, set_max_delay 14, set_min_delay 0, set_clock_groups 3)
   sdc_exceptions: PASS

The two commands added at the tree bound the paths through the lockup
latches. On the stages of the release flow the count fails as it must
(``make test-grade-exceptions``), and the release flows keep the drop so
that both releases rebuild byte for byte.

4. Tracker loops
================

The trial of run 22 missed setup at global placement only in the two
read-modify-write loops of the tracker. Run 27, on the grade's sources with
the pins of 1.0 and no other change, gave the classes below at global
placement (ideal clocks, wires from placement) and after the clock tree
(propagated clocks, the flow's repair done). ``make grade-timing`` times each
mode at SS with its own constraints and sorts the endpoints by path class.

==========================================  ================  ================  ================  ================
Class                                       Run 27, placed    Run 27, tree      Run 28, placed    Run 28, tree
==========================================  ================  ================  ================  ================
Tracker bypass, tag stage                   -28.3             +47.4             -87.2             +51.9
Tracker bypass, counter macro select        -19.1             +24.3             -13.4             +17.1
Tracker bypass, counter stage and buffers   -45.0             +31.6             +4.0              +29.5
Request set into the tracker (edge 0 to 1)  +23.9             +1.9              +58.5             +1.1
Whole mode, WNS                             -45.0             +1.9              -87.2             +1.1
Failing endpoints                           119               0                 282               0
==========================================  ================  ================  ================  ================

At global placement the registers of the tag and decision stages were spread
over the east half of the core, from 56 um to 176 um high, and the failing
paths held weak drivers on long nets that no repair had sized yet. The
placement repair and the repair after the tree close every loop in run 27,
so the misses of the trial were not a limit of the RTL, and no RTL change
or SLVT cell was needed.

Both loops compare the request with all four ways, whose read registers sit
in the two channels that the tracker macros face. Run 28 places the
write-back registers of both loops and the way choice (``tag_wb_*``,
``ctr_wb_*``, ``s3_way``, ``s4_way``, 99 flip-flops) in a region of the lower
tracker row between the counter macros of ways 1 and 2, halfway between
the channels (``flow/tracker_region.tcl``). Before repair this moved the
worst path from the counter loop to the tag loop's buffers. After the tree
both runs are within 7 ps of each other in every loop class, and run 28 was
kept because it fixes the loops' place by the data flow rather than by the
placer's run. Its worst path after the tree is the write of the request's
set into a tag macro at edge 1, +1.1 ps with wires estimated from placement.

5. Routing and the flow's final timing
=======================================

Global routing ended with 8 gcell edges over the router's adjusted capacity,
3 after the repair, all with free tracks, and detailed routing ended with 0
violations and 0 antenna faults. The tightest area, at 96% of what detailed
routing can fill, lies in the channel of ways 0 and 1 in the lower row. The
flow's final timing with its own extraction, by ``make grade-timing
GRADE_TIMING_STAGE=6_final``, is listed below.

==========================================  ==========
Class or figure                             Slack (ps)
==========================================  ==========
func_full and func_half, WNS                +33.6
scan_shift, WNS                             +866.3
Hold at SS, every mode                      +38.3
Tracker bypass, tag stage                   +61.4
Tracker bypass, counter macro select        +38.6
Tracker bypass, counter stage and buffers   +33.6
Request set into the tracker (edge 0 to 1)  +40.5
Hazard compare                              +51.1
Probe to pending lookup                     +60.6
==========================================  ==========

6. Sign-off
===========

Run 29 is ``signoff run signoff/mse_1g.toml`` on run 28 in the working build,
with the sources and scripts of commit dd6a23b. The first run failed only its
record check, since ``runs/signoff.csv`` had no row for ``mse_1g``:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mse_1g: run once with --record, and commit it
   SIGNOFF FAIL mse_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The same run with ``--record`` gave the same figures and wrote the file:

::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_accept_per_kcycle=1000 bench_update_drops=0 bench_outcome_drops=366 bench_held_requests=3122
   bench_cycles=15133 synth_cells=55588 die_area_um2=30027 core_area_um2=28509 cell_area_um2=10407
   wire_length_um=5.2066e+05 power_mw=51.194 period_ns=1 setup_slack_ns=0.043998 hold_slack_ns=0.013627
   timed_endpoints=85435 exceptions=49 excepted_endpoints=2248 max_delays_ns=1
   SIGNOFF PASS mse_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main items of the report are listed below.

==============================  ===============================================================
Item                            Result
==============================  ===============================================================
Setup, func_full and func_half  +44.0 ps at SS, from ``set_q[3][7]`` to ``word_q[1][20]`` of
                                the counter buffer of way 1; +153.1 ps at TT, +198.0 ps at FF
Setup, scan_shift               +867.0 ps at SS
Hold                            +13.6 ps at FF, a link synchronizer stage; +38.2 ps at SS
Port skew at SS                 fab_clk 10.8 ps (limit 50), lnk_clk_f 1.2 ps, reg_clk 0.8 ps
Static IR drop                  VDD 1.35%, VSS 1.65% (limit 3%)
Power, workload at TT           51.19 mW
DRC, LVS                        0 violations; pass
Routing                         0 opens, 0 shorts, 0 violations, no net above M7
Gate-level runs                 24 of 24: the twelve runs on the synthesized and final netlists
Equivalence                     final netlist against the synthesized one, and the RTL
Coverage                        99.76% of lines, 98.14% of branches
Mutants                         93.3% (28 of 30), control 90.0% (18 of 20)
==============================  ===============================================================

Run 30, ``make signoff`` in a clean clone of commit 5130c4f (release 1.2,
``release.rst``), rebuilt the grade's layout byte for byte (DEF sha256
0251021e...) and gave SIGNOFF PASS with the same figures and the record
check passing.

The mutants are the draw of run 23 and ``grade_function.rst`` at the same
places, with the same survivors (6, 29, 101 and 108, ``mutants.rst``
section 4), since the grade's RTL did not change. Every path into or out of
a memory rests on the memories' typical view with a 10% derate, so those
figures are estimates.

7. Own checks
=============

``make grade-owncheck`` runs the own checks on the grade's layout, sources
and constraints. The results are listed below.

====================================  ==========================================================  ======
Check                                 Result                                                      State
====================================  ==========================================================  ======
Skew and insertion at SS              fab_clk 35.6 ps skew, latest 300.8 ps; lclk 2.8 ps,         pass
                                      latest 140.4 ps; reg_clk 1.3 ps
SLVT share                            0 of 63,226 cells                                           pass
Outline, pins and macros against 1.0  section 2                                                   pass
Exceptions at each stage              section 3                                                   pass
Supply layers, power sources          straps on M8 and M9, pins on M9; ``signoff/power.toml``     pass
                                      matches the grade's straps
Scan shift, eight chains              chains of 1,704 and 1,705 flip-flops, 3,474 shifts, 0 wrong  pass
Four-state run after reset            no control output unknown for 400 cycles                    pass
Clock mux gating                      every enable changes while its source is low at the gate    pass
Rate switches on the RTL              no phase under 500 ps, bench passes                         pass
Rate switches on the final netlist    82,671 phases over 24 switches, shortest 0.500 ns high      pass
                                      and low, bench passes (no request lost or duplicated)
lclk phase at the mux output, routed  func_full low 498.68 ps at SS, 499.12 ps at FF              open
====================================  ==========================================================  ======

The rate-switch run on the final netlist (``make lclk-phase-netlist``) uses
the kit's cell models without delays and probes the output pin of the link
mux's NAND3. It fails on a forced phase of 0.2 ns. The lclk phase at the mux
output has the cause of release 1.0: the two phases add up to the period, so
both reach 500 ps only with equal rise and fall delays at each corner. It
stands in ``signoff/pending``.

8. Not run
==========

Sign-off left nothing to an ECO stage, so the grade has none. Antennas are
not applicable to the kit in sign-off, and the flow's own antenna check
found none. The scan chains were not stitched by another seed or thread
count, and CI runs the grade's flow through global placement at 4 threads,
whose placement is not the released one.
