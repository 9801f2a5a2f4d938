.. ==============================================================================
.. integration.rst: integration notes for the parent of mse
.. ==============================================================================

==============================
Bawku-MSE integration notes
==============================

1. Block
========

``mse`` is the memory speculation engine of one coherent-link port of the
far-memory controller. The home agent of the port faces its west edge, the
link controller its east edge, and the register and test controllers its
south edge. It is one flat ASAP7 hard block with one supply, 439 signal pins
and 15 SRAM macros inside, and it has no pins on its north edge. What it does
at its ports and registers is given in the interface specification. Each
figure below names its source, which is a section of the project's documents
or a run of the run table with its record.

1.1 Outline
-----------

The outline was fixed at RTL freeze. The implementation document derives it
in section Outline, and its figures are listed below.

==========================  ======================================
Quantity                    Value
==========================  ======================================
Die                         137.808 x 217.890 um (30,027 um2)
Core                        133.488 x 213.570 um
Core margin                 2.16 um on each side
Origin                      south-west corner of the die
Core corners                (2.160, 2.160) and (135.648, 215.730)
==========================  ======================================

The floorplan of this outline starts at 54.2% utilization on run 15, the
layout of record, as the project's outline check reads it. Run 11 was the
first layout on this outline (record Outline with scan cells). The layouts
before it were built on an earlier outline, with a die of 133.488 x
210.870 um (same record, section Results), and views made from them carry
that size.

1.2 Signal pins
---------------

Signal pins are placed on M4 on the west and east edges and on M5 on the
south edge, at least two tracks apart. The floorplan script gives each group
a stretch of one edge and keeps the bit order within the group. The
placer then puts each pin inside its stretch, near the cells that it serves,
so the exact places are those of the abstract. The rules of the script and
the stretches that they give on the frozen outline are listed below, measured
along the edge from the south-west corner of the die. They agree with the
implementation document, section Pin plan.

=================  =========================  ======  =====================================  ===================
Group              Ports                      Edge    Rule                                   Stretch (um)
=================  =========================  ======  =====================================  ===================
Fabric clock       fab_clk                    west    M4 track nearest half the die          108.924, fixed
                                                      height (0.012 um + n x 0.048 um)
Request            req_valid, req_data,       west    from 2 um above fab_clk to 62% of      110.924 to 135.092
                   req_ready                          the die height
Probe, release     prb_valid, prb_hit,        west    from 22% of the die height to 2 um     47.936 to 106.924
                   prb_txn_id, rel_valid,             below fab_clk
                   rel_issued, rel_txn_id,
                   fab_rst_n
Link               lnk_clk_f, lnk_clk_h,      east    the height of the three FIFO macros    18.360 to 114.360
                   lnk_rst_n, lnk_rate_half,          and their two 6 um gaps (96 um),
                   lnk_retrain,                       centred between the core's south
                   lnk_rate_ack,                      edge and the lower tracker row
                   lnk_credit_*, lnk_hdr*,
                   lnk_flit*
Register and scan  reg_clk, reg_rst_n,        south   from 15% to 85% of the die width       20.671 to 117.137
                   reg_req, reg_write,
                   reg_addr, reg_wdata,
                   reg_ack, reg_rdata,
                   scan_clk, scan_mode,
                   scan_en, scan_in,
                   scan_out
=================  =========================  ======  =====================================  ===================

The fab_clk pin is a fixed shape of 0.192 x 0.024 um on M4, which runs from
the west edge of the die inwards at y = 108.924 um. Every pin shape lies
inside the die (implementation document, section Abstract), and the abstract
and GDS of run 15 start at x = 0 (record Hand-off views, section Changes
against run 11).

1.3 Supply pins
---------------

VDD and VSS are pins on M9 alone, as vertical straps 1.6 um wide at a pitch
of 10.8 um for each net. Each VDD strap stands 1.2 um east of a VSS strap, and
the first VSS strap is centred 2.0 um inside the core's west edge, as the
power grid script places them. On the frozen outline this gives the straps
below, each running from y = 2.15 um to 215.74 um (run 15, implementation
document, section Static drop).

=====  ======  ===============================================
Net    Straps  Centres, x (um)
=====  ======  ===============================================
VDD    12      6.96 + 10.8 k for k = 0 to 11 (6.96 to 125.76)
VSS    13      4.16 + 10.8 k for k = 0 to 12 (4.16 to 133.76)
=====  ======  ===============================================

The VSS strap at 133.76 um is new with the frozen outline, since the earlier
outline had twelve of each. Below M9 the grid has an M8 mesh at the same
pitch, ties on M7 and straps on M6 and M5 down to the cell rails
(implementation document, section Structure). The abstract blocks all layers
from M1 to M9 over the whole outline, so the parent reaches the supply only
through the M9 straps and routes nothing across the block.

The parent must connect every strap of both nets and feed each one along its
length. Sign-off fed each strap at the middle of each third of its length,
at y = 37.75, 108.95 and 180.14 um, which gives 36 points on VDD and 39 on
VSS (whole sign-off of run 15). The points are taken from the straps of the
final layout (implementation document, section Static drop), and the
block's drop figure holds only for feeds at least as dense as these.

1.4 Static drop and power
-------------------------

The limit at block level is a static drop of 3% of the supply on each rail,
21 mV at 0.7 V, from the feed points on the M9 straps to the cells
(implementation document, section Static drop). In a hierarchy this limit is
shared out between the levels, because the parent's drop up to the feed
points and the block's drop from them add. Sign-off found the block's share
to be 1.68% on VDD (11.8 mV) and 1.34% on VSS (9.4 mV) with the workload's
power (whole sign-off of run 15). With 3% at the top, that leaves the parent
1.32% on VDD and 1.66% on VSS up to the feed points. The figure is a static
drop from ideal supplies at the feed points of section 1.3.

The grid is sized for 50 mW (implementation document, section Static drop),
and the block took 48.8 mW at TT on the workload in func_full (whole
sign-off of run 15). The memories were
counted at the power below, which the sign-off configuration sets, and not at
the kit's power tables.

=====================  =====  ==============  ===========
Macro                  Count  Power (mW)      Total (mW)
=====================  =====  ==============  ===========
fakeram_256x64         4      2.5             10.0
fakeram7_256x32        4      1.5             6.0
fakeram7_256x34        2      1.5             3.0
fakeregfile_64x64      5      1.5             7.5
All memories           15                     26.5
=====================  =====  ==============  ===========

The kit's views of these memories carry placeholder power tables, 51.2 mW for
the 15 macros on the workload, so a power or drop analysis that reads them as
they are counts the memories twice or at the wrong figure (run 10, record
First whole sign-off of mse, section Causes and fixes).

2. Clocks
=========

2.1 Sources
-----------

The block has five clock ports. Their periods and uncertainties are those of
the constraints (implementation document, section Clocks), and the source of
each is that of the clock plan, as listed below.

=========  =================  ===========  ================  ====================================
Clock      Source             Period (ps)  Setup, hold (ps)  Relation
=========  =================  ===========  ================  ====================================
fab_clk    SoC PLL            1111         33.4, 8           core clock, asynchronous to the link
lnk_clk_f  link PLL           1000         30, 8             full rate, asynchronous to fab_clk
lnk_clk_h  link divider       2000         60, 8             half rate, synchronous to lnk_clk_f
reg_clk    SoC                10000        300, 8            register port, asynchronous
scan_clk   test controller    10000        300, 8            shift only
=========  =================  ===========  ================  ====================================

Each crossing between fab_clk, the link clocks and reg_clk passes through a
synchronizer or a held word, and is bounded at 1000 ps with no hold check
(implementation document, section Exceptions). The block relies on no phase
relation between lnk_clk_f and lnk_clk_h. They never drive the link tree
together, the link mux switches between them from any phase, and each is
timed alone in its mode.

2.2 Clock muxes
---------------

Three glitch-free muxes, one for each tree, choose the clock of the block's
logic. Each samples its select with two falling-edge flip-flops in the domain
of each source, passes a source only while its enable is set, and sets one
enable only after the others have been seen clear. In the logic no output
phase is therefore shorter than the shorter phase of the two sources (design
specification, section Clock muxes). In the layout the two edges through the
link mux differ in delay by under a picosecond, which leaves one full-rate
phase of lclk just under 500 ps (section 2.5). The source that each mux passes
in each sign-off mode is listed below (implementation document, section
Modes).

==============  ==========  ==========================  =========  =========  ==========
Mux             Tree        Select                      func_full  func_half  scan_shift
==============  ==========  ==========================  =========  =========  ==========
u_core_clk_mux  core        scan_mode                   fab_clk    fab_clk    scan_clk
u_link_clk_mux  lclk        scan_mode, then the rate    lnk_clk_f  lnk_clk_h  scan_clk
                            select of the core
u_reg_clk_mux   register    scan_mode                   reg_clk    reg_clk    scan_clk
==============  ==========  ==========================  =========  =========  ==========

``scan_mode`` = 1 puts all three trees on scan_clk and wins over the rate
select. It is held at 0 in both functional modes and at 1 in scan_shift. The
rate select comes from the rate controller, which follows ``lnk_rate_half``
only during a retrain or a link reset (section 4). The roots of the trees are
the mux outputs. The core mux stands halfway from the fab_clk pin to the
centre of the core, the link mux 10 um inside the east edge level with the
link clocks, and the register mux 10 um above the reg_clk pin
(implementation document, section Clock roots).

2.3 Conditions at the clock ports
---------------------------------

The muxes and the reset lengths assume the conditions below at the clock
ports. The block cannot check them, so the parent must guarantee them.

==================  ==========================================================
Clock ports         Condition
==================  ==========================================================
All five            Every clock runs at power-up while the three resets are
                    asserted, and whenever ``scan_mode`` changes. The muxes
                    come up in any state and settle within two falling edges
                    of each source, 20 ns after the clocks start (interface
                    specification, section Resets).
All five            A 50% duty cycle. The constraints give every clock a 50%
                    waveform, the muxes change their enables in the low phase,
                    and no other duty cycle was timed.
All five            Clock jitter fits within the setup uncertainty of 3% of
                    each period and the hold uncertainty of 8 ps, which are the
                    only margins that the constraints hold for it.
fab_clk             Runs through all rate switches and resets, because
                    the rate controller and the reset lengths count its cycles.
Link clocks         Both run through each retrain and each link reset, since
                    the link mux needs two falling edges of the old and of the
                    new source to switch (design specification, section Rate
                    switch).
lnk_clk_f           A duty cycle as close to 50% as the parent can hold. From
                    an ideal source the layout gives lclk a least phase of
                    499.37 ps at the mux output and 497.39 ps at the
                    registers (section 2.5), and any error at the pin adds
                    to that.
lnk_clk_h           Reaches the block's pin as the divider's output. The
                    half-rate port budgets count from it, so the link
                    controller's half-rate registers are balanced against
                    lnk_clk_h at this pin and not against lnk_clk_f.
scan_clk            At most 100 MHz in shift, the only rate that was timed.
==================  ==========================================================

2.4 Insertion delay and skew
----------------------------

Port budgets count from the mean clock arrival at the block's registers
(section 5), so the parent balances its registers at each interface against
that arrival. Insertion delay here is the latest rising arrival at a register
clock pin, counted from the clock's edge at the block's pin with the 5% late
derate, and skew is the spread of those arrivals. The clock pins of the
memories and of the clock-mux select flip-flops, which sit on the raw
sources, are left out. The figures of each tree on run 15, the layout of
record, are listed below (record Clock figures of the routed layout, section
Clock trees).

========  =========  ======  =========  =========  =========  =========  =========
Tree      Clock      Corner  Registers  Mean (ps)  Min (ps)   Max (ps)   Skew (ps)
========  =========  ======  =========  =========  =========  =========  =========
core      fab_clk    SS      12,825     279.6      264.2      296.6      32.4
core      fab_clk    FF      12,825     160.6      146.7      172.3      25.6
link      lnk_clk_f  SS      430        173.6      171.1      174.8      3.8
link      lnk_clk_f  FF      430        98.8       97.0       100.1      3.1
link      lnk_clk_h  SS      430        173.5      171.0      174.7      3.8
link      lnk_clk_h  FF      430        99.0       97.3       100.3      3.1
register  reg_clk    SS      101        120.3      119.6      121.7      2.1
register  reg_clk    FF      101        67.4       67.0       68.4       1.4
core      scan_clk   SS      12,825     366.7      351.3      383.7      32.4
core      scan_clk   FF      12,825     214.3      200.4      226.0      25.6
link      scan_clk   SS      430        361.7      359.1      362.9      3.8
link      scan_clk   FF      430        217.8      216.0      219.1      3.1
register  scan_clk   SS      101        343.5      342.8      344.9      2.1
register  scan_clk   FF      101        206.3      205.9      207.3      1.4
========  =========  ======  =========  =========  =========  =========  =========

All three trees are within the specification's limits of 350 ps insertion and
80 ps skew at both corners (implementation document, section Clock trees). The
flow writes one SPEF, so the FF figures are those of the fast cells on the
same wires as at SS, without a minimum-RC extraction. In scan_shift
scan_clk reaches all three trees, and its arrivals spread over 40.9 ps at SS
and 25.6 ps at FF across them, which the lockup latches of the chains take
(section 6). The specification sets no insertion limit on scan_clk.
Sign-off's clock check gives the mean scan_clk arrival at the port
registers in scan_shift, 342.0 ps at SS and 201.2 ps at FF, from which no
port register lies more than 20.5 ps at SS and 7.4 ps at FF (whole sign-off
of run 15).

2.5 lclk phases
---------------

The link mux passes whole phases of its sources. Its gates are NAND2 cells
into a NAND3 output, whose rising and falling delays differ by under a
picosecond, and the flow keeps the four cells at their size (record Clock
figures of the routed layout, section Link clock mux). The phases at the
mux output on run 15, from ideal 50% sources, are listed below (same record,
section Mux output).

=========  ======  =========  =========  ========  ===============
Mode       Corner  Source     High (ps)  Low (ps)  Against 500 ps
=========  ======  =========  =========  ========  ===============
func_full  SS      lnk_clk_f  499.37     500.26    missed
func_full  FF      lnk_clk_f  500.16     499.53    missed
func_half  SS      lnk_clk_h  997.09     1002.74   met
func_half  FF      lnk_clk_h  998.42     1001.58   met
=========  ======  =========  =========  ========  ===============

At full rate one phase is still under the specification's 500 ps by less
than a picosecond at each corner, the high phase by 0.63 ps at SS and the
low phase by 0.47 ps at FF. High plus low is the period, so both phases can
reach 500 ps only if the rise and fall delays through the mux are equal at
each corner. The item is listed among sign-off's open items. The tree takes
up to 2.7 ps more off the low phase, which is 497.55 ps at SS and 497.39 ps
at FF at the registers. The pulse width checks of the lclk registers pass
with at least +390.57 ps. A duty-cycle error of lnk_clk_f at the block's pin
adds to the shortfall. During a switch each mux gate passes only whole
phases of its source, because every enable changes while its source is low
at the gate, with at least +105.52 ps of gating hold slack and +208.29 ps of
gating setup slack on the link mux at SS and FF (same record, section
Enables during a switch). The order of the enables in a switch was
simulated on the RTL (section 4), and the phases of the layout during a
switch were not simulated.

3. Resets
=========

3.1 Order and length
--------------------

The three reset ports are active low. Each is asserted asynchronously and may
be released at any time, and the block synchronizes both edges with two
flip-flops in each clock that the reset reaches. After power-up no order
between them is needed, and each may be asserted alone in mid-traffic. At
power-up all three are asserted together, with every clock running and
``scan_mode`` at 0, for at least the longest minimum length below, which is
the 80 ns of reg_rst_n. The clock muxes settle 20 ns after the clocks start,
and the outputs follow the reset rules only from then on (interface
specification, section Resets). Each minimum length counts cycles of a clock
that must run during the reset, and covers the paths that the design
specification gives in section Resets.

==========  =============================  ==================  =======  ===============================================
Reset       Synchronized into              Minimum length      Time     Covers
==========  =============================  ==================  =======  ===============================================
fab_rst_n   core clock, lclk               64 fab_clk cycles   71.1 ns  two lclk cycles to reach the link side, up to
                                                                        20 core cycles of lclk stopped for a switch,
                                                                        and three cycles of each clock for the FIFO
                                                                        pointers to settle at zero
lnk_rst_n   lclk, core clock (rate         16 lnk_clk_h        32 ns    two lclk cycles into the link side and three
            controller)                    cycles                       core cycles into the rate controller
reg_rst_n   register clock                 8 reg_clk cycles    80 ns    two reg_clk cycles, and four more for the core
                                                                        side of the handshake to return to idle
==========  =============================  ==================  =======  ===============================================

3.2 Each reset alone
--------------------

A reset of one domain alone has the effect listed below (interface
specification, section Resets).

==========  ==================================================================
Reset       Effect
==========  ==================================================================
fab_rst_n   Clears the core: pending entries, tracker pipeline, throttle,
            configuration and counters. Every FIFO is emptied, so queued
            flits and headers are discarded, a flit in a holding register
            included. The link side stops issue before the FIFO pointers are
            cleared, and keeps its credits and its rate. The rate controller
            is not reset. The home agent must discard all requests that were
            outstanding, because no release comes for them after the window
            of section 3.3.
lnk_rst_n   Clears the link side. The credit count and the largest count held
            since the last link reset become 0, and issue stops. Queued flits are kept, a flit that was
            driven counts as sent, and none is sent twice. During the reset
            lclk follows ``lnk_rate_half`` through the link mux, and the link
            side leaves reset on the settled clock 32 fab_clk cycles after
            ``lnk_rst_n`` rises.
reg_rst_n   Clears the register-port handshake alone. ``reg_ack`` falls at
            the end of the window of section 3.3, and an access in flight is
            abandoned. A write in flight may or may not have taken effect,
            and repeating it leaves the same state.
==========  ==================================================================

3.3 Window after a reset is asserted
------------------------------------

The assertion of each reset is synchronized too, and the registers of a
domain, its port registers included, are reset synchronously from the
synchronizer. A port therefore goes on as before for up to 3 cycles of its own
clock after its reset falls, or 4 when the fall lies within the setup time of
the first synchronizer stage. What each port can still do in that window is
listed below (interface specification, section Resets).

==========  ==================================  ==========================================
Reset       Port                                In the window
==========  ==================================  ==========================================
fab_rst_n   ``req_ready``                       can be 1, so a request can be accepted on
                                                the first 3 fab_clk edges
fab_rst_n   ``rel_valid``                       can carry a release
fab_rst_n   ``reg_ack``                         can rise on the first 3 reg_clk edges, for
                                                an access that the core completed before
                                                its reset took effect
lnk_rst_n   ``lnk_flit_valid``                  a flit can be sampled on the first 3 lclk
                                                edges
lnk_rst_n   ``lnk_credit_valid``,               credits and headers can still be taken
            ``lnk_hdr_valid``
reg_rst_n   ``reg_ack``                         can stay 1 on the first 3 reg_clk edges
==========  ==================================  ==========================================

Requests accepted in the window are discarded with the rest, and the home
agent ignores a release sampled in it. A flit driven in the window counts as
sent, so the link controller must take every flit that it samples after it
asserts ``lnk_rst_n``. It can avoid such flits by raising ``lnk_retrain``
first and asserting ``lnk_rst_n`` only after the engine has stopped issue
(section 4, step 1). Credits taken in the window are cleared with the credit
count.

3.4 First transfer after a reset
--------------------------------

From the end of the window, no port accepts a transfer while the logic
behind it is in reset. A transfer may start in the first cycle after the
reset ends, and it is accepted as soon as the port's ready condition holds.
The first cycle in which each port accepts one is listed below (interface
specification, sections Request, Credits and headers, Register port and
Resets).

=====================  ===========  =======================================================
Port                   Reset        First transfer accepted
=====================  ===========  =======================================================
Request (req_*)        fab_rst_n    at the first edge with ``req_ready`` at 1, which stays
                                    0 during the reset and the 256 cycles of the tracker
                                    sweep that follow its release
Probe result (prb_*)   fab_rst_n    ignored during the reset, and afterwards matched only
                                    to requests accepted after it, from their edge 1 on
Credits, headers       lnk_rst_n    from the first lclk edge after the link side leaves
                                    reset, 32 fab_clk cycles after ``lnk_rst_n`` rises,
                                    so the link controller returns no credit before then
Flits (lnk_flit*)      lnk_rst_n    none during the reset, and afterwards only with a
                                    credit, which can be used two lclk cycles after it is
                                    returned
Register port (reg_*)  reg_rst_n,   a request may start in the first reg_clk cycle after
                       fab_rst_n    reg_rst_n ends, and ``reg_ack`` rises within 12 reg_clk
                                    cycles while fab_clk runs, but not before the core has
                                    left fab_rst_n. An acknowledge given before fab_rst_n
                                    stays at 1 until ``reg_req`` falls.
=====================  ===========  =======================================================

4. Rate switch
==============

The link rate changes only during a link retrain, with fab_clk running. The
link controller drives ``lnk_retrain`` and ``lnk_rate_half``, and the engine
answers on ``lnk_rate_ack``. Both inputs are asynchronous levels, which the
block synchronizes with two flip-flops, and ``lnk_rate_ack`` comes from an
lclk register that the link controller may treat as asynchronous. The
link controller drives the sequence below (interface specification, section
Rate switch).

====  ==========================================  ==========================================  ==========================================
Step  Link controller                             Engine                                      Bound
====  ==========================================  ==========================================  ==========================================
1     Raises ``lnk_retrain``, keeps its clock     Stops driving flits.                        within 4 cycles of the slower of lclk and
      and goes on sampling flits on the clock                                                 fab_clk after it samples ``lnk_retrain``
      of the old rate. Sends no credit or
      header while ``lnk_retrain`` is 1.
2     Sets ``lnk_rate_half`` to the new rate,     Once its link side has stopped, stops       no lclk phase under 500 ps as specified,
      at most once in the retrain.                lclk low, counts 20 fab_clk cycles and      but see section 2.5 for the layout
                                                  restarts lclk on the new source.
3     Holds both inputs until ``lnk_rate_ack``    Sets ``lnk_rate_ack`` to the new rate.      at most 40 fab_clk cycles (44.4 ns) after
      equals ``lnk_rate_half``.                                                               the change of ``lnk_rate_half``, plus the
                                                                                              time of step 1
4     Moves to the clock of the new rate, then
      lowers ``lnk_retrain``.
5     Returns credits and headers again.          Resumes issue once it samples
                                                  ``lnk_retrain`` low.
====  ==========================================  ==========================================  ==========================================

The rate controller switches the mux only once the link side has stopped, so
``lnk_rate_half`` may be set in any cycle of the retrain (design
specification, section Rate switch). A change must not be taken back before
the acknowledge, because ``lnk_rate_ack`` shows only the rate applied, and
lclk could then run on the other rate once the retrain ends. Release 1.1
sets ``STATUS[1]`` when it sees such a breach. The link controller then
withholds credits, clears the flag and runs a retrain without a change, held
for at least 80 fab_clk cycles after step 1 and then until ``lnk_rate_ack``
equals ``lnk_rate_half`` (interface specification, section Rate switch).
Release 1.0 has no flag, and its ``STATUS[1]`` reads 0. Queued flits
and credits are kept across the switch. Both link clocks must run from step 1
to step 4 (section 2.3). After a link reset the link side starts at the rate
of ``lnk_rate_half``, since the link mux follows it during ``lnk_rst_n``
(section 3.2).

With the whole sign-off of run 15, the bench's rate-switch test passed on
the RTL and on the final netlist, both without gate delays, and the RTL's
phase simulation found no lclk phase under 0.500 ns in 15,607 phases over
ten switches. The phases of the layout during a switch were not measured.

5. Port budgets
===============

Every port is registered at the block edge, with no logic between the pin and
its flip-flop (interface specification, section Ports). The budget of an
input is the latest time after the clock edge at which its data may reach the
pin. The budget of an output is the time that the parent needs from the pin to
its capturing register before the next edge. Both count from the mean arrival
of the clock at the block's registers, and the minimum is 0 throughout. The
block's timing met the budgets below in all modes and corners, as the
constraints set them (implementation document, section Port budgets). The
last column is the rest of the period, which the block keeps for itself
before its uncertainty.

=========================================  ===  =========  ==========  ==============  ==============
Ports                                      Dir  Clock      Modes       Budget outside  Block's part
=========================================  ===  =========  ==========  ==============  ==============
req_valid, req_data                        in   fab_clk    func        500 ps          611 ps
req_ready                                  out  fab_clk    func        500 ps          611 ps
prb_valid, prb_hit, prb_txn_id             in   fab_clk    func        722.2 ps (65%)  388.8 ps
rel_valid, rel_issued, rel_txn_id          out  fab_clk    func        722.2 ps (65%)  388.8 ps
lnk_credit_*, lnk_hdr_valid, lnk_hdr       in   lnk_clk_f  func_full   500 ps (50%)    500 ps
lnk_credit_*, lnk_hdr_valid, lnk_hdr       in   lnk_clk_h  func_half   1000 ps (50%)   1000 ps
lnk_flit_valid, lnk_flit, lnk_rate_ack     out  lnk_clk_f  func_full   500 ps (50%)    500 ps
lnk_flit_valid, lnk_flit, lnk_rate_ack     out  lnk_clk_h  func_half   1000 ps (50%)   1000 ps
reg_req, reg_write, reg_addr, reg_wdata    in   reg_clk    func        4000 ps         6000 ps
reg_ack, reg_rdata                         out  reg_clk    func        4000 ps         6000 ps
scan_en, scan_in                           in   scan_clk   scan_shift  4000 ps         6000 ps
scan_out                                   out  scan_clk   scan_shift  4000 ps         6000 ps
every other data port                      any  scan_clk   scan_shift  4000 ps         6000 ps
asynchronous inputs                        in   none       all         none            1000 ps bound
=========================================  ===  =========  ==========  ==============  ==============

Here func stands for func_full and func_half. The asynchronous inputs of the
last row are fab_rst_n, lnk_rst_n, reg_rst_n, lnk_rate_half, lnk_retrain and
scan_mode, and they have no budget. Each reaches only synchronizer first
stages, and the path from its pin to them is bounded at 1000 ps inside the
block, with no hold check (implementation document, section Exceptions). In
the functional modes scan_in and scan_out carry no budget. Theirs holds in
scan_shift alone.

The parent meets these budgets as follows:

* Its registers at each interface are balanced to the block's mean register
  arrival of the same clock, not to the block's clock pin (section 2.4).
* An input reaches the pin within its budget after that edge, and does not
  change before it.
* Its path from an output pin to its capturing register fits within the
  budget, and the capturing register needs no hold time beyond that edge.
* The link controller drives and samples the east ports on the clock of the
  rate in force, so at half rate the budgets count from lnk_clk_h.
* Its drivers are no weaker and its loads no larger than those below, with
  which the ports were signed off (implementation document, section Port
  drivers and loads). Anything else must be timed flat with the block.

=========================================  ==================  ========
Ports                                      Driver              Load
=========================================  ==================  ========
fab_clk, lnk_clk_f, lnk_clk_h              BUFx8_ASAP7_75t_R
reg_clk, scan_clk                          BUFx4_ASAP7_75t_R
West: req_*, prb_*, rel_*, fab_rst_n       BUFx4_ASAP7_75t_R   4 fF
East: lnk_*                                BUFx6f_ASAP7_75t_R  6 fF
South: reg_*, scan_*, reg_rst_n            BUFx2_ASAP7_75t_R   3 fF
=========================================  ==================  ========

The slacks with which the block met these budgets and its internal paths are
listed below. They are sign-off's, with its extraction and 5% OCV, from the
whole sign-off of run 15. The functional modes give the same figures, and
paths through a memory are estimates.

=============================  ==========  ========================================================
Figure                         Slack       Worst path
=============================  ==========  ========================================================
Setup, func_full, SS           +54.6 ps    ``u_csr/cfg_reserve_shift[0]`` to ``u_throttle/pending_q[4]``
Setup at outputs, func, SS     +182.1 ps   ``u_pending/rel_issued`` to ``rel_issued``
Hold, func_full, SS            +35.9 ps    ``u_front/data_q[21]`` to an SI pin of the pending table
Hold, func_full, FF            +11.5 ps    ``u_out_fifo/fetch_ptr_q[2]`` to a read address of an
                                           output FIFO memory (estimate)
Hold at outputs, func, FF      +50.0 ps    ``u_pending/rel_txn_id[11]`` to ``rel_txn_id[11]``
Setup, scan_shift, SS          +864.0 ps   ``fab_rst_n`` to the first stage of the core reset
                                           synchronizer
Hold, scan_shift, FF           +6.3 ps     ``scan_in[6]`` to an SI pin of the pending table
=============================  ==========  ========================================================

The worst hold of the block is that of ``scan_in[6]`` in scan_shift
(section 6.3).

6. Test
=======

6.1 Chains
----------

Every flip-flop of the three trees is a scan flip-flop (SDFH) in the layout,
except the 118 synchronizer stages and the 14 clock-mux select flip-flops,
which must keep their synchronizing stages in shift and capture
(implementation document, section Scan flip-flops). After global placement
the 13,238 scan flip-flops are sorted from west to east and cut into eight
slices of equal count. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``,
and the chains take the slices in the order of their ports along the south
edge. Within a slice the flip-flops are grouped by tree (register, core,
link), and a DLLx1 lockup latch is placed wherever the chain passes from one
tree to the next. The latch is clocked from the last flip-flop of the tree
that the chain leaves and is open while that clock is low, so the next tree's
first flip-flop takes the bit half a cycle after its launch, whatever the skew
between the trees (implementation document, sections Chains and Lockup
latches).

The chains of run 15, the layout of record, are listed below. SDFHx1 has only an inverting output, so a
chain of odd length returns its input inverted at ``scan_out``.

=====  ======  ========  ====  ====  =======  =====================  =========
Chain  Length  Register  Core  Link  Lockups  Lockup latches         Inverting
=====  ======  ========  ====  ====  =======  =====================  =========
0      1655    46        1273  336   2        register to core,      yes
                                              core to link
1      1655    51        1558  46    2        register to core,      yes
                                              core to link
2      1655    0         1655  0     0                               yes
3      1654    0         1654  0     0                               no
4      1655    0         1655  0     0                               yes
5      1655    0         1655  0     0                               yes
6      1655    0         1655  0     0                               yes
7      1654    0         1654  0     0                               no
=====  ======  ========  ====  ====  =======  =====================  =========

The lengths, lockups and polarity come from the stitch report of run 15,
and the counts by tree from its chain lists. After the tree is built, each run of one tree is
reordered by clock leaf, which keeps every chain's flip-flops, lockup
latches and polarity (record Hold buffers by class, section Fix). The stitch
writes the chains of each layout to the build folder, as their lengths,
lockups and polarity and as the order of the flip-flops. That order is not
among the hand-off views (section 7).

6.2 Shift protocol
------------------

A test controller shifts the chains in the order below (interface
specification, section Scan).

1. Every clock runs, and the three resets are released and held released
   throughout shift, as the sign-off configuration states. Each reset then
   reaches only its synchronizers, which are on no chain and run on scan_clk.
2. ``scan_mode`` is set to 1, which moves all three trees to scan_clk through
   the clock muxes.
3. After at least 8 scan_clk cycles, ``scan_en`` is set to 1.
4. The chains shift one bit per scan_clk cycle, at up to 100 MHz, from
   ``scan_in[i]`` to ``scan_out[i]``.

``scan_en`` also drives the test enable of the 153 clock gates, so all scan
flip-flops shift, and it feeds a buffer tree of 8 roots, 48 trunks and 552
leaves inside the block (implementation document, section scan_en tree). Each
``scan_out`` is driven through an AND with ``scan_en`` and a buffer beside
the pin, so it is 0 whenever ``scan_en`` is 0. The budgets of the scan ports
are 4000 ps on scan_clk (section 5).

6.3 Results and limits
----------------------

The results of the scan paths are listed below.

==========================  ================================  ============================================
Figure                      Value                             Source
==========================  ================================  ============================================
Setup slack, SS             +864.0 ps in scan_shift           whole sign-off of run 15
Hold slack, FF              +6.3 ps in scan_shift, from       whole sign-off of run 15
                            ``scan_in[6]``
Shift simulation            3,374 shifts in each of the 8     whole sign-off of run 15, shift simulation
                            chains, every bit as expected     of the final netlist
==========================  ================================  ============================================

The shift simulation has no delays. Capture, with ``scan_mode`` at 1 and
``scan_en`` at 0, is not a sign-off mode and was not timed. No ATPG was run,
so stuck-at coverage and the capture patterns are unchecked (record Scan
insertion, section Not run or still open). The hold slack of ``scan_in`` on
run 15 is the smallest of the block, so the tester's scan_in must not change
before the scan_clk edge at the block's mean register arrival.

7. Views
========

7.1 Files
---------

``make handoff`` collects the views of release 1.1 in the folder handoff
of the build folder, from the final results of the ECO on the layout of
release 1.0 (implementation document, section ECO of release 1.1). It reads
those results and never rebuilds them, and it ends with a check that reads
the views back (implementation document, sections Views and Checks). The
views of release 1.0 are made the same way from the flow's own results,
with ``HANDOFF_FROM`` set to them and ``HANDOFF`` to another folder. Both
releases have the same outline, pins, power grid and port timing within the
figures of the run records, and differ in 28 cells and the routing around
them. Where each release was built and its views were checked is given in
the run record Release. The views are listed below.

===========  ================================  ==============================  ==========================================
View         File                              Modes and corners               Made by
===========  ================================  ==============================  ==========================================
Layout       ``mse.gds``                       none                            copy of the flow's final GDS
Abstract     ``mse.lef``                       none                            abstract writer on the final database,
                                                                               with every layer from M1 to M9 blocked
                                                                               over the outline
Timing       ``lib/mse_<mode>_<corner>.lib``   func_full, func_half and        timing model writer, in one session for
                                               scan_shift, each at SS, TT      each mode and corner
                                               and FF
Netlist      ``mse.v``                         every mode                      copy of the final netlist, with the scan
                                                                               chains, lockup latches and scan_en tree
Parasitics   ``mse.spef``                      one extraction                  copy of the flow's SPEF of the final
                                                                               layout
Constraints  one file for each mode            func_full, func_half and        written from the sign-off constraints
                                               scan_shift, budgets of SS       of each mode
===========  ================================  ==============================  ==========================================

Each timing view is written in a separate session, which reads the
corner's LVT and RVT cell views, the typical views of the memories, the final
database, the mode's constraints without their port drivers and the SPEF,
with the clocks propagated through the built trees (implementation document,
section Timing views). The parent sets the drivers at the top, as in section
5.

The three constraint files hold one sign-off mode each, and none reads
another file, either of the project or of the sign-off installation. A file
holds what sign-off reads for its mode: the five clocks with their
uncertainty, the derates of cells, nets and memories, the port drivers and
loads, the case analysis that puts one source on each tree, the crossing
bounds and held-word exceptions with their reasons, and the mode's port
budgets, counted from the mean clock arrival at the block's registers as at
sign-off. Each budget is written as a number, from the early or late arrival
at SS of the register nearest that mean, which the file's header names with
its layout (implementation document, section Views). At FF these numbers
are pessimistic for hold at the outputs, as the header states. How the files
of run 15 were written and read back is recorded in the record Hand-off
views, sections Constraints and Layout of record.

7.2 Checks
----------

The hand-off check fails on any of the faults below. It is seen to fail on
six bad copies: an abstract without the pin req_ready, a func_half view at
SS whose reg_ack is renamed, a func_full view at SS labelled FF, a func_full
SDC without the release budget, a func_half SDC that names a select
flip-flop the netlist lacks, and the sign-off scan_shift SDC, which sources
other files (implementation document, section Checks). On run 15 the views
passed and the six copies failed (record Hand-off views, section Checks).

* A netlist port bit without a pin of the same name and direction in the
  abstract or in a timing view, or a pin that is no port.
* A supply pin other than VDD and VSS in the abstract.
* A mode whose clock-to-output of req_ready does not fall from SS to TT to FF.
* A GDS with any top cell other than mse alone.
* A copy of the GDS, netlist or SPEF that differs from its source.
* A constraint file that sources another file, holds a query or exception
  list that matches nothing, draws a warning from ``check_setup``, or leaves
  a path from or to a data port unconstrained.

Sign-off's DRC, LVS and equivalence checks judge the flow's final GDS and
netlist, of which the hand-off holds copies. They passed on the layout of
run 15 (whole sign-off of run 15).

The views of run 15 have an abstract of 137.808 x 217.890 um with 439 signal
pins. Their clock-to-output of req_ready is listed below, in ps, for the
first entry of its table (implementation document, section Timing views).

==========  =======  =======  =======
Mode        SS       TT       FF
==========  =======  =======  =======
func_full   456.44   319.60   243.52
func_half   456.44   319.60   243.52
scan_shift  519.02   370.33   287.31
==========  =======  =======  =======

7.3 Caveats
-----------

The views carry the caveats below.

* The memories have a typical timing view only (read 218 ps, setup and hold
  50 ps), which each corner reads with a 10% derate. Any figure through a
  memory is therefore an estimate, in the SS and FF views as in the TT ones
  (design specification, section Memories).
* The memories have no layout. The GDS holds the four memory masters as empty
  cells, and the flow's settings allow them to be empty.
* The kit's memory views carry placeholder power tables (section 1.4).
* The timing model writer leaves out exceptions with ``-through`` or ``-to``.
  The crossing bounds into the synchronizer first stages are therefore not
  in the timing views, which can make them tighter than the block.
* In func_full and func_half the scan_out pins have no arc, because their
  gates with ``scan_en`` hold them at 0.
* The abstract holds no antenna data (section 8).
* Alone, a view leaves out the setup and hold uncertainty, and its
  clock-to-output tables carry no derate. Timed with the block's derates and
  uncertainty, one data bit and the handshakes of each interface in each
  mode came within 1.3 ps of the flat timing at SS, TT and FF (run 15,
  record Hand-off views, section Every corner and the handshakes). The other
  bits, the scan ports, the asynchronous inputs and the clock tree arcs were
  not compared.
* The abstract was not compared with the GDS, and the SPEF and netlist were
  not read together at a top (implementation document, section Checks).

8. Left to the parent
=====================

The block is not signed off. The whole sign-off of release 1.0 (run 17, the
layout of run 15) gave SIGNOFF PASS, and of the project's own checks run
with it only the lclk phase of the layout failed (section 2.5). What was
not checked at block level, and what the parent takes on, is listed below.

=========================  =============================================  =============================================
Item                       At block level                                 For the parent
=========================  =============================================  =============================================
Flat timing with parent    The block is flat, so sign-off's timing is     Time each interface flat with the netlist
                           its flat timing. The timing views were         and SPEF, or compare the views with flat
                           compared with it for one data bit and the      timing before relying on them.
                           handshakes of each interface (section 7.3).
Static drop                1.68% on VDD and 1.34% on VSS (whole           Keep its own drop to the feed points within
                           sign-off of run 15).                           what the chip's limit leaves, and feed every
                                                                          M9 strap (section 1.4).
Current density            Not judged by sign-off's drop check, as the    Check the M9 straps and their feeds.
                           command describes it.
Antenna                    ASAP7 has no antenna rules, so sign-off's      Check the wires that reach the block's pins
                           antenna check had nothing to judge (whole      with its own rules.
                           sign-off of run 15), and the abstract holds
                           no antenna data.
DRC                        Run on a sample of the die's windows (62 of    Check the whole merged GDS.
                           308 in the whole sign-off of run 15), with
                           the memories as empty cells. 49,828 markers
                           in 15 rules that stock blocks also break
                           were not judged.
lclk phase                 At full rate the high phase at the mux         Keep the duty cycle of lnk_clk_f as close to
                           output is 499.37 ps at SS and the low phase    50% as it can, and judge the link side's
                           499.53 ps at FF, under the specification's     margin with these figures.
                           500 ps, and the least low phase at the
                           registers is 497.39 ps (section 2.5).
Clock figures              The phases of the layout during a rate         Balance scan_clk to the arrivals of
                           switch were not simulated, and only the mux    section 2.4.
                           enables were timed for it (section 2.5).
                           Duty-cycle error and jitter were not
                           analysed.
Memories                   Typical views only, so each figure through     Take those figures as estimates, and supply
                           a memory is an estimate. No layout, and        the memories' layout and power.
                           placeholder power tables in the kit's views.
Test                       No ATPG, capture not timed, and the chain      Generate patterns, time capture, and take
                           order not among the hand-off views.            the chain order from the block's build.
Clock and reset rules      The conditions of sections 2.3 and 3.1 at      Guarantee them.
                           the clock and reset ports cannot be checked
                           inside the block.
Request rate               One request a cycle at full rate only while    Let the home agent hold requests while
                           the 72 pending entries have room (interface    req_ready is 0, expect a refused request
                           specification, section Sustained request       after a run of held requests whose probes
                           rate). Known issue of 1.0 and 1.1: the         miss, and grant the link side at least
                           workload refused one request in 1000 cycles    f r T_cr / T_fab credits beyond the reserve
                           in 2 of 100 seeds at 900 MHz (record           (same section).
                           Workload throughput at 1 GHz). At half rate
                           the link sets the rate, 0.78 of a request a
                           cycle at 900 MHz.
=========================  =============================================  =============================================

The row on flat timing rests on the record Hand-off views, section Views
against the flat timing. The drop, antenna and DRC rows come from the whole
sign-off of run 15. The lclk and clock rows come from the record Clock
figures of the routed layout, sections lclk phases and Not checked, and the
test row from the record Scan insertion, section Not run or still open.

9. The 1 GHz speed grade
========================

The 1 GHz grade runs the function of release 1.1 at a ``fab_clk`` period of
1.000 ns. Its RTL differs from release 1.1 only in the pending table, which
has 76 entries, and in its ID, so that software can tell the two apart. It
is laid out on its own, on the outline, pin places and power grid of
release 1.0, so a parent floorplanned for 1.0 takes it unchanged. It is
release 1.2. The table lists what an integrator sees differ from release
1.1.

==================  ============================================  ============================
Item                1 GHz grade (release 1.2)                     Release 1.1
==================  ============================================  ============================
``fab_clk``         1.000 ns, so the probe and release budget     1.111 ns, budget 722 ps
                    of 65% is 650 ps and the setup uncertainty
                    30 ps
ID register         0x4D534503                                    0x4D534502
Live entries        ``STATUS[23:16]`` up to 76                    up to 72
Request rate        One request a cycle at 1.000 ns in 100 of     999 per 1000 cycles at
                    100 seeds of the workload. At half rate the   1.000 ns with the workload's
                    link sets the rate, 0.70 of a request a       seed (known issue)
                    cycle.
Outline, pins       those of release 1.0                          those of release 1.0
Placed cells        63,226, fill and taps aside                   60,687
Power, workload     51.2 mW at TT and 1 GHz                       48.5 mW at TT and 900 MHz
Timing views        ``lib/mse_<mode>_<corner>.lib`` of the        the same names in the views
                    grade's hand-off folder, at 1.000 ns          of release 1.1
Constraints         ``sdc/mse_<mode>.sdc`` of the grade, with     the files of release 1.1
                    ``fab_clk`` at 1000 ps
==================  ============================================  ============================

``make grade-handoff`` builds the grade's views as section 7 gives them for
the releases, from the grade's final layout and its constraints, into the
folder handoff_1g of the build folder, and checks them as in section 7.2.
The views of the grade carry the same library and cell names as those of
release 1.1, so a parent reads the views of one release only. Their port
timing at a top was within 1.2 ps of the flat block's in 192 port paths at
SS, TT and FF. Where the grade was built and signed off is given in the run
records Layout and sign-off of the 1 GHz grade and Release.

10. Release 1.3: spare cells
============================

Release 1.3 replaces release 1.2. It is the 1 GHz grade with the same pins,
outline, function, constraints and ID (0x4D534503), laid out again from the
grade's clock tree with 852 spare cells, so that a later logic change can be
made in metal and via layers alone. The spares are listed below by type.

=============  ======================  =====
Type           Cell                    Count
=============  ======================  =====
NAND2          NAND2x1_ASAP7_75t_R     74
NOR2           NOR2x1_ASAP7_75t_R      74
INV            INVx1_ASAP7_75t_R       74
INV            INVx4_ASAP7_75t_R       28
BUF            BUFx2_ASAP7_75t_R       46
BUF            BUFx4_ASAP7_75t_R       28
AOI21, OAI21   AOI21x1, OAI21x1 (R)    46, 46
AOI22, OAI22   AOI22x1, OAI22x1 (R)    28, 28
AND2, OR2      AND2x2, OR2x2 (R)       28, 28
XOR2, XNOR2    XOR2x2, XNOR2x2 (R)     46, 28
Scan flop      SDFHx1_ASAP7_75t_R      74
Flop           DFFHQNx1_ASAP7_75t_R    28
Falling flop   DFFLQNx1_ASAP7_75t_R    28
TIELO, TIEHI   TIELOx1, TIEHIx1 (L)    74, 46
=============  ======================  =====

Every spare's name begins with ``spare_`` (``spare_c07_nand2_0``). Its
inputs, the clock, data and scan pins of the flip-flops included, are tied
off to the tie cells of its cluster, and its output drives nothing, so no
spare is a clock sink, a chain member or a load of a functional net. The
130 spare flip-flops show in a timer as unclocked register pins, and a
parent's constraint check should leave out the prefix, as the hand-off SDC
check does. The spares add 0.1% of cell area and no measurable power (51.17
mW on the workload at TT, against 51.19 mW).

The views of release 1.3 (``make spare-handoff``, folder handoff_1.3 of the
build folder) carry the names of those of release 1.2. Against them, the
port timing of the views moved by 1.7 ps on the mean over 192 port paths
and at most 14.5 ps (the setup of ``req_valid`` at SS). A view at a top is
within 1.2 ps of the flat block in every path. The run record Spare cells in
the 1 GHz grade's layout gives the figures.

11. Release 1.4: speculation off at reset
=========================================

Release 1.4 replaces release 1.3 with the same pins, outline, constraints
and views. It differs only in two register values, made in metal and via
layers on the 1.3 layout with five spare gates, so the base layers are those
of 1.3.

=================  ===========  ===========
Register           Release 1.4  Release 1.3
=================  ===========  ===========
``ID``             0x4D534504   0x4D534503
``CONTROL`` reset  0x00000004   0x00000005
=================  ===========  ===========

After ``fab_rst_n``, speculation is off: every request is held until its
probe misses, and no speculative flit leaves. Software must set ``WINDOW``
and ``RESERVE`` for its link, and then write ``CONTROL`` with bit 0 set
(0x00000005 keeps the default threshold of 2) before any request is
speculated. Each later ``fab_rst_n`` clears the bit again, so the write is
repeated after every core reset. The tracker learns while speculation is
off, so a stream that was running is speculated from the first request
after the write that meets the rules of the interface specification,
section 5. The ``lnk_rst_n`` and ``reg_rst_n`` resets leave ``CONTROL`` as
it is.

The views of release 1.4 (``make metal-handoff``, folder handoff_1.4 of the
build folder) carry the names of those of release 1.3. Against them, the
port timing of the views moved by 0.1 ps on the mean over 192 port paths
and at most 0.6 ps (the clock-to-output of ``reg_ack`` in scan_shift at
SS), since only 17 nets beside the configuration registers were routed
again (``make metal-view-shift``). A view at a top is within 1.2 ps of the
flat block in every path. The 847 spares left are those of section 10 less
two NOR2, one AND2, one AOI21 and one OR2 of cluster c21; the run record
Change in metal of release 1.4 lists them.

12. Release 1.5: four repairs
=============================

Release 1.5 replaces release 1.4 with the same pins, outline, power grid,
register map, reset values and ID, so software cannot tell the two apart by
``ID``. It repairs four rules of the interface specification that releases
1.0 to 1.4 break (section Releases there), and has a layout of its own on
the outline and pin places of release 1.0, with spare cells. The table gives
what an integrator sees change at the ports.

=========================  ===================================================
Case                       Release 1.5, against 1.4
=========================  ===================================================
Read across ``fab_rst_n``  A read acknowledged in the first three ``reg_clk``
                           edges of a core reset returns its own data, not 0.
                           An access that the core completes later is
                           acknowledged after the core leaves reset, and is
                           performed again then.
One stream in every cycle  Outcomes count for requests accepted from two
                           edges before the release is driven, so a stream
                           whose probes hit stops being speculated.
Speculative flit below     It leaves after at most 16 demand flits, at the
the reserve                next credit, also while demand traffic keeps the
                           credit count at or below the reserve.
Entries after a stall      Entries are freed at up to two per queue and
                           cycle, so after a stall of the link the live count
                           falls back and younger requests of a line are
                           speculated again.
=========================  ===================================================

Software written for 1.4 runs unchanged, with the writes after each
``fab_rst_n`` that section 11 gives. The link controller may see speculative
flits leave while its credit count is at or below the reserve, one after
each 16 demand flits at most; its pool of credits must allow for them.

The views of release 1.5 (``make repair-handoff``, folder handoff_1.5 of the
build folder) carry the names of those of release 1.4. Its layout is new, so
a parent must take its views again: against those of release 1.3, which 1.4
moved by 0.6 ps at most, the port timing moved by 14.3 ps on the mean over
192 port paths and by 52.0 ps at most (the clock-to-output of
``lnk_rate_ack`` in scan_shift at SS), as ``make repair-view-shift`` gives.
A view at a top is within 0.7 ps of the flat block in every path. The 872
spare cells of release 1.5 stand in 48 clusters of the same mix as section
10 gives, at places made again from its placement; the list is
``build/repair_flow/spare/spares/placed.tsv``.

