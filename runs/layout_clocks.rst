.. ==============================================================================
.. layout_clocks.rst: clock phases and trees of the routed layout
.. ==============================================================================

==================================
Clock figures of the routed layout
==================================

1. Layouts and sessions
=======================

The figures below are those of run 15, the layout of record, read from
``6_final.odb`` and ``6_final.spef`` in
``build/flow/orfs/results/asap7/mse/base``. It was built from commit 1207e81,
and the constraints, scripts and checks used here are those of that commit.
The figures of run 11, the first scanned layout on the frozen outline (in
``build/flow_outline``, timed with the constraints of commit 6213124 and the
working copy's scan-path exceptions), are kept beside them for comparison.

Three changes between the two layouts bear on the clocks. The link clock
mux has NAND2 gates into a NAND3 output in place of AND2 gates into an OR3
(section 2.2). The scan chains are reordered by clock leaf after the tree is
built (record Hold buffers by class, section Fix), and the trees were built
again. The fab_clk pin shape now lies inside the die.

Each mode and corner was timed in a session of its own on the layout tool,
with one corner's libraries loaded, the mode's constraints read with the tree
marked as built, clocks propagated and the flow's SPEF read. The corners are
listed below. Every flavour (LVT, RVT, SLVT) of the corner is loaded, so that
any swapped cell links, and the memories have their typical view at both
corners.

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
The arrivals carry the constraints' 5% derates. Since high and low add up to
the period, a phase can fall short of half the period only when the other
exceeds it.

The pulse width check is the timer's own. It pairs the late opening edge with
the early closing edge and credits the reconvergence pessimism, and it is
held against the library's minimum pulse width of the flip-flop.

2.2 Link clock mux
------------------

In run 11 the mux gated each source with an AND2 and merged the three with
an OR3 (OR3x4_ASAP7_75t_L after repair). The late arrivals along the path in
func_full on that layout are listed below, with the fall taken from the
source's falling edge at 500 ps.

========================  ========  ========  ========  ========
Pin (run 11)              SS rise   SS fall   FF rise   FF fall
========================  ========  ========  ========  ========
``u_gate0/A`` (AND2x4_R)  3.95      3.62      2.23      2.16
``u_gate0/Y``             31.40     34.22     15.86     16.52
``u_out/Y`` (OR3x4_L)     58.59     94.24     30.53     46.14
========================  ========  ========  ========  ========

The OR3 gate's falling output was 32.8 ps slower than its rising output at SS
and 14.9 ps slower at FF, because a falling OR3 output waits for the three
stacked p-type devices of its NOR3 stage to raise the inner node. This cut
the full-rate low phase at the mux output to 464.35 ps at SS.

Commit 4f586b5 gives the mux NAND2x2_ASAP7_75t_R gates into a
NAND3x2_ASAP7_75t_L output, which form the same OR of the gated sources. Each
source edge now passes one rising and one falling stage, so the two edges of
lclk see nearly the same delay. The flow marks the four cells do-not-touch
after the clock roots are placed, because a resize by repair would unbalance
the edges again. Run 15 has these cells as written.

2.3 Mux output
--------------

The arrivals at ``u_link_clk_mux/u_out/Y`` on run 15 are listed below, in ps
from the rising edge of the source at the port.

=========  ======  =========  =========  ==========  ==========  ==========
Mode       Corner  Clock      Rise late  Rise early  Fall late   Fall early
=========  ======  =========  =========  ==========  ==========  ==========
func_full  SS      lnk_clk_f  52.69      40.36       552.43      539.73
func_half  SS      lnk_clk_h  51.95      42.55       1049.04     1039.81
func_full  FF      lnk_clk_f  26.61      20.29       527.08      520.45
func_half  FF      lnk_clk_h  26.50      21.99       1024.92     1020.41
=========  ======  =========  =========  ==========  ==========  ==========

The phases at the mux output are compared below with those of run 11 and
with the target of 500 ps.

=========  ======  =========  ================  ================  ================  ================  ========
Mode       Corner  Source     High, run 11      Low, run 11       High, run 15      Low, run 15       500 ps,
                              (ps)              (ps)              (ps)              (ps)              run 15
=========  ======  =========  ================  ================  ================  ================  ========
func_full  SS      lnk_clk_f  532.19            464.35            499.37            500.26            missed
func_full  FF      lnk_clk_f  513.99            484.39            500.16            499.53            missed
func_half  SS      lnk_clk_h  1033.09           963.21            997.09            1002.74           met
func_half  FF      lnk_clk_h  1014.71           983.45            998.42            1001.58           met
=========  ======  =========  ================  ================  ================  ================  ========

The NAND mux raised the full-rate low phase at SS from 464.35 ps to
500.26 ps. The phases are still under 500 ps by less than a picosecond at
each corner: the high phase is 499.37 ps at SS (0.63 ps short) and the low
phase is 499.53 ps at FF (0.47 ps short). High plus low is the 1000 ps
period, so both phases can reach 500 ps only if the mux's rise and fall
delays are equal at each corner. At SS the fall is 0.63 ps faster than the
rise in the early arrivals, and at FF 0.47 ps slower in the late ones.

Before the change, other cells were tried in the mux's place on the routed
wires of run 11 by ``scripts/lclk_mux_cells.tcl``, one session a corner. The
shortest full-rate phase of each, late or early, is listed below in ps. No
pair leaves both phases at 500 ps at both corners, and the pair chosen was
the closest. On run 15, where placement and wires differ, it gives
499.37 ps. The script runs on the layout tool, as ``layout_tcl`` in
``tools/tools.mk`` calls it, with ``LIBS`` set to one corner's libraries and
``STAGE_ODB`` and ``STAGE_SPEF`` to the final database and SPEF of run 11.

========================  ========  ========
Cells                     SS        FF
========================  ========  ========
AND2 into OR3x1_R         478.2     490.4
AND2 into OR3x2_R         465.9     486.5
AND2 into OR3x4_R         449.8     480.3
AND2 into OR3x1_L         484.7     492.6
AND2 into OR3x4_L         464.3     484.4
NAND2x2_R into NAND3x1_R  493.4     498.2
NAND2x2_R into NAND3x2_R  499.3     499.4
NAND2x2_R into NAND3x1_L  494.6     498.3
NAND2x2_R into NAND3x2_L  499.7     499.7
NAND2x1_R into NAND3x1_R  495.3     498.5
NAND2x1_R into NAND3x2_R  495.8     498.7
NAND2x1_R into NAND3x1_L  496.5     498.6
NAND2x1_R into NAND3x2_L  497.9     499.6
========================  ========  ========

The target as written is therefore still missed, and the item is listed as
``lclk_phase_layout`` in sign-off's list of open items (``signoff/pending``).
At half rate every phase is above 997 ps.

2.4 Registers
-------------

The phases after the tree are read the same way at the clock pins of the 430
registers behind the mux. The clock-mux select flip-flops, which sit on the
raw source, and the memories are left out. The least phase of run 15 at
these pins is given below, each with its pin.

=========  ======  ===============  =====================================  ===============  ==========================================
Mode       Corner  Least high (ps)  Pin                                    Least low (ps)   Pin
=========  ======  ===============  =====================================  ===============  ==========================================
func_full  SS      501.03           ``u_link/lnk_flit[84]$_DFFE_PP_/CLK``  497.55           ``u_spec_fifo/rd_data[13]$_DFFE_PP_/CLK``
func_half  SS      997.71           ``u_link/lnk_flit[72]$_DFFE_PP_/CLK``  1001.31          ``u_link/lnk_flit[48]$_DFFE_PP_/CLK``
func_full  FF      500.92           ``u_link/lnk_flit[29]$_DFFE_PP_/CLK``  497.39           ``u_spec_fifo/rd_data[11]$_DFFE_PP_/CLK``
func_half  FF      998.86           ``u_link/lnk_flit[71]$_DFFE_PP_/CLK``  999.91           ``u_spec_fifo/rd_data[13]$_DFFE_PP_/CLK``
=========  ======  ===============  =====================================  ===============  ==========================================

The tree takes up to 2.7 ps more off the full-rate low phase at SS and 2.1 ps
at FF, so the least low phase at the registers is 497.55 ps at SS and
497.39 ps at FF. On run 11 it was 456.57 ps and 481.25 ps.

The worst pulse width check of the lclk registers on run 15 is listed below.
On run 11 it was the low phase at ``u_spec_fifo/fetch_ptr_q[1]$_DFFE_PP_/CLK``
in every session, with +388.01 ps at SS and +449.58 ps at FF in func_full.

=========  ======  ===========================================  =====  ===========  =============  ==========
Mode       Corner  Pin                                          Phase  Actual (ps)  Required (ps)  Slack (ps)
=========  ======  ===========================================  =====  ===========  =============  ==========
func_full  SS      ``u_out_fifo/commit_gray_q[4]$_DFF_P_/CLK``  high   484.43       93.85          +390.57
func_half  SS      ``u_out_fifo/commit_gray_q[4]$_DFF_P_/CLK``  high   984.60       93.85          +890.75
func_full  FF      ``u_link/lnk_flit[18]$_DFFE_PP_/CLK``        high   492.68       42.25          +450.43
func_half  FF      ``u_link/lnk_flit[18]$_DFFE_PP_/CLK``        high   992.51       42.25          +950.26
=========  ======  ===========================================  =====  ===========  =============  ==========

No requirement in these reports exceeds 94.08 ps, so every pulse width check
passes by a wide margin. Sign-off's slack check, with its own extraction,
gives a worst pulse width slack of +404.85 ps at SS and +458.21 ps at FF in
func_full on run 15, both at ``u_link/lnk_flit[11]$_DFFE_PP_/CLK`` (whole
sign-off of run 15).

2.5 Enables during a switch
---------------------------

The phases above are those of a steady source. During a switch each mux
gate can shorten a phase only if its enable changes while its source is high
at the gate. The mode constraints hold every select at its functional
source, so sign-off never times the enables. ``make clock-mux-gating``
(commit bda8900) reads func_full on run 15 with the case analysis of the
seven enable flip-flops released, so that every source runs through its gate
and each enable is timed as a clock gating check at the gate: setup before
the source rises and hold after it falls, for each edge of the enable. The
least slacks are listed below.

==========  ======  ======================  ======================
Mux         Corner  Setup, least (ps)       Hold, least (ps)
==========  ======  ======================  ======================
core        SS      +169.14 (fab_clk)       +297.62 (fab_clk)
core        FF      +343.23 (fab_clk)       +148.16 (fab_clk)
link        SS      +208.29 (lnk_clk_f)     +210.60 (lnk_clk_h)
link        FF      +336.56 (lnk_clk_f)     +105.52 (lnk_clk_f)
register    SS      +4470.61 (scan_clk)     +164.20 (scan_clk)
register    FF      +4576.27 (scan_clk)     +80.73 (reg_clk)
==========  ======  ======================  ======================

Each enable flip-flop samples on the falling edge of its own source, behind
that source's tree, so its output changes at least 80 ps after the source
has fallen at the gate and long before it rises again. A gate therefore
passes only whole phases of its source. The order of the enables in a
switch (the old one off before the new one on) comes from the RTL and was
simulated in ten switches (``make lclk-phase``). The check failed as it must
on a 300 ps gating hold margin on the full-rate gate (``make
test-clock-mux-gating``, -87.19 ps at SS) and on its kept bad report in
``make test-owncheck``.

::

   check_clock_mux_gating: func_full SS    u_link_clk_mux/u_gate0   lnk_clk_f  hold  rise slack   212.81 ps
   check_clock_mux_gating: func_full FF    u_link_clk_mux/u_gate0   lnk_clk_f  hold  rise slack   105.52 ps
   check_clock_mux_gating: 0 faults

3. Clock trees
==============

Insertion delay is the latest rising arrival at a register clock pin, counted
from the clock's edge at the block's port, with the 5% late derate. Skew is
the spread of those arrivals. The 29 clock pins of the memories and of the
clock-mux select flip-flops are left out, as the clock-tree check does. Each
tree carries one clock in func_full under the mode's case analysis, so a tree
is taken as the registers of its clock. The figures of func_full are listed
below for both layouts.

========  =========  ======  =========  ======  =========  =========  =========  =========
Tree      Clock      Corner  Registers  Run     Mean (ps)  Min (ps)   Max (ps)   Skew (ps)
========  =========  ======  =========  ======  =========  =========  =========  =========
core      fab_clk    SS      12,825     11      264.0      251.3      277.8      26.5
                                        15      279.6      264.2      296.6      32.4
core      fab_clk    FF      12,825     11      151.8      140.7      160.5      19.8
                                        15      160.6      146.7      172.3      25.6
link      lnk_clk_f  SS      430        11      159.4      156.4      161.1      4.6
                                        15      173.6      171.1      174.8      3.8
link      lnk_clk_f  FF      430        11      90.3       87.5       91.8       4.4
                                        15      98.8       97.0       100.1      3.1
register  reg_clk    SS      101        11      120.0      119.6      120.5      0.9
                                        15      120.3      119.6      121.7      2.1
register  reg_clk    FF      101        11      67.6       67.1       68.1       1.0
                                        15      67.4       67.0       68.4       1.4
========  =========  ======  =========  ======  =========  =========  =========  =========

The roots are the mux outputs (``u_core_clk_mux/u_out/Y``,
``u_link_clk_mux/u_out/Y`` and ``u_reg_clk_mux/u_out/Y``). In func_half the
link tree carries lnk_clk_h. On run 15 its mean is 173.5 ps (171.0 to
174.7 ps, skew 3.8 ps) at SS and 99.0 ps (97.3 to 100.3 ps, skew 3.1 ps) at
FF, against 157.3 ps and 90.8 ps on run 11. The core and register trees are
the same as in func_full.

On run 15 the core tree's insertion grew by 18.8 ps at SS and its skew by
5.9 ps, and the link tree's insertion by 13.7 ps while its skew fell. The
cause was not looked into. Every tree is within the limits of 350 ps
insertion and 80 ps skew at both corners, and the clock-tree check passed at
each.

In scan_shift scan_clk drives all three trees, and the chains cross between
them through lockup latches, so the check judges its skew on each tree. A
register is placed on the tree of the clock it carries in func_full. The
figures of run 15 are listed below.

========  ======  =========  =========  =========  =========  =========
Tree      Corner  Registers  Mean (ps)  Min (ps)   Max (ps)   Skew (ps)
========  ======  =========  =========  =========  =========  =========
core      SS      12,825     366.7      351.3      383.7      32.4
core      FF      12,825     214.3      200.4      226.0      25.6
link      SS      430        361.7      359.1      362.9      3.8
link      FF      430        217.8      216.0      219.1      3.1
register  SS      101        343.5      342.8      344.9      2.1
register  FF      101        206.3      205.9      207.3      1.4
========  ======  =========  =========  =========  =========  =========

The skew of each tree is the same as with its functional clock, and the
arrivals are later by the way from the scan_clk pin to the three muxes
(87.1 ps at SS on the core tree). Across the trees the arrivals spread over
40.9 ps at SS and 25.6 ps at FF. The specification gives no insertion limit
for scan_clk.

4. Commands
===========

Each command was run from the repository's root on run 15, whose results
folder is the default of ``BUILD``.

::

   make check-clock-tree OWNCHECK=build/owncheck_ss CLOCK_CORNER=SS
   make check-clock-tree OWNCHECK=build/owncheck_ff CLOCK_CORNER=FF
   make lclk-phase-layout

The scan_clk figures come from the same check at commit 3e14121, which added
scan_shift, with ``THREADS=4`` and the default ``OWNCHECK``. It passed at
both corners, and failed as it must on its bad input
(``tests/cases/clock_arrivals_scan_bad.tsv``, in ``make test-owncheck``)::

   check_clock_tree: SS scan_shift scan_clk    12825 registers  arrival  351.3 to  383.7 ps  mean  366.7 ps  skew  32.4 ps on the core tree
   check_clock_tree: SS scan_shift scan_clk   spread  40.9 ps across the trees, taken by the lockup latches
   check_clock_tree: FAIL scan_shift: scan_clk skew 103.4 ps on the link tree, over 80

The phase sessions run ``scripts/lclk_phase_layout.tcl`` on two threads, and
``scripts/check_lclk_phase.py`` judges their reports, which are written to
``build/owncheck_clock/phase``. The check fails at full rate at both
corners, as below, and the make target ends with an error.

::

   check_lclk_phase: FAIL func_full SS: lnk_clk_f high phase 499.37 ps at the mux output, under 500
   check_lclk_phase: FAIL func_full FF: lnk_clk_f low phase 499.53 ps at the mux output, under 500
   check_lclk_phase: 2 faults

On run 11 the same check failed on the low phase at both corners (464.35 ps
at SS and 484.39 ps at FF). The check was seen to fail on two bad inputs with
``make test-lclk-phase-layout BUILD=build/flow_outline``, on run 11. A copy of
the func_full constraints whose lnk_clk_f is high for 400 ps of its 1000 ps
period gave a high phase of 432.19 ps at the mux output, and a report cut off
before its pulse width section could not be judged.

::

   check_lclk_phase: FAIL func_full SS: lnk_clk_f high phase 432.19 ps at the mux output, under 500
   check_lclk_phase: FAIL can't judge: build/owncheck_clock/phase/bad/cut.tsv: no section pulse_width, end

On run 15 the same copy gave 399.37 ps, under the 400 ps of the source by the
mux's own 0.63 ps, so the test's pattern, which took only 4xx ps, failed. It
now takes 3xx or 4xx ps and passes on run 15 (commit 59ab37c). The
test of the phase check and that of the gating check are now steps of ``make
signoff``, beside the kept bad inputs of ``make test-owncheck``.

5. Not checked
==============

- The sources are the constraints' ideal 50% waveforms. A duty-cycle error of
  the clocks at the block's pins adds to the figures above.
- These are steady-state figures. The phases of the layout during a rate
  switch were not simulated. The enables are timed on the layout (section
  2.5), and the RTL was simulated in ten switches (``make lclk-phase``, run
  with the whole sign-off of run 15), with no phase under 0.500 ns.
- The lclk phases in scan_shift, where scan_clk drives the link mux, were not
  measured.
- The FF figures use the wires of the only SPEF, not minimum RC.
- The pulse width checks of the memories' clock pins are read by neither
  check.
- On run 11, 189 drivers had no parasitics in the SPEF. In one session at SS
  they were memory read outputs and CON pins of full-adder cells, none on a
  clock net. The count was not taken on run 15, and the checks do not test
  it.
- The pulse width slacks here differ from sign-off's by up to 14.3 ps, and
  the difference was not looked into.
