.. ==============================================================================
.. layout_clocks.rst: clock phases and trees of the routed layout
.. ==============================================================================

==================================
Clock figures of the routed layout
==================================

1. Layout and sessions
======================

The figures below are those of run 11, the scanned layout on the frozen
outline, read from ``6_final.odb`` and ``6_final.spef`` in
``build/flow_outline/orfs/results/asap7/mse/base``. Each mode and corner was
timed in a session of its own on the layout tool, with one corner's libraries
loaded, the mode's constraints read with the tree marked as built, clocks
propagated and the flow's SPEF read. The constraints were those of commit
6213124. The working copy then held changes to the scan-path
exceptions of ``common.sdc``, ``func_full.sdc`` and ``func_half.sdc``, which
leave the clocks, case analysis, port drivers and derates as they were.

The corners are listed below. Every flavour (LVT, RVT, SLVT) of the corner is
loaded, so that any swapped cell links, and the memories have their typical
view at both corners.

======  ========================================  =======  ===========
Corner  Cell libraries                            Supply   Temperature
======  ========================================  =======  ===========
SS      ``*_SS_nldm_211120``, INVBUF 220122,      0.63 V   100 C
        SEQ 220123
FF      ``*_FF_nldm_211120``, INVBUF 220122,      0.77 V   0 C
        SEQ 220123
======  ========================================  =======  ===========

The platform also holds a SIMPLE_RVT FF view of release 250407. It is left
out, so that both corners read the same release, which is also the one the
flow reads at its fast corner.

The flow extracts one SPEF with the platform's extraction rules, which hold a
single model, so there is no minimum-RC file. The same SPEF was read at SS
and at FF, and the FF figures are therefore those of the fast cells on the
same wires as at SS.

2. lclk phases
==============

2.1 Definitions
---------------

A phase is read from the rise and fall arrivals of the clock at a pin. These
arrivals carry the source edges (0 ps and half the period), so the high phase
is the fall arrival minus the rise arrival, folded into one period, and the
low phase is the period minus the high phase. It is computed once from the
late and once from the early arrivals, and the smaller of the two is given.
The arrivals carry the constraints' 5% derates.

The pulse width check is the timer's own. It pairs the late opening edge with
the early closing edge and credits the reconvergence pessimism, and it is
held against the library's minimum pulse width of the flip-flop.

2.2 Mux output
--------------

The arrivals at ``u_link_clk_mux/u_out/Y`` are listed below, in ps from the
rising edge of the source at the port.

=========  ======  =========  =========  ==========  ==========  ==========
Mode       Corner  Clock      Rise late  Rise early  Fall late   Fall early
=========  ======  =========  =========  ==========  ==========  ==========
func_full  SS      lnk_clk_f  58.59      51.15       594.24      583.34
func_half  SS      lnk_clk_h  56.50      48.95       1093.29     1082.04
func_full  FF      lnk_clk_f  30.53      26.77       546.14      540.76
func_half  FF      lnk_clk_h  30.99      27.15       1047.54     1041.86
=========  ======  =========  =========  ==========  ==========  ==========

The phases at the mux output are compared below with the target of 500 ps.
The last column is the worst pulse width slack of the 430 lclk registers in
the same session.

=========  ======  =========  ==========  =========  ========  ===================
Mode       Corner  Source     High (ps)   Low (ps)   500 ps    Pulse width slack
=========  ======  =========  ==========  =========  ========  ===================
func_full  SS      lnk_clk_f  532.19      464.35     missed    +388.01 ps
func_half  SS      lnk_clk_h  1033.09     963.21     met       +886.58 ps
func_full  FF      lnk_clk_f  513.99      484.39     missed    +449.58 ps
func_half  FF      lnk_clk_h  1014.71     983.45     met       +948.61 ps
=========  ======  =========  ==========  =========  ========  ===================

At full rate the low phase of lclk is 35.65 ps short of 500 ps at SS and
15.61 ps short at FF, so the layout does not meet the target. At half rate
both phases are above 960 ps.

2.3 Registers
-------------

The phases after the tree are read the same way at the clock pins of the 430
registers behind the mux. The clock-mux select flip-flops, which sit on the
raw source, and the memories are left out. The least phase and the worst
pulse width check are given below, each with its pin.

=========  ======  ===============  ============================  ===============  ==============================================
Mode       Corner  Least high (ps)  Pin                           Least low (ps)   Pin
=========  ======  ===============  ============================  ===============  ==============================================
func_full  SS      536.89           ``u_back_fifo/gen_commit_``   456.57           ``u_link/hdr_q[49]$_DFF_P_/CLK``
                                    ``sync[0].u_commit_sync/``
                                    ``stage_q[0]$_DFF_P_/CLK``
func_half  SS      1037.74          ``u_link/hdr_q[16]``          955.48           ``u_back_fifo/write_gray_q[3]$_DFFE_PP_/CLK``
                                    ``$_DFF_P_/CLK``
func_full  FF      515.98           ``u_link/hdr_q[16]``          481.25           ``u_spec_fifo/rd_data[0]$_DFFE_PP_/CLK``
                                    ``$_DFF_P_/CLK``
func_half  FF      1016.68          ``u_link/hdr_q[16]``          980.32           ``u_spec_fifo/rd_data[2]$_DFFE_PP_/CLK``
                                    ``$_DFF_P_/CLK``
=========  ======  ===============  ============================  ===============  ==============================================

In every session the worst pulse width check of the lclk registers is the low
phase at ``u_spec_fifo/fetch_ptr_q[1]$_DFFE_PP_/CLK``, as listed below.

=========  ======  ============  ==============  ==========
Mode       Corner  Actual (ps)   Required (ps)   Slack (ps)
=========  ======  ============  ==============  ==========
func_full  SS      448.44        60.42           +388.01
func_half  SS      947.00        60.42           +886.58
func_full  FF      477.74        28.16           +449.58
func_half  FF      976.77        28.16           +948.61
=========  ======  ============  ==============  ==========

The flip-flops need at most 60.42 ps, so every pulse width check passes by a
wide margin, also on the short low phase.

2.4 Cause
---------

The short low phase comes from the mux's output gate. The late arrivals along
the path in func_full are listed below, with the fall taken from the source's
falling edge at 500 ps.

========================  ========  ========  ========  ========
Pin                       SS rise   SS fall   FF rise   FF fall
========================  ========  ========  ========  ========
``u_gate0/A`` (AND2x4_R)  3.95      3.62      2.23      2.16
``u_gate0/Y``             31.40     34.22     15.86     16.52
``u_out/Y`` (OR3x4_L)     58.59     94.24     30.53     46.14
========================  ========  ========  ========  ========

The OR3 gate's falling output is 32.8 ps slower than its rising output at SS
and 14.9 ps slower at FF, against 3.2 ps and 0.7 ps for the AND2 gate. A
falling OR3 output waits for the three stacked p-type devices of its NOR3
stage to raise the inner node. The clock tree adds 8 ps more at SS and 3 ps at
FF (456.57 ps at the registers against 464.35 ps at the mux).

Nothing was changed. A mux output stage with balanced edges (for example
inverted gates joined by a NAND3) or a duty-cycle margin in the target would
close the gap. Neither was tried, and the target as written is missed.

3. Clock trees
==============

Insertion delay is the latest rising arrival at a register clock pin, counted
from the clock's edge at the block's port, with the 5% late derate. Skew is
the spread of those arrivals. The 29 clock pins of the memories and of the
clock-mux select flip-flops are left out, as the clock-tree check does. Each
tree carries one clock in func_full under the mode's case analysis, so a tree
is taken as the registers of its clock. The figures of func_full are listed
below.

========  ============================  =========  ======  =========  =========  =========  =========  =========
Tree      Root                          Clock      Corner  Registers  Mean (ps)  Min (ps)   Max (ps)   Skew (ps)
========  ============================  =========  ======  =========  =========  =========  =========  =========
core      ``u_core_clk_mux/u_out/Y``    fab_clk    SS      12,825     264.0      251.3      277.8      26.5
core      ``u_core_clk_mux/u_out/Y``    fab_clk    FF      12,825     151.8      140.7      160.5      19.8
link      ``u_link_clk_mux/u_out/Y``    lnk_clk_f  SS      430        159.4      156.4      161.1      4.6
link      ``u_link_clk_mux/u_out/Y``    lnk_clk_f  FF      430        90.3       87.5       91.8       4.4
register  ``u_reg_clk_mux/u_out/Y``     reg_clk    SS      101        120.0      119.6      120.5      0.9
register  ``u_reg_clk_mux/u_out/Y``     reg_clk    FF      101        67.6       67.1       68.1       1.0
========  ============================  =========  ======  =========  =========  =========  =========  =========

In func_half the link tree carries lnk_clk_h, with a mean of 157.3 ps (154.4
to 159.0 ps, skew 4.6 ps) at SS and 90.8 ps (87.9 to 92.3 ps, skew 4.4 ps) at
FF. The core and register trees are the same as in func_full. Every tree is
within the limits of 350 ps insertion and 80 ps skew at both corners, and the
clock-tree check passed at each.

4. Commands
===========

Each command was run from the repository's root on run 11. The results folder
follows ``BUILD``, and the output went to ``build/owncheck_clock``.

::

   make check-clock-tree BUILD=build/flow_outline OWNCHECK=build/owncheck_clock/tree CLOCK_CORNER=SS
   make check-clock-tree BUILD=build/flow_outline OWNCHECK=build/owncheck_clock/tree CLOCK_CORNER=FF
   make lclk-phase-layout BUILD=build/flow_outline
   make test-lclk-phase-layout BUILD=build/flow_outline

The phase sessions run ``scripts/lclk_phase_layout.tcl`` on two threads, and
``scripts/check_lclk_phase.py`` judges their reports. The check fails at
full rate at both corners, as below.

::

   check_lclk_phase: FAIL func_full SS: lnk_clk_f low phase 464.35 ps at the mux output, under 500
   check_lclk_phase: FAIL func_full FF: lnk_clk_f low phase 484.39 ps at the mux output, under 500
   check_lclk_phase: 2 faults

The check was seen to fail on two bad inputs. A copy of the func_full
constraints whose lnk_clk_f is high for 400 ps of its 1000 ps period gave a
high phase of 432.19 ps at the mux output. A report cut off before its pulse
width section could not be judged.

::

   check_lclk_phase: FAIL func_full SS: lnk_clk_f high phase 432.19 ps at the mux output, under 500
   check_lclk_phase: FAIL can't judge: build/owncheck_clock/phase/bad/cut.tsv: no section pulse_width, end

5. Not checked
==============

- The sources are the constraints' ideal 50% waveforms. A duty-cycle error of
  the clocks at the block's pins adds to the figures above.
- These are steady-state figures. The phases during a rate switch are those
  of the simulation check (``make lclk-phase``), which was not run here.
- scan_shift, where scan_clk drives the link mux, was not measured.
- The FF figures use the wires of the only SPEF, not minimum RC.
- The pulse width checks of the memories' clock pins are read by neither
  check.
- 189 drivers have no parasitics in the SPEF. In one session at SS they were
  memory read outputs and CON pins of full-adder cells, none on a clock net,
  and the one CON net looked at has no load. The checks do not test this.
- The figures were not compared with the pulse width items of sign-off's
  slack check.
- The main build (``build/flow``) was not measured, since it was being
  rebuilt.
