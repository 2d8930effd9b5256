`timescale 1ns/1ps
package gesso_tb_pkg;

  // FAILURE COUNT
  int errors = 0;
  int reported = 0;

  function automatic void fail(string message);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  // ARITHMETIC OF THE SPECIFICATION
  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sign_extend(logic [31:0] value, int bits);
    logic [31:0] shifted;
    shifted = value << (32 - bits);
    return int'($signed(shifted)) >>> (32 - bits);
  endfunction

  // RING STATUS BITS
  localparam logic [7:0] ST_EXECUTED = 8'h01;
  localparam logic [7:0] ST_FAILED = 8'h02;
  localparam logic [7:0] ST_UNKNOWN = 8'h04;

  localparam int NEVER = 32'h3FFF_FFFF;

  // RING FRAMES, BYTE 0 IN BITS 7:0
  localparam int RING_RUN = 16;
  typedef logic [RING_RUN*8-1:0] ring_bytes_t;

  // PLATE PATTERNS
  typedef enum int {PLATES_IDLE, PLATES_ZERO, PLATES_RANDOM, PLATES_EXTREME, PLATES_TONES} plate_mode_t;

endpackage
