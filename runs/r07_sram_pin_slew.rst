=========================================
Run 07: SRAM address and mask pin slew
=========================================

The SRAM views set a 0.04 ns max_transition on addr0, addr1 and wmask0, measured
from 10% to 90%. We judge the 120 switching pins at tt with our own script
(``make sram-slew`` on the placed DEF, ``make sram-slew-final`` on the routed DEF
with sign-off's tt parasitics). On run r06 the worst pin read 0.0416 ns and 9 pins
were over. The layout for this run was copied from a build of commit a5f296b and
redone from detailed placement, on 4 threads.

Starting point
==============

The routed a5f296b layout, with a buf_12 14 um outside the macro for each pin, on
the sign-off's tt parasitics of that build::

   sram pin slew: limit 0.040 ns (10-90%), 0.0300 ns in the cells' terms (20-80%)
   sram pin slew: worst 0.0412 ns (rise) at u_lane1.u_trim.u_ram/addr0[1], 0.0309 ns in the cells' terms, driver sram_pin_u_lane1_u_trim_u_ram_addr0_1_36549/X 0.0309 ns
   sram pin slew: 120 pins judged at tt, 8 over

   pin                                  edge    view ns   cells ns  driver ns
   u_lane1.u_trim.u_ram/addr0[1]        rise     0.0412     0.0309     0.0309
   u_lane0.u_trim.u_ram/addr1[4]        rise     0.0407     0.0305     0.0305
   u_lane1.u_trim.u_ram/addr1[7]        rise     0.0408     0.0306     0.0306

The same layout at placement read 0.0417 ns with 21 pins over.

The script's terms
==================

The timer gives a load pin's slew in the thresholds of the load's own library. On
the placed a5f296b layout the buffer at u_gain.u_table.u_ram/addr1[5] reads
0.031242 ns (20-80%) at its output and the pin reads 0.041656 ns, exactly 4/3 of
it. The script therefore compares the pin's figure with the view's 0.04 ns
directly, and its cells' column is that figure times 0.6/0.8. Limit, worst pin and
count are all in the view's terms.

To see the script fail, we swapped the 120 pin drivers of the first routed layout
of the third attempt (below) to
clkinv_1 in a copy of its DEF with a small odb script (``swapMaster`` on every
``sram_pin_*`` clkinv_8, then ``write_def``) and ran the script on the copy with
the flow's ss-rule parasitics::

   sram pin slew: worst 0.1198 ns (fall) at u_lane0.u_trim.u_ram/addr1[5], 0.0899 ns in the cells' terms, driver sram_pin_u_lane0_u_trim_u_ram_addr1_5_/Y 0.0899 ns
   sram pin slew: 120 pins judged at tt, 120 over

It exited with 1 and listed 240 edges. The unmodified DEF passed with the same
parasitics (worst 0.0288 ns, on a reading that still dropped some stub wires, as
told below).

Cause
=====

The slew at the pin is the driver's own edge. On the routed a5f296b layout every
pin's figure in the cells' terms equals the driver's output slew to 0.1 ps, so the
stub's resistance adds nothing. What counts is the load: the pin's 6.89 fF and a
stub of 1.1 to 4.4 fF at tt (median 2.1 fF). Into 9 to 11 fF a buf_12 gives 0.028
to 0.031 ns from its table, right at the 0.030 ns that the limit is in the cells'
terms. A stronger buffer does not help, since buf_16 and clkbuf_16 have a slower
edge of their own than buf_12 into such a small load. The earlier trials, flops
sized to _4 and a buf_4 feeding each buffer, sharpened the buffers' inputs from
0.16 to 0.04 ns, but a buf_12's output edge hardly depends on its input, so 7 to
10 pins stayed over.

Candidates
==========

``make sram-drivers`` (scripts/pin_driver_table.py) reads the cells' tt and ss
Liberty tables and gives each candidate's output transition into the bare pin and
into the pin with the longest stub of the a5f296b layout (11.24 fF). A single cell
gets a sharp input (0.01 ns, the tables' smallest). An inverter behind a bufinv_16
gets the bufinv_16's own edge into its input and 2 fF of wire, with 0.16 ns at the
bufinv_16. Each entry gives the cells' 20-80% figure and the view's 10-90% figure
(times 0.8/0.6), in ns.

========================== ================= ================= ================= =================
Driver                     tt, bare pin      tt, 11.24 fF      ss, bare pin      ss, 11.24 fF
========================== ================= ================= ================= =================
buf_12                     0.0258 / 0.0344   0.0305 / 0.0406   0.0424 / 0.0566   0.0496 / 0.0661
buf_16                     0.0294 / 0.0392   0.0337 / 0.0449   0.0458 / 0.0610   0.0521 / 0.0694
clkbuf_16                  0.0308 / 0.0411   0.0350 / 0.0466   0.0508 / 0.0677   0.0571 / 0.0762
bufinv_16                  0.0307 / 0.0409   0.0349 / 0.0465   0.0479 / 0.0638   0.0541 / 0.0721
inv_16                     0.0193 / 0.0257   0.0231 / 0.0308   0.0299 / 0.0399   0.0356 / 0.0475
clkinv_8                   0.0167 / 0.0223   0.0214 / 0.0285   0.0275 / 0.0366   0.0351 / 0.0468
clkinv_16                  0.0155 / 0.0206   0.0182 / 0.0242   0.0240 / 0.0321   0.0284 / 0.0379
bufinv_16, then clkinv_8   0.0189 / 0.0252   0.0229 / 0.0305   0.0294 / 0.0392   0.0363 / 0.0484
bufinv_16, then clkinv_16  0.0199 / 0.0265   0.0221 / 0.0295   0.0291 / 0.0389   0.0329 / 0.0439
========================== ================= ================= ================= =================

At tt no buffer meets the limit on the longest stub, and every inverter does. At
ss the only cell under 0.04 ns on that stub is a clkinv_16 with a 0.01 ns input
(0.0379 ns), which nothing in the kit can give it: its input is 37.8 fF, and the
strongest feed, a bufinv_16, brings it to 0.0389 ns on the bare pin and 0.0439 ns
on the longest stub. The earlier statement that no cell meets the limit at ss holds
for every buffer and for every inverter that can be driven, apart from the bare pin.

Attempts
========

=============================================== ================ ========= ==============================
Layout                                          Worst pin (tt)   Pins over Sign-off
=============================================== ================ ========= ==============================
r06, buf_12 14 um out                           0.0416 ns        9         PASS (r06)
a5f296b build, buf_12 14 um out                 0.0412 ns        8         FAIL, electrical (test_mode)
1: buffers' flops sized to _4                   over 0.040 ns    7 to 10   not recorded
2: a buf_4 feeding each buf_12                  over 0.040 ns    7 to 10   not recorded
earlier inverter pair, clkinv_8 last            0.0304 ns        0         FAIL, electrical (see below)
3: bufinv_16 and clkinv_8 at the halo's edge    0.0328 ns        0         FAIL, rebuilt and record
=============================================== ================ ========= ==============================

The third attempt changes the kind of the last stage. Each switching pin is driven
by a clkinv_8, whose edge is 0.023 ns into the bare pin at tt against a buf_12's
0.034 ns, placed 1 um outside the halo on the side that faces the pin. A bufinv_16
one cell further out feeds it, so the clkinv_8's input stays sharp whatever the
slew of the net behind it, and the pair keeps the pin's polarity. The bufinv_16
loads that net with 6.8 fF, less than a buf_12's 9.2 fF. Both cells keep their size
and place from detailed placement on, as the buffers did. The flow change is in
commit 90c3720, and a fix to its net names (below) in 3081d22.

At placement the worst pin read 0.0292 ns with none over. The first routed layout
read 0.0290 ns on the sign-off's tt parasitics, and sign-off's electrical and slack
groups passed on it. Reading those parasitics, however, gave 187 warnings that a
node such as ``sram_pin_u_lane3_u_trim_u_ram_addr1_0_:14`` named no pin. The new nets had
been named as the cells that drive them, so their nodes read as pins of those
cells, and those wires were dropped. The nets now have names of their own, and the
layout was redone from detailed placement. With every wire read, the worst pin
rose to 0.0328 ns, at u_lane0.u_trim.u_ram/addr1[3], whose stub is the longest
(7.15 fF of wire, 14.0 fF with the pin). ``make sram-slew-final`` gave::

   sram pin slew: limit 0.040 ns (10-90%), 0.0300 ns in the cells' terms (20-80%)
   sram pin slew: worst 0.0328 ns (rise) at u_lane0.u_trim.u_ram/addr1[3], 0.0246 ns in the cells' terms, driver sram_pin_u_lane0_u_trim_u_ram_addr1_3_/Y 0.0246 ns
   sram pin slew: 120 pins judged at tt, 0 over

The stubs of this layout are 1.2 to 7.2 fF at tt, median 1.6 fF.

Side effects
============

The earlier inverter pair failed sign-off on a test_mode net at 0.511 ns, or on an
SRAM output that drove 28.4 fF against its 27.6 fF. The a5f296b layout, with
buf_12s and no pin change at all, failed in the same way::

   FAIL  electrical   25 of 28 items passed, 986 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst u_lane3.u_clock_mux.u_mux/S 0.5294 ns (at most 0.5), load_slew39964/X 0.5293 ns (at most 0.5)

The net is test_mode's branch to the lane clock muxes' select pins, driven by a
clkbuf_1 that repair put in at placement. Every mode holds test_mode by case
analysis, so the timer sees no slew on its nets and no repair after placement
touches them, while sign-off judges them. Whether a layout passes is then a matter
of where the branch lands. The ECO stage now frees test_mode together with scan_en
for its slew checks and repair, and holds both again for setup. Run on the a5f296b
layout's routed database, its first round found 4 pins over 0.45 ns, sized the two
clkbuf_1 to clkbuf_2, and the lane 0 and lane 3 selects fell from 0.543 and 0.560
ns to 0.250 and 0.258 ns at ss on the flow's extraction. On the new layout the
first round finds 17 pins over 0.45 ns in place of 15.

No SRAM output came near its limit in this run. The worst was
u_gain.u_table.u_ram/dout1[2] at 20.5 fF against 27.56 fF. The new cells load only
the nets that fed the buffers, none of which an SRAM output drives (the feeds hang
on buffers and scan flops), so they cannot add load to an SRAM output except
through the placement around them. The earlier layout that read 28.4 fF is lost,
and its cause was not found.

Figures
=======

The a5f296b build is the one the new layout was copied from, with its own
sign-off run on 8 threads. The new layout is commit 3081d22 with the ECO change,
from ``make signoff-run THREADS=4`` and our own scripts on it.

==================================== ======================== ========================
Figure                               a5f296b build, buf_12    r07, bufinv_16 and clkinv_8
==================================== ======================== ========================
SRAM pin, tt, placed (own script)    0.0417 ns, 21 over       0.0292 ns, 0 over
SRAM pin, tt, routed (own script)    0.0412 ns, 8 over        0.0328 ns, 0 over
SRAM pin, ss, routed (sign-off)      not listed               0.0542 ns
test_mode branch, ss (sign-off)      0.5294 ns, 4 pins over   passed
SRAM output load, worst (sign-off)   18.8 fF                  20.5 fF, limit 27.56 fF
setup, hold slack (sign-off)         +0.454, +0.090 ns        +0.252, +0.089 ns
cell area (sign-off record)          562,478 um2              582,034 um2
placed cells, detailed placement     37,688                   37,803
core_clk insertion (own script)      3.758 ns, fail           3.568 ns, fail
sign-off verdict                     FAIL: electrical,        FAIL: rebuilt, record
                                     rebuilt, record
==================================== ======================== ========================

The sign-off of the new layout ended::

   FAIL  rebuilt      0 of 4 items passed, 1 s
   PASS  electrical   28 of 28 items passed, 2087 s
   PASS  slack        66 of 66 items passed, 2088 s
   FAIL  record       18 of 23 items passed, 0 s
           fail cell_area_um2: 5.8203e+05, recorded as 5.5876e+05 (within 1.12e+04)
           fail excepted_endpoints: 9302, recorded as 4972 (within 0.02)
           fail exceptions: 36, recorded as 28 (within 0.02)
           fail timed_endpoints: 41761, recorded as 27780 (within 556)
           fail wire_length_um: 2.7226e+06, recorded as 2.6186e+06 (within 5.24e+04)
   SIGNOFF FAIL aldan_scp (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, levels, faults

The committed views and the recorded figures are those of run r06, and the
a5f296b build fails the same two groups on every item above but the cell area.
The cell area is new. The pair adds 3,140 um2 at placement, but the setup repair
after the clock trees took another course on the changed placement. On the a5f296b
trees it removed 7,175 buffers, inserted 15,634 and ended at +0.449 ns. On the new
trees it only resized cells (+4.8% area) and ended at +0.222 ns. The a5f296b trees
repaired again on 4 threads gave the same figures as on 8, so the thread count is
not the cause.

What is kept, and what was not run
==================================

The bufinv_16 and clkinv_8 pair (commits 90c3720 and 3081d22) and the ECO
stage's repair of test_mode's nets (commit d5c1387) are kept on this branch. The
pins now meet the view's limit at tt, and the row for them has left the pending
list. The sign-off does not give SIGNOFF PASS. Its two failing groups fail on the
a5f296b build as well, and they need the views rebuilt and the figures recorded
from the layout that is merged. The cell area item of the record should be judged
then, and if the setup repair's course stays as in this run, the pair needs a
layout whose repair takes the a5f296b course.

Not run on the new layout: the scan shift simulation, the four-state reset check,
the notch history run and ``make handoff``'s own checks. The clock-tree script fails
on core_clk's insertion (3.568 ns against 3.5 ns), as it does on the a5f296b build
(3.758 ns). The Gray-crossing and utilization scripts pass (placed 46.70%). The ECO
change was checked on the a5f296b database with our own timing only (the lane 0
and lane 3 selects above), not by a sign-off run. At ss the pins stay over the
view's limit (0.0542 ns) and are held to the constraints' limit there, and every
SRAM figure rests on the typical-only views, so the tt figures are estimates.
