// Configuration clock, its phase output and the resets of both domains.
// cfg_clk is the divider flop, so each of its rising edges falls on a rising
// edge of clk. rst_n passes one synchronizer on clk and every reset follows
// on clk edges, counted from F, the first edge that takes rst_n low:
//   F+1   the synchronizer output falls and clears the AXI slave just after
//         the edge, so that no response from before the reset is offered
//         once rst_n has risen, however short its low; the run control
//         takes it at F+2, so user reset is held at F+3 and the RAM tiles'
//         input registers take no request then
//   F+3   cfg_hold falls and clears the configuration reset flop, so the
//         configuration latches that select and drive the RAM tiles' inputs
//         change only a full cycle after user reset is held; cfg_phase is 0
//   F+4   the divider stops low
// The run control stays in reset until cfg_hold is released, so that a
// short low of rst_n cannot raise the bypass enable again before RUN clears.
// On release the divider restarts with cfg_hold, and the first rising
// cfg_clk edge, the fifth clk edge after rst_n rises, releases the
// configuration reset and the AXI slave. In test mode the clock mux hands
// cfg_clk over to clk and every reset is held released.
module efpga_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic run_rst_n,
  output logic cfg_rst_n,
  output logic axi_rst_n
);

  logic       clk_rst_n;
  logic       divider;
  logic [1:0] cfg_hold;
  logic       cfg_clear_n;
  logic       cfg_reset_stage;
  logic       axi_hold_n;

  efpga_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (clk_rst_n)
  );

  // Configuration reset hold, two clk edges behind clk_rst_n
  always_ff @(posedge clk) begin
    cfg_hold <= {cfg_hold[0], clk_rst_n};
  end

  assign run_rst_n = clk_rst_n & cfg_hold[0] & cfg_hold[1];

  // Divide by two, stopped low while cfg_hold is low
  always_ff @(posedge clk) begin
    if (!cfg_hold[1]) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // cfg_phase is high in the clk cycle that ends with a cfg_clk rising
  // edge, and low while the divider is stopped. It looks ahead through the
  // hold so that it never announces an edge that the stop takes away. It is
  // its own flop to keep the output port off the clock net.
  always_ff @(posedge clk) begin
    cfg_phase <= cfg_hold[0] & (divider | ~cfg_hold[1]);
  end

  efpga_clock_mux u_cfg_clock_mux (
    .clk_0   (divider),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (cfg_clk)
  );

  // Configuration reset
  // cfg_hold is a clk register, so this flop's clear is timed against
  // cfg_clk as a recovery and removal check and needs no second stage. The
  // clear is asserted just after the clk edge F+3 and released after the clk
  // edge before the first cfg_clk edge, which then releases the flop. Test
  // mode holds the clear off, since cfg_hold shifts scan data.
  sky130_fd_sc_hd__or2_1 u_cfg_clear_bypass (
    .A (cfg_hold[1]),
    .B (test_mode),
    .X (cfg_clear_n)
  );

  sky130_fd_sc_hd__dfrtp_1 u_cfg_reset_sync (
    .CLK     (cfg_clk),
    .D       (1'b1),
    .RESET_B (cfg_clear_n),
    .Q       (cfg_reset_stage)
  );

  sky130_fd_sc_hd__or2_1 u_cfg_test_bypass (
    .A (cfg_reset_stage),
    .B (test_mode),
    .X (cfg_rst_n)
  );

  // AXI slave reset
  // run_rst_n falls just after the clk edge F+1 and rises after cfg_hold is
  // released, before the first cfg_clk edge, while cfg_rst_n falls after
  // F+3 and is released at that cfg_clk edge. The AND of the two is
  // therefore asserted after F+1 and released with cfg_rst_n, and both of
  // its edges follow clk edges. run_rst_n is the AND of three registers of
  // one shift chain. After a low of rst_n of two clk cycles or more, one of
  // them stays low while the others change, so it does not glitch; a
  // shorter low, which the integration notes do not allow, can give a
  // glitch just after a clk edge while the slave is already cleared. Test
  // mode holds it released, since cfg_hold shifts scan data.
  sky130_fd_sc_hd__or2_1 u_axi_test_bypass (
    .A (run_rst_n),
    .B (test_mode),
    .X (axi_hold_n)
  );

  sky130_fd_sc_hd__and2_1 u_axi_clear (
    .A (cfg_rst_n),
    .B (axi_hold_n),
    .X (axi_rst_n)
  );

endmodule
