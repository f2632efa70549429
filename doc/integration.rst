=========================
Aldan-SCP integration
=========================

Aldan-SCP comes to the chip as one hardened block, ``aldan_scp``. It is a flat
sky130hd layout of 34,902 placed cells by the flow's count (57,636 by the
sign-off command's, run 25) and seven SRAM macros, routed on met1 to met4, with its
own grid inside a met4 and met5 ring. The chip places it as a macro and joins it on
all four edges. Its function, clocks and budgets are set out in the plan
(*Aldan-SCP block plan*), and its ports and registers in the interface
specification (*Aldan-SCP interface*).

Unless a table names another run, the figures come from run 25. That is
``make signoff`` of commit 6bbc2ca in a fresh clone, whose layout is built by the
flow of that commit and whose committed views are the ones ``make handoff``
built from that layout. Every table that a build gives is printed by
``make integration-figures`` in the form used here, together with the files it was
read from. Sign-off figures come from the sign-off command's report of the same
run, whose verdict was PASS with 30 checks passed. The tables were printed from an
earlier build of the same flow, whose final DEF and parasitics were byte for byte
those of run 25.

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
core_clk  met2  (1477.75, 0.24)   10.6
lane_clk0 met3  (0.40, 1312.74)   10.1
lane_clk1 met3  (0.40, 938.74)    10.3
lane_clk2 met3  (0.40, 564.74)    10.1
lane_clk3 met3  (0.40, 190.74)    10.2
dac_fclk  met3  (2955.56, 747.66) output
========= ===== ================= ====================

The other inputs load the top as follows in the ss model. The lane data inputs are
the heaviest, mostly through the wire from the pin to the port buffer. In the test
group test_mode (21.3 fF) and scan_en (11.7 fF) stand out, and the scan inputs are
under 8 fF.

=============== ==== ============
Group           Pins Capacitance
=============== ==== ============
lane 0          27   33.8 to 47.3
lane 1          27   9.5 to 44.2
lane 2          27   30.9 to 51.3
lane 3          27   9.4 to 47.1
register port   44   3.9 to 7.0
rev_sync        1    5.2 to 5.2
clock and reset 1    7.6 to 7.6
test            10   4.9 to 21.3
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
core_clk  4529  2.58 to 3.05 1.40 to 1.72 0.92 to 1.15
lane_clk0 307   1.68 to 1.97 0.90 to 1.03 0.59 to 0.67
lane_clk1 307   1.60 to 2.05 0.86 to 1.09 0.57 to 0.71
lane_clk2 307   1.78 to 2.06 0.95 to 1.08 0.62 to 0.70
lane_clk3 307   1.97 to 2.26 1.03 to 1.22 0.67 to 0.81
dac_fclk  port  3.42         1.92         1.29
========= ===== ============ ============ ============

With the block's 5% early and late derate the extremes widen as follows. The
clock-tree script of run 25, which also counts the buf_4 that the constraints put
on the port (0.08 ns at ss), gives 3.122 ns for core_clk's latest register against
the 3.5 ns target, and a skew of 0.467 ns against the specification's 0.6 ns.

========= ===== ============ ============ ============
Clock     Sinks ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
========= ===== ============ ============ ============
core_clk  4529  2.45 to 3.20 1.33 to 1.81 0.88 to 1.20
lane_clk0 307   1.59 to 2.07 0.85 to 1.08 0.56 to 0.71
lane_clk1 307   1.52 to 2.15 0.81 to 1.14 0.54 to 0.75
lane_clk2 307   1.70 to 2.16 0.90 to 1.13 0.59 to 0.74
lane_clk3 307   1.87 to 2.37 0.97 to 1.29 0.63 to 0.85
dac_fclk  port  3.25 to 3.59 1.82 to 2.02 1.22 to 1.35
========= ===== ============ ============ ============

The core_clk tree is built with twelve sink clustering bounds, and the flow keeps the
one whose latest register or SRAM clock pin is earliest. The builder's depth moves
with small changes of placement (by 0.56 ns in one case, *Run 09: core_clk
insertion on the notch RTL*), so the chip must take the figures of the layout that
it receives.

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
of run 25 gives these arrivals at ss_100C_1v60, without derate.

================= ===== ============ =========
Part of core_clk  Sinks Arrival (ns) Skew (ns)
================= ===== ============ =========
core side         4529  2.66 to 3.12 0.467
lane 0            307   3.51 to 3.81 0.292
lane 1            307   3.44 to 3.88 0.445
lane 2            307   3.62 to 3.89 0.270
lane 3            307   3.81 to 4.10 0.288
every sink        5757  2.66 to 4.10 1.446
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
scan_en                     held 0                         held 1, and timed as scan_in     held 0
test_mode                   held 0                         held 1                           held 1
=========================== ============================== ================================ ================================

The register pins that stand for the mean arrival of core_clk are named in the
written constraint files. In run 25's layout they are
``u_eq.group_sum[0][1][20]$_DFF_P_/CLK`` in func mode and
``u_regs.gain_fixed[0]$_DFF_PP0_/CLK`` in shift and capture mode, and a top prefixes
them with the block's instance name.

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
with the block's own timing, and in run 25 found the models within 9.1 ps
everywhere.

The worst setup and hold times at the pins, in ns and without the uncertainty, are
these. A negative setup time means the data may arrive after the clock edge at the
pin, and a negative hold time that it may change before it. The hold repair put
delay on the lane 1 and lane 2 inputs for shift mode, where their registers take
core_clk later than the mean arrival that the budget counts from, which is why
those lanes show larger setup times and negative hold times here.

======== ============ ============ ============
Inputs   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
======== ============ ============ ============
lane 0   2.24 / 0.19  1.16 / 0.14  0.77 / 0.09
lane 1   2.66 / -0.74 1.27 / -0.34 0.80 / -0.24
lane 2   2.36 / -0.59 1.18 / -0.26 0.76 / -0.20
lane 3   2.54 / 0.13  1.30 / 0.09  0.87 / 0.05
rev_sync -0.36 / 1.29 -0.32 / 0.79 -0.26 / 0.55
======== ============ ============ ============

At the DAC pins, dac_fclk and dac_data arrive as follows after core_clk at its pin,
derated, with the slack against the 5.0 ns and 1.0 ns budget counted without
common-path credit.

============ ============ ============ =========== ==========
Corner       dac_fclk     dac_data     Setup slack Hold slack
============ ============ ============ =========== ==========
ss_100C_1v60 3.25 to 3.59 8.25 to 9.83 +0.52       +3.61
tt_025C_1v80 1.82 to 2.02 4.44 to 5.24 +3.69       +1.37
ff_n40C_1v95 1.22 to 1.35 2.93 to 3.50 +4.82       +0.53
============ ============ ============ =========== ==========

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
register port inputs to their first flop          1.63         0.81         0.47
reg_ack and reg_rdata from their flop's clock pin 2.76         1.43         0.93
resets to their synchronizers                     3.48         1.88         1.24
scan_in in func mode                              2.96         1.56         1.00
scan_out in func mode                             6.65         3.46         2.28
================================================= ============ ============ ============

reg_rdata changes a core cycle (12.5 ns) or more before reg_ack rises. At the pins
the data is therefore valid at least 9.4 ns before the acknowledge at ss, which is
12.5 ns less the 2.56 ns of reg_rdata and the 0.49 ns of core_clk skew, with no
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
figures come from the bench check of the sign-off command in run 25 (19 of 19
items passed, the twelve bench runs among them). A trim of T samples adds T
samples.

Gray crossings
==============

Every Gray pointer and count crosses between a lane clock and core_clk through a
two-flop synchronizer on each bit. The delay runs from the launching register's
clock pin to the first stage, and the spread adds each launching register's own
clock arrival. The limits are 10 ns and 1.0 ns. The figures are those of
``make gray-crossings`` in run 25, at ss in func mode.

======= ============= ==== ========= ====== ======
Lane    Bus           Bits Max delay Spread Result
======= ============= ==== ========= ====== ======
u_lane0 write pointer 4    0.874     0.084  PASS
u_lane0 read pointer  4    2.372     0.089  PASS
u_lane0 PRBS count    16   0.921     0.120  PASS
u_lane1 write pointer 4    1.009     0.208  PASS
u_lane1 read pointer  4    2.314     0.112  PASS
u_lane1 PRBS count    16   0.907     0.112  PASS
u_lane2 write pointer 4    0.872     0.066  PASS
u_lane2 read pointer  4    2.520     0.115  PASS
u_lane2 PRBS count    16   0.924     0.135  PASS
u_lane3 write pointer 4    0.847     0.059  PASS
u_lane3 read pointer  4    2.836     0.379  PASS
u_lane3 PRBS count    16   0.886     0.123  PASS
======= ============= ==== ========= ====== ======

Power and IR drop
=================

The power estimate is 102.37 mW at tt_025C_1v80 (sign-off power, run 25; 114.9 mW
in run 10, before the clock gates). Its
workload is the bench's workload case from 22.46 to 78.98 us of simulated time, in
which all four lanes carry a beam signal with noise at their own delays, the trims
line them up, and the notch, delay tracker, LMS trim and gain schedule all run. The
static drop is 16.4 mV, 0.91% of 1.80 V, on the worse rail, vssd1 (sign-off ir,
run 25), with each SRAM counted at 5 mW. The drops of the block and of the chip
add, and the chip's budget is 3% per rail, so the chip's grid may drop at most
2.09% (37.6 mV) from its supply to the block's pins.

Scan and test mode
==================

=========== ========= ======= ====================================================
Mode        test_mode scan_en Use
=========== ========= ======= ====================================================
func        0         0       normal operation
shift       1         1       scan shift, core_clk at 25 MHz
capture     1         0       capture pulses, core_clk at 25 MHz
=========== ========= ======= ====================================================

There are eight chains of 717 or 718 flops, from scan_in[0] to scan_out[0] up to
scan_in[7] to scan_out[7]. A flush takes 718 shift cycles, and the scan shift
simulation of run 25 (``make scan-sim`` on the placed netlist) shifted 1,500
cycles through every chain without a wrong bit. With test_mode set, core_clk
clocks every flop through the lane clock muxes, so the lane clocks are not needed,
and the port resets pass around their synchronizers. The tester must hold the
resets still while the chains shift and around a capture pulse. test_mode and
scan_en are static within a mode.

The sign-off command times all three modes, capture on its own constraints, and
gave these slacks in run 25 (ns).

============== ============ ============ ============
Mode and check ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
============== ============ ============ ============
func setup     +0.376       +1.223       +1.528
func hold      +0.384       +0.286       +0.147
shift setup    +3.934       +6.623       +7.763
shift hold     +0.570       +0.286       +0.147
capture setup  +3.934       +6.623       +7.763
capture hold   +0.570       +0.286       +0.147
============== ============ ============ ============

Shift and capture give the same worst slacks. In both modes the sign-off's port
skew on core_clk is 1.073 ns at ss against the specification's 1.2 ns, from
lane 3's marker register at 4.218 ns to the mean arrival of 3.144 ns. The timing
models cover func mode only. A top times shift and capture with the netlist, the
parasitics and the written constraints of that mode.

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

A new NOTCH_DELAY or tracker offset applies exactly from the next turn start. The
line has one read port, and the read runs ahead of the interpolator by a lead L of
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
address pins stay inside it (0.0307 ns at worst at tt in run 25, 0.0312 ns in
run 10). ``make sram-slew-final`` reports every input pin class of every SRAM, and
in run 25 read the clock pins at up to 0.123 ns, the data inputs at
0.171 ns and the chip selects at 0.098 ns at tt, so the timer takes the view's
figures well outside the slews they were characterized for. The SRAM input and
output timing is an estimate on that count as well.

Some things are not checked by ``make handoff``. The models are compared with the
block at zero input slew and at the constraints' 20 fF load only, and their slew
and load tables are taken as the writer gives them. The bounds of the asynchronous
ports are not in the models at all. No chip-level DRC or LVS has been run with the
abstract or the GDS, and the tt parasitics come from our own extraction with the
kit's nominal rules, which sign-off does not read. The sign-off command's check of
the committed views against the built ones passed in run 25. Its release run,
which plants the three view faults, was tried on the layouts of runs 10, 19, 24 and
25 (the last two identical), and gave SIGNOFF PASS with 32 checks passed each time,
each fault refused by the view checks.
