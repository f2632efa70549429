// Ports, drivers, host model and DAC model of the port-level benches, included in the bench module

  localparam int  LATENCY  = 22;
  localparam int  HISTORY  = 2048;
  localparam int  EQ_TAPS  = 7;
  localparam int  FAR      = 32'h3fff_ffff;
  localparam real START_NS = 20.0;

  localparam logic [31:0] STATUS_STICKY   = 32'h0004_0FF0;
  localparam logic [31:0] STATUS_RELEASED = 32'h0000_000F;
  localparam logic [31:0] STATUS_FILLED   = 32'h0001_0000;

  typedef enum logic [1:0] {ZERO, LIVE, EITHER} lane_state_t;

  // ---------------------------------------------------------------------------
  // ports

  logic        core_clk;
  logic        core_rst_n = 1'b0;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [3:0]  lane_clk;
  logic [23:0] lane_data [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_marker;
  logic [3:0]  lane_rst_n = 4'h0;
  logic        rev_sync;
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [27:0] dac_data;
  logic        dac_fclk;

  aldan_scp dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_data0   (lane_data[0]),
    .lane_data1   (lane_data[1]),
    .lane_data2   (lane_data[2]),
    .lane_data3   (lane_data[3]),
    .lane_valid0  (lane_valid[0]),
    .lane_valid1  (lane_valid[1]),
    .lane_valid2  (lane_valid[2]),
    .lane_valid3  (lane_valid[3]),
    .lane_marker0 (lane_marker[0]),
    .lane_marker1 (lane_marker[1]),
    .lane_marker2 (lane_marker[2]),
    .lane_marker3 (lane_marker[3]),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .rev_sync     (rev_sync),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .dac_data     (dac_data),
    .dac_fclk     (dac_fclk)
  );

  // ---------------------------------------------------------------------------
  // run control and results

  string test_name;
  real   period;
  int    period_ps;
  real   watchdog_ns;
  bit    ready = 1'b0;
  int    cycle = -1;
  int    errors = 0;
  int    transfers = 0;
  int    words_checked = 0;
  int    words_nonzero = 0;
  int    words_skipped = 0;
  int    lane_words [4] = '{0, 0, 0, 0};

  function automatic void finish_run();
    $display("%0d register transfers, %0d DAC words checked (%0d nonzero, %0d skipped), %0d core cycles",
             transfers, words_checked, words_nonzero, words_skipped, cycle);
    $display("lane words at the DAC: %0d %0d %0d %0d", lane_words[0], lane_words[1], lane_words[2], lane_words[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 200) begin
      $display("ERROR too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  initial begin : watchdog
    wait (ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // core clock

  function automatic real edge_time(int index);
    return START_NS + real'(index) * period;
  endfunction

  initial begin : core_clock
    core_clk = 1'b0;
    wait (ready);
    forever begin
      #(edge_time(cycle + 1) - $realtime);
      cycle = cycle + 1;
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(int index);
    while (cycle < index) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // launch history

  logic [23:0] port_data [4][HISTORY];
  logic        port_valid [4][HISTORY];
  logic        port_marker [HISTORY];
  logic        port_rev [HISTORY];
  int          sample_low [4][HISTORY];
  int          sample_high [4][HISTORY];
  lane_state_t state [4][HISTORY];
  logic [31:0] control_of [HISTORY];
  int          taps_of [HISTORY];
  int          gain_of [HISTORY];
  int          delay_of [HISTORY];
  int          turn_of [HISTORY];

  // ---------------------------------------------------------------------------
  // lane receivers

  // Lane N presents the pair launched on core edge i at its own edge i, lane_offset_ps after the
  // launch edge, and its data change 0.5 to 5.0 ns after that edge. The offset wanders over the
  // receive window, 0 to 2 core cycles, by at most 50 ps a cycle.
  // A lane with a nonzero lane_stretch_ps leaves the window instead: its offset grows by that
  // much on every edge, so its clock runs that much longer a period than core_clk.
  // A lane clock stays low for its edges from lane_gap_from to lane_gap_to - 1.
  int lane_offset_ps [4];
  int lane_target_ps [4];
  int lane_rate_ps [4];
  int lane_stretch_ps [4];
  int lane_gap_from [4];
  int lane_gap_to [4];

  function automatic void drift(int lane);
    int choice;
    if (lane_stretch_ps[lane] != 0) begin
      lane_offset_ps[lane] += lane_stretch_ps[lane];
      lane_target_ps[lane] = lane_offset_ps[lane];
    end else if (lane_offset_ps[lane] == lane_target_ps[lane]) begin
      choice = $urandom_range(0, 9);
      if (choice < 3) lane_target_ps[lane] = 0;
      else if (choice < 6) lane_target_ps[lane] = 2 * period_ps;
      else lane_target_ps[lane] = $urandom_range(0, 2 * period_ps);
      lane_rate_ps[lane] = $urandom_range(5, 50);
    end else if (lane_offset_ps[lane] < lane_target_ps[lane]) begin
      lane_offset_ps[lane] += lane_rate_ps[lane];
      if (lane_offset_ps[lane] > lane_target_ps[lane]) lane_offset_ps[lane] = lane_target_ps[lane];
    end else begin
      lane_offset_ps[lane] -= lane_rate_ps[lane];
      if (lane_offset_ps[lane] < lane_target_ps[lane]) lane_offset_ps[lane] = lane_target_ps[lane];
    end
  endfunction

  function automatic void random_phases();
    for (int lane = 0; lane < 4; lane++) begin
      lane_offset_ps[lane] = $urandom_range(0, 2 * period_ps);
      lane_target_ps[lane] = lane_offset_ps[lane];
    end
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_receiver
    initial begin
      real rise;
      int  slot;
      lane_clk[lane] = 1'b0;
      wait (ready);
      for (int index = 0; ; index++) begin
        rise = edge_time(index) + real'(lane_offset_ps[lane]) / 1000.0;
        if (rise > $realtime) begin
          #(rise - $realtime);
          if (index < lane_gap_from[lane] || index >= lane_gap_to[lane]) begin
            lane_clk[lane] = 1'b1;
            #(0.5 + real'($urandom_range(0, 4500)) / 1000.0);
            slot = index % HISTORY;
            lane_data[lane] = port_data[lane][slot];
            lane_valid[lane] = port_valid[lane][slot];
            lane_marker[lane] = port_marker[slot];
            #(rise + period / 2.0 - $realtime);
            lane_clk[lane] = 1'b0;
          end
        end
        drift(lane);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // lane sources and rev_sync

  bit  turns_on = 1'b0;
  int  turn_length = 160;
  int  next_mark = FAR;
  int  turn_count = 0;
  int  marks [$];
  int  turn_mark [64];
  int  rev_pulse_at = -1;
  int  quiet_from = FAR;
  int  quiet_to = FAR;
  int  amplitude = 2047;
  bit  level_constant = 1'b0;
  int  valid_low_permille = 0;
  int  slip_lane = -1;
  int  slip_launch = -1;
  bit  tracker_pattern = 1'b0;
  int  tracker_turn0 = FAR;
  int  tracker_levels [$];

  // lane alignment as the bench expects it
  bit  lane_live [4];
  int  lane_live_at [4];
  int  either_from [4];
  int  either_to [4];

  // path settings, stamped on every launch
  logic [31:0] path_control = '0;
  int  path_taps = 0;
  int  path_gain = 64;
  int  path_delay = NOTCH_DELAY_RESET;
  int  delay_next = -1;
  bit  schedule_on = 1'b0;
  int  schedule_turn0 = FAR;
  int  schedule_last = 0;
  int  schedule_per_step = 0;
  int  turn_gain = 64;

  // equalizer tap sets, set 0 being the reset taps
  int  tap_sets [16][EQ_TAPS];
  int  tap_set_count = 1;

  logic [7:0] gain_image [1024];

  function automatic int tracker_level(int turn);
    int index;
    index = turn - tracker_turn0;
    if (index < 0 || index >= tracker_levels.size()) return 800;
    return tracker_levels[index];
  endfunction

  function automatic void generate_launch(int launch);
    int slot;
    int level;
    int low;
    int high;
    int turn;
    bit marked;
    bit valid;
    slot = launch % HISTORY;
    marked = turns_on && launch == next_mark;
    if (marked) begin
      next_mark += turn_length;
      turn_count++;
      marks.push_back(launch);
      if (marks.size() > 64) void'(marks.pop_front());
      turn_mark[turn_count % 64] = launch;
      if (delay_next >= 0) begin
        path_delay = delay_next;
        delay_next = -1;
      end
      if (schedule_on && turn_count >= schedule_turn0) begin
        turn = turn_count - schedule_turn0;
        turn_gain = gain_image[(turn / (schedule_per_step + 1)) % (schedule_last + 1)];
      end
    end
    port_marker[slot] = marked;
    port_rev[slot] = marked || launch == rev_pulse_at;
    turn_of[slot] = turn_count;
    control_of[slot] = path_control;
    taps_of[slot] = path_taps;
    delay_of[slot] = path_delay;
    gain_of[slot] = (schedule_on && turn_count >= schedule_turn0) ? turn_gain : path_gain;
    level = tracker_pattern ? tracker_level(turn_count) : amplitude;

    for (int lane = 0; lane < 4; lane++) begin
      if (launch >= lane_live_at[lane]) begin
        lane_live[lane] = 1'b1;
        lane_live_at[lane] = FAR;
      end
      if (launch >= quiet_from && launch <= quiet_to) begin
        low = 0;
        high = 0;
      end else if (tracker_pattern) begin
        low = $urandom_range(0, 1) ? level : -level;
        high = $urandom_range(0, 1) ? level : -level;
      end else if (level_constant) begin
        low = level;
        high = level;
      end else begin
        low = $urandom_range(0, 2 * level) - level;
        high = $urandom_range(0, 2 * level) - level;
      end
      valid = 1'b1;
      if (marked && lane == slip_lane && launch == slip_launch) valid = 1'b0;
      else if (!marked && $urandom_range(0, 999) < valid_low_permille) valid = 1'b0;
      port_valid[lane][slot] = valid;
      port_data[lane][slot] = valid ? {12'(high), 12'(low)} : 24'($urandom);
      sample_low[lane][slot] = valid ? low : 0;
      sample_high[lane][slot] = valid ? high : 0;
      if (launch >= either_from[lane] && launch <= either_to[lane]) state[lane][slot] = EITHER;
      else state[lane][slot] = lane_live[lane] ? LIVE : ZERO;
    end
  endfunction

  always @(posedge core_clk) begin
    if (ready) generate_launch(cycle + 3);
  end

  // rev_sync follows its launch edge by 1 ps to 6 ns
  initial begin : rev_driver
    logic value;
    rev_sync = 1'b0;
    wait (ready);
    forever begin
      @(posedge core_clk);
      value = port_rev[cycle % HISTORY];
      if (value !== rev_sync) begin
        #(real'($urandom_range(1, 6000)) / 1000.0);
        rev_sync = value;
      end
    end
  end

  function automatic int next_mark_from(int launch);
    int mark;
    foreach (marks[k]) if (marks[k] >= launch) return marks[k];
    mark = next_mark;
    while (mark < launch) mark += turn_length;
    return mark;
  endfunction

  function automatic int last_mark_before(int launch);
    for (int k = marks.size() - 1; k >= 0; k--) if (marks[k] <= launch) return marks[k];
    return -FAR;
  endfunction

  task automatic wait_position(int low, int high);
    int position;
    forever begin
      @(posedge core_clk);
      position = cycle - last_mark_before(cycle);
      if (position >= low && position <= high && next_mark_from(cycle) - cycle > 30) return;
    end
  endtask

  task automatic wait_turn(int turn, int position);
    while (turn_count < turn) @(posedge core_clk);
    wait_until_cycle(turn_mark[turn % 64] + position);
  endtask

  // A lane comes back at the marked pair of the second turn start that the core side sees after
  // its reset, once its trim line has filled.
  function automatic int live_launch(int release_cycle);
    int launch;
    launch = next_mark_from(next_mark_from(release_cycle + 2) + 1);
    if (launch - release_cycle < 262) fail($sformatf("bench: lane release at cycle %0d is too late in the turn", release_cycle));
    return launch;
  endfunction

  // The lane's output falls to zero a few pairs after its reset is asserted; the exact pair is
  // not specified, so the pairs around it may carry the lane or not.
  function automatic void lane_reset_asserted(int lane);
    int slot;
    lane_live[lane] = 1'b0;
    lane_live_at[lane] = FAR;
    for (int launch = cycle - 16; launch <= cycle + 3; launch++) begin
      slot = launch % HISTORY;
      if (launch > cycle - 5) state[lane][slot] = ZERO;
      else if (state[lane][slot] == LIVE) state[lane][slot] = EITHER;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // DAC model

  function automatic void notch_taps(int fraction, output longint taps [4]);
    longint m;
    longint m2;
    longint m3;
    m = fraction;
    m2 = m * m;
    m3 = m2 * m;
    taps[0] = round_shift(-m3 + 128 * m2 - 4096 * m, 5);
    taps[1] = round_shift(3 * m3 - 320 * m2 + 524288, 5);
    taps[2] = round_shift(-3 * m3 + 256 * m2 + 4096 * m, 5);
    taps[3] = round_shift(m3 - 64 * m2, 5);
  endfunction

  // combiner output of sample n; `choice` says whether a lane in an EITHER state takes part
  function automatic longint x_at(int n, logic [3:0] choice, inout logic [3:0] seen);
    int          slot;
    int          value;
    longint      total;
    logic [31:0] control;
    if (n < 0) return 0;
    slot = (n >> 1) % HISTORY;
    control = control_of[slot];
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!control[lane] || state[lane][slot] == ZERO) continue;
      if (state[lane][slot] == EITHER) begin
        seen[lane] = 1'b1;
        if (!choice[lane]) continue;
      end
      value = (n & 1) ? sample_high[lane][slot] : sample_low[lane][slot];
      total += control[4 + lane] ? -value : value;
    end
    return saturate(total, 14);
  endfunction

  // With K = 0 the line holds v = x, so the notch output has a closed form.
  function automatic longint y_at(int n, logic [3:0] choice, inout logic [3:0] seen);
    int     slot;
    int     whole;
    longint taps [4];
    longint total;
    if (n < 0) return 0;
    slot = (n >> 1) % HISTORY;
    if (!control_of[slot][CONTROL_NOTCH]) return x_at(n, choice, seen);
    whole = delay_of[slot] >> 6;
    notch_taps(delay_of[slot] & 63, taps);
    total = 0;
    for (int k = 0; k < 4; k++) total += taps[k] * x_at(n - whole + 1 - k, choice, seen);
    return x_at(n, choice, seen) - round_shift(total, 14);
  endfunction

  function automatic longint z_at(int n, logic [3:0] choice, inout logic [3:0] seen);
    int     set;
    longint total;
    set = taps_of[(n >> 1) % HISTORY];
    total = 0;
    for (int j = 0; j < EQ_TAPS; j++) begin
      if (tap_sets[set][j] != 0) total += longint'(tap_sets[set][j]) * y_at(n - j, choice, seen);
    end
    return saturate(round_shift(total, 14), 16);
  endfunction

  function automatic logic [27:0] word_at(int launch, logic [3:0] choice, inout logic [3:0] seen);
    int          slot;
    logic [13:0] half [2];
    if (launch < 0) return '0;
    slot = launch % HISTORY;
    if (!control_of[slot][CONTROL_DAC]) return '0;
    for (int h = 0; h < 2; h++) begin
      half[h] = 14'(saturate(round_shift(z_at(2 * launch + h, choice, seen) * gain_of[slot], 6), 14));
    end
    return {half[1], half[0]};
  endfunction

  bit dac_checks = 1'b0;
  int dac_from = FAR;

  // DAC format, offset binary from every core reset. A CONTROL write may land from its request
  // until 4 cycles after its acknowledgement, and in that window either format is taken.
  bit format_offset = 1'b1;
  bit format_before = 1'b1;
  int format_from = FAR;
  int format_to = FAR;

  always @(negedge core_rst_n) begin
    format_offset = 1'b1;
    format_from = FAR;
    format_to = FAR;
  end

  function automatic bit dac_matches(logic [27:0] word, int now);
    if (dac_data === (word ^ (format_offset ? DAC_OFFSET_FLIP : '0))) return 1'b1;
    return now >= format_from && now <= format_to && dac_data === (word ^ (format_before ? DAC_OFFSET_FLIP : '0));
  endfunction

  function automatic void check_dac(int now);
    int          launch;
    int          slot;
    logic [3:0]  seen;
    logic [3:0]  unused;
    logic [27:0] expected;
    bit          match;
    launch = now - LATENCY;
    if (launch < dac_from) return;
    slot = launch % HISTORY;
    seen = '0;
    expected = word_at(launch, 4'h0, seen);
    match = dac_matches(expected, now);
    if (seen != '0) begin
      // a lane that may or may not take part is tried both ways on the unity path only
      if (taps_of[slot] != 0 || control_of[slot][CONTROL_NOTCH]) begin
        words_skipped++;
        return;
      end
      for (int choice = 1; choice < 16; choice++) begin
        if ((4'(choice) & ~seen) != '0) continue;
        unused = '0;
        if (dac_matches(word_at(launch, 4'(choice), unused), now)) match = 1'b1;
      end
    end
    words_checked++;
    if (expected != '0) words_nonzero++;
    for (int lane = 0; lane < 4; lane++) begin
      if (control_of[slot][lane] && state[lane][slot] == LIVE && sample_low[lane][slot] != 0) lane_words[lane]++;
    end
    if (!match) begin
      fail($sformatf("dac_data %07h for the pair launched on cycle %0d, expected %07h%s", dac_data, launch,
                     expected, seen != '0 ? $sformatf(" (lanes %b either way)", seen) : ""));
    end
  endfunction

  always @(negedge core_clk) begin
    if (ready && cycle >= 3) begin
      if (core_rst_n === 1'b0) begin
        if (dac_data !== DAC_OFFSET_FLIP) fail($sformatf("dac_data %07h during core_rst_n", dac_data));
        if (reg_ack !== 1'b0) fail("reg_ack high during core_rst_n");
        if (reg_rdata !== '0) fail($sformatf("reg_rdata %08h during core_rst_n", reg_rdata));
      end
      if (dac_checks) check_dac(cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // register host

  int          host_gap_ns = 0;
  int          last_ack_cycle = 0;
  int          reset_release_cycle = 0;
  real         reset_release_ns = -1000.0;
  logic [31:0] register_model [1024];
  logic [31:0] coef_model [512];
  bit          coef_known [512];
  bit          gain_known [1024];
  logic [31:0] status_expected = '0;
  logic [31:0] status_mask = STATUS_STICKY;
  int          offset_model = 0;
  logic [31:0] applied_model = 32'h0005_FA00;
  bit          applied_known = 1'b1;
  bit          gain_status_known = 1'b1;
  bit          coef_checked = 1'b1;

  function automatic void reset_models();
    for (int address = 0; address < 1024; address++) register_model[address] = register_reset(10'(address));
    status_expected = '0;
    offset_model = 0;
    applied_model = register_reset(ADDR_NOTCH_DELAY_APPLIED);
    applied_known = 1'b1;
    gain_status_known = 1'b1;
  endfunction

  // four-phase transfer; the command stays on the port while reg_req is high
  task automatic transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] result);
    int edges;
    if (host_gap_ns > 0) #(real'($urandom_range(0, host_gap_ns * 1000)) / 1000.0);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'($urandom);
    #(real'($urandom_range(100, 1500)) / 1000.0);
    reg_req = 1'b1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 60) begin
      @(posedge core_clk or posedge reg_ack);
      if (core_clk) edges++;
    end
    if (reg_ack === 1'b1) begin
      result = reg_rdata;
    end else begin
      result = 'x;
      fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
    end
    last_ack_cycle = cycle;
    #(real'($urandom_range(0, 3000)) / 1000.0);
    reg_req = 1'b0;
    edges = 0;
    while (reg_ack !== 1'b0 && edges < 20) begin
      @(posedge core_clk or negedge reg_ack);
      if (core_clk) edges++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after reg_req fell (%03h)", address));
    reg_write = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
    transfers++;
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    logic [31:0] result;
    logic [31:0] mask;
    int          word;
    if (address == ADDR_CONTROL) begin
      format_before = format_offset;
      format_offset = data[CONTROL_OFFSET];
      format_from = cycle;
      format_to = FAR;
    end
    transfer(1'b1, address, data, result);
    if (address == ADDR_CONTROL) format_to = last_ack_cycle + 4;
    mask = register_mask(address);
    case (register_kind(address))
      REG_RW: begin
        register_model[address] = data & mask;
        if (address == ADDR_CONTROL || address == ADDR_GAIN_FIXED || address == ADDR_GAIN_CONTROL) begin
          gain_status_known = 1'b0;
        end
      end
      REG_MEMORY: begin
        if (address == ADDR_COEF_DATA) begin
          word = register_model[ADDR_COEF_ADDRESS];
          coef_model[word] = data;
          coef_known[word] = 1'b1;
          register_model[ADDR_COEF_ADDRESS] = (word + 1) % 512;
        end else begin
          word = register_model[ADDR_GAIN_ADDRESS];
          gain_image[word] = data[7:0];
          gain_known[word] = 1'b1;
          register_model[ADDR_GAIN_ADDRESS] = (word + 1) % 1024;
        end
      end
      REG_WO: status_expected &= ~(data & STATUS_STICKY);
      default: ;
    endcase
    // reg_rdata gives the value written, taken here with or without the unlisted bits
    if ((register_kind(address) == REG_RW || register_kind(address) == REG_MEMORY) &&
        result !== data && result !== (data & mask)) begin
      fail($sformatf("write of %08h to %03h returned %08h", data, address, result));
    end
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] result);
    transfer(1'b0, address, '0, result);
  endtask

  task automatic read_check(logic [9:0] address, string what);
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          known;
    int          word;
    read_register(address, result);
    known = 1'b1;
    mask = '1;
    expected = '0;
    case (register_kind(address))
      REG_RW: expected = register_model[address];
      REG_WO: known = 1'b0;
      REG_MEMORY: begin
        if (address == ADDR_COEF_DATA) begin
          word = register_model[ADDR_COEF_ADDRESS];
          known = coef_known[word] && coef_checked;
          expected = coef_model[word];
          register_model[ADDR_COEF_ADDRESS] = (word + 1) % 512;
        end else begin
          word = register_model[ADDR_GAIN_ADDRESS];
          known = gain_known[word];
          expected = {24'h0, gain_image[word]};
          register_model[ADDR_GAIN_ADDRESS] = (word + 1) % 1024;
        end
      end
      REG_RO: begin
        case (address)
          ADDR_STATUS: begin
            expected = status_expected;
            mask = status_mask;
          end
          ADDR_TRACKER_OFFSET: expected = 32'(offset_model);
          ADDR_NOTCH_DELAY_APPLIED: begin
            expected = applied_model;
            known = applied_known;
          end
          ADDR_GAIN_STATUS: begin
            expected = register_reset(ADDR_GAIN_STATUS);
            known = gain_status_known;
          end
          default: expected = register_reset(address);
        endcase
      end
      default: expected = '0;
    endcase
    if (known && (result & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", what, address, result, expected, mask));
    end
  endtask

  task automatic set_memory_address(bit gain, int word);
    write_register(gain ? ADDR_GAIN_ADDRESS : ADDR_COEF_ADDRESS, 32'(word) | ($urandom << 10));
  endtask

  // port protocol
  real rdata_changed_ns = 0.0;
  int  request_edges = 0;
  bit  request_exempt = 1'b1;

  always @(reg_rdata) begin
    if (ready && reg_ack === 1'b1 && reg_req === 1'b1 && core_rst_n === 1'b1) begin
      fail("reg_rdata changed while reg_ack was high and reg_req had not fallen");
    end
    rdata_changed_ns = $realtime;
  end

  // the port's reset synchronizer holds a request raised just after core_rst_n for two more edges
  always @(posedge reg_req) begin
    request_edges = 0;
    request_exempt = !core_rst_n || ($realtime < reset_release_ns + 3.0 * period);
  end

  always @(negedge core_rst_n) request_exempt = 1'b1;

  always @(posedge core_clk) begin
    if (reg_req === 1'b1 && reg_ack !== 1'b1) request_edges++;
  end

  always @(posedge reg_ack) begin
    if (ready) begin
      if (reg_req !== 1'b1) fail("reg_ack rose while reg_req was low");
      if (core_rst_n !== 1'b1) fail("reg_ack rose during core_rst_n");
      if ($realtime - rdata_changed_ns < period - 0.001) begin
        fail($sformatf("reg_rdata changed %0.3f ns before reg_ack rose", $realtime - rdata_changed_ns));
      end
      if (!request_exempt) begin
        if (register_kind(reg_addr) == REG_MEMORY) begin
          if (request_edges < 3 || request_edges > 24) fail($sformatf("memory access to %03h took %0d cycles", reg_addr, request_edges));
        end else if (request_edges < 3 || request_edges > 5) begin
          fail($sformatf("register access to %03h took %0d cycles", reg_addr, request_edges));
        end
      end
    end
  end

  always @(negedge reg_ack) begin
    if (ready && reg_req === 1'b1 && core_rst_n === 1'b1) fail("reg_ack fell while reg_req was high");
  end

  // ---------------------------------------------------------------------------
  // common steps

  function automatic logic [9:0] writable(int index);
    case (index)
      0:  return ADDR_CONTROL;
      1:  return ADDR_PRBS_CONTROL;
      2:  return ADDR_LANE_TRIM;
      3:  return ADDR_LANE_TRIM + 10'd1;
      4:  return ADDR_LANE_TRIM + 10'd2;
      5:  return ADDR_LANE_TRIM + 10'd3;
      6:  return ADDR_NOTCH_DELAY;
      7:  return ADDR_NOTCH_K;
      8:  return ADDR_TRACKER_CONTROL;
      9:  return ADDR_EQ_SET;
      10: return ADDR_LMS_CONTROL;
      11: return ADDR_GAIN_CONTROL;
      12: return ADDR_GAIN_FIXED;
      13: return ADDR_COEF_ADDRESS;
      default: return ADDR_GAIN_ADDRESS;
    endcase
  endfunction

  function automatic void shuffle(ref int list [$]);
    int other;
    int swap;
    for (int k = list.size() - 1; k > 0; k--) begin
      other = $urandom_range(0, k);
      swap = list[k];
      list[k] = list[other];
      list[other] = swap;
    end
  endfunction

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    reset_release_ns = $realtime;
    reset_release_cycle = cycle;
    reset_models();
  endtask

  // every lane released with the core, at one phase of the turn
  task automatic start_after_reset(bit lanes);
    wait_cycles($urandom_range(5, 8));
    #(real'($urandom_range(0, period_ps - 100)) / 1000.0);
    release_core_reset();
    if (lanes) begin
      #(real'($urandom_range(0, 3000)) / 1000.0);
      lane_rst_n = 4'hF;
      for (int lane = 0; lane < 4; lane++) lane_live_at[lane] = live_launch(reset_release_cycle);
    end
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask, string what);
    status_expected = expected;
    status_mask = mask;
    read_check(ADDR_STATUS, what);
    status_mask = STATUS_STICKY;
  endtask

  // A CONTROL change lands at a pair that is not specified, so every lane sends zeros from 40
  // cycles before the write to 30 after it.
  task automatic change_path_control(logic [31:0] value);
    quiet_from = cycle + 3;
    quiet_to = FAR;
    wait_cycles(40);
    write_register(ADDR_CONTROL, value);
    path_control = value;
    wait_cycles(30);
    quiet_to = cycle + 3;
  endtask

  // The same for notch_enable, with the zeros also a line delay earlier, so that vi is zero
  // wherever the change may land.
  task automatic switch_notch(bit enable);
    int first;
    int half;
    logic [31:0] value;
    half = (path_delay >> 6) / 2;
    first = cycle + 3;
    quiet_from = first;
    quiet_to = first + 99;
    wait_until_cycle(first + half + 30);
    value = path_control;
    value[CONTROL_NOTCH] = enable;
    write_register(ADDR_CONTROL, value);
    path_control = value;
    if (next_mark_from(cycle) - cycle < 30) fail("bench: notch_enable written too close to a turn start");
    wait_until_cycle(first + 100);
  endtask

  // ---------------------------------------------------------------------------
  // start values

  initial begin : defaults
    for (int slot = 0; slot < HISTORY; slot++) begin
      port_marker[slot] = 1'b0;
      port_rev[slot] = 1'b0;
      control_of[slot] = '0;
      taps_of[slot] = 0;
      gain_of[slot] = 64;
      delay_of[slot] = NOTCH_DELAY_RESET;
      turn_of[slot] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        port_data[lane][slot] = '0;
        port_valid[lane][slot] = 1'b0;
        sample_low[lane][slot] = 0;
        sample_high[lane][slot] = 0;
        state[lane][slot] = ZERO;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_live[lane] = 1'b0;
      lane_live_at[lane] = FAR;
      either_from[lane] = FAR;
      either_to[lane] = FAR;
      lane_offset_ps[lane] = 0;
      lane_target_ps[lane] = 0;
      lane_rate_ps[lane] = 10;
      lane_stretch_ps[lane] = 0;
      lane_gap_from[lane] = FAR;
      lane_gap_to[lane] = FAR;
      lane_data[lane] = 24'($urandom);
    end
    for (int set = 0; set < 16; set++) begin
      for (int j = 0; j < EQ_TAPS; j++) tap_sets[set][j] = 0;
    end
    tap_sets[0][0] = 16384;
    for (int word = 0; word < 512; word++) coef_known[word] = 1'b0;
    for (int word = 0; word < 1024; word++) begin
      gain_known[word] = 1'b0;
      gain_image[word] = '0;
    end
    reset_models();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'($urandom);
    lane_valid = 4'($urandom);
    lane_marker = 4'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end
