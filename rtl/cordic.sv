// Iterative CORDIC for vectoring and rotation, one micro-rotation every two cycles.
module cordic #(
  parameter int W = 26
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic vectoring,              // 1 turns (x, y) onto the x axis, 0 rotates it by z
  input  logic signed [W-1:0] x_in,
  input  logic signed [W-1:0] y_in,
  input  logic [31:0] z_in,            // angle, one turn = 2^32
  output logic done,                   // one cycle, results then stay until the next start
  output logic signed [W-1:0] x_out,
  output logic signed [W-1:0] y_out,
  output logic [31:0] z_out
);

  // The updater's gain constants assume exactly this many micro-rotations.
  localparam int ITERATIONS = 20;

  // arctan(2^-i) in turns, one turn = 2^32
  function automatic logic [31:0] arctan(input logic [4:0] i);
    case (i)
      5'd0: arctan = 32'd536870912;
      5'd1: arctan = 32'd316933406;
      5'd2: arctan = 32'd167458907;
      5'd3: arctan = 32'd85004756;
      5'd4: arctan = 32'd42667331;
      5'd5: arctan = 32'd21354465;
      5'd6: arctan = 32'd10679838;
      5'd7: arctan = 32'd5340245;
      5'd8: arctan = 32'd2670163;
      5'd9: arctan = 32'd1335087;
      5'd10: arctan = 32'd667544;
      5'd11: arctan = 32'd333772;
      5'd12: arctan = 32'd166886;
      5'd13: arctan = 32'd83443;
      5'd14: arctan = 32'd41722;
      5'd15: arctan = 32'd20861;
      5'd16: arctan = 32'd10430;
      5'd17: arctan = 32'd5215;
      5'd18: arctan = 32'd2608;
      5'd19: arctan = 32'd1304;
      default: arctan = 32'd0;
    endcase
  endfunction

  // PRE-ROTATION
  // A half turn brings the start into the range that the micro-rotations reach.
  logic flip;
  logic [31:0] z_start;

  always_comb begin
    if (vectoring) begin
      flip = x_in[W-1];
      z_start = flip ? z_in + 32'h8000_0000 : z_in;
    end else begin
      flip = z_in[31] != z_in[30];
      z_start = flip ? z_in + 32'h8000_0000 : z_in;
    end
  end

  // CONTROL
  // Each micro-rotation takes two cycles: the shift cycle registers the
  // shifted terms, the angle and the directions, and the add cycle adds them.
  // The first add after start is the pre-rotation itself.
  logic running;
  logic mode_vectoring;
  logic shift_cycle;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      mode_vectoring <= 1'b0;
      shift_cycle <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        mode_vectoring <= vectoring;
        shift_cycle <= 1'b0;
        step <= '0;
      end else if (running && shift_cycle) begin
        shift_cycle <= 1'b0;
        step <= step + 5'd1;
      end else if (running) begin
        if (step == 5'(ITERATIONS)) begin
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          shift_cycle <= 1'b1;
        end
      end
    end
  end

  // SHIFTED TERMS AND DIRECTIONS
  // At start, x and y are cleared and the inputs wait as the shifted terms,
  // so the first add passes them on or negates them.
  logic signed [W-1:0] x;
  logic signed [W-1:0] y;
  logic [31:0] z;
  logic signed [W-1:0] x_shifted;
  logic signed [W-1:0] y_shifted;
  logic [31:0] angle;
  logic x_subtract;
  logic y_subtract;
  logic z_subtract;
  logic counterclockwise;

  assign counterclockwise = mode_vectoring ? y[W-1] : !z[31];

  always_ff @(posedge clk) begin
    if (start) begin
      x_shifted <= y_in;
      y_shifted <= x_in;
      angle <= '0;
      x_subtract <= flip;
      y_subtract <= flip;
      z_subtract <= 1'b0;
    end else if (running && shift_cycle) begin
      x_shifted <= x >>> step;
      y_shifted <= y >>> step;
      angle <= arctan(step);
      x_subtract <= counterclockwise;
      y_subtract <= !counterclockwise;
      z_subtract <= counterclockwise;
    end
  end

  // MICRO-ROTATION
  always_ff @(posedge clk) begin
    if (start) begin
      x <= '0;
      y <= '0;
      z <= z_start;
    end else if (running && !shift_cycle) begin
      x <= x_subtract ? x - y_shifted : x + y_shifted;
      y <= y_subtract ? y - x_shifted : y + x_shifted;
      z <= z_subtract ? z - angle : z + angle;
    end
  end

  assign x_out = x;
  assign y_out = y;
  assign z_out = z;

endmodule
