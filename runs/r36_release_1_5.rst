==========================================================================
Run 36: release 1.5 candidate, six RTL defects mended, routed scan shift
==========================================================================

Release 1.5 mends six RTL defects that a verification pass of the 1.4 candidate
(5403fe9) found against the interface specification and the plan, runs the scan
shift simulation of ``make signoff`` on the routed netlists, and times scan_en in
capture mode. A seventh defect, the asynchronous clear of a lane's core side by
its lane reset, is not mended in the release, because its mend fails the locked
top-level bench (below). Both outlines were synthesized and laid out anew.

Run 36 is three clean clones. The first, of 01249f1, built the main outline and ran
its steps of ``make signoff RECORD=--record THREADS=8`` (sign-off run, SRAM pin
slews, layout checks, routed scan shift, routed-netlist equivalence). The second,
also of 01249f1, laid out the compact outline at THREADS=8, made its hand-off views
(committed as 862488f), moved to 862488f, which changes only those views, and ran
the compact's steps. The third, of 01249f1, ran the four-state check, the SRAM gate
assertions and the planted faults of change 1. The main clone's final DEF is byte
for byte the working build's (md5 3f9f31af...), and its committed views passed
sign-off's rebuilt check.

Verdicts
========

::

   SIGNOFF PASS aldan_scp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS aldan_scp_compact: 30 passed; not applicable: frozen, levels, faults, record

   main clone:    signoff-run, sram-slew-final, scan-sim-final, final-equivalence passed;
                  layout-checks failed (clock trees); 4 passed, 1 failed
   compact clone: signoff-run, sram-slew-final, layout-checks, scan-sim-final,
                  final-equivalence passed; 5 passed, 0 failed
   third clone:   xcheck, gate-assertions, change-faults; 3 passed, 0 failed

The main outline's layout check stops at its clock-tree script::

   core_clk           4560     2.826     3.415     3.554   0.728 0.6/3.5  FAIL
                    earliest u_lane3.u_trim.u_ram/clk0, latest u_gain.turn_count[8]$_DFFE_PP0P_/CLK

The checks after it in the same step (Gray crossings, utilization, gate enables,
spares) were run in the same clone with ``make -k`` and pass.

The defects and their tests
===========================

Each defect has a run of the new extra bench ``control_rules_tb`` (tb/README.rst,
Control rules), written from the specification. Every run fails on the RTL of
5403fe9 and passes on the release RTL (Verilator, built as the sign-off builds
its benches, seed 1):

=================== ========================================================================== =======
Run                 5403fe9: first failing check                                               Release
=================== ========================================================================== =======
fifo_underflow      18 errors: STATUS 50 cycles into lane 2's underflow, after a clear written PASS
                    while it lasts, reads 0001040f where 0000000f is due
tracker_limit       28 errors: TRACKER_OFFSET reads 0x1E just after limit 5 was written with   PASS
                    the offset at 30, where 5 is due
lms_set_load        17 errors: a set of zero taps requested at E0 + 43 with LMS on, 120 of 121 PASS
                    DAC words after it not zero
gain_step_write     10 errors: GAIN_STATUS 0x00500000 in turn 2 of the step, where 0x00600000  PASS
                    is due
tracker_enable_edge 1 error: an enable requested after E0 - 3 gave delays 0, +12, -12/64,      PASS
                    where +12, +12, -12 or 0, +12, +12 are due
=================== ========================================================================== =======

The mends, with their causes in the commit messages:

* rtl/elastic_buffer.sv: the read side raises an underflow when its read pointer
  passes the write pointer and ends it only when the write pointer passes back,
  so the laps of the 4-bit difference while the write side stands still raise
  nothing. The write side had the same cause for an overflow that lasts, and now
  flips its toggle only for a departure from the range that it does not already
  hold.
* rtl/delay_tracker.sv: the offset is held to -limit..+limit in every cycle, the
  cycle's move waits for the turn start that ends turn 2W+2 and is held with the
  limit standing there, and the turn count takes the enable and window of the
  cycle before rev_pulse, as the step does.
* rtl/equalizer.sv, rtl/lms_trim.sv: every pair that the taps replaced by a load
  multiplied is marked through the equalizer's pipeline and gives no update.
* rtl/gain_schedule.sv: every turn start takes the word read for its step.
* rtl/lane_unit.sv: the core side takes the Gray-coded PRBS count only from the
  rise of the lane's own enable, returned through a new synchronizer
  (u_prbs_echo_sync), until its own enable falls, so the checker's clear, which
  moves several bits at once, is never taken. A lane reset clears both sides of
  the count together, as before. The crossing entry of error_gray gives the
  reason, and the echo has an entry and a bound in the functional constraints.

The lane reset (defect 6)
=========================

A lane reset clears its lane's core-side registers asynchronously while the
combiner and the register port, which only the core reset clears, go on sampling
them. The mend, patches/lane_reset_sync_clear.patch, takes the lane reset into
core_clk through a two-flop synchronizer and clears the core side from its
output. With it the bench's resets run fails, here from the sign-off's bench check
on the RTL with the patch applied::

   FAIL  bench        18 of 19 items passed, 504 s
           fail run/test=resets: BENCH FAIL, after: ERROR at 10007.500 ns, cycle 799:
           lane reset alone: STATUS.released 1110, expected 1111

The run holds a lane in reset for 4 cycles, reads a register, and waits for the
lane to leave the DAC 12 cycles after the reset started, which only an immediate
clear meets. The synchronized clear reaches the DAC 2 to 3 cycles later, the wait
returns on the lane's last old words, and STATUS is read while the lane realigns.
That bench is locked. A failing run also stops the sign-off's coverage and mutant
checks as a whole, since every run must pass with no mutant in (seen in this
work when the new bench ran ahead of its RTL), so the release keeps the
asynchronous clear.

scan_en and the scan shift
==========================

The capture constraints leave scan_en free. In run 36 sign-off's capture timing
starts 5,850 paths at scan_en, to every scan flop's SCE and every clock gate's test
enable: setup +22.20 ns at ss and hold +1.225 ns at ff. On the layout of 5403fe9
the same change gave +14.89 and +1.377 ns, and left every worst slack as it was.

``make scan-sim-final`` shifted 1,512 cycles through the eight chains of the main
outline's final.v (722 to 724 flops, two lock-up latches each on chains 0 and 1)
with no wrong bit. On a copy of 5403fe9's routed netlist with one SCD input moved
to another chain's net it failed (chain 5: 373 of 782 bits wrong).

Layout
======

The new RTL synthesized to 32,405 cells, 427 more than release 1.4's.
Both outlines were laid out with the flow of release 1.4.

*Main outline.* Every trial of the tree stage estimated core_clk at 3.75 ns or
more (release 1.4: 3.41 ns), and the kept one, 30:100 at 8 levels, routed at
3.554 ns. The tree is late as a whole rather than at a few leaves: 863 of 4,560
sinks arrive after 3.5 ns and 3,287 after 3.4 ns, along the builder's seven levels
of clkbuf_16 at about 0.5 ns each below the trunk buffer. The skew of 0.728 ns
comes from one SRAM clock pin, lane 3's trim port 0 at 2.826 ns; the next
earliest sink is at 2.955 ns. Sign-off's own clock checks pass (port skew of
core_clk 0.059 ns in func and 0.636 ns in capture, register clock pins at most
121.8 ps at tt). Not fixed in this run.

*Compact outline.* The full route after timing repair ended 2 tracks over on met1
at the north-west corner of lane 1's trim SRAM, where the rows meet the macro and
two clock gate feeds sit by their tree buffer. met1 at a 10% reserve moved a
1-track overflow into the first route, and a region of its own cut the capacity
at the region's edges (24 tracks over). Rerouting only the repaired nets
(``ROUTE_REPAIR_INCREMENTAL``) routed with no overflow and is kept for the compact
outline; the main outline keeps the full reroute.

============================================= ============== ============== =============== ===============
Figure (ss unless named)                      main, run 35   main, run 36   compact, run 35 compact, run 36
============================================= ============== ============== =============== ===============
setup, worst of every mode and corner (ns)    +0.421         +0.447         +0.444          +0.434
hold, worst (ns)                              +0.104         +0.160         +0.134          +0.105
power, workload (mW, estimate)                104.05         102.76         103.34          103.99
core_clk skew, insertion (ns, own script)     0.453, 3.117   0.728, 3.554   0.660, 3.647    0.404, 3.225
port skew of core_clk, shift and capture (ns) 0.725          0.636          0.480           0.828
scan_en to SCE in capture, setup, hold (ns)   not timed      +22.20, +1.225 not timed       +21.80, +1.234
routed scan shift, cycles and chains          not run        1,512, 8 of 8  not run         1,510, 8 of 8
mutants, all and control                      29/30, 20/20   28/30, 18/20   29/30, 20/20    28/30, 18/20
synthesized cells, placed cells               31,978, 35,393 32,405, 36,041 31,978, 35,353  32,405, 35,892
============================================= ============== ============== =============== ===============

Release tries and the mutants' new test
=======================================

``signoff run signoff/aldan_scp.toml --release`` and the same for the compact
outline were tried once on each layout of run 36, in its clone with its own
output folder::

   SIGNOFF PASS aldan_scp: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS aldan_scp_compact: 32 passed; not applicable: frozen, levels

There the locked bench alone binds and caught 27 of 30 mutants and 17 of 20 in
control logic. The draw of run 36 left three mutants of the elastic buffer's new
write-side logic alive: write_ahead never set (draw 23), read_ahead ignored at a
downward departure (91) and read_ahead never cleared (101). The fifo_laps run of
control_rules_tb (14b5e71) runs every lane's clock fast over two laps of the
pointer difference, then slow, back and slow again, and fails on a copy of the
RTL with each of the three planted (8, 8 and 4 errors). The sign-off's bench,
coverage and mutant checks on 14b5e71, in a clean clone::

   PASS  mutants      2 of 2 items passed
         all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
         survivor 7 (all): rtl/sync_cell.sv:11: u_lane2.u_elastic.u_overflow_sync.q inverted

The one survivor is the overflow synchronizer that ``make elastic-proof`` proves
to change no output.

Not run or not met
==================

* Main core_clk skew and insertion, above.
* ``make integration-figures`` was not run on 1.5, so the build tables of the
  integration notes are still release 1.2's.
* The lane reset's synchronous clear is not in the release (above).
