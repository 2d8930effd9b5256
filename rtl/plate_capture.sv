// Port registers of one pickup's two plates, then their difference and sum.
module plate_capture
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PLATE_W-1:0] a_i,
  input  logic [PLATE_W-1:0] a_q,
  input  logic a_valid,
  input  logic [PLATE_W-1:0] b_i,
  input  logic [PLATE_W-1:0] b_q,
  input  logic b_valid,
  output logic [DIFF_W-1:0] diff_i,
  output logic [DIFF_W-1:0] diff_q,
  output logic [DIFF_W-1:0] sum_i,
  output logic [DIFF_W-1:0] sum_q,
  output logic valid
);

  // PORT REGISTERS
  logic signed [PLATE_W-1:0] port_a_i;
  logic signed [PLATE_W-1:0] port_a_q;
  logic port_a_valid;
  logic signed [PLATE_W-1:0] port_b_i;
  logic signed [PLATE_W-1:0] port_b_q;
  logic port_b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_i <= '0;
      port_a_q <= '0;
      port_a_valid <= 1'b0;
      port_b_i <= '0;
      port_b_q <= '0;
      port_b_valid <= 1'b0;
    end else begin
      port_a_i <= a_i;
      port_a_q <= a_q;
      port_a_valid <= a_valid;
      port_b_i <= b_i;
      port_b_q <= b_q;
      port_b_valid <= b_valid;
    end
  end

  // DIFFERENCE AND SUM
  logic both_valid;
  logic signed [DIFF_W-1:0] wide_a_i;
  logic signed [DIFF_W-1:0] wide_a_q;
  logic signed [DIFF_W-1:0] wide_b_i;
  logic signed [DIFF_W-1:0] wide_b_q;

  assign both_valid = port_a_valid & port_b_valid;
  assign wide_a_i = DIFF_W'(port_a_i);
  assign wide_a_q = DIFF_W'(port_a_q);
  assign wide_b_i = DIFF_W'(port_b_i);
  assign wide_b_q = DIFF_W'(port_b_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_i <= '0;
      diff_q <= '0;
      sum_i <= '0;
      sum_q <= '0;
      valid <= 1'b0;
    end else begin
      diff_i <= both_valid ? wide_a_i - wide_b_i : '0;
      diff_q <= both_valid ? wide_a_q - wide_b_q : '0;
      sum_i <= both_valid ? wide_a_i + wide_b_i : '0;
      sum_q <= both_valid ? wide_a_q + wide_b_q : '0;
      valid <= both_valid;
    end
  end

endmodule
