// Bound into the testbench, which may not write files: dumps the netlist's activity as SAIF from
// time zero, can end the run a set number of cycles into the idle run's quiet time, and can plant
// the faults that the checks' bad inputs name. Its own variables differ between runs, so they stay
// out of the dump.
/* verilator tracing_off */
module bench_hooks;

  string file;
  int    quiet_wanted = 200;      // cycles without an AXI request after line 0 is ready
  int    after = -1;              // cycles into the quiet time at which the run ends
  int    quiet = 0;
  bit    fetched = 0;             // the prefetch has started
  bit    counting = 0;
  int    counted = 0;

  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, ocmp_tb.dut);
    end
    void'($value$plusargs("quiet_after=%d", after));
  end

  // QUIET TIME
  // The same condition as the idle run's own wait: after the prefetch, no request or beat on AXI
  // and no read outstanding, with the display ready.
  always @(posedge ocmp_tb.clk) begin
    if (after >= 0) begin
      if (!counting) begin
        fetched |= ocmp_tb.axi_arvalid === 1'b1;
        if (fetched && ocmp_tb.pix_ready === 1'b1 && !ocmp_tb.axi_arvalid && !ocmp_tb.axi_rvalid && !ocmp_tb.axi_awvalid
            && !ocmp_tb.axi_wvalid && ocmp_tb.u_dram.reads.size() == 0) quiet++;
        else quiet = 0;
        if (quiet >= quiet_wanted) counting = 1;
      end
      else if (counted < after) begin
        counted++;
      end
      else begin
        $display("ACTIVITY window end at %0t ps, %0d cycles into the quiet time", $time, after);
        $finish;
      end
    end
  end

  // FAULTS
  // +gates_open holds the enable of every root clock gate high, as a stuck enable register would.
  // +stuck_dout holds one data output bit of a tile SRAM low.
  initial begin
    if ($test$plusargs("gates_open")) begin
      force ocmp_tb.dut.\u_clk_rst.g_group[0].u_aon.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[0].u_pix.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[0].u_upd.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[0].u_mem.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[0].u_bist.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[1].u_aon.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[1].u_pix.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[1].u_upd.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[1].u_mem.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[1].u_bist.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[2].u_aon.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[2].u_pix.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[2].u_upd.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[2].u_mem.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[2].u_bist.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[3].u_aon.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[3].u_pix.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[3].u_upd.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[3].u_mem.u_gate .GATE = 1'b1;
      force ocmp_tb.dut.\u_clk_rst.g_group[3].u_bist.u_gate .GATE = 1'b1;
    end
    if ($test$plusargs("stuck_dout")) force ocmp_tb.dut.\u_tile_r_even.u_ram .A_DOUT[5] = 1'b0;
  end

endmodule

bind ocmp_tb bench_hooks u_hooks ();
