===========================================
Run 09: core_clk insertion on the notch RTL
===========================================

The first full sign-off of commit a5f296b, which brought the notch's new read
control (eleven more registers and a new placement), failed three of our own
steps and one sign-off check. This record covers the clock tree and the slew
miss. The SRAM pin slew has its own record (run 07).

Failing lines
=============

.. code-block:: text

   clock             sinks    min ns   mean ns    max ns    skew   limit  result
   core_clk           4529     3.437     3.634     3.758   0.322 0.6/3.5  FAIL

   FAIL  electrical   25 of 28 items passed
        fail slew/func/ss_100C_1v60: 4 pins over; worst u_lane3.u_clock_mux.u_mux/S 0.5294 ns
        (at most 0.5), load_slew39964/X 0.5293 ns (at most 0.5)

The same four pins failed in shift and capture mode.

Slew on test_mode's nets
========================

The four pins hang on one branch of test_mode. Every mode holds test_mode by
case analysis, so the ECO stage's own slew query never listed them, while
sign-off judges every net's slew whatever its constant. The ECO stage already
freed scan_en for the same reason. It now frees test_mode too and holds both
again for setup (commit 0acfaba). On the same routed database the first round
found the 4 pins over 0.45 ns and repaired them.

Clock tree
==========

On the new placement the builder drew core_clk with 9 to 10 levels. The path to
the latest register (u_notch.cache[19]) has eleven cells, and two of them are
single-load repeaters on a few microns of wire (0.53 ns together at ss):

.. code-block:: text

   Fanout   Cap   Delay    Time   Description
        1  0.109  0.338   0.390   clkbuf_0_core_clk/X (clkbuf_16)
        3  0.150  0.455   0.845   core_clk_trunk_buffer_1/X (clkbuf_16)
        2  0.138  0.460   1.305   clkbuf_1_1_0_core_clk_trunk_1/X (clkbuf_16)
        2  0.102  0.504   1.809   clkbuf_2_3_0_core_clk_trunk_1/X (clkbuf_8)
        1  0.005  0.315   2.125   clkbuf_3_4_0_core_clk_trunk_1/X (clkbuf_8)
        1  0.010  0.214   2.338   clkbuf_4_4_0_core_clk_trunk_1/X (clkbuf_8)
        2  0.073  0.296   2.634   clkbuf_5_7_0_core_clk_trunk_1/X (clkbuf_16)
        4  0.141  0.412   3.046   clkbuf_6_14_0_core_clk_trunk_1/X (clkbuf_16)
        8  0.147  0.466   3.512   clkbuf_7_19__f_core_clk_trunk_1/X (clkbuf_16)
       28  0.113  0.431   3.943   clkbuf_leaf_174_core_clk_trunk_1/X (clkbuf_16)

The equalizer's two clock gates drive only 128 and 112 registers and sat at
2.53 ns, so they were not what set the depth. With the gates' own delay left out
of the balance (-no_insertion_delay) the ungated registers still came at 3.42 ns
at the earliest. The depth comes from the balanced tree over 227 leaves, one
binary level for each halving.

Trials at the tree stage, on the placed database of a5f296b, with the builder's
own figures (3 s each):

========================================================== ========= ============== ========
Trial                                                      Depth     Latency (ns)   Leaves
========================================================== ========= ============== ========
as a5f296b                                                 9 to 10   3.78 to 3.84   227
-delay_buffer_derate 0, or -balance_levels                 unchanged
-no_insertion_delay                                        8 to 13   3.42 to 5.04   330
-distance_between_buffers 400 to 1000 with branch points   9 to 13   3.78 to 4.31
sink clustering, 20 within 80 um                           11 to 13  4.69 to 4.79   465
sink clustering, 40 within 120 um                          8 to 9    3.49 to 3.56   390
sink clustering, 50 or 64 within 200 um                    8 to 9    3.41 to 3.46   230
sink clustering, 64 within 250 um                          8 to 9    3.16 to 3.33   364
sink clustering, 64 within 350 um, or 80 within 300 um     9 to 11   3.59 to 3.68
========================================================== ========= ============== ========

With sink clustering on, the registers are first gathered into clusters and the
balanced tree is drawn over the clusters. On this placement the tree's first level
was left out, so the trunk's last buffer drove two of its branches itself, and the
path below the trunk had six cells where it had eight. Routed, that tree gave
3.200 ns (commit 4cf5e76).

The same bounds did not hold. Once the SRAM pin drivers of run 07 had moved the
placement a little, 64 within 250 um gave 9 to 11 levels and 3.973 ns routed, and
the tree-stage trials on that placement ranked the bounds in another order:

========================================================== ========= ============== ========
Trial, placement with the SRAM pin drivers                 Depth     Latency (ns)   Leaves
========================================================== ========= ============== ========
builder's default                                          9 to 10   3.59 to 3.76   332
sink clustering, 40 within 120 um                          10 to 12  4.04 to 4.10   389
sink clustering, 50 within 200 um                          7 to 8    2.93 to 3.03   231
sink clustering, 64 within 250 um                          9 to 11   3.95 to 4.00   227
========================================================== ========= ============== ========

Collapsing the single-load buffers of the default tree (26 of them, by
remove_buffers) took the earliest registers 0.4 ns earlier and left the latest
where they were, so the skew rose to 1.15 ns at the tree stage. We did not keep it.

The builder's depth therefore moves by one or two levels with the bounds and with
small changes of placement, and no one setting is safe. The tree stage now builds
core_clk once with each of six bounds (the default, 30:100, 40:120, 50:200, 64:200
and 64:250, as size:diameter in um), measures the latest rising arrival at a
register or SRAM clock pin on wires estimated from placement, and keeps the
earliest tree (build/layout/reports/5_tree_trials.txt). The six trials take about
a minute.

The new tree's first global route left one met2 edge a track over at
(2135, 1080 um), at 17% average use, so met2's adjustment went from 0.1 to 0.05.

Result
======

The first column is the a5f296b layout. The second is the layout with 64 within
250 um fixed (commit 4cf5e76, before the SRAM pin drivers), signed off on its own
clone. The third is the signed-off layout of run 10, where the tree stage kept 50
within 200 um and the west branch has three stages.

=================================== ================= =================== =================== ===========
Figure                              a5f296b           64 within 250 um    run 10              Limit
=================================== ================= =================== =================== ===========
core_clk insertion, own script      3.758 ns          3.200 ns            3.104 ns            3.5 ns
core_clk skew, own script           0.322 ns          0.352 ns            0.488 ns            0.6 ns
lane clocks, insertion              at most 2.245 ns  at most 2.230 ns    at most 2.278 ns    3.0 ns
lane clocks, skew                   at most 0.151 ns  at most 0.210 ns    at most 0.157 ns    0.5 ns
port skew, core_clk, shift (ss)     passed            1.204 ns (fail)     1.142 ns            1.2 ns
sign-off setup slack                +0.454 ns         +0.446 ns           +0.323 ns           0
sign-off hold slack                 +0.090 ns         +0.087 ns           +0.073 ns           0
=================================== ================= =================== =================== ===========

The core tree is now 0.4 ns inside its limit, and the trial stage takes whichever
bound builds the shallowest tree on the placement at hand, so a single unlucky
bound no longer decides the figure. The skew rose to 0.488 ns of the 0.6 ns
allowed, and in shift and capture the lane trees come 0.8 to 1.2 ns after the
core registers. The port skew there has 0.058 ns left, which stays a weakness of
this layout.
