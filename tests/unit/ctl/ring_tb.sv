// Testbench for the ring node, ring registers and data path settings with their clocks and resets.
`timescale 1ns / 1ps

module ring_tb;
  import gesso_pkg::*;

  // CLOCKS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_a_run = 1'b1;

  always #20.0 clk_ring = ~clk_ring;
  always #6.25 clk_b = ~clk_b;

  initial begin
    forever begin
      #4.545;
      if (clk_a_run) clk_a = ~clk_a;
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic clk_dsp;
  logic rst_dsp_n;
  logic rst_node_n;
  logic rst_set_n;
  logic clock_select;

  clock_mux u_clkmux_func (
    .clk0    (clk_a),
    .clk1    (clk_b),
    .sel     (clock_select),
    .rst_n   (rst_n),
    .clk_out (clk_dsp)
  );

  reset_sync u_rst_dsp (.clk (clk_dsp), .rst_in_n (rst_n), .scan_mode (1'b0), .rst_out_n (rst_dsp_n));
  reset_sync u_rst_node (.clk (clk_ring), .rst_in_n (rst_ring_n), .scan_mode (1'b0), .rst_out_n (rst_node_n));
  reset_sync u_rst_set (.clk (clk_ring), .rst_in_n (rst_n), .scan_mode (1'b0), .rst_out_n (rst_set_n));

  // RING
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic loc_we;
  logic [15:0] loc_addr;
  logic [31:0] loc_wdata;
  logic [31:0] loc_rdata;
  logic loc_hit;
  logic xreq;
  logic xreq_write;
  logic [15:0] xreq_addr;
  logic [31:0] xreq_wdata;
  logic xreq_tag;
  logic xack;
  logic [31:0] xack_rdata;
  logic xack_unknown;
  logic xack_tag;

  // CROSSING WIRES
  // With skew set, each word bit of both handshakes reaches the far side
  // after its own delay, rising by 1 ns from bit to bit from 0.5 to 8.5 ns,
  // inside the crossing's 9 ns bound. A word cleared by a reset then arrives
  // bit by bit, as it would across the die.
  bit skew = 1'b0;
  logic [49:0] request_near;
  logic [49:0] request_late;
  logic [49:0] request_far;
  logic [33:0] answer_near;
  logic [33:0] answer_late;
  logic [33:0] answer_far;
  logic dsp_req_write;
  logic [15:0] dsp_req_addr;
  logic [31:0] dsp_req_wdata;
  logic dsp_req_tag;
  logic [31:0] node_ack_rdata;
  logic node_ack_unknown;
  logic node_ack_tag;

  assign request_near = {xreq_write, xreq_addr, xreq_wdata, xreq_tag};
  assign answer_near = {xack_rdata, xack_unknown, xack_tag};

  for (genvar i = 0; i < 50; i++) begin : g_request_wire
    localparam realtime DELAY = 0.5 + real'(i % 9);
    always @(request_near[i]) request_late[i] <= #(DELAY) request_near[i];
  end

  for (genvar i = 0; i < 34; i++) begin : g_answer_wire
    localparam realtime DELAY = 0.5 + real'(i % 9);
    always @(answer_near[i]) answer_late[i] <= #(DELAY) answer_near[i];
  end

  assign request_far = skew ? request_late : request_near;
  assign answer_far = skew ? answer_late : answer_near;
  assign {dsp_req_write, dsp_req_addr, dsp_req_wdata, dsp_req_tag} = request_far;
  assign {node_ack_rdata, node_ack_unknown, node_ack_tag} = answer_far;

  ring_node u_ring (
    .clk (clk_ring), .rst_n (rst_node_n), .dsp_rst_n (rst_set_n),
    .in_data (ring_in_data), .in_valid (ring_in_valid),
    .out_data (ring_out_data), .out_valid (ring_out_valid),
    .loc_we (loc_we), .loc_addr (loc_addr), .loc_wdata (loc_wdata),
    .loc_rdata (loc_rdata), .loc_hit (loc_hit),
    .req (xreq), .req_write (xreq_write), .req_addr (xreq_addr), .req_wdata (xreq_wdata),
    .req_tag (xreq_tag),
    .ack (xack), .ack_rdata (node_ack_rdata), .ack_unknown (node_ack_unknown), .ack_tag (node_ack_tag)
  );

  ring_regs u_ring_regs (
    .clk (clk_ring), .rst_n (rst_set_n), .node_rst_n (rst_node_n),
    .we (loc_we), .addr (loc_addr), .wdata (loc_wdata),
    .rdata (loc_rdata), .hit (loc_hit), .clock_select (clock_select)
  );

  // SETTINGS
  logic dsp_select;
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

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      for (int n = 0; n < BANDS; n++) taps_active[f][n] = 32'hA000_0000 | 32'(16 * f + n);
    end
  end

  sync_bit u_sel_sync (.clk (clk_dsp), .rst_n (rst_dsp_n), .d (clock_select), .q (dsp_select));

  dsp_settings u_set (
    .clk (clk_dsp), .rst_n (rst_dsp_n), .test_enable (1'b0),
    .req (xreq), .req_write (dsp_req_write), .req_addr (dsp_req_addr), .req_wdata (dsp_req_wdata),
    .req_tag (dsp_req_tag),
    .ack (xack), .ack_rdata (xack_rdata), .ack_unknown (xack_unknown), .ack_tag (xack_tag),
    .dsp_select (dsp_select), .frame_start (frame_start), .apply (apply), .abandon (abandon), .discard (),
    .swap_busy (swap_busy), .est_enable (est_enable), .est_frames (est_frames),
    .mon_offset (mon_offset), .null_step (null_step), .delay_diff (delay_diff),
    .delay_sum (delay_sum), .sum_weight (sum_weight), .pick_weight (pick_weight),
    .frac_delay (frac_delay), .band_gain (band_gain), .target_phase (target_phase),
    .band_phase (band_phase), .band_null (band_null),
    .recompute_req (recompute_req), .recompute_ack (recompute_ack), .commit_first (), .kind_ready (1'b0),
    .taps_ready (taps_ready),
    .upd_we (upd_we), .upd_sel (upd_sel), .upd_data (upd_data), .taps_active (taps_active),
    .est_kind (3'd5), .est_count (8'h42), .est_busy (1'b0), .upd_busy (upd_busy),
    .update_count (update_count)
  );

  updater_model u_upd (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .recompute_req (recompute_req), .recompute_ack (recompute_ack), .swap_busy (swap_busy),
    .measure (1'b0), .measure_sel (5'd0), .measure_data (32'h0),
    .upd_we (upd_we), .upd_sel (upd_sel), .upd_data (upd_data),
    .taps_ready (taps_ready), .busy (upd_busy), .update_count (update_count)
  );

  // RING MONITOR
  // Each output byte is logged with the edge that launched it.
  typedef struct {
    logic [7:0] data;
    int launch;
  } out_byte_t;

  int ring_edge = 0;
  out_byte_t seen[$];
  int errors = 0;
  int abandons = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid) seen.push_back('{ring_out_data, ring_edge - 1});
    ring_edge <= ring_edge + 1;
  end

  always @(posedge clk_dsp) begin
    if (abandon) abandons <= abandons + 1;
  end

  // The request fields must hold while the request is high. The node's copy
  // of rst_n clears the tag while the data path is in reset as well.
  logic [49:0] held_request;
  logic req_last = 1'b0;

  always @(posedge clk_ring) begin
    if (xreq && req_last && held_request != {xreq_tag, xreq_write, xreq_addr, xreq_wdata}
        && (rst_set_n || held_request[48:0] != {xreq_write, xreq_addr, xreq_wdata})) begin
      $display("ERROR request fields changed while the request was high");
      errors++;
    end
    held_request <= {xreq_tag, xreq_write, xreq_addr, xreq_wdata};
    req_last <= xreq;
  end

  // An acknowledge that the node takes must answer the access that the data
  // path carried out for this very request. The access is noted when its
  // acknowledge rises, since rst_n clears the copy but not the answer.
  logic [48:0] answered_access;

  always @(posedge xack) answered_access = {u_set.access_write, u_set.access_addr, u_set.access_wdata};

  always @(posedge clk_ring) begin
    if (u_ring.ack_seen && answered_access != {xreq_write, xreq_addr, xreq_wdata}) begin
      $display("ERROR acknowledge of access %h taken for request %h (at %0t)", answered_access[47:32], xreq_addr, $time);
      errors++;
    end
  end

  // ROUND TRIP
  // Longest request to acknowledge at the node, in clk_ring cycles, for each clock setting.
  int request_edge = 0;
  int round_trip[2] = '{0, 0};
  logic round_trip_req = 1'b0;

  always @(posedge clk_ring) begin
    if (xreq && !round_trip_req) request_edge <= ring_edge;
    if (u_ring.ack_seen && ring_edge - request_edge + 1 > round_trip[clock_select]) begin
      round_trip[clock_select] <= ring_edge - request_edge + 1;
    end
    round_trip_req <= xreq;
  end

  // DRIVER
  // Drives a run of bytes on consecutive cycles and returns the edge that samples the first.
  task automatic drive_run(input logic [7:0] bytes[], output int first_edge);
    @(negedge clk_ring);
    first_edge = ring_edge;
    foreach (bytes[i]) begin
      ring_in_data = bytes[i];
      ring_in_valid = 1'b1;
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s (at %0t)", what, $time);
      errors++;
    end
  endfunction

  // Sends one frame, collects what the node forwards and checks its timing.
  task automatic frame(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] addr,
                       input logic [31:0] data, input logic [7:0] status,
                       output logic [7:0] result[9], output bit forwarded);
    logic [7:0] bytes[];
    int first;
    bytes = new[9];
    bytes = '{hop, command, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0], status};
    seen.delete();
    drive_run(bytes, first);
    while (ring_edge < first + 21) @(negedge clk_ring);
    forwarded = seen.size() == 9;
    foreach (result[i]) result[i] = 8'h00;
    if (forwarded) begin
      foreach (result[i]) begin
        result[i] = seen[i].data;
        check(seen[i].launch == first + 10 + i, $sformatf("byte %0d launched at c+%0d", i, seen[i].launch - first));
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [7:0] status);
    logic [7:0] result[9];
    bit forwarded;
    frame(8'h00, {7'h55, write}, addr, wdata, 8'h00, result, forwarded);
    check(forwarded, $sformatf("frame to %h forwarded", addr));
    check(result[0] == 8'hFF, "hop count 0 leaves as 255");
    check(result[1] == {7'h55, write}, "command byte unchanged");
    check({result[2], result[3]} == addr, "address unchanged");
    rdata = {result[4], result[5], result[6], result[7]};
    status = result[8];
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] data, input logic [7:0] status);
    logic [31:0] rdata;
    logic [7:0] got;
    access(1'b0, addr, 32'hDEAD_BEEF, rdata, got);
    check(got == status, $sformatf("read %h status %h, expected %h", addr, got, status));
    check(rdata == data, $sformatf("read %h data %h, expected %h", addr, rdata, data));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [7:0] status);
    logic [31:0] rdata;
    logic [7:0] got;
    access(1'b1, addr, data, rdata, got);
    check(got == status, $sformatf("write %h status %h, expected %h", addr, got, status));
    check(rdata == data, $sformatf("write %h data bytes changed to %h", addr, rdata));
  endtask

  task automatic wait_commit_done();
    logic [31:0] rdata;
    logic [7:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      access(1'b0, A_COMMIT, 32'h0, rdata, status);
      if (rdata[0] == 1'b0) return;
    end
    check(1'b0, "commit completes");
  endtask

  // TESTS
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] FAILED = 8'h03;
  localparam logic [7:0] UNKNOWN = 8'h05;

  logic [31:0] rdata;
  logic [31:0] commit_word;
  logic [7:0] status;
  logic [7:0] result[9];
  bit forwarded;
  int first;
  logic [7:0] bytes[];
  logic stale_tag;
  logic [31:0] null_held;
  int landed;
  int dropped_writes;
  int answer_edges;
  bit hit;
  int windows;
  bit window;

  localparam int ANSWER_EDGE = 6;      // clk_dsp edges from the request's first sample to its acknowledge
  localparam realtime CLK_A_PERIOD = 9.09;

  // Every clock edge falls on a 5 ps grid. A step timed from a clk_dsp edge
  // is kept 1 ps off that grid, because a task resuming on a clk_ring edge
  // was seen to miss that edge when another task woke from a delay at the
  // same instant.
  localparam realtime SETTLE = 1.001;
  localparam logic [15:0] NULL_2 = A_NULL + 16'd2;

  // Stops clk_a once the data path has captured the next request, which
  // leaves that access between capture and answer.
  task automatic stop_after_capture();
    @(posedge u_set.decoding);
    clk_a_run = 1'b0;
  endtask

  // Sets the tag of the current request so that the next one takes the tag
  // given, with an extra read where needed.
  task automatic next_tag(input logic tag);
    if (u_ring.req_tag == tag) expect_read(A_CONTROL, 32'h1, DONE);
  endtask

  // Starts a read of TAP[3][2] and lets clk_a run again once its request is up.
  task automatic read_tap_resuming(output logic [31:0] rdata, output logic [7:0] status);
    fork
      access(1'b0, A_TAP_BASE + 16'd14, 32'h0, rdata, status);
      begin
        @(posedge xreq);
        check(xreq_tag != stale_tag, "request after an unanswered one takes the other tag");
        idle(1);
        clk_a_run = 1'b1;
      end
    join
  endtask

  logic [31:0] gain_held[2];           // BAND_GAIN[0] and [1] as the data path holds them

  // Reads BAND_GAIN[0], stops clk_a after the given clk_dsp edge from the
  // one that first samples the read's request, writes BAND_GAIN[0] while the
  // clock is still stopped, and restarts clk_a at the given clk_ring edge
  // counted from the read's byte 0. The third transfer writes or reads
  // BAND_GAIN[1]. A commit follows, and both registers are read back once
  // the set is active.
  task automatic stopped_answer(input int stop_edge, input int restart_edge, input bit third_write,
                                input logic [31:0] withdrawn_value, input logic [31:0] third_value);
    logic [31:0] read_data;
    logic [7:0] read_status;
    logic [31:0] withdrawn_data;
    logic [7:0] withdrawn_status;
    logic [31:0] third_data;
    logic [7:0] third_status;
    logic [31:0] rdata;
    logic [7:0] status;
    string run;
    int start_edge;

    run = $sformatf("stop at edge %0d, restart at c+%0d, third transfer a ", stop_edge, restart_edge);
    if (third_write) run = {run, "write"};
    else run = {run, "read"};
    fork
      begin
        access(1'b0, A_BAND_GAIN, 32'h0, read_data, read_status);
        access(1'b1, A_BAND_GAIN, withdrawn_value, withdrawn_data, withdrawn_status);
        access(third_write, A_BAND_GAIN + 16'd1, third_value, third_data, third_status);
      end
      begin
        @(posedge ring_in_valid);
        start_edge = ring_edge;
        @(posedge u_set.u_req_sync.first);
        repeat (stop_edge - 1) @(posedge clk_dsp);
        #(SETTLE) clk_a_run = 1'b0;
        check(xack == (stop_edge >= ANSWER_EDGE), $sformatf("acknowledge %b when clk_a stops, %s", xack, run));
        while (ring_edge < start_edge + restart_edge) @(negedge clk_ring);
        check(!xreq || xreq_addr == A_BAND_GAIN + 16'd1, $sformatf("withdrawn write down before the restart, %s", run));
        clk_a_run = 1'b1;
      end
    join

    if (read_status == DONE) check(read_data == gain_held[0], $sformatf("read done with %h, %s", read_data, run));
    else check(read_status == FAILED && read_data == 32'h0, $sformatf("read status %h data %h, %s", read_status, read_data, run));
    check(withdrawn_status == FAILED, $sformatf("write with clk_a stopped status %h, %s", withdrawn_status, run));
    if (third_write) begin
      check(third_status == DONE || third_status == FAILED, $sformatf("third write status %h, %s", third_status, run));
      if (third_status == DONE) gain_held[1] = third_value & 32'h0000_0FFF;
    end else if (third_status == DONE) begin
      check(third_data == gain_held[1], $sformatf("third read done with %h, expected %h, %s", third_data, gain_held[1], run));
    end else begin
      check(third_status == FAILED && third_data == 32'h0, $sformatf("third read status %h data %h, %s", third_status, third_data, run));
    end
    idle(4);
    check(!xreq && !xack, $sformatf("handshake idle, %s", run));

    expect_write(A_COMMIT, 32'h1, DONE);
    wait_commit_done();
    access(1'b0, A_BAND_GAIN, 32'h0, rdata, status);
    check(status == DONE && rdata == gain_held[0],
          $sformatf("BAND_GAIN[0] reads %h status %h, expected %h, %s", rdata, status, gain_held[0], run));
    gain_held[0] = rdata;
    access(1'b0, A_BAND_GAIN + 16'd1, 32'h0, rdata, status);
    check(status == DONE && rdata == gain_held[1],
          $sformatf("BAND_GAIN[1] reads %h status %h, expected %h, third status %h, %s", rdata, status, gain_held[1], third_status, run));
    gain_held[1] = rdata;
  endtask

  // Writes NULL[2] and asserts rst_ring_n for 160 ns, either the given
  // number of ns after the edge that samples byte 0, or that many ns before
  // the clk_dsp edge at which the data path copies the request.
  task automatic reset_during_write(input int reset_ns, input bit before_copy, input logic [31:0] value);
    logic [7:0] write_bytes[];
    logic [31:0] pending_before;
    int marks_before;
    bit enable_before;
    string run;
    int first_edge;

    run = $sformatf("rst_ring_n %0d ns %s", reset_ns, before_copy ? "before the copy edge" : "after byte 0");
    pending_before = u_set.pending.band_null[2];
    marks_before = $countones(u_set.marks) - int'(u_set.marks.band_null[2]);
    enable_before = est_enable;
    write_bytes = new[9];
    write_bytes = '{8'h00, 8'h01, NULL_2[15:8], NULL_2[7:0], value[31:24], value[23:16], value[15:8], value[7:0], 8'h00};
    fork
      drive_run(write_bytes, first_edge);
      begin
        if (before_copy) begin
          @(posedge u_set.u_req_sync.first);
          @(posedge clk_dsp);
          #(CLK_A_PERIOD - 9.0 + SETTLE - 1.0);  // whole ns before the copy edge, off the grid
          repeat (9 - reset_ns) #1;
          check(u_set.start, $sformatf("copy at the next clk_dsp edge, %s", run));
        end else begin
          @(posedge ring_in_valid);
          @(posedge clk_ring);
          repeat (reset_ns) #1;
        end
        rst_ring_n = 1'b0;
        #160;
        rst_ring_n = 1'b1;
      end
    join
    idle(6);

    check(!xreq && !xack, $sformatf("handshake idle, %s", run));
    check(u_set.pending.band_null[2] == pending_before || u_set.pending.band_null[2] == value,
          $sformatf("NULL[2] pending %h, expected %h or %h, %s", u_set.pending.band_null[2], pending_before, value, run));
    check($countones(u_set.marks) - int'(u_set.marks.band_null[2]) == marks_before && est_enable == enable_before
          && !u_set.commit_open, $sformatf("no other register written, %s", run));
    if (u_set.pending.band_null[2] == value) begin
      null_held = value;
      landed++;
    end else begin
      dropped_writes++;
    end
  endtask

  // Reads TAP[3][2] and asserts rst_n for 160 ns at the given clk_dsp edge
  // after its acknowledge rose. Returns whether the acknowledge was still up.
  task automatic reset_during_answer(input int reset_edge, output bit hit);
    logic [31:0] read_data;
    logic [7:0] read_status;

    fork
      access(1'b0, A_TAP_BASE + 16'd14, 32'h0, read_data, read_status);
      begin
        @(posedge xack);
        repeat (reset_edge) @(posedge clk_dsp);
        #(SETTLE) hit = xack;
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
      end
    join
    idle(4);
    check(read_status == DONE && read_data == 32'hA000_0032 || read_status == FAILED && read_data == 32'h0,
          $sformatf("read with rst_n %0d edges into its answer status %h data %h", reset_edge, read_status, read_data));
  endtask

  // STALE SAMPLES
  // Stops clk_a after the given clk_dsp edge, counted from the one that
  // first samples the request. Reports whether only the first synchronizer
  // stage then holds the request, with the given address and tag.
  task automatic stop_after_sample(input int stop_edge, input logic [15:0] addr, input logic tag, output bit first_only);
    @(posedge u_set.u_req_sync.first);
    repeat (stop_edge - 1) @(posedge clk_dsp);
    #(SETTLE) clk_a_run = 1'b0;
    first_only = u_set.u_req_sync.first[0] && !u_set.req_seen
                 && u_set.u_words_sync.first[48:33] == addr && u_set.u_words_sync.first[0] == tag;
  endtask

  // Starts a read of CONTROL and restarts clk_a the given number of clk_ring
  // cycles after its request rises. Returns the request's tag.
  task automatic read_control_resuming(input int restart_cycles, output logic tag,
                                       output logic [31:0] rdata, output logic [7:0] status);
    fork
      access(1'b0, A_CONTROL, 32'h0, rdata, status);
      begin
        @(posedge xreq);
        tag = xreq_tag;
        repeat (restart_cycles) #40;
        #(SETTLE) clk_a_run = 1'b1;
      end
    join
  endtask

  // After a read of CONTROL with tag 1, a read of FRAME is sampled once
  // before clk_a stops, and rst_ring_n cuts it the given number of ns after
  // its request rose. Before c + 6 that leaves the node with no record of an
  // unanswered request, so a read of CONTROL fails and the next one takes
  // the stale tag again. clk_a restarts under that read.
  task automatic ring_reset_after_sample(input int stop_edge, input int reset_ns, input int restart_cycles,
                                         output bit window);
    logic [7:0] result[9];
    bit forwarded;
    bit first_only;
    bit no_record;
    logic stale_tag;
    logic retry_tag;
    logic [31:0] rdata;
    logic [7:0] status;
    bit stopped_first;
    string run;

    run = $sformatf("ring reset after one sample, stop at edge %0d, rst_ring_n at %0d ns, restart after %0d cycles",
                    stop_edge, reset_ns, restart_cycles);
    expect_write(A_CONTROL, 32'h1, DONE);
    next_tag(1'b1);
    expect_read(A_CONTROL, 32'h1, DONE);

    fork
      frame(8'h00, 8'h00, A_FRAME, 32'h0, 8'h00, result, forwarded);
      begin
        @(posedge xreq);
        stale_tag = xreq_tag;
        fork
          stop_after_sample(stop_edge, A_FRAME, 1'b0, first_only);
          begin
            repeat (reset_ns - 1) #1;
            #(SETTLE) rst_ring_n = 1'b0;
            stopped_first = !clk_a_run;
            #200 rst_ring_n = 1'b1;
          end
        join
      end
    join
    no_record = !u_ring.unanswered;
    check(!forwarded && !xreq, $sformatf("FRAME read cut by the ring reset is dropped, %s", run));

    access(1'b0, A_CONTROL, 32'h0, rdata, status);
    check(status == FAILED && rdata == 32'h0, $sformatf("read with clk_a stopped status %h data %h, %s", status, rdata, run));

    read_control_resuming(restart_cycles, retry_tag, rdata, status);
    check(status == DONE && rdata == 32'h1 || status == FAILED && rdata == 32'h0,
          $sformatf("CONTROL read on the restart status %h data %h, %s", status, rdata, run));
    window = first_only && stopped_first && no_record && retry_tag == stale_tag;

    idle(4);
    check(!xreq && !xack, $sformatf("handshake idle, %s", run));
    expect_read(A_CONTROL, 32'h1, DONE);
  endtask

  // After a read of CONTROL with tag 1, clk_a stops. A read of CONTROL is
  // never sampled, and a read of FRAME is sampled once before clk_a stops
  // again. Both fail, and the next read of CONTROL takes the FRAME read's tag.
  // clk_a restarts under that read.
  task automatic two_stops(input int stop_edge, input int restart_cycles, output bit window);
    bit never_sampled;
    bit first_only;
    logic stale_tag;
    logic retry_tag;
    logic [31:0] rdata;
    logic [7:0] status;
    string run;

    run = $sformatf("two clock stops, stop at edge %0d, restart after %0d cycles", stop_edge, restart_cycles);
    expect_write(A_CONTROL, 32'h1, DONE);
    next_tag(1'b1);
    expect_read(A_CONTROL, 32'h1, DONE);
    clk_a_run = 1'b0;

    access(1'b0, A_CONTROL, 32'h0, rdata, status);
    never_sampled = !u_set.u_req_sync.first[0] && !u_set.req_seen;
    check(status == FAILED && rdata == 32'h0, $sformatf("read never sampled status %h data %h, %s", status, rdata, run));

    fork
      access(1'b0, A_FRAME, 32'h0, rdata, status);
      begin
        @(posedge xreq);
        stale_tag = xreq_tag;
        #(SETTLE) clk_a_run = 1'b1;
        stop_after_sample(stop_edge, A_FRAME, 1'b1, first_only);
      end
    join
    check(status == FAILED && rdata == 32'h0, $sformatf("FRAME read sampled before the stop status %h data %h, %s", status, rdata, run));

    read_control_resuming(restart_cycles, retry_tag, rdata, status);
    check(status == DONE && rdata == 32'h1 || status == FAILED && rdata == 32'h0,
          $sformatf("CONTROL read on the restart status %h data %h, %s", status, rdata, run));
    window = never_sampled && first_only && retry_tag == stale_tag;

    idle(4);
    check(!xreq && !xack, $sformatf("handshake idle, %s", run));
    expect_read(A_CONTROL, 32'h1, DONE);
  endtask

  // After a read of CONTROL with tag 1, a read of FRAME is sampled once
  // before clk_a stops and fails. clk_a restarts under a read of CONTROL,
  // and rst_n is asserted for 200 ns the given number of ns after the node's
  // acknowledge synchronizer rises. rst_n clears the request tag to the
  // stale one, so any answer still up must not be taken.
  task automatic reset_under_stale_answer(input int stop_edge, input int reset_ns, output bit window);
    bit first_only;
    bit answer_up;
    logic stale_tag;
    logic retry_tag;
    logic [31:0] rdata;
    logic [7:0] status;
    int rise_edge;
    string run;

    run = $sformatf("block reset under a stale answer, stop at edge %0d, rst_n %0d ns after the acknowledge",
                    stop_edge, reset_ns);
    expect_write(A_CONTROL, 32'h1, DONE);
    next_tag(1'b1);
    expect_read(A_CONTROL, 32'h1, DONE);

    fork
      access(1'b0, A_FRAME, 32'h0, rdata, status);
      begin
        @(posedge xreq);
        stale_tag = xreq_tag;
        stop_after_sample(stop_edge, A_FRAME, 1'b0, first_only);
      end
    join
    check(status == FAILED && rdata == 32'h0, $sformatf("FRAME read sampled before the stop status %h data %h, %s", status, rdata, run));

    answer_up = 1'b0;
    fork
      access(1'b0, A_CONTROL, 32'h0, rdata, status);
      begin
        @(posedge xreq);
        rise_edge = ring_edge;
        retry_tag = xreq_tag;
        #(SETTLE) clk_a_run = 1'b1;
        wait (u_ring.ack_sync || ring_edge > rise_edge + 8);
        repeat (reset_ns - 1) #1;
        #(SETTLE);
        answer_up = xreq && u_ring.ack_sync;
        rst_n = 1'b0;
        #200 rst_n = 1'b1;
      end
    join
    check(status == DONE && rdata == 32'h1 || status == FAILED && rdata == 32'h0,
          $sformatf("CONTROL read under rst_n status %h data %h, %s", status, rdata, run));
    window = first_only && answer_up && retry_tag != stale_tag;

    idle(4);
    check(!xreq && !xack, $sformatf("handshake idle, %s", run));
    expect_read(A_CONTROL, 32'h0, DONE);
  endtask

  // CLOCK_SELECT WRITE UNDER RST_N
  bit dsp_on_b = 1'b0;                 // clk_dsp has risen on clk_b since this was cleared
  int select_landed = 0;
  int select_cleared = 0;
  int select_failed = 0;

  always @(posedge clk_dsp) if (u_clkmux_func.leg1_enable) dsp_on_b = 1'b1;

  // First clk_ring edge at or after a time given in ns from edge c, counted from c.
  function automatic int edge_after(input int ns);
    return ns > 0 ? (ns + 39) / 40 : -(-ns / 40);
  endfunction

  // Writes CLOCK_SELECT = 1 with clk_a selected and asserts rst_n for 160 ns
  // at the given offset from edge c, which may lie before the frame. The node
  // sees rst_n asserted from the third clk_ring edge after the assertion to the
  // fourth after the release. The write is decided at c + 11, lands at c + 14,
  // and fails when the node sees rst_n at any edge from c + 11 to c + 18.
  task automatic select_under_reset(input int offset_ns);
    localparam int LEAD = 6;             // clk_ring edges from the start to edge c
    logic [7:0] result[9];
    bit forwarded;
    bit on_b_at_reset;
    int asserted_edge;
    int seen_from;
    int seen_to;
    bit failed;
    bit kept;
    logic [31:0] rdata;
    logic [7:0] status;
    string run;

    asserted_edge = edge_after(offset_ns);
    seen_from = asserted_edge + 2;
    seen_to = edge_after(offset_ns + 160) + 3;
    failed = seen_from <= 18 && seen_to >= 11;
    kept = seen_to < 11;
    run = $sformatf("CLOCK_SELECT write with rst_n asserted %0d ns from edge c", offset_ns);

    check(!clock_select && u_clkmux_func.leg0_enable && !u_clkmux_func.leg1_enable, {"clk_a selected before the ", run});
    @(posedge clk_ring);
    dsp_on_b = 1'b0;
    fork
      begin
        repeat (LEAD - 1) @(posedge clk_ring);
        frame(8'h00, 8'h01, A_CLOCK_SELECT, 32'h1, 8'h00, result, forwarded);
      end
      begin
        repeat (40 * LEAD + offset_ns) #1;
        #0.001;                          // off every clock edge
        on_b_at_reset = u_clkmux_func.leg1_enable;
        rst_n = 1'b0;
        #160;
        rst_n = 1'b1;
      end
    join
    idle(6);

    // status byte and clock while the write was in flight
    check(forwarded, {"frame forwarded, ", run});
    check(result[8] == (failed ? FAILED : DONE),
          $sformatf("status %h, expected %h, %s", result[8], failed ? FAILED : DONE, run));
    if (failed && asserted_edge <= 14) check(!dsp_on_b, {"clk_dsp never on clk_b, ", run});
    if (!failed && !kept) check(on_b_at_reset, {"clk_dsp on clk_b when rst_n clears the write, ", run});

    // effect after the reset
    access(1'b0, A_CLOCK_SELECT, 32'h0, rdata, status);
    check(status == DONE && rdata == {31'h0, kept},
          $sformatf("CLOCK_SELECT reads %h status %h after the reset, expected %h, %s", rdata, status, kept, run));
    check(u_clkmux_func.leg1_enable == kept && u_clkmux_func.leg0_enable == !kept,
          $sformatf("clk_dsp on clk_%s after the reset, %s", kept ? "b" : "a", run));
    if (rdata[0]) select_landed++;
    else if (result[8] == DONE) select_cleared++;
    else select_failed++;

    if (clock_select) expect_write(A_CLOCK_SELECT, 32'h0, DONE);
    idle(2);
  endtask

  // WATCHDOG
  initial begin
    #20_000_000;
    $fatal(1, "ring_tb timed out");
  end

  initial begin
    #200;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    idle(5);

    // local registers
    expect_read(A_ID, ID_VALUE, DONE);
    expect_read(A_RING_STATUS, 32'h0, DONE);
    expect_read(A_CLOCK_SELECT, 32'h0, DONE);
    expect_write(A_ID, 32'h1234_5678, UNKNOWN);
    expect_read(A_ID, ID_VALUE, DONE);
    expect_write(A_RING_STATUS, 32'h0000_FF00, UNKNOWN);
    expect_read(16'h0003, 32'h0, UNKNOWN);
    expect_write(16'h00FF, 32'h1, UNKNOWN);

    // forwarding
    frame(8'h03, 8'hA4, 16'h0100, 32'h1122_3344, 8'hF8, result, forwarded);
    check(forwarded, "hop 3 forwarded");
    check(result[0] == 8'h02, "hop 3 leaves as 2");
    check(result[1] == 8'hA4 && {result[2], result[3]} == 16'h0100, "header passes");
    check({result[4], result[5], result[6], result[7]} == 32'h1122_3344, "data passes");
    check(result[8] == 8'hF8, "status passes");
    frame(8'h01, 8'hA5, A_CLOCK_SELECT, 32'h1, 8'h00, result, forwarded);
    check(result[8] == 8'h00, "hop 1 write not executed");
    expect_read(A_CLOCK_SELECT, 32'h0, DONE);
    frame(8'h00, 8'hFE, A_ID, 32'h0, 8'hF8, result, forwarded);
    check(result[8] == 8'hF9, "status bits 7 to 3 pass on an executed frame");

    // data path registers
    expect_write(A_CONTROL, 32'hFFFF_FFFF, DONE);
    check(est_enable == 1'b1, "CONTROL bit 0 drives est_enable");
    expect_read(A_CONTROL, 32'h1, DONE);
    expect_read(A_EST_STATUS, {update_count, 8'h42, 8'h05}, DONE);
    expect_read(A_TAP_BASE + 16'd14, 32'hA000_0032, DONE);
    expect_read(A_TAP_BASE + 16'd3, 32'h0, UNKNOWN);
    expect_read(A_TAP_BASE + 16'd20, 32'h0, UNKNOWN);
    expect_write(A_FRAME, 32'h0, UNKNOWN);
    expect_write(A_TAP_BASE, 32'h0, UNKNOWN);
    expect_read(16'h0107, 32'h0, UNKNOWN);
    expect_read(A_PICKUP_BASE + 16'h1B, 32'h0, UNKNOWN);

    // committed setting through the ring
    expect_write(A_PICKUP_BASE + 16'h10, 32'hFFFF_FF23, DONE);
    expect_read(A_PICKUP_BASE + 16'h10, 32'h0, DONE);
    expect_write(A_MON_OFFSET, 32'h0000_0107, DONE);
    expect_write(A_COMMIT, 32'h1, DONE);
    access(1'b0, A_PICKUP_BASE + 16'h10, 32'h0, rdata, status);
    access(1'b0, A_COMMIT, 32'h0, commit_word, status);
    check(commit_word[0] == 1'b0 || rdata == 32'h0, "committed setting reads its old value until the set is active");
    wait_commit_done();
    expect_read(A_PICKUP_BASE + 16'h10, 32'h23, DONE);
    expect_read(A_MON_OFFSET, 32'h07, DONE);
    check(delay_diff[1] == 8'h23 && mon_offset == 8'h07, "set reaches the data path");
    check(abandons == 1, "delay change abandons the kind once");

    // data path held in reset
    rst_n = 1'b0;
    idle(2);
    expect_read(A_RING_STATUS, 32'h1, DONE);
    expect_read(A_CONTROL, 32'h0, FAILED);
    expect_write(A_CONTROL, 32'h1, FAILED);
    expect_write(A_CLOCK_SELECT, 32'h1, FAILED);
    expect_read(A_CLOCK_SELECT, 32'h0, DONE);
    check(xreq == 1'b0, "no request while the data path is in reset");

    // first access after the data path reset, at every release offset
    for (int offset = 0; offset < 8; offset++) begin
      rst_n = 1'b0;
      idle(4);
      fork
        begin
          idle(offset);
          rst_n = 1'b1;
        end
        access(1'b1, A_CONTROL, 32'h1, rdata, status);
      join
      check(status == DONE || status == FAILED, $sformatf("write at release offset %0d status %h", offset, status));
      expect_read(A_CONTROL, {31'h0, status == DONE}, DONE);
    end
    expect_read(A_PICKUP_BASE + 16'h10, 32'h0, DONE);

    // clock stopped
    expect_write(A_CONTROL, 32'h1, DONE);
    clk_a_run = 1'b0;
    expect_read(A_CONTROL, 32'h0, FAILED);
    expect_write(A_CONTROL, 32'h0, FAILED);
    check(xreq == 1'b0, "request withdrawn after the deadline");
    clk_a_run = 1'b1;
    expect_read(A_CONTROL, 32'h1, DONE);

    // clock stopped with the request already in the synchronizer
    fork
      access(1'b1, A_CONTROL, 32'h0, rdata, status);
      begin
        @(posedge xreq);
        #10;
        clk_a_run = 1'b0;
      end
    join
    check(status == FAILED, "write with the clock stopped fails");
    idle(3);
    clk_a_run = 1'b1;
    idle(3);
    access(1'b0, A_CONTROL, 32'h0, rdata, status);
    check(status == DONE, "read after the clock resumes");
    expect_read(A_CONTROL, rdata, DONE);
    expect_write(A_CONTROL, 32'h1, DONE);
    expect_read(A_CONTROL, 32'h1, DONE);

    // clock stopped between capture and answer, resumed during the next request
    for (int round = 0; round < 2; round++) begin
      expect_write(A_CONTROL, 32'h1, DONE);
      next_tag(1'(round));
      fork
        access(1'b1, A_CONTROL, 32'h0, rdata, status);
        stop_after_capture();
      join
      check(status == FAILED && est_enable, "write held between capture and answer fails");
      stale_tag = u_set.access_tag;
      check(stale_tag == 1'(round), $sformatf("stale tag %0d", round));
      read_tap_resuming(rdata, status);
      check(status == DONE && rdata == 32'hA000_0032,
            $sformatf("read after a stale access with tag %0d returns its own register, status %h data %h", round, status, rdata));
      check(!est_enable, "withdrawn write takes effect once the clock resumes");
      idle(4);
      check(!xreq && !xack, "handshake idle after the stale acknowledge");
      expect_read(A_CONTROL, 32'h0, DONE);
      expect_read(A_TAP_BASE + 16'd14, 32'hA000_0032, DONE);
    end

    // clock stopped across two requests, resumed during the third
    for (int round = 0; round < 2; round++) begin
      expect_write(A_CONTROL, 32'h1, DONE);
      next_tag(1'(round));
      fork
        access(1'b1, A_CONTROL, 32'h0, rdata, status);
        stop_after_capture();
      join
      stale_tag = u_set.access_tag;
      check(status == FAILED && stale_tag == 1'(round), "write held between capture and answer fails");
      access(1'b0, A_CONTROL, 32'h0, rdata, status);
      check(status == FAILED && xreq_tag != stale_tag, "second request with the clock stopped fails");
      read_tap_resuming(rdata, status);
      check(status == DONE && rdata == 32'hA000_0032,
            $sformatf("third request is answered for itself after a stale access with tag %0d, status %h data %h", round, status, rdata));
      idle(4);
      check(!xreq && !xack && !est_enable, "handshake idle, withdrawn write done");
      expect_read(A_TAP_BASE + 16'd14, 32'hA000_0032, DONE);
      expect_read(A_CONTROL, 32'h0, DONE);
    end

    // clock resumed between requests: the withdrawn write lands unanswered
    expect_write(A_CONTROL, 32'h1, DONE);
    fork
      access(1'b1, A_CONTROL, 32'h0, rdata, status);
      stop_after_capture();
    join
    check(status == FAILED, "write held between capture and answer fails");
    clk_a_run = 1'b1;
    idle(2);
    check(!est_enable && !xack, "withdrawn write done without a lasting acknowledge");
    expect_read(A_TAP_BASE + 16'd14, 32'hA000_0032, DONE);
    expect_write(A_CONTROL, 32'h1, DONE);

    // clock switch
    abandons = 0;
    expect_write(A_CLOCK_SELECT, 32'h1, DONE);
    expect_read(A_CLOCK_SELECT, 32'h1, DONE);
    expect_read(A_CONTROL, 32'h1, DONE);
    check(u_clkmux_func.leg1_enable && !u_clkmux_func.leg0_enable, "clk_dsp runs on clk_b");
    check(abandons == 1, "clock switch abandons the kind");
    expect_write(A_CLOCK_SELECT, 32'h0, DONE);
    expect_read(A_CONTROL, 32'h1, DONE);

    // ring reset alone in mid-frame
    bytes = new[9];
    bytes = '{8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    seen.delete();
    fork
      drive_run(bytes, first);
      begin
        idle(4);
        rst_ring_n = 1'b0;
        idle(6);
        rst_ring_n = 1'b1;
      end
    join
    idle(20);
    check(seen.size() == 0, "frame cut by the ring reset is dropped");
    check(est_enable == 1'b1 && clock_select == 1'b0, "ring reset keeps settings");

    // byte 0 at the second edge after release is too early, at the third it is taken
    for (int release_edge = 2; release_edge <= 3; release_edge++) begin
      rst_ring_n = 1'b0;
      idle(4);
      @(posedge clk_ring);
      #5 rst_ring_n = 1'b1;
      repeat (release_edge - 1) @(posedge clk_ring);
      frame(8'h00, 8'h00, A_CONTROL, 32'h0, 8'h00, result, forwarded);
      if (release_edge == 2) begin
        check(!forwarded, "frame at the second edge after the ring reset dropped");
        expect_read(A_RING_STATUS, 32'h0000_0100, DONE);
      end else begin
        check(forwarded, "frame at the third edge after the ring reset taken");
        check({result[4], result[5], result[6], result[7]} == 32'h1 && result[8] == DONE,
              "first read after the ring reset");
        expect_read(A_RING_STATUS, 32'h0, DONE);
      end
    end

    // ring reset with a read in flight, then an access at once
    bytes = new[9];
    bytes = '{8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    seen.delete();
    fork
      drive_run(bytes, first);
      begin
        @(posedge xreq);
        #1 rst_ring_n = 1'b0;
        idle(4);
        rst_ring_n = 1'b1;
      end
    join
    check(seen.size() == 0 && xreq == 1'b0, "read cut by the ring reset is dropped");
    repeat (2) @(posedge clk_ring);
    frame(8'h00, 8'h00, A_CONTROL, 32'h0, 8'h00, result, forwarded);
    check(forwarded && {result[4], result[5], result[6], result[7]} == 32'h1 && result[8] == DONE,
          "read right after the ring reset");
    expect_write(A_PICKUP_BASE, 32'h11, DONE);
    expect_read(A_CONTROL, 32'h1, DONE);

    // ring reset alone with an access held between capture and answer
    bytes = new[9];
    bytes = '{8'h00, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int round = 0; round < 2; round++) begin
      next_tag(1'(round));
      seen.delete();
      fork
        drive_run(bytes, first);
        begin
          stop_after_capture();
          #1 rst_ring_n = 1'b0;
          idle(4);
          rst_ring_n = 1'b1;
        end
      join
      stale_tag = u_set.access_tag;
      check(seen.size() == 0 && !xreq && stale_tag == 1'(round), "write cut by the ring reset is dropped");
      check(est_enable, "held write not yet done");
      repeat (2) @(posedge clk_ring);
      read_tap_resuming(rdata, status);
      check(status == DONE && rdata == 32'hA000_0032,
            $sformatf("first request after the ring reset is answered for itself after a stale access with tag %0d, status %h", round, status));
      idle(4);
      check(!xreq && !xack && !est_enable, "handshake idle after the ring reset, withdrawn write done");
      expect_read(A_TAP_BASE + 16'd14, 32'hA000_0032, DONE);
      expect_write(A_CONTROL, 32'h1, DONE);
    end

    // block reset alone, and both resets together, with an access held between capture and answer
    for (int both = 0; both < 2; both++) begin
      expect_write(A_PICKUP_BASE + 16'h10, 32'h44, DONE);
      fork
        access(1'b1, A_COMMIT, 32'h1, rdata, status);
        stop_after_capture();
      join
      check(status == FAILED, "commit held between capture and answer fails");
      rst_n = 1'b0;
      if (both == 1) rst_ring_n = 1'b0;
      #1 check(!u_set.decoding && !u_set.executing && !xack, "block reset clears the held access");
      clk_a_run = 1'b1;
      idle(4);
      @(posedge clk_ring);
      #5 rst_n = 1'b1;
      rst_ring_n = 1'b1;
      check(!u_ring.req_tag && !u_ring.unanswered, "block reset clears the tag state");
      repeat (2) @(posedge clk_ring);
      frame(8'h00, 8'h00, A_TAP_BASE + 16'd14, 32'h0, 8'h00, result, forwarded);
      check(forwarded && {result[4], result[5], result[6], result[7]} == 32'hA000_0032 && result[8] == DONE,
            $sformatf("first read after the reset, ring reset too %0d", both));
      idle(4);
      check(!xreq && !xack, "handshake idle after the reset");
      expect_read(A_COMMIT, 32'h0, DONE);
      expect_read(A_PICKUP_BASE + 16'h10, 32'h0, DONE);
    end
    expect_write(A_CONTROL, 32'h1, DONE);

    // dropped frames
    bytes = new[5];
    bytes = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    seen.delete();
    drive_run(bytes, first);
    idle(25);
    check(seen.size() == 0, "short run dropped");
    bytes = new[10];
    bytes = '{8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    drive_run(bytes, first);
    idle(25);
    check(seen.size() == 0, "long run dropped");
    expect_read(A_CLOCK_SELECT, 32'h0, DONE);
    expect_read(A_RING_STATUS, 32'h0000_0200, DONE);

    // frame spacing, 19 cycles dropped and 20 accepted
    bytes = new[9];
    bytes = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    seen.delete();
    drive_run(bytes, first);
    idle(9);
    drive_run(bytes, first);
    idle(25);
    check(seen.size() == 9, "frame 19 cycles after the previous one dropped");
    seen.delete();
    drive_run(bytes, first);
    idle(10);
    drive_run(bytes, first);
    idle(25);
    check(seen.size() == 18, "frame 20 cycles after the previous one accepted");
    expect_read(A_RING_STATUS, 32'h0000_0300, DONE);

    // saturating drop count
    bytes = new[2];
    bytes = '{8'h00, 8'h00};
    for (int i = 0; i < 260; i++) begin
      drive_run(bytes, first);
      idle(1);
    end
    idle(25);
    expect_read(A_RING_STATUS, 32'h0000_FF00, DONE);

    // clock stopped under a read, a write withdrawn while it stays stopped, restart around the next transfer
    expect_write(A_BAND_GAIN, 32'h0000_0123, DONE);
    expect_write(A_BAND_GAIN + 16'd1, 32'h0000_0234, DONE);
    expect_write(A_COMMIT, 32'h1, DONE);
    wait_commit_done();
    gain_held = '{32'h0000_0123, 32'h0000_0234};
    expect_read(A_BAND_GAIN, 32'h0000_0123, DONE);
    expect_read(A_BAND_GAIN + 16'd1, 32'h0000_0234, DONE);
    for (int third = 0; third < 2; third++) begin
      for (int stop_edge = 1; stop_edge <= ANSWER_EDGE; stop_edge++) begin
        for (int restart_edge = 42; restart_edge <= 53; restart_edge++) begin
          stopped_answer(stop_edge, restart_edge, third == 0, 32'hFFFF_F800 | 32'(stop_edge * 16 + restart_edge - 42),
                         32'hFFFF_FC00 | 32'(third * 128 + stop_edge * 16 + restart_edge - 42));
        end
      end
    end

    // ring reset in each cycle of a write, with skewed crossing wires
    check(request_late == request_near && answer_late == answer_near, "crossing wires settled");
    skew = 1'b1;
    check($countones(u_set.marks) == 0 && !u_set.commit_open, "no write pending before the ring reset sweep");
    null_held = u_set.pending.band_null[2];
    landed = 0;
    dropped_writes = 0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      for (int phase = 0; phase < 4; phase++) begin
        reset_during_write(40 * cycle + 10 * phase + 5, 1'b0, 32'h5A00_0000 | 32'(cycle * 4 + phase) << 8 | 32'hC3);
      end
    end
    for (int lead = 1; lead <= 8; lead++) begin
      reset_during_write(lead, 1'b1, 32'hA500_003C | 32'(lead) << 8);
    end
    $display("ring_tb ring reset sweep: %0d writes landed, %0d dropped", landed, dropped_writes);
    check(landed > 0 && dropped_writes > 0, "ring reset sweep ends writes both ways");
    expect_write(A_COMMIT, 32'h1, DONE);
    wait_commit_done();
    expect_read(NULL_2, null_held, DONE);

    // block reset in each cycle of a read's answer
    answer_edges = 0;
    hit = 1'b1;
    while (hit) begin
      reset_during_answer(answer_edges, hit);
      if (hit) answer_edges++;
    end
    $display("ring_tb block reset swept over %0d clk_dsp edges of a read's answer", answer_edges);
    check(answer_edges >= 8, "block reset sweep covers the answer");
    check(request_late == request_near && answer_late == answer_near, "crossing wires settled");
    skew = 1'b0;
    expect_read(A_TAP_BASE + 16'd14, 32'hA000_0032, DONE);

    // ring reset after one sample of a read, clock stopped
    // A stop after the first edge with rst_ring_n before c + 6 must leave
    // the stale read in the first stage alone and its tag taken again. The
    // other runs are checked for their result only.
    windows = 0;
    for (int stop_edge = 1; stop_edge <= 2; stop_edge++) begin
      for (int reset_ns = 20; reset_ns <= 50; reset_ns += 15) begin
        for (int restart_cycles = 0; restart_cycles <= 3; restart_cycles++) begin
          ring_reset_after_sample(stop_edge, reset_ns, restart_cycles, window);
          windows += int'(window);
          if (stop_edge == 1 && reset_ns < 40) begin
            check(window, $sformatf("ring reset after one sample reaches its window, stop at edge %0d, rst_ring_n at %0d ns, restart after %0d cycles",
                                    stop_edge, reset_ns, restart_cycles));
          end
        end
      end
    end
    $display("ring_tb ring reset after one sample: %0d of 24 runs in the window", windows);

    // two clock stops, the second after one sample of a read
    windows = 0;
    for (int stop_edge = 1; stop_edge <= 2; stop_edge++) begin
      for (int restart_cycles = 0; restart_cycles <= 3; restart_cycles++) begin
        two_stops(stop_edge, restart_cycles, window);
        windows += int'(window);
        if (stop_edge == 1) begin
          check(window, $sformatf("two clock stops reach their window, stop at edge %0d, restart after %0d cycles",
                                  stop_edge, restart_cycles));
        end
      end
    end
    $display("ring_tb two clock stops: %0d of 8 runs in the window", windows);

    // block reset while a stale answer can be up
    windows = 0;
    for (int stop_edge = 1; stop_edge <= 2; stop_edge++) begin
      for (int reset_ns = 5; reset_ns <= 45; reset_ns += 10) begin
        reset_under_stale_answer(stop_edge, reset_ns, window);
        windows += int'(window);
        if (stop_edge == 1 && reset_ns < 40) begin
          check(window, $sformatf("block reset under a stale answer reaches its window, stop at edge %0d, rst_n %0d ns after the acknowledge",
                                  stop_edge, reset_ns));
        end
      end
    end
    $display("ring_tb block reset under a stale answer: %0d of 10 runs in the window", windows);

    // CLOCK_SELECT write meeting a minimum rst_n, from 200 ns before edge c to past the status byte
    for (int offset_ns = -193; offset_ns <= 767; offset_ns += 10) select_under_reset(offset_ns);
    $display("ring_tb CLOCK_SELECT under rst_n: %0d landed, %0d done and cleared by rst_n, %0d failed",
             select_landed, select_cleared, select_failed);
    check(select_landed > 0 && select_cleared > 0 && select_failed > 0, "CLOCK_SELECT sweep reaches every outcome");

    $display("ring_tb longest round trip %0d clk_ring cycles on clk_a, %0d on clk_b", round_trip[0], round_trip[1]);
    check(round_trip[0] > 0 && round_trip[1] > 0, "accesses acknowledged in both clock settings");

    if (errors == 0) $display("ring_tb PASS");
    else $fatal(1, "ring_tb FAIL with %0d errors", errors);
    $finish;
  end


endmodule
