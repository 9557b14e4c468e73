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

endmodule
