=====================================
Run 08: core_clk insertion delay
=====================================

Trials on the placed database of the r06 flow (commit 0ec5dff), each tree built by
the flow's tree stage alone (3 s a trial), then the chosen one routed with
``make final layout-checks THREADS=4`` and timed by the sign-off command's timing
groups (``--only corners,parasitics,slack,clocks,electrical,sdc``).

Cause
=====

core_clk's insertion delay was 3.446 ns at ss against the specification's 3.5 ns,
and earlier runs had seen the builder move it by up to 0.45 ns after small changes
of placement. The clock path to the latest register on the r06 layout has nine
cells, with a few cells that only add delay:

.. code-block:: text

   Fanout   Cap   Delay    Time   Description
        1  0.100  0.327   0.375   clkbuf_0_core_clk/X (clkbuf_16), root at the pin
        4  0.179  0.478   0.853   core_clk_trunk_buffer_1/X (clkbuf_16), middle of the core
        1  0.032  0.449   1.302   clkbuf_2_2_0_core_clk_trunk_1/X (clkbuf_4)
        2  0.105  0.385   1.687   clkbuf_3_3_0_core_clk_trunk_1/X (clkbuf_16)
        2  0.117  0.407   2.093   clkbuf_4_5_0_core_clk_trunk_1/X (clkbuf_16)
        6  0.171  0.478   2.571   clkbuf_5_7_0_core_clk_trunk_1/X (clkbuf_16)
       22  0.187  0.528   3.099   clkbuf_6_27__f_core_clk_trunk_1/X (clkbuf_16)
        8  0.030  0.453   3.552   clkbuf_leaf_436_core_clk_trunk_1/X (clkbuf_4)

Two of them are clkbuf_4. One is a single-load repeater just after the trunk
(0.45 ns for 32 fF), and one is a leaf that drives only 8 registers. The builder
took clkbuf_4 for 540 leaves, and their small clusters need a full level above them.
The gated branches (the equalizer's two clock gates) reach their gates at about
2.0 ns and their registers at 3.59 ns, and the builder pads every other branch to
match. The tree is therefore deep everywhere, and all its levels run at about the
limit of the clock-pin slew.

Trials
======

The builder's own latency figures (late, after its own estimate) for each trial:

======================================================== ============== ============= =========
Trial                                                    Latency (ns)   Depth         Buffers
======================================================== ============== ============= =========
as r06 (clkbuf_4, 8 and 16)                              3.41 to 3.58   8 to 9        595
-distance_between_buffers 600                            4.06 to 4.23   10 to 11
-sink_clustering_size 20                                 3.41 to 3.58   8 to 9
-sink_clustering_max_diameter 80                         4.03 to 4.12   10 to 11
-apply_ndr full, or -max_slew 0.25                       unchanged
clkbuf_16 alone                                          3.69 to 3.75   9 to 11
clkbuf_8 and 16, clustering size 24                      3.42 to 3.49   8 to 9
clock gates on a buffer of their own off the trunk       3.32 to 3.36   8 to 9
clkbuf_8 and 16                                          3.29 to 3.33   8 to 9        407
======================================================== ============== ============= =========

Moving the clock gates to a buffer of their own at the trunk did not shorten the
gated branches. The builder took that buffer as a sink and put two levels in front
of it again. Bounding the leaves' span or the distance between cells added levels.
Without clkbuf_4 the builder uses clkbuf_8 for the repeaters and the leaves, and
the leaves take 9 to 16 registers (the fanout peaks at 13, against 7 before). The
depth stays at 8 to 9, but each level is faster and the skew falls from 172 to
45 ps in the builder's figures. The register-pin slew aim (-max_sink_slew 0.23)
and the tree's slew aim are unchanged.

Result
======

The flow now builds the trees from clkbuf_8 and clkbuf_16 (commit adecab1). On the
routed trial layout:

=================================== ================= ================= ===========
Figure                              r06 layout        trial layout      Limit
=================================== ================= ================= ===========
core_clk insertion, own script      3.446 ns          3.219 ns          3.5 ns
core_clk skew, own script           0.358 ns          0.292 ns          0.6 ns
lane clocks, insertion              at most 2.220 ns  at most 2.183 ns  3.0 ns
lane clocks, skew                   at most 0.169 ns  at most 0.183 ns  0.5 ns
sign-off setup slack                +0.320 ns         +0.364 ns         0
sign-off hold slack                 +0.069 ns         +0.104 ns         0
sign-off clock-pin slew at tt       131.7 ps          137.8 ps          150 ps
=================================== ================= ================= ===========

The 0.28 ns below the limit is less than the 0.45 ns that the builder has moved the
delay by before, so the margin is not assured for every later placement. The final
run's record gives the figure of the signed-off layout.

Limits by mode
==============

``scripts/clock_tree.tcl`` now reports each mode. In func mode every tree is held
to the specification's limits, 0.6 ns and 3.5 ns on core_clk and 0.5 ns and 3.0 ns
on each lane clock. Those limits keep lane capture within the receiver's budget,
which applies only where the lane clocks come from the receivers. In shift and
capture mode the lane trees hang on core_clk behind their clock muxes, fed by the
five-stage west branch, so the script reports the whole tree and each lane's part
of it and judges nothing. Sign-off's setup and hold in those modes judge what the
spread costs. On the trial layout in shift mode the core registers see core_clk at
2.93 to 3.22 ns and the lane parts at 3.87 to 4.37 ns, so the tree spreads by
1.44 ns over all 5,746 sinks, and shift and capture still meet with +2.87 ns setup
at ss and +0.10 ns hold at ff in the flow's own figures. The west branch was left
at five stages. With fewer stages the lane parts would come earlier, but hold on
the lane-to-core paths would then need buffers where the PRBS counts' bound leaves
no room (run 06).

Not checked here: the full sign-off of the trial layout (it was timed only), and
the effect on power, which comes with the final run.
