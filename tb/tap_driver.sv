`timescale 1ns/1ps

module tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int errors = 0;
  bit busy   = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR tap at %0t: %s", $time, text);
  endfunction

  // TMS and TDI change on the falling edge, TDO is sampled on the rising one.
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(int count);
    bit tdo_value;
    repeat (count) step(0, 0, tdo_value);
  endtask

  task automatic logic_reset();
    bit tdo_value;
    repeat (5) step(1, 0, tdo_value);
    step(0, 0, tdo_value);
  endtask

  // Instruction scan from Run-Test/Idle back to it, bit 0 first.
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo_value;
    while (busy) @(posedge tck);
    busy = 1;
    step(1, 0, tdo_value);
    step(1, 0, tdo_value);
    step(0, 0, tdo_value);
    step(0, 0, tdo_value);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], tdo_value);
      captured[i] = tdo_value;
    end
    step(1, 0, tdo_value);
    step(0, 0, tdo_value);
    busy = 0;
  endtask

  task automatic dr_scan(input int bits, input logic [31:0] din, output logic [31:0] dout);
    bit tdo_value;
    while (busy) @(posedge tck);
    busy = 1;
    dout = '0;
    step(1, 0, tdo_value);
    step(0, 0, tdo_value);
    step(0, 0, tdo_value);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, din[i], tdo_value);
      dout[i] = tdo_value;
    end
    step(1, 0, tdo_value);
    step(0, 0, tdo_value);
    busy = 0;
  endtask

  task automatic load(logic [3:0] instruction);
    logic [3:0] captured;
    ir_scan(instruction, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic read(input logic [3:0] instruction, input int bits, output logic [31:0] value);
    load(instruction);
    dr_scan(bits, '0, value);
  endtask

endmodule
