.. ==============================================================================
.. equivalence.rst: equivalence of the netlists with the RTL
.. ==============================================================================

==========================================
Run record: equivalence of netlist and RTL
==========================================

1. What was run
===============

``make equiv`` proves two netlists equal to the RTL: the synthesized
netlist, and the netlist of global placement (``3_3_place_gp.odb``), which is
the last stage that continuous integration builds. The reference is the RTL
read as written, flattened into word-level cells, with the Liberty views of
the cells and the four memory masters, so the 15 memories are compared at
their pins. Synthesis is run once more to write its inner stages, which guide
the search, and its netlist must be byte for byte the flow's. The placed
netlist is compared in functional mode, with ``scan_en`` held low and
``scan_out`` taken out of the reference and of a copy of the netlist, so the
same job serves a layout with or without scan chains. Taps and other cells
without a function are left out of that copy. Each job runs on 4 threads and
passes only if the check proves equality. The settings and their reasons are
in the Tools document, section 5.

All runs were made on the RTL of commit 724383e. The placed netlist was
checked twice: from a layout without scan chains (``scan_out`` tied low), and
from the current layout, with the scan flip-flops swapped in after the
floorplan and eight chains stitched after global placement (13,238 scan
flip-flops and 4 lockup latches).

2. Causes and fixes
===================

The first job stayed open at its 15 minute budget with no relation found
between the registers. Its diagnosis listed 908 points that differ, all
resting on an open net of the reference. These are the x values that the RTL
gives where ``probe_done_q[d5_entry]`` and ``free_now[pred_q[e]]`` index
72-entry vectors with 7-bit indexes, past entry 71. Synthesis may give any
value there, so an x of the reference is now taken as any value. The
findings of the reference name no other x than these reads (index, constant
and ``u_pending.d5_cancel``). Register names were not the cause. The
hierarchy separator differs (``/`` in the netlist, ``.`` in the reference),
but the check paired ``u_pending/has_pred_q[0]$_DFF_P_`` with its RTL bit by
name, and the clock gates, the falling-edge flip-flops of the clock muxes and
the kept registers all pass under the job below.

A strict job with registers paired one to one is refused beside this x
setting, so registers are free (the netlist must act as some power-up of the
RTL). No reset is named, since the three reset ports pass through
synchronizers and set no register directly. The job without a reset passes
as well, which claims more. Without the stage files, or with the rule on
pulses of clocks and resets turned on, the search stayed open at 180 s.

3. Results
==========

The jobs that were run are listed below. Times are wall-clock seconds of the
check alone, on 4 threads unless noted, with layout and sign-off runs sharing
the machine.

=====================================  =======================================  ============================  ======
Netlist                                Settings                                 Result                        Time
=====================================  =======================================  ============================  ======
Synthesized (first job, 6 threads)     x for every value, reset named           open, no relation found       879
Synthesized (6 threads)                registers paired, x for every value      open, 10,538 without partner  250
Synthesized                            final job with the reset named           equal                         24
Synthesized                            final job                                equal                         24
Placed, no scan                        final job, scan held                     equal                         26
Placed, eight scan chains              final job, scan held                     equal                         29
Synthesized                            final job without stage files            open                          180
Synthesized                            final job, x for every value             open                          180
Synthesized                            final job, pulse rule on                 open                          177
Synthesized                            final job, registers paired              refused                       0
Placed, eight scan chains              final job, scan_en not held              not equal, 14,171 points      144
=====================================  =======================================  ============================  ======

The whole target took 81 s, of which about 25 s was synthesis. The
synthesized job compared 190 outputs and 1,282 memory pins, over 13,553
register bits of the RTL and 13,523 flip-flops. The 30 bits without a
partner are bits that no output or memory pin depends on. The placed job
compared 182 outputs, without the eight ``scan_out`` bits, and 13,527
storage cells (the 4 lockup latches included).

4. Bad inputs
=============

``make test-equiv`` turns the OR2 that drives the write enable of the first
tag memory into an AND2, in a copy of the synthesized netlist. The check
found the difference at that memory's write and chip enables and named the
changed cell (142 s, 2 min 47 s for the target). Deeper faults did not all
end that way. The first XOR2 turned into an XNOR2, the first OR2 turned into
an AND2, and the write and chip enables of that memory exchanged each stayed
open at budgets of 240 to 480 s, the last with the exchanged pins named as
suspects. Each of these fails ``make equiv``, which passes on a proof
alone, but an open result gives no trace.

5. Not run or still open
========================

- Glitches on clocks and resets and the clock-domain crossings are not
  judged by this check (pulse rule off). They are left to timing and the
  crossing check.
- The placed job holds ``scan_en`` low, so shift through the chains is not
  proved here. The shift simulation covers it.
- Power-up values are not compared, because registers are free.
- Stages after global placement (clock tree, routing, final) are not checked.
- ``make test-equiv`` is not part of the continuous-integration target.
