`timescale 1ns/1ps

module ocmp_tb;

  // SIZES OF THE RUNS
  localparam int NUM_COLS      = 480;
  localparam int LINES         = 4;      // NUM_LINES in every run
  localparam int LINE_IDLE     = 29;     // idle cycles after each 4K120 line
  localparam int TILE_BEATS    = 60;
  localparam int STATE_BEATS   = 121;
  localparam int BATCH_BEATS   = 181;    // state, header, then tiles
  localparam int MAX_BATCHES   = 32;
  localparam int MAX_SETS      = 16 + MAX_BATCHES;
  localparam int MAX_VERSIONS  = 8;
  localparam int LATENCY       = 11;     // codes leave at edge k+11
  localparam int LATENCY_LIMIT = 12;
  localparam int BATCH_LIMIT   = 2000;
  localparam int WINDOW_BEATS  = 4096;
  localparam int ERROR_LIMIT   = 30;
  localparam int MAX_CEILINGS  = 4;      // code ceilings a line may show, per color
  localparam int CEILING_GUARD = 24;
  localparam int CEILING_IDLE  = 64;
  localparam logic [9:0] CODE_FULL = 10'd1023;

  // DRAM LAYOUT
  localparam logic [31:0] DRAM_BASE  = 32'h3A5C_0000;
  localparam logic [31:0] TILE_BASE  = 32'h3A5C_1000;
  localparam logic [31:0] STATE_BASE = 32'h3A5C_5800;
  localparam int          TILE_INDEX  = 256;    // (TILE_BASE - DRAM_BASE) / 16
  localparam int          STATE_INDEX = 1408;   // (STATE_BASE - DRAM_BASE) / 16

  // REGISTERS
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ERROR      = 12'h00C;
  localparam logic [11:0] REG_TILE_BASE  = 12'h010;
  localparam logic [11:0] REG_STATE_BASE = 12'h014;
  localparam logic [11:0] REG_NUM_LINES  = 12'h018;
  localparam logic [11:0] REG_SENSE_V    = 12'h01C;
  localparam logic [11:0] REG_RETIRED    = 12'h020;
  localparam logic [11:0] REG_CODE_MAX_W = 12'h024;   // R, G and B follow at steps of 4
  localparam logic [11:0] REG_CLIPPED    = 12'h034;
  localparam logic [31:0] BLOCK_ID       = 32'h4F43_4D50;
  localparam logic [31:0] SENSE_V_RESET  = 32'h02BC_0190;   // V2 700, V1 400
  localparam logic [31:0] CTRL_ENABLE    = 32'h1;
  localparam logic [31:0] CTRL_UPDATE    = 32'h2;
  localparam logic [31:0] ERROR_SOF      = 32'h1;
  localparam logic [31:0] ERROR_EOL      = 32'h2;
  localparam logic [31:0] ERROR_SENSE    = 32'h4;
  localparam logic [31:0] ERROR_AXI      = 32'h8;

  // TAP
  localparam logic [3:0]  IR_IDCODE        = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL    = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'h9;
  localparam logic [3:0]  IR_CAPTURE_GROUP = 4'hA;
  localparam logic [31:0] IDCODE           = 32'h1000_C0D3;

  // BATCHES OF THE VECTOR SET (model/vectors.py keeps the same order)
  localparam int B_WORK_0  = 0;
  localparam int B_WORK_1  = 1;
  localparam int B_WORK_2  = 2;
  localparam int B_LATE_0  = 3;
  localparam int B_LATE_1  = 4;
  localparam int B_LATE_2  = 5;
  localparam int B_COPY    = 6;
  localparam int B_COLOR_0 = 7;
  localparam int B_COLOR_1 = 8;
  localparam int B_CHAIN_0 = 9;
  localparam int B_CHAIN_1 = 10;
  localparam int B_SKIP    = 11;
  localparam int B_GAPS    = 12;
  localparam int B_BIST    = 13;
  localparam int B_DROP    = 14;
  localparam int B_LOST    = 15;
  localparam int B_AXI_0   = 16;
  localparam int B_AXI_1   = 17;
  localparam int B_RANGE   = 18;

  // BATCH STATES
  localparam int IDLE     = 0;
  localparam int QUEUED   = 1;
  localparam int SAMPLING = 2;
  localparam int SAMPLED  = 3;
  localparam int WRITING  = 4;
  localparam int RETIRED  = 5;
  localparam int DROPPED  = 6;

  // PIXEL SOURCE MODES
  localparam int PIX_OFF    = 0;
  localparam int PIX_LINES  = 1;   // 480 pixels then 29 idle cycles
  localparam int PIX_BURSTY = 2;   // random gaps
  localparam int PIX_GAPS   = 3;   // gaps of 0 to 4 cycles in turn

  typedef struct packed {
    logic [31:0] cycle;
    logic [7:0]  line;
    logic [8:0]  col;
    logic [47:0] data;
    logic        sof;
    logic        eol;
    logic [31:0] masks;   // candidate versions per color, on column 0
  } pixel_t;

  // CLOCKS AND RESETS
  real         period_ns = 7.272;
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        apb_pclk    = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        tap_tck     = 1'b0;
  logic        tap_trst_n  = 1'b1;
  int unsigned cycle       = 0;
  bit          reset_seen  = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10.0 apb_pclk = ~apb_pclk;
  end

  initial begin
    #11.3;
    forever #25.0 tap_tck = ~tap_tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [47:0]  pix_data = '0;
  logic         pix_sof = 1'b0;
  logic         pix_eol = 1'b0;
  logic         code_valid;
  logic [39:0]  code_data;
  logic         code_sof;
  logic         code_eol;
  logic         sns_valid = 1'b0;
  logic         sns_ready;
  logic [23:0]  sns_data = '0;
  logic         sns_first = 1'b0;
  logic         sns_skip = 1'b0;
  logic [11:0]  sns_line = '0;
  logic [1:0]   sns_color = '0;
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
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ocmp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .code_valid  (code_valid),
    .code_data   (code_data),
    .code_sof    (code_sof),
    .code_eol    (code_eol),
    .sns_valid   (sns_valid),
    .sns_ready   (sns_ready),
    .sns_data    (sns_data),
    .sns_first   (sns_first),
    .sns_skip    (sns_skip),
    .sns_line    (sns_line),
    .sns_color   (sns_color),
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
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_trst_n  (tap_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // DRAM AND PROTOCOL CHECKER
  axi_dram #(.BASE(DRAM_BASE), .BEATS(WINDOW_BEATS)) u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  axi_checker u_axi_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // VECTORS
  logic [127:0] dram_image [0:WINDOW_BEATS-1];
  logic [127:0] expected_image [0:WINDOW_BEATS-1];
  logic [47:0]  pixels [0:LINES*NUM_COLS-1];
  logic [9:0]   codes [0:MAX_SETS*NUM_COLS-1];
  logic [31:0]  batch_info [0:MAX_BATCHES-1];   // prior batch (ff none), line, color
  logic [24:0]  samples [0:MAX_BATCHES*NUM_COLS-1];
  logic [127:0] results [0:MAX_BATCHES*BATCH_BEATS-1];
  logic [31:0]  vector_counts [0:3];            // batches, tile sets, lines

  // ERRORS
  int errors = 0;
  string test = "workload";

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int all_errors();
    return errors + u_dram.errors + u_axi_check.errors + u_apb.errors + u_tap.errors;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // BATCH FIELDS AND BEAT INDEXES
  function automatic int batch_line(int b);
    return int'(batch_info[b][15:8]);
  endfunction

  function automatic int batch_color(int b);
    return int'(batch_info[b][7:0]);
  endfunction

  // Beat k of a batch's write-back image: state words, header, then tiles.
  function automatic int batch_index(int line, int color, int k);
    if (k < STATE_BEATS) return STATE_INDEX + (line * 4 + color) * 128 + k;
    return TILE_INDEX + line * 256 + color * 64 + (k - STATE_BEATS);
  endfunction

  // VERSIONS OF EACH LINE AND COLOR
  // Version v of (line, color) is its tiles after v batches of this run.
  int version_set [LINES][4][MAX_VERSIONS];
  int versions    [LINES][4];
  int sampled     [LINES][4];   // batches whose last sample was taken
  int writing     [LINES][4];   // batches whose first write was issued
  int retired     [LINES][4];
  int line_floor  [LINES][4];   // oldest version the prefetch of the line may fetch
  int shown       [LINES][4];   // newest version seen through a whole display of the line

  // BATCH RECORDS
  int          batch_state       [MAX_BATCHES];
  int          batch_version     [MAX_BATCHES];
  int unsigned batch_offer_cycle [MAX_BATCHES];
  int unsigned batch_offer_dram  [MAX_BATCHES];
  int unsigned batch_first_cycle [MAX_BATCHES];
  int unsigned batch_last_cycle  [MAX_BATCHES];
  int unsigned batch_write_cycle [MAX_BATCHES];
  int unsigned batch_retire_cycle[MAX_BATCHES];
  int          batch_cycles_max = 0;

  // PIXEL SOURCE
  int          pix_mode          = PIX_OFF;
  int          pix_lines_left    = 0;
  int          pix_line          = 0;
  int          pix_col           = 0;
  int          pix_idle          = 0;
  int          pix_valid_percent = 60;
  int          pix_stalls        = 0;
  int          pix_accepted      = 0;
  int          lines_accepted    = 0;
  bit          pix_started       = 0;
  int          fault_kind        = 0;    // 1 SOF on a wrong pixel, 2 EOL missing, 3 EOL early
  int          fault_line        = 0;
  int          fault_col         = 0;
  pixel_t      pixel_queue[$];

  // CODE CHECKER
  // Each candidate of a color is a version and a code ceiling, bit MAX_VERSIONS * k + v.
  logic [MAX_CEILINGS*MAX_VERSIONS-1:0] candidates [4];
  bit          color_failed [4];
  int          latency_max   = 0;
  int          latency_fails = 0;
  int          codes_seen    = 0;
  int          codes_at_zero = 0;
  int          codes_at_full = 0;
  int          code_lines    = 0;   // lines whose first code was seen
  int          code_col      = 0;   // column of the last code

  // CODE CEILINGS
  typedef struct packed {
    logic [31:0] cycle;
    logic [1:0]  color;
    logic [9:0]  value;
  } ceiling_t;

  ceiling_t    ceiling_log[$];                       // completed writes and core resets, in order
  bit          ceiling_busy [4];                     // a write in flight
  logic [9:0]  ceiling_next [4];
  logic [9:0]  line_ceilings [4][MAX_CEILINGS];      // ceilings the current line may show
  int          line_ceiling_count [4];
  int unsigned last_code_cycle   = 0;
  bit          code_since_reset  = 0;
  int unsigned core_resets       = 0;
  int          ceiling_limited [4];                  // codes the ceiling lowered
  int          ceiling_equal   [4];                  // codes equal to the ceiling

  // SENSE SOURCE
  int          sense_queue[$];
  int          sense_batch        = -1;
  int          sense_col          = 0;
  int          sense_gap_percent  = 0;
  bit          sense_gap_pattern  = 0;    // gaps of 0 to 4 cycles in turn
  int          sense_wait         = 0;
  int          sense_hold_col     = -1;
  bit          sense_release      = 0;
  bit          sense_stop         = 0;
  bit          stray_request      = 0;
  bit          stray_taken        = 0;
  bit          offering_stray     = 0;
  int unsigned stray_cycle        = 0;    // cycle in which the stray sample was taken
  logic [39:0] stray_word         = '0;   // first, skip, line, color, data
  int          free_left          = 0;    // samples of a stream outside the vectors
  int          free_sent          = 0;
  bit          free_first         = 0;    // the stream opens with a first sample
  int          free_line          = 0;
  int          free_color         = 0;
  bit          offering_free      = 0;

  // TEST CONTROL
  int unsigned watchdog = 400000;

  // FINISH
  task automatic finish_run();
    int total;
    total = all_errors();
    // A simulator may carry on past $finish to the end of the task, so the
    // failing branch must not follow it.
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in run %s", total, test);
      $fatal(1, "run %s failed", test);
    end
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog, run %s did not finish", cycle, test);
      errors++;
      finish_run();
    end
    if (all_errors() > ERROR_LIMIT) begin
      $display("ERROR cycle %0d: too many errors, run stopped", cycle);
      finish_run();
    end
  end

  // PORT RULES DURING RESET
  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_seen) begin
      if (pix_ready !== 1'b0) fail("pix_ready high while rst_n is low");
      if (sns_ready !== 1'b0) fail("sns_ready high while rst_n is low");
    end
    if (rst_n === 1'b1 && reset_seen && $isunknown({pix_ready, sns_ready, code_valid}))
      fail("pix_ready, sns_ready or code_valid unknown");
  end

  //--------------------------------------------------------------------------
  // PIXEL SOURCE
  //--------------------------------------------------------------------------

  // Candidate versions of each color for a line whose column 0 is taken now.
  function automatic logic [31:0] line_masks(int line);
    logic [31:0] masks;
    int          low;
    int          high;
    masks = '0;
    for (int c = 0; c < 4; c++) begin
      low  = line_floor[line][c];
      high = sampled[line][c];
      if (high > versions[line][c] - 1) high = versions[line][c] - 1;
      if (low > high) low = high;
      for (int v = low; v <= high; v++) masks[8 * c + v] = 1'b1;
    end
    return masks;
  endfunction

  task automatic take_floor(int line);
    for (int c = 0; c < 4; c++) line_floor[line][c] = writing[line][c];
  endtask

  always @(posedge clk) begin
    bit     hold;
    bit     offer;
    pixel_t entry;

    if (pix_valid && pix_ready === 1'b1) begin
      entry.cycle = cycle;
      entry.line  = 8'(pix_line);
      entry.col   = 9'(pix_col);
      entry.data  = pix_data;
      entry.sof   = pix_sof;
      entry.eol   = pix_eol;
      entry.masks = pix_col == 0 ? line_masks(pix_line) : '0;
      pixel_queue.push_back(entry);
      pix_accepted++;
      pix_started = 1;
      if (pix_col == NUM_COLS - 1) begin
        pix_col = 0;
        take_floor((pix_line + 2) % LINES);
        pix_line = (pix_line + 1) % LINES;
        pix_lines_left--;
        lines_accepted++;
        pix_idle = pix_mode == PIX_LINES ? LINE_IDLE : 0;
      end else begin
        pix_col++;
        if (pix_mode == PIX_GAPS) pix_idle = pix_col % 5;
      end
    end else if (pix_valid && pix_started) begin
      if (pix_stalls < 3 || (pix_stalls % 50) == 0)
        $display("stall at cycle %0d, line %0d column %0d", cycle, pix_line, pix_col);
      pix_stalls++;
    end

    hold  = pix_valid && pix_ready !== 1'b1;
    offer = 0;
    if (pix_mode == PIX_OFF || pix_lines_left <= 0) offer = 0;
    else if (hold) offer = 1;
    else if (pix_idle > 0) pix_idle--;
    else if (pix_mode == PIX_BURSTY) offer = chance(pix_valid_percent);
    else offer = 1;

    pix_valid <= offer;
    pix_data  <= pixels[pix_line * NUM_COLS + pix_col];
    pix_sof   <= (pix_line == 0 && pix_col == 0) ^ (fault_kind == 1 && pix_line == fault_line && pix_col == fault_col);
    pix_eol   <= (pix_col == NUM_COLS - 1) ^ ((fault_kind == 2 || fault_kind == 3) && pix_line == fault_line && pix_col == fault_col);
  end

  // Start the display source at line 0, as the block does after an enable.
  task automatic start_pixels(int mode, int lines);
    pix_mode       = PIX_OFF;
    @(posedge clk);
    pix_line       = 0;
    pix_col        = 0;
    pix_idle       = 0;
    pix_started    = 0;
    take_floor(0);
    take_floor(1);
    pix_lines_left = lines;
    pix_mode       = mode;
  endtask

  task automatic stop_pixels();
    pix_mode       = PIX_OFF;
    pix_lines_left = 0;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Wait until the source has sent every line it was given and the codes are out.
  task automatic wait_pixels_done(int limit);
    int unsigned start;
    start = cycle;
    while (pix_lines_left > 0 || pixel_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("pixels not done after %0d cycles: %0d lines left, %0d codes owed", limit, pix_lines_left, pixel_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_lines(int count, int limit);
    int target;
    int unsigned start;
    target = lines_accepted + count;
    start  = cycle;
    while (lines_accepted < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d lines not accepted within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // CODE CHECKER
  //--------------------------------------------------------------------------

  function automatic logic [9:0] model_code(int line, int color, int version, int col);
    return codes[version_set[line][color][version] * NUM_COLS + col];
  endfunction

  function automatic logic [9:0] limited(logic [9:0] code, logic [9:0] ceiling);
    return code > ceiling ? ceiling : code;
  endfunction

  task automatic add_line_ceiling(int color, logic [9:0] value);
    for (int k = 0; k < line_ceiling_count[color]; k++)
      if (line_ceilings[color][k] == value) return;
    if (line_ceiling_count[color] == MAX_CEILINGS) begin
      fail($sformatf("more than %0d code ceilings of color %0d are possible for one line", MAX_CEILINGS, color));
      return;
    end
    line_ceilings[color][line_ceiling_count[color]] = value;
    line_ceiling_count[color]++;
  endtask

  // A line whose first code leaves now may show the ceiling in force CEILING_GUARD cycles before
  // the previous code, or one written since then or still in flight. The exact cycle of the
  // boundary is left open, but a write that completes well inside a line never reaches it.
  task automatic take_line_ceilings();
    int         lower;
    logic [9:0] value;
    lower = int'(cycle) - CEILING_IDLE;
    if (code_since_reset && int'(last_code_cycle) > lower) lower = int'(last_code_cycle);
    lower -= CEILING_GUARD;
    for (int c = 0; c < 4; c++) begin
      line_ceiling_count[c] = 0;
      value = CODE_FULL;
      foreach (ceiling_log[i])
        if (int'(ceiling_log[i].color) == c && int'(ceiling_log[i].cycle) <= lower) value = ceiling_log[i].value;
      add_line_ceiling(c, value);
      foreach (ceiling_log[i])
        if (int'(ceiling_log[i].color) == c && int'(ceiling_log[i].cycle) > lower) add_line_ceiling(c, ceiling_log[i].value);
      if (ceiling_busy[c]) add_line_ceiling(c, ceiling_next[c]);
    end
  endtask

  task automatic check_code();
    pixel_t entry;
    int     latency;
    int     line;
    int     col;
    int     pair;
    logic [9:0] got;
    logic [9:0] model;
    logic [9:0] ceiling;
    logic [MAX_CEILINGS*MAX_VERSIONS-1:0] left;
    string  text;

    if (pixel_queue.size() == 0) begin
      fail("code_valid without an accepted pixel");
      return;
    end
    entry = pixel_queue.pop_front();
    line  = int'(entry.line);
    col   = int'(entry.col);
    codes_seen++;

    latency = int'(cycle - entry.cycle);
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) begin
      if (latency_fails < 3)
        fail($sformatf("code of line %0d column %0d after %0d cycles, expected %0d", line, entry.col, latency, LATENCY));
      latency_fails++;
    end
    if (code_sof !== entry.sof || code_eol !== entry.eol)
      fail($sformatf("code flags sof %b eol %b of line %0d column %0d, expected %b %b",
                     code_sof, code_eol, line, entry.col, entry.sof, entry.eol));

    if (col == 0) begin
      take_line_ceilings();
      code_lines++;
    end
    code_col = col;

    for (int c = 0; c < 4; c++) begin
      got = code_data[10 * c +: 10];
      if (got == 10'd0) codes_at_zero++;
      if (got == 10'd1023) codes_at_full++;
      if (col == 0) begin
        candidates[c] = '0;
        for (int k = 0; k < line_ceiling_count[c]; k++)
          candidates[c][MAX_VERSIONS * k +: MAX_VERSIONS] = entry.masks[8 * c +: MAX_VERSIONS];
        color_failed[c] = 0;
      end
      if (!color_failed[c]) begin
        left = '0;
        for (int k = 0; k < line_ceiling_count[c]; k++)
          for (int v = 0; v < MAX_VERSIONS; v++)
            if (candidates[c][MAX_VERSIONS * k + v] && limited(model_code(line, c, v, col), line_ceilings[c][k]) === got)
              left[MAX_VERSIONS * k + v] = 1'b1;
        if (left == '0) begin
          text = "";
          for (int k = 0; k < line_ceiling_count[c]; k++)
            for (int v = 0; v < MAX_VERSIONS; v++)
              if (candidates[c][MAX_VERSIONS * k + v]) begin
                text = {text, $sformatf(" version %0d gives %0d", v, limited(model_code(line, c, v, col), line_ceilings[c][k]))};
                if (line_ceilings[c][k] != CODE_FULL) text = {text, $sformatf(" under ceiling %0d", line_ceilings[c][k])};
              end
          fail($sformatf("line %0d color %0d column %0d: code %0d, drive %0d,%s (each color of a line is wholly old or wholly new)",
                         line, c, entry.col, got, entry.data[12 * c +: 12], text));
          color_failed[c] = 1;
        end else begin
          pair = 0;
          while (!left[pair]) pair++;
          model   = model_code(line, c, pair % MAX_VERSIONS, col);
          ceiling = line_ceilings[c][pair / MAX_VERSIONS];
          if (model > ceiling) ceiling_limited[c]++;
          if (model == ceiling) ceiling_equal[c]++;
        end
        candidates[c] = left;
      end
      if (col == NUM_COLS - 1 && !color_failed[c])
        for (int v = 0; v < MAX_VERSIONS; v++)
          for (int k = 0; k < line_ceiling_count[c]; k++)
            if (candidates[c][MAX_VERSIONS * k + v]) shown[line][c] = v;
    end
    last_code_cycle  = cycle;
    code_since_reset = 1;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen && code_valid === 1'b1) check_code();
  end

  // Pixels taken before a core reset never give codes, and the ceilings return to 1023.
  always @(negedge rst_n) begin
    pixel_queue.delete();
    core_resets++;
    code_since_reset = 0;
    for (int c = 0; c < 4; c++) ceiling_log.push_back('{cycle, 2'(c), CODE_FULL});
  end

  //--------------------------------------------------------------------------
  // SENSE SOURCE
  //--------------------------------------------------------------------------

  task automatic first_sample_taken(int b);
    int          line;
    int          color;
    int          index;
    int unsigned last;
    line  = batch_line(b);
    color = batch_color(b);
    batch_first_cycle[b] = cycle;
    batch_state[b] = SAMPLING;

    // state, header and old tiles come from DRAM before the first sample is taken
    last = 0;
    for (int k = 0; k < BATCH_BEATS; k++) begin
      index = batch_index(line, color, k);
      if (u_dram.returned[index] > last) last = u_dram.returned[index];
      if (u_dram.returned[index] < batch_offer_dram[b] || u_dram.fetched[index] == 0) begin
        fail($sformatf("batch %0d took its first sample before beat %0d of its state and tiles was read", b, k));
        break;
      end
    end
    $display("batch %0d: state and tiles read %0d cycles after the first sample was offered, first sample taken %0d cycles later",
             b, last - batch_offer_dram[b], u_dram.cycle - last);
  endtask

  always @(posedge clk) begin
    bit          hold;
    int          word;
    logic [24:0] sample;

    if (sns_valid && sns_ready === 1'b1) begin
      if (offering_stray) begin
        stray_taken = 1;
        stray_cycle = cycle;
      end else if (offering_free) begin
        free_sent++;
        free_left--;
      end else if (sense_batch >= 0 && batch_state[sense_batch] == DROPPED) begin
        sense_col++;
        if (sense_col == NUM_COLS) sense_batch = -1;
      end else if (sense_batch >= 0) begin
        if (sense_col == 0) first_sample_taken(sense_batch);
        sense_col++;
        if (sense_gap_pattern) sense_wait = sense_col % 5;
        if (sense_col == NUM_COLS) begin
          batch_last_cycle[sense_batch] = cycle;
          batch_state[sense_batch] = SAMPLED;
          sampled[batch_line(sense_batch)][batch_color(sense_batch)]++;
          sense_batch = -1;
        end
      end
    end

    hold = sns_valid && sns_ready !== 1'b1;
    if (!hold || sense_stop) begin
      sns_valid      <= 1'b0;
      offering_stray  = 0;
      offering_free   = 0;
      if (sense_batch < 0 && sense_queue.size() > 0 && !sense_stop) begin
        sense_batch = sense_queue.pop_front();
        sense_col   = 0;
      end
      if (sense_stop) begin
      end else if (sense_wait > 0) begin
        sense_wait--;
      end else if (stray_request && !stray_taken) begin
        offering_stray = 1;
        sns_valid <= 1'b1;
        {sns_first, sns_skip, sns_line, sns_color, sns_data} <= stray_word;
      end else if (free_left > 0) begin
        offering_free = 1;
        sns_valid <= 1'b1;
        sns_first <= free_first && free_sent == 0;
        sns_skip  <= 1'b0;
        sns_data  <= samples[B_WORK_0 * NUM_COLS + free_sent % NUM_COLS][23:0];
        sns_line  <= 12'(free_line);
        sns_color <= 2'(free_color);
      end else if (sense_batch >= 0 && !(sense_col == sense_hold_col && !sense_release)
                   && (sense_col == 0 || !chance(sense_gap_percent))) begin
        word   = sense_batch * NUM_COLS + sense_col;
        sample = samples[word];
        if (sense_col == 0 && batch_state[sense_batch] == QUEUED && batch_offer_cycle[sense_batch] == 0) begin
          batch_offer_cycle[sense_batch] = cycle + 1;
          batch_offer_dram[sense_batch]  = u_dram.cycle + 1;
        end
        sns_valid <= 1'b1;
        sns_first <= sense_col == 0;
        sns_skip  <= sample[24];
        sns_data  <= sample[23:0];
        sns_line  <= 12'(batch_line(sense_batch));
        sns_color <= 2'(batch_color(sense_batch));
      end
    end
  end

  // Offer one sample outside the batch stream and wait until the block takes it.
  task automatic send_stray(bit first, bit skip, int line, int color, logic [23:0] data, int limit);
    int unsigned start;
    stray_word    = {first, skip, 12'(line), 2'(color), data};
    stray_taken   = 0;
    stray_request = 1;
    start = cycle;
    while (!stray_taken) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("stray sample (first %0d, line %0d, color %0d) not taken within %0d cycles", first, line, color, limit));
        break;
      end
    end
    stray_request = 0;
    @(posedge clk);
  endtask

  //--------------------------------------------------------------------------
  // BATCHES
  //--------------------------------------------------------------------------

  // Compare a batch's DRAM area with the model's results.
  task automatic check_batch_dram(int b);
    int line;
    int color;
    int index;
    int wrong;
    line  = batch_line(b);
    color = batch_color(b);
    wrong = 0;
    for (int k = 0; k < BATCH_BEATS; k++) begin
      index = batch_index(line, color, k);
      if (u_dram.mem[index] !== results[b * BATCH_BEATS + k]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("batch %0d (line %0d color %0d) beat %0d in DRAM %h, expected %h", b, line, color, k,
                         u_dram.mem[index], results[b * BATCH_BEATS + k]));
      end
      expected_image[index] = results[b * BATCH_BEATS + k];
    end
    if (wrong > 4) fail($sformatf("batch %0d: %0d beats differ in all", b, wrong));
  endtask

  // The write-back of a batch is seen in the DRAM model once the earlier batches of its
  // line and color have retired, since those write the same beats.
  task automatic track_batch(int b);
    int          line;
    int          color;
    int unsigned seen;
    int unsigned issued_before  [BATCH_BEATS];
    int unsigned written_before [BATCH_BEATS];
    bit          done;

    line  = batch_line(b);
    color = batch_color(b);
    while (retired[line][color] < batch_version[b] - 1 && batch_state[b] != DROPPED) @(posedge clk);
    for (int k = 0; k < BATCH_BEATS; k++) begin
      issued_before[k]  = u_dram.issued[batch_index(line, color, k)];
      written_before[k] = u_dram.written[batch_index(line, color, k)];
    end
    seen = u_dram.events;

    forever begin
      @(posedge clk);
      if (batch_state[b] == DROPPED) return;
      if (u_dram.events == seen) continue;
      seen = u_dram.events;

      if (batch_state[b] != WRITING) begin
        for (int k = 0; k < BATCH_BEATS; k++) begin
          if (u_dram.issued[batch_index(line, color, k)] != issued_before[k]) begin
            if (batch_state[b] != SAMPLED)
              fail($sformatf("batch %0d wrote DRAM before its last sample was taken", b));
            batch_state[b] = WRITING;
            batch_write_cycle[b] = cycle;
            writing[line][color]++;
            break;
          end
        end
      end

      if (batch_state[b] == WRITING) begin
        done = 1;
        for (int k = 0; k < BATCH_BEATS; k++)
          if (u_dram.written[batch_index(line, color, k)] == written_before[k]) done = 0;
        if (done) begin
          batch_state[b] = RETIRED;
          batch_retire_cycle[b] = cycle;
          retired[line][color]++;
          if (int'(cycle - batch_offer_cycle[b]) > batch_cycles_max) batch_cycles_max = int'(cycle - batch_offer_cycle[b]);
          $display("batch %0d (line %0d color %0d): offered %0d, first sample %0d, last %0d, first write %0d, retired %0d",
                   b, line, color, batch_offer_cycle[b], batch_first_cycle[b], batch_last_cycle[b],
                   batch_write_cycle[b], cycle);
          check_batch_dram(b);
          return;
        end
      end
    end
  endtask

  task automatic send_batch(int b);
    int line;
    int color;
    int prior;
    int next;
    line  = batch_line(b);
    color = batch_color(b);
    prior = int'(batch_info[b][31:24]);
    next  = versions[line][color];
    if (b >= int'(vector_counts[0])) fail($sformatf("batch %0d is not in the vectors", b));
    if (version_set[line][color][next - 1] != (prior == 8'hFF ? line * 4 + color : 16 + prior))
      fail($sformatf("batch %0d follows batch %0d in the vectors, not the last one sent to line %0d color %0d", b, prior, line, color));
    version_set[line][color][next] = 16 + b;
    versions[line][color]++;
    batch_version[b]     = next;
    batch_state[b]       = QUEUED;
    batch_offer_cycle[b] = 0;
    sense_queue.push_back(b);
    fork
      track_batch(b);
    join_none
  endtask

  // A batch that will never write back: forget its version.
  task automatic drop_batch(int b);
    int line;
    int color;
    line  = batch_line(b);
    color = batch_color(b);
    if (batch_state[b] >= SAMPLED && batch_state[b] <= WRITING) sampled[line][color]--;
    if (batch_state[b] == WRITING) writing[line][color]--;
    batch_state[b] = DROPPED;
    versions[line][color]--;
  endtask

  task automatic wait_retired(int b, int limit);
    int unsigned start;
    start = cycle;
    while (batch_state[b] != RETIRED) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("batch %0d not retired within %0d cycles (state %0d)", b, limit, batch_state[b]));
        return;
      end
    end
  endtask

  task automatic wait_state(int b, int state, int limit);
    int unsigned start;
    start = cycle;
    while (batch_state[b] < state) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("batch %0d did not reach state %0d within %0d cycles", b, state, limit));
        return;
      end
    end
  endtask

  // The new tiles of a retired batch must reach the display.
  task automatic wait_shown(int b, int limit);
    int unsigned start;
    start = cycle;
    while (shown[batch_line(b)][batch_color(b)] < batch_version[b]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("line %0d color %0d not displayed with the tiles of batch %0d within %0d cycles",
                       batch_line(b), batch_color(b), b, limit));
        return;
      end
    end
  endtask

  task automatic check_final_dram();
    int wrong;
    wrong = 0;
    for (int i = 0; i < WINDOW_BEATS; i++) begin
      if (u_dram.mem[i] !== expected_image[i]) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("DRAM beat %0d at %h is %h, expected %h", i, DRAM_BASE + 32'(16 * i),
                                        u_dram.mem[i], expected_image[i]));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // HOST
  //--------------------------------------------------------------------------

  apb_master u_apb (
    .pclk       (apb_pclk),
    .presetn    (apb_presetn),
    .core_rst_n (rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr)
  );

  tap_driver u_tap (
    .tck (tap_tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  task automatic configure(logic [31:0] control);
    u_apb.write(REG_CTRL, 32'h0);
    u_apb.write(REG_TILE_BASE, TILE_BASE);
    u_apb.write(REG_STATE_BASE, STATE_BASE);
    u_apb.write(REG_NUM_LINES, LINES);
    u_apb.write(REG_SENSE_V, SENSE_V_RESET);
    u_axi_check.tile_base  = TILE_BASE;
    u_axi_check.state_base = STATE_BASE;
    u_axi_check.num_lines  = LINES;
    u_apb.write(REG_CTRL, control);
  endtask

  // Wait for pix_ready, which rises once line 0 is in the display pipeline.
  task automatic wait_pix_ready(int limit);
    int unsigned start;
    start = cycle;
    while (pix_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("pix_ready not high within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic expect_error_bits(logic [31:0] bits);
    u_apb.expect_value(REG_ERROR, bits, bits);
    u_apb.write(REG_ERROR, bits);
    u_apb.expect_value(REG_ERROR, 32'h0, bits);
  endtask

  task automatic bist_control(bit start);
    logic [31:0] dout;
    u_tap.load(IR_MBIST_CTRL);
    u_tap.dr_scan(1, 32'(start), dout);
  endtask

  task automatic bist_status(output logic [14:0] status);
    logic [31:0] value;
    u_tap.read(IR_MBIST_STATUS, 15, value);
    status = value[14:0];
  endtask

  // Poll MBIST_STATUS until DONE is set.
  task automatic wait_bist_done(int limit_polls, output logic [14:0] status);
    int polls;
    polls = 0;
    forever begin
      bist_status(status);
      if (status[1]) return;
      polls++;
      if (polls > limit_polls) begin
        fail($sformatf("BIST not done after %0d polls, MBIST_STATUS %h", polls, status));
        return;
      end
    end
  endtask

  // Poll MBIST_STATUS until BUSY is clear.
  task automatic wait_bist_idle(int limit_polls, output logic [14:0] status);
    int polls;
    polls = 0;
    forever begin
      bist_status(status);
      if (!status[0]) return;
      polls++;
      if (polls > limit_polls) begin
        fail($sformatf("BIST still busy after %0d polls, MBIST_STATUS %h", polls, status));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // RESETS
  //--------------------------------------------------------------------------

  // The resets start high and fall at 1 ns, before the first clock edge, so that each
  // asynchronous reset sees an edge.
  task automatic power_on_reset();
    #1.0;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n  = 1'b0;
    u_dram.armed      = 1;
    u_axi_check.armed = 1;
    repeat (16) @(posedge clk);
    #1.3 apb_presetn = 1'b1;
    #0.7 tap_trst_n  = 1'b1;
    #0.9 rst_n       = 1'b1;
    reset_seen = 1;
    u_apb.watching = 1;
    repeat (4) @(posedge clk);
    u_tap.logic_reset();
  endtask

  //--------------------------------------------------------------------------
  // RUNS
  //--------------------------------------------------------------------------

  // Monitors that some runs arm
  int          copy_batch_watch = -1;   // batch whose write-back a prefetch of its line must meet
  bit          copy_seen        = 0;
  bit          fresh_watch      = 0;    // the next read must be a prefetch of line 0
  logic [31:0] prefetch_read    = '0;   // address of the last prefetch read
  bit          drain_watch      = 0;    // pix_ready stays low
  bit          sense_closed     = 0;    // sns_ready stays low

  always @(posedge clk) begin
    if (pix_valid && pix_ready === 1'b1 && pix_col == NUM_COLS - 1 && copy_batch_watch >= 0
        && batch_state[copy_batch_watch] == WRITING && (pix_line + 2) % LINES == batch_line(copy_batch_watch))
      copy_seen = 1;
    // A drain lets the prefetch read the color that it has begun to the end.
    if (fresh_watch && axi_arvalid && axi_arready) begin
      if (axi_arid == 4'd0 && axi_araddr[31:10] == prefetch_read[31:10] && axi_araddr > prefetch_read) begin
      end else if (axi_arid != 4'd0 || axi_araddr < TILE_BASE || axi_araddr >= TILE_BASE + 32'h1000) begin
        fail($sformatf("read ID %0d at %h after the BIST drain, expected a fresh prefetch of line 0", axi_arid, axi_araddr));
      end else begin
        fresh_watch = 0;
        drain_watch = 0;
      end
    end
    if (axi_arvalid && axi_arready && axi_arid == 4'd0) prefetch_read = axi_araddr;
    if (drain_watch && pix_ready !== 1'b0) fail("pix_ready high during the BIST drain or March");
    if (sense_closed && sns_ready !== 1'b0) fail("sns_ready high during the BIST drain");
  end

  task automatic finish_lines(int limit);
    if (pix_lines_left > 1) pix_lines_left = 1;
    wait_pixels_done(limit);
  endtask

  task automatic wait_until_col(int b, int col, int limit);
    int unsigned start;
    start = cycle;
    while (!(sense_batch == b && sense_col >= col)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("batch %0d did not reach column %0d within %0d cycles", b, col, limit));
        return;
      end
    end
  endtask

  // A fabric with about 50 cycles of read latency and no back-pressure.
  task automatic workload_dram();
    u_dram.read_latency_min  = 40;
    u_dram.read_latency_max  = 60;
    u_dram.write_latency_min = 20;
    u_dram.write_latency_max = 40;
    u_dram.ar_ready_percent  = 100;
    u_dram.aw_ready_percent  = 100;
    u_dram.w_ready_percent   = 100;
    u_dram.r_valid_percent   = 100;
    u_dram.b_valid_percent   = 100;
    u_dram.max_reads         = 16;
  endtask

  // WORKLOAD
  // Full-rate 4K120 lines, prefetch streaming and three batches back to back.
  task automatic run_workload();
    workload_dram();
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 1000);
    send_batch(B_WORK_0);
    send_batch(B_WORK_1);
    send_batch(B_WORK_2);
    wait_retired(B_WORK_0, 8000);
    wait_retired(B_WORK_1, 8000);
    wait_retired(B_WORK_2, 8000);
    wait_shown(B_WORK_0, 3 * LINES * 509);
    wait_shown(B_WORK_1, 3 * LINES * 509);
    wait_shown(B_WORK_2, 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd3);
    u_apb.expect_value(REG_ERROR, 32'h0);
    if (pix_stalls != 0) fail($sformatf("%0d stall cycles at full pixel rate, expected none", pix_stalls));
    if (batch_cycles_max > BATCH_LIMIT)
      fail($sformatf("a batch took %0d cycles from the offer of its first sample to retiring, limit %0d", batch_cycles_max, BATCH_LIMIT));
    $display("FIGURE batch_cycles %0d", batch_cycles_max);
    $display("FIGURE pixel_stall_cycles %0d", pix_stalls);
  endtask

  // IDLE
  // After the prefetch of lines 0 and 1 nothing at the ports may move.
  task automatic run_idle();
    logic [511:0] idle_ports;
    logic [511:0] now;
    int unsigned  quiet;
    configure(CTRL_ENABLE | CTRL_UPDATE);
    wait_pix_ready(4000);
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = (axi_arvalid || axi_rvalid || axi_awvalid || axi_wvalid || u_dram.reads.size() > 0) ? 0 : quiet + 1;
      if (cycle > 20000) break;
    end
    if (u_dram.read_beats[0] != 2 * 4 * TILE_BEATS)
      fail($sformatf("%0d prefetch beats after an enable, expected %0d (lines 0 and 1)", u_dram.read_beats[0], 2 * 4 * TILE_BEATS));
    idle_ports = {pix_ready, code_valid, code_data, code_sof, code_eol, sns_ready,
              axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_wdata, axi_wstrb, axi_wlast,
              axi_wvalid, axi_bready, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready,
              apb_prdata, apb_pready, apb_pslverr, tap_tdo, scan_out};
    repeat (3000) begin
      @(posedge clk);
      now = {pix_ready, code_valid, code_data, code_sof, code_eol, sns_ready,
             axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_wdata, axi_wstrb, axi_wlast,
             axi_wvalid, axi_bready, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready,
             apb_prdata, apb_pready, apb_pslverr, tap_tdo, scan_out};
      if (now !== idle_ports) begin
        fail($sformatf("an output moved while idle: %h, was %h", now ^ idle_ports, idle_ports));
        break;
      end
    end
    if (pix_ready !== 1'b1) fail("pix_ready low while idle with line 0 ready");

    // single pixels after gaps of every length up to 4 cycles
    start_pixels(PIX_GAPS, 2);
    wait_pixels_done(8000);
    u_apb.expect_value(REG_STATUS, 32'h1, 32'h1);
  endtask

  // RANGES
  // Line 3 holds clamped tiles and drive codes 0 and 4095, and a batch of extreme samples updates it.
  task automatic run_ranges();
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 1000);
    send_batch(B_RANGE);
    wait_retired(B_RANGE, 8000);
    wait_shown(B_RANGE, 3 * LINES * 509);
    finish_lines(2000);
    if (codes_at_zero == 0 || codes_at_full == 0)
      fail($sformatf("codes at 0 seen %0d times and at 1023 %0d times: the clamps were not reached", codes_at_zero, codes_at_full));
  endtask

  // REGS
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] dout;
    logic [3:0]  captured;
    logic [14:0] status;
    logic [11:0] unmapped [5];
    logic [3:0]  others [5];
    bit          slverr;
    bit          aborted;

    // reset values
    u_apb.expect_value(REG_ID, BLOCK_ID);
    u_apb.expect_value(REG_CTRL, 32'h0);
    u_apb.expect_value(REG_STATUS, 32'h0);
    u_apb.expect_value(REG_ERROR, 32'h0);
    u_apb.expect_value(REG_TILE_BASE, 32'h0);
    u_apb.expect_value(REG_STATE_BASE, 32'h0);
    u_apb.expect_value(REG_NUM_LINES, 32'd2160);
    u_apb.expect_value(REG_SENSE_V, SENSE_V_RESET);
    u_apb.expect_value(REG_RETIRED, 32'h0);
    u_apb.expect_value(REG_CLIPPED, 32'h0);

    // unmapped addresses read 0 with pslverr
    unmapped = '{12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      u_apb.read(unmapped[i], value, 1);
      if (value !== 32'h0) fail($sformatf("unmapped %h reads %h", unmapped[i], value));
      u_apb.write(unmapped[i], 32'hFFFF_FFFF, 1);
    end

    // field widths
    u_apb.write(REG_TILE_BASE, 32'hFFFF_FFFF);
    u_apb.expect_value(REG_TILE_BASE, 32'hFFFF_F000);
    u_apb.write(REG_STATE_BASE, 32'hFFFF_FFFF);
    u_apb.expect_value(REG_STATE_BASE, 32'hFFFF_F800);
    u_apb.write(REG_NUM_LINES, 32'hFFFF_FFFF);
    u_apb.expect_value(REG_NUM_LINES, 32'h0000_0FFF);
    u_apb.write(REG_SENSE_V, 32'hFFFF_FFFF);
    u_apb.expect_value(REG_SENSE_V, 32'h03FF_03FF);
    u_apb.write(REG_SENSE_V, 32'h0155_02AA);
    u_apb.expect_value(REG_SENSE_V, 32'h0155_02AA);
    u_apb.write(REG_CTRL, 32'hFFFF_FFFC);
    u_apb.expect_value(REG_CTRL, 32'h0);

    // read-only and clear-only registers keep their values
    u_apb.access(1, REG_ID, 32'h0, value, slverr, aborted);
    u_apb.access(1, REG_STATUS, 32'hFFFF_FFFF, value, slverr, aborted);
    u_apb.access(1, REG_RETIRED, 32'hFFFF_FFFF, value, slverr, aborted);
    u_apb.write(REG_ERROR, 32'hFFFF_FFFF);
    u_apb.expect_value(REG_ID, BLOCK_ID);
    u_apb.expect_value(REG_STATUS, 32'h0);
    u_apb.expect_value(REG_RETIRED, 32'h0);
    u_apb.expect_value(REG_ERROR, 32'h0);

    // TAP: IDCODE after the TAP reset, instruction capture, BYPASS, CAPTURE_GROUP
    u_tap.dr_scan(32, 32'h0, dout);
    if (dout !== IDCODE) fail($sformatf("IDCODE after TAP reset %h, expected %h", dout, IDCODE));
    u_tap.read(IR_IDCODE, 32, dout);
    if (dout !== IDCODE) fail($sformatf("IDCODE %h, expected %h", dout, IDCODE));
    others = '{4'h0, 4'h2, 4'h7, 4'hB, 4'hF};
    foreach (others[i]) begin
      u_tap.load(others[i]);
      u_tap.dr_scan(8, 32'hB3, dout);
      if (dout[7:0] !== 8'h66) fail($sformatf("instruction %h: BYPASS shifted %h out for B3 in, expected 66", others[i], dout[7:0]));
    end
    u_tap.load(IR_CAPTURE_GROUP);
    u_tap.dr_scan(2, 32'h2, dout);
    if (dout[1:0] !== 2'd0) fail($sformatf("CAPTURE_GROUP reads %0d after reset, expected 0", dout[1:0]));
    u_tap.dr_scan(2, 32'h1, dout);
    if (dout[1:0] !== 2'd2) fail($sformatf("CAPTURE_GROUP reads %0d, expected 2", dout[1:0]));
    u_tap.dr_scan(2, 32'h0, dout);
    if (dout[1:0] !== 2'd1) fail($sformatf("CAPTURE_GROUP reads %0d, expected 1", dout[1:0]));
    bist_status(status);
    if (status !== 15'h0) fail($sformatf("MBIST_STATUS %h before any BIST, expected 0", status));
    u_tap.read(IR_MBIST_CTRL, 1, dout);
    if (dout[0] !== 1'b0) fail("MBIST_CTRL START reads 1 after reset");

    // configuration is locked while CTRL is not 0
    configure(CTRL_ENABLE);
    u_apb.write(REG_TILE_BASE, 32'h1234_5000, 1);
    u_apb.write(REG_STATE_BASE, 32'h1234_5800, 1);
    u_apb.write(REG_NUM_LINES, 32'd9, 1);
    u_apb.write(REG_SENSE_V, 32'h0100_0100, 1);
    u_apb.expect_value(REG_TILE_BASE, TILE_BASE);
    u_apb.expect_value(REG_STATE_BASE, STATE_BASE);
    u_apb.expect_value(REG_NUM_LINES, LINES);
    u_apb.expect_value(REG_SENSE_V, SENSE_V_RESET);
    u_apb.expect_value(REG_CTRL, CTRL_ENABLE);

    // flag faults set ERROR.SOF and ERROR.EOL, and the block keeps its own count
    start_pixels(PIX_LINES, 1000);
    wait_pix_ready(4000);
    wait_lines(1, 2000);
    u_apb.expect_value(REG_STATUS, 32'h1);
    u_apb.expect_value(REG_ERROR, 32'h0);
    fault_kind = 1;
    fault_line = (pix_line + 1) % LINES;
    fault_col  = 100;
    wait_lines(2, 2000);
    u_apb.expect_value(REG_ERROR, ERROR_SOF);
    fault_kind = 2;
    fault_line = (pix_line + 1) % LINES;
    fault_col  = NUM_COLS - 1;
    wait_lines(2, 2000);
    u_apb.expect_value(REG_ERROR, ERROR_SOF | ERROR_EOL);
    u_apb.write(REG_ERROR, ERROR_SOF);
    u_apb.expect_value(REG_ERROR, ERROR_EOL);
    u_apb.write(REG_ERROR, 32'h0);
    u_apb.expect_value(REG_ERROR, ERROR_EOL);
    u_apb.write(REG_ERROR, ERROR_EOL);
    u_apb.expect_value(REG_ERROR, 32'h0);
    fault_kind = 3;
    fault_line = (pix_line + 1) % LINES;
    fault_col  = 200;
    wait_lines(2, 2000);
    fault_kind = 0;
    expect_error_bits(ERROR_EOL);

    // ERROR.SENSE: a sample while CTRL.UPDATE is clear
    send_stray(1, 0, 1, 0, samples[B_WORK_0 * NUM_COLS][23:0], 200);
    expect_error_bits(ERROR_SENSE);

    // ERROR.AXI: a read answered with SLVERR, whose data is still used
    u_dram.read_errors = 1;
    wait_lines(2, 2000);
    expect_error_bits(ERROR_AXI);

    // STATUS.BATCH_OPEN and RETIRED
    u_apb.write(REG_CTRL, CTRL_ENABLE | CTRL_UPDATE);
    send_batch(B_WORK_0);
    wait_until_col(B_WORK_0, 100, 4000);
    u_apb.expect_value(REG_STATUS, 32'h3);
    wait_retired(B_WORK_0, 8000);
    repeat (20) @(posedge clk);
    u_apb.expect_value(REG_STATUS, 32'h1);
    u_apb.expect_value(REG_RETIRED, 32'd1);
    wait_shown(B_WORK_0, 3 * LINES * 509);

    // clearing ENABLE closes pix_ready within four cycles of the write
    wait_lines(1, 2000);
    repeat (100) @(posedge clk);
    u_apb.write(REG_CTRL, CTRL_UPDATE);
    repeat (4) @(posedge clk);
    repeat (40) begin
      @(posedge clk);
      if (pix_ready !== 1'b0) begin
        fail("pix_ready still high four cycles after CTRL.ENABLE was cleared");
        break;
      end
    end
    stop_pixels();
    wait_pixels_done(100);
    repeat (200) @(posedge clk);
    u_apb.expect_value(REG_STATUS, 32'h0, 32'h1);

    // a new enable starts at line 0
    u_apb.write(REG_CTRL, CTRL_ENABLE);
    start_pixels(PIX_LINES, 2);
    wait_pixels_done(4000);
    u_apb.expect_value(REG_ERROR, 32'h0);
  endtask

  // SENSE
  task automatic run_sense();
    logic [23:0] data;
    configure(CTRL_ENABLE);
    start_pixels(PIX_LINES, 1000);
    data = samples[B_GAPS * NUM_COLS][23:0];

    // any sample while CTRL.UPDATE is clear
    send_stray(1, 0, 1, 3, data, 200);
    expect_error_bits(ERROR_SENSE);
    u_apb.write(REG_CTRL, CTRL_ENABLE | CTRL_UPDATE);

    // a sample without sns_first when no batch owes samples
    send_stray(0, 0, 1, 3, data, 200);
    expect_error_bits(ERROR_SENSE);

    // a batch with gaps, and strays while it owes samples
    sense_gap_pattern = 1;
    send_batch(B_GAPS);
    wait_until_col(B_GAPS, 100, 4000);
    send_stray(0, 0, 2, 3, data, 200);
    expect_error_bits(ERROR_SENSE);
    send_stray(0, 0, 1, 0, data, 200);
    expect_error_bits(ERROR_SENSE);
    send_stray(1, 0, 0, 1, data, 200);
    expect_error_bits(ERROR_SENSE);
    send_stray(1, 0, 1, 3, data, 200);
    expect_error_bits(ERROR_SENSE);
    send_stray(1, 0, 2, 3, data, 200);
    expect_error_bits(ERROR_SENSE);
    wait_state(B_GAPS, SAMPLED, 4000);
    sense_gap_pattern = 0;
    sense_gap_percent = 40;
    wait_retired(B_GAPS, 10000);

    // skipped subpixels keep their state, and the header keeps P and the count
    send_batch(B_SKIP);
    wait_retired(B_SKIP, 10000);
    sense_gap_percent = 0;
    wait_shown(B_GAPS, 3 * LINES * 509);
    wait_shown(B_SKIP, 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd2);
    u_apb.expect_value(REG_ERROR, 32'h0);
  endtask

  // AXI
  // Long and uneven latencies, reordering between IDs, back-pressure on every channel, error responses.
  task automatic run_axi();
    u_dram.read_latency_min  = 20;
    u_dram.read_latency_max  = 260;
    u_dram.write_latency_min = 10;
    u_dram.write_latency_max = 150;
    u_dram.ar_ready_percent  = 40;
    u_dram.aw_ready_percent  = 40;
    u_dram.w_ready_percent   = 50;
    u_dram.r_valid_percent   = 60;
    u_dram.b_valid_percent   = 50;
    u_dram.aw_waits_for_w    = 1;
    u_dram.read_errors       = 1;
    configure(CTRL_ENABLE | CTRL_UPDATE);
    pix_valid_percent = 70;
    start_pixels(PIX_BURSTY, 1000);
    send_batch(B_AXI_0);
    send_batch(B_AXI_1);
    wait_state(B_AXI_0, SAMPLED, 20000);
    u_dram.write_errors = 1;
    wait_retired(B_AXI_0, 20000);
    wait_retired(B_AXI_1, 20000);
    u_apb.expect_value(REG_ERROR, ERROR_AXI);
    wait_shown(B_AXI_0, 4 * LINES * 800);
    wait_shown(B_AXI_1, 4 * LINES * 800);
    finish_lines(4000);
  endtask

  // HAZARDS
  // A batch completes 1 to 10 cycles after the prefetch read of its line, whose data returns late.
  task automatic late_batch(int b, int delay);
    int          first;
    int unsigned seen;
    int unsigned start;
    bit          outstanding;
    first = TILE_INDEX + batch_line(b) * 256 + batch_color(b) * 64;
    sense_hold_col = NUM_COLS - 1;
    sense_release  = 0;
    send_batch(b);
    wait_until_col(b, NUM_COLS - 1, 8000);
    u_dram.slow_first = first;
    u_dram.slow_last  = first + TILE_BEATS - 1;
    u_dram.slow_delay = 300;
    seen  = u_dram.fetched[first];
    start = cycle;
    while (u_dram.fetched[first] == seen && cycle - start < 3 * LINES * 509) @(posedge clk);
    if (u_dram.fetched[first] == seen) fail($sformatf("no prefetch of line %0d color %0d seen", batch_line(b), batch_color(b)));
    repeat (delay) @(posedge clk);
    sense_release = 1;
    wait_state(b, SAMPLED, 200);
    outstanding = 0;
    foreach (u_dram.reads[i])
      if (int'(u_dram.reads[i].index) <= first + TILE_BEATS - 1 && int'(u_dram.reads[i].index) + int'(u_dram.reads[i].len) >= first)
        outstanding = 1;
    if (!outstanding) fail($sformatf("batch %0d completed after its line's prefetch had returned: the hazard was not set up", b));
    sense_hold_col = -1;
    sense_release  = 0;
    wait_retired(b, 8000);
    u_dram.slow_delay = 0;
  endtask

  // The prefetch of a line copies a color from the slot of a batch still waiting for its
  // write responses, which are given once the prefetch asks for the next color, so during
  // the copy. The next batch of the color waits for that slot.
  task automatic copy_meets_ack(int copy_b, int next_b);
    int          line;
    int          color;
    int unsigned start;
    logic [31:0] next_color_read;
    bit          met;
    line  = batch_line(copy_b);
    color = batch_color(copy_b);
    next_color_read = TILE_BASE + 32'(line * 4096 + (color + 1) * 1024);
    u_dram.b_valid_percent = 0;
    send_batch(copy_b);
    send_batch(next_b);
    start = cycle;
    met   = 0;
    while (!met && cycle - start < 4 * LINES * 509) begin
      @(posedge clk);
      met = axi_arvalid && axi_arready && axi_arid == 4'd0 && axi_araddr == next_color_read
            && batch_state[copy_b] == WRITING && batch_state[next_b] == SAMPLED;
    end
    if (!met)
      fail($sformatf("no prefetch of line %0d read color %0d while batch %0d waited for its write responses and batch %0d for its slot",
                     line, color + 1, copy_b, next_b));
    u_dram.b_valid_percent = 100;
    wait_retired(copy_b, 4000);
    wait_retired(next_b, 4000);
    u_dram.b_valid_percent = 90;
  endtask

  task automatic run_hazards();
    int unsigned start;
    int unsigned held_beats;
    logic [31:0] next_color_read;
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 100000);
    wait_pix_ready(4000);

    // DR-11: first write waits for the prefetch reads of its line and color
    late_batch(B_LATE_0, 1);
    late_batch(B_LATE_1, 5);
    late_batch(B_LATE_2, 10);
    wait_shown(B_LATE_2, 3 * LINES * 509);

    // a prefetch of a line and color that is writing back copies the new tiles
    u_dram.write_latency_min = 40;
    u_dram.write_latency_max = 80;
    // W is held until the copied line is displayed, so DRAM still has the old tiles
    // and only a copy gives the new ones (the line floor then allows those alone)
    u_dram.w_ready_percent = 0;
    repeat (4) @(posedge clk);
    held_beats = u_dram.beats_written;
    // with the next batch of the color waiting for the slot
    copy_batch_watch = B_COPY;
    send_batch(B_COPY);
    send_batch(B_COLOR_0);
    fork
      begin
        start = cycle;
        while (!copy_seen && cycle - start < 3 * LINES * 509) @(posedge clk);
        @(posedge clk);
        if (!copy_seen) fail("no prefetch of the line started while the write-back of batch copy was held");
        if (u_dram.beats_written != held_beats) fail("DRAM took write data while W was held");
        if (line_floor[batch_line(B_COPY)][batch_color(B_COPY)] != batch_version[B_COPY])
          fail("the line floor does not require the tiles of batch copy");
        while (pix_line != batch_line(B_COPY) && cycle - start < 4 * LINES * 509) @(posedge clk);
        while (pix_line == batch_line(B_COPY) && pix_col < 8 && cycle - start < 4 * LINES * 509) @(posedge clk);

        // The next prefetch of the line copies again. The write responses are held until
        // that prefetch asks for the next color, so the copy has begun, and are then given
        // at once. The slot is acknowledged during the copy while the next batch of the
        // color waits for it, and must not be handed to that batch before the copy ends.
        u_dram.b_valid_percent = 0;
        u_dram.w_ready_percent = 100;
        while (pix_line != (batch_line(B_COPY) + LINES - 1) % LINES && cycle - start < 8 * LINES * 509) @(posedge clk);
        next_color_read = TILE_BASE + 32'(batch_line(B_COPY) * 4096 + (batch_color(B_COPY) + 1) * 1024);
        while (!(axi_arvalid && axi_arready && axi_arid == 4'd0 && axi_araddr == next_color_read)
               && cycle - start < 8 * LINES * 509) @(posedge clk);
        if (batch_state[B_COPY] != WRITING) fail("batch copy retired before the second prefetch of its line");
        if (batch_state[B_COLOR_0] != SAMPLED) fail("the next batch of the color is not waiting for the slot of batch copy");
        u_dram.read_latency_min = 2;
        u_dram.read_latency_max = 4;
        u_dram.b_valid_percent  = 100;
        while (batch_state[B_COPY] == WRITING && cycle - start < 8 * LINES * 509) @(posedge clk);
        u_dram.b_valid_percent  = 90;
        u_dram.read_latency_min = 8;
        u_dram.read_latency_max = 32;
      end
    join_none

    // two batches of one color: a first sample while the first batch owes samples is dropped
    wait_until_col(B_COLOR_0, 100, 12000);
    send_stray(1, 0, batch_line(B_COLOR_1), batch_color(B_COLOR_1), samples[B_COLOR_1 * NUM_COLS][23:0], 200);
    expect_error_bits(ERROR_SENSE);
    send_batch(B_COLOR_1);
    wait_retired(B_COPY, 12000);
    copy_batch_watch = -1;
    if (!copy_seen) fail("no prefetch of the line met the write-back of batch copy: the hazard was not set up");
    u_dram.w_ready_percent   = 90;
    u_dram.write_latency_min = 2;
    u_dram.write_latency_max = 16;
    wait_retired(B_COLOR_0, 8000);
    wait_retired(B_COLOR_1, 8000);
    wait_shown(B_COPY, 2 * LINES * 509);

    // the same meeting on colors W and R
    copy_meets_ack(B_WORK_0, B_BIST);
    copy_meets_ack(B_LOST, B_WORK_1);

    // a batch of a line and color still writing back waits for it to retire
    u_dram.w_ready_percent = 20;
    send_batch(B_CHAIN_0);
    send_batch(B_CHAIN_1);
    wait_retired(B_CHAIN_0, 10000);
    u_dram.w_ready_percent = 90;
    wait_retired(B_CHAIN_1, 8000);
    if (batch_offer_cycle[B_CHAIN_1] >= batch_retire_cycle[B_CHAIN_0])
      fail("the second batch of line 0 color R was offered after the first retired: the hazard was not set up");
    if (batch_first_cycle[B_CHAIN_1] <= batch_retire_cycle[B_CHAIN_0])
      fail("the second batch of line 0 color R took its first sample before the first batch retired");
    wait_shown(B_CHAIN_1, 3 * LINES * 509);
    wait_shown(B_WORK_0, LINES * 509);
    wait_shown(B_BIST, LINES * 509);
    wait_shown(B_LOST, LINES * 509);
    wait_shown(B_WORK_1, LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd12);
  endtask

  // BIST
  // Memory BIST started through the TAP during a write-back, with another batch owing samples.
  task automatic run_bist();
    logic [14:0] status;
    logic [31:0] dout;
    int unsigned start;
    int unsigned writes;
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 100000);
    u_dram.w_ready_percent = 15;
    send_batch(B_BIST);
    send_batch(B_DROP);
    wait_state(B_BIST, WRITING, 8000);
    sense_gap_percent = 60;
    wait_state(B_DROP, SAMPLING, 4000);

    bist_control(1);
    start = cycle;
    stop_pixels();
    drop_batch(B_DROP);
    while (cycle - start < 40) @(posedge clk);
    drain_watch  = 1;
    fresh_watch  = 1;
    sense_closed = 1;
    u_dram.w_ready_percent = 90;
    wait_retired(B_BIST, 8000);
    sense_closed = 0;
    writes = u_dram.write_count[0] + u_dram.write_count[1];

    wait_bist_done(400, status);
    if (status[2:0] !== 3'b110 || status[14:3] !== 12'h0)
      fail($sformatf("MBIST_STATUS %h after the March, expected DONE and PASS with no FAIL bit", status));

    // START left set starts no second March
    repeat (2000) @(posedge clk);
    bist_status(status);
    if (status[1:0] !== 2'b10) fail($sformatf("MBIST_STATUS %h with START still set after a March, expected DONE alone", status));
    bist_control(0);
    u_tap.read(IR_MBIST_CTRL, 1, dout);
    if (dout[0] !== 1'b0) fail("MBIST_CTRL START reads 1 after it was cleared");
    if (u_dram.write_count[0] + u_dram.write_count[1] != writes) fail("DRAM written during the March");

    // display again from line 0 with a fresh prefetch
    start_pixels(PIX_LINES, 100000);
    wait_pix_ready(4000);
    if (fresh_watch) fail("the display restarted without a fresh prefetch");
    drain_watch = 0;
    fresh_watch = 0;
    while (sense_batch >= 0 && cycle - start < 200000) @(posedge clk);
    sense_gap_percent = 0;
    expect_error_bits(ERROR_SENSE);

    // a new batch after the March
    send_batch(B_WORK_0);
    wait_retired(B_WORK_0, 8000);
    wait_shown(B_BIST, 3 * LINES * 509);
    wait_shown(B_WORK_0, 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd2);

    // a March with the display disabled drains and finishes as well
    u_apb.write(REG_CTRL, CTRL_UPDATE);
    repeat (100) @(posedge clk);
    bist_control(1);
    wait_bist_done(400, status);
    if (status[2:0] !== 3'b110 || status[14:3] !== 12'h0)
      fail($sformatf("MBIST_STATUS %h after a March with CTRL.ENABLE clear, expected DONE and PASS", status));
    bist_control(0);
  endtask

  // RESET_CORE
  task automatic core_reset_pulse(int early_edge);
    logic [31:0] value;
    bit          slverr;
    bit          aborted;
    int unsigned released;
    int          taken;
    #(period_ns * 0.37);
    rst_n      = 1'b0;
    pix_mode   = PIX_OFF;
    sense_stop = 1;
    taken      = pix_accepted;

    // an access while the APB side sees the core in reset ends at once with pslverr and reads 0
    repeat (5) @(posedge apb_pclk);
    u_apb.access(0, REG_ID, 32'h0, value, slverr, aborted);
    if (!slverr || value !== 32'h0) fail($sformatf("ID read during a core reset gave %h with pslverr %0d", value, slverr));
    repeat (6) @(posedge clk);

    // a pixel and a sample wait at the ports for the first edge after release
    pix_line       = 0;
    pix_col        = 0;
    pix_idle       = 0;
    pix_started    = 0;
    pix_lines_left = 1000;
    take_floor(0);
    take_floor(1);
    pix_mode       = PIX_LINES;
    sense_stop     = 0;
    stray_word     = {1'b1, 1'b0, 12'd1, 2'd0, 24'h123456};
    stray_taken    = 0;
    stray_request  = 1;
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n    = 1'b1;
    released = cycle;

    // the first edges after release still see the core in reset
    repeat (2) begin
      @(posedge clk);
      if (pix_ready !== 1'b0 || sns_ready !== 1'b0) fail("a port accepts a transfer in the first two cycles after rst_n rises");
    end

    // an APB access that starts right away ends either way
    u_apb.access(0, REG_CTRL, 32'h0, value, slverr, aborted);
    if (!slverr && value !== 32'h0) fail($sformatf("CTRL reads %h right after a core reset", value));
    // one set up a few edges later ends either way within the bound
    if (early_edge > 0) begin
      while (int'(u_apb.edges - u_apb.core_release) < early_edge - 2) @(negedge apb_pclk);
      u_apb.access(0, REG_CTRL, 32'h0, value, slverr, aborted);
      if (!slverr && value !== 32'h0) fail($sformatf("CTRL reads %h soon after a core reset", value));
    end

    // and one set up at the seventh edge is served with five wait states
    while (int'(u_apb.edges - u_apb.core_release) < u_apb.READY_EDGE - 2) @(negedge apb_pclk);
    u_apb.access(0, REG_CTRL, 32'h0, value, slverr, aborted);
    if (slverr) fail("an APB access set up at the seventh edge after rst_n rose ended with pslverr");
    $display("apb: an access set up early after a core reset completed at most %0d APB edges after the release",
             u_apb.slowest_after_reset);

    // registers are back at their reset values and the stray sample was discarded
    u_apb.expect_value(REG_CTRL, 32'h0);
    u_apb.expect_value(REG_STATUS, 32'h0);
    u_apb.expect_value(REG_TILE_BASE, 32'h0);
    u_apb.expect_value(REG_STATE_BASE, 32'h0);
    u_apb.expect_value(REG_NUM_LINES, 32'd2160);
    u_apb.expect_value(REG_SENSE_V, SENSE_V_RESET);
    u_apb.expect_value(REG_RETIRED, 32'h0);
    if (!stray_taken) fail("the sample offered after the core reset was not taken with CTRL.UPDATE clear");
    stray_request = 0;
    expect_error_bits(ERROR_SENSE);
    if (pix_accepted != taken) fail("a pixel was taken with CTRL.ENABLE clear after a core reset");
  endtask

  task automatic run_reset_core();
    int unsigned start;
    int          index;
    int          fresh;
    int          old;
    bit          midway;

    // mid prefetch
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 100000);
    start = cycle;
    midway = 0;
    while (!midway && cycle - start < 4000) begin
      @(posedge clk);
      foreach (u_dram.reads[i]) if (u_dram.reads[i].id == 4'd0 && u_dram.reads[i].beat > 0) midway = 1;
    end
    if (!midway) fail("no prefetch burst was under way to reset");
    core_reset_pulse(0);

    // mid write burst
    configure(CTRL_ENABLE | CTRL_UPDATE);
    wait_lines(1, 4000);
    u_dram.w_ready_percent = 50;
    send_batch(B_LOST);
    wait_state(B_LOST, WRITING, 8000);
    start = cycle;
    while (u_axi_check.w_beat < 6 && cycle - start < 4000) @(posedge clk);
    if (u_axi_check.w_beat < 6) fail("no write burst was under way to reset");
    core_reset_pulse(5);

    // every beat of the lost batch is old or new, and whole
    fresh = 0;
    old   = 0;
    for (int k = 0; k < BATCH_BEATS; k++) begin
      index = batch_index(batch_line(B_LOST), batch_color(B_LOST), k);
      if (u_dram.mem[index] === results[B_LOST * BATCH_BEATS + k]) fresh++;
      else if (u_dram.mem[index] === dram_image[index]) old++;
      else fail($sformatf("beat %0d of the lost batch is %h, neither old %h nor new %h", k, u_dram.mem[index],
                          dram_image[index], results[B_LOST * BATCH_BEATS + k]));
      u_dram.poke(index, dram_image[index]);
    end
    $display("lost batch: %0d beats new, %0d old", fresh, old);
    if (fresh == 0) fail("the reset came before any write of the batch landed");
    drop_batch(B_LOST);
    u_dram.w_ready_percent = 90;

    // the same batch again from the old data
    configure(CTRL_ENABLE | CTRL_UPDATE);
    send_batch(B_LOST);
    wait_retired(B_LOST, 8000);
    wait_shown(B_LOST, 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd1);
  endtask

  // RESET_APB
  task automatic presetn_pulse(bit write);
    logic [31:0] value;
    bit          slverr;
    bit          aborted;
    fork
      u_apb.access(write, write ? REG_CTRL : REG_STATUS, CTRL_ENABLE | CTRL_UPDATE, value, slverr, aborted);
    join_none
    repeat (4) @(posedge apb_pclk);
    #7.0 apb_presetn = 1'b0;
    repeat (5) @(posedge apb_pclk);
    #2.0 apb_presetn = 1'b1;
    u_apb.read(REG_CTRL, value);
    if (value !== (CTRL_ENABLE | CTRL_UPDATE)) fail($sformatf("CTRL reads %h right after an APB reset", value));
  endtask

  // A read set up at edges 1 to 8 after the release, with the release at a new
  // phase of clk each time. The master holds each to the bound after a reset.
  task automatic presetn_sweep();
    logic [31:0] value;
    for (int delay = 0; delay < 8; delay++) begin
      @(posedge apb_pclk);
      #3.0 apb_presetn = 1'b0;
      repeat (3) @(posedge apb_pclk);
      #(1.0 + 2.3 * delay) apb_presetn = 1'b1;
      repeat (delay) @(posedge apb_pclk);
      u_apb.read(REG_NUM_LINES, value);
      if (value !== LINES) fail($sformatf("NUM_LINES reads %h after an APB reset, expected %h", value, LINES));
    end
  endtask

  task automatic run_reset_apb();
    int stalls;
    workload_dram();
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 100000);
    wait_pix_ready(4000);
    send_batch(B_WORK_1);

    // while the batch takes its samples, so its DRAM fetch cannot stall the display
    wait_until_col(B_WORK_1, 20, 4000);
    stalls = pix_stalls;
    presetn_pulse(0);
    u_apb.expect_value(REG_TILE_BASE, TILE_BASE);
    u_apb.expect_value(REG_STATE_BASE, STATE_BASE);
    u_apb.expect_value(REG_NUM_LINES, LINES);
    u_apb.expect_value(REG_SENSE_V, SENSE_V_RESET);
    presetn_pulse(1);
    u_apb.expect_value(REG_STATUS, 32'h3);
    presetn_sweep();
    if (pix_stalls != stalls) fail($sformatf("%0d stall cycles while the APB side was reset", pix_stalls - stalls));
    $display("apb: an access set up early after a reset completed at most %0d APB edges after the release",
             u_apb.slowest_after_reset);
    wait_retired(B_WORK_1, 8000);
    wait_shown(B_WORK_1, 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd1);
  endtask

  // RESET_TAP
  // Reset the TAP alone, then shift IDCODE starting on the first TCK cycle after tap_trst_n rises.
  task automatic trst_pulse();
    logic [31:0] dout;
    bit          tdo;
    #13.0 tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    #7.0 tap_trst_n = 1'b1;
    fork
      u_apb.expect_value(REG_ID, BLOCK_ID);
      begin
        repeat (3) u_tap.step(0, 0, tdo);
        u_tap.dr_scan(32, 32'h0, dout);
      end
    join
    if (dout !== IDCODE) fail($sformatf("IDCODE %h right after a TAP reset, expected %h", dout, IDCODE));
  endtask

  task automatic run_reset_tap();
    logic [31:0] dout;
    logic [14:0] status;
    logic [3:0]  captured;
    int          stalls;
    bit          tdo;
    int          polls;

    workload_dram();
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 100000);
    wait_pix_ready(4000);
    wait_lines(1, 2000);
    stalls = pix_stalls;

    // during a data shift, with the display running
    u_tap.load(IR_CAPTURE_GROUP);
    u_tap.dr_scan(2, 32'h3, dout);
    u_tap.load(IR_MBIST_STATUS);
    u_tap.step(1, 0, tdo);
    u_tap.step(0, 0, tdo);
    u_tap.step(0, 0, tdo);
    repeat (6) u_tap.step(0, 1, tdo);
    trst_pulse();
    u_tap.read(IR_CAPTURE_GROUP, 2, dout);
    if (dout[1:0] !== 2'd0) fail($sformatf("CAPTURE_GROUP reads %0d after a TAP reset, expected 0", dout[1:0]));
    wait_lines(1, 2000);
    if (pix_stalls != stalls) fail($sformatf("%0d stall cycles while the TAP was reset", pix_stalls - stalls));

    // during the March
    bist_control(1);
    stop_pixels();
    polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (!status[0] && polls < 50);
    if (!status[0]) fail("MBIST_STATUS never showed BUSY");
    repeat (1500) @(posedge clk);
    trst_pulse();
    wait_bist_idle(100, status);
    if (status[1] !== 1'b0) fail($sformatf("MBIST_STATUS %h after a stop by TAP reset, expected DONE clear", status));
    u_tap.read(IR_MBIST_CTRL, 1, dout);
    if (dout[0] !== 1'b0) fail("MBIST_CTRL START reads 1 after a TAP reset");

    // clearing START stops the March early
    start_pixels(PIX_LINES, 3);
    wait_pixels_done(6000);
    bist_control(1);
    stop_pixels();
    polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (!status[0] && polls < 50);
    if (!status[0]) fail("MBIST_STATUS never showed BUSY");
    repeat (1500) @(posedge clk);
    bist_control(0);
    wait_bist_idle(100, status);
    if (status[1] !== 1'b0) fail($sformatf("MBIST_STATUS %h after START was cleared early, expected DONE clear", status));

    // display again from line 0
    start_pixels(PIX_LINES, 3);
    wait_pixels_done(6000);
  endtask

  // UPDATE_CLEAR
  // CTRL.UPDATE is cleared while a held first sample waits for the reads of its batch.
  // The sample is discarded, so no batch may open for it, and later batches must run.
  task automatic run_update_clear();
    int unsigned start;
    watchdog = cycle + 30000;
    workload_dram();
    u_dram.read_latency_min = 200;
    u_dram.read_latency_max = 300;
    configure(CTRL_UPDATE);

    // a first sample of line 1 color R is held while its state is read
    stray_word    = {1'b1, 1'b0, 12'(batch_line(B_LOST)), 2'(batch_color(B_LOST)), samples[B_LOST * NUM_COLS][23:0]};
    stray_taken   = 0;
    stray_request = 1;
    start = cycle;
    while (!(axi_arvalid && axi_arready) && cycle - start < 200) @(posedge clk);
    if (!(axi_arvalid && axi_arready)) fail("no read for the held first sample within 200 cycles");
    repeat (20) @(posedge clk);
    if (stray_taken) fail("the first sample was taken before the reads of its batch returned");

    // clearing CTRL.UPDATE discards it
    u_apb.write(REG_CTRL, 32'h0);
    start = cycle;
    while (!stray_taken && cycle - start < 200) @(posedge clk);
    if (!stray_taken) fail("the held first sample was not discarded within 200 cycles of clearing CTRL.UPDATE");
    stray_request = 0;
    @(posedge clk);
    expect_error_bits(ERROR_SENSE);
    u_apb.write(REG_CTRL, CTRL_UPDATE);

    // batches of another color, of the same color and of the same line and color
    send_batch(B_COLOR_1);
    wait_retired(B_COLOR_1, 8000);
    send_batch(B_CHAIN_0);
    wait_retired(B_CHAIN_0, 8000);
    send_batch(B_LOST);
    wait_retired(B_LOST, 8000);
    u_apb.expect_value(REG_RETIRED, 32'd3);
    u_apb.expect_value(REG_STATUS, 32'h0);
    u_apb.expect_value(REG_ERROR, 32'h0);
  endtask

  // READ REQUEST LOG
  typedef struct packed {
    logic [31:0] cycle;
    logic [3:0]  id;
    logic [31:0] addr;
  } read_request_t;

  read_request_t read_log[$];
  bit            read_logging = 0;
  bit            beat_wanted  = 0;    // note the cycle of the next read beat
  int unsigned   beat_cycle   = 0;

  always @(posedge clk) begin
    if (read_logging && axi_arvalid === 1'b1 && axi_arready === 1'b1) read_log.push_back('{cycle, axi_arid, axi_araddr});
    if (beat_wanted && axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      beat_cycle  = cycle;
      beat_wanted = 0;
    end
  end

  // UPDATE_START
  // CTRL.UPDATE is cleared in each cycle from 440 to 470 after the header of a waiting first
  // sample's batch arrives, which holds the cycle in which the batch would start (458 here), with
  // the sample at the head of the sense buffer and then at the port. Either no batch opens and the
  // sample is discarded, or the batch takes it as its first, and the next batch must run. The
  // streams are not in the vectors, so their DRAM areas are taken as written.
  localparam int START_LINE   = 0;
  localparam int START_COLOR  = 1;
  localparam int NEXT_LINE    = 1;
  localparam int NEXT_COLOR   = 3;
  localparam int CLEAR_FIRST  = 440;   // cycles after the header, at which the clear is served
  localparam int CLEAR_LAST   = 470;
  localparam int CLEAR_SERVED = 7;     // APB write start to its service, 6 to 8 cycles

  int unsigned start_retired = 0;

  function automatic bit area_written(int line, int color, int unsigned written_from [BATCH_BEATS], output bit partly);
    int count;
    count = 0;
    for (int k = 0; k < BATCH_BEATS; k++)
      if (u_dram.written[batch_index(line, color, k)] != written_from[k]) count++;
    partly = count > 0 && count < BATCH_BEATS;
    return count == BATCH_BEATS;
  endfunction

  task automatic area_snapshot(int line, int color, output int unsigned written_from [BATCH_BEATS]);
    for (int k = 0; k < BATCH_BEATS; k++) written_from[k] = u_dram.written[batch_index(line, color, k)];
  endtask

  task automatic free_stream(bit first, int line, int color, int count, int limit);
    int unsigned start;
    free_first = first;
    free_line  = line;
    free_color = color;
    free_sent  = 0;
    free_left  = count;
    start = cycle;
    while (free_left > 0 && cycle - start < limit) @(posedge clk);
    if (free_left > 0) fail($sformatf("%0d samples of line %0d color %0d not taken within %0d cycles", free_left, line, color, limit));
    free_left = 0;
  endtask

  // Offer the first sample d cycles after the write setting CTRL.UPDATE starts. Too early, it is
  // taken and discarded; in time, it is taken while UPDATE reads clear and judged after it is set,
  // so its fetch begins with the sample in the buffer; late, it waits at the port.
  task automatic offer_with_update(int d, output bit taken, output bit fetched, output int unsigned hdr_cycle);
    int unsigned start;
    read_log.delete();
    read_logging = 1;
    beat_wanted  = 1;
    fork
      u_apb.write(REG_CTRL, CTRL_UPDATE);
      begin
        repeat (d) @(posedge clk);
        stray_word    = {1'b1, 1'b0, 12'(START_LINE), 2'(START_COLOR), samples[B_WORK_0 * NUM_COLS][23:0]};
        stray_taken   = 0;
        stray_request = 1;
      end
    join
    start = cycle;
    while (!stray_taken && cycle - start < 40) @(posedge clk);
    while (read_log.size() == 0 && cycle - start < 80) @(posedge clk);
    fetched = read_log.size() > 0;
    read_logging = 0;
    taken = stray_taken && !(fetched && read_log[0].cycle < stray_cycle);
    while (fetched && beat_wanted && cycle - start < 400) @(posedge clk);
    hdr_cycle = beat_cycle;
    beat_wanted = 0;
  endtask

  task automatic start_meets_clear(bit at_port, int clear_at, ref int d_from, output bit ok);
    int unsigned hdr_cycle;
    int unsigned start;
    int unsigned written_start [BATCH_BEATS];
    int unsigned written_next  [BATCH_BEATS];
    bit          taken;
    bit          fetched;
    bit          start_done;
    bit          next_done;
    bit          partly;
    logic [31:0] errors_read;
    logic [31:0] retired_read;
    string       where;
    ok = 0;
    where = "buffer";
    if (at_port) where = "port";
    area_snapshot(START_LINE, START_COLOR, written_start);
    area_snapshot(NEXT_LINE, NEXT_COLOR, written_next);

    // the first sample waits in the buffer or at the port while its batch is fetched
    if (at_port) begin
      u_apb.write(REG_CTRL, CTRL_UPDATE);
      offer_with_update(0, taken, fetched, hdr_cycle);
      if (taken || !fetched) begin
        fail($sformatf("clear at %0d: the first sample offered with CTRL.UPDATE set did not wait at the port for its fetch", clear_at));
        return;
      end
    end else begin
      for (int d = d_from; ; d++) begin
        if (d > d_from + 40) begin
          fail($sformatf("clear at %0d: no first sample was taken into the buffer ahead of its fetch", clear_at));
          return;
        end
        offer_with_update(d, taken, fetched, hdr_cycle);
        if (taken && fetched) begin
          d_from = d > 2 ? d - 2 : 0;
          break;
        end
        if (!taken) begin
          fail($sformatf("clear at %0d: the first sample offered %0d cycles into the write waited at the port", clear_at, d));
          return;
        end
        stray_request = 0;
        u_apb.write(REG_CTRL, 32'h0);
        expect_error_bits(ERROR_SENSE);
      end
    end

    // the clear, then the rest of the batch and a whole batch of another line and color
    start = hdr_cycle + clear_at - CLEAR_SERVED;
    while (cycle < start) @(posedge clk);
    u_apb.write(REG_CTRL, 32'h0);
    if (at_port) begin
      start = cycle;
      while (!stray_taken && cycle - start < 2000) @(posedge clk);
      if (!stray_taken) begin
        fail($sformatf("clear at %0d: the first sample waiting at the port was neither taken nor discarded", clear_at));
        stray_request = 0;
        return;
      end
    end
    stray_request = 0;
    free_stream(0, START_LINE, START_COLOR, NUM_COLS - 1, 4 * NUM_COLS);
    u_apb.write(REG_CTRL, CTRL_UPDATE);
    free_stream(1, NEXT_LINE, NEXT_COLOR, NUM_COLS, 4000);
    start = cycle;
    while (!area_written(NEXT_LINE, NEXT_COLOR, written_next, partly) && cycle - start < 8000) @(posedge clk);
    if (!area_written(NEXT_LINE, NEXT_COLOR, written_next, partly)) begin
      fail($sformatf("clear at %0d, first sample at the %s: the batch of line %0d color %0d did not write back within 8000 cycles",
                     clear_at, where, NEXT_LINE, NEXT_COLOR));
      return;
    end
    repeat (200) @(posedge clk);

    // either no batch and a discard, or a batch that took all its samples
    start_done = area_written(START_LINE, START_COLOR, written_start, partly);
    if (partly) fail($sformatf("clear at %0d: line %0d color %0d was written in part", clear_at, START_LINE, START_COLOR));
    u_apb.read(REG_ERROR, errors_read);
    if (start_done == errors_read[2])
      fail($sformatf("clear at %0d: line %0d color %0d %s written back with ERROR %h", clear_at, START_LINE, START_COLOR,
                     start_done ? "was" : "was not", errors_read));
    start_retired += start_done ? 2 : 1;
    u_apb.read(REG_RETIRED, retired_read);
    if (retired_read != start_retired) fail($sformatf("clear at %0d: RETIRED %0d, expected %0d", clear_at, retired_read, start_retired));
    u_apb.expect_value(REG_STATUS, 32'h0);
    if (errors_read != 0) u_apb.write(REG_ERROR, errors_read);
    u_apb.write(REG_CTRL, 32'h0);
    if (start_done) $display("clear at %0d, first sample at the %s: the batch took its first sample", clear_at, where);
    else $display("clear at %0d, first sample at the %s: no batch, the first sample discarded", clear_at, where);
    for (int k = 0; k < BATCH_BEATS; k++) begin
      expected_image[batch_index(START_LINE, START_COLOR, k)] = u_dram.mem[batch_index(START_LINE, START_COLOR, k)];
      expected_image[batch_index(NEXT_LINE, NEXT_COLOR, k)]   = u_dram.mem[batch_index(NEXT_LINE, NEXT_COLOR, k)];
    end
    ok = all_errors() == 0;
  endtask

  task automatic run_update_start();
    int d_from;
    bit ok;
    watchdog = cycle + 600000;
    workload_dram();
    u_dram.read_latency_min = 30;
    u_dram.read_latency_max = 30;
    u_dram.ar_ready_percent = 100;
    configure(32'h0);
    d_from = 0;
    for (int clear_at = CLEAR_FIRST; clear_at <= CLEAR_LAST; clear_at++) begin
      start_meets_clear(0, clear_at, d_from, ok);
      if (!ok) return;
    end
    for (int clear_at = CLEAR_FIRST; clear_at <= CLEAR_LAST; clear_at++) begin
      start_meets_clear(1, clear_at, d_from, ok);
      if (!ok) return;
    end
  endtask

  // DRAIN AND DISABLE MEETINGS

  // BIST_HOLD
  // Memory BIST started while the write-back of a batch holds its first write for the prefetch of
  // its line and color, which has issued only its first bursts. ARREADY is held low from the burst
  // ahead of the color on, so those bursts wait at the port and the last one is still to be issued
  // when the drain begins.
  task automatic bist_meets_hold(int b, bit to_end);
    int          line;
    int          color;
    int          ahead;
    int          ready_percent;
    int unsigned start;
    int unsigned bist_cycle;
    logic [31:0] first;
    logic [31:0] ahead_read;
    logic [31:0] expected;
    logic [14:0] status;
    line       = batch_line(b);
    color      = batch_color(b);
    first      = TILE_BASE + 32'(line * 4096 + color * 1024);
    ahead_read = color == 0 ? TILE_BASE + 32'(((line + LINES - 1) % LINES) * 4096 + 3 * 1024 + 3 * 256) : first - 32'd256;
    ready_percent = u_dram.ar_ready_percent;

    // the last sample waits for the color's prefetch to begin
    sense_hold_col = NUM_COLS - 1;
    sense_release  = 0;
    send_batch(b);
    wait_until_col(b, NUM_COLS - 1, 8000);
    read_log.delete();
    read_logging = 1;
    start = cycle;
    while (!(axi_arvalid && axi_arready && axi_arid == 4'd0 && axi_araddr == ahead_read) && cycle - start < 3 * LINES * 509)
      @(posedge clk);
    u_dram.ar_ready_percent = 0;
    while (!(axi_arvalid && axi_arid == 4'd0 && axi_araddr >= first && axi_araddr < first + 32'h400)
           && cycle - start < 3 * LINES * 509)
      @(posedge clk);
    repeat (8) @(posedge clk);
    if (!(axi_arvalid && axi_arid == 4'd0 && (axi_araddr == first || axi_araddr == first + 32'h100))) begin
      fail($sformatf("no early burst of the prefetch of line %0d color %0d waits at the port: the hazard was not set up",
                     line, color));
      u_dram.ar_ready_percent = ready_percent;
      return;
    end
    sense_release = 1;
    wait_state(b, SAMPLED, 200);
    sense_hold_col = -1;
    sense_release  = 0;
    repeat (100) @(posedge clk);
    if (batch_state[b] != SAMPLED)
      fail($sformatf("batch %0d wrote DRAM before the prefetch of line %0d color %0d was read", b, line, color));

    // START while the first write waits
    bist_control(1);
    bist_cycle = cycle;
    stop_pixels();
    while (cycle - bist_cycle < 40) @(posedge clk);
    drain_watch  = 1;
    sense_closed = 1;
    u_dram.ar_ready_percent = ready_percent;
    wait_retired(b, 4000);
    drain_watch  = 0;
    sense_closed = 0;
    if (batch_state[b] != RETIRED) begin
      fail($sformatf("the write-back of batch %0d, held for the prefetch of line %0d color %0d, did not finish after START",
                     b, line, color));
      return;
    end
    if (to_end) begin
      wait_bist_done(60, status);
      if (status[2:0] !== 3'b110 || status[14:3] !== 12'h0)
        fail($sformatf("MBIST_STATUS %h after the March, expected DONE and PASS with no FAIL bit", status));
      bist_control(0);
    end else begin
      bist_control(0);
      wait_bist_idle(60, status);
      if (status[1] !== 1'b0) fail($sformatf("MBIST_STATUS %h after START was cleared early, expected DONE clear", status));
    end
    start_pixels(PIX_LINES, 100000);
    wait_pix_ready(4000);
    read_logging = 0;

    // after the burst ahead: the color's four bursts, then the fresh prefetch from line 0
    ahead = -1;
    foreach (read_log[i])
      if (read_log[i].cycle < bist_cycle && read_log[i].id == 4'd0 && read_log[i].addr == ahead_read) ahead = i;
    if (ahead < 0 || read_log.size() < ahead + 6) begin
      fail($sformatf("%0d reads logged around the BIST of batch %0d, too few to follow the prefetch of line %0d color %0d",
                     read_log.size(), b, line, color));
      return;
    end
    for (int k = 1; k <= 5; k++) begin
      expected = k < 5 ? first + 32'(256 * (k - 1)) : TILE_BASE;
      if (read_log[ahead + k].id != 4'd0 || read_log[ahead + k].addr != expected)
        fail($sformatf("read %0d after the burst ahead of line %0d color %0d is ID %0d at %h, expected ID 0 at %h",
                       k, line, color, read_log[ahead + k].id, read_log[ahead + k].addr, expected));
    end
    if (read_log[ahead + 4].cycle < bist_cycle)
      fail($sformatf("the last burst of line %0d color %0d was read before START: the hazard was not set up", line, color));
  endtask

  task automatic run_bist_hold();
    int hold_batches [4] = '{B_COLOR_0, B_CHAIN_0, B_WORK_2, B_BIST};   // line 0, colors 2, 1, 3 and 0
    watchdog = 60000;
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 100000);
    wait_pix_ready(4000);
    foreach (hold_batches[i]) begin
      bist_meets_hold(hold_batches[i], i == 0);
      if (all_errors() != 0) return;
    end
    foreach (hold_batches[i]) wait_shown(hold_batches[i], 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd4);
    u_apb.expect_value(REG_ERROR, 32'h0);
  endtask

  // COPY_DISABLE
  // The prefetch of line 1 copies color 0 from the slot of a batch whose write responses are held,
  // and CTRL.ENABLE is cleared and set again while the copy runs. Every enable prefetches line 1
  // anew, so each trial meets a new copy. A copy of 60 beats reads and writes each SRAM 60 times,
  // so it runs for at least 120 cycles.
  task automatic run_copy_disable();
    int          delays [3] = '{0, 20, 40};
    int unsigned start;
    int unsigned copy_cycle;
    logic [31:0] next_color_read;
    watchdog = 60000;
    configure(CTRL_ENABLE | CTRL_UPDATE);
    start_pixels(PIX_LINES, 100000);
    wait_pix_ready(4000);
    u_dram.b_valid_percent = 0;
    send_batch(B_WORK_0);
    wait_state(B_WORK_0, WRITING, 8000);
    next_color_read = TILE_BASE + 32'(batch_line(B_WORK_0) * 4096 + (batch_color(B_WORK_0) + 1) * 1024);
    foreach (delays[i]) begin
      // the prefetch asks for the next color once the copy has begun
      start = cycle;
      while (!(axi_arvalid && axi_arready && axi_arid == 4'd0 && axi_araddr == next_color_read)
             && cycle - start < 3 * LINES * 509)
        @(posedge clk);
      if (cycle - start >= 3 * LINES * 509 || batch_state[B_WORK_0] != WRITING) begin
        fail("no prefetch of line 1 copied color 0 while batch work 0 waited for its write responses: the hazard was not set up");
        return;
      end
      copy_cycle = cycle;
      repeat (delays[i]) @(posedge clk);
      u_apb.write(REG_CTRL, CTRL_UPDATE);
      stop_pixels();
      wait_pixels_done(100);
      u_apb.write(REG_CTRL, CTRL_ENABLE | CTRL_UPDATE);
      if (cycle - copy_cycle >= 110)
        fail($sformatf("the display was enabled again %0d cycles after the copy began, when the copy may have ended",
                       cycle - copy_cycle));
      start_pixels(PIX_LINES, 100000);
      wait_pix_ready(4000);
    end

    // the write responses come, and line 1 shows the new tiles
    u_dram.b_valid_percent = 90;
    wait_retired(B_WORK_0, 8000);
    wait_shown(B_WORK_0, 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd1);
    u_apb.expect_value(REG_ERROR, 32'h0);
  endtask

  // DRAINS AND DISABLES AT A LINE SWITCH
  // The DRAM holds back the last prefetch burst of line 1 (color 3, beats 48 to
  // 59), so the display waits at the end of line 0. A stop (the Update-DR that
  // sets START, or a write that clears CTRL.ENABLE) comes at a known time, the
  // mark, and the burst is let go at a chosen core cycle around it. The switch
  // to line 1 follows the release by about 18 cycles, and the drain starts 3 or
  // 4 cycles after the mark. The switch trials thus move the switch from about
  // 8 cycles before the drain to 12 cycles into it, and the disable trials from
  // about 12 cycles before a disable to just after it. The line end trials move
  // the drain around the last pixel of line 0, with the switch a few cycles
  // into the drain. Every drain must end, and the display must restart at
  // line 0 with correct codes.
  localparam int SWITCH_BURST      = TILE_INDEX + 256 + 3 * 64 + 48;
  localparam int SWITCH_FIRST      = -22;   // release, in cycles after the mark
  localparam int SWITCH_LAST       = -2;
  localparam int SWITCH_MARCH      = -17;   // the trial that runs the whole March, switch just before the drain
  localparam int SWITCH_STOP_AFTER = 300;   // cycles from the mark to clearing START
  localparam int DISABLE_FIRST     = -27;
  localparam int DISABLE_LAST      = -13;
  localparam int DISABLE_STEP      = 2;
  localparam int DISABLE_LEAD      = 16;    // APB cycles from the mark's planning to the write
  localparam int LINE_END_FIRST    = -8;    // last pixel of line 0, in cycles after the mark
  localparam int LINE_END_LAST     = 7;
  localparam int LINE_END_STEP     = 3;
  localparam int LINE_END_RELEASE  = -10;
  localparam int LINE_END_LEAD     = 480;   // cycles from the start of the source to the last pixel

  realtime     mark_time     = 0;
  int unsigned mark_cycle    = 0;
  int          switch_trials = 0;

  // Shift START = 1 and wait in Pause-DR.
  task automatic start_to_pause();
    bit tdo;
    u_tap.load(IR_MBIST_CTRL);
    u_tap.step(1, 0, tdo);
    u_tap.step(0, 0, tdo);
    u_tap.step(0, 0, tdo);
    u_tap.step(1, 1, tdo);
    u_tap.step(0, 0, tdo);
  endtask

  // Mark the Update-DR that leaves Pause-DR after steps more TCK cycles there.
  // START changes at the falling TCK edge in Update-DR.
  task automatic plan_update(int steps);
    @(posedge tap_tck);
    mark_time = $realtime + 50.0 * (steps + 2) + 25.0;
  endtask

  task automatic pause_to_update(int steps);
    bit tdo;
    repeat (steps) u_tap.step(0, 0, tdo);
    u_tap.step(1, 0, tdo);
    u_tap.step(1, 0, tdo);
    u_tap.step(0, 0, tdo);
  endtask

  // Wait until a given number of core cycles after the mark, then act at the
  // next falling clock edge, which the DRAM model sees at the rising one.
  task automatic wait_after_mark(int cycles);
    realtime at;
    at = mark_time + cycles * period_ns;
    if (at > $realtime) #(at - $realtime);
    @(negedge clk);
  endtask

  task automatic take_mark_cycle();
    wait_after_mark(0);
    mark_cycle = cycle;
  endtask

  // Display line 0 after an enable or a drain, while line 1's last burst is held.
  task automatic switch_restart(int lines);
    start_pixels(PIX_LINES, lines);
    wait_pix_ready(4000);
    if (fresh_watch) fail("the display restarted without a fresh prefetch");
    drain_watch = 0;
    fresh_watch = 0;
  endtask

  // Let the source go on with line 1 and the DRAM with its last burst.
  task automatic release_line_1(int release_after);
    wait_after_mark(-40);
    pix_lines_left = 1;
    pix_mode       = PIX_LINES;
    wait_after_mark(release_after);
    u_dram.held_index = -1;
  endtask

  // Close a BIST trial: clear START early or after the whole March, and wait
  // for the drain to end.
  task automatic switch_finish(string name, bit whole_march, bit last);
    logic [14:0] status;
    while (int'(cycle - mark_cycle) < 8) @(posedge clk);
    stop_pixels();
    while (int'(cycle - mark_cycle) < 40) @(posedge clk);
    drain_watch = 1;
    fresh_watch = 1;
    if (!last) u_dram.held_index = SWITCH_BURST;
    if (whole_march) begin
      wait_bist_done(60, status);
      if (status[2:0] !== 3'b110 || status[14:3] !== 12'h0)
        fail($sformatf("%s: MBIST_STATUS %h after the March, expected DONE and PASS with no FAIL bit", name, status));
    end else begin
      while (int'(cycle - mark_cycle) < SWITCH_STOP_AFTER) @(posedge clk);
    end
    bist_control(0);
    wait_bist_idle(30, status);
    if (status[0]) begin
      fail($sformatf("%s: the BIST drain never ended, so the block hangs until rst_n", name));
      finish_run();
    end
    if (!whole_march && status[1] !== 1'b0)
      fail($sformatf("%s: MBIST_STATUS %h after an early stop, expected DONE clear", name, status));
    switch_trials++;
  endtask

  // The switch to line 1 at a chosen cycle around the update.
  task automatic switch_trial(int release_after, bit last);
    switch_restart(1);
    wait_pixels_done(2000);
    start_to_pause();
    plan_update(4);
    fork
      pause_to_update(4);
      release_line_1(release_after);
      take_mark_cycle();
    join
    switch_finish($sformatf("switch trial, burst let go %0d cycles after the update", release_after),
                  release_after == SWITCH_MARCH, last);
  endtask

  // The switch to line 1 at a chosen cycle around a disable. The mark is the
  // end of the write's setup phase.
  task automatic disable_trial(int release_after);
    switch_restart(1);
    wait_pixels_done(2000);
    @(posedge apb_pclk);
    mark_time = $realtime + 20.0 * (DISABLE_LEAD + 1);
    fork
      begin
        repeat (DISABLE_LEAD) @(posedge apb_pclk);
        u_apb.write(REG_CTRL, CTRL_UPDATE);
      end
      release_line_1(release_after);
      take_mark_cycle();
    join
    stop_pixels();
    while (int'(cycle - mark_cycle) < 40) @(posedge clk);
    fresh_watch = 1;
    u_dram.held_index = SWITCH_BURST;
    u_apb.write(REG_CTRL, CTRL_ENABLE | CTRL_UPDATE);
  endtask

  // The drain around the last pixel of line 0, with line 1 still held.
  task automatic line_end_trial(int end_after, bit last);
    int steps;
    switch_restart(0);
    start_to_pause();
    steps = int'((LINE_END_LEAD + 40) * period_ns / 50.0);
    plan_update(steps);
    fork
      pause_to_update(steps);
      begin
        wait_after_mark(end_after - LINE_END_LEAD);
        start_pixels(PIX_LINES, 1);
        wait_after_mark(LINE_END_RELEASE);
        u_dram.held_index = -1;
      end
      take_mark_cycle();
    join
    switch_finish($sformatf("line end trial, last pixel %0d cycles after the update", end_after), 0, last);
  endtask

  task automatic run_bist_switch();
    watchdog = 120000;
    u_dram.read_latency_min = 40;
    u_dram.read_latency_max = 60;
    u_dram.ar_ready_percent = 100;
    u_dram.r_valid_percent  = 100;
    u_dram.max_reads        = 16;
    u_dram.held_index       = SWITCH_BURST;
    configure(CTRL_ENABLE | CTRL_UPDATE);
    for (int release_after = SWITCH_FIRST; release_after <= SWITCH_LAST; release_after++)
      switch_trial(release_after, 0);
    for (int release_after = DISABLE_FIRST; release_after <= DISABLE_LAST; release_after += DISABLE_STEP)
      disable_trial(release_after);
    for (int end_after = LINE_END_FIRST; end_after <= LINE_END_LAST; end_after += LINE_END_STEP)
      line_end_trial(end_after, end_after + LINE_END_STEP > LINE_END_LAST);

    // a batch after the drains, and the display over a whole frame
    switch_restart(0);
    start_pixels(PIX_LINES, 100000);
    send_batch(B_WORK_0);
    wait_retired(B_WORK_0, 8000);
    wait_shown(B_WORK_0, 3 * LINES * 509);
    finish_lines(2000);
    u_apb.expect_value(REG_RETIRED, 32'd1);
    u_apb.expect_value(REG_ERROR, 32'h0);
    $display("bist_switch: %0d drains ended", switch_trials);
  endtask

  // CODE CEILINGS
  function automatic logic [11:0] code_max_address(int color);
    return REG_CODE_MAX_W + 12'(4 * color);
  endfunction

  // The bench expects every write to land, so a design that refuses it also shows unlimited codes.
  task automatic write_ceiling(int color, logic [31:0] value);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    int unsigned resets;
    resets = core_resets;
    ceiling_next[color] = value[9:0];
    ceiling_busy[color] = 1;
    u_apb.access(1, code_max_address(color), value, rdata, slverr, aborted);
    ceiling_busy[color] = 0;
    if (slverr) fail($sformatf("write %h to the code ceiling of color %0d ended with pslverr", value, color));
    if (!aborted && resets == core_resets && rst_n === 1'b1)
      ceiling_log.push_back('{cycle, 2'(color), value[9:0]});
  endtask

  task automatic write_ceilings(logic [9:0] w, logic [9:0] r, logic [9:0] g, logic [9:0] b);
    write_ceiling(0, 32'(w));
    write_ceiling(1, 32'(r));
    write_ceiling(2, 32'(g));
    write_ceiling(3, 32'(b));
  endtask

  task automatic expect_ceilings(logic [9:0] w, logic [9:0] r, logic [9:0] g, logic [9:0] b);
    u_apb.expect_value(code_max_address(0), 32'(w));
    u_apb.expect_value(code_max_address(1), 32'(r));
    u_apb.expect_value(code_max_address(2), 32'(g));
    u_apb.expect_value(code_max_address(3), 32'(b));
  endtask

  task automatic clear_ceiling_counts();
    for (int c = 0; c < 4; c++) begin
      ceiling_limited[c] = 0;
      ceiling_equal[c]   = 0;
    end
  endtask

  task automatic wait_code_lines(int count, int limit);
    int          target;
    int unsigned start;
    target = code_lines + count;
    start  = cycle;
    while (code_lines < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d lines of codes not seen within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  // Let the display drain and disable it, so that the next run starts at line 0.
  task automatic ceiling_restart();
    finish_lines(4000);
    u_apb.write(REG_CTRL, 32'h0);
    repeat (300) @(posedge clk);
  endtask

  // CEILING_REGS
  task automatic run_ceiling_regs();
    logic [31:0] value;
    logic [9:0]  distinct [4];

    // reset value, then bits 31:10 read 0
    for (int c = 0; c < 4; c++) u_apb.expect_value(code_max_address(c), 32'(CODE_FULL));
    for (int c = 0; c < 4; c++) begin
      write_ceiling(c, 32'hFFFF_FFFF);
      u_apb.expect_value(code_max_address(c), 32'h0000_03FF);
      write_ceiling(c, 32'hFFFF_FC00);
      u_apb.expect_value(code_max_address(c), 32'h0);
    end

    // each register holds its own value
    distinct = '{10'h155, 10'h2AA, 10'h0F0, 10'h30F};
    for (int c = 0; c < 4; c++) write_ceiling(c, {22'h2A_5A5A ^ 22'(c), distinct[c]});
    expect_ceilings(distinct[0], distinct[1], distinct[2], distinct[3]);

    // the address after CLIPPED is unmapped, and a write there changes nothing
    u_apb.read(12'h038, value, 1);
    if (value !== 32'h0) fail($sformatf("unmapped 038 reads %h", value));
    u_apb.write(12'h038, 32'h0, 1);
    expect_ceilings(distinct[0], distinct[1], distinct[2], distinct[3]);

    // writable while CTRL is not 0, unlike the configuration
    configure(CTRL_ENABLE | CTRL_UPDATE);
    write_ceilings(10'd1020, 10'd1021, 10'd1022, 10'd1);
    expect_ceilings(10'd1020, 10'd1021, 10'd1022, 10'd1);
    u_apb.write(REG_NUM_LINES, 32'd9, 1);
    u_apb.expect_value(REG_NUM_LINES, LINES);
    write_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL);
    u_apb.write(REG_CTRL, 32'h0);
    repeat (300) @(posedge clk);
  endtask

  // CEILING_VALUES
  // Ceilings below most codes (W), equal to a code in use (R), above every code (G) and 0 (B).
  task automatic run_ceiling_values();
    logic [9:0] r;
    logic [9:0] g;
    int         shown_codes;

    r = model_code(0, 1, 0, 100);
    g = 0;
    for (int line = 0; line < 3; line++)
      for (int col = 0; col < NUM_COLS; col++)
        if (model_code(line, 2, 0, col) > g) g = model_code(line, 2, 0, col);
    g++;
    if (g == 10'd0) fail("color G reaches 1023 on lines 0 to 2, so no ceiling lies above every code");
    write_ceilings(10'd400, r, g, 10'd0);
    expect_ceilings(10'd400, r, g, 10'd0);
    configure(CTRL_ENABLE);
    clear_ceiling_counts();
    shown_codes = codes_seen;
    start_pixels(PIX_LINES, 3);
    wait_pixels_done(4000);
    shown_codes = codes_seen - shown_codes;
    $display("ceilings W 400 R %0d G %0d B 0 on lines 0 to 2: lowered %0d, %0d, %0d, %0d codes, equal %0d, %0d, %0d, %0d",
             r, g, ceiling_limited[0], ceiling_limited[1], ceiling_limited[2], ceiling_limited[3],
             ceiling_equal[0], ceiling_equal[1], ceiling_equal[2], ceiling_equal[3]);
    if (ceiling_limited[0] * 2 <= shown_codes) fail("the ceiling of W lowered no more than half the codes");
    if (ceiling_equal[1] == 0 || ceiling_limited[1] == 0) fail("the ceiling of R neither met a code nor lowered one");
    if (ceiling_limited[2] != 0 || ceiling_equal[2] != 0) fail("the ceiling of G is not above every code");
    if (ceiling_limited[3] != shown_codes) fail("a code of B was 0 before its ceiling");

    // new ceilings while no line passes apply from the next line (line 3 has codes 0 and 1023)
    write_ceilings(CODE_FULL, 10'd0, 10'd512, 10'd1022);
    clear_ceiling_counts();
    pix_lines_left = 2;
    wait_pixels_done(4000);
    $display("ceilings W 1023 R 0 G 512 B 1022 on lines 3 and 0: lowered %0d, %0d, %0d, %0d codes",
             ceiling_limited[0], ceiling_limited[1], ceiling_limited[2], ceiling_limited[3]);
    if (ceiling_limited[0] != 0) fail("a code of W was lowered by the ceiling 1023");
    if (ceiling_limited[2] == 0 || ceiling_limited[3] == 0) fail("the ceilings of G and B lowered no code");
  endtask

  // CEILING_LINE
  // Writes that complete well inside a line apply from the next line, so the bench allows only the
  // old ceilings for the line in which they land and only the new ones for the next.
  task automatic mid_line_writes(logic [9:0] w, logic [9:0] r, logic [9:0] g, logic [9:0] b);
    logic [9:0] old [4];
    logic [9:0] fresh [4];
    int         line;
    fresh = '{w, r, g, b};
    wait_code_lines(1, 4000);
    while (code_col < 150) @(posedge clk);
    line = code_lines;
    for (int c = 0; c < 4; c++) old[c] = line_ceilings[c][0];
    write_ceilings(w, r, g, b);
    if (code_lines != line || code_col > NUM_COLS - 150)
      fail($sformatf("the ceiling writes completed at column %0d, %0d lines later: not well inside the line",
                     code_col, code_lines - line));
    for (int c = 0; c < 4; c++)
      if (line_ceiling_count[c] != 1 || line_ceilings[c][0] != old[c] || old[c] == fresh[c])
        fail($sformatf("color %0d: the line of the write allows %0d ceilings, the first %0d, expected %0d alone and a change",
                       c, line_ceiling_count[c], line_ceilings[c][0], old[c]));
    wait_code_lines(1, 4000);
    for (int c = 0; c < 4; c++)
      if (line_ceiling_count[c] != 1 || line_ceilings[c][0] != fresh[c])
        fail($sformatf("color %0d: the line after the write allows %0d ceilings, the first %0d, expected %0d alone",
                       c, line_ceiling_count[c], line_ceilings[c][0], fresh[c]));
  endtask

  task automatic run_ceiling_line();
    write_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL);
    configure(CTRL_ENABLE);
    start_pixels(PIX_LINES, 1000);
    mid_line_writes(10'd300, 10'd600, 10'd500, 10'd0);
    mid_line_writes(CODE_FULL, 10'd250, 10'd700, CODE_FULL);

    // one write as the line ends, which either line may take, and the line after it must
    wait_code_lines(1, 4000);
    while (code_col < NUM_COLS - 1) @(posedge clk);
    write_ceiling(0, 32'd450);
    wait_code_lines(2, 4000);
    if (line_ceiling_count[0] != 1 || line_ceilings[0][0] != 10'd450)
      fail("the second line after a write at the end of a line does not require its ceiling");

    // pixels with random gaps
    pix_valid_percent = 70;
    pix_mode = PIX_BURSTY;
    mid_line_writes(10'd800, CODE_FULL, 10'd200, 10'd512);
    finish_lines(4000);
    pix_valid_percent = 60;
  endtask

  // CEILING_RESETS
  // Only rst_n returns the ceilings to 1023.
  task automatic run_ceiling_resets();
    configure(CTRL_ENABLE);
    write_ceilings(10'd350, 10'd600, 10'd900, 10'd5);
    start_pixels(PIX_LINES, 1000);
    wait_code_lines(2, 4000);

    // APB reset between accesses
    @(posedge apb_pclk);
    #3.0 apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #2.0 apb_presetn = 1'b1;
    expect_ceilings(10'd350, 10'd600, 10'd900, 10'd5);
    wait_code_lines(2, 4000);

    // TAP reset
    #13.0 tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    #7.0 tap_trst_n = 1'b1;
    expect_ceilings(10'd350, 10'd600, 10'd900, 10'd5);
    wait_code_lines(2, 4000);

    // core reset with the display stopped
    stop_pixels();
    wait_pixels_done(100);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    while (int'(u_apb.edges - u_apb.core_release) < u_apb.READY_EDGE - 2) @(negedge apb_pclk);
    expect_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL);
    u_apb.expect_value(REG_CTRL, 32'h0);
    clear_ceiling_counts();
    configure(CTRL_ENABLE);
    start_pixels(PIX_LINES, 2);
    wait_pixels_done(4000);
    for (int c = 0; c < 4; c++)
      if (ceiling_limited[c] != 0) fail($sformatf("%0d codes of color %0d lowered after a core reset", ceiling_limited[c], c));
  endtask

  // CLIP FLAG
  int clip_max [LINES][4];   // largest code of each line and color before any batch

  task automatic expect_clipped(bit value, string what);
    logic [31:0] data;
    u_apb.read(REG_CLIPPED, data);
    if (data !== 32'(value)) fail($sformatf("CLIPPED reads %h %s, expected %0d", data, what, value));
  endtask

  task automatic clear_clipped();
    u_apb.write(REG_CLIPPED, 32'h1);
    expect_clipped(0, "after a write of 1");
  endtask

  function automatic bit clip_due(int line, logic [9:0] ceilings [4]);
    for (int c = 0; c < 4; c++)
      if (clip_max[line][c] >= int'(ceilings[c])) return 1;
    return 0;
  endfunction

  // One line under new ceilings, with the flag cleared before it. The flag must show whether a
  // code of the line reached its ceiling.
  task automatic clip_line(logic [9:0] ceilings [4], string what);
    int line;
    bit due;
    line = pix_line;
    due  = clip_due(line, ceilings);
    write_ceilings(ceilings[0], ceilings[1], ceilings[2], ceilings[3]);
    clear_clipped();
    pix_lines_left = 1;
    wait_pixels_done(4000);
    expect_clipped(due, $sformatf("after line %0d with %s (ceilings %0d %0d %0d %0d)", line, what,
                                  ceilings[0], ceilings[1], ceilings[2], ceilings[3]));
  endtask

  // The next line with fixed ceilings. Lines 0 and 2 reach no code of 1023, line 1 reaches one R
  // code of 1023 and line 3 codes of 1023 in every color.
  task automatic clip_next_line();
    logic [9:0] ceilings [4];
    if (pix_line == 3) begin
      ceilings = '{10'd1022, 10'd1022, 10'd1022, 10'd1022};
      for (int c = 0; c < 4; c++)
        if (clip_max[3][c] != 1023) fail($sformatf("color %0d of line 3 has no code of 1023", c));
      clip_line(ceilings, "all four colors above their ceilings");
    end else begin
      ceilings = '{CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL};
      if (clip_due(pix_line, ceilings) != (pix_line == 1))
        fail($sformatf("line %0d does not hold the codes of 1023 that the bench expects", pix_line));
      clip_line(ceilings, "every ceiling at its reset value");
    end
  endtask

  // Edge j of clk, as cycle numbers it, rises at (j + 0.5) periods.
  function automatic int edge_after(realtime t);
    return $rtoi($floor(t / period_ns - 0.5)) + 1;
  endfunction

  function automatic real edge_gap(realtime t);
    real phase;
    phase = t / period_ns - 0.5;
    phase -= $floor(phase);
    return period_ns * (phase < 0.5 ? phase : 1.0 - phase);
  endfunction

  // A clear served at the edge of the last word that reaches a ceiling must leave the flag set,
  // and one served an edge later must clear it (late = 1). A write is served at the fourth or the
  // fifth clk edge after its setup phase, by the phase of the clocks. So CODE_MAX_W is written
  // first with its fourth edge at F-3 of a line, and the line shows the new ceiling only if that
  // write was served at the fourth edge. The clear is set up eight APB cycles later, at nearly the
  // same phase (22 clk cycles and 16 ps), and is taken to be served at the same edge after its
  // setup. Every B code is at its ceiling of 0, and the line stops after about 20 pixels.
  task automatic clip_same_edge(bit late);
    realtime setup_write;   // APB edge that ends the setup phase of the CODE_MAX_W write
    int      first;         // edge that takes the first pixel of the line
    int      served;        // edge that serves the clear
    int      last;          // edge that takes the last pixel before the stop
    int      taken;
    int      line;
    bit      fourth;
    logic [9:0] model;

    line  = pix_line;
    model = model_code(line, 0, 0, 0);
    if (model == 10'd0) fail($sformatf("the first W code of line %0d is 0, so no W ceiling can show", line));
    write_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, 10'd0);
    clear_clipped();
    wait_pix_ready(4000);
    @(posedge clk);
    if ($realtime - (cycle + 0.5) * period_ns > 0.01 || (cycle + 0.5) * period_ns - $realtime > 0.01)
      fail($sformatf("clk edge %0d at %0.3f ns, not where the bench counts it", cycle, $realtime));

    // an APB edge well away from every clk edge
    do begin
      @(posedge apb_pclk);
      setup_write = $realtime + 80.0;
    end while (edge_gap(setup_write) < 0.5 || edge_gap(setup_write + 160.0) < 0.5);
    first = edge_after(setup_write) - 5;
    taken = pix_accepted;
    fork
      begin
        if (cycle >= first - 1) fail($sformatf("edge %0d for the first pixel has passed", first));
        while (cycle < first - 1) @(negedge clk);
        pix_idle       = 0;
        pix_lines_left = 1;
        pix_mode       = PIX_LINES;
        while (cycle < first + 11) @(negedge clk);
        fourth = code_valid === 1'b1 && code_data[9:0] === 10'd0;
        if (code_valid !== 1'b1 || (!fourth && code_data[9:0] !== model))
          fail($sformatf("first word of line %0d: code_valid %b, W code %0d, expected 0 or %0d", line, code_valid,
                         code_data[9:0], model));
        served = edge_after(setup_write + 160.0) + (fourth ? 3 : 4);
        last   = served - 10 - int'(late);
        while (cycle < last) @(negedge clk);
        pix_mode = PIX_OFF;
      end
      begin
        while ($realtime < setup_write - 30.0) @(negedge apb_pclk);
        write_ceiling(0, 32'd0);
        if ($realtime < setup_write + 130.0 || $realtime >= setup_write + 150.0)
          fail("the clear of CLIPPED could not be set up eight APB cycles after the CODE_MAX_W write");
        u_apb.write(REG_CLIPPED, 32'h1);
      end
    join
    while (pixel_queue.size() > 0) @(posedge clk);
    if (pix_accepted - taken != last - first + 1)
      fail($sformatf("%0d pixels taken from edge %0d to %0d, expected one each edge", pix_accepted - taken, first, last));
    $display("clip flag: the CODE_MAX_W write was served at the %s edge, the clear at edge %0d, the last word at %0d",
             fourth ? "fourth" : "fifth", served, last + 10);
    expect_clipped(!late, late ? "after a clear served one edge after the last word at a ceiling"
                                : "after a clear served with the last word at a ceiling");

    // the rest of the line
    pix_mode = PIX_LINES;
    wait_pixels_done(4000);
  endtask

  // CEILING_CLIP
  task automatic run_ceiling_clip();
    logic [9:0]  ceilings [4];
    logic [14:0] status;
    int          polls;

    for (int line = 0; line < LINES; line++)
      for (int c = 0; c < 4; c++) begin
        clip_max[line][c] = 0;
        for (int col = 0; col < NUM_COLS; col++)
          if (int'(model_code(line, c, 0, col)) > clip_max[line][c]) clip_max[line][c] = int'(model_code(line, c, 0, col));
      end
    for (int c = 0; c < 4; c++)
      if (clip_max[0][c] == 0 || clip_max[0][c] == 1023 || clip_max[2][c] == 0 || clip_max[2][c] == 1023)
        fail($sformatf("color %0d of line 0 or 2 reaches 0 or 1023 at most", c));

    // accesses end without pslverr, bits 31:1 read 0, writable while CTRL is not 0
    u_apb.write(REG_CLIPPED, 32'hFFFF_FFFF);
    expect_clipped(0, "after a write of all ones");
    configure(CTRL_ENABLE);
    start_pixels(PIX_LINES, 0);

    // each color alone on lines 0 and 2, with its ceiling one below, at and one above its largest
    // code, and the others at 1023
    for (int c = 0; c < 4; c++)
      for (int step = -1; step <= 1; step++) begin
        while (pix_line == 1 || pix_line == 3) clip_next_line();
        ceilings = '{CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL};
        ceilings[c] = 10'(clip_max[pix_line][c] - step);
        clip_line(ceilings, $sformatf("the largest code of color %0d %s its ceiling", c,
                                      step < 0 ? "one below" : step == 0 ? "at" : "one above"));
      end

    // sticky across lines: set by line 3, kept through a line that reaches no ceiling
    while (pix_line != 3) clip_next_line();
    clip_next_line();
    write_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL);
    pix_lines_left = 1;
    wait_pixels_done(4000);
    expect_clipped(1, "after line 0, which reaches no ceiling, following line 3");

    // a write of 0 and one of all bits but bit 0 leave it, a write of 1 clears it
    u_apb.write(REG_CLIPPED, 32'h0);
    expect_clipped(1, "after a write of 0");
    u_apb.write(REG_CLIPPED, 32'hFFFF_FFFE);
    expect_clipped(1, "after a write of FFFFFFFE");
    clear_clipped();

    // the lanes hold the last word of a line, here at the B ceiling of 0, and set nothing
    ceilings = '{CODE_FULL, CODE_FULL, CODE_FULL, 10'd0};
    clip_line(ceilings, "B at 0");
    clear_clipped();
    repeat (200) @(posedge clk);
    expect_clipped(0, "with the display idle after a line at the B ceiling");
    u_apb.write(REG_CTRL, 32'h0);
    write_ceiling(0, 32'd0);
    repeat (200) @(posedge clk);
    expect_clipped(0, "with the display off after a line at the B ceiling");

    // a line cut by a BIST drain, which the March follows, sets nothing once cleared
    write_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, 10'd0);
    u_apb.write(REG_CTRL, CTRL_ENABLE);
    start_pixels(PIX_LINES, 100000);
    wait_lines(1, 2000);
    bist_control(1);
    stop_pixels();
    wait_pixels_done(100);
    expect_clipped(1, "after the words before the drain");
    u_apb.write(REG_CLIPPED, 32'h1);
    polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (!status[0] && polls < 50);
    if (!status[0]) fail("MBIST_STATUS never showed BUSY");
    expect_clipped(0, "during the drain and the March");
    repeat (1500) @(posedge clk);
    bist_control(0);
    wait_bist_idle(100, status);
    expect_clipped(0, "after a drain and a March stopped early");

    // a clear served with the last word at a ceiling, then one served an edge later
    start_pixels(PIX_LINES, 0);
    clip_same_edge(0);
    clip_same_edge(1);

    // apb_presetn and tap_trst_n leave the flag set, rst_n clears it
    ceilings = '{CODE_FULL, CODE_FULL, CODE_FULL, 10'd0};
    clip_line(ceilings, "B at 0");
    @(posedge apb_pclk);
    #3.0 apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #2.0 apb_presetn = 1'b1;
    expect_clipped(1, "after an APB reset");
    #13.0 tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    #7.0 tap_trst_n = 1'b1;
    expect_clipped(1, "after a TAP reset");
    stop_pixels();
    wait_pixels_done(100);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    while (int'(u_apb.edges - u_apb.core_release) < u_apb.READY_EDGE - 2) @(negedge apb_pclk);
    expect_clipped(0, "after a core reset");
  endtask

  task automatic run_ceiling();
    run_ceiling_regs();
    run_ceiling_values();
    ceiling_restart();
    run_ceiling_line();
    ceiling_restart();
    run_ceiling_resets();
    ceiling_restart();
    run_ceiling_clip();
  endtask

  //--------------------------------------------------------------------------
  // MAIN
  //--------------------------------------------------------------------------

  initial begin
    int seed;
    $readmemh("tb/vectors/dram.hex", dram_image);
    $readmemh("tb/vectors/pixels.hex", pixels);
    $readmemh("tb/vectors/codes.hex", codes);
    $readmemh("tb/vectors/batches.hex", batch_info);
    $readmemh("tb/vectors/samples.hex", samples);
    $readmemh("tb/vectors/results.hex", results);
    $readmemh("tb/vectors/counts.hex", vector_counts);
    for (int i = 0; i < WINDOW_BEATS; i++) begin
      if ($isunknown(dram_image[i])) dram_image[i] = '0;
      u_dram.mem[i]     = dram_image[i];
      expected_image[i] = dram_image[i];
    end
    foreach (batch_state[b]) begin
      batch_state[b]        = IDLE;
      batch_version[b]      = 0;
      batch_offer_cycle[b]  = 0;
      batch_offer_dram[b]   = 0;
      batch_first_cycle[b]  = 0;
      batch_last_cycle[b]   = 0;
      batch_write_cycle[b]  = 0;
      batch_retire_cycle[b] = 0;
    end
    for (int l = 0; l < LINES; l++) begin
      for (int c = 0; c < 4; c++) begin
        for (int v = 0; v < MAX_VERSIONS; v++) version_set[l][c][v] = l * 4 + c;
        versions[l][c]   = 1;
        sampled[l][c]    = 0;
        writing[l][c]    = 0;
        retired[l][c]    = 0;
        line_floor[l][c] = 0;
        shown[l][c]      = -1;
      end
    end
    for (int c = 0; c < 4; c++) begin
      candidates[c]         = '0;
      color_failed[c]       = 0;
      ceiling_busy[c]       = 0;
      ceiling_next[c]       = CODE_FULL;
      line_ceiling_count[c] = 0;
      ceiling_limited[c]    = 0;
      ceiling_equal[c]      = 0;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    random_state              = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
    u_dram.random_state       = 32'h1234_5678 ^ 32'(seed * 32'h85EB_CA6B);
    if (vector_counts[0] === 32'hx || vector_counts[0] == 0 || vector_counts[2] != LINES)
      fail("the vectors in tb/vectors are missing or were made for another number of lines");

    power_on_reset();
    case (test)
      "workload":   run_workload();
      "idle":       run_idle();
      "regs":       run_regs();
      "ranges":     run_ranges();
      "sense":      run_sense();
      "axi":        run_axi();
      "hazards":    run_hazards();
      "bist":       run_bist();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_tap":  run_reset_tap();
      "update_clear": run_update_clear();
      "update_start": run_update_start();
      "bist_hold":    run_bist_hold();
      "copy_disable": run_copy_disable();
      "bist_switch":  run_bist_switch();
      "ceiling":        run_ceiling();
      "ceiling_regs":   run_ceiling_regs();
      "ceiling_values": run_ceiling_values();
      "ceiling_line":   run_ceiling_line();
      "ceiling_resets": run_ceiling_resets();
      "ceiling_clip":   run_ceiling_clip();
      default:      fail($sformatf("unknown run %s", test));
    endcase

    repeat (LATENCY_LIMIT + 4) @(posedge clk);
    if (pixel_queue.size() > 0) fail($sformatf("%0d accepted pixels gave no code", pixel_queue.size()));
    check_final_dram();
    $display("DRAM: at most %0d reads outstanding, %0d read beats, %0d beats written", u_dram.peak_reads,
             u_dram.read_beats[0] + u_dram.read_beats[1] + u_dram.read_beats[2], u_dram.beats_written);
    if (codes_seen > 0) $display("FIGURE pixel_latency %0d", latency_max);
    finish_run();
  end

endmodule
