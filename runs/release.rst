.. ==============================================================================
.. release.rst: release 1.0 of the mse block
.. ==============================================================================

=======================
Run record: release 1.0
=======================

1. Release
==========

Release 1.0 of the ``mse`` block is commit 3f2b2dd. Its layout is run 15 on
the frozen outline, rebuilt from that commit in an empty build folder. Later
commits add run records, the README and corrections to the documents, and
change no file that the build or the sign-off reads.

The sign-off command gave SIGNOFF PASS in the release run and with
``--release``. The block is still **not signed off**, because one own check,
the lclk phase at the link mux output from the routed timing, misses its
target by under a picosecond (section 5).

2. Runs
=======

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

3. Figures
==========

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

4. Hand-off views
=================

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

5. Open
=======

The lclk phase at the link mux output from the routed timing (499.37 ps at
SS, 499.53 ps at FF, against 500 ps) is the one open item. It is listed in
``signoff/pending``, and ``signoff_release.rst`` gives its cause and the
three attempts. The views are released from this layout with the item open.
