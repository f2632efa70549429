// Port-level testbench of the clock-gated register groups of aldan_scp
module clock_gating_tb;

  import aldan_tb_pkg::*;
  `include "aldan_port_bench.svh"

  // ---------------------------------------------------------------------------
  // registers run

  logic [9:0] listed_read_only [9];

  function automatic logic [9:0] unlisted_address();
    logic [9:0] address;
    if ($urandom_range(0, 1)) return writable($urandom_range(0, 14)) | (10'h1 << $urandom_range(7, 9));
    do address = 10'($urandom_range(0, 127)); while (register_kind(address) != REG_NONE);
    return address;
  endfunction

  // a write the block must ignore, a read, or a memory access that moves one address register
  task automatic side_access();
    logic [9:0] address;
    case ($urandom_range(0, 5))
      0: write_register(listed_read_only[$urandom_range(0, 8)], $urandom);
      1: write_register(unlisted_address(), $urandom);
      2: begin
        do address = 10'($urandom_range(0, 127)); while (register_kind(address) == REG_MEMORY);
        read_check(address, "read between writes");
      end
      3: read_check(unlisted_address(), "unlisted address");
      4: write_register($urandom_range(0, 1) ? ADDR_COEF_DATA : ADDR_GAIN_DATA, $urandom);
      default: read_check($urandom_range(0, 1) ? ADDR_COEF_DATA : ADDR_GAIN_DATA, "memory read between writes");
    endcase
  endtask

  task automatic read_all(string what);
    int order [$];
    for (int index = 0; index < 128; index++) begin
      if (register_kind(10'(index)) != REG_MEMORY) order.push_back(index);
    end
    shuffle(order);
    foreach (order[k]) read_check(10'(order[k]), what);
  endtask

  // a write whose request rises in the first core cycle after the reset ends
  task automatic first_cycle_write();
    logic [9:0] address;
    address = writable($urandom_range(0, 14));
    host_gap_ns = 0;
    #(real'($urandom_range(0, period_ps - 2000)) / 1000.0);
    write_register(address, $urandom);
    read_check(address, "write in the first cycle after core_rst_n");
  endtask

  task automatic core_reset(string what);
    real length;
    length = 50.0 + real'($urandom_range(0, 100000)) / 1000.0;
    #(real'($urandom_range(0, period_ps)) / 1000.0);
    core_rst_n = 1'b0;
    #(length);
    release_core_reset();
    first_cycle_write();
    read_all(what);
  endtask

  // every writable register in random order with random values, then read back
  task automatic register_round(int gap_ns, bit reset_inside);
    int order [$];
    int reset_at;
    for (int index = 0; index < 15; index++) order.push_back(index);
    shuffle(order);
    reset_at = reset_inside ? $urandom_range(3, 12) : -1;
    host_gap_ns = gap_ns;
    foreach (order[k]) begin
      if (k == reset_at) core_reset("reset values after a reset between writes");
      host_gap_ns = gap_ns;
      write_register(writable(order[k]), $urandom);
      if ($urandom_range(0, 2) == 0) side_access();
    end

    // every read-only address and a few unlisted ones take a write that must change nothing
    for (int index = 0; index < 9; index++) write_register(listed_read_only[index], $urandom);
    repeat (4) write_register(unlisted_address(), $urandom);
    shuffle(order);
    foreach (order[k]) read_check(writable(order[k]), "read back after a round of writes");
  endtask

  task automatic turn_start_pulse();
    rev_pulse_at = cycle + 8;
    wait_cycles(70);
  endtask

  task automatic notch_restart_flag();
    int delay;
    wait_until_cycle(reset_release_cycle + 600);
    host_gap_ns = 20;
    write_register(ADDR_CONTROL, 32'h1 << CONTROL_NOTCH);
    write_register(ADDR_TRACKER_CONTROL, 32'h0);

    // a change outside the lead with the notch active restarts the read and sets the flag
    delay = ($urandom_range(64, 480) << 6) | $urandom_range(0, 63);
    write_register(ADDR_NOTCH_DELAY, delay);
    wait_cycles(30);
    turn_start_pulse();
    status_expected[STATUS_NOTCH_RESTART] = 1'b1;
    applied_model = (32'd5 << APPLIED_LEAD) | 32'(delay);
    applied_known = 1'b1;
    read_check(ADDR_STATUS, "notch_restart after a restart with the notch active");
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay after a restart");

    // STATUS_CLEAR without bit 18, other writes, then with it
    write_register(ADDR_STATUS_CLEAR, ~(32'h1 << STATUS_NOTCH_RESTART));
    read_check(ADDR_STATUS, "notch_restart after STATUS_CLEAR without bit 18");
    register_round(0, 1'b0);
    read_check(ADDR_STATUS, "notch_restart after a round of writes");
    write_register(ADDR_STATUS_CLEAR, $urandom | (32'h1 << STATUS_NOTCH_RESTART));
    read_check(ADDR_STATUS, "notch_restart after STATUS_CLEAR");

    // a restart with the notch disabled leaves the flag clear
    write_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_TRACKER_CONTROL, 32'h0);
    delay = ($urandom_range(600, 1000) << 6) | $urandom_range(0, 63);
    write_register(ADDR_NOTCH_DELAY, delay);
    wait_cycles(30);
    turn_start_pulse();
    applied_model = (32'd5 << APPLIED_LEAD) | 32'(delay);
    read_check(ADDR_STATUS, "notch_restart after a restart with the notch disabled");
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay after a restart");

    // an exact change 10 samples shorter takes the lead to 0
    write_register(ADDR_CONTROL, 32'h1 << CONTROL_NOTCH);
    delay -= 10 << 6;
    write_register(ADDR_NOTCH_DELAY, delay);
    wait_cycles(30);
    turn_start_pulse();
    applied_model = 32'(delay);
    read_check(ADDR_STATUS, "notch_restart after an exact change");
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay after an exact change");
  endtask

  task automatic run_registers();
    listed_read_only = '{ADDR_ID, ADDR_STATUS, ADDR_STATUS_CLEAR, ADDR_PRBS_ERRORS, ADDR_PRBS_ERRORS + 10'd1,
                         ADDR_PRBS_ERRORS + 10'd3, ADDR_TRACKER_OFFSET, ADDR_NOTCH_DELAY_APPLIED, ADDR_GAIN_STATUS};
    // The lanes stay in reset and send zeros, so STATUS.released stays clear and the DAC at zero
    // whatever the registers hold. A random CONTROL may start LMS, whose write-back can rewrite
    // a coefficient word at any time, so only the address advance of COEF_DATA is checked here.
    coef_checked = 1'b0;
    status_mask = STATUS_STICKY;
    quiet_from = 0;
    dac_from = 0;
    dac_checks = 1'b1;

    note("reset held from the start, then a write in the first cycle after it");
    start_after_reset(1'b0);
    first_cycle_write();
    status_mask = STATUS_STICKY | STATUS_RELEASED;
    read_all("reset values");

    note("rounds of writes, with resets between writes");
    for (int round = 0; round < 6; round++) register_round(round % 2 ? 60 : 0, round == 1 || round == 4);

    note("notch_restart and STATUS_CLEAR");
    notch_restart_flag();
    register_round(0, 1'b0);
    read_all("final sweep");
  endtask

  // ---------------------------------------------------------------------------
  // memories run

  task automatic memory_accesses(bit gain);
    logic [9:0] address_register;
    logic [9:0] data_register;
    int         size;
    int         start;
    int         word;
    string      name;
    address_register = gain ? ADDR_GAIN_ADDRESS : ADDR_COEF_ADDRESS;
    data_register = gain ? ADDR_GAIN_DATA : ADDR_COEF_DATA;
    size = gain ? 1024 : 512;
    name = gain ? "gain table" : "coefficient SRAM";

    // single accesses with idle cycles between, across the top of the memory
    host_gap_ns = 80;
    start = size - $urandom_range(3, 8);
    set_memory_address(gain, start);
    repeat (10) write_register(data_register, $urandom);
    read_check(address_register, {name, " address after single writes"});
    set_memory_address(gain, start);
    repeat (10) read_check(data_register, {name, " single reads"});
    read_check(address_register, {name, " address after single reads"});

    // back-to-back
    host_gap_ns = 0;
    start = $urandom_range(0, size - 1);
    set_memory_address(gain, start);
    repeat (20) write_register(data_register, $urandom);
    read_check(address_register, {name, " address after back-to-back writes"});
    set_memory_address(gain, start);
    repeat (20) read_check(data_register, {name, " back-to-back reads"});
    read_check(address_register, {name, " address after back-to-back reads"});

    // read after write of the same word, and a word written twice
    repeat (8) begin
      word = $urandom_range(0, size - 1);
      set_memory_address(gain, word);
      write_register(data_register, $urandom);
      if ($urandom_range(0, 1)) begin
        set_memory_address(gain, word);
        write_register(data_register, $urandom);
      end
      set_memory_address(gain, word);
      read_check(data_register, {name, " read after write"});
      read_check(address_register, {name, " address after read after write"});
    end

    // random mix
    repeat (40) begin
      host_gap_ns = $urandom_range(0, 1) ? 0 : 50;
      case ($urandom_range(0, 9))
        0, 1, 2, 3: write_register(data_register, $urandom);
        4, 5, 6: read_check(data_register, {name, " mixed accesses"});
        7: set_memory_address(gain, $urandom_range(0, size - 1));
        default: read_check(address_register, {name, " address in mixed accesses"});
      endcase
    end
  endtask

  function automatic int tap_value();
    int value;
    do value = $urandom_range(0, 65535) - 32768; while (value == 0);
    return value;
  endfunction

  // accesses to both memories in turn, each address register read after the other's accesses
  task automatic both_memories();
    bit gain;
    repeat (40) begin
      gain = $urandom_range(0, 1);
      host_gap_ns = $urandom_range(0, 1) ? 0 : 50;
      case ($urandom_range(0, 5))
        0, 1: write_register(gain ? ADDR_GAIN_DATA : ADDR_COEF_DATA, $urandom);
        2: read_check(gain ? ADDR_GAIN_DATA : ADDR_COEF_DATA, "both memories in turn");
        3: set_memory_address(gain, $urandom_range(0, gain ? 1023 : 511));
        default: read_check(gain ? ADDR_GAIN_ADDRESS : ADDR_COEF_ADDRESS, "address register beside the other memory");
      endcase
    end
  endtask

  // set `set` holds one nonzero tap; EQ_SET loads it while the lane sends zeros
  task automatic load_single_tap(int set, int tap, int value);
    int id;
    host_gap_ns = 0;
    set_memory_address(1'b0, 8 * set);
    for (int word = 0; word < 8; word++) begin
      if (word == tap / 2) write_register(ADDR_COEF_DATA, tap % 2 ? 32'(value) << 16 : 32'(value) & 32'hFFFF);
      else write_register(ADDR_COEF_DATA, 32'h0);
    end
    id = tap_set_count;
    tap_set_count++;
    for (int j = 0; j < EQ_TAPS; j++) tap_sets[id][j] = (j == tap) ? value : 0;

    quiet_from = cycle + 3;
    quiet_to = FAR;
    wait_cycles(40);
    write_register(ADDR_EQ_SET, 32'(set) | ($urandom << 6));
    path_taps = id;
    wait_cycles(30);
    quiet_to = cycle + 3;
    read_check(ADDR_EQ_SET, "EQ_SET after a load");
  endtask

  // LMS at step 0 leaves the taps alone and writes them back over the active set's words
  task automatic lms_write_back(int set);
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] mask;
    int          id;
    id = path_taps;
    set_memory_address(1'b0, 8 * set);
    repeat (4) write_register(ADDR_COEF_DATA, $urandom);
    set_memory_address(1'b0, 8 * set);
    repeat (4) read_check(ADDR_COEF_DATA, "active set overwritten by the host");
    wait_cycles(100);
    write_register(ADDR_CONTROL, path_control | (32'h1 << CONTROL_LMS));
    wait_cycles(200);
    write_register(ADDR_CONTROL, path_control);
    wait_cycles(40);

    set_memory_address(1'b0, 8 * set);
    for (int word = 0; word < 4; word++) begin
      read_register(ADDR_COEF_DATA, result);
      register_model[ADDR_COEF_ADDRESS] = (register_model[ADDR_COEF_ADDRESS] + 1) % 512;
      expected = {16'(tap_sets[id][2 * word + 1 < EQ_TAPS ? 2 * word + 1 : 0]), 16'(tap_sets[id][2 * word])};
      mask = (2 * word + 1 < EQ_TAPS) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      if ((result & mask) !== (expected & mask)) begin
        fail($sformatf("word %0d of set %0d reads %08h after the LMS write-back, taps %08h (mask %08h)",
                       8 * set + word, set, result, expected, mask));
      end
      coef_model[8 * set + word] = result;
    end
    for (int word = 3; word < 8; word++) coef_known[8 * set + word] = 1'b0;
  endtask

  task automatic gain_schedule();
    int turn0;
    int slot;
    int turn;
    int step;
    int value;
    logic [31:0] result;
    logic [31:0] expected;

    host_gap_ns = 0;
    set_memory_address(1'b1, 0);
    repeat (4) write_register(ADDR_GAIN_DATA, $urandom_range(1, 255));
    write_register(ADDR_GAIN_CONTROL, 32'd3 | (32'd1 << 16) | ($urandom & 32'hFC00_FC00));
    schedule_last = 3;
    schedule_per_step = 1;

    // gain_run is written while the lane sends zeros, and the schedule starts at the next turn start
    wait_position(15, 25);
    quiet_from = cycle + 3;
    quiet_to = FAR;
    wait_cycles(35);
    write_register(ADDR_CONTROL, path_control | (32'h1 << CONTROL_GAIN));
    if (next_mark - cycle < 20) fail("bench: gain_run written too close to a turn start");
    turn0 = turn_count + 1;
    schedule_turn0 = turn0;
    schedule_on = 1'b1;
    quiet_to = next_mark - 1;

    for (int t = 0; t < 10; t++) begin
      wait_turn(turn0 + t, 40);
      // the turn whose pairs are in the gain stage
      slot = (cycle - 16) % HISTORY;
      turn = turn_of[slot] - turn0;
      step = (turn / 2) % 4;
      read_register(ADDR_GAIN_STATUS, result);
      expected = (32'(gain_of[slot]) << 16) | 32'(step);
      if (result !== expected) fail($sformatf("GAIN_STATUS %08h in turn %0d of the schedule, expected %08h", result, turn, expected));

      // a word two steps ahead, and the word in use in the last turn of a step and in the first
      if (t == 2) begin
        set_memory_address(1'b1, (step + 2) % 4);
        write_register(ADDR_GAIN_DATA, $urandom_range(1, 255));
      end
      if (t == 1 || t == 4) begin
        set_memory_address(1'b1, step);
        do value = $urandom_range(1, 255); while (value == gain_image[step]);
        write_register(ADDR_GAIN_DATA, value);
        read_register(ADDR_GAIN_STATUS, result);
        if (result !== expected) fail($sformatf("GAIN_STATUS %08h after a write to the step in use, expected %08h", result, expected));
      end
      if (t == 3 || t == 7) begin
        set_memory_address(1'b1, 0);
        repeat (4) read_check(ADDR_GAIN_DATA, "gain table while the schedule runs");
      end
    end

    quiet_from = cycle + 3;
    quiet_to = FAR;
    wait_cycles(40);
    write_register(ADDR_CONTROL, path_control);
    schedule_on = 1'b0;
    wait_cycles(30);
    quiet_to = cycle + 3;
  endtask

  task automatic run_memories();
    int set;
    int other;
    turn_length = 100;
    next_mark = 180;
    turns_on = 1'b1;
    amplitude = 2047;
    valid_low_permille = 10;
    random_phases();
    dac_from = 0;
    dac_checks = 1'b1;

    start_after_reset(1'b1);
    path_control = 32'h1 | (32'h1 << CONTROL_DAC);
    write_register(ADDR_CONTROL, path_control);

    note("coefficient SRAM through COEF_ADDRESS and COEF_DATA");
    memory_accesses(1'b0);
    note("gain table through GAIN_ADDRESS and GAIN_DATA");
    memory_accesses(1'b1);
    note("both memories in turn");
    both_memories();
    wait_until_cycle(lane_live_at[0] == FAR ? cycle : lane_live_at[0] + 50);

    note("single-tap sets loaded through EQ_SET");
    set = $urandom_range(1, 63);
    load_single_tap(set, $urandom_range(0, EQ_TAPS - 1), tap_value());
    wait_cycles(150);
    do other = $urandom_range(1, 63); while (other == set);
    load_single_tap(other, $urandom_range(0, EQ_TAPS - 1), tap_value());
    wait_cycles(150);

    note("LMS write-back into the active set");
    lms_write_back(other);

    note("gain schedule from the gain table");
    gain_schedule();
    wait_cycles(100);
    read_check(ADDR_COEF_ADDRESS, "COEF_ADDRESS at the end");
    read_check(ADDR_GAIN_ADDRESS, "GAIN_ADDRESS at the end");
    read_check(ADDR_STATUS, "STATUS at the end");
    if (lane_words[0] < 2000) fail($sformatf("only %0d words of lane 0 reached the DAC", lane_words[0]));
  endtask

  // ---------------------------------------------------------------------------
  // lanes run

  task automatic lane_reset(int lane);
    real length;
    int  release_position;
    int  release_cycle;
    length = 80.0 + real'($urandom_range(0, 200000)) / 1000.0;
    release_position = $urandom_range(30, 55);
    wait_position(release_position - int'(length / period) - 1, release_position - int'(length / period) - 1);
    #(real'($urandom_range(0, period_ps - 100)) / 1000.0);
    lane_rst_n[lane] = 1'b0;
    lane_reset_asserted(lane);

    // the receiver comes back at a new phase
    #(length / 2.0);
    lane_offset_ps[lane] = $urandom_range(0, 2 * period_ps);
    lane_target_ps[lane] = lane_offset_ps[lane];
    #(length / 2.0);
    lane_rst_n[lane] = 1'b1;
    release_cycle = cycle;
    lane_live_at[lane] = live_launch(release_cycle);

    wait_cycles(30);
    check_status(32'hF & ~(32'h1 << lane), STATUS_STICKY | STATUS_RELEASED, $sformatf("STATUS during lane %0d realignment", lane));
    wait_until_cycle(lane_live_at[lane] + LATENCY + 120);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, $sformatf("STATUS after lane %0d reset", lane));
  endtask

  task automatic notch_phase();
    int whole;
    int delay;
    int turn;
    logic [31:0] status_seen;

    whole = $urandom_range(75, 119);
    delay = (whole << 6) | $urandom_range(1, 63);
    amplitude = 700;
    wait_position(30, 60);
    write_register(ADDR_NOTCH_DELAY, delay);
    delay_next = delay;
    turn = turn_count + 1;

    // enabled in the middle of the turn after the restart
    wait_turn(turn, 20);
    switch_notch(1'b1);
    wait_turn(turn + 1, 50);
    applied_model = (32'd5 << APPLIED_LEAD) | 32'(delay);
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay with the notch on");
    check_status(32'hF | STATUS_FILLED, STATUS_STICKY | STATUS_RELEASED | STATUS_FILLED, "STATUS with the notch on");

    // 10 samples shorter at lead 5, then 10 longer at lead 0, both exact
    delay = ((whole - 10) << 6) | $urandom_range(0, 63);
    write_register(ADDR_NOTCH_DELAY, delay);
    delay_next = delay;
    wait_turn(turn + 2, 50);
    applied_model = 32'(delay);
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay after 10 samples shorter");
    delay = (whole << 6) | $urandom_range(0, 63);
    write_register(ADDR_NOTCH_DELAY, delay);
    delay_next = delay;
    wait_turn(turn + 3, 50);
    applied_model = (32'd5 << APPLIED_LEAD) | 32'(delay);
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay after 10 samples longer");
    check_status(32'hF | STATUS_FILLED, STATUS_STICKY | STATUS_RELEASED | STATUS_FILLED, "STATUS after exact changes");

    wait_turn(turn + 4, 20);
    switch_notch(1'b0);
    write_register(ADDR_NOTCH_DELAY, NOTCH_DELAY_RESET);
    delay_next = NOTCH_DELAY_RESET;
    amplitude = 2047;
  endtask

  // The tracker sees |y| = the level of each turn, since the notch is off and lane 0 sends
  // samples of that magnitude with random signs.
  task automatic tracker_cycles(int window_log, int step, int limit, int levels [$], int turns);
    int window;
    int span;
    int turn0;
    int position;
    int request;
    logic [31:0] control;
    window = 1 << window_log;
    span = 2 * window + 3;
    write_register(ADDR_TRACKER_CONTROL, 32'(window_log) | (32'(step) << 4) | (32'(limit) << 8));
    wait_position(30, 50);
    control = path_control | (32'h1 << CONTROL_TRACKER);
    tracker_levels = levels;
    write_register(ADDR_CONTROL, control);
    turn0 = turn_count + 1;
    tracker_turn0 = turn0;
    tracker_pattern = 1'b1;

    for (int k = 0; k < turns; k++) begin
      wait_turn(turn0 + k, 40);
      position = k % span;
      if (position == 0 && k > 0) begin
        // the decision at the end of the cycle, from the two sums of that cycle
        int sum_a;
        int sum_b;
        int first;
        first = k - span;
        sum_a = 0;
        sum_b = 0;
        for (int t = 1; t <= window; t++) sum_a += levels[first + t];
        for (int t = window + 2; t <= 2 * window + 1; t++) sum_b += levels[first + t];
        if (sum_a < sum_b) offset_model += step;
        if (sum_b < sum_a) offset_model -= step;
        if (offset_model > limit) offset_model = limit;
        if (offset_model < -limit) offset_model = -limit;
      end
      request = notch_request(NOTCH_DELAY_RESET, offset_model + (position <= window ? step : -step));
      applied_model = (32'd5 << APPLIED_LEAD) | 32'(request);
      read_check(ADDR_TRACKER_OFFSET, $sformatf("TRACKER_OFFSET in turn %0d of the tracker", k));
      read_check(ADDR_NOTCH_DELAY_APPLIED, $sformatf("applied delay in turn %0d of the tracker", k));
    end

    write_register(ADDR_CONTROL, path_control);
    tracker_pattern = 1'b0;
    wait_turn(turn0 + turns, 40);
    applied_model = (32'd5 << APPLIED_LEAD) | 32'(notch_request(NOTCH_DELAY_RESET, offset_model));
    read_check(ADDR_TRACKER_OFFSET, "TRACKER_OFFSET with the tracker off");
    read_check(ADDR_NOTCH_DELAY_APPLIED, "applied delay with the tracker off");
  endtask

  task automatic slip_and_clear();
    int lane;
    int mark;
    logic [31:0] clear;
    lane = $urandom_range(0, 3);
    mark = next_mark_from(cycle + 24);
    either_from[lane] = mark - 16;
    either_to[lane] = mark + 2 * turn_length - 1;
    slip_lane = lane;
    slip_launch = mark;
    wait_until_cycle(mark + 40);
    check_status(32'hF & ~(32'h1 << lane) | (32'h10 << lane), STATUS_STICKY | STATUS_RELEASED,
                 $sformatf("STATUS after a marked word with lane_valid low on lane %0d", lane));
    wait_until_cycle(mark + 2 * turn_length + 40);
    check_status(32'hF | (32'h10 << lane), STATUS_STICKY | STATUS_RELEASED, "STATUS after the slip's realignment");
    clear = ~(32'h10 << lane);
    write_register(ADDR_STATUS_CLEAR, clear);
    check_status(32'hF | (32'h10 << lane), STATUS_STICKY | STATUS_RELEASED, "STATUS_CLEAR without the slip bit");
    write_register(ADDR_STATUS_CLEAR, $urandom | (32'h10 << lane));
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS_CLEAR of the slip bit");
  endtask

  task automatic run_lanes();
    logic [31:0] negate;
    int order [$];
    int short_window [$];
    int long_window [$];
    turn_length = 160;
    next_mark = 120;
    turns_on = 1'b1;
    amplitude = 2047;
    valid_low_permille = 15;
    random_phases();
    dac_from = 0;
    dac_checks = 1'b1;

    note("all lanes from the core reset");
    start_after_reset(1'b1);
    negate = 32'($urandom_range(0, 15)) << 4;
    path_control = 32'hF | negate | (32'h1 << CONTROL_DAC);
    write_register(ADDR_CONTROL, path_control);
    wait_until_cycle(lane_live_at[0] == FAR ? cycle : lane_live_at[0] + 2 * turn_length);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS after alignment");

    note("each lane reset alone in traffic");
    for (int lane = 0; lane < 4; lane++) order.push_back(lane);
    shuffle(order);
    foreach (order[k]) lane_reset(order[k]);

    note("one lane at a time");
    for (int lane = 0; lane < 4; lane++) begin
      change_path_control((32'h1 << lane) | (32'($urandom_range(0, 1)) << (4 + lane)) | (32'h1 << CONTROL_DAC));
      wait_cycles(120);
    end
    change_path_control(32'hF | (32'($urandom_range(0, 15)) << 4) | (32'h1 << CONTROL_DAC));

    note("notch with K = 0");
    notch_phase();

    note("tracker sums");
    turn_length = 100;
    change_path_control(32'h1 | (32'h1 << CONTROL_DAC));
    wait_turn(turn_count + 2, 0);
    short_window = '{1500, 100, 1500, 1000, 1500,
                     1500, 600, 1500, 100, 1500,
                     1500, 100, 1500, 500, 1500};
    long_window = '{1500, 100, 300, 1500, 900, 100, 1500};
    tracker_cycles(0, 15, 40, short_window, 16);
    tracker_cycles(1, 9, 20, long_window, 8);

    note("slip on one lane, then STATUS_CLEAR");
    change_path_control(32'hF | (32'($urandom_range(0, 15)) << 4) | (32'h1 << CONTROL_DAC));
    wait_cycles(turn_length);
    slip_and_clear();
    wait_cycles(turn_length);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_words[lane] < 1500) fail($sformatf("only %0d words of lane %0d reached the DAC", lane_words[lane], lane));
    end
  endtask

  // ---------------------------------------------------------------------------
  // fifo_events run

  // With rev_sync stopped, a released lane is read one entry a core cycle and never checked
  // against a marker. A lane clock stretched by s ps a period writes one entry fewer every P / s
  // core cycles, so the true occupancy n falls from its 3 to 6 entries through zero, by one entry
  // for each period that the lane's phase moves. A synchronized pointer lags by two to three
  // updates, so the read side sees the write pointer behind its read pointer from n = 2 or 1 down
  // to n = -6 or -7, where it sees it 8 behind, and the write side sees more than 10 unread
  // entries from n = -3 or -4 on. From the start of the underflow the phase thus moves by more
  // than 3 periods before the overflow and by more than 6 before the underflow ends. The reads
  // that follow a clear end within FIFO_CHECK_ENTRIES periods of the start.
  localparam real FIFO_CHECK_ENTRIES = 2.5;
  localparam real FIFO_QUIET_ENTRIES = 3.0;
  localparam real FIFO_LASTS_ENTRIES = 6.0;

  function automatic real entries_slipped(int lane, int from_ps);
    return real'(lane_offset_ps[lane] - from_ps) / real'(period_ps);
  endfunction

  function automatic void compare_status(logic [31:0] result, logic [31:0] expected, string what);
    logic [31:0] mask;
    mask = STATUS_STICKY | STATUS_RELEASED;
    if ((result & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS reads %08h, expected %08h (mask %08h)", what, result, expected, mask));
    end
  endfunction

  // The lane leaves the combiner, and its clock runs 1.25% slow until its underflow and then its
  // overflow have set STATUS.fifo_error. A clear written while the underflow lasts must leave the
  // bit clear. The lane is then held in reset at a new phase.
  task automatic fifo_underflow(int lane, inout logic [3:0] held);
    logic [31:0] result;
    logic [31:0] error_bit;
    logic [31:0] expected;
    int  stretch;
    int  from_ps;
    int  from_cycle;
    int  seen_cycle;
    real per_entry;
    real before_read;
    real start_after;
    real seen_at;
    real checked_at;
    real back_at;

    error_bit = 32'h100 << lane;
    stretch = period_ps / 80;
    per_entry = real'(period_ps) / real'(stretch);
    change_path_control(path_control & ~(32'h1 << lane));
    expected = 32'hF & ~32'(held);
    check_status(expected, STATUS_STICKY | STATUS_RELEASED, $sformatf("STATUS before lane %0d's clock is stretched", lane));

    from_ps = lane_offset_ps[lane];
    from_cycle = cycle;
    lane_stretch_ps[lane] = stretch;
    note($sformatf("lane %0d clock %0d ps (%0.2f%%) longer than core_clk from offset %0d ps, one entry of slip every %0.1f core cycles",
                   lane, stretch, 100.0 * real'(stretch) / real'(period_ps), from_ps, per_entry));

    // the underflow starts once the 3 to 6 entries have fallen to 2 or 1
    start_after = 0.0;
    forever begin
      before_read = entries_slipped(lane, from_ps);
      read_register(ADDR_STATUS, result);
      if (result[8 + lane] === 1'b1 || entries_slipped(lane, from_ps) > 7.0) break;
      compare_status(result, expected, $sformatf("STATUS while lane %0d's occupancy falls", lane));
      start_after = before_read;
    end
    seen_at = entries_slipped(lane, from_ps);
    seen_cycle = cycle;
    if (result[8 + lane] !== 1'b1) begin
      fail($sformatf("lane %0d's fifo_error not set after %0.2f entries of slip", lane, seen_at));
    end else begin
      compare_status(result, expected | error_bit, $sformatf("STATUS at lane %0d's underflow", lane));
    end
    note($sformatf("lane %0d: fifo_error seen at %0.2f entries of slip (%0d core cycles), clear up to %0.2f; the underflow lasts to %0.2f at least and no overflow comes before %0.2f",
                   lane, seen_at, seen_cycle - from_cycle, start_after, start_after + FIFO_LASTS_ENTRIES,
                   start_after + FIFO_QUIET_ENTRIES));

    // a clear while the underflow lasts, then reads that must find the bit clear
    write_register(ADDR_STATUS_CLEAR, error_bit);
    note($sformatf("lane %0d: STATUS_CLEAR of fifo_error at %0.2f entries", lane, entries_slipped(lane, from_ps)));
    for (int k = 0; k < 3; k++) begin
      read_register(ADDR_STATUS, result);
      checked_at = entries_slipped(lane, from_ps);
      compare_status(result, expected, $sformatf("STATUS at %0.2f entries of slip, after a clear of lane %0d's fifo_error written while its underflow lasts",
                                                 checked_at, lane));
    end
    note($sformatf("lane %0d: STATUS read back at %0.2f entries (cycle %0d), %0.0f core cycles after the last read that found the bit clear before the underflow",
                   lane, checked_at, cycle, (checked_at - start_after) * per_entry));
    if (checked_at > start_after + FIFO_CHECK_ENTRIES) begin
      fail($sformatf("bench: lane %0d's reads after the clear ended %0.2f entries after the underflow started", lane, checked_at - start_after));
    end

    // the write side's overflow sets the bit again
    forever begin
      read_register(ADDR_STATUS, result);
      if (result[8 + lane] === 1'b1 || entries_slipped(lane, from_ps) > seen_at + 8.0) break;
      compare_status(result, expected, $sformatf("STATUS before lane %0d's overflow", lane));
    end
    back_at = entries_slipped(lane, from_ps);
    if (result[8 + lane] !== 1'b1) begin
      fail($sformatf("lane %0d's fifo_error not set again by the overflow, %0.2f entries of slip", lane, back_at));
    end else begin
      compare_status(result, expected | error_bit, $sformatf("STATUS at lane %0d's overflow", lane));
    end
    note($sformatf("lane %0d: fifo_error set again by the overflow, seen at %0.2f entries", lane, back_at));

    // held in reset at a new phase until the end of the run
    lane_stretch_ps[lane] = 0;
    lane_rst_n[lane] = 1'b0;
    lane_reset_asserted(lane);
    lane_offset_ps[lane] = $urandom_range(0, 2 * period_ps);
    lane_target_ps[lane] = lane_offset_ps[lane];
    held[lane] = 1'b1;
    wait_cycles(10);
    write_register(ADDR_STATUS_CLEAR, error_bit);
    check_status(32'hF & ~32'(held), STATUS_STICKY | STATUS_RELEASED, $sformatf("STATUS with lane %0d held in reset", lane));
  endtask

  // rev_sync again, the held lanes released in one cycle, back at 22 cycles and into the combiner
  task automatic fifo_restore(logic [3:0] lanes);
    int release_cycle;
    int live_end;
    int words [4];
    next_mark = cycle + 20;
    turns_on = 1'b1;
    note($sformatf("rev_sync again from launch %0d", next_mark));
    wait_position(30, 30);
    wait_cycles($urandom_range(0, 25));
    #(real'($urandom_range(0, period_ps - 100)) / 1000.0);
    lane_rst_n = lane_rst_n | lanes;
    release_cycle = cycle;
    live_end = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        lane_live_at[lane] = live_launch(release_cycle);
        if (lane_live_at[lane] > live_end) live_end = lane_live_at[lane];
      end
    end
    wait_cycles(30);
    check_status(32'hF & ~32'(lanes), STATUS_STICKY | STATUS_RELEASED, "STATUS while the lanes realign");
    wait_until_cycle(live_end + LATENCY + 120);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS after the lanes realigned");
    for (int lane = 0; lane < 4; lane++) words[lane] = lane_words[lane];
    change_path_control(path_control | 32'(lanes));
    wait_cycles(2 * turn_length);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS at the end");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_words[lane] - words[lane] < 200) begin
        fail($sformatf("only %0d words of lane %0d reached the DAC after its realignment", lane_words[lane] - words[lane], lane));
      end
    end
  endtask

  task automatic run_fifo_events();
    logic [3:0] held;
    int order [$];
    turn_length = 160;
    next_mark = 120;
    turns_on = 1'b1;
    amplitude = 2047;
    valid_low_permille = 15;
    random_phases();
    dac_from = 0;
    dac_checks = 1'b1;

    note("all lanes from the core reset");
    start_after_reset(1'b1);
    path_control = 32'hF | (32'($urandom_range(0, 15)) << 4) | (32'h1 << CONTROL_DAC);
    write_register(ADDR_CONTROL, path_control);
    wait_until_cycle(lane_live_at[0] == FAR ? cycle : lane_live_at[0] + 2 * turn_length);
    check_status(32'hF, STATUS_STICKY | STATUS_RELEASED, "STATUS after alignment");

    turns_on = 1'b0;
    wait_cycles(40);
    note("rev_sync stopped, so the lanes stay released and are never checked against a marker");

    // lane 1 first, then the others in random order
    held = '0;
    order = '{0, 2, 3};
    shuffle(order);
    order.push_front(1);
    foreach (order[k]) fifo_underflow(order[k], held);
    fifo_restore(held);
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period)) period = 12.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    period_ps = int'(period * 1000.0);
    case (test_name)
      "registers": watchdog_ns = 150_000.0;
      "memories":  watchdog_ns = 200_000.0;
      "fifo_events": watchdog_ns = 200_000.0;
      default:     watchdog_ns = 300_000.0;
    endcase
    $display("run %s, core_clk period %0.3f ns", test_name, period);
    #1;
    ready = 1'b1;
    case (test_name)
      "registers": run_registers();
      "memories":  run_memories();
      "lanes":     run_lanes();
      "fifo_events": run_fifo_events();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase
    if (words_checked == 0) fail("no DAC word was checked");
    finish_run();
  end

endmodule
