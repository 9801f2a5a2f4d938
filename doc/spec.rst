.. ==============================================================================
.. spec.rst: Bawku-MSE design specification
.. ==============================================================================

=================================
Bawku-MSE design specification
=================================

1. Design
=========

Bawku-MSE is the memory speculation engine of one coherent-link port of the
far-memory controller. What it does at its ports, its registers and its
ordering rules are given in the interface specification; this document gives
the design behind them. The block is one flat ASAP7 block, ``mse``, with a
900 MHz core clock, a 1 GHz or 500 MHz link clock, a 100 MHz register port and
scan. It holds about 48,000 placed cell instances and 15 SRAM macros.
Partitioning was rejected because a flat layout of this size builds in minutes
and no part needs a timing model of its own.

Every input port feeds a flip-flop and every output port is driven by one. All
flip-flops use synchronous reset from per-domain synchronizers, because no
ASAP7 scan flip-flop has an asynchronous reset.

2. Units
========

The RTL has one module per file. SRAMs, clock gates, clock muxes and
synchronizers stand behind wrappers. The units are listed below.

================  ========  ==================================================
Unit              Clock     Function
================  ========  ==================================================
mse_front         core      request port registers, ``req_ready``, index hash
mse_tracker       core      tracker macros, read registers, same-set bypass,
                            write-back buffers, outcome queue, decision
mse_pending       core      entry state, line hazard compare, probe lookup,
                            release, demand flit selection, two body macros
mse_issue         core      speculative flit write at edge 6, demand flit
                            write, retirement of flits that have left
mse_throttle      core      returned bytes per window, reserve
mse_spec_fifo     both      speculative flits, 8 x 96 bits in flip-flops
mse_async_fifo    both      demand flits (64 x 128) and headers (64 x 64) on
                            fakeregfile_64x64 macros, Gray pointers
mse_link          lclk      flit arbitration, credits, headers, rate handshake
mse_rate_ctrl     core      link rate select and switch sequence
mse_csr           core      configuration and status registers
mse_regport       reg       register-port handshake
================  ========  ==================================================

The clock of each unit comes from one of three glitch-free muxes: the core tree
(``fab_clk`` or ``scan_clk``), the link tree ``lclk`` (``lnk_clk_f``,
``lnk_clk_h`` or ``scan_clk``) and the register tree (``reg_clk`` or
``scan_clk``).

3. Request pipeline
===================

3.1 Stages
----------

The pipeline takes one request per cycle and never stalls. Its edges count from
the acceptance edge (edge 0), as in the table.

====  =======================================================================
Edge  Step
====  =======================================================================
0     The request is registered at the port (``s0_*``).
0-1   The region number is hashed to the set (``s0_set``), which addresses
      the four tag macros and the two history macros at edge 1. The line is
      compared with every live pending entry, a free entry is picked, and its
      valid bit, line, transaction id and hazard link are written at edge 1.
      The attributes are written to the body macros at edge 1.
1-2   The macros are read. Their outputs are registered at edge 2 with no
      logic after the macro.
2-3   Tag stage. Older posted updates are merged, the tag write-back
      register of the request just ahead is taken when the set matches, the
      tags are compared, a way is chosen, and the new tag and last offset
      are registered at edge 3.
3-4   The counter macro of the chosen way alone is read. Its output is
      registered at edge 4.
4-5   Decision stage. The counter write-back register of the request just
      ahead is taken when set and way match, with its M, H and partial tag
      from the buffer when the buffer holds the set and the register's word
      is not a new stream's. Stride and confidence are updated and the
      decision is made. The decision and the request are
      registered at edge 5 (``d5_*``).
5-6   The speculative flit is written to the speculative FIFO at edge 6,
      unless a probe result for the request was looked up by edge 5, the
      FIFO is full, or the decision was to hold. The rest of the pending
      entry (set, way, partial tag, speculative flag) is written at edge 6.
====  =======================================================================

Acceptance to the FIFO write takes 6 cycles, within the specification's 7.

3.2 Read-modify-write loops
---------------------------

Two loops close in one cycle, so an update reaches the very next request. The
tag loop runs from the tag write-back register through the tag compare back
into that register. The counter loop does the same in the decision stage. All
other inputs of both stages come from registers. The counter loop lies behind
the 218 ps macro read only through the edge-4 register.

Outcomes merge into the counter buffer and never into the write-back
register, whose post changes only S and C of a buffered entry. The decision
stage therefore takes bits [31:10] of the word (M, H and the partial tag) from
the buffer whenever the buffer holds the set, also when the request just
ahead supplies S and C, unless that request started a new stream. An outcome
merges at the second edge after its release is driven, so it is seen by the
requests accepted from two edges before that release on.

3.3 Tracker macros and write-back buffers
-----------------------------------------

The tracker macros are single-port, and each allows one access per cycle. The
four tag macros and the two history macros are read by every request at edge 1,
except a way whose buffer or write-back register holds the set: that way takes
its data from there and skips the read, which leaves its slot free. The counter
macros are read only for the chosen way, which leaves three of four free in
each cycle.

Updates are posted into a write-back buffer of four entries per way and macro
kind, which merges updates to one set, so an active stream holds one entry. An
entry is written to its macro when it is evicted or when its macro has a free
slot, and then stays in the buffer, clean, so that the stream's outcomes about
58 cycles later still merge there. Only dirty entries are drained or written on
eviction; a clean one is replaced without a write. An eviction that finds no free slot takes the read slot of the next
request; that request is held (never speculated) and makes no update. An
outcome update carries the set, the way and a 6-bit partial tag. It merges into
the counter buffer when its entry is there, and otherwise waits in an
eight-entry queue for a free slot of that way's counter macro, where it is read
and merged. A full queue drops its oldest update. Tracker state is a hint and
never decides correctness, but every drop is counted.

Which clean entry a post replaces decides which sets stay buffered, and so
how many requests are held and outcomes dropped beyond the case that the
interface specification guarantees. The order is therefore fixed as follows.
An entry is replaceable when it is invalid, or clean and its set is not
pinned. A post that finds its set merges into that entry. Otherwise it takes a
replaceable entry in the order of the table below, and when none is
replaceable it evicts the lowest-numbered dirty entry that is not pinned. A
drain writes the same entry, in any cycle in which its macro has no other
access. Every pointer and use bit is 0 after ``fab_rst_n``.

=================  ============================================================
Allocation         Entry taken
=================  ============================================================
tag or history     The entry after the one last allocated when it is
                   replaceable, else the lowest-numbered replaceable entry. The
                   pointer then names the entry after the one taken, after an
                   eviction too.
counter, post      The lowest-numbered replaceable entry whose use bit is
                   clear, else the lowest-numbered replaceable entry.
counter, outcome   The highest-numbered replaceable entry whose use bit is
                   clear, else the highest-numbered replaceable entry.
=================  ============================================================

A counter entry's use bit is set when the entry is allocated and when a post
or an outcome merges into it. An allocation that finds no replaceable entry
with a clear use bit clears every use bit except those set in the same cycle.
Only an outcome read from the macro through the queue allocates, when its set
is not buffered and its partial tag matches the word read. Such an outcome is
dropped when no entry is replaceable, or when a post takes the same entry in
that cycle.

A set is pinned in a cycle by the accesses listed below, so that a word is
never replaced between its lookup and its use. Cycles count from the
acceptance edge of the request.

=================  ============================================================
Buffer             Sets pinned
=================  ============================================================
tag or history     the requests in cycles 0-1 and 1-2, and the set posted
counter            the requests in cycles 2-3 and 3-4, the queued outcome whose
                   word is being read, and the set posted. For the choice of a
                   post, also the outcomes of that way that try the buffer in
                   the cycle.
=================  ============================================================

The macro words are laid out as below.

============  ===========  ======================================================
Macro         Bits         Field
============  ===========  ======================================================
256x64 tag    [31:0]       tag, region bits [39:8]
              [32]         valid
              [38:33]      last offset L
              [63:39]      0
256x32 ctr    [6:0]        stride S, two's complement
              [9:7]        confidence C
              [17:10]      probe misses M
              [25:18]      probe hits H
              [31:26]      partial tag, tag bits [5:0]
256x34 hist   [23:0]       tag bits [23:0]
              [30:24]      stride
              [33:31]      confidence
============  ===========  ======================================================

After ``fab_rst_n`` the tracker writes zero to every word of all ten macros, one
set per cycle (256 cycles), with ``req_ready`` low.

3.4 Decision
------------

The decision rule, the hash and the replacement rule are given in the interface
specification, section Speculation decision. The history macro of a set is
written when a valid stream is evicted, in the cycle after its counter word is
read.

4. Pending table
================

4.1 Entries
-----------

``PENDING_ENTRIES`` entries (72 by default, 64 to 96 usable) are held in
flip-flops. An entry holds the fields below.

=============  =====  ========================================================
Field          Bits   Meaning
=============  =====  ========================================================
valid          1      entry is live
line           46     line address, compared by every new request
txn            16     transaction id, compared by every probe result
in_pipe        1      request has not passed edge 6
probe_done     1      probe result looked up
spec           1      speculative flit written
owes_demand    1      probe missed, not speculated, demand flit not yet written
in_flight      1      flit written to a FIFO, not yet driven on the link
has_pred       1      an older entry of the same line is live
pred           7      that older entry
tail           1      youngest live entry of its line
tracked        1      set, way and partial tag are valid
set, way       10     tracker location for the outcome update
ptag           6      partial tag for the outcome update
=============  =====  ========================================================

The attributes (34 bits) are kept in the two fakeregfile_64x64 body macros,
used as 128 rows of 64 bits (entry e at row e).

An entry is freed when it is valid, ``probe_done`` is set and ``in_pipe``,
``owes_demand``, ``in_flight`` and ``has_pred`` are clear. The last condition
keeps a line's chain intact: without it, the youngest entry of a line whose
probe hit could be freed while an older entry of the line is live, and the next
request of that line would find no tail, be speculated and overtake the older
flit. ``req_ready`` is registered from "at least two entries free after this
cycle's allocation", with the free pick registered a cycle ahead.

A ``queued`` bit marks an entry whose demand flit is in the three-stage demand
pipeline (pick, body read, flit register), so that it is never picked twice.
Each body row holds the attributes in bits [33:0] and a copy of the
transaction id in bits [49:34], which keeps a wide multiplexer off the demand
path.

4.2 Line hazard
---------------

At allocation the new line is compared with every live entry. A match with the
entry whose ``tail`` bit is set gives ``has_pred`` and ``pred``; that entry
loses its ``tail`` bit and the new entry gets it. An entry with ``has_pred`` at
allocation is never speculated (``p1_nospec``). When an entry is freed, every
entry whose ``pred`` names it clears ``has_pred``, in the same cycle, and so
does an entry allocated in that cycle whose compare matched the freed entry. A demand
flit is written only for an entry without ``has_pred``. Because an entry stays
live until its flit has been driven on the link, the flits of one line leave in
acceptance order, although speculative and demand flits use separate queues.

4.3 Probe lookup and release
----------------------------

The probe result is registered at the port (edge P). In the next cycle its
transaction id is compared with every valid entry that has no ``probe_done``,
and the match is registered at edge P+1, which sets ``probe_done``. In the
cycle after, the release is computed and registered at edge P+2:
``rel_issued`` = ``spec`` or not ``prb_hit``. If the probe missed and the
entry is not speculated, ``owes_demand`` is set at the lookup edge (P+1),
taking account of a speculative write in the same cycle. A request whose
probe result is looked up before edge 6 has no tracker fields yet, so its
release sends no outcome update. The spec write at edge 6 is
cancelled when ``probe_done`` is already set at edge 5, so the release and the
flit always agree. A result that matches no entry raises ``ev_unmatched``. At
the release the outcome (set, way, partial tag, hit) goes to the tracker when
the entry is tracked.

4.4 Demand flits
----------------

Among entries with ``owes_demand`` and no ``has_pred``, one is picked in
round-robin order of entry index. Its body is read from the body macro, and the
demand flit (line, transaction id, attributes, speculative bit 0) is offered to
the issue unit with ``dem_valid``. The issue unit takes it with ``dem_take``
when the demand FIFO has room.

5. Issue and link side
======================

5.1 Core side
-------------

At edge 6 the issue unit writes a speculative flit when ``d5_valid``,
``d5_spec``, not ``d5_cancel`` and the speculative FIFO is not full. It reports
the write to the pending table combinationally in the same cycle
(``spec_write``), so that the entry's ``spec`` bit is set at edge 6.
Demand flits are written to the demand FIFO. The issue unit remembers which
entry wrote each FIFO row, follows the synchronized commit pointer of each FIFO
(the rows whose flits have been driven on the link), and reports each flit
that has left (``retire_*``), up to two per FIFO per cycle. A backlog of rows
that the commit pointer passed during a stall therefore drains while a new
row joins it in every cycle.

5.2 FIFOs
---------

Both two-clock FIFOs use Gray pointers with two-flop synchronizers. The read
side keeps two pointers: the fetch pointer, which reads rows ahead into the
link side's holding registers, and the commit pointer, which advances only when
a flit is driven on the port. The commit pointer is the one that goes back to
the write side, so a row is freed only when its flit has been driven. On a link
reset the fetch pointer returns to the commit pointer (``rd_rewind``) and the
holding registers are emptied, so no queued flit is lost and none is sent
twice. On ``fab_rst_n`` both pointers of every FIFO are cleared: the link side
first stops issue, since its reset copy of ``fab_rst_n`` also blocks the flit
output, and the pointers clear on the same edge. The valid bits of the holding
registers clear on the same edges as the read pointers, so a flit held there
is discarded with the rest of its queue. The back FIFO is popped as it is
read.

The demand FIFO is 64 rows of 128 bits on two fakeregfile_64x64 macros (write
on the core clock, read on ``lclk``); the back FIFO is one macro. The
speculative FIFO is 8 rows of 96 bits in flip-flops, written on the core clock
and read on ``lclk`` through a multiplexer whose select comes from the
synchronized write pointer.

A speculative row keeps its place, as the write side sees it, from its write
at edge 6 until the commit pointer that passes it has crossed back. The write
pointer reaches the read side on the second ``lclk`` edge after the write, and
the row is fetched into the holding register on the next edge. The commit
pointer steps on the edge that ends the cycle in which the flit is sent, and
reaches ``wr_full`` on the second core-clock edge after that, or the third
when the first synchronizer stage misses the change, for the write at the
following edge. With no wait on the link a row therefore keeps its place for
at most 4 T_lclk + 4 T_fab, which is at most 8 T_fab while T_lclk <= T_fab,
so eight rows carry one write per core-clock cycle. Every
demand flit that the link sends in the meantime delays the rows behind it by
one ``lclk`` cycle. At T_lclk = T_fab the link has no cycle to spare for it,
and a stream of one speculated request per cycle then finds the FIFO full
after a few demand flits (the interface specification, section 3.3).

5.3 Link side
-------------

The link side holds the head of each FIFO in a holding register and sends at
most one flit per ``lclk`` cycle, by the rule in the interface specification,
section Flits. A held flit still counts as queued. Both holding registers are
emptied while the link side sees either of its resets (``link_rst`` or
``link_fab_rst``). The passed-over count of the speculative head steps with
every demand flit sent while the head is held, and at 16 the head is sent at
the next credit. The count clears whenever the holding register is empty, so
it starts from 0 after either reset. The credit count is updated and compared with the reserve, and with
the largest count held since the link reset, in one ``lclk`` cycle. Headers
are registered at the port and written to the back FIFO in the next cycle; one
that finds it full is dropped and counted in an 8-bit Gray counter that the
CSR unit synchronizes. The reserve reaches
``lclk`` by a toggle handshake (``thr_req``, ``thr_ack``), with the value held
stable from the toggle until the acknowledge. ``thr_reserve`` is loaded only
with a toggle and is never reset, so a core reset does not change it while
the link side may still sample it. ``STATUS`` reads R as 0 until the first
publish after the reset.

6. Clocks, rate switch and resets
=================================

6.1 Clock muxes
---------------

Each mux samples its select with two falling-edge flip-flops in the domain of
each source, and an AND gate passes each source only while its enable is set.
The enable of a source is set only after the enables of the other sources have
been seen clear, so no output phase is shorter than the shorter source phase
(500 ps). The gates are kit cells instantiated by name, so that constraints can
refer to them. The select flip-flops have no reset: from any start state they
settle within two cycles of each source once the selects are defined.

6.2 Rate switch
---------------

The rate controller runs on the core clock, which keeps running during a link
retrain. It synchronizes ``lnk_rate_half``, ``lnk_retrain`` and the link side's
``link_stopped`` flag. When the synchronized rate differs from the current
select and either the link side has stopped for a retrain or the link side is
in reset, it changes the select of the link mux and counts 20 core cycles, which
covers two falling edges of the old and of the new source at 500 MHz. After the
count the applied rate is updated, and the link side drives it on
``lnk_rate_ack``. During a retrain the link side is already stopped, so it keeps
its credits through the switch. During ``lnk_rst_n`` the select follows
``lnk_rate_half`` through the mux interlock and the count restarts in every
cycle, and ``link_hold`` keeps the link side in reset until the count after the
reset has ended, so the link side leaves reset only on a settled clock (about
24 core cycles after ``lnk_rst_n`` rises, plus two ``lclk`` cycles).
``fab_rst_n`` does not reset the rate controller.

On ``fab_rst_n`` the link side's copy of the reset reaches ``lclk`` two
``lclk`` cycles after the raw reset, while the cleared write pointer of the
core takes two core cycles, a register and two ``lclk`` cycles to arrive. Issue
is therefore blocked before the read side can see the write pointer jump.

Release 1.1 adds a check of the link controller's rate-switch rules, which
release 1.0 lacks. The rate controller keeps the synchronized ``lnk_retrain``
of the previous cycle in ``retrain_seen_q``, a flip-flop without reset, and
drives ``rate_broken`` to the CSR unit in each cycle in which one of the
conditions below holds. A switch is in progress while ``rate_half_sel``
differs from ``rate_applied``, that is for the 20 cycles of the count.

================  ==========================================  ==========================================
Condition         Holds when                                  Breach
================  ==========================================  ==========================================
change_in_switch  a switch is in progress and the             ``lnk_rate_half`` changed during a switch
                  synchronized rate differs from
                  ``rate_half_sel``
early_end         ``retrain_seen_q`` is set, the              the retrain ended while the applied rate
                  synchronized ``lnk_retrain`` is clear,      differs from ``lnk_rate_half``
                  and ``rate_applied`` differs from the
                  synchronized rate
================  ==========================================  ==========================================

``rate_broken`` is held low while ``core_link_rst`` is set. A link reset loads
the select and the applied rate from the synchronized rate in each cycle, so
a rate change or the end of a retrain within it leaves ``lclk`` on the right
rate. ``rate_broken`` is decoded from registers and sampled into the flag of
section 11 on the next edge. The flag is therefore set on the third core edge
after the port change that causes the breach, or on the fourth when the first
synchronizer stage misses the change. The breaches that the two conditions
cannot see are listed in the interface specification, section Rate switch.
The switch sequence itself is the same as in release 1.0.

6.3 Resets
----------

Each reset port is synchronized by two flip-flops in every clock that it
reaches (assertion and release), as listed below.

==============  ==========  ===================================================
Copy            Clock       Clears
==============  ==========  ===================================================
core_rst        core        front, tracker, pending, issue, throttle, CSR, the
                            write side of the demand and speculative FIFOs
                            and the read side of the back FIFO
core_link_rst   core        rate controller
link_fab_rst    lclk        read side of the demand and speculative FIFOs,
                            holding registers, write side of the back FIFO;
                            blocks flit output
link_rst        lclk        link side (``lnk_rst_n`` or ``link_hold``)
regs_rst        reg         register-port handshake
regs_fab_rst    reg         none; the register port ends no access while it
                            is set (release 1.5)
==============  ==========  ===================================================

The registers behind each copy are reset synchronously from it, so a domain
acts on a reset at the third edge of its clock after the fall. What the ports
do until then is given in the interface specification, section Resets. The
core side of the handshake gives no acknowledge while it is in reset, but an
acknowledge given just before can still stand in the register port's
synchronizer for two edges. Releases 1.0 to 1.4 have no copy of
``fab_rst_n`` in the register clock, so their port can end such an access on
the third ``reg_clk`` edge after the fall. Release 1.5 holds the end of every
access while ``regs_fab_rst`` is set, and the core performs the access again
when it leaves reset.

The minimum lengths in the interface specification follow from these paths.
``fab_rst_n`` must reach ``lclk`` (two cycles of up to 2 ns, plus up to 20 core
cycles with ``lclk`` stopped for a switch) and hold it long enough for the
synchronized pointers to settle at zero on both sides (three cycles of each
clock): 64 core cycles cover this with margin. ``lnk_rst_n`` needs two ``lclk``
cycles to enter the link side and three core cycles to reach the rate
controller: 16 cycles of ``lnk_clk_h``. ``reg_rst_n`` needs two ``reg_clk``
cycles, and the core side of the handshake returns to idle within four more.

7. Memories
===========

The 15 macros are the ASAP7 fake memories below. Their Liberty views are
typical only (read 218 ps, setup and hold 50 ps), so they are derated by 10%,
and figures that rest on them are estimates.

=========================  =====  ==================  ============
Use                        Count  Macro               Size (um)
=========================  =====  ==================  ============
Tracker tags               4      fakeram_256x64      16.72 x 42.0
Tracker counters           4      fakeram7_256x32     8.36 x 42.0
Region history             2      fakeram7_256x34     8.93 x 42.0
Request bodies             2      fakeregfile_64x64   8.36 x 28.0
Demand FIFO                2      fakeregfile_64x64   8.36 x 28.0
Back FIFO                  1      fakeregfile_64x64   8.36 x 28.0
=========================  =====  ==================  ============

The kit ships no simulation model of fakeregfile_64x64 with the LEF's ports, and
its fakeram models OR each write into the old word, so the project keeps its
own models of all four macros under rtl/macros. A read returns the word at
the address sampled on the clock edge, one edge later, and a write replaces the
word.

8. Test
=======

Scan flip-flops replace the plain ones after the floorplan, and eight chains
are stitched by placement after global placement, so that each chain runs
through one region of the die. A lockup latch sits wherever a chain passes
from one clock tree to another. The reset synchronizers and the clock-mux
select flip-flops are left off the chains, because they must keep their
synchronizing stages in shift and capture, and no chain ends on the first
stage of a synchronizer. The clock gates take ``scan_en`` as their test
enable, so every register shifts. ``scan_mode`` switches all three trees to
``scan_clk`` through the glitch-free muxes.

9. Power
========

The block has one supply. Its power grid and static drop budget are given in
the implementation document. The macros are taken at 2.5 mW for each
fakeram_256x64 and 1.5 mW for each other macro, 26.5 mW in all, as the
specification states. Clock gates stop the clock of the pending entries and of the
configuration and counter registers while they hold their value, and the
flit register loads only with a flit.

10. Sizing
==========

``PENDING_ENTRIES`` sets the size most, at about 470 synthesized cells an
entry (the hazard compare, the predecessor select and the entry flip-flops). An
entry lives from edge 1 to its probe lookup (about 58 cycles with the 56-cycle
probe round trip), or until its flit has been driven on the link and the commit
pointer has come back, whichever is later. A demand flit adds about 12 core
cycles after the lookup (write, synchronization, macro read, drive and the way
back), so an entry lives up to about 70 cycles.

The first synthesis gave the cell counts below, and the sustained workload of
the testbench (full rate, 56-cycle probes, 30% probe hits) gave the accepted
requests per 1000 cycles in the last column.

=======  ============  ===========  ==================
Entries  Cells         Registers    Accepted per 1000
=======  ============  ===========  ==================
64       48,384        12,302       941
68       --            --           981
72       about 52,500  --           1000
80       56,700        14,019       1000
96       63,380        15,602       --
=======  ============  ===========  ==================

The entry count is set to 72, the smallest that sustains one request per cycle
in the workload, and so the nearest to the planned 48,000 instances that meets
the throughput target. At 64 entries the block would be 48,000 cells but would
accept only 94% of the requests, so the planned size is corrected to about
52,000 synthesized cells rather than the throughput target being missed.

The table was measured at 900 MHz with one seed of the workload. Seventy-two
entries leave no spare entry, so one request in 1000 cycles was refused in 2
of 100 seeds at 900 MHz and in 49 of 100 at 1 GHz. This is a known issue of
releases 1.0 and 1.1. The 1 GHz grade needs 76 entries (interface
specification, section Sustained request rate).

The 1 GHz grade sets ``PENDING_ENTRIES`` to 76 (interface specification,
section Releases). Synthesized for 1.000 ns, its sources give 55,603
standard cells and 13,768 registers, against 53,043 and 13,372 for the
72-entry sources at the same period, so each added entry takes about 640
cells and 99 registers. The grade keeps the outline of release 1.0, which it
fills to 55.35% at the floorplan with its scan flip-flops, above the 54% from
which that outline was derived. Its layout places 63,226 cells, fill and
taps aside, and release 1.3 adds 852 spare cells to them (implementation
document, section 12), which serve no function until a change uses them.

The RTL is frozen at 72 entries. Its synthesized netlist has 53,732 standard
cells (8,324 um2) and the 15 macros (6,134 um2). With the 13,238 flip-flops
that the scan swap replaces counted at their scan size (9,289 um2 of cells),
54% starting utilization and a height 1.6 times the width give a core of
133.488 x 213.570 um and a die of 137.808 x 217.890 um (30,027 um2). The
implementation document, section Outline, gives the derivation step by step.

11. Configuration and status registers
======================================

The CSR unit, ``mse_csr``, holds the registers that the interface
specification lists in section Registers, on the core clock. An access starts
when the synchronized ``reg_req`` is set, ``csr_ack`` is clear and the core is
out of reset. On that edge ``csr_ack`` is set, a write updates the register
that it addresses, and a read registers the word in ``csr_rdata``, which the
register port returns on ``reg_rdata``. ``csr_rdata`` is loaded only by a
read and is never reset, because the register port can still load
``reg_rdata`` from it on the first ``reg_clk`` edges after a core reset
begins. The register port also takes ``fab_rst_n`` through a synchronizer
of its own (``u_regs_fab_rst_sync``) and ends no access while it sees the
core in reset, because its acknowledge synchronizer can hold a stale
``csr_ack`` for two edges into the reset. ``reg_rdata`` loads only at the
end of a read. ``csr_ack`` clears once the
synchronized request has fallen. The command (``csr_write``, ``csr_addr`` and
``csr_wdata``) is sampled without synchronizers, because the register port
holds it from the request until the acknowledge. The configuration registers
and each counter have a clock gate, and each counter registers its events for
one cycle before the saturating add.

Release 1.1 adds the flag ``rate_broken_q``, which ``STATUS[1]`` reads and
which release 1.0 lacks. It is a flip-flop on the ungated core clock, and its
next value follows the priority below. A write to STATUS is a write access to
address 0x010 (word 4), whatever its data.

========  ===============================================  ==========
Priority  Condition                                        Next value
========  ===============================================  ==========
1         ``core_rst``                                     0
2         ``rate_broken`` from the rate controller         1
3         write to STATUS                                  0
4         none of the above                                unchanged
========  ===============================================  ==========

A breach in the cycle of a write to STATUS therefore leaves the flag set, and
a breach seen while the core is in reset is not kept. ``lnk_rst_n`` does not
clear the flag.

The read data of ID and STATUS are given below for both releases. Release 1.0
ignores a write to STATUS.

========  ======================================================  ====================
Word      Release 1.1                                             Release 1.0
========  ======================================================  ====================
ID        0x4D534502, revision 0x02 in bits [7:0]                 0x4D534501
STATUS    [0] ``rate_applied``, [1] ``rate_broken_q``, [15:8]     [1] reads 0
          reserve R (``reserve_now``), [23:16] live pending
          entries (``live_entries``), other bits 0
========  ======================================================  ====================

Release 1.4 changes two values of the 1 GHz grade in metal, with spare gates
beside these registers (implementation document, section 13). ``ID`` reads
0x4D534504, and ``cfg_spec_enable`` loads 0 on ``core_rst``, so ``CONTROL``
resets to 0x4 and speculation stays off until software writes
``CONTROL[0]`` = 1. The tracker, the pending table and the throttle work as
with speculation turned off by a write.

Release 1.5 is release 1.4 with four repairs, and keeps its ID and reset
values. The decision stage takes M and H from the counter buffer behind the
loop (section 3.2), the issue unit retires up to two rows per FIFO and cycle
(section 5.1), the passed-over count steps with every demand flit sent while
a speculative head is held (section 5.3), and ``csr_rdata`` and
``thr_reserve`` are never reset, and the register port ends no access while
it sees the core in reset (sections 5.3 and 11). Releases 1.0 to 1.4
lack these repairs, with the effects that the interface specification lists
in section Releases.
