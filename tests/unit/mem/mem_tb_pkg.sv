// Shared DRAM image and data rules of the memory-system testbench.
package mem_tb_pkg;

  localparam logic [31:0] TILE_BASE  = 32'h1000_0000;
  localparam logic [31:0] STATE_BASE = 32'h2000_0000;

  // DRAM, one entry per 16-byte beat, filled on first touch
  logic [127:0] dram [logic [27:0]];
  int           dram_writes;

  function automatic logic [127:0] init_beat(input logic [31:0] addr);
    logic [31:0] a;
    a = addr >> 4;
    return {a ^ 32'h5A5A_0F0F, ~a, a * 32'd2654435761, a ^ 32'h1357_9BDF};
  endfunction

  function automatic logic [127:0] dram_read(input logic [31:0] addr);
    if (!dram.exists(addr[31:4])) begin
      dram[addr[31:4]] = init_beat(addr);
    end
    return dram[addr[31:4]];
  endfunction

  function automatic void dram_write(input logic [31:0] addr, input logic [127:0] data);
    dram[addr[31:4]] = data;
    dram_writes++;
  endfunction

  function automatic logic [31:0] dram_tile_addr(input int line, input int color, input int beat);
    return TILE_BASE + 32'(line) * 32'd4096 + 32'(color) * 32'd1024 + 32'(beat) * 32'd16;
  endfunction

  function automatic logic [31:0] dram_state_addr(input int line, input int color, input int beat);
    return STATE_BASE + (32'(line) * 32'd4 + 32'(color)) * 32'd2048 + 32'(beat) * 32'd16;
  endfunction

  // what the lane stand-in does to a state half and a tile word
  function automatic logic [31:0] state_mix(input logic [31:0] old, input logic [11:0] i1,
                                            input logic [11:0] i2);
    return old + {i2, 4'h3, i1, 4'h9};
  endfunction

  function automatic logic [63:0] tile_mix(input logic [63:0] old, input logic [11:0] i1,
                                           input logic [11:0] i2, input int sub);
    logic [63:0] delta;
    delta = 64'({i2[3:0], i1});
    return old ^ (delta << (16 * sub));
  endfunction

  function automatic logic [63:0] tiles_sig(input logic [63:0] tiles [120]);
    logic [63:0] s;
    s = 64'hcbf2_9ce4_8422_2325;
    for (int t = 0; t < 120; t++) begin
      s = (s ^ tiles[t]) * 64'h0000_0100_0000_01B3 + 64'(t);
    end
    return s;
  endfunction

endpackage
