// Word lengths and the reciprocal table of the update arithmetic.
package upd_pkg;

  // STATE HALF WORD
  // Slope a is unsigned with 18 fraction bits per code, intercept b signed with
  // 8 fraction bits. The covariance belongs to (1024 a, b), whose fraction
  // bits are then both STATE_FRAC.
  localparam int SLOPE_BITS     = 16;
  localparam int SLOPE_FRAC     = 18;
  localparam int INTERCEPT_BITS = 16;
  localparam int INTERCEPT_FRAC = 8;
  localparam int STATE_FRAC     = 8;
  localparam int SLOPE_MIN      = 16384;   // a = 1/16, gain 16

  // SAMPLE PATH
  localparam int CURRENT_BITS = 12;
  localparam int SENSE_V_BITS   = 10;
  localparam int ROOT_FRAC    = 11;        // sqrt(I), truncated
  localparam int ROOT_BITS    = 6 + ROOT_FRAC;
  localparam int ERROR_FRAC   = 9;         // innovation e, rounded and saturated
  localparam int ERROR_BITS   = 7 + ERROR_FRAC;

  // FOLDED GAINS
  // gain_k carries M1a, M1b, M2a, M2b from bit 0 up, M1 = K1 - (h2'K1) K2 and
  // M2 = K2, so that theta2 = theta + M1 e1 + M2 e2 with both innovations
  // taken from the old theta.
  localparam int FOLD_FRAC   = 12;
  localparam int FOLD_BITS   = 3 + FOLD_FRAC;
  localparam int GAIN_K_BITS = 4 * FOLD_BITS;

  // COVARIANCE AND GAINS IN RLS_GAIN
  localparam int P_BITS    = 32;
  localparam int P_FRAC    = 24;
  localparam int WORK_FRAC = 24;           // g, s, K and c
  localparam int K_BITS    = 4 + WORK_FRAC;

  // RECIPROCAL OF THE SLOPE
  // The clamped slope is normalized to x in [2^15, 2^16) and 2^(16+RECIP_FRAC)/x
  // is read from a table of chords, each lowered by half its largest gap.
  localparam int RECIP_FRAC   = 16;
  localparam int RECIP_BITS   = RECIP_FRAC + 1;
  localparam int SEGMENT_BITS = 6;
  localparam int OFFSET_BITS  = 15 - SEGMENT_BITS;
  localparam int STEP_BITS    = 11;
  localparam int SEGMENTS     = 1 << SEGMENT_BITS;

  // TILE CODES
  localparam int PARAM_BITS = 12;

  function automatic longint recip_nearest(longint x);
    return ((longint'(1) <<< (17 + RECIP_FRAC)) / x + 1) >>> 1;
  endfunction

  function automatic logic [SEGMENTS-1:0][RECIP_BITS-1:0] recip_base_table();
    logic [SEGMENTS-1:0][RECIP_BITS-1:0] table_out;
    longint start;
    longint f0;
    longint f1;
    longint middle;
    for (int index = 0; index < SEGMENTS; index++) begin
      start = (longint'(1) <<< 15) + (longint'(index) <<< OFFSET_BITS);
      f0 = recip_nearest(start);
      f1 = recip_nearest(start + (longint'(1) <<< OFFSET_BITS));
      middle = recip_nearest(start + (longint'(1) <<< (OFFSET_BITS - 1)));
      table_out[index] = RECIP_BITS'(f0 - ((f0 + f1 - 2 * middle) >>> 2));
    end
    return table_out;
  endfunction

  function automatic logic [SEGMENTS-1:0][STEP_BITS-1:0] recip_step_table();
    logic [SEGMENTS-1:0][STEP_BITS-1:0] table_out;
    longint start;
    for (int index = 0; index < SEGMENTS; index++) begin
      start = (longint'(1) <<< 15) + (longint'(index) <<< OFFSET_BITS);
      table_out[index] = STEP_BITS'(recip_nearest(start) - recip_nearest(start + (longint'(1) <<< OFFSET_BITS)));
    end
    return table_out;
  endfunction

  localparam logic [SEGMENTS-1:0][RECIP_BITS-1:0] RECIP_BASE = recip_base_table();
  localparam logic [SEGMENTS-1:0][STEP_BITS-1:0]  RECIP_STEP = recip_step_table();

endpackage
