`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // The order is read once after each load of LONGEST cycles. Load k puts bit k of
  // position + 1 into every flip-flop, so every position of a chain reads back its own
  // code, and a flip-flop stuck at either value is seen too.
  localparam int CODE_BITS = $clog2(LONGEST + 2);
  localparam int FLUSH = LONGEST + 256;
  localparam int CYCLES = FLUSH + CODE_BITS * LONGEST;
  localparam int SHOWN = 4;
  localparam realtime PERIOD = 40.0;

  // PORTS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [9:0] dig_p0_a_i = '0;
  logic [9:0] dig_p0_a_q = '0;
  logic dig_p0_a_valid = 1'b0;
  logic [9:0] dig_p0_b_i = '0;
  logic [9:0] dig_p0_b_q = '0;
  logic dig_p0_b_valid = 1'b0;
  logic [9:0] dig_p1_a_i = '0;
  logic [9:0] dig_p1_a_q = '0;
  logic dig_p1_a_valid = 1'b0;
  logic [9:0] dig_p1_b_i = '0;
  logic [9:0] dig_p1_b_q = '0;
  logic dig_p1_b_valid = 1'b0;
  logic [9:0] dig_p2_a_i = '0;
  logic [9:0] dig_p2_a_q = '0;
  logic dig_p2_a_valid = 1'b0;
  logic [9:0] dig_p2_b_i = '0;
  logic [9:0] dig_p2_b_q = '0;
  logic dig_p2_b_valid = 1'b0;
  logic [9:0] dig_p3_a_i = '0;
  logic [9:0] dig_p3_a_q = '0;
  logic dig_p3_a_valid = 1'b0;
  logic [9:0] dig_p3_b_i = '0;
  logic [9:0] dig_p3_b_q = '0;
  logic dig_p3_b_valid = 1'b0;
  logic [9:0] dig_m_a_i = '0;
  logic [9:0] dig_m_a_q = '0;
  logic dig_m_a_valid = 1'b0;
  logic [9:0] dig_m_b_i = '0;
  logic [9:0] dig_m_b_q = '0;
  logic dig_m_b_valid = 1'b0;
  wire [11:0] kick_i;
  wire [11:0] kick_q;
  wire kick_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  gesso_tcc dut (.*);

  // PATTERN
  logic stream [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic state [CHAINS][LONGEST];
  int order_errors [CHAINS];
  string order_shown [CHAINS];

  function automatic int load_end(int load);
    return FLUSH + (load + 1) * LONGEST - 1;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) stream[chain][cycle] = 1'($urandom);
      for (int load = 0; load < CODE_BITS; load++) begin
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
          stream[chain][load_end(load) - position] = 1'(((position + 1) >> load) & 1);
      end
    end
  end

  // ORDER
  task automatic check_order(int load, int cycle);
    read_chains(state);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (state[chain][position] !== stream[chain][cycle - position]) begin
          if (order_errors[chain] < SHOWN)
            order_shown[chain] = {order_shown[chain], $sformatf("\n  load %0d position %0d %s holds %b, expected %b",
              load, position, flop_name(chain, position), state[chain][position], stream[chain][cycle - position])};
          order_errors[chain]++;
        end
      end
    end
  endtask

  // SHIFT
  // Both scan clocks run together. Inputs change while the clocks are low, and the outputs
  // are sampled just before each rising edge.
  initial begin
    int load;
    load = 0;

    // Shift mode from the start, with both resets asserted so that the clock multiplexers
    // start with both legs off, then released so that the scan leg can be enabled.
    repeat (4) begin
      #(PERIOD / 2) {clk_scan, clk_ring} = 2'b11;
      #(PERIOD / 2) {clk_scan, clk_ring} = 2'b00;
    end
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) begin
      #(PERIOD / 2) {clk_scan, clk_ring} = 2'b11;
      #(PERIOD / 2) {clk_scan, clk_ring} = 2'b00;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #(PERIOD / 4) {clk_scan, clk_ring} = 2'b11;
      #(PERIOD / 4);
      if (load < CODE_BITS && cycle == load_end(load)) begin
        check_order(load, cycle);
        load++;
      end
      #(PERIOD / 4) {clk_scan, clk_ring} = 2'b00;
    end
    report();
    $finish;
  end

  // RESULTS
  // scan_out must repeat scan_in exactly LENGTH cycles later. A chain that does not is
  // searched for the delay that it does give, so that a short or long chain is told from
  // a broken one.
  function automatic bit delayed_by(int chain, int delay);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== stream[chain][cycle - delay]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      int measured;
      string verdict;
      length = CHAIN_LENGTH[chain];
      unknown = 0;
      for (int cycle = length; cycle < CYCLES; cycle++)
        if ($isunknown(seen[chain][cycle])) unknown++;
      measured = -1;
      if (delayed_by(chain, length)) measured = length;
      else begin
        for (int delay = 0; delay < CYCLES - 256; delay++) begin
          if (delayed_by(chain, delay)) begin
            measured = delay;
            break;
          end
        end
      end

      verdict = "";
      if (unknown > 0) verdict = {verdict, $sformatf(", X at scan_out in %0d cycles", unknown)};
      if (measured < 0) verdict = {verdict, ", broken (no delay repeats scan_in)"};
      else if (measured < length) verdict = {verdict, $sformatf(", short (delay %0d)", measured)};
      else if (measured > length) verdict = {verdict, $sformatf(", long (delay %0d)", measured)};
      if (order_errors[chain] > 0)
        verdict = {verdict, $sformatf(", reordered (%0d flip-flop reads differ)", order_errors[chain])};
      if (verdict == "") begin
        $display("chain %0d  scan_in[%0d] to scan_out[%0d]  length %0d  PASS", chain, chain, chain, length);
      end else begin
        $display("chain %0d  scan_in[%0d] to scan_out[%0d]  length %0d  FAIL%s%s",
          chain, chain, chain, length, verdict, order_shown[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    else $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
