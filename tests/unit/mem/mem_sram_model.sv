// Behavioural single-port 256x64 SRAM with the wrapper's capture register.
module mem_sram_model (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic [63:0] mem [256];
  logic [63:0] macro_q;

  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom(), $urandom()};
    end
  end

  always @(posedge clk) begin
    if (men && ren) begin
      macro_q <= mem[addr];
    end
    if (men && wen) begin
      mem[addr] <= din;
    end
    dout <= macro_q;
  end

  always @(posedge clk) begin
    if (men && wen && ren) begin
      $error("%m: read and write in one cycle");
    end
    if (men && !wen && !ren) begin
      $error("%m: enabled with neither read nor write");
    end
  end

endmodule
