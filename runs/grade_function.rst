.. ==============================================================================
.. grade_function.rst: function of the 1 GHz grade before its bench is locked
.. ==============================================================================

=======================================
Run record: function of the 1 GHz grade
=======================================

1. What was run
===============

``make grade-gates`` and ``make trial-synth`` are targets of the commits
given here. The grade's own flow replaced them after commit f5dd2c1, and
sign-off's gate-level check of the grade now runs on its synthesized and
final netlists in the whole sign-off (record Layout and sign-off of the 1 GHz
grade).

The 1 GHz grade is release 1.1 with 76 pending entries and ID 0x4D534503, as
``grade/rtl.patch`` on the 1.1 copy (``make grade-src``). Its bench is the
bench of release 1.1, which now takes the table size and the ID from the run
(``+pending_entries``, ``+id``). The runs below were made on the sources of
commits 26ff0ea to b4a1e15, each named with its figures. Every bench build
used the options of ``make bench`` (-O0).

==========================  ======================================================================
Run                         Command
==========================  ======================================================================
Bench at six periods        ``make bench-periods`` (1.0, 1.1 and grade sources, 216 runs, and
                            180 more at half rate from commit b4a1e15)
Workload seeds              ``OBJ/mse_tb +test=workload +pending_entries=76 +id=4D534503
                            +seed=N +period_ns=P``, N = 1 to 100, P = 1.000, 1.042, 1.111
Half rate                   the same with ``+half_rate``, N = 1 to 20, P = 1.000
Function sign-off 1, 2      ``signoff run signoff/mse_1g.toml --only
                            lock,design,bench,coverage,mutants -j 6``
Gate level                  ``make grade-gates``: sign-off's gate-level check on the netlist
                            of ``make trial-synth``
Mutated copies              RTL copies in ``build/mutcheck``, each with one change, built with
                            the bench of the commit named and with that of 812e388
==========================  ======================================================================

2. Configuration from the run
=============================

The bench of 812e388 held the table size as a constant (72 in the
ready_burst phase of ``test=hazard``) and the ID of each release as a
literal. Both now come from the run, with the values of 1.0 and 1.1 as
defaults, and ``design_1g.json`` states 76 and 0x4D534503 in each of its
twelve runs. Every run ends by reading the ID and by filling the table with
requests whose probes come 400 cycles late, which must take exactly the
stated number. No other value of the bench, the reference model, the stride
vectors or the link and home-agent models holds only for 72 entries or one
ID. The stride vectors keep at most 65 requests in flight, and the model's
self-test checks them against the stated size (``--entries``; 66 fails).

``make bench-periods`` ends with four runs that misstate the configuration,
each of which failed on its own check::

   1.1, +pending_entries=76:        [3.1 req_ready] ready_burst: 72 live pending entries with the table full, expected 76
   1.1, +id=4D534503:               [4 registers] ID at the end of the run reads 0x4d534502, expected 0x4d534503
   grade, +pending_entries=72:      [3.1 req_ready] ready_burst: 76 live pending entries with the table full, expected 72
   grade, +id=4D534502:             [4 registers] ID at the end of the run reads 0x4d534503, expected 0x4d534502

The first run of the end check failed every run of release 1.0, because the
default ID had been written as the variable itself. It also failed
``test=reset_link``, which ended in scan mode with the core on
``scan_clk``. The run now returns to the functional clocks and the old rate
with a link reset before it ends.

3. Workload throughput
======================

With 76 entries every seed gives 1000. The figures of 72 entries are those
of the record Workload throughput at 1 GHz.

=============  ===================  ===================  ====================
Period (ns)    Seeds at 1000, 72    Seeds at 1000, 76    Figure, seed 1, 76
=============  ===================  ===================  ====================
1.000          51 of 100            100 of 100           1000
1.042          97 of 100            100 of 100           1000
1.111          98 of 100            100 of 100           1000
=============  ===================  ===================  ====================

Every one of the 300 runs also passed. At half rate and 1.000 ns the
figure is 696 to 709 over seeds 1 to 20 (701 with seed 1). The interface
specification, section Sustained request rate, bounds it by T_fab / (f
T_lclk). With f taken over the whole run (6,571 flits for 9,249 requests
with seed 1, f = 0.7105) the bound is 704, and each seed's figure lies
within 1% of its own bound, because f over the measured window differs a
little from f over the run.

4. Weaknesses closed
====================

**Stride phase 25** (design review, row B7). The phase ran 280 requests at
one per cycle with probe delays of 50 to 73 cycles, so up to 75 requests were
in flight and demand flits competed with speculative ones. Holds for want of
room in the speculative FIFO, which no register counts, could then occur, and
any number of differing decisions was excused by a nonzero held-request or
drop count. It now runs in four bursts of 56 requests, one per cycle, whose
probe results (56 to 63 cycles) follow the burst, with 96 cycles between
bursts. The reference model now checks every phase for room with every
request of a loose phase also taken to give a demand flit, and checks that no
phase has more requests in flight than the table allows. A loose phase now
fails when decisions differ in more sets than there are counted holds and
drops. The phase's figures, release 1.1:

=============  ==================================  ==================================
Period (ns)    Before (812e388)                    After
=============  ==================================  ==================================
1.000          128 differ; 22 held, 2 drops        28 differ in 4 sets; 20 held
1.111          99 differ; 19 held, 1 drop          28 differ in 4 sets; 20 held
2.000          52 differ; 21 held, 1 drop          28 differ in 4 sets; 20 held
=============  ==================================  ==================================

The figures after are the same for all three source sets at all six
periods. Three copies of release 1.1 were run in ``test=stride`` at 1.111 and
1.000 ns:

- ``ev_held`` without the tag-stage holds: 1 drop left to excuse. The old
  bench passed, with phase 25 giving "99 decisions differ, excused by 0 held
  requests and 1 dropped updates". The new bench fails in phases 24 and 25.
- ``ev_held`` without the counter-read losses: no hold of that kind occurs in
  the stride run, so both benches pass.
- ``HELD_REQUESTS`` counting one hold at most: the old bench passed, and the
  new one fails with "phase 24: decisions differ in 3 sets, more than the 1
  held requests and 0 dropped updates can change", and the same in phase 25.

**Take-back shortly before the fall** (row B5). The phase take_back_late of
release 1.1 changes the rate, waits for ``lnk_rate_ack``, takes the change
back, and lowers ``lnk_retrain`` 0, 0.5, 1, 2, 3 and 5 cycles later, at both
rates. From 3 cycles the flag must be set. Under 3 cycles a clear flag
requires ``lclk`` and ``lnk_rate_ack`` on the rate applied, and each case
ends with a recovery. The RTL set the flag in every case at every period. A
copy that flags the fall against the selected source in place of the rate
applied failed at 1.000 and 1.111 ns::

   [3.7 rate switch] take_back_late 1.0: lnk_rate_ack 0 after 2 changes with STATUS[1] clear, expected the rate applied, 1

That copy also fails the phases early_fall and write_cycle. No copy was
found that only this phase catches.

**Header drops at 1.000 ns** (row B8). The grade's first function sign-off
left mutant 13 alive, bit 1 of the drop count's synchronizer inverted in the
core. At 1.000 ns the core reads headers as fast as the link sends them, so
the flood of ``test=reset_reg`` dropped none. Below 1.25 ns the flood now
runs with ``fab_clk`` at 1.25 ns and then returns, and at least one drop is
required. A copy with that bit inverted fails at 1.000 and 1.111 ns::

   [3.5 HEADER_DROPS] 133294 drops of 3750 headers sent in 3093 core cycles

**Full-rate runs at half rate** (row B9). ``make bench-periods`` now repeats
every run but stride and half_miss with ``+half_rate``. Its first run, before
the fixes below, passed 392 of 396. ``test=hazard`` at
1.250 ns and ``test=reset_fab`` at 1.600 ns failed on the sources of 1.0 and
1.1::

   [6 same line] request 1993 was speculated although an older request of line 0x3c9055cfdc5a was live

The older request was accepted at edge 10,869, its probe result (a hit) came
at edge 10,877 and its release at 10,880. The younger was accepted at 10,879,
after the older's lookup had freed its entry, as interface section 3.9
allows. The bench had held the line live until the release. It now holds it
up to the edge that samples the older's probe result, and after that while
the older owes a demand flit that has not been driven. ``test=reset_reg``
expected ``STATUS[0]`` of the full rate after reset and a header drop, which
the core can't make at half rate. All 396 runs then passed.

A copy of the 1.1 RTL in which only entries before their lookup block
speculation passed ``test=hazard`` at 1.111 and 1.000 ns. A younger request
of the same line has d = 0 and is not speculated in any case, unless the
older made no tracker update, which only an eviction hold or a dropped update
gives. That part of the rule is therefore untested. A copy whose entries stop
ordering demand flits after their lookup failed ``test=hazard`` on the
one-line order.

5. Function sign-off at 1.000 ns
================================

Both runs passed lock, design, bench, coverage and mutants. A third run, on
commit b4a1e15 with the half-rate fixes of section 4, gave the figures of
run 2, and its bench is the one that the lock takes.

==========================  ========================  ========================
Item                        Run 1 (26ff0ea)           Run 2 (7e060fc)
==========================  ========================  ========================
Bench                       19 of 19, 76 s            19 of 19, 71 s
Lines covered               99.52%                    99.76%
Branches covered            97.83%                    98.14%
Mutants, all modules        27 of 30 (90.0%)          28 of 30 (93.3%)
Mutants, control            18 of 20 (90.0%)          18 of 20 (90.0%)
Survivors                   6, 13, 29, 101, 108       6, 29, 101, 108
==========================  ========================  ========================

Run 2 reported::

   PASS  mutants      2 of 2 items passed, 310 s
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are the four that survive in both releases. Each changes no
port, register or figure line that the interface allows, for the reasons in
the record Mutants, section Equivalent mutants, which hold at 1.000 ns too,
so no test at the ports can catch them. The draw is that of release 1.1 in
run 23: all 51 mutants are in the same places with the same changes, and
mutant 13 was caught there at 1.111 ns.

6. Gate level
=============

Sign-off's gate-level check runs before a layout on ``files.synth``, the
netlist of ``make trial-synth`` (55,603 cells), with the grade's bench at
1.000 ns (``make grade-gates``, commits a04425c and b4a1e15, the same result). All twelve runs passed from three random starts and from all ones.
Its item for the final netlist failed, because the grade has no layout yet,
so the verdict of the check is ERROR::

   ERROR gatesim      12 of 13 items passed
           error final/build: the configuration has no files.odb (the routed database; files.def serves too)

7. Clean-checkout runs
======================

Run 24, ``make signoff`` in a clean clone of commit 508ca55, rebuilt both
layouts byte for byte (DEF sha256 540ca8ca and e4c77c15) and failed only
sign-off's record check in both configurations::

   FAIL  record       19 of 20 items passed, 0 s
           fail bench_cycles: 15030, recorded as 14115 (within 282)

The workload run is 915 cycles longer, because every run now ends with the
configuration check. ``runs/signoff.csv`` took 15,030. Run 25, ``make
signoff`` in a clean clone of commit 35dd0b9, took 53 min 14 s::

   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bench-periods: 216 of 216 runs passed
   SIGNOFF PASS mse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL mse_1g (not signed off): 3 passed; ...
   signoff: failed: lclk-phase-layout eco:lclk-phase-layout

Both layouts again equal those of run 23 byte for byte. The two failures
are the lclk phase at the mux output, which stands in ``signoff/pending``
for both releases. CI in a clean clone of 35dd0b9 passed in 8 min 19 s.
Run 26, the same in a clean clone of commit 5e4f024 with the half-rate
repeats, took 59 min 57 s and gave the same verdicts, with
``bench-periods: 396 of 396 runs passed`` and the same layouts.

8. Not run
==========

- The final netlist of the grade, which does not exist yet.
- Metastability is not simulated. The synchronizers keep the order of two
  changes a cycle apart, so the RTL flags every late take-back, and the
  outcome with a clear flag was seen only on a mutated copy.
- Stride and half_miss were not repeated at half rate and full rate
  respectively, and the half-rate workload figure was taken with 20 seeds at
  1.000 ns only.
- The rule that a younger request of a line is not speculated while an older
  one owes a demand flit after its lookup (section 4).
- Sign-off's checks of releases 1.0 and 1.1 still run the bench at 1.111 ns
  only. ``make bench-periods`` runs the RTL of all three at six periods, not
  the netlists or mutants.
