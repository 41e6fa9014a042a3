// Four-state reset check of the synthesized netlists
`timescale 1ns/1ps
module efpga_fourstate_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [63:0] user_in = 64'd0;
  reg [7:0] scan_in = 8'd0;

  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [63:0] user_out;
  wire [3:0] user_irq;
  wire cfg_phase;
  wire [7:0] scan_out;

  efpga_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr (12'd0),
    .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata (32'd0),
    .s_axi_wstrb (4'd0),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b1),
    .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr (12'd0),
    .s_axi_arprot (3'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b1),
    .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp),
    .user_in (user_in),
    .user_out (user_out),
    .user_irq (user_irq),
    .cfg_phase (cfg_phase),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  always #6.41 clk = ~clk;

  // Control outputs
  wire [81:0] control = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                         s_axi_arready, s_axi_rvalid, s_axi_rresp,
                         user_out, user_irq, cfg_phase};

  integer cycle;
  integer unknown;

  // Every reset acts on clk edges: user registers clear at F+3 and the
  // configuration domain after F+3, and cfg_phase is held at 1 from F+4
  // (interface, section "Reset edges"), where F is the first edge of reset.
  // So every control output must be known from the fifth edge on.
  initial begin
    unknown = 0;
    for (cycle = -8; cycle < 24; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == -1)
        rst_n = 1'b1;
      if (cycle >= -4 && ^control === 1'bx) begin
        unknown = unknown + 1;
        $display("cycle %0d: unknown control output %b", cycle, control);
      end
    end

    if (unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
