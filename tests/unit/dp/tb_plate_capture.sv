// Unit testbench of plate_capture: port register, difference and sum.
module tb_plate_capture;
  import gesso_pkg::*;

  localparam int HISTORY = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PLATE_W-1:0] a_i = '0;
  logic [PLATE_W-1:0] a_q = '0;
  logic a_valid = 1'b0;
  logic [PLATE_W-1:0] b_i = '0;
  logic [PLATE_W-1:0] b_q = '0;
  logic b_valid = 1'b0;
  logic [DIFF_W-1:0] diff_i;
  logic [DIFF_W-1:0] diff_q;
  logic [DIFF_W-1:0] sum_i;
  logic [DIFF_W-1:0] sum_q;
  logic valid;

  plate_capture u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_i     (a_i),
    .a_q     (a_q),
    .a_valid (a_valid),
    .b_i     (b_i),
    .b_q     (b_q),
    .b_valid (b_valid),
    .diff_i  (diff_i),
    .diff_q  (diff_q),
    .sum_i   (sum_i),
    .sum_q   (sum_q),
    .valid   (valid)
  );

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // Plates offered in cycle c appear as difference and sum in cycle c + 2.
  int hist_diff_i [HISTORY];
  int hist_diff_q [HISTORY];
  int hist_sum_i [HISTORY];
  int hist_sum_q [HISTORY];
  bit hist_valid [HISTORY];
  int cycle;
  int checks;
  int errors;

  function automatic int random_plate();
    case ($urandom_range(7))
      0: return -512;
      1: return 511;
      default: return int'($urandom_range(1023)) - 512;
    endcase
  endfunction

  task automatic check_outputs();
    bit expect_valid;
    int expect_diff_i;
    int expect_diff_q;
    int expect_sum_i;
    int expect_sum_q;

    expect_valid = cycle >= 2 ? hist_valid[cycle-2] : 1'b0;
    expect_diff_i = cycle >= 2 ? hist_diff_i[cycle-2] : 0;
    expect_diff_q = cycle >= 2 ? hist_diff_q[cycle-2] : 0;
    expect_sum_i = cycle >= 2 ? hist_sum_i[cycle-2] : 0;
    expect_sum_q = cycle >= 2 ? hist_sum_q[cycle-2] : 0;
    checks++;
    if ($isunknown({diff_i, diff_q, sum_i, sum_q, valid})) begin
      errors++;
      if (errors <= 10) $display("MISMATCH cycle %0d: unknown output bits", cycle);
    end
    if (valid != expect_valid || $signed(diff_i) != expect_diff_i || $signed(diff_q) != expect_diff_q
        || $signed(sum_i) != expect_sum_i || $signed(sum_q) != expect_sum_q) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d: got %0d %0d %0d %0d v%0d, expected %0d %0d %0d %0d v%0d",
                 cycle, $signed(diff_i), $signed(diff_q), $signed(sum_i), $signed(sum_q), valid,
                 expect_diff_i, expect_diff_q, expect_sum_i, expect_sum_q, expect_valid);
    end
  endtask

  task automatic step();
    int plate_a_i;
    int plate_a_q;
    int plate_b_i;
    int plate_b_q;
    bit both;

    if (rst_n) check_outputs();
    plate_a_i = random_plate();
    plate_a_q = random_plate();
    plate_b_i = random_plate();
    plate_b_q = random_plate();
    a_valid = $urandom_range(9) != 0;
    b_valid = $urandom_range(9) != 0;
    a_i = PLATE_W'(plate_a_i);
    a_q = PLATE_W'(plate_a_q);
    b_i = PLATE_W'(plate_b_i);
    b_q = PLATE_W'(plate_b_q);
    both = a_valid && b_valid;
    hist_valid[cycle] = both;
    hist_diff_i[cycle] = both ? plate_a_i - plate_b_i : 0;
    hist_diff_q[cycle] = both ? plate_a_q - plate_b_q : 0;
    hist_sum_i[cycle] = both ? plate_a_i + plate_b_i : 0;
    hist_sum_q[cycle] = both ? plate_a_q + plate_b_q : 0;
    @(negedge clk);
    cycle++;
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      a_valid = 1'b1;
      b_valid = 1'b1;
      a_i = PLATE_W'(random_plate());
      b_i = PLATE_W'(random_plate());
      @(negedge clk);
      if (valid || diff_i != '0 || sum_q != '0) begin
        errors++;
        $display("MISMATCH outputs not cleared during reset");
      end
    end
    rst_n = 1'b1;
    cycle = 0;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    @(negedge clk);
    reset(3);
    repeat (3000) step();
    reset(2);
    repeat (3000) step();

    if (errors == 0 && checks > 0)
      $display("PASS tb_plate_capture: %0d cycles checked", checks);
    else
      $fatal(1, "FAIL tb_plate_capture: %0d of %0d cycles wrong", errors, checks);
    $finish;
  end

endmodule
