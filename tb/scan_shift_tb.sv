// Scan shift through the eight chains of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HISTORY = 8192;
  localparam int MARGIN = 64;
  localparam int RANDOM_HEAD = 128;

  // The bits are driven 10 ns after the rising edge and scan_out is strobed
  // 3 ns before the next one, so a chain of N rising-edge flops shows at
  // cycle i + N the bit driven in cycle i.
  localparam real HALF_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 10.0;
  localparam real STROBE_DELAY = 27.0;

  logic        core_clk;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        lane_clk0;
  logic        lane_clk1;
  logic        lane_clk2;
  logic        lane_clk3;
  logic [23:0] lane_data0 = '0;
  logic [23:0] lane_data1 = '0;
  logic [23:0] lane_data2 = '0;
  logic [23:0] lane_data3 = '0;
  logic [3:0]  lane_valid = '0;
  logic [3:0]  lane_marker = '0;
  logic [3:0]  lane_rst_n = '1;
  logic        rev_sync = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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
    .lane_clk0    (lane_clk0),
    .lane_clk1    (lane_clk1),
    .lane_clk2    (lane_clk2),
    .lane_clk3    (lane_clk3),
    .lane_data0   (lane_data0),
    .lane_data1   (lane_data1),
    .lane_data2   (lane_data2),
    .lane_data3   (lane_data3),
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

  // clocks
  initial begin
    core_clk = 1'b0;
    lane_clk0 = 1'b0;
    lane_clk1 = 1'b1;
    lane_clk2 = 1'b1;
    lane_clk3 = 1'b0;
  end

  always #(HALF_PERIOD) core_clk = ~core_clk;

  // The lane clocks run free at unrelated rates, or stand still, because the
  // clock muxes must shut them out in shift mode.
  always #(6.1) lane_clk0 = ~lane_clk0;
  always #(9.7) lane_clk1 = ~lane_clk1;
  always #(23.3) lane_clk3 = ~lane_clk3;

  // pattern source
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // chain history
  logic [HISTORY-1:0] sent [CHAINS];
  logic [HISTORY-1:0] seen [CHAINS];
  int expected_delay [CHAINS];
  int flop_count [CHAINS];
  int lockup_count [CHAINS];
  int cycles;

  initial begin
    int seed;
    int longest;
    int failures;
    logic [31:0] word;

    // chain description from the driver
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ seed;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int flops;
      int lockups;

      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), delay) ||
          !$value$plusargs($sformatf("flops%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("lockups%0d=%%d", chain), lockups)) begin
        $display("SCAN FAIL: no description of chain %0d", chain);
        $fatal(1);
      end
      expected_delay[chain] = delay;
      flop_count[chain] = flops;
      lockup_count[chain] = lockups;
      if (expected_delay[chain] > longest) begin
        longest = expected_delay[chain];
      end
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > HISTORY) begin
      $display("SCAN FAIL: %0d cycles exceed the history of %0d", cycles, HISTORY);
      $fatal(1);
    end

    // Every chain gets its own random bits, with an alternating run and a run
    // of ones and of zeros after the first RANDOM_HEAD cycles. The head is
    // random so that no wrong delay can match a regular run.
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = '0;
      seen[chain] = '0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle >= RANDOM_HEAD && cycle < RANDOM_HEAD + 64) begin
          sent[chain][cycle] = cycle[0] ^ chain[0];
        end else if (cycle >= RANDOM_HEAD + 64 && cycle < RANDOM_HEAD + 96) begin
          sent[chain][cycle] = 1'b1;
        end else if (cycle >= RANDOM_HEAD + 96 && cycle < RANDOM_HEAD + 128) begin
          sent[chain][cycle] = 1'b0;
        end else begin
          word = draw();
          sent[chain][cycle] = word[16];
        end
      end
    end

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end

      // functional inputs toggle too, since shift mode must ignore them
      word = draw();
      {lane_data0, lane_valid[0], lane_marker[0]} = word[25:0];
      word = draw();
      {lane_data1, lane_valid[1], lane_marker[1]} = word[25:0];
      word = draw();
      {lane_data2, lane_valid[2], lane_marker[2]} = word[25:0];
      word = draw();
      {lane_data3, lane_valid[3], lane_marker[3]} = word[25:0];
      reg_wdata = draw();
      word = draw();
      {rev_sync, reg_req, reg_write, reg_addr} = word[12:0];

      #(STROBE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int wrong;
      int unknown;
      int found;
      int source;
      bit match;
      logic strobe;
      string finding;

      delay = expected_delay[chain];
      wrong = 0;
      unknown = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        // a plain bit, because $isunknown on a bit of an array word is wrong in Icarus
        strobe = seen[chain][cycle];
        if ($isunknown(strobe)) begin
          unknown++;
        end
        if (strobe !== sent[chain][cycle - delay]) begin
          wrong++;
        end
      end

      // What scan_out really shows, for the report. The other chains' inputs
      // are searched too, so that a crossed connection is named.
      found = -1;
      source = chain;
      for (int offset = 0; offset < CHAINS && found < 0; offset++) begin
        source = (chain + offset) % CHAINS;
        for (int candidate = 0; candidate <= cycles - MARGIN && found < 0; candidate++) begin
          match = 1'b1;
          for (int cycle = candidate; cycle < cycles && match; cycle++) begin
            if (seen[chain][cycle] !== sent[source][cycle - candidate]) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = candidate;
          end
        end
      end

      if (found < 0) begin
        $sformat(finding, "found none");
      end else if (source != chain) begin
        $sformat(finding, "found scan_in[%0d] after %0d", source, found);
      end else begin
        $sformat(finding, "found %0d", found);
      end
      $display("chain %0d: %0d flops, %0d lock-up latches, expected length %0d, %0s, %0d bits compared, %0d wrong, %0d unknown",
               chain, flop_count[chain], lockup_count[chain], delay, finding, cycles - delay, wrong, unknown);
      if (wrong != 0 || found != delay || source != chain) begin
        failures++;
      end
    end

    $display("scan: %0d cycles shifted, %0d of %0d chains wrong", cycles, failures, CHAINS);
    if (failures != 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
