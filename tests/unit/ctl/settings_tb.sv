// Testbench for commit sequencing, frames and the data path end of the ring crossing in dsp_settings.
`timescale 1ns / 1ps

module settings_tb;
  import gesso_pkg::*;

  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #4.545;
      if (clk_run) clk = ~clk;
    end
  end

  // DEVICE
  logic req = 1'b0;
  logic req_write = 1'b0;
  logic [15:0] req_addr = 16'h0;
  logic [31:0] req_wdata = 32'h0;
  logic req_tag = 1'b0;
  logic ack;
  logic [31:0] ack_rdata;
  logic ack_unknown;
  logic ack_tag;
  logic dsp_select = 1'b0;
  logic frame_start;
  logic apply;
  logic abandon;
  logic swap_busy;
  logic est_enable;
  logic [7:0] est_frames;
  logic [7:0] mon_offset;
  logic [15:0] null_step;
  logic [PICKUPS-1:0][7:0] delay_diff;
  logic [PICKUPS-1:0][7:0] delay_sum;
  logic [PICKUPS-1:0][WEIGHT_W-1:0] sum_weight;
  logic [PICKUPS-1:0][WEIGHT_W-1:0] pick_weight;
  logic [PICKUPS-1:0][7:0] frac_delay;
  logic [BANDS-1:0][GAIN_W-1:0] band_gain;
  logic [BANDS-1:0][PHASE_W-1:0] target_phase;
  logic [PICKUPS-1:0][BANDS-1:0][PHASE_W-1:0] band_phase;
  logic [BANDS-1:0][31:0] band_null;
  logic recompute_req;
  logic recompute_ack;
  logic taps_ready;
  logic upd_we;
  logic [4:0] upd_sel;
  logic [31:0] upd_data;
  logic upd_busy;
  logic [15:0] update_count;
  logic [FILTERS-1:0][BANDS-1:0][31:0] taps_active;
  logic measure = 1'b0;
  logic [4:0] measure_sel = 5'd0;
  logic [31:0] measure_data = 32'h0;

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      for (int n = 0; n < BANDS; n++) taps_active[f][n] = 32'hC000_0000 | 32'(16 * f + n);
    end
  end

  dsp_settings u_set (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .req_tag (req_tag),
    .ack (ack), .ack_rdata (ack_rdata), .ack_unknown (ack_unknown), .ack_tag (ack_tag),
    .dsp_select (dsp_select), .frame_start (frame_start), .apply (apply), .abandon (abandon), .discard (),
    .swap_busy (swap_busy), .est_enable (est_enable), .est_frames (est_frames),
    .mon_offset (mon_offset), .null_step (null_step), .delay_diff (delay_diff),
    .delay_sum (delay_sum), .sum_weight (sum_weight), .pick_weight (pick_weight),
    .frac_delay (frac_delay), .band_gain (band_gain), .target_phase (target_phase),
    .band_phase (band_phase), .band_null (band_null),
    .recompute_req (recompute_req), .recompute_ack (recompute_ack), .commit_first (), .kind_ready (1'b0),
    .taps_ready (taps_ready),
    .upd_we (upd_we), .upd_sel (upd_sel), .upd_data (upd_data), .taps_active (taps_active),
    .est_kind (3'd6), .est_count (8'h17), .est_busy (1'b0), .upd_busy (upd_busy),
    .update_count (update_count)
  );

  updater_model #(.COMPUTE_CYCLES (300)) u_upd (
    .clk (clk), .rst_n (rst_n),
    .recompute_req (recompute_req), .recompute_ack (recompute_ack), .swap_busy (swap_busy),
    .measure (measure), .measure_sel (measure_sel), .measure_data (measure_data),
    .upd_we (upd_we), .upd_sel (upd_sel), .upd_data (upd_data),
    .taps_ready (taps_ready), .busy (upd_busy), .update_count (update_count)
  );

  // MONITORS
  int errors = 0;
  int cycle = 0;
  int last_frame_start = -1;
  int frame_starts = 0;
  int applies = 0;
  int abandons = 0;
  int apply_cycle = -1;
  int taps_ready_cycle = -1;
  int swap_end_cycle = -1;
  bit abandon_with_apply = 1'b0;
  logic swap_busy_last = 1'b0;
  logic taps_ready_last = 1'b0;
  logic recompute_req_last = 1'b0;
  logic recompute_ack_last = 1'b0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s (at %0t)", what, $time);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (frame_start) begin
        if (last_frame_start >= 0) check(cycle - last_frame_start == FRAME_CYCLES, "frame length");
        check(u_set.cycle_count == 13'd0, "frame_start with the cycle count at 0");
        last_frame_start <= cycle;
        frame_starts <= frame_starts + 1;
      end
      if (apply) begin
        check(frame_start, "apply only at a frame start");
        applies <= applies + 1;
        apply_cycle <= cycle;
        abandon_with_apply <= abandon;
      end
      if (abandon) abandons <= abandons + 1;
      if (taps_ready) taps_ready_cycle <= cycle;
      if (swap_busy_last && !swap_busy) swap_end_cycle <= cycle;
      if (!swap_busy_last && swap_busy) check(taps_ready_last, "swap_busy rises only after taps_ready");
      if (recompute_req_last && !recompute_req) check(recompute_ack_last, "recompute_req held until its acknowledge");
      swap_busy_last <= swap_busy;
      taps_ready_last <= taps_ready;
      recompute_req_last <= recompute_req;
      recompute_ack_last <= recompute_ack;
    end else begin
      last_frame_start <= -1;
      swap_busy_last <= 1'b0;
      taps_ready_last <= 1'b0;
      recompute_req_last <= 1'b0;
      recompute_ack_last <= 1'b0;
    end
  end

  // ANSWER WORDS
  // The ring node can take the answer's words until its synchronizer has
  // seen the acknowledge fall, up to three clk_ring periods after the fall,
  // so they must hold from the rise until then. A new answer loads them at
  // its own rise, which ends the window early.
  localparam realtime ANSWER_HOLD = 120.0;

  realtime answer_changes[$];
  realtime answer_rises[$];
  int answer_windows = 0;

  always @(ack_rdata or ack_unknown or ack_tag) answer_changes.push_back($realtime);

  always @(posedge ack) answer_rises.push_back($realtime);

  task automatic check_answer_hold(input realtime rise, input realtime fall);
    realtime window_end;
    #(ANSWER_HOLD);
    window_end = fall + ANSWER_HOLD;
    foreach (answer_rises[i]) begin
      if (answer_rises[i] > fall && answer_rises[i] < window_end) window_end = answer_rises[i];
    end
    foreach (answer_changes[i]) begin
      if (answer_changes[i] > rise && answer_changes[i] < window_end) begin
        $display("ERROR answer words changed at %0t, acknowledge up at %0t, down at %0t", answer_changes[i], rise, fall);
        errors++;
      end
    end
    answer_windows++;
  endtask

  always @(negedge ack) begin
    if (answer_rises.size() > 0) begin
      automatic realtime rise = answer_rises[$];
      automatic realtime fall = $realtime;
      fork
        check_answer_hold(rise, fall);
      join_none
    end
  end

  // RING END
  // Plays the ring node: fields change only while the request is low. The
  // request is raised before a rising edge, which samples it into the first
  // synchronizer stage, and the acknowledge follows at the sixth edge: two to
  // synchronize, then capture, decode, access and the registered read word.
  localparam int ACK_EDGES = 6;

  task automatic ring(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                      output logic [31:0] rdata, output logic unknown);
    int edges;
    @(negedge clk);
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_tag = ~req_tag;
    #3 req = 1'b1;
    edges = 0;
    while (!ack && edges < 200) begin
      @(posedge clk);
      #1 edges++;
    end
    check(ack, $sformatf("acknowledge for %h", addr));
    check(edges == ACK_EDGES, $sformatf("acknowledge for %h at edge %0d", addr, edges));
    check(ack_tag == req_tag, $sformatf("acknowledge for %h returns the request tag", addr));
    rdata = ack_rdata;
    unknown = ack_unknown;
    #7 req = 1'b0;
    wait (!ack);
    #5;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] data, input bit unknown = 1'b0);
    logic [31:0] rdata;
    logic got_unknown;
    ring(1'b0, addr, 32'h0, rdata, got_unknown);
    check(rdata == data && got_unknown == unknown,
          $sformatf("read %h gave %h unknown %b, expected %h unknown %b", addr, rdata, got_unknown, data, unknown));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input bit unknown = 1'b0);
    logic [31:0] rdata;
    logic got_unknown;
    ring(1'b1, addr, data, rdata, got_unknown);
    check(got_unknown == unknown, $sformatf("write %h unknown %b, expected %b", addr, got_unknown, unknown));
  endtask

  task automatic wait_apply(input int count);
    int target;
    target = applies + count;
    while (applies < target) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_swap_done();
    @(negedge clk);
    while (swap_busy || taps_ready) @(negedge clk);
  endtask

  // Reads with tag 1 and takes the answer two clk_ring periods after it
  // rose, as the node does, and asserts rst_n for 160 ns at the given edge
  // of the answer (none when negative). Returns the edges that the
  // acknowledge was up.
  task automatic answer_read(input logic [15:0] addr, input int reset_edge, output int up_edges);
    @(negedge clk);
    req_write = 1'b0;
    req_addr = addr;
    req_wdata = 32'h0;
    req_tag = 1'b1;
    #3 req = 1'b1;
    @(posedge ack);
    #1 check(ack_tag && ack_unknown == (addr == 16'h0300)
          && ack_rdata == (addr == 16'h0300 ? 32'h0 : 32'hC000_0032),
          $sformatf("answer of %h", addr));
    up_edges = 0;
    fork
      #80 req = 1'b0;
      begin
        while (ack && up_edges != reset_edge) begin
          @(posedge clk);
          #1 up_edges++;
        end
        if (reset_edge >= 0) begin
          check(ack, $sformatf("acknowledge up %0d edges after it rose", reset_edge));
          rst_n = 1'b0;
          #160;
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    wait (!ack);
    repeat (2) @(negedge clk);
  endtask

  function automatic logic [15:0] pickup(input int k, input int offset);
    return A_PICKUP_BASE + 16'(16 * k + offset);
  endfunction

  // TESTS
  logic [31:0] rdata;
  logic unknown;
  int first_recomputes;
  bit withdrawn_ack;
  logic stale_tag;
  int edges;
  logic [15:0] read_addr;
  int answer_edges;
  int first_windows;

  // WATCHDOG
  initial begin
    #2_000_000;
    $fatal(1, "settings_tb timed out");
  end

  initial begin
    #50;
    @(negedge clk);
    rst_n = 1'b1;
    check(frame_start && u_set.cycle_count == 13'd0, "frame_start in the first cycle after reset");

    // plain registers
    expect_read(A_CONTROL, 32'h0);
    expect_write(A_CONTROL, 32'h8000_0001);
    check(est_enable, "est_enable set at once");
    expect_read(A_CONTROL, 32'h1);

    // fields that change after the capture do not reach the access
    @(negedge clk);
    req_write = 1'b1;
    req_addr = A_CONTROL;
    req_wdata = 32'h0;
    #3 req = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    req = 1'b0;
    req_addr = A_COMMIT;
    req_wdata = 32'h1;
    withdrawn_ack = 1'b0;
    repeat (8) begin
      @(posedge clk);
      #1 withdrawn_ack |= ack;
    end
    check(withdrawn_ack && !ack, "request withdrawn after its capture is acknowledged once");
    check(!est_enable && !recompute_req && !u_set.commit_open, "withdrawn request uses the captured fields");
    expect_read(A_CONTROL, 32'h0);

    // a request withdrawn in its capture cycle takes effect, unanswered
    expect_write(A_CONTROL, 32'h1);
    @(negedge clk);
    req_write = 1'b1;
    req_addr = A_CONTROL;
    req_wdata = 32'h0;
    req_tag = ~req_tag;
    #3 req = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    req = 1'b0;
    withdrawn_ack = 1'b0;
    repeat (8) begin
      @(posedge clk);
      #1 withdrawn_ack |= ack;
    end
    check(!withdrawn_ack && !est_enable, "request withdrawn in the capture cycle takes effect without an acknowledge");

    // clock stopped between capture and answer, resumed after the next request is up
    expect_write(A_CONTROL, 32'h1);
    @(negedge clk);
    req_write = 1'b1;
    req_addr = A_CONTROL;
    req_wdata = 32'h0;
    req_tag = ~req_tag;
    stale_tag = req_tag;
    #3 req = 1'b1;
    @(posedge u_set.decoding);
    clk_run = 1'b0;
    #100 req = 1'b0;
    #100;
    req_write = 1'b0;
    req_addr = A_TAP_BASE + 16'd14;
    req_tag = ~req_tag;
    #3 req = 1'b1;
    #100 clk_run = 1'b1;
    edges = 0;
    while (!ack && edges < 20) begin
      @(posedge clk);
      #1 edges++;
    end
    // The stale write is carried out but not answered, since the request up
    // now is another access, which is taken next and answered for itself.
    check(ack && ack_tag == req_tag && ack_tag != stale_tag && ack_rdata == 32'hC000_0032,
          "stale access not answered, the request up answered with its own tag and result");
    check(!est_enable, "stale write takes effect");
    repeat (10) begin
      @(posedge clk);
      #1 check(ack && ack_tag == req_tag, "acknowledge held while the request is high");
    end
    @(negedge clk);
    req = 1'b0;
    edges = 0;
    while (ack && edges < 20) begin
      @(posedge clk);
      #1 edges++;
    end
    check(!ack && edges <= 3, "acknowledge falls once the request is seen low");
    expect_read(A_TAP_BASE + 16'd14, 32'hC000_0032);
    expect_read(A_CONTROL, 32'h0);

    expect_write(A_CONTROL, 32'h1);
    expect_read(A_EST_STATUS, {update_count, 8'h17, 8'h06});
    expect_read(A_TAP_BASE + 16'd9, 32'hC000_0021);
    expect_read(A_TAP_BASE + 16'd18, 32'hC000_0042);
    expect_read(A_TAP_BASE + 16'd7, 32'h0, 1'b1);
    expect_write(A_TAP_BASE, 32'h1, 1'b1);
    expect_write(A_FRAME, 32'h1, 1'b1);
    expect_write(A_EST_STATUS, 32'h1, 1'b1);
    expect_read(pickup(2, P_BAND_PHASE + BANDS), 32'h0, 1'b1);
    expect_read(A_NULL + 16'(BANDS), 32'h0, 1'b1);
    expect_write(16'h0300, 32'h1, 1'b1);
    ring(1'b0, A_FRAME, 32'h0, rdata, unknown);
    check(rdata[31:16] == 16'(frame_starts - 1) && rdata[15:13] == 3'b000, "FRAME fields");

    // pending values stay out of the data path
    expect_write(pickup(2, P_DELAY_SUM), 32'hFFFF_FF05);
    expect_write(pickup(0, P_SUM_WEIGHT), 32'h0000_FFFF);
    expect_write(A_MON_OFFSET, 32'h0000_0009);
    expect_write(A_NULL + 16'd1, 32'h1234_5678);
    expect_write(pickup(3, P_BAND_PHASE + 2), 32'hFFFF_4321);
    check(delay_sum[2] == 8'h00 && sum_weight[0] == 12'h000 && band_null[1] == 32'h0, "pending values not staged");
    expect_read(pickup(2, P_DELAY_SUM), 32'h0);
    expect_read(A_COMMIT, 32'h0);

    // commit stages the marked values and starts a recompute
    expect_write(A_COMMIT, 32'h1);
    repeat (2) @(negedge clk);
    check(delay_sum[2] == 8'h05 && sum_weight[0] == 12'hFFF && band_null[1] == 32'h1234_5678, "commit stages marked values");
    check(band_phase[3][2] == 16'h4321 && mon_offset == 8'h00, "staged phase, MON_OFFSET waits for its boundary");
    check(recompute_req || upd_busy, "commit starts a recompute");
    expect_read(A_COMMIT, {30'h0, upd_busy, 1'b1});
    expect_read(pickup(2, P_DELAY_SUM), 32'h0);

    // a second commit during the computation is held
    expect_write(pickup(1, P_FRAC_DELAY), 32'h0000_0107);
    expect_write(A_COMMIT, 32'h1);
    expect_write(A_COMMIT, 32'h1);
    check(frac_delay[1] == 8'h00, "held commit leaves the staged copy alone");

    // the first set becomes active at the next frame start
    wait_apply(1);
    check(taps_ready_cycle >= 0 && apply_cycle > taps_ready_cycle, "apply after taps_ready");
    check(apply_cycle - taps_ready_cycle <= FRAME_CYCLES, "apply at the first boundary after taps_ready");
    check(abandon_with_apply, "delay and MON_OFFSET change abandon the kind with the apply");
    check(mon_offset == 8'h09 && est_frames == 8'h00, "MON_OFFSET active at the boundary");
    check(frac_delay[1] == 8'h00, "held commit waits for the swap");
    expect_read(pickup(2, P_DELAY_SUM), 32'h05);
    expect_read(pickup(0, P_SUM_WEIGHT), 32'hFFF);
    expect_read(A_NULL + 16'd1, 32'h1234_5678);
    expect_read(pickup(3, P_BAND_PHASE + 2), 32'h4321);
    expect_read(A_COMMIT, {30'h0, upd_busy, 1'b1});
    wait_swap_done();
    check(swap_end_cycle - apply_cycle == 16, $sformatf("swap_busy ends %0d cycles after the apply", swap_end_cycle - apply_cycle));

    // the held commit goes out once the swap is over
    repeat (2) @(negedge clk);
    check(frac_delay[1] == 8'h07, "held commit carried out after the swap");
    abandons = 0;
    wait_apply(1);
    check(!abandon_with_apply && abandons == 0, "fractional delay alone does not abandon");
    expect_read(pickup(1, P_FRAC_DELAY), 32'h07);
    expect_read(A_COMMIT, 32'h0);

    // a measurement writes the staged phase and null, and a later commit overwrites the phase
    wait_swap_done();
    first_recomputes = u_upd.recomputes;
    @(negedge clk);
    measure_sel = 5'd5;                // BAND_PHASE[1][1]
    measure_data = 32'hFFFF_ABCD;
    measure = 1'b1;
    @(negedge clk);
    measure = 1'b0;
    @(negedge clk);
    check(band_phase[1][1] == 16'hABCD, "updater writes the staged phase");
    expect_write(pickup(1, P_BAND_PHASE + 1), 32'h0000_1111);
    expect_write(A_COMMIT, 32'h1);
    expect_read(A_COMMIT, 32'h3);
    check(band_phase[1][1] == 16'hABCD, "commit held while the updater measures");
    wait_apply(1);
    expect_read(pickup(1, P_BAND_PHASE + 1), 32'hABCD);
    wait_swap_done();
    repeat (2) @(negedge clk);
    check(band_phase[1][1] == 16'h1111, "marked commit overwrites the updater's phase");
    check(u_upd.recomputes == first_recomputes + 1, "held commit recomputes once");
    wait_apply(1);
    expect_read(pickup(1, P_BAND_PHASE + 1), 32'h1111);
    expect_read(A_COMMIT, 32'h0);

    // null from the updater
    wait_swap_done();
    @(negedge clk);
    measure_sel = 5'd18;               // NULL[2]
    measure_data = 32'h8001_7FFF;
    measure = 1'b1;
    @(negedge clk);
    measure = 1'b0;
    wait_apply(1);
    expect_read(A_NULL + 16'd2, 32'h8001_7FFF);
    expect_read(A_NULL + 16'd1, 32'h1234_5678);

    // clock switch
    abandons = 0;
    @(negedge clk);
    dsp_select = 1'b1;
    repeat (4) @(negedge clk);
    check(abandons == 1, "clock switch abandons once");
    dsp_select = 1'b0;
    repeat (4) @(negedge clk);
    check(abandons == 2, "switch back abandons once");

    // reset in each cycle of a commit write, then an access in the first cycle after release
    for (int offset = 0; offset < 10; offset++) begin
      expect_write(A_CONTROL, 32'h1);
      expect_write(pickup(0, P_DELAY_DIFF), 32'h33);
      @(negedge clk);
      req_write = 1'b1;
      req_addr = A_COMMIT;
      req_wdata = 32'h1;
      req_tag = ~req_tag;
      #3 req = 1'b1;
      repeat (offset) @(posedge clk);
      #1 rst_n = 1'b0;
      #1 check(!ack && !est_enable && !recompute_req && !u_set.decoding && !u_set.executing
               && !u_set.answering,
               $sformatf("reset %0d edges into a write clears the handshake", offset));
      req = 1'b0;
      #160;
      req_write = 1'b0;
      req_addr = A_COMMIT;
      req_wdata = 32'h0;
      req_tag = ~req_tag;
      req = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (ACK_EDGES) @(posedge clk);
      #1 check(ack && ack_rdata == 32'h0 && !ack_unknown && ack_tag == req_tag,
            $sformatf("first access after a reset %0d edges into a write", offset));
      req = 1'b0;
      wait (!ack);
      repeat (4) @(negedge clk);
      check(delay_diff[0] == 8'h00 && !recompute_req && !u_set.commit_open && !est_enable,
            $sformatf("reset %0d edges into a write leaves no commit", offset));
    end
    expect_read(pickup(2, P_DELAY_SUM), 32'h0);
    expect_write(A_COMMIT, 32'h1);
    repeat (2) @(negedge clk);
    check(delay_diff[0] == 8'h00 && delay_sum[2] == 8'h00, "reset clears pending values and marks");

    // reset in each cycle of a read's answer, which must keep the answer's words
    for (int unknown_read = 0; unknown_read < 2; unknown_read++) begin
      read_addr = unknown_read == 1 ? 16'h0300 : A_TAP_BASE + 16'd14;
      answer_read(read_addr, -1, answer_edges);
      check(answer_edges >= 10, $sformatf("answer of %h up for %0d edges", read_addr, answer_edges));
      first_windows = answer_windows;
      for (int edge_index = 0; edge_index < answer_edges; edge_index++) begin
        answer_read(read_addr, edge_index, edges);
        expect_read(A_TAP_BASE + 16'd9, 32'hC000_0021);
      end
      #(ANSWER_HOLD);
      check(answer_windows >= first_windows + 2 * answer_edges,
            $sformatf("every answer of %h checked", read_addr));
    end

    if (errors == 0) $display("settings_tb PASS");
    else $fatal(1, "settings_tb FAIL with %0d errors", errors);
    $finish;
  end

endmodule
