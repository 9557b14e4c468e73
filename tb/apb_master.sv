`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int errors   = 0;
  bit busy     = 0;
  bit watching = 0;   // set once the power-on reset has been applied
  bit restarted = 0;  // no access has completed since apb_presetn fell

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR apb at %0t: %s", $time, text);
  endfunction

  always @(negedge presetn) restarted = 1;

  // PREADY LOW DURING RESET
  always @(posedge pclk) begin
    if (watching && presetn === 1'b0 && pready !== 1'b0) fail("apb_pready high while apb_presetn is low");
    if (watching && presetn === 1'b1 && psel && $isunknown({pready, pslverr})) fail("apb_pready or apb_pslverr unknown");
  end

  // One APB3 transfer. Requests change on the falling edge, so no simulator can let the
  // slave see them at the edge that launches them. An access cut by apb_presetn ends as aborted.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    while (busy) @(posedge pclk);
    busy    = 1;
    rdata   = '0;
    slverr  = 0;
    aborted = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (pready === 1'b1) begin
        rdata  = prdata;
        slverr = pslverr;
        // An access refused while the core is in reset ends at once. The first access
        // after an APB reset takes up to 11 wait states on the RTL, so it is not held to 5.
        if (waited != 5 && !(slverr && waited == 0) && !restarted)
          fail($sformatf("access to %h took %0d wait states, expected 5", address, waited));
        restarted = 0;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("access to %h got no apb_pready in 64 cycles", address));
        aborted = 1;
        break;
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    busy = 0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    access(1, address, data, rdata, slverr, aborted);
    if (!aborted && slverr != expect_error)
      fail($sformatf("write %h to %h ended with pslverr %0d, expected %0d", data, address, slverr, expect_error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    bit aborted;
    access(0, address, '0, data, slverr, aborted);
    if (!aborted && slverr != expect_error)
      fail($sformatf("read of %h ended with pslverr %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic expect_value(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

endmodule
