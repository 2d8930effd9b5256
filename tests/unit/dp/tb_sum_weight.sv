// Unit testbench of sum_weight: weights, rounding, saturation and mark.
module tb_sum_weight;
  import gesso_pkg::*;

  localparam int HISTORY = 16384;
  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PICKUPS-1:0][DIFF_W-1:0] in_i = '0;
  logic [PICKUPS-1:0][DIFF_W-1:0] in_q = '0;
  logic [PICKUPS-1:0] in_valid = '0;
  logic in_mark = 1'b0;
  logic [PICKUPS-1:0][WEIGHT_W-1:0] weight_next = '0;
  logic [CSUM_W-1:0] out_i;
  logic [CSUM_W-1:0] out_q;
  logic out_valid;
  logic out_mark;

  sum_weight u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_valid    (in_valid),
    .in_mark     (in_mark),
    .weight_next (weight_next),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_valid   (out_valid),
    .out_mark    (out_mark)
  );

  always #5 clk = ~clk;

  // REFERENCE MODEL
  int hist_i [HISTORY];
  int hist_q [HISTORY];
  bit hist_valid [HISTORY];
  bit hist_mark [HISTORY];
  int model_weight [PICKUPS];
  int cycle;
  int extreme_pct;
  int checks;
  int errors;
  int clipped_high;
  int clipped_low;

  function automatic int clip12(longint total);
    longint shifted;
    shifted = (total + 512) >>> 10;
    if (shifted > 2047) return 2047;
    if (shifted < -2048) return -2048;
    return int'(shifted);
  endfunction

  function automatic int random_sample();
    if ($urandom_range(99) < extreme_pct) return $urandom_range(1) ? 1023 : -1024;
    return int'($urandom_range(2047)) - 1024;
  endfunction

  function automatic int random_weight();
    case ($urandom_range(7))
      0: return -2048;
      1: return 2047;
      2: return 1024;
      3: return 0;
      default: return int'($urandom_range(4095)) - 2048;
    endcase
  endfunction

  task automatic check_outputs();
    int expect_i;
    int expect_q;
    bit expect_valid;
    bit expect_mark;

    expect_i = cycle >= LATENCY ? hist_i[cycle-LATENCY] : 0;
    expect_q = cycle >= LATENCY ? hist_q[cycle-LATENCY] : 0;
    expect_valid = cycle >= LATENCY ? hist_valid[cycle-LATENCY] : 1'b0;
    expect_mark = cycle >= LATENCY ? hist_mark[cycle-LATENCY] : 1'b0;
    checks++;
    if ($isunknown({out_i, out_q, out_valid, out_mark})) begin
      errors++;
      if (errors <= 10) $display("MISMATCH cycle %0d: unknown output bits", cycle);
    end
    if (expect_i == 2047 || expect_q == 2047) clipped_high++;
    if (expect_i == -2048 || expect_q == -2048) clipped_low++;
    if ($signed(out_i) != expect_i || $signed(out_q) != expect_q || out_valid != expect_valid
        || out_mark != expect_mark) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d: got %0d %0d v%0d m%0d, expected %0d %0d v%0d m%0d",
                 cycle, $signed(out_i), $signed(out_q), out_valid, out_mark,
                 expect_i, expect_q, expect_valid, expect_mark);
    end
  endtask

  // The sample that carries the mark still uses the old weights, and the
  // weights offered with the mark apply from the next sample on.
  task automatic step(input int mark_pct);
    longint total_i;
    longint total_q;
    int sample_i;
    int sample_q;
    int weight;

    if (rst_n) check_outputs();
    in_mark = $urandom_range(99) < mark_pct;
    total_i = 0;
    total_q = 0;
    for (int k = 0; k < PICKUPS; k++) begin
      weight = random_weight();
      weight_next[k] = WEIGHT_W'(weight);
      in_valid[k] = $urandom_range(19) != 0;
      sample_i = in_valid[k] ? random_sample() : 0;
      sample_q = in_valid[k] ? random_sample() : 0;
      in_i[k] = DIFF_W'(sample_i);
      in_q[k] = DIFF_W'(sample_q);
      total_i += longint'(model_weight[k]) * sample_i;
      total_q += longint'(model_weight[k]) * sample_q;
      if (in_mark) model_weight[k] = weight;
    end
    hist_i[cycle] = clip12(total_i);
    hist_q[cycle] = clip12(total_q);
    hist_valid[cycle] = &in_valid;
    hist_mark[cycle] = in_mark;
    @(negedge clk);
    cycle++;
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    for (int k = 0; k < PICKUPS; k++) model_weight[k] = 0;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    @(negedge clk);

    // ZERO WEIGHTS AFTER RESET, THEN RANDOM MARKS
    reset(3);
    extreme_pct = 10;
    repeat (20) step(0);
    repeat (4000) step(3);

    // FULL-SCALE SAMPLES FOR SATURATION
    extreme_pct = 90;
    repeat (4000) step(5);

    // RESET IN MID-TRAFFIC CLEARS THE WEIGHTS
    reset(2);
    extreme_pct = 10;
    repeat (2000) step(2);

    if (errors == 0 && checks > 0 && clipped_high > 0 && clipped_low > 0)
      $display("PASS tb_sum_weight: %0d cycles checked, %0d high and %0d low clips",
               checks, clipped_high, clipped_low);
    else
      $fatal(1, "FAIL tb_sum_weight: %0d of %0d cycles wrong, clips %0d %0d",
             errors, checks, clipped_high, clipped_low);
    $finish;
  end

endmodule
