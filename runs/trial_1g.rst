.. ==============================================================================
.. trial_1g.rst: run record of the 1 GHz placement trial
.. ==============================================================================

================================================
Run record: 1 GHz trial through global placement
================================================

1. What was run
===============

The targets and scripts named here are those of the commits given. After
commit f5dd2c1 the grade's own flow (``flow/grade.mk``, record Layout and
sign-off of the 1 GHz grade) replaced ``flow/trial.mk``, its SLVT swap and
its timing script, which became ``flow/class_timing.tcl``.

The function of release 1.1 was synthesized at a fab_clk period of 1.000 ns
and placed on the floorplan and outline of release 1.0, to show where the
1 GHz speed grade starts. Nothing of this run is released. The sources are
rtl/ with the ECO patch, in a copy of their own that a copy of the 1 GHz
design file names. The constraints are copies of those of the releases with
fab_clk at 1000 ps, its setup uncertainty at 30 ps and the probe and release
budgets at 650 ps (65%). The request budget (500 ps), the link budgets (50%
of lclk), the register port (4000 ps) and the crossing bound (1000 ps) are
unchanged. Synthesis used the script and settings of the releases. The flow
as it stands then took the netlist through the floorplan, where the scan
flip-flops are swapped in, and through global placement, where the
clock-mux roots are moved and the chains stitched. The clock gates of the
RTL are kept as instantiated.

The run was made in a clean clone of commit 5138303 on 8 threads, one target
of ``flow/trial.mk`` at a time, with its defaults (``TRIAL_PERIOD_PS=1000``,
``TRIAL_DESIGN=design_1g.json``). The targets and their wall times are
listed below. Each target also repeats the copy of the sources and
constraints, which takes about a second.

================  ===================================================  ========
Target            Steps                                                Time (s)
================  ===================================================  ========
trial-synth       sources, constraint copies, synthesis                17.5
trial-floorplan   plan on the 1.0 core, floorplan stage, scan swap     18.2
trial-place       global placement, clock roots, scan chains           23.2
trial-timing      SS timing of the three modes, path classes           13.1
trial-slvt        SLVT swap, SS timing again, SLVT share               20.8
trial-check       placed-design and floorplan checks                   6.8
================  ===================================================  ========

The same targets in the working build gave the same netlist and databases
byte for byte. A reference run of the same sources at the release period
(``TRIAL_PERIOD_PS=1111 TRIAL_DIR=build/trial/ref_1111``, 52 s) shows what
the same flow gives at this stage under the clock of release 1.1. Its
constraint copies keep every figure of the releases.

Synthesis did not give fab_clk up as out of reach and built the netlist for
1000 ps (Log excerpts, section 4). Its own estimate, with ideal clocks,
missed fab_clk by 176 ps.

2. Netlist and floorplan
========================

The 1 GHz netlist fits the 1.0 outline at the starting utilization of the
release. The plan keeps the core of release 1.0 and derives the macros, the
channels of 15.984 um, the pins and the keep-outs from it, as the floorplan
script does for that width. The figures are listed below beside those of the
reference and of the 1.0 outline (Run record: outline with scan cells,
section 2). The areas at global placement are of cells and macros.

=====================================  ==================  ===================  ==================
Figure                                 Trial, 1.000 ns     Reference, 1.111 ns  Release 1.0
=====================================  ==================  ===================  ==================
Synthesized standard cells             53,043              53,807               53,732
Registers                              13,372              13,372               13,370
Scan flip-flops                        13,240              13,240               13,238
Cell area at the floorplan (SDFH)      9,292 um2           9,284 um2            9,289 um2
Core (um)                              133.488 x 213.570   133.488 x 213.570    133.488 x 213.570
Starting utilization, floorplan DEF    54.20%              54.18%               54.20%
Standard cells at global placement     57,387              57,960               not read
Area at global placement (flow)        15,874 um2          15,891 um2           not read
Utilization at global placement        55.27%              55.33%               not read
=====================================  ==================  ===================  ==================

The floorplan stage swapped 13,240 flip-flops for scan cells and kept the
118 synchronizer stages plain. Global placement stitched eight chains of
1,655 flip-flops with four lockup latches and built the scan_en tree of 608
buffers. The placed-design check found no unconstrained endpoint and no
constraint in the copies that matches nothing, and the floorplan check
passed on outline, keep-outs, pins, macros and chains (0 faults).

3. Timing at global placement
=============================

Each mode was timed at SS with its own constraint copy, 5% OCV (10% on the
memories), the setup uncertainty, ideal clocks and wires estimated from
placement (``flow/trial_timing.tcl``). The summary of each mode is listed
below, in ps.

==========  ==========  =======  ==================  ==========  ==============  ==============
Mode        Setup WNS   TNS      Failing endpoints   Hold (SS)   Reference WNS   Reference hold
==========  ==========  =======  ==================  ==========  ==============  ==============
func_full   -39.4       -50.9    2 of 28,151         +19.6       +33.2           +19.0
func_half   -39.4       -50.9    2 of 28,151         +19.6       +33.2           +19.0
scan_shift  +814.0      0        0 of 27,684         -3.6        +797.6          -3.7
==========  ==========  =======  ==================  ==========  ==============  ==============

The budget of a fab_clk path shrank by 107.6 ps (111 ps of period less
3.4 ps of uncertainty), and the worst slack fell by 72.6 ps against the
reference, so synthesis at 1.000 ns won back about 35 ps. In the first
layouts of the release, the slack of func_full rose by 21.8 ps from global
placement to the final stage (Run record: first layouts of the RTL,
section 3).

``scripts/path_classes.py`` counts each endpoint once, in the class of its
worst path, which it names from the start and end registers. The classes of
func_full are listed below, before and after the SLVT swap of section 4,
with the worst slack of the reference. func_half gives the same figures for
every fab_clk class. Slacks are in ps.

==============================================  =========  ========  ======  =======  =========  ========  =========  =========
Class                                           Endpoints  WNS       TNS     Failing  Under +50  WNS,      Under +50  Reference
                                                                                                 SLVT      SLVT       WNS
==============================================  =========  ========  ======  =======  =========  ========  =========  =========
Scan chain links (SI pins)                      13,240     +701.4    0       0        0          +701.4    0          +786.6
Clock-domain crossings (bounded)                530        +229.1    0       0        0          +229.1    0          +275.4
Credit count against issue depth                19         +237.0    0       0        0          +237.0    0          +246.9
Synchronizer outputs (resets, holds, pointers)  592        +148.5    0       0        0          +148.5    0          +45.6
Probe to pending lookup                         244        +124.8    0       0        0          +124.8    0          +134.2
Release output                                  18         +163.6    0       0        0          +163.6    0          +200.7
Request input                                   99         +160.1    0       0        0          +160.1    0          +263.8
Hazard compare                                  576        +55.1     0       0        0          +55.1     0          +84.5
Request set into the tracker (edge 0 to 1)      1,531      +86.5     0       0        0          +86.5     0          +102.7
Tracker bypass, tag stage                       839        -11.4     -11.4   1        15         +15.2     14         +33.2
Tracker bypass, counter macro select            168        +8.7      0       0        32         +11.3     5          +37.8
Tracker bypass, counter stage and buffers       1,305      -39.4     -39.4   1        83         +21.4     74         +52.0
Decision to the speculative FIFO                2,304      +154.9    0       0        0          +154.9    0          +227.8
Pending entries, demand select and issue        5,780      +102.5    0       0        0          +102.5    0          +147.3
Link side                                       355        +295.2    0       0        0          +295.2    0          +188.4
Throttle, rate and registers                    388        +98.7     0       0        0          +98.7     0          +141.4
Other                                           163        +439.3    0       0        0          +439.3    0          +797.6
==============================================  =========  ========  ======  =======  =========  ========  =========  =========

Every endpoint under +50 ps lies in the tracker, in the two read-modify-write
loops of the design specification (section 3.2) and in the counter read that
follows the way choice. The worst path runs through 22 cells from
``set_q[2][1]`` of the counter buffer of way 3, through the set compare of the
posted update and the merge, into ``dirty_q[3]``. It holds two weak drivers
on long nets, an INVx1 into 7.7 fF (100 ps slew) and an AND3x1 into 8.3 fF
(110 ps slew, 83 ps of delay), which no repair after placement has sized
yet. The second runs from
``s2_line[21]`` through the tag compare into ``tag_wb_valid``, the tag loop.
The counter macro select ends at the address and enables of the counter
macros at edge 3, behind the tag compare.

The other classes named for the grade pass at this stage. Hazard compare is
the nearest at +55.1 ps, 29.4 ps below the reference. The credit counter runs
on lclk, whose periods do not change. In the reference the outputs of the
link hold synchronizer reached the flit registers with +45.6 ps on lnk_clk_f,
and in the trial the same endpoints had +244.7 ps or more. That path depends
on placement alone and is worth watching in the grade's runs.

The ten worst endpoints of func_full before the swap are listed below, with
slacks in ps. Those of func_half are the same. The cell count includes the
launching and capturing flip-flops.

====  ======  ==============================================  ================================================  =====  =========================================
Rank  Slack   Start                                           End                                               Cells  Class
====  ======  ==============================================  ================================================  =====  =========================================
1     -39.4   u_tracker/g_ctr[3].u_ctr_buffer/set_q[2][1]/QN  u_tracker/g_ctr[3].u_ctr_buffer/dirty_q[3]/D      22     Tracker bypass, counter stage and buffers
2     -11.4   u_tracker/s2_line[21]/QN                        u_tracker/tag_wb_valid/D                          22     Tracker bypass, tag stage
3     +2.8    u_tracker/g_ctr[3].u_ctr_buffer/set_q[2][1]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[1][16]/D   24     Tracker bypass, counter stage and buffers
4     +4.9    u_tracker/s2_line[21]/QN                        u_tracker/s3_delta[5]/D                           21     Tracker bypass, tag stage
5     +8.7    u_tracker/s2_line[21]/QN                        u_tracker/g_ctr[2].u_ctr_sram/u_macro/addr_in[5]  20     Tracker bypass, counter macro select
6     +10.2   u_tracker/s2_line[21]/QN                        u_tracker/g_ctr[0].u_ctr_sram/u_macro/addr_in[6]  19     Tracker bypass, counter macro select
7     +11.3   u_tracker/g_ctr[2].u_ctr_buffer/set_q[1][4]/QN  u_tracker/g_ctr[2].u_ctr_sram/u_macro/we_in       18     Tracker bypass, counter macro select
8     +11.4   u_tracker/s2_line[21]/QN                        u_tracker/g_ctr[0].u_ctr_sram/u_macro/addr_in[7]  19     Tracker bypass, counter macro select
9     +11.6   u_tracker/s2_line[21]/QN                        u_tracker/g_ctr[0].u_ctr_sram/u_macro/addr_in[5]  19     Tracker bypass, counter macro select
10    +12.1   u_tracker/s2_line[21]/QN                        u_tracker/g_ctr[0].u_ctr_sram/u_macro/addr_in[4]  19     Tracker bypass, counter macro select
====  ======  ==============================================  ================================================  =====  =========================================

4. SLVT on the failing paths
============================

``flow/slvt_swap.tcl`` took the cells on the worst paths of the failing
endpoints of every mode and swapped each logic cell in place for its SLVT
twin of the same size. The four flip-flops that launch and capture the two
paths were left as they are. The swap and its result are listed below.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Cells on the failing paths         44
Swapped to SLVT                    40 (38 from LVT, 2 from RVT)
Flip-flops kept                    4
SLVT share                         40 of 57,387 cells, 0.07% (limit 25%)
func_full and func_half after      WNS +11.3 ps, TNS 0, 0 failing endpoints
scan_shift after                   WNS +814.0 ps, TNS 0
=================================  ===========================================

No class is left that a Vt swap does not fix at this stage. The swap also
lifted the endpoints that share the swapped cells, so the counter macro
select has 5 endpoints under +50 ps instead of 32. The worst path after the
swap ends at the write enable of the counter macro of way 2, whose setup of
50 ps comes from the memory's typical view with its 10% derate, so that
margin rests on the memory estimate. The ten worst endpoints of func_full
after the swap are listed below, with slacks in ps.

====  ======  ==============================================  ===============================================  =====  =========================================
Rank  Slack   Start                                           End                                              Cells  Class
====  ======  ==============================================  ===============================================  =====  =========================================
1     +11.3   u_tracker/g_ctr[2].u_ctr_buffer/set_q[1][4]/QN  u_tracker/g_ctr[2].u_ctr_sram/u_macro/we_in      18     Tracker bypass, counter macro select
2     +15.2   u_tracker/s2_line[19]/QN                        u_tracker/s3_delta[5]/D                          20     Tracker bypass, tag stage
3     +21.4   u_tracker/g_ctr[3].u_ctr_buffer/set_q[0][6]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[1][24]/D  24     Tracker bypass, counter stage and buffers
4     +22.1   u_tracker/g_ctr[3].u_ctr_buffer/set_q[0][6]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[2][24]/D  24     Tracker bypass, counter stage and buffers
5     +22.8   u_tracker/s2_line[19]/QN                        u_tracker/s3_delta[4]/D                          20     Tracker bypass, tag stage
6     +23.3   u_tracker/g_ctr[3].u_ctr_buffer/set_q[0][6]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[0][18]/D  22     Tracker bypass, counter stage and buffers
7     +24.1   u_tracker/g_ctr[3].u_ctr_buffer/set_q[0][6]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[1][18]/D  22     Tracker bypass, counter stage and buffers
8     +26.0   u_tracker/g_ctr[3].u_ctr_buffer/set_q[0][6]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[0][21]/D  22     Tracker bypass, counter stage and buffers
9     +26.2   u_tracker/g_ctr[3].u_ctr_buffer/set_q[0][6]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[0][24]/D  25     Tracker bypass, counter stage and buffers
10    +26.5   u_tracker/g_ctr[3].u_ctr_buffer/set_q[0][6]/QN  u_tracker/g_ctr[3].u_ctr_buffer/word_q[2][16]/D  24     Tracker bypass, counter stage and buffers
====  ======  ==============================================  ===============================================  =====  =========================================

5. Not run
==========

No clock tree was built, so the clocks are ideal, with no skew or insertion
delay, and the port budgets count from the clock edge, since the mean
arrival needs a built tree. The repair after global placement, detailed
placement and routing were not run, so there is no routing overflow, no
router violation count and no extraction. Timing was read at SS only. Hold
was not judged. The 8 ps at FF of the grade's targets was not timed, and the
SS hold under ideal clocks (-3.6 ps in scan_shift, from scan_in[1] into the
first SI pin of chain 1 with a zero input delay) is the case that hold
repair takes. The memories have a typical view only, derated by 10%, so
every path into or out of a memory is an estimate.

The flow's corners read LVT and RVT only, so the SLVT cells were timed
outside the flow. A layout that keeps them past this stage needs the SLVT
views in the flow's corners. Flip-flops were not swapped
(``TRIAL_SWAP_FLOPS=1`` was not run). The trial netlist was not proved equal
to the RTL, the bench was not run at 1.000 ns in this run, and the sign-off
command, power and IR drop were not run.

The floorplan stage writes its constraints after the scan swap, and that
write keeps 17 exception lines, where the same write after the clock tree,
whose hook reads the constraints anew, gives 26 (``2_floorplan.sdc``,
``3_place.sdc`` and ``4_cts.sdc`` of run 23). Among those left out is the
bound on the ``csr_rdata`` crossing. The flow's placement and its repairs
therefore run without them, in the release build too. The trial's
own timing reads the mode constraints, so its figures are not affected. The
grade's flow should read the constraints anew after the scan swap.

The outputs are kept in ``build/trial``: the class tables and ten worst
endpoints of each mode in ``timing/placed/classes.rst`` and
``timing/slvt/classes.rst``, every endpoint's worst slack in the
``*.endpoints.tsv`` files beside them, and the swapped database as
``3_3_place_gp_slvt.odb`` beside the flow's results.
