// Write-back of a finished batch's state, header and tiles to DRAM.
module writeback
  import ocmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CONFIGURATION
  input  logic [31:0]          cfg_tile_base,
  input  logic [31:0]          cfg_state_base,

  // BATCH
  input  logic                 wb_req,
  input  logic [11:0]          wb_line,
  input  logic [1:0]           wb_color,
  input  logic [1:0]           wb_sram,
  input  logic                 wb_skipped,
  output logic                 wb_ack,
  output logic                 wb_retire,
  output logic [1:0]           wb_retire_color,

  // PREFETCH READS IN FLIGHT
  input  logic [3:0]           p_fill_dram,
  input  logic [3:0][11:0]     p_line,

  // SRAM READS
  output logic [7:0]           wr_req,
  output logic [5:0]           wr_word,
  input  logic [7:0]           wr_gnt,
  input  logic [1:0]           wr_rvalid,
  input  logic [1:0][63:0]     wr_rdata,
  output logic                 sr_req,
  output logic [1:0]           sr_sram,
  output logic [7:0]           sr_addr,
  input  logic                 sr_rvalid,
  input  logic [63:0]          sr_rdata,

  // AXI WRITES
  output logic                 awq_valid,
  input  logic                 awq_ready,
  output logic [3:0]           awq_id,
  output logic [31:0]          awq_addr,
  output logic [7:0]           awq_len,
  output logic                 wq_valid,
  input  logic                 wq_ready,
  output logic [127:0]         wq_data,
  output logic                 wq_last,
  input  logic                 bq_valid,

  output logic                 wb_idle,
  output logic                 wake
);

  // BURSTS
  // State and tile bursts of 16 beats go out as S0 T0 S1 T1 S2 T2 S3 T3 S4 S5
  // S6 S7, the last state burst 9 beats long and ending with the header, the
  // last tile burst 12. The state SRAM gives half a beat a cycle and the tile
  // SRAMs a beat, so each has its own read engine and queue, and the state
  // reads, which set the pace, run on while a tile burst is sent. Shorter
  // bursts would keep the state reads busier, but a fabric that limits the
  // writes in flight and takes an address only beside write data can then
  // be left with addresses after the last data beat.
  localparam int NUM_BURSTS  = 12;
  localparam int STATE_DEPTH = 4;
  localparam int TILE_DEPTH  = 4;
  localparam int SP = $clog2(STATE_DEPTH);
  localparam int TP = $clog2(TILE_DEPTH);

  function automatic logic is_tile(input logic [3:0] index);
    return index < 4'd8 && index[0];
  endfunction

  function automatic logic [2:0] burst_number(input logic [3:0] index);
    return index < 4'd8 ? {1'b0, index[2:1]} : 3'(index - 4'd4);
  endfunction

  function automatic logic [3:0] last_beat(input logic [3:0] index);
    if (is_tile(index)) begin
      return burst_number(index) == 3'd3 ? 4'd11 : 4'd15;
    end
    return burst_number(index) == 3'd7 ? 4'd8 : 4'd15;
  endfunction

  typedef enum logic [1:0] {
    S_IDLE,
    S_HOLD,
    S_RUN
  } state_t;

  state_t      state;
  logic [11:0] line_q;
  logic [1:0]  color_q;
  logic [1:0]  sram_q;
  logic        skipped_q;
  logic        ack_q;
  logic        retire_q;
  logic        hold;
  logic        start;
  logic        reading;

  logic [3:0]  aw_idx;
  logic [2:0]  aw_number;
  logic [3:0]  b_cnt;
  logic [3:0]  w_idx;
  logic [3:0]  w_beat;
  logic        w_tile;
  logic        w_fire;

  // state engine and queue
  logic [6:0]    s_beat;        // beat being read or next to read, 121 when done
  logic          s_act;
  logic          s_half;        // high word of s_beat is read
  logic [6:0]    s_next;
  logic          s_start;
  logic          s_pop;
  logic [SP-1:0] s_cur;         // entry of s_beat
  logic [SP-1:0] s_wp;
  logic [SP-1:0] s_rd;
  logic [SP:0]   s_used;
  logic [STATE_DEPTH-1:0][1:0]   s_hv;
  logic [STATE_DEPTH-1:0][127:0] s_data;

  // tile engine and queue
  logic [5:0]    t_beat;        // beat being read or next to read, 60 when done
  logic          t_act;
  logic [1:0]    t_pend;        // halves still to read
  logic [1:0]    t_gnt;
  logic          t_done;
  logic [5:0]    t_next;
  logic          t_start;
  logic          t_pop;
  logic [TP-1:0] t_cur;
  logic [TP-1:0] t_wp;
  logic [TP-1:0] t_rd;
  logic [TP:0]   t_used;
  logic [TILE_DEPTH-1:0][1:0]   t_hv;
  logic [TILE_DEPTH-1:0][127:0] t_data;

  // read return tags, two cycles deep
  logic [1:0]         s_tag_v;
  logic [1:0][SP-1:0] s_tag_e;
  logic [1:0]         s_tag_h;
  logic [1:0][1:0]    t_tag_v;  // [stage][parity]
  logic [1:0][TP-1:0] t_tag_e;

  assign hold    = p_fill_dram[color_q] && p_line[color_q] == line_q;
  assign start   = state == S_IDLE && wb_req && !ack_q;
  assign reading = state != S_IDLE;

  // STATE READS
  // The SRAM reads may start while the first write still waits for a prefetch.
  assign s_next  = (s_act && s_half) ? s_beat + 7'd1 : s_beat;
  assign s_start = reading && (!s_act || s_half) && s_next != 7'(STATE_BEATS)
                   && s_used != (SP+1)'(STATE_DEPTH);

  assign sr_req  = s_act;
  assign sr_sram = sram_q;
  assign sr_addr = (s_beat == 7'(STATE_BEATS - 1) && !skipped_q) ? {7'(STATE_BEATS), s_half}
                                                                : {s_beat, s_half};

  // TILE READS
  assign t_gnt[0] = wr_gnt[{color_q, 1'b0}];
  assign t_gnt[1] = wr_gnt[{color_q, 1'b1}];
  assign t_done   = t_act && (t_pend & ~t_gnt) == 2'b00;
  assign t_next   = t_done ? t_beat + 6'd1 : t_beat;
  assign t_start  = reading && (!t_act || t_done) && t_next != 6'(TILE_BEATS)
                    && t_used != (TP+1)'(TILE_DEPTH);

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      wr_req[m] = t_act && color_q == m[2:1] && t_pend[m%2];
    end
  end

  assign wr_word = t_beat;

  // AW REQUESTS
  assign aw_number = burst_number(aw_idx);
  assign awq_valid = state == S_RUN && aw_idx != 4'(NUM_BURSTS);

  always_comb begin
    if (is_tile(aw_idx)) begin
      awq_id   = AWID_TILES;
      awq_addr = {cfg_tile_base[31:12] + {8'd0, line_q}, color_q, aw_number[1:0], 8'h00};
    end else begin
      awq_id   = AWID_STATE;
      awq_addr = {cfg_state_base[31:11] + {7'd0, line_q, color_q}, aw_number, 8'h00};
    end
    awq_len = {4'd0, last_beat(aw_idx)};
  end

  // W BEATS
  assign w_tile   = is_tile(w_idx);
  assign wq_valid = state == S_RUN && w_idx != 4'(NUM_BURSTS)
                    && (w_tile ? t_hv[t_rd] == 2'b11 : s_hv[s_rd] == 2'b11);
  assign wq_data  = w_tile ? t_data[t_rd] : s_data[s_rd];
  assign wq_last  = w_beat == last_beat(w_idx);
  assign w_fire   = wq_valid && wq_ready;
  assign s_pop    = w_fire && !w_tile;
  assign t_pop    = w_fire && w_tile;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= S_IDLE;
      line_q    <= '0;
      color_q   <= '0;
      sram_q    <= '0;
      skipped_q <= 1'b0;
      ack_q     <= 1'b0;
      retire_q  <= 1'b0;
      aw_idx    <= '0;
      b_cnt     <= '0;
      w_idx     <= '0;
      w_beat    <= '0;
      s_beat    <= '0;
      s_act     <= 1'b0;
      s_half    <= 1'b0;
      s_cur     <= '0;
      s_wp      <= '0;
      s_rd      <= '0;
      s_used    <= '0;
      s_hv      <= '0;
      t_beat    <= '0;
      t_act     <= 1'b0;
      t_pend    <= '0;
      t_cur     <= '0;
      t_wp      <= '0;
      t_rd      <= '0;
      t_used    <= '0;
      t_hv      <= '0;
      s_tag_v   <= '0;
      s_tag_e   <= '0;
      s_tag_h   <= '0;
      t_tag_v   <= '0;
      t_tag_e   <= '0;
    end else begin
      ack_q    <= 1'b0;
      retire_q <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start) begin
            state     <= S_HOLD;
            line_q    <= wb_line;
            color_q   <= wb_color;
            sram_q    <= wb_sram;
            skipped_q <= wb_skipped;
            ack_q     <= 1'b1;
          end
        end
        S_HOLD: begin
          // prefetch reads of this line and color must return before any write
          if (!hold) begin
            state <= S_RUN;
          end
        end
        default: begin
          if (awq_valid && awq_ready) begin
            aw_idx <= aw_idx + 4'd1;
          end
          if (bq_valid) begin
            b_cnt <= b_cnt + 4'd1;
            if (b_cnt == 4'(NUM_BURSTS - 1)) begin
              state    <= S_IDLE;
              retire_q <= 1'b1;
            end
          end
        end
      endcase

      // W bursts
      if (w_fire) begin
        if (wq_last) begin
          w_idx  <= w_idx + 4'd1;
          w_beat <= '0;
        end else begin
          w_beat <= w_beat + 4'd1;
        end
      end

      // state engine
      if (s_start) begin
        s_act  <= 1'b1;
        s_half <= 1'b0;
        s_beat <= s_next;
        s_cur  <= s_wp;
        s_wp   <= s_wp + 1'b1;
      end else if (s_act && s_half) begin
        s_act  <= 1'b0;
        s_beat <= s_next;
      end else if (s_act) begin
        s_half <= 1'b1;
      end
      if (s_pop) begin
        s_rd <= s_rd + 1'b1;
      end
      s_used <= s_used + (SP+1)'(s_start) - (SP+1)'(s_pop);

      // tile engine
      if (t_start) begin
        t_act  <= 1'b1;
        t_pend <= 2'b11;
        t_beat <= t_next;
        t_cur  <= t_wp;
        t_wp   <= t_wp + 1'b1;
      end else if (t_done) begin
        t_act  <= 1'b0;
        t_beat <= t_next;
      end else if (t_act) begin
        t_pend <= t_pend & ~t_gnt;
      end
      if (t_pop) begin
        t_rd <= t_rd + 1'b1;
      end
      t_used <= t_used + (TP+1)'(t_start) - (TP+1)'(t_pop);

      // return tags
      s_tag_v[0] <= sr_req;
      s_tag_e[0] <= s_cur;
      s_tag_h[0] <= s_half;
      s_tag_v[1] <= s_tag_v[0];
      s_tag_e[1] <= s_tag_e[0];
      s_tag_h[1] <= s_tag_h[0];
      t_tag_v[0] <= t_act ? t_pend & t_gnt : 2'b00;
      t_tag_e[0] <= t_cur;
      t_tag_v[1] <= t_tag_v[0];
      t_tag_e[1] <= t_tag_e[0];

      // queue entries
      for (int e = 0; e < STATE_DEPTH; e++) begin
        if (s_pop && s_rd == SP'(e)) begin
          s_hv[e] <= 2'b00;
        end
        if (s_tag_v[1] && s_tag_e[1] == SP'(e)) begin
          s_hv[e][s_tag_h[1]] <= 1'b1;
        end
      end
      for (int e = 0; e < TILE_DEPTH; e++) begin
        if (t_pop && t_rd == TP'(e)) begin
          t_hv[e] <= 2'b00;
        end
        for (int p = 0; p < 2; p++) begin
          if (t_tag_v[1][p] && t_tag_e[1] == TP'(e)) begin
            t_hv[e][p] <= 1'b1;
          end
        end
      end

      // a new batch starts from empty queues
      if (start) begin
        aw_idx <= '0;
        b_cnt  <= '0;
        w_idx  <= '0;
        w_beat <= '0;
        s_beat <= '0;
        s_act  <= 1'b0;
        s_half <= 1'b0;
        s_wp   <= '0;
        s_rd   <= '0;
        s_used <= '0;
        t_beat <= '0;
        t_act  <= 1'b0;
        t_wp   <= '0;
        t_rd   <= '0;
        t_used <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STATE_DEPTH; e++) begin
      if (s_tag_v[1] && s_tag_e[1] == SP'(e)) begin
        if (s_tag_h[1]) begin
          s_data[e][127:64] <= sr_rdata;
        end else begin
          s_data[e][63:0] <= sr_rdata;
        end
      end
    end
    for (int e = 0; e < TILE_DEPTH; e++) begin
      if (t_tag_v[1][0] && t_tag_e[1] == TP'(e)) begin
        t_data[e][63:0] <= wr_rdata[0];
      end
      if (t_tag_v[1][1] && t_tag_e[1] == TP'(e)) begin
        t_data[e][127:64] <= wr_rdata[1];
      end
    end
  end

  assign wb_ack          = ack_q;
  assign wb_retire       = retire_q;
  assign wb_retire_color = color_q;
  assign wb_idle         = state == S_IDLE;

  assign wake = state != S_IDLE || wb_req || ack_q || retire_q || (|s_tag_v) || (|t_tag_v);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s_tag_v[1] && !sr_rvalid))
        else $error("state read data missing");
      assert (!(t_tag_v[1][0] && !wr_rvalid[0]) && !(t_tag_v[1][1] && !wr_rvalid[1]))
        else $error("tile read data missing");
      assert (!(bq_valid && state != S_RUN))
        else $error("write response outside a write-back");
      assert (!(state == S_RUN && b_cnt == 4'(NUM_BURSTS - 1) && bq_valid
                && (w_idx != 4'(NUM_BURSTS) || s_used != '0 || t_used != '0)))
        else $error("batch retires before every beat is sent");
      assert (!(wq_valid && state != S_RUN))
        else $error("write data outside a write-back");
      assert (!(start && (s_used != '0 || t_used != '0 || s_act || t_act)))
        else $error("write-back starts with beats left from the last one");
    end
  end

endmodule
