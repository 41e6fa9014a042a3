// Fabric loop-cut cells with a simulation delay
`timescale 1ns/1ps

// The partition uses these two kit cells only as u_turn and u_bypass, and
// every fabric loop passes one of them. A loop that a random configuration
// closes then steps in 50 ps, where with zero-delay cells the simulator
// cannot settle the first time step.

// Switch-box turn
module sky130_fd_sc_hd__a222oi_1 (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  input  wire C1,
  input  wire C2,
  output wire Y
);

  assign #0.05 Y = ~((A1 & A2) | (B1 & B2) | (C1 & C2));

endmodule

// Tile output bypass
module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign #0.05 X = S ? A1 : A0;

endmodule
