// Testbench of the CORDIC: runs each line of inputs.txt and writes the results.
module tb_cordic;

  localparam int W = 26;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic start = 1'b0;
  logic vectoring = 1'b0;
  logic signed [W-1:0] x_in = '0;
  logic signed [W-1:0] y_in = '0;
  logic [31:0] z_in = '0;
  logic done;
  logic signed [W-1:0] x_out;
  logic signed [W-1:0] y_out;
  logic [31:0] z_out;

  cordic #(.W(W)) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .vectoring (vectoring),
    .x_in      (x_in),
    .y_in      (y_in),
    .z_in      (z_in),
    .done      (done),
    .x_out     (x_out),
    .y_out     (y_out),
    .z_out     (z_out)
  );

  initial begin
    string case_dir;
    int inputs;
    int outputs;
    int mode;
    int x;
    int y;
    longint z;
    int cycles;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "missing +case=DIR");
    inputs = $fopen({case_dir, "/inputs.txt"}, "r");
    outputs = $fopen({case_dir, "/outputs.txt"}, "w");
    if (inputs == 0 || outputs == 0) $fatal(1, "cannot open the case files");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(inputs, "%d %d %d %d\n", mode, x, y, z) == 4) begin
      @(negedge clk);
      start = 1'b1;
      vectoring = mode[0];
      x_in = W'(x);
      y_in = W'(y);
      z_in = 32'(z);
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      $fdisplay(outputs, "%0d %0d %0d %0d", x_out, y_out, z_out, cycles);
    end
    $fclose(outputs);
    $finish;
  end

endmodule
