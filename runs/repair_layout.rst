.. ==============================================================================
.. repair_layout.rst: run record of the release 1.5 layout
.. ==============================================================================

==========================================
Run record: layout of release 1.5
==========================================

1. What was run
===============

Release 1.5 is release 1.4 with four repairs of its RTL (design
specification, section 11), laid out again by the grade's flow and the spare
flow (``make repair-layout``, ``flow/repair.mk``) in ``build/repair_flow``
on 8 threads, and signed off as ``mse_1g``. Four layouts were made, runs 35
to 38 of the runs table. The first three were rejected for the faults below,
and run 38 is the layout of the release. Its sign-off in the working build
(``signoff run signoff/mse_1g.toml --record``, commit 60a0147 with the bench
of 26b7aae) passed every check but the design check, which allows a bench
twelve runs and found fifteen. The bench was then folded into twelve runs
(commit 0c6380c, ``repair_bench.rst``), which changes no layout.

2. Faults found on the way
==========================

Run 35 had the repairs of the first RTL patch. Its own checks failed the
rate-switch run on the final netlist in four states::

   BENCH ERROR 405.370 ns, fab cycle 405, [2 unknown output] reg_rdata is unknown after reset

The core's read data register had lost its reset, and the register port
loaded ``reg_rdata`` from it at the end of every access, a write included,
so a write before the first read showed an unknown word. The port now loads
``reg_rdata`` only at the end of a read (run 36).

Runs 35 and 36 were also timed at the wrong period. Sign-off's slack check
on run 35 printed ``period_ns=1.111``, and the own check's bad input for the
lclk phase stopped failing on run 36. The 1.5 constraint copies sourced the
release files (``source constraints/common.sdc``), because the patched copy
kept the release paths, which the period script redirects only from its own
source folder. Synthesis, the flow and sign-off had therefore read
``fab_clk`` at 1111 ps. ``make repair-sdc`` now points the patched copy at
itself before the period script runs, and fails if any mode still sources a
release file or the patched copy; on a copy with the old lines it printed
the two lines and failed. Run 37 is the first layout at 1.000 ns.

The new bench run of a read across ``fab_rst_n`` then found, on run 37's
sources and on release 1.4's, ``reg_ack`` rising on the fourth ``reg_clk``
edge after the fall of ``fab_rst_n``, for example::

   BENCH ERROR ... [7 fab reset] reg_ack rose during fab_rst_n
   BENCH ERROR ... [7 read across fab_rst_n] ID: fab_rst_n fell 29.255 ns after the reg_clk
   edge of reg_req, and reg_ack rose on reg_clk edge 4 after the fall, in the reset; it may
   rise only on the first 3

An acknowledge that the core gives just before its reset still stands in
the register port's synchronizer for two edges, which is the cause that also
made the read data 0. The register port now takes ``fab_rst_n`` through a
synchronizer of its own and ends no access while it sees the core in reset
(run 38). The crossing is listed in ``signoff/mse_1g.toml``.

3. Layout
=========

The table gives each run at the slow corner in func_full. The flow's figures
are its final report; run 38's sign-off figures follow in section 4.

===  =======================================  ===========  ===========  ===============
Run  Sources and constraints                  fab_clk      Flow WNS     Result
===  =======================================  ===========  ===========  ===============
35   first RTL patch, release SDC by fault    1111 ps      +15.5 ps     rejected
36   read data on reads only, same SDC        1111 ps      +34.7 ps     rejected
37   constraints fixed                        1000 ps      +23.8 ps     rejected
38   register port holds in core reset        1000 ps      +18.6 ps     release 1.5
===  =======================================  ===========  ===========  ===============

Run 38's synthesis gave 56,307 cells with 13,787 registers (release 1.2:
55,603 and 13,785), the two more being the new synchronizer. Its starting
utilization on the 1.0 core is 55.55% (1.2: 55.35%). At the tree the
flow's repair ended at +17.3 ps with no failing endpoint. The spare plan,
made again from this placement, placed 872 spare cells in 48 clusters
(28 full, 20 of the core set), 1.36% of the other placed cells, and every
register is within 25.6 um of a spare of each core-set type. Global routing
left 30 gcell edges over the router's adjusted capacity after its repair,
all with free tracks, and detailed routing ended with no violation. The 27 exceptions of
synthesis were kept at every stage, and 29 from the tree on.

The picture is the routed layout of run 38, with the spare cells marked in
magenta (``make picture`` with ``PICTURE_MARKS`` naming the list of placed
spares).

.. image:: layout_1.5.png
   :width: 260

4. Sign-off and own checks
==========================

The sign-off of run 38 reported these figures::

   setup_slack_ns=0.0275 hold_slack_ns=0.012916 power_mw=51.228 period_ns=1
   SIGNOFF FAIL mse_1g (not signed off): 27 passed; failed: design

and the design check's failure was ``bench/runs: 15 runs (at most 12)``. The
table compares run 38 with release 1.3 (run 32).

=====================================  ================  ================
Figure (sign-off)                      Release 1.3       Release 1.5
=====================================  ================  ================
Setup, func_full, SS with OCV          +34.9 ps          +27.5 ps
Hold at FF, TT, SS                     +12.8, +23.3,     +12.9, +23.2,
                                       +31.0 ps          +32.3 ps
Setup, scan_shift, SS                  +866.9 ps         +860.6 ps
Placed cells                           64,091            64,987
Cell area                              10,506 um2        10,574 um2
Wire length                            520,658 um        501,471 um
Static drop                            1.69%             1.48%
Power, workload at TT                  51.2 mW           51.2 mW
Coverage, lines and branches           99.76%, 98.14%    99.76%, 98.77%
Mutants, all and control               93.3%, 90.0%      90.0%, 90.0%
DRC, LVS                               clean             clean
=====================================  ================  ================

``make repair-owncheck`` ran on run 38's layout. Every check passed but the
lclk phase at the mux output, which stands in ``signoff/pending`` as row
``repair_lclk_phase_layout`` (low 498.37 ps at SS and 499.40 ps at FF), and
every bad input failed as it must. Clock skew at SS is 34.3 ps on
``fab_clk``, 3.6 ps on ``lclk`` and 3.3 ps on ``reg_clk``, insertion at most
295.6 ps on ``fab_clk`` and 137.2 ps on ``lclk``, no cell is SLVT, the eight
chains shift 3,478 bits with none wrong, and the outline, pins and macros
are those of release 1.0.

The mutant draw left one survivor more than release 1.3's four, in the
repair of the counts: with its select of the buffer's counts stuck, the
second request of a new stream that starts with S and C from the history is
decided with the old stream's M and H. The bench had no case of that, so a
phase was added for it (``repair_bench.rst``).
