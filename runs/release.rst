.. ==============================================================================
.. release.rst: releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 of the mse block
.. ==============================================================================

=========================
Run record: releases
=========================

1. Release 1.5, four repairs
============================

1.1 Release
-----------

Release 1.5 of the ``mse`` block is commit dd01b81. It is release 1.4 with
four functional defects repaired in the RTL (``repair/rtl.patch``), on a
layout of its own made by the grade's and the spare flow
(``repair_layout.rst``), with its bench extended by the locked
``tb/passed_over.patch`` and by ``repair/tb.patch`` (``repair_bench.rst``).
Its ports, registers, reset values and ID are those of release 1.4.
``rtl/``, ``tb/`` and the patches of releases 1.1 to 1.4 are unchanged, and
releases 1.0 to 1.3 rebuild byte for byte. Release 1.4's change in metal is
no longer built; it builds at commit a1a796c (tag v1.4). Later commits add
run records, the README and corrections to the documents, and change no
file that the build or the sign-off reads.

The sign-off command gave SIGNOFF PASS for ``mse``, ``mse-eco`` and
``mse_1g`` (on the 1.5 layout) in the release run, and SIGNOFF PASS for
``mse_1g`` with ``--release``. The block is still **not signed off**,
because the lclk phase at the link mux output misses its target by under
two picoseconds on each layout (section 1.4).

1.2 Runs
--------

Each step below ran in a clean clone of commit dd01b81 (run 39), with its own
empty build folder, in the order listed. Continuous integration ran in a
clean clone of commit fb01212 at the same time and passed in 16 min 4 s.

==================================================  ==============  ===========================================================
Step                                                Time            Verdict
==================================================  ==============  ===========================================================
``make signoff``                                    111 min 32 s    ``mse`` SIGNOFF PASS, 29 checks; ``mse-eco`` SIGNOFF PASS,
                                                                    30 checks; ``mse_1g`` SIGNOFF PASS on the 1.5 layout, 29
                                                                    checks; own checks on the layouts all pass but
                                                                    ``lclk-phase-layout``, so the target ends with ``signoff:
                                                                    failed: lclk-phase-layout eco:lclk-phase-layout
                                                                    repair-owncheck``
``signoff run signoff/mse_1g.toml --release``       41 min 28 s     SIGNOFF PASS, 29 checks
==================================================  ==============  ===========================================================

``make signoff`` built the layouts of releases 1.0, 1.1 and 1.5 and rebuilt
those of 1.2 and 1.3, and their final DEFs equal those of the working build
byte for byte: release 1.0 (run 15, sha256 540ca8ca...), release 1.1 (run
20, e4c77c15...), release 1.2 (run 28, 0251021e..., checked by ``make
grade-release-def``), release 1.3 (run 31, ad35b68c..., checked by ``make
spare-release-def``) and release 1.5 (run 38, d0f587d0...). ``make
bench-periods`` passed 660 of 660 runs, and its eleven misstated runs failed
on their own checks, among them the 1.4 sources with the 1.5 bench on each
of the four rules. ``make repair-owncheck`` passed every check but the lclk
phase, and ``make repair-handoff`` built and checked the views (192 port
paths, a top within 0.7 ps of the flat block). The last lines of the
sign-off of release 1.5 are::

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_accept_per_kcycle=1000 bench_update_drops=0 bench_outcome_drops=424
            bench_held_requests=3103 bench_cycles=15223 synth_cells=56292 die_area_um2=30027
            core_area_um2=28509 cell_area_um2=10574 wire_length_um=5.0147e+05 power_mw=51.228
            period_ns=1 setup_slack_ns=0.0275 hold_slack_ns=0.0129 ...
   SIGNOFF PASS mse_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw of the release run caught 28 of 30 (93.3%) and 18 of 20
(90.0%). Its survivors are numbers 7, 30, 101 and 108, of the same kinds
as the four of release 1.3 (``mutants.rst``); the survivor of the first
1.5 sign-off is caught by the phase added for it (``repair_bench.rst``).

A first clean-checkout run, of commit 925ab3b, was stopped when the bench
phase for that survivor was added.

1.3 Figures
-----------

The figures of release 1.5 against 1.4 are listed below, from run 39 and
run 34.

=====================================  ================  ================
Figure (sign-off)                      Release 1.4       Release 1.5
=====================================  ================  ================
Setup, func_full, SS with OCV          +34.9 ps          +27.5 ps
Hold at FF                             +13.4 ps          +12.9 ps
Static drop                            1.69%             1.48%
Power, workload at TT                  51.18 mW          51.23 mW
Placed cells                           64,091            64,987
Spare cells                            847 free          872
Wire length                            520,600 um        501,471 um
Coverage, lines and branches           99.76%, 98.14%    99.76%, 98.77%
Mutants, all and control               93.3%, 90.0%      93.3%, 90.0%
=====================================  ================  ================

1.4 Open
--------

The lclk phase at the link mux output is 498.37 ps (low) at SS and 499.40 ps
(low) at FF on the 1.5 layout, against 500 ps, and stands in
``signoff/pending`` as row ``repair_lclk_phase_layout`` with the cause of
the rows before it.

2. Release 1.4, a change in metal
=================================

2.1 Release
-----------

Release 1.4 of the ``mse`` block is commit a1a796c. It is release 1.3 with
``CONTROL`` resetting to 0x4, so that speculation is off until software
enables it, and ``ID`` 0x4D534504, made in metal and via layers on a copy of
the routed 1.3 layout with five spare gates (``metal_layout.rst``). The RTL
and bench changes are the patches ``eco/metal/rtl.patch`` and
``eco/metal/tb.patch`` (``metal_bench.rst``); ``rtl/``, ``tb/``, the patches of
releases 1.1 and 1.2 are unchanged, and releases 1.0 to 1.3 rebuild byte for byte.
Later commits add run records, the README, the tools' notes and corrections
to the documents, and change no file that the build or the sign-off reads.

The sign-off command gave SIGNOFF PASS for ``mse``, ``mse-eco``, ``mse_1g``
(on the 1.3 layout) and ``mse_1g-eco`` (on the 1.4 layout) in the release
run, and SIGNOFF PASS for ``mse_1g-eco`` with ``--release``. The block is
still **not signed off**, because the lclk phase at the link mux output
misses its target by under two picoseconds on each layout (section 2.5).

2.2 Runs
--------

Each step below ran in a clean clone of commit a1a796c (run 34), with its own
empty build folder, in the order listed. Continuous integration ran in a
clean clone of commit 520a59e at the same time.

==================================================  ==============  ===========================================================
Step                                                Time            Verdict
==================================================  ==============  ===========================================================
``make signoff``                                    94 min 55 s     ``mse`` SIGNOFF PASS, 29 checks; ``mse-eco`` SIGNOFF PASS,
                                                                    30 checks; ``mse_1g`` SIGNOFF PASS on the 1.3 layout, 29
                                                                    checks; ``mse_1g-eco`` SIGNOFF PASS on the 1.4 layout,
                                                                    30 checks; own checks on the layouts all pass but
                                                                    ``lclk-phase-layout``, so the target ends with ``signoff:
                                                                    failed: lclk-phase-layout eco:lclk-phase-layout
                                                                    spare-owncheck metal-owncheck``
``signoff run signoff/mse_1g_eco.toml --release``   23 min 22 s     SIGNOFF PASS, 30 checks
``make spare-handoff metal-handoff``                3 min 24 s      ``handoff_check: PASS`` for 1.3 and 1.4, each SDC PASS
                                                                    when read alone, the bad copies fail, 192 port paths
                                                                    compared for each; ``make metal-view-shift`` ran after
==================================================  ==============  ===========================================================

``make signoff`` rebuilt the five layouts, and their final DEFs equal those
of the working build byte for byte: release 1.0 (run 15, sha256
540ca8ca...), release 1.1 (run 20, e4c77c15...), release 1.2 (run 28,
0251021e..., checked by ``make grade-release-def``), release 1.3 (run 31,
ad35b68c..., checked by ``make spare-release-def``) and release 1.4 (run 33,
3ec817da...). ``make bench-periods`` passed 528 of 528 runs, and its seven
misstated runs failed on their own checks. The last lines of the sign-off of
release 1.4 are::

   PASS  frozen       17 of 17 items passed, 143 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_accept_per_kcycle=1000 bench_update_drops=0 bench_outcome_drops=417
            bench_held_requests=3077 bench_cycles=15223 synth_cells=55417 die_area_um2=30027
            core_area_um2=28509 cell_area_um2=10506 wire_length_um=5.206e+05 power_mw=51.183
            period_ns=1 setup_slack_ns=0.034933 hold_slack_ns=0.013381 ...
   SIGNOFF PASS mse_1g-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two earlier clean-checkout runs were stopped. In the first, of commit
331bb8a, the loop of ``make signoff`` took ``bench-periods`` as a missing
target: it tests each target with ``make -n``, which runs sub-make lines,
and a new line wrote its log into a folder that a clean checkout did not
have yet (fixed in 3c5f0ad). In the second, the 1.4 build ran beside the 1.3
sign-off and made the grade's source copy again, which removed the files
that sign-off was reading, so ``mse_1g`` failed its design, bench, coverage,
mutant, gate-level, power and IR checks (fixed in a1a796c, which builds 1.4
first). ``mse`` and ``mse-eco`` had passed in that run.

2.3 Masks
---------

The per-layer XOR of the flattened GDS files of 1.3 and 1.4 (``make
metal-masks``) lists the masks that change, for the mask order. It is a
report, not a check.

=======  ====================  =====  ==========  =======  ===========
Layer    Name                  Added  Added um2   Removed  Removed um2
=======  ====================  =====  ==========  =======  ===========
20/0     M2 drawing              122       1.205       55        0.230
21/0     V1 drawing               52       0.017       45        0.015
25/0     V2 drawing              188       0.061       79        0.026
30/0     M3 drawing              123       2.374       47        0.610
35/0     V3 drawing               78       0.034       37        0.016
40/0     M4 drawing               40       1.251       19        0.632
45/0     V4 drawing                6       0.003        5        0.003
50/0     M5 drawing                3       0.034        2        0.097
=======  ====================  =====  ==========  =======  ===========

M1 does not change although the DEF gives the new vias an M1 shape, because
each lies within a cell's pin. No layer of the base (wells, diffusion, poly,
contacts) and no layer above M5 changes.

2.4 Figures and views
---------------------

The main figures of release 1.4 in the release run are listed below beside
those of release 1.3 (run 32). The README's table of targets gives each
against its limit.

======================================  =============================  =============================
Figure                                  Release 1.4 (``mse_1g-eco``)   Release 1.3 (``mse_1g``)
======================================  =============================  =============================
Worst setup, SS                         +34.9 ps                       +34.9 ps
Worst setup, SS, scan_shift             +866.9 ps                      +866.9 ps
Worst hold, FF                          +13.4 ps (scan_shift)          +12.8 ps (scan_shift)
Cells changed, nets rerouted            none, 17                       not applicable
Spares in use                           5 of 852                       none
Wire length                             520,600 um                     520,429 um
Static drop                             1.69% at most                  1.69% at most
Power, workload at TT                   51.18 mW                       51.17 mW
Mutants, all and control                93.3%, 90.0%                   93.3%, 90.0%
Coverage, lines and branches            99.76%, 98.14%                 99.76%, 98.14%
lclk phase at the mux output, routed    498.72 ps (low, SS),           the same
                                        499.16 ps (low, FF)
Masks changed against 1.3               8 (M2 to M5, V1 to V4)         not applicable
======================================  =============================  =============================

``make metal-handoff`` wrote the views of release 1.4 from the 1.4 layout
and the grade's constraints into the folder handoff_1.4 of the build folder,
with the names of those of release 1.3. Every one of 192 port paths of a
view at a top lies within 1.2 ps of the flat block, and ``make
metal-view-shift`` finds the views moved from those of 1.3 by 0.1 ps on the
mean and 0.6 ps at most (the clock-to-output of ``reg_ack`` in scan_shift at
SS).

2.5 Open
--------

The lclk phase at the link mux output is open on the 1.4 layout as on 1.3
(``metal_lclk_phase_layout`` in ``signoff/pending``): low 498.72 ps at SS
and 499.16 ps at FF in func_full, with the cause of ``lclk_phase_layout``.
No spare flip-flop was used, so that step of the procedure for a metal-only
change (implementation document, section 12.6) has not been run. The bench
patch of 1.4 is not yet in the lock.

3. Release 1.3, spare cells in the 1 GHz grade
==============================================

3.1 Release
-----------

Release 1.3 of the ``mse`` block is commit 3dd6615. It is the 1 GHz grade of
release 1.2 with 852 spare cells in 46 clusters in its layout
(``spare_layout.rst``), inserted after the clock tree by a flow of its own
from a copy of the grade's tree database. The sources, constraints, pins,
outline, function and ID (0x4D534503) are those of release 1.2, and
releases 1.0, 1.1 and 1.2 rebuild byte for byte. Later commits add run
records, the README, the tools' notes and corrections to the documents, and
change no file that the build or the sign-off reads.

The sign-off command gave SIGNOFF PASS for ``mse``, ``mse-eco`` and ``mse_1g``
(on the 1.3 layout) in the release run, and SIGNOFF PASS for ``mse_1g`` with
``--release``. The block is still **not signed off**, because the lclk phase
at the link mux output misses its target by under two picoseconds on each
layout (section 3.5).

3.2 Runs
--------

Each step below ran in a clean clone of commit 3dd6615 (run 32), with its own
empty build folder, in the order listed.

=================================================  ==============  ===========================================================
Step                                               Time            Verdict
=================================================  ==============  ===========================================================
``make signoff``                                   77 min 2 s      ``mse`` SIGNOFF PASS, 29 checks; ``mse-eco`` SIGNOFF PASS,
                                                                   30 checks; ``mse_1g`` SIGNOFF PASS on the 1.3 layout, 29
                                                                   checks; own checks on the layouts all pass but
                                                                   ``lclk-phase-layout``, so the target ends with ``signoff:
                                                                   failed: lclk-phase-layout eco:lclk-phase-layout
                                                                   spare-owncheck``
``signoff run signoff/mse_1g.toml --release``      27 min 41 s     SIGNOFF PASS, 29 checks
``make spare-handoff``                             1 min 41 s      ``handoff_check: PASS``, each SDC PASS when read alone,
                                                                   the bad copies fail, the renamed spare included, 192
                                                                   port paths compared
=================================================  ==============  ===========================================================

``make signoff`` rebuilt the four layouts, and their final DEFs equal those
of the working build byte for byte: release 1.0 (run 15, sha256
540ca8ca...), release 1.1 (run 20, e4c77c15...), release 1.2 (run 28,
0251021e..., checked by ``make grade-release-def``) and release 1.3 (run 31,
ad35b68c...). The last lines of the sign-off of release 1.3 are::

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_accept_per_kcycle=1000 bench_update_drops=0 bench_outcome_drops=366
            bench_held_requests=3122 bench_cycles=15133 synth_cells=55588 die_area_um2=30027
            core_area_um2=28509 cell_area_um2=10506 wire_length_um=5.2043e+05 power_mw=51.171
            period_ns=1 setup_slack_ns=0.034933 hold_slack_ns=0.012839 timed_endpoints=85435
            exceptions=49 excepted_endpoints=2248 max_delays_ns=1
   SIGNOFF PASS mse_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3.3 Figures
-----------

The main figures of release 1.3 in the release run are listed below beside
those of release 1.2 (run 30). The README's table of targets gives each
against its limit.

======================================  =============================  =============================
Figure                                  Release 1.3 (``mse_1g``)       Release 1.2 (``mse_1g``)
======================================  =============================  =============================
Worst setup, SS                         +34.9 ps                       +44.0 ps
Worst setup, SS, scan_shift             +866.9 ps                      +867.0 ps
Worst hold, FF                          +12.8 ps (scan_shift)          +13.6 ps (func_full)
Placed cells, spares                    64,091, 852                    63,226, none
Cell and macro area                     10,506 um2, 6,134 um2          10,407 um2, 6,134 um2
Wire length                             520,429 um                     520,658 um
Static drop                             1.69% at most                  1.65% at most
Power, workload at TT                   51.17 mW                       51.19 mW
Mutants, all and control                93.3%, 90.0%                   93.3%, 90.0%
Coverage, lines and branches            99.76%, 98.14%                 99.76%, 98.14%
Skew, SS (fab_clk, lclk, reg_clk)       35.5, 2.8, 1.3 ps              35.6, 2.8, 1.3 ps
Insertion, SS (fab_clk, lclk)           301.6, 140.0 ps                300.8, 140.4 ps
lclk phase at the mux output, routed    498.72 ps (low, SS),           498.68 ps (low, SS),
                                        499.16 ps (low, FF)            499.12 ps (low, FF)
Mux enables, least slack at the gates   +115.88 ps setup,              +116.39 ps setup,
                                        +79.77 ps hold                 +79.86 ps hold
Scan shift                              8 chains, 3,474 shifts,        the same
                                        0 wrong bits
Spare reach, core set                   24.8 um at worst               not applicable
======================================  =============================  =============================

3.4 Hand-off views
------------------

``make spare-handoff`` wrote the views of release 1.3 from the spare layout
and the grade's constraints into the folder handoff_1.3 of the build folder:
the GDS, the LEF abstract, nine Liberty views, the netlist, the SPEF and the
three mode SDCs at ``fab_clk`` 1000 ps. Its checks passed as for release 1.2,
the SDC check leaving out a warning whose 130 pins are all on spare
flip-flops, and the bad copies failed, the netlist with one spare renamed out
of the prefix included. ``make handoff-compare`` timed 192 port paths, and
every top figure was within 1.2 ps of the flat timing. The views moved from
those of release 1.2 by 1.7 ps on the mean and 14.5 ps at most.

3.5 Open
--------

The lclk phase at the link mux output is open on the 1.3 layout
(``grade_lclk_phase_layout`` in ``signoff/pending``): low 498.72 ps at SS
and 499.16 ps at FF in func_full, with the cause of ``lclk_phase_layout``.
No change has been made with the spares, so the procedure for a metal-only
change (implementation document, section 12.6) has not been run.

4. Release 1.2, the 1 GHz grade
===============================

4.1 Release
-----------

Release 1.2 of the ``mse`` block is the 1 GHz speed grade, commit
5130c4f. Its sources are those of release 1.1 with
``grade/rtl.patch`` (76 pending entries, ID 0x4D534503), synthesized at a
``fab_clk`` period of 1.000 ns and laid out by the grade's own flow on the
outline, pins and power grid of release 1.0 (``grade_layout.rst``). The RTL
and scripts of releases 1.0 and 1.1 are unchanged, and both rebuild byte for
byte. Later commits up to release 1.3 add run records, the README and
corrections to the documents, and change no file that the build or the
sign-off reads. Release 1.3 points the grade's sign-off configuration at its
spare layout, and ``make signoff`` still builds the layout of release 1.2 and
compares its final DEF with that of run 28.

The sign-off command gave SIGNOFF PASS for ``mse``, ``mse-eco`` and ``mse_1g``
in the release run, and SIGNOFF PASS for ``mse_1g`` with ``--release``. The
block is still **not signed off**, because one own check, the lclk phase at
the link mux output, misses its target by under two picoseconds on each of
the three layouts (section 4.5).

4.2 Runs
--------

Each step below ran in a clean clone of commit 5130c4f (run 30), with its own
empty build folder, in the order listed.

=================================================  ==============  ===========================================================
Step                                               Time            Verdict
=================================================  ==============  ===========================================================
``make signoff``                                   70 min 34 s     ``mse`` SIGNOFF PASS, 29 checks; ``mse-eco`` SIGNOFF PASS,
                                                                   30 checks; ``mse_1g`` SIGNOFF PASS, 29 checks; own checks
                                                                   on the three layouts all pass but ``lclk-phase-layout``,
                                                                   so the target ends with ``signoff: failed:
                                                                   lclk-phase-layout eco:lclk-phase-layout grade-owncheck``
``signoff run signoff/mse_1g.toml --release``      27 min 32 s     SIGNOFF PASS, 29 checks
``make grade-handoff``                             1 min 28 s      ``handoff_check: PASS``, each SDC PASS when read alone,
                                                                   the six bad copies fail, 192 port paths compared
=================================================  ==============  ===========================================================

``make signoff`` rebuilt the three layouts, and their final DEFs equal those
of the working build byte for byte: release 1.0 (run 15, sha256
540ca8ca...), release 1.1 (run 20, e4c77c15...) and the grade (run 28,
0251021e...). The grade was built from synthesis to GDS beside the sign-off
of release 1.1, and its sign-off took 24 min 23 s on 8 jobs. The last lines
of the grade's sign-off are::

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_accept_per_kcycle=1000 bench_update_drops=0 bench_outcome_drops=366
            bench_held_requests=3122 bench_cycles=15133 synth_cells=55588 die_area_um2=30027
            core_area_um2=28509 cell_area_um2=10407 wire_length_um=5.2066e+05 power_mw=51.194
            period_ns=1 setup_slack_ns=0.043998 hold_slack_ns=0.013627 timed_endpoints=85435
            exceptions=49 excepted_endpoints=2248 max_delays_ns=1
   SIGNOFF PASS mse_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4.3 Figures
-----------

The main figures of the grade in the release run are listed below beside
those of release 1.1. The README's table of targets gives each against its
limit.

======================================  =============================  =============================
Figure                                  Release 1.2 (``mse_1g``)       Release 1.1 (``mse-eco``)
======================================  =============================  =============================
``fab_clk`` period                      1.000 ns                       1.111 ns
Worst setup, SS                         +44.0 ps                       +54.7 ps
Worst setup, SS, scan_shift             +867.0 ps                      +864.0 ps
Worst hold, FF                          +13.6 ps (func_full)           +5.8 ps (scan_shift)
Placed cells, synthesized cells         63,226, 55,588                 60,687, 53,807
Cell and macro area                     10,407 um2, 6,134 um2          10,035 um2, 6,134 um2
Wire length                             520,658 um                     468,795 um
Static drop                             1.65% at most                  1.68% at most
Power, workload at TT                   51.2 mW                        48.8 mW
Mutants, all and control                93.3% (28 of 30), 90.0%        93% (28 of 30), 90%
                                        (18 of 20)                     (18 of 20)
Coverage, lines and branches            99.76%, 98.14%                 99.8%, 98.1%
Skew, SS (fab_clk, lclk, reg_clk)       35.6, 2.8, 1.3 ps              32.4, 3.8, 2.1 ps
Insertion, SS (fab_clk, lclk)           300.8, 140.4 ps                296.6, 174.9 ps
lclk phase at the mux output, routed    498.68 ps (low, SS),           499.36 ps (high, SS),
                                        499.12 ps (low, FF)            499.53 ps (low, FF)
Mux enables, least slack at the gates   +116.39 ps setup,              +169.14 ps setup,
                                        +79.86 ps hold                 +80.79 ps hold
lclk phase, simulation                  0.500 ns over 24 switches,     0.500 ns over 24 switches
                                        on the RTL and the final
                                        netlist
Scan shift                              8 chains, 3,474 shifts,        8 chains, 3,374 shifts,
                                        0 wrong bits                   0 wrong bits
Outline and pins against 1.0            441 pins, 15 macros, as in     not applicable
                                        1.0
Exception commands at each stage        27, 29 from the tree on        20 at floorplan and placement
======================================  =============================  =============================

4.4 Hand-off views
------------------

``make grade-handoff`` wrote the views of release 1.2 from the grade's final
results and constraints into the folder handoff_1g of the build folder: the
GDS, the LEF abstract, nine Liberty views, the netlist, the SPEF and the three
self-contained mode SDCs at ``fab_clk`` 1000 ps. Its check read each view back
against the netlist's ports and the GDS top cell, whose box is (0, 0) to
(137.808, 217.890) um as in release 1.0, and each SDC alone on the hand-off
netlist and SPEF; the six bad copies of the check failed as they must. ``make
handoff-compare`` timed 192 port paths from the views against the flat block
at SS, TT and FF, and every top figure was within 1.2 ps of the flat timing.
The views are built by make from the release commit and are not committed.

4.5 Open
--------

The lclk phase at the link mux output from the routed timing is open on the
grade's layout (``grade_lclk_phase_layout`` in ``signoff/pending``): low
498.68 ps at SS and 499.12 ps at FF in func_full. The grade has the mux and
tree structure of release 1.0, and the cause is that of ``lclk_phase_layout``
(``signoff_release.rst``). The views of release 1.2 are released from the
grade's layout with the item open.

5. Release 1.1
==============

5.1 Release
-----------

Release 1.1 of the ``mse`` block is commit 2dc6ab2. It is the ECO of run 20
on the layout of release 1.0 (``eco.rst``): a flag of a broken rate-switch
rule in ``STATUS[1]`` and ID revision 0x02. Later commits add run records,
the README and corrections to the documents, and change no file that the
build or the sign-off reads.

The sign-off command gave SIGNOFF PASS for both configurations in the
release run, ``mse`` for release 1.0 and ``mse-eco`` for release 1.1, and
for ``mse-eco`` with ``--release``. The block is still **not signed off**,
because one own check, the lclk phase at the link mux output, misses its
target by under a picosecond on both layouts (section 5.5).

5.2 Runs
--------

Each step below ran in a clean clone of commit 2dc6ab2 (run 21), with its
own empty build folder, in the order listed.

=================================================  ==============  ===========================================================
Step                                               Time            Verdict
=================================================  ==============  ===========================================================
``make signoff``                                   92 min 32 s     ``mse`` SIGNOFF PASS, 29 checks; ``mse-eco`` SIGNOFF PASS,
                                                                   30 checks; own checks on both layouts all pass but
                                                                   ``lclk-phase-layout``, so the target ends with
                                                                   ``signoff: failed: lclk-phase-layout
                                                                   eco:lclk-phase-layout``
``signoff run signoff/mse_eco.toml --release``     37 min 9 s      SIGNOFF PASS, 30 checks
``make handoff``                                   1 min 59 s      ``handoff_check: PASS``, and each of the three SDCs PASS
                                                                   when read alone
``make handoff-compare``                           33 s            192 port paths compared, 0 through a memory
``make handoff`` of release 1.0 (``HANDOFF_FROM``  2 min 1 s       ``handoff_check: PASS``, each SDC PASS, and the copies
and ``HANDOFF`` set)                                               equal the flow's results of run 15
=================================================  ==============  ===========================================================

``make signoff`` rebuilt the 1.0 layout from synthesis to GDS, and its final
DEF equals that of run 15 byte for byte (sha256 540ca8ca...). The ECO's
synthesis, layout, final report and GDS ran beside the 1.0 sign-off, and the
ECO's final DEF equals that of run 20 in the working build byte for byte
(sha256 e4c77c15...). The last lines of the two sign-off runs are::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 419 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

5.3 Figures
-----------

The main figures of the release run are listed below for both releases. The
README's table of targets gives those of 1.1 against their limits.

======================================  =============================  =============================
Figure                                  Release 1.1 (``mse-eco``)      Release 1.0 (``mse``)
======================================  =============================  =============================
Worst setup, SS                         +54.7 ps                       +54.6 ps
Worst setup, SS, scan_shift             +864.0 ps                      +864.0 ps
Worst hold, FF                          +5.8 ps (scan_shift)           +6.3 ps (scan_shift)
Placed cells, synthesized cells         60,687, 53,807                 60,659, 53,785
Cell and macro area                     10,035 um2, 6,134 um2          10,032 um2, 6,134 um2
Wire length                             468,795 um                     468,297 um
Static drop                             1.68% at most                  1.68% at most
Power, workload at TT                   48.8 mW                        48.8 mW
Mutants, all and control                93% (28 of 30), 90%            93% (28 of 30), 90%
                                        (18 of 20)                     (18 of 20)
Coverage, lines and branches            99.8%, 98.1%                   99.8%, 97.5%
Frozen check                            28 cells added, none removed,  not applicable
                                        resized or moved, 438 nets
                                        rerouted
Skew, SS (fab_clk, lclk, reg_clk)       32.4, 3.8, 2.1 ps              32.4, 3.8, 2.1 ps
lclk phase at the mux output, routed    499.36 ps (high, SS),          499.37 ps (high, SS),
                                        499.53 ps (low, FF)            499.53 ps (low, FF)
Mux enables, least slack at the gates   +169.14 ps setup,              +169.14 ps setup,
                                        +80.79 ps hold                 +80.73 ps hold
lclk phase, simulation                  0.500 ns over 14 switches      0.500 ns over 10 switches
Scan shift                              8 chains, 3,374 shifts,        8 chains, 3,374 shifts,
                                        0 wrong bits                   0 wrong bits
ECO timing table, worst slacks          equal to 1.0 within 0.1 ps     not applicable
======================================  =============================  =============================

5.4 Hand-off views
------------------

``make handoff`` wrote the views of release 1.1 from the ECO's final
results: the GDS, the LEF abstract, nine Liberty views, the netlist, the
SPEF and the three self-contained mode SDCs. Its check read each view back
against the netlist's ports and the GDS top cell, whose box is (0, 0) to
(137.808, 217.890) um, and each SDC alone on the hand-off netlist and SPEF.
``make handoff-compare`` timed 192 port paths from the views against the
flat block at SS, TT and FF, and every top figure was within 1.3 ps of the
flat timing, as for release 1.0. The views of release 1.0 were built and
checked again in the same clone from the flow's own results. The views are
built by ``make handoff`` from the release commit and are not committed.

5.5 Open
--------

The lclk phase at the link mux output from the routed timing is open on
both layouts (``eco_lclk_phase_layout`` and ``lclk_phase_layout`` in
``signoff/pending``), with the cause and attempts given in
``signoff_release.rst``. The ECO did not touch the mux or its tree. The
views of release 1.1 are released from the ECO's layout with the item open.

6. Release 1.0
==============

6.1 Release
-----------

Release 1.0 of the ``mse`` block is commit 3f2b2dd. Its layout is run 15 on
the frozen outline, rebuilt from that commit in an empty build folder. Later
commits add run records, the README and corrections to the documents, and
change no file that the build or the sign-off reads.

The sign-off command gave SIGNOFF PASS in the release run and with
``--release``. The block is still **not signed off**, because one own check,
the lclk phase at the link mux output from the routed timing, misses its
target by under a picosecond (section 6.5).

6.2 Runs
--------

Each step below ran in a clean clone of commit 3f2b2dd, with its own empty
build folder, in the order listed.

=============================================  ==============  ===========================================================
Step                                           Time            Verdict
=============================================  ==============  ===========================================================
``make signoff``                               47 min 38 s     sign-off SIGNOFF PASS, 29 checks; own checks all pass but
                                                               ``lclk-phase-layout``, so the target ends with
                                                               ``signoff: failed: lclk-phase-layout``
``signoff run signoff/mse.toml --release``     41 min 1 s      SIGNOFF PASS, 29 checks
``make handoff``                               1 min 26 s      ``handoff_check: PASS``, and each of the three SDCs PASS
                                                               when read alone
``make handoff-compare``                       16 s            42 port paths compared, 0 through a memory
=============================================  ==============  ===========================================================

``make signoff`` built the layout from synthesis to GDS in 4 min 14 s, and
its final DEF equals that of run 15 in the working build byte for byte
(sha256 540ca8ca...). Both sign-off runs give the figures below and differ
in nothing but their times. Their last lines are::

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_accept_per_kcycle=1000 ... die_area_um2=30027 core_area_um2=28509
            cell_area_um2=10032 wire_length_um=4.683e+05 power_mw=48.806 period_ns=1.111
            setup_slack_ns=0.05463 hold_slack_ns=0.006275 timed_endpoints=83026
            exceptions=49 excepted_endpoints=2244 max_delays_ns=1
   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6.3 Figures
-----------

The main figures of the release run are listed below. The README's table of
targets gives each against its limit.

======================================  ===================================================
Figure                                  Release run
======================================  ===================================================
Worst setup, SS                         +54.6 ps (func_full and func_half)
Worst setup, SS, scan_shift             +864.0 ps
Worst hold, FF                          +6.3 ps (scan_shift), +11.5 ps (functional modes)
Die, core                               30,027 um2 (goal 30,030), 28,509 um2
Starting utilization, height/width      54.15%, 1.5999
Placed cells, synthesized cells         60,659, 53,785
Cell and macro area                     10,032 um2, 6,134 um2
Wire length                             468,297 um on M2 to M7
Static drop                             VDD 1.68%, VSS 1.34%
Power, workload at TT                   48.8 mW, 26.6 mW of it in the memories
Skew and insertion, SS                  fab_clk 32.4 ps and 296.6 ps, lclk 3.8 ps and
                                        174.8 ps
SLVT share                              0%
lclk phase, simulation of ten switches  0.500 ns shortest
lclk phase at the mux output, routed    499.37 ps (high, SS), 499.53 ps (low, FF)
Mutants, all and control                90% (27 of 30), 85% (17 of 20)
Coverage, lines and branches            99.8%, 97.5%
Exceptions                              49, none without a path
Scan shift                              8 chains, 3,374 shifts, 0 wrong bits
======================================  ===================================================

6.4 Hand-off views
------------------

``make handoff`` wrote the views listed in section 9 of the implementation
document from the release layout: the GDS, the LEF abstract, nine Liberty
views, the netlist, the SPEF and the three self-contained mode SDCs. Its
check read each view back against the netlist's ports and the GDS top cell,
and each SDC alone on the hand-off netlist and SPEF. The GDS has the one
top cell ``mse`` on a box from (0, 0) to (137.808, 217.890) um, and the
clock-to-output of req_ready falls from SS to TT to FF in each mode (456.44,
319.60 and 243.52 ps in the functional modes). The comparison of the views
with the flat block is the table of ``handoff.rst`` for run 15, which the
release run gave again line for line. The views are built by ``make
handoff`` from the release commit and are not committed.

6.5 Open
--------

The lclk phase at the link mux output from the routed timing (499.37 ps at
SS, 499.53 ps at FF, against 500 ps) is the one open item. It is listed in
``signoff/pending``, and ``signoff_release.rst`` gives its cause and the
three attempts. The views are released from this layout with the item open.
