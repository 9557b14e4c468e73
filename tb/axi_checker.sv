`timescale 1ns/1ps

module axi_checker (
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
  input  logic         rready
);

  typedef struct packed {
    logic [3:0] id;
    logic [8:0] beats;
  } owed_t;

  // layout of the run, set by the testbench
  logic [31:0] tile_base  = '0;
  logic [31:0] state_base = '0;
  int          num_lines  = 0;

  int          errors = 0;
  bit          armed  = 0;    // set when the first reset is applied
  int unsigned cycle  = 0;

  owed_t       reads_owed[$];     // read bursts waiting for data
  owed_t       aw_open[$];        // write addresses not yet matched with data
  int          w_done[$];         // beats of write bursts not yet matched with an address
  logic [3:0]  b_owed[$];         // complete writes waiting for a response
  int          w_beat = 0;

  logic        ar_held = 0;
  logic        aw_held = 0;
  logic        w_held  = 0;
  logic [48:0] ar_saved = '0;
  logic [48:0] aw_saved = '0;
  logic [144:0] w_saved = '0;

  function automatic void fail(string text);
    if (!armed) return;
    errors++;
    $display("ERROR axi cycle %0d: %s", cycle, text);
  endfunction

  // Tile reads and writes stay inside one color of one line, state ones inside one batch.
  task automatic check_request(string what, logic [3:0] id, logic [31:0] address, logic [7:0] len,
                               logic [2:0] size, logic [1:0] burst, bit state_area);
    logic [31:0] offset;
    int          beat;
    if (size != 3'd4) fail($sformatf("%s ID %0d with AxSIZE %0d", what, id, size));
    if (burst != 2'b01) fail($sformatf("%s ID %0d with AxBURST %0d", what, id, burst));
    if (len > 8'd15) fail($sformatf("%s ID %0d of %0d beats", what, id, len + 1));
    if (address[3:0] != 4'd0) fail($sformatf("%s ID %0d at unaligned address %h", what, id, address));
    if (int'(address[11:0]) + 16 * (int'(len) + 1) > 4096)
      fail($sformatf("%s ID %0d at %h of %0d beats crosses a 4 KB boundary", what, id, address, len + 1));
    if (state_area) begin
      offset = address - state_base;
      beat   = int'(offset[10:4]);
      if (address < state_base || int'(offset >> 11) >= 4 * num_lines || beat + int'(len) + 1 > 121)
        fail($sformatf("%s ID %0d at %h, %0d beats, is not inside one batch's state area", what, id, address, len + 1));
    end else begin
      offset = address - tile_base;
      beat   = int'(offset[9:4]);
      if (address < tile_base || int'(offset >> 12) >= num_lines || beat + int'(len) + 1 > 60)
        fail($sformatf("%s ID %0d at %h, %0d beats, is not inside one color's tile area", what, id, address, len + 1));
    end
  endtask

  task automatic match_writes();
    while (aw_open.size() > 0 && w_done.size() > 0) begin
      if (int'(aw_open[0].beats) != w_done[0])
        fail($sformatf("write ID %0d of %0d beats got WLAST after %0d", aw_open[0].id, aw_open[0].beats, w_done[0]));
      b_owed.push_back(aw_open[0].id);
      void'(aw_open.pop_front());
      void'(w_done.pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0)
        fail("request while rst_n is low");
      reads_owed.delete();
      aw_open.delete();
      w_done.delete();
      b_owed.delete();
      w_beat  = 0;
      ar_held = 0;
      aw_held = 0;
      w_held  = 0;
    end else begin
      cycle++;

      // known levels
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        fail("unknown valid or ready from the block");

      // payload stable while valid and not ready
      if (ar_held && (!arvalid || ar_saved != {arid, araddr, arlen, arsize, arburst}))
        fail("AR changed or dropped before ARREADY");
      if (aw_held && (!awvalid || aw_saved != {awid, awaddr, awlen, awsize, awburst}))
        fail("AW changed or dropped before AWREADY");
      if (w_held && (!wvalid || w_saved != {wdata, wstrb, wlast}))
        fail("W changed or dropped before WREADY");
      ar_held  = arvalid && !arready;
      aw_held  = awvalid && !awready;
      w_held   = wvalid && !wready;
      ar_saved = {arid, araddr, arlen, arsize, arburst};
      aw_saved = {awid, awaddr, awlen, awsize, awburst};
      w_saved  = {wdata, wstrb, wlast};

      // read requests
      if (arvalid && arready) begin
        if (arid > 4'd2) fail($sformatf("read with unspecified ID %0d", arid));
        check_request("read", arid, araddr, arlen, arsize, arburst, arid == 4'd2);
        reads_owed.push_back({arid, 9'(arlen) + 9'd1});
      end

      // write requests
      if (awvalid && awready) begin
        if (awid > 4'd1) fail($sformatf("write with unspecified ID %0d", awid));
        check_request("write", awid, awaddr, awlen, awsize, awburst, awid == 4'd1);
        aw_open.push_back({awid, 9'(awlen) + 9'd1});
        match_writes();
      end

      // write data, WLAST on the last beat of its address
      if (wvalid && wready) begin
        w_beat++;
        if (wstrb != 16'hFFFF) fail($sformatf("WSTRB %h", wstrb));
        if (aw_open.size() > w_done.size()) begin
          if (wlast != (w_beat == int'(aw_open[w_done.size()].beats)))
            fail($sformatf("WLAST %0d on beat %0d of a %0d-beat write", wlast, w_beat, aw_open[w_done.size()].beats));
        end
        if (wlast) begin
          w_done.push_back(w_beat);
          w_beat = 0;
          match_writes();
        end
      end

      // read data only for issued IDs, RLAST on the last beat
      if (rvalid && rready) begin
        int found;
        found = -1;
        foreach (reads_owed[i])
          if (found < 0 && reads_owed[i].id == rid) found = i;
        if (found < 0) begin
          fail($sformatf("read data for ID %0d, which has no read outstanding", rid));
        end else begin
          owed_t owed;
          owed = reads_owed[found];
          owed.beats = owed.beats - 1;
          if (rlast != (owed.beats == 0)) fail($sformatf("RLAST %0d with %0d beats left", rlast, owed.beats));
          if (owed.beats == 0) reads_owed.delete(found);
          else reads_owed[found] = owed;
        end
      end

      // write responses only for complete writes
      if (bvalid && bready) begin
        int found;
        found = -1;
        foreach (b_owed[i])
          if (found < 0 && b_owed[i] == bid) found = i;
        if (found < 0) fail($sformatf("write response for ID %0d, which has no complete write", bid));
        else b_owed.delete(found);
      end
    end
  end

endmodule
