// Testbench of the spectrum estimator behind its clock gate, driven from generated files.
module tb_estimator;
  import gesso_pkg::*;

  localparam int FIRST_FRAME = 64;
  localparam int WINDOW = 600;                // stream samples kept per frame
  localparam int READ_DELAY = 800;            // cycles from kind_ready to the first read

  string case_dir;
  int frame_count;
  int events [$][3];
  int samples [];
  int dump;
  int log_file;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_est;
  logic rst_n = 1'b0;
  always #4.545 clk = ~clk;

  // DUT
  logic enable = 1'b0;
  logic frame_start = 1'b0;
  logic abandon = 1'b0;
  logic [7:0] frames = '0;
  logic [7:0] mon_offset = '0;
  logic [PICKUPS-1:0][DIFF_W-1:0] pick_i = '0;
  logic [PICKUPS-1:0][DIFF_W-1:0] pick_q = '0;
  logic [DIFF_W-1:0] mon_i = '0;
  logic [DIFF_W-1:0] mon_q = '0;
  logic [KICK_W-1:0] kick_i = '0;
  logic [KICK_W-1:0] kick_q = '0;
  logic [CSUM_W-1:0] csum_i = '0;
  logic [CSUM_W-1:0] csum_q = '0;
  logic [2:0] kind;
  logic [7:0] count;
  logic busy;
  logic kind_ready;
  logic kind_release = 1'b0;
  logic acc_rd_en = 1'b0;
  logic [7:0] acc_rd_addr = '0;
  logic [31:0] acc_rd_re;
  logic [31:0] acc_rd_im;

  clock_gate u_cg_est (
    .clk         (clk),
    .enable      (enable | busy),
    .test_enable (1'b0),
    .gclk        (clk_est)
  );

  spectrum_estimator u_est (
    .clk          (clk_est),
    .rst_n        (rst_n),
    .enable       (enable),
    .frame_start  (frame_start),
    .abandon      (abandon),
    .discard      (1'b0),
    .frames       (frames),
    .mon_offset   (mon_offset),
    .pick_i       (pick_i),
    .pick_q       (pick_q),
    .mon_i        (mon_i),
    .mon_q        (mon_q),
    .kick_i       (kick_i),
    .kick_q       (kick_q),
    .kick_valid   (1'b1),
    .csum_i       (csum_i),
    .csum_q       (csum_q),
    .csum_valid   (1'b1),
    .kind         (kind),
    .count        (count),
    .busy         (busy),
    .kind_ready   (kind_ready),
    .kind_release (kind_release),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_re    (acc_rd_re),
    .acc_rd_im    (acc_rd_im)
  );

  // GATED CLOCK WATCH
  // The gated clock must not pulse while the estimator is disabled and idle.
  int stray_edges = 0;
  always @(posedge clk) begin
    if (!enable && !busy && clk_est) stray_edges++;
  end

  // FILES
  initial begin
    int file;
    int cycle;
    int code;
    int value;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "missing +case=DIR");
    file = $fopen({case_dir, "/events.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open events.txt");
    void'($fscanf(file, "%d\n", frame_count));
    while ($fscanf(file, "%d %d %d\n", cycle, code, value) == 3) begin
      events.push_back('{cycle, code, value});
    end
    $fclose(file);
    samples = new[frame_count * WINDOW * 7];
    file = $fopen({case_dir, "/streams.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open streams.txt");
    foreach (samples[i]) void'($fscanf(file, "%h\n", samples[i]));
    $fclose(file);
    dump = $fopen({case_dir, "/spectra.txt"}, "w");
    log_file = $fopen({case_dir, "/frames.txt"}, "w");
  end

  // STIMULUS
  // Everything changes on the falling edge, as the flops of the neighbours would after the rising one.
  int cycle = 0;
  int next_event = 0;
  int last_frame_start = 0;
  logic [7:0] last_count = '0;
  logic last_ready = 1'b0;

  function automatic logic [31:0] sample_word(int frame, int offset, int stream);
    return samples[(frame * WINDOW + offset) * 7 + stream];
  endfunction

  always @(negedge clk) begin
    int frame;
    int offset;
    cycle++;
    if (cycle == 8) rst_n <= 1'b1;

    abandon <= 1'b0;
    while (next_event < events.size() && events[next_event][0] == cycle) begin
      case (events[next_event][1])
        0: enable <= events[next_event][2][0];
        1: abandon <= 1'b1;
        2: frames <= 8'(events[next_event][2]);
        3: mon_offset <= 8'(events[next_event][2]);
        default: begin
          $fdisplay(log_file, "end %0d kind %0d busy %0d stray %0d", cycle, kind, busy, stray_edges);
          $fclose(dump);
          $fclose(log_file);
          $finish;
        end
      endcase
      next_event++;
    end

    frame = (cycle - FIRST_FRAME) / FRAME_CYCLES;
    offset = (cycle - FIRST_FRAME) % FRAME_CYCLES;
    frame_start <= cycle >= FIRST_FRAME && offset == 0;
    if (cycle >= FIRST_FRAME && offset == 0) last_frame_start = cycle;
    if (cycle >= FIRST_FRAME && frame < frame_count && offset < WINDOW) begin
      for (int k = 0; k < PICKUPS; k++) begin
        {pick_q[k], pick_i[k]} <= {sample_word(frame, offset, k)[26:16], sample_word(frame, offset, k)[10:0]};
      end
      {mon_q, mon_i} <= {sample_word(frame, offset, 4)[26:16], sample_word(frame, offset, 4)[10:0]};
      {kick_q, kick_i} <= {sample_word(frame, offset, 5)[27:16], sample_word(frame, offset, 5)[11:0]};
      {csum_q, csum_i} <= {sample_word(frame, offset, 6)[27:16], sample_word(frame, offset, 6)[11:0]};
    end else begin
      pick_i <= '0;
      pick_q <= '0;
      mon_i <= '0;
      mon_q <= '0;
      kick_i <= {KICK_W{1'b1}};
      kick_q <= '0;
      csum_i <= '0;
      csum_q <= {CSUM_W{1'b1}};
    end

    // FRAME LOG
    if (count != last_count) $fdisplay(log_file, "count %0d after %0d", count, cycle - last_frame_start);
    if (kind_ready && !last_ready) $fdisplay(log_file, "ready kind %0d after %0d", kind, cycle - last_frame_start);
    last_count <= count;
    last_ready <= kind_ready;
  end

  // UPDATER STAND-IN
  initial begin
    int ready_cycle;
    logic [31:0] spectrum_re [256];
    logic [31:0] spectrum_im [256];
    forever begin
      @(negedge clk);
      if (kind_ready) begin
        ready_cycle = cycle;
        repeat (READ_DELAY) @(negedge clk);
        fork
          begin
            for (int m = 0; m < 256; m++) begin
              acc_rd_en = 1'b1;
              acc_rd_addr = 8'(m);
              @(negedge clk);
            end
            acc_rd_en = 1'b0;
          end
          begin
            repeat (2) @(negedge clk);
            for (int m = 0; m < 256; m++) begin
              spectrum_re[m] = acc_rd_re;
              spectrum_im[m] = acc_rd_im;
              @(negedge clk);
            end
          end
        join
        $fdisplay(dump, "kind %0d count %0d ready %0d", kind, count, ready_cycle);
        for (int m = 0; m < 256; m++) begin
          $fdisplay(dump, "%0d %0d", $signed(spectrum_re[m]), $signed(spectrum_im[m]));
        end
        kind_release = 1'b1;
        @(negedge clk);
        kind_release = 1'b0;
        @(negedge clk);
      end
    end
  end

endmodule
