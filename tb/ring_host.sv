`timescale 1ns/1ps
// Ring host that sends frames into the node and collects what it forwards.
module ring_host
  import gesso_tb_pkg::*;
(
  input  logic clk_ring,
  input  logic [7:0] out_data,
  input  logic out_valid,
  output logic [7:0] in_data,
  output logic in_valid
);

  localparam int SPACING = 20;
  localparam int FORWARD = 11;         // edges from byte 0 in to byte 0 sampled by the next node

  int cycle = 0;                      // clk_ring rising edges so far
  int last_start = -100;
  bit watch_unknown = 0;
  int late_frames = 0;                // reported once, counted after

  // RECEIVED RUNS OF VALID BYTES
  int run_start [$];
  int run_length [$];
  ring_bytes_t run_bytes [$];
  bit in_run = 0;
  int current_start = 0;
  int current_length = 0;
  ring_bytes_t current_bytes;

  initial begin
    in_data = 8'h00;
    in_valid = 1'b0;
  end

  always @(posedge clk_ring) cycle++;

  // Sampled on the falling edge, so each byte is stamped with the rising edge
  // at which the next node would take it.
  always @(negedge clk_ring) begin
    if (watch_unknown && $isunknown({out_valid, out_valid ? out_data : 8'h00}))
      fail("ring output is unknown");
    if (out_valid === 1'b1) begin
      if (!in_run) begin
        in_run = 1;
        current_start = cycle + 1;
        current_length = 0;
        current_bytes = '0;
      end
      if (current_length < RING_RUN) current_bytes[current_length*8 +: 8] = out_data;
      current_length++;
    end else if (in_run) begin
      in_run = 0;
      run_start.push_back(current_start);
      run_length.push_back(current_length);
      run_bytes.push_back(current_bytes);
    end
  end

  task automatic clear_received();
    run_start.delete();
    run_length.delete();
    run_bytes.delete();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_spacing();
    @(negedge clk_ring);
    while (cycle + 1 < last_start + SPACING) @(negedge clk_ring);
  endtask

  // Sends count bytes from the current falling edge on; returns the rising
  // edge that takes byte 0.
  task automatic send_bytes(input ring_bytes_t bytes, input int count, output int start);
    start = cycle + 1;
    for (int index = 0; index < count; index++) begin
      in_data = bytes[index*8 +: 8];
      in_valid = 1'b1;
      @(negedge clk_ring);
    end
    in_data = 8'h00;
    in_valid = 1'b0;
  endtask

  function automatic ring_bytes_t frame_bytes(logic [7:0] hop, logic [7:0] command,
                                                       logic [15:0] address, logic [31:0] data,
                                                       logic [7:0] status);
    ring_bytes_t bytes;
    bytes = '0;
    bytes[0 +: 8] = hop;
    bytes[8 +: 8] = command;
    bytes[16 +: 8] = address[15:8];
    bytes[24 +: 8] = address[7:0];
    bytes[32 +: 8] = data[31:24];
    bytes[40 +: 8] = data[23:16];
    bytes[48 +: 8] = data[15:8];
    bytes[56 +: 8] = data[7:0];
    bytes[64 +: 8] = status;
    return bytes;
  endfunction

  // Waits for the first run that starts at or after from_cycle, until limit.
  task automatic collect(input int from_cycle, input int limit, output bit found, output int start,
                         output int length, output ring_bytes_t bytes);
    found = 0;
    start = 0;
    length = 0;
    bytes = '0;
    while (!found && cycle <= limit) begin
      while (run_start.size() > 0 && !found) begin
        start = run_start.pop_front();
        length = run_length.pop_front();
        bytes = run_bytes.pop_front();
        if (start >= from_cycle) found = 1;
      end
      if (!found) @(negedge clk_ring);
    end
  endtask

  // One frame out and its forwarded copy back, with the node's timing checked.
  task automatic transact(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] data, input logic [7:0] status,
                          output ring_bytes_t answer, output bit received, output int start);
    int answer_start;
    int answer_length;
    bit found;
    wait_spacing();
    clear_received();
    send_bytes(frame_bytes(hop, command, address, data, status), 9, start);
    last_start = start;
    collect(start, start + FORWARD + 12, found, answer_start, answer_length, answer);
    received = found && answer_length == 9;
    if (!found) begin
      fail($sformatf("ring frame to 0x%04h sent at cycle %0d was not forwarded", address, start));
    end else begin
      if (answer_length != 9)
        fail($sformatf("ring frame to 0x%04h came back with %0d bytes", address, answer_length));
      if (answer_start != start + FORWARD) begin
        late_frames++;
        if (late_frames == 1)
          fail($sformatf("ring frame to 0x%04h taken at clk_ring edge c reached the next node at edge c + %0d, expected c + %0d",
                         address, answer_start - start, FORWARD));
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic [7:0] status);
    ring_bytes_t answer;
    bit received;
    int start;
    transact(8'h00, {7'h00, write}, address, data, 8'h00, answer, received, start);
    result = {answer[32 +: 8], answer[40 +: 8], answer[48 +: 8], answer[56 +: 8]};
    status = answer[64 +: 8];
    if (received) begin
      if (answer[0 +: 8] !== 8'hFF) fail($sformatf("hop count left as 0x%02h, expected 0xFF", answer[0 +: 8]));
      if (answer[8 +: 8] !== {7'h00, write}) fail("command byte changed on execution");
      if ({answer[16 +: 8], answer[24 +: 8]} !== address) fail("address changed on execution");
      if (!status[0]) fail($sformatf("frame to 0x%04h not marked executed", address));
      if (write && result !== data) fail($sformatf("write data to 0x%04h changed in the forwarded frame", address));
      if (!write && (status & (ST_FAILED | ST_UNKNOWN)) && result !== 32'h0)
        fail($sformatf("failed or unknown read of 0x%04h returned 0x%08h, expected zero", address, result));
    end else begin
      status = 8'hFF;
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] result, output logic [7:0] status);
    access(1'b0, address, 32'hA5A5_5A5A, result, status);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    logic [31:0] result;
    access(1'b1, address, data, result, status);
  endtask

endmodule
