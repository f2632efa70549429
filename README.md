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

Release 1.6, a candidate (c5ca6ac, run 39), mends the two RTL defects that a
verification pass of the 1.5 candidate (5391f14) found, and closes core_clk on the
main outline again (runs/r37_release_1_6.rst, runs/r39_release_1_6_signoff.rst).
aldan_scp is signed off. **aldan_scp_compact is not signed off**, because its
workload power is over the 105 mW goal.

* A lane reset reaches its lane's core side through a two-flop synchronizer whose
  output clears the pair, the release and the event registers on core_clk edges,
  from the third edge after lane_rst_nN falls to the third after it rises, so the
  combiner and the register port never sample them in mid-clear (interface, Lane
  resets and bring-up). The locked top-level bench now allows the synchronizer's
  delay, and its resets run passes on the RTL.
* A burst that gained or lost exactly 16 entries and kept the lane aligned left
  the elastic buffer's write side (and its read side) holding that departure, so
  the next overflow set no fifo_error. Every turn start that finds the lane's
  marker with the count in range now ends it on both sides. The control_rules_tb
  runs fifo_overflow_lap and fifo_underflow_lap fail on 5391f14 and pass on the
  release RTL.
* The interface states that the first turn start seen with gain_run set reads its
  gain word on E0 + 4.

Both outlines were laid out anew. The tree stage feeds a far builder branch from a
buffer beside the trunk's top (main outline), gives overloaded builder buffers a
twin, and drives the hand-hung register groups through clkbuf_8; the trees' cells
stay in place through the timing repairs, which had moved 39 of them by up to
270 um; and the ECO stage balances the SRAM clock pins and the late register groups
on the routed wires, repeats long gate feeds and repairs setup in every round.

Run 39 is a clean-clone sign-off of c5ca6ac at THREADS=8: the main outline's
steps of `make signoff RECORD=--record` in one clone, the compact outline's in
another and the RTL-only steps in a third. Both final DEFs equal those of run 38,
made from the same RTL, constraints and flow, byte for byte. All 13 steps of `make
signoff` pass: for each outline the sign-off run, the SRAM pin slews, the layout
checks (core_clk 0.499/2.971 ns on the main outline and 0.470/3.322 ns on the
compact, against 0.6/3.5 ns), the routed scan shift and the routed netlist's
equivalence, and the four-state check, the SRAM gate assertions and the planted
faults. The sign-off command gave **SIGNOFF PASS** with 30 checks for aldan_scp
and **SIGNOFF OPEN** with 29 checks passed for aldan_scp_compact, whose workload
power of 105.68 mW (an estimate) is over the 105 mW goal. That item is listed in
signoff/pending, with the compact outline's core_clk insertion 0.022 ns over its
3.3 ns aim.

| Figure | aldan_scp, run 39 | aldan_scp_compact, run 39 | aldan_scp, run 36 (1.5) | aldan_scp_compact, run 36 (1.5) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 30 checks | **SIGNOFF OPEN**, 29 passed; the power goal listed | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Own steps | 5 of 5, 3 of 3 RTL-only | 5 of 5 | 4 of 5 (clock trees) | 5 of 5 |
| Setup, worst of every mode and corner | +0.444 ns | +0.431 ns | +0.447 ns | +0.434 ns |
| Hold, worst | +0.092 ns | +0.116 ns | +0.160 ns | +0.105 ns |
| Power, workload (estimate) | 104.80 mW | **105.68 mW (over 105)** | 102.76 mW | 103.99 mW |
| core_clk skew, insertion (own script) | 0.499, 2.971 ns | 0.470, 3.322 ns (aim 3.3) | **0.728, 3.554 ns (over)** | 0.404, 3.225 ns |
| Lane skew worst, insertion latest | 0.216 ns (lane 2), 1.981 ns | 0.207 ns (lane 2), 2.017 ns | 0.318 ns (lane 1), 2.078 ns | 0.253 ns (lane 3), 2.108 ns |
| Port skew of core_clk, shift and capture | 0.871, 0.896 ns | 0.670, 0.810 ns | 0.636 ns | 0.828 ns |
| Judged clock-tree pins, worst slew at tt | 0.136 ns | 0.130 ns | 0.109 ns | 0.135 ns |
| Tree buffer inputs over 150 ps at tt | 166, up to 0.225 ns | 237, up to 0.268 ns | 521, up to 0.274 ns | 458, up to 0.267 ns |
| SRAM clock pin slew at tt (views' terms) | 0.035 ns, 14 of 14 within 0.04 | 0.044 ns, 12 of 14 within | 0.066 ns, 11 of 14 | 0.073 ns, 10 of 14 |
| Register clock-pin slew at tt (sign-off) | 149.6 ps | 133.2 ps | 121.8 ps | 121.3 ps |
| scan_en to every SCE pin in capture, setup and hold | +21.88, +1.309 ns | +20.92, +1.156 ns | +22.20, +1.225 ns | +21.80, +1.234 ns |
| Mutants, all and control | 29 of 30 (1 set aside), 20 of 20; 27 and 19 by the locked bench alone | same | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Placed utilization (target) | 46.63% (46) | 59.74% (60) | 46.54% (46) | 59.65% (60) |

![Spare groups on the placed layout](runs/aldan_scp_spares.png)

### Release 1.5

Release 1.5 (candidate 862488f, run 36) mended six RTL defects of the 1.4
candidate, ran the scan shift simulation on the routed netlists and timed scan_en
in capture (runs/r36_release_1_5.rst). Both outlines gave SIGNOFF PASS with 30
checks; the main outline missed core_clk skew and insertion (0.728 and 3.554 ns),
and the lane reset's synchronous clear waited for the locked bench.

### Release 1.4

Release 1.4 (candidate 71f734b, run 35) folded functional change 1 into the RTL
of both outlines, fixed the clock-tree faults of 1.2 at the tree stage and placed
40 spare groups on each outline (runs/r35_release_1_4.rst). Both outlines gave
SIGNOFF PASS with 30 checks; the compact outline missed core_clk skew and
insertion.

### Release 1.3

Release 1.3 (commit a918ae3) is functional change 1 made on the routed layout of
release 1.2's aldan_scp, as the configuration aldan_scp_eco1. **Its change is not
signed off.** Run 34, a clean-clone `make signoff` of a918ae3, gave SIGNOFF PASS
with 30 checks for aldan_scp and aldan_scp_compact, on release 1.2's final DEFs
byte for byte, and SIGNOFF OPEN for aldan_scp_eco1: 30 checks passed and equiv
open. Sign-off's equiv check left 8 of 5,746 notch registers undecided between the
changed netlist and the patched copy's fresh synthesis, which the equivalence
checker proves equal; that item is a fault of the command and was listed as such
with the equivalence checker standing in. `signoff run
signoff/aldan_scp_eco1.toml --release`, tried once on the change's layout, gave
SIGNOFF FAIL on that item alone (32 checks passed). The configuration
aldan_scp_eco1, its patches, edit scripts, targets, CI chain, views and pending
row have left this branch, since both outlines now carry the change in their own
RTL. Release 1.3's commit a918ae3 still builds it (runs/r33_functional_change.rst,
runs/r34_release_1_3.rst).

### Release 1.2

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

* aldan_scp_compact's workload power is 105.68 mW against the 105 mW goal
  (estimate, runs 38 and 39; the main outline 104.80 mW). Against release 1.5 it gained
  0.83 mW in the clock tree (twins, 92 more clock sinks) and 0.86 mW in registers
  and logic; the 92 registers are the lane reset's and the PRBS count's new
  synchronizer stages. Power recovery in the ECO stage's repair changed no cell,
  and the compact outline built without twins went 1 track over in global route.
* aldan_scp_compact's core_clk insertion is 3.322 ns, 0.022 ns over the 3.3 ns aim
  for the compact outline (limit 3.5 ns met). Its lane core sides hang behind the
  trunk's halfway side buffer; the side buffer beside the trunk's top, which the
  main outline uses, estimated 3.443 ns against 3.607 ns but overflowed global
  route. Listed in signoff/pending.
* With rev_sync stopped no turn start ends a held elastic-buffer departure, so a
  burst that laps by 16 entries and then stays in range still counts as lasting,
  and the next overflow of that lane sets no fifo_error until rev_sync runs or
  the lane is aligned again (interface, Registers).
* The inputs of the trees' own buffers and inverters are not among the pins that
  the slew target names (register, latch, clock gate, clock mux and SRAM clock
  pins and the dac_fclk buffer, which all meet 150 ps at tt). 166 of them on the
  main layout and 237 on the compact read over 150 ps at tt, up to 0.225 and
  0.268 ns (run 38), at the builder's upper levels. Bounding the builder's spacing
  to 400 um took core_clk to 12 to 14 levels and 4.51 ns (release 1.4).
* The SRAM clock pins read up to 0.035 ns at tt on the main layout (14 of 14
  within the 0.04 ns aim) and up to 0.044 ns on the compact (12 of 14), in the
  views' terms (`make sram-slew-final`, run 38). The two over are trims' port 1
  pins.
* The main outline's register clock pins read up to 149.6 ps at tt at sign-off,
  against 150 ps (our own script, which reads the pins on its own extraction, gives
  0.134 ns).
* The ECO stage balances on the routed wires (run 38): on the main layout it took
  seven of the tree stage's delay buffers out of late register port, notch cache
  and tracker groups, put one ahead of an early group, moved one leaf and repaired
  setup from +0.074 to +0.351 ns at its own reading; on the compact it gave two
  register port gates' feeds a repeater, took two delay buffers out and put six
  ahead of early groups and SRAM pins. The tree stage's balance rests on forecast
  wires, so such edits come back with every new placement.
* A spare group is a cluster 15 to 30 um across over 4 to 8 rows, since a whole
  group needs 45 um of free row. The spare xor2_2 takes its B input from the tie
  cell's HI output, because with both inputs on one net the router put two cuts
  closer than ct.2 allows.
* The two configurations' targets share the synthesis stamp, and two makes
  started together in one checkout race on it. Run them one after the other, or
  in clones of their own.
* A notch delay change that the read lead cannot cover costs the turn's first 8
  pairs their suppression and sets STATUS.notch_restart (review row S5). The host
  avoids it by making large changes with the notch disabled over a turn start.
* A two's complement DAC reads the reset value of the bus as -8192 until CONTROL
  bit 13 is written 0, as change 1 specifies (integration notes, section DAC
  format).
* The SRAM address and mask pins meet their own slew limit at tt only. At ss they
  read up to 0.054 ns, which no cell that the kit can drive avoids, and they are
  held to the constraints' limit there (run 07).
* The tree builder's depth moves with small changes of placement, and global
  routing stays sensitive to small changes. The tree stage keeps the shallowest
  and then the earliest of twelve clustering bounds, met1 keeps back 12% of its
  tracks (15% left three edges in the equalizer a track over in development),
  and the compact outline needs soft blockages over its SRAM channels and a
  density of 0.55 (runs 26, 27 and 35).
* The ECO stage's own hold reading at ff was 0.03 ns more optimistic than
  sign-off's in run 21, so it repairs hold below +0.1 ns.
* Mutants that survive the benches, over the sign-off's draws: lane 2's overflow
  synchronizer inverted is proved to change no output (`make elastic-proof`), and
  the coefficient SRAM write gate's test enable inverted changes only power and
  fails `make gate-assertions` (tb/README.rst). The extra bench's fifo_events run
  catches a third that run 24 drew. The bench, coverage and mutant figures that
  bind at a release count the locked bench alone.
* At a release the locked bench alone binds: in run 38 it catches 27 of 30
  mutants and 19 of 20 in control logic, where the extra benches bring that to
  29 of 30 (1 set aside) and 20 of 20, the one survivor being the overflow
  synchronizer above.
* The tracker models of the locked bench and of the reference model hold the
  offset to the limit only at the cycle's decision, so they would disagree with
  the RTL if a smaller limit were written while the offset is larger; the locked
  runs keep the limit fixed within a cycle, and control_rules_tb's tracker_limit
  run checks that case through the ports (with the notch off, so the read restart
  that such a move can cause is not checked there).
* A TRACKER_CONTROL or tracker_enable change that lands on E0 + 1 is used from
  the next turn start, and a NOTCH_DELAY write that lands there by this turn
  start. The interface allows either for a write whose reg_ack comes after E0.
* PRBS_ERRORS follows the count again only on a rise of the lane's echoed enable.
  An enable bit cleared for less than about three cycles, which the register port
  cannot produce, could leave the lane side unaware of it and the count reading 0
  until the next clear and set.
* Change 1's clip flag: six of the 16 faults that `make change-faults` plants are
  seen by the dac_clip run alone, and the campaign runs one seed from a zero
  start.
* A reader that takes a gated SRAM port's data a cycle late would pass simulation,
  since the model holds the last word in idle cycles (review row G4).
* Sign-off's DRC does not check density.
* Every SRAM timing and power figure is an estimate, because the views are typical
  only. The SRAM data and select pins take slews outside the views'
  characterized range (up to 0.04 ns), and the clock pins come near it
  (clock pins up to 0.035 ns at tt on aldan_scp and 0.044 ns on
  aldan_scp_compact, `make sram-slew-final`, run 39).

## Targets and results

Figures from run 39 (release 1.6 candidate) for both outlines, with run 36's
(release 1.5 candidate) beside them. Those that depend on the SRAM timing or
power views, which are typical-only, are estimates.

| Target | Limit | aldan_scp, run 39 | aldan_scp_compact, run 39 | aldan_scp, run 36 (1.5) | aldan_scp_compact, run 36 (1.5) | Source |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed | **SIGNOFF OPEN**, 29 passed; power goal listed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | sign-off |
| Power, workload | at most 105 mW (goal) | 104.80 mW (estimate) | **105.68 mW (estimate), missed** | 102.76 mW (estimate) | 103.99 mW (estimate) | sign-off power |
| DAC throughput | 2 samples a cycle | 2.0 | 2.0 | 2.0 | 2.0 | bench, workload run |
| Latency, lane launch to DAC, minimum trim | at most 24 cycles | 22 (port-referenced 20 to 22) | 22 (20 to 22) | 22 (20 to 22) | 22 (20 to 22) | bench, every latency run |
| Latency spread over resets and lane phases | 0 | 0 | 0 | 0 | 0 | bench, every latency run |
| Setup, func, shift and capture, ss/tt/ff with 5% OCV | met, +0.30 ns kept from 1.0 | +0.444 ns worst | +0.431 ns | +0.447 ns | +0.434 ns | sign-off |
| Hold, func, shift and capture, ss/tt/ff | met, +0.05 ns kept from 1.0 | +0.092 ns worst (ff) | +0.116 ns | +0.160 ns | +0.105 ns | sign-off |
| scan_en in capture, to every SCE pin | met (1.0 ns min, 12.0 ns max budget) | +21.88 ns setup, +1.309 ns hold (5,942 paths) | +20.92 ns, +1.156 ns | +22.20 ns, +1.225 ns | +21.80 ns, +1.234 ns | sign-off |
| Port skew, core_clk in shift and capture | 1.2 ns (1.142 ns kept from 1.0) | 0.871 and 0.896 ns | 0.670 and 0.810 ns | 0.636 ns | 0.828 ns | sign-off clocks |
| Gray pointer crossings | at most 10 ns, spread at most 1.0 ns | at most 2.976 ns, spread at most 0.582 ns | at most 2.317 ns, spread at most 0.136 ns | at most 2.619 ns, spread at most 0.355 ns | at most 2.726 ns, spread at most 0.173 ns | own script |
| core_clk skew, insertion (func) | 0.6 ns, 3.5 ns (aim 3.3 ns; compact at most 3.3 ns) | 0.499 ns, 2.971 ns | 0.470 ns, **3.322 ns, over the aim** | **0.728 ns, 3.554 ns, missed** | 0.404 ns, 3.225 ns | own script |
| Lane clock skew, insertion (func) | 0.5 ns, 3.0 ns | at most 0.216 ns, 1.981 ns | at most 0.207 ns, 2.017 ns | at most 0.318 ns, 2.078 ns | at most 0.253 ns, 2.108 ns | own script |
| Clock-tree pin slew at tt (register, latch, gate, mux, SRAM clock pins, dac_fclk buffer) | 150 ps | 136 ps worst, 0 over | 130 ps worst, 0 over | 109 ps worst, 0 over | 135 ps worst, 0 over | own script |
| Tree buffer inputs over 150 ps at tt | figure | 166 (up to 0.225 ns) | 237 (up to 0.268 ns) | 521 (up to 0.274 ns) | 458 (up to 0.267 ns) | own script |
| Register clock-pin slew at tt | 150 ps | 149.6 ps | 133.2 ps | 121.8 ps | 121.3 ps | sign-off clocks |
| Clock gates' enable paths, func ss | met | +2.844 ns worst, 69 gates | +4.773 ns worst, 69 gates | +4.853 ns worst, 69 gates | +4.245 ns worst, 69 gates | own script |
| SRAM address and mask pin slew at tt | 0.04 ns | 0.0334 ns, 0 of 120 over | 0.0323 ns, 0 of 120 over | 0.0302 ns, 0 of 120 over | 0.0336 ns, 0 of 120 over | own script |
| SRAM clock pin slew at tt | aim 0.04 ns | 0.035 ns worst, 14 of 14 within | 0.044 ns worst, 12 of 14 within | 0.066 ns worst, 11 of 14 within | 0.073 ns worst, 10 of 14 within | own script |
| Utilization, placed database with the spares | 46% (main), 60% (compact) | 46.63% | 59.74% | 46.54% | 59.65% | own script |
| Outline | 2:1, long side east-west; compact die at most 3.44 mm² | 2955.96 by 1496.00 um | 2606.36 by 1319.20 um, 3.438 mm² | same | same | final DEF |
| Static IR drop, SRAMs at 5 mW | at most 3% | 0.94%, 16.9 mV (estimate) | 1.00%, 18.1 mV (estimate) | 0.92%, 16.6 mV | 0.98%, 17.6 mV | sign-off ir |
| Cells | planned 37,000 | 32,353 synthesized, 36,218 placed (520 spares) | 32,353 synthesized, 35,936 placed (520 spares) | 32,405, 36,041 | 32,405, 35,892 | sign-off size, flow report |
| Coverage, lines and branches | 90% | 98.95% and 98.54% | 98.95% and 98.54% | 98.90% and 98.48% | 98.90% and 98.48% | sign-off coverage |
| Mutants, all and control | 85%, 70% | 29 of 30 (1 set aside), 27 of 30 by the locked bench alone; 20 of 20 (19 by the locked bench) | same | 28 of 30, 27 by the locked bench; 18 of 20, 17 by the locked bench | same | sign-off mutants |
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
| 1.3 | a918ae3 | run 34, a clean-clone `make signoff` of a918ae3, all three configurations | aldan_scp and aldan_scp_compact each SIGNOFF PASS, 30 checks; aldan_scp_eco1 (change 1) SIGNOFF OPEN, not signed off: 30 checks, equiv open (a listed command fault, the equivalence checker standing in); own steps 19 of 19; release try of aldan_scp_eco1 SIGNOFF FAIL on that item alone, 32 checks passed |
| 1.4 (candidate) | 71f734b | run 35, a clean-clone `make signoff` of 71f734b, its steps split over two clones | aldan_scp SIGNOFF PASS, 30 checks, own steps 7 passed and the planted faults still running; aldan_scp_compact SIGNOFF PASS, 30 checks, own steps 4 of 5, its clock-tree step failing on core_clk skew and insertion; release tries not run |
| 1.5 (candidate) | 862488f | run 36, clean-clone `make signoff` of 01249f1 (compact steps at 862488f), its steps split over three clones | aldan_scp SIGNOFF PASS, 30 checks, own steps 4 of 5, its clock-tree step failing on core_clk skew and insertion; aldan_scp_compact SIGNOFF PASS, 30 checks, own steps 5 of 5; third clone 3 of 3; release try 32 checks each |
| 1.6 (candidate) | c5ca6ac | run 39, clean-clone `make signoff` of c5ca6ac, its steps split over three clones | aldan_scp SIGNOFF PASS, 30 checks; aldan_scp_compact SIGNOFF OPEN, not signed off: 29 checks, the power goal open; own steps 13 of 13; release try 32 checks for aldan_scp, SIGNOFF FAIL for aldan_scp_compact on the power goal alone (31 passed) |

Release 1.0 is commit 8934205. The commits between 66140c4 and it change only
records, documents, the pictures and runs/signoff.csv, which run 10 wrote.
Release 1.1 is commit 6bbc2ca, and the commits after it change only records,
documents and the pictures; run 25's `--record` left runs/signoff.csv as run 24
wrote it. An earlier candidate, c078af3 (run 19), stood in this table as 1.1 with
four of six own steps passing and three figures missed; 6bbc2ca replaces it.
Release 1.2 is commit db09bbf. The commits after it, up to the work on 1.3,
change only records, documents, the pictures, runs/signoff.csv, which run 32
wrote, and the congestion map's script and make target, which no build or
sign-off step calls. Release 1.3 is commit a918ae3, and the commits after it, up to the work
on 1.4, change only records, documents and runs/signoff.csv, which run 34 wrote.
The 1.4 candidate is commit 71f734b, and the commits after it, up to the work
on 1.5, change only records, documents and runs/signoff.csv, which run 35 wrote. Its clones were
checked out at 57a21d9 for their layouts and sign-off runs and moved to
71f734b, which changes only the clock-tree check, before their layout checks;
the layouts are byte for byte those that the working build made at 71f734b. The 1.5
candidate is commit 862488f, which adds only the compact outline's views to
01249f1, where its layouts were made. The commits after it change only records,
documents, runs/signoff.csv (merged from run 36's two clones) and the pictures.
The 1.6 candidate is commit f925248. Its layouts were made at de88a94 and
8500a0b, whose RTL, flow and constraints are f925248's; f925248 adds the
pending rows and the integration notes' tables. The commits after it change only
records, documents, runs/signoff.csv (merged from run 38's two clones) and the
pictures.
Each release's commit builds as it is, with the flow of its own commit. Release 1.1's commit 6bbc2ca, checked out beside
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
23 of 23 figures held) and the same for aldan_scp_compact. Release 1.4's layouts
were not tried. For the 1.5 candidate the release run was tried once on each
layout of run 36, in its clone with its own output folder, and gave **SIGNOFF
PASS** with 32 checks for each. The bench, coverage and mutant figures of a
release run count the locked bench alone, which catches 27 of the 30 mutants
drawn for 1.5 (28 of 30 for 1.2). For the 1.6 candidate the release run was
tried once on each layout of run 39, in its clone with its own output folder: it
gave **SIGNOFF PASS** with 32 checks for aldan_scp (the three hand-off faults
refused, 23 of 23 figures held) and SIGNOFF FAIL for aldan_scp_compact on the
power goal alone, with 31 checks passed.

## Building

The test command, run by CI from a clean clone, is

    make ci THREADS=8

It runs the reference model's tests, synthesis, the four-state reset check, the
elastic buffer proof, the layout to detailed placement, the floorplan check, the
equivalence of the placed netlist with the RTL, the scan shift simulation on the
placed netlist, early
sign-off on the placed layout and the sign-off bench, mutant and coverage checks,
then places the compact outline, checks its floorplan and runs early sign-off on
it, and parses every .rst file, 14 steps in one chain whose last line counts
them. `.ci/run` in a clean clone with an empty HOME passed 14 of 14 steps on c5ca6ac in 35 minutes, beside run 39's two release tries (the later commits change only documents and records); alone it took 12 minutes at release 1.2. CI runs it on 8 threads, as the release layouts are made, so that its placed layout is theirs. `make signoff`
continues through the clock trees, routing, the last repairs on the routed
database (flow/eco.tcl), GDS and the hand-off views, and runs the whole sign-off in func, shift and capture mode with
the project's own scripts, the scan shift simulation on each routed netlist
among them. Each stage is redone only when the content of its
inputs changes. THREADS sets the thread count (4 by default); a layout repeats
exactly at a fixed count. `CONFIGURATION=aldan_scp_compact` selects the compact
outline for any target (settings in flow/config, results under
build/aldan_scp_compact); `make signoff` builds and signs off both.

| Target | What it does |
|---|---|
| `make ci` | the CI steps above, counted on its last line |
| `make signoff` | the whole flow and sign-off of both outlines, with the SRAM pin slews, layout checks, routed scan shift and routed-netlist equivalence of each, and the four-state, SRAM gate and planted-fault steps; `RECORD=--record` renews runs/signoff.csv |
| `make bench` | the sign-off bench, coverage and mutant checks on the RTL |
| `make bench-run RUN=name` | one bench run, built as the sign-off builds it (`BENCH_RTL`, `ARGS` for a changed copy) |
| `make model` | the reference model's tests and a check of the committed cases |
| `make elastic-proof` | the proof that the overflow synchronizer's surviving mutant changes no output |
| `make synth`, `make equivalence`, `make xcheck`, `make scan-sim`, `make early` | single steps of CI |
| `make scan-sim-final` | the scan shift simulation through every chain of the routed netlist (an own step of `make signoff`) |
| `make final`, `make gds`, `make layout-checks` | the routed layout, its GDS, and the clock-tree, Gray-crossing, utilization, gate-enable and spare-cell scripts |
| `make final-equivalence` | the routed netlist, clock trees, repairs and spare cells in, proved equal to the RTL |
| `make check-spares`, `make spare-picture` | every spare group complete, fixed, tied and unconnected on the routed layout; runs/CONFIGURATION_spares.png |
| `make sram-slew-final`, `make sram-drivers` | the SRAM pin slew at tt on the routed layout, and the candidate drivers' table |
| `make handoff`, `make handoff-commit` | build and check every hand-off view, and copy the abstract and models into views/ |
| `make handoff-faults`, `make integration-figures` | the view checks on damaged views, and the figures of doc/integration.rst |
| `make layout-picture`, `make placement-picture` | runs/layout.png and runs/placement.png (the compact's under its own names) |
| `make congestion-map` | the global route's use of each gcell edge's tracks, as runs/CONFIGURATION_congestion.png |
| `make power-breakdown` | power by unit, register group and SRAM from the sign-off run's figures, held to its total |
| `make gate-enables`, `make gate-enables-placed`, `make gate-enables-tree` | the clock gates' enable paths on the routed, placed and tree layouts |
| `make gate-assertions` | the locked bench with the SRAM gate checks bound in (an own step of `make signoff`) |
| `make change-faults` | the 16 faults planted by hand in change 1's logic, each of which must fail one of its bench chains |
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
| tb/ | top-level testbench, extra benches (clock-gated groups, control rules), four-state reset check, scan shift bench |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | cases generated by the model |
| constraints/ | SDC for func, shift and capture |
| flow/ | floorplan, power grid, placement, scan, clock trees, routing, GDS |
| scripts/ | the project's own measurements |
| signoff/ | sign-off configuration, locked limits, open items |
| tools/ | everything that names the tools |
| doc/ | specification, interface, review |
| runs/ | run table, run records, pictures |
