# Aldan-SCP

Aldan-SCP is the digital core of a stochastic-cooling front-end chip. It takes
four pickup tanks on four asynchronous 80 MHz lanes (two 12-bit samples a lane
clock), aligns them to the revolution, trims each in delay, sums them, removes
the revolution harmonics with a one-turn recursive notch, equalizes, applies a
gain schedule and drives two 14-bit DAC samples every 80 MHz core cycle, at a
latency that is the same after every reset and for any lane phase. It is one flat
sky130hd block with seven SRAMs, closed at ss 1.60 V 100 C in functional and
scan-shift modes.

![Routed layout](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in
[runs/](runs/README.rst).

## Status

The sign-off command gives **SIGNOFF PASS** (29 checks passed) on commit f562d9c,
from `make signoff` in a fresh clone with an empty build folder (run r06, 29
minutes on 8 threads). Both modes were judged at ss, tt and ff with extracted
parasitics, together with equivalence, gate-level simulation, coverage, mutants,
crossings, power, IR drop, routing, antennas, DRC and LVS. Of the seven steps of
`make signoff`, the sign-off run, capture-mode timing, the clock-tree, Gray-crossing
and utilization scripts, the scan shift simulation and the four-state reset check
pass. Two listed misses failed there, the notch's delay-history run and the SRAM
pin slew. Both have since been fixed at their cause (runs r07 and r09).

**RTL freeze.** The RTL is frozen with EQ_TAPS = 7. The die outline is fixed from
46% utilization and a 2:1 aspect at 2955.96 by 1496.00 um (4.422 mm²), with a core
of 2916.40 by 1457.92 um, which the flow takes as a setting. Later RTL changes need
a reason from a report, a review or a failing test.

Known weaknesses:

* A notch delay change that the read lead cannot cover costs the turn's first 8
  pairs their suppression and sets STATUS.notch_restart (review row S5). The host
  avoids it by making large changes with the notch disabled over a turn start.
* The SRAM address and mask pins meet their own slew limit at tt only. At ss they
  read up to 0.054 ns, which no cell that the kit can drive avoids, and they are
  held to the constraints' limit there.
* Three mutants survive where the specification leaves the behaviour open or
  no port shows it (tb/README.rst).
* The equivalence check rests on random cycles for 1,226 of 17,626 compare points.
* Sign-off's DRC does not check density.
* Every SRAM timing and power figure is an estimate, because the views are typical
  only. The SRAM input timing is also taken outside the views' characterized input
  slews (up to 0.04 ns) at the clock, data and select pins, which see up to 0.175 ns
  at tt.

## Targets and results

Figures from run r06 (commit f562d9c). Those that depend on the SRAM timing or power
views, which are typical-only, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | sign-off, r06 |
| DAC throughput | 2 samples a cycle | 2.0 | bench, workload run |
| Latency, lane launch to DAC, minimum trim | at most 24 cycles | 22 (port-referenced 20 to 22) | bench, every latency run |
| Latency spread over resets and lane phases | 0 | 0 | bench, every latency run |
| Setup, func and shift, ss/tt/ff with 5% OCV | met | +0.320 ns worst over modes and corners | sign-off, r06 |
| Hold, func and shift, ss/tt/ff | met | +0.069 ns worst over modes and corners | sign-off, r06 |
| Capture mode at 40 ns, ss, tt and ff | met | setup +3.556 ns, hold +0.083 ns | sign-off, head layout of r06 |
| Gray pointer crossings | at most 10 ns, spread at most 1.0 ns | at most 3.33 ns, spread at most 0.32 ns | own script, r06 |
| core_clk skew, insertion | 0.6 ns, 3.5 ns | 0.358 ns, 3.446 ns | own script, r06 |
| Lane clock skew, insertion | 0.5 ns, 3.0 ns | at most 0.169 ns, 2.220 ns | own script, r06 |
| Clock-pin slew at tt | 150 ps | 131.7 ps | sign-off clocks, r06 |
| SRAM address and mask pin slew at tt | 0.04 ns | 0.0328 ns, 0 of 120 pins over | own script, r07 |
| Utilization, placed database | 46% | 46.56% | flow report, r06 |
| Outline | 2:1, long side east-west | 2955.96 by 1496.00 um | final DEF |
| Static IR drop, SRAMs at 5 mW | at most 3% | 0.96% (estimate) | sign-off ir, r06 |
| Power, workload | | 114.5 mW (estimate) | sign-off power, r06 |
| Cells | planned 37,000 | 33,738 synthesized, 37,077 placed | sign-off size, flow report |
| Coverage, lines and branches | 90% | 98.98% and 98.61% | sign-off coverage, r06 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off mutants, r06 |
| Signal layers | met1 to met4 | met1 to met4 | sign-off routing |

## Building

The test command, run by CI from a clean clone, is

    make ci

It runs the reference model's tests, synthesis, the four-state reset check,
the layout to detailed placement, the floorplan check, the equivalence of the
placed netlist with the RTL, the scan shift simulation, early sign-off on the
placed layout, capture-mode timing and the sign-off bench, mutant and coverage
checks. `make signoff` continues through the clock trees, routing, the last
repairs on the routed database (flow/eco.tcl) and GDS, and runs the whole sign-off
in both modes with the project's own scripts. `make handoff` writes the views for
the chip's integration (doc/integration.rst). Each stage is redone only when the
content of its inputs changes.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the synthesis, place-and-route, four-state
simulation and equivalence tools that [tools/](tools/README.rst) names with their
versions, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the sky130A
kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`. All results go
to `build/`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, four-state reset check, scan shift bench |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | cases generated by the model |
| constraints/ | SDC for func, shift and capture |
| flow/ | floorplan, power grid, placement, scan, clock trees, routing, GDS |
| scripts/ | the project's own measurements |
| signoff/ | sign-off configuration, locked limits, open items |
| tools/ | everything that names the tools |
| doc/ | specification, interface, review |
| runs/ | run table, run records, pictures |
