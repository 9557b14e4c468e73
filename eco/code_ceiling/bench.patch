diff --git a/design.json b/design.json
index ee9c44f..6fcb8e5 100644
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=ranges",
       "+test=sense",
       "+test=axi",
-      "+test=axi +seed=2",
+      "+test=ceiling",
       "+test=hazards",
       "+test=bist",
       "+test=reset_core",
diff --git a/doc/verification.rst b/doc/verification.rst
index 9ec88d9..fde2ead 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -95,6 +95,21 @@ newest that had taken its last sample. Within one line each color must match
 one version in all 480 columns, which checks that a color is wholly old or
 wholly new. The display must also come to show each batch's result.
 
+Code ceilings. The expected code of a color is min(code, ceiling), with the
+ceiling taken from CODE_MAX of that color. The checker pairs one ceiling with
+one version for each color of a line, so every word of the line must agree with
+a single pair. A line may show the ceiling that was in force 24 cycles before
+the previous code word left, a ceiling written since then, or one whose write
+is still in flight when the line's first word leaves. After an idle display of
+more than 64 cycles the 24 cycles are counted back from 64 cycles before that
+first word. A write that completes well inside a line therefore reaches only
+the next line, and every later line must show it. The bench takes every
+ceiling write as landed, even one that ends with ``apb_pslverr``, which it
+reports as an error, so a design without the registers also gives codes that
+fail. A core reset returns every ceiling to 1023. Lines are counted by the
+block's own columns, which agree with ``code_sof`` and ``code_eol`` in every
+run that changes a ceiling.
+
 DRAM. When a batch retires, its state, header and tiles in DRAM must equal the
 model's results, and at the end of a run the whole window must equal the
 initial image with the retired batches applied. The first sample of a batch
@@ -176,6 +191,17 @@ run             what it does and checks
                 set up in the first APB cycle after release takes five wait states,
                 CAPTURE_GROUP returns to 0, a March stopped by the TAP reset or by clearing START leaves DONE
                 clear, and the display restarts at line 0.
+``ceiling``     Code ceilings, in four parts that also run alone as ``ceiling_regs``, ``ceiling_values``,
+                ``ceiling_line`` and ``ceiling_resets``. Reset value 1023 of CODE_MAX_W, R, G and B, bits
+                31:10 read 0, a distinct value in each register, 0x034 unmapped, and writes accepted while
+                CTRL is not 0. Lines 0 to 2 with ceilings 400 for W (below most codes), an R code that
+                occurs, one above every G code of those lines and 0 for B, then 1023, 0, 512 and 1022
+                written between lines for lines 3 and 0. Writes of all four ceilings that complete between
+                columns 150 and 330 of a line, at 4K120 timing and with random gaps, must leave that line
+                at the old ceilings and give the next line the new ones. A write just after the last word
+                of a line must reach the line after next. ``apb_presetn`` and ``tap_trst_n`` leave the
+                ceilings as written and the codes limited, and after ``rst_n`` they read 1023 and no code
+                is lowered.
 ==============  =========================================================================================
 
 Design review coverage
@@ -227,6 +253,12 @@ Not covered
   That sign also relies on the prefetch taking the colors of a line in order,
   which is the block's own choice. A design that orders them otherwise fails
   the run with the message that the meeting was not set up.
+* The exact edge at which a ceiling write meets a line boundary. The bench
+  lets a line whose first word leaves within about 24 cycles of a write, or
+  while the write is in flight, show either ceiling, and holds only writes
+  well inside a line to the next line.
+* A line cut by a wrong ``pix_eol`` under a ceiling other than 1023. The runs
+  with flag faults keep every ceiling at 1023.
 * The update lane never stalls in any run, and every ``else if (advance)`` arm
   of ``upd_lane`` with ``advance`` low is unreached (coverage). We found no
   condition at the ports that stalls it with one lane. The lane stalls only
@@ -308,11 +340,13 @@ The run list for the sign-off configuration is:
 .. code-block:: json
 
    ["+test=workload", "+test=idle", "+test=regs", "+test=ranges", "+test=sense", "+test=axi",
-    "+test=axi +seed=2", "+test=hazards", "+test=bist", "+test=reset_core", "+test=reset_apb",
+    "+test=ceiling", "+test=hazards", "+test=bist", "+test=reset_core", "+test=reset_apb",
     "+test=reset_tap"]
 
-The second ``axi`` run repeats the first with other random latencies, ready
-patterns and pixel gaps.
+Sign-off takes twelve runs at most, so the ``ceiling`` run takes the place of
+the second ``axi`` run of release 1.0, which repeated the first with other
+random latencies, ready patterns and pixel gaps. ``+test=axi +seed=2`` still
+runs by hand.
 
 ``tb/ocmp_tb.f`` lists the bench files. A simulator takes the RTL files and
 the kit's SRAM models first, then this list, with ``ocmp_tb`` as the top and
diff --git a/tb/ocmp_tb.sv b/tb/ocmp_tb.sv
index b451615..7d59073 100644
--- a/tb/ocmp_tb.sv
+++ b/tb/ocmp_tb.sv
@@ -17,6 +17,10 @@ module ocmp_tb;
   localparam int BATCH_LIMIT   = 2000;
   localparam int WINDOW_BEATS  = 4096;
   localparam int ERROR_LIMIT   = 30;
+  localparam int MAX_CEILINGS  = 4;      // code ceilings a line may show, per color
+  localparam int CEILING_GUARD = 24;
+  localparam int CEILING_IDLE  = 64;
+  localparam logic [9:0] CODE_FULL = 10'd1023;
 
   // DRAM LAYOUT
   localparam logic [31:0] DRAM_BASE  = 32'h3A5C_0000;
@@ -35,6 +39,7 @@ module ocmp_tb;
   localparam logic [11:0] REG_NUM_LINES  = 12'h018;
   localparam logic [11:0] REG_SENSE_V    = 12'h01C;
   localparam logic [11:0] REG_RETIRED    = 12'h020;
+  localparam logic [11:0] REG_CODE_MAX_W = 12'h024;   // R, G and B follow at steps of 4
   localparam logic [31:0] BLOCK_ID       = 32'h4F43_4D50;
   localparam logic [31:0] SENSE_V_RESET  = 32'h02BC_0190;   // V2 700, V1 400
   localparam logic [31:0] CTRL_ENABLE    = 32'h1;
@@ -406,13 +411,34 @@ module ocmp_tb;
   pixel_t      pixel_queue[$];
 
   // CODE CHECKER
-  logic [7:0]  candidates [4];
+  // Each candidate of a color is a version and a code ceiling, bit MAX_VERSIONS * k + v.
+  logic [MAX_CEILINGS*MAX_VERSIONS-1:0] candidates [4];
   bit          color_failed [4];
   int          latency_max   = 0;
   int          latency_fails = 0;
   int          codes_seen    = 0;
   int          codes_at_zero = 0;
   int          codes_at_full = 0;
+  int          code_lines    = 0;   // lines whose first code was seen
+  int          code_col      = 0;   // column of the last code
+
+  // CODE CEILINGS
+  typedef struct packed {
+    logic [31:0] cycle;
+    logic [1:0]  color;
+    logic [9:0]  value;
+  } ceiling_t;
+
+  ceiling_t    ceiling_log[$];                       // completed writes and core resets, in order
+  bit          ceiling_busy [4];                     // a write in flight
+  logic [9:0]  ceiling_next [4];
+  logic [9:0]  line_ceilings [4][MAX_CEILINGS];      // ceilings the current line may show
+  int          line_ceiling_count [4];
+  int unsigned last_code_cycle   = 0;
+  bit          code_since_reset  = 0;
+  int unsigned core_resets       = 0;
+  int          ceiling_limited [4];                  // codes the ceiling lowered
+  int          ceiling_equal   [4];                  // codes equal to the ceiling
 
   // SENSE SOURCE
   int          sense_queue[$];
@@ -593,13 +619,56 @@ module ocmp_tb;
   // CODE CHECKER
   //--------------------------------------------------------------------------
 
+  function automatic logic [9:0] model_code(int line, int color, int version, int col);
+    return codes[version_set[line][color][version] * NUM_COLS + col];
+  endfunction
+
+  function automatic logic [9:0] limited(logic [9:0] code, logic [9:0] ceiling);
+    return code > ceiling ? ceiling : code;
+  endfunction
+
+  task automatic add_line_ceiling(int color, logic [9:0] value);
+    for (int k = 0; k < line_ceiling_count[color]; k++)
+      if (line_ceilings[color][k] == value) return;
+    if (line_ceiling_count[color] == MAX_CEILINGS) begin
+      fail($sformatf("more than %0d code ceilings of color %0d are possible for one line", MAX_CEILINGS, color));
+      return;
+    end
+    line_ceilings[color][line_ceiling_count[color]] = value;
+    line_ceiling_count[color]++;
+  endtask
+
+  // A line whose first code leaves now may show the ceiling in force CEILING_GUARD cycles before
+  // the previous code, or one written since then or still in flight. The exact cycle of the
+  // boundary is left open, but a write that completes well inside a line never reaches it.
+  task automatic take_line_ceilings();
+    int         lower;
+    logic [9:0] value;
+    lower = int'(cycle) - CEILING_IDLE;
+    if (code_since_reset && int'(last_code_cycle) > lower) lower = int'(last_code_cycle);
+    lower -= CEILING_GUARD;
+    for (int c = 0; c < 4; c++) begin
+      line_ceiling_count[c] = 0;
+      value = CODE_FULL;
+      foreach (ceiling_log[i])
+        if (int'(ceiling_log[i].color) == c && int'(ceiling_log[i].cycle) <= lower) value = ceiling_log[i].value;
+      add_line_ceiling(c, value);
+      foreach (ceiling_log[i])
+        if (int'(ceiling_log[i].color) == c && int'(ceiling_log[i].cycle) > lower) add_line_ceiling(c, ceiling_log[i].value);
+      if (ceiling_busy[c]) add_line_ceiling(c, ceiling_next[c]);
+    end
+  endtask
+
   task automatic check_code();
     pixel_t entry;
     int     latency;
     int     line;
+    int     col;
+    int     pair;
     logic [9:0] got;
-    logic [9:0] want;
-    logic [7:0] left;
+    logic [9:0] model;
+    logic [9:0] ceiling;
+    logic [MAX_CEILINGS*MAX_VERSIONS-1:0] left;
     string  text;
 
     if (pixel_queue.size() == 0) begin
@@ -608,6 +677,7 @@ module ocmp_tb;
     end
     entry = pixel_queue.pop_front();
     line  = int'(entry.line);
+    col   = int'(entry.col);
     codes_seen++;
 
     latency = int'(cycle - entry.cycle);
@@ -621,41 +691,69 @@ module ocmp_tb;
       fail($sformatf("code flags sof %b eol %b of line %0d column %0d, expected %b %b",
                      code_sof, code_eol, line, entry.col, entry.sof, entry.eol));
 
+    if (col == 0) begin
+      take_line_ceilings();
+      code_lines++;
+    end
+    code_col = col;
+
     for (int c = 0; c < 4; c++) begin
       got = code_data[10 * c +: 10];
       if (got == 10'd0) codes_at_zero++;
       if (got == 10'd1023) codes_at_full++;
-      if (entry.col == 0) begin
-        candidates[c]   = entry.masks[8 * c +: 8];
+      if (col == 0) begin
+        candidates[c] = '0;
+        for (int k = 0; k < line_ceiling_count[c]; k++)
+          candidates[c][MAX_VERSIONS * k +: MAX_VERSIONS] = entry.masks[8 * c +: MAX_VERSIONS];
         color_failed[c] = 0;
       end
       if (!color_failed[c]) begin
         left = '0;
-        for (int v = 0; v < MAX_VERSIONS; v++)
-          if (candidates[c][v] && codes[version_set[line][c][v] * NUM_COLS + int'(entry.col)] === got) left[v] = 1'b1;
+        for (int k = 0; k < line_ceiling_count[c]; k++)
+          for (int v = 0; v < MAX_VERSIONS; v++)
+            if (candidates[c][MAX_VERSIONS * k + v] && limited(model_code(line, c, v, col), line_ceilings[c][k]) === got)
+              left[MAX_VERSIONS * k + v] = 1'b1;
         if (left == '0) begin
           text = "";
-          for (int v = 0; v < MAX_VERSIONS; v++)
-            if (candidates[c][v])
-              text = {text, $sformatf(" version %0d gives %0d", v, codes[version_set[line][c][v] * NUM_COLS + int'(entry.col)])};
+          for (int k = 0; k < line_ceiling_count[c]; k++)
+            for (int v = 0; v < MAX_VERSIONS; v++)
+              if (candidates[c][MAX_VERSIONS * k + v]) begin
+                text = {text, $sformatf(" version %0d gives %0d", v, limited(model_code(line, c, v, col), line_ceilings[c][k]))};
+                if (line_ceilings[c][k] != CODE_FULL) text = {text, $sformatf(" under ceiling %0d", line_ceilings[c][k])};
+              end
           fail($sformatf("line %0d color %0d column %0d: code %0d, drive %0d,%s (each color of a line is wholly old or wholly new)",
                          line, c, entry.col, got, entry.data[12 * c +: 12], text));
           color_failed[c] = 1;
+        end else begin
+          pair = 0;
+          while (!left[pair]) pair++;
+          model   = model_code(line, c, pair % MAX_VERSIONS, col);
+          ceiling = line_ceilings[c][pair / MAX_VERSIONS];
+          if (model > ceiling) ceiling_limited[c]++;
+          if (model == ceiling) ceiling_equal[c]++;
         end
         candidates[c] = left;
       end
-      if (entry.col == NUM_COLS - 1 && !color_failed[c])
+      if (col == NUM_COLS - 1 && !color_failed[c])
         for (int v = 0; v < MAX_VERSIONS; v++)
-          if (candidates[c][v]) shown[line][c] = v;
+          for (int k = 0; k < line_ceiling_count[c]; k++)
+            if (candidates[c][MAX_VERSIONS * k + v]) shown[line][c] = v;
     end
+    last_code_cycle  = cycle;
+    code_since_reset = 1;
   endtask
 
   always @(posedge clk) begin
     if (rst_n === 1'b1 && reset_seen && code_valid === 1'b1) check_code();
   end
 
-  // Pixels taken before a core reset never give codes.
-  always @(negedge rst_n) pixel_queue.delete();
+  // Pixels taken before a core reset never give codes, and the ceilings return to 1023.
+  always @(negedge rst_n) begin
+    pixel_queue.delete();
+    core_resets++;
+    code_since_reset = 0;
+    for (int c = 0; c < 4; c++) ceiling_log.push_back('{cycle, 2'(c), CODE_FULL});
+  end
 
   //--------------------------------------------------------------------------
   // SENSE SOURCE
@@ -1205,7 +1303,7 @@ module ocmp_tb;
     u_apb.expect_value(REG_RETIRED, 32'h0);
 
     // unmapped addresses read 0 with pslverr
-    unmapped = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'hFFC};
+    unmapped = '{12'h034, 12'h038, 12'h100, 12'h7FC, 12'hFFC};
     foreach (unmapped[i]) begin
       u_apb.read(unmapped[i], value, 1);
       if (value !== 32'h0) fail($sformatf("unmapped %h reads %h", unmapped[i], value));
@@ -1924,6 +2022,248 @@ module ocmp_tb;
     wait_pixels_done(6000);
   endtask
 
+  // CODE CEILINGS
+  function automatic logic [11:0] code_max_address(int color);
+    return REG_CODE_MAX_W + 12'(4 * color);
+  endfunction
+
+  // The bench expects every write to land, so a design that refuses it also shows unlimited codes.
+  task automatic write_ceiling(int color, logic [31:0] value);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          aborted;
+    int unsigned resets;
+    resets = core_resets;
+    ceiling_next[color] = value[9:0];
+    ceiling_busy[color] = 1;
+    u_apb.access(1, code_max_address(color), value, rdata, slverr, aborted);
+    ceiling_busy[color] = 0;
+    if (slverr) fail($sformatf("write %h to the code ceiling of color %0d ended with pslverr", value, color));
+    if (!aborted && resets == core_resets && rst_n === 1'b1)
+      ceiling_log.push_back('{cycle, 2'(color), value[9:0]});
+  endtask
+
+  task automatic write_ceilings(logic [9:0] w, logic [9:0] r, logic [9:0] g, logic [9:0] b);
+    write_ceiling(0, 32'(w));
+    write_ceiling(1, 32'(r));
+    write_ceiling(2, 32'(g));
+    write_ceiling(3, 32'(b));
+  endtask
+
+  task automatic expect_ceilings(logic [9:0] w, logic [9:0] r, logic [9:0] g, logic [9:0] b);
+    u_apb.expect_value(code_max_address(0), 32'(w));
+    u_apb.expect_value(code_max_address(1), 32'(r));
+    u_apb.expect_value(code_max_address(2), 32'(g));
+    u_apb.expect_value(code_max_address(3), 32'(b));
+  endtask
+
+  task automatic clear_ceiling_counts();
+    for (int c = 0; c < 4; c++) begin
+      ceiling_limited[c] = 0;
+      ceiling_equal[c]   = 0;
+    end
+  endtask
+
+  task automatic wait_code_lines(int count, int limit);
+    int          target;
+    int unsigned start;
+    target = code_lines + count;
+    start  = cycle;
+    while (code_lines < target) begin
+      @(posedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("%0d lines of codes not seen within %0d cycles", count, limit));
+        return;
+      end
+    end
+  endtask
+
+  // Let the display drain and disable it, so that the next run starts at line 0.
+  task automatic ceiling_restart();
+    finish_lines(4000);
+    u_apb.write(REG_CTRL, 32'h0);
+    repeat (300) @(posedge clk);
+  endtask
+
+  // CEILING_REGS
+  task automatic run_ceiling_regs();
+    logic [31:0] value;
+    logic [9:0]  distinct [4];
+
+    // reset value, then bits 31:10 read 0
+    for (int c = 0; c < 4; c++) u_apb.expect_value(code_max_address(c), 32'(CODE_FULL));
+    for (int c = 0; c < 4; c++) begin
+      write_ceiling(c, 32'hFFFF_FFFF);
+      u_apb.expect_value(code_max_address(c), 32'h0000_03FF);
+      write_ceiling(c, 32'hFFFF_FC00);
+      u_apb.expect_value(code_max_address(c), 32'h0);
+    end
+
+    // each register holds its own value
+    distinct = '{10'h155, 10'h2AA, 10'h0F0, 10'h30F};
+    for (int c = 0; c < 4; c++) write_ceiling(c, {22'h2A_5A5A ^ 22'(c), distinct[c]});
+    expect_ceilings(distinct[0], distinct[1], distinct[2], distinct[3]);
+
+    // the address after the last one is unmapped, and a write there changes nothing
+    u_apb.read(12'h034, value, 1);
+    if (value !== 32'h0) fail($sformatf("unmapped 034 reads %h", value));
+    u_apb.write(12'h034, 32'h0, 1);
+    expect_ceilings(distinct[0], distinct[1], distinct[2], distinct[3]);
+
+    // writable while CTRL is not 0, unlike the configuration
+    configure(CTRL_ENABLE | CTRL_UPDATE);
+    write_ceilings(10'd1020, 10'd1021, 10'd1022, 10'd1);
+    expect_ceilings(10'd1020, 10'd1021, 10'd1022, 10'd1);
+    u_apb.write(REG_NUM_LINES, 32'd9, 1);
+    u_apb.expect_value(REG_NUM_LINES, LINES);
+    write_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL);
+    u_apb.write(REG_CTRL, 32'h0);
+    repeat (300) @(posedge clk);
+  endtask
+
+  // CEILING_VALUES
+  // Ceilings below most codes (W), equal to a code in use (R), above every code (G) and 0 (B).
+  task automatic run_ceiling_values();
+    logic [9:0] r;
+    logic [9:0] g;
+    int         shown_codes;
+
+    r = model_code(0, 1, 0, 100);
+    g = 0;
+    for (int line = 0; line < 3; line++)
+      for (int col = 0; col < NUM_COLS; col++)
+        if (model_code(line, 2, 0, col) > g) g = model_code(line, 2, 0, col);
+    g++;
+    if (g == 10'd0) fail("color G reaches 1023 on lines 0 to 2, so no ceiling lies above every code");
+    write_ceilings(10'd400, r, g, 10'd0);
+    expect_ceilings(10'd400, r, g, 10'd0);
+    configure(CTRL_ENABLE);
+    clear_ceiling_counts();
+    shown_codes = codes_seen;
+    start_pixels(PIX_LINES, 3);
+    wait_pixels_done(4000);
+    shown_codes = codes_seen - shown_codes;
+    $display("ceilings W 400 R %0d G %0d B 0 on lines 0 to 2: lowered %0d, %0d, %0d, %0d codes, equal %0d, %0d, %0d, %0d",
+             r, g, ceiling_limited[0], ceiling_limited[1], ceiling_limited[2], ceiling_limited[3],
+             ceiling_equal[0], ceiling_equal[1], ceiling_equal[2], ceiling_equal[3]);
+    if (ceiling_limited[0] * 2 <= shown_codes) fail("the ceiling of W lowered no more than half the codes");
+    if (ceiling_equal[1] == 0 || ceiling_limited[1] == 0) fail("the ceiling of R neither met a code nor lowered one");
+    if (ceiling_limited[2] != 0 || ceiling_equal[2] != 0) fail("the ceiling of G is not above every code");
+    if (ceiling_limited[3] != shown_codes) fail("a code of B was 0 before its ceiling");
+
+    // new ceilings while no line passes apply from the next line (line 3 has codes 0 and 1023)
+    write_ceilings(CODE_FULL, 10'd0, 10'd512, 10'd1022);
+    clear_ceiling_counts();
+    pix_lines_left = 2;
+    wait_pixels_done(4000);
+    $display("ceilings W 1023 R 0 G 512 B 1022 on lines 3 and 0: lowered %0d, %0d, %0d, %0d codes",
+             ceiling_limited[0], ceiling_limited[1], ceiling_limited[2], ceiling_limited[3]);
+    if (ceiling_limited[0] != 0) fail("a code of W was lowered by the ceiling 1023");
+    if (ceiling_limited[2] == 0 || ceiling_limited[3] == 0) fail("the ceilings of G and B lowered no code");
+  endtask
+
+  // CEILING_LINE
+  // Writes that complete well inside a line apply from the next line, so the bench allows only the
+  // old ceilings for the line in which they land and only the new ones for the next.
+  task automatic mid_line_writes(logic [9:0] w, logic [9:0] r, logic [9:0] g, logic [9:0] b);
+    logic [9:0] old [4];
+    logic [9:0] fresh [4];
+    int         line;
+    fresh = '{w, r, g, b};
+    wait_code_lines(1, 4000);
+    while (code_col < 150) @(posedge clk);
+    line = code_lines;
+    for (int c = 0; c < 4; c++) old[c] = line_ceilings[c][0];
+    write_ceilings(w, r, g, b);
+    if (code_lines != line || code_col > NUM_COLS - 150)
+      fail($sformatf("the ceiling writes completed at column %0d, %0d lines later: not well inside the line",
+                     code_col, code_lines - line));
+    for (int c = 0; c < 4; c++)
+      if (line_ceiling_count[c] != 1 || line_ceilings[c][0] != old[c] || old[c] == fresh[c])
+        fail($sformatf("color %0d: the line of the write allows %0d ceilings, the first %0d, expected %0d alone and a change",
+                       c, line_ceiling_count[c], line_ceilings[c][0], old[c]));
+    wait_code_lines(1, 4000);
+    for (int c = 0; c < 4; c++)
+      if (line_ceiling_count[c] != 1 || line_ceilings[c][0] != fresh[c])
+        fail($sformatf("color %0d: the line after the write allows %0d ceilings, the first %0d, expected %0d alone",
+                       c, line_ceiling_count[c], line_ceilings[c][0], fresh[c]));
+  endtask
+
+  task automatic run_ceiling_line();
+    write_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL);
+    configure(CTRL_ENABLE);
+    start_pixels(PIX_LINES, 1000);
+    mid_line_writes(10'd300, 10'd600, 10'd500, 10'd0);
+    mid_line_writes(CODE_FULL, 10'd250, 10'd700, CODE_FULL);
+
+    // one write as the line ends, which either line may take, and the line after it must
+    wait_code_lines(1, 4000);
+    while (code_col < NUM_COLS - 1) @(posedge clk);
+    write_ceiling(0, 32'd450);
+    wait_code_lines(2, 4000);
+    if (line_ceiling_count[0] != 1 || line_ceilings[0][0] != 10'd450)
+      fail("the second line after a write at the end of a line does not require its ceiling");
+
+    // pixels with random gaps
+    pix_valid_percent = 70;
+    pix_mode = PIX_BURSTY;
+    mid_line_writes(10'd800, CODE_FULL, 10'd200, 10'd512);
+    finish_lines(4000);
+    pix_valid_percent = 60;
+  endtask
+
+  // CEILING_RESETS
+  // Only rst_n returns the ceilings to 1023.
+  task automatic run_ceiling_resets();
+    configure(CTRL_ENABLE);
+    write_ceilings(10'd350, 10'd600, 10'd900, 10'd5);
+    start_pixels(PIX_LINES, 1000);
+    wait_code_lines(2, 4000);
+
+    // APB reset between accesses
+    @(posedge apb_pclk);
+    #3.0 apb_presetn = 1'b0;
+    repeat (4) @(posedge apb_pclk);
+    #2.0 apb_presetn = 1'b1;
+    expect_ceilings(10'd350, 10'd600, 10'd900, 10'd5);
+    wait_code_lines(2, 4000);
+
+    // TAP reset
+    #13.0 tap_trst_n = 1'b0;
+    repeat (2) @(posedge tap_tck);
+    #7.0 tap_trst_n = 1'b1;
+    expect_ceilings(10'd350, 10'd600, 10'd900, 10'd5);
+    wait_code_lines(2, 4000);
+
+    // core reset with the display stopped
+    stop_pixels();
+    wait_pixels_done(100);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    repeat (20) @(posedge clk);
+    #(period_ns * 0.41);
+    rst_n = 1'b1;
+    repeat (2) @(posedge clk);
+    while (int'(u_apb.edges - u_apb.core_release) < u_apb.READY_EDGE - 2) @(negedge apb_pclk);
+    expect_ceilings(CODE_FULL, CODE_FULL, CODE_FULL, CODE_FULL);
+    u_apb.expect_value(REG_CTRL, 32'h0);
+    clear_ceiling_counts();
+    configure(CTRL_ENABLE);
+    start_pixels(PIX_LINES, 2);
+    wait_pixels_done(4000);
+    for (int c = 0; c < 4; c++)
+      if (ceiling_limited[c] != 0) fail($sformatf("%0d codes of color %0d lowered after a core reset", ceiling_limited[c], c));
+  endtask
+
+  task automatic run_ceiling();
+    run_ceiling_regs();
+    run_ceiling_values();
+    ceiling_restart();
+    run_ceiling_line();
+    ceiling_restart();
+    run_ceiling_resets();
+  endtask
+
   //--------------------------------------------------------------------------
   // MAIN
   //--------------------------------------------------------------------------
@@ -1964,8 +2304,13 @@ module ocmp_tb;
       end
     end
     for (int c = 0; c < 4; c++) begin
-      candidates[c]   = '0;
-      color_failed[c] = 0;
+      candidates[c]         = '0;
+      color_failed[c]       = 0;
+      ceiling_busy[c]       = 0;
+      ceiling_next[c]       = CODE_FULL;
+      line_ceiling_count[c] = 0;
+      ceiling_limited[c]    = 0;
+      ceiling_equal[c]      = 0;
     end
 
     seed = 1;
@@ -1989,6 +2334,11 @@ module ocmp_tb;
       "reset_core": run_reset_core();
       "reset_apb":  run_reset_apb();
       "reset_tap":  run_reset_tap();
+      "ceiling":        run_ceiling();
+      "ceiling_regs":   run_ceiling_regs();
+      "ceiling_values": run_ceiling_values();
+      "ceiling_line":   run_ceiling_line();
+      "ceiling_resets": run_ceiling_resets();
       default:      fail($sformatf("unknown run %s", test));
     endcase
 
