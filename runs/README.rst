====
Runs
====

Each row is a run that decided something. Slack is at ss_100C_1v60 in func mode;
"ideal" rows have no clock tree, and the sign-off rows give sign-off's own worst
slack over both modes and all three corners. Every figure that depends on the
SRAMs' typical-only Liberty (derated by 10%) is an estimate. The records explain
cause and fix.

=== ====================================== ================== ========= ======== ========= ======== ========= ==========================
Run Change                                 Stage reached      WNS (ns)  TNS (ns) Hold (ns) Overflow DRC       Area
=== ====================================== ================== ========= ======== ========= ======== ========= ==========================
01  first synthesis, 8 taps                detailed placement (ideal)                                         39,929 placed cells
01  EQ_TAPS 7                              detailed placement -1.599    -8.879   -0.258                       46.61%, 37,998 cells
02  scan ports bounded in func             detailed placement +0.519    0        -0.249                       46.61%, 37,998 cells
04  SRAM pin buffers                       global route       not timed                    1,102              46.65%
04  seam and wider lane regions            global route       +0.709    0        +0.069    0                  46.52%, 36,759 cells
03  first full sign-off (6d8d0bf)          GDS, sign-off      +0.197    0        +0.051    0        3 (npc.2) die 4.42 mm²
05  sign-off fixes (e394651)               GDS, sign-off      +0.357    0        +0.104    0        0         die 4.42 mm²
06  ECO stage, clean clone (f562d9c)       GDS, sign-off      +0.320    0        +0.069    0        0         die 4.42 mm², 37,077 cells
07  SRAM pin inverter pairs (3081d22)      GDS, sign-off      +0.252    0        +0.089    0        0         die 4.42 mm², 37,803 cells
08  clock trees without clkbuf_4 (adecab1) GDS, timing groups +0.364    0        +0.104    0                  die 4.42 mm²
09  notch read control (a5f296b)           GDS, sign-off FAIL +0.454    0        +0.090    0        0         die 4.42 mm²
09  sink clustering 64:250 (4cf5e76)       GDS, sign-off FAIL +0.446    0        +0.087    0        0         die 4.42 mm²
10  final, clean clone (66140c4)           GDS, SIGNOFF PASS  +0.323    0        +0.073    0        0         die 4.42 mm², 37,803 cells
11  clock gates, builder's subtrees        clock tree         not timed                                       core_clk 3.67 to 3.85 ns
12  gates hung at a fixed level (833c4cb)  GDS, timing groups +0.396    0        +0.078    0                  clock slews over, 101.0 mW
13  fed and balanced gates (18ac555)       GDS, timing groups +0.372    0        +0.092    0                  102.65 mW
14  gated groups aimed 0.1 ns early        GDS, timing groups +0.089    0        +0.088    0                  102.92 mW
15  ECO setup floor (0588a8a)              GDS, timing groups +0.307    0        +0.088    0                  102.95 mW
16  clean clone (bf07e65)                  GDS, SIGNOFF FAIL  +0.307    0        +0.088    0        0         102.95 mW, rtl check unread
17  packed elastic entries                 GDS, timing groups +0.297    0        +0.041    0                  clock slews over, 102.26 mW
18  clean clone (b6e677f), stopped         sign-off, stopped  +0.297    0        +0.041    0                  rtl check 7 of 7
19  final, clean clone (c078af3)           GDS, SIGNOFF PASS  +0.297    0        +0.117    0        0         102.34 mW, 34,902 cells
20  run 19's layout rebuilt (65386c1)      GDS, timing groups +0.297    0        +0.117    0                  102.34 mW, skew 0.774 ns
21  ECO: synchronizers, gated groups       GDS, timing groups +0.376    0        +0.039    0                  102.29 mW, skew 0.467 ns
22  ECO hold floor 0.1 ns                  GDS, timing groups +0.376    0        +0.147    0                  SRAM pins 0.1044 ns at tt
23  ECO: SRAM pin stages freed             GDS, timing groups +0.376    0        +0.147    0                  102.37 mW, SRAM pins 0.0307 ns
24  clean clone (5bd6143)                  GDS, SIGNOFF PASS  +0.376    0        +0.147    0        0         102.37 mW, own steps 6 of 6
25  release, clean clone (6bbc2ca)         GDS, SIGNOFF PASS  +0.376    0        +0.147    0        0         102.37 mW, mutants 29 of 30
26  compact floorplan, density 0.65        global route       not timed                    312                59.41%, 3.438 mm² die
27  causes fixed, main, met2 5% held back  global route       not timed                    3                  46.34%
28  main, fixes, met2 full (b8a28f6)       GDS, ECO reading   +0.323    0        +0.125    0        0         skew 0.485 ns, lane 0.339
28  compact, blockages (b8a28f6)           GDS, ECO reading   +0.356    0        +0.108    0        0         59.39%, skew 0.354 ns
29  clean clone, main (2515cfe)            GDS, SIGNOFF FAIL  +0.447    0        +0.118    0        0         103.05 mW, clock pins 166.6 ps
29  clean clone, compact (2515cfe)         GDS, SIGNOFF PASS  +0.452    0        +0.091    0        0         102.35 mW, 3.438 mm²
30  ECO leaf moved, main (8730392)         GDS, clocks FAIL   +0.447    0        +0.110    0                  clock pins 160.2 ps
31  registers to sibling leaves (70c3a8e)  GDS, clocks PASS   +0.447    0        +0.107    0                  clock pins 136.9 ps
32  release, clean clone, main (db09bbf)   GDS, SIGNOFF PASS  +0.447    0        +0.107    0        0         103.06 mW, own steps 10 of 10
32  release, clean clone, compact          GDS, SIGNOFF PASS  +0.452    0        +0.091    0        0         102.35 mW, 3.438 mm² die
33  change 1 edit, clean clone (5134b37)   GDS, SIGNOFF OPEN  +0.447    0        +0.107    0        0         103.09 mW, equiv open (tool)
34  1.3 candidate, clean clone (a918ae3)   GDS, SIGNOFF OPEN  +0.447    0        +0.107    0        0         change: 103.09 mW, equiv open (tool)
34  same clone, main and compact           GDS, SIGNOFF PASS  +0.447    0        +0.107    0        0         release 1.2's DEFs, own steps 19 of 19
35  1.4 candidate, clean clone, main       GDS, SIGNOFF PASS  +0.421    0        +0.104    0        0         104.05 mW, spares 40 groups
35  same commit, compact                   GDS, SIGNOFF PASS  +0.444    0        +0.134    0        0         core_clk 0.660, 3.647 ns over
36  compact, full reroute after repair     global route       not timed                    2                  met1, lane 1 trim corner
36  1.5 candidate, clean clone, main       GDS, SIGNOFF PASS  +0.447    0        +0.160    0        0         core_clk 0.728, 3.554 ns over
36  compact, incremental reroute (862488f) GDS, SIGNOFF PASS  +0.434    0        +0.105    0        0         core_clk 0.404, 3.225 ns
37  new RTL, side buffer beside the trunk  GDS, layout checks +0.310    0        +0.097    0                  main, tree cells moved, 0.61 ns at ss
37  tree cells held through the repairs    GDS, layout checks +0.350    0        +0.107    0                  main, SRAM clock pins 0.038 ns
37  twins at the far loads' middle         GDS, layout checks +0.321    0        +0.105    0                  main, parent net 0.288 ns at tt
37  twins beside, late groups, setup rule  GDS, layout checks +0.351    0        +0.114    0                  main, core_clk 0.499, 2.971 ns
37  compact, tree cells held               global route       not timed                    3                  met1, trims' channel east end
37  compact, twins beside their drivers    global route       not timed                    8                  met1, trims' channel east end
37  compact, twins far, feed repeaters     GDS, layout checks +0.356    0        +0.123    0                  core_clk 0.470, 3.322 ns
37  compact, side buffer beside the trunk  global route       not timed                    8                  estimate 3.443 ns, not kept
38  1.6 candidate, clean clone, main       GDS, SIGNOFF FAIL  +0.444    0        +0.092    0        0         gatesim race listed, 104.80 mW
38  same, compact (8500a0b)                GDS, SIGNOFF FAIL  +0.431    0        +0.116    0        0         105.68 mW over goal, listed
38  both again at f925248, items listed    GDS, SIGNOFF OPEN  +0.444    0        +0.092    0        0         open: gatesim; compact also goals
38  compact without twins, for power       global route       not timed                    1                  not kept
39  1.6 candidate, mended bench, main       GDS, SIGNOFF PASS  +0.444    0        +0.092    0        0         DEF as run 38, 104.80 mW
39  same, compact                           GDS, SIGNOFF OPEN  +0.431    0        +0.116    0        0         open: goals, 105.68 mW
=== ====================================== ================== ========= ======== ========= ======== ========= ==========================

Records: r01_sizing.rst, r02_placement.rst, r03_first_signoff.rst,
r04_route_congestion.rst, r05_second_signoff.rst, r06_clean_signoff.rst,
r07_sram_pin_slew.rst, r08_clock_tree.rst, r09_clock_clustering.rst,
r10_final_signoff.rst, r11_clock_gating.rst (runs 11 to 15),
r16_release_1_1.rst (runs 16 to 19), r20_eco_closure.rst (runs 20 to 25),
r26_compact_outline.rst (runs 26 to 32), r33_functional_change.rst (run 33),
r34_release_1_3.rst (run 34), r35_release_1_4.rst (run 35),
r36_release_1_5.rst (run 36), r37_release_1_6.rst (runs 37 and 38) and
r39_release_1_6_signoff.rst (run 39).
runs/signoff.csv holds the figures that the sign-off command recorded on its last
full runs (run 39 for aldan_scp and aldan_scp_compact, the same figures as run
38, and run 34 for aldan_scp_eco1). layout.png is the routed main layout of run 38
(which run 39 rebuilt byte for byte) and placement.png
the placed one, both from the flow's own picture steps, and aldan_scp_spares.png
shows its spare groups by unit (``make spare-picture``). The compact's pictures
carry its name. aldan_scp_eco1_layout.png shows change 1's cells on release 1.2's
die, made by release 1.3's commit. The congestion maps of both outlines come
from ``make congestion-map`` on run 38's layouts, and run 26's from the command
in its record.
