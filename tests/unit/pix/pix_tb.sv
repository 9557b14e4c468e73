// Unit testbench of inv_lane against model vectors and of the pixel path behind a clock gate model.
module pix_tb;

  localparam int DATA_LINES   = 2;     // lines held in the vector files
  localparam int RUN_LINES    = 3;     // lines shown, the third starts frame 2
  localparam int NUM_LINES    = 2;     // cfg_num_lines
  localparam int LANE_LATENCY = 9;
  localparam int PATH_LATENCY = 11;    // accept edge to code register
  localparam int GO_DELAY     = 3;     // line_end to disp_go
  localparam int IDLE_GAP     = 80;    // pause of the source, cycles
  localparam int CUT_COL      = 300;   // last column of line 2 before the drain
  localparam int TIMEOUT      = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;    // falls at 1 ns, so that every asynchronous reset sees an edge

  always #5 clk = ~clk;

  string dir;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $fatal(1, "timeout");
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // LANE AGAINST MODEL VECTORS
  logic        vec_valid = 1'b0;
  logic        vec_sof = 1'b0;
  logic        vec_eol = 1'b0;
  logic [11:0] vec_drive = '0;
  logic [11:0] vec_vth = '0;
  logic [11:0] vec_gain = '0;
  logic        vec_out_valid;
  logic [9:0]  vec_out_code;
  logic        vec_out_sof;
  logic        vec_out_eol;
  int          vec_expect [$];        // code, sof and eol
  int          vec_sent [$];          // cycle of the input
  int          vec_checked = 0;

  inv_lane u_vector_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (vec_valid),
    .in_drive  (vec_drive),
    .in_vth    (vec_vth),
    .in_gain   (vec_gain),
    .in_sof    (vec_sof),
    .in_eol    (vec_eol),
    .out_valid (vec_out_valid),
    .out_code  (vec_out_code),
    .out_sof   (vec_out_sof),
    .out_eol   (vec_out_eol)
  );

  task automatic run_vectors();
    int handle;
    int count;
    int fields;
    int drive;
    int vth;
    int gain;
    int root;
    int code;
    handle = $fopen({dir, "/inv_vectors.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/inv_vectors.txt", dir);
    end
    count = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h\n", drive, vth, gain, root, code);
      if (fields != 5) begin
        break;
      end
      @(negedge clk);
      vec_valid = (count % 11) != 10;
      vec_sof   = (count % 5) == 0;
      vec_eol   = (count % 7) == 0;
      vec_drive = 12'(drive);
      vec_vth   = 12'(vth);
      vec_gain  = 12'(gain);
      if ((count % 11) != 10) begin
        vec_expect.push_back(code + (((count % 5) == 0) ? 1024 : 0) + (((count % 7) == 0) ? 2048 : 0));
        vec_sent.push_back(cycle);
      end
      count++;
    end
    $fclose(handle);
    @(negedge clk);
    vec_valid = 1'b0;
    repeat (LANE_LATENCY + 2) @(posedge clk);
    if (count < 1000) begin
      fail($sformatf("only %0d lane vectors read", count));
    end
    if (vec_expect.size() != 0) begin
      fail($sformatf("%0d lane results missing", vec_expect.size()));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && vec_out_valid) begin
      if (vec_expect.size() == 0) begin
        fail("lane result without input");
      end else begin
        int entry;
        int sent;
        entry = vec_expect.pop_front();
        sent  = vec_sent.pop_front();
        if (int'(vec_out_code) != entry % 1024) begin
          fail($sformatf("lane code %0d, model %0d", vec_out_code, entry % 1024));
        end
        if (vec_out_sof !== entry[10] || vec_out_eol !== entry[11]) begin
          fail("lane sof or eol out of step");
        end
        if (cycle - sent != LANE_LATENCY) begin
          fail($sformatf("lane latency %0d", cycle - sent));
        end
        vec_checked++;
      end
    end
  end

  // PIXEL PATH
  logic [63:0]  tiles   [DATA_LINES * 4 * 120];
  logic [95:0]  decoded [DATA_LINES * 480];
  logic [47:0]  pixels  [DATA_LINES * 480];
  logic [39:0]  codes   [DATA_LINES * 480];

  logic         cfg_enable = 1'b0;
  logic         drain = 1'b0;          // driven by the line start block
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [47:0]  pix_data = '0;
  logic         pix_sof = 1'b0;
  logic         pix_eol = 1'b0;
  logic         lane_ready;
  logic         px_valid;
  logic [47:0]  px_data;
  logic [8:0]   px_col;
  logic         px_sof;
  logic         px_eol;
  logic         line_end;
  logic         wake_pix;
  logic         pix_idle;
  logic         err_sof;
  logic         err_eol;

  logic         disp_go = 1'b0;
  logic [3:0]   rd_req;
  logic [3:0]   rd_par;
  logic [5:0]   rd_word [4];
  logic [63:0]  rd_data [4];
  logic [11:0]  vth  [4];
  logic [11:0]  gain [4];
  logic [3:0]   tile_ready;
  logic [3:0]   lane_valid;
  logic [9:0]   lane_code [4];
  logic [3:0]   lane_sof;
  logic [3:0]   lane_eol;

  // clock gate as the root gates build it: enable registered on the free clock, latched while low
  logic gate_enable;
  logic gate_open;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= wake_pix;
    end
  end

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gclk = clk & gate_open;

  pix_in u_pix_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .cfg_enable    (cfg_enable),
    .cfg_num_lines (12'(NUM_LINES)),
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

  for (genvar c = 0; c < 4; c++) begin : g_color
    tile_dec u_tile_dec (
      .clk     (gclk),
      .rst_n   (rst_n),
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
      .clk       (gclk),
      .rst_n     (rst_n),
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

  // code register of the top, on the pixel clock
  logic        code_valid;
  logic [39:0] code_data;
  logic        code_sof;
  logic        code_eol;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_sof   <= 1'b0;
      code_eol   <= 1'b0;
    end else begin
      code_valid <= lane_valid[0];
      code_sof   <= lane_sof[0];
      code_eol   <= lane_eol[0];
    end
  end

  always_ff @(posedge gclk) begin
    code_data <= {lane_code[3], lane_code[2], lane_code[1], lane_code[0]};
  end

  // TILE MEMORY
  // Every read returns two cycles after its request. Between returns the
  // data bus carries noise, so a capture in the wrong cycle is caught.
  int         shown_line = 0;
  logic [3:0] read_1 = '0;
  logic [6:0] read_tile [4];
  int         next_read [4];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      read_1[c]    <= rd_req[c];
      read_tile[c] <= {rd_word[c], rd_par[c]};
      if (read_1[c]) begin
        rd_data[c] <= tiles[((shown_line % DATA_LINES) * 4 + c) * 120 + int'(read_tile[c])];
      end else begin
        rd_data[c] <= {$urandom, $urandom};
      end
      if (disp_go) begin
        next_read[c] = 0;
      end
      if (rst_n && rd_req[c]) begin
        if (int'({rd_word[c], rd_par[c]}) != next_read[c] || next_read[c] >= 120) begin
          fail($sformatf("color %0d read tile %0d, expected %0d", c, {rd_word[c], rd_par[c]}, next_read[c]));
        end
        next_read[c] = next_read[c] + 1;
      end
    end
  end

  // LINE START AND DRAIN
  // Line 2 is cut after column CUT_COL by a drain. The source offers column 0
  // again as soon as the drain ends, and the line's tiles are restarted by a
  // later disp_go, so the port must stay closed in between.
  int go_count = 0;
  int go_wait = -1;
  int lines_ended = 0;
  int drain_state = 0;     // 0 before the cut, 1 draining, 2 line restarted
  int drain_count = 0;
  bit cut = 1'b0;          // set by the source
  bit final_drain = 1'b0;  // set by the sequence

  always @(posedge clk) begin
    disp_go <= 1'b0;
    if (rst_n && line_end) begin
      line_end_cycle <= cycle;
      lines_ended <= lines_ended + 1;
      if (lines_ended + 1 < RUN_LINES) begin
        go_wait <= GO_DELAY;
      end
    end
    if (cfg_enable && go_count == 0 && go_wait < 0 && !disp_go) begin
      go_wait <= GO_DELAY;
    end
    if (go_wait == 0) begin
      disp_go    <= 1'b1;
      shown_line <= lines_ended;
      go_count   <= go_count + 1;
      go_wait    <= -1;
    end else if (go_wait > 0) begin
      go_wait <= go_wait - 1;
    end
    if (disp_go && !gate_open) begin
      fail("disp_go while the pixel clock is stopped");
    end

    if (drain_state == 0 && cut) begin
      drain       <= 1'b1;
      drain_state <= 1;
      drain_count <= 0;
    end else if (drain_state == 1) begin
      drain_count <= drain_count + 1;
      if (drain_count > 1 && pix_ready) begin
        fail("pix_ready high during a drain");
      end
      if (drain_count > 12 && pix_idle) begin
        drain       <= 1'b0;
        drain_state <= 2;
        go_wait     <= 4 * GO_DELAY;
      end
    end else if (drain_state == 2) begin
      drain <= final_drain;
    end
  end

  // PIXEL SOURCE
  // Line 0 comes with random gaps and a long pause at column 240, lines 1
  // and 2 at full rate after a pause. Line 1 carries a misplaced sof and eol,
  // line 2 is cut by a drain and then ends without eol.
  int  source_line = 0;
  int  source_col = 0;
  int  hold_off = 0;
  bit  cutting = 1'b0;
  int  stalls = 0;
  int  gated_cycles = 0;
  int  gated_mid_line = 0;
  int  turnaround = 0;       // line_end of line 0 to the first accept of line 1
  int  line_end_cycle = 0;
  int  expect_line [$];
  int  expect_col [$];
  int  expect_flags [$];
  int  expect_cycle [$];

  function automatic logic [47:0] pixel_at(input int line, input int column);
    return pixels[(line % DATA_LINES) * 480 + column];
  endfunction

  always @(posedge clk) begin
    // Checked here, ahead of the push below, since the checks block pops the same queue.
    if (rst_n && pix_idle && (px_valid || code_valid || expect_line.size() != 0)) begin
      fail("pix_idle with a pixel in the path");
    end
    if (pix_valid && pix_ready) begin
      if (source_line == 1 && source_col == 0) begin
        turnaround = cycle - line_end_cycle;
      end
      expect_line.push_back(source_line);
      expect_col.push_back(source_col);
      expect_flags.push_back(int'({pix_eol, pix_sof}));
      expect_cycle.push_back(cycle);
      if (source_col == 479) begin
        source_col  = 0;
        source_line = source_line + 1;
        if (source_line == RUN_LINES - 1) begin
          hold_off = IDLE_GAP;
        end
      end else if (source_line == 2 && source_col == CUT_COL && drain_state == 0) begin
        source_col = 0;
        cutting = 1'b1;
        cut <= 1'b1;
      end else begin
        source_col = source_col + 1;
        if (source_line == 0 && source_col == 240) begin
          hold_off = IDLE_GAP;
        end
      end
    end
    if (hold_off > 0) begin
      hold_off = hold_off - 1;
    end
    if (pix_valid && !pix_ready) begin
      if (source_line > 0 && source_col != 0) begin
        stalls <= stalls + 1;
      end
    end else if (source_line < RUN_LINES && hold_off == 0 && cfg_enable && !(cutting && drain_state < 2)
                 && (source_line > 0 || ($urandom % 4) != 0)) begin
      pix_valid <= 1'b1;
      pix_data  <= pixel_at(source_line, source_col);
      pix_sof   <= ((source_line % NUM_LINES) == 0 && source_col == 0) || (source_line == 1 && source_col == 5);
      pix_eol   <= ((source_col == 479) && (source_line != 2)) || (source_line == 1 && source_col == 100);
    end else begin
      pix_valid <= 1'b0;
    end
    if (hold_off > 0 && !gate_open) begin
      if (source_line == 0) begin
        gated_mid_line <= gated_mid_line + 1;
      end else begin
        gated_cycles <= gated_cycles + 1;
      end
    end
  end

  // PATH CHECKS
  int  decode_checked = 0;
  int  codes_checked = 0;
  int  sof_errors = 0;
  int  eol_errors = 0;
  int  shown_col = 0;
  int  shown_px_line = 0;

  always @(posedge clk) begin
    if (rst_n && px_valid) begin
      logic [95:0] want;
      if (int'(px_col) != shown_col) begin
        fail($sformatf("px_col %0d, expected %0d", px_col, shown_col));
      end
      want = decoded[(shown_px_line % DATA_LINES) * 480 + shown_col];
      for (int c = 0; c < 4; c++) begin
        if (vth[c] !== want[24*c +: 12] || gain[c] !== want[24*c + 12 +: 12]) begin
          fail($sformatf("color %0d column %0d decoded %0d/%0d, expected %0d/%0d", c, shown_col,
                         vth[c], gain[c], want[24*c +: 12], want[24*c + 12 +: 12]));
        end
      end
      decode_checked <= decode_checked + 1;
      if (shown_col == 479) begin
        shown_col = 0;
        shown_px_line = shown_px_line + 1;
        if (!line_end) begin
          fail("no line_end on column 479");
        end
      end else begin
        shown_col = shown_col + 1;
      end
    end
    if (drain) begin
      shown_col = 0;
    end
    if (rst_n && line_end && !(px_valid && px_col == 9'd479)) begin
      fail("line_end without column 479");
    end
    if (rst_n && err_sof) begin
      sof_errors <= sof_errors + 1;
    end
    if (rst_n && err_eol) begin
      eol_errors <= eol_errors + 1;
    end
    if (rst_n && code_valid) begin
      if (expect_line.size() == 0) begin
        fail("code without pixel");
      end else begin
        int line;
        int column;
        int flags;
        int latency;
        line    = expect_line.pop_front();
        column  = expect_col.pop_front();
        flags   = expect_flags.pop_front();
        latency = cycle - expect_cycle.pop_front();
        if (code_data !== codes[(line % DATA_LINES) * 480 + column]) begin
          fail($sformatf("line %0d column %0d code %h, model %h", line, column, code_data,
                         codes[(line % DATA_LINES) * 480 + column]));
        end
        if (code_sof !== flags[0] || code_eol !== flags[1]) begin
          fail($sformatf("line %0d column %0d sof/eol out of step", line, column));
        end
        if (latency != PATH_LATENCY) begin
          fail($sformatf("pixel latency %0d", latency));
        end
        codes_checked <= codes_checked + 1;
      end
    end
  end

  // SEQUENCE
  initial begin
    #1 rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "+vectors=DIR not given");
    end
    $readmemh({dir, "/tiles.hex"}, tiles);
    $readmemh({dir, "/decoded.hex"}, decoded);
    $readmemh({dir, "/pixels.hex"}, pixels);
    $readmemh({dir, "/codes.hex"}, codes);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    run_vectors();

    @(negedge clk);
    cfg_enable = 1'b1;

    wait (lines_ended == RUN_LINES);
    repeat (PATH_LATENCY + 4) @(posedge clk);
    if (pix_ready) begin
      fail("pix_ready high after the last line");
    end

    @(negedge clk);
    final_drain = 1'b1;
    repeat (3) @(posedge clk);
    if (pix_ready || !pix_idle) begin
      fail("drain: port open or path not idle");
    end
    @(negedge clk);
    final_drain = 1'b0;

    if (expect_line.size() != 0) begin
      fail($sformatf("%0d codes missing", expect_line.size()));
    end
    if (codes_checked != RUN_LINES * 480 + CUT_COL + 1 || decode_checked != RUN_LINES * 480 + CUT_COL + 1) begin
      fail($sformatf("checked %0d codes and %0d decodes", codes_checked, decode_checked));
    end
    if (stalls != 0) begin
      fail($sformatf("%0d stall cycles inside full-rate lines", stalls));
    end
    if (sof_errors != 1 || eol_errors != 2) begin
      fail($sformatf("err_sof %0d and err_eol %0d pulses, expected 1 and 2", sof_errors, eol_errors));
    end
    if (gated_cycles == 0 || gated_mid_line == 0) begin
      fail("pixel clock never stopped in a pause");
    end

    $display("lane vectors %0d, path codes %0d, decodes %0d, gated cycles %0d in line and %0d between lines",
             vec_checked, codes_checked, decode_checked, gated_mid_line, gated_cycles);
    $display("line turnaround %0d cycles with disp_go %0d cycles after line_end", turnaround, GO_DELAY);
    if (turnaround > 29) begin
      fail("line turnaround longer than the 29 idle cycles of a line");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
