`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,   // rst_n of the block, for the bound after a core reset
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // An access set up from edge READY_EDGE after apb_presetn or rst_n rises takes five wait
  // states. One set up earlier completes by edge BOUND_EDGE, or ends at once with pslverr
  // while the core reset is still seen.
  localparam int READY_EDGE = 7;
  localparam int BOUND_EDGE = 13;

  int errors   = 0;
  bit busy     = 0;
  bit watching = 0;   // set once the power-on reset has been applied

  // APB EDGE COUNT
  // Edges are counted with a nonblocking update, so a task woken by an edge reads the
  // number of edges before it.
  int unsigned edges        = 0;
  int unsigned apb_release  = 0;   // edges before apb_presetn last rose
  int unsigned core_release = 0;   // edges before rst_n last rose
  int          slowest_after_reset = 0;   // largest edge count from a release to a completion

  always @(posedge pclk) edges <= edges + 1;
  always @(posedge presetn) apb_release = edges;
  always @(posedge core_rst_n) core_release = edges;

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

  // PREADY LOW DURING RESET
  always @(posedge pclk) begin
    if (watching && presetn === 1'b0 && pready !== 1'b0) fail("apb_pready high while apb_presetn is low");
    if (watching && presetn === 1'b1 && psel && $isunknown({pready, pslverr})) fail("apb_pready or apb_pslverr unknown");
  end

  // One APB3 transfer. Requests change on the falling edge, so no simulator can let the
  // slave see them at the edge that launches them. An access cut by apb_presetn ends as aborted.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output bit aborted);
    int          waited;
    int unsigned setup;
    int unsigned done;
    int unsigned latest;
    bit          core_down;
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
    setup     = edges + 1;
    core_down = core_rst_n !== 1'b1;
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
        done   = edges + 1;
        latest = apb_release > core_release ? apb_release : core_release;
        if (watching && int'(setup - latest) < READY_EDGE) begin
          $display("apb: access to %h set up at edge %0d after a reset, completed at edge %0d, pslverr %0d",
                   address, setup - latest, done - latest, pslverr);
          if (int'(done - latest) > slowest_after_reset) slowest_after_reset = int'(done - latest);
        end
        if (!watching) begin
        end else if (slverr && waited == 0 && (core_down || int'(setup - core_release) < READY_EDGE)) begin
          // refused while the APB side may still see the core in reset
        end else if (int'(setup - latest) >= READY_EDGE) begin
          if (waited != 5)
            fail($sformatf("access to %h set up %0d edges after a reset took %0d wait states, expected 5",
                           address, setup - latest, waited));
        end else if (int'(done - latest) > BOUND_EDGE) begin
          fail($sformatf("access to %h set up %0d edges after a reset completed %0d edges after it, bound %0d",
                         address, setup - latest, done - latest, BOUND_EDGE));
        end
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
