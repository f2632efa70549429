// Aldan-SCP momentum-stack processor. Four lanes are aligned to the revolution,
// trimmed, summed, passed through the one-turn notch, equalized, scaled by the
// gain schedule and sent to the DAC at a fixed latency. rev_sync is registered
// once here and delayed along the pipeline, so that every unit sees the turn
// start on its own input pair.
module aldan_scp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic [23:0] lane_data0,
  input  logic [23:0] lane_data1,
  input  logic [23:0] lane_data2,
  input  logic [23:0] lane_data3,
  input  logic        lane_valid0,
  input  logic        lane_valid1,
  input  logic        lane_valid2,
  input  logic        lane_valid3,
  input  logic        lane_marker0,
  input  logic        lane_marker1,
  input  logic        lane_marker2,
  input  logic        lane_marker3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,

  input  logic        rev_sync,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [27:0] dac_data,
  output logic        dac_fclk
);

  import aldan_pkg::*;

  // core reset
  logic rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // turn starts along the pipeline
  logic                 rev_q;
  logic [TURN_AT_DAC:0] turn_pipe;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_q <= 1'b0;
    end else begin
      rev_q <= rev_sync;
    end
  end

  assign turn_pipe[0] = rev_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_pipe[TURN_AT_DAC:1] <= '0;
    end else begin
      turn_pipe[TURN_AT_DAC:1] <= turn_pipe[TURN_AT_DAC-1:0];
    end
  end

  logic rev_pulse;
  assign rev_pulse = rev_q;

  // control and status
  logic [3:0]  lane_enable;
  logic [3:0]  lane_negate;
  logic        notch_enable;
  logic        lms_enable;
  logic        tracker_enable;
  logic        gain_run;
  logic        dac_enable;
  logic        dac_offset_binary;
  logic        dac_clip_event;
  logic [3:0]  prbs_enable;
  logic [3:0][8:0]  lane_trim;
  logic [15:0] notch_delay;
  logic [15:0] notch_k;
  logic [2:0]  tracker_window;
  logic [3:0]  tracker_step;
  logic [7:0]  tracker_limit;
  logic [5:0]  eq_set;
  logic        eq_set_load;
  logic [3:0]  lms_decimation;
  logic [3:0]  lms_step;
  logic [3:0]  lms_main_tap;
  logic [9:0]  gain_last_step;
  logic [9:0]  gain_turns_per_step;
  logic [7:0]  gain_fixed;

  logic [3:0]  lane_released;
  logic [3:0]  lane_slip;
  logic [3:0]  lane_fifo_error;
  logic [3:0]  prbs_locked;
  logic [3:0][15:0] prbs_errors;
  logic        notch_filled;
  logic        eq_loading;
  logic [15:0] tracker_offset;
  logic [15:0] delay_applied;
  logic [2:0]  notch_lead;
  logic        notch_restart;
  logic [9:0]  gain_step_index;
  logic [7:0]  gain_in_use;

  // host access to the coefficient and gain memories
  logic        coef_req;
  logic        coef_write;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        table_req;
  logic        table_write;
  logic [9:0]  table_addr;
  logic [7:0]  table_wdata;
  logic        table_done;
  logic [7:0]  table_rdata;

  // lanes
  logic [3:0][23:0] lane_pair;

  lane_unit u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lane_clk         (lane_clk0),
    .lane_data        (lane_data0),
    .lane_valid       (lane_valid0),
    .lane_marker      (lane_marker0),
    .rev_pulse        (rev_pulse),
    .trim             (lane_trim[0]),
    .prbs_enable      (prbs_enable[0]),
    .pair             (lane_pair[0]),
    .released         (lane_released[0]),
    .slip_event       (lane_slip[0]),
    .fifo_error_event (lane_fifo_error[0]),
    .prbs_locked      (prbs_locked[0]),
    .prbs_errors      (prbs_errors[0])
  );

  lane_unit u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lane_clk         (lane_clk1),
    .lane_data        (lane_data1),
    .lane_valid       (lane_valid1),
    .lane_marker      (lane_marker1),
    .rev_pulse        (rev_pulse),
    .trim             (lane_trim[1]),
    .prbs_enable      (prbs_enable[1]),
    .pair             (lane_pair[1]),
    .released         (lane_released[1]),
    .slip_event       (lane_slip[1]),
    .fifo_error_event (lane_fifo_error[1]),
    .prbs_locked      (prbs_locked[1]),
    .prbs_errors      (prbs_errors[1])
  );

  lane_unit u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n2),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lane_clk         (lane_clk2),
    .lane_data        (lane_data2),
    .lane_valid       (lane_valid2),
    .lane_marker      (lane_marker2),
    .rev_pulse        (rev_pulse),
    .trim             (lane_trim[2]),
    .prbs_enable      (prbs_enable[2]),
    .pair             (lane_pair[2]),
    .released         (lane_released[2]),
    .slip_event       (lane_slip[2]),
    .fifo_error_event (lane_fifo_error[2]),
    .prbs_locked      (prbs_locked[2]),
    .prbs_errors      (prbs_errors[2])
  );

  lane_unit u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n3),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lane_clk         (lane_clk3),
    .lane_data        (lane_data3),
    .lane_valid       (lane_valid3),
    .lane_marker      (lane_marker3),
    .rev_pulse        (rev_pulse),
    .trim             (lane_trim[3]),
    .prbs_enable      (prbs_enable[3]),
    .pair             (lane_pair[3]),
    .released         (lane_released[3]),
    .slip_event       (lane_slip[3]),
    .fifo_error_event (lane_fifo_error[3]),
    .prbs_locked      (prbs_locked[3]),
    .prbs_errors      (prbs_errors[3])
  );

  // combiner
  logic [27:0] x_pair;

  tank_combiner u_combiner (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .pair0       (lane_pair[0]),
    .pair1       (lane_pair[1]),
    .pair2       (lane_pair[2]),
    .pair3       (lane_pair[3]),
    .lane_enable (lane_enable),
    .lane_negate (lane_negate),
    .x_pair      (x_pair)
  );

  // notch and delay tracker
  logic [31:0] y_pair;
  logic [15:0] delay_target;

  notch_filter u_notch (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .x_pair        (x_pair),
    .rev_pulse     (rev_pulse),
    .turn_in       (turn_pipe[TURN_AT_NOTCH]),
    .enable        (notch_enable),
    .delay_target  (delay_target),
    .k             (notch_k),
    .y_pair        (y_pair),
    .filled        (notch_filled),
    .delay_applied (delay_applied),
    .lead_applied  (notch_lead),
    .restarted     (notch_restart)
  );

  delay_tracker u_tracker (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rev_pulse     (rev_pulse),
    .turn_out      (turn_pipe[TURN_AT_EQ]),
    .y_pair        (y_pair),
    .enable        (tracker_enable),
    .window        (tracker_window),
    .step          (tracker_step),
    .limit         (tracker_limit),
    .delay_written (notch_delay),
    .delay_target  (delay_target),
    .offset        (tracker_offset)
  );

  // equalizer
  logic [31:0] z_pair;

  equalizer u_eq (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .y_pair     (y_pair),
    .turn_in    (turn_pipe[TURN_AT_EQ]),
    .lms_enable (lms_enable),
    .decimation (lms_decimation),
    .step       (lms_step),
    .main_tap   (lms_main_tap),
    .set_index  (eq_set),
    .set_load   (eq_set_load),
    .loading    (eq_loading),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_rdata (coef_rdata),
    .z_pair     (z_pair)
  );

  // gain schedule
  logic [47:0] w_pair;

  gain_schedule u_gain (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .z_pair         (z_pair),
    .rev_pulse      (rev_pulse),
    .turn_in        (turn_pipe[TURN_AT_GAIN]),
    .gain_run       (gain_run),
    .gain_fixed     (gain_fixed),
    .last_step      (gain_last_step),
    .turns_per_step (gain_turns_per_step),
    .table_req      (table_req),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .step_index     (gain_step_index),
    .gain_in_use    (gain_in_use),
    .w_pair         (w_pair)
  );

  // DAC
  dac_output u_dac (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .w_pair     (w_pair),
    .dac_enable        (dac_enable),
    .dac_offset_binary (dac_offset_binary),
    .dac_data          (dac_data),
    .dac_clip          (dac_clip_event),
    .dac_fclk          (dac_fclk)
  );

  // register port
  register_port u_regs (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .lane_enable         (lane_enable),
    .lane_negate         (lane_negate),
    .notch_enable        (notch_enable),
    .lms_enable          (lms_enable),
    .tracker_enable      (tracker_enable),
    .gain_run            (gain_run),
    .dac_enable          (dac_enable),
    .dac_offset_binary   (dac_offset_binary),
    .dac_clip_event      (dac_clip_event),
    .prbs_enable         (prbs_enable),
    .lane_trim           (lane_trim),
    .notch_delay         (notch_delay),
    .notch_k             (notch_k),
    .tracker_window      (tracker_window),
    .tracker_step        (tracker_step),
    .tracker_limit       (tracker_limit),
    .eq_set              (eq_set),
    .eq_set_load         (eq_set_load),
    .lms_decimation      (lms_decimation),
    .lms_step            (lms_step),
    .lms_main_tap        (lms_main_tap),
    .gain_last_step      (gain_last_step),
    .gain_turns_per_step (gain_turns_per_step),
    .gain_fixed          (gain_fixed),
    .lane_released       (lane_released),
    .lane_slip           (lane_slip),
    .lane_fifo_error     (lane_fifo_error),
    .prbs_locked         (prbs_locked),
    .prbs_errors         (prbs_errors),
    .notch_filled        (notch_filled),
    .eq_loading          (eq_loading),
    .tracker_offset      (tracker_offset),
    .delay_applied       (delay_applied),
    .notch_lead          (notch_lead),
    .notch_restart       (notch_restart),
    .gain_step_index     (gain_step_index),
    .gain_in_use         (gain_in_use),
    .coef_req            (coef_req),
    .coef_write          (coef_write),
    .coef_addr           (coef_addr),
    .coef_wdata          (coef_wdata),
    .coef_done           (coef_done),
    .coef_rdata          (coef_rdata),
    .table_req           (table_req),
    .table_write         (table_write),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_rdata         (table_rdata)
  );

  // chains are stitched after placement
  assign scan_out = 8'b0;

endmodule
