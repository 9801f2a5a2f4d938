.. ==============================================================================
.. handoff.rst: hand-off views, their constraints and their timing
.. ==============================================================================

==============
Hand-off views
==============

1. Layout and commands
======================

The views were made from the routed layout of run 11, in
``build/flow_outline``. It was built from the files of commit f7d6192: the
input digests that each stage of that build stamped (floorplan, place, clock
tree, route and final) match the files of that commit. Its final SPEF has the
sha256 3bed1be74c668560 (first 16 digits), which each hand-off SDC quotes.
The hand-off was written into a folder of its own, and nothing in
``build/flow_outline`` was written.

::

   make handoff            BUILD=build/flow_outline HANDOFF=build/handoff_dev THREADS=4
   make test-handoff-check BUILD=build/flow_outline HANDOFF=build/handoff_dev THREADS=4
   make handoff-compare    BUILD=build/flow_outline HANDOFF=build/handoff_dev THREADS=4

The three targets took 2 min 6 s, 10 s and 23 s. On the layout of record
the same targets run without ``BUILD`` and ``HANDOFF``, and
``HANDOFF_LAYOUT`` names the layout in the header of each SDC.

The sign-off constraints were read as they stood in the checkout. They
differ from those of commit f7d6192 in the functional modes only. There,
``scan_in`` and the links through the scan lockup latches get the crossing
bound of 1000 ps with no hold check, where the committed files cut them with
a false path, and ``scan_out`` keeps its budget.

2. Views
========

``make handoff`` writes the views below into the hand-off folder. The
constraints are new. They replace the copies of the sign-off files, which
source the sign-off helper and so cannot be read by an integrator's timer.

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

3. Constraints
==============

3.1 How they are written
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
figure added, as a number to 0.1 ps. The arrivals at SS are given below.

============  ==========  ==============================================  =========  ========  ========
Clock         Modes       Register nearest the mean                       Mean (ps)  Early     Late
============  ==========  ==============================================  =========  ========  ========
fab_clk       func_*      ``u_tracker/ctr_read_q[2][22]$_DFF_P_/CLK``     243.5      223.3     263.8
lnk_clk_f     func_full   ``u_spec_fifo/rd_data[12]$_DFFE_PP_/CLK``       147.8      136.5     159.1
lnk_clk_h     func_half   ``u_spec_fifo/rd_data[12]$_DFFE_PP_/CLK``       145.7      134.3     157.0
reg_clk       func_*      ``u_regport/addr_q[6]$_DFF_P_/CLK``             110.6      101.2     120.0
scan_clk      scan_shift  ``u_pending/pick_onehot_q[69]$_DFF_P_/CLK``     329.3      302.7     355.9
============  ==========  ==============================================  =========  ========  ========

In the functional modes scan_clk reaches no register, so its budgets count
from its edge at the port, as before. The request budget of func_full reads
as follows.

::

   # fab_clk budgets count from its mean arrival at the registers, which is
   # 243.5 ps at SS on the layout named above. The register nearest that mean,
   # u_tracker/ctr_read_q[2][22]$_DFF_P_/CLK, is reached 223.3 ps early and
   # 263.8 ps late. Each input delay below adds the late figure to its -max
   # budget and the early one to its -min budget, and each output delay
   # takes the early figure off -max and the late one off -min.

   set_input_delay -clock fab_clk -max 763.8 [get_ports {req_valid req_data[*]}]
   set_input_delay -clock fab_clk -min 223.3 [get_ports {req_valid req_data[*]}]
   set_output_delay -clock fab_clk -max 276.7 [get_ports req_ready]
   set_output_delay -clock fab_clk -min -263.8 [get_ports req_ready]

``write_sdc`` was tried on func_full and not used. It writes no comment, so
the reasons are lost, it keeps ``-reference_pin`` with an inner pin, which a
timer on the views cannot find, and it writes one line for each port bit and
side (3,278 lines, 474 of them input delays).

3.2 What the numbers change
---------------------------

The port slacks at SS with the new files were compared with those of the
sign-off files, both read in the router's timer on the same netlist and SPEF.
The new files never give more slack. Every input keeps its slack within
0.04 ps. The outputs lose the credit for the clock path they share with the
reference register, which a number cannot carry. The counts are given below.

==========  ====================  =====================  ===============
Mode        Inputs, same slack    Outputs, less slack    Slack lost (ps)
==========  ====================  =====================  ===============
func_full   244 of 244            182 of 190             8.0 to 22.3
func_half   244 of 244            182 of 190             8.0 to 22.4
scan_shift  244 of 244            190 of 190             11.8 to 40.8
==========  ====================  =====================  ===============

OpenSTA, the timer of sign-off's sessions, was given the sign-off func_full
file by hand on the same netlist and SPEF at SS. There the helper picks
other registers near the mean. For fab_clk it picks
``u_pending/has_pred_q[24]$_DFF_P_/CLK``, reached 222.6 ps early and
264.9 ps late, with a mean of 243.8 ps. The budgets that sign-off applies
thus differ from the written ones by up to 1.1 ps.

The numbers hold at SS only, and each file says so in its header. At FF the
trees are faster (mean arrivals of 140.9 ps for fab_clk, 84.2 ps for
lnk_clk_f, 62.8 ps for reg_clk and 192.7 ps for scan_clk in scan_shift), so
the SS figures move the budgets against the FF registers. The worst port
slacks of func_full at FF are given below.

==============  ================  ===============
Check at FF     Sign-off file     New file (SS)
==============  ================  ===============
Input setup     +253.1 ps         +141.3 ps
Input hold      +16.9 ps          +75.8 ps
Output setup    +267.8 ps         +354.1 ps
Output hold     +37.9 ps          -81.2 ps
==============  ================  ===============

``HANDOFF_SDC_CORNER`` sets the corner of the figures. A file for FF holds
its own figures and the reverse error at SS.

3.3 Read-back check
-------------------

``make handoff-check`` reads each file back in a fresh session of its own on
the hand-off netlist and SPEF (``flow/handoff_sdc_check.tcl``). It fails on
a ``source`` command, on an object query that matches nothing or an empty
``-from``, ``-to`` or ``-through`` list, on any warning of ``check_setup
-verbose``, and on any path from or to a data port that ``report_checks
-unconstrained`` puts in the group unconstrained. It lists the objects that
each exception names. All three files passed.

::

   handoff_sdc_check: mse_func_full.sdc read, 88 constraint commands
   handoff_sdc_check: mse_func_full.sdc paths from or to 434 data ports searched for unconstrained ones
   handoff_sdc_check: mse_func_full.sdc PASS
   handoff_sdc_check: mse_scan_shift.sdc read, 69 constraint commands
   handoff_sdc_check: mse_scan_shift.sdc PASS

The exceptions of func_full name the objects below, among others.

=================================  =======================================
Exception                          Objects named
=================================  =======================================
Asynchronous inputs                6 ports
First stages of the synchronizers  4 clocks, 59 pins
Scan lockup latches                4 clocks through 4 pins
Register-port command words        31 cells, 1 clock
Register-port read data            32 cells, 1 clock
Speculative FIFO rows              768 cells, 2 clocks
Credit reserve                     8 cells, 2 clocks
scan_in                            8 ports
Clock-mux select synchronizers     7 exceptions of 1 pin and 1 or 3 clocks
=================================  =======================================

``make test-handoff-check`` reads three bad files, and each fails as
follows.

::

   handoff_sdc_check: FAIL mse_func_full.sdc check_setup: Warning: There are 18 output ports missing set_output_delay.
   handoff_sdc_check: FAIL mse_func_full.sdc: the path to rel_valid is unconstrained
   handoff_sdc_check: FAIL mse_func_half.sdc: get_pins u_link_clk_mux/u_en3_s1/D matches nothing
   handoff_sdc_check: FAIL scan_shift.sdc sources constraints/common.sdc

The first two lines come from func_full without the release budget (20
failures in all), the third from func_half with one select flip-flop renamed
(4 failures), and the last from the sign-off file of scan_shift itself. Files written from the constraints of
commit f7d6192 fail the check in func_full and func_half, where the SI pins
of 8 scan flip-flops are unconstrained endpoints.

4. Timing views
===============

Each view is written from its mode's hand-off SDC without the
``set_driving_cell`` lines, because ``write_timing_model`` counts the clock
port's driving cell into every arc. The clocks are propagated by the file.
The func_full view at SS equals, byte for byte, a view written from the
sign-off files as before. Each session warns that the model writer leaves out
the exceptions with ``-through`` or ``-to``. The view check passed as before
(439 of 439 ports in each view).

5. Views against the flat timing
================================

5.1 Method
----------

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
table below (ps).

===================  ==========  ======  ===================  ======  =====  ===========  =====  ==========
Port                 Mode        Corner  Check                View    Flat   View - flat  Top    Top - flat
===================  ==========  ======  ===================  ======  =====  ===========  =====  ==========
req_data[0]          func_full   SS      setup                 -34.9   -1.9        -33.0   -1.5         0.4
req_data[0]          func_full   FF      hold                   88.9   97.3         -8.4   96.9        -0.4
req_data[0]          func_half   SS      setup                 -34.9   -1.9        -33.0   -1.5         0.4
req_data[0]          func_half   FF      hold                   88.9   97.3         -8.4   96.9        -0.4
req_data[0]          scan_shift  SS      setup                -102.0  196.8       -298.8  198.0         1.2
req_data[0]          scan_shift  FF      hold                  138.3  147.3         -9.0  146.3        -1.0
prb_txn_id[0]        func_full   SS      setup                 -44.5  -11.3        -33.2  -11.1         0.2
prb_txn_id[0]        func_full   FF      hold                   92.5  100.8         -8.3  100.5        -0.3
prb_txn_id[0]        func_half   SS      setup                 -44.5  -11.3        -33.2  -11.1         0.2
prb_txn_id[0]        func_half   FF      hold                   92.5  100.8         -8.3  100.5        -0.3
prb_txn_id[0]        scan_shift  SS      setup                -111.6  187.4       -299.1  188.4         0.9
prb_txn_id[0]        scan_shift  FF      hold                  141.9  150.8         -8.9  149.9        -0.9
rel_valid            func_full   SS      clock-to-output max   390.9  410.4        -19.5  410.5         0.1
rel_valid            func_full   FF      clock-to-output min   198.0  188.5          9.5  188.1        -0.4
rel_valid            func_half   SS      clock-to-output max   390.9  410.4        -19.5  410.5         0.1
rel_valid            func_half   FF      clock-to-output min   198.0  188.5          9.5  188.1        -0.4
rel_valid            scan_shift  SS      clock-to-output max   464.0  487.7        -23.8  487.1        -0.6
rel_valid            scan_shift  FF      clock-to-output min   243.9  232.5         11.4  231.7        -0.8
lnk_flit[0]          func_full   SS      clock-to-output max   311.4  326.8        -15.4  327.0         0.2
lnk_flit[0]          func_full   FF      clock-to-output min   149.9  142.5          7.4  142.4        -0.1
lnk_flit[0]          func_half   SS      clock-to-output max   307.9  323.3        -15.4  323.3         0.0
lnk_flit[0]          func_half   FF      clock-to-output min   149.5  142.3          7.2  142.0        -0.3
lnk_flit[0]          scan_shift  SS      clock-to-output max   465.1  488.8        -23.7  488.4        -0.4
lnk_flit[0]          scan_shift  FF      clock-to-output min   250.4  238.8         11.6  237.8        -0.9
lnk_credit_count[0]  func_full   SS      setup                  60.0   90.1        -30.1   90.0        -0.1
lnk_credit_count[0]  func_full   FF      hold                   26.9   34.9         -8.0   34.9        -0.0
lnk_credit_count[0]  func_half   SS      setup                  63.3  123.3        -59.9  123.3         0.1
lnk_credit_count[0]  func_half   FF      hold                   26.5   34.7         -8.2   34.5        -0.2
lnk_credit_count[0]  scan_shift  SS      setup                 -81.4  217.6       -299.1  218.6         0.9
lnk_credit_count[0]  scan_shift  FF      hold                  135.4  144.3         -8.9  143.4        -0.9
reg_wdata[0]         func_full   SS      setup                  61.0  361.0       -299.9  361.0         0.1
reg_wdata[0]         func_full   FF      hold                   12.6   20.8         -8.1   20.6        -0.1
reg_wdata[0]         func_half   SS      setup                  61.0  361.0       -299.9  361.0         0.1
reg_wdata[0]         func_half   FF      hold                   12.6   20.8         -8.1   20.6        -0.1
reg_wdata[0]         scan_shift  SS      setup                -110.6  188.3       -299.0  189.4         1.0
reg_wdata[0]         scan_shift  FF      hold                  138.3  147.2         -8.9  146.3        -0.9
reg_rdata[0]         func_full   SS      clock-to-output max   263.5  276.5        -12.9  276.7         0.2
reg_rdata[0]         func_full   FF      clock-to-output min   125.7  119.5          6.2  119.4        -0.1
reg_rdata[0]         func_half   SS      clock-to-output max   263.5  276.5        -12.9  276.7         0.2
reg_rdata[0]         func_half   FF      clock-to-output min   125.7  119.5          6.2  119.4        -0.1
reg_rdata[0]         scan_shift  SS      clock-to-output max   449.5  472.8        -23.2  472.0        -0.8
reg_rdata[0]         scan_shift  FF      clock-to-output min   242.0  230.7         11.3  229.9        -0.8
===================  ==========  ======  ===================  ======  =====  ===========  =====  ==========

5.2 Results
-----------

Alone, the views differ from the flat timing by what they leave to the top.
Each setup is smaller by the clock's setup uncertainty (33.4 ps for fab_clk,
30 and 60 ps for the link clocks, 300 ps for reg_clk and scan_clk), each hold
by about the hold uncertainty of 8 ps, and each clock-to-output by the 5%
derate, late at SS and early at FF (410.4 ps flat against 390.9 ps in the
view is a factor of 1.05). The
setup and hold tables thus carry the block's derates, while the
clock-to-output tables carry none. Timed as a top with the block's derates
and uncertainty would time them, every figure is within 1.2 ps of the flat
one.

The memories have a typical view only, so every figure through a memory is
an estimate, in the flat timing and in the views at any corner. None of the
42 paths above passes through one, since each port meets a flip-flop.

6. Not compared or still open
=============================

- The three TT views were not compared, and of each interface one bit was.
  The headers (``lnk_hdr``), the handshakes (``req_valid``, ``req_ready``,
  ``prb_valid``, ``reg_ack``, ``lnk_flit_valid``, ``lnk_rate_ack``), the
  scan ports and the asynchronous inputs were not compared. At SS only setup
  and the latest clock-to-output were compared, and at FF only hold and the
  earliest clock-to-output. The views' clock tree arcs were not compared.
- The top session takes the block's derates and uncertainty as the top's.
  A top with other figures gets other results.
- The read-back counts the objects that each exception names, but does not
  prove that each exception covers a path. Sign-off checks that on the
  sign-off files.
- Sign-off was not run on the hand-off files. The files keep
  ``set_cmd_units``, which OpenSTA reads and some other timers do not.
- Read with the sign-off files in the router's timer, ``check_setup`` lists
  the 14 unloaded input bits (``reg_addr[1:0]``, ``reg_wdata[31:20]``) as
  unconstrained endpoints. With the hand-off files it lists none. The cause
  was not looked into.
- The clock-to-output of ``req_ready`` that the view check prints is the
  first table of the pin, which is the view's early one (429.75 ps at SS,
  against 455.98 ps in its late table).
- As before, the abstract was not compared with the GDS, and the SPEF and
  netlist were not read together at a top.
