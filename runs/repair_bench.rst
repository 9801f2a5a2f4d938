.. ==============================================================================
.. repair_bench.rst: run record of the bench of release 1.5
.. ==============================================================================

=================================
Run record: bench of release 1.5
=================================

1. Change
=========

Release 1.5 meets four rules of the interface specification that releases
1.0 to 1.4 break (section Releases there). The bench of release 1.5 is the
locked bench with ``eco/tb.patch``, ``eco/metal/tb.patch``, the locked
``tb/passed_over.patch`` and ``repair/tb.patch``, in that order. The last was
written from the specification by another author than the RTL change, and
adds checks and removes none. Each rule is tested as below.

========================  ==================================  ==========================
Rule                      Test                                Runs in
========================  ==================================  ==========================
Read across               read across ``fab_rst_n``: a read   ``test=reset_fab``, and
``fab_rst_n``             of ``ID`` or ``CONTROL`` with the   ``test=read_across_reset``
(section 7)               fall 0 to 60 ns after ``reg_req``,
                          80 offsets 0.75 ns apart; the data
                          must be the register's whenever
                          ``reg_ack`` rises, and ``reg_ack``
                          may rise only on the first three
                          edges of the reset
Stream in every cycle     one stream at one request per       ``test=stride``, and
(section 5)               cycle, four phases (thresholds 1    ``test=stream_every_cycle``
                          to 3, hits, misses, early probes,
                          one phase at half rate), every
                          decision checked with outcomes
                          counted from edge R - 2; then a
                          stream that returns from the
                          history (section 3)
Speculative flit below    16 demand flits, a speculative      ``test=credit_starve``
the reserve (sections     flit, 16 demand flits, a            (locked patch)
3.4 and 3.6)              speculative flit, 8 demand flits
Entries after a stall     one request per cycle through       ``test=credit_starve``,
(sections 3.9 and 6)      credits withheld, a retrain and     and ``test=stall_entries``
                          ``lnk_rst_n``; ``STATUS[23:16]``
                          must fall back, and a younger
                          request of a line 25 to 45 cycles
                          after the older's flit must be
                          speculated
========================  ==================================  ==========================

The sign-off command allows a bench twelve runs, so the new tests run inside
three of the twelve runs of release 1.4, after their own phases, and also as
runs of their own for the period runs below. The twelve runs take 50.9 s
together at 1.000 ns, one at a time, against 45.7 s for the bench of release
1.4; a first version with fifteen runs took 60.0 s and failed sign-off's
design check.

2. Results
==========

On the 1.5 sources every run passes at the six periods of ``make
bench-periods`` (1.000 to 2.000 ns), and every run but ``stride`` and
``half_miss`` also at half rate. The runs of their own pass at every period
and both rates. ``make bench-four-state DESIGN=repair/design.json`` ran the
twelve runs in four states at 1.111 ns on the sources of commit dd01b81, and
all passed. On the 1.4 sources with this bench, the new checks fail as the
table gives.

=======================  ========================================  ====================
Test on 1.4 sources      Full rate                                 Half rate
=======================  ========================================  ====================
read across              fails at every period                     fails at every
``fab_rst_n``                                                      period
stream in every cycle    fails at every period                     fails at every
                                                                   period (own run)
passed-over count        fails at every period                     fails at every
                                                                   period
entries after a stall    passes at 1.000 ns, fails from 1.042 ns   passes
=======================  ========================================  ====================

``make bench-periods`` requires four such runs of the 1.4 sources with the
1.5 bench to fail on their own messages at 1.111 ns::

   [3.4 passed-over count] passed_over_reserve: flit order (D demand, S speculative)
   [7 read across fab_rst_n] ID: fab_rst_n fell 47.255 ns after the reg_clk edge of reg_req,
   and reg_ack rose on reg_clk edge 2 after the fall, in the reset, with reg_rdata 0x00000000
   [5 outcome] all_hits: request 5 (offset 5, accepted at edge 842) was speculated; section 5
   holds it: stride 1, C = 4, threshold 1, H = 1 and M = 0 ...
   [3.9 entries after a stall] credits withheld, 277 cycles after the engine spent its last:
   STATUS[23:16] read 72 to 72 live entries in 32 reads ...

The read test also found that releases 1.0 to 1.5 as first written raised
``reg_ack`` on the fourth ``reg_clk`` edge of a core reset, which the locked
bench's own check of section 7 then failed (``repair_layout.rst``, section
2). Release 1.5 was mended for it before its layout.

3. Survivor of the mutant draw
==============================

The first sign-off of the 1.5 layout (run 38) caught 27 of 30 mutants in the
all-modules draw, one fewer than release 1.3, and left this survivor in the
repair of the stream counts::

   5,all,survived,,".../mse_tracker.sv:630: 'ctr_wb_new | ~ctr_view_hit[s4_way]' stuck at 0
   in 'ctr_wb_ahead & (ctr_wb_new | ~ctr_view_hit[s4_way])', in the logic of u_tracker.ctr_wb_counts"

With it, the second request of a new stream, back to back with the first,
is decided with the hit and miss counts of the stream that the first
evicted. That changes a decision only when the new stream starts with S and
C from the region history, which no phase had. Phase ``history_return``,
written by the bench's author from section 5 after a description of the
mutant's effect at the ports, trains a region to S = 1 and C = 4, has it
evicted to the history, fills the set's other ways with streams whose
probes hit, and requests the region again back to back at threshold 5. Its
second request must then be speculated, and every decision of the phase is
checked. The phase passes on the 1.5 sources at every period and at both
rates of the stream run, and with its expectation of that request flipped
in a copy it failed::

   BENCH ERROR 42845.500 ns, fab cycle 42845, [5 miss] history_return: request 3830 (offset 21,
   accepted at edge 42824, one edge after its stream took way 1 from a stream with H = 2 and
   M = 0) was held; section 5 speculates it: S = 1 and C = 4 from the history, d = S, C = 5,
   threshold 5, M = H = 0

A copy of the 1.5 sources with the mutant's change made by hand
(``ctr_wb_counts`` tied to 0) failed ``test=stride`` at 1.000 ns on the new
phase with the same two messages. The draw of the release run gives the
sign-off's verdict (``release.rst``).

4. Weaknesses
=============

The points below were found while the tests were written and are left as
they are.

- The stall test cannot fail the 1.4 sources at 1.000 ns full rate, the
  sign-off period, nor at half rate. There the link sends at most one flit
  per ``fab_clk`` cycle, and freeing one entry per queue and cycle keeps up.
  It fails them from 1.042 ns at full rate, and the period runs use that.
- The read test sees no acknowledge before the fall, since the reads take
  six ``reg_clk`` cycles, and never places the fall within the setup time of
  a synchronizer, so the fourth-edge case that section 7 allows then is not
  tested. A read acknowledged after the reset is accepted with the value
  before or after the reset.
- At 1.000 and 1.042 ns about 70 of some 250 decisions of the stream test
  are left unjudged, where the room rule of section 3.3 leaves the
  speculative FIFO's room open by one edge.
- Section 3.9 gives no tolerance for the live count after a stall. The test
  takes at most one entry above the largest count read before the stall, in
  four reads in a row within 32.
- Each register is read at every other offset, and two trials follow each
  kind of stall, to keep the runs short. On the 1.4 sources every trial after
  a stall and every register at a failing offset failed.
- Phase ``history_return`` keeps five streams in one set, one at a time in
  flight, and holds the design to no held request and no dropped update,
  which section 5 promises for one stream. It takes the first eviction
  after a reset to use way 0, and does not test a new stream whose victim
  shares its tag bit 0, where the history as it stood before the miss
  decides. It passes on the 1.4 sources too, since they lack the repaired
  logic.
