module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // TIMING IN PS
  localparam longint A_HALF = 4545;                  // clk_a, 9.09 ns
  localparam longint B_HALF = 6250;                  // clk_b, 12.5 ns
  localparam longint RING_HALF = 20000;              // clk_ring, 40 ns
  localparam longint SCAN_HALF = 20000;              // clk_scan, 40 ns
  localparam longint RESET_LENGTH = 160000;
  localparam longint RUN_LENGTH = 80_000_000;         // past the first frame boundary

  // Data outputs are checked once their valid has been known for this many
  // cycles of their clock. The kicker count is 11 stages, BANDS - 1 older
  // samples in the filter windows, two reset synchronizer edges and one spare.
  // The ring count is 18 cycles of a frame's passage, two synchronizer edges
  // and four spare.
  localparam int KICK_DEPTH = 16;
  localparam int RING_DEPTH = 24;
  localparam int REPORTED = 20;

  // Ring frames start 24 clk_ring cycles apart, above the minimum of 20, so
  // that each returned frame has passed before the next one is sent.
  localparam int RING_SETTLE = 64;                   // clk_ring cycles before the first frame
  localparam int FRAME_SPACING = 24;

  // PORTS
  logic clk_a;
  logic clk_b;
  logic clk_ring;
  logic clk_scan;
  logic rst_n;
  logic rst_ring_n;
  logic [9:0] plate_i [10];
  logic [9:0] plate_q [10];
  logic plate_valid [10];
  logic [11:0] kick_i;
  logic [11:0] kick_q;
  logic kick_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  gesso_tcc dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .dig_p0_a_i     (plate_i[0]),
    .dig_p0_a_q     (plate_q[0]),
    .dig_p0_a_valid (plate_valid[0]),
    .dig_p0_b_i     (plate_i[1]),
    .dig_p0_b_q     (plate_q[1]),
    .dig_p0_b_valid (plate_valid[1]),
    .dig_p1_a_i     (plate_i[2]),
    .dig_p1_a_q     (plate_q[2]),
    .dig_p1_a_valid (plate_valid[2]),
    .dig_p1_b_i     (plate_i[3]),
    .dig_p1_b_q     (plate_q[3]),
    .dig_p1_b_valid (plate_valid[3]),
    .dig_p2_a_i     (plate_i[4]),
    .dig_p2_a_q     (plate_q[4]),
    .dig_p2_a_valid (plate_valid[4]),
    .dig_p2_b_i     (plate_i[5]),
    .dig_p2_b_q     (plate_q[5]),
    .dig_p2_b_valid (plate_valid[5]),
    .dig_p3_a_i     (plate_i[6]),
    .dig_p3_a_q     (plate_q[6]),
    .dig_p3_a_valid (plate_valid[6]),
    .dig_p3_b_i     (plate_i[7]),
    .dig_p3_b_q     (plate_q[7]),
    .dig_p3_b_valid (plate_valid[7]),
    .dig_m_a_i      (plate_i[8]),
    .dig_m_a_q      (plate_q[8]),
    .dig_m_a_valid  (plate_valid[8]),
    .dig_m_b_i      (plate_i[9]),
    .dig_m_b_q      (plate_q[9]),
    .dig_m_b_valid  (plate_valid[9]),
    .kick_i         (kick_i),
    .kick_q         (kick_q),
    .kick_valid     (kick_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Each clock starts at its own offset, so no two of them share edges.
  initial begin
    clk_a = 1'b0;
    #1300;
    forever #A_HALF clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    #4700;
    forever #B_HALF clk_b = ~clk_b;
  end

  initial begin
    clk_ring = 1'b0;
    #7100;
    forever #RING_HALF clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan = 1'b0;
    #11900;
    forever #SCAN_HALF clk_scan = ~clk_scan;
  end

  // INPUTS
  // Every plate is valid with a fixed value of its own.
  initial begin
    for (int plate = 0; plate < 10; plate++) begin
      plate_i[plate] = 10'(37 * plate + 5);
      plate_q[plate] = 10'(-23 * plate - 11);
      plate_valid[plate] = 1'b1;
    end
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // ERRORS
  int errors;

  function automatic void unknown(string name, string value);
    errors++;
    if (errors <= REPORTED) $display("ERROR at %0.3f ns: %s is %s", $time / 1000.0, name, value);
  endfunction

  // CHECKS
  bit control_armed;
  bit kick_armed;
  bit ring_armed;
  longint kick_armed_time;
  longint ring_armed_time;
  int kick_count;
  int ring_count;

  function automatic void check_outputs();
    if (control_armed) begin
      if ($isunknown(kick_valid)) unknown("kick_valid", $sformatf("%b", kick_valid));
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
    if (kick_armed) begin
      if ($isunknown(kick_i)) unknown("kick_i", $sformatf("%b", kick_i));
      if ($isunknown(kick_q)) unknown("kick_q", $sformatf("%b", kick_q));
    end
    if (ring_armed && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%b", ring_out_data));
  endfunction

  always @(kick_valid or ring_out_valid or scan_out or kick_i or kick_q or ring_out_data) begin
    check_outputs();
  end

  always @(posedge dut.clk_dsp) begin
    if (control_armed && !kick_armed) begin
      if ($isunknown(kick_valid)) kick_count = 0;
      else kick_count++;
      if (kick_count == KICK_DEPTH) begin
        kick_armed = 1'b1;
        kick_armed_time = $time;
        check_outputs();
      end
    end
  end

  always @(posedge clk_ring) begin
    if (control_armed && rst_ring_n && !ring_armed) begin
      if ($isunknown(ring_out_valid)) ring_count = 0;
      else ring_count++;
      if (ring_count == RING_DEPTH) begin
        ring_armed = 1'b1;
        ring_armed_time = $time;
        check_outputs();
      end
    end
  end

  // RING ACCESSES
  // The data path answers a request only while the words that it samples
  // match the access, so reads before the first data path write must come
  // back known and executed as well.
  bit ring_done;
  int ring_accesses;
  int ring_mismatches;

  task automatic ring_access(input string name, input bit write, input logic [15:0] address,
                             input logic [31:0] value);
    logic [7:0] sent [9];
    logic [7:0] expected [9];
    logic [7:0] returned [9];
    int count;
    bit mismatch;
    longint start_time;
    string line;

    sent[0] = 8'h00;
    sent[1] = {7'h00, write};
    sent[2] = address[15:8];
    sent[3] = address[7:0];
    {sent[4], sent[5], sent[6], sent[7]} = write ? value : 32'h0000_0000;
    sent[8] = 8'h00;

    expected = sent;
    expected[0] = 8'hFF;
    {expected[4], expected[5], expected[6], expected[7]} = value;
    expected[8] = 8'h01;

    // send and collect
    // Bytes are driven and sampled at the falling edge, half a cycle from
    // the node's own edges.
    count = 0;
    start_time = 0;
    for (int cycle = 0; cycle < FRAME_SPACING; cycle++) begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        if (count < 9) returned[count] = ring_out_data;
        count++;
      end
      if (cycle == 0) start_time = $time;
      ring_in_valid = cycle < 9;
      ring_in_data = cycle < 9 ? sent[cycle] : 8'h00;
    end

    // compare
    mismatch = count != 9;
    for (int index = 0; index < 9; index++) begin
      if (index < count && returned[index] !== expected[index]) mismatch = 1'b1;
    end

    line = $sformatf("xcheck ring %s %s at 0x%h, sent %0.3f ns, returned",
                     write ? "write" : "read", name, address, start_time / 1000.0);
    for (int index = 0; index < count && index < 9; index++) line = {line, $sformatf(" %h", returned[index])};
    if (count != 9) line = {line, $sformatf(" (%0d bytes)", count)};
    if (mismatch) begin
      line = {line, ", expected"};
      for (int index = 0; index < 9; index++) line = {line, $sformatf(" %h", expected[index])};
      ring_mismatches++;
      errors++;
    end
    $display("%s", line);
    ring_accesses++;
  endtask

  task automatic ring_sequence();
    repeat (RING_SETTLE) @(negedge clk_ring);

    // reset values before any data path write
    ring_access("NULL_STEP", 1'b0, 16'h0106, 32'h0000_0000);
    ring_access("BAND_GAIN[0]", 1'b0, 16'h0150, 32'h0000_0000);
    ring_access("EST_STATUS", 1'b0, 16'h0103, 32'h0000_0000);
    ring_access("COMMIT", 1'b0, 16'h0101, 32'h0000_0000);
    ring_access("TAP[4][0]", 1'b0, 16'h0210, 32'h0000_0000);
    ring_access("ID", 1'b0, 16'h0000, 32'h7CC0_0301);
    ring_access("RING_STATUS", 1'b0, 16'h0002, 32'h0000_0000);
    ring_access("CONTROL", 1'b0, 16'h0100, 32'h0000_0000);

    // write and read back
    ring_access("CONTROL", 1'b1, 16'h0100, 32'h0000_0001);
    ring_access("CONTROL", 1'b0, 16'h0100, 32'h0000_0001);

    // The estimator is disabled again, so the rest of the run sees the
    // same data path as without the ring accesses.
    ring_access("CONTROL", 1'b1, 16'h0100, 32'h0000_0000);
    ring_access("CONTROL", 1'b0, 16'h0100, 32'h0000_0000);

    ring_done = 1'b1;
  endtask

  // RESET AND RUN
  // Control outputs must be known when both resets have been held for their
  // minimum length, so the settling time is the reset itself.
  initial begin
    errors = 0;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #RESET_LENGTH;
    control_armed = 1'b1;
    check_outputs();
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    fork
      ring_sequence();
    join_none
    #RUN_LENGTH;

    if (!kick_armed) begin
      errors++;
      $display("ERROR: kick_i and kick_q never checked, kick_valid was not known for %0d clk_dsp cycles", KICK_DEPTH);
    end
    if (!ring_armed) begin
      errors++;
      $display("ERROR: ring_out_data never checked, ring_out_valid was not known for %0d clk_ring cycles", RING_DEPTH);
    end
    if (!ring_done) begin
      errors++;
      $display("ERROR: ring accesses not finished, %0d done", ring_accesses);
    end

    // RESULTS
    $display("xcheck control outputs checked from %0.3f ns to %0.3f ns",
             RESET_LENGTH / 1000.0, (RESET_LENGTH + RUN_LENGTH) / 1000.0);
    if (kick_armed) $display("kick_i and kick_q checked from %0.3f ns", kick_armed_time / 1000.0);
    if (ring_armed) $display("ring_out_data checked from %0.3f ns", ring_armed_time / 1000.0);
    $display("xcheck ring accesses %0d, mismatches %0d", ring_accesses, ring_mismatches);
    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("PASS xcheck");
      $finish;
    end else begin
      $display("FAIL xcheck, %0d errors", errors);
      $fatal(1, "unknown outputs after reset");
    end
  end

endmodule
