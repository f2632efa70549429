=====================================
Runs 11 to 15: clock gating for power
=====================================

Sign-off power on run 10's layout was 114.9 mW for the workload run at tt. The
split by unit and group comes from ``make power-breakdown`` on that run's
per-instance figures. The SRAM clock pins drew 24.3 mW, the same whether a port
was selected or not, and the coefficient SRAM (4.44 mW) and the gain table
(3.01 mW) were selected in 12% and under 1% of the cycles. The elastic entries
(800 flops, 2.66 mW), the notch cache (240 flops, 0.80 mW), the register port
(0.95 mW) and the tracker sums (0.31 mW) loaded rarely but were clocked on every
cycle. The plan's Clock gating section gives the gates that followed (63 new,
69 in all), and rows G1 to G6 of the design review the faults found in it before
the RTL was written.

Run 11: the tree builder's own subtrees (71ff6eb)
=================================================

With every gate left on its clock net, the builder gave each a subtree and
delayed the rest of core_clk to match. Tree stage, placement parasitics:

.. code-block:: text

   Latency 3672.7 - 3851.2 ps, skew 178.6 ps   (run 10: 2931.4 - 3029.4 ps)
   Created 673 clock buffers, path depth 9 - 12 (run 10: 286, 7 - 8)
   trials: 30:100 4.385, default 4.425, 40:120 4.498, 64:250 4.513, 50:200 4.849

The latest sinks were the four gated SRAM pins (4.22 to 4.38 ns), whose gates
drove 400 to 600 um of wire, and the register port's command register behind
a 1.0 ns subtree. The worst enable path had 1.785 ns. Not routed.

Run 12: gates hung by hand at a fixed level (833c4cb)
=====================================================

The gates with at most 40 loads left their nets during tree building and were
then hung two levels above their nearest leaf, with one clkbuf_16 at their loads.
The builder's tree went back to 3.10 to 3.17 ns. Routed and judged by sign-off
(slack, clocks, electrical, power): setup +0.396 ns, hold +0.078 ns and 101.0 mW,
but clocks and electrical failed.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 27 pins over; worst clkbuf_5_17__f_core_clk_trunk_1/A 0.5587 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 286.67 ps (at most 150), u_regs.dac_enable$_DFF_PP0_/CLK; 491 of 5743 pins over

One buffer could not drive a spread group of 40 registers, and the long wires
from the tree to the gates loaded the upper tree nets. A later try with the gate
beside the feeding tree buffer and the builder's branch below it left 4 pins at
0.579 ns, where the gate's own output drove the long wire.

Run 13: fed gates, balanced by level (18ac555)
==============================================

Each small gate now stands at its loads and is fed by a clkbuf_8 on the tree,
the builder builds the branches below the gates alone, and each feed moves to
the level whose arrival plus the gate's branch brings the group in with the
registers of its leaf. Delay buffers (clkbuf_2) go ahead of a feed, or of an SRAM
pin buffer, that is still early by more than 0.12 ns. Hung at a fixed level the
groups had come 0.3 ns late at the second level and 0.5 ns early at the third,
because the levels are 0.4 to 0.6 ns apart. The twelve clustering trials ranged
from 3.57 to 4.99 ns on this placement, with no order in the bound.

Sign-off (slack, clocks, electrical, power) passed: 102.65 mW, setup +0.372 ns,
hold +0.092 ns. core_clk reached 3.301 ns with a skew of 0.569 ns, the latest
registers being gated groups (notch cache, NOTCH_DELAY) 0.25 ns behind their
neighbours on the routed wires. The port skew of core_clk in shift and capture
fell from 1.142 to 0.931 ns, because the lane trees no longer carry the entries'
subtrees.

Run 14: gated groups aimed 0.1 ns early (before the ECO floor)
==============================================================

core_clk came to 3.191 ns with a skew of 0.470 ns, but sign-off read setup at
+0.089 ns on a path that the gates do not touch:

.. code-block:: text

   Startpoint: u_lane3.pair[0]$_DFF_PP0_
   Endpoint: u_combiner.partial[1][0][12]$_DFF_PP0_
   3.9298 v u_lane3.pair[0]$_DFF_PP0_/Q, six rebuffers to 5.6763, then 12 full adders to 14.5673
   0.0888   slack (MET)

The placement put lane 3's pair register 1.5 ns of buffers away from the
combiner, and the ECO stage repaired setup only below 0 (to a margin of 0.05 ns).

Run 15: ECO setup floor (0588a8a)
=================================

The ECO stage now repairs setup on the extracted wires while it is under 0.3 ns
and the last repair gained. Its own reading stopped at +0.297 ns. Sign-off read
+0.307 ns, hold +0.088 ns, 102.95 mW, and every item of slack, clocks, electrical
and power passed. Tree and routing: overflow 0 at global route, 0 router
violations, utilization 46.33% placed.

Gate enable paths
=================

``make gate-enables-placed``, ``gate-enables-tree`` and ``gate-enables`` report the
setup slack at each gate's GATE pin at ss in func mode. On run 15's layout:

===================== ========================== ============== ======= =====
Stage                 Worst gate                 Enable from    Slack   Gates
===================== ========================== ============== ======= =====
placement (ideal)     u_gain.u_table_read_gate   command_write  2.563   69
tree, before repair   u_gain.u_table_read_gate   command_write  0.689   69
routed, extracted     u_gain.u_table_read_gate   command_write  3.118   69
===================== ========================== ============== ======= =====

The table's read gate is fed from the register port's command through the gain
unit's host-read decode, the same path that drove the read select before. On the
routed layout the gate takes its clock at 2.49 ns and the SRAM pin at 2.86 ns; the
register groups' gates take theirs about 1.1 to 1.3 ns before their registers.
The script was seen to fail on the same layout with a 3.0 ns period (worst
-6.382 ns, exit 1).

Power by unit and group
=======================

``make power-breakdown``, run 10 against run 15 (mW, workload run at tt; the SRAM
figures are estimates, because their views are typical only):

=============== ======= ======= =========================================================
Group           Run 10  Run 15  Note
=============== ======= ======= =========================================================
SRAM pins       24.33   17.19   coefficient SRAM 4.44 to 0.29, gain table 3.01 to 0.02
Registers       20.53   16.52   elastic entries 2.66 to 0.46, notch cache 0.80 to 0.15,
                                register port 0.95 to 0.11, tracker 0.62 to 0.39
Logic           22.60   22.06   load-enable muxes gone
Clock network   12.43   12.19   leaves stop behind the gates; feeds, delay buffers and
                                the gates' branches add back most of it (notch 2.34 to 2.79)
SRAM fixed      35.00   35.00   5 mW per SRAM, as the limits state
Total           114.90  102.95  goal at most 105
=============== ======= ======= =========================================================

=========== ======= =======
Unit        Run 10  Run 15
=========== ======= =======
u_eq        19.96   16.08
u_notch     16.64   16.53
u_lane0..3  34.02   29.95
u_gain      4.90    1.88
u_regs      1.34    0.57
u_tracker   1.13    0.73
=========== ======= =======

Of the 11.95 mW saved, 7.14 mW is at the SRAM pins and therefore an estimate.

What was not run
================

Runs 11 to 15 were judged by sign-off's slack, clocks, electrical and power
groups only (run 11 at the tree stage alone). The whole sign-off and the own
steps ran on the final clean-clone run (run 16).
