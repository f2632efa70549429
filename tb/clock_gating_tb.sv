// Port-level testbench of the clock-gated register groups of aldan_scp
module clock_gating_tb;

  import aldan_tb_pkg::*;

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
  int lane_offset_ps [4];
  int lane_target_ps [4];
  int lane_rate_ps [4];
  int lane_stretch_ps [4];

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
          lane_clk[lane] = 1'b1;
          #(0.5 + real'($urandom_range(0, 4500)) / 1000.0);
          slot = index % HISTORY;
          lane_data[lane] = port_data[lane][slot];
          lane_valid[lane] = port_valid[lane][slot];
          lane_marker[lane] = port_marker[slot];
          #(rise + period / 2.0 - $realtime);
          lane_clk[lane] = 1'b0;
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

      // a word two steps ahead, and in the last turn of a step the word in use
      if (t == 2) begin
        set_memory_address(1'b1, (step + 2) % 4);
        write_register(ADDR_GAIN_DATA, $urandom_range(1, 255));
      end
      if (t == 1 || t == 5) begin
        set_memory_address(1'b1, step);
        write_register(ADDR_GAIN_DATA, $urandom_range(1, 255));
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
