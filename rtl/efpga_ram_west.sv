// West half of a RAM tile, in the strip between the west partition and the SRAM.
// It takes port 0 enable, write, address and write data bits 20:0 from the
// eastbound crossing tracks through 8:1 selects and input registers, and puts
// read data on the eastbound tracks from its own pair of read data registers.
// The east half takes the other write data bits and decides a same-address
// collision, so the two halves swap their registered write bits and the east
// half sends back the port 1 load and forward flags.
module efpga_ram_west
  import efpga_pkg::*;
(
  input  logic                           clk,
  input  logic                           user_rst_n,
  input  logic [TRACKS-1:0]              crossing_in,
  output logic [TRACKS-1:0]              crossing_out,

  output logic                           port0_enable,
  output logic                           port0_write,
  output logic [8:0]                     port0_address,
  output logic [RAM_WEST_WRITE_BITS-1:0] port0_write_data,
  input  logic [31:0]                    port0_read_data,
  input  logic [31:0]                    port1_read_data,

  output logic [RAM_WEST_WRITE_BITS-1:0] forward_west,
  input  logic [31:RAM_WEST_WRITE_BITS]  forward_east,
  input  logic                           port1_read_pending,
  input  logic                           forward_pending,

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

  logic [RAM_WEST_BITS-1:0]   config_bits;
  logic [TRACKS-1:0]          crossing_tap;
  logic [RAM_WEST_INPUTS-1:0] selected;
  logic [RAM_WEST_INPUTS-1:0] request;

  logic                       port0_read_pending;
  logic [31:0]                port0_data;
  logic [31:0]                port1_data;

  efpga_config_rows #(
    .ROWS (RAM_WEST_ROWS),
    .BITS (RAM_WEST_BITS)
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
  // Input m reads the eight neighbouring eastbound tracks of group m mod 4,
  // which all stand in this strip, so no tap crosses the SRAM. Each group
  // serves exactly eight inputs, so every input can have a track of its own.
  for (genvar m = 0; m < RAM_WEST_INPUTS; m++) begin : g_input
    logic [2:0]              code;
    logic [SELECT_WIDTH-1:0] candidate;
    logic [SELECT_WIDTH-1:0] decoded;

    assign code = config_bits[3*m+:3];
    assign candidate = crossing_tap[SELECT_WIDTH * (m % GROUPS)+:SELECT_WIDTH];

    for (genvar k = 0; k < SELECT_WIDTH; k++) begin : g_candidate
      assign decoded[k] = code == 3'(k);
    end

    assign selected[m] = |(candidate & decoded);
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (!user_rst_n) begin
      request <= '0;
    end else begin
      request <= selected;
    end
  end

  assign port0_enable = request[0];
  assign port0_write = request[1];
  assign port0_address = request[10:2];
  assign port0_write_data = request[RAM_WEST_INPUTS-1:11];

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!user_rst_n) begin
      port0_read_pending <= 1'b0;
      forward_west <= '0;
    end else begin
      port0_read_pending <= port0_enable & ~port0_write;
      forward_west <= port0_write_data;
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

  // Eastbound track selects
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    localparam int I = t;
    localparam int J = (t + TRACKS / 2) % TRACKS;

    logic       enable;
    logic [1:0] slot;
    logic [3:0] slot_select;
    logic [3:0] slot_data;
    logic       slot_value;

    assign enable = config_bits[RAM_WEST_TRACK_BASE + 3*t];
    assign slot = config_bits[RAM_WEST_TRACK_BASE + 3*t + 1+:2];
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
