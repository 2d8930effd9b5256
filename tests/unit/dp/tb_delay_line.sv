// Unit testbench of delay_line against a cycle model of the delay rules.
module tb_delay_line;
  import gesso_pkg::*;

  localparam int HISTORY = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [DIFF_W-1:0] in_i = '0;
  logic [DIFF_W-1:0] in_q = '0;
  logic in_valid = 1'b0;
  logic [7:0] delay_next = '0;
  logic apply = 1'b0;
  logic [DIFF_W-1:0] out_i;
  logic [DIFF_W-1:0] out_q;
  logic out_valid;
  logic out_mark;

  delay_line u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_valid   (in_valid),
    .delay_next (delay_next),
    .apply      (apply),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_valid  (out_valid),
    .out_mark   (out_mark)
  );

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // Inputs are kept by cycle since the last reset. apply in cycle t gives
  // the mark to the output of cycle t + 2 and the new delay to the output of
  // cycle t + 3.
  int hist_i [HISTORY];
  int hist_q [HISTORY];
  bit hist_valid [HISTORY];
  bit hist_apply [HISTORY];
  int hist_delay [HISTORY];
  int cycle;
  int model_delay;
  int valid_pct = 85;
  int checks;
  int errors;
  int valid_seen;
  int marks_seen;

  function automatic int random_sample();
    case ($urandom_range(7))
      0: return -1024;
      1: return 1023;
      default: return int'($urandom_range(2047)) - 1024;
    endcase
  endfunction

  task automatic check_outputs();
    int source;
    int expect_i;
    int expect_q;
    bit expect_valid;
    bit expect_mark;

    expect_mark = cycle >= 2 && hist_apply[cycle-2];
    if (cycle >= 3 && hist_apply[cycle-3]) model_delay = hist_delay[cycle-3];
    source = cycle - 1 - model_delay;
    expect_i = source >= 0 ? hist_i[source] : 0;
    expect_q = source >= 0 ? hist_q[source] : 0;
    expect_valid = source >= 0 ? hist_valid[source] : 1'b0;

    checks++;
    if (out_valid) valid_seen++;
    if ($isunknown({out_i, out_q, out_valid, out_mark})) begin
      errors++;
      if (errors <= 10) $display("MISMATCH cycle %0d: unknown output bits", cycle);
    end
    if (out_mark) marks_seen++;
    if ($signed(out_i) != expect_i || $signed(out_q) != expect_q || out_valid != expect_valid
        || out_mark != expect_mark) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d delay %0d: got %0d %0d v%0d m%0d, expected %0d %0d v%0d m%0d",
                 cycle, model_delay, $signed(out_i), $signed(out_q), out_valid, out_mark,
                 expect_i, expect_q, expect_valid, expect_mark);
    end
  endtask

  // One cycle: check the outputs, drive and record the inputs.
  task automatic step(input bit do_apply, input int value);
    int sample_i;
    int sample_q;

    if (rst_n) check_outputs();
    in_valid = $urandom_range(99) < valid_pct;
    sample_i = in_valid ? random_sample() : 0;
    sample_q = in_valid ? random_sample() : 0;
    in_i = DIFF_W'(sample_i);
    in_q = DIFF_W'(sample_q);
    apply = do_apply;
    delay_next = do_apply ? 8'(value) : 8'($urandom_range(255));
    hist_i[cycle] = sample_i;
    hist_q[cycle] = sample_q;
    hist_valid[cycle] = in_valid;
    hist_apply[cycle] = do_apply;
    hist_delay[cycle] = value;
    @(negedge clk);
    cycle++;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step(1'b0, 0);
  endtask

  task automatic change(input int value);
    step(1'b1, value);
  endtask

  // Reset with random inputs still arriving, then release on a falling edge.
  task automatic reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      in_valid = 1'b1;
      in_i = DIFF_W'(random_sample());
      in_q = DIFF_W'(random_sample());
      apply = 1'b0;
      @(negedge clk);
    end
    rst_n = 1'b1;
    cycle = 0;
    model_delay = 0;
  endtask

  initial begin
    int seed;
    int value;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    @(negedge clk);

    // FILL AFTER RESET, SMALL DELAYS
    reset(3);
    run(5);
    change(2);
    run(40);
    change(3);
    run(40);
    change(1);
    run(40);
    change(0);
    run(40);
    change(2);
    change(1);
    change(0);
    run(40);
    change(255);
    run(300);
    change(254);
    run(30);
    change(0);
    run(20);
    change(1);
    run(20);
    change(2);
    run(20);

    // STALE WORDS AFTER A RESET IN MID-TRAFFIC
    valid_pct = 100;
    change(255);
    run(600);
    reset(4);
    change(255);
    run(600);
    reset(2);
    run(1);
    change(2);
    run(20);

    // RANDOM CHANGES WITH VALID GAPS
    valid_pct = 80;
    repeat (120) begin
      case ($urandom_range(5))
        0: value = 0;
        1: value = 1;
        2: value = 2;
        3: value = 255;
        default: value = $urandom_range(255);
      endcase
      change(value);
      run($urandom_range(1, 120));
    end

    if (errors == 0 && checks > 0)
      $display("PASS tb_delay_line: %0d cycles checked, %0d valid, %0d marks", checks, valid_seen, marks_seen);
    else
      $fatal(1, "FAIL tb_delay_line: %0d of %0d cycles wrong", errors, checks);
    $finish;
  end

endmodule
