`timescale 1ns/1ps
// Digitizer model that launches plate samples on the selected source clock.
module plate_driver
  import gesso_pkg::*;
  import gesso_tb_pkg::*;
(
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic select_b,
  input  logic select_scan,              // launch on clk_scan alone, as in scan mode
  output logic [PICKUPS:0][9:0] a_i,      // index PICKUPS is the monitor
  output logic [PICKUPS:0][9:0] a_q,
  output logic [PICKUPS:0] a_valid,
  output logic [PICKUPS:0][9:0] b_i,
  output logic [PICKUPS:0][9:0] b_q,
  output logic [PICKUPS:0] b_valid
);

  plate_mode_t mode = PLATES_IDLE;
  bit both_clocks = 0;               // launch on the falling edges of both clocks
  int amplitude = 255;
  int gap_per_mille = 0;             // chance of one missing plate, per pickup and sample
  int tone_index = 0;
  bit tone_opposed = 0;              // plate b of pickup 0 and the monitor carries ~a

  // one-shot sample on pickup 0, plate a, for the impulse run
  bit impulse_armed = 0;
  logic [9:0] impulse_i = 0;
  logic [9:0] impulse_q = 0;
  int impulse_launches = 0;

  // one-shot missing plate a on pickup 0
  bit gap_armed = 0;
  int gap_launches = 0;

  // tone tables from the case file
  logic [9:0] tone_pickup_i [256];
  logic [9:0] tone_pickup_q [256];
  logic [9:0] tone_monitor_i [256];
  logic [9:0] tone_monitor_q [256];

  initial begin
    a_i = '0;
    a_q = '0;
    a_valid = '0;
    b_i = '0;
    b_q = '0;
    b_valid = '0;
  end

  function automatic logic [9:0] random_value();
    int value;
    value = $urandom_range(2 * amplitude) - amplitude;
    return value[9:0];
  endfunction

  function automatic logic [9:0] extreme_value();
    case ($urandom_range(3))
      0: return 10'h1FF;
      1: return 10'h200;
      default: return random_value();
    endcase
  endfunction

  task automatic launch();
    for (int plate = 0; plate <= PICKUPS; plate++) begin
      case (mode)
        PLATES_IDLE: begin
          a_i[plate] = '0; a_q[plate] = '0; b_i[plate] = '0; b_q[plate] = '0;
          a_valid[plate] = 1'b0; b_valid[plate] = 1'b0;
        end
        PLATES_ZERO, PLATES_TONES: begin
          a_i[plate] = '0; a_q[plate] = '0; b_i[plate] = '0; b_q[plate] = '0;
          a_valid[plate] = 1'b1; b_valid[plate] = 1'b1;
        end
        PLATES_RANDOM: begin
          a_i[plate] = random_value(); a_q[plate] = random_value();
          b_i[plate] = random_value(); b_q[plate] = random_value();
          a_valid[plate] = 1'b1; b_valid[plate] = 1'b1;
        end
        PLATES_EXTREME: begin
          a_i[plate] = extreme_value(); a_q[plate] = extreme_value();
          b_i[plate] = extreme_value(); b_q[plate] = extreme_value();
          a_valid[plate] = 1'b1; b_valid[plate] = 1'b1;
        end
        default: ;
      endcase
      if (mode != PLATES_IDLE && gap_per_mille > 0 && $urandom_range(999) < gap_per_mille) begin
        if ($urandom_range(1)) a_valid[plate] = 1'b0;
        else b_valid[plate] = 1'b0;
      end
    end

    if (mode == PLATES_TONES) begin
      a_i[0] = tone_pickup_i[tone_index];
      a_q[0] = tone_pickup_q[tone_index];
      a_i[PICKUPS] = tone_monitor_i[tone_index];
      a_q[PICKUPS] = tone_monitor_q[tone_index];
      if (tone_opposed) begin
        b_i[0] = ~a_i[0];
        b_q[0] = ~a_q[0];
        b_i[PICKUPS] = ~a_i[PICKUPS];
        b_q[PICKUPS] = ~a_q[PICKUPS];
      end
      tone_index = (tone_index + 1) % 256;
    end

    if (impulse_armed) begin
      impulse_armed = 0;
      impulse_launches++;
      a_i[0] = impulse_i;
      a_q[0] = impulse_q;
    end

    if (gap_armed) begin
      gap_armed = 0;
      gap_launches++;
      a_valid[0] = 1'b0;
    end
  endtask

  always @(negedge clk_a) if (!select_scan && (!select_b || both_clocks)) launch();
  always @(negedge clk_b) if (!select_scan && (select_b || both_clocks)) launch();
  always @(negedge clk_scan) if (select_scan) launch();

endmodule
