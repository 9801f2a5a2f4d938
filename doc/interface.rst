.. ==============================================================================
.. interface.rst: ports, protocols and registers of mse
.. ==============================================================================

======================================
Bawku-MSE interface specification
======================================

1. Function
===========

Bawku-MSE (block ``mse``) sits between the home agent of one coherent-link
port and the link controller of that port. For every far-memory read that
misses the last-level cache, the home agent sends a request and probes the
host caches in parallel. The engine either issues the read to the link at once
(a speculative issue) or holds it until the probe result arrives. When the
probe misses, a held read is issued then (a demand issue). When the probe hits,
a held read is dropped. For every accepted request the engine sends exactly one
release to the home agent, which says whether a read for that request went to
the link or is committed to go.

The rules that every transfer obeys are these:

- Every accepted request is released exactly once.
- A request is issued to the link at most once, as one flit.
- A request whose probe missed is issued exactly once, and its release has
  ``rel_issued`` = 1.
- A request whose probe hit is issued only if it was speculated, and its
  release has ``rel_issued`` = 1 exactly when it was issued.
- Reads of one line leave on ``lnk_flit`` in acceptance order.

Which requests are speculated is decided by a stream tracker (section 5). The
decision is a hint and never affects the rules above.

2. Ports
========

All ports are registered at the block edge, with no logic between the port and
its flip-flop. The table lists every port.

=====================  ====  =====  ==========  ================================
Port                   Dir   Width  Clock       Function
=====================  ====  =====  ==========  ================================
fab_clk                in    1      clock       fabric clock, 900 MHz
lnk_clk_f              in    1      clock       link clock, full rate, 1 GHz
lnk_clk_h              in    1      clock       link clock, half rate, 500 MHz
reg_clk                in    1      clock       register port clock, 100 MHz
scan_clk               in    1      clock       scan shift clock, 100 MHz
fab_rst_n              in    1      async       core reset, active low
lnk_rst_n              in    1      async       link-side reset, active low
reg_rst_n              in    1      async       register-port reset, active low
req_valid              in    1      fab_clk     request valid
req_ready              out   1      fab_clk     engine can accept a request
req_data               in    96     fab_clk     request body (section 3.1)
prb_valid              in    1      fab_clk     probe result valid
prb_txn_id             in    16     fab_clk     transaction id of the result
prb_hit                in    1      fab_clk     1: a host cache holds the line
rel_valid              out   1      fab_clk     release valid
rel_txn_id             out   16     fab_clk     transaction id released
rel_issued             out   1      fab_clk     1: a read went or will go out
lnk_flit_valid         out   1      lclk        flit valid, one flit a cycle
lnk_flit               out   128    lclk        request flit (section 3.4)
lnk_credit_valid       in    1      lclk        credit return valid
lnk_credit_count       in    2      lclk        credits returned (0 to 3)
lnk_hdr_valid          in    1      lclk        response header valid
lnk_hdr                in    64     lclk        response header (section 3.5)
lnk_rate_half          in    1      async       1: link runs at half rate
lnk_retrain            in    1      async       1: link is retraining
lnk_rate_ack           out   1      lclk        rate now applied to lclk
reg_req                in    1      reg_clk     register request (four-phase)
reg_write              in    1      reg_clk     1: write, 0: read
reg_addr               in    12     reg_clk     byte address
reg_wdata              in    32     reg_clk     write data
reg_ack                out   1      reg_clk     register acknowledge
reg_rdata              out   32     reg_clk     read data, valid with reg_ack
scan_mode              in    1      static      1: every tree runs on scan_clk
scan_en                in    1      scan_clk    scan shift enable
scan_in                in    8      scan_clk    scan chain inputs
scan_out               out   8      scan_clk    scan chain outputs
=====================  ====  =====  ==========  ================================

``lclk`` is the clock of the link side: ``lnk_clk_f`` at full rate and
``lnk_clk_h`` at half rate. The link controller samples ``lnk_flit_valid``,
``lnk_flit`` and ``lnk_rate_ack`` on the rising edge of the clock of the rate in
force, and drives ``lnk_credit_*`` and ``lnk_hdr*`` from it. The port timing is
given in the implementation document, section Constraints.

The rules of this document hold for every ``fab_clk`` period T_fab from 1.0 to
2.0 ns, with ``lclk`` at either rate (T_lclk of 1.0 or 2.0 ns). Where a
behaviour depends on the ratio of the clocks, it is given as a formula of
T_fab and T_lclk. T_fab may also change from one cycle to the next within
that range while the block runs, and such a formula then holds with the
periods in force.

3. Transfers
============

3.1 Request
-----------

A request is transferred on a rising edge of ``fab_clk`` at which both
``req_valid`` and ``req_ready`` are 1. This edge is called the acceptance edge
(edge 0) of the request. ``req_ready`` is a registered output. It is 0 during
``fab_rst_n`` and the 256 cycles of the tracker sweep that follow its release,
and while fewer than two pending entries are free. In the first cycles of the
reset it can still be 1 (section 7). The home agent may hold ``req_valid``
high with changing data while ``req_ready`` is 0; nothing is accepted then.

The request body has the fields below.

==============  ==========  ==============================================
Field           Bits        Meaning
==============  ==========  ==============================================
line            [45:0]      line address, physical address bits [51:6]
txn_id          [61:46]     home-agent transaction id
attributes      [95:62]     carried to the flit unchanged
==============  ==========  ==============================================

The home agent never reuses a transaction id before its release has been
sampled.

3.2 Probe result
----------------

A probe result is sampled on a rising edge of ``fab_clk`` at which
``prb_valid`` is 1. It refers to the accepted request with the same
transaction id that has had no probe result yet. The home agent starts the
probe at the acceptance edge, so the result comes at the earliest on edge 1.
A result sampled at the acceptance edge of its own request, or one that
matches no waiting request, is dropped and counted in ``UNMATCHED_PROBES``.
One probe result can be sampled in every cycle.

3.3 Release
-----------

When a probe result is sampled at edge P, the release for that request is
driven from edge P+2 for exactly one cycle: ``rel_valid`` = 1, ``rel_txn_id``
equal to the request's id, and ``rel_issued`` as below. The home agent samples
it at edge P+3. Releases leave in the order of their probe results, one per
cycle at most, and never wait for the link.

=======================  ==========  =======================================
Case                     rel_issued  Flit on the link
=======================  ==========  =======================================
speculated, probe miss   1           the speculative flit (spec bit 1)
speculated, probe hit    1           the speculative flit (spec bit 1)
held, probe miss         1           one demand flit (spec bit 0), later
held, probe hit          0           none
=======================  ==========  =======================================

A request is speculated only when the decision that its pipeline makes at edge
5 is to speculate, no probe result for it has been sampled by edge 4, and the
eight-entry speculative FIFO has room at edge 6. A probe
result sampled at edges 1 to 4 therefore always makes the request held, so the
release and the link agree. The speculative flit is written to the speculative
FIFO at edge 6.

A row of the speculative FIFO reaches the holding register of the link side
within 3 T_lclk after edge 6. Its place is free again for the write at the
third ``fab_clk`` edge after the end of the ``lclk`` cycle in which it is
sent, or the fourth when the first synchronizer stage misses the change. The
FIFO has room at edge 6 when fewer than eight
earlier rows still hold their places by this rule. The link sends one flit per
``lclk`` cycle, demand flits first (section 3.4), so a row waits longer while
demand flits leave. A stream of one speculated request per ``fab_clk`` cycle,
with no demand flit sent in the meantime, always finds room when
T_lclk <= T_fab, because 4 T_lclk + 4 T_fab is then at most 8 T_fab.

3.4 Flits
---------

A flit is driven for one ``lclk`` cycle with ``lnk_flit_valid`` = 1. Every
cycle in which ``lnk_flit_valid`` is 1 carries one new flit, and a flit once
driven counts as sent. Each flit uses one credit. The flit fields are listed
below.

==============  ==========  ==============================================
Field           Bits        Meaning
==============  ==========  ==============================================
line            [45:0]      from the request
txn_id          [61:46]     from the request
attributes      [95:62]     from the request
speculative     [96]        1: issued before its probe result
reserved        [127:97]    0
==============  ==========  ==============================================

Demand flits and speculative flits wait in two separate queues inside the
engine, and the link side holds the head of each queue in a holding register,
ready to send. In each ``lclk`` cycle it sends at most one flit. The rules use
the values below.

======  ======================================================================
Symbol  Meaning
======  ======================================================================
C       credit count before the cycle (section 3.5)
R       reserve (section 3.6)
M       largest value of C since the last link reset, this cycle's included
======  ======================================================================

Every flit needs C >= 1. The speculative head is eligible when C >= 1 and
either C > R or C = M. Its passed-over count steps by one in each cycle in
which a speculative flit is held and a demand flit is sent. These cycles are
summed, not consecutive. The count stops at 16 and holds through a retrain and
a rate switch. It clears when the head is sent or when no speculative flit is
held, which includes every reset of the link side or of the core. The flit is
chosen as follows:

1. When the passed-over count is 16 and C >= 1, the speculative head is
   sent.
2. Otherwise, when a demand flit is held and C >= 1, the demand flit is sent.
3. Otherwise, when the speculative head is eligible, it is sent.

These rules bind in every cycle. The order of flits is free only in what they
leave open, which is the cycle in which a flit written to its queue reaches
the holding register, since that depends on the clock crossing. Reads of one
line leave in acceptance order in any case. No flit is driven while
``lnk_retrain`` is 1, while the link side is in reset, or while a rate switch
is in progress.

3.5 Credits and headers
-----------------------

On a rising edge of ``lclk`` with ``lnk_credit_valid`` = 1, ``lnk_credit_count``
credits (0 to 3) are returned. The credit count starts at 0 after
``lnk_rst_n`` and never exceeds 255; the link controller must never have more
than 255 credits outstanding. A credit returned in cycle N can be used by a
flit driven in cycle N+2.

On a rising edge of ``lclk`` with ``lnk_hdr_valid`` = 1, a response header is
taken. Only bits [15:0], the number of bytes returned, are used. Headers are
used for bandwidth accounting alone. A header that finds the 64-entry back FIFO
full is dropped and counted in ``HEADER_DROPS``.

3.6 Speculation throttle
------------------------

The engine sums the bytes of the headers that it takes over a window of
``WINDOW`` ``fab_clk`` cycles. At the end of each window the reserve R is set to
the sum shifted right by ``RESERVE.shift``, clamped to the range
``RESERVE.min`` to ``RESERVE.max``, and sent to the link side. A speculative
head leaves once it is eligible (section 3.4) and no demand flit is held, and
at the latest in the first cycle with a credit after 16 demand flits have been
sent while it was held. M never exceeds the link controller's pool of credits,
so C = M lets the head leave when R is at or above the pool.

With headers of B bytes every P ``lclk`` cycles, a window takes n headers,
where ceil(x) - 1 <= n <= floor(x) + 1 and x = ``WINDOW`` T_fab / (P T_lclk).
The core takes at most one header per ``fab_clk`` cycle, so the formula holds
for P T_lclk >= T_fab; faster headers fill the back FIFO.
The reserve is then R = min(``RESERVE.max``, max(``RESERVE.min``,
min(255, (n B) >> ``RESERVE.shift``))). For example, 64 bytes every 8 cycles
of a full-rate ``lclk`` over a window of 256 cycles give n = 35 or 36 at
T_fab = 1.111 ns, and R = 140 to 144 with a shift of 4.

3.7 Rate switch
---------------

The link controller changes ``lnk_rate_half`` only while ``lnk_retrain`` is 1,
at most once in a retrain, and sends no credits or headers while
``lnk_retrain`` is 1. After a change it must hold both ``lnk_rate_half`` and
``lnk_retrain`` until ``lnk_rate_ack`` equals ``lnk_rate_half``. A change
must not be taken back before the acknowledge. The engine starts a switch
only while it sees the retrain with issue stopped, and ``lnk_rate_ack`` shows
only the rate applied, so after such a change ``lclk`` could run on the other
rate once the retrain ends. The sequence is:

1. The link controller raises ``lnk_retrain``, keeps its clock, and goes on
   sampling flits on the clock of the old rate.
2. The engine stops driving flits within 4 cycles of the slower of ``lclk``
   and ``fab_clk`` after it samples ``lnk_retrain``.
3. The link controller sets ``lnk_rate_half`` to the new rate. The engine
   then stops ``lclk`` low, restarts it on the new source, and sets
   ``lnk_rate_ack`` to the new rate. No phase of ``lclk`` is shorter than
   500 ps.
4. After ``lnk_rate_ack`` equals ``lnk_rate_half``, the link controller moves
   to the clock of the new rate and then lowers ``lnk_retrain``.
5. The engine resumes issue after it samples ``lnk_retrain`` low.

``lnk_rate_ack`` is driven by an ``lclk`` register. The link controller may
treat it as asynchronous. Queued flits and credits are kept across the switch,
and ``fab_clk`` keeps running. A switch takes at most 40 ``fab_clk`` cycles from
the change of ``lnk_rate_half`` to the change of ``lnk_rate_ack``, plus the time
in step 2.

The engine flags a breach of these rules in ``STATUS[1]``. The flag is set
within 4 ``fab_clk`` cycles after the engine sees either breach below through
its two-flip-flop synchronizers:

- ``lnk_rate_half`` changes while a switch is in progress, which is from the
  cycle in which the engine selects the new source until it applies the rate
  (20 ``fab_clk`` cycles).
- ``lnk_retrain`` falls while the rate applied differs from ``lnk_rate_half``.

The flag stays set until ``fab_rst_n`` or a write of any value to ``STATUS``.
A breach seen in the cycle of the write leaves it set. The engine can't see
these breaches:

- A change that is taken back before the engine selects the new source. The
  rate in force is then the one that ``lnk_rate_half`` ends on, so ``lclk`` is
  right.
- A change of ``lnk_rate_half`` outside a retrain. ``lclk`` and
  ``lnk_rate_ack`` keep the old rate until the next retrain, in which the
  engine switches to the rate of ``lnk_rate_half``.
- A level of ``lnk_rate_half`` or ``lnk_retrain`` held for less than
  2 ``fab_clk`` cycles, which the synchronizers may miss. A missed level
  leaves ``STATUS[1]``, ``lclk`` and ``lnk_rate_ack`` as they were. A level
  that is seen counts as a change and its take-back under the rules above.
  A level of ``lnk_rate_half`` in a retrain therefore sets the flag exactly
  when the engine has selected the new source, and ``lnk_rate_ack`` then
  shows the new rate before a retrain held as in a recovery brings it back.
- A change taken back less than 3 ``fab_clk`` cycles before ``lnk_retrain``
  falls, which the synchronizers may show after the fall. The take-back then
  counts as a change outside a retrain. From 3 cycles on the engine sees the
  take-back first, and the fall sets the flag unless the switch back has
  ended.

To recover, the link controller withholds credits, reads ``STATUS``, writes it
to clear the flag, and runs a new retrain without changing ``lnk_rate_half``.
The engine switches ``lclk`` to the rate of ``lnk_rate_half`` in that retrain,
and ``lnk_rate_ack`` follows, as in steps 1 to 5. Because ``lnk_rate_ack`` may
already equal ``lnk_rate_half`` while a switch is still under way, the link
controller holds ``lnk_retrain`` in this retrain for at least 80 ``fab_clk``
cycles after the time of step 2, two switch times, and then until
``lnk_rate_ack`` equals ``lnk_rate_half``. Queued flits are kept, so no request
is lost or sent twice.

3.8 Register port
-----------------

The register port uses a four-phase request and acknowledge handshake on
``reg_clk``:

1. The controller drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` rises.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The controller lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The next request may start on the edge
   after ``reg_ack`` is sampled low.

An access takes at most 12 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``
while ``fab_clk`` runs. While the core is in reset, ``reg_ack`` does not rise;
the access is performed once the core leaves reset. Reads have no side effect,
and a write repeated after a register-port reset leaves the same state.
Addresses are byte addresses of 32-bit registers; bits [1:0] are ignored.

3.9 Sustained request rate
--------------------------

Every accepted request holds a pending entry from edge 1 until its probe
result has been looked up. An entry whose request owes a flit, speculative or
demand, stays live until that flit has been driven and the FIFO's commit
pointer has come back to the core. Up to two entries of each queue are freed
in a ``fab_clk`` cycle. After a stall of the link, once the flits queued in it
have left, the entries that they held are therefore freed within E + 4
cycles, and the live count falls back to its value before the stall while one
request per cycle goes on. Because ``req_ready`` falls while fewer than two entries are
free (section 3.1), one request is accepted in every ``fab_clk`` cycle only
while D + L_d + X + 3 <= E holds in every cycle. E is the number of pending
entries (72, and 76 in the 1 GHz grade of section 9), and D is the edge of the
probe result. L_d is the number of
``fab_clk`` cycles that a demand entry lives after its lookup when its flit
waits for nothing, 8 + 4 T_lclk / T_fab rounded up, and one cycle more when
both clock crossings take their longest. X is the number of entries held
longer at the same time by a line hazard (section 6), by the link or by
credits.

Over a longer time the accepted rate r, in requests per ``fab_clk`` cycle, is
bounded as below, where f is the number of flits and f_d the number of demand
flits per accepted request, C is the number of credits that the link
controller grants, and T_cr is the time from a flit to the reuse of its
credit.

   r <= min(1, T_fab / (f T_lclk), C T_fab / (f T_cr), (E - 2) / (D + f_d L_d + 1 - f_d))

At half rate the link sends one flit in every ``lclk`` cycle, and r is
T_fab / (f T_lclk) whatever the number of entries. The figures of the
sustained workload of the testbench (D = 56, f about 0.75 at full rate and
0.71 at half rate) are listed below. With 72 entries the pending table has no
spare entry, so one request in 1000 cycles can be refused after a run of held
requests whose probes miss. At 900 MHz this was seen in 2 of 100 seeds of the
workload, and at 1 GHz, where both crossings can take their longest for long
stretches, in 49 of 100 (record Workload throughput at 1 GHz). With the 76
entries of the 1 GHz grade, all 100 seeds accept one request per cycle at
1.000, 1.042 and 1.111 ns (record Function of the 1 GHz grade).

=========  =======  ========  =========  ================================  =========
fab_clk    Entries  L_d       X allowed  Full rate                         Half rate
=========  =======  ========  =========  ================================  =========
900 MHz    72       12 to 13  0 to 1     1 request per cycle, no margin    0.78
1 GHz      72       13        0          999 per 1000 cycles in the run    0.70
1 GHz      76       13        4          1 request per cycle               0.70
=========  =======  ========  =========  ================================  =========

4. Registers
============

The table lists the registers. Counters are 32 bits, saturate at their
maximum, count in the core, and are cleared by a write of any value and by
``fab_rst_n``. Configuration registers are cleared to their reset values only
by ``fab_rst_n``. Unlisted addresses read as 0 and ignore writes.

=======  ==================  ====  ===========  =================================
Address  Name                Type  Reset        Contents
=======  ==================  ====  ===========  =================================
0x000    ID                  RO    0x4D534502   block identifier, [7:0]
                                                revision
0x004    CONTROL             RW    0x00000005   [0] speculation enable, [3:1]
                                                confidence threshold (1 to 7)
0x008    WINDOW              RW    0x00000400   [15:0] throttle window in
                                                fab_clk cycles, at least 16
0x00C    RESERVE             RW    0x000A0801   [7:0] min, [15:8] max, [19:16]
                                                shift of the reserve
0x010    STATUS              RO    --           [0] half rate applied, [1]
                                                rate rule broken (cleared by
                                                a write), [15:8] reserve R,
                                                [23:16] live pending entries
0x020    UNMATCHED_PROBES    RC    0            probe results dropped
0x024    UPDATE_DROPS        RC    0            tracker updates not made
0x028    OUTCOME_DROPS       RC    0            outcome updates dropped
0x02C    HEADER_DROPS        RC    0            headers dropped, back FIFO full
0x030    SPEC_FLITS          RC    0            speculative flits queued
0x034    DEMAND_FLITS        RC    0            demand flits queued
0x038    HELD_REQUESTS       RC    0            requests held by an eviction
0x03C    ACCEPTED            RC    0            requests accepted
=======  ==================  ====  ===========  =================================

RC means read, and cleared by a write. ``HEADER_DROPS`` is counted on ``lclk``
and reaches the register within 10 ``fab_clk`` cycles. A write of 0 to the
threshold field is taken as 1, and a window below 16 as 16, and a read
returns the value taken.

5. Speculation decision
=======================

The tracker learns address streams per 4 KiB region (line address bits
[45:6], the region number r, and bits [5:0], the offset o). It keeps four ways
in each of 256 sets. The set is r reduced modulo x^8 + x^3 + 1 over GF(2), by
the trinomial reduction of "A Design of Multiplier Over GF(2^m) using the
Irreducible Trinomial", section II (bit i of r is the coefficient of x^i). The
tag is r[39:8]. Degree 8 has no irreducible trinomial; the hash needs only the
reduction rule. A way holds the tag, the last offset L, a stride S (-64 to
63 lines), a confidence C (0 to 7), and two 8-bit counters of probe misses (M)
and probe hits (H) of speculated or held requests of the stream.

For each request, in acceptance order:

- Hit (a valid way with the tag): d = o - L. If d = 0 nothing changes.
  Otherwise, if d = S and S != 0, C becomes min(C+1, 7); else S becomes d and C
  becomes 0. L becomes o. The request is speculated when d = S, S != 0, the new
  C is at least the threshold, H <= M, and speculation is enabled.
- Miss: with f = set[1:0] xor set[3:2] xor set[5:4] xor set[7:6], the first
  invalid way in the order f, f+1, f+2, f+3 (modulo 4) is allocated, else the way named by a
  two-bit counter, one for the whole tracker, that starts at 0 and steps at
  each such eviction. The evicted stream's tag, S and C
  move to the region history of the set, in history way tag[0]. The new stream
  starts with L = o, M = H = 0, and S and C from the history as it stood
  before this miss when one of the two history ways holds tag[23:0], else 0. A new stream's request is not
  speculated.
- Outcome: when a release is sent, M or H of the request's stream is
  incremented, if that way still holds a stream with the same tag bits [5:0].
  A request whose probe result was sampled at edges 1 to 4 gives no outcome.
  When one counter reaches 255, both are halved.

A request that matches the line of a live pending entry is never speculated
(section 6). Neither is a request held because an eviction took its way's
read slot; it makes no tracker update and is counted in ``HELD_REQUESTS``.
Updates and outcomes that find no free slot are dropped and counted in
``UPDATE_DROPS`` and ``OUTCOME_DROPS``. Each held request and each dropped
update or outcome changes the tracker state of its own set alone. With one stream, or with streams in
distinct sets and at most four of them with each value of f, at up to
one request per cycle, no update or outcome is dropped or held, and the
decisions are exactly those above, as long as the speculative FIFO has room
(the link keeps up with the flits, section 3.3). When both history ways hold
the tag, way 0 is used. A hit with d = 0 changes nothing. With a unit-stride
stream at one request per cycle, the request at offset k (k >= 3 from a new
stream with no history) is speculated at the default threshold of 2, until an
outcome makes H > M.

Under the conditions above, an outcome counts by acceptance edge. When the
release is driven from edge R, its outcome is seen by every later request of
the stream accepted at edge R - 2 or later, and by none accepted at
edge R - 3 or earlier.

6. Collisions and order
=======================

Where requests meet on one address or resource, the outcome is as follows.

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
Two requests for one line, any gap     The younger is never speculated while
                                       the older holds its entry (section
                                       3.9): when accepted at or before the
                                       edge that samples the older's probe
                                       result, or later while the older's
                                       flit has not been driven.
                                       Its demand flit, if any, leaves after
                                       the flit of every older request of that
                                       line has been driven.
Same set and way, back to back         The younger sees the older's update.
Probe result at edges 1 to 4           The request is held (section 3.3).
Probe result in the cycle of another   Independent; both are handled.
request's acceptance or release
Transaction id reused after release    The new request is matched only by
                                       probe results after its acceptance.
Demand and speculative flits ready     Section 3.4.
Credits below the reserve              Speculative flits wait for at most 16
                                       demand flits; demand flits leave while
                                       a credit is left.
Register access during any reset       Section 7.
=====================================  ======================================

7. Resets
=========

Each reset is asserted asynchronously and may be released at any time; the
engine synchronizes both edges into every clock that it reaches. At power-up
all three resets must be asserted together, with every clock running and
``scan_mode`` = 0, for the longest minimum below. The clock muxes come up in
any state and settle within two falling edges of each source, 20 ns after the
clocks start (set by ``scan_clk``). The outputs follow the reset rules below
from then on, after the synchronizer delay. A reset of one domain alone
has the effect in the table.

==========  =================  ================================================
Reset       Minimum length     Effect
==========  =================  ================================================
fab_rst_n   64 fab_clk cycles  Clears the core: pending entries, tracker
                               pipeline, throttle, configuration and counters.
                               Both FIFOs are emptied, so queued flits and
                               headers are discarded. A flit in a holding
                               register counts as queued and is discarded
                               too. ``req_ready`` stays 0
                               until 256 cycles after release (tracker sweep).
                               The home agent must discard every request that
                               was outstanding, and no release comes for it
                               after the window described below. The
                               link side stops issue before the FIFO pointers
                               are cleared and keeps its credits and rate.
lnk_rst_n   16 lnk_clk_h       Clears the link side: C and M (section 3.4)
            cycles             become 0, and issue stops. Queued
                               flits are kept; a flit that was driven counts
                               as sent, and none is sent twice. During the
                               reset ``lclk`` follows ``lnk_rate_half``
                               through the glitch-free mux. The link side
                               leaves reset 32 fab_clk cycles after
                               ``lnk_rst_n`` rises, on a settled clock, and
                               ignores credits and headers until then.
reg_rst_n   8 reg_clk cycles   Clears the register-port handshake only.
                               ``reg_ack`` falls at the end of the window
                               below; an access in flight is
                               abandoned, and a write may or may not have
                               taken effect.
==========  =================  ================================================

Each reset reaches a domain through a two-flip-flop synchronizer, and the
registers of that domain, the port registers included, are reset
synchronously from it. A port therefore goes on as before for up to 3 cycles
of its own clock after its reset falls. Its registers still load on the first
two rising edges after the fall and are cleared on the third. When the fall
lies within the setup time of the first synchronizer stage, the window can
end one edge later. The table gives what each port can still do in the
window.

==========  ==============================  ====================================
Reset       Port                            In the window
==========  ==============================  ====================================
fab_rst_n   ``req_ready``                   can be 1, so a request can be
                                            accepted on the first 3 ``fab_clk``
                                            edges
fab_rst_n   ``rel_valid``                   can carry a release
fab_rst_n   ``reg_ack``                     can rise on the first 3 ``reg_clk``
                                            edges, for an access that the core
                                            completed before its reset took
                                            effect, with the read data of that
                                            access; a later acknowledge comes
                                            after the core's reset, and the
                                            access is performed again then
lnk_rst_n   ``lnk_flit_valid``              a flit can be sampled on the first
                                            3 ``lclk`` edges
lnk_rst_n   ``lnk_credit_valid``,           credits and headers can still be
            ``lnk_hdr_valid``               taken
reg_rst_n   ``reg_ack``                     can stay 1 on the first 3
                                            ``reg_clk`` edges
==========  ==============================  ====================================

Requests accepted in the window are outstanding at the reset and are
discarded like the rest. A release sampled in the window is for a request
that the reset discards, and the home agent ignores it. A flit driven in the
window counts as sent and is not sent again, so the link controller must take
every flit that it samples after it asserts ``lnk_rst_n``. Such flits come
only on the first 3 rising edges of ``lclk`` after the fall, or on the fourth
when the fall lies within the setup time. Alternatively, the link controller
can raise ``lnk_retrain`` first and assert ``lnk_rst_n`` only after the engine
has stopped issue (section 3.7, step 2), so that no flit is driven in the
window. Credits taken in the window are cleared with C.

From the end of the window, no port accepts a transfer while the logic behind
it is in reset. ``req_ready`` is 0 and probe results are ignored during
``fab_rst_n``, no flit is driven and no credit or header is taken during
``lnk_rst_n``, and ``reg_ack`` is 0 during ``reg_rst_n``. During
``fab_rst_n``, ``reg_ack`` does not rise. An acknowledge given before the
reset stays at 1 until ``reg_req`` falls, as the handshake of section 3.8
requires, unless ``reg_rst_n`` clears it. A new access is acknowledged only
after the core leaves reset.

The first transfer after a reset may start in the first cycle after the reset
ends, and is accepted as soon as the port's ready condition holds. For the
link side the reset ends 32 ``fab_clk`` cycles after ``lnk_rst_n`` rises, so
the link controller returns its first credits no earlier.

8. Scan
=======

``scan_mode`` = 1 switches all three clock trees to ``scan_clk``. It may change
only while every clock runs, and shifting may start 8 ``scan_clk`` cycles after
it changes. With ``scan_en`` = 1 the eight chains shift from ``scan_in[i]`` to
``scan_out[i]``, one bit per ``scan_clk`` cycle. Chain lengths are given in the
implementation document. Reset synchronizers and clock-mux select flip-flops
are not on a chain.

9. Releases
===========

The register table of section 4 gives the ID and reset values of release
1.1, and sections 3, 5, 6 and 7 give the rules of release 1.5. Releases 1.0
to 1.4 break four of these rules, as the last table of this section lists.
The table below gives what differs from release 1.1 in release 1.0, which is
otherwise the same at every port and register.

=========  ===========================================  ===========================
Item       Release 1.1                                  Release 1.0
=========  ===========================================  ===========================
ID         0x4D534502                                   0x4D534501
STATUS[1]  rate rule broken (section 3.7), sticky,      reads 0, writes ignored
           cleared by ``fab_rst_n`` and by a write
=========  ===========================================  ===========================

The 1 GHz speed grade is release 1.1 with 76 pending entries, for a
``fab_clk`` period of 1.000 ns. Its ports, rules and registers are those of
release 1.1 except for the items in the table below.

=============  ===========================================  ===========================
Item           1 GHz grade                                  Release 1.1
=============  ===========================================  ===========================
ID             0x4D534503                                   0x4D534502
STATUS[23:16]  0 to 76 live pending entries                 0 to 72
Request rate   one request per cycle at 1.000 ns, with X    999 per 1000 cycles in the
               up to 4 (section 3.9)                        workload at 1.000 ns
=============  ===========================================  ===========================

Release 1.3 is the layout of the 1 GHz grade with spare cells added, and its
function is that of the grade. Release 1.4 is a change of 1.3 in metal and
via layers alone. It differs from release 1.3 in the items below, and is
otherwise the same at every port and register.

==================  ===========================================  ===========================
Item                Release 1.4                                  Release 1.3
==================  ===========================================  ===========================
ID                  0x4D534504                                   0x4D534503
CONTROL reset       0x00000004: speculation enable [0] = 0,      0x00000005
                    threshold [3:1] = 2
==================  ===========================================  ===========================

From the end of ``fab_rst_n`` until software writes ``CONTROL[0]`` = 1, no
request is speculated, so every request is held until its probe misses
(section 3.3) and no speculative flit leaves. The tracker learns and counts
outcomes as in section 5 in this interval. Each later ``fab_rst_n`` clears
``CONTROL[0]`` again. A read of ``CONTROL`` in the first cycle after
``fab_rst_n`` ends returns 0x00000004.

Release 1.5 is release 1.4 with four repairs, on a layout of its own. Its
ports, registers, reset values and ID are those of release 1.4, so software
cannot tell the two apart by ``ID``. The table lists the four rules that
releases 1.0 to 1.4 break and release 1.5 meets.

=====================  ===============  ==============================================
Case                   Rule             Releases 1.0 to 1.4
=====================  ===============  ==============================================
Read across            Section 7,       A read acknowledged in the window after the
``fab_rst_n``          ``reg_ack``      fall of ``fab_rst_n`` can return 0, and
                                        ``reg_ack`` can rise one ``reg_clk`` edge
                                        after the window
Stream requested in    Section 5,       The requests go on using the M and H that the
every cycle            Outcome          stream had when the run began, so they stay
                                        speculated after H > M
Speculative flit       Sections 3.4     The passed-over count steps only while the
below the reserve      and 3.6          head is eligible, so the head waits without
                                        bound while C <= R and C < M
Entries after a        Section 3.9      One entry per queue is freed in a cycle, so
stall of the link                       after a stall the live count stays near E - 4
                                        while one request per cycle goes on, and a
                                        younger request of a line is held
=====================  ===============  ==============================================
