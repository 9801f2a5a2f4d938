<!-- ==============================================================================
     README.md: Bawku-MSE memory speculation engine
     ============================================================================== -->

# Bawku-MSE memory speculation engine

Bawku-MSE (`mse`) is the memory speculation engine of one coherent-link port
of a far-memory controller. For every far-memory read that misses the
last-level cache, it decides whether to issue the read to the link at once,
beside the host cache probe, or to hold it until the probe misses, and it
releases every request exactly once to the home agent. A stream tracker of 4
ways by 256 sets learns strides, confidence and probe outcomes per 4 KiB
region, a pending table keeps reads of one line in order, and a throttle
keeps credits for demand reads. It is one flat ASAP7 block with a 1 GHz or
500 MHz link clock, a register port and eight scan chains, and 15 SRAM
macros. Releases 1.0 and 1.1 run the core clock at 900 MHz with 72 pending
entries (60,687 placed cells in 1.1). Release 1.2 is the 1 GHz speed grade,
with 76 entries and 63,226 placed cells on the same outline and pins.
Release 1.3 is the 1 GHz grade with 852 spare cells in its layout, so that a
small logic change can be made in metal and via layers alone. Release 1.4 is
the first such change: `CONTROL` resets with speculation off and `ID` reads
0x4D534504, made with five spare gates on the routed 1.3 layout. Release 1.5
is release 1.4 with four functional defects repaired in the RTL, on a layout
of its own with spare cells, and is the current product.

<img src="runs/layout_1.5.png" width="260" alt="routed layout of release 1.5 of mse, with its spare cells marked">

The picture is the routed, scanned layout of release 1.5 (`make picture` on
its final DEF, with `PICTURE_MARKS` naming the placed spares), with the
tracker macros along the north edge, the request-body macros in the middle
and the FIFO macros in the east strip. The magenta marks are the 872 spare
cells: full clusters on a grid over the open area and at the logic where
changes are most likely, and small clusters in the macro channels.

## Status

The block is **not signed off**, because one own check misses its target by
under two picoseconds in every layout, release 1.5 included. The releases are listed below.

| Release | Commit | Content | Sign-off command |
|---|---|---|---|
| 1.0 | 3f2b2dd | 72 pending entries, `fab_clk` 1.111 ns, layout of run 15 | SIGNOFF PASS (`mse`) |
| 1.1 | 2dc6ab2 | ECO of 28 cells on the 1.0 layout: broken rate rule flagged in `STATUS[1]`, ID 0x4D534502 | SIGNOFF PASS (`mse-eco`, also with `--release`) |
| 1.2 | 5130c4f | 1 GHz grade: 1.1 with 76 entries and ID 0x4D534503, own layout on the 1.0 outline and pins at `fab_clk` 1.000 ns | SIGNOFF PASS (`mse_1g`) |
| 1.3 | 3dd6615 | 1.2 with 852 spare cells in 46 clusters, for metal-only changes; same pins, function and ID | SIGNOFF PASS (`mse_1g`, also with `--release`) |
| 1.4 | a1a796c | 1.3 changed in metal and via layers with 5 spares: `CONTROL` resets to 0x4 (speculation off), ID 0x4D534504 | SIGNOFF PASS (`mse_1g-eco`, also with `--release`) |
| 1.5 | dd01b81 | 1.4 with four defects repaired in the RTL, own layout at `fab_clk` 1.000 ns with 872 spare cells; same pins, registers, reset values and ID as 1.4 | SIGNOFF PASS (`mse_1g`, also with `--release`) |

**Releases 1.0 to 1.4 carry four functional defects**, which release 1.5
repairs (interface specification, section 9): a register read acknowledged
just after `fab_rst_n` falls can return 0, and `reg_ack` can rise one edge
after the reset's window; a stream requested in every cycle keeps the hit
and miss counts that it had when it began, so its requests stay speculated;
a speculative flit below the credit reserve can wait without bound while
demand flits keep the credit count low; and after a stall of the link the
pending entries are freed one per cycle, so under one request per cycle
they stay live and younger requests of a line are held.

**Release 1.2, the 1 GHz grade.** The grade's sources are those of release
1.1 with `grade/rtl.patch` (`make grade-src`), and `rtl/` and `eco/` are
unchanged. The grade is synthesized at 1.000 ns and laid out on the die,
core, pin places and power grid of release 1.0 by a flow of its own (`make
grade-layout`, `flow/grade.mk`, record `runs/grade_layout.rst`). Its
constraints are the release files with the period as the one input (`make
grade-sdc`). The tracker's update loops, which missed by 39.4 ps in the
trial at global placement, close after the flow's repairs; their write-back
registers and way choice stand in a region between the counter macros of
ways 1 and 2, and no RTL change or SLVT cell was needed. Sign-off gives
**SIGNOFF PASS** for `mse_1g`: setup +44.0 ps at SS with OCV, hold +13.6 ps at
FF, static drop 1.65%, DRC and LVS clean, the twelve bench runs on the
synthesized and final netlists. The grade's hand-off views are built and
checked (`make grade-handoff`). Its starting utilization on the 1.0 core is
55.35%, above the 54% from which the outline was derived, because of the
four more entries and sizing for 1 GHz; the outline is kept by the grade's
limits. In a clean clone of 5130c4f
(run 30), `make signoff` rebuilt the layouts of 1.0, 1.1 and the grade byte
for byte (those of runs 15, 20 and 28) and gave SIGNOFF PASS for `mse`,
`mse-eco` and `mse_1g`, and its only failures were the lclk phase rows of
the three layouts. `signoff run signoff/mse_1g.toml --release` gave SIGNOFF
PASS too (`runs/release.rst`).

**Release 1.3, spare cells in the grade.** The grade's layout takes 852
spare cells in 46 clusters, 1.35% of its other placed cells: 28 full
clusters (NAND2, NOR2, inverters and buffers at two drives, AOI21, OAI21,
AOI22, OAI22, AND2, OR2, XOR2, XNOR2, the design's three flip-flop types and
tie cells) on a grid over the open area and at the register port, status
registers, throttle, link issue logic, issue arbitration and clock muxes,
and 18 clusters of a core set in the macro channels and wherever a register
would be out of reach. Every input is tied to a tie cell of its cluster,
every output is free, and every register is within 24.8 um of a spare of
each core-set type, against the 30 um asked. The spares are inserted after
the clock tree by a flow of its own from a copy of the grade's tree
database (`make spare-layout`, `flow/spare.mk`), so the grade's flow still
builds release 1.2 byte for byte. `make spare-check` counts and checks the
spares in the final DEF and netlist, and the implementation document,
section 12, gives the mix, the cluster table and how a spare is taken into
use by a metal-only change. Sign-off gives **SIGNOFF PASS** for `mse_1g` on
the 1.3 layout: setup +34.9 ps at SS with OCV (1.2: +44.0 ps), hold +12.8
ps at FF, DRC and LVS clean (record `runs/spare_layout.rst`). In a clean
clone of 3dd6615 (run 32), `make signoff` rebuilt 1.0, 1.1, 1.2 and 1.3
byte for byte (the layouts of runs 15, 20, 28 and 31) and gave SIGNOFF PASS
for `mse`, `mse-eco` and `mse_1g`; its only failures were the lclk phase
rows of the layouts. `signoff run signoff/mse_1g.toml --release` on the 1.3
layout gave SIGNOFF PASS too (`runs/release.rst`). From release 1.5 on,
`signoff/mse_1g.toml` names the 1.5 layout, and releases 1.2 and 1.3 are
rebuilt and compared, not signed off again.

**Release 1.4, a change in metal.** `CONTROL` resets to 0x4, so that
speculation is off from `fab_rst_n` until software writes `CONTROL[0]` = 1
after setting `WINDOW` and `RESERVE`, and `ID` reads 0x4D534504
(interface specification, section 9). The sources are the grade's with
`eco/metal/rtl.patch`, and the bench is patched by `eco/metal/tb.patch`,
which was written first, from the specification, and fails on the grade's
sources run as 1.4 on its own check that no speculative flit leaves before
the enabling write. `make metal-gds` (`eco/metal/layout.tcl`) copied the
routed 1.3 database, takes five spare gates of the cluster beside
the configuration registers off their tie nets, wires them from leaf nets
found by query, and routed the 17 nets whose pins changed with every other
net held as a fixed shape; no cell was added, moved or resized. The DEF
comparison finds those 17 nets alone rerouted, on M2 to M5 with their pin
vias, and the GDS comparison finds 8 masks changed (M2 to M5 and V1 to V4).
Sign-off gives **SIGNOFF PASS** for `mse_1g-eco`, with its `[frozen]` table
holding ports, pins, outline, base layers, clock tree and every other layer
to 1.3, no cell changed and 17 nets rerouted: setup +34.9 ps at SS, hold
+13.4 ps at FF, DRC and LVS clean (records `runs/metal_layout.rst` and
`runs/metal_bench.rst`). In a clean clone of a1a796c (run 34), `make
signoff` rebuilt 1.0 to 1.4 byte for byte (the layouts of runs 15, 20, 28,
31 and 33) and gave SIGNOFF PASS for `mse`, `mse-eco`, `mse_1g` (on 1.3) and
`mse_1g-eco` (on 1.4); its only failures were the lclk phase rows of the
layouts. `signoff run
signoff/mse_1g_eco.toml --release` on the 1.4 layout gave SIGNOFF PASS too
(`runs/release.rst`). Release 1.5 is laid out anew and does not need the
change, so its layout steps, checks and sign-off stand in
`flow/metal_layout.mk`, which the build no longer includes, and run at
commit a1a796c (tag v1.4). The 1.4 sources and bench (`make metal-src`,
`make metal-bench`) stay in the build, since 1.5 is built on them and the
period runs still run them.

**Release 1.5, four repairs.** The sources are those of 1.4 with
`repair/rtl.patch`, and the bench is the 1.4 bench with the locked
`tb/passed_over.patch` and `repair/tb.patch`, which was written from the
specification by another author than the RTL change and adds a test of each
rule that 1.4 breaks (`runs/repair_bench.rst`). The core's read data and
the credit reserve sent to the link are no longer reset, and the register
port holds the end of an access while it sees the core in reset; the
decision stage takes a stream's hit and miss counts from the counter buffer
behind the update loop; the passed-over count of a speculative flit steps
with every demand flit sent while it waits, and at 16 it leaves with the
next credit; and up to two pending entries per queue are freed in a cycle.
The changes reach the tracker, the issue unit and the pending table, so 1.5
has a layout of its own, made by the grade's and the spare flow on the 1.5
sources in folders of their own (`make repair-layout`, `flow/repair.mk`),
on the outline, pins and power grid of release 1.0 at `fab_clk` 1.000 ns.
Its constraints are the grade's with the reasons of the two held words
that lost their reset (`repair/constraints.patch`). The spare plan, made
again from the new placement, gives 872 spares in 48 clusters, every
register within 25.6 um of each core-set type. Sign-off gives **SIGNOFF
PASS** for `mse_1g` on the 1.5 layout: setup +27.5 ps at SS, hold +12.9 ps
at FF, static drop 1.48%, DRC and LVS clean. The ID and the reset values
are those of 1.4, so software cannot tell the two apart by `ID`. In a
clean clone of dd01b81 (run 39), `make signoff` rebuilt 1.0, 1.1, 1.2, 1.3
and 1.5 byte for byte (the layouts of runs 15, 20, 28, 31 and 38), gave
SIGNOFF PASS for `mse`, `mse-eco` and `mse_1g` (on 1.5), passed 660 of 660
period runs, and its only failures were the lclk phase rows of the layouts
(1 h 52 min).
`signoff run signoff/mse_1g.toml --release` on the 1.5 layout gave SIGNOFF
PASS too (`runs/release.rst`).

**Open item.** The lclk phase at the link mux output, from the routed
timing, is 499.36 ps at SS and 499.53 ps at FF in release 1.1 (1.0: 499.37
and 499.53 ps), 498.68 ps at SS and 499.12 ps at FF in the grade (1.3: 498.72 and
499.16 ps), and 498.37 ps at SS and 499.40 ps at FF in release 1.5, against
500 ps. The two phases of a period add up to 1000 ps, so both reach 500 ps
only if the mux's rise and fall delays are equal at each corner. The item
stands in `signoff/pending` for the five layouts with its cause; release
1.4 has the clock tree of 1.3 and the same figures. The
rate-switch simulation gives no phase under 500 ps and no request lost or
duplicated, on the RTL and on the netlists, the grade's final netlist
included, and on every layout each mux enable changes only while its source
is low at its gate, so a switch cuts no phase shorter than these
steady-state figures.

**Known issue of releases 1.0 and 1.1: request rate.** The 72 pending
entries leave no spare entry. The workload accepts 1000 requests in 1000
cycles with its own seed, but 999 in 2 of 100 seeds at 900 MHz and in 49 of
100 at 1 GHz, when a run of held requests whose probes miss fills the table
for one cycle. The RTL keeps the rules of its specifications, so this is a
sizing limit, stated in the interface specification, section Sustained
request rate. The grade has 76 entries for this reason and accepts 1000 in
100 of 100 seeds at 1.000 ns (`runs/throughput_1g.rst`, `runs/grade_function.rst`).

**Known issue of the build of releases 1.0 and 1.1: exceptions at
placement.** Their floorplan stage writes its constraints after the scan
swap, which rebuilds every flip-flop, and keeps 20 of 27 exception commands,
the bound on the `csr_rdata` crossing among those lost. Placement and its
repair therefore run without them until the clock tree stage reads the
constraints again. Sign-off and the own checks read the mode files, so
their figures are not affected. The release flows are left so, since they
must rebuild both releases byte for byte; the grade's flow reads the
constraints again after the swap and keeps all of them at every stage
(`make grade-exceptions`, design review row C1).

**RTL freeze.** The RTL was frozen at 72 pending entries, with the outline
derived from it: a die of 137.808 x 217.890 um (30,027 um2) and a core of
133.488 x 213.570 um at 54% starting utilization. One change was made after
the freeze: the link clock mux took NAND2 gates into a NAND3 output in place
of AND2 gates into an OR3 (commit 4f586b5), because the OR3 output fell about
35 ps later than it rose and cut the full-rate low phase of lclk to 464 ps
on the routed layout (`runs/layout_clocks.rst`). Reviews of the architecture
changes and of the grade found the faults listed in the design review
document, sections 3 to 5.

## Targets and measured results

Each figure names the run that measured it and the commit of the sources.
Runs are described in `runs/`, and `runs/runs.rst` holds the table of layout
runs. Release 1.1's figures come from run 21, `make signoff` in a clean clone
of commit 2dc6ab2, whose layouts later clean-clone runs rebuilt byte for
byte, and from run 26 (commit 5e4f024) for the bench; release 1.0's differ
only where noted. The grade's figures are those of release 1.3, from run 32,
`make signoff` in a clean clone of commit 3dd6615, at a `fab_clk` period of
1.000 ns; release 1.2's (run 30, commit 5130c4f) follow in parentheses where
they differ. Release 1.4's figures come from run 34, `make signoff` in a
clean clone of commit a1a796c, and release 1.5's from run 39, `make signoff`
in a clean clone of commit dd01b81, which rebuilt the layout of run 38 (the
working build's) byte for byte. Limits are the specification's; the grade's
are in `signoff/mse_1g.limits.toml`.

| Target (specification) | Limit | Release 1.1 | 1 GHz grade, release 1.3 | Release 1.4 | Release 1.5 | Runs | State |
|---|---|---|---|---|---|---|---|
| Setup, func_full and func_half, SS with 5% OCV | >= 0 | +54.7 ps (1.0: +54.6 ps) | +34.9 ps (1.2: +44.0 ps) | +34.9 ps | +27.5 ps | 21; 32; 34; 38; 39 | met |
| Setup, scan_shift, SS | >= 0 | +864.0 ps | +866.9 ps | +866.9 ps | +860.6 ps | 21; 32; 34; 38; 39 | met |
| Hold, every mode, at FF (and SS, TT) | >= 0 | +5.8 ps at FF in scan_shift (1.0: +6.3 ps) | +12.8 ps at FF, +23.3 ps at TT, +31.0 ps at SS (1.2: +13.6 ps at FF) | +13.4 ps at FF, +22.5 ps at TT, +31.0 ps at SS | +12.9 ps at FF, +23.2 ps at TT, +32.3 ps at SS | 21; 32; 34; 38; 39 | met |
| Setup uncertainty 3% of each period, hold 8 ps | in every mode | as specified in the SDC; sdc check passes | 30 ps on fab_clk; sdc check passes | the same | 30 ps on fab_clk; sdc check passes | 21; 32; 34; 38; 39 | met |
| Clock skew per domain | <= 80 ps | SS: fab_clk 32.4, lclk 3.8, reg_clk 2.1 ps | SS: fab_clk 35.5, lclk 2.8, reg_clk 1.3 ps; the same on scan_clk | the same as 1.3 | SS: fab_clk 34.3, lclk 3.6, reg_clk 3.3 ps | own check `make check-clock-tree`, 21; 32; 34; 38; 39 | met |
| Insertion delay, fab_clk and lclk | <= 350 ps | latest register at SS: 296.6 ps, 174.9 ps | 301.6 ps, 140.0 ps | the same as 1.3 | 295.6 ps, 137.2 ps | own check, 21; 32; 34; 38; 39 | met |
| SLVT share | <= 25% | 0% of 60,687 cells | 0% of 64,091 cells | 0% of 64,091 cells | 0% of 64,987 cells | own check, 21; 32; 34; 38; 39 | met |
| Starting utilization | 54% | 54.15% | 55.35% on the 1.0 core, before the spares | as 1.3 (same cells) | 55.55% on the 1.0 core, before the spares | own check, 21; `make grade-floorplan`, 32; 34; 38; 39 | 1.1 met; grade above, outline fixed by its limits |
| Outline height / width | 1.6 | 1.5999 | 1.5999 | 1.5999 | 1.5999 | 21; 32; 34; 38; 39 | met |
| Die area | <= 30,030 um2 | 30,027 um2 | 30,027 um2 | 30,027 um2 | 30,027 um2 | 21; 32; 34; 38; 39 | met |
| Outline and pins of 1.0 (grade) | every pin and macro as in 1.0 | not applicable | 441 pins and 15 macros as in the 1.0 layout | 441 pins and 15 macros as in the 1.0 layout (`make metal-plan-check`) | 441 pins and 15 macros as in the 1.0 layout (`make repair-plan-check`) | own checks `make spare-plan-check`, 32; `make metal-plan-check`, 34; 38; 39 | met |
| Exceptions kept at every stage (grade) | all | 20 of 27 at floorplan and placement (known issue) | 27 from synthesis, 29 from the tree | 27 from synthesis, 29 from the tree (`make metal-exceptions`) | 27 from synthesis, 29 from the tree (`make repair-exceptions`) | own checks `make spare-exceptions`, 32; `make metal-exceptions`, 34; 38; 39 | met for the grade |
| Signals M1 to M7, power M8 and M9 | layers | no net above M7; supply straps on M8 and M9, pins on M9 | the same | the same | the same | 21; 32; 34; 38; 39 | met |
| Static IR drop per rail | <= 3% | 1.68% | 1.69% (1.2: 1.65%) | 1.69% | 1.48% | 21; 32; 34; 38; 39 | met |
| Ten rate switches: lclk phase, simulation | >= 500 ps | shortest 0.500 ns over 24 switches, 88,266 phases (1.0: 10 switches) | 0.500 ns over 24 switches on the RTL and on the final netlist (82,587 and 82,671 phases) | 0.500 ns over 24 switches on the RTL and on the final netlist (83,727 and 83,669 phases) | 0.500 ns over 24 switches on the RTL and on the final netlist (83,377 and 83,413 phases) | own checks `make lclk-phase`, `make lclk-phase-netlist`, 26; 32; 34; 38; 39 | met |
| Ten rate switches: lclk phase at the mux output, routed timing | >= 500 ps | 499.36 ps (high, SS), 499.53 ps (low, FF); 1.0: 499.37, 499.53 ps | 498.72 ps (low, SS), 499.16 ps (low, FF) (1.2: 498.68, 499.12 ps) | 498.72 ps (low, SS), 499.16 ps (low, FF), as 1.3 | 498.37 ps (low, SS), 499.40 ps (low, FF) | own check `make lclk-phase-layout`, 21; 32; 34; 38; 39 | open, in `signoff/pending` for each layout |
| Ten rate switches: mux enables change while the source is low | no phase cut short | least +169.14 ps setup, +80.79 ps hold over seven gates | least +115.88 ps setup, +79.77 ps hold | least +115.88 ps setup, +79.77 ps hold | least +118.14 ps setup, +81.01 ps hold | own check `make clock-mux-gating`, 21; 32; 34; 38; 39 | met |
| Ten rate switches: no request lost or duplicated | none | bench test=rate_switch passes on the RTL and on the synthesized and final netlists | the same, on the 1.3 final netlist | the same, on the 1.4 final netlist | the same, on the 1.5 final netlist | 26; 32; 34; 38; 39 | met |
| Broken rate rule flagged | STATUS[1] | every breach of the bench flagged, none that the engine can't see | the same RTL, the same runs | the same | the same | bench test=rate_switch, 26; 32; 34; 38; 39 | met |
| Bench at fab_clk 1.000 to 2.000 ns (own) | every run passes | 396 of 396 on 1.0, 1.1 and grade sources; four misstated runs fail | included | 528 of 528 with the 1.4 sources added; seven misstated runs fail, three of them for 1.4 | 660 of 660 with the 1.5 sources added; eleven misstated runs fail, four of them the 1.4 sources with the 1.5 bench, one on each repaired rule | `make bench-periods`, 32 (3dd6615); 34; 38; 39 | met |
| Throughput | 1000 per 1000 cycles | 1000 with the workload's seed; 999 in 2 of 100 seeds at 900 MHz | 1000; 100 of 100 seeds at 1.000 ns | 1000 at 1.000 ns, after the write that enables speculation | 1000 at 1.000 ns, after the write that enables speculation | bench test=workload, 26; 32; 34; `runs/grade_function.rst`; 38; 39 | met; 1.1 without margin (known issue) |
| Placed cells | about 48,000 | 60,687 (53,800 synthesized at 72 entries) | 64,091 with 852 spares (1.2: 63,226; 55,603 synthesized at 76 entries) | 64,091, 5 spares in use | 64,987 with 872 spares (56,292 synthesized) | 21; 32; 34; 38; 39 | planned size corrected, design specification section 10 |
| Timing constraints complete | every crossing bounded, no idle exception | every crossing bounded; 0 of 49 exceptions match no path | the same | the same | the same | 21; 32; 34; 38; 39 | met |
| Mutants | 85% all, 70% control | 93.3% (28 of 30), 90.0% (18 of 20) | 93.3%, 90.0%, the same survivors 6, 29, 101, 108 | 93.3%, 90.0%, the same survivors | 93.3% (28 of 30), 90.0% (18 of 20), survivors of the kinds of 1.3's four | 26; 32; 34; 38; 39 | met |
| Coverage | 90% lines and branches | 99.75%, 97.5% (1.1 sources: 99.76%, 98.1%) | 99.76%, 98.14% | 99.76%, 98.14% | 99.76%, 98.77% | 26; 32; 34; 38; 39 | met |
| DRC, LVS | clean | 0 violations, pass | 0 violations, pass | 0 violations, pass | 0 violations, pass | 21; 32; 34; 38; 39 | met |
| Scan shift through every chain | all bits | 8 chains, 3,374 shifts, 0 wrong | 8 chains, 3,474 shifts, 0 wrong | 8 chains, 3,474 shifts, 0 wrong | 8 chains, 3,478 shifts, 0 wrong | own check `make scan-sim`, 21; 32; 34; 38; 39 | met |
| No unknown control output after reset | none | none in 400 cycles | none in 400 cycles | none in 400 cycles | none in 400 cycles | own check `make xprop`, 21; 32; 34; 38; 39 | met |
| Equivalence with the RTL | proved | final netlist against the resynthesized RTL; `make equiv` of the 1.0 placed netlist in CI | sign-off's equivalence of the final netlist to the synthesized one and of that to the RTL | final netlist equal to the 1.4 sources synthesized at 1.000 ns, and to the 1.4 RTL | final netlist equal to the 1.5 sources synthesized at 1.000 ns, and to the 1.5 RTL | 21; 32; 34; CI; 38; 39 | met |
| ECO: frozen ports, pins, outline, placement; rerouted nets (1.1) | unchanged; <= 500 | 28 cells added, none removed, resized or moved; 438 nets | not applicable | not applicable | not applicable | 21; 38; 39 | met |
| Spare cells (1.3) | 1 to 2% of placed cells | not applicable | 852 in 46 clusters, 1.35%; inputs tied, outputs free, none on a clock net or chain | 847 free, 5 used in cluster c21 as listed; every other spare tied and free | 872 in 48 clusters, 1.36%; inputs tied, outputs free | own checks `make spare-check`, 32; `make metal-spare-check`, 34; 38; 39 | met |
| Spare reach (1.3) | every register within 30 um of each core-set type | not applicable | 24.8 um at worst; full clusters 99.0 um at worst (channel of tags 0 and 1) | the same for the spares left | 25.6 um at worst | own checks `make spare-check`, 32; `make metal-spare-check`, 34; 38; 39 | met |
| Release 1.2 rebuilt (1.3) | DEF as in run 30 | not applicable | sha256 0251021e... | sha256 0251021e... (`make grade-release-def`) | sha256 0251021e... (`make grade-release-def`) | `make grade-release-def`, 32; 34; 38; 39 | met |
| Change in metal (1.4): ports, pins, outline, base layers, clock tree and unaltered layers frozen; cells changed; rerouted nets | unchanged; none; <= 17 | not applicable | not applicable | no change; no cell added, removed, resized or moved; 17 nets, layers M1 to M5 and V1 to V4 altered, 8 masks | not applicable | `make metal-wire-diff`, `make metal-masks`; 33; 34; 38; 39 | met |
| Release 1.3 rebuilt (1.4) | DEF as in run 32 | not applicable | not applicable | sha256 ad35b68c... | sha256 ad35b68c... (`make spare-release-def`) | `make spare-release-def`, 34; 38; 39 | met |
| Hand-off views checked | every view | read back, 192 port paths within 1.3 ps of flat timing | read back, 192 port paths within 1.2 ps; views moved from 1.2 by 1.7 ps on the mean, 14.5 ps at most | read back, 192 port paths within 1.2 ps; views moved from 1.3 by 0.1 ps on the mean, 0.6 ps at most | read back, 192 port paths within 0.7 ps; views moved from 1.3 by 14.3 ps on the mean, 52.0 ps at most (`make repair-view-shift`) | `make handoff`, `make spare-handoff`, `make metal-handoff`; 31; 32; 34; 38; 39 | met |
| Power (workload, TT) | none given | 48.5 mW, 26.6 mW in the memories | 51.2 mW at 1 GHz | 51.2 mW at 1 GHz | 51.2 mW at 1 GHz | 26; 32; 34; 38; 39 | reported |

The block is flat, so sign-off's own timing is its flat timing. Paths into
or out of a memory rest on its typical view with a 10% derate, and are
estimates.

## Hand-off

`make handoff` builds the hand-off views of release 1.1 from the ECO's final
results (`HANDOFF_FROM` and `HANDOFF` give those of release 1.0), `make
spare-handoff` those of release 1.3 from the spare layout and the grade's
constraints into `build/handoff_1.3`, and `make grade-handoff` those of
release 1.2 into `build/handoff_1g`, and `make repair-handoff` those of
release 1.5 into `build/handoff_1.5` (`make metal-handoff` built those of
release 1.4 at its release commit): the GDS, the LEF abstract, nine Liberty views
(func_full, func_half and scan_shift at SS, TT and FF), the netlist, the SPEF
and three self-contained mode SDCs. Each view is read back against the
netlist's ports and the GDS top cell, and each SDC alone on the hand-off
netlist and SPEF, where a check warning that lists only spare pins is left
out. `make handoff-compare` (part of the grade's targets) times
a data bit and the handshakes of each interface from the views against the
flat block at SS, TT and FF. The integration notes in `doc/integration.rst`
are the datasheet for the integrator, section 9 gives what differs in
the grade, section 10 lists the spare cells of release 1.3, section 11
gives release 1.4 and what software must write after a reset, and section
12 gives release 1.5 and how far its views moved. `runs/handoff.rst` records the views of run 15, and
`runs/release.rst` those of each release.

## Build and test

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the lock, design and bench checks of release 1.1 on the patched
copy of the sources, and those of the 1 GHz grade (`signoff/mse_1g.toml`,
release 1.5) on its own patched copy at 1.000 ns, beside the flow through
global placement, the placed-design checks, the equivalence check of the
placed netlist against the RTL, the sign-off command's early check on the
placed DEF, the 1.5 flow through global placement with its placed-design,
plan and exception checks and the early check on its placed DEF, and the
project's own checks on their bad inputs, the kept spare case of the spare
check and the hand-off SDC check included. The checks of release 1.4 and
the kept case of its used spares left CI with its layout steps. `.ci/run`
gives each run a new, empty build folder.
A run took 9 min 10 s before the grade's flow was added (clean clone of
5e4f024), 8 min 4 s with it (clean clone of 5130c4f), 9 min 2 s with the
spare checks (clean clone of 22021a4) and 9 min 51 s with the checks of
release 1.4 (clean clone of 520a59e, beside a `make signoff`), and 16 min
4 s with those of release 1.5 in place of 1.2's and 1.4's (clean clone of
fb01212, beside a `make signoff` and other runs).

`make signoff` rebuilds every stage from a clean checkout to GDS and runs the
whole sign-off and every own check, at 8 threads, at which the layouts
repeat exactly. It builds release 1.0, then release 1.1: the patched copy of
the RTL and bench (`make eco-src`, patches in `eco/`), its synthesis for the
equivalence proof, and the ECO on the routed 1.0 database (`eco/layout.tcl`,
`make eco-gds`), and beside them release 1.5 (`make repair-layout`). It
runs the sign-off of `signoff/mse_eco.toml`, every own check on each
layout and its sources, the ECO timing table (`make eco-timing`) and the
bench at six fab_clk periods on 1.0, 1.1, the grade, 1.4 and 1.5 (`make
bench-periods`), then the sign-off of `signoff/mse_1g.toml` on the 1.5
layout beside its own checks (`make repair-owncheck`) and views (`make
repair-handoff`). It also rebuilds releases 1.2 and 1.3 (`make grade-gds
spare-gds`) and holds their final DEFs to those of their release runs
(`make grade-release-def spare-release-def`). Release 1.4's change is not
rebuilt (section Status). Other
targets: `make bench`, `make bench-four-state`, `make model` (protocol
models, outside CI), `make gds`, `make timing`, `make owncheck`, `make
scan-sim`, `make xprop`, `make lclk-phase`, `make lclk-phase-layout`, `make
clock-mux-gating`, `make equiv`, `make handoff`, `make handoff-compare`,
`make power-sources`, and for the grade `make grade-layout`, `make
grade-timing`, `make grade-function` and `make grade-handoff`, for release
1.3 `make spare-layout`, `make spare-check`, `make spare-owncheck`, `make
spare-handoff` and `make route-usage`, for release 1.4 `make metal-bench`,
and for release 1.5 `make repair-bench`, `make repair-layout`, `make
repair-timing`, `make repair-owncheck`, `make repair-handoff`, `make
repair-view-shift` and `make repair-signoff-run` (`make help` lists them).

The project needs these installed tools:

- the sign-off command `signoff`, configured in `signoff/`, which is the
  project's sign-off;
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator and Python 3 with the klayout module;
- the synthesis, layout, simulation and equivalence tools, whose versions and
  steps are listed in `tools/README.rst`;
- the Debian packages `rumur` (for `make model`) and `imagemagick` (for `make
  picture`).

`build/` is a link to a folder outside the checkout and is not committed.

## Documents

The documents in `doc/` are the interface specification (ports, transfers,
registers, resets; what the bench verifies), the design specification (units,
pipeline, memories, clocks and resets, test, power, sizing), the
implementation document (floorplan, pins, power grid, clock trees,
constraints, scan, hand-off views), the integration notes, the design review
(findings and the runs that cover them) and the protocol models (what the two
Murphi models check and the counterexamples they found).
