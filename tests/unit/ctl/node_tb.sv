// Testbench for the ring node's handshake deadlines, with the data path end played by the testbench.
`timescale 1ns / 1ps

module node_tb;
  import gesso_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dsp_rst_n = 1'b0;

  always #20.0 clk = ~clk;

  // NODE
  logic [7:0] in_data = 8'h00;
  logic in_valid = 1'b0;
  logic [7:0] out_data;
  logic out_valid;
  logic loc_we;
  logic [15:0] loc_addr;
  logic [31:0] loc_wdata;
  logic [31:0] loc_rdata;
  logic loc_hit;
  logic req;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic req_tag;
  logic ack = 1'b0;
  logic [31:0] ack_rdata = 32'h0;
  logic ack_unknown = 1'b0;
  logic ack_tag = 1'b0;

  ring_node u_ring (
    .clk (clk), .rst_n (rst_n), .dsp_rst_n (dsp_rst_n),
    .in_data (in_data), .in_valid (in_valid), .out_data (out_data), .out_valid (out_valid),
    .loc_we (loc_we), .loc_addr (loc_addr), .loc_wdata (loc_wdata),
    .loc_rdata (loc_rdata), .loc_hit (loc_hit),
    .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .req_tag (req_tag),
    .ack (ack), .ack_rdata (ack_rdata), .ack_unknown (ack_unknown), .ack_tag (ack_tag)
  );

  logic clock_select;

  ring_regs u_ring_regs (
    .clk (clk), .rst_n (dsp_rst_n), .node_rst_n (rst_n), .we (loc_we), .addr (loc_addr), .wdata (loc_wdata),
    .rdata (loc_rdata), .hit (loc_hit), .clock_select (clock_select)
  );

  // MONITOR
  typedef struct {
    logic [7:0] data;
    int launch;
  } out_byte_t;

  int ring_edge = 0;
  out_byte_t seen[$];
  int errors = 0;
  int requests = 0;
  int frame_edge = 0;

  always @(posedge clk) begin
    if (out_valid) seen.push_back('{out_data, ring_edge - 1});
    if (in_valid && !u_ring.in_valid_q) frame_edge <= ring_edge;
    ring_edge <= ring_edge + 1;
  end

  always @(posedge req) requests++;

  // The tag holds while the request is high, and each raised request's tag is
  // logged. The data path reset clears the tag one edge before the request
  // falls, which the data path end cannot see because it is in reset too.
  logic tag_last = 1'b0;
  logic req_last = 1'b0;
  logic raised_tags[$];

  always @(posedge clk) begin
    if (req && req_last && req_tag != tag_last && dsp_rst_n) begin
      $display("ERROR request tag changed while the request was high (at %0t)", $time);
      errors++;
    end
    if (req && !req_last) raised_tags.push_back(req_tag);
    tag_last <= req_tag;
    req_last <= req;
  end

  // The data path may take the request words from the edge that loads them,
  // one edge before the request rises, until two edges after the request
  // falls, so they must hold in between. A tag cleared by the data path reset
  // is left out, because the data path end is in reset as well.
  realtime edge_time[2] = '{0.0, 0.0};
  realtime word_changes[$];
  int word_windows = 0;

  always @(posedge clk) begin
    edge_time[1] = edge_time[0];
    edge_time[0] = $realtime;
  end

  always @(req_write or req_addr or req_wdata) word_changes.push_back($realtime);

  always @(req_tag) begin
    if (dsp_rst_n) word_changes.push_back($realtime);
  end

  initial begin
    realtime window_start;
    realtime window_end;
    forever begin
      @(posedge req);
      window_start = edge_time[1];
      @(negedge req);
      repeat (2) @(posedge clk);
      window_end = $realtime;
      #1;
      foreach (word_changes[i]) begin
        if (word_changes[i] > window_start && word_changes[i] <= window_end) begin
          $display("ERROR request words changed at %0t, between the edge before the request rose (%0t) and two edges after it fell (%0t)",
                   word_changes[i], window_start, window_end);
          errors++;
        end
      end
      word_changes.delete();
      word_windows++;
    end
  end

  // DATA PATH END
  // The acknowledge rises a set number of cycles after the edge that raised
  // the request, also when the node has withdrawn it by then, and falls a set
  // number of cycles after the request falls.
  int ack_after = 3;
  int ack_hold = 2;
  bit ack_enable = 1'b1;
  logic [31:0] register_value = 32'h0;
  logic [15:0] last_addr;
  logic [31:0] last_wdata;
  logic last_write;

  initial begin
    forever begin
      @(posedge req);
      if (ack_enable) begin
        repeat (ack_after) @(posedge clk);
        #5;
        last_addr = req_addr;
        last_write = req_write;
        last_wdata = req_wdata;
        ack_unknown = req_addr == 16'h01FF;
        ack_rdata = register_value;
        ack_tag = req_tag;
        if (req_write) register_value = req_wdata;
        ack = 1'b1;
        wait (!req);
        repeat (ack_hold) @(posedge clk);
        #5 ack = 1'b0;
      end
    end
  end

  // DRIVER
  task automatic drive_frame(input logic [7:0] bytes[9], output int first_edge);
    @(negedge clk);
    first_edge = ring_edge;
    foreach (bytes[i]) begin
      in_data = bytes[i];
      in_valid = 1'b1;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = 8'h00;
  endtask

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s (at %0t)", what, $time);
      errors++;
    end
  endfunction

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [7:0] status);
    logic [7:0] bytes[9];
    int first;
    bytes = '{8'h00, {7'h00, write}, addr[15:8], addr[7:0], wdata[31:24], wdata[23:16], wdata[15:8], wdata[7:0], 8'h00};
    seen.delete();
    drive_frame(bytes, first);
    while (ring_edge < first + 21) @(negedge clk);
    check(seen.size() == 9, "frame forwarded");
    rdata = 32'h0;
    status = 8'h00;
    if (seen.size() == 9) begin
      foreach (seen[i]) check(seen[i].launch == first + 10 + i, $sformatf("byte %0d timing", i));
      rdata = {seen[4].data, seen[5].data, seen[6].data, seen[7].data};
      status = seen[8].data;
    end
  endtask

  // Raises an acknowledge with the tag given on the next request, as an
  // access left over from before a clock stop would, and holds it until that
  // request falls.
  task automatic stale_ack(input logic tag, input int after);
    @(posedge req);
    repeat (after) @(posedge clk);
    #5;
    ack_tag = tag;
    ack_rdata = 32'h5A5A_0000;
    ack_unknown = 1'b0;
    ack = 1'b1;
    wait (!req);
    repeat (2) @(posedge clk);
    #5 ack = 1'b0;
  endtask

  logic [31:0] rdata;
  logic [7:0] status;
  logic first_tag;
  logic [7:0] frame_bytes[9];
  int first_edge;
  int first_windows;

  localparam int REQUEST_CYCLES = 9;   // request up from c+5 to c+13 for a read, c+9 to c+17 for a write

  // WATCHDOG
  initial begin
    #1_000_000;
    $fatal(1, "node_tb timed out");
  end

  initial begin
    #100;
    rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // request timing: a read rises a cycle after byte 3, a write a cycle after byte 7
    register_value = 32'h0BAD_CAFE;
    fork
      access(1'b0, 16'h0123, 32'h0, rdata, status);
      begin
        @(posedge req);
        #1 check(ring_edge - 1 == frame_edge + 5, "read request raised at c+5");
      end
    join
    check(status == 8'h01 && rdata == 32'h0BAD_CAFE, "read returns the acknowledged word");
    check(last_addr == 16'h0123 && !last_write, "read request fields");
    access(1'b1, 16'h0456, 32'h1357_9BDF, rdata, status);
    check(status == 8'h01 && last_addr == 16'h0456 && last_write && last_wdata == 32'h1357_9BDF, "write request fields");
    check(rdata == 32'h1357_9BDF, "write data passes");

    // read deadline: the synchronized acknowledge must be high by c+13
    for (int after = 5; after <= 8; after++) begin
      ack_after = after;
      register_value = 32'h1111_0000 + 32'(after);
      access(1'b0, 16'h0200, 32'hFFFF_FFFF, rdata, status);
      if (after <= 6) check(status == 8'h01 && rdata == register_value, $sformatf("read, ack %0d cycles after the request", after));
      else check(status == 8'h03 && rdata == 32'h0, $sformatf("read, ack %0d cycles after the request fails", after));
      check(!req, "request low after the deadline");
      repeat (3) @(negedge clk);
    end

    // write deadline at c+17
    for (int after = 5; after <= 8; after++) begin
      ack_after = after;
      access(1'b1, 16'h0200, 32'h2222_0000 + 32'(after), rdata, status);
      if (after <= 6) check(status == 8'h01, $sformatf("write, ack %0d cycles after the request", after));
      else check(status == 8'h03, $sformatf("write, ack %0d cycles after the request fails", after));
      repeat (3) @(negedge clk);
    end

    // unknown data path address
    ack_after = 3;
    register_value = 32'h5555_5555;
    access(1'b0, 16'h01FF, 32'h0, rdata, status);
    check(status == 8'h05 && rdata == 32'h0, "unknown address reads zero with bit 2");

    // a late acknowledge delays the next request, and the wait counts against its frame
    ack_after = 12;
    ack_hold = 20;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h03, "late acknowledge fails the read");
    ack_after = 3;
    ack_hold = 2;
    requests = 0;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h03 && requests == 0, "no request while the previous acknowledge is high");
    repeat (10) @(negedge clk);
    ack_after = 10;
    ack_hold = 8;
    access(1'b1, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h03, "late acknowledge fails the write");
    ack_after = 1;
    ack_hold = 2;
    requests = 0;
    register_value = 32'h7777_7777;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h01 && requests == 1 && rdata == 32'h7777_7777, "request waits for the acknowledge to fall");

    // data path in reset: no request, failed access, status bit 0 of RING_STATUS
    dsp_rst_n = 1'b0;
    requests = 0;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h03 && requests == 0, "read fails while the data path is in reset");
    access(1'b1, A_CLOCK_SELECT, 32'h1, rdata, status);
    check(status == 8'h03 && !clock_select, "local write fails while the data path is in reset");
    access(1'b0, A_RING_STATUS, 32'h0, rdata, status);
    check(status == 8'h01 && rdata == 32'h1, "RING_STATUS shows the data path reset");

    // reset entering while the request is up
    dsp_rst_n = 1'b1;
    ack_enable = 1'b0;
    fork
      access(1'b1, 16'h0200, 32'h0, rdata, status);
      begin
        @(posedge req);
        repeat (2) @(posedge clk);
        #3 dsp_rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1 check(req, "request kept while the reset passes the node's two flip-flops");
        @(posedge clk);
        #1 check(!req, "request withdrawn at the third edge of the data path reset");
      end
    join
    check(status == 8'h03, "write fails when the data path enters reset");
    dsp_rst_n = 1'b1;
    ack_enable = 1'b1;
    repeat (2) @(negedge clk);
    access(1'b1, A_CLOCK_SELECT, 32'h1, rdata, status);
    check(status == 8'h01 && clock_select, "local write after the data path reset");

    // reset entering between a local write and its status byte
    fork
      access(1'b1, A_CLOCK_SELECT, 32'h1, rdata, status);
      begin
        @(posedge u_ring.local_slot);
        @(posedge clk);
        #3 dsp_rst_n = 1'b0;
      end
    join
    check(status == 8'h03 && !clock_select, "local write fails when the data path reset comes before its status byte");
    dsp_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // answered requests alternate their tag
    raised_tags.delete();
    ack_after = 3;
    for (int i = 0; i < 4; i++) begin
      access(i[0], 16'h0200, 32'h0, rdata, status);
      check(status == 8'h01, "answered access");
    end
    check(raised_tags.size() == 4, "four requests raised");
    for (int i = 1; i < raised_tags.size(); i++) check(raised_tags[i] != raised_tags[i - 1], "tag alternates");

    // an acknowledge with the other tag is refused and waited out
    ack_enable = 1'b0;
    fork
      access(1'b0, 16'h0200, 32'h0, rdata, status);
      stale_ack(u_ring.req_tag, 2);
    join
    check(status == 8'h03 && rdata == 32'h0, "read refuses an acknowledge with the other tag");
    ack_enable = 1'b1;
    register_value = 32'h2468_ACE0;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h01 && rdata == 32'h2468_ACE0, "next read after the refused acknowledge");

    // after an unanswered request, later requests keep the other tag until an acknowledge is seen
    ack_enable = 1'b0;
    raised_tags.delete();
    access(1'b1, 16'h0200, 32'h1, rdata, status);
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    access(1'b1, 16'h0200, 32'h2, rdata, status);
    check(status == 8'h03 && raised_tags.size() == 3, "three unanswered requests");
    first_tag = raised_tags[0];
    check(raised_tags[1] != first_tag && raised_tags[2] != first_tag, "no request reuses the unanswered tag");
    fork
      access(1'b0, 16'h0200, 32'h0, rdata, status);
      stale_ack(first_tag, 2);
    join
    check(status == 8'h03 && rdata == 32'h0, "late answer to the first request is refused");
    ack_enable = 1'b1;
    register_value = 32'h1357_0000;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h01 && rdata == 32'h1357_0000 && raised_tags[$] == first_tag,
          "tags alternate again once an acknowledge was seen");

    // the ring reset keeps the tag state
    ack_enable = 1'b0;
    frame_bytes = '{8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h03, 8'h00};
    fork
      drive_frame(frame_bytes, first_edge);
      begin
        @(posedge req);
        first_tag = req_tag;
        repeat (2) @(posedge clk);
        #3 rst_n = 1'b0;
      end
    join
    repeat (4) @(negedge clk);
    check(!req && u_ring.unanswered && req_tag == first_tag, "ring reset keeps the tag state");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    fork
      access(1'b0, 16'h0200, 32'h0, rdata, status);
      stale_ack(first_tag, 2);
    join
    check(status == 8'h03 && rdata == 32'h0, "answer owed from before the ring reset is refused");
    ack_enable = 1'b1;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h01 && rdata == 32'h1357_0000, "read after the refused answer");

    // the data path reset clears the tag state
    ack_enable = 1'b0;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h03 && u_ring.unanswered, "unanswered read");
    @(negedge clk);
    dsp_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1 check(u_ring.unanswered, "tag state kept while the reset passes the node's two flip-flops");
    @(posedge clk);
    #1 check(!req_tag && !u_ring.unanswered, "data path reset clears the tag state at its third edge");
    repeat (4) @(negedge clk);
    dsp_rst_n = 1'b1;
    ack_enable = 1'b1;
    raised_tags.delete();
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h01 && raised_tags.size() == 1 && raised_tags[0] == 1'b1, "first request after the data path reset");

    // ring reset in each cycle of a read's and a write's request, with the words held
    ack_enable = 1'b0;
    first_windows = word_windows;
    for (int write = 0; write < 2; write++) begin
      for (int cycle = 0; cycle < REQUEST_CYCLES; cycle++) begin
        frame_bytes = '{8'h00, {7'h00, 1'(write)}, 8'h01, 8'hA5, 8'h5A, 8'hC3, 8'h3C, 8'h96, 8'h00};
        fork
          drive_frame(frame_bytes, first_edge);
          begin
            @(posedge req);
            repeat (cycle) @(posedge clk);
            #3 check(req, $sformatf("request up %0d cycles after it rose, write %0d", cycle, write));
            rst_n = 1'b0;
          end
        join
        repeat (4) @(negedge clk);
        check(!req && req_addr == 16'h01A5 && req_write == 1'(write),
              $sformatf("ring reset %0d cycles into the request keeps the words, write %0d", cycle, write));
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
      end
    end
    check(word_windows == first_windows + 2 * REQUEST_CYCLES, "every request of the ring reset sweep checked");
    ack_enable = 1'b1;
    register_value = 32'h0F0F_7777;
    access(1'b0, 16'h0200, 32'h0, rdata, status);
    check(status == 8'h01 && rdata == 32'h0F0F_7777, "read after the ring reset sweep");

    if (errors == 0) $display("node_tb PASS");
    else $fatal(1, "node_tb FAIL with %0d errors", errors);
    $finish;
  end

endmodule
