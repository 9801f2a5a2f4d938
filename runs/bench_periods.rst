.. ==============================================================================
.. bench_periods.rst: run record of the bench at six fab_clk periods
.. ==============================================================================

=====================================================
Run record: the bench at fab_clk periods of 1 to 2 ns
=====================================================

1. What was run
===============

``fab_clk`` is asynchronous to both link clocks, yet every run of the bench
up to release 1.1 used the one period of 1.111 ns against a link clock of
1 or 2 ns. A ratio of 1111:1000 walks the crossings through few distinct
phases, and an expected value that holds only at that ratio can pass
unnoticed. The twelve runs of the bench were therefore run at the periods
below, on the RTL and bench of release 1.0 and on the patched copy of
release 1.1, each run at the link rates that it uses. At 1.042 ns the ratio
to the full-rate link clock (521:500) repeats only after 500 cycles.

=========  ================================================================
Period     Reason
=========  ================================================================
1.000 ns   the 1 GHz speed grade, edges of fab_clk and lnk_clk_f coincident
1.042 ns   a ratio that repeats only after hundreds of cycles
1.111 ns   releases 1.0 and 1.1
1.250 ns   between
1.600 ns   between
2.000 ns   the slowest period that the interface specification allows
=========  ================================================================

``make bench-periods`` builds both benches and runs all 144 runs (12 runs,
6 periods, 2 releases), a log each, and passes only when every run ends in
``BENCH PASS``. It is a step of ``make signoff``. The speed grade's
configuration ``signoff/mse_1g.toml`` runs sign-off's lock, design and bench
checks at 1.000 ns on the 1.1 sources, in CI and in ``make signoff``.
From commit ad7674e the target also runs the sources of the 1 GHz grade as a
third set (216 runs) and ends with four runs that misstate the table size or
the ID, and the grade's configuration names the grade's own sources (record
Function of the 1 GHz grade).

2. Failures before the fix
==========================

At commit ea3a410 the bench of release 1.1 failed as below (the built bench
run by hand at each period), and the first ``make bench-periods`` at commit
718772a passed 136 of 144 runs. The eight failures were ``test=reset_reg`` at
1.000, 1.250, 1.600 and 2.000 ns on both releases. By then the new stride
vectors were in the working tree, so ``test=stride`` passed.

::

   1.000 ns  [5 decisions] phase 0: 10 decisions differ from the reference model
   1.042 ns  [5 decisions] phase 0: 5 decisions differ from the reference model
   1.000 ns  [3.6 reserve] reserve 128, expected about 142 (2276 bytes per window, shift 4)
   2.000 ns  [3.6 reserve] reserve 255, expected about 142 (2276 bytes per window, shift 4)

3. Causes and fixes
===================

**Reserve.** The check held the reserve of 1.111 ns as a constant. With
headers of B bytes every P link cycles, a window of W ``fab_clk`` cycles takes
between ceil(x) - 1 and floor(x) + 1 headers, where x = W T_fab / (P T_lclk).
The interface specification (section Speculation throttle) now gives the
reserve as this formula with its clamps, and the check takes its bounds from
it. At 1.111 ns the bounds are 140 to 144, where the old check accepted 130
to 155. A copy of the RTL with a window 16 cycles too long gave 152, which
passed the old check and fails the new one.

**Stride decisions.** The design held requests at the last offsets of each
region of phase 0 (requests 63, 126 and 127, 189 to 191, 252 to 255 at
1.000 ns), because the speculative FIFO had no room at edge 6. In that phase
each region sends 61 speculative and 3 demand flits in 64 cycles, and at a
1:1 ratio the link sends one flit per cycle with none to spare. Demand flits
go first, and a row of the FIFO frees its place only 4 T_lclk + 3 T_fab after
it is written, so three demand flits push the FIFO over. The design follows
the specification, whose decision rules apply only while the FIFO has room,
but the reference model had no rule for the room. The interface
specification (section Release) now gives the room as a formula of the
periods, the model checks that every request that a strict phase expects to
be speculated finds room from 1.0 to 2.0 ns in steps of 10 ps with every
crossing at its longest, and phase 0 probes its held misses later, so that
their demand flits no longer take the link from the speculative ones. The
stride vectors were regenerated with the model.

**Other bounds.** The power-up reset lasted 80.5 ns, under the 64 ``fab_clk``
cycles of the specification above 1.258 ns; it now lasts 64 cycles at every
period above 1.25 ns. The link model reads ``+period_ns`` itself. In the
breach phases of release 1.1, a wait of 200 ns for ``lnk_rate_ack`` became two
switch limits, which follow the period. The 300 ns demand-wait bound and the
400 us watchdog were left, because they lie far above the latencies at
2.000 ns.

4. Results
==========

The pass counts of the working build at commit 675c88a are listed below, out
of twelve runs each (2 min 10 s for all 144 on 6 jobs).

=====================  =====  =====  =====  =====  =====  =====
Sources                1.000  1.042  1.111  1.250  1.600  2.000
=====================  =====  =====  =====  =====  =====  =====
Release 1.0            12     12     12     12     12     12
Release 1.1, patched   12     12     12     12     12     12
=====================  =====  =====  =====  =====  =====  =====

In run 23, ``make signoff`` in a clean clone of commit 9046421 (49 min 59 s
on 8 threads), the step passed again and both layouts were rebuilt byte for
byte. The verdicts of that run are listed below.

::

   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bench-periods: 144 of 144 runs passed
   SIGNOFF PASS mse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL mse_1g (not signed off): 3 passed; not run: coverage, mutants, ...
   signoff: failed: lclk-phase-layout eco:lclk-phase-layout

The two failed steps are the lclk phase at the link mux output (499.37 and
499.36 ps high at SS, 499.53 ps low at FF), which stands in
``signoff/pending`` for both releases. The mutant check gave 93.3% (28 of
30) and 90.0% (18 of 20) with the survivors 6, 29, 101 and 108 of the
earlier runs, and coverage 99.75% of lines and 97.5% of branches (release
1.1: 99.76% and 98.1%).

Both releases also passed every run at 1.013, 1.377, 1.777 and 1.999 ns
(48 of 48, by hand). ``signoff run signoff/mse_1g.toml --only
lock,design,bench`` passed (design 14 of 14, bench 19 of 19) with
``bench_accept_per_kcycle=999``, which the record Workload throughput at
1 GHz explains. The figures of the workload at 1.111 ns moved because the
link model now returns its first credits after a reset on the first edge
that the specification allows, which shifts the random traffic: outcome
drops 361 to 417, held requests 3133 to 3119, throughput still 1000. The
sign-off record took the new figures.

5. Not checked
==============

- Sign-off's gate-level, coverage and mutant checks run the bench at the
  first clock's period only, so the netlists and mutants were judged at
  1.111 ns. The link reset phase that catches a settle of 28 cycles fails
  only at 1.000 ns and therefore does not raise the mutant score.
- Runs that use the full-rate link were not repeated at half rate.
- Metastability is not simulated. Synchronizer outcomes were forced both
  ways only by releasing a reset 1 ps before and after an edge.
- Stride phase 25 is a loose phase. Its mismatches (128 at 1.000 ns) are
  excused by the held-request and drop counters, but holds for want of FIFO
  room are not counted in ``HELD_REQUESTS``, so the excuse is weak there.
  The phase was made free of such holds later (record Function of the 1 GHz
  grade, section 4).
- The workload at 1.000 ns gives 999 and not 1000 (known issue of the
  72-entry table, record Workload throughput at 1 GHz).
