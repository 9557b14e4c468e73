`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  logic clk      = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck  = 1'b0;

  always #3.636 clk = ~clk;
  always #10.0 apb_pclk = ~apb_pclk;
  always #25.0 tap_tck = ~tap_tck;

  // PORTS
  // Handshake and mode inputs are idle. Data inputs stay unknown, because no control output may
  // depend on data that no valid qualifies.
  logic         rst_n       = 1'b1;
  logic         apb_presetn = 1'b1;
  logic         tap_trst_n  = 1'b1;
  logic         pix_valid   = 1'b0;
  logic [47:0]  pix_data    = 'x;
  logic         pix_sof     = 1'bx;
  logic         pix_eol     = 1'bx;
  logic         sns_valid   = 1'b0;
  logic [23:0]  sns_data    = 'x;
  logic         sns_first   = 1'bx;
  logic         sns_skip    = 1'bx;
  logic [11:0]  sns_line    = 'x;
  logic [1:0]   sns_color   = 'x;
  logic         axi_awready = 1'b0;
  logic         axi_wready  = 1'b0;
  logic [3:0]   axi_bid     = 'x;
  logic [1:0]   axi_bresp   = 'x;
  logic         axi_bvalid  = 1'b0;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid     = 'x;
  logic [127:0] axi_rdata   = 'x;
  logic [1:0]   axi_rresp   = 'x;
  logic         axi_rlast   = 1'bx;
  logic         axi_rvalid  = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'bx;
  logic [11:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  logic         tap_tms     = 1'b1;
  logic         tap_tdi     = 1'bx;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = 'x;

  wire          pix_ready;
  wire          code_valid;
  wire [39:0]   code_data;
  wire          code_sof;
  wire          code_eol;
  wire          sns_ready;
  wire [3:0]    axi_awid;
  wire [31:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire          axi_awvalid;
  wire [127:0]  axi_wdata;
  wire [15:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  wire          axi_bready;
  wire [3:0]    axi_arid;
  wire [31:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire          axi_arvalid;
  wire          axi_rready;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          tap_tdo;
  wire [15:0]   scan_out;

  ocmp dut (.*);

  // CONTROL OUTPUTS
  localparam int CONTROLS = 11;
  wire [CONTROLS-1:0] control = {tap_tdo, apb_pslverr, apb_pready, axi_rready, axi_arvalid, axi_bready,
                                 axi_wvalid, axi_awvalid, sns_ready, code_valid, pix_ready};
  string names [CONTROLS] = '{"pix_ready", "code_valid", "sns_ready", "axi_awvalid", "axi_wvalid", "axi_bready",
                              "axi_arvalid", "axi_rready", "apb_pready", "apb_pslverr", "tap_tdo"};

  int  reset_cycles = 16;
  int  run_cycles   = 400;
  int  settle       = 2;      // core cycles after the resets fall before the outputs are judged
  bit  judging      = 0;
  int  unknown [CONTROLS];
  int  samples      = 0;

  // Every control output is sampled on both clock edges of the core, so that outputs of the APB
  // and TAP domains are seen several times in each of their cycles.
  always @(clk) begin
    if (judging) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown[i] == 0) $display("ERROR %0t ns: %s is unknown", $realtime, names[i]);
          unknown[i]++;
        end
      end
    end
  end

  // RESET FROM AN UNKNOWN STATE
  // Every register and memory of the netlist starts unknown. The three resets fall together a
  // little after time zero, as at power-on, and rise apart, as the bench's own reset does.
  initial begin
    int total;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    #1.0;
    if (reset_cycles > 0) begin
      rst_n       = 1'b0;
      apb_presetn = 1'b0;
      tap_trst_n  = 1'b0;
    end
    repeat (settle) @(posedge clk);
    judging = 1;
    repeat (reset_cycles) @(posedge clk);
    #1.3 apb_presetn = 1'b1;
    #0.7 tap_trst_n  = 1'b1;
    #0.9 rst_n       = 1'b1;
    repeat (run_cycles) @(posedge clk);

    total = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      total += (unknown[i] > 0);
      $display("%s: unknown in %0d of %0d samples", names[i], unknown[i], samples);
    end
    $display("FIGURE reset_x_unknown_outputs %0d", total);
    if (total == 0) $display("PASS reset_x: every control output known from %0d core cycles after the resets fall", settle);
    else $fatal(1, "FAIL reset_x: %0d control outputs unknown after reset, limit 0", total);
    $finish;
  end

endmodule
