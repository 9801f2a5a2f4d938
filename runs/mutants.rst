.. ==============================================================================
.. mutants.rst: mutant survivors and the bench phases that catch them
.. ==============================================================================

=======
Mutants
=======

1. What was run
===============

The mutant check of the sign-off command was run alone with three jobs, once
before the bench was changed and three times after, each into a folder of its
own. The design and bench checks were run on the final bench in the same way.
The runs are listed below.

=======================  =======  ==================================================
Output folder            Commit   Command
=======================  =======  ==================================================
build/mut_tests/run1     6213124  ``signoff run signoff/mse.toml --only mutants -j 3``
build/mut_tests/run2     506c06d  the same
build/mut_tests/run3     53b2ddd  the same
build/mut_tests/run4     85c2058  the same
build/mut_tests/bench    85c2058  ``signoff run signoff/mse.toml --only design,bench -j 3``
=======================  =======  ==================================================

Between run 1 and run 2 the link clock mux took NAND gates (commit 4f586b5).
That replaced one mutant of the all-modules draw: the inverted gated source at
the OR3 output (9, caught as hung in run 1) is gone, and a mutant at the scan
source gate (20) survived run 2. The other mutants of both draws are the same
in all four runs, but mutants 10 to 20 of run 1 are numbered 9 to 19 from
run 2 on.

Each new check was also run on the mutant itself. The RTL was copied into a
scratch folder under build/mut_tests/sims, the mutation was written into the
copy for its one instance (a parameter numbers the instances of a buffer),
and the bench was built there and run. The original RTL passed every run of
the same build.

2. Survivors before
===================

Run 1 left the ten survivors below. Mutant 30 (way bit of pending entry 60),
which had survived an earlier run of the check, was caught in run 1 by the
deep-table phase of the stride run.

======  =======  ================================  =============================================
Number  Draw     Place                             Change
======  =======  ================================  =============================================
0       all      mse_tracker_ctr_buffer.sv:225     ``op_post_set`` stuck at 0 in the outcome
                                                   allocation of the way 2 counter buffer
6       all      mse_async_fifo.sv:76              reset value of the demand FIFO's commit Gray
                                                   pointer 1 instead of 0
26      all      mse_tracker_ctr_buffer.sv:283     use bit of entry 3 set by every outcome
                                                   allocation, way 1 counter buffer
29      all      mse_tracker.sv:268                sweep address bit 3 inverted at history
                                                   macro 0
93      control  mse_tracker_buffer.sv:138         ``next_q`` of history buffer 1 never steps
95      control  mse_tracker_ctr_buffer.sv:156     drain of the way 2 counter buffer allowed
                                                   during a counter read or eviction
101     control  mse_tracker.sv:680                ``d5_valid`` set to 1 by reset
104     control  mse_tracker_buffer.sv:113         history buffer 1 evicts when it has room and
                                                   overwrites entry 0 when it has none
106     control  mse_tracker.sv:487                a queued outcome never merges into its way
108     control  mse_csr.sv:196                    clock gate of counter 0 always enabled
======  =======  ================================  =============================================

3. Phases added
===============

Four directed phases now follow the stride vectors in the stride run, and
one more step ends the link reset run. Before the four phases a ``fab_rst_n``
pulse clears the tracker, so every set that a phase picks is fresh and its
first way is the fold of the set. Each phase fails when
``HELD_REQUESTS``, ``UPDATE_DROPS`` or ``OUTCOME_DROPS`` reads other than 0,
or when a decision differs from the rule of the interface specification,
section Speculation decision. The streams keep to the case in which that
section allows no hold or drop (at most four streams of each first way, in
distinct sets, at up to one request per cycle), except the old streams of
history_post, whose counts are only cleared.

**queued_outcome** (catches 106). One unit-stride stream of each first way
takes six requests whose probe results hit 400 cycles later. Two rounds of
sixteen new streams take the counter buffer entries meanwhile, so the late
outcomes find no entry, wait in the outcome queue and merge from the macro.
With H = 6 and M = 0 the stream's next request must be held. The mutant drops
every queued outcome of its way and speculates the request.

**outcome_meets_post** (catches 0). The same with misses, and the stream's
next request is accepted one edge after the probe result of its first, so
that its counter read from the macro and its post meet the merge of that
first outcome in one cycle. The stream then runs with three new streams of
its way at one request per cycle, timed so that its outcomes pin its entry
while the new streams allocate. The mutant allocates a second entry for the
same set, and the third new stream then finds every entry pinned.

**drain_after_read** (catches 95). A stream changes its stride from 1 to 2
at its last request, and a new stream of the same way reads its counter word
in the first cycle in which that update is dirty, so the drain must wait.
Early probe results leave no outcome that could rewrite the word. After the
fillers have taken the entry, a step of 1 reads the word from the macro and
must be held. The mutant drains in the read cycle, to the new stream's
address, so the macro keeps stride 1 and the request is speculated.

**history_post** (catches 104). Four old streams fill every way of a set, all
with tag bit 0 equal to h. A new stream of that set evicts one into history
way h while a stream of a fresh set takes every other request. The history
buffer has room, so the request in the post cycle must not be held. The
mutant evicts and holds it. The phase runs for h = 1 and h = 0.

**scan_mode** (catches 20). The link reset run now ends in scan mode with a
link reset that changes ``lnk_rate_half``. Every tree runs on ``scan_clk``,
so ``lnk_rate_ack`` must reach the new rate within 100 ``scan_clk`` cycles.
The mutant ties the scan source gate of the link mux high and stops ``lclk``.

The lines below are the first failures that each mutant gave on the final
bench.

::

   m106, way 0 to 3: [5 decisions] queued_outcome: 0 held, 0 update and 6 outcome drops where none may be
   m0:  [5 decisions] outcome_meets_post: 0 held, 8 update and 0 outcome drops where none may be
   m95: [5 decisions] drain_after_read: 1 decisions differ from section 5
   m104: [5 decisions] history_post, way 1: 1 held, 0 update and 0 outcome drops where none may be
   m20: [8 scan] lnk_rate_ack is 1 100 scan_clk cycles after a link reset in scan mode with lnk_rate_half 0

The stride run grew from 26,336 to 33,008 ``fab_clk`` cycles and the link
reset run from 17,754 to 18,864, and each takes under 0.2 s longer in the
simulator. All twelve runs passed the bench check.

4. Equivalent mutants
=====================

Four survivors change no port, register or figure line in any run that the
interface allows. Each was also simulated in all twelve runs, and each log
matched the original's line for line (flit counts, figures and notes
included).

======  ===============================================================================
Number  Reason
======  ===============================================================================
6       The read side loads the Gray form of its commit pointer in every cycle out of
        reset, so the wrong value lasts only while ``fab_rst_n`` holds and one ``lclk``
        cycle after. The issue unit leaves reset first and sees a commit pointer of 1
        for a few cycles, then 0, so its retire pointer walks once round all 128
        values, one stale row per cycle. The walk ends within about 150 cycles, inside
        the 256-cycle tracker sweep, while no pending entry is live, and a retire only
        clears ``in_flight``, which allocation clears too. The full flag compares the
        wrap bits, so it stays 0.
29      The sweep writes zero to every word of history macro 0 exactly once, in another
        order. Nothing reads the macro during the sweep (``req_ready`` is 0 and the
        buffer drain waits for the sweep), and a reset in mid-sweep starts it again.
101     In the first reset cycle the issue unit may write the decision of the request
        in stage 4 to the speculative FIFO, but the FIFO's write pointer, the issue
        unit's row pointer and the ``SPEC_FLITS`` event are held in reset at that edge,
        so the row never becomes visible. In later reset cycles and in the first cycle
        after reset ``d5_spec`` is 0, and the decision write-back reaches only invalid
        entries, whose fields their allocation and their own decision set again.
108     With the gate open the counter loads its own value plus the registered event,
        which is 0 in every cycle in which the design's gate is closed. The gate only
        saves power.
======  ===============================================================================

5. Survivors left
=================

Mutants 26 and 93 resist. Both change only which clean entry of a write-back
buffer is replaced: 26 through a use bit of the way 1 counter buffer, 93 by
replacing the lowest clean entry of history buffer 1 instead of the next in
turn. The words are the same in the buffer and the macro, so the only effect
is whether a later lookup reads the macro, and that shows as a different
number of held requests and outcome drops under loads beyond the guarantee of
section 5. In the workload run the mutants gave the figures below. Neither
document states the replacement order, so no test at the ports can tell which
count is right, and no check was added for them.

========  ==============  =============
Design    held_requests   outcome_drops
========  ==============  =============
Original  3133            361
26        3146            388
93        3129            346
========  ==============  =============

6. Results
==========

The scores of the four runs are listed below. A hung run counts as caught,
and the brackets give the mutants caught by a failing run and by a hung one.
The mutants that hung in run 3 were caught in run 2 as well, and which run of
the bench meets a mutant first varies between runs of the check.

===  =======  ============================  ============================
Run  Commit   All modules                   Control
===  =======  ============================  ============================
1    6213124  26 of 30 (24, 2 hung), 86.7%  14 of 20 (13, 1 hung), 70.0%
2    506c06d  26 of 30 (25, 1 hung), 86.7%  17 of 20 (17), 85.0%
3    53b2ddd  27 of 30 (23, 4 hung), 90.0%  17 of 20 (14, 3 hung), 85.0%
4    85c2058  27 of 30 (26, 1 hung), 90.0%  17 of 20 (16, 1 hung), 85.0%
===  =======  ============================  ============================

Run 4 reported these lines::

   PASS  mutants      2 of 2 items passed, 843 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The survivors of run 4 are 6, 26 and 29 in the all-modules draw and 93, 101
and 108 in the control draw, as sections 4 and 5 give. The runs were made on
the RTL only. The gate-level runs of the new phases were not made, and no
other seed of the draw was tried.

The replacement order of clean write-back buffer entries is now specified
(design specification, section 3.3), and the stride run checks it at the
ports through ``HELD_REQUESTS`` and ``OUTCOME_DROPS`` (phases history_order
and counter_use_order). In run 21 (``release.rst``) the mutant check gave 28
of 30 (93%) in the all-modules draw and 18 of 20 (90%) in the control draw,
for both releases. The survivors are 6 and 29 (all) and 101 and 108
(control); 26 and 93 are caught.

The bench was then made right at fab_clk periods of 1.000 to 2.000 ns
(``bench_periods.rst``), and new phases were added to ``test=reset_link`` and,
in release 1.1, to ``test=rate_switch``. In run 23 (a clean clone of commit
9046421) the mutant check gave the same scores for both releases, 28 of 30
(93.3%) and 18 of 20 (90.0%), with the same survivors 6, 29, 101 and 108.
The check runs the bench at the first clock's period (1.111 ns) only. The
new link reset phase catches a copy of the RTL that settles 28 cycles after
a link reset only at 1.000 ns, so it does not raise the score. The new rate
flag phases were each seen to fail on a mutated copy of the 1.1 sources
(design review, rows B3 to B5). The survivors of ``mse-eco`` in run 23 are
the same four.

The 1 GHz grade draws the same 51 mutants as release 1.1 in run 23, in the
same places with the same changes, and its configuration runs them at
1.000 ns. Its first run (commit 26ff0ea) gave 27 of 30 (90.0%) and 18 of 20
(90.0%), with mutant 13 surviving besides the four: bit 1 of the header-drop
count's synchronizer inverted in the core. At 1.000 ns the core reads
headers as fast as the link sends them, so no header was dropped and the
count was never checked. The header flood of ``test=reset_reg`` now runs
with ``fab_clk`` at 1.25 ns below that period and requires a drop (design
review, row B8). The second run (commit 7e060fc) gave 28 of 30 (93.3%) and
18 of 20 (90.0%), with survivors 6, 29, 101 and 108, whose reasons in
section 4 hold at 1.000 ns too (record Function of the 1 GHz grade,
section 5).
