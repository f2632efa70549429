===========================================================================
Run 33: functional change 1 on the released layout (release 1.3 candidate)
===========================================================================

Functional change 1 (offset-binary DAC samples, a sticky clip flag, ID
0x414C_4402) is made as aldan_scp_eco1 on the routed database of release 1.2. The
RTL, bench and model changes are patches in eco/, applied to a copy in
``build/aldan_scp_eco1``. ``make eco1-layout`` runs ``eco/eco1_cones.py`` on the
released netlist and ``eco/eco1_edit.tcl`` on the released database. The plan's
section *Functional change 1* gives the method.

The released layout stays as it was
===================================

rtl/ and the bench match the lock (``signoff lock``: 27 of 27 files). The flow
scripts and settings of aldan_scp and aldan_scp_compact are unchanged, and make
rebuilds release 1.2's final DEFs byte for byte:

================== ==================================================================
Configuration      SHA-256 of ``final.def`` (release 1.2, runs 31 and 32, and run 33)
================== ==================================================================
aldan_scp          c881a9207dab0557a348c13ad8b176b96d5253714e7d59805d05076fadfedd9c
aldan_scp_compact  964ad60315ee82288f849962761a9c5f2216a5a11f778755ad65e4d1bd2231bf
================== ==================================================================

While the change was built, a second make with the patched synthesis named on its
command line followed the layout's stamps back to the synthesis and built the
released layout again from the patched netlist. The equivalence steps of the
change now call their job directly, and the released layout, built again from the
released netlist, gave the same final DEF (c881a920).

Cones
=====

The patched copy synthesizes to 31,985 cells against 31,952. Its netlist gives the
three new registers' names (``u_regs.dac_offset_binary$_DFF_PP1_``,
``u_dac.dac_clip$_DFF_PP0_``, ``u_regs.dac_clip$_DFF_PP0_``). The cut points are
nets of the released netlist, found by simulation over 8,192 vectors and proved
over every assignment of their support::

   dac_enable and sample 0 limited: _02167_, proved over its support
   sample 1 limited: _02222_ inverted, proved over its support
   dac_enable: net44001, proved over its support
   address ID from zero decodes of bits 1:0 (_01701_), 2:2 (net52027), 3:3 (_01632_), 9:4 (_01772_)
   address CONTROL: net53983, proved over its support
   address STATUS: _01795_, proved over its support
   write of STATUS_CLEAR: net55145, proved over its support
   command_write: net45066, proved over its support
   plan: 17 cells, 3 of them registers, and DAC bits 13 and 27 set by reset

The first plan took net60896 for the ID decode, which equalled address 0 on its
vectors. The equivalence check refused that netlist at reg_rdata[0] (no trace, a
difference through the taps on command_write). The net also reads the tracker
offset's sign at address 0x013, where the read data is sign-extended. The proof
over the support now refuses it (``net60896 as address 0: False``), and the plan
builds the decode from the four range decodes above. The same first plan had drawn
its leaf values in the interpreter's set order, so it changed with the hash seed.

Edit
====

======================================== ===== =========================================
Cells                                    Count Note
======================================== ===== =========================================
planned cells of the cones               17    3 scan flops and 14 gates
scan multiplexers of DAC bits 13 and 27  2     mux2_1
taps beside released drivers             13    buf_2, fixed in size
repeaters of the slew repair             50    on nets that new cells drive
cells added, sign-off's count            82    goal 100, twice the plan's estimate of 50
cells changed in place                   2     DAC bits 13 and 27, sdfrtp to dfstp_2
cells moved, cells removed               0, 0  fill and decap taken out: 143
nets changed by the edit                 120   32 of them new
======================================== ===== =========================================

The set twin of the released scan flop is two sites wider, and DAC bit 27 has an
inverter on its west side and a tap on its east side, so neither bit grows in place.
Each takes a dfstp_2 at its own origin, with a mux2 on scan_en ahead of its D pin.
A dfstp_1 on bit 27 gave a port path that the timing model and the block's own
timing read 0.14 ns apart at ss. The new flops went into their chains::

   scan: u_regs.dac_offset_binary$_DFF_PP1_ ahead of u_eq.group_sum\[0\]\[0\]\[3\]$_DFF_P_, 3.6 um away
   scan: u_dac.dac_clip$_DFF_PP0_ ahead of u_dac.dac_data\[20\]$_DFF_PP0_, 5.0 um away
   scan: u_regs.dac_clip$_DFF_PP0_ ahead of u_regs.gain_run$_DFF_PP0_, 5.9 um away
   router violations 0, antenna violations 0

Early trials placed gates beside the register they served. Released nets then
gained loads up to 1 mm away and their slews rose to 2.7 ns. Gates now sit at the
middle of the drivers of their released inputs, and a released net whose new load
is still over 100 um away gets a buf_2 beside its driver. The repair's own
legalizer had shifted fill and new cells, so every released cell is locked during
the repair and the new cells are placed again by the script.

Frozen check
============

Sign-off's frozen check on the changed layout against the released DEF::

   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 3 changes

The three exceptions are the new clock sinks. Placement, ports, pins, pin order,
outline and the met5 and via4 layers of the grid are unchanged.

Sign-off
========

Run 33 is two clean clones. ``make signoff RECORD=--record THREADS=8`` of 83292a7
(104 minutes) gave::

   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS aldan_scp_compact: 30 passed; not applicable: frozen, levels, faults, record
   15 passed, 2 failed

The two failed steps are that commit's aldan_scp_eco1 views and sign-off, whose
set flops had lost the escaped names of the released cells. The run's own steps
of both released configurations all passed, and both final DEFs have the digests
above. ``make signoff-eco1 RECORD=--record THREADS=6`` of 5134b37, which keeps the
names, built the released layout again in a fresh clone (same digest) and then
the change:

::

   OPEN  equiv        5 of 6 items passed
           error registers: 8 of 5746 registers' next states are undecided: u_notch.outer_high[0][0][10], ...
   PASS  frozen       9 of 9 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF OPEN aldan_scp_eco1 (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

The open item is in signoff/pending as a fault of the command. The changed netlist
keeps the released synthesis's notch arithmetic, and the patched copy's fresh
synthesis maps the same notch RTL another way. Four times the time-out decided
none of the 8 registers. The equivalence checker proves the two netlists equal
(``make eco1-netlist-equivalence``, exit 0) and the changed netlist equal to the
patched RTL (``make eco1-equivalence``, exit 0). The figures of this run are in
runs/signoff.csv under aldan_scp_eco1.

The clone's ``make signoff-eco1`` took 70 minutes and ended with 7 of its 8 own
steps passed: views and hand-off checks, sign-off (OPEN as above), layout checks,
the equivalence of the changed netlist with the patched RTL and with the patched
copy's synthesis (both exit 0), the four-state check and the model's tests. The
scan shift simulation of that layout failed on one chain::

   chain 3: 719 flops, 0 lock-up latches, expected length 719, found none, 783 bits compared, 377 wrong, 0 unknown
   scan: 1502 cycles shifted, 1 of 8 chains wrong

The fix that kept the escaped names had keyed the scan multiplexers' inputs by the
plain names, so the format gates of DAC bits 13 and 27 drove the flops' D pins
directly and the multiplexers drove nothing. The function was right (equivalence,
gate-level bench, all in func mode with scan_en at 0) and the scan path through
both bits was open. Commit e535524 keys them by the plan's names again. On the
corrected layout the scan shift simulation passes (8 of 8 chains, 0 wrong bits),
the views were rebuilt and checked (c37254f), and ``make eco1-equivalence`` proves
its netlist equal to the patched RTL (exit 0). Its sign-off in a clean clone, the
proof against the patched copy's synthesis and the release try were not run on it
before landing.

Before and after
================

Figures of sign-off's reports, run 32's aldan_scp against run 33's
aldan_scp_eco1.

================================ =============== ===============
Figure                           aldan_scp       aldan_scp_eco1
================================ =============== ===============
Setup, worst (func ss)           +0.447 ns       +0.447 ns
Hold, worst (ff)                 +0.107 ns       +0.107 ns
Power, workload (estimate)       103.06 mW       103.09 mW
Port skew, shift and capture     0.768 ns        0.767 ns
Clock-pin slew at tt             136.9 ps        136.9 ps
core_clk latest arrival, ss      3.135 ns        3.136 ns
Registers                        5,739           5,742
Placed cells (sign-off's count)  54,171          54,253
Wire length                      2,457,223 um    2,475,034 um
Vias                             385,319         386,448
Router and DRC violations        0, 0            0, 0
dac_data[13] and [27] rise, ss   9.37, 9.60 ns   9.89, 10.10 ns
DAC window setup slack, models   +0.24 ns        +0.24 ns
================================ =============== ===============

The abstract of the change has the 241 pins of release 1.2 with the same shapes.
One pin's antenna figures differ (reg_wdata[9], met2 partial metal area 4.30
against 4.35 um²), because a rerouted net passes beside it. Not run on the change:
the SRAM pin slews at tt (no SRAM pin net was touched) and the utilization script.
