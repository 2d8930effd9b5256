// Spectrum estimator: snapshot capture, in-place transforms and cross-spectrum accumulation.
module spectrum_estimator
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic frame_start,
  input  logic abandon,
  input  logic discard,
  input  logic [7:0] frames,
  input  logic [7:0] mon_offset,
  input  logic [PICKUPS-1:0][DIFF_W-1:0] pick_i,
  input  logic [PICKUPS-1:0][DIFF_W-1:0] pick_q,
  input  logic [DIFF_W-1:0] mon_i,
  input  logic [DIFF_W-1:0] mon_q,
  input  logic [KICK_W-1:0] kick_i,
  input  logic [KICK_W-1:0] kick_q,
  input  logic kick_valid,
  input  logic [CSUM_W-1:0] csum_i,
  input  logic [CSUM_W-1:0] csum_q,
  input  logic csum_valid,
  output logic [2:0] kind,
  output logic [7:0] count,
  output logic busy,
  output logic kind_ready,
  input  logic kind_release,
  input  logic acc_rd_en,
  input  logic [7:0] acc_rd_addr,
  output logic [31:0] acc_rd_re,
  output logic [31:0] acc_rd_im
);

  localparam int TRACK = 8;          // cycles from a read address to the butterfly's write flop
  localparam int SUM_OFFSET = 4;     // kicker window start after the sum window

  typedef enum logic [1:0] {
    IDLE,
    TRANSFORM,
    CROSS,
    READY
  } state_t;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bit_reverse[i] = value[7-i];
    end
  endfunction

  function automatic logic [31:0] add_saturated(input logic [31:0] total, input logic signed [24:0] term);
    logic signed [32:0] sum;
    sum = 33'($signed(total)) + 33'(term);
    if (sum[32] != sum[31]) begin
      add_saturated = sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      add_saturated = sum[31:0];
    end
  endfunction

  // CONTROL STATE
  state_t state;
  logic overwrite;        // first frame of the kind writes the accumulators
  logic first_snapshot;   // snapshot whose window ends first, transformed first
  logic pass;             // 0 while transforming the first snapshot
  logic [2:0] fft_stage;
  logic [6:0] butterfly;
  logic second;           // next read is word i1 of the butterfly
  logic drain;
  logic [8:0] bin;
  logic cross_mode;
  logic snap_sel;
  logic inflight;
  logic halt;
  logic start;
  logic issue_fft;
  logic issue_cross;
  logic frame_done;

  assign cross_mode = state == CROSS;
  assign snap_sel = pass ^ first_snapshot;

  // A halt clears every access in flight, so a new frame can start in the same cycle.
  assign halt = (state == TRANSFORM || state == CROSS) && (!enable || abandon);
  assign start = enable && frame_start && (state == IDLE || halt);

  // INPUT SELECTION
  // Samples are held as 12-bit I and Q and scaled on their way into the
  // snapshot: pickup and monitor differences by 16, kicker and sum by 8.
  // Invalid samples are stored as zero. The pickup and monitor differences
  // are zero when invalid already, the kicker and sum samples are not.
  logic [23:0] source_a;
  logic [23:0] source_b;
  logic [23:0] sample_a;
  logic [23:0] sample_b;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [DIFF_W-1:0] pick_sel_i;
  logic [DIFF_W-1:0] pick_sel_q;
  logic capturing;

  assign pick_sel_i = pick_i[kind[2:1]];
  assign pick_sel_q = pick_q[kind[2:1]];

  always_comb begin
    if (kind[0]) begin
      source_a = kick_valid ? {kick_q, kick_i} : 24'h000000;
      source_b = csum_valid ? {csum_q, csum_i} : 24'h000000;
    end else begin
      source_a = {pick_sel_q[DIFF_W-1], pick_sel_q, pick_sel_i[DIFF_W-1], pick_sel_i};
      source_b = {mon_q[DIFF_W-1], mon_q, mon_i[DIFF_W-1], mon_i};
    end
  end

  always_ff @(posedge clk) begin
    if (start || capturing) begin
      sample_a <= source_a;
      sample_b <= source_b;
    end
  end

  function automatic logic [31:0] snapshot_word(input logic [23:0] sample, input logic sum_kind);
    if (sum_kind) begin
      snapshot_word = {sample[23], sample[23:12], 3'b000, sample[11], sample[11:0], 3'b000};
    end else begin
      snapshot_word = {sample[23:12], 4'b0000, sample[11:0], 4'b0000};
    end
  endfunction

  assign word_a = snapshot_word(sample_a, kind[0]);
  assign word_b = snapshot_word(sample_b, kind[0]);

  // CAPTURE WINDOWS
  // capture_count n means sample_a and sample_b hold the samples of cycle F + n.
  logic [9:0] capture_count;
  logic [7:0] offset_a;
  logic [7:0] offset_b;
  logic [1:0] captured;
  logic [9:0] index_a;
  logic [9:0] index_b;
  logic [1:0] capture_write;

  assign index_a = capture_count - 10'(offset_a);
  assign index_b = capture_count - 10'(offset_b);
  assign capture_write[0] = capturing && capture_count >= 10'(offset_a) && index_a[9:8] == 2'b00;
  assign capture_write[1] = capturing && capture_count >= 10'(offset_b) && index_b[9:8] == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      capture_count <= '0;
      captured <= '0;
      offset_a <= '0;
      offset_b <= '0;
    end else if (start) begin
      capturing <= 1'b1;
      capture_count <= '0;
      captured <= '0;
      offset_a <= kind[0] ? 8'(SUM_OFFSET) : 8'd0;
      offset_b <= kind[0] ? 8'd0 : mon_offset;
    end else if (halt) begin
      capturing <= 1'b0;
    end else if (capturing) begin
      capture_count <= capture_count + 10'd1;
      if (capture_count == 10'(offset_a) + 10'd256) captured[0] <= 1'b1;
      if (capture_count == 10'(offset_b) + 10'd256) captured[1] <= 1'b1;
      if (captured == 2'b11) capturing <= 1'b0;
    end
  end

  // BUTTERFLY ADDRESSES
  logic [6:0] stage_mask;
  logic [7:0] low_index;
  logic [7:0] high_index;

  assign stage_mask = 7'((8'd1 << fft_stage) - 8'd1);
  assign low_index = {butterfly & ~stage_mask, 1'b0} | {1'b0, butterfly & stage_mask};
  assign high_index = low_index | (8'd1 << fft_stage);

  assign issue_fft = state == TRANSFORM && !halt && !drain && captured[snap_sel];
  assign issue_cross = state == CROSS && !halt && !bin[8];
  assign frame_done = state == CROSS && !halt && bin[8] && !inflight;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= '0;
      count <= '0;
      kind_ready <= 1'b0;
      overwrite <= 1'b0;
      first_snapshot <= 1'b0;
      pass <= 1'b0;
      fft_stage <= '0;
      butterfly <= '0;
      second <= 1'b0;
      drain <= 1'b0;
      bin <= '0;
    end else begin
      // kind and frame count
      if (state == READY) begin
        if (kind_release) begin
          state <= IDLE;
          kind_ready <= 1'b0;
          kind <= enable ? kind + 3'd1 : 3'd0;
          count <= '0;
        end else if (discard) begin
          // The kind was measured under the old delays. The updater cannot have taken it,
          // because a set waits while the updater is busy and swap_busy holds it off until
          // after the boundary.
          state <= IDLE;
          kind_ready <= 1'b0;
          count <= '0;
        end
      end else if (!enable) begin
        state <= IDLE;
        kind <= '0;
        count <= '0;
      end else if (abandon) begin
        state <= IDLE;
        count <= '0;
      end else if (frame_done) begin
        count <= count + 8'd1;
        if (count >= frames) begin
          state <= READY;
          kind_ready <= 1'b1;
        end else begin
          state <= IDLE;
        end
      end

      if (start) begin
        state <= TRANSFORM;
        overwrite <= count == 8'd0 || abandon;
        first_snapshot <= kind[0];
        pass <= 1'b0;
        fft_stage <= '0;
        butterfly <= '0;
        second <= 1'b0;
        drain <= 1'b0;
        bin <= '0;
      end

      // transform: two reads per butterfly, then a drain at the end of each stage
      if (issue_fft) begin
        second <= !second;
        if (second) begin
          butterfly <= butterfly + 7'd1;
          if (butterfly == 7'd127) drain <= 1'b1;
        end
      end
      if (state == TRANSFORM && !halt && drain && !inflight) begin
        drain <= 1'b0;
        fft_stage <= fft_stage + 3'd1;
        if (fft_stage == 3'd7) begin
          pass <= 1'b1;
          if (pass) state <= CROSS;
        end
      end

      // cross spectrum: one bin per cycle
      if (issue_cross) begin
        bin <= bin + 9'd1;
      end
    end
  end

  assign busy = state != IDLE || kind != 3'd0 || count != 8'd0;

  // READ PORTS
  logic [1:0] snap_r_en;
  logic [7:0] read_addr;
  logic read_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_r_en <= '0;
    end else begin
      snap_r_en[0] <= issue_cross || (issue_fft && !snap_sel);
      snap_r_en[1] <= issue_cross || (issue_fft && snap_sel);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fft) begin
      read_addr <= second ? high_index : low_index;
      read_second <= second;
    end else if (issue_cross) begin
      read_addr <= bin[7:0];
      read_second <= 1'b0;
    end
  end

  // READ TRACKING
  // Entry d holds the read issued d cycles earlier.
  logic [TRACK:1] track_valid;
  logic [TRACK:1][7:0] track_addr;
  logic [TRACK:1] track_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else if (halt) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[TRACK-1:1], |snap_r_en};
    end
  end

  always_ff @(posedge clk) begin
    track_addr <= {track_addr[TRACK-1:1], read_addr};
    track_second <= {track_second[TRACK-1:1], read_second};
  end

  // SNAPSHOT MEMORIES
  logic [1:0][31:0] snap_r_data;
  logic [1:0] snap_w_en;
  logic [1:0][7:0] snap_w_addr;
  logic [1:0][31:0] snap_w_data;

  sram_256x32 u_snap0 (
    .clk           (clk),
    .rst_n         (1'b1),
    .w_en          (snap_w_en[0]),
    .w_addr        (snap_w_addr[0]),
    .w_data        (snap_w_data[0]),
    .w_mask        (4'hF),
    .r_en          (snap_r_en[0]),
    .r_addr        (read_addr),
    .r_bypass      (1'b0),
    .r_bypass_data ('0),
    .r_data        (snap_r_data[0])
  );

  sram_256x32 u_snap1 (
    .clk           (clk),
    .rst_n         (1'b1),
    .w_en          (snap_w_en[1]),
    .w_addr        (snap_w_addr[1]),
    .w_data        (snap_w_data[1]),
    .w_mask        (4'hF),
    .r_en          (snap_r_en[1]),
    .r_addr        (read_addr),
    .r_bypass      (1'b0),
    .r_bypass_data ('0),
    .r_data        (snap_r_data[1])
  );

  // BUTTERFLY INPUTS
  logic [31:0] transform_data;
  logic [31:0] x0_hold;
  logic [6:0] twiddle_index;
  logic [31:0] twiddle;
  logic bf_conjugate;
  logic [31:0] bf_x0;
  logic [31:0] bf_x1;
  logic [31:0] bf_w;
  logic [31:0] bf_y0;
  logic [31:0] bf_y1;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;

  assign transform_data = snap_r_data[snap_sel];
  assign twiddle_index = 7'((track_addr[2][6:0] & stage_mask) << (3'd7 - fft_stage));

  twiddle_rom u_twiddle (
    .index   (twiddle_index),
    .twiddle (twiddle)
  );

  always_ff @(posedge clk) begin
    if (track_valid[2] && !cross_mode && !track_second[2]) begin
      x0_hold <= transform_data;
    end
    if (track_valid[2] && (cross_mode || track_second[2])) begin
      bf_conjugate <= cross_mode;
      bf_x0 <= x0_hold;
      bf_x1 <= cross_mode ? snap_r_data[0] : transform_data;
      bf_w <= cross_mode ? snap_r_data[1] : twiddle;
    end
  end

  fft_butterfly u_butterfly (
    .clk        (clk),
    .conjugate  (bf_conjugate),
    .x0         (bf_x0),
    .x1         (bf_x1),
    .w          (bf_w),
    .y0         (bf_y0),
    .y1         (bf_y1),
    .product_re (product_re),
    .product_im (product_im)
  );

  // SNAPSHOT WRITES
  // The sum half goes to word i0 first and the difference half to i1 a cycle later.
  logic [31:0] y1_hold;
  logic transform_write;

  assign transform_write = state == TRANSFORM && track_valid[TRACK];

  always_ff @(posedge clk) begin
    if (transform_write && !track_second[TRACK]) begin
      y1_hold <= bf_y1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_w_en <= '0;
    end else if (halt) begin
      snap_w_en <= '0;
    end else begin
      snap_w_en[0] <= capture_write[0] || (transform_write && !snap_sel);
      snap_w_en[1] <= capture_write[1] || (transform_write && snap_sel);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write[0]) begin
      snap_w_addr[0] <= bit_reverse(index_a[7:0]);
      snap_w_data[0] <= word_a;
    end else begin
      snap_w_addr[0] <= track_addr[TRACK];
      snap_w_data[0] <= track_second[TRACK] ? y1_hold : bf_y0;
    end
    if (capture_write[1]) begin
      snap_w_addr[1] <= bit_reverse(index_b[7:0]);
      snap_w_data[1] <= word_b;
    end else begin
      snap_w_addr[1] <= track_addr[TRACK];
      snap_w_data[1] <= track_second[TRACK] ? y1_hold : bf_y0;
    end
  end

  // ACCUMULATORS
  // Their reads trail the snapshot reads by four cycles to meet the product.
  logic acc_read_en;
  logic [7:0] acc_read_addr;
  logic acc_r_en;
  logic [7:0] acc_r_addr;
  logic acc_w_en;
  logic [7:0] acc_w_addr;
  logic [31:0] acc_w_re;
  logic [31:0] acc_w_im;
  logic [31:0] acc_r_re;
  logic [31:0] acc_r_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read_en <= 1'b0;
      acc_w_en <= 1'b0;
    end else if (halt) begin
      acc_read_en <= 1'b0;
      acc_w_en <= 1'b0;
    end else begin
      acc_read_en <= cross_mode && track_valid[3] && !overwrite;
      acc_w_en <= cross_mode && track_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    acc_read_addr <= track_addr[3];
    acc_w_addr <= track_addr[6];
    if (overwrite) begin
      acc_w_re <= 32'(product_re);
      acc_w_im <= 32'(product_im);
    end else begin
      acc_w_re <= add_saturated(acc_r_re, product_re);
      acc_w_im <= add_saturated(acc_r_im, product_im);
    end
  end

  // The updater reads the accumulators while the finished kind waits for it.
  assign acc_r_en = acc_read_en || (state == READY && acc_rd_en);
  assign acc_r_addr = state == READY ? acc_rd_addr : acc_read_addr;

  sram_256x32 u_acc_re (
    .clk           (clk),
    .rst_n         (1'b1),
    .w_en          (acc_w_en),
    .w_addr        (acc_w_addr),
    .w_data        (acc_w_re),
    .w_mask        (4'hF),
    .r_en          (acc_r_en),
    .r_addr        (acc_r_addr),
    .r_bypass      (1'b0),
    .r_bypass_data ('0),
    .r_data        (acc_r_re)
  );

  sram_256x32 u_acc_im (
    .clk           (clk),
    .rst_n         (1'b1),
    .w_en          (acc_w_en),
    .w_addr        (acc_w_addr),
    .w_data        (acc_w_im),
    .w_mask        (4'hF),
    .r_en          (acc_r_en),
    .r_addr        (acc_r_addr),
    .r_bypass      (1'b0),
    .r_bypass_data ('0),
    .r_data        (acc_r_im)
  );

  assign acc_rd_re = acc_r_re;
  assign acc_rd_im = acc_r_im;

  // IN-FLIGHT ACCESSES
  assign inflight = |snap_r_en || |track_valid || snap_w_en[snap_sel] || acc_read_en || acc_w_en;

endmodule
