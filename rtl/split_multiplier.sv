// Signed multiplier over two register stages, split into slices of the second operand.
module split_multiplier #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int SLICE_W = 4
) (
  input  logic clk,
  input  logic signed [A_W-1:0] a,
  input  logic signed [B_W-1:0] b,
  output logic signed [A_W+B_W-1:0] product
);

  localparam int SLICES = B_W / SLICE_W;
  localparam int PART_W = A_W + SLICE_W + 1;

  if (SLICES * SLICE_W != B_W) begin : g_check
    $error("split_multiplier: B_W must be a multiple of SLICE_W");
  end

  // STAGE 1: ONE PARTIAL PRODUCT PER SLICE
  // Lower slices are unsigned and the top slice carries the sign of b.
  logic signed [PART_W-1:0] partial [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic signed [SLICE_W:0] slice;

    if (s == SLICES - 1) begin : g_top
      assign slice = {b[B_W-1], b[s*SLICE_W +: SLICE_W]};
    end else begin : g_low
      assign slice = {1'b0, b[s*SLICE_W +: SLICE_W]};
    end

    always_ff @(posedge clk) begin
      partial[s] <= PART_W'(a * slice);
    end
  end

  // STAGE 2: WEIGHTED SUM
  logic signed [A_W+B_W-1:0] total;

  always_comb begin
    total = '0;
    for (int s = 0; s < SLICES; s++) begin
      total = total + ((A_W+B_W)'(partial[s]) <<< (s * SLICE_W));
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
