// SETTINGS SHADOW
// Committed settings by address offset from 0x0100, as the specification
// keeps them: pending with a written mark, staged, and active.
localparam int SLOTS = 'h60;

logic [31:0] pending [SLOTS];
bit marked [SLOTS];
logic [31:0] staged [SLOTS];
logic [31:0] active [SLOTS];
logic [31:0] control_value;
logic clock_select_value;

typedef enum int {UNKNOWN_REG, READ_ONLY, READ_WRITE, COMMITTED} access_t;

function automatic access_t access_of(logic [15:0] address);
  int offset;
  if (address == A_ID || address == A_RING_STATUS) return READ_ONLY;
  if (address == A_CLOCK_SELECT) return READ_WRITE;
  if (address == A_CONTROL || address == A_COMMIT) return READ_WRITE;
  if (address == A_FRAME || address == A_EST_STATUS) return READ_ONLY;
  if (address == A_EST_FRAMES || address == A_MON_OFFSET || address == A_NULL_STEP) return COMMITTED;
  if (address >= A_PICKUP_BASE && address < A_PICKUP_BASE + 16 * PICKUPS) begin
    offset = (address - A_PICKUP_BASE) % 16;
    if (offset <= P_FRAC_DELAY) return COMMITTED;
    if (offset >= P_BAND_PHASE && offset < P_BAND_PHASE + BANDS) return COMMITTED;
    return UNKNOWN_REG;
  end
  if (address >= A_BAND_GAIN && address < A_BAND_GAIN + BANDS) return COMMITTED;
  if (address >= A_TARGET_PHASE && address < A_TARGET_PHASE + BANDS) return COMMITTED;
  if (address >= A_NULL && address < A_NULL + BANDS) return COMMITTED;
  if (address >= A_TAP_BASE && address < A_TAP_BASE + 4 * FILTERS && (address - A_TAP_BASE) % 4 < BANDS)
    return READ_ONLY;
  return UNKNOWN_REG;
endfunction

function automatic logic [31:0] field_mask(logic [15:0] address);
  int offset;
  if (address == A_EST_FRAMES || address == A_MON_OFFSET) return 32'hFF;
  if (address == A_NULL_STEP) return 32'hFFFF;
  if (address >= A_PICKUP_BASE && address < A_PICKUP_BASE + 16 * PICKUPS) begin
    offset = (address - A_PICKUP_BASE) % 16;
    if (offset == P_SUM_WEIGHT || offset == P_PICK_WEIGHT) return 32'hFFF;
    if (offset >= P_BAND_PHASE) return 32'hFFFF;
    return 32'hFF;
  end
  if (address >= A_BAND_GAIN && address < A_BAND_GAIN + BANDS) return 32'hFFF;
  if (address >= A_TARGET_PHASE && address < A_TARGET_PHASE + BANDS) return 32'hFFFF;
  return 32'hFFFF_FFFF;
endfunction

function automatic int slot(logic [15:0] address);
  return int'(address) - int'(A_CONTROL);
endfunction

function automatic logic [15:0] pickup_address(int pickup, int offset);
  return A_PICKUP_BASE + 16'(16 * pickup + offset);
endfunction

function automatic int active_field(logic [15:0] address, int bits, bit is_signed);
  logic [31:0] value;
  value = active[slot(address)];
  return is_signed ? sign_extend(value, bits) : int'(value & ((32'h1 << bits) - 1));
endfunction

task automatic clear_shadow();
  for (int index = 0; index < SLOTS; index++) begin
    pending[index] = '0;
    marked[index] = 0;
    staged[index] = '0;
    active[index] = '0;
  end
  control_value = '0;
  clock_select_value = 1'b0;
endtask

// RING ACCESS WITH STATUS CHECKS
bit expect_failure = 0;             // set while the data path may be unreachable

task automatic check_status(logic [15:0] address, bit write, logic [7:0] status, output bit failed);
  access_t kind;
  bit expect_unknown;
  kind = access_of(address);
  expect_unknown = kind == UNKNOWN_REG || (write && kind == READ_ONLY);
  failed = status[1];
  if (status === 8'hFF) begin
    failed = 1;
    return;
  end
  if (status[2] != expect_unknown)
    fail($sformatf("%s of 0x%04h: status bit 2 is %0d, expected %0d", write ? "write" : "read",
                   address, status[2], expect_unknown));
  if (status[1] && !(expect_failure && address >= 16'h0100))
    fail($sformatf("%s of 0x%04h failed (status 0x%02h)", write ? "write" : "read", address, status));
  if (status[7:3] != 0) fail($sformatf("status bits 7 to 3 set to 0x%02h", status[7:3]));
endtask

task automatic write_register(logic [15:0] address, logic [31:0] data, output bit failed);
  logic [7:0] status;
  u_ring.write(address, data, status);
  check_status(address, 1'b1, status, failed);
  if (failed || status[2]) return;
  if (access_of(address) == COMMITTED) begin
    pending[slot(address)] = data & field_mask(address);
    marked[slot(address)] = 1;
  end
  if (address == A_CONTROL) control_value = data & 32'h1;
  if (address == A_CLOCK_SELECT) clock_select_value = data[0];
endtask

task automatic write_reg(logic [15:0] address, logic [31:0] data);
  bit failed;
  write_register(address, data, failed);
endtask

task automatic read_register(logic [15:0] address, output logic [31:0] data, output bit failed);
  logic [7:0] status;
  u_ring.read(address, data, status);
  check_status(address, 1'b0, status, failed);
  if (status[2] && data !== 32'h0) fail($sformatf("read of unknown 0x%04h returned 0x%08h", address, data));
endtask

task automatic read_reg(logic [15:0] address, output logic [31:0] data);
  bit failed;
  read_register(address, data, failed);
endtask

task automatic expect_reg(logic [15:0] address, logic [31:0] expected, string what);
  logic [31:0] data;
  bit failed;
  read_register(address, data, failed);
  if (!failed && data !== expected)
    fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
endtask

// Every committed setting reads back its active value.
task automatic check_active_readback(string what);
  for (int index = 0; index < SLOTS; index++) begin
    logic [15:0] address;
    address = A_CONTROL + 16'(index);
    if (access_of(address) == COMMITTED) expect_reg(address, active[index], what);
  end
endtask

// CASE FILES
logic [31:0] case_words [2048];
int case_writes = 0;
logic [15:0] case_address [256];
logic [31:0] case_data [256];
int case_tap_i [FILTERS][BANDS];
int case_tap_q [FILTERS][BANDS];

task automatic load_case(string name);
  int index;
  for (int word = 0; word < 2048; word++) case_words[word] = '0;
  $readmemh({"tests/cases/", name}, case_words);
  case_writes = case_words[0];
  index = 1;
  for (int write = 0; write < case_writes; write++) begin
    case_address[write] = case_words[index][15:0];
    case_data[write] = case_words[index + 1];
    index += 2;
  end
  for (int filter = 0; filter < FILTERS; filter++)
    for (int tap = 0; tap < BANDS; tap++) begin
      case_tap_i[filter][tap] = sign_extend(case_words[index], 16);
      case_tap_q[filter][tap] = sign_extend(case_words[index] >> 16, 16);
      index++;
    end
endtask

task automatic write_case();
  for (int write = 0; write < case_writes; write++) write_reg(case_address[write], case_data[write]);
endtask

// TAPS AND SETS
int tap_i [FILTERS][BANDS];
int tap_q [FILTERS][BANDS];

task automatic read_taps();
  for (int filter = 0; filter < FILTERS; filter++)
    for (int tap = 0; tap < BANDS; tap++) begin
      logic [31:0] data;
      read_reg(A_TAP_BASE + 16'(4 * filter + tap), data);
      tap_i[filter][tap] = sign_extend(data, 16);
      tap_q[filter][tap] = sign_extend(data >> 16, 16);
    end
endtask

// The updater may differ from the exact taps by up to 4 units per component.
task automatic compare_case_taps(string what);
  for (int filter = 0; filter < FILTERS; filter++)
    for (int tap = 0; tap < BANDS; tap++) begin
      int error_i, error_q;
      error_i = tap_i[filter][tap] - case_tap_i[filter][tap];
      error_q = tap_q[filter][tap] - case_tap_q[filter][tap];
      if (error_i > 4 || error_i < -4 || error_q > 4 || error_q < -4)
        fail($sformatf("%s: TAP[%0d][%0d] is (%0d, %0d), model (%0d, %0d)", what, filter, tap,
                       tap_i[filter][tap], tap_q[filter][tap], case_tap_i[filter][tap], case_tap_q[filter][tap]));
    end
endtask

task automatic stage_marked();
  for (int index = 0; index < SLOTS; index++)
    if (marked[index]) begin
      staged[index] = pending[index];
      marked[index] = 0;
    end
endtask

task automatic describe_active(int high);
  int delay_diff [PICKUPS];
  int delay_sum [PICKUPS];
  int weight [PICKUPS];
  for (int pickup = 0; pickup < PICKUPS; pickup++) begin
    delay_diff[pickup] = active_field(pickup_address(pickup, P_DELAY_DIFF), 8, 0);
    delay_sum[pickup] = active_field(pickup_address(pickup, P_DELAY_SUM), 8, 0);
    weight[pickup] = active_field(pickup_address(pickup, P_SUM_WEIGHT), 12, 1);
  end
  u_score.describe_transition(high, delay_diff, delay_sum, weight, tap_i, tap_q);
endtask

// Polls COMMIT until bit 0 falls; returns the bench cycle of that read.
task automatic wait_commit_done(output int high);
  logic [31:0] data;
  int polls;
  data = 32'h1;
  polls = 0;
  while (data[0] && polls < 400) begin
    read_reg(A_COMMIT, data);
    polls++;
  end
  if (data[0]) fail("COMMIT bit 0 still set three frames after the commit");
  high = u_score.cycle;
endtask

task automatic commit_set(bit compare_taps, string what);
  int high;
  u_score.expect_transition(u_score.cycle);
  write_reg(A_COMMIT, 32'h1);
  stage_marked();
  wait_commit_done(high);
  for (int index = 0; index < SLOTS; index++) active[index] = staged[index];
  read_taps();
  if (compare_taps) compare_case_taps(what);
  describe_active(high);
endtask

// RESETS
task automatic start_up(realtime length);
  clear_shadow();
  #1;
  rst_n = 1'b0;
  rst_ring_n = 1'b0;
  reset_fall = $realtime;
  checking_reset_outputs = 1;
  #(length);
  release_block_reset(0);
  rst_ring_n = 1'b1;
  u_ring.watch_unknown = 1;
  u_ring.wait_cycles(4);
endtask

// rst_n returns clk_dsp to clk_a, so the bench follows it there.
task automatic assert_block_reset();
  u_score.hold(u_score.cycle - 1);
  u_switch.enable = 0;
  select_b = 1'b0;
  rst_n = 1'b0;
  reset_fall = $realtime;
  checking_reset_outputs = 1;
endtask

task automatic release_block_reset(int asserted);
  rst_n = 1'b1;
  checking_reset_outputs = 0;
  u_score.block_reset(asserted, u_score.cycle);
  clear_shadow();
endtask

task automatic block_reset_pulse(realtime length);
  int asserted;
  asserted = u_score.cycle;
  assert_block_reset();
  #(length);
  release_block_reset(asserted);
endtask

// CLOCK SWITCH
// The scoreboard stops at the write and resumes once the filter windows hold
// only samples taken on the new clock.
task automatic switch_clock(bit to_b, int settle_cycles);
  int largest_delay;
  u_score.hold(u_score.cycle);
  write_reg(A_CLOCK_SELECT, {31'h0, to_b});
  select_b = to_b;
  largest_delay = 0;
  for (int pickup = 0; pickup < PICKUPS; pickup++) begin
    if (active_field(pickup_address(pickup, P_DELAY_DIFF), 8, 0) > largest_delay)
      largest_delay = active_field(pickup_address(pickup, P_DELAY_DIFF), 8, 0);
    if (active_field(pickup_address(pickup, P_DELAY_SUM), 8, 0) > largest_delay)
      largest_delay = active_field(pickup_address(pickup, P_DELAY_SUM), 8, 0);
  end
  u_score.resume(u_score.cycle + settle_cycles + 12 + largest_delay + BANDS);
endtask

task automatic wait_cycles(int count);
  int target;
  target = u_score.cycle + count;
  while (u_score.cycle < target) begin
    if (select_b) @(posedge clk_b);
    else @(posedge clk_a);
  end
endtask
