// Host register port. reg_req is brought into core_clk through a synchronizer,
// and the command on reg_write, reg_addr and reg_wdata is captured once the
// synchronized request is high, since the host holds it stable from then on.
// A register access takes one cycle and a coefficient or gain memory access waits
// for the unit's done pulse. reg_rdata is loaded a cycle before reg_ack rises and
// holds until the request is seen low.
module register_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [3:0]       lane_enable,
  output logic [3:0]       lane_negate,
  output logic             notch_enable,
  output logic             lms_enable,
  output logic             tracker_enable,
  output logic             gain_run,
  output logic             dac_enable,
  output logic             dac_offset_binary,
  output logic [3:0]       prbs_enable,
  output logic [3:0][8:0]  lane_trim,
  output logic [15:0]      notch_delay,
  output logic [15:0]      notch_k,
  output logic [2:0]       tracker_window,
  output logic [3:0]       tracker_step,
  output logic [7:0]       tracker_limit,
  output logic [5:0]       eq_set,
  output logic             eq_set_load,
  output logic [3:0]       lms_decimation,
  output logic [3:0]       lms_step,
  output logic [3:0]       lms_main_tap,
  output logic [9:0]       gain_last_step,
  output logic [9:0]       gain_turns_per_step,
  output logic [7:0]       gain_fixed,

  input  logic [3:0]       lane_released,
  input  logic [3:0]       lane_slip,
  input  logic [3:0]       lane_fifo_error,
  input  logic [3:0]       prbs_locked,
  input  logic [3:0][15:0] prbs_errors,
  input  logic             notch_filled,
  input  logic             eq_loading,
  input  logic [15:0]      tracker_offset,
  input  logic [15:0]      delay_applied,
  input  logic [2:0]       notch_lead,
  input  logic             notch_restart,
  input  logic [9:0]       gain_step_index,
  input  logic [7:0]       gain_in_use,
  input  logic             dac_clip_event,

  output logic             coef_req,
  output logic             coef_write,
  output logic [8:0]       coef_addr,
  output logic [31:0]      coef_wdata,
  input  logic             coef_done,
  input  logic [31:0]      coef_rdata,
  output logic             table_req,
  output logic             table_write,
  output logic [9:0]       table_addr,
  output logic [7:0]       table_wdata,
  input  logic             table_done,
  input  logic [7:0]       table_rdata
);

  // register map
  localparam logic [9:0] ADDR_ID                  = 10'h000;
  localparam logic [9:0] ADDR_CONTROL             = 10'h001;
  localparam logic [9:0] ADDR_STATUS              = 10'h002;
  localparam logic [9:0] ADDR_STATUS_CLEAR        = 10'h003;
  localparam logic [9:0] ADDR_PRBS_CONTROL        = 10'h004;
  localparam logic [9:0] ADDR_LANE_TRIM0          = 10'h008;
  localparam logic [9:0] ADDR_LANE_TRIM1          = 10'h009;
  localparam logic [9:0] ADDR_LANE_TRIM2          = 10'h00A;
  localparam logic [9:0] ADDR_LANE_TRIM3          = 10'h00B;
  localparam logic [9:0] ADDR_PRBS_ERRORS0        = 10'h00C;
  localparam logic [9:0] ADDR_PRBS_ERRORS1        = 10'h00D;
  localparam logic [9:0] ADDR_PRBS_ERRORS2        = 10'h00E;
  localparam logic [9:0] ADDR_PRBS_ERRORS3        = 10'h00F;
  localparam logic [9:0] ADDR_NOTCH_DELAY         = 10'h010;
  localparam logic [9:0] ADDR_NOTCH_K             = 10'h011;
  localparam logic [9:0] ADDR_TRACKER_CONTROL     = 10'h012;
  localparam logic [9:0] ADDR_TRACKER_OFFSET      = 10'h013;
  localparam logic [9:0] ADDR_NOTCH_DELAY_APPLIED = 10'h014;
  localparam logic [9:0] ADDR_EQ_SET              = 10'h020;
  localparam logic [9:0] ADDR_LMS_CONTROL         = 10'h021;
  localparam logic [9:0] ADDR_GAIN_CONTROL        = 10'h030;
  localparam logic [9:0] ADDR_GAIN_FIXED          = 10'h031;
  localparam logic [9:0] ADDR_GAIN_STATUS         = 10'h032;
  localparam logic [9:0] ADDR_COEF_ADDRESS        = 10'h040;
  localparam logic [9:0] ADDR_COEF_DATA           = 10'h041;
  localparam logic [9:0] ADDR_GAIN_ADDRESS        = 10'h042;
  localparam logic [9:0] ADDR_GAIN_DATA           = 10'h043;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_MEMORY,
    STATE_ANSWER
  } state_t;

  // request synchronizer
  logic request;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
  );

  // transfer sequence
  state_t      state;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_data;
  logic        command_load;
  logic        memory_access;
  logic        memory_done;
  logic        register_write;
  logic        read_load;

  assign command_load = (state == STATE_IDLE) & request & !reg_ack;
  assign memory_access = (command_address == ADDR_COEF_DATA) | (command_address == ADDR_GAIN_DATA);
  assign memory_done = (coef_req & coef_done) | (table_req & table_done);
  assign register_write = (state == STATE_ACCESS) & command_write;
  assign read_load = ((state == STATE_ACCESS) & !memory_access) | memory_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      command_write <= 1'b0;
      command_address <= '0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (command_load) begin
            command_write <= reg_write;
            command_address <= reg_addr;
            state <= STATE_ACCESS;
          end
          if (!request) begin
            reg_ack <= 1'b0;
          end
        end
        STATE_ACCESS: begin
          if (memory_access) begin
            state <= STATE_MEMORY;
          end else begin
            state <= STATE_ANSWER;
          end
        end
        STATE_MEMORY: begin
          if (memory_done) begin
            state <= STATE_ANSWER;
          end
        end
        STATE_ANSWER: begin
          reg_ack <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // The write data has no reset because it is read only after a capture.
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_data <= reg_wdata;
  end

  // memory requests
  logic [8:0] coef_address;
  logic [9:0] gain_address;

  assign coef_write = command_write;
  assign coef_addr = coef_address;
  assign coef_wdata = command_data;
  assign table_write = command_write;
  assign table_addr = gain_address;
  assign table_wdata = command_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      table_req <= 1'b0;
    end else begin
      if (state == STATE_ACCESS && command_address == ADDR_COEF_DATA) begin
        coef_req <= 1'b1;
      end else if (coef_done) begin
        coef_req <= 1'b0;
      end
      if (state == STATE_ACCESS && command_address == ADDR_GAIN_DATA) begin
        table_req <= 1'b1;
      end else if (table_done) begin
        table_req <= 1'b0;
      end
    end
  end

  // sticky status
  logic [3:0] slip_sticky;
  logic [3:0] fifo_error_sticky;
  logic       restart_sticky;
  logic       dac_clip;
  logic [7:0] status_clear;
  logic       restart_clear;
  logic       dac_clip_clear;

  // One clock gate for each writable register. Its enable is the register's
  // write, so a register loads only through its gate. The gates are also open
  // during reset, so that a simulation that starts with rst_n low still loads
  // the reset values.
  localparam int R_CONTROL          = 0;
  localparam int R_PRBS_CONTROL     = 1;
  localparam int R_LANE_TRIM0       = 2;
  localparam int R_NOTCH_DELAY      = 6;
  localparam int R_NOTCH_K          = 7;
  localparam int R_TRACKER_CONTROL  = 8;
  localparam int R_EQ_SET           = 9;
  localparam int R_LMS_CONTROL      = 10;
  localparam int R_GAIN_CONTROL     = 11;
  localparam int R_GAIN_FIXED       = 12;
  localparam int R_COEF_ADDRESS     = 13;
  localparam int R_GAIN_ADDRESS     = 14;
  localparam int WRITABLE           = 15;

  localparam logic [9:0] WRITABLE_ADDRESS [WRITABLE] = '{
    ADDR_CONTROL, ADDR_PRBS_CONTROL, ADDR_LANE_TRIM0, ADDR_LANE_TRIM1, ADDR_LANE_TRIM2, ADDR_LANE_TRIM3,
    ADDR_NOTCH_DELAY, ADDR_NOTCH_K, ADDR_TRACKER_CONTROL, ADDR_EQ_SET, ADDR_LMS_CONTROL, ADDR_GAIN_CONTROL,
    ADDR_GAIN_FIXED, ADDR_COEF_ADDRESS, ADDR_GAIN_ADDRESS
  };

  logic                coef_advance;
  logic                gain_advance;
  logic [WRITABLE-1:0] register_load;
  logic [WRITABLE-1:0] register_clk;

  assign coef_advance = coef_req && coef_done;
  assign gain_advance = table_req && table_done;

  always_comb begin
    for (int r = 0; r < WRITABLE; r++) begin
      register_load[r] = register_write && command_address == WRITABLE_ADDRESS[r];
    end
    register_load[R_COEF_ADDRESS] = register_load[R_COEF_ADDRESS] | coef_advance;
    register_load[R_GAIN_ADDRESS] = register_load[R_GAIN_ADDRESS] | gain_advance;
  end

  for (genvar r = 0; r < WRITABLE; r++) begin : g_register
    clock_gate u_register_gate (
      .clk         (clk),
      .enable      (register_load[r] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[r])
    );
  end

  // control registers
  always_ff @(posedge register_clk[R_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_negate <= '0;
      notch_enable <= 1'b0;
      lms_enable <= 1'b0;
      tracker_enable <= 1'b0;
      gain_run <= 1'b0;
      dac_enable <= 1'b0;
      dac_offset_binary <= 1'b1;
    end else begin
      lane_enable <= command_data[3:0];
      lane_negate <= command_data[7:4];
      notch_enable <= command_data[8];
      lms_enable <= command_data[9];
      tracker_enable <= command_data[10];
      gain_run <= command_data[11];
      dac_enable <= command_data[12];
      dac_offset_binary <= command_data[13];
    end
  end

  always_ff @(posedge register_clk[R_PRBS_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      prbs_enable <= '0;
    end else begin
      prbs_enable <= command_data[3:0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_trim
    always_ff @(posedge register_clk[R_LANE_TRIM0 + lane] or negedge rst_n) begin
      if (!rst_n) begin
        lane_trim[lane] <= '0;
      end else begin
        lane_trim[lane] <= command_data[8:0];
      end
    end
  end

  always_ff @(posedge register_clk[R_NOTCH_DELAY] or negedge rst_n) begin
    if (!rst_n) begin
      notch_delay <= 16'hFA00;
    end else begin
      notch_delay <= command_data[15:0];
    end
  end

  always_ff @(posedge register_clk[R_NOTCH_K] or negedge rst_n) begin
    if (!rst_n) begin
      notch_k <= '0;
    end else begin
      notch_k <= command_data[15:0];
    end
  end

  always_ff @(posedge register_clk[R_TRACKER_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      tracker_window <= '0;
      tracker_step <= '0;
      tracker_limit <= '0;
    end else begin
      tracker_window <= command_data[2:0];
      tracker_step <= command_data[7:4];
      tracker_limit <= command_data[15:8];
    end
  end

  always_ff @(posedge register_clk[R_EQ_SET] or negedge rst_n) begin
    if (!rst_n) begin
      eq_set <= '0;
    end else begin
      eq_set <= command_data[5:0];
    end
  end

  always_ff @(posedge register_clk[R_LMS_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      lms_decimation <= 4'd3;
      lms_step <= '0;
      lms_main_tap <= '0;
    end else begin
      lms_decimation <= command_data[3:0];
      lms_step <= command_data[11:8];
      lms_main_tap <= command_data[19:16];
    end
  end

  always_ff @(posedge register_clk[R_GAIN_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      gain_last_step <= '0;
      gain_turns_per_step <= '0;
    end else begin
      gain_last_step <= command_data[9:0];
      gain_turns_per_step <= command_data[25:16];
    end
  end

  always_ff @(posedge register_clk[R_GAIN_FIXED] or negedge rst_n) begin
    if (!rst_n) begin
      gain_fixed <= 8'h40;
    end else begin
      gain_fixed <= command_data[7:0];
    end
  end

  // memory addresses, advanced after each access
  always_ff @(posedge register_clk[R_COEF_ADDRESS] or negedge rst_n) begin
    if (!rst_n) begin
      coef_address <= '0;
    end else if (coef_advance) begin
      coef_address <= coef_address + 9'd1;
    end else begin
      coef_address <= command_data[8:0];
    end
  end

  always_ff @(posedge register_clk[R_GAIN_ADDRESS] or negedge rst_n) begin
    if (!rst_n) begin
      gain_address <= '0;
    end else if (gain_advance) begin
      gain_address <= gain_address + 10'd1;
    end else begin
      gain_address <= command_data[9:0];
    end
  end

  // set load strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_set_load <= 1'b0;
    end else begin
      eq_set_load <= register_write && command_address == ADDR_EQ_SET;
    end
  end

  // sticky status
  assign status_clear = (register_write && command_address == ADDR_STATUS_CLEAR) ? command_data[11:4] : 8'h00;
  assign restart_clear = register_write && command_address == ADDR_STATUS_CLEAR && command_data[18];
  assign dac_clip_clear = register_write && command_address == ADDR_STATUS_CLEAR && command_data[19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_sticky <= '0;
      fifo_error_sticky <= '0;
      restart_sticky <= 1'b0;
      dac_clip <= 1'b0;
    end else begin
      slip_sticky <= (slip_sticky & ~status_clear[3:0]) | lane_slip;
      fifo_error_sticky <= (fifo_error_sticky & ~status_clear[7:4]) | lane_fifo_error;
      restart_sticky <= (restart_sticky & !restart_clear) | notch_restart;
      dac_clip <= (dac_clip & !dac_clip_clear) | dac_clip_event;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (command_address)
      ADDR_ID: read_value = aldan_pkg::BLOCK_ID;
      ADDR_CONTROL: read_value[13:0] = {dac_offset_binary, dac_enable, gain_run, tracker_enable, lms_enable, notch_enable, lane_negate,
        lane_enable};
      ADDR_STATUS: read_value[19:0] = {dac_clip, restart_sticky, eq_loading, notch_filled, prbs_locked, fifo_error_sticky, slip_sticky,
        lane_released};
      ADDR_PRBS_CONTROL: read_value[3:0] = prbs_enable;
      ADDR_LANE_TRIM0: read_value[8:0] = lane_trim[0];
      ADDR_LANE_TRIM1: read_value[8:0] = lane_trim[1];
      ADDR_LANE_TRIM2: read_value[8:0] = lane_trim[2];
      ADDR_LANE_TRIM3: read_value[8:0] = lane_trim[3];
      ADDR_PRBS_ERRORS0: read_value[15:0] = prbs_errors[0];
      ADDR_PRBS_ERRORS1: read_value[15:0] = prbs_errors[1];
      ADDR_PRBS_ERRORS2: read_value[15:0] = prbs_errors[2];
      ADDR_PRBS_ERRORS3: read_value[15:0] = prbs_errors[3];
      ADDR_NOTCH_DELAY: read_value[15:0] = notch_delay;
      ADDR_NOTCH_K: read_value[15:0] = notch_k;
      ADDR_TRACKER_CONTROL: read_value[15:0] = {tracker_limit, tracker_step, 1'b0, tracker_window};
      ADDR_TRACKER_OFFSET: read_value = {{16{tracker_offset[15]}}, tracker_offset};
      ADDR_NOTCH_DELAY_APPLIED: read_value[18:0] = {notch_lead, delay_applied};
      ADDR_EQ_SET: read_value[5:0] = eq_set;
      ADDR_LMS_CONTROL: read_value[19:0] = {lms_main_tap, 4'h0, lms_step, 4'h0, lms_decimation};
      ADDR_GAIN_CONTROL: read_value[25:0] = {gain_turns_per_step, 6'h00, gain_last_step};
      ADDR_GAIN_FIXED: read_value[7:0] = gain_fixed;
      ADDR_GAIN_STATUS: read_value[23:0] = {gain_in_use, 6'h00, gain_step_index};
      ADDR_COEF_ADDRESS: read_value[8:0] = coef_address;
      ADDR_COEF_DATA: read_value = coef_rdata;
      ADDR_GAIN_ADDRESS: read_value[9:0] = gain_address;
      ADDR_GAIN_DATA: read_value[7:0] = table_rdata;
      default: read_value = '0;
    endcase
  end

  // returned data
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= command_write ? command_data : read_value;
    end
  end

endmodule
