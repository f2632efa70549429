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

Release 1.3, still a candidate, adds aldan_scp_eco1, functional change 1 made on the routed layout of
release 1.2: CONTROL bit 13 selects offset-binary DAC samples (reset 1, so the bus
carries 0x2000 in each sample during and after every core reset), STATUS bit 19 is
a sticky clip flag, and the ID is 0x414C_4402 (interface specification, section
*aldan_scp_eco1 from release 1.3*). The RTL of 1.2 stays locked and the change is a
patch in eco/ applied to a copy. The edit of the released database moves no
released cell and adds 82, with the pins, outline, placement and clock tree of
1.2 kept by sign-off's frozen check (runs/r33_functional_change.rst). The compact
outline does not carry the change and stays at 1.2.

![Change 1 on the die](runs/aldan_scp_eco1_layout.png)

Run 34 is one clean clone of a918ae3 with `make signoff RECORD=--record THREADS=8`,
which builds and signs off all three configurations
(runs/r34_release_1_3.rst). It gave **SIGNOFF PASS (30 checks)** for aldan_scp and
for aldan_scp_compact, on final DEFs byte for byte those of release 1.2, and
**SIGNOFF OPEN** for aldan_scp_eco1: 30 checks passed and equiv is open.
All 19 own steps passed in 135 minutes, among them the change's views and
hand-off checks, layout checks, scan shift simulation, both equivalence proofs,
four-state check, model tests and planted faults.
The change's layout has the digest of the layout that the release try below ran on.

The open item is a fault of the command, listed in signoff/pending. Its equiv
check leaves 8 of 5,746 registers undecided, all products of the notch's [0][0]
outer-tap multipliers, which the changed netlist keeps from the released
synthesis and the patched copy's synthesis builds another way from the same RTL.
Four times the time-out, a rerun, and a synthesis of the patched copy guided by
the released run's operator choices each left the same 8. The equivalence checker
proves the two netlists equal (`make eco1-netlist-equivalence`, exit 0) and the
changed netlist equal to the patched RTL (`make eco1-equivalence`, exit 0), and
sign-off's rtl check passes. Because of that item, 1.3 is a candidate and not a
release: `signoff run signoff/aldan_scp_eco1.toml --release`, tried once on the
change's layout with its own output folder, gave SIGNOFF FAIL with 32 checks
passed (the three hand-off faults refused, 23 of 23 figures held) and equiv
failed, since a release takes no open item.

The frozen check passed with the three new clock sinks as its only exceptions
(cells added 82, removed 0, resized 2, moved 0, nets rerouted 342), and every
figure of 1.2's aldan_scp held (table below). The scan shift simulation passes on
all 8 chains of the changed layout. Run 33 had found chain 3 broken, since DAC
bits 13 and 27 took their D from the format gate and bypassed their scan
multiplexers; commit e535524 corrected the edit. The 16 faults planted by hand in
the change's new logic are each caught by its bench (`make eco1-faults`).

Release 1.2 (commit db09bbf) adds aldan_scp_compact, the same netlist on a 2606.36 by 1319.20 um
die (3.438 mm² against the goal of 3.44 mm², 59.39% placed), and fixes at their
cause four faults that the ECO stage of 1.1 undid (runs/r26_compact_outline.rst).
A clean-clone `make signoff` of commit db09bbf (run 32, both configurations, 74
minutes on 8 threads) gave **SIGNOFF PASS (30 checks)** for aldan_scp and
**SIGNOFF PASS (30 checks)** for aldan_scp_compact, and all ten own steps passed:
for each configuration the sign-off run, the SRAM pin slews at tt, the layout
checks and the scan shift simulation, and once the four-state reset check and the
SRAM gate assertions. The ECO stage's undo steps found nothing on either layout.
signoff/pending is empty. `signoff run ... --release` was tried
once on each layout, in the same clone with its own output folder, and gave
**SIGNOFF PASS** with 32 checks for each (the three hand-off faults refused, 23 of
23 figures held to runs/signoff.csv).

| Figure (run 32) | aldan_scp | aldan_scp_compact | Release 1.1 (run 25) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Setup, worst of every mode and corner | +0.447 ns | +0.452 ns | +0.376 ns |
| Hold, worst | +0.107 ns | +0.091 ns | +0.147 ns |
| Power, workload (estimate) | 103.06 mW | 102.35 mW | 102.37 mW |
| core_clk skew, insertion (own script) | 0.485, 3.142 ns | 0.354, 3.421 ns | 0.467, 3.122 ns |
| Lane skew worst, insertion latest | 0.339 ns (lane 1), 2.089 ns | 0.338 ns (lane 2), 2.131 ns | 0.445 ns (lane 1), 2.336 ns |
| Port skew of core_clk, shift and capture | 0.768 ns | 0.600 ns | 1.073 ns |
| Clock-pin slew at tt | 136.9 ps | 113.7 ps | 138.7 ps |
| Die area | 4.422 mm² | 3.438 mm² (goal 3.44) | 4.422 mm² |
| Placed utilization (target) | 46.34% (46) | 59.39% (60) | 46.34% (46) |
| ECO undo steps (PRBS stages, SRAM pin buffers, early groups) | 0, 0, 0 | 0, 0, 0 | 6, 4, 5 |

The main layout keeps the margins and limits of 1.1: setup +0.447 ns against
+0.30 ns, hold +0.107 ns against +0.05 ns (0.04 ns less than in 1.1), 103.06 mW
against 105 mW, and 0.768 ns of core_clk port skew in shift and capture against
1.142 ns. The compact core_clk insertion is within the
3.5 ns limit and 0.12 ns over the 3.3 ns aim. The views of both are in views/ and
keep the cell name aldan_scp, so a chip takes one of the two. CI
(`make ci THREADS=8`) also places the compact outline, checks its floorplan and
runs early sign-off on it, and parses every .rst file. CI's run of 3b99e47
passed 14 of 14 steps in 698 s.

### Release 1.1

Release 1.1 adds clock gating for power. The sign-off command gives
**SIGNOFF PASS (30 checks passed)** on commit 6bbc2ca, from `make signoff` in a fresh
clone with an empty build folder (run 25, 43 minutes on 8 threads), and all six own
steps of `make signoff` pass: the sign-off run, the SRAM pin slews at tt, the layout
checks, the scan shift simulation, the four-state reset check and the SRAM gate
assertions. Func, shift and capture modes were judged at ss, tt and ff with extracted
parasitics, together with equivalence, gate-level simulation, coverage, mutants,
crossings, power, IR drop, routing, antennas, DRC, LVS and the committed hand-off
views. signoff/pending is empty.

Workload power is 102.37 mW against the goal of 105 mW (114.9 mW in 1.0). Of the
saving, 7.1 mW is at the SRAM clock pins and is an estimate, because the SRAM views
are typical only. Setup at ss is +0.376 ns and hold at ff +0.147 ns, against the
+0.30 ns and +0.05 ns kept from 1.0. core_clk has 0.467 ns of skew and 3.122 ns of
insertion, and the port skew of core_clk in shift and capture is 1.073 ns against
1.2 ns (1.142 ns in 1.0).

The first candidate for 1.1, commit c078af3 (run 19), passed sign-off but missed
three of these figures: core_clk skew, three SRAM address pins at tt, and setup by
3 ps. The ECO stage closed all three on the same pre-ECO layout (run 24 of 5bd6143,
runs/r20), and the release commit adds one extra-bench run for a mutant that run 24's
draw left alive. Run 25 rebuilt run 24's layout byte for byte.

**RTL freeze.** The RTL is frozen with EQ_TAPS = 7. The die outline is fixed from
46% utilization and a 2:1 aspect at 2955.96 by 1496.00 um (4.422 mm²), with a core
of 2916.40 by 1457.92 um, which the flow takes as a setting. Two changes came after
the freeze: the notch's read control (review rows S5 and N1 to N8), made for a
failing test, and the clock gates of release 1.1 (plan, Clock gating; review rows
G1 to G6), made for the power report of run 10, in which the SRAM clock pins drew
24.3 mW whether selected or not and 1,285 rarely loaded flops were clocked on every
cycle.

### Known weaknesses

These hold for every configuration unless one is named.

* aldan_scp_eco1: sign-off's equiv check leaves 8 of 5,746 registers of the notch
  undecided between the changed netlist, which keeps the released synthesis's
  [0][0] outer-tap multipliers, and the patched copy's synthesis, which builds
  them another way, so its verdict is SIGNOFF OPEN (runs 33 and 34) with that item
  in signoff/pending as a fault of the command, and the release try fails on it.
  `make eco1-netlist-equivalence` proves the same two netlists equal with the
  equivalence checker, `make eco1-equivalence` proves the changed netlist equal
  to the patched RTL, and sign-off's rtl check passes.
* aldan_scp_eco1: a two's complement DAC reads the reset value of the bus as
  -8192 until CONTROL bit 13 is written 0, as the change specifies.
* aldan_scp_eco1: the new wires between the register port and the DAC register
  take 50 repeaters and 13 taps beside released drivers, more cells than the 19
  of the logic itself; the plan's estimate was about 50 in all, and 82 were
  added.
* aldan_scp_eco1: the mutant check draws only 2 mutants in the DAC register of
  the patched RTL. `make eco1-faults` plants 16 faults by hand in the new logic,
  and each fails at least one of the change's bench chains (table in tb/README.rst),
  but six of them (the clip flag's limits, enable, timing and clear) are seen by
  the dac_clip run alone, and the campaign runs one seed from a zero start.

* A notch delay change that the read lead cannot cover costs the turn's first 8
  pairs their suppression and sets STATUS.notch_restart (review row S5). The host
  avoids it by making large changes with the notch disabled over a turn start.
* The SRAM address and mask pins meet their own slew limit at tt only. At ss they
  read up to 0.054 ns, which no cell that the kit can drive avoids, and they are
  held to the constraints' limit there (run 07).
* The tree builder's depth moves with small changes of placement, and with the
  gates a change of the netlist moved the layout enough that four variants of the
  flow overflowed global routing by one track (run 17). The tree stage keeps the
  best of twelve clustering bounds. Global routing stays sensitive to small
  changes. With the fixes of release 1.2 the main layout overflowed by 3 tracks
  until met2 was given its full capacity, and the compact outline needed soft
  blockages over its SRAM channels and a density of 0.55 (runs 26 and 27).
* The compact outline's core_clk insertion is 3.421 ns, within the 3.5 ns limit
  and 0.12 ns over the 3.3 ns aim. Its whole tree is about 0.36 ns later than the
  main one (mean 3.268 against 2.904 ns), because the tree builder hangs two
  western branches directly on the trunk's top buffer (231 fF against 60 fF).
  Three builder settings tried on the placed database made the estimate no better
  (runs/r26_compact_outline.rst). A trunk buffer of its own for the western
  branches, a change to the tree stage, is left for a later release.
* The ECO stage's own hold reading at ff was 0.03 ns more optimistic than
  sign-off's in run 21, so it repairs hold below +0.1 ns. The stages before it
  no longer leave it anything to undo (runs 27 and 28), but the ECO still moves
  or hands over a clock leaf whose registers the tree builder spread too far
  (run 31).
* The clock-pin slew check of the sign-off command counts the registers' and
  latches' clock pins (5,743). The clock inputs of the clock gates are not among
  them, and in the main layout read up to 242 ps at tt (the equalizer's tap and
  stage gates behind one clkbuf_16) and 203 to 239 ps at the PRBS gates behind the
  lane clock muxes. The gates' outputs, which drive the registers, are within the
  limit.
* Mutants that survive the benches, over the sign-off's draws: lane 2's overflow
  synchronizer inverted is proved to change no output (`make elastic-proof`), and
  the coefficient SRAM write gate's test enable inverted changes only power and
  fails `make gate-assertions` (tb/README.rst). The draw of run 24 left a third,
  fifo_error raised on every cycle of a lasting underflow, which the extra bench's
  fifo_events run now catches. The bench, coverage and mutant figures that bind at
  a release count the locked bench alone, which does not catch it (28 of 30).
* A reader that takes a gated SRAM port's data a cycle late would pass simulation,
  since the model holds the last word in idle cycles (review row G4).
* In run 25 the equivalence check rested on random cycles for 1,228 of the 5,743
  registers' next states. In run 32 it proved all 5,743 on both layouts.
* Sign-off's DRC does not check density.
* Every SRAM timing and power figure is an estimate, because the views are typical
  only. The SRAM clock, data and select pins take slews outside the views'
  characterized range (up to 0.04 ns): clock pins up to 0.123 ns, data pins 0.173 ns
  and selects 0.135 ns at tt in the main layout (`make sram-slew-final`, run 32). A clock pin would need its own buffer beside the pin,
  or an inverter pair, to come near that range.

## Targets and results

Figures from run 32 (commit db09bbf) for both configurations of 1.2, from run 34
for aldan_scp_eco1 (the same as run 33's), and from run 25 (1.1) beside them. Those that depend on the SRAM timing or power views, which are
typical-only, are estimates.

| Target | Limit | aldan_scp, run 32 | aldan_scp_eco1, run 34 | aldan_scp_compact, run 32 | Run 25 (1.1) | Source |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF OPEN, 30 passed, equiv open (command fault, listed) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | sign-off |
| Power, workload | at most 105 mW (goal) | 103.06 mW (estimate) | 103.09 mW (estimate) | 102.35 mW (estimate) | 102.37 mW (estimate) | sign-off power |
| DAC throughput | 2 samples a cycle | 2.0 | 2.0 | 2.0 | 2.0 | bench, workload run |
| Latency, lane launch to DAC, minimum trim | at most 24 cycles | 22 (port-referenced 20 to 22) | 22 (20 to 22) | 22 (20 to 22) | 22 (20 to 22) | bench, every latency run |
| Latency spread over resets and lane phases | 0 | 0 | 0 | 0 | 0 | bench, every latency run |
| Setup, func, shift and capture, ss/tt/ff with 5% OCV | met, +0.30 ns kept from 1.0 | +0.447 ns worst (func ss) | +0.447 ns worst (func ss) | +0.452 ns worst (func ss) | +0.376 ns | sign-off |
| Hold, func, shift and capture, ss/tt/ff | met, +0.05 ns kept from 1.0 | +0.107 ns worst (ff) | +0.107 ns worst (ff) | +0.091 ns worst (ff) | +0.147 ns | sign-off |
| Port skew, core_clk in shift and capture | 1.2 ns | 0.768 ns | 0.768 ns | 0.600 ns | 1.073 ns | sign-off clocks |
| Gray pointer crossings | at most 10 ns, spread at most 1.0 ns | at most 2.634 ns, spread at most 0.155 ns | at most 2.634 ns, spread at most 0.155 ns | at most 2.327 ns, spread at most 0.412 ns | at most 2.836 ns, spread at most 0.379 ns | own script |
| core_clk skew, insertion (func) | 0.6 ns, 3.5 ns (aim 3.3 ns) | 0.485 ns, 3.142 ns | 0.486 ns, 3.142 ns | 0.354 ns, 3.421 ns | 0.467 ns, 3.122 ns | own script |
| Lane clock skew, insertion (func) | 0.5 ns, 3.0 ns | at most 0.339 ns, 2.089 ns | at most 0.339 ns, 2.089 ns | at most 0.338 ns, 2.131 ns | at most 0.445 ns, 2.336 ns | own script |
| Clock gates' enable paths, func ss | met | +3.765 ns worst, 69 gates | +3.740 ns worst, 69 gates | +4.222 ns worst, 69 gates | +4.145 ns worst, 69 gates | own script |
| Clock-pin slew at tt | 150 ps | 136.9 ps | 136.9 ps | 113.7 ps | 138.7 ps | sign-off clocks |
| SRAM address and mask pin slew at tt | 0.04 ns | 0.0318 ns, 0 of 120 over | not run on the change (SRAM pins untouched) | 0.0320 ns, 0 of 120 over | 0.0307 ns, 0 of 120 over | own script |
| Utilization, placed database | 46% (main), 60% (compact) | 46.34% | 46.34% (placement of 1.2) | 59.39% | 46.34% | own script |
| Outline | 2:1, long side east-west; compact die at most 3.44 mm² | 2955.96 by 1496.00 um | 2955.96 by 1496.00 um | 2606.36 by 1319.20 um, 3.438 mm² | 2955.96 by 1496.00 um | final DEF |
| Static IR drop, SRAMs at 5 mW | at most 3% | 0.91%, 16.5 mV (estimate) | as run 32 (estimate; ir check passed) | 0.99%, 17.8 mV (estimate) | 0.91%, 16.4 mV (estimate) | sign-off ir |
| Cells | planned 37,000 | 31,945 synthesized, 34,900 placed | 31,985 synthesized (patched copy), 82 added to 1.2, 0 moved | 31,945 synthesized, 34,833 placed | 31,945 synthesized, 34,902 placed | sign-off size, flow report |
| Coverage, lines and branches | 90% | 99.04% and 98.66% | 99.06% and 98.66% (patched bench) | 99.04% and 98.66% | 99.04% and 98.66% | sign-off coverage |
| Mutants, all and control | 85%, 70% | 29 of 30 with the extra bench (1 set aside), 28 of 30 by the locked bench (release try); 20 of 20 | 29 of 30 (1 set aside); 20 of 20 | 29 of 30 with the extra bench (1 set aside), 28 of 30 by the locked bench (release try); 20 of 20 | 29 of 30 with the extra bench, 28 of 30 by the locked bench; 20 of 20 | sign-off mutants |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | sign-off routing |

In shift and capture the clock-tree script reports the lane parts of core_clk as
figures. The 3.5 ns and 3.0 ns limits are held in func mode, where the lane clocks
come from the receivers, which is what the limits protect.

## Releases

| Release | Commit | Figures from | Verdict |
|---|---|---|---|
| 1.0 | 8934205 | run 10, a clean-clone `make signoff` of 66140c4 | SIGNOFF PASS, 30 checks; release try 32 checks |
| 1.1 | 6bbc2ca | run 25, a clean-clone `make signoff` of 6bbc2ca | SIGNOFF PASS, 30 checks; own steps 6 of 6; release try 32 checks |
| 1.2 | db09bbf | run 32, a clean-clone `make signoff` of db09bbf, both configurations | aldan_scp and aldan_scp_compact each SIGNOFF PASS, 30 checks; own steps 10 of 10; release try 32 checks each |
| 1.3 (candidate) | a918ae3 | run 34, a clean-clone `make signoff` of a918ae3, all three configurations | aldan_scp and aldan_scp_compact each SIGNOFF PASS, 30 checks; aldan_scp_eco1 SIGNOFF OPEN, 30 checks, equiv open (a listed command fault); own steps 19 of 19; release try of aldan_scp_eco1 SIGNOFF FAIL on that item, 32 checks passed |

Release 1.0 is commit 8934205. The commits between 66140c4 and it change only
records, documents, the pictures and runs/signoff.csv, which run 10 wrote.
Release 1.1 is commit 6bbc2ca, and the commits after it change only records,
documents and the pictures; run 25's `--record` left runs/signoff.csv as run 24
wrote it. An earlier candidate, c078af3 (run 19), stood in this table as 1.1 with
four of six own steps passing and three figures missed; 6bbc2ca replaces it.
Release 1.2 is commit db09bbf. The commits after it, up to the work on 1.3,
change only records, documents, the pictures, runs/signoff.csv, which run 32
wrote, and the congestion map's script and make target, which no build or
sign-off step calls. The 1.3 candidate is commit a918ae3, and the commits after it
change only records, documents and runs/signoff.csv, which run 34 wrote. Each
release's commit builds as it is, with the flow of its own commit. Release 1.1's commit 6bbc2ca, checked out beside
1.2's, built again through synthesis and detailed placement, and its floorplan
check passed 75 of 75.

Each release contains the RTL, the testbench and reference model, the constraints of the three
modes, the flow from synthesis to GDS with its ECO stage, the sign-off
configuration, and the hand-off views in views/ (the LEF abstract and the Liberty
models at ss, tt and ff in func mode). `make handoff` builds the rest (GDS merged
with the SRAMs' layouts, netlists with and without supply pins, SPEF at each
corner, the SDC of each mode) and checks every view against the layout. The
integration notes are [doc/integration.rst](doc/integration.rst).

For 1.0, everything that the sign-off command judges was signed off with SIGNOFF
PASS from a clean clone (run 10), with the five own steps of `make signoff`, and
`signoff run signoff/aldan_scp.toml --release` was tried once on the run 10 layout
and gave **SIGNOFF PASS** with 32 checks (the three hand-off faults refused, the
figures held to runs/signoff.csv, 23 of 23 items). For 1.1 the same holds for run
25, with all six own steps, and the release run was tried on run 25's layout, in
the same clone with its own output folder: **SIGNOFF PASS** with 32 checks (the
three hand-off faults refused, 23 of 23 figures held). It had also been tried on
run 24's identical layout, with the same verdict. For 1.2 the same holds for both
configurations of run 32, with all ten own steps, and the release run was tried
once on each layout in that clone, each with its own output folder:
**SIGNOFF PASS** with 32 checks for aldan_scp (the three hand-off faults refused,
23 of 23 figures held) and the same for aldan_scp_compact. The bench,
coverage and mutant figures of a release run count the locked bench alone, which
catches 28 of the 30 mutants drawn.

## Building

The test command, run by CI from a clean clone, is

    make ci THREADS=8

It runs the reference model's tests, synthesis, the four-state reset check, the
elastic buffer proof, the layout to detailed placement, the floorplan check, the
equivalence of the placed netlist with the RTL, the scan shift simulation, early
sign-off on the placed layout and the sign-off bench, mutant and coverage checks,
then places the compact outline, checks its floorplan and runs early sign-off on
it, and parses every .rst file. For aldan_scp_eco1 it adds the patched model's
tests, the four-state check of the patched RTL, the proof of the patched copy's
synthesis against the patched RTL, and sign-off's bench, coverage and mutant
checks of the patched design. These four run beside the others, on 6 threads
(CI_ECO1_THREADS), since they share no output with them once the run-time SRAM
views and the patched copy exist. Each chain's log must end on its count line, and
scripts/count_steps.py adds the two (its self-test of a killed or short chain runs
first). `.ci/run` in a clean clone of c06a131 with an empty HOME passed 18 of 18
steps in 21 minutes (1259 s for the steps) on an otherwise idle machine, and that
of 723882c in 20 minutes beside a sign-off run. Run one after the other, the same
18 steps had taken 1663 s in CI. CI runs it on 8 threads, as the release layouts are made, so that its placed layout is theirs. `make signoff`
continues through the clock trees, routing, the last repairs on the routed
database (flow/eco.tcl), GDS and the hand-off views, and runs the whole sign-off in func, shift and capture mode with
the project's own scripts. Each stage is redone only when the content of its
inputs changes. THREADS sets the thread count (4 by default); a layout repeats
exactly at a fixed count. `CONFIGURATION=aldan_scp_compact` selects the compact
outline for any target (settings in flow/config, results under
build/aldan_scp_compact); `make signoff` builds and signs off both.

| Target | What it does |
|---|---|
| `make ci` | the CI steps above, counted on its last line |
| `make signoff` | the whole flow and sign-off, with the SRAM pin slews, layout checks, scan shift, four-state and SRAM gate steps; `RECORD=--record` renews runs/signoff.csv |
| `make bench` | the sign-off bench, coverage and mutant checks on the RTL |
| `make bench-run RUN=name` | one bench run, built as the sign-off builds it (`BENCH_RTL`, `ARGS` for a changed copy) |
| `make model` | the reference model's tests and a check of the committed cases |
| `make elastic-proof` | the proof that the overflow synchronizer's surviving mutant changes no output |
| `make synth`, `make equivalence`, `make xcheck`, `make scan-sim`, `make early` | single steps of CI |
| `make final`, `make gds`, `make layout-checks` | the routed layout, its GDS, and the clock-tree, Gray-crossing and utilization scripts |
| `make sram-slew-final`, `make sram-drivers` | the SRAM pin slew at tt on the routed layout, and the candidate drivers' table |
| `make handoff`, `make handoff-commit` | build and check every hand-off view, and copy the abstract and models into views/ |
| `make handoff-faults`, `make integration-figures` | the view checks on damaged views, and the figures of doc/integration.rst |
| `make layout-picture`, `make placement-picture` | runs/layout.png and runs/placement.png (the compact's under its own names) |
| `make eco1-sources`, `make eco1-synth`, `make eco1-layout` | the patched copy in build/aldan_scp_eco1, its synthesis, and the edit of the released database |
| `make eco1-faults` | the 16 faults planted by hand in the change's new logic, each of which must fail one of its bench chains |
| `make signoff-eco1` | the change's own steps: views, sign-off, layout checks, scan shift, both equivalence proofs, four-state check, model tests and planted faults |
| `make eco1-picture` | runs/aldan_scp_eco1_layout.png, the change's cells on the die, from the DEFs as built |
| `make congestion-map` | the global route's use of each gcell edge's tracks, as runs/CONFIGURATION_congestion.png |
| `make power-breakdown` | power by unit, register group and SRAM from the sign-off run's figures, held to its total |
| `make gate-enables`, `make gate-enables-placed`, `make gate-enables-tree` | the clock gates' enable paths on the routed, placed and tree layouts |
| `make gate-assertions` | the locked bench with the SRAM gate checks bound in (an own step of `make signoff`) |
| `make clean` | removes every result under build/ |

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the synthesis, place-and-route, four-state
simulation and equivalence tools that [tools/](tools/README.rst) names with their
versions, OpenROAD, KLayout, Verilator, Python 3 with pytest and docutils, and the sky130A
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
