`timescale 1ns/1ps
// Unit testbench of the clock, reset, register and test-access units.
module ctl_tb;

  localparam int F_AON  = 0;
  localparam int F_PIX  = 1;
  localparam int F_UPD  = 2;
  localparam int F_MEM  = 3;
  localparam int F_BIST = 4;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_ERROR      = 12'h00C;
  localparam logic [11:0] ADDR_TILE_BASE  = 12'h010;
  localparam logic [11:0] ADDR_STATE_BASE = 12'h014;
  localparam logic [11:0] ADDR_NUM_LINES  = 12'h018;
  localparam logic [11:0] ADDR_SENSE_V    = 12'h01C;
  localparam logic [11:0] ADDR_RETIRED    = 12'h020;
  localparam logic [11:0] ADDR_CODE_MAX_W = 12'h024;
  localparam logic [11:0] ADDR_CODE_MAX_R = 12'h028;
  localparam logic [11:0] ADDR_CODE_MAX_G = 12'h02C;
  localparam logic [11:0] ADDR_CODE_MAX_B = 12'h030;
  localparam logic [11:0] ADDR_CLIPPED    = 12'h034;

  localparam logic [31:0] ID_VALUE  = 32'h4F43_4D50;
  localparam logic [31:0] IDCODE    = 32'h1000_C0D3;
  localparam int          MAX_WAITS = 200;

  // CLOCKS
  realtime clk_half = 3.6365;   // 137.5 MHz, 5 ns for the tester clock
  logic    clk      = 1'b0;
  logic    apb_pclk = 1'b0;
  logic    tap_tck  = 1'b0;

  always #(clk_half) clk = !clk;
  always #10 apb_pclk = !apb_pclk;
  always #25 tap_tck = !tap_tck;

  // STIMULUS
  logic        rst_n       = 1'b1;   // asserted at 1 ns, so that every reset sees an edge
  logic        apb_presetn = 1'b1;
  logic        tap_trst_n  = 1'b1;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        wake_pix    = 1'b0;
  logic        wake_upd    = 1'b0;
  logic        wake_mem    = 1'b0;
  logic        wake_bist   = 1'b0;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;

  logic        st_running    = 1'b0;
  logic        st_batch_open = 1'b0;
  logic        st_retired    = 1'b0;
  logic [3:0]  err_pulse     = '0;   // AXI, SENSE, EOL, SOF
  logic        clip_set      = 1'b0;

  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [11:0] bist_fail = '0;

  // DESIGN
  logic [3:0]  gclk_aon;
  logic [3:0]  gclk_pix;
  logic [3:0]  gclk_upd;
  logic [3:0]  gclk_mem;
  logic [3:0]  gclk_bist;
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        tap_rst_n;
  logic [1:0]  capture_group;
  logic        bist_start;
  logic        tdo;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        cfg_enable;
  logic        cfg_update;
  logic [31:0] cfg_tile_base;
  logic [31:0] cfg_state_base;
  logic [11:0] cfg_num_lines;
  logic [9:0]  cfg_v1;
  logic [9:0]  cfg_v2;
  logic [3:0][9:0] cfg_code_max;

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

  apb_regs u_apb_regs (
    .pclk           (apb_clk),
    .presetn        (apb_rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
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
    .err_sof        (err_pulse[0]),
    .err_eol        (err_pulse[1]),
    .err_sense      (err_pulse[2]),
    .err_axi        (err_pulse[3]),
    .clip_set       (clip_set)
  );

  tap_ctl u_tap_ctl (
    .tck           (tap_tck),
    .rst_n         (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_start    (bist_start),
    .capture_group (capture_group),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] expected, input string what);
    check(got === expected, $sformatf("%s: got %h, expected %h", what, got, expected));
  endtask

  // CLOCK EDGE COUNTS
  int edges [5][4];
  int base_edges [5][4];
  int apb_clk_edges = 0;
  int base_apb_clk_edges = 0;
  string function_name [5] = '{"aon", "pix", "upd", "mem", "bist"};

  for (genvar group = 0; group < 4; group++) begin : g_count
    always @(posedge gclk_aon[group]) edges[F_AON][group] += 1;
    always @(posedge gclk_pix[group]) edges[F_PIX][group] += 1;
    always @(posedge gclk_upd[group]) edges[F_UPD][group] += 1;
    always @(posedge gclk_mem[group]) edges[F_MEM][group] += 1;
    always @(posedge gclk_bist[group]) edges[F_BIST][group] += 1;
  end

  always @(posedge apb_clk) apb_clk_edges += 1;

  // RACE PROBES
  // A flop on any gated copy, or on the APB clock, must sample a flop of the
  // always-on copy of its group as it was before their common edge.
  logic [31:0] probe [4];
  logic [31:0] probe_seen [5][4];
  int          probe_apb_seen = 0;
  int          probe_last_edges [5][4];
  int          probe_last_apb_edges = 0;
  int          probe_checks = 0;
  int          probe_failures = 0;

  for (genvar group = 0; group < 4; group++) begin : g_probe
    int count = 0;
    int seen_pix = 0;
    int seen_upd = 0;
    int seen_mem = 0;
    int seen_bist = 0;

    always @(posedge gclk_aon[group]) count <= count + 1;
    always @(posedge gclk_pix[group]) seen_pix <= count;
    always @(posedge gclk_upd[group]) seen_upd <= count;
    always @(posedge gclk_mem[group]) seen_mem <= count;
    always @(posedge gclk_bist[group]) seen_bist <= count;

    assign probe[group]              = count;
    assign probe_seen[F_PIX][group]  = seen_pix;
    assign probe_seen[F_UPD][group]  = seen_upd;
    assign probe_seen[F_MEM][group]  = seen_mem;
    assign probe_seen[F_BIST][group] = seen_bist;
  end

  always @(posedge apb_clk) probe_apb_seen <= probe[3];

  always @(posedge clk) begin
    #1;
    for (int group = 0; group < 4; group++) begin
      if (edges[F_AON][group] == probe_last_edges[F_AON][group] + 1) begin
        for (int unit = F_PIX; unit <= F_BIST; unit++) begin
          if (edges[unit][group] == probe_last_edges[unit][group] + 1) begin
            probe_checks++;
            if (probe_seen[unit][group] != probe[group] - 1) begin
              probe_failures++;
              $display("FAIL at %0.1f ns: gclk_%s[%0d] flop saw %0d, expected %0d", $realtime, function_name[unit],
                       group, probe_seen[unit][group], probe[group] - 1);
            end
          end
        end
      end
    end
    if (test_mode && edges[F_AON][3] == probe_last_edges[F_AON][3] + 1 && apb_clk_edges == probe_last_apb_edges + 1) begin
      probe_checks++;
      if (probe_apb_seen != probe[3] - 1) begin
        probe_failures++;
        $display("FAIL at %0.1f ns: APB clock flop saw %0d, expected %0d", $realtime, probe_apb_seen, probe[3] - 1);
      end
    end
    probe_last_edges     = edges;
    probe_last_apb_edges = apb_clk_edges;
  end

  task automatic mark_edges();
    base_edges = edges;
    base_apb_clk_edges = apb_clk_edges;
  endtask

  function automatic int new_edges(input int unit, input int group);
    return edges[unit][group] - base_edges[unit][group];
  endfunction

  // Every copy of one gated clock saw the same count.
  task automatic expect_function_edges(input int unit, input int count, input string what);
    for (int group = 0; group < 4; group++) begin
      check(new_edges(unit, group) == count,
            $sformatf("%s: gclk_%s[%0d] had %0d edges, expected %0d", what, function_name[unit], group,
                      new_edges(unit, group), count));
    end
  endtask

  // Only one scan group saw edges, on every gated clock.
  task automatic expect_group_edges(input int open_group, input int count, input string what);
    for (int unit = 0; unit < 5; unit++) begin
      for (int group = 0; group < 4; group++) begin
        check(new_edges(unit, group) == (group == open_group ? count : 0),
              $sformatf("%s: gclk_%s[%0d] had %0d edges, expected %0d", what, function_name[unit], group,
                        new_edges(unit, group), group == open_group ? count : 0));
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // APB MONITOR
  // pready may only rise in an access phase, and never while the APB domain is in reset.
  // The monitor starts after the first edges of the reset, because a
  // two-state simulator with random start values resets a flop only at its
  // first clock edge when its reset net starts at the asserted value.
  bit monitor_on = 1'b0;

  initial #50 monitor_on = 1'b1;

  always @(posedge apb_pclk) begin
    if (monitor_on && pready === 1'b1) begin
      check(psel && penable, "pready outside an access phase");
      check(apb_rst_n === 1'b1, "pready while the APB domain is in reset");
    end
  end

  always @(negedge apb_rst_n) begin
    #0.1;
    check(pready === 1'b0, "pready low as the APB reset asserts");
  end

  // APB MASTER
  int      min_waits = 1000;
  int      max_waits = 0;
  realtime setup_edge = 0.0;   // time of the last setup phase edge

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits);
    @(posedge apb_pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    setup_edge = $realtime + 19.0;
    @(posedge apb_pclk);
    #1;
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits < MAX_WAITS) begin
      @(posedge apb_pclk);
      #1;
      waits++;
    end
    rdata = prdata;
    error = pslverr;
    @(posedge apb_pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    check(waits < MAX_WAITS, $sformatf("APB transfer to %h ends", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error,
                           input string what);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_transfer(1'b1, addr, data, rdata, error, waits);
    check_value(32'(error), 32'(expect_error), {what, " pslverr"});
    check_value(rdata, 32'd0, {what, " prdata"});
    if (!error) begin
      min_waits = waits < min_waits ? waits : min_waits;
      max_waits = waits > max_waits ? waits : max_waits;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_error,
                          input string what);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_transfer(1'b0, addr, 32'd0, rdata, error, waits);
    check_value(32'(error), 32'(expect_error), {what, " pslverr"});
    check_value(rdata, expected, {what, " prdata"});
    if (!error) begin
      min_waits = waits < min_waits ? waits : min_waits;
      max_waits = waits > max_waits ? waits : max_waits;
    end
  endtask

  // CORE STATUS DRIVERS
  task automatic pulse_errors(input logic [3:0] flags);
    @(negedge clk);
    err_pulse = flags;
    @(negedge clk);
    err_pulse = 4'd0;
  endtask

  task automatic pulse_clip();
    @(negedge clk);
    clip_set = 1'b1;
    @(negedge clk);
    clip_set = 1'b0;
  endtask

  task automatic retire_batches(input int count);
    @(negedge clk);
    st_retired = 1'b1;
    repeat (count) @(negedge clk);
    st_retired = 1'b0;
  endtask

  // TAP MASTER
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tap_tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tap_tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);   // select DR
    tap_step(1'b1, 1'b0, bit_out);   // select IR
    tap_step(1'b0, 1'b0, bit_out);   // capture IR
    tap_step(1'b0, 1'b0, bit_out);   // shift IR
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);   // update IR
    tap_step(1'b0, 1'b0, bit_out);   // run-test/idle
  endtask

  task automatic tap_instruction(input logic [3:0] value);
    logic [3:0] unused;
    tap_shift_ir(value, unused);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);   // select DR
    tap_step(1'b0, 1'b0, bit_out);   // capture DR
    tap_step(1'b0, 1'b0, bit_out);   // shift DR
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);   // update DR
    tap_step(1'b0, 1'b0, bit_out);   // run-test/idle
  endtask

  // TESTS
  task automatic test_reset_release();
    check(core_rst_n === 1'b0 && apb_rst_n === 1'b0 && tap_rst_n === 1'b0, "domain resets asserted");
    check(pready === 1'b0, "pready low in APB reset");
    mark_edges();
    core_cycles(5);
    for (int unit = 0; unit < 5; unit++) begin
      expect_function_edges(unit, 4, "every gate open while rst_n is low");
    end

    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(1);
    #1;
    check(core_rst_n === 1'b0, "core reset still held one edge after release");
    core_cycles(1);
    #1;
    check(core_rst_n === 1'b1, "core reset released on the second edge");

    apb_presetn = 1'b1;
    tap_trst_n  = 1'b1;
    @(posedge apb_pclk);
    #1;
    check(apb_rst_n === 1'b0, "APB reset held one edge after release");
    @(posedge apb_pclk);
    #1;
    check(apb_rst_n === 1'b1, "APB reset released after two edges");
    tap_idle(3);
    check(tap_rst_n === 1'b1, "TAP reset released");

    check(!$isunknown({gclk_aon, gclk_pix, gclk_upd, gclk_mem, gclk_bist, apb_clk}), "gated clocks known after reset");
    check(!$isunknown({prdata, pready, pslverr}), "APB outputs known after reset");
    check(!$isunknown({cfg_enable, cfg_update, cfg_tile_base, cfg_state_base, cfg_num_lines, cfg_v1, cfg_v2,
                       cfg_code_max}),
          "configuration known after reset");
    check(!$isunknown({tdo, bist_start, capture_group}), "TAP outputs known after reset");
  endtask

  task automatic test_gates();
    mark_edges();
    core_cycles(20);
    #1;
    expect_function_edges(F_AON, 20, "always-on gate open");
    for (int unit = F_PIX; unit <= F_BIST; unit++) begin
      expect_function_edges(unit, 0, "gate closed with wake low");
    end

    // one wake cycle gives exactly one edge, one cycle later
    @(negedge clk);
    mark_edges();
    wake_pix = 1'b1;
    @(posedge clk);
    #1;
    expect_function_edges(F_PIX, 0, "no pixel edge in the wake cycle");
    @(negedge clk);
    wake_pix = 1'b0;
    @(posedge clk);
    #1;
    expect_function_edges(F_PIX, 1, "pixel edge in the cycle after wake");
    core_cycles(5);
    #1;
    expect_function_edges(F_PIX, 1, "pixel gate closes with wake low");

    // five wake cycles give five edges on each function
    @(negedge clk);
    mark_edges();
    wake_upd  = 1'b1;
    wake_mem  = 1'b1;
    wake_bist = 1'b1;
    repeat (5) @(negedge clk);
    wake_upd  = 1'b0;
    wake_mem  = 1'b0;
    wake_bist = 1'b0;
    core_cycles(6);
    #1;
    expect_function_edges(F_UPD, 5, "update gate follows wake");
    expect_function_edges(F_MEM, 5, "memory gate follows wake");
    expect_function_edges(F_BIST, 5, "BIST gate follows wake");
    expect_function_edges(F_PIX, 0, "pixel gate stays closed");
    check(apb_clk_edges - base_apb_clk_edges > 0, "APB clock runs from apb_pclk");
  endtask

  task automatic test_registers();
    // reset values
    apb_read(ADDR_ID, ID_VALUE, 1'b0, "ID");
    apb_read(ADDR_CTRL, 32'd0, 1'b0, "CTRL reset");
    apb_read(ADDR_STATUS, 32'd0, 1'b0, "STATUS reset");
    apb_read(ADDR_ERROR, 32'd0, 1'b0, "ERROR reset");
    apb_read(ADDR_TILE_BASE, 32'd0, 1'b0, "TILE_BASE reset");
    apb_read(ADDR_STATE_BASE, 32'd0, 1'b0, "STATE_BASE reset");
    apb_read(ADDR_NUM_LINES, 32'd2160, 1'b0, "NUM_LINES reset");
    apb_read(ADDR_SENSE_V, {6'd0, 10'd700, 6'd0, 10'd400}, 1'b0, "SENSE_V reset");
    apb_read(ADDR_RETIRED, 32'd0, 1'b0, "RETIRED reset");
    apb_read(ADDR_CODE_MAX_W, 32'd1023, 1'b0, "CODE_MAX_W reset");
    apb_read(ADDR_CODE_MAX_R, 32'd1023, 1'b0, "CODE_MAX_R reset");
    apb_read(ADDR_CODE_MAX_G, 32'd1023, 1'b0, "CODE_MAX_G reset");
    apb_read(ADDR_CODE_MAX_B, 32'd1023, 1'b0, "CODE_MAX_B reset");
    check(cfg_code_max === {4{10'd1023}}, "cfg_code_max reset");
    check_value(32'(cfg_num_lines), 32'd2160, "cfg_num_lines reset");
    check_value(32'(cfg_v1), 32'd400, "cfg_v1 reset");
    check_value(32'(cfg_v2), 32'd700, "cfg_v2 reset");
    check(cfg_enable === 1'b0 && cfg_update === 1'b0, "cfg_enable and cfg_update reset");

    // unmapped and unaligned addresses
    apb_read(12'h038, 32'd0, 1'b1, "unmapped 0x038 read");
    apb_read(12'hFFC, 32'd0, 1'b1, "unmapped 0xFFC read");
    apb_read(12'h006, 32'd0, 1'b1, "unaligned 0x006 read");
    apb_write(12'h040, 32'hFFFF_FFFF, 1'b1, "unmapped 0x040 write");

    // writable fields
    apb_write(ADDR_TILE_BASE, 32'hFFFF_FFFF, 1'b0, "TILE_BASE all ones");
    apb_read(ADDR_TILE_BASE, 32'hFFFF_F000, 1'b0, "TILE_BASE field");
    apb_write(ADDR_STATE_BASE, 32'hFFFF_FFFF, 1'b0, "STATE_BASE all ones");
    apb_read(ADDR_STATE_BASE, 32'hFFFF_F800, 1'b0, "STATE_BASE field");
    apb_write(ADDR_NUM_LINES, 32'hFFFF_FFFF, 1'b0, "NUM_LINES all ones");
    apb_read(ADDR_NUM_LINES, 32'h0000_0FFF, 1'b0, "NUM_LINES field");
    apb_write(ADDR_SENSE_V, 32'hFFFF_FFFF, 1'b0, "SENSE_V all ones");
    apb_read(ADDR_SENSE_V, 32'h03FF_03FF, 1'b0, "SENSE_V fields");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL all ones");
    apb_read(ADDR_CTRL, 32'h0000_0003, 1'b0, "CTRL fields");
    apb_write(ADDR_CTRL, 32'd0, 1'b0, "CTRL clear");
    apb_write(ADDR_CODE_MAX_W, 32'hFFFF_FFFF, 1'b0, "CODE_MAX_W all ones");
    apb_read(ADDR_CODE_MAX_W, 32'h0000_03FF, 1'b0, "CODE_MAX_W field");

    // each ceiling lands in its own register and output
    apb_write(ADDR_CODE_MAX_W, 32'd101, 1'b0, "CODE_MAX_W");
    apb_write(ADDR_CODE_MAX_R, 32'd202, 1'b0, "CODE_MAX_R");
    apb_write(ADDR_CODE_MAX_G, 32'd303, 1'b0, "CODE_MAX_G");
    apb_write(ADDR_CODE_MAX_B, 32'd404, 1'b0, "CODE_MAX_B");
    apb_read(ADDR_CODE_MAX_W, 32'd101, 1'b0, "CODE_MAX_W value");
    apb_read(ADDR_CODE_MAX_R, 32'd202, 1'b0, "CODE_MAX_R value");
    apb_read(ADDR_CODE_MAX_G, 32'd303, 1'b0, "CODE_MAX_G value");
    apb_read(ADDR_CODE_MAX_B, 32'd404, 1'b0, "CODE_MAX_B value");
    check(cfg_code_max === {10'd404, 10'd303, 10'd202, 10'd101}, "cfg_code_max by color");

    apb_write(ADDR_TILE_BASE, 32'h8123_4567, 1'b0, "TILE_BASE");
    apb_write(ADDR_STATE_BASE, 32'h9ABC_DEF0, 1'b0, "STATE_BASE");
    apb_write(ADDR_NUM_LINES, 32'd1080, 1'b0, "NUM_LINES");
    apb_write(ADDR_SENSE_V, {6'd0, 10'd512, 6'd0, 10'd256}, 1'b0, "SENSE_V");
    check_value(cfg_tile_base, 32'h8123_4000, "cfg_tile_base");
    check_value(cfg_state_base, 32'h9ABC_D800, "cfg_state_base");
    check_value(32'(cfg_num_lines), 32'd1080, "cfg_num_lines");
    check_value(32'(cfg_v1), 32'd256, "cfg_v1");
    check_value(32'(cfg_v2), 32'd512, "cfg_v2");

    // read-only registers
    apb_write(ADDR_ID, 32'd0, 1'b1, "ID write");
    apb_read(ADDR_ID, ID_VALUE, 1'b0, "ID after write");
    apb_write(ADDR_STATUS, 32'd3, 1'b1, "STATUS write");
    apb_write(ADDR_RETIRED, 32'd7, 1'b1, "RETIRED write");
    apb_read(ADDR_RETIRED, 32'd0, 1'b0, "RETIRED after write");

    // configuration locked while CTRL is not 0
    apb_write(ADDR_CTRL, 32'd1, 1'b0, "CTRL enable");
    check(cfg_enable === 1'b1 && cfg_update === 1'b0, "cfg_enable set");
    apb_write(ADDR_TILE_BASE, 32'h0000_1000, 1'b1, "TILE_BASE locked");
    apb_write(ADDR_STATE_BASE, 32'h0000_0800, 1'b1, "STATE_BASE locked");
    apb_write(ADDR_CTRL, 32'd2, 1'b0, "CTRL update");
    check(cfg_enable === 1'b0 && cfg_update === 1'b1, "cfg_update set");
    apb_write(ADDR_NUM_LINES, 32'd100, 1'b1, "NUM_LINES locked");
    apb_write(ADDR_SENSE_V, 32'd0, 1'b1, "SENSE_V locked");
    apb_write(ADDR_CODE_MAX_G, 32'd777, 1'b0, "CODE_MAX_G writable while CTRL is set");
    apb_read(ADDR_CODE_MAX_G, 32'd777, 1'b0, "CODE_MAX_G written while CTRL is set");
    apb_read(ADDR_TILE_BASE, 32'h8123_4000, 1'b0, "TILE_BASE unchanged while locked");
    apb_read(ADDR_STATE_BASE, 32'h9ABC_D800, 1'b0, "STATE_BASE unchanged while locked");
    apb_read(ADDR_NUM_LINES, 32'd1080, 1'b0, "NUM_LINES unchanged while locked");
    apb_read(ADDR_SENSE_V, {6'd0, 10'd512, 6'd0, 10'd256}, 1'b0, "SENSE_V unchanged while locked");
    apb_write(ADDR_CTRL, 32'd0, 1'b0, "CTRL off");
    apb_write(ADDR_NUM_LINES, 32'd2000, 1'b0, "NUM_LINES unlocked");
    apb_read(ADDR_NUM_LINES, 32'd2000, 1'b0, "NUM_LINES after unlock");

    // status
    @(negedge clk);
    st_running = 1'b1;
    apb_read(ADDR_STATUS, 32'd1, 1'b0, "STATUS running");
    @(negedge clk);
    st_batch_open = 1'b1;
    apb_read(ADDR_STATUS, 32'd3, 1'b0, "STATUS running and batch open");
    @(negedge clk);
    st_running = 1'b0;
    apb_read(ADDR_STATUS, 32'd2, 1'b0, "STATUS batch open");
    @(negedge clk);
    st_batch_open = 1'b0;

    // sticky errors, write 1 to clear
    pulse_errors(4'b0001);
    apb_read(ADDR_ERROR, 32'h1, 1'b0, "ERROR SOF");
    pulse_errors(4'b1000);
    apb_read(ADDR_ERROR, 32'h9, 1'b0, "ERROR SOF and AXI");
    pulse_errors(4'b0110);
    apb_read(ADDR_ERROR, 32'hF, 1'b0, "ERROR all");
    apb_write(ADDR_ERROR, 32'h1, 1'b0, "ERROR clear SOF");
    apb_read(ADDR_ERROR, 32'hE, 1'b0, "ERROR after SOF clear");
    apb_write(ADDR_ERROR, 32'hC, 1'b0, "ERROR clear SENSE and AXI");
    apb_read(ADDR_ERROR, 32'h2, 1'b0, "ERROR after clear");
    // an EOL pulse in the very cycle of its clear
    fork
      apb_write(ADDR_ERROR, 32'h2, 1'b0, "ERROR clear during EOL");
      begin
        @(negedge clk iff u_apb_regs.request === 1'b1);
        err_pulse[1] = 1'b1;
        @(negedge clk);
        err_pulse[1] = 1'b0;
      end
    join
    apb_read(ADDR_ERROR, 32'h2, 1'b0, "ERROR set wins over clear");
    apb_write(ADDR_ERROR, 32'hFFFF_FFFF, 1'b0, "ERROR clear all");
    apb_read(ADDR_ERROR, 32'h0, 1'b0, "ERROR clear");

    // retire count wraps at 16 bits
    retire_batches(5);
    apb_read(ADDR_RETIRED, 32'd5, 1'b0, "RETIRED count");
    retire_batches(65533);
    apb_read(ADDR_RETIRED, 32'd2, 1'b0, "RETIRED wraps");
    check(min_waits == 5 && max_waits == 5,
          $sformatf("handshake wait states %0d to %0d, expected 5", min_waits, max_waits));
    $display("APB handshake: %0d to %0d wait states", min_waits, max_waits);
  endtask

  // A clear of CLIPPED with clip_set high in the cycle of the write or, early, in the cycle before.
  task automatic clear_during_clip(input bit early);
    fork
      apb_write(ADDR_CLIPPED, 32'h1, 1'b0, early ? "CLIPPED clear after a set" : "CLIPPED clear during a set");
      begin
        if (early) @(negedge clk iff u_apb_regs.request_seen !== u_apb_regs.request_late);
        else @(negedge clk iff u_apb_regs.request === 1'b1);
        clip_set = 1'b1;
        @(negedge clk);
        clip_set = 1'b0;
      end
    join
  endtask

  task automatic test_clipped();
    apb_read(ADDR_CLIPPED, 32'd0, 1'b0, "CLIPPED reset");
    apb_write(ADDR_CLIPPED, 32'hFFFF_FFFF, 1'b0, "CLIPPED all ones while clear");
    apb_read(ADDR_CLIPPED, 32'd0, 1'b0, "CLIPPED bits 31:1");

    // sticky, write 1 to clear
    pulse_clip();
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED set by one cycle of clip_set");
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED held");
    apb_write(ADDR_CLIPPED, 32'd0, 1'b0, "CLIPPED write 0");
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED after a write of 0");
    apb_write(ADDR_CLIPPED, 32'hFFFF_FFFE, 1'b0, "CLIPPED write of bits 31:1");
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED after a write of bits 31:1");
    apb_write(ADDR_ERROR, 32'hF, 1'b0, "ERROR clear all beside CLIPPED");
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED after an ERROR clear");
    pulse_errors(4'b0010);
    apb_write(ADDR_CLIPPED, 32'h1, 1'b0, "CLIPPED clear");
    apb_read(ADDR_CLIPPED, 32'd0, 1'b0, "CLIPPED after clear");
    apb_read(ADDR_ERROR, 32'h2, 1'b0, "ERROR after a CLIPPED clear");
    apb_write(ADDR_ERROR, 32'h2, 1'b0, "ERROR clear EOL");

    // not a configuration register
    apb_write(ADDR_CTRL, 32'd3, 1'b0, "CTRL set before CLIPPED");
    pulse_clip();
    apb_write(ADDR_CLIPPED, 32'h1, 1'b0, "CLIPPED clear while CTRL is set");
    apb_read(ADDR_CLIPPED, 32'd0, 1'b0, "CLIPPED cleared while CTRL is set");
    apb_write(ADDR_CTRL, 32'd0, 1'b0, "CTRL off after CLIPPED");

    // clip_set in the very cycle of the clear, then in the cycle before it
    apb_write(ADDR_CLIPPED, 32'h1, 1'b0, "CLIPPED clear before the same-cycle case");
    clear_during_clip(0);
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED set wins over clear");
    clear_during_clip(1);
    apb_read(ADDR_CLIPPED, 32'd0, 1'b0, "CLIPPED set in the cycle before a clear");

    // the APB and TAP resets leave it, the core reset clears it
    pulse_clip();
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    #60;
    apb_presetn = 1'b1;
    #100;
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED after APB reset");
    tap_trst_n = 1'b0;
    #100;
    tap_trst_n = 1'b1;
    tap_idle(3);
    apb_read(ADDR_CLIPPED, 32'd1, 1'b0, "CLIPPED after TAP reset");
    @(negedge clk);
    rst_n = 1'b0;
    #60;
    check(u_apb_regs.clipped === 1'b0, "CLIPPED cleared by the core reset");
    rst_n = 1'b1;
    #400;
    apb_read(ADDR_CLIPPED, 32'd0, 1'b0, "CLIPPED after core reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          refused;
    bit          served;
    realtime     released;
    realtime     last_refused;
    realtime     first_served;

    apb_write(ADDR_TILE_BASE, 32'h1234_5000, 1'b0, "TILE_BASE before core reset");
    apb_write(ADDR_CTRL, 32'd3, 1'b0, "CTRL before core reset");

    // core reset in the middle of a read
    fork
      apb_transfer(1'b0, ADDR_TILE_BASE, 32'd0, rdata, error, waits);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #5;
        rst_n = 1'b0;
        #60;
        rst_n = 1'b1;
      end
    join
    check_value(32'(error), 32'd1, "read cut by core reset pslverr");
    check_value(rdata, 32'd0, "read cut by core reset prdata");
    #200;
    check(cfg_enable === 1'b0 && cfg_update === 1'b0, "core reset clears CTRL");
    check_value(cfg_tile_base, 32'd0, "core reset clears TILE_BASE");
    check(cfg_code_max === {4{10'd1023}}, "core reset returns every ceiling to 1023");

    // a short core reset after the write has been handed over: never done
    // afterwards, whichever way the request toggle went
    for (int i = 0; i < 2; i++) begin
      fork
        apb_transfer(1'b1, ADDR_TILE_BASE, 32'h5555_5000, rdata, error, waits);
        begin
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          #5;
          rst_n = 1'b0;
          #10;
          rst_n = 1'b1;
        end
      join
      check_value(32'(error), 32'd1, "write cut by core reset pslverr");
      #200;
      check_value(cfg_tile_base, 32'd0, "write cut by core reset is not done after it");
    end

    // accesses while the core is held in reset end at once
    @(negedge clk);
    rst_n = 1'b0;
    #100;
    apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, error, waits);
    check(error === 1'b1 && rdata === 32'd0 && waits == 0, "read during core reset refused at once");
    apb_transfer(1'b1, ADDR_TILE_BASE, 32'hAAAA_A000, rdata, error, waits);
    check(error === 1'b1 && waits == 0, "write during core reset refused at once");
    check(apb_clk_edges > 0 && pready === 1'b0, "APB domain runs during core reset");

    // back-to-back reads from the first APB cycle after release: refused, then served
    @(posedge apb_pclk);
    #1;
    rst_n    = 1'b1;
    released = $realtime;
    refused  = 0;
    served   = 0;
    for (int i = 0; i < 8; i++) begin
      apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, error, waits);
      if (error) begin
        check(!served, "no refusal after the first served read");
        check_value(rdata, 32'd0, "refused read prdata");
        last_refused = setup_edge - released;
        refused++;
      end
      else if (!served) begin
        check_value(rdata, ID_VALUE, "first read served after core reset");
        first_served = setup_edge - released;
        served       = 1;
      end
      else begin
        check_value(rdata, ID_VALUE, "reads after core reset");
      end
    end
    check(refused >= 1 && first_served < 250.0,
          $sformatf("first read served %0.1f ns after core reset, expected within 250 ns", first_served));
    $display("core reset: setup %0.1f ns after release refused, %0.1f ns served", last_refused, first_served);
    apb_read(ADDR_TILE_BASE, 32'd0, 1'b0, "TILE_BASE after core reset");
    apb_read(ADDR_CTRL, 32'd0, 1'b0, "CTRL after core reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          aon_before;

    apb_write(ADDR_TILE_BASE, 32'h0BAD_C000, 1'b0, "TILE_BASE before APB reset");
    apb_write(ADDR_CTRL, 32'd1, 1'b0, "CTRL before APB reset");

    // APB reset in the middle of a read, master reset with it
    aon_before = edges[F_AON][0];
    @(posedge apb_pclk);
    #1;
    psel   = 1'b1;
    pwrite = 1'b0;
    paddr  = ADDR_TILE_BASE;
    @(posedge apb_pclk);
    #1;
    penable = 1'b1;
    @(posedge apb_pclk);
    #5;
    apb_presetn = 1'b0;
    psel        = 1'b0;
    penable     = 1'b0;
    repeat (5) begin
      @(posedge apb_pclk);
      #1;
      check(pready === 1'b0, "pready low during APB reset");
    end
    check(edges[F_AON][0] - aon_before > 10, "core clock runs during APB reset");
    check(cfg_enable === 1'b1 && cfg_tile_base === 32'h0BAD_C000, "core registers kept during APB reset");

    // a read set up in the first cycle after release is served
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    psel        = 1'b1;
    paddr       = ADDR_TILE_BASE;
    @(posedge apb_pclk);
    #1;
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits < MAX_WAITS) begin
      @(posedge apb_pclk);
      #1;
      waits++;
    end
    check(pslverr === 1'b0 && prdata === 32'h0BAD_C000, "first read after APB reset");
    $display("APB reset: first read after release took %0d wait states", waits);
    @(posedge apb_pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;

    // APB reset in the middle of a write: the write is done or not, whole
    apb_write(ADDR_CTRL, 32'd0, 1'b0, "CTRL off before APB reset");
    @(posedge apb_pclk);
    #1;
    psel   = 1'b1;
    pwrite = 1'b1;
    paddr  = ADDR_TILE_BASE;
    pwdata = 32'h7777_7000;
    @(posedge apb_pclk);
    #1;
    penable = 1'b1;
    #5;
    apb_presetn = 1'b0;
    psel        = 1'b0;
    penable     = 1'b0;
    #60;
    apb_presetn = 1'b1;
    apb_transfer(1'b0, ADDR_TILE_BASE, 32'd0, value, error, waits);
    check(error === 1'b0, "read after a write cut by APB reset");
    check(value === 32'h7777_7000 || value === 32'h0BAD_C000, $sformatf("write cut by APB reset left %h", value));
    apb_read(ADDR_ID, ID_VALUE, 1'b0, "ID after APB reset");
  endtask

  task automatic test_tap();
    logic [31:0] captured;
    logic [3:0]  ir_captured;

    // IDCODE is selected after reset
    tap_shift_dr(32, 32'd0, captured);
    check_value(captured, IDCODE, "IDCODE after reset");

    // instruction register capture
    tap_shift_ir(4'hF, ir_captured);
    check_value(32'(ir_captured), 32'h1, "IR capture value");

    // bypass, also for an unused code
    tap_shift_dr(8, 32'h0000_00B5, captured);
    check_value(captured, 32'h0000_006A, "BYPASS delays by one bit");
    tap_instruction(4'h3);
    tap_shift_dr(8, 32'h0000_00C3, captured);
    check_value(captured, 32'h0000_0086, "unused code selects BYPASS");

    // MBIST_CTRL
    tap_instruction(4'h8);
    tap_shift_dr(1, 32'd1, captured);
    check(bist_start === 1'b1, "MBIST_CTRL sets bist_start");
    tap_shift_dr(1, 32'd0, captured);
    check_value(captured, 32'd1, "MBIST_CTRL reads back");
    check(bist_start === 1'b0, "MBIST_CTRL clears bist_start");

    // MBIST_STATUS, busy first
    tap_instruction(4'h9);
    bist_busy = 1'b1;
    tap_idle(3);
    tap_shift_dr(15, 32'd0, captured);
    check_value(captured, 32'h0000_0001, "MBIST_STATUS busy");
    bist_busy = 1'b0;
    bist_done = 1'b1;
    bist_fail = 12'h0A5;
    tap_idle(3);
    tap_shift_dr(15, 32'd0, captured);
    check_value(captured, {17'd0, 12'h0A5, 1'b0, 1'b1, 1'b0}, "MBIST_STATUS failed");
    bist_fail = 12'h000;
    tap_idle(3);
    tap_shift_dr(15, 32'd0, captured);
    check_value(captured, {17'd0, 12'h000, 1'b1, 1'b1, 1'b0}, "MBIST_STATUS passed");

    // CAPTURE_GROUP
    tap_instruction(4'hA);
    tap_shift_dr(2, 32'd2, captured);
    check_value(32'(capture_group), 32'd2, "CAPTURE_GROUP write");
    tap_shift_dr(2, 32'd3, captured);
    check_value(captured, 32'd2, "CAPTURE_GROUP reads back");
    check_value(32'(capture_group), 32'd3, "CAPTURE_GROUP second write");

    // five TMS ones reset the test logic
    tap_instruction(4'h8);
    tap_shift_dr(1, 32'd1, captured);
    begin
      logic unused;
      repeat (5) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
    check(bist_start === 1'b0 && capture_group === 2'd0, "TMS reset clears the test registers");
    tap_shift_dr(32, 32'd0, captured);
    check_value(captured, IDCODE, "IDCODE after TMS reset");
  endtask

  task automatic test_tap_reset();
    logic [31:0] captured;
    logic [31:0] rdata;
    logic        error;
    int          waits;

    tap_instruction(4'hA);
    tap_shift_dr(2, 32'd3, captured);
    tap_instruction(4'h8);
    tap_shift_dr(1, 32'd1, captured);
    check(bist_start === 1'b1 && capture_group === 2'd3, "test registers set before TAP reset");

    // TAP reset in the middle of a data register shift, APB traffic going on
    fork
      begin
        tap_shift_dr(32, 32'hFFFF_FFFF, captured);
      end
      begin
        repeat (6) @(posedge tap_tck);
        #3;
        tap_trst_n = 1'b0;
        #1;
        check(bist_start === 1'b0 && capture_group === 2'd0 && tdo === 1'b0, "TAP reset clears outputs at once");
      end
      begin
        apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, error, waits);
        check(error === 1'b0 && rdata === ID_VALUE, "APB read during TAP reset");
      end
    join
    #3;
    tap_trst_n = 1'b1;

    // first cycles after release
    tap_idle(3);
    tap_shift_dr(32, 32'd0, captured);
    check_value(captured, IDCODE, "IDCODE after TAP reset");
  endtask

  task automatic set_capture_group(input logic [1:0] group);
    logic [31:0] unused;
    tap_instruction(4'hA);
    tap_shift_dr(2, 32'(group), unused);
  endtask

  task automatic test_scan();
    int count;

    // functional wakes stay high; the enables must ignore them in test modes
    @(negedge clk);
    wake_pix  = 1'b1;
    wake_upd  = 1'b1;
    wake_mem  = 1'b1;
    wake_bist = 1'b1;
    set_capture_group(2'd0);
    clk_half = 5.0;
    @(negedge clk);
    test_mode = 1'b1;
    core_cycles(2);

    // reset bypass
    @(negedge clk);
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n  = 1'b0;
    #0.5;
    check(core_rst_n === 1'b0 && apb_rst_n === 1'b0 && tap_rst_n === 1'b0, "test mode resets follow the ports");
    @(negedge clk);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    tap_trst_n  = 1'b1;
    #0.5;
    check(core_rst_n === 1'b1 && apb_rst_n === 1'b1 && tap_rst_n === 1'b1, "test mode resets bypass the synchronizers");

    // capture with group 0 selected
    @(negedge clk);
    mark_edges();
    core_cycles(3);
    #1;
    expect_group_edges(0, 3, "capture group 0");
    check(apb_clk_edges == base_apb_clk_edges, "APB clock follows group 3 in test mode");

    // shift: tester edge k after reset clocks group k mod 4
    @(negedge clk);
    scan_en = 1'b1;
    for (int k = 0; k < 16; k++) begin
      mark_edges();
      @(posedge clk);
      #1;
      expect_group_edges(k % 4, 1, $sformatf("shift edge %0d", k));
      check(apb_clk_edges - base_apb_clk_edges == (k % 4 == 3 ? 1 : 0), $sformatf("APB clock on shift edge %0d", k));
    end

    // the stagger counter holds while scan_en is low
    for (int k = 0; k < 5; k++) begin
      mark_edges();
      @(posedge clk);
      #1;
      expect_group_edges(k % 4, 1, $sformatf("shift edge %0d before capture", k));
    end
    @(negedge clk);
    scan_en = 1'b0;
    mark_edges();
    core_cycles(2);
    #1;
    expect_group_edges(0, 2, "capture between loads");
    @(negedge clk);
    scan_en = 1'b1;
    mark_edges();
    @(posedge clk);
    #1;
    expect_group_edges(1, 1, "shift resumes at group 1");
    for (int k = 2; k < 4; k++) begin
      mark_edges();
      @(posedge clk);
      #1;
      expect_group_edges(k, 1, $sformatf("shift resumes, group %0d", k));
    end
    @(negedge clk);
    scan_en = 1'b0;

    // capture group select
    for (int group = 0; group < 4; group++) begin
      set_capture_group(2'(group));
      @(negedge clk);
      mark_edges();
      core_cycles(4);
      #1;
      expect_group_edges(group, 4, $sformatf("capture group %0d", group));
      count = apb_clk_edges - base_apb_clk_edges;
      check(count == (group == 3 ? 4 : 0), $sformatf("APB clock in capture group %0d", group));
    end

    // back to functional mode
    @(negedge clk);
    test_mode = 1'b0;
    wake_pix  = 1'b0;
    wake_upd  = 1'b0;
    wake_mem  = 1'b0;
    wake_bist = 1'b0;
    clk_half  = 3.6365;
    rst_n     = 1'b0;
    #50;
    rst_n = 1'b1;
    #100;
    mark_edges();
    core_cycles(10);
    #1;
    expect_function_edges(F_AON, 10, "always-on gate after test mode");
    expect_function_edges(F_PIX, 0, "pixel gate closed after test mode");
    apb_read(ADDR_ID, ID_VALUE, 1'b0, "ID after test mode");
  endtask

  // The CLIPPED cases run in an initial block of their own, which the sequence starts and waits
  // for. Verilator splits a long initial block into functions and then loses the join of a fork.
  bit clip_start = 1'b0;
  bit clip_done  = 1'b0;

  initial begin
    wait (clip_start);
    test_clipped();
    clip_done = 1'b1;
  end

  // SEQUENCE
  initial begin
    #1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n  = 1'b0;
    #99;
    test_reset_release();
    test_gates();
    test_registers();
    clip_start = 1'b1;
    wait (clip_done);
    test_core_reset();
    test_apb_reset();
    test_tap();
    test_tap_reset();
    test_scan();
    check(probe_failures == 0, "race probes");
    check(probe_checks > 100, $sformatf("race probes ran %0d times", probe_checks));
    $display("race probes: %0d checks, %0d failures", probe_checks, probe_failures);
    $display("ctl: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ctl testbench failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "ctl testbench timed out");
  end

endmodule
