=============================
Run 02: first placed database
=============================

The first placement on the designed floorplan (7 taps, scan flops swapped and
stitched) reported a worst setup slack of -1.599 ns at ss in func mode, with
ideal clocks and placement parasitics. The five worst paths all started at
``scan_in``: the functional constraints gave those ports the shift-mode input
delay of 12.0 ns, so the path into each chain's first scan input was timed
against the 12.5 ns clock. In func mode scan_en is held at 0 and the scan data
input is never captured. We now bound the scan ports in func mode by a 10 ns
maximum delay with no hold check, like the other asynchronous inputs, and time
them properly in shift mode.

Two placement settings were decided on the way, each from a trial placement:

* Global placement without timing repair. Letting the placer buffer and size
  added 14% of cell area and left 0.15 ns of slack; repairing after placement
  gave 0.56 ns at the same utilization. A density of 0.55 beat 0.45 and 0.70.
* Lane regions. Without them the lane write sides drifted out of the 200 um west
  strip, which lengthens the lane trees. Each lane's lane-clock cells are held to
  its quarter of the strip, and the DAC register and dac_fclk buffer to the east
  edge. This cost about 0.05 ns and 30% more wire length.

======================= ============ ============
Figure                  Before       After
======================= ============ ============
WNS, ss func (ns)       -1.599       +0.519
TNS, ss func (ns)       -8.879       0.000
Hold, ideal clocks (ns) -0.258       -0.249
Placed cells            37,998       37,998
Utilization             46.61%       46.61%
======================= ============ ============

Hold is not repaired before the clock tree, so the hold figure here only shows
where the lane inputs and DAC outputs stand. A trial global route had no
overflow, but its estimate put 1.8% of the die above capacity, worst (155%) at
the south-west corner of lane 3's trim SRAM, where the lane write side meets the
SRAM's write pins.
