// Self-checking top-level testbench of aldan_scp
module aldan_scp_tb;

  import aldan_tb_pkg::*;
  import aldan_pkg::EQ_TAPS;

  localparam int  HISTORY    = 1024;
  localparam int  LATENCY    = 22;
  localparam int  NONE       = -1;
  localparam int  FAR        = 32'h7fff_ffff;
  localparam int  MAX_PAIRS  = 16384;
  localparam int  MAX_LINES  = 4096;
  localparam int  TAG_PERIOD = 63;
  localparam real START_NS   = 20.0;

  // run settings
  real   period;
  int    period_ps;
  string test_name;
  bit    settings_ready;
  real   watchdog_ns;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [3:0]  lane_clk;
  logic [23:0] lane_data [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_marker;
  logic [3:0]  lane_rst_n;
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
  // results

  int  error_count;
  int  latency_count;
  int  latency_worst;
  int  latency_best;
  int  port_latency_worst;
  int  port_latency_best;
  int  samples_expected;
  int  samples_delivered;
  real power_from_ns;
  real power_to_ns;
  bit  throughput_measured;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    if (error_count == 300) begin
      $display("ERROR too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void progress(string step);
    $display("%0.1f ns, cycle %0d: %s", $realtime, cycle, step);
  endfunction

  function automatic void note_latency(int latency, int port_latency);
    latency_count++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency < latency_best) latency_best = latency;
    if (port_latency > port_latency_worst) port_latency_worst = port_latency;
    if (port_latency < port_latency_best) port_latency_best = port_latency;
  endfunction

  function automatic void finish_run();
    if (throughput_measured) begin
      $display("FIGURE dac_samples_per_cycle %0.4f", 2.0 * real'(samples_delivered) / real'(samples_expected));
      $display("FIGURE power_from_ns %0.1f", power_from_ns);
      $display("FIGURE power_to_ns %0.1f", power_to_ns);
    end
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("FIGURE latency_spread_cycles %0d", latency_worst - latency_best);
      $display("FIGURE port_latency_cycles %0d", port_latency_worst);
      $display("FIGURE port_latency_best_cycles %0d", port_latency_best);
      $display("latency measured on %0d lane words", latency_count);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : watchdog
    #1;
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // core clock

  int cycle;

  function automatic real edge_time(int index);
    return START_NS + real'(index) * period;
  endfunction

  // whether a time lies in the instant of a falling edge of core_clk
  function automatic bit at_negedge(real time_ns);
    real phase;
    phase = time_ns - START_NS - period * $floor((time_ns - START_NS) / period);
    return phase > period / 2.0 - 0.0005 && phase < period / 2.0 + 0.0005;
  endfunction

  initial begin : core_clock
    core_clk = 1'b0;
    cycle = -1;
    #1;
    wait (settings_ready);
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

  // waits #0 at the least, see the defaults
  task automatic wait_until_time(real time_ns);
    #((time_ns > $realtime) ? time_ns - $realtime : 0.0);
  endtask

  // dac_fclk follows core_clk
  initial begin : dac_clock_check
    #1;
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      #1.0;
      if (dac_fclk !== 1'b1) fail("dac_fclk is not high in the high phase of core_clk");
      @(negedge core_clk);
      #1.0;
      if (dac_fclk !== 1'b0) fail("dac_fclk is not low in the low phase of core_clk");
    end
  end

  // ---------------------------------------------------------------------------
  // lane clocks and receivers

  // Each lane presents the pair launched on core edge i at lane edge i, lane_offset_ps after the
  // launch edge. The offset stays within the receive window (0 to 2 core cycles) and drifts by at
  // most 60 ps a cycle, so every lane period is within 0.5% of core_clk.
  int  lane_offset_ps [4];
  int  lane_target_ps [4];
  int  lane_rate_ps [4];
  int  lane_dwell [4];
  bit  lane_wander [4];
  bit  lane_stopped [4];
  bit  lanes_in_step;
  int  lane_extra_edges [4];
  int  port_delay [4][HISTORY];

  function automatic void drift(int lane);
    int choice;
    if (lane_offset_ps[lane] < lane_target_ps[lane]) begin
      lane_offset_ps[lane] = lane_offset_ps[lane] + lane_rate_ps[lane];
      if (lane_offset_ps[lane] > lane_target_ps[lane]) lane_offset_ps[lane] = lane_target_ps[lane];
    end else if (lane_offset_ps[lane] > lane_target_ps[lane]) begin
      lane_offset_ps[lane] = lane_offset_ps[lane] - lane_rate_ps[lane];
      if (lane_offset_ps[lane] < lane_target_ps[lane]) lane_offset_ps[lane] = lane_target_ps[lane];
    end else if (lane_wander[lane]) begin
      if (lane_dwell[lane] > 0) begin
        lane_dwell[lane]--;
      end else begin
        choice = $urandom_range(0, 9);
        if (choice < 3) lane_target_ps[lane] = 0;
        else if (choice < 6) lane_target_ps[lane] = 2 * period_ps;
        else lane_target_ps[lane] = $urandom_range(0, 2 * period_ps);
        lane_rate_ps[lane] = $urandom_range(5, 60);
        lane_dwell[lane] = $urandom_range(0, 150);
      end
    end
  endfunction

  function automatic void steer_lane(int lane, int target_ps, int rate_ps);
    lane_wander[lane] = 1'b0;
    lane_target_ps[lane] = target_ps;
    lane_rate_ps[lane] = rate_ps;
  endfunction

  function automatic void random_phases();
    for (int lane = 0; lane < 4; lane++) begin
      lane_offset_ps[lane] = $urandom_range(0, 2 * period_ps);
      lane_target_ps[lane] = lane_offset_ps[lane];
      lane_wander[lane] = 1'b1;
      lane_dwell[lane] = 0;
    end
  endfunction

  // launch history, filled two cycles ahead of each launch edge
  logic [23:0] launch_data [4][HISTORY];
  logic        launch_valid [4][HISTORY];
  logic        launch_marker [4][HISTORY];
  logic        launch_rev [HISTORY];
  logic        launch_turn [HISTORY];
  int          launch_turn_number [HISTORY];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin : receiver
      real rise;
      int  slot;
      lane_clk[lane] = 1'b0;
      #1;
      wait (settings_ready);
      for (int index = 0; ; index++) begin
        rise = edge_time(index) + real'(lane_offset_ps[lane]) / 1000.0;
        if (rise > $realtime) begin
          #(rise - $realtime);
          slot = index % HISTORY;
          port_delay[lane][slot] = (lane_offset_ps[lane] + period_ps - 1) / period_ps;
          if (!lane_stopped[lane]) lane_clk[lane] = 1'b1;
          #(lanes_in_step ? 1.0 : 0.5 + real'($urandom_range(0, 4500)) / 1000.0);
          lane_data[lane] = launch_data[lane][slot];
          lane_valid[lane] = launch_valid[lane][slot];
          lane_marker[lane] = launch_marker[lane][slot];
          #(rise + period / 2.0 - $realtime);
          lane_clk[lane] = 1'b0;

          // receiver fault, one more edge in the low phase
          if (lane_extra_edges[lane] > 0) begin
            #(period / 8.0);
            lane_clk[lane] = 1'b1;
            #(period / 8.0);
            lane_clk[lane] = 1'b0;
            lane_extra_edges[lane]--;
          end
        end
        drift(lane);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // lane sources and rev_sync

  typedef enum int {
    SOURCE_RANDOM,
    SOURCE_QUIET,
    SOURCE_CASE,
    SOURCE_TAG,
    SOURCE_SAMPLES,
    SOURCE_PATTERN,
    SOURCE_PRBS,
    SOURCE_PROBE
  } source_mode_t;

  source_mode_t source_mode;
  bit           turns_on;
  int           turn_length;
  int           turn_position;
  int           turns_launched;
  int           last_turn_launch;
  int           rev_skip;
  int           marked_invalid [4];
  int           valid_low_permille [4];
  int           stray_marker_permille;
  logic [14:0]  prbs_history [4];
  logic [23:0]  prbs_flips [8];
  int           prbs_flip_next [4];
  int           prbs_flip_count [4];
  bit           prbs_flip_every;
  int           prbs_flipped_words [4];
  int           sample_range;
  bit           samples_quiet;
  bit           samples_same;
  bit           samples_alternate;
  int           sample_level;
  bit           turn_ranges_on;
  int           turn_range_base;
  int           turn_range [64];
  int           pattern_start;
  int           pattern_pairs;
  logic [11:0]  pattern [2048];
  int           tag_since;
  logic [95:0]  probe_words [int];
  bit           probe_random;
  int           probe_range;

  logic [103:0] case_stream [MAX_PAIRS];
  logic [27:0]  case_expect [MAX_PAIRS];
  int           case_count;
  int           case_position;
  int           case_start;

  // Lane N carries a 6-bit count in its own 3-bit field of each sample, so the DAC word of the
  // unity path is the sum of the lanes' tags and every lane's latency can be read from it.
  function automatic logic [23:0] tag_word(int lane, int index);
    logic [5:0]  count;
    logic [11:0] low;
    logic [11:0] high;
    count = 6'(((index + 11 * lane) % TAG_PERIOD) + 1);
    low = 12'(count[2:0]) << (3 * lane);
    high = 12'(count[5:3]) << (3 * lane);
    return {high, low};
  endfunction

  // sample range of the turn being launched, where the run sets one for each turn
  function automatic int turn_sample_range(bit marked);
    int turn;
    turn = turns_launched + int'(marked) - 1 - turn_range_base;
    if (turn_ranges_on && turn >= 0 && turn < 64) return turn_range[turn];
    return sample_range;
  endfunction

  // a positive earlier and a negative later sample, so that the samples alternate in sign
  function automatic logic [23:0] alternating_pair(int range);
    logic [11:0] low;
    logic [11:0] high;
    low = 12'($urandom_range(1, range));
    high = 12'(-$urandom_range(1, range));
    return {high, low};
  endfunction

  function automatic logic [23:0] random_pair(int range);
    logic [11:0] low;
    logic [11:0] high;
    low = 12'($urandom_range(0, 2 * range) - range);
    high = 12'($urandom_range(0, 2 * range) - range);
    return {high, low};
  endfunction

  function automatic void fill_launch(int index);
    int          slot;
    bit          turn;
    logic [25:0] entry;
    slot = index % HISTORY;
    turn = 1'b0;

    if (source_mode == SOURCE_CASE) begin
      if (case_position < case_count) begin
        if (case_position == 0) case_start = index;
        for (int lane = 0; lane < 4; lane++) begin
          entry = case_stream[case_position][26 * lane +: 26];
          launch_marker[lane][slot] = entry[25];
          launch_valid[lane][slot] = entry[24];
          launch_data[lane][slot] = entry[23:0];
          if (entry[25]) turn = 1'b1;
        end
        case_position++;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          launch_marker[lane][slot] = 1'b0;
          launch_valid[lane][slot] = 1'b1;
          launch_data[lane][slot] = '0;
        end
      end
      launch_rev[slot] = turn;
    end else begin
      if (turns_on) begin
        turn = (turn_position == 0);
        turn_position = (turn_position + 1) % turn_length;
      end
      for (int lane = 0; lane < 4; lane++) begin
        launch_marker[lane][slot] = turn;
        launch_valid[lane][slot] = 1'b1;
        case (source_mode)
          SOURCE_RANDOM: begin
            launch_data[lane][slot] = 24'($urandom);
            launch_valid[lane][slot] = ($urandom_range(0, 3) != 0);
            launch_marker[lane][slot] = ($urandom_range(0, 31) == 0);
          end
          SOURCE_QUIET: begin
            launch_data[lane][slot] = 24'($urandom);
            launch_valid[lane][slot] = ($urandom_range(0, 3) != 0);
            launch_marker[lane][slot] = 1'b0;
          end
          SOURCE_TAG: begin
            launch_data[lane][slot] = tag_word(lane, index);
          end
          SOURCE_SAMPLES: begin
            if (samples_quiet) launch_data[lane][slot] = '0;
            else if (sample_level != 0) launch_data[lane][slot] = {12'(sample_level), 12'(sample_level)};
            else if (samples_same && lane > 0) launch_data[lane][slot] = launch_data[0][slot];
            else if (samples_alternate) launch_data[lane][slot] = alternating_pair(turn_sample_range(turn));
            else launch_data[lane][slot] = random_pair(turn_sample_range(turn));
          end
          SOURCE_PATTERN: begin
            if (index >= pattern_start && index < pattern_start + pattern_pairs) begin
              launch_data[lane][slot] = {pattern[2 * (index - pattern_start) + 1], pattern[2 * (index - pattern_start)]};
            end else begin
              launch_data[lane][slot] = '0;
            end
          end
          SOURCE_PRBS: begin
            launch_marker[lane][slot] = 1'b0;
            launch_valid[lane][slot] = ($urandom_range(0, 999) >= valid_low_permille[lane]);
            if (launch_valid[lane][slot]) begin
              launch_data[lane][slot] = prbs_word(prbs_history[lane]);
              if (prbs_flip_every) begin
                launch_data[lane][slot] ^= 24'(1) << $urandom_range(0, 23);
                prbs_flipped_words[lane]++;
              end else if (prbs_flip_next[lane] < prbs_flip_count[lane]) begin
                launch_data[lane][slot] ^= prbs_flips[prbs_flip_next[lane]];
                if (prbs_flips[prbs_flip_next[lane]] != '0) prbs_flipped_words[lane]++;
                prbs_flip_next[lane]++;
              end
            end else begin
              launch_data[lane][slot] = 24'($urandom);
            end
          end
          SOURCE_PROBE: begin
            if (probe_words.exists(index)) launch_data[lane][slot] = probe_words[index][24 * lane +: 24];
            else if (probe_random) launch_data[lane][slot] = random_pair(probe_range);
            else launch_data[lane][slot] = '0;
          end
          default: begin
            launch_data[lane][slot] = '0;
          end
        endcase

        // lane faults
        if (source_mode == SOURCE_TAG || source_mode == SOURCE_SAMPLES) begin
          if (turn && marked_invalid[lane] > 0) begin
            launch_valid[lane][slot] = 1'b0;
            launch_data[lane][slot] = 24'($urandom);
            marked_invalid[lane]--;
          end
          if (!turn && $urandom_range(0, 999) < valid_low_permille[lane]) begin
            launch_valid[lane][slot] = 1'b0;
            launch_data[lane][slot] = 24'($urandom);
            launch_marker[lane][slot] = ($urandom_range(0, 999) < stray_marker_permille);
          end
        end
      end
      if (source_mode == SOURCE_RANDOM) begin
        launch_rev[slot] = ($urandom_range(0, 63) == 0);
      end else begin
        launch_rev[slot] = turn && (rev_skip == 0);
        if (turn && rev_skip > 0) rev_skip--;
      end
    end

    if (turn) begin
      turns_launched++;
      last_turn_launch = index;
    end
    launch_turn[slot] = turn;
    launch_turn_number[slot] = turns_launched - 1;
  endfunction

  always @(posedge core_clk) begin
    fill_launch(cycle + 2);
  end

  // rev_sync meets 0 to 6 ns of input delay on core_clk. The 0 ns end is taken as 1 ps: a
  // non-blocking assignment from a timed process on the clock edge reaches the design's flops on
  // that same edge in the simulator.
  initial begin : rev_driver
    logic value;
    rev_sync = 1'b0;
    #1;
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      value = launch_rev[cycle % HISTORY];
      if (value !== rev_sync) begin
        #(real'($urandom_range(0, 5) == 0 ? 1 : $urandom_range(1, 6000)) / 1000.0);
        rev_sync = value;
      end
    end
  end

  function automatic void start_turns(int length);
    turn_length = length;
    turn_position = 0;
    turns_on = 1'b1;
  endfunction

  function automatic int next_turn_launch();
    return last_turn_launch + turn_length;
  endfunction

  // next turn start at least `ahead` cycles away
  function automatic int turn_launch_after(int ahead);
    int launch;
    launch = next_turn_launch();
    while (launch < cycle + ahead) launch += turn_length;
    return launch;
  endfunction

  // ---------------------------------------------------------------------------
  // resets

  int  core_reset_release_cycle;
  real core_reset_release_ns;

  // ---------------------------------------------------------------------------
  // register host

  int          host_delay_ns;
  logic [31:0] register_value [1024];
  logic [31:0] coef_image [512];
  logic [7:0]  gain_image [1024];
  int          last_ack_cycle;
  int          ack_timeouts;

  // A gain table write lands somewhere between its request and its acknowledge (first, last),
  // and by the interface on the edge two cycles before the one that raised reg_ack (landed).
  typedef struct {
    int         entry;
    logic [7:0] value;
    int         first;
    int         last;
    int         landed;
  } gain_write_t;

  gain_write_t gain_writes [$];

  function automatic void reset_register_model();
    for (int address = 0; address < 1024; address++) begin
      register_value[address] = register_reset(10'(address));
    end
  endfunction

  // The host runs as one process that serves the queue below, so that the simulator does not
  // copy the handshake into every caller.
  typedef struct {
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
    int          serial;
  } request_t;

  request_t    request_queue [$];
  int          request_serial;
  int          request_done;
  int          request_taken;
  logic [31:0] reply_result;
  bit          reply_acknowledged;
  int          reply_request_cycle;

  task automatic host_transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                               output logic [31:0] result, output bit acknowledged);
    int serial;
    serial = request_serial + 1;
    request_serial = serial;
    request_queue.push_back('{write: write, address: address, data: data, serial: serial});
    wait (request_done == serial);
    result = reply_result;
    acknowledged = reply_acknowledged;
  endtask

  // Four-phase transfers with random delays at each phase. The host takes reg_rdata on the
  // rising edge of reg_ack.
  initial begin : host
    request_t request;
    int       edges;
    #1;
    wait (settings_ready);
    forever begin
      wait (request_taken != request_serial);
      request = request_queue.pop_front();
      request_taken = request.serial;
      #(real'($urandom_range(0, host_delay_ns * 1000)) / 1000.0);
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.write ? request.data : 32'($urandom);
      #(real'($urandom_range(0, host_delay_ns * 1000)) / 1000.0);
      reg_req = 1'b1;
      reply_request_cycle = cycle;

      edges = 0;
      while (reg_ack !== 1'b1 && edges <= 60) begin
        @(posedge core_clk or posedge reg_ack);
        if (core_clk && core_rst_n) edges++;
      end
      if (reg_ack === 1'b1) begin
        reply_result = reg_rdata;
        reply_acknowledged = 1'b1;
        last_ack_cycle = cycle;
      end else begin
        reply_result = '0;
        reply_acknowledged = 1'b0;
        fail($sformatf("no reg_ack for %s of address %03h", request.write ? "write" : "read", request.address));
        ack_timeouts++;
      end

      #(real'($urandom_range(0, host_delay_ns * 1000)) / 1000.0);
      reg_req = 1'b0;
      edges = 0;
      while (reg_ack !== 1'b0 && edges <= 20) begin
        @(posedge core_clk or negedge reg_ack);
        if (core_clk) edges++;
      end
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after reg_req fell (address %03h)", request.address));
      reg_write = 1'($urandom_range(0, 1));
      reg_addr = 10'($urandom);
      request_done = request.serial;
    end
  end

  function automatic void model_write(logic [9:0] address, logic [31:0] data);
    register_kind_t kind;
    kind = register_kind(address);
    if (kind == REG_RW) begin
      register_value[address] = data & register_mask(address);
    end else if (address == ADDR_COEF_DATA) begin
      coef_image[register_value[ADDR_COEF_ADDRESS]] = data;
      register_value[ADDR_COEF_ADDRESS] = (register_value[ADDR_COEF_ADDRESS] + 1) % 512;
    end else if (address == ADDR_GAIN_DATA) begin
      gain_image[register_value[ADDR_GAIN_ADDRESS]] = data[7:0];
      gain_writes.push_back('{entry: int'(register_value[ADDR_GAIN_ADDRESS]), value: data[7:0],
                              first: reply_request_cycle, last: last_ack_cycle, landed: last_ack_cycle - 2});
      register_value[ADDR_GAIN_ADDRESS] = (register_value[ADDR_GAIN_ADDRESS] + 1) % 1024;
    end
  endfunction

  task automatic reg_write_word(logic [9:0] address, logic [31:0] data);
    logic [31:0] result;
    bit          acknowledged;
    if (address == ADDR_CONTROL) format_request(data);
    host_transfer(1'b1, address, data, result, acknowledged);
    if (address == ADDR_CONTROL) format_landed(acknowledged ? last_ack_cycle + 4 : cycle);
    if (!acknowledged) return;
    model_write(address, data);
    // the block returns the value written; we accept the port value or the stored bits
    if (register_kind(address) == REG_RW && result !== data && result !== (data & register_mask(address))) begin
      fail($sformatf("write of %08h to %03h returned %08h", data, address, result));
    end
  endtask

  task automatic reg_read_word(logic [9:0] address, output logic [31:0] result);
    bit acknowledged;
    host_transfer(1'b0, address, '0, result, acknowledged);
    if (address == ADDR_COEF_DATA) begin
      register_value[ADDR_COEF_ADDRESS] = (register_value[ADDR_COEF_ADDRESS] + 1) % 512;
    end else if (address == ADDR_GAIN_DATA) begin
      register_value[ADDR_GAIN_ADDRESS] = (register_value[ADDR_GAIN_ADDRESS] + 1) % 1024;
    end
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] result;
    reg_read_word(address, result);
    if ((result & mask) !== (expected & mask)) begin
      fail($sformatf("%s: address %03h reads %08h, expected %08h (mask %08h)", what, address, result, expected, mask));
    end
  endtask

  // read against the register model
  task automatic reg_expect_model(logic [9:0] address, string what);
    reg_expect(address, register_value[address], '1, what);
  endtask

  // register port protocol
  real rdata_changed_ns;
  int  request_edges;
  bit  request_disturbed;
  int  access_count;
  bit  port_checks;

  always @(reg_rdata) begin
    rdata_changed_ns = $realtime;
    if (port_checks && $realtime > 1.0 && reg_ack === 1'b1 && reg_req === 1'b1 && core_rst_n === 1'b1) begin
      fail("reg_rdata changed while reg_ack was high and reg_req had not fallen");
    end
  end

  // the reset synchronizer holds the port for two edges after core_rst_n rises, so the access
  // time of a request raised that early is not bounded
  always @(posedge reg_req) begin
    request_edges = 0;
    request_disturbed = !core_rst_n || ($realtime < core_reset_release_ns + 3.0 * period);
  end

  always @(negedge core_rst_n) request_disturbed = 1'b1;

  always @(posedge core_clk) begin
    if (reg_req === 1'b1 && reg_ack !== 1'b1) request_edges++;
  end

  always @(posedge reg_ack) begin
    if (port_checks && $realtime > 1.0) begin
      access_count++;
      if (reg_req !== 1'b1) fail("reg_ack rose while reg_req was low");
      if (core_rst_n !== 1'b1) fail("reg_ack rose during core_rst_n");
      if ($realtime - rdata_changed_ns < period - 0.001) begin
        fail($sformatf("reg_rdata changed %0.3f ns before reg_ack rose, less than a core cycle",
                       $realtime - rdata_changed_ns));
      end
      if (!request_disturbed) begin
        if (register_kind(reg_addr) == REG_MEMORY) begin
          if (request_edges < 3 || request_edges > 24) begin
            fail($sformatf("memory access to %03h took %0d core cycles", reg_addr, request_edges));
          end
        end else if (request_edges < 3 || request_edges > 5) begin
          fail($sformatf("register access to %03h took %0d core cycles", reg_addr, request_edges));
        end
      end
    end
  end

  always @(negedge reg_ack) begin
    if (port_checks && $realtime > 1.0 && reg_req === 1'b1 && core_rst_n === 1'b1) fail("reg_ack fell while reg_req was high");
  end

  // ---------------------------------------------------------------------------
  // DAC checks

  typedef enum int {DAC_OFF, DAC_CASE, DAC_TAG, DAC_MODEL, DAC_PATH, DAC_LEVEL, DAC_PROBE} dac_mode_t;

  dac_mode_t   dac_mode;
  logic [27:0] dac_history [HISTORY];
  int          dac_zero_from;
  int          dac_zero_to;
  logic [27:0] dac_word;

  // DAC format. A core reset selects offset binary with the DAC disabled, and a CONTROL write
  // may land from its request until 4 cycles after its acknowledgement. In that window a word
  // that is the old setting's zero is taken as zero, and any other word is read in the new format.
  bit format_offset;
  bit format_enable;
  bit format_old_offset;
  bit format_old_enable;
  bit format_pending;
  int format_from;
  int format_to;

  function automatic logic [27:0] dac_flip(bit offset);
    return offset ? DAC_OFFSET_FLIP : '0;
  endfunction

  function automatic void format_request(logic [31:0] control);
    format_old_offset = format_offset;
    format_old_enable = format_enable;
    format_offset = control[CONTROL_OFFSET];
    format_enable = control[CONTROL_DAC];
    format_pending = 1'b1;
    format_from = cycle;
    format_to = FAR;
  endfunction

  function automatic void format_landed(int by_cycle);
    format_pending = 1'b0;
    format_to = by_cycle;
  endfunction

  // a CONTROL write still waiting for its acknowledgement is served after the reset
  always @(negedge core_rst_n) begin
    format_old_offset = 1'b1;
    format_old_enable = 1'b0;
    if (!format_pending) begin
      format_offset = 1'b1;
      format_enable = 1'b0;
      format_from = FAR;
      format_to = FAR;
    end
  end

  // the bus as the two's complement word that the checks compare
  function automatic logic [27:0] dac_view(logic [27:0] bus, int now);
    if (now >= format_from && now <= format_to && !format_old_enable && bus === dac_flip(format_old_offset)) return '0;
    return bus ^ dac_flip(format_offset);
  endfunction

  always @(negedge core_clk) begin
    if (settings_ready && $realtime > 1.0 && cycle >= 0) begin
      dac_word = dac_view(dac_data, cycle);
      dac_history[cycle % HISTORY] = dac_word;
      if (core_rst_n === 1'b0) begin
        if (dac_data !== DAC_OFFSET_FLIP) fail($sformatf("dac_data %07h during core_rst_n", dac_data));
        if (reg_ack !== 1'b0) fail("reg_ack high during core_rst_n");
        if (reg_rdata !== '0) fail($sformatf("reg_rdata %08h during core_rst_n", reg_rdata));
      end
      if (cycle >= dac_zero_from && cycle <= dac_zero_to && dac_word !== '0) begin
        fail($sformatf("dac_data %07h where it must be zero", dac_data));
      end
      if (dac_mode != DAC_OFF && $isunknown(dac_data)) begin
        fail("dac_data is unknown");
      end else begin
        case (dac_mode)
          DAC_CASE:  check_case(cycle);
          DAC_TAG:   check_tags(cycle);
          DAC_MODEL: check_model(cycle);
          DAC_PATH:  check_path(cycle);
          DAC_LEVEL: check_level(cycle);
          DAC_PROBE: check_probe(cycle);
          default: ;
        endcase
      end
    end
  end

  // Model cases. Latency is found by matching a pair and its two neighbours at one delay.
  int case_mismatches;
  int case_first_active;

  function automatic void check_case(int now);
    int index;
    int pair;
    int hits;
    int found;
    index = now - LATENCY - case_start;
    if (case_start == NONE || index < 0 || index >= case_count) return;

    if (index >= case_first_active) begin
      samples_expected += 2;
      if (dac_word[13:0] === case_expect[index][13:0]) samples_delivered++;
      if (dac_word[27:14] === case_expect[index][27:14]) samples_delivered++;
    end
    if (dac_word !== case_expect[index]) begin
      case_mismatches++;
      if (case_mismatches <= 10) begin
        fail($sformatf("pair %0d: dac_data %07h, expected %07h", index, dac_data, case_expect[index]));
      end
    end

    pair = now - case_start - 27;
    if (pair >= 1 && pair < case_count - 1) begin
      hits = 0;
      found = NONE;
      for (int latency = 18; latency <= 26; latency++) begin
        if (dac_history[(case_start + pair + latency - 1) % HISTORY] === case_expect[pair - 1] &&
            dac_history[(case_start + pair + latency) % HISTORY] === case_expect[pair] &&
            dac_history[(case_start + pair + latency + 1) % HISTORY] === case_expect[pair + 1]) begin
          hits++;
          found = latency;
        end
      end
      if (hits == 1) begin
        for (int lane = 0; lane < 4; lane++) begin
          note_latency(found, found - port_delay[lane][(case_start + pair) % HISTORY]);
        end
      end
    end
  endfunction

  // tagged lanes
  bit tag_active [4];
  bit tag_enabled [4];
  int tag_quiet_from [4];
  int tag_zero_from [4];
  int tag_zero_to [4];
  int tag_recover_by [4];
  int tag_ignore_from [4];
  int tag_ignore_to [4];
  int tag_trim [4];
  int tag_words;

  function automatic void tag_reset_state();
    for (int lane = 0; lane < 4; lane++) begin
      tag_active[lane] = 1'b0;
      tag_quiet_from[lane] = 0;
      tag_zero_from[lane] = FAR;
      tag_zero_to[lane] = FAR;
      tag_recover_by[lane] = NONE;
      tag_ignore_from[lane] = FAR;
      tag_ignore_to[lane] = FAR;
      tag_trim[lane] = 0;
    end
  endfunction

  // lane goes quiet from `from`, must stay zero over [zero_from, zero_to] and be back by `back_by`
  function automatic void tag_disturb(int lane, int from, int zero_from, int zero_to, int back_by);
    tag_quiet_from[lane] = from;
    tag_zero_from[lane] = zero_from;
    tag_zero_to[lane] = zero_to;
    if (tag_enabled[lane]) tag_recover_by[lane] = back_by;
  endfunction

  function automatic void check_tags(int now);
    logic [13:0] low;
    logic [13:0] high;
    int          count;
    int          latency;
    int          expected_latency;
    int          slot;
    low = dac_word[13:0];
    high = dac_word[27:14];
    if (now < tag_since + 64) return;

    if (low[13:12] != {2{low[11]}} || high[13:12] != {2{high[11]}}) begin
      fail($sformatf("dac_data %07h is not a sum of lane tags", dac_data));
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      count = int'({high[3 * lane +: 3], low[3 * lane +: 3]});
      expected_latency = LATENCY + tag_trim[lane] / 2;
      slot = (now - expected_latency) % HISTORY;
      if (now >= tag_ignore_from[lane] && now <= tag_ignore_to[lane]) begin
        tag_active[lane] = 1'b0;
        continue;
      end

      if (tag_recover_by[lane] != NONE && now > tag_recover_by[lane] && !tag_active[lane]) begin
        fail($sformatf("lane %0d did not come back to the DAC by cycle %0d", lane, tag_recover_by[lane]));
        tag_recover_by[lane] = NONE;
      end

      if (count != 0) begin
        latency = (now - count + 1 + 11 * lane) % TAG_PERIOD;
        if (latency < 0) latency += TAG_PERIOD;
        if (tag_trim[lane] == 0) note_latency(latency, latency - port_delay[lane][(now - latency) % HISTORY]);
        tag_words++;
        if (latency != expected_latency % TAG_PERIOD) begin
          fail($sformatf("lane %0d at trim %0d: a word reached the DAC after %0d cycles (modulo %0d), expected %0d",
                         lane, tag_trim[lane], latency, TAG_PERIOD, expected_latency));
        end
        if (now >= tag_zero_from[lane] && now <= tag_zero_to[lane]) begin
          fail($sformatf("lane %0d shows data at the DAC while it must send zeros", lane));
        end
        if (!tag_enabled[lane] && now > tag_zero_from[lane]) begin
          fail($sformatf("lane %0d shows data while it is disabled in CONTROL", lane));
        end
        if (!launch_valid[lane][slot]) begin
          fail($sformatf("lane %0d word with lane_valid low was not stored as a zero pair", lane));
        end
        // back after falling silent: the disturbance is over
        if (!tag_active[lane]) begin
          tag_active[lane] = 1'b1;
          tag_recover_by[lane] = NONE;
          tag_quiet_from[lane] = FAR;
        end
      end else if (launch_valid[lane][slot] && tag_active[lane]) begin
        if (now >= tag_quiet_from[lane]) begin
          tag_active[lane] = 1'b0;
        end else begin
          fail($sformatf("lane %0d dropped out of the DAC word (launch cycle %0d)", lane, now - expected_latency));
          tag_active[lane] = 1'b0;
        end
      end
    end
  endfunction

  // lane 0 through the equalizer and gain
  int  model_taps [16];
  int  model_taps_next [16];
  int  model_taps_middle [16];
  bit  model_taps_pending;
  bit  model_taps_has_middle;
  int  model_taps_deadline;
  int  model_gain;
  int  model_gain_next;
  bit  model_gain_pending;
  int  model_gain_deadline;
  bit  model_schedule;
  int  model_turn_zero;
  int  model_turns_per_step;
  int  model_last_step;
  int  model_candidates [$];
  bit  schedule_exact;
  int  model_words;

  function automatic int model_sample(int index);
    int slot;
    slot = (index / 2) % HISTORY;
    if (index % 2 == 0) return signed12(launch_data[0][slot][11:0]);
    return signed12(launch_data[0][slot][23:12]);
  endfunction

  function automatic logic [13:0] model_output(int index, int taps [16], int gain);
    longint sum;
    longint z;
    sum = 0;
    for (int tap = 0; tap < EQ_TAPS; tap++) sum += longint'(taps[tap]) * longint'(model_sample(index - tap));
    z = saturate(round_shift(sum, 14), 16);
    return 14'(saturate(round_shift(z * gain, 6), 14));
  endfunction

  function automatic logic [27:0] model_word(int launch, int taps [16], int gain);
    return {model_output(2 * launch + 1, taps, gain), model_output(2 * launch, taps, gain)};
  endfunction

  // Gain values that the turn of `launch` may use: the table entry as it stood before the
  // previous turn start, and every value written to it between then and this turn's start at the
  // gain stage. Before turn 0 the gain may be GAIN_FIXED or the first step. With schedule_exact
  // the turn takes the entry as it stands after the writes that landed up to its read on edge
  // launch + 3, and GAIN_FIXED before turn 0.
  function automatic void schedule_candidates(int launch);
    int turn;
    int entry;
    int window_from;
    int window_to;
    turn = launch_turn_number[launch % HISTORY] - model_turn_zero;
    entry = (turn < 0) ? 0 : (turn / (model_turns_per_step + 1)) % (model_last_step + 1);
    window_from = launch - turn_length - 8;
    window_to = launch + 22;
    model_candidates.delete();
    if (schedule_exact) begin
      model_candidates.push_back((turn < 0) ? model_gain : int'(gain_landed_by(entry, launch + 3)));
      return;
    end
    if (turn < 0) model_candidates.push_back(model_gain);
    model_candidates.push_back(int'(gain_image_at(entry, window_from)));
    foreach (gain_writes[position]) begin
      if (gain_writes[position].entry == entry && gain_writes[position].last >= window_from &&
          gain_writes[position].first <= window_to) begin
        model_candidates.push_back(int'(gain_writes[position].value));
      end
    end
  endfunction

  logic [7:0] gain_before_writes [1024];

  function automatic logic [7:0] gain_landed_by(int entry, int edge_index);
    logic [7:0] value;
    value = gain_before_writes[entry];
    foreach (gain_writes[position]) begin
      if (gain_writes[position].entry == entry && gain_writes[position].landed <= edge_index) begin
        value = gain_writes[position].value;
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] gain_image_at(int entry, int at_cycle);
    logic [7:0] value;
    value = gain_before_writes[entry];
    foreach (gain_writes[position]) begin
      if (gain_writes[position].entry == entry && gain_writes[position].last < at_cycle) begin
        value = gain_writes[position].value;
      end
    end
    return value;
  endfunction

  function automatic void check_model(int now);
    int          launch;
    int          kept [$];
    bit          with_current;
    bit          with_middle;
    bit          with_next;
    logic [27:0] expected;
    launch = now - LATENCY;

    if (model_schedule && launch_turn[launch % HISTORY]) begin
      schedule_candidates(launch);
    end
    if (!model_schedule) begin
      model_candidates.delete();
      model_candidates.push_back(model_gain);
      if (model_gain_pending) model_candidates.push_back(model_gain_next);
    end

    with_current = 1'b0;
    with_middle = 1'b0;
    with_next = 1'b0;
    foreach (model_candidates[position]) begin
      if (dac_word === model_word(launch, model_taps, model_candidates[position])) begin
        with_current = 1'b1;
        kept.push_back(model_candidates[position]);
      end
    end
    if (!with_current && model_taps_pending && model_taps_has_middle) begin
      foreach (model_candidates[position]) begin
        if (dac_word === model_word(launch, model_taps_middle, model_candidates[position])) begin
          with_middle = 1'b1;
          kept.push_back(model_candidates[position]);
        end
      end
    end
    if (!with_current && !with_middle && model_taps_pending) begin
      foreach (model_candidates[position]) begin
        if (dac_word === model_word(launch, model_taps_next, model_candidates[position])) begin
          with_next = 1'b1;
          kept.push_back(model_candidates[position]);
        end
      end
    end
    model_words++;

    if (!with_current && !with_middle && !with_next) begin
      expected = model_word(launch, model_taps, model_candidates[0]);
      fail($sformatf("dac_data %07h for launch %0d, expected %07h (taps %0d %0d %0d, gain %0d of %0d candidates)",
                     dac_data, launch, expected, model_taps[0], model_taps[1], model_taps[2],
                     model_candidates[0], model_candidates.size()));
      return;
    end
    if (with_middle) begin
      model_taps = model_taps_middle;
      model_taps_has_middle = 1'b0;
    end else if (with_next) begin
      model_taps = model_taps_next;
      model_taps_pending = 1'b0;
      model_taps_has_middle = 1'b0;
    end
    if (model_schedule) begin
      model_candidates = kept;
    end else if (model_gain_pending && kept.size() == 1 && kept[0] == model_gain_next) begin
      model_gain = model_gain_next;
      model_gain_pending = 1'b0;
    end

    if (model_taps_pending && now > model_taps_deadline) begin
      fail("equalizer taps did not change within 16 cycles of the EQ_SET write");
      model_taps_pending = 1'b0;
    end
    if (model_gain_pending && now > model_gain_deadline) begin
      fail("GAIN_FIXED did not apply within 4 cycles of the write");
      model_gain_pending = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // data path model

  // The path from the lane words to dac_data as the plan gives it, for released lanes at trim 0,
  // a filled notch line and a fixed gain, checked on every DAC word. The pair count and the
  // tracker have one state. Around a set load the taps have several, one for each cycle in which
  // the EQ_SET write and the switch may fall, and every DAC word keeps those that give it. The
  // notch has views in the same way (see below). Pair L enters the notch in cycle L + 12 and the
  // equalizer in cycle L + 13, and leaves the equalizer in cycle L + 18.
  localparam int HYPOTHESES = 256;
  localparam int LINE       = 4096;
  localparam longint SUM_LIMIT = (64'sd1 <<< 40) - 1;

  bit [3:0] path_lanes;
  bit [3:0] path_negate;
  int       path_k;
  int       path_k_next;
  int       path_k_from;
  int       path_gain;
  bit       path_lms;
  int       path_decimation;
  int       path_step;
  int       path_main_tap;
  int       path_from;
  int       path_skip_from;
  int       path_skip_to;
  int       path_y [16];
  int       path_pair_count;
  int       path_words;
  int       path_mismatches;
  int       path_first_mismatch;
  int       path_last_mismatch;
  int       path_new_taps [16];

  // how often each limit was reached, and how many LMS updates moved a tap
  int       line_high;
  int       line_low;
  int       eq_high;
  int       eq_low;
  int       dac_high;
  int       dac_low;
  int       tap_high;
  int       tap_low;
  int       lms_moves;

  int       hyp_count;
  int       hyp_taps [HYPOTHESES][16];
  int       hyp_before [HYPOTHESES][16];
  int       hyp_pending_at [HYPOTHESES][4];
  int       hyp_pending [HYPOTHESES][4][16];
  int       hyp_write [HYPOTHESES];
  int       hyp_switch [HYPOTHESES];
  int       hyp_late [HYPOTHESES];

  // NOTCH_DELAY writes, each with the launch of the turn start that takes it
  typedef struct {
    int delay;
    int from;
  } delay_write_t;

  delay_write_t delay_writes [$];

  // tracker state, kept at the turn starts
  bit       trk_enabled;
  int       trk_enable_from;
  int       trk_disable_from;
  int       trk_written;
  int       trk_window;
  int       trk_step;
  int       trk_limit;
  int       trk_position;
  int       trk_offset;
  int       trk_term;
  int       trk_applied;
  longint   trk_sum_a;
  longint   trk_sum_b;
  int       trk_moves;
  int       trk_clamps;

  // The notch has one view for each pair at which a notch_enable change may have landed, and where
  // that pair lies within 4 of a turn-start pair, one more in which the turn start takes the other
  // value. A view holds the line, the enable, the applied delay, the read lead, the pairs left
  // with vi = 0 and notch_restart. A DAC word, or a read of NOTCH_DELAY_APPLIED or STATUS, drops
  // the views that disagree with it, and views that have become equal are joined.
  localparam int VIEWS       = 32;
  localparam int NOTCH_CYCLE = 12;
  localparam int LINE_READ   = 1100;

  int       view_count;
  int       view_v [VIEWS][LINE];
  int       view_y [VIEWS][16];
  bit       view_enabled [VIEWS];
  bit       view_enable_next [VIEWS];
  int       view_enable_from [VIEWS];
  int       view_switch [VIEWS];
  int       view_turn_at [VIEWS];
  bit       view_turn_enable [VIEWS];
  int       view_delay [VIEWS];
  int       view_lead [VIEWS];
  int       view_zero_pairs [VIEWS];
  bit       view_restart [VIEWS];
  int       view_seen [VIEWS];
  int       view_join_at;
  int       view_splits;
  int       view_drops;
  bit       view_warned;

  // turn starts of the first view while it is the only one
  int       notch_turn_starts;
  int       notch_exact [NOTCH_LEAD_MAX + 1][2];
  int       notch_restarts_short;
  int       notch_restarts_long;
  int       notch_restarts_idle;
  int       notch_held_low;
  int       notch_held_high;

  function automatic void views_reset();
    view_count = 1;
    for (int index = 0; index < LINE; index++) view_v[0][index] = 0;
    for (int index = 0; index < 16; index++) view_y[0][index] = 0;
    view_enabled[0] = 1'b0;
    view_enable_from[0] = NONE;
    view_switch[0] = NONE;
    view_turn_at[0] = NONE;
    view_delay[0] = NOTCH_DELAY_RESET;
    view_lead[0] = NOTCH_LEAD_MAX;
    view_zero_pairs[0] = 0;
    view_restart[0] = 1'b0;
    view_seen[0] = NONE;
    view_join_at = NONE;
    view_splits = 0;
    view_drops = 0;
    view_warned = 1'b0;
    notch_turn_starts = 0;
    foreach (notch_exact[lead, side]) notch_exact[lead][side] = 0;
    notch_restarts_short = 0;
    notch_restarts_long = 0;
    notch_restarts_idle = 0;
    notch_held_low = 0;
    notch_held_high = 0;
  endfunction

  function automatic void view_copy(int from, int to);
    for (int index = 0; index < LINE; index++) view_v[to][index] = view_v[from][index];
    for (int index = 0; index < 16; index++) view_y[to][index] = view_y[from][index];
    view_enabled[to] = view_enabled[from];
    view_enable_next[to] = view_enable_next[from];
    view_enable_from[to] = view_enable_from[from];
    view_switch[to] = view_switch[from];
    view_turn_at[to] = view_turn_at[from];
    view_turn_enable[to] = view_turn_enable[from];
    view_delay[to] = view_delay[from];
    view_lead[to] = view_lead[from];
    view_zero_pairs[to] = view_zero_pairs[from];
    view_restart[to] = view_restart[from];
    view_seen[to] = view_seen[from];
  endfunction

  // The enable as the RTL sees it changes at once in every view, for a change that the lanes and
  // the line keep out of sight.
  function automatic void views_force_enable(bit enable);
    for (int view = 0; view < view_count; view++) begin
      view_enabled[view] = enable;
      view_enable_from[view] = NONE;
    end
  endfunction

  // A notch_enable change seen from pair `first` to pair `last`: every view splits into one for
  // each pair.
  function automatic void views_split_enable(bit enable, int first, int last);
    int count;
    int pairs;
    int into;
    int near;
    int doubled;
    count = view_count;
    pairs = last - first + 1;
    near = NONE;
    if (last_turn_launch >= first - 4 && last_turn_launch <= last + 4) near = last_turn_launch;
    if (next_turn_launch() >= first - 4 && next_turn_launch() <= last + 4) near = next_turn_launch();
    doubled = 0;
    if (near != NONE) begin
      for (int pair = first; pair <= last; pair++) if (pair >= near - 4 && pair <= near + 4) doubled++;
    end
    if (count * (pairs + doubled) > VIEWS) begin
      fail($sformatf("bench: %0d notch views for an enable change, more than %0d", count * (pairs + doubled), VIEWS));
      return;
    end
    for (int view = 0; view < count; view++) begin
      if (view_enable_from[view] != NONE) fail("bench: a notch_enable change while another one is still open");
    end
    for (int index = 1; index < pairs; index++) begin
      for (int view = 0; view < count; view++) view_copy(view, index * count + view);
    end
    for (int index = 0; index < pairs; index++) begin
      for (int view = 0; view < count; view++) begin
        into = index * count + view;
        view_enable_next[into] = enable;
        view_enable_from[into] = first + index;
        view_switch[into] = first + index;
      end
    end
    view_count = count * pairs;

    // the turn start nearby may take either value
    for (int index = 0; index < count * pairs; index++) begin
      if (near != NONE && view_switch[index] >= near - 4 && view_switch[index] <= near + 4) begin
        view_copy(index, view_count);
        view_turn_at[view_count] = near;
        view_turn_enable[view_count] = (view_switch[index] <= near) ? !enable : enable;
        view_count++;
      end
    end
    view_join_at = last + 2;
    view_splits++;
  endfunction

  function automatic bit views_equal(int first, int second, int n);
    if (view_turn_at[first] != NONE || view_turn_at[second] != NONE) return 1'b0;
    if (view_enabled[first] != view_enabled[second] || view_enable_from[first] != view_enable_from[second] ||
        view_delay[first] != view_delay[second] || view_lead[first] != view_lead[second] ||
        view_zero_pairs[first] != view_zero_pairs[second] || view_restart[first] != view_restart[second]) return 1'b0;
    if (view_enable_from[first] != NONE && view_enable_next[first] != view_enable_next[second]) return 1'b0;
    for (int index = 0; index < 16; index++) begin
      if (view_y[first][index] != view_y[second][index]) return 1'b0;
    end
    for (int back = 0; back < LINE_READ; back++) begin
      if (view_v[first][(n - back) & (LINE - 1)] != view_v[second][(n - back) & (LINE - 1)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // joins equal views; `n` is the latest sample in the line
  function automatic void views_join(int n);
    for (int first = 0; first < view_count; first++) begin
      for (int second = view_count - 1; second > first; second--) begin
        if (views_equal(first, second, n)) begin
          if (view_seen[first] != view_seen[second]) view_seen[first] = NONE;
          view_count--;
          if (second != view_count) view_copy(view_count, second);
        end
      end
    end
  endfunction

  // the line read at a turn start, as the plan's Read lead gives it
  function automatic void view_turn_start(int view, int launch);
    int  request;
    int  change;
    bit  active;
    bit  exact;
    bit  counted;
    request = trk_applied;
    change = word_offset(request) - word_offset(view_delay[view]);
    active = (view_turn_at[view] == launch) ? view_turn_enable[view] : view_enabled[view];
    view_turn_at[view] = NONE;
    exact = active && change >= -view_lead[view] && change <= NOTCH_LEAD_MAX + 1 - view_lead[view];
    counted = (view == 0 && view_count == 1);
    if (counted) begin
      notch_turn_starts++;
      if (request != trk_written + trk_term && request == NOTCH_DELAY_MIN) notch_held_low++;
      if (request != trk_written + trk_term && request == NOTCH_DELAY_MAX) notch_held_high++;
      if (exact && change != 0) notch_exact[view_lead[view]][change > 0]++;
      if (!exact && !active) notch_restarts_idle++;
      if (!exact && active && change < 0) notch_restarts_short++;
      if (!exact && active && change > 0) notch_restarts_long++;
    end
    if (view_switch[view] != NONE) begin
      view_seen[view] = int'(active == view_enable_next[view]);
      view_switch[view] = NONE;
    end
    if (exact) begin
      view_lead[view] = (view_lead[view] + change > NOTCH_LEAD_MAX) ? NOTCH_LEAD_MAX : view_lead[view] + change;
      view_zero_pairs[view] = 0;
    end else begin
      view_lead[view] = NOTCH_LEAD_MAX;
      view_zero_pairs[view] = NOTCH_RESTART_PAIRS;
      if (active) view_restart[view] = 1'b1;
    end
    view_delay[view] = request;
  endfunction

  // NOTCH_DELAY_APPLIED of a view
  function automatic logic [31:0] view_applied(int view);
    return (32'(view_lead[view]) << APPLIED_LEAD) | 32'(view_delay[view]);
  endfunction

  // keeps the views that a read of NOTCH_DELAY_APPLIED or STATUS agrees with; false if none does
  function automatic bit views_read(logic [9:0] address, logic [31:0] value);
    int kept;
    bit agrees;
    kept = 0;
    for (int view = 0; view < view_count; view++) begin
      if (address == ADDR_NOTCH_DELAY_APPLIED) agrees = (value === view_applied(view));
      else agrees = (value[STATUS_NOTCH_RESTART] === view_restart[view]);
      if (agrees) begin
        if (kept != view) view_copy(view, kept);
        kept++;
      end
    end
    if (kept == 0) return 1'b0;
    view_drops += view_count - kept;
    view_count = kept;
    return 1'b1;
  endfunction

  task automatic path_reset(logic [3:0] lanes, int gain);
    path_lanes = lanes;
    path_negate = 4'h0;
    path_k = 0;
    path_k_from = NONE;
    path_gain = gain;
    path_lms = 1'b0;
    path_decimation = 3;
    path_step = 0;
    path_main_tap = 0;
    path_skip_from = NONE;
    path_skip_to = NONE;
    path_pair_count = 0;
    path_words = 0;
    path_mismatches = 0;
    foreach (path_y[index]) path_y[index] = 0;
    views_reset();
    line_high = 0;
    line_low = 0;
    eq_high = 0;
    eq_low = 0;
    dac_high = 0;
    dac_low = 0;
    tap_high = 0;
    tap_low = 0;
    lms_moves = 0;
    hyp_count = 1;
    for (int tap = 0; tap < 16; tap++) hyp_taps[0][tap] = (tap == 0) ? 16384 : 0;
    for (int slot = 0; slot < 4; slot++) hyp_pending_at[0][slot] = NONE;
    hyp_write[0] = NONE;
    hyp_switch[0] = NONE;
    hyp_late[0] = 0;
    trk_enabled = 1'b0;
    trk_enable_from = NONE;
    trk_disable_from = NONE;
    trk_written = NOTCH_DELAY_RESET;
    delay_writes.delete();
    trk_window = 0;
    trk_step = 0;
    trk_limit = 0;
    trk_position = NONE;
    trk_offset = 0;
    trk_term = 0;
    trk_applied = NOTCH_DELAY_RESET;
    trk_sum_a = 0;
    trk_sum_b = 0;
    trk_moves = 0;
    trk_clamps = 0;
  endtask

  function automatic int sign_of(longint value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  // interpolator taps h_-1, h_0, h_1, h_2 for a delay fraction of m / 64, in Q2.14
  function automatic void interpolator_taps(int m, output longint taps [4]);
    longint m2;
    longint m3;
    m2 = longint'(m) * m;
    m3 = m2 * m;
    taps[0] = round_shift(-m3 + 128 * m2 - 4096 * m, 5);
    taps[1] = round_shift(3 * m3 - 320 * m2 + 524288, 5);
    taps[2] = round_shift(-3 * m3 + 256 * m2 + 4096 * m, 5);
    taps[3] = round_shift(m3 - 64 * m2, 5);
  endfunction

  function automatic int path_x(int launch, int half);
    int slot;
    int total;
    int sample;
    slot = launch % HISTORY;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (path_lanes[lane] && launch_valid[lane][slot]) begin
        sample = signed12(launch_data[lane][slot][12 * half +: 12]);
        total += path_negate[lane] ? -sample : sample;
      end
    end
    return int'(saturate(total, 14));
  endfunction

  // tracker cycle at a turn start, as the table of the plan gives it
  function automatic void tracker_turn_start(int launch);
    int previous;
    while (delay_writes.size() > 0 && launch >= delay_writes[0].from) begin
      trk_written = delay_writes[0].delay;
      void'(delay_writes.pop_front());
    end
    if (trk_enable_from != NONE && launch >= trk_enable_from) begin
      trk_enabled = 1'b1;
      trk_enable_from = NONE;
    end
    if (trk_disable_from != NONE && launch >= trk_disable_from) begin
      trk_enabled = 1'b0;
      trk_disable_from = NONE;
    end

    if (!trk_enabled) begin
      trk_position = NONE;
      trk_term = trk_offset;
      trk_applied = notch_request(trk_written, trk_term);
      return;
    end
    if (trk_position == NONE) begin
      trk_position = 0;
      trk_sum_a = 0;
      trk_sum_b = 0;
    end else if (trk_position == 2 * (1 << trk_window) + 2) begin
      previous = trk_offset;
      if (trk_sum_a < trk_sum_b) trk_offset += trk_step;
      else if (trk_sum_b < trk_sum_a) trk_offset -= trk_step;
      if (trk_offset > trk_limit) trk_offset = trk_limit;
      if (trk_offset < -trk_limit) trk_offset = -trk_limit;
      if (trk_sum_a != trk_sum_b) trk_moves++;
      if (trk_sum_a != trk_sum_b && trk_offset - previous != trk_step && previous - trk_offset != trk_step) trk_clamps++;
      trk_position = 0;
      trk_sum_a = 0;
      trk_sum_b = 0;
    end else begin
      trk_position++;
    end
    trk_term = trk_offset + ((trk_position <= (1 << trk_window)) ? trk_step : -trk_step);
    trk_applied = notch_request(trk_written, trk_term);
  endfunction

  function automatic void tracker_measure(int y);
    int magnitude;
    if (!trk_enabled || trk_position == NONE) return;
    magnitude = (y < 0) ? -y : y;
    if (trk_position >= 1 && trk_position <= (1 << trk_window)) begin
      trk_sum_a += magnitude;
      if (trk_sum_a > SUM_LIMIT) trk_sum_a = SUM_LIMIT;
    end else if (trk_position >= (1 << trk_window) + 2 && trk_position <= 2 * (1 << trk_window) + 1) begin
      trk_sum_b += magnitude;
      if (trk_sum_b > SUM_LIMIT) trk_sum_b = SUM_LIMIT;
    end
  endfunction

  function automatic int dac_of(int z, int gain);
    longint rounded;
    rounded = round_shift(longint'(z) * gain, 6);
    if (hyp_count == 1 && rounded > 8191) dac_high++;
    if (hyp_count == 1 && rounded < -8192) dac_low++;
    return int'(saturate(rounded, 14));
  endfunction

  // A cycle from the EQ_SET write until the new taps are in use, in which no update is made.
  // With `late` the switch cycle itself counts as well.
  function automatic bit path_loading(int h, int at_cycle);
    return hyp_write[h] != NONE && at_cycle >= hyp_write[h] && at_cycle < hyp_switch[h] + hyp_late[h];
  endfunction

  // one pair through the equalizer, LMS and DAC for hypothesis `h`
  function automatic logic [27:0] path_word(int h, int launch);
    longint sum;
    longint value;
    int     z [2];
    int     d [2];
    int     period_log;
    int     slot;
    bit     moved;

    // the new set from the switch cycle on
    if (hyp_switch[h] == launch + 13) begin
      hyp_before[h] = hyp_taps[h];
      hyp_taps[h] = path_new_taps;
    end

    // updates from the pair eight earlier, unless they land between the write and the switch
    for (int pending = 0; pending < 4; pending++) begin
      if (hyp_pending_at[h][pending] == launch && path_loading(h, launch + 13)) begin
        hyp_pending_at[h][pending] = NONE;
      end
      if (hyp_pending_at[h][pending] == launch) begin
        for (int tap = 0; tap < EQ_TAPS; tap++) begin
          value = longint'(hyp_taps[h][tap]) - hyp_pending[h][pending][tap];
          if (hyp_count == 1 && value > 32767) tap_high++;
          if (hyp_count == 1 && value < -32768) tap_low++;
          hyp_taps[h][tap] = int'(saturate(value, 16));
        end
        hyp_pending_at[h][pending] = NONE;
      end
    end
    for (int half = 0; half < 2; half++) begin
      sum = 0;
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        sum += longint'(hyp_taps[h][tap]) * path_y[(2 * launch + half - tap) & 15];
      end
      value = round_shift(sum, 14);
      if (hyp_count == 1 && value > 32767) eq_high++;
      if (hyp_count == 1 && value < -32768) eq_low++;
      z[half] = int'(saturate(value, 16));
      d[half] = dac_of(z[half], path_gain);
    end

    // sign-sign update from the earlier sample, every 2^d pairs of the turn
    period_log = (path_decimation < 3) ? 3 : ((path_decimation > 10) ? 10 : path_decimation);
    if (path_lms && (path_pair_count % (1 << period_log)) == 0 && !path_loading(h, launch + 18)) begin
      slot = NONE;
      for (int pending = 0; pending < 4; pending++) if (hyp_pending_at[h][pending] == NONE) slot = pending;
      if (slot == NONE) begin
        fail("bench: more than four LMS updates in flight");
      end else begin
        moved = 1'b0;
        for (int tap = 0; tap < 16; tap++) begin
          hyp_pending[h][slot][tap] = (tap == path_main_tap || tap >= EQ_TAPS) ? 0 :
            path_step * sign_of(z[0]) * sign_of(path_y[(2 * launch - tap) & 15]);
          if (hyp_pending[h][slot][tap] != 0) moved = 1'b1;
        end
        hyp_pending_at[h][slot] = launch + 8;
        if (moved && hyp_count == 1) lms_moves++;
      end
    end
    return {14'(d[1]), 14'(d[0])};
  endfunction

  function automatic void check_path(int now);
    int          launch;
    int          slot;
    int          n;
    int          x [2];
    int          whole;
    int          y;
    longint      taps [4];
    longint      vi;
    longint      state;
    bit          reading;
    int          kept;
    logic [27:0] word;
    logic [27:0] first_word;
    bit          skip;
    launch = now - LATENCY;
    if (launch < path_from) return;
    slot = launch % HISTORY;

    if (path_k_from != NONE && launch >= path_k_from) begin
      path_k = path_k_next;
      path_k_from = NONE;
    end
    if (launch_rev[slot]) begin
      path_pair_count = 0;
      tracker_turn_start(launch);
    end

    // notch, in every view
    for (int half = 0; half < 2; half++) x[half] = path_x(launch, half);
    for (int view = 0; view < view_count; view++) begin
      if (view_enable_from[view] != NONE && launch >= view_enable_from[view]) begin
        view_enabled[view] = view_enable_next[view];
        view_enable_from[view] = NONE;
      end
      if (launch_rev[slot]) view_turn_start(view, launch);
      reading = view_enabled[view] && view_zero_pairs[view] == 0;
      if (view_zero_pairs[view] > 0) view_zero_pairs[view]--;
      whole = view_delay[view] >> 6;
      interpolator_taps(view_delay[view] & 63, taps);
      for (int half = 0; half < 2; half++) begin
        n = 2 * launch + half;
        vi = 0;
        if (reading) begin
          vi = round_shift(taps[0] * view_v[view][(n - whole + 1) & (LINE - 1)] + taps[1] * view_v[view][(n - whole) & (LINE - 1)] +
                           taps[2] * view_v[view][(n - whole - 1) & (LINE - 1)] + taps[3] * view_v[view][(n - whole - 2) & (LINE - 1)], 14);
        end
        y = x[half] - int'(vi);
        state = vi + round_shift(longint'(65536 - path_k) * y, 16);
        if (view == 0 && state > 16383) line_high++;
        if (view == 0 && state < -16384) line_low++;
        view_v[view][n & (LINE - 1)] = int'(saturate(state, 15));
        view_y[view][n & 15] = y;
      end
    end
    for (int half = 0; half < 2; half++) begin
      n = 2 * launch + half;
      if (trk_enabled && trk_position != NONE && !view_warned) begin
        for (int view = 1; view < view_count; view++) begin
          if (view_y[view][n & 15] != view_y[0][n & 15]) begin
            fail("bench: the tracker measures while the notch views differ");
            view_warned = 1'b1;
            break;
          end
        end
      end
      tracker_measure(view_y[0][n & 15]);
    end

    // equalizer, LMS, gain and DAC for every view of the taps, or of the notch
    skip = path_skip_from != NONE && launch >= path_skip_from && launch <= path_skip_to;
    kept = 0;
    if (view_count == 1) begin
      path_y = view_y[0];
      for (int h = 0; h < hyp_count; h++) begin
        word = path_word(h, launch);
        if (h == 0) first_word = word;
        if (word === dac_word && !skip) begin
          if (kept != h) begin
            hyp_taps[kept] = hyp_taps[h];
            hyp_before[kept] = hyp_before[h];
            hyp_pending_at[kept] = hyp_pending_at[h];
            hyp_pending[kept] = hyp_pending[h];
            hyp_write[kept] = hyp_write[h];
            hyp_switch[kept] = hyp_switch[h];
            hyp_late[kept] = hyp_late[h];
          end
          kept++;
        end
      end
      if (kept > 0) hyp_count = kept;
    end else begin
      if ((hyp_count != 1 || path_lms) && !view_warned) begin
        fail("bench: notch views with LMS on or with several views of the taps");
        view_warned = 1'b1;
      end
      for (int view = 0; view < view_count; view++) begin
        path_y = view_y[view];
        word = path_word(0, launch);
        if (view == 0) first_word = word;
        if (word === dac_word || skip) begin
          if (kept != view) view_copy(view, kept);
          kept++;
        end
      end
      if (kept > 0 && !skip) begin
        view_drops += view_count - kept;
        view_count = kept;
      end
      path_y = view_y[0];
    end
    if (view_count > 1 && (launch_rev[slot] || launch == view_join_at)) views_join(2 * launch + 1);
    path_pair_count++;
    if (skip) return;
    path_words++;
    if (kept == 0) begin
      path_mismatches++;
      if (path_mismatches == 1) path_first_mismatch = launch;
      path_last_mismatch = launch;
      if (path_mismatches <= 10) begin
        fail($sformatf("launch %0d: dac_data %07h, the model gives %07h (%0d views of the taps, %0d of the notch)",
                       launch, dac_data, first_word, hyp_count, view_count));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // one level on every lane

  // With the same positive y in every sample and z above 0, every LMS update lowers each trimmed
  // tap by the step, so the trimmed taps share one value, -step * level_count, which only falls.
  int level_y;
  int level_step;
  int level_from;
  int level_count;
  int level_words;
  int level_mismatches;

  // DAC sample with c_0 = 16384 as the main tap and every other tap at -step * count
  function automatic int level_output(int count);
    longint z;
    z = saturate(round_shift(longint'(level_y) * (16384 - longint'(EQ_TAPS - 1) * level_step * count), 14), 16);
    return int'(saturate(round_shift(z * 64, 6), 14));
  endfunction

  function automatic void check_level(int now);
    int early;
    int late;
    bit found;
    if (now < level_from) return;
    level_words++;
    early = int'($signed(dac_word[13:0]));
    late = int'($signed(dac_word[27:14]));
    found = 1'b0;
    for (int count = level_count; count <= level_count + 3; count++) begin
      if (!found && early == level_output(count) && late == level_output(count)) begin
        found = 1'b1;
        level_count = count;
      end
    end
    if (!found) begin
      level_mismatches++;
      if (level_mismatches <= 10) begin
        fail($sformatf("dac_data %07h (%0d, %0d) is no output of equal trimmed taps at or below %0d",
                       dac_data, early, late, -level_step * level_count));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // case files

  logic [41:0] case_writes [MAX_LINES];
  logic [41:0] case_reads [MAX_LINES];
  logic [31:0] case_count_word [1];
  bit          case_has_reads;

  // lines that hold a value
  function automatic int count_lines(string path);
    int    file;
    int    lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0) return NONE;
    lines = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() > 0 && text[0] != "\n" && text[0] != "/" && text[0] != "\r") lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int    lines;
    folder = {"tests/cases/", name, "/"};

    lines = count_lines({folder, "count.hex"});
    if (lines != 1) begin
      fail($sformatf("case %s: count.hex is missing or not one line", name));
      return 1'b0;
    end
    $readmemh({folder, "count.hex"}, case_count_word);
    case_count = int'(case_count_word[0]);
    if (case_count < 1 || case_count > MAX_PAIRS) begin
      fail($sformatf("case %s: %0d pairs is outside 1 to %0d", name, case_count, MAX_PAIRS));
      return 1'b0;
    end

    if (count_lines({folder, "stream.hex"}) != case_count || count_lines({folder, "expect.hex"}) != case_count) begin
      fail($sformatf("case %s: stream.hex or expect.hex does not hold %0d lines", name, case_count));
      return 1'b0;
    end
    $readmemh({folder, "stream.hex"}, case_stream, 0, case_count - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_count - 1);

    lines = count_lines({folder, "regs.hex"});
    if (lines < 1 || lines > MAX_LINES) begin
      fail($sformatf("case %s: regs.hex is missing or too long", name));
      return 1'b0;
    end
    $readmemh({folder, "regs.hex"}, case_writes, 0, lines - 1);
    if (case_writes[lines - 1] !== '1) begin
      fail($sformatf("case %s: regs.hex does not end with fffffffffff", name));
      return 1'b0;
    end

    lines = count_lines({folder, "reads.hex"});
    case_has_reads = (lines != NONE);
    if (case_has_reads) begin
      if (lines < 1 || lines > MAX_LINES) begin
        fail($sformatf("case %s: reads.hex is too long", name));
        return 1'b0;
      end
      $readmemh({folder, "reads.hex"}, case_reads, 0, lines - 1);
      if (case_reads[lines - 1] !== '1) begin
        fail($sformatf("case %s: reads.hex does not end with fffffffffff", name));
        return 1'b0;
      end
    end

    case_first_active = case_count;
    for (int index = case_count - 1; index >= 0; index--) begin
      if (case_expect[index] != '0) case_first_active = index;
    end
    $display("case %s: %0d pairs, first nonzero output at pair %0d", name, case_count, case_first_active);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // common sequences

  // random start, then every reset at once
  task automatic random_start();
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    source_mode = SOURCE_RANDOM;
    random_phases();
    wait_cycles($urandom_range(20, 80));
    for (int count = 0; count < 6; count++) begin
      reg_req = 1'($urandom_range(0, 1));
      reg_write = 1'($urandom_range(0, 1));
      reg_addr = 10'($urandom);
      reg_wdata = $urandom;
      scan_in = 8'($urandom);
      wait_cycles($urandom_range(1, 6));
    end
    full_reset(50.0 + real'($urandom_range(0, 80000)) / 1000.0);
  endtask

  // core and lane resets together
  task automatic full_reset(real length_ns);
    real assert_time;
    #(real'($urandom_range(0, 12000)) / 1000.0);
    // a reset that falls in the instant of a falling edge races with the bus checks made there
    if (at_negedge($realtime)) #0.002;
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    assert_time = $realtime;
    wait_until_time(assert_time + length_ns);
    core_rst_n = 1'b1;
    core_reset_release_ns = $realtime;
    core_reset_release_cycle = cycle;
    #(real'($urandom_range(0, 10000)) / 1000.0);
    lane_rst_n = 4'hF;
    reset_register_model();
    port_checks = 1'b1;
    wait_until_time(core_reset_release_ns + 3.0 * period);
  endtask

  task automatic apply_case_writes();
    logic [9:0]  address;
    logic [31:0] data;
    for (int line = 0; line < MAX_LINES; line++) begin
      if (case_writes[line] === '1) break;
      address = case_writes[line][41:32];
      data = case_writes[line][31:0];
      reg_write_word(address, data);
    end
  endtask

  task automatic check_case_reads();
    logic [31:0] result;
    for (int line = 0; line < MAX_LINES; line++) begin
      if (case_reads[line] === '1) break;
      reg_read_word(case_reads[line][41:32], result);
      if (result !== case_reads[line][31:0]) begin
        fail($sformatf("read of %03h after the stream gave %08h, the model expects %08h",
                       case_reads[line][41:32], result, case_reads[line][31:0]));
      end
    end
  endtask

  // unity path: notch off, reset taps, gain 64, trims 0
  function automatic logic [31:0] unity_control(logic [3:0] lanes);
    return 32'(lanes) | (32'd1 << CONTROL_DAC);
  endfunction

  task automatic configure_unity(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) reg_write_word(ADDR_LANE_TRIM + 10'(lane), 0);
    reg_write_word(ADDR_GAIN_FIXED, 64);
    reg_write_word(ADDR_CONTROL, unity_control(lanes));
    for (int lane = 0; lane < 4; lane++) tag_enabled[lane] = lanes[lane];
  endtask

  // a lane being disabled may fall silent from the write on, and is zero once the change has
  // reached the DAC; a lane being enabled must show up soon after the acknowledgement
  task automatic set_lanes_enabled(logic [3:0] lanes);
    int issued;
    issued = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      if (tag_enabled[lane] && !lanes[lane]) tag_disturb(lane, issued, FAR, FAR, NONE);
    end
    reg_write_word(ADDR_CONTROL, unity_control(lanes));
    for (int lane = 0; lane < 4; lane++) begin
      if (tag_enabled[lane] && !lanes[lane]) begin
        tag_enabled[lane] = 1'b0;
        tag_disturb(lane, issued, last_ack_cycle + 20, FAR, NONE);
      end else if (!tag_enabled[lane] && lanes[lane]) begin
        tag_enabled[lane] = 1'b1;
        tag_zero_from[lane] = FAR;
        tag_recover_by[lane] = last_ack_cycle + 24;
      end
    end
  endtask

  task automatic set_trims(int trims [4]);
    set_lanes_enabled(4'h0);
    wait_cycles(30);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write_word(ADDR_LANE_TRIM + 10'(lane), trims[lane]);
      tag_trim[lane] = trims[lane];
    end
    set_lanes_enabled(4'hF);
    wait_lanes_active(4'hF, 60, $sformatf("trims %0d %0d %0d %0d", trims[0], trims[1], trims[2], trims[3]));
    wait_cycles(2 * turn_length);
  endtask

  // An enabled lane whose zero window has not yet begun (a reset that has not yet reached the
  // DAC) still shows its old words: it counts as back only after that window has begun.
  task automatic wait_lanes_active(logic [3:0] lanes, int limit, string what);
    int deadline;
    deadline = cycle + limit;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && tag_enabled[lane] && tag_zero_from[lane] != FAR && tag_zero_from[lane] >= cycle)
        wait_until_cycle(tag_zero_from[lane] + 1);
    end
    while (cycle < deadline) begin
      @(posedge core_clk);
      if ((!lanes[0] || tag_active[0]) && (!lanes[1] || tag_active[1]) &&
          (!lanes[2] || tag_active[2]) && (!lanes[3] || tag_active[3])) return;
    end
    fail($sformatf("%s: lanes %b not all at the DAC after %0d cycles", what, lanes, limit));
  endtask

  task automatic check_status_clean(logic [3:0] released, string what);
    logic [31:0] status;
    reg_read_word(ADDR_STATUS, status);
    if (status[3:0] !== released) fail($sformatf("%s: STATUS.released %b, expected %b", what, status[3:0], released));
    if (status[7:4] !== 4'h0) fail($sformatf("%s: STATUS.slip %b", what, status[7:4]));
    if (status[11:8] !== 4'h0) fail($sformatf("%s: STATUS.fifo_error %b", what, status[11:8]));
  endtask

  // reads between reset events
  task automatic register_traffic(int cycles);
    int          stop;
    logic [9:0]  address;
    logic [9:0]  choices [5];
    choices = '{ADDR_ID, ADDR_CONTROL, ADDR_GAIN_FIXED, ADDR_LMS_CONTROL, ADDR_NOTCH_DELAY};
    stop = cycle + cycles;
    while (cycle < stop) begin
      address = choices[$urandom_range(0, 4)];
      reg_expect_model(address, "register traffic");
    end
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic run_case(string name, bit workload);
    if (!load_case(name)) return;
    random_start();
    source_mode = SOURCE_QUIET;
    dac_zero_from = cycle + 4;
    dac_zero_to = FAR;
    apply_case_writes();
    wait_until_cycle(core_reset_release_cycle + 600);
    wait_cycles(600);

    case_start = NONE;
    case_position = 0;
    dac_mode = DAC_CASE;
    source_mode = SOURCE_CASE;
    wait (case_start != NONE);
    dac_zero_to = case_start + LATENCY - 1;
    if (workload) begin
      throughput_measured = 1'b1;
      power_from_ns = edge_time(case_start + case_first_active);
      power_to_ns = edge_time(case_start + case_count - 1 + LATENCY) + period;
    end
    wait_until_cycle(case_start + case_count + LATENCY + 2);
    dac_mode = DAC_OFF;
    if (case_mismatches > 0) fail($sformatf("%0d of %0d pairs differ from the model", case_mismatches, case_count));
    if (case_has_reads) check_case_reads();
  endtask

  task automatic run_latency();
    int trim_choices [4];
    random_start();
    source_mode = SOURCE_TAG;
    tag_since = cycle;
    start_turns(100);
    configure_unity(4'hF);
    tag_reset_state();
    for (int lane = 0; lane < 4; lane++) tag_recover_by[lane] = core_reset_release_cycle + 256 + 3 * turn_length + 40;
    dac_mode = DAC_TAG;

    // both ends of the window, then drift
    progress("both ends of the receive window, then drift");
    steer_lane(0, 0, 60);
    steer_lane(1, 2 * period_ps, 60);
    steer_lane(2, period_ps, 60);
    steer_lane(3, period_ps / 2, 60);
    wait_lanes_active(4'hF, 800, "first alignment");
    wait_cycles(3 * turn_length);
    check_status_clean(4'hF, "lanes at both ends of the window");

    steer_lane(0, 2 * period_ps, 50);
    steer_lane(1, 0, 50);
    steer_lane(2, 0, 50);
    steer_lane(3, 2 * period_ps, 30);
    wait_cycles(550);
    steer_lane(2, 2 * period_ps, 50);
    steer_lane(3, 0, 50);
    wait_cycles(550);
    check_status_clean(4'hF, "after drift across the window");

    // one lane at a time
    progress("one lane at a time");
    for (int lane = 0; lane < 4; lane++) begin
      set_lanes_enabled(4'(1 << lane));
      wait_cycles(2 * turn_length);
    end
    set_lanes_enabled(4'hF);
    wait_cycles(turn_length);
    wait_lanes_active(4'hF, 100, "all lanes enabled again");

    // Even trims add whole pairs, and are changed with the lanes disabled. Every lane takes 2, 4,
    // 510 and a random trim, so that the read step of its line (one word less than the trim) is
    // seen at all zeros, all ones and near its end.
    progress("trims");
    trim_choices = '{2, 4, 510, 2 * $urandom_range(3, 254)};
    for (int round = 0; round < 4; round++) begin
      set_trims('{trim_choices[round], trim_choices[(round + 1) % 4], trim_choices[(round + 2) % 4],
                  trim_choices[(round + 3) % 4]});
    end
    set_trims('{0, 0, 0, 0});

    // every kind of reset
    progress("every kind of reset");
    for (int lane = 0; lane < 4; lane++) lane_wander[lane] = 1'b1;
    latency_core_reset();
    for (int lane = 0; lane < 4; lane++) latency_lane_reset(4'(1 << lane));
    latency_all_resets();
    check_status_clean(4'hF, "end of the latency run");
    if (tag_words < 5000) fail($sformatf("only %0d lane words were measured", tag_words));
  endtask

  task automatic latency_core_reset();
    wait_cycles($urandom_range(0, turn_length));
    core_reset_event(4'hF, 1'b1, $realtime + 50.0 + period * real'($urandom_range(0, 999)) / 1000.0, 50.0, 0);
    wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "after core reset");
    wait_cycles(2 * turn_length);
  endtask

  task automatic latency_lane_reset(logic [3:0] lanes);
    wait_cycles($urandom_range(0, turn_length));
    lane_reset_event(lanes, $realtime + 50.0 + period * real'($urandom_range(0, 999)) / 1000.0, 50.0, 1'b1);
    wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "after lane reset");
    wait_cycles(turn_length);
  endtask

  task automatic latency_all_resets();
    real release_time;
    wait_cycles($urandom_range(0, turn_length));
    release_time = $realtime + 50.0 + period * real'($urandom_range(0, 999)) / 1000.0;
    fork
      core_reset_event(4'hF, 1'b1, release_time, 50.0, 0);
      lane_reset_event(4'hF, release_time, 50.0, 1'b0);
    join
    wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "after all resets");
    wait_cycles(2 * turn_length);
  endtask

  // core reset of `length_ns` ending at `release_time`. After it the unity configuration is
  // written again: with `first_cycle`, by a transfer whose reg_req rises in the first core cycle
  // after the release; otherwise by a transfer raised `straddle` cycles before the reset, so that
  // reg_req is high across it.
  task automatic core_reset_event(logic [3:0] lanes, bit first_cycle, real release_time, real length_ns, int straddle);
    int  assert_cycle;
    int  release_cycle;
    int  back_by;
    bit  request_across;
    real assert_time;
    assert_time = release_time - length_ns;
    // The reset falls 2 ps before a falling edge of core_clk rather than in its instant, where
    // the checks of dac_data and reg_rdata made on that edge would read them before the reset
    // has reached them.
    if (at_negedge(assert_time)) assert_time = assert_time - 0.002;

    if (!first_cycle) begin
      wait_until_time(assert_time - real'(straddle) * period);
      fork
        reg_write_word(ADDR_CONTROL, unity_control(lanes));
      join_none
    end

    wait_until_time(assert_time);
    if (at_negedge($realtime)) #0.002;
    core_rst_n = 1'b0;
    assert_cycle = cycle;
    for (int lane = 0; lane < 4; lane++) tag_disturb(lane, assert_cycle, assert_cycle + 1, FAR, NONE);
    dac_zero_from = assert_cycle + 1;
    dac_zero_to = FAR;

    wait_until_time(release_time);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    core_reset_release_cycle = cycle;
    core_reset_release_ns = $realtime;
    request_across = (reg_req === 1'b1);
    reset_register_model();
    back_by = release_cycle + 256 + 3 * turn_length + 40 + turn_length * rev_skip;

    if (first_cycle) begin
      wait (request_done == request_serial);
      #(real'($urandom_range(0, int'(period * 1000.0) - 1)) / 1000.0);
      host_delay_ns = 0;
      reg_write_word(ADDR_CONTROL, unity_control(lanes));
      host_delay_ns = 6;
    end else begin
      wait (request_done == request_serial);
      if (request_across) begin
        model_write(ADDR_CONTROL, unity_control(lanes));
      end else begin
        reg_write_word(ADDR_CONTROL, unity_control(lanes));
      end
    end
    dac_zero_to = last_ack_cycle;
    reg_expect_model(ADDR_CONTROL, "CONTROL after core reset");
    for (int lane = 0; lane < 4; lane++) begin
      tag_enabled[lane] = lanes[lane];
      tag_disturb(lane, assert_cycle, assert_cycle + 1, release_cycle + 250, back_by);
    end
  endtask

  // lane resets of `length_ns` ending at `release_time`, with a read in the first core cycle after
  task automatic lane_reset_event(logic [3:0] lanes, real release_time, real length_ns, bit access_after);
    int assert_cycle;
    int release_cycle;
    wait_until_time(release_time - length_ns);
    assert_cycle = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        lane_rst_n[lane] = 1'b0;
        tag_disturb(lane, assert_cycle, assert_cycle + 20, FAR, NONE);
      end
    end
    wait_until_time(release_time);
    release_cycle = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        lane_rst_n[lane] = 1'b1;
        tag_disturb(lane, assert_cycle, assert_cycle + 20, release_cycle + 250,
                    release_cycle + 256 + 3 * turn_length + 40 + turn_length * rev_skip);
      end
    end
    if (access_after) begin
      wait (request_done == request_serial);
      host_delay_ns = 0;
      reg_expect_model(ADDR_CONTROL, "read in the first cycle after a lane reset");
      host_delay_ns = 6;
    end
  endtask

  task automatic run_resets();
    int  marker;
    real release_time;
    int  lane;
    random_start();
    host_delay_ns = 6;
    source_mode = SOURCE_TAG;
    tag_since = cycle;
    start_turns(100);
    configure_unity(4'hF);
    tag_reset_state();
    for (int index = 0; index < 4; index++) tag_recover_by[index] = core_reset_release_cycle + 256 + 3 * turn_length + 40;
    dac_mode = DAC_TAG;
    wait_lanes_active(4'hF, 800, "first alignment");

    // each reset alone, then all together
    progress("each reset alone, then all together");
    register_traffic(30);
    core_reset_event(4'hF, 1'b1, $realtime + 50.0 + 2.0 * period + 0.3, 50.0, 0);
    wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "core reset alone");
    check_status_clean(4'hF, "core reset alone");
    for (int index = 0; index < 4; index++) begin
      register_traffic($urandom_range(10, 90));
      lane_reset_event(4'(1 << index), $realtime + 50.0 + 2.0 * period + 0.7, 50.0, 1'b1);
      wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "lane reset alone");
      check_status_clean(4'hF, "lane reset alone");
    end
    register_traffic(40);
    release_time = $realtime + 50.0 + 2.0 * period + 0.1;
    fork
      core_reset_event(4'hF, 1'b1, release_time, 50.0, 0);
      lane_reset_event(4'hF, release_time, 50.0, 1'b0);
    join
    wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "all resets together");
    check_status_clean(4'hF, "all resets together");

    // releases across the marker window
    progress("releases across the marker window");
    for (int offset = -6; offset <= 10; offset++) begin
      lane = (offset + 6) % 4;
      marker = turn_launch_after(20);
      release_time = edge_time(marker + offset) + period * real'($urandom_range(0, 999)) / 1000.0;
      lane_reset_event(4'(1 << lane), release_time, 50.0, 1'b0);
      wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, $sformatf("lane %0d released %0d cycles from a marker", lane, offset));
    end
    for (int offset = -6; offset <= 10; offset++) begin
      marker = turn_launch_after(20);
      release_time = edge_time(marker + offset) + period * real'($urandom_range(0, 999)) / 1000.0;
      core_reset_event(4'hF, offset % 2 == 0, release_time, 50.0, $urandom_range(0, 4));
      wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, $sformatf("core released %0d cycles from a marker", offset));
    end
    check_status_clean(4'hF, "releases across the marker window");

    // lane resets during the alignment handshake
    progress("lane resets during the alignment handshake");
    for (int offset = 0; offset < 16; offset++) begin
      lane = offset % 4;
      marker = turn_launch_after(4);
      lane_reset_event(4'(1 << lane), edge_time(marker) - 2.0 * period, 50.0, 1'b0);
      marker = turn_launch_after(2);
      release_time = edge_time(marker + offset) + 50.0 + period * real'($urandom_range(0, 999)) / 1000.0;
      lane_reset_event(4'(1 << lane), release_time, 50.0, 1'b0);
      wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, $sformatf("lane %0d reset %0d cycles into its handshake", lane, offset));
    end

    // core resets during register transfers
    progress("core resets during register transfers");
    for (int offset = 0; offset < 8; offset++) begin
      resets_during_transfer(offset);
    end
    check_status_clean(4'hF, "resets in handshakes and transfers");

    progress("late lane");
    resets_late_lane();
    progress("lane clocks that start after the reset");
    resets_clock_after_reset();
    progress("missing rev_sync");
    resets_missing_sync();

    // random resets
    progress("random resets");
    for (int count = 0; count < 8; count++) begin
      wait_cycles($urandom_range(0, 2 * turn_length));
      release_time = $realtime + 50.0 + real'($urandom_range(0, 150000)) / 1000.0;
      case ($urandom_range(0, 2))
        0: core_reset_event(4'hF, 1'($urandom_range(0, 1)), release_time,
                            50.0 + real'($urandom_range(0, 40000)) / 1000.0, $urandom_range(0, 4));
        1: lane_reset_event(4'($urandom_range(1, 15)), release_time, 50.0 + real'($urandom_range(0, 40000)) / 1000.0, 1'b1);
        default: fork
          core_reset_event(4'hF, 1'b1, release_time, 50.0, 0);
          lane_reset_event(4'hF, release_time, 50.0, 1'b0);
        join
      endcase
      wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "random reset");
    end
    wait_cycles(turn_length);
    check_status_clean(4'hF, "end of the resets run");
    if (tag_words < 20000) fail($sformatf("only %0d lane words were measured", tag_words));
  endtask

  // a COEF_DATA write whose reg_req is high when the core reset hits
  task automatic resets_during_transfer(int offset);
    real         assert_time;
    bit          request_across;
    assert_time = edge_time(cycle + 4) + 0.4;
    fork
      begin
        wait_until_time(assert_time - real'(offset) * period);
        reg_write_word(ADDR_COEF_DATA, 32'($urandom));
      end
      begin
        wait_until_time(assert_time);
        core_rst_n = 1'b0;
        for (int lane = 0; lane < 4; lane++) tag_disturb(lane, cycle, cycle + 1, FAR, NONE);
        dac_zero_from = cycle + 1;
        dac_zero_to = FAR;
        wait_until_time(assert_time + 50.0);
        core_rst_n = 1'b1;
        core_reset_release_cycle = cycle;
        core_reset_release_ns = $realtime;
        request_across = (reg_req === 1'b1);
        reset_register_model();
      end
    join
    // the transfer is served once after the reset if reg_req was still high when it ended
    reg_expect(ADDR_COEF_ADDRESS, request_across ? 32'd1 : 32'd0, '1,
               $sformatf("COEF_ADDRESS after a reset %0d cycles into a transfer", offset));
    reg_write_word(ADDR_CONTROL, unity_control(4'hF));
    dac_zero_to = last_ack_cycle;
    for (int lane = 0; lane < 4; lane++) begin
      tag_disturb(lane, core_reset_release_cycle - 8, core_reset_release_cycle, core_reset_release_cycle + 250,
                  core_reset_release_cycle + 256 + 3 * turn_length + 40);
    end
    wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "reset during a transfer");
  endtask

  // a receiver that locks late: lane 2 clock stopped and reset held while the others align
  task automatic resets_late_lane();
    logic [31:0] status;
    int          release_cycle;
    lane_rst_n[2] = 1'b0;
    tag_disturb(2, cycle, cycle + 20, FAR, NONE);
    wait_cycles(2);
    lane_stopped[2] = 1'b1;
    core_reset_event(4'hF, 1'b1, $realtime + 110.0, 50.0, 0);
    tag_disturb(2, cycle, cycle + 1, FAR, NONE);
    wait_lanes_active(4'hB, 256 + 4 * turn_length + 60, "other lanes while lane 2 is late");
    reg_read_word(ADDR_STATUS, status);
    if (status[3:0] !== 4'hB) fail($sformatf("STATUS.released %b while lane 2 is held in reset", status[3:0]));

    // start the lane clock at a new phase while the lane is still in reset, then release it
    lane_offset_ps[2] = $urandom_range(0, 2 * period_ps);
    lane_target_ps[2] = lane_offset_ps[2];
    lane_wander[2] = 1'b1;
    lane_stopped[2] = 1'b0;
    wait_cycles(3 * turn_length / 2);
    lane_rst_n[2] = 1'b1;
    release_cycle = cycle;
    tag_disturb(2, release_cycle, release_cycle, release_cycle + 250, release_cycle + 256 + 3 * turn_length + 40);
    wait_lanes_active(4'hF, 256 + 4 * turn_length + 60, "late lane");
    check_status_clean(4'hF, "late lane");
  endtask

  // Receivers whose clocks start only after the lane resets have ended. Lane N's first edge comes
  // early_edges[N] edges before the edge that launches a marked pair, with 0 to 3 rotated over
  // the lanes. A marker launched with the first or second edge is missed, and the lane aligns one
  // turn later.
  task automatic resets_clock_after_reset();
    logic [31:0] status;
    logic [3:0]  expected;
    int          release_cycle;
    int          marker;
    int          early_edges [4];
    int          aligned_at [4];
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_rst_n[lane] = 1'b0;
        tag_disturb(lane, cycle, cycle + 20, FAR, NONE);
      end
      wait_cycles(2);
      for (int lane = 0; lane < 4; lane++) lane_stopped[lane] = 1'b1;
      wait_cycles(4);
      lane_rst_n = 4'hF;
      release_cycle = cycle;

      // new phases, held while the clocks are stopped
      for (int lane = 0; lane < 4; lane++) begin
        lane_offset_ps[lane] = $urandom_range(0, 2 * period_ps);
        steer_lane(lane, lane_offset_ps[lane], 0);
      end

      // the trim lines fill while the clocks are stopped
      marker = turn_launch_after(300);
      expected = 4'h0;
      for (int lane = 0; lane < 4; lane++) begin
        early_edges[lane] = (lane + round) % 4;
        aligned_at[lane] = (early_edges[lane] >= 2) ? marker : marker + turn_length;
        if (early_edges[lane] >= 2) expected[lane] = 1'b1;
        tag_disturb(lane, release_cycle, release_cycle + 20, aligned_at[lane] + LATENCY - 1, aligned_at[lane] + LATENCY);
      end

      // the edge that launches pair i comes at edge_time(i) plus the lane's offset
      for (int lane = 0; lane < 4; lane++) begin
        fork
          automatic int index = lane;
          begin
            wait_until_time(edge_time(marker - early_edges[index]) + real'(lane_offset_ps[index]) / 1000.0 - period / 4.0);
            lane_stopped[index] = 1'b0;
          end
        join_none
      end

      wait_until_cycle(marker + 30);
      reg_read_word(ADDR_STATUS, status);
      if (status[3:0] !== expected) begin
        fail($sformatf("lane clocks started %0d %0d %0d %0d edges before a marker: STATUS.released %b in its turn, expected %b",
                       early_edges[0], early_edges[1], early_edges[2], early_edges[3], status[3:0], expected));
      end
      wait_until_cycle(marker + turn_length + 30);
      check_status_clean(4'hF, "lane clocks started after the reset");
      for (int lane = 0; lane < 4; lane++) lane_wander[lane] = 1'b1;
    end
  endtask

  // missing rev_sync pulses while running and during realignment
  task automatic resets_missing_sync();
    rev_skip = 1;
    wait_cycles(3 * turn_length);
    rev_skip = 2;
    wait_cycles(4 * turn_length);
    check_status_clean(4'hF, "missing rev_sync while aligned");
    lane_reset_event(4'h1, $realtime + 110.0, 50.0, 1'b0);
    rev_skip = 1;
    tag_recover_by[0] += turn_length;
    wait_lanes_active(4'hF, 256 + 5 * turn_length + 60, "missing rev_sync during realignment");
    core_reset_event(4'hF, 1'b1, $realtime + 110.0, 50.0, 0);
    rev_skip = 2;
    for (int lane = 0; lane < 4; lane++) tag_recover_by[lane] += 2 * turn_length;
    wait_lanes_active(4'hF, 256 + 6 * turn_length + 60, "missing rev_sync after core reset");
    check_status_clean(4'hF, "missing rev_sync");
  endtask

  // lane_valid low words, and a marked word with lane_valid low, which costs that lane a slip
  task automatic run_lane_valid();
    random_start();
    source_mode = SOURCE_TAG;
    tag_since = cycle;
    start_turns(100);
    configure_unity(4'hF);
    tag_reset_state();
    for (int lane = 0; lane < 4; lane++) tag_recover_by[lane] = core_reset_release_cycle + 256 + 3 * turn_length + 40;
    dac_mode = DAC_TAG;
    wait_lanes_active(4'hF, 800, "first alignment");

    for (int lane = 0; lane < 4; lane++) valid_low_permille[lane] = 100 + 50 * lane;
    stray_marker_permille = 300;
    wait_cycles(8 * turn_length);
    check_status_clean(4'hF, "lane_valid low words");

    // slips and stopped lane clocks
    for (int lane = 0; lane < 4; lane++) begin
      progress($sformatf("slip on lane %0d", lane));
      lane_slip(lane);
    end
    for (int lane = 0; lane < 4; lane++) begin
      progress($sformatf("lane %0d clock stopped", lane));
      lane_clock_stop(lane);
    end
    // at the late end of the receive window the occupancy is at its lowest
    for (int lane = 0; lane < 4; lane++) steer_lane(lane, 2 * period_ps, 60);
    wait_cycles(2 * period_ps / 60 + 20);
    for (int lane = 0; lane < 4; lane++) begin
      progress($sformatf("lane %0d clock runs ahead", lane));
      lane_clock_ahead(lane, 6);
    end
    for (int lane = 0; lane < 4; lane++) lane_wander[lane] = 1'b1;

    wait_cycles(8 * turn_length);
    for (int lane = 0; lane < 4; lane++) valid_low_permille[lane] = 0;
    wait_cycles(turn_length);
    check_status_clean(4'hF, "lane_valid low words at the end");

    progress("STATUS_CLEAR against a slip");
    status_clear_race();
    check_status_clean(4'hF, "end of the lane_valid run");
    if (tag_words < 5000) fail($sformatf("only %0d lane words were measured", tag_words));
  endtask

  // Capture mode at 40 ns: the lane clock muxes select core_clk, so the lane clocks are held low
  // and the lanes present their words after the core_clk edge. Resets are left out, because in
  // this mode the tester holds them.
  task automatic run_capture();
    test_mode = 1'b1;
    for (int lane = 0; lane < 4; lane++) lane_stopped[lane] = 1'b1;
    random_start();
    for (int lane = 0; lane < 4; lane++) steer_lane(lane, 0, 2 * period_ps);
    source_mode = SOURCE_TAG;
    tag_since = cycle;
    start_turns(100);
    configure_unity(4'hF);
    tag_reset_state();
    for (int lane = 0; lane < 4; lane++) tag_recover_by[lane] = core_reset_release_cycle + 256 + 3 * turn_length + 40;
    dac_mode = DAC_TAG;
    wait_lanes_active(4'hF, 800, "first alignment in capture mode");
    wait_cycles(6 * turn_length);
    check_status_clean(4'hF, "end of the capture run");
    if (tag_words < 2000) fail($sformatf("only %0d lane words were measured", tag_words));
  endtask

  // A slip, flagged, realigned through the handshake and cleared by STATUS_CLEAR. The pairs still
  // between the elastic buffer and the lane output when the slip is found may be lost with it.
  task automatic lane_slip(int lane);
    logic [31:0] status;
    logic [3:0]  flag;
    int          marker;
    flag = 4'(1 << lane);
    marker = turn_launch_after(4);
    marked_invalid[lane] = 1;
    tag_disturb(lane, marker + LATENCY - 3, marker + LATENCY + 3, marker + LATENCY + turn_length - 2,
                marker + LATENCY + 3 * turn_length + 30);
    wait_until_cycle(marker);
    wait_cycles(LATENCY + 20);
    reg_read_word(ADDR_STATUS, status);
    if (status[7:4] !== flag) fail($sformatf("STATUS.slip %b after lane %0d lost its marker", status[7:4], lane));
    wait_lanes_active(4'hF, 4 * turn_length + 60, "realignment after a slip");
    reg_read_word(ADDR_STATUS, status);
    if (status[7:4] !== flag) fail($sformatf("STATUS.slip %b is not sticky", status[7:4]));
    reg_write_word(ADDR_STATUS_CLEAR, 32'h0000_0FFF & ~(32'(flag) << 4));
    reg_read_word(ADDR_STATUS, status);
    if (status[7:4] !== flag) fail($sformatf("STATUS_CLEAR of other bits cleared lane %0d's slip", lane));
    reg_write_word(ADDR_STATUS_CLEAR, 32'(flag) << 4);
    check_status_clean(4'hF, "after STATUS_CLEAR of a slip");
  endtask

  // A receiver that loses lock for 20 cycles: the read side passes the stopped write pointer and
  // flags STATUS.fifo_error, the lane sends whatever the buffer holds until it has slipped, and it
  // is realigned. 20 is not a multiple of 8, so the words come back misplaced.
  task automatic lane_clock_stop(int lane);
    logic [31:0] status;
    logic [3:0]  flag;
    int          stop;
    flag = 4'(1 << lane);
    stop = cycle;
    tag_ignore_from[lane] = stop;
    tag_ignore_to[lane] = stop + 20 + turn_length + 40;
    tag_recover_by[lane] = stop + 5 * turn_length + 60;
    lane_stopped[lane] = 1'b1;
    wait_cycles(20);
    lane_stopped[lane] = 1'b0;
    wait_until_cycle(tag_ignore_to[lane] + 1);
    wait_lanes_active(4'hF, 4 * turn_length + 60, "realignment after a stopped lane clock");
    reg_read_word(ADDR_STATUS, status);
    if (status[11:8] !== flag) fail($sformatf("STATUS.fifo_error %b after lane %0d's clock stopped", status[11:8], lane));
    if ((status[7:4] & ~flag) !== 4'h0) fail($sformatf("STATUS.slip %b after lane %0d's clock stopped", status[7:4], lane));
    reg_write_word(ADDR_STATUS_CLEAR, (32'(flag) << 8) | (32'(flag) << 4));
    check_status_clean(4'hF, "after STATUS_CLEAR of a FIFO error");
  endtask

  // A receiver that gains `edges` words on the read side, never a multiple of 8. With at least 3
  // entries unread and a lag of at least 2, six more let the write side see at least 11, which
  // is more than 10, so it must flag STATUS.fifo_error. The lane then slips at the next turn
  // start and is realigned.
  task automatic lane_clock_ahead(int lane, int edges);
    logic [31:0] status;
    logic [3:0]  flag;
    int          start;
    flag = 4'(1 << lane);
    start = cycle;
    tag_ignore_from[lane] = start;
    tag_ignore_to[lane] = start + edges + turn_length + 40;
    tag_recover_by[lane] = start + 5 * turn_length + 60;
    lane_extra_edges[lane] = edges;
    wait (lane_extra_edges[lane] == 0);
    wait_until_cycle(tag_ignore_to[lane] + 1);
    wait_lanes_active(4'hF, 4 * turn_length + 60, "realignment after a lane clock ran ahead");
    reg_read_word(ADDR_STATUS, status);
    if (status[11:8] !== flag) fail($sformatf("STATUS.fifo_error %b after lane %0d gained %0d words", status[11:8], lane, edges));
    if ((status[7:4] & ~flag) !== 4'h0) fail($sformatf("STATUS.slip %b after lane %0d gained %0d words", status[7:4], lane, edges));
    reg_write_word(ADDR_STATUS_CLEAR, (32'(flag) << 8) | (32'(flag) << 4));
    check_status_clean(4'hF, "after STATUS_CLEAR of a lane that ran ahead");
  endtask

  // A slip on `lane`, with a STATUS read or a STATUS_CLEAR of its bit whose reg_req rises 1 ns after
  // edge marker + offset. Returns the slip bit as the read saw it, or as it stands after the clear.
  task automatic slip_with_access(int lane, int offset, bit clear, output bit slip_bit);
    logic [31:0] status;
    logic [3:0]  flag;
    int          marker;
    flag = 4'(1 << lane);
    while (next_turn_launch() < cycle + 10) @(posedge core_clk);
    marker = next_turn_launch();
    marked_invalid[lane] = 1;
    tag_disturb(lane, marker + LATENCY - 3, marker + LATENCY + 3, marker + LATENCY + turn_length - 2,
                marker + LATENCY + 3 * turn_length + 30);
    wait (request_done == request_serial);
    wait_until_cycle(marker + offset);
    #1.0;
    if (clear) begin
      reg_write_word(ADDR_STATUS_CLEAR, 32'(flag) << 4);
      wait_until_cycle(marker + 40);
    end
    reg_read_word(ADDR_STATUS, status);
    slip_bit = status[4 + lane];

    wait_until_cycle(marker + LATENCY + 10);
    wait_lanes_active(4'hF, 4 * turn_length + 60, "realignment after a slip");
    reg_read_word(ADDR_STATUS, status);
    if (status[4 + lane] !== (clear ? slip_bit : 1'b1)) begin
      fail($sformatf("STATUS.slip of lane %0d reads %b after the slip", lane, status[4 + lane]));
    end
    reg_write_word(ADDR_STATUS_CLEAR, 32'(flag) << 4);
    check_status_clean(4'hF, "after STATUS_CLEAR of a slip");
  endtask

  // A read at offset o sees the slip once it has reached STATUS, so the first such offset, seen_from,
  // is the first cycle in which a clear finds the bit set. A clear one cycle earlier meets the slip
  // in the same cycle and must leave the bit set, as must any earlier clear, and a clear at
  // seen_from or later removes it. Reads and writes take the same number of cycles to reach the
  // register.
  task automatic status_clear_race();
    int seen_from;
    bit slip_bit;
    seen_from = NONE;
    host_delay_ns = 0;
    for (int offset = 2; offset <= 14; offset++) begin
      slip_with_access(offset % 4, offset, 1'b0, slip_bit);
      if (slip_bit && seen_from == NONE) seen_from = offset;
      if (!slip_bit && seen_from != NONE) fail($sformatf("a STATUS read %0d cycles after the marker missed a slip seen earlier", offset));
    end
    if (seen_from == NONE || seen_from == 2) begin
      fail($sformatf("the slip reached STATUS outside the offsets swept (from %0d)", seen_from));
    end else begin
      for (int offset = seen_from - 2; offset <= seen_from + 1; offset++) begin
        slip_with_access(offset % 4, offset, 1'b1, slip_bit);
        if (slip_bit !== (offset < seen_from)) begin
          fail($sformatf("STATUS_CLEAR %0d cycles after the marker, the slip first read at %0d: bit %b",
                         offset, seen_from, slip_bit));
        end
      end
      $display("slip first read %0d cycles after its marker", seen_from);
    end
    host_delay_ns = 6;
  endtask

  // PRBS-15 checkers: lock, one count per errored word, skipped lane_valid low words, clearing
  task automatic run_prbs();
    logic [31:0] count;
    int          expected [4];
    random_start();
    source_mode = SOURCE_QUIET;
    dac_zero_from = cycle;
    dac_zero_to = FAR;
    reg_write_word(ADDR_CONTROL, 0);
    reg_write_word(ADDR_PRBS_CONTROL, 32'hF);
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 0, 32'h0000_F000, "no lock on random words");

    for (int lane = 0; lane < 4; lane++) begin
      prbs_history[lane] = 15'($urandom_range(1, 32767));
      valid_low_permille[lane] = 150;
    end
    source_mode = SOURCE_PRBS;
    wait_cycles(60);
    reg_expect(ADDR_STATUS, 32'h0000_F000, 32'h0000_F000, "lock on PRBS-15");
    for (int lane = 0; lane < 4; lane++) reg_expect(ADDR_PRBS_ERRORS + 10'(lane), 0, '1, "no errors after lock");

    progress("error counting");
    // Consecutive valid words of lane N take the first 2N + 1 masks below, so the lanes count
    // 1, 3, 4 and 5 errored words: single bits at either end of a word, twelve bits in one word,
    // and errors in back-to-back words. lane_valid low words fall between them.
    prbs_flips = '{24'h000001, 24'h800000, 24'h0F0F0F, 24'h0, 24'h000001, 24'h000001, 24'h0, 24'h400000};
    prbs_flips[0] = 24'h000001 << $urandom_range(0, 23);
    prbs_flips[4] = 24'h000001 << $urandom_range(0, 23);
    for (int lane = 0; lane < 4; lane++) begin
      prbs_flipped_words[lane] = 0;
      prbs_flip_next[lane] = 0;
      prbs_flip_count[lane] = 2 * lane + 1;
    end
    expected = '{1, 3, 4, 5};
    wait (prbs_flip_next[0] == 1 && prbs_flip_next[1] == 3 && prbs_flip_next[2] == 5 && prbs_flip_next[3] == 7);
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      if (prbs_flipped_words[lane] != expected[lane]) fail("bench did not inject the planned errors");
      reg_expect(ADDR_PRBS_ERRORS + 10'(lane), expected[lane], '1, $sformatf("errored words on lane %0d", lane));
    end
    reg_expect(ADDR_STATUS, 32'h0000_F000, 32'h0000_F000, "lock kept through errors");

    progress("clearing by the enable bit");
    // clearing by the enable bit
    reg_write_word(ADDR_PRBS_CONTROL, 32'hB);
    wait_cycles(10);
    reg_expect(ADDR_STATUS, 32'h0000_B000, 32'h0000_F000, "lane 2 unlocked by its enable bit");
    reg_expect(ADDR_PRBS_ERRORS + 10'd2, 0, '1, "lane 2 count cleared by its enable bit");
    reg_expect(ADDR_PRBS_ERRORS + 10'd1, expected[1], '1, "lane 1 count kept");
    reg_write_word(ADDR_PRBS_CONTROL, 32'hF);
    wait_cycles(60);
    reg_expect(ADDR_STATUS, 32'h0000_F000, 32'h0000_F000, "lane 2 locked again");
    prbs_flips[0] = 24'h000100;
    prbs_flip_next[2] = 0;
    prbs_flip_count[2] = 1;
    wait (prbs_flip_next[2] == 1);
    wait_cycles(20);
    reg_expect(ADDR_PRBS_ERRORS + 10'd2, 1, '1, "lane 2 counts again");

    // Saturation, with counts that never go back. Every valid word is errored, one a lane cycle,
    // so the count needs 65,535 cycles. The lane clocks are brought onto core_clk's edges with a
    // fixed data delay, which saves the simulator most of its time steps. Lane words skipped by
    // the jump count as errors too.
    progress("saturation");
    for (int lane = 0; lane < 4; lane++) begin
      valid_low_permille[lane] = 0;
      steer_lane(lane, 0, 2 * period_ps);
    end
    lanes_in_step = 1'b1;
    prbs_flip_every = 1'b1;
    for (int lane = 0; lane < 4; lane++) expected[lane] = 0;
    for (int step = 0; step < 24; step++) begin
      wait_cycles(2750);
      reg_read_word(ADDR_PRBS_ERRORS + 10'(step % 4), count);
      if (count < expected[step % 4] || count > 65535) begin
        fail($sformatf("PRBS_ERRORS %0d read %0d after %0d", step % 4, count, expected[step % 4]));
      end
      expected[step % 4] = count;
    end
    wait (prbs_flipped_words[0] > 65600 && prbs_flipped_words[1] > 65600 && prbs_flipped_words[2] > 65600 &&
          prbs_flipped_words[3] > 65600);
    lanes_in_step = 1'b0;
    prbs_flip_every = 1'b0;
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++) reg_expect(ADDR_PRBS_ERRORS + 10'(lane), 65535, '1, "saturated count");
    reg_write_word(ADDR_PRBS_CONTROL, 32'h0);
    wait_cycles(10);
    reg_expect(ADDR_STATUS, 0, 32'h0000_F000, "all unlocked");
    for (int lane = 0; lane < 4; lane++) reg_expect(ADDR_PRBS_ERRORS + 10'(lane), 0, '1, "counts cleared");
  endtask

  // register map, memories and collisions on the coefficient and gain memories
  task automatic run_regs();
    logic [31:0] result;
    logic [31:0] data;
    logic [9:0]  address;
    logic [9:0]  unlisted [8];
    logic [9:0]  read_write [16];
    int          marker;
    host_delay_ns = 25;
    random_start();
    source_mode = SOURCE_QUIET;

    // reset values; STATUS first, before the notch line fills
    reg_expect(ADDR_STATUS, 0, '1, "STATUS after reset");
    for (int index = 0; index < 1024; index++) begin
      address = 10'(index);
      if (register_kind(address) == REG_RW || register_kind(address) == REG_RO) begin
        if (address != ADDR_STATUS) reg_expect(address, register_reset(address), '1, "reset value");
      end
    end
    wait_until_cycle(core_reset_release_cycle + 600);
    reg_expect(ADDR_STATUS, 32'h0001_0000, '1, "STATUS once the notch line is filled");

    // read and write
    read_write = '{ADDR_CONTROL, ADDR_PRBS_CONTROL, ADDR_LANE_TRIM, ADDR_LANE_TRIM + 10'd1, ADDR_LANE_TRIM + 10'd2,
                   ADDR_LANE_TRIM + 10'd3, ADDR_NOTCH_DELAY, ADDR_NOTCH_K, ADDR_TRACKER_CONTROL, ADDR_EQ_SET,
                   ADDR_LMS_CONTROL, ADDR_GAIN_CONTROL, ADDR_GAIN_FIXED, ADDR_COEF_ADDRESS, ADDR_GAIN_ADDRESS,
                   ADDR_CONTROL};
    foreach (read_write[index]) begin
      address = read_write[index];
      for (int pattern = 0; pattern < 3; pattern++) begin
        case (pattern)
          0: data = '1;
          1: data = '0;
          default: data = $urandom;
        endcase
        if (address == ADDR_NOTCH_DELAY) data = {data[31:16], 10'($urandom_range(64, 1020)), data[5:0]};
        if (address == ADDR_LMS_CONTROL) data = {data[31:4], 4'($urandom_range(3, 10))};
        if (address == ADDR_CONTROL) data = data & ~32'hF0F;
        reg_write_word(address, data);
        reg_expect_model(address, "read back");
      end
    end
    reg_write_word(ADDR_CONTROL, 0);
    reg_write_word(ADDR_NOTCH_DELAY, 32'hFA00);
    reg_write_word(ADDR_LMS_CONTROL, 3);
    reg_write_word(ADDR_TRACKER_CONTROL, 0);
    reg_write_word(ADDR_GAIN_FIXED, 64);
    reg_write_word(ADDR_GAIN_CONTROL, 0);
    for (int lane = 0; lane < 4; lane++) reg_write_word(ADDR_LANE_TRIM + 10'(lane), 0);
    reg_write_word(ADDR_PRBS_CONTROL, 0);
    reg_write_word(ADDR_NOTCH_K, 0);
    for (int index = 0; index < 1024; index++) begin
      address = 10'(index);
      if (register_kind(address) == REG_RO) begin
        reg_write_word(address, $urandom);
        reg_expect(address, address == ADDR_STATUS ? 32'h0001_0000 : register_reset(address), '1, "read-only register after a write");
      end
    end
    unlisted = '{10'h005, 10'h007, 10'h015, 10'h01F, 10'h022, 10'h033, 10'h044, 10'h3FF};
    foreach (unlisted[index]) begin
      reg_write_word(unlisted[index], $urandom);
      reg_expect(unlisted[index], 0, '1, "unlisted address");
    end

    // memories
    regs_memories();

    // the EQ_SET writes above loaded unknown words, so set 0 is made unity and loaded
    write_coef_words(0, '{tap_pair(16384, 0), 0, 0, 0, 0, 0, 0, 0});
    reg_write_word(ADDR_EQ_SET, 0);
    wait_cycles(40);

    // lane 0 against the bench model
    progress("data path with lane 0 alone");
    host_delay_ns = 12;
    source_mode = SOURCE_SAMPLES;
    sample_range = 2047;
    random_phases();
    start_turns(100);
    reg_write_word(ADDR_NOTCH_DELAY, {16'h0, 10'd200, 6'd0});
    reg_expect(ADDR_NOTCH_DELAY_APPLIED, register_reset(ADDR_NOTCH_DELAY_APPLIED), '1, "NOTCH_DELAY_APPLIED before a turn start");
    reg_write_word(ADDR_CONTROL, unity_control(4'h1));
    marker = turn_launch_after(0);
    wait_until_cycle(marker + 30);
    reg_expect(ADDR_NOTCH_DELAY_APPLIED, {13'h0, 3'(NOTCH_LEAD_MAX), 10'd200, 6'd0}, '1, "NOTCH_DELAY_APPLIED after a turn start");
    wait_until_cycle(core_reset_release_cycle + 600 + 2 * turn_length + 256);
    for (int count = 0; count < 40; count++) begin
      reg_read_word(ADDR_STATUS, result);
      if (result[0]) break;
    end
    if (!result[0]) fail("lane 0 was never released");
    wait_cycles(40);
    for (int tap = 0; tap < 16; tap++) model_taps[tap] = (tap == 0) ? 16384 : 0;
    model_gain = 64;
    dac_mode = DAC_MODEL;
    wait_cycles(turn_length);

    progress("fixed gain");
    regs_fixed_gain();
    progress("coefficient memory");
    regs_coefficients();
    progress("gain schedule");
    regs_schedule();
    progress("gain schedule against host writes of the word it reads");
    wait_cycles(40);
    regs_schedule_forward();
    dac_mode = DAC_OFF;
    if (model_words < 3000) fail($sformatf("only %0d DAC words were checked against the bench model", model_words));
  endtask

  task automatic write_coef_words(int first, logic [31:0] words [$]);
    reg_write_word(ADDR_COEF_ADDRESS, first);
    foreach (words[index]) reg_write_word(ADDR_COEF_DATA, words[index]);
  endtask

  task automatic regs_memories();
    logic [31:0] words [$];
    int          start;
    words.delete();
    for (int index = 0; index < 6; index++) words.push_back($urandom);
    write_coef_words(509, words);
    reg_expect(ADDR_COEF_ADDRESS, 3, '1, "COEF_ADDRESS after wrapping");
    reg_write_word(ADDR_COEF_ADDRESS, 509);
    for (int index = 0; index < 6; index++) reg_expect(ADDR_COEF_DATA, words[index], '1, "coefficient word");
    reg_expect(ADDR_COEF_ADDRESS, 3, '1, "COEF_ADDRESS after reads");

    reg_write_word(ADDR_GAIN_ADDRESS, 1021);
    for (int index = 0; index < 6; index++) reg_write_word(ADDR_GAIN_DATA, $urandom);
    reg_expect_model(ADDR_GAIN_ADDRESS, "GAIN_ADDRESS after wrapping");
    reg_write_word(ADDR_GAIN_ADDRESS, 1021);
    for (int index = 0; index < 6; index++) begin
      start = (1021 + index) % 1024;
      reg_expect(ADDR_GAIN_DATA, 32'(gain_image[start]), '1, "gain word");
    end
    start = $urandom_range(0, 400);
    reg_write_word(ADDR_GAIN_ADDRESS, start);
    for (int index = 0; index < 24; index++) reg_write_word(ADDR_GAIN_DATA, $urandom);
    reg_write_word(ADDR_GAIN_ADDRESS, start);
    for (int index = 0; index < 24; index++) reg_expect(ADDR_GAIN_DATA, 32'(gain_image[start + index]), '1, "gain word");
  endtask

  task automatic regs_fixed_gain();
    int gain;
    for (int count = 0; count < 4; count++) begin
      gain = $urandom_range(16, 255);
      model_gain_next = gain;
      model_gain_pending = 1'b1;
      model_gain_deadline = cycle + 80;
      reg_write_word(ADDR_GAIN_FIXED, gain);
      model_gain_deadline = last_ack_cycle + 4 + 4 + 1 + 2;
      wait_cycles(turn_length / 2);
      if (model_gain_pending) fail("GAIN_FIXED never reached the DAC");
    end
    reg_write_word(ADDR_GAIN_FIXED, 64);
    model_gain_next = 64;
    model_gain_pending = 1'b1;
    model_gain_deadline = last_ack_cycle + 11;
    wait_cycles(40);
  endtask

  // taps of a coefficient set
  function automatic void taps_of_set(int set, output int taps [16]);
    logic [31:0] word;
    for (int tap = 0; tap < 16; tap++) begin
      word = coef_image[8 * set + tap / 2];
      taps[tap] = (tap % 2 == 0) ? int'($signed(word[15:0])) : int'($signed(word[31:16]));
      if (tap >= EQ_TAPS) taps[tap] = 0;
    end
  endfunction

  // The taps fill the first (EQ_TAPS + 1) / 2 words of a set. With an odd EQ_TAPS the upper half
  // of the last word holds no tap, and a write-back may leave anything there.
  function automatic logic [31:0] tap_word_mask(int word);
    if (EQ_TAPS % 2 == 1 && word == EQ_TAPS / 2) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] tap_pair(int even, int odd);
    return {16'(odd), 16'(even)};
  endfunction

  task automatic load_set(int set);
    int taps [16];
    taps_of_set(set, taps);
    model_taps_next = taps;
    model_taps_pending = 1'b1;
    model_taps_deadline = cycle + 200;
    reg_write_word(ADDR_EQ_SET, set);
    model_taps_deadline = last_ack_cycle + 16 + 9 + 2;
  endtask

  task automatic regs_coefficients();
    logic [31:0] words [$];
    logic [31:0] written [8];
    int          stop;
    int          word;

    // sets 1 to 3
    words = '{tap_pair(8192, 4096), tap_pair(-2048, 1024), tap_pair(0, -512), tap_pair(256, 0),
              0, 0, 0, 0,
              tap_pair(16384, 0), 0, 0, 0, 0, 0, 0, 0,
              tap_pair(4096, 2048), tap_pair(0, 0), tap_pair(0, 3000), tap_pair(0, 0), 0, 0, 0, 0};
    write_coef_words(8, words);

    // set loading goes first and host reads wait for it
    load_set(1);
    reg_write_word(ADDR_COEF_ADDRESS, 16);
    for (int index = 0; index < 8; index++) reg_expect(ADDR_COEF_DATA, coef_image[16 + index], '1, "read during a set load");
    wait_cycles(60);
    if (model_taps_pending) fail("set 1 never reached the DAC");

    // a host write while set 3 loads waits, and the load takes the words as they stood
    load_set(3);
    reg_write_word(ADDR_COEF_ADDRESS, 24);
    reg_write_word(ADDR_COEF_DATA, tap_pair(12288, -4096));
    wait_cycles(60);
    if (model_taps_pending) fail("set 3 never reached the DAC");
    reg_write_word(ADDR_COEF_ADDRESS, 24);
    reg_expect(ADDR_COEF_DATA, tap_pair(12288, -4096), '1, "host write made during a set load");

    // an EQ_SET write during a load: the second set follows once the first load ends
    load_set(1);
    model_taps_middle = model_taps_next;
    model_taps_has_middle = 1'b1;
    load_set(3);
    model_taps_deadline = last_ack_cycle + 16 + 16 + 9 + 2;
    wait_cycles(80);
    if (model_taps_pending) fail("the second of two EQ_SET writes never reached the DAC");

    // LMS write-back against host writes: step 0 keeps the taps, so the DAC must not move
    load_set(2);
    wait_cycles(60);
    reg_write_word(ADDR_LMS_CONTROL, 32'h0000_0003);
    reg_write_word(ADDR_CONTROL, unity_control(4'h1) | (32'd1 << CONTROL_LMS));
    stop = cycle + 6 * turn_length;
    while (cycle < stop) begin
      word = ($urandom_range(0, 1) == 0) ? $urandom_range(16, 16 + (EQ_TAPS - 1) / 2) : $urandom_range(24, 31);
      reg_write_word(ADDR_COEF_ADDRESS, word);
      reg_write_word(ADDR_COEF_DATA, $urandom);
    end
    for (int index = 0; index < 8; index++) written[index] = coef_image[24 + index];

    // once written back, the active words read as the taps, also when a read meets a write-back
    wait_cycles(turn_length);
    stop = cycle + 2 * turn_length;
    while (cycle < stop) begin
      reg_write_word(ADDR_COEF_ADDRESS, 16);
      for (int index = 0; index < (EQ_TAPS + 1) / 2; index++) begin
        reg_expect(ADDR_COEF_DATA, index == 0 ? tap_pair(16384, 0) : 32'h0, tap_word_mask(index), "active set after LMS write-back");
      end
    end
    reg_write_word(ADDR_COEF_ADDRESS, 24);
    for (int index = 0; index < 8; index++) reg_expect(ADDR_COEF_DATA, written[index], '1, "inactive set keeps host words");

    // set load with LMS on: the write-back then writes the new taps
    load_set(1);
    wait_cycles(2 * turn_length);
    if (model_taps_pending) fail("set 1 never reached the DAC with LMS on");
    reg_write_word(ADDR_COEF_ADDRESS, 8);
    for (int index = 0; index < (EQ_TAPS + 1) / 2; index++) begin
      reg_expect(ADDR_COEF_DATA, coef_image[8 + index], tap_word_mask(index), "new set after write-back");
    end
    reg_write_word(ADDR_COEF_ADDRESS, 16);
    reg_expect(ADDR_COEF_DATA, tap_pair(16384, 0), '1, "old set after the load");
    reg_write_word(ADDR_CONTROL, unity_control(4'h1));
    for (int index = 16; index < 24; index++) begin
      if (index - 16 < (EQ_TAPS + 1) / 2) coef_image[index] = (index == 16) ? tap_pair(16384, 0) : 32'h0;
    end
    load_set(2);
    wait_cycles(60);
  endtask

  // gain schedule with host writes and reads racing the schedule reads
  task automatic regs_schedule();
    logic [31:0] result;
    int          marker;
    int          stop;
    int          entry;
    int          turn;
    reg_write_word(ADDR_GAIN_ADDRESS, 0);
    for (int index = 0; index < 3; index++) reg_write_word(ADDR_GAIN_DATA, $urandom_range(24, 200));
    reg_write_word(ADDR_GAIN_CONTROL, {6'h0, 10'd1, 6'h0, 10'd2});
    for (int index = 0; index < 1024; index++) gain_before_writes[index] = gain_image[index];
    gain_writes.delete();
    model_turns_per_step = 1;
    model_last_step = 2;

    // gain_run is set mid-turn, so that the next turn start is turn 0
    marker = turn_launch_after(0);
    wait_until_cycle(marker + 30);
    reg_write_word(ADDR_CONTROL, unity_control(4'h1) | (32'd1 << CONTROL_GAIN));
    model_turn_zero = turns_launched;
    if (next_turn_launch() < last_ack_cycle + 10) fail("bench: gain_run write too close to a turn start");
    model_schedule = 1'b1;
    schedule_candidates(cycle - LATENCY);

    stop = cycle + 14 * turn_length;
    while (cycle < stop) begin
      entry = $urandom_range(0, 2);
      case ($urandom_range(0, 2))
        0: begin
          reg_write_word(ADDR_GAIN_ADDRESS, entry);
          reg_write_word(ADDR_GAIN_DATA, $urandom_range(24, 200));
        end
        1: begin
          reg_write_word(ADDR_GAIN_ADDRESS, entry);
          reg_expect(ADDR_GAIN_DATA, 32'(gain_image[entry]), '1, "gain read beside the schedule");
        end
        default: begin
          // step of the turn at the gain stage
          wait_until_cycle(last_turn_launch + 45);
          reg_read_word(ADDR_GAIN_STATUS, result);
          turn = launch_turn_number[(last_ack_cycle - 20) % HISTORY] - model_turn_zero;
          if (turn >= 0 && result[9:0] !== 10'((turn / 2) % 3)) begin
            fail($sformatf("GAIN_STATUS step %0d in turn %0d", result[9:0], turn));
          end
        end
      endcase
    end
    dac_mode = DAC_OFF;
    model_schedule = 1'b0;
    reg_write_word(ADDR_CONTROL, unity_control(4'h1));
  endtask

  // GAIN_DATA writes aimed at the edges around the schedule's read of their word. With one step a
  // turn over words 0 and 1, the word of a turn's step is read on edge E0 + 3 of its marked pair.
  // Each write lands on one edge from E0 + 1 to E0 + 5, so the turn must take the new word up to
  // E0 + 3 (E0 + 3 itself by the forward) and the old one after it.
  task automatic regs_schedule_forward();
    logic [7:0] old_value;
    logic [7:0] new_value;
    int         marker;
    int         number;
    int         land;
    int         word;
    reg_write_word(ADDR_GAIN_ADDRESS, 0);
    reg_write_word(ADDR_GAIN_DATA, 80);
    reg_write_word(ADDR_GAIN_DATA, 48);
    reg_write_word(ADDR_GAIN_CONTROL, {6'h0, 10'd0, 6'h0, 10'd1});
    for (int index = 0; index < 1024; index++) gain_before_writes[index] = gain_image[index];
    gain_writes.delete();
    model_turns_per_step = 0;
    model_last_step = 1;
    wait_cycles(40);
    dac_mode = DAC_MODEL;

    marker = turn_launch_after(0);
    wait_until_cycle(marker + 30);
    reg_write_word(ADDR_CONTROL, unity_control(4'h1) | (32'd1 << CONTROL_GAIN));
    model_turn_zero = turns_launched;
    if (next_turn_launch() < last_ack_cycle + 10) fail("bench: gain_run write too close to a turn start");
    model_schedule = 1'b1;
    schedule_exact = 1'b1;
    schedule_candidates(cycle - LATENCY);

    for (int trial = 0; trial < 10; trial++) begin
      word = trial % 2;
      land = trial / 2 + 1;

      // the next turn of this word's step with room for the address write
      marker = next_turn_launch();
      number = turns_launched;
      while (marker < cycle + 40 || (number - model_turn_zero) % 2 != word) begin
        marker += turn_length;
        number++;
      end
      reg_write_word(ADDR_GAIN_ADDRESS, word);
      old_value = gain_image[word];
      new_value = 8'($urandom_range(24, 200));
      if (new_value == old_value) new_value = old_value + 8'd1;

      // reg_req rises in the cycle before the edge that samples it, five edges before the landing
      wait_until_time(edge_time(marker + land - 5) + 2.0);
      host_delay_ns = 0;
      reg_write_word(ADDR_GAIN_DATA, new_value);
      host_delay_ns = 12;
      if (last_ack_cycle != marker + land + 2) begin
        fail($sformatf("GAIN_DATA write raised at cycle %0d acknowledged at %0d, expected %0d",
                       marker + land - 5, last_ack_cycle, marker + land + 2));
      end

      wait_until_cycle(marker + 40);
      reg_expect(ADDR_GAIN_STATUS, {8'h0, (land <= 3) ? new_value : old_value, 6'h0, 10'(word)}, '1,
                 $sformatf("gain in use with word %0d written on edge E0 + %0d", word, land));
    end
    dac_mode = DAC_OFF;
    model_schedule = 1'b0;
    schedule_exact = 1'b0;
    reg_write_word(ADDR_CONTROL, unity_control(4'h1));
  endtask

  // ---------------------------------------------------------------------------
  // runs against the data path model

  // Every reset, turns of `length` cycles and zeros on every lane until the lanes are released and
  // the notch line is filled. The model then takes over from a path that holds only zeros.
  task automatic path_start(int length, logic [3:0] lanes, int gain);
    logic [31:0] status;
    dac_mode = DAC_OFF;
    dac_zero_from = FAR;
    dac_zero_to = FAR;
    source_mode = SOURCE_SAMPLES;
    sample_range = 2047;
    samples_quiet = 1'b1;
    samples_same = 1'b0;
    samples_alternate = 1'b0;
    turn_ranges_on = 1'b0;
    rev_skip = 0;
    start_turns(length);
    wait (request_done == request_serial);
    full_reset(50.0);
    reg_write_word(ADDR_GAIN_FIXED, gain);
    reg_write_word(ADDR_CONTROL, unity_control(lanes));
    wait_until_cycle(core_reset_release_cycle + 600);
    for (int count = 0; count < 40; count++) begin
      reg_read_word(ADDR_STATUS, status);
      if (status[3:0] === 4'hF && status[16] === 1'b1) break;
    end
    if (status[3:0] !== 4'hF || status[16] !== 1'b1) fail($sformatf("STATUS %08h: lanes not released or notch line not filled", status));
    path_reset(lanes, gain);
    path_from = cycle + 3;
    dac_mode = DAC_PATH;
    wait_cycles(30);
    samples_quiet = 1'b0;
  endtask

  // Zeros from every lane around a register write, so that the pair at which it applies cannot be
  // seen. The path holds only zeros from 40 cycles before the write to `settle` cycles after it.
  task automatic quiet_begin();
    samples_quiet = 1'b1;
    wait_cycles(40);
  endtask

  task automatic quiet_end(int settle);
    wait_cycles(settle);
    samples_quiet = 1'b0;
  endtask

  // waits for the middle of a turn, so that a write applies from the next turn start
  task automatic wait_mid_turn();
    while (cycle < last_turn_launch + 30 || next_turn_launch() < cycle + 40) @(posedge core_clk);
  endtask

  // NOTCH_DELAY applies from the next turn start
  task automatic write_delay(int delay);
    wait_mid_turn();
    reg_write_word(ADDR_NOTCH_DELAY, delay);
    if (next_turn_launch() < last_ack_cycle + 4) fail("bench: NOTCH_DELAY written too close to a turn start");
    delay_writes.push_back('{delay: delay, from: next_turn_launch()});
  endtask

  // NOTCH_DELAY_APPLIED and STATUS.notch_restart against the notch's views, which they narrow. The
  // two change in the cycle in which a turn-start pair leaves the notch, so they are read well
  // inside a turn, once the model has passed its turn start.
  task automatic check_notch_registers(string what);
    logic [31:0] result;
    int          upcoming;
    upcoming = next_turn_launch();
    if (cycle < last_turn_launch + 30 || upcoming < cycle + 25) fail($sformatf("bench: %s read too close to a turn start", what));
    reg_read_word(ADDR_NOTCH_DELAY_APPLIED, result);
    if (!views_read(ADDR_NOTCH_DELAY_APPLIED, result)) begin
      fail($sformatf("%s: NOTCH_DELAY_APPLIED %08h, the model gives %08h (delay and lead, %0d views)", what, result,
                     view_applied(0), view_count));
    end
    reg_read_word(ADDR_STATUS, result);
    if (!views_read(ADDR_STATUS, result)) begin
      fail($sformatf("%s: STATUS %08h, notch_restart is %0d in the model (%0d views)", what, result, view_restart[0], view_count));
    end
    if (last_ack_cycle > upcoming + NOTCH_CYCLE) fail($sformatf("bench: %s read across a turn start", what));
  endtask

  task automatic clear_notch_restart();
    if (cycle < last_turn_launch + 30 || next_turn_launch() < cycle + 20) fail("bench: notch_restart cleared too close to a turn start");
    reg_write_word(ADDR_STATUS_CLEAR, 32'(1) << STATUS_NOTCH_RESTART);
    for (int view = 0; view < view_count; view++) view_restart[view] = 1'b0;
  endtask

  // a new turn length from the next turn start on, set early in a turn so that no turn is short
  task automatic set_turn_length(int length);
    while (turn_position < 5 || turn_position > 50) @(posedge core_clk);
    turn_length = length;
  endtask

  function automatic logic [31:0] lms_word(int decimation, int step, int main_tap);
    return 32'(decimation) | (32'(step) << 8) | (32'(main_tap) << 16);
  endfunction

  task automatic write_set(int set, int taps [16]);
    logic [31:0] words [$];
    words.delete();
    for (int word = 0; word < 8; word++) begin
      words.push_back(tap_pair(2 * word < EQ_TAPS ? taps[2 * word] : 0, 2 * word + 1 < EQ_TAPS ? taps[2 * word + 1] : 0));
    end
    write_coef_words(8 * set, words);
  endtask

  task automatic expect_set(int set, int taps [16], string what);
    reg_write_word(ADDR_COEF_ADDRESS, 8 * set);
    for (int word = 0; word < (EQ_TAPS + 1) / 2; word++) begin
      reg_expect(ADDR_COEF_DATA, tap_pair(taps[2 * word], 2 * word + 1 < EQ_TAPS ? taps[2 * word + 1] : 0),
                 tap_word_mask(word), what);
    end
  endtask

  // LMS with nonzero steps against the model, with taps driven into sat_16 both ways, the
  // equalizer and the DAC saturating, a decimation above 10, a main tap past EQ_TAPS, and a set
  // load with LMS on, where no update may be made from the EQ_SET write until the new taps are in
  // use.
  task automatic run_lms();
    int taps [16];
    int next_taps [16];
    int turn_start;
    int decision;
    int request;
    path_start(100, 4'h1, 20);
    progress("LMS against the model");

    // With samples of alternating sign and S = c_0 - c_1 + c_2 - ... above 0, sgn(z) = sgn(y[n]),
    // so every update raises the odd taps and lowers the even ones, c_1 and c_2 into the limits.
    taps = '{32767, 32700, -32700, -32000, 0, -32000, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    next_taps = '{8192, 4096, -4096, 2048, 0, -1024, 700, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    write_set(5, taps);
    write_set(6, next_taps);
    quiet_begin();
    reg_write_word(ADDR_EQ_SET, 5);
    for (int tap = 0; tap < 16; tap++) hyp_taps[0][tap] = (tap < EQ_TAPS) ? taps[tap] : 0;
    quiet_end(40);

    // taps beside the limits
    quiet_begin();
    samples_alternate = 1'b1;
    reg_write_word(ADDR_LMS_CONTROL, lms_word(3, 15, 0));
    reg_write_word(ADDR_CONTROL, unity_control(4'h1) | (32'd1 << CONTROL_LMS));
    path_decimation = 3;
    path_step = 15;
    path_main_tap = 0;
    path_lms = 1'b1;
    quiet_end(30);
    wait_cycles(3 * turn_length);

    // equalizer and DAC limits, all four lanes with one random sample
    quiet_begin();
    samples_alternate = 1'b0;
    samples_same = 1'b1;
    reg_write_word(ADDR_CONTROL, unity_control(4'hF) | (32'd1 << CONTROL_LMS));
    path_lanes = 4'hF;
    quiet_end(10);
    wait_cycles(2 * turn_length);

    // A decimation of 12 acts as 10, and main tap 15 trims every tap. In turns of 600 pairs only
    // the turn-start pair updates, where a decimation of 9 would also take pair 512.
    quiet_begin();
    reg_write_word(ADDR_LMS_CONTROL, lms_word(12, 7, 15));
    path_decimation = 12;
    path_step = 7;
    path_main_tap = 15;
    quiet_end(30);
    set_turn_length(600);
    wait_cycles(2 * turn_length);
    set_turn_length(100);
    wait_cycles(turn_length);

    // Set 6 loaded with LMS on, at d = 3. reg_req rises 2 cycles before an update pair leaves the
    // equalizer, so that pair leaves after the write or lands after it and must be lost, and the
    // next one leaves while the load may still run. Every write cycle from reg_req to reg_ack and
    // every switch cycle up to 16 after the write is a view of the taps.
    progress("set load with LMS on");
    quiet_begin();
    samples_same = 1'b0;
    reg_write_word(ADDR_LMS_CONTROL, lms_word(3, 9, 2));
    reg_write_word(ADDR_CONTROL, unity_control(4'h1) | (32'd1 << CONTROL_LMS));
    path_lanes = 4'h1;
    path_decimation = 3;
    path_step = 9;
    path_main_tap = 2;
    quiet_end(30);
    wait_cycles(turn_length);
    wait (request_done == request_serial);
    decision = NONE;
    while (decision == NONE) begin
      turn_start = last_turn_launch;
      for (int pair = 0; pair < turn_length; pair += 8) begin
        if (decision == NONE && turn_start + pair + 16 >= cycle + 4 && pair > 24 && pair + 50 < turn_length) decision = turn_start + pair;
      end
      if (decision == NONE) wait_until_cycle(turn_start + turn_length + 3);
    end
    request = decision + 18 - 2;
    wait_until_cycle(request);
    #1.0;
    host_delay_ns = 0;
    reg_write_word(ADDR_EQ_SET, 6);
    host_delay_ns = 6;
    if (last_ack_cycle > request + 5) fail("bench: the EQ_SET write took more than 5 cycles");
    if (hyp_count != 1) fail("bench: the taps were not settled before the set load");
    taps_of_set(6, path_new_taps);
    hyp_count = 0;
    for (int write = request; write <= last_ack_cycle; write++) begin
      for (int switch_cycle = write; switch_cycle <= write + 16; switch_cycle++) begin
        for (int late = 0; late <= 1; late++) begin
          if (hyp_count > 0) begin
            hyp_taps[hyp_count] = hyp_taps[0];
            hyp_pending_at[hyp_count] = hyp_pending_at[0];
            hyp_pending[hyp_count] = hyp_pending[0];
          end
          hyp_write[hyp_count] = write;
          hyp_switch[hyp_count] = switch_cycle;
          hyp_late[hyp_count] = late;
          if (hyp_count < HYPOTHESES - 1) hyp_count++;
        end
      end
    end
    if (hyp_count == HYPOTHESES - 1) fail("bench: more views of the taps than the model holds");
    wait_cycles(2 * turn_length);

    // LMS off, then the write-back read back
    // The active set holds the taps in use and set 5 those of its last update.
    quiet_begin();
    reg_write_word(ADDR_CONTROL, unity_control(4'h1));
    path_lms = 1'b0;
    quiet_end(30);
    for (int h = 1; h < hyp_count; h++) begin
      if (hyp_taps[h] != hyp_taps[0] || hyp_before[h] != hyp_before[0]) fail("bench: the DAC words left the taps open after the set load");
    end
    dac_mode = DAC_OFF;
    for (int tap = 0; tap < 16; tap++) taps[tap] = hyp_taps[0][tap];
    expect_set(6, taps, "set 6 after the LMS write-back");
    for (int tap = 0; tap < 16; tap++) taps[tap] = hyp_before[0][tap];
    expect_set(5, taps, "set 5 as its last write-back left it");

    $display("LMS: %0d DAC words, %0d tap moves, tap limits %0d and %0d, equalizer limits %0d and %0d, DAC limits %0d and %0d",
             path_words, lms_moves, tap_high, tap_low, eq_high, eq_low, dac_high, dac_low);
    if (path_mismatches > 0) fail($sformatf("%0d of %0d DAC words differ from the model, launches %0d to %0d", path_mismatches, path_words,
                                              path_first_mismatch, path_last_mismatch));
    if (tap_high == 0 || tap_low == 0) fail("the LMS run did not drive a tap to both limits of sat_16");
    if (eq_high == 0 || eq_low == 0) fail("the LMS run did not saturate the equalizer both ways");
    if (dac_high == 0 || dac_low == 0) fail("the LMS run did not saturate the DAC both ways");
  endtask

  // Loads of the active set with LMS on, while every lane carries one level. A load issued after an
  // update must find that update's taps in the set, and one issued before it drops the update, so
  // either way the trimmed taps stay equal. The EQ_SET writes move one cycle further into the turn
  // each time, through three periods of the updates.
  task automatic lms_active_loads();
    int          taps [16];
    logic [31:0] status;
    progress("loads of the active set with LMS on");
    dac_mode = DAC_OFF;
    source_mode = SOURCE_SAMPLES;
    samples_quiet = 1'b1;
    samples_same = 1'b0;
    samples_alternate = 1'b0;
    turn_ranges_on = 1'b0;
    rev_skip = 0;
    start_turns(100);
    wait (request_done == request_serial);
    full_reset(50.0);
    reg_write_word(ADDR_CONTROL, unity_control(4'hF));

    // set 9 with the reset taps as the active set
    for (int tap = 0; tap < 16; tap++) taps[tap] = (tap == 0) ? 16384 : 0;
    write_set(9, taps);
    reg_write_word(ADDR_EQ_SET, 9);
    wait_until_cycle(core_reset_release_cycle + 600);
    for (int count = 0; count < 40; count++) begin
      reg_read_word(ADDR_STATUS, status);
      if (status[3:0] === 4'hF) break;
    end
    if (status[3:0] !== 4'hF) fail($sformatf("STATUS %08h: lanes not released", status));

    // the level first, then LMS, so that every update sees y > 0 on every tap
    sample_level = 2000;
    level_y = 4 * sample_level;
    level_step = 6;
    level_count = 0;
    level_words = 0;
    level_mismatches = 0;
    samples_quiet = 1'b0;
    level_from = cycle + 2 + LATENCY + 8;
    dac_mode = DAC_LEVEL;
    wait_cycles(40);
    reg_write_word(ADDR_LMS_CONTROL, lms_word(3, level_step, 0));
    reg_write_word(ADDR_CONTROL, unity_control(4'hF) | (32'd1 << CONTROL_LMS));
    wait_cycles(2 * turn_length);

    for (int load = 0; load < 24; load++) begin
      wait_until_cycle(turn_launch_after(10) + 30 + load);
      reg_write_word(ADDR_EQ_SET, 9);
    end
    wait_cycles(turn_length);

    // LMS off, then the write-back read back
    reg_write_word(ADDR_CONTROL, unity_control(4'hF));
    wait_cycles(40);
    dac_mode = DAC_OFF;
    for (int tap = 0; tap < 16; tap++) taps[tap] = (tap == 0) ? 16384 : ((tap < EQ_TAPS) ? -level_step * level_count : 0);
    expect_set(9, taps, "set 9 after loads of the active set");
    sample_level = 0;

    $display("active set loads: %0d DAC words, trimmed taps at %0d after %0d steps", level_words,
             -level_step * level_count, level_count);
    if (level_mismatches > 0) fail($sformatf("%0d of %0d DAC words do not come from equal trimmed taps", level_mismatches, level_words));
    if (level_count < 100) fail($sformatf("the trimmed taps moved only %0d steps", level_count));
    if (level_output(level_count) <= 0) fail("bench: z fell to 0, where the taps need not move together");
  endtask

  // The delay tracker with the notch off, so that y is the lane input and the bench sets which of
  // S_A and S_B is larger. NOTCH_DELAY_APPLIED and TRACKER_OFFSET are read in every turn, the
  // offset is driven into both limits, a missing rev_sync holds the cycle, and a disabled
  // tracker keeps its offset.
  task automatic tracker_turns(int count, int skip_at);
    logic [31:0] result;
    int          marker;
    for (int turn = 0; turn < count; turn++) begin
      marker = turn_launch_after(0);
      wait_until_cycle(marker + 40);
      if (turn == skip_at) rev_skip = 1;
      reg_read_word(ADDR_NOTCH_DELAY_APPLIED, result);
      if (result !== {13'h0, 3'(view_lead[0]), 16'(trk_applied)}) begin
        fail($sformatf("NOTCH_DELAY_APPLIED %08h in the turn from launch %0d, the tracker's cycle gives %04h with lead %0d (position %0d, offset %0d)",
                       result, marker, trk_applied, view_lead[0], trk_position, trk_offset));
      end
      reg_read_word(ADDR_TRACKER_OFFSET, result);
      if (result !== 32'(trk_offset)) begin
        fail($sformatf("TRACKER_OFFSET %08h in the turn from launch %0d, expected %0d (position %0d)", result, marker, trk_offset, trk_position));
      end
    end
  endtask

  task automatic tracker_enable(bit enable);
    wait_mid_turn();
    reg_write_word(ADDR_CONTROL, unity_control(4'h1) | (32'(enable) << 10));
    if (next_turn_launch() < last_ack_cycle + 4) fail("bench: tracker_enable written too close to a turn start");
    if (enable) trk_enable_from = next_turn_launch();
    else trk_disable_from = next_turn_launch();
    turn_range_base = turns_launched;
  endtask

  task automatic run_tracker();
    int          written;
    logic [31:0] result;
    int          low_a [7];
    int          low_b [5];
    path_start(100, 4'h1, 64);
    progress("delay tracker");
    written = {10'd303, 6'd24};
    write_delay(written);
    reg_write_word(ADDR_TRACKER_CONTROL, 32'h0000_0531);
    trk_window = 1;
    trk_step = 3;
    trk_limit = 5;

    // W = 2 and S_B below S_A twice, so the offset goes to -3 and stops at -5
    low_a = '{1000, 2047, 2047, 1000, 200, 200, 1000};
    for (int turn = 0; turn < 64; turn++) turn_range[turn] = (turn < 14) ? low_a[turn % 7] : 1000;
    tracker_enable(1'b1);
    turn_ranges_on = 1'b1;
    tracker_turns(15, NONE);
    if (trk_offset != -5) fail($sformatf("bench: the tracker's offset is %0d after two cycles, not -5", trk_offset));

    // disabled, the offset stays and the cycle stops
    tracker_enable(1'b0);
    tracker_turns(3, NONE);

    // W = 1 and S_A below S_B four times, to -2, 1, 4 and 5, with one rev_sync missing in the
    // second cycle, then equal sums of zero that leave the offset alone
    reg_write_word(ADDR_TRACKER_CONTROL, 32'h0000_0530);
    trk_window = 0;
    low_b = '{1000, 200, 1000, 2047, 1000};
    for (int turn = 0; turn < 64; turn++) begin
      if (turn < 6) turn_range[turn] = low_b[turn % 5];
      else if (turn == 6 || turn == 7) turn_range[turn] = 200;
      else if (turn < 21) turn_range[turn] = low_b[(turn - 1) % 5];
      else turn_range[turn] = ((turn - 1) % 5 == 1 || (turn - 1) % 5 == 3) ? 0 : 1000;
    end
    tracker_enable(1'b1);
    tracker_turns(28, 6);
    if (trk_offset != 5 || trk_clamps < 2) fail($sformatf("bench: the tracker's offset is %0d with %0d clamps, not 5 with two", trk_offset, trk_clamps));
    turn_ranges_on = 1'b0;

    // unlisted addresses read 0 while the registers beside them hold values with many bits set
    for (int index = 0; index < 128; index++) begin
      if (register_kind(10'(index)) == REG_NONE) reg_expect(10'(index), 0, '1, "unlisted address beside set registers");
    end
    dac_mode = DAC_OFF;
    $display("tracker: %0d DAC words, %0d moves, %0d clamped", path_words, trk_moves, trk_clamps);
    if (path_mismatches > 0) fail($sformatf("%0d of %0d DAC words differ from the model, launches %0d to %0d", path_mismatches, path_words,
                                              path_first_mismatch, path_last_mismatch));
  endtask

  // Signs of the interpolator kernel at fraction m convolved with itself `turns` times, reversed,
  // as lane samples of 2047 or -2048. They drive the recirculated state furthest.
  function automatic int recirculation_pattern(int m, int turns, int first, bit negative);
    real    kernel [1024];
    real    next [1024];
    longint taps [4];
    int     length;
    interpolator_taps(m, taps);
    foreach (kernel[index]) kernel[index] = 0.0;
    kernel[0] = 1.0;
    length = 1;
    for (int turn = 0; turn < turns; turn++) begin
      foreach (next[index]) next[index] = 0.0;
      for (int index = 0; index < length; index++) begin
        for (int tap = 0; tap < 4; tap++) next[index + tap] += kernel[index] * real'(taps[tap]) / 16384.0;
      end
      length += 3;
      kernel = next;
    end
    for (int index = 0; index < length; index++) begin
      pattern[first + index] = ((kernel[length - 1 - index] >= 0.0) != negative) ? 12'sd2047 : -12'sd2048;
    end
    return length;
  endfunction

  // The notch against the model, first with small delay changes that are exact from the turn
  // start and random input, then with a pattern that K = 65535 recirculates at N = 512 and m = 4
  // until v meets sat_15 both ways. With history set, a -3 step follows the -10 step, which the
  // lead left cannot cover, so the read restarts and notch_restart is set and cleared.
  task automatic run_notch_path(bit history);
    int delays [5];
    int leads [5];
    int length;
    int disabled;
    path_start(100, 4'hF, 64);
    sample_range = 500;
    progress("notch against the model");

    // delay and K set with the notch off and the lanes quiet, then the notch on over a line of zeros
    quiet_begin();
    write_delay({10'd180, 6'd20});
    reg_write_word(ADDR_NOTCH_K, 49152);
    path_k = 49152;
    wait_cycles(2 * turn_length);
    reg_expect(ADDR_NOTCH_DELAY_APPLIED, {13'h0, 3'(NOTCH_LEAD_MAX), 10'd180, 6'd20}, '1, "NOTCH_DELAY_APPLIED before the notch is enabled");
    reg_write_word(ADDR_CONTROL, unity_control(4'hF) | (32'd1 << CONTROL_NOTCH));
    views_force_enable(1'b1);
    quiet_end(10);
    wait_cycles(3 * turn_length);

    // N by +2, 0, +1 and -10 samples, each exact from its turn start and the last with no lead
    // left. With history, a further -3 samples restarts the read.
    delays = '{{10'd182, 6'd20}, {10'd182, 6'd45}, {10'd183, 6'd45}, {10'd173, 6'd45}, {10'd170, 6'd45}};
    leads = '{5, 5, 5, 0, 5};
    foreach (delays[index]) begin
      if (index == 4 && !history) break;
      write_delay(delays[index]);
      wait_cycles(turn_length);
      check_notch_registers("notch registers after a turn start");
      if (view_applied(0) !== {13'h0, 3'(leads[index]), 16'(delays[index])} || view_restart[0] !== (index == 4)) begin
        fail($sformatf("bench: the model gives %08h and notch_restart %0d after delay step %0d", view_applied(0), view_restart[0], index));
      end
      wait_cycles(turn_length);
    end
    if (history) begin
      wait_mid_turn();
      reg_write_word(ADDR_STATUS_CLEAR, ~(32'd1 << STATUS_NOTCH_RESTART));
      check_notch_registers("STATUS_CLEAR without bit 18");
      wait_mid_turn();
      clear_notch_restart();
      check_notch_registers("STATUS_CLEAR of notch_restart");
      if (path_mismatches > 0) fail($sformatf("%0d of %0d DAC words differ from the model after the delay steps, launches %0d to %0d",
                                              path_mismatches, path_words, path_first_mismatch, path_last_mismatch));
    end

    // The notch off over quiet lanes, then N = 512. The words around the switch are not judged,
    // and the line holds zeros again before the notch comes back.
    progress("notch recirculation to sat_15");
    quiet_begin();
    disabled = cycle;
    reg_write_word(ADDR_CONTROL, unity_control(4'hF));
    views_force_enable(1'b0);
    path_skip_from = disabled - 20;
    path_skip_to = last_ack_cycle + 6;
    reg_write_word(ADDR_NOTCH_K, 0);
    path_k = 0;
    reg_write_word(ADDR_GAIN_FIXED, 16);
    path_gain = 16;
    write_delay({10'd512, 6'd4});
    wait_until_cycle(disabled + 320);
    wait_cycles(turn_length);
    reg_expect(ADDR_NOTCH_DELAY_APPLIED, {13'h0, 3'(NOTCH_LEAD_MAX), 10'd512, 6'd4}, '1, "NOTCH_DELAY_APPLIED for the recirculation");
    reg_write_word(ADDR_CONTROL, unity_control(4'hF) | (32'd1 << CONTROL_NOTCH));
    views_force_enable(1'b1);
    wait_cycles(10);

    // one pass of the pattern and its negative at K = 0, then K = 65535 once the pass is through
    foreach (pattern[index]) pattern[index] = '0;
    length = recirculation_pattern(4, 42, 10, 1'b0);
    void'(recirculation_pattern(4, 42, 266, 1'b1));
    if (266 + length > 500) fail("bench: the recirculation pattern does not fit the line");
    pattern_pairs = 256;
    pattern_start = cycle + 20;
    source_mode = SOURCE_PATTERN;
    samples_quiet = 1'b0;
    wait (request_done == request_serial);
    wait_until_cycle(pattern_start + 238);
    #1.0;
    host_delay_ns = 0;
    reg_write_word(ADDR_NOTCH_K, 65535);
    host_delay_ns = 6;
    if (last_ack_cycle > pattern_start + 245) fail("bench: NOTCH_K written too late");
    path_k_next = 65535;
    path_k_from = pattern_start + 230;
    wait_until_cycle(pattern_start + 46 * 256);
    dac_mode = DAC_OFF;
    source_mode = SOURCE_SAMPLES;
    $display("notch: %0d DAC words, sat_15 reached %0d and %0d times", path_words, line_high, line_low);
    if (path_mismatches > 0) fail($sformatf("%0d of %0d DAC words differ from the model, launches %0d to %0d", path_mismatches, path_words,
                                              path_first_mismatch, path_last_mismatch));
    if (line_high == 0 || line_low == 0) fail("the recirculation did not reach both limits of sat_15");
  endtask

  // ---------------------------------------------------------------------------
  // notch delay changes at random

  typedef enum int {
    CHANGE_SAME,
    CHANGE_DOWN,
    CHANGE_UP,
    CHANGE_SHORT_IN,
    CHANGE_LONG_IN,
    CHANGE_SHORT_EDGE,
    CHANGE_LONG_EDGE,
    CHANGE_SHORT_OUT,
    CHANGE_LONG_OUT,
    CHANGE_FAR,
    CHANGE_LOW,
    CHANGE_HIGH
  } change_t;

  typedef enum int {PLACE_MID, PLACE_BEFORE, PLACE_AFTER} place_t;

  int notch_writes [3];
  int either_seen [2];
  int either_unseen [2];

  // Applied delay and lead of the first view after the turn start of `launch`, with the tracker's
  // term as it stands. Where the model has already passed that turn start, its own state.
  function automatic void expected_notch(int launch, output int delay, output int lead);
    int written;
    int change;
    delay = view_delay[0];
    lead = view_lead[0];
    if (cycle - LATENCY >= launch) return;
    written = trk_written;
    foreach (delay_writes[index]) if (delay_writes[index].from <= launch) written = delay_writes[index].delay;
    delay = notch_request(written, trk_term);
    change = word_offset(delay) - word_offset(view_delay[0]);
    if (view_enabled[0] && change >= -lead && change <= NOTCH_LEAD_MAX + 1 - lead) begin
      lead = (lead + change > NOTCH_LEAD_MAX) ? NOTCH_LEAD_MAX : lead + change;
    end else begin
      lead = NOTCH_LEAD_MAX;
    end
  endfunction

  // a written delay that makes a change of the given kind from `delay` at lead `lead`
  function automatic int random_delay(change_t change, int delay, int lead);
    int target;
    int whole;
    int written;
    target = word_offset(delay);
    case (change)
      CHANGE_DOWN:       target -= 1;
      CHANGE_UP:         target += 1;
      CHANGE_SHORT_IN:   if (lead > 0) target -= $urandom_range(1, lead);
      CHANGE_LONG_IN:    target += $urandom_range(1, NOTCH_LEAD_MAX + 1 - lead);
      CHANGE_SHORT_EDGE: target -= lead;
      CHANGE_LONG_EDGE:  target += NOTCH_LEAD_MAX + 1 - lead;
      CHANGE_SHORT_OUT:  target -= lead + $urandom_range(1, 3);
      CHANGE_LONG_OUT:   target += NOTCH_LEAD_MAX + 1 - lead + $urandom_range(1, 3);
      CHANGE_FAR:        target = $urandom_range(40, 500);
      CHANGE_LOW:        return ($urandom_range(0, 2) == 0) ? NOTCH_DELAY_MIN : $urandom_range(0, NOTCH_DELAY_MIN - 1);
      CHANGE_HIGH:       return ($urandom_range(0, 2) == 0) ? NOTCH_DELAY_MAX : $urandom_range(NOTCH_DELAY_MAX + 1, 32'hFFFF);
      default: ;
    endcase
    whole = 2 * target - $urandom_range(0, 1);
    if (whole < 64) whole = 64;
    if (whole > 1020) whole = 1020;
    written = ((whole << 6) | $urandom_range(0, 63)) - trk_term;
    if (written < 0) written = 0;
    if (written > 32'hFFFF) written = 32'hFFFF;
    return written;
  endfunction

  // One turn: a NOTCH_DELAY write of the given kind for the next turn start, requested just after
  // this turn's turn-start pair has left the notch, placed in the middle of the turn, or
  // acknowledged in the 9 cycles before the next turn start. The notch registers are read in every
  // turn, and notch_restart is cleared now and then. The register accesses of the run have few
  // call sites, because the simulator keeps a trigger for every wait of every inlined access.
  task automatic random_turn(change_t change, place_t place, bit write, bit tracker);
    int          marker;
    int          target;
    int          delay;
    int          lead;
    int          written;
    logic [31:0] result;
    marker = turn_launch_after(1);
    wait_until_cycle(marker);
    for (int slot = 0; slot < 3; slot++) begin
      if (slot == 1) begin
        wait_until_cycle(marker + 30);
        check_notch_registers($sformatf("notch registers in the turn from launch %0d", marker));
        if (tracker) begin
          reg_read_word(ADDR_TRACKER_OFFSET, result);
          if (result !== 32'(trk_offset)) fail($sformatf("TRACKER_OFFSET %08h in the turn from launch %0d, expected %0d", result, marker, trk_offset));
        end
        if (view_restart[0] && $urandom_range(0, 2) != 0) clear_notch_restart();
        continue;
      end
      if (!write || (slot == 0) != (place == PLACE_AFTER)) continue;

      if (slot == 0) begin
        target = marker + turn_length;
        expected_notch(marker, delay, lead);
      end else begin
        wait_mid_turn();
        target = next_turn_launch();
        expected_notch(target, delay, lead);
      end
      written = random_delay(change, delay, lead);
      if (place == PLACE_AFTER) wait_until_cycle(marker + NOTCH_CYCLE + 3 + $urandom_range(0, 2));
      if (place == PLACE_BEFORE) wait_until_cycle(target - 9 + $urandom_range(0, 2));
      if (place != PLACE_MID) host_delay_ns = 0;
      reg_write_word(ADDR_NOTCH_DELAY, written);
      host_delay_ns = 6;
      if (last_ack_cycle >= target) fail("bench: NOTCH_DELAY acknowledged after the turn start that must take it");
      delay_writes.push_back('{delay: written, from: target});
      notch_writes[place]++;
    end
  endtask

  // CONTROL with one bit changed
  function automatic logic [31:0] control_with(int bit_index, bit value);
    logic [31:0] word;
    word = register_value[ADDR_CONTROL];
    word[bit_index] = value;
    return word;
  endfunction

  // a new notch_enable, which every pair from the request on may see first
  task automatic notch_enable_write(bit enable);
    reg_write_word(ADDR_CONTROL, control_with(CONTROL_NOTCH, enable));
    views_split_enable(enable, reply_request_cycle - NOTCH_CYCLE - 1, last_ack_cycle + 4 - NOTCH_CYCLE + 1);
  endtask

  // An enable change in the middle of a turn, at least 8 pairs from every turn-start pair
  task automatic notch_enable_mid(bit enable);
    wait_mid_turn();
    notch_enable_write(enable);
    if (view_enable_from[0] < last_turn_launch + 8 || view_enable_from[view_count - 1] > next_turn_launch() - 8) begin
      fail("bench: a notch_enable change within 8 pairs of a turn start");
    end
  endtask

  // An enable change requested `offset` cycles after the launch of a turn-start pair, which reaches
  // the notch 12 cycles after its launch, following a change of the given kind written for that
  // turn start. Where the change lands within 4 pairs of the turn-start pair, both outcomes are
  // defined, and the DAC words and the reads in the next turn tell which one the RTL took.
  // The views must be split before the model reaches that turn start, 22 cycles after its launch,
  // or the model would take the turn start one way only and count the next one as the outcome.
  task automatic notch_enable_at(bit enable, int offset, change_t change);
    int    marker;
    int    delay;
    int    delay_before;
    int    lead;
    string outcome;
    wait_mid_turn();
    marker = next_turn_launch();
    expected_notch(marker, delay, lead);
    delay_before = view_delay[0];
    reg_write_word(ADDR_NOTCH_DELAY, random_delay(change, delay, view_lead[0]));
    delay_writes.push_back('{delay: int'(register_value[ADDR_NOTCH_DELAY]), from: marker});
    clear_notch_restart();
    wait_until_cycle(marker + offset);
    host_delay_ns = 0;
    notch_enable_write(enable);
    host_delay_ns = 6;
    if (cycle - LATENCY >= marker) fail($sformatf("bench: enable change split the views after the model passed launch %0d", marker));
    wait_until_cycle(marker + turn_length + 30);
    check_notch_registers($sformatf("notch registers after an enable change at the turn start of launch %0d", marker));
    outcome = "not told apart";
    if (view_count == 1 && view_seen[0] == 1) outcome = "taken by that turn start";
    if (view_count == 1 && view_seen[0] == 0) outcome = "taken after it";
    if (view_count == 1 && view_seen[0] == 1) either_seen[enable]++;
    if (view_count == 1 && view_seen[0] == 0) either_unseen[enable]++;
    $display("notch_enable %0d requested %0d cycles after the launch of turn start %0d, delay %04h to %04h: %s (NOTCH_DELAY_APPLIED %08h, notch_restart %0d)",
             enable, offset, marker, delay_before, view_delay[0], outcome, view_applied(0), view_restart[0]);
  endtask

  typedef enum int {STEP_TURN, STEP_RANDOM, STEP_MID, STEP_EITHER, STEP_TRACKER} step_kind_t;

  typedef struct {
    step_kind_t kind;
    change_t    change;
    place_t     place;
    bit         write;
    bit         enable;
    int         offset;
  } notch_step_t;

  function automatic notch_step_t turn_step(change_t change, place_t place, bit write);
    return '{kind: STEP_TURN, change: change, place: place, write: write, enable: 1'b0, offset: 0};
  endfunction

  function automatic notch_step_t other_step(step_kind_t kind, bit enable, int offset, change_t change);
    return '{kind: kind, change: change, place: PLACE_MID, write: 1'b0, enable: enable, offset: offset};
  endfunction

  task automatic run_notch_random();
    notch_step_t steps [$];
    change_t     walk [$];
    bit          tracker;
    int          count;
    int          planned;
    path_start(100, 4'hF, 64);
    sample_range = 300;
    progress("notch delay changes at random");
    foreach (notch_writes[index]) notch_writes[index] = 0;
    foreach (either_seen[index]) either_seen[index] = 0;
    foreach (either_unseen[index]) either_unseen[index] = 0;
    tracker = 1'b0;

    // delay and K with the notch off and the lanes quiet, then the notch on over a line of zeros
    quiet_begin();
    write_delay({10'($urandom_range(500, 700)), 6'($urandom)});
    reg_write_word(ADDR_NOTCH_K, 52000);
    path_k = 52000;
    reg_write_word(ADDR_TRACKER_CONTROL, 32'h0000_3CF0);
    trk_window = 0;
    trk_step = 15;
    trk_limit = 60;
    wait_cycles(2 * turn_length);
    wait_mid_turn();
    reg_write_word(ADDR_CONTROL, unity_control(4'hF) | (32'd1 << CONTROL_NOTCH));
    views_force_enable(1'b1);
    quiet_end(10);

    // A walk of single words down and up that changes at every lead on both sides, then the ends
    // of the lead's range, restarts on both sides and the ends of the line, each in one of the
    // three places. Then random kinds in random places, some turns without a write.
    steps.push_back(turn_step(CHANGE_SAME, PLACE_MID, 1'b0));
    walk = '{CHANGE_FAR, CHANGE_DOWN, CHANGE_UP, CHANGE_UP, CHANGE_DOWN, CHANGE_DOWN, CHANGE_UP, CHANGE_DOWN,
             CHANGE_DOWN, CHANGE_UP, CHANGE_DOWN, CHANGE_DOWN, CHANGE_UP, CHANGE_DOWN, CHANGE_DOWN, CHANGE_UP,
             CHANGE_DOWN, CHANGE_SHORT_OUT, CHANGE_SHORT_EDGE, CHANGE_LONG_EDGE, CHANGE_LONG_OUT, CHANGE_SHORT_IN,
             CHANGE_LONG_EDGE, CHANGE_SHORT_EDGE, CHANGE_LONG_OUT, CHANGE_HIGH, CHANGE_HIGH, CHANGE_SHORT_IN,
             CHANGE_LONG_IN, CHANGE_LOW, CHANGE_LOW, CHANGE_LONG_IN, CHANGE_SAME, CHANGE_SHORT_OUT};
    foreach (walk[index]) steps.push_back(turn_step(walk[index], place_t'(index % 3), 1'b1));
    repeat (10) steps.push_back(other_step(STEP_RANDOM, 1'b0, 1'b0, CHANGE_SAME));

    // the tracker on, with the written delay at each end and in the middle
    steps.push_back(other_step(STEP_TRACKER, 1'b1, 1'b0, CHANGE_SAME));
    for (int turn = 0; turn < 18; turn++) begin
      case (turn)
        0:       steps.push_back(turn_step(CHANGE_HIGH, PLACE_MID, 1'b1));
        6:       steps.push_back(turn_step(CHANGE_LOW, PLACE_BEFORE, 1'b1));
        12:      steps.push_back(turn_step(CHANGE_FAR, PLACE_AFTER, 1'b1));
        default: steps.push_back(other_step(STEP_RANDOM, 1'b0, 1'b0, CHANGE_SAME));
      endcase
    end
    steps.push_back(other_step(STEP_TRACKER, 1'b0, 1'b0, CHANGE_SAME));
    steps.push_back(turn_step(CHANGE_SAME, PLACE_MID, 1'b0));
    steps.push_back(turn_step(CHANGE_SAME, PLACE_MID, 1'b0));

    // The notch off and on in the middle of turns and changes while it is off. Then enable and
    // disable changes requested at every cycle from 1 before to 12 after the launch of a
    // turn-start pair, which land from 14 pairs before that pair to 13 after it.
    steps.push_back(other_step(STEP_MID, 1'b0, 1'b0, CHANGE_SAME));
    steps.push_back(turn_step(CHANGE_SHORT_IN, PLACE_MID, 1'b1));
    steps.push_back(turn_step(CHANGE_FAR, PLACE_BEFORE, 1'b1));
    steps.push_back(turn_step(CHANGE_SAME, PLACE_MID, 1'b0));
    steps.push_back(other_step(STEP_MID, 1'b1, 1'b0, CHANGE_SAME));
    steps.push_back(turn_step(CHANGE_SHORT_IN, PLACE_MID, 1'b1));
    steps.push_back(turn_step(CHANGE_SAME, PLACE_MID, 1'b0));
    steps.push_back(other_step(STEP_MID, 1'b0, 1'b0, CHANGE_SAME));
    steps.push_back(turn_step(CHANGE_SAME, PLACE_MID, 1'b0));
    for (int offset = -1; offset <= 12; offset++) begin
      steps.push_back(other_step(STEP_EITHER, 1'b1, offset, (offset % 2 != 0) ? CHANGE_LONG_IN : CHANGE_SHORT_IN));
      steps.push_back(other_step(STEP_EITHER, 1'b0, 11 - offset, (offset % 2 != 0) ? CHANGE_DOWN : CHANGE_LONG_OUT));
    end
    steps.push_back(other_step(STEP_MID, 1'b1, 1'b0, CHANGE_SAME));
    for (int turn = 0; turn < 3; turn++) steps.push_back(other_step(STEP_RANDOM, 1'b0, 1'b0, CHANGE_SAME));
    steps.push_back(turn_step(CHANGE_SAME, PLACE_MID, 1'b0));

    planned = 0;
    foreach (steps[index]) if (steps[index].kind inside {STEP_MID, STEP_EITHER}) planned++;

    foreach (steps[index]) begin
      if (index == 1) progress("lead walk and random changes");
      case (steps[index].kind)
        STEP_TURN:   random_turn(steps[index].change, steps[index].place, steps[index].write, tracker);
        STEP_RANDOM: random_turn(change_t'($urandom_range(0, 11)), place_t'($urandom_range(0, 2)), $urandom_range(0, 3) != 0, tracker);
        STEP_MID:    notch_enable_mid(steps[index].enable);
        STEP_EITHER: notch_enable_at(steps[index].enable, steps[index].offset, steps[index].change);
        STEP_TRACKER: begin
          progress(steps[index].enable ? "tracker on" : "tracker off");
          wait_mid_turn();
          reg_write_word(ADDR_CONTROL, control_with(CONTROL_TRACKER, steps[index].enable));
          if (steps[index].enable) trk_enable_from = next_turn_launch();
          else trk_disable_from = next_turn_launch();
          tracker = steps[index].enable;
        end
        default: ;
      endcase
    end
    wait_mid_turn();
    clear_notch_restart();
    check_notch_registers("notch registers at the end");
    dac_mode = DAC_OFF;

    count = 0;
    for (int lead = 0; lead <= NOTCH_LEAD_MAX; lead++) count += notch_exact[lead][0] + notch_exact[lead][1];
    $display("notch random: %0d DAC words, %0d turn starts, %0d exact changes, restarts %0d short, %0d long, %0d with the notch off",
             path_words, notch_turn_starts, count, notch_restarts_short, notch_restarts_long, notch_restarts_idle);
    for (int lead = 0; lead <= NOTCH_LEAD_MAX; lead++) begin
      $display("notch random: lead %0d, %0d exact changes shorter and %0d longer", lead, notch_exact[lead][0], notch_exact[lead][1]);
    end
    $display("notch random: held at 64.0 %0d and at 1020.98 %0d times, writes mid-turn %0d, before %0d, after %0d; %0d views split, %0d dropped",
             notch_held_low, notch_held_high, notch_writes[PLACE_MID], notch_writes[PLACE_BEFORE], notch_writes[PLACE_AFTER],
             view_splits, view_drops);
    $display("notch random: tracker moved %0d times, %0d clamped", trk_moves, trk_clamps);
    $display("notch random: enable changes at a turn start, taken by it %0d, after it %0d; disable changes, taken by it %0d, after it %0d",
             either_seen[1], either_unseen[1], either_seen[0], either_unseen[0]);
    if (path_mismatches > 0) fail($sformatf("%0d of %0d DAC words differ from the model, launches %0d to %0d", path_mismatches, path_words,
                                              path_first_mismatch, path_last_mismatch));

    // what the run is for
    for (int lead = 0; lead <= NOTCH_LEAD_MAX; lead++) begin
      if (lead > 0 && notch_exact[lead][0] == 0) fail($sformatf("bench: no exact shorter change at lead %0d", lead));
      if (notch_exact[lead][1] == 0) fail($sformatf("bench: no exact longer change at lead %0d", lead));
    end
    if (notch_restarts_short == 0 || notch_restarts_long == 0 || notch_restarts_idle == 0) fail("bench: a kind of restart was not reached");
    if (notch_held_low == 0 || notch_held_high == 0) fail("bench: the requested delay was not held at both ends");
    if (trk_moves == 0) fail("bench: the tracker never moved");
    if (view_splits != planned) fail($sformatf("bench: %0d notch_enable changes split the views, %0d planned", view_splits, planned));
    if (either_seen[0] + either_seen[1] == 0 || either_unseen[0] + either_unseen[1] == 0) begin
      fail("bench: no enable change was taken by its turn start, or none after it");
    end
  endtask

  // ---------------------------------------------------------------------------
  // DAC format and clip runs

  // The DAC runs drive the unity path with all four lanes and GAIN_FIXED 65, so each DAC sample
  // is round_6(65 x) of its lane sum x. Sums of 8065, 8066, -8066 and -8067 then round to 8191,
  // 8192, -8192 and -8193. Every word is compared with the lane sums of its launch in the setting
  // (format and enable) of the cycle in which the DAC register takes it.
  localparam int PROBE_GAIN = 65;
  localparam int FULL_SCALE = 8065;
  localparam int ABOVE_FULL = 8066;
  localparam int LOW_SCALE  = -8066;
  localparam int BELOW_LOW  = -8067;

  logic [1:0]  probe_setting;
  logic [1:0]  probe_next;
  int          probe_change_from;
  int          probe_change_by;
  int          probe_ack;
  int          probe_landed;
  int          probe_changes;
  int          probe_landing_min;
  int          probe_landing_max;
  int          probe_check_from;
  int          probe_data_from;
  int          probe_words_checked;
  int          probe_clip_at;
  logic [27:0] probe_bus [HISTORY];
  int          rdata_cycle;

  always @(reg_rdata) rdata_cycle = cycle;

  // settings are {offset binary, enable}; a core reset gives offset binary with the DAC disabled
  always @(negedge core_rst_n) begin
    probe_setting = 2'b10;
    probe_change_from = NONE;
  end

  // lane words whose sums are `low` and `high`
  function automatic logic [95:0] probe_pair(int low, int high);
    logic [95:0] words;
    int          sums [2];
    int          part [2];
    sums = '{low, high};
    for (int lane = 0; lane < 4; lane++) begin
      for (int half = 0; half < 2; half++) begin
        part[half] = sums[half] / 4;
        if (lane == 0) part[half] += sums[half] - 4 * (sums[half] / 4);
      end
      words[24 * lane +: 24] = {12'(part[1]), 12'(part[0])};
    end
    return words;
  endfunction

  function automatic longint probe_rounded(int launch, int half);
    int total;
    int slot;
    slot = launch % HISTORY;
    total = 0;
    for (int lane = 0; lane < 4; lane++) total += signed12(launch_data[lane][slot][12 * half +: 12]);
    return round_shift(longint'(total) * PROBE_GAIN, 6);
  endfunction

  function automatic bit probe_limited(int launch);
    longint rounded;
    for (int half = 0; half < 2; half++) begin
      rounded = probe_rounded(launch, half);
      if (rounded > 8191 || rounded < -8192) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [27:0] probe_word(int launch, logic [1:0] setting);
    logic [13:0] sample [2];
    if (!setting[0]) return dac_flip(setting[1]);
    for (int half = 0; half < 2; half++) sample[half] = 14'(saturate(probe_rounded(launch, half), 14));
    return {sample[1], sample[0]} ^ dac_flip(setting[1]);
  endfunction

  function automatic string setting_name(logic [1:0] setting);
    return {setting[1] ? "offset binary" : "two's complement", setting[0] ? ", enabled" : ", disabled"};
  endfunction

  // A CONTROL write may show from its request on and must show from 5 cycles after its
  // acknowledgement, and once a word has shown the new setting no later word may show the old one.
  function automatic void check_probe(int now);
    int          launch;
    logic [27:0] expected;
    logic [27:0] old_word;
    logic [27:0] new_word;
    logic [1:0]  setting;
    bit          changing;
    launch = now - LATENCY;
    probe_bus[now % HISTORY] = dac_data;
    if (now < probe_check_from) return;

    if (probe_change_from != NONE && now > probe_change_by) begin
      if (probe_landed != NONE) begin
        if (probe_landed - probe_ack < probe_landing_min) probe_landing_min = probe_landed - probe_ack;
        if (probe_landed - probe_ack > probe_landing_max) probe_landing_max = probe_landed - probe_ack;
      end
      probe_setting = probe_next;
      probe_change_from = NONE;
    end
    changing = probe_change_from != NONE && now >= probe_change_from;
    if (launch < probe_data_from && (probe_setting[0] || (changing && probe_next[0]))) return;

    setting = probe_setting;
    old_word = probe_word(launch, probe_setting);
    expected = old_word;
    if (changing) begin
      new_word = probe_word(launch, probe_next);
      if (probe_landed == NONE && new_word !== old_word && dac_data === new_word) begin
        probe_landed = now;
        probe_changes++;
      end
      if (probe_landed != NONE) begin
        expected = new_word;
        setting = probe_next;
      end
    end
    probe_words_checked++;

    if (dac_data !== expected) begin
      if (changing && ((dac_data[13:0] === old_word[13:0] && dac_data[27:14] === new_word[27:14]) ||
                       (dac_data[13:0] === new_word[13:0] && dac_data[27:14] === old_word[27:14]))) begin
        fail($sformatf("dac_data %07h mixes two settings in one word (%07h in %s, %07h in %s)", dac_data, old_word,
                       setting_name(probe_setting), new_word, setting_name(probe_next)));
      end else begin
        fail($sformatf("dac_data %07h for launch %0d, expected %07h in %s", dac_data, launch, expected,
                       setting_name(setting)));
      end
    end else if (setting[0] && probe_limited(launch)) begin
      probe_clip_at = now;
    end
  endfunction

  // a CONTROL write checked at the DAC, and read back
  task automatic probe_control(logic [31:0] value);
    int limit;
    limit = cycle + 40;
    while (probe_change_from != NONE && cycle < limit) @(posedge core_clk);
    if (probe_change_from != NONE) fail("bench: a CONTROL change was not settled");
    probe_next = {value[CONTROL_OFFSET], value[CONTROL_DAC]};
    probe_landed = NONE;
    probe_change_by = FAR;
    probe_change_from = cycle;
    reg_write_word(ADDR_CONTROL, value);
    probe_ack = last_ack_cycle;
    probe_change_by = last_ack_cycle + 4;
    reg_expect_model(ADDR_CONTROL, "CONTROL read back after a write");
  endtask

  function automatic logic [31:0] probe_control_word(bit offset, bit enable);
    return 32'hF | (32'(enable) << CONTROL_DAC) | (32'(offset) << CONTROL_OFFSET);
  endfunction

  // Lanes are back at the DAC by 256 + 3 turns + 40 cycles after a reset (the trim line fills,
  // then the lane aligns at a marker), and their sums are known there from then on.
  task automatic probe_lanes_released(string what);
    logic [31:0] status;
    probe_data_from = core_reset_release_cycle + 256 + 3 * turn_length + 40;
    wait_until_cycle(probe_data_from + LATENCY);
    reg_read_word(ADDR_STATUS, status);
    if (status[3:0] !== 4'hF) fail($sformatf("%s: STATUS.released %b", what, status[3:0]));
  endtask

  // The DAC runs may follow another run in the same simulation, so they set up all they use.
  task automatic probe_start();
    dac_mode = DAC_OFF;
    dac_zero_from = FAR;
    dac_zero_to = FAR;
    test_mode = 1'b0;
    lanes_in_step = 1'b0;
    rev_skip = 0;
    stray_marker_permille = 0;
    case_start = NONE;
    tag_since = FAR;
    host_delay_ns = 6;
    for (int lane = 0; lane < 4; lane++) begin
      lane_stopped[lane] = 1'b0;
      lane_extra_edges[lane] = 0;
      marked_invalid[lane] = 0;
      valid_low_permille[lane] = 0;
      tag_enabled[lane] = 1'b0;
    end
    tag_reset_state();
    probe_words.delete();
    probe_random = 1'b0;
    probe_range = 1900;
    probe_check_from = FAR;
    probe_data_from = FAR;
    probe_clip_at = NONE;
    probe_changes = 0;
    probe_landing_min = FAR;
    probe_landing_max = -FAR;
    probe_words_checked = 0;
    port_checks = 1'b0;
    if (round_shift(FULL_SCALE * PROBE_GAIN, 6) != 8191 || round_shift(ABOVE_FULL * PROBE_GAIN, 6) != 8192 ||
        round_shift(LOW_SCALE * PROBE_GAIN, 6) != -8192 || round_shift(BELOW_LOW * PROBE_GAIN, 6) != -8193) begin
      fail("bench: the probe sums do not round to the limits");
    end

    random_start();
    probe_check_from = cycle;
    dac_mode = DAC_PROBE;
    source_mode = SOURCE_PROBE;
    start_turns(100);
    reg_expect(ADDR_ID, BLOCK_ID, '1, "ID");
    reg_expect(ADDR_CONTROL, 32'h0000_2000, '1, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after reset");
    for (int lane = 0; lane < 4; lane++) reg_write_word(ADDR_LANE_TRIM + 10'(lane), 0);
    reg_write_word(ADDR_GAIN_FIXED, PROBE_GAIN);
    probe_control(probe_control_word(1'b1, 1'b0));
    probe_lanes_released("lanes after reset");
  endtask

  task automatic probe_finish(int words);
    dac_mode = DAC_OFF;
    if (probe_words_checked < words) fail($sformatf("bench: only %0d DAC words were checked", probe_words_checked));
    $display("%0d DAC words checked, %0d setting changes seen at the DAC, %0d to %0d cycles after reg_ack",
             probe_words_checked, probe_changes, probe_landing_min, probe_landing_max);
  endtask

  // sample on the bus for the sums FULL_SCALE, LOW_SCALE and 0, as the specification gives it
  function automatic logic [13:0] bus_sample(int sum, bit offset, bit enable);
    if (!enable || sum == 0) return offset ? 14'h2000 : 14'h0000;
    if (sum == FULL_SCALE) return offset ? 14'h3FFF : 14'h1FFF;
    return offset ? 14'h0000 : 14'h2000;
  endfunction

  // full scale both ways and zero in each sample, against the bus values of the specification
  task automatic probe_levels(bit offset, bit enable);
    int          launch;
    int          sums [5][2];
    logic [27:0] expected;
    logic [27:0] seen;
    sums = '{'{FULL_SCALE, LOW_SCALE}, '{LOW_SCALE, FULL_SCALE}, '{0, 0}, '{FULL_SCALE, FULL_SCALE},
             '{LOW_SCALE, LOW_SCALE}};
    launch = cycle + 8;
    for (int pair = 0; pair < 5; pair++) probe_words[launch + pair] = probe_pair(sums[pair][0], sums[pair][1]);
    wait_until_cycle(launch + 5 + LATENCY + 2);
    for (int pair = 0; pair < 5; pair++) begin
      expected = {bus_sample(sums[pair][1], offset, enable), bus_sample(sums[pair][0], offset, enable)};
      seen = probe_bus[(launch + pair + LATENCY) % HISTORY];
      if (seen !== expected) begin
        fail($sformatf("sums %0d and %0d in %s: dac_data %07h, expected %07h", sums[pair][0], sums[pair][1],
                       setting_name({offset, enable}), seen, expected));
      end
    end
  endtask

  // ID, reset values, CONTROL bit 13 read back, both formats at full scale, zero and disabled,
  // and format changes in mid-traffic
  task automatic run_dac_format();
    logic [31:0] value;
    bit          offset;
    int          changes;
    probe_start();

    progress("full scale, zero and the disabled output in both formats");
    for (int round = 0; round < 3; round++) begin
      offset = (round != 1);
      probe_control(probe_control_word(offset, 1'b1));
      probe_levels(offset, 1'b1);
      probe_control(probe_control_word(offset, 1'b0));
      probe_levels(offset, 1'b0);
    end

    progress("format changes in mid-traffic");
    probe_control(probe_control_word(1'b0, 1'b1));
    probe_random = 1'b1;
    wait_cycles(LATENCY + 10);
    changes = probe_changes;
    for (int change = 0; change < 20; change++) begin
      host_delay_ns = $urandom_range(0, 25);
      wait_cycles($urandom_range(0, 30));
      // a change of format alone, of format and enable together, or neither
      case (change % 5)
        3: value = probe_control_word(!probe_setting[1], !probe_setting[0]);
        4: value = probe_control_word(probe_setting[1], 1'b1);
        default: value = probe_control_word(!probe_setting[1], 1'b1);
      endcase
      value |= $urandom & 32'hFFFF_C000;
      probe_control(value);
      wait_cycles(8);
    end
    host_delay_ns = 6;
    if (probe_changes - changes != 20) fail($sformatf("bench: %0d of 20 changes in mid-traffic were seen at the DAC", probe_changes - changes));
    probe_random = 1'b0;
    wait_cycles(LATENCY + 10);

    // full scale is not limited, so the flag stays clear
    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after full scale without a limited sample");
    reg_expect(ADDR_ID, BLOCK_ID, '1, "ID");
    probe_finish(1500);
  endtask

  task automatic clip_clear();
    reg_write_word(ADDR_STATUS_CLEAR, 32'h1 << STATUS_DAC_CLIP);
    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after STATUS_CLEAR");
  endtask

  // one pair with sums `low` and `high`, which sets dac_clip if `limited`
  task automatic clip_case(int low, int high, bit limited);
    int launch;
    clip_clear();
    launch = cycle + 8;
    probe_words[launch] = probe_pair(low, high);
    probe_clip_at = NONE;
    wait_until_cycle(launch + LATENCY + 2);
    reg_expect(ADDR_STATUS, 32'(limited) << STATUS_DAC_CLIP, 32'h1 << STATUS_DAC_CLIP,
               $sformatf("dac_clip after sums %0d and %0d in %s", low, high, setting_name(probe_setting)));
    if (limited != (probe_clip_at == launch + LATENCY)) fail("bench: the clipped word was not where it was planned");
  endtask

  // Reads and STATUS_CLEAR writes around a clip. An access acts on the edge on which reg_rdata
  // takes its value, which the bench sees because an ID read comes first. The DAC register takes
  // the clipped sample on edge C, so a read taken on C + 2 or later must see the flag, and a clear
  // taken on C + 1 meets the setting and must leave it set.
  task automatic clip_sweep(bit clear);
    logic [31:0] value;
    int          launch;
    int          clip_cycle;
    int          taken;
    bit          expected;
    bit          covered [2];
    covered = '{1'b0, 1'b0};
    host_delay_ns = 0;
    for (int offset = -6; offset <= -1; offset++) begin
      clip_clear();
      launch = cycle + 20;
      case ((offset + 6) % 4)
        0: probe_words[launch] = probe_pair(ABOVE_FULL, 0);
        1: probe_words[launch] = probe_pair(0, ABOVE_FULL);
        2: probe_words[launch] = probe_pair(BELOW_LOW, 0);
        default: probe_words[launch] = probe_pair(0, BELOW_LOW);
      endcase
      clip_cycle = launch + LATENCY;
      probe_clip_at = NONE;
      reg_read_word(ADDR_ID, value);
      wait_until_cycle(clip_cycle + offset);
      #1.0;
      if (clear) begin
        reg_write_word(ADDR_STATUS_CLEAR, 32'h1 << STATUS_DAC_CLIP);
        taken = rdata_cycle;
        reg_read_word(ADDR_STATUS, value);
        expected = (taken <= clip_cycle + 1);
      end else begin
        reg_read_word(ADDR_STATUS, value);
        taken = rdata_cycle;
        expected = (taken >= clip_cycle + 2);
      end
      if (probe_clip_at != clip_cycle) fail("bench: the clipped word was not where it was planned");
      if (taken <= clip_cycle + offset) fail("bench: reg_rdata did not change at the access");
      if (value[STATUS_DAC_CLIP] !== expected) begin
        fail($sformatf("%s taken %0d cycles after the DAC register took a clipped sample: dac_clip %b, expected %b",
                       clear ? "STATUS_CLEAR" : "STATUS read", taken - clip_cycle, value[STATUS_DAC_CLIP], expected));
      end
      if (taken == clip_cycle + 1) covered[0] = 1'b1;
      if (taken == clip_cycle + 2) covered[1] = 1'b1;
    end
    if (!covered[0] || !covered[1]) fail("bench: no access was taken on C + 1 or on C + 2");
    host_delay_ns = 6;
  endtask

  // the clip flag on both sides of both limits, with the DAC disabled, cleared and cycle by cycle
  task automatic run_dac_clip();
    int launch;
    probe_start();
    for (int offset = 0; offset < 2; offset++) begin
      progress($sformatf("both sides of both limits in %s", offset ? "offset binary" : "two's complement"));
      probe_control(probe_control_word(offset, 1'b1));
      clip_case(FULL_SCALE, 0, 1'b0);
      clip_case(ABOVE_FULL, 0, 1'b1);
      clip_case(0, FULL_SCALE, 1'b0);
      clip_case(0, ABOVE_FULL, 1'b1);
      clip_case(LOW_SCALE, 0, 1'b0);
      clip_case(BELOW_LOW, 0, 1'b1);
      clip_case(0, LOW_SCALE, 1'b0);
      clip_case(0, BELOW_LOW, 1'b1);
      clip_case(FULL_SCALE, LOW_SCALE, 1'b0);
      clip_case(8188, -8192, 1'b1);

      // only bit 19 of STATUS_CLEAR clears the flag
      reg_write_word(ADDR_STATUS_CLEAR, ~(32'h1 << STATUS_DAC_CLIP));
      reg_expect(ADDR_STATUS, 32'h1 << STATUS_DAC_CLIP, 32'h1 << STATUS_DAC_CLIP, "dac_clip after STATUS_CLEAR without bit 19");
      clip_clear();

      progress("saturation with the DAC disabled");
      probe_control(probe_control_word(offset, 1'b0));
      launch = cycle + 8;
      for (int pair = 0; pair < 40; pair++) begin
        probe_words[launch + pair] = (pair % 2) ? probe_pair(8188, -8192) : probe_pair(-8192, 8188);
      end
      wait_until_cycle(launch + 40 + LATENCY + 4);
      reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after limited samples with the DAC disabled");
      probe_control(probe_control_word(offset, 1'b1));

      progress("STATUS reads and clears cycle by cycle");
      clip_sweep(1'b0);
      clip_sweep(1'b1);
    end
    probe_finish(1500);
  endtask

  // core reset of `length_ns` that starts inside a core cycle, clear of both edges
  task automatic probe_core_reset(real length_ns);
    @(posedge core_clk);
    #(1.0 + real'($urandom_range(0, 4000)) / 1000.0 + (($urandom_range(0, 1) == 1) ? period / 2.0 : 0.0));
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    core_reset_release_cycle = cycle;
    core_reset_release_ns = $realtime;
    reset_register_model();
    probe_data_from = FAR;
    wait_until_time(core_reset_release_ns + 3.0 * period);
  endtask

  // core resets in mid-traffic in three settings, then lane resets in offset binary
  task automatic run_dac_resets();
    logic [1:0] settings [3];
    int         launch;
    int         lane;
    probe_start();
    probe_random = 1'b1;
    settings = '{2'b01, 2'b11, 2'b00};
    foreach (settings[round]) begin
      progress($sformatf("core reset in mid-traffic in %s", setting_name(settings[round])));
      probe_control(probe_control_word(settings[round][1], settings[round][0]));
      if (settings[round][0]) begin
        launch = cycle + 8;
        probe_words[launch] = probe_pair(8188, 0);
        wait_until_cycle(launch + LATENCY + 2);
        reg_expect(ADDR_STATUS, 32'h1 << STATUS_DAC_CLIP, 32'h1 << STATUS_DAC_CLIP, "dac_clip before a core reset");
      end
      wait_cycles($urandom_range(LATENCY, 80));

      // the bus is checked at 0x2000 in each sample through the reset and until CONTROL is written
      probe_core_reset(50.0 + real'($urandom_range(0, 60000)) / 1000.0);
      reg_expect(ADDR_ID, BLOCK_ID, '1, "ID after a core reset");
      reg_expect(ADDR_CONTROL, 32'h0000_2000, '1, "CONTROL after a core reset");
      reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after a core reset");
      wait_cycles(300);
      reg_write_word(ADDR_GAIN_FIXED, PROBE_GAIN);
      probe_control(probe_control_word(1'b1, 1'b0));
      probe_lanes_released("lanes after a core reset");
    end
    probe_control(probe_control_word(1'b0, 1'b1));
    wait_cycles(2 * LATENCY);
    probe_random = 1'b0;
    wait_cycles(LATENCY + 4);
    probe_finish(1500);

    // tagged lanes in offset binary, read through the bench's format model
    progress("lane resets in mid-traffic in offset binary");
    reg_write_word(ADDR_GAIN_FIXED, 64);
    reg_write_word(ADDR_CONTROL, unity_control(4'hF) | (32'h1 << CONTROL_OFFSET));
    for (int lane = 0; lane < 4; lane++) tag_enabled[lane] = 1'b1;
    source_mode = SOURCE_TAG;
    tag_since = cycle;
    tag_words = 0;
    dac_mode = DAC_TAG;
    wait_lanes_active(4'hF, 200, "tagged lanes in offset binary");
    lane = $urandom_range(0, 3);
    latency_lane_reset(4'(1 << lane));
    latency_lane_reset(4'(1 << ((lane + $urandom_range(1, 3)) % 4)));
    check_status_clean(4'hF, "lane resets in offset binary");
    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after lane resets");
    reg_expect_model(ADDR_CONTROL, "CONTROL after lane resets");
    dac_mode = DAC_OFF;
    if (tag_words < 1000) fail($sformatf("only %0d lane words were measured", tag_words));
  endtask

  // ---------------------------------------------------------------------------
  // main

  // Defaults are set here and not in the main process. The simulator carries a constant assigned
  // in a process past waits that lie only inside if branches, so a counter zeroed in the main
  // process would read as zero at the end of the run.
  initial begin : defaults
    settings_ready = 1'b0;
    error_count = 0;
    latency_count = 0;
    latency_worst = 0;
    latency_best = FAR;
    port_latency_worst = 0;
    port_latency_best = FAR;
    samples_expected = 0;
    samples_delivered = 0;
    throughput_measured = 1'b0;
    case_mismatches = 0;
    case_start = NONE;
    case_count = 0;
    case_position = 0;
    dac_mode = DAC_OFF;
    dac_zero_from = FAR;
    dac_zero_to = FAR;
    format_offset = 1'b1;
    format_enable = 1'b0;
    format_old_offset = 1'b1;
    format_old_enable = 1'b0;
    format_pending = 1'b0;
    format_from = FAR;
    format_to = FAR;
    source_mode = SOURCE_RANDOM;
    turns_on = 1'b0;
    turn_length = 100;
    turn_position = 0;
    turns_launched = 0;
    last_turn_launch = 0;
    rev_skip = 0;
    stray_marker_permille = 0;
    prbs_flip_every = 1'b0;
    sample_range = 2047;
    samples_quiet = 1'b0;
    samples_same = 1'b0;
    samples_alternate = 1'b0;
    sample_level = 0;
    turn_ranges_on = 1'b0;
    turn_range_base = 0;
    pattern_start = FAR;
    pattern_pairs = 0;
    tag_since = FAR;
    tag_words = 0;
    host_delay_ns = 6;
    request_serial = 0;
    request_done = 0;
    request_taken = 0;
    last_ack_cycle = 0;
    ack_timeouts = 0;
    access_count = 0;
    port_checks = 1'b0;
    core_reset_release_ns = 0.0;
    rdata_changed_ns = 0.0;
    request_edges = 0;
    request_disturbed = 1'b1;
    model_taps_pending = 1'b0;
    model_taps_has_middle = 1'b0;
    model_gain_pending = 1'b0;
    model_schedule = 1'b0;
    schedule_exact = 1'b0;
    model_words = 0;
    model_turn_zero = 0;
    gain_writes.delete();
    for (int lane = 0; lane < 4; lane++) begin
      lane_offset_ps[lane] = 0;
      lane_target_ps[lane] = 0;
      lane_rate_ps[lane] = 0;
      lane_dwell[lane] = 0;
      lane_wander[lane] = 1'b0;
      lane_stopped[lane] = 1'b0;
      lane_extra_edges[lane] = 0;
      marked_invalid[lane] = 0;
      valid_low_permille[lane] = 0;
      prbs_history[lane] = 15'h1;
      prbs_flip_next[lane] = 0;
      prbs_flip_count[lane] = 0;
      prbs_flipped_words[lane] = 0;
      tag_enabled[lane] = 1'b0;
      lane_data[lane] = 24'($urandom);
      for (int slot = 0; slot < HISTORY; slot++) begin
        launch_data[lane][slot] = '0;
        launch_valid[lane][slot] = 1'b0;
        launch_marker[lane][slot] = 1'b0;
        port_delay[lane][slot] = 0;
      end
    end
    for (int slot = 0; slot < HISTORY; slot++) begin
      launch_rev[slot] = 1'b0;
      launch_turn[slot] = 1'b0;
      launch_turn_number[slot] = 0;
      dac_history[slot] = '0;
    end
    for (int index = 0; index < 512; index++) begin
      coef_image[index] = '0;
    end
    for (int index = 0; index < 1024; index++) begin
      gain_image[index] = '0;
      gain_before_writes[index] = '0;
    end
    tag_reset_state();
    reset_register_model();
    lanes_in_step = 1'b0;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'($urandom);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    lane_valid = 4'($urandom);
    lane_marker = 4'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

  end

  function automatic real run_budget_ns(string name);
    case (name)
      "workload", "notch_half_sample", "trims": return 400_000.0;
      "notch_max_k", "notch_delay_history", "eq_lms", "gain_tracker", "notch_delay_random": return 800_000.0;
      "resets":   return 2_000_000.0;
      "prbs":     return 1_500_000.0;
      "dac_format", "dac_clip", "dac_resets": return 400_000.0;
      default:    return 600_000.0;
    endcase
  endfunction

  task automatic run_named(string name);
    case (name)
      "workload":   run_case("workload", 1'b1);
      "latency":    run_latency();
      "resets":     run_resets();
      "regs":       run_regs();
      "prbs":       run_prbs();
      "lane_valid": run_lane_valid();
      "capture":    run_capture();
      "notch_max_k": begin
        run_case(name, 1'b0);
        run_notch_path(1'b0);
      end
      "notch_delay_history": begin
        run_case("notch_max_k", 1'b0);
        run_notch_path(1'b1);
      end
      "notch_delay_random": begin
        run_case("notch_half_sample", 1'b0);
        run_notch_random();
      end
      "eq_lms": begin
        run_case(name, 1'b0);
        run_lms();
        lms_active_loads();
      end
      "gain_tracker": begin
        run_case(name, 1'b0);
        run_tracker();
      end
      "notch_half_sample", "trims": run_case(name, 1'b0);
      "dac_format": run_dac_format();
      "dac_clip":   run_dac_clip();
      "dac_resets": run_dac_resets();
      default:      fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // +then=NAME makes a second run after the first in the same simulation, which keeps the
  // number of sign-off runs within its limit
  initial begin : main
    string then_name;
    if (!$value$plusargs("period_ns=%f", period)) period = 12.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if (test_name == "capture") period = 40.0;
    period_ps = int'(period * 1000.0);
    watchdog_ns = run_budget_ns(test_name);
    if (then_name != "") watchdog_ns += run_budget_ns(then_name);
    $display("run %s%s, core_clk period %0.3f ns", test_name, then_name != "" ? {" then ", then_name} : "", period);
    #1;
    settings_ready = 1'b1;

    // one call site, so that the simulator builds the runs once
    for (int index = 0; index < ((then_name != "") ? 2 : 1); index++) begin
      if (index == 1) progress($sformatf("run %s", then_name));
      run_named((index == 0) ? test_name : then_name);
    end

    if (ack_timeouts > 0) fail($sformatf("%0d register transfers got no acknowledge", ack_timeouts));
    $display("%0d register transfers, %0d core cycles", access_count, cycle);
    finish_run();
  end

endmodule
