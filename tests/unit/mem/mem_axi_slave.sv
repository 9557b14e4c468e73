// AXI4 memory with random latency, reordering between IDs and back-pressure.
module mem_axi_slave
  import mem_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // knobs (percent and cycles)
  input  int           ready_pct,
  input  int           rvalid_pct,
  input  int           r_lat_min,
  input  int           r_lat_max,
  input  int           r_lat_id0,
  input  int           b_lat_min,
  input  int           b_lat_max,
  input  logic         inject_err,
  input  logic         bad_rid,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  longint cycle;

  // read bursts per ID
  logic [119:0] rq [16][$];        // {ready_at, addr, len}
  int          rbeat [16];
  int          r_cur;

  // write bursts in AW order, responses per ID
  logic [47:0] awq [$];          // {id, addr, len}
  int          wbeat;
  logic [67:0] bq [16][$];       // {resp, ready_at}

  function automatic int pick(input int lat_min, input int lat_max);
    return lat_min + int'($urandom_range(0, lat_max - lat_min));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle   <= 0;
      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      bvalid  <= 1'b0;
      rlast   <= 1'b0;
      r_cur   <= -1;
      wbeat   <= 0;
      for (int i = 0; i < 16; i++) begin
        rq[i].delete();
        bq[i].delete();
        rbeat[i] = 0;
      end
      awq.delete();
    end else begin
      cycle <= cycle + 1;

      // AR
      if (arvalid && arready) begin
        int lat;
        lat = pick(r_lat_min, r_lat_max) + (arid == 4'd0 ? r_lat_id0 : 0);
        rq[arid].push_back({64'(cycle + longint'(lat)), araddr, 24'(arlen)});
      end
      arready <= int'($urandom_range(0, 99)) < ready_pct;

      // R
      if (rvalid && rready) begin
        rbeat[rid] = rbeat[rid] + 1;
        if (rlast) begin
          void'(rq[rid].pop_front());
          rbeat[rid] = 0;
        end
      end
      if (!rvalid || rready) begin
        int n;
        int choice;
        n = 0;
        choice = -1;
        for (int i = 0; i < 16; i++) begin
          if (rq[i].size() != 0 && longint'(rq[i][0][119:56]) <= cycle) begin
            n++;
            if ($urandom_range(1, n) == 1) begin
              choice = i;
            end
          end
        end
        if (bad_rid) begin
          rvalid <= 1'b1;
          rid    <= 4'd5;
          rdata  <= '0;
          rlast  <= 1'b1;
          rresp  <= 2'b00;
        end else if (choice >= 0 && int'($urandom_range(0, 99)) < rvalid_pct) begin
          logic [119:0] burst;
          burst  = rq[choice][0];
          rvalid <= 1'b1;
          rid    <= 4'(choice);
          rdata  <= dram_read(burst[55:24] + 32'(rbeat[choice]) * 32'd16);
          rlast  <= rbeat[choice] == int'(burst[7:0]);
          rresp  <= inject_err ? 2'b10 : 2'b00;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // AW and W
      if (awvalid && awready) begin
        awq.push_back({4'(awid), awaddr, 12'(awlen)});
      end
      awready <= int'($urandom_range(0, 99)) < ready_pct;
      if (wvalid && wready) begin
        logic [47:0] head;
        head = awq[0];
        dram_write(head[43:12] + 32'(wbeat) * 32'd16, wdata);
        if (wlast) begin
          bq[head[47:44]].push_back({inject_err ? 2'b10 : 2'b00, 2'b00, 64'(cycle + longint'(pick(b_lat_min, b_lat_max)))});
          void'(awq.pop_front());
          wbeat <= 0;
        end else begin
          wbeat <= wbeat + 1;
        end
      end
      // data is taken only behind its address, which AXI allows
      wready <= awq.size() != 0 && int'($urandom_range(0, 99)) < ready_pct;

      // B
      if (bvalid && bready) begin
        void'(bq[bid].pop_front());
      end
      if (!bvalid || bready) begin
        int n;
        int choice;
        n = 0;
        choice = -1;
        for (int i = 0; i < 16; i++) begin
          if (bq[i].size() != 0 && longint'(bq[i][0][63:0]) <= cycle) begin
            n++;
            if ($urandom_range(1, n) == 1) begin
              choice = i;
            end
          end
        end
        if (choice >= 0) begin
          bvalid <= 1'b1;
          bid    <= 4'(choice);
          bresp  <= bq[choice][0][67:66];
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
