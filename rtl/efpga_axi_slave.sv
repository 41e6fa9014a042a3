// AXI4-Lite slave for the configuration registers.
// A write executes at the edge where its address and data handshakes are both
// complete. A read executes at the first edge after its address handshake at
// which no write executes and the configuration sequencer is idle, so a write
// that arrives with a read goes first and the read sees its result. Every
// ready stays low while its response is outstanding. axi_rst_n clears the
// slave one clk edge after rst_n is taken, two edges ahead of the rest of
// the configuration domain, and is released with it (efpga_clocking).
module efpga_axi_slave (
  input  logic        cfg_clk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_error,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error,
  input  logic        sequencer_busy
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        address_taken;
  logic        data_taken;
  logic        read_taken;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic [9:0]  held_write_address;
  logic [31:0] held_write_data;
  logic [9:0]  held_read_address;
  logic        next_address_held;
  logic        next_data_held;
  logic        next_read_held;
  logic        next_bvalid;
  logic        next_rvalid;

  // Handshakes
  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken = s_axi_wvalid & s_axi_wready;
  assign read_taken = s_axi_arvalid & s_axi_arready;

  // Requests to the register map
  assign write_request = (address_held | address_taken) & (data_held | data_taken);
  assign write_address = address_held ? held_write_address : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_write_data : s_axi_wdata;

  assign read_request = (read_held | read_taken) & ~write_request & ~sequencer_busy;
  assign read_address = read_held ? held_read_address : s_axi_araddr[11:2];

  // Channel state
  assign next_address_held = (address_held | address_taken) & ~write_request;
  assign next_data_held = (data_held | data_taken) & ~write_request;
  assign next_read_held = (read_held | read_taken) & ~read_request;
  assign next_bvalid = write_request | (s_axi_bvalid & ~s_axi_bready);
  assign next_rvalid = read_request | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge cfg_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      address_held <= next_address_held;
      data_held <= next_data_held;
      read_held <= next_read_held;
      s_axi_awready <= ~next_address_held & ~next_bvalid;
      s_axi_wready <= ~next_data_held & ~next_bvalid;
      s_axi_arready <= ~next_read_held & ~next_rvalid;
      s_axi_bvalid <= next_bvalid;
      s_axi_rvalid <= next_rvalid;
    end
  end

  // Held requests
  always_ff @(posedge cfg_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      held_write_address <= '0;
      held_write_data <= '0;
      held_read_address <= '0;
    end else begin
      if (address_taken) begin
        held_write_address <= s_axi_awaddr[11:2];
      end
      if (data_taken) begin
        held_write_data <= s_axi_wdata;
      end
      if (read_taken) begin
        held_read_address <= s_axi_araddr[11:2];
      end
    end
  end

  // Responses
  always_ff @(posedge cfg_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (write_request) begin
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end
      if (read_request) begin
        s_axi_rresp <= read_error ? SLVERR : OKAY;
        s_axi_rdata <= read_error ? 32'h0 : read_data;
      end
    end
  end

endmodule
