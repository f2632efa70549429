`timescale 1ns / 1ps
// Four-state reset check: no unknown on the outputs after core reset
module xcheck_tb;

  localparam real PERIOD = 12.5;
  localparam int TURN_CYCLES = 100;
  localparam int SETTLE_CYCLES = 4;
  localparam int DAC_SETTLE_CYCLES = 2 * TURN_CYCLES + 600;
  localparam int RUN_CYCLES = 3000;

  localparam logic [9:0] ADDR_ID                  = 10'h000;
  localparam logic [9:0] ADDR_CONTROL             = 10'h001;
  localparam logic [9:0] ADDR_STATUS              = 10'h002;
  localparam logic [9:0] ADDR_PRBS_ERRORS0        = 10'h00C;
  localparam logic [9:0] ADDR_NOTCH_DELAY         = 10'h010;
  localparam logic [9:0] ADDR_NOTCH_K             = 10'h011;
  localparam logic [9:0] ADDR_TRACKER_OFFSET      = 10'h013;
  localparam logic [9:0] ADDR_NOTCH_DELAY_APPLIED = 10'h014;
  localparam logic [9:0] ADDR_GAIN_STATUS         = 10'h032;
  localparam logic [9:0] ADDR_COEF_ADDRESS        = 10'h040;
  localparam logic [9:0] ADDR_COEF_DATA           = 10'h041;
  localparam logic [9:0] ADDR_GAIN_ADDRESS        = 10'h042;
  localparam logic [9:0] ADDR_GAIN_DATA           = 10'h043;

  // lanes 0 to 3 enabled, notch and DAC on
  localparam logic [31:0] CONTROL_RUN = 32'h0000_110F;

  // offset binary zero, which the DAC bus holds from reset until CONTROL is written
  localparam logic [27:0] DAC_RESET = 28'h800_2000;

  // one turn of 200 samples, k = 0.875
  localparam logic [31:0] NOTCH_DELAY_TURN = 32'd200 << 6;
  localparam logic [31:0] NOTCH_K_RUN = 32'h0000_E000;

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

  // Every input starts unknown and is driven from 2 ns on.
  real start_time = 2.0;

  // core clock and turn marks
  int  core_cycle = 0;
  real lane_phase [4];
  real receive_delay [4];
  logic [3:0] marker_due = '0;

  initial begin
    core_clk = 1'bx;
    #(start_time);
    core_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The source launches rev_sync and the marked pairs on the same edge, and each
  // receiver presents its marked pair 0 to 2 cycles later.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle % TURN_CYCLES == TURN_CYCLES - 1) begin
      #1.0 rev_sync = 1'b1;
      for (int n = 0; n < 4; n++) begin
        fork
          automatic int lane = n;
          #(receive_delay[lane]) marker_due[lane] = 1'b1;
        join_none
      end
    end else begin
      #1.0 rev_sync = 1'b0;
    end
  end

  // lanes at random phases
  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      lane_clk[n] = 1'bx;
      #(start_time);
      lane_clk[n] = 1'b0;
      #(lane_phase[n]);
      forever begin
        #(PERIOD / 2.0);
        lane_clk[n] = ~lane_clk[n];
      end
    end

    always @(posedge lane_clk[n]) begin
      #(1.0 + 0.1 * n);
      lane_data[n] = 24'($urandom);
      lane_valid[n] = 1'b1;
      lane_marker[n] = marker_due[n];
      marker_due[n] = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    scan_in = 8'($urandom);
  end

  // host port
  task automatic host_access(input logic write, input logic [9:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #(real'($urandom_range(100, 20000)) / 1000.0);
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #(real'($urandom_range(100, 20000)) / 1000.0);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #(real'($urandom_range(100, 20000)) / 1000.0);
  endtask

  // checks
  int  cycles_after_reset = -1;
  int  failures = 0;
  bit  failed [string];
  int  dac_nonzero = 0;
  logic [3:0] released_seen = '0;
  logic       filled_seen = 1'b0;
  bit         control_written = 1'b0;

  task automatic flag(input string name, input logic [63:0] value);
    failures++;
    if (!failed.exists(name)) begin
      failed[name] = 1'b1;
      $error("%s is 0x%0h at %0.3f ns, %0d cycles after reset", name, value, $realtime, cycles_after_reset);
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      cycles_after_reset <= cycles_after_reset + 1;
    end
  end

  // We skip the falling edge at the start, because it comes with the reset itself.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && $realtime > start_time) begin
      if (reg_ack !== 1'b0) flag("reg_ack in reset", 64'(reg_ack));
      if (reg_rdata !== 32'h0) flag("reg_rdata in reset", 64'(reg_rdata));
      if (dac_data !== DAC_RESET) flag("dac_data in reset", 64'(dac_data));
    end
    if (core_rst_n === 1'b1 && !control_written && dac_data !== DAC_RESET) flag("dac_data before CONTROL is written", 64'(dac_data));
    if (cycles_after_reset >= SETTLE_CYCLES) begin
      if ($isunknown(reg_ack)) flag("reg_ack", 64'(reg_ack));
      if ($isunknown(reg_rdata)) flag("reg_rdata", 64'(reg_rdata));
      if ($isunknown(scan_out)) flag("scan_out", 64'(scan_out));
    end
    if (cycles_after_reset >= DAC_SETTLE_CYCLES) begin
      if ($isunknown(dac_data)) flag("dac_data", 64'(dac_data));
      if (dac_data !== 28'h0) dac_nonzero++;
    end
  end

  // We also check the buses between the units, because the saturation in the later
  // stages turns an unknown sample into a known full-scale one.
  always @(negedge core_clk) begin
    if (cycles_after_reset >= DAC_SETTLE_CYCLES) begin
      if ($isunknown(dut.lane_pair)) flag("lane_pair", 64'(dut.lane_pair[0]));
      if ($isunknown(dut.x_pair)) flag("x_pair", 64'(dut.x_pair));
      if ($isunknown(dut.y_pair)) flag("y_pair", 64'(dut.y_pair));
      if ($isunknown(dut.z_pair)) flag("z_pair", 64'(dut.z_pair));
      if ($isunknown(dut.w_pair)) flag("w_pair", 64'(dut.w_pair));
    end
  end

  // dac_fclk follows core_clk in both halves of the cycle
  always @(core_clk) begin
    if (cycles_after_reset >= SETTLE_CYCLES) begin
      #3.0;
      if (dac_fclk !== core_clk) flag("dac_fclk", 64'(dac_fclk));
    end
  end

  initial begin
    for (int n = 0; n < 4; n++) begin
      lane_phase[n] = real'($urandom_range(0, 12499)) / 1000.0;
      receive_delay[n] = real'($urandom_range(500, 10000)) / 1000.0;
    end

    // unknown start, then 50 ns of core reset
    core_rst_n = 1'bx;
    lane_rst_n = 'x;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    rev_sync = 1'bx;
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    for (int n = 0; n < 4; n++) begin
      lane_data[n] = 'x;
      lane_valid[n] = 1'bx;
      lane_marker[n] = 1'bx;
    end
    #(start_time);
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rev_sync = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #50.0;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    $display("lane phases %0.3f %0.3f %0.3f %0.3f ns", lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);

    // set up the notch and start the lanes and the DAC
    wait (cycles_after_reset >= 10);
    host_access(1'b1, ADDR_NOTCH_DELAY, NOTCH_DELAY_TURN);
    host_access(1'b1, ADDR_NOTCH_K, NOTCH_K_RUN);
    control_written = 1'b1;
    host_access(1'b1, ADDR_CONTROL, CONTROL_RUN);

    // one word of each host memory, written and read back
    host_access(1'b1, ADDR_COEF_ADDRESS, 32'h0000_0100);
    host_access(1'b1, ADDR_COEF_DATA, 32'h1234_5678);
    host_access(1'b1, ADDR_COEF_ADDRESS, 32'h0000_0100);
    host_access(1'b0, ADDR_COEF_DATA, 32'h0);
    if (reg_rdata !== 32'h1234_5678) flag("coefficient word read back", 64'(reg_rdata));
    host_access(1'b1, ADDR_GAIN_ADDRESS, 32'h0000_0200);
    host_access(1'b1, ADDR_GAIN_DATA, 32'h0000_00A5);
    host_access(1'b1, ADDR_GAIN_ADDRESS, 32'h0000_0200);
    host_access(1'b0, ADDR_GAIN_DATA, 32'h0);
    if (reg_rdata !== 32'h0000_00A5) flag("gain word read back", 64'(reg_rdata));

    // status reads, bringing the unit outputs to reg_rdata
    while (cycles_after_reset < RUN_CYCLES) begin
      host_access(1'b0, ADDR_STATUS, 32'h0);
      released_seen = released_seen | reg_rdata[3:0];
      filled_seen = filled_seen | reg_rdata[16];
      host_access(1'b0, ADDR_ID, 32'h0);
      host_access(1'b0, ADDR_PRBS_ERRORS0 + 10'($urandom_range(0, 3)), 32'h0);
      host_access(1'b0, ADDR_TRACKER_OFFSET, 32'h0);
      host_access(1'b0, ADDR_NOTCH_DELAY_APPLIED, 32'h0);
      host_access(1'b0, ADDR_GAIN_STATUS, 32'h0);
    end

    // data path must have run
    if (released_seen !== 4'hF) flag("lanes released", 64'(released_seen));
    if (filled_seen !== 1'b1) flag("notch filled", 64'(filled_seen));
    if (dac_nonzero == 0) flag("dac_data all zero", 64'(dac_nonzero));

    $display("%0d cycles after reset, %0d nonzero DAC words, %0d failures", cycles_after_reset, dac_nonzero, failures);
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // a hung handshake or a stopped clock ends the run
  initial begin
    #(start_time + 50.0 + 2.0 * RUN_CYCLES * PERIOD);
    $fatal(1, "XCHECK FAIL: time-out at %0.3f ns, %0d cycles after reset", $realtime, cycles_after_reset);
  end

endmodule
