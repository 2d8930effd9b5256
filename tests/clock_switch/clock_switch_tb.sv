module clock_switch_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // TIMING IN PS
  localparam longint A_HALF = 4545;                  // clk_a, 9.09 ns
  localparam longint B_HALF = 6250;                  // clk_b, 12.5 ns
  localparam longint MIN_PHASE = A_HALF;
  localparam longint MARGIN = 1000;
  localparam longint STOP_LIMIT = 4 * A_HALF + 4 * B_HALF + MARGIN;
  localparam longint RESET_HOLD = 160000;
  localparam int SWITCHES = 20;
  localparam int REPORTED = 10;

  logic clk_a;
  logic clk_b;
  logic sel;
  logic rst_n;
  logic clk_out;

  clock_mux dut (
    .clk0    (clk_a),
    .clk1    (clk_b),
    .sel     (sel),
    .rst_n   (rst_n),
    .clk_out (clk_out)
  );

  // RANDOM NUMBERS
  // A private xorshift keeps the stimulus identical in every simulator.
  int unsigned rng_state;

  function automatic int unsigned draw(int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state % range;
  endfunction

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED) $display("ERROR at %0.3f ns: %s", $time / 1000.0, message);
  endfunction

  // SOURCE CLOCKS
  longint rise_time [2];
  longint fall_time [2];

  initial begin
    clk_a = 1'b0;
    forever begin
      #A_HALF;
      rise_time[0] = $time;
      clk_a = 1'b1;
      #A_HALF;
      fall_time[0] = $time;
      clk_a = 1'b0;
    end
  end

  longint b_offset;

  initial begin
    clk_b = 1'b0;
    wait (b_offset > 0);
    #b_offset;
    forever begin
      rise_time[1] = $time;
      clk_b = 1'b1;
      #B_HALF;
      fall_time[1] = $time;
      clk_b = 1'b0;
      #B_HALF;
    end
  end

  // OUTPUT MONITOR
  logic following;        // source whose edges clk_out shows, 1 is clk_b
  int switches_done;
  int near_edges;
  bit checking;
  bit edge_seen;          // an edge since the last restart
  bit stop_reported;
  longint last_edge;      // last clk_out edge, or the restart point
  longint select_time;
  longint reset_time;
  longint min_high;
  longint min_low;
  longint max_gap;
  longint max_switch;
  longint restart_delay;

  always @(clk_out) begin
    longint now;
    longint phase;
    bit on_following;

    now = $time;
    if (checking && $isunknown(clk_out)) begin
      fail("clk_out is unknown");
    end else if (checking && !rst_n) begin
      // Reset may end a high phase at once, and the output must then stay low.
      if (clk_out || now != reset_time) fail("clk_out moved while rst_n is asserted");
    end else if (checking) begin
      if (clk_out) on_following = rise_time[following] == now;
      else on_following = fall_time[following] == now;

      if (!on_following && clk_out && following != sel && rise_time[sel] == now) begin
        following = sel;
        switches_done++;
        if (now - select_time > max_switch) max_switch = now - select_time;
      end else if (!on_following) begin
        fail($sformatf("%s edge of clk_out is not on an edge of clk_%s",
                       clk_out ? "rising" : "falling", following ? "b" : "a"));
      end

      phase = now - last_edge;
      if (phase > max_gap) max_gap = phase;
      if (!edge_seen && phase > restart_delay) restart_delay = phase;
      if (edge_seen && clk_out && phase < min_low) min_low = phase;
      if (edge_seen && !clk_out && phase < min_high) min_high = phase;
      if (edge_seen && phase < MIN_PHASE) begin
        fail($sformatf("%s phase of %0.3f ns", clk_out ? "low" : "high", phase / 1000.0));
      end

      last_edge = now;
      edge_seen = 1'b1;
      stop_reported = 1'b0;
    end
  end

  // STOP WATCHDOG
  always begin
    #1000;
    if (checking && rst_n && !stop_reported) begin
      if ($time - last_edge > STOP_LIMIT) begin
        fail($sformatf("clk_out stopped for more than %0.3f ns", STOP_LIMIT / 1000.0));
        stop_reported = 1'b1;
      end else if (following != sel && $time - select_time > STOP_LIMIT) begin
        fail($sformatf("switch to clk_%s not done after %0.3f ns", sel ? "b" : "a", STOP_LIMIT / 1000.0));
        stop_reported = 1'b1;
      end
    end
  end

  // STEPS
  task automatic release_reset();
    rst_n = 1'b1;
    last_edge = $time;
    select_time = $time;
    edge_seen = 1'b0;
    following = sel;
  endtask

  task automatic hold_reset();
    rst_n = 1'b0;
    reset_time = $time;
    #1;
    if (clk_out !== 1'b0) fail("rst_n did not stop clk_out");
    #(RESET_HOLD - 1);
  endtask

  task automatic near_edge();
    bit source;
    bit rising;
    longint offset;

    source = draw(2) == 1;
    rising = draw(2) == 1;
    offset = longint'(draw(401)) - 200;
    if (source == 0 && rising) @(posedge clk_a);
    if (source == 0 && !rising) @(negedge clk_a);
    if (source == 1 && rising) @(posedge clk_b);
    if (source == 1 && !rising) @(negedge clk_b);
    #((source ? 2 * B_HALF : 2 * A_HALF) + offset);
  endtask

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = seed * 32'h9E37_79B1 + 32'd1;
    min_high = 1_000_000;
    min_low = 1_000_000;
    switches_done = 0;
    near_edges = 0;
    errors = 0;

    // Reset from time zero
    rst_n = 1'b0;
    sel = 1'b0;
    reset_time = 0;
    checking = 1'b1;

    // An offset that is not a multiple of 5 ps keeps every clk_b edge off the
    // clk_a edges, since 5 ps divides both half periods.
    b_offset = 5 * longint'(draw(int'(2 * B_HALF / 5)));
    b_offset += 1 + longint'(draw(4));

    #1;
    if (clk_out !== 1'b0) fail("clk_out is not low in reset");
    #(RESET_HOLD - 1);
    release_reset();
    #200000;

    // Switches
    for (int count = 0; count < SWITCHES; count++) begin
      #(100000 + draw(300000));
      if (count % 3 == 1) begin
        near_edge();
        near_edges++;
      end
      sel = ~sel;
      select_time = $time;
      fork
        wait (following == sel);
        #(STOP_LIMIT + 20000);
      join_any
      disable fork;
    end

    // Reset in a high phase
    #(50000 + draw(100000));
    @(posedge clk_out);
    #(1000 + draw(2000));
    hold_reset();
    release_reset();
    #200000;
    if (following != sel) fail("clk_out did not restart after rst_n");

    // RESULTS
    checking = 1'b0;
    if (switches_done != SWITCHES) fail($sformatf("%0d switches done of %0d", switches_done, SWITCHES));
    $display("clock_switch seed %0d, clk_b offset %0.3f ns", seed, b_offset / 1000.0);
    $display("switches %0d, %0d of them near a source edge", switches_done, near_edges);
    $display("shortest high phase %0.3f ns", min_high / 1000.0);
    $display("shortest low phase %0.3f ns", min_low / 1000.0);
    $display("longest gap %0.3f ns, limit %0.3f ns", max_gap / 1000.0, STOP_LIMIT / 1000.0);
    $display("slowest switch %0.3f ns", max_switch / 1000.0);
    $display("restart after rst_n %0.3f ns", restart_delay / 1000.0);
    if (errors == 0) begin
      $display("PASS clock_switch");
      $finish;
    end else begin
      $display("FAIL clock_switch, %0d errors", errors);
      $fatal(1, "clock switch check failed");
    end
  end

endmodule
