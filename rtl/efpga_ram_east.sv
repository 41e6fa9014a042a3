// East half of a RAM tile, in the strip between the SRAM and the east partition.
// It takes write data bits 31:21 and the port 1 request (enable, address)
// from the westbound crossing tracks, and puts read data on the westbound
// tracks from its own pair of read data registers. It compares the port 1
// address with the registered port 0 address from the west half, leaves
// port 1 idle on a write to the same address, and loads the whole write word
// instead, taking bits 20:0 from the west half's forward register.
module efpga_ram_east
  import efpga_pkg::*;
(
  input  logic                           clk,
  input  logic                           user_rst_n,
  input  logic [TRACKS-1:0]              crossing_in,
  output logic [TRACKS-1:0]              crossing_out,

  input  logic                           port0_enable,
  input  logic                           port0_write,
  input  logic [8:0]                     port0_address,
  output logic [31:RAM_WEST_WRITE_BITS]  port0_write_data,
  output logic                           port1_enable,
  output logic [8:0]                     port1_address,
  input  logic [31:0]                    port0_read_data,
  input  logic [31:0]                    port1_read_data,

  input  logic [RAM_WEST_WRITE_BITS-1:0] forward_west,
  output logic [31:RAM_WEST_WRITE_BITS]  forward_east,
  output logic                           port1_read_pending,
  output logic                           forward_pending,

  input  logic                           cfg_clk,
  input  logic                           cfg_rst_n,
  input  logic                           test_mode,
  input  logic [31:0]                    cfg_wdata,
  input  logic                           cfg_write,
  input  logic                           cfg_advance,
  input  logic                           cfg_clear,
  input  logic                           cfg_token_in,
  output logic                           cfg_token_out,
  input  logic [31:0]                    cfg_rdata_in,
  output logic [31:0]                    cfg_rdata_out
);

  localparam int SELECT_WIDTH = 8;
  localparam int GROUPS = TRACKS / SELECT_WIDTH;
  localparam int EAST_WRITE_BITS = 32 - RAM_WEST_WRITE_BITS;

  logic [RAM_EAST_BITS-1:0]   config_bits;
  logic [TRACKS-1:0]          crossing_tap;
  logic [RAM_EAST_INPUTS-1:0] selected;
  logic [RAM_EAST_INPUTS-1:0] request;

  logic                       port1_request;
  logic                       collision;
  logic                       port0_read_pending;
  logic [31:0]                port0_data;
  logic [31:0]                port1_data;

  efpga_config_rows #(
    .ROWS (RAM_EAST_ROWS),
    .BITS (RAM_EAST_BITS)
  ) u_config_rows (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .test_mode   (test_mode),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_advance (cfg_advance),
    .cfg_clear   (cfg_clear),
    .token_in    (cfg_token_in),
    .token_out   (cfg_token_out),
    .rdata_in    (cfg_rdata_in),
    .rdata_out   (cfg_rdata_out),
    .config_bits (config_bits)
  );

  // Input selects
  // Tile input 32 + n reads the eight neighbouring westbound tracks of group
  // n mod 4, and its code is the n-th field of this half's rows.
  for (genvar n = 0; n < RAM_EAST_INPUTS; n++) begin : g_input
    logic [2:0]              code;
    logic [SELECT_WIDTH-1:0] candidate;
    logic [SELECT_WIDTH-1:0] decoded;

    assign code = config_bits[3*n+:3];
    assign candidate = crossing_tap[SELECT_WIDTH * (n % GROUPS)+:SELECT_WIDTH];

    for (genvar k = 0; k < SELECT_WIDTH; k++) begin : g_candidate
      assign decoded[k] = code == 3'(k);
    end

    assign selected[n] = |(candidate & decoded);
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (!user_rst_n) begin
      request <= '0;
    end else begin
      request <= selected;
    end
  end

  assign port0_write_data = request[EAST_WRITE_BITS-1:0];
  assign port1_request = request[EAST_WRITE_BITS];
  assign port1_address = request[EAST_WRITE_BITS+1+:9];

  // The macro gives no defined result for a read of the address being written.
  assign collision = port0_enable & port0_write & port1_request & (port0_address == port1_address);
  assign port1_enable = port1_request & ~collision;

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!user_rst_n) begin
      port0_read_pending <= 1'b0;
      port1_read_pending <= 1'b0;
      forward_pending <= 1'b0;
      forward_east <= '0;
    end else begin
      port0_read_pending <= port0_enable & ~port0_write;
      port1_read_pending <= port1_request;
      forward_pending <= collision;
      forward_east <= port0_write_data;
    end
  end

  // Read data registers
  always_ff @(posedge clk) begin
    if (!user_rst_n) begin
      port0_data <= '0;
    end else if (port0_read_pending) begin
      port0_data <= port0_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!user_rst_n) begin
      port1_data <= '0;
    end else if (port1_read_pending) begin
      port1_data <= forward_pending ? {forward_east, forward_west} : port1_read_data;
    end
  end

  // Westbound track selects
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    localparam int I = t;
    localparam int J = (t + TRACKS / 2) % TRACKS;

    logic       enable;
    logic [1:0] slot;
    logic [3:0] slot_select;
    logic [3:0] slot_data;
    logic       slot_value;

    assign enable = config_bits[RAM_EAST_TRACK_BASE + 3*t];
    assign slot = config_bits[RAM_EAST_TRACK_BASE + 3*t + 1+:2];
    assign slot_data = {port0_data[J], port1_data[J], port0_data[I], port1_data[I]};

    // One-hot AND-OR select
    assign slot_select = 4'b0001 << slot;
    assign slot_value = |(slot_select & slot_data);

    efpga_crossing_select u_crossing_select (
      .insert     (enable),
      .read_value (slot_value),
      .passing    (crossing_in[t]),
      .crossing   (crossing_out[t]),
      .tap        (crossing_tap[t])
    );
  end

endmodule
