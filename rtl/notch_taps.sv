// Catmull-Rom taps in Q2.14 from the 6-bit delay fraction, three register stages.
// Over m = 0..63 the outer taps (h_-1, h_2) are never positive and the inner taps
// (h_0, h_1) never negative, so we keep magnitudes of 11 and 15 bits and the
// interpolator subtracts the outer products.
module notch_taps (
  input  logic        clk,
  input  logic [5:0]  fraction,
  output logic [10:0] outer_taps [2],
  output logic [14:0] inner_taps [2]
);

  // powers of the fraction
  logic [5:0]  fraction_d1;
  logic [5:0]  fraction_d2;
  logic [11:0] square_d1;
  logic [11:0] square_d2;
  logic [17:0] cube_d2;

  always_ff @(posedge clk) begin
    fraction_d1 <= fraction;
    square_d1 <= fraction * fraction;
    fraction_d2 <= fraction_d1;
    square_d2 <= square_d1;
    cube_d2 <= square_d1 * fraction_d1;
  end

  // tap sums before round_5, h_-1 and h_2 negated
  logic signed [21:0] fraction_term;
  logic signed [21:0] square_term;
  logic signed [21:0] cube_term;
  logic signed [21:0] outer_sums [2];
  logic signed [21:0] inner_sums [2];

  assign fraction_term = 22'(fraction_d2);
  assign square_term = 22'(square_d2);
  assign cube_term = 22'(cube_d2);

  always_comb begin
    outer_sums[0] = cube_term - 128 * square_term + 4096 * fraction_term;
    inner_sums[0] = 3 * cube_term - 320 * square_term + 22'sd524288;
    inner_sums[1] = -3 * cube_term + 256 * square_term + 4096 * fraction_term;
    outer_sums[1] = 64 * square_term - cube_term;
  end

  // round_5(-a) = -((a + 15) >> 5) for the negated outer sums
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 2; tap++) begin
      outer_taps[tap] <= 11'((outer_sums[tap] + 22'sd15) >>> 5);
      inner_taps[tap] <= 15'((inner_sums[tap] + 22'sd16) >>> 5);
    end
  end

endmodule
