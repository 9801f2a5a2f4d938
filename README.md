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
region, a pending table of 72 entries keeps reads of one line in order, and a
throttle keeps credits for demand reads. It is one flat ASAP7 block with a
900 MHz core clock, a 1 GHz or 500 MHz link clock, a register port and eight
scan chains, about 68,000 placed cells and 15 SRAM macros.

<img src="runs/layout.png" width="260" alt="routed layout of mse">

The picture is the routed, scanned layout (`make picture`), with the tracker
macros along the north edge, the request-body macros in the middle and the
FIFO macros in the east strip.

## Status

The block is **not signed off**. The last whole run of the sign-off command,
on the scanned layout of commit 5ae83f4, gave SIGNOFF FAIL: 23 checks pass,
among them setup and hold in all three modes at every corner, clocks, static
drop, DRC and LVS. What fails is the constraints of the scan paths (two
items), listed with their figures and causes in `signoff/pending`; three more
items of that run were closed after it, as `runs/signoff_final.rst` says. The
outline has since been derived again from the scanned netlist, which meets
the starting utilization of 54%; that layout (run 11) has passed sign-off's
slack and electrical checks, and its whole run is the next step.

**RTL freeze.** The RTL is frozen at 72 pending entries, with the outline
derived from it: a die of 137.808 x 217.890 um (30,027 um2) and a core of
133.488 x 213.570 um at 54% starting utilization. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and measured results

Each figure names the run that measured it and the commit of the sources. Runs
are described in `runs/`, and `runs/runs.rst` holds the table of layout runs.

Setup and hold are sign-off's, on the final scanned layout of layout run 9
(whole sign-off of commit 5ae83f4, `runs/signoff_final.rst`), unless a row
says otherwise. Run 11 is the layout of the current outline (commit f7d6192,
`runs/outline.rst`).

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, func_full and func_half, SS with 5% OCV | >= 0 | +44.5 ps (run 11: +74.6 ps) | whole run, 5ae83f4 | met |
| Setup, scan_shift, SS | >= 0 | +858.5 ps | whole run, 5ae83f4 | met |
| Hold, every mode, FF (and SS) | >= 0 | +11.6 ps at FF, +37.9 ps at SS (run 11: +6.1 ps at FF) | whole run, 5ae83f4 | met |
| Setup uncertainty 3% of each period, hold 8 ps | in every mode | as specified in the SDC; sdc check passes | whole run, 5ae83f4 | met |
| Clock skew per domain | <= 80 ps | fab_clk 29.4, lclk 2.9, reg_clk 1.8 ps (sign-off 33.4 ps) | own check and whole run, 5ae83f4 | met |
| Insertion delay, fab_clk and lclk | <= 350 ps | fab_clk 309 ps, lclk 172 ps | own check, 5ae83f4 | met |
| SLVT share | <= 25% | 0% of 62,484 cells | own check, 5ae83f4 | met |
| Starting utilization | 54% | 54.20% (run 9: 57.91%) | own check, run 11, f7d6192 | met on run 11 |
| Outline height / width | 1.6 | 1.5999 | own check, run 11, f7d6192 | met on run 11 |
| Signals M1 to M7, power M8 and M9 | layers | routing check passes; supply straps on M8 and M9, pins on M9 | whole run and own check, 5ae83f4 | met |
| Static IR drop per rail | <= 3% | VDD 1.39%, VSS 1.69% | whole run, 5ae83f4 | met |
| Ten rate switches: lclk phase | >= 500 ps | shortest 0.500 ns over 10 switches | own check `make lclk-phase`, 13d72f2 | met |
| Ten rate switches: no request lost or duplicated | none | bench test=rate_switch passes | whole run, 5ae83f4 | met |
| Throughput | 1000 per 1000 cycles | 1000 | bench test=workload, whole run | met |
| Placed cells | about 48,000 | 62,484 (53,732 synthesized at 72 entries) | whole run, 5ae83f4 | planned size corrected, see design specification section 10 |
| Timing constraints complete | every crossing bounded, no idle exception | scan paths into scan-input pins unbounded in func modes; 3 exceptions match nothing | whole run, 5ae83f4 | open |
| Mutants | 85% all, 70% control | 86.7% (26 of 30), 70% (14 of 20) | bench and mutants only, 27d85ac | met |
| Coverage | 90% lines and branches | 99.8%, 97.5% | whole run, 5ae83f4 | met |
| DRC, LVS | clean | 0 violations, pass | whole run, 5ae83f4 | met |
| Scan shift through every chain | all bits | 8 chains, 3,374 shifts, 0 wrong | own check `make scan-sim`, 5ae83f4 | met |
| No unknown control output after reset | none | none in 400 cycles | own check `make xprop`, 13d72f2 | met |
| Equivalence of the placed netlist with the RTL | proved | equivalent (exit 0) | `make eqcheck`, 86e0b7a | met |

The block is flat, so sign-off's own timing is its flat timing.

## Build and test

The test command, which continuous integration runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow through global placement, the placed-design checks,
the equivalence check of the placed netlist against the RTL, the sign-off
command's early check on the placed DEF, and the project's own checks on
their bad inputs. `make signoff` rebuilds every stage from a clean checkout
to GDS and runs the whole sign-off and every own check. Other targets: `make
bench`, `make bench-four-state`, `make model` (protocol models, outside CI),
`make gds`, `make timing`, `make owncheck`, `make scan-sim`, `make xprop`,
`make lclk-phase`, `make eqcheck`.

The project needs these installed tools:

- the sign-off command `signoff`, configured in `signoff/`, which is the
  project's sign-off;
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator and Python 3;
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
constraints, scan), the design review (findings and the runs that cover
them) and the protocol models (what the two Murphi models check and the
counterexamples they found).
