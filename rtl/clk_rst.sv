// Root clock gates, scan shift stagger, reset synchronizers and APB clock select.
module clk_rst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       tap_tck,
  input  logic       tap_trst_n,

  // TEST CONTROL
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] capture_group,

  // WAKE REQUESTS
  input  logic       wake_pix,
  input  logic       wake_upd,
  input  logic       wake_mem,
  input  logic       wake_bist,

  // GATED CLOCKS, ONE COPY PER SCAN GROUP
  output logic [3:0] gclk_aon,
  output logic [3:0] gclk_pix,
  output logic [3:0] gclk_upd,
  output logic [3:0] gclk_mem,
  output logic [3:0] gclk_bist,
  output logic       apb_clk,

  // DOMAIN RESETS
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       tap_rst_n
);

  logic       enable_aon;
  logic       enable_pix;
  logic       enable_upd;
  logic       enable_mem;
  logic       enable_bist;
  logic [1:0] stagger;        // group that the next shift edge clocks
  logic [3:0] group_open;

  // ALWAYS-ON ENABLE
  // This register is reset by the port itself because the core reset
  // synchronizer behind it needs the always-on clock to release. Its input is
  // constant in each mode, so the unsynchronized release is harmless.
  // Every gate is held open during reset, so that each flop behind it is
  // clocked while its reset is low. A simulation that starts with the reset
  // already low sees no reset edge, and would otherwise never reset them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_aon <= 1'b1;
    end
    else begin
      enable_aon <= !test_mode;
    end
  end

  // FUNCTIONAL ENABLES
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_pix  <= 1'b1;
      enable_upd  <= 1'b1;
      enable_mem  <= 1'b1;
      enable_bist <= 1'b1;
    end
    else begin
      enable_pix  <= wake_pix && !test_mode;
      enable_upd  <= wake_upd && !test_mode;
      enable_mem  <= wake_mem && !test_mode;
      enable_bist <= wake_bist && !test_mode;
    end
  end

  // SHIFT STAGGER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stagger <= 2'd0;
    end
    else if (scan_en) begin
      stagger <= stagger + 2'd1;
    end
  end

  // ROOT GATES
  // The enable registers come out of reset at 1 and load !test_mode only at
  // the first edge after release, so the functional enable is also masked
  // here. Otherwise every group would take that first edge in test modes.
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_open[group] = test_mode && (scan_en ? stagger == 2'(group) : capture_group == 2'(group));

    cg_cell u_aon (
      .clk         (clk),
      .enable      (enable_aon && !test_mode),
      .test_enable (group_open[group]),
      .gclk        (gclk_aon[group])
    );

    cg_cell u_pix (
      .clk         (clk),
      .enable      (enable_pix && !test_mode),
      .test_enable (group_open[group]),
      .gclk        (gclk_pix[group])
    );

    cg_cell u_upd (
      .clk         (clk),
      .enable      (enable_upd && !test_mode),
      .test_enable (group_open[group]),
      .gclk        (gclk_upd[group])
    );

    cg_cell u_mem (
      .clk         (clk),
      .enable      (enable_mem && !test_mode),
      .test_enable (group_open[group]),
      .gclk        (gclk_mem[group])
    );

    cg_cell u_bist (
      .clk         (clk),
      .enable      (enable_bist && !test_mode),
      .test_enable (group_open[group]),
      .gclk        (gclk_bist[group])
    );
  end

  // APB ROOT CLOCK
  // In test modes the APB flops belong to scan group 3.
  clk_mux u_apb_clk_mux (
    .clk0    (apb_pclk),
    .clk1    (gclk_aon[3]),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // RESET SYNCHRONIZERS
  rst_sync u_core_rst (
    .clk       (gclk_aon[0]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_apb_rst (
    .clk       (apb_clk),
    .rst_n     (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  rst_sync u_tap_rst (
    .clk       (tap_tck),
    .rst_n     (tap_trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

endmodule
