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

The design is **not signed off**. The last `make signoff` (run r05, on commit
e394651 and the RTL of that commit) gave SIGNOFF FAIL with three checks open:
antenna (five met4 nets), electrical (29 scan-enable pins over the 0.5 ns
transition at ss) and clocks (8 clock pins at 151.3 ps against 150 ps at tt). All
other checks passed, among them slack in both modes at every corner, equivalence,
the rtl check, gate-level simulation, coverage, mutants, crossings, power, IR drop,
routing, DRC and LVS. Of our own scripts, capture-mode hold, the PRBS count
crossings and the SRAM pin slew at tt miss. Every open item, with its figure, stands in
[signoff/pending](signoff/pending). The next work is a scripted ECO on the routed
database for the slews and antennas.

**RTL freeze.** The RTL is frozen at this commit's rtl/ with EQ_TAPS = 7. The die
outline is fixed from 46% utilization and a 2:1 aspect at 2955.96 by 1496.00 um
(4.422 mm²), with a core of 2916.40 by 1457.92 um. Later RTL changes need a reason
from a report, a review or a failing test.

Known weaknesses: the notch's read-ahead does not cover a series of shortening
delay changes (review row S5, a listed miss), the SRAM address pins exceed the
macros' own 0.04 ns limit at tt by a few picoseconds, capture mode is timed by our
own script because the specification's limits have no clock for it, and four
mutants survive (tb/README.rst).

## Targets and results

Figures from run r05 (commit e394651) unless noted. Those that depend on the
SRAM timing or power views, which are typical-only, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 26 passed, 3 failed | sign-off, r05 |
| DAC throughput | 2 samples a cycle | 2.0 | bench, workload run |
| Latency, lane launch to DAC, minimum trim | at most 24 cycles | 22 (port-referenced 20 to 22) | bench, every latency run |
| Latency spread over resets and lane phases | 0 | 0 | bench, every latency run |
| Setup, func and shift, ss/tt/ff with 5% OCV | met | +0.357 ns worst over modes and corners | sign-off, r05 |
| Hold, func and shift, ss and ff | met | +0.104 ns worst over modes and corners | sign-off, r05 |
| Capture mode at 40 ns | met | setup +2.007 ns; hold -2.265 ns from rev_sync (open) | own script, r05 |
| Gray pointer crossings | at most 10 ns, spread at most 1.0 ns | pointers 2.48 ns, 0.28 ns; PRBS counts spread up to 1.63 ns (open) | own script, r05 |
| core_clk skew, insertion | 0.6 ns, 3.5 ns | 0.359 ns, 3.052 ns | own script, r05 |
| Lane clock skew, insertion | 0.5 ns, 3.0 ns | at most 0.182 ns, 1.977 ns | own script, r05 |
| Utilization, first placed database | 46% | 46.52% | flow report, r04 |
| Outline | 2:1, long side east-west | 2955.96 by 1496.00 um | final DEF |
| Static IR drop, SRAMs at 5 mW | at most 3% | passed (estimate) | sign-off ir, r05 |
| Power, workload | | 114.4 mW (estimate) | sign-off power, r05 |
| Cells | planned 37,000 | 33,720 synthesized, 36,759 placed | sign-off size, flow report |
| Coverage, lines and branches | 90% | 99% and 99% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants |
| Signal layers | met1 to met4 | met1 to met4 | sign-off routing |

## Building

The test command, run by CI from a clean clone, is

    make ci

It runs the reference model's tests, synthesis, the four-state reset check,
the layout to detailed placement, the floorplan check, the equivalence of the
placed netlist with the RTL, the scan shift simulation, early sign-off on the
placed layout, capture-mode timing and the sign-off bench, mutant and coverage
checks. `make signoff` continues through the clock trees, routing and GDS and
runs the whole sign-off in both modes with the project's own scripts. Each stage
is redone only when the content of its inputs changes.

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
