// Signed multiplier spread over two register stages.
module pipelined_multiplier #(
  parameter int A_W = 11,
  parameter int B_W = 16,
  parameter int BIAS = 0           // constant added to the product
) (
  input  logic clk,
  input  logic rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [A_W-1:0] a,                      // only the digit signs are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [(A_W+1)/2-1:0][1:0] a_digits,   // {two, one} of each radix-4 digit of a
  input  logic [B_W-1:0] b,
  output logic [A_W+B_W-1:0] product
);

  localparam int P_W = A_W + B_W;
  localparam int DIGITS = (A_W + 1) / 2;   // radix-4 digits of a
  localparam int ROW_W = B_W + 1;
  localparam int ROWS = DIGITS + 1;        // one row per digit and a constant row
  localparam int LEVELS = levels(ROWS);

  // Each row is kept without sign extension. Its sign bit is inverted and
  // 2**B_W is taken off once per row, in the constant row with the bias.
  localparam logic [P_W-1:0] OFFSET = row_offset();

  function automatic int levels(input int count);
    int depth;
    depth = 0;
    while (count > 2) begin
      count = count - count / 3;
      depth++;
    end
    return depth;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) count = count - count / 3;
    return count;
  endfunction

  function automatic logic [P_W-1:0] row_offset();
    logic [P_W-1:0] total;
    total = P_W'(BIAS);
    for (int d = 0; d < DIGITS; d++) total = total - (P_W'(1) << (B_W + 2 * d));
    return total;
  endfunction

  // BOOTH DIGITS OF A
  // The caller keeps the magnitude of each digit in a register beside a, so
  // the first stage starts at the row select. The sign of a digit is its top
  // bit of a.
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    assign one[d] = a_digits[d][0];
    assign two[d] = a_digits[d][1];

    if (2 * d + 1 < A_W) begin : g_sign
      assign negative[d] = a[2*d+1];
    end else begin : g_top
      assign negative[d] = a[A_W-1];
    end
  end

  // PARTIAL PRODUCT ROWS
  // The negation of digit d is completed by a one at bit 2d, which rides in
  // the free low bits of the next row, or for the last digit in the constant
  // row.
  logic [ROW_W-1:0] b_wide;
  logic [ROWS-1:0][P_W-1:0] rows;

  assign b_wide = {b[B_W-1], b};

  for (genvar d = 0; d < DIGITS; d++) begin : g_row
    logic [ROW_W-1:0] chosen;
    logic [ROW_W-1:0] signed_row;
    logic [P_W-1:0] carry_in;

    assign chosen = ({ROW_W{one[d]}} & b_wide) | ({ROW_W{two[d]}} & {b_wide[ROW_W-2:0], 1'b0});
    assign signed_row = chosen ^ {ROW_W{negative[d]}};

    if (d == 0) begin : g_first
      assign carry_in = '0;
    end else begin : g_next
      assign carry_in = P_W'(negative[d-1]) << (2 * d - 2);
    end

    assign rows[d] = ((P_W'({~signed_row[ROW_W-1], signed_row[ROW_W-2:0]}) << (2 * d)) | carry_in);
  end

  assign rows[DIGITS] = OFFSET + (P_W'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // CARRY-SAVE TREE
  // Rows are added three at a time into a sum and a carry word until two are
  // left. The carry words lose their top bit, which is beyond the product.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  logic [ROWS-1:0][P_W-1:0] tree [LEVELS+1];   // rows beyond a level's count are unused
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

  assign tree[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_add
      logic [P_W-1:0] x;
      logic [P_W-1:0] y;
      logic [P_W-1:0] z;

      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g] = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end
  end

  // FIRST STAGE
  // Bit 0 of the carry word is always zero and is not registered.
  logic [P_W-1:0] sum_word;
  logic [P_W-1:1] carry_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= '0;
      carry_word <= '0;
    end else begin
      sum_word <= tree[LEVELS][0];
      carry_word <= tree[LEVELS][1][P_W-1:1];
    end
  end

  // SECOND STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) product <= '0;
    else product <= sum_word + {carry_word, 1'b0};
  end

endmodule
