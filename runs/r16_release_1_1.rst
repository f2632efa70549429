==========================================
Runs 16 to 19: the clock-gated release 1.1
==========================================

Run 16: clean clone of bf07e65
==============================

``make signoff RECORD=--record THREADS=8`` in a fresh clone, 56 minutes. The
layout was the one of run 15, with the same figures (102.95 mW, setup +0.307 ns,
hold +0.088 ns). Every check passed but one, which could not run:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 660 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The elastic entries were an unpacked array written by eight processes, one a
gated clock, which the rtl check reads as a memory with eight clocked write ports
and cannot map. The entries became a packed array (no change of function), and
the check's own read script then read the RTL without error. The other five own
steps passed, the SRAM gate assertions among them.

Run 17: packed entries
======================

The new netlist placed differently. Judged by sign-off's slack, clocks,
electrical and power groups: 102.26 mW, setup +0.297 ns, hold +0.041 ns, and
three clock-tree buffer inputs over the slew limit.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_5_5__f_core_clk_trunk_1/A 0.5723 ns (at most 0.5)

The two worst inputs hang on a clkbuf_8 of the builder's that drives them 670 and
920 um away. Four more layouts of the same RTL, with the gated groups aimed at
their neighbours rather than 0.1 ns early, with a hold margin of 0.15 ns, and at
7 threads, each ended global routing with one track of overflow, so the layout of
run 17 was kept and its faults mended in the ECO stage.

Run 18 was ``make signoff`` of b6e677f (run 17's layout) in a fresh clone; it was
stopped once the ECO stage had changed, after its rtl check had passed
(7 of 7 items) and the slack, clocks and power groups had given run 17's figures.

ECO stage: tree drivers and hold
================================

Two steps follow the ECO rounds (flow/eco.tcl). A clock-tree driver whose loads'
inputs are over 0.45 ns goes up a size (one clkbuf_8 to clkbuf_16 here), and hold
is repaired at ff on the extracted wires of every mode, to 0.08 ns, when it is
under 0.06 ns. A first try that moved the gated groups' feeds behind buffers of
their own split 14 tree nets and left the three inputs as they were, since their
net carries no feed. Its hold read -1.015 ns before repair, and it was dropped.

.. code-block:: text

   tree nets over the slew limit: 1 drivers sized up
   hold slack 0.056 ns over every scene
   hold slack 0.121 ns after hold repair, setup 0.280 ns

The hold repair found 7 endpoints under the margin and placed 165 buffers.
Sign-off on that layout: slack, clocks, electrical and power pass, 102.34 mW,
setup +0.297 ns, hold +0.117 ns.

Run 19: final, clean clone
==========================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of c078af3, 50 minutes.
The sign-off command passed every check, and four of the six own steps passed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       27 of 27 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   sram pin slew: worst 0.1044 ns (rise) at u_lane0.u_trim.u_ram/addr1[5], 0.0783 ns in the cells' terms, driver hold74202/X
   sram pin slew: 120 pins judged at tt, 3 over
   core_clk           4529     2.367     2.907     3.141   0.774 0.6/3.5  FAIL
                    earliest u_regs.command_data[29]$_DFF_P_/CLK, latest u_notch.u_line.u_ram/clk1
   SCAN PASS
   XCHECK PASS
   gate-assertions: pass
   4 passed, 2 failed

The layout checks stop at the clock trees, so the Gray crossings, utilization and
gate enable paths were run by hand in the same clone afterwards: every bus within
2.637 ns and 0.293 ns of spread, 46.34% placed, and +3.943 ns at the worst gate.

The two failures come from hold buffers at the SRAM pins and from the hand-hung
gates. A hold repair put clkbuf_2 hold buffers between the SRAM pin drivers of
run 07 and three address pins, which then read 0.104 ns at tt. This record first
laid them to the ECO stage's new hold repair; run 20 found them already in
``6_repair.def``, so they come from the hold repair after the tree. The register port's command
register, a gated group of 32 flops spread over the north of the core, came
0.54 ns ahead of its neighbours on the routed wires, although the tree stage had
balanced it on placement estimates within 0.12 ns. Both stand in signoff/pending,
together with setup at +0.297 ns, whose path the pending row named as the
combiner's; sign-off's setup report (read again in run 20) gives lane 2's PRBS count
synchronizer, bounded to 2.0 ns, and the combiner only at +0.48 ns. The next steps are to keep the SRAM pin nets out
of the hold repair and to balance the gated groups again in the ECO stage on the
extracted wires, as the tree stage does on estimates.

Before and after
================

========================================== ================== ==================
Figure                                     run 10 (66140c4)   run 19 (c078af3)
========================================== ================== ==================
Sign-off verdict                           PASS, 30 checks    PASS, 30 checks
Own steps of make signoff                  5 of 5             4 of 6
Power, workload (estimate)                 114.9 mW           102.34 mW
Clock, register, logic, SRAM power (mW)    12.4, 20.5, 22.6,  11.85, 16.49,
                                           59.3               21.79, 52.21
Setup, worst (func ss)                     +0.323 ns          +0.297 ns
Hold, worst (ff)                           +0.073 ns          +0.117 ns
core_clk skew, insertion                   0.488, 3.104 ns    0.774, 3.141 ns
Lane clock skew, insertion, worst          0.157, 2.278 ns    0.445, 2.335 ns
Port skew, core_clk in shift and capture   1.142 ns           1.064 ns
SRAM address pin slew at tt                0.0312 ns          0.1044 ns
Clock gates                                6                  69
Synthesized cells, registers               34,401, 5,739      31,945, 5,739
Placed cells (flow's count)                37,803             34,902
Mutants, all and control                   29 of 30, 20 of 20 28 of 30, 20 of 20
========================================== ================== ==================

Release try
===========

``signoff run signoff/aldan_scp.toml --release`` on run 19's layout, in the same
clone with its own output folder, 42 minutes:

.. code-block:: text

   PASS  faults       3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS aldan_scp: 32 passed; not applicable: frozen, levels

The own steps were not part of it, and their three misses stay open.
