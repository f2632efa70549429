===========================================================================
Runs 26 to 30: the compact outline, and the ECO's undo steps at their cause
===========================================================================

Release 1.2 adds aldan_scp_compact, the netlist of release 1.1 on a core of
2566.80 by 1281.12 um (3.438 mm² of die), and fixes four faults of the stages
before the ECO in both outlines. Both are built by the same scripts, with the
settings of flow/config. All runs below are at 8 threads unless noted. Tries were
made in build folders of their own, with settings given on the make command line.

Run 26: the compact floorplan
=============================

``make CONFIGURATION=aldan_scp_compact place check-floorplan`` on 5f4c73e, after
the review rows D1 to D8. The floorplan check passed 77 of 77, with 59.41%
placed against 60 ± 2, a middle band of 363.16 um and every macro side with pins
at least 40.12 um from the core edge. The notch logic did not stay in the band.
Of its 32,100 um² of named cells, 18,700 um² sat over the trims and in the
notch line's north channel, next to the line's write pins (din0 at 115 to 296 um
from its west end, with port 0's address on its west side). After the tree and
repair, global routing overflowed at the mouth of that channel and in the 64 um
gap between the trim block and the notch line::

   [INFO GRT-9011] Tightest area (1380.0, 1269.6) (1407.6, 1297.2) um: 137% of what detailed routing can fill; 4.1% of the die is above 100%.
   global route: demand 360429 of 1801183 tracks, overflow 312, worst edge 3 over horizontally and 1 vertically

The congestion report names the load_slew chains that the repair hung between
the band and the cells over the trims (up to 38 gcells each), and the notch cache
and window nets. The placement picture is runs/aldan_scp_compact_placement.png.

The congestion map of this run, runs/aldan_scp_compact_run26_congestion.png, was
drawn later from a rebuild of 5f4c73e at 8 threads, which gave the same 312 tracks
of overflow on 230 gcells. It shows the placement density after the tree and
repair, with the overflowed gcells in red at the mouth of the notch line's north
channel and down the gap between the trims and the line::

   python3 scripts/congestion_map.py --def 6_repair.def --congestion-report reports/7_congestion.rpt \
     --lef ... --title "aldan_scp_compact, run 26, density 0.65" --output runs/aldan_scp_compact_run26_congestion.png
   report: 230 entries on 230 gcells, total overflow 312, worst gcell (1342.0, 1259.2) um overflow 3

The maps of the routed layouts, from ``make congestion-map`` with the router's
guides, count the wires that cross each gcell edge on met1 to met4 against that
edge's tracks (runs/aldan_scp_congestion.png, runs/aldan_scp_compact_congestion.png).
No gcell edge is over in either, as the router reported. The fullest are on met3 in
the equalizer, at 9 of 10 tracks in the main layout and 10 of 11 in the compact
one, and 1.02% of the compact's open gcells are over 0.8 against 0.36% of the
main's. The map takes the raw track count as capacity, without the router's
derating or the grid's straps, so it reads lower than the router's own figure
(118% of what detailed routing can fill at the compact's tightest area).

Attempts, each judged at global route after the tree and repair:

=============================================== ======== ==================================
Compact placement                               Overflow Tightest area
=============================================== ======== ==================================
density 0.65                                    312      137%, notch line's north channel
density 0.55                                    4        123%, gap beside the notch line
density 0.50                                    107      gap
density 0.55, notch line turned 180 degrees     12       (at 0.65: 183)
density 0.55, gap widened to 68 um              14       gap
density 0.55, met2 at full capacity             0        routed, ECO setup +0.232 ns
=============================================== ======== ==================================

The last of these was routed to the end as a try. Its ECO setup reading was
+0.232 ns against the +0.30 ns margin, and core_clk came to 0.481 ns of skew and
3.410 ns of insertion.

Run 27: the undo steps fixed at their cause
===========================================

Four faults, each of which the ECO stage of 1.1 undid (runs 20 to 25), were fixed
in the stage that made them:

* The hold repair after the tree put buffers between the SRAM pin stages and the
  address pins. The detail stage now holds both nets of each pin stage.
* A setup repair buffer of 6_repair (rebuffer62721 and four more) and one of the
  detail stage's slew buffers fed a PRBS count synchronizer and the next scan flop
  together. After the tree, the repair stage takes the detail stage's buffers off
  every Gray bus that the constraints bound (15 in this run), gives each source's
  scan connection a buf_1 of its own (95), and holds the 96 source nets out of
  later repair.
* The tree stage estimated the hand-hung gated groups with the fitted wire values,
  which read the long feeds and upper tree 0.14 to 0.33 ns slower than the routed
  wires. The groups are now balanced on wires from the extraction rules, the feeds
  are sized for the gates' clock-pin slew, and each group is held within the ECO's
  aim of its clock's latest sink.
* The lock-up latches were put midway between their chain neighbours, outside
  every lane region. The detailed placer pushed them off the west strip, and lane
  3's went 550 um east. The builder gave each latch a leaf of its own, and lane 1's
  came 0.08 ns ahead of its lane's other sinks. The latches now stand beside the
  flop that launches into them, in its region, and join that flop's leaf after the
  build.

With these the main layout overflowed global routing by 3 tracks in the
equalizer, at the edges (1711 to 1746, 593 to 628 um) that runs 09 and 17 had seen
one track over, with 13% average use. met2 now keeps its full capacity, as the
compact try above did, and both layouts routed with no detailed-routing
violation. The ECO stage's report lines on the main layout::

   PRBS count synchronizers: 0 first stages moved
   SRAM pin stages: 0 buffers between feed, stage and pin removed
   group round 1: latest sinks {core_clk 3.143} {lane_clk0 1.966} {lane_clk1 2.068} {lane_clk2 2.090} {lane_clk3 2.044} ns, 0 gated groups early

The same fixes on the compact outline at density 0.55 overflowed again, by 376
tracks at the notch line's north channel. Soft blockages over the two edge
channels alone moved the cells into the gap (GRT-0116, 209% at 1256, 428 um).
Blockages over the edge channels and over the gap beside both SRAMs (the setting
CHANNEL_BLOCKAGES) gave no overflow in either global route, with the tightest area
at 118% in the band. That is the compact configuration (run 28), the same layout at
6 and at 8 threads.

Run 28: both outlines routed
============================

``make final gds clock-trees`` of b8a28f6 for each configuration, ECO readings and
the project's own clock-tree script in func mode:

====================================== ================== ================== ==================
Figure                                 Run 25 (1.1)       Main, run 28       Compact, run 28
====================================== ================== ================== ==================
ECO setup, func ss                     +0.324 ns          +0.323 ns          +0.356 ns
ECO hold, ff                           +0.152 ns          +0.125 ns          +0.108 ns
PRBS first stages moved by the ECO     6                  0                  0
SRAM pin buffers removed by the ECO    4                  0                  0
Gated groups early, ECO round 1        5 (6 buffers)      0                  0
core_clk skew, insertion               0.467, 3.122 ns    0.485, 3.142 ns    0.354, 3.421 ns
Lane skew, worst                       0.445 ns (lane 1)  0.339 ns (lane 1)  0.338 ns (lane 2)
Lane insertion, latest                 2.336 ns           2.089 ns           2.131 ns
Placed utilization                     46.34%             46.34%             59.39%
Global route overflow                  0                  0                  0
Router violations after the ECO        0                  0                  0
====================================== ================== ================== ==================

Lane 1's earliest sink is now a capture register and its latest a gated
elastic entry, so the rest of its skew is the lane's own spread of registers. The
compact core_clk tree is 0.28 ns later than the main one, within the 3.5 ns limit
and 0.12 ns over the 3.3 ns aim. Its earliest sink is a trim SRAM's clock pin and
its latest a register of the register port, which spreads east of the band with
the equalizer as the plan says.

A sign-off run of the compact layout's layout and timing groups (``--only
slack,clocks,electrical,power,layout``) passed with setup +0.452 ns, hold
+0.091 ns and 102.35 mW (estimates, typical-only SRAM views). The routed picture is
runs/aldan_scp_compact_layout.png.

Run 29: release 1.2 from a clean clone
======================================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of 2515cfe, which
builds both configurations (80 minutes). aldan_scp_compact gave SIGNOFF PASS
with 30 checks, setup +0.452 ns, hold +0.091 ns and 102.35 mW, and its own steps
passed. aldan_scp failed on clocks alone::

   FAIL  clocks       24 of 27 items passed, 1070 s
           fail slew/func/tt_025C_1v80: 166.58 ps (at most 150), u_lane3.pair[17]$_DFF_PP0_/CLK; 7 of 5743 pins over

The seven pins are the loads of one clkbuf_16 leaf of core_clk, which the builder
put at the east end of its registers along the trims' central channel (777 to
1290 um). The ECO stage had already reported it among the clock buffers it could
not size further. A new ECO step moves such a leaf to the middle of its loads
(8730392). Given a second clkbuf_16 on the same input instead, or applied to a
buffer that drives other buffers, core_clk's latest sink came 0.13 to 0.20 ns
later, so the step takes leaves alone. On the rebuilt layout one leaf moved, and
the clock-tree script gave the figures of run 28 again. Sign-off's clocks and
slack groups on that layout (run 30) still failed, on seven pins of another leaf,
which the ECO's own reading at ss had not flagged::

   FAIL  clocks       24 of 27 items passed, 244 s
           fail slew/func/tt_025C_1v80: 160.2 ps (at most 150), u_lane2.line_word[6]$_DFF_P_/CLK; 7 of 5743 pins over

It was the same leaf, clkbuf_leaf_104 of core_clk, moved to the middle of its
loads, not another one. Read again on that layout with sign-off's parasitics, its
seven pins were at 159 to 161 ps at tt and 251 to 253 ps at ss, so the ECO's
reading at ss had flagged it, and the move had not been enough. Four of the seven
registers (u_lane2.line_word[3] to [6], 1158 to 1291 um) lay beside the parent's
twelve other leaves at 1292 to 1361 um, and the two lane 3 registers 500 um to the
west, 113 um above and below the channel. From the middle, the leaf still drove
about 800 um of wire.

Run 31: registers handed to a sibling leaf
==========================================

Before a slow leaf moves, each register that lies nearer a sibling leaf (another
buffer on the same parent net that clocks registers alone) than the middle of its
own leaf's loads now goes over to that sibling, and the test is repeated on what
the leaf keeps (70c3a8e). On the main layout the four line_word registers went to
clkbuf_leaf_105 and clkbuf_leaf_107, and the leaf moved to the middle of the three
registers it kept::

   u_lane2.line_word\[3\]$_DFF_P_/CLK: from clkbuf_leaf_104_core_clk_trunk_1 to the sibling leaf clkbuf_leaf_105_core_clk_trunk_1
   leaves at clkbuf_16 with pins over 0.2 ns: 1 moved to the middle of their loads
   after the leaf step: 1 clock buffers with pins over 0.2 ns

The buffer still listed drives clock gates, not registers, and is not a leaf. The
clock-tree script gave the figures of run 28 again (core_clk 0.485 ns of skew and
3.142 ns of insertion, lanes at most 0.339 ns). Sign-off's clocks and slack
groups (``--only clocks,slack``) passed::

   PASS  slack        66 of 66 items passed, 135 s
   PASS  clocks       27 of 27 items passed, 223 s
   slew/func/tt_025C_1v80: 136.86 ps (at most 150), u_lane3.pair[23]$_DFF_PP0_/CLK; 0 of 5743 pins over

Setup was +0.447 ns and hold +0.107 ns. The compact layout, rebuilt with the same
ECO, moved no leaf and gave the views of run 28 again, byte for byte. The main
views were rebuilt with ``make handoff-commit`` (db09bbf); the abstract is
unchanged, and the models are within 8.7 ps of the block's own timing.

Run 32: release 1.2 from a clean clone
======================================

``make signoff RECORD=--record THREADS=8`` in a fresh clone of db09bbf, which
builds both configurations from an empty build folder to GDS and hand-off views
(74 minutes). Both gave SIGNOFF PASS with 30 checks, and all ten own steps
passed::

   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS aldan_scp_compact: 30 passed; not applicable: frozen, levels, faults, record
   10 passed, 0 failed

The final DEF of each configuration was byte for byte that of run 31, so the
ECO's report lines were those quoted above. The main layout against release 1.1, and the compact one against
the main, from sign-off and the project's own scripts:

========================================== =============== =============== ===============
Figure                                     Run 25 (1.1)    Main, run 32    Compact, run 32
========================================== =============== =============== ===============
Setup, worst (func ss)                     +0.376 ns       +0.447 ns       +0.452 ns
Hold, worst (ff)                           +0.147 ns       +0.107 ns       +0.091 ns
Shift setup, ss                            +3.934 ns       +3.585 ns       +2.812 ns
Power, workload (estimate)                 102.37 mW       103.06 mW       102.35 mW
Static drop, worse rail (estimate)         0.91%           0.91%           0.99%
core_clk skew, insertion                   0.467, 3.122 ns 0.485, 3.142 ns 0.354, 3.421 ns
Lane skew worst, insertion latest          0.445, 2.336 ns 0.339, 2.089 ns 0.338, 2.131 ns
Port skew of core_clk, shift and capture   1.073 ns        0.768 ns        0.600 ns
Clock-pin slew at tt                       138.7 ps        136.9 ps        113.7 ps
Gray crossings, worst delay and spread     2.836, 0.379 ns 2.634, 0.155 ns 2.327, 0.412 ns
SRAM address pins at tt                    0.0307 ns       0.0318 ns       0.0320 ns
Placed cells (flow), sign-off's count      34,902, 57,636  34,900, 54,171  34,833, 56,869
Wire length                                2.488 m         2.457 m         2.473 m
Die area                                   4.422 mm²       4.422 mm²       3.438 mm²
========================================== =============== =============== ===============

The main layout keeps every margin and limit of 1.1. Its hold figure fell by
0.04 ns, and its shift setup by 0.35 ns, both far from their margins. The compact
layout needs 0.6% more wire than the main one on 78% of its area. Its core_clk
tree is later, as runs 28 and 31 show. runs/signoff.csv holds both configurations'
figures from this run.

``signoff run ... --release`` was then tried once on each layout in the same
clone, each with an output folder of its own (24 and 20 minutes)::

   SIGNOFF PASS aldan_scp: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS aldan_scp_compact: 32 passed; not applicable: frozen, levels

In both the three hand-off faults were refused by the view checks, the 23
figures were held to runs/signoff.csv, and the locked bench alone caught 28 of
the 30 mutants drawn.

The compact core_clk tree and the 3.3 ns aim
============================================

The compact core_clk tree meets the 3.5 ns limit with 3.421 ns but not the
3.3 ns aim. Its clock path to the latest register (u_regs.command_data[3]) at ss,
against the same register in the main layout:

========================================= ================== ==================
Stage                                     Main               Compact
========================================= ================== ==================
Pin to the root buffer                    0.047 ns, 11 fF    0.111 ns, 29 fF
Root buffer, wire to the trunk's top      0.325 ns           0.361 ns
Trunk's top buffer                        0.336 ns, 60 fF    0.520 ns, 231 fF
Builder's buffers above the gate          1 (0.382 ns)       2 (0.957 ns)
Gate delay buffer                         0.285 ns           0.377 ns
Gate feeds                                2 (0.720 ns)       1 (0.394 ns)
Clock gate and leaf                       0.892 ns           0.815 ns
Arrival at the clock pin                  3.032 ns           3.592 ns
========================================= ================== ==================

In the main layout the trunk's top buffer drives two of the builder's buffers
beside it. In the compact one the builder hung two clkbuf_8 branches 560 and
800 um to the west directly on the trunk's top buffer, and its output carries
231 fF at 0.361 ns of slew, which slows the next two levels as well. The root
buffer also stands 106 um west of the core_clk pin, since the coefficient SRAM
lies over the pin's column, so the top sees 29 fF at the pin.

Three changes to the builder were tried on the compact's placed database, each
judged by the tree stage's own estimate of the latest sink over its twelve
clustering bounds (3.740 ns for the released settings, which routed to 3.421 ns):

============================================ ==============================
Builder setting                              Latest sink, best bound (est.)
============================================ ==============================
released (-max_slew 0.2)                     3.740 ns (30:100)
-max_slew 0.15, bound 30:100 alone           5.216 ns
-distance_between_buffers 600, 400, 250 um   3.969, 4.690, 5.398 ns
-sink_buffer_max_cap_derate 0.3              3.740 ns, tree unchanged
============================================ ==============================

A tighter slew aim and a bound on the distance between buffers both added levels
across the whole tree, and the capacitance derate changed nothing. None was kept.
What would address the cause is a buffer of the trunk's own for the western
branches, placed by the tree stage as the trunk is, which is a change to the
tree stage and not a setting; it is left for a later release.
