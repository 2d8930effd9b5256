`timescale 1ns/1ps
// Bit-exact prediction of every kicker sample from the plate samples, the
// active delays and weights, and the taps read back over the ring.
module scoreboard
  import gesso_pkg::*;
  import gesso_tb_pkg::*;
(
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  input  logic [PICKUPS:0][9:0] a_i,
  input  logic [PICKUPS:0][9:0] a_q,
  input  logic [PICKUPS:0] a_valid,
  input  logic [PICKUPS:0][9:0] b_i,
  input  logic [PICKUPS:0][9:0] b_q,
  input  logic [PICKUPS:0] b_valid,
  input  logic [11:0] kick_i,
  input  logic [11:0] kick_q,
  input  logic kick_valid
);

  localparam int DEPTH = 1 << 16;          // history kept, in cycles
  localparam int MAX_SETS = 64;
  localparam int STAGE3_TO_KICK = 8;
  localparam int MAX_ALIGN = 9;          // first sample searched up to this many edges after release
  localparam int MAX_HYPOTHESES = 48;

  // HISTORY BY BENCH CYCLE
  int cycle = 0;                             // edges of the selected clock so far
  int diff_i [DEPTH][PICKUPS];
  int diff_q [DEPTH][PICKUPS];
  int sum_i [DEPTH][PICKUPS];
  int sum_q [DEPTH][PICKUPS];
  bit sample_valid [DEPTH][PICKUPS];
  int seen_i [DEPTH];
  int seen_q [DEPTH];
  bit seen_valid [DEPTH];
  bit seen_known [DEPTH];
  int valid_inputs = 0;                      // edges with every pickup valid
  int valid_outputs = 0;                     // edges with kick_valid
  int saturated = 0;                         // edges with a kicker component at full scale

  // SETS IN ORDER OF THEIR START
  int set_start [MAX_SETS];
  int set_delay_diff [MAX_SETS][PICKUPS];
  int set_delay_sum [MAX_SETS][PICKUPS];
  int set_weight [MAX_SETS][PICKUPS];
  int set_tap_i [MAX_SETS][FILTERS][BANDS];
  int set_tap_q [MAX_SETS][FILTERS][BANDS];
  int sets = 0;

  // PENDING TRANSITION
  bit pending = 0;
  bit pending_known = 0;
  int pending_low = 0;
  int pending_high = 0;
  bit hypothesis_none = 0;
  int hypotheses [$];

  // ALIGNMENT AFTER A BLOCK RESET
  bit aligning = 0;
  int align_base = 0;
  int align_alive [$];
  int first_real = 0;

  // CHECK PROGRESS
  int next_check = 0;
  int check_from = NEVER;
  int hold_at = NEVER;
  int boundary_phase = -1;
  int checked = 0;
  bit enable_record = 0;

  initial begin
    sets = 1;
    set_start[0] = -NEVER;
    for (int pickup = 0; pickup < PICKUPS; pickup++) begin
      set_delay_diff[0][pickup] = 0;
      set_delay_sum[0][pickup] = 0;
      set_weight[0][pickup] = 0;
    end
    for (int filter = 0; filter < FILTERS; filter++)
      for (int tap = 0; tap < BANDS; tap++) begin
        set_tap_i[0][filter][tap] = 0;
        set_tap_q[0][filter][tap] = 0;
      end
  end

  function automatic int slot(int index);
    return index & (DEPTH - 1);
  endfunction

  // RECORDING
  task automatic record_plates();
    int index;
    bit all_valid;
    index = cycle;
    all_valid = 1;
    for (int pickup = 0; pickup < PICKUPS; pickup++) begin
      int value_a_i, value_a_q, value_b_i, value_b_q;
      bit valid;
      valid = a_valid[pickup] === 1'b1 && b_valid[pickup] === 1'b1;
      value_a_i = sign_extend(32'(a_i[pickup]), 10);
      value_a_q = sign_extend(32'(a_q[pickup]), 10);
      value_b_i = sign_extend(32'(b_i[pickup]), 10);
      value_b_q = sign_extend(32'(b_q[pickup]), 10);
      sample_valid[slot(index)][pickup] = valid;
      diff_i[slot(index)][pickup] = valid ? value_a_i - value_b_i : 0;
      diff_q[slot(index)][pickup] = valid ? value_a_q - value_b_q : 0;
      sum_i[slot(index)][pickup] = valid ? value_a_i + value_b_i : 0;
      sum_q[slot(index)][pickup] = valid ? value_a_q + value_b_q : 0;
      all_valid &= valid;
    end
    if (all_valid) valid_inputs++;
    cycle++;
    if (check_from != NEVER && next_check >= check_from && cycle - next_check > DEPTH - 512) begin
      fail("scoreboard: checking fell behind the history");
      $finish;
    end
  endtask

  task automatic record_kicker();
    int index;
    index = cycle - 1;
    if (index < 0) return;
    seen_known[slot(index)] = !$isunknown({kick_i, kick_q, kick_valid});
    seen_i[slot(index)] = sign_extend(32'(kick_i), 12);
    seen_q[slot(index)] = sign_extend(32'(kick_q), 12);
    seen_valid[slot(index)] = kick_valid === 1'b1;
    if (seen_valid[slot(index)]) valid_outputs++;
    if (kick_i == 12'h7FF || kick_i == 12'h800 || kick_q == 12'h7FF || kick_q == 12'h800) saturated++;
  endtask

  always @(posedge clk_a) if (enable_record && !select_b) record_plates();
  always @(posedge clk_b) if (enable_record && select_b) record_plates();
  always @(negedge clk_a) if (enable_record && !select_b) record_kicker();
  always @(negedge clk_b) if (enable_record && select_b) record_kicker();

  // PREDICTION
  function automatic int set_for(int stage3_cycle, int pending_start);
    int found;
    found = 0;
    for (int index = 0; index < sets; index++) begin
      int start;
      start = (pending && index == sets - 1) ? pending_start : set_start[index];
      if (start <= stage3_cycle) found = index;
    end
    return found;
  endfunction

  function automatic void predict(input int edge_index, input int first_sample, input int pending_start,
                                  output int value_i, output int value_q, output bit valid);
    longint total_i;
    longint total_q;
    int newest;
    int tap_set;
    total_i = 0;
    total_q = 0;
    valid = 1;
    newest = edge_index - STAGE3_TO_KICK;
    tap_set = set_for(newest, pending_start);
    for (int tap = 0; tap < BANDS; tap++) begin
      int stage3;
      int line_set;
      longint weighted_i;
      longint weighted_q;
      longint combined_i;
      longint combined_q;
      bit combined_valid;
      stage3 = newest - tap;
      line_set = set_for(stage3, pending_start);
      weighted_i = 0;
      weighted_q = 0;
      combined_valid = 1;
      for (int pickup = 0; pickup < PICKUPS; pickup++) begin
        int source;
        longint x_i, x_q, h_i, h_q;

        // difference line and filter
        source = stage3 - 2 - set_delay_diff[line_set][pickup];
        if (source >= first_sample && source >= 0 && sample_valid[slot(source)][pickup]) begin
          x_i = diff_i[slot(source)][pickup];
          x_q = diff_q[slot(source)][pickup];
        end else begin
          x_i = 0;
          x_q = 0;
          valid = 0;
        end
        h_i = set_tap_i[tap_set][pickup][tap];
        h_q = set_tap_q[tap_set][pickup][tap];
        total_i += x_i * h_i - x_q * h_q;
        total_q += x_i * h_q + x_q * h_i;

        // sum line and weight
        source = stage3 - 2 - set_delay_sum[line_set][pickup];
        if (source >= first_sample && source >= 0 && sample_valid[slot(source)][pickup]) begin
          weighted_i += longint'(set_weight[line_set][pickup]) * sum_i[slot(source)][pickup];
          weighted_q += longint'(set_weight[line_set][pickup]) * sum_q[slot(source)][pickup];
        end else begin
          combined_valid = 0;
        end
      end
      combined_i = saturate(round_shift(weighted_i, 10), CSUM_W);
      combined_q = saturate(round_shift(weighted_q, 10), CSUM_W);
      valid &= combined_valid;
      total_i -= combined_i * set_tap_i[tap_set][PICKUPS][tap] - combined_q * set_tap_q[tap_set][PICKUPS][tap];
      total_q -= combined_i * set_tap_q[tap_set][PICKUPS][tap] + combined_q * set_tap_i[tap_set][PICKUPS][tap];
    end
    value_i = int'(saturate(round_shift(total_i, 14), KICK_W));
    value_q = int'(saturate(round_shift(total_q, 14), KICK_W));
  endfunction

  function automatic bit agrees(int edge_index, int first_sample, int pending_start);
    int value_i, value_q;
    bit valid;
    predict(edge_index, first_sample, pending_start, value_i, value_q, valid);
    return seen_known[slot(edge_index)] && seen_i[slot(edge_index)] == value_i && seen_q[slot(edge_index)] == value_q
           && seen_valid[slot(edge_index)] == valid;
  endfunction

  function automatic string describe(int edge_index, int first_sample, int pending_start);
    int value_i, value_q;
    bit valid;
    predict(edge_index, first_sample, pending_start, value_i, value_q, valid);
    if (!seen_known[slot(edge_index)])
      return $sformatf("kicker unknown in cycle %0d", edge_index);
    return $sformatf("cycle %0d kicker (%0d, %0d, valid %0d), expected (%0d, %0d, valid %0d)",
                     edge_index, seen_i[slot(edge_index)], seen_q[slot(edge_index)], seen_valid[slot(edge_index)],
                     value_i, value_q, valid);
  endfunction

  // CHECKING
  task automatic check_until(int limit);
    if (limit > hold_at - 1) limit = hold_at - 1;
    if (limit > cycle - 2) limit = cycle - 2;
    while (next_check <= limit) begin
      int edge_index;
      edge_index = next_check;
      if (edge_index < check_from) begin
        next_check++;
        continue;
      end
      if (pending && !pending_known && edge_index - STAGE3_TO_KICK >= pending_low) break;

      if (aligning) begin
        check_alignment(edge_index);
      end else if (pending && edge_index - STAGE3_TO_KICK >= pending_low) begin
        check_transition(edge_index);
      end else begin
        if (!agrees(edge_index, first_real, NEVER)) fail(describe(edge_index, first_real, NEVER));
      end
      checked++;
      next_check++;
    end
  endtask

  task automatic check_alignment(int edge_index);
    for (int index = align_alive.size() - 1; index >= 0; index--)
      if (!agrees(edge_index, align_base + align_alive[index], NEVER)) align_alive.delete(index);
    if (align_alive.size() == 0) begin
      fail({"after reset no first plate sample within ", $sformatf("%0d", MAX_ALIGN),
            " edges explains the kicker: ", describe(edge_index, align_base, NEVER)});
      first_real = align_base;
      aligning = 0;
    end else if (edge_index > align_base + MAX_ALIGN + STAGE3_TO_KICK + 2 + BANDS + 16) begin
      first_real = align_base + align_alive[0];
      aligning = 0;
      if (align_alive[0] > 7)
        fail($sformatf("first plate sample taken %0d clk_a edges after the reset release, more than eight cycles",
                       align_alive[0] + 1));
    end
  endtask

  task automatic check_transition(int edge_index);
    int newest;
    newest = edge_index - STAGE3_TO_KICK;
    if (hypothesis_none && newest <= pending_high) begin
      if (hypotheses.size() >= MAX_HYPOTHESES) void'(hypotheses.pop_front());
      hypotheses.push_back(newest);
    end
    if (newest > pending_high) hypothesis_none = 0;
    if (hypothesis_none && !agrees(edge_index, first_real, NEVER)) hypothesis_none = 0;
    for (int index = hypotheses.size() - 1; index >= 0; index--)
      if (!agrees(edge_index, first_real, hypotheses[index])) hypotheses.delete(index);

    if (!hypothesis_none && hypotheses.size() == 0) begin
      fail({"kicker sample matches neither the old set nor the new one: old ",
            describe(edge_index, first_real, NEVER), "; new from this cycle ",
            describe(edge_index, first_real, newest)});
      resolve(newest);
    end else if (!hypothesis_none && (hypotheses.size() == 1 || newest - BANDS > hypotheses[$])) begin
      resolve(hypotheses[0]);
    end
  endtask

  // Sets start on frame boundaries, which keep one phase against the first
  // sample as long as the clock stays put.
  task automatic resolve(int start);
    int phase;
    set_start[sets - 1] = start;
    pending = 0;
    hypotheses.delete();
    phase = (start - first_real) % FRAME_CYCLES;
    $display("scoreboard: set %0d applies from stage-3 cycle %0d, frame phase %0d", sets - 1, start, phase);
    if (boundary_phase >= 0 && phase != boundary_phase)
      fail($sformatf("set %0d applied at frame phase %0d, the previous one at %0d", sets - 1, phase, boundary_phase));
    boundary_phase = phase;
  endtask

  // CONTROL FROM THE RUN
  task automatic expect_transition(int low);
    if (pending) fail("scoreboard: a transition is already pending");
    pending = 1;
    pending_known = 0;
    pending_low = low;
    pending_high = NEVER;
    if (sets >= MAX_SETS) begin
      fail("scoreboard: too many sets");
      $finish;
    end
    sets++;
  endtask

  task automatic describe_transition(int high, int delay_diff [PICKUPS], int delay_sum [PICKUPS],
                                     int weight [PICKUPS], int tap_i [FILTERS][BANDS],
                                     int tap_q [FILTERS][BANDS]);
    int index;
    index = sets - 1;
    set_start[index] = NEVER;
    for (int pickup = 0; pickup < PICKUPS; pickup++) begin
      set_delay_diff[index][pickup] = delay_diff[pickup];
      set_delay_sum[index][pickup] = delay_sum[pickup];
      set_weight[index][pickup] = weight[pickup];
    end
    for (int filter = 0; filter < FILTERS; filter++)
      for (int tap = 0; tap < BANDS; tap++) begin
        set_tap_i[index][filter][tap] = tap_i[filter][tap];
        set_tap_q[index][filter][tap] = tap_q[filter][tap];
      end
    pending_high = high;
    pending_known = 1;
    hypothesis_none = 1;
    hypotheses.delete();
    check_until(cycle);
  endtask

  function automatic int transition_start();
    return pending ? -1 : set_start[sets - 1];
  endfunction

  // Outputs from stop on are not checked until resume; nothing is checked past
  // a hold until it is released.
  task automatic hold(int stop);
    check_until(stop - 1);
    hold_at = stop;
  endtask

  task automatic resume(int from);
    hold_at = NEVER;
    boundary_phase = -1;
    if (from > check_from) check_from = from;
    if (next_check < from) next_check = from;
  endtask

  // The block reset clears every setting and the pipeline; the first plate
  // sample after the release is found by search.
  task automatic block_reset(int asserted, int released);
    if (pending) begin
      note("scoreboard: a pending set was cleared by the reset");
      pending = 0;
      sets--;
    end
    sets++;
    set_start[sets - 1] = asserted;
    for (int pickup = 0; pickup < PICKUPS; pickup++) begin
      set_delay_diff[sets - 1][pickup] = 0;
      set_delay_sum[sets - 1][pickup] = 0;
      set_weight[sets - 1][pickup] = 0;
    end
    for (int filter = 0; filter < FILTERS; filter++)
      for (int tap = 0; tap < BANDS; tap++) begin
        set_tap_i[sets - 1][filter][tap] = 0;
        set_tap_q[sets - 1][filter][tap] = 0;
      end
    aligning = 1;
    boundary_phase = -1;
    align_base = released;
    align_alive.delete();
    for (int offset = 0; offset <= MAX_ALIGN; offset++) align_alive.push_back(offset);
    hold_at = NEVER;
    check_from = released;
    next_check = released;
  endtask

  task automatic finish();
    check_until(cycle);
    if (pending) fail("scoreboard: a set change was never resolved");
    if (aligning) fail("scoreboard: the first sample after the reset was never found");
    $display("scoreboard: %0d kicker samples checked of %0d cycles, %0d valid, %0d at full scale",
             checked, cycle, valid_outputs, saturated);
  endtask

endmodule
