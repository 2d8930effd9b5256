// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;
  logic scan_off;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) stages <= 2'b00;
    else stages <= {stages[0], 1'b1};
  end

  // Scan bypasses the synchronizer so the tester controls the reset directly.
  // The selection is one a22o cell: mapped freely it was once built with a
  // consensus term, which carried the raw reset past the case analysis of
  // scan_mode into the logic that reads the synchronized reset.
  assign scan_off = ~scan_mode;

  sky130_fd_sc_hd__a22o_4 u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_off),
    .B2 (stages[1]),
    .X  (rst_out_n)
  );

endmodule
