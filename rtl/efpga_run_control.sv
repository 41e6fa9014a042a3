// User logic release from CONTROL.RUN.
// RUN comes from a cfg_clk register and is taken here on the next clk edge,
// which is safe because cfg_clk is clk divided by two. The bypass enable
// follows RUN and the user reset is released four clk cycles later, so every
// bypass is on before the first user cycle. Clearing RUN drops both at once.
// The clk domain reset clears all three through their D inputs, so user
// reset is asserted on a clk edge, like every other change of the user
// registers' D inputs.
module efpga_run_control (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic run,
  output logic cfg_bypass_en,
  output logic user_rst_n
);

  logic [2:0] release_delay;

  logic run_allowed;

  assign run_allowed = run & rst_n;

  always_ff @(posedge clk) begin
    release_delay <= {release_delay[1:0], cfg_bypass_en} & {3{run_allowed}};
  end

  // The bypass enable and user reset are kept flops, so that the constraints
  // can name them: the bypass enable's multicycle path starts at one, and the
  // config mode holds both outputs at 0.
  sky130_fd_sc_hd__dfxtp_1 u_bypass_enable (
    .CLK (clk),
    .D   (run_allowed),
    .Q   (cfg_bypass_en)
  );

  sky130_fd_sc_hd__dfxtp_1 u_user_reset (
    .CLK (clk),
    .D   (release_delay[2] & run_allowed),
    .Q   (user_rst_n)
  );

  // Release order
  // These two rules let the bypass enable be timed as a multicycle path.
  // They are off while the block's rst_n pin is low, since the run control
  // takes that reset two edges late and starts from any state.
  bypass_ahead_of_release: assert property (
    @(posedge clk) disable iff (!pin_rst_n)
      $rose(user_rst_n) |-> $past(cfg_bypass_en, 1) && $past(cfg_bypass_en, 2)
                            && $past(cfg_bypass_en, 3) && $past(cfg_bypass_en, 4)
  );

  bypass_rises_in_reset: assert property (
    @(posedge clk) disable iff (!pin_rst_n)
      $rose(cfg_bypass_en) |-> !user_rst_n
  );

endmodule
