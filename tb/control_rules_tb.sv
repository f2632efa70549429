// Port-level testbench of the control rules of aldan_scp
module control_rules_tb;

  import aldan_tb_pkg::*;
  `include "aldan_port_bench.svh"

  // ---------------------------------------------------------------------------
  // common steps

  function automatic logic [31:0] tracker_word(int window_log, int step, int limit);
    return 32'(window_log) | (32'(step) << 4) | (32'(limit) << 8);
  endfunction

  function automatic int mark_of(int turn);
    if (turn <= turn_count) return turn_mark[turn % 64];
    return next_mark + (turn - turn_count - 1) * turn_length;
  endfunction

  // Every lane from the core reset, aligned and released. The first turn start comes late enough
  // that the lanes come back at the second one, with their trim lines filled.
  task automatic start_lanes(int length, logic [31:0] control);
    int live_end;
    turn_length = length;
    next_mark = length < 160 ? 280 - length : 120;
    turns_on = 1'b1;
    random_phases();
    dac_from = 0;
    start_after_reset(1'b1);
    path_control = control;
    write_register(ADDR_CONTROL, control);
    live_end = 0;
    for (int lane = 0; lane < 4; lane++) if (lane_live_at[lane] > live_end) live_end = lane_live_at[lane];
    wait_until_cycle(live_end + LATENCY + 40);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS after alignment");
  endtask

  // ---------------------------------------------------------------------------
  // fifo_underflow run

  // The stop takes in the marked pair of the next turn, so that turn start finds no marker and
  // the lane slips before its clock comes back.
  localparam int STOP_EDGES = 400;

  task automatic underflow_clear_reads(int stop, int reads, string what);
    logic [31:0] error_bit;
    error_bit = 32'h100 << 2;
    wait_until_cycle(stop + 12);
    check_status(32'hF | error_bit, STATUS_STICKY | STATUS_RELEASED, {"STATUS at the start of lane 2's ", what});
    wait_until_cycle(stop + 30);
    write_register(ADDR_STATUS_CLEAR, error_bit);
    for (int k = 0; k < reads; k++) begin
      wait_until_cycle(stop + 50 + 20 * k);
      check_status(32'hF, STATUS_STICKY | STATUS_RELEASED,
                   $sformatf("STATUS %0d cycles into lane 2's %s, after a clear of fifo_error written while it lasts",
                             cycle - stop, what));
    end
  endtask

  task automatic run_fifo_underflow();
    int stop;
    int mark;
    logic [31:0] slip_bit;
    slip_bit = 32'h10 << 2;
    amplitude = 2047;
    valid_low_permille = 10;
    dac_checks = 1'b1;
    note("four lanes from the core reset, turns of 400 cycles");
    start_lanes(400, 32'hF | (32'h1 << CONTROL_DAC));

    note("lane 2 leaves the combiner, then its clock stops for 400 edges early in a turn");
    change_path_control(path_control & ~32'h4);
    wait_position(15, 20);
    stop = cycle + 2;
    lane_gap_from[2] = stop;
    lane_gap_to[2] = stop + STOP_EDGES;
    underflow_clear_reads(stop, 12, "underflow");

    // the turn start during the stop finds no marker, and the lane aligns again
    mark = next_mark_from(stop);
    wait_until_cycle(mark + 40);
    check_status(32'hB | slip_bit, STATUS_STICKY | STATUS_RELEASED, "STATUS after lane 2's turn start during the stop");
    wait_until_cycle(mark + 2 * turn_length + 40);
    check_status(32'hF | slip_bit, STATUS_STICKY | STATUS_RELEASED, "STATUS after lane 2 aligned again");
    write_register(ADDR_STATUS_CLEAR, STATUS_STICKY);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS after STATUS_CLEAR of every sticky bit");

    note("a second stop of lane 2's clock, to the end of the run");
    wait_position(15, 20);
    stop = cycle + 2;
    lane_gap_from[2] = stop;
    lane_gap_to[2] = FAR;
    underflow_clear_reads(stop, 4, "second underflow");
  endtask

  // ---------------------------------------------------------------------------
  // tracker_limit run

  // The bench's turns are numbered from the turn start after tracker_enable is set, so with W = 1
  // turn k is at position k % 5 of its cycle: 0 and 1 at +step, 2 to 4 at -step, S_A from turn 1
  // and S_B from turn 3. Lane 0 alone sends samples of one magnitude a turn with the notch off,
  // so |y| is that magnitude and the bench sets which sum is smaller.
  localparam int TRACKER_SPAN = 5;
  localparam int WRITTEN_DELAY = 120 << 6;

  int tracker_step_now;
  int tracker_limit_now;
  bit tracker_on;

  function automatic void hold_offset();
    if (offset_model > tracker_limit_now) offset_model = tracker_limit_now;
    if (offset_model < -tracker_limit_now) offset_model = -tracker_limit_now;
  endfunction

  // levels of a cycle whose move is +step (up) or -step
  function automatic void push_cycle(bit up);
    tracker_levels.push_back(800);
    tracker_levels.push_back(up ? 200 : 1500);
    tracker_levels.push_back(800);
    tracker_levels.push_back(up ? 1500 : 200);
    tracker_levels.push_back(800);
  endfunction

  // Turn k of the cycle starting at turn0, checked 40 cycles after its turn start; at the start
  // of a new cycle the offset moves first.
  task automatic tracker_turn(int turn0, int k);
    int position;
    int first;
    int dither;
    wait_turn(turn0 + k, 40);
    position = k % TRACKER_SPAN;
    if (tracker_on && position == 0 && k > 0) begin
      first = k - TRACKER_SPAN;
      if (tracker_levels[first + 1] < tracker_levels[first + 3]) offset_model += tracker_step_now;
      if (tracker_levels[first + 3] < tracker_levels[first + 1]) offset_model -= tracker_step_now;
      hold_offset();
    end
    dither = !tracker_on ? 0 : (position <= 1 ? tracker_step_now : -tracker_step_now);
    applied_model = (32'd5 << APPLIED_LEAD) | 32'(notch_request(WRITTEN_DELAY, offset_model + dither));
    read_check(ADDR_TRACKER_OFFSET, $sformatf("TRACKER_OFFSET in turn %0d from the enable", k));
    read_check(ADDR_NOTCH_DELAY_APPLIED, $sformatf("applied delay in turn %0d from the enable", k));
  endtask

  task automatic set_tracker_control(int step, int limit);
    write_register(ADDR_TRACKER_CONTROL, tracker_word(0, step, limit));
    tracker_step_now = step;
    tracker_limit_now = limit;
  endtask

  // the tracker enabled in the middle of a turn, so its cycle starts at the next turn start
  task automatic tracker_start(output int turn0);
    wait_position(30, 50);
    tracker_on = 1'b1;
    write_register(ADDR_CONTROL, path_control | (32'h1 << CONTROL_TRACKER));
    turn0 = turn_count + 1;
    tracker_turn0 = turn0;
  endtask

  // TRACKER_OFFSET right after a write; with `follow` a wrong offset is reported once and then
  // taken as the model's, so that the next phase is judged on its own
  task automatic offset_after(string what, bit follow);
    logic [31:0] result;
    read_register(ADDR_TRACKER_OFFSET, result);
    if (result !== 32'(offset_model)) begin
      fail($sformatf("%s: TRACKER_OFFSET reads %08h, expected %08h", what, result, 32'(offset_model)));
      if (follow) offset_model = int'($signed(result[15:0]));
    end
  endtask

  task automatic run_tracker_limit();
    int turn0;
    amplitude = 2047;
    valid_low_permille = 0;
    dac_checks = 1'b1;
    tracker_on = 1'b0;
    note("four lanes from the core reset, lane 0 alone in the combiner, notch off, turns of 100 cycles");
    start_lanes(100, 32'h1 | (32'h1 << CONTROL_DAC));
    write_register(ADDR_NOTCH_DELAY, WRITTEN_DELAY);
    set_tracker_control(15, 255);
    tracker_pattern = 1'b1;

    note("limit 255, step 15: two moves up to 30, then limit 5 written in turn 1 of the third cycle");
    tracker_levels = {};
    push_cycle(1'b1);
    push_cycle(1'b1);
    push_cycle(1'b0);
    tracker_start(turn0);
    for (int k = 0; k <= 11; k++) tracker_turn(turn0, k);
    set_tracker_control(15, 5);
    hold_offset();
    offset_after("TRACKER_OFFSET just after limit 5 was written with the offset at 30", 1'b0);
    for (int k = 12; k <= 16; k++) tracker_turn(turn0, k);

    note("tracker off, limit 5 and step 12, on again; limit 27 written late in turn 2W+2");
    write_register(ADDR_CONTROL, path_control);
    tracker_on = 1'b0;
    tracker_turn(turn0, 17);
    set_tracker_control(12, 5);
    offset_after("TRACKER_OFFSET after limit 5 and step 12 were written with the tracker off", 1'b1);
    tracker_levels = {};
    push_cycle(1'b1);
    push_cycle(1'b0);
    tracker_start(turn0);
    for (int k = 0; k <= 4; k++) tracker_turn(turn0, k);
    wait_until_cycle(mark_of(turn0 + 5) - 30);
    set_tracker_control(12, 27);
    note($sformatf("limit 27 written, acknowledged %0d cycles before the turn start that ends turn 4",
                   mark_of(turn0 + 5) - last_ack_cycle));
    for (int k = 5; k <= 10; k++) tracker_turn(turn0, k);
    write_register(ADDR_CONTROL, path_control);
    tracker_on = 1'b0;
    tracker_pattern = 1'b0;
    tracker_turn(turn0, 11);
  endtask

  // ---------------------------------------------------------------------------
  // lms_set_load run

  // LMS runs on the set with c_0 = 1.0 while EQ_SET loads the set whose taps are all zero. Every
  // update made with the zero taps has z = 0 and moves nothing, so from the switch every DAC
  // word must be zero and the loaded set must read back as zeros. The write is requested on each
  // cycle of the 8-pair update period, so that an update pair falls on every pair around the
  // switch in one of the eight loads.
  localparam int SET_UNITY = 5;
  localparam int SET_ZERO  = 9;

  int          zero_from = FAR;
  int          zero_to = FAR;
  int          zero_words = 0;
  int          zero_misses = 0;
  int          zero_first_cycle = 0;
  logic [27:0] zero_first_word;

  always @(negedge core_clk) begin
    if (ready && cycle >= zero_from && cycle <= zero_to) begin
      zero_words++;
      words_checked++;
      if (!dac_matches(28'h0, cycle)) begin
        if (zero_misses == 0) begin
          zero_first_cycle = cycle;
          zero_first_word = dac_data;
        end
        zero_misses++;
      end
    end
  end

  task automatic write_set(int set, int tap0);
    set_memory_address(1'b0, 8 * set);
    write_register(ADDR_COEF_DATA, 32'(tap0) & 32'hFFFF);
    repeat (7) write_register(ADDR_COEF_DATA, 32'h0);
  endtask

  task automatic read_zero_set(string what);
    logic [31:0] result;
    logic [31:0] mask;
    set_memory_address(1'b0, 8 * SET_ZERO);
    for (int word = 0; word < 4; word++) begin
      read_register(ADDR_COEF_DATA, result);
      register_model[ADDR_COEF_ADDRESS] = (register_model[ADDR_COEF_ADDRESS] + 1) % 512;
      mask = (2 * word + 1 < EQ_TAPS) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      if ((result & mask) !== 32'h0) begin
        fail($sformatf("%s: word %0d of set %0d reads %08h, expected 0 (mask %08h)", what, 8 * SET_ZERO + word,
                       SET_ZERO, result, mask));
      end
    end
  endtask

  task automatic run_lms_set_load();
    int mark;
    amplitude = 2047;
    valid_low_permille = 0;
    dac_checks = 1'b1;
    note("four lanes from the core reset, turns of 128 cycles");
    start_lanes(128, 32'hF | (32'h1 << CONTROL_DAC));
    host_gap_ns = 0;
    write_register(ADDR_LMS_CONTROL, 32'd3 | (32'd9 << 8));
    dac_checks = 1'b0;
    write_register(ADDR_CONTROL, path_control | (32'h1 << CONTROL_LMS));

    for (int offset = 0; offset < 8; offset++) begin
      write_set(SET_UNITY, 16384);
      write_register(ADDR_EQ_SET, SET_UNITY);
      wait_cycles(40);
      write_set(SET_ZERO, 0);

      // reg_req rises 2 ns after edge E0 + 40 + offset of a turn start
      mark = next_mark_from(cycle);
      wait_until_cycle(mark + 40 + offset);
      #2.0;
      write_register(ADDR_EQ_SET, SET_ZERO);
      zero_words = 0;
      zero_misses = 0;
      zero_from = last_ack_cycle + 30;
      zero_to = zero_from + 120;
      wait_until_cycle(zero_to + 1);
      note($sformatf("EQ_SET %0d requested at E0 + %0d: %0d of %0d DAC words nonzero", SET_ZERO, 40 + offset,
                     zero_misses, zero_words));
      if (zero_misses > 0) begin
        fail($sformatf("EQ_SET %0d (every tap 0) requested at E0 + %0d with LMS on: %0d of %0d DAC words from %0d cycles after reg_ack are not zero, first %07h at cycle %0d",
                       SET_ZERO, 40 + offset, zero_misses, zero_words, 30, zero_first_word, zero_first_cycle));
      end
      read_zero_set($sformatf("loaded set after the load requested at E0 + %0d, LMS on", 40 + offset));
    end

    write_register(ADDR_CONTROL, path_control);
    wait_cycles(40);
    read_zero_set("loaded set with LMS off");
  endtask

  // ---------------------------------------------------------------------------
  // gain_step_write run

  // Lane 0 alone sends 500 in every sample, so with the notch off and the reset taps every DAC
  // sample is sat_14(round_6(500 g)). Each turn has the gain that the bench expects for it, and
  // the words of every turn are counted and reported together.
  int          gain_expected [64];
  int          gain_words [64];
  int          gain_misses [64];
  logic [27:0] gain_first_seen [64];
  logic [27:0] gain_first_due [64];
  bit          gain_checks = 1'b0;

  function automatic logic [27:0] scaled_word(int launch, int gain);
    logic [3:0]  seen;
    logic [13:0] half [2];
    seen = '0;
    for (int h = 0; h < 2; h++) half[h] = 14'(saturate(round_shift(x_at(2 * launch + h, 4'h0, seen) * gain, 6), 14));
    return {half[1], half[0]};
  endfunction

  always @(negedge core_clk) begin
    int          launch;
    int          turn;
    logic [27:0] due;
    if (ready && gain_checks && cycle >= LATENCY) begin
      launch = cycle - LATENCY;
      turn = turn_of[launch % HISTORY] % 64;
      if (gain_expected[turn] >= 0) begin
        due = scaled_word(launch, gain_expected[turn]);
        gain_words[turn]++;
        words_checked++;
        if (due != '0) words_nonzero++;
        if (!dac_matches(due, cycle)) begin
          if (gain_misses[turn] == 0) begin
            gain_first_seen[turn] = dac_data;
            gain_first_due[turn] = due;
          end
          gain_misses[turn]++;
        end
      end
    end
  end

  // a GAIN_DATA write to word 0 whose reg_req rises 2 ns after the given edge
  task automatic timed_gain_write(int edge_index, int value);
    wait_until_cycle(edge_index);
    #2.0;
    write_register(ADDR_GAIN_DATA, value);
  endtask

  task automatic run_gain_step_write();
    int turn0;
    int last;
    logic [31:0] result;
    amplitude = 500;
    level_constant = 1'b1;
    valid_low_permille = 0;
    dac_checks = 1'b0;
    for (int turn = 0; turn < 64; turn++) begin
      gain_expected[turn] = 64;
      gain_words[turn] = 0;
      gain_misses[turn] = 0;
    end
    gain_checks = 1'b1;
    note("four lanes from the core reset, lane 0 alone at 500 in the combiner, turns of 160 cycles");
    start_lanes(160, 32'h1 | (32'h1 << CONTROL_DAC));
    host_gap_ns = 0;
    set_memory_address(1'b1, 0);
    write_register(ADDR_GAIN_DATA, 32'h50);
    write_register(ADDR_GAIN_CONTROL, 32'd3 << 16);

    note("gain_run with one step of four turns, GAIN_DATA word 0 = 0x50");
    wait_position(15, 25);
    quiet_from = cycle + 3;
    quiet_to = FAR;
    wait_cycles(35);
    write_register(ADDR_CONTROL, path_control | (32'h1 << CONTROL_GAIN));
    if (next_mark - cycle < 20) fail("bench: gain_run written too close to a turn start");
    turn0 = turn_count + 1;
    quiet_to = next_mark - 1;
    last = 11;
    for (int k = 0; k <= last; k++) begin
      if (k < 2) gain_expected[(turn0 + k) % 64] = 32'h50;
      else if (k < 5) gain_expected[(turn0 + k) % 64] = 32'h60;
      else if (k < 7) gain_expected[(turn0 + k) % 64] = 32'h70;
      else gain_expected[(turn0 + k) % 64] = 32'h48;
    end

    for (int k = 0; k <= last; k++) begin
      wait_turn(turn0 + k, 30);
      read_register(ADDR_GAIN_STATUS, result);
      if (result !== (32'(gain_expected[(turn0 + k) % 64]) << 16)) begin
        fail($sformatf("GAIN_STATUS %08h in turn %0d of the schedule, expected %08h", result, k,
                       32'(gain_expected[(turn0 + k) % 64]) << 16));
      end
      set_memory_address(1'b1, 0);

      // 0x60 lands 70 cycles before the turn start of turn 2, the step's third turn
      if (k == 1) timed_gain_write(mark_of(turn0 + 2) - 75, 32'h60);

      // 0x70 lands on E0 + 3 of turn 5, through the forward; 0x48 on E0 + 4 of turn 6
      if (k == 4) timed_gain_write(mark_of(turn0 + 5) - 2, 32'h70);
      if (k == 5) timed_gain_write(mark_of(turn0 + 6) - 1, 32'h48);
    end
    wait_until_cycle(mark_of(turn0 + last + 1) + LATENCY);
    gain_checks = 1'b0;

    for (int turn = 0; turn < turn0 && turn < 64; turn++) begin
      if (gain_misses[turn] > 0) begin
        fail($sformatf("%0d turns before the schedule: %0d of %0d DAC words wrong, first %07h where %07h is due (gain %02h)",
                       turn0 - turn, gain_misses[turn], gain_words[turn], gain_first_seen[turn], gain_first_due[turn],
                       gain_expected[turn]));
      end
    end
    for (int k = 0; k <= last; k++) begin
      int turn;
      turn = (turn0 + k) % 64;
      if (gain_words[turn] == 0) fail($sformatf("bench: no DAC word checked in turn %0d of the schedule", k));
      if (gain_misses[turn] > 0) begin
        fail($sformatf("turn %0d of the schedule (turn %0d of its step): %0d of %0d DAC words wrong, first %07h where %07h is due (gain %02h)",
                       k, k % 4, gain_misses[turn], gain_words[turn], gain_first_seen[turn], gain_first_due[turn],
                       gain_expected[turn]));
      end else begin
        note($sformatf("turn %0d of the schedule: %0d DAC words with gain %02h", k, gain_words[turn], gain_expected[turn]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // tracker_enable_edge run

  // tracker_enable is written with reg_req rising 2 ns after each edge from E0 - 9 to E0 + 2 of
  // a turn start, so that the enable lands on every cycle around it. Either that turn start is
  // turn 0 (delays +step, +step, -step from it) or the next one is (0, +step, +step). The offset
  // stays 0, because the lanes send nothing and the tracker is disabled before its decision.
  localparam int EDGE_DELAY = 200 << 6;
  localparam int EDGE_STEP = 12;

  task automatic run_tracker_enable_edge();
    int mark;
    int shift [3];
    int taken;
    int later;
    logic [31:0] result;
    dac_checks = 1'b1;
    quiet_from = 0;
    turn_length = 130;
    next_mark = 120;
    turns_on = 1'b1;
    dac_from = 0;
    note("lanes held in reset, notch on, turns of 130 cycles");
    start_after_reset(1'b0);
    wait_until_cycle(reset_release_cycle + 600);
    host_gap_ns = 0;
    write_register(ADDR_NOTCH_K, 32'h3000);
    write_register(ADDR_NOTCH_DELAY, EDGE_DELAY);
    write_register(ADDR_TRACKER_CONTROL, tracker_word(0, EDGE_STEP, 100));
    path_control = (32'h1 << CONTROL_NOTCH) | (32'h1 << CONTROL_DAC);
    write_register(ADDR_CONTROL, path_control);
    mark = next_mark_from(cycle + 1);
    wait_until_cycle(mark + 40);
    applied_model = (32'd5 << APPLIED_LEAD) | 32'(EDGE_DELAY);
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay before the tracker is enabled");

    taken = 0;
    later = 0;
    for (int request = -9; request <= 2; request++) begin
      mark = next_mark_from(cycle + 20);
      wait_until_cycle(mark + request);
      #2.0;
      write_register(ADDR_CONTROL, path_control | (32'h1 << CONTROL_TRACKER));
      for (int t = 0; t < 3; t++) begin
        wait_until_cycle(mark + t * turn_length + 40);
        read_register(ADDR_NOTCH_DELAY_APPLIED, result);
        shift[t] = int'(result[15:0]) - EDGE_DELAY;
        if (result[18:16] !== 3'd5) fail($sformatf("NOTCH_DELAY_APPLIED %08h with a lead other than 5", result));
      end
      read_check(ADDR_TRACKER_OFFSET, "TRACKER_OFFSET before the first decision");
      write_register(ADDR_CONTROL, path_control);

      if (shift[0] == EDGE_STEP && shift[1] == EDGE_STEP && shift[2] == -EDGE_STEP) begin
        taken++;
        note($sformatf("enable requested after E0 %0s%0d: taken by that turn start", request < 0 ? "- " : "+ ",
                       request < 0 ? -request : request));
      end else if (shift[0] == 0 && shift[1] == EDGE_STEP && shift[2] == EDGE_STEP) begin
        later++;
        note($sformatf("enable requested after E0 %0s%0d: taken by the next turn start", request < 0 ? "- " : "+ ",
                       request < 0 ? -request : request));
      end else begin
        fail($sformatf("enable requested after E0 %0s%0d: delays of written %0d, %0d, %0d/64 from that turn start, expected %0d, %0d, %0d (turn 0 there) or 0, %0d, %0d (turn 0 next)",
                       request < 0 ? "- " : "+ ", request < 0 ? -request : request, shift[0], shift[1], shift[2],
                       EDGE_STEP, EDGE_STEP, -EDGE_STEP, EDGE_STEP, EDGE_STEP));
      end
    end
    if (taken == 0 || later == 0) begin
      fail($sformatf("bench: %0d enables taken by their turn start and %0d by the next, both must occur", taken, later));
    end
  endtask

  // ---------------------------------------------------------------------------
  // fifo_laps run

  // With rev_sync stopped, a released lane is read one entry a core cycle and never checked
  // against a marker. A lane clock 156 ps (1.25%) short or long a period gains or loses one entry
  // every 80 core cycles, and the 4-bit pointer difference comes round every 16 entries. Each
  // lane runs on its own: fast until the write side reports, and on to a multiple of 16 entries
  // so that the pointers stand as at the start; slow until the read side and then the write side
  // report, and fast back to where the slow part began; slow again, where both sides must report
  // anew, and on for two laps after the write side.
  //
  // The write side starts at 5 to 9 unread entries and the read side 1 to 5 entries above its
  // underflow, and the write side's underflow report follows the read side's by about 3 to 6
  // entries, so the limits below leave at least two entries. A second report one lap on would set
  // the sticky bit between two reads about 8 cycles apart, so each quiet part ends one entry (80
  // cycles) past its second lap.
  localparam real LAPS_ENTRIES = 16.0;
  localparam real LAPS_HELD = 2.0 * LAPS_ENTRIES + 1.0;
  localparam real LAPS_OVERFLOW_BY = 11.0;
  localparam real LAPS_UNDERFLOW_BY = 8.0;
  localparam real LAPS_WRITE_AFTER = 8.0;

  typedef enum {
    OVER_WAIT, OVER_HELD, UNDER_READ, UNDER_WRITE, UNDER_BACK, AGAIN_READ, AGAIN_WRITE, AGAIN_HELD
  } laps_stage_t;

  laps_stage_t laps_stage [4];
  int          laps_from_ps [4];
  real         laps_report [4];
  real         laps_end [4];

  // entries gained by the write side since the stage's start, negative when the lane is slow
  function automatic real entries_ahead(int lane);
    return real'(laps_from_ps[lane] - lane_offset_ps[lane]) / real'(period_ps);
  endfunction

  function automatic void start_stage(int lane, int stretch, laps_stage_t stage);
    lane_stretch_ps[lane] = stretch;
    laps_from_ps[lane] = lane_offset_ps[lane];
    laps_stage[lane] = stage;
    note($sformatf("lane %0d: %s from offset %0d ps", lane, stage.name(), lane_offset_ps[lane]));
  endfunction

  // One STATUS read for lane `lane`; returns 1 where the bit is to be cleared.
  function automatic bit laps_step(int lane, bit error_set, int stretch);
    real moved;
    moved = entries_ahead(lane);
    case (laps_stage[lane])
      OVER_WAIT: begin
        if (error_set || moved > LAPS_OVERFLOW_BY) begin
          if (!error_set) fail($sformatf("lane %0d: no overflow reported after %0.2f entries of a fast clock", lane, moved));
          laps_report[lane] = moved;
          laps_end[lane] = LAPS_ENTRIES * $ceil((moved + LAPS_HELD) / LAPS_ENTRIES);
          note($sformatf("lane %0d: overflow reported at %0.2f entries, fast on to %0.0f", lane, moved, laps_end[lane]));
          laps_stage[lane] = OVER_HELD;
          return error_set;
        end
      end

      OVER_HELD: begin
        if (error_set) begin
          fail($sformatf("lane %0d: fifo_error set again %0.2f entries after the overflow was reported, while it lasts (cleared since)",
                         lane, moved - laps_report[lane]));
          return 1'b1;
        end
        if (moved >= laps_end[lane]) start_stage(lane, stretch, UNDER_READ);
      end

      UNDER_READ, AGAIN_READ: begin
        if (error_set || -moved > LAPS_UNDERFLOW_BY) begin
          if (!error_set) fail($sformatf("lane %0d: no underflow reported after %0.2f entries of a slow clock", lane, -moved));
          laps_report[lane] = -moved;
          note($sformatf("lane %0d: read side's report at %0.2f entries", lane, -moved));
          laps_stage[lane] = laps_stage[lane] == UNDER_READ ? UNDER_WRITE : AGAIN_WRITE;
          return error_set;
        end
      end

      UNDER_WRITE, AGAIN_WRITE: begin
        if (error_set || -moved > laps_report[lane] + LAPS_WRITE_AFTER) begin
          if (!error_set) begin
            fail($sformatf("lane %0d: the write side reported nothing within %0.2f entries of the read side in %s", lane,
                           -moved - laps_report[lane], laps_stage[lane].name()));
          end
          note($sformatf("lane %0d: write side's report at %0.2f entries", lane, -moved));
          laps_report[lane] = -moved;
          if (laps_stage[lane] == UNDER_WRITE) begin
            lane_stretch_ps[lane] = -stretch;
            laps_stage[lane] = UNDER_BACK;
          end else begin
            laps_end[lane] = laps_report[lane] + LAPS_HELD;
            laps_stage[lane] = AGAIN_HELD;
          end
          return error_set;
        end
      end

      UNDER_BACK: begin
        if (error_set) begin
          fail($sformatf("lane %0d: fifo_error set %0.2f entries before the slow stretch's start, on the way back into range",
                         lane, -moved));
          return 1'b1;
        end
        if (moved >= 0.0) start_stage(lane, stretch, AGAIN_READ);
      end

      AGAIN_HELD: begin
        if (error_set) begin
          fail($sformatf("lane %0d: fifo_error set again %0.2f entries after the write side's report, while the read side stays ahead (cleared since)",
                         lane, -moved - laps_report[lane]));
          return 1'b1;
        end
      end
    endcase
    return 1'b0;
  endfunction

  task automatic run_fifo_laps();
    int          stretch;
    bit          done;
    logic [31:0] result;
    logic [31:0] clear;
    logic [31:0] mask;
    amplitude = 2047;
    valid_low_permille = 15;
    dac_checks = 1'b1;
    note("four lanes from the core reset, turns of 160 cycles");
    start_lanes(160, 32'hF | (32'h1 << CONTROL_DAC));
    change_path_control(path_control & ~32'hF);
    turns_on = 1'b0;
    wait_cycles(40);
    note("rev_sync stopped, so the lanes stay released and are never checked against a marker");

    stretch = period_ps / 80;
    for (int lane = 0; lane < 4; lane++) start_stage(lane, -stretch, OVER_WAIT);

    mask = (STATUS_STICKY | STATUS_RELEASED) & ~32'hF00;
    forever begin
      read_register(ADDR_STATUS, result);
      if ((result & mask) !== 32'hF) fail($sformatf("STATUS reads %08h, expected every lane released and no sticky bit but fifo_error", result));
      clear = '0;
      done = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (laps_step(lane, result[8 + lane] === 1'b1, stretch)) clear[8 + lane] = 1'b1;
        if (laps_stage[lane] != AGAIN_HELD || -entries_ahead(lane) < laps_end[lane]) done = 1'b0;
      end
      if (clear != '0) write_register(ADDR_STATUS_CLEAR, clear);
      if (done) break;
    end
    note("every lane held its underflow for two laps");
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS at the end");
  endtask

  // ---------------------------------------------------------------------------
  // fifo_overflow_lap and fifo_underflow_lap runs

  // Lane 1's clock runs a fifth of a core period short (overflow) or long (underflow) for a
  // burst of edges. A burst of N edges spans N - 1 such periods, each 2.5 ns off the core's
  // 12.5 ns, so the 80 periods between 81 edges gain or lose 200 ns, exactly 16 entries. Both
  // sides' 4-bit counts then stand where they were, so the next turn start finds the marker and
  // must end the departure that the burst reported. A second burst of 97 edges moves the
  // pointers by 19.2 entries, and its departure must set fifo_error again.
  localparam int  LAP_LANE = 1;
  localparam real LAP_ENTRIES = 16.0;
  localparam real LAP_SECOND_ENTRIES = 19.2;
  localparam real LAP_READ_ENTRIES = 10.0;
  localparam int  LAP_START = 20;
  localparam int  LAP_TURNS = 16;

  bit lap_hold = 1'b0;
  bit lap_follow = 1'b0;
  bit lap_bursting = 1'b0;
  int lap_reference_ps;

  // entries gained by lane 1's write side since the first burst, negative when it has lost some
  function automatic int lap_gained();
    return int'($floor(real'(lap_reference_ps - lane_offset_ps[LAP_LANE]) / real'(period_ps)));
  endfunction

  // edges of a burst that moves the pointers by `entries`
  function automatic int lap_edges(real entries, int stretch);
    return int'(entries * real'(period_ps) / real'(stretch < 0 ? -stretch : stretch)) + 1;
  endfunction

  // core cycles for a burst to move the pointers by `entries`
  function automatic int lap_cycles(real entries, int stretch);
    return int'($ceil(entries * real'(period_ps + stretch) / real'(stretch < 0 ? -stretch : stretch)));
  endfunction

  // The lane's target is taken on each rising edge, half a period ahead of the drift step, so
  // that its phase stays where the bursts leave it.
  always @(posedge lane_clk[LAP_LANE]) begin
    if (lap_hold) lane_target_ps[LAP_LANE] = lane_offset_ps[LAP_LANE];
  end

  // The bench's lanes present launch i at their edge i, so a lane clock that laps would take
  // its marked pair along and never find the marker. Lane 1's source keeps to the core's
  // launches instead, as a capture register does when its clock runs ahead (it takes pairs
  // twice) or behind (it misses some): after a gain of G entries its edge i presents launch
  // i - G, copied into slot i before the lane reaches it. port_marker is shared, so a slot's
  // marker is replaced only ahead of its own launch or once the other lanes have read it.
  function automatic void lap_copy(int launch, int gained);
    int slot;
    int source;
    slot = launch % HISTORY;
    source = (launch - gained) % HISTORY;
    port_data[LAP_LANE][slot] = port_data[LAP_LANE][source];
    port_valid[LAP_LANE][slot] = port_valid[LAP_LANE][source];
    if (gained > 0 || gained <= -5) port_marker[slot] = port_marker[source];
  endfunction

  always @(negedge core_clk) begin
    int gained;
    if (ready && lap_follow) begin
      gained = lap_gained();
      if (gained > 0) begin
        for (int launch = cycle + 4; launch <= cycle + 3 + gained; launch++) lap_copy(launch, gained);
      end else if (gained < 0 && cycle + 3 + gained >= 0) begin
        lap_copy(cycle + 3 + gained, gained);
      end
    end
  end

  // The stretch is set on the burst's first edge, ahead of the drift step that applies it, and
  // taken off on its last.
  task automatic lap_burst(int stretch, int edges);
    @(posedge lane_clk[LAP_LANE]);
    lane_stretch_ps[LAP_LANE] = stretch;
    repeat (edges - 1) @(posedge lane_clk[LAP_LANE]);
    lane_stretch_ps[LAP_LANE] = 0;
    lap_bursting = 1'b0;
  endtask

  task automatic run_fifo_lap(bit fast);
    int          stretch;
    int          edges;
    int          mark;
    int          start;
    int          words;
    string       burst;
    logic [31:0] error_bit;
    logic [31:0] slip_bit;
    error_bit = 32'h100 << LAP_LANE;
    slip_bit = 32'h10 << LAP_LANE;
    stretch = fast ? -period_ps / 5 : period_ps / 5;
    burst = fast ? "fast" : "slow";
    amplitude = 2047;
    valid_low_permille = 10;
    dac_checks = 1'b1;
    note("four lanes from the core reset, turns of 300 cycles");
    start_lanes(300, 32'hF | (32'h1 << CONTROL_DAC));
    lap_hold = 1'b1;

    // first burst, one lap
    mark = next_mark_from(cycle + 10);
    wait_until_cycle(mark - 5);
    quiet_from = mark + 1;
    quiet_to = FAR;
    wait_until_cycle(mark + LAP_START);
    lap_reference_ps = lane_offset_ps[LAP_LANE];
    lap_follow = 1'b1;
    edges = lap_edges(LAP_ENTRIES, stretch);
    note($sformatf("lane 1's clock at %0.1f ns for %0d edges", real'(period_ps + stretch) / 1000.0, edges));
    lap_bursting = 1'b1;
    lap_burst(stretch, edges);
    note($sformatf("end of lane 1's first %s burst, %0d entries gained", burst, lap_gained()));
    if (lap_gained() != int'(fast ? LAP_ENTRIES : -LAP_ENTRIES)) begin
      fail($sformatf("bench: lane 1 gained %0d entries in its first burst", lap_gained()));
    end
    wait_cycles(30);
    quiet_to = cycle + 3;
    check_status(32'hF | error_bit, STATUS_STICKY | STATUS_RELEASED, $sformatf("STATUS after lane 1's first %s burst", burst));
    write_register(ADDR_STATUS_CLEAR, error_bit);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS after STATUS_CLEAR of fifo_error[1]");

    // lane 1 stays aligned, and its pairs reach the DAC as before
    words = lane_words[LAP_LANE];
    for (int turn = 1; turn < LAP_TURNS; turn++) begin
      wait_until_cycle(mark + turn * turn_length + 40);
      check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, $sformatf("STATUS %0d turns after lane 1's first burst", turn));
    end
    note($sformatf("%0d words of lane 1 checked at the DAC after its first burst", lane_words[LAP_LANE] - words));
    if (lane_words[LAP_LANE] == words) fail("bench: no word of lane 1 checked at the DAC after its first burst");

    note("lane 1 leaves the combiner");
    change_path_control(path_control & ~(32'h1 << LAP_LANE));

    // second burst, off the lap
    mark += LAP_TURNS * turn_length;
    wait_until_cycle(mark + LAP_START);
    start = cycle;
    edges = lap_edges(LAP_SECOND_ENTRIES, stretch);
    note($sformatf("lane 1's clock at %0.1f ns for %0d edges", real'(period_ps + stretch) / 1000.0, edges));
    lap_bursting = 1'b1;
    fork
      lap_burst(stretch, edges);
    join_none
    wait_until_cycle(start + lap_cycles(LAP_READ_ENTRIES, stretch));
    check_status(32'hF | error_bit, STATUS_STICKY | STATUS_RELEASED,
                 $sformatf("STATUS %0d cycles into lane 1's second %s burst", cycle - start, burst));
    while (lap_bursting) @(posedge core_clk);
    note($sformatf("end of lane 1's second %s burst, %0d entries gained", burst, lap_gained()));
    wait_cycles(10);
    check_status(32'hF | error_bit, STATUS_STICKY | STATUS_RELEASED, $sformatf("STATUS after lane 1's second %s burst", burst));

    // the next turn start finds no marker, and the lane aligns again
    mark += turn_length;
    wait_until_cycle(mark + 40);
    check_status((32'hF & ~(32'h1 << LAP_LANE)) | slip_bit | error_bit, STATUS_STICKY | STATUS_RELEASED,
                 "STATUS after the turn start that follows lane 1's second burst");
    wait_until_cycle(mark + turn_length + 40);
    check_status(32'hF | slip_bit | error_bit, STATUS_STICKY | STATUS_RELEASED, "STATUS after lane 1 aligned again");
    write_register(ADDR_STATUS_CLEAR, STATUS_STICKY);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS after STATUS_CLEAR of every sticky bit");
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period)) period = 12.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "fifo_underflow";
    period_ps = int'(period * 1000.0);
    watchdog_ns = test_name == "fifo_laps" ? 250_000.0 : 150_000.0;
    $display("run %s, core_clk period %0.3f ns", test_name, period);
    #1;
    ready = 1'b1;
    case (test_name)
      "fifo_underflow":      run_fifo_underflow();
      "tracker_limit":       run_tracker_limit();
      "lms_set_load":        run_lms_set_load();
      "gain_step_write":     run_gain_step_write();
      "tracker_enable_edge": run_tracker_enable_edge();
      "fifo_laps":           run_fifo_laps();
      "fifo_overflow_lap":   run_fifo_lap(1'b1);
      "fifo_underflow_lap":  run_fifo_lap(1'b0);
      default:               fail($sformatf("unknown run %s", test_name));
    endcase
    if (words_checked == 0) fail("no DAC word was checked");
    finish_run();
  end

endmodule
