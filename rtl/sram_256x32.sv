// Two-port 256 x 32 SRAM with its read data registered beside the macro.
module sram_256x32 (
  input  logic clk,
  input  logic rst_n,              // clears the read register only
  input  logic w_en,
  input  logic [7:0] w_addr,
  input  logic [31:0] w_data,
  input  logic [3:0] w_mask,
  input  logic r_en,
  input  logic [7:0] r_addr,
  input  logic r_bypass,           // load r_bypass_data instead of the macro word
  input  logic [31:0] r_bypass_data,
  output logic [31:0] r_data
);

  logic [31:0] macro_dout1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_dout0;   // port 0 never reads
  /* verilator lint_on UNUSEDSIGNAL */

  // Port 0 only writes and port 1 only reads. The read word appears after the
  // falling edge and is registered on the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~w_en),
    .web0   (1'b0),
    .wmask0 (w_mask),
    .addr0  (w_addr),
    .din0   (w_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~r_en),
    .addr1  (r_addr),
    .dout1  (macro_dout1)
  );

  // The bypass select must be settled well before the falling edge. The macro
  // word then passes one AND-OR level on its half cycle to the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) r_data <= '0;
    else r_data <= r_bypass ? r_bypass_data : macro_dout1;
  end

endmodule
