// Complex direct-form FIR with one tap per band and two tap banks.
module channel_fir
  import gesso_pkg::*;
#(
  parameter int IN_W = DIFF_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [IN_W-1:0] in_i,
  input  logic [IN_W-1:0] in_q,
  input  logic in_valid,
  input  logic in_mark,
  input  logic tap_we,
  input  logic [1:0] tap_index,
  input  logic [31:0] tap_data,
  output logic [IN_W+TAP_W+1:0] out_i,
  output logic [IN_W+TAP_W+1:0] out_q,
  output logic out_valid,
  output logic [BANDS-1:0][31:0] taps_active
);

  localparam int PROD_W = IN_W + TAP_W;
  localparam int OUT_W = IN_W + TAP_W + 2;
  localparam int TAP_DIGITS = (TAP_W + 1) / 2;

  // Magnitude of each radix-4 digit of a tap component, {two, one}.
  function automatic logic [TAP_DIGITS-1:0][1:0] tap_digits(input logic [TAP_W-1:0] value);
    logic [2*TAP_DIGITS:0] wide;
    wide = {(2 * TAP_DIGITS)'($signed(value)), 1'b0};
    for (int d = 0; d < TAP_DIGITS; d++) begin
      tap_digits[d][0] = wide[2*d+1] ^ wide[2*d];
      tap_digits[d][1] = wide[2*d +: 3] == 3'b100 || wide[2*d +: 3] == 3'b011;
    end
  endfunction

  // TAP BANKS
  // The mark comes one cycle before the first sample of the new set and swaps
  // the banks, so the multipliers read the current taps with no select in
  // front of them. The digit magnitudes of the current taps are registered
  // with them, which takes the digit encoding out of the multiply stage. A
  // shadow write in the cycle of the mark lands in the new shadow bank.
  // Each bank holds its value for whole frames, so its clock is gated by its
  // own load term and the registers keep no hold multiplexer.
  logic [BANDS-1:0][31:0] current;
  logic [BANDS-1:0][1:0][TAP_DIGITS-1:0][1:0] current_digits;   // real, then imaginary
  logic [BANDS-1:0][31:0] shadow;
  logic clk_current;

  assign taps_active = current;

  clock_gate u_cg_current (
    .clk         (clk),
    .enable      (in_mark),
    .test_enable (test_enable),
    .gclk        (clk_current)
  );

  always_ff @(posedge clk_current or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_digits <= '0;
    end else begin
      current <= shadow;
      for (int n = 0; n < BANDS; n++) begin
        current_digits[n][0] <= tap_digits(shadow[n][15:0]);
        current_digits[n][1] <= tap_digits(shadow[n][31:16]);
      end
    end
  end

  for (genvar n = 0; n < BANDS; n++) begin : g_shadow
    logic write;
    logic clk_shadow;
    logic [31:0] bank;

    assign write = tap_we && tap_index == 2'(n);
    assign shadow[n] = bank;

    clock_gate u_cg_shadow (
      .clk         (clk),
      .enable      (in_mark | write),
      .test_enable (test_enable),
      .gclk        (clk_shadow)
    );

    always_ff @(posedge clk_shadow or negedge rst_n) begin
      if (!rst_n) bank <= '0;
      else bank <= write ? tap_data : current[n];
    end
  end

  // SAMPLE WINDOW
  // Tap n multiplies the input of n cycles ago.
  logic [BANDS-1:0][IN_W-1:0] window_i;
  logic [BANDS-1:0][IN_W-1:0] window_q;
  logic [BANDS-1:0] window_valid;
  logic [BANDS-1:1][IN_W-1:0] past_i;
  logic [BANDS-1:1][IN_W-1:0] past_q;
  logic [BANDS-1:1] past_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_i <= '0;
      past_q <= '0;
      past_valid <= '0;
    end else begin
      past_i[1] <= in_i;
      past_q[1] <= in_q;
      past_valid[1] <= in_valid;
      for (int n = 2; n < BANDS; n++) begin
        past_i[n] <= past_i[n-1];
        past_q[n] <= past_q[n-1];
        past_valid[n] <= past_valid[n-1];
      end
    end
  end

  assign window_i = {past_i, in_i};
  assign window_q = {past_q, in_q};
  assign window_valid = {past_valid, in_valid};

  // COMPLEX PRODUCTS
  // The tap is the operand that the multiplier splits and encodes, so the
  // samples, which arrive late from the neighbouring unit, see less logic.
  logic [BANDS-1:0][PROD_W-1:0] real_real;
  logic [BANDS-1:0][PROD_W-1:0] imag_imag;
  logic [BANDS-1:0][PROD_W-1:0] real_imag;
  logic [BANDS-1:0][PROD_W-1:0] imag_real;

  for (genvar n = 0; n < BANDS; n++) begin : g_tap
    pipelined_multiplier #(.A_W (TAP_W), .B_W (IN_W)) u_mul_rr (
      .clk (clk), .rst_n (rst_n),
      .a (current[n][15:0]), .a_digits (current_digits[n][0]), .b (window_i[n]), .product (real_real[n])
    );

    pipelined_multiplier #(.A_W (TAP_W), .B_W (IN_W)) u_mul_ii (
      .clk (clk), .rst_n (rst_n),
      .a (current[n][31:16]), .a_digits (current_digits[n][1]), .b (window_q[n]), .product (imag_imag[n])
    );

    pipelined_multiplier #(.A_W (TAP_W), .B_W (IN_W)) u_mul_ri (
      .clk (clk), .rst_n (rst_n),
      .a (current[n][31:16]), .a_digits (current_digits[n][1]), .b (window_i[n]), .product (real_imag[n])
    );

    pipelined_multiplier #(.A_W (TAP_W), .B_W (IN_W)) u_mul_ir (
      .clk (clk), .rst_n (rst_n),
      .a (current[n][15:0]), .a_digits (current_digits[n][0]), .b (window_q[n]), .product (imag_real[n])
    );
  end

  // SUM OVER THE TAPS
  logic signed [OUT_W-1:0] total_i;
  logic signed [OUT_W-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int n = 0; n < BANDS; n++) begin
      total_i = total_i + OUT_W'($signed(real_real[n])) - OUT_W'($signed(imag_imag[n]));
      total_q = total_q + OUT_W'($signed(real_imag[n])) + OUT_W'($signed(imag_real[n]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= total_i;
      out_q <= total_q;
    end
  end

  // VALID
  logic [1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], &window_valid};
      out_valid <= valid_pipe[1];
    end
  end

endmodule
