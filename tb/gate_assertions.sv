// Gated SRAM port clocks against their port selects, bound into the equalizer and gain unit

module gate_port_check #(
  parameter string PORT = ""
) (
  input logic core_clk,
  input logic port_clk,
  input logic select_n
);

  localparam int SHOWN = 10;

  // select as the core clock edge takes it
  bit selected = 1'b0;
  bit started = 1'b0;

  always_ff @(posedge core_clk) begin
    selected <= !select_n;
    started <= 1'b1;
  end

  // The gated clock rises in the same time step as core_clk, so its edges are
  // only counted there and each cycle is judged on the falling edge after it.
  int unsigned edges = 0;

  always @(posedge port_clk) edges++;

  int unsigned edges_judged = 0;
  int unsigned selected_cycles = 0;
  int unsigned cycles = 0;
  int unsigned errors = 0;
  int unsigned cycle_edges;

  always @(negedge core_clk) begin
    cycle_edges = edges - edges_judged;
    edges_judged = edges;
    if (started) begin
      cycles++;
      if (selected) selected_cycles++;
      if (cycle_edges != (selected ? 1 : 0)) begin
        errors++;
        if (errors <= SHOWN) begin
          if (selected) $error("%s selected in cycle %0d, clock edges %0d", PORT, cycles, cycle_edges);
          else $error("%s idle in cycle %0d, clock edges %0d", PORT, cycles, cycle_edges);
        end
      end
    end else if (cycle_edges != 0) begin
      errors++;
      $error("%s before the first core_clk edge, clock edges %0d", PORT, cycle_edges);
    end
  end

  final begin
    $display("GATE %s: %0d selected cycles, %0d edges, %0d errors in %0d cycles", PORT, selected_cycles,
      edges_judged, errors, cycles);
  end

endmodule

// coefficient SRAM, port 0 writes and port 1 reads
bind equalizer gate_port_check #(.PORT("u_eq.u_coef port0")) u_coef_port0_check (
  .core_clk (clk),
  .port_clk (u_coef.u_ram.clk0),
  .select_n (u_coef.u_ram.csb0)
);

bind equalizer gate_port_check #(.PORT("u_eq.u_coef port1")) u_coef_port1_check (
  .core_clk (clk),
  .port_clk (u_coef.u_ram.clk1),
  .select_n (u_coef.u_ram.csb1)
);

// gain table
bind gain_schedule gate_port_check #(.PORT("u_gain.u_table port0")) u_table_port0_check (
  .core_clk (clk),
  .port_clk (u_table.u_ram.clk0),
  .select_n (u_table.u_ram.csb0)
);

bind gain_schedule gate_port_check #(.PORT("u_gain.u_table port1")) u_table_port1_check (
  .core_clk (clk),
  .port_clk (u_table.u_ram.clk1),
  .select_n (u_table.u_ram.csb1)
);
