===================================================
Run 34: release 1.3 candidate, three configurations
===================================================

Run 34 is one clean clone of a918ae3 with ``make signoff RECORD=--record
THREADS=8``, which builds and signs off aldan_scp, aldan_scp_eco1 and
aldan_scp_compact and runs every own step. Against run 33 it carries the scan
multiplexer fix of DAC bits 13 and 27 (e535524), the views rebuilt from that
layout, the hand-planted faults of the change as an own step, and CI's two
chains. No flow script or setting of the released layouts changed.

Layouts
=======

================== ================================================================== ===============
Configuration      SHA-256 of ``final.def``                                           Same as
================== ================================================================== ===============
aldan_scp          c881a9207dab0557a348c13ad8b176b96d5253714e7d59805d05076fadfedd9c   release 1.2
aldan_scp_compact  964ad60315ee82288f849962761a9c5f2216a5a11f778755ad65e4d1bd2231bf   release 1.2
aldan_scp_eco1     68950fe7e030f755c4b675330c473ad856d9d778c6237ecfe1134149cb59a42a   e535524's build
================== ================================================================== ===============

The change's layout is the one on which the release try below ran, built again
from committed files in the clone.

Sign-off
========

::

   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN aldan_scp_eco1 (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record
   SIGNOFF PASS aldan_scp_compact: 30 passed; not applicable: frozen, levels, faults, record
   19 passed, 0 failed

aldan_scp_eco1's open item is the same as in run 33. Sign-off's equiv leaves 8 of
5,746 registers undecided, all of them products of the notch's outer-tap
multipliers with index [0][0]::

   OPEN  equiv        5 of 6 items passed, 1863 s
           error registers: 8 of 5746 registers' next states are undecided: u_notch.outer_high[0][0][10], ...

The changed netlist keeps the released synthesis's multipliers, and the patched
copy's synthesis builds those two differently, although their RTL is unchanged.
We tried three ways around it before this run, each with the same 8 registers
left: four times the time-out (run 33), a rerun of the same command version, and
a synthesis of the patched copy guided by the operator choices of the released
synthesis, which built 132 of its 136 operators as the released run had and left
the [0][0] multipliers different. The item stays in signoff/pending as a fault of
the command. The equivalence checker proves the two netlists equal (``make
eco1-netlist-equivalence``, exit 0), and the changed netlist equal to the patched
RTL (``make eco1-equivalence``, exit 0). Sign-off's rtl check passes, with 819 of
its compare points on random runs.

The frozen check and goals of the change::

   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        9 of 9 items passed
   cells_added 82 (at most 100), cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 342

Own steps
=========

The change's scan shift simulation passes on all 8 chains of the corrected layout
(chain 3: 719 flops, 783 bits compared, 0 wrong). The 16 faults planted by hand in
the new logic (``make eco1-faults``, tb/README.rst) are each caught by at least
one of the change's three bench chains.

All 19 steps of the run passed in 135 minutes: for aldan_scp and
aldan_scp_compact the sign-off run, the SRAM pin slews at tt, the layout checks
and the scan shift simulation; for the change its views and hand-off checks, its
sign-off run (OPEN, which the step counts as run), its layout checks, the scan
shift simulation, both equivalence proofs, the four-state check, the model's
tests and the planted faults; and once the four-state reset check and the SRAM
gate assertions. The change's clock gates have a worst enable slack of +3.740 ns
at func ss (69 gates), and its core_clk tree 0.486 ns of skew and 3.142 ns of
insertion. The run rewrote the change's rows of runs/signoff.csv, where only the
workload power (103.088 against 103.087 mW) and the wire length moved.

Release try
===========

``signoff run signoff/aldan_scp_eco1.toml -j 6 --release`` was tried once on the
same layout (digest 68950fe7) in the working build, with its own output folder.
It took 40 minutes::

   PASS  faults       3 of 3 items passed
   PASS  record       23 of 23 items passed
   ERROR equiv        5 of 6 items passed
   SIGNOFF FAIL aldan_scp_eco1 (not signed off): 32 passed; failed: equiv; not applicable: levels

A release takes no open item, so the listed equiv item fails it. Every other
check, the three hand-off faults and the 23 recorded figures passed.

Before and after
================

Sign-off figures of run 32's aldan_scp against this run's aldan_scp_eco1 (the
same as run 33's).

================================ =============== ===============
Figure                           aldan_scp       aldan_scp_eco1
================================ =============== ===============
Setup, worst (func ss)           +0.447 ns       +0.447 ns
Hold, worst (ff)                 +0.107 ns       +0.107 ns
Power, workload (estimate)       103.06 mW       103.09 mW
Port skew, shift and capture     0.768 ns        0.767 ns
Clock-pin slew at tt             136.9 ps        136.9 ps
core_clk skew, insertion (own)   0.485, 3.142 ns 0.486, 3.142 ns
IR drop, vccd1 (estimate)        0.91%           0.91%
Coverage, lines and branches     99.04, 98.66%   99.06, 98.66%
Mutants, all and control         29/30, 20/20    29/30, 20/20
================================ =============== ===============

CI
==

``.ci/run`` in a clean clone of c06a131 with an empty HOME passed 18 of 18 steps
in 21 minutes (``ci: 1259 s``) on an otherwise idle machine, and that of 723882c
in 20 minutes beside a sign-off run. The change's
four steps run beside the others there, so CI lasts about as long as its longer
chain.
