// Unit testbench of the memory system: slot manager, prefetch, write-back, AXI manager and batch control.
module tb_mem
  import ocmp_pkg::*;
  import mem_tb_pkg::*;
#(
  parameter int UPDATE_LANES = 1
);

  localparam int L = UPDATE_LANES;

  // CLOCK, RESET AND GATES
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic gate_open;
  logic wake_mem_all;
  logic wake_upd;
  logic en_mem_q;
  logic en_upd_q;
  logic en_mem_lat;
  logic en_upd_lat;
  logic gclk_mem;
  logic gclk_upd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_mem_q <= 1'b0;
      en_upd_q <= 1'b0;
    end else begin
      en_mem_q <= wake_mem_all || gate_open;
      en_upd_q <= wake_upd || gate_open;
    end
  end

  always_latch begin
    if (!clk) begin
      en_mem_lat = en_mem_q;
      en_upd_lat = en_upd_q;
    end
  end

  assign gclk_mem = clk & en_mem_lat;
  assign gclk_upd = clk & en_upd_lat;

  // CONFIGURATION AND CONTROL
  logic        cfg_enable;
  logic        cfg_update;
  logic [11:0] cfg_num_lines;
  logic [9:0]  cfg_v1;
  logic [9:0]  cfg_v2;
  logic        drain;
  logic        bist_clear;
  logic        bist_wake;
  logic        drain_done;

  // SENSE PORT
  logic        sns_valid;
  logic        sns_ready;
  logic [23:0] sns_data;
  logic        sns_first;
  logic        sns_skip;
  logic [11:0] sns_line;
  logic [1:0]  sns_color;

  // STATUS
  logic st_running;
  logic st_batch_open;
  logic st_retired;
  logic err_sense;
  logic err_axi;

  // DISPLAY
  logic            disp_go;
  logic            go_wait;
  logic            line_end;
  logic            pix_idle;
  logic [3:0]      rd_req;
  logic [3:0]      rd_par;
  logic [3:0][5:0] rd_word;
  logic [3:0][63:0] rd_data;

  // BETWEEN THE UNITS
  logic [3:0]       p_empty;
  logic [3:0]       p_fill_dram;
  logic [3:0][11:0] p_line;
  logic [3:0]       w_busy;
  logic [3:0][11:0] w_line;
  logic             pf_begin;
  logic [1:0]       pf_color;
  logic [11:0]      pf_line;
  logic             pf_copy;
  logic [3:0]       pf_done;
  logic             cp_end;
  logic [7:0]       fl_req;
  logic             fl_uslot;
  logic [5:0]       fl_word;
  logic [127:0]     fl_data;
  logic [7:0]       fl_gnt;
  logic [7:0]       cr_req;
  logic [1:0][5:0]  cr_word;
  logic [7:0]       cr_gnt;
  logic [1:0]       cr_rvalid;
  logic [1:0][63:0] cr_rdata;
  logic [7:0]       cw_req;
  logic [1:0][5:0]  cw_word;
  logic [1:0][63:0] cw_data;
  logic [7:0]       cw_gnt;
  logic             sf_req;
  logic [1:0]       sf_sram;
  logic [7:0]       sf_addr;
  logic [63:0]      sf_data;
  logic             conv_req;
  logic [1:0]       conv_color;
  logic [11:0]      conv_line;
  logic             conv_done;
  logic [7:0]       wr_req;
  logic [5:0]       wr_word;
  logic [7:0]       wr_gnt;
  logic [1:0]       wr_rvalid;
  logic [1:0][63:0] wr_rdata;
  logic             sr_req;
  logic [1:0]       sr_sram;
  logic [7:0]       sr_addr;
  logic             sr_rvalid;
  logic [63:0]      sr_rdata;
  logic             wb_req;
  logic [11:0]      wb_line;
  logic [1:0]       wb_color;
  logic [1:0]       wb_sram;
  logic             wb_skipped;
  logic             wb_ack;
  logic             wb_retire;
  logic [1:0]       wb_retire_color;
  logic             wb_idle;
  logic             pf_idle;
  logic             bf_req;
  logic [11:0]      bf_line;
  logic [1:0]       bf_color;
  logic [1:0]       bf_sram;
  logic             bf_done;
  logic             hdr_valid;
  logic [127:0]     hdr_data;
  logic             hw_req;
  logic [1:0]       hw_sram;
  logic [127:0]     hw_data;
  logic             hw_done;
  logic             arq_valid;
  logic             arq_ready;
  logic [3:0]       arq_id;
  logic [31:0]      arq_addr;
  logic [7:0]       arq_len;
  logic             rdq_valid;
  logic             rdq_ready;
  logic [3:0]       rdq_id;
  logic [127:0]     rdq_data;
  logic             rdq_last;
  logic             awq_valid;
  logic             awq_ready;
  logic [3:0]       awq_id;
  logic [31:0]      awq_addr;
  logic [7:0]       awq_len;
  logic             wq_valid;
  logic             wq_ready;
  logic [127:0]     wq_data;
  logic             wq_last;
  logic             bq_valid;
  logic [3:0]       bq_id;
  logic             axi_idle;
  logic             sm_wake;
  logic             pf_wake;
  logic             wb_wake;
  logic             axi_wake;
  logic             bc_wake_mem;

  // LANES AND GAINS
  logic [L-1:0]        bat_start;
  logic [L-1:0][1:0]   bat_color;
  logic [L-1:0][9:0]   bat_v1;
  logic [L-1:0][9:0]   bat_v2;
  logic [L-1:0]        smp_valid;
  logic [L-1:0]        smp_ready;
  logic [L-1:0][11:0]  smp_i1;
  logic [L-1:0][11:0]  smp_i2;
  logic [L-1:0]        smp_skip;
  logic [L-1:0][8:0]   smp_col;
  logic [L-1:0]        bat_done;
  logic [L-1:0]        bat_skipped;
  logic [L-1:0]        upd_busy;
  logic [L-1:0][7:0]   lane_tile_sel;
  logic [L-1:0][3:0]   lane_state_sel;
  logic [L-1:0]        tu_req;
  logic [L-1:0]        tu_we;
  logic [L-1:0]        tu_par;
  logic [L-1:0][5:0]   tu_word;
  logic [L-1:0][63:0]  tu_wdata;
  logic [L-1:0]        tu_gnt;
  logic [L-1:0]        tu_rvalid;
  logic [L-1:0][63:0]  tu_rdata;
  logic [L-1:0]        st_req;
  logic [L-1:0]        st_we;
  logic [L-1:0][7:0]   st_addr;
  logic [L-1:0][63:0]  st_wdata;
  logic [L-1:0]        st_gnt;
  logic [L-1:0]        st_rvalid;
  logic [L-1:0][63:0]  st_rdata;
  logic [L-1:0]        hold_done;
  int                  lane_samples [L];
  logic                gain_start;
  logic [9:0]          gain_v1;
  logic [9:0]          gain_v2;
  logic [95:0]         gain_p;
  logic                gain_done;
  logic [95:0]         gain_p_new;

  // SRAMS
  logic [7:0]       tile_men;
  logic [7:0]       tile_wen;
  logic [7:0]       tile_ren;
  logic [7:0][7:0]  tile_addr;
  logic [7:0][63:0] tile_din;
  logic [7:0][63:0] tile_dout;
  logic [3:0]       state_men;
  logic [3:0]       state_wen;
  logic [3:0]       state_ren;
  logic [3:0][7:0]  state_addr;
  logic [3:0][63:0] state_din;
  logic [3:0][63:0] state_dout;

  // AXI
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // UNITS UNDER TEST
  slot_mgr #(.UPDATE_LANES(L)) u_slot_mgr (
    .clk(gclk_mem), .rst_n,
    .cfg_enable, .bist_clear, .line_end, .disp_go, .go_wait, .st_running,
    .rd_req, .rd_par, .rd_word, .rd_data,
    .p_empty, .p_fill_dram, .p_line, .w_busy, .w_line,
    .pf_begin, .pf_color, .pf_line, .pf_copy, .pf_done, .cp_end,
    .fl_req, .fl_uslot, .fl_word, .fl_data, .fl_gnt,
    .cr_req, .cr_word, .cr_gnt, .cr_rvalid, .cr_rdata,
    .cw_req, .cw_word, .cw_data, .cw_gnt,
    .sf_req, .sf_sram, .sf_addr, .sf_data,
    .conv_req, .conv_color, .conv_line, .conv_done,
    .wr_req, .wr_word, .wr_gnt, .wr_rvalid, .wr_rdata,
    .sr_req, .sr_sram, .sr_addr, .sr_rvalid, .sr_rdata,
    .wb_retire, .wb_color(wb_retire_color),
    .lane_tile_sel, .lane_state_sel,
    .tu_req, .tu_we, .tu_par, .tu_word, .tu_wdata, .tu_gnt, .tu_rvalid, .tu_rdata,
    .st_req, .st_we, .st_addr, .st_wdata, .st_gnt, .st_rvalid, .st_rdata,
    .tile_men, .tile_wen, .tile_ren, .tile_addr, .tile_din, .tile_dout,
    .state_men, .state_wen, .state_ren, .state_addr, .state_din, .state_dout,
    .wake(sm_wake)
  );

  prefetch u_prefetch (
    .clk(gclk_mem), .rst_n,
    .cfg_enable, .cfg_tile_base(TILE_BASE), .cfg_state_base(STATE_BASE), .cfg_num_lines,
    .drain, .bist_clear,
    .p_empty, .w_busy, .w_line,
    .pf_begin, .pf_color, .pf_line, .pf_copy, .pf_done, .cp_end,
    .fl_req, .fl_uslot, .fl_word, .fl_data, .fl_gnt,
    .cr_req, .cr_word, .cr_gnt, .cr_rvalid, .cr_rdata,
    .cw_req, .cw_word, .cw_data, .cw_gnt,
    .sf_req, .sf_sram, .sf_addr, .sf_data,
    .bf_req, .bf_line, .bf_color, .bf_sram, .bf_done, .hdr_valid, .hdr_data,
    .hw_req, .hw_sram, .hw_data, .hw_done,
    .arq_valid, .arq_ready, .arq_id, .arq_addr, .arq_len,
    .rdq_valid, .rdq_ready, .rdq_id, .rdq_data, .rdq_last,
    .pf_idle, .wake(pf_wake)
  );

  writeback u_writeback (
    .clk(gclk_mem), .rst_n,
    .cfg_tile_base(TILE_BASE), .cfg_state_base(STATE_BASE),
    .wb_req, .wb_line, .wb_color, .wb_sram, .wb_skipped, .wb_ack, .wb_retire, .wb_retire_color,
    .p_fill_dram, .p_line,
    .wr_req, .wr_word, .wr_gnt, .wr_rvalid, .wr_rdata,
    .sr_req, .sr_sram, .sr_addr, .sr_rvalid, .sr_rdata,
    .awq_valid, .awq_ready, .awq_id, .awq_addr, .awq_len,
    .wq_valid, .wq_ready, .wq_data, .wq_last, .bq_valid,
    .wb_idle, .wake(wb_wake)
  );

  axi_mst u_axi_mst (
    .clk(gclk_mem), .rst_n,
    .arq_valid, .arq_ready, .arq_id, .arq_addr, .arq_len,
    .rdq_valid, .rdq_ready, .rdq_id, .rdq_data, .rdq_last,
    .awq_valid, .awq_ready, .awq_id, .awq_addr, .awq_len,
    .wq_valid, .wq_ready, .wq_data, .wq_last, .bq_valid, .bq_id,
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready,
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready,
    .axi_bid, .axi_bresp, .axi_bvalid, .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready,
    .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast, .axi_rvalid, .axi_rready,
    .axi_idle, .err_axi, .wake(axi_wake)
  );

  batch_ctl #(.UPDATE_LANES(L)) u_batch_ctl (
    .clk, .rst_n,
    .cfg_update, .cfg_v1, .cfg_v2,
    .sns_valid, .sns_ready, .sns_data, .sns_first, .sns_skip, .sns_line, .sns_color,
    .drain, .drain_done, .bist_clear, .pix_idle, .axi_idle, .pf_idle, .wb_idle,
    .bat_start, .bat_color, .bat_v1, .bat_v2,
    .smp_valid, .smp_ready, .smp_i1, .smp_i2, .smp_skip, .smp_col,
    .bat_done, .bat_skipped, .upd_busy, .lane_tile_sel, .lane_state_sel,
    .gain_start, .gain_v1, .gain_v2, .gain_p, .gain_done, .gain_p_new,
    .bf_req, .bf_line, .bf_color, .bf_sram, .bf_done, .hdr_valid, .hdr_data,
    .hw_req, .hw_sram, .hw_data, .hw_done,
    .conv_req, .conv_color, .conv_line, .conv_done,
    .wb_req, .wb_line, .wb_color, .wb_sram, .wb_skipped, .wb_ack, .wb_retire,
    .st_batch_open, .st_retired, .err_sense, .wake_upd, .wake_mem(bc_wake_mem)
  );

  // STAND-INS
  for (genvar m = 0; m < 8; m++) begin : g_tile
    mem_sram_model u_sram (
      .clk(gclk_mem), .men(tile_men[m]), .wen(tile_wen[m]), .ren(tile_ren[m]),
      .addr(tile_addr[m]), .din(tile_din[m]), .dout(tile_dout[m])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : g_state
    mem_sram_model u_sram (
      .clk(gclk_mem), .men(state_men[s]), .wen(state_wen[s]), .ren(state_ren[s]),
      .addr(state_addr[s]), .din(state_din[s]), .dout(state_dout[s])
    );
  end

  for (genvar l = 0; l < L; l++) begin : g_lane
    mem_lane_model u_lane (
      .clk(gclk_upd), .rst_n, .hold_done(hold_done[l]),
      .bat_start(bat_start[l]),
      .smp_valid(smp_valid[l]), .smp_ready(smp_ready[l]), .smp_i1(smp_i1[l]), .smp_i2(smp_i2[l]),
      .smp_skip(smp_skip[l]), .smp_col(smp_col[l]),
      .bat_done(bat_done[l]), .bat_skipped(bat_skipped[l]),
      .st_req(st_req[l]), .st_we(st_we[l]), .st_addr(st_addr[l]), .st_wdata(st_wdata[l]),
      .st_gnt(st_gnt[l]), .st_rvalid(st_rvalid[l]), .st_rdata(st_rdata[l]),
      .tu_req(tu_req[l]), .tu_we(tu_we[l]), .tu_par(tu_par[l]), .tu_word(tu_word[l]),
      .tu_wdata(tu_wdata[l]), .tu_gnt(tu_gnt[l]), .tu_rvalid(tu_rvalid[l]), .tu_rdata(tu_rdata[l]),
      .upd_busy(upd_busy[l]), .samples(lane_samples[l])
    );
  end

  mem_gain_model u_gain (
    .clk(gclk_upd), .rst_n, .gain_start, .gain_p, .gain_done, .gain_p_new
  );

  int   ready_pct;
  int   rvalid_pct;
  int   r_lat_min;
  int   r_lat_max;
  int   r_lat_id0;
  int   b_lat_min;
  int   b_lat_max;
  logic inject_err;
  logic bad_rid;
  int   axi_errors;

  mem_axi_slave u_slave (
    .clk, .rst_n,
    .ready_pct, .rvalid_pct, .r_lat_min, .r_lat_max, .r_lat_id0, .b_lat_min, .b_lat_max, .inject_err, .bad_rid,
    .awid(axi_awid), .awaddr(axi_awaddr), .awlen(axi_awlen), .awvalid(axi_awvalid), .awready(axi_awready),
    .wdata(axi_wdata), .wlast(axi_wlast), .wvalid(axi_wvalid), .wready(axi_wready),
    .bid(axi_bid), .bresp(axi_bresp), .bvalid(axi_bvalid), .bready(axi_bready),
    .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen), .arvalid(axi_arvalid), .arready(axi_arready),
    .rid(axi_rid), .rdata(axi_rdata), .rresp(axi_rresp), .rlast(axi_rlast), .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  mem_axi_check u_check (
    .clk, .rst_n,
    .awid(axi_awid), .awaddr(axi_awaddr), .awlen(axi_awlen), .awsize(axi_awsize), .awburst(axi_awburst),
    .awvalid(axi_awvalid), .awready(axi_awready),
    .wdata(axi_wdata), .wstrb(axi_wstrb), .wlast(axi_wlast), .wvalid(axi_wvalid), .wready(axi_wready),
    .bid(axi_bid), .bvalid(axi_bvalid), .bready(axi_bready),
    .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen), .arsize(axi_arsize), .arburst(axi_arburst),
    .arvalid(axi_arvalid), .arready(axi_arready),
    .rid(axi_rid), .rlast(axi_rlast), .rvalid(axi_rvalid), .rready(axi_rready),
    .errors(axi_errors)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string what);
    $error("%0d: %s", cycle, what);
    errors++;
  endtask

  // the gated domains must be open whenever one of their pulse inputs is high
  always @(posedge clk) begin
    if (rst_n && (line_end || bist_clear) && !en_mem_lat) begin
      fail("line end or clear while the memory gate is closed");
    end
  end

  // DRAM VERSIONS OF EVERY LINE AND COLOR
  logic [63:0] ver [64][$];

  function automatic logic [63:0] dram_tiles_sig(input int line, input int color);
    logic [63:0] tiles [120];
    for (int k = 0; k < 60; k++) begin
      logic [127:0] beat;
      beat = dram_read(dram_tile_addr(line, color, k));
      tiles[2*k]   = beat[63:0];
      tiles[2*k+1] = beat[127:64];
    end
    return tiles_sig(tiles);
  endfunction

  task automatic versions_from_dram();
    for (int i = 0; i < 64; i++) begin
      ver[i].delete();
      ver[i].push_back(dram_tiles_sig(i / 4, i % 4));
    end
  endtask

  // COVERAGE COUNTS
  int   hold_cycles;
  int   fill_samples;
  int   both_lanes;
  int   conv_waits;
  logic copy_due [64];

  // DISPLAY STAND-IN
  // Reads every tile of every color once per line, one color a cycle, then
  // ends the line. Its own gate wake covers its reads and line ends.
  logic        disp_run;
  int          disp_cnt;
  int          disp_line;
  int          next_disp_line;
  int          lines_shown;
  logic [63:0] disp_buf [4][120];
  logic [1:0]  disp_rv;
  logic [1:0][1:0] disp_rc;
  logic [1:0][6:0] disp_rt;
  logic        disp_wake;
  int          disp_gap;
  int          disp_wait;
  logic [63:0] shown_sig [64];
  int          copies;
  logic        line_end_q;

  assign disp_wake = disp_go || (disp_run && disp_wait <= 1);
  assign wake_mem_all = sm_wake || pf_wake || wb_wake || axi_wake || bc_wake_mem || disp_wake || bist_wake;
  assign pix_idle  = !disp_run;
  assign line_end  = line_end_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [6:0] t;
      t = 7'(disp_cnt / 4);
      rd_req[c]  = disp_run && disp_wait == 0 && disp_cnt < 480 && disp_cnt % 4 == c;
      rd_par[c]  = t[0];
      rd_word[c] = t[6:1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_run   <= 1'b0;
      disp_cnt   <= 0;
      disp_wait  <= 0;
      disp_rv    <= '0;
      line_end_q <= 1'b0;
    end else begin
      line_end_q <= 1'b0;
      disp_rv[0] <= |rd_req;
      disp_rc[0] <= disp_cnt[1:0];
      disp_rt[0] <= 7'(disp_cnt / 4);
      disp_rv[1] <= disp_rv[0];
      disp_rc[1] <= disp_rc[0];
      disp_rt[1] <= disp_rt[0];
      if (disp_rv[1]) begin
        disp_buf[disp_rc[1]][disp_rt[1]] = rd_data[disp_rc[1]];
      end
      if (disp_go) begin
        if (disp_run) fail("display go while a line is shown");
        disp_run  <= 1'b1;
        disp_cnt  <= 0;
        disp_wait <= disp_gap;
        disp_line <= next_disp_line;
        next_disp_line <= (next_disp_line + 1) % int'(cfg_num_lines);
      end else if (disp_run) begin
        if (disp_wait != 0) begin
          disp_wait <= disp_wait - 1;
        end else begin
          disp_cnt <= disp_cnt + 1;
          if (disp_cnt == 489) begin
            line_end_q <= 1'b1;
          end
          if (disp_cnt == 490) begin
            disp_run <= 1'b0;
            lines_shown <= lines_shown + 1;
            for (int c = 0; c < 4; c++) begin
              logic [63:0] sig;
              logic        found;
              sig = tiles_sig(disp_buf[c]);
              shown_sig[disp_line * 4 + c] = sig;
              found = 1'b0;
              for (int i = 0; i < ver[disp_line * 4 + c].size(); i++) begin
                if (ver[disp_line * 4 + c][i] == sig) found = 1'b1;
              end
              if (!found) fail($sformatf("line %0d color %0d shown with tiles of no version", disp_line, c));
              if (copy_due[disp_line * 4 + c]) begin
                // a copied line shows the results of the batch it was copied from
                if (sig != ver[disp_line * 4 + c][ver[disp_line * 4 + c].size() - 1]) begin
                  fail($sformatf("copied line %0d color %0d is not the newest version", disp_line, c));
                end
                copy_due[disp_line * 4 + c] = 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // COVERAGE

  always @(posedge clk) begin
    if (rst_n && en_mem_lat) begin
      if (pf_begin && pf_copy) begin
        copies <= copies + 1;
        copy_due[int'(pf_line) * 4 + int'(pf_color)] = 1'b1;
      end
      if (u_writeback.state == 2'd1 && u_writeback.hold) begin
        hold_cycles <= hold_cycles + 1;
      end
      if (conv_req && w_busy[conv_color]) begin
        conv_waits <= conv_waits + 1;
      end
    end
    if (rst_n) begin
      for (int l = 0; l < L; l++) begin
        if (smp_valid[l] && smp_ready[l] && en_upd_lat && u_batch_ctl.fill[l]) begin
          fill_samples <= fill_samples + 1;
        end
      end
      if (&upd_busy && L > 1) begin
        both_lanes <= both_lanes + 1;
      end
    end
  end

  // SENSE DRIVER
  // queue entry: {gap[7:0], first, skip, line, color, data}
  logic [47:0] sq [$];
  int          sq_gap;
  int          accepted;
  int          sense_errs;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sns_valid <= 1'b0;
      sq_gap    <= 0;
    end else begin
      if (sns_valid && sns_ready) begin
        accepted <= accepted + 1;
      end
      if (!sns_valid || sns_ready) begin
        if (sq.size() != 0 && sq_gap >= int'(sq[0][47:40])) begin
          logic [47:0] e;
          e = sq.pop_front();
          sns_valid <= 1'b1;
          sns_first <= e[39];
          sns_skip  <= e[38];
          sns_line  <= e[37:26];
          sns_color <= e[25:24];
          sns_data  <= e[23:0];
          sq_gap    <= 0;
        end else begin
          sns_valid <= 1'b0;
          sns_first <= 1'bx;
          sns_data  <= 'x;
          sq_gap    <= sq_gap + 1;
        end
      end
      if (err_sense) begin
        sense_errs <= sense_errs + 1;
      end
    end
  end

  function automatic logic [23:0] sample_data(input int line, input int color, input int col);
    return 24'((line * 7919 + color * 104729 + col * 31337) ^ (col << 9));
  endfunction

  // batch samples; skip_every 0 gives none skipped
  task automatic queue_batch(input int line, input int color, input int skip_every, input int gap_max,
                             input int count = 480);
    for (int col = 0; col < count; col++) begin
      logic skip;
      skip = skip_every != 0 && col % skip_every == skip_every - 1;
      sq.push_back({8'($urandom_range(0, gap_max)), col == 0, skip, 12'(line), 2'(color),
                    sample_data(line, color, col)});
    end
  endtask

  task automatic queue_sample(input int line, input int color, input logic first, input int col);
    sq.push_back({8'd0, first, 1'b0, 12'(line), 2'(color), sample_data(line, color, col)});
  endtask

  // BATCH SCOREBOARD
  // Indexed by line*4 + color. The expected results follow the samples that
  // reach the lane, and are compared with DRAM when the batch retires.
  logic [63:0]  exp_st [64][240];
  logic [63:0]  exp_tl [64][120];
  logic [127:0] exp_hd [64];
  logic [127:0] old_beats [64][181];
  logic         exp_skip [64];
  logic         dropped [64];
  int           lane_batch [L];
  int           starts [4][$];       // lines of batches queued, per color
  int           wb_order [$];
  int           retired;
  int           started;
  int           done_batches;
  longint       first_offer [64];
  longint       batch_cycles_max;

  task automatic batch_begin(input int key);
    int line;
    int color;
    line  = key / 4;
    color = key % 4;
    for (int k = 0; k < 120; k++) begin
      logic [127:0] b;
      b = dram_read(dram_state_addr(line, color, k));
      exp_st[key][2*k]   = b[63:0];
      exp_st[key][2*k+1] = b[127:64];
      old_beats[key][k]  = b;
    end
    exp_hd[key] = dram_read(dram_state_addr(line, color, 120));
    old_beats[key][120] = exp_hd[key];
    for (int k = 0; k < 60; k++) begin
      logic [127:0] b;
      b = dram_read(dram_tile_addr(line, color, k));
      exp_tl[key][2*k]   = b[63:0];
      exp_tl[key][2*k+1] = b[127:64];
      old_beats[key][121 + k] = b;
    end
    exp_skip[key] = 1'b0;
    dropped[key]  = 1'b0;
    if (gain_p != exp_hd[key][95:0]) begin
      fail($sformatf("batch %0d/%0d starts with P not from its header", line, color));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < L; l++) begin
        if (bat_start[l] && !en_upd_lat) begin
          fail("batch start while the update gate is closed");
        end
        if (bat_start[l]) begin
          int c;
          c = int'(bat_color[l]);
          if (starts[c].size() == 0) begin
            fail("batch started with no batch of its color queued");
          end else begin
            lane_batch[l] = starts[c].pop_front() * 4 + c;
            batch_begin(lane_batch[l]);
            started++;
          end
        end
        if (smp_valid[l] && smp_ready[l] && en_upd_lat) begin
          int key;
          int col;
          key = lane_batch[l];
          col = int'(smp_col[l]);
          if (!dropped[key] && !smp_skip[l]) begin
            if ({smp_i2[l], smp_i1[l]} != sample_data(key / 4, key % 4, col)) begin
              fail($sformatf("lane %0d got column %0d of batch %0d/%0d with wrong data", l, col, key / 4, key % 4));
            end
            if (col % 2 == 1) begin
              exp_st[key][col / 2][63:32] = state_mix(exp_st[key][col / 2][63:32], smp_i1[l], smp_i2[l]);
            end else begin
              exp_st[key][col / 2][31:0] = state_mix(exp_st[key][col / 2][31:0], smp_i1[l], smp_i2[l]);
            end
            exp_tl[key][col / 4] = tile_mix(exp_tl[key][col / 4], smp_i1[l], smp_i2[l], col % 4);
          end
          if (smp_skip[l]) begin
            exp_skip[key] = 1'b1;
          end
        end
        if (bat_done[l] && en_upd_lat) begin
          int key;
          key = lane_batch[l];
          done_batches++;
          if (!dropped[key]) begin
            if (!exp_skip[key]) begin
              exp_hd[key] = {exp_hd[key][127:96] + 32'd1, ~exp_hd[key][95:0]};
            end
            ver[key].push_back(tiles_sig(exp_tl[key]));
          end
        end
      end
    end
  end

  // write-back order, write-after-read and copy checks
  int id0_key [$];
  int id0_open [64];
  int id0_issued [64];
  logic wb_open [64];

  function automatic int area_key(input logic [31:0] addr);
    if (addr >= STATE_BASE) begin
      return int'((addr - STATE_BASE) / 2048);
    end
    return int'((addr - TILE_BASE) / 4096) * 4 + int'(((addr - TILE_BASE) % 4096) / 1024);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (axi_arvalid && axi_arready && axi_arid == ARID_PREFETCH) begin
        int key;
        key = area_key(axi_araddr);
        id0_key.push_back(key);
        id0_open[key]++;
        id0_issued[key]++;
        if (wb_open[key]) fail($sformatf("DRAM prefetch of %0d/%0d while it is written back", key / 4, key % 4));
      end
      if (axi_rvalid && axi_rready && axi_rid == ARID_PREFETCH && axi_rlast) begin
        id0_open[id0_key.pop_front()]--;
      end
      if (axi_awvalid && axi_awready) begin
        int key;
        key = area_key(axi_awaddr);
        if (id0_open[key] != 0) fail($sformatf("write of %0d/%0d while its prefetch read is in flight", key / 4, key % 4));
        if (dropped[key]) fail($sformatf("write of dropped batch %0d/%0d", key / 4, key % 4));
        if (!wb_open[key]) begin
          wb_order.push_back(key);
          wb_open[key] = 1'b1;
        end
      end
      if (st_retired) begin
        int key;
        if (wb_order.size() == 0) begin
          fail("retire with no write-back seen");
        end else begin
          key = wb_order.pop_front();
          wb_open[key] = 1'b0;
          retired++;
          check_dram(key, 1'b0);
          if (first_offer[key] != 0 && cycle - first_offer[key] > batch_cycles_max) begin
            batch_cycles_max = cycle - first_offer[key];
          end
        end
      end
    end else begin
      id0_key.delete();
      for (int i = 0; i < 64; i++) begin
        id0_open[i] = 0;
        id0_issued[i] = 0;
        wb_open[i]  = 1'b0;
      end
      wb_order.delete();
    end
  end

  // compare a batch's DRAM area; part allows each beat to be old or new
  task automatic check_dram(input int key, input logic part);
    int line;
    int color;
    int bad;
    line  = key / 4;
    color = key % 4;
    bad = 0;
    for (int k = 0; k < 181; k++) begin
      logic [127:0] want;
      logic [127:0] got;
      if (k < 120) begin
        want = {exp_st[key][2*k+1], exp_st[key][2*k]};
        got  = dram_read(dram_state_addr(line, color, k));
      end else if (k == 120) begin
        want = exp_hd[key];
        got  = dram_read(dram_state_addr(line, color, 120));
      end else begin
        want = {exp_tl[key][2*(k-121)+1], exp_tl[key][2*(k-121)]};
        got  = dram_read(dram_tile_addr(line, color, k - 121));
      end
      if (got != want && !(part && got == old_beats[key][k])) begin
        bad++;
      end
    end
    if (bad != 0) fail($sformatf("batch %0d/%0d: %0d DRAM beats differ from the expected results", line, color, bad));
  endtask

  // TEST STEPS
  function automatic int total_samples();
    int n;
    n = 0;
    for (int l = 0; l < L; l++) n += lane_samples[l];
    return n;
  endfunction

  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_for(input string what, input int limit, ref int counter, input int target);
    int n;
    n = 0;
    while (counter < target) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("timeout waiting for %s (%0d of %0d)", what, counter, target));
        return;
      end
    end
  endtask

  task automatic core_reset(input int n);
    rst_n      = 1'b0;
    cfg_enable = 1'b0;
    cfg_update = 1'b0;
    clocks(n);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic setup(input int lines);
    cfg_num_lines  = 12'(lines);
    cfg_v1         = 10'd400;
    cfg_v2         = 10'd700;
    drain          = 1'b0;
    bist_clear     = 1'b0;
    bist_wake      = 1'b0;
    for (int l = 0; l < L; l++) hold_done[l] = 1'b0;
    next_disp_line = 0;
    versions_from_dram();
  endtask

  task automatic enable();
    @(negedge clk);
    cfg_enable     = 1'b1;
    cfg_update     = 1'b1;
    next_disp_line = 0;
  endtask

  task automatic batch(input int line, input int color, input int skip_every, input int gap_max);
    starts[color].push_back(line);
    first_offer[line * 4 + color] = cycle;
    queue_batch(line, color, skip_every, gap_max);
  endtask

  task automatic bist_cycle();
    int n;
    @(negedge clk);
    drain = 1'b1;
    n = 0;
    while (!drain_done) begin
      @(negedge clk);
      n++;
      if (sns_ready) fail("sense port open while draining");
      if (n > 40000) begin
        fail("drain never completes");
        return;
      end
    end
    clocks(20);
    @(negedge clk);
    bist_wake = 1'b1;
    @(negedge clk);
    bist_clear = 1'b1;
    next_disp_line = 0;
    @(negedge clk);
    bist_clear = 1'b0;
    @(negedge clk);
    bist_wake = 1'b0;
    drain     = 1'b0;
  endtask

  // TESTS
  int idle_cycles;
  int idle_open;

  always @(posedge clk) begin
    if (rst_n && disp_run && disp_wait > 0 && disp_wait < disp_gap - 1000) begin
      idle_cycles <= idle_cycles + 1;
      if (en_mem_q || en_upd_q) idle_open <= idle_open + 1;
    end
  end

  task automatic test_display();
    setup(5);
    enable();
    wait_for("display lines", 20000, lines_shown, 12);
    if (!st_running) fail("running status low while displaying");
    // long pauses between lines: the gates must close once the next line is in
    disp_gap = 3000;
    wait_for("display lines", 20000, lines_shown, 15);
    $display("idle: %0d of %0d paused cycles with a gate open", idle_open, idle_cycles);
    if (idle_cycles < 3000 || idle_open != 0) fail("a gate stays open while the display pauses");
  endtask

  task automatic test_batch();
    setup(4);
    enable();
    batch(1, 2, 0, 1);
    batch(2, 3, 37, 2);
    wait_for("retired batches", 60000, retired, 2);
    batch(1, 2, 0, 0);
    wait_for("retired batches", 60000, retired, 3);
    if (sense_errs != 0) fail("sense errors in a clean run");
    if (dram_read(dram_state_addr(1, 2, 120)) != exp_hd[6]) fail("header of 1/2");
  endtask

  task automatic test_copy();
    setup(3);
    b_lat_min = 1500;
    b_lat_max = 2500;
    enable();
    batch(1, 0, 0, 0);
    batch(2, 0, 0, 0);
    wait_for("retired batches", 80000, retired, 2);
    wait_for("display lines", 8000, lines_shown, lines_shown + 4);
    if (copies == 0) fail("no prefetch copied from a writing-back slot");
    if (conv_waits == 0) fail("second batch of the color never waited for the writing-back slot");
  endtask

  task automatic test_hazard();
    setup(3);
    r_lat_id0 = 120;
    enable();
    for (int round = 0; round < 3; round++) begin
      int key;
      int opened;
      int k;
      key = 1 * 4 + 1;
      hold_done = '1;
      batch(1, 1, 0, 0);
      while (total_samples() < 480 * (round + 1)) @(posedge clk);
      opened = id0_issued[key];
      while (id0_issued[key] == opened) @(posedge clk);
      k = int'($urandom_range(1, 10));
      clocks(k);
      hold_done = '0;
      wait_for("retired batches", 40000, retired, round + 1);
    end
    if (hold_cycles == 0) fail("write-back never waited for a prefetch read");
  endtask

  task automatic test_drain();
    setup(4);
    b_lat_min = 2500;
    b_lat_max = 3000;
    enable();
    batch(1, 0, 0, 0);
    wait_for("done batches", 40000, done_batches, 1);
    starts[1].push_back(2);
    queue_batch(2, 1, 0, 0, 200);
    while (total_samples() < 480 + 100) @(posedge clk);
    if (retired != 0) fail("write-back ended before the drain");
    dropped[2 * 4 + 1] = 1'b1;
    bist_cycle();
    if (retired != 1) fail("the batch writing back at the drain did not retire");
    // the rest of the dropped batch is refused
    for (int col = 200; col < 210; col++) queue_sample(2, 1, 1'b0, col);
    wait_for("display lines after the clear", 20000, lines_shown, lines_shown + 3);
    if (sense_errs < 10) fail("samples of a dropped batch were not flagged");
    batch(3, 2, 0, 0);
    wait_for("retired batches", 40000, retired, 2);
    if (fill_samples < 280 || fill_samples > 380) fail("dropped batch was not completed with skipped samples");
  endtask

  task automatic test_reset();
    int w;
    setup(4);
    enable();
    batch(1, 3, 0, 0);
    // reset in a write burst
    w = 0;
    while (w < 6) begin
      @(posedge clk);
      if (axi_wvalid && axi_wready) w++;
    end
    @(negedge clk);
    core_reset(4);
    sq.delete();
    check_dram(1 * 4 + 3, 1'b1);
    versions_from_dram();
    for (int c = 0; c < 4; c++) starts[c].delete();
    // an offer and a register write in the first cycle after release
    cfg_enable = 1'b1;
    cfg_update = 1'b1;
    next_disp_line = 0;
    batch(2, 0, 0, 0);
    @(negedge clk);
    if (!sns_valid) fail("no offer in the first cycle after reset");
    if (sns_ready) fail("sense port open in the first cycle after reset");
    wait_for("retired batches", 60000, retired, 1);
    // reset during prefetch reads
    while (!(axi_rvalid && axi_rready)) @(posedge clk);
    clocks(3);
    @(negedge clk);
    core_reset(3);
    enable();
    wait_for("display lines after reset", 20000, lines_shown, lines_shown + 3);
  endtask

  task automatic test_sense();
    setup(4);
    enable();
    // samples with no batch
    queue_sample(1, 1, 1'b0, 5);
    queue_sample(1, 1, 1'b0, 6);
    wait_for("flagged samples", 2000, sense_errs, 2);
    // a batch with strangers and, with one lane, a second first sample
    starts[2].push_back(3);
    queue_batch(3, 2, 0, 0, 100);
    queue_sample(0, 2, 1'b0, 100);
    queue_sample(3, 1, 1'b0, 100);
    if (L == 1) queue_sample(2, 1, 1'b1, 0);
    queue_sample(3, 2, 1'b1, 0);
    for (int col = 100; col < 480; col++) begin
      sq.push_back({8'd0, 1'b0, 1'b0, 12'd3, 2'd2, sample_data(3, 2, col)});
    end
    wait_for("retired batches", 60000, retired, 1);
    if (sense_errs != 2 + 3 + (L == 1 ? 1 : 0)) fail($sformatf("%0d samples flagged", sense_errs));
    // nothing is taken while updates are off
    @(negedge clk);
    cfg_update = 1'b0;
    queue_sample(1, 3, 1'b1, 0);
    wait_for("flagged samples", 2000, sense_errs, 2 + 3 + (L == 1 ? 1 : 0) + 1);
    if (started != 1) fail("batch started while updates are off");
  endtask

  task automatic test_lanes();
    setup(4);
    enable();
    starts[0].push_back(1);
    starts[3].push_back(2);
    for (int col = 0; col < 480; col++) begin
      sq.push_back({8'd0, col == 0, 1'b0, 12'd1, 2'd0, sample_data(1, 0, col)});
      if (col >= 3) begin
        sq.push_back({8'd0, col == 3, 1'b0, 12'd2, 2'd3, sample_data(2, 3, col - 3)});
      end
    end
    for (int col = 477; col < 480; col++) begin
      sq.push_back({8'd0, 1'b0, 1'b0, 12'd2, 2'd3, sample_data(2, 3, col)});
    end
    wait_for("retired batches", 80000, retired, L == 2 ? 2 : 1);
    if (L == 2 && both_lanes < 400) fail("the two batches did not run side by side");
  endtask

  task automatic test_axierr();
    int n;
    setup(3);
    enable();
    clocks(300);
    inject_err = 1'b1;
    n = 0;
    while (!err_axi && n < 2000) begin
      @(posedge clk);
      n++;
    end
    inject_err = 1'b0;
    if (!err_axi) fail("no AXI error flagged");
    wait_for("display lines", 20000, lines_shown, 3);
  endtask

  // NEGATIVE TESTS
  // Each must stop on the check that it names.
  task automatic neg_unstable();
    setup(4);
    enable();
    clocks(2000);
    queue_sample(1, 2, 1'b1, 0);
    while (!(sns_valid && !sns_ready)) @(negedge clk);
    clocks(3);
    @(negedge clk);
    sns_line = sns_line ^ 12'd1;
    clocks(10);
  endtask

  task automatic neg_rid();
    setup(4);
    enable();
    clocks(200);
    @(negedge clk);
    bad_rid = 1'b1;
    clocks(10);
  endtask

  task automatic neg_gate();
    setup(4);
    clocks(50);
    @(negedge clk);
    force line_end = 1'b1;
    @(negedge clk);
    release line_end;
    clocks(10);
  endtask

  // MAIN
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "display";
    gate_open   = $test$plusargs("gate_open");
    ready_pct   = 70;
    rvalid_pct  = 80;
    r_lat_min   = 10;
    r_lat_max   = 60;
    r_lat_id0   = 0;
    b_lat_min   = 5;
    b_lat_max   = 80;
    inject_err  = 1'b0;
    bad_rid     = 1'b0;
    disp_gap    = 0;
    cfg_enable  = 1'b0;
    cfg_update  = 1'b0;
    lines_shown = 0;
    copies      = 0;
    hold_cycles = 0;
    fill_samples = 0;
    both_lanes  = 0;
    conv_waits  = 0;
    accepted    = 0;
    sense_errs  = 0;
    retired     = 0;
    started     = 0;
    done_batches = 0;
    batch_cycles_max = 0;
    for (int i = 0; i < 64; i++) begin
      dropped[i]     = 1'b0;
      first_offer[i] = 0;
      copy_due[i]    = 1'b0;
    end
    setup(4);
    core_reset(5);
    clocks(5);
    case (test)
      "display": test_display();
      "batch":   test_batch();
      "copy":    test_copy();
      "hazard":  test_hazard();
      "drain":   test_drain();
      "reset":   test_reset();
      "sense":   test_sense();
      "lanes":   test_lanes();
      "axierr":  test_axierr();
      "neg_unstable": neg_unstable();
      "neg_rid": neg_rid();
      "neg_gate": neg_gate();
      default:   fail({"unknown test ", test});
    endcase
    clocks(50);
    errors += axi_errors;
    $display("RESULT test=%s lanes=%0d cycles=%0d lines=%0d retired=%0d copies=%0d hold=%0d fill=%0d both=%0d convwait=%0d flagged=%0d batch_cycles=%0d errors=%0d",
             test, L, cycle, lines_shown, retired, copies, hold_cycles, fill_samples, both_lanes, conv_waits,
             sense_errs, batch_cycles_max, errors);
    if (errors != 0) begin
      $display("FAIL %s", test);
      $fatal(1, "test failed");
    end
    $display("PASS %s", test);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "simulation time limit");
  end

endmodule
