=========================
Aldan-SCP block plan
=========================

Aldan-SCP is the digital core of the stochastic-cooling front-end chip. Four
pickup tanks arrive on four lanes, each sampled at 160 MS/s with 12 bits and
carried as two samples per 80 MHz lane clock. The block aligns the lanes to the
revolution, trims each in delay, sums them, removes the revolution harmonics
with a one-turn recursive notch, equalizes, scales by a gain schedule and drives
two 14-bit DAC samples per 80 MHz core cycle. The latency from a lane to the DAC
is fixed, so the kick meets the beam at the kicker.

This document is the specification. What is seen at the ports and registers is
given in the interface specification (doc/interface.rst), and the review of the
plan in doc/design_review.rst.

Level, kit and corners
======================

The block is one flat level, ``aldan_scp``, in sky130hd cells with seven SRAMs
from the kit's macro set. There are no hardened partitions, so flat timing is the
sign-off timing.

=============== ======== =================================
Corner          Role     Use
=============== ======== =================================
ss_100C_1v60    slow     setup and hold, both modes
tt_025C_1v80    typical  power, IR drop, clock slew
ff_n40C_1v95    fast     hold, both modes
=============== ======== =================================

The SRAMs have a typical Liberty view only. We derate them by 10% at every
corner, and every figure that depends on them is an estimate.

Data path
=========

Every unit runs on ``core_clk`` at two samples per cycle, except the lane write
sides. A pair always carries the earlier sample in the low half.

.. code-block:: text

   lane_data0..3 -> lane_unit x4 -> tank_combiner -> notch_filter -> equalizer -> gain_schedule -> dac_output -> dac_data
                    (elastic buffer,                 (delay line,    (taps,        (schedule     (round,
                     deskew, PRBS,                    interpolator,   LMS trim)     SRAM)         saturate)
                     trim SRAM)                       feedback)          ^               ^
                                                          ^--- delay_tracker -----------'
   register_port (four-phase, no clock) -> control and status registers, coefficient and gain SRAMs

Number formats
--------------

All samples are two's complement integers. The symbols below are used in the rest
of this document and in the reference model.

========== ======= ============================== ==============================
Signal     Bits    Range                          Meaning
========== ======= ============================== ==============================
s          12      -2048 to 2047                  lane sample
x          14      -8192 to 8191                  combiner output
v          16      stored, held to -16384..16383  notch line state
y          16      -32768 to 32767                notch output, equalizer input
c          16      Q2.14                          equalizer tap
z          16      -32768 to 32767                equalizer output
g          8       unsigned Q2.6                  gain
d          14      -8192 to 8191                  DAC sample
k          16      unsigned, k = K / 65536        notch feedback coefficient
========== ======= ============================== ==============================

In the formulas, ``a >> n`` is an arithmetic shift right (rounding towards minus
infinity), ``round_n(a) = (a + 2^(n-1)) >> n`` and ``sat_b(a)`` limits ``a`` to the
range of a ``b``-bit signed number.

Lane unit
---------

Each lane has a capture register on its own clock, an 8-entry elastic buffer with
Gray pointers, marker alignment, a PRBS-15 checker, and an integer delay trim of
0 to 511 samples in a 256x32 SRAM.

Once a lane is aligned, its write side writes one entry on every lane clock.
A lane word with ``lane_valid`` low is stored as a zero pair with no marker, so a
gap in the source never moves the later pairs. ``lane_marker`` counts only with
``lane_valid`` high. Each entry holds the pair (24 bits) and the marker bit.

The trim delays the lane by T samples, 0 to 511, from LANE_TRIM. The output
pair m is ``(s[2m - T], s[2m + 1 - T])``, where ``s`` is the lane's sample stream as
it leaves the elastic buffer. An odd T takes the later sample of one word and the
earlier sample of the next. The delay line holds 256 words of two samples. Its read
address must stay at least one word behind its write address, so the longest
settings use an extra word register behind the SRAM read, and the shortest
forward the word being written. A trim change takes effect on the next cycle; the
samples around the change come from the line as it stands.

The line's output is held at zero until 256 words have been written since the
lane's core-side reset ended. The line is written on every cycle, with zeros while
the lane is not released.

The PRBS-15 checker follows the sequence of the polynomial x^15 + x^14 + 1, the
15-bit entry in the table of primitive polynomials in section 2 of *LFSR in
built-in self-test*. Bit ``i`` of the sequence is ``b[i] = b[i-14] xor b[i-15]``, a
Fibonacci register as described in *Linear Feedback Shift Register-Based Test
Pattern Generators: A Comparative Study*. A lane word in PRBS mode carries 24
consecutive bits, the earliest in bit 0. Words with ``lane_valid`` low are skipped.
The checker seeds itself from the received bits until 16 consecutive valid words
have matched their prediction, and is then locked. Once locked it predicts from its
own state, so that a single wrong bit costs exactly one errored word, and it counts
each valid word with at least one wrong bit, saturating at 65,535. Clearing the
lane's enable bit in PRBS_CONTROL unlocks the checker and clears its count. The
checker runs on the lane clock, and its lock and count reach the registers through
synchronizers. Its clear moves several bits of the Gray count at once, so the count
is taken only from the rise of the lane's own enable, returned to core_clk through
a synchronizer, until the enable bit falls on the core side. PRBS_ERRORS reads 0
from the cycle after the bit is cleared until the lane has seen it set again.

Combiner
--------

``x = sat_14( sum over lanes N of e_N * (n_N ? -p_N : p_N) )`` for each of the two
samples of a pair, where ``e_N`` and ``n_N`` are the lane's enable and negate bits
in CONTROL and ``p_N`` is the lane's trimmed sample. Saturation is needed only when
all four lanes are negated at -2048. The combiner takes 2 cycles.

Notch
-----

The notch removes the revolution harmonics with

.. code-block:: text

   y[n] = x[n] - vi[n]
   v[n] = sat_15( vi[n] + round_16( (65536 - K) * y[n] ) )
   vi[n] = round_14( h_-1 * v[n-N+1] + h_0 * v[n-N] + h_1 * v[n-N-1] + h_2 * v[n-N-2] )

so that ``v[n] = (1 - k) x[n] + k vi[n]`` and ``y = x - vi``, with ``H = (1 - z^-N) /
(1 - k z^-N)`` at integer delays. Storing v = (1-k)w rather than w keeps the line
within one bit more than x; the plain form has a gain of 1/(1-k) at every
harmonic. ``sat_15`` holds v to -16384..16383 in its 16-bit field. The
interpolator's taps have magnitudes that sum to at most 1.25, so
``|vi| <= 20480`` and ``|y| <= 8192 + 20480 = 28672``; y therefore needs two bits
more than x and never saturates.

The delay is ``D = N + mu`` samples, held as a 16-bit number with 6 fraction bits
(N = D[15:6], m = D[5:0], mu = m / 64). The taps are a cubic Hermite
(Catmull-Rom) interpolator, computed from m in Q2.14 as

.. code-block:: text

   m2 = m * m,  m3 = m2 * m
   h_-1 = round_5( -m3 + 128 m2 - 4096 m )
   h_0  = round_5( 3 m3 - 320 m2 + 524288 )
   h_1  = round_5( -3 m3 + 256 m2 + 4096 m )
   h_2  = round_5( m3 - 64 m2 )

At m = 32 (half a sample) they are -1024, 9216, 9216 and -1024, that is -1/16,
9/16, 9/16 and -1/16. At m = 0 they are 0, 16384, 0 and 0, a plain delay of N.

The line holds 512 words of two v samples, 1,024 samples, and the oldest
sample the interpolator needs is ``v[n-N-2]``. The host writes D to
NOTCH_DELAY. The requested delay R is the written delay plus the tracker's
offset and step, formed without wrap-around and held to 64.0 to 1020 + 63/64
(N 64 to 1020), so that no write can ask for a sample that the line does not
hold. The applied delay changes only at a turn start, to R.

Read lead
~~~~~~~~~

The line has one read port, which serves one word a cycle, and the words for
the next pairs are read ahead into a cache of eight words indexed by address.
The read leads the newest word that the interpolator needs by a lead L of 0 to
5 words. Let ``c = ceil(N / 2)`` be the word offset of the applied integer delay
N. While the read moves one word a cycle, L stays as it is, and a turn start
that takes c to c' makes it ``L + c' - c``. A shorter delay uses up the lead and
a longer one wins it back. After a core reset L is 5.

A turn start is exact when the notch is active there (CONTROL.notch_enable = 1
and the line filled, as seen by the pair that starts the turn) and
``c - L <= c' <= c + 6 - L``. The long side has one word more than the lead,
because the read caps L at 5 by reading one word again, and the word that pair
then needs is still in its cache slot. The lead becomes ``min(5, L + c' - c)``.

Every other turn start restarts the read: a change outside that range, and
every turn start with the notch not active. The read then starts again at a
lead of 5 words, and the cache still holds words of the old read, so vi is taken
as 0 for the first 8 pairs of that turn (its turn-start pair and the 7 after
it), whatever the notch's enable does during them. A restart with the notch
active sets STATUS.notch_restart (bit 18, sticky, cleared through STATUS_CLEAR).
NOTCH_DELAY_APPLIED gives the applied delay in 15:0 and the lead after the last
turn start in 18:16, both updated in the cycle in which the turn-start pair
leaves the notch. So every change applies exactly at its turn start and the
loop stays one turn long. A change outside the lead costs 8 pairs of the
notch's suppression, which the host sees, and the host avoids it by making
large changes, or a series of shorter ones, with the notch disabled over a turn
start.

For example, from a reset (N = 1000, c = 500, L = 5), a change of -10 samples is
exact (N = 990, c = 495, L = 0). A further -3 samples (N = 987, c = 494) lies
outside, so the read restarts, the turn's first 8 pairs get vi = 0, and
notch_restart is set; L is then 5 again. With a fixed written delay and an
unchanged tracker limit, the tracker's moves stay inside once the written delay
has been applied with L = 5. They span under 8.5 samples (limit 255 and step 15,
in 1/64 sample), so at most 10 values of N and 6 of c, and each turn start moves
N by at most 1. A smaller limit written while the offset is larger moves the
offset at once and can restart the read.

A CONTROL write lands at a pair that is not specified (the interface, Registers).
An enable or disable that lands within 4 cycles of a turn-start pair may
therefore be seen by that turn start or not, whatever the pairs before it take,
and both outcomes are defined. The turn start samples the enable ahead of its
pair, so an enable that reaches the vi of the 4 pairs before it can still miss
the turn start.

With the notch disabled (CONTROL.notch_enable = 0), before its line is filled,
and in the first 8 pairs of a turn whose turn start restarted the read, vi is
taken as 0, so ``y = x`` and ``v = round_16((65536 - K) x)``. The line is
filled once all 512 words have been written since the core reset ended, which
takes 512 cycles. The SRAM is never reset, so this keeps stale words from
recirculating after a reset. The line is written on every cycle.

The notch's forward path takes 1 cycle: vi is computed ahead from the line, and
only the subtraction lies between x and y. Every read from the line is
registered in the rising-edge flop that follows the SRAM, with no logic between.

Delay tracker
-------------

The tracker trims the notch's fractional delay by extremum seeking on the residual
at the revolution harmonics. It sums ``|y|`` over both samples of every pair
leaving the notch, in windows of W = 2^w turns (TRACKER_CONTROL.window = w, 0 to 7).
Its cycle, counted in turns from the turn start after tracker_enable is set, is:

============ ==================================== =======================
Turn         Applied delay                        Measured
============ ==================================== =======================
0            written delay + offset + step        no
1 .. W       written delay + offset + step        into S_A
W + 1        written delay + offset - step        no
W+2 .. 2W+1  written delay + offset - step        into S_B
2W + 2       written delay + offset - step        no
============ ==================================== =======================

At the end of turn 2W+2 the offset moves by +step if S_A < S_B and by -step if
S_B < S_A, with the step and limit that stand at the turn start ending that turn,
and is then held to -limit..+limit. The cycle then starts again. The offset is
held to -limit..+limit at all times, so a smaller limit moves it at once and the
next turn start applies the held offset. A turn start takes tracker_enable and
TRACKER_CONTROL as they stand after edge E0, which launches rev_sync, for its
count and its step alike. The sums saturate at 2^40 - 1. With the tracker
disabled, the applied delay is the written delay plus the offset, which keeps its
last value unless a smaller limit holds it, and the cycle restarts when it is
enabled again. A core reset clears the offset. Turns without a turn
start (missing rev_sync) do not count.

Equalizer and LMS trim
----------------------

The equalizer is an EQ_TAPS-tap FIR at two samples a cycle. EQ_TAPS was planned
at 8 and set to 7 after the first synthesis, which brings the placed cell count
nearest the planned 37,000 (runs/README.rst gives the counts):

.. code-block:: text

   z[n] = sat_16( round_14( sum over j = 0 .. EQ_TAPS-1 of c_j * y[n-j] ) )

It takes 5 cycles. Its taps are registers. After a core reset c_0 = 16384 (unity)
and the other taps are 0, so the equalizer passes y unchanged.

The coefficient SRAM holds 64 sets. Set S, tap j lies in word ``8 S + j / 2``,
bits 15:0 for even j and 31:16 for odd j, so a set has room for 16 taps whatever
EQ_TAPS is. Writing EQ_SET loads that set into the taps: the loader reads the
set's words and switches all taps at once at a pair boundary, within 16 cycles of
the write; the exact pair is not specified.

The LMS trim is a decimated sign-sign update towards minimum output power. Pairs
are counted from 0 at each turn start as they leave the equalizer. With
CONTROL.lms_enable set, the pairs whose count is a multiple of 2^d
(LMS_CONTROL.decimation = d, 3 to 10) update the taps, the turn-start pair among
them, and such a pair p gives

.. code-block:: text

   c_j <- sat_16( c_j - step * sgn(z[2p]) * sgn(y[2p - j]) )   for every j except the main tap

where ``z[2p]`` and ``y[2p]`` are the earlier samples of the pair, sgn is -1, 0 or
+1, step is LMS_CONTROL.step (0 to 15) and the main tap is LMS_CONTROL.main_tap.
The new taps are used from the pair that enters the equalizer 8 cycles after
pair p entered it (pair p + 8). Each update acts on the taps as they stand when
it is applied, so two updates in flight both apply. After each update the taps
are written back to the active set's words in the SRAM, so that a later load of
that set finds them. A write-back writes words 0 to 3 of the set, with 0 in the
upper half of word 3, and leaves words 4 to 7. A core reset during a write-back
ends it. The words written before the reset then hold the updated taps and the
later words keep what they held, each word whole, so the set can mix taps from
before and after that update.

From the EQ_SET write until the new taps are in use no update is made, and no
pair that the old taps multiplied gives one. Up to four such pairs leave the
equalizer after the taps switch, and an update already under way when the write
lands is dropped.

Gain schedule
-------------

The gain unit multiplies each sample by g: ``w = z * g``. The DAC output unit
then rounds and saturates: ``d = sat_14( round_6(w) )``. With CONTROL.gain_run
clear, g is GAIN_FIXED (64, unity, after reset), and clearing gain_run gives
GAIN_FIXED from the pair at which the write lands. Until the first turn start seen
with gain_run set, g stays GAIN_FIXED. The turns are counted from 0 at that turn
start, and turn t uses

.. code-block:: text

   g = table[ (t / (turns_per_step + 1)) mod (last_step + 1) ]     (integer division)

from the gain SRAM. Every turn start reads the word of its step, so a write to the
word of the step in use is used from the next turn start. A gain change applies
exactly from the turn-start pair. The
gain stage takes 3 cycles and the DAC register 1.

Turn starts
-----------

Every turn-related action is tied to the turn-start pair, the pair that the lanes
read R cycles after ``rev_sync`` (see Fixed latency). At each unit the turn-start
pair is the one that is on the unit's input in the cycle that rev_sync, delayed by
the fixed pipeline up to that unit, marks. When the lanes are aligned, this is
the marked pair. A rev_sync pulse is one core cycle wide. Two rev_sync pulses
must be at least 64 cycles apart.

DAC output
----------

``dac_data[13:0]`` is the earlier sample and ``dac_data[27:14]`` the later one, both
in the format that CONTROL.dac_offset_binary selects (see Functional change 1). With
CONTROL.dac_enable clear, ``dac_data`` holds the selected format's zero.
``dac_fclk`` is core_clk through a clock buffer placed at the east edge, not
inverted. The DAC captures on its rising edge the word launched on the previous
core_clk edge.

Fixed latency
=============

An ordinary asynchronous FIFO moves its latency by a cycle with the lane phase.
We release the elastic buffers from a core-side reference instead.

The timing system launches ``rev_sync`` on the same sample-clock edge, E0, on
which the lane sources launch the marked pair. rev_sync arrives within 6 ns, so
it is registered at E0 + 1. The marked pair reaches the lane port 0 to 2 cycles
after E0, phase and drift included (the receive window).

Each lane is aligned by a handshake:

1. After a rev_sync seen by the core side, the core arms the lane through a
   synchronizer. The arm is raised late enough in the turn that the lane can only
   see it after that turn's marker has passed its write side.
2. The lane acknowledges through a synchronizer, and writes the next marked pair
   into entry 0, then one entry on every lane clock.
3. At the next rev_sync, if the acknowledgement has arrived, the core releases the
   lane: it reads entry 0 into the elastic read register at E0 + 7 (R = 6 cycles
   after rev_sync is registered), and then one entry every cycle.

Both sides therefore start on the same turn whatever the order in which their
resets ended. The marked pair is written by E0 + 4 at the latest, two cycles
before it is read. At every later rev_sync the core checks that the entry it reads
at E0 + 7 carries the marker. A lane that fails is flagged (STATUS.slip), its
release and arm are dropped, and it is aligned again by the same handshake. It is
armed again in the turn of the failed check, so it is released at the next turn
start. A lane that is not released writes zeros into its trim line, so its output
falls to zero once the trim delay has passed.

The Gray pointers drive the fill-level status. A synchronized pointer lags by two
to three updates, so the read side flags an error (STATUS.fifo_error) only when it
sees the write pointer behind its read pointer, and the write side only when it sees
more than 10 unread entries, which a true occupancy of at most 8 plus the lag
cannot give. No flag fires inside the normal occupancy of 3 to 6 entries. A
departure from the range is held until the count comes back the same way, so
that one that lasts and laps the 16-entry pointer space reports once. A burst
can also lap the pointers by exactly 16 entries and stop, leaving the lane aligned
with its count in range again. So every turn start that finds the marker with the
read side's count in range ends both sides' held departures: the core side clears
its own and flips a toggle that reaches the write side through a synchronizer.

Latency budget
--------------

The latency is counted from E0 to the core_clk edge on which dac_data shows the
pair. At minimum trim:

======================================= =======
Stage                                   Cycles
======================================= =======
Receive window and elastic release      6
Elastic read register                   1
Trim delay line at trim 0               3
Combiner                                2
Notch forward path                      1
Equalizer (7 taps)                      5
Gain                                    3
DAC register                            1
Total (limit 24)                        22
======================================= =======

A trim of T samples adds T samples, exactly. The latency does not depend on the
lane phase, on drift within the receive window, or on the order or timing of
resets, because both ends of the elastic buffer are started from one rev_sync.
The port-referenced latency, counted from the first core_clk edge at or after the
lane_clk edge that presents the pair at the lane port, is 20 to 22 cycles.

Elastic-buffer occupancy
------------------------

Entry 0 is written 3 to 4 lane cycles after E0 (capture, then write) and read at
E0 + 7, so 3 or 4 entries are unread when the read starts. Drift moves this
within the receive window, by at most 2 more, so the occupancy stays between 3
and 6 of the 8 entries. The 8 entries leave 2 spare at the top.

Clocks
======

=========== ============================== ================= =================================
Clock       Source                         Period            Reaches
=========== ============================== ================= =================================
core_clk    south edge pin                 12.5 ns, 40 ns    everything but the lane write sides
                                           in shift
lane_clk0-3 west edge pins                 12.5 ns           capture and elastic write side
dac_fclk    core_clk through a buffer      as core_clk       the DAC
=========== ============================== ================= =================================

The lane clocks have the frequency of core_clk but an unknown, drifting phase,
so they are asynchronous to core_clk and to each other. Every crossing is one of:
a Gray pointer or handshake bit through a two-flop synchronizer (``sync_cell``),
elastic-buffer words whose read follows from the lane's synchronized
acknowledgement, a reset through its synchronizer (``reset_sync``, or
``u_core_clear_sync`` for a lane reset's synchronous clear of its core side), the PRBS count
as a Gray code through synchronizers, taken only while the core's enable and the
lane's echoed enable are both high, or a static control that the host changes
only with the lane idle (trim and PRBS enable are read on the core side; the PRBS
enable also reaches the lane side through a synchronizer and returns to the core
side through another).

In shift mode every flop runs on core_clk at 40 ns through a test clock mux
(``clock_mux``) at the root of each lane tree.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released
through a ``reset_sync`` in each clock domain that it reaches. The one exception is
a lane reset on the core side: the combiner and the register port, which only the
core reset clears, sample the lane's pair, release and events on every core_clk
edge, so there the lane reset goes through a two-flop synchronizer
(``u_core_clear_sync``) whose output clears those registers synchronously, from
the third core_clk edge after lane_rst_nN falls until the third after it rises.

=========== =================================== ===========================
Reset       Clears                              Minimum low time
=========== =================================== ===========================
core_rst_n  the whole block, lane write sides   50 ns
            included, registers to their reset
            values
lane_rst_nN lane N on both sides of its         50 ns
            elastic buffer; the rest runs on
=========== =================================== ===========================

50 ns is four core cycles: every synchronizer stage and the release flops see at
least three clock edges while the reset is low, which clears both handshake
directions whatever the lane phase. A reset asserted for less is not supported.

During core_rst_n, dac_data carries 0x800_2000 (zero in offset binary), reg_ack
is low and no register access is accepted. After it, every register has its reset
value, the lanes align at the second rev_sync after the reset ends, the notch line
fills in 512 cycles and the trims in 256, and the DAC follows the lanes at the
fixed latency. A register access whose request rises in the first core cycle after
the reset ends is served normally.

During lane_rst_nN, lane N sends zeros to the combiner, its STATUS bits read as
released 0, and the other lanes and the pipeline run on. After it, the lane aligns
again through the handshake at the same fixed latency as before. A lane reset
clears the lane's PRBS checker, so PRBS_ERRORS N reads 0 and the checker seeds and
locks again if its enable is set. The writable registers and the sticky bits of
STATUS are not touched by a lane reset.

Modes
=====

============ ========= ======= ========================================================
Mode         test_mode scan_en Use
============ ========= ======= ========================================================
func         0         0       normal operation
shift        1         1       scan shift at 25 MHz, every flop on core_clk
capture      1         0       scan capture pulses at 25 MHz, every flop on core_clk
============ ========= ======= ========================================================

With test_mode set, the lane clock muxes select core_clk and the reset
synchronizers pass their port resets straight through. There are eight chains,
scan_in[7:0] to scan_out[7:0], stitched by location after placement, about 720
flops each (5,728 registers at EQ_TAPS 7). Clock gates are sky130_fd_sc_hd__sdlclkp with the test enable on
scan_en (``clock_gate``, see Clock gating). A lock-up latch is placed wherever a chain passes from one
clock tree to another, and no chain ends on a synchronizer's first stage.
Capture mode is timed by its own constraint file, because in it the core side and
the lane sides share core_clk and the paths between them become ordinary
synchronous paths.

Memories
========

================================ ======================================= =====================================
Instance                         Macro                                   Use
================================ ======================================= =====================================
u_lane0..3/u_trim/u_ram          sky130_sram_1kbyte_1rw1r_32x256_8       trim line, 256 words of two samples
u_notch/u_line/u_ram             sky130_sram_2kbyte_1rw1r_32x512_8       notch line, 512 words of two v
u_eq/u_coef/u_ram                sky130_sram_2kbyte_1rw1r_32x512_8       equalizer sets, two taps a word
u_gain/u_table/u_ram             sky130_sram_1kbyte_1rw1r_8x1024_8       gain schedule, 1,024 steps
================================ ======================================= =====================================

Each macro sits behind a wrapper (``sram_256x32``, ``sram_512x32``,
``sram_1024x8``). Port 0 writes and port 1 reads. The macros give read data after
the falling edge, so every read is registered in the next rising-edge flop with no
logic in between. A read and a write of one address in one cycle give undefined
data. The delay lines keep their read a word behind their write. The two
host-writable memories forward the written word on a collision, as the interface
specification states.

Units and files
===============

=========================== ================ ====================================================
Instance                    Module           Work
=========================== ================ ====================================================
u_lane0..3                  lane_unit        capture, elastic buffer, alignment, PRBS, trim
u_combiner                  tank_combiner    enable, negate and sum of the four lanes
u_notch                     notch_filter     delay line, interpolator, feedback
u_tracker                   delay_tracker    delay offset from the residual
u_eq                        equalizer        FIR, tap registers, set loading; holds u_lms
u_eq/u_lms                  lms_trim         decimated sign-sign update
u_gain                      gain_schedule    schedule and multiply
u_dac                       dac_output       round, saturate, DAC register, dac_fclk
u_regs                      register_port    four-phase port, registers, memory access
=========================== ================ ====================================================

The RTL is SystemVerilog, one module per file under rtl/, pipelined for
12.5 ns at ss_100C_1v60. Multipliers take two pipeline stages, and no stage holds
more than one 32-bit carry-propagate adder.

Floorplan
=========

The outline is 2:1, long side east-west. Utilization (standard cells, taps and
macros over the core) starts at 46% on the first placed database with scan
flops in. The seven macros take 1.535 mm². With about 0.5 mm² of cells the core is
about (1.535 + 0.5) / 0.46 = 4.4 mm², so about 2.97 by 1.49 mm. The outline is
recomputed from each synthesis until RTL freeze and then fixed.

The RTL is now frozen with EQ_TAPS = 7, and the outline is fixed at 2955.96 by
1496.00 um (4.422 mm²) with a core of 2916.40 by 1457.92 um, which the placed
database fills to 46.5%. The flow takes that core as a setting (FIXED_CORE) rather
than from the netlist's area, so a new synthesis keeps the outline. Later RTL
changes need a reason from a report, a review or a failing test.

.. code-block:: text

                 north: register port, rev_sync
   +----+-------------------+----------------+-----+--------------+
   |    | lane 0,1 core side| notch line RAM | reg | gain RAM     |
   | L  | [trim0]  [trim1]  |                |     |              |
   | a  |  central channel  | notch   equalizer   gain  tracker   | D
   | n  | [trim3]  [trim2]  | combiner                            | A
   | e  | lane 3,2 core side|        [ eq coef RAM ]       DAC reg| C
   +----+-------------------+-------+-------------------+---------+
                 south: core_clk, core_rst_n, scan and test pins

The west strip, about 200 um wide, holds the lane capture flops, the elastic
storage and the four lane trees, with each lane's pins at the middle of its
quarter of the west edge. The trim SRAMs form a 2x2 block on the core side of the
strip with a channel of at least 60 um between them, each turned so that its write
port faces its lane and its read port faces the channel. The other three SRAMs sit
against the north and south edges east of the trims, with at least 40 um to the
core edge where a port faces it. The data path runs east along the middle band to
the DAC register at the east edge. The free area is about six times the logic, so
the placement density keeps each unit compact along the data flow.

Compact derivative
==================

aldan_scp_compact was the netlist of release 1.1 (the frozen RTL with its clock
gates) on a smaller outline, for a chip with less room. From release 1.4 both
outlines are synthesized afresh from the same RTL, which holds functional change 1. The RTL, the testbench, the
constraints of the three modes, the ports, the clocks and the pin sides are those of
aldan_scp, and so is every target but the outline and the utilization that it is
derived from. Both configurations are built by the same flow, each with its own
settings (outline, macro gaps, the coefficient SRAM's slot, placement density) and
its own build folder.

Outline
-------

The outline is derived from 60% utilization, which is the derivative's target in
place of 46%, and the floorplan check holds the placed database to 60 ± 2%. The released core holds 1.970 mm² of cells, taps and SRAMs (46.34%
of 4.252 mm²), so 60% needs a core of 3.284 mm². With a 2:1 core on whole rows
and sites that is 5580 sites by 471 rows, 2566.80 by 1281.12 um (3.288 mm²). The
margins for the ring are those of the main outline, 20 um rounded to whole sites
and rows (19.78 and 19.04 um), so the die is 2606.36 by 1319.20 um (3.438 mm²),
under the specification's goal of 3.44 mm² by 0.05%. As in the main outline, the
2:1 ratio is that of the core, and the die is 1.976:1. The placed database
should fill it to about 59.5%, since the compact core needs fewer taps.

.. list-table:: Area budget of the compact core
   :header-rows: 1

   * - Item
     - Area (mm²)
     - Share of the core
   * - Seven SRAMs
     - 1.535
     - 46.7%
   * - Standard cells with scan, as placed in release 1.1
     - 0.392
     - 11.9%
   * - Tap cells (one each 28 um of row)
     - 0.027
     - 0.8%
   * - Halos of 10 um around the SRAMs (kept free)
     - 0.135
     - 4.1%
   * - Free rows for placement, the trees and repair
     - 1.199
     - 36.5%
   * - Core
     - 3.288
     - 100%

Floorplan
---------

.. code-block:: text

                     north: register port, rev_sync
   +----+-------------------+--------------------+----------------+
   |    | lane 0,1 core side| notch line RAM     | gain RAM       |
   | L  | [trim0]  [trim1]  |                    |                |
   | a  |  central channel  | notch, equalizer,  | gain, tracker, | D
   | n  | [trim3]  [trim2]  | combiner (368 um)  | DAC register   | A
   | e  | lane 3,2 core side| [ eq coef RAM ]    |                | C
   +----+-------------------+--------------------+----------------+
                     south: core_clk, core_rst_n, scan and test pins

At 2.57 by 1.28 mm the height is the tight dimension. The west strip stays 200 um
wide with the 40 um seam that the main floorplan needed to route the lane corners
without overflow (run 04), so each lane's quarter of the strip is 320 by 200 um
against 364 by 200 um. The trim block (1019.56 by 855.00 um with its 60 um channel)
sits at the middle of the height. On the SRAM routing grid its slots make it
1019.82 by 859.80 um, with 60.26 um between the columns and 64.80 um between the
rows, and leave 209.16 um above it and 212.16 um below for the lanes' core-side
logic, the Gray buses and the trims' address pins (about 300 um in the main
floorplan).

The notch line SRAM and the coefficient SRAM (683.10 by 416.54 um) have signal pins
on both long sides, write data at the bottom and read data at the top on met4, so
each keeps its 40 um channel to the core edge. Their short sides carry pins too
(port 0's clock, controls and address on met3 on one, port 1's select and most of
its address on the other, and two read address bits on the write data side), and
so does the gain table's east side. Every side with pins keeps at least 40 um, which
the floorplan check holds side by side. The coefficient SRAM goes right
under the notch line, and the band between them is 1281.12 − 2 × 416.54 − 2 × 40 =
368 um before the macros snap to the SRAM routing grid (363 um after). The notch,
equalizer and combiner logic take that band. Placed anywhere else on the south
edge, under the gain table, the coefficient SRAM would leave 336 um beside it, and
the gain table's logic would have nowhere to go.

The band is 0.234 mm² inside the halos, and its 24 two-stage multipliers, the notch
cache and the tap registers alone need about 0.16 mm². So the band is not a fence.
Only the lanes' write sides and the DAC register have placement regions, and the
equalizer's later stages and the register port spread east into the free area south
of the gain table, which lies on the data flow to the DAC.

The first placement put part of the notch logic over the trims and in the notch
line's north channel, next to the line's write pins, and global routing overflowed
in that channel and in the 64 um gap beside the line (runs 26 and 27). So soft
placement blockages keep both edge channels and the gap beside the two SRAMs free
of cells, as they do in the trim block's channels, and the placement density is
0.55, as in the main outline.

The gain table (455.30 by 446.46 um) sits on the north edge east of the notch line,
40 um from the east edge. The gain, tracker and DAC logic take the free area south
of it (about 495 by 790 um), with the DAC register against the east edge at the
middle of the height, as before. The widths add to 240 + 1019.56 + 683.10 + 455.30
+ 40 = 2438 um, which leaves 128 um for the two gaps on either side of the notch
line (64 um each, at least the 60 um channel that the main floorplan routed).

.. list-table:: Macro slots of the compact floorplan (lower-left corner, um)
   :header-rows: 1

   * - SRAM
     - Slot
     - Orientation
   * - trim0, trim1
     - 259.90 and 799.94, 693.50
     - MX, write port north
   * - trim3, trim2
     - 259.90 and 799.94, 231.20
     - R0, write port south
   * - notch line
     - 1344.12, 840.06
     - MX, read port south
   * - coefficient
     - 1344.12, 60.36
     - R0, read port north
   * - gain table
     - 2091.16, 810.14
     - MX, read port south

Pins keep their edges and their order. Each lane's 28 pins sit at the middle of its
quarter of the west edge (1154, 825, 495 and 165 um), the 29 DAC pins at the middle
of the east edge, the 78 register pins on the north edge centred on the gap between
the notch line and the gain table (143 um of pins at a 1.84 um pitch, so they run
over both SRAMs' edge channels), and core_clk at the middle of the south edge with
the test pins on either side.

core_clk's trunk runs from the south pin (x = 1303 um) up the gap between the trim
block and the SRAM column to the middle of the core, about 640 um against 730 um.
The power grid keeps its ring, its straps and their 56 um pitch. The same power
on 77% of the area raises the current density, while the spans get shorter, and the
rails between straps carry denser rows (cells fill about 24% of the free rows
against 15%). So the static IR drop is judged again on the compact's routed layout,
and straps at half the pitch over the band are the answer should a rail come near
3%.

Functional change 1
===================

From release 1.4 both outlines, aldan_scp and aldan_scp_compact, carry functional
change 1 in their RTL. CONTROL bit 13 (dac_offset_binary, reset 1) selects offset
binary for the DAC samples, STATUS bit 19 (dac_clip, sticky) records a sample that
the DAC output had to saturate, and the ID becomes 0x414C_4402. The registers, the
bus during a reset and the flag's timing are given in the interface specification,
section DAC format and clip flag. The rest of this plan holds for both outlines
unchanged.

The chips of both outlines drive the same offset binary DAC part. The format bit
therefore resets to offset binary in both, and a core reset puts 0x2000 in each
sample, which that DAC takes as zero. Release 1.3 carried the change as the
configuration aldan_scp_eco1, an edit of the routed layout of release 1.2 on the
main outline alone, and left the compact outline at release 1.2.

================================ ====================== ===============================
Item                             Release 1.2            From release 1.4
================================ ====================== ===============================
CONTROL bit 13                   unused, reads 0        dac_offset_binary, reset 1
CONTROL reset value              0                      0x2000
STATUS bit 19                    unused, reads 0        dac_clip, sticky, cleared by
                                                        STATUS_CLEAR bit 19
ID                               0x414C_4401            0x414C_4402
dac_data during and after a      0x000_0000             0x800_2000 (0x2000 in each
core reset, until CONTROL is                            sample)
written
dac_data with dac_enable clear   0x000_0000             the selected format's zero
================================ ====================== ===============================

Design
------

The format bit inverts bits 13 and 27 of the word that the DAC register takes,
and with dac_enable clear the register takes the format's zero (0, or 0x2000 in
each sample). The DAC register's bits 13 and 27 are set by core_rst_n instead of
cleared, so the bus shows zero in offset binary during and after every core reset.
Beside the DAC register, a clip register takes dac_enable and the OR of the two
samples' saturation decisions on the same edge. The register port's sticky
dac_clip takes it on the next edge and is cleared like the other sticky bits, the
event winning over a clear in the same cycle. dac_offset_binary joins the CONTROL
group behind its clock gate.

No stage is added. The inversion lies between the saturation and the DAC register,
so the latency stays 22 cycles and the DAC still takes two samples every cycle.

Checks
------

The reference model's own tests cover the ID, the CONTROL reset, both formats, the
zero with the DAC disabled, the bus in and after a reset, the format switch and the
flag's timing and clear. The committed cases do not change, because every case
clears dac_offset_binary and none saturates the DAC, so they check the two's
complement path only. The testbench reads the DAC bus through the selected format
in every run, and its runs dac_format, dac_clip and dac_resets check the new
behaviour on the RTL that both outlines synthesize. Faults planted by hand in the
new logic (``make change-faults``, a step of ``make signoff``) must each fail one
of those runs.

Clock trees and power
=====================

core_clk enters at the middle of the south edge and runs on a planned trunk to the
middle of the core, then through a balanced tree. The DAC register and the
dac_fclk buffer hang on one east branch, so they share the tree up to the same
point. Each lane tree stays in the west strip. Targets: skew at most 0.6 ns and
insertion delay at most 3.5 ns on core_clk, 0.5 ns and 3.0 ns on each lane
clock, over the sinks (register and latch clock pins, SRAM clock pins and the
dac_fclk buffer). Slew is held at 150 ps at tt at every register, latch, clock
gate, clock mux and SRAM clock pin and at the dac_fclk buffer. The inputs of the
trees' own buffers are reported beside it.

From release 1.4 the tree stage builds the parts that the builder left slow in
1.2 by hand, around the builder's tree:

* Each lane clock mux drives its lane tree through a clkbuf_16 beside it.
* Clock gates that the builder hangs on a net with other loads get a clkbuf_16
  of their own at their centre, fed from the same parent net, so they keep their
  depth.
* A gate that is hung by hand (at most 40 registers, spread over at most
  1.5 mm) drives its registers through one clkbuf_8 for each cluster of at
  most 16 registers within 150 um. The buffers stand 0.3 of the way from the
  group's middle to their clusters, and a group whose buffers spread over more
  than 300 um reaches them through a tree of halves.
* Each SRAM clock pin is driven alone by an inverter pair, a clkinv_8 just
  outside the halo facing the pin and a clkinv_8 or clkinv_16 in the tree. No
  non-inverting cell of the kit reaches the views' 0.04 ns range into the pin.
* The west chain that takes core_clk to the lane muxes in shift and capture mode
  has its stages at even steps from the trunk to the strip, and its last stage is
  one buffer for each pair of lanes.
* Builder branches more than 400 um from the trunk on one side get a trunk
  buffer of their own, and a register leaf wider than 300 um hands registers to
  nearer sibling leaves. On the main outline that side buffer stands beside the
  trunk's top buffer and is fed from the same net, for one such branch or more,
  so the top buffer no longer drives the long wire ahead of every other sink; on
  the compact outline it stands halfway out, for two branches or more.
* A tree buffer whose pins the forecast wires put over 0.17 ns at ss goes up a
  size, and a builder's clkbuf_16 over 0.30 ns (0.28 ns on the main outline)
  gets a twin on its own input net for the farther half of its loads, beside it
  on the main outline and at those loads' middle on the compact one. The stage
  keeps the shallowest of the builder's trials.

Timing repair moves cells along late paths and off sagging supply rails, and
with the RTL after release 1.5 it moved 39 of the main outline's tree cells by
up to 270 um, among them the inverter beside an SRAM clock pin and two leaves
whose parent then read 0.61 ns at ss. The trees' cells are therefore held in
place through every repair after the tree stage. On the routed layout the ECO
stage gives each SRAM clock pin that comes more than 0.5 ns ahead of core_clk's
latest sink delay buffers ahead of its inverter pair, as it does for the gated
register groups, and takes one of the tree stage's delay buffers out of a gated
group's feed while that group comes more than 0.5 ns after core_clk's earliest
sink. A gate's feed at clkbuf_16 whose gate's clock pin still reads over
0.2 ns at ss gets a repeater midway to the gate, since the forecast wires do not
see a route round the macros.

Spare cells
===========

Spare groups go in for a later metal-only change. A group holds two inv_2, two
nand2_2, two nor2_2, one mux2_2, one xor2_2, one a21oi_2, one o21ai_2, one buf_4,
one sdfrtp_1 and the conb_1 that ties them, 13 cells. Forty groups (520 cells,
about 1.5% of the placed cells) are placed after detailed placement in free
sites among each unit's own cells: one a unit, the rest by the units' cell
counts, two more in the register port and two beside the DAC register, and each
lane's first group in its quarter of the west strip. The reset synchronizer
u_core_reset (14 cells, 10 on the compact outline) gets none. Every input, the flop's clock and reset
included, is tied to the group's conb_1 LO, and the outputs are open, so the
groups switch nothing. They are named spare_<unit>_<group>_<cell>, placed FIXED
and held untouched, and belong to no scan chain or clock tree.

The grid uses met1 rails, met4 straps north-south and met5 straps east-west, with
a met4 and met5 ring whose north and south sides carry the vccd1 and vssd1 pins.
met5 straps cross the SRAMs and join their met4 supply pins. Static IR drop is at
most 3% per rail, with each SRAM counted at 5 mW. Signals use met1 to met4.

Clock gating
============

Sign-off power on run 10's layout, with the workload run's activity at tt, is
114.9 mW: clock network 12.4 mW, registers 20.5 mW, logic 22.6 mW and SRAMs
59.3 mW, of which 35 mW is the fixed 5 mW per SRAM that the power check adds.
The rest of the SRAM figure comes from the views' clock-pin energy, which is the
same whether a port is selected or not (9.6 pJ an edge for the 256x32, 13.8 pJ
for the 512x32, 9.4 pJ for the 1024x8). A pin clocked every cycle therefore
costs 1.5 to 2.2 mW whatever the port does. All SRAM figures are estimates,
because the views are typical only.

The block had six clock gates (the equalizer's stage and tap gates and the four
PRBS gates). Most register groups that load rarely were clocked on every cycle
and held their value through a load-enable mux. We gate the groups below, and the
two SRAMs whose ports are seldom selected. In the workload run the coefficient
SRAM's write port is selected in 12% of the cycles and its read port almost never,
and the gain table's ports in under 1%.

=============================================== ========== ===== =========================================
Gate                                            Clock      Loads Enable
=============================================== ========== ===== =========================================
u_laneN/u_elastic/g_entry[i]/u_entry_gate       lane N     25    arm_lane and write_pointer[2:0] = i
u_notch/g_cache[i]/u_cache_gate                 core_clk   30    read_slot_d2 = i
u_tracker/u_sum_a_gate, u_sum_b_gate            core_clk   40    restart or into_a (into_b), or reset
u_regs/g_register[r]/u_register_gate            core_clk   4-20  write of register r, or reset
u_regs/u_command_gate                           core_clk   32    command_load
u_regs/u_read_gate                              core_clk   32    read_load, or reset
u_eq/u_coef_write_gate, u_coef_read_gate        core_clk   1     port 0 (port 1) selected
u_gain/u_table_write_gate, u_table_read_gate    core_clk   1     port 0 (port 1) selected
=============================================== ========== ===== =========================================

Here i runs over the 8 entries or cache words and r over the 15 writable
registers of the register port (CONTROL, PRBS_CONTROL, LANE_TRIM0 to 3,
NOTCH_DELAY, NOTCH_K, TRACKER_CONTROL, EQ_SET, LMS_CONTROL, GAIN_CONTROL,
GAIN_FIXED, COEF_ADDRESS and GAIN_ADDRESS). The enable of COEF_ADDRESS and
GAIN_ADDRESS also opens for the address advance after a memory access. The
write pointer is the binary one (its Gray copy only crosses to core_clk), and
read_slot_d2 is the cache slot of the word that read_word holds, two cycles after
the SRAM took its address. The reset term is the core reset as synchronized for
the unit, so a lane reset never opens a register port gate. The entries and
the cache have no reset. Loads are otherwise as before: entry 0 loads every pair
from the arm to the marker and the pointer returns to 0 when the arm drops, and
reg_rdata loads on writes too, with the written value.

A gated group has no load enable of its own. The gate's enable is the only
condition under which it loads, and the data input is the value that the load
enable used to select, so a wrong enable changes what the group holds and the
testbench can see it. Groups with an asynchronous reset also open their gate
while the reset is asserted, as the equalizer's tap gate does, so a simulation
that starts with the reset already low still loads the reset value.

An SRAM clock pin is gated by the select of its own port, and the gates sit in the
equalizer and the gain unit ahead of the wrappers, which now take a clock for
each port. A gate opens only for a cycle in which its port is selected, and the
select pin (csb0 or csb1) keeps its own drive, so the macro still checks its
setup and hold on it. The macro's clock now arrives after the gate, so its input
pins gain setup time and lose hold time against the registers that drive them,
by the gate's delay less that of the pin buffer that it replaces. The read data
are valid only in the cycle after a read. In the simulation model a gated port
gets no edge in an idle cycle and holds its last word instead of going unknown,
so a reader that is a cycle late would pass simulation on these two macros. Every
reader takes the data in the cycle after a read (the equalizer's stage gate and
the host read path), as before. The trim SRAMs and the notch line have both ports
selected in every cycle and stay ungated.

Every gate goes through the ``clock_gate`` wrapper (sky130_fd_sc_hd__sdlclkp_4),
whose test enable is ``scan_en``. In shift mode every gate is open, so every flop
and SRAM pin sees each shift pulse. In capture mode the gates follow their
functional enables, which come from scan flops, and the latch of each gate is
transparent while the clock is low, so a capture pulse reaches a group exactly
when its enable says so. The elastic-buffer gates sit behind the lane's clock
mux, so in test mode they are on core_clk like every other flop.

The gates do not move any load from one cycle to another, so the latency (22
cycles, spread 0) and the throughput are unchanged.

Left to itself, the tree builder gave each small gate a subtree and delayed the
rest of core_clk to match, which took the tree from 3.0 to 3.85 ns. The gates
with at most 40 loads are therefore hung by hand. They leave their clock nets
while the builder builds the trees, and each then stands at its loads, fed by a
buffer on the tree beside the leaf nearest its loads. The builder builds the
branches below the gates alone. Each feed then moves to the tree level whose
arrival, plus the gate and its branch, brings the group in at most 0.1 ns ahead
of the registers of that leaf, and delay buffers go ahead of a feed whose group
is still early by more than 0.12 ns. The same delay buffers balance the SRAM pin
buffers. That balance rests on placement estimates, and on the routed wires one
group came 0.54 ns early, so the ECO stage reads every hand-hung group again on
the extracted wires. Where a group's earliest sink is more than 0.5 ns ahead of
core_clk's latest sink, or 0.4 ns ahead of its lane clock's, it gets more delay
buffers ahead of its feed. The equalizer's two large gates keep the subtrees that the builder gives
them, hung early as on run 10. The lane capture registers, which are the port
registers of core_clk in shift and capture, stay ungated.

An enable therefore has less time than a register-to-register path, by the
gate's own branch (about 1 ns for a register group). Every enable above is
a flop output or a short decode of flop outputs, launched on the same clock, so
the 12.5 ns period still leaves several nanoseconds. The enable paths are read at
placement, after the tree and on the routed layout (``make gate-enables``), and
sign-off checks them as clock gating checks in every mode. Skew and insertion
over every sink, gated ones included, are read after the tree and on the routed
layout in func, shift and capture, and hold at ff covers the registers that feed
gated ones (the capture register into the entries, scan steps into gated flops).
The gated branches carry the same clock, so a chain needs no lock-up latch where
it enters one, and a gated flop may end a chain.

From run 10's workload activity the gates save about 7 mW at the SRAM pins
(estimate), 3 to 4 mW on the elastic entries and their clock leaves, and 2 to
3 mW on the other groups, against about 0.2 mW for the 63 new gates themselves
(3.3 uW each at tt). The power check simulates the final netlist and takes the
activity of every pin, gated clock nets and their buffers included, so the saving
shows only as far as the gates really stop. The goal, at most 105 mW for the
workload run, is a goal of the sign-off configuration. This is a change after
the RTL freeze, made for the power report above, and the whole flow is rebuilt
from it.

Timing budgets
==============

============================== ==========================================================
Item                           Budget
============================== ==========================================================
func                           12.5 ns on every clock, 0.4 ns setup and 0.05 ns hold
                               uncertainty, 5% derate early and late, 10% on the SRAMs
shift, capture                 40 ns on core_clk, same uncertainty and derates
Lane inputs                    0.5 ns min, 5.0 ns max against the lane's own clock at the pin
rev_sync                       0 ns min, 6.0 ns max on core_clk
Scan ports, shift, capture     scan_in 1.0 ns min, 12.0 ns max; scan_out 12.0 ns max, 1.0 ns hold;
                               scan_en as scan_in, timed in capture, where it is free; all on
                               core_clk at the mean register arrival
dac_data                       5.0 ns max, 1.0 ns hold, against dac_fclk at its pin
Gray pointers, handshake bits  10 ns max delay, hold false path; bit-to-bit spread at most 1 ns
PRBS error count               2.0 ns max delay to the first stage, its setup time included
Elastic words and markers      10 ns max delay from storage to the core-side read register
Register port, resets          10 ns max delay, hold false path
SRAM read                      half a cycle from the falling edge, registered at once
SRAM address and mask pins     buffer at each pin; the macros' 0.04 ns slew limit is met
                               by no cell at ss and is judged at tt
============================== ==========================================================

The DAC window: dac_fclk follows core_clk by the east-edge buffer, so a word
launched at core_clk edge n is captured at dac_fclk edge n+1. The 5.0 ns output
delay leaves 12.5 - 5.0 - 0.4 = 7.1 ns, less the clock-to-output and the wire to
the pin. The 1.0 ns hold asks the data to change no sooner than 1.0 ns after
dac_fclk, which the DAC register's clock-to-output and the pin buffer give at ss
and which needs about 1 ns of padding at ff.

The elastic words: the storage is written at least two lane cycles before it is
read, so a 10 ns bound from storage to the read register leaves more than a cycle
of margin at any phase.

The PRBS error count: its sixteen Gray-coded bits cross from each lane clock to
core_clk, and the lane's count registers lay up to 250 um apart, which spread the
bits by up to 1.6 ns. The count registers are therefore placed beside their
synchronizers, and a 2.0 ns bound holds every bit. The first stage's setup time at
ss (about 0.6 ns) is inside that bound, so each bit reaches its synchronizer no
later than about 1.4 ns after its lane clock edge and no sooner than a
clock-to-output of about 0.5 ns. The own Gray-crossing script measures the spread
on the routed layout.

Verification
============

The bit-exact Python model in model/ follows this document and the interface
specification, and gives the expected values of the testbench. The self-checking
testbench (tb/) is written from the specification. Its runs and the check for each
review finding are listed in doc/design_review.rst and tb/README.rst.
