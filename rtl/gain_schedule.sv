// Gain stage and its schedule. With gain_run clear every sample is scaled by
// gain_fixed. With gain_run set the unit counts turns from the first turn start
// and steps through the gain SRAM, one step every turns_per_step + 1 turns. The
// word of the coming turn's step is read at every rev_pulse, 17 cycles ahead,
// and used from the turn-start pair, so a write to the step in use takes
// effect at the next turn start.
module gain_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] z_pair,
  input  logic        rev_pulse,
  input  logic        turn_in,
  input  logic        gain_run,
  input  logic [7:0]  gain_fixed,
  input  logic [9:0]  last_step,
  input  logic [9:0]  turns_per_step,
  input  logic        table_req,
  input  logic        table_write,
  input  logic [9:0]  table_addr,
  input  logic [7:0]  table_wdata,
  output logic        table_done,
  output logic [7:0]  table_rdata,
  output logic [9:0]  step_index,
  output logic [7:0]  gain_in_use,
  output logic [47:0] w_pair
);

  // schedule state
  logic       running;
  logic [9:0] turn_count;
  logic [7:0] gain_scheduled;

  // plan for the coming turn, made at rev_pulse
  logic [9:0] pending_step;
  logic [9:0] pending_count;
  logic [7:0] gain_next;
  logic [7:0] gain_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_step <= '0;
      pending_count <= '0;
    end else if (rev_pulse) begin
      if (turn_count >= turns_per_step) begin
        pending_count <= '0;
        if (step_index >= last_step) begin
          pending_step <= '0;
        end else begin
          pending_step <= step_index + 10'd1;
        end
      end else begin
        pending_count <= turn_count + 10'd1;
        pending_step <= step_index;
      end
    end
  end

  // table reads
  logic       host_write;
  logic       host_read;
  logic       read_next_pending;
  logic       read_first_pending;
  logic [9:0] schedule_address;
  logic       schedule_read;
  logic       read_next_issued;
  logic       read_first_issued;
  logic [1:0] read_next_valid;
  logic [1:0] read_first_valid;
  logic [1:0] host_read_valid;
  logic [7:0] table_word;
  logic [7:0] read_word;

  // Table[0] is read every turn as well as the next step, so that a schedule
  // stopped and restarted between rev_pulse and the turn start still begins
  // with step 0.
  assign schedule_address = read_next_pending ? pending_step : 10'd0;

  // A schedule read waits a cycle behind a host write to its own word, and
  // then reads the written value.
  assign schedule_read = (read_next_pending | read_first_pending) & !(host_write & table_addr == schedule_address);
  assign read_next_issued = schedule_read & read_next_pending;
  assign read_first_issued = schedule_read & !read_next_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next_pending <= 1'b0;
      read_first_pending <= 1'b0;
    end else if (rev_pulse) begin
      read_next_pending <= 1'b1;
      read_first_pending <= 1'b1;
    end else begin
      if (read_next_issued) begin
        read_next_pending <= 1'b0;
      end
      if (read_first_issued) begin
        read_first_pending <= 1'b0;
      end
    end
  end

  // host access, behind the schedule reads
  logic host_busy;

  assign host_busy = table_done | (|host_read_valid);
  assign host_write = table_req & table_write & !host_busy;
  assign host_read = table_req & !table_write & !host_busy & !read_next_pending & !read_first_pending;

  // Each port's clock opens only in a cycle that selects the port.
  logic table_read_enable;
  logic table_write_clk;
  logic table_read_clk;

  assign table_read_enable = schedule_read | host_read;

  clock_gate u_table_write_gate (
    .clk         (clk),
    .enable      (host_write),
    .test_enable (scan_en),
    .gated_clk   (table_write_clk)
  );

  clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (table_read_enable),
    .test_enable (scan_en),
    .gated_clk   (table_read_clk)
  );

  sram_1024x8 u_table (
    .write_clk     (table_write_clk),
    .read_clk      (table_read_clk),
    .write_enable  (host_write),
    .write_address (table_addr),
    .write_data    (table_wdata),
    .read_enable   (table_read_enable),
    .read_address  (schedule_read ? schedule_address : table_addr),
    .read_data     (table_word)
  );

  // The macro drives its read data only until the next rising edge, so it is
  // taken into a plain register every cycle and used from there.
  always_ff @(posedge clk) begin
    read_word <= table_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next_valid <= '0;
      read_first_valid <= '0;
      host_read_valid <= '0;
    end else begin
      read_next_valid <= {read_next_valid[0], read_next_issued};
      read_first_valid <= {read_first_valid[0], read_first_issued};
      host_read_valid <= {host_read_valid[0], host_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_next <= '0;
      gain_first <= '0;
      table_rdata <= '0;
      table_done <= 1'b0;
    end else begin
      if (read_next_valid[1]) begin
        gain_next <= read_word;
      end
      if (read_first_valid[1]) begin
        gain_first <= read_word;
      end
      if (host_read_valid[1]) begin
        table_rdata <= read_word;
      end
      table_done <= host_write | host_read_valid[1];
    end
  end

  // turn starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step_index <= '0;
      turn_count <= '0;
      gain_scheduled <= '0;
    end else if (!gain_run) begin
      running <= 1'b0;
      step_index <= '0;
      turn_count <= '0;
    end else if (turn_in) begin
      running <= 1'b1;
      if (running) begin
        step_index <= pending_step;
        turn_count <= pending_count;
        gain_scheduled <= gain_next;
      end else begin
        step_index <= '0;
        turn_count <= '0;
        gain_scheduled <= gain_first;
      end
    end
  end

  // gain for the pair now on z_pair
  logic [7:0] gain_select;

  always_comb begin
    if (!gain_run) begin
      gain_select = gain_fixed;
    end else if (turn_in && !running) begin
      gain_select = gain_first;
    end else if (turn_in) begin
      gain_select = gain_next;
    end else if (running) begin
      gain_select = gain_scheduled;
    end else begin
      gain_select = gain_fixed;
    end
  end

  // multiply, stage 1: input register
  logic [31:0] z_held;

  always_ff @(posedge clk) begin
    z_held <= z_pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_in_use <= 8'h40;
    end else begin
      gain_in_use <= gain_select;
    end
  end

  // stage 2: z times each half of the gain; stage 3: the sum
  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic signed [15:0] z;
    logic signed [19:0] product_low;
    logic signed [19:0] product_high;
    logic signed [23:0] w;

    assign z = signed'(z_held[16*s +: 16]);

    always_ff @(posedge clk) begin
      product_low <= 20'(z) * 20'(signed'({1'b0, gain_in_use[3:0]}));
      product_high <= 20'(z) * 20'(signed'({1'b0, gain_in_use[7:4]}));
    end

    assign w = (24'(product_high) <<< 4) + 24'(product_low);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_pair[24*s +: 24] <= '0;
      end else begin
        w_pair[24*s +: 24] <= w;
      end
    end
  end

endmodule
