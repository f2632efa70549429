// Equalizer: an EQ_TAPS-tap FIR on two samples a cycle, 5 cycles from y_pair to
// z_pair. Each pair enters a window register, every product is formed in two
// halves of the sample, the halves are summed by pairs of taps and then in
// full, and the sum is rounded and saturated. Writing EQ_SET reads the set from
// the coefficient SRAM into a staging register and switches all tap registers
// at once, and each LMS update is written back to the active set.
module equalizer
  import aldan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] y_pair,
  input  logic        turn_in,
  input  logic        lms_enable,
  input  logic [3:0]  decimation,
  input  logic [3:0]  step,
  input  logic [3:0]  main_tap,
  input  logic [5:0]  set_index,
  input  logic        set_load,
  output logic        loading,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [8:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_done,
  output logic [31:0] coef_rdata,
  output logic [31:0] z_pair
);

  localparam int WORDS = (EQ_TAPS + 1) / 2;

  // EQ_TAPS products of at most 2^30 and the rounding constant fit in 34 bits
  // up to 7 taps and in 35 bits up to 15.
  localparam int SUM_WIDTH = (EQ_TAPS < 8) ? 34 : 35;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(8192);

  // c_0 = 1.0 in Q2.14, the other taps 0
  localparam logic [EQ_TAPS-1:0][15:0] RESET_TAPS = (16 * EQ_TAPS)'(16384);

  logic [EQ_TAPS-1:0][15:0] taps;

  // window, newest sample first
  logic [15:0] window [EQ_TAPS+1];

  always_ff @(posedge clk) begin
    window[0] <= y_pair[31:16];
    window[1] <= y_pair[15:0];
    for (int k = 2; k <= EQ_TAPS; k++) begin
      window[k] <= window[k-2];
    end
  end

  // Products of a tap with the low and high bytes of a sample, so that each
  // multiply stage holds a 16x8 array. Index 0 is the earlier output sample.
  logic signed [23:0] product_low [2][EQ_TAPS];
  logic signed [23:0] product_high [2][EQ_TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < EQ_TAPS; j++) begin
      for (int s = 0; s < 2; s++) begin
        product_low[s][j] <= 24'(signed'(taps[j])) * 24'(signed'({1'b0, window[j+1-s][7:0]}));
        product_high[s][j] <= 24'(signed'(taps[j])) * 24'(signed'(window[j+1-s][15:8]));
      end
    end
  end

  // sums of two taps
  logic signed [32:0] group_next [2][WORDS];
  logic signed [32:0] group_sum [2][WORDS];

  for (genvar g = 0; g < WORDS; g++) begin : g_group
    for (genvar s = 0; s < 2; s++) begin : g_sample
      logic signed [32:0] even_product;

      assign even_product = (33'(product_high[s][2*g]) <<< 8) + 33'(product_low[s][2*g]);

      if (2 * g + 1 < EQ_TAPS) begin : g_odd
        logic signed [32:0] odd_product;

        assign odd_product = (33'(product_high[s][2*g+1]) <<< 8) + 33'(product_low[s][2*g+1]);
        assign group_next[s][g] = even_product + odd_product;
      end else begin : g_single
        assign group_next[s][g] = even_product;
      end
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_next;
  end

  // full sum with the rounding constant of round_14
  logic signed [SUM_WIDTH-1:0] total_next [2];
  logic signed [SUM_WIDTH-1:0] total [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      total_next[s] = ROUNDING;
      for (int g = 0; g < WORDS; g++) begin
        total_next[s] = total_next[s] + SUM_WIDTH'(group_sum[s][g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    total <= total_next;
  end

  // shift by 14 and saturate to 16 bits
  logic [1:0][15:0] z_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (total[s][SUM_WIDTH-1:29] == '0 || total[s][SUM_WIDTH-1:29] == '1) begin
        z_next[s] = total[s][29:14];
      end else if (total[s][SUM_WIDTH-1]) begin
        z_next[s] = 16'h8000;
      end else begin
        z_next[s] = 16'h7FFF;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_pair <= '0;
    end else begin
      z_pair <= z_next;
    end
  end

  // turn-start pair on z_pair
  logic [4:0] turn_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_delay <= '0;
    end else begin
      turn_delay <= {turn_delay[3:0], turn_in};
    end
  end

  // Pairs multiplied while a set load is requested or running carry the old
  // taps. They are marked down the pipeline so that none of them trims the
  // new set when it leaves, up to four cycles after the switch.
  logic       load_hold;
  logic [3:0] old_taps_delay;

  assign load_hold = set_load | loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_taps_delay <= '0;
    end else begin
      old_taps_delay <= {old_taps_delay[2:0], load_hold};
    end
  end

  // LMS trim
  logic                     lms_update;
  logic [EQ_TAPS-1:0][15:0] lms_taps;

  lms_trim u_lms (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (lms_enable),
    .decimation (decimation),
    .step       (step),
    .main_tap   (main_tap),
    .hold       (load_hold),
    .old_taps   (old_taps_delay[3]),
    .turn_out   (turn_delay[4]),
    .y_pair     (y_pair),
    .z_early    (z_pair[15:0]),
    .taps       (taps),
    .update     (lms_update),
    .new_taps   (lms_taps)
  );

  // set loading
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_FILL,
    LOAD_SWITCH
  } load_state_t;

  load_state_t load_state;
  logic [2:0]  load_word;
  logic [5:0]  load_set;
  logic [5:0]  active_set;
  logic        load_again;
  logic        load_read;
  logic        load_switch;
  logic [1:0]  load_valid;
  logic        write_back_active;

  assign load_read = load_state == LOAD_READ;
  assign load_switch = load_state == LOAD_SWITCH;

  // A load may start while a write-back is running. The write-back began at
  // least a cycle earlier and both move one word a cycle, so every word is
  // written before the load reads it. An EQ_SET write after the set was taken
  // is kept in load_again and loaded from the newest set_index afterwards.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_word <= '0;
      load_set <= '0;
      active_set <= '0;
      load_again <= 1'b0;
      loading <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (set_load) begin
            loading <= 1'b1;
            load_state <= LOAD_READ;
            load_set <= set_index;
            load_word <= '0;
          end
        end
        LOAD_READ: begin
          load_word <= load_word + 3'd1;
          if (set_load) begin
            load_again <= 1'b1;
          end
          if (load_word == 3'(WORDS - 1)) begin
            load_state <= LOAD_FILL;
          end
        end
        LOAD_FILL: begin
          if (set_load) begin
            load_again <= 1'b1;
          end

          // until the last word is in read_word
          if (!load_valid[0]) begin
            load_state <= LOAD_SWITCH;
          end
        end
        LOAD_SWITCH: begin
          active_set <= load_set;
          if (load_again || set_load) begin
            load_state <= LOAD_READ;
            load_set <= set_index;
            load_word <= '0;
            load_again <= 1'b0;
          end else begin
            load_state <= LOAD_IDLE;
            loading <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[0], load_read};
    end
  end

  // coefficient SRAM
  logic        host_write;
  logic        host_read;
  logic        host_busy;
  logic [1:0]  host_read_valid;
  logic [2:0]  write_back_word;
  logic [8:0]  write_back_address;
  logic [31:0] write_back_data;
  logic [31:0] coef_word;
  logic [31:0] read_word;

  assign write_back_address = {active_set, write_back_word};

  // Each port's clock opens only in a cycle that selects the port.
  logic coef_write_enable;
  logic coef_read_enable;
  logic coef_write_clk;
  logic coef_read_clk;

  assign coef_write_enable = write_back_active | host_write;
  assign coef_read_enable = load_read | host_read;

  clock_gate u_coef_write_gate (
    .clk         (clk),
    .enable      (coef_write_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_write_clk)
  );

  clock_gate u_coef_read_gate (
    .clk         (clk),
    .enable      (coef_read_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_read_clk)
  );

  sram_512x32 u_coef (
    .write_clk     (coef_write_clk),
    .read_clk      (coef_read_clk),
    .write_enable  (coef_write_enable),
    .write_address (write_back_active ? write_back_address : coef_addr),
    .write_data    (write_back_active ? write_back_data : coef_wdata),
    .read_enable   (coef_read_enable),
    .read_address  (load_read ? {load_set, load_word} : coef_addr),
    .read_data     (coef_word)
  );

  // The macro drives its read data only until the next rising edge, so it is
  // taken into a plain register every cycle and used from there.
  always_ff @(posedge clk) begin
    read_word <= coef_word;
  end

  // Set words shift in from the top, so word 0 ends at the bottom.
  logic                   stage_clk;
  logic [WORDS-1:0][31:0] staged;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged[WORDS-1] <= read_word;
    for (int w = 0; w < WORDS - 1; w++) begin
      staged[w] <= staged[w+1];
    end
  end

  // taps, clocked only on a set switch or an LMS update
  logic                     tap_clk;
  logic [EQ_TAPS-1:0][15:0] staged_taps;

  for (genvar j = 0; j < EQ_TAPS; j++) begin : g_staged_tap
    assign staged_taps[j] = staged[j/2][16*(j%2) +: 16];
  end

  // The gate is also open during reset, so that the reset value is loaded
  // even where the simulation starts with rst_n low and sees no falling edge.
  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (load_switch | lms_update | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= RESET_TAPS;
    end else if (load_switch) begin
      taps <= staged_taps;
    end else begin
      taps <= lms_taps;
    end
  end

  // Write-back of the taps after each update, two taps a word. With an odd
  // EQ_TAPS the unused upper half of the last word is written as 0.
  logic [WORDS-1:0][31:0] tap_words;

  for (genvar w = 0; w < WORDS; w++) begin : g_tap_word
    if (2 * w + 1 < EQ_TAPS) begin : g_full
      assign tap_words[w] = {taps[2*w+1], taps[2*w]};
    end else begin : g_half
      assign tap_words[w] = {16'd0, taps[2*w]};
    end
  end

  always_comb begin
    write_back_data = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (write_back_word == 3'(w)) begin
        write_back_data = tap_words[w];
      end
    end
  end

  // A second update during a write-back starts it again with the newer taps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_active <= 1'b0;
      write_back_word <= '0;
    end else if (lms_update) begin
      write_back_active <= 1'b1;
      write_back_word <= '0;
    end else if (write_back_active) begin
      write_back_word <= write_back_word + 3'd1;
      if (write_back_word == 3'(WORDS - 1)) begin
        write_back_active <= 1'b0;
      end
    end
  end

  // Host access. Writes wait behind the write-back and the whole of a load,
  // reads behind a load. A read of the word being written back in the same
  // cycle waits one cycle and so returns the written word.
  logic host_blocked;

  assign host_blocked = set_load | loading | host_busy;
  assign host_busy = coef_done | (|host_read_valid);
  assign host_write = coef_req & coef_write & !host_blocked & !write_back_active;
  assign host_read = coef_req & !coef_write & !host_blocked & !(write_back_active & write_back_address == coef_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_valid <= '0;
      coef_done <= 1'b0;
      coef_rdata <= '0;
    end else begin
      host_read_valid <= {host_read_valid[0], host_read};
      coef_done <= host_write | host_read_valid[1];
      if (host_read_valid[1]) begin
        coef_rdata <= read_word;
      end
    end
  end

endmodule
