// Release 1.1 and clock-gated dsp_settings side by side on one random stimulus, compared every cycle.
module tb_settings_gating;
  import gesso_pkg::*;

  localparam int FIELDS = 3 + 5 * PICKUPS + PICKUPS * BANDS + 3 * BANDS;
  localparam int UPDATER_FIELDS = PICKUPS * BANDS + BANDS;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;

  always #4.545 clk = ~clk;

  initial begin
    #7;
    forever #20 clk_ring = ~clk_ring;
  end

  // INPUTS
  logic req = 1'b0;
  logic req_write = 1'b0;
  logic [15:0] req_addr = 16'h0;
  logic [31:0] req_wdata = 32'h0;
  logic req_tag = 1'b0;
  logic dsp_select = 1'b0;
  logic recompute_ack = 1'b0;
  logic taps_ready = 1'b0;
  logic upd_we = 1'b0;
  logic [4:0] upd_sel = 5'd0;
  logic [31:0] upd_data = 32'h0;
  logic [FILTERS-1:0][BANDS-1:0][31:0] taps_active = '0;
  logic [2:0] est_kind = 3'd0;
  logic [7:0] est_count = 8'd0;
  logic est_busy = 1'b0;
  logic upd_busy = 1'b0;
  logic [15:0] update_count = 16'd0;

  // OUTPUTS
  typedef struct packed {
    logic ack;
    logic [31:0] ack_rdata;
    logic ack_unknown;
    logic ack_tag;
    logic frame_start;
    logic apply;
    logic abandon;
    logic discard;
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
  } outputs_t;

  outputs_t released;
  outputs_t gated;

  // UNITS
  dsp_settings_release_1_1 u_release (
    .clk (clk), .rst_n (rst_n),
    .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata), .req_tag (req_tag),
    .ack (released.ack), .ack_rdata (released.ack_rdata), .ack_unknown (released.ack_unknown),
    .ack_tag (released.ack_tag),
    .dsp_select (dsp_select), .frame_start (released.frame_start), .apply (released.apply),
    .abandon (released.abandon), .discard (released.discard), .swap_busy (released.swap_busy),
    .est_enable (released.est_enable), .est_frames (released.est_frames), .mon_offset (released.mon_offset),
    .null_step (released.null_step), .delay_diff (released.delay_diff), .delay_sum (released.delay_sum),
    .sum_weight (released.sum_weight), .pick_weight (released.pick_weight), .frac_delay (released.frac_delay),
    .band_gain (released.band_gain), .target_phase (released.target_phase), .band_phase (released.band_phase),
    .band_null (released.band_null),
    .recompute_req (released.recompute_req), .recompute_ack (recompute_ack), .taps_ready (taps_ready),
    .upd_we (upd_we), .upd_sel (upd_sel), .upd_data (upd_data), .taps_active (taps_active),
    .est_kind (est_kind), .est_count (est_count), .est_busy (est_busy), .upd_busy (upd_busy),
    .update_count (update_count)
  );

  dsp_settings u_gated (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata), .req_tag (req_tag),
    .ack (gated.ack), .ack_rdata (gated.ack_rdata), .ack_unknown (gated.ack_unknown),
    .ack_tag (gated.ack_tag),
    .dsp_select (dsp_select), .frame_start (gated.frame_start), .apply (gated.apply),
    .abandon (gated.abandon), .discard (gated.discard), .swap_busy (gated.swap_busy),
    .est_enable (gated.est_enable), .est_frames (gated.est_frames), .mon_offset (gated.mon_offset),
    .null_step (gated.null_step), .delay_diff (gated.delay_diff), .delay_sum (gated.delay_sum),
    .sum_weight (gated.sum_weight), .pick_weight (gated.pick_weight), .frac_delay (gated.frac_delay),
    .band_gain (gated.band_gain), .target_phase (gated.target_phase), .band_phase (gated.band_phase),
    .band_null (gated.band_null),
    .recompute_req (gated.recompute_req), .recompute_ack (recompute_ack), .commit_first (), .kind_ready (1'b0),
    .taps_ready (taps_ready),
    .upd_we (upd_we), .upd_sel (upd_sel), .upd_data (upd_data), .taps_active (taps_active),
    .est_kind (est_kind), .est_count (est_count), .est_busy (est_busy), .upd_busy (upd_busy),
    .update_count (update_count)
  );

  // COUNTS
  int cycle = 0;
  int ring_writes = 0;
  int ring_reads = 0;
  int commits = 0;
  int carries = 0;
  int updater_writes = 0;
  int collisions = 0;
  int applies = 0;
  int resets = 0;
  int withdrawn = 0;
  int select_changes = 0;
  int field_writes [FIELDS];
  int field_carries [FIELDS];
  int updater_hits [UPDATER_FIELDS];

  // COMPARISON
  task automatic compare(input string name, input logic [1023:0] expected, input logic [1023:0] actual);
    if (actual !== expected) begin
      $display("FAIL %s differs in cycle %0d: release 1.1 %0h, gated %0h", name, cycle, expected, actual);
      $fatal(1);
    end
  endtask

  always @(negedge clk) begin
    compare("ack", released.ack, gated.ack);
    // The answer words are compared while the acknowledge is high. The
    // current unit keeps them through rst_n, release 1.1 cleared them.
    if (released.ack) begin
      compare("ack_rdata", released.ack_rdata, gated.ack_rdata);
      compare("ack_unknown", released.ack_unknown, gated.ack_unknown);
      compare("ack_tag", released.ack_tag, gated.ack_tag);
    end
    compare("frame_start", released.frame_start, gated.frame_start);
    compare("apply", released.apply, gated.apply);
    compare("abandon", released.abandon, gated.abandon);
    compare("discard", released.discard, gated.discard);
    compare("swap_busy", released.swap_busy, gated.swap_busy);
    compare("est_enable", released.est_enable, gated.est_enable);
    compare("est_frames", released.est_frames, gated.est_frames);
    compare("mon_offset", released.mon_offset, gated.mon_offset);
    compare("null_step", released.null_step, gated.null_step);
    compare("delay_diff", released.delay_diff, gated.delay_diff);
    compare("delay_sum", released.delay_sum, gated.delay_sum);
    compare("sum_weight", released.sum_weight, gated.sum_weight);
    compare("pick_weight", released.pick_weight, gated.pick_weight);
    compare("frac_delay", released.frac_delay, gated.frac_delay);
    compare("band_gain", released.band_gain, gated.band_gain);
    compare("target_phase", released.target_phase, gated.target_phase);
    compare("band_phase", released.band_phase, gated.band_phase);
    compare("band_null", released.band_null, gated.band_null);
    compare("recompute_req", released.recompute_req, gated.recompute_req);
    compare("pending", u_release.pending, u_gated.pending);
    compare("staged", u_release.staged, u_gated.staged);
    compare("active", u_release.active, u_gated.active);
    compare("marks", u_release.marks, u_gated.marks);

    if (rst_n) begin
      for (int m = 0; m < FIELDS; m++) begin
        field_writes[m] += int'(u_release.write_select[m]);
        field_carries[m] += int'(u_release.carry && u_release.marks[m]);
      end
      if (u_release.ring_write && u_release.commit_hit && u_release.access_wdata[0]) commits++;
      if (u_release.carry) carries++;
      if (u_release.apply_set) applies++;
      if (u_release.carry && upd_we && marked(upd_sel)) collisions++;
    end
  end

  // FIELD ADDRESSES
  logic [15:0] field_address [$];

  function automatic logic [15:0] pickup(input int k, input int offset);
    return A_PICKUP_BASE + 16'(16 * k + offset);
  endfunction

  initial begin
    field_address.push_back(A_EST_FRAMES);
    field_address.push_back(A_MON_OFFSET);
    field_address.push_back(A_NULL_STEP);
    for (int k = 0; k < PICKUPS; k++) begin
      field_address.push_back(pickup(k, P_DELAY_DIFF));
      field_address.push_back(pickup(k, P_DELAY_SUM));
      field_address.push_back(pickup(k, P_SUM_WEIGHT));
      field_address.push_back(pickup(k, P_PICK_WEIGHT));
      field_address.push_back(pickup(k, P_FRAC_DELAY));
      for (int b = 0; b < BANDS; b++) field_address.push_back(pickup(k, P_BAND_PHASE + b));
    end
    for (int b = 0; b < BANDS; b++) begin
      field_address.push_back(A_BAND_GAIN + 16'(b));
      field_address.push_back(A_TARGET_PHASE + 16'(b));
      field_address.push_back(A_NULL + 16'(b));
    end
  end

  // Addresses next to the fields that decode to nothing.
  function automatic logic [15:0] unknown_address();
    case ($urandom_range(4))
      0: return pickup($urandom_range(PICKUPS - 1), 5 + $urandom_range(2));
      1: return pickup($urandom_range(PICKUPS - 1), P_BAND_PHASE + BANDS + $urandom_range(7 - BANDS));
      2: return A_NULL + 16'(BANDS + $urandom_range(3 - BANDS));
      3: return A_TAP_BASE + 16'(4 * $urandom_range(FILTERS - 1) + BANDS);
      default: return 16'($urandom_range(65535));
    endcase
  endfunction

  function automatic logic [31:0] random_word();
    case ($urandom_range(9))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      default: return $urandom;
    endcase
  endfunction

  // Updater select of a field, or -1 for a select that names none.
  function automatic int updater_field(input logic [4:0] sel);
    if (sel < 5'(4 * PICKUPS) && int'(sel[1:0]) < BANDS) return int'(sel[4:2]) * BANDS + int'(sel[1:0]);
    if (sel >= 5'd16 && int'(sel) - 16 < BANDS) return PICKUPS * BANDS + int'(sel) - 16;
    return -1;
  endfunction

  function automatic logic [4:0] updater_select(input int field);
    if (field < PICKUPS * BANDS) return 5'(4 * (field / BANDS) + field % BANDS);
    return 5'(16 + field - PICKUPS * BANDS);
  endfunction

  function automatic bit marked(input logic [4:0] sel);
    int field;
    field = updater_field(sel);
    if (field < 0) return 1'b0;
    if (field < PICKUPS * BANDS) return u_release.marks.band_phase[field / BANDS][field % BANDS];
    return u_release.marks.band_null[field - PICKUPS * BANDS];
  endfunction

  // RING END
  // Plays the ring node on clk_ring. Fields change only while the request is
  // low, and a request that is not acknowledged in time is withdrawn, as the
  // node gives up on a frame. Short limits withdraw some requests before or
  // after their capture.
  task automatic choose_access();
    int pick;
    pick = $urandom_range(99);
    req_wdata = random_word();
    if (pick < 50) begin
      req_write = 1'b1;
      req_addr = field_address[$urandom_range(FIELDS - 1)];
    end else if (pick < 62) begin
      req_write = 1'b1;
      req_addr = A_COMMIT;
      req_wdata[0] = $urandom_range(9) != 0;
    end else if (pick < 80) begin
      req_write = 1'b0;
      req_addr = field_address[$urandom_range(FIELDS - 1)];
    end else if (pick < 85) begin
      req_write = $urandom_range(1);
      req_addr = A_CONTROL;
    end else if (pick < 93) begin
      req_write = $urandom_range(3) == 0;
      case ($urandom_range(3))
        0: req_addr = A_COMMIT;
        1: req_addr = A_FRAME;
        2: req_addr = A_EST_STATUS;
        default: req_addr = A_TAP_BASE + 16'(4 * $urandom_range(FILTERS - 1) + $urandom_range(BANDS - 1));
      endcase
    end else begin
      req_write = $urandom_range(1);
      req_addr = unknown_address();
    end
  endtask

  initial begin
    int limit;
    int edges;

    forever begin
      repeat ($urandom_range(3)) @(posedge clk_ring);
      #1;
      choose_access();
      req_tag = ~req_tag;
      req = 1'b1;

      limit = $urandom_range(9) == 0 ? $urandom_range(2, 1) : 20;
      edges = 0;
      while (!released.ack && edges < limit) begin
        @(posedge clk_ring);
        edges++;
      end
      if (released.ack) begin
        if (req_write) ring_writes++;
        else ring_reads++;
      end else begin
        withdrawn++;
      end

      #1 req = 1'b0;
      edges = 0;
      while (released.ack && edges < 20) begin
        @(posedge clk_ring);
        edges++;
      end
    end
  end

  // UPDATER END
  // A recompute request is acknowledged within a few cycles and its taps are
  // ready up to 3,000 cycles later, which spreads the applies over both sides
  // of a frame boundary. Stray handshakes and busy spells come at random.
  // While a commit waits, some updater writes are steered onto a marked field
  // in the carry cycle, where the commit must win.
  int compute_left = 0;
  int busy_left = 0;

  always @(posedge clk) begin
    #1;
    recompute_ack = 1'b0;
    taps_ready = 1'b0;
    upd_we = 1'b0;
    if (!rst_n) begin
      compute_left = 0;
      busy_left = 0;
      upd_busy = 1'b0;
    end else begin
      // handshakes
      if (released.recompute_req && $urandom_range(3) == 0) begin
        recompute_ack = 1'b1;
        compute_left = $urandom_range(3000, 20);
      end else if ($urandom_range(4999) == 0) begin
        recompute_ack = 1'b1;
      end
      if (compute_left > 1) begin
        compute_left--;
      end else if (compute_left == 1 && !released.swap_busy) begin
        compute_left = 0;
        taps_ready = 1'b1;
      end else if (compute_left == 0 && $urandom_range(19999) == 0) begin
        taps_ready = 1'b1;
      end

      // busy spells
      if (busy_left > 0) busy_left--;
      else if ($urandom_range(1999) == 0) busy_left = $urandom_range(200, 1);
      upd_busy = compute_left > 0 || busy_left > 0;

      // updater writes
      upd_data = random_word();
      if (u_release.commit_held && !released.recompute_req && !u_release.computing && !released.swap_busy
          && !taps_ready && !upd_busy && $urandom_range(1) == 0) begin
        for (int tries = 0; tries < 8 && !upd_we; tries++) begin
          upd_sel = updater_select($urandom_range(UPDATER_FIELDS - 1));
          upd_we = marked(upd_sel);
        end
      end else if ($urandom_range(9) == 0) begin
        upd_we = 1'b1;
        upd_sel = $urandom_range(3) == 0 ? 5'($urandom_range(31)) : updater_select($urandom_range(UPDATER_FIELDS - 1));
      end
      if (upd_we) begin
        updater_writes++;
        if (updater_field(upd_sel) >= 0) updater_hits[updater_field(upd_sel)]++;
      end
    end
  end

  // OTHER INPUTS
  always @(posedge clk) begin
    #1;
    if ($urandom_range(3999) == 0) begin
      dsp_select = ~dsp_select;
      select_changes++;
    end
    if ($urandom_range(49) == 0) begin
      for (int f = 0; f < FILTERS; f++) begin
        for (int n = 0; n < BANDS; n++) taps_active[f][n] = $urandom;
      end
    end
    if ($urandom_range(99) == 0) begin
      est_kind = 3'($urandom_range(7));
      est_count = 8'($urandom_range(255));
      est_busy = $urandom_range(1);
      update_count = 16'($urandom_range(65535));
    end
  end

  // RESETS
  // The block reset is asserted and released at random points in the cycle,
  // in mid-access and in mid-computation alike.
  initial begin
    #21 rst_n = 1'b1;
    forever begin
      repeat ($urandom_range(60000, 5000)) @(posedge clk);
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
    if ($bits(u_release.marks) != FIELDS) begin
      $display("FAIL tb_settings_gating: %0d fields in the bench, %0d in the unit", FIELDS, $bits(u_release.marks));
      $fatal(1);
    end

    repeat (cycles) begin
      @(posedge clk);
      cycle++;
    end

    // Every field must have been written, carried and, where the updater owns
    // it, written by the updater, or the run proves little.
    missing = "";
    for (int m = 0; m < FIELDS; m++) begin
      if (field_writes[m] == 0) missing = {missing, $sformatf(" write of field %0d", m)};
      if (field_carries[m] == 0) missing = {missing, $sformatf(" carry of field %0d", m)};
    end
    for (int f = 0; f < UPDATER_FIELDS; f++) begin
      if (updater_hits[f] == 0) missing = {missing, $sformatf(" updater write of select %0d", updater_select(f))};
    end
    if (collisions == 0) missing = {missing, " updater write in a carry cycle"};
    if (resets == 0) missing = {missing, " reset"};
    if (missing != "") begin
      $display("FAIL tb_settings_gating: stimulus missed%s", missing);
      $fatal(1);
    end

    $display("PASS tb_settings_gating: %0d cycles, %0d ring writes (%0d to the %0d fields), %0d ring reads, %0d withdrawn, %0d commits, %0d carries, %0d updater writes (%0d on a marked field in a carry cycle), %0d applies, %0d select changes, %0d resets",
             cycle, ring_writes, field_writes.sum(), FIELDS, ring_reads, withdrawn, commits, carries, updater_writes,
             collisions, applies, select_changes, resets);
    $finish;
  end

endmodule
