// One-turn recursive notch. The forward path is y = x - vi, and the line state v is
// written to u_line on every cycle. The interpolator reads the line ahead into an
// eight-word cache indexed by address, so that vi is ready when its pair arrives,
// and the delay taken at rev_pulse switches stage by stage from the turn-start pair.
// A turn start that the read lead cannot cover, or one with the notch not active,
// restarts the read and zeroes vi for the first eight pairs of the turn.
module notch_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [27:0] x_pair,
  input  logic        rev_pulse,
  input  logic        turn_in,
  input  logic        enable,
  input  logic [15:0] delay_target,
  input  logic [15:0] k,
  output logic [31:0] y_pair,
  output logic        filled,
  output logic [15:0] delay_applied,
  output logic [2:0]  lead_applied,
  output logic        restarted
);

  localparam logic [15:0] DELAY_RESET = 16'hFA00;
  localparam logic [9:0]  WHOLE_RESET = DELAY_RESET[15:6];
  localparam logic [8:0]  READ_AHEAD = 9'd5;
  localparam logic [3:0]  RESTART_PAIRS = 4'd8;

  // The pair on x in cycle p is written to the line in cycle p + 3 and its reads leave
  // in cycle p - 6, so its newest word lies ceil(N/2) - 10 words behind the write
  // address at that read. In the window stage (cycle p - 3) its oldest sample sits at
  // 2 * write_address + 10 - N in the cache. With the read five words ahead, the read
  // stays behind the write for N of 31 and more.
  localparam logic [8:0]  READ_LAG_OFFSET = 9'd10;
  localparam logic [3:0]  WINDOW_OFFSET = 4'd10;

  localparam logic [8:0]  READ_LAG_RESET = WHOLE_RESET[9:1] + 9'(WHOLE_RESET[0]) - READ_LAG_OFFSET;

  // delay for the coming turn
  logic [15:0] delay_next;
  logic [9:1]  turn_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_next <= DELAY_RESET;
      turn_ahead <= '0;
    end else begin
      turn_ahead <= {turn_ahead[8:1], rev_pulse};
      if (rev_pulse) begin
        delay_next <= delay_target;
      end
    end
  end

  logic [9:0] whole_next;
  logic [8:0] read_lag_next;

  assign whole_next = delay_next[15:6];
  assign read_lag_next = whole_next[9:1] + 9'(whole_next[0]) - READ_LAG_OFFSET;

  // per-stage delay settings
  logic [8:0]  read_lag;
  logic [3:0]  window_whole;
  logic [10:0] outer_taps_next [2];
  logic [14:0] inner_taps_next [2];
  logic [10:0] outer_taps [2];
  logic [14:0] inner_taps [2];

  notch_taps u_taps (
    .clk        (clk),
    .fraction   (delay_next[5:0]),
    .outer_taps (outer_taps_next),
    .inner_taps (inner_taps_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lag <= READ_LAG_RESET;
      window_whole <= WHOLE_RESET[3:0];
      outer_taps[0] <= '0;
      outer_taps[1] <= '0;
      inner_taps[0] <= 15'd16384;
      inner_taps[1] <= '0;
    end else begin
      if (turn_ahead[3]) begin
        read_lag <= read_lag_next;
      end
      if (turn_ahead[7]) begin
        window_whole <= whole_next[3:0];
      end
      if (turn_ahead[8]) begin
        outer_taps <= outer_taps_next;
        inner_taps <= inner_taps_next;
      end
    end
  end

  // line addresses
  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [8:0] newest_next;
  logic [8:0] read_step;
  logic [8:0] read_lead;
  logic       read_restart;

  assign newest_next = write_address + 9'd1 - read_lag;
  assign read_step = read_address + 9'd1;
  assign read_lead = read_step - newest_next;

  // The turn-start pair, on x in cycle p, takes enable and filled into its vi in
  // cycle p - 1, but a restart has to begin with the read of cycle p - 5 so that the
  // zeroed pairs cover every word it skips. We therefore take enable in cycle p - 6,
  // where a change within 4 pairs of the turn start may be seen either way, and
  // filled as it will be five cycles later.
  logic active_ahead;
  logic turn_active;
  logic turn_restart;

  assign active_ahead = enable && (filled || write_address >= 9'd507);
  assign read_restart = read_lead > READ_AHEAD || (turn_ahead[5] && !active_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_active <= 1'b0;
      turn_restart <= 1'b0;
    end else begin
      if (turn_ahead[4]) begin
        turn_restart <= read_lead > READ_AHEAD + 9'd1;
      end
      if (turn_ahead[5]) begin
        turn_active <= active_ahead;
        if (!active_ahead) begin
          turn_restart <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '1;
      filled <= 1'b0;
    end else begin
      write_address <= write_address + 9'd1;
      if (write_address == 9'd511) begin
        filled <= 1'b1;
      end
      // The read leads the newest word needed by L = 0 to 5 words and moves one
      // word a cycle, so a turn start that moves the newest word by c' - c words
      // leaves a lead of L + c' - c. The read carries on from -L to 5 - L. At 6 - L
      // it reads the last word again, which keeps the oldest word of the turn-start
      // pair in the slot that the next word would have taken. A larger move, or a
      // turn start with the notch not active, restarts the read at a lead of 5.
      if (read_restart) begin
        read_address <= newest_next + READ_AHEAD;
      end else begin
        read_address <= read_step;
      end
    end
  end

  // delay line
  logic [31:0] line_word;
  logic [31:0] state_word;

  sram_512x32 u_line (
    .write_clk     (clk),
    .read_clk      (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (state_word),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (line_word)
  );

  // read register and cache
  logic      [31:0] read_word;
  logic      [2:0]  read_slot_d1;
  logic      [2:0]  read_slot_d2;
  logic [7:0][31:0] cache;

  always_ff @(posedge clk) begin
    read_word <= line_word;
    read_slot_d1 <= read_address[2:0];
    read_slot_d2 <= read_slot_d1;
  end

  // Each cache word has a clock gate, opened only in the cycle that loads it.
  for (genvar i = 0; i < 8; i++) begin : g_cache
    logic cache_clk;

    clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (read_slot_d2 == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (cache_clk)
    );

    always_ff @(posedge cache_clk) begin
      cache[i] <= read_word;
    end
  end

  // Window of five samples, oldest first. v stays within the 15 bits that sat_15
  // leaves, so the top bit of each field is dropped.
  logic [15:0][15:0] cache_samples;
  logic       [3:0]  window_first;
  logic signed [14:0] window [5];

  assign cache_samples = cache;
  assign window_first = {write_address[2:0], 1'b0} + WINDOW_OFFSET - window_whole;

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 5; sample++) begin
      window[sample] <= cache_samples[window_first + 4'(sample)][14:0];
    end
  end

  // Products, split on the sample bytes to give two multiply stages. Outer tap 0
  // (h_-1) takes the newest sample of each half and outer tap 1 (h_2) the oldest.
  logic        [22:0] inner_low [2][2];
  logic signed [21:0] inner_high [2][2];
  logic        [18:0] outer_low [2][2];
  logic signed [17:0] outer_high [2][2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int tap = 0; tap < 2; tap++) begin
        inner_low[half][tap] <= inner_taps[tap] * window[half + 2 - tap][7:0];
        inner_high[half][tap] <= signed'({1'b0, inner_taps[tap]}) * signed'(window[half + 2 - tap][14:8]);
        outer_low[half][tap] <= outer_taps[tap] * window[half + 3 - 3 * tap][7:0];
        outer_high[half][tap] <= signed'({1'b0, outer_taps[tap]}) * signed'(window[half + 3 - 3 * tap][14:8]);
      end
    end
  end

  // tap sums with round_14
  logic signed [29:0] interpolated [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      interpolated[half] = 30'sd8192;
      for (int tap = 0; tap < 2; tap++) begin
        interpolated[half] += (30'(inner_high[half][tap]) <<< 8) + 30'(inner_low[half][tap]);
        interpolated[half] -= (30'(outer_high[half][tap]) <<< 8) + 30'(outer_low[half][tap]);
      end
    end
  end

  // The words that a restart skips are missing from the cache for up to the first
  // eight pairs of the turn, so vi is zeroed for all eight.
  logic [3:0] zero_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_pairs <= '0;
    end else if (turn_ahead[9] && turn_restart) begin
      zero_pairs <= RESTART_PAIRS;
    end else if (zero_pairs != '0) begin
      zero_pairs <= zero_pairs - 4'd1;
    end
  end

  // applied delay and lead as the turn-start pair leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_applied <= DELAY_RESET;
      lead_applied <= READ_AHEAD[2:0];
    end else if (turn_in) begin
      delay_applied <= delay_next;
      lead_applied <= read_lead[2:0];
    end
  end

  assign restarted = turn_in && turn_restart && turn_active;

  // vi, zero until the line is filled and after a restart
  logic signed [15:0] vi [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vi[0] <= 16'sd0;
      vi[1] <= 16'sd0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (enable && filled && zero_pairs == '0) begin
          vi[half] <= interpolated[half][29:14];
        end else begin
          vi[half] <= 16'sd0;
        end
      end
    end
  end

  // forward path
  logic signed [15:0] x_sample [2];
  logic signed [15:0] y_sample [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      x_sample[half] = 16'(signed'(x_pair[14 * half +: 14]));
      y_sample[half] = y_pair[16 * half +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_pair <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        y_pair[16 * half +: 16] <= x_sample[half] - vi[half];
      end
    end
  end

  // The state is formed as v = sat_15(round_16(65536 x - K y)). Since x = y + vi
  // exactly, this equals sat_15(vi + round_16((65536 - K) y)) without a copy of vi.
  logic signed [13:0] x_d1 [2];
  logic signed [13:0] x_d2 [2];
  logic signed [24:0] feedback_low [2];
  logic signed [24:0] feedback_high [2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      x_d1[half] <= x_pair[14 * half +: 14];
      x_d2[half] <= x_d1[half];
      feedback_low[half] <= y_sample[half] * signed'({1'b0, k[7:0]});
      feedback_high[half] <= y_sample[half] * signed'({1'b0, k[15:8]});
    end
  end

  logic signed [32:0] feedback_sum [2];
  logic signed [16:0] feedback_rounded [2];
  logic signed [15:0] state [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      feedback_sum[half] = (33'(x_d2[half]) <<< 16) + 33'sd32768 - (33'(feedback_high[half]) <<< 8) - 33'(feedback_low[half]);
      feedback_rounded[half] = feedback_sum[half][32:16];
      if (feedback_rounded[half] > 17'sd16383) begin
        state[half] = 16'sd16383;
      end else if (feedback_rounded[half] < -17'sd16384) begin
        state[half] = -16'sd16384;
      end else begin
        state[half] = feedback_rounded[half][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    state_word <= {state[1], state[0]};
  end

endmodule
