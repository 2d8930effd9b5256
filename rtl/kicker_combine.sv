// Filtered differences minus the filtered sum, rounded into the kicker register.
module kicker_combine
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PICKUPS-1:0][DFIR_W-1:0] diff_i,
  input  logic [PICKUPS-1:0][DFIR_W-1:0] diff_q,
  input  logic [PICKUPS-1:0] diff_valid,
  input  logic [SFIR_W-1:0] sum_i,
  input  logic [SFIR_W-1:0] sum_q,
  input  logic sum_valid,
  output logic [KICK_W-1:0] kick_i,
  output logic [KICK_W-1:0] kick_q,
  output logic kick_valid
);

  localparam int HALF_W = DFIR_W + 1;
  localparam int TOTAL_W = DFIR_W + 2;
  localparam int KICK_SUM_W = 32;
  localparam int SHIFT = 14;
  localparam int ROUND = 2 ** (SHIFT - 1);

  // HOP REGISTERS
  // The filters of pickups 0 and 3 sit far from the combiner, so their
  // outputs cross the first stage with no adder behind them.
  logic [PICKUPS-1:0][DFIR_W-1:0] hop_i;
  logic [PICKUPS-1:0][DFIR_W-1:0] hop_q;
  logic [PICKUPS-1:0] hop_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_i <= '0;
      hop_q <= '0;
      hop_valid <= '0;
    end else begin
      hop_i <= diff_i;
      hop_q <= diff_q;
      hop_valid <= diff_valid;
    end
  end

  // HALF SUMS
  // Registered on each half of the die before they meet at the centre.
  logic signed [HALF_W-1:0] west_i;
  logic signed [HALF_W-1:0] west_q;
  logic signed [HALF_W-1:0] east_i;
  logic signed [HALF_W-1:0] east_q;
  logic west_valid;
  logic east_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_i <= '0;
      west_q <= '0;
      east_i <= '0;
      east_q <= '0;
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_i <= HALF_W'($signed(hop_i[0])) + HALF_W'($signed(hop_i[1]));
      west_q <= HALF_W'($signed(hop_q[0])) + HALF_W'($signed(hop_q[1]));
      east_i <= HALF_W'($signed(hop_i[2])) + HALF_W'($signed(hop_i[3]));
      east_q <= HALF_W'($signed(hop_q[2])) + HALF_W'($signed(hop_q[3]));
      west_valid <= hop_valid[0] & hop_valid[1];
      east_valid <= hop_valid[2] & hop_valid[3];
    end
  end

  // DIFFERENCE TOTAL AND ROUNDING
  // The rounding constant is added at the centre, away from the long wires.
  logic signed [TOTAL_W-1:0] total_i;
  logic signed [TOTAL_W-1:0] total_q;
  logic total_valid;
  logic signed [KICK_SUM_W-1:0] rounded_i;
  logic signed [KICK_SUM_W-1:0] rounded_q;
  logic rounded_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i <= '0;
      total_q <= '0;
      total_valid <= 1'b0;
      rounded_i <= '0;
      rounded_q <= '0;
      rounded_valid <= 1'b0;
    end else begin
      total_i <= TOTAL_W'(west_i) + TOTAL_W'(east_i);
      total_q <= TOTAL_W'(west_q) + TOTAL_W'(east_q);
      total_valid <= west_valid & east_valid;
      rounded_i <= KICK_SUM_W'(total_i) + KICK_SUM_W'(ROUND);
      rounded_q <= KICK_SUM_W'(total_q) + KICK_SUM_W'(ROUND);
      rounded_valid <= total_valid;
    end
  end

  // KICKER REGISTER
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [KICK_SUM_W-1:0] kick_sum_i;   // low bits only carry
  logic signed [KICK_SUM_W-1:0] kick_sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign kick_sum_i = rounded_i - KICK_SUM_W'($signed(sum_i));
  assign kick_sum_q = rounded_q - KICK_SUM_W'($signed(sum_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_i <= '0;
      kick_q <= '0;
      kick_valid <= 1'b0;
    end else begin
      kick_i <= saturate(kick_sum_i[KICK_SUM_W-1:SHIFT]);
      kick_q <= saturate(kick_sum_q[KICK_SUM_W-1:SHIFT]);
      kick_valid <= rounded_valid & sum_valid;
    end
  end

  // The sum already holds the rounding constant, so the caller only drops
  // its low bits.
  function automatic logic [KICK_W-1:0] saturate(input logic signed [KICK_SUM_W-SHIFT-1:0] shifted);
    if (shifted > (KICK_SUM_W-SHIFT)'(2 ** (KICK_W - 1) - 1)) return {1'b0, {(KICK_W-1){1'b1}}};
    if (shifted < -(KICK_SUM_W-SHIFT)'(2 ** (KICK_W - 1))) return {1'b1, {(KICK_W-1){1'b0}}};
    return shifted[KICK_W-1:0];
  endfunction

endmodule
