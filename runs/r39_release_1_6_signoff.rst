===================================================
Run 39: release 1.6 candidate with the mended bench
===================================================

Run 38 left both outlines of the 1.6 candidate short of SIGNOFF PASS on one gate
simulation item, the synthesized netlist's resets run from seed 3. The locked
top-level bench lowered core_rst_n at 99413.750 ns, the instant of a core_clk
falling edge, and its check of dac_data and reg_rdata on that same edge read the
bus before the asynchronous reset had reached it::

   fail synth/test=resets: fails from seed3: BENCH FAIL, after: ERROR at 99413.750 ns,
        cycle 7951: dac_data 191839f during core_rst_n

The mended locked bench moves a core reset that would fall in the instant of a
falling edge 2 ps earlier, so that it stays at least as long as asked, and starts
a full reset's length 2 ps later. Every check stays. It was copied into tb/ (lock
passes) and the two gatesim rows left signoff/pending. RTL, constraints and flow
did not change.

What ran
========

Three clean clones of c5ca6ac at THREADS=8 ran the steps of ``make signoff
RECORD=--record``: the main outline's (sign-off run, SRAM pin slews, layout
checks, routed scan shift, routed-netlist equivalence) in one, the compact
outline's in another, and the four-state check, the SRAM gate assertions and the
planted faults in a third (on 2 threads). Both outlines were synthesized and laid
out anew, and both final DEFs equal run 38's byte for byte (main 23492f14...,
compact c23a4f55...), so the committed views, pictures and integration tables
still describe them. The sign-off command wrote the same figures to
runs/signoff.csv as run 38, so the file did not change::

   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN aldan_scp_compact (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
        fail power_mw: 105.68 (at most 105) [open: ...]

   main clone:    signoff-run, sram-slew-final, layout-checks, scan-sim-final, final-equivalence: 5 passed, 0 failed
   compact clone: signoff-run, sram-slew-final, layout-checks, scan-sim-final, final-equivalence: 5 passed, 0 failed
   third clone:   xcheck, gate-assertions, change-faults: 3 passed, 0 failed

The compact's sign-off run step passes because its one open item is listed. Gate
simulation now passes on both outlines::

   PASS  gatesim      24 of 24 items passed
         synth/test=resets: passes from seed1, seed2, seed3, ones
         final/test=resets: passes from seed1, seed2, seed3, ones

The release run (``signoff run ... --release``), which plants the three hand-off
faults and holds the figures to runs/signoff.csv, was then tried once on each
layout in its clone with its own output folder. A release run takes no listed
item, so the compact outline fails on its power goal::

   SIGNOFF PASS aldan_scp: 32 passed; not applicable: frozen, levels
   SIGNOFF FAIL aldan_scp_compact (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

Both refused the three faults and held 23 of 23 figures.

================================================ ================ ================ ================ ================
Figure                                           main, run 38     main, run 39     compact, run 38  compact, run 39
================================================ ================ ================ ================ ================
sign-off verdict                                 FAIL, 29 passed  PASS, 30 passed  FAIL, 28 passed  OPEN, 29 passed
gatesim, synthesized netlist, resets run         fails, seed 3    passes           fails, seed 3    passes
setup, worst of every mode and corner (ns)       +0.444           +0.444           +0.431           +0.431
hold, worst (ns)                                 +0.092           +0.092           +0.116           +0.116
power, workload (mW, estimate)                   104.80           104.80           105.68           105.68
core_clk skew, insertion (ns, own script)        0.499, 2.971     0.499, 2.971     0.470, 3.322     0.470, 3.322
SRAM clock pins at tt (ns, views' terms)         0.035            0.035            0.044            0.044
coverage, lines and branches (%)                 98.95, 98.54     98.95, 98.54     98.95, 98.54     98.95, 98.54
mutants, all and control                         29/30, 20/20     29/30, 20/20     29/30, 20/20     29/30, 20/20
================================================ ================ ================ ================ ================

Not run or not met
==================

* aldan_scp_compact misses the 105 mW power goal (105.68 mW, an estimate), which
  stays listed in signoff/pending, so it is not signed off.
* aldan_scp_compact's core_clk insertion stays 0.022 ns over its 3.3 ns aim (limit
  3.5 ns met), listed.
* ``.ci/run`` in a clean clone of c5ca6ac with an empty HOME passed 14 of 14 steps
  in 35 minutes, beside the two release tries.
