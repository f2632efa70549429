=============================
Run 03: first full sign-off
=============================

The first `make signoff` took the frozen-size RTL (EQ_TAPS 7) from synthesis to a
routed, filled GDS in about four minutes of flow and then ran the whole sign-off in
func and shift at all three corners (28 minutes at 8 threads). It ended SIGNOFF
FAIL with 26 checks passed and three failed::

   FAIL  electrical   12 of 19 items passed
           fail slew/func/ss_100C_1v60: 171 pins over; worst u_lane3.gen_prbs_count_sync[5].u_sync.first_stage$_DFF_PP0_/SCE 2.061 ns (at most 0.5)
           fail port_buffers: 37 ports meet logic with no buffer or pad between: reg_addr[0], reg_addr[1], ...
   FAIL  antenna      0 of 1 items passed
           fail nets: 3 nets break an antenna rule: reg_req on met4 (ratio 3165.89, at most 2773.88), scan_en on met4 (ratio 3769.92), net43572 on met4 (ratio 3574.98)
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 3 of 'npc.2 : min. npc spacing' at (2032.36, 586.29), (2331.82, 838.99), (2293.18, 507.04)
   SIGNOFF FAIL aldan_scp (not signed off): 26 passed; failed: antenna, drc, electrical

Slack, clocks, corners, crossings, equivalence, gate-level simulation, power, IR
drop, LVS and the bench all passed. Sign-off's slack is +0.197 ns setup and
+0.051 ns hold over every mode and corner, power in the workload is 115.3 mW, and
the die is 4.42 mm².

Causes and fixes:

* The slews are all on scan enable pins. The flow's scan_en repair walks the tree
  from the port through buffers only, so it stopped at hold-repair delay cells and
  left leaves behind them, one of them a buf_2 in the middle of the die feeding
  lane 2 flops 1 mm away. The walk now follows every one-input cell.
* No port buffers were inserted. Detailed placement now runs buffer_ports before
  its repair.
* The three antenna nets were rerouted by the final slew repair after the routing
  stage's antenna cure. The final stage now repairs antennas again before its last
  detailed route, with a 50% margin, because sign-off counts these met4 ratios
  higher than the router's own check.
* The npc.2 spacing faults lie between an and2_0 and a neighbouring buf_1 or
  o21ai_1. and2_0 now gets the same placement padding as conb_1.

A design fault was also found in the Makefile: the capture and SRAM-slew steps
depended on the sign-off step itself, so the whole sign-off ran a second time and
emptied its first report. The log of the first run was kept, and the figures above
come from it and from runs/signoff.csv.
