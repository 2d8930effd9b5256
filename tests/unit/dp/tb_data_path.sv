// Testbench of the data path units wired as in the top level, from plates to kicker.
module tb_data_path;
  import gesso_pkg::*;

  localparam int HISTORY = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // STIMULUS
  logic [PICKUPS-1:0][PLATE_W-1:0] a_i = '0;
  logic [PICKUPS-1:0][PLATE_W-1:0] a_q = '0;
  logic [PICKUPS-1:0] a_valid = '0;
  logic [PICKUPS-1:0][PLATE_W-1:0] b_i = '0;
  logic [PICKUPS-1:0][PLATE_W-1:0] b_q = '0;
  logic [PICKUPS-1:0] b_valid = '0;
  logic [PICKUPS-1:0][7:0] delay_diff = '0;
  logic [PICKUPS-1:0][7:0] delay_sum = '0;
  logic [PICKUPS-1:0][WEIGHT_W-1:0] sum_weight_next = '0;
  logic apply = 1'b0;
  logic tap_we = 1'b0;
  logic [2:0] tap_filter = '0;
  logic [1:0] tap_index = '0;
  logic [31:0] tap_data = '0;

  // DESIGN
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_diff_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_diff_q;
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_sum_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_sum_q;
  logic [PICKUPS-1:0] cap_valid;
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_diff_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_diff_q;
  logic [PICKUPS-1:0] dly_diff_valid;
  logic [PICKUPS-1:0] dly_diff_mark;
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_sum_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_sum_q;
  logic [PICKUPS-1:0] dly_sum_valid;
  logic [PICKUPS-1:0] dly_sum_mark;
  logic [CSUM_W-1:0] csum_i;
  logic [CSUM_W-1:0] csum_q;
  logic csum_valid;
  logic csum_mark;
  logic [PICKUPS-1:0][DFIR_W-1:0] dfir_i;
  logic [PICKUPS-1:0][DFIR_W-1:0] dfir_q;
  logic [PICKUPS-1:0] dfir_valid;
  logic [SFIR_W-1:0] sfir_i;
  logic [SFIR_W-1:0] sfir_q;
  logic sfir_valid;
  logic [FILTERS-1:0][BANDS-1:0][31:0] taps_active;
  logic [KICK_W-1:0] kick_i;
  logic [KICK_W-1:0] kick_q;
  logic kick_valid;

  for (genvar k = 0; k < PICKUPS; k++) begin : g_pickup
    plate_capture u_cap (
      .clk (clk), .rst_n (rst_n),
      .a_i (a_i[k]), .a_q (a_q[k]), .a_valid (a_valid[k]),
      .b_i (b_i[k]), .b_q (b_q[k]), .b_valid (b_valid[k]),
      .diff_i (cap_diff_i[k]), .diff_q (cap_diff_q[k]),
      .sum_i (cap_sum_i[k]), .sum_q (cap_sum_q[k]), .valid (cap_valid[k])
    );

    delay_line u_dly_d (
      .clk (clk), .rst_n (rst_n),
      .in_i (cap_diff_i[k]), .in_q (cap_diff_q[k]), .in_valid (cap_valid[k]),
      .delay_next (delay_diff[k]), .apply (apply),
      .out_i (dly_diff_i[k]), .out_q (dly_diff_q[k]), .out_valid (dly_diff_valid[k]), .out_mark (dly_diff_mark[k])
    );

    delay_line u_dly_s (
      .clk (clk), .rst_n (rst_n),
      .in_i (cap_sum_i[k]), .in_q (cap_sum_q[k]), .in_valid (cap_valid[k]),
      .delay_next (delay_sum[k]), .apply (apply),
      .out_i (dly_sum_i[k]), .out_q (dly_sum_q[k]), .out_valid (dly_sum_valid[k]), .out_mark (dly_sum_mark[k])
    );

    channel_fir #(.IN_W (DIFF_W)) u_fir_d (
      .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
      .in_i (dly_diff_i[k]), .in_q (dly_diff_q[k]), .in_valid (dly_diff_valid[k]), .in_mark (dly_diff_mark[k]),
      .tap_we (tap_we && tap_filter == 3'(k)), .tap_index (tap_index), .tap_data (tap_data),
      .out_i (dfir_i[k]), .out_q (dfir_q[k]), .out_valid (dfir_valid[k]), .taps_active (taps_active[k])
    );
  end

  sum_weight u_sumw (
    .clk (clk), .rst_n (rst_n),
    .in_i (dly_sum_i), .in_q (dly_sum_q), .in_valid (dly_sum_valid), .in_mark (dly_sum_mark[0]),
    .weight_next (sum_weight_next),
    .out_i (csum_i), .out_q (csum_q), .out_valid (csum_valid), .out_mark (csum_mark)
  );

  channel_fir #(.IN_W (CSUM_W)) u_fir_s (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .in_i (csum_i), .in_q (csum_q), .in_valid (csum_valid), .in_mark (csum_mark),
    .tap_we (tap_we && tap_filter == 3'd4), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (sfir_i), .out_q (sfir_q), .out_valid (sfir_valid), .taps_active (taps_active[4])
  );

  kicker_combine u_comb (
    .clk (clk), .rst_n (rst_n),
    .diff_i (dfir_i), .diff_q (dfir_q), .diff_valid (dfir_valid),
    .sum_i (sfir_i), .sum_q (sfir_q), .sum_valid (sfir_valid),
    .kick_i (kick_i), .kick_q (kick_q), .kick_valid (kick_valid)
  );

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // Every stream is kept by cycle since reset. A stage's value for cycle c is
  // computed once all the values it reads are known.
  typedef struct {
    longint re;
    longint im;
    bit valid;
    bit mark;
  } sample_t;

  sample_t stage2_diff [PICKUPS][HISTORY];
  sample_t stage2_sum [PICKUPS][HISTORY];
  sample_t stage3_diff [PICKUPS][HISTORY];
  sample_t stage3_sum [PICKUPS][HISTORY];
  sample_t csum [HISTORY];
  sample_t dfir [PICKUPS][HISTORY];
  sample_t sfir [HISTORY];
  sample_t kick [HISTORY];
  bit apply_hist [HISTORY];
  int delay_now [2][PICKUPS];
  int delay_staged [2][PICKUPS];
  int weight_now [PICKUPS];
  logic [31:0] bank [FILTERS][2][BANDS];
  bit active [FILTERS];
  int cycle;
  int valid_pct;
  int checks;
  int errors;
  int valid_seen;

  function automatic int clip(longint value, int shift);
    longint shifted;
    shifted = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    if (shifted > 2047) return 2047;
    if (shifted < -2048) return -2048;
    return int'(shifted);
  endfunction

  function automatic sample_t delayed(int line, int k, int source);
    sample_t zero;
    zero = '{0, 0, 1'b0, 1'b0};
    if (source < 0) return zero;
    return line == 0 ? stage2_diff[k][source] : stage2_sum[k][source];
  endfunction

  // One filter on its input of cycle c, giving its output of cycle c + 3.
  function automatic sample_t filter(int f, sample_t window [BANDS]);
    sample_t result;
    int tap_re;
    int tap_im;
    result = '{0, 0, 1'b1, 1'b0};
    for (int n = 0; n < BANDS; n++) begin
      tap_re = int'($signed(bank[f][active[f]][n][15:0]));
      tap_im = int'($signed(bank[f][active[f]][n][31:16]));
      result.re += tap_re * window[n].re - tap_im * window[n].im;
      result.im += tap_im * window[n].re + tap_re * window[n].im;
      result.valid &= window[n].valid;
    end
    return result;
  endfunction

  task automatic model_cycle();
    int c;
    int source;
    sample_t window [BANDS];
    sample_t zero;
    longint total_re;
    longint total_im;
    bit all_valid;

    c = cycle;
    zero = '{0, 0, 1'b0, 1'b0};

    // Delay lines: apply in cycle c - 3 sets the delay of cycle c, and the
    // mark comes one cycle earlier.
    if (c >= 3 && apply_hist[c-3]) begin
      delay_now = delay_staged;
    end
    for (int k = 0; k < PICKUPS; k++) begin
      stage3_diff[k][c] = delayed(0, k, c - 1 - delay_now[0][k]);
      stage3_sum[k][c] = delayed(1, k, c - 1 - delay_now[1][k]);
      stage3_diff[k][c].mark = c >= 2 && apply_hist[c-2];
      stage3_sum[k][c].mark = c >= 2 && apply_hist[c-2];
    end

    // Sum weighting of the stage 3 sums into the combined sum of cycle c + 4.
    // The weights offered with the mark apply from the next sample on.
    total_re = 0;
    total_im = 0;
    all_valid = 1'b1;
    for (int k = 0; k < PICKUPS; k++) begin
      total_re += weight_now[k] * stage3_sum[k][c].re;
      total_im += weight_now[k] * stage3_sum[k][c].im;
      all_valid &= stage3_sum[k][c].valid;
    end
    csum[c+4] = '{clip(total_re, 10), clip(total_im, 10), all_valid, stage3_sum[0][c].mark};
    if (stage3_sum[0][c].mark) begin
      for (int k = 0; k < PICKUPS; k++) weight_now[k] = int'($signed(sum_weight_next[k]));
    end

    // Difference filters on stage 3, the sum filter on stage 7.
    for (int k = 0; k < PICKUPS; k++) begin
      for (int n = 0; n < BANDS; n++) window[n] = c - n >= 0 ? stage3_diff[k][c-n] : zero;
      dfir[k][c+3] = filter(k, window);
    end
    for (int n = 0; n < BANDS; n++) window[n] = c - n >= 0 ? csum[c-n] : zero;
    sfir[c+3] = filter(4, window);

    // Bank swaps and shadow writes take effect after this cycle's products.
    // A write in the cycle of a mark goes to the new shadow bank.
    for (int k = 0; k < PICKUPS; k++) active[k] ^= stage3_diff[k][c].mark;
    active[4] ^= csum[c].mark;
    for (int f = 0; f < FILTERS; f++) begin
      if (tap_we && tap_filter == 3'(f) && tap_index < BANDS) bank[f][!active[f]][tap_index] = tap_data;
    end

    // Kicker of cycle c.
    if (c >= 5) begin
      total_re = -sfir[c-1].re;
      total_im = -sfir[c-1].im;
      all_valid = sfir[c-1].valid;
      for (int k = 0; k < PICKUPS; k++) begin
        total_re += dfir[k][c-5].re;
        total_im += dfir[k][c-5].im;
        all_valid &= dfir[k][c-5].valid;
      end
      kick[c] = '{clip(total_re, 14), clip(total_im, 14), all_valid, 1'b0};
    end else begin
      kick[c] = zero;
    end
  endtask

  task automatic check_outputs();
    checks++;
    if ($isunknown({kick_i, kick_q, kick_valid})) begin
      errors++;
      if (errors <= 10) $display("MISMATCH cycle %0d: unknown output bits", cycle);
    end
    if (kick_valid) valid_seen++;
    if ($signed(kick_i) != kick[cycle].re || $signed(kick_q) != kick[cycle].im
        || kick_valid != kick[cycle].valid) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d: got %0d %0d v%0d, expected %0d %0d v%0d", cycle,
                 $signed(kick_i), $signed(kick_q), kick_valid, kick[cycle].re, kick[cycle].im, kick[cycle].valid);
    end
  endtask

  function automatic int random_plate();
    case ($urandom_range(7))
      0: return -512;
      1: return 511;
      default: return int'($urandom_range(1023)) - 512;
    endcase
  endfunction

  // Drive one cycle of plates, record stage 2 for cycle + 2, run the model.
  task automatic step(input bit random_plates, input int pulse_pickup, input int pulse_value);
    int plate [4];
    bit both;

    for (int k = 0; k < PICKUPS; k++) begin
      if (random_plates) begin
        for (int p = 0; p < 4; p++) plate[p] = random_plate();
        a_valid[k] = $urandom_range(99) < valid_pct;
        b_valid[k] = $urandom_range(99) < valid_pct;
      end else begin
        plate = '{k == pulse_pickup ? pulse_value : 0, 0, 0, 0};
        a_valid[k] = 1'b1;
        b_valid[k] = 1'b1;
      end
      a_i[k] = PLATE_W'(plate[0]);
      a_q[k] = PLATE_W'(plate[1]);
      b_i[k] = PLATE_W'(plate[2]);
      b_q[k] = PLATE_W'(plate[3]);
      both = a_valid[k] && b_valid[k];
      stage2_diff[k][cycle+2] = '{both ? plate[0] - plate[2] : 0, both ? plate[1] - plate[3] : 0, both, 1'b0};
      stage2_sum[k][cycle+2] = '{both ? plate[0] + plate[2] : 0, both ? plate[1] + plate[3] : 0, both, 1'b0};
    end
    apply_hist[cycle] = apply;
    model_cycle();
    if (rst_n) check_outputs();
    @(negedge clk);
    apply = 1'b0;
    tap_we = 1'b0;
    cycle++;
  endtask

  task automatic reset(input int cycles);
    sample_t zero;
    zero = '{0, 0, 1'b0, 1'b0};
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    for (int c = 0; c < HISTORY; c++) begin
      for (int k = 0; k < PICKUPS; k++) begin
        stage2_diff[k][c] = zero;
        stage2_sum[k][c] = zero;
        dfir[k][c] = zero;
      end
      csum[c] = zero;
      sfir[c] = zero;
      apply_hist[c] = 1'b0;
    end
    for (int f = 0; f < FILTERS; f++) begin
      active[f] = 1'b0;
      for (int n = 0; n < BANDS; n++) begin
        bank[f][0][n] = '0;
        bank[f][1][n] = '0;
      end
    end
    for (int k = 0; k < PICKUPS; k++) begin
      weight_now[k] = 0;
      for (int line = 0; line < 2; line++) begin
        delay_now[line][k] = 0;
        delay_staged[line][k] = 0;
      end
    end
    delay_diff = '0;
    delay_sum = '0;
    sum_weight_next = '0;
  endtask

  // A settings change: shadow taps, then delays and weights applied together.
  task automatic write_tap(input int f, input int n, input logic [31:0] value);
    tap_we = 1'b1;
    tap_filter = 3'(f);
    tap_index = 2'(n);
    tap_data = value;
    step(1'b1, 0, 0);
  endtask

  task automatic apply_set(input int diff_delays [PICKUPS], input int sum_delays [PICKUPS]);
    for (int k = 0; k < PICKUPS; k++) begin
      delay_diff[k] = 8'(diff_delays[k]);
      delay_sum[k] = 8'(sum_delays[k]);
      delay_staged[0][k] = diff_delays[k];
      delay_staged[1][k] = sum_delays[k];
    end
    apply = 1'b1;
  endtask

  // Latency from an impulse on pickup 0, plate a, with its difference delay.
  task automatic measure_latency(input int delay, output int latency);
    int start;
    int diff_delays [PICKUPS];
    int sum_delays [PICKUPS];

    reset(2);
    write_tap(0, 0, 32'h0000_4000);
    diff_delays = '{delay, 0, 0, 0};
    sum_delays = '{0, 0, 0, 0};
    apply_set(diff_delays, sum_delays);
    repeat (delay + 20) step(1'b0, 0, 0);
    start = cycle;
    step(1'b0, 0, 100);
    latency = -1;
    repeat (delay + 20) begin
      if (latency < 0 && kick_i != '0) latency = cycle - start;
      step(1'b0, 0, 0);
    end
  endtask

  initial begin
    int seed;
    int latency;
    int diff_delays [PICKUPS];
    int sum_delays [PICKUPS];
    static int choices [6] = '{0, 1, 2, 3, 255, 254};

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    @(negedge clk);

    // LATENCY
    measure_latency(0, latency);
    $display("latency with D = 0: %0d cycles", latency);
    if (latency != 11) errors++;
    measure_latency(2, latency);
    $display("latency with D = 2: %0d cycles", latency);
    if (latency != 13) errors++;
    measure_latency(255, latency);
    $display("latency with D = 255: %0d cycles", latency);
    if (latency != 266) errors++;

    // RANDOM SETTINGS AND PLATES AGAINST THE MODEL
    reset(3);
    valid_pct = 97;
    repeat (8) begin
      for (int f = 0; f < FILTERS; f++) begin
        for (int n = 0; n < BANDS; n++) write_tap(f, n, {16'($urandom_range(65535)), 16'($urandom_range(65535))});
      end
      for (int k = 0; k < PICKUPS; k++) begin
        sum_weight_next[k] = WEIGHT_W'($urandom_range(4095));
        diff_delays[k] = choices[$urandom_range(5)];
        sum_delays[k] = choices[$urandom_range(5)];
      end
      apply_set(diff_delays, sum_delays);
      repeat ($urandom_range(200, 600)) step(1'b1, 0, 0);
    end

    if (errors == 0 && checks > 0 && valid_seen > 0)
      $display("PASS tb_data_path: %0d cycles checked, %0d valid", checks, valid_seen);
    else
      $fatal(1, "FAIL tb_data_path: %0d errors in %0d cycles", errors, checks);
    $finish;
  end

endmodule
