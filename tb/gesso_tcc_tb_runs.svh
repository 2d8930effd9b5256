// WORKLOAD
task automatic run_workload();
  int inputs_before;
  int outputs_before;
  int inputs;
  int outputs;
  logic [31:0] data;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  start_up(200);
  load_case("set_workload.hex");
  write_case();
  write_reg(A_CONTROL, 32'h1);
  commit_set(1, "workload set");
  u_switch.enable = 1;

  // window after the pipeline has filled
  wait_cycles(64);
  inputs_before = u_score.valid_inputs;
  outputs_before = u_score.valid_outputs;
  wait_cycles(4096);
  inputs = u_score.valid_inputs - inputs_before;
  outputs = u_score.valid_outputs - outputs_before;
  $display("FIGURE throughput_pct %0.2f", inputs > 0 ? 100.0 * outputs / inputs : 0.0);

  // the estimator keeps accumulating kind 0
  read_reg(A_EST_STATUS, data);
  if (data[2:0] != 0 || data[15:8] == 0)
    fail($sformatf("EST_STATUS 0x%08h, expected kind 0 with frames accumulated", data));
endtask

// LATENCY
task automatic run_latency();
  int sampled;
  int first;
  u_plates.mode = PLATES_ZERO;
  start_up(200);
  load_case("set_latency.hex");
  write_case();
  commit_set(1, "latency set");
  wait_cycles(32);

  // one plate sample on pickup 0; every filter passes the difference unchanged
  u_plates.impulse_i = 10'sd300;
  u_plates.impulse_q = -10'sd7;
  u_plates.impulse_armed = 1;
  wait (u_plates.impulse_launches == 1);
  sampled = u_score.cycle;
  wait_cycles(300);
  first = -1;
  for (int edge_index = sampled; edge_index < u_score.cycle - 1 && first < 0; edge_index++)
    if (u_score.seen_i[u_score.slot(edge_index)] != 0 || u_score.seen_q[u_score.slot(edge_index)] != 0) first = edge_index;
  if (first < 0) begin
    fail("the impulse never reached the kicker");
  end else begin
    $display("FIGURE latency_cycles %0d", first - sampled + 1);
    if (u_score.seen_i[u_score.slot(first)] != 300 || u_score.seen_q[u_score.slot(first)] != -7 || !u_score.seen_valid[u_score.slot(first)])
      fail($sformatf("impulse arrived as (%0d, %0d, valid %0d), expected (300, -7, valid 1)",
                     u_score.seen_i[u_score.slot(first)], u_score.seen_q[u_score.slot(first)], u_score.seen_valid[u_score.slot(first)]));
  end

  // the same path in scan mode, counted in clk_scan edges
  scan_mode_latency();
endtask

// CLOCK SWITCH
task automatic run_switch();
  int reads_failed;
  logic [31:0] data;
  bit failed;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  u_plates.both_clocks = 1;
  start_up(200);
  load_case("set_switch.hex");
  write_case();
  commit_set(1, "switch set");
  wait_cycles(32);
  u_switch.enable = 1;
  reads_failed = 0;

  for (int number = 0; number < 20; number++) begin
    bit to_b;
    to_b = !select_b;
    u_score.hold(u_score.cycle);

    // the switch starts when the last byte of the write reaches the node
    fork
      write_reg(A_CLOCK_SELECT, {31'h0, to_b});
      begin
        wait (ring_in_valid === 1'b1);
        repeat (9) @(posedge clk_ring);
        u_switch.switch_started(to_b);
      end
    join

    // first data path read that the ring allows after the write
    expect_failure = 1;
    read_register(pickup_address(0, P_PICK_WEIGHT), data, failed);
    expect_failure = 0;
    if (failed) reads_failed++;
    else if (data !== active[slot(pickup_address(0, P_PICK_WEIGHT))])
      fail($sformatf("read after a switch returned 0x%08h", data));

    select_b = to_b;
    u_score.resume(u_score.cycle + 4 + 12 + BANDS);
    wait_cycles(48 + $urandom_range(40));
    u_switch.switch_settled();
  end

  $display("FIGURE switch_count %0d", u_switch.switches_done);
  $display("FIGURE switch_min_phase_ns %0.3f", u_switch.shortest_phase);
  $display("FIGURE switch_resume_cycles %0d", u_switch.resume_worst);
  $display("switch run: %0d kicker changes, %0d reads failed during switches", u_switch.changes, reads_failed);
  if (u_switch.switches_done < 20) fail("fewer than 20 switches completed");
  if (u_switch.shortest_phase < period_a / 2 - 0.001) fail("clk_dsp phase shorter than half a clk_a period");
  if (u_switch.resume_worst > 64) fail("kicker stream resumed later than 64 cycles after a switch");
endtask

// REGISTER RING
task automatic run_ring();
  logic [31:0] data;
  logic [31:0] earlier;
  bit failed;
  ring_bytes_t answer;
  ring_bytes_t bytes;
  bit received;
  int start;
  int length;
  bit found;
  logic [15:0] unknown [$];
  u_plates.mode = PLATES_RANDOM;
  start_up(200);

  // reset values
  expect_reg(A_ID, ID_VALUE, "ID");
  expect_reg(A_CLOCK_SELECT, 32'h0, "CLOCK_SELECT at reset");
  expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS at reset");
  expect_reg(A_CONTROL, 32'h0, "CONTROL at reset");
  expect_reg(A_COMMIT, 32'h0, "COMMIT at reset");
  expect_reg(A_EST_STATUS, 32'h0, "EST_STATUS at reset");
  read_reg(A_FRAME, earlier);
  read_reg(A_FRAME, data);
  if (data[31:16] != 0 || data[12:0] == earlier[12:0]) fail("FRAME is not counting within frame 0");
  check_active_readback("settings at reset");

  // unknown addresses
  unknown = '{16'h0003, 16'h00FF, 16'h0107, 16'h010F, 16'h0115, 16'h0117, 16'h0110 + 16'(P_BAND_PHASE + BANDS),
              16'h014F, 16'h0150 + 16'(BANDS), 16'h0157, 16'h015F, 16'h0200 + 16'(BANDS), 16'h0214,
              16'h0300, 16'h8000, 16'hFFFF};
  foreach (unknown[index]) begin
    if (access_of(unknown[index]) != UNKNOWN_REG) continue;
    read_reg(unknown[index], data);
    write_reg(unknown[index], 32'hFFFF_FFFF);
  end

  // read-only registers refuse writes
  write_reg(A_ID, 32'h0);
  write_reg(A_RING_STATUS, 32'hFFFF_FFFF);
  write_reg(A_FRAME, 32'h0);
  write_reg(A_EST_STATUS, 32'hFFFF_FFFF);
  write_reg(A_TAP_BASE, 32'h1234_5678);
  expect_reg(A_ID, ID_VALUE, "ID after a write");
  expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS after a write");
  expect_reg(A_EST_STATUS, 32'h0, "EST_STATUS after a write");
  expect_reg(A_TAP_BASE, 32'h0, "TAP after a write");
  read_reg(A_FRAME, data);
  if (data[31:16] != u_score.cycle / FRAME_CYCLES && data[31:16] != u_score.cycle / FRAME_CYCLES - 1)
    fail($sformatf("FRAME reads 0x%08h near bench cycle %0d", data, u_score.cycle));

  // unlisted fields
  write_reg(A_CONTROL, 32'hFFFF_FFFE);
  expect_reg(A_CONTROL, 32'h0, "CONTROL unlisted bits");
  write_reg(A_CONTROL, 32'hFFFF_FFFF);
  expect_reg(A_CONTROL, 32'h1, "CONTROL bit 0");
  write_reg(A_CONTROL, 32'h0);
  write_reg(A_CLOCK_SELECT, 32'hFFFF_FFFE);
  expect_reg(A_CLOCK_SELECT, 32'h0, "CLOCK_SELECT unlisted bits");

  // pending values are not read back until committed
  load_case("set_switch.hex");
  write_case();
  write_reg(pickup_address(1, P_DELAY_DIFF), 32'hFFFF_FF03);
  check_active_readback("pending settings");
  read_reg(A_FRAME, data);
  u_score.expect_transition(u_score.cycle);
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  if (data[12:0] < FRAME_CYCLES - 1500) begin
    read_reg(A_COMMIT, earlier);
    if (!earlier[0]) fail("COMMIT bit 0 clear right after a commit");
  end
  begin
    int high;
    wait_commit_done(high);
    for (int index = 0; index < SLOTS; index++) active[index] = staged[index];
    read_taps();
    describe_active(high);
  end
  check_active_readback("committed settings");

  // frames for other nodes pass with the hop count decremented
  for (int index = 0; index < 3; index++) begin
    logic [7:0] hop;
    hop = index == 0 ? 8'd1 : index == 1 ? 8'd2 : 8'd200;
    u_ring.transact(hop, 8'h5B, A_COMMIT, 32'h0000_0001, 8'h30, answer, received, start);
    bytes = u_ring.frame_bytes(hop - 8'd1, 8'h5B, A_COMMIT, 32'h0000_0001, 8'h30);
    if (received && answer[71:0] !== bytes[71:0])
      fail($sformatf("frame with hop count %0d changed beyond byte 0", hop));
  end
  expect_reg(A_COMMIT, 32'h0, "COMMIT after frames for other nodes");

  // command and status bits 7 to 3 pass through an executed frame
  u_ring.transact(8'h00, 8'hA4, A_ID, 32'h0, 8'hF8, answer, received, start);
  bytes = u_ring.frame_bytes(8'hFF, 8'hA4, A_ID, ID_VALUE, 8'hF9);
  if (received && answer[71:0] !== bytes[71:0]) fail("executed frame did not keep its command and status bits");

  // dropped frames: short, long and early
  u_ring.wait_spacing();
  u_ring.clear_received();
  bytes = u_ring.frame_bytes(8'h00, 8'h00, A_ID, 32'h0, 8'h00);
  u_ring.send_bytes(bytes, 8, start);
  u_ring.last_start = start;
  u_ring.wait_spacing();
  u_ring.send_bytes(bytes, 10, start);
  u_ring.last_start = start;
  u_ring.wait_cycles(30);
  u_ring.collect(0, u_ring.cycle, found, start, length, answer);
  if (found) fail($sformatf("a short or long frame was forwarded (%0d bytes)", length));
  u_ring.wait_spacing();
  u_ring.clear_received();
  u_ring.send_bytes(bytes, 9, start);
  u_ring.last_start = start;
  u_ring.wait_cycles(1);
  u_ring.send_bytes(bytes, 9, length);
  u_ring.wait_cycles(30);
  u_ring.collect(start, u_ring.cycle, found, start, length, answer);
  if (!found || length != 9) fail("the frame earlier an early one was not forwarded");
  u_ring.collect(start + 1, u_ring.cycle, found, start, length, answer);
  if (found) fail("a frame that started 10 cycles after the previous one was forwarded");
  expect_reg(A_RING_STATUS, 32'h0000_0300, "RING_STATUS after three dropped frames");

  // setting B
  switch_clock(1'b1, 8);
  expect_reg(A_CLOCK_SELECT, 32'h1, "CLOCK_SELECT in setting B");
  write_reg(A_CONTROL, 32'h1);
  expect_reg(A_CONTROL, 32'h1, "CONTROL in setting B");
  read_reg(A_FRAME, earlier);
  read_reg(A_FRAME, data);
  if (data == earlier) fail("FRAME not counting in setting B");
  check_active_readback("settings in setting B");
  wait_cycles(200);
  switch_clock(1'b0, 8);
  expect_reg(A_CONTROL, 32'h1, "CONTROL back in setting A");
  wait_cycles(200);

  // data path accesses that meet a stopped clk_dsp
  stopped_clock_accesses();
endtask

// DELAYS, SATURATION AND GAPS
task automatic run_delays();
  u_plates.mode = PLATES_EXTREME;
  u_plates.gap_per_mille = 20;
  start_up(200);
  load_case("set_delays_a.hex");
  write_case();
  commit_set(1, "delays set A");
  wait_cycles(700);
  load_case("set_delays_b.hex");
  write_case();
  commit_set(1, "delays set B");
  wait_cycles(700);
endtask

// SETS APPLIED WHOLE, AND COMMITS THAT MEET A COMPUTATION
task automatic run_commit();
  int high;
  logic [31:0] data;
  logic [31:0] staged_b [SLOTS];
  int expected_i [FILTERS][BANDS];
  int expected_q [FILTERS][BANDS];
  int polls;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  start_up(200);
  load_case("set_commit_a.hex");
  write_case();
  commit_set(1, "commit set A");

  // integer and fractional delay of pickup 0 change in one set
  load_case("set_commit_b.hex");
  expected_i = case_tap_i;
  expected_q = case_tap_q;
  write_case();
  u_score.expect_transition(u_score.cycle);
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  staged_b = staged;
  read_reg(A_COMMIT, data);
  if (!data[0]) fail("COMMIT bit 0 clear right after a commit");

  // two more commits while the first waits: held, then merged
  load_case("set_commit_c1.hex");
  write_case();
  write_reg(A_COMMIT, 32'h1);
  load_case("set_commit_c2.hex");
  write_case();
  write_reg(A_COMMIT, 32'h1);

  // the first set becomes active alone
  data = 32'h0;
  polls = 0;
  while (data[7:0] != staged_b[slot(pickup_address(0, P_DELAY_DIFF))][7:0] && polls < 400) begin
    read_reg(pickup_address(0, P_DELAY_DIFF), data);
    polls++;
  end
  high = u_score.cycle;
  read_reg(A_COMMIT, data);
  if (!data[0]) fail("COMMIT bit 0 clear while a held commit waits");
  active = staged_b;
  read_taps();
  case_tap_i = expected_i;
  case_tap_q = expected_q;
  compare_case_taps("commit set B");
  describe_active(high);
  check_active_readback("commit set B");
  settle_scoreboard();

  // the held commits follow as one set
  u_score.expect_transition(high);
  stage_marked();
  wait_commit_done(high);
  active = staged;
  read_taps();
  load_case("set_commit_c2.hex");
  compare_case_taps("merged commit set C");
  describe_active(high);
  check_active_readback("merged commit set C");

  // a write without a commit stays pending
  write_reg(pickup_address(3, P_PICK_WEIGHT), 32'h0000_0123);
  check_active_readback("after an uncommitted write");
  wait_cycles(300);
endtask

task automatic settle_scoreboard();
  for (int tries = 0; tries < 50 && u_score.pending; tries++) wait_cycles(100);
  if (u_score.pending) fail("scoreboard: a set change stays unresolved");
endtask

// ESTIMATOR AND UPDATER
task automatic wait_updates(int count, output bit reached);
  logic [31:0] data;
  int polls;
  data = '0;
  polls = 0;
  while (data[31:16] < count && polls < 600) begin
    read_reg(A_EST_STATUS, data);
    polls++;
  end
  reached = data[31:16] >= count;
  if (!reached) fail($sformatf("measurement update %0d never came (EST_STATUS 0x%08h)", count, data));
endtask

task automatic wait_change(logic [15:0] address, logic [31:0] old_value, output int high, output logic [31:0] data);
  int polls;
  data = old_value;
  polls = 0;
  while (data === old_value && polls < 300) begin
    read_reg(address, data);
    polls++;
  end
  if (data === old_value) fail($sformatf("0x%04h never changed from 0x%08h", address, old_value));
  high = u_score.cycle;
endtask

task automatic run_estimator();
  logic [31:0] data;
  int period;
  int high;
  bit reached;
  logic [15:0] expected_phase [BANDS];
  real response_i [BANDS];
  real response_q [BANDS];
  u_plates.mode = PLATES_TONES;
  for (int word = 0; word < 2048; word++) case_words[word] = '0;
  $readmemh("tests/cases/est_tones.hex", case_words);
  period = case_words[0];
  for (int sample = 0; sample < 256; sample++) begin
    u_plates.tone_pickup_i[sample] = case_words[1 + 2 * (sample % period)][9:0];
    u_plates.tone_pickup_q[sample] = case_words[2 + 2 * (sample % period)][9:0];
    u_plates.tone_monitor_i[sample] = case_words[1 + 2 * period + 2 * (sample % period)][9:0];
    u_plates.tone_monitor_q[sample] = case_words[2 + 2 * period + 2 * (sample % period)][9:0];
  end
  for (int band = 0; band < BANDS; band++) expected_phase[band] = case_words[1 + 4 * period + band][15:0];
  start_up(200);
  load_case("set_estimator.hex");
  write_case();
  write_reg(A_CONTROL, 32'h1);
  commit_set(1, "estimator set");

  // pickup 0 kind: the band phases close on the monitor
  u_score.expect_transition(u_score.cycle);
  wait_updates(1, reached);
  wait_change(pickup_address(0, P_BAND_PHASE), active[slot(pickup_address(0, P_BAND_PHASE))], high, data);
  for (int band = 0; band < BANDS; band++) begin
    int error;
    read_reg(pickup_address(0, P_BAND_PHASE + band), data);
    active[slot(pickup_address(0, P_BAND_PHASE + band))] = data;
    staged[slot(pickup_address(0, P_BAND_PHASE + band))] = data;
    error = int'(data[15:0]) - int'(expected_phase[band]);
    error = ((error + 32768) & 16'hFFFF) - 32768;
    $display("estimator: BAND_PHASE[0][%0d] 0x%04h, model 0x%04h", band, data[15:0], expected_phase[band]);
    // tolerance 64 units of 1/65536 turn (0.35 degree)
    if (error > 64 || error < -64)
      fail($sformatf("BAND_PHASE[0][%0d] is 0x%04h after the pickup kind, model 0x%04h", band, data[15:0],
                     expected_phase[band]));
  end
  read_taps();
  describe_active(high);
  read_reg(A_EST_STATUS, data);
  if (data[2:0] != 1) fail($sformatf("kind %0d follows pickup 0, expected the sum kind 1", data[2:0]));

  // response of difference filter 0 at each band centre, from its taps
  for (int band = 0; band < BANDS; band++) begin
    real frequency;
    frequency = (band - (BANDS - 1) / 2.0) / BANDS;
    response_i[band] = 0.0;
    response_q[band] = 0.0;
    for (int tap = 0; tap < BANDS; tap++) begin
      real angle;
      angle = -2.0 * 3.141592653589793 * frequency * tap;
      response_i[band] += (tap_i[0][tap] * $cos(angle) - tap_q[0][tap] * $sin(angle)) / 16384.0;
      response_q[band] += (tap_i[0][tap] * $sin(angle) + tap_q[0][tap] * $cos(angle)) / 16384.0;
    end
  end

  // sum kind: each null steps toward the value that decorrelates the kicker
  settle_scoreboard();
  u_score.expect_transition(u_score.cycle);
  wait_updates(2, reached);
  wait_change(A_NULL, active[slot(A_NULL)], high, data);
  for (int band = 0; band < BANDS; band++) begin
    real step;
    real theta;
    real expected_i;
    real expected_q;
    real moved_i;
    real moved_q;
    real error;
    read_reg(A_NULL + 16'(band), data);
    step = active_field(A_NULL_STEP, 16, 0);
    theta = $atan2(response_q[band], response_i[band]);
    expected_i = step * $cos(theta);
    expected_q = step * $sin(theta);
    moved_i = sign_extend(data, 16) - sign_extend(active[slot(A_NULL + 16'(band))], 16);
    moved_q = sign_extend(data >> 16, 16) - sign_extend(active[slot(A_NULL + 16'(band))] >> 16, 16);
    error = $sqrt((moved_i - expected_i) ** 2 + (moved_q - expected_q) ** 2);
    $display("estimator: NULL[%0d] moved by (%0.0f, %0.0f), expected (%0.0f, %0.0f)", band, moved_i, moved_q,
             expected_i, expected_q);
    // Tolerance 6 degrees and 8 units. The first sum frame starts on the
    // boundary that applies the new band phases, so a few of its kicker
    // samples still carry the old ones.
    if (error > 0.105 * step + 8.0)
      fail($sformatf("NULL[%0d] moved by (%0.0f, %0.0f), expected (%0.0f, %0.0f)", band, moved_i, moved_q,
                     expected_i, expected_q));
    // the null must come closer to the response that decorrelates the kicker
    if ((response_i[band] * 16384.0 - sign_extend(data, 16)) ** 2 + (response_q[band] * 16384.0 - sign_extend(data >> 16, 16)) ** 2
        >= (response_i[band] * 16384.0 - sign_extend(active[slot(A_NULL + 16'(band))], 16)) ** 2
         + (response_q[band] * 16384.0 - sign_extend(active[slot(A_NULL + 16'(band))] >> 16, 16)) ** 2)
      fail($sformatf("NULL[%0d] moved away from the decorrelating value", band));
    active[slot(A_NULL + 16'(band))] = data;
    staged[slot(A_NULL + 16'(band))] = data;
  end
  read_taps();
  describe_active(high);
  read_reg(A_EST_STATUS, data);
  if (data[2:0] != 2) fail($sformatf("kind %0d follows the first sum kind, expected pickup 1 kind 2", data[2:0]));
  wait_cycles(200);
endtask

// BLOCK RESET ALONE
task automatic run_reset_dsp();
  logic [31:0] data;
  bit failed;
  int asserted;
  logic [15:0] frame_before;
  int polls;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  start_up(200);
  load_case("set_reset.hex");
  write_case();
  write_reg(A_CONTROL, 32'h1);
  write_reg(A_EST_FRAMES, 32'h3);
  commit_set(1, "reset set");
  switch_clock(1'b1, 8);
  wait_cycles(400);

  // Give rst_n state to clear: frames counted and a frame accumulated.
  read_reg(A_FRAME, data);
  frame_before = data[31:16];
  wait_cycles(FRAME_CYCLES);
  read_reg(A_FRAME, data);
  if (data[31:16] != frame_before + 16'd1) fail($sformatf("FRAME count went from %0d to %0d over one frame", frame_before, data[31:16]));
  polls = 0;
  do begin
    wait_cycles(1024);
    read_reg(A_EST_STATUS, data);
    polls++;
  end while (data[15:8] == 8'd0 && polls < 40);
  if (data[15:8] == 8'd0) fail("the estimator accumulated no frame in five frames");

  // rst_n falls while a read of a data path register is in its handshake
  expect_failure = 1;
  fork
    read_register(A_FRAME, data, failed);
    begin
      wait (ring_in_valid === 1'b1);
      repeat (6) @(posedge clk_ring);
      #7;
      asserted = u_score.cycle;
      assert_block_reset();
    end
  join
  expect_reg(A_RING_STATUS, 32'h1, "RING_STATUS while rst_n is asserted");
  expect_reg(A_CLOCK_SELECT, 32'h0, "CLOCK_SELECT while rst_n is asserted");
  read_register(A_CONTROL, data, failed);
  if (!failed) fail("a data path read succeeded while rst_n was asserted");
  write_register(pickup_address(0, P_PICK_WEIGHT), 32'h0000_0400, failed);
  if (!failed) fail("a data path write succeeded while rst_n was asserted");
  expect_failure = 0;

  // release off every clock edge; a frame and a plate sample follow at once
  #(13.1 + $urandom_range(20));
  release_block_reset(asserted);
  expect_reg(A_CONTROL, 32'h0, "CONTROL in the first frame after rst_n");
  expect_reg(A_CLOCK_SELECT, 32'h0, "CLOCK_SELECT after rst_n");
  expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS after rst_n");
  expect_reg(A_COMMIT, 32'h0, "COMMIT after rst_n");
  expect_reg(A_EST_STATUS, 32'h0, "EST_STATUS after rst_n");
  read_reg(A_FRAME, data);
  if (data[31:16] != 0) fail("FRAME count not cleared by rst_n");
  check_active_readback("settings after rst_n");
  read_taps();
  for (int filter = 0; filter < FILTERS; filter++)
    for (int tap = 0; tap < BANDS; tap++)
      if (tap_i[filter][tap] != 0 || tap_q[filter][tap] != 0) fail("taps not cleared by rst_n");

  // the data path runs again with a set
  load_case("set_reset.hex");
  write_case();
  commit_set(1, "reset set after rst_n");
  wait_cycles(600);
endtask

// RING RESET ALONE, IN SETTING B
task automatic ring_reset_in_frame(bit write, int edges, realtime length, output int start);
  ring_bytes_t bytes;
  bit found;
  int answer_start;
  int answer_length;
  ring_bytes_t answer;
  bytes = u_ring.frame_bytes(8'h00, {7'h0, write}, A_CONTROL, 32'h0000_0001, 8'h00);
  u_ring.wait_spacing();
  u_ring.clear_received();
  fork
    begin
      u_ring.send_bytes(bytes, 9, start);
      u_ring.last_start = start;
    end
    begin
      wait (ring_in_valid === 1'b1);
      repeat (edges + 1) @(posedge clk_ring);
      #(period_ring / 4);
      rst_ring_n = 1'b0;
      #(length);
      rst_ring_n = 1'b1;
    end
  join
  u_ring.last_start = -100;
  u_ring.wait_cycles(24);
  u_ring.collect(start, u_ring.cycle, found, answer_start, answer_length, answer);
  if (found && answer_length == 9) fail("a frame in flight was forwarded across rst_ring_n");
endtask

task automatic run_reset_ring();
  logic [31:0] data;
  int start;
  bit found;
  int length;
  ring_bytes_t answer;
  ring_bytes_t bytes;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  start_up(200);
  load_case("set_reset.hex");
  write_case();
  commit_set(1, "reset set");
  switch_clock(1'b1, 8);
  wait_cycles(300);

  // one dropped frame to be cleared
  u_ring.wait_spacing();
  bytes = u_ring.frame_bytes(8'h00, 8'h00, A_ID, 32'h0, 8'h00);
  u_ring.send_bytes(bytes, 5, start);
  u_ring.last_start = start;
  expect_reg(A_RING_STATUS, 32'h0000_0100, "RING_STATUS after a short frame");

  // rst_ring_n during a write of CONTROL, after its request was raised; the
  // scoreboard keeps checking the kicker throughout
  ring_reset_in_frame(1'b1, 9, 400.0, start);
  repeat (2) @(posedge clk_ring);
  expect_reg(A_RING_STATUS, 32'h0, "RING_STATUS in the first frame after rst_ring_n");
  expect_reg(A_CLOCK_SELECT, 32'h1, "CLOCK_SELECT kept over rst_ring_n");
  read_reg(A_CONTROL, data);
  if (data > 1) fail("CONTROL torn by rst_ring_n");
  control_value = data;
  check_active_readback("settings kept over rst_ring_n");

  // and during a read
  ring_reset_in_frame(1'b0, 4, 160.0, start);
  repeat (2) @(posedge clk_ring);
  expect_reg(A_CONTROL, control_value, "CONTROL after a read cut by rst_ring_n");
  wait_cycles(400);
endtask

// MINIMUM RESETS IN EVERY CYCLE OF A TRANSFER
task automatic run_reset_min();
  int kinds [3];
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  start_up(160.0);
  kinds = '{0, 1, 2};
  kinds.shuffle();
  foreach (kinds[kind_index])
    for (int write = 0; write < 2; write++)
      for (int edges = 0; edges < 19; edges++)
        reset_case(kinds[kind_index], write, edges);
endtask

// kind 0: rst_n alone, 1: rst_ring_n alone, 2: both
task automatic reset_case(int kind, bit write, int edges);
  ring_bytes_t bytes;
  ring_bytes_t answer;
  logic [31:0] old_control;
  logic [31:0] new_control;
  logic [31:0] data;
  bit found;
  bit failed;
  int start;
  int answer_start;
  int answer_length;
  int asserted;
  string name;
  name = $sformatf("%s at edge c + %0d of a %s", kind == 0 ? "rst_n alone" : kind == 1 ? "rst_ring_n alone" : "both resets",
                   edges, write ? "write" : "read");

  // random start state
  if ($urandom_range(3) == 0) switch_clock(!select_b, 8);
  if ($urandom_range(1)) write_reg(A_CONTROL, {31'h0, !control_value[0]});
  write_reg(pickup_address($urandom_range(3), P_PICK_WEIGHT), $urandom());
  wait_cycles($urandom_range(30));

  old_control = control_value;
  new_control = {31'h0, !control_value[0]};
  bytes = u_ring.frame_bytes(8'h00, {7'h0, write}, A_CONTROL, new_control, 8'h00);
  u_ring.wait_spacing();
  u_ring.clear_received();
  fork
    begin
      u_ring.send_bytes(bytes, 9, start);
      u_ring.last_start = start;
    end
    begin
      wait (ring_in_valid === 1'b1);
      repeat (edges + 1) @(posedge clk_ring);
      #(period_ring / 4 + $urandom_range(8));
      asserted = u_score.cycle;
      if (kind != 1) assert_block_reset();
      if (kind != 0) rst_ring_n = 1'b0;
      #160.0;
      if (kind != 1) release_block_reset(asserted);
      if (kind != 0) rst_ring_n = 1'b1;
    end
  join

  // the frame itself; after rst_ring_n the node takes no frame before the
  // third edge, and whatever it sent of this one has left by then
  if (kind == 0) begin
    u_ring.collect(start, start + 24, found, answer_start, answer_length, answer);
  end else begin
    repeat (2) @(posedge clk_ring);
    u_ring.collect(start, u_ring.cycle, found, answer_start, answer_length, answer);
  end
  if (kind == 0) begin
    if (!found || answer_length != 9) begin
      fail({name, ": frame not forwarded whole"});
    end else begin
      failed = answer[65];
      data = {answer[32 +: 8], answer[40 +: 8], answer[48 +: 8], answer[56 +: 8]};
      if (!write && !failed && data !== old_control && data !== 32'h0)
        fail($sformatf("%s: read returned 0x%08h", name, data));
      if (!write && failed && data !== 32'h0) fail({name, ": failed read returned data"});
    end
  end else if (found && answer_length == 9) begin
    fail({name, ": frame in flight was forwarded"});
  end else if (found && answer_length > edges - 9) begin
    fail($sformatf("%s: %0d bytes left the node", name, answer_length));
  end

  // an access in the first cycle the node allows
  if (kind != 0) u_ring.last_start = -100;
  read_register(A_CONTROL, data, failed);
  if (failed) begin
    fail({name, ": first access after the reset failed"});
  end else if (kind == 1) begin
    if (data !== old_control && !(write && data === new_control))
      fail($sformatf("%s: CONTROL reads 0x%08h", name, data));
  end else if (kind == 2) begin
    if (data !== 32'h0) fail($sformatf("%s: CONTROL reads 0x%08h, expected the reset value", name, data));
  end else begin
    if (data !== 32'h0 && !(write && data === new_control))
      fail($sformatf("%s: CONTROL reads 0x%08h", name, data));
  end
  if (!failed) control_value = data;
  else read_reg(A_CONTROL, control_value);

  // The tail of a frame cut by rst_ring_n that still arrives after the release
  // is waited out by the node; whether it counts as dropped is left open.
  if (kind != 0 && edges >= 4) expect_reg(A_RING_STATUS, 32'h0, {name, ": RING_STATUS"});
  if (kind != 1) expect_reg(A_CLOCK_SELECT, 32'h0, {name, ": CLOCK_SELECT"});
endtask

// SCAN MODE WITH THE CHAINS IDLE
// clk_dsp runs on clk_scan, and both resets reach their domains without the
// synchronizers. The scoreboard follows clk_a and clk_b only, so this part
// checks the kicker itself, edge by edge of clk_scan.
localparam int SCAN_EDGES = 256;
int scan_edges = 0;
bit scan_watch = 0;
bit scan_valid [SCAN_EDGES];
bit scan_nonzero [SCAN_EDGES];

always @(posedge clk_scan) if (scan_watch) scan_edges++;

always @(negedge clk_scan) begin
  if (scan_watch && scan_edges > 0 && scan_edges < SCAN_EDGES) begin
    scan_valid[scan_edges] = kick_valid === 1'b1;
    scan_nonzero[scan_edges] = {kick_i, kick_q} !== '0;
  end
end

// One missing plate sample, taken at the edge after the call, must clear
// kick_valid for exactly BANDS samples, the first launched ten edges later.
task automatic scan_gap(string what);
  int taken;
  @(posedge clk_scan);
  #1;
  taken = scan_edges + 1;
  u_plates.gap_armed = 1;
  while (scan_edges < taken + 10 + BANDS + 4) @(posedge clk_scan);
  @(negedge clk_scan);
  #1;
  for (int edge_index = taken + 4; edge_index < taken + 10 + BANDS + 4; edge_index++) begin
    bit expected;
    expected = edge_index < taken + 10 || edge_index >= taken + 10 + BANDS;
    if (scan_valid[edge_index] != expected)
      fail($sformatf("%s: kick_valid %0d at clk_scan edge %0d, %0d edges after the missing sample, expected %0d",
                     what, scan_valid[edge_index], edge_index, edge_index - taken, expected));
  end
endtask

task automatic scan_mode_latency();
  int first_valid;
  u_score.hold(u_score.cycle);
  u_score.enable_record = 0;
  u_plates.mode = PLATES_ZERO;
  rst_n = 1'b0;
  rst_ring_n = 1'b0;
  reset_fall = $realtime;
  checking_reset_outputs = 1;
  scan_mode = 1'b1;
  clear_shadow();
  #200.0;

  // release between clk_scan edges; edge 1 is the first one after it
  @(negedge clk_scan);
  #3;
  scan_watch = 1;
  rst_n = 1'b1;
  rst_ring_n = 1'b1;
  checking_reset_outputs = 0;
  while (scan_edges < 40) @(posedge clk_scan);
  @(negedge clk_scan);
  #1;

  // The multiplexer enables clk_scan at the second edge, which takes the
  // first plate sample, because the data path reset is not synchronized.
  first_valid = -1;
  for (int edge_index = 1; edge_index < 40; edge_index++) begin
    if (scan_nonzero[edge_index]) fail($sformatf("scan mode: kicker not zero at clk_scan edge %0d", edge_index));
    if (first_valid < 0 && scan_valid[edge_index]) first_valid = edge_index;
    if (first_valid >= 0 && !scan_valid[edge_index])
      fail($sformatf("scan mode: kick_valid fell at clk_scan edge %0d", edge_index));
  end
  note($sformatf("scan mode: first valid kicker sample at clk_scan edge %0d after the release", first_valid));
  if (first_valid < 0 || first_valid > 2 + 10 + BANDS - 1)
    fail($sformatf("scan mode: first valid kicker sample at clk_scan edge %0d, expected by edge %0d",
                   first_valid, 2 + 10 + BANDS - 1));
  scan_gap("scan mode");

  // The ring works on its own clock, and CLOCK_SELECT moves only the function leg.
  expect_reg(A_ID, ID_VALUE, "ID in scan mode");
  write_reg(A_CLOCK_SELECT, 32'h1);
  expect_reg(A_CLOCK_SELECT, 32'h1, "CLOCK_SELECT in scan mode");
  scan_gap("scan mode with clk_b selected");
  for (int edge_index = first_valid; edge_index < SCAN_EDGES && edge_index < scan_edges; edge_index++)
    if (scan_nonzero[edge_index]) fail($sformatf("scan mode: kicker not zero at clk_scan edge %0d", edge_index));

  // rst_n clears the kicker at once
  checking_reset_outputs = 1;
  reset_fall = $realtime;
  rst_n = 1'b0;
  #1;
  if ({kick_i, kick_q, kick_valid} !== '0) fail("scan mode: kicker not cleared by rst_n");
  #200.0;
  scan_watch = 0;
endtask

// A DATA PATH ACCESS WHILE CLK_DSP IS STOPPED
// In setting B, clk_b stops at edge c + 1 of the frame, before the request
// rises, and runs again half a cycle after edge c + restart.
task automatic stopped_access(bit write, logic [31:0] value, int restart, output logic [31:0] data, output bit failed);
  data = '0;
  fork
    begin
      if (write) write_register(A_CONTROL, value, failed);
      else read_register(A_CONTROL, data, failed);
    end
    begin
      wait (ring_in_valid === 1'b1);
      repeat (2) @(posedge clk_ring);
      hold_b = 1;
      repeat (restart - 1) @(posedge clk_ring);
      #(period_ring / 2);
      hold_b = 0;
    end
  join
endtask

// The request passes two clk_b flops after the restart, and the acknowledge
// two clk_ring flops, so a read whose clock runs again after c + 11 cannot
// be answered by its deadline c + 13, and a write stopped past c + 17 neither.
task automatic stopped_clock_accesses();
  logic [31:0] data;
  bit failed;
  switch_clock(1'b1, 8);
  write_reg(A_CONTROL, 32'h1);
  wait_cycles(100);
  expect_failure = 1;
  stopped_access(1'b0, 32'h0, 11, data, failed);
  if (!failed) fail($sformatf("a read with clk_dsp stopped until c + 11 succeeded (0x%08h)", data));
  if (data !== 32'h0) fail($sformatf("a failed read returned 0x%08h", data));
  stopped_access(1'b1, 32'h0, 19, data, failed);
  if (!failed) fail("a write with clk_dsp stopped until c + 19 succeeded");
  expect_failure = 0;
  expect_reg(A_CONTROL, 32'h1, "CONTROL after a write that met a stopped clock");
  write_reg(A_CONTROL, 32'h0);
  expect_reg(A_CONTROL, 32'h0, "CONTROL written after a stopped clock");
  wait_cycles(200);
endtask

// ESTIMATOR CONTROL AND BAND SUMS AT THE EDGES OF THEIR RANGE
task automatic wait_frame_cycle(int frame, int from_cycle);
  logic [31:0] data;
  int polls;
  polls = 0;
  do begin
    read_reg(A_FRAME, data);
    polls++;
  end while ((data[31:16] < frame || (data[31:16] == frame && data[12:0] < from_cycle)) && polls < 2000);
  if (polls >= 2000) fail($sformatf("frame %0d cycle %0d never came (FRAME 0x%08h)", frame, from_cycle, data));
endtask

task automatic wait_est_status(logic [31:0] mask, logic [31:0] value, string what);
  logic [31:0] data;
  int polls;
  polls = 0;
  do begin
    read_reg(A_EST_STATUS, data);
    polls++;
  end while ((data & mask) != value && polls < 2000);
  if ((data & mask) != value) fail($sformatf("%s: EST_STATUS 0x%08h", what, data));
endtask

task automatic commit_quiet();
  int high;
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  wait_commit_done(high);
  for (int index = 0; index < SLOTS; index++) active[index] = staged[index];
endtask

task automatic expect_band_phase(int band, logic [15:0] expected, int tolerance, string what);
  logic [31:0] data;
  int high;
  int error;
  wait_change(pickup_address(0, P_BAND_PHASE + band), active[slot(pickup_address(0, P_BAND_PHASE + band))], high, data);
  active[slot(pickup_address(0, P_BAND_PHASE + band))] = data;
  staged[slot(pickup_address(0, P_BAND_PHASE + band))] = data;
  error = int'(data[15:0]) - int'(expected);
  error = ((error + 32768) & 16'hFFFF) - 32768;
  $display("est_control: %s: BAND_PHASE[0][%0d] 0x%04h, expected 0x%04h", what, band, data[15:0], expected);
  if (error > tolerance || error < -tolerance)
    fail($sformatf("%s: BAND_PHASE[0][%0d] is 0x%04h, expected 0x%04h", what, band, data[15:0], expected));
endtask

// Band 1 angle of the cross spectrum of one period of the tone tables, with
// the pickup window one sample behind the monitor's.
function automatic logic [15:0] band1_phase();
  real total_i;
  real total_q;
  total_i = 0.0;
  total_q = 0.0;
  for (int bin = 0; bin < 256; bin++) begin
    int signed_bin;
    real pickup_i, pickup_q, monitor_i, monitor_q, lag, product_i, product_q;
    signed_bin = bin < 128 ? bin : bin - 256;
    if ((signed_bin + 128) * BANDS / 256 != 1) continue;
    pickup_i = 0.0;
    pickup_q = 0.0;
    monitor_i = 0.0;
    monitor_q = 0.0;
    for (int sample = 0; sample < 256; sample++) begin
      real angle, p_i, p_q, m_i, m_q;
      angle = -2.0 * 3.141592653589793 * bin * sample / 256.0;
      p_i = 2 * sign_extend(32'(u_plates.tone_pickup_i[sample]), 10) + 1;
      p_q = 2 * sign_extend(32'(u_plates.tone_pickup_q[sample]), 10) + 1;
      m_i = 2 * sign_extend(32'(u_plates.tone_monitor_i[sample]), 10) + 1;
      m_q = 2 * sign_extend(32'(u_plates.tone_monitor_q[sample]), 10) + 1;
      pickup_i += p_i * $cos(angle) - p_q * $sin(angle);
      pickup_q += p_i * $sin(angle) + p_q * $cos(angle);
      monitor_i += m_i * $cos(angle) - m_q * $sin(angle);
      monitor_q += m_i * $sin(angle) + m_q * $cos(angle);
    end
    lag = -2.0 * 3.141592653589793 * bin / 256.0;
    product_i = pickup_i * monitor_i + pickup_q * monitor_q;
    product_q = pickup_q * monitor_i - pickup_i * monitor_q;
    total_i += product_i * $cos(lag) - product_q * $sin(lag);
    total_q += product_i * $sin(lag) + product_q * $cos(lag);
  end
  return 16'(longint'($atan2(total_q, total_i) / (2.0 * 3.141592653589793) * 65536.0 + 65536.5));
endfunction

task automatic run_est_control();
  logic [31:0] data;
  int frame;
  logic [15:0] expected;

  // Pickup 0 and the monitor carry a full-scale tone at half the sample rate,
  // with plate b opposite to plate a. Every bin but 128 is then exactly zero,
  // so bands 1 and 2 are skipped, and three frames take the band 0 sum past
  // 2^22, where the updater must scale it down. The pickup window trails the
  // monitor by one sample, which puts the band 0 angle at half a turn.
  u_plates.mode = PLATES_TONES;
  u_plates.tone_opposed = 1;
  for (int sample = 0; sample < 256; sample++) begin
    u_plates.tone_pickup_i[sample] = sample % 2 ? 10'h200 : 10'h1FF;
    u_plates.tone_pickup_q[sample] = sample % 2 ? 10'h200 : 10'h1FF;
    u_plates.tone_monitor_i[sample] = sample % 2 ? 10'h200 : 10'h1FF;
    u_plates.tone_monitor_q[sample] = sample % 2 ? 10'h200 : 10'h1FF;
  end
  start_up(200);

  // Pickup weights and nulls stay zero, so every tap and the kicker stay
  // zero whatever the updates do to the band phases.
  write_reg(A_EST_FRAMES, 32'h2);
  write_reg(pickup_address(0, P_BAND_PHASE + 1), 32'h1234);
  write_reg(pickup_address(0, P_BAND_PHASE + 2), 32'h5678);
  commit_set(0, "est_control set");
  write_reg(A_CONTROL, 32'h1);
  read_reg(A_FRAME, data);
  frame = data[31:16] + 1;

  // A second set is armed while the kind finishes its third frame, so the
  // finished kind waits for the swap, and its update uses the new target.
  wait_frame_cycle(frame + 2, 200);
  write_reg(A_TARGET_PHASE, 32'h2000);
  commit_quiet();
  wait_est_status(32'hFFFF_FFFF, 32'h0001_0001, "kind 0 was not measured");

  // CONTROL cleared while kind 1 waits for its first frame
  write_reg(A_CONTROL, 32'h0);
  expect_reg(A_EST_STATUS, 32'h0001_0000, "EST_STATUS after CONTROL was cleared before a kind began");
  expect_band_phase(0, 16'hA000, 64, "full-scale tone");
  expect_reg(pickup_address(0, P_BAND_PHASE + 1), 32'h1234, "BAND_PHASE[0][1] of a band with a zero sum");
  expect_reg(pickup_address(0, P_BAND_PHASE + 2), 32'h5678, "BAND_PHASE[0][2] of a band with a zero sum");

  // A tone in bin 255 and a constant, with the monitor's tone a quarter turn
  // ahead, give band 1 two terms of different phase, the last bin read among them.
  for (int sample = 0; sample < 256; sample++) begin
    real angle;
    angle = -2.0 * 3.141592653589793 * sample / 256.0;
    u_plates.tone_pickup_i[sample] = 10'($rtoi(200.0 + $floor(240.0 * $cos(angle) + 0.5)));
    u_plates.tone_pickup_q[sample] = 10'($rtoi(150.0 + $floor(240.0 * $sin(angle) + 0.5)));
    u_plates.tone_monitor_i[sample] = 10'($rtoi(200.0 + $floor(-240.0 * $sin(angle) + 0.5)));
    u_plates.tone_monitor_q[sample] = 10'($rtoi(150.0 + $floor(240.0 * $cos(angle) + 0.5)));
  end
  expected = -band1_phase();

  // CONTROL cleared while the finished kind waits for the updater: the kind
  // is still measured, and the estimator stays at kind 0
  write_reg(A_CONTROL, 32'h1);
  wait_est_status(32'hFFFF_FF07, 32'h0001_0300, "kind 0 did not finish its three frames again");
  write_reg(A_CONTROL, 32'h0);
  wait_est_status(32'hFFFF_0000, 32'h0002_0000, "the second update of kind 0 never came");
  expect_reg(A_EST_STATUS, 32'h0002_0000, "EST_STATUS after CONTROL was cleared in a finished kind");
  expect_band_phase(1, expected, 180, "constant and bin 255");
  for (int band = 0; band < BANDS; band += 2) begin
    read_reg(pickup_address(0, P_BAND_PHASE + band), data);
    active[slot(pickup_address(0, P_BAND_PHASE + band))] = data;
    staged[slot(pickup_address(0, P_BAND_PHASE + band))] = data;
  end

  // CONTROL cleared between two frames of a kind
  write_reg(A_CONTROL, 32'h1);
  wait_est_status(32'h0000_FF07, 32'h0000_0100, "kind 0 never accumulated its first frame again");
  write_reg(A_CONTROL, 32'h0);
  expect_reg(A_EST_STATUS, 32'h0002_0000, "EST_STATUS after CONTROL was cleared between frames");
  check_active_readback("est_control end");
endtask
