// Fabric top: four partitions, the RAM column, the I/O tiles and the configuration controller.
// The routing grid is five columns by four rows with the RAM tiles in column
// 2, and each grid column is one configuration chain, loaded from the north
// down. Readback merges down each chain, the RAM column's in each of its two
// strips, and the controller ORs the west, RAM and east buses together.
module efpga_top
  import efpga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [63:0] user_in,
  output logic [63:0] user_out,
  output logic [3:0]  user_irq,
  output logic        cfg_phase,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                          cfg_clk;
  logic                          run_rst_n;
  logic                          cfg_rst_n;
  logic                          axi_rst_n;
  logic                          run;
  logic                          cfg_bypass_en;
  logic                          user_rst_n;

  logic [31:0]                   cfg_wdata;
  logic                          cfg_write;
  logic                          cfg_advance;
  logic                          cfg_clear;
  logic [GRID_COLUMNS-1:0]       cfg_token;

  // Partition tracks
  logic [63:0]                   sw_north_out;
  logic [63:0]                   sw_south_in;
  logic [63:0]                   sw_south_out;
  logic [63:0]                   sw_east_in;
  logic [63:0]                   sw_east_out;
  logic [63:0]                   sw_west_out;
  logic [63:0]                   nw_north_out;
  logic [63:0]                   nw_south_out;
  logic [63:0]                   nw_east_in;
  logic [63:0]                   nw_east_out;
  logic [63:0]                   nw_west_out;
  logic [63:0]                   se_north_out;
  logic [63:0]                   se_south_in;
  logic [63:0]                   se_south_out;
  logic [63:0]                   se_east_out;
  logic [63:0]                   se_west_in;
  logic [63:0]                   se_west_out;
  logic [63:0]                   ne_north_out;
  logic [63:0]                   ne_south_out;
  logic [63:0]                   ne_east_out;
  logic [63:0]                   ne_west_in;
  logic [63:0]                   ne_west_out;

  // RAM column crossings, row r at index r
  logic [GRID_ROWS-1:0][RAM_CROSSING-1:0] crossing_in;
  logic [GRID_ROWS-1:0][RAM_CROSSING-1:0] crossing_out;

  // Configuration chains
  logic [1:0]                    sw_token_out;
  logic [1:0]                    nw_token_out;
  logic [1:0]                    se_token_out;
  logic [1:0]                    ne_token_out;
  logic [GRID_ROWS-1:0]          ram_token_out;
  logic [3:0]                    io_token_out;
  logic [31:0]                   sw_rdata;
  logic [31:0]                   nw_rdata;
  logic [31:0]                   se_rdata;
  logic [31:0]                   ne_rdata;
  logic [GRID_ROWS-1:0][31:0]    ram_west_rdata;
  logic [GRID_ROWS-1:0][31:0]    ram_east_rdata;
  logic [31:0]                   ram_rdata;
  logic [3:0][31:0]              io_rdata;

  // Clocks, resets and release
  efpga_clocking u_clocking (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk),
    .cfg_phase (cfg_phase),
    .run_rst_n (run_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .axi_rst_n (axi_rst_n)
  );

  efpga_run_control u_run_control (
    .clk           (clk),
    .rst_n         (run_rst_n),
    .pin_rst_n     (rst_n),
    .run           (run),
    .cfg_bypass_en (cfg_bypass_en),
    .user_rst_n    (user_rst_n)
  );

  // Configuration controller
  efpga_config_controller u_config_controller (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .user_rst_n    (user_rst_n),
    .readback_west (io_rdata[1]),
    .readback_ram  (ram_rdata),
    .readback_east (io_rdata[3]),
    .run           (run),
    .cfg_wdata     (cfg_wdata),
    .cfg_write     (cfg_write),
    .cfg_advance   (cfg_advance),
    .cfg_clear     (cfg_clear),
    .cfg_token     (cfg_token)
  );

  // West partitions, grid columns 0 and 1
  efpga_partition u_part_sw (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .user_rst_n      (user_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_bypass_en   (cfg_bypass_en),
    .track_north_in  (nw_south_out),
    .track_north_out (sw_north_out),
    .track_south_in  (sw_south_in),
    .track_south_out (sw_south_out),
    .track_east_in   (sw_east_in),
    .track_east_out  (sw_east_out),
    .track_west_in   (64'h0),
    .track_west_out  (sw_west_out),
    .cfg_wdata       (cfg_wdata),
    .cfg_write       (cfg_write),
    .cfg_advance     (cfg_advance),
    .cfg_clear       (cfg_clear),
    .cfg_token_in    (nw_token_out),
    .cfg_token_out   (sw_token_out),
    .cfg_rdata_in    (nw_rdata),
    .cfg_rdata_out   (sw_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0])
  );

  efpga_partition u_part_nw (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .user_rst_n      (user_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_bypass_en   (cfg_bypass_en),
    .track_north_in  (64'h0),
    .track_north_out (nw_north_out),
    .track_south_in  (sw_north_out),
    .track_south_out (nw_south_out),
    .track_east_in   (nw_east_in),
    .track_east_out  (nw_east_out),
    .track_west_in   (64'h0),
    .track_west_out  (nw_west_out),
    .cfg_wdata       (cfg_wdata),
    .cfg_write       (cfg_write),
    .cfg_advance     (cfg_advance),
    .cfg_clear       (cfg_clear),
    .cfg_token_in    (cfg_token[1:0]),
    .cfg_token_out   (nw_token_out),
    .cfg_rdata_in    (32'h0),
    .cfg_rdata_out   (nw_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1]),
    .scan_out        (scan_out[1])
  );

  // East partitions, grid columns 3 and 4
  efpga_partition u_part_se (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .user_rst_n      (user_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_bypass_en   (cfg_bypass_en),
    .track_north_in  (ne_south_out),
    .track_north_out (se_north_out),
    .track_south_in  (se_south_in),
    .track_south_out (se_south_out),
    .track_east_in   (64'h0),
    .track_east_out  (se_east_out),
    .track_west_in   (se_west_in),
    .track_west_out  (se_west_out),
    .cfg_wdata       (cfg_wdata),
    .cfg_write       (cfg_write),
    .cfg_advance     (cfg_advance),
    .cfg_clear       (cfg_clear),
    .cfg_token_in    (ne_token_out),
    .cfg_token_out   (se_token_out),
    .cfg_rdata_in    (ne_rdata),
    .cfg_rdata_out   (se_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2])
  );

  efpga_partition u_part_ne (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .user_rst_n      (user_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_bypass_en   (cfg_bypass_en),
    .track_north_in  (64'h0),
    .track_north_out (ne_north_out),
    .track_south_in  (se_north_out),
    .track_south_out (ne_south_out),
    .track_east_in   (64'h0),
    .track_east_out  (ne_east_out),
    .track_west_in   (ne_west_in),
    .track_west_out  (ne_west_out),
    .cfg_wdata       (cfg_wdata),
    .cfg_write       (cfg_write),
    .cfg_advance     (cfg_advance),
    .cfg_clear       (cfg_clear),
    .cfg_token_in    (cfg_token[4:3]),
    .cfg_token_out   (ne_token_out),
    .cfg_rdata_in    (32'h0),
    .cfg_rdata_out   (ne_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[7:4] = 4'b0000;

  // Crossings over the RAM column
  // Tracks 31:0 run east from tile (1, r), tracks 63:32 west from tile (3, r).
  assign crossing_in[0] = {se_west_out[31:0], sw_east_out[31:0]};
  assign crossing_in[1] = {se_west_out[63:32], sw_east_out[63:32]};
  assign crossing_in[2] = {ne_west_out[31:0], nw_east_out[31:0]};
  assign crossing_in[3] = {ne_west_out[63:32], nw_east_out[63:32]};

  assign sw_east_in = {crossing_out[1][63:32], crossing_out[0][63:32]};
  assign nw_east_in = {crossing_out[3][63:32], crossing_out[2][63:32]};
  assign se_west_in = {crossing_out[1][31:0], crossing_out[0][31:0]};
  assign ne_west_in = {crossing_out[3][31:0], crossing_out[2][31:0]};

  // RAM tiles, chained from RAM tile 3 down to RAM tile 0
  efpga_ram_tile u_ram_tile_3 (
    .clk                (clk),
    .user_rst_n         (user_rst_n),
    .crossing_in        (crossing_in[3]),
    .crossing_out       (crossing_out[3]),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .cfg_wdata          (cfg_wdata),
    .cfg_write          (cfg_write),
    .cfg_advance        (cfg_advance),
    .cfg_clear          (cfg_clear),
    .cfg_token_in       (cfg_token[RAM_COLUMN]),
    .cfg_token_out      (ram_token_out[3]),
    .cfg_rdata_west_in  (32'h0),
    .cfg_rdata_west_out (ram_west_rdata[3]),
    .cfg_rdata_east_in  (32'h0),
    .cfg_rdata_east_out (ram_east_rdata[3])
  );

  efpga_ram_tile u_ram_tile_2 (
    .clk                (clk),
    .user_rst_n         (user_rst_n),
    .crossing_in        (crossing_in[2]),
    .crossing_out       (crossing_out[2]),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .cfg_wdata          (cfg_wdata),
    .cfg_write          (cfg_write),
    .cfg_advance        (cfg_advance),
    .cfg_clear          (cfg_clear),
    .cfg_token_in       (ram_token_out[3]),
    .cfg_token_out      (ram_token_out[2]),
    .cfg_rdata_west_in  (ram_west_rdata[3]),
    .cfg_rdata_west_out (ram_west_rdata[2]),
    .cfg_rdata_east_in  (ram_east_rdata[3]),
    .cfg_rdata_east_out (ram_east_rdata[2])
  );

  efpga_ram_tile u_ram_tile_1 (
    .clk                (clk),
    .user_rst_n         (user_rst_n),
    .crossing_in        (crossing_in[1]),
    .crossing_out       (crossing_out[1]),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .cfg_wdata          (cfg_wdata),
    .cfg_write          (cfg_write),
    .cfg_advance        (cfg_advance),
    .cfg_clear          (cfg_clear),
    .cfg_token_in       (ram_token_out[2]),
    .cfg_token_out      (ram_token_out[1]),
    .cfg_rdata_west_in  (ram_west_rdata[2]),
    .cfg_rdata_west_out (ram_west_rdata[1]),
    .cfg_rdata_east_in  (ram_east_rdata[2]),
    .cfg_rdata_east_out (ram_east_rdata[1])
  );

  efpga_ram_tile u_ram_tile_0 (
    .clk                (clk),
    .user_rst_n         (user_rst_n),
    .crossing_in        (crossing_in[0]),
    .crossing_out       (crossing_out[0]),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .cfg_wdata          (cfg_wdata),
    .cfg_write          (cfg_write),
    .cfg_advance        (cfg_advance),
    .cfg_clear          (cfg_clear),
    .cfg_token_in       (ram_token_out[1]),
    .cfg_token_out      (ram_token_out[0]),
    .cfg_rdata_west_in  (ram_west_rdata[1]),
    .cfg_rdata_west_out (ram_west_rdata[0]),
    .cfg_rdata_east_in  (ram_east_rdata[1]),
    .cfg_rdata_east_out (ram_east_rdata[0])
  );

  // The two strips' readback buses join at the foot of the column.
  assign ram_rdata = ram_west_rdata[0] | ram_east_rdata[0];

  // I/O tiles under logic columns 0 to 3 (grid columns 0, 1, 3 and 4)
  efpga_io_tile u_io_tile_0 (
    .clk            (clk),
    .user_rst_n     (user_rst_n),
    .user_in        (user_in[15:0]),
    .user_out       (user_out[15:0]),
    .user_irq       (user_irq[0]),
    .tile_south_out (sw_south_out[31:0]),
    .tile_south_in  (sw_south_in[31:0]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_advance    (cfg_advance),
    .cfg_clear      (cfg_clear),
    .cfg_token_in   (sw_token_out[0]),
    .cfg_token_out  (io_token_out[0]),
    .cfg_rdata_in   (sw_rdata),
    .cfg_rdata_out  (io_rdata[0])
  );

  efpga_io_tile u_io_tile_1 (
    .clk            (clk),
    .user_rst_n     (user_rst_n),
    .user_in        (user_in[31:16]),
    .user_out       (user_out[31:16]),
    .user_irq       (user_irq[1]),
    .tile_south_out (sw_south_out[63:32]),
    .tile_south_in  (sw_south_in[63:32]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_advance    (cfg_advance),
    .cfg_clear      (cfg_clear),
    .cfg_token_in   (sw_token_out[1]),
    .cfg_token_out  (io_token_out[1]),
    .cfg_rdata_in   (io_rdata[0]),
    .cfg_rdata_out  (io_rdata[1])
  );

  efpga_io_tile u_io_tile_2 (
    .clk            (clk),
    .user_rst_n     (user_rst_n),
    .user_in        (user_in[47:32]),
    .user_out       (user_out[47:32]),
    .user_irq       (user_irq[2]),
    .tile_south_out (se_south_out[31:0]),
    .tile_south_in  (se_south_in[31:0]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_advance    (cfg_advance),
    .cfg_clear      (cfg_clear),
    .cfg_token_in   (se_token_out[0]),
    .cfg_token_out  (io_token_out[2]),
    .cfg_rdata_in   (se_rdata),
    .cfg_rdata_out  (io_rdata[2])
  );

  efpga_io_tile u_io_tile_3 (
    .clk            (clk),
    .user_rst_n     (user_rst_n),
    .user_in        (user_in[63:48]),
    .user_out       (user_out[63:48]),
    .user_irq       (user_irq[3]),
    .tile_south_out (se_south_out[63:32]),
    .tile_south_in  (se_south_in[63:32]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_advance    (cfg_advance),
    .cfg_clear      (cfg_clear),
    .cfg_token_in   (se_token_out[1]),
    .cfg_token_out  (io_token_out[3]),
    .cfg_rdata_in   (io_rdata[2]),
    .cfg_rdata_out  (io_rdata[3])
  );

  // Release after the last configuration write
  // User flops are not timed against the configuration latches, so no word
  // row may be written within two cfg_clk cycles of the release or after it.
  release_after_last_write: assert property (
    @(posedge clk) disable iff (!rst_n)
      $rose(user_rst_n) |-> !$past(cfg_write, 1) && !$past(cfg_write, 2)
                            && !$past(cfg_write, 3) && !$past(cfg_write, 4)
  );

  no_write_while_running: assert property (
    @(posedge clk) disable iff (!rst_n)
      cfg_write |-> !user_rst_n
  );

  // Write data held for the row
  // A row of the RAM and I/O tiles opens in the high phase of the cycle
  // after cfg_write and takes the word straight from this register, so the
  // word must not change at the end of the strobe cycle.
  word_held_after_write: assert property (
    @(posedge cfg_clk) disable iff (!rst_n)
      cfg_write |=> $stable(cfg_wdata)
  );

endmodule
