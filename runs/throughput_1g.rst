.. ==============================================================================
.. throughput_1g.rst: workload throughput at a 1 GHz fab_clk
.. ==============================================================================

==========================================
Run record: workload throughput at 1 GHz
==========================================

1. What was run
===============

At a fab_clk period of 1.000 ns the workload run prints ``FIGURE
accept_per_kcycle 999``, against a goal of 1000. The runs below look for the
cause. They use the sources of commit 75a4c98: release 1.1 as ``make eco-src
ECO_SRC=build/throughput/eco_src`` writes it, and release 1.0 as it stands in
``rtl/`` and ``tb/``. The sources in the repository were not changed.

Each copy was built with the options of ``make bench`` at ``-O0`` and two
jobs, with the design file's RTL, ``rtl/macros`` and ``tb/cells``, and run
as below::

   verilator --binary --timing -j 2 --output-split 3000 --output-split-cfuncs 3000 \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -ISRC/tb --top-module mse_tb -Mdir OBJ -o mse_tb \
     (design.json files under SRC) rtl/macros/*.v tb/cells/*.v SRC/tb/mse_tb.sv
   OBJ/mse_tb +test=workload +period_ns=P [+seed=N]

A second copy of release 1.1 carries monitors in the bench, outside the
repository. They count live pending entries and entries past their probe
lookup, time each entry from its lookup to its release, and count flits in
the measured window. Two options were added to that copy: ``+half`` runs the
workload at half rate, and ``+phase_ns`` delays the start of fab_clk. The
monitored copy prints the same figures, flit counts and request counts as the
plain copy at 0.998, 0.999, 1.000, 1.111 and 2.000 ns, and 51 of 100 seeds give
1000 at 1.000 ns in both.

Periods from 0.999 to 2.000 ns were run with seeds 1 to 5, and 1.000, 1.042
and 1.111 ns with seeds 1 to 100 on the plain copy. The workload's own run
uses seed 1. Release 1.0 gives the same figures, flits and requests as
release 1.1 at 1.000 and 1.111 ns, and so do the release 1.1 sources of
commit ff65ed6, taken from the commit with ``git archive`` and patched.

2. Cause
========

The workload measures edges 3,344 to 13,343. At 1.000 ns with seed 1,
``req_ready`` is 0 at one edge of that window, edge 12,986 (12,985.5 ns), and
``req_valid`` is 1 there, so 9,999 requests are accepted in 10,000 cycles.
No other cause appears in the window. The tracker sweep has ended, the demand
FIFO is never full, and the link side holds 25 or more credits in every lclk
cycle against a reserve of 8.

``req_ready`` is registered from "at least two entries empty after this
cycle's allocation" (design specification, section Entries). In the cycle
before that edge 70 of the 72 entries are live and one more is allocated.
Of the 70, 56 wait for their probe results and 14 are past their lookup. The
monitor printed::

   DUMP fab cycle 12985 (12984.500 ns): req_ready 1, live 70, after lookup 14, empty 2
   DUMP   entry 24: 12 cycles since lookup, owes_demand 0 queued 0 in_flight 0 spec 0 has_pred 0 free_now 1
   DUMP   entry 41: 16 cycles since lookup, owes_demand 0 queued 0 in_flight 1 spec 0 has_pred 0 free_now 0
   DUMP   entry 48:  1 cycles since lookup, owes_demand 1 queued 1 in_flight 0 spec 0 has_pred 0 free_now 0
   DUMP fab cycle 12986 (12985.500 ns): req_ready 0, live 69, after lookup 13, empty 3

Twelve of the 13 newest lookups owed a demand flit, which keeps each entry
live until the flit has been driven and the commit pointer has come back. In
this bench that takes 13 cycles after the lookup, so a run of such requests
fills exactly 13 entries. Entry 41 was the fourteenth. Its line matched an
older live entry (the workload repeats a recent line in 2% of requests), and
``has_pred`` held its flit from its lookup at edge 12,969 to edge 12,975.
The monitor's lines for the entry, cut after ``has_pred``, were::

   ENTRY 41 fab cycle 12969: valid 1 probe_done 1 in_pipe 0 owes 1 queued 0 in_flight 0 spec 0 has_pred 1
   ENTRY 41 fab cycle 12975: valid 1 probe_done 1 in_pipe 0 owes 1 queued 0 in_flight 0 spec 0 has_pred 0
   ENTRY 41 fab cycle 12980: valid 1 probe_done 1 in_pipe 0 owes 0 queued 0 in_flight 1 spec 0 has_pred 0
   ENTRY 41 fab cycle 12989: valid 0 probe_done 1 in_pipe 0 owes 0 queued 0 in_flight 0 spec 0 has_pred 0

At 1.000 ns the bench's fab_clk rises at the same instants as lnk_clk_f. The
write pointer's crossing into lclk and the commit pointer's crossing back to
fab_clk then each wait a whole cycle, and a demand entry lives 13.1 cycles
after its lookup on average. With fab_clk delayed by 0.1 to 0.9 ns, at the
same period, it lives 12.05 cycles and the peak falls to 12 or 13 entries
past lookup. With a delay of 0.5 ns, seeds 1 to 20 all give 1000. At 1.042 ns
the phase slides by 42 ps a cycle, so most crossings are shorter and the life
is 12.0 cycles.

With 72 entries, 56-cycle probes and the two-entry rule, every request is
accepted only while at most 13 entries are past their lookup. At 1.000 ns a
run of demand flits reaches 13 by itself, so any one entry held longer (a line
hazard, or a demand flit behind a speculative flit or a queue on the link)
stops a request. At 1.042 and 1.111 ns it takes two such entries at once,
which is rarer but still happens, as section 3 shows.

3. Figures by period and seed
=============================

The table gives the workload's figure for seed 1, the number of seeds that
give 1000, and the monitored figures of seeds 1 to 5: the mean life of a
demand entry after its lookup and the most entries past lookup in the
window. Flits per accepted request were 0.74 to 0.76 in every run at full
rate (0.748 with seed 1 at 1.000 ns).

============  ==============  ===============  ==================  =============
Period (ns)   Figure, seed 1  Seeds at 1000    Demand life (cyc.)  Past lookup
============  ==============  ===============  ==================  =============
1.000         999             51 of 100        13.10               13 to 14
1.002         1000            4 of 5           12.07               12 to 14
1.005         999             4 of 5           12.07               12 to 14
1.010         999             4 of 5           12.06               12 to 14
1.020         1000            5 of 5           12.03               12 to 13
1.030         1000            5 of 5           12.03               12 to 13
1.042         1000            97 of 100        11.98               12 to 13
1.050         1000            5 of 5           11.98               12 to 13
1.111         1000            98 of 100        11.87               12 to 13
1.250         1000            5 of 5           11.60               12 to 13
1.600         1000            5 of 5           10.98               12
2.000         1000            5 of 5           10.05               11
============  ==============  ===============  ==================  =============

The seeds that give 999 at 1.042 ns are 67, 79 and 100, and at 1.111 ns 58
and 89. Each of them reaches 14 entries past lookup. 1.042 ns is therefore
not a safe period but a luckier one, and the 1000 at the 900 MHz grade rests
on seed 1 as well. Periods of 0.999 and 1.001 ns were also run and are left
out of the table. Their demand life of 13.10 cycles shows that the bench's
clock then coincides with lnk_clk_f as at 1.000 ns, and 1.001 ns gives the
figures of 1.000 ns with every seed.

4. Half rate
============

The workload was run with lclk at 500 MHz from power-up in the monitored copy
(seed 1). The link then sends a flit in every lclk cycle (4,950 of 4,950 lclk
cycles traced inside the window), and the rate follows from the flits per
request. Credits stay at 23 or more, the demand FIFO is never full, and the
speculative FIFO is full in 92% of the cycles, so fewer requests are
speculated and the flits per request fall to 0.71. Demand entries wait about
49 cycles after their lookup, the table fills, and ``req_ready`` falls.

============  ======  =================  ===================  ==============
Period (ns)   Figure  Flits per request  req_ready low        Live, at most
============  ======  =================  ===================  ==============
1.000         704     0.710              2,958 of 10,000      71
1.111         785     0.708              2,150 of 10,000      71
============  ======  =================  ===================  ==============

With 74 and 76 entries the figures are 705 and 712 at 1.000 ns and 782 and
775 at 1.111 ns, so entries do not raise the half-rate rate.

5. Sustained request rate
=========================

The accepted rate r, in requests per fab_clk cycle, is bounded by the port,
the link, the credits and the pending entries::

   r <= min( 1,  T_fab / (f T_lclk),  C T_fab / (f T_cr),  (E - 2) / (D + f_d L_d + (1 - f_d) L_0) )

The symbols and their values in the workload are listed below.

======  ===================================================  =====================
Symbol  Meaning                                              Workload
======  ===================================================  =====================
T_fab   fab_clk period                                       1.000 to 2.000 ns
T_lclk  lclk period                                          1 ns full, 2 ns half
f       flits per accepted request                           0.75 full, 0.71 half
f_d     demand flits per accepted request                    0.58
C       credits that the link controller grants              48
T_cr    flit to reuse of its credit                          about 19 lclk cycles
E       pending entries                                      72
D       probe delay, cycles an entry waits for its result    56
L_d     cycles a demand entry lives after its lookup         10.1 to 13.1
L_0     cycles any other entry lives after its lookup        1.0 to 1.1
======  ===================================================  =====================

At full rate the link bound is 1.33, the credit bound about 3.4, and the
entry bound 70 / 64.0 = 1.09 at 1.000 ns, so the mean rate is one request
per cycle. At half rate the link bound is the limit: 1.000 / (0.710 x 2) =
0.704 and 1.111 / (0.708 x 2) = 0.785, as measured.

The mean does not decide the figure. Every request is accepted only while
the peak fits, in every cycle::

   D + L_d + X + 3 <= E

where X is the number of entries held past L_d at the same time by line
hazards, the link or credits. A run of L_d or more demand requests fills L_d
entries. With no wait on the link, L_d is 8 + 4 T_lclk / T_fab fab_clk
cycles, rounded up, and one cycle more when both crossings take their
longest. The lives measured without a wait were 10 cycles at 2.000 ns, 11 to
12 at 1.111 ns, 12 at 1.000 ns with fab_clk delayed, and 13 at 1.000 ns with
coincident edges. In that last case 72 entries leave X = 0, and 100 seeds
reached X = 2 once (15 entries past lookup).

6. Conclusion and fix
=====================

The RTL keeps the rules that the specifications state: an entry stays live
until its flit has been driven (design specification, section Entries), and
``req_ready`` is 0 while fewer than two entries are free (interface
specification, section Request). The design specification sizes 72 entries
as the smallest that sustain one request per cycle in the workload at 900
MHz, with about 12 cycles of demand life (section Sizing). That size has no
spare entry. At 1 GHz, with edges that coincide, the crossings add one more
cycle, and at 900 MHz two seeds of 100 already give 999. The cause is a limit
of the sizing, not a fault of the RTL, and the interface specification must
state it.

For the 1 GHz grade the pending table needs 76 entries, within the usable
range of 64 to 96 and the 128 body rows. The change is the default of
``PENDING_ENTRIES`` in ``mse`` and the bench's copy of it, which the hazard
run uses to fill the table. Its cost is about 1,900 cells at about 470 cells
an entry. Freeing an entry in the cycle in which its flit
retires saves one cycle of L_d at no area, but 48 of 100 seeds then reach the
limit of 13 entries past lookup at 1.000 ns, and the decode lengthens the
``free_now`` paths. The candidates were run with seeds 1 to 100 in the
monitored copy.

================================  ============  ==================  ===========
Copy                              Period (ns)   Seeds at 1000       Past lookup
================================  ============  ==================  ===========
72 entries (release 1.1)          1.000         51 of 100           13 to 15
74 entries                        1.000         100 of 100          13 to 15
76 entries                        1.000         100 of 100          13 to 15
76 entries                        1.042, 1.111  100 of 100 each     12 to 14
72 entries, freed at retirement   1.000         100 of 100          12 to 13
================================  ============  ==================  ===========

The other eleven bench runs of the design file pass at 1.000 and 1.111 ns on
the copies with 76 entries and with entries freed at retirement, with one
exception. On the sources of 75a4c98 ``test=reset_reg`` fails at 1.000 ns on
every copy, the plain release 1.1 included::

   [3.6 reserve] reserve 128, expected about 142 (2276 bytes per window, shift 4)

That bench expects the reserve of a window of 256 cycles of 1.111 ns. At
1.000 ns the window holds 2,048 bytes, and 128 is right. Commit da55db5 takes
the bounds from the period, and the run passes at 1.000 ns on the sources of
ff65ed6.

7. Not run
==========

No synthesis, layout or timing was run for 74 or 76 entries or for freeing at
retirement, so the cell count is the design specification's estimate and
the ``free_now`` path is untimed. No netlist was simulated, the four-state
bench was not run, and the sign-off command was not run. Only the workload's
traffic was measured. Phases of real clocks of one nominal frequency were
covered only by the bench's coincident edges, fixed offsets and nearby
periods. Half rate was not run with a rate switch under traffic.
