// Update lane: per-sample RLS step, Vth and gain of the slope, tile read-modify-write.
module upd_lane
  import ocmp_pkg::*;
  import upd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // BATCH
  input  logic                   bat_start,
  input  logic [1:0]             bat_color,
  input  logic [SENSE_V_BITS-1:0] bat_v1,
  input  logic [SENSE_V_BITS-1:0] bat_v2,
  input  logic [GAIN_K_BITS-1:0] gain_k,
  output logic                   bat_done,
  output logic                   bat_skipped,
  output logic                   upd_busy,

  // SAMPLES
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [11:0]            smp_i1,
  input  logic [11:0]            smp_i2,
  input  logic                   smp_skip,
  input  logic [8:0]             smp_col,

  // STATE SRAM
  output logic                   st_req,
  output logic                   st_we,
  output logic [7:0]             st_addr,
  output logic [63:0]            st_wdata,
  input  logic                   st_gnt,
  input  logic                   st_rvalid,
  input  logic [63:0]            st_rdata,

  // TILES IN THE UPDATING SLOT
  output logic                   tu_req,
  output logic                   tu_we,
  output logic                   tu_par,
  output logic [5:0]             tu_word,
  output logic [63:0]            tu_wdata,
  input  logic                   tu_gnt,
  input  logic                   tu_rvalid,
  input  logic [63:0]            tu_rdata
);

  // SQUARE ROOT STAGING
  // Iteration j of the digit recurrence is followed by a register when bit j
  // of ROOT_CUT is set: four iterations in the first stage and three in the
  // second, while the remainder is at most 9 bits wide, then two a stage.
  localparam int ROOT_STEPS = ROOT_BITS;
  localparam logic [ROOT_STEPS-1:0] ROOT_CUT = 17'b1_0101_0101_0100_1000;

  function automatic int count_cuts(logic [ROOT_STEPS-1:0] cuts, int upto);
    int total;
    total = 0;
    for (int j = 0; j < upto; j++)
      total += int'(cuts[j]);
    return total;
  endfunction

  localparam int ROOT_STAGES = count_cuts(ROOT_CUT, ROOT_STEPS);
  localparam int UPDATE_SHIFT = FOLD_FRAC + ERROR_FRAC - STATE_FRAC;
  localparam int STATE_FIFO = 4;
  localparam int TILE_FIFO = 2;
  localparam int QUEUE = 2;

  logic advance;
  logic stall_q;

  assign advance = !stall_q;

  // BATCH REGISTERS
  logic                   active;
  logic [SENSE_V_BITS-1:0] v1;
  logic [SENSE_V_BITS-1:0] v2;
  logic signed [FOLD_BITS-1:0] m1a;
  logic signed [FOLD_BITS-1:0] m1b;
  logic signed [FOLD_BITS-1:0] m2a;
  logic signed [FOLD_BITS-1:0] m2b;
  logic [8:0]             taken;         // samples accepted
  logic                   skipped;

  // STATE READ FIFO
  logic [STATE_FIFO-1:0][63:0] state_fifo;
  logic [1:0]             state_head;
  logic [1:0]             state_tail;
  logic [2:0]             state_count;
  logic [1:0]             state_inflight;
  logic                   state_pop;

  // TILE READ FIFO
  logic [TILE_FIFO-1:0][63:0] tile_fifo;
  logic                   tile_head;
  logic                   tile_tail;
  logic [1:0]             tile_count;
  logic [1:0]             tile_inflight;
  logic                   tile_pop;

  // ADMISSION
  logic        accept;
  logic [63:0] state_word;
  logic [31:0] state_half;

  assign state_word = state_fifo[state_head];
  assign state_half = taken[0] ? state_word[63:32] : state_word[31:0];
  assign smp_ready = active && (taken != 9'(NUM_COLS)) && advance && (state_count != '0);
  assign accept = smp_valid && smp_ready;
  assign state_pop = accept && taken[0];

  // SIDE REGISTERS
  // Stage 0 is the sample register and stage k follows root stage k. The
  // one-bit stages are packed vectors. The sign-off's equivalence check reads
  // a one-bit unpacked array as a vector with element 0 at the top, so its
  // register names would pair stage k of the netlist with stage
  // ROOT_STAGES - k of the RTL.
  logic [ROOT_STAGES:0]             side_valid;
  logic [ROOT_STAGES:0]             side_skip;
  logic [SLOPE_BITS-1:0]            side_slope [ROOT_STAGES+1];
  logic signed [INTERCEPT_BITS-1:0] side_intercept [ROOT_STAGES+1];
  logic [CURRENT_BITS-1:0]          current_0 [2];
  logic [ROOT_BITS-1:0]             root_out [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= '0;
      side_skip <= '0;
      side_slope <= '{default: '0};
      side_intercept <= '{default: '0};
      current_0[0] <= '0;
      current_0[1] <= '0;
    end else if (advance) begin
      side_valid <= {side_valid[ROOT_STAGES-1:0], accept};
      side_skip <= {side_skip[ROOT_STAGES-1:0], smp_skip};
      side_slope[0] <= state_half[15:0];
      side_intercept[0] <= state_half[31:16];
      for (int k = 1; k <= ROOT_STAGES; k++) begin
        side_slope[k] <= side_slope[k-1];
        side_intercept[k] <= side_intercept[k-1];
      end
      current_0[0] <= smp_i1;
      current_0[1] <= smp_i2;
    end
  end

  // SQUARE ROOTS
  // Restoring recurrence on I << 2*ROOT_FRAC, one result bit per iteration.
  for (genvar u = 0; u < 2; u++) begin : g_root
    for (genvar j = 0; j < ROOT_STEPS; j++) begin : g_step
      logic [ROOT_BITS+1:0]    rem_prev;       // remainder entering iteration j
      logic [ROOT_BITS-1:0]    root_prev;      // root bits found before iteration j
      logic [CURRENT_BITS-1:0] current_prev;
      logic [ROOT_BITS+1:0]    rem_q;
      logic [ROOT_BITS-1:0]    root_q;
      logic [CURRENT_BITS-1:0] current_q;
      logic [1:0]   pair;
      logic [j+2:0] rem_in;
      logic [j+2:0] trial;
      logic [j+3:0] diff;
      logic         fits;
      logic [j+1:0] rem_next;
      logic [j:0]   root_next;

      if (j == 0) begin : g_head
        assign rem_prev = '0;
        assign root_prev = '0;
        assign current_prev = current_0[u];
      end else begin : g_link
        assign rem_prev = g_step[j-1].rem_q;
        assign root_prev = g_step[j-1].root_q;
        assign current_prev = g_step[j-1].current_q;
      end

      if (j < CURRENT_BITS / 2) begin : g_pair
        assign pair = current_prev[CURRENT_BITS-1-2*j -: 2];
      end else begin : g_zero
        assign pair = 2'b00;
      end

      if (j == 0) begin : g_first
        assign rem_in = {1'b0, pair};
        assign trial = 3'b001;
        assign root_next = fits;
      end else begin : g_next
        assign rem_in = {rem_prev[j:0], pair};
        assign trial = {1'b0, root_prev[j-1:0], 2'b01};
        assign root_next = {root_prev[j-1:0], fits};
      end

      assign diff = {1'b0, rem_in} - {1'b0, trial};
      assign fits = !diff[j+3];
      assign rem_next = fits ? diff[j+1:0] : rem_in[j+1:0];

      if (ROOT_CUT[j]) begin : g_cut
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            rem_q <= '0;
            root_q <= '0;
            current_q <= '0;
          end else if (advance) begin
            rem_q <= (ROOT_BITS+2)'(rem_next);
            root_q <= ROOT_BITS'(root_next);
            current_q <= current_prev;
          end
        end
      end else begin : g_pass
        assign rem_q = (ROOT_BITS+2)'(rem_next);
        assign root_q = ROOT_BITS'(root_next);
        assign current_q = current_prev;
      end
    end

    assign root_out[u] = g_step[ROOT_STEPS-1].root_q;
  end

  // PREDICTION
  // a V + b - 2^8 with 18 fraction bits, formed beside the last root stages
  // (the two halves of a V, their sum, then the intercept) and rounded up to
  // the root's 11 fraction bits by adding 2^7 - 1 before the shift. The
  // innovation then subtracts no more bits than the root has.
  localparam int PRED_BITS = 28;
  localparam int PRED_DROP = SLOPE_FRAC - ROOT_FRAC;
  localparam int PREDICTED_BITS = PRED_BITS - PRED_DROP;
  localparam int SLOPE_DRIVE_BITS = SLOPE_BITS + SENSE_V_BITS;

  logic [SLOPE_BITS+4:0]             product_low [2];
  logic [SLOPE_BITS+4:0]             product_high [2];
  logic [SLOPE_DRIVE_BITS-1:0]       slope_drive [2];
  logic signed [PRED_BITS-1:0]       pred_full [2];
  logic signed [PREDICTED_BITS-1:0]  predicted [2];
  logic [SENSE_V_BITS-1:0]           drive [2];
  logic [SLOPE_BITS+4:0]             slope_wide;

  assign drive[0] = v1;
  assign drive[1] = v2;
  assign slope_wide = (SLOPE_BITS+5)'(side_slope[ROOT_STAGES-3]);

  always_comb begin
    for (int u = 0; u < 2; u++)
      pred_full[u] = signed'(PRED_BITS'(slope_drive[u]))
                     + (PRED_BITS'(side_intercept[ROOT_STAGES-1]) <<< (SLOPE_FRAC - INTERCEPT_FRAC))
                     - PRED_BITS'(1 << (SLOPE_FRAC - ERROR_FRAC - 1)) + PRED_BITS'((1 << PRED_DROP) - 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '{default: '0};
      product_high <= '{default: '0};
      slope_drive <= '{default: '0};
      predicted <= '{default: '0};
    end else if (advance) begin
      for (int u = 0; u < 2; u++) begin
        product_low[u] <= slope_wide * (SLOPE_BITS+5)'(drive[u][4:0]);
        product_high[u] <= slope_wide * (SLOPE_BITS+5)'(drive[u][9:5]);
        slope_drive[u] <= SLOPE_DRIVE_BITS'({product_high[u], 5'b0}) + SLOPE_DRIVE_BITS'(product_low[u]);
        predicted[u] <= pred_full[u][PRED_BITS-1:PRED_DROP];
      end
    end
  end

  // INNOVATIONS
  // With the prediction rounded up, (y - predicted) / 4 rounded down equals
  // (y 2^7 - (a V + b - 2^8)) / 2^9 rounded down.
  localparam int ERROR_FULL = PREDICTED_BITS + 1;
  localparam int ERROR_DROP = ROOT_FRAC - ERROR_FRAC;
  localparam int SCALED_ERROR_BITS = ERROR_FULL - ERROR_DROP;

  function automatic logic signed [ERROR_BITS-1:0] innovation(logic [ROOT_BITS-1:0] root_value,
                                                             logic signed [PREDICTED_BITS-1:0] pred);
    logic signed [ERROR_FULL-1:0] full;
    logic signed [SCALED_ERROR_BITS-1:0] scaled;
    full = signed'(ERROR_FULL'(root_value)) - ERROR_FULL'(pred);
    scaled = full[ERROR_FULL-1:ERROR_DROP];
    if (scaled > signed'(SCALED_ERROR_BITS'({1'b0, {(ERROR_BITS-1){1'b1}}})))
      return {1'b0, {(ERROR_BITS-1){1'b1}}};
    if (scaled < signed'({{(SCALED_ERROR_BITS-ERROR_BITS){1'b1}}, 1'b1, {(ERROR_BITS-1){1'b0}}}))
      return {1'b1, {(ERROR_BITS-1){1'b0}}};
    return scaled[ERROR_BITS-1:0];
  endfunction

  logic                              valid_e;
  logic                              skip_e;
  logic [SLOPE_BITS-1:0]             slope_e;
  logic signed [INTERCEPT_BITS-1:0]  intercept_e;
  logic signed [ERROR_BITS-1:0]      error_e [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e <= 1'b0;
      skip_e <= 1'b0;
      slope_e <= '0;
      intercept_e <= '0;
      error_e <= '{default: '0};
    end else if (advance) begin
      valid_e <= side_valid[ROOT_STAGES];
      skip_e <= side_skip[ROOT_STAGES];
      slope_e <= side_slope[ROOT_STAGES];
      intercept_e <= side_intercept[ROOT_STAGES];
      for (int u = 0; u < 2; u++)
        error_e[u] <= innovation(root_out[u], predicted[u]);
    end
  end

  // GAIN PRODUCTS
  // Each M e is split at bit 8 of e: a signed high and an unsigned low part.
  localparam int PART_BITS = FOLD_BITS + 9;

  logic                              valid_p;
  logic                              skip_p;
  logic [SLOPE_BITS-1:0]             slope_p;
  logic signed [INTERCEPT_BITS-1:0]  intercept_p;
  logic signed [PART_BITS-1:0]       part_high [4];     // M1a e1, M1b e1, M2a e2, M2b e2
  logic signed [PART_BITS-1:0]       part_low [4];
  logic signed [PART_BITS-1:0]       fold_wide [4];
  logic signed [PART_BITS-1:0]       error_high [2];
  logic signed [PART_BITS-1:0]       error_low [2];

  assign fold_wide[0] = PART_BITS'(m1a);
  assign fold_wide[1] = PART_BITS'(m1b);
  assign fold_wide[2] = PART_BITS'(m2a);
  assign fold_wide[3] = PART_BITS'(m2b);

  for (genvar u = 0; u < 2; u++) begin : g_error_split
    assign error_high[u] = PART_BITS'(signed'(error_e[u][ERROR_BITS-1:8]));
    assign error_low[u] = PART_BITS'(error_e[u][7:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p <= 1'b0;
      skip_p <= 1'b0;
      slope_p <= '0;
      intercept_p <= '0;
      part_high <= '{default: '0};
      part_low <= '{default: '0};
    end else if (advance) begin
      valid_p <= valid_e;
      skip_p <= skip_e;
      slope_p <= slope_e;
      intercept_p <= intercept_e;
      for (int n = 0; n < 4; n++) begin
        part_high[n] <= fold_wide[n] * error_high[n / 2];
        part_low[n] <= fold_wide[n] * error_low[n / 2];
      end
    end
  end

  // STATE SUMS
  localparam int SUM_BITS = 33;

  logic                        valid_d;
  logic                        skip_d;
  logic [SLOPE_BITS-1:0]       slope_d;
  logic signed [INTERCEPT_BITS-1:0] intercept_d;
  logic signed [SUM_BITS-1:0]  sum_slope;
  logic signed [SUM_BITS-1:0]  sum_intercept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= 1'b0;
      skip_d <= 1'b0;
      slope_d <= '0;
      intercept_d <= '0;
      sum_slope <= '0;
      sum_intercept <= '0;
    end else if (advance) begin
      valid_d <= valid_p;
      skip_d <= skip_p;
      slope_d <= slope_p;
      intercept_d <= intercept_p;
      sum_slope <= signed'(SUM_BITS'({slope_p, {UPDATE_SHIFT{1'b0}}}))
                   + SUM_BITS'(1 << (UPDATE_SHIFT - 1))
                   + (SUM_BITS'(part_high[0]) <<< 8) + SUM_BITS'(part_low[0])
                   + (SUM_BITS'(part_high[2]) <<< 8) + SUM_BITS'(part_low[2]);
      sum_intercept <= (SUM_BITS'(intercept_p) <<< UPDATE_SHIFT)
                       + SUM_BITS'(1 << (UPDATE_SHIFT - 1))
                       + (SUM_BITS'(part_high[1]) <<< 8) + SUM_BITS'(part_low[1])
                       + (SUM_BITS'(part_high[3]) <<< 8) + SUM_BITS'(part_low[3]);
    end
  end

  // NEW STATE AND RECIPROCAL LOOKUP
  localparam int SCALED_BITS = SUM_BITS - UPDATE_SHIFT;

  logic signed [SCALED_BITS-1:0]    slope_scaled;
  logic signed [SCALED_BITS-1:0]    intercept_scaled;
  logic [SLOPE_BITS-1:0]            slope_new;
  logic signed [INTERCEPT_BITS-1:0] intercept_new;
  logic [SLOPE_BITS-1:0]            slope_clamped;
  logic                             normalize;
  logic [15:0]                      slope_norm;

  assign slope_scaled = sum_slope[SUM_BITS-1:UPDATE_SHIFT];
  assign intercept_scaled = sum_intercept[SUM_BITS-1:UPDATE_SHIFT];

  always_comb begin
    if (skip_d)
      slope_new = slope_d;
    else if (slope_scaled < 0)
      slope_new = '0;
    else if (slope_scaled > SCALED_BITS'((1 << SLOPE_BITS) - 1))
      slope_new = '1;
    else
      slope_new = slope_scaled[SLOPE_BITS-1:0];

    if (skip_d)
      intercept_new = intercept_d;
    else if (intercept_scaled > SCALED_BITS'((1 << (INTERCEPT_BITS - 1)) - 1))
      intercept_new = {1'b0, {(INTERCEPT_BITS-1){1'b1}}};
    else if (intercept_scaled < -SCALED_BITS'(1 << (INTERCEPT_BITS - 1)))
      intercept_new = {1'b1, {(INTERCEPT_BITS-1){1'b0}}};
    else
      intercept_new = intercept_scaled[INTERCEPT_BITS-1:0];

    slope_clamped = (slope_new < SLOPE_BITS'(SLOPE_MIN)) ? SLOPE_BITS'(SLOPE_MIN) : slope_new;
    normalize = !slope_clamped[15];
    slope_norm = normalize ? {slope_clamped[14:0], 1'b0} : slope_clamped;
  end

  logic                             valid_t;
  logic                             skip_t;
  logic [SLOPE_BITS-1:0]            slope_t;
  logic signed [INTERCEPT_BITS-1:0] intercept_t;
  logic [RECIP_BITS-1:0]            base_t;
  logic [STEP_BITS-1:0]             step_t;
  logic [OFFSET_BITS-1:0]           offset_t;
  logic                             normalize_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_t <= 1'b0;
      skip_t <= 1'b0;
      slope_t <= '0;
      intercept_t <= '0;
      base_t <= '0;
      step_t <= '0;
      offset_t <= '0;
      normalize_t <= 1'b0;
    end else if (advance) begin
      valid_t <= valid_d;
      skip_t <= skip_d;
      slope_t <= slope_new;
      intercept_t <= intercept_new;
      base_t <= RECIP_BASE[slope_norm[14:OFFSET_BITS]];
      step_t <= RECIP_STEP[slope_norm[14:OFFSET_BITS]];
      offset_t <= slope_norm[OFFSET_BITS-1:0];
      normalize_t <= normalize;
    end
  end

  // RECIPROCAL
  // The chord's drop, c1 x[8:0] / 2^9 rounded down, and then r = c0 - drop.
  localparam int DROP_BITS = STEP_BITS + OFFSET_BITS;

  logic                             valid_c;
  logic                             skip_c;
  logic signed [INTERCEPT_BITS-1:0] intercept_c;
  logic [RECIP_BITS-1:0]            base_c;
  logic [STEP_BITS-1:0]             drop_c;
  logic                             normalize_c;
  logic [DROP_BITS-1:0]             recip_drop;

  assign recip_drop = DROP_BITS'(step_t) * DROP_BITS'(offset_t);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      skip_c <= 1'b0;
      intercept_c <= '0;
      base_c <= '0;
      drop_c <= '0;
      normalize_c <= 1'b0;
    end else if (advance) begin
      valid_c <= valid_t;
      skip_c <= skip_t;
      intercept_c <= intercept_t;
      base_c <= base_t;
      drop_c <= recip_drop[DROP_BITS-1:OFFSET_BITS];
      normalize_c <= normalize_t;
    end
  end

  logic                             valid_r;
  logic                             skip_r;
  logic signed [INTERCEPT_BITS-1:0] intercept_r;
  logic [RECIP_BITS-1:0]            recip_r;
  logic                             normalize_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_r <= 1'b0;
      skip_r <= 1'b0;
      intercept_r <= '0;
      recip_r <= '0;
      normalize_r <= 1'b0;
    end else if (advance) begin
      valid_r <= valid_c;
      skip_r <= skip_c;
      intercept_r <= intercept_c;
      recip_r <= base_c - RECIP_BITS'(drop_c);
      normalize_r <= normalize_c;
    end
  end

  // GAIN CODE AND VTH PRODUCT
  localparam int VTH_PART = INTERCEPT_BITS + 9;

  logic [RECIP_BITS:0]   gain_round;
  logic [PARAM_BITS:0]   gain_full;

  always_comb begin
    if (normalize_r) begin
      gain_round = {1'b0, recip_r} + (RECIP_BITS+1)'(16);
      gain_full = gain_round[RECIP_BITS:5];
    end else begin
      gain_round = {1'b0, recip_r} + (RECIP_BITS+1)'(32);
      gain_full = (PARAM_BITS+1)'(gain_round[RECIP_BITS:6]);
    end
  end

  logic                          valid_g;
  logic                          skip_g;
  logic [PARAM_BITS-1:0]         gain_g;
  logic signed [VTH_PART-1:0]    vth_low;     // b times r[8:0]
  logic signed [VTH_PART-1:0]    vth_high;    // b times r[16:9]
  logic                          normalize_g;
  logic signed [VTH_PART-1:0]    intercept_wide;

  assign intercept_wide = VTH_PART'(intercept_r);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_g <= 1'b0;
      skip_g <= 1'b0;
      gain_g <= '0;
      vth_low <= '0;
      vth_high <= '0;
      normalize_g <= 1'b0;
    end else if (advance) begin
      valid_g <= valid_r;
      skip_g <= skip_r;
      gain_g <= gain_full[PARAM_BITS] ? '1 : gain_full[PARAM_BITS-1:0];
      vth_low <= intercept_wide * VTH_PART'(recip_r[8:0]);
      vth_high <= intercept_wide * VTH_PART'(recip_r[16:9]);
      normalize_g <= normalize_r;
    end
  end

  // VTH CODE
  // Instead of shifting the product by n, the rounding constant is halved and
  // the code is taken one bit lower, which saves an addition.
  localparam int VTH_FULL = 36;

  logic signed [VTH_FULL-1:0]  vth_half;
  logic signed [VTH_FULL-1:0]  vth_round;
  logic signed [VTH_FULL-20:0] vth_scaled;
  logic [PARAM_BITS-1:0]       vth_code;

  assign vth_half = VTH_FULL'(1 << (RECIP_FRAC + 3)) >>> normalize_g;

  always_comb begin
    vth_round = vth_half - (VTH_FULL'(vth_high) <<< 9) - VTH_FULL'(vth_low);
    if (normalize_g)
      vth_scaled = vth_round[VTH_FULL-1:RECIP_FRAC+3];
    else
      vth_scaled = (VTH_FULL-19)'(signed'(vth_round[VTH_FULL-1:RECIP_FRAC+4]));
    if (vth_scaled < 0)
      vth_code = '0;
    else if (vth_scaled > (VTH_FULL-19)'((1 << PARAM_BITS) - 1))
      vth_code = '1;
    else
      vth_code = vth_scaled[PARAM_BITS-1:0];
  end

  logic                  valid_v;
  logic                  skip_v;
  logic [PARAM_BITS-1:0] gain_v;
  logic [PARAM_BITS-1:0] vth_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_v <= 1'b0;
      skip_v <= 1'b0;
      gain_v <= '0;
      vth_v <= '0;
    end else if (advance) begin
      valid_v <= valid_g;
      skip_v <= skip_g;
      gain_v <= gain_g;
      vth_v <= vth_code;
    end
  end

  // STATE WRITE QUEUE
  // Columns leave the NEW STATE stage in order, so a toggle pairs them.
  logic                         state_odd;
  logic [31:0]                  state_even;
  logic [7:0]                   state_word_out;
  logic [QUEUE-1:0][71:0]       state_queue;   // address and word, entry 0 at the head
  logic [1:0]                   state_queue_count;
  logic                         state_push;
  logic                         state_queue_pop;

  assign state_push = advance && valid_t && state_odd;

  // TILE GATHER AND MERGE
  logic [2:0][PARAM_BITS-1:0] gather_vth;
  logic [2:0][PARAM_BITS-1:0] gather_gain;
  logic [2:0]                 gather_skip;
  logic [1:0]                 gather_index;
  logic [6:0]                 tile_index;
  logic                       merge;

  assign merge = advance && valid_v && (gather_index == 2'd3);
  assign tile_pop = merge;

  function automatic logic [PARAM_BITS-1:0] decode_value(logic [PARAM_BITS-1:0] base, logic [4:0] delta);
    logic signed [PARAM_BITS+2:0] sum;
    sum = signed'((PARAM_BITS+3)'(base)) + ((PARAM_BITS+3)'(signed'(delta)) <<< 2);
    if (sum < 0)
      return '0;
    if (sum > (PARAM_BITS+3)'((1 << PARAM_BITS) - 1))
      return '1;
    return sum[PARAM_BITS-1:0];
  endfunction

  logic [3:0][PARAM_BITS-1:0] new_vth;
  logic [3:0][PARAM_BITS-1:0] new_gain;
  logic [3:0]                 new_skip;
  logic [3:0][PARAM_BITS-1:0] merged_vth;
  logic [3:0][PARAM_BITS-1:0] merged_gain;
  logic [63:0]                old_tile;

  assign old_tile = tile_fifo[tile_head];
  assign new_vth = {vth_v, gather_vth};
  assign new_gain = {gain_v, gather_gain};
  assign new_skip = {skip_v, gather_skip};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_vth[i] = new_skip[i] ? decode_value(old_tile[TILE_VTH_BASE_LSB +: 12], old_tile[TILE_VTH_DELTA_LSB + 5 * i +: 5])
                                  : new_vth[i];
      merged_gain[i] = new_skip[i] ? decode_value(old_tile[TILE_GAIN_BASE_LSB +: 12], old_tile[TILE_GAIN_DELTA_LSB + 5 * i +: 5])
                                   : new_gain[i];
    end
  end

  logic                       valid_m;
  logic                       keep_m;        // every subpixel skipped, the tile stays as it is
  logic [6:0]                 tile_m;
  logic [3:0][PARAM_BITS-1:0] vth_m;
  logic [3:0][PARAM_BITS-1:0] gain_m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m <= 1'b0;
      keep_m <= 1'b0;
      tile_m <= '0;
      vth_m <= '0;
      gain_m <= '0;
    end else if (advance) begin
      valid_m <= merge;
      keep_m <= &new_skip;
      tile_m <= tile_index;
      vth_m <= merged_vth;
      gain_m <= merged_gain;
    end
  end

  // TILE BASES
  logic                       valid_s;
  logic                       keep_s;
  logic [6:0]                 tile_s;
  logic [3:0][PARAM_BITS-1:0] vth_s;
  logic [3:0][PARAM_BITS-1:0] gain_s;
  logic [PARAM_BITS+1:0]      vth_sum;
  logic [PARAM_BITS+1:0]      gain_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s <= 1'b0;
      keep_s <= 1'b0;
      tile_s <= '0;
      vth_s <= '0;
      gain_s <= '0;
      vth_sum <= '0;
      gain_sum <= '0;
    end else if (advance) begin
      valid_s <= valid_m;
      keep_s <= keep_m;
      tile_s <= tile_m;
      vth_s <= vth_m;
      gain_s <= gain_m;
      vth_sum <= (PARAM_BITS+2)'(vth_m[0]) + (PARAM_BITS+2)'(vth_m[1])
                 + (PARAM_BITS+2)'(vth_m[2]) + (PARAM_BITS+2)'(vth_m[3]) + (PARAM_BITS+2)'(2);
      gain_sum <= (PARAM_BITS+2)'(gain_m[0]) + (PARAM_BITS+2)'(gain_m[1])
                  + (PARAM_BITS+2)'(gain_m[2]) + (PARAM_BITS+2)'(gain_m[3]) + (PARAM_BITS+2)'(2);
    end
  end

  // TILE ENCODE
  function automatic logic [4:0] encode_delta(logic [PARAM_BITS-1:0] value, logic [PARAM_BITS-1:0] base);
    logic signed [PARAM_BITS+1:0] diff;
    logic signed [PARAM_BITS-1:0] steps;
    diff = signed'((PARAM_BITS+2)'(value)) - signed'((PARAM_BITS+2)'(base)) + (PARAM_BITS+2)'(2);
    steps = diff[PARAM_BITS+1:2];
    if (steps > 15)
      return 5'd15;
    if (steps < -16)
      return 5'h10;
    return steps[4:0];
  endfunction

  logic [PARAM_BITS-1:0] vth_base;
  logic [PARAM_BITS-1:0] gain_base;
  logic [63:0]           tile_word;

  assign vth_base = vth_sum[PARAM_BITS+1:2];
  assign gain_base = gain_sum[PARAM_BITS+1:2];

  always_comb begin
    tile_word = '0;
    tile_word[TILE_VTH_BASE_LSB +: 12] = vth_base;
    tile_word[TILE_GAIN_BASE_LSB +: 12] = gain_base;
    for (int i = 0; i < 4; i++) begin
      tile_word[TILE_VTH_DELTA_LSB + 5 * i +: 5] = encode_delta(vth_s[i], vth_base);
      tile_word[TILE_GAIN_DELTA_LSB + 5 * i +: 5] = encode_delta(gain_s[i], gain_base);
    end
  end

  // TILE WRITE QUEUE
  logic [QUEUE-1:0][70:0] tile_queue;          // tile index and word, entry 0 at the head
  logic [1:0]             tile_queue_count;
  logic                   tile_push;
  logic                   tile_queue_pop;

  assign tile_push = advance && valid_s && !keep_s;

  // STALL
  // The stall is registered, so it is raised whenever the next cycle could
  // not take a push into either queue, or the merge would find no old tile.
  logic [1:0] state_queue_next;
  logic [1:0] tile_queue_next;
  logic [1:0] tile_count_next;
  logic       merge_next;
  logic       pipe_empty;

  assign state_queue_next = state_queue_count + 2'(state_push) - 2'(state_queue_pop);
  assign tile_queue_next = tile_queue_count + 2'(tile_push) - 2'(tile_queue_pop);
  assign tile_count_next = tile_count + 2'(tu_rvalid) - 2'(tile_pop);
  assign merge_next = advance ? (valid_g && ((gather_index + 2'(valid_v)) == 2'd3))
                              : (valid_v && (gather_index == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall_q <= 1'b0;
    else
      stall_q <= (state_queue_next == 2'(QUEUE)) || (tile_queue_next == 2'(QUEUE))
                 || (merge_next && (tile_count_next == '0));
  end

  always_comb begin
    pipe_empty = !valid_e && !valid_p && !valid_d && !valid_t && !valid_c && !valid_r && !valid_g && !valid_v
                 && !valid_m && !valid_s;
    for (int k = 0; k <= ROOT_STAGES; k++)
      pipe_empty = pipe_empty && !side_valid[k];
  end

  // OUTPUT BOOKKEEPING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_odd <= 1'b0;
      state_even <= '0;
      state_word_out <= '0;
      gather_vth <= '0;
      gather_gain <= '0;
      gather_skip <= '0;
      gather_index <= '0;
      tile_index <= '0;
    end else if (bat_start && !active) begin
      state_odd <= 1'b0;
      state_word_out <= '0;
      gather_index <= '0;
      tile_index <= '0;
    end else if (advance) begin
      if (valid_t) begin
        state_odd <= !state_odd;
        if (!state_odd)
          state_even <= {intercept_t, slope_t};
        else
          state_word_out <= state_word_out + 8'd1;
      end
      if (valid_v) begin
        gather_index <= gather_index + 2'd1;
        if (gather_index != 2'd3) begin
          gather_vth[gather_index] <= vth_v;
          gather_gain[gather_index] <= gain_v;
          gather_skip[gather_index] <= skip_v;
        end else begin
          tile_index <= tile_index + 7'd1;
        end
      end
    end
  end

  // STATE PORT
  // A request is held, with the same address and data, until it is granted.
  // Queued writes go before read-ahead.
  logic [7:0] state_read_word;
  logic       state_reads_left;
  logic       state_room;
  logic       st_next_req;
  logic       st_next_we;

  assign state_queue_pop = st_req && st_gnt && st_we;
  assign state_reads_left = (state_read_word + 8'(st_req && st_gnt && !st_we)) != 8'(STATE_WORDS);
  assign state_room = (4'(state_count) + 4'(state_inflight) + 4'(st_req && st_gnt && !st_we) - 4'(state_pop))
                      < 4'(STATE_FIFO);

  always_comb begin
    st_next_req = st_req && !st_gnt;
    st_next_we = st_we;
    if (active && (!st_req || st_gnt)) begin
      if (state_queue_next != '0) begin
        st_next_req = 1'b1;
        st_next_we = 1'b1;
      end else if (state_reads_left && state_room) begin
        st_next_req = 1'b1;
        st_next_we = 1'b0;
      end else begin
        st_next_req = 1'b0;
        st_next_we = 1'b0;
      end
    end
  end

  assign st_addr = st_we ? state_queue[0][71:64] : state_read_word;
  assign st_wdata = state_queue[0][63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req <= 1'b0;
      st_we <= 1'b0;
      state_read_word <= '0;
      state_inflight <= '0;
      state_fifo <= '0;
      state_head <= '0;
      state_tail <= '0;
      state_count <= '0;
      state_queue <= '0;
      state_queue_count <= '0;
    end else begin
      st_req <= st_next_req;
      st_we <= st_next_we;
      if (bat_start && !active)
        state_read_word <= '0;
      else if (st_req && st_gnt && !st_we)
        state_read_word <= state_read_word + 8'd1;
      state_inflight <= state_inflight + 2'(st_req && st_gnt && !st_we) - 2'(st_rvalid);

      if (st_rvalid) begin
        state_fifo[state_tail] <= st_rdata;
        state_tail <= state_tail + 2'd1;
      end
      if (state_pop)
        state_head <= state_head + 2'd1;
      state_count <= state_count + 3'(st_rvalid) - 3'(state_pop);

      if (state_queue_pop)
        state_queue[0] <= state_queue[1];
      if (state_push)
        state_queue[state_queue_count - 2'(state_queue_pop)] <= {state_word_out, intercept_t, slope_t, state_even};
      state_queue_count <= state_queue_next;
    end
  end

  // TILE PORT
  logic [6:0] tile_read_index;
  logic       tile_reads_left;
  logic       tile_room;
  logic       tu_next_req;
  logic       tu_next_we;
  logic [6:0] tu_index;

  assign tile_queue_pop = tu_req && tu_gnt && tu_we;
  assign tile_reads_left = (tile_read_index + 7'(tu_req && tu_gnt && !tu_we)) != 7'(NUM_TILES);
  assign tile_room = (3'(tile_count) + 3'(tile_inflight) + 3'(tu_req && tu_gnt && !tu_we) - 3'(tile_pop))
                     < 3'(TILE_FIFO);

  always_comb begin
    tu_next_req = tu_req && !tu_gnt;
    tu_next_we = tu_we;
    if (active && (!tu_req || tu_gnt)) begin
      if (tile_queue_next != '0) begin
        tu_next_req = 1'b1;
        tu_next_we = 1'b1;
      end else if (tile_reads_left && tile_room) begin
        tu_next_req = 1'b1;
        tu_next_we = 1'b0;
      end else begin
        tu_next_req = 1'b0;
        tu_next_we = 1'b0;
      end
    end
  end

  assign tu_index = tu_we ? tile_queue[0][70:64] : tile_read_index;
  assign tu_par = tu_index[0];
  assign tu_word = tu_index[6:1];
  assign tu_wdata = tile_queue[0][63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tu_req <= 1'b0;
      tu_we <= 1'b0;
      tile_read_index <= '0;
      tile_inflight <= '0;
      tile_fifo <= '0;
      tile_head <= 1'b0;
      tile_tail <= 1'b0;
      tile_count <= '0;
      tile_queue <= '0;
      tile_queue_count <= '0;
    end else begin
      tu_req <= tu_next_req;
      tu_we <= tu_next_we;
      if (bat_start && !active)
        tile_read_index <= '0;
      else if (tu_req && tu_gnt && !tu_we)
        tile_read_index <= tile_read_index + 7'd1;
      tile_inflight <= tile_inflight + 2'(tu_req && tu_gnt && !tu_we) - 2'(tu_rvalid);

      if (tu_rvalid) begin
        tile_fifo[tile_tail] <= tu_rdata;
        tile_tail <= !tile_tail;
      end
      if (tile_pop)
        tile_head <= !tile_head;
      tile_count <= tile_count_next;

      if (tile_queue_pop)
        tile_queue[0] <= tile_queue[1];
      if (tile_push)
        tile_queue[tile_queue_count - 2'(tile_queue_pop)] <= {tile_s, tile_word};
      tile_queue_count <= tile_queue_next;
    end
  end

  // BATCH CONTROL
  logic finished;

  assign finished = active && (taken == 9'(NUM_COLS)) && pipe_empty && (state_queue_count == '0)
                    && (tile_queue_count == '0) && !st_req && !tu_req && (state_inflight == '0)
                    && (tile_inflight == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      v1 <= '0;
      v2 <= '0;
      m1a <= '0;
      m1b <= '0;
      m2a <= '0;
      m2b <= '0;
      taken <= '0;
      skipped <= 1'b0;
      bat_done <= 1'b0;
      bat_skipped <= 1'b0;
    end else begin
      bat_done <= 1'b0;
      if (bat_start && !active) begin
        active <= 1'b1;
        v1 <= bat_v1;
        v2 <= bat_v2;
        m1a <= gain_k[0 * FOLD_BITS +: FOLD_BITS];
        m1b <= gain_k[1 * FOLD_BITS +: FOLD_BITS];
        m2a <= gain_k[2 * FOLD_BITS +: FOLD_BITS];
        m2b <= gain_k[3 * FOLD_BITS +: FOLD_BITS];
        taken <= '0;
        skipped <= 1'b0;
      end else if (finished) begin
        active <= 1'b0;
        bat_done <= 1'b1;
        bat_skipped <= skipped;
      end else if (accept) begin
        assert (smp_col == taken);
        taken <= taken + 9'd1;
        skipped <= skipped || smp_skip;
      end
    end
  end

  // Held through the bat_done cycle, so that the edge which ends the pulse is
  // not gated away.
  assign upd_busy = active || bat_done;

endmodule
