===================================================================
Run 35: release 1.4 candidate, change 1 in the RTL of both outlines
===================================================================

Release 1.4 folds functional change 1 into the RTL, so aldan_scp and
aldan_scp_compact are both synthesized fresh from it, fixes at the tree stage the
clock-tree faults that release 1.2 listed, and places 40 spare groups on each
outline. Run 35 is a clean clone of 71f734b, signed off with ``make signoff
RECORD=--record THREADS=8`` in two clones side by side: one ran the steps of
aldan_scp and the three steps that belong to neither outline (four-state check,
SRAM gate assertions, planted faults of change 1), the other the steps of
aldan_scp_compact. The steps and their commands are those of ``make signoff``.
The clones were made from the commits that are now 57a21d9 and 71f734b on main,
whose trees they had (707c1640... for 71f734b); the history was split after the
run so that every change to tools/ stands in a commit of its own.

Verdicts
========

::

   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS aldan_scp_compact: 30 passed; not applicable: frozen, levels, faults, record

   main clone:    signoff-run, sram-slew-final, layout-checks, scan-sim, final-equivalence,
                  xcheck and gate-assertions passed; change-faults was still
                  running when this record was written
   compact clone: signoff-run, sram-slew-final, scan-sim, final-equivalence passed;
                  layout-checks failed (clock trees)
   4 passed, 1 failed

The compact's layout check stops at its clock-tree script::

   core_clk           4533     2.987     3.442     3.647   0.660 0.6/3.5  FAIL
                    earliest u_lane0.prbs_errors[15]$_DFF_PP0_/CLK, latest u_regs.lane_trim[7]$_DFF_PP0_/CLK

Its slew section passes, with every judged pin within 0.144 ns at tt. The Gray,
utilization, gate-enable and spare checks that follow in the same step did not
run in the clone. They were run on the working build of the same layout (the
final DEFs of the clones and of the working build are byte for byte equal,
d0577851... for aldan_scp and 2888b5c1... for aldan_scp_compact), and pass.
The clones were checked out at 57a21d9 for their layouts and sign-off runs and
moved to 71f734b before their layout checks. That commit changes only the
clock-tree check, which had counted the 40 spare flops, whose clock pins are
tied low, as sinks without a clock. ``signoff run ... --release`` was not tried
on either layout.

Clock trees at the tree stage
=============================

Release 1.2's trees were measured again with the new clock-tree script, which
reads the slew of every pin of every tree at tt and judges the pins that the
slew target names (register, latch, clock gate, clock mux and SRAM clock pins and
the dac_fclk buffer). On release 1.2's layouts it fails, as it must: the main
outline's equalizer tap and stage gates read 0.243 ns at tt at their CLK, the PRBS
gates 0.203 to 0.239 ns and the lane muxes' A1 inputs 0.165 ns, and the
compact's PRBS gates up to 0.273 ns. The causes and fixes:

* The equalizer's tap and stage gates sat on one clkbuf_16 with 15 other loads.
  Gates that the builder hangs on a net with other loads now get a clkbuf_16 of
  their own at their centre, fed from the same parent net.
* The PRBS gates and 8 hand-hung feeds hung on the lane mux output, a mux2_4.
  Each lane mux now drives its tree through a clkbuf_16 beside it, and no feed
  hangs ahead of that buffer.
* The lane muxes' A1 inputs, 1.27 mm apart, hung on one buffer at the end of
  1.26 mm of wire. The west chain's stages now stand at even steps, and its
  last stage is one buffer for each pair of lanes.
* Register groups behind hand-hung gates were first left to the builder, which
  put three or four buffers up to 270 um apart straight on the gate's output
  (0.23 ns at tt). Each group now has one clkbuf_16 for each cluster of at most
  16 registers within 150 um, 0.3 of the way from the group's middle, with a
  tree of halves where its buffers spread over 300 um. A register port group of
  14 registers over 1968 um on the compact outline stays with the builder.
* Each SRAM clock pin hung on a clkbuf_8 at a leaf up to 177 um away (0.123 ns at
  tt). It is now driven alone by a clkinv_8 outside the halo, fed by a clkinv in
  the tree, and gets a delay buffer only while more than 0.25 ns early.
* The compact's western branches hung on the trunk's top buffer. Branches more
  than 400 um from the trunk on one side now get a trunk buffer of their own when
  there are two or more. On this run's placements the builder put only one such
  branch there, so neither outline has one.
* A leaf wider than 300 um hands registers to nearer sibling leaves at the tree
  stage. Tree buffers whose pins the forecast wires put over 0.17 ns at ss go up
  a size, since at 0.2 ns two leaves still read over the ECO stage's limit once
  routed.
* The builder's trials are ranked by depth first. On the compact placement the
  earliest trial by the estimate had 8 to 9 levels and routed at 3.52 ns, and one
  of 7 to 8 levels routed at 3.40 ns.

Before and after, on the routed layouts (ss for skew and insertion, tt for slew):

============================================== ============= ============= ============= =============
Figure                                         main, run 32  main, run 35  compact, 32   compact, 35
============================================== ============= ============= ============= =============
Clock gate CLK pins, worst at tt               0.243 ns      0.119 ns      0.273 ns      0.144 ns
Clock mux inputs, worst at tt                  0.165 ns      0.084 ns      0.145 ns      0.088 ns
Register and latch clock pins, worst at tt     0.137 ns      0.097 ns      0.114 ns      0.121 ns
SRAM clock pins, worst at tt (views' terms)    0.123 ns      0.050 ns      0.123 ns      0.062 ns
dac_fclk buffer input at tt                    0.113 ns      0.077 ns      0.082 ns      0.071 ns
Judged pins over 150 ps at tt                  10            0             4             0
Tree buffer inputs over 150 ps at tt (figure)  504           622           541           372
core_clk skew, insertion at ss                 0.485, 3.142  0.453, 3.117  0.354, 3.421  0.660, 3.647
Lane skew worst, insertion latest at ss        0.339, 2.089  0.206, 2.038  0.338, 2.131  0.328, 2.061
ECO: leaves moved, registers handed over       1, 0          0, 0          0, 0          0, 0
ECO: clock buffers sized up                    1             1             2             0
ECO: gated groups early, PRBS stages, SRAM     0, 0, 0       0, 0, 0       0, 0, 0       1, 0, 0
============================================== ============= ============= ============= =============

Release 1.2's slew figures are the new script's on run 34's build of its
layouts, which are run 32's byte for byte, with sign-off's tt extraction, and
its ECO figures are those of run 34's rebuild.

Both outlines have every judged clock pin within 150 ps at tt, but the compact
misses core_clk skew and insertion (below). The inputs of the
trees' own buffers are not among the pins the target names, and many stay over
(622 on the main outline, up to 0.230 ns at tt, and 372 on the compact, up to 0.273 ns), mostly at the builder's upper levels, whose wires of up to 1 mm run
between levels. Bounding the builder's spacing to 400 um, which would cure them,
took core_clk from 8 or 9 levels to 12 to 14 and 4.51 ns.

The ECO stage made no clock-tree move or hand-over on either layout. On the main layout it sized one clock buffer up. On the compact it put one
delay buffer ahead of a gated group that came early on the routed wires.

The clock gates' enable paths and the half-cycle SRAM reads are timed with the
new buffers in (``make gate-enables``, sign-off slack). The enable paths have +2.442 ns on the main layout (+3.765 ns in release 1.2)
and +3.316 ns on the compact (+4.222 ns), and sign-off's slack includes the
half-cycle SRAM reads.

Spare cells
===========

Each outline carries 40 groups of 13 cells (520 cells, 1.47% of the placed
cells), placed after detailed placement in free sites among each unit's cells,
FIXED and held untouched. The count by unit (main, then compact):

=========== ======= ======= ============= =============
Unit        Groups  Groups  Cells, main   Cells, compact
=========== ======= ======= ============= =============
u_eq        12      12      15,112        14,825
u_notch     7       8       8,606         8,877
u_regs      4       4       1,614         1,663
u_dac       3       3       96            100
u_lane0..3  2 each  2 each  1,604-1,667   1,569-1,638
u_gain      2       2       1,428         1,398
u_tracker   2       2       943           990
u_combiner  2       1       346           377
Total       40      40      34,699        34,657
=========== ======= ======= ============= =============

The first two columns are the groups on the main and on the compact outline.

u_core_reset (14 cells, 10 on the compact) gets none, and 160 top-level cells (166) belong to no unit.
Each lane's first group lies in its quarter of the west strip, and the three
groups of u_dac beside the DAC register. A group is a cluster 15 to 30 um across
over 4 to 8 rows, since a whole group needs 45 um of free row and the free sites
among a unit's cells come in short gaps. The first sign-off of the main layout
found ct.2 (mcon spacing) at 3 spare xor2_2 cells abutting a tap or an inv_1 on
their west side, so a spare xor2_2 is now padded a site, as the tie cell is.
``make check-spares`` (a layout check) finds every group complete, FIXED, tied
to its own conb_1 LO, with its outputs open, on no scan chain and no clock net.
Sign-off needed no exception for them. The pictures are
runs/aldan_scp_spares.png and runs/aldan_scp_compact_spares.png.

Figures
=======

=========================================== ================ ================= ============ ============
Figure                                      aldan_scp, 35    aldan_scp_compact aldan_scp 32 compact 32
=========================================== ================ ================= ============ ============
Setup, worst of modes and corners           +0.421 ns        +0.444 ns         +0.447 ns    +0.452 ns
Hold, worst                                 +0.104 ns        +0.134 ns         +0.107 ns    +0.091 ns
Power, workload (estimate)                  104.05 mW        103.34 mW         103.06 mW    102.35 mW
Port skew of core_clk, shift and capture    0.725 ns         0.480 ns          0.768 ns     0.600 ns
Register clock-pin slew at tt (sign-off)    113.5 ps         115.8 ps          136.9 ps     113.7 ps
Static IR drop (estimate)                   0.93%            1.01%             0.91%        0.99%
Gray crossings, delay and spread at most    2.656, 0.172 ns  2.246, 0.403 ns   2.634, 0.155 2.327, 0.412
Clock gates' enable paths, worst            +2.442 ns        +3.316 ns         +3.765 ns    +4.222 ns
SRAM address and mask pins at tt, worst     0.0331 ns        0.0347 ns         0.0318 ns    0.0320 ns
SRAM clock pins at tt, worst (within 0.04)  0.052 ns (12)    0.073 ns (11)     0.123 ns (0) 0.123 ns
Placed utilization with the spares          46.44%           59.55%            46.34%       59.39%
Cells synthesized, placed (flow)            31,978, 35,393   31,978, 35,353    31,945,      31,945,
                                                                               34,900       34,833
Coverage, lines and branches                99.06%, 98.66%   99.06%, 98.66%    99.04%,      99.04%,
                                                                               98.66%       98.66%
Mutants, all (locked bench alone), control  29/30 (28), 20   29/30 (28), 20    29/30, 20    29/30, 20
=========================================== ================ ================= ============ ============

Latency is 22 cycles with a spread of 0 and the DAC throughput 2 samples a
cycle on both, from sign-off's bench check (19 of 19). Sign-off's equiv check
proved 5,746 of 5,746 registers' next states on each layout; the 40 spare flops
are not among them. Its rtl check left 1,231 of 17,672 compare points to random
cycles, at the gain multipliers, as in earlier runs. ``make final-equivalence``
proved each routed netlist equal to the RTL (EQUIVALENT, exit 0). The compact's
gate-enable figure is from the working build of the same layout, with the
flow's extraction.

Failed or unchecked
===================

* aldan_scp_compact: core_clk skew 0.660 ns and insertion 3.647 ns at ss, over
  the specification's 0.6 and 3.5 ns and the 3.3 ns aim (release 1.2: 0.354 and
  3.421 ns). Three register port gates have 9 to 16 registers spread over 1 to
  2 mm of the compact die. Left to the builder, they make it balance the tree at
  8 to 9 levels; hung by hand, one gate drove 0.548 ns at ss into its buffers at
  sign-off, over the 0.5 ns limit, and halved into trees of buffers the groups
  came 0.2 ns after the other sinks (3.85 ns). No fix of the tree stage was found
  in the session, so 1.4 stays a candidate.
* 622 (main) and 372 (compact) inputs of the trees' own buffers and inverters
  read over 150 ps at tt. They are not among the pins that the slew target names.
* SRAM clock pins: 2 of 14 (main) and 3 of 14 (compact) are over the 0.04 ns aim.
* ECO stage: one clock buffer sized up on the main layout, and one delay buffer
  ahead of an early gated group on the compact.
* The release tries (``signoff run ... --release``) were not run, and
  ``make integration-figures`` was not run on these layouts, so the integration
  notes' build tables are still run 32's.
* The CI clone ran on 57a21d9; 71f734b changes only the clock-tree check, which
  CI does not run.
