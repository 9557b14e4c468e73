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

  localparam int NUM_BEATS  = STATE_BEATS + TILE_BEATS;   // 181
  localparam int NUM_BURSTS = 12;                         // 8 state, 4 tile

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

  logic [3:0]  aw_idx;
  logic [3:0]  b_cnt;
  logic [7:0]  rb;              // beat being read
  logic        rb_active;
  logic        rb_tag;          // buffer entry of that beat
  logic        rb_sub;          // state beat: high half next
  logic [1:0]  rb_tpend;        // tile beat: halves still to read
  logic        rb_is_state;
  logic [5:0]  rb_tile;
  logic        rb_last;
  logic        rb_issue_done;
  logic        rb_start;
  logic        rb_last_next;

  // two-entry beat buffer
  logic [1:0]        e_alloc;
  logic [1:0][1:0]   e_hv;
  logic [1:0]        e_last;
  logic [1:0][127:0] e_data;
  logic              e_head;
  logic              e_tail;
  logic              pop;

  // read return tags, two cycles deep
  logic [1:0]        s_tag_v;
  logic [1:0]        s_tag_e;
  logic [1:0]        s_tag_h;
  logic [1:0][1:0]   t_tag_v;   // [stage][parity]
  logic [1:0][1:0]   t_tag_e;

  assign hold = p_fill_dram[color_q] && p_line[color_q] == line_q;

  // BEAT READS
  assign rb_is_state = rb < 8'(STATE_BEATS);
  assign rb_tile     = 6'(rb - 8'(STATE_BEATS));

  always_comb begin
    if (rb < 8'd112) begin
      rb_last = rb[3:0] == 4'd15;
    end else if (rb_is_state) begin
      rb_last = rb == 8'(STATE_BEATS - 1);
    end else begin
      rb_last = rb_tile[3:0] == 4'd15 || rb_tile == 6'(TILE_BEATS - 1);
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      wr_req[m] = rb_active && !rb_is_state && color_q == m[2:1] && rb_tpend[m%2];
    end
  end

  assign wr_word = rb_tile;
  assign sr_req  = rb_active && rb_is_state;
  assign sr_sram = sram_q;

  always_comb begin
    if (rb == 8'(STATE_BEATS - 1)) begin
      sr_addr = (skipped_q ? 8'd240 : 8'd242) + {7'd0, rb_sub};
    end else begin
      sr_addr = {rb[6:0], rb_sub};
    end
  end

  logic [1:0] t_gnt;
  assign t_gnt[0] = wr_gnt[{color_q, 1'b0}];
  assign t_gnt[1] = wr_gnt[{color_q, 1'b1}];

  assign rb_issue_done = rb_active && (rb_is_state ? rb_sub : (rb_tpend & ~t_gnt) == 2'b00);
  assign rb_start      = state == S_RUN
                         && ((!rb_active && rb != 8'(NUM_BEATS))
                             || (rb_issue_done && rb != 8'(NUM_BEATS - 1)))
                         && (!e_alloc[e_tail] || (pop && e_tail == e_head));

  assign pop       = e_alloc[e_head] && e_hv[e_head] == 2'b11 && wq_ready;
  assign wq_valid  = e_alloc[e_head] && e_hv[e_head] == 2'b11;
  assign wq_data   = e_data[e_head];
  assign wq_last   = e_last[e_head];

  // AW REQUESTS
  logic [2:0] aw_state_burst;
  logic [1:0] aw_tile_burst;
  assign aw_state_burst = aw_idx[2:0];
  assign aw_tile_burst  = aw_idx[1:0];
  assign awq_valid = state == S_RUN && aw_idx != 4'(NUM_BURSTS);

  always_comb begin
    if (aw_idx < 4'd8) begin
      awq_id   = AWID_STATE;
      awq_addr = {cfg_state_base[31:11] + {7'd0, line_q, color_q}, aw_state_burst, 8'h00};
      awq_len  = aw_state_burst == 3'd7 ? 8'd8 : 8'd15;
    end else begin
      awq_id   = AWID_TILES;
      awq_addr = {cfg_tile_base[31:12] + {8'd0, line_q}, color_q, aw_tile_burst, 8'h00};
      awq_len  = aw_tile_burst == 2'd3 ? 8'd11 : 8'd15;
    end
  end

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
      rb        <= '0;
      rb_active <= 1'b0;
      rb_tag    <= 1'b0;
      rb_sub    <= 1'b0;
      rb_tpend  <= '0;
      e_alloc   <= '0;
      e_hv      <= '0;
      e_last    <= '0;
      e_head    <= 1'b0;
      e_tail    <= 1'b0;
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
          if (wb_req && !ack_q) begin
            state     <= S_HOLD;
            line_q    <= wb_line;
            color_q   <= wb_color;
            sram_q    <= wb_sram;
            skipped_q <= wb_skipped;
            ack_q     <= 1'b1;
            aw_idx    <= '0;
            b_cnt     <= '0;
            rb        <= '0;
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

      // read issue
      if (rb_active) begin
        if (rb_is_state) begin
          rb_sub <= 1'b1;
        end else begin
          rb_tpend <= rb_tpend & ~t_gnt;
        end
      end
      if (rb_issue_done) begin
        rb_active <= 1'b0;
        rb        <= rb + 8'd1;
      end
      if (rb_start) begin
        rb_active        <= 1'b1;
        rb_tag           <= e_tail;
        rb_sub           <= 1'b0;
        rb_tpend         <= 2'b11;
        e_tail           <= !e_tail;
      end

      // return tags
      s_tag_v[0] <= sr_req;
      s_tag_e[0] <= rb_tag;
      s_tag_h[0] <= rb_sub;
      s_tag_v[1] <= s_tag_v[0];
      s_tag_e[1] <= s_tag_e[0];
      s_tag_h[1] <= s_tag_h[0];
      t_tag_v[0] <= rb_active && !rb_is_state ? rb_tpend & t_gnt : 2'b00;
      t_tag_e[0] <= {rb_tag, rb_tag};
      t_tag_v[1] <= t_tag_v[0];
      t_tag_e[1] <= t_tag_e[0];

      // buffer entries
      for (int e = 0; e < 2; e++) begin
        if (pop && e_head == 1'(e)) begin
          e_alloc[e] <= 1'b0;
        end
        if (s_tag_v[1] && s_tag_e[1] == 1'(e)) begin
          e_hv[e][s_tag_h[1]] <= 1'b1;
        end
        for (int p = 0; p < 2; p++) begin
          if (t_tag_v[1][p] && t_tag_e[1][p] == 1'(e)) begin
            e_hv[e][p] <= 1'b1;
          end
        end
        if (rb_start && e_tail == 1'(e)) begin
          e_alloc[e] <= 1'b1;
          e_hv[e]    <= 2'b00;
          e_last[e]  <= rb_issue_done ? rb_last_next : rb_last;
        end
      end
      if (pop) begin
        e_head <= !e_head;
      end

      if (state == S_IDLE) begin
        rb_active <= 1'b0;
      end
    end
  end

  // last flag of the beat after the current one
  always_comb begin
    logic [7:0] nb;
    logic [5:0] nt;
    nb = rb + 8'd1;
    nt = 6'(nb - 8'(STATE_BEATS));
    if (nb < 8'd112) begin
      rb_last_next = nb[3:0] == 4'd15;
    end else if (nb < 8'(STATE_BEATS)) begin
      rb_last_next = nb == 8'(STATE_BEATS - 1);
    end else begin
      rb_last_next = nt[3:0] == 4'd15 || nt == 6'(TILE_BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (s_tag_v[1] && s_tag_e[1] == 1'(e)) begin
        if (s_tag_h[1]) begin
          e_data[e][127:64] <= sr_rdata;
        end else begin
          e_data[e][63:0] <= sr_rdata;
        end
      end
      if (t_tag_v[1][0] && t_tag_e[1][0] == 1'(e)) begin
        e_data[e][63:0] <= wr_rdata[0];
      end
      if (t_tag_v[1][1] && t_tag_e[1][1] == 1'(e)) begin
        e_data[e][127:64] <= wr_rdata[1];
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
                && (rb != 8'(NUM_BEATS) || e_alloc != 2'b00)))
        else $error("batch retires before every beat is sent");
      assert (!(wq_valid && state != S_RUN))
        else $error("write data outside a write-back");
    end
  end

endmodule
