// Tile and state reads from DRAM into the SRAMs, and copies from a writing-back slot.
module prefetch
  import ocmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CONFIGURATION
  input  logic                 cfg_enable,
  input  logic [31:0]          cfg_tile_base,
  input  logic [31:0]          cfg_state_base,
  input  logic [11:0]          cfg_num_lines,
  input  logic                 drain,
  input  logic                 bist_clear,

  // SLOT STATUS
  input  logic [3:0]           p_empty,
  input  logic [3:0]           w_busy,
  input  logic [3:0][11:0]     w_line,

  // PREFETCHED SLOT FILL
  output logic                 pf_begin,
  output logic [1:0]           pf_color,
  output logic [11:0]          pf_line,
  output logic                 pf_copy,
  output logic [3:0]           pf_done,
  output logic                 cp_end,
  output logic [7:0]           fl_req,
  output logic                 fl_uslot,
  output logic [5:0]           fl_word,
  output logic [127:0]         fl_data,
  input  logic [7:0]           fl_gnt,
  output logic [7:0]           cr_req,
  output logic [1:0][5:0]      cr_word,
  input  logic [7:0]           cr_gnt,
  input  logic [1:0]           cr_rvalid,
  input  logic [1:0][63:0]     cr_rdata,
  output logic [7:0]           cw_req,
  output logic [1:0][5:0]      cw_word,
  output logic [1:0][63:0]     cw_data,
  input  logic [7:0]           cw_gnt,
  output logic                 sf_req,
  output logic [1:0]           sf_sram,
  output logic [7:0]           sf_addr,
  output logic [63:0]          sf_data,

  // BATCH FETCH
  input  logic                 bf_req,
  input  logic [11:0]          bf_line,
  input  logic [1:0]           bf_color,
  input  logic [1:0]           bf_sram,
  output logic                 bf_done,
  output logic                 hdr_valid,
  output logic [127:0]         hdr_data,
  input  logic                 hw_req,
  input  logic [1:0]           hw_sram,
  input  logic [127:0]         hw_data,
  output logic                 hw_done,

  // AXI READS
  output logic                 arq_valid,
  input  logic                 arq_ready,
  output logic [3:0]           arq_id,
  output logic [31:0]          arq_addr,
  output logic [7:0]           arq_len,
  input  logic                 rdq_valid,
  output logic                 rdq_ready,
  input  logic [3:0]           rdq_id,
  input  logic [127:0]         rdq_data,
  input  logic                 rdq_last,

  output logic                 pf_idle,
  output logic                 wake
);

  localparam int DESC_DEPTH = 8;

  // LINE SEQUENCER
  typedef enum logic [1:0] {
    SQ_IDLE,
    SQ_PICK,
    SQ_ISSUE
  } sq_state_t;

  sq_state_t   sq_state;
  logic [11:0] sq_line;
  logic [1:0]  sq_color;
  logic [1:0]  sq_burst;
  logic        en_q;

  logic        cp_busy;
  logic [1:0]  cp_color;

  logic        sq_hit;
  logic        sq_begin;
  logic        sq_advance;
  logic [11:0] sq_next_line;

  logic        disp_arv;
  logic        pf_wants;
  logic        hdr_arv;
  logic        st_arv;
  logic        tl_arv;
  logic        sel_hdr;
  logic        sel_st;
  logic        sel_pf;
  logic        sel_tl;
  logic        ar_fire;

  logic [DESC_DEPTH-1:0][1:0] dq_color;
  logic [DESC_DEPTH-1:0][1:0] dq_burst;
  logic [DESC_DEPTH-1:0]      dq_drop;
  logic [2:0]                 dq_wptr;
  logic [2:0]                 dq_rptr;
  logic [3:0]                 dq_count;

  assign sq_hit       = w_busy[sq_color] && w_line[sq_color] == sq_line;
  assign sq_begin     = sq_state == SQ_PICK && cfg_enable && !bist_clear && !drain
                        && p_empty[sq_color] && !(sq_hit && cp_busy);
  assign sq_next_line = (sq_line == cfg_num_lines - 12'd1) ? 12'd0 : sq_line + 12'd1;
  // A drain begins no color but lets the color under way issue its last bursts, because a
  // write-back of that line and color holds its first write until the whole color is in.
  assign disp_arv     = sq_state == SQ_ISSUE && cfg_enable && dq_count != 4'(DESC_DEPTH);
  assign sq_advance   = (sq_begin && sq_hit)
                        || (ar_fire && sel_pf && sq_burst == 2'd3);

  assign pf_begin = sq_begin;
  assign pf_color = sq_color;
  assign pf_line  = sq_line;
  assign pf_copy  = sq_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_state <= SQ_IDLE;
      sq_line  <= '0;
      sq_color <= '0;
      sq_burst <= '0;
      en_q     <= 1'b0;
    end else begin
      en_q <= cfg_enable;
      if (!cfg_enable || bist_clear) begin
        sq_state <= SQ_IDLE;
      end else begin
        case (sq_state)
          SQ_IDLE: begin
            sq_state <= SQ_PICK;
            sq_line  <= '0;
            sq_color <= '0;
          end
          SQ_PICK: begin
            if (sq_begin && !sq_hit) begin
              sq_state <= SQ_ISSUE;
              sq_burst <= '0;
            end
          end
          default: begin
            if (ar_fire && sel_pf) begin
              sq_burst <= sq_burst + 2'd1;
              if (sq_burst == 2'd3) begin
                sq_state <= SQ_PICK;
              end
            end
          end
        endcase
        if (sq_advance) begin
          sq_color <= sq_color + 2'd1;
          if (sq_color == 2'd3) begin
            sq_line <= sq_next_line;
          end
        end
      end
    end
  end

  // BATCH FETCH SEQUENCER
  // The header is fetched first, alone, so that the gains can be computed
  // while the rest arrives. State bursts follow it on the same ID, and tile
  // bursts go on their own.
  typedef enum logic [1:0] {
    BF_IDLE,
    BF_RUN,
    BF_DONE
  } bf_state_t;

  localparam int STATE_BURSTS = 8;
  localparam int TILE_BURSTS  = 4;
  localparam int BATCH_LIMIT  = 2;   // bursts in flight of each batch ID
  localparam int LINE_BEATS   = 4 * TILE_BEATS;
  localparam int PF_FINISH    = 420; // cycles after its start by which a line's prefetch should end
  localparam int PF_LATENCY   = 56;  // read latency assumed before its first beat
  localparam int PF_TAIL      = 32;  // beats still to come that let state bursts go

  bf_state_t   bf_state;
  logic [11:0] bf_line_q;
  logic [1:0]  bf_color_q;
  logic [1:0]  bf_sram_q;
  logic        hdr_sent;
  logic [3:0]  st_ar;               // state bursts issued
  logic [2:0]  tl_ar;               // tile bursts issued
  logic [1:0]  st_out;              // state bursts in flight, header included
  logic [1:0]  tl_out;              // tile bursts in flight
  logic        pf_active;           // the prefetch of a line is under way
  logic        pf_ahead;            // and can give up read cycles
  logic        pf_tail;             // or has issued its line and has little left
  logic [8:0]  win_t;               // cycles since the line's prefetch began
  logic [7:0]  win_b;               // its beats received, a copied color counting whole
  logic [12:0] win_need;            // projected end, in sevenths of a cycle
  logic [20:0] bf_state_base;
  logic [5:0]  u_rx;
  logic [6:0]  s_rx;
  logic        bf_done_q;
  logic        bf_complete;

  // AR ARBITRATION
  // The order is header, state, display prefetch, tiles. The fabric may share
  // the read data evenly between IDs, and the tiles of the next line must
  // arrive within the line, so batch bursts beyond the header are issued only
  // while the line's prefetch would still end PF_FINISH cycles after it
  // began if it had the port to itself once the batch bursts in flight are
  // in. Alone it fills seven beats in eight cycles, since the display reads
  // take every eighth cycle of each tile SRAM. A state burst in flight is
  // counted as 8 prefetch beats, since it takes about half the read data
  // while it lasts, and a tile burst as 16, since it also takes the fill
  // queues.
  assign pf_wants  = cfg_enable && !drain
                     && (sq_state == SQ_ISSUE || (sq_state == SQ_PICK && p_empty[sq_color] && !sq_hit));
  assign pf_active = cfg_enable && !drain && win_b < 8'(LINE_BEATS);
  assign win_need  = 13'(7 * win_t) + {2'd0, 8'(LINE_BEATS) - win_b, 3'd0}
                     + (win_b == 8'd0 ? 13'(7 * PF_LATENCY) : 13'd0)
                     + {5'd0, st_out, 6'd0} + {4'd0, tl_out, 7'd0};

  assign hdr_arv  = bf_state == BF_RUN && !hdr_sent;
  assign st_arv   = bf_state == BF_RUN && hdr_sent && st_ar != 4'(STATE_BURSTS)
                    && st_out != 2'(BATCH_LIMIT) && (!pf_active || pf_ahead || pf_tail);
  assign tl_arv   = bf_state == BF_RUN && tl_ar != 3'(TILE_BURSTS)
                    && (pf_active ? pf_ahead && tl_out == 2'd0 : tl_out != 2'(BATCH_LIMIT));
  assign sel_hdr  = hdr_arv;
  assign sel_st   = !hdr_arv && st_arv;
  assign sel_pf   = !hdr_arv && !st_arv && disp_arv;
  assign sel_tl   = !hdr_arv && !st_arv && !disp_arv && tl_arv;
  assign arq_valid = hdr_arv || st_arv || disp_arv || tl_arv;
  assign ar_fire  = arq_valid && arq_ready;

  assign bf_state_base = cfg_state_base[31:11] + {7'd0, bf_line_q, bf_color_q};

  always_comb begin
    arq_id   = ARID_PREFETCH;
    arq_addr = {cfg_tile_base[31:12] + {8'd0, sq_line}, sq_color, sq_burst, 8'h00};
    arq_len  = sq_burst == 2'd3 ? 8'd11 : 8'd15;
    if (sel_hdr) begin
      arq_id   = ARID_STATE;
      arq_addr = {bf_state_base, 3'd7, 8'h80};
      arq_len  = 8'd0;
    end else if (sel_st) begin
      arq_id   = ARID_STATE;
      arq_addr = {bf_state_base, st_ar[2:0], 8'h00};
      arq_len  = st_ar[2:0] == 3'd7 ? 8'd7 : 8'd15;
    end else if (sel_tl) begin
      arq_id   = ARID_TILES;
      arq_addr = {cfg_tile_base[31:12] + {8'd0, bf_line_q}, bf_color_q, tl_ar[1:0], 8'h00};
      arq_len  = tl_ar[1:0] == 2'd3 ? 8'd11 : 8'd15;
    end
  end

  // PREFETCH BURST DESCRIPTORS
  logic [3:0]  bcnt0;
  logic        r_fire;
  logic        r_id0_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_color  <= '0;
      dq_burst  <= '0;
      dq_drop   <= '0;
      dq_wptr   <= '0;
      dq_rptr   <= '0;
      dq_count  <= '0;
      bcnt0     <= '0;
    end else begin
      if (!cfg_enable) begin
        dq_drop <= '1;
      end
      if (ar_fire && sel_pf) begin
        dq_color[dq_wptr] <= sq_color;
        dq_burst[dq_wptr] <= sq_burst;
        dq_drop[dq_wptr]  <= 1'b0;
        dq_wptr <= dq_wptr + 3'd1;
      end
      if (r_fire && rdq_id == ARID_PREFETCH) begin
        bcnt0 <= rdq_last ? 4'd0 : bcnt0 + 4'd1;
      end
      if (r_id0_pop) begin
        dq_rptr <= dq_rptr + 3'd1;
      end
      dq_count <= dq_count + {3'd0, ar_fire && sel_pf} - {3'd0, r_id0_pop};
    end
  end

  // TILE FILL QUEUES
  // Each parity has its own queue, so that a display read of one SRAM holds
  // up only that half of the tile beats. Prefetch halves are written through
  // the copy port, which takes a word per parity, so the two halves of the
  // stream may be a beat apart. Batch tiles go to the updating slot through
  // the fill port, which takes one word for both parities, and so do prefetch
  // halves while a copy holds the copy port.
  localparam int FQ_DEPTH = 2;

  typedef struct packed {
    logic        upd;      // batch tile for the updating slot
    logic [1:0]  color;
    logic [5:0]  word;
    logic [63:0] data;
  } half_t;

  half_t [1:0][FQ_DEPTH-1:0] fq;         // [parity][entry], the head in entry 0
  logic  [1:0][1:0]          fq_count;
  half_t [1:0]               fq_in;
  half_t [1:0]               fh;
  logic  [1:0]               fh_v;
  logic  [1:0]               fh_drop;    // prefetch half of a stopped display
  logic  [1:0]               fh_fl;      // takes the fill port
  logic  [1:0]               fh_on_cw;
  logic  [1:0]               fh_on_fl;
  logic  [1:0]               fh_written;
  logic  [1:0]               fh_pop;
  logic                      fq_room;
  logic                      fl_odd;     // the fill port carries the odd head
  logic                      in_drop;
  logic                      in_tile;
  logic                      in_upd;
  logic [1:0]                in_color;
  logic [5:0]                in_word;
  logic                      hw_active;
  logic [3:0][6:0]           pcnt;       // prefetch halves written per color
  logic [3:0][6:0]           pcnt_next;
  logic [6:0]                u_wr;       // batch tile halves written
  logic [3:0]                dram_done;
  logic                      hdr_valid_q;
  logic [7:0]                fill_cw_req;

  // STATE QUEUE
  // The state SRAM takes one word a cycle, half a beat, so state beats wait
  // in a queue of their own and do not hold up the tile beats behind them.
  localparam int ST_DEPTH = 2;
  localparam int SQ = $clog2(ST_DEPTH);

  logic [ST_DEPTH-1:0][127:0] st_data;
  logic [ST_DEPTH-1:0][6:0]   st_beat;
  logic [SQ:0]                st_count;
  logic [SQ-1:0]              st_rptr;
  logic [SQ-1:0]              st_wptr;
  logic                       st_half;     // high word of the head beat next
  logic                       st_push;
  logic                       st_pop;
  logic                       st_room;
  logic [6:0]                 in_beat;

  assign in_beat = s_rx == 7'd0 ? 7'(STATE_BEATS - 1) : s_rx - 7'd1;
  assign st_pop  = st_count != '0 && !hw_active && st_half;
  assign st_room = st_count != (SQ+1)'(ST_DEPTH) || st_pop;

  assign rdq_ready = rdq_id == ARID_STATE ? st_room : fq_room;
  assign r_fire    = rdq_valid && rdq_ready;
  assign r_id0_pop = r_fire && rdq_id == ARID_PREFETCH && rdq_last;
  assign st_push   = r_fire && rdq_id == ARID_STATE;

  always_comb begin
    in_drop  = 1'b0;
    in_upd   = 1'b0;
    in_color = dq_color[dq_rptr];
    in_word  = {dq_burst[dq_rptr], bcnt0};
    if (rdq_id == ARID_TILES) begin
      in_upd   = 1'b1;
      in_color = bf_color_q;
      in_word  = u_rx;
    end else begin
      in_drop  = dq_drop[dq_rptr] || !cfg_enable;
    end
    in_tile = r_fire && rdq_id != ARID_STATE && !in_drop;
  end

  // Port choice. Both heads are halves of one beat when the queues are
  // equally long, and the fill port then takes both. Otherwise it takes the
  // older head, in the longer queue. The choice uses only registers, to keep
  // the SRAM address path short.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      fh[p]       = fq[p][0];
      fh_v[p]     = fq_count[p] != 2'd0;
      fh_drop[p]  = fh_v[p] && !fh[p].upd && (!cfg_enable || bist_clear);
      fh_fl[p]    = fh_v[p] && (fh[p].upd || cp_busy);
      fh_on_cw[p] = fh_v[p] && !fh[p].upd && !cp_busy && !fh_drop[p];
    end
    fl_odd      = fh_fl[1] && (!fh_fl[0] || fq_count[1] > fq_count[0]);
    fh_on_fl[0] = fh_fl[0] && !fh_drop[0] && (!fh_fl[1] || fq_count[0] >= fq_count[1]);
    fh_on_fl[1] = fh_fl[1] && !fh_drop[1] && (!fh_fl[0] || fq_count[1] >= fq_count[0]);
    for (int m = 0; m < 8; m++) begin
      fl_req[m]      = fh_on_fl[m%2] && fh[m%2].color == m[2:1];
      fill_cw_req[m] = fh_on_cw[m%2] && fh[m%2].color == m[2:1];
    end
    for (int p = 0; p < 2; p++) begin
      fh_written[p] = (fh_on_fl[p] && fl_gnt[{fh[p].color, 1'(p)}])
                      || (fh_on_cw[p] && cw_gnt[{fh[p].color, 1'(p)}]);
      fh_pop[p]     = fh_written[p] || fh_drop[p];
    end
    fq_room = (fq_count[0] != 2'(FQ_DEPTH) || fh_pop[0]) && (fq_count[1] != 2'(FQ_DEPTH) || fh_pop[1]);
    for (int p = 0; p < 2; p++) begin
      fq_in[p] = '{upd: in_upd, color: in_color, word: in_word, data: rdq_data[64*p +: 64]};
    end
    for (int c = 0; c < 4; c++) begin
      pcnt_next[c] = pcnt[c] + 7'(fh_written[0] && !fh[0].upd && fh[0].color == c[1:0])
                             + 7'(fh_written[1] && !fh[1].upd && fh[1].color == c[1:0]);
    end
  end

  assign fl_uslot = fl_odd ? fh[1].upd : fh[0].upd;
  assign fl_word  = fl_odd ? fh[1].word : fh[0].word;
  assign fl_data  = {fh[1].data, fh[0].data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fq_count    <= '0;
      pcnt        <= '0;
      u_wr        <= '0;
      dram_done   <= '0;
      hdr_valid_q <= 1'b0;
    end else begin
      dram_done   <= '0;
      hdr_valid_q <= st_push && s_rx == 7'd0;

      for (int p = 0; p < 2; p++) begin
        fq_count[p] <= fq_count[p] + 2'(in_tile) - 2'(fh_pop[p]);
      end

      // a color is in once both halves of its 60 beats are written
      for (int c = 0; c < 4; c++) begin
        if (pcnt_next[c] == 7'(2 * TILE_BEATS)) begin
          pcnt[c]      <= '0;
          dram_done[c] <= 1'b1;
        end else begin
          pcnt[c] <= pcnt_next[c];
        end
      end
      if (bf_state == BF_IDLE) begin
        u_wr <= '0;
      end else begin
        u_wr <= u_wr + 7'(fh_written[0] && fh[0].upd) + 7'(fh_written[1] && fh[1].upd);
      end

      // prefetch halves of a stopped display are dropped
      if (!cfg_enable || bist_clear) begin
        pcnt <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (fh_pop[p]) begin
        fq[p][0] <= fq[p][1];
      end
      if (in_tile) begin
        if (fq_count[p] == 2'd0 || (fq_count[p] == 2'd1 && fh_pop[p])) begin
          fq[p][0] <= fq_in[p];
        end else begin
          fq[p][1] <= fq_in[p];
        end
      end
    end
  end

  // state beats, the header first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_count <= '0;
      st_rptr  <= '0;
      st_wptr  <= '0;
      st_half  <= 1'b0;
    end else begin
      if (st_count != '0 && !hw_active) begin
        st_half <= !st_half;
      end
      if (st_pop) begin
        st_rptr <= st_rptr + 1'b1;
      end
      if (st_push) begin
        st_wptr <= st_wptr + 1'b1;
      end
      st_count <= st_count + (SQ+1)'(st_push) - (SQ+1)'(st_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (st_push) begin
      st_data[st_wptr] <= rdq_data;
      st_beat[st_wptr] <= in_beat;
    end
  end

  // the header is in the entry written last
  assign hdr_valid = hdr_valid_q;
  assign hdr_data  = st_data[st_wptr - 1'b1];

  // SCHEDULE OF THE LINE PREFETCH
  logic [8:0] win_sum;

  assign win_sum = {1'b0, win_b} + (sq_begin && sq_hit ? 9'(TILE_BEATS) : 9'd0)
                   + 9'(r_fire && rdq_id == ARID_PREFETCH && !in_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_t    <= '0;
      win_b    <= '0;
      pf_ahead <= 1'b1;
      pf_tail  <= 1'b0;
    end else begin
      if (sq_begin && sq_color == 2'd0) begin
        win_t <= '0;
        win_b <= sq_hit ? 8'(TILE_BEATS) : 8'd0;
      end else begin
        if (win_t != '1) begin
          win_t <= win_t + 9'd1;
        end
        // beats of a late line that arrive in this window may count here, so
        // the count stops at a whole line
        win_b <= win_sum > 9'(LINE_BEATS) ? 8'(LINE_BEATS) : win_sum[7:0];
      end
      pf_ahead <= win_need <= 13'(7 * PF_FINISH);
      pf_tail  <= !pf_wants && win_b >= 8'(LINE_BEATS - PF_TAIL);
    end
  end

  // BATCH FETCH PROGRESS
  assign bf_complete = bf_state == BF_RUN && st_ar == 4'(STATE_BURSTS) && tl_ar == 3'(TILE_BURSTS)
                       && u_wr == 7'(2 * TILE_BEATS) && s_rx == 7'(STATE_BEATS) && st_count == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_state   <= BF_IDLE;
      bf_line_q  <= '0;
      bf_color_q <= '0;
      bf_sram_q  <= '0;
      hdr_sent   <= 1'b0;
      st_ar      <= '0;
      tl_ar      <= '0;
      st_out     <= '0;
      tl_out     <= '0;
      u_rx       <= '0;
      s_rx       <= '0;
      bf_done_q  <= 1'b0;
    end else begin
      bf_done_q <= 1'b0;
      st_out    <= st_out + 2'(ar_fire && (sel_hdr || sel_st))
                   - 2'(r_fire && rdq_last && rdq_id == ARID_STATE);
      tl_out    <= tl_out + 2'(ar_fire && sel_tl)
                   - 2'(r_fire && rdq_last && rdq_id == ARID_TILES);
      case (bf_state)
        BF_IDLE: begin
          if (bf_req) begin
            bf_state   <= BF_RUN;
            bf_line_q  <= bf_line;
            bf_color_q <= bf_color;
            bf_sram_q  <= bf_sram;
            hdr_sent   <= 1'b0;
            st_ar      <= '0;
            tl_ar      <= '0;
            u_rx       <= '0;
            s_rx       <= '0;
          end
        end
        BF_RUN: begin
          if (ar_fire && sel_hdr) begin
            hdr_sent <= 1'b1;
          end
          if (ar_fire && sel_st) begin
            st_ar <= st_ar + 4'd1;
          end
          if (ar_fire && sel_tl) begin
            tl_ar <= tl_ar + 3'd1;
          end
          if (bf_complete) begin
            bf_state  <= BF_DONE;
            bf_done_q <= 1'b1;
          end
        end
        default: begin
          if (!bf_req) begin
            bf_state <= BF_IDLE;
          end
        end
      endcase
      if (r_fire && rdq_id == ARID_TILES) begin
        u_rx <= u_rx + 6'd1;
      end
      if (r_fire && rdq_id == ARID_STATE) begin
        s_rx <= s_rx + 7'd1;
      end
    end
  end

  assign bf_done = bf_done_q;

  // HEADER WRITE
  // The new header goes to words 242 and 243, beside the fetched one in 240
  // and 241, so that write-back can still choose the old one.
  logic [1:0] hw_step;
  logic       hw_done_q;

  assign hw_active = hw_step == 2'd1 || hw_step == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_step   <= '0;
      hw_done_q <= 1'b0;
    end else begin
      hw_done_q <= 1'b0;
      case (hw_step)
        2'd0: if (hw_req) hw_step <= 2'd1;
        2'd1: hw_step <= 2'd2;
        2'd2: begin
          hw_step   <= 2'd3;
          hw_done_q <= 1'b1;
        end
        default: if (!hw_req) hw_step <= 2'd0;
      endcase
    end
  end

  assign hw_done = hw_done_q;

  always_comb begin
    if (hw_active) begin
      sf_req  = 1'b1;
      sf_sram = hw_sram;
      sf_addr = hw_step == 2'd1 ? 8'd242 : 8'd243;
      sf_data = hw_step == 2'd1 ? hw_data[63:0] : hw_data[127:64];
    end else begin
      sf_req  = st_count != '0;
      sf_sram = bf_sram_q;
      sf_addr = {st_beat[st_rptr], st_half};
      sf_data = st_half ? st_data[st_rptr][127:64] : st_data[st_rptr][63:0];
    end
  end

  // COPY FROM THE WRITING-BACK SLOT
  logic [1:0][5:0]  cp_ridx;
  logic [1:0][5:0]  cp_widx;
  logic [1:0]       cp_inflight;
  logic [1:0]       cp_bv;
  logic [1:0][63:0] cp_buf;
  logic             cp_end_q;
  logic [3:0]       copy_done;
  logic             cp_finish;

  assign cp_finish = cp_busy && cp_widx[0] == 6'(TILE_BEATS) && cp_widx[1] == 6'(TILE_BEATS);

  // The copy port writes prefetch halves while no copy runs.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      cr_req[m] = cp_busy && cp_color == m[2:1] && cp_ridx[m%2] != 6'(TILE_BEATS)
                  && !cp_inflight[m%2] && !cp_bv[m%2];
      cw_req[m] = cp_busy ? cp_color == m[2:1] && cp_bv[m%2] : fill_cw_req[m];
    end
    for (int p = 0; p < 2; p++) begin
      cw_word[p] = cp_busy ? cp_widx[p] : fh[p].word;
      cw_data[p] = cp_busy ? cp_buf[p] : fh[p].data;
    end
  end

  assign cr_word = cp_ridx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_busy     <= 1'b0;
      cp_color    <= '0;
      cp_ridx     <= '0;
      cp_widx     <= '0;
      cp_inflight <= '0;
      cp_bv       <= '0;
      cp_end_q    <= 1'b0;
      copy_done   <= '0;
    end else begin
      cp_end_q  <= 1'b0;
      copy_done <= '0;
      if (sq_begin && sq_hit) begin
        cp_busy     <= 1'b1;
        cp_color    <= sq_color;
        cp_ridx     <= '0;
        cp_widx     <= '0;
        cp_inflight <= '0;
        cp_bv       <= '0;
      end else if (cp_finish) begin
        cp_busy             <= 1'b0;
        cp_end_q            <= 1'b1;
        copy_done[cp_color] <= 1'b1;
      end else if (cp_busy && !cfg_enable) begin
        // a disable empties the prefetched slot, so the copy ends there
        cp_busy  <= 1'b0;
        cp_end_q <= 1'b1;
      end else if (cp_busy) begin
        for (int p = 0; p < 2; p++) begin
          if (cr_gnt[{cp_color, 1'(p)}]) begin
            cp_ridx[p]     <= cp_ridx[p] + 6'd1;
            cp_inflight[p] <= 1'b1;
          end
          if (cr_rvalid[p] && cp_inflight[p]) begin
            cp_inflight[p] <= 1'b0;
            cp_bv[p]       <= 1'b1;
          end
          if (cw_gnt[{cp_color, 1'(p)}]) begin
            cp_bv[p]   <= 1'b0;
            cp_widx[p] <= cp_widx[p] + 6'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (cr_rvalid[p] && cp_inflight[p]) begin
        cp_buf[p] <= cr_rdata[p];
      end
    end
  end

  assign cp_end  = cp_end_q;
  assign pf_done = dram_done | copy_done;

  // IDLE AND WAKE
  assign pf_idle = fq_count == '0 && st_count == '0 && !cp_busy && dq_count == 4'd0 && bf_state == BF_IDLE
                   && hw_step == 2'd0 && sq_state != SQ_ISSUE;

  assign wake = fq_count != '0 || st_count != '0 || cp_busy || dq_count != 4'd0 || bf_state != BF_IDLE || bf_req || hw_req
                || hw_step != 2'd0 || hdr_valid_q || bf_done_q || hw_done_q || cp_end_q
                || (|dram_done) || (|copy_done) || (cfg_enable != en_q)
                || (cfg_enable && sq_state == SQ_IDLE)
                || (sq_state == SQ_PICK && p_empty[sq_color] && !drain)
                || sq_state == SQ_ISSUE;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rdq_valid && rdq_id != ARID_PREFETCH && rdq_id != ARID_TILES && rdq_id != ARID_STATE))
        else $error("read data with an ID that was never issued");
      assert (!(r_fire && rdq_id == ARID_PREFETCH && dq_count == 4'd0))
        else $error("prefetch read data without a burst outstanding");
      assert (!(r_fire && rdq_id == ARID_PREFETCH
                && rdq_last != (bcnt0 == (dq_burst[dq_rptr] == 2'd3 ? 4'd11 : 4'd15))))
        else $error("prefetch burst length differs from its request");
      assert (!(r_fire && rdq_id != ARID_PREFETCH && bf_state != BF_RUN))
        else $error("batch read data outside a batch fetch");
      assert (!(hw_active && st_count != '0))
        else $error("header write meets a state beat");
      assert (!(ar_fire && !sel_pf && bf_state != BF_RUN))
        else $error("batch read issued outside a batch fetch");
      assert (!(sq_begin && sq_hit && cp_busy))
        else $error("second copy while one runs");
    end
  end

endmodule
