// Ring-local registers ID and CLOCK_SELECT on clk_ring.
module ring_regs
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                // rst_n synchronized to clk
  input  logic we,
  input  logic [15:0] addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,         // CLOCK_SELECT uses bit 0 only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rdata,
  output logic hit,
  output logic clock_select
);

  logic [1:0] select_stages;
  logic select_seen;

  // DECODE
  // ID answers reads only, so the node reports a write to it as not writable.
  logic id_hit;
  logic select_hit;

  assign id_hit = (addr == A_ID) & ~we;
  assign select_hit = addr == A_CLOCK_SELECT;
  assign hit = id_hit | select_hit;

  always_comb begin
    rdata = 32'h0000_0000;
    if (id_hit) rdata = ID_VALUE;
    if (select_hit) rdata = {31'h0000_0000, select_seen};
  end

  // CLOCK SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clock_select <= 1'b0;
    else if (we && select_hit) clock_select <= wdata[0];
  end

  // READBACK
  // rst_n clears clock_select at once, so the node reads it through two
  // flip-flops and never loads a value that is changing at its edge.
  always_ff @(posedge clk) select_stages <= {select_stages[0], clock_select};

  assign select_seen = select_stages[1];

endmodule
