// Signed multiplier spread over two register stages.
module pipelined_multiplier #(
  parameter int A_W = 11,
  parameter int B_W = 16,
  parameter int BIAS = 0           // constant added to the product
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [A_W-1:0] a,
  input  logic [B_W-1:0] b,
  output logic [A_W+B_W-1:0] product
);

  localparam int P_W = A_W + B_W;
  localparam int LOW_W = (A_W + 1) / 2;
  localparam int HIGH_W = A_W - LOW_W;

  // FIRST STAGE
  // a is split in two, so each half is a short array with a short final adder.
  logic signed [B_W+LOW_W-1:0] low_part;
  logic signed [B_W+HIGH_W-1:0] high_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_part <= '0;
      high_part <= '0;
    end else begin
      low_part <= $signed(b) * $signed({1'b0, a[LOW_W-1:0]});
      high_part <= $signed(b) * $signed(a[A_W-1:LOW_W]);
    end
  end

  // SECOND STAGE
  logic signed [P_W-1:0] low_wide;
  logic signed [P_W-1:0] high_wide;

  assign low_wide = P_W'(low_part);
  assign high_wide = P_W'(high_part);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) product <= '0;
    else product <= (high_wide <<< LOW_W) + low_wide + P_W'(BIAS);
  end

endmodule
