// Sum of the four trimmed lanes with per-lane enable and sign, saturated to 14 bits
module tank_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] pair0,
  input  logic [23:0] pair1,
  input  logic [23:0] pair2,
  input  logic [23:0] pair3,
  input  logic [3:0]  lane_enable,
  input  logic [3:0]  lane_negate,
  output logic [27:0] x_pair
);

  localparam logic signed [14:0] X_MAX = 15'sd8191;
  localparam logic signed [14:0] X_MIN = -15'sd8192;

  logic [3:0][23:0] lanes;

  assign lanes = {pair3, pair2, pair1, pair0};

  // enabled and signed lane samples
  logic signed [12:0] term [4][2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int half = 0; half < 2; half++) begin
        term[lane][half] = 13'sd0;
        if (lane_enable[lane]) begin
          if (lane_negate[lane]) begin
            term[lane][half] = -13'(signed'(lanes[lane][12 * half +: 12]));
          end else begin
            term[lane][half] = 13'(signed'(lanes[lane][12 * half +: 12]));
          end
        end
      end
    end
  end

  // partial sums of lanes 0+1 and 2+3
  logic signed [13:0] partial [2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 2; group++) begin
        for (int half = 0; half < 2; half++) begin
          partial[group][half] <= 14'sd0;
        end
      end
    end else begin
      for (int group = 0; group < 2; group++) begin
        for (int half = 0; half < 2; half++) begin
          partial[group][half] <= 14'(term[2 * group][half]) + 14'(term[2 * group + 1][half]);
        end
      end
    end
  end

  // final sum and saturation
  logic signed [14:0] total [2];
  logic        [13:0] limited [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      total[half] = 15'(partial[0][half]) + 15'(partial[1][half]);
      if (total[half] > X_MAX) begin
        limited[half] = 14'(X_MAX);
      end else if (total[half] < X_MIN) begin
        limited[half] = 14'(X_MIN);
      end else begin
        limited[half] = total[half][13:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_pair <= '0;
    end else begin
      x_pair <= {limited[1], limited[0]};
    end
  end

endmodule
