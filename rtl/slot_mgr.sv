// Slot roles of the tile SRAMs and same-cycle arbitration of every SRAM port.
module slot_mgr
  import ocmp_pkg::*;
#(
  parameter int UPDATE_LANES = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // CONTROL
  input  logic                                cfg_enable,
  input  logic                                bist_clear,
  input  logic                                line_end,
  output logic                                disp_go,
  output logic                                go_wait,
  output logic                                st_running,

  // DISPLAY READS
  input  logic [3:0]                          rd_req,
  input  logic [3:0]                          rd_par,
  input  logic [3:0][5:0]                     rd_word,
  output logic [3:0][63:0]                    rd_data,

  // SLOT STATUS
  output logic [3:0]                          p_empty,
  output logic [3:0]                          p_fill_dram,
  output logic [3:0][11:0]                    p_line,
  output logic [3:0]                          w_busy,
  output logic [3:0][11:0]                    w_line,

  // PREFETCH
  input  logic                                pf_begin,
  input  logic [1:0]                          pf_color,
  input  logic [11:0]                         pf_line,
  input  logic                                pf_copy,
  input  logic [3:0]                          pf_done,
  input  logic                                cp_end,
  input  logic [7:0]                          fl_req,
  input  logic                                fl_uslot,
  input  logic [5:0]                          fl_word,
  input  logic [127:0]                        fl_data,
  output logic [7:0]                          fl_gnt,
  input  logic [7:0]                          cr_req,
  input  logic [1:0][5:0]                     cr_word,
  output logic [7:0]                          cr_gnt,
  output logic [1:0]                          cr_rvalid,
  output logic [1:0][63:0]                    cr_rdata,
  input  logic [7:0]                          cw_req,
  input  logic [1:0][5:0]                     cw_word,
  input  logic [1:0][63:0]                    cw_data,
  output logic [7:0]                          cw_gnt,
  input  logic                                sf_req,
  input  logic [1:0]                          sf_sram,
  input  logic [7:0]                          sf_addr,
  input  logic [63:0]                         sf_data,

  // BATCH HAND-OVER
  input  logic                                conv_req,
  input  logic [1:0]                          conv_color,
  input  logic [11:0]                         conv_line,
  output logic                                conv_done,

  // WRITE-BACK
  input  logic [7:0]                          wr_req,
  input  logic [5:0]                          wr_word,
  output logic [7:0]                          wr_gnt,
  output logic [1:0]                          wr_rvalid,
  output logic [1:0][63:0]                    wr_rdata,
  input  logic                                sr_req,
  input  logic [1:0]                          sr_sram,
  input  logic [7:0]                          sr_addr,
  output logic                                sr_rvalid,
  output logic [63:0]                         sr_rdata,
  input  logic                                wb_retire,
  input  logic [1:0]                          wb_color,

  // UPDATE LANES
  input  logic [UPDATE_LANES-1:0][7:0]        lane_tile_sel,
  input  logic [UPDATE_LANES-1:0][3:0]        lane_state_sel,
  input  logic [UPDATE_LANES-1:0]             tu_req,
  input  logic [UPDATE_LANES-1:0]             tu_we,
  input  logic [UPDATE_LANES-1:0]             tu_par,
  input  logic [UPDATE_LANES-1:0][5:0]        tu_word,
  input  logic [UPDATE_LANES-1:0][63:0]       tu_wdata,
  output logic [UPDATE_LANES-1:0]             tu_gnt,
  output logic [UPDATE_LANES-1:0]             tu_rvalid,
  output logic [UPDATE_LANES-1:0][63:0]       tu_rdata,
  input  logic [UPDATE_LANES-1:0]             st_req,
  input  logic [UPDATE_LANES-1:0]             st_we,
  input  logic [UPDATE_LANES-1:0][7:0]        st_addr,
  input  logic [UPDATE_LANES-1:0][63:0]       st_wdata,
  output logic [UPDATE_LANES-1:0]             st_gnt,
  output logic [UPDATE_LANES-1:0]             st_rvalid,
  output logic [UPDATE_LANES-1:0][63:0]       st_rdata,

  // TILE SRAMS (index 2*color + parity)
  output logic [7:0]                          tile_men,
  output logic [7:0]                          tile_wen,
  output logic [7:0]                          tile_ren,
  output logic [7:0][7:0]                     tile_addr,
  output logic [7:0][63:0]                    tile_din,
  input  logic [7:0][63:0]                    tile_dout,

  // STATE SRAMS
  output logic [3:0]                          state_men,
  output logic [3:0]                          state_wen,
  output logic [3:0]                          state_ren,
  output logic [3:0][7:0]                     state_addr,
  output logic [3:0][63:0]                    state_din,
  input  logic [3:0][63:0]                    state_dout,

  output logic                                wake
);

  localparam logic [1:0] P_EMPTY = 2'd0;
  localparam logic [1:0] P_DRAM  = 2'd1;
  localparam logic [1:0] P_COPY  = 2'd2;
  localparam logic [1:0] P_FULL  = 2'd3;

  // read return sources
  localparam logic [2:0] SRC_NONE = 3'd0;
  localparam logic [2:0] SRC_DISP = 3'd1;
  localparam logic [2:0] SRC_WB   = 3'd2;
  localparam logic [2:0] SRC_COPY = 3'd3;
  localparam logic [2:0] SRC_LANE = 3'd4;   // lane l is SRC_LANE + l

  // ROLE TABLE
  logic [3:0][3:0][1:0] slot_of;     // [color][role]
  logic [3:0]           d_full;
  logic [3:0]           d_kept;      // displayed slot still holds the line shown before a disable
  logic [3:0][1:0]      p_state;
  logic [3:0][11:0]     p_line_q;
  logic [3:0]           w_busy_q;
  logic [3:0]           w_acked;
  logic [3:0]           w_copy;
  logic [3:0][11:0]     w_line_q;
  logic                 go_pending;
  logic                 en_q;
  logic                 running_q;
  logic                 disp_go_q;
  logic                 conv_done_q;

  logic [3:0] swap_dp;
  logic [3:0] conv_fire;
  logic [3:0] w_release;
  logic [3:0] copy_select;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      swap_dp[c]     = cfg_enable && !d_full[c] && p_state[c] == P_FULL && !line_end;
      conv_fire[c]   = conv_req && !conv_done_q && conv_color == c[1:0] && !w_busy_q[c];
      copy_select[c] = pf_begin && pf_copy && pf_color == c[1:0];
      w_release[c]   = w_busy_q[c] && w_acked[c] && !w_copy[c] && !copy_select[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        slot_of[c][ROLE_DISP] <= 2'd0;
        slot_of[c][ROLE_PREF] <= 2'd1;
        slot_of[c][ROLE_UPD]  <= 2'd2;
        slot_of[c][ROLE_WB]   <= 2'd3;
      end
      d_full      <= '0;
      d_kept      <= '0;
      p_state     <= '0;
      p_line_q    <= '0;
      w_busy_q    <= '0;
      w_acked     <= '0;
      w_copy      <= '0;
      w_line_q    <= '0;
      go_pending  <= 1'b0;
      en_q        <= 1'b0;
      running_q   <= 1'b0;
      disp_go_q   <= 1'b0;
      conv_done_q <= 1'b0;
    end else begin
      en_q        <= cfg_enable;
      disp_go_q   <= 1'b0;
      conv_done_q <= |conv_fire;

      // DISPLAY SLOTS
      // Pixels taken just before a disable still read the displayed slot,
      // which keeps its line until the display is enabled again.
      for (int c = 0; c < 4; c++) begin
        if (bist_clear || cfg_enable) begin
          d_kept[c] <= 1'b0;
        end else if (d_full[c]) begin
          d_kept[c] <= 1'b1;
        end
        if (bist_clear || !cfg_enable) begin
          d_full[c]  <= 1'b0;
          p_state[c] <= P_EMPTY;
        end else begin
          if (line_end) begin
            d_full[c] <= 1'b0;
          end else if (swap_dp[c]) begin
            slot_of[c][ROLE_DISP] <= slot_of[c][ROLE_PREF];
            slot_of[c][ROLE_PREF] <= slot_of[c][ROLE_DISP];
            d_full[c]  <= 1'b1;
            p_state[c] <= P_EMPTY;
          end
          if (pf_begin && pf_color == c[1:0]) begin
            p_state[c]  <= pf_copy ? P_COPY : P_DRAM;
            p_line_q[c] <= pf_line;
          end else if (pf_done[c] && (p_state[c] == P_DRAM || p_state[c] == P_COPY)) begin
            p_state[c] <= P_FULL;
          end
        end
      end

      // UPDATING AND WRITING-BACK SLOTS
      for (int c = 0; c < 4; c++) begin
        if (bist_clear) begin
          w_busy_q[c] <= 1'b0;
          w_acked[c]  <= 1'b0;
          w_copy[c]   <= 1'b0;
        end else begin
          if (cp_end) begin
            w_copy[c] <= 1'b0;
          end
          if (copy_select[c]) begin
            w_copy[c] <= 1'b1;
          end
          if (conv_fire[c]) begin
            slot_of[c][ROLE_UPD] <= slot_of[c][ROLE_WB];
            slot_of[c][ROLE_WB]  <= slot_of[c][ROLE_UPD];
            w_busy_q[c] <= 1'b1;
            w_acked[c]  <= 1'b0;
            w_line_q[c] <= conv_line;
          end else begin
            if (wb_retire && wb_color == c[1:0]) begin
              w_acked[c] <= 1'b1;
            end
            if (w_release[c]) begin
              w_busy_q[c] <= 1'b0;
              w_acked[c]  <= 1'b0;
            end
          end
        end
      end

      // LINE START
      if (!cfg_enable) begin
        go_pending <= 1'b0;
        running_q  <= 1'b0;
      end else if (bist_clear) begin
        go_pending <= 1'b1;
        running_q  <= 1'b0;
      end else if (line_end || !en_q) begin
        go_pending <= 1'b1;
      end else if (go_pending && (&d_full)) begin
        go_pending <= 1'b0;
        disp_go_q  <= 1'b1;
        running_q  <= 1'b1;
      end
    end
  end

  assign disp_go     = disp_go_q;
  assign go_wait     = go_pending;
  assign st_running  = running_q;
  assign conv_done   = conv_done_q;
  assign w_busy      = w_busy_q;
  assign w_line      = w_line_q;
  assign p_line      = p_line_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      p_empty[c]     = cfg_enable && p_state[c] == P_EMPTY;
      p_fill_dram[c] = p_state[c] == P_DRAM;
    end
  end

  // TILE SRAM ARBITRATION
  localparam int UP_WAIT = 1;       // cycles the update lane waits for a fill at most
  localparam int WR_WAIT = 2;       // cycles the write-back waits for a fill at most

  logic [7:0]      req_disp;
  logic [7:0]      req_up;
  logic [7:0][1:0] rr_last;         // 0 update, 1 write-back, 2 copy
  logic [7:0][1:0] up_wait;         // cycles the update lane has waited
  logic [7:0][1:0] wr_wait;         // cycles the write-back has waited
  logic [7:0]      up_first;
  logic [7:0]      wr_first;
  logic [7:0]      g_disp;
  logic [7:0]      g_fill;
  logic [7:0]      g_cw;
  logic [7:0]      g_up;
  logic [7:0]      g_wr;
  logic [7:0]      g_cr;
  logic [7:0][UPDATE_LANES-1:0] up_lane;
  logic [7:0][63:0] up_data;
  logic [7:0]      din_fill;
  logic [7:0]      din_cw;
  logic [7:0][2:0] src1;
  logic [7:0][2:0] src2;

  always_comb begin
    tu_gnt = '0;
    for (int m = 0; m < 8; m++) begin
      logic [1:0] c;
      logic       p;
      logic       c3;
      logic       pick_up;
      logic       pick_wr;
      logic       pick_cr;
      logic [5:0] up_word;
      logic [63:0] din_up;
      logic       up_we;
      c = m[2:1];
      p = m[0];

      req_disp[m] = rd_req[c] && rd_par[c] == p;
      up_word = '0;
      up_data[m] = '0;
      din_up  = '0;
      up_we   = 1'b0;
      for (int l = 0; l < UPDATE_LANES; l++) begin
        up_lane[m][l] = tu_req[l] && lane_tile_sel[l][m] && tu_par[l] == p;
        up_word = up_word | ({6{up_lane[m][l]}} & tu_word[l]);
        up_data[m] = up_data[m] | ({64{up_lane[m][l]}} & tu_wdata[l]);
        din_up  = din_up | ({64{UPDATE_LANES == 1 || up_lane[m][l]}} & tu_wdata[l]);
        up_we   = up_we | (up_lane[m][l] & tu_we[l]);
      end
      req_up[m] = |up_lane[m];

      // round robin among update, write-back read and copy read
      pick_up = 1'b0;
      pick_wr = 1'b0;
      pick_cr = 1'b0;
      case (rr_last[m])
        2'd0: begin
          pick_wr = wr_req[m];
          pick_cr = !wr_req[m] && cr_req[m];
          pick_up = !wr_req[m] && !cr_req[m] && req_up[m];
        end
        2'd1: begin
          pick_cr = cr_req[m];
          pick_up = !cr_req[m] && req_up[m];
          pick_wr = !cr_req[m] && !req_up[m] && wr_req[m];
        end
        default: begin
          pick_up = req_up[m];
          pick_wr = !req_up[m] && wr_req[m];
          pick_cr = !req_up[m] && !wr_req[m] && cr_req[m];
        end
      endcase

      // A prefetch fills its color's SRAMs in most cycles, so the update lane
      // and the write-back go ahead of a fill once they have waited UP_WAIT
      // and WR_WAIT cycles. This keeps them moving while their color is
      // prefetched, at a cost to the prefetch that its schedule absorbs.
      // The waits are registered, and a waiting lane or write-back holds its
      // request, so the fill sees no path from the request of this cycle.
      up_first[m] = up_wait[m] == 2'(UP_WAIT);
      wr_first[m] = wr_wait[m] == 2'(WR_WAIT) && !up_first[m];
      g_disp[m] = req_disp[m];
      g_fill[m] = !req_disp[m] && fl_req[m] && !up_first[m] && !wr_first[m];
      g_cw[m]   = !req_disp[m] && !fl_req[m] && cw_req[m] && !up_first[m] && !wr_first[m];
      c3        = !req_disp[m] && !fl_req[m] && !cw_req[m] && !up_first[m] && !wr_first[m];
      g_up[m]   = (!req_disp[m] && up_first[m] && req_up[m]) || (c3 && pick_up);
      g_wr[m]   = (!req_disp[m] && wr_first[m] && wr_req[m]) || (c3 && pick_wr);
      g_cr[m]   = c3 && pick_cr;

      tile_addr[m] = ({8{g_disp[m]}} & {slot_of[c][ROLE_DISP], rd_word[c]})
                   | ({8{g_fill[m]}} & {(fl_uslot ? slot_of[c][ROLE_UPD] : slot_of[c][ROLE_PREF]), fl_word})
                   | ({8{g_cw[m]}}   & {slot_of[c][ROLE_PREF], cw_word[p]})
                   | ({8{g_up[m]}}   & {slot_of[c][ROLE_UPD], up_word})
                   | ({8{g_wr[m]}}   & {slot_of[c][ROLE_WB], wr_word})
                   | ({8{g_cr[m]}}   & {slot_of[c][ROLE_WB], cr_word[p]});
      // Write data counts only in a write, so its select leaves out the display
      // read and the round robin, and a single lane's data needs no select. The
      // pins may see other data in a cycle without a write.
      din_fill[m]  = fl_req[m] && !up_first[m] && !wr_first[m];
      din_cw[m]    = !fl_req[m] && cw_req[m] && !up_first[m] && !wr_first[m];
      tile_din[m]  = din_fill[m] ? (p ? fl_data[127:64] : fl_data[63:0])
                   : din_cw[m]   ? cw_data[p]
                   : din_up;
      tile_wen[m]  = g_fill[m] | g_cw[m] | (g_up[m] & up_we);
      tile_ren[m]  = g_disp[m] | (g_up[m] & !up_we) | g_wr[m] | g_cr[m];
      tile_men[m]  = tile_wen[m] | tile_ren[m];

      for (int l = 0; l < UPDATE_LANES; l++) begin
        tu_gnt[l] = tu_gnt[l] | (g_up[m] & up_lane[m][l]);
      end
    end
  end

  assign fl_gnt = g_fill;
  assign cw_gnt = g_cw;
  assign wr_gnt = g_wr;
  assign cr_gnt = g_cr;

  // READ RETURN TRACKING
  logic [7:0][2:0] rcode;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rcode[m] = SRC_NONE;
      if (g_disp[m]) begin
        rcode[m] = SRC_DISP;
      end else if (g_wr[m]) begin
        rcode[m] = SRC_WB;
      end else if (g_cr[m]) begin
        rcode[m] = SRC_COPY;
      end else if (g_up[m] && !tile_wen[m]) begin
        for (int l = 0; l < UPDATE_LANES; l++) begin
          if (up_lane[m][l]) begin
            rcode[m] = SRC_LANE + 3'(l);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_last  <= '0;
      up_wait  <= '0;
      wr_wait  <= '0;
      src1     <= '0;
      src2     <= '0;
    end else begin
      src1 <= rcode;
      src2 <= src1;
      for (int m = 0; m < 8; m++) begin
        if (req_up[m] && !g_up[m]) begin
          up_wait[m] <= up_wait[m] == 2'(UP_WAIT) ? up_wait[m] : up_wait[m] + 2'd1;
        end else begin
          up_wait[m] <= 2'd0;
        end
        if (wr_req[m] && !g_wr[m]) begin
          wr_wait[m] <= wr_wait[m] == 2'(WR_WAIT) ? wr_wait[m] : wr_wait[m] + 2'd1;
        end else begin
          wr_wait[m] <= 2'd0;
        end
        if (g_up[m]) begin
          rr_last[m] <= 2'd0;
        end else if (g_wr[m]) begin
          rr_last[m] <= 2'd1;
        end else if (g_cr[m]) begin
          rr_last[m] <= 2'd2;
        end
      end
    end
  end

  always_comb begin
    wr_rvalid = '0;
    wr_rdata  = '0;
    cr_rvalid = '0;
    cr_rdata  = '0;
    tu_rvalid = '0;
    tu_rdata  = '0;
    for (int c = 0; c < 4; c++) begin
      rd_data[c] = src2[2*c] == SRC_DISP ? tile_dout[2*c] : tile_dout[2*c+1];
    end
    for (int m = 0; m < 8; m++) begin
      if (src2[m] == SRC_WB) begin
        wr_rvalid[m%2] = 1'b1;
        wr_rdata[m%2]  = wr_rdata[m%2] | tile_dout[m];
      end
      if (src2[m] == SRC_COPY) begin
        cr_rvalid[m%2] = 1'b1;
        cr_rdata[m%2]  = cr_rdata[m%2] | tile_dout[m];
      end
      for (int l = 0; l < UPDATE_LANES; l++) begin
        if (src2[m] == SRC_LANE + 3'(l)) begin
          tu_rvalid[l] = 1'b1;
          tu_rdata[l]  = tu_rdata[l] | tile_dout[m];
        end
      end
    end
  end

  // STATE SRAM ACCESS
  // Each state SRAM has one owner at a time (fetch, its lane, or write-back),
  // so the fixed order below only settles a fault, which the checks report.
  logic [3:0]                        req_sf;
  logic [3:0][UPDATE_LANES-1:0]      req_ln;
  logic [3:0]                        req_sr;
  logic [3:0][UPDATE_LANES-1:0]      g_ln;
  logic [3:0]                        g_sr;
  logic [3:0][1:0]                   ssrc1;
  logic [3:0][1:0]                   ssrc2;
  logic [3:0][1:0]                   ssrc_code;

  always_comb begin
    st_gnt = '0;
    for (int s = 0; s < 4; s++) begin
      logic       taken;
      logic [7:0] ln_addr;
      logic [63:0] ln_data;
      logic       ln_we;
      req_sf[s] = sf_req && sf_sram == s[1:0];
      req_sr[s] = sr_req && sr_sram == s[1:0];
      taken   = req_sf[s];
      ln_addr = '0;
      ln_data = '0;
      ln_we   = 1'b0;
      ssrc_code[s] = 2'd0;
      for (int l = 0; l < UPDATE_LANES; l++) begin
        req_ln[s][l] = st_req[l] && lane_state_sel[l][s];
        g_ln[s][l]   = req_ln[s][l] && !taken;
        taken        = taken | req_ln[s][l];
        ln_addr = ln_addr | ({8{g_ln[s][l]}} & st_addr[l]);
        ln_data = ln_data | ({64{g_ln[s][l]}} & st_wdata[l]);
        ln_we   = ln_we | (g_ln[s][l] & st_we[l]);
        st_gnt[l] = st_gnt[l] | g_ln[s][l];
        if (g_ln[s][l] && !st_we[l]) begin
          ssrc_code[s] = 2'd2 + 2'(l);
        end
      end
      g_sr[s] = req_sr[s] && !taken;
      if (g_sr[s]) begin
        ssrc_code[s] = 2'd1;
      end

      state_addr[s] = ({8{req_sf[s]}} & sf_addr) | ln_addr | ({8{g_sr[s]}} & sr_addr);
      state_din[s]  = ({64{req_sf[s]}} & sf_data) | ln_data;
      state_wen[s]  = req_sf[s] | ln_we;
      state_ren[s]  = g_sr[s] | (|g_ln[s] & !ln_we);
      state_men[s]  = state_wen[s] | state_ren[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ssrc1 <= '0;
      ssrc2 <= '0;
    end else begin
      ssrc1 <= ssrc_code;
      ssrc2 <= ssrc1;
    end
  end

  always_comb begin
    sr_rvalid = 1'b0;
    sr_rdata  = '0;
    st_rvalid = '0;
    st_rdata  = '0;
    for (int s = 0; s < 4; s++) begin
      if (ssrc2[s] == 2'd1) begin
        sr_rvalid = 1'b1;
        sr_rdata  = sr_rdata | state_dout[s];
      end
      for (int l = 0; l < UPDATE_LANES; l++) begin
        if (ssrc2[s] == 2'd2 + 2'(l)) begin
          st_rvalid[l] = 1'b1;
          st_rdata[l]  = st_rdata[l] | state_dout[s];
        end
      end
    end
  end

  // GATE WAKE
  logic returns_pending;
  assign returns_pending = (|src1) | (|src2) | (|ssrc1) | (|ssrc2);
  assign wake = go_pending | disp_go_q | conv_done_q | returns_pending
              | (|swap_dp) | (|w_release) | (conv_req & ~conv_done_q)
              | (cfg_enable ^ en_q);

  // CHECKS
  function automatic logic one_or_none(input logic [7:0] bits);
    return (bits & (bits - 8'd1)) == 8'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        assert (slot_of[c][0] != slot_of[c][1] && slot_of[c][0] != slot_of[c][2]
                && slot_of[c][0] != slot_of[c][3] && slot_of[c][1] != slot_of[c][2]
                && slot_of[c][1] != slot_of[c][3] && slot_of[c][2] != slot_of[c][3])
          else $error("slot roles of color %0d are not a permutation", c);
        assert (!(rd_req[c] && !d_full[c] && !d_kept[c]))
          else $error("display read of color %0d with no displayed line", c);
        assert (!(line_end && !d_full[c] && !d_kept[c]))
          else $error("line end while color %0d shows no line", c);
        assert (!(pf_begin && pf_color == c[1:0] && p_state[c] != P_EMPTY))
          else $error("prefetch begins into a full prefetched slot of color %0d", c);
        assert (!(copy_select[c] && (!w_busy_q[c] || w_copy[c])))
          else $error("copy of color %0d selects a free or already selected slot", c);
      end
      for (int m = 0; m < 8; m++) begin
        assert (one_or_none({2'b00, g_disp[m], g_fill[m], g_cw[m], g_up[m], g_wr[m], g_cr[m]}))
          else $error("two grants on tile SRAM %0d", m);
        assert (!(fl_req[m] && !fl_uslot && !(p_state[m/2] == P_DRAM)))
          else $error("fill write of tile SRAM %0d outside a prefetch", m);
        assert (!(cw_req[m] && p_state[m/2] != P_COPY && p_state[m/2] != P_DRAM))
          else $error("copy port write of tile SRAM %0d outside a prefetch", m);
        assert (!((wr_req[m] || cr_req[m]) && !w_busy_q[m/2]))
          else $error("read of a free writing-back slot on tile SRAM %0d", m);
        assert (one_or_none(8'(up_lane[m])))
          else $error("two lanes update tile SRAM %0d", m);
        assert (!tile_wen[m] || tile_din[m] == (({64{g_fill[m]}} & (m[0] ? fl_data[127:64] : fl_data[63:0]))
                                              | ({64{g_cw[m]}} & cw_data[m[0]]) | ({64{g_up[m]}} & up_data[m])))
          else $error("write data of tile SRAM %0d is not from the granted source", m);
      end
      for (int s = 0; s < 4; s++) begin
        assert (one_or_none(8'({req_sf[s], req_ln[s], req_sr[s]})))
          else $error("two owners use state SRAM %0d", s);
      end
    end
  end

endmodule
