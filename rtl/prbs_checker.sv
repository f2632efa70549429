// PRBS-15 checker for one lane (x^15 + x^14 + 1, 24 bits a valid word, bit 0 first).
// Until 16 valid words in a row match their prediction, the next prediction is seeded
// from the received word. Once locked it predicts from its own state, so one wrong bit
// costs exactly one errored word, and the saturating count leaves as a Gray code.
module prbs_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [23:0] word,
  input  logic        word_valid,
  output logic        locked,
  output logic [15:0] error_gray
);

  // The 24 bits after a 15-bit history, b[i] = b[i-14] ^ b[i-15]. Unrolled, every bit
  // is an XOR of at most three history bits.
  function automatic logic [23:0] predict(input logic [14:0] state);
    logic [38:0] bits;
    bits = {24'b0, state};
    for (int i = 15; i < 39; i++) begin
      bits[i] = bits[i - 14] ^ bits[i - 15];
    end
    return bits[38:15];
  endfunction

  logic [14:0] history;
  logic [23:0] expected;
  logic        mismatch;
  logic [3:0]  match_count;
  logic        word_error;
  logic [15:0] error_count;

  assign expected = predict(history);
  assign mismatch = expected != word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      match_count <= '0;
      locked <= 1'b0;
      word_error <= 1'b0;
      error_count <= '0;
      error_gray <= '0;
    end else if (!enable) begin
      match_count <= '0;
      locked <= 1'b0;
      word_error <= 1'b0;
      error_count <= '0;
      error_gray <= '0;
    end else begin
      // lock
      if (word_valid) begin
        history <= locked ? expected[23:9] : word[23:9];
      end
      if (word_valid && !locked) begin
        if (mismatch) begin
          match_count <= '0;
        end else if (match_count == 4'd15) begin
          locked <= 1'b1;
        end else begin
          match_count <= match_count + 4'd1;
        end
      end

      // count
      word_error <= word_valid && locked && mismatch;
      if (word_error && error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end
      error_gray <= error_count ^ (error_count >> 1);
    end
  end

endmodule
