// Threshold and mobility compensator for one 480-column slice.
module ocmp
  import ocmp_pkg::*;
#(
  parameter int UPDATE_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // PIXELS IN
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [47:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,

  // CODES OUT
  output logic         code_valid,
  output logic [39:0]  code_data,
  output logic         code_sof,
  output logic         code_eol,

  // SENSE SAMPLES IN
  input  logic         sns_valid,
  output logic         sns_ready,
  input  logic [23:0]  sns_data,
  input  logic         sns_first,
  input  logic         sns_skip,
  input  logic [11:0]  sns_line,
  input  logic [1:0]   sns_color,

  // AXI4 MANAGER
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n,

  // SCAN
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int L = UPDATE_LANES;

  // CLOCKS AND RESETS
  logic [3:0] gclk_aon;
  logic [3:0] gclk_pix;
  logic [3:0] gclk_upd;
  logic [3:0] gclk_mem;
  logic [3:0] gclk_bist;
  logic       apb_clk;
  logic       core_rst_n;
  logic       apb_rst_n;
  logic       tap_rst_n;
  logic       wake_pix;
  logic       wake_upd;
  logic       wake_mem;
  logic       wake_bist;
  logic [1:0] capture_group;

  // CONFIGURATION AND STATUS
  logic        cfg_enable;
  logic        cfg_update;
  logic [31:0] cfg_tile_base;
  logic [31:0] cfg_state_base;
  logic [11:0] cfg_num_lines;
  logic [9:0]  cfg_v1;
  logic [9:0]  cfg_v2;
  logic [3:0][9:0] cfg_code_max;
  logic        st_running;
  logic        st_batch_open;
  logic        st_retired;
  logic        err_sof;
  logic        err_eol;
  logic        err_sense;
  logic        err_axi;

  // MEMORY BIST
  logic        bist_start_tck;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [11:0] bist_fail;
  logic        drain;
  logic        drain_done;
  logic        bist_clear;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_din_even;
  logic        bist_din_odd;
  logic        bist_check;
  logic        bist_exp_even;
  logic        bist_exp_odd;
  logic        bist_fail_clear;

  // PIXEL PATH
  logic            lane_ready;
  logic [3:0]      tile_ready;
  logic            px_valid;
  logic [47:0]     px_data;
  logic [8:0]      px_col;
  logic            px_sof;
  logic            px_eol;
  logic            line_end;
  logic            pix_idle;
  logic            disp_go;
  logic            go_wait;
  logic [3:0]      rd_req;
  logic [3:0]      rd_par;
  logic [3:0][5:0] rd_word;
  logic [3:0][63:0] rd_data;
  logic [3:0][11:0] vth;
  logic [3:0][11:0] gain;
  logic [3:0]      lane_valid;
  logic [3:0][9:0] lane_code;
  logic [3:0]      lane_sof;
  logic [3:0]      lane_eol;
  logic [3:0][9:0] code_ceiling;   // ceilings of the line at the code register
  logic [3:0][9:0] code_capped;
  logic [3:0]      code_below;     // code under the ceiling of its color
  logic            clip_set;
  logic            in_line;
  logic            in_line_next;
  logic            line_stopped;

  // SLOT STATUS AND FILLS
  logic [3:0]        p_empty;
  logic [3:0]        p_fill_dram;
  logic [3:0][11:0]  p_line;
  logic [3:0]        w_busy;
  logic [3:0][11:0]  w_line;
  logic              pf_begin;
  logic [1:0]        pf_color;
  logic [11:0]       pf_line;
  logic              pf_copy;
  logic [3:0]        pf_done;
  logic              cp_end;
  logic [7:0]        fl_req;
  logic              fl_uslot;
  logic [5:0]        fl_word;
  logic [127:0]      fl_data;
  logic [7:0]        fl_gnt;
  logic [7:0]        cr_req;
  logic [1:0][5:0]   cr_word;
  logic [7:0]        cr_gnt;
  logic [1:0]        cr_rvalid;
  logic [1:0][63:0]  cr_rdata;
  logic [7:0]        cw_req;
  logic [1:0][5:0]   cw_word;
  logic [1:0][63:0]  cw_data;
  logic [7:0]        cw_gnt;
  logic              sf_req;
  logic [1:0]        sf_sram;
  logic [7:0]        sf_addr;
  logic [63:0]       sf_data;

  // BATCH FETCH AND WRITE-BACK
  logic              bf_req;
  logic [11:0]       bf_line;
  logic [1:0]        bf_color;
  logic [1:0]        bf_sram;
  logic              bf_done;
  logic              hdr_valid;
  logic [127:0]      hdr_data;
  logic              hw_req;
  logic [1:0]        hw_sram;
  logic [127:0]      hw_data;
  logic              hw_done;
  logic              conv_req;
  logic [1:0]        conv_color;
  logic [11:0]       conv_line;
  logic              conv_done;
  logic              wb_req;
  logic [11:0]       wb_line;
  logic [1:0]        wb_color;
  logic [1:0]        wb_sram;
  logic              wb_skipped;
  logic              wb_ack;
  logic              wb_retire;
  logic [1:0]        wb_retire_color;
  logic [7:0]        wr_req;
  logic [5:0]        wr_word;
  logic [7:0]        wr_gnt;
  logic [1:0]        wr_rvalid;
  logic [1:0][63:0]  wr_rdata;
  logic              sr_req;
  logic [1:0]        sr_sram;
  logic [7:0]        sr_addr;
  logic              sr_rvalid;
  logic [63:0]       sr_rdata;
  logic              pf_idle;
  logic              wb_idle;
  logic              axi_idle;

  // AXI QUEUES
  logic         arq_valid;
  logic         arq_ready;
  logic [3:0]   arq_id;
  logic [31:0]  arq_addr;
  logic [7:0]   arq_len;
  logic         rdq_valid;
  logic         rdq_ready;
  logic [3:0]   rdq_id;
  logic [127:0] rdq_data;
  logic         rdq_last;
  logic         awq_valid;
  logic         awq_ready;
  logic [3:0]   awq_id;
  logic [31:0]  awq_addr;
  logic [7:0]   awq_len;
  logic         wq_valid;
  logic         wq_ready;
  logic [127:0] wq_data;
  logic         wq_last;
  logic         bq_valid;
  logic [3:0]   bq_id;

  // UPDATE LANES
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
  logic                gain_start;
  logic [9:0]          gain_v1;
  logic [9:0]          gain_v2;
  logic [95:0]         gain_p;
  logic                gain_done;
  logic [upd_pkg::GAIN_K_BITS-1:0] gain_k;
  logic [95:0]         gain_p_new;

  // SRAM PINS
  logic [11:0]       ram_men;
  logic [11:0]       ram_wen;
  logic [11:0]       ram_ren;
  logic [11:0][7:0]  ram_addr;
  logic [11:0][63:0] ram_din;
  logic [11:0][63:0] ram_dout;
  logic [11:0]       ram_fail;

  // WAKE SOURCES OF THE MEMORY GATE
  logic wake_slots;
  logic wake_prefetch;
  logic wake_writeback;
  logic wake_axi;
  logic wake_batch_mem;

  // ROOT GATES AND RESETS
  clk_rst u_clk_rst (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_group (capture_group),
    .wake_pix      (wake_pix),
    .wake_upd      (wake_upd),
    .wake_mem      (wake_mem),
    .wake_bist     (wake_bist),
    .gclk_aon      (gclk_aon),
    .gclk_pix      (gclk_pix),
    .gclk_upd      (gclk_upd),
    .gclk_mem      (gclk_mem),
    .gclk_bist     (gclk_bist),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .tap_rst_n     (tap_rst_n)
  );

  // The SRAM ports and the slot manager must run while the pixel path reads
  // tiles and while BIST drives the macros.
  assign wake_mem = wake_slots || wake_prefetch || wake_writeback || wake_axi || wake_batch_mem
                 || wake_pix || wake_bist;

  // REGISTERS
  apb_regs u_apb_regs (
    .pclk           (apb_clk),
    .presetn        (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .clk            (gclk_aon[0]),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_update     (cfg_update),
    .cfg_tile_base  (cfg_tile_base),
    .cfg_state_base (cfg_state_base),
    .cfg_num_lines  (cfg_num_lines),
    .cfg_v1         (cfg_v1),
    .cfg_v2         (cfg_v2),
    .cfg_code_max   (cfg_code_max),
    .st_running     (st_running),
    .st_batch_open  (st_batch_open),
    .st_retired     (st_retired),
    .err_sof        (err_sof),
    .err_eol        (err_eol),
    .err_sense      (err_sense),
    .err_axi        (err_axi),
    .clip_set       (clip_set)
  );

  // TEST ACCESS
  tap_ctl u_tap_ctl (
    .tck           (tap_tck),
    .rst_n         (tap_rst_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .bist_start    (bist_start_tck),
    .capture_group (capture_group),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  sync_cell u_bist_start_sync (
    .clk   (gclk_aon[0]),
    .rst_n (core_rst_n),
    .d     (bist_start_tck),
    .q     (bist_start)
  );

  mbist #(
    .NUM_RAMS (12)
  ) u_mbist (
    .clk             (gclk_bist[0]),
    .rst_n           (core_rst_n),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .wake_bist       (wake_bist),
    .drain           (drain),
    .drain_done      (drain_done),
    .bist_clear      (bist_clear),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din_even   (bist_din_even),
    .bist_din_odd    (bist_din_odd),
    .bist_check      (bist_check),
    .bist_exp_even   (bist_exp_even),
    .bist_exp_odd    (bist_exp_odd),
    .bist_fail_clear (bist_fail_clear),
    .ram_fail        (ram_fail)
  );

  // PIXEL PATH
  pix_in u_pix_in (
    .clk           (gclk_aon[0]),
    .rst_n         (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .cfg_enable    (cfg_enable),
    .cfg_num_lines (cfg_num_lines),
    .lane_ready    (lane_ready),
    .drain         (drain),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_col        (px_col),
    .px_sof        (px_sof),
    .px_eol        (px_eol),
    .line_end      (line_end),
    .wake_pix      (wake_pix),
    .pix_idle      (pix_idle),
    .err_sof       (err_sof),
    .err_eol       (err_eol)
  );

  assign lane_ready = &tile_ready;

  for (genvar c = 0; c < NUM_COLORS; c++) begin : g_color
    tile_dec u_tile_dec (
      .clk     (gclk_pix[0]),
      .rst_n   (core_rst_n),
      .disp_go (disp_go),
      .drain   (drain),
      .rd_req  (rd_req[c]),
      .rd_par  (rd_par[c]),
      .rd_word (rd_word[c]),
      .rd_data (rd_data[c]),
      .pop     (px_valid),
      .vth     (vth[c]),
      .gain    (gain[c]),
      .ready   (tile_ready[c])
    );

    inv_lane u_inv_lane (
      .clk       (gclk_pix[0]),
      .rst_n     (core_rst_n),
      .in_valid  (px_valid),
      .in_drive  (px_data[12*c +: 12]),
      .in_vth    (vth[c]),
      .in_gain   (gain[c]),
      .in_sof    (px_sof),
      .in_eol    (px_eol),
      .out_valid (lane_valid[c]),
      .out_code  (lane_code[c]),
      .out_sof   (lane_sof[c]),
      .out_eol   (lane_eol[c])
    );
  end

  // CODE CEILINGS
  // The active ceilings load only between lines, so that a write never
  // changes them inside a line. A line cut by a disable or a BIST drain has no
  // eol, so it also ends once the port has closed and the lanes are empty.
  // The flag and the ceilings are on the always-on clock to take a write made
  // while the display is off. They may watch the lanes on the pixel clock
  // because the pixel gate passes every edge at which lane_valid is high.
  assign line_stopped = (drain || !cfg_enable) && pix_idle && !pix_ready;
  assign in_line_next = lane_valid[0] ? !lane_eol[0] : in_line && !line_stopped;

  always_ff @(posedge gclk_aon[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_line      <= 1'b0;
      code_ceiling <= {4{10'd1023}};
    end
    else begin
      in_line <= in_line_next;
      if (!in_line_next) begin
        code_ceiling <= cfg_code_max;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_COLORS; c++) begin
      code_below[c]  = lane_code[c] < code_ceiling[c];
      code_capped[c] = code_below[c] ? lane_code[c] : code_ceiling[c];
    end
  end

  // The clip flag takes the compare of the mux above, so a code equal to its
  // ceiling also sets it.
  assign clip_set = lane_valid[0] && !(&code_below);

  // CODE REGISTER
  always_ff @(posedge gclk_pix[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_valid <= 1'b0;
      code_sof   <= 1'b0;
      code_eol   <= 1'b0;
      code_data  <= '0;
    end
    else begin
      code_valid <= lane_valid[0];
      code_sof   <= lane_sof[0];
      code_eol   <= lane_eol[0];
      code_data  <= {code_capped[3], code_capped[2], code_capped[1], code_capped[0]};
    end
  end

  // SLOT MANAGER
  slot_mgr #(
    .UPDATE_LANES (L)
  ) u_slot_mgr (
    .clk        (gclk_mem[0]),
    .rst_n      (core_rst_n),
    .cfg_enable (cfg_enable),
    .bist_clear (bist_clear),
    .line_end   (line_end),
    .disp_go    (disp_go),
    .go_wait    (go_wait),
    .st_running (st_running),
    .rd_req     (rd_req),
    .rd_par     (rd_par),
    .rd_word    (rd_word),
    .rd_data    (rd_data),
    .p_empty    (p_empty),
    .p_fill_dram(p_fill_dram),
    .p_line     (p_line),
    .w_busy     (w_busy),
    .w_line     (w_line),
    .pf_begin   (pf_begin),
    .pf_color   (pf_color),
    .pf_line    (pf_line),
    .pf_copy    (pf_copy),
    .pf_done    (pf_done),
    .cp_end     (cp_end),
    .fl_req     (fl_req),
    .fl_uslot   (fl_uslot),
    .fl_word    (fl_word),
    .fl_data    (fl_data),
    .fl_gnt     (fl_gnt),
    .cr_req     (cr_req),
    .cr_word    (cr_word),
    .cr_gnt     (cr_gnt),
    .cr_rvalid  (cr_rvalid),
    .cr_rdata   (cr_rdata),
    .cw_req     (cw_req),
    .cw_word    (cw_word),
    .cw_data    (cw_data),
    .cw_gnt     (cw_gnt),
    .sf_req     (sf_req),
    .sf_sram    (sf_sram),
    .sf_addr    (sf_addr),
    .sf_data    (sf_data),
    .conv_req   (conv_req),
    .conv_color (conv_color),
    .conv_line  (conv_line),
    .conv_done  (conv_done),
    .wr_req     (wr_req),
    .wr_word    (wr_word),
    .wr_gnt     (wr_gnt),
    .wr_rvalid  (wr_rvalid),
    .wr_rdata   (wr_rdata),
    .sr_req     (sr_req),
    .sr_sram    (sr_sram),
    .sr_addr    (sr_addr),
    .sr_rvalid  (sr_rvalid),
    .sr_rdata   (sr_rdata),
    .wb_retire  (wb_retire),
    .wb_color   (wb_retire_color),
    .lane_tile_sel  (lane_tile_sel),
    .lane_state_sel (lane_state_sel),
    .tu_req     (tu_req),
    .tu_we      (tu_we),
    .tu_par     (tu_par),
    .tu_word    (tu_word),
    .tu_wdata   (tu_wdata),
    .tu_gnt     (tu_gnt),
    .tu_rvalid  (tu_rvalid),
    .tu_rdata   (tu_rdata),
    .st_req     (st_req),
    .st_we      (st_we),
    .st_addr    (st_addr),
    .st_wdata   (st_wdata),
    .st_gnt     (st_gnt),
    .st_rvalid  (st_rvalid),
    .st_rdata   (st_rdata),
    .tile_men   (ram_men[7:0]),
    .tile_wen   (ram_wen[7:0]),
    .tile_ren   (ram_ren[7:0]),
    .tile_addr  (ram_addr[7:0]),
    .tile_din   (ram_din[7:0]),
    .tile_dout  (ram_dout[7:0]),
    .state_men  (ram_men[11:8]),
    .state_wen  (ram_wen[11:8]),
    .state_ren  (ram_ren[11:8]),
    .state_addr (ram_addr[11:8]),
    .state_din  (ram_din[11:8]),
    .state_dout (ram_dout[11:8]),
    .wake       (wake_slots)
  );

  // SRAMS
  // Index 2c+p is the tile SRAM of color c and parity p, 8+s is state SRAM s.
  `define OCMP_RAM_PORT(NAME, INDEX) \
    ram_port NAME ( \
      .clk             (gclk_mem[0]), \
      .rst_n           (core_rst_n), \
      .men             (ram_men[INDEX]), \
      .wen             (ram_wen[INDEX]), \
      .ren             (ram_ren[INDEX]), \
      .addr            (ram_addr[INDEX]), \
      .din             (ram_din[INDEX]), \
      .dout            (ram_dout[INDEX]), \
      .bist_en         (bist_en), \
      .bist_men        (bist_men), \
      .bist_wen        (bist_wen), \
      .bist_ren        (bist_ren), \
      .bist_addr       (bist_addr), \
      .bist_din_even   (bist_din_even), \
      .bist_din_odd    (bist_din_odd), \
      .bist_check      (bist_check), \
      .bist_exp_even   (bist_exp_even), \
      .bist_exp_odd    (bist_exp_odd), \
      .bist_fail_clear (bist_fail_clear), \
      .bist_fail       (ram_fail[INDEX]) \
    );

  `OCMP_RAM_PORT(u_tile_w_even, 0)
  `OCMP_RAM_PORT(u_tile_w_odd, 1)
  `OCMP_RAM_PORT(u_tile_r_even, 2)
  `OCMP_RAM_PORT(u_tile_r_odd, 3)
  `OCMP_RAM_PORT(u_tile_g_even, 4)
  `OCMP_RAM_PORT(u_tile_g_odd, 5)
  `OCMP_RAM_PORT(u_tile_b_even, 6)
  `OCMP_RAM_PORT(u_tile_b_odd, 7)
  `OCMP_RAM_PORT(u_state_0, 8)
  `OCMP_RAM_PORT(u_state_1, 9)
  `OCMP_RAM_PORT(u_state_2, 10)
  `OCMP_RAM_PORT(u_state_3, 11)

  `undef OCMP_RAM_PORT

  // PREFETCH
  prefetch u_prefetch (
    .clk            (gclk_mem[0]),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_tile_base  (cfg_tile_base),
    .cfg_state_base (cfg_state_base),
    .cfg_num_lines  (cfg_num_lines),
    .drain          (drain),
    .bist_clear     (bist_clear),
    .p_empty        (p_empty),
    .w_busy         (w_busy),
    .w_line         (w_line),
    .pf_begin       (pf_begin),
    .pf_color       (pf_color),
    .pf_line        (pf_line),
    .pf_copy        (pf_copy),
    .pf_done        (pf_done),
    .cp_end         (cp_end),
    .fl_req         (fl_req),
    .fl_uslot       (fl_uslot),
    .fl_word        (fl_word),
    .fl_data        (fl_data),
    .fl_gnt         (fl_gnt),
    .cr_req         (cr_req),
    .cr_word        (cr_word),
    .cr_gnt         (cr_gnt),
    .cr_rvalid      (cr_rvalid),
    .cr_rdata       (cr_rdata),
    .cw_req         (cw_req),
    .cw_word        (cw_word),
    .cw_data        (cw_data),
    .cw_gnt         (cw_gnt),
    .sf_req         (sf_req),
    .sf_sram        (sf_sram),
    .sf_addr        (sf_addr),
    .sf_data        (sf_data),
    .bf_req         (bf_req),
    .bf_line        (bf_line),
    .bf_color       (bf_color),
    .bf_sram        (bf_sram),
    .bf_done        (bf_done),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hw_req         (hw_req),
    .hw_sram        (hw_sram),
    .hw_data        (hw_data),
    .hw_done        (hw_done),
    .arq_valid      (arq_valid),
    .arq_ready      (arq_ready),
    .arq_id         (arq_id),
    .arq_addr       (arq_addr),
    .arq_len        (arq_len),
    .rdq_valid      (rdq_valid),
    .rdq_ready      (rdq_ready),
    .rdq_id         (rdq_id),
    .rdq_data       (rdq_data),
    .rdq_last       (rdq_last),
    .pf_idle        (pf_idle),
    .wake           (wake_prefetch)
  );

  // WRITE-BACK
  writeback u_writeback (
    .clk             (gclk_mem[0]),
    .rst_n           (core_rst_n),
    .cfg_tile_base   (cfg_tile_base),
    .cfg_state_base  (cfg_state_base),
    .wb_req          (wb_req),
    .wb_line         (wb_line),
    .wb_color        (wb_color),
    .wb_sram         (wb_sram),
    .wb_skipped      (wb_skipped),
    .wb_ack          (wb_ack),
    .wb_retire       (wb_retire),
    .wb_retire_color (wb_retire_color),
    .p_fill_dram     (p_fill_dram),
    .p_line          (p_line),
    .wr_req          (wr_req),
    .wr_word         (wr_word),
    .wr_gnt          (wr_gnt),
    .wr_rvalid       (wr_rvalid),
    .wr_rdata        (wr_rdata),
    .sr_req          (sr_req),
    .sr_sram         (sr_sram),
    .sr_addr         (sr_addr),
    .sr_rvalid       (sr_rvalid),
    .sr_rdata        (sr_rdata),
    .awq_valid       (awq_valid),
    .awq_ready       (awq_ready),
    .awq_id          (awq_id),
    .awq_addr        (awq_addr),
    .awq_len         (awq_len),
    .wq_valid        (wq_valid),
    .wq_ready        (wq_ready),
    .wq_data         (wq_data),
    .wq_last         (wq_last),
    .bq_valid        (bq_valid),
    .wb_idle         (wb_idle),
    .wake            (wake_writeback)
  );

  // AXI MANAGER
  axi_mst u_axi_mst (
    .clk         (gclk_mem[0]),
    .rst_n       (core_rst_n),
    .arq_valid   (arq_valid),
    .arq_ready   (arq_ready),
    .arq_id      (arq_id),
    .arq_addr    (arq_addr),
    .arq_len     (arq_len),
    .rdq_valid   (rdq_valid),
    .rdq_ready   (rdq_ready),
    .rdq_id      (rdq_id),
    .rdq_data    (rdq_data),
    .rdq_last    (rdq_last),
    .awq_valid   (awq_valid),
    .awq_ready   (awq_ready),
    .awq_id      (awq_id),
    .awq_addr    (awq_addr),
    .awq_len     (awq_len),
    .wq_valid    (wq_valid),
    .wq_ready    (wq_ready),
    .wq_data     (wq_data),
    .wq_last     (wq_last),
    .bq_valid    (bq_valid),
    .bq_id       (bq_id),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_idle    (axi_idle),
    .err_axi     (err_axi),
    .wake        (wake_axi)
  );

  // BATCHES
  batch_ctl #(
    .UPDATE_LANES (L)
  ) u_batch_ctl (
    .clk           (gclk_aon[0]),
    .rst_n         (core_rst_n),
    .cfg_update    (cfg_update),
    .cfg_v1        (cfg_v1),
    .cfg_v2        (cfg_v2),
    .sns_valid     (sns_valid),
    .sns_ready     (sns_ready),
    .sns_data      (sns_data),
    .sns_first     (sns_first),
    .sns_skip      (sns_skip),
    .sns_line      (sns_line),
    .sns_color     (sns_color),
    .drain         (drain),
    .drain_done    (drain_done),
    .bist_clear    (bist_clear),
    .pix_idle      (pix_idle),
    .axi_idle      (axi_idle),
    .pf_idle       (pf_idle),
    .wb_idle       (wb_idle),
    .bat_start     (bat_start),
    .bat_color     (bat_color),
    .bat_v1        (bat_v1),
    .bat_v2        (bat_v2),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_i1        (smp_i1),
    .smp_i2        (smp_i2),
    .smp_skip      (smp_skip),
    .smp_col       (smp_col),
    .bat_done      (bat_done),
    .bat_skipped   (bat_skipped),
    .upd_busy      (upd_busy),
    .lane_tile_sel (lane_tile_sel),
    .lane_state_sel(lane_state_sel),
    .gain_start    (gain_start),
    .gain_v1       (gain_v1),
    .gain_v2       (gain_v2),
    .gain_p        (gain_p),
    .gain_done     (gain_done),
    .gain_p_new    (gain_p_new),
    .bf_req        (bf_req),
    .bf_line       (bf_line),
    .bf_color      (bf_color),
    .bf_sram       (bf_sram),
    .bf_done       (bf_done),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hw_req        (hw_req),
    .hw_sram       (hw_sram),
    .hw_data       (hw_data),
    .hw_done       (hw_done),
    .conv_req      (conv_req),
    .conv_color    (conv_color),
    .conv_line     (conv_line),
    .conv_done     (conv_done),
    .wb_req        (wb_req),
    .wb_line       (wb_line),
    .wb_color      (wb_color),
    .wb_sram       (wb_sram),
    .wb_skipped    (wb_skipped),
    .wb_ack        (wb_ack),
    .wb_retire     (wb_retire),
    .st_batch_open (st_batch_open),
    .st_retired    (st_retired),
    .err_sense     (err_sense),
    .wake_upd      (wake_upd),
    .wake_mem      (wake_batch_mem)
  );

  // UPDATE
  rls_gain u_rls_gain (
    .clk        (gclk_upd[0]),
    .rst_n      (core_rst_n),
    .gain_start (gain_start),
    .gain_v1    (gain_v1),
    .gain_v2    (gain_v2),
    .gain_p     (gain_p),
    .gain_done  (gain_done),
    .gain_k     (gain_k),
    .gain_p_new (gain_p_new)
  );

  for (genvar l = 0; l < L; l++) begin : g_lane
    upd_lane u_upd_lane (
      .clk         (gclk_upd[0]),
      .rst_n       (core_rst_n),
      .bat_start   (bat_start[l]),
      .bat_color   (bat_color[l]),
      .bat_v1      (bat_v1[l]),
      .bat_v2      (bat_v2[l]),
      .gain_k      (gain_k),
      .bat_done    (bat_done[l]),
      .bat_skipped (bat_skipped[l]),
      .upd_busy    (upd_busy[l]),
      .smp_valid   (smp_valid[l]),
      .smp_ready   (smp_ready[l]),
      .smp_i1      (smp_i1[l]),
      .smp_i2      (smp_i2[l]),
      .smp_skip    (smp_skip[l]),
      .smp_col     (smp_col[l]),
      .st_req      (st_req[l]),
      .st_we       (st_we[l]),
      .st_addr     (st_addr[l]),
      .st_wdata    (st_wdata[l]),
      .st_gnt      (st_gnt[l]),
      .st_rvalid   (st_rvalid[l]),
      .st_rdata    (st_rdata[l]),
      .tu_req      (tu_req[l]),
      .tu_we       (tu_we[l]),
      .tu_par      (tu_par[l]),
      .tu_word     (tu_word[l]),
      .tu_wdata    (tu_wdata[l]),
      .tu_gnt      (tu_gnt[l]),
      .tu_rvalid   (tu_rvalid[l]),
      .tu_rdata    (tu_rdata[l])
    );
  end

  // SCAN
  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
