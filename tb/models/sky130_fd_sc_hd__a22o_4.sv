// Simulation model of the kit's a22o cell for the project's own runs.
module sky130_fd_sc_hd__a22o_4 (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic X
);

  assign X = (A1 & A2) | (B1 & B2);

endmodule
