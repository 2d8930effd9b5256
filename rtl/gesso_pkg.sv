// Shared sizes and register addresses of the cooling combiner.
package gesso_pkg;

  // SIZING
  parameter int BANDS = 3;          // taps per filter, one per band (2 to 4)
  parameter int PICKUPS = 4;
  parameter int FILTERS = PICKUPS + 1;   // four difference filters, then the sum filter

  // WIDTHS
  parameter int PLATE_W = 10;       // digitizer I and Q
  parameter int DIFF_W = 11;        // difference and sum of two plates
  parameter int CSUM_W = 12;        // combined, weighted sum
  parameter int KICK_W = 12;        // kicker I and Q
  parameter int TAP_W = 16;         // tap I and Q, 1.0 = 2**14
  parameter int TAP_FRAC = 14;
  parameter int WEIGHT_W = 12;      // weights, 1.0 = 2**10
  parameter int GAIN_W = 12;        // band gain, 1.0 = 2**11
  parameter int PHASE_W = 16;       // angles, one turn = 2**16
  parameter int DFIR_W = DIFF_W + TAP_W + 2;   // difference filter output
  parameter int SFIR_W = CSUM_W + TAP_W + 2;   // sum filter output

  // TIMING
  parameter int FRAME_CYCLES = 8192;
  parameter int SUM_TO_KICK = 4;    // cycles from the sum filter input to the kicker port

  // RING-LOCAL ADDRESSES
  parameter logic [15:0] A_ID = 16'h0000;
  parameter logic [15:0] A_CLOCK_SELECT = 16'h0001;
  parameter logic [15:0] A_RING_STATUS = 16'h0002;

  // DATA PATH ADDRESSES
  parameter logic [15:0] A_CONTROL = 16'h0100;
  parameter logic [15:0] A_COMMIT = 16'h0101;
  parameter logic [15:0] A_FRAME = 16'h0102;
  parameter logic [15:0] A_EST_STATUS = 16'h0103;
  parameter logic [15:0] A_EST_FRAMES = 16'h0104;
  parameter logic [15:0] A_MON_OFFSET = 16'h0105;
  parameter logic [15:0] A_NULL_STEP = 16'h0106;
  parameter logic [15:0] A_PICKUP_BASE = 16'h0110;   // + 16 * pickup
  parameter logic [15:0] A_BAND_GAIN = 16'h0150;     // + band
  parameter logic [15:0] A_TARGET_PHASE = 16'h0154;  // + band
  parameter logic [15:0] A_NULL = 16'h0158;          // + band
  parameter logic [15:0] A_TAP_BASE = 16'h0200;      // + 4 * filter + tap

  // OFFSETS WITHIN A PICKUP'S BLOCK
  parameter int P_DELAY_DIFF = 0;
  parameter int P_DELAY_SUM = 1;
  parameter int P_SUM_WEIGHT = 2;
  parameter int P_PICK_WEIGHT = 3;
  parameter int P_FRAC_DELAY = 4;
  parameter int P_BAND_PHASE = 8;   // + band

  parameter logic [31:0] ID_VALUE = {16'h7CC0, 8'(BANDS), 8'h01};

endpackage
