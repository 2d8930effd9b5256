// Register ring node with store and forward framing and the ring end of the data path crossing.
module ring_node
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic dsp_rst_n,            // rst_n synchronized to clk

  // RING PORTS
  input  logic [7:0] in_data,
  input  logic in_valid,
  output logic [7:0] out_data,
  output logic out_valid,

  // LOCAL REGISTERS
  output logic loc_we,
  output logic [15:0] loc_addr,
  output logic [31:0] loc_wdata,
  input  logic [31:0] loc_rdata,
  input  logic loc_hit,

  // DATA PATH CROSSING
  output logic req,
  output logic req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic req_tag,
  input  logic ack,                  // clk_dsp, synchronized here
  input  logic [31:0] ack_rdata,     // stable while ack is high
  input  logic ack_unknown,
  input  logic ack_tag
);

  // The frame counter holds k in the cycle after byte k was sampled, so the
  // output register loads byte j when the counter is 9 + j.
  localparam logic [4:0] READ_SLOT = 5'd3;
  localparam logic [4:0] WRITE_SLOT = 5'd7;
  localparam logic [4:0] LAST_BYTE = 5'd8;
  localparam logic [4:0] END_CHECK = 5'd9;
  localparam logic [4:0] LOCAL_SLOT = 5'd10;
  localparam logic [4:0] READ_DEADLINE = 5'd13;
  localparam logic [4:0] WRITE_DEADLINE = 5'd17;
  localparam logic [4:0] LAST_OUT = 5'd17;
  localparam logic [4:0] SPACING_LAST = 5'd19;

  // PORT REGISTERS
  logic [7:0] in_data_q;
  logic in_valid_q;
  logic valid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= 8'h00;
      in_valid_q <= 1'b0;
      valid_last <= 1'b0;
    end else begin
      in_data_q <= in_data;
      in_valid_q <= in_valid;
      valid_last <= in_valid_q;
    end
  end

  // FRAMING
  logic [4:0] count;                 // 0 when idle
  logic keep;                        // frame still to be forwarded
  logic [7:0] frame [9];
  logic [7:0] dropped;
  logic start;
  logic accept;
  logic early;
  logic short_run;
  logic long_run;

  // The reset value of the port register counts as ring_in_valid low, so a
  // frame can start in the first cycle after the node leaves reset.
  assign start = in_valid_q & ~valid_last;
  assign accept = start & (count == 5'd0);
  assign early = start & (count != 5'd0);
  assign short_run = keep & (count != 5'd0) & (count <= LAST_BYTE) & ~in_valid_q;
  assign long_run = keep & (count == END_CHECK) & in_valid_q;

  // FRAME FIELDS
  logic hop_zero;
  logic write_access;
  logic local_access;
  logic execute;

  assign hop_zero = frame[0] == 8'h00;
  assign write_access = frame[1][0];
  assign local_access = frame[2] == 8'h00;
  assign execute = keep & hop_zero;

  // HANDSHAKE
  logic ack_sync;
  logic waiting;                     // words loaded, request not yet raised
  logic read_start;
  logic write_start;
  logic access_start;
  logic deadline;
  logic ack_seen;
  logic give_up;
  logic raise;
  logic unanswered;                  // a raised request has had no acknowledge yet
  logic unanswered_tag;

  // The acknowledge's synchronizer has no reset, so the tag state below takes
  // it without a path from rst_ring_n.
  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  // DATA PATH RESET VIEW
  // dsp_rst_n falls at once when rst_n is asserted, so every decision takes
  // it through two flip-flops. They have no reset, to keep the tag state
  // below through rst_ring_n.
  logic [1:0] dsp_live_stages;
  logic dsp_live;

  always_ff @(posedge clk) dsp_live_stages <= {dsp_live_stages[0], dsp_rst_n};

  assign dsp_live = dsp_live_stages[1];

  assign read_start = (count == READ_SLOT) & in_valid_q & execute & ~write_access & ~local_access;
  assign write_start = (count == WRITE_SLOT) & in_valid_q & execute & write_access & ~local_access;
  assign access_start = read_start | write_start;
  assign deadline = write_access ? (count == WRITE_DEADLINE) : (count == READ_DEADLINE);
  assign ack_seen = req & ack_sync & dsp_live & (ack_tag == req_tag);
  assign give_up = (access_start | waiting | req) & ~ack_seen & (~dsp_live | deadline | short_run);
  assign raise = waiting & ~give_up & ~ack_sync;

  // REQUEST TAG
  // A withdrawn request can still be answered once clk_dsp resumes, however
  // many requests later. New requests therefore take the tag opposite to the
  // first unanswered one until some acknowledge is seen again. The tag state is
  // cleared while the data path is seen in reset, not by rst_ring_n, so an
  // answer owed from before a ring reset is refused as well. rst_ring_n clears
  // req at once, so the tag state reads it through two flip-flops without a
  // reset, and a request that a ring reset cuts at an edge is seen whole or
  // not at all. req_tag is one of the request's words (see below).
  logic [1:0] req_stages;
  logic req_seen;

  always_ff @(posedge clk) req_stages <= {req_stages[0], req};

  assign req_seen = req_stages[1];

  always_ff @(posedge clk) begin
    if (!dsp_live) begin
      req_tag <= 1'b0;
      unanswered <= 1'b0;
      unanswered_tag <= 1'b0;
    end else begin
      if (access_start) req_tag <= unanswered ? ~unanswered_tag : ~req_tag;

      if (ack_sync) begin
        unanswered <= 1'b0;
      end else if (req_seen && !unanswered) begin
        unanswered <= 1'b1;
        unanswered_tag <= req_tag;
      end
    end
  end

  // REQUEST WORDS
  // The data path samples these beside the request at every clk_dsp edge.
  // They are loaded a cycle before the request rises and kept until the next
  // request, so they have no reset: a ring reset must not change them while
  // the data path can still take the request. A load that rst_ring_n cuts can
  // take a mix of old and cleared frame bytes, but no request rises for it:
  // the reset clears waiting and req and holds them until the next frame,
  // whose request loads the words again.
  always_ff @(posedge clk) begin
    if (access_start) req_write <= write_access;
    if (read_start) begin
      req_addr <= {frame[2], in_data_q};
      req_wdata <= 32'h0000_0000;
    end
    if (write_start) begin
      req_addr <= {frame[2], frame[3]};
      req_wdata <= {frame[4], frame[5], frame[6], in_data_q};
    end
  end

  // LOCAL ACCESS
  logic local_slot;
  logic status_access;
  logic [31:0] status_word;

  assign local_slot = execute & local_access & (count == LOCAL_SLOT);
  assign status_access = {frame[2], frame[3]} == A_RING_STATUS;
  assign status_word = {16'h0000, dropped, 7'h00, ~dsp_live};

  // A local write lands only while the node sees the data path out of reset,
  // so that a write that the node reports failed for rst_n never lands.
  assign loc_we = local_slot & write_access & ~status_access & dsp_live;

  logic local_written;               // a local register took this frame's write
  assign loc_addr = {frame[2], frame[3]};
  assign loc_wdata = {frame[4], frame[5], frame[6], frame[7]};

  // RESULT
  logic failed;
  logic unknown;
  logic [31:0] read_data;
  logic failed_next;
  logic unknown_next;
  logic [31:0] read_data_next;

  always_comb begin
    failed_next = failed;
    unknown_next = unknown;
    read_data_next = read_data;

    if (accept) begin
      failed_next = 1'b0;
      unknown_next = 1'b0;
      read_data_next = 32'h0000_0000;
    end

    if (ack_seen) begin
      unknown_next = ack_unknown;
      if (!write_access && !ack_unknown) read_data_next = ack_rdata;
    end

    if (give_up) failed_next = 1'b1;

    if (local_slot) begin
      if (status_access) begin
        unknown_next = write_access;
        if (!write_access) read_data_next = status_word;
      end else begin
        unknown_next = ~loc_hit;
        failed_next = write_access & loc_hit & ~dsp_live;
        if (!write_access && loc_hit) read_data_next = loc_rdata;
      end
    end

    // Local writes land in registers that rst_n clears. The view of the reset
    // lags it by up to three cycles, so a write fails if the view shows the
    // reset at any edge up to its status byte.
    if (local_written && !dsp_live) failed_next = 1'b1;
  end

  // OUTPUT BYTE
  // The byte in flight takes the result decided in the same cycle, so an
  // acknowledge seen at the deadline still reaches its byte.
  logic out_valid_next;
  logic [7:0] out_byte;
  logic [7:0] status_bits;
  logic read_return;

  assign read_return = execute & ~write_access;
  assign status_bits = execute ? {5'b00000, unknown_next, failed_next, 1'b1} : 8'h00;

  always_comb begin
    if (count == END_CHECK) out_valid_next = keep & ~in_valid_q;
    else out_valid_next = keep & (count > END_CHECK) & (count <= LAST_OUT);

    case (count)
      5'd9: out_byte = frame[0] - 8'd1;
      5'd10: out_byte = frame[1];
      5'd11: out_byte = frame[2];
      5'd12: out_byte = frame[3];
      5'd13: out_byte = read_return ? read_data_next[31:24] : frame[4];
      5'd14: out_byte = read_return ? read_data_next[23:16] : frame[5];
      5'd15: out_byte = read_return ? read_data_next[15:8] : frame[6];
      5'd16: out_byte = read_return ? read_data_next[7:0] : frame[7];
      5'd17: out_byte = frame[8] | status_bits;
      default: out_byte = 8'h00;
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      keep <= 1'b0;
      for (int i = 0; i < 9; i++) frame[i] <= 8'h00;
      dropped <= 8'h00;
      waiting <= 1'b0;
      local_written <= 1'b0;
      req <= 1'b0;
      failed <= 1'b0;
      unknown <= 1'b0;
      read_data <= 32'h0000_0000;
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end else begin
      // frame slot and spacing
      // A run shorter than a frame is no frame, so the next run may start at once.
      // This matters after a ring reset, when the tail of a cut frame arrives.
      if (accept) count <= 5'd1;
      else if (short_run || count == SPACING_LAST) count <= 5'd0;
      else if (count != 5'd0) count <= count + 5'd1;

      if (accept) keep <= 1'b1;
      else if (short_run || long_run) keep <= 1'b0;

      if (accept) frame[0] <= in_data_q;
      for (int i = 1; i < 9; i++) begin
        if (count == 5'(i) && in_valid_q) frame[i] <= in_data_q;
      end

      if ((early || short_run || long_run) && dropped != 8'hFF) dropped <= dropped + 8'h01;

      if (local_slot) local_written <= loc_we & loc_hit;
      else if (count == LAST_OUT) local_written <= 1'b0;

      // crossing
      waiting <= (access_start | waiting) & ~raise & ~give_up;
      req <= (req | raise) & ~ack_seen & ~give_up;

      failed <= failed_next;
      unknown <= unknown_next;
      read_data <= read_data_next;

      // output
      out_valid <= out_valid_next;
      out_data <= out_valid_next ? out_byte : 8'h00;
    end
  end

endmodule
