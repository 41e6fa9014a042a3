// Configuration clock, its phase output and the resets of both domains.
// cfg_clk is the divider flop, so each of its rising edges falls on a rising
// edge of clk. rst_n passes one synchronizer on clk, and every reset is taken
// from it on clk edges:
//   F     first rising clk edge that takes rst_n low into the synchronizer
//   F+1   clk_rst_n falls; the run control takes it at F+2, so user reset is
//         held at F+3 and the RAM tiles' input registers take no request then
//   F+3   cfg_hold falls and clears the configuration reset flop at once, so
//         the configuration latches, which select and drive the RAM tiles'
//         inputs, change only a full cycle after user reset is held
//   F+4   the divider stops low and cfg_phase is held at 1
// On release the divider restarts with cfg_hold, so that the first rising
// cfg_clk edge, the fifth clk edge after rst_n rises, also releases the
// configuration reset. In test mode the clock mux hands cfg_clk over to clk
// and both resets are held released.
module efpga_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic clk_rst_n,
  output logic cfg_rst_n
);

  logic       divider;
  logic [1:0] cfg_hold;
  logic       cfg_reset_stage;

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

  // Divide by two, stopped low while cfg_hold is low
  always_ff @(posedge clk) begin
    if (!cfg_hold[1]) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // cfg_phase is high while the divider is low, which is the clk cycle that
  // ends with a cfg_clk rising edge. It is its own flop to keep the output
  // port off the clock net.
  always_ff @(posedge clk) begin
    if (!cfg_hold[1]) begin
      cfg_phase <= 1'b1;
    end else begin
      cfg_phase <= divider;
    end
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
  // edge before the first cfg_clk edge, which then releases the flop.
  sky130_fd_sc_hd__dfrtp_1 u_cfg_reset_sync (
    .CLK     (cfg_clk),
    .D       (1'b1),
    .RESET_B (cfg_hold[1]),
    .Q       (cfg_reset_stage)
  );

  sky130_fd_sc_hd__or2_1 u_cfg_test_bypass (
    .A (cfg_reset_stage),
    .B (test_mode),
    .X (cfg_rst_n)
  );

endmodule
