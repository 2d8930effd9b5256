// Ring-local registers ID and CLOCK_SELECT on clk_ring.
module ring_regs
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                // rst_n synchronized to clk
  input  logic node_rst_n,           // the ring node's reset, rst_ring_n synchronized to clk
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

  // WRITE STROBES
  // The node's frame registers clear at once when rst_ring_n is asserted, so a
  // write decoded from them can be seen half cleared at an edge. The write is
  // held in two strobes of the node's reset, one for each value, of which at
  // most one is ever high. A ring reset can only end the strobe that is high.
  logic set_strobe;
  logic clear_strobe;

  always_ff @(posedge clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      set_strobe <= 1'b0;
      clear_strobe <= 1'b0;
    end else begin
      set_strobe <= we & select_hit & wdata[0];
      clear_strobe <= we & select_hit & ~wdata[0];
    end
  end

  // Each strobe reaches CLOCK_SELECT through two flip-flops, so a strobe that
  // rst_ring_n ends at an edge lands whole or not at all. The flip-flops have
  // no reset: a strobe that rst_n finds in flight passes them while rst_n,
  // which lasts at least four clk_ring cycles, still holds CLOCK_SELECT.
  logic [1:0] set_stages;
  logic [1:0] clear_stages;

  always_ff @(posedge clk) begin
    set_stages <= {set_stages[0], set_strobe};
    clear_stages <= {clear_stages[0], clear_strobe};
  end

  // CLOCK SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clock_select <= 1'b0;
    else if (set_stages[1]) clock_select <= 1'b1;
    else if (clear_stages[1]) clock_select <= 1'b0;
  end

  // READBACK
  // rst_n clears clock_select at once, so the node reads it through two
  // flip-flops and never loads a value that is changing at its edge.
  always_ff @(posedge clk) select_stages <= {select_stages[0], clock_select};

  assign select_seen = select_stages[1];

endmodule
