// Reset synchronizer: rst_n reaches only the first stage's D input, so the
// reset is asserted and released on clock edges, two edges after rst_n
// changes. Nothing else sees rst_n, so no register or SRAM input can change
// between two rising edges because of it.
module efpga_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Test mode holds the reset released so that scan shift sees no reset edge.
  sky130_fd_sc_hd__or2_1 u_test_bypass (
    .A (stage[1]),
    .B (test_mode),
    .X (sync_rst_n)
  );

endmodule
