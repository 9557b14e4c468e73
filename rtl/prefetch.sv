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
  logic        bf_arv;
  logic        sel_bf;
  logic        ar_fire;
  logic        last_disp;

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
  assign disp_arv     = sq_state == SQ_ISSUE && cfg_enable && !drain && dq_count != 4'(DESC_DEPTH);
  assign sq_advance   = (sq_begin && sq_hit)
                        || (ar_fire && !sel_bf && sq_burst == 2'd3);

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
            // a copy left over from before the restart must end first
            if (!cp_busy) begin
              sq_state <= SQ_PICK;
              sq_line  <= '0;
              sq_color <= '0;
            end
          end
          SQ_PICK: begin
            if (sq_begin && !sq_hit) begin
              sq_state <= SQ_ISSUE;
              sq_burst <= '0;
            end
          end
          default: begin
            if (ar_fire && !sel_bf) begin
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
  typedef enum logic [1:0] {
    BF_IDLE,
    BF_RUN,
    BF_DONE
  } bf_state_t;

  bf_state_t   bf_state;
  logic [11:0] bf_line_q;
  logic [1:0]  bf_color_q;
  logic [1:0]  bf_sram_q;
  logic [3:0]  bf_ar_idx;       // 0-3 tile bursts, 4-11 state bursts
  logic [5:0]  u_rx;
  logic [6:0]  s_rx;
  logic        bf_done_q;
  logic        bf_complete;

  assign bf_arv = bf_state == BF_RUN && bf_ar_idx != 4'd12;

  // AR ARBITRATION
  logic [2:0]  bf_state_burst;
  assign bf_state_burst = 3'(bf_ar_idx - 4'd4);
  assign sel_bf   = bf_arv && (!disp_arv || last_disp);
  assign arq_valid = disp_arv || bf_arv;
  assign ar_fire  = arq_valid && arq_ready;

  always_comb begin
    if (sel_bf) begin
      if (bf_ar_idx < 4'd4) begin
        arq_id   = ARID_TILES;
        arq_addr = {cfg_tile_base[31:12] + {8'd0, bf_line_q}, bf_color_q, bf_ar_idx[1:0], 8'h00};
        arq_len  = bf_ar_idx == 4'd3 ? 8'd11 : 8'd15;
      end else begin
        arq_id   = ARID_STATE;
        arq_addr = {cfg_state_base[31:11] + {7'd0, bf_line_q, bf_color_q}, bf_state_burst, 8'h00};
        arq_len  = bf_state_burst == 3'd7 ? 8'd8 : 8'd15;
      end
    end else begin
      arq_id   = ARID_PREFETCH;
      arq_addr = {cfg_tile_base[31:12] + {8'd0, sq_line}, sq_color, sq_burst, 8'h00};
      arq_len  = sq_burst == 2'd3 ? 8'd11 : 8'd15;
    end
  end

  // PREFETCH BURST DESCRIPTORS
  logic [3:0]  bcnt0;
  logic        r_fire;
  logic        r_id0_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_disp <= 1'b0;
      dq_color  <= '0;
      dq_burst  <= '0;
      dq_drop   <= '0;
      dq_wptr   <= '0;
      dq_rptr   <= '0;
      dq_count  <= '0;
      bcnt0     <= '0;
    end else begin
      if (ar_fire) begin
        last_disp <= !sel_bf;
      end
      if (!cfg_enable) begin
        dq_drop <= '1;
      end
      if (ar_fire && !sel_bf) begin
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
      dq_count <= dq_count + {3'd0, ar_fire && !sel_bf} - {3'd0, r_id0_pop};
    end
  end

  // FILL STAGE
  localparam logic [1:0] FK_PREF  = 2'd0;
  localparam logic [1:0] FK_UPD   = 2'd1;
  localparam logic [1:0] FK_STATE = 2'd2;

  logic        fv;
  logic [1:0]  fkind;
  logic [1:0]  fcolor;
  logic [6:0]  fword;
  logic [1:0]  fpend;
  logic [127:0] fdata;
  logic [1:0]  f_gnt;
  logic        f_finish;
  logic        f_free;
  logic        in_drop;
  logic [1:0]  in_kind;
  logic [1:0]  in_color;
  logic [6:0]  in_word;
  logic        hw_active;
  logic [3:0][5:0] pcnt;
  logic [3:0]  dram_done;
  logic        hdr_valid_q;

  assign f_gnt[0] = fl_gnt[{fcolor, 1'b0}];
  assign f_gnt[1] = fl_gnt[{fcolor, 1'b1}];

  always_comb begin
    if (fkind == FK_STATE) begin
      f_finish = fv && !hw_active && !fpend[0] && fpend[1];
    end else begin
      f_finish = fv && (fpend & ~f_gnt) == 2'b00;
    end
  end

  assign f_free    = !fv || f_finish;
  assign rdq_ready = f_free;
  assign r_fire    = rdq_valid && rdq_ready;
  assign r_id0_pop = r_fire && rdq_id == ARID_PREFETCH && rdq_last;

  always_comb begin
    in_drop  = 1'b0;
    in_kind  = FK_PREF;
    in_color = dq_color[dq_rptr];
    in_word  = {1'b0, dq_burst[dq_rptr], bcnt0};
    if (rdq_id == ARID_TILES) begin
      in_kind  = FK_UPD;
      in_color = bf_color_q;
      in_word  = {1'b0, u_rx};
    end else if (rdq_id == ARID_STATE) begin
      in_kind  = FK_STATE;
      in_color = '0;
      in_word  = s_rx;
    end else begin
      in_drop  = dq_drop[dq_rptr] || !cfg_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fv          <= 1'b0;
      fkind       <= FK_PREF;
      fcolor      <= '0;
      fword       <= '0;
      fpend       <= '0;
      pcnt        <= '0;
      dram_done   <= '0;
      hdr_valid_q <= 1'b0;
    end else begin
      dram_done   <= '0;
      hdr_valid_q <= 1'b0;

      // progress of the beat in the stage
      if (fv) begin
        if (fkind == FK_STATE) begin
          if (!hw_active) begin
            fpend <= {fpend[1] && fpend[0], 1'b0};
          end
        end else begin
          fpend <= fpend & ~f_gnt;
        end
      end
      if (f_finish) begin
        fv <= 1'b0;
        if (fkind == FK_PREF) begin
          if (pcnt[fcolor] == 6'(TILE_BEATS - 1)) begin
            pcnt[fcolor]      <= '0;
            dram_done[fcolor] <= 1'b1;
          end else begin
            pcnt[fcolor] <= pcnt[fcolor] + 6'd1;
          end
        end
      end

      // next beat
      if (r_fire && !in_drop) begin
        fv     <= 1'b1;
        fkind  <= in_kind;
        fcolor <= in_color;
        fword  <= in_word;
        fpend  <= 2'b11;
        hdr_valid_q <= in_kind == FK_STATE && s_rx == 7'(STATE_BEATS - 1);
      end

      // prefetch beats of a stopped display are dropped
      if (!cfg_enable || bist_clear) begin
        pcnt <= '0;
        if (fkind == FK_PREF) begin
          fv <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_fire) begin
      fdata <= rdq_data;
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      fl_req[m] = fv && fkind != FK_STATE && fcolor == m[2:1] && fpend[m%2];
    end
  end

  assign fl_uslot  = fkind == FK_UPD;
  assign fl_word   = fword[5:0];
  assign fl_data   = fdata;
  assign hdr_valid = hdr_valid_q;
  assign hdr_data  = fdata;

  // BATCH FETCH PROGRESS
  assign bf_complete = bf_state == BF_RUN && bf_ar_idx == 4'd12 && u_rx == 6'(TILE_BEATS)
                       && s_rx == 7'(STATE_BEATS) && !fv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_state   <= BF_IDLE;
      bf_line_q  <= '0;
      bf_color_q <= '0;
      bf_sram_q  <= '0;
      bf_ar_idx  <= '0;
      u_rx       <= '0;
      s_rx       <= '0;
      bf_done_q  <= 1'b0;
    end else begin
      bf_done_q <= 1'b0;
      case (bf_state)
        BF_IDLE: begin
          if (bf_req) begin
            bf_state   <= BF_RUN;
            bf_line_q  <= bf_line;
            bf_color_q <= bf_color;
            bf_sram_q  <= bf_sram;
            bf_ar_idx  <= '0;
            u_rx       <= '0;
            s_rx       <= '0;
          end
        end
        BF_RUN: begin
          if (ar_fire && sel_bf) begin
            bf_ar_idx <= bf_ar_idx + 4'd1;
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
      sf_req  = fv && fkind == FK_STATE && fpend != 2'b00;
      sf_sram = bf_sram_q;
      sf_addr = {fword, !fpend[0]};
      sf_data = fpend[0] ? fdata[63:0] : fdata[127:64];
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

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      cr_req[m] = cp_busy && cp_color == m[2:1] && cp_ridx[m%2] != 6'(TILE_BEATS)
                  && !cp_inflight[m%2] && !cp_bv[m%2];
      cw_req[m] = cp_busy && cp_color == m[2:1] && cp_bv[m%2];
    end
  end

  assign cr_word = cp_ridx;
  assign cw_word = cp_widx;
  assign cw_data = cp_buf;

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
      end else begin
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
  assign pf_idle = !fv && !cp_busy && dq_count == 4'd0 && bf_state == BF_IDLE && hw_step == 2'd0;

  assign wake = fv || cp_busy || dq_count != 4'd0 || bf_state != BF_IDLE || bf_req || hw_req
                || hw_step != 2'd0 || hdr_valid_q || bf_done_q || hw_done_q || cp_end_q
                || (|dram_done) || (|copy_done) || (cfg_enable != en_q)
                || (cfg_enable && sq_state == SQ_IDLE && !cp_busy)
                || (sq_state == SQ_PICK && p_empty[sq_color] && !drain)
                || (sq_state == SQ_ISSUE && !drain);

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
      assert (!(hw_active && fv && fkind == FK_STATE))
        else $error("header write meets a state beat");
      assert (!(sq_begin && sq_hit && cp_busy))
        else $error("second copy while one runs");
    end
  end

endmodule
