.. ==============================================================================
.. handoff.rst: hand-off views, their constraints and their timing
.. ==============================================================================

==============
Hand-off views
==============

1. Views
========

``make handoff`` writes the views below into the hand-off folder. It reads
the flow's final results and never rebuilds them. The constraints replace
the copies of the sign-off files, which source the sign-off helper and so
cannot be read by an integrator's timer.

==============  ===============================  ==================================================
View            File                             Made by
==============  ===============================  ==================================================
Layout          ``mse.gds``                      copy of the final GDS
Abstract        ``mse.lef``                      ``write_abstract_lef -bloat_occupied_layers``
Timing          ``lib/mse_<mode>_<corner>.lib``  ``write_timing_model``, one session for each mode
                                                 (func_full, func_half, scan_shift) and corner
                                                 (SS, FF, TT)
Netlist         ``mse.v``                        copy of the final netlist
Parasitics      ``mse.spef``                     copy of the final SPEF
Constraints     ``sdc/mse_<mode>.sdc``           ``flow/handoff_sdc.tcl``, one session for each mode
==============  ===============================  ==================================================

The views of record come from run 15 (section 4). Those of run 11, the
first made this way, are kept in section 5.

2. Constraints
==============

2.1 How they are written
------------------------

Each mode's SDC is written in a timing session of its own on the final
netlist and SPEF with the SS libraries. The SPEF is read before the
constraints, as sign-off reads it, so that the reference registers are
picked on the extracted wires. The mode file is then sourced with the
clock tree marked as built. Every constraint command that it or a file it
sources runs is recorded with its file, line and words, and so is every
object query, so each list of objects is written back as the query that found
it (``[get_pins -hierarchical {*_sync/stage_q[0]*/D}]``, not 59 pin names).
Commands that the sign-off helper runs on its own are left out.

The file is then written in the order of the mode file, with the files it
sources in place. The comments of the sign-off files stay above the commands
they explain, so every exception keeps its written reason, and a paragraph
that only sets a variable keeps its comment (the reason for the crossing
bound of 1000 ps). The Tcl is gone: loops are unrolled, variables are
replaced by their values, and ``source`` lines are dropped. A last section
sets ``set_propagated_clock [all_clocks]``, since the trees are built.

``at_mean_arrival`` gives ``-clock CLOCK -reference_pin PIN``, where PIN is
the register clock pin nearest the clock's mean arrival. The timer counts
such a delay from the pin's late arrival for an input's ``-max`` and from
its early arrival for ``-min``, and the other way round for an output, as
its reports with the sign-off files show. Each budget is written with the same
figure added, as a number to 0.1 ps. In the functional modes scan_clk
reaches no register, so its budgets count from its edge at the port. The
request budget of func_full on run 15 reads as follows.

::

   # fab_clk budgets count from its mean arrival at the registers, which is
   # 258.6 ps at SS on the layout named above. The register nearest that mean,
   # u_tracker/ctr_wb_word[4]$_DFF_P_/CLK, is reached 239.7 ps early and
   # 277.5 ps late. Each input delay below adds the late figure to its -max
   # budget and the early one to its -min budget, and each output delay
   # takes the early figure off -max and the late one off -min.

   set_input_delay -clock fab_clk -max 777.5 [get_ports {req_valid req_data[*]}]
   set_input_delay -clock fab_clk -min 239.7 [get_ports {req_valid req_data[*]}]
   set_output_delay -clock fab_clk -max 260.3 [get_ports req_ready]
   set_output_delay -clock fab_clk -min -277.5 [get_ports req_ready]

The numbers hold at SS only, and each file says so in its header.
``HANDOFF_SDC_CORNER`` sets the corner of the figures. A file for FF holds
its own figures and the reverse error at SS.

``write_sdc`` was tried on func_full of run 11 and not used. It writes no
comment, so the reasons are lost, it keeps ``-reference_pin`` with an inner
pin, which a timer on the views cannot find, and it writes one line for each
port bit and side (3,278 lines, 474 of them input delays).

2.2 Read-back check
-------------------

``make handoff-check`` reads each file back in a fresh session of its own on
the hand-off netlist and SPEF (``flow/handoff_sdc_check.tcl``). It fails on
a ``source`` command, on an object query that matches nothing or an empty
``-from``, ``-to`` or ``-through`` list, on any warning of ``check_setup
-verbose``, and on any path from or to a data port that ``report_checks
-unconstrained`` puts in the group unconstrained. It lists the objects that
each exception names.

``make test-handoff-check`` reads three bad constraint files: func_full
without the release budget, func_half with one select flip-flop renamed,
and the sign-off file of scan_shift itself, which sources other files.

3. Timing views and flat timing
===============================

3.1 Timing views
----------------

Each view is written from its mode's hand-off SDC without the
``set_driving_cell`` lines, because ``write_timing_model`` counts the clock
port's driving cell into every arc. The clocks are propagated by the file.
Each session warns that the model writer leaves out the exceptions with
``-through`` or ``-to``.

3.2 Comparison method
---------------------

``make handoff-compare`` times one bit of each interface in each mode, at SS
and at FF, in three sessions for each mode and corner. The flat session
reads the netlist, the SPEF and the mode's hand-off SDC. The view session
places the view alone in a shell with the block's ports and takes from the
same SDC the clocks, port drivers, loads and port delays, with no derate and
no uncertainty, so its figures are those of the view's tables. The top
session adds the mode's derates on cells and nets and its clock
uncertainty, as a top with the block's constraints would.

Every figure is counted between the block's pins from the report of the
worst path (``full_clock_expanded``, 0.001 ps). At SS an input gives its
setup and an output its latest clock-to-output, and at FF an input gives its
hold and an output its earliest clock-to-output. With a the data's arrival
at the input port, A at the endpoint, R the required time and c the clock's
arrival at the clock port, setup is c - R + A - a, hold is R - (A - a) - c,
and clock-to-output is A - c. ``scripts/handoff_compare.py`` writes the
table.

4. Layout of record: run 15
===========================

4.1 Layout and commands
-----------------------

The views of record were made from the routed layout of run 15, in
``build/flow``, built from commit 1207e81. The make run that started the
whole sign-off of this layout found the inputs of every flow stage
unchanged, and the flow's inputs in the checkout equal those of that commit.
The final SPEF has the sha256 2fa95bcf4d457dbe (first 16 digits), which
each hand-off SDC quotes, and the constraints were read as committed.

::

   make handoff            THREADS=4
   make handoff-compare    THREADS=4
   make test-handoff-check THREADS=4

``make handoff``, with its check and the SDC read-back, took 2 min 25 s,
and ``make handoff-compare`` took 26 s.

4.2 Reference registers
-----------------------

The registers from which the port budgets count, and their arrivals at SS on
run 15, are listed below.

============  ==========  ==============================================  =========  ========  ========
Clock         Modes       Register nearest the mean                       Mean (ps)  Early     Late
============  ==========  ==============================================  =========  ========  ========
fab_clk       func_*      ``u_tracker/ctr_wb_word[4]$_DFF_P_/CLK``        258.6      239.7     277.5
lnk_clk_f     func_full   ``u_link/reserve_q[5]$_DFFE_PP_/CLK``           157.8      141.9     173.6
lnk_clk_h     func_half   ``u_link/reserve_q[5]$_DFFE_PP_/CLK``           159.2      144.9     173.6
reg_clk       func_*      ``u_regport/csr_addr[9]$_DFFE_PP_/CLK``         111.5      102.8     120.3
scan_clk      scan_shift  ``u_tracker/ctr_read_q[3][12]$_DFF_P_/CLK``     340.4      316.5     364.2
============  ==========  ==============================================  =========  ========  ========

4.3 Checks
----------

``make handoff`` ended with its check, which passed. The abstract, the nine
timing views and the GDS were read as below.

::

   handoff_check: LEF mse 137.808 x 217.890 um, 439 signal pins, supplies VDD VSS
   handoff_check: mse_func_full_ss read, 439 pins, 439 of 439 ports
   handoff_check: func_full req_ready clock-to-output (ps) ss 456.44 ff 243.52 tt 319.6
   handoff_check: func_half req_ready clock-to-output (ps) ss 456.44 ff 243.52 tt 319.6
   handoff_check: scan_shift req_ready clock-to-output (ps) ss 519.02 ff 287.31 tt 370.33
   handoff_check: PASS
   handoff_check: GDS top cells ['mse'] box (0,0;137.808,217.89)

Each of the nine views had 439 of 439 ports, and the copies of the GDS,
netlist and SPEF equal their sources. The three hand-off SDC files passed
the read-back, as below.

::

   handoff_sdc_check: mse_func_full.sdc read, 88 constraint commands
   handoff_sdc_check: mse_func_full.sdc paths from or to 434 data ports searched for unconstrained ones
   handoff_sdc_check: mse_func_full.sdc PASS
   handoff_sdc_check: mse_func_half.sdc read, 88 constraint commands
   handoff_sdc_check: mse_func_half.sdc PASS
   handoff_sdc_check: mse_scan_shift.sdc read, 67 constraint commands
   handoff_sdc_check: mse_scan_shift.sdc PASS

The exceptions of func_full name the objects below.

=================================  =======================================
Exception                          Objects named
=================================  =======================================
Asynchronous inputs                6 ports
First stages of the synchronizers  4 clocks, 59 pins
Clock-mux select synchronizers     7 exceptions of 1 pin and 1 or 3 clocks
Register-port command words        31 cells, 1 clock
Register-port read data            32 cells, 1 clock
Speculative FIFO rows              768 cells, 2 clocks
Credit reserve                     8 cells, 2 clocks
scan_in                            8 ports
Scan lockup latches                4 cells
=================================  =======================================

``make test-handoff-check`` passed: each of its six bad copies failed the
check as required. The three bad constraint files failed as follows.

::

   handoff_sdc_check: FAIL mse_func_full.sdc check_setup: Warning: There are 18 output ports missing set_output_delay.
   handoff_sdc_check: FAIL mse_func_full.sdc: the path to rel_valid is unconstrained
   handoff_sdc_check: FAIL mse_func_half.sdc: get_pins u_link_clk_mux/u_en3_s1/D matches nothing
   handoff_sdc_check: FAIL scan_shift.sdc sources constraints/common.sdc

The first two lines are 2 of the 20 failures of func_full without the
release budget, the third is 1 of the 4 failures of func_half, and the last
is 1 of the 2 failures of the sign-off scan_shift file. The bad abstract
(no pin req_ready), the func_half view at SS with reg_ack renamed and the
func_full view at SS labelled FF failed as follows.

::

   handoff_check: FAIL LEF has no pin req_ready
   handoff_check: FAIL mse_func_half_ss: no pin reg_ack
   handoff_check: FAIL func_full: clock-to-output of req_ready does not fall from slow to fast corner (ss 456.44 ff 456.44)

4.4 Views against the flat timing
---------------------------------

The comparison of run 15 is given below (ps), as ``make handoff-compare``
wrote it. None of the 42 port paths passes through a memory.

===================  ==========  ======  ===================  ======  =====  ===========  =====  ==========
Port                 Mode        Corner  Check                View    Flat   View - flat  Top    Top - flat
===================  ==========  ======  ===================  ======  =====  ===========  =====  ==========
req_data[0]          func_full   SS      setup                 -35.4   -2.4        -33.0   -2.0         0.4
req_data[0]          func_full   FF      hold                   93.1  101.5         -8.4  101.1        -0.4
req_data[0]          func_half   SS      setup                 -35.4   -2.4        -33.0   -2.0         0.4
req_data[0]          func_half   FF      hold                   93.1  101.5         -8.4  101.1        -0.4
req_data[0]          scan_shift  SS      setup                -100.0  199.0       -299.0  200.0         1.0
req_data[0]          scan_shift  FF      hold                  141.5  150.5         -8.9  149.5        -0.9
prb_txn_id[0]        func_full   SS      setup                 -13.9   19.3        -33.2   19.5         0.2
prb_txn_id[0]        func_full   FF      hold                   87.2   95.6         -8.4   95.2        -0.4
prb_txn_id[0]        func_half   SS      setup                 -13.9   19.3        -33.2   19.5         0.2
prb_txn_id[0]        func_half   FF      hold                   87.2   95.6         -8.4   95.2        -0.4
prb_txn_id[0]        scan_shift  SS      setup                 -78.5  220.6       -299.1  221.5         0.9
prb_txn_id[0]        scan_shift  FF      hold                  135.7  144.6         -8.9  143.7        -0.9
rel_valid            func_full   SS      clock-to-output max   408.5  428.8        -20.3  428.9         0.1
rel_valid            func_full   FF      clock-to-output min   207.3  197.3         10.0  196.9        -0.4
rel_valid            func_half   SS      clock-to-output max   408.5  428.8        -20.3  428.9         0.1
rel_valid            func_half   FF      clock-to-output min   207.3  197.3         10.0  196.9        -0.4
rel_valid            scan_shift  SS      clock-to-output max   478.1  502.5        -24.4  502.0        -0.5
rel_valid            scan_shift  FF      clock-to-output min   252.6  240.7         11.8  239.9        -0.8
lnk_flit[0]          func_full   SS      clock-to-output max   332.0  348.0        -16.0  348.6         0.6
lnk_flit[0]          func_full   FF      clock-to-output min   156.9  149.2          7.7  149.0        -0.2
lnk_flit[0]          func_half   SS      clock-to-output max   333.5  349.6        -16.1  350.2         0.6
lnk_flit[0]          func_half   FF      clock-to-output min   159.7  151.8          7.9  151.7        -0.1
lnk_flit[0]          scan_shift  SS      clock-to-output max   497.6  523.0        -25.4  522.5        -0.5
lnk_flit[0]          scan_shift  FF      clock-to-output min   263.9  251.5         12.4  250.7        -0.8
lnk_credit_count[0]  func_full   SS      setup                  59.0   89.0        -30.0   89.0        -0.0
lnk_credit_count[0]  func_full   FF      hold                   29.4   37.5         -8.1   37.4        -0.1
lnk_credit_count[0]  func_half   SS      setup                  54.8  114.8        -60.1  114.8        -0.1
lnk_credit_count[0]  func_half   FF      hold                   30.5   38.5         -8.0   38.5        -0.0
lnk_credit_count[0]  scan_shift  SS      setup                 -96.8  202.4       -299.1  203.2         0.9
lnk_credit_count[0]  scan_shift  FF      hold                  143.2  152.1         -8.9  151.2        -0.9
reg_wdata[0]         func_full   SS      setup                  57.6  357.5       -299.9  357.6         0.1
reg_wdata[0]         func_full   FF      hold                   12.7   20.8         -8.1   20.7        -0.1
reg_wdata[0]         func_half   SS      setup                  57.6  357.5       -299.9  357.6         0.1
reg_wdata[0]         func_half   FF      hold                   12.7   20.8         -8.1   20.7        -0.1
reg_wdata[0]         scan_shift  SS      setup                -126.0  173.1       -299.1  174.0         0.9
reg_wdata[0]         scan_shift  FF      hold                  146.2  155.1         -8.9  154.2        -0.9
reg_rdata[0]         func_full   SS      clock-to-output max   266.4  279.5        -13.1  279.8         0.2
reg_rdata[0]         func_full   FF      clock-to-output min   127.1  120.8          6.3  120.8        -0.1
reg_rdata[0]         func_half   SS      clock-to-output max   266.4  279.5        -13.1  279.8         0.2
reg_rdata[0]         func_half   FF      clock-to-output min   127.1  120.8          6.3  120.8        -0.1
reg_rdata[0]         scan_shift  SS      clock-to-output max   465.5  489.4        -23.9  488.8        -0.6
reg_rdata[0]         scan_shift  FF      clock-to-output min   250.7  238.9         11.8  238.2        -0.8
===================  ==========  ======  ===================  ======  =====  ===========  =====  ==========

Alone, the views differ from the flat timing by what they leave to the top.
Each setup is smaller by the clock's setup uncertainty (33.0 to 33.2 ps for
fab_clk, 30.0 and 60.1 ps for the link clocks, 299.0 to 299.9 ps for reg_clk
and scan_clk), each hold by 8.0 to 8.9 ps, which is about the hold
uncertainty of 8 ps, and each clock-to-output by the 5% derate, late at SS
and early at FF (428.8 ps flat against 408.5 ps in the view for rel_valid in
func_full). The setup and hold tables thus carry the block's derates, while
the clock-to-output tables carry none. Timed as a top with the block's
derates and uncertainty would time them, every figure is within 1.0 ps of
the flat one.

The memories have a typical view only, so every figure through a memory is
an estimate, in the flat timing and in the views at any corner.

4.5 Changes against run 11
--------------------------

Run 15 differs from run 11 in its layout and in its constraints. The link
clock mux has NAND2 gates into a NAND3 output, the scan chains are reordered
by clock leaf after the tree, and the trees were built again. The fab_clk pin
shape lies inside the die, so the GDS now starts at x = 0. In the constraints
of commit 1207e81 the lockup bound starts at the ``scan_lockup_*`` latches
and is set in func_full and func_half only. The files of run 11 bounded the
links through ``scan_lockup_*/Q`` between the four functional clocks in every
mode, so scan_shift now has 67 commands in place of 69. The figures that
changed are listed below.

============================================  ======================  ======================
Figure                                        Run 11                  Run 15
============================================  ======================  ======================
Commit of the layout                          f7d6192                 1207e81
SPEF sha256, first 16 digits                  3bed1be74c668560        2fa95bcf4d457dbe
GDS extent in x (um)                          -0.096 to 137.808       0 to 137.808
Constraint commands, scan_shift               69                      67
Mean arrival at SS, fab_clk (ps)              243.5                   258.6
Mean arrival at SS, lnk_clk_f (ps)            147.8                   157.8
Mean arrival at SS, lnk_clk_h (ps)            145.7                   159.2
Mean arrival at SS, reg_clk (ps)              110.6                   111.5
Mean arrival at SS, scan_clk (ps)             329.3                   340.4
req_ready clock-to-output, func_full,         429.75, 299.43,         456.44, 319.60,
SS, TT, FF (ps)                               226.37                  243.52
req_ready clock-to-output, scan_shift,        494.92, 351.39,         519.02, 370.33,
SS, TT, FF (ps)                               270.74                  287.31
rel_valid clock-to-output, func_full, SS,     410.4                   428.8
flat (ps)
lnk_flit[0] clock-to-output, func_full, SS,   326.8                   348.0
flat (ps)
prb_txn_id[0] setup, func_full, SS, flat      -11.3                   19.3
(ps)
Largest difference, top against flat (ps)     1.2                     1.0
============================================  ======================  ======================

The clock-to-output figures grew with the later trees of run 15 (record Clock
figures of the routed layout, section Clock trees). The setup of
``prb_txn_id[0]`` grew by 30.6 ps, and its cause was not looked into. The
views of both layouts passed the same checks.

4.6 Every corner and the handshakes
-----------------------------------

The comparison was widened at commit 59e4728 to the TT views, on both sides,
and to the handshakes and headers: ``req_valid``, ``req_ready``,
``prb_valid``, ``lnk_flit_valid``, ``lnk_hdr_valid``, ``lnk_hdr[0]``,
``lnk_rate_ack``, ``reg_req`` and ``reg_ack`` beside the seven ports above.
It was run on the views of run 15 with ``make handoff-compare THREADS=4
HANDOFF_COMPARE=build/handoff/compare_tt`` and timed 192 port paths, none
through a memory. The figures at a top against the flat timing are
summarized below (ps).

======  ===============  =====  ==================
Corner  Check            Paths  Top - flat (ps)
======  ===============  =====  ==================
SS      setup            27     -0.1 to 1.1
SS      clock-to-output  21     -0.8 to 0.6
TT      setup            27     0.0 to 1.1
TT      hold             27     -1.3 to 0.1
TT      clock-to-output  42     -1.2 to 0.3
FF      hold             27     -1.0 to 0.0
FF      clock-to-output  21     -0.9 to 0.0
======  ===============  =====  ==================

The largest difference is 1.3 ps, on the TT hold of ``req_valid`` in
scan_shift (145.1 ps flat, 143.8 ps at a top). The views alone differ from
the flat timing by the uncertainties and derates of section 4.4, at TT as at
the other corners.

5. Run 11
=========

5.1 Layout and commands
-----------------------

The first views of this kind were made from the routed layout of run 11, in
``build/flow_outline``, built from the files of commit f7d6192 (the input
digests that each stage stamped match the files of that commit). Its final
SPEF has the sha256 3bed1be74c668560. The hand-off was written into
``build/handoff_dev``, and nothing in ``build/flow_outline`` was written.

::

   make handoff            BUILD=build/flow_outline HANDOFF=build/handoff_dev THREADS=4
   make test-handoff-check BUILD=build/flow_outline HANDOFF=build/handoff_dev THREADS=4
   make handoff-compare    BUILD=build/flow_outline HANDOFF=build/handoff_dev THREADS=4

The three targets took 2 min 6 s, 10 s and 23 s. The sign-off constraints
were read as they stood in the checkout, and differed from those of commit
f7d6192 in the functional modes only. There, ``scan_in`` and the links
through the scan lockup latches got the crossing bound of 1000 ps with no
hold check, where the committed files cut them with a false path, and
``scan_out`` kept its budget. Files written from the constraints of commit
f7d6192 failed the read-back in func_full and func_half, where the SI pins
of 8 scan flip-flops were unconstrained endpoints.

5.2 What the numbers change
---------------------------

The port slacks at SS with the hand-off files of run 11 were compared with
those of the sign-off files, both read in the router's timer on the same
netlist and SPEF. This comparison was not repeated on run 15. The new files
never gave more slack. Every input kept its slack within 0.04 ps. The
outputs lost the credit for the clock path they share with the reference
register, which a number cannot carry. The counts are given below.

==========  ====================  =====================  ===============
Mode        Inputs, same slack    Outputs, less slack    Slack lost (ps)
==========  ====================  =====================  ===============
func_full   244 of 244            182 of 190             8.0 to 22.3
func_half   244 of 244            182 of 190             8.0 to 22.4
scan_shift  244 of 244            190 of 190             11.8 to 40.8
==========  ====================  =====================  ===============

OpenSTA, the timer of sign-off's sessions, was given the sign-off func_full
file by hand on the same netlist and SPEF at SS. There the helper picked
other registers near the mean. For fab_clk it picked
``u_pending/has_pred_q[24]$_DFF_P_/CLK``, reached 222.6 ps early and
264.9 ps late, with a mean of 243.8 ps, against the 243.5 ps of the hand-off
file. The budgets that sign-off applies thus differed from the written ones
by up to 1.1 ps.

At FF the trees of run 11 were faster (mean arrivals of 140.9 ps for
fab_clk, 84.2 ps for lnk_clk_f, 62.8 ps for reg_clk and 192.7 ps for
scan_clk in scan_shift), so the SS figures move the budgets against the FF
registers. The worst port slacks of func_full at FF are given below.

==============  ================  ===============
Check at FF     Sign-off file     New file (SS)
==============  ================  ===============
Input setup     +253.1 ps         +141.3 ps
Input hold      +16.9 ps          +75.8 ps
Output setup    +267.8 ps         +354.1 ps
Output hold     +37.9 ps          -81.2 ps
==============  ================  ===============

5.3 Checks and comparison
-------------------------

The three files of run 11 passed the read-back, with 88 constraint commands
in each functional mode and 69 in scan_shift. The lockup exception named
4 clocks through 4 pins. The view check passed with 439 of 439 ports in each
view, and the func_full view at SS equalled, byte for byte, a view written
from the sign-off files. Each bad file failed as on run 15. In the flat
comparison every figure of the top session was within 1.2 ps of the flat
one, and the views alone differed by the same uncertainties and derates as
on run 15. Section 4.5 gives the figures that changed.

6. Not compared or still open
=============================

- Of each interface one data bit and its handshakes were compared (section
  4.6). The scan ports and the asynchronous inputs were not compared. At SS
  only setup and the latest clock-to-output were compared, and at FF only
  hold and the earliest clock-to-output. The views' clock tree arcs were not
  compared.
- The top session takes the block's derates and uncertainty as the top's.
  A top with other figures gets other results.
- The port slacks with the hand-off files against those with the sign-off
  files, the FF port slacks and the helper's choice of reference register in
  OpenSTA were read on run 11 only (section 5.2).
- The read-back counts the objects that each exception names, but does not
  prove that each exception covers a path. Sign-off checks that on the
  sign-off files.
- Sign-off was not run on the hand-off files. The files keep
  ``set_cmd_units``, which OpenSTA reads and some other timers do not.
- On run 11, ``check_setup`` in the router's timer listed the 14 unloaded
  input bits (``reg_addr[1:0]``, ``reg_wdata[31:20]``) as unconstrained
  endpoints with the sign-off files and none with the hand-off files. The
  cause was not looked into, and run 15 was not read this way.
- The clock-to-output of ``req_ready`` that the view check prints is the
  first table of the pin. On run 11 that was the view's early table
  (429.75 ps at SS, against 455.98 ps in its late table). Run 15 was not
  read this way.
- The abstract was not compared with the GDS, and the SPEF and netlist were
  not read together at a top.
