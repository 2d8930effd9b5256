// Data path settings with commit sequencing, the frame counter and the clk_dsp end of the ring crossing.
module dsp_settings
  import gesso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // RING CROSSING
  input  logic req,                  // clk_ring, synchronized here
  input  logic req_write,            // stable while req is high
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic req_tag,
  output logic ack,
  output logic [31:0] ack_rdata,
  output logic ack_unknown,
  output logic ack_tag,

  // FRAMES AND SETS
  input  logic dsp_select,
  output logic frame_start,
  output logic apply,
  output logic abandon,
  output logic discard,           // a set with other delays is active
  output logic swap_busy,

  // SETTINGS
  output logic est_enable,
  output logic [7:0] est_frames,     // active
  output logic [7:0] mon_offset,     // active
  output logic [15:0] null_step,     // staged copies from here on
  output logic [PICKUPS-1:0][7:0] delay_diff,
  output logic [PICKUPS-1:0][7:0] delay_sum,
  output logic [PICKUPS-1:0][WEIGHT_W-1:0] sum_weight,
  output logic [PICKUPS-1:0][WEIGHT_W-1:0] pick_weight,
  output logic [PICKUPS-1:0][7:0] frac_delay,
  output logic [BANDS-1:0][GAIN_W-1:0] band_gain,
  output logic [BANDS-1:0][PHASE_W-1:0] target_phase,
  output logic [PICKUPS-1:0][BANDS-1:0][PHASE_W-1:0] band_phase,
  output logic [BANDS-1:0][31:0] band_null,

  // UPDATER
  output logic recompute_req,
  input  logic recompute_ack,
  output logic commit_first,         // a commit is held and goes before any waiting kind
  input  logic kind_ready,
  input  logic taps_ready,
  input  logic upd_we,
  input  logic [4:0] upd_sel,
  input  logic [31:0] upd_data,
  input  logic [FILTERS-1:0][BANDS-1:0][31:0] taps_active,

  // STATUS
  input  logic [2:0] est_kind,
  input  logic [7:0] est_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic est_busy,             // wired for the clock gate only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic upd_busy,
  input  logic [15:0] update_count
);

  localparam logic [12:0] LAST_CYCLE = 13'(FRAME_CYCLES - 1);
  localparam logic [4:0] SWAP_HOLD = 5'd16;

  // SETTING COPIES
  typedef struct packed {
    logic [7:0] est_frames;
    logic [7:0] mon_offset;
    logic [15:0] null_step;
    logic [PICKUPS-1:0][7:0] delay_diff;
    logic [PICKUPS-1:0][7:0] delay_sum;
    logic [PICKUPS-1:0][WEIGHT_W-1:0] sum_weight;
    logic [PICKUPS-1:0][WEIGHT_W-1:0] pick_weight;
    logic [PICKUPS-1:0][7:0] frac_delay;
    logic [PICKUPS-1:0][BANDS-1:0][PHASE_W-1:0] band_phase;
    logic [BANDS-1:0][GAIN_W-1:0] band_gain;
    logic [BANDS-1:0][PHASE_W-1:0] target_phase;
    logic [BANDS-1:0][31:0] band_null;
  } settings_t;

  // One bit per register address.
  typedef struct packed {
    logic est_frames;
    logic mon_offset;
    logic null_step;
    logic [PICKUPS-1:0] delay_diff;
    logic [PICKUPS-1:0] delay_sum;
    logic [PICKUPS-1:0] sum_weight;
    logic [PICKUPS-1:0] pick_weight;
    logic [PICKUPS-1:0] frac_delay;
    logic [PICKUPS-1:0][BANDS-1:0] band_phase;
    logic [BANDS-1:0] band_gain;
    logic [BANDS-1:0] target_phase;
    logic [BANDS-1:0] band_null;
  } marks_t;

  // Widens each register's mark to a mask over its field.
  function automatic settings_t field_mask(marks_t marks);
    settings_t mask;
    mask.est_frames = {8{marks.est_frames}};
    mask.mon_offset = {8{marks.mon_offset}};
    mask.null_step = {16{marks.null_step}};
    for (int k = 0; k < PICKUPS; k++) begin
      mask.delay_diff[k] = {8{marks.delay_diff[k]}};
      mask.delay_sum[k] = {8{marks.delay_sum[k]}};
      mask.sum_weight[k] = {WEIGHT_W{marks.sum_weight[k]}};
      mask.pick_weight[k] = {WEIGHT_W{marks.pick_weight[k]}};
      mask.frac_delay[k] = {8{marks.frac_delay[k]}};
      for (int b = 0; b < BANDS; b++) mask.band_phase[k][b] = {PHASE_W{marks.band_phase[k][b]}};
    end
    for (int b = 0; b < BANDS; b++) begin
      mask.band_gain[b] = {GAIN_W{marks.band_gain[b]}};
      mask.target_phase[b] = {PHASE_W{marks.target_phase[b]}};
      mask.band_null[b] = {32{marks.band_null[b]}};
    end
    return mask;
  endfunction

  // Places a written word into every field, cut to the field's width.
  function automatic settings_t spread(logic [31:0] word);
    settings_t value;
    value.est_frames = word[7:0];
    value.mon_offset = word[7:0];
    value.null_step = word[15:0];
    for (int k = 0; k < PICKUPS; k++) begin
      value.delay_diff[k] = word[7:0];
      value.delay_sum[k] = word[7:0];
      value.sum_weight[k] = word[WEIGHT_W-1:0];
      value.pick_weight[k] = word[WEIGHT_W-1:0];
      value.frac_delay[k] = word[7:0];
      for (int b = 0; b < BANDS; b++) value.band_phase[k][b] = word[PHASE_W-1:0];
    end
    for (int b = 0; b < BANDS; b++) begin
      value.band_gain[b] = word[GAIN_W-1:0];
      value.target_phase[b] = word[PHASE_W-1:0];
      value.band_null[b] = word;
    end
    return value;
  endfunction

  // Lowest bit and width of the field that a register mark selects.
  function automatic int field_low(int mark);
    settings_t mask;
    mask = field_mask(marks_t'(1) << mark);
    for (int i = 0; i < $bits(settings_t); i++) begin
      if (mask[i]) return i;
    end
    return 0;
  endfunction

  function automatic int field_width(int mark);
    settings_t mask;
    int count;
    mask = field_mask(marks_t'(1) << mark);
    count = 0;
    for (int i = 0; i < $bits(settings_t); i++) count += int'(mask[i]);
    return count;
  endfunction

  function automatic logic [15:0] pickup_address(int pickup, int offset);
    return A_PICKUP_BASE + 16'(16 * pickup + offset);
  endfunction

  settings_t pending;
  settings_t staged;
  settings_t active;
  marks_t marks;

  // REQUEST CAPTURE
  // Each word bit has its own synchronizer beside the request's, so the
  // request and the words sampled at one edge arrive together, however long
  // clk_dsp stopped between the two stages. The ring node loads the words a
  // clk_ring cycle before it raises the request and keeps them until its
  // next request, through its own reset. The access works from a copy taken
  // in the cycle in which the synchronized request is first seen. A request
  // withdrawn after it was sampled still takes effect.
  localparam int WORDS_W = 1 + 16 + 32 + 1;

  logic req_seen;
  logic [WORDS_W-1:0] req_words;
  logic start;
  logic decoding;                    // copies loaded, decode in this cycle
  logic executing;                   // selects loaded, access in this cycle
  logic answering;                   // read word registered, acknowledge in this cycle
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_tag;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  sync_bit #(.WIDTH(WORDS_W)) u_words_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({req_write, req_addr, req_wdata, req_tag}),
    .q     (req_words)
  );

  assign start = req_seen & ~ack & ~decoding & ~executing & ~answering;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      executing <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 16'h0000;
      access_wdata <= 32'h0000_0000;
      access_tag <= 1'b0;
    end else begin
      decoding <= start;
      executing <= decoding;
      if (start) {access_write, access_addr, access_wdata, access_tag} <= req_words;
    end
  end

  // ADDRESS DECODE
  marks_t address_select;
  logic [FILTERS-1:0][BANDS-1:0] address_tap;
  logic address_control;
  logic address_commit;
  logic address_frame;
  logic address_status;
  logic writable;
  logic readable;

  always_comb begin
    address_select = '0;
    address_select.est_frames = access_addr == A_EST_FRAMES;
    address_select.mon_offset = access_addr == A_MON_OFFSET;
    address_select.null_step = access_addr == A_NULL_STEP;
    for (int k = 0; k < PICKUPS; k++) begin
      address_select.delay_diff[k] = access_addr == pickup_address(k, P_DELAY_DIFF);
      address_select.delay_sum[k] = access_addr == pickup_address(k, P_DELAY_SUM);
      address_select.sum_weight[k] = access_addr == pickup_address(k, P_SUM_WEIGHT);
      address_select.pick_weight[k] = access_addr == pickup_address(k, P_PICK_WEIGHT);
      address_select.frac_delay[k] = access_addr == pickup_address(k, P_FRAC_DELAY);
      for (int b = 0; b < BANDS; b++) address_select.band_phase[k][b] = access_addr == pickup_address(k, P_BAND_PHASE + b);
    end
    for (int b = 0; b < BANDS; b++) begin
      address_select.band_gain[b] = access_addr == A_BAND_GAIN + 16'(b);
      address_select.target_phase[b] = access_addr == A_TARGET_PHASE + 16'(b);
      address_select.band_null[b] = access_addr == A_NULL + 16'(b);
    end

    for (int f = 0; f < FILTERS; f++) begin
      for (int n = 0; n < BANDS; n++) address_tap[f][n] = access_addr == A_TAP_BASE + 16'(4 * f + n);
    end

    address_control = access_addr == A_CONTROL;
    address_commit = access_addr == A_COMMIT;
    address_frame = access_addr == A_FRAME;
    address_status = access_addr == A_EST_STATUS;
    writable = (|address_select) | address_control | address_commit;
    readable = writable | address_frame | address_status | (|address_tap);
  end

  // DECODE REGISTERS
  // The selects are registered to leave the read word's cycle to the AND-OR
  // tree and to the tap words, which come from filters across the die.
  marks_t select;
  logic [FILTERS-1:0][BANDS-1:0] tap_select;
  logic control_hit;
  logic commit_hit;
  logic frame_hit;
  logic status_hit;
  logic unknown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      tap_select <= '0;
      control_hit <= 1'b0;
      commit_hit <= 1'b0;
      frame_hit <= 1'b0;
      status_hit <= 1'b0;
      unknown <= 1'b0;
    end else begin
      select <= address_select;
      tap_select <= address_tap;
      control_hit <= address_control;
      commit_hit <= address_commit;
      frame_hit <= address_frame;
      status_hit <= address_status;
      unknown <= access_write ? ~writable : ~readable;
    end
  end

  // READ WORD
  // Committed registers read their active copy. Every term is masked by its
  // own select, so the word is an AND-OR tree rather than a priority chain.
  // The tree is split over the access cycle and the one after it. The taps
  // of each filter, which come from across the die, are ORed into a register
  // of their own, and the last cycle ORs those with the local word.
  logic commit_open;
  logic commit_held;                 // written, not yet copied to staged
  logic [12:0] cycle_count;
  logic [15:0] frame_count;
  logic [31:0] local_word;
  logic [FILTERS-1:0][31:0] filter_word;

  always_comb begin
    local_word = 32'h0000_0000;
    local_word |= control_hit ? {31'h0, est_enable} : 32'h0;
    local_word |= commit_hit ? {30'h0, upd_busy, commit_open} : 32'h0;
    local_word |= frame_hit ? {frame_count, 3'h0, cycle_count} : 32'h0;
    local_word |= status_hit ? {update_count, est_count, 5'h00, est_kind} : 32'h0;
    local_word |= select.est_frames ? 32'(active.est_frames) : 32'h0;
    local_word |= select.mon_offset ? 32'(active.mon_offset) : 32'h0;
    local_word |= select.null_step ? 32'(active.null_step) : 32'h0;
    for (int k = 0; k < PICKUPS; k++) begin
      local_word |= select.delay_diff[k] ? 32'(active.delay_diff[k]) : 32'h0;
      local_word |= select.delay_sum[k] ? 32'(active.delay_sum[k]) : 32'h0;
      local_word |= select.sum_weight[k] ? 32'(active.sum_weight[k]) : 32'h0;
      local_word |= select.pick_weight[k] ? 32'(active.pick_weight[k]) : 32'h0;
      local_word |= select.frac_delay[k] ? 32'(active.frac_delay[k]) : 32'h0;
      for (int b = 0; b < BANDS; b++) local_word |= select.band_phase[k][b] ? 32'(active.band_phase[k][b]) : 32'h0;
    end
    for (int b = 0; b < BANDS; b++) begin
      local_word |= select.band_gain[b] ? 32'(active.band_gain[b]) : 32'h0;
      local_word |= select.target_phase[b] ? 32'(active.target_phase[b]) : 32'h0;
      local_word |= select.band_null[b] ? active.band_null[b] : 32'h0;
    end
  end

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      filter_word[f] = 32'h0000_0000;
      for (int n = 0; n < BANDS; n++) filter_word[f] |= tap_select[f][n] ? taps_active[f][n] : 32'h0;
    end
  end

  logic [31:0] local_read;
  logic [FILTERS-1:0][31:0] filter_read;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answering <= 1'b0;
      local_read <= 32'h0000_0000;
      filter_read <= '0;
    end else begin
      answering <= executing;
      local_read <= local_word;
      filter_read <= filter_word;
    end
  end

  always_comb begin
    read_word = local_read;
    for (int f = 0; f < FILTERS; f++) read_word |= filter_read[f];
  end

  // RING ACCESS
  // A write is carried out two cycles after the capture, and the acknowledge
  // follows one cycle later for reads and writes alike. The acknowledge rises
  // with its result only while the request seen then carries the words of
  // the access, and stays high until the request falls. An access whose
  // request has gone by then is not answered, so no short acknowledge can
  // meet the node's next request. An access taken from before a stop of
  // clk_dsp is not answered for a later request either, unless that request
  // is the same access, and the later request is taken next.
  logic ring_write;
  logic same_request;
  logic answer;
  marks_t write_select;

  assign ring_write = executing & access_write;
  assign write_select = ring_write ? select : '0;
  assign same_request = req_words == {access_write, access_addr, access_wdata, access_tag};
  assign answer = answering & req_seen & same_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      est_enable <= 1'b0;
    end else begin
      if (answer) ack <= 1'b1;
      else if (!req_seen) ack <= 1'b0;

      if (ring_write && control_hit) est_enable <= access_wdata[0];
    end
  end

  // The answer's words have no reset. The node can still take them for a few
  // clk_ring cycles after rst_n has cleared the acknowledge, so they keep the
  // last answer until the next one.
  always_ff @(posedge clk) begin
    if (answer) begin
      ack_rdata <= access_write ? 32'h0000_0000 : read_word;
      ack_unknown <= unknown;
      ack_tag <= access_tag;
    end
  end

  // COMMIT SEQUENCE
  // A commit is carried out only while no set is computed, armed or being
  // swapped in and the updater is idle, so the staged copy stays fixed from
  // the start of a computation until every filter has swapped. A held commit
  // and a finished kind are served in the order in which they arose: a kind
  // that was waiting at the commit write is measured first, and a kind that
  // finishes while the commit is held waits for the commit's set.
  logic commit_write;
  logic kind_ahead;                  // the waiting kind finished before the held commit
  logic commit_staged;               // copied, its set not yet active
  logic carry;
  logic computing;
  logic computing_next;
  logic armed;
  logic armed_next;
  logic apply_set;
  logic [4:0] swap_hold;
  logic [4:0] swap_hold_next;
  logic boundary_change;
  logic select_last;

  assign commit_write = ring_write & commit_hit & access_wdata[0];
  assign commit_open = commit_held | commit_staged;
  assign commit_first = commit_held & ~kind_ahead;
  assign carry = commit_first & ~recompute_req & ~computing & ~taps_ready & ~swap_busy & ~upd_busy;

  assign computing_next = carry | (computing & ~(taps_ready & (~recompute_req | recompute_ack)));
  assign apply_set = (armed | taps_ready) & (cycle_count == LAST_CYCLE);
  assign armed_next = (armed | taps_ready) & ~apply_set;

  always_comb begin
    if (apply_set) swap_hold_next = SWAP_HOLD;
    else if (swap_hold != 5'd0) swap_hold_next = swap_hold - 5'd1;
    else swap_hold_next = 5'd0;
  end

  assign boundary_change = (staged.delay_diff != active.delay_diff)
                         | (staged.delay_sum != active.delay_sum)
                         | (staged.mon_offset != active.mon_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_held <= 1'b0;
      kind_ahead <= 1'b0;
      commit_staged <= 1'b0;
      recompute_req <= 1'b0;
      computing <= 1'b0;
      armed <= 1'b0;
      swap_hold <= 5'd0;
      swap_busy <= 1'b0;
    end else begin
      commit_held <= (commit_held | commit_write) & ~carry;
      kind_ahead <= kind_ready & (kind_ahead | ~commit_held);

      if (carry) commit_staged <= 1'b1;
      else if (apply_set && !computing_next && !recompute_req) commit_staged <= 1'b0;

      if (carry) recompute_req <= 1'b1;
      else if (recompute_ack) recompute_req <= 1'b0;

      computing <= computing_next;
      armed <= armed_next;
      swap_hold <= swap_hold_next;
      swap_busy <= armed_next | (swap_hold_next != 5'd0);
    end
  end

  // PENDING, STAGED AND ACTIVE
  // Every copy holds its value for thousands of cycles, so each field of the
  // pending and staged copies, and the active copy as a whole, has a clock
  // gate driven by its own load term, and no register keeps a hold
  // multiplexer. A pending field loads on a ring write of its register. A
  // staged field loads on a carry that finds it marked, or on an updater
  // write, and a marked commit overwrites a value that the updater writes in
  // the same cycle.
  marks_t carry_marks;
  marks_t updater_marks;
  settings_t written_value;
  settings_t updater_value;

  assign carry_marks = carry ? marks : '0;
  assign written_value = spread(access_wdata);
  assign updater_value = spread(upd_data);

  always_comb begin
    updater_marks = '0;
    for (int k = 0; k < PICKUPS; k++) begin
      for (int b = 0; b < BANDS; b++) updater_marks.band_phase[k][b] = upd_we && upd_sel == 5'(4 * k + b);
    end
    for (int b = 0; b < BANDS; b++) updater_marks.band_null[b] = upd_we && upd_sel == 5'(16 + b);
  end

  for (genvar m = 0; m < $bits(marks_t); m++) begin : g_field
    localparam int LOW = field_low(m);
    localparam int WIDTH = field_width(m);
    logic clk_pending;
    logic clk_staged;
    logic [WIDTH-1:0] pending_field;
    logic [WIDTH-1:0] staged_field;

    clock_gate u_cg_pending (
      .clk         (clk),
      .enable      (write_select[m]),
      .test_enable (test_enable),
      .gclk        (clk_pending)
    );

    always_ff @(posedge clk_pending or negedge rst_n) begin
      if (!rst_n) pending_field <= '0;
      else pending_field <= written_value[LOW +: WIDTH];
    end

    clock_gate u_cg_staged (
      .clk         (clk),
      .enable      (carry_marks[m] | updater_marks[m]),
      .test_enable (test_enable),
      .gclk        (clk_staged)
    );

    always_ff @(posedge clk_staged or negedge rst_n) begin
      if (!rst_n) staged_field <= '0;
      else staged_field <= carry_marks[m] ? pending[LOW +: WIDTH] : updater_value[LOW +: WIDTH];
    end

    assign pending[LOW +: WIDTH] = pending_field;
    assign staged[LOW +: WIDTH] = staged_field;
  end

  logic clk_active;

  clock_gate u_cg_active (
    .clk         (clk),
    .enable      (apply_set),
    .test_enable (test_enable),
    .gclk        (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) active <= '0;
    else active <= staged;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) marks <= '0;
    else marks <= (carry ? '0 : marks) | write_select;
  end

  // FRAME COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 13'd0;
      frame_count <= 16'd0;
      frame_start <= 1'b1;
      apply <= 1'b0;
      abandon <= 1'b0;
      discard <= 1'b0;
      select_last <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 13'd1;
      if (cycle_count == LAST_CYCLE) frame_count <= frame_count + 16'd1;
      frame_start <= cycle_count == LAST_CYCLE;
      apply <= apply_set;
      abandon <= (apply_set & boundary_change) | (dsp_select ^ select_last);
      discard <= apply_set & boundary_change;
      select_last <= dsp_select;
    end
  end

  // OUTPUTS
  assign est_frames = active.est_frames;
  assign mon_offset = active.mon_offset;
  assign null_step = staged.null_step;
  assign delay_diff = staged.delay_diff;
  assign delay_sum = staged.delay_sum;
  assign sum_weight = staged.sum_weight;
  assign pick_weight = staged.pick_weight;
  assign frac_delay = staged.frac_delay;
  assign band_gain = staged.band_gain;
  assign target_phase = staged.target_phase;
  assign band_phase = staged.band_phase;
  assign band_null = staged.band_null;

endmodule
