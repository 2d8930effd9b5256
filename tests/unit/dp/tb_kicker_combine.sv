// Unit testbench of kicker_combine: alignment, rounding, saturation and valid.
module tb_kicker_combine;
  import gesso_pkg::*;

  localparam int HISTORY = 16384;
  localparam int DIFF_LAG = 5;
  localparam int SUM_LAG = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PICKUPS-1:0][DFIR_W-1:0] diff_i = '0;
  logic [PICKUPS-1:0][DFIR_W-1:0] diff_q = '0;
  logic [PICKUPS-1:0] diff_valid = '0;
  logic [SFIR_W-1:0] sum_i = '0;
  logic [SFIR_W-1:0] sum_q = '0;
  logic sum_valid = 1'b0;
  logic [KICK_W-1:0] kick_i;
  logic [KICK_W-1:0] kick_q;
  logic kick_valid;

  kicker_combine u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .diff_i     (diff_i),
    .diff_q     (diff_q),
    .diff_valid (diff_valid),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .sum_valid  (sum_valid),
    .kick_i     (kick_i),
    .kick_q     (kick_q),
    .kick_valid (kick_valid)
  );

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // The kicker sample of cycle u takes the difference outputs of cycle u - 5
  // and the sum output of cycle u - 1.
  longint diff_total_i [HISTORY];
  longint diff_total_q [HISTORY];
  bit diff_all_valid [HISTORY];
  longint sum_hist_i [HISTORY];
  longint sum_hist_q [HISTORY];
  bit sum_hist_valid [HISTORY];
  int cycle;
  int checks;
  int errors;
  int clipped;
  int in_range;
  int valid_seen;

  function automatic int clip12(longint total);
    longint shifted;
    shifted = (total + 8192) >>> 14;
    if (shifted > 2047) return 2047;
    if (shifted < -2048) return -2048;
    return int'(shifted);
  endfunction

  // Mostly values that keep the kicker in range, some at full scale.
  function automatic longint random_value(int width);
    case ($urandom_range(9))
      0: return -(longint'(1) <<< (width - 1));
      1: return (longint'(1) <<< (width - 1)) - 1;
      2, 3: return longint'({$urandom, $urandom}) >>> (65 - width);
      default: return longint'($signed($urandom)) >>> 8;
    endcase
  endfunction

  task automatic check_outputs();
    int expect_i;
    int expect_q;
    bit expect_valid;

    if (cycle >= DIFF_LAG) begin
      expect_i = clip12(diff_total_i[cycle-DIFF_LAG] - sum_hist_i[cycle-SUM_LAG]);
      expect_q = clip12(diff_total_q[cycle-DIFF_LAG] - sum_hist_q[cycle-SUM_LAG]);
      expect_valid = diff_all_valid[cycle-DIFF_LAG] & sum_hist_valid[cycle-SUM_LAG];
    end else begin
      expect_i = 0;
      expect_q = 0;
      expect_valid = 1'b0;
    end
    checks++;
    if ($isunknown({kick_i, kick_q, kick_valid})) begin
      errors++;
      if (errors <= 10) $display("MISMATCH cycle %0d: unknown output bits", cycle);
    end
    if (kick_valid) valid_seen++;
    if (expect_i == 2047 || expect_i == -2048) clipped++;
    else in_range++;
    if ($signed(kick_i) != expect_i || $signed(kick_q) != expect_q || kick_valid != expect_valid) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d: got %0d %0d v%0d, expected %0d %0d v%0d",
                 cycle, $signed(kick_i), $signed(kick_q), kick_valid, expect_i, expect_q, expect_valid);
    end
  endtask

  task automatic step();
    longint value_i;
    longint value_q;

    if (rst_n) check_outputs();
    diff_total_i[cycle] = 0;
    diff_total_q[cycle] = 0;
    for (int k = 0; k < PICKUPS; k++) begin
      value_i = random_value(DFIR_W);
      value_q = random_value(DFIR_W);
      diff_i[k] = DFIR_W'(value_i);
      diff_q[k] = DFIR_W'(value_q);
      diff_valid[k] = $urandom_range(19) != 0;
      diff_total_i[cycle] += value_i;
      diff_total_q[cycle] += value_q;
    end
    diff_all_valid[cycle] = &diff_valid;

    // The sum filter is still in reset for the first cycles.
    value_i = cycle >= DIFF_LAG ? random_value(SFIR_W) : 0;
    value_q = cycle >= DIFF_LAG ? random_value(SFIR_W) : 0;
    sum_i = SFIR_W'(value_i);
    sum_q = SFIR_W'(value_q);
    sum_valid = cycle >= DIFF_LAG && $urandom_range(19) != 0;
    sum_hist_i[cycle] = value_i;
    sum_hist_q[cycle] = value_q;
    sum_hist_valid[cycle] = sum_valid;
    @(negedge clk);
    cycle++;
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    sum_i = '0;
    sum_q = '0;
    sum_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    @(negedge clk);
    reset(3);
    repeat (6000) step();
    reset(2);
    repeat (3000) step();

    if (errors == 0 && checks > 0 && clipped > 0 && in_range > 0)
      $display("PASS tb_kicker_combine: %0d cycles checked, %0d valid, %0d clipped, %0d in range",
               checks, valid_seen, clipped, in_range);
    else
      $fatal(1, "FAIL tb_kicker_combine: %0d of %0d cycles wrong", errors, checks);
    $finish;
  end

endmodule
