======================================
Run 10: final sign-off and release 1.0
======================================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of commit 66140c4
with an empty build folder, 53 minutes from synthesis to the last own step. The
layout is the flow's own, with the notch's read control (a5f296b), the SRAM pin
drivers of run 07, the ECO stage's test_mode repair and the clock-tree trials of
run 09. Its final DEF has the same content as the one that the committed views
were built from, so the sign-off's rebuilt check held them equal.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   sram pin slew: worst 0.0312 ns (rise) at u_lane0.u_trim.u_ram/addr1[3], 0.0234 ns in the cells' terms
   sram pin slew: 120 pins judged at tt, 0 over
   clock trees: func mode, every tree within its limits
   Gray crossings: every bus within 10.0 ns delay and 1.0 ns spread
   utilization: PASS, placed 46.70% against 46% +- 2
   SCAN PASS
   XCHECK PASS
   5 passed, 0 failed

Capture mode was judged by the sign-off command at ss, tt and ff, as a mode of its
own on constraints/capture.sdc.

Before and after
================

======================================== ================== ================== ===========
Figure                                   run 06 (f562d9c)   run 10 (66140c4)   Limit
======================================== ================== ================== ===========
Sign-off verdict                         PASS, 29 checks    PASS, 30 checks
Own steps of make signoff                5 of 7             5 of 5
Setup slack, worst of modes and corners  +0.320 ns          +0.323 ns          0
Hold slack, worst of modes and corners   +0.069 ns          +0.073 ns          0
Capture mode, setup and hold             own script         +3.755, +0.073 ns  0
Port skew on core_clk, shift and capture not kept           1.142 ns           1.2 ns
core_clk insertion, skew (own script)    3.446, 0.358 ns    3.104, 0.488 ns    3.5, 0.6 ns
Lane clocks, worst insertion and skew    2.220, 0.169 ns    2.278, 0.157 ns    3.0, 0.5 ns
Clock-pin slew at tt                     131.7 ps           115.7 ps           150 ps
SRAM address and mask pins at tt         0.0416 ns, 9 over  0.0312 ns, 0 over  0.04 ns
Notch delay history run                  16 words wrong     passes
Mutants, all and control                 28 of 30, 19/20    29 of 30, 20/20    85%, 70%
Synthesized cells (sign-off count)       33,749             34,394
Placed cells, utilization                37,077, 46.56%     37,803, 46.70%     46 +- 2%
Wire length                              2.62 m             2.61 m
Power, workload (estimate)               114.5 mW           114.9 mW
Static IR drop (estimate)                0.96%              0.95%              3%
======================================== ================== ================== ===========

Run 06 judged shift mode alone, and its port skew figure was not kept. The
1.142 ns of this run leaves 0.058 ns to the limit. It is set by the lane trees,
which hang on core_clk behind the west branch in shift and capture (run 09), and
a later change of the core tree can take it over again. Sign-off now also times
capture, so it counts 41,755 timed endpoints where run 06 counted 27,780.

Release
=======

``signoff run signoff/aldan_scp.toml -j 8 --release --out build/signoff/release``
was tried once on this layout, in the same clone, and took 31 minutes:

.. code-block:: text

   PASS  faults       3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS aldan_scp: 32 passed; not applicable: frozen, levels

The three faults are the hand-off view checks' own: a pin of the abstract moved by
0.1 um, the dac_fclk label taken out of the GDS, and a setup arc of the ss model
changed by 50 ps. Each check exited with 2 and named the fault. The release run's
notes are the same as run 10's, among them that density was not checked and that
1,231 of 17,659 equivalence compare points rest on random cycles.

Not run here: any check of density, which sign-off's DRC does not make.
