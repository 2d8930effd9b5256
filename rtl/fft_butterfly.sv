// Radix-2 butterfly of the snapshot transform, also forming the cross spectrum.
module fft_butterfly (
  input  logic clk,
  input  logic conjugate,                 // 1 forms x1 conj(w) instead of a butterfly
  input  logic [31:0] x0,                 // words hold imaginary in 31:16, real in 15:0
  input  logic [31:0] x1,
  input  logic [31:0] w,
  output logic [31:0] y0,                 // (x0 + x1 w) / 2, four cycles after the inputs
  output logic [31:0] y1,                 // (x0 - x1 w) / 2
  output logic signed [24:0] product_re,  // x1 conj(w) / 256, three cycles after the inputs
  output logic signed [24:0] product_im
);

  // OPERANDS
  logic signed [15:0] x1_re;
  logic signed [15:0] x1_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  assign x1_re = x1[15:0];
  assign x1_im = x1[31:16];
  assign w_re = w[15:0];
  assign w_im = w[31:16];

  // STAGES 1 AND 2: FOUR REAL PRODUCTS
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;

  split_multiplier #(.A_W(16), .B_W(16), .SLICE_W(4)) u_mult_re_re (
    .clk (clk), .a (x1_re), .b (w_re), .product (re_re)
  );

  split_multiplier #(.A_W(16), .B_W(16), .SLICE_W(4)) u_mult_im_im (
    .clk (clk), .a (x1_im), .b (w_im), .product (im_im)
  );

  split_multiplier #(.A_W(16), .B_W(16), .SLICE_W(4)) u_mult_re_im (
    .clk (clk), .a (x1_re), .b (w_im), .product (re_im)
  );

  split_multiplier #(.A_W(16), .B_W(16), .SLICE_W(4)) u_mult_im_re (
    .clk (clk), .a (x1_im), .b (w_re), .product (im_re)
  );

  // ALIGNMENT OF X0 AND MODE
  logic [31:0] x0_stage1;
  logic [31:0] x0_stage2;
  logic [31:0] x0_stage3;
  logic conjugate_stage1;
  logic conjugate_stage2;

  always_ff @(posedge clk) begin
    x0_stage1 <= x0;
    x0_stage2 <= x0_stage1;
    x0_stage3 <= x0_stage2;
    conjugate_stage1 <= conjugate;
    conjugate_stage2 <= conjugate_stage1;
  end

  // STAGE 3: COMPLEX COMBINE
  // The butterfly rounds at bit 15 and the cross spectrum truncates at bit 8,
  // so only bits 32:8 of the sums are kept.
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] round_bit;
  logic signed [24:0] combined_re;
  logic signed [24:0] combined_im;

  assign round_bit = conjugate_stage2 ? 33'sd0 : 33'sd16384;

  always_comb begin
    if (conjugate_stage2) begin
      sum_re = 33'(re_re) + 33'(im_im);
      sum_im = 33'(im_re) - 33'(re_im);
    end else begin
      sum_re = 33'(re_re) - 33'(im_im) + round_bit;
      sum_im = 33'(re_im) + 33'(im_re) + round_bit;
    end
  end

  always_ff @(posedge clk) begin
    combined_re <= sum_re[32:8];
    combined_im <= sum_im[32:8];
  end

  assign product_re = combined_re;
  assign product_im = combined_im;

  // STAGE 4: SUM AND DIFFERENCE, HALVED
  // Snapshot samples are at most 2^14 per component and every stage halves,
  // so the sums are formed in 17 bits without an overflow check.
  logic signed [16:0] t_re;
  logic signed [16:0] t_im;
  logic signed [16:0] top_re;
  logic signed [16:0] top_im;
  logic signed [16:0] bottom_re;
  logic signed [16:0] bottom_im;

  assign t_re = combined_re[23:7];
  assign t_im = combined_im[23:7];
  assign top_re = 17'($signed(x0_stage3[15:0])) + t_re;
  assign top_im = 17'($signed(x0_stage3[31:16])) + t_im;
  assign bottom_re = 17'($signed(x0_stage3[15:0])) - t_re;
  assign bottom_im = 17'($signed(x0_stage3[31:16])) - t_im;

  always_ff @(posedge clk) begin
    y0 <= {top_im[16:1], top_re[16:1]};
    y1 <= {bottom_im[16:1], bottom_re[16:1]};
  end

  logic [19:0] unused_bits;
  assign unused_bits = {sum_re[7:0], sum_im[7:0], top_re[0], top_im[0], bottom_re[0], bottom_im[0]};

endmodule
