.. ==============================================================================
.. scan.rst: scan chains put into the layout and shifted in simulation
.. ==============================================================================

==========================
Run record: scan insertion
==========================

1. What was run
===============

The flow was taken from synthesis to GDS four times in a build folder of its
own (``make BUILD=build/flow_scan THREADS=8 gds``), with the flip-flops
swapped for scan flip-flops after the floorplan and the eight chains
stitched after global placement, as the implementation document describes
in its section Test, and then once in the main build folder. Each routed layout
was timed in every mode at the slow corner by ``make timing`` with
``TIMING_STAGE=6_final``, and its final netlist was shifted by ``make
scan-sim``. Sign-off's slack, clock, electrical, crossing and structure
checks (``signoff run ... --only slack,clocks,electrical,crossings,structure``)
were run on the second, third and fourth layouts, with a copy of the
configuration whose files point at the build folder.

2. Causes and fixes
===================

The stitch was first meant for the hook after the flow's global placement
without pins. That placement is skipped because the floorplan places every
pin, so the chains are stitched in the hook after the main global
placement, once the clock-mux roots have been moved.

At the clock tree of the first layout, the worst setup path ran from the
lockup latch of chain 1 to the first link flip-flop after it (-267.6 ps), and
2,508 endpoints missed hold. With ``scan_en`` free, the flow timed the two
lockup crossings between fab_clk and the link clocks as ordinary paths
between unrelated clocks. Such a path is used only in shift, where every tree
runs on scan_clk, so it is now false between functional clocks.

In func_full the same tree stage then read -4840.4 ps, from the last
flip-flop of chain 6 to ``scan_out[6]``, and -200.9 ps of hold from
``scan_in[7]``. The library times SI with no condition on SE, so the scan
ports were timed against scan_clk from fab_clk registers. The functional
modes now set them false, and the stage read +60.9 ps and +36.7 ps of hold.

Sign-off's crossing search on the second layout found 8 functional
registers, the last of each chain, reaching ``scan_out`` ports that are timed
on scan_clk, in func_full and func_half. Each scan_out is now driven by an AND
of the chain's end and ``scan_en`` in place of a buffer, so the port is 0
outside shift as in the RTL. Sign-off's electrical check on the third layout
then found the eight ports driven by logic with no buffer between, so a
BUFx2 now stands beside each scan_out pin after its gate.

The placed-design check found 1,240 supply pins on no net, those of the 620
cells that the stitch adds. The stitch now connects them. The placement,
tree, routing and final stages also did not rerun when only a constraint file
changed, although each reads them for repair, so they now take the
constraint files as inputs.

3. Results
==========

The stitch gave eight chains of 1,654 and 1,655 flip-flops, with two lockup
latches in each of chains 0 and 1 (register to core, core to link) and none
elsewhere. ``make scan-sim`` shifted 3,374 bits through every chain of each
final netlist and found every bit as expected, 1,720 or 1,721 a chain.
``make test-scan-sim`` failed as it must on its two bad cases, on the bad
chain alone, with the lines below.

::

   chain 3: length 1655, not inverting, 1720 bits checked, 821 wrong
   chain 5: length 1655, inverting, 1720 bits checked, 842 wrong

The figures of the layout before scan (run 5 of the run table) and of the
fourth scanned layout (run 9), which the main build reproduces, are listed
below. Slacks are the flow's, at the slow corner with its extracted
parasitics.

=====================================  ======================  ======================
Figure                                 Before scan             With scan
=====================================  ======================  ======================
Standard cells, final                  65,241                  67,906
Cell and macro area                    15,274 um2              16,494 um2
Utilization                            57.2%                   61.8%
Hold buffers, tree and global route    1,651 and 391           2,991 and 1,089
Setup WNS, func_full                   +31.9 ps                +33.3 ps
Hold WNS, func_full                    +41.5 ps                +37.6 ps
Setup WNS, scan_shift                  +827.6 ps               +855.6 ps
Hold WNS, scan_shift                   +36.9 ps                +29.8 ps
Global routing overflow                27, 9 after repair      15, 12 after repair
Routed wire length                     387,157 um              443,232 um
Router violations                      0                       0
=====================================  ======================  ======================

On the third layout, which differs from the fourth only in the scan_out
buffers, sign-off passed its slack, crossing and structure checks. Its worst
setup slack in func_full was +40.3 ps at SS, against +42.6 ps before scan,
and its worst hold slack +11.7 ps at FF (+11.4 ps in scan_shift), against
+11.9 ps. The memory paths are estimates. On the fourth layout sign-off
passed its slack, electrical, crossing and structure checks, with +44.5 ps of
setup at SS in func_full and +11.6 ps of hold at FF in every mode.

4. Not run or still open
========================

- The crossing and structure checks of the second layout failed, on the
  scan_out paths mended above and on unread register-port inputs that were
  listed later. The clock checks of the second and third layouts did not
  finish and were stopped.
- Sign-off's clock check on the fourth layout was still running when this
  record was written.
- No ATPG was run, so stuck-at coverage and capture are unchecked. The shift
  simulation has no delays.
- About 4,100 hold buffers now stand on the chains. Chains ordered along the
  clock tree's leaf clusters would need fewer.
