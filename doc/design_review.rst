.. ==============================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ==============================================================================

===========================
Bawku-MSE design review
===========================

1. Scope
========

The plan was reviewed against the requirements before design work began, in
independent passes that worked concrete cases through it: ordinary operation,
limits and errors, mode changes, and budgets. A second pass over the plan
added the cases S1 to S6. Each fault below was fixed in the plan or in the
specification, and each names the run or check that covers it. Bench runs are
named by their plusargs (``test=NAME``).

2. Findings
===========

The table lists every finding with its severity and status.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Request A at edge 0 and B of the same set at edge 1: B compared tags
       before A's update was written, doubled the stride and overwrote A's
       update, so a unit-stride stream never built confidence.
     - serious
     - Two one-cycle read-modify-write loops (tag stage, decision stage) that
       take the write-back register of the request just ahead.
     - ``test=stride`` (decision per request against the reference model);
       pipeline model; timing of both loops at placement.
   * - R2
     - Every request read all four ways of both macro kinds, so no write slot
       was left at one request per cycle; with 16 streams about 97% of
       updates were dropped.
     - serious
     - Counter macros read only for the chosen way; merging write-back
       buffers; reads skipped for buffered sets; an eviction takes a read slot
       and holds its request; drops counted. Clean entries are replaced in the
       order that the design specification gives in section Tracker macros
       and write-back buffers, which sets the counts beyond the interface's
       guarantee.
     - ``test=stride`` (interleaved streams build confidence); drop figures of
       ``test=workload``. ``test=stride``, phases history_order and
       counter_use_order, each from a cleared tracker: in the specified order
       no request may be held and no outcome dropped, and the stream whose
       outcomes were queued must be speculated next. They fail on copies of
       the RTL whose history buffer 1 always replaces its lowest clean entry
       (2 requests held) and whose counter buffer 1 sets the use bit of entry
       3 at every outcome allocation (4 outcomes dropped). The reference
       model's self-test replays both phases in that order and with the
       lowest entry replaced.
   * - R3
     - Entries were freed at release; at half rate with missing probes the out
       FIFO filled, a freed entry was reused, and its flit left with another
       request's body (one read lost, one issued twice).
     - serious
     - An entry lives until its flit has been driven; demand flits have their
       own FIFO; ``req_ready`` falls when fewer than two entries are free;
       ``rel_issued`` means issued or committed.
     - ``test=half_miss``, ``test=credit_starve`` (scoreboard of exactly one
       read per committed request); message model.
   * - R4
     - A held at edge 0 and B of the same line at edge 1: A's entry was
       written at edge 4, so B missed it, was speculated and overtook A.
     - serious
     - Valid bit, line and transaction id written at edge 1; a hazard chain
       (``pred``, ``tail``) keeps each line's flits in acceptance order.
     - ``test=hazard`` (gaps of 1, 2 and 3 cycles and in the cycle of the
       older release); pipeline model.
   * - R5
     - ``PENDING_ENTRIES`` failed at both ends: 64 bodies of 128 bits held
       only 64 entries, and 48 entries allowed 0.83 requests per cycle.
     - serious
     - Only the attributes go to the body macros, as 128 rows of 64 bits;
       usable range 64 to 96, default 72.
     - Synthesis and a short simulation at 64 and 96 entries; throughput
       figure of ``test=workload``.
   * - R6
     - A flit left valid when the rate switch stopped ``lclk`` was sampled
       several times; a flit popped just before ``lnk_rst_n`` was lost.
     - serious
     - The link side stops issue before the select reaches the mux; fetch and
       commit pointers, with the fetch pointer rewound on a link reset.
     - ``test=rate_switch`` with a link model on its own clock;
       ``test=reset_link``; own phase check of ``lclk``.
   * - R7
     - Case analysis on ports stops at the mux select flip-flops, so the
       unselected clocks reached the trees in every mode.
     - serious
     - Each sign-off SDC sets case analysis on the select flip-flops' outputs.
     - ``signoff run --early`` in every mode; clocks per tree in each mode.
   * - R8
     - After ``fab_rst_n`` alone the home agent's probes found no entry and
       their requests were never released.
     - serious
     - Entries exist from edge 1; unmatched results are counted; after
       ``fab_rst_n`` the home agent discards what was outstanding.
     - Unmatched count checked in every run; ``test=reset_fab``.
   * - M1
     - An entry that owes no flit stayed live after its lookup.
     - minor
     - Freed when the lookup is registered, unless its flit is still queued.
     - Throughput figure.
   * - M2
     - An outcome update could land on another stream after the way was
       reused.
     - minor
     - The update carries a 6-bit partial tag.
     - ``test=stride`` (interleaved streams).
   * - M3
     - Mux select flip-flops forced at reset could cut an ``lclk`` phase.
     - minor
     - No reset on the select flip-flops; ``scan_mode`` changes only with both
       sources running.
     - Reset runs; own scan shift simulation.
   * - M4
     - Tracker channels of 12 um were 62% full before halos.
     - minor
     - Channels of about 16 um; the history pair has its own.
     - Utilization per region at placement.
   * - M5
     - ``fab_clk`` insertion delay at SS is tight.
     - minor
     - Pin at the middle of the west edge; root placed by design.
     - Own insertion-delay check.
   * - S1
     - A probe result 2 to 4 cycles after acceptance was looked up before the
       decision, so a missed probe gave a demand flit and a speculative one,
       and a hit freed an entry whose speculative flit still went out.
     - serious
     - The edge-6 write is cancelled when the lookup is registered by edge 5;
       no entry is freed before edge 6 (``in_pipe``).
     - ``test=hazard`` (probe delays 1 to 5); pipeline model.
   * - S2
     - Rewinding the read pointer to the last driven flit sent that flit
       again, and under load the core had already reused its row.
     - serious
     - Commit pointer advanced only when a flit is driven; rows freed only
       then; the fetch pointer rewinds to the commit pointer.
     - ``test=reset_link``; message model.
   * - S3
     - The link could not tell when ``lclk`` changed rate, so it sampled
       flits twice or missed them.
     - serious
     - ``lnk_retrain`` and ``lnk_rate_ack`` added; no flit is driven during a
       retrain; the link moves to the new clock after the acknowledge.
     - ``test=rate_switch``.
   * - S4
     - A link reset at half rate restarted ``lclk`` on the full-rate clock and
       double counted credits.
     - serious
     - During ``lnk_rst_n`` the mux follows ``lnk_rate_half`` through its
       interlock, and the link side stays in reset until the switch is done.
     - ``test=reset_link`` at half rate.
   * - S5
     - A speculative flit at the head of the shared FIFO blocked demand flits
       despite reserved credits, and with all probes missing speculation never
       restarted.
     - serious
     - Speculative flits get their own flip-flop FIFO; demand flits go first,
       with a 16-cycle bound on a passed-over speculative flit; lines stay in
       the hazard chain until their flits leave; 72 entries sustain the
       workload.
     - ``test=credit_starve``, ``test=half_miss``; message model.
   * - S6
     - A reset's asynchronous assertion reached pointer bits in a running
       domain at different edges, so a stale flit was sent.
     - serious
     - Assertion and release both synchronized; the link side blocks issue on
       the same edge at which its pointers clear.
     - ``test=reset_fab``; crossings check.

3. Review of the architecture changes
=====================================

The changes made after the plan review had a review of their own: the ports
``lnk_retrain`` and ``lnk_rate_ack`` with the rate-switch handshake, the
speculative flip-flop FIFO and its bounded wait, the fetch and commit pointers
of the demand FIFO, the link mux following ``lnk_rate_half`` during
``lnk_rst_n`` with ``link_hold``, and reset assertion synchronized into every
running domain. It read only the requirements and the two specifications and
worked a rate switch during a link reset, a retrain with credits in flight, a
speculative flit passed over for its whole bound, and resets of each domain in
each cycle of a transfer. Each finding was then checked against the RTL. The
RTL was left unchanged, because each finding is met by the specifications as
corrected. Findings A1 and A2 were reported as serious and are rated minor,
because the RTL already behaves as the corrected text says.

The table lists the findings in the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - After a link reset the credit count and the largest count held are 0,
       so the reserve clamp "largest count held less one" could be read as
       -1, and a speculative flit could leave with no credit and take the
       count below zero. The interface used "granted count" without defining
       it.
     - minor
     - Gap in the interface specification. The RTL sends no flit without a
       credit. Sections Flits and Speculation throttle now give the rules as
       built: every flit needs C >= 1, and a speculative flit also needs
       C > R or C equal to the largest count held since the last link reset
       (M). M replaces the granted count.
     - ``test=credit_starve`` (pools of 6, 5 and 2 credits, each after a link
       reset) and ``test=reset_link`` (link resets mid-traffic). The link
       model fails a flit beyond the credits returned since the reset.
   * - A2
     - ``fab_rst_n`` with a flit in a link-side holding register: the
       documents cleared only the read pointers, so the flit could leave
       after the reset for a discarded request, the commit pointer would pass
       the write pointer, and the demand FIFO would read as full.
     - minor
     - Gap in the specifications. The RTL clears the valid bits of both
       holding registers while the link side sees the core reset, on the same
       edges as the read pointers, and the passed-over count clears with
       them. The design specification (FIFOs, Link side, Resets) and the
       interface specification (Resets) now say that a held flit counts as
       queued and is discarded.
     - ``test=reset_fab``, phase held_flit_reset, at half and then at full
       rate. Credits stop, the engine spends those it holds, and the queues
       fill behind both holding registers, with 8 speculative and 60 demand
       flits and then 4 and 64, as ``SPEC_FLITS`` and ``DEMAND_FLITS``
       confirm. ``fab_rst_n`` is asserted for its minimum of 64 cycles and
       credits return from its eighth cycle on. No flit of a discarded
       request may follow, and every request accepted after the reset must be
       released and reach the link exactly once. The phase fails on a copy of
       the RTL whose holding registers are cleared only by the link reset.
       ``test=reset_fab`` also resets the core mid-traffic at both rates, and
       ``test=reset_all`` asserts ``fab_rst_n`` in each of 14 cycles of a
       demand flit's way to the link. No port shows the holding registers, so
       the held flits follow from the rule that the link side holds the head
       of each queue. With the default of 72 pending entries, two of which
       ``req_ready`` keeps free, the two queues (72 rows together) are never
       full at once.
   * - A3
     - Reset assertion reaches each domain through two flip-flops, so a port
       kept its last behaviour for up to 3 cycles of its clock after the
       reset fell. Requests were accepted, flits were driven and committed,
       and ``reg_ack`` stayed 1, while the interface said no port transfers
       in reset. A link controller that followed it would drop committed
       flits. With ``fab_rst_n`` during an acknowledged register access,
       ``reg_ack`` could not both stay 0 and finish the handshake.
     - serious
     - Met by the interface specification, section Resets. It gives the
       window of each port (3 cycles of the port's clock). Requests accepted
       in it are discarded with the rest. Flits driven in it count as sent,
       and the link controller must take them or stop issue with
       ``lnk_retrain`` before ``lnk_rst_n``. The rule that no port accepts a
       transfer in reset holds from the end of the window. ``reg_ack`` does
       not rise during ``fab_rst_n``, one already given stays until
       ``reg_req`` falls, and ``reg_rst_n`` clears it. RTL unchanged.
     - Partly. ``test=reset_fab``, phase window_accepts, resets the core eight
       times while the home agent holds ``req_valid`` across the fall with a
       new request in every cycle and ids from a range of 16. It counts 24
       requests accepted in the window, 8 on each of edges 1 to 3. None of them
       may be released or reach the link afterwards, their ids are used again
       after the reset, and the counters and live entries must match only the
       requests accepted after it. ``test=reset_reg``, phase
       ack_across_fab_reset, asserts ``fab_rst_n`` for 200 and then 64 cycles
       while ``reg_ack`` is 1 and ``reg_req`` is high, and keeps ``reg_req``
       high for 0 to 7 more edges. ``reg_ack`` must stay 1 until ``reg_req``
       falls, and a read started after that must be acknowledged only once the
       core has left reset, with the reset value of ``CONTROL``. The first
       phase fails on a copy of the RTL whose request port registers keep their
       value through the core reset, and the second on copies that drop
       ``reg_ack`` when the core's acknowledge falls or that acknowledge during
       the reset. ``test=reset_link`` resets the link mid-traffic at random
       phases, and its link model takes the flits sampled on the first 4 edges
       of ``lnk_rst_n``. ``test=reset_reg`` asserts ``reg_rst_n`` in each of 14
       cycles of an access, and ``test=reset_fab`` starts a read during
       ``fab_rst_n`` and expects it to finish after the reset.
       ``test=reset_link``, phase window_flits, resets the link six times at
       full and six at half rate, 10 to 30 link cycles after a retrain that
       queued 60 demand flits, while a flit leaves in every cycle. Each reset
       must have a flit sampled in its window, none of them may come again, and
       every request must complete. Every one of the twelve resets had a flit
       on each of edges 1 to 3. The phase fails in every reset on a copy of the
       RTL that does not commit a demand flit sent once the first synchronizer
       stage of ``lnk_rst_n`` is set, which the mid-traffic resets of the same
       run catch in 5 of 10. Phase release_at_edges releases ``lnk_rst_n`` 1 ps
       before, at and 1 ps after an edge of ``fab_clk`` and of ``lclk``, at
       both rates, so that each synchronizer takes the release on either edge,
       with junk credits and headers in the first 16 cycles and demand flits
       waiting. It fails at 1.000 ns on a copy of the RTL whose link side
       settles 28 cycles instead of 20 after the reset. Metastability itself
       is not simulated.
   * - A4
     - In one retrain the link controller changed ``lnk_rate_half`` and
       changed it back before ``lnk_rate_ack`` followed. The engine had
       already started the switch, ``lnk_rate_ack`` still equalled
       ``lnk_rate_half``, the retrain ended, and ``lclk`` then ran on the
       other rate with no switch back.
     - serious
     - Met by a handshake rule in the interface specification, section Rate
       switch: ``lnk_rate_half`` changes at most once in a retrain, only
       while ``lnk_retrain`` is 1, and the link controller then holds both
       until ``lnk_rate_ack`` equals ``lnk_rate_half``. Release 1.1 adds
       ``STATUS[1]``, set when the engine sees the rule broken, and a
       recovery by a new retrain held for two switch times (ECO, RTL of 1.0
       unchanged).
     - ``test=rate_switch`` (ten switches under traffic, with a link model
       that follows the rule). In release 1.1 the same run then breaks the
       rule four ways (a change taken back with three timings of the end of
       the retrain, and a retrain ended early), reads ``STATUS[1]`` and
       recovers; it fails on the 1.0 RTL. Message model run
       ``messages_breach`` (models document, section 5.7). The phases of
       section 4 (B3 to B5) add a breach in the cycle of a write to
       ``STATUS``, levels shorter than 2 cycles, and the breaches that the
       engine can't see. Breaches that only metastability decides are not
       tested.
   * - A5
     - The bound on a passed-over speculative flit did not say whether its
       cycles were consecutive or summed, or when the count cleared, and
       "the order of flits is free" left the send rules without force. The
       claim that a speculative head leaves once every credit is back failed
       with a demand flit ready.
     - minor
     - Gap in the interface specification. Sections Flits and Speculation
       throttle now define the count as the RTL keeps it (eligible cycles in
       which a demand flit is sent instead, summed, cleared when the head is
       sent or none is held, the head first at 16), make the send rules
       binding, and state that the head leaves once every credit is back and
       no demand flit is held, or once the count has reached 16 and the
       head is eligible.
     - ``test=credit_starve`` (no demand flit waits while a credit is held, and
       speculative flits leave on two credits under a reserve of 2) and
       ``test=half_miss`` (speculative flits still leave at half rate with
       every probe missing). ``test=credit_starve``, phases passed_over_16 and
       passed_over_summed, set R to 0, so that the speculative head is eligible
       in every cycle with a credit. A retrain holds issue while both queues
       fill, and once it ends each speculative head must follow exactly 16
       demand flits, the count clearing as the head is sent. In the second
       phase one credit comes every 5 link cycles and a switch to half rate
       falls after the sixth flit, so the count must be summed over the pauses
       and hold through the switch. A link reset under a retrain then clears
       it, and the next head must follow 16 more demand flits. The phases fail
       on copies of the RTL with the bound at 17 or with the count kept when
       the head is sent, and the second phase also with the count kept while no
       head is held. Phase passed_over_reserve sets R = 2 with a pool of 2
       credits, so that the head is eligible only when C = M. Credits come back
       in pulses of both at once, each of which sends one demand flit with the
       head eligible and one without, and the first head must follow exactly 32
       demand flits and the second 8 more. It fails on copies of the RTL
       without the C = M term (40 of 42 flits, no head sent) and with the count
       stepping while the head is not eligible (the first head after 16 demand
       flits). The clear by ``fab_rst_n`` cannot be seen apart from the discard
       of the head.

4. Clock ratios and the rate flag
=================================

Until release 1.1 every run of the bench used the one ratio of 1.111 ns to
1 ns, which walks the crossings through few distinct phases. Ahead of the
1 GHz speed grade the bench was run at other ``fab_clk`` periods, and the
gaps that the records of release 1.1 list as not tested were closed. The
findings are listed below. Rows B6 to B9 come from readying the bench for
the 1 GHz grade, whose sources differ from release 1.1 only in the table
size and the ID. The RTL of both releases is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The bench held the clock ratio of 1.111 ns as a constant. At 1.000,
       1.250, 1.600 and 2.000 ns ``test=reset_reg`` expected a reserve of
       about 142 where the design gave 128, 160, 204 and 255, as the window
       and header spacing require. At 1.000 and 1.042 ns ``test=stride``
       found 10 and 5 decisions that differ from the reference model,
       because the speculative FIFO had no room at edge 6 when demand flits
       took the link, a rule that the model lacked. The power-up reset was
       shorter than 64 ``fab_clk`` cycles above 1.258 ns.
     - serious
     - The interface specification states the range of ``fab_clk`` over
       which its rules hold (1.0 to 2.0 ns) and gives the FIFO's room
       (section 3.3) and the reserve (section 3.6) as formulas of the
       periods. The reference model takes the room rule, the stride vectors
       were regenerated, and every bound of the bench follows the run's
       period.
     - ``make bench-periods``: all twelve runs at 1.000, 1.042, 1.111,
       1.250, 1.600 and 2.000 ns on the sources of both releases, a step of
       ``make signoff``. ``signoff/mse_1g.toml`` runs the bench at 1.000 ns
       in CI. The reserve check fails on a copy of the RTL whose window is 16
       cycles too long, which the old bounds let pass.
   * - B2
     - At a ``fab_clk`` period of 1.000 ns the sustained workload accepts
       999 requests in 1000 cycles. The 72 pending entries leave no spare
       entry, and after a run of held requests whose probes miss the table is
       full for one cycle. The same happens at 1.111 ns in 2 of 100 seeds.
     - minor for releases 1.0 and 1.1, serious for the 1 GHz grade
     - No RTL change. The interface specification, section Sustained request
       rate, gives the bound on the rate as a formula of the periods, flits
       per request, credits and entries, and the half-rate limit. The design
       specification, section Sizing, lists it as a known issue. The grade
       needs 76 entries.
     - Record Workload throughput at 1 GHz (seeds 1 to 100 at 1.000, 1.042
       and 1.111 ns, and 76 entries in a copy).
   * - B3
     - No breach of the rate rule fell in the cycle of a write to ``STATUS``,
       for which the specification keeps the flag set.
     - minor
     - Gap in the bench.
     - ``test=rate_switch`` (release 1.1), phase write_cycle: an early end
       of the retrain at -6 to +2 cycles from the write, the flag read after
       each. It fails on a copy of the patched RTL in which the write wins.
   * - B4
     - The specification said only that a level shorter than 2 ``fab_clk``
       cycles may be missed, which left the flag and ``lclk`` without an
       outcome to check.
     - minor
     - The interface specification, section Rate switch: a missed level
       changes nothing, and a level that is seen counts as a change and its
       take-back.
     - ``test=rate_switch`` (release 1.1), phases short_rate and
       short_retrain at 0.5 and 1.5 cycles at both rates. They fail on a copy
       of the patched RTL that applies the rate of ``lnk_rate_half`` in
       place of the selected source.
   * - B5
     - The bench never checked that the flag stays 0 for the breaches that
       the engine can't see.
     - minor
     - The interface specification, section Rate switch, gives ``lclk`` and
       ``lnk_rate_ack`` after a change outside a retrain.
     - ``test=rate_switch`` (release 1.1), phases take_back_early and
       outside_retrain at both rates, with ``lclk`` measured at the port.
       They fail on copies of the patched RTL that start a switch before
       issue has stopped or outside a retrain. Phase take_back_late takes the
       change back after ``lnk_rate_ack`` has followed and lowers
       ``lnk_retrain`` 0 to 5 cycles later, at both rates. The specification
       now says that such a take-back under 3 cycles counts as a change
       outside a retrain. The phase fails on a copy that flags the fall
       against the selected source in place of the applied rate, which
       leaves the flag clear with ``lclk`` already moved back. The simulator
       keeps the order of the two changes, so the RTL is seen only to flag
       every one of them.
   * - B6
     - The bench held the table size of releases 1.0 and 1.1 as a constant
       (72 in ready_burst) and the ID of each release as a literal, so the
       bench of a grade with another size or ID could not be run unchanged.
     - minor
     - The run states both (``+pending_entries`` and ``+id``, by default 72
       and the release's ID), every expectation follows from them, and every
       run reads the ID and fills the table at its end. The stride vectors
       keep at most 65 requests in flight, which the reference model checks
       against the stated size.
     - ``make bench-periods``: the grade's sources as a third set, and four
       runs that state the other size or ID, each of which must fail.
   * - B7
     - Stride phase 25 excused any number of differing decisions by a
       nonzero held-request or drop count, while holds for want of room in
       the speculative FIFO, which no register counts, could also occur in
       it. A copy of the RTL that did not count one kind of hold passed with
       99 decisions excused by one dropped update.
     - minor
     - The phase comes in bursts whose probe results follow the burst, so by
       the model's worst case no request finds the FIFO full at any period.
       The model checks every phase for room and for the table size. A loose
       phase now fails when decisions differ in more sets than there are
       counted holds and drops, since each changes only its own set.
     - ``test=stride``. It fails on that copy and on one whose
       ``HELD_REQUESTS`` counts one hold at most, which the old bench passed.
   * - B8
     - At ``fab_clk`` periods up to the link's, the core reads headers as fast
       as they come, so the header flood of ``test=reset_reg`` dropped none
       at 1.000 ns and the drop count was not checked at the grade's period.
     - minor
     - The flood runs at a ``fab_clk`` period of 1.25 ns when the run's is
       shorter, and at least one drop is required. The interface
       specification now allows the period to change within its range while
       the block runs.
     - ``test=reset_reg``. It fails at 1.000 ns on a copy with one bit of the
       drop count's synchronizer inverted, which survived the grade's mutant
       check.
   * - B9
     - The runs of the full-rate link had never run at half rate. Repeated
       there, ``test=hazard`` at 1.250 ns and ``test=reset_fab`` at 1.600 ns
       failed on the 72-entry sources: the bench held an older request's
       line live until its release, while the entry of a request that owes
       no flit ends at its lookup, and the engine speculated a younger
       request accepted in between. ``test=reset_reg`` expected the full
       rate in ``STATUS[0]`` and a header drop that half rate can't give.
     - minor
     - The bench holds the line live as interface specification section 6
       now states it, and ``test=reset_reg`` follows the rate. The rule can
       be seen at the ports only where the older request made no tracker
       update, because a younger request of the same line otherwise has
       d = 0 and is not speculated. A copy of the RTL in which only entries
       before their lookup block speculation passed ``test=hazard``, so that
       part of the rule stays untested.
     - ``make bench-periods``: every run but stride and half_miss again with
       the link at half rate, 396 runs on the three source sets.

5. Layout of the 1 GHz grade
============================

The grade was laid out on the outline and pins of release 1.0 at a
``fab_clk`` period of 1.000 ns. The findings are listed below. The RTL of
the grade (``grade/rtl.patch``) and of both releases is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan stage writes its constraints after the scan swap, which
       rebuilds every flip-flop, and the timer drops each exception that
       named a pin of the old instances. The release flows keep 20 of 27
       exception commands there, the bound on the ``csr_rdata`` crossing
       among those lost, so placement and its repair ran without them until
       the clock tree stage reads the constraints again. Sign-off and the own
       checks read the mode files, so their figures are not affected.
     - minor
     - The grade's floorplan reads the constraints again after the swap, and
       its placement repair reads them again once the lockup latches exist.
       The release flows are unchanged, so that both releases rebuild byte
       for byte, and the README lists the drop as a known issue of their
       build.
     - ``make grade-exceptions``: 27 commands at synthesis, floorplan and
       placement, 29 with the lockup bounds from the clock tree on. It fails
       on the stages of the release flow.
   * - C2
     - The release flow places the pins twice, in the floorplan and again
       at placement, where they move within their sides towards their cells.
       A plan on the 1.0 core therefore gives other pin places than the 1.0
       layout. The trial's placed pins differed from those of the 1.0 layout
       in 240 of 439, and the 1.0 floorplan's own in 438.
     - minor
     - The grade's floorplan places every signal pin where the placed 1.0
       layout has it, with its layer and size, and the placement step keeps
       pins placed that way.
     - ``make grade-plan-check``: die, rows, every pin shape, supplies
       included, and the macros against the final DEF of 1.0. It fails on a
       copy with one pin moved by a track and one macro by a site.
   * - C3
     - At global placement the grade missed setup by 45.0 ps in the counter
       loop and 28.3 ps in the tag loop, with the registers of both loops
       spread over the east half of the core, from 56 um to 176 um high.
     - serious for the grade
     - The write-back registers and way choice of both loops stand in a
       region in the lower tracker row between the counter macros of ways 1
       and 2, halfway between the two channels that hold the ways' read
       registers. The placement repair and the repair after the clock tree
       size the loops' drivers, which the trial's figures at global
       placement had left weak. No RTL change and no SLVT cell were needed.
     - Sign-off's slack check of the grade: +44.0 ps of setup at SS with OCV
       in every mode, the loops at +33.6 ps or more in the flow's final
       timing.
   * - C4
     - The grade's netlist fills the 1.0 core to 55.35% at the floorplan,
       above the 54% from which the outline was derived, since it holds 76
       pending entries and is sized for 1 GHz (55,603 cells against 53,807).
     - minor
     - None. The grade keeps the outline of 1.0 by its limits, and it
       places and routes with no overflow past the router's adjusted
       capacity that lacks free tracks and no violation.
     - The floorplan figures of ``make grade-floorplan``, sign-off's
       placement and routing checks.
   * - C5
     - The ``lclk`` phases at the link mux output of the grade are 501.10 ps
       high and 498.68 ps low at SS, and 500.69 ps and 499.12 ps at FF, from
       the same mux as release 1.0.
     - minor
     - None. The phases add up to the period, so both reach 500 ps only if
       the mux's rise and fall delays are equal at each corner. The item
       stands in ``signoff/pending``.
     - ``make lclk-phase-layout`` on the grade's layout. The rate-switch
       simulation on the grade's final netlist gives no phase under 500 ps.

6. Spare cells of the 1 GHz grade
=================================

The plan for spare cells in the grade's layout (release 1.3) was read
against its flow and checks before the work, and five faults were found
(S1 to S5). The work itself found S6 and S7. The function, the RTL and the
constraints of the grade are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The grade's tree stage runs the chain ordering, which destroys every
       buffer or inverter whose output drives nothing. Spares added at
       placement lose four of their types, and a dont_touch spare stops that
       script, as a dont_touch flip-flop stops the tree builder.
     - serious
     - The spares enter after the tree and its hold repair, as the first
       stage of a flow of their own, and are set dont_touch there.
     - ``make spare-check``: all 852 spares of the plan in the final DEF and
       netlist, by type and cluster.
   * - S2
     - The clock-tree check lists every register clock pin and fails on one
       that carries no clock. The hand-off SDC check fails on any
       ``check_setup`` warning. The 130 tied spare flip-flops are unclocked
       register pins.
     - serious
     - Both checks leave out the spare prefix. A ``check_setup`` warning
       passes only when every pin that it lists is on a spare cell.
     - Kept cases in which an unclocked flip-flop that is not a spare still
       fails (``make test-owncheck``, ``make test-handoff-sdc-spares``, both
       in CI), and the 1.3 hand-off netlist with one spare renamed out of the
       prefix (``make test-handoff-spares``).
   * - S3
     - The stage stamps skip a stage whose inputs are unchanged, and the flow
       loads fixed file names. A spare stage left out of the grade's variant
       would read a database that already holds spares, and a second run
       would recreate existing spares and stop.
     - serious
     - The spare flow copies the grade's tree database into a folder of its
       own. The grade's variant is untouched.
     - ``make signoff`` compares the grade's final DEF with that of release
       1.2 on every run (``make grade-release-def``).
   * - S4
     - Registers in the upper tracker channel of ways 0 and 1 are 84 um from
       the standard-cell area below and 44 um from the next channel, so a
       30 um reach cannot be met from the open area, and full clusters in
       the channels would load the tightest channel.
     - serious
     - Every channel that holds registers gets a core-set cluster, and more
       core-set clusters are added until every register is within 25 um of
       a cluster. The 30 um reach applies to the core set, and the distance
       to a full cluster is reported.
     - ``make spare-check``: every register within 24.8 um of each core-set
       type; the channel of ways 0 and 1 in the lower row routed with no
       overflow past the adjusted capacity.
   * - S5
     - An ``[[allow]]`` entry for spares would match no finding, since the
       structure check finds constant outputs and unread inputs on ports
       only, and an entry that matches nothing fails.
     - minor
     - No entry for spares in the sign-off configuration.
     - The sign-off run of ``signoff/mse_1g.toml`` on the 1.3 layout.
   * - S6
     - A tie net named as its tie cell (``spare_c00_tiehi_0``) stopped the
       netlist reader of sign-off's structure, crossing and equivalence
       checks, which take a net and a cell of one name as a clash.
     - serious
     - Tie nets are named for their level (``spare_c00_high_0``).
     - The sign-off run on the 1.3 layout.
   * - S7
     - The ``lclk`` phases at the link mux output of the 1.3 layout are
       501.07 ps high and 498.72 ps low at SS, and 500.66 ps and 499.16 ps at
       FF, against 498.68 and 499.12 ps low in release 1.2.
     - minor
     - None, as for C5: the mux is unchanged and the phases add up to the
       period.
     - ``make lclk-phase-layout`` on the 1.3 layout, row
       ``grade_lclk_phase_layout`` of ``signoff/pending``.

7. Metal-only change of the 1 GHz grade
=======================================

The plan for release 1.4, the first change made with the spare cells
(``CONTROL`` resetting to 0x4 with speculation off, and ``ID`` 0x4D534504, in
metal and via layers on the routed 1.3 layout), was read against its flow,
its bench and its checks before the work. Five faults were found (F1 to
F5), and the plan was fixed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The changed spare check fails on a used spare missing from the list
       or a listed spare still on its tie net, but both faults can only be
       shown on a layout with used spares, which needs the grade and spare
       flows to GDS and the change. CI stops at global placement.
     - serious
     - A small kept case (``tests/cases/spares_used_bad``) with a list of
       used spares, one spare wired but not listed and one listed but still
       tied. The bad copies of the 1.4 final layout run in ``make signoff``
       only.
     - ``make test-spare-check-used-case`` in CI and
       ``make test-metal-spare-check`` in ``make signoff``: both faults
       found on their own messages. Both ran up to release 1.4 (commit
       a1a796c) and left the build with the change's layout steps.
   * - F2
     - A change fed from a trunk net reroutes it across the block. The 1.1
       ECO took its reset from the core reset synchronizer's output, the
       root of the synchronous reset of about 13,000 registers. Rewiring
       that net for a spare beside the configuration registers destroys and
       reroutes all of it, changes wires on many layers, and moves the
       timing of every reset path.
     - serious
     - Each input of the change comes from the nearest leaf net that
       carries the signal: the reset input of the ``CONTROL`` select gate
       (15 pins), the write data after its hold buffers, the read load's
       inverter and the address registers' outputs. The altered layers are
       read from a DEF comparison of old and new wires.
     - ``make metal-wire-diff``: 17 nets rerouted, M1 to M5 and V1 to V4
       altered; the ``[frozen]`` layers and goals of
       ``signoff/mse_1g_eco.toml``; the mask list of the release record.
   * - F3
     - With every other net held, the dense register logic beside the
       clusters may not route. The 1.1 ECO met 40 M2 shorts in the same
       logic, and its router rerouted 387 neighbouring nets. The plan held
       all neighbours and capped the rerouted nets at the touched count.
     - serious
     - Route with every other net held first. If violations remain, free
       only the nets with wires in a small window around them, on layers
       that the change already alters, and set the ``nets_rerouted`` bound
       from that count.
     - The held route ended with no violation, so no net was freed:
       ``nets_rerouted`` is 17 of at most 17, and the routing and frozen
       checks pass.
   * - F4
     - The lock does not cover a bench patch that must edit locked checks:
       the locked bench checks the reset value 0x5 of ``CONTROL`` in three
       places, a patch that dropped a check would still pass the lock, and
       one written with the RTL patch breaks the rule that the bench has
       another author.
     - serious
     - The bench patch (``eco/metal/tb.patch``) is written first, from the
       1.4 differences of the interface specification, by another author
       than the RTL patch, and committed before it. It fails on the grade's
       sources run as 1.4, changes only the reset value that it takes from
       the run, and removes no check. It is locked after the release.
     - ``make bench-periods``: the grade's sources with the 1.4 bench run as
       1.4 fail on the flit check's own message, and the 1.4 sources run as
       1.3 fail on ``CONTROL``; the run record ``runs/metal_bench.rst`` lists
       every changed line with its reason.
   * - F5
     - A new reset value in the register table would misstate releases 1.0
       to 1.3, which are still built and signed off with ``CONTROL`` at 0x5.
     - minor
     - The register table keeps the values of release 1.1, and release 1.4
       gets its own table of differences from 1.3 in the release section
       of the interface specification.
     - The interface specification, section 9, read after the change.

Three minor points were settled in the plan as well. The sign-off record
needs rows of the new configuration before a clean-checkout run, so they
come from a working-build run with ``--record``. A check that no speculative
flit leaves after ``fab_rst_n`` proves nothing unless a stream that would be
speculated runs inside the interval, since the tracker starts empty and a
new stream is held for its first requests, so the grade's sources run as 1.4
must fail on that check's own message. A GDS comparison must flatten each
layer through the via cells, since a count of top-cell shapes misses the
vias.
