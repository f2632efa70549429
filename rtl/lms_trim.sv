// Sign-sign LMS trim of the equalizer taps. Pairs are counted from 0 at each
// turn start as they leave the equalizer, and every 2^d-th pair moves each tap
// but the main tap by one step against sgn(z) * sgn(y). The update is delayed
// by three cycles, so that it reaches the taps just as the pair 8 behind it is
// multiplied. Nothing is updated while hold is high, and a pair marked by
// old_taps, multiplied by taps that a set load replaces, gives no update.
module lms_trim
  import aldan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic [3:0]               decimation,
  input  logic [3:0]               step,
  input  logic [3:0]               main_tap,
  input  logic                     hold,
  input  logic                     old_taps,
  input  logic                     turn_out,
  input  logic [31:0]              y_pair,
  input  logic [15:0]              z_early,
  input  logic [EQ_TAPS-1:0][15:0] taps,
  output logic                     update,
  output logic [EQ_TAPS-1:0][15:0] new_taps
);

  // Signs of the input samples, newest first. When pair p leaves the
  // equalizer four more pairs have come in, and three cycles later, when its
  // update is applied, y[2p - j] is entry j + 15. The signs travel in this
  // history rather than in a hold register, because the count restarts at a
  // turn start and two updates can then be in flight at once.
  localparam int HISTORY = EQ_TAPS + 15;

  logic [HISTORY-1:0] y_negative;
  logic [HISTORY-1:0] y_nonzero;

  always_ff @(posedge clk) begin
    y_negative[0] <= y_pair[31];
    y_nonzero[0] <= |y_pair[31:16];
    y_negative[1] <= y_pair[15];
    y_nonzero[1] <= |y_pair[15:0];
    y_negative[HISTORY-1:2] <= y_negative[HISTORY-3:0];
    y_nonzero[HISTORY-1:2] <= y_nonzero[HISTORY-3:0];
  end

  // decimation, held to 3..10
  logic [3:0] period_log;
  logic [9:0] period_mask;

  always_comb begin
    if (decimation < 4'd3) begin
      period_log = 4'd3;
    end else if (decimation > 4'd10) begin
      period_log = 4'd10;
    end else begin
      period_log = decimation;
    end
    for (int i = 0; i < 10; i++) begin
      period_mask[i] = 4'(i) < period_log;
    end
  end

  // pairs leaving, counted from the turn start
  logic [9:0] pair_count;
  logic [9:0] pair_index;
  logic       trigger;

  assign pair_index = turn_out ? 10'd0 : pair_count;
  assign trigger = enable & !hold & !old_taps & ((pair_index & period_mask) == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else begin
      pair_count <= pair_index + 10'd1;
    end
  end

  // delay to the tap load
  logic [2:0] pending;
  logic [2:0] z_negative;
  logic [2:0] z_nonzero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= {pending[1:0], trigger};
    end
  end

  always_ff @(posedge clk) begin
    z_negative <= {z_negative[1:0], z_early[15]};
    z_nonzero <= {z_nonzero[1:0], |z_early};
  end

  // Hold is checked only at the end. A hold on the way starts a load, and a
  // load keeps hold high for at least six cycles.
  assign update = pending[2] & !hold;

  // trimmed taps, saturated to 16 bits
  for (genvar j = 0; j < EQ_TAPS; j++) begin : g_tap
    logic        moves;
    logic        same_sign;
    logic [16:0] step_term;
    logic [16:0] trimmed;

    assign moves = z_nonzero[2] & y_nonzero[j+15] & (main_tap != 4'(j));
    assign same_sign = z_negative[2] == y_negative[j+15];
    assign step_term = same_sign ? -{13'd0, step} : {13'd0, step};
    assign trimmed = {taps[j][15], taps[j]} + step_term;

    always_comb begin
      if (!moves) begin
        new_taps[j] = taps[j];
      end else if (trimmed[16] == trimmed[15]) begin
        new_taps[j] = trimmed[15:0];
      end else if (trimmed[16]) begin
        new_taps[j] = 16'h8000;
      end else begin
        new_taps[j] = 16'h7FFF;
      end
    end
  end

endmodule
