=========================
Aldan-SCP integration
=========================

Aldan-SCP comes to the chip as one hardened block, ``aldan_scp``. It is a flat
sky130hd layout with seven SRAM macros, routed on met1 to met4, with its own
power grid inside a met4 and met5 ring. The chip places it as a macro and joins
it on all four edges. Its function, clocks and budgets are set out in *Aldan-SCP
block plan*, and its ports and registers in *Aldan-SCP interface*.

Outline and pins
================

The outline is 2955.96 by 1496.00 um, with its origin at the lower-left corner.
Signal pins touch the outline. Those on the north and south edges are met2
rectangles of 0.14 by 0.49 um, and those on the east and west edges are met3
rectangles of 0.80 by 0.30 um. The spans below are pin centres, in um along the
edge, from the final DEF.

====== ================================================== ====== ====================
Edge   Ports                                              Layer  Span
====== ================================================== ====== ====================
West   lane 3 (lane_clk3, lane_data3, lane_valid3,        met3   y 149.94 to 223.38
       lane_marker3, lane_rst_n3)
West   lane 2                                             met3   y 523.94 to 597.38
West   lane 1                                             met3   y 897.94 to 971.38
West   lane 0                                             met3   y 1271.94 to 1345.38
East   dac_data[27:0], dac_fclk (at y 747.66)             met3   y 709.58 to 785.74
North  rev_sync, reg_req, reg_write, reg_ack, reg_addr,   met2   x 2181.09 to 2322.77
       reg_wdata, reg_rdata
South  core_rst_n, test_mode, scan_en, scan_in,           met2   x 1438.65 to 1511.33
       core_clk (at x 1477.75), scan_out
====== ================================================== ====== ====================

Supplies
--------

The supply pins are the north and south sides of the met5 ring, each 5 um wide.

====== ====== ===================== ======================
Pin    Use    Centre lines, y (um)  Extent, x (um)
====== ====== ===================== ======================
vccd1  power  14.54 and 1481.46     12.78 to 2943.18
vssd1  ground 7.54 and 1488.46      5.78 to 2950.18
====== ====== ===================== ======================

The abstract closes every layer from li1 to met5 over the whole outline, so the
top routes nothing across the block. Its grid must reach the supply pins on met5
at the north and south sides.

Views
=====

``make handoff`` writes the views into ``build/handoff`` from the final layout.
They are taken from the routed layout of commit 6d8d0bf, and they must be made
again after any change to it.

=============== ================================ ==============================================
View            File                             Made from
=============== ================================ ==============================================
Layout          ``aldan_scp.gds``                the final GDS, as streamed by the flow
Abstract        ``aldan_scp.lef``                ``write_abstract_lef -bloat_occupied_layers``
                                                 on the final database
Timing models   ``aldan_scp_<corner>.lib``       ``write_timing_model``, one corner a session
Netlist         ``aldan_scp.v``                  the final netlist
Parasitics      ``aldan_scp_<corner>.spef``      the flow's extraction at ss (max rules) and ff
                                                 (min rules), and an extraction with the kit's
                                                 nominal rules for tt
Constraints     ``aldan_scp_func.sdc``,          the constraints of func and shift mode
                ``aldan_scp_shift.sdc``
=============== ================================ ==============================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each timing model
is written in a session of its own, with the cells of that corner, the SRAMs'
typical view and the parasitics of that corner, in func mode. We load one corner
a session because with several corners loaded a model can take the slow corner's
clock-to-output, which would hide hold misses at the top. The constraints are
the functional ones without ``set_driving_cell``, since the top drives the ports
with its own cells. Clocks are propagated through the trees, so the models carry
the insertion delays, and every check is referred to the clock at the pin.

The netlist leaves out tap and fill cells and has no supply ports, so it serves
timing and simulation. The GDS holds every cell. The SPEF files name the nets of
that netlist, and a top reads them with ``read_spef -path`` and the instance
name of the block.

The target ends by reading the abstract and the three models back in a fresh
session, and by checking that every view exists and is not empty and that the
pins of the abstract and of each model are exactly the netlist's ports, with the
same directions, plus the two supplies.

Clocks
======

core_clk reaches everything but the lane write sides, and each lane_clkN its own
lane's capture and elastic-buffer write side. dac_fclk is core_clk through one
buffer at the east edge, not inverted. The lane clocks are asynchronous to
core_clk and to each other. The periods are in the plan's section *Clocks*.

The models give these insertion delays, in ns, from an ideal edge at the pin to
the registers and to the dac_fclk pin:

=============================== ============== ============== ==============
Path                            ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=============================== ============== ============== ==============
core_clk to its registers       3.2 to 3.8     1.8 to 2.1     1.2 to 1.4
core_clk to dac_fclk            3.9            2.1            1.4
lane_clk0..3 to their registers 1.6 to 2.3     0.9 to 1.2     0.6 to 0.8
=============================== ============== ============== ==============

Timing at the boundary
======================

The budgets of every port are given in the interface specification, section
*Ports*, and in the plan's section *Timing budgets*. They fall into these kinds:

================== ========================================== ===================================
Interface          Ports                                      Timed against
================== ========================================== ===================================
Lanes              lane_dataN, lane_validN, lane_markerN      lane_clkN at the pin
Revolution         rev_sync                                   core_clk at the registers
DAC                dac_data                                   dac_fclk at its pin
Register port      reg_req, reg_write, reg_addr, reg_wdata,   no clock, a bound on delay and no
                   reg_ack, reg_rdata                         hold check
Resets             core_rst_n, lane_rst_nN                    no clock, a bound on delay and no
                                                              hold check
Scan               scan_in, scan_en, scan_out                 core_clk at the registers,
                                                              in shift mode
================== ========================================== ===================================

Every input is taken as driven by sky130_fd_sc_hd__buf_4 and every output as
driving 20 fF. A heavier load or a weaker driver at the top uses up slack that
the layout counted on.

What the top must provide
=========================

DAC clock and data
------------------

The DAC budget holds at the pins of the block. dac_fclk must therefore be routed
to the DAC together with dac_data, on the same layers and with matched lengths,
so that the DAC sees the same relation. Any skew that the routing adds between
dac_fclk and a dac_data bit comes out of the slack that the block leaves at its
pins (see *Caveats*).

rev_sync
--------

rev_sync is launched by the timing system on the same edge as the lane sources'
marked pair, as the plan's section *Fixed latency* describes, and it is one
core cycle wide. Its window is counted from core_clk at the registers, which is
later than the core_clk pin by the insertion delay above. A rev_sync
that changes with core_clk at the pin therefore misses hold, by 2.9 ns at ss and
1.1 ns at ff in the models of commit 6d8d0bf. The timing system must launch it
late enough, or from a copy of core_clk that is delayed as much as the block's
tree. The models carry the check against the pin, so timing the top with them
shows whether it is met.

Resets
------

core_rst_n and each lane_rst_nN are asserted asynchronously and must stay low
for at least 50 ns, four core cycles. The block releases them through its own
synchronizers, so the top needs no release timing. A lane reset leaves the rest
of the block running.

Scan
----

=========== ========= ======= ====================================================
Mode        test_mode scan_en Use
=========== ========= ======= ====================================================
func        0         0       normal operation
shift       1         1       scan shift, core_clk at 25 MHz
capture     1         0       capture pulses, core_clk at 25 MHz
=========== ========= ======= ====================================================

There are eight chains, from scan_in[7:0] to scan_out[7:0]. With test_mode set,
core_clk clocks every flop and the port resets bypass their synchronizers, so
the tester must hold the resets still while the chains shift. test_mode is
static within a mode. Capture mode is timed inside the block by its own
constraints and is not among the hand-off views.

Caveats
=======

The SRAMs have a typical Liberty view only, which the block derates by 10% at
every corner. Every figure that rests on an SRAM path is an estimate, in the
models as in the sign-off timing of the block.

The models' input checks agree with flat timing of the routed block. Their
output arcs (dac_data, dac_fclk, reg_ack, reg_rdata, scan_out) come out without
the 5% early and late derate of the constraints, which makes them optimistic.
A derate of 0.95 and 1.05 on the instance at the top makes them pessimistic
instead, because the model has no common clock path to credit. We compared the DAC
checks at the pins, with the budgets of the constraints, in the routed layout
of commit 6d8d0bf (slack in ns):

================================ ============ ============ ====================
Check                            Flat layout  Model        Model, 5% derate
================================ ============ ============ ====================
dac_data setup at ss_100C_1v60   0.85         1.18         0.49
dac_data hold at ff_n40C_1v95    0.63         0.73         0.50
================================ ============ ============ ====================

We advise the derate at the top, or flat timing with the netlist and parasitics
where the margin is tight.

The models do not carry the delay bounds of the asynchronous ports (register
port, resets, and the scan ports in func mode), so the top sets them as the
block's constraints do. In the models the outputs of the register port are timed
from the core_clk pin. The insertion delay then counts against their bound,
which the block's constraints measure without clock latency.

The models are for func mode. Shift mode is timed with the netlist, the
parasitics and the shift constraints.

The constraint files take the reference pin of their core_clk budgets (rev_sync,
and in shift mode the scan and lane ports) from ``at_mean_arrival``, a procedure
that the sign-off installation provides. Where it is not at hand, those lines
need a register clock pin at the tree's mean arrival, or the insertion delay
above as a fixed latency.
