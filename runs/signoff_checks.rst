.. ==============================================================================
.. signoff_checks.rst: whole sign-off with the added checks
.. ==============================================================================

================================================
Run record: whole sign-off with the added checks
================================================

1. What was run
===============

After release 1.0, four own checks and three bench phases were added, and
the layout was left as it was. ``make signoff`` was run twice in a clean
clone, each in an empty build folder, as listed below.

=====  ===========  ==============================================================  ===========
Run    Commit       Sources                                                         Time
=====  ===========  ==============================================================  ===========
18     f7e6d86      release 1.0 with the added own checks and their tests          53 min 5 s
19     fa4e993      run 18 with the new bench phases (design review, section 3)    53 min 29 s
=====  ===========  ==============================================================  ===========

Both runs rebuilt every stage from synthesis, and their final DEF is byte
for byte that of run 15 (sha256 540ca8ca...), so every layout figure of the
release stands. Run 18 lay outside the project's parent folder, where the
sign-off command found no lock to compare, so its ``lock`` check had nothing
to judge. It passed the other 28 checks. Run 19 lay beside the checkout and
gave SIGNOFF PASS with 29 checks, as release 1.0 did.

::

   PASS  bench        19 of 19 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 2666 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line equals that of release 1.0, and coverage (99.8% of lines,
97.5% of branches) and mutants (27 of 30 and 17 of 20, with the same
survivors 6, 26, 29, 93, 101 and 108) are unchanged.

2. Added checks
===============

The checks below were added after release 1.0. Each passed in both runs and
failed as it must on its bad inputs, which are now steps of ``make
signoff``.

===========================  ==========================================================  ==========================================
Check                        What it judges                                              Run 19
===========================  ==========================================================  ==========================================
``check-clock-tree``         scan_clk in scan_shift, skew on each tree                   32.4, 3.8 and 2.1 ps at SS on the core,
                                                                                         link and register trees
``clock-mux-gating``         every clock mux enable timed as a gating check at its       least slack +169.14 ps setup and
                             gate, at SS and FF, with the selects released               +80.73 ps hold
``test-owncheck``            the kept bad inputs of the own checks, now also in CI       all fail as they must
``test-lclk-phase-layout``   the phase check on a 40% duty-cycle copy of the clock       399.37 ps found at the mux output
``test-clock-mux-gating``    the gating check with a 300 ps hold margin asked            -87.19 ps found on the full-rate gate
===========================  ==========================================================  ==========================================

The bench phases added in run 19 are passed_over_16 and passed_over_summed
in ``test=credit_starve``, held_flit_reset and window_accepts in
``test=reset_fab``, and ack_across_fab_reset in ``test=reset_reg``. Each
failed on a mutated copy of the RTL before it was committed, as the design
review document gives in section 3. The mutant draw of the sign-off command
is fixed, so the scores did not move.

3. Open
=======

The own check ``lclk-phase-layout`` failed in both runs with the figures of
release 1.0, so ``make signoff`` ended with ``signoff: failed:
lclk-phase-layout``::

   check_lclk_phase: FAIL func_full SS: lnk_clk_f high phase 499.37 ps at the mux output, under 500
   check_lclk_phase: FAIL func_full FF: lnk_clk_f low phase 499.53 ps at the mux output, under 500

The gating check shows that a switch cuts no phase shorter than these
(Clock figures of the routed layout, section Enables during a switch). The
item stays in ``signoff/pending`` after three attempts, and the block is not
signed off. The scan shift simulation passed (8 chains, 0 wrong bits), the
four-state reset check passed, and the RTL rate-switch simulation gave no
phase under 0.500 ns over ten switches.
