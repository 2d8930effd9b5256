`timescale 1ns/1ps
// Self-checking top-level testbench of the cooling combiner.
module gesso_tcc_tb;
  import gesso_pkg::*;
  import gesso_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_a = 9.09;
  real period_b = 12.5;
  real period_ring = 40.0;
  real period_scan = 40.0;
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b1;             // falls at 1 ns, so every asynchronous reset sees an edge
  logic rst_ring_n = 1'b1;
  logic select_b = 1'b0;          // source the bench launches and checks on
  logic scan_mode = 1'b0;

  // The offsets keep every clk_a edge apart from every clk_b edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    forever #(period_a / 2) clk_a = ~clk_a;
  end

  // hold_b stops clk_b low on its own grid, as a stopped source would.
  bit hold_b = 0;

  initial begin
    #3.333;
    forever begin
      #(period_b / 2);
      if (!hold_b || clk_b) clk_b = ~clk_b;
    end
  end

  initial begin
    #1.7;
    forever #(period_ring / 2) clk_ring = ~clk_ring;
  end

  initial begin
    #0.9;
    forever #(period_scan / 2) clk_scan = ~clk_scan;
  end

  // DESIGN
  logic [PICKUPS:0][9:0] a_i;
  logic [PICKUPS:0][9:0] a_q;
  logic [PICKUPS:0] a_valid;
  logic [PICKUPS:0] launched_a_valid;
  logic [PICKUPS:0] plate_a_off = '0;   // plate a out of service, its valid held at 0
  logic [PICKUPS:0][9:0] b_i;
  logic [PICKUPS:0][9:0] b_q;
  logic [PICKUPS:0] b_valid;
  logic [11:0] kick_i;
  logic [11:0] kick_q;
  logic kick_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;

  gesso_tcc dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .dig_p0_a_i     (a_i[0]), .dig_p0_a_q (a_q[0]), .dig_p0_a_valid (a_valid[0]),
    .dig_p0_b_i     (b_i[0]), .dig_p0_b_q (b_q[0]), .dig_p0_b_valid (b_valid[0]),
    .dig_p1_a_i     (a_i[1]), .dig_p1_a_q (a_q[1]), .dig_p1_a_valid (a_valid[1]),
    .dig_p1_b_i     (b_i[1]), .dig_p1_b_q (b_q[1]), .dig_p1_b_valid (b_valid[1]),
    .dig_p2_a_i     (a_i[2]), .dig_p2_a_q (a_q[2]), .dig_p2_a_valid (a_valid[2]),
    .dig_p2_b_i     (b_i[2]), .dig_p2_b_q (b_q[2]), .dig_p2_b_valid (b_valid[2]),
    .dig_p3_a_i     (a_i[3]), .dig_p3_a_q (a_q[3]), .dig_p3_a_valid (a_valid[3]),
    .dig_p3_b_i     (b_i[3]), .dig_p3_b_q (b_q[3]), .dig_p3_b_valid (b_valid[3]),
    .dig_m_a_i      (a_i[4]), .dig_m_a_q (a_q[4]), .dig_m_a_valid (a_valid[4]),
    .dig_m_b_i      (b_i[4]), .dig_m_b_q (b_q[4]), .dig_m_b_valid (b_valid[4]),
    .kick_i         (kick_i),
    .kick_q         (kick_q),
    .kick_valid     (kick_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // BENCH UNITS
  ring_host u_ring (
    .clk_ring  (clk_ring),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid)
  );

  plate_driver u_plates (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_scan    (clk_scan),
    .select_b    (select_b),
    .select_scan (scan_mode),
    .a_i         (a_i),
    .a_q         (a_q),
    .a_valid     (launched_a_valid),
    .b_i         (b_i),
    .b_q         (b_q),
    .b_valid     (b_valid)
  );

  assign a_valid = launched_a_valid & ~plate_a_off;

  scoreboard u_score (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .select_b   (select_b),
    .a_i        (a_i),
    .a_q        (a_q),
    .a_valid    (a_valid),
    .b_i        (b_i),
    .b_q        (b_q),
    .b_valid    (b_valid),
    .kick_i     (kick_i),
    .kick_q     (kick_q),
    .kick_valid (kick_valid)
  );

  switch_monitor u_switch (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .select_b   (select_b),
    .kick_i     (kick_i),
    .kick_q     (kick_q),
    .kick_valid (kick_valid)
  );

  bit checking_reset_outputs = 0;     // kicker must read zero while rst_n is low
  realtime reset_fall = 0;

  `include "gesso_tcc_tb_settings.svh"
  `include "gesso_tcc_tb_runs.svh"

  // RESET OUTPUTS
  always @(negedge clk_a) begin
    if (checking_reset_outputs && !rst_n && $realtime > reset_fall + 0.5 && {kick_i, kick_q, kick_valid} !== '0)
      fail($sformatf("kicker (%h, %h, valid %b) not cleared while rst_n is asserted", kick_i, kick_q, kick_valid));
  end

  // PERIODIC CHECKING
  initial forever begin
    #2000;
    u_score.check_until(u_score.cycle);
  end

  // RUN SELECTION AND WATCHDOG
  string test_name;
  int seed = 1;
  real limit_us = 1500.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (test_name == "est_control") limit_us = 6500.0;
    if (test_name == "est_commit_stream") limit_us = 3000.0;
    u_score.enable_record = 1;
    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "switch":     run_switch();
      "reset_dsp":  run_reset_dsp();
      "reset_ring": run_reset_ring();
      "reset_min":  run_reset_min();
      "ring":       run_ring();
      "delays":     run_delays();
      "commit":     run_commit();
      "estimator":  run_estimator();
      // est_control goes on with the ordering, invalid-sample and commit
      // stream runs, since the sign-off bench takes twelve runs at most.
      "est_control": begin
        run_est_control();
        run_est_commit_order();
        run_est_invalid_sum();
        run_est_commit_stream();
      end
      "est_delays": run_est_delays();
      "est_commit_order": run_est_commit_order();
      "est_invalid_sum": run_est_invalid_sum();
      "est_commit_stream": run_est_commit_stream();
      default:      fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  // The limit is read one step after the start, once the run has been chosen.
  initial begin
    #1;
    #(limit_us * 1000.0 - 1.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    u_score.finish();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
