.. ==============================================================================
.. signoff_final.rst: whole sign-off of the scanned layout
.. ==============================================================================

==============================================
Run record: whole sign-off of the scanned layout
==============================================

1. What was run
===============

The sign-off command was run whole, with ``--record``, on the final layout of
run 9 (eight scan chains, the outline of the unscanned netlist), from a clean
clone of commit 5ae83f4 (``signoff run signoff/mse.toml -j 8 --record``). It
took 42 minutes. The HEAD of that time had the bench fix for the power-up
reset but not the last stride phase (commit 27d85ac), so the mutant check ran
on the earlier vectors. The own checks (``make owncheck``, ``make scan-sim``,
``make xprop``, ``make lclk-phase``) were run on the same layout.

2. Result
=========

The verdict was ``SIGNOFF FAIL``. Of the checks that judged something, 23
passed: among them slack, clocks, electrical, corners, parasitics, crossings,
equivalence with the RTL and the synthesized netlist, placement, routing,
grid, macros, power, static drop, DRC and LVS. The failing lines were these::

    FAIL  constrained  24 of 26 items passed
            fail crossings/func_full: fab_clk to lnk_clk_f: no bound on the paths to
            u_link/hdr_drop_gray[1]$_DFFE_PP_/SI, ...; reg_clk to fab_clk: ...; scan_clk to fab_clk: ...
    FAIL  exceptions   2 of 3 items passed
            fail paths: 3 of 46 exceptions match no path in any mode: set_false_path at
            constraints/common.sdc:115, constraints/func_full.sdc:36, constraints/func_half.sdc:36
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 set aside)
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row mse:gatesim:*: remove the row
    FAIL  structure    7 of 9 items passed      (two pending rows with nothing under them)
    FAIL  record       0 of 1 items passed      (a pending row with nothing under it)

Gate-level simulation now passes from every start, all ones included, after
the bench judged the power-up reset from the time the clock muxes settle. The
structure check passes with the chains stitched. The three stale rows were
removed. With the stride phase of commit 27d85ac the mutant score is 26 of 30
(86.7%) in a run of the bench and mutant checks alone (CI's function checks
gave the same pass). What is left is the constraints of the scan paths: the
shift paths into scan-input pins cross between the trees in the functional
modes without a bound, and three false paths written for scan match nothing.
Both stand in ``signoff/pending``.

3. Figures
==========

The main figures of the run are listed below.

==================================  ===================================
Figure                              Value
==================================  ===================================
Setup slack, func_full/half, SS     +44.5 ps
Setup slack, scan_shift, SS         +858.5 ps
Hold slack, every mode, FF          +11.6 ps
Hold slack, func_full, SS           +37.9 ps
Clock skew (sign-off)               33.4 ps
Clock slew at the typical corner    31.9 ps
Static drop VDD, VSS                1.39%, 1.69%
Power at TT, workload               48.8 mW
Placed cells                        62,484
Utilization after routing           61.8%
DRC, LVS, router violations         0, pass, 0
Lines, branches covered             99.8%, 97.5%
==================================  ===================================

The own checks on the same layout gave fab_clk skew 29.4 ps and insertion
280 to 309 ps, lclk skew 2.9 ps and insertion up to 172 ps, SLVT share 0%, a
shift of 3,374 bits through each of the eight chains with no wrong bit, no
unknown control output after reset, and a shortest lclk phase of 0.500 ns
through ten rate switches. The starting utilization of this layout was
57.91%, which run 11 brought to 54.2% with a wider outline; that layout has
not had a whole run yet.

4. Not run
==========

DRC ran on a sample of the die's windows, as the command does for a die of
this size. The hand-off timing views were not compared with sign-off's flat
timing.
