.. ==============================================================================
.. signoff_first.rst: first whole sign-off of the routed layout
.. ==============================================================================

=========================================
Run record: first whole sign-off of mse
=========================================

1. What was run
===============

The sign-off command was run whole (``signoff run signoff/mse.toml -j 8``) on
the final layout of run 5, the unscanned layout at 72 pending entries, with
the configuration of commit a53e70e. It took 45 minutes. Its crossing entries
had first been written from a run of the crossings check alone. After the
fixes in section 3, the checks that they touch were run again on a copy of the
same layout (``--only structure,macros,power,ir,parasitics,corners,slack,
clocks,electrical,sdc,constrained,exceptions,record --record``). The
project's own checks of section 4 were run on the same layout.

2. Result
=========

The verdict was ``SIGNOFF FAIL``: 24 checks passed, five failed, and frozen,
antenna, rebuilt, levels and faults had nothing to judge. The failing lines
of the report were these::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    FAIL  gatesim      2 of 24 items passed
            fail synth/test=workload: fails from ones: BENCH FAIL, after: BENCH ERROR 4.500 ns,
            fab cycle 4, [7 link reset] flit driven 5 link cycles into the power-up reset
    FAIL  structure    4 of 6 items passed
            fail constant_output: 8 constant outputs not listed under [[allow]] ...: scan_out[0] ...
            fail unread_input: 22 unread inputs not listed under [[allow]] ...: reg_addr[0], reg_addr[1], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.4301 % (at most 3), 24 mV at u_out_fifo/u_word_rf_0/u_macro
            fail drop/VSS: 3.7311 % (at most 3), 26.1 mV at u_out_fifo/gen_high.u_word_rf_1/u_macro
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mse: run once with --record, and commit it

Timing, clocks, equivalence with the RTL and the synthesized netlist, DRC, LVS,
routing, grid and crossings passed. The worst setup slack was +42.6 ps
(func_full and func_half at SS) and the worst hold slack +11.9 ps (FF).

3. Causes and fixes
===================

The crossings check alone first found 4,666 crossings in each functional mode
and 8 in shift with no entry. Each synchronizer first stage, Gray pointer,
handshake, held word and clock-mux select now has an entry with its reason,
the resets have their own entry for shift, and all 25 items pass.

Of the 22 unread inputs, 14 are register-port bits that the register map
ignores (``reg_addr[1:0]`` and ``reg_wdata[31:20]``). They are now allowed
with that reason. The other eight, ``scan_in``, and the eight constant
``scan_out`` bits belong to the unstitched chains and are left to the scanned
layout.

The static drop was computed at 98.9 mW, twice the 50 mW that the grid was
sized for. The memories took 77.7 mW of it: the kit's fake views carry
placeholder power tables (51.2 mW at the workload), and the check added the
specified 2.5 and 1.5 mW per macro on top. The memories are now timed and
powered from run-time copies of their views without those tables, so each
takes its specified power once. Timing from the copies is unchanged and
the macros check still passes.

The record had no row. The second run wrote eight of its figures to
``runs/signoff.csv`` with ``--record``, from the unscanned layout, and passed
every check that it ran except structure (the scan ports).

The figures before and after the fixes are listed below.

==============================  ======================  ======================
Item                            Whole run               After the fixes
==============================  ======================  ======================
Crossings without an entry      4,666 and 8             0
Unread inputs not listed        22                      8 (scan_in)
Power at the workload           98.9 mW                 47.8 mW
Static drop, VDD                3.43% (24.0 mV)         1.42% (9.9 mV)
Static drop, VSS                3.73% (26.1 mV)         1.53% (10.7 mV)
Worst setup slack, SS           +42.6 ps                +42.6 ps
Worst hold slack, FF            +11.9 ps                +11.9 ps
==============================  ======================  ======================

4. Own checks
=============

The targets that the command does not measure are checked by the project's
own scripts (``make owncheck``), each of which fails on a bad input kept in
``tests/cases`` (``make test-owncheck``). Their results on the unscanned
layout are listed below. Skew and insertion delay are read from the flip-flop
clock pins at SS with the 5% derate, without the memories and the clock-mux
select flip-flops, which sit on the raw sources.

====================================  ==========================  ==========
Target                                Measured                    Result
====================================  ==========================  ==========
Skew, fab_clk                         31.6 ps (251.0 to 282.6)    pass
Skew, lnk_clk_f and lnk_clk_h         3.2 ps                      pass
Skew, reg_clk                         1.1 ps                      pass
Insertion delay, fab_clk              282.6 ps                    pass
Insertion delay, lclk                 157.6 ps (lnk_clk_f)        pass
SLVT share                            0% of 59,819 cells          pass
Starting utilization                  54.30%                      pass
Height over width                     1.599                       pass
Supply straps on M8 and M9            19 and 12 for each net      pass
====================================  ==========================  ==========

Signals above M7 are judged by the command's routing check (``top_layer``).
The floorplan of the scanned flow, which was being built during this run,
starts at 57.91%, because the scan flip-flops are swapped in at the floorplan
while the outline is still sized from the unscanned netlist.

5. Still open
=============

- gatesim fails from the all-ones start in 22 of 24 runs. The link mux starts
  with all three enables set, and the scan_clk enable clears only after two
  scan_clk falling edges, so lclk gives the link side's reset synchronizer no
  edge for about 20 ns while ``lnk_flit_valid`` holds its start value. This
  needs an RTL or specification change. The mechanism is read from the mux
  logic and was not traced in a waveform.
- mutants: 24 of 30 caught, six survivors in the tracker buffers, the demand
  FIFO's commit-pointer reset, a clock gate's test enable and the history
  sweep address.
- The scan ports, until the scanned layout is judged, and the starting
  utilization of the scanned floorplan.
- The command's drc ran on 62 of the die's 308 windows.
