// Release 1.1 and clock-gated channel_fir side by side on one random stimulus, compared every cycle.
module tb_fir_gating;
  import gesso_pkg::*;

  localparam int IN_W = DIFF_W;
  localparam int OUT_W = IN_W + TAP_W + 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.545 clk = ~clk;

  // INPUTS
  logic [IN_W-1:0] in_i = '0;
  logic [IN_W-1:0] in_q = '0;
  logic in_valid = 1'b0;
  logic in_mark = 1'b0;
  logic tap_we = 1'b0;
  logic [1:0] tap_index = 2'd0;
  logic [31:0] tap_data = 32'h0;

  // OUTPUTS
  typedef struct packed {
    logic [OUT_W-1:0] out_i;
    logic [OUT_W-1:0] out_q;
    logic out_valid;
    logic [BANDS-1:0][31:0] taps_active;
  } outputs_t;

  outputs_t released;
  outputs_t gated;

  // UNITS
  channel_fir_release_1_1 #(.IN_W (IN_W)) u_release (
    .clk (clk), .rst_n (rst_n),
    .in_i (in_i), .in_q (in_q), .in_valid (in_valid), .in_mark (in_mark),
    .tap_we (tap_we), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (released.out_i), .out_q (released.out_q), .out_valid (released.out_valid),
    .taps_active (released.taps_active)
  );

  channel_fir #(.IN_W (IN_W)) u_gated (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .in_i (in_i), .in_q (in_q), .in_valid (in_valid), .in_mark (in_mark),
    .tap_we (tap_we), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (gated.out_i), .out_q (gated.out_q), .out_valid (gated.out_valid),
    .taps_active (gated.taps_active)
  );

  // COUNTS
  int cycle = 0;
  int writes = 0;
  int marks = 0;
  int resets = 0;
  int band_writes [BANDS];
  int mark_writes [BANDS];

  // COMPARISON
  task automatic compare(input string name, input logic [1023:0] expected, input logic [1023:0] actual);
    if (actual !== expected) begin
      $display("FAIL %s differs in cycle %0d: release 1.1 %0h, gated %0h", name, cycle, expected, actual);
      $fatal(1);
    end
  endtask

  always @(negedge clk) begin
    compare("out_i", released.out_i, gated.out_i);
    compare("out_q", released.out_q, gated.out_q);
    compare("out_valid", released.out_valid, gated.out_valid);
    compare("taps_active", released.taps_active, gated.taps_active);
    compare("current", u_release.current, u_gated.current);
    compare("current_digits", u_release.current_digits, u_gated.current_digits);
    compare("shadow", u_release.shadow, u_gated.shadow);
  end

  // STIMULUS
  // Marks come in runs of consecutive cycles as well as far apart. Tap writes
  // come singly and as a burst over every band, and half of the marks carry a
  // write, which must land in the new shadow bank.
  function automatic logic [15:0] random_tap();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      default: return 16'($urandom_range(65535));
    endcase
  endfunction

  int mark_left = 0;
  int burst_band = -1;

  always @(posedge clk) begin
    #1;
    in_valid = $urandom_range(9) != 0;
    in_i = IN_W'($urandom);
    in_q = IN_W'($urandom);

    if (mark_left > 0) begin
      mark_left--;
      in_mark = 1'b0;
    end else begin
      in_mark = 1'b1;
      mark_left = $urandom_range(3) == 0 ? $urandom_range(1, 0) : $urandom_range(400, 2);
    end

    tap_data = {random_tap(), random_tap()};
    if (burst_band >= 0) begin
      tap_we = 1'b1;
      tap_index = 2'(burst_band);
      burst_band = burst_band == BANDS - 1 ? -1 : burst_band + 1;
    end else if ($urandom_range(199) == 0) begin
      tap_we = 1'b1;
      tap_index = 2'd0;
      burst_band = 1;
    end else begin
      tap_we = in_mark ? $urandom_range(1) == 1 : $urandom_range(7) == 0;
      tap_index = 2'($urandom_range(3));
    end

    if (rst_n && tap_we && tap_index < BANDS) begin
      writes++;
      band_writes[tap_index]++;
      if (in_mark) mark_writes[tap_index]++;
    end
    if (rst_n && in_mark) marks++;
  end

  // RESETS
  initial begin
    #21 rst_n = 1'b1;
    forever begin
      repeat ($urandom_range(40000, 2000)) @(posedge clk);
      #($urandom_range(9000, 1) / 1000.0) rst_n = 1'b0;
      resets++;
      repeat ($urandom_range(8, 1)) @(posedge clk);
      #($urandom_range(9000, 1) / 1000.0) rst_n = 1'b1;
    end
  end

  // RUN
  initial begin
    int seed;
    int cycles;
    string missing;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;
    void'($urandom(seed));

    repeat (cycles) begin
      @(posedge clk);
      cycle++;
    end

    missing = "";
    for (int n = 0; n < BANDS; n++) begin
      if (mark_writes[n] == 0) missing = {missing, $sformatf(" write of band %0d in the cycle of a mark", n)};
    end
    if (resets == 0) missing = {missing, " reset"};
    if (missing != "") begin
      $display("FAIL tb_fir_gating: stimulus missed%s", missing);
      $fatal(1);
    end

    $display("PASS tb_fir_gating: %0d cycles, %0d marks, %0d tap writes (%0d in the cycle of a mark), %0d resets",
             cycle, marks, writes, mark_writes.sum(), resets);
    $finish;
  end

endmodule
