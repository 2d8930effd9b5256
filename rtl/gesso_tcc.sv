// Transverse betatron cooling combiner for one plane.
module gesso_tcc
  import gesso_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_ring,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic rst_ring_n,

  // DIGITIZER
  input  logic [9:0] dig_p0_a_i,
  input  logic [9:0] dig_p0_a_q,
  input  logic dig_p0_a_valid,
  input  logic [9:0] dig_p0_b_i,
  input  logic [9:0] dig_p0_b_q,
  input  logic dig_p0_b_valid,
  input  logic [9:0] dig_p1_a_i,
  input  logic [9:0] dig_p1_a_q,
  input  logic dig_p1_a_valid,
  input  logic [9:0] dig_p1_b_i,
  input  logic [9:0] dig_p1_b_q,
  input  logic dig_p1_b_valid,
  input  logic [9:0] dig_p2_a_i,
  input  logic [9:0] dig_p2_a_q,
  input  logic dig_p2_a_valid,
  input  logic [9:0] dig_p2_b_i,
  input  logic [9:0] dig_p2_b_q,
  input  logic dig_p2_b_valid,
  input  logic [9:0] dig_p3_a_i,
  input  logic [9:0] dig_p3_a_q,
  input  logic dig_p3_a_valid,
  input  logic [9:0] dig_p3_b_i,
  input  logic [9:0] dig_p3_b_q,
  input  logic dig_p3_b_valid,
  input  logic [9:0] dig_m_a_i,
  input  logic [9:0] dig_m_a_q,
  input  logic dig_m_a_valid,
  input  logic [9:0] dig_m_b_i,
  input  logic [9:0] dig_m_b_q,
  input  logic dig_m_b_valid,

  // KICKER
  output logic [11:0] kick_i,
  output logic [11:0] kick_q,
  output logic kick_valid,

  // RING
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  // SCAN
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // CLOCKS
  logic clock_select;
  logic clk_func;
  logic clk_dsp;
  logic clk_est;
  logic clk_upd;

  clock_mux u_clkmux_func (
    .clk0    (clk_a),
    .clk1    (clk_b),
    .sel     (clock_select),
    .rst_n   (rst_n),
    .clk_out (clk_func)
  );

  clock_mux u_clkmux_scan (
    .clk0    (clk_func),
    .clk1    (clk_scan),
    .sel     (scan_mode),
    .rst_n   (rst_n),
    .clk_out (clk_dsp)
  );

  // RESETS
  logic rst_dsp_n;    // data path, clk_dsp
  logic rst_node_n;   // ring node, clk_ring
  logic rst_set_n;    // clock select and the ring end of the crossing, clk_ring

  reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_dsp_n)
  );

  reset_sync u_rst_node (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_node_n)
  );

  reset_sync u_rst_set (
    .clk       (clk_ring),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_set_n)
  );

  // RING
  logic loc_we;
  logic [15:0] loc_addr;
  logic [31:0] loc_wdata;
  logic [31:0] loc_rdata;
  logic loc_hit;
  logic xreq;
  logic xreq_write;
  logic [15:0] xreq_addr;
  logic [31:0] xreq_wdata;
  logic xreq_tag;
  logic xack;
  logic [31:0] xack_rdata;
  logic xack_unknown;
  logic xack_tag;

  ring_node u_ring (
    .clk          (clk_ring),
    .rst_n        (rst_node_n),
    .dsp_rst_n    (rst_set_n),
    .in_data      (ring_in_data),
    .in_valid     (ring_in_valid),
    .out_data     (ring_out_data),
    .out_valid    (ring_out_valid),
    .loc_we       (loc_we),
    .loc_addr     (loc_addr),
    .loc_wdata    (loc_wdata),
    .loc_rdata    (loc_rdata),
    .loc_hit      (loc_hit),
    .req          (xreq),
    .req_write    (xreq_write),
    .req_addr     (xreq_addr),
    .req_wdata    (xreq_wdata),
    .req_tag      (xreq_tag),
    .ack          (xack),
    .ack_rdata    (xack_rdata),
    .ack_unknown  (xack_unknown),
    .ack_tag      (xack_tag)
  );

  ring_regs u_ring_regs (
    .clk          (clk_ring),
    .rst_n        (rst_set_n),
    .node_rst_n   (rst_node_n),
    .we           (loc_we),
    .addr         (loc_addr),
    .wdata        (loc_wdata),
    .rdata        (loc_rdata),
    .hit          (loc_hit),
    .clock_select (clock_select)
  );

  // SETTINGS
  logic frame_start;
  logic apply;
  logic abandon;
  logic discard;
  logic swap_busy;
  logic est_enable;
  logic [7:0] est_frames;
  logic [7:0] mon_offset;
  logic [15:0] null_step;
  logic [PICKUPS-1:0][7:0] delay_diff;
  logic [PICKUPS-1:0][7:0] delay_sum;
  logic [PICKUPS-1:0][WEIGHT_W-1:0] sum_weight;
  logic [PICKUPS-1:0][WEIGHT_W-1:0] pick_weight;
  logic [PICKUPS-1:0][7:0] frac_delay;
  logic [BANDS-1:0][GAIN_W-1:0] band_gain;
  logic [BANDS-1:0][PHASE_W-1:0] target_phase;
  logic [PICKUPS-1:0][BANDS-1:0][PHASE_W-1:0] band_phase;
  logic [BANDS-1:0][31:0] band_null;
  logic recompute_req;
  logic recompute_ack;
  logic commit_first;
  logic kind_ready;
  logic kind_release;
  logic taps_ready;
  logic upd_we;
  logic [4:0] upd_sel;
  logic [31:0] upd_data;
  logic [FILTERS-1:0][BANDS-1:0][31:0] taps_active;
  logic [2:0] est_kind;
  logic [7:0] est_count;
  logic est_busy;
  logic [15:0] update_count;
  logic upd_busy;
  logic dsp_select;

  sync_bit u_sel_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (clock_select),
    .q     (dsp_select)
  );

  dsp_settings u_set (
    .clk           (clk_dsp),
    .rst_n         (rst_dsp_n),
    .test_enable   (scan_en),
    .req           (xreq),
    .req_write     (xreq_write),
    .req_addr      (xreq_addr),
    .req_wdata     (xreq_wdata),
    .req_tag       (xreq_tag),
    .ack           (xack),
    .ack_rdata     (xack_rdata),
    .ack_unknown   (xack_unknown),
    .ack_tag       (xack_tag),
    .dsp_select    (dsp_select),
    .frame_start   (frame_start),
    .apply         (apply),
    .abandon       (abandon),
    .discard       (discard),
    .swap_busy     (swap_busy),
    .est_enable    (est_enable),
    .est_frames    (est_frames),
    .mon_offset    (mon_offset),
    .null_step     (null_step),
    .delay_diff    (delay_diff),
    .delay_sum     (delay_sum),
    .sum_weight    (sum_weight),
    .pick_weight   (pick_weight),
    .frac_delay    (frac_delay),
    .band_gain     (band_gain),
    .target_phase  (target_phase),
    .band_phase    (band_phase),
    .band_null     (band_null),
    .recompute_req (recompute_req),
    .recompute_ack (recompute_ack),
    .commit_first  (commit_first),
    .kind_ready    (kind_ready),
    .taps_ready    (taps_ready),
    .upd_we        (upd_we),
    .upd_sel       (upd_sel),
    .upd_data      (upd_data),
    .taps_active   (taps_active),
    .est_kind      (est_kind),
    .est_count     (est_count),
    .est_busy      (est_busy),
    .upd_busy      (upd_busy),
    .update_count  (update_count)
  );

  // PLATE CAPTURE
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_diff_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_diff_q;
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_sum_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] cap_sum_q;
  logic [PICKUPS-1:0] cap_valid;
  logic [DIFF_W-1:0] mon_i;
  logic [DIFF_W-1:0] mon_q;
  logic [DIFF_W-1:0] mon_sum_i;
  logic [DIFF_W-1:0] mon_sum_q;
  logic mon_valid;

  plate_capture u_cap_p0 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .a_i (dig_p0_a_i), .a_q (dig_p0_a_q), .a_valid (dig_p0_a_valid),
    .b_i (dig_p0_b_i), .b_q (dig_p0_b_q), .b_valid (dig_p0_b_valid),
    .diff_i (cap_diff_i[0]), .diff_q (cap_diff_q[0]),
    .sum_i (cap_sum_i[0]), .sum_q (cap_sum_q[0]), .valid (cap_valid[0])
  );

  plate_capture u_cap_p1 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .a_i (dig_p1_a_i), .a_q (dig_p1_a_q), .a_valid (dig_p1_a_valid),
    .b_i (dig_p1_b_i), .b_q (dig_p1_b_q), .b_valid (dig_p1_b_valid),
    .diff_i (cap_diff_i[1]), .diff_q (cap_diff_q[1]),
    .sum_i (cap_sum_i[1]), .sum_q (cap_sum_q[1]), .valid (cap_valid[1])
  );

  plate_capture u_cap_p2 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .a_i (dig_p2_a_i), .a_q (dig_p2_a_q), .a_valid (dig_p2_a_valid),
    .b_i (dig_p2_b_i), .b_q (dig_p2_b_q), .b_valid (dig_p2_b_valid),
    .diff_i (cap_diff_i[2]), .diff_q (cap_diff_q[2]),
    .sum_i (cap_sum_i[2]), .sum_q (cap_sum_q[2]), .valid (cap_valid[2])
  );

  plate_capture u_cap_p3 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .a_i (dig_p3_a_i), .a_q (dig_p3_a_q), .a_valid (dig_p3_a_valid),
    .b_i (dig_p3_b_i), .b_q (dig_p3_b_q), .b_valid (dig_p3_b_valid),
    .diff_i (cap_diff_i[3]), .diff_q (cap_diff_q[3]),
    .sum_i (cap_sum_i[3]), .sum_q (cap_sum_q[3]), .valid (cap_valid[3])
  );

  plate_capture u_cap_mon (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .a_i (dig_m_a_i), .a_q (dig_m_a_q), .a_valid (dig_m_a_valid),
    .b_i (dig_m_b_i), .b_q (dig_m_b_q), .b_valid (dig_m_b_valid),
    .diff_i (mon_i), .diff_q (mon_q),
    .sum_i (mon_sum_i), .sum_q (mon_sum_q), .valid (mon_valid)
  );

  // ALIGNMENT
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_diff_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_diff_q;
  logic [PICKUPS-1:0] dly_diff_valid;
  logic [PICKUPS-1:0] dly_diff_mark;
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_sum_i;
  logic [PICKUPS-1:0][DIFF_W-1:0] dly_sum_q;
  logic [PICKUPS-1:0] dly_sum_valid;
  logic [PICKUPS-1:0] dly_sum_mark;

  delay_line u_dly_d0 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_diff_i[0]), .in_q (cap_diff_q[0]), .in_valid (cap_valid[0]),
    .delay_next (delay_diff[0]), .apply (apply),
    .out_i (dly_diff_i[0]), .out_q (dly_diff_q[0]), .out_valid (dly_diff_valid[0]), .out_mark (dly_diff_mark[0])
  );

  delay_line u_dly_d1 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_diff_i[1]), .in_q (cap_diff_q[1]), .in_valid (cap_valid[1]),
    .delay_next (delay_diff[1]), .apply (apply),
    .out_i (dly_diff_i[1]), .out_q (dly_diff_q[1]), .out_valid (dly_diff_valid[1]), .out_mark (dly_diff_mark[1])
  );

  delay_line u_dly_d2 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_diff_i[2]), .in_q (cap_diff_q[2]), .in_valid (cap_valid[2]),
    .delay_next (delay_diff[2]), .apply (apply),
    .out_i (dly_diff_i[2]), .out_q (dly_diff_q[2]), .out_valid (dly_diff_valid[2]), .out_mark (dly_diff_mark[2])
  );

  delay_line u_dly_d3 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_diff_i[3]), .in_q (cap_diff_q[3]), .in_valid (cap_valid[3]),
    .delay_next (delay_diff[3]), .apply (apply),
    .out_i (dly_diff_i[3]), .out_q (dly_diff_q[3]), .out_valid (dly_diff_valid[3]), .out_mark (dly_diff_mark[3])
  );

  delay_line u_dly_s0 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_sum_i[0]), .in_q (cap_sum_q[0]), .in_valid (cap_valid[0]),
    .delay_next (delay_sum[0]), .apply (apply),
    .out_i (dly_sum_i[0]), .out_q (dly_sum_q[0]), .out_valid (dly_sum_valid[0]), .out_mark (dly_sum_mark[0])
  );

  delay_line u_dly_s1 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_sum_i[1]), .in_q (cap_sum_q[1]), .in_valid (cap_valid[1]),
    .delay_next (delay_sum[1]), .apply (apply),
    .out_i (dly_sum_i[1]), .out_q (dly_sum_q[1]), .out_valid (dly_sum_valid[1]), .out_mark (dly_sum_mark[1])
  );

  delay_line u_dly_s2 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_sum_i[2]), .in_q (cap_sum_q[2]), .in_valid (cap_valid[2]),
    .delay_next (delay_sum[2]), .apply (apply),
    .out_i (dly_sum_i[2]), .out_q (dly_sum_q[2]), .out_valid (dly_sum_valid[2]), .out_mark (dly_sum_mark[2])
  );

  delay_line u_dly_s3 (
    .clk (clk_dsp), .rst_n (rst_dsp_n),
    .in_i (cap_sum_i[3]), .in_q (cap_sum_q[3]), .in_valid (cap_valid[3]),
    .delay_next (delay_sum[3]), .apply (apply),
    .out_i (dly_sum_i[3]), .out_q (dly_sum_q[3]), .out_valid (dly_sum_valid[3]), .out_mark (dly_sum_mark[3])
  );

  // SUM WEIGHTING AND TREE
  logic [CSUM_W-1:0] csum_i;
  logic [CSUM_W-1:0] csum_q;
  logic csum_valid;
  logic csum_mark;

  sum_weight u_sumw (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_n),
    .in_i        (dly_sum_i),
    .in_q        (dly_sum_q),
    .in_valid    (dly_sum_valid),
    .in_mark     (dly_sum_mark[0]),
    .weight_next (sum_weight),
    .out_i       (csum_i),
    .out_q       (csum_q),
    .out_valid   (csum_valid),
    .out_mark    (csum_mark)
  );

  // CHANNEL FILTERS
  logic tap_we;
  logic [2:0] tap_filter;
  logic [1:0] tap_index;
  logic [31:0] tap_data;
  logic [PICKUPS-1:0][DFIR_W-1:0] dfir_i;
  logic [PICKUPS-1:0][DFIR_W-1:0] dfir_q;
  logic [PICKUPS-1:0] dfir_valid;
  logic [SFIR_W-1:0] sfir_i;
  logic [SFIR_W-1:0] sfir_q;
  logic sfir_valid;

  channel_fir #(.IN_W(DIFF_W)) u_fir_d0 (
    .clk (clk_dsp), .rst_n (rst_dsp_n), .test_enable (scan_en),
    .in_i (dly_diff_i[0]), .in_q (dly_diff_q[0]), .in_valid (dly_diff_valid[0]), .in_mark (dly_diff_mark[0]),
    .tap_we (tap_we && tap_filter == 3'd0), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (dfir_i[0]), .out_q (dfir_q[0]), .out_valid (dfir_valid[0]), .taps_active (taps_active[0])
  );

  channel_fir #(.IN_W(DIFF_W)) u_fir_d1 (
    .clk (clk_dsp), .rst_n (rst_dsp_n), .test_enable (scan_en),
    .in_i (dly_diff_i[1]), .in_q (dly_diff_q[1]), .in_valid (dly_diff_valid[1]), .in_mark (dly_diff_mark[1]),
    .tap_we (tap_we && tap_filter == 3'd1), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (dfir_i[1]), .out_q (dfir_q[1]), .out_valid (dfir_valid[1]), .taps_active (taps_active[1])
  );

  channel_fir #(.IN_W(DIFF_W)) u_fir_d2 (
    .clk (clk_dsp), .rst_n (rst_dsp_n), .test_enable (scan_en),
    .in_i (dly_diff_i[2]), .in_q (dly_diff_q[2]), .in_valid (dly_diff_valid[2]), .in_mark (dly_diff_mark[2]),
    .tap_we (tap_we && tap_filter == 3'd2), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (dfir_i[2]), .out_q (dfir_q[2]), .out_valid (dfir_valid[2]), .taps_active (taps_active[2])
  );

  channel_fir #(.IN_W(DIFF_W)) u_fir_d3 (
    .clk (clk_dsp), .rst_n (rst_dsp_n), .test_enable (scan_en),
    .in_i (dly_diff_i[3]), .in_q (dly_diff_q[3]), .in_valid (dly_diff_valid[3]), .in_mark (dly_diff_mark[3]),
    .tap_we (tap_we && tap_filter == 3'd3), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (dfir_i[3]), .out_q (dfir_q[3]), .out_valid (dfir_valid[3]), .taps_active (taps_active[3])
  );

  channel_fir #(.IN_W(CSUM_W)) u_fir_s (
    .clk (clk_dsp), .rst_n (rst_dsp_n), .test_enable (scan_en),
    .in_i (csum_i), .in_q (csum_q), .in_valid (csum_valid), .in_mark (csum_mark),
    .tap_we (tap_we && tap_filter == 3'd4), .tap_index (tap_index), .tap_data (tap_data),
    .out_i (sfir_i), .out_q (sfir_q), .out_valid (sfir_valid), .taps_active (taps_active[4])
  );

  // KICKER
  kicker_combine u_comb (
    .clk        (clk_dsp),
    .rst_n      (rst_dsp_n),
    .diff_i     (dfir_i),
    .diff_q     (dfir_q),
    .diff_valid (dfir_valid),
    .sum_i      (sfir_i),
    .sum_q      (sfir_q),
    .sum_valid  (sfir_valid),
    .kick_i     (kick_i),
    .kick_q     (kick_q),
    .kick_valid (kick_valid)
  );

  // ESTIMATOR AND UPDATER CLOCK GATES

  clock_gate u_cg_est (
    .clk         (clk_dsp),
    .enable      (est_enable | est_busy),
    .test_enable (scan_en),
    .gclk        (clk_est)
  );

  clock_gate u_cg_upd (
    .clk         (clk_dsp),
    .enable      (recompute_req | kind_ready | upd_busy),
    .test_enable (scan_en),
    .gclk        (clk_upd)
  );

  // SPECTRUM ESTIMATOR
  logic acc_rd_en;
  logic [7:0] acc_rd_addr;
  logic [31:0] acc_rd_re;
  logic [31:0] acc_rd_im;

  spectrum_estimator u_est (
    .clk          (clk_est),
    .rst_n        (rst_dsp_n),
    .enable       (est_enable),
    .frame_start  (frame_start),
    .abandon      (abandon),
    .discard      (discard),
    .frames       (est_frames),
    .mon_offset   (mon_offset),
    .pick_i       (dly_diff_i),
    .pick_q       (dly_diff_q),
    .mon_i        (mon_i),
    .mon_q        (mon_q),
    .kick_i       (kick_i),
    .kick_q       (kick_q),
    .kick_valid   (kick_valid),
    .csum_i       (csum_i),
    .csum_q       (csum_q),
    .csum_valid   (csum_valid),
    .kind         (est_kind),
    .count        (est_count),
    .busy         (est_busy),
    .kind_ready   (kind_ready),
    .kind_release (kind_release),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_re    (acc_rd_re),
    .acc_rd_im    (acc_rd_im)
  );

  // COEFFICIENT UPDATER
  coef_updater u_upd (
    .clk           (clk_upd),
    .rst_n         (rst_dsp_n),
    .recompute_req (recompute_req),
    .recompute_ack (recompute_ack),
    .kind_ready    (kind_ready),
    .commit_first  (commit_first),
    .kind          (est_kind),
    .kind_release  (kind_release),
    .acc_rd_en     (acc_rd_en),
    .acc_rd_addr   (acc_rd_addr),
    .acc_rd_re     (acc_rd_re),
    .acc_rd_im     (acc_rd_im),
    .swap_busy     (swap_busy),
    .null_step     (null_step),
    .pick_weight   (pick_weight),
    .frac_delay    (frac_delay),
    .band_gain     (band_gain),
    .target_phase  (target_phase),
    .band_phase    (band_phase),
    .band_null     (band_null),
    .upd_we        (upd_we),
    .upd_sel       (upd_sel),
    .upd_data      (upd_data),
    .tap_we        (tap_we),
    .tap_filter    (tap_filter),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .taps_ready    (taps_ready),
    .busy          (upd_busy),
    .update_count  (update_count)
  );

  // SCAN
  // The chains are stitched in the layout; until then the outputs rest low.
  assign scan_out = 8'h00;

endmodule
