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
  logic waiting;                     // request due, previous acknowledge still high
  logic read_start;
  logic write_start;
  logic access_start;
  logic deadline;
  logic ack_seen;
  logic give_up;
  logic raise;
  logic unanswered;                  // a raised request has had no acknowledge yet
  logic unanswered_tag;

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign read_start = (count == READ_SLOT) & in_valid_q & execute & ~write_access & ~local_access;
  assign write_start = (count == WRITE_SLOT) & in_valid_q & execute & write_access & ~local_access;
  assign access_start = read_start | write_start;
  assign deadline = write_access ? (count == WRITE_DEADLINE) : (count == READ_DEADLINE);
  assign ack_seen = req & ack_sync & (ack_tag == req_tag);
  assign give_up = (access_start | waiting | req) & ~ack_seen & (~dsp_rst_n | deadline);
  assign raise = (access_start | waiting) & ~give_up & ~ack_sync;

  // REQUEST TAG
  // A withdrawn request can still be answered once clk_dsp resumes, however
  // many requests later. New requests therefore take the tag opposite to the
  // first unanswered one until some acknowledge is seen again. The tag state is
  // reset with the data path end, not by rst_ring_n, so an answer owed from
  // before a ring reset is refused as well.
  always_ff @(posedge clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      req_tag <= 1'b0;
      unanswered <= 1'b0;
      unanswered_tag <= 1'b0;
    end else begin
      if (access_start) req_tag <= unanswered ? ~unanswered_tag : ~req_tag;

      if (ack_sync) begin
        unanswered <= 1'b0;
      end else if (req && !unanswered) begin
        unanswered <= 1'b1;
        unanswered_tag <= req_tag;
      end
    end
  end

  // LOCAL ACCESS
  logic local_slot;
  logic status_access;
  logic [31:0] status_word;

  assign local_slot = execute & local_access & (count == LOCAL_SLOT);
  assign status_access = {frame[2], frame[3]} == A_RING_STATUS;
  assign status_word = {16'h0000, dropped, 7'h00, ~dsp_rst_n};

  assign loc_we = local_slot & write_access & ~status_access;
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
        // Local writes land in registers that rst_n clears, so they fail while it is asserted.
        unknown_next = ~loc_hit;
        failed_next = write_access & loc_hit & ~dsp_rst_n;
        if (!write_access && loc_hit) read_data_next = loc_rdata;
      end
    end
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
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 16'h0000;
      req_wdata <= 32'h0000_0000;
      failed <= 1'b0;
      unknown <= 1'b0;
      read_data <= 32'h0000_0000;
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end else begin
      // frame slot and spacing
      if (accept) count <= 5'd1;
      else if (count == SPACING_LAST) count <= 5'd0;
      else if (count != 5'd0) count <= count + 5'd1;

      if (accept) keep <= 1'b1;
      else if (short_run || long_run) keep <= 1'b0;

      if (accept) frame[0] <= in_data_q;
      for (int i = 1; i < 9; i++) begin
        if (count == 5'(i) && in_valid_q) frame[i] <= in_data_q;
      end

      if ((early || short_run || long_run) && dropped != 8'hFF) dropped <= dropped + 8'h01;

      // crossing
      waiting <= (access_start | waiting) & ~raise & ~give_up;
      req <= (req | raise) & ~ack_seen & ~give_up;

      if (access_start) req_write <= write_access;
      if (read_start) req_addr <= {frame[2], in_data_q};
      if (write_start) begin
        req_addr <= {frame[2], frame[3]};
        req_wdata <= {frame[4], frame[5], frame[6], in_data_q};
      end

      failed <= failed_next;
      unknown <= unknown_next;
      read_data <= read_data_next;

      // output
      out_valid <= out_valid_next;
      out_data <= out_valid_next ? out_byte : 8'h00;
    end
  end

endmodule
