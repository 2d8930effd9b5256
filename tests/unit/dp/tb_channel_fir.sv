// Unit testbench of channel_fir: products, valid window, shadow writes and bank swap.
module tb_channel_fir #(
  parameter int IN_W = 11
);
  import gesso_pkg::*;

  localparam int HISTORY = 16384;
  localparam int LATENCY = 3;
  localparam int OUT_W = IN_W + TAP_W + 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [IN_W-1:0] in_i = '0;
  logic [IN_W-1:0] in_q = '0;
  logic in_valid = 1'b0;
  logic in_mark = 1'b0;
  logic tap_we = 1'b0;
  logic [1:0] tap_index = '0;
  logic [31:0] tap_data = '0;
  logic [OUT_W-1:0] out_i;
  logic [OUT_W-1:0] out_q;
  logic out_valid;
  logic [BANDS-1:0][31:0] taps_active;

  channel_fir #(.IN_W (IN_W)) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_valid    (in_valid),
    .in_mark     (in_mark),
    .tap_we      (tap_we),
    .tap_index   (tap_index),
    .tap_data    (tap_data),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_valid   (out_valid),
    .taps_active (taps_active)
  );

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // The mark swaps the banks after its own sample, so the next sample and
  // every later one use the new taps. A write in the cycle of the mark goes
  // to the new shadow bank.
  int sample_i [HISTORY];
  int sample_q [HISTORY];
  bit sample_valid [HISTORY];
  longint hist_i [HISTORY];
  longint hist_q [HISTORY];
  bit hist_valid [HISTORY];
  logic [31:0] current [BANDS];
  logic [31:0] shadow [BANDS];
  logic [31:0] previous [BANDS];
  int cycle;
  int extreme_pct;
  int checks;
  int errors;
  int swaps;
  int valid_seen;

  function automatic int random_sample();
    if ($urandom_range(99) < extreme_pct) return $urandom_range(1) ? 2 ** (IN_W - 1) - 1 : -(2 ** (IN_W - 1));
    return int'($urandom_range(2 ** IN_W - 1)) - 2 ** (IN_W - 1);
  endfunction

  function automatic logic [15:0] random_tap();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h4000;
      default: return 16'($urandom_range(65535));
    endcase
  endfunction

  task automatic check_outputs();
    longint expect_i;
    longint expect_q;
    bit expect_valid;

    expect_i = cycle >= LATENCY ? hist_i[cycle-LATENCY] : 0;
    expect_q = cycle >= LATENCY ? hist_q[cycle-LATENCY] : 0;
    expect_valid = cycle >= LATENCY ? hist_valid[cycle-LATENCY] : 1'b0;
    checks++;
    if ($isunknown({out_i, out_q, out_valid, taps_active})) begin
      errors++;
      if (errors <= 10) $display("MISMATCH cycle %0d: unknown output bits", cycle);
    end
    if (out_valid) valid_seen++;
    if (longint'($signed(out_i)) != expect_i || longint'($signed(out_q)) != expect_q
        || out_valid != expect_valid) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d: got %0d %0d v%0d, expected %0d %0d v%0d",
                 cycle, $signed(out_i), $signed(out_q), out_valid, expect_i, expect_q, expect_valid);
    end
    for (int n = 0; n < BANDS; n++) begin
      if (taps_active[n] != current[n]) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH cycle %0d: active tap %0d is %h, expected %h",
                   cycle, n, taps_active[n], current[n]);
      end
    end
  endtask

  task automatic step(input int mark_pct, input int write_pct);
    longint total_i;
    longint total_q;
    bit all_valid;
    int tap_re;
    int tap_im;

    if (rst_n) check_outputs();
    in_valid = $urandom_range(19) != 0;
    sample_i[cycle] = in_valid ? random_sample() : 0;
    sample_q[cycle] = in_valid ? random_sample() : 0;
    sample_valid[cycle] = in_valid;
    in_i = IN_W'(sample_i[cycle]);
    in_q = IN_W'(sample_q[cycle]);
    in_mark = $urandom_range(99) < mark_pct;
    tap_we = $urandom_range(99) < write_pct;
    tap_index = 2'($urandom_range(3));
    tap_data = {random_tap(), random_tap()};

    total_i = 0;
    total_q = 0;
    all_valid = 1'b1;
    for (int n = 0; n < BANDS; n++) begin
      tap_re = int'($signed(current[n][15:0]));
      tap_im = int'($signed(current[n][31:16]));
      if (cycle - n >= 0) begin
        total_i += longint'(tap_re) * sample_i[cycle-n] - longint'(tap_im) * sample_q[cycle-n];
        total_q += longint'(tap_im) * sample_i[cycle-n] + longint'(tap_re) * sample_q[cycle-n];
        all_valid &= sample_valid[cycle-n];
      end else begin
        all_valid = 1'b0;
      end
    end
    hist_i[cycle] = total_i;
    hist_q[cycle] = total_q;
    hist_valid[cycle] = all_valid;

    if (in_mark) begin
      previous = current;
      current = shadow;
      shadow = previous;
      swaps++;
    end
    if (tap_we && tap_index < BANDS) shadow[tap_index] = tap_data;
    @(negedge clk);
    cycle++;
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    in_mark = 1'b0;
    tap_we = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    for (int n = 0; n < BANDS; n++) begin
      current[n] = '0;
      shadow[n] = '0;
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    @(negedge clk);

    // SHADOW WRITES, THEN SWAPS AT RANDOM
    reset(3);
    extreme_pct = 10;
    repeat (30) step(0, 50);
    step(100, 0);
    repeat (30) step(0, 0);
    repeat (5000) step(2, 20);

    // FULL-SCALE SAMPLES AND TAPS
    extreme_pct = 90;
    repeat (3000) step(2, 20);

    // RESET IN MID-TRAFFIC CLEARS BOTH BANKS
    reset(2);
    extreme_pct = 10;
    repeat (2000) step(2, 20);

    if (errors == 0 && checks > 0 && swaps > 0)
      $display("PASS tb_channel_fir IN_W=%0d: %0d cycles checked, %0d valid, %0d swaps",
               IN_W, checks, valid_seen, swaps);
    else
      $fatal(1, "FAIL tb_channel_fir IN_W=%0d: %0d of %0d cycles wrong", IN_W, errors, checks);
    $finish;
  end

endmodule
