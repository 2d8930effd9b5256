// Integer delay of 0 to 255 samples for one complex stream.
module delay_line
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [DIFF_W-1:0] in_i,
  input  logic [DIFF_W-1:0] in_q,
  input  logic in_valid,
  input  logic [7:0] delay_next,
  input  logic apply,
  output logic [DIFF_W-1:0] out_i,
  output logic [DIFF_W-1:0] out_q,
  output logic out_valid,
  output logic out_mark
);

  // POINTERS AND FILL
  logic [7:0] write_pointer;
  logic [7:0] filled;              // cycles since reset, saturating
  logic [7:0] delay_active;
  logic apply_local;               // apply, registered beside the line
  logic [7:0] delay_staged;

  // Apply comes from the settings at the die's centre. It is registered here
  // first, so the long wire ends at a flip-flop and not at the SRAM address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_local <= 1'b0;
      delay_staged <= '0;
    end else begin
      apply_local <= apply;
      if (apply) delay_staged <= delay_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      filled <= '0;
      delay_active <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      if (filled != 8'hFF) filled <= filled + 8'd1;
      if (apply_local) delay_active <= delay_staged;
    end
  end

  // SRAM
  // A read issued in cycle c returns in cycle c + 2. With apply in cycle t and
  // its local copy in t + 1, every line switches for the output of cycle t + 3,
  // and the read issued with the local copy already uses the staged delay. The
  // word written in cycle c + 1 - D is at write_pointer + 1 - D.
  logic [7:0] read_delay;
  logic [7:0] read_address;
  logic [31:0] write_word;
  logic read_bypass;
  logic [31:0] bypass_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;          // bits 31:23 carry nothing
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_delay = apply_local ? delay_staged : delay_active;
  assign read_address = write_pointer + 8'd1 - read_delay;
  assign write_word = {9'd0, in_valid, in_q, in_i};

  // The read register is the stage 3 output register. It takes the bypass
  // word for D = 0 and D = 1, and zero while the word read has not been
  // written since reset, so no select follows the macro's own register.
  sram_256x32 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .w_en          (1'b1),
    .w_addr        (write_pointer),
    .w_data        (write_word),
    .w_mask        (4'b0111),
    .r_en          (1'b1),
    .r_addr        (read_address),
    .r_bypass      (read_bypass),
    .r_bypass_data (bypass_word),
    .r_data        (read_word)
  );

  // REGISTER BYPASS FOR D = 0 AND D = 1
  logic [DIFF_W-1:0] hold_i;
  logic [DIFF_W-1:0] hold_q;
  logic hold_valid;
  logic bypass_zero;
  logic bypass_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
      hold_valid <= 1'b0;
    end else begin
      hold_i <= in_i;
      hold_q <= in_q;
      hold_valid <= in_valid;
    end
  end

  assign bypass_zero = delay_active == 8'd0;
  assign bypass_open = delay_active < 8'd2;
  assign read_bypass = bypass_open || filled < delay_active;
  assign bypass_word = !bypass_open ? '0
                     : bypass_zero ? {9'd0, in_valid, in_q, in_i}
                     : {9'd0, hold_valid, hold_q, hold_i};

  // OUTPUT AND MARK
  // The SRAM keeps the data of an invalid sample, which the capture has
  // already set to zero. The mark leads the first sample of the new delay by
  // one cycle, which gives the units downstream a cycle to load their weights
  // or taps.
  assign out_i = read_word[DIFF_W-1:0];
  assign out_q = read_word[2*DIFF_W-1:DIFF_W];
  assign out_valid = read_word[2*DIFF_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_mark <= 1'b0;
    else out_mark <= apply_local;
  end

endmodule
