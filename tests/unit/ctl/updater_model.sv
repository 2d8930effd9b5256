// Stand-in for the coefficient updater in the settings testbenches.
module updater_model #(
  parameter int COMPUTE_CYCLES = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic recompute_req,
  output logic recompute_ack,
  input  logic swap_busy,

  // MEASUREMENT, started by the testbench
  input  logic measure,
  input  logic [4:0] measure_sel,
  input  logic [31:0] measure_data,

  output logic upd_we,
  output logic [4:0] upd_sel,
  output logic [31:0] upd_data,
  output logic taps_ready,
  output logic busy,
  output logic [15:0] update_count
);

  int remaining;
  int recomputes;                    // acknowledged requests, read by the testbench

  // Tap writes wait while swap_busy is high, as the real updater does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recompute_ack <= 1'b0;
      upd_we <= 1'b0;
      upd_sel <= 5'd0;
      upd_data <= 32'h0;
      taps_ready <= 1'b0;
      busy <= 1'b0;
      update_count <= 16'd0;
      remaining <= 0;
      recomputes <= 0;
    end else begin
      recompute_ack <= 1'b0;
      upd_we <= 1'b0;
      taps_ready <= 1'b0;

      if (!busy) begin
        if (measure) begin
          upd_we <= 1'b1;
          upd_sel <= measure_sel;
          upd_data <= measure_data;
          update_count <= update_count + 16'd1;
          busy <= 1'b1;
          remaining <= COMPUTE_CYCLES;
        end else if (recompute_req && !recompute_ack) begin
          recompute_ack <= 1'b1;
          recomputes <= recomputes + 1;
          busy <= 1'b1;
          remaining <= COMPUTE_CYCLES;
        end
      end else begin
        if (recompute_req && !recompute_ack) begin
          recompute_ack <= 1'b1;
          recomputes <= recomputes + 1;
        end
        if (!swap_busy) begin
          if (remaining == 1) begin
            taps_ready <= 1'b1;
            busy <= 1'b0;
          end
          remaining <= remaining - 1;
        end
      end
    end
  end

endmodule
