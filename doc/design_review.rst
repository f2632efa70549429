=============
Design review
=============

The plan was read against the requirements by readers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
Each row gives the failing case, its severity, the fix now in the plan, and the
test or run that covers it. Rows R1 to R9 come from the first reading of the plan,
S1 to S4 from a second one, and S5 from the testbench. Rows N1 to N8 come from a
reading of the notch's new read control (the plan, Notch, Read lead) by a reader who
had only the requirements, the plan and the interface specification, before its RTL
was written. Rows G1 to G6 come from a reading of the clock gating (the plan, Clock
gating) by another such reader, also before its RTL was written. Rows D1 to D8
come from two readings of the compact derivative's floorplan (the plan, Compact
derivative), each by a reader who had only the requirements and the plan, before
its first layout. Test names are the testbench runs (tb/README.rst).

First reading
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A turn of 500 pairs is 4 entries modulo 8. If the core reset ends one
       cycle after a rev_sync is sampled while the lane still takes that turn's
       marker, the core reads 4 entries off, a turn later, and the lane stays
       misaligned. A lane reset alone, a late receiver or missing syncs do the same.
     - high
     - Each lane is aligned by an arm and acknowledge handshake through
       synchronizers: the lane writes its next marked pair into entry 0 and the
       core releases it at the next rev_sync plus R. A lane that slips is flagged and
       aligned again.
     - Runs ``resets`` and ``latency``: every reset alone and all together, released
       at every cycle offset across the marker window, a late lane, missing syncs;
       latency_spread_cycles must be 0
   * - R2
     - The notch state w = x + k w(n-N) has a gain of 1/(1-k) at the harmonics. A
       full-scale harmonic at k = 0.9 gives 81,920, which overflows 16 bits for any
       k above 0.75.
     - high
     - The line stores v = (1-k) w, so v = (1-k) x + k vi and y = x - vi. The
       response is unchanged and v stays within one bit of x.
     - Run ``notch_max_k``: K = 65535 with a full-scale harmonic and a DC offset,
       bit for bit against the model
   * - R3
     - The read must stay a word behind the write, so a 256-word line gives offsets
       of 1 to 255 words and trims up to 509 samples only.
     - medium
     - An extra word register behind the read for the longest trims and forwarding
       of the written word at the shortest give 0 to 511.
     - Run ``trims``: trims 0, 1, 510 and 511 against the model
   * - R4
     - The SRAMs are not reset. Stale words in the notch line recirculate for about
       170 turns at k = 0.9375, and in four-state simulation the DAC never becomes
       known.
     - medium
     - Each delay line holds its output at zero until it has been written over its
       whole length since reset.
     - The four-state reset check; run ``resets`` with a reset in mid-traffic
       against the expected output
   * - R5
     - The elastic-buffer words were neither qualified nor bounded. Reading on a
       rev_sync schedule left the crossing unclassed, and the 4 x 208 storage bits
       had no timing bound.
     - medium
     - The read follows the lane's synchronized acknowledgement, and storage to
       read register has a 10 ns maximum delay with a hold false path.
     - Sign-off crossings and constrained checks; run ``latency`` sweeping the lane
       phase over the receive window
   * - R6
     - A synchronized pointer lags two to three updates, so at 6 unread words the
       lane would count 8 (full) and at 3 the core would count 0 (empty).
     - medium
     - The fill-level flags allow for the lag: the read side flags only a write
       pointer behind its own, and the write side only more than 10 unread words.
     - Runs ``latency`` and ``resets`` at both ends of the receive window with
       drift: STATUS.fifo_error must stay clear
   * - R7
     - Printing only the worst latency let a run with 22 and 23 pass, and the
       reference edge was not named.
     - medium
     - latency_cycles counts from the launch edge, latency_spread_cycles is the worst
       minus the best of a run, and the port-referenced figure is printed beside them.
     - The specification's latency goals on both figures; README table
   * - R8
     - The SRAMs' 0.04 ns slew limit on address and mask pins is met by no cell at
       ss (a buf_16 gives 0.046 ns into the pin alone), which stops repair and fails
       the slew check.
     - medium
     - An inverter pair beside each pin (a clkinv_8 at the halo's edge fed by a
       bufinv_16), a run-time copy of the view without the limit for repair, a
       maximum transition in the constraints, and the pins listed as macro pins
       with that reason, judged at tt.
     - Sign-off electrical and sdc checks; ``make sram-slew-final`` at tt (run 07)
   * - R9
     - The free area was stated as three times the logic. It is about six times
       (2.96 mm² free for about 0.5 mm² of cells).
     - low
     - Corrected, and the placement density keeps the units compact.
     - Floorplan record in runs/

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The interpolator sits inside the loop. At half a sample its taps are -1/16,
       9/16, 9/16, -1/16, whose magnitudes sum to 1.25. With k = 0, a previous turn
       of +8188, -8192, -8192, +8188 and x = +8188, vi = -10239 and y = 18427, which
       wraps in a 15-bit y and changes the kick's sign. A model of the same widths
       wraps alike.
     - high
     - y is two bits wider than x (16 bits) and never saturates; v is held to one
       bit more than x by saturation before it enters the line.
     - Run ``notch_half_sample`` and the model's own test of the case
   * - S2
     - The host takes reg_rdata when reg_ack rises. With both loaded on one edge,
       reg_ack can reach its pin at 2 ns and a data bit at 9 ns, both inside the
       10 ns bound, and the host latches a stale bit.
     - medium
     - reg_rdata is loaded at least one core cycle before reg_ack rises and held
       until reg_req falls, so the 10 ns bound keeps the order at the pins.
     - Host model in every run checks that reg_rdata is stable a cycle before
       reg_ack rises and until reg_req falls
   * - S3
     - The effect of a low lane_valid was not defined. Taken as a write enable, it
       skips an entry, every later pair leaves a cycle early until the marker check
       flags a slip, and realignment costs a turn of zeros.
     - medium
     - An aligned lane writes one entry on every lane clock and stores a zero pair
       when lane_valid is low.
     - Run ``lane_valid``
   * - S4
     - Scan capture (test_mode 1, scan_en 0) was timed in neither mode. In capture
       the core-side arm flop and the lane-side synchronizer share core_clk through
       different trees, so a fast path can race on the capture pulse.
     - medium
     - A capture mode at 40 ns with every flop on core_clk is timed for setup and
       hold, and hold is repaired on paths between the core and lane trees. On the
       routed layout of run r06 hold meets by 0.083 ns at ff and setup by 3.556 ns
       at ss.
     - Sign-off, capture mode (constraints/capture.sdc) at ss, tt and ff
   * - S5
     - The line's single read port serves exactly one word a cycle, so the
       read-ahead lead that covers a shorter delay is used up and is won back only
       by a longer one. From a reset, N by +2, 0, +1 and -10 samples is exact, but a
       further -3 samples gives 7 pairs a wrong vi, which recirculates (16 of 1,911
       DAC words differ). The plan had stated the -10 to +2 window without the
       history.
     - medium
     - A programming rule does not serve a production block, so the read control
       was redesigned (rows N1 to N8). Every change applies exactly at its turn
       start; one that the lead cannot cover restarts the read, the turn's first 8
       pairs get vi = 0 and STATUS.notch_restart is set.
     - Runs ``notch_delay_history`` (the -10 then -3 case) and
       ``notch_delay_random``, word by word against the model

Notch read control
==================

The first version of the new read control held a change that the lead could not
cover to the nearest delay in range and showed it in a status bit. The reading
below found that this left the loop longer than a turn for good, and the plan now
restarts the read instead.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - From N = 990 and L = 0, with 987 requested and the notch disabled, an enable
       that lands at the pair before the turn start or at it gives a held 989.0 or
       a full 987 with 8 zero pairs, and the words differ for every later turn. The
       plan did not say which cycle's enable decides.
     - high
     - The turn-start pair's view of the enable decides. An enable that lands within
       4 cycles of a turn-start pair may be seen either way, whatever the pairs
       before it take, and both outcomes are defined.
     - Run ``notch_delay_random`` (enable changes kept apart from turn starts, and
       changes requested at every cycle from 1 before to 12 after the launch of a
       turn-start pair)
   * - N2
     - NOTCH_DELAY = 1020.0 with the offset at +255 requests 1023.98, which needs
       v[n-1025] from a line of 1,024 samples, and a 16-bit sum such as 0xFFC0 + 255
       wraps.
     - high
     - R is formed without wrap-around and held to 64.0 to 1020 + 63/64.
     - Run ``notch_delay_random`` (writes at both ends)
   * - N3
     - A request of 987 held at 989.0 stays there while the notch is active, since
       L = 0 never grows back, so the loop stays two samples longer than a turn.
     - high
     - A change outside the lead applies in full and restarts the read, with vi = 0
       for 8 pairs and notch_restart set.
     - Run ``notch_delay_history``
   * - N4
     - With held delays, the tracker compares 989.30 with a held 989.00, not a
       symmetric pair, or random-walks where both are held.
     - medium
     - Nothing is held now, so the tracker's table holds as written.
     - Run ``gain_tracker``
   * - N5
     - The tracker argument needed L = 5 when the written delay was applied, and a
       smaller limit written while the offset is larger moves N by more than 1.
     - low
     - The plan states both conditions, and such a move restarts the read.
     - Reasoning in the plan
   * - N6
     - On the long side, c' = c + 6 - L needs a word one older than eight words
       ahead of the read, and the re-read that caps L at 5 must not evict it.
     - medium
     - The cache is indexed by address, and the RTL's cycle timing keeps that word.
       A unit test takes every L and every change from -7 to +7 words against the
       model.
     - Run ``notch_delay_random`` and the notch's unit test
   * - N7
     - A bit labelled live but latched at turn starts, with no update cycle, lets a
       host read a mismatched STATUS and NOTCH_DELAY_APPLIED across a turn start.
     - low
     - notch_restart is sticky. NOTCH_DELAY_APPLIED carries the delay and the lead,
       both updated in the cycle in which the turn-start pair leaves the notch.
     - Run ``notch_delay_random``
   * - N8
     - The host could not see the lead, and the interface said "disabled" where the
       plan said "not active" and left out the 8 pairs.
     - low
     - NOTCH_DELAY_APPLIED 18:16 gives the lead, and the interface states the
       restart and its 8 pairs.
     - Run ``notch_delay_random``

Clock gating
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With each gate's clock pin balanced like a flop, a CONTROL flop behind its
       gate arrives 0.4 to 0.8 ns after the ungated flops, past the 3.5 ns
       insertion and 0.6 ns skew limits, and the lane trees take the same step on
       200 of their flops. Hold at ff into gated flops loses the gate's delay.
     - high
     - The plan states that the builder balances through the gates by hanging
       each one early, and the SRAM gates take the place of the SRAM pin
       buffers ahead of a leaf. Skew, insertion and hold are read over every sink.
     - Tree stage, the ECO stage's rebalance on extracted wires and
       ``make clock-trees`` in func, shift and capture; sign-off clocks and slack
       (hold at ff) on the final run
   * - G2
     - Rebuilding the lane trees moves the lane capture registers, which are
       core_clk's port registers in shift and capture, and the 0.058 ns of port
       skew margin is easily lost.
     - medium
     - The capture registers stay ungated, and port skew in shift and capture is
       an acceptance figure of the change.
     - Sign-off clocks on the final run
   * - G3
     - An SRAM gate's enable stuck at 1 clocks an idle port, which changes no
       output, so no functional test sees it. Dropping arm_lane from an entry
       gate's enable is invisible in the same way.
     - medium
     - Assertions bound into the units check that every gated SRAM edge has its
       select low and every selected cycle gets an edge. The arm_lane term was
       just as redundant in the load enable before, and the mutant check proves
       such mutants change no output.
     - ``make gate-assertions`` on the testbench runs; sign-off mutants
   * - G4
     - The macro's clock now comes after the gate, so its input pins lose hold
       time, and the model's held read data would hide a reader that is a cycle
       late.
     - low
     - The plan says so, and that read data are valid only in the cycle after a
       read.
     - Sign-off hold at ff; runs ``eq_lms`` and ``regs`` for the readers. A late
       reader on these two macros would still pass simulation.
   * - G5
     - If write_pointer were Gray coded, ``write_pointer[2:0] = i`` would write the
       entries out of order.
     - low
     - The plan names the binary pointer.
     - Runs ``latency`` and ``resets`` (any permutation fails the data checks)
   * - G6
     - The gates draw about 3.3 uW each at tt, 0.2 mW for 63, not 0.1 mW.
     - low
     - Figure corrected in the plan.
     - Sign-off power on the final run

Compact derivative
==================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The middle band was stated as about 450 um. The notch line and the
       coefficient SRAM (683.1 by 416.54 um) have signal pins on both long sides
       (write data at the bottom, read data at the top, on met4), so each needs its
       40 um channel to the core edge. In a core of about 2566 by 1283 um that
       leaves 1283 − 833 − 80 = 370 um, and 340 um if the coefficient SRAM sits
       under the gain table. A 450 um band with the channels would need a core at
       53% utilization and a die of about 3.86 mm².
     - high
     - Both edge channels kept, the band planned at 370 um (363 um on the SRAM
       routing grid), the coefficient SRAM under the notch line, and the gain,
       tracker and DAC logic south of the gain table.
     - The compact's floorplan record and the floorplan check's middle band,
       coefficient slot, channels and keep-outs. The first global route (run 26)
       did not pass: it overflowed by 312 tracks, with notch logic over the trims
       and in the notch line's north channel. With a placement density of 0.55
       and soft blockages over both edge channels and the gap beside the SRAMs,
       global routing had no overflow (runs 27 and 28), and the congestion maps
       of runs 26 and 32 show both
   * - D2
     - A floorplan check holding the derivative to the main configuration's 46%
       would fail it on every landing, while its outline is derived from 60%.
     - low
     - The derivative's utilization target is 60%, a setting beside its outline;
       the main configuration keeps 46%.
     - The floorplan check of each configuration with its own target
   * - D3
     - The band is 0.234 mm² inside the halos, and its multipliers, the notch cache
       and the tap registers alone need about 0.16 mm², while the free area south
       of the gain table (0.44 mm²) holds only the gain, tracker and DAC logic. The
       register port's room between the notch line and the gain table shrinks to
       0.020 mm².
     - medium
     - The band is no fence. Only the lanes' write sides and the DAC register have
       regions, and the equalizer's later stages and the register port spread east
       south of the gain table. Moving the coefficient SRAM to the south-east
       corner would undo D1's fix and is kept as the answer should the band
       overflow.
     - The compact's global placement and global route (overflow and the
       tightest area), and its routed layout's congestion map (no gcell edge
       over, the fullest at 10 of 11 met3 tracks in the equalizer)
   * - D4
     - The die of 2606.36 by 1319.20 um is 1.976:1, and with margins of 20 um it
       would be 3.444 mm², over the 3.44 mm² goal. It meets the goal by 0.05%
       because the margins round to 19.78 and 19.04 um.
     - medium
     - The plan states the margins and that the 2:1 ratio is the core's, as in
       the main outline. An exact 2:1 die (3.409 mm²) would narrow the band to
       354 um, so the core stays 2:1.
     - Sign-off's die area goal; the floorplan check's outline
   * - D5
     - The plan said that the smaller outline only lowers the static IR drop. The
       current density rises by 1.29 while the squared spans fall by 0.77, and the
       rails between met4 straps serve rows about 24% full against 15%, so the
       drop does not fall.
     - low
     - The claim is removed, and the drop is judged on the compact's routed
       layout. Straps at 28 um over the band are the answer should a rail come
       near 3%.
     - Sign-off static IR drop on the compact's routed layout
   * - D6
     - The trim block's figures (855 um with 209 um above and 212 um below) add to
       1276 um, not 1281.12 um. The slots give 859.80 um with channels of 60.26 and
       64.80 um.
     - low
     - Figures restated from the slots.
     - The floorplan check's channels
   * - D7
     - The two 512 by 32 SRAMs have pins on all four sides, not only the long
       ones, with two read address bits on the write data side, and the gain table
       has pins on its east side.
     - low
     - None needed in the slots, since every side with pins keeps at least 40 um.
       The plan says so.
     - The floorplan check's keep-out of every side with pins; the router's pin
       access on the compact layout
   * - D8
     - The plan called the derivative the frozen netlist, but the clock gates
       came after the freeze, and it said that every target but the outline is
       kept while the utilization target moves to 60%.
     - low
     - The plan names the netlist of release 1.1 and lists the utilization beside
       the outline.
     - Equivalence of the compact's stitched netlist with the RTL; the floorplan
       check's utilization

Functional change 1
===================

The section on functional change 1 was read against the requirements by a reader
who had no part in it, looking for faults in operation, at resets and mode changes,
and against the budgets. The rows name the steps of release 1.3, which carried the
change as the configuration aldan_scp_eco1 on the main outline alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset in mid-traffic drove the kicker to negative full scale. With
       the format bit resetting to 0 and the DAC register cleared by core_rst_n,
       the bus read 0 during the reset and until the host wrote CONTROL again,
       which an offset-binary DAC takes as -8192 on both samples.
     - high
     - dac_offset_binary resets to 1, and DAC register bits 13 and 27 are set by
       core_rst_n, so the bus carries 0x2000 in each sample during and after
       every reset. The two port paths are signed off again against dac_fclk.
     - The patched bench's dac_resets run and its reset monitor; the four-state
       check of the patched RTL; sign-off's port budgets on the changed layout
   * - E2
     - CONTROL bit 13 read back as 0, because the cones changed STATUS bit 19 and
       the ID but not CONTROL's read bit. A clip detect without the dac_enable
       term, or one that sees only positive overflow, would also have passed.
     - medium
     - CONTROL read bit 13 is in the cones. The runs read the bit back after each
       write, saturate with dac_enable clear and expect no flag, and take both
       limits on both sides in both formats.
     - The dac_format and dac_clip runs; the mutant check of aldan_scp_eco1
   * - E3
     - The changed logic was checked for equivalence against itself, since the
       cones came from the synthesis of the patched RTL and equivalence compared
       the changed netlist with that same synthesis.
     - medium
     - The configuration's design is the patched RTL, so sign-off's rtl check
       compares the changed netlist with it, and the equivalence step of
       ``make signoff`` proves the changed netlist against the patched RTL too.
       The cones are cut at released nets, each proved over its support.
     - Sign-off's logic group of aldan_scp_eco1; ``make eco1-equivalence``
   * - E4
     - The [frozen] placement rule forbade what the edit must do. Every empty
       site holds fill or decap, and importing whole fan-in cones leaves released
       gates without a load.
     - medium
     - The cones are cut at released nets, so no released cell loses its load.
       Only fill at the new cells' sites is taken out, and the sites left are
       filled again. The [frozen] exceptions are the three new clock sinks.
     - Sign-off's frozen check of aldan_scp_eco1 and its figures (cells moved 0,
       cells removed 0)
   * - E5
     - STATUS bit 19 was set a cycle later than the table said. The clip goes into
       a register beside the DAC register on the edge that takes the sample, and
       the sticky bit takes it on the next edge.
     - low
     - The set is defined one core cycle after the DAC register takes the clipped
       sample, and the clear rule is stated against that cycle.
     - The dac_clip run's cycle-by-cycle sweep of reads and clears around the
       clipped word

Release 1.4
===========

Rows B1 to B5 come from a reading of the plan for release 1.4, which puts
functional change 1 in both outlines and adds the SRAM clock pin slew, the spare
cells and the clock-tree checks. Rows B2 to B5 name the step that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The compact outline kept a reset chosen for another chip's DAC. Change 1
       resets to offset binary because the main chip's DAC takes offset binary,
       and the plan left the compact at two's complement for another chip. With
       the RTL shared, a core reset in mid-traffic would put 0x2000 on a two's
       complement DAC, which takes it as -8192 on both samples.
     - high
     - Both outlines reset to offset binary, since the compact's chip drives the
       same offset binary DAC part. A chip with a two's complement DAC writes
       CONTROL bit 13 to 0 before it sets dac_enable.
     - The locked testbench's reset runs (resets, dac_resets and the reset
       monitor of every run) on the RTL that both outlines synthesize, which
       passed sign-off's bench check (19 of 19) for both in run 35; the
       integration notes, section DAC format
   * - B2
     - The SRAM clock pins were aimed at 0.08 ns, twice the 0.04 ns range of the
       views, so the half-cycle reads would still be timed from tables
       extrapolated past their last index, while the address pins reach 0.04 ns
       with the same cure. The claim that 14 clock pins would fail sign-off's
       slew check did not hold, because the views' 0.04 ns limit is on the
       address and mask pins alone (run 32 passed with 0.123 ns on the clock
       pins).
     - medium
     - The clock pins are aimed at 0.04 ns at tt, and the figure is reported for
       each pin.
     - The SRAM pin slew step at tt on both layouts, which lists each clock pin:
       in run 35 the worst read 0.052 ns on the main layout (12 of 14 within the
       aim) and 0.073 ns on the compact (11 of 14), the trims' port 1 pins over
   * - B3
     - Spare groups at one regular pitch landed mostly in empty rows. At 46% with
       compact units, about 40 groups at a 260 um pitch put about 10 inside
       logic. A change in a small unit, or in one lane's write side, could then
       find its nearest spare 180 um away, with long wires on a path at +0.30 ns
       and a long clock stub for a spare flop.
     - medium
     - The groups are placed among each unit's own cells after detailed
       placement.
     - The picture of the spare groups on the placed layout and their count by
       unit in the run record (run 35: 40 groups on each outline, at least one in
       every unit and lane quarter, ``make check-spares`` passing on both)
   * - B4
     - Skew and insertion delay were taken over every clock pin, clock gate and
       mux inputs included. A lane tree whose mux input sits 0.1 ns from the pin
       and whose flops sit 1 ns from it would read 0.9 ns of skew, against
       0.5 ns with the flops matched.
     - low
     - Skew and insertion delay are taken over the sinks only, and slew over
       every pin.
     - The clock-tree script on both layouts, seen to fail on the slew of
       release 1.2's clock gates (0.243 ns at tt); in run 35 every judged pin is
       within 150 ps on both layouts, and the compact fails on skew and insertion
   * - B5
     - The spare-cell figures did not add up, and the claim that equivalence
       proves every register could not hold for spare flops that the RTL lacks.
     - low
     - A group has 13 cells, not 14, so the spares come to about 520 cells and
       1.5%. Equivalence proves every register of the RTL, and the spare flops
       are listed as added cells with their reason.
     - Sign-off's equiv and rtl checks on both layouts, and the equivalence step
       of CI. In run 35 equiv proved 5,746 of 5,746 registers' next states on
       each layout, with the 40 spare flops outside it, and ``make
       final-equivalence`` proved each routed netlist equal to the RTL
