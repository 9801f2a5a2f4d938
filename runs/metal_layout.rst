.. ==============================================================================
.. metal_layout.rst: run record of the release 1.4 change in metal
.. ==============================================================================

=============================================
Run record: change in metal of release 1.4
=============================================

1. What was run
===============

Run 33 is the change of release 1.4 on a copy of the routed 1.3 layout (run
31), built by ``make metal-gds`` (``flow/metal.mk``, ``eco/metal/layout.tcl``)
in ``build/metal_flow`` on 8 threads, and signed off with ``signoff run
signoff/mse_1g_eco.toml --record`` in the working build. The flow, the
patches and the configuration are those of commits 63392d1 (RTL patch) and
563b843. The own checks ran by ``make metal-owncheck`` and the views by
``make metal-handoff``, with the scripts of commit 4b6c857 on the same
layout. The 1.3 database was read and not written: its final DEF still has
sha256 ad35b68c..., which ``make spare-release-def`` checks.

2. Change
=========

The script found every gate by query from its register and traced each
input back to its register before the edit, then took five spares of
cluster c21 off their tie nets. It printed the nets it found and the term of
each spare:

::

   metal_eco: CONTROL data _025798_, write data net9107, reset leaf net4669
   metal_eco: read load net3593, its complement net3592, upper word bits zero _025898_
   metal_eco: 5 spares used, 17 nets touched
   metal_eco: spare_c21_nor2_0 A=net9107 B=net4669 Y=metal_eco_control_data  (CONTROL[0] data: ~(~csr_wdata[0] | reset))
   metal_eco: spare_c21_and2_0 A=_000321_ B=_000322_ Y=metal_eco_address_3_2_zero  (address bits 3 and 2 zero)
   metal_eco: spare_c21_aoi21_0 A1=_025898_ A2=metal_eco_address_3_2_zero B=net3592 Y=metal_eco_read_load_not_id  (...)
   metal_eco: spare_c21_nor2_1 A=net3592 B=metal_eco_read_load_not_id Y=metal_eco_read_load_id  (...)
   metal_eco: spare_c21_or2_0 A=_042431_ B=metal_eco_read_load_id Y=metal_eco_read_data_2  (...)

The reset input is ``net4669``, a leaf of the core reset with 14 loads in
1.3, and not the synchronizer's output. The 17 nets whose pins changed were
routed with the 64,516 other signal nets held as fixed shapes. The router's
first pass left 173 violations and its repair passes none, in 5 s, so no
neighbour was freed. ``make metal-wire-diff`` then found exactly these 17
nets changed in the DEF, and no component moved:

.. include:: metal_rerouted.rst

The new wires lie on M2 to M5, and their vias to the pins draw on M1.
``make metal-masks`` compared the two GDS files layer by layer, each
flattened through the via cells. Eight masks change, and M1 is not among
them, since the new vias' M1 shapes lie within the cells' pins:

.. include:: metal_masks.rst

3. Timing of the change
=======================

``make metal-timing`` read each mode at SS, TT and FF on the flow's
extraction, before and after the change. The worst slacks of the block did
not move, and the four register inputs that the change alters keep wide
margins. The table gives func_full; func_half is the same.

================================  ===========  ==========
Endpoint                          Setup at SS  Hold at FF
================================  ===========  ==========
``u_csr/cfg_spec_enable/D``       +281.8 ps    +55.2 ps
``u_csr/csr_rdata[0]/D``          +352.3 ps    +46.9 ps
``u_csr/csr_rdata[1]/D``          +350.0 ps    +44.1 ps
``u_csr/csr_rdata[2]/D``          +302.1 ps    +72.6 ps
Block, worst (before and after)   +27.8 ps     +14.8 ps
================================  ===========  ==========

4. Sign-off
===========

``signoff run signoff/mse_1g_eco.toml --record`` gave SIGNOFF PASS in 31
min, and wrote the record rows of ``mse_1g-eco``. The frozen check found no
change of ports, pins, pin order, outline, base layers or clock tree, and
none on the eleven listed layers, and the goals were met:

::

   PASS  frozen       17 of 17 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  slack        54 of 54 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=10506 wire_length_um=5.206e+05 power_mw=51.183 period_ns=1 setup_slack_ns=0.034933 hold_slack_ns=0.013381 ...
   SIGNOFF PASS mse_1g-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, and ``nets_rerouted`` 17 of at most 17. The table
compares the sign-off figures with those of release 1.3 (run 31).

==============================  =================  =================
Figure                          Release 1.3        Release 1.4
==============================  =================  =================
Setup, func_full, SS            +34.9 ps           +34.9 ps
Hold, FF (scan_shift)           +12.8 ps           +13.4 ps
Static drop, worst rail         1.69%              1.69%
Cell area                       10,506 um2         10,506 um2
Wire length                     520,429 um         520,600 um
Power, workload at TT           51.17 mW           51.18 mW
DRC, LVS                        clean              clean
==============================  =================  =================

The worst hold at FF is the same path in both (``scan_in[7]`` to the scan
input of ``u_pending/rel_issued``), 0.5 ps better on 1.4. Neither end of it
is on a rerouted net, so the difference comes from sign-off's extraction of
a neighbouring wire; it was not traced further. The equivalence check
proved the final netlist equal to the 1.4 sources synthesized at 1.000 ns
(``make metal-synth``), and the RTL check equal to the 1.4 RTL.

5. Own checks and hand-off
==========================

``make metal-owncheck`` passed every check but the lclk phase at the mux
output, which is the same as on 1.3 (low 498.72 ps at SS, 499.16 ps at FF)
and has its pending row (``metal_lclk_phase_layout``). Clock skew and
insertion, SLVT share, plan against 1.0, exceptions, supplies, scan shift,
four-state run, clock mux gating and the rate switches on the 1.4 netlist
gave the figures of 1.3. The spare check with the list of used spares:

::

   check_spares: 852 spare cells in 46 clusters, 63239 other placed cells, 1.35%
   check_spares: 5 spares used, 847 left
   check_spares: cluster c21 (full): 19 of 24 left, used and2 1, aoi21 1, nor2 2, or2 1
   check_spares: reach of xor2    24.84 um at worst (u_pending/g_entry[48].entry_line_q[20]$_DFF_P_)
   check_spares: PASS

The reach table of the spares that are left, and the worst reach of each
core-set type, are those of 1.3 line for line. Its bad copy of the 1.4
layout, with the output of ``spare_c21_xor2_0`` wired and not listed and
input A of ``spare_c21_nor2_0`` back on its tie net, failed on both
messages, as did the kept case in ``tests/cases/spares_used_bad``.

``make metal-handoff`` wrote and checked the views of 1.4. Every one of 192
port paths of a view at a top lies within 1.2 ps of the flat block, and
``make metal-view-shift`` finds them moved from the views of 1.3 by 0.1 ps
on the mean and 0.6 ps at most.

6. Not run
==========

No spare flip-flop was used, so the procedure's step for a spare flip-flop
and the ``clock_tree`` exception were not exercised. The spare cells are not
simulated apart from the five used gates, which the gate-level runs and the
equivalence proof cover.
