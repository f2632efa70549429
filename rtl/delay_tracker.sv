// Extremum seeking on the notch delay. Each cycle of 2W + 3 turns applies offset + step,
// sums |y| over turns 1..W, applies offset - step, sums over turns W+2..2W+1, and then
// moves the offset towards the smaller sum. Turns are counted at rev_pulse, where the
// notch takes delay_target, and measured from turn_out, when the same turn reaches y.
module delay_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rev_pulse,
  input  logic        turn_out,
  input  logic [31:0] y_pair,
  input  logic        enable,
  input  logic [2:0]  window,
  input  logic [3:0]  step,
  input  logic [7:0]  limit,
  input  logic [15:0] delay_written,
  output logic [15:0] delay_target,
  output logic [15:0] offset
);

  localparam logic [39:0] SUM_MAX = '1;

  // cycle length
  logic [8:0] turns_per_side;
  logic [8:0] last_turn;

  assign turns_per_side = 9'd1 << window;
  assign last_turn = 2 * turns_per_side + 9'd2;

  // turns as they start at the notch
  logic [8:0] next_turn;
  logic [8:0] started_turn;
  logic       started_valid;

  // The step, the move and delay_target come from registers loaded in the cycle
  // before rev_pulse, so the count takes enable and the window from that cycle too.
  // Otherwise a change on the edge that registers rev_sync could count turn 0
  // without its step.
  logic tracking;
  logic wrapping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      wrapping <= 1'b0;
    end else begin
      tracking <= enable;
      wrapping <= next_turn >= last_turn;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_turn <= '0;
      started_turn <= '0;
      started_valid <= 1'b0;
    end else if (rev_pulse && tracking) begin
      started_turn <= next_turn;
      started_valid <= 1'b1;
      if (wrapping) begin
        next_turn <= '0;
      end else begin
        next_turn <= next_turn + 9'd1;
      end
    end else if (!enable) begin
      next_turn <= '0;
      started_valid <= 1'b0;
    end
  end

  // turns as they leave the notch
  logic [8:0] measured_turn;
  logic       measured_valid;
  logic [8:0] current_turn;
  logic       current_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_turn <= '0;
      measured_valid <= 1'b0;
    end else if (!enable) begin
      measured_valid <= 1'b0;
    end else if (turn_out) begin
      measured_turn <= started_turn;
      measured_valid <= started_valid;
    end
  end

  assign current_turn = turn_out ? started_turn : measured_turn;
  assign current_valid = enable && (turn_out ? started_valid : measured_valid);

  // residual of each pair
  logic signed [15:0] y_sample [2];
  logic        [15:0] magnitude [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      y_sample[half] = y_pair[16 * half +: 16];
      if (y_sample[half] < 0) begin
        magnitude[half] = 16'(-y_sample[half]);
      end else begin
        magnitude[half] = 16'(y_sample[half]);
      end
    end
  end

  logic [16:0] pair_magnitude;
  logic        into_a;
  logic        into_b;
  logic        restart;
  logic        decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_magnitude <= '0;
      into_a <= 1'b0;
      into_b <= 1'b0;
      restart <= 1'b0;
      decide <= 1'b0;
    end else begin
      pair_magnitude <= 17'(magnitude[0]) + 17'(magnitude[1]);
      into_a <= current_valid && current_turn >= 9'd1 && current_turn <= turns_per_side;
      into_b <= current_valid && current_turn >= turns_per_side + 9'd2 && current_turn < last_turn;
      restart <= current_valid && turn_out && current_turn == 9'd0;
      decide <= current_valid && turn_out && current_turn == last_turn;
    end
  end

  // sums over the two sides
  logic [40:0] sum_a_next;
  logic [40:0] sum_b_next;
  logic [39:0] sum_a;
  logic [39:0] sum_b;

  assign sum_a_next = 41'(sum_a) + 41'(pair_magnitude);
  assign sum_b_next = 41'(sum_b) + 41'(pair_magnitude);

  // Each sum has a clock gate, open while it adds or restarts. The gates are also
  // open during reset, so that a simulation that starts with rst_n low still loads
  // the reset value.
  logic sum_a_clk;
  logic sum_b_clk;

  clock_gate u_sum_a_gate (
    .clk         (clk),
    .enable      (restart | into_a | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_a_clk)
  );

  clock_gate u_sum_b_gate (
    .clk         (clk),
    .enable      (restart | into_b | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_b_clk)
  );

  always_ff @(posedge sum_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
    end else if (restart) begin
      sum_a <= '0;
    end else begin
      sum_a <= sum_a_next[40] ? SUM_MAX : sum_a_next[39:0];
    end
  end

  always_ff @(posedge sum_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_b <= '0;
    end else if (restart) begin
      sum_b <= '0;
    end else begin
      sum_b <= sum_b_next[40] ? SUM_MAX : sum_b_next[39:0];
    end
  end

  // The decision waits a cycle for the last pair of turn 2W+1 to reach sum_b.
  logic decide_d1;
  logic a_lower;
  logic b_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_d1 <= 1'b0;
      a_lower <= 1'b0;
      b_lower <= 1'b0;
    end else begin
      decide_d1 <= decide;
      a_lower <= sum_a < sum_b;
      b_lower <= sum_b < sum_a;
    end
  end

  // The move is decided during turn 2W+2 and waits for the turn start that ends it,
  // where the limit and step in force then apply. A drop of enable before then
  // discards it.
  logic move_up;
  logic move_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_up <= 1'b0;
      move_down <= 1'b0;
    end else if (!enable || rev_pulse) begin
      move_up <= 1'b0;
      move_down <= 1'b0;
    end else if (decide_d1) begin
      move_up <= a_lower;
      move_down <= b_lower;
    end
  end

  // The offset is held to the limit in every cycle, so a smaller limit moves it at
  // once. offset_next is the offset that the coming turn start would take, moved if
  // a move waits, and delay_target uses it.
  logic signed [9:0]  offset_word;
  logic signed [9:0]  offset_held;
  logic signed [9:0]  offset_next;
  logic signed [10:0] moved;
  logic signed [10:0] upper;

  assign upper = 11'(signed'({1'b0, limit}));

  always_comb begin
    if (11'(offset_word) > upper) begin
      offset_held = 10'(upper);
    end else if (11'(offset_word) < -upper) begin
      offset_held = 10'(-upper);
    end else begin
      offset_held = offset_word;
    end
  end

  always_comb begin
    moved = 11'(offset_held);
    if (enable && move_up) begin
      moved = moved + 11'(signed'({1'b0, step}));
    end else if (enable && move_down) begin
      moved = moved - 11'(signed'({1'b0, step}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_next <= '0;
    end else if (moved > upper) begin
      offset_next <= 10'(upper);
    end else if (moved < -upper) begin
      offset_next <= 10'(-upper);
    end else begin
      offset_next <= 10'(moved);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_word <= '0;
    end else if (rev_pulse && tracking) begin
      offset_word <= offset_next;
    end else begin
      offset_word <= offset_held;
    end
  end

  assign offset = 16'(offset_word);

  // step for the turn that starts at the next rev_pulse
  logic signed [4:0] dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= '0;
    end else if (!enable) begin
      dither <= '0;
    end else if (next_turn <= turns_per_side) begin
      dither <= signed'({1'b0, step});
    end else begin
      dither <= -signed'({1'b0, step});
    end
  end

  // The request is summed without wrap-around and held to 64.0 .. 1020 + 63/64, so
  // that the line always holds the oldest sample the interpolator needs.
  localparam logic signed [17:0] DELAY_LOW = 18'sh0_1000;
  localparam logic signed [17:0] DELAY_HIGH = 18'sh0_FF3F;

  logic signed [17:0] delay_sum;

  assign delay_sum = signed'({2'b00, delay_written}) + 18'(offset_next) + 18'(dither);

  always_comb begin
    if (delay_sum < DELAY_LOW) begin
      delay_target = DELAY_LOW[15:0];
    end else if (delay_sum > DELAY_HIGH) begin
      delay_target = DELAY_HIGH[15:0];
    end else begin
      delay_target = delay_sum[15:0];
    end
  end

endmodule
