=================================================
Run 06: ECO stage and sign-off from a clean clone
=================================================

Commit f562d9c, built by ``make signoff RECORD=--record THREADS=8`` in a fresh clone
with an empty build folder (29 minutes on 8 threads, synthesis to the last own
script). The sign-off command gave::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS aldan_scp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What changed since run 05
=========================

The five antenna nets of run 05 passed the router's own check because the kit's cell
LEF gives the antenna diode's pin a gate area as well as its diffusion, which the
sign-off count does not. The layout now reads a run-time copy of the cell LEF
without that gate area, so the router's repair sees the ratios that sign-off sees.

The scan-enable slews came from the final reroute. Routing is now followed by a
stage of its own on the routed database (flow/eco.tcl). Each round extracts the
wires again and repairs what is left: setup at ss, slews over 90% of the limit
with scan_en free, register clock pins over 0.2 ns at ss and antenna faults. It
repairs only the nets at the failing pins and keeps every other cell in place. In
this run the first round found 12 data pins over 0.45 ns and six clock buffers
whose pins read over 0.2 ns. It repaired the nets and sized five buffers up, and
the second round found nothing left to repair but four clock buffers already at
clkbuf_16::

   round 1: 12 pins over 0.45 ns, 6 clock buffers with pins over 0.2 ns, 0 antenna violations, setup slack 0.203 ns
   round 1: 5 clock buffers sized up
   round 2: 0 pins over 0.45 ns, 4 clock buffers with pins over 0.2 ns, 0 antenna violations, setup slack 0.203 ns
   router violations 0

The clock-pin slew at tt had two causes. One lane 0 leaf spread over 93 um, and in
an intermediate layout the tree builder joined two lane 3 trim registers 400 um
apart under one clkbuf_4 (228 ps at tt). The register pins now get a tighter
slew aim, and the ECO stage sizes up any leaf that still reads over 0.2 ns at ss.
Tighter aims for the whole tree, or leaves bounded to 100 or 250 um, raised
core_clk's insertion delay to 4.15, 3.99 and 3.67 ns against the 3.5 ns target
and were dropped.

The PRBS counts of lanes 0 and 3 spread because their sixteen source registers lay
up to 250 um apart in the lane. They are now placed with their synchronizers, and
each bit is bounded to 2.0 ns with the first stage's setup included. At that bound,
capture-mode hold at ff failed by 0.08 ns on the same bits, because the west branch
that feeds the lane clock muxes in test modes brought the lane registers 0.43 ns
ahead of the core registers. Three more buffers in that branch closed the gap.
Hold repair after the trees then put in 286 buffers, against 356 with the short
branch, and left no miss.

Capture mode's hold miss of run 05 was in our own script, which read the
constraints before the parasitics, so the port budgets counted from the pin.

Other fixes: the SRAM address pin buffers keep their size and place after
placement, since later repairs had sized some down to clkbuf_1 and moved others
80 um away. The dac_fclk port buffer is a clkbuf_8 (buf_1 gave 0.70 ns at the pin).
met2 keeps 90% of its tracks for global routing, because one gcell in the
equalizer overflowed by one or two tracks in three layouts. The core is now a
setting fixed at RTL freeze (2916.40 by 1457.92 um), since a new synthesis had
moved the outline by 0.92 um.

Figures
=======

=========================== =================== ===================
Item                        Run 05              Run 06
=========================== =================== ===================
sign-off verdict            FAIL, 26 passed     PASS, 29 passed
antenna nets                5                   0
slew pins over, ss          29, worst 0.699 ns  0
clock-pin slew at tt        151.3 ps, 8 pins    131.7 ps worst
setup slack, sign-off       +0.357 ns           +0.320 ns
hold slack, sign-off        +0.104 ns           +0.069 ns
capture mode, ss/ff hold    -2.265 ns (script)  +0.448 / +0.083 ns
PRBS count spread, worst    1.627 ns            0.316 ns
core_clk skew, insertion    0.359, 3.052 ns     0.358, 3.446 ns
SRAM pin slew at tt, worst  0.194 ns            0.0416 ns
placed cells                36,759              37,077
power, workload (estimate)  114.4 mW            114.5 mW
IR drop (estimate)          passed              17.3 mV, 0.96%
=========================== =================== ===================

Our own scripts on the same layout:

================== ========== ========= ========= ========= =========
Clock              Sinks      Min (ns)  Max (ns)  Skew (ns) Result
================== ========== ========= ========= ========= =========
core_clk           4,518      3.088     3.446     0.358     pass
lane_clk0          307        2.010     2.130     0.119     pass
lane_clk1          307        1.874     1.946     0.072     pass
lane_clk2          307        1.652     1.729     0.077     pass
lane_clk3          307        2.051     2.220     0.169     pass
================== ========== ========= ========= ========= =========

The Gray pointers arrive within 3.33 ns and the PRBS counts within 1.07 ns, with at
most 0.32 ns between bits. The scan shift simulation flushed 1,496 cycles through
all eight chains of 716 flops with no wrong bit, and the four-state reset check
passed. Utilization was 46.56% on the placed database.

What remains
============

Two of the seven steps after the sign-off run failed, and both are listed in
signoff/pending. The SRAM address and mask pins read up to 0.0416 ns at tt against
the macros' own 0.04 ns, and 9 of the 120 pins are over. The notch's delay history
run gives 16 wrong DAC words, as in run 05. In this run the make step for it
still passed, since it went by the simulator's exit status, and the run's tally
read 6 passed and 1 failed. The step now also requires BENCH PASS in the log, and
it fails as it should.

The sign-off notes leave some things unchecked. The equivalence check rests on
random cycles for 1,226 of 17,626 compare points, and the crossing check lists
core_rst_n with a reason and does not verify it. DRC does not check density, and
the router's checker skips some LEF58_ENCLOSURE rules. Every figure that depends on
the SRAM views is an estimate, because those views are typical only.
