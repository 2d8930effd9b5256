// Coefficient updater: band phases and nulls from the spectra, then tap synthesis.
module coef_updater
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic recompute_req,
  output logic recompute_ack,
  input  logic kind_ready,
  input  logic commit_first,         // a held commit goes before the waiting kind
  input  logic [2:0] kind,
  output logic kind_release,
  output logic acc_rd_en,
  output logic [7:0] acc_rd_addr,
  input  logic [31:0] acc_rd_re,
  input  logic [31:0] acc_rd_im,
  input  logic swap_busy,
  input  logic [15:0] null_step,
  input  logic [PICKUPS-1:0][WEIGHT_W-1:0] pick_weight,
  input  logic [PICKUPS-1:0][7:0] frac_delay,
  input  logic [BANDS-1:0][GAIN_W-1:0] band_gain,
  input  logic [BANDS-1:0][PHASE_W-1:0] target_phase,
  input  logic [PICKUPS-1:0][BANDS-1:0][PHASE_W-1:0] band_phase,
  input  logic [BANDS-1:0][31:0] band_null,
  output logic upd_we,
  output logic [4:0] upd_sel,
  output logic [31:0] upd_data,
  output logic tap_we,
  output logic [2:0] tap_filter,
  output logic [1:0] tap_index,
  output logic [31:0] tap_data,
  output logic taps_ready,
  output logic busy,
  output logic [15:0] update_count
);

  localparam int W = 26;              // CORDIC x and y, 2^22 = 1.0 of a tap
  localparam int GUARD = 8;           // CORDIC bits below a tap LSB
  localparam int SUM_W = 40;          // band sum of up to 256 accumulator words

  // GAIN CONSTANTS
  // 2^24 and 2^23 divided by the gain of twenty micro-rotations, 1.6467602581.
  localparam longint INV_GAIN_24 = 64'd10188014;
  localparam longint INV_GAIN_23 = 64'd5094007;
  localparam longint BAND_SCALE = (INV_GAIN_24 + longint'(BANDS) / 2) / longint'(BANDS);
  // Phase of a 1/256 sample delay at frequency 1/(2 BANDS), one turn = 2^32, rounded.
  localparam longint PHASE_UNIT = ((64'd1 << 32) + 256 * longint'(BANDS)) / (512 * longint'(BANDS));

  function automatic logic signed [23:0] band_step(input logic [1:0] band);
    band_step = 24'(PHASE_UNIT * (2 * longint'(band) - longint'(BANDS) + 1));
  endfunction

  function automatic logic [1:0] band_of_bin(input logic [7:0] bin);
    logic [9:0] position;
    position = 10'(bin ^ 8'h80) * 10'(BANDS);
    band_of_bin = 2'(position >> 8);
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    READ,
    NORMALIZE,
    VECTOR,
    STEP_SCALE,
    STEP_ROTATE,
    BAND_WRITE,
    GAIN,
    SCALE,
    PHASE,
    ROTATE,
    TAP_WRITE,
    FINISH
  } state_t;

  state_t state;
  logic measuring;
  logic [2:0] kind_taken;
  logic waiting;                 // operation of the current state launched
  logic [1:0] settle;            // cycles spent in BAND_WRITE
  logic count_update;
  logic [1:0] band;
  logic [2:0] filter;
  logic [1:0] tap;
  logic last_band;
  logic difference_filter;

  assign last_band = band == 2'(BANDS - 1);
  assign difference_filter = filter != 3'd4;
  assign busy = state != IDLE;

  // SHARED MULTIPLIER
  // Every product here has a real factor, so the complex multiplier takes a
  // complex a and a real b. Each half gets its own copy of b to halve the
  // load on its digit encoding.
  logic launch;
  logic [1:0] mult_pipe;
  logic product_valid;
  logic signed [23:0] mult_a_re;
  logic signed [23:0] mult_a_im;
  logic signed [23:0] mult_b;
  logic signed [23:0] mult_b_copy;   // same value, for u_mult_im
  logic signed [47:0] product_re;
  logic signed [47:0] product_im;

  split_multiplier #(.A_W(24), .B_W(24), .SLICE_W(6)) u_mult_re (
    .clk (clk), .a (mult_a_re), .b (mult_b), .product (product_re)
  );

  split_multiplier #(.A_W(24), .B_W(24), .SLICE_W(6)) u_mult_im (
    .clk (clk), .a (mult_a_im), .b (mult_b_copy), .product (product_im)
  );

  assign product_valid = mult_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_pipe <= '0;
    end else begin
      mult_pipe <= {mult_pipe[0], launch};
    end
  end

  // CORDIC
  logic cordic_start;
  logic cordic_done;
  logic signed [W-1:0] rotate_x;
  logic signed [W-1:0] rotate_y;
  logic [31:0] rotate_z;
  logic signed [W-1:0] cordic_x;
  logic signed [W-1:0] cordic_y;
  logic [31:0] cordic_z;

  cordic #(.W(W)) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vectoring (state == VECTOR),
    .x_in      (rotate_x),
    .y_in      (rotate_y),
    .z_in      (rotate_z),
    .done      (cordic_done),
    .x_out     (cordic_x),
    .y_out     (cordic_y),
    .z_out     (cordic_z)
  );

  // ACCUMULATOR READ
  // Words return two cycles after the read and are registered before the add.
  logic [8:0] read_count;
  logic [2:0] return_valid;
  logic [1:0][1:0] return_band;
  logic [BANDS-1:0] return_hit;    // band of the word in return_re, one-hot
  logic signed [31:0] return_re;
  logic signed [31:0] return_im;
  logic read_busy;
  logic signed [SUM_W-1:0] band_re [BANDS];
  logic signed [SUM_W-1:0] band_im [BANDS];

  assign read_busy = !read_count[8] || acc_rd_en || |return_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_en <= 1'b0;
      acc_rd_addr <= '0;
      read_count <= '0;
      return_valid <= '0;
    end else begin
      if (state == IDLE) begin
        read_count <= '0;
      end else if (state == READ && !read_count[8]) begin
        read_count <= read_count + 9'd1;
      end
      acc_rd_addr <= read_count[7:0];
      acc_rd_en <= state == READ && !read_count[8];
      return_valid <= {return_valid[1:0], acc_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    return_band <= {return_band[0], band_of_bin(acc_rd_addr)};
    for (int b = 0; b < BANDS; b++) return_hit[b] <= return_band[1] == 2'(b);
    return_re <= acc_rd_re;
    return_im <= acc_rd_im;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int b = 0; b < BANDS; b++) begin
        band_re[b] <= '0;
        band_im[b] <= '0;
      end
    end else if (return_valid[2]) begin
      for (int b = 0; b < BANDS; b++) begin
        if (return_hit[b]) begin
          band_re[b] <= band_re[b] + SUM_W'(return_re);
          band_im[b] <= band_im[b] + SUM_W'(return_im);
        end
      end
    end
  end

  // NORMALIZATION
  // The band sum is shifted until its larger component has 22 bits, which
  // keeps the vectoring clear of overflow and of truncation noise.
  logic signed [SUM_W-1:0] norm_re;
  logic signed [SUM_W-1:0] norm_im;
  logic norm_zero;
  logic norm_fits;
  logic norm_small;
  logic norm_tested;

  // The tests are registered, so every shift takes two cycles.
  always_ff @(posedge clk) begin
    norm_zero <= norm_re == '0 && norm_im == '0;
    norm_fits <= (&norm_re[SUM_W-1:W-4] || ~|norm_re[SUM_W-1:W-4]) && (&norm_im[SUM_W-1:W-4] || ~|norm_im[SUM_W-1:W-4]);
    norm_small <= (&norm_re[SUM_W-1:W-5] || ~|norm_re[SUM_W-1:W-5]) && (&norm_im[SUM_W-1:W-5] || ~|norm_im[SUM_W-1:W-5]);
  end

  // BAND SELECTION
  logic signed [SUM_W-1:0] sum_re_sel;
  logic signed [SUM_W-1:0] sum_im_sel;
  logic [GAIN_W-1:0] gain_sel;
  logic [PHASE_W-1:0] target_sel;
  logic [PHASE_W-1:0] phase_sel;
  logic [31:0] null_sel;

  always_comb begin
    sum_re_sel = '0;
    sum_im_sel = '0;
    gain_sel = '0;
    target_sel = '0;
    phase_sel = '0;
    null_sel = '0;
    for (int b = 0; b < BANDS; b++) begin
      if (band == 2'(b)) begin
        sum_re_sel = band_re[b];
        sum_im_sel = band_im[b];
        gain_sel = band_gain[b];
        target_sel = target_phase[b];
        phase_sel = band_phase[filter[1:0]][b];
        null_sel = band_null[b];
      end
    end
  end

  // MEASUREMENT RESULTS
  // A pipeline that runs in every cycle. BAND_WRITE waits two cycles for it,
  // because theta and the CORDIC outputs settle on its first cycle.
  logic [31:0] theta;
  logic [15:0] theta_rounded;
  logic [15:0] new_phase;
  logic signed [15:0] null_re;
  logic signed [15:0] null_im;
  logic signed [18:0] step_re;
  logic signed [18:0] step_im;
  logic signed [18:0] null_sum_re;
  logic signed [18:0] null_sum_im;

  assign null_re = null_sel[15:0];
  assign null_im = null_sel[31:16];

  always_ff @(posedge clk) begin
    theta_rounded <= 16'((theta + 32'h0000_8000) >> 16);
    new_phase <= target_sel - theta_rounded;
    step_re <= 19'((cordic_x + W'(1 <<< (GUARD - 1))) >>> GUARD);
    step_im <= 19'((cordic_y + W'(1 <<< (GUARD - 1))) >>> GUARD);
    null_sum_re <= 19'(null_re) + step_re;
    null_sum_im <= 19'(null_im) + step_im;
  end

  // PHASE OPERANDS
  // Both stay put from GAIN to PHASE, so they are selected a cycle ahead.
  logic [PHASE_W-1:0] phase_offset;
  logic [7:0] frac_offset;

  always_ff @(posedge clk) begin
    phase_offset <= difference_filter ? phase_sel : '0;
    frac_offset <= difference_filter ? frac_delay[filter[1:0]] : '0;
  end

  // TAP SUMS
  logic signed [W+1:0] tap_re;
  logic signed [W+1:0] tap_im;
  logic signed [18:0] tap_re_rounded;
  logic signed [18:0] tap_im_rounded;
  logic tap_pending;

  assign tap_re_rounded = 19'(tap_re >>> GUARD);
  assign tap_im_rounded = 19'(tap_im >>> GUARD);
  assign tap_we = tap_pending && !swap_busy;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      measuring <= 1'b0;
      kind_taken <= '0;
      waiting <= 1'b0;
      settle <= '0;
      norm_tested <= 1'b0;
      count_update <= 1'b0;
      band <= '0;
      filter <= '0;
      tap <= '0;
      launch <= 1'b0;
      cordic_start <= 1'b0;
      recompute_ack <= 1'b0;
      kind_release <= 1'b0;
      taps_ready <= 1'b0;
      update_count <= '0;
      upd_we <= 1'b0;
      upd_sel <= '0;
      upd_data <= '0;
      tap_pending <= 1'b0;
      tap_filter <= '0;
      tap_index <= '0;
      tap_data <= '0;
      norm_re <= '0;
      norm_im <= '0;
      theta <= '0;
      rotate_x <= '0;
      rotate_y <= '0;
      rotate_z <= '0;
      mult_a_re <= '0;
      mult_a_im <= '0;
      mult_b <= '0;
      mult_b_copy <= '0;
    end else begin
      launch <= 1'b0;
      cordic_start <= 1'b0;
      recompute_ack <= 1'b0;
      kind_release <= 1'b0;
      taps_ready <= 1'b0;
      upd_we <= 1'b0;
      count_update <= 1'b0;

      case (state)
        IDLE: begin
          band <= '0;
          filter <= '0;
          tap <= '0;
          waiting <= 1'b0;
          // The settings decide whether a held commit or the waiting kind
          // goes first, so a carry and a measurement's start never fall in
          // one cycle.
          if (!swap_busy && recompute_req) begin
            recompute_ack <= 1'b1;
            measuring <= 1'b0;
            state <= GAIN;
          end else if (!swap_busy && kind_ready && !commit_first) begin
            measuring <= 1'b1;
            kind_taken <= kind;
            state <= READ;
          end
        end

        READ: begin
          if (!read_busy) begin
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          if (!waiting) begin
            norm_re <= sum_re_sel;
            norm_im <= sum_im_sel;
            norm_tested <= 1'b0;
            waiting <= 1'b1;
          end else if (!norm_tested) begin
            norm_tested <= 1'b1;
          end else if (norm_zero) begin
            waiting <= 1'b0;
            state <= BAND_WRITE;
          end else if (!norm_fits) begin
            norm_re <= norm_re >>> 1;
            norm_im <= norm_im >>> 1;
            norm_tested <= 1'b0;
          end else if (norm_small) begin
            norm_re <= norm_re <<< 1;
            norm_im <= norm_im <<< 1;
            norm_tested <= 1'b0;
          end else begin
            rotate_x <= norm_re[W-1:0];
            rotate_y <= norm_im[W-1:0];
            rotate_z <= '0;
            waiting <= 1'b0;
            state <= VECTOR;
          end
        end

        VECTOR: begin
          if (!waiting) begin
            cordic_start <= 1'b1;
            waiting <= 1'b1;
          end else if (cordic_done) begin
            theta <= cordic_z;
            waiting <= 1'b0;
            state <= kind_taken[0] ? STEP_SCALE : BAND_WRITE;
          end
        end

        STEP_SCALE: begin
          if (!waiting) begin
            mult_a_re <= 24'(null_step);
            mult_a_im <= '0;
            mult_b <= 24'(INV_GAIN_23);
            mult_b_copy <= 24'(INV_GAIN_23);
            launch <= 1'b1;
            waiting <= 1'b1;
          end else if (product_valid) begin
            rotate_x <= W'(product_re >>> 15);
            rotate_y <= '0;
            rotate_z <= theta;
            waiting <= 1'b0;
            state <= STEP_ROTATE;
          end
        end

        STEP_ROTATE: begin
          if (!waiting) begin
            cordic_start <= 1'b1;
            waiting <= 1'b1;
          end else if (cordic_done) begin
            waiting <= 1'b0;
            state <= BAND_WRITE;
          end
        end

        // One band's result goes to the staged settings, unless its sum was zero.
        BAND_WRITE: begin
          if (settle != 2'd2) begin
            settle <= settle + 2'd1;
          end else begin
            settle <= '0;
            if (!norm_zero) begin
              upd_we <= 1'b1;
              if (kind_taken[0]) begin
                upd_sel <= 5'd16 + 5'(band);
                upd_data <= {saturate16(null_sum_im), saturate16(null_sum_re)};
              end else begin
                upd_sel <= {1'b0, kind_taken[2:1], band};
                upd_data <= {16'd0, new_phase};
              end
            end
            if (last_band) begin
              band <= '0;
              state <= GAIN;
            end else begin
              band <= band + 2'd1;
              state <= NORMALIZE;
            end
          end
        end

        GAIN: begin
          if (!difference_filter) begin
            state <= SCALE;
          end else if (!waiting) begin
            mult_a_re <= 24'($signed(pick_weight[filter[1:0]]));
            mult_a_im <= '0;
            mult_b <= 24'(gain_sel);
            mult_b_copy <= 24'(gain_sel);
            launch <= 1'b1;
            waiting <= 1'b1;
          end else if (product_valid) begin
            mult_a_re <= product_re[23:0];
            waiting <= 1'b0;
            state <= SCALE;
          end
        end

        SCALE: begin
          if (!waiting) begin
            if (!difference_filter) begin
              mult_a_re <= 24'(null_re);
              mult_a_im <= 24'(null_im);
            end
            mult_b <= 24'(BAND_SCALE);
            mult_b_copy <= 24'(BAND_SCALE);
            launch <= 1'b1;
            waiting <= 1'b1;
          end else if (product_valid) begin
            if (difference_filter) begin
              rotate_x <= W'(product_re >>> 23);
              rotate_y <= '0;
            end else begin
              rotate_x <= W'(product_re >>> 16);
              rotate_y <= W'(product_im >>> 16);
            end
            waiting <= 1'b0;
            state <= PHASE;
          end
        end

        PHASE: begin
          if (!waiting) begin
            mult_a_re <= 24'($signed({1'b0, tap, 8'd0})) - 24'(frac_offset);
            mult_a_im <= '0;
            mult_b <= band_step(band);
            mult_b_copy <= band_step(band);
            launch <= 1'b1;
            waiting <= 1'b1;
          end else if (product_valid) begin
            rotate_z <= product_re[31:0] + {phase_offset, 16'd0};
            waiting <= 1'b0;
            state <= ROTATE;
          end
        end

        ROTATE: begin
          if (!waiting) begin
            cordic_start <= 1'b1;
            waiting <= 1'b1;
          end else if (cordic_done) begin
            waiting <= 1'b0;
            if (last_band) begin
              state <= TAP_WRITE;
            end else begin
              band <= band + 2'd1;
              state <= GAIN;
            end
          end
        end

        // The write waits while the banks swap.
        TAP_WRITE: begin
          if (!waiting) begin
            tap_pending <= 1'b1;
            tap_filter <= filter;
            tap_index <= tap;
            tap_data <= {saturate16(tap_im_rounded), saturate16(tap_re_rounded)};
            waiting <= 1'b1;
          end else if (!swap_busy) begin
            tap_pending <= 1'b0;
            waiting <= 1'b0;
            band <= '0;
            if (tap != 2'(BANDS - 1)) begin
              tap <= tap + 2'd1;
              state <= GAIN;
            end else if (difference_filter) begin
              tap <= '0;
              filter <= filter + 3'd1;
              state <= GAIN;
            end else begin
              taps_ready <= 1'b1;
              kind_release <= measuring;
              count_update <= measuring;
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (count_update) update_count <= update_count + 16'd1;
    end
  end

  // Tap sums restart for every tap and take each rotated band term. They start
  // from half an LSB of the tap, so the rounding needs no adder of its own.
  always_ff @(posedge clk) begin
    if (state == TAP_WRITE || state == IDLE) begin
      tap_re <= (W+2)'(1 <<< (GUARD - 1));
      tap_im <= (W+2)'(1 <<< (GUARD - 1));
    end else if (state == ROTATE && waiting && cordic_done) begin
      tap_re <= tap_re + (W+2)'(cordic_x);
      tap_im <= tap_im + (W+2)'(cordic_y);
    end
  end

endmodule
