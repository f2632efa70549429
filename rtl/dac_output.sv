// DAC register: round, saturate and forward the core clock
module dac_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] w_pair,
  input  logic        dac_enable,
  input  logic        dac_offset_binary,
  output logic [27:0] dac_data,
  output logic        dac_clip,
  output logic        dac_fclk
);

  // round_6 then sat_14, for each sample
  logic [1:0][13:0] sample;
  logic [1:0]       limited;

  // bits below the rounding bit cannot change round_6
  logic [9:0] unused_fraction;

  assign unused_fraction = {w_pair[28:24], w_pair[4:0]};

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic [18:0] upper;
    logic [17:0] rounded;

    // (w + 32) >> 6 needs only w[23:6] and the rounding bit w[5]
    assign upper = w_pair[24*s+5 +: 19];
    assign rounded = upper[18:1] + {17'd0, upper[0]};

    // Saturate in the direction of w, because rounding up the largest w wraps
    // the 18-bit sum.
    always_comb begin
      if (rounded[17:13] == 5'b00000 || rounded[17:13] == 5'b11111) begin
        sample[s] = rounded[13:0];
        limited[s] = 1'b0;
      end else if (upper[18]) begin
        sample[s] = 14'h2000;
        limited[s] = 1'b1;
      end else begin
        sample[s] = 14'h1FFF;
        limited[s] = 1'b1;
      end
    end
  end

  // Offset binary inverts the top bit of each sample, and its zero is 0x2000.
  // Bits 13 and 27 are set by reset, so that an offset-binary DAC sees zero
  // during and after a reset.
  logic [13:0] format_flip;

  assign format_flip = {dac_offset_binary, 13'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= {14'h2000, 14'h2000};
    end else if (dac_enable) begin
      dac_data <= {sample[1] ^ format_flip, sample[0] ^ format_flip};
    end else begin
      dac_data <= {format_flip, format_flip};
    end
  end

  // a sample limited by sat_14 as the register takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_clip <= 1'b0;
    end else begin
      dac_clip <= dac_enable & (limited[0] | limited[1]);
    end
  end

  // forwarded clock, not inverted
  clock_buffer u_fclk_buffer (
    .clk_in  (clk),
    .clk_out (dac_fclk)
  );

endmodule
