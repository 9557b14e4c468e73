// Unit testbench of rls_gain and upd_lane against vectors of the reference model.
module tb_upd;
  timeunit 1ns;
  timeprecision 1ps;

  import upd_pkg::*;

  localparam int GAIN_CASES_MAX = 256;
  localparam int BATCHES_MAX = 8;
  localparam int BATCH_WORDS = 4 + 240 + 120 + 480 + 240 + 120;
  localparam int GAIN_TIMEOUT = 2000;
  localparam int LANE_TIMEOUT = 20000;
  localparam int TAIL_LIMIT = 60;
  localparam int STATE_WRITE_LATENCY = 13;   // from the cycle accepting column 1
  localparam int TILE_WRITE_LATENCY = 19;    // from the cycle accepting column 3
  localparam int DONE_LATENCY = 21;          // from the cycle accepting column 479

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.6365 clk = ~clk;

  int errors = 0;
  int refuse_percent = 25;
  int gap_percent = 20;

  // RLS_GAIN
  logic                   gain_start = 1'b0;
  logic [9:0]             gain_v1 = '0;
  logic [9:0]             gain_v2 = '0;
  logic [95:0]            gain_p = '0;
  logic                   gain_done;
  logic [GAIN_K_BITS-1:0] gain_k;
  logic [95:0]            gain_p_new;

  rls_gain u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .gain_start (gain_start),
    .gain_v1    (gain_v1),
    .gain_v2    (gain_v2),
    .gain_p     (gain_p),
    .gain_done  (gain_done),
    .gain_k     (gain_k),
    .gain_p_new (gain_p_new)
  );

  // UPD_LANE
  logic                   bat_start = 1'b0;
  logic [9:0]             bat_v1 = '0;
  logic [9:0]             bat_v2 = '0;
  logic [GAIN_K_BITS-1:0] lane_k = '0;
  logic                   bat_done;
  logic                   bat_skipped;
  logic                   upd_busy;
  logic                   smp_valid = 1'b0;
  logic                   smp_ready;
  logic [11:0]            smp_i1 = '0;
  logic [11:0]            smp_i2 = '0;
  logic                   smp_skip = 1'b0;
  logic [8:0]             smp_col = '0;
  logic                   st_req;
  logic                   st_we;
  logic [7:0]             st_addr;
  logic [63:0]            st_wdata;
  logic                   st_gnt;
  logic                   st_rvalid;
  logic [63:0]            st_rdata;
  logic                   tu_req;
  logic                   tu_we;
  logic                   tu_par;
  logic [5:0]             tu_word;
  logic [63:0]            tu_wdata;
  logic                   tu_gnt;
  logic                   tu_rvalid;
  logic [63:0]            tu_rdata;

  upd_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .bat_start   (bat_start),
    .bat_color   (2'd1),
    .bat_v1      (bat_v1),
    .bat_v2      (bat_v2),
    .gain_k      (lane_k),
    .bat_done    (bat_done),
    .bat_skipped (bat_skipped),
    .upd_busy    (upd_busy),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i1      (smp_i1),
    .smp_i2      (smp_i2),
    .smp_skip    (smp_skip),
    .smp_col     (smp_col),
    .st_req      (st_req),
    .st_we       (st_we),
    .st_addr     (st_addr),
    .st_wdata    (st_wdata),
    .st_gnt      (st_gnt),
    .st_rvalid   (st_rvalid),
    .st_rdata    (st_rdata),
    .tu_req      (tu_req),
    .tu_we       (tu_we),
    .tu_par      (tu_par),
    .tu_word     (tu_word),
    .tu_wdata    (tu_wdata),
    .tu_gnt      (tu_gnt),
    .tu_rvalid   (tu_rvalid),
    .tu_rdata    (tu_rdata)
  );

  // SRAM PORT MODELS
  // A grant comes in the cycle of the request, refused at random. Read data
  // is valid two cycles after the granted cycle.
  logic [63:0] state_mem [256];
  logic [63:0] tile_mem [128];
  logic        st_allow = 1'b1;
  logic        tu_allow = 1'b1;
  logic [1:0]  st_read_valid = '0;
  logic [1:0]  tu_read_valid = '0;
  logic [63:0] st_read_data [2];
  logic [63:0] tu_read_data [2];
  logic        st_held = 1'b0;
  logic        tu_held = 1'b0;
  logic [72:0] st_last;
  logic [71:0] tu_last;

  assign st_gnt = st_req && st_allow;
  assign tu_gnt = tu_req && tu_allow;
  assign st_rvalid = st_read_valid[1];
  assign st_rdata = st_read_data[1];
  assign tu_rvalid = tu_read_valid[1];
  assign tu_rdata = tu_read_data[1];

  always @(posedge clk) begin
    st_allow <= ($urandom_range(99) >= refuse_percent);
    tu_allow <= ($urandom_range(99) >= refuse_percent);

    st_read_valid <= {st_read_valid[0], st_gnt && !st_we};
    st_read_data[1] <= st_read_data[0];
    tu_read_valid <= {tu_read_valid[0], tu_gnt && !tu_we};
    tu_read_data[1] <= tu_read_data[0];
    if (st_gnt && !st_we)
      st_read_data[0] <= state_mem[st_addr];
    if (tu_gnt && !tu_we)
      tu_read_data[0] <= tile_mem[{tu_word, tu_par}];
    if (st_gnt && st_we)
      state_mem[st_addr] <= st_wdata;
    if (tu_gnt && tu_we)
      tile_mem[{tu_word, tu_par}] <= tu_wdata;

    // A refused request is held unchanged.
    if (st_held && (!st_req || st_last != {st_we, st_addr, st_we ? st_wdata : 64'd0})) begin
      $error("tb: state request changed before its grant");
      errors++;
    end
    if (tu_held && (!tu_req || tu_last != {tu_we, tu_par, tu_word, tu_we ? tu_wdata : 64'd0})) begin
      $error("tb: tile request changed before its grant");
      errors++;
    end
    st_held <= st_req && !st_gnt;
    tu_held <= tu_req && !tu_gnt;
    st_last <= {st_we, st_addr, st_we ? st_wdata : 64'd0};
    tu_last <= {tu_we, tu_par, tu_word, tu_we ? tu_wdata : 64'd0};
    if (st_req && st_addr >= 240) begin
      $error("tb: state address %0d out of the batch", st_addr);
      errors++;
    end
    if (tu_req && {tu_word, tu_par} >= 120) begin
      $error("tb: tile %0d out of the line", {tu_word, tu_par});
      errors++;
    end
  end

  // LATENCIES
  // First write requests and bat_done, in cycles after the cycle that accepts
  // the column. Only a batch whose every request is granted is checked.
  int accept_1 = -1;
  int accept_3 = -1;
  int accept_last = -1;
  int state_write = -1;
  int tile_write = -1;

  always @(posedge clk) begin
    if (bat_start) begin
      accept_1 <= -1;
      accept_3 <= -1;
      state_write <= -1;
      tile_write <= -1;
    end
    if (smp_valid && smp_ready && smp_col == 9'd1)
      accept_1 <= cycle;
    if (smp_valid && smp_ready && smp_col == 9'd3)
      accept_3 <= cycle;
    if (smp_valid && smp_ready && smp_col == 9'd479)
      accept_last <= cycle;
    if (st_req && st_we && state_write < 0)
      state_write <= cycle;
    if (tu_req && tu_we && tile_write < 0)
      tile_write <= cycle;
  end

  // VECTORS
  string       directory;
  logic [95:0] gain_data [1 + 5 * GAIN_CASES_MAX];
  logic [63:0] lane_data [1 + BATCHES_MAX * BATCH_WORDS];

  function automatic string hex96(logic [95:0] value);
    return $sformatf("%024h", value);
  endfunction

  // GAIN TEST
  // Stimulus changes on the falling edge, so every input is stable around the rising one.
  task automatic run_gain();
    int cases;
    int latency;
    int worst = 0;
    int failed = 0;
    cases = int'(gain_data[0]);
    for (int n = 0; n < cases; n++) begin
      logic [95:0] expect_k;
      logic [95:0] expect_p;
      @(negedge clk);
      gain_v1 = gain_data[1 + 5 * n][9:0];
      gain_v2 = gain_data[2 + 5 * n][9:0];
      gain_p = gain_data[3 + 5 * n];
      expect_k = gain_data[4 + 5 * n];
      expect_p = gain_data[5 + 5 * n];
      gain_start = 1'b1;
      @(negedge clk);
      gain_start = 1'b0;
      gain_p = '1;
      latency = 1;
      while (!gain_done && latency < GAIN_TIMEOUT) begin
        @(negedge clk);
        latency++;
      end
      if (!gain_done) begin
        $error("tb: gain case %0d timed out", n);
        failed++;
      end else if (gain_k != expect_k[GAIN_K_BITS-1:0] || gain_p_new != expect_p) begin
        if (failed < 5)
          $error("tb: gain case %0d: k %h p %s, expected k %h p %s", n, gain_k, hex96(gain_p_new),
                 expect_k[GAIN_K_BITS-1:0], hex96(expect_p));
        failed++;
      end
      if (latency > worst)
        worst = latency;
    end
    errors += failed;
    $display("tb: gain %0d cases, %0d wrong, latency %0d cycles", cases, failed, worst);
  endtask

  // LANE TEST
  int accepted_cycle;
  int first_cycle;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic drive_samples(int base, int gaps);
    for (int column = 0; column < 480; column++) begin
      logic [63:0] word;
      word = lane_data[base + column];
      while ($urandom_range(99) < gaps)
        @(negedge clk);
      smp_valid = 1'b1;
      smp_i1 = word[11:0];
      smp_i2 = word[23:12];
      smp_skip = word[24];
      smp_col = 9'(column);
      while (!smp_ready)
        @(negedge clk);
      @(negedge clk);
      if (column == 0)
        first_cycle = cycle;
      accepted_cycle = cycle;
      smp_valid = 1'b0;
      smp_i1 = 'x;
      smp_i2 = 'x;
      smp_skip = 'x;
    end
  endtask

  task automatic run_batch(int index, int refusals, int gaps);
    int base;
    int failed = 0;
    int wait_cycles;
    logic skipped_expected;
    base = 1 + index * BATCH_WORDS;
    refuse_percent = refusals;
    for (int w = 0; w < 240; w++)
      state_mem[w] = lane_data[base + 4 + w];
    for (int t = 0; t < 120; t++)
      tile_mem[t] = lane_data[base + 244 + t];
    skipped_expected = lane_data[base + 3][0];

    @(negedge clk);
    bat_v1 = lane_data[base][9:0];
    bat_v2 = lane_data[base + 1][9:0];
    lane_k = lane_data[base + 2][GAIN_K_BITS-1:0];
    bat_start = 1'b1;
    @(negedge clk);
    bat_start = 1'b0;
    bat_v1 = 'x;
    bat_v2 = 'x;
    lane_k = 'x;

    drive_samples(base + 364, gaps);
    wait_cycles = 0;
    while (!bat_done && wait_cycles < LANE_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!bat_done) begin
      $error("tb: batch %0d never finished", index);
      failed++;
    end
    if (bat_skipped != skipped_expected) begin
      $error("tb: batch %0d bat_skipped %0d, expected %0d", index, bat_skipped, skipped_expected);
      failed++;
    end
    for (int w = 0; w < 240; w++) begin
      if (state_mem[w] !== lane_data[base + 844 + w]) begin
        if (failed < 5)
          $error("tb: batch %0d state word %0d is %h, expected %h", index, w, state_mem[w], lane_data[base + 844 + w]);
        failed++;
      end
    end
    for (int t = 0; t < 120; t++) begin
      if (tile_mem[t] !== lane_data[base + 1084 + t]) begin
        if (failed < 10)
          $error("tb: batch %0d tile %0d is %h, expected %h", index, t, tile_mem[t], lane_data[base + 1084 + t]);
        failed++;
      end
    end
    errors += failed;
    $display("tb: batch %0d, %0d%% refused: %0d wrong words, samples in %0d cycles, done %0d cycles after the last",
             index, refusals, failed, accepted_cycle - first_cycle + 1, cycle - accepted_cycle);
    if (refusals == 0 && gaps == 0) begin
      if (accepted_cycle - first_cycle + 1 > 480 + 8) begin
        $error("tb: 480 samples took %0d cycles with every grant given", accepted_cycle - first_cycle + 1);
        errors++;
      end
      if (cycle - accepted_cycle > TAIL_LIMIT) begin
        $error("tb: bat_done %0d cycles after the last sample", cycle - accepted_cycle);
        errors++;
      end
      $display("tb: batch %0d latencies: state write %0d, tile write %0d, done %0d cycles",
               index, state_write - accept_1, tile_write - accept_3, cycle - accept_last);
      if (state_write - accept_1 != STATE_WRITE_LATENCY || tile_write - accept_3 != TILE_WRITE_LATENCY
          || cycle - accept_last != DONE_LATENCY) begin
        $error("tb: latencies differ from %0d, %0d and %0d", STATE_WRITE_LATENCY, TILE_WRITE_LATENCY,
               DONE_LATENCY);
        errors++;
      end
    end
    if (!upd_busy) begin
      $error("tb: upd_busy low in the bat_done cycle");
      errors++;
    end
    @(negedge clk);
    if (upd_busy) begin
      $error("tb: upd_busy still high after bat_done");
      errors++;
    end
  endtask

  initial begin
    string test;
    int batches;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $error("tb: no +vectors=DIR");
      $finish;
    end
    if (!$value$plusargs("test=%s", test))
      test = "all";
    $readmemh({directory, "/gain.hex"}, gain_data);
    $readmemh({directory, "/lane.hex"}, lane_data);
    if (gain_data[0] === 'x || lane_data[0] === 'x) begin
      $error("tb: vectors missing in %s", directory);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if (test == "all" || test == "gain")
      run_gain();
    if (test == "all" || test == "lane") begin
      batches = int'(lane_data[0]);
      for (int b = 0; b < batches; b++) begin
        if (b == batches - 1)
          run_batch(b, 0, 0);
        else
          run_batch(b, 25, 20);
      end
      run_batch(0, 60, 0);
    end

    if (errors == 0)
      $display("tb: PASSED");
    else
      $display("tb: FAILED with %0d errors", errors);
    $finish;
  end

endmodule
