// One lane: capture on the lane clock, the elastic buffer released from the turn
// start, the PRBS-15 checker, and the trim delay line on core_clk. The line writes the
// elastic read register into u_trim on every cycle and reads back the words that the
// trim asks for. Trims of 0 and 1 take the word being written from a forwarding pair
// of registers, and the other odd trims take their older half from a register behind
// the read, which lets 511 reach a word that the line no longer holds.
module lane_unit (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        lane_clk,
  input  logic [23:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_marker,
  input  logic        rev_pulse,
  input  logic [8:0]  trim,
  input  logic        prbs_enable,
  output logic [23:0] pair,
  output logic        released,
  output logic        slip_event,
  output logic        fifo_error_event,
  output logic        prbs_locked,
  output logic [15:0] prbs_errors
);

  function automatic logic [15:0] count_from_gray(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // lane clock root
  logic lane_root_clk;

  clock_mux u_clock_mux (
    .clk0    (lane_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (lane_root_clk)
  );

  // resets
  // The lane reset reaches the core side only through u_core_clear_sync, as a
  // synchronous clear, so that the pair, the status and the events that leave the lane
  // change on core_clk edges alone. The core reset still clears them at once.
  logic reset_request_n;
  logic lane_side_rst_n;
  logic core_side_rst_n;
  logic core_clear_n;
  logic core_clear;

  assign reset_request_n = core_rst_n & lane_rst_n;

  reset_sync u_lane_reset (
    .clk       (lane_root_clk),
    .rst_in_n  (reset_request_n),
    .test_mode (test_mode),
    .rst_out_n (lane_side_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_rst_n)
  );

  // Reset by the port itself, like u_core_reset's stages, so that after a core reset
  // the clear ends on the same edge as core_side_rst_n.
  sync_cell u_core_clear_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_rst_n),
    .q     (core_clear_n)
  );

  assign core_clear = !core_clear_n;

  // capture
  logic [23:0] capture_pair;
  logic        capture_valid;
  logic        capture_marker;

  always_ff @(posedge lane_root_clk) begin
    capture_pair <= lane_data;
  end

  always_ff @(posedge lane_root_clk or negedge lane_side_rst_n) begin
    if (!lane_side_rst_n) begin
      capture_valid <= 1'b0;
      capture_marker <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
      capture_marker <= lane_marker;
    end
  end

  // elastic buffer
  logic [23:0] line_pair;

  elastic_buffer u_elastic (
    .lane_clk         (lane_root_clk),
    .lane_rst_n       (lane_side_rst_n),
    .scan_en          (scan_en),
    .word_pair        (capture_pair),
    .word_valid       (capture_valid),
    .word_marker      (capture_marker),
    .core_clk         (core_clk),
    .core_rst_n       (core_side_rst_n),
    .core_clear       (core_clear),
    .rev_pulse        (rev_pulse),
    .line_pair        (line_pair),
    .released         (released),
    .slip_event       (slip_event),
    .fifo_error_event (fifo_error_event)
  );

  // PRBS checker
  logic        prbs_enable_lane;
  logic        prbs_clock_hold;
  logic        prbs_clk;
  logic        prbs_locked_lane;
  logic [15:0] prbs_gray_lane;

  sync_cell u_prbs_enable_sync (
    .clk   (lane_root_clk),
    .rst_n (lane_side_rst_n),
    .d     (prbs_enable),
    .q     (prbs_enable_lane)
  );

  // The checker clock runs one edge past the enable, so that the edge clears the
  // lock and the count. It also runs in reset, so that a simulation that starts from
  // a random state and sees no reset edge still clears the checker.
  always_ff @(posedge lane_root_clk or negedge lane_side_rst_n) begin
    if (!lane_side_rst_n) begin
      prbs_clock_hold <= 1'b1;
    end else begin
      prbs_clock_hold <= prbs_enable_lane;
    end
  end

  clock_gate u_prbs_gate (
    .clk         (lane_root_clk),
    .enable      (prbs_enable_lane | prbs_clock_hold),
    .test_enable (scan_en),
    .gated_clk   (prbs_clk)
  );

  prbs_checker u_prbs (
    .clk        (prbs_clk),
    .rst_n      (lane_side_rst_n),
    .enable     (prbs_enable_lane),
    .word       (capture_pair),
    .word_valid (capture_valid),
    .locked     (prbs_locked_lane),
    .error_gray (prbs_gray_lane)
  );

  // PRBS status to core_clk
  logic        prbs_echo;
  logic        prbs_echo_q;
  logic        prbs_taking;
  logic [15:0] prbs_gray_sync;
  logic [15:0] prbs_gray_core;
  logic [15:0] prbs_count_core;

  sync_cell u_prbs_locked_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (prbs_locked_lane),
    .q     (prbs_locked)
  );

  sync_cell u_prbs_echo_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (prbs_enable_lane),
    .q     (prbs_echo)
  );

  // The count has a third stage (prbs_gray_core), one more than core_clear and the
  // echo, so that a change caused by a lane reset never reaches prbs_errors ahead of
  // the clear.
  for (genvar i = 0; i < 16; i++) begin : gen_prbs_count_sync
    sync_cell u_sync (
      .clk   (core_clk),
      .rst_n (core_side_rst_n),
      .d     (prbs_gray_lane[i]),
      .q     (prbs_gray_sync[i])
    );
  end

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      prbs_gray_core <= '0;
    end else begin
      prbs_gray_core <= prbs_gray_sync;
    end
  end

  assign prbs_count_core = count_from_gray(prbs_gray_core);

  // Clearing the checker moves every set bit of its Gray count at once. We stop taking
  // the count in the cycle after the enable falls here, before the lane side can see
  // it, and take it again only on the rise of the lane's own enable as u_prbs_echo_sync
  // returns it. Register writes are at least 8 cycles apart, so by then the cleared
  // count has long passed its synchronizers.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      prbs_echo_q <= 1'b0;
      prbs_taking <= 1'b0;
      prbs_errors <= '0;
    end else if (core_clear) begin
      prbs_echo_q <= 1'b0;
      prbs_taking <= 1'b0;
      prbs_errors <= '0;
    end else begin
      prbs_echo_q <= prbs_echo;
      if (!prbs_enable) begin
        prbs_taking <= 1'b0;
      end else if (prbs_echo && !prbs_echo_q) begin
        prbs_taking <= 1'b1;
      end
      prbs_errors <= prbs_taking ? prbs_count_core : '0;
    end
  end

  // trim setting
  logic [8:0] trim_setting;
  logic [7:0] read_step;
  logic       trim_short;
  logic       trim_odd;

  assign trim_short = trim_setting[8:1] == 8'd0;
  assign trim_odd = trim_setting[0];

  // The read runs max(trim / 2, 1) words behind the write, so it never meets it.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      trim_setting <= '0;
      read_step <= '0;
    end else if (core_clear) begin
      trim_setting <= '0;
      read_step <= '0;
    end else begin
      trim_setting <= trim;
      read_step <= trim_short ? 8'd0 : 8'd1 - trim_setting[8:1];
    end
  end

  // line addresses
  logic [7:0] write_address;
  logic [7:0] read_address;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      write_address <= '0;
      read_address <= 8'hFF;
    end else if (core_clear) begin
      write_address <= '0;
      read_address <= 8'hFF;
    end else begin
      write_address <= write_address + 8'd1;
      read_address <= write_address + read_step;
    end
  end

  // trim line
  logic [23:0] line_read_pair;
  logic [7:0]  unused_read_byte;

  sram_256x32 u_trim (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    ({8'b0, line_pair}),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     ({unused_read_byte, line_read_pair})
  );

  // forwarding and read registers
  logic [23:0] forward_in;
  logic [23:0] forward_out;
  logic [23:0] line_word;
  logic [23:12] line_word_previous;

  always_ff @(posedge core_clk) begin
    forward_in <= line_pair;
    forward_out <= forward_in;
    line_word <= line_read_pair;
    line_word_previous <= line_word[23:12];
  end

  // sample selection
  logic [23:0] newer_word;
  logic [23:12] older_half;
  logic [23:0] trimmed_pair;

  assign newer_word = trim_short ? forward_out : line_word;
  assign older_half = trim_short ? line_word[23:12] : line_word_previous;
  assign trimmed_pair = trim_odd ? {newer_word[11:0], older_half} : newer_word;

  // line fill
  // We hold the output two cycles past the 256th write, until the two reads behind
  // it (line_word and line_word_previous) can only return written words.
  logic       line_written;
  logic [1:0] fill_delay;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      line_written <= 1'b0;
      fill_delay <= '0;
    end else if (core_clear) begin
      line_written <= 1'b0;
      fill_delay <= '0;
    end else begin
      if (write_address == 8'hFF) begin
        line_written <= 1'b1;
      end
      fill_delay <= {fill_delay[0], line_written};
    end
  end

  // output
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      pair <= '0;
    end else if (core_clear) begin
      pair <= '0;
    end else if (fill_delay[1]) begin
      pair <= trimmed_pair;
    end else begin
      pair <= '0;
    end
  end

endmodule
