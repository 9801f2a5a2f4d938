.. ==============================================================================
.. metal_bench.rst: run record of the bench of release 1.4
.. ==============================================================================

=================================
Run record: bench of release 1.4
=================================

1. Change
=========

Release 1.4 resets ``CONTROL`` to 0x00000004 and reads ID 0x4D534504
(interface specification, section 9). Speculation is off from the end of
``fab_rst_n`` until software sets ``CONTROL[0]``. The bench of the earlier
releases checks a reset value of 0x5 and relies on speculation being on after
every reset. ``eco/metal/tb.patch`` (commit 2cb8558) is applied after
``eco/tb.patch`` and changes the bench as follows:

- ``+control_reset=HEX`` states the reset value of ``CONTROL``. Without it the
  value is 0x5, so the runs of releases 1.1 to 1.3 are checked as before.
- Where the stated value has bit 0 at 0, the bench writes ``CONTROL`` with
  that value and bit 0 set after power-up and after every ``fab_rst_n``. Each
  write lands in the tracker sweep, before the next request, and the bench
  fails a run in which a request is accepted first.
- ``test=reset_fab`` reads ``CONTROL`` in the first cycle after one of its
  resets and runs a new stream before the enabling write, in which no
  speculative flit may leave.

With ``+control_reset=5`` or without the plusarg, no write is added and the
new checks are skipped.

2. Lines of the locked bench that the patch touches
===================================================

Every hunk of the patch is listed below with its reason. Every hunk is in
``mse_tb.sv``, and a line number is that of the first changed line, or of the
line before which new lines go, in the file after ``eco/tb.patch``.

=====  =============================================  ==============================================
Line   Change                                         Reason
=====  =============================================  ==============================================
124    ``control_reset`` and its plusarg, default     the reset value is stated by the run, like the
       0x5                                            size and the ID
307    new task ``speculation_on``                    the enabling write, with its check that no
                                                      request came first
1686   ``speculation_on`` after the reset of the      the tracker phases expect the decisions of
       buffer phases (``test=stride``)                CONTROL = 0x5
1806   ``speculation_on`` in ``clear_tracker``        as above
1899   read during ``fab_rst_n`` compared with        the reset value of the run
       ``control_reset``, then ``speculation_on``     traffic goes on through this reset
1915   the reset of the empty link side runs the      new checks, see section 3
       interval check where ``CONTROL[0]`` resets
       to 0
1932   ``speculation_on`` after the reset at half     traffic goes on through this reset
       rate
1955   new task ``speculation_off_interval``          new checks, see section 3
2002   ``speculation_on`` in ``held_flit_reset``      its traffic after the reset expects
                                                      speculative flits
2040   ``speculation_on`` after each reset of         traffic goes on through these resets
       ``window_accept_resets``
2263   ``read_expect`` of ``CONTROL`` against         the reset value of the run
       ``control_reset``
2457   read started in the reset compared with        the reset value of the run, and the run's
       ``control_reset[3:0]``, then                   traffic afterwards as before
       ``speculation_on``
2487   ``speculation_on`` after each of the three     traffic goes on through these resets
       resets together (``test=reset_all``)
2499   ``speculation_on`` after each reset in the     the traffic at the end of the run
       way of a demand flit
2598   ``speculation_on`` after power-up, except in   ``test=reset_reg`` reads the reset value
       ``test=reset_reg``                             first and writes ``CONTROL`` itself
=====  =============================================  ==============================================

No check of the locked bench was removed or relaxed. The three messages
that named the reset value 0x5 now print the stated value.

3. New checks
=============

The new checks run in ``test=reset_fab`` at its second reset, where the link
is empty. A read of ``CONTROL`` starts 5 ns into ``fab_rst_n``, so the engine
performs it in the first cycle after the reset. After the sweep, 16 requests
of a new unit-stride stream follow at one request per cycle, each with a
probe miss at edge 56. The bench's own expectation of such a stream
(``unit_expect``, offsets 3 and up) gives the number of requests that would
be speculated with ``CONTROL[0]`` set, and the run prints it. Once every
request of the stream has completed, the count of speculative flits since the
end of the reset must still be 0, and only then is ``CONTROL[0]`` written.

The failure messages are listed below, for the grep of a make target.

===================  ==========================================================================
Rule                 Message
===================  ==========================================================================
9 CONTROL reset      ``CONTROL read in the first cycle after fab_rst_n returned 0x%08h, the
                     reset value is 0x%08h``
9 CONTROL reset      ``%0d speculative flits left the link port between the end of fab_rst_n
                     and the write that sets CONTROL[0]``
bench                ``request accepted at edge %0d, %0d edges after fab_rst_n and before
                     CONTROL[0] was set``
bench                ``speculation_off: %0d requests of the stream accepted, planned 16``
===================  ==========================================================================

The run also prints
``reset_fab: 13 requests in the interval before CONTROL[0] = 1 would be
speculated with it set``.

4. Runs
=======

The sources were built by ``make eco-src`` with ``eco/rtl.patch``,
``eco/tb.patch``, ``grade/rtl.patch`` and the patch of commit 2cb8558, in a
folder of their own, and the bench by ``make bench-build`` at 4 threads. The
runs were made by ``make bench-run`` with the plusargs of
``eco/metal/design.json``, of ``design_1g.json``, and of
``eco/metal/design.json`` with the ID of 1.3. Their verdicts are below.

==================================================  ========  ====================================
Sources and plusargs                                Period    Verdict
==================================================  ========  ====================================
grade as 1.3 (``+id=4D534503``)                     1.000 ns  12 of 12 pass
grade as 1.3 (``+id=4D534503``)                     1.111 ns  12 of 12 pass
grade with ``+control_reset=4 +id=4D534503``        1.000 ns  10 pass, reset_fab and reset_reg fail
grade with ``+control_reset=4 +id=4D534503``        1.111 ns  the same 10 pass (the two reset runs
                                                              were not repeated)
grade as 1.4 (``+control_reset=4 +id=4D534504``)    1.000 ns  12 of 12 fail
==================================================  ========  ====================================

The grade's sources run as 1.3 were also run on the bench without this
patch at 1.000 ns. All 12 logs agree line by line with those of the patched
bench, apart from the simulator's closing lines. ``test=workload`` gives
``FIGURE accept_per_kcycle 1000`` in all three sets of 1.000 ns runs, with
the enabling write at the start where ``+control_reset=4`` is given.

Run as 1.4, every run of the grade's sources fails on the ID. Besides that,
``test=reset_fab`` fails on the read during the reset and on both new checks:

::

   BENCH ERROR 2765.370 ns, fab cycle 2765, [4 CONTROL] a read during fab_rst_n returned 0x00000005, the reset value is 0x4
   BENCH ERROR 6565.370 ns, fab cycle 6565, [9 CONTROL reset] CONTROL read in the first cycle after fab_rst_n returned 0x00000005, the reset value is 0x00000004
   reset_fab: 13 requests in the interval before CONTROL[0] = 1 would be speculated with it set
   BENCH ERROR 6837.500 ns, fab cycle 6837, [9 CONTROL reset] 13 speculative flits left the link port between the end of fab_rst_n and the write that sets CONTROL[0]
   BENCH ERROR 22155.370 ns, fab cycle 22155, [4 registers] ID at the end of the run reads 0x4d534503, expected 0x4d534504 under mask 0xffffffff

``test=reset_reg`` fails on the reset value at its start and on each of the
16 reads started in a reset:

::

   BENCH ERROR 535.370 ns, fab cycle 535, [4 registers] CONTROL reads 0x00000005, expected 0x00000004 under mask 0x0000000f
   BENCH ERROR 23755.370 ns, fab cycle 22981, [4 CONTROL] ack_across_fab_reset, 200 fab_clk cycles, hold 0: the read started in the reset returned 0x00000005, the reset value is 0x4

With ``+id=4D534503`` the same lines remain in these two runs, without the
ID lines, and the other ten runs pass. The enabling writes then wrote 0x5
over 0x5, and no run failed on the check that they come before the first
request.

The interval check was also tried on a copy of the bench, not committed,
that writes 0x4 to ``CONTROL`` in the sweep before the stream, on the grade's
sources with ``+control_reset=4``. The stream then left 13 demand flits and
no speculative flit, and only the two reads of the reset value failed.

5. Runs on the 1.4 sources
==========================

The RTL patch (``eco/metal/rtl.patch``) was committed after the bench patch,
and ``make bench-periods`` in the working build (targets of commit 563b843) ran
every run of the four source sets at the six periods, at full rate and
again at half rate from power-up: 528 of 528 runs passed, the 132 of the
1.4 set among them. ``test=workload`` accepts 1000 requests in 1000 cycles
at 1.000 ns on the 1.4 sources (700 at half rate, against 701 on the
grade's). The misstated runs of the same target fail on their own checks:

::

   bench-periods: 1.4 +test=stress,+seed=1,+pending_entries=76,+id=4D534503,+control_reset=4 failed as it must
   bench-periods: 1.4 +test=reset_fab,+pending_entries=76,+id=4D534504 failed as it must
   bench-periods: 1g_bench_1.4 +test=reset_fab,+pending_entries=76,+id=4D534503,+control_reset=4 failed as it must

The second is the 1.4 sources run as 1.3, which fails on the reset value
(``[4 CONTROL] a read during fab_rst_n returned 0x00000004, the reset value
is 0x5``). The third is the grade's sources with the 1.4 bench run as 1.4,
which fails on the flit check's own message (``[9 CONTROL reset] 13
speculative flits left the link port between the end of fab_rst_n and the
write that sets CONTROL[0]``). The sign-off of ``mse_1g-eco`` ran the twelve
runs on the synthesized and final netlists of 1.4 from four start states
each, and all passed (run 33, ``metal_layout.rst``).

Not run: the runs in four states (``make bench-four-state``) on the 1.4
sources.
