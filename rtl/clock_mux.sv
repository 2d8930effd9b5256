// Glitch-free clock multiplexer with one synchronized enable per leg.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,        // 1 selects clk1, asynchronous
  input  logic rst_n,
  output logic clk_out
);

  logic leg0_sample;
  logic leg0_enable;
  logic leg1_sample;
  logic leg1_enable;

  // LEG 0
  always_ff @(posedge clk0 or negedge rst_n) begin
    if (!rst_n) leg0_sample <= 1'b0;
    else leg0_sample <= ~sel & ~leg1_enable;
  end

  // The enable moves on the falling edge, while its clock is low.
  always_ff @(negedge clk0 or negedge rst_n) begin
    if (!rst_n) leg0_enable <= 1'b0;
    else leg0_enable <= leg0_sample;
  end

  // LEG 1
  always_ff @(posedge clk1 or negedge rst_n) begin
    if (!rst_n) leg1_sample <= 1'b0;
    else leg1_sample <= sel & ~leg0_enable;
  end

  always_ff @(negedge clk1 or negedge rst_n) begin
    if (!rst_n) leg1_enable <= 1'b0;
    else leg1_enable <= leg1_sample;
  end

  // JOIN
  // One a22o cell joins the legs, so the constraints can set case analysis on
  // its enable pins A1 and B1.
  sky130_fd_sc_hd__a22o_4 u_join (
    .A1 (leg0_enable),
    .A2 (clk0),
    .B1 (leg1_enable),
    .B2 (clk1),
    .X  (clk_out)
  );

endmodule
