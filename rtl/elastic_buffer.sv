// Eight-entry elastic buffer from one lane clock to core_clk, started from the turn
// start so that its latency never depends on the lane phase. After a rev_pulse the
// core arms the lane, the lane answers and puts its next marked pair into entry 0, and
// at the next turn start the core reads entry 0 at E0 + 7 and one entry a cycle after.
// Every later turn start must find the marker in the entry read at E0 + 7, or the lane
// is dropped and armed again.
module elastic_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic [23:0] word_pair,
  input  logic        word_valid,
  input  logic        word_marker,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        rev_pulse,
  output logic [23:0] line_pair,
  output logic        released,
  output logic        slip_event,
  output logic        fifo_error_event
);

  import aldan_pkg::*;

  function automatic logic [3:0] pointer_from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossings
  logic       arm;
  logic       arm_lane;
  logic       ack;
  logic       ack_core;
  logic [3:0] write_gray;
  logic [3:0] write_gray_core;
  logic [3:0] read_gray;
  logic [3:0] read_gray_lane;
  logic       overflow_toggle;
  logic       overflow_toggle_core;
  logic       range_toggle;
  logic       range_toggle_lane;

  sync_cell u_arm_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (arm),
    .q     (arm_lane)
  );

  sync_cell u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ack),
    .q     (ack_core)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_pointer_sync
    sync_cell u_write_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );

    sync_cell u_read_sync (
      .clk   (lane_clk),
      .rst_n (lane_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_lane[i])
    );
  end

  sync_cell u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  sync_cell u_range_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (range_toggle),
    .q     (range_toggle_lane)
  );

  // lane side: entry contents
  logic [7:0][24:0] entry;
  logic [3:0]  write_pointer;
  logic [3:0]  next_write_pointer;
  logic        running;
  logic [23:0] stored_pair;
  logic        stored_marker;

  assign stored_pair = word_valid ? word_pair : '0;
  assign stored_marker = word_valid & word_marker;
  assign next_write_pointer = write_pointer + 4'd1;

  // Each entry has a clock gate, opened only in the cycle that writes it.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (arm_lane && write_pointer[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= {stored_marker, stored_pair};
    end
  end

  // lane side: handshake and write pointer
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      ack <= 1'b0;
      running <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      ack <= arm_lane;
      if (!arm_lane) begin
        running <= 1'b0;
        write_pointer <= '0;
        write_gray <= '0;
      end else if (running || stored_marker) begin
        running <= 1'b1;
        write_pointer <= next_write_pointer;
        write_gray <= next_write_pointer ^ (next_write_pointer >> 1);
      end
    end
  end

  // lane side: fill level
  // The pointer difference wraps, so a count that stays out of range passes 11 again
  // every 16 entries. We keep the side on which it left the range until it comes back
  // the same way, or until a turn start finds the lane aligned with the core's count
  // in range (range_toggle), which ends a departure that came back through the wrap.
  // The toggle flips only for a departure that is not already held.
  logic [3:0] unread_lane;
  logic       overflow_seen;
  logic       overflow_seen_q;
  logic       unread_high_q;
  logic       leave_upward;
  logic       leave_downward;
  logic       return_downward;
  logic       return_upward;
  logic       write_ahead;
  logic       read_ahead;
  logic       range_toggle_seen;
  logic       range_found;
  logic       write_held;
  logic       read_held;

  assign unread_lane = write_pointer - pointer_from_gray(read_gray_lane);
  assign overflow_seen = running && (unread_lane > 4'd10);

  assign leave_upward = overflow_seen && !overflow_seen_q && unread_high_q;
  assign leave_downward = overflow_seen && !overflow_seen_q && !unread_high_q;
  assign return_downward = !overflow_seen && overflow_seen_q && unread_lane[3];
  assign return_upward = !overflow_seen && overflow_seen_q && !unread_lane[3];
  assign range_found = range_toggle_lane != range_toggle_seen;
  assign write_held = write_ahead && !range_found;
  assign read_held = read_ahead && !range_found;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      overflow_seen_q <= 1'b0;
      unread_high_q <= 1'b0;
      write_ahead <= 1'b0;
      read_ahead <= 1'b0;
      overflow_toggle <= 1'b0;
      range_toggle_seen <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_seen;
      unread_high_q <= unread_lane[3];
      range_toggle_seen <= range_toggle_lane;
      if ((leave_upward && !write_held) || (leave_downward && !read_held)) begin
        overflow_toggle <= !overflow_toggle;
      end

      if (!running || return_downward) begin
        write_ahead <= 1'b0;
      end else if (leave_upward) begin
        write_ahead <= 1'b1;
      end else if (range_found) begin
        write_ahead <= 1'b0;
      end

      if (!running || return_upward) begin
        read_ahead <= 1'b0;
      end else if (leave_downward) begin
        read_ahead <= 1'b1;
      end else if (range_found) begin
        read_ahead <= 1'b0;
      end
    end
  end

  // core side: turn-start slots
  // The read register takes the turn-start pair three cycles before the lane's pair
  // register, which holds it while turn_pipe[TURN_AT_COMBINER] is high (E0 + 7).
  localparam int START_SLOT = TURN_AT_COMBINER - 4;
  localparam int CHECK_SLOT = START_SLOT + 1;

  logic [CHECK_SLOT:1] turn_delay;
  logic                start_slot;
  logic                check_slot;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      turn_delay <= '0;
    end else if (core_clear) begin
      turn_delay <= '0;
    end else begin
      turn_delay <= {turn_delay[CHECK_SLOT-1:1], rev_pulse};
    end
  end

  assign start_slot = turn_delay[START_SLOT];
  assign check_slot = turn_delay[CHECK_SLOT];

  // core side: read control
  logic        reading;
  logic [3:0]  read_pointer;
  logic [3:0]  next_read_pointer;
  logic [23:0] read_pair;
  logic        read_marker;
  logic [3:0]  read_gap;
  logic        underflow_seen;
  logic        read_start;
  logic        read_enable;
  logic        turn_check;
  logic        aligned;
  logic        release_abort;
  logic        slip;
  logic        read_stop;

  assign read_gap = pointer_from_gray(write_gray_core) - read_pointer;
  assign underflow_seen = read_gap >= 4'd8;
  assign next_read_pointer = read_pointer + 4'd1;

  assign read_start = start_slot && arm && !reading;
  assign read_enable = (reading || read_start) && ack_core;

  // The first read is only a trial: the lane is released one cycle later if entry 0
  // held the marker, and otherwise dropped without a slip event. The trial also needs
  // the write pointer past entry 0, so that a marker left there by an earlier alignment
  // cannot release the lane.
  assign turn_check = check_slot && reading;
  assign aligned = read_marker && !underflow_seen;
  assign release_abort = turn_check && !released && !aligned;
  assign slip = turn_check && released && !read_marker;
  assign read_stop = release_abort || slip;

  // We arm from the check slot until the next turn start, once the acknowledgement of
  // an earlier alignment has dropped. The lane then sees the arm only after this
  // turn's marker has passed its write side.
  logic arm_window;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_window <= 1'b0;
    end else if (core_clear || rev_pulse) begin
      arm_window <= 1'b0;
    end else if (check_slot) begin
      arm_window <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm <= 1'b0;
      reading <= 1'b0;
      released <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else if (core_clear || read_stop) begin
      arm <= 1'b0;
      reading <= 1'b0;
      released <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      if ((check_slot || arm_window) && !arm && !ack_core && !reading) begin
        arm <= 1'b1;
      end
      if (read_enable) begin
        reading <= 1'b1;
        read_pointer <= next_read_pointer;
        read_gray <= next_read_pointer ^ (next_read_pointer >> 1);
      end
      if (turn_check && aligned) begin
        released <= 1'b1;
      end
    end
  end

  // core side: read register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_marker <= 1'b0;
      read_pair <= '0;
    end else if (read_enable) begin
      {read_marker, read_pair} <= entry[read_pointer[2:0]];
    end else begin
      read_marker <= 1'b0;
      read_pair <= '0;
    end
  end

  assign line_pair = (released || (turn_check && aligned)) ? read_pair : '0;

  // core side: events
  // An underflow starts when the difference steps from 0 to 15 and ends when the
  // write pointer passes the read pointer again (15 to 0), or at a turn start that
  // finds the lane aligned with the difference in range. With the write side stopped
  // the difference runs on through 7 and back to 15, and these laps start nothing.
  logic overflow_toggle_seen;
  logic underflow_seen_q;
  logic read_passed;
  logic write_passed;
  logic underflow;
  logic fifo_error_found;
  logic range_check;

  // A released lane whose marker is found with the difference in range
  assign range_check = turn_check && released && aligned;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_toggle <= 1'b0;
    end else if (range_check) begin
      range_toggle <= !range_toggle;
    end
  end

  assign read_passed = !underflow_seen_q && read_gap[3:2] == 2'b11;
  assign write_passed = underflow_seen_q && read_gap[3:2] == 2'b00;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_toggle_seen <= 1'b0;
      underflow_seen_q <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_core;
      underflow_seen_q <= underflow_seen;
    end
  end

  // A lane reset clears the write side at once, and its pointer and toggle reach
  // fifo_error_found through synchronizers no longer than the one of core_clear. The
  // extra register lets core_clear arrive before such a change can leave as an event.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      underflow <= 1'b0;
      fifo_error_found <= 1'b0;
      slip_event <= 1'b0;
      fifo_error_event <= 1'b0;
    end else if (core_clear) begin
      underflow <= 1'b0;
      fifo_error_found <= 1'b0;
      slip_event <= 1'b0;
      fifo_error_event <= 1'b0;
    end else begin
      if (!reading || write_passed || range_check) begin
        underflow <= 1'b0;
      end else if (read_passed) begin
        underflow <= 1'b1;
      end
      fifo_error_found <= released && ((read_passed && !underflow) || (overflow_toggle_core != overflow_toggle_seen));
      slip_event <= slip;
      fifo_error_event <= fifo_error_found;
    end
  end

endmodule
