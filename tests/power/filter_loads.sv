`timescale 1ns/1ps
// Counts the loads of a channel filter's current and shadow tap banks over a bench run.
module filter_loads #(
  parameter int BANDS = 3
) (
  input logic clk,
  input logic rst_n,
  input logic in_mark,
  input logic tap_we,
  input logic [1:0] tap_index
);

  longint cycles = 0;
  longint marks = 0;
  longint shadow_loads = 0;
  longint band_loads [BANDS];
  longint tap_writes [BANDS];

  initial begin
    for (int n = 0; n < BANDS; n++) begin
      band_loads[n] = 0;
      tap_writes[n] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      marks += in_mark;
      shadow_loads += in_mark | tap_we;
      for (int n = 0; n < BANDS; n++) begin
        band_loads[n] += in_mark | (tap_we && tap_index == 2'(n));
        tap_writes[n] += tap_we && tap_index == 2'(n);
      end
    end
  end

  final begin
    $display("LOADS %m cycles=%0d end_ns=%0.1f", cycles, $realtime);
    $display("LOADS %m group=current loads=%0d", marks);
    $display("LOADS %m group=shadow loads=%0d", shadow_loads);
    for (int n = 0; n < BANDS; n++)
      $display("LOADS %m group=shadow_band%0d loads=%0d tap_writes=%0d", n, band_loads[n], tap_writes[n]);
  end

endmodule

bind channel_fir filter_loads #(.BANDS (gesso_pkg::BANDS)) u_loads (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_mark   (in_mark),
  .tap_we    (tap_we),
  .tap_index (tap_index)
);
