.. ==============================================================================
.. signoff_release.rst: whole sign-off of the layout of record
.. ==============================================================================

==================================================
Run record: whole sign-off of the layout of record
==================================================

1. What was run
===============

The layout of record is run 15, on the frozen outline, with the chains
ordered by clock leaf after the tree, the NAND link clock mux and the scan
constraints that bound the links between trees. It was signed off twice,
as listed below.

=====  ===========  ===================================================  =====================
Run    Commit       Command                                              Where
=====  ===========  ===================================================  =====================
16     1207e81      ``make signoff``, sign-off into its own folder       working build
17     3f2b2dd      ``make signoff``                                     clean clone
=====  ===========  ===================================================  =====================

Run 17 rebuilt every stage from synthesis in an empty build folder, and its
final DEF was byte for byte the one of run 15 (sha256 540ca8ca...). Run 16
failed only its ``record`` check, because the recorded figures were still
those of the earlier outline. The figures of run 15 were then recorded with
``--record`` on the checks that give them (size, routing, exceptions,
placement) and committed, and run 17 passed ``record``.

Run 17 gave SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt,
levels and faults had nothing to judge (the configuration freezes nothing,
the kit has no antenna rules, no view is rebuilt, there is one level and no
fault is listed). Its figures equal those of run 16. ``make signoff`` then
ran the own checks, and all passed but ``make lclk-phase-layout``, whose
miss is in section 4. The build from synthesis to GDS took 4 min 14 s, the
sign-off 41 min 26 s and the own checks 2 min, 47 min 38 s in all.

The summary lines of run 17 are::

   PASS  slack        54 of 54 items passed, 926 s
   PASS  ir           2 of 2 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2040 s
   PASS  constrained  26 of 26 items passed, 2486 s
   PASS  exceptions   3 of 3 items passed, 2486 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=30027 ... power_mw=48.806 period_ns=1.111
            setup_slack_ns=0.05463 hold_slack_ns=0.006275 exceptions=49 ...
   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: failed: lclk-phase-layout

2. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each mode are
listed below. func_half has the same worst paths as func_full, because the
link paths have more slack at half rate.

==========  =====  ======  ================================================  ================================================  ==========
Mode        Check  Corner  Start                                             End                                               Slack
==========  =====  ======  ================================================  ================================================  ==========
func_full   setup  SS      ``u_csr/cfg_reserve_shift[0]``                    ``u_throttle/pending_q[4]``                       +54.6 ps
func_full   hold   FF      ``u_out_fifo/fetch_ptr_q[2]``                     ``u_out_fifo/gen_high.u_word_rf_1`` raddr_in[2]   +11.5 ps
func_half   setup  SS      ``u_csr/cfg_reserve_shift[0]``                    ``u_throttle/pending_q[4]``                       +54.6 ps
func_half   hold   FF      ``u_out_fifo/fetch_ptr_q[2]``                     ``u_out_fifo/gen_high.u_word_rf_1`` raddr_in[2]   +11.5 ps
scan_shift  setup  SS      ``fab_rst_n``                                     ``u_core_rst_sync/stage_q[0]``                    +864.0 ps
scan_shift  hold   FF      ``scan_in[6]``                                    ``u_pending/g_entry[43].entry_pred_q[2]`` SI      +6.3 ps
==========  =====  ======  ================================================  ================================================  ==========

The setup path is the reserve computation of the throttle: a configuration
register through about twenty gates into the pending count. Its last lines
in the func_full report at SS are::

     1    0.5431    0.0206    0.0709    1.2160 v _076597_/Y (AO222x2_ASAP7_75t_R)
     1    0.5370    0.0178    0.0483    1.2643 v _076604_/Y (AO32x1_ASAP7_75t_R)
                    0.0178    0.0000    1.2643 v u_throttle/pending_q[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        1.2643   data arrival time
                                        1.3190   data required time

The worst hold path of the functional modes ends at a read address of an out
FIFO macro, whose timing view is typical only, so the figure is an estimate::

     1    5.1669    0.0190    0.0104    0.0200 ^ u_link_clk_mux/u_out/Y (NAND3x2_ASAP7_75t_L)
     ...
     7   14.0774    0.0383    0.0174    0.1394 v _054546_/Y (INVx2_ASAP7_75t_L)
                    0.0302    0.0044    0.1438 v u_out_fifo/gen_high.u_word_rf_1/u_macro/raddr_in[2] (fakeregfile_64x64)
                                        0.1438   data arrival time
                                        0.1323   data required time

The worst hold path of all is the scan input of chain 6 into its first
flip-flop in scan_shift, through the three hold buffers that the flow put on
it (data arrival 241.4 ps against 235.1 ps required).

3. Classes closed
=================

The classes of violation that the whole run of the earlier layout (run 12)
failed or that were found since are listed below with their figures before
and after. The records named give the cause and fix of each.

==============================  ==============================================  ==============================================  ======================
Class                           Before                                          After (run 16 and 17)                           Record
==============================  ==============================================  ==============================================  ======================
Scan links between trees        4 groups of crossings with no bound in          every crossing bounded (constrained: 26 of 26)  implementation 6.5,
                                func_full and func_half                                                                         8.5
Exceptions matching no path     3 of 46                                         0 of 49                                         implementation 6.5
Hold buffers                    4,977 (run 11), 3,118 of them on SI pins         1,735, 588 on SI pins                           ``hold.rst``
Worst hold at FF                +6.1 ps (run 11)                                +6.3 ps                                         this record
lclk low phase at the mux       464.35 ps at SS (run 11)                        499.37 ps high, 500.26 ps low at SS             ``layout_clocks.rst``
Supply feed points              strap at x = 133.76 um and the top third of     every M9 strap fed at three heights,            implementation 4.2
                                the die unfed                                   from the layout
fab_clk pin shape               0.096 um past the west die edge                 inside the die, GDS box from x = 0              ``handoff.rst``
Recorded figures                earlier outline                                 run 15, recorded                                this record
==============================  ==============================================  ==============================================  ======================

4. Open
=======

The phase of lclk at the link mux output, from the routed timing, is
499.37 ps (high, SS) and 499.53 ps (low, FF) against the 500 ps target, so
``make lclk-phase-layout`` fails and ``signoff/pending`` lists it. The high
and low phases add up to the 1000 ps period, so both reach 500 ps only if
the mux's rise and fall delays are equal at each corner. Three attempts are
recorded in ``layout_clocks.rst``: sizes of the OR3 output behind AND2 gates
(best 484.7 ps at SS), NAND2 gates into a NAND3 output as built (0.5 to
0.6 ps short on the layout of record), and the other sizes of the NAND pair
(493.4 to 499.6 ps at the worse corner). The simulation of ten switches (``make lclk-phase``)
gives no phase under 500 ps, and the bench's rate-switch run passes on the
RTL and on the synthesized and final netlists (gatesim).
