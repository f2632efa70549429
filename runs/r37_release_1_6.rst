=========================================================================
Runs 37 and 38: release 1.6 candidate, lane reset clear, lapping bursts
=========================================================================

Release 1.6 mends two RTL defects that a verification pass of the 1.5 candidate
(5391f14) found, and closes core_clk on the main outline again. Both outlines were
synthesized and laid out anew. Run 37 is the development of the tree and ECO
stages on the new netlist, in two working clones at THREADS=8; run 38 is the
clean-clone sign-off.

The RTL
=======

*Lane reset.* A lane reset cleared its lane's core side (pair, release, slip and
fifo_error events) asynchronously, while the combiner and the register port,
which only the core reset clears, sample them on every core_clk edge. The lane
reset now enters a two-flop synchronizer on the core side (u_core_clear_sync)
whose output clears those registers synchronously, from the third core_clk edge
after lane_rst_nN falls until the third after it rises. The PRBS count gets a
third synchronizer stage and the fifo_error event one register more, so that no
change that the reset causes on the lane side leaves as an event ahead of the
clear. The locked top-level bench now waits for a reset lane's zero window to
begin, and its resets run passes with the synchronizer: the sign-off's bench
check on the new RTL passed 19 of 19. A zero-delay simulation cannot show the
old fault, so no run of our own benches stands for it; the crossing entries say
that lane_rst_n* only enters the clear's synchronizer on the core side.

*Lapping burst.* The elastic buffer's write side held the side on which its count
left the range until the count came back the same way. A burst that lapped the
read pointer by exactly 16 entries and kept the alignment left write_ahead set,
and every later overflow of that lane went unreported; the read side's underflow
hold had the same cause. Every turn start whose check finds the lane's marker with
the read side's count in range now ends both holds: the core side clears its own
and flips range_toggle, which reaches the write side through a synchronizer. Two
runs of control_rules_tb stand for it, and both fail on 5391f14::

   fifo_overflow_lap   STATUS 40 cycles into lane 1's second fast burst: 002 reads
                       0001000f, expected 0000020f (4 errors, BENCH FAIL)
   fifo_underflow_lap  STATUS 60 cycles into lane 1's second slow burst: the same
                       bit clear (4 errors, BENCH FAIL)

Both pass on the release RTL with seeds 1 to 12, and the other six runs of the
bench still pass. With rev_sync stopped no turn start ends a departure, so a
burst that laps and then stays in range still counts as lasting there (fifo_laps
checks the lasting case).

The sign-off's bench, coverage and mutant checks on the new RTL (working tree
after e6f3217)::

   PASS  bench        19 of 19 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
         all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
         survivor 28 (all): rtl/sync_cell.sv:11: u_lane2.u_elastic.u_overflow_sync.q inverted

The survivor is the overflow synchronizer that ``make elastic-proof`` proves to
change no output (4 of 4 proofs pass on the new RTL).

Run 37: the clock trees on the new placement
============================================

The new RTL synthesized to 32,360 cells. On the main outline the tree stage of
release 1.5 estimated 3.424 ns for its kept trial and routed at 3.090 ns, but
three figures of the issue stayed worse than release 1.4's, and each trial below
fixed the cause it found. Figures are from the project's clock-tree script on the
working build (ss for skew and insertion, tt for slews).

======= ======================================================= ============= ======= ========== ========== ========
Trial   Change (main outline)                                   core_clk skew SRAM    buffer     over 150   setup
                                                                and insertion clk, tt inputs, tt ps, count  (ns)
======= ======================================================= ============= ======= ========== ========== ========
a       side buffer beside the trunk's top; SRAM pins in the    0.494, 3.090  0.064   0.391      436        +0.310
        ECO's group rounds
b       tree cells held through the repairs                     0.440, 3.056  0.038   0.303      444        +0.350
c       twins at the far loads' middle; clkbuf_8 group buffers  0.553, 3.063  0.035   0.288      164        +0.321
d       twins beside their drivers; feeds aimed at 75%          0.654, 3.151  0.035   0.227      180        +0.302
e       feeds at 90% again                                      0.611, 3.085  0.035   0.231      172        +0.167
f       ECO delay for every early leaf                          0.505, 3.085  0.035   0.231      172        +0.081
g       ECO takes delay out of late groups instead              0.499, 2.972  0.035   0.231      172        +0.162
h       setup repaired in every ECO round; twins from 0.28 ns   0.499, 2.971  0.034   0.225      166        +0.351
======= ======================================================= ============= ======= ========== ========== ========

*Trunk.* On release 1.5's placement the builder hung its one western branch,
700 um out, on the trunk's top buffer, which then drove 0.183 pF and took
0.464 ns ahead of every eastern sink. A buffer beside the top buffer, fed from the
same net, takes such a branch, and the tree stage's estimate went from 3.870 to
3.721 ns there. Moving the trunk's top toward the loads' mean x, more trunk
stages, non-default rules, a tighter slew aim or load derate all estimated later.

*Held tree cells (a to b).* Timing repair after the tree stage moves cells along
late paths and off sagging supply rails. In trial a it moved 39 tree cells by up
to 270 um: two leaves left the trims' central channel, and the builder net that
fed them read 0.61 ns at ss against the 0.5 ns limit; the inverter beside lane 3's
trim clk1 moved 150 um off its pin. Held FIRM through every repair, the SRAM clock
pins came to 0.038 ns at tt.

*Twins (b to h).* The inputs over 150 ps sat on builder nets of 14 to 17 loads
spread over up to 580 um, with the SRAM pin feeds' clkinv_8 (0.020 pF each) on
them: forecast and routed slew agreed (0.465 against 0.467 ns at ss). A twin at
the far loads' middle moved the long wire onto the parent (0.288 ns at tt at its
loads); beside its driver it halves the driver's load without that (0.227 ns).
Behind the notch cache gates, seven clkbuf_16 cluster buffers (0.052 pF of pins)
read 0.261 ns; clkbuf_8 halves their input capacitance.

*ECO balance (d to h).* The twins make their subtrees faster than the builder
balanced them, and the register port groups, hung by hand with delay buffers at
the tree stage, came 0.3 ns after the other registers once routed (skew 0.654 and
0.611 ns). Delaying every early leaf (f) met the skew but took setup to +0.081 ns,
since the equalizer's early leaves launch its critical paths. Taking one delay
buffer out of a late group's feed per round (g) left the builder's leaves alone:
eight buffers came out over two rounds and the latest sink moved from 3.085 to
2.971 ns. Setup had stayed at +0.162 ns because the ECO stopped repairing after a
round whose reroute had lost 0.1 ns; repaired in every round under the floor it
ends at +0.351 ns.

*Compact outline.* Its global route is the sensitive part. The first layout of the
new netlist went 1 track over on met1 at the notch line's south-west corner; with
the tree cells held, 3 tracks over at the east end of the trims' central channel;
with twins beside their drivers, 8 there. Twins at their loads' middle routed
clean (trial c), where a register port gate's feed, beside a tree buffer 820 um
away, read 0.265 ns at ss at the gate (0.165 ns at tt, a judged pin) after its
wire was routed round the trims' block: the forecast had put it at 0.179 ns. The
ECO stage now gives such a feed a repeater midway (two feeds on the compact
layout). A met1 reserve of 10% and 100 congestion rounds were tried and did not
clear the overflow. The side buffer beside the trunk's top, tried last, estimated
3.443 ns against 3.607 ns but overflowed global route, so the compact keeps the
halfway side buffer and ends at 3.322 ns, 0.022 ns over its 3.3 ns aim (limit
3.5 ns).

Run 38: clean-clone sign-off
============================

Three clean clones at THREADS=8: the main outline's steps of ``make signoff
RECORD=--record`` (sign-off run, SRAM pin slews, layout checks, routed scan shift,
routed-netlist equivalence) in a clone of de88a94, which commits the main views
made by the working build; the compact outline's in a clone of 8500a0b, which adds
only its views; and the four-state check, the SRAM gate assertions and the planted
faults in a third. Both final DEFs equal the working builds' byte for byte (main
23492f14..., compact c23a4f55...), and the committed views passed sign-off's
rebuilt check::

   SIGNOFF FAIL aldan_scp (not signed off): 29 passed; failed: gatesim; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL aldan_scp_compact (not signed off): 28 passed; failed: gatesim, goals

   main clone:    sram-slew-final, layout-checks, scan-sim-final, final-equivalence passed
   compact clone: sram-slew-final, layout-checks, scan-sim-final, final-equivalence passed
   third clone:   xcheck, gate-assertions, change-faults; 3 passed, 0 failed

With the three items below listed in signoff/pending, the sign-off runs again in
the same clones at f925248 (same layouts, no stage redone) gave::

   SIGNOFF OPEN aldan_scp (not signed off): 29 passed; open: gatesim; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN aldan_scp_compact (not signed off): 28 passed; open: gatesim, goals; not applicable: frozen, levels, faults, record

and recorded the same figures in runs/signoff.csv.

*Gate simulation.* Both configurations failed one item, on the synthesized netlist::

   fail synth/test=resets: fails from seed3: BENCH FAIL, after: ERROR at 99413.750 ns,
        cycle 7951: dac_data 191839f during core_rst_n

The same run passed from seeds 1 to 3 and the all-ones start on both routed
netlists. A copy of the locked bench with one print added shows the cause::

   DBG core_rst_n fall at 99413.750 cycle 7951 first_cycle 1 straddle 0
   DBG check at 99413.750 rst 0 u_core_reset out 1

The bench lowers core_rst_n at the instant of the negedge at which it checks
dac_data and reg_rdata against their reset values, and the check runs before the
asynchronous reset has reached them. The RTL of this release and of 5391f14 built
with the locked bench fail the same way at this seed (three errors each). It is a
race within the locked bench, so the item stands in signoff/pending for both
configurations until the bench is mended.

*Power.* The compact outline reads 105.68 mW against the 105 mW goal, the main
outline 104.80 mW (release 1.5: 103.99 and 102.76 mW, all estimates):

=============================== ============ ============ ============ ============
Power (mW)                      main, run 36 main, run 38 compact, 36  compact, 38
=============================== ============ ============ ============ ============
clock                           12.26        12.99        12.03        12.86
sequential                      16.66        17.50        17.17        17.47
combinational                   21.64        22.11        22.61        23.16
macros (SRAMs, estimate)        52.20        52.20        52.18        52.19
total                           102.76       104.80       103.99       105.68
=============================== ============ ============ ============ ============

The new RTL has 92 more registers (5,873 against 5,781), most of them the PRBS
count's third synchronizer stage, and the trees 23 twins each. The ECO stage's
power recovery (``repair_timing -recover_power`` at 50 and 100%, with the setup
margin held) changed no cell on the compact layout, and the compact outline built
without twins (about 0.3 mW of their own, 12 uW each at their inputs and inside)
went 1 track over in its first global route, so it was not finished. The item stands in
signoff/pending with the compact outline's core_clk insertion (3.322 ns against
its 3.3 ns aim).

============================================= ============== ============== =============== ===============
Figure (ss unless named)                      main, run 36   main, run 38   compact, run 36 compact, run 38
============================================= ============== ============== =============== ===============
setup, worst of every mode and corner (ns)    +0.447         +0.444         +0.434          +0.431
hold, worst (ns)                              +0.160         +0.092         +0.105          +0.116
core_clk skew, insertion (ns, own script)     0.728, 3.554   0.499, 2.971   0.404, 3.225    0.470, 3.322
SRAM clock pins at tt (ns, views' terms)      0.066          0.035          0.073           0.044
tree buffer inputs over 150 ps at tt          521, 0.274     166, 0.225     458, 0.267      237, 0.268
register clock pins at tt (ps, sign-off)      121.8          149.6          121.3           133.2
port skew of core_clk, shift/capture (ns)     0.636          0.871/0.896    0.828           0.670/0.810
scan_en to SCE in capture, setup, hold (ns)   +22.20, +1.225 +21.88, +1.309 +21.80, +1.234  +20.92, +1.156
mutants, all and control                      28/30, 18/20   29/30, 20/20   28/30, 18/20    29/30, 20/20
synthesized cells, placed cells               32,405, 36,041 32,353, 36,218 32,405, 35,892  32,353, 35,936
============================================= ============== ============== =============== ===============

The three figures that release 1.5 made worse are back to release 1.4's or
better: the main outline's SRAM clock pins 0.035 ns (1.4: 0.052 ns), the compact
outline's buffer inputs over 150 ps 237 (1.4: 372), and the worst of them on the
main outline 0.225 ns (1.4: 0.230 ns).

Not run or not met
==================

* SIGNOFF PASS: the locked bench's race above, on both outlines, and the compact
  outline's power goal.
* The compact outline's core_clk insertion is 0.022 ns over its 3.3 ns aim.
* Release tries (``--release``) were not run, since neither sign-off run passes.
