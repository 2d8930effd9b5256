// Testbench of the coefficient updater behind its clock gate, with stand-ins for the settings and accumulators.
module tb_updater;
  import gesso_pkg::*;

  logic clk = 1'b0;
  logic clk_upd;
  logic rst_n = 1'b0;
  always #4.545 clk = ~clk;

  // DUT
  logic recompute_req = 1'b0;
  logic recompute_ack;
  logic kind_ready = 1'b0;
  logic [2:0] kind = '0;
  logic kind_release;
  logic acc_rd_en;
  logic [7:0] acc_rd_addr;
  logic [31:0] acc_rd_re = '0;
  logic [31:0] acc_rd_im = '0;
  logic swap_busy = 1'b0;
  logic [15:0] null_step = '0;
  logic [PICKUPS-1:0][WEIGHT_W-1:0] pick_weight = '0;
  logic [PICKUPS-1:0][7:0] frac_delay = '0;
  logic [BANDS-1:0][GAIN_W-1:0] band_gain = '0;
  logic [BANDS-1:0][PHASE_W-1:0] target_phase = '0;
  logic [PICKUPS-1:0][BANDS-1:0][PHASE_W-1:0] band_phase = '0;
  logic [BANDS-1:0][31:0] band_null = '0;
  logic upd_we;
  logic [4:0] upd_sel;
  logic [31:0] upd_data;
  logic tap_we;
  logic [2:0] tap_filter;
  logic [1:0] tap_index;
  logic [31:0] tap_data;
  logic taps_ready;
  logic busy;
  logic [15:0] update_count;

  clock_gate u_cg_upd (
    .clk         (clk),
    .enable      (recompute_req | kind_ready | busy),
    .test_enable (1'b0),
    .gclk        (clk_upd)
  );

  coef_updater u_upd (
    .clk           (clk_upd),
    .rst_n         (rst_n),
    .recompute_req (recompute_req),
    .recompute_ack (recompute_ack),
    .kind_ready    (kind_ready),
    .commit_first  (1'b0),
    .kind          (kind),
    .kind_release  (kind_release),
    .acc_rd_en     (acc_rd_en),
    .acc_rd_addr   (acc_rd_addr),
    .acc_rd_re     (acc_rd_re),
    .acc_rd_im     (acc_rd_im),
    .swap_busy     (swap_busy),
    .null_step     (null_step),
    .pick_weight   (pick_weight),
    .frac_delay    (frac_delay),
    .band_gain     (band_gain),
    .target_phase  (target_phase),
    .band_phase    (band_phase),
    .band_null     (band_null),
    .upd_we        (upd_we),
    .upd_sel       (upd_sel),
    .upd_data      (upd_data),
    .tap_we        (tap_we),
    .tap_filter    (tap_filter),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .taps_ready    (taps_ready),
    .busy          (busy),
    .update_count  (update_count)
  );

  int log_file;
  int cycle = 0;
  int errors = 0;
  logic [31:0] acc_re [256];
  logic [31:0] acc_im [256];

  // SETTINGS AND ACCUMULATOR STAND-INS
  // Staged values take an updater write at the next edge; read words come two cycles after the request.
  logic [1:0] pipe_valid = '0;
  logic [1:0][7:0] pipe_addr = '0;
  logic [15:0] lfsr = 16'hACE1;

  always @(negedge clk) begin
    cycle++;
    if (pipe_valid[1]) begin
      acc_rd_re <= acc_re[pipe_addr[1]];
      acc_rd_im <= acc_im[pipe_addr[1]];
    end else begin
      acc_rd_re <= 32'hDEAD_BEEF;
      acc_rd_im <= 32'hDEAD_BEEF;
    end
    pipe_valid <= {pipe_valid[0], acc_rd_en};
    pipe_addr <= {pipe_addr[0], acc_rd_addr};

    // bursts of swap_busy, as after a bank swap
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (lfsr[7:0] == 8'd0) swap_busy <= 1'b1;
    else if (lfsr[10:8] == 3'd0) swap_busy <= 1'b0;
  end

  always @(posedge clk) begin
    if (upd_we) begin
      $fdisplay(log_file, "upd %0d %0d", upd_sel, upd_data);
      if (upd_sel < 5'd16) band_phase[upd_sel[3:2]][upd_sel[1:0]] <= upd_data[15:0];
      else band_null[upd_sel - 5'd16] <= upd_data;
    end
    if (tap_we) begin
      $fdisplay(log_file, "tap %0d %0d %0d", tap_filter, tap_index, tap_data);
      if (swap_busy) begin
        $display("ERROR tap written while swap_busy at cycle %0d", cycle);
        errors++;
      end
    end
    if (taps_ready) $fdisplay(log_file, "ready %0d", cycle);
    if (kind_release) $fdisplay(log_file, "release %0d", cycle);
    if (recompute_ack) $fdisplay(log_file, "ack %0d", cycle);
  end

  // CASES
  initial begin
    string case_dir;
    int cases;
    int type_code;
    int value;
    int value2;
    int start;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "missing +case=DIR");
    cases = $fopen({case_dir, "/cases.txt"}, "r");
    log_file = $fopen({case_dir, "/log.txt"}, "w");
    if (cases == 0 || log_file == 0) $fatal(1, "cannot open the case files");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    while ($fscanf(cases, "%d %d %d\n", type_code, value, value2) == 3) begin
      kind = 3'(value);
      null_step = 16'(value2);
      for (int k = 0; k < PICKUPS; k++) begin
        void'($fscanf(cases, "%d %d\n", value, value2));
        pick_weight[k] = WEIGHT_W'(value);
        frac_delay[k] = 8'(value2);
        for (int b = 0; b < BANDS; b++) begin
          void'($fscanf(cases, "%d\n", value));
          band_phase[k][b] = PHASE_W'(value);
        end
      end
      for (int b = 0; b < BANDS; b++) begin
        void'($fscanf(cases, "%d %d %h\n", value, value2, band_null[b]));
        band_gain[b] = GAIN_W'(value);
        target_phase[b] = PHASE_W'(value2);
      end
      $fdisplay(log_file, "case %0d", type_code);
      start = cycle;
      if (type_code == 1) begin
        for (int m = 0; m < 256; m++) void'($fscanf(cases, "%d %d\n", acc_re[m], acc_im[m]));
        kind_ready = 1'b1;
        while (!kind_release) @(negedge clk);
        kind_ready = 1'b0;
      end else begin
        recompute_req = 1'b1;
        while (!recompute_ack) @(negedge clk);
        recompute_req = 1'b0;
      end
      @(negedge clk);
      while (busy) @(negedge clk);
      repeat (3) @(negedge clk);
      if (taps_ready || kind_release || recompute_ack || clk_upd) begin
        $display("ERROR a pulse or the clock stayed on after the updater went idle, cycle %0d", cycle);
        errors++;
      end
      $fdisplay(log_file, "cycles %0d count %0d", cycle - start, update_count);
    end
    $fdisplay(log_file, "errors %0d", errors);
    $fclose(log_file);
    $finish;
  end

endmodule
