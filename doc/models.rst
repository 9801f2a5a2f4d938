.. ==============================================================================
.. models.rst: protocol models of the pending table and link side
.. ==============================================================================

==============================
Bawku-MSE protocol models
==============================

1. Models
=========

The release, issue and ordering rules of the engine are checked by two Murphi
models, run by the rumur model checker with ``make model``. The message model
follows each request, probe result, release, flit and credit as one atomic
step between the home agent, the pending table, the two flit queues and the
link controller. The pipeline model steps the accept pipeline and the pending
table one ``fab_clk`` edge at a time, with the edges of the design
specification, section Request pipeline. Both are at the smallest size at
which requests collide, and idle fields are undefined so that they do not
multiply the states.

Each model carries one constant per fix that it led to (``FIX_*``). The first
runs, with the constants false, failed with the counterexamples of section 5.
The specification has since taken every fix, so the constants are true, and
``make model`` runs the four runs below. It fails when a run finds an error
or takes more than five minutes. The runs on 8 threads gave these results.

=====================  =============================  ==========  ========
Run                    Result                         States      Time (s)
=====================  =============================  ==========  ========
messages               pass                           9,381,920   227
messages_breach        pass                           4,127,188   112
pipeline               pass                           1,931,243   24
pipeline_ids           pass                           3,438,399   47
=====================  =============================  ==========  ========

``messages_breach`` is the message model with one breach of the rate rule
(section 2.2) and two requests instead of three, which keeps it within the
time limit. ``make test-model`` runs it with ``FIX_RATE_FLAG`` false and must
find the counterexample of section 5.7.

``pipeline_ids`` is the pipeline model with four transaction ids instead of
two, so that four requests can be accepted back to back (section 5.6). 

2. Message model
================

2.1 Size
--------

The model has three pending entries, two lines, three requests on two
transaction ids (the third request reuses the first id), a speculative and a
demand queue of two rows each, a credit pool of two and a reserve of 0 to 2.
It allows one link reset and one retrain per run, and no breach of the rate
rule (one in ``messages_breach``). Entries and lines are symmetric.

2.2 What it covers
------------------

The home agent sends requests while two entries are free, and probe results
with a hit or a miss for any accepted request in any order. A request passes
its decision point once, where it is speculated (when not barred and the
queue has room) or held. The probe lookup sets ``probe_done``, computes
``rel_issued`` and ``owes_demand`` and sends the release. Demand flits are
written for entries without ``has_pred``. The link side fetches a row into its
holding register, chooses a flit by the rule of the interface specification,
section Flits, and advances the commit pointer, which reaches the core side
later and retires the entry. The link controller returns one to three
credits at a time. A link reset clears the credit and granted counts and
returns the fetch pointers to the commit pointers, and the controller grants
its whole pool again.

The rate handshake is modelled at its pins. The link controller raises
``lnk_retrain``, may change ``lnk_rate_half`` once, and lowers ``lnk_retrain``
when ``lnk_rate_ack`` equals ``lnk_rate_half``, and returns no credits in a
retrain. Each change of a pin passes the synchronizers as a separate step, in
the order made. The engine stops issue once it sees the retrain, starts a
switch when the seen rate differs from its select while issue is stopped,
applies the rate at the end of the switch, and resumes issue when it sees the
retrain low with no switch under way. ``lnk_rate_ack`` follows the applied
rate in a step of its own. A breach either takes the change back or lowers
``lnk_retrain`` while ``lnk_rate_ack`` still differs. ``STATUS[1]`` is set by
the two conditions of the interface specification, section Rate switch. The
recovery of that section then runs: the controller withholds credits, clears
the flag and retrains without a change.

Every message is checked against the state of its receiver. A probe result
that matches no waiting entry or two entries, a release that no request
expects, a retired flit whose entry is not waiting for it, and a flit of a
request that is not accepted are errors.

2.3 What it leaves out
----------------------

The tracker is replaced by a free choice at the decision point. The throttle
window is left out, so the reserve is fixed for a run. ``fab_rst_n``, the
register port and response headers are not modelled. Delays are not counted,
so the 4-cycle stop bound of a retrain and the two-cycle credit latency are not
checked. The wait limit of rule 1 of the flit choice is 2 instead of 16.
The synchronizers keep the order of the input changes, so a take-back closer
to the fall of ``lnk_retrain`` than they resolve is not modelled. The
recovery retrain ends only when the engine has stopped issue and finished any
switch, which stands for the wait of the longest switch time (section 5.7).
A change of ``lnk_rate_half`` outside a retrain is not modelled.

3. Pipeline model
=================

3.1 Size
--------

The model has three pending entries, two lines and four requests on two
transaction ids, a speculative and a demand queue of one row each, and the six
pipeline stages. Entries are not symmetric in this model, because the lowest
free and the lowest eligible entry are picked.

3.2 What it covers
------------------

In every cycle the home agent may present a request for either line, and may
send one probe result, hit or miss, for any request accepted at an earlier
edge. Probe results therefore arrive 1 to 5 cycles after acceptance and later,
same-line requests arrive one to three cycles apart, and a request can arrive
in the cycle in which an older entry of its line is freed. At each edge the
model applies, from the registers of the previous cycle:

- acceptance into ``s0`` when ``req_ready`` is 1,
- allocation at edge 1, with the ``tail`` and ``pred`` hazard link and
  ``p1_nospec``, and the body row written,
- the decision into ``d5`` at edge 5,
- the spec write at edge 6 with its cancel when ``probe_done`` was set by
  edge 5 or the queue is full, and ``in_pipe`` cleared,
- the probe lookup at P+1 and the release at P+2,
- the demand flit of the lowest eligible entry,
- the free of every entry whose free condition held, with the clear of
  ``has_pred`` in its successors,
- ``req_ready`` from the free count.

A flit may leave on the link in any cycle, which also retires its entry.

3.3 What it leaves out
----------------------

The tracker is a free choice at edge 5, as in the message model. The link
side, its credits and the commit pointer delay are left to the message model.
Link resets, rate switches and ``fab_rst_n`` are not modelled. The body macro
read and the demand queue write take one edge together.

4. Properties
=============

Both models check the properties below, each as an error at the step that
breaks it or as an invariant.

========================================  =====================================
Property                                  Check
========================================  =====================================
Released exactly once                     a second or unexpected release is an
                                          error, and every run must end with
                                          each request released
Issued at most once                       a second flit of a request is an
                                          error
Miss issued exactly once                  a miss released with
                                          ``rel_issued`` = 0 is an error, and
                                          every run must end with its flit
``rel_issued`` agrees with the link       a flit of a request released with 0
                                          is an error, and a run must end with
                                          one flit for each release with 1
Line order                                a flit of one line older than the
                                          last flit of that line is an error
Younger request not speculated            no live entry is speculated while an
                                          older entry of its line is live
Ownership                                 every live entry holds one request,
                                          a stage holds its own live entry,
                                          ``pred`` names a live older entry of
                                          the line, no free entry owes a flit
Data                                      each flit's line, transaction id and
                                          body come from one request
Credits                                   credit count plus the controller's
                                          unreturned credits equals the pool
Rate                                      message model: outside a retrain,
                                          with every input change seen and no
                                          switch under way, the applied rate
                                          equals ``lnk_rate_half`` or
                                          ``STATUS[1]`` is set
Progress                                  message model: from every state, a
                                          state with all requests released and
                                          every committed read sent can be
                                          reached, and no state is stuck
                                          (there the rate is also applied
                                          and the flag clear);
                                          pipeline model: no state other than
                                          a finished run stutters
========================================  =====================================

5. Counterexamples
==================

Each trace below lists the steps or edges from reset; A, B, C and D are the
first to fourth requests. Every case is a directed case of the testbench, and
each was seen to fail once on a copy of the RTL with its fix undone (5.3: with
the hold during the switch count restored). The copies are not kept.

5.1 Younger entry freed before an older one
-------------------------------------------

Found by the message model as specified. A (line 0) is speculated and its
probe misses. B (line 0) is linked to A and held, and its probe hits, so B is
freed while A is still live. The ``tail`` bit left with B, so C (line 0)
matches no tail entry, gets no ``has_pred`` and is speculated. C's flit can
leave before A's, and had A been held, C's demand flit could leave before A's
demand flit.

.. code-block:: text

   request line 1 -> entry 0        speculate entry 0    probe A miss
   request line 1 -> entry 1 (pred 0)  hold entry 1      probe B hit, free 1
   request line 1 -> entry 2 (no pred) speculate entry 2
   invariant "younger request of a live line is not speculated" failed

Fix (``FIX_FREE_ORDER``): an entry is freed only when ``has_pred`` is
clear. The entries of a line are then freed in acceptance order, the youngest
live entry keeps ``tail``, and a request that matches any live entry of its
line gets ``has_pred``, which is the rule of the interface specification,
section Collisions and order. Bench case ``hazard_hit_between``
(``test=hazard``): three same-line requests, the first held with a late miss,
the second with an early hit, the third after the second's release. The third
request's demand flit must follow the first one's.

5.2 Speculative flit held for ever by the reserve clamp
-------------------------------------------------------

Found by the message model with the fix of 5.1. The effective reserve is
clamped to one less than the credits granted since the link reset, and that
count grows with every credit that comes back. With a pool of two credits and
a reserve of 2, the granted count reaches 3 after one flit, the effective
reserve becomes 2, and the credit count can never exceed it. The speculative
flit of C stays at the head of its queue after every credit has been returned,
its entry is never freed, and a later request of its line would wait for it.

.. code-block:: text

   reserve 2, A and B on line 1: A speculated, B held, A miss, B hit
   link reset, credit 1 returned, A's flit sent and retired, A and B freed
   C on line 1 speculated, C miss, C's flit fetched, credits 2 returned
   credits 2, granted 3, effective reserve 2: deadlock

Fix (``FIX_RESERVE_CLAMP``): clamp the reserve to one less than the
largest credit count seen since the last link reset. That count never exceeds
the pool, so a speculative flit leaves once all credits are back. Bench case
``reserve_above_pool`` (``test=credit_starve``): a link model with two
credits, ``RESERVE.min`` = 2 and speculated requests only. Every speculative
flit must leave.

5.3 Credits cleared by the rate switch
--------------------------------------

Found by the message model against an earlier text of the design
specification, section Rate switch, in which ``link_hold`` kept the link side
in reset during the switch count. The hold cleared the credit count while the
link controller kept its credits counted as granted, so the pool shrank with
every switch (invariant "credits conserved"). The specification now keeps the
credits through a retrain, and the model follows it. Bench case: the
ten-switch credit check (``test=rate_switch``). Just before each switch the
link controller stops returning credits, under traffic, and the engine must
spend exactly the credits that it held then, those left after the switch on a
backlog of demand flits.

5.4 Entry freed in the cycle that sets ``owes_demand``
------------------------------------------------------

Found by the pipeline model as specified. ``owes_demand`` is set with the
release at P+2, but the free condition already holds after P+1 once the entry
has left the pipeline. B, held, has its probe result 5 cycles after
acceptance (edge 7). The lookup sets ``probe_done`` at edge 8, where
``in_pipe`` also clears, and at edge 9 the entry is freed in the same edge
that sets ``owes_demand``. The read is released with ``rel_issued`` = 1 and
never issued. Every held request whose probe comes 5 or more cycles after
acceptance and misses is lost this way.

.. code-block:: text

   edge 1  A accepted (line 0)
   edge 2  B accepted (line 1), A's probe miss
   edge 7  B's probe miss, 5 cycles after B's acceptance
   edge 8  lookup registered, B leaves the pipeline
   edge 9  B freed and owes_demand set
   invariant "an entry that owes a demand flit is live" failed

Fix (``FIX_OWES_AT_LOOKUP``): set ``owes_demand`` at P+1 with
``probe_done``, from ``prb_hit`` and the entry's ``spec`` bit or its
``spec_write`` in that cycle. The release stays at P+2. Bench case
``held_miss_late`` (``test=half_miss``): held requests with misses 5, 6 and 56
cycles after acceptance, each of which must give one demand flit.

5.5 Request linked to an entry freed in the same cycle
------------------------------------------------------

Found by the pipeline model with the fix of 5.4. The hazard compare at edge 1
sees an entry that is being freed at that edge as live and as ``tail``. The
clear of ``has_pred`` at that edge reaches only existing entries, so the new
entry keeps a ``pred`` that names a free entry. It then waits for whatever
request is allocated there next. If that request is of the same line, it is
linked to the new entry, and the two wait for each other.

.. code-block:: text

   edge 1  A accepted (line 0)       edge 2  B accepted (line 0)
   edge 3  A's probe hit             edge 6  B's probe miss
   edge 9  B's demand flit written   edge 10 C accepted (line 0), B's flit leaves
   edge 11 B freed, C allocated with pred = B's entry
   invariant "pending chain points at a live older entry of the line" failed

Fix (``FIX_FREE_BYPASS``): the hazard compare ignores an entry whose
free condition holds in that cycle. Bench case ``hazard_free_cycle``
(``test=hazard``): a same-line request accepted 8 to 40 cycles after an older
one, at every gap and three times over, so that some are accepted in the cycle
in which the older entry is freed, with misses for both. Every request must
complete.

5.6 ``req_ready`` one allocation late
-------------------------------------

Found by the pipeline model with four transaction ids and the fixes of 5.1,
5.4 and 5.5. ``req_ready`` is registered from the free count of the current
cycle, which does not yet show the allocations of the requests accepted at the
last two edges. Four requests accepted at edges 1 to 4 with three entries find
the table full at edge 5. A table of ``PENDING_ENTRIES`` entries overflows in
the same way when two entries are free.

.. code-block:: text

   edges 1 to 4  A, B, C, D accepted (line 0), one per edge
   edge 5        D finds no free entry
   error "accepted request finds no free entry"

Fix (``FIX_READY``): register ``req_ready`` from the free count after
the coming edge, which counts the allocation of the request in ``s0`` and the
entries freed at that edge. Bench case ``ready_burst`` (``test=hazard``):
back-to-back requests with probe results 400 cycles late, so that the table
fills. No request may be accepted without an entry, and the table must fill to
exactly ``PENDING_ENTRIES`` live entries.

5.7 Rate change taken back before the acknowledge
-------------------------------------------------

Found by ``messages_breach`` with ``FIX_RATE_FLAG`` false, as review finding
A4 foresaw. The controller raises ``lnk_retrain`` and changes
``lnk_rate_half``, the engine stops issue and starts the switch, and the
controller takes the change back while ``lnk_rate_ack`` still shows the old
rate. ``lnk_rate_ack`` then equals ``lnk_rate_half``, so the controller ends
the retrain. The engine finishes its switch and applies the new rate, and
``lclk`` runs on it after the retrain with nothing to show it (invariant
"lclk runs on the rate of lnk_rate_half unless STATUS[1] is set"). Release
1.1 sets ``STATUS[1]`` on this case, and the run passes with the flag.

The first run with the flag found a second case, in the recovery: the
controller cleared the flag and ended its recovery retrain at once, because
``lnk_rate_ack`` still equalled ``lnk_rate_half`` while the switch of the
breach was under way. The switch then applied the other rate with the flag
clear. The interface specification therefore asks the recovery retrain to
hold for the longest switch time. Bench case: the breach phases of
``test=rate_switch`` in release 1.1, which take a change back and recover.
The same run places a breach in the cycle of a write to ``STATUS``, drives
levels shorter than 2 ``fab_clk`` cycles, and checks that the flag stays 0
for a change taken back before the engine selects the new source and for a
change outside a retrain. A take-back that the synchronizers show after the
fall of ``lnk_retrain`` is not run. The models keep the order of the input
changes (section 6), and so does the simulator, so the take-back is always
seen first.

6. Decisions
============

The models take the choices in the table. Where the specification leaves a
point open, the RTL must follow the choice or show it to be equivalent. The
rows for ``owes_demand`` and ``req_ready`` restate the specification.

==================================  ===========================================
Point                               Choice in the models
==================================  ===========================================
Free entry picked at edge 1         lowest index
Demand flit among eligible entries  lowest index (only one entry of a line is
                                    eligible, so this orders different lines
                                    only)
When a free takes effect            at the edge after the free condition holds
Edge-5 cancel                       ``probe_done`` as registered at edge 5
Spec queue full                     judged on the registered state at edge 6
``owes_demand``                     at the lookup edge P+1, as specified
                                    (5.4)
``req_ready``                       from the free count after this cycle's
                                    allocation, as specified (5.6)
Rule 1 of the flit choice           counts cycles in which the speculative
                                    head is passed over for a demand flit
                                    while C > R, not only consecutive ones,
                                    and restarts when it leaves or on a link
                                    reset
Effective reserve before a grant    0
Credits after a link reset          the controller grants its whole pool again
Flits during a retrain              may be driven until the link side stops
Link reset                          only outside a rate switch
Input synchronizers                 keep the order of the changes of
                                    ``lnk_retrain`` and ``lnk_rate_half``
Recovery retrain                    ends only after the engine has finished
                                    any switch
Transaction id reuse                after the home agent samples the release
==================================  ===========================================

7. Reference model of the decision
==================================

The stride vectors of the bench (``test=stride``) come from the reference
model of the speculation decision, which follows the interface specification,
section 5, for each request in acceptance order. Each vector holds the
expected decision, or leaves it open where the specification allows either.

The model also checks that every request that it may expect to be speculated
finds room in the speculative FIFO at edge 6, by the rule of the interface
specification, section 3.3, in every phase. In a loose phase, where an
eviction can hold any request, each request whose probe misses is also taken
to give a demand flit. It sends one flit per
``lclk`` cycle, demand flits first, with every crossing at its longest, for
``fab_clk`` periods from 1.0 to 2.0 ns in steps of 10 ps and two phases of a
full-rate ``lclk``. The vectors are written only when no such request can find
the FIFO full. With the held misses of each region probed at edge 56, the
check finds the four unit-stride regions of the first phase full near their
ends at 1.000 ns, where the design held the same requests in the bench, and
the self-test keeps that case. The vectors therefore probe those misses at
edge 90 and start each later region 48 cycles after the last request of the
one before. The loose phase of one request per cycle in seven sets runs in
bursts of 56 requests whose probe results follow the burst, for the same
reason. The vectors are also written only when no phase keeps more than
E - 2 requests in flight, where E is the stated table size (``--entries``,
72 by default), since ``req_ready`` would then fall and move every later
request. At most 65 are in flight.
