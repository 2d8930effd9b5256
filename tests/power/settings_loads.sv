`timescale 1ns/1ps
// Counts the loads of the pending, staged and active settings copies over a bench run.
module settings_loads #(
  parameter int MARKS_W = 44
) (
  input logic clk,
  input logic rst_n,
  input logic [MARKS_W-1:0] write_select,
  input logic carry,
  input logic upd_we,
  input logic apply_set
);

  longint cycles = 0;
  longint pending_loads = 0;
  longint field_writes = 0;
  longint staged_loads = 0;
  longint carries = 0;
  longint updater_writes = 0;
  longint active_loads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      pending_loads += |write_select;
      field_writes += $countones(write_select);
      staged_loads += carry | upd_we;
      carries += carry;
      updater_writes += upd_we;
      active_loads += apply_set;
    end
  end

  final begin
    $display("LOADS %m cycles=%0d end_ns=%0.1f", cycles, $realtime);
    $display("LOADS %m group=pending loads=%0d field_writes=%0d", pending_loads, field_writes);
    $display("LOADS %m group=staged loads=%0d carries=%0d updater_writes=%0d", staged_loads, carries, updater_writes);
    $display("LOADS %m group=active loads=%0d", active_loads);
  end

endmodule

bind dsp_settings settings_loads #(.MARKS_W ($bits(marks))) u_loads (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_select (write_select),
  .carry        (carry),
  .upd_we       (upd_we),
  .apply_set    (apply_set)
);
