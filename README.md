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

The sign-off command gives **SIGNOFF PASS** (30 checks passed) on commit 66140c4,
from `make signoff` in a fresh clone with an empty build folder (run 10, 53 minutes
on 8 threads). Func, shift and capture modes were judged at ss, tt and ff with
extracted parasitics, together with equivalence, gate-level simulation, coverage,
mutants, crossings, power, IR drop, routing, antennas, DRC, LVS and the committed
hand-off views. All five steps of `make signoff` pass: the sign-off run, the SRAM
pin slew at tt, the layout checks (clock trees, Gray crossings, utilization), the
scan shift simulation and the four-state reset check. signoff/pending is empty.

**RTL freeze.** The RTL is frozen with EQ_TAPS = 7. The die outline is fixed from
46% utilization and a 2:1 aspect at 2955.96 by 1496.00 um (4.422 mm²), with a core
of 2916.40 by 1457.92 um, which the flow takes as a setting. The one change since
the freeze is the notch's read control (review rows S5 and N1 to N8), made for a
failing test.

Known weaknesses:

* A notch delay change that the read lead cannot cover costs the turn's first 8
  pairs their suppression and sets STATUS.notch_restart (review row S5). The host
  avoids it by making large changes with the notch disabled over a turn start.
* The SRAM address and mask pins meet their own slew limit at tt only. At ss they
  read up to 0.054 ns, which no cell that the kit can drive avoids, and they are
  held to the constraints' limit there (run 07).
* Port skew on core_clk in shift and capture is 1.142 ns against 1.2 ns, because
  the lane trees hang on core_clk behind the west branch in those modes (run 09).
* The tree builder's depth moves with small changes of placement. The tree stage
  keeps the best of six clustering bounds, and core_clk's insertion delay is
  3.104 ns against 3.5 ns (run 09).
* One mutant survives (lane 2's overflow synchronizer inverted). `make
  elastic-proof` proves that it changes no output (tb/README.rst).
* The equivalence check rests on random cycles for 1,231 of 17,659 compare points
  (run 10).
* Sign-off's DRC does not check density.
* Every SRAM timing and power figure is an estimate, because the views are typical
  only. The SRAM input timing is also taken outside the views' characterized input
  slews (up to 0.04 ns) at the clock, data and select pins, which read up to
  0.29 ns at tt in a one-off timing query on run 10's layout (doc/integration.rst).

## Targets and results

Figures from run 10 (commit 66140c4). Those that depend on the SRAM timing or power
views, which are typical-only, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed | sign-off, run 10 |
| DAC throughput | 2 samples a cycle | 2.0 | bench, workload run |
| Latency, lane launch to DAC, minimum trim | at most 24 cycles | 22 (port-referenced 20 to 22) | bench, every latency run |
| Latency spread over resets and lane phases | 0 | 0 | bench, every latency run |
| Setup, func, shift and capture, ss/tt/ff with 5% OCV | met | +0.323 ns worst (func ss) | sign-off, run 10 |
| Hold, func, shift and capture, ss/tt/ff | met | +0.073 ns worst (ff) | sign-off, run 10 |
| Capture mode at 40 ns | met | setup +3.755 ns (ss), hold +0.073 ns (ff) | sign-off, run 10 |
| Port skew, core_clk in shift and capture | 1.2 ns | 1.142 ns | sign-off clocks, run 10 |
| Gray pointer crossings | at most 10 ns, spread at most 1.0 ns | at most 2.832 ns, spread at most 0.410 ns | own script, run 10 |
| core_clk skew, insertion (func) | 0.6 ns, 3.5 ns | 0.488 ns, 3.104 ns | own script, run 10 |
| Lane clock skew, insertion (func) | 0.5 ns, 3.0 ns | at most 0.157 ns, 2.278 ns | own script, run 10 |
| Clock-pin slew at tt | 150 ps | 115.7 ps | sign-off clocks, run 10 |
| SRAM address and mask pin slew at tt | 0.04 ns | 0.0312 ns, 0 of 120 pins over | own script, run 10 |
| Utilization, placed database | 46% | 46.70% | own script, run 10 |
| Outline | 2:1, long side east-west | 2955.96 by 1496.00 um | final DEF |
| Static IR drop, SRAMs at 5 mW | at most 3% | 0.95%, 17.1 mV (estimate) | sign-off ir, run 10 |
| Power, workload | | 114.9 mW (estimate) | sign-off power, run 10 |
| Cells | planned 37,000 | 34,394 synthesized, 37,803 placed | sign-off size, flow report |
| Coverage, lines and branches | 90% | 99.01% and 98.67% | sign-off coverage, run 10 |
| Mutants, all and control | 85%, 70% | 29 of 30, 20 of 20 | sign-off mutants, run 10 |
| Signal layers | met1 to met4 | met1 to met4 | sign-off routing |

In shift and capture the clock-tree script reports the lane parts of core_clk
(3.46 to 4.01 ns against 2.62 to 3.10 ns for the core registers) as figures. The
3.5 ns and 3.0 ns limits are held in func mode, where the lane clocks come from
the receivers, which is what the limits protect.

## Releases

| Release | Commit | Figures from | Verdict |
|---|---|---|---|
| 1.0 | 8934205 | run 10, a clean-clone `make signoff` of 66140c4 | SIGNOFF PASS, 30 checks; release try 32 checks |

Release 1.0 is commit 8934205. The commits between 66140c4 and it change only
records, documents, the pictures and runs/signoff.csv, which run 10 wrote.

Each release contains the RTL, the testbench and reference model, the constraints of the three
modes, the flow from synthesis to GDS with its ECO stage, the sign-off
configuration, and the hand-off views in views/ (the LEF abstract and the Liberty
models at ss, tt and ff in func mode). `make handoff` builds the rest (GDS merged
with the SRAMs' layouts, netlists with and without supply pins, SPEF at each
corner, the SDC of each mode) and checks every view against the layout. The
integration notes are [doc/integration.rst](doc/integration.rst).

Signed off: everything that the sign-off command judges, with SIGNOFF PASS from a
clean clone (run 10), and the five own steps of `make signoff`. Nothing stands in
signoff/pending. `signoff run signoff/aldan_scp.toml --release` was tried once on
the run 10 layout, in the same clone with its own output folder, and gave
**SIGNOFF PASS** with 32 checks passed (frozen and levels not applicable). Beyond
the run 10 checks it ran the three hand-off faults (a moved pin in the abstract, a
missing label in the GDS, a changed setup arc in the ss model), each refused by
the view checks, and held the figures to runs/signoff.csv (23 of 23 items).

Open at release, with their figures and causes: the SRAM pins' slew at ss
(0.054 ns against the view's 0.04 ns, no kit cell meets it), the port skew margin
in shift and capture (0.058 ns), and the SRAM figures that rest on typical-only
views. They are listed under Known weaknesses.

## Building

The test command, run by CI from a clean clone, is

    make ci

It runs the reference model's tests, synthesis, the four-state reset check, the
elastic buffer proof, the layout to detailed placement, the floorplan check, the
equivalence of the placed netlist with the RTL, the scan shift simulation, early
sign-off on the placed layout and the sign-off bench, mutant and coverage checks.
It took 18 minutes on 4 threads from a clean clone of 7725969. `make signoff`
continues through the clock trees, routing, the last repairs on the routed
database (flow/eco.tcl), GDS and the hand-off views, and runs the whole sign-off in func, shift and capture mode with
the project's own scripts. Each stage is redone only when the content of its
inputs changes. THREADS sets the thread count (4 by default); a layout repeats
exactly at a fixed count.

| Target | What it does |
|---|---|
| `make ci` | the CI steps above, counted on its last line |
| `make signoff` | the whole flow and sign-off, with the SRAM pin slew, layout checks, scan shift and four-state steps; `RECORD=--record` renews runs/signoff.csv |
| `make bench` | the sign-off bench, coverage and mutant checks on the RTL |
| `make bench-run RUN=name` | one bench run, built as the sign-off builds it (`BENCH_RTL`, `ARGS` for a changed copy) |
| `make model` | the reference model's tests and a check of the committed cases |
| `make elastic-proof` | the proof that the overflow synchronizer's surviving mutant changes no output |
| `make synth`, `make equivalence`, `make xcheck`, `make scan-sim`, `make early` | single steps of CI |
| `make final`, `make gds`, `make layout-checks` | the routed layout, its GDS, and the clock-tree, Gray-crossing and utilization scripts |
| `make sram-slew-final`, `make sram-drivers` | the SRAM pin slew at tt on the routed layout, and the candidate drivers' table |
| `make handoff`, `make handoff-commit` | build and check every hand-off view, and copy the abstract and models into views/ |
| `make handoff-faults`, `make integration-figures` | the view checks on damaged views, and the figures of doc/integration.rst |
| `make layout-picture`, `make placement-picture` | runs/layout.png and runs/placement.png |
| `make clean` | removes every result under build/ |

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
