// Sense port, batch opening, lane feed and batch hand-over to write-back.
module batch_ctl
  import ocmp_pkg::*;
#(
  parameter int UPDATE_LANES = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // CONFIGURATION
  input  logic                              cfg_update,
  input  logic [9:0]                        cfg_v1,
  input  logic [9:0]                        cfg_v2,

  // SENSE PORT
  input  logic                              sns_valid,
  output logic                              sns_ready,
  input  logic [23:0]                       sns_data,
  input  logic                              sns_first,
  input  logic                              sns_skip,
  input  logic [11:0]                       sns_line,
  input  logic [1:0]                        sns_color,

  // DRAIN FOR MEMORY BIST
  input  logic                              drain,
  output logic                              drain_done,
  input  logic                              bist_clear,
  input  logic                              pix_idle,
  input  logic                              axi_idle,
  input  logic                              pf_idle,
  input  logic                              wb_idle,

  // UPDATE LANES
  output logic [UPDATE_LANES-1:0]           bat_start,
  output logic [UPDATE_LANES-1:0][1:0]      bat_color,
  output logic [UPDATE_LANES-1:0][9:0]      bat_v1,
  output logic [UPDATE_LANES-1:0][9:0]      bat_v2,
  output logic [UPDATE_LANES-1:0]           smp_valid,
  input  logic [UPDATE_LANES-1:0]           smp_ready,
  output logic [UPDATE_LANES-1:0][11:0]     smp_i1,
  output logic [UPDATE_LANES-1:0][11:0]     smp_i2,
  output logic [UPDATE_LANES-1:0]           smp_skip,
  output logic [UPDATE_LANES-1:0][8:0]      smp_col,
  input  logic [UPDATE_LANES-1:0]           bat_done,
  input  logic [UPDATE_LANES-1:0]           bat_skipped,
  input  logic [UPDATE_LANES-1:0]           upd_busy,
  output logic [UPDATE_LANES-1:0][7:0]      lane_tile_sel,
  output logic [UPDATE_LANES-1:0][3:0]      lane_state_sel,

  // GAINS
  output logic                              gain_start,
  output logic [9:0]                        gain_v1,
  output logic [9:0]                        gain_v2,
  output logic [95:0]                       gain_p,
  input  logic                              gain_done,
  input  logic [95:0]                       gain_p_new,

  // FETCH AND HEADER
  output logic                              bf_req,
  output logic [11:0]                       bf_line,
  output logic [1:0]                        bf_color,
  output logic [1:0]                        bf_sram,
  input  logic                              bf_done,
  input  logic                              hdr_valid,
  input  logic [127:0]                      hdr_data,
  output logic                              hw_req,
  output logic [1:0]                        hw_sram,
  output logic [127:0]                      hw_data,
  input  logic                              hw_done,

  // SLOT HAND-OVER AND WRITE-BACK
  output logic                              conv_req,
  output logic [1:0]                        conv_color,
  output logic [11:0]                       conv_line,
  input  logic                              conv_done,
  output logic                              wb_req,
  output logic [11:0]                       wb_line,
  output logic [1:0]                        wb_color,
  output logic [1:0]                        wb_sram,
  output logic                              wb_skipped,
  input  logic                              wb_ack,
  input  logic                              wb_retire,

  // STATUS AND GATES
  output logic                              st_batch_open,
  output logic                              st_retired,
  output logic                              err_sense,
  output logic                              wake_upd,
  output logic                              wake_mem
);

  localparam int L = UPDATE_LANES;
  localparam int FIFO_DEPTH = 3;
  localparam logic [9:0] LAST_COL = 10'(NUM_COLS - 1);

  // SAMPLE WORD
  typedef struct packed {
    logic        first;
    logic        skip;
    logic [11:0] line;
    logic [1:0]  color;
    logic [23:0] data;
  } sample_t;

  sample_t port_sample;
  assign port_sample = '{first: sns_first, skip: sns_skip, line: sns_line, color: sns_color, data: sns_data};

  // DESCRIPTORS, ONE PER STATE SRAM
  typedef enum logic [2:0] {
    D_FREE,
    D_FETCH,
    D_RUN,
    D_DONE,
    D_WBQ,
    D_WB
  } dphase_t;

  dphase_t [3:0]        dph;
  logic [3:0][11:0]     dline;
  logic [3:0][1:0]      dcolor;
  logic [3:0]           dskip;

  // LANES
  logic [L-1:0]         own;        // batch still owes samples
  logic [L-1:0]         await_first; // its first sample is not yet taken
  logic [L-1:0]         fill;       // dropped batch fed with skipped samples
  logic [L-1:0]         busy;       // from bat_start to bat_done
  logic [L-1:0]         ldrop;      // batch dropped, no write-back
  logic [L-1:0][8:0]    ccnt;
  logic [L-1:0][11:0]   lline;
  logic [L-1:0][1:0]    lcolor;
  logic [L-1:0][1:0]    lsram;
  // The color and SRAM of a lane are also kept decoded, one register for each
  // SRAM, because the arbitration of every corner reads them in the cycle of the
  // request. Equal registers are kept apart on purpose.
  logic [L-1:0][7:0]    tile_sel;   // tile SRAM m holds the lane's color
  logic [L-1:0][3:0]    state_sel;  // state SRAM s is the lane's
  logic [L-1:0][9:0]    lv1;
  logic [L-1:0][9:0]    lv2;

  // SENSE FIFO AND PORT VIEW
  sample_t [FIFO_DEPTH-1:0] fe;
  logic [1:0]               fcount;
  sample_t                  pk;
  logic                     pk_v;
  logic                     ready_q;
  logic                     push;
  logic                     pop;

  assign push = sns_valid && ready_q;

  // HEAD CLASSIFICATION
  sample_t      hv;
  logic         hv_v;
  logic         hv_fifo;
  logic [L-1:0] match;
  logic [L-1:0] take;
  logic         owed_color;
  logic [1:0]   own_count;
  logic         cls_deliver;
  logic         cls_discard;
  logic         cls_first;

  always_comb begin
    hv_fifo = fcount != 2'd0;
    hv      = hv_fifo ? fe[0] : pk;
    hv_v    = hv_fifo || pk_v;
    owed_color = 1'b0;
    own_count  = '0;
    for (int l = 0; l < L; l++) begin
      match[l] = own[l] && lline[l] == hv.line && lcolor[l] == hv.color;
      take[l]  = match[l] && (hv.first ? await_first[l] : !await_first[l]);
      owed_color = owed_color | (own[l] && lcolor[l] == hv.color);
      own_count  = own_count + 2'(own[l]);
    end
    cls_deliver = hv_v && (|take);
    cls_first   = hv_v && !cls_deliver && hv.first && !owed_color && own_count < 2'(L)
                  && (cfg_update || own_count != 2'd0);
    cls_discard = hv_v && !cls_deliver && !cls_first;
  end

  // LANE FEED
  logic [L-1:0] smp_fire;

  always_comb begin
    for (int l = 0; l < L; l++) begin
      smp_valid[l] = fill[l] || (hv_fifo && take[l]);
      smp_i1[l]    = fe[0].data[11:0];
      smp_i2[l]    = fe[0].data[23:12];
      smp_skip[l]  = fill[l] || fe[0].skip;
      smp_col[l]   = ccnt[l];
      smp_fire[l]  = smp_valid[l] && smp_ready[l];
    end
  end

  assign pop = hv_fifo && ((cls_deliver && |(take & smp_ready)) || cls_discard);

  // READY
  // The port is registered, so ready is granted only for samples that are
  // certain to find room and a batch that still owes them. A first sample
  // that can start a batch is read while ready is low and is taken only once
  // its batch has started.
  logic [9:0] rem;
  logic [2:0] in_flight;
  logic       stream_ok;
  logic       peek_ok;

  always_comb begin
    rem = '0;
    for (int l = 0; l < L; l++) begin
      if (own[l]) begin
        rem = rem + (10'(NUM_COLS) - {1'b0, ccnt[l]});
      end
    end
    in_flight = {1'b0, fcount} + 3'(ready_q);
    stream_ok = in_flight < 3'(FIFO_DEPTH) && rem > {7'd0, in_flight};
    peek_ok   = !ready_q && !hv_fifo && pk_v && cls_discard;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pk_v    <= 1'b0;
      fcount  <= '0;
    end else begin
      ready_q <= !drain && (stream_ok || peek_ok);
      pk_v    <= sns_valid && !push;
      fcount  <= fcount + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    pk <= port_sample;
    if (pop) begin
      for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
        fe[i] <= fe[i+1];
      end
    end
    if (push) begin
      fe[2'(fcount - 2'(pop))] <= port_sample;
    end
  end

  assign sns_ready = ready_q;

  // BATCH OPENING
  typedef enum logic [2:0] {
    O_IDLE,
    O_FETCH,
    O_GAIN,
    O_HDR,
    O_START
  } ostate_t;

  ostate_t      ost;
  logic [11:0]  o_line;
  logic [1:0]   o_color;
  logic [1:0]   o_sram;
  logic         o_lane;
  logic [95:0]  hdr_q;
  logic [31:0]  hdr_count;          // header count plus one, for the write-back
  logic         gain_start_q;
  logic [9:0]   gv1;
  logic [9:0]   gv2;
  logic         bf_req_q;
  logic         hw_req_q;
  logic         fetched;            // every beat of the fetch is in the SRAMs
  logic         o_lost;             // its first sample was discarded
  logic         gained;             // gains of the batch are ready
  logic [1:0]   rot;                // next state SRAM, one lane
  logic [1:0]   rot_hi;             // next state SRAM of each lane, two lanes

  logic         u_held;
  logic         wb_same;
  logic [L-1:0] lane_ok;
  logic [L-1:0] lane_idle;
  logic [L-1:0][1:0] lane_next_sram;
  logic         open_go;
  logic         open_lane;
  logic [1:0]   open_sram;

  always_comb begin
    u_held  = 1'b0;
    wb_same = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if ((dph[s] == D_FETCH || dph[s] == D_RUN || dph[s] == D_DONE) && dcolor[s] == hv.color) begin
        u_held = 1'b1;
      end
      if ((dph[s] == D_WBQ || dph[s] == D_WB) && dcolor[s] == hv.color && dline[s] == hv.line) begin
        wb_same = 1'b1;
      end
    end
    for (int l = 0; l < L; l++) begin
      if (L == 1) begin
        lane_next_sram[l] = rot;
      end else begin
        lane_next_sram[l] = {rot_hi[l], 1'(l)};
      end
      // A lane that has taken its last sample can open the next batch while
      // it still writes its results, since the batch starts only after the
      // fetch and the gains. An idle lane is preferred.
      lane_ok[l]   = !own[l] && dph[lane_next_sram[l]] == D_FREE;
      lane_idle[l] = lane_ok[l] && !busy[l];
    end
    // The SRAM is picked in the loop, since open_lane can index past the end of
    // lane_next_sram when there is one lane.
    open_lane = 1'b0;
    open_sram = lane_next_sram[0];
    for (int l = L - 1; l >= 0; l--) begin
      if (lane_ok[l]) begin
        open_lane = 1'(l);
        open_sram = lane_next_sram[l];
      end
    end
    for (int l = L - 1; l >= 0; l--) begin
      if (lane_idle[l]) begin
        open_lane = 1'(l);
        open_sram = lane_next_sram[l];
      end
    end
    open_go = ost == O_IDLE && cls_first && cfg_update && !drain && !bist_clear
              && (|lane_ok) && !u_held && !wb_same;
  end

  // The busy flag of the opening lane is read in a loop too, since o_lane can
  // index past the end of busy when there is one lane.
  logic         o_lane_busy;
  logic         o_first;

  always_comb begin
    // The batch starts only in a cycle in which the head is still a first sample of its line and
    // color that may start a batch, so that the lane takes that sample next.
    o_first     = cls_first && hv.line == o_line && hv.color == o_color;
    o_lane_busy = 1'b0;
    for (int l = 0; l < L; l++) begin
      if (o_lane == 1'(l)) begin
        o_lane_busy = busy[l];
      end
    end
  end

  // LANE AND DESCRIPTOR STATE
  logic         conv_req_q;
  logic [1:0]   conv_s;
  logic         wb_req_q;
  logic [1:0]   wbq_s;
  logic [1:0]   wb_cur;
  logic         retired_q;
  logic         err_q;
  logic [L-1:0] bat_start_q;
  logic         drain_done_q;
  logic         upd_term_q;

  logic         any_batch;
  logic [1:0]   done_pick;
  logic         done_any;
  logic [1:0]   wbq_pick;
  logic         wbq_any;

  always_comb begin
    done_any  = 1'b0;
    done_pick = '0;
    wbq_any   = 1'b0;
    wbq_pick  = '0;
    any_batch = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      if (dph[s] != D_FREE) begin
        any_batch = 1'b1;
      end
      if (dph[s] == D_DONE) begin
        done_any  = 1'b1;
        done_pick = 2'(s);
      end
      if (dph[s] == D_WBQ) begin
        wbq_any  = 1'b1;
        wbq_pick = 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ost          <= O_IDLE;
      o_line       <= '0;
      o_color      <= '0;
      o_sram       <= '0;
      o_lane       <= 1'b0;
      gain_start_q <= 1'b0;
      gv1          <= '0;
      gv2          <= '0;
      bf_req_q     <= 1'b0;
      hw_req_q     <= 1'b0;
      fetched      <= 1'b0;
      gained       <= 1'b0;
      o_lost       <= 1'b0;
      rot          <= '0;
      rot_hi       <= '0;
      dph          <= {4{D_FREE}};
      dline        <= '0;
      dcolor       <= '0;
      dskip        <= '0;
      own          <= '0;
      await_first  <= '0;
      fill         <= '0;
      busy         <= '0;
      ldrop        <= '0;
      ccnt         <= '0;
      lline        <= '0;
      lcolor       <= '0;
      lsram        <= '0;
      tile_sel     <= {L{8'b0000_0011}};
      state_sel    <= {L{4'b0001}};
      lv1          <= '0;
      lv2          <= '0;
      conv_req_q   <= 1'b0;
      conv_s       <= '0;
      wb_req_q     <= 1'b0;
      wbq_s        <= '0;
      wb_cur       <= '0;
      retired_q    <= 1'b0;
      err_q        <= 1'b0;
      bat_start_q  <= '0;
      drain_done_q <= 1'b0;
      upd_term_q   <= 1'b0;
    end else begin
      gain_start_q <= 1'b0;
      bat_start_q  <= '0;
      retired_q    <= 1'b0;
      err_q        <= hv_fifo && cls_discard;

      // opening sequence
      case (ost)
        O_IDLE: begin
          if (open_go) begin
            ost     <= O_FETCH;
            o_line  <= hv.line;
            o_color <= hv.color;
            o_lane  <= open_lane;
            o_sram  <= open_sram;
            dph[open_sram]    <= D_FETCH;
            dline[open_sram]  <= hv.line;
            dcolor[open_sram] <= hv.color;
            bf_req_q <= 1'b1;
            if (L == 1) begin
              rot <= rot + 2'd1;
            end else begin
              rot_hi[open_lane] <= !rot_hi[open_lane];
            end
          end
        end
        // The header is fetched first, so the gains are computed while the
        // state and tiles arrive. A drain lets both finish before the batch
        // is dropped.
        O_FETCH: begin
          if (hdr_valid) begin
            ost     <= O_GAIN;
            fetched <= 1'b0;
            gained  <= drain;
            if (!drain) begin
              gain_start_q <= 1'b1;
              gv1          <= cfg_v1;
              gv2          <= cfg_v2;
            end
          end
        end
        O_GAIN: begin
          if (bf_done) begin
            bf_req_q <= 1'b0;
            fetched  <= 1'b1;
          end
          if (gain_done && !gain_start_q) begin
            gained <= 1'b1;
          end
          if (fetched && gained) begin
            if (drain) begin
              ost         <= O_IDLE;
              dph[o_sram] <= D_FREE;
            end else begin
              ost      <= O_HDR;
              hw_req_q <= 1'b1;
            end
          end
        end
        O_HDR: begin
          if (hw_done) begin
            hw_req_q <= 1'b0;
            if (drain) begin
              ost         <= O_IDLE;
              dph[o_sram] <= D_FREE;
            end else begin
              ost <= O_START;
            end
          end
        end
        default: begin
          if (drain || o_lost || !o_first) begin
            ost         <= O_IDLE;
            dph[o_sram] <= D_FREE;
          end else if (!o_lane_busy) begin
            ost                 <= O_IDLE;
            dph[o_sram]         <= D_RUN;
            bat_start_q[o_lane] <= 1'b1;
            busy[o_lane]        <= 1'b1;
            own[o_lane]         <= 1'b1;
            await_first[o_lane]      <= 1'b1;
            ccnt[o_lane]        <= '0;
            lline[o_lane]       <= o_line;
            lcolor[o_lane]      <= o_color;
            lsram[o_lane]       <= o_sram;
            for (int m = 0; m < 8; m++) begin
              tile_sel[o_lane][m] <= o_color == m[2:1];
            end
            for (int s = 0; s < 4; s++) begin
              state_sel[o_lane][s] <= o_sram == s[1:0];
            end
            lv1[o_lane]         <= gv1;
            lv2[o_lane]         <= gv2;
          end
        end
      endcase

      // The sample that opens a batch stays first in line, at the port or at the buffer
      // head, until the batch takes it. If it is discarded instead (CTRL.UPDATE cleared),
      // the batch is dropped once its reads are in, since its lane would wait for good;
      // a discard in the cycle in which the batch would start drops it through o_first.
      if (ost == O_IDLE) begin
        o_lost <= 1'b0;
      end else if (cls_discard) begin
        o_lost <= 1'b1;
      end

      // samples to lanes
      for (int l = 0; l < L; l++) begin
        if (smp_fire[l]) begin
          await_first[l] <= 1'b0;
          if (ccnt[l] == LAST_COL[8:0]) begin
            own[l]  <= 1'b0;
            fill[l] <= 1'b0;
            ccnt[l] <= '0;
          end else begin
            ccnt[l] <= ccnt[l] + 9'd1;
          end
        end
        // a drain drops every batch that still owes samples
        if (drain && own[l] && !(smp_fire[l] && ccnt[l] == LAST_COL[8:0])) begin
          own[l]    <= 1'b0;
          await_first[l] <= 1'b0;
          fill[l]   <= 1'b1;
          ldrop[l]  <= 1'b1;
        end
        if (bat_done[l] && busy[l]) begin
          busy[l]  <= 1'b0;
          ldrop[l] <= 1'b0;
          if (ldrop[l]) begin
            dph[lsram[l]] <= D_FREE;
          end else begin
            dph[lsram[l]]   <= D_DONE;
            dskip[lsram[l]] <= bat_skipped[l];
          end
        end
      end

      // hand-over of the updating slot
      if (conv_req_q) begin
        if (conv_done) begin
          conv_req_q  <= 1'b0;
          dph[conv_s] <= D_WBQ;
        end
      end else if (done_any) begin
        conv_req_q <= 1'b1;
        conv_s     <= done_pick;
      end

      // write-back
      if (wb_req_q) begin
        if (wb_ack) begin
          wb_req_q   <= 1'b0;
          dph[wbq_s] <= D_WB;
          wb_cur     <= wbq_s;
        end
      end else if (wbq_any && wb_idle) begin
        wb_req_q <= 1'b1;
        wbq_s    <= wbq_pick;
      end
      if (wb_retire) begin
        dph[wb_cur] <= D_FREE;
        retired_q   <= 1'b1;
      end

      if (bist_clear) begin
        rot    <= '0;
        rot_hi <= '0;
      end

      drain_done_q <= drain && pix_idle && axi_idle && pf_idle && wb_idle && ost == O_IDLE
                      && !any_batch && busy == '0 && fill == '0
                      && !conv_req_q && !wb_req_q;
      upd_term_q <= ost != O_IDLE || (|busy) || (|fill) || (|upd_busy);
    end
  end

  // The count is incremented as the header arrives, which keeps the adder off
  // the path into the state SRAM's data pins.
  always_ff @(posedge clk) begin
    if (ost == O_FETCH && hdr_valid) begin
      hdr_q     <= hdr_data[95:0];
      hdr_count <= hdr_data[127:96] + 32'd1;
    end
  end

  // OUTPUTS
  assign bat_start  = bat_start_q;
  assign bat_color  = lcolor;
  assign bat_v1     = lv1;
  assign bat_v2     = lv2;
  assign lane_tile_sel  = tile_sel;
  assign lane_state_sel = state_sel;

  assign gain_start = gain_start_q;
  assign gain_v1    = gv1;
  assign gain_v2    = gv2;
  assign gain_p     = hdr_q;

  assign bf_req     = bf_req_q;
  assign bf_line    = o_line;
  assign bf_color   = o_color;
  assign bf_sram    = o_sram;
  assign hw_req     = hw_req_q;
  assign hw_sram    = o_sram;
  assign hw_data    = {hdr_count, gain_p_new};

  assign conv_req   = conv_req_q;
  assign conv_color = dcolor[conv_s];
  assign conv_line  = dline[conv_s];
  assign wb_req     = wb_req_q;
  assign wb_line    = dline[wbq_s];
  assign wb_color   = dcolor[wbq_s];
  assign wb_sram    = wbq_s;
  assign wb_skipped = dskip[wbq_s];

  assign st_retired = retired_q;
  assign err_sense  = err_q;
  assign drain_done = drain_done_q;

  assign st_batch_open = any_batch || ost != O_IDLE;

  logic upd_term;
  assign upd_term = ost != O_IDLE || (|busy) || (|fill) || (|upd_busy);
  assign wake_upd = upd_term || upd_term_q;
  assign wake_mem = ost != O_IDLE || any_batch || (|busy) || bf_req_q || hw_req_q
                    || conv_req_q || wb_req_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pk_v && sns_valid && !ready_q && pk != port_sample))
        else $error("sense sample changed while it was offered");
      assert (!(fcount == 2'd3 && push && !pop))
        else $error("sense buffer overflow");
      for (int l = 0; l < L; l++) begin
        assert (!(bat_done[l] && !busy[l]))
          else $error("batch done from lane %0d with no batch", l);
        assert (!(smp_valid[l] && !busy[l]))
          else $error("sample to idle lane %0d", l);
        assert (!(own[l] && fill[l]))
          else $error("lane %0d both owed and filled", l);
        for (int m = 0; m < 8; m++) begin
          assert (tile_sel[l][m] == (lcolor[l] == m[2:1]))
            else $error("tile SRAM select %0d of lane %0d differs from its color", m, l);
        end
        for (int s = 0; s < 4; s++) begin
          assert (state_sel[l][s] == (lsram[l] == s[1:0]))
            else $error("state SRAM select %0d of lane %0d differs from its SRAM", s, l);
        end
      end
      assert (!(gain_done && ost != O_GAIN))
        else $error("gain done outside a batch start");
      assert (!(bf_done && ost != O_GAIN))
        else $error("fetch done before its header");
      assert (!(hdr_valid && ost != O_FETCH))
        else $error("header outside a batch fetch");
      assert (!(wb_retire && dph[wb_cur] != D_WB))
        else $error("retire with no batch writing back");
    end
  end

endmodule
