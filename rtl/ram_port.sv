// Wrapper of one 256x64 SRAM macro with its read capture register and BIST port.
module ram_port
  import ocmp_pkg::*;
(
  input  logic                     clk,             // gclk_mem, also the macro clock
  input  logic                     rst_n,

  // FUNCTIONAL
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [RAM_ADDR_BITS-1:0] addr,
  input  logic [RAM_DATA_BITS-1:0] din,
  output logic [RAM_DATA_BITS-1:0] dout,            // word of the read two cycles earlier

  // BIST
  input  logic                     bist_en,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [RAM_ADDR_BITS-1:0] bist_addr,
  input  logic                     bist_din_even,
  input  logic                     bist_din_odd,
  input  logic                     bist_check,
  input  logic                     bist_exp_even,
  input  logic                     bist_exp_odd,
  input  logic                     bist_fail_clear,
  output logic                     bist_fail
);

  // BIST PIN REGISTERS
  logic                     bist_en_q;
  logic                     bist_men_q;
  logic                     bist_wen_q;
  logic                     bist_ren_q;
  logic [RAM_ADDR_BITS-1:0] bist_addr_q;
  logic                     bist_din_even_q;
  logic                     bist_din_odd_q;
  logic                     bist_bm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q       <= 1'b0;
      bist_men_q      <= 1'b0;
      bist_wen_q      <= 1'b0;
      bist_ren_q      <= 1'b0;
      bist_addr_q     <= '0;
      bist_din_even_q <= 1'b0;
      bist_din_odd_q  <= 1'b0;
      bist_bm_q       <= 1'b0;
    end else begin
      bist_en_q       <= bist_en;
      bist_men_q      <= bist_men;
      bist_wen_q      <= bist_wen;
      bist_ren_q      <= bist_ren;
      bist_addr_q     <= bist_addr;
      bist_din_even_q <= bist_din_even;
      bist_din_odd_q  <= bist_din_odd;
      bist_bm_q       <= bist_en;
    end
  end

  // Each data register drives 32 pins and the mask register 64, so the hold
  // delay for these pins is placed once ahead of each fanout. The mask
  // register equals the enable register and must be kept apart from it.
  logic [RAM_DATA_BITS-1:0] bist_din;
  logic [RAM_DATA_BITS-1:0] bist_bm_pins;

  assign bist_din     = {(RAM_DATA_BITS/2){bist_din_odd_q, bist_din_even_q}};
  assign bist_bm_pins = {RAM_DATA_BITS{bist_bm_q}};

  // MACRO
  logic [RAM_DATA_BITS-1:0] ram_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_dout),
    .A_BM        ({RAM_DATA_BITS{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm_pins)
  );

  // READ CAPTURE
  // The macro holds A_DOUT until its next read, so the capture register
  // loads every cycle and needs no enable on the read path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= ram_dout;
    end
  end

  // BIST COMPARE
  logic [RAM_DATA_BITS-1:0] bist_expected;
  logic                     bist_mismatch;

  assign bist_expected = {(RAM_DATA_BITS/2){bist_exp_odd, bist_exp_even}};
  assign bist_mismatch = |(dout ^ bist_expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_fail_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && bist_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // MACRO PIN CHECKS
  // A fall of A_BIST_EN whose register input was still high can only come
  // from the core reset, which clears the enable and the requests at once.
  // That case is accepted because no SRAM content is trusted after a reset.
  logic macro_access;

  assign macro_access = men || bist_men_q;

  quiet_around_bist_en: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($changed(bist_en_q) && bist_en_q == $past(bist_en)) |-> !macro_access && !$past(macro_access)
  ) else $error("ram_port: access in the cycle before or after an A_BIST_EN edge");

  no_functional_in_bist: assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_en_q |-> !men
  ) else $error("ram_port: functional access while A_BIST_EN is high");

  known_requests: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$isunknown({men, wen, ren, bist_en_q, bist_men_q, bist_wen_q, bist_ren_q})
  ) else $error("ram_port: unknown request on the macro pins");

endmodule
