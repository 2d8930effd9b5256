// Weighted sum of the four delayed pickup sums.
module sum_weight
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PICKUPS-1:0][DIFF_W-1:0] in_i,
  input  logic [PICKUPS-1:0][DIFF_W-1:0] in_q,
  input  logic [PICKUPS-1:0] in_valid,
  input  logic in_mark,
  input  logic [PICKUPS-1:0][WEIGHT_W-1:0] weight_next,
  output logic [CSUM_W-1:0] out_i,
  output logic [CSUM_W-1:0] out_q,
  output logic out_valid,
  output logic out_mark
);

  localparam int PROD_W = DIFF_W + WEIGHT_W;
  localparam int HALF_W = PROD_W + 1;
  localparam int TOTAL_W = PROD_W + 2;
  localparam int ROUND = 512;
  localparam int WEIGHT_DIGITS = (WEIGHT_W + 1) / 2;

  // Magnitude of each radix-4 digit of a weight, {two, one}.
  function automatic logic [WEIGHT_DIGITS-1:0][1:0] weight_digits(input logic [WEIGHT_W-1:0] value);
    logic [2*WEIGHT_DIGITS:0] wide;
    wide = {(2 * WEIGHT_DIGITS)'($signed(value)), 1'b0};
    for (int d = 0; d < WEIGHT_DIGITS; d++) begin
      weight_digits[d][0] = wide[2*d+1] ^ wide[2*d];
      weight_digits[d][1] = wide[2*d +: 3] == 3'b100 || wide[2*d +: 3] == 3'b011;
    end
  endfunction

  // WEIGHT TIMES SUM
  // Each pickup's weight register and its two multipliers are placed in that
  // pickup's slice, beside the delay line that feeds them. The mark arrives
  // one cycle before the first sample of the new set, so the multipliers read
  // a plain register. The rounding constant rides on pickup 0's product, so
  // the stages that cross the die carry one adder each.
  logic [PICKUPS-1:0][PROD_W-1:0] product_i;
  logic [PICKUPS-1:0][PROD_W-1:0] product_q;

  for (genvar k = 0; k < PICKUPS; k++) begin : g_pickup
    logic [WEIGHT_W-1:0] weight;
    logic [WEIGHT_DIGITS-1:0][1:0] digits;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight <= '0;
        digits <= '0;
      end else if (in_mark) begin
        weight <= weight_next[k];
        digits <= weight_digits(weight_next[k]);
      end
    end

    pipelined_multiplier #(
      .A_W  (WEIGHT_W),
      .B_W  (DIFF_W),
      .BIAS (k == 0 ? ROUND : 0)
    ) u_mul_i (
      .clk      (clk),
      .rst_n    (rst_n),
      .a        (weight),
      .a_digits (digits),
      .b        (in_i[k]),
      .product  (product_i[k])
    );

    pipelined_multiplier #(
      .A_W  (WEIGHT_W),
      .B_W  (DIFF_W),
      .BIAS (k == 0 ? ROUND : 0)
    ) u_mul_q (
      .clk      (clk),
      .rst_n    (rst_n),
      .a        (weight),
      .a_digits (digits),
      .b        (in_q[k]),
      .product  (product_q[k])
    );
  end

  // HALF SUMS
  // One register per half of the die: pickups 0 and 1 west, 2 and 3 east.
  logic signed [HALF_W-1:0] west_i;
  logic signed [HALF_W-1:0] west_q;
  logic signed [HALF_W-1:0] east_i;
  logic signed [HALF_W-1:0] east_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_i <= '0;
      west_q <= '0;
      east_i <= '0;
      east_q <= '0;
    end else begin
      west_i <= HALF_W'($signed(product_i[0])) + HALF_W'($signed(product_i[1]));
      west_q <= HALF_W'($signed(product_q[0])) + HALF_W'($signed(product_q[1]));
      east_i <= HALF_W'($signed(product_i[2])) + HALF_W'($signed(product_i[3]));
      east_q <= HALF_W'($signed(product_q[2])) + HALF_W'($signed(product_q[3]));
    end
  end

  // COMBINED SUM
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [TOTAL_W-1:0] total_i;      // low bits only carry
  logic signed [TOTAL_W-1:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total_i = TOTAL_W'(west_i) + TOTAL_W'(east_i);
  assign total_q = TOTAL_W'(west_q) + TOTAL_W'(east_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(total_i[TOTAL_W-1:10]);
      out_q <= saturate(total_q[TOTAL_W-1:10]);
    end
  end

  // VALID AND MARK
  logic [2:0] valid_pipe;
  logic [2:0] mark_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      mark_pipe <= '0;
      out_valid <= 1'b0;
      out_mark <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], &in_valid};
      mark_pipe <= {mark_pipe[1:0], in_mark};
      out_valid <= valid_pipe[2];
      out_mark <= mark_pipe[2];
    end
  end

  // The total already holds the rounding constant, so the caller only drops
  // its ten low bits.
  function automatic logic [CSUM_W-1:0] saturate(input logic signed [TOTAL_W-11:0] shifted);
    if (shifted > (TOTAL_W-10)'(2 ** (CSUM_W - 1) - 1)) return {1'b0, {(CSUM_W-1){1'b1}}};
    if (shifted < -(TOTAL_W-10)'(2 ** (CSUM_W - 1))) return {1'b1, {(CSUM_W-1){1'b0}}};
    return shifted[CSUM_W-1:0];
  endfunction

endmodule
