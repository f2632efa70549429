=============================
Aldan-SCP interface
=============================

This is what the block shows at its ports and registers. Formats and formulas
of the data path are in the plan (doc/plan.rst).

Ports
=====

Every input is taken as driven by sky130_fd_sc_hd__buf_4 and every output drives
20 fF. The supplies are vccd1 and vssd1.

====== ========================== ====== ========= ==================================================
Edge   Port                       Width  Dir       Timing and meaning
====== ========================== ====== ========= ==================================================
West   lane_clk0..3               1      in        80 MHz, recovered by the lane receiver
West   lane_data0..3              24     in        sample pair, earlier sample in 11:0; 0.5 ns min,
                                                   5.0 ns max after lane_clkN at the pin
West   lane_valid0..3             1      in        as lane_data; low stores a zero pair
West   lane_marker0..3            1      in        as lane_data; marks the turn's first pair
West   lane_rst_n0..3             1      in        asynchronous, active low, lane N alone
East   dac_data                   28     out       DAC pair, earlier sample in 13:0; 5.0 ns max,
                                                   1.0 ns hold, against dac_fclk at its pin
East   dac_fclk                   1      out       forwarded clock, core_clk not inverted
North  reg_req                    1      in        asynchronous, four-phase request
North  reg_write                  1      in        1 for a write; stable while reg_req is high
North  reg_addr                   10     in        word address; stable while reg_req is high
North  reg_wdata                  32     in        write data; stable while reg_req is high
North  reg_ack                    1      out       four-phase acknowledge
North  reg_rdata                  32     out       read data, valid while reg_ack is high
North  rev_sync                   1      in        one-cycle pulse on core_clk, once per turn;
                                                   0 ns min, 6.0 ns max
South  core_clk                   1      in        80 MHz in func, 25 MHz in shift and capture
South  core_rst_n                 1      in        asynchronous, active low, whole block
South  test_mode                  1      in        1 in shift and capture
South  scan_en                    1      in        1 in shift
South  scan_in                    8      in        chain inputs, shift mode
South  scan_out                   8      out       chain outputs, shift mode
====== ========================== ====== ========= ==================================================

Lane ports
----------

A lane word carries two 12-bit two's complement samples, the earlier in bits 11:0
and the later in bits 23:12. The lane source marks the first pair of every turn
with lane_marker, launched on the same sample-clock edge as rev_sync. The receiver
presents a pair at the lane port 0 to 2 core cycles after the source launched it.
A word with lane_valid low is stored as a zero pair and never shifts the pairs after
it. In PRBS mode a valid word carries 24 consecutive bits of the PRBS-15 sequence,
the earliest in bit 0.

Lane resets and bring-up
------------------------

lane_rst_nN resets lane N on both sides of its elastic buffer while the rest of the
block runs on. The lane's write side is reset at once. The core side takes
lane_rst_nN through a two-flop synchronizer and clears its registers on core_clk
edges: counting the first core_clk edge that finds lane_rst_nN low as edge 1, the
lane sends zeros to the combiner and STATUS.released N reads 0 from edge 3 on, and
counting the first edge that finds it high again as edge 1, the core side runs
again from edge 3. An edge that meets the change of lane_rst_nN too closely may
take it one edge later. After a lane reset or a core reset the lane is aligned by the
handshake of the plan (Fixed latency). The core side arms the lane 8 cycles after
the first turn start that it sees, which is the first whose rev_sync is launched on
the first core_clk edge after the end of a lane reset or on the second after the end
of a core reset, or later. The lane then aligns to the first marked pair that meets
both of these conditions:

* it belongs to a later turn than the one in which the lane was armed,
* the receiver launches it with the third lane_clkN edge after the reset ends, or
  a later one.

The lane is released in that pair's turn, and the marked pair is its first pair to
reach the DAC, at the fixed latency, once the trim line has filled (256 cycles after
the reset). With a lane clock that runs through the reset, this is the turn of the
second rev_sync that the core side sees. If the rev_sync of the turn to which an
armed lane aligns is missing, the lane is released at a later turn start, at the
same latency.

A recovered lane clock usually starts only after the reset has ended. The lane's
write side leaves reset on the second lane_clkN edge, so the first two edges take
no part in the alignment. For example, take a lane that is already armed and whose
clock starts shortly before the marked pair of turn n. If that pair comes with the
first or second lane_clkN edge, it is missed and the lane is released in turn n + 1.
If it comes with the third or fourth edge, the lane is released in turn n.

DAC port
--------

dac_data carries two 14-bit samples, the earlier in bits 13:0, in the format that
CONTROL.dac_offset_binary selects (see DAC format and clip flag below). A core reset
selects offset binary. A word launched on a core_clk edge is captured by the DAC on the next rising edge
of dac_fclk. The block delivers two samples every core cycle without a gap.

The latency from the core_clk edge on which the source launches a pair to the
core_clk edge on which dac_data shows it is 22 cycles plus the lane's trim in
samples (half a cycle a sample). It is the same after every reset and at any lane
phase within the receive window.

Register port
=============

The port has no clock. A transfer is a four-phase handshake:

1. The host sets reg_write, reg_addr and, for a write, reg_wdata, then raises
   reg_req. These stay stable until the host sees reg_ack high.
2. The block synchronizes reg_req into core_clk, performs the access, loads
   reg_rdata (the read value, or for a write all 32 bits of reg_wdata as the host
   drove them), and raises reg_ack one core cycle or more after reg_rdata changed.
   reg_rdata then stays stable until reg_req falls.
3. The host takes reg_rdata, then lowers reg_req.
4. The block lowers reg_ack. The host raises reg_req again only after it sees
   reg_ack low.

Because reg_rdata changes at least one core cycle (12.5 ns) before reg_ack rises,
and each output has at most 10 ns from its register to its pin, the data is valid
at the pins before the acknowledgement is. A register access takes 3 to 5 core
cycles from reg_req to reg_ack, except just after a core reset (below), and longer
for a memory access that waits behind the data path (at most 24 cycles). A host
that waits for reg_ack is always right.

During core_rst_n, reg_ack is held low and reg_rdata at zero, and no transfer is
accepted. A reg_req that is high when the reset ends is a new transfer and is
served once; a write is therefore performed again if it had already been done
before the reset. A transfer whose reg_req rises in the first core cycle after the
reset ends is served normally, and acknowledged within 7 core cycles of the reset's
end, as is a reg_req that is high when the reset ends. A lane reset does not affect
the port.

Register map
============

Addresses are word addresses. An unlisted address reads 0 and ignores writes.
RO registers ignore writes. Bits not listed read 0.

======= ===================== ==== ============= ===============================================
Address Name                  Type Reset         Fields
======= ===================== ==== ============= ===============================================
0x000   ID                    RO   0x414C_4402   block identifier
0x001   CONTROL               RW   0x2000        3:0 lane_enable, 7:4 lane_negate,
                                                 8 notch_enable, 9 lms_enable,
                                                 10 tracker_enable, 11 gain_run,
                                                 12 dac_enable, 13 dac_offset_binary
0x002   STATUS                RO   0             3:0 released (live), 7:4 slip (sticky),
                                                 11:8 fifo_error (sticky), 15:12 prbs_locked
                                                 (live), 16 notch_filled (live),
                                                 17 eq_loading (live),
                                                 18 notch_restart (sticky),
                                                 19 dac_clip (sticky)
0x003   STATUS_CLEAR          WO   -             writing 1 to a bit of 11:4, to bit 18 or
                                                 to bit 19 clears that sticky bit of STATUS;
                                                 reads 0
0x004   PRBS_CONTROL          RW   0             3:0 prbs_enable, one a lane
0x008+N LANE_TRIM N (N 0..3)  RW   0             8:0 trim in samples, 0 to 511
0x00C+N PRBS_ERRORS N         RO   0             15:0 errored words, saturating
0x010   NOTCH_DELAY           RW   0xFA00        15:0 delay D, 6 fraction bits (1000.0)
0x011   NOTCH_K               RW   0             15:0 K, k = K / 65536
0x012   TRACKER_CONTROL       RW   0             2:0 window w, 7:4 step, 15:8 limit
0x013   TRACKER_OFFSET        RO   0             15:0 offset, two's complement, sign
                                                 extended to 31:16, always within
                                                 -limit..+limit
0x014   NOTCH_DELAY_APPLIED   RO   0x0005_FA00   15:0 delay in use, 18:16 line read lead
                                                 in words, both from the last turn start
0x020   EQ_SET                RW   0             5:0 set; a write loads the set
0x021   LMS_CONTROL           RW   0x0000_0003   3:0 decimation d (3 to 10), 11:8 step,
                                                 19:16 main_tap
0x030   GAIN_CONTROL          RW   0             9:0 last_step, 25:16 turns_per_step
0x031   GAIN_FIXED            RW   0x40          7:0 gain g with gain_run clear
0x032   GAIN_STATUS           RO   0x0040_0000   9:0 step index (0 while gain_run is
                                                 clear), 23:16 gain in use
0x040   COEF_ADDRESS          RW   0             8:0 coefficient SRAM word
0x041   COEF_DATA             RW   -             access to the word at COEF_ADDRESS;
                                                 then COEF_ADDRESS advances by 1 (mod 512)
0x042   GAIN_ADDRESS          RW   0             9:0 gain SRAM word
0x043   GAIN_DATA             RW   -             7:0 access to the word at GAIN_ADDRESS;
                                                 then GAIN_ADDRESS advances by 1 (mod 1024)
======= ===================== ==== ============= ===============================================

A decimation below 3 acts as 3, and above 10 as 10. A main_tap at or above EQ_TAPS
trims every tap. The delay requested at a turn start, NOTCH_DELAY plus the
tracker's offset, is held to 64.0 to 1020 + 63/64. A new NOTCH_DELAY, or a new
tracker offset, applies exactly from the next turn start. For a write, that is
the first turn start whose rev_sync is launched on or after the edge that raises
reg_ack, and one whose rev_sync comes earlier may use it or not. TRACKER_CONTROL
and GAIN_CONTROL apply from a turn start in the same way. A change that the
notch line's read lead cannot cover (the plan, Notch, Read lead), or any turn
start with the notch disabled, restarts the line's read, and the first 8 pairs
of that turn then pass without suppression (vi = 0). A restart with the notch
enabled sets STATUS.notch_restart.

A new NOTCH_K, CONTROL, LANE_TRIM or GAIN_FIXED applies at a pair boundary from
the edge before the one that raises reg_ack up to 4 core cycles after reg_ack
rises, and the exact pair is not specified. A new LMS_CONTROL applies in the same
way, except that an update already triggered may take the new step with the old
decimation. The host changes PRBS_CONTROL and LANE_TRIM only while the lane is
disabled in CONTROL.

Shared resources
================

Where two requests can meet on one memory or register, the outcome is as follows.

Coefficient SRAM
----------------

================================== =============================================================
Meeting                            Outcome
================================== =============================================================
Host write and LMS write-back      Write-back goes first and the host write waits, so the host
in the same cycle                  write is the later one. Its word stays until the next
                                   write-back of that word.
Host write to a word of the        The SRAM changes; the taps do not, until the set is loaded
active set                         again. The next LMS write-back overwrites the word with the
                                   tap.
Host read and set loading          Set loading goes first and the host read waits.
Host write while a set loads       Waits until loading ends; loading reads the words as they
                                   stood before the write.
Host read of the word being        Returns the word being written (forwarded).
written in the same cycle
Set load while LMS is enabled      No LMS update is made from the EQ_SET write until the new taps
                                   are in use, nor from a pair that the old taps multiplied;
                                   the write-back then writes the new taps.
================================== =============================================================

Gain SRAM
---------

================================== =============================================================
Meeting                            Outcome
================================== =============================================================
Host read and schedule read        The schedule read goes first and the host read waits.
Host write and schedule read of    The schedule gets the word being written (forwarded).
the same word on one edge
Host write to the step in use      The gain in use does not change until the next turn start
                                   reads the table.
================================== =============================================================

A GAIN_DATA write never waits. Counting the first core_clk edge at which reg_req is
high as edge 1, the word is written on edge 5 and reg_ack rises on edge 7, so the
write lands two edges before the one that raises reg_ack. At every turn start the
schedule reads the word of that turn's step on edge E0 + 3 (E0 + 4 at the first
turn start seen with gain_run set), where E0 is the edge on which rev_sync is
launched (the block registers it on E0 + 1). A write that lands on that edge or
earlier is used by that turn, one on that edge through the forward. A later write
is used from the next turn start that reads that word.

Registers
---------

A write to STATUS_CLEAR in the same cycle as a new sticky event leaves the bit set.
STATUS.fifo_error of a released lane is set on the core cycle in which the read
side starts to see the write pointer behind its read pointer, and when a report of
the write side arrives. The read side sees an underflow from the cycle in which
its read pointer passes the write pointer until the write pointer passes it again,
or until a turn start finds the lane's marker with the read side's count in range.
The write side reports once when it first sees more than 10 unread entries, and
again only after its count has come back into range: down to 10 again, or, for a
count that came round through 15 and 0 (a burst that gained or lost 16 entries and
kept the alignment), at the next turn start that finds the lane's marker with the
read side's count in range. An underflow or overflow that lasts therefore sets the
bit once, so a clear written while it lasts leaves the bit clear until the next
underflow or overflow. With rev_sync stopped no turn start ends a departure, so a
count that laps and then stays in range is still taken as lasting. After a stop
that loses a multiple of 8 pairs the lane can stay aligned while its read side sees
a lasting underflow, so fifo_error reports no further underflow of that lane until
the lane is aligned again or a turn start finds its read side back in range.

An EQ_SET write during a load does not stop it. The load in progress completes, and
of the sets written during it only the last is loaded next. A register access
during core_rst_n is not accepted, and an access after the reset sees the reset
values.

The live bits of STATUS change on these edges, with E0 as above:

============= ====================================================================
Bit           Edge
============= ====================================================================
released      set on E0 + 8 of the turn in which the lane is released, and
              cleared on E0 + 8 of a turn whose check finds no marker (slip),
              or on edge 3 of a lane reset (Lane resets and bring-up)
notch_filled  set on the 514th core_clk edge after the end of a core reset, which
              writes the line's last word
prbs_locked   set or cleared on the second or third core_clk edge after the
              lane_clkN edge on which the checker locks or unlocks (a two-flop
              synchronizer), where the checker locks on the lane_clkN edge after
              the one that captures its 16th matching word
eq_loading    set on the edge that raises reg_ack for the EQ_SET write, and
              cleared on the edge on which the taps switch to the last set written
============= ====================================================================

A read sees a change made on edge e if its reg_ack rises on edge e + 2 or later.

DAC format and clip flag
========================

The DAC can take its samples in two's complement or in offset binary, and a sticky
flag reports a sample that the DAC output had to saturate. Both outlines,
aldan_scp and aldan_scp_compact, behave as described here from release 1.4,
because both are synthesized from the same RTL. The chips of both outlines drive
the same offset binary DAC part, so both reset to offset binary. CONTROL reads
back as written in bits 13:0, and after a core reset it reads 0x2000, which
leaves the DAC disabled and set for offset binary.

DAC formats
-----------

Each 14-bit sample on dac_data is coded as CONTROL.dac_offset_binary selects. The
offset binary code is the two's complement code with its top bit (bit 13 of the
earlier sample and bit 27 of the later one) inverted, that is d + 8192.

================= ================= ======== ======== ======== ===========
dac_offset_binary Format            d = 0    -8192    8191     Word for 0
================= ================= ======== ======== ======== ===========
0                 two's complement  0x0000   0x2000   0x1FFF   0x000_0000
1                 offset binary     0x2000   0x0000   0x3FFF   0x800_2000
================= ================= ======== ======== ======== ===========

With CONTROL.dac_enable clear, the DAC register holds the word for 0 of the
selected format. A write that changes dac_offset_binary applies at a pair boundary,
as any other CONTROL field does (Register map).
Both samples of a word are always in one format.

Bus during and after a reset
----------------------------

Bits 13 and 27 of the DAC register are set by core_rst_n and the other bits are
cleared, so dac_data carries 0x800_2000 (0x2000 in each sample) from the moment
core_rst_n is asserted. After the reset CONTROL is 0x2000, so the bus stays at
0x800_2000 until the host writes CONTROL. This holds for every core reset, also
one in mid-traffic, which could otherwise drive the kicker to negative full scale
through an offset binary DAC. Note that a two's complement DAC reads 0x2000
as -8192, during the reset and until the host clears dac_offset_binary (the
integration notes, section DAC format).

Clip flag
---------

STATUS.dac_clip is set on the core_clk edge after the one on which the DAC register
takes a word in which sat_14 limited either sample, in either direction, with
CONTROL.dac_enable set. A sample is limited when round_6(w) lies outside -8192 to
8191, so a result of exactly -8192 or 8191 does not set the flag. The flag stays
set until a write of 1 to STATUS_CLEAR bit 19. The clear takes effect on the edge
that ends the cycle in which the write is performed, and if a clip sets the flag
on that same edge, the flag stays set. A lane reset does not touch the flag.

For example, with edges counted from k:

====== ================================ ======================== ===============
Edge   DAC register takes               STATUS_CLEAR bit 19      dac_clip after
                                        written in the cycle     the edge
                                        ending at this edge
====== ================================ ======================== ===============
k      a word with a limited sample     no                       0
k + 1  a word within range              no                       1
k + 2  a word within range              yes                      0
k + 3  a word with a limited sample     no                       0
k + 4  a word within range              yes                      1
====== ================================ ======================== ===============

A later clear, with no limited sample taken on the edge before it, clears the flag.

Changes from release 1.2
========================

Release 1.3 carried this behaviour as a separate configuration of aldan_scp alone.
From release 1.4 it is the behaviour of both outlines. The rest of the block is
as in release 1.2, with the same latency and throughput.

=================================== ======================= ==============================
Item                                Release 1.2             From release 1.4
=================================== ======================= ==============================
ID                                  0x414C_4401             0x414C_4402
CONTROL bit 13                      reads 0, write ignored  dac_offset_binary, RW
CONTROL reset value                 0                       0x2000
STATUS bit 19                       reads 0                 dac_clip, sticky
STATUS_CLEAR bit 19                 no effect               clears dac_clip
dac_data during core_rst_n          0x000_0000              0x800_2000
dac_data after a reset, until       0x000_0000              0x800_2000
CONTROL is written
dac_data with dac_enable clear      0x000_0000              word for 0 of the selected
                                                            format (0x800_2000 in offset
                                                            binary)
=================================== ======================= ==============================
