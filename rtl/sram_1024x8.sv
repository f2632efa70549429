// 1024x8 SRAM, port 0 writes and port 1 reads, each on its own clock
module sram_1024x8 (
  input  logic       write_clk,
  input  logic       read_clk,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic [7:0] unused_port0_data;

  // port 0 writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_8x1024_8 #(
    .VERBOSE (0)
  ) u_ram (
    .clk0   (write_clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
