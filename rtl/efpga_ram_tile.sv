// RAM tile: one SRAM between the two partitions of a tile row, with a half in each strip beside it.
// The west half serves port 0 and the eastbound crossing tracks, the east
// half port 1 and the westbound tracks, and the write word is taken in two
// parts, bits 20:0 in the west and 31:21 in the east. Each SRAM read bit is
// buffered at its pin and reaches the read data registers of both halves.
// Between the halves run only the port 0 request for the address compare,
// the registered write bits both ways for forwarding, two flags and the
// word pointer.
module efpga_ram_tile
  import efpga_pkg::*;
(
  input  logic                    clk,
  input  logic                    user_rst_n,
  input  logic [RAM_CROSSING-1:0] crossing_in,
  output logic [RAM_CROSSING-1:0] crossing_out,

  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    test_mode,
  input  logic [31:0]             cfg_wdata,
  input  logic                    cfg_write,
  input  logic                    cfg_advance,
  input  logic                    cfg_clear,
  input  logic                    cfg_token_in,
  output logic                    cfg_token_out,
  input  logic [31:0]             cfg_rdata_west_in,
  output logic [31:0]             cfg_rdata_west_out,
  input  logic [31:0]             cfg_rdata_east_in,
  output logic [31:0]             cfg_rdata_east_out
);

  logic        port0_enable;
  logic        port0_write;
  logic [8:0]  port0_address;
  logic [31:0] port0_write_data;
  logic [31:0] port0_read_data;
  logic        port1_enable;
  logic [8:0]  port1_address;
  logic [31:0] port1_read_data;

  logic [RAM_WEST_WRITE_BITS-1:0] forward_west;
  logic [31:RAM_WEST_WRITE_BITS]  forward_east;
  logic                           port1_read_pending;
  logic                           forward_pending;
  logic                           west_token_out;

  efpga_ram_west u_west (
    .clk                (clk),
    .user_rst_n         (user_rst_n),
    .crossing_in        (crossing_in[TRACKS-1:0]),
    .crossing_out       (crossing_out[TRACKS-1:0]),
    .port0_enable       (port0_enable),
    .port0_write        (port0_write),
    .port0_address      (port0_address),
    .port0_write_data   (port0_write_data[RAM_WEST_WRITE_BITS-1:0]),
    .port0_read_data    (port0_read_data),
    .port1_read_data    (port1_read_data),
    .forward_west       (forward_west),
    .forward_east       (forward_east),
    .port1_read_pending (port1_read_pending),
    .forward_pending    (forward_pending),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .cfg_wdata          (cfg_wdata),
    .cfg_write          (cfg_write),
    .cfg_advance        (cfg_advance),
    .cfg_clear          (cfg_clear),
    .cfg_token_in       (cfg_token_in),
    .cfg_token_out      (west_token_out),
    .cfg_rdata_in       (cfg_rdata_west_in),
    .cfg_rdata_out      (cfg_rdata_west_out)
  );

  efpga_sram u_sram (
    .clk              (clk),
    .port0_enable     (port0_enable),
    .port0_write      (port0_write),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data),
    .port1_enable     (port1_enable),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data)
  );

  efpga_ram_east u_east (
    .clk                (clk),
    .user_rst_n         (user_rst_n),
    .crossing_in        (crossing_in[RAM_CROSSING-1:TRACKS]),
    .crossing_out       (crossing_out[RAM_CROSSING-1:TRACKS]),
    .port0_enable       (port0_enable),
    .port0_write        (port0_write),
    .port0_address      (port0_address),
    .port0_write_data   (port0_write_data[31:RAM_WEST_WRITE_BITS]),
    .port1_enable       (port1_enable),
    .port1_address      (port1_address),
    .port0_read_data    (port0_read_data),
    .port1_read_data    (port1_read_data),
    .forward_west       (forward_west),
    .forward_east       (forward_east),
    .port1_read_pending (port1_read_pending),
    .forward_pending    (forward_pending),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .cfg_wdata          (cfg_wdata),
    .cfg_write          (cfg_write),
    .cfg_advance        (cfg_advance),
    .cfg_clear          (cfg_clear),
    .cfg_token_in       (west_token_out),
    .cfg_token_out      (cfg_token_out),
    .cfg_rdata_in       (cfg_rdata_east_in),
    .cfg_rdata_out      (cfg_rdata_east_out)
  );

endmodule
