=========================
Aldan-SCP integration
=========================

Aldan-SCP comes to the chip as one hardened block, ``aldan_scp``. It is a flat
sky130hd layout of 36,218 placed cells by the flow's count (56,478 by the
sign-off command's, run 38) and seven SRAM macros, routed on met1 to met4, with its
own grid inside a met4 and met5 ring. The chip places it as a macro and joins it on
all four edges. Its function, clocks and budgets are set out in the plan
(*Aldan-SCP block plan*), and its ports and registers in the interface
specification (*Aldan-SCP interface*).

The views in views/ are those of the release 1.6 candidate's layouts. Its
RTL takes the lane reset into core_clk through a synchronizer and ends the elastic
buffer's held overflow at an aligned turn start, and both outlines have new clock
trees. The pins, outline and grid are still those of release 1.2. The tables of
this document that a build prints come from run 38 (``make signoff`` of commit
de88a94 in a fresh clone; the compact outline at 8500a0b), and run 39 (``make
signoff`` of c5ca6ac in fresh clones) rebuilt both layouts byte for byte. ``make
integration-figures`` prints each of them in the form used here, together with
the files it was read from. Sign-off figures come from the sign-off command's
report of run 38. Run 39 gave the same figures and SIGNOFF PASS with 30 checks
for aldan_scp. The same netlist also comes on a smaller outline,
aldan_scp_compact, described at the end.

Views
=====

``make handoff`` builds the views into ``build/handoff`` from the final layout, in
about five minutes, and checks them. ``make handoff-commit``
copies the abstract and the three timing models into ``views/``, where they are
committed. The sign-off configuration holds those copies equal to the ones just
built, so they are never edited by hand. The GDS, netlists, parasitics and
constraints are built, never committed.

=================== ================================== ==============================================
View                File                               Made from
=================== ================================== ==============================================
Layout              ``aldan_scp.gds``                  the flow's GDS, with the cells' and SRAMs' own
                                                       layouts and the pin shapes on the drawing
                                                       datatype as well
Abstract            ``aldan_scp.lef``                  the layout tool's abstract, with obstructions
                                                       written anew (see below)
Timing models       ``aldan_scp_<corner>.lib``         ``write_timing_model``, one corner a session,
                                                       func mode
Netlist             ``aldan_scp.v``                    ``write_verilog`` without tap and fill cells
Netlist, supplies   ``aldan_scp_pg.v``                 ``write_verilog -include_pwr_gnd``, every cell
Parasitics          ``aldan_scp_<corner>.spef``        the flow's extraction at ss (max rules) and ff
                                                       (min rules), and one with the kit's nominal
                                                       rules for tt
Constraints         ``aldan_scp_<mode>.sdc``           func, shift and capture as timing reads them on
                                                       the layout (``write_sdc``)
=================== ================================== ==============================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The constraint files
are written out by the timing tool from the block's own constraints, so that the
budgets referred to the mean clock arrival name the register pin they are counted
from and no longer need the sign-off installation that the source files call. The
SPEF files name the nets of the netlist, and a top reads them with
``read_spef -path`` and the block's instance name.

``make handoff`` ends with these checks, and ``make handoff-faults`` shows each one
refusing a damaged copy of its view (a pin moved by 0.1 um, the label of dac_fclk
removed, 50 ps added to one setup arc). The same three faults are listed for the
release run of the sign-off command.

============ ========================================================== ===================
Check        Compares                                                   Tolerance
============ ========================================================== ===================
files        every view present and not empty, the same ports in both   exact
             netlists, the abstract and the models, supplies in each
abstract     size, and each pin's name, direction, layer, edge and      0.005 um
             rectangle against the final DEF, the supplies on met5 and
             the obstructions described below
layout       top cell name, a label of every port on its layer's label  0.005 um
             datatype at the DEF position with pin and drawing shapes
             under it, and each SRAM master placed and not empty
model        setup and hold of every clocked input, clock-to-output of  5 ps or 1%, the
             dac_data and dac_fclk, and the insertion delays, against a larger
             timing session of its own on the same DEF, parasitics and
             constraints
============ ========================================================== ===================

Outline and pins
================

The outline is 2955.96 by 1496.00 um, with its origin at the lower-left corner.
Every signal pin touches the outline. The centres below are along the edge.

=============== ===== ===== ==== =========== ====================
Group           Edge  Layer Pins Size (um)   Centres (um)
=============== ===== ===== ==== =========== ====================
lane 0          west  met3  28   0.80 x 0.30 y 1271.94 to 1345.38
lane 1          west  met3  28   0.80 x 0.30 y 897.94 to 971.38
lane 2          west  met3  28   0.80 x 0.30 y 523.94 to 597.38
lane 3          west  met3  28   0.80 x 0.30 y 149.94 to 223.38
DAC             east  met3  29   0.80 x 0.30 y 709.58 to 785.74
register port   north met2  77   0.14 x 0.49 x 2182.93 to 2322.77
rev_sync        north met2  1    0.14 x 0.49 x 2181.09 to 2181.09
clock and reset south met2  2    0.14 x 0.49 x 1438.65 to 1477.75
test            south met2  18   0.14 x 0.49 x 1440.49 to 1511.33
=============== ===== ===== ==== =========== ====================

========= ===== ================= ====================
Clock pin Layer Centre (um)       Capacitance, ss (fF)
========= ===== ================= ====================
core_clk  met2  (1477.75, 0.24)   15.8
lane_clk0 met3  (0.40, 1312.74)   13.1
lane_clk1 met3  (0.40, 938.74)    10.3
lane_clk2 met3  (0.40, 564.74)    10.8
lane_clk3 met3  (0.40, 190.74)    10.3
dac_fclk  met3  (2955.56, 747.66) output
========= ===== ================= ====================

The other inputs load the top as follows in the ss model. The lane data inputs are
the heaviest, mostly through the wire from the pin to the port buffer. In the
test group scan_en stands out (11.4 fF), and test_mode and the scan inputs are
lighter.

=============== ==== ============
Group           Pins Capacitance
=============== ==== ============
lane 0          27   24.7 to 49.2
lane 1          27   7.3 to 43.5
lane 2          27   17.8 to 42.5
lane 3          27   7.3 to 50.0
register port   44   3.8 to 15.2
rev_sync        1    5.3 to 5.3
clock and reset 1    11.5 to 11.5
test            10   4.5 to 11.4
=============== ==== ============

Supplies and the ring
=====================

The supply pins are the north and south sides of the met5 ring, each 5 um wide.
vssd1 is the outer ring and vccd1 the inner one. The block's static drop is counted
with the grid fed at these pins.

===== ====== ===== ================== ========== ================
Pin   Use    Layer Centre line y (um) Width (um) Extent x (um)
===== ====== ===== ================== ========== ================
vccd1 power  met5  1481.46            5.00       12.78 to 2943.18
vccd1 power  met5  14.54              5.00       12.78 to 2943.18
vssd1 ground met5  1488.46            5.00       5.78 to 2950.18
vssd1 ground met5  7.54               5.00       5.78 to 2950.18
===== ====== ===== ================== ========== ================

The abstract obstructs li1, met1 and met4 over the whole outline. On met2 and met3
it leaves each pin open with a border of the layer's minimum spacing (0.14 um on
met2, 0.3 um on met3), so that a top wire can land on the pin from outside the
outline. Only the pin's own wire lies inside that border, because the block's DRC
keeps every other shape a spacing away. On met5 the abstract leaves open the supply
pins and the strips that lead from a pin straight to the outline without passing
another block shape. These are the ends of each ring side, out to the west and east
edges, and the strips between the outer vssd1 sides and the north and south edges.
The top therefore joins vccd1 end-on from the west or east edge, on the ring side's
own centre line, and vssd1 from those ends or from outside the north and south
edges. The top routes nothing across the block.

Clocks
======

core_clk reaches everything but the lane write sides, and each lane_clkN its own
lane's capture and elastic-buffer write side. dac_fclk is core_clk through one
buffer at the east edge, not inverted. The lane clocks are asynchronous to core_clk
and to each other.

The chip must balance its own clock tree against these insertion delays, from an
edge at the block's pin to the clock pins of the flops, latches and SRAMs. They are
the models' own clock tree figures, without the 5% derate.

========= ===== ============ ============ ============
Clock     Sinks ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
========= ===== ============ ============ ============
core_clk  4639  2.37 to 2.87 1.33 to 1.59 0.89 to 1.06
lane_clk0 313   1.74 to 1.88 0.91 to 1.01 0.60 to 0.68
lane_clk1 313   1.65 to 1.84 0.90 to 0.97 0.60 to 0.64
lane_clk2 313   1.60 to 1.82 0.87 to 0.96 0.58 to 0.64
lane_clk3 313   1.74 to 1.91 0.91 to 1.04 0.60 to 0.70
dac_fclk  port  3.28         1.83         1.23
========= ===== ============ ============ ============

With the block's 5% early and late derate the extremes widen as follows. The
clock-tree script of run 38, which also counts the buf_4 that the constraints put
on the port (0.10 ns at ss), gives 2.971 ns for core_clk's latest sink (an SRAM
clock pin) against the 3.5 ns target, and a skew of 0.499 ns against the
specification's 0.6 ns.

========= ===== ============ ============ ============
Clock     Sinks ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
========= ===== ============ ============ ============
core_clk  4639  2.25 to 3.01 1.26 to 1.67 0.85 to 1.12
lane_clk0 313   1.66 to 1.97 0.87 to 1.06 0.57 to 0.72
lane_clk1 313   1.56 to 1.93 0.85 to 1.02 0.57 to 0.67
lane_clk2 313   1.52 to 1.91 0.83 to 1.01 0.56 to 0.67
lane_clk3 313   1.65 to 2.00 0.86 to 1.09 0.57 to 0.73
dac_fclk  port  3.12 to 3.44 1.74 to 1.92 1.17 to 1.29
========= ===== ============ ============ ============

The core_clk tree is built with twelve sink clustering bounds, and the flow keeps
the shallowest of these trees and, among those, the one whose latest register or
SRAM clock pin is earliest. The builder's depth moves with small changes of
placement (by 0.56 ns in one case, *Run 09: core_clk insertion on the notch RTL*),
so the chip must take the figures of the layout that it receives.

Three things follow for the chip. The lane receivers send each lane's clock with its
data, so the lane budgets hold at the block's pins whatever the chip's own tree
does, as long as the chip routes each lane's clock and data with matched delay.
rev_sync is counted from core_clk at the block's registers, so the timing system
must launch it from a copy of core_clk that is delayed as much as the block's tree,
or the hold figure below is missed. dac_fclk leaves the block together with
dac_data, and the chip must route the two to the DAC with matched delay.

In shift and capture the lane trees hang on core_clk through a branch of three
clock buffer stages along the west edge and the lane clock muxes, so the lane
registers then see core_clk later than the core side does. The clock-tree script
of run 38 gives these arrivals at ss_100C_1v60, without derate.

================= ===== ============ =========
Part of core_clk  Sinks Arrival (ns) Skew (ns)
================= ===== ============ =========
core side         4639  2.47 to 2.97 0.499
lane 0            313   3.58 to 3.71 0.131
lane 1            313   3.50 to 3.69 0.190
lane 2            313   3.45 to 3.66 0.216
lane 3            313   3.59 to 3.75 0.169
every sink        5891  2.47 to 3.75 1.282
================= ===== ============ =========

The block is timed with this tree in both modes, so the tester only has to deliver
core_clk at the pin.

Timing at the boundary
======================

Budgets by mode
---------------

The budgets come from the block's constraints of each mode and from the sign-off
configuration. Every input is taken as driven by sky130_fd_sc_hd__buf_4 and every
output as driving 20 fF. Clocks have 0.4 ns setup and 0.05 ns hold uncertainty and
a 5% early and late derate, the SRAMs 10%.

=========================== ============================== ================================ ================================
Ports                       func (12.5 ns, every clock)    shift (40 ns, core_clk only)     capture (40 ns, core_clk only)
=========================== ============================== ================================ ================================
lane_dataN, lane_validN,    0.5 min, 5.0 max, lane_clkN at 0.5 min, 5.0 max, core_clk at    as shift
lane_markerN                the pin                        the mean register arrival
rev_sync                    0 min, 6.0 max, core_clk at    as func                          as func
                            the mean register arrival
dac_data                    5.0 max, 1.0 hold, dac_fclk    as func                          as func
                            at its pin
reg_req, reg_write,         10 ns max delay, no hold check as func                          as func
reg_addr, reg_wdata
reg_ack, reg_rdata          10 ns max delay from the flop, as func                          as func
                            no hold check
core_rst_n, lane_rst_nN     10 ns max delay, no hold check as func                          as func
scan_in                     10 ns max delay, no hold check 1.0 min, 12.0 max, core_clk at   as shift
                                                           the mean register arrival
scan_out                    10 ns max delay from the flop, 12.0 max, 1.0 hold, core_clk at  as shift
                            no hold check                  the mean register arrival
scan_en                     held 0                         held 1                           1.0 min, 12.0 max, core_clk at
                                                                                             the mean register arrival
test_mode                   held 0                         held 1                           held 1
=========================== ============================== ================================ ================================

The register pins that stand for the mean arrival of core_clk are named in the
written constraint files. In run 38's layout they are
``u_lane1.u_elastic.read_pair[20]$_DFF_PP0_/CLK`` in func mode and
``u_eq.staged[114]$_DFF_P_/CLK`` in shift and capture mode, and a top
prefixes them with the block's instance name.

Reading the timing models
-------------------------

Each model holds setup and hold checks from every clocked input to its clock,
referred to the clock's edge at the block's pin. They carry the block's 5% derate
but not its clock uncertainty, which the top applies as its own. Clock-to-output
arcs run from core_clk to each dac_data bit (rising_edge) and from core_clk to
dac_fclk (combinational), and the clock pins carry their minimum and maximum clock
tree paths. A top therefore times the DAC port by creating a clock on the block's
dac_fclk pin, generated from core_clk with a division of 1, and checking dac_data
against it at the DAC. The output arcs and the clock tree paths come out of the
model writer without the derate, so the top must put a cell delay derate of 0.95
early and 1.05 late on the block's instance, and no check derate, because the setup
and hold arcs already carry theirs. The model has no common clock path to credit, so
the DAC check at the top is then pessimistic by the derate of the tree that dac_data
and dac_fclk share. The checks of ``make handoff`` compare exactly these readings
with the block's own timing, and in run 38 found the models within 8.4 ps
everywhere.

The worst setup and hold times at the pins, in ns and without the uncertainty, are
these. A negative setup time means the data may arrive after the clock edge at the
pin, and a negative hold time that it may change before it. The inputs of lanes
0 and 3 carry the most delay from the hold repair of shift mode, where the lane
registers take core_clk later than the mean arrival that the budget counts from,
so their setup times are the largest and their hold times are negative.

======== ============ ============ ============
Inputs   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
======== ============ ============ ============
lane 0   2.10 / -0.79 0.91 / -0.37 0.56 / -0.26
lane 1   2.02 / 0.19  0.88 / 0.16  0.53 / 0.11
lane 2   1.99 / 0.14  0.86 / 0.13  0.53 / 0.09
lane 3   2.10 / -0.80 0.99 / -0.40 0.65 / -0.26
rev_sync -0.67 / 1.44 -0.43 / 0.80 -0.33 / 0.55
======== ============ ============ ============

At the DAC pins, dac_fclk and dac_data arrive as follows after core_clk at its pin,
derated, with the slack against the 5.0 ns and 1.0 ns budget counted without
common-path credit.

============ ============ ============ =========== ==========
Corner       dac_fclk     dac_data     Setup slack Hold slack
============ ============ ============ =========== ==========
ss_100C_1v60 3.12 to 3.44 8.04 to 9.95 +0.26       +3.55
tt_025C_1v80 1.74 to 1.92 4.32 to 5.11 +3.73       +1.34
ff_n40C_1v95 1.17 to 1.29 2.87 to 3.43 +4.84       +0.53
============ ============ ============ =========== ==========

The setup slack at ss is 0.26 ns smaller than in release 1.1 (+0.52 ns), because
the latest dac_data bit reaches its pin 0.12 ns later and dac_fclk's earliest edge
0.13 ns sooner. The sign-off command's timing of the same budget, which credits
the common clock path, passes.

Asynchronous ports
------------------

The register port, the resets and the scan ports in func mode have no clocked
budget, only a bound on delay. A model cannot carry such a bound. The writer gives
these ports setup arcs against core_clk or a lane clock, and their outputs
rising_edge arcs from the core_clk pin that count the tree's insertion delay. The
block's own constraints use none of these arcs, and neither should the top. It
sets the bounds as the block's constraints do, and keeps its own part of each path
within what is left of the 10 ns.

================================================= ============ ============ ============
Ports                                             ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
================================================= ============ ============ ============
register port inputs to their first flop          2.04         1.04         0.64
reg_ack and reg_rdata from their flop's clock pin 2.36         1.22         0.79
resets to their synchronizers                     3.74         2.02         1.32
scan_in in func mode                              2.74         1.46         0.94
scan_out in func mode                             6.57         3.44         2.27
================================================= ============ ============ ============

reg_rdata changes a core cycle (12.5 ns) or more before reg_ack rises. At the pins
the data is therefore valid at least 9.6 ns before the acknowledge at ss, which is
12.5 ns less the 2.36 ns of reg_rdata and the 0.50 ns of core_clk skew, with no
delay counted for reg_ack. The chip's wiring to the host may skew the two by less
than that. The host must hold reg_write, reg_addr and reg_wdata stable from before
it raises reg_req, as the interface specification requires.

Latency
=======

The latency from the core_clk edge on which a lane source launches a pair to the
core_clk edge on which dac_data shows it is 22 core cycles at minimum trim, against
the limit of 24. It was the same on every lane word of the bench's latency and
resets runs, so the spread over resets and lane phases is 0 cycles. Counted from the
first core_clk edge at or after the lane_clk edge that presents the pair at the pin,
it is 20 to 22 cycles, depending on the lane phase within the receive window. These
figures come from the bench check of the sign-off command in run 38 (19 of 19
items passed, the twelve bench runs among them). A trim of T samples adds T
samples.

Gray crossings
==============

Every Gray pointer and count crosses between a lane clock and core_clk through a
two-flop synchronizer on each bit, and the PRBS count has a third register after
it on the core side. The delay runs from the launching register's clock pin to
the first stage, and the spread adds each launching register's own clock arrival.
The limits are 10 ns and 1.0 ns. The figures are those of ``make gray-crossings``
in run 38, at ss in func mode.

======= ============= ==== ========= ====== ======
Lane    Bus           Bits Max delay Spread Result
======= ============= ==== ========= ====== ======
u_lane0 write pointer 4    0.801     0.043  PASS
u_lane0 read pointer  4    2.444     0.104  PASS
u_lane0 PRBS count    16   0.873     0.114  PASS
u_lane1 write pointer 4    0.873     0.101  PASS
u_lane1 read pointer  4    2.976     0.187  PASS
u_lane1 PRBS count    16   0.881     0.118  PASS
u_lane2 write pointer 4    0.813     0.060  PASS
u_lane2 read pointer  4    2.444     0.170  PASS
u_lane2 PRBS count    16   0.868     0.127  PASS
u_lane3 write pointer 4    0.851     0.072  PASS
u_lane3 read pointer  4    2.825     0.582  PASS
u_lane3 PRBS count    16   0.858     0.129  PASS
======= ============= ==== ========= ====== ======

Power and IR drop
=================

The power estimate is 104.80 mW at tt_025C_1v80 (sign-off power, run 38; 103.06 mW
in run 32, 102.37 mW in run 25 and 114.9 mW in run 10, before the clock gates). Its
workload is the bench's workload case from 22.46 to 78.98 us of simulated time, in
which all four lanes carry a beam signal with noise at their own delays, the trims
line them up, and the notch, delay tracker, LMS trim and gain schedule all run. The
static drop is 16.9 mV, 0.94% of 1.80 V, on the worse rail, vccd1 (sign-off ir,
run 38), with each SRAM counted at 5 mW. The drops of the block and of the chip
add, and the chip's budget is 3% per rail, so the chip's grid may drop at most
2.06% (37.1 mV) from its supply to the block's pins.

Scan and test mode
==================

=========== ========= ======= ====================================================
Mode        test_mode scan_en Use
=========== ========= ======= ====================================================
func        0         0       normal operation
shift       1         1       scan shift, core_clk at 25 MHz
capture     1         0       capture pulses, core_clk at 25 MHz
=========== ========= ======= ====================================================

There are eight chains of 734 or 735 flops, from scan_in[0] to scan_out[0] up to
scan_in[7] to scan_out[7]. A flush takes 735 shift cycles, and the scan shift
simulation of run 38 (``make scan-sim-final`` on the routed netlist of each
outline) shifted 1,534 cycles through every chain without a wrong bit. With
test_mode set, core_clk clocks every flop through the lane clock muxes, so the
lane clocks are not needed, and the port resets pass around their reset
synchronizers. A lane reset still clears its lane's core side through its
two-flop synchronizer, on the third core_clk edge after lane_rst_nN falls. The
tester must hold the resets still while the chains shift and around a capture
pulse. test_mode is static within a mode. scan_en falls ahead of a capture pulse
and rises after it, so the capture constraints leave it free and time it to every
scan flop and clock gate with the scan_in budget.

The sign-off command times all three modes, capture on its own constraints, and
gave these slacks in run 38 (ns).

============== ============ ============ ============
Mode and check ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
============== ============ ============ ============
func setup     +0.444       +1.266       +1.557
func hold      +0.356       +0.186       +0.092
shift setup    +3.639       +6.504       +7.712
shift hold     +0.495       +0.186       +0.092
capture setup  +3.639       +6.504       +7.712
capture hold   +0.495       +0.186       +0.092
============== ============ ============ ============

Shift and capture give the same worst slacks. The sign-off's port skew on core_clk
at ss is 0.871 ns in shift, from lane 3's capture_pair[15] at 3.862 ns to the mean
arrival of 2.991 ns. In capture, where scan_en is timed to every register, it is
0.896 ns, from the first stage of lane 3's lane-side reset synchronizer at
3.887 ns. Both are within the specification's 1.2 ns. The timing models cover
func mode only. A top times shift and capture with the netlist, the parasitics and
the written constraints of that mode.

Rules for the host
==================

These rules come from the interface specification and the plan. A host that keeps
them gets a defined output for every sequence of writes.

=============================================== ==============================================
Rule                                            Why
=============================================== ==============================================
Hold reg_write, reg_addr and reg_wdata stable   the block takes the command only once the
while reg_req is high, raise reg_req again only synchronized request is seen, and a transfer
after reg_ack is low, and wait for reg_ack      takes 3 to 24 core cycles
Keep core_rst_n and lane_rst_nN low for at      every synchronizer and handshake must see
least 50 ns                                     three clock edges
Send rev_sync as a single core cycle pulse,     the lanes align and turn starts are counted
at least 64 cycles apart                        on it
Change PRBS_CONTROL and LANE_TRIM only while    both are static controls, taken without a
the lane is disabled in CONTROL                 handshake
Keep NOTCH_DELAY plus the tracker's offset      a request outside is held to that range,
within 64.0 to 1020 + 63/64 samples             without wrap, because the line holds 1,024
                                                samples
Make large NOTCH_DELAY changes with the notch   with the notch enabled, a change that the
disabled over a turn start, or as a series of   read lead cannot cover restarts the line's
changes that the lead can cover                 read, passes 8 pairs without suppression
                                                (vi = 0) and sets STATUS.notch_restart
Clear STATUS.notch_restart (STATUS_CLEAR bit    the bit is sticky
18) before a change that is to be watched
=============================================== ==============================================

A lane reset clears the lane's write side at once, and its core side on core_clk
edges through a two-flop synchronizer (the interface specification, section Lane
resets and bring-up). Counting the first core_clk edge that finds lane_rst_nN low
as edge 1, the lane sends zeros to the combiner and STATUS.released N reads 0 from
edge 3 on. Counting the first edge that finds it high again as edge 1, the core
side runs again from edge 3. An edge that meets the change of lane_rst_nN too
closely may take it one edge later.

A new NOTCH_DELAY or tracker offset applies exactly from the next turn start. For
a NOTCH_DELAY write, that is the first turn start whose rev_sync is launched on or
after the edge that raises reg_ack, and one whose rev_sync comes earlier may use it
or not. The line has one read port, and the read runs ahead of the interpolator by a lead L of
0 to 5 words, which NOTCH_DELAY_APPLIED gives in bits 18:16 beside the applied
delay in 15:0. With c the word offset of the integer delay N (c = ceil(N / 2)), a
turn start with the notch enabled and the line filled can take c to c' without a
break as long as c - L <= c' <= c + 6 - L, and the lead becomes
min(5, L + c' - c). A shorter delay therefore uses up the lead and a longer one
wins it back.

Every other turn start restarts the read at a lead of 5. That is a change outside
the range, or any turn start with the notch disabled or its line not yet filled.
The first 8 pairs of that turn (the turn-start pair and the 7 after it) then get
vi = 0 whatever the notch's enable does during them, so y = x for those pairs. A
restart with the notch enabled sets STATUS.notch_restart, which stays set until a
1 is written to bit 18 of STATUS_CLEAR.

For example, from a reset (N = 1000, c = 500, L = 5) a change of -10 samples is
exact and leaves N = 990, c = 495 and L = 0. A further -3 samples (N = 987,
c = 494) lies outside, so the read restarts, the turn's first 8 pairs pass with
vi = 0, notch_restart is set, and L is 5 again. Once a written delay has been
applied with L = 5, the tracker's own moves stay inside the range as long as the
written delay and the tracker's limit stay the same. A smaller limit written while
the offset is larger moves the offset at once and can restart the read.

Estimates and what is unchecked
===============================

The SRAMs have a typical Liberty view only, which the block derates by 10% at every
corner. The sign-off slack of every path through an SRAM, the power and the static
drop are therefore estimates. The models' port figures reach no SRAM pin, but the
clock trees load the SRAM clock pins with the typical view's capacitance, so the
insertion delays rest on it too.

The SRAM views are characterized for input slews from 0.00125 to 0.04 ns, and
their setup, hold and clock-to-output tables are flat across that range. The
address pins stay inside it (0.0334 ns at worst at tt in run 38, 0.0318 ns in
run 32). ``make sram-slew-final`` reports every input pin class of every SRAM. In
run 38 it read the clock pins at up to 0.035 ns at tt, inside the range, but the
data inputs at 0.192 ns and the chip selects at 0.111 ns, so for those the timer
takes the view's figures well outside the slews they were characterized for. The
SRAM input and output timing is an estimate on that count as well.

Some things are not checked by ``make handoff``. The models are compared with the
block at zero input slew and at the constraints' 20 fF load only, and their slew
and load tables are taken as the writer gives them. The bounds of the asynchronous
ports are not in the models at all. No chip-level DRC or LVS has been run with the
abstract or the GDS, and the tt parasitics come from our own extraction with the
kit's nominal rules, which sign-off does not read. The sign-off command's check of
the committed views against the built ones passed in runs 25 and 39. Its release run,
which plants the three view faults, was tried on the layouts of runs 10, 19, 24 and
25 (the last two identical) and on run 39's layout, and gave SIGNOFF PASS with 32
checks passed each time, each fault refused by the view checks.

Compact outline
===============

``aldan_scp_compact`` is the same netlist on a smaller outline, for a chip with
less room. It is built by the same flow with its own settings
(``make CONFIGURATION=aldan_scp_compact``), and its views are
``views/aldan_scp_compact.lef`` and ``views/aldan_scp_compact_<corner>.lib``. The
cell in both is still named ``aldan_scp``, so a chip takes one of the two
outlines, never both. Everything above holds for it except the figures in this
section, which come from the same run 38 (the compact outline at 8500a0b) and were
printed by ``make integration-figures CONFIGURATION=aldan_scp_compact``. Its
sign-off verdict in run 39 was SIGNOFF OPEN with 29 checks passed, because its
power of 105.68 mW (an estimate) is over the 105 mW goal, so it is not signed off.

The outline is 2606.36 by 1319.20 um (3.438 mm²), with the core at 19.78 um from
the west and east edges and 19.04 um from the north and south ones. The pin groups
keep their edges, layers, order and pin pitch, and are placed anew along the
shorter edges.

=============== ===== ===== ==== =========== ====================
Group           Edge  Layer Pins Size (um)   Centres (um)
=============== ===== ===== ==== =========== ====================
lane 0          west  met3  28   0.80 x 0.30 y 1117.58 to 1191.02
lane 1          west  met3  28   0.80 x 0.30 y 787.78 to 861.22
lane 2          west  met3  28   0.80 x 0.30 y 457.98 to 531.42
lane 3          west  met3  28   0.80 x 0.30 y 128.18 to 201.62
DAC             east  met3  29   0.80 x 0.30 y 621.18 to 697.34
register port   north met2  77   0.14 x 0.49 x 1990.19 to 2130.03
rev_sync        north met2  1    0.14 x 0.49 x 1988.35 to 1988.35
clock and reset south met2  2    0.14 x 0.49 x 1263.85 to 1302.95
test            south met2  18   0.14 x 0.49 x 1265.69 to 1336.53
=============== ===== ===== ==== =========== ====================

========= ===== ================= ====================
Clock pin Layer Centre (um)       Capacitance, ss (fF)
========= ===== ================= ====================
core_clk  met2  (1302.95, 0.24)   17.0
lane_clk0 met3  (0.40, 1158.38)   10.5
lane_clk1 met3  (0.40, 828.58)    10.1
lane_clk2 met3  (0.40, 498.78)    10.7
lane_clk3 met3  (0.40, 168.98)    10.2
dac_fclk  met3  (2605.96, 659.26) output
========= ===== ================= ====================

core_clk loads the top with 17.0 fF, a little more than the main outline's
15.8 fF. The other inputs load the top with 3.9 to 10.9 fF on the register port
and up to 56.7 fF on the lane data inputs. The supply ring is the main outline's,
cut to the new size: vccd1 on the centre lines y = 14.54 and 1304.66 um from
x = 12.78 to 2593.58 um, and vssd1 on y = 7.54 and 1311.66 um from x = 5.78 to
2600.58 um, each 5 um wide on met5.

Insertion delays from the models, without and with the 5% derate (ns):

========= ===== ============ ============ ============ ============ ============ ============
Clock     Sinks ss           tt           ff           ss, derated  tt, derated  ff, derated
========= ===== ============ ============ ============ ============ ============ ============
core_clk  4639  2.74 to 3.21 1.49 to 1.80 0.98 to 1.19 2.61 to 3.37 1.42 to 1.89 0.93 to 1.25
lane_clk0 313   1.65 to 1.79 0.89 to 0.95 0.58 to 0.63 1.57 to 1.88 0.84 to 1.00 0.55 to 0.66
lane_clk1 313   1.62 to 1.82 0.88 to 0.96 0.59 to 0.63 1.53 to 1.91 0.84 to 1.01 0.56 to 0.66
lane_clk2 313   1.73 to 1.94 0.91 to 1.02 0.60 to 0.67 1.64 to 2.04 0.87 to 1.07 0.57 to 0.71
lane_clk3 313   1.70 to 1.84 0.92 to 0.97 0.61 to 0.64 1.61 to 1.93 0.87 to 1.02 0.58 to 0.67
dac_fclk  port  3.67         2.04         1.36         3.49 to 3.85 1.94 to 2.14 1.29 to 1.43
========= ===== ============ ============ ============ ============ ============ ============

core_clk comes 0.34 to 0.37 ns later than in the main outline at ss. The
clock-tree script gives 3.322 ns for its latest sink against the 3.5 ns target and
0.470 ns of skew, and the lane trees at most 2.017 ns and 0.207 ns. In shift and
capture the lane parts of core_clk arrive at 3.625 to 3.947 ns, against 2.853 to
3.322 ns for the core side. A chip that was balanced to the main outline must be
balanced again.

Setup and hold at the pins, worst of each group, without the clock uncertainty
(ns):

======== ============ ============ ============
Inputs   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
======== ============ ============ ============
lane 0   1.96 / 0.18  0.88 / 0.15  0.55 / 0.09
lane 1   1.98 / 0.15  0.87 / 0.13  0.53 / 0.09
lane 2   1.93 / -0.59 0.93 / -0.31 0.57 / -0.22
lane 3   1.87 / 0.20  0.86 / 0.16  0.54 / 0.11
rev_sync -0.91 / 1.72 -0.56 / 0.95 -0.41 / 0.65
======== ============ ============ ============

The DAC window at the pins, derated and without common-path credit:

============ ============ ============= =========== ==========
Corner       dac_fclk     dac_data      Setup slack Hold slack
============ ============ ============= =========== ==========
ss_100C_1v60 3.49 to 3.85 8.45 to 10.17 +0.42       +3.54
tt_025C_1v80 1.94 to 2.14 4.55 to 5.34  +3.70       +1.36
ff_n40C_1v95 1.29 to 1.43 2.99 to 3.57  +4.82       +0.52
============ ============ ============= =========== ==========

The delays inside the block on the bounded ports, worst at ss, are 2.45 ns from
the register port inputs to their first flop, 2.29 ns from the reg_ack and
reg_rdata flops, 2.96 ns from the resets to their synchronizers, and 3.01 and
6.78 ns on scan_in and scan_out in func mode. The Gray crossings are at most
2.317 ns with a spread of at most 0.136 ns (``make gray-crossings``). The
reference pins of the budgets at the mean arrival are
``u_notch.feedback_high[0][21]$_DFF_P_/CLK`` in func mode and
``u_regs.prbs_enable[0]$_DFF_PP0_/CLK`` in shift and capture.

The sign-off command's slacks in run 38 (ns):

============== ============ ============ ============
Mode and check ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
============== ============ ============ ============
func setup     +0.431       +1.260       +1.551
func hold      +0.394       +0.230       +0.116
shift setup    +2.607       +5.941       +7.337
shift hold     +0.564       +0.230       +0.116
capture setup  +2.607       +5.941       +7.337
capture hold   +0.564       +0.230       +0.116
============== ============ ============ ============

The port skew of core_clk at ss is 0.670 ns in shift and 0.810 ns in capture,
against 1.2 ns. Power is 105.68 mW on the same workload, and the static drop
18.1 mV (1.00%) on the worse rail, vssd1, so the chip's grid may drop at most
2.00% (35.9 mV) to this outline's pins. Both are estimates, as above. The scan
chains are those of the main outline in length (734 or 735 flops each), with a
different order, which is in the netlist.

DAC format
==========

From release 1.4 both outlines carry functional change 1 (the interface
specification, section DAC format and clip flag). The DAC samples on dac_data are
in offset binary after every core reset, and CONTROL bit 13 selects two's
complement when it is written 0. During a core reset, and after it until the host
writes CONTROL, dac_data carries 0x2000 in each sample (the 28-bit word
0x800_2000), which an offset binary DAC takes as zero.

A two's complement DAC reads the same word as -8192 on both samples. It does so
during every core reset, also one in mid-traffic, and from then on until CONTROL
bit 13 is written 0. A chip with such a DAC therefore writes CONTROL bit 13 to 0
before it sets dac_enable, and keeps the DAC's output stage off from a core reset
until that write. For example, the host first writes CONTROL with 0x0000_0000,
which selects two's complement with the DAC disabled, so dac_data becomes 0. It
then writes the run setting with bit 13 still clear, such as 0x0000_110F for four
lanes with the notch and the DAC on.

Spare cells
===========

From release 1.4 each outline carries 40 spare groups for a later change in the
metal layers alone. A group is two inv_2, two nand2_2, two nor2_2, one mux2_2,
one xor2_2, one a21oi_2, one o21ai_2, one buf_4 and one sdfrtp_1, with the conb_1
that ties their inputs, 13 cells. Every input of a group, the flop's CLK, D,
SCD, SCE and RESET_B included, is on its conb_1's LO output, except the xor2_2's
B input, which is on HI. Every output is open, so the groups switch nothing and
draw only leakage. The instances are named
``spare_<unit>_<group>_<index>_<cell>`` (for example ``spare_u_regs_3_12_sdfrtp_1``)
and the tie nets ``spare_<unit>_<group>_tie`` and ``spare_<unit>_<group>_tie_high``.
They stand FIXED among the cells of their unit: 12 groups in u_eq, 7 in the main
outline's u_notch (8 in the compact's), 4 in u_regs, 3 beside the DAC register,
2 in each lane (3 in the main outline's u_lane1), 2 each in u_gain and
u_tracker, and 1 in u_combiner. A lane's first group stands in its quarter of the
west strip. They belong to no scan chain and no
clock tree, so a flop taken into use needs a clock and, for test, a place in a
chain. The netlists in the views carry them; a chip's own checks should expect
520 cells with open outputs.

Release 1.3 carried the change as ``aldan_scp_eco1``, an edit of the routed main
layout of release 1.2, whose views and figures are in the run records (*Run 33:
functional change 1 on the released layout (release 1.3 candidate)* and *Run 34:
release 1.3 candidate, three configurations*).
