.. ==============================================================================
.. runs.rst: table of the layout runs
.. ==============================================================================

====
Runs
====

Each run that decided something is listed below, newest last. Slacks are in
ps at the slow corner in func_full, the main mode, from the stage named. Area
is that of cells and macros as the flow reports it at the last stage, and
"not read" marks a figure that was not taken from that run. The first layouts
are described in ``first_layout.rst`` and the scanned ones (runs 6 to 9) in
``scan.rst``. Run 10 is sign-off's own extraction and checks on the layout
of run 5 (area from its placement check), described in ``signoff_first.rst``.
Run 11 is the scanned layout on an outline sized with the scan flip-flops,
described in ``outline.rst``. Run 13 reorders the chains by clock leaf after
the tree (``hold.rst``), and its hold figure is sign-off's at FF. Run 14 gives
the link clock mux NAND gates (``layout_clocks.rst``), and run 15 is the same
layout built from the scan constraints that bound the links between trees.
Run 16 is the whole sign-off of run 15 in the working build, and run 17 is
release 1.0: ``make signoff`` in a clean clone of commit 3f2b2dd, which
rebuilt the layout of run 15 byte for byte (``signoff_release.rst``,
``release.rst``). Runs 18 and 19 are ``make signoff`` in clean clones of
commits f7e6d86 and fa4e993, with the checks and bench phases added after
the release, and rebuilt the same layout (``signoff_checks.rst``). Their
area is sign-off's cells and macros (10,032 and 6,134 um2). Run 20 is the ECO of
release 1.1 on the layout of run 15, signed off in the working build
(``eco.rst``), with sign-off's area. Run 21 is release 1.1: ``make
signoff`` in a clean clone of commit 2dc6ab2, which rebuilt the layouts of
runs 15 and 20 byte for byte and signed off both (``release.rst``); its row
gives the figures of release 1.1. Run 22 is the 1 GHz trial: the 1.1 sources
synthesized at a fab_clk period of 1.000 ns and placed through global
placement on the 1.0 outline with ideal clocks (``trial_1g.rst``). Its hold
is that of func_full at SS, and 40 cells swapped to SLVT on its two failing
paths leave +11.3 ps. Run 23 is ``make signoff`` in a clean clone of commit
9046421, with the bench at six fab_clk periods and the grade's function
checks (``bench_periods.rst``). It rebuilt the layouts of runs 15 and 20 byte
for byte and signed off both, and its row gives the figures of release 1.1.
Run 24 is ``make signoff`` in a clean clone of commit 508ca55, after the
bench took the grade's size and ID from the run (``grade_function.rst``). It
rebuilt both layouts byte for byte, and every check passed but sign-off's
record check, in both configurations, on ``bench_cycles``: 15,030 against
the 14,115 recorded, because every run now ends with the configuration
check. ``signoff.csv`` took the new figure. Run 25 is ``make signoff`` in a
clean clone of commit 35dd0b9, which rebuilt both layouts byte for byte again
and signed off both. Run 26 is the same in a clean clone of commit 5e4f024,
after the full-rate runs were repeated at half rate (``make bench-periods``,
396 runs). The rows of runs 24 to 26 give the figures of release 1.1.
Runs 27 to 29 are the 1 GHz grade (``grade_layout.rst``): run 27 its flow on
the 1.0 outline and pins to the clock tree, run 28 the same with the tracker
region to GDS, and run 29 the whole sign-off of run 28. Their slacks are at
a ``fab_clk`` period of 1.000 ns. Run 27's WNS and TNS are at global
placement and its hold at SS after the tree; run 28's WNS, TNS and hold are
the flow's final timing at SS, and its overflow counts gcell edges over the
router's adjusted capacity, all with free tracks. Run 29's hold is
sign-off's at FF, and its area sign-off's cells and macros (10,407 and 6,134
um2).
Run 30 is release 1.2: ``make signoff`` in a clean clone of commit 5130c4f,
which rebuilt the layouts of runs 15, 20 and 28 byte for byte and signed off
all three (``release.rst``); its row gives the figures of the grade.
Run 31 is the grade's layout with 852 spare cells, built from a copy of the
tree database of run 28 and signed off in the working build
(``spare_layout.rst``). Its WNS, TNS and hold are sign-off's (hold at FF),
its overflow counts gcell edges over the router's adjusted capacity, all
with free tracks, and its area is sign-off's cells and macros (10,506 and
6,134 um2). Run 32 is release 1.3: ``make signoff`` in a clean clone of
commit 3dd6615, which rebuilt the layouts of runs 15, 20, 28 and 31 byte for
byte and signed off 1.0, 1.1 and 1.3 (``release.rst``); its row gives the
figures of release 1.3. Run 33 is the change in metal of release 1.4 on a
copy of the layout of run 31, routed with every other net held and signed
off in the working build (``metal_layout.rst``); it has no global route of
its own, and its figures are sign-off's. Run 34 is release 1.4: ``make
signoff`` in a clean clone of commit a1a796c, which rebuilt the layouts of
runs 15, 20, 28, 31 and 33 byte for byte and signed off 1.0, 1.1, 1.3 and
1.4 (``release.rst``); its row gives the figures of release 1.4.
Runs 35 to 38 are the layouts of release 1.5, made by the grade's and the
spare flow on the 1.5 sources (``repair_layout.rst``). Their WNS and TNS are
the flow's final timing at SS, at the period that their constraints gave
``fab_clk``: runs 35 and 36 read the release constraint files, at 1.111 ns,
by a fault of the constraint copies. Run 35's hold is sign-off's at its
period, from a slack check alone. Run 38's WNS and hold are those of its
whole sign-off in the working build (hold at FF), its overflow counts gcell
edges over the router's adjusted capacity after repair, all with free
tracks, and its area is sign-off's cells and macros (10,574 and 6,134 um2).
Run 39 is release 1.5: ``make signoff`` in a clean clone of commit dd01b81,
which rebuilt the layouts of runs 15, 20, 28, 31 and 38 byte for byte and
signed off 1.0, 1.1 and 1.5 (``release.rst``); its row gives the figures of
release 1.5.

===  ===========  ======================  ========  ========  ========  ===================  ==========  ===========
Run  RTL          Stage reached           WNS       TNS       Hold      Overflow (tracks)    Violations  Area (um2)
===  ===========  ======================  ========  ========  ========  ===================  ==========  ===========
1    80 entries   global placement        -55.2     -592.3    +6.1      not routed           not routed  not read
2    72 entries   clock tree              +5.6      0         +34.9     not routed           not routed  15,110
3    72 entries   detailed routing        not read  not read  not read  23                   38          not read
4    72 entries   detailed routing        not read  not read  not read  not read             6           15,289
5    72 entries   final, GDS              +31.9     0         +41.5     27, 9 after repair   0           15,274
6    72 entries   scan, slack at tree     -4840.4   -54409.5  -200.9    12, 5 after repair   0           16,565
7    72 entries   scan, final, GDS        +35.2     0         +32.2     16, 10 after repair  0           16,546
8    72 entries   scan, final, GDS        +34.8     0         +31.9     31, 18 after repair  0           16,516
9    72 entries   scan, final, GDS        +33.3     0         +37.6     15, 12 after repair  0           16,494
10   72 entries   whole sign-off of 5     +42.6     0         +41.5     not read             0           15,116
11   72 entries   scan, 54% outline, GDS  +63.6     0         +21.1     25, 3 after repair   0           16,615
12   72 entries   whole sign-off of 9     +44.5     0         +11.6     not read             0           16,494
13   72 entries   chains by leaf, GDS     +35.7     0         +13.7     not read             0           not read
14   72 entries   NAND link mux, GDS      +42.4     0         not read  14                   0           16,330
15   72 entries   constraints, GDS        +42.4     0         see 16    14                   0           16,330
16   72 entries   whole sign-off of 15    +54.6     0         +6.3      not read             0           16,166
17   72 entries   release, clean clone    +54.6     0         +6.3      14                   0           16,166
18   72 entries   added checks, clone     +54.6     0         +6.3      not read             0           16,166
19   72 entries   added bench, clone      +54.6     0         +6.3      not read             0           16,166
20   1.1 ECO      ECO, final, GDS         +54.7     0         +5.8      not read             0           16,169
21   1.1 ECO      release, clean clone    +54.7     0         +5.8      not read             0           16,169
22   1.1, 1 GHz   global placement        -39.4     -50.9     +19.6     not routed           not routed  15,874
23   1.1 ECO      bench periods, clone    +54.7     0         +5.8      not read             0           16,169
24   1.1 ECO      grade bench, clone      +54.7     0         +5.8      not read             0           16,169
25   1.1 ECO      grade bench, clone      +54.7     0         +5.8      not read             0           16,169
26   1.1 ECO      half-rate runs, clone   +54.7     0         +5.8      not read             0           16,169
27   grade 1 GHz  clock tree, no region   -45.0     -794.2    +34.4     not routed           not routed  not read
28   grade 1 GHz  region, final, GDS      +33.6     0         +38.3     8, 3 after repair    0           16,705
29   grade 1 GHz  whole sign-off of 28    +44.0     0         +13.6     not read             0           16,541
30   grade 1 GHz  release, clean clone    +44.0     0         +13.6     8, 3 after repair    0           16,541
31   grade+spare  spares, GDS, sign-off   +34.9     0         +12.8     8, 8 after repair    0           16,640
32   grade+spare  release, clean clone    +34.9     0         +12.8     8, 8 after repair    0           16,640
33   1.4 metal    change, GDS, sign-off   +34.9     0         +13.4     not routed globally  0           16,640
34   1.4 metal    release, clean clone    +34.9     0         +13.4     not routed globally  0           16,640
35   1.5 repairs  GDS, 1.111 ns by fault  +15.5     0         +11.1     not read             0           not read
36   1.5 repairs  GDS, 1.111 ns by fault  +34.7     0         not read  not read             not read    not read
37   1.5 repairs  SDC fixed, GDS          +23.8     0         not read  not read             not read    not read
38   1.5 repairs  reg port fix, sign-off  +27.5     0         +12.9     30, all free tracks  0           16,708
39   1.5 repairs  release, clean clone    +27.5     0         +12.9     30, all free tracks  0           16,708
===  ===========  ======================  ========  ========  ========  ===================  ==========  ===========
