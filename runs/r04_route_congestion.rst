==========================================
Run 04: global-route overflow at the lanes
==========================================

The first global routes of the full design ended with overflow, so no detailed
route was started. The congestion maps put the overflow at the lane corners, at
the east edge of the west strip, mostly on met1 and met2::

   [INFO GRT-9011] Tightest area (207.0, 262.2) (234.6, 289.8) um: 146% of what detailed routing can fill; 2.7% of the die is above 100%.
   global route: demand 478080 of 2627436 tracks, overflow 1102, worst edge 6 over horizontally and 3 vertically

Two causes were found by reading the placement there. The lane regions held only
lane-clocked cells, so the write-data logic and read multiplexers of each elastic
buffer were placed just outside the 190 um strip, with hundreds of wires crossing
its edge (in one corner about 1,750 gates and 632 slew buffers in 190 by 300 um).
The new buffers at the trims' write address pins then landed in the same 10 um
seam between the strip and the trim SRAMs.

Fixes, each judged at global route:

* a 40 um seam between the strip and the trim block (TRIM_SEAM), which also gives
  the SRAM pin buffers their own room,
* a cell joins a lane's region when all its loads lie in that region, or at least
  half its inputs come from it (about 3,500 cells).

=========================================== ============== =====================
Placement                                   Overflow       Tightest area
=========================================== ============== =====================
regions of lane-clocked cells, pin buffers  1,102          146% at lane 3
with a 30 um seam                           3              119% at lane 0
with a 40 um seam                           2              116% in the datapath
40 um seam and the wider lane regions       0              115% in the datapath
=========================================== ============== =====================

The seam moves the trim block 40 um east and costs nothing in utilization
(46.52% placed).
