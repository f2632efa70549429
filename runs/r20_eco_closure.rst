==================================================
Runs 20 to 25: the open items of 1.1 closed by ECO
==================================================

Run 19 left three figures of release 1.1 open: core_clk skew 0.774 ns against
the specification's 0.6 ns, three SRAM address pins at 0.104 ns at tt against the
view's 0.04 ns, and setup at +0.297 ns against the +0.30 ns kept from 1.0. All
three were mended in the ECO stage (flow/eco.tcl) alone, so that the layout up to
``9_finish`` stayed the one of run 19, which the flow rebuilds exactly at 8
threads.

Run 20: run 19's layout rebuilt, and what the reports say
=========================================================

``make final gds THREADS=8`` of 65386c1 on an empty build folder, then sign-off's
slack, clocks, electrical and power groups (``signoff run --only`` with its own
output folder). The figures were those of run 19: 102.34 mW, setup +0.297 ns,
hold +0.117 ns. Two of run 19's diagnoses were wrong.

The worst setup path is not the combiner's. Sign-off's setup report at ss gives
it in the path-delay group, a bit of lane 2's PRBS error count into its
synchronizer, held to 2.0 ns by the constraints; core_clk's worst path had
+0.446 ns (u_notch.y_pair[30]):

.. code-block:: text

   Startpoint: u_lane2.u_prbs.error_gray[0]$_DFF_PP0_ (lane_clk2)
   Endpoint: u_lane2.gen_prbs_count_sync[0].u_sync.first_stage$_DFF_PP0_ (core_clk)
   Path Group: path delay
        0.1709    0.0000    0.0000 ^ u_lane2.u_prbs.error_gray[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        0.1257    0.7958    0.7958 v u_lane2.u_prbs.error_gray[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        0.0602    0.2676    1.0634 v rebuffer59269/X (sky130_fd_sc_hd__buf_6)
                  2.0000    2.0000   max_delay
                 -0.6373    1.3627   library setup time
                            0.2970   slack (MET)

The buffer drives the synchronizer and the scan chain's next flop
(u_lane2.u_prbs.error_gray[10]/SCD). The ECO stage's setup repair cannot shorten
such a path further, which is why it stopped at +0.280 ns by its own reading.

The buffers at the SRAM address pins did not come from the ECO stage's hold
repair: hold74202, which drives u_lane0.u_trim.u_ram/addr1[5], is already in
``6_repair.def``, so the hold repair after the tree put it there, between the pin
stage of run 07 and the pin. Four such buffers stood between feed, stage and pin.

The clock-tree sinks of core_clk, by the gate that clocks them (midway arrivals
at ss, ns):

.. code-block:: text

   group                                   sinks   min    mean   max
   u_regs.u_command_gate.u_cell               32   2.367  2.381  2.387
   u_gain.u_table_write_gate.u_cell            2   2.469  2.473  2.477
   u_regs.g_register[2].u_register_gate        9   2.631  2.631  2.631
   u_regs.g_register[3].u_register_gate        9   2.635  2.635  2.635
   ungated sinks                            3736   2.668  2.903  3.141

34 sinks lay below 2.6 ns, all behind hand-hung gates, and the latest sink was the
notch SRAM's clk1 at 3.141 ns.

Run 21: three edits in the ECO stage
====================================

Three steps were added after the ECO rounds and before hold repair:

* A PRBS count synchronizer whose D pin hangs behind a buffer that its source
  register drives goes back onto the source's net; the buffer keeps its other
  loads (six first stages, in lanes 0 and 2).
* Each hand-hung gate whose earliest sink lies more than 0.5 ns (core_clk) or
  0.4 ns (lane clocks) ahead of its clock's latest sink gets clkbuf_2 delay
  buffers ahead of its feed, one for each 0.3 ns of the gap, in up to three rounds,
  each routed and extracted again. A first try compared the elastic entries, which
  are clocked by the lane clocks, with core_clk and put one to three buffers ahead
  of each of the 32 entry gates; it was not taken further, and the step now
  compares each gate with its sinks' own clock.
* The hold repair leaves the SRAM pin stages' nets alone.

.. code-block:: text

   group round 1: latest sinks {core_clk 3.143} {lane_clk0 2.046} {lane_clk1 2.126} {lane_clk2 2.131} {lane_clk3 2.337} ns, 5 gated groups early
   group round 2: latest sinks {core_clk 3.123} ... ns, 1 gated groups early
   group round 3: latest sinks {core_clk 3.123} ... ns, 0 gated groups early
   hold slack 0.067 ns over every scene

Six delay buffers went in: two ahead of the command register's gate, one each for
the gain table's two port gates and for register-port registers 2 and 3. Sign-off's
groups: setup +0.376 ns, power 102.29 mW, but hold +0.039 ns at ff, where the ECO's
own reading was +0.067 ns and so above its floor of 0.06 ns:

.. code-block:: text

   u_lane1.fill_delay[0]$_DFF_PP0_ -> u_lane1.fill_delay[1]$_DFF_PP0_   0.0390   slack (MET)

The two flops hang on different leaves (clkbuf_leaf_107 and clkbuf_leaf_37), and
the capture clock arrives 0.18 ns later at ff.

Run 22: hold floor 0.1 ns
=========================

The ECO stage repairs hold when its own reading is under 0.1 ns, to 0.12 ns, so
that a difference like run 21's of 0.03 ns still leaves more than +0.05 ns at
sign-off. The repair found 27 endpoints under the margin and placed 218 buffers;
sign-off then read hold +0.147 ns and setup +0.376 ns. The SRAM address pins still
read 0.1044 ns, which led to the finding above about ``6_repair``.

Run 23: SRAM pin stages freed
=============================

A fourth step removes buffers between each pin stage's feed, the stage and the
SRAM pin, and reconnects the pin to its stage; the hold repair, which now leaves
the stages' nets alone, puts any delay that hold then needs ahead of the feed.

.. code-block:: text

   SRAM pin stages: 4 buffers between feed, stage and pin removed (hold74199, hold74202, hold74203, hold73980)
   hold slack 0.067 ns over every scene
   hold slack 0.152 ns after hold repair, setup 0.325 ns
   router violations 0

Sign-off's slack, clocks, electrical and power groups passed, and every own layout
check passed:

.. code-block:: text

   figures: power_mw=102.37 period_ns=12.5 setup_slack_ns=0.37598 hold_slack_ns=0.14698
   core_clk           4529     2.655     2.895     3.122   0.467 0.6/3.5  PASS
   lane_clk1           307     1.679     1.912     2.125   0.445 0.5/3.0  PASS
   sram pin slew: worst 0.0307 ns (rise) at u_lane0.u_trim.u_ram/addr1[3], 0.0230 ns in the cells' terms
   sram pin slew: 120 pins judged at tt, 0 over
   gate enable paths: 69 gates, worst setup slack 4.145 ns at u_gain.u_table_read_gate.u_cell/GATE
   u_lane3 read pointer      4         2.836      0.379  PASS

Port skew of core_clk in shift and capture is 1.073 ns (1.064 in run 19, 1.142 in
1.0), the clock-pin slew at tt 138.7 ps. The views were rebuilt from this layout
(``make handoff-commit``: models within 9.1 ps of the block's own timing).

Run 24: release, clean clone
============================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of 5bd6143 (the ECO
change and the views rebuilt from its layout), 42 minutes. The sign-off command
passed every check and all six own steps passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       27 of 27 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   sram pin slew: 120 pins judged at tt, 0 over
   core_clk           4529     2.655     2.895     3.122   0.467 0.6/3.5  PASS
   gate enable paths: 69 gates, worst setup slack 4.145 ns at u_gain.u_table_read_gate.u_cell/GATE
   SCAN PASS
   XCHECK PASS
   gate-assertions: pass
   6 passed, 0 failed

The figures equal those of run 23, so the layout was rebuilt exactly. runs/signoff.csv
was renewed from this run. The mutant check passed at 28 of 30, with one survivor
that earlier draws did not make:

.. code-block:: text

   survivor 7 (all): rtl/sync_cell.sv:11: u_lane2.u_elastic.u_overflow_sync.q inverted
   survivor 30 (all): rtl/elastic_buffer.sv:267: u_lane1.u_elastic.underflow_seen_q stuck at 0

Survivor 7 is the one that ``make elastic-proof`` proves to change no output.
Survivor 30 raises STATUS.fifo_error on every cycle of a lasting underflow instead
of once at its start, which no run of the benches had made last long enough to
show.

Survivor 30: a better test
==========================

The interface (Registers) now states what the event logic does: an underflow that
lasts sets STATUS.fifo_error once, so a clear written while it lasts holds. The
extra bench's new run ``+test=fifo_events`` stops rev_sync, so that the lanes stay
released, and runs one lane's clock 1.25% slow at a time, so that the read side
gains one entry every 80 core cycles. Once fifo_error sets, it writes STATUS_CLEAR
and reads STATUS three times within 2.5 entries of slip, while the underflow lasts
and before the write side's overflow can come. The run was shown to fail on a copy
of the RTL with the mutant (12 errors, the three reads on each lane) and to pass on
the RTL with nine seeds (tb/README.rst). The sign-off's bench, coverage and mutant
checks with the run added (own output folder, same draw):

.. code-block:: text

   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 7 (all): rtl/sync_cell.sv:11: u_lane2.u_elastic.u_overflow_sync.q inverted
   30,all,caught,clock_gating_tb.test=fifo_events,rtl/elastic_buffer.sv:267: u_lane1.u_elastic.underflow_seen_q stuck at 0

The figure that binds at a release counts the locked bench alone, which still
passes on that mutant (28 of 30, 93.3% against 85%).

Release try on run 24's layout
==============================

``signoff run signoff/aldan_scp.toml --release`` in run 24's clone with its own
output folder, 27 minutes:

.. code-block:: text

   PASS  faults       3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS aldan_scp: 32 passed; not applicable: frozen, levels

Run 25: release, clean clone
============================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of 6bbc2ca, which adds
the fifo_events run and CI's thread count to run 24's commit, 43 minutes. The final
DEF was byte for byte run 24's, every figure of the sign-off report was the same
but the mutant figure, and runs/signoff.csv did not change.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 7 (all): rtl/sync_cell.sv:11: u_lane2.u_elastic.u_overflow_sync.q inverted
   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   6 passed, 0 failed

``signoff run signoff/aldan_scp.toml --release`` on run 25's layout, in the same
clone with its own output folder, 27 minutes:

.. code-block:: text

   PASS  faults       3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS aldan_scp: 32 passed; not applicable: frozen, levels

CI's ``make ci THREADS=8`` on a clean clone of e3024f3 beside it passed its ten
steps in 11 minutes.

What was not run
================

Runs 20 to 23 were judged by sign-off's slack, clocks, electrical and power groups
and the own layout and SRAM pin checks only. The ECO's first try with the elastic
entries in the group rebalance was not judged at all. The sign-off's bench,
coverage and mutant checks with the fifo_events run were run once on their own
before run 25.

Before and after
================

Sign-off figures, with the power split of ``make power-breakdown`` (mW, workload
run at tt; SRAM figures are estimates, because their views are typical only):

========================================== ================== ================== ==================
Figure                                     run 10 (1.0)       run 19 (c078af3)   run 24 (5bd6143)
========================================== ================== ================== ==================
Sign-off verdict                           PASS, 30 checks    PASS, 30 checks    PASS, 30 checks
Own steps of make signoff                  5 of 5             4 of 6             6 of 6
Power, workload (estimate)                 114.9              102.34             102.37
Clock, register, logic, SRAM power         12.4, 20.5, 22.6,  11.85, 16.49,      11.87, 16.49,
                                           59.3               21.79, 52.21       21.80, 52.21
Units: u_eq, u_notch, lanes, u_gain        19.96, 16.64,      not split          16.01, 16.16,
                                           34.02, 4.90                           29.82, 1.92
Setup, worst (func ss)                     +0.323 ns          +0.297 ns          +0.376 ns
Hold, worst (ff)                           +0.073 ns          +0.117 ns          +0.147 ns
core_clk skew, insertion                   0.488, 3.104 ns    0.774, 3.141 ns    0.467, 3.122 ns
Lane clock skew, insertion, worst          0.157, 2.278 ns    0.445, 2.335 ns    0.445, 2.336 ns
Port skew, core_clk in shift and capture   1.142 ns           1.064 ns           1.073 ns
SRAM address pin slew at tt                0.0312 ns          0.1044 ns          0.0307 ns
Gray buses, delay and spread, worst        2.832, 0.410 ns    2.637, 0.293 ns    2.836, 0.379 ns
Clock gates, enable slack                  6, not measured    69, +3.943 ns      69, +4.145 ns
========================================== ================== ================== ==================

The register port and the tracker draw 0.65 and 0.74 mW in run 24 (1.34 and 1.13 in
run 10). The ECO edits cost 0.03 mW.
