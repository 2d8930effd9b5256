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
  select_reset_sweep();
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

// CLOCK_SELECT WRITE UNDER A MINIMUM RST_N
// Every kicker change is launched by a clk_dsp rising edge, so the source that
// rises at the same instant is the one that clk_dsp runs on. With the settings
// at their reset values only kick_valid moves, and one missing plate sample in
// every four clk_b cycles keeps it moving on either clock.
bit select_watch = 0;
int select_pattern = 0;
realtime kick_change_time [$];
bit kick_change_b [$];
int select_landed = 0;
int select_cleared = 0;
int select_failed = 0;

always @(negedge clk_b) begin
  if (select_watch) begin
    plate_a_off[0] = select_pattern == 0;
    select_pattern = (select_pattern + 1) % 4;
  end
end

always @(kick_i or kick_q or kick_valid) begin
  if (select_watch && rst_n === 1'b1 && !$isunknown({kick_i, kick_q, kick_valid})) begin
    if ($realtime == u_switch.rise_a || $realtime == u_switch.rise_b) begin
      kick_change_time.push_back($realtime);
      kick_change_b.push_back($realtime == u_switch.rise_b);
    end else begin
      fail($sformatf("kicker changed at %0.3f ns, not on a rising edge of clk_a or clk_b", $realtime));
    end
  end
end

function automatic void count_changes(realtime from, realtime to, output int on_a, output int on_b);
  on_a = 0;
  on_b = 0;
  foreach (kick_change_time[index]) begin
    if (kick_change_time[index] >= from && kick_change_time[index] < to) begin
      if (kick_change_b[index]) on_b++;
      else on_a++;
    end
  end
endfunction

// Writes CLOCK_SELECT = 1 from clk_a, with rst_n asserted for 160 ns at the
// given offset from edge c, which may lie before the frame. The node sees
// rst_n asserted from the third clk_ring edge after the assertion to the
// fourth after the release. The write lands at c + 14 if the node sees rst_n
// released at c + 11, and fails if it sees rst_n at any edge from c + 11 to
// c + 18, the edge that sends the status byte.
task automatic select_reset_case(int offset_ns);
  localparam int LEAD = 6;             // clk_ring edges from the start to edge c
  ring_bytes_t answer;
  bit received;
  int start;
  int lead_start;
  realtime edge_c;
  realtime asserted_at;
  realtime switched;
  realtime watched_from;
  int asserted_edge;
  int seen_from;
  int seen_to;
  bit failed;
  bit kept;
  logic [7:0] status;
  logic [7:0] expected;
  logic [31:0] data;
  bit read_failed;
  int on_a;
  int on_b;
  string name;

  asserted_edge = int'($ceil((offset_ns + 0.001) / period_ring));
  seen_from = asserted_edge + 2;
  seen_to = int'($ceil((offset_ns + 0.001 + 160.0) / period_ring)) + 3;
  failed = seen_from <= 18 && seen_to >= 11;
  kept = seen_to < 11;
  expected = failed ? ST_EXECUTED | ST_FAILED : ST_EXECUTED;
  name = $sformatf("CLOCK_SELECT write with rst_n asserted %0d ns from edge c", offset_ns);

  // the frame and the reset
  u_ring.wait_spacing();
  lead_start = u_ring.cycle;
  edge_c = $realtime + LEAD * period_ring + period_ring / 2;
  kick_change_time.delete();
  kick_change_b.delete();
  fork
    begin
      u_ring.wait_cycles(LEAD - 1);
      u_ring.transact(8'h00, 8'h01, A_CLOCK_SELECT, 32'h1, 8'h00, answer, received, start);
    end
    begin
      #(edge_c - $realtime + offset_ns + 0.001);   // off every clock edge
      asserted_at = $realtime;
      rst_n = 1'b0;
      reset_fall = $realtime;
      checking_reset_outputs = 1;
      #160.0;
      rst_n = 1'b1;
      checking_reset_outputs = 0;
    end
  join
  clear_shadow();
  u_ring.wait_cycles(6);
  if (start != lead_start + LEAD + 1) fail($sformatf("%s: byte 0 taken %0d edges late", name, start - lead_start - LEAD - 1));

  // status byte, and the clock while the write was in flight
  status = answer[64 +: 8];
  if (received && status !== expected)
    fail($sformatf("%s: status 0x%02h, expected 0x%02h", name, status, expected));
  count_changes(0.0, $realtime, on_a, on_b);
  if (failed && asserted_edge <= 14 && on_b > 0)
    fail($sformatf("%s: clk_dsp ran on clk_b (%0d kicker changes) for a write that failed", name, on_b));
  // The valid pattern moves kick_valid at least every five clk_b cycles, so
  // 100 ns on clk_b between the switch and the reset must show a change.
  switched = edge_c + 14 * period_ring + 2 * period_a + 2 * period_b;
  if (!failed && !kept) begin
    count_changes(switched, asserted_at, on_a, on_b);
    if (on_a > 0 || (asserted_at - switched >= 100.0 && on_b == 0))
      fail($sformatf("%s: clk_dsp ran %0d edges on clk_a and %0d on clk_b between the switch and the reset",
                     name, on_a, on_b));
  end

  // effect after the reset
  watched_from = $realtime;
  read_register(A_CLOCK_SELECT, data, read_failed);
  if (!read_failed && data !== {31'h0, kept})
    fail($sformatf("%s: CLOCK_SELECT reads 0x%08h after the reset, expected %0d", name, data, kept));
  count_changes(watched_from, $realtime, on_a, on_b);
  if (kept ? (on_a > 0 || on_b == 0) : (on_b > 0 || on_a == 0))
    fail($sformatf("%s: after the reset clk_dsp ran %0d edges on clk_a and %0d on clk_b, expected clk_%s only",
                   name, on_a, on_b, kept ? "b" : "a"));
  if (data[0]) select_landed++;
  else if (status === ST_EXECUTED) select_cleared++;
  else select_failed++;

  if (data[0]) write_reg(A_CLOCK_SELECT, 32'h0);
  u_ring.wait_cycles(2);
endtask

// The kicker carries only the valid pattern during the sweep, so the
// scoreboard checks up to its start and takes up again from the release of
// the block reset that ends it.
task automatic select_reset_sweep();
  int phase;
  if (clock_select_value) switch_clock(1'b0, 8);
  u_score.hold(u_score.cycle);
  u_score.resume(NEVER);
  select_watch = 1;
  phase = 1 + $urandom_range(8);
  for (int offset_ns = phase - 200; offset_ns <= phase + 760; offset_ns += 10) select_reset_case(offset_ns);
  select_watch = 0;
  plate_a_off[0] = 1'b0;
  $display("reset_min: CLOCK_SELECT under rst_n from %0d ns, %0d landed, %0d done and cleared by rst_n, %0d failed",
           phase - 200, select_landed, select_cleared, select_failed);
  if (select_landed == 0 || select_cleared == 0 || select_failed == 0)
    fail("the CLOCK_SELECT sweep did not reach every outcome");
  block_reset_pulse(160.0);
  wait_cycles(100);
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

  est_delay_sets();
endtask

// SETS THAT CHANGE AN INTEGER DELAY WHILE A KIND IS MEASURED
// Pickup weights and nulls stay zero as in est_control, so the kicker stays
// zero and the sets here are not announced to the scoreboard, which could not
// place their boundaries.
task automatic expect_discarded(int updates, string what);
  int high;
  logic [31:0] data;
  wait_commit_done(high);
  for (int index = 0; index < SLOTS; index++) active[index] = staged[index];
  read_reg(A_EST_STATUS, data);
  $display("est_delays: %s: EST_STATUS 0x%08h at cycle %0d, after the set became active", what, data, u_score.cycle);
  if (data[31:16] != updates || data[15:8] != 0 || data[2:0] != 0)
    fail($sformatf("%s: EST_STATUS 0x%08h after the delay set, expected kind 0 restarted with no frames and %0d updates",
                   what, data, updates));
  expect_reg(pickup_address(0, P_BAND_PHASE), active[slot(pickup_address(0, P_BAND_PHASE))],
             {what, ": BAND_PHASE[0][0] after the delay set"});
endtask

// Pickup 0 and the monitor carry the opposed half-rate tone of est_control,
// so the band 0 angle is half a turn at DELAY_DIFF[0] = 0 and every further
// sample of delay turns it by another half. A phase measured under the old
// delay therefore differs by 0x8000 from one measured under the new delay.
task automatic est_delay_sets();
  logic [31:0] data;
  logic [31:0] position;
  logic [15:0] marker;

  u_plates.mode = PLATES_TONES;
  u_plates.tone_opposed = 1;
  for (int sample = 0; sample < 256; sample++) begin
    u_plates.tone_pickup_i[sample] = sample % 2 ? 10'h200 : 10'h1FF;
    u_plates.tone_pickup_q[sample] = sample % 2 ? 10'h200 : 10'h1FF;
    u_plates.tone_monitor_i[sample] = sample % 2 ? 10'h200 : 10'h1FF;
    u_plates.tone_monitor_q[sample] = sample % 2 ? 10'h200 : 10'h1FF;
  end
  marker = 16'h5555;
  write_reg(A_CONTROL, 32'h0);
  write_reg(A_EST_FRAMES, 32'h2);
  write_reg(A_TARGET_PHASE, 32'h2000);
  write_reg(pickup_address(0, P_DELAY_DIFF), 32'h0);
  write_reg(pickup_address(0, P_BAND_PHASE), {16'h0, marker});
  commit_quiet();

  // delay set in the second frame of a kind
  write_reg(A_CONTROL, 32'h1);
  wait_est_status(32'h0000_FF07, 32'h0000_0100, "kind 0 never accumulated its first frame");
  read_reg(A_FRAME, position);
  wait_frame_cycle(position[31:16] + 1, 200);
  write_reg(pickup_address(0, P_DELAY_DIFF), 32'h1);
  read_reg(A_EST_STATUS, data);
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  expect_discarded(data[31:16], "delay set in mid-accumulation");
  wait_est_status(32'hFFFF_0000, (data + 32'h0001_0000) & 32'hFFFF_0000, "kind 0 never finished under DELAY_DIFF[0] = 1");
  expect_band_phase(0, 16'h2000, 64, "kind 0 restarted under DELAY_DIFF[0] = 1");

  // delay set armed before the last frame of a kind ends
  write_reg(A_CONTROL, 32'h0);
  write_reg(pickup_address(0, P_BAND_PHASE), {16'h0, marker});
  commit_quiet();
  read_reg(A_EST_STATUS, data);
  write_reg(A_CONTROL, 32'h1);
  wait_est_status(32'h0000_FF07, 32'h0000_0200, "kind 0 never accumulated its second frame");
  read_reg(A_FRAME, position);
  wait_frame_cycle(position[31:16] + 1, 200);
  write_reg(pickup_address(0, P_DELAY_DIFF), 32'h2);
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  wait_est_status(32'hFFFF_FF07, {data[31:16], 16'h0300}, "kind 0 did not finish before the delay set");
  read_reg(A_COMMIT, position);
  if (!position[0]) fail("the delay set became active before kind 0 finished, so the case was not reached");
  expect_discarded(data[31:16], "delay set after the last frame");
  wait_est_status(32'hFFFF_0000, (data + 32'h0001_0000) & 32'hFFFF_0000, "kind 0 never finished under DELAY_DIFF[0] = 2");
  expect_band_phase(0, 16'hA000, 64, "kind 0 restarted under DELAY_DIFF[0] = 2");
  write_reg(A_CONTROL, 32'h0);
  check_active_readback("est_delays end");
endtask

task automatic run_est_delays();
  start_up(200);
  est_delay_sets();
endtask

// A HELD COMMIT AND A FINISHED KIND THAT WAIT TOGETHER
// Pickup weights and nulls stay zero as in est_control, so the kicker stays
// zero and the sets here are not announced to the scoreboard.
localparam int VIEWS = 6;
logic [31:0] view_status [VIEWS];
logic [31:0] view_commit [VIEWS];
logic [31:0] view_late_commit [VIEWS];
logic [31:0] view_step [VIEWS];
logic [31:0] view_offset [VIEWS];
logic [31:0] view_delay [VIEWS];
logic [31:0] view_phase [VIEWS][PICKUPS][BANDS];
logic [31:0] view_null [VIEWS][BANDS];

// The reads start early in the frame, before a measurement taken up at the
// boundary can finish, so the update count belongs to the active set too.
task automatic read_view(int index, int frame);
  logic [31:0] position;
  wait_frame_cycle(frame, 150);
  read_reg(A_EST_STATUS, view_status[index]);
  read_reg(A_COMMIT, view_commit[index]);
  read_reg(A_NULL_STEP, view_step[index]);
  read_reg(A_MON_OFFSET, view_offset[index]);
  read_reg(pickup_address(1, P_DELAY_DIFF), view_delay[index]);
  for (int pickup = 0; pickup < PICKUPS; pickup++)
    for (int band = 0; band < BANDS; band++)
      read_reg(pickup_address(pickup, P_BAND_PHASE + band), view_phase[index][pickup][band]);
  for (int band = 0; band < BANDS; band++) read_reg(A_NULL + 16'(band), view_null[index][band]);
  read_reg(A_FRAME, position);
  if (position[31:16] != frame)
    fail($sformatf("view %0d: FRAME 0x%08h, the reads did not stay within frame %0d", index, position, frame));
  $display("est_commit_order: frame f + %0d: EST_STATUS 0x%08h, COMMIT 0x%08h, NULL_STEP 0x%04h, MON_OFFSET 0x%02h, DELAY_DIFF[1] 0x%02h, BAND_PHASE[0][0] 0x%04h",
           index, view_status[index], view_commit[index], view_step[index], view_offset[index], view_delay[index],
           view_phase[index][0][0]);
endtask

task automatic run_est_commit_order();
  logic [31:0] data;
  logic [31:0] position;
  int frame;
  int active_view;
  localparam logic [31:0] NEW_STEP = 32'h0000_0400;
  localparam logic [31:0] NEW_OFFSET = 32'h0000_0010;
  localparam logic [31:0] NEW_DELAY = 32'h0000_0003;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  start_up(200);

  // kind 0 is captured in frame f, the first whole frame with CONTROL set
  read_reg(A_FRAME, position);
  wait_frame_cycle(position[31:16] + 1, 200);
  write_reg(A_CONTROL, 32'h1);
  frame = position[31:16] + 2;

  // a set that changes NULL_STEP alone waits for the end of frame f
  wait_frame_cycle(frame, 200);
  write_reg(A_NULL_STEP, NEW_STEP);
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  read_view(0, frame);
  if (view_status[0] != 32'h0 || view_commit[0][0] != 1'b1)
    fail($sformatf("frame f: EST_STATUS 0x%08h and COMMIT 0x%08h, expected kind 0 in its first frame and the NULL_STEP set in progress",
                   view_status[0], view_commit[0]));

  // kind 0 finishes while that set waits, and the delay commit is held behind it
  wait_est_status(32'hFFFF_FF07, 32'h0000_0100, "kind 0 never finished its frame");
  read_reg(A_NULL_STEP, data);
  if (data != view_step[0]) fail("the NULL_STEP set became active before kind 0 finished, so the case was not reached");
  write_reg(A_MON_OFFSET, NEW_OFFSET);
  write_reg(pickup_address(1, P_DELAY_DIFF), NEW_DELAY);
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  read_reg(A_COMMIT, view_late_commit[0]);
  read_reg(A_FRAME, position);
  if (position[31:16] != frame)
    fail($sformatf("the delay commit ended at FRAME 0x%08h, after frame f, so the case was not reached", position));

  for (int index = 1; index < VIEWS; index++) begin
    read_view(index, frame + index);
    wait_frame_cycle(frame + index, 6000);
    read_reg(A_COMMIT, view_late_commit[index]);
  end
  if (view_step[1] != NEW_STEP) fail("the NULL_STEP set was not active in frame f + 1, so the case was not reached");

  // the frame from which the commit's values are active
  active_view = -1;
  for (int index = 1; index < VIEWS; index++)
    if (active_view < 0 && (view_offset[index] == NEW_OFFSET || view_delay[index] == NEW_DELAY)) active_view = index;
  if (active_view < 0) begin
    fail("MON_OFFSET and DELAY_DIFF[1] of the held commit never became active");
    return;
  end
  $display("est_commit_order: the held commit is active from frame f + %0d, update count %0d before and %0d after",
           active_view, view_status[active_view - 1][31:16], view_status[active_view][31:16]);
  if (view_offset[active_view] != NEW_OFFSET || view_delay[active_view] != NEW_DELAY)
    fail("MON_OFFSET and DELAY_DIFF[1] became active at different boundaries");

  // The held commit may go ahead of the finished kind (f + 2) or follow the
  // measurement's set (f + 3), but it never waits for a later request.
  if (active_view > 3)
    fail($sformatf("the held commit became active in frame f + %0d, expected f + 2 or f + 3", active_view));

  // COMMIT bit 0 until the values are active, and not after
  if (!view_late_commit[0][0]) fail("frame f: COMMIT bit 0 clear right after the delay commit");
  for (int index = 1; index < active_view; index++)
    if (!view_commit[index][0] || !view_late_commit[index][0])
      fail($sformatf("frame f + %0d: COMMIT bit 0 clear while the held commit is not active (0x%08h early, 0x%08h late)",
                     index, view_commit[index], view_late_commit[index]));
  if (view_commit[active_view][0] || view_late_commit[active_view][0])
    fail($sformatf("frame f + %0d: COMMIT bit 0 still set with the commit's values active (0x%08h early, 0x%08h late)",
                   active_view, view_commit[active_view], view_late_commit[active_view]));

  // Nothing is left to compute once the set is active, and no kind can have
  // finished this early in the frame, so a busy updater is computing the
  // same set again.
  if (view_commit[active_view][1])
    fail($sformatf("frame f + %0d: the updater is busy early in the frame after the held commit became active (COMMIT 0x%08h)",
                   active_view, view_commit[active_view]));

  // the set that changed the delays carries no measurement
  if (view_status[active_view][31:16] != view_status[active_view - 1][31:16])
    fail($sformatf("the set with the new MON_OFFSET and DELAY_DIFF[1] also counts a measurement (update count %0d to %0d)",
                   view_status[active_view - 1][31:16], view_status[active_view][31:16]));
  for (int pickup = 0; pickup < PICKUPS; pickup++)
    for (int band = 0; band < BANDS; band++)
      if (view_phase[active_view][pickup][band] != view_phase[active_view - 1][pickup][band])
        fail($sformatf("the set with the new MON_OFFSET and DELAY_DIFF[1] also changes BAND_PHASE[%0d][%0d] (0x%04h to 0x%04h)",
                       pickup, band, view_phase[active_view - 1][pickup][band], view_phase[active_view][pickup][band]));
  for (int band = 0; band < BANDS; band++)
    if (view_null[active_view][band] != view_null[active_view - 1][band])
      fail($sformatf("the set with the new MON_OFFSET and DELAY_DIFF[1] also changes NULL[%0d] (0x%08h to 0x%08h)",
                     band, view_null[active_view - 1][band], view_null[active_view][band]));

  // the estimator goes on under the new delays
  if (view_status[VIEWS - 1][31:16] == view_status[active_view][31:16])
    fail($sformatf("no measurement followed the held commit by frame f + %0d (EST_STATUS 0x%08h)", VIEWS - 1,
                   view_status[VIEWS - 1]));
  write_reg(A_CONTROL, 32'h0);
endtask

// INVALID KICKER AND SUM SAMPLES IN THE SUM KINDS
// Plate a of pickup 3 is out of service, so every combined sum and every
// kicker sample is invalid, both snapshots of a sum kind must be zero, and
// the nulls must stay as committed. Pickup weights stay zero, so the band
// phases that the pickup kinds update leave the taps alone.
task automatic run_est_invalid_sum();
  logic [31:0] data;
  logic [31:0] position;
  bit reached;
  bit changed;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  plate_a_off[PICKUPS - 1] = 1'b1;
  start_up(200);
  for (int pickup = 0; pickup < PICKUPS; pickup++)
    write_reg(pickup_address(pickup, P_SUM_WEIGHT), 32'h0000_0300 + 32'(pickup * 32'h40));
  for (int band = 0; band < BANDS; band++)
    write_reg(A_NULL + 16'(band), 32'h041F_0147 + 32'(band) * 32'h0135_FF21);
  write_reg(A_NULL_STEP, 32'h0000_1000);
  commit_set(0, "invalid sum set");
  write_reg(A_CONTROL, 32'h1);

  // every kind once: the nulls stay, and the pickups with valid plates move their phases
  for (int update = 1; update <= 2 * PICKUPS; update++) begin
    int kind;
    wait_updates(update, reached);
    if (!reached) break;
    read_reg(A_FRAME, position);
    wait_frame_cycle(position[31:16] + 1, 100);
    kind = update - 1;

    // The scoreboard reports a moved null first, as kicker samples that
    // match no set, so the nulls are printed as well.
    for (int band = 0; band < BANDS; band++) begin
      read_reg(A_NULL + 16'(band), data);
      if (kind % 2 == 1)
        $display("est_invalid_sum: kind %0d measured, NULL[%0d] 0x%08h, committed 0x%08h", kind, band, data,
                 active[slot(A_NULL + 16'(band))]);
      if (data != active[slot(A_NULL + 16'(band))])
        fail($sformatf("NULL[%0d] reads 0x%08h after kind %0d, committed 0x%08h", band, data, kind,
                       active[slot(A_NULL + 16'(band))]));
    end

    if (kind % 2 == 0) begin
      changed = 0;
      for (int band = 0; band < BANDS; band++) begin
        read_reg(pickup_address(kind / 2, P_BAND_PHASE + band), data);
        if (data != active[slot(pickup_address(kind / 2, P_BAND_PHASE + band))]) changed = 1;
      end
      if (changed) $display("est_invalid_sum: kind %0d measured, BAND_PHASE[%0d] changed", kind, kind / 2);
      else $display("est_invalid_sum: kind %0d measured, BAND_PHASE[%0d] as committed", kind, kind / 2);
      if (kind / 2 < PICKUPS - 1 && !changed)
        fail($sformatf("pickup kind %0d left every BAND_PHASE[%0d] as committed", kind, kind / 2));
      if (kind / 2 == PICKUPS - 1 && changed)
        fail($sformatf("pickup kind %0d changed BAND_PHASE[%0d], whose plate a is out of service", kind, kind / 2));
    end
  end
  read_reg(A_EST_STATUS, data);
  if (data[2:0] != 0) fail($sformatf("EST_STATUS 0x%08h after every kind once, expected kind 0 again", data));
  write_reg(A_CONTROL, 32'h0);
endtask

// A COMMIT IN EVERY FRAME
// Each frame of the stream writes NULL_STEP, one BAND_GAIN or one PICK_WEIGHT
// at a random cycle and commits it, in about one frame in five twice. Held
// commits and finished kinds must take turns, so the measurements go on.
localparam int STREAM_FRAMES = 20;
localparam int STREAM_EARLY = 800;         // commits before this cycle are written ahead of the reads

// A commit waits at most for a set that is already computed or armed, then
// for a kind that finished before it, then for its own set, so its values
// are active from the third boundary after its write.
localparam int COMMIT_BOUNDARIES = 3;

// A kind that finishes while a commit is held is measured right after that
// commit's set, which is active from the second boundary at the latest. The
// same finished kind can therefore be read early in two frames, never three.
localparam int FINISHED_READS = 2;

// Measurements and commit sets take turns, so the update count advances in
// every second or third frame. The bench fails a count that stands still
// over four frames, or that advances fewer than STREAM_FRAMES / 4 times over
// the stream. With the commits always served first, it advances once or not
// at all.
localparam int STALL_FRAMES = 4;

logic [15:0] stream_address [STREAM_FRAMES];
logic [31:0] stream_value [STREAM_FRAMES];
int stream_frame [STREAM_FRAMES];
bit stream_seen [STREAM_FRAMES];
int stream_lag = 0;                        // most frames from a commit to its values read active
logic [31:0] stream_status [STREAM_FRAMES];

// The sets of the stream change the taps at nearly every boundary, faster
// than the ring can read them back, so the scoreboard checks the kicker up
// to the first boundary of the stream and then passes over it. Its history
// lasts about eight frames, so it is moved on in every frame.
task automatic skip_kicker();
  u_score.hold(u_score.cycle);
  u_score.resume(u_score.cycle);
  u_score.hold(u_score.cycle);
endtask

task automatic stream_commit(int write, int frame);
  logic [15:0] address;
  logic [31:0] value;
  case ($urandom_range(2))
    0: address = A_NULL_STEP;
    1: address = A_BAND_GAIN + 16'($urandom_range(BANDS - 1));
    default: address = pickup_address($urandom_range(PICKUPS - 1), P_PICK_WEIGHT);
  endcase
  do value = $urandom() & field_mask(address);
  while (value == pending[slot(address)]);
  stream_address[write] = address;
  stream_value[write] = value;
  stream_frame[write] = frame;
  stream_seen[write] = 0;
  write_reg(address, value);
  write_reg(A_COMMIT, 32'h1);
  if ($urandom_range(4) == 0) write_reg(A_COMMIT, 32'h1);
  stage_marked();
endtask

// A value counts as active once its register reads it or the value of a
// later write, which a held commit may have merged.
task automatic stream_look(int index, int frame, int writes);
  logic [31:0] commit_word;
  logic [31:0] status;
  logic [31:0] data;
  logic [31:0] position;
  bit open;

  read_reg(A_EST_STATUS, status);
  read_reg(A_COMMIT, commit_word);
  stream_status[index] = status;
  open = 0;
  for (int write = 0; write < writes; write++) begin
    if (stream_seen[write]) continue;
    read_reg(stream_address[write], data);
    for (int later = write; later < writes; later++)
      if (stream_address[later] == stream_address[write] && stream_value[later] == data) stream_seen[write] = 1;
    if (stream_seen[write] && frame - stream_frame[write] > stream_lag) stream_lag = frame - stream_frame[write];
    if (!stream_seen[write] && frame >= stream_frame[write] + COMMIT_BOUNDARIES) begin
      fail($sformatf("frame %0d: 0x%04h reads 0x%08h, the value 0x%08h committed in frame %0d is not active",
                     frame, stream_address[write], data, stream_value[write], stream_frame[write]));
      stream_seen[write] = 1;
    end
    if (!stream_seen[write]) open = 1;
    if (!stream_seen[write] && !commit_word[0])
      fail($sformatf("frame %0d: COMMIT 0x%08h reads bit 0 clear while 0x%04h = 0x%08h of frame %0d is not active",
                     frame, commit_word, stream_address[write], stream_value[write], stream_frame[write]));
  end
  read_reg(A_FRAME, position);
  if (position[31:16] != frame)
    fail($sformatf("stream frame %0d: FRAME 0x%08h, the reads did not stay within the frame", frame, position));
  $display("est_commit_stream: frame %0d: EST_STATUS 0x%08h, COMMIT 0x%08h, %0s", frame, status, commit_word,
           open ? "commits open" : "every commit active");

  // kinds in order, one frame each
  if (status[2:0] != status[18:16])
    fail($sformatf("frame %0d: EST_STATUS 0x%08h, kind and update count disagree with every kind measured in turn",
                   frame, status));
  if (status[15:8] > 1)
    fail($sformatf("frame %0d: EST_STATUS 0x%08h, more frames than EST_FRAMES allows", frame, status));

  // no finished kind waits behind later commits
  if (index >= FINISHED_READS && status[15:8] == 1) begin
    int repeats;
    repeats = 0;
    for (int back = 1; back <= FINISHED_READS; back++)
      if (stream_status[index - back] == status) repeats++;
    if (repeats == FINISHED_READS)
      fail($sformatf("frame %0d: EST_STATUS reads the same finished kind (0x%08h) for %0d frames", frame, status,
                     FINISHED_READS + 1));
  end

  // measurements go on
  if (index >= STALL_FRAMES && status[31:16] == stream_status[index - STALL_FRAMES][31:16])
    fail($sformatf("frame %0d: the update count stays at %0d over %0d frames of commits", frame, status[31:16],
                   STALL_FRAMES));
endtask

task automatic run_est_commit_stream();
  logic [31:0] data;
  logic [31:0] position;
  int first;
  int high;
  int updates;
  u_plates.mode = PLATES_RANDOM;
  u_plates.amplitude = 255;
  plate_a_off = '0;
  stream_lag = 0;
  start_up(200);
  write_reg(A_CONTROL, 32'h1);
  read_reg(A_FRAME, position);
  first = position[31:16] + 1;

  // one commit in every frame, at a random cycle
  for (int index = 0; index < STREAM_FRAMES; index++) begin
    int frame;
    int at;
    frame = first + index;
    if (index > 0) skip_kicker();
    at = $urandom_range(7600);
    if (at < STREAM_EARLY) begin
      wait_frame_cycle(frame, at);
      stream_commit(index, frame);
      stream_look(index, frame, index + 1);
    end else begin
      wait_frame_cycle(frame, 40);
      stream_look(index, frame, index);
      wait_frame_cycle(frame, at);
      stream_commit(index, frame);
    end
  end
  updates = stream_status[STREAM_FRAMES - 1][31:16] - stream_status[0][31:16];
  $display("est_commit_stream: %0d measurement updates in %0d frames with a commit in each, values read active at most %0d frames after their commit",
           updates, STREAM_FRAMES, stream_lag);
  if (updates < STREAM_FRAMES / 4)
    fail($sformatf("%0d measurement updates in %0d frames with a commit in each, expected at least %0d", updates,
                   STREAM_FRAMES, STREAM_FRAMES / 4));

  // the last commit completes, and every register holds its last write
  wait_commit_done(high);
  skip_kicker();
  read_reg(A_FRAME, position);
  if (position[31:16] > first + STREAM_FRAMES - 1 + COMMIT_BOUNDARIES)
    fail($sformatf("COMMIT bit 0 cleared in frame %0d, the last commit was written in frame %0d", position[31:16],
                   first + STREAM_FRAMES - 1));
  for (int write = 0; write < STREAM_FRAMES; write++) begin
    bit rewritten;
    rewritten = 0;
    for (int later = write + 1; later < STREAM_FRAMES; later++)
      if (stream_address[later] == stream_address[write]) rewritten = 1;
    if (!rewritten) expect_reg(stream_address[write], pending[slot(stream_address[write])], "after the stream");
  end

  // the combined sum is zero, so no sum kind may move a null
  for (int band = 0; band < BANDS; band++) expect_reg(A_NULL + 16'(band), 32'h0, "NULL after the stream");
  read_reg(A_EST_STATUS, data);
  if (data[2:0] != data[18:16])
    fail($sformatf("EST_STATUS 0x%08h after the stream, kind and update count disagree", data));
  write_reg(A_CONTROL, 32'h0);
endtask
