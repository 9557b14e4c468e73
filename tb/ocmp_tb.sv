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
  logic [7:0]  candidates [4];
  bit          color_failed [4];
  int          latency_max   = 0;
  int          latency_fails = 0;
  int          codes_seen    = 0;
  int          codes_at_zero = 0;
  int          codes_at_full = 0;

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
  logic [39:0] stray_word         = '0;   // first, skip, line, color, data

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

  task automatic check_code();
    pixel_t entry;
    int     latency;
    int     line;
    logic [9:0] got;
    logic [9:0] want;
    logic [7:0] left;
    string  text;

    if (pixel_queue.size() == 0) begin
      fail("code_valid without an accepted pixel");
      return;
    end
    entry = pixel_queue.pop_front();
    line  = int'(entry.line);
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

    for (int c = 0; c < 4; c++) begin
      got = code_data[10 * c +: 10];
      if (got == 10'd0) codes_at_zero++;
      if (got == 10'd1023) codes_at_full++;
      if (entry.col == 0) begin
        candidates[c]   = entry.masks[8 * c +: 8];
        color_failed[c] = 0;
      end
      if (!color_failed[c]) begin
        left = '0;
        for (int v = 0; v < MAX_VERSIONS; v++)
          if (candidates[c][v] && codes[version_set[line][c][v] * NUM_COLS + int'(entry.col)] === got) left[v] = 1'b1;
        if (left == '0) begin
          text = "";
          for (int v = 0; v < MAX_VERSIONS; v++)
            if (candidates[c][v])
              text = {text, $sformatf(" version %0d gives %0d", v, codes[version_set[line][c][v] * NUM_COLS + int'(entry.col)])};
          fail($sformatf("line %0d color %0d column %0d: code %0d, drive %0d,%s (each color of a line is wholly old or wholly new)",
                         line, c, entry.col, got, entry.data[12 * c +: 12], text));
          color_failed[c] = 1;
        end
        candidates[c] = left;
      end
      if (entry.col == NUM_COLS - 1 && !color_failed[c])
        for (int v = 0; v < MAX_VERSIONS; v++)
          if (candidates[c][v]) shown[line][c] = v;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen && code_valid === 1'b1) check_code();
  end

  // Pixels taken before a core reset never give codes.
  always @(negedge rst_n) pixel_queue.delete();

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
  bit          drain_watch      = 0;    // pix_ready stays low
  bit          sense_closed     = 0;    // sns_ready stays low

  always @(posedge clk) begin
    if (pix_valid && pix_ready === 1'b1 && pix_col == NUM_COLS - 1 && copy_batch_watch >= 0
        && batch_state[copy_batch_watch] == WRITING && (pix_line + 2) % LINES == batch_line(copy_batch_watch))
      copy_seen = 1;
    if (fresh_watch && axi_arvalid && axi_arready) begin
      if (axi_arid != 4'd0 || axi_araddr < TILE_BASE || axi_araddr >= TILE_BASE + 32'h1000)
        fail($sformatf("read ID %0d at %h after the BIST drain, expected a fresh prefetch of line 0", axi_arid, axi_araddr));
      fresh_watch = 0;
      drain_watch = 0;
    end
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

    // unmapped addresses read 0 with pslverr
    unmapped = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'hFFC};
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
      candidates[c]   = '0;
      color_failed[c] = 0;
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
