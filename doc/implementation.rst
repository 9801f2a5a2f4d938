.. ==============================================================================
.. implementation.rst: floorplan, power grid, clocks and constraints of mse
.. ==============================================================================

==============================
Bawku-MSE implementation
==============================

1. Design
=========

The block is laid out flat in ASAP7, on a core 133.5 um wide and 213.6 um
tall that holds about 54,000 cells and the 15 memories. The memories form
three groups that follow the data flow. The tracker macros fill the north
edge in two rows, the pending bodies sit in the middle of the west half, and
the three FIFO macros stand in a strip along the east edge beside the link
pins. Requests enter on the west edge, flits leave on the east edge, and the
register and test ports are on the south edge. Signals are routed on M1 to
M7, and M8 and M9 carry only the power grid.

The outline is derived from the synthesized netlist by ``flow/floorplan.py``,
which also writes the macro placement, the pin plan and the keep-outs as Tcl
that finds each object by query. The outline is fixed at RTL freeze. Figures
in this document that rest on the memories' timing are estimates, because
the fake memories have a typical view only.

This document describes release 1.1, which is the routed layout of release
1.0 with the ECO of section 10. Section 10 gives what differs between them.

2. Floorplan
============

2.1 Outline
-----------

The core area is the cell and macro area at the starting utilization of
54%, and the core is 1.6 times as tall as it is wide. The cell area is that
of the floorplan, where every flip-flop that the scan swap replaces (section
8.1) already has its SDFH size, 0.27 um wider than its DFFHQN twin. The
synthesis netlist is read with the same exclusions as the swap, so the
``mse_sync`` stages and the clock-mux select flip-flops keep their plain
size. The derivation is given below.

==========================================  ====================  ================================
Quantity                                    Value                 Source
==========================================  ====================  ================================
Standard cells                              53,732                synthesized netlist
Flip-flops counted as SDFH                  13,238                DFFHQN less 118 sync stages
Standard-cell area, synthesized             8,324 um2             netlist and LEF sizes
Standard-cell area at the floorplan         9,289 um2             8,324 + 13,238 x 0.0729
Macro area (15 memories)                    6,134 um2             LEF sizes
Core area at 54%                            28,561 um2            (9,289 + 6,134) / 0.54
Core width                                  133.488 um            sqrt(area / 1.6), on 0.432 um
Core height                                 213.570 um            1.6 x width, on the 0.27 um rows
Core area                                   28,509 um2            width x height
Utilization at the start                    54.1%                 after rounding
Core margin                                 2.16 um               on the site, row and track grids
Die                                         137.808 x 217.890 um  core and margins
Die area                                    30,027 um2            width x height
==========================================  ====================  ================================

The floorplan DEF reads 54.2% at the start, because the floorplan stage adds
536 tie cells and its timing repair resizes cells before the swap.

The margin of 2.16 um is a whole number of sites (0.054 um), rows (0.27 um)
and M4 and M5 tracks (0.048 um), so the macros, which are placed on the
tracks, stay on every grid. A core narrower than the tracker rows with
channels of 12 um would be widened at the same aspect, but the present one is
not.

2.2 Regions
-----------

The regions follow the data flow of the plan. Each is listed below with
what it holds.

=====================  =======================  ==================================================
Region                 Place                    Contents
=====================  =======================  ==================================================
Tracker                north, two macro rows    4 tag macros (upper row), 4 counter and 2 history
                       of 42 um                 macros (lower row), read registers and write-back
                                                buffers in the channels
Tag and decision       below the tracker rows   tag compare, decision and outcome logic
Front end and pending  west, middle             port registers by the west pins, entry flops,
                                                hazard compare, two body macros on its east side
Issue, throttle        centre                   between the pending table and the link strip
Link strip             east, 20 um of logic     three FIFO macros with pins to the east, lclk
                       beside the macros        logic, the link mux and the core-side FIFO writes
Register port          south                    reg_clk logic, register mux, CSRs, scan ports
=====================  =======================  ==================================================

2.3 Macro placement
-------------------

Every memory pin lies on the macro's west edge on M4, so a macro in R0 faces
west and one mirrored in y (MY) faces east. The tracker macros are placed in
mirrored pairs whose pin edges face a common channel. The upper row is flush
with the north edge of the core, and the lower row lies directly below it.
The placement of the present outline is listed below, in core coordinates
of the lower left corner.

=================  =================  ======  ==========  ==========  ======================
Macro              Master             Orient  x (um)      y (um)      Pins face
=================  =================  ======  ==========  ==========  ======================
tag way 0          fakeram_256x64     MY      0.000       171.552     channel A
tag way 1          fakeram_256x64     R0      32.736      171.552     channel A
tag way 2          fakeram_256x64     MY      49.680      171.552     channel B
tag way 3          fakeram_256x64     R0      82.416      171.552     channel B
counter way 0      fakeram7_256x32    MY      0.000       128.592     channel A
counter way 1      fakeram7_256x32    R0      32.736      128.592     channel A
counter way 2      fakeram7_256x32    MY      58.032      128.592     channel B
counter way 3      fakeram7_256x32    R0      82.416      128.592     channel B
history way 0      fakeram7_256x34    MY      99.552      128.592     channel C
history way 1      fakeram7_256x34    R0      124.512     128.592     channel C
body 0             fakeregfile_64x64  R0      53.376      94.560      pending table (west)
body 1             fakeregfile_64x64  R0      53.376      60.576      pending table (west)
out FIFO low       fakeregfile_64x64  MY      105.072     84.192      link strip (east)
out FIFO high      fakeregfile_64x64  MY      105.072     50.160      link strip (east)
back FIFO          fakeregfile_64x64  MY      105.072     16.176      link strip (east)
=================  =================  ======  ==========  ==========  ======================

Widths are rounded up to whole M4 tracks (16.752, 8.400 and 8.976 um), so
that macros never overlap after ``place_macro`` snaps them to the track grid.
Macros back to back stand 0.192 um apart and the two tracker rows 0.96 um,
because abutting M4 obstructions break the M4 spacing rule and the counter
pins near the top edge need a track above them. The counter of way 0 stands flush with the west edge
under the tag of way 0, rather than with its pin edge on channel A, so no
narrow pocket is left between it and the core edge.

2.4 Channels
------------

The three tracker channels are equal and as wide as the core allows, up to
16 um. The lower row spans three tag widths, one counter width, two history
widths, two gaps between macros back to back and the three channels, which
gives the channel width below.

  channel = min(16, (133.488 - 3 x 16.752 - 8.400 - 2 x 8.976 - 2 x 0.192) / 3) = 16 um,
  rounded down to 15.984 um on the track grid.

Channel A serves ways 0 and 1 in both rows, channel B ways 2 and 3, and
channel C the history pair in the lower row. In the lower row channel A is
widened by the counter width, because the counter of way 0 is moved to the
west edge.

2.5 Halos and keep-outs
-----------------------

Every memory input needs 50 ps of hold, which the tree's skew can spend, so
room is left along each pin edge for hold buffers. The keep-outs are listed
below.

=========================  ======================  ========================================
Keep-out                   Size                    Purpose
=========================  ======================  ========================================
Soft strip on pin edge     3 um x macro height     left free by global placement for the
                                                   hold buffers of timing repair
Row cut around each macro  1 um on every side      pin access on M4 and no cell against
                                                   the macro's obstruction
=========================  ======================  ========================================

A soft keep-out lowers the density that global placement aims at, and
legalization may still place cells in it, which is where the hold buffers
go. The rows beside macros end in endcap cells, which are ASAP7's tap cells,
so even a narrow gap between two macros keeps its cells within the tap
distance.

2.6 Clock roots
---------------

The fab_clk pin is at the middle of the west edge. The insertion budget of
350 ps is tight (about 85 ps for the mux, 45 ps for a clock gate and four
buffer levels), so the roots of the three trees are placed by design and not
left to the placer. After global placement, ``flow/clock_roots.tcl`` moves the
cells of each clock mux to its root, and detailed placement legalizes them
there, together with the select gates that share a net with them. The roots
are listed below.

==============  ======================================================  ========================
Mux             Root                                                    Present place (um)
==============  ======================================================  ========================
u_core_clk_mux  halfway from the fab_clk pin to the centre of the core  (34.5, 108.9)
u_link_clk_mux  10 um inside the east edge, level with the link clocks  (125.6, 49.5)
u_reg_clk_mux   10 um above the reg_clk pin                             (107.6, 12.2)
==============  ======================================================  ========================

3. Pin plan
===========

Each interface has its own stretch of one edge. Pins are placed on M4 on the
west and east edges and on M5 on the south edge, at least two tracks apart.
Each group keeps its bit order, and the pin step of placement may move pins
within their stretch towards the cells that they serve. The stretches are
listed below, measured from the south-west corner of the die.

=================  ====================================================  =====  ===============  =====
Group              Ports                                                 Edge   Stretch (um)     Layer
=================  ====================================================  =====  ===============  =====
Fabric clock       fab_clk                                               west   108.924 (fixed)  M4
Request            req_valid, req_data, req_ready                        west   110.9 to 135.1   M4
Probe, release     prb_valid, prb_hit, prb_txn_id, rel_valid,            west   47.9 to 106.9    M4
                   rel_issued, rel_txn_id, fab_rst_n
Link               lnk_clk_f, lnk_clk_h, lnk_rst_n, lnk_rate_half,       east   18.4 to 114.4    M4
                   lnk_retrain, lnk_rate_ack, lnk_credit_*, lnk_hdr*,
                   lnk_flit*
Register and scan  reg_clk, reg_rst_n, reg_req, reg_write, reg_addr,     south  20.7 to 117.1    M5
                   reg_wdata, reg_ack, reg_rdata, scan_clk, scan_mode,
                   scan_en, scan_in, scan_out
=================  ====================================================  =====  ===============  =====

The link stretch spans the FIFO macros, so the flit and header registers sit
between the macros' pins and the port. The request stretch lies just north
of fab_clk, next to the front end, and the probe and release stretch just
south of it, next to the pending table.

4. Power grid
=============

4.1 Structure
-------------

The grid runs from the cell rails to the block's supply pins on M9. The
layers are listed below.

=====  ==========  ========  ========  =============================================
Layer  Direction   Width     Pitch     Role
=====  ==========  ========  ========  =============================================
M1/M2  horizontal  0.018 um  0.54 um   cell rails
M5     vertical    0.12 um   5.4 um    straps, also across the macros to their M4 pins
M6     horizontal  0.288 um  5.4 um    straps, also across the macros
M7     vertical    0.544 um  10.8 um   ties from M6 to M8, which run the same way
M8     horizontal  1.6 um    10.8 um   mesh
M9     vertical    1.6 um    10.8 um   mesh and the block's supply pins
=====  ==========  ========  ========  =============================================

Each pitch holds one VDD and one VSS strap, and the M8 and M9 straps of a
pair stand 1.2 um apart, since the deck wants 1 um beside metal over 1 um
wide. The memories' supply pins are
horizontal M4 bars, which the M5 straps cross and reach by vias. Vias from M6
to M7 are spaced 0.078 um and from M8 to M9 0.114 um, because the default
arrays of the grid generator break the deck's via spacing there. The platform
gives M8 and M9 no resistance, so the final report sets 8.4e-3 and 8.9e-3 on
them.

4.2 Static drop
---------------

The limit is 3% of the supply on each rail, 21 mV at 0.7 V. The grid is sized
for 50 mW, of which the memories take 26.5 mW (2.5 mW for each of the four
256x64 macros and 1.5 mW for each of the other eleven). At 0.7 V that is
71 mA over the core's 28,509 um2, or 2.5 uA per um2.

The parent feeds every M9 strap at the middle of each third of its length.
On the frozen outline the straps run from y = 2.15 um to 215.74 um, so the
feeds stand at 37.75, 108.95 and 180.14 um, 71.2 um apart, with 35.6 um of
strap beyond the outer two. ``scripts/power_sources.py`` takes the straps from
the final layout and writes these points to ``signoff/power.toml``, which the
sign-off configuration includes, and ``make check-power-sources`` fails when
that file no longer matches the layout. Each layer's share of the drop is
estimated below for a segment fed from both ends (I R L / 8) or, at the ends
of the M9 straps, from one end (I R L / 2), which gives the same figure.

=====  ===============  ===========  =============  ==========
Layer  Resistance       Segment      Current        Drop
=====  ===============  ===========  =============  ==========
M2     46 ohm/um        5.4 um       3.6 uA         0.1 mV
M5     3.9 ohm/um       5.4 um       73 uA          0.2 mV
M6     1.3 ohm/um       10.8 um      145 uA         0.3 mV
M7     0.74 ohm/um      10.8 um      290 uA         0.3 mV
M8     0.25 ohm/um      10.8 um      290 uA         0.1 mV
M9     0.25 ohm/um      71.2 um      1.9 mA         4.3 mV
=====  ===============  ===========  =============  ==========

The estimated drop is 5.2 mV, or 0.7% of the supply. The rest of the budget
covers the vias, the current of a 256x64 macro, which is about twice the
mean density over its area, and a logic power above the estimate. Sign-off's
drop, from the workload's activity, is the figure that counts.

5. Clock trees
==============

Each tree starts at its mux output (``u_*_clk_mux/u_out/Y``), and one tree
serves both link rates. Its targets are listed below.

=======================  ================  ======================================
Target                   Value             Means
=======================  ================  ======================================
Insertion, fab_clk       350 ps            root placed by design, LVT buffers
Insertion, lclk          350 ps            root in the link strip
Skew, each domain        80 ps             tree builder, then repair
Buffers                  LVT               BUFx4, BUFx8, BUFx12f
Clock wire estimate      M5                ``set_wire_rc -clock -layer M5``
=======================  ================  ======================================

The platform estimates clock wires at 51 ohm/um, while M5, on which the trees
are routed with M6 and M7, has 19 ohm/um, so the tree builder is given M5.
The lclk tree must meet setup at 1 GHz and hold at 500 MHz through the same
buffers, so the flow's constraints keep both link clocks on it. Port budgets
count from the mean arrival at the registers, so after the tree is built the
constraints are read again and timing is repaired against the built tree.

6. Constraints
==============

6.1 Files
---------

The constraints are arranged by clock and interface in the files below. All
times are in ps and capacitances in fF.

==================  ================================================================
File                Contents
==================  ================================================================
common.sdc          clocks, uncertainty, derates, port drivers and loads, crossings
func_ports.sdc      port budgets of the functional modes
func_full.sdc       full rate: case analysis, ports with lclk = lnk_clk_f
func_half.sdc       half rate: case analysis, ports with lclk = lnk_clk_h
scan_shift.sdc      shift: case analysis, every port on scan_clk
flow.sdc            layout: all clocks on their trees, groups behind the muxes
==================  ================================================================

6.2 Clocks
----------

The five clocks are created on their ports in every mode. Setup uncertainty
is 3% of each period and hold uncertainty 8 ps. Derates are 5% early and late
on cells and nets, and 10% on the memories, which have a typical view only.

=========  ===========  =================  =================
Clock      Period (ps)  Setup uncertainty  Hold uncertainty
=========  ===========  =================  =================
fab_clk    1111         33.4               8
lnk_clk_f  1000         30                 8
lnk_clk_h  2000         60                 8
reg_clk    10000        300                8
scan_clk   10000        300                8
=========  ===========  =================  =================

6.3 Modes
---------

Case analysis on ``scan_mode`` stops at the select flip-flops of the clock
muxes and does not reach the trees. Each sign-off mode therefore holds the
enable of every mux source at the QN pin of its ``u_en<K>_s2`` flip-flop, which
is 1 exactly while source K drives the mux. Each tree then carries one clock.
The values are listed below.

==============  =========  =========  =========  =========  =========  =========  =========
Mode            core en0   core en1   reg en0    reg en1    link en0   link en1   link en2
==============  =========  =========  =========  =========  =========  =========  =========
func_full       1          0          1          0          1          0          0
func_half       1          0          1          0          0          1          0
scan_shift      0          1          0          1          0          0          1
==============  =========  =========  =========  =========  =========  =========  =========

``scan_mode`` and ``scan_en`` are held at 0 in the functional modes and at 1 in
shift. The flow's own constraints leave both free and put all sources on
their trees, with physically exclusive groups between the sources of each mux
(fab_clk and scan_clk, reg_clk and scan_clk, and lnk_clk_f, lnk_clk_h and
scan_clk), so one layout is built and repaired for every mode.

Because the sign-off modes hold every enable constant, they never time the
enables themselves. A switch analysis on the routed layout reads func_full
with the case analysis of the seven enables released, so every source runs
through its gate, and times each enable as a clock gating check at its gate
(setup before the source rises, hold after it falls). Each enable flip-flop
samples on the falling edge of its own source behind that source's tree, so
both checks hold by far (``make clock-mux-gating``).

6.4 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, through
``at_mean_arrival``. The budgets are listed below.

============================================  ==============  =====================
Ports                                         Clock           Input and output
============================================  ==============  =====================
req_valid, req_data, req_ready                fab_clk         500 ps
prb_valid, prb_hit, prb_txn_id                fab_clk         722.2 ps in (65%)
rel_valid, rel_issued, rel_txn_id             fab_clk         722.2 ps out (65%)
lnk_credit_*, lnk_hdr*, lnk_flit*,            lclk            500 ps at full rate,
lnk_rate_ack                                                  1000 ps at half (50%)
reg_req, reg_write, reg_addr, reg_wdata,      reg_clk         4000 ps
reg_ack, reg_rdata
scan_en, scan_out                             scan_clk        4000 ps
every data port in scan_shift                 scan_clk        4000 ps
============================================  ==============  =====================

The minimum delays are 0 throughout. In func_full and func_half, scan_in has
a zero input delay on scan_clk and only the crossing bound of section 6.5,
like the asynchronous inputs. Its tester budget of 4000 ps holds in
scan_shift.

6.5 Exceptions
--------------

Crossings and asynchronous inputs are bounded by ``set_max_delay
-ignore_clock_latency`` of 1000 ps, one period of the fastest clock that any
of them joins, with ``set_false_path -hold`` on the same paths. No crossing
is removed by clock groups or a full false path. Each exception is listed
below with its reason.

===========================  ==============================================  =====================================================
Exception                    Paths                                           Reason
===========================  ==============================================  =====================================================
Asynchronous inputs          from fab_rst_n, lnk_rst_n, reg_rst_n,           They reach only synchronizer first stages. A zero
                             lnk_rate_half, lnk_retrain, scan_mode           input delay on a clock of their side lets the bound
                                                                             hold them.
Synchronizer first stages    from fab_clk, lnk_clk_f, lnk_clk_h, reg_clk     Every first stage of ``mse_sync`` samples another
                             to ``*_sync/stage_q[0]``                        clock's register (Gray pointers, requests,
                                                                             acknowledges, resets). In shift these paths lie
                                                                             within scan_clk and are timed.
Clock-mux select stages      from the other sources to ``u_en<K>_s1/D``      The first select flip-flop of each source samples
                                                                             the other sources' enables and the rate select.
Register-port command        from ``u_regport/csr_write``, ``csr_addr``,     Held in reg_clk from the request's start until the
                             ``csr_wdata`` to fab_clk                        acknowledge, and read after the synchronized request.
Register-port read data      from ``u_csr/csr_rdata`` to reg_clk             Held in the core while its acknowledge crosses.
Speculative FIFO rows        from ``u_spec_fifo/rows_q`` to lclk             A row is read only after the synchronized write
                                                                             pointer has passed it.
Credit reserve               from ``u_throttle/thr_reserve`` to lclk         Held in the core while its request and acknowledge
                                                                             cross.
Scan lockup links            from the ``scan_lockup_*`` latches, in          The SI pin that the latch drives is not selected
                             func_full and func_half                         while scan_en is 0. Shift times the link on
                                                                             scan_clk.
Scan inputs                  from ``scan_in[*]``, in func_full and           scan_in reaches only the SI pin at the head of its
                             func_half                                       chain, which is not selected while scan_en is 0.
Exclusive groups (flow)      between the sources of each mux                 Sources that share a mux never drive it together.
===========================  ==============================================  =====================================================

Sign-off counts 49 exception lines over the three modes, all with a written
reason and none that matches no path (whole sign-off of run 15). They are the
14 lines of common.sdc, which every mode reads (seven bounds, each with its
hold cut, one pair of them inside the loop over the mux select stages), the
four lines of the scan links in each of func_full and func_half, and the
nine case analysis lines of each mode file, which section 6.3 gives. The
exclusive groups belong to the flow's constraints alone.

6.6 Port drivers and loads
--------------------------

Every port has a driving cell of strength 8 at most and every output a load,
chosen for the block that faces it. They are listed below and repeated in the
sign-off configuration.

===========================================  ====================  ========  ==============================================
Ports                                        Driver                Load      Reason
===========================================  ====================  ========  ==============================================
fab_clk, lnk_clk_f, lnk_clk_h                BUFx8_ASAP7_75t_R     -         the SoC and link clock trees end in strong
                                                                             buffers
reg_clk, scan_clk                            BUFx4_ASAP7_75t_R     -         100 MHz clocks of the controllers
West: req_*, prb_*, rel_*, fab_rst_n         BUFx4_ASAP7_75t_R     4 fF      the home agent abuts the west edge; a
                                                                             register and about 10 um of wire
East: lnk_*                                  BUFx6f_ASAP7_75t_R    6 fF      the link controller lies across a channel of
                                                                             about 20 um (0.17 fF/um) and a register
South: reg_*, scan_*, reg_rst_n              BUFx2_ASAP7_75t_R     3 fF      register and test controllers at 100 MHz
===========================================  ====================  ========  ==============================================

7. Flow
=======

The stages are those of OpenROAD-flow-scripts, run from the Makefile, and each
reruns only when the content of its inputs changes. Each leaves a DEF beside
its database. The targets are listed below.

==================  ======================================================================
Target              Result
==================  ======================================================================
synth               flat netlist at the slow corner, registers kept by name and polarity
floorplan           outline, macros, pins, taps and power grid
place               global placement, clock-mux roots
cts                 resizing, detailed placement, clock trees, repair against the tree
route, final, gds   routing, fill and final report, GDS
ci-flow             synth to place, then the placed-design and floorplan checks
timing              slow-corner timing of a stage in every sign-off mode
==================  ======================================================================

``make ci-flow`` fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or a supply pin on no net, and
``scripts/check_floorplan.py`` then holds the placed design to the outline,
utilization, keep-outs, pin sides, macro orientation and routing layers, and
to the eight scan chains once they are stitched. Each check is seen to fail
on a kept bad case (``make test-check-placed`` and ``make
test-check-floorplan``, with the inputs in ``tests/cases``).

8. Test
=======

8.1 Scan flip-flops
-------------------

Every flip-flop of the core, link and register trees is a scan flip-flop in
the layout. After the floorplan, ``flow/scan_swap.tcl`` rebuilds each
DFFHQNx1, x2 and x3 as the SDFH cell of the same size and threshold, under its
own name and with its own connections, because the two masters differ in
pins. Synthesis bars the scan cells, so the netlist that sign-off compares
with the RTL has none. The cells that stay plain are listed below.

=========================================  =======  ==============================================
Cells                                      Count    Reason
=========================================  =======  ==============================================
``mse_sync`` stages (``*_sync/stage_q*``)  118      reset and crossing synchronizers keep their
                                                    stages in shift and capture
Clock-mux select flip-flops (DFFLQN)       14       they switch the trees to scan_clk
=========================================  =======  ==============================================

SDFHx1 has only an inverting output, so each stage of a chain inverts, and a
chain of odd length returns its input inverted at scan_out.

8.2 Chains
----------

The eight chains are stitched by ``flow/scan_stitch.tcl`` after global
placement. The pins are placed with the floorplan, so the flow skips its
first placement without pins, and the stitch runs in the hook after the main
global placement, once the clock-mux roots have been moved. The scan
flip-flops are sorted from west to east and cut into eight slices of equal
count. Chain i takes scan_in[i] to scan_out[i], and the chains take the slices
in the order of their ports along the south edge. Within a slice the
flip-flops are grouped by tree (register, core, link), and each group is
traversed up its west half and down its east half in bands 2.16 um high, so
the chain leaves and returns at the south edge. The last element of each
chain drives its scan_out port through an AND2 with ``scan_en``
(``scan_out_gate_<i>``) and a BUFx2 beside the pin (``scan_out_buffer_<i>``),
which replace the tie cell that held the port low.
The port is therefore 0 outside shift, as in the RTL, and no functional
register reaches a port that is timed on scan_clk.

Once the clock trees are built, ``flow/scan_order.tcl`` reorders each run of
one tree within its chain, before hold repair. A shift link between two
leaves of a tree sees their skew, and in the layout of run 11, 2,102 of 7,676
such links took hold buffers, against 12 of 5,470 links within one leaf. The
flip-flops of each leaf are therefore kept together, the leaves follow the
mean position of their flip-flops in the stitched chain, and each leaf is
traversed from the nearest flip-flop onwards. The chains keep their
flip-flops, trees and lockup latches, and a chain never ends on a
synchronizer's first stage. The step rewrites ``scan/chains.json`` and the
chain lists, while the lengths and polarity in ``scan/chains.rpt`` stay as
they were.

The chains of run 15, the layout of record, are listed below. A chain of odd length
inverts.

=====  ======  ========  ====  =====  =======  ======================  ==========
Chain  Length  Register  Core  Link   Lockups  Lockup latches          Inverting
=====  ======  ========  ====  =====  =======  ======================  ==========
0      1655    46        1273  336    2        register to core,       yes
                                               core to link
1      1655    51        1558  46     2        register to core,       yes
                                               core to link
2      1655    0         1655  0      0                                yes
3      1654    0         1654  0      0                                no
4      1655    0         1655  0      0                                yes
5      1655    0         1655  0      0                                yes
6      1655    0         1655  0      0                                yes
7      1654    0         1654  0      0                                no
=====  ======  ========  ====  =====  =======  ======================  ==========

The stitch writes the chains to ``scan/chains.rpt`` (length, lockups and
polarity) and ``scan/chains.json`` (every chain in order) in the build
folder, and the floorplan check holds the chain count to eight and the
lengths to within one flip-flop of each other.

8.3 Lockup latches
------------------

In shift every tree runs on scan_clk, but the trees have different insertion
delays. Where a chain passes from one tree to another, a DLLx1 lockup latch
(``scan_lockup_<chain>_<n>``) is placed at the last flip-flop of the tree that
the chain leaves and clocked from that flip-flop's clock net, and it follows
that flip-flop when the chain is reordered after the tree. It is open
while that clock is low, so the next tree's first flip-flop takes the bit
half a cycle after it was launched, whatever the skew between the trees. The
four latches are listed under ``[[allow]]`` in the sign-off configuration.

8.4 scan_en tree
----------------

The SE pins are driven by a buffer tree built with the chains. Each BUFx2
leaf serves 24 flip-flops that follow each other on a chain, each BUFx4 trunk
serves 12 leaves, and one BUFx6f root a chain hangs on the output of the
port's input buffer, which also drives the SE pins of the 153 clock gates
and the eight scan_out gates.
The tree has 8 roots, 48 trunks and 552 leaves, each placed at the centre of
its loads, and timing repair sizes it later.

8.5 Constraints
---------------

The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so the shift
paths are timed and repaired for hold in every clock that reaches them. The
sign-off modes hold both by case analysis, as section 6.3 gives. The SI
setup and hold checks of SDFHx1 do not depend on SE, so with scan_en at 0 the
chains are still timed in the functional modes. Links within one clock are
timed as usual. The two kinds of link that join two clocks get the crossing
bound of section 6.5 with no hold check, and are listed below.

=============================  =============================================  ==========================================
Exception                      Paths                                          Reason
=============================  =============================================  ==========================================
Lockup crossings               from the ``scan_lockup_*`` latches, in         The SI pin that the latch drives is not
                               func_full and func_half                        selected while scan_en is 0. In shift all
                                                                              trees run on scan_clk.
Scan inputs                    from ``scan_in[*]``, in func_full and          scan_in reaches only the SI pin at the
                               func_half, with a zero input delay             head of its chain. Its budget holds in
                                                                              scan_shift.
=============================  =============================================  ==========================================

The lockup bound is set only when lockup latches exist. Sign-off takes a
lockup latch's output as the start of the link, so the bound names the
latches as its start rather than their outputs as a point passed through.
The flow's constraints, in which scan_clk shares the trees with the
functional clocks, bound the same links between functional clocks through
``scan_lockup_*/Q`` and leave the shift links to hold repair.
scan_out needs no exception, because its gate with ``scan_en`` holds it at 0
in the functional modes.

8.6 Shift simulation
--------------------

``make scan-sim`` simulates the final netlist with the platform's cell models
and without delays (``tests/scan_shift_tb.sv``). The platform models only
the RVT cells, so the LVT models are renamed copies made in the build
folder. The testbench runs every clock, sets ``scan_mode``, waits 8 scan_clk
cycles, sets ``scan_en`` and shifts a pseudo-random pattern of twice the
longest chain and 64 bits into all eight chains. Once a chain is full, each
bit at its scan_out is compared with the bit that entered one chain length
earlier, inverted on a chain of odd length. Lengths and polarity come from
``scan/chains.rpt``, so the simulation also proves the stitching record.

``make test-scan-sim`` must fail on two bad inputs, each on its own chain
only: one more flip-flop expected on chain 3 than was stitched, and the SI
pins of two neighbouring flip-flops of chain 5 exchanged in a copy of the
netlist (``scripts/scan_swap_inputs.py``). Test coverage and patterns are
outside this flow.

9. Hand-off views
=================

9.1 Views
---------

``make handoff`` collects the views of the routed and scanned block that
the integrators need, in ``handoff`` in the build folder. It reads the
flow's final results and never rebuilds them. The views are listed below.

==============  ===========================  ==========================================================
View            File                         Made by
==============  ===========================  ==========================================================
Layout          ``mse.gds``                  copy of the flow's final GDS
Abstract        ``mse.lef``                  ``write_abstract_lef -bloat_occupied_layers`` on the final
                                             database
Timing          ``lib/mse_<mode>_<corner>``  ``write_timing_model``, one session for each mode and corner
                ``.lib``
Netlist         ``mse.v``                    copy of the final netlist
Parasitics      ``mse.spef``                 copy of the flow's extracted SPEF
Constraints     ``sdc/mse_<mode>.sdc``       ``flow/handoff_sdc.tcl``, one session for each of func_full,
                                             func_half and scan_shift
==============  ===========================  ==========================================================

Each hand-off SDC stands alone. It is written in a timing session at SS on
the final netlist and SPEF, which reads the mode's sign-off constraints and
writes every command back with the sourced files in place, their comments
kept, and loops, variables and queries resolved. The port budgets, which
count from the mean clock arrival at the registers, become numbers: each
input and output delay adds the early or late arrival of the register
nearest that mean, which the file's header names with the layout it came
from. The figures are those of SS, so at FF the resolved budgets are
pessimistic for hold at the outputs, as the header states.

9.2 Abstract
------------

The abstract is 137.808 um by 217.890 um and holds the 439 signal pins on M4
(west and east edges) and M5 (south edge), and VDD and VSS as the M9 straps.
Every layer from M1 to M9 is blocked over the whole outline, so the top
routes nothing across the block and reaches its pins at the edges. Every pin
shape lies inside the die.

9.3 Timing views
----------------

There are nine timing views, one for each mode at the SS, TT and FF corners.
Each is written in a session of its own, which reads the corner's LVT and
RVT cell views, the typical views of the memories, the final database, the
mode's hand-off SDC and the SPEF, with the clocks propagated through the
built trees. With several corners loaded, the fast view would take the slow
corner's clock-to-output. The SDC is read without its ``set_driving_cell``
lines (``model_sdc``), to avoid counting the clock port's driving cell into
every arc. The integrator sets the drivers at the top.

The clock-to-output of req_ready in each view is given below, in ps, for the
first entry of its table, on the layout of run 15.

==========  =======  =======  =======
Mode        SS       TT       FF
==========  =======  =======  =======
func_full   456.44   319.60   243.52
func_half   456.44   319.60   243.52
scan_shift  519.02   370.33   287.31
==========  =======  =======  =======

The model writer leaves out exceptions with ``-through`` or ``-to``, as it
warns. The crossing bounds into the synchronizer first stages are therefore
not in the views, which can make them tighter than the block. In func_full
and func_half the scan_out pins have no arc, because their gates with
``scan_en`` hold them at 0.

9.4 Checks
----------

``make handoff`` ends with ``make handoff-check``. A fresh session reads the
technology LEF, the abstract and all nine timing views, and fails on any of
the following:

* a netlist port bit without a pin of the same name and direction in the
  abstract or in a timing view, or a pin that is no port;
* supply pins other than VDD and VSS in the abstract;
* a mode whose clock-to-output of req_ready does not fall from SS to TT to FF.

Each hand-off SDC is then read alone in a fresh session on the hand-off
netlist and SPEF, and fails on a ``source`` command, a query or exception
list that matches nothing, any warning of ``check_setup``, or an
unconstrained path from or to a data port. The GDS must have exactly one top
cell (mse), and the copies of the GDS, netlist and SPEF must equal their
sources byte for byte. ``make test-handoff-check`` must fail on six bad
copies: an abstract without the pin req_ready, a func_half view at SS whose
reg_ack is renamed, a func_full view at SS relabelled as FF, a func_full SDC
without the release budget, a func_half SDC that names a select flip-flop
the netlist lacks, and the sign-off scan_shift SDC, which sources other
files.

``make handoff-compare`` times one arc of each interface in each mode at SS
and FF three ways: the view alone, the flat netlist with the hand-off SDC,
and the view with the mode's derates and uncertainty as a top would time it.
The run record of the hand-off views holds the table. The abstract was not
compared with the GDS, and the SPEF and netlist were not read together at a
top.

10. ECO of release 1.1
======================

10.1 Method
-----------

Release 1.1 adds the rate-rule flag in ``STATUS[1]`` and revision 0x02 of ID,
as the design specification gives in sections Rate switch and Configuration
and status registers. The RTL and the layout scripts of release 1.0 stay as
they are, so that make still rebuilds the 1.0 database byte for byte.
Release 1.1 is therefore made as an ECO on that database rather than by a
new run of the flow. Its RTL change is ``eco/rtl.patch``, which is applied to
a copy of the sources in the build folder, together with the bench patch
``eco/tb.patch``. ``eco/design.json`` names that copy. The targets are listed
below.

==========  ===============================================================
Target      Result
==========  ===============================================================
eco-src     ``build/eco/src``, a copy of rtl/ and tb/ with both patches
eco-bench   the bench on the patched copy, breach phases included
eco-synth   synthesized netlist of the patched RTL in ``build/eco/synth``
eco-layout  the ECO on the routed 1.0 database, after ``final``
eco-final   final report, DEF, netlist and SPEF of the flow variant eco
eco-gds     GDS of the flow variant eco
eco-timing  worst setup and hold of each mode at SS, TT and FF, before and
            after the ECO, from the flow's extracted parasitics
==========  ===============================================================

``make signoff`` builds the ECO beside the 1.0 sign-off and signs it off
with the release 1.1 configuration, whose goals allow 28 cells added, none
removed, resized or moved, and at most 60 nets rerouted.

10.2 Synthesis for the proof
----------------------------

``make eco-synth`` synthesizes the patched copy with the script and settings
of release 1.0. Its netlist is not laid out. It is the reference of the
equivalence proof of release 1.1, which proves the final netlist of the ECO
equal to it register by register, with each register's clock, edge and
reset. The two new flip-flops of the layout therefore take the names that
synthesis gives them, ``u_rate/retrain_seen_q$_DFF_P_`` and
``u_csr/rate_broken_q$_DFFE_PP_``, and every other register keeps its 1.0
name.

10.3 Netlist change
-------------------

The ECO adds 26 gates and 2 flip-flops, and removes or resizes no cell. All
28 are RVT cells (``_ASAP7_75t_R``). Every flip-flop in the block has only
an inverting output (QN), so the gates read the inverted outputs of the
registers and invert them again where the function needs it. Apart from the
old D nets of two read data bits, described after the table, the gates take
their inputs only from flip-flops, which the script finds by the names that
synthesis keeps. The access and address decode of the CSR unit are
therefore built again rather than tapped. The new cells are listed below,
with the existing flip-flops whose QN each one reads.

=================================  ========  ====================================  ====================================
Cell                               Master    Function                              Flip-flops read (QN)
=================================  ========  ====================================  ====================================
eco_rate_seen_inv                  INVx1     synchronized retrain                  ``u_rate/u_retrain_sync/stage_q[1]``
``u_rate/retrain_seen_q$_DFF_P_``  DFFHQNx1  ``retrain_seen_q``                    none
eco_rate_select_xor                XOR2x1    select differs from applied rate      ``u_rate/rate_half_sel``,
                                                                                   ``u_rate/rate_applied``
eco_rate_seen_xor                  XOR2x1    rate seen differs from select         ``u_rate/u_rate_sync/stage_q[1]``,
                                                                                   ``u_rate/rate_half_sel``
eco_rate_other_xor                 XOR2x1    applied rate differs from rate seen   ``u_rate/rate_applied``,
                                                                                   ``u_rate/u_rate_sync/stage_q[1]``
eco_rate_fell                      NOR2x1    retrain fell                          none (new ``retrain_seen_q``)
eco_rate_early                     AND2x2    ``early_end``                         none
eco_rate_breach                    AO21x1    ``change_in_switch`` or               none
                                             ``early_end``
eco_rate_broken                    AND2x2    ``rate_broken``, low in link reset    ``u_core_link_rst_sync/stage_q[1]``
eco_csr_request_inv                INVx1     synchronized request                  ``u_csr/u_req_sync/stage_q[1]``
eco_csr_access                     AND3x1    access                                ``u_csr/csr_ack``,
                                                                                   ``u_core_rst_sync/stage_q[1]``
eco_csr_read_load                  AND2x2    read access                           ``u_regport/csr_write``
eco_csr_write_inv                  INVx1     write command                         ``u_regport/csr_write``
eco_csr_word_low                   AND5x1    address bits 2, 3, 5, 6 and 7 clear   ``u_regport/csr_addr`` bits 2, 3,
                                                                                   5, 6 and 7
eco_csr_word_high                  AND4x1    address bits 8 to 11 clear            ``u_regport/csr_addr`` bits 8 to 11
eco_csr_word_id                    AND3x1    word 0 (ID)                           ``u_regport/csr_addr[4]``
eco_csr_address_inv                INVx1     address bit 4                         ``u_regport/csr_addr[4]``
eco_csr_word_status                AND3x1    word 4 (STATUS)                       none
eco_csr_write_status               AND3x1    write to STATUS                       none
``u_csr/rate_broken_q$_DFFE_PP_``  DFFHQNx1  ``rate_broken_q``                     none
eco_csr_flag_kept                  NOR2x1    flag set and no write to STATUS       none (new ``rate_broken_q``)
eco_csr_flag_next                  OA21x2    next flag, clear in core reset        ``u_core_rst_sync/stage_q[1]``
eco_csr_flag_inv                   INVx1     flag                                  none (new ``rate_broken_q``)
eco_csr_read_1_set                 AO21x1    bit 1 set for STATUS with the flag,   none
                                             and for ID
eco_csr_read_1_load                AND2x2    bit 1 set on a read                   none
eco_csr_read_1                     OR2x2     next ``csr_rdata[1]``                 none
eco_csr_read_0_keep                NAND2x1   no read of ID                         none
eco_csr_read_0                     AND2x2    next ``csr_rdata[0]``                 none
=================================  ========  ====================================  ====================================

The D pins of ``u_csr/csr_rdata[0]`` and ``csr_rdata[1]`` move to the outputs
of eco_csr_read_0 and eco_csr_read_1. The other input of each is the net that
drove the D pin in release 1.0, which keeps its driver. A read of ID thus
clears bit 0 and sets bit 1, which gives revision 0x02, and a read of STATUS
sets bit 1 while the flag is set.

10.4 Placement
--------------

Each new cell is placed into the fill nearest the centroid of the pins that
it shares with placed cells. It takes a run of fill and empty sites, in a row
within 40 rows of the centroid, that holds the cell with 3 sites of fill to
spare on either side. A first try with abutted new cells left 56 shorts in
the dense register logic, where the new pins outnumbered the free tracks, so
no new cell abuts another or an existing cell. A cell with no placed
neighbour waits until one of its new neighbours has a place, so the
flip-flops follow their gates. The fill under each new cell and its margin
is removed, and the gaps are filled again after detailed routing with
FILLERxp5, FILLER and DECAPx1, x2, x4, x6 and x10 cells, in LVT and RVT.
No cell of the start database moves.

10.5 Routing
------------

The global router is put in incremental mode before the first edit, with the
layers and the layer adjustment of the flow (0.25 on M2 to M7, clock nets on
M4 to M7), so that it follows each change. Once the cells are placed, the
wires of the 51 touched nets are destroyed and the incremental global route
ends by routing them again. The touched nets are listed below.

=============================================================  =====
Nets                                                           Count
=============================================================  =====
new nets of the ECO                                            28
QN nets of the flip-flops read                                 19
clock leaf nets of the new flip-flops                          2
nets that drove the D pins of ``csr_rdata[0]`` and ``[1]``     2
=============================================================  =====

Detailed routing on M2 to M7 then ends with 0 violations, and the antenna
check finds 0 violations. The script stops when a touched net with more
than one pin has no wire. It does not count the route and antenna
violations itself, which the routing and antenna checks of the release 1.1
sign-off do.

10.6 Clock
----------

The two new flip-flops hang on the leaf nets of their neighbours.
``u_rate/retrain_seen_q`` is on the leaf of
``u_rate/u_retrain_sync/stage_q[1]``, and ``u_csr/rate_broken_q`` on the leaf
of ``u_csr/csr_rdata[1]``. Both are ungated leaves of the core tree, as the
RTL clocks both registers from the core clock. The tree gains two
sinks and no buffer. The frozen check of the release 1.1 sign-off therefore
keeps the ports, pins, pin order, outline and placement of release 1.0, but
not the clock tree.

10.7 Scan
---------

The two new flip-flops are plain DFFHQNx1 cells and stay off the eight
chains. The chain lengths and order of release 1.0 are therefore unchanged,
and the shift simulation of section 8.6 applies to release 1.1 as it is,
which is why they are not stitched. The cost is two more flip-flops that
scan capture can neither control nor observe, 134 in all with the 132 of
section 8.1, and the function of the two is tested by the breach phases of
the rate_switch run instead.

10.8 Files
----------

The ECO database is written as the fill stage of the flow variant eco, and
the flow's later stages then read it as they read the 1.0 fill stage. The
files written are listed below. The layout files lie in the results folder
of the variant eco, and the reports of the ECO step in ``build/eco/layout``.

=======================================  ============  ==========================================
File                                     Target        Contents
=======================================  ============  ==========================================
``6_1_fill.odb``                         eco-layout    ECO database
``6_1_fill.sdc``, ``5_route.sdc``        eco-layout    constraints of release 1.0, copied
``congestion.rpt``, ``route_drc.rpt``,   eco-layout    global route congestion, detailed route
``antenna.rpt``                                        and antenna violations
``6_final.odb`` and final report         eco-final     the flow's final stage
``6_final.def``                          eco-final     DEF of the final database
``6_final.v``                            eco-final     final netlist
``6_final.spef``                         eco-final     extracted parasitics
``6_final.gds``                          eco-gds       layout
=======================================  ============  ==========================================

The worst setup and hold before and after the ECO, which ``make eco-timing``
tables, and the run times are given in the run record ECO of release 1.1.

11. The 1 GHz grade
===================

11.1 Sources and constraints
----------------------------

The 1 GHz grade has the RTL of release 1.1 with 76 pending entries and ID
revision 0x03. Its change is ``grade/rtl.patch``, which make applies after
both patches of release 1.1 to a copy of its own, so that ``rtl/`` and
``eco/`` stay as they are. ``design_1g.json`` names that copy, the grade's
flow settings and constraints, and states the entry count and the ID to the
bench.

The grade's constraints are the files of section 6 with the ``fab_clk``
period as the one input. ``scripts/sdc_period.py`` writes the copies into the
grade's build folder and changes exactly five figures: the period, the setup
uncertainty of 3%, the crossing bound (one period of the fastest clock that a
crossing joins, 1000 ps for both) and the probe and release budgets of 65%.
Each figure must stand where it is expected and agree with the release's
period, so a hand-edited file is not carried over unseen. The sign-off
configurations name their constraint folder as the variable
``constraints``, which is ``build/grade_flow/constraints`` for the grade.

11.2 Floorplan and pins
-----------------------

The grade's flow (``flow/grade.mk``, ``flow/config_1g.mk``) runs the stages
of section 7 in ``build/grade_flow`` at 8 threads. The plan is that of
release 1.0 made on its core, so macros, channels and keep-outs stand where
1.0 has them. The release flow places the pins a second time at placement,
where they move towards their cells, so the grade's floorplan places every
signal pin at the place, layer and size of the placed 1.0 layout, and
placement keeps pins placed that way.

The floorplan reads the constraints again after the scan swap, because the
swap rebuilds every flip-flop and the timer drops each exception that named
a pin of the old instances. The placement repair reads them again once the
chains have brought their lockup latches. The release flows keep the drop,
so that both releases rebuild byte for byte.

11.3 Tracker loops
------------------

Both read-modify-write loops of the tracker compare the request with all four
ways, and the ways' read registers sit in the two channels that the macros
face. The write-back registers of both loops and the registered way choice
are therefore placed in a region of the lower tracker row between the
counter macros of ways 1 and 2, halfway between the channels and under the
tag macros (``flow/tracker_region.tcl``, 99 flip-flops). The region is
inclusive, so other cells may share it, and the loops' logic follows its
registers by wire length.

11.4 Targets
------------

The targets of the grade are listed below.

=====================  ===============================================================
Target                 Result
=====================  ===============================================================
grade-src              ``build/grade/src``, rtl/ and tb/ with the three patches
grade-sdc              the constraints at a ``fab_clk`` period of 1000 ps
grade-synth            the grade's netlist synthesized for 1.000 ns
grade-floorplan        floorplan, scan swap and tracker region on the 1.0 core and pins
grade-place to         each stage of the flow, with its database and DEF
grade-gds
grade-layout           the GDS, the exception count and the plan check
grade-timing           SS timing of a stage in every mode, by path class
grade-check            the placed-design checks of CI on the grade
grade-plan-check       die, rows, pins and macros against the final DEF of 1.0
grade-exceptions       exception commands of each stage's constraints
grade-function         sign-off's lock, design and bench checks of the grade
grade-owncheck         every own check on the grade's layout, sources and constraints
grade-handoff          the grade's hand-off views, their checks and timing comparison
=====================  ===============================================================

12. Spare cells of the 1 GHz grade
==================================

12.1 Flow
---------

Release 1.3 is the layout of the 1 GHz grade with spare cells, so that a
small logic change can later be made in metal and via layers alone. The
function, the sources and the constraints are those of release 1.2. The
spares are inserted after the clock tree and its hold repair, where the
placement is legal, as the first stage of a flow of its own
(``flow/spare.mk``, ``flow/config_spare.mk``) in ``build/spare_flow``. The
stage starts from a copy of the grade's tree database and constraints,
writes a database with the spares, and routing, fill and GDS follow at the
grade's settings and 8 threads. The grade's own variant is not touched, so
it still builds the layout of release 1.2.

Two earlier places do not work. The grade's tree stage runs the chain
ordering, which destroys every buffer or inverter whose output drives
nothing, and a dont_touch flip-flop stops the tree builder. A spare stage
inside the grade's variant would make the stage stamps read a database that
already holds spares on a second run.

=================  ==============================================================
Target             Result
=================  ==============================================================
spare-cells        the plan (``scripts/spare_plan.py``) and the placed spares
                   (``flow/spare_cells.tcl``) on a copy of the grade's tree database
spare-route to     each later stage of the flow, with its database and DEF
spare-gds
spare-layout       the GDS, the exception count and the plan check against 1.0
spare-check        the spares of the final DEF and netlist against the plan
spare-owncheck     every own check of the grade on the spare layout, the spare
                   check and its bad inputs, and the 1.2 DEF against its release
spare-handoff      the hand-off views of release 1.3, their checks and timing comparison
=================  ==============================================================

12.2 Mix
--------

The spares are cells that the flow allows and the grade's netlist uses, in
RVT as most of its logic, with the tie cells in the LVT of the flow's own
ties. The mix of a full cluster is given below, with the change that each
type serves.

=============  =====  ======================  ==================================================
Type           Count  Cell                    Use
=============  =====  ======================  ==================================================
NAND2, NOR2    2, 2   NAND2x1, NOR2x1         a missed or extra term in a decode
INV            2, 1   INVx1, INVx4            an inverted condition; the x4 for a longer net
BUF            1, 1   BUFx2, BUFx4            a split load or a hold fix
AOI21, OAI21   1, 1   AOI21x1, OAI21x1        an enable or a set term on a next-state input
AOI22, OAI22   1, 1   AOI22x1, OAI22x1        a two-way select
AND2, OR2      1, 1   AND2x2, OR2x2           an extra enable, a term in a sticky flag
XOR2, XNOR2    1, 1   XOR2x2, XNOR2x2         a counter bit, a compare or a parity bit
Scan flop      2      SDFHx1                  a register bit, an extra pipeline stage
Flop           1      DFFHQNx1                a register outside the chains
Falling flop   1      DFFLQNx1                a register on the falling edge, as the clock muxes use
TIELO, TIEHI   2, 1   TIELOx1, TIEHIx1        the ties of the cluster's inputs, and constants
=============  =====  ======================  ==================================================

A full cluster holds 24 cells. A core-set cluster holds one NAND2, NOR2,
INVx1, BUFx2, AOI21, OAI21, XOR2 and SDFHx1, a TIELO and a TIEHI, 10 cells.
The RTL has no asynchronous reset, so no spare flip-flop has one.

12.3 Clusters
-------------

Full clusters stand on a staggered grid over the open standard-cell area:
rows 22 um apart and points 44 um apart, offset by 22 um from row to row,
so no point of that area is more than 22 um (Manhattan) from a grid point,
and 8 um of the 30 um reach are left for the spread of a cluster's cells.
A grid point that falls in a macro, its halo or a macro channel moves along
its row to the nearest open point within 11 um, or is dropped. One more full
cluster stands at the registers of each block where small changes are most
likely: the register port, the status and configuration registers, the
throttle, the link issue and credit logic, the issue arbitration and the
three clock muxes. The pending-table control is served by the grid point 4.5
um from its registers' centre.

Every macro channel that holds registers gets a core-set cluster at the
median height of its registers, the pocket of the tracker loop region
included, whose spares join the region's group. Core-set clusters are then
added, each where it covers most registers, until every register is within
25 um of a cluster; three of them stand in channels (second) and eight at
the core's edges and beside macros (reach). A cluster's domain is that of
most of the 24 registers nearest its point. The plan gives the
clusters below (``build/spare_flow/spares/clusters.rst``, written by
``scripts/spare_plan.py`` from the grade's tree DEF).

=======  ====  ============  =======  ==================================  =====
Cluster  Kind  Point (um)    Domain   Place                               Cells
=======  ====  ============  =======  ==================================  =====
c00      full  13.2, 13.2    fab_clk  grid row 0                          24
c01      full  57.2, 13.2    fab_clk  grid row 0                          24
c02      full  101.2, 13.2   fab_clk  grid row 0                          24
c03      full  35.2, 35.2    fab_clk  grid row 1                          24
c04      full  79.2, 35.2    fab_clk  grid row 1                          24
c05      full  123.2, 35.2   fab_clk  grid row 1                          24
c06      full  13.2, 57.2    fab_clk  grid row 2                          24
c07      full  57.2, 57.2    fab_clk  grid row 2                          24
c08      full  101.2, 57.2   fab_clk  grid row 2                          24
c09      full  35.2, 79.2    fab_clk  grid row 3                          24
c10      full  79.2, 79.2    fab_clk  grid row 3                          24
c11      full  123.2, 79.2   fab_clk  grid row 3                          24
c12      full  13.2, 101.2   fab_clk  grid row 4                          24
c13      full  50.2, 101.2   fab_clk  grid row 4                          24
c14      full  101.2, 101.2  fab_clk  grid row 4                          24
c15      full  35.2, 123.2   fab_clk  grid row 5                          24
c16      full  79.2, 123.2   fab_clk  grid row 5                          24
c17      full  123.2, 123.2  fab_clk  grid row 5                          24
c18      full  106.7, 189.2  fab_clk  grid row 8                          24
c19      full  123.2, 211.2  fab_clk  grid row 9                          24
c20      full  119.7, 4.7    reg_clk  register port                       24
c21      full  115.7, 13.9   fab_clk  status and configuration registers  24
c22      full  129.2, 21.2   fab_clk  throttle                            24
c23      full  129.1, 58.7   lclk     link issue and credits              24
c24      full  82.0, 14.4    fab_clk  issue arbitration                   24
c25      full  35.7, 109.5   fab_clk  core clock mux                      24
c26      full  126.4, 51.2   lclk     link clock mux                      24
c27      full  107.7, 12.0   fab_clk  register clock mux                  24
c28      core  22.7, 152.8   fab_clk  channel ctr 0 to ctr 1              10
c29      core  51.7, 168.2   fab_clk  channel ctr 1 to ctr 2              10
c30      core  76.6, 145.1   fab_clk  channel ctr 2 to ctr 3              10
c31      core  97.3, 145.7   fab_clk  channel ctr 3 to hist 0             10
c32      core  118.7, 159.7  fab_clk  channel hist 0 to hist 1            10
c33      core  26.9, 190.5   fab_clk  channel tag 0 to tag 1              10
c34      core  76.6, 191.8   fab_clk  channel tag 2 to tag 3              10
c35      core  125.2, 178.9  fab_clk  reach                               10
c36      core  7.4, 127.0    fab_clk  reach                               10
c37      core  128.4, 100.6  fab_clk  reach                               10
c38      core  9.1, 78.7     fab_clk  reach                               10
c39      core  3.8, 32.5     fab_clk  reach                               10
c40      core  80.0, 167.0   fab_clk  channel, second                     10
c41      core  32.1, 4.7     fab_clk  reach                               10
c42      core  66.0, 91.9    fab_clk  reach                               10
c43      core  31.0, 212.9   fab_clk  channel, second                     10
c44      core  57.5, 126.8   fab_clk  reach                               10
c45      core  81.5, 213.7   fab_clk  channel, second                     10
=======  ====  ============  =======  ==================================  =====

12.4 Connection and placement
-----------------------------

Every spare input is tied to a tie cell of its cluster: NAND, AND, AOI,
INV, BUF and XOR inputs and every flip-flop pin (clock, data, scan enable
and scan input) low, NOR, OR, OAI and XNOR inputs high. Neither the
constraints nor the kit's Liberty set a fanout limit, and the flow gives
each functional tie load a tie cell of its own, so each spare tie cell
drives at most 16 inputs of its own cluster. Every spare output is left
unconnected. No spare is a clock-tree sink, a chain member or a load of a
functional net. Names carry the prefix ``spare_``, then the cluster, the
type and an index (``spare_c07_nand2_0``), and a tie net is named for its
level (``spare_c07_tielo_0`` drives ``spare_c07_low_0``), since a net and a
cell of one name stop the netlist readers of sign-off.

``flow/spare_cells.tcl`` places each cell, widest first, at the free run of
sites nearest its cluster's point, found from the rows and every placed
cell, placement blockage and region of the database, with one free site on
each side. The farthest cell stands 3.3 um from its point. The spares and
their tie nets are dont_touch, so that no later repair sizes or removes
them. ``check_placement`` must pass before the database is written.

12.5 Checks
-----------

``make spare-check`` (``scripts/check_spares.py``) reads the final DEF and
netlist with the plan. It counts the spares by type and cluster, holds every
input to a tie net of its cluster within the fanout limit and every output
unconnected, finds no spare on a clock net or in a chain, holds the spare
count to 1 to 2% of the other placed cells and requires full clusters in
both clock domains. It then measures, for every register, the Manhattan
distance between cell centres to the nearest spare of each core-set type
(at most 30 um) and to the nearest full cluster, as a table by region. It
fails on a copy of the final layout with cluster c10 removed and the output
of ``spare_c05_nand2_0`` on a functional net (``make test-spare-check``), and
on a small kept case that CI runs (``make test-spare-check-case``).

The clock-tree check and the hand-off SDC check leave out the spare prefix,
because the tied spare flip-flops are unclocked registers. A ``check_setup``
warning passes only when every pin that it lists is on a spare cell. Both
fail on kept cases with an unclocked flip-flop that is not a spare (``make
test-owncheck``, ``make test-handoff-sdc-spares``), and the hand-off check
fails on the 1.3 netlist with one spare flip-flop renamed out of the prefix
(``make test-handoff-spares``).

12.6 Metal-only change with a spare
-----------------------------------

A spare is taken into use on a copy of the routed database of the release
to be changed, in a flow variant of its own, and the cells of the base
layers stay where they are. Section 13 gives the first such change, on
release 1.3.

1. Choose the spares of the nearest cluster from the list of placed spares
   (``build/repair_flow/spare/spares/placed.tsv`` for release 1.5).
   Clear dont_touch on each spare and tie net that the change touches, and
   set it again after the edit.
2. Disconnect the spare's used inputs from the tie net (``dbITerm disconnect``)
   and connect them, and its output, to the functional nets. Take each
   input from the nearest leaf net that carries the signal, never from a
   trunk such as a reset synchronizer's output. Unused inputs stay tied. A
   spare flip-flop's clock pin goes to the leaf net of its neighbours.
3. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``)
   between ``global_route -start_incremental`` and ``-end_incremental``.
4. Make every other signal net special for the detailed route
   (``dbNet setSpecial``) and regular again after it. The router reads a
   special net's wires as fixed shapes, so its repair passes cannot move
   the wires of neighbouring nets or of the clock tree, as they did in the
   1.1 ECO. If violations remain, free only the nets with wires in a small
   window around them, on layers that the change already alters, and route
   again.
5. List the altered layers from a DEF comparison with 1.3
   (``scripts/def_wire_diff.py``). The change's sign-off configuration
   carries a ``[frozen]`` table with the 1.3 final DEF as start,
   ``base_layers`` kept and every unaltered layer listed, and goals of no
   cell added, removed, moved or resized. A used spare flip-flop needs
   ``clock_tree`` dropped or an ``except`` entry with its reason.
6. Write the list of used spares with their connections, for the spare
   check (``--used``).

12.7 Results
------------

The run record ``runs/spare_layout.rst`` gives release 1.2 against 1.3 and
the reach table, and ``runs/release.rst`` the release run.

13. Release 1.4: a change in metal
==================================

Release 1.4 is release 1.3 with ``CONTROL`` resetting to 0x4, so that
speculation is off until software enables it, and ``ID`` 0x4D534504. The
change is made with five spare gates of cluster c21, beside the status and
configuration registers, in metal and via layers alone. The RTL and bench
changes are patches of their own (``eco/metal/rtl.patch`` and
``eco/metal/tb.patch``), applied after the grade's to a copy
(``make metal-src``).

13.1 Flow
---------

The flow runs in ``build/metal_flow`` at 8 threads and never writes the
folders of 1.2 or 1.3. Release 1.5 is laid out anew and does not need the
change, so its targets other than ``make metal-src`` and ``make
metal-bench`` stand in ``flow/metal_layout.mk``, which the build no longer
includes. They run as part of ``flow/metal.mk`` at commit a1a796c (tag
v1.4).

=========================  ======================================================
Target                     Step
=========================  ======================================================
``make metal-synth``       1.4 sources synthesized at 1.000 ns, for the
                           equivalence proof
``make metal-eco``         ``eco/metal/layout.tcl`` on a copy of the 1.3 final
                           database, written as the fill stage of variant
                           ``metal``, with the list of used spares
``make metal-final``       final report, SPEF and DEF of the variant
``make metal-gds``         GDS
``make metal-timing``      worst slacks of each mode and corner before and after,
                           and the slack at the four changed register inputs
``make metal-wire-diff``   rerouted nets and altered layers against 1.3
``make metal-masks``       per-layer XOR of the flattened GDS against 1.3
``make metal-owncheck``    the grade's own checks on the 1.4 layout, the spare
                           check with the used list, and the release DEFs of 1.2
                           and 1.3
``make metal-handoff``     views of release 1.4 and their checks
=========================  ======================================================

13.2 Logic
----------

The script finds each gate by query from its register, checks its cell
type, and traces each input net back through buffers and inverters to the
register that drives it, with the parity of the inversions, before it
changes anything. The table lists the spares and what each term does.

=====================  ==========================================  =============================================
Spare                  Term                                        Inputs
=====================  ==========================================  =============================================
``spare_c21_nor2_0``   ``CONTROL[0]`` data: wdata[0], not reset    write data after its hold buffers, reset input
                                                                   of the ``CONTROL`` select gate
``spare_c21_and2_0``   address bits 3 and 2 zero                   ``csr_addr[2]`` and ``csr_addr[3]`` outputs
``spare_c21_aoi21_0``  read load of a word other than ``ID``       address bits 11 to 4 zero (an existing gate),
                                                                   bits 3 and 2 zero, inverted read load
``spare_c21_nor2_1``   read load of ``ID``                         inverted read load, the term above
``spare_c21_or2_0``    read data bit 2: old next value or ``ID``   the old D net of ``csr_rdata[2]``, the term
                       load                                        above
=====================  ==========================================  =============================================

``CONTROL[0]`` loads on a write of ``CONTROL`` or the core reset. The data
gate of 1.3 gives wdata[0] or reset. Its two pins move to the NOR2, which
gives wdata[0] and not reset, so the bit resets to 0. The read data gates of
bits 0 and 1 take the load of a word other than ``ID`` in place of the read
load, so a read of ``ID`` clears both bits, and bit 2 is set on a read of
``ID``. Every input is a leaf net: the reset net has 15 pins after the
change, against the 13,000 registers of the reset synchronizer's output.

13.3 Routing
------------

The 17 nets whose pins changed are routed with every other net held as a
fixed shape (section 12.6, step 4): 5 new nets, 9 nets that gain or lose a
pin and the 3 tie nets that the used inputs leave. The router ended with no
violation, so no neighbour was freed. One note of the router says that the
double spacing of a clock net's non-default rule is not kept at one place
beside a new wire; the kit's rules are met there, and the design rule check
of sign-off passes. The new wires lie on M2 to M5, and their vias to the
pins draw on M1, so M1 to M5 and V1 to V4 are altered; V5 and above, and
V0, are listed as frozen.

13.4 Results
------------

The run record ``runs/metal_layout.rst`` gives the timing of the changed
paths, the rerouted nets and the masks, and ``runs/release.rst`` the release
run.

14. Release 1.5: four repairs, laid out again
=============================================

Release 1.5 is release 1.4 with four repairs of its RTL (design
specification, section 11). The changes reach many registers of the
tracker, the issue unit and the pending table, so the release has a layout
of its own, made by the grade's flow and the spare flow on the outline, pins,
power grid and floorplan of release 1.0, and is signed off as ``mse_1g``.

14.1 Sources and flow
---------------------

The sources are those of release 1.4 with ``repair/rtl.patch``, and the
bench is the 1.4 bench with ``tb/passed_over.patch`` and
``repair/tb.patch`` (``make repair-src``). The copy is written beside the
old one and replaces it only when it differs, so the layout's targets, which
make the copy first, never change the sources under a running sign-off. The
constraints are the release files with ``repair/constraints.patch``, which
gives the two held words that are no longer reset (``csr_rdata`` and
``thr_reserve``) their true reasons, at the grade's period (``make
repair-sdc``).

The targets below run the grade's and the spare flow's stages with their
folders, sources and constraints pointed at ``build/repair_flow``, at 8
threads, so the folders of releases 1.2 and 1.3 are never written and both
still build as released.

===========================  ====================================================
Target                       Step
===========================  ====================================================
``make repair-synth``        1.5 sources synthesized at 1.000 ns
``make repair-place``        floorplan of 1.0 with its pins, placement, chains
``make repair-cts``          clock trees and repair
``make repair-spares``       spare plan from the tree's placement, and the spares
``make repair-gds``          routing, final report and GDS
``make repair-layout``       the above, with the exception and plan checks
``make repair-owncheck``     the grade's own checks and the spare check on 1.5
``make repair-handoff``      views of release 1.5 and their checks
``make repair-signoff-run``  sign-off of ``signoff/mse_1g.toml``
===========================  ====================================================

14.2 Spare cells
----------------

The spare plan is made again from the placement of release 1.5, by the rules
of section 12. It gives 872 spare cells in 48 clusters (28 full clusters and
20 of the core set), 1.36% of the other placed cells, and every register is
within 25.6 um of a spare of each core-set type (30 um asked). The list of
placed spares is ``build/repair_flow/spare/spares/placed.tsv``.

