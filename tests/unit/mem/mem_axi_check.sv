// AXI4 protocol checks on the manager port.
module mem_axi_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [3:0]   bid,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   rid,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready,
  output int           errors
);

  logic         ar_wait;
  logic [43:0]  ar_held;
  logic         aw_wait;
  logic [43:0]  aw_held;
  logic         w_wait;
  logic [128:0] w_held;
  int           r_len [16][$];
  int           r_beat [16];
  int           aw_len [$];
  int           w_beats;
  int           w_done [$];
  int           b_open [16];

  task automatic fail(input string what);
    $error("AXI: %s", what);
    errors++;
  endtask

  function automatic logic crosses_4k(input logic [31:0] addr, input logic [7:0] len);
    return (32'(addr[11:0]) + (32'(len) + 32'd1) * 32'd16) > 32'd4096;
  endfunction

  initial errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (arvalid || awvalid || wvalid) begin
        fail("request while in reset");
      end
      ar_wait <= 1'b0;
      aw_wait <= 1'b0;
      w_wait  <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        r_len[i].delete();
        r_beat[i] = 0;
        b_open[i] = 0;
      end
      aw_len.delete();
      w_done.delete();
      w_beats = 0;
    end else begin
      // stable until taken
      if (ar_wait && (!arvalid || {arid, araddr, arlen} != ar_held)) fail("AR changed before it was taken");
      if (aw_wait && (!awvalid || {awid, awaddr, awlen} != aw_held)) fail("AW changed before it was taken");
      if (w_wait && (!wvalid || {wlast, wdata} != w_held)) fail("W changed before it was taken");
      ar_wait <= arvalid && !arready;
      ar_held <= {arid, araddr, arlen};
      aw_wait <= awvalid && !awready;
      aw_held <= {awid, awaddr, awlen};
      w_wait  <= wvalid && !wready;
      w_held  <= {wlast, wdata};

      // requests
      if (arvalid && arready) begin
        if (arsize != 3'd4 || arburst != 2'b01) fail("AR size or burst type");
        if (arlen > 8'd15 || araddr[3:0] != 4'd0) fail("AR length or alignment");
        if (crosses_4k(araddr, arlen)) fail("AR crosses 4 KB");
        r_len[arid].push_back(int'(arlen));
      end
      if (awvalid && awready) begin
        if (awsize != 3'd4 || awburst != 2'b01) fail("AW size or burst type");
        if (awlen > 8'd15 || awaddr[3:0] != 4'd0) fail("AW length or alignment");
        if (crosses_4k(awaddr, awlen)) fail("AW crosses 4 KB");
        aw_len.push_back(int'(awlen));
        b_open[awid]++;
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hffff) fail("WSTRB not all ones");
        w_beats++;
        if (wlast) begin
          w_done.push_back(w_beats);
          w_beats = 0;
        end
      end
      while (aw_len.size() != 0 && w_done.size() != 0) begin
        if (aw_len[0] + 1 != w_done[0]) fail("W burst length differs from AW");
        void'(aw_len.pop_front());
        void'(w_done.pop_front());
      end

      // responses
      if (rvalid && rready) begin
        if (r_len[rid].size() == 0) begin
          fail("R with no read of its ID outstanding");
        end else begin
          if (rlast != (r_beat[rid] == r_len[rid][0])) fail("RLAST misplaced");
          r_beat[rid]++;
          if (rlast) begin
            void'(r_len[rid].pop_front());
            r_beat[rid] = 0;
          end
        end
      end
      if (bvalid && bready) begin
        if (b_open[bid] == 0) fail("B with no write of its ID outstanding");
        else b_open[bid]--;
      end
    end
  end

endmodule
