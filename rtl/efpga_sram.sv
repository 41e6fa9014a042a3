// 512 x 32 SRAM, port 0 read or write, port 1 read, with a buffer on each read data pin
module efpga_sram (
  input  logic        clk,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  // Whole-word writes only, so the byte mask is tied on.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (dout1)
  );

  // Read data buffers
  // A dout pin is rated for 27.6 fF, and each read bit runs across its gap
  // to the read data registers of both halves of the RAM tile. One buffer
  // beside the pin drives that whole wire.
  for (genvar i = 0; i < 32; i++) begin : g_read
    sky130_fd_sc_hd__buf_8 u_port0_buffer (
      .A (dout0[i]),
      .X (port0_read_data[i])
    );

    sky130_fd_sc_hd__buf_8 u_port1_buffer (
      .A (dout1[i]),
      .X (port1_read_data[i])
    );
  end

endmodule
